# compact derivatives: the full-size block's metal revision's function on base layers of their own, in the lower
# outline of flow/compact.tcl
# DERIVATIVE names one: compact or compact_rf (child memories as register files, whose patches and settings come on
# top of compact's).
DERIVATIVE ?= compact
COMPACT_DIR := $(BUILD)/$(DERIVATIVE)
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_CONFIG := signoff/kookaburra_$(DERIVATIVE).toml
COMPACT_ID := $(if $(filter compact_rf,$(DERIVATIVE)),4B42_0501,4B42_0401)
# a floorplan under trial has settings of its own (flow/NAME.tcl, read after the derivative's) and a build folder
COMPACT_VARIANT ?= $(DERIVATIVE)
COMPACT_BUILD := $(BUILD)/$(COMPACT_VARIANT)
COMPACT_PATCHES := $(ECO_PATCHES) $(sort $(wildcard compact/*.patch)) \
  $(if $(filter compact_rf,$(DERIVATIVE)),$(sort $(wildcard compact_rf/*.patch)))
COMPACT_SETTINGS := flow/compact.tcl flow/compact_pins.tcl $(if $(filter compact_rf,$(DERIVATIVE)),flow/compact_rf.tcl)
COMPACT_CHILD_MASTER := $(if $(filter compact_rf,$(DERIVATIVE)),fakeregfile_128x64,fakeram7_128x64)
COMPACT_RTL_FILES := $(addprefix $(COMPACT_SRC)/,$(RTL_FILES))
COMPACT_FINAL_DIR := $(COMPACT_BUILD)/final

.PHONY: compact-sources compact-layout compact-floorplan compact-place compact-groute compact-route compact-cases compact-test-model \
  compact-bench-diff compact-bench-signoff compact-feed-points compact-check-feed-points compact-check-feed-points-fault \
  compact-views-commit compact-checks compact-checks-faults

compact-sources: $(COMPACT_DIR)/sources.txt

$(STAMPS)/$(DERIVATIVE)_sources: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(ECO_SOURCES) $(COMPACT_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the revision's patches first, then the derivative's, each exactly
$(COMPACT_DIR)/sources.txt: $(STAMPS)/$(DERIVATIVE)_sources
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp --parents $(ECO_SOURCES) $(COMPACT_SRC)
	for patch in $(COMPACT_PATCHES); do \
	  patch -p1 -F0 --batch --no-backup-if-mismatch -d $(COMPACT_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	sha256sum $(COMPACT_PATCHES) > $@

# the derivative's cases, written by its patched model over the base cases in the copy
compact-cases: $(COMPACT_DIR)/cases.txt

$(COMPACT_DIR)/cases.txt: $(COMPACT_DIR)/sources.txt
	cd $(COMPACT_SRC) && python3 tests/gen_cases.py
	cd $(COMPACT_SRC) && sha256sum tests/cases/*.txt > $(abspath $@).new
	mv $@.new $@

# The derivative has the metal revision's function with another ID, which no case reads, so its model must write the
# revision's cases byte for byte.
compact-test-model: $(COMPACT_DIR)/cases.txt $(ECO_DIR)/cases.txt
	cd $(COMPACT_SRC) && python3 tests/test_model.py
	cd $(COMPACT_SRC) && python3 tests/gen_cases.py --check
	cmp $(ECO_DIR)/cases.txt $(COMPACT_DIR)/cases.txt

# the derivative's bench against the revision's, for the release record
# Only the ID's value may differ, one line in the main bench.
compact-bench-diff: $(COMPACT_DIR)/bench.diff

$(COMPACT_DIR)/bench.diff: $(COMPACT_DIR)/cases.txt $(ECO_DIR)/cases.txt
	cd $(BUILD) && diff -ru eco/src/tb $(DERIVATIVE)/src/tb > $(abspath $@).new; test $$? -eq 1
	cd $(BUILD) && diff -ru -x '*.py' eco/src/tests $(DERIVATIVE)/src/tests >> $(abspath $@).new
	sed -i -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' $@.new
	test $$(grep -c '^-[^-]' $@.new) -eq 1 && test $$(grep -c '^+[^+]' $@.new) -eq 1
	grep -q "^+  localparam logic \[31:0\] ID_VALUE = 32'h$(COMPACT_ID);" $@.new
	mv $@.new $@
	cat $@

# the base's stages in a build folder of the derivative's own, with its settings read over the base's
compact_make = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) FLOW_VARIANT=$(COMPACT_VARIANT) \
  RTL_FILES="$(COMPACT_RTL_FILES)" FLOW_VARIANT_FILES="$(COMPACT_SETTINGS)" CHILD_MASTER=$(COMPACT_CHILD_MASTER)

compact-layout: $(COMPACT_DIR)/sources.txt flow/compact_pins.tcl
	$(compact_make) final gds views

compact-floorplan: $(COMPACT_DIR)/sources.txt flow/compact_pins.tcl
	$(compact_make) floorplan

compact-place: $(COMPACT_DIR)/sources.txt flow/compact_pins.tcl
	$(compact_make) place

compact-groute: $(COMPACT_DIR)/sources.txt flow/compact_pins.tcl
	$(compact_make) $(COMPACT_BUILD)/route/global.odb

compact-route: $(COMPACT_DIR)/sources.txt flow/compact_pins.tcl
	$(compact_make) $(COMPACT_BUILD)/route/eco.odb

# west and east pins over the lower core's 408 rows, from the base's pins (generated, committed)
flow/compact_pins.tcl: flow/pin_positions.tcl scripts/pin_spread.py
	python3 scripts/pin_spread.py --pins flow/pin_positions.tcl --width 210.384 --bottom 2.16 --scale 0.85 --top 110.0 > $@.new
	mv $@.new $@

# the bench with mutants and coverage in sign-off, on the derivative's copy of the sources
compact-bench-signoff: $(COMPACT_DIR)/cases.txt
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/ci_$(DERIVATIVE)

# feed points of the derivative's grid, the lines of [power] in its configuration
compact-feed-points:
	@test -s $(COMPACT_BUILD)/floorplan/grid.def || { echo "no $(COMPACT_BUILD)/floorplan/grid.def: make compact-floorplan"; exit 1; }
	python3 scripts/bump_sites.py $(COMPACT_BUILD)/floorplan/grid.def

# The configuration's feed points must be those of the derivative's grid as it now stands. The fault moves one VSS
# point 0.5 um north in a copy of the configuration.
COMPACT_FEED_CHECK := $(COMPACT_DIR)/checks/feed_points
compact_feed_check = grep -E '^sources\.(VDD|VSS) = ' $(1) | diff $(COMPACT_FEED_CHECK)/grid.txt - > $(2) \
  && echo "feed points of $(1) equal to those of the grid, $$(grep -o '"M9"' $(1) | wc -l) in all"

$(COMPACT_FEED_CHECK)/grid.txt: $(COMPACT_DIR)/floorplan/grid.def scripts/bump_sites.py
	@mkdir -p $(COMPACT_FEED_CHECK)
	python3 scripts/bump_sites.py $< | grep -E '^sources\.(VDD|VSS) = ' > $@.new
	test $$(wc -l < $@.new) -eq 2
	mv $@.new $@

compact-check-feed-points: $(COMPACT_FEED_CHECK)/grid.txt $(COMPACT_CONFIG)
	$(call compact_feed_check,$(COMPACT_CONFIG),$(COMPACT_FEED_CHECK)/config.diff) \
	  || { cat $(COMPACT_FEED_CHECK)/config.diff; exit 1; }

compact-check-feed-points-fault: $(COMPACT_FEED_CHECK)/grid.txt $(COMPACT_CONFIG)
	awk '/^sources\.VSS = / { match($$0, /[0-9.]+\]/); $$0 = substr($$0, 1, RSTART - 1) \
	  sprintf("%.3f", substr($$0, RSTART, RLENGTH - 1) + 0.5) substr($$0, RSTART + RLENGTH - 1) } { print }' \
	  $(COMPACT_CONFIG) > $(COMPACT_FEED_CHECK)/moved.toml
	test $$(diff $(COMPACT_CONFIG) $(COMPACT_FEED_CHECK)/moved.toml | grep -c '^>') -eq 1
	if $(call compact_feed_check,$(COMPACT_FEED_CHECK)/moved.toml,$(COMPACT_FEED_CHECK)/moved.diff); then \
	  echo "the feed point check passed a point off the grid's"; exit 1; fi
	grep -o '^[<>] sources.VSS = \[\["M9", [0-9.]*, [0-9.]*\]' $(COMPACT_FEED_CHECK)/moved.diff

# the project's own checks on the derivative, at either grade (GRADE=1200mhz)
# The checks run in the derivative's build folder with its settings, so they read its routed layout, netlist,
# parasitics and views, and the RTL, benches and cases of its copy. The floorplan check and its faults come with them,
# and the feed points of its configuration against its grid. No configuration signs the derivative off at 1.2 GHz, so
# the views check reads the feed points of the 1.1 GHz one at both grades.
compact-checks: compact-check-feed-points
compact-checks-faults: compact-check-feed-points-fault
# the register files' collision test, with the forced collision that must fail it
ifeq ($(DERIVATIVE),compact_rf)
compact-checks: compact-collision
endif

compact-checks compact-checks-faults: compact-%: compact-layout $(COMPACT_DIR)/cases.txt
	$(compact_make) $* $(if $(filter checks,$*),check-floorplan,check-floorplan-fault) CHECK_SOURCES=$(COMPACT_SRC) \
	  CHECK_CONFIG=$(COMPACT_CONFIG)

# committed copies of the derivative's abstract and timing models, renewed from its signed-off layout
compact-views-commit: compact-layout
	@mkdir -p views/$(DERIVATIVE)
	cp $(patsubst $(VIEWS_DIR)/%,$(COMPACT_DIR)/views/%,$(VIEWS_COMMITTED)) views/$(DERIVATIVE)/
	@cd views/$(DERIVATIVE) && sha256sum $(notdir $(VIEWS_COMMITTED))

# the whole sign-off of the derivative at 1.1 GHz
.PHONY: signoff-compact signoff-compact-rf
signoff-compact: compact-layout compact-cases
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kookaburra_$(DERIVATIVE)

# sign-off's DRC on other draws of the derivative's layout (make compact-drc-seeds, then make compact-drc-windows)
.PHONY: compact-drc-seeds
compact-drc-seeds: $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/$(DERIVATIVE)_drc_seed$(seed).log)

$(BUILD)/signoff/$(DERIVATIVE)_drc_seed%.log: compact-layout
	@mkdir -p $(BUILD)/signoff
	signoff run $(COMPACT_CONFIG) --only drc --seed $* -j $(DRC_SEED_JOBS) --out $(BUILD)/signoff/$(DERIVATIVE)_drc_seed$* \
	  > $@.new 2>&1; tail -1 $@.new
	grep '^PASS  drc' $@.new && mv $@.new $@

.PHONY: compact-drc-windows
compact-drc-windows:
	$(MAKE) --no-print-directory drc-windows DRC_REVISION=$(DERIVATIVE) CHILD_MASTER=$(COMPACT_CHILD_MASTER)


# the picture of the derivative's routed layout that the README shows
# a picture of a trial's placement at global route, and its congestion map, for judging its floorplan
.PHONY: compact-groute-review
compact-groute-review:
	FLOW_VARIANT=$(COMPACT_VARIANT) PICTURE_DEF=$(COMPACT_BUILD)/route/global.def PICTURE_PNG=$(COMPACT_BUILD)/route/global.png \
	  PICTURE_RESOLUTION=0.18 $(PICTURE) flow/picture.tcl > $(COMPACT_BUILD)/route/picture.log 2>&1 \
	  || { tail -20 $(COMPACT_BUILD)/route/picture.log; exit 1; }
	python3 scripts/congestion_map.py $(COMPACT_BUILD)/route/global.congestion.rpt | tee $(COMPACT_BUILD)/route/global.map.txt

runs/$(DERIVATIVE)_routed.png: $(COMPACT_FINAL_DIR)/kookaburra.odb
	FLOW_VARIANT=$(COMPACT_VARIANT) PICTURE_DEF=$(COMPACT_FINAL_DIR)/kookaburra.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.18 \
	  $(PICTURE) flow/picture.tcl \
	  > $(COMPACT_FINAL_DIR)/picture_small.log 2>&1 || { tail -20 $(COMPACT_FINAL_DIR)/picture_small.log; exit 1; }

# the register-file derivative's targets, as compact-rf-layout, compact-rf-checks and the like
compact-rf-%:
	$(MAKE) --no-print-directory compact-$* DERIVATIVE=compact_rf

signoff-compact-rf:
	$(MAKE) --no-print-directory signoff-compact DERIVATIVE=compact_rf

include compact_rf/rtl.mk
