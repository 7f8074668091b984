# hand-off views and the GDS, from the final layout

VIEWS_DIR ?= $(BUILD)/views
VIEWS_FINAL_DIR ?= $(FINAL_DIR)
VIEWS_DESIGN = $(VIEWS_FINAL_DIR)/kookaburra
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CORNERS := ss tt ff
VIEWS_VT_TAGS := R L SL
VIEWS_MACROS = $(MACRO_MASTERS)
VIEWS_SDC_MODES := func shift
VIEWS_RESET_PORTS := rst_n presetn
VIEWS_EXTRACT_OPTIONS ?=

VIEWS_SESSION_FILES := $(addprefix $(VIEWS_DIR)/kookaburra,.lef .v .pg.v)
VIEWS_MODE_SDC := $(foreach mode,$(VIEWS_SDC_MODES),$(VIEWS_DIR)/kookaburra_$(mode).sdc)
VIEWS_GRADE_SDC := $(foreach mode,$(VIEWS_SDC_MODES),$(VIEWS_DIR)/kookaburra_$(mode)$(GRADE_SUFFIX).sdc)
# the final layout's worst slacks at each grade's period, for the views check
VIEWS_FINAL_TIMINGS := $(VIEWS_DIR)/final_timing.txt $(VIEWS_DIR)/final_timing$(GRADE_SUFFIX).txt
VIEWS_SHIFT_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/kookaburra_shift_$(corner).lib)
VIEWS_FILES := $(VIEWS_SESSION_FILES) $(VIEWS_MODE_SDC) $(VIEWS_GRADE_SDC) $(VIEWS_FINAL_TIMINGS) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/kookaburra_$(corner).lib $(VIEWS_DIR)/kookaburra_$(corner).spef) \
  $(VIEWS_SHIFT_MODELS) $(VIEWS_FINAL_DIR)/kookaburra.spef

.PHONY: views views-commit pin-table gds gds-fault

views: $(VIEWS_FILES)

gds: $(VIEWS_FINAL_DIR)/kookaburra.gds

# The writer's first line names the tool that wrote the file. It is dropped from the abstract and the timing models,
# whose committed copies in views/ must equal them line by line.
views_drop_writer = sed -i '1{/generated-by: /d}' $(1)

# The model writer takes the reset ports' bound into their synchronizers as an ordinary setup and hold against the
# clock, counted from the synchronizer's clock arrival. The functional models drop those hold arcs, and the setup
# tables get the bound instead: every row becomes the first row, at a clock transition of 0, moved so that its first
# value equals the port's figure from the session.
views_reset_header = rst_n and presetn: setup set by flow/views.mk to the delay into the reset synchronizers, which the \
  partition bounds with a max delay of one core period, and no hold arc
views_reset_program = \
  BEGIN { count = split(figures, pairs, " "); for (i = 1; i <= count; i++) { split(pairs[i], pair, "="); internal[pair[1]] = pair[2] } } \
  NR == 1 { print "/* " header " */" } \
  /^    pin\("/ { port = $$0; sub(/^    pin\("/, "", port); sub(/"\).*$$/, "", port) } \
  /^    }$$/ { port = "" } \
  !(port in internal) { print; next } \
  /^      timing\(\) \{$$/ { size = 0; inside = 1 } \
  inside { group[++size] = $$0; if ($$0 == "      }") { bound(); inside = 0 }; next } \
  { print } \
  function bound(    i, j, kind, first, value, shift, values, count, text, tail) { \
    kind = ""; \
    for (i = 1; i <= size; i++) if (group[i] ~ /timing_type : /) { kind = group[i]; sub(/.*: /, "", kind); sub(/;.*/, "", kind) } \
    if (kind ~ /^hold_/) return; \
    if (kind != "setup_rising") { for (i = 1; i <= size; i++) print group[i]; return } \
    first = ""; \
    for (i = 1; i <= size; i++) if (group[i] ~ /^ values\("/) { \
      value = group[i]; sub(/^ values\("/, "", value); sub(/,.*/, "", value); if (first == "" || value + 0 > first + 0) first = value } \
    shift = internal[port] - first; \
    for (i = 1; i <= size; i++) { \
      if (group[i] ~ /^ values\("/) { \
        text = group[i]; sub(/^ values\("/, "", text); sub(/".*/, "", text); count = split(text, values, ","); \
        text = sprintf("%.2f", values[1] + shift); for (j = 2; j <= count; j++) text = text sprintf(",%.2f", values[j] + shift) } \
      if (group[i] ~ /^ (values\()?"/) { \
        tail = group[i]; sub(/^[^"]*"[^"]*"/, "", tail); print (group[i] ~ /^ values/ ? " values(\"" : " \"") text "\"" tail; continue } \
      print group[i] } }

# views_reset_bounds LIBRARY,LOG
define views_reset_bounds
	@figures="$$(awk '$$1 == "reset" && $$2 == "bound" { printf "%s=%s ", $$3, $$6 }' $(2))"; \
	for port in $(VIEWS_RESET_PORTS); do \
	  case " $$figures" in *" $$port="*) ;; *) echo "$(2): no reset bound for $$port"; exit 1;; esac; \
	done; \
	awk -v figures="$$figures" -v header="$(views_reset_header)" '$(views_reset_program)' $(1) > $(1).new && mv $(1).new $(1)
endef

# abstract and netlists of the final layout
$(VIEWS_SESSION_FILES) &: $(VIEWS_DESIGN).odb flow/views.tcl $(FLOW_FILES)
	@mkdir -p $(VIEWS_DIR)
	VIEWS_STEP=netlist STAGE_IN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl \
	  > $(VIEWS_DIR)/netlist.log 2>&1 || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }
	$(call views_drop_writer,$(VIEWS_DIR)/kookaburra.lef)

# constraints of each mode as the final session expands them, at the 1.1 GHz grade's period and, with the suffix, at
# the 1.2 GHz grade's
# The final session holds the SS and FF libraries, so the writer names the SS library in every set_driving_cell.
# That name is dropped, so that a session of any one corner finds the cell in its own library.
# views_constraints PERIOD,SUFFIX,FILES
define views_constraints
	@mkdir -p $(VIEWS_DIR)
	SESSION_PERIOD=$(1) VIEWS_SUFFIX=$(2) VIEWS_STEP=constraints STAGE_IN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/constraints$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/constraints$(2).log; exit 1; }
	$(call unmatched_constraints,$(VIEWS_DIR)/constraints$(2).log)
	for file in $(3); do \
	  sed -i -e '1{/generated-by: /d}' -e 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $$file || exit 1; \
	  ! grep -n -E '^[[:space:]]*source|(^|[[:space:]{"])/|at_mean_arrival|set_driving_cell -library' $$file || exit 1; \
	  grep -q -E '^create_clock -name clk -period $(1)\.0000 |^    -to \[get_clocks \{pclk\}\] $(1)\.0000$$' $$file \
	    || { echo "$$file: neither clk nor the crossing bound is at $(1) ps"; exit 1; }; \
	done
endef

$(VIEWS_MODE_SDC) &: $(VIEWS_DESIGN).odb flow/views.tcl $(FLOW_FILES) $(SDC_FUNC) $(SDC_SHIFT)
	$(call views_constraints,$(MAIN_PERIOD),,$(VIEWS_MODE_SDC))

$(VIEWS_GRADE_SDC) &: $(VIEWS_DESIGN).odb flow/views.tcl $(FLOW_FILES) $(SDC_FUNC) $(SDC_SHIFT)
	$(call views_constraints,$(GRADE_PERIOD),$(GRADE_SUFFIX),$(VIEWS_GRADE_SDC))

# worst setup and hold of each scene of the final layout at a grade's period
$(VIEWS_DIR)/final_timing.txt: $(VIEWS_DESIGN).odb flow/views.tcl $(FLOW_FILES) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(VIEWS_DIR)
	SESSION_PERIOD=$(MAIN_PERIOD) VIEWS_STEP=final_timing VIEWS_TIMING_REPORT=$@ STAGE_IN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/final_timing.log 2>&1 || { tail -20 $(VIEWS_DIR)/final_timing.log; exit 1; }
	$(call unmatched_constraints,$(VIEWS_DIR)/final_timing.log)

$(VIEWS_DIR)/final_timing$(GRADE_SUFFIX).txt: $(VIEWS_DESIGN).odb flow/views.tcl $(FLOW_FILES) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(VIEWS_DIR)
	SESSION_PERIOD=$(GRADE_PERIOD) VIEWS_STEP=final_timing VIEWS_TIMING_REPORT=$@ STAGE_IN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/final_timing$(GRADE_SUFFIX).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/final_timing$(GRADE_SUFFIX).log; exit 1; }
	$(call unmatched_constraints,$(VIEWS_DIR)/final_timing$(GRADE_SUFFIX).log)

# A driving cell on the clock port would go into every arc of the timing model, so the models' constraints have none.
$(VIEWS_DIR)/kookaburra_%_model.sdc: $(VIEWS_DIR)/kookaburra_%.sdc
	{ echo "# generated by flow/views.mk from $<, without its driving cells, for the timing models"; \
	  sed '/^[[:space:]]*set_driving_cell/d' $<; } > $@
	! grep -v '^#' $@ | grep -q set_driving_cell

# The model writer leaves out exceptions with -to, so each reset port keeps the hold arc of its
# synchronizer's first stage, whose hold is a false path. In the shift mode the reset ports also reach the flops of
# their domain directly, so only that flop's check at D is disabled for the model.
$(VIEWS_DIR)/kookaburra_shift_model.sdc: $(VIEWS_DIR)/kookaburra_shift.sdc
	{ echo "# generated by flow/views.mk from $<, without its driving cells and with no check at the synchronizers' first stages, for the timing models"; \
	  sed '/^[[:space:]]*set_driving_cell/d' $<; \
	  sed -e ':join' -e '/\\$$/{N;s/\\\n *//;b join}' $< \
	    | sed -n 's/^set_false_path -hold *-from \[get_ports {\([^}]*\)}\] *-to \[get_pins {\(.*\)\/D}\]$$/set_disable_timing -from CLK -to D [get_cells {\2}]/p'; \
	} > $@
	test $$(grep -c '^set_disable_timing' $@) -eq $(words $(VIEWS_RESET_PORTS))

# parasitics, the drivers left without them, and functional timing model, one corner a session
$(VIEWS_DIR)/kookaburra_%.lib $(VIEWS_DIR)/kookaburra_%.spef $(VIEWS_DIR)/unannotated_%.txt: $(VIEWS_DESIGN).odb \
  $(VIEWS_DIR)/kookaburra_func_model.sdc flow/views.tcl scripts/check_annotation.tcl $(FLOW_FILES)
	VIEWS_STEP=corner VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_DIR)/kookaburra_func_model.sdc EXTRACT_OPTIONS="$(VIEWS_EXTRACT_OPTIONS)" \
	  STAGE_IN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl \
	  > $(VIEWS_DIR)/corner_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/corner_$*.log; exit 1; }
	$(call unmatched_constraints,$(VIEWS_DIR)/corner_$*.log)
	$(call views_drop_writer,$(VIEWS_DIR)/kookaburra_$*.lib)
	$(call views_reset_bounds,$(VIEWS_DIR)/kookaburra_$*.lib,$(VIEWS_DIR)/corner_$*.log)
	@grep -h -E 'unannotated drivers|^worst slack|^reset bound' $(VIEWS_DIR)/corner_$*.log | sed 's/^/$*: /'

# shift-mode timing model, one corner a session, on the parasitics above
$(VIEWS_DIR)/kookaburra_shift_%.lib: $(VIEWS_DESIGN).odb $(VIEWS_DIR)/kookaburra_%.spef $(VIEWS_DIR)/kookaburra_shift_model.sdc \
  flow/views.tcl $(FLOW_FILES)
	VIEWS_STEP=model VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_DIR)/kookaburra_shift_model.sdc \
	  STAGE_IN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl \
	  > $(VIEWS_DIR)/model_shift_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/model_shift_$*.log; exit 1; }
	$(call unmatched_constraints,$(VIEWS_DIR)/model_shift_$*.log)
	$(call views_drop_writer,$@)
	@grep -h -E '^worst slack' $(VIEWS_DIR)/model_shift_$*.log | sed 's/^/shift $*: /'

# committed copies of the abstract and the timing models, and the generated tables of the integration notes
# Sign-off's rebuilt check compares the copies with a fresh build, so they are renewed from the signed-off layout.
# views/ holds the full-size block's metal revision's, views/base_layers its base layers'.
VIEWS_COMMITTED_DIR := views/base_layers
VIEWS_COMMITTED := $(VIEWS_DIR)/kookaburra.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/kookaburra_$(corner).lib) \
  $(VIEWS_SHIFT_MODELS)

views-commit: $(VIEWS_COMMITTED) pin-table
	cp $(VIEWS_COMMITTED) $(VIEWS_COMMITTED_DIR)/
	@cd $(VIEWS_COMMITTED_DIR) && sha256sum $(notdir $(VIEWS_COMMITTED))

pin-table: $(VIEWS_DESIGN).odb
	$(VIEWS_PYTHON) scripts/pin_table.py $(VIEWS_DESIGN).def --config signoff/kookaburra.toml --update doc/integration.rst

# the power check reads the typical parasitics beside the final layout
$(VIEWS_FINAL_DIR)/kookaburra.spef: $(VIEWS_DIR)/kookaburra_tt.spef
	cp $< $@

# GDS
# The kit has no layout for the SRAMs, so they go in as the outline and obstructions of their LEF.
views_kit = $(PLATFORM_DIR)
gds_merge_kit = --lyt $(views_kit)/KLayout/asap7.lyt --lyp $(views_kit)/KLayout/asap7.lyp
gds_merge_tech = --lef $(views_kit)/lef/asap7_tech_1x_201209.lef
gds_merge_cells = $(foreach tag,$(VIEWS_VT_TAGS),--lef $(views_kit)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(VIEWS_MACROS),--lef $(views_kit)/lef/$(macro).lef --abstract $(macro)) \
  $(foreach tag,$(VIEWS_VT_TAGS),--gds $(views_kit)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
gds_merge = $(VIEWS_PYTHON) scripts/gds_merge.py $(gds_merge_kit) $(gds_merge_tech) $(gds_merge_cells)

$(VIEWS_FINAL_DIR)/kookaburra.gds: $(VIEWS_DESIGN).odb scripts/gds_merge.py
	@mkdir -p $(VIEWS_DIR)
	$(gds_merge) --def $(VIEWS_DESIGN).def --top kookaburra --out $@ > $(VIEWS_DIR)/gds.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/gds.log; exit 1; }
	@grep -E '^(components|vias|abstract|port|wrote)' $(VIEWS_DIR)/gds.log

# The merge must refuse a DEF with a master that has no layout, and one whose vias it cannot build because the
# technology LEF is missing, and pass the same small DEF when all is there.
GDS_FAULT := $(VIEWS_DIR)/gds_fault
gds-fault:
	@mkdir -p $(GDS_FAULT)
	$(gds_merge) --def tests/cases/gds_small.def --top gds_small --out $(GDS_FAULT)/small.gds > $(GDS_FAULT)/small.log 2>&1 \
	  || { cat $(GDS_FAULT)/small.log; echo "the GDS merge refused a sound DEF"; exit 1; }
	if $(gds_merge) --def tests/cases/gds_unknown_master.def --top gds_unknown_master --out $(GDS_FAULT)/unknown_master.gds \
	  > $(GDS_FAULT)/unknown_master.log 2>&1; then echo "the GDS merge passed a DEF with an unknown master"; exit 1; fi
	grep '^ERROR master BUFx9_ASAP7_75t_L ' $(GDS_FAULT)/unknown_master.log
	test ! -e $(GDS_FAULT)/unknown_master.gds
	if $(VIEWS_PYTHON) scripts/gds_merge.py $(gds_merge_kit) $(gds_merge_cells) --def tests/cases/gds_small.def --top gds_small \
	  --out $(GDS_FAULT)/no_vias.gds > $(GDS_FAULT)/no_vias.log 2>&1; then echo "the GDS merge passed a layout without its vias"; exit 1; fi
	grep '^ERROR via VIA12: 3 in the DEF, 0 in the layout' $(GDS_FAULT)/no_vias.log
