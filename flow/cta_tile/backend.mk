# TILE BACKEND
# The stages copy the placed database and its netlist from TILE_PLACED_DIR. A frozen copy elsewhere may stand in
# for the tile's own build: make final TILE_PLACED_DIR=DIR TILE_PLACED_TARGET=
TILE_BACKEND ?= build/cta_tile_backend
# Detailed routing repeats exactly only at a fixed thread count
TILE_BACKEND_THREADS = 10
TILE_PLACED_DIR ?= $(TILE)
TILE_PLACED_TARGET ?= place
TILE_BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_LEVEL)/config.mk \
	PLATFORM_DIR=$(KIT) WORK_HOME=$(TILE_BACKEND)/orfs FLOW_VARIANT=base NUM_CORES=$(TILE_BACKEND_THREADS)
TILE_BACKEND_ENV = FLOW_LEVEL_DIR=$(TILE_LEVEL) LEVEL_BUILD=$(TILE_BACKEND)
TILE_BACKEND_TCL = $(TILE_FLOW_TCL) $(TILE_LEVEL)/backend.tcl constraints/cta_tile.sdc

# A variable of the flow's platform setup, as the flow's make expands it
tile_flow_variable = $(shell $(TILE_BACKEND_ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: cts route eco close closed final gds picture sources sources-case

cts: $(TILE_PLACED_TARGET)
	$(call stage,cts,$(TILE_PLACED_DIR)/placed.odb $(TILE_PLACED_DIR)/synth.v flow/tcl/cts.tcl flow/tcl/clock_tree.tcl $(TILE_BACKEND_TCL),\
	$(TILE_BACKEND)/cts.odb,\
	cp $(TILE_PLACED_DIR)/placed.odb $(TILE_PLACED_DIR)/synth.v $(TILE_BACKEND)/ && \
	$(TILE_BACKEND_ENV) $(TILE_BACKEND_ORFS) run RUN_SCRIPT=flow/tcl/cts.tcl RUN_LOG_NAME_STEM=6_cts)

route: cts
	$(call stage,route,$(TILE_BACKEND)/cts.odb flow/tcl/route.tcl $(TILE_BACKEND_TCL),$(TILE_BACKEND)/routed.odb,\
	$(TILE_BACKEND_ENV) $(TILE_BACKEND_ORFS) run RUN_SCRIPT=flow/tcl/route.tcl RUN_LOG_NAME_STEM=7_route)

# Repair on the extracted routed tile, which then routes the changed nets again. Extraction has a session of its
# own, since it drops the router's patches from the database that it reads. The second round times the first
# round's routing on its own extraction: in the first round's routing a 90 um row_weights net grew from 24.2 to
# 32.4 fF, which no stage timed before sign-off (setup -36.2 ps, slew 0.384 ns).
# tile_eco_round SOURCE, TARGET, LAST (1 for the last round)
tile_eco_round = $(TILE_BACKEND_ENV) EXTRACT_SOURCE=$(1) $(TILE_BACKEND_ORFS) run RUN_SCRIPT=flow/tcl/extract.tcl \
	    RUN_LOG_NAME_STEM=7_extract_$(1) && \
	$(TILE_BACKEND_ENV) ECO_SOURCE=$(1) ECO_TARGET=$(2) ECO_LAST_ROUND=$(3) $(TILE_BACKEND_ORFS) run \
	    RUN_SCRIPT=flow/tcl/eco.tcl RUN_LOG_NAME_STEM=7_$(2)

eco: route
	$(call stage,eco,$(TILE_BACKEND)/routed.odb flow/tcl/extract.tcl flow/tcl/eco.tcl $(TILE_LEVEL)/eco.tcl \
	$(TILE_BACKEND_TCL),$(TILE_BACKEND)/eco.odb,\
	$(call tile_eco_round,routed,eco_1,0) && $(call tile_eco_round,eco_1,eco,1))

# CLOSING ROUNDS
# Sign-off reads the route that the last round timed on its own extraction. A round that misses there runs the ECO's
# last round on it, which repairs on that extraction and routes the tile again whole, and the last round only
# times. Each repair round takes 30 to 50 minutes, so the stage allows one.
TILE_CLOSE_ROUNDS = 2
# close_rounds ENV, ORFS, BUILD, LOG PREFIX, ROUNDS, REPAIR SCRIPT
close_rounds = source=eco && for round in $$(seq $(5)); do \
	    $(1) CLOSE_SOURCE=$$source $(2) run RUN_SCRIPT=flow/tcl/close.tcl RUN_LOG_NAME_STEM=$(4)close_$$source || exit 1; \
	    if grep -qx met $(3)/$$source.status || [[ $$round == $(5) ]]; then break; fi; \
	    $(1) ECO_SOURCE=$$source ECO_TARGET=close_$$round ECO_LAST_ROUND=1 $(2) run RUN_SCRIPT=$(6) \
	        RUN_LOG_NAME_STEM=$(4)close_$$round || exit 1; \
	    source=close_$$round; \
	done; cp $(3)/$$source.odb $(3)/close.odb && cp $(3)/$$source.status $(3)/close.status

close: eco
	$(call stage,close,$(TILE_BACKEND)/eco.odb flow/tcl/close.tcl flow/tcl/eco.tcl $(TILE_LEVEL)/eco.tcl \
	$(TILE_BACKEND_TCL),$(TILE_BACKEND)/close.odb,\
	$(call close_rounds,$(TILE_BACKEND_ENV),$(TILE_BACKEND_ORFS),$(TILE_BACKEND),7_,$(TILE_CLOSE_ROUNDS),flow/tcl/eco.tcl))

# A round's whole route can time worse than the one it repaired, so the best timed route goes on
TILE_CLOSE_LOGS = $(TILE_BACKEND)/orfs/logs/asap7/cta_tile/base
closed: close
	$(call stage,closed,$(TILE_BACKEND)/close.odb scripts/close_pick.py,$(TILE_BACKEND)/closed.odb,\
	$(PYTHON_EXE) scripts/close_pick.py --build $(TILE_BACKEND) --target closed \
	    --logs $$(ls $(TILE_CLOSE_LOGS)/7_close_eco.log $(TILE_CLOSE_LOGS)/7_close_close_*.log 2>/dev/null))

final: closed
	$(call stage,final,$(TILE_BACKEND)/closed.odb flow/tcl/final.tcl $(TILE_BACKEND_TCL),$(TILE_BACKEND)/final.odb,\
	$(TILE_BACKEND_ENV) $(TILE_BACKEND_ORFS) run RUN_SCRIPT=flow/tcl/final.tcl RUN_LOG_NAME_STEM=8_final)

# The .lyt names its LEFs relative to the DEF's folder, or the stream loses its vias with only a warning.
# fakeram_256x64 ships no GDS, so its cell stays empty and sign-off takes it as a black box.
gds: final
	$(call stage,gds,$(TILE_BACKEND)/final.def $(TILE_LEVEL)/backend.mk $(KIT)/.digest,$(TILE_BACKEND)/final.gds,\
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(TILE_BACKEND)/klayout.lyt --reference-dir $(TILE_BACKEND) --lef-files \
	    $(call tile_flow_variable,TECH_LEF) $(call tile_flow_variable,SC_LEF) $(call tile_flow_variable,ADDITIONAL_LEFS) && \
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=cta_tile -rd in_def=$(TILE_BACKEND)/final.def \
	    -rd in_files="$(call tile_flow_variable,GDS_FILES)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(TILE_BACKEND)/klayout.lyt -rd out_file=$(TILE_BACKEND)/final.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_BACKEND)/gds.log)

# The final tile in an offscreen GUI session, reduced for the run record
picture: final
	PICTURE_ODB=$(TILE_BACKEND)/final.odb PICTURE_PNG=$(TILE_BACKEND)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash scripts/layout_picture.tcl > $(TILE_BACKEND)/picture.log 2>&1
	convert $(TILE_BACKEND)/final.png -resize 480x -colors 32 runs/cta_tile_routed.png

# FEED POINTS
# The [power] sources of signoff/cta_tile.toml, written where the top's M6 straps cross the tile's M5 straps
TILE_SOURCES ?= $(TILE)/power_sources.toml
TILE_SOURCES_RUN = openroad -exit -no_init -no_splash -threads 1 $(TILE_LEVEL)/sources.tcl

sources: pdn cta-pdn
	$(call stage,sources,$(TILE)/pdn.odb $(CTA)/pdn.odb $(TILE_LEVEL)/sources.tcl,$(TILE_SOURCES),\
	TOP_DB=$(CTA)/pdn.odb TILE_DB=$(TILE)/pdn.odb SOURCES=$(TILE_SOURCES) $(TILE_SOURCES_RUN) \
	    | tee $(basename $(TILE_SOURCES)).log)
	@first=$$(head -1 $(TILE_SOURCES)); \
	awk -v first="$$first" '$$0 == first {on = 1} on && /^$$/ {exit} on' signoff/cta_tile.toml \
	    | diff -q - $(TILE_SOURCES) > /dev/null || echo "sources: signoff/cta_tile.toml differs from $(TILE_SOURCES)"

# The top's floorplan has no supply nets yet, so the generator must stop on it
sources-case: cta-floorplan pdn
	! TOP_DB=$(CTA)/floorplan.odb TILE_DB=$(TILE)/pdn.odb SOURCES=$(basename $(TILE_SOURCES))_case.toml \
	    $(TILE_SOURCES_RUN) | tee $(basename $(TILE_SOURCES))_case.log
	grep -q "sources: FAIL .* has no net VDD" $(basename $(TILE_SOURCES))_case.log
	test ! -e $(basename $(TILE_SOURCES))_case.toml
