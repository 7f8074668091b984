# the revision's logic patch: the changed registers, their patch on free spares, and the patch on the base netlist

ECO_DIR ?= $(BUILD)/eco
ECO_BASE ?= $(FINAL_DIR)/kookaburra
ECO_HOLD := scan_en=0 test_mode=0
ECO_LOGIC := eco/logic.py scripts/netlist_reader.py
ECO_LOGIC_ARGS = --base $(ECO_BASE).def --new $(ECO_DIR)/synth/kookaburra.v --liberty $(EQUIVALENCE_LIBERTY) \
  --hold $(ECO_HOLD) --remove-port scan_out

.PHONY: eco-diff

eco-diff: $(ECO_DIR)/diff/points.tsv

$(FINAL_DIR)/kookaburra.def: $(FINAL_DIR)/kookaburra.odb ;

$(ECO_DIR)/diff/points.tsv: $(ECO_BASE).def $(ECO_DIR)/synth/kookaburra.v eco/diff_points.py $(ECO_LOGIC)
	@mkdir -p $(ECO_DIR)/diff
	python3 eco/diff_points.py $(ECO_LOGIC_ARGS) --work $(ECO_DIR)/diff/work --out $@.new > $(ECO_DIR)/diff/diff.log \
	  || { cat $(ECO_DIR)/diff/diff.log; exit 1; }
	mv $@.new $@
	cat $(ECO_DIR)/diff/diff.log
