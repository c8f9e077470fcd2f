SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 6
export FLOW_HOME PYTHON_EXE NUM_CORES

KIT := build/kit/asap7
TILE := build/cta_tile
TILE_LEVEL := flow/cta_tile
TILE_RTL = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/cta_tile.json'))['files']))")
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_LEVEL)/config.mk \
	PLATFORM_DIR=$(KIT) WORK_HOME=$(TILE)/orfs FLOW_VARIANT=base
TILE_STAGE_ENV = FLOW_LEVEL_DIR=$(TILE_LEVEL) LEVEL_BUILD=$(TILE)

# A stage reruns only when the content of its inputs changes: their hash is its stamp.
# stage NAME, INPUT FILES, OUTPUT FILE, RECIPE
define stage
	@mkdir -p $(dir $(3))
	@digest=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [[ -e $(3) && -s $(3).stamp && "$$(cat $(3).stamp)" == "$$digest" ]]; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    rm -f $(3).stamp; \
	    $(4); \
	    test -e $(3); \
	    echo "$$digest" > $(3).stamp; \
	fi
endef

.PHONY: kit synth floorplan pdn scan place abstract abstract-lef abstract-SS abstract-TT abstract-FF \
	abstract-final abstract-final-lef abstract-final-SS abstract-final-TT abstract-final-FF abstract-final-gds \
	check-withdrawn check-floorplan check-flow check-flow-case early ci check-withdrawn-case check-floorplan-case function-cta_tile function-cta ci-tile ci-top \
	cta-early-synth clean-tile

# KIT
kit:
	$(PYTHON_EXE) scripts/kit_setup.py --target $(KIT)

# TILE STAGES
TILE_FLOW_TCL = flow/tcl/load.tcl $(TILE_LEVEL)/settings.tcl $(TILE_LEVEL)/config.mk $(KIT)/.digest

synth: kit
	$(call stage,synth,$(TILE_RTL) $(TILE_LEVEL)/config.mk constraints/cta_tile.sdc $(KIT)/.digest,$(TILE)/synth.v,\
	rm -rf $(TILE)/orfs && \
	$(TILE_ORFS) $(TILE)/orfs/results/asap7/cta_tile/base/1_2_yosys.v && \
	cp $(TILE)/orfs/results/asap7/cta_tile/base/1_2_yosys.v $(TILE)/synth.v && \
	cp $(TILE)/orfs/reports/asap7/cta_tile/base/synth_stat.txt $(TILE)/synth_stat.txt)
	$(PYTHON_EXE) scripts/check_withdrawn.py --kit $(KIT) $(TILE)/synth.v

floorplan: synth
	$(call stage,floorplan,$(TILE)/synth.v flow/tcl/floorplan.tcl flow/tcl/scan_swap.tcl $(TILE_LEVEL)/macros.tcl $(TILE_LEVEL)/pins.tcl \
	$(TILE_FLOW_TCL),$(TILE)/floorplan.odb,\
	$(TILE_STAGE_ENV) $(TILE_ORFS) run RUN_SCRIPT=flow/tcl/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan)

pdn: floorplan
	$(call stage,pdn,$(TILE)/floorplan.odb flow/tcl/pdn.tcl $(TILE_LEVEL)/pdn.tcl $(TILE_FLOW_TCL),$(TILE)/pdn.odb,\
	$(TILE_STAGE_ENV) $(TILE_ORFS) run RUN_SCRIPT=flow/tcl/pdn.tcl RUN_LOG_NAME_STEM=3_pdn)

scan: pdn
	$(call stage,scan,$(TILE)/pdn.odb flow/tcl/scan.tcl flow/tcl/scan_nets.tcl $(TILE_FLOW_TCL),$(TILE)/scan.odb,\
	$(TILE_STAGE_ENV) $(TILE_ORFS) run RUN_SCRIPT=flow/tcl/scan.tcl RUN_LOG_NAME_STEM=4_scan)

place: scan
	$(call stage,place,$(TILE)/scan.odb flow/tcl/place.tcl $(TILE_LEVEL)/fences.tcl constraints/cta_tile.sdc $(TILE_FLOW_TCL),$(TILE)/placed.odb,\
	$(TILE_STAGE_ENV) $(TILE_ORFS) run RUN_SCRIPT=flow/tcl/place.tcl RUN_LOG_NAME_STEM=5_place)

# TILE ABSTRACT
# One openroad session a view, so that each Liberty view has its corner alone (make -j3 abstract runs them together)
TILE_ABSTRACT_SOURCE ?= placed
TILE_ABSTRACT_SPEF ?=
TILE_ABSTRACT := $(TILE)/abstract
TILE_LEF := $(TILE_ABSTRACT)/cta_tile.lef
TILE_LIB_SS := $(TILE_ABSTRACT)/cta_tile_SS.lib
TILE_LIB_TT := $(TILE_ABSTRACT)/cta_tile_TT.lib
TILE_LIB_FF := $(TILE_ABSTRACT)/cta_tile_FF.lib
TILE_KIT_CORNER_SS := WC
TILE_KIT_CORNER_TT := TC
TILE_KIT_CORNER_FF := BC
TILE_ABSTRACT_INPUTS = $(TILE)/$(TILE_ABSTRACT_SOURCE).odb flow/tcl/abstract.tcl $(TILE_FLOW_TCL)
TILE_ABSTRACT_RUN = $(TILE_STAGE_ENV) ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	$(if $(TILE_ABSTRACT_SPEF),ABSTRACT_SPEF=$(TILE_ABSTRACT_SPEF)) $(TILE_ORFS) run RUN_SCRIPT=flow/tcl/abstract.tcl NUM_CORES=1

abstract: abstract-lef abstract-SS abstract-TT abstract-FF

abstract-lef: place
	$(call stage,abstract-lef,$(TILE_ABSTRACT_INPUTS),$(TILE_LEF),\
	ABSTRACT_VIEW=lef $(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=6_abstract_lef)

# The corner's libraries are named in the kit's own variables, which the flow's make expands
abstract-SS abstract-TT abstract-FF: abstract-%: place
	$(call stage,abstract-$*,$(TILE_ABSTRACT_INPUTS) $(TILE_ABSTRACT_SPEF) constraints/cta_tile.sdc,$(TILE_LIB_$*),\
	ABSTRACT_VIEW=$* $(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=6_abstract_$* CORNERS=$* \
	'$*_LIB_FILES=$$($(TILE_KIT_CORNER_$*)_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)')

# Routed views from the final database and its extracted parasitics, with the GDS for the top's merge
TILE_FINAL_ABSTRACT_INPUTS = $(TILE_BACKEND)/final.odb $(TILE_BACKEND)/final.spef flow/tcl/abstract.tcl $(TILE_FLOW_TCL)
TILE_FINAL_ABSTRACT_RUN = $(TILE_BACKEND_ENV) ABSTRACT_SOURCE=final ABSTRACT_SPEF=$(TILE_BACKEND)/final.spef \
	$(TILE_BACKEND_ORFS) run RUN_SCRIPT=flow/tcl/abstract.tcl NUM_CORES=1

abstract-final: abstract-final-lef abstract-final-SS abstract-final-TT abstract-final-FF abstract-final-gds

abstract-final-lef: final
	$(call stage,abstract-final-lef,$(TILE_FINAL_ABSTRACT_INPUTS),$(TILE_BACKEND)/abstract/cta_tile.lef,\
	ABSTRACT_VIEW=lef $(TILE_FINAL_ABSTRACT_RUN) RUN_LOG_NAME_STEM=9_abstract_lef)

abstract-final-SS abstract-final-TT abstract-final-FF: abstract-final-%: final
	$(call stage,abstract-final-$*,$(TILE_FINAL_ABSTRACT_INPUTS) constraints/cta_tile.sdc,\
	$(TILE_BACKEND)/abstract/cta_tile_$*.lib,\
	ABSTRACT_VIEW=$* $(TILE_FINAL_ABSTRACT_RUN) RUN_LOG_NAME_STEM=9_abstract_$* CORNERS=$* \
	'$*_LIB_FILES=$$($(TILE_KIT_CORNER_$*)_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)')

abstract-final-gds: gds
	$(call stage,abstract-final-gds,$(TILE_BACKEND)/final.gds,$(TILE_BACKEND)/abstract/cta_tile.gds,\
	cp $(TILE_BACKEND)/final.gds $(TILE_BACKEND)/abstract/cta_tile.gds)

# CHECKS
check-withdrawn: place
	$(PYTHON_EXE) scripts/check_withdrawn.py --kit $(KIT) $(TILE)/synth.v $(TILE)/placed.v

check-floorplan: place
	$(TILE_STAGE_ENV) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl | tee $(TILE)/check_floorplan.log

early: place
	signoff run signoff/cta_tile.toml --early $(TILE)/placed.odb --out $(TILE)/early -j $(NUM_CORES)

# The placed tile holds no constraint that matches nothing, no unconstrained endpoint, no illegal macro and no
# unconnected supply
check-flow: place
	$(TILE_STAGE_ENV) $(TILE_ORFS) run RUN_SCRIPT=flow/tcl/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

check-flow-case: place
	$(TILE_STAGE_ENV) openroad -exit -no_init -no_splash tests/cases/flow_bad.tcl > $(TILE)/flow_bad.log
	! $(TILE_STAGE_ENV) CHECK_STAGE=flow_bad CHECK_SDC=tests/cases/flow_bad.sdc $(TILE_ORFS) run \
	    RUN_SCRIPT=flow/tcl/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_case > $(TILE)/flow_case.log 2>&1
	for item in unmatched unconstrained macros supplies; do \
	    grep -q "FAIL $$item:" $(TILE)/flow_case.log || { echo "check_flow missed the bad $$item"; exit 1; }; \
	done

# A check that passes a bad input is broken, so each bad case must fail with its own message
check-withdrawn-case: kit
	mkdir -p $(TILE)
	! $(PYTHON_EXE) scripts/check_withdrawn.py --kit $(KIT) tests/cases/withdrawn_bad.v | tee $(TILE)/withdrawn_case.log
	grep -q "u_sram is a withdrawn fakeram_256x128" $(TILE)/withdrawn_case.log

check-floorplan-case: place
	$(TILE_STAGE_ENV) openroad -exit -no_init -no_splash tests/cases/floorplan_bad.tcl > $(TILE)/floorplan_bad.log
	! $(TILE_STAGE_ENV) FLOORPLAN_ODB=$(TILE)/floorplan_bad.odb PLACED_ODB=$(TILE)/floorplan_bad.odb openroad -exit \
	    -no_init -no_splash scripts/check_floorplan.tcl | tee $(TILE)/floorplan_case.log
	for item in outline orientation macros keep-outs pins scan layers; do \
	    grep -q "FAIL $$item:" $(TILE)/floorplan_case.log || { echo "check_floorplan missed the bad $$item"; exit 1; }; \
	done

# FUNCTION
# Lock, design, testbench, mutants and coverage at each level, each run in its own folder
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

function-cta_tile function-cta: function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out build/signoff/function_$* -j $(FUNCTION_JOBS)

FUNCTION_JOBS ?= 4

# CI
# The tile runs through placement with its own checks; the top is held to its constraints on its synthesized netlist
ci-tile: check-withdrawn-case check-withdrawn check-macro-inputs check-macro-inputs-case check-floorplan check-floorplan-case \
	check-flow check-flow-case early

ci-top: cta-check-withdrawn cta-early-synth cta-early cta-check-floorplan cta-check-floorplan-case cta-check-reset-paths \
	cta-check-reset-paths-case

cta-early-synth: cta-synth abstract-TT
	signoff run signoff/cta.toml --early $(CTA)/synth.v --out $(CTA)/early_synth -j $(NUM_CORES)

ci: function-cta_tile function-cta ci-tile ci-top xcheck xcheck-case scan-shift-cta_tile scan-shift-case \
	check-targets-cta_tile check-targets-case eco-parasitics-case

clean-tile:
	rm -rf $(TILE)

# TILE BACKEND
include flow/cta_tile/backend.mk

# TOP LEVEL
include flow/cta/cta.mk

# OWN CHECKS
include flow/checks.mk
include flow/handoff.mk
include flow/rebanking.mk
