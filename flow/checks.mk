OWN_CHECKS := build/own_checks
TARGETS_ENV = KIT=$(KIT) PYTHON_EXE=$(PYTHON_EXE)
OWN_OPENROAD = openroad -exit -no_init -no_splash

.PHONY: check-macro-inputs check-macro-inputs-case cta-check-reset-paths cta-check-reset-paths-case eco-parasitics-case xcheck xcheck-case scan-shift-cta_tile scan-shift-cta scan-shift-case check-targets-cta_tile check-targets-case \
	flat-timing flat-timing-case

# FOUR-STATE RESET RUN
xcheck:
	$(PYTHON_EXE) scripts/xcheck.py --out $(OWN_CHECKS)/xcheck

# One control flop of the tile drain loses its reset in a run-time copy of the RTL
xcheck-case:
	mkdir -p $(OWN_CHECKS)
	! $(PYTHON_EXE) scripts/xcheck.py --patch tests/cases/xcheck_no_reset.patch --out $(OWN_CHECKS)/xcheck_case \
	    | tee $(OWN_CHECKS)/xcheck_case.log
	for level in cta cta_tile; do \
	    grep -q "xcheck: $$level: drain_valid unknown" $(OWN_CHECKS)/xcheck_case.log \
	        || { echo "xcheck missed the lost reset at $$level"; exit 1; }; \
	done

# SCAN SHIFT
scan-shift-cta_tile: place
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(TILE)/placed.v --top cta_tile --chains 8 --clock clk \
	    --out $(OWN_CHECKS)/scan_shift_cta_tile

# The top shifts through the netlists of both levels, each clock its own chains while the other stands still
scan-shift-cta: cta-place place
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(CTA)/placed.v --netlist $(TILE)/placed.v --top cta --chains 9 \
	    --clock clk --chain-clock 8=hclk --timeout 7200 --out $(OWN_CHECKS)/scan_shift_cta

# The final netlists carry the clock tree and the hold buffers, through which the chains must still shift
scan-shift-final-cta_tile: final
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(TILE_BACKEND)/final.v --top cta_tile --chains 8 --clock clk \
	    --out $(OWN_CHECKS)/scan_shift_final_cta_tile

scan-shift-final-cta: cta-final final
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(CTA)/final.v --netlist $(TILE_BACKEND)/final.v --top cta \
	    --chains 9 --clock clk --chain-clock 8=hclk --timeout 7200 --out $(OWN_CHECKS)/scan_shift_final_cta

# One scan input of the placed tile moves to scan_en in a copy of the netlist
scan-shift-case: place
	mkdir -p $(OWN_CHECKS)/scan_case
	sed -f tests/cases/scan_si_reconnected.sed $(TILE)/placed.v > $(OWN_CHECKS)/scan_case/placed.v
	! cmp -s $(TILE)/placed.v $(OWN_CHECKS)/scan_case/placed.v
	! $(PYTHON_EXE) scripts/scan_shift.py --netlist $(OWN_CHECKS)/scan_case/placed.v --top cta_tile --chains 8 \
	    --clock clk --out $(OWN_CHECKS)/scan_case | tee $(OWN_CHECKS)/scan_case.log
	grep -q "is fed from scan_en" $(OWN_CHECKS)/scan_case.log
	grep -q "bits wrong on clk" $(OWN_CHECKS)/scan_case.log

# TOP ECO PARASITICS
# The procedures that give the top's ECO its parasitics, on the placed tile: a good input must pass and a file that
# leaves the long nets out must stop the wire check
eco-parasitics-case: place
	$(TILE_STAGE_ENV) $(TILE_ORFS) run RUN_SCRIPT=tests/cases/eco_parasitics_case.tcl \
	    RUN_LOG_NAME_STEM=eco_parasitics_case 2>&1 | tee $(TILE)/eco_parasitics_case.log
	grep -q "^case: good input passed" $(TILE)/eco_parasitics_case.log
	grep -q "^case: bad input stopped: eco: long net .* has no wire" $(TILE)/eco_parasitics_case.log

# MACRO INPUTS OF THE TILE
# Paths from a macro's read word to the macros' address and enable pins, on the synthesized tile at SS: the budget is
# what layout may take from them. The seventh clean build's tile lost 83 ps on such a path from this netlist figure
# (+77.0 ps) to its sign-off (-6.1 ps), and the budget allows for more than twice that.
MACRO_INPUTS_BUDGET_PS ?= 200
macro_inputs = MACRO_INPUTS_LIBERTY="$(FLAT_LIBERTY_slow)" MACRO_INPUTS_NETLIST=$(TILE)/synth.v \
	MACRO_INPUTS_SDC=constraints/cta_tile.sdc MACRO_INPUTS_BUDGET=$(1) MACRO_INPUTS_OUT=$(2) \
	sta -exit -no_init -no_splash -threads 1 scripts/check_macro_inputs.tcl

check-macro-inputs: synth
	mkdir -p $(OWN_CHECKS)
	$(call macro_inputs,$(MACRO_INPUTS_BUDGET_PS),$(OWN_CHECKS)/macro_inputs) | tee $(OWN_CHECKS)/macro_inputs.log

# A budget beyond the clock period must fail
check-macro-inputs-case: synth
	mkdir -p $(OWN_CHECKS)
	! $(call macro_inputs,1000,$(OWN_CHECKS)/macro_inputs_case) | tee $(OWN_CHECKS)/macro_inputs_case.log
	grep -q "FAIL read_words:" $(OWN_CHECKS)/macro_inputs_case.log

# RESET PATHS OF THE TOP
# rst_n must be timed to the port gates and to the registers behind them, in the flow's reading of the constraints
# and in sign-off's, on the synthesized top and the tile's slow view
reset_paths = RESET_LIBERTY="$(FLAT_LIBERTY_slow) $(CTA_TILE_VIEWS)/cta_tile_SS.lib" RESET_NETLIST=$(CTA)/synth.v \
	RESET_SDC="$(2)" RESET_READING=$(1) RESET_OUT=$(3) sta -exit -no_init -no_splash -threads 1 \
	scripts/check_reset_paths.tcl
RESET_SDC_flow = constraints/cta.sdc $(CTA_LEVEL)/flow.sdc
RESET_SDC_signoff = constraints/cta.sdc

cta-check-reset-paths: cta-synth
	mkdir -p $(OWN_CHECKS)
	$(call reset_paths,flow,$(RESET_SDC_flow),$(OWN_CHECKS)/reset_paths_flow) | tee $(OWN_CHECKS)/reset_paths_flow.log
	$(call reset_paths,signoff,$(RESET_SDC_signoff),$(OWN_CHECKS)/reset_paths_signoff) \
	    | tee $(OWN_CHECKS)/reset_paths_signoff.log

# The constraints before the clear arc was timed: preset and clear arcs off, and in the flow a false path from rst_n
# to the outputs
RESET_SDC_case = tests/cases/reset_arcs_off.sdc tests/cases/reset_outputs_false.sdc
cta-check-reset-paths-case: cta-synth
	mkdir -p $(OWN_CHECKS)
	! $(call reset_paths,flow,$(RESET_SDC_flow) $(RESET_SDC_case),$(OWN_CHECKS)/reset_case_flow) \
	    | tee $(OWN_CHECKS)/reset_case_flow.log
	! $(call reset_paths,signoff,$(RESET_SDC_signoff) tests/cases/reset_arcs_off.sdc,$(OWN_CHECKS)/reset_case_signoff) \
	    | tee $(OWN_CHECKS)/reset_case_signoff.log
	grep -q "FAIL flow/fill_ready:" $(OWN_CHECKS)/reset_case_flow.log
	grep -q "FAIL flow/drain_valid:" $(OWN_CHECKS)/reset_case_flow.log
	grep -q "FAIL signoff/fill_ready:" $(OWN_CHECKS)/reset_case_signoff.log
	grep -q "FAIL signoff/u_fill_route:" $(OWN_CHECKS)/reset_case_signoff.log

# TARGETS
check-targets-cta_tile: place
	mkdir -p $(OWN_CHECKS)
	$(TARGETS_ENV) TARGETS_LEVEL=cta_tile TARGETS_DB=$(TILE)/placed.odb TARGETS_FLOORPLAN_DB=$(TILE)/floorplan.odb \
	    TARGETS_OUT=$(OWN_CHECKS)/targets_cta_tile $(OWN_OPENROAD) scripts/check_targets.tcl \
	    | tee $(OWN_CHECKS)/targets_cta_tile.log

# TARGETS OF THE FINAL DATABASES
# Limits by clock, in ps, as a Tcl dictionary (clk 100 hclk 400); with none given, those items fail
TARGETS_SKEW_MAX_PS_cta_tile ?= clk 100
TARGETS_INSERTION_MAX_PS_cta_tile ?= clk 400
TARGETS_SKEW_MAX_PS_cta ?= clk 100 hclk 100
TARGETS_INSERTION_MAX_PS_cta ?= clk 650 hclk 150
TARGETS_FINAL_DB_cta_tile = $(TILE_BACKEND)/final.odb
TARGETS_FINAL_DB_cta = $(CTA)/final.odb

# targets_final LEVEL, DATABASE, OUT
targets_final = $(TARGETS_ENV) TARGETS_LEVEL=$(1) TARGETS_DB=$(2) TARGETS_FLOORPLAN_DB=$(TARGETS_FLOORPLAN_$(1)) \
	TARGETS_NETLISTS="$(TARGETS_NETLISTS_$(1))" TARGETS_SDC=constraints/$(1).sdc TARGETS_SPEF=$(TARGETS_SPEF_$(1)) \
	TARGETS_LIBERTY_SLOW="$(TARGETS_LIBERTY_SLOW_$(1))" TARGETS_LIBERTY_FAST="$(TARGETS_LIBERTY_FAST_$(1))" \
	TARGETS_SKEW_MAX_PS="$(TARGETS_SKEW_MAX_PS_$(1))" TARGETS_INSERTION_MAX_PS="$(TARGETS_INSERTION_MAX_PS_$(1))" \
	TARGETS_WITHDRAWN_OPTIONS="$(TARGETS_WITHDRAWN_$(1))" \
	$(if $(TARGETS_DROP_REPORTS_$(1)),TARGETS_DROP_REPORTS="$(TARGETS_DROP_REPORTS_$(1))") TARGETS_OUT=$(3) \
	$(OWN_OPENROAD) -threads 1 scripts/check_targets.tcl

TARGETS_FLOORPLAN_cta_tile = $(TILE)/floorplan.odb
TARGETS_NETLISTS_cta_tile = $(TILE_BACKEND)/final.v
TARGETS_SPEF_cta_tile = $(TILE_BACKEND)/final.spef
TARGETS_LIBERTY_SLOW_cta_tile = $(FLAT_LIBERTY_slow)
TARGETS_LIBERTY_FAST_cta_tile = $(FLAT_LIBERTY_fast)

TARGETS_FLOORPLAN_cta = $(CTA)/floorplan.odb
TARGETS_NETLISTS_cta = $(CTA)/final.v
TARGETS_SPEF_cta = $(CTA)/final.spef
TARGETS_LIBERTY_SLOW_cta = $(FLAT_LIBERTY_slow) $(CTA_TILE_VIEWS)/cta_tile_SS.lib
TARGETS_LIBERTY_FAST_cta = $(FLAT_LIBERTY_fast) $(CTA_TILE_VIEWS)/cta_tile_FF.lib
TARGETS_WITHDRAWN_cta = --lef $(CTA_TILE_VIEWS)/cta_tile.lef
# Both levels' sign-off reports, tile first, whose static drops add on each rail
TARGETS_DROP_REPORTS_cta = $(SIGNOFF_OUT)/cta_tile/report.json $(SIGNOFF_OUT)/cta/report.json

.PHONY: check-targets-final-cta_tile check-targets-final-cta check-targets-final-case-cta_tile \
	check-targets-final-case-cta check-targets-drop-case

check-targets-final-cta_tile: final
check-targets-final-cta: cta-final
check-targets-final-cta_tile check-targets-final-cta: check-targets-final-%:
	mkdir -p $(OWN_CHECKS)
	$(call targets_final,$*,$(TARGETS_FINAL_DB_$*),$(OWN_CHECKS)/targets_final_$*) \
	    | tee $(OWN_CHECKS)/targets_final_$*.log

# The drop figures come from both sign-off runs, so make signoff judges the top's targets after them
signoff-part-targets-cta: signoff-part-signoff-cta_tile signoff-part-signoff-cta

# Two cells in three swapped to SLVT, and at the top one tile moved 4 um east, which widens the channel to its west
# beyond the limit
check-targets-final-case-cta_tile: final
check-targets-final-case-cta: cta-final
check-targets-final-case-cta_tile check-targets-final-case-cta: check-targets-final-case-%:
	mkdir -p $(OWN_CHECKS)
	TARGETS_SOURCE_DB=$(TARGETS_FINAL_DB_$*) TARGETS_BAD_DB=$(OWN_CHECKS)/targets_final_bad_$*.odb \
	    $(OWN_OPENROAD) tests/cases/targets_bad.tcl
	! $(call targets_final,$*,$(OWN_CHECKS)/targets_final_bad_$*.odb,$(OWN_CHECKS)/targets_final_case_$*) \
	    | tee $(OWN_CHECKS)/targets_final_case_$*.log
	for item in slvt $(if $(filter cta,$*),channels); do \
	    grep -q "FAIL $$item:" $(OWN_CHECKS)/targets_final_case_$*.log || { echo "check_targets missed the bad $$item"; exit 1; }; \
	done

# Two cells in three swapped to SLVT, judged as the top, which must also miss its tiles
check-targets-case: place
	mkdir -p $(OWN_CHECKS)
	TARGETS_SOURCE_DB=$(TILE)/placed.odb TARGETS_BAD_DB=$(OWN_CHECKS)/targets_bad.odb \
	    $(OWN_OPENROAD) tests/cases/targets_bad.tcl
	! $(TARGETS_ENV) TARGETS_LEVEL=cta TARGETS_DB=$(OWN_CHECKS)/targets_bad.odb \
	    TARGETS_FLOORPLAN_DB=$(TILE)/floorplan.odb TARGETS_OUT=$(OWN_CHECKS)/targets_case $(OWN_OPENROAD) \
	    scripts/check_targets.tcl | tee $(OWN_CHECKS)/targets_case.log
	for item in slvt channels; do \
	    grep -q "FAIL $$item:" $(OWN_CHECKS)/targets_case.log || { echo "check_targets missed the bad $$item"; exit 1; }; \
	done

# The tile's sign-off report beside a hand-made top report with 1.71% on VSS, judged as the top on the placed tile
check-targets-drop-case: place
	mkdir -p $(OWN_CHECKS)
	! $(TARGETS_ENV) TARGETS_LEVEL=cta TARGETS_DB=$(TILE)/placed.odb TARGETS_FLOORPLAN_DB=$(TILE)/floorplan.odb \
	    TARGETS_DROP_REPORTS="$(SIGNOFF_OUT)/cta_tile/report.json tests/cases/drop_high_cta.json" \
	    TARGETS_OUT=$(OWN_CHECKS)/targets_drop_case $(OWN_OPENROAD) -threads 1 scripts/check_targets.tcl \
	    | tee $(OWN_CHECKS)/targets_drop_case.log
	grep -q "PASS drop: VDD: " $(OWN_CHECKS)/targets_drop_case.log
	grep -q "FAIL drop: VSS: [0-9.]*% over both levels" $(OWN_CHECKS)/targets_drop_case.log \
	    || { echo "check_targets missed the high drop"; exit 1; }

# FLAT TIMING
# Both levels' final netlists, with the tile's parasitics read once for each copy. The flow's extraction serves
# both corners, since the kit has one set of rules. make signoff gives signoff's own netlists and parasitics instead.
FLAT_TIMING := $(OWN_CHECKS)/flat_timing
FLAT_TIMING_TARGETS ?= final cta-final
FLAT_TOP_NETLIST ?= $(CTA)/final.v
FLAT_TILE_NETLIST ?= $(TILE_BACKEND)/final.v
FLAT_TOP_SPEF ?= $(CTA)/final.spef
FLAT_TILE_SPEF ?= $(TILE_BACKEND)/final.spef
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SPEF)
FLAT_TILE_SPEF_slow ?= $(FLAT_TILE_SPEF)
FLAT_TILE_SPEF_fast ?= $(FLAT_TILE_SPEF)
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
FLAT_LIBERTY_slow = $(filter-out %/cta_tile_SS.lib,$(call tile_flow_variable,SLOW_LIB_FILES))
FLAT_LIBERTY_fast = $(filter-out %/cta_tile_FF.lib,$(call tile_flow_variable,FAST_LIB_FILES))

# The top alone reads the tile's timing view of the same corner, as its sign-off does
FLAT_TILE_VIEWS ?= $(TILE_BACKEND)/abstract
FLAT_TILE_LIBERTY_slow = $(FLAT_TILE_VIEWS)/cta_tile_SS.lib
FLAT_TILE_LIBERTY_fast = $(FLAT_TILE_VIEWS)/cta_tile_FF.lib

# One sta session for each mode and corner, so that no corner's clock latency leaks into another's, after a session
# of the top alone that names the registers its port budgets count from
flat_timing_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" \
	FLAT_TILE_LIBERTY=$(FLAT_TILE_LIBERTY_$(2)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_SPEF=$(strip $(3)) \
	FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) FLAT_SDC=constraints/cta.sdc FLAT_OUT=$(strip $(4))
flat_timing_run = $(flat_timing_env) FLAT_STAGE=reference sta -exit -no_init -no_splash -threads 1 \
	scripts/flat_timing.tcl && \
	$(flat_timing_env) FLAT_STAGE=flat sta -exit -no_init -no_splash -threads 1 scripts/flat_timing.tcl

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	grep -h "FIGURE\|PASS$$\|FAIL" $(addprefix $(FLAT_TIMING)/,$(addsuffix .log,$(FLAT_SESSIONS)))

.PHONY: $(addprefix flat-timing-,$(FLAT_SESSIONS))
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(FLAT_TIMING_TARGETS)
	mkdir -p $(FLAT_TIMING)
	{ $(call flat_timing_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),\
	    $(FLAT_TOP_SPEF_$(word 2,$(subst -, ,$*))),$(FLAT_TIMING)/$*); } > $(FLAT_TIMING)/$*.log 2>&1 \
	    || { grep "FAIL" $(FLAT_TIMING)/$*.log; exit 1; }

# The top's parasitics keep their first net and lose the rest, as if its SPEF were left out
flat-timing-case: $(FLAT_TIMING_TARGETS)
	mkdir -p $(FLAT_TIMING)
	sed -f tests/cases/flat_spef_left_out.sed $(FLAT_TOP_SPEF_slow) > $(FLAT_TIMING)/case_top.spef
	! { $(call flat_timing_run,func,slow,$(FLAT_TIMING)/case_top.spef,$(FLAT_TIMING)/case); } \
	    | tee $(FLAT_TIMING)/case.log
	grep -q "FAIL annotation:" $(FLAT_TIMING)/case.log

include flow/signoff.mk
