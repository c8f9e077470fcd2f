# REBANKING NOTE
# Reads the tile's built database as it stands and builds nothing, so a missing database or netlist fails here.
# make rebanking REBANKING_SOURCE=placed times the placed tile on estimated parasitics, with ideal clocks.
REBANKING := build/rebanking
REBANKING_SOURCE ?= final
REBANKING_BUILD_final = $(TILE_BACKEND)
REBANKING_BUILD_placed = $(TILE)
REBANKING_TABLE_final = runs/rebanking_table.rst
REBANKING_TABLE_placed = $(REBANKING)/placed_table.rst
REBANKING_THREADS ?= 2
REBANKING_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_LEVEL)/config.mk \
	PLATFORM_DIR=$(KIT) WORK_HOME=$(REBANKING)/orfs FLOW_VARIANT=base NUM_CORES=$(REBANKING_THREADS) CORNERS=slow

# Every netlist of both levels, each judged alone
REBANKING_TILE_NETLISTS = $(TILE)/synth.v $(TILE)/placed.v $(TILE_BACKEND)/final.v
REBANKING_TOP_NETLISTS = $(CTA)/synth.v $(CTA)/placed.v $(CTA)/final.v

.PHONY: rebanking

rebanking:
	mkdir -p $(REBANKING)
	FLOW_LEVEL_DIR=$(TILE_LEVEL) LEVEL_BUILD=$(REBANKING_BUILD_$(REBANKING_SOURCE)) \
	    REBANKING_SOURCE=$(REBANKING_SOURCE) REBANKING_OUT=$(REBANKING)/$(REBANKING_SOURCE) \
	    $(REBANKING_ORFS) run RUN_SCRIPT=scripts/rebanking.tcl RUN_LOG_NAME_STEM=rebanking_$(REBANKING_SOURCE)
	$(PYTHON_EXE) scripts/rebanking.py --banks $(REBANKING)/$(REBANKING_SOURCE)/banks.tsv \
	    --database $(REBANKING_BUILD_$(REBANKING_SOURCE))/$(REBANKING_SOURCE).odb \
	    $(if $(filter final,$(REBANKING_SOURCE)),--spef $(TILE_BACKEND)/final.spef) --kit $(KIT) \
	    --tile-lef $(CTA_TILE_VIEWS)/cta_tile.lef --tile $(REBANKING_TILE_NETLISTS) --top $(REBANKING_TOP_NETLISTS) \
	    --out $(REBANKING_TABLE_$(REBANKING_SOURCE))
