# Cases, model tests and bench of grake4, included by the Makefile

GRAKE4_CASES := tests/grake4/cases
GRAKE4_CASES_CHECK := build/grake4_function/cases-check

.PHONY: grake4-cases grake4-cases-check grake4-model-test grake4-verify

grake4-cases:
	python3 model/gen_cases.py --delays 4 --out $(GRAKE4_CASES)

grake4-cases-check:
	rm -rf $(GRAKE4_CASES_CHECK)
	python3 model/gen_cases.py --delays 4 --out $(GRAKE4_CASES_CHECK)
	diff -r -x README.rst $(GRAKE4_CASES) $(GRAKE4_CASES_CHECK)

grake4-model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k four_delay

grake4-verify:
	signoff run signoff/grake4.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
	    --out build/signoff/grake4.verify
