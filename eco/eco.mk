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
