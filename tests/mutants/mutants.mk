# ============================================================================
# mutants.mk : hand-written mutants of lane loss, start-up and fill spacing
# ============================================================================

.PHONY: mutants-new

mutants-new:
	bash tests/mutants/run.sh
