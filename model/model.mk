PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: model-check vectors vectors-check

model-check:
	$(PYTHON) model/check_model.py

vectors:
	$(PYTHON) model/gen_vectors.py tests/cases

# only the files the generator writes are compared, so other inputs may share tests/cases
vectors-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_vectors.py $(MODEL_BUILD)/cases
	@for file in $(MODEL_BUILD)/cases/*; do \
	  name=$$(basename $$file); \
	  cmp -s $$file tests/cases/$$name || { echo "tests/cases/$$name differs from the generator"; exit 1; }; \
	done
	@echo "tests/cases matches the generator"
