SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test

CONFIG := signoff/gunsan_ogd.toml
SIGNOFF_JOBS ?= 8
PYTHON_EXE ?= python3

.PHONY: test cases model-test lint ci-signoff ci-flow xcheck picture

include flow/flow.mk

# reference model and vectors
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module gunsan_ogd rtl/*.sv tb/models/*.sv

xcheck:
	bash scripts/xcheck.sh

# checks that need only the sources
ci-signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# flow through global placement, then the early sign-off and the floorplan check
ci-flow: place-global
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/place_global.odb --out build/signoff/ci-early
	$(MAKE) check-floorplan ODB=build/flow/place_global.odb

test: model-test xcheck ci-signoff ci-flow

# layout picture of the README from the placed database
picture: $(FLOW_DIR)/place.odb
	PICTURE_DB=$(FLOW_DIR)/place.odb PICTURE_TXT=$(FLOW_DIR)/picture.txt openroad -exit -no_init scripts/picture_dump.tcl > $(FLOW_DIR)/picture.log 2>&1
	$(PYTHON_EXE) scripts/picture.py $(FLOW_DIR)/picture.txt doc/images/placement.png
