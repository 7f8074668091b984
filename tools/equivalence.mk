EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_THREADS := 4
EQUIVALENCE_WALL ?= 2400
EQUIVALENCE_SYNTH_NETLIST ?= $(SYNTH_DIR)/kookaburra.v
EQUIVALENCE_PLACE_DB ?= $(PLACE_DIR)/kookaburra.odb

# slow corner libraries as synthesis reads them, SRAM views last
EQUIVALENCE_NLDM = $(PLATFORM_DIR)/lib/NLDM
EQUIVALENCE_MACROS = $(MACRO_MASTERS)
EQUIVALENCE_LIBERTY = \
  $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIVALENCE_NLDM)/asap7sc7p5t_, \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(foreach macro,$(EQUIVALENCE_MACROS),$(EQUIVALENCE_NLDM)/$(macro).lib)

equivalence_comma := ,
equivalence_space := $(subst ,, )

.PHONY: equivalence equivalence-synth

# reference, stages and job
# The checker refuses inputs in its working folder and paths through a symbolic link, so each run works in the
# resolved run folder with its inputs in in/. The stages are copied because the next synthesis rewrites them.
define equivalence_inputs
	ls $(EQUIVALENCE_LIBERTY) > /dev/null
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top kookaburra $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) $(addprefix --blackbox ,$(EQUIVALENCE_MACROS)) \
	  --remove-port scan_out --threads $(EQUIVALENCE_THREADS) --findings $(1)/in/reference.findings \
	  -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e "s|@TOP@|kookaburra|" \
	  -e "s|@LIBERTY@|$(subst $(equivalence_space),$(equivalence_comma) ,$(patsubst %,'%',$(realpath $(EQUIVALENCE_LIBERTY))))|" \
	  -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@WALL@|$(EQUIVALENCE_WALL)|" \
	  tools/equivalence.yaml.in > $(1)/job.yaml
endef

# only exit 0 passes, and 2 (no answer) fails like a difference
define equivalence_run
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status; }
endef

equivalence-synth: $(EQUIVALENCE_SYNTH_NETLIST)
	$(call equivalence_inputs,$(EQUIVALENCE_DIR)/synth)
	python3 tools/equivalence_ports.py $< $(EQUIVALENCE_DIR)/synth/in/netlist.v scan_out
	$(call equivalence_run,$(EQUIVALENCE_DIR)/synth)

# scan_out is stitched to the chain ends, so it leaves the placed netlist as it leaves the reference
equivalence: $(EQUIVALENCE_PLACE_DB)
	$(call equivalence_inputs,$(EQUIVALENCE_DIR)/place)
	EQUIVALENCE_DB=$< EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/place/placed.v $(LAYOUT) tools/equivalence_netlist.tcl \
	  > $(EQUIVALENCE_DIR)/place/netlist.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/place/netlist.log; exit 1; }
	python3 tools/equivalence_ports.py $(EQUIVALENCE_DIR)/place/placed.v $(EQUIVALENCE_DIR)/place/in/netlist.v scan_out
	$(call equivalence_run,$(EQUIVALENCE_DIR)/place)
