BUILD := build
SYNTH_DIR := $(BUILD)/synth
RADIX ?= 5
RADIX_DIR := $(BUILD)/synth_radix$(RADIX)
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
STAMPS := $(BUILD)/stamps

SDC_FUNC := constraints/kookaburra_func.sdc
SDC_SHIFT := constraints/kookaburra_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RADIX_FILES := $(patsubst rtl/kb_pkg.sv,$(RADIX_DIR)/kb_pkg.sv,$(RTL_FILES))
# a derivative's settings (flow/NAME.tcl), read over the base's, and the files that they read
FLOW_VARIANT ?=
FLOW_VARIANT_FILES ?=
export FLOW_VARIANT
# the SRAMs' masters, of which a derivative may change the child memories'
CHILD_MASTER ?= fakeram7_128x64
MACRO_MASTERS = fakeram7_256x32 $(CHILD_MASTER) fakeram7_64x256
FLOW_FILES := flow/settings.tcl flow/common.tcl flow/pin_positions.tcl \
  $(if $(FLOW_VARIANT),$(sort flow/$(FLOW_VARIANT).tcl $(FLOW_VARIANT_FILES)))
# the layout's core period (flow/settings.tcl), at which synthesis reads the constraints too
IMPLEMENTATION_PERIOD := $(shell sed -n 's/^set implementation_period \([0-9]*\).*/\1/p' flow/settings.tcl)
# the speed grades' core periods in ps: the 1.1 GHz grade, signed off by signoff/kookaburra.toml, and the 1.2 GHz
# grade, by signoff/kookaburra_1200mhz.toml, whose files carry the suffix
MAIN_PERIOD := 909
GRADE_PERIOD := 833
GRADE_SUFFIX := _1200mhz

.PHONY: all synth synth-radix floorplan place cts route final check-floorplan check-floorplan-fault signoff FORCE
.DELETE_ON_ERROR:

# the base layers, then the metal-only revision on them, then the two compact derivatives' own layers
all: final gds views eco-layout eco-views compact-layout
	$(MAKE) --no-print-directory compact-layout DERIVATIVE=compact_rf

synth: $(SYNTH_DIR)/kookaburra.v

# the same RTL with another radix, RADIX_BITS = $(RADIX), for the cell count
synth-radix: $(RADIX_DIR)/kookaburra.v

floorplan: $(FLOORPLAN_DIR)/grid.odb

place: $(PLACE_DIR)/kookaburra.odb $(PLACE_DIR)/placed.png

cts: $(CTS_DIR)/kookaburra.odb

route: $(ROUTE_DIR)/eco.odb

final: $(FINAL_DIR)/kookaburra.odb

# a derivative's settings are read over the base's
floorplan_check = python3 scripts/check_floorplan.py $(1) flow/settings.tcl $(if $(FLOW_VARIANT),--settings flow/$(FLOW_VARIANT).tcl)

check-floorplan: $(PLACE_DIR)/kookaburra.odb
	$(call floorplan_check,$(PLACE_DIR)/kookaburra.def)

# A copy of the placed layout whose first M8 strap, across the whole core, lies on M7 instead, and one whose core
# reset synchronizer has its second stage moved 40 um east. A derivative's layout is also copied with its die 18.9 um
# taller, the base's height, which its own outline must refuse.
FLOORPLAN_FAULT := $(BUILD)/checks/floorplan_fault
check-floorplan-fault: $(PLACE_DIR)/kookaburra.odb
	@mkdir -p $(FLOORPLAN_FAULT)
	sed '0,/NEW M8 \([0-9]*\) + SHAPE STRIPE/s//NEW M7 \1 + SHAPE STRIPE/' $(PLACE_DIR)/kookaburra.def > $(FLOORPLAN_FAULT)/m7_strap.def
	test $$(cmp -l $(PLACE_DIR)/kookaburra.def $(FLOORPLAN_FAULT)/m7_strap.def | wc -l) -eq 1
	if $(call floorplan_check,$(FLOORPLAN_FAULT)/m7_strap.def) > $(FLOORPLAN_FAULT)/m7_strap.log; then \
	  echo "the floorplan check passed an M7 strap across the core"; exit 1; fi
	grep '^MISS grid straps lie on' $(FLOORPLAN_FAULT)/m7_strap.log
	awk '$$1 == "-" && $$2 == "u_core_reset.sync$$_DFF_P_" { $$7 = $$7 + 40000 } { print }' $(PLACE_DIR)/kookaburra.def \
	  > $(FLOORPLAN_FAULT)/far_synchronizer.def
	test $$(diff $(PLACE_DIR)/kookaburra.def $(FLOORPLAN_FAULT)/far_synchronizer.def | grep -c '^>') -eq 1
	if $(call floorplan_check,$(FLOORPLAN_FAULT)/far_synchronizer.def) > $(FLOORPLAN_FAULT)/far_synchronizer.log; then \
	  echo "the floorplan check passed a synchronizer whose stages lie 40 um apart"; exit 1; fi
	grep '^MISS synchronizer stages of u_core_reset.meta' $(FLOORPLAN_FAULT)/far_synchronizer.log
	$(if $(FLOW_VARIANT),$(call floorplan_tall_die,$(PLACE_DIR)/kookaburra.def))

define floorplan_tall_die
	awk '$$1 == "DIEAREA" { $$8 = $$8 + 18900 } { print }' $(1) > $(FLOORPLAN_FAULT)/tall_die.def
	test $$(diff $(1) $(FLOORPLAN_FAULT)/tall_die.def | grep -c '^>') -eq 1
	if $(call floorplan_check,$(FLOORPLAN_FAULT)/tall_die.def) > $(FLOORPLAN_FAULT)/tall_die.log; then \
	  echo "the floorplan check passed a die taller than the outline of flow/$(FLOW_VARIANT).tcl"; exit 1; fi
	grep '^MISS die is .*, not the frozen' $(FLOORPLAN_FAULT)/tall_die.log
endef

include tools/flow.mk
include tools/equivalence.mk
include tools/checks.mk
include tools/views.mk
include flow/views.mk
# the metal-only revision: the patched sources, its logic patch, and its stages on the routed base layers
-include eco/eco.mk
-include tools/eco.mk
-include eco/logic.mk
-include tools/eco_logic.mk
# the compact derivative
-include compact/compact.mk
# the release run over every configuration
include scripts/release.mk

# content stamps
# A stage runs again when the content of its inputs changes, not their dates. Its stamp holds the hashes of its
# inputs and is rewritten only when they differ, so that make sees it change only then.
define stamp
$(STAMPS)/$(1): $(3) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) flow/settings.tcl $(TOOL_FILES)))
$(eval $(call stamp,synth_radix$(RADIX),$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) flow/settings.tcl $(TOOL_FILES)))
$(eval $(call stamp,floorplan,$(SYNTH_DIR)/kookaburra.v flow/floorplan.tcl $(FLOW_FILES) $(TOOL_FILES),$(SYNTH_DIR)/kookaburra.v))
$(eval $(call stamp,grid,$(FLOORPLAN_DIR)/floorplan.def flow/pdn.tcl $(FLOW_FILES) $(TOOL_FILES),$(FLOORPLAN_DIR)/floorplan.odb))
$(eval $(call stamp,scan,$(FLOORPLAN_DIR)/grid.def flow/scan_replace.tcl $(FLOW_FILES) $(TOOL_FILES),$(FLOORPLAN_DIR)/grid.odb))
$(eval $(call stamp,global,$(PLACE_DIR)/scan.def flow/global_place.tcl $(SDC_FUNC) $(FLOW_FILES) $(TOOL_FILES),$(PLACE_DIR)/scan.odb))
$(eval $(call stamp,spares,$(PLACE_DIR)/global.def flow/spares.tcl $(FLOW_FILES) $(TOOL_FILES),$(PLACE_DIR)/global.odb))
$(eval $(call stamp,stitch,$(PLACE_DIR)/spares.def flow/scan_stitch.tcl $(FLOW_FILES) $(TOOL_FILES),$(PLACE_DIR)/spares.odb))
$(eval $(call stamp,detail,$(PLACE_DIR)/stitch.def flow/detail_place.tcl $(SDC_FUNC) $(FLOW_FILES) $(TOOL_FILES),$(PLACE_DIR)/stitch.odb))
$(eval $(call stamp,cts,$(PLACE_DIR)/kookaburra.def flow/cts.tcl $(SDC_FUNC) $(FLOW_FILES) $(TOOL_FILES),$(PLACE_DIR)/kookaburra.odb))
$(eval $(call stamp,groute,$(CTS_DIR)/kookaburra.def flow/global_route.tcl $(SDC_FUNC) $(FLOW_FILES) $(TOOL_FILES),$(CTS_DIR)/kookaburra.odb))
$(eval $(call stamp,droute,$(ROUTE_DIR)/global.def flow/detail_route.tcl $(FLOW_FILES) $(TOOL_FILES),$(ROUTE_DIR)/global.odb))
$(eval $(call stamp,eco,$(ROUTE_DIR)/detail.def flow/eco.tcl $(SDC_FUNC) $(FLOW_FILES) $(TOOL_FILES),$(ROUTE_DIR)/detail.odb))
$(eval $(call stamp,finish,$(ROUTE_DIR)/eco.def flow/finish.tcl $(FLOW_FILES) $(TOOL_FILES),$(ROUTE_DIR)/eco.odb))

FORCE:

# the power check on the logical netlist of a stage before routing, with its placement parasitics, in a folder of
# its own (make stage-power POWER_STAGE=cts)
POWER_STAGE ?= cts
POWER_STAGE_DIR := $(BUILD)/stage_power/$(POWER_STAGE)
.PHONY: stage-power
stage-power: $(BUILD)/$(POWER_STAGE)/kookaburra.odb
	@mkdir -p $(POWER_STAGE_DIR)
	STAGE_IN=$(BUILD)/$(POWER_STAGE)/kookaburra STAGE_OUT=$(POWER_STAGE_DIR)/kookaburra $(LAYOUT) flow/stage_netlist.tcl \
	  > $(POWER_STAGE_DIR)/netlist.log 2>&1 || { tail -20 $(POWER_STAGE_DIR)/netlist.log; exit 1; }
	$(MAKE) check-power CHECKS=$(POWER_STAGE_DIR)/checks POWER_NETLIST=$(POWER_STAGE_DIR)/kookaburra.v \
	  POWER_SPEF=$(POWER_STAGE_DIR)/kookaburra_func_ss.spef

# hold-repair cells of the routed layout by the stage that added them and the cause that each serves, with their
# power in the windows of make power-breakdown where these exist, and the cells that hold repair may choose from
HOLD_REPORT_WINDOWS := $(foreach window,workload:sort idle:idle quarter:quarter,$(if $(wildcard $(BUILD)/checks/power/$(firstword $(subst :, ,$(window))).instances.json),--power $(lastword $(subst :, ,$(window)))=$(BUILD)/checks/power/$(firstword $(subst :, ,$(window))).instances.json))
.PHONY: hold-repair-report hold-cell-table
hold-repair-report: $(ROUTE_DIR)/eco.odb
	python3 scripts/hold_repair_report.py --stage cts=$(CTS_DIR)/kookaburra.def,$(CTS_DIR)/kookaburra.hold_ends.txt \
	  --stage groute=$(ROUTE_DIR)/global.def,$(ROUTE_DIR)/global.hold_ends.txt \
	  --stage eco=$(ROUTE_DIR)/eco.def,$(ROUTE_DIR)/eco.hold_ends.txt --final $(ROUTE_DIR)/eco.def \
	  $(foreach flavour,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(HOLD_REPORT_WINDOWS) \
	  --ends-out $(BUILD)/hold_ends.tsv > $(BUILD)/hold_repair.txt.new || { cat $(BUILD)/hold_repair.txt.new; exit 1; }
	mv $(BUILD)/hold_repair.txt.new $(BUILD)/hold_repair.txt
	cat $(BUILD)/hold_repair.txt

# cells and area of the routed layout by kind, for the hand-off
.PHONY: cell-kinds
cell-kinds: $(FINAL_DIR)/kookaburra.odb
	python3 scripts/cell_kinds.py --def $(FINAL_DIR)/kookaburra.def \
	  $(foreach flavour,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach macro,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  > $(BUILD)/cell_kinds.txt.new || { cat $(BUILD)/cell_kinds.txt.new; exit 1; }
	mv $(BUILD)/cell_kinds.txt.new $(BUILD)/cell_kinds.txt
	cat $(BUILD)/cell_kinds.txt

hold-cell-table:
	python3 scripts/hold_cell_table.py --platform $(PLATFORM_DIR)

# the small picture that the README shows, from the placed layout
runs/placed.png: $(PLACE_DIR)/kookaburra.odb
	PICTURE_DEF=$(PLACE_DIR)/kookaburra.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.18 $(PICTURE) flow/picture.tcl \
	  > $(PLACE_DIR)/picture_small.log 2>&1 || { tail -20 $(PLACE_DIR)/picture_small.log; exit 1; }

# the routed layout, with fill and every signal wire
runs/routed.png: $(FINAL_DIR)/kookaburra.odb
	PICTURE_DEF=$(FINAL_DIR)/kookaburra.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.18 $(PICTURE) flow/picture.tcl \
	  > $(FINAL_DIR)/picture_small.log 2>&1 || { tail -20 $(FINAL_DIR)/picture_small.log; exit 1; }

# the whole sign-off of the routed design, both modes; SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
signoff: $(FINAL_DIR)/kookaburra.odb $(FINAL_DIR)/kookaburra.gds views
	signoff run signoff/kookaburra.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kookaburra

# the 1.2 GHz grade's sign-off of the same layout
.PHONY: signoff-1200mhz
signoff-1200mhz: $(FINAL_DIR)/kookaburra.odb $(FINAL_DIR)/kookaburra.gds views
	signoff run signoff/kookaburra_1200mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kookaburra_1200mhz

# the hand-off views renewed from the metal-only revision's layout, which the revision's configurations hold equal
.PHONY: eco-views-commit
eco-views-commit: eco-views
	cp $(patsubst $(VIEWS_DIR)/%,$(BUILD)/eco/views/%,$(VIEWS_COMMITTED)) views/
	@cd views && sha256sum $(notdir $(VIEWS_COMMITTED))

# the metal-only revision's sign-off at each grade, on its layout and its copy of the sources
.PHONY: signoff-eco signoff-eco-1200mhz
signoff-eco: eco-layout eco-views eco-cases
	signoff run signoff/kookaburra_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kookaburra_eco

signoff-eco-1200mhz: eco-layout eco-views eco-cases
	signoff run signoff/kookaburra_eco_1200mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kookaburra_eco_1200mhz

# Sign-off's DRC runs the deck on a draw of the die's windows; other seeds draw others. Each seed's run has a folder
# of its own (make -j runs several), and drc-windows reports which windows the whole sign-off's draw and the seeds'
# draws reached together.
DRC_SEEDS ?= 2 3
DRC_SEED_JOBS ?= 4
.PHONY: drc-seeds drc-windows
drc-seeds: $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed).log)

$(BUILD)/signoff/drc_seed%.log: $(FINAL_DIR)/kookaburra.odb $(FINAL_DIR)/kookaburra.gds
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/kookaburra.toml --only drc --seed $* -j $(DRC_SEED_JOBS) --out $(BUILD)/signoff/drc_seed$* \
	  > $@.new 2>&1; tail -1 $@.new
	grep '^PASS  drc' $@.new && mv $@.new $@

# the same draws on the metal-only revision's layout (make eco-drc-seeds, then make drc-windows DRC_REVISION=eco)
.PHONY: eco-drc-seeds
eco-drc-seeds: $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/eco_drc_seed$(seed).log)

$(BUILD)/signoff/eco_drc_seed%.log: eco-layout eco-views
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/kookaburra_eco.toml --only drc --seed $* -j $(DRC_SEED_JOBS) --out $(BUILD)/signoff/eco_drc_seed$* \
	  > $@.new 2>&1; tail -1 $@.new
	grep '^PASS  drc' $@.new && mv $@.new $@

# Only runs whose drc check passed are counted: the whole sign-off's and each seed's with a passing log. DRC_REVISION
# names the metal-only revision (eco) or the compact derivative (compact).
DRC_REVISION ?=
DRC_RUN := kookaburra$(if $(DRC_REVISION),_$(DRC_REVISION))
DRC_SEED_PREFIX := $(if $(DRC_REVISION),$(DRC_REVISION)_)drc_seed
DRC_DEF := $(if $(DRC_REVISION),$(BUILD)/$(DRC_REVISION)/final/kookaburra.def,$(FINAL_DIR)/kookaburra.def)
drc-windows:
	folders=""; \
	if python3 -c 'import json, sys; sys.exit(json.load(open("$(BUILD)/signoff/$(DRC_RUN)/report.json"))["checks"]["drc"]["status"] != "pass")' \
	  2>/dev/null; then folders="$(BUILD)/signoff/$(DRC_RUN)/drc"; fi; \
	for log in $(sort $(wildcard $(BUILD)/signoff/$(DRC_SEED_PREFIX)*.log)); do \
	  grep -q '^PASS  drc' $$log && folders="$$folders $${log%.log}/drc"; \
	done; \
	$(VIEWS_PYTHON) scripts/drc_windows.py --die $$(awk '$$1 == "UNITS" { unit = $$4 } \
	  $$1 == "DIEAREA" { print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(DRC_DEF)) \
	  --def $(DRC_DEF) $(foreach macro,$(VIEWS_MACROS),--macro $(macro)=$$(awk \
	    '$$1 == "SIZE" { print $$2 "," $$4; exit }' $(PLATFORM_DIR)/lef/$(macro).lef)) $$folders

# continuous integration
# the test command: model and cases, the bench with mutants in sign-off for the base layers and for the metal-only
# revision, the flow to placement with its checks, the equivalence of the placed netlist, the constraints and taps
# on the placed layout, the release record's faults and the README's size
# The compact derivatives' models and cases are tested, with the register files' collision test, and their layouts
# are left out for time.
ci: test-model eco-test-model compact-test-model compact-rf-test-model compact-rf-collision bench-signoff \
  eco-bench-signoff place check-floorplan check-floorplan-fault equivalence early-signoff signoff-release-fault \
  check-readme check-readme-fault

test-model:
	python3 tests/test_model.py
	python3 tests/gen_cases.py --check

bench-signoff:
	signoff run signoff/kookaburra.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci

eco-bench-signoff: eco-cases
	signoff run signoff/kookaburra_eco.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci_eco

early-signoff: $(PLACE_DIR)/kookaburra.odb
	signoff run signoff/kookaburra.toml --early $(PLACE_DIR)/kookaburra.def --out $(BUILD)/signoff/early
