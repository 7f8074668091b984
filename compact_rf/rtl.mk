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
