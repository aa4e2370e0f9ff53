MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model-test
model-test:
	PYTHONPYCACHEPREFIX=$(MODEL_DIR)/../build/model/pycache python3 -m unittest discover -s $(MODEL_DIR) -p 'test_*.py'
