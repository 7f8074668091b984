# the project's own checks, beside sign-off

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# speed grade
# The checks run at the 1.1 GHz grade's core period by default. GRADE=1200mhz runs them at the 1.2 GHz grade's, into
# a folder of their own: the constraints read CORE_PERIOD, the bench runs its clock at that period, and the views
# check reads the grade's hand-off constraints and sign-off configuration.
GRADE ?=
ifneq ($(filter-out 1200mhz,$(GRADE)),)
$(error GRADE is empty for 1.1 GHz or 1200mhz, not $(GRADE))
endif
CHECK_SUFFIX := $(if $(GRADE),_$(GRADE))
CHECK_PERIOD := $(if $(GRADE),$(GRADE_PERIOD),$(MAIN_PERIOD))
export CORE_PERIOD := $(CHECK_PERIOD)
CHECK_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CHECK_PERIOD) / 1000 }')
CHECKS := $(BUILD)/checks$(CHECK_SUFFIX)

# flow settings
# A derivative's settings (flow/NAME.tcl, named by FLOW_VARIANT) are read over the base's, by the scripts and here.
CHECK_SETTINGS := flow/settings.tcl $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT).tcl)
CHECK_VARIANT_SETTINGS := $(if $(FLOW_VARIANT),--settings flow/$(FLOW_VARIANT).tcl)
# check_setting NAME: the last value that the settings files set
check_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { value = $$3 } END { print value }' $(CHECK_SETTINGS))

# sources under check
# The RTL, the benches and the bench's cases are taken from the working tree, or from the folder that CHECK_SOURCES
# names, which holds a copy of the same tree (the metal-only revision's patched copy, say).
CHECK_SOURCES ?=
check_sources = $(addprefix $(if $(CHECK_SOURCES),$(CHECK_SOURCES)/),$(1))
CHECK_RTL_FILES := $(call check_sources,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CHECK_RTL_DIR := $(call check_sources,rtl)
CHECK_RTL_MODELS = $(sort $(wildcard $(CHECK_RTL_DIR)/models/*.sv))
CHECK_CASES := $(call check_sources,tests/cases)

# designs under check
# The latest stage that exists is taken, so the checks follow the flow as it advances. The routed netlist is the
# logical one of the hand-off views (make views), without fillers and taps.
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/views/kookaburra.v) $(BUILD)/synth/kookaburra.v)
CHECK_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final/kookaburra.def $(BUILD)/place/kookaburra.def) $(CHECK_NETLIST))
SCAN_DEF ?= $(firstword $(wildcard $(BUILD)/final/kookaburra.def) $(BUILD)/place/kookaburra.def)
SCAN_REPORT ?= $(BUILD)/cts/kookaburra.stitch.txt
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_SPEF ?= $(wildcard $(BUILD)/final/kookaburra.spef)
TIMING_DESIGN ?= $(firstword $(wildcard $(BUILD)/final/kookaburra.def $(BUILD)/route/eco.def $(BUILD)/cts/kookaburra.def) $(BUILD)/place/kookaburra.def)
TIMING_SPEF ?= $(POWER_SPEF)

.PHONY: checks checks-faults check-clock-gates check-vt check-reset-x check-scan check-power check-clock-tree \
  check-latency latency-report check-views check-scan-enable check-depth-limit check-clock-gates-fault check-vt-fault \
  check-reset-x-fault check-scan-fault check-power-fault check-clock-tree-fault check-latency-fault check-views-fault \
  check-scan-enable-fault check-depth-limit-fault check-isolation check-isolation-fault check-chains check-chains-fault \
  check-unit-power check-unit-power-fault check-spares check-spares-fault check-chain-order-fault

checks: check-clock-gates check-vt check-reset-x check-scan check-chains check-power check-clock-tree check-latency \
  check-views check-scan-enable check-depth-limit check-isolation check-unit-power check-spares

checks-faults: check-clock-gates-fault check-vt-fault check-reset-x-fault check-scan-fault check-chains-fault check-power-fault \
  check-clock-tree-fault check-latency-fault check-views-fault check-scan-enable-fault check-depth-limit-fault \
  check-isolation-fault check-unit-power-fault check-spares-fault $(if $(CHAINS_BASE),check-chain-order-fault)

# cell models
# The kit gives Verilog models for RVT alone. The LVT and SLVT twins behave the same, so renamed copies serve.
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
FLAVOUR_CELL_MODELS := $(foreach flavour,L SL,$(patsubst $(CELL_MODEL_DIR)/%,$(CHECKS)/cells/$(flavour)/%,$(KIT_CELL_MODELS)))

$(CHECKS)/cells/L/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/cells/SL/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# simulation_files LIST,NETLIST,BENCH: netlist, SRAM models, cell models as libraries, then the bench
define simulation_files
	@mkdir -p $(dir $(1))
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	printf '%s\n' $(2) $(CHECK_RTL_MODELS) > $(1)
	printf -- '-v %s\n' $(KIT_CELL_MODELS) $(FLAVOUR_CELL_MODELS) >> $(1)
	printf '%s\n' $(3) >> $(1)
endef

# clock gating and threshold voltage
check-clock-gates: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	python3 scripts/clock_gate_share.py $< > $(CHECKS)/clock_gates.txt; code=$$?; cat $(CHECKS)/clock_gates.txt; exit $$code

check-vt: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	python3 scripts/vt_share.py $< > $(CHECKS)/vt.txt; code=$$?; cat $(CHECKS)/vt.txt; exit $$code

check-clock-gates-fault:
	! python3 scripts/clock_gate_share.py tests/cases/netlist_few_gates.v

check-vt-fault:
	! python3 scripts/vt_share.py tests/cases/netlist_few_gates.v

# four-state reset
RESET_BENCH := $(call check_sources,tests/reset_xcheck_tb.sv)

check-reset-x: $(CHECK_NETLIST) $(RESET_BENCH) $(FLAVOUR_CELL_MODELS)
	$(call simulation_files,$(CHECKS)/reset_x/files.f,$(CHECK_NETLIST),$(RESET_BENCH))
	$(call check_simulate,$(CHECKS)/reset_x/files.f,reset_xcheck_tb) > $(CHECKS)/reset_x/run.log 2>&1; \
	  code=$$?; \
	  grep -E '^(UNKNOWN|FIGURE|RESET XCHECK)' $(CHECKS)/reset_x/run.log; \
	  [ $$code -eq 0 ] && grep -q '^RESET XCHECK PASS' $(CHECKS)/reset_x/run.log

# The IRQ_ENABLE and IRQ_STATUS registers of a copy of the RTL keep their value through reset, so irq stays
# unknown after it. The check must find that in the synthesized copy.
RESET_FAULT := $(CHECKS)/reset_x_fault
check-reset-x-fault: $(RESET_BENCH) $(FLAVOUR_CELL_MODELS)
	@mkdir -p $(RESET_FAULT)
	sed -e 's/irq_enable <= 3.b0;/irq_enable <= irq_enable;/' -e 's/irq_status <= 3.b0;/irq_status <= irq_status;/' \
	  $(CHECK_RTL_DIR)/kb_apb_registers.sv > $(RESET_FAULT)/kb_apb_registers.sv
	test $$(diff $(CHECK_RTL_DIR)/kb_apb_registers.sv $(RESET_FAULT)/kb_apb_registers.sv | grep -c '^>') -eq 2
	$(call check_synthesize,$(RESET_FAULT)/kookaburra.v,$(filter-out $(CHECK_RTL_DIR)/kb_apb_registers.sv,$(CHECK_RTL_FILES)) \
	  $(RESET_FAULT)/kb_apb_registers.sv) > $(RESET_FAULT)/synth.log 2>&1 || { tail -5 $(RESET_FAULT)/synth.log; exit 1; }
	$(call simulation_files,$(RESET_FAULT)/files.f,$(RESET_FAULT)/kookaburra.v,$(RESET_BENCH))
	if $(call check_simulate,$(RESET_FAULT)/files.f,reset_xcheck_tb) > $(RESET_FAULT)/run.log 2>&1; then \
	  echo "the reset check passed a netlist whose irq registers have no reset"; exit 1; fi
	grep -E '^(UNKNOWN|RESET XCHECK)' $(RESET_FAULT)/run.log
	grep -q '^UNKNOWN irq' $(RESET_FAULT)/run.log

# scan shift through every chain
# The chains' lengths come from the clock tree stage's stitching report, and the netlist is written from the final layout.
SCAN_BENCH := $(call check_sources,tests/scan_shift_tb.sv)
scan_lengths = $$(awk '$$1 == "chain" { printf "+chain%s_length=%s ", $$2, $$4 }' $(SCAN_REPORT))

$(CHECKS)/scan/kookaburra.v: $(SCAN_DEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	CHECK_DEF=$(SCAN_DEF) CHECK_NETLIST=$@ timeout 900 $(LAYOUT) scripts/def_netlist.tcl > $(CHECKS)/scan/netlist.log 2>&1 \
	  || { tail -5 $(CHECKS)/scan/netlist.log; exit 1; }

check-scan: $(CHECKS)/scan/kookaburra.v $(SCAN_REPORT) $(SCAN_BENCH) $(FLAVOUR_CELL_MODELS)
	$(call simulation_files,$(CHECKS)/scan/files.f,$(CHECKS)/scan/kookaburra.v,$(SCAN_BENCH))
	$(call check_simulate,$(CHECKS)/scan/files.f,scan_shift_tb) $(scan_lengths) > $(CHECKS)/scan/run.log 2>&1; \
	  code=$$?; \
	  grep -E '^(chain|FIGURE|SCAN SHIFT)' $(CHECKS)/scan/run.log; \
	  [ $$code -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(CHECKS)/scan/run.log

# Chain 3 of a copy of the stitched netlist starts from scan_in[4], as a crossed stitch would. The pin that
# reads scan_in[3] is the chain's first scan input, or the port buffer before it.
SCAN_FAULT := $(CHECKS)/scan_fault
check-scan-fault: $(CHECKS)/scan/kookaburra.v $(SCAN_REPORT) $(SCAN_BENCH) $(FLAVOUR_CELL_MODELS)
	@mkdir -p $(SCAN_FAULT)
	test $$(grep -c '(scan_in\[3\])' $(CHECKS)/scan/kookaburra.v) -eq 1
	sed 's/(scan_in\[3\])/(scan_in[4])/' $(CHECKS)/scan/kookaburra.v > $(SCAN_FAULT)/kookaburra.v
	test $$(grep -c '(scan_in\[3\])' $(SCAN_FAULT)/kookaburra.v) -eq 0
	$(call simulation_files,$(SCAN_FAULT)/files.f,$(SCAN_FAULT)/kookaburra.v,$(SCAN_BENCH))
	if $(call check_simulate,$(SCAN_FAULT)/files.f,scan_shift_tb) $(scan_lengths) > $(SCAN_FAULT)/run.log 2>&1; then \
	  echo "the scan check passed a netlist with a crossed chain"; exit 1; fi
	grep -E '^(chain|SCAN SHIFT)' $(SCAN_FAULT)/run.log
	grep -q '^chain 3 .* mismatches [1-9]' $(SCAN_FAULT)/run.log

# scan chains of the final layout
# The clock tree stage stitches the chains again, so the floorplan check's walk of the chains (one clock each, no end
# on a synchronizer's first stage, every scan flop once) runs on the final layout too, and the chains that it walks
# must have the lengths of that stage's stitching report, which the scan shift check and the hand-off use.
# chain_walk DEF,FOLDER: 0 when the walk finds no miss and matches the report
define chain_walk
	mkdir -p $(2)
	python3 scripts/check_floorplan.py $(1) flow/settings.tcl $(2)/order.txt $(CHECK_VARIANT_SETTINGS) > $(2)/floorplan.log || true
	awk '$$1 == "chain" { print $$2, $$4 }' $(SCAN_REPORT) > $(2)/report.txt
	sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' $(2)/floorplan.log > $(2)/walked.txt
	cat $(2)/walked.txt
	! grep -E '^MISS .*(chain|scan flops|pclk flops)' $(2)/floorplan.log
	test $$(wc -l < $(2)/walked.txt) -eq $(call check_setting,scan_chain_count)
	diff $(2)/report.txt $(2)/walked.txt
endef

# A metal-only revision names its base's layout in CHAINS_BASE, whose chains its own must equal flop by flop.
CHAINS_BASE ?=

check-chains: $(SCAN_DEF) $(SCAN_REPORT) $(CHAINS_BASE)
	$(call chain_walk,$(SCAN_DEF),$(CHECKS)/chains)
	$(if $(CHAINS_BASE),$(call chain_order,$(CHAINS_BASE),$(CHECKS)/chains))

# chain_order DEF,FOLDER: the chains walked in FOLDER against those of another layout
chain_order = python3 scripts/check_floorplan.py $(1) flow/settings.tcl $(2)/base_order.txt $(CHECK_VARIANT_SETTINGS) \
  > $(2)/base_floorplan.log; \
  test -s $(2)/base_order.txt || { echo "no chain walked in $(1)"; exit 1; }; \
  diff $(2)/base_order.txt $(2)/order.txt > $(2)/order.diff || { head -4 $(2)/order.diff; \
  echo "the chains differ from those of $(1)"; exit 1; }; \
  echo "chains equal to those of $(1) flop by flop, $$(wc -l < $(2)/order.txt) flops"

# The chains as placement stitched them, which the clock tree stage replaces, must fail against its report.
check-chains-fault: $(SCAN_REPORT)
	@mkdir -p $(CHECKS)
	if $(MAKE) --no-print-directory check-chains SCAN_DEF=$(BUILD)/place/kookaburra.def CHECKS=$(CHECKS)/chains_fault \
	  > $(CHECKS)/chains_fault.log 2>&1; then \
	  echo "the chain check passed the chains of placement against the clock tree stage's report"; exit 1; fi
	grep -E '^[<>] ' $(CHECKS)/chains_fault.log | head -4
	grep -q '^[<>] ' $(CHECKS)/chains_fault.log

# A copy of the layout with the names of two spare flops swapped holds chains of the report's lengths, in another order
# than its base's.
CHAINS_ORDER_FAULT := $(CHECKS)/chains_order_fault
check-chain-order-fault: $(SCAN_DEF) $(SCAN_REPORT) $(CHAINS_BASE)
	@mkdir -p $(CHAINS_ORDER_FAULT)
	sed -e 's/\bspare_g00_sdfh_0\b/spare_swapped/g' -e 's/\bspare_g01_sdfh_0\b/spare_g00_sdfh_0/g' \
	  -e 's/\bspare_swapped\b/spare_g01_sdfh_0/g' $(SCAN_DEF) > $(CHAINS_ORDER_FAULT)/kookaburra.def
	test $$(diff $(SCAN_DEF) $(CHAINS_ORDER_FAULT)/kookaburra.def | grep -c '^>') -ge 4
	if $(MAKE) --no-print-directory check-chains SCAN_DEF=$(CHAINS_ORDER_FAULT)/kookaburra.def CHECKS=$(CHAINS_ORDER_FAULT) \
	  > $(CHAINS_ORDER_FAULT)/run.log 2>&1; then \
	  echo "the chain check passed chains in another order than its base's"; exit 1; fi
	! grep -E '^[<>] [0-9]+ [0-9]+$$' $(CHAINS_ORDER_FAULT)/run.log
	grep -E '^[<>] [0-9]+ [^ ]+$$' $(CHAINS_ORDER_FAULT)/run.log | head -4
	grep '^the chains differ from those of' $(CHAINS_ORDER_FAULT)/run.log

# power at the typical corner
# Each run goes twice: in full, where the bench must pass and gives its window, then again up to the window's end
# with the activity of the window written out.
POWER := $(CHECKS)/power
POWER_BENCH := $(call check_sources,tb/kookaburra_tb.sv tests/power_window.sv)
power_window_prefix_workload := power
power_window_prefix_idle := idle
power_window_prefix_quarter := quarter
.SECONDARY: $(foreach run,workload idle quarter,$(POWER)/$(run).run.log $(POWER)/$(run).vcd $(POWER)/$(run).instances.json)

$(POWER)/files.f: $(POWER_NETLIST) $(POWER_BENCH) $(FLAVOUR_CELL_MODELS)
	$(call simulation_files,$@,$(POWER_NETLIST),$(POWER_BENCH))

$(POWER)/%.run.log: $(POWER)/files.f $(wildcard $(CHECK_CASES)/*.txt)
	$(call check_simulate,$<,kookaburra_tb power_window) +test=$* +cases=$(CHECK_CASES) +period_ns=$(CHECK_PERIOD_NS) > $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }
	mv $@.new $@

$(POWER)/%.vcd: $(POWER)/%.run.log
	window=$$(python3 scripts/power_ratio.py window $< $(power_window_prefix_$*)) || exit 1; \
	$(call check_simulate,$(POWER)/files.f,kookaburra_tb power_window) +test=$* +cases=$(CHECK_CASES) +period_ns=$(CHECK_PERIOD_NS) $$window \
	  +activity_file=$@.new \
	  > $(POWER)/$*.window.log 2>&1 || { tail -5 $(POWER)/$*.window.log; exit 1; }
	grep -q '^activity from' $(POWER)/$*.window.log
	mv $@.new $@

$(POWER)/%.json: $(POWER)/%.vcd scripts/power_activity.tcl
	POWER_NETLIST=$(POWER_NETLIST) POWER_ACTIVITY=$< POWER_SCOPE=kookaburra_tb/dut POWER_REPORT=$@.new \
	  POWER_SPEF=$(POWER_SPEF) sta -no_init -exit -threads 2 scripts/power_activity.tcl > $(POWER)/$*.sta.log 2>&1 \
	  || { tail -5 $(POWER)/$*.sta.log; exit 1; }
	mv $@.new $@

# The sort figure's limit is release 1.1's figure of 11.998 mW at 1.1 GHz, so that the layout of both grades costs
# no power at 1.1 GHz, and at 1.2 GHz that figure scaled to the clock: 11.998 x 909 / 833 = 13.09 mW.
POWER_SORT_MAX := $(if $(GRADE),13.09,11.998)
check-power: $(POWER)/workload.json $(POWER)/idle.json $(POWER)/quarter.json
	@echo "netlist $(POWER_NETLIST), parasitics $(or $(POWER_SPEF),none), clk at $(CHECK_PERIOD) ps"
	python3 scripts/power_ratio.py ratios $^ --sort-max $(POWER_SORT_MAX) --windows $(foreach run,workload idle quarter,$(POWER)/$(run).window.log) \
	  > $(POWER)/ratios.txt; code=$$?; cat $(POWER)/ratios.txt; exit $$code

# An idle run at 23% of the sort's power must fail the ratio, the quarter window of 252 cycles that
# the bench gave before its windows were lengthened must fail the window length, and release 1.2's sort window at
# the grade's clock (12.398 mW of standard cells at 1.1 GHz and 13.498 mW at 1.2 GHz, run r37) must fail the sort
# figure.
POWER_SORT_RELEASE12 := tests/cases/power_sort_release12$(CHECK_SUFFIX).json
check-power-fault:
	@mkdir -p $(CHECKS)/power_fault
	! python3 scripts/power_ratio.py ratios $(POWER_SORT_RELEASE12) $(POWER_SORT_RELEASE12) $(POWER_SORT_RELEASE12) \
	  --sort-max $(POWER_SORT_MAX) > $(CHECKS)/power_fault/sort.txt
	grep '^FAIL sort_cell_power_mw' $(CHECKS)/power_fault/sort.txt
	! python3 scripts/power_ratio.py ratios tests/cases/power_sort.json tests/cases/power_idle_high.json \
	  tests/cases/power_sort.json
	! python3 scripts/power_ratio.py window tests/cases/power_short_window.log quarter 2> $(CHECKS)/power_fault/window.txt
	grep 'fewer than 1000' $(CHECKS)/power_fault/window.txt

# where each window's power goes: by unit, by clock tree level and by clock gate
.PHONY: power-breakdown
power-breakdown: $(foreach run,workload idle quarter,$(POWER)/$(run).breakdown.txt)

$(POWER)/%.instances.json: $(POWER)/%.vcd scripts/power_activity.tcl
	POWER_NETLIST=$(POWER_NETLIST) POWER_ACTIVITY=$< POWER_SCOPE=kookaburra_tb/dut POWER_REPORT=$(POWER)/$*.all.json \
	  POWER_INSTANCES=$@.new POWER_SPEF=$(POWER_SPEF) sta -no_init -exit -threads 2 scripts/power_activity.tcl \
	  > $(POWER)/$*.instances.log 2>&1 || { tail -5 $(POWER)/$*.instances.log; exit 1; }
	mv $@.new $@

$(POWER)/%.breakdown.txt: $(POWER)/%.instances.json $(CHECK_LAYOUT) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --def $(CHECK_LAYOUT) --vcd $(POWER)/$*.vcd --instances $< \
	  --gates-out $(POWER)/$*.gates.tsv > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	head -16 $@

# encoder and tree builder in the sort window, by make power-breakdown: 0.060 mW each at 1.1 GHz, scaled to the
# clock at 1.2 GHz (0.065 mW)
UNIT_POWER_MAX := $(if $(GRADE),0.065,0.060)
check-unit-power: $(POWER)/workload.breakdown.txt
	python3 scripts/unit_power.py $< --max u_encode=$(UNIT_POWER_MAX) --max u_tree=$(UNIT_POWER_MAX)

# release 1.2's sort window, whose encoder and tree builder read the ingress register in every pass, must fail
check-unit-power-fault:
	@mkdir -p $(CHECKS)
	if python3 scripts/unit_power.py tests/cases/power_breakdown_release12.rpt --max u_encode=$(UNIT_POWER_MAX) \
	  --max u_tree=$(UNIT_POWER_MAX) > $(CHECKS)/unit_power_fault.txt; then \
	  echo "the unit power check passed release 1.2's sort window"; exit 1; fi
	grep '^FAIL unit_power_u_encode_mw' $(CHECKS)/unit_power_fault.txt
	grep '^FAIL unit_power_u_tree_mw' $(CHECKS)/unit_power_fault.txt

# tree depth limit
# No bench run can stream the 1,835,009 primitives that reach the limit, and sign-off's mutants run on a flattened
# copy of the design, whose state no bench can preset. A bench of its own presets level 15 on the RTL instead.
DEPTH := $(CHECKS)/depth
DEPTH_BENCH := $(call check_sources,tb/kookaburra_tb.sv tb/kookaburra_depth_tb.sv)

# depth_files LIST,RTL: the RTL, the SRAM models, the clock gate's and tie cells' models, then the bench
define depth_files
	@mkdir -p $(dir $(1))
	printf '%s\n' $(2) $(CHECK_RTL_MODELS) > $(1)
	printf -- '-v %s\n' $(filter %_SEQ_RVT_TT_220101.v %_SIMPLE_RVT_TT_201020.v,$(KIT_CELL_MODELS)) >> $(1)
	printf '%s\n' $(DEPTH_BENCH) >> $(1)
endef

check-depth-limit: $(CHECK_RTL_FILES) $(DEPTH_BENCH) $(CHECK_RTL_MODELS)
	$(call depth_files,$(DEPTH)/files.f,$(CHECK_RTL_FILES))
	$(call check_simulate,$(DEPTH)/files.f,kookaburra_depth_tb) +test=tree_limit > $(DEPTH)/run.log 2>&1; \
	  code=$$?; \
	  grep -E '^(tree level|pass|MISMATCH|BENCH)' $(DEPTH)/run.log; \
	  [ $$code -eq 0 ] && [ "$$(grep -v -E '^FIGURE |^\s*$$' $(DEPTH)/run.log | tail -1)" = "BENCH PASS" ]

# A copy of the tree builder whose error flag is never set must fail the run on the status register.
DEPTH_FAULT := $(CHECKS)/depth_fault
check-depth-limit-fault: $(CHECK_RTL_FILES) $(DEPTH_BENCH) $(CHECK_RTL_MODELS)
	@mkdir -p $(DEPTH_FAULT)
	sed "s/tree_error <= 1'b1;/tree_error <= 1'b0;/" $(CHECK_RTL_DIR)/kb_tree.sv > $(DEPTH_FAULT)/kb_tree.sv
	test $$(diff $(CHECK_RTL_DIR)/kb_tree.sv $(DEPTH_FAULT)/kb_tree.sv | grep -c '^>') -eq 1
	$(call depth_files,$(DEPTH_FAULT)/files.f,$(patsubst $(CHECK_RTL_DIR)/kb_tree.sv,$(DEPTH_FAULT)/kb_tree.sv,$(CHECK_RTL_FILES)))
	if $(call check_simulate,$(DEPTH_FAULT)/files.f,kookaburra_depth_tb) +test=tree_limit > $(DEPTH_FAULT)/run.log 2>&1; then \
	  echo "the depth check passed a tree builder that never flags the limit"; exit 1; fi
	grep -E '^(MISMATCH|BENCH)' $(DEPTH_FAULT)/run.log
	grep -q 'STATUS error 0, expected 1' $(DEPTH_FAULT)/run.log

# input isolation of the encoder and the tree builder
# Through every pass that is not its own, each input of u_encode and u_tree must hold after the enables settle. The
# monitor names the ports that it watches, and they must be exactly the inputs in the two modules' headers. The
# backpressure run streams a whole build (encode, eight sorts, tree) with lane stalls, gaps and noise in unused bits.
ISOLATION := $(CHECKS)/isolation
ISOLATION_BENCH := $(call check_sources,tb/kookaburra_tb.sv tests/isolation_monitor.sv)
ISOLATION_RUN := +test=backpressure +cases=$(CHECK_CASES)

# isolation_files LIST,RTL: the RTL, the SRAM models, the clock gate's and tie cells' models, then the bench and the monitor
define isolation_files
	@mkdir -p $(dir $(1))
	printf '%s\n' $(2) $(CHECK_RTL_MODELS) > $(1)
	printf -- '-v %s\n' $(filter %_SEQ_RVT_TT_220101.v %_SIMPLE_RVT_TT_201020.v,$(KIT_CELL_MODELS)) >> $(1)
	printf '%s\n' $(ISOLATION_BENCH) >> $(1)
endef

# unit_inputs MODULE_FILE,INSTANCE: the module's inputs, clk, rst and test_enable aside, as the monitor names them
# test_enable is scan_en, which holds at 0 in the functional mode. The register-file derivative's tree builder takes it
# for its child memories' port clock gates.
unit_inputs = awk '/^\);/ { exit } $$1 == "input" { sub(/,$$/, "", $$NF); if ($$NF != "clk" && $$NF != "rst" \
  && $$NF != "test_enable") print "$(2)." $$NF }' $(1)

check-isolation: $(CHECK_RTL_FILES) $(ISOLATION_BENCH) $(CHECK_RTL_MODELS)
	$(call isolation_files,$(ISOLATION)/files.f,$(CHECK_RTL_FILES))
	{ $(call unit_inputs,$(CHECK_RTL_DIR)/kb_encode.sv,u_encode); $(call unit_inputs,$(CHECK_RTL_DIR)/kb_tree.sv,u_tree); } | sort > $(ISOLATION)/inputs.txt
	$(call check_simulate,$(ISOLATION)/files.f,kookaburra_tb isolation_monitor) $(ISOLATION_RUN) > $(ISOLATION)/run.log 2>&1; \
	  code=$$?; \
	  grep -E '^(passes|cycles|port|FIGURE isolation|ISOLATION|BENCH)' $(ISOLATION)/run.log; \
	  awk '$$1 == "port" { print $$2 }' $(ISOLATION)/run.log | sort > $(ISOLATION)/watched.txt; \
	  diff $(ISOLATION)/inputs.txt $(ISOLATION)/watched.txt || { echo "the monitor does not watch exactly the units' inputs"; exit 1; }; \
	  [ $$code -eq 0 ] && grep -q '^ISOLATION PASS' $(ISOLATION)/run.log

# A copy of the RTL with both isolation enables tied to 1'b1 must fail, with changes counted at both units. Exactly
# two enable lines must be found, so that a renamed or missing enable fails here.
ISOLATION_FAULT := $(CHECKS)/isolation_fault
isolation_enable_line := ^\s*assign\s+(encode|tree)_inputs_enable\s*=
isolation_enable_files = $(shell grep -lE '$(isolation_enable_line)' $(CHECK_RTL_FILES))
isolation_fault_rtl = $(foreach file,$(CHECK_RTL_FILES),$(if $(filter $(file),$(isolation_enable_files)),\
  $(ISOLATION_FAULT)/$(notdir $(file)),$(file)))

check-isolation-fault: $(CHECK_RTL_FILES) $(ISOLATION_BENCH) $(CHECK_RTL_MODELS)
	@mkdir -p $(ISOLATION_FAULT)
	rm -f $(ISOLATION_FAULT)/*.sv
	changed=0; \
	for file in $(isolation_enable_files); do \
	  sed -E "s/($(isolation_enable_line)).*;/\1 1'b1;/" $$file > $(ISOLATION_FAULT)/$$(basename $$file); \
	  changed=$$(( changed + $$(diff $$file $(ISOLATION_FAULT)/$$(basename $$file) | grep -c '^>') )); \
	done; \
	echo "isolation enable lines tied to 1'b1: $$changed"; \
	[ $$changed -eq 2 ] || { echo "expected exactly two lines that assign encode_inputs_enable and tree_inputs_enable"; exit 1; }
	$(call isolation_files,$(ISOLATION_FAULT)/files.f,$(isolation_fault_rtl))
	if $(call check_simulate,$(ISOLATION_FAULT)/files.f,kookaburra_tb isolation_monitor) $(ISOLATION_RUN) \
	  > $(ISOLATION_FAULT)/run.log 2>&1; then echo "the isolation check passed with both enables tied to 1"; exit 1; fi
	grep -E '^(FIGURE isolation|ISOLATION|BENCH)' $(ISOLATION_FAULT)/run.log
	grep -q '^FIGURE isolation_encode_changes [1-9]' $(ISOLATION_FAULT)/run.log
	grep -q '^FIGURE isolation_tree_changes [1-9]' $(ISOLATION_FAULT)/run.log

# clock tree and timing of the placed or routed layout
check-clock-tree: $(TIMING_DESIGN)
	@mkdir -p $(CHECKS)/timing
	failed=0; \
	for corner in SS TT FF; do \
	  CHECK_CORNER=$$corner CHECK_DEF=$< CHECK_SPEF=$(TIMING_SPEF) timeout 900 $(LAYOUT) scripts/clock_tree_report.tcl \
	    > $(CHECKS)/timing/clock_tree_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(FIGURE|ERROR|note)' $(CHECKS)/timing/clock_tree_$$corner.log; \
	done; \
	[ $$failed -eq 0 ]

# key latency and the scatter loop: the key path and the loop at SS, the loop again at FF
LATENCY_REPORT := $(CHECKS)/timing/latency.txt

latency-report: $(TIMING_DESIGN)
	@mkdir -p $(CHECKS)/timing
	failed=0; \
	for corner in SS FF; do \
	  loop_only=$$([ $$corner = FF ] && echo 1 || echo 0); \
	  CHECK_CORNER=$$corner LATENCY_LOOP_ONLY=$$loop_only CHECK_DEF=$< CHECK_SPEF=$(TIMING_SPEF) timeout 900 \
	    $(LAYOUT) scripts/latency_report.tcl > $(CHECKS)/timing/latency_$$corner.log 2>&1 || failed=1; \
	done; \
	{ echo "layout $<, parasitics $(or $(TIMING_SPEF),estimated from placement)"; \
	  grep -h -E '^(FIGURE|PASS|FAIL|ERROR|note: key)' $(CHECKS)/timing/latency_SS.log $(CHECKS)/timing/latency_FF.log; \
	} > $(LATENCY_REPORT); \
	cat $(LATENCY_REPORT); \
	[ $$failed -eq 0 ]

check-latency: latency-report

# The placed layout before the clock tree has no tree to measure.
CLOCK_TREE_FAULT_DEF ?= $(BUILD)/place/kookaburra.def
check-clock-tree-fault: $(CLOCK_TREE_FAULT_DEF)
	@mkdir -p $(CHECKS)/timing_fault
	if CHECK_DEF=$< timeout 900 $(LAYOUT) scripts/clock_tree_report.tcl > $(CHECKS)/timing_fault/clock_tree.log 2>&1; then \
	  echo "the clock tree report passed a layout without a tree"; exit 1; fi
	grep '^ERROR no clock tree' $(CHECKS)/timing_fault/clock_tree.log

# The constraints at half the core period leave every stage short.
check-latency-fault: $(TIMING_DESIGN)
	@mkdir -p $(CHECKS)/timing_fault
	if CORE_PERIOD=$$(( $(CHECK_PERIOD) / 2 )) CHECK_DEF=$< CHECK_SPEF=$(TIMING_SPEF) timeout 900 $(LAYOUT) scripts/latency_report.tcl \
	  > $(CHECKS)/timing_fault/latency.log 2>&1; then \
	  echo "the latency report passed a clock of twice the frequency"; exit 1; fi
	grep -q "^note: clk period $$(( $(CHECK_PERIOD) / 2 )) ps" $(CHECKS)/timing_fault/latency.log
	grep -E '^FAIL' $(CHECKS)/timing_fault/latency.log

# scan_en between shift and capture, at the shift period, at both corners
check-scan-enable: $(TIMING_DESIGN)
	@mkdir -p $(CHECKS)/timing
	failed=0; \
	for corner in SS FF; do \
	  CHECK_CORNER=$$corner CHECK_DEF=$< CHECK_SPEF=$(TIMING_SPEF) timeout 900 $(LAYOUT) scripts/scan_enable_report.tcl \
	    > $(CHECKS)/timing/scan_enable_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(FIGURE|PASS|FAIL|ERROR|note)' $(CHECKS)/timing/scan_enable_$$corner.log; \
	done; \
	[ $$failed -eq 0 ]

# scan_en arriving 9,990 ps after the clock leaves no shift cycle for it
check-scan-enable-fault: $(TIMING_DESIGN)
	@mkdir -p $(CHECKS)/timing_fault
	if CHECK_SCAN_EN_DELAY=9990 CHECK_DEF=$< CHECK_SPEF=$(TIMING_SPEF) timeout 900 $(LAYOUT) scripts/scan_enable_report.tcl \
	  > $(CHECKS)/timing_fault/scan_enable.log 2>&1; then \
	  echo "the scan enable report passed scan_en 9,990 ps late"; exit 1; fi
	grep -E '^FAIL scan_en setup' $(CHECKS)/timing_fault/scan_enable.log

# hand-off views against the final layout, the constraints of each mode and the final stage's timing
# Each mode's hand-off constraints are read at SS and FF into a session of their own with the hand-off netlist, the
# corner's parasitics and the kit's libraries alone, and must give the final stage's worst setup and hold.
CHECK_VIEWS ?= $(BUILD)/views
VIEWS_LAYOUT ?= $(BUILD)/final/kookaburra.def
CHECK_CONFIG ?= signoff/kookaburra$(CHECK_SUFFIX).toml
VIEWS_MODES := func shift
VIEWS_TIMING_CORNERS := ss ff
VIEWS_TIMING := $(CHECKS)/views_timing
VIEWS_FINAL_TIMING := $(CHECK_VIEWS)/final_timing$(CHECK_SUFFIX).txt
VIEWS_CHECKED := $(CHECK_VIEWS)/kookaburra.lef $(foreach corner,ss tt ff,$(CHECK_VIEWS)/kookaburra_$(corner).lib \
  $(CHECK_VIEWS)/kookaburra_shift_$(corner).lib) $(foreach mode,$(VIEWS_MODES),$(CHECK_VIEWS)/kookaburra_$(mode)$(CHECK_SUFFIX).sdc)
VIEWS_TIMING_LOGS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS),$(VIEWS_TIMING)/$(mode)_$(corner).log))
views_models := $(foreach corner,ss tt ff,--lib $(corner)=$(CHECK_VIEWS)/kookaburra_$(corner).lib \
  --lib shift:$(corner)=$(CHECK_VIEWS)/kookaburra_shift_$(corner).lib)
views_timing_logs := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS),\
  --timing $(mode):$(corner)=$(VIEWS_TIMING)/$(mode)_$(corner).log))
check_views = python3 scripts/check_views.py --def $(VIEWS_LAYOUT) $(addprefix --settings ,$(CHECK_SETTINGS)) \
  --config $(CHECK_CONFIG) --kit $(PLATFORM_DIR) --final-timing $(VIEWS_FINAL_TIMING) \
  $(foreach mode,$(VIEWS_MODES),--sdc $(mode)=constraints/kookaburra_$(mode).sdc)
# drivers that each corner session of the views left without parasitics
VIEWS_ANNOTATION := $(foreach corner,ss tt ff,$(CHECK_VIEWS)/unannotated_$(corner).txt)
views_handoff = $(foreach mode,$(VIEWS_MODES),--handoff $(mode)=$(CHECK_VIEWS)/kookaburra_$(mode)$(CHECK_SUFFIX).sdc)

# views_timing SDC,CORNER,LOG: one mode's hand-off constraints at one corner, in a session of its own
define views_timing
	@mkdir -p $(dir $(3))
	VIEWS_STEP=timing VIEWS_DIR=$(CHECK_VIEWS) VIEWS_CORNER=$(2) VIEWS_SDC=$(1) timeout 900 $(LAYOUT) flow/views.tcl > $(3) 2>&1 \
	  || { tail -5 $(3); exit 1; }
	$(call unmatched_constraints,$(3))
endef

define views_timing_rule
$(VIEWS_TIMING)/$(1)_$(2).log: $(CHECK_VIEWS)/kookaburra_$(1)$(CHECK_SUFFIX).sdc $(CHECK_VIEWS)/kookaburra.v $(CHECK_VIEWS)/kookaburra_$(2).spef \
  flow/views.tcl
	$$(call views_timing,$$<,$(2),$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS),$(eval $(call views_timing_rule,$(mode),$(corner)))))

check-views: $(VIEWS_CHECKED) $(VIEWS_TIMING_LOGS) $(VIEWS_ANNOTATION) $(VIEWS_LAYOUT) $(VIEWS_FINAL_TIMING)
	@mkdir -p $(CHECKS)
	$(check_views) --lef $(CHECK_VIEWS)/kookaburra.lef $(views_models) $(views_handoff) $(views_timing_logs) > $(CHECKS)/views.txt; \
	  code=$$?; cat $(CHECKS)/views.txt; exit $$code
	python3 scripts/check_annotation.py $(VIEWS_ANNOTATION) > $(CHECKS)/annotation.txt; \
	  code=$$?; cat $(CHECKS)/annotation.txt; exit $$code

# Each copy below carries one fault, and the check must name it: the abstract with rr_valid moved 1 um in from the
# west edge, the slow model without st2_ready, the slow model with a hold arc on rst_n again, the slow shift model
# without the arcs of scan_out[3], the functional constraints with the core clock at 900 ps (read at SS in a session
# of their own), with a line that sources a file, and with a library named by its path. The period fault takes the
# grade's own period less 9 ps.
VIEWS_FAULT := $(CHECKS)/views_fault
views_fault_check = $(check_views) $(views_models) $(views_handoff) $(views_timing_logs)
check-views-fault: $(VIEWS_CHECKED) $(VIEWS_TIMING_LOGS) $(CHECK_VIEWS)/kookaburra_tt.spef $(VIEWS_LAYOUT) \
  $(VIEWS_FINAL_TIMING)
	@mkdir -p $(VIEWS_FAULT)
	sed '/^  PIN rr_valid$$/,/^  END rr_valid$$/s/RECT  0 \([0-9.]*\) 0.084 /RECT  1 \1 1.084 /' $(CHECK_VIEWS)/kookaburra.lef \
	  > $(VIEWS_FAULT)/moved_pin.lef
	test $$(diff $(CHECK_VIEWS)/kookaburra.lef $(VIEWS_FAULT)/moved_pin.lef | grep -c '^>') -eq 1
	if $(views_fault_check) --lef $(VIEWS_FAULT)/moved_pin.lef > $(VIEWS_FAULT)/moved_pin.log; then \
	  echo "the views check passed a pin off its edge"; exit 1; fi
	grep -E '^  rr_valid at .* off the west edge in the LEF' $(VIEWS_FAULT)/moved_pin.log
	awk '/^    pin\("st2_ready"\) \{$$/ { skip = 1 } !skip { print } skip && /^    \}$$/ { skip = 0 }' \
	  $(CHECK_VIEWS)/kookaburra_ss.lib > $(VIEWS_FAULT)/no_port_ss.lib
	! grep -q 'pin("st2_ready")' $(VIEWS_FAULT)/no_port_ss.lib
	if $(views_fault_check) --lef $(CHECK_VIEWS)/kookaburra.lef --lib ss=$(VIEWS_FAULT)/no_port_ss.lib \
	  > $(VIEWS_FAULT)/no_port.log; then echo "the views check passed a model without a port"; exit 1; fi
	grep -E '^FAIL func ss: [0-9]+ of [0-9]+ ports in the model, missing st2_ready' $(VIEWS_FAULT)/no_port.log
	awk '/^    pin\("rst_n"\) \{$$/ { port = 1 } port && /^      timing\(\) \{$$/ { size = 0; grab = 1 } \
	  grab { arc[++size] = $$0 } { print } \
	  grab && /^      \}$$/ { grab = 0; if (port) { for (i = 1; i <= size; i++) { line = arc[i]; sub(/setup_rising/, "hold_rising", line); print line } } port = 0 }' \
	  $(CHECK_VIEWS)/kookaburra_ss.lib > $(VIEWS_FAULT)/reset_hold_ss.lib
	test $$(grep -c 'timing_type : hold_rising' $(VIEWS_FAULT)/reset_hold_ss.lib) -eq $$(( $$(grep -c 'timing_type : hold_rising' $(CHECK_VIEWS)/kookaburra_ss.lib) + 1 ))
	if $(views_fault_check) --lef $(CHECK_VIEWS)/kookaburra.lef --lib ss=$(VIEWS_FAULT)/reset_hold_ss.lib \
	  > $(VIEWS_FAULT)/reset_hold.log; then echo "the views check passed a model with a hold arc on rst_n"; exit 1; fi
	grep -E '^FAIL func ss: rst_n setup .* 1 hold arcs' $(VIEWS_FAULT)/reset_hold.log
	awk '/^    pin\("scan_out\[3\]"\) \{$$/ { port = 1 } port && /^      timing\(\) \{$$/ { skip = 1 } !skip { print } \
	  skip && /^      \}$$/ { skip = 0 } /^    \}$$/ { port = 0 }' $(CHECK_VIEWS)/kookaburra_shift_ss.lib > $(VIEWS_FAULT)/no_scan_out_ss.lib
	test $$(diff $(CHECK_VIEWS)/kookaburra_shift_ss.lib $(VIEWS_FAULT)/no_scan_out_ss.lib | grep -c 'related_pin : "clk"') -ge 1
	if $(views_fault_check) --lef $(CHECK_VIEWS)/kookaburra.lef --lib shift:ss=$(VIEWS_FAULT)/no_scan_out_ss.lib \
	  > $(VIEWS_FAULT)/no_scan_out.log; then echo "the views check passed a shift model without a scan_out arc"; exit 1; fi
	grep -E '^FAIL shift ss: scan_in and scan_out .* faults at scan_out\[3\]' $(VIEWS_FAULT)/no_scan_out.log
	sed 's/^create_clock -name clk -period $(CHECK_PERIOD).0000 /create_clock -name clk -period $(shell echo $$(($(CHECK_PERIOD) - 9))).0000 /' \
	  $(CHECK_VIEWS)/kookaburra_func$(CHECK_SUFFIX).sdc > $(VIEWS_FAULT)/fast_func.sdc
	test $$(diff $(CHECK_VIEWS)/kookaburra_func$(CHECK_SUFFIX).sdc $(VIEWS_FAULT)/fast_func.sdc | grep -c '^>') -eq 1
	$(call views_timing,$(VIEWS_FAULT)/fast_func.sdc,ss,$(VIEWS_FAULT)/fast_func_ss.log)
	if $(views_fault_check) --lef $(CHECK_VIEWS)/kookaburra.lef --timing func:ss=$(VIEWS_FAULT)/fast_func_ss.log \
	  > $(VIEWS_FAULT)/fast_func.log; then echo "the views check passed constraints with another clock period"; exit 1; fi
	grep -E '^FAIL func SS setup: final stage' $(VIEWS_FAULT)/fast_func.log
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(CHECK_VIEWS)/kookaburra_func$(CHECK_SUFFIX).sdc; } > $(VIEWS_FAULT)/sourcing_func.sdc
	if $(views_fault_check) --lef $(CHECK_VIEWS)/kookaburra.lef --handoff func=$(VIEWS_FAULT)/sourcing_func.sdc \
	  > $(VIEWS_FAULT)/sourcing.log; then echo "the views check passed constraints that source a file"; exit 1; fi
	grep -E '^FAIL func: .* sources no file and names no path, has source /opt/signoff/sdc.tcl' $(VIEWS_FAULT)/sourcing.log
	sed '0,/^# libraries: /s//# libraries: \/opt\/orfs\/flow\/platforms\/asap7\/lib\/NLDM\//' $(CHECK_VIEWS)/kookaburra_shift$(CHECK_SUFFIX).sdc \
	  > $(VIEWS_FAULT)/path_shift.sdc
	test $$(diff $(CHECK_VIEWS)/kookaburra_shift$(CHECK_SUFFIX).sdc $(VIEWS_FAULT)/path_shift.sdc | grep -c '^>') -eq 1
	if $(views_fault_check) --lef $(CHECK_VIEWS)/kookaburra.lef --handoff shift=$(VIEWS_FAULT)/path_shift.sdc \
	  > $(VIEWS_FAULT)/path.log; then echo "the views check passed constraints that name a path"; exit 1; fi
	grep -E '^FAIL shift: .* names no path, has /opt/orfs/' $(VIEWS_FAULT)/path.log
# A copy of the typical parasitics without the first net's, read back on the final layout, leaves that net's driver
# without parasitics. The annotation check must name the net.
	awk '$$1 == "*D_NET" { skip = ($$2 == "*1") } !skip { print } $$1 == "*END" { skip = 0 }' \
	  $(CHECK_VIEWS)/kookaburra_tt.spef > $(VIEWS_FAULT)/one_net_less.spef
	test $$(grep -c '^\*D_NET' $(VIEWS_FAULT)/one_net_less.spef) -eq \
	  $$(( $$(grep -c '^\*D_NET' $(CHECK_VIEWS)/kookaburra_tt.spef) - 1 ))
	CHECK_DEF=$(VIEWS_LAYOUT) CHECK_SPEF=$(VIEWS_FAULT)/one_net_less.spef CHECK_CORNER=TT \
	  ANNOTATION_LIST=$(VIEWS_FAULT)/unannotated.txt timeout 900 $(LAYOUT) scripts/check_annotation.tcl \
	  > $(VIEWS_FAULT)/annotation_list.log 2>&1 || { tail -5 $(VIEWS_FAULT)/annotation_list.log; exit 1; }
	if python3 scripts/check_annotation.py $(VIEWS_FAULT)/unannotated.txt > $(VIEWS_FAULT)/annotation.log; then \
	  echo "the annotation check passed parasitics without a net"; exit 1; fi
	grep -E '^(MISS|FAIL)' $(VIEWS_FAULT)/annotation.log
	net=$$(awk '$$1 == "*1" { print $$2; exit }' $(CHECK_VIEWS)/kookaburra_tt.spef); \
	  grep -q "^MISS unannotated .* drives net $$net with [1-9][0-9]* loads and a wire$$" $(VIEWS_FAULT)/annotation.log

# spare cells and revision ties of the routed layout against the spares stage
SPARES_PLACED ?= $(BUILD)/place/spares.def
SPARES_LAYOUT ?= $(BUILD)/final/kookaburra.def
# metal-only patches applied to the layout, in order, whose wiring of the spares the check expects
SPARES_PATCHES ?=
SPARE_REACH := $(call check_setting,spare_reach)
spares_check = python3 scripts/check_spares.py --placed $(strip $(SPARES_PLACED) --reach $(SPARE_REACH) \
  $(addprefix --patch ,$(SPARES_PATCHES)))

check-spares: $(SPARES_PLACED) $(SPARES_LAYOUT) $(SPARES_PATCHES)
	@mkdir -p $(CHECKS)
	$(spares_check) --layout $(SPARES_LAYOUT) > $(CHECKS)/spares.txt; \
	  code=$$?; grep -v '^MISS' $(CHECKS)/spares.txt; grep -m 10 '^MISS' $(CHECKS)/spares.txt; exit $$code

# A copy of the routed layout with one spare NAND2 resized and one input of another moved off its tie must fail on
# both.
SPARES_FAULT := $(CHECKS)/spares_fault
check-spares-fault: $(SPARES_PLACED) $(SPARES_LAYOUT) $(SPARES_PATCHES) check-spares
	@mkdir -p $(SPARES_FAULT)
	sed -e 's/^\( *- spare_g00_nand2_0 \)NAND2x1_ASAP7_75t_R /\1NAND2x2_ASAP7_75t_R /' \
	  -e 's/ ( spare_g01_nor2_0 A )//' $(SPARES_LAYOUT) > $(SPARES_FAULT)/kookaburra.def
	test $$(diff $(SPARES_LAYOUT) $(SPARES_FAULT)/kookaburra.def | grep -c '^>') -eq 2
	if $(spares_check) --layout $(SPARES_FAULT)/kookaburra.def \
	  > $(SPARES_FAULT)/spares.txt; then echo "the spare check passed a resized spare and an untied input"; exit 1; fi
	grep '^MISS' $(SPARES_FAULT)/spares.txt
	grep -q '^MISS spare_g00_nand2_0 master NAND2x2_ASAP7_75t_R, was NAND2x1_ASAP7_75t_R' $(SPARES_FAULT)/spares.txt
	grep -q '^MISS spare_g01_nor2_0 A is on None' $(SPARES_FAULT)/spares.txt
# A copy without the group whose loss leaves a flop furthest out must fail on that flop's reach.
	group=$$(sed -n 's/^weakest group g\([0-9]*\):.*/\1/p' $(CHECKS)/spares.txt); test -n "$$group"; \
	  grep -v "^ *- spare_g$${group}_" $(SPARES_LAYOUT) > $(SPARES_FAULT)/no_group.def; \
	  if $(spares_check) --layout $(SPARES_FAULT)/no_group.def > $(SPARES_FAULT)/no_group.txt; then \
	    echo "the spare check passed a layout without group g$$group"; exit 1; fi; \
	  grep -m 3 "^MISS flop .* over $(SPARE_REACH) um" $(SPARES_FAULT)/no_group.txt
# A patched layout checked without its patches must fail on the spares that they wire.
	$(if $(SPARES_PATCHES),if python3 scripts/check_spares.py --placed $(SPARES_PLACED) --layout $(SPARES_LAYOUT) \
	  > $(SPARES_FAULT)/unpatched.txt; then echo "the spare check passed the patched spares without the patch"; exit 1; fi)
	$(if $(SPARES_PATCHES),grep -m 4 '^MISS' $(SPARES_FAULT)/unpatched.txt)

# west inputs before each hold repair, and the hold cells that they took
# The clock tree and global route stages run again in a session of their own from the databases saved before them,
# up to their hold repair, which is not run. The hold ends that each writes there must equal the stage's own, so that
# the state traced is the one that the repair saw. WEST_HOLD_DIR takes the traces, so that a build folder that is
# only read can be traced too.
WEST_HOLD_DIR ?= $(CHECKS)/west_hold
define west_hold_trace
	@test -s $(3).odb || { echo "no database $(3).odb"; exit 1; }
	REPAIR_HOOK=tools/hooks/place_repair.tcl TRACE_STAGE=flow/$(1).tcl TRACE_OUT=$(WEST_HOLD_DIR)/$(2)_west.tsv \
	  STAGE_IN=$(3) STAGE_OUT=$(WEST_HOLD_DIR)/$(2) timeout 900 $(LAYOUT) scripts/west_hold_trace.tcl \
	  > $(WEST_HOLD_DIR)/$(2).log 2>&1 || { tail -5 $(WEST_HOLD_DIR)/$(2).log; exit 1; }
	cmp $(WEST_HOLD_DIR)/$(2).hold_ends.txt $(4)
endef

.PHONY: west-hold-trace west-hold-table west-hold-fault
west-hold-trace:
	@mkdir -p $(WEST_HOLD_DIR)
	$(call west_hold_trace,cts,cts,$(PLACE_DIR)/kookaburra,$(CTS_DIR)/kookaburra.hold_ends.txt)
	$(call west_hold_trace,global_route,groute,$(CTS_DIR)/kookaburra,$(ROUTE_DIR)/global.hold_ends.txt)

# the table of several traced layouts side by side, each given as NAME:BUILD:TRACES (make west-hold-table
# WEST_HOLD_LAYOUTS="base:build:build/checks/west_hold compact:build/compact:build/compact/checks/west_hold")
WEST_HOLD_LAYOUTS ?= base:$(BUILD):$(WEST_HOLD_DIR)
west_hold_layout = $(word $(2),$(subst :, ,$(1)))
west_hold_table = python3 scripts/west_hold_table.py --margin $(call check_setting,hold_margin) \
  $(foreach layout,$(WEST_HOLD_LAYOUTS),$(foreach stage,cts groute,\
    --trace $(call west_hold_layout,$(layout),1):$(stage)=$(call west_hold_layout,$(layout),3)/$(stage)_west.tsv) \
    --stage-def $(call west_hold_layout,$(layout),1):cts=$(call west_hold_layout,$(layout),2)/cts/kookaburra.def \
    --stage-def $(call west_hold_layout,$(layout),1):groute=$(call west_hold_layout,$(layout),2)/route/global.def \
    --final $(call west_hold_layout,$(layout),1)=$(call west_hold_layout,$(layout),2)/route/eco.def)

west-hold-table:
	@mkdir -p $(WEST_HOLD_DIR)
	$(west_hold_table) --inputs-out $(WEST_HOLD_DIR)/inputs.tsv > $(WEST_HOLD_DIR)/table.txt.new \
	  || { cat $(WEST_HOLD_DIR)/table.txt.new; exit 1; }
	mv $(WEST_HOLD_DIR)/table.txt.new $(WEST_HOLD_DIR)/table.txt
	cat $(WEST_HOLD_DIR)/table.txt

# The trace must stop on a missing database, and the table on a trace whose line lost a field or whose clock means
# lack a scene.
WEST_HOLD_FAULT := $(WEST_HOLD_DIR)/fault
west-hold-fault:
	@mkdir -p $(WEST_HOLD_FAULT)
	if REPAIR_HOOK=tools/hooks/place_repair.tcl TRACE_STAGE=flow/cts.tcl TRACE_OUT=$(WEST_HOLD_FAULT)/cts_west.tsv \
	  STAGE_IN=$(WEST_HOLD_FAULT)/missing STAGE_OUT=$(WEST_HOLD_FAULT)/cts timeout 900 $(LAYOUT) \
	  scripts/west_hold_trace.tcl > $(WEST_HOLD_FAULT)/missing.log 2>&1; then \
	  echo "the trace ran without a database"; exit 1; fi
	grep -o 'no database .*missing.odb' $(WEST_HOLD_FAULT)/missing.log
	test ! -e $(WEST_HOLD_FAULT)/cts_west.tsv
	cp $(WEST_HOLD_DIR)/cts_west.clock.tsv $(WEST_HOLD_DIR)/cts_west.means.tsv $(WEST_HOLD_DIR)/groute_west.* $(WEST_HOLD_FAULT)/
	sed '5s/\t[^\t]*$$//' $(WEST_HOLD_DIR)/cts_west.tsv > $(WEST_HOLD_FAULT)/cts_west.tsv
	test $$(cmp -l $(WEST_HOLD_DIR)/cts_west.tsv $(WEST_HOLD_FAULT)/cts_west.tsv 2>/dev/null | wc -l) -gt 0
	if $(MAKE) --no-print-directory west-hold-table WEST_HOLD_DIR=$(WEST_HOLD_FAULT)/table \
	  WEST_HOLD_LAYOUTS=fault:$(BUILD):$(WEST_HOLD_FAULT) > $(WEST_HOLD_FAULT)/short_line.log 2>&1; then \
	  echo "the table read a trace line without its last field"; exit 1; fi
	grep '^ERROR .*cts_west.tsv:5: 15 fields, not 16' $(WEST_HOLD_FAULT)/short_line.log
	cp $(WEST_HOLD_DIR)/cts_west.tsv $(WEST_HOLD_FAULT)/
	grep -v '^func_ff' $(WEST_HOLD_DIR)/groute_west.means.tsv > $(WEST_HOLD_FAULT)/groute_west.means.tsv
	if $(MAKE) --no-print-directory west-hold-table WEST_HOLD_DIR=$(WEST_HOLD_FAULT)/table \
	  WEST_HOLD_LAYOUTS=fault:$(BUILD):$(WEST_HOLD_FAULT) > $(WEST_HOLD_FAULT)/no_scene.log 2>&1; then \
	  echo "the table read clock means without the func_ff scene"; exit 1; fi
	grep '^ERROR .*groute_west.means.tsv' $(WEST_HOLD_FAULT)/no_scene.log
