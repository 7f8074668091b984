# collision of the register files' two ports
# The bench writes and reads every word through the child memory wrapper of the derivative's copy, with the wrapper's
# assertion silent, and then forces a read into a write cycle, where the assertion must fire. The forced run must
# pass otherwise, so that nothing but the assertion fails it. COLLISION_FORCE= leaves the force out, which must fail.
# make compact-rf-collision runs it with DERIVATIVE=compact_rf.
COLLISION := $(COMPACT_DIR)/checks/collision
COLLISION_FORCE ?= +force_collision
COLLISION_SOURCES = $(addprefix $(COMPACT_SRC)/rtl/,kb_clock_gate.sv kb_sram_128x256.sv models/fakeregfile_128x64.sv) \
  $(CURDIR)/compact_rf/collision_tb.sv

.PHONY: compact-collision
compact-collision: $(COMPACT_DIR)/sources.txt compact_rf/collision_tb.sv
	@test "$(DERIVATIVE)" = compact_rf || { echo "the collision test runs on the register files: DERIVATIVE=compact_rf"; exit 1; }
	@mkdir -p $(COLLISION)
	printf '%s\n' $(COLLISION_SOURCES) > $(COLLISION)/files.f
	printf -- '-v %s\n' $(filter %_SEQ_RVT_TT_220101.v,$(KIT_CELL_MODELS)) >> $(COLLISION)/files.f
	$(call check_simulate,$(COLLISION)/files.f,collision_tb) > $(COLLISION)/clean.log 2>&1; \
	  code=$$?; \
	  grep -E '^(written|read data|MISMATCH|COLLISION)|in one cycle' $(COLLISION)/clean.log; \
	  [ $$code -eq 0 ] && grep -q '^COLLISION BENCH PASS' $(COLLISION)/clean.log && ! grep -q 'in one cycle' $(COLLISION)/clean.log
	if $(call check_simulate,$(COLLISION)/files.f,collision_tb) $(COLLISION_FORCE) > $(COLLISION)/forced.log 2>&1; then \
	  echo "the wrapper's assertion let a read and a write of one address through"; exit 1; fi
	grep -E '^(forced|MISMATCH|COLLISION)|in one cycle' $(COLLISION)/forced.log
	grep -q '^COLLISION BENCH PASS' $(COLLISION)/forced.log
	grep -q 'read and write of address 37 in one cycle' $(COLLISION)/forced.log

# power and drop of the register-file derivative, as sign-off's own checks, with the memories' power limit on its
# register files
# The locked limits give power.macro_mw to fakeram7_128x64, which this derivative does not have, and an included file
# cannot be overridden, so its configuration's power and ir checks cannot run (listed in signoff/pending). The probe
# runs both on a copy of its configuration, under a name of its own so that the pending rows do not cover it, whose
# limits name fakeregfile_128x64 in that line and nothing else.
# POWER_PROBE_MW sets every memory's power, which the fault raises to 40 mW so that the drop must fail.
POWER_PROBE := $(COMPACT_DIR)/power_probe
POWER_PROBE_MW ?= 2.5
.PHONY: compact-power-probe compact-power-probe-fault
compact-power-probe: compact-layout compact-cases
	@test "$(DERIVATIVE)" = compact_rf || { echo "the power probe runs on the register files: DERIVATIVE=compact_rf"; exit 1; }
	@mkdir -p $(POWER_PROBE)
	sed -e 's/^macro_mw\.fakeram7_128x64 = .*/macro_mw.fakeregfile_128x64 = $(POWER_PROBE_MW)/' \
	  -e 's/^\(macro_mw\.fakeram7_[0-9x]*\) = .*/\1 = $(POWER_PROBE_MW)/' signoff/kookaburra.limits.toml > $(POWER_PROBE)/limits.toml
	test $$(diff signoff/kookaburra.limits.toml $(POWER_PROBE)/limits.toml | grep -c '^>') -eq \
	  $(if $(filter 2.5,$(POWER_PROBE_MW)),1,3)
	sed -e 's#^include = "signoff/kookaburra.limits.toml"#include = "$(POWER_PROBE)/limits.toml"#' \
	  -e '/^include = /a name = "kookaburra_compact_rf_probe"' $(COMPACT_CONFIG) > $(POWER_PROBE)/kookaburra_compact_rf_probe.toml
	test $$(diff $(COMPACT_CONFIG) $(POWER_PROBE)/kookaburra_compact_rf_probe.toml | grep -c '^>') -eq 2
	signoff run $(POWER_PROBE)/kookaburra_compact_rf_probe.toml --only power,ir -j 4 --out $(POWER_PROBE)/run \
	  > $(POWER_PROBE)/run.log 2>&1; grep -E '^(PASS|FAIL|ERROR) ' $(POWER_PROBE)/run.log
	grep -q '^PASS  power' $(POWER_PROBE)/run.log && grep -q '^PASS  ir' $(POWER_PROBE)/run.log

compact-power-probe-fault:
	if $(MAKE) --no-print-directory compact-power-probe POWER_PROBE_MW=40 POWER_PROBE=$(COMPACT_DIR)/power_probe_fault; then \
	  echo "the drop passed with every memory at 40 mW"; exit 1; fi
	grep -E '^(PASS|FAIL|ERROR)  ir' $(COMPACT_DIR)/power_probe_fault/run.log
