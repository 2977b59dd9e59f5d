# Model tests of the RLS arithmetic with all four seeds of each setting, included by the Makefile

.PHONY: rls-model-test

rls-model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k rls --full-rls
