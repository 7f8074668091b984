# metal-only revision on the release's routed layout
# on another layout: make eco-layout ECO_BASE=path/kookaburra ECO_PATCH=tests/cases/eco_revision_02.json

ECO_DIR := $(BUILD)/eco
ECO_BASE ?= $(FINAL_DIR)/kookaburra
ECO_PATCH ?= $(ECO_DIR)/patch.json
# Timing repair by spares, applied after ECO_PATCH. It is derived from the failing paths only when the layout of
# ECO_PATCH alone misses, and the layout is then built again with it (see final.timing.txt).
ECO_REPAIR ?=
ECO_REPAIR_FILE := $(ECO_DIR)/repair.json
ECO_FROZEN := signoff/kookaburra_eco.toml signoff/kookaburra_eco_1200mhz.toml
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_LOG = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: eco-layout eco-apply eco-route eco-timing eco-views eco-layers eco-check-fault eco-timing-fault eco-layers-fault

eco-layout: eco-timing eco-layers eco-views

eco-apply: $(ECO_DIR)/patched.timing.txt

eco-route: $(ECO_FINAL_DIR)/kookaburra.odb

$(ECO_DIR)/patch.tcl: $(ECO_PATCH) $(ECO_REPAIR) scripts/eco_patch.py
	@mkdir -p $(ECO_DIR)
	$(if $(ECO_REPAIR),,rm -f $(ECO_REPAIR_FILE))
	python3 scripts/eco_patch.py $(ECO_PATCH) $(ECO_REPAIR) > $@.new && mv $@.new $@

# patch applied, changed nets without wires
$(ECO_DIR)/patched.odb $(ECO_DIR)/patched.def $(ECO_DIR)/patched.nets &: $(ECO_BASE).odb $(ECO_DIR)/patch.tcl \
  flow/eco_apply.tcl $(FLOW_FILES) tools/eco.mk
	$(call ECO_LOG,STAGE_IN=$(ECO_BASE) STAGE_OUT=$(ECO_DIR)/patched ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  $(LAYOUT) flow/eco_apply.tcl,$(ECO_DIR)/patched.log)
	cat $(ECO_DIR)/patched.nets

# timing of the patched layout, whose changed nets are extracted without wires
$(ECO_DIR)/patched.timing.txt: $(ECO_DIR)/patched.odb flow/eco_timing.tcl $(FLOW_FILES) $(SDC_FUNC) $(SDC_SHIFT)
	$(call ECO_LOG,STAGE_IN=$(ECO_DIR)/patched TIMING_REPORT=$@ ECO_NETS=$(ECO_DIR)/patched.nets \
	  EXTRACT_OPTIONS=-allow_connection_faults $(LAYOUT) flow/eco_timing.tcl,$(ECO_DIR)/patched.timing.log)
	$(call unmatched_constraints,$(ECO_DIR)/patched.timing.log)
	head -8 $@

# changed nets routed in a session of their own, every other net held, and their wiring spliced into the patched DEF
$(ECO_DIR)/spliced.def $(ECO_DIR)/wiring.tcl &: $(ECO_DIR)/patched.def $(ECO_DIR)/patched.nets flow/eco_route.tcl \
  scripts/eco_splice.py scripts/def_nets.py $(FLOW_FILES)
	$(call ECO_LOG,STAGE_IN=$(ECO_DIR)/patched STAGE_OUT=$(ECO_DIR)/routed $(LAYOUT) flow/eco_route.tcl,$(ECO_DIR)/routed.log)
	grep -h '^held nets' $(ECO_DIR)/routed.log
	grep -h 'DRT-0199' $(ECO_DIR)/routed.log | tail -1
	@test ! -s $(ECO_DIR)/routed.drc.rpt || { echo "$(ECO_DIR)/routed.drc.rpt: the router left violations"; exit 1; }
	python3 scripts/eco_splice.py --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/routed.def \
	  --nets $(ECO_DIR)/patched.nets --branches $(ECO_DIR)/routed.branches --out $(ECO_DIR)/spliced.def.new \
	  --wiring $(ECO_DIR)/wiring.tcl
	mv $(ECO_DIR)/spliced.def.new $(ECO_DIR)/spliced.def

# The revision's database is the patched one with the spliced wiring, checked for opens and rule violations over the
# whole layout. Its DEF must equal the spliced DEF byte for byte.
$(ECO_FINAL_DIR)/kookaburra.odb $(ECO_FINAL_DIR)/kookaburra.def &: $(ECO_DIR)/spliced.def $(ECO_DIR)/wiring.tcl \
  $(ECO_DIR)/patched.odb flow/eco_finish.tcl tools/hooks/eco_checks.tcl $(FLOW_FILES)
	@mkdir -p $(ECO_FINAL_DIR)
	$(call ECO_LOG,CHECK_HOOK=tools/hooks/eco_checks.tcl STAGE_IN=$(ECO_DIR)/patched ECO_WIRING=$(ECO_DIR)/wiring.tcl \
	  STAGE_OUT=$(ECO_FINAL_DIR)/kookaburra $(LAYOUT) flow/eco_finish.tcl,$(ECO_FINAL_DIR)/kookaburra.log)
	grep -h -E 'DRT-9905|DRT-0199' $(ECO_FINAL_DIR)/kookaburra.log
	@test ! -s $(ECO_FINAL_DIR)/kookaburra.drc.rpt || { echo "$(ECO_FINAL_DIR)/kookaburra.drc.rpt: rule violations"; exit 1; }
	cmp $(ECO_DIR)/spliced.def $(ECO_FINAL_DIR)/kookaburra.def

# Timing repair is by spares and metal alone. A first miss derives a repair from the failing paths and builds the layout
# again with it, and a miss with the repair in place stops the revision here.
$(ECO_DIR)/final.timing.txt: $(ECO_FINAL_DIR)/kookaburra.odb flow/eco_timing.tcl $(FLOW_FILES) $(SDC_FUNC) $(SDC_SHIFT)
	$(call ECO_LOG,STAGE_IN=$(ECO_FINAL_DIR)/kookaburra TIMING_REPORT=$@.new ECO_NETS=$(ECO_DIR)/patched.nets \
	  $(LAYOUT) flow/eco_timing.tcl,$(ECO_DIR)/final.timing.log)
	$(call unmatched_constraints,$(ECO_DIR)/final.timing.log)
	head -8 $@.new
	if awk '$(eco_timing_misses)' $@.new; then mv $@.new $@; \
	elif test -z "$(ECO_REPAIR)"; then \
	  python3 eco/find_repair.py --base $(ECO_BASE).def --liberty $(EQUIVALENCE_LIBERTY) --patch $(ECO_PATCH) \
	    --timing $@.new --out $(ECO_REPAIR_FILE) && rm -f $(ECO_DIR)/patch.tcl && \
	  $(MAKE) --no-print-directory ECO_REPAIR=$(ECO_REPAIR_FILE) $@ $(ECO_DIR)/patched.timing.txt; \
	else exit 1; fi

# worst slack of a scene, or a changed net's load in a scene, below zero
eco_timing_misses = /^(func|shift)_(ss|ff) (setup|hold) -/ || /^[^ ]+ [^ ]+ (func|shift)_(ss|ff) setup .* hold / && \
  ($$5 ~ /^-/ || $$7 ~ /^-/) { print "miss:", $$0; missed = 1 } END { exit missed }

eco-timing: $(ECO_DIR)/final.timing.txt $(ECO_DIR)/patched.timing.txt

# the nets and layers that the revision changed against its base; a changed layer that sign-off holds frozen stops it
eco-layers: $(ECO_DIR)/final.timing.txt scripts/eco_layers.py scripts/def_nets.py $(ECO_FROZEN)
	python3 scripts/eco_layers.py --base $(ECO_BASE).def --eco $(ECO_FINAL_DIR)/kookaburra.def --frozen $(ECO_FROZEN) \
	  > $(ECO_DIR)/layers.txt; status=$$?; cat $(ECO_DIR)/layers.txt; exit $$status

# hand-off views and GDS of the revision; its abstract must equal release 1.1's in views/
eco-views: $(ECO_DIR)/final.timing.txt
	$(MAKE) -o $(ECO_BASE).odb VIEWS_FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_DIR)/views views gds
	cmp views/kookaburra.lef $(ECO_DIR)/views/kookaburra.lef

# The revision's whole-layout checks must refuse the changed nets' wiring moved 18 nm off its tracks.
eco-check-fault: $(ECO_DIR)/wiring.tcl $(ECO_DIR)/patched.odb
	@mkdir -p $(ECO_DIR)/fault
	awk '$$1 == "point" { $$3 = $$3 + 18 } { print }' $(ECO_DIR)/wiring.tcl > $(ECO_DIR)/fault/wiring.tcl
	if CHECK_HOOK=tools/hooks/eco_checks.tcl STAGE_IN=$(ECO_DIR)/patched ECO_WIRING=$(ECO_DIR)/fault/wiring.tcl \
	  STAGE_OUT=$(ECO_DIR)/fault/kookaburra $(LAYOUT) flow/eco_finish.tcl > $(ECO_DIR)/fault/kookaburra.log 2>&1; then \
	  echo "the revision's checks passed wiring off its tracks"; exit 1; fi
	grep -h -E 'DRT-9905|DRT-0199' $(ECO_DIR)/fault/kookaburra.log
	test -s $(ECO_DIR)/fault/kookaburra.drc.rpt

# The timing stop must refuse a report with a scene's setup, or a changed net's hold, below zero.
eco-timing-fault: $(ECO_DIR)/final.timing.txt
	@mkdir -p $(ECO_DIR)/fault
	sed '1s/ [0-9.]*$$/ -0.1/' $< > $(ECO_DIR)/fault/scene_miss.txt
	if awk '$(eco_timing_misses)' $(ECO_DIR)/fault/scene_miss.txt; then echo "the timing stop passed a setup miss"; exit 1; fi
	awk '/^patched paths/ { print; print "net1 u_cell/A func_ff setup 120.0 hold -0.4"; next } { print }' $< \
	  > $(ECO_DIR)/fault/path_miss.txt
	if awk '$(eco_timing_misses)' $(ECO_DIR)/fault/path_miss.txt; then echo "the timing stop passed a hold miss"; exit 1; fi

# The layer comparison must refuse a frozen layer that changed, here M2, which every patch wires.
eco-layers-fault: $(ECO_DIR)/final.timing.txt
	@mkdir -p $(ECO_DIR)/fault
	if python3 scripts/eco_layers.py --base $(ECO_BASE).def --eco $(ECO_FINAL_DIR)/kookaburra.def --frozen $(ECO_FROZEN) \
	  --layer M2 > $(ECO_DIR)/fault/layers.txt; then echo "the layer comparison passed a change of M2"; exit 1; fi
	grep -h '^frozen layer changed' $(ECO_DIR)/fault/layers.txt
