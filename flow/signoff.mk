# SIGN-OFF
# Each part runs in a make of its own and records its result, so that one failure stops none of the others. The
# parts after the builds never rebuild a stage: a build that failed is not run again by every check behind it.
SIGNOFF_OUT := build/signoff
SIGNOFF_PARTS := $(SIGNOFF_OUT)/parts
# The tile's run goes alongside the top's build, and the top's after it
SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
# make signoff SIGNOFF_RECORD=--record writes both runs' figures to runs/signoff.csv
SIGNOFF_RECORD ?=
SIGNOFF_TILE_VIEWS := $(TILE_BACKEND)/abstract
SIGNOFF_TILE_BUILD ?= final gds abstract-final
SIGNOFF_TOP_BUILD ?= cta-final cta-gds
SIGNOFF_BUILT = -o place -o final -o gds -o cta-place -o cta-final -o cta-gds CTA_TILE_VIEWS=$(SIGNOFF_TILE_VIEWS) \
	CTA_TILE_TARGETS= FLAT_TIMING_TARGETS=

# Flat timing reads the netlists and parasitics that signoff extracted from each level's layout
SIGNOFF_FLAT = FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/cta/layout/final.v \
	FLAT_TILE_NETLIST=$(SIGNOFF_OUT)/cta_tile/layout/final.v \
	FLAT_TOP_SPEF_slow=$(SIGNOFF_OUT)/cta/parasitics/SS.spef \
	FLAT_TOP_SPEF_fast=$(SIGNOFF_OUT)/cta/parasitics/FF.spef \
	FLAT_TILE_SPEF_slow=$(SIGNOFF_OUT)/cta_tile/parasitics/SS.spef \
	FLAT_TILE_SPEF_fast=$(SIGNOFF_OUT)/cta_tile/parasitics/FF.spef

# A part passes when its make does and, for a signoff run, when the verdict is SIGNOFF PASS
# signoff_part NAME, MAKE ARGUMENTS
define signoff_part
	@mkdir -p $(SIGNOFF_PARTS)
	@echo "signoff: $(1) from $$(date +%H:%M), log in $(SIGNOFF_PARTS)/$(1).log"
	@start=$$(date +%s); result=PASS; \
	$(MAKE) --no-print-directory $(2) > $(SIGNOFF_PARTS)/$(1).log 2>&1 || result=FAIL; \
	verdict=$$({ grep -ho '^SIGNOFF [A-Z]*' $(SIGNOFF_PARTS)/$(1).log || true; } | tail -1); \
	if [[ -n "$$verdict" && "$$verdict" != "SIGNOFF PASS" ]]; then result=FAIL; fi; \
	printf '%-26s %s %7d s  %s\n' $(1) $$result $$(( $$(date +%s) - start )) "$$verdict" \
	    > $(SIGNOFF_PARTS)/$(1).result; \
	cat $(SIGNOFF_PARTS)/$(1).result
endef

SIGNOFF_PART_NAMES := build-cta_tile build-cta signoff-cta_tile signoff-cta scan-shift-cta_tile scan-shift-cta xcheck \
	flat-timing targets-cta_tile targets-cta

.PHONY: signoff signoff-start signoff-run-cta_tile signoff-run-cta $(addprefix signoff-part-,$(SIGNOFF_PART_NAMES))

signoff: $(addprefix signoff-part-,$(SIGNOFF_PART_NAMES))
	@echo "SUMMARY"
	@cat $(addprefix $(SIGNOFF_PARTS)/,$(addsuffix .result,$(SIGNOFF_PART_NAMES)))
	@! grep -q ' FAIL ' $(addprefix $(SIGNOFF_PARTS)/,$(addsuffix .result,$(SIGNOFF_PART_NAMES)))

# The top is built and judged on the routed tile's views
signoff-run-cta_tile:
	signoff run signoff/cta_tile.toml --out $(SIGNOFF_OUT)/cta_tile -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_RECORD)

signoff-run-cta:
	signoff run signoff/cta.toml -D tile_views=$(SIGNOFF_TILE_VIEWS) --out $(SIGNOFF_OUT)/cta -j $(SIGNOFF_TOP_JOBS) \
	    $(SIGNOFF_RECORD)

# A result left from an earlier run must not stand in the summary
signoff-start:
	rm -rf $(SIGNOFF_PARTS)

# BUILDS
signoff-part-build-cta_tile: signoff-start
	$(call signoff_part,build-cta_tile,$(SIGNOFF_TILE_BUILD))

signoff-part-build-cta: signoff-part-build-cta_tile
	$(call signoff_part,build-cta,CTA_TILE_VIEWS=$(SIGNOFF_TILE_VIEWS) CTA_TILE_TARGETS= $(SIGNOFF_TOP_BUILD))

# SIGNOFF RUNS
# The top's run reads the tile's from build/signoff/cta_tile, so the tile goes first
signoff-part-signoff-cta_tile: signoff-part-build-cta_tile
	$(call signoff_part,signoff-cta_tile,signoff-run-cta_tile)

signoff-part-signoff-cta: signoff-part-build-cta signoff-part-signoff-cta_tile
	$(call signoff_part,signoff-cta,signoff-run-cta)

# OWN CHECKS
signoff-part-scan-shift-cta_tile: signoff-part-build-cta_tile
	$(call signoff_part,scan-shift-cta_tile,$(SIGNOFF_BUILT) scan-shift-final-cta_tile)

signoff-part-scan-shift-cta: signoff-part-build-cta
	$(call signoff_part,scan-shift-cta,$(SIGNOFF_BUILT) scan-shift-final-cta)

signoff-part-xcheck: signoff-start
	$(call signoff_part,xcheck,xcheck)

signoff-part-flat-timing: signoff-part-signoff-cta signoff-part-signoff-cta_tile
	$(call signoff_part,flat-timing,-k $(SIGNOFF_BUILT) $(SIGNOFF_FLAT) flat-timing)

signoff-part-targets-cta_tile: signoff-part-build-cta_tile
	$(call signoff_part,targets-cta_tile,$(SIGNOFF_BUILT) check-targets-final-cta_tile)

signoff-part-targets-cta: signoff-part-build-cta
	$(call signoff_part,targets-cta,$(SIGNOFF_BUILT) check-targets-final-cta)
