OWN_CHECKS := build/own_checks
TARGETS_ENV = KIT=$(KIT) PYTHON_EXE=$(PYTHON_EXE)
OWN_OPENROAD = openroad -exit -no_init -no_splash

.PHONY: xcheck xcheck-case scan-shift-cta_tile scan-shift-case check-targets-cta_tile check-targets-case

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

# One scan input of the placed tile moves to scan_en in a copy of the netlist
scan-shift-case: place
	mkdir -p $(OWN_CHECKS)/scan_case
	sed -f tests/cases/scan_si_reconnected.sed $(TILE)/placed.v > $(OWN_CHECKS)/scan_case/placed.v
	! cmp -s $(TILE)/placed.v $(OWN_CHECKS)/scan_case/placed.v
	! $(PYTHON_EXE) scripts/scan_shift.py --netlist $(OWN_CHECKS)/scan_case/placed.v --top cta_tile --chains 8 \
	    --clock clk --out $(OWN_CHECKS)/scan_case | tee $(OWN_CHECKS)/scan_case.log
	grep -q "is fed from scan_en" $(OWN_CHECKS)/scan_case.log
	grep -q "bits wrong on clk" $(OWN_CHECKS)/scan_case.log

# TARGETS
check-targets-cta_tile: place
	mkdir -p $(OWN_CHECKS)
	$(TARGETS_ENV) TARGETS_LEVEL=cta_tile TARGETS_DB=$(TILE)/placed.odb TARGETS_FLOORPLAN_DB=$(TILE)/floorplan.odb \
	    TARGETS_OUT=$(OWN_CHECKS)/targets_cta_tile $(OWN_OPENROAD) scripts/check_targets.tcl \
	    | tee $(OWN_CHECKS)/targets_cta_tile.log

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
