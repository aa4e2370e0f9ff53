# proofs about the mutants that the bench does not catch
MUTANTS_WORK ?= build/mutants

mutant-proofs:
	python3 tests/mutants/mutant_proofs.py --work $(MUTANTS_WORK)

# each bad case gives a proof an observable mutant of the same unit,
# which must fail with a counterexample
mutant-proofs-bad:
	mkdir -p $(MUTANTS_WORK)
	! python3 tests/mutants/mutant_proofs.py --bad --work $(MUTANTS_WORK)/bad > $(MUTANTS_WORK)/bad.log 2>&1
	grep 'FAIL config-status-count-bit-0: FAIL, counterexample' $(MUTANTS_WORK)/bad.log
	grep 'FAIL lane-table-busy: FAIL, counterexample' $(MUTANTS_WORK)/bad.log
	grep 'FAIL crossbar-hold-retire: FAIL, counterexample' $(MUTANTS_WORK)/bad.log
	grep 'FAIL window-reply-ready: FAIL, counterexample' $(MUTANTS_WORK)/bad.log
	@echo "mutant-proofs-bad: the observable mutants failed as they must"

.PHONY: mutant-proofs mutant-proofs-bad
