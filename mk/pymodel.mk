PYMODEL_BUILD = $(BUILD)/pymodel

.PHONY: model-test rate-model cases

model-test:
	$(PYTHON) -m unittest -v tests/test_model.py

rate-model:
	mkdir -p $(PYMODEL_BUILD)
	$(PYTHON) model/rate_model.py --jobs 4 > $(PYMODEL_BUILD)/rate_model.txt
	cat $(PYMODEL_BUILD)/rate_model.txt

cases:
	$(PYTHON) model/make_cases.py tests/cases
