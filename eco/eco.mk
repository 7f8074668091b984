# metal-only revision: the base sources patched in a copy
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.py tests/*.py tests/*.sv tests/cases/* tb/*.sv tb/*.sh)) design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-cases eco-test-model

eco-sources: $(ECO_DIR)/sources.txt

eco-cases: $(ECO_DIR)/cases.txt

# content stamp of the base sources and the patches
$(STAMPS)/eco_sources: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A hunk must apply exactly. Fuzz is turned off so that a patch made against other sources stops here.
$(ECO_DIR)/sources.txt: $(STAMPS)/eco_sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 --batch --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $@

# the revision's cases, written by the patched model over the base cases in the copy
$(ECO_DIR)/cases.txt: $(ECO_DIR)/sources.txt
	cd $(ECO_SRC) && python3 tests/gen_cases.py
	cd $(ECO_SRC) && sha256sum tests/cases/*.txt > $(abspath $@).new
	mv $@.new $@

eco-test-model: $(ECO_DIR)/cases.txt
	cd $(ECO_SRC) && python3 tests/test_model.py
	cd $(ECO_SRC) && python3 tests/gen_cases.py --check

# the project's own checks on the revision, at either grade (GRADE=1200mhz)
# Every check reads the revision's routed layout, netlist, parasitics and views, and the RTL, benches and cases of the
# copy. The chains must keep the lengths of the base's stitching report and the base's order, flop by flop, because
# the patch's proof holds scan_en at 0 and can't see a scan input moved. The spare check expects the wiring that the
# patch gives the spares, and its timing repair where the layout needed one. The faults of the chain walk and the clock
# tree still read the base's placed layout, whose chains and missing tree the revision cannot change.
ECO_CHECKS = $(ECO_DIR)/checks$(CHECK_SUFFIX)
eco_check_variables = CHECKS=$(ECO_CHECKS) CHECK_SOURCES=$(ECO_SRC) \
  CHECK_CONFIG=signoff/kookaburra_eco$(CHECK_SUFFIX).toml CHECK_NETLIST=$(ECO_DIR)/views/kookaburra.v \
  CHECK_LAYOUT=$(ECO_FINAL_DIR)/kookaburra.def SCAN_DEF=$(ECO_FINAL_DIR)/kookaburra.def CHAINS_BASE=$(ECO_BASE).def \
  TIMING_DESIGN=$(ECO_FINAL_DIR)/kookaburra.def POWER_SPEF=$(ECO_FINAL_DIR)/kookaburra.spef \
  SPARES_LAYOUT=$(ECO_FINAL_DIR)/kookaburra.def SPARES_PATCHES="$(ECO_PATCH) $$(ls $(ECO_REPAIR_FILE) 2>/dev/null)" \
  CHECK_VIEWS=$(ECO_DIR)/views VIEWS_LAYOUT=$(ECO_FINAL_DIR)/kookaburra.def VIEWS_DIR=$(ECO_DIR)/views \
  VIEWS_FINAL_DIR=$(ECO_FINAL_DIR)

.PHONY: eco-checks eco-checks-faults

eco-checks eco-checks-faults: eco-%: eco-views $(ECO_DIR)/cases.txt
	$(MAKE) --no-print-directory $* $(eco_check_variables)
