SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test

CONFIG := signoff/gunsan_ogd.toml
SIGNOFF_JOBS ?= 8
PYTHON_EXE ?= python3

.PHONY: test cases model-test lint ci-signoff ci-flow xcheck probes picture layout-picture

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

# RTL-only checks that reach inside the design, in Icarus with RTL_PROBES; the runs go in parallel
PROBES_RTL ?= rtl
PROBES_RUNS := reset_core,ego_reset_core,reset_edges frame_crossing
PROBES_DIR := build/tb/probes

probes:
	@command -v iverilog >/dev/null && command -v vvp >/dev/null || { echo "PROBES FAIL: iverilog or vvp not found"; exit 1; }
	rm -rf $(PROBES_DIR) && mkdir -p $(PROBES_DIR)
	iverilog -g2012 -DRTL_PROBES -s gunsan_ogd_tb -o $(PROBES_DIR)/bench.vvp $(PROBES_RTL)/*.sv tb/models/*.sv tb/*.sv \
	    > $(PROBES_DIR)/build.log 2>&1 || { tail -20 $(PROBES_DIR)/build.log; echo "PROBES FAIL: the bench does not build"; exit 1; }
	for run in $(PROBES_RUNS); do \
	    timeout 900 vvp -n $(PROBES_DIR)/bench.vvp +test=$$run +period_ns=1 > $(PROBES_DIR)/$$run.log 2>&1 & \
	done; wait
	status=0; \
	for run in $(PROBES_RUNS); do \
	    verdict=$$(grep -v -e '^[[:space:]]*$$' -e '\$$finish called' $(PROBES_DIR)/$$run.log | tail -n 1 || true); \
	    echo "$$run: $$verdict"; \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(PROBES_DIR)/$$run.log; then \
	        grep -E "^ERROR|BENCH" $(PROBES_DIR)/$$run.log | head -10; status=1; \
	    fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "PROBES FAIL: see $(PROBES_DIR)"; exit 1; fi; \
	echo "PROBES PASS"

# checks that need only the sources
ci-signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# flow through global placement, then the early sign-off and the floorplan check
ci-flow: place-global
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/place_global.odb --out build/signoff/ci-early
	$(MAKE) check-floorplan ODB=build/flow/place_global.odb

test: model-test xcheck probes ci-signoff ci-flow

# pictures of the placed and the routed database
picture: $(FLOW_DIR)/place.odb
	PICTURE_DB=$(FLOW_DIR)/place.odb PICTURE_TXT=$(FLOW_DIR)/picture.txt openroad -exit -no_init scripts/picture_dump.tcl > $(FLOW_DIR)/picture.log 2>&1
	$(PYTHON_EXE) scripts/picture.py $(FLOW_DIR)/picture.txt doc/images/placement.png

layout-picture: $(FLOW_DIR)/final.odb
	PICTURE_DB=$(FLOW_DIR)/final.odb PICTURE_TXT=$(FLOW_DIR)/layout_picture.txt openroad -exit -no_init scripts/picture_dump.tcl > $(FLOW_DIR)/layout_picture.log 2>&1
	$(PYTHON_EXE) scripts/picture.py $(FLOW_DIR)/layout_picture.txt doc/images/layout.png
