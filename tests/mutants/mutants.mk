# ============================================================================
# mutants.mk : hand-written mutants of lane loss and start-up
# ============================================================================

.PHONY: mutants-new

mutants-new:
	bash tests/mutants/run.sh
