# ============================================================================
# mutants.mk : hand-written mutants of lane loss, start-up and fill spacing
# ============================================================================

MUTANT_ECO_RUNS    = +test=lane_stop;+test=startup;+test=startup +phase=23 +long_frame=2
MUTANT_ECO_PATCHES = $(patsubst tests/mutants/%,%,$(wildcard tests/mutants/*.patch tests/mutants/eco/*.patch))

.PHONY: mutants-new mutants-eco

mutants-new:
	bash tests/mutants/run.sh

# Every patch, those of the spacing logic included, on the copy that the
# spacing ECO's patch makes
mutants-eco: eco-source
	MUTANT_DESIGN=designs/fct_top_eco.json MUTANT_SOURCE=build/eco/source/rtl MUTANT_BUILD=$(abspath build/mutants-eco) \
	  MUTANT_RUNS='$(MUTANT_ECO_RUNS)' bash tests/mutants/run.sh $(MUTANT_ECO_PATCHES)
