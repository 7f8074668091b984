SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff
export PLATFORM_DIR SIGNOFF_SDC_DIR

TOOL_FILES := tools/flow.mk tools/hooks/place_repair.tcl tools/hooks/place_reports.tcl
SYNTH_SCRIPT := tools/synth.tcl

# run STAGE SCRIPT INPUT OUTPUT: one layout stage from the previous stage's database
define run_stage
	@mkdir -p $(dir $(4))
	STAGE_IN=$(3) STAGE_OUT=$(4) $(LAYOUT) flow/$(2).tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
	$(call unmatched_constraints,$(4).log)
endef

# a constraint that names no object is only a warning to the timer, so the stage fails on it here
define unmatched_constraints
	@! grep -E '\[WARNING STA-(0363|0364|0365|0366|0367|0471)\]' $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

$(SYNTH_DIR)/kookaburra.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	CORE_PERIOD=$(IMPLEMENTATION_PERIOD) MACRO_MASTERS="$(MACRO_MASTERS)" $(SYNTHESIS) $(SYNTH_SCRIPT) kookaburra $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|SEQ-011" $(SYNTH_DIR)/synth.log

$(RADIX_DIR)/kookaburra.v: $(STAMPS)/synth_radix$(RADIX)
	@mkdir -p $(RADIX_DIR)
	sed -E 's/RADIX_BITS = [0-9]+;/RADIX_BITS = $(RADIX);/' rtl/kb_pkg.sv > $(RADIX_DIR)/kb_pkg.sv
	grep -q "RADIX_BITS = $(RADIX);" $(RADIX_DIR)/kb_pkg.sv
	CORE_PERIOD=$(IMPLEMENTATION_PERIOD) $(SYNTHESIS) $(SYNTH_SCRIPT) kookaburra $(RADIX_DIR) $(SDC_FUNC) $(RADIX_FILES) > $(RADIX_DIR)/synth.log 2>&1 \
	  || { tail -20 $(RADIX_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(RADIX_DIR)/synth.log

$(FLOORPLAN_DIR)/floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(FLOORPLAN_DIR)
	NETLIST=$(SYNTH_DIR)/kookaburra.v STAGE_OUT=$(FLOORPLAN_DIR)/floorplan $(LAYOUT) flow/floorplan.tcl \
	  > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

$(FLOORPLAN_DIR)/grid.odb: $(STAMPS)/grid
	$(call run_stage,grid,pdn,$(FLOORPLAN_DIR)/floorplan,$(FLOORPLAN_DIR)/grid)

$(PLACE_DIR)/scan.odb: $(STAMPS)/scan
	$(call run_stage,scan,scan_replace,$(FLOORPLAN_DIR)/grid,$(PLACE_DIR)/scan)

$(PLACE_DIR)/global.odb: $(STAMPS)/global
	$(call run_stage,global,global_place,$(PLACE_DIR)/scan,$(PLACE_DIR)/global)

$(PLACE_DIR)/spares.odb: $(STAMPS)/spares
	$(call run_stage,spares,spares,$(PLACE_DIR)/global,$(PLACE_DIR)/spares)

$(PLACE_DIR)/stitch.odb: $(STAMPS)/stitch
	$(call run_stage,stitch,scan_stitch,$(PLACE_DIR)/spares,$(PLACE_DIR)/stitch)

$(PLACE_DIR)/kookaburra.odb: export REPAIR_HOOK := tools/hooks/place_repair.tcl
$(PLACE_DIR)/kookaburra.odb: export REPORT_HOOK := tools/hooks/place_reports.tcl
$(PLACE_DIR)/kookaburra.odb: $(STAMPS)/detail
	$(call run_stage,detail,detail_place,$(PLACE_DIR)/stitch,$(PLACE_DIR)/kookaburra)
	head -8 $(PLACE_DIR)/kookaburra.timing.txt

$(PLACE_DIR)/placed.png: $(PLACE_DIR)/kookaburra.odb
	PICTURE_DEF=$(PLACE_DIR)/kookaburra.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

$(CTS_DIR)/kookaburra.odb: export REPAIR_HOOK := tools/hooks/place_repair.tcl
$(CTS_DIR)/kookaburra.odb: $(STAMPS)/cts
	$(call run_stage,cts,cts,$(PLACE_DIR)/kookaburra,$(CTS_DIR)/kookaburra)
	head -8 $(CTS_DIR)/kookaburra.timing.txt

$(ROUTE_DIR)/global.odb: export REPAIR_HOOK := tools/hooks/place_repair.tcl
$(ROUTE_DIR)/global.odb: $(STAMPS)/groute
	$(call run_stage,groute,global_route,$(CTS_DIR)/kookaburra,$(ROUTE_DIR)/global)
	head -8 $(ROUTE_DIR)/global.timing.txt
	$(call route_overflow,$(ROUTE_DIR)/global.log)

$(ROUTE_DIR)/detail.odb: $(STAMPS)/droute
	$(call run_stage,droute,detail_route,$(ROUTE_DIR)/global,$(ROUTE_DIR)/detail)

$(ROUTE_DIR)/eco.odb: $(STAMPS)/eco
	$(call run_stage,eco,eco,$(ROUTE_DIR)/detail,$(ROUTE_DIR)/eco)
	head -8 $(ROUTE_DIR)/eco.after.txt

$(FINAL_DIR)/kookaburra.odb: $(STAMPS)/finish
	$(call run_stage,finish,finish,$(ROUTE_DIR)/eco,$(FINAL_DIR)/kookaburra)

# detailed routing starts only from a global route without overflow
define route_overflow
	@! grep -E '\[(WARNING|ERROR) GRT-' $(1) | grep -i overflow || { echo "$(1): global route overflow"; exit 1; }
endef
