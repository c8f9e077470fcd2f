# HAND-OFF
# The views that chip integration takes of each level go to build/handoff/LEVEL with a manifest. They are written
# from the final databases, whose stages are made by their own targets and so are kept when their stamps hold. Each
# view is read back once by the tool that uses it: openroad for the LEF with the physical netlist, sta for each
# corner and mode, klayout for the stream.
HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SESSIONS := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(corner)-,$(HANDOFF_MODES)))
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 1
HANDOFF_STA = sta -exit -no_init -no_splash -threads 1

# The top is built on the routed tile's views, as for sign-off
HANDOFF_TILE_VIEWS := $(TILE_BACKEND)/abstract
HANDOFF_TILE_BUILD ?= final gds abstract-final
HANDOFF_TOP_BUILD ?= cta-final cta-gds

HANDOFF_DB_cta_tile = $(TILE_BACKEND)/final.odb
HANDOFF_DB_cta = $(CTA)/final.odb
HANDOFF_TARGET_cta_tile := handoff-cta_tile
HANDOFF_TARGET_cta := handoff-cta

# KIT VIEWS
# As the flow's make names them. The top adds the tile's own views from its hand-off.
HANDOFF_KIT_LEFS = $(call tile_flow_variable,TECH_LEF) $(call tile_flow_variable,SC_LEF) \
	$(call tile_flow_variable,ADDITIONAL_LEFS)
handoff_kit_liberty = $(call tile_flow_variable,$(TILE_KIT_CORNER_$(1))_NLDM_LIB_FILES) \
	$(call tile_flow_variable,ADDITIONAL_LIBS)
HANDOFF_MACRO_LEFS_cta_tile :=
HANDOFF_MACRO_LEFS_cta := $(HANDOFF)/cta_tile/cta_tile.lef
handoff_macro_liberty_cta_tile :=
handoff_macro_liberty_cta = $(HANDOFF)/cta_tile/cta_tile_$(1).lib

# SESSIONS
# handoff_views LEVEL, VIEW
handoff_views = HANDOFF_VIEW=$(2) HANDOFF_DESIGN=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_DB=$(HANDOFF_DB_$(1)) \
	HANDOFF_RULES=$(call tile_flow_variable,RCX_RULES) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl \
	> $(HANDOFF_LOGS)/$(1)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)/$(2).log; exit 1; }

# handoff_layout LEVEL, VIEWS FOLDER, OUT
handoff_layout = HANDOFF_READ=layout HANDOFF_DESIGN=$(1) HANDOFF_DIR=$(2) HANDOFF_OUT=$(3) \
	HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(HANDOFF_MACRO_LEFS_$(1))" $(HANDOFF_OPENROAD) scripts/handoff_readback.tcl

# The repository's SDC in one mode on every corner at once, written back resolved with the slacks that it gives
# handoff_sdc LEVEL, MODE
handoff_figures = $(HANDOFF_LOGS)/$(strip $(1))/sdc_$(strip $(2)).figures
handoff_sdc = HANDOFF_SDC=constraints/$(1).sdc HANDOFF_FIGURES=$(call handoff_figures,$(1),$(2)) \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),\
	    HANDOFF_LIBERTY_$(corner)="$(call handoff_kit_liberty,$(corner)) $(call handoff_macro_liberty_$(1),$(corner))") \
	$(call handoff_views,$(1),sdc_$(2))

# handoff_timing LEVEL, CORNER, MODE, VIEWS FOLDER, OUT
handoff_timing = HANDOFF_READ=timing HANDOFF_DESIGN=$(strip $(1)) HANDOFF_CORNER=$(strip $(2)) \
	HANDOFF_MODE=$(strip $(3)) HANDOFF_DIR=$(strip $(4)) HANDOFF_OUT=$(strip $(5)) \
	HANDOFF_FIGURES=$(call handoff_figures,$(1),$(3)) \
	HANDOFF_LIBERTY="$(call handoff_kit_liberty,$(strip $(2))) $(call handoff_macro_liberty_$(strip $(1)),$(strip $(2)))" \
	$(HANDOFF_STA) scripts/handoff_readback.tcl

# handoff_gds LEVEL, VIEWS FOLDER
handoff_gds = $(PYTHON_EXE) scripts/handoff_gds.py --gds $(2)/$(1).gds --lef $(2)/$(1).lef --design $(1) \
	--allow-empty fakeram_256x64

# A read-back passes when its session exits cleanly and ends on PASS. Its verdicts are shown either way.
# handoff_read LOG, COMMAND
define handoff_read
	@mkdir -p $(dir $(1))
	@status=0; $(2) > $(1) 2>&1 || status=$$?; \
	grep -h "^handoff: .*\(PASS\|FAIL\)" $(1) || true; \
	if [[ $$status -ne 0 ]] || ! tail -1 $(1) | grep -q ": PASS$$"; then \
	    echo "handoff: read-back failed, log in $(1)"; exit 1; \
	fi
endef

# handoff_start LEVEL
handoff_start = rm -rf $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1) $(HANDOFF)/orfs/$(1) && \
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1)

HANDOFF_LEVELS := cta_tile cta
HANDOFF_NETLISTS := $(addprefix handoff-netlist-,$(HANDOFF_LEVELS))
HANDOFF_SPEF_cta_tile := $(addprefix handoff-spef-cta_tile-,$(HANDOFF_CORNERS))
HANDOFF_SPEF_cta := $(addprefix handoff-spef-cta-,$(HANDOFF_CORNERS))
HANDOFF_LIBERTY_cta := $(addprefix handoff-liberty-cta-,$(HANDOFF_CORNERS))
HANDOFF_SDC_cta_tile := $(addprefix handoff-sdc-cta_tile-,$(HANDOFF_MODES))
HANDOFF_SDC_cta := $(addprefix handoff-sdc-cta-,$(HANDOFF_MODES))
HANDOFF_TIMING_cta_tile := $(addprefix handoff-timing-cta_tile-,$(HANDOFF_SESSIONS))
HANDOFF_TIMING_cta := $(addprefix handoff-timing-cta-,$(HANDOFF_SESSIONS))
HANDOFF_READS_cta_tile := handoff-layout-cta_tile handoff-gds-cta_tile $(HANDOFF_TIMING_cta_tile)
HANDOFF_READS_cta := handoff-layout-cta handoff-gds-cta $(HANDOFF_TIMING_cta)

.PHONY: handoff handoff-cta_tile handoff-cta handoff-top handoff-top-alone handoff-case \
	$(addprefix handoff-start-,$(HANDOFF_LEVELS)) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF_cta_tile) $(HANDOFF_SPEF_cta) \
	handoff-lef-cta $(HANDOFF_LIBERTY_cta) $(HANDOFF_SDC_cta_tile) $(HANDOFF_SDC_cta) $(HANDOFF_READS_cta_tile) \
	$(HANDOFF_READS_cta)

handoff: handoff-cta_tile handoff-cta

# TILE
# The routed abstract and the stream come as the flow wrote them
handoff-start-cta_tile: $(HANDOFF_TILE_BUILD)
	$(call handoff_start,cta_tile)
	cp $(TILE_BACKEND)/final.gds $(HANDOFF)/cta_tile/cta_tile.gds
	cp $(HANDOFF_TILE_VIEWS)/cta_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/cta_tile_$(corner).lib) \
	    $(HANDOFF)/cta_tile/

handoff-cta_tile: $(HANDOFF_READS_cta_tile)
	$(PYTHON_EXE) scripts/handoff_manifest.py --dir $(HANDOFF)/cta_tile \
	    --entry cta_tile.gds gds $(TILE_BACKEND)/final.gds klayout \
	    --entry cta_tile.lef abstract-final-lef $(HANDOFF_TILE_VIEWS)/cta_tile.lef openroad \
	    $(foreach corner,$(HANDOFF_CORNERS),--entry cta_tile_$(corner).lib abstract-final-$(corner) \
	        $(HANDOFF_TILE_VIEWS)/cta_tile_$(corner).lib "sta $(corner) func") \
	    $(call handoff_manifest_common,cta_tile,final)

# TOP
# handoff-top is made inside handoff-cta, which names the routed tile's views. Made alone it would take the placed
# tile's and build the top again from synthesis, so it stops instead.
handoff-cta: handoff-cta_tile
	$(MAKE) --no-print-directory CTA_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) CTA_TILE_TARGETS= handoff-top

handoff-top-alone:
	@echo "handoff: make handoff-cta, which builds the top on $(HANDOFF_TILE_VIEWS), not on $(CTA_TILE_VIEWS)"
	@exit 1

handoff-start-cta: $(if $(filter $(HANDOFF_TILE_VIEWS),$(CTA_TILE_VIEWS)),$(HANDOFF_TOP_BUILD),handoff-top-alone)
	$(call handoff_start,cta)
	cp $(CTA)/final.gds $(HANDOFF)/cta/cta.gds

# The top's abstract as the tile's, one openroad session a view, from its final database and its hand-off parasitics
HANDOFF_TOP_ABSTRACT = $(CTA_STAGE_ENV) HANDOFF_DIR=$(HANDOFF)/cta $(CTA_ORFS) WORK_HOME=$(HANDOFF)/orfs/cta NUM_CORES=1 \
	run RUN_SCRIPT=scripts/handoff_abstract.tcl

handoff-lef-cta: handoff-start-cta
	HANDOFF_VIEW=lef $(HANDOFF_TOP_ABSTRACT) RUN_LOG_NAME_STEM=handoff_lef > $(HANDOFF_LOGS)/cta/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/cta/lef.log; exit 1; }

$(HANDOFF_LIBERTY_cta): handoff-liberty-cta-%: handoff-spef-cta-%
	HANDOFF_VIEW=$* $(HANDOFF_TOP_ABSTRACT) RUN_LOG_NAME_STEM=handoff_$* CORNERS=$* \
	    '$*_LIB_FILES=$$($(TILE_KIT_CORNER_$*)_NLDM_LIB_FILES) $(HANDOFF)/cta_tile/cta_tile_$*.lib $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib' \
	    > $(HANDOFF_LOGS)/cta/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/cta/liberty_$*.log; exit 1; }

handoff-top: $(HANDOFF_READS_cta)
	$(PYTHON_EXE) scripts/handoff_manifest.py --dir $(HANDOFF)/cta \
	    --entry cta.gds cta-gds $(CTA)/final.gds klayout \
	    --entry cta.lef handoff-cta "$(CTA)/final.odb (cta-final)" openroad \
	    $(foreach corner,$(HANDOFF_CORNERS),--entry cta_$(corner).lib handoff-cta \
	        "$(CTA)/final.odb (cta-final) and cta_$(corner).spef" "sta $(corner) func") \
	    $(call handoff_manifest_common,cta,cta-final)

# NETLISTS, PARASITICS AND CONSTRAINTS
# Both netlists, each corner's parasitics and each mode's SDC, written from the final database in sessions of their
# own. The SDC is written on the parasitics, which place the register that the port budgets count from.
handoff-netlist-cta_tile $(HANDOFF_SPEF_cta_tile): handoff-start-cta_tile
handoff-netlist-cta $(HANDOFF_SPEF_cta): handoff-start-cta

$(HANDOFF_NETLISTS): handoff-netlist-%:
	$(call handoff_views,$*,netlist)

$(HANDOFF_SPEF_cta_tile) $(HANDOFF_SPEF_cta): handoff-spef-%:
	$(call handoff_views,$(word 1,$(subst -, ,$*)),spef_$(word 2,$(subst -, ,$*)))

$(HANDOFF_SDC_cta_tile): $(HANDOFF_SPEF_cta_tile)
$(HANDOFF_SDC_cta): $(HANDOFF_SPEF_cta)
$(HANDOFF_SDC_cta_tile) $(HANDOFF_SDC_cta): handoff-sdc-%:
	$(call handoff_sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# handoff_manifest_common LEVEL, STAGE OF THE FINAL DATABASE
handoff_manifest_common = \
	--entry $(1).v $(HANDOFF_TARGET_$(1)) "$(HANDOFF_DB_$(1)) ($(2))" "sta each corner and mode" \
	--entry $(1)_physical.v $(HANDOFF_TARGET_$(1)) "$(HANDOFF_DB_$(1)) ($(2))" openroad \
	$(foreach corner,$(HANDOFF_CORNERS),--entry $(1)_$(corner).spef $(HANDOFF_TARGET_$(1)) \
	    "$(HANDOFF_DB_$(1)) ($(2)) and the kit's extraction rules" "sta $(corner) func and shift") \
	$(foreach mode,$(HANDOFF_MODES),--entry $(1)_$(mode).sdc $(HANDOFF_TARGET_$(1)) \
	    "constraints/$(1).sdc on $(HANDOFF_DB_$(1)) ($(2)) and its SPEF" "sta $(mode) at each corner")

# READ-BACK
handoff-layout-cta_tile: handoff-netlist-cta_tile
handoff-layout-cta: handoff-netlist-cta handoff-lef-cta
handoff-layout-cta_tile handoff-layout-cta: handoff-layout-%:
	$(call handoff_read,$(HANDOFF_LOGS)/$*/read_layout.log,\
	    $(call handoff_layout,$*,$(HANDOFF)/$*,$(HANDOFF_LOGS)/$*/read_layout))

handoff-gds-cta_tile: handoff-start-cta_tile
handoff-gds-cta: handoff-lef-cta
handoff-gds-cta_tile handoff-gds-cta: handoff-gds-%:
	$(call handoff_read,$(HANDOFF_LOGS)/$*/read_gds.log,$(call handoff_gds,$*,$(HANDOFF)/$*))

# A timing session's stem is LEVEL-CORNER-MODE
handoff_word = $(word $(1),$(subst -, ,$(2)))
handoff_session = $(HANDOFF_LOGS)/$(call handoff_word,1,$(1))/read_$(call handoff_word,2,$(1))_$(call handoff_word,3,$(1))
handoff_timing_session = $(call handoff_timing,$(call handoff_word,1,$(1)),$(call handoff_word,2,$(1)),\
	$(call handoff_word,3,$(1)),$(HANDOFF)/$(call handoff_word,1,$(1)),$(call handoff_session,$(1)))

$(HANDOFF_TIMING_cta_tile): handoff-netlist-cta_tile $(HANDOFF_SPEF_cta_tile) $(HANDOFF_SDC_cta_tile)
$(HANDOFF_TIMING_cta): handoff-netlist-cta $(HANDOFF_SPEF_cta) $(HANDOFF_SDC_cta) $(HANDOFF_LIBERTY_cta)
$(HANDOFF_TIMING_cta_tile) $(HANDOFF_TIMING_cta): handoff-timing-%:
	$(call handoff_read,$(call handoff_session,$*).log,$(call handoff_timing_session,$*))

# BAD INPUTS
# The tile's views with one net taken out of the SS parasitics, one pin taken out of the LEF, whose width is also cut,
# and three faults in the func constraints: a port that the tile lacks, a source line for sign-off's procedures and
# one output's delay 10 ps off. The constraints are read once more at TT, whose parasitics are intact, so that the
# timing there differs through the constraints alone. Each read-back must fail on its own items.
HANDOFF_CASE := $(HANDOFF)/case

handoff-case: handoff-cta_tile
	rm -rf $(HANDOFF_CASE) $(HANDOFF_LOGS)/case
	mkdir -p $(HANDOFF_CASE) $(HANDOFF_LOGS)/case
	ln -s ../cta_tile/cta_tile.v ../cta_tile/cta_tile_physical.v ../cta_tile/cta_tile.gds ../cta_tile/cta_tile_SS.lib \
	    ../cta_tile/cta_tile_TT.lib ../cta_tile/cta_tile_TT.spef $(HANDOFF_CASE)/
	sed -f tests/cases/handoff_spef_net_removed.sed $(HANDOFF)/cta_tile/cta_tile_SS.spef > $(HANDOFF_CASE)/cta_tile_SS.spef
	sed -f tests/cases/handoff_sdc_port_missing.sed -f tests/cases/handoff_sdc_sources.sed \
	    -f tests/cases/handoff_sdc_budget_changed.sed $(HANDOFF)/cta_tile/cta_tile_func.sdc \
	    > $(HANDOFF_CASE)/cta_tile_func.sdc
	sed -f tests/cases/handoff_lef_pin_removed.sed $(HANDOFF)/cta_tile/cta_tile.lef > $(HANDOFF_CASE)/cta_tile.lef
	for view in cta_tile_SS.spef cta_tile_func.sdc cta_tile.lef; do \
	    ! cmp -s $(HANDOFF)/cta_tile/$$view $(HANDOFF_CASE)/$$view || { echo "handoff-case: $$view unchanged"; exit 1; }; \
	done
	! $(call handoff_timing,cta_tile,SS,func,$(HANDOFF_CASE),$(HANDOFF_LOGS)/case/timing) \
	    > $(HANDOFF_LOGS)/case/timing.log 2>&1
	! $(call handoff_timing,cta_tile,TT,func,$(HANDOFF_CASE),$(HANDOFF_LOGS)/case/sdc) > $(HANDOFF_LOGS)/case/sdc.log 2>&1
	! $(call handoff_layout,cta_tile,$(HANDOFF_CASE),$(HANDOFF_LOGS)/case/layout) > $(HANDOFF_LOGS)/case/layout.log 2>&1
	! $(call handoff_gds,cta_tile,$(HANDOFF_CASE)) > $(HANDOFF_LOGS)/case/gds.log 2>&1
	grep -h "FAIL" $(addprefix $(HANDOFF_LOGS)/case/,timing.log sdc.log layout.log gds.log)
	grep -q "port 'scan_enable' not found" $(HANDOFF_LOGS)/case/timing.log
	for item in timing:inputs timing:annotation sdc:sdc_text sdc:sdc_sourced sdc:sdc_timing layout:pins gds:outline; do \
	    grep -q "FAIL $${item#*:}:" $(HANDOFF_LOGS)/case/$${item%%:*}.log \
	        || { echo "handoff-case: the $${item%%:*} read-back missed the bad $${item#*:}"; exit 1; }; \
	done
