# the revision's logic patch: the changed registers, their patch on free spares, and the patch on the base netlist

ECO_DIR ?= $(BUILD)/eco
ECO_BASE ?= $(FINAL_DIR)/kookaburra
ECO_NETLIST_DIR := $(ECO_DIR)/netlist
ECO_HOLD := scan_en=0 test_mode=0
ECO_LOGIC := eco/logic.py scripts/netlist_reader.py
ECO_LOGIC_ARGS = --base $(ECO_BASE).def --new $(ECO_DIR)/synth/kookaburra.v --liberty $(EQUIVALENCE_LIBERTY) \
  --hold $(ECO_HOLD) --remove-port scan_out

.PHONY: eco-diff eco-patch

eco-diff: $(ECO_DIR)/diff/points.tsv

eco-patch: $(ECO_DIR)/patch.json

$(FINAL_DIR)/kookaburra.def: $(FINAL_DIR)/kookaburra.odb ;

$(ECO_DIR)/diff/points.tsv: $(ECO_BASE).def $(ECO_DIR)/synth/kookaburra.v eco/diff_points.py $(ECO_LOGIC)
	@mkdir -p $(ECO_DIR)/diff
	python3 eco/diff_points.py $(ECO_LOGIC_ARGS) --work $(ECO_DIR)/diff/work --out $@.new > $(ECO_DIR)/diff/diff.log \
	  || { cat $(ECO_DIR)/diff/diff.log; exit 1; }
	mv $@.new $@
	cat $(ECO_DIR)/diff/diff.log

$(ECO_DIR)/patch.json: $(ECO_DIR)/diff/points.tsv eco/find_patch.py eco/diff_points.py $(ECO_LOGIC)
	python3 eco/find_patch.py $(ECO_LOGIC_ARGS) --work $(ECO_DIR)/patch_work \
	  --out $@.new --report $(ECO_DIR)/patch.md > $(ECO_DIR)/patch.log || { cat $(ECO_DIR)/patch.log; exit 1; }
	mv $@.new $@
	cat $(ECO_DIR)/patch.log

# the base netlist with the patch, for the proof; spares that the patch leaves unused are taken off, since they feed
# only scan inputs and the proof pairs every register
ECO_APPLY = --liberty $(EQUIVALENCE_LIBERTY) --drop-spares 'spare_*'

$(ECO_NETLIST_DIR)/patched.v: $(ECO_NETLIST_DIR)/base.v $(ECO_DIR)/patch.json eco/apply_patch.py $(ECO_LOGIC)
	python3 eco/apply_patch.py $(ECO_NETLIST_DIR)/base.v $(ECO_DIR)/patch.json $@ $(ECO_APPLY)

$(ECO_DIR)/proof_fault/patched.v: $(ECO_NETLIST_DIR)/base.v $(ECO_DIR)/patch.json eco/wrong_patch.py eco/apply_patch.py
	@mkdir -p $(ECO_DIR)/proof_fault
	python3 eco/wrong_patch.py $(ECO_DIR)/patch.json $(ECO_DIR)/proof_fault/patch.json
	python3 eco/apply_patch.py $(ECO_NETLIST_DIR)/base.v $(ECO_DIR)/proof_fault/patch.json $@ $(ECO_APPLY)
