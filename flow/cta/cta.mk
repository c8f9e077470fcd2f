CTA ?= build/cta
CTA_LEVEL := flow/cta
CTA_RTL = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/cta.json'))['files']))")
CTA_TILE_VIEWS ?= $(TILE_ABSTRACT)
CTA_TILE_TARGETS ?= abstract-lef abstract-SS abstract-TT abstract-FF
CTA_TILE_FILES = $(CTA_TILE_VIEWS)/cta_tile.lef $(CTA_TILE_VIEWS)/cta_tile_SS.lib $(CTA_TILE_VIEWS)/cta_tile_FF.lib
CTA_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CTA_LEVEL)/config.mk \
	PLATFORM_DIR=$(KIT) WORK_HOME=$(CTA)/orfs FLOW_VARIANT=base TILE_VIEWS=$(CTA_TILE_VIEWS)
CTA_STAGE_ENV = FLOW_LEVEL_DIR=$(CTA_LEVEL) LEVEL_BUILD=$(CTA)
CTA_FLOW_TCL = flow/tcl/load.tcl $(CTA_LEVEL)/settings.tcl $(CTA_LEVEL)/config.mk $(KIT)/.digest $(CTA_TILE_FILES)
CTA_OPENROAD = openroad -exit -no_init -no_splash
# signoff/cta.toml names the routed tile's views, and a run on other views names them
CTA_SIGNOFF_VARS = -D tile_views=$(CTA_TILE_VIEWS)

.PHONY: cta-synth cta-check-withdrawn cta-floorplan cta-pdn cta-scan cta-place cta-early cta-check-floorplan \
	cta-check-floorplan-case cta-picture cta-sources cta-early-drop cta-early-drop-picture cta-early-drop-case clean-cta \
	cta-cts cta-global-route cta-route cta-eco cta-close cta-final cta-gds cta-routed-picture cta-signoff

# TOP STAGES
cta-synth: kit $(CTA_TILE_TARGETS)
	$(call stage,cta-synth,$(CTA_RTL) $(CTA_LEVEL)/config.mk constraints/cta.sdc $(CTA_TILE_FILES) $(KIT)/.digest,\
	$(CTA)/synth.v,\
	rm -rf $(CTA)/orfs && \
	$(CTA_ORFS) $(CTA)/orfs/results/asap7/cta/base/1_2_yosys.v && \
	cp $(CTA)/orfs/results/asap7/cta/base/1_2_yosys.v $(CTA)/synth.v && \
	cp $(CTA)/orfs/reports/asap7/cta/base/synth_stat.txt $(CTA)/synth_stat.txt)

# The tiles are no kit cells, so the check takes their abstract as known
cta-check-withdrawn: cta-synth
	$(PYTHON_EXE) scripts/check_withdrawn.py --kit $(KIT) --lef $(CTA_TILE_VIEWS)/cta_tile.lef $(CTA)/synth.v

cta-floorplan: cta-synth
	$(call stage,cta-floorplan,$(CTA)/synth.v $(CTA_LEVEL)/floorplan.tcl flow/tcl/scan_swap.tcl $(CTA_LEVEL)/pins.tcl \
	$(CTA_LEVEL)/pin_order.tcl doc/interface.rst \
	$(CTA_FLOW_TCL),$(CTA)/floorplan.odb,\
	$(CTA_STAGE_ENV) $(CTA_ORFS) run RUN_SCRIPT=$(CTA_LEVEL)/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan)

cta-pdn: cta-floorplan
	$(call stage,cta-pdn,$(CTA)/floorplan.odb flow/tcl/pdn.tcl $(CTA_LEVEL)/pdn.tcl $(CTA_LEVEL)/bumps.tcl \
	$(CTA_FLOW_TCL),$(CTA)/pdn.odb,\
	$(CTA_STAGE_ENV) $(CTA_ORFS) run RUN_SCRIPT=flow/tcl/pdn.tcl RUN_LOG_NAME_STEM=3_pdn)

cta-scan: cta-pdn
	$(call stage,cta-scan,$(CTA)/pdn.odb $(CTA_LEVEL)/scan.tcl flow/tcl/scan_nets.tcl $(CTA_FLOW_TCL),$(CTA)/scan.odb,\
	$(CTA_STAGE_ENV) $(CTA_ORFS) run RUN_SCRIPT=$(CTA_LEVEL)/scan.tcl RUN_LOG_NAME_STEM=4_scan)

cta-place: cta-scan
	$(call stage,cta-place,$(CTA)/scan.odb flow/tcl/place.tcl $(CTA_LEVEL)/fences.tcl constraints/cta.sdc \
	$(CTA_LEVEL)/flow.sdc \
	$(CTA_FLOW_TCL),$(CTA)/placed.odb,\
	$(CTA_STAGE_ENV) $(CTA_ORFS) run RUN_SCRIPT=flow/tcl/place.tcl RUN_LOG_NAME_STEM=5_place)

# BACKEND STAGES
# The routed tile's views take the placed tile's place with CTA_TILE_VIEWS and CTA_TILE_TARGETS, and every stage
# from synthesis then runs again
CTA_BACKEND_TCL = $(CTA_FLOW_TCL) $(CTA_LEVEL)/backend.tcl $(CTA_LEVEL)/clocks.tcl constraints/cta.sdc $(CTA_LEVEL)/flow.sdc
# Repair and detailed routing repeat exactly only at a fixed thread count
CTA_BACKEND_THREADS = 10
CTA_BACKEND_ORFS = $(CTA_ORFS) NUM_CORES=$(CTA_BACKEND_THREADS)

cta-cts: cta-place
	$(call stage,cta-cts,$(CTA)/placed.odb $(CTA_LEVEL)/cts.tcl $(CTA_BACKEND_TCL),$(CTA)/cts.odb,\
	$(CTA_STAGE_ENV) $(CTA_BACKEND_ORFS) run RUN_SCRIPT=$(CTA_LEVEL)/cts.tcl RUN_LOG_NAME_STEM=6_cts)

cta-global-route: cta-cts
	$(call stage,cta-global-route,$(CTA)/cts.odb $(CTA_LEVEL)/global_route.tcl $(CTA_BACKEND_TCL),$(CTA)/global_route.odb,\
	$(CTA_STAGE_ENV) $(CTA_BACKEND_ORFS) run RUN_SCRIPT=$(CTA_LEVEL)/global_route.tcl RUN_LOG_NAME_STEM=7_1_global_route)

# The detailed routes of the route and ECO stages take every core but one, at a count of their own: the tile's
# sign-off has ended when they begin
CTA_ROUTE_THREADS = 14

cta-route: cta-global-route
	$(call stage,cta-route,$(CTA)/global_route.odb $(CTA_LEVEL)/route.tcl $(CTA_BACKEND_TCL),$(CTA)/routed.odb,\
	$(CTA_STAGE_ENV) $(CTA_ORFS) NUM_CORES=$(CTA_ROUTE_THREADS) run RUN_SCRIPT=$(CTA_LEVEL)/route.tcl \
	    RUN_LOG_NAME_STEM=7_2_route)

# Repair on the extracted routed top, which then routes the changed and the long nets again. Extraction has a
# session of its own, since it drops the router's patches from the database that it reads. Its detailed route is a
# full one.

cta-eco: cta-route
	$(call stage,cta-eco,$(CTA)/routed.odb flow/tcl/extract.tcl $(CTA_LEVEL)/eco.tcl $(CTA_LEVEL)/eco_parasitics.tcl \
	$(CTA_BACKEND_TCL),$(CTA)/eco.odb,\
	$(CTA_STAGE_ENV) EXTRACT_SOURCE=routed $(CTA_BACKEND_ORFS) run RUN_SCRIPT=flow/tcl/extract.tcl \
	    RUN_LOG_NAME_STEM=7_3_extract && \
	$(CTA_STAGE_ENV) $(CTA_ORFS) NUM_CORES=$(CTA_ROUTE_THREADS) run RUN_SCRIPT=$(CTA_LEVEL)/eco.tcl \
	    RUN_LOG_NAME_STEM=7_4_eco)

# The top's ECO serves one round on the routed top only, so its closing stage times the route and repairs nothing
CTA_CLOSE_ROUNDS = 1
cta-close: cta-eco
	$(call stage,cta-close,$(CTA)/eco.odb flow/tcl/close.tcl $(CTA_BACKEND_TCL),$(CTA)/close.odb,\
	$(call close_rounds,$(CTA_STAGE_ENV),$(CTA_BACKEND_ORFS),$(CTA),7_5_,$(CTA_CLOSE_ROUNDS),))

cta-final: cta-close
	$(call stage,cta-final,$(CTA)/close.odb $(CTA_LEVEL)/final.tcl $(CTA_BACKEND_TCL),$(CTA)/final.odb,\
	$(CTA_STAGE_ENV) $(CTA_BACKEND_ORFS) run RUN_SCRIPT=$(CTA_LEVEL)/final.tcl RUN_LOG_NAME_STEM=8_final)

# A variable of the flow's platform setup, as the flow's make expands it
cta_flow_variable = $(shell $(CTA_ORFS) print-$(1) | sed -n 's/^$(1): //p')

# The tile's stream holds its own cells, and its empty fakeram_256x64, for which the kit ships no GDS. The .lyt names
# its LEFs relative to the DEF's folder, or the stream loses its vias with only a warning.
cta-gds: cta-final
	$(call stage,cta-gds,$(CTA)/final.def $(CTA_TILE_VIEWS)/cta_tile.gds $(CTA_LEVEL)/cta.mk $(KIT)/.digest,$(CTA)/final.gds,\
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(CTA)/klayout.lyt --reference-dir $(CTA) --lef-files \
	    $(call cta_flow_variable,TECH_LEF) $(call cta_flow_variable,SC_LEF) $(call cta_flow_variable,ADDITIONAL_LEFS) && \
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=cta -rd in_def=$(CTA)/final.def \
	    -rd in_files="$(call cta_flow_variable,GDS_FILES) $(CTA_TILE_VIEWS)/cta_tile.gds" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(CTA)/klayout.lyt -rd out_file=$(CTA)/final.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CTA)/gds.log)

# The routed top for the run record, reduced as the placed one
cta-routed-picture: cta-final
	PICTURE_ODB=$(CTA)/final.odb PICTURE_PNG=$(CTA)/routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash scripts/layout_picture.tcl > $(CTA)/routed_picture.log 2>&1
	convert $(CTA)/routed.png -resize 600x -colors 64 runs/cta_routed.png

# SIGN-OFF
CTA_SIGNOFF_JOBS ?= 4

cta-signoff: cta-gds
	signoff run signoff/cta.toml $(CTA_SIGNOFF_VARS) --out $(CTA)/signoff -j $(CTA_SIGNOFF_JOBS)

# CHECKS
cta-early: cta-place
	signoff run signoff/cta.toml $(CTA_SIGNOFF_VARS) --early $(CTA)/placed.odb --out $(CTA)/early -j $(NUM_CORES)

cta-check-floorplan: cta-place
	$(CTA_STAGE_ENV) $(CTA_OPENROAD) scripts/check_floorplan_cta.tcl | tee $(CTA)/check_floorplan.log

# Each bad item of the case must fail with its own message
cta-check-floorplan-case: cta-place
	$(CTA_STAGE_ENV) $(CTA_OPENROAD) tests/cases/floorplan_cta_bad.tcl > $(CTA)/floorplan_bad.log
	! $(CTA_STAGE_ENV) PLACED_ODB=$(CTA)/floorplan_bad.odb $(CTA_OPENROAD) scripts/check_floorplan_cta.tcl \
	    | tee $(CTA)/floorplan_case.log
	for item in utilization channels orientation pins scan layers; do \
	    grep -q "FAIL $$item:" $(CTA)/floorplan_case.log \
	        || { echo "check_floorplan_cta missed the bad $$item"; exit 1; }; \
	done

# The placed top in offscreen GUI sessions, reduced for the run record: the die, on which a cell is smaller than a
# pixel, and the middle of the strip
cta-picture: cta-place
	PICTURE_ODB=$(CTA)/placed.odb PICTURE_PNG=$(CTA)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash scripts/layout_picture.tcl > $(CTA)/picture.log 2>&1
	PICTURE_ODB=$(CTA)/placed.odb PICTURE_PNG=$(CTA)/placed_strip.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash $(CTA_LEVEL)/strip_picture.tcl >> $(CTA)/picture.log 2>&1
	convert $(CTA)/placed.png -resize 600x -colors 64 runs/cta_placed.png
	convert $(CTA)/placed_strip.png -resize 600x -colors 64 runs/cta_placed_strip.png

# The [power] table of signoff/cta.toml, written from the pads of the power grid
cta-sources: cta-pdn
	DB=$(CTA)/pdn.odb SOURCES=$(CTA)/power_sources.toml $(CTA_OPENROAD) $(CTA_LEVEL)/sources.tcl
	@diff -q <(sed -n '/^\[power\]/,/^$$/p' signoff/cta.toml | sed '/^$$/d') $(CTA)/power_sources.toml \
	    || echo "cta-sources: signoff/cta.toml differs from $(CTA)/power_sources.toml"

# EARLY DROP
CTA_DROP := $(CTA)/early_drop
CTA_DROP_ENV = KIT=$(KIT) EARLY_DROP_DIR=$(CTA_DROP)

cta-early-drop: cta-pdn
	rm -rf $(CTA_DROP)
	$(CTA_DROP_ENV) EARLY_DROP_STEP=sinks DB=$(CTA)/pdn.odb $(CTA_OPENROAD) scripts/early_drop.tcl > $(CTA_DROP).sinks.log
	pins=0; landings=0; \
	$(CTA_DROP_ENV) SIGNOFF_CONFIG=signoff/cta.toml EARLY_DROP_STEP=solve EARLY_DROP_MODEL=pins DB=$(CTA)/pdn.odb \
	    $(CTA_OPENROAD) scripts/early_drop.tcl > $(CTA_DROP).pins.log 2>&1 & job=$$!; \
	$(CTA_DROP_ENV) SIGNOFF_CONFIG=signoff/cta.toml EARLY_DROP_STEP=solve EARLY_DROP_MODEL=landings \
	    DB=$(CTA_DROP)/sinks.odb $(CTA_OPENROAD) scripts/early_drop.tcl > $(CTA_DROP).landings.log 2>&1 || landings=$$?; \
	wait $$job || pins=$$?; \
	grep -h "^model\|^power\|^feeds\|^drop\|^share\|^early_drop:" $(CTA_DROP).pins.log $(CTA_DROP).landings.log; \
	test $$pins -eq 0 -a $$landings -eq 0

# The landings model again, in an offscreen GUI session that saves the heat map of VDD on M5
cta-early-drop-picture: cta-early-drop
	$(CTA_DROP_ENV) SIGNOFF_CONFIG=signoff/cta.toml EARLY_DROP_STEP=solve EARLY_DROP_MODEL=landings \
	    DB=$(CTA_DROP)/sinks.odb QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash scripts/early_drop.tcl > $(CTA_DROP).picture.log 2>&1
	test -s $(CTA_DROP)/landings.png

# A feed point off its pad must stop the analysis before it solves anything
cta-early-drop-case: cta-pdn
	! $(CTA_DROP_ENV) SIGNOFF_CONFIG=tests/cases/cta_sources_off_pad.toml EARLY_DROP_STEP=solve \
	    EARLY_DROP_MODEL=pins DB=$(CTA)/pdn.odb $(CTA_OPENROAD) scripts/early_drop.tcl 2>&1 | tee $(CTA_DROP).case.log
	grep -q "is not the centre of a pad box" $(CTA_DROP).case.log

clean-cta:
	rm -rf $(CTA)
