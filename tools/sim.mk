# four-state runs of the testbench in poppy
# make -f tools/sim.mk sim-four-state, or sim-four-state-RUN for one run

SIM_BUILD ?= build/tb/poppy
SIM_CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SIM_CELLS ?= $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.909
SIM_RUNS ?= workload idle quarter backpressure reset_core reset_apb fp_special blocks apb tree_sparse tree_deep mixed
SIM_ARGS_mixed = +seed=3

# the SRAM models stand beside the design's files, and the kit's clock-gate and tie cells are read where they lie
$(SIM_BUILD)/files.f: design.json
	mkdir -p $(SIM_BUILD)
	python3 -c 'import glob, json; d = json.load(open("design.json")); print("\n".join(d["files"] + sorted(glob.glob("rtl/models/*.sv")) + d["bench"]["files"]))' > $@

.PHONY: sim-four-state
sim-four-state: $(addprefix sim-four-state-,$(SIM_RUNS))

sim-four-state-%: $(SIM_BUILD)/files.f
	@start=$$(date +%s.%N); \
	poppy sim -f $< -y rtl +libext+.sv $(addprefix -v ,$(SIM_CELLS)) --top kookaburra_tb --timescale 1ns/1ps -nospecify \
	  --seed $(SIM_SEED) +test=$* $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/run.$*.log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$code -eq 0 ] && [ "$$(grep -v -E '^FIGURE |^\s*$$' $(SIM_BUILD)/run.$*.log | tail -1)" = "BENCH PASS" ]; then \
	  printf '%-14s PASS %7.1f s\n' $* $$seconds; \
	else \
	  printf '%-14s FAIL %7.1f s\n' $* $$seconds; \
	  grep -m 3 -E 'ERROR|MISMATCH|BENCH FAIL' $(SIM_BUILD)/run.$*.log | sed 's/^/    /'; \
	  exit 1; \
	fi
