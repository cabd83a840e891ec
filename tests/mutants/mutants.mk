# Comparison of the top's surviving mutants with the original top

PYTHON ?= python3
MUTANTS_THREADS ?= 4
MUTANTS_CHECK := $(PYTHON) tests/mutants/mutants.py -j $(MUTANTS_THREADS)

.PHONY: mutants mutants-fails

# every survivor described in tests/mutants/patches, on the twelve runs of the top bench
mutants:
	$(MUTANTS_CHECK)

# the comparison must refuse mutant 1, which the bench catches
mutants-fails:
	@if $(MUTANTS_CHECK) --mutants 1 --expect-differ; then \
		echo "mutants-fails: the comparison refused mutant 1, as it must"; \
	else echo "mutants-fails: the comparison did not refuse mutant 1"; exit 1; fi

.PHONY: mutants-proof mutants-proof-fails mutants-proof-open

# proofs on the enclosing module of the survivors proved so far
mutants-proof:
	$(PYTHON) tests/mutants/prove.py --set survivors

# the cordic proof must refute mutant 98, which the bench catches
mutants-proof-fails:
	$(PYTHON) tests/mutants/prove.py --set fails

# proofs that have given no result yet; this target fails until they are proved
mutants-proof-open:
	$(PYTHON) tests/mutants/prove.py --set open
