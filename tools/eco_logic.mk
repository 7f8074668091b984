# the revision's synthesis, the base layout's netlist and the proof of the logic patch

ECO_DIR ?= $(BUILD)/eco
ECO_BASE ?= $(FINAL_DIR)/kookaburra
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST_DIR := $(ECO_DIR)/netlist
ECO_THREADS := 4
ECO_PROOF_WALL ?= 1800

.PHONY: eco-synth eco-proof eco-proof-fault

eco-synth: $(ECO_SYNTH_DIR)/kookaburra.v

# the project's synthesis script on the patched copy, at the revision's thread count
$(ECO_SYNTH_DIR)/kookaburra.v: $(ECO_DIR)/sources.txt $(SYNTH_SCRIPT) $(SDC_FUNC) flow/settings.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	sed 's/^set_thread_count 8$$/set_thread_count $(ECO_THREADS)/' $(SYNTH_SCRIPT) > $(ECO_SYNTH_DIR)/synth.tcl
	grep -q '^set_thread_count $(ECO_THREADS)$$' $(ECO_SYNTH_DIR)/synth.tcl
	CORE_PERIOD=$(IMPLEMENTATION_PERIOD) $(SYNTHESIS) $(ECO_SYNTH_DIR)/synth.tcl kookaburra $(ECO_SYNTH_DIR) $(SDC_FUNC) \
	  $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

$(ECO_NETLIST_DIR)/base.v: $(ECO_BASE).def scripts/def_netlist.tcl
	@mkdir -p $(ECO_NETLIST_DIR)
	CHECK_DEF=$(ECO_BASE).def CHECK_NETLIST=$@ $(LAYOUT) scripts/def_netlist.tcl > $(ECO_NETLIST_DIR)/base.log 2>&1 \
	  || { tail -20 $(ECO_NETLIST_DIR)/base.log; exit 1; }

# golden: the revision's synthesis; candidate: the base netlist with the patch; scan_out taken off both
define eco_proof_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 tools/equivalence_ports.py $(ECO_SYNTH_DIR)/kookaburra.v $(1)/in/golden.v scan_out
	python3 tools/equivalence_ports.py $(2) $(1)/in/patched.v scan_out
	sed -e "s|@LIBERTY@|$(subst $(equivalence_space),$(equivalence_comma) ,$(patsubst %,'%',$(realpath $(EQUIVALENCE_LIBERTY))))|" \
	  -e "s|@THREADS@|$(ECO_THREADS)|" -e "s|@WALL@|$(ECO_PROOF_WALL)|" tools/eco_equivalence.yaml.in > $(1)/job.yaml
endef

eco-proof: $(ECO_NETLIST_DIR)/patched.v $(ECO_SYNTH_DIR)/kookaburra.v
	$(call eco_proof_inputs,$(ECO_DIR)/proof,$<)
	$(call equivalence_run,$(ECO_DIR)/proof)

# the proof must refuse the patch with one input of a new gate on another net
eco-proof-fault: $(ECO_DIR)/proof_fault/patched.v $(ECO_SYNTH_DIR)/kookaburra.v
	$(call eco_proof_inputs,$(ECO_DIR)/proof_fault/check,$<)
	cd "$$(realpath $(ECO_DIR)/proof_fault/check)" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out; test $$status -eq 1 || { echo "exit $$status, not 1, on a wrong patch"; exit 1; }; }
	grep -h "points that differ" $(ECO_DIR)/proof_fault/check/eqcheck.out
