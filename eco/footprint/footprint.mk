# release 1.1: the ego footprint, as an ECO on the routed release 1.0 database
FP_DIR := build/footprint
FP_SRC := $(FP_DIR)/src
FP_FLOW := $(FP_DIR)/flow
FP_VIEWS := $(FP_DIR)/views
FP_PATCHES := eco/footprint/rtl.patch eco/footprint/tb.patch
FP_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/footprint/design.json"))["files"]))')
FP_RUN = flow/fixed_env.sh FLOW_BUILD=$(FP_FLOW) FLOW_THREADS=$(FLOW_THREADS) $(if $(FLOW_ROUTE_THREADS),FLOW_ROUTE_THREADS=$(FLOW_ROUTE_THREADS))

.PHONY: footprint-src footprint-synth footprint-cut footprint-patch footprint-eco footprint-final footprint-views

# patched copy of the RTL and testbench
footprint-src: $(FP_SRC)/.patched

$(FP_DIR)/src.stamp: FORCE
	@mkdir -p $(FP_DIR)
	@$(STAMP) $@ $(FP_PATCHES) $(sort $(wildcard rtl/*.sv) $(shell find tb -type f))

$(FP_SRC)/.patched: $(FP_DIR)/src.stamp
	rm -rf $(FP_SRC)
	mkdir -p $(FP_SRC)
	cp -r rtl tb $(FP_SRC)/
	for patch in $(FP_PATCHES); do \
	    [ ! -s $$patch ] || patch -p1 -s -d $(FP_SRC) < $$patch || exit 1; \
	done
	touch $@

# the patched copy, synthesized with the release script
footprint-synth: $(FP_FLOW)/synth.v

$(FP_FLOW)/synth.stamp: FORCE $(FP_SRC)/.patched
	@mkdir -p $(FP_FLOW)
	@$(STAMP) $@ flow/synth.tcl flow/setup.tcl eco/footprint/design.json eco/footprint/rtl.patch $(sort $(wildcard rtl/*.sv))

$(FP_FLOW)/synth.v: $(FP_FLOW)/synth.stamp $(FLOW_LIB_DIR)/.unpacked
	FLOW_BUILD=$(FP_FLOW) DESIGN_FILES="$(FP_DESIGN_FILES)" yosys -q -l $(FP_FLOW)/synth.log -c flow/synth.tcl > /dev/null \
	    || { tail -30 $(FP_FLOW)/synth.log; exit 1; }
	grep -A2 "Chip area" $(FP_FLOW)/synth_stat.txt

# the new word of the read data, mapped on its own
$(FP_FLOW)/read_word.stamp: FORCE
	@mkdir -p $(FP_FLOW)
	@$(STAMP) $@ eco/footprint/read_word.v eco/footprint/read_word.tcl flow/setup.tcl

$(FP_FLOW)/read_word.v: $(FP_FLOW)/read_word.stamp $(FLOW_LIB_DIR)/.unpacked
	READ_WORD_OUT=$@ yosys -q -l $(FP_FLOW)/read_word.log -c eco/footprint/read_word.tcl > /dev/null \
	    || { tail -20 $(FP_FLOW)/read_word.log; exit 1; }

# the patch at the cut, checked against the patched synthesis by simulation
footprint-cut: $(FP_FLOW)/cut.tcl

$(FP_FLOW)/cut.stamp: FORCE $(FP_FLOW)/synth.v $(FP_FLOW)/read_word.v $(FLOW_DIR)/final.odb
	@$(STAMP) $@ eco/footprint/cut.py eco/footprint/netlist.py $(FP_FLOW)/synth.stamp $(FP_FLOW)/read_word.stamp $(FLOW_DIR)/final.stamp $(FLOW_DIR)/synth.stamp

$(FP_FLOW)/cut.tcl: $(FP_FLOW)/cut.stamp
	python3 eco/footprint/cut.py $(FLOW_DIR)/synth.v $(FP_FLOW)/synth.v $(FLOW_DIR)/final.v $(FP_FLOW)/read_word.v \
	    $(FLOW_LIB_DIR) $(FP_FLOW)/cut.tmp.tcl $(FP_FLOW)/cut.txt
	mv $(FP_FLOW)/cut.tmp.tcl $@

# the patch on the routed release 1.0 database, legalized and routed incrementally
footprint-patch: $(FP_FLOW)/route.odb

$(FP_FLOW)/patch_placed.stamp: FORCE $(FP_FLOW)/cut.tcl
	@$(STAMP) $@ eco/footprint/patch.tcl flow/scan.tcl $(FLOW_LIBRARY) $(FP_FLOW)/cut.tcl $(FLOW_DIR)/final.stamp

$(FP_FLOW)/patch_placed.odb: $(FP_FLOW)/patch_placed.stamp
	$(FP_RUN) FP_START=$(FLOW_DIR)/final.odb FP_PATCH=$(FP_FLOW)/cut.tcl FP_SYNC_LIST=$(FLOW_DIR)/synth_sync.txt \
	    -- openroad -exit -no_init -threads $(FLOW_THREADS) eco/footprint/patch.tcl > $(FP_FLOW)/patch.log 2>&1 \
	    || { tail -30 $(FP_FLOW)/patch.log; exit 1; }
	grep "^patch:" $(FP_FLOW)/patch.log | grep -v "on the clock net of" | tail -8

$(FP_FLOW)/route.stamp: FORCE $(FP_FLOW)/patch_placed.odb
	@$(STAMP) $@ eco/footprint/patch_route.sh eco/footprint/held_check.tcl eco/footprint/held_route.tcl \
	    eco/footprint/patch_finish.tcl eco/footprint/hold_nets.tcl $(FLOW_LIBRARY) $(FP_FLOW)/patch_placed.stamp

$(FP_FLOW)/route.odb: $(FP_FLOW)/route.stamp
	$(FP_RUN) -- eco/footprint/patch_route.sh

# repair rounds on the extracted wires, as in release 1.0
footprint-eco: $(FP_FLOW)/eco.odb

$(FP_FLOW)/eco.stamp: FORCE $(FP_FLOW)/route.odb
	@$(STAMP) $@ eco/footprint/eco.sh eco/footprint/repair.tcl flow/extract.tcl flow/eco_extract.tcl flow/eco_route.tcl \
	    scripts/nets_of_pins.tcl flow/clocked_sdc.tcl constraints/func.sdc $(FLOW_LIBRARY) $(FP_FLOW)/route.stamp

$(FP_FLOW)/eco.odb: $(FP_FLOW)/eco.stamp
	$(FP_RUN) FP_START_CELLS=$(FP_FLOW)/start_cells.txt -- eco/footprint/eco.sh

# final database, DEF, netlist, SPEF and GDS
footprint-final: $(FP_FLOW)/final.gds

$(FP_FLOW)/final.stamp: FORCE $(FP_FLOW)/eco.odb
	@$(STAMP) $@ flow/finish.tcl flow/extract.tcl flow/stream_gds.py flow/clocked_sdc.tcl constraints/func.sdc $(FLOW_LIBRARY) $(FP_FLOW)/eco.stamp

$(FP_FLOW)/final.odb: $(FP_FLOW)/final.stamp
	$(FP_RUN) -- openroad -exit -no_init -threads $(FLOW_THREADS) flow/finish.tcl > $(FP_FLOW)/final.log 2>&1 \
	    || { tail -30 $(FP_FLOW)/final.log; exit 1; }

$(FP_FLOW)/final.gds: $(FP_FLOW)/final.odb
	$(PYTHON_EXE) flow/stream_gds.py $(FP_FLOW)/final.def $(FP_FLOW)/final.tmp.gds > $(FP_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(FP_FLOW)/stream_gds.log; exit 1; }
	mv $(FP_FLOW)/final.tmp.gds $@
	tail -1 $(FP_FLOW)/stream_gds.log

# views of release 1.1, one session a corner
footprint-views: $(FP_VIEWS)/views.done

$(FP_VIEWS)/views.stamp: FORCE $(FP_FLOW)/final.gds
	@mkdir -p $(FP_VIEWS)
	@$(STAMP) $@ flow/views.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_LIBRARY) $(FP_FLOW)/final.stamp

$(FP_VIEWS)/views.done: $(FP_VIEWS)/views.stamp
	cp $(FP_FLOW)/final.gds $(FP_VIEWS)/gunsan_ogd.gds
	cp $(FP_FLOW)/final.v $(FP_VIEWS)/gunsan_ogd.v
	grep -v "^set_driving_cell" constraints/func.sdc > $(FP_VIEWS)/func_no_drivers.sdc
	for corner in slow typical fast; do \
	    $(FP_RUN) VIEW_CORNER=$$corner VIEW_DIR=$(FP_VIEWS) -- openroad -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl \
	        > $(FP_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(FP_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    $(FP_RUN) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(FP_VIEWS) -- openroad -exit -no_init flow/views.tcl \
	        > $(FP_VIEWS)/views_$$mode.log 2>&1 || { tail -20 $(FP_VIEWS)/views_$$mode.log; exit 1; }; \
	done
	ls $(FP_VIEWS)
	touch $@

# sign-off of release 1.1, after release 1.0's own checks in the whole sign-off
FP_SIGNOFF_OUT ?= build/signoff/footprint
FP_CHECKS = footprint-slvt-share footprint-gds-layers footprint-sram-power footprint-clock-report footprint-scan-shift \
    footprint-check-floorplan footprint-check-straps footprint-xcheck footprint-views-check footprint-integration-sta
.PHONY: footprint-signoff footprint-signoff-run footprint-release-run footprint-checks $(FP_CHECKS)

project-checks: footprint-signoff

footprint-signoff: footprint-views
	status=0; $(MAKE) footprint-signoff-run || status=1; $(MAKE) -k footprint-checks || status=1; exit $$status

footprint-signoff-run:
	signoff run signoff/gunsan_ogd_footprint.toml -j $(SIGNOFF_JOBS) --out $(FP_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

footprint-release-run:
	signoff run signoff/gunsan_ogd_footprint.toml -j $(SIGNOFF_JOBS) --out build/signoff/footprint-release --release

footprint-checks: $(FP_CHECKS)

footprint-slvt-share: $(FP_FLOW)/final.odb
	SLVT_INPUT=$(FP_FLOW)/final.odb openroad -exit -no_init scripts/slvt_share.tcl

footprint-gds-layers: $(FP_FLOW)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(FP_FLOW)/final.gds

footprint-sram-power:
	python3 scripts/sram_power.py $(FP_SIGNOFF_OUT)/power/instances.tsv

footprint-clock-report: $(FP_FLOW)/final.odb
	CLOCK_DB=$(FP_FLOW)/final.odb CLOCK_SPEF=$(FP_FLOW)/final.spef openroad -exit -no_init scripts/clock_report.tcl

footprint-scan-shift: $(FP_FLOW)/final.odb
	scripts/scan_shift.sh $(FP_FLOW)/final.odb

footprint-check-floorplan: $(FP_FLOW)/final.odb
	CHECK_DB=$(FP_FLOW)/final.odb CHECK_FLOORPLAN_DB=$(FLOW_DIR)/floorplan.odb CHECK_SYNC_LIST=$(FP_FLOW)/synth_sync.txt \
	    openroad -exit -no_init scripts/check_floorplan.tcl

footprint-check-straps: $(FP_FLOW)/final.odb
	CHECK_DB=$(FP_FLOW)/final.odb openroad -exit -no_init scripts/check_strap_share.tcl

footprint-xcheck: $(FP_SRC)/.patched
	bash scripts/xcheck.sh $(FP_SRC)/rtl $(FP_SRC)/tb

footprint-views-check: $(FP_VIEWS)/views.done
	$(PYTHON_EXE) scripts/check_views.py $(FP_VIEWS) --design eco/footprint/design.json

footprint-integration-sta: $(FP_VIEWS)/views.done
	INTEGRATION_VIEWS=$(FP_VIEWS) INTEGRATION_OUT=$(FP_DIR)/integration_sta sta -no_init -no_splash -exit scripts/integration_sta.tcl

# picture of the ECO database, with the cells that release 1.0 lacks marked
FP_PICTURE ?= runs/footprint_eco.png
.PHONY: footprint-picture
footprint-picture: $(FP_FLOW)/final.odb
	CELL_DB=$(FLOW_DIR)/final.odb CELL_NAMES_OUT=$(FP_FLOW)/release_cells.txt openroad -exit -no_init eco/footprint/cell_names.tcl > /dev/null
	CELL_DB=$(FP_FLOW)/final.odb CELL_NAMES_OUT=$(FP_FLOW)/eco_cells.txt openroad -exit -no_init eco/footprint/cell_names.tcl > /dev/null
	sort $(FP_FLOW)/release_cells.txt > $(FP_FLOW)/release_cells.sorted
	sort $(FP_FLOW)/eco_cells.txt > $(FP_FLOW)/eco_cells.sorted
	comm -13 $(FP_FLOW)/release_cells.sorted $(FP_FLOW)/eco_cells.sorted > $(FP_FLOW)/new_cells.txt
	wc -l < $(FP_FLOW)/new_cells.txt
	PICTURE_DB=$(FP_FLOW)/final.odb PICTURE_TXT=$(FP_FLOW)/picture.txt PICTURE_MARK=$(FP_FLOW)/new_cells.txt \
	    openroad -exit -no_init scripts/picture_dump.tcl > $(FP_FLOW)/picture.log 2>&1
	mkdir -p $(dir $(FP_PICTURE))
	$(PYTHON_EXE) scripts/picture.py $(FP_FLOW)/picture.txt $(FP_PICTURE)
