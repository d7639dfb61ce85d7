FLOW_DIR ?= build/flow
FLOW_THREADS ?= 4
FLOW_LIB_DIR := build/flow/lib
TECH_LEF := build/tech/asap7_tech_7m.lef
KIT_DIR = $(FLOW_HOME)/platforms/asap7

FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS)
# layout stages and views run in a fixed directory and environment (flow/fixed_env.sh)
FIXED_ENV = flow/fixed_env.sh $(FLOW_ENV) $(if $(FLOW_ROUTE_THREADS),FLOW_ROUTE_THREADS=$(FLOW_ROUTE_THREADS))
OPENROAD_RUN = $(FIXED_ENV) -- openroad -exit -no_init -threads $(FLOW_THREADS)
STAMP = tclsh flow/stamp.tcl
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_LIBRARY = flow/setup.tcl flow/lib.tcl

# a stage's log is kept, and shown in part when the stage fails
define run_stage
	$(OPENROAD_RUN) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }
endef

.PHONY: tech synth floorplan pdn place-global place cts route-global route eco final sources sources-update drop check-straps check-floorplan flow-clean FORCE
FORCE:

tech: $(TECH_LEF)
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place-global: $(FLOW_DIR)/place_global.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route-global: $(FLOW_DIR)/route_global.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.gds

# seven-layer technology
$(FLOW_DIR)/tech.stamp: FORCE
	@$(STAMP) $@ scripts/tech_derive_7m.tcl $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

$(TECH_LEF): $(FLOW_DIR)/tech.stamp
	tclsh scripts/tech_derive_7m.tcl $@

# liberty, unpacked once
$(FLOW_LIB_DIR)/.unpacked:
	mkdir -p $(FLOW_LIB_DIR)
	for lib in $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_*_nldm_2*.lib* $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_*_nldm_2*.lib*; do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) zcat $$lib > $(FLOW_LIB_DIR)/$$name ;; *) cp $$lib $(FLOW_LIB_DIR)/$$name ;; esac; \
	done
	touch $@

# synthesis
$(FLOW_DIR)/synth.stamp: FORCE design.json
	@$(STAMP) $@ flow/synth.tcl flow/setup.tcl design.json $(DESIGN_FILES)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp $(FLOW_LIB_DIR)/.unpacked
	$(FLOW_ENV) DESIGN_FILES="$(DESIGN_FILES)" yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl > /dev/null \
	    || { tail -30 $(FLOW_DIR)/synth.log; exit 1; }
	grep -A2 "Chip area" $(FLOW_DIR)/synth_stat.txt

# floorplan: the frozen outline, with the netlist placed in it
$(FLOW_DIR)/floorplan.stamp: FORCE $(FLOW_DIR)/synth.v $(TECH_LEF)
	@$(STAMP) $@ flow/floorplan.tcl $(FLOW_LIBRARY) $(FLOW_DIR)/synth.v $(TECH_LEF)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,flow/floorplan.tcl,floorplan)
	grep "^floorplan:" $(FLOW_DIR)/floorplan.log

# power grid
$(FLOW_DIR)/pdn.stamp: FORCE $(FLOW_DIR)/floorplan.odb
	@$(STAMP) $@ flow/pdn.tcl $(FLOW_LIBRARY) $(FLOW_DIR)/floorplan.stamp

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,flow/pdn.tcl,pdn)

# global placement with the scan chains
$(FLOW_DIR)/place_global.stamp: FORCE $(FLOW_DIR)/pdn.odb
	@$(STAMP) $@ flow/place_global.tcl flow/scan.tcl flow/fanout_tree.tcl constraints/func.sdc $(FLOW_LIBRARY) $(FLOW_DIR)/pdn.stamp

$(FLOW_DIR)/place_global.odb: $(FLOW_DIR)/place_global.stamp
	$(call run_stage,flow/place_global.tcl,place_global)
	grep "^scan:" $(FLOW_DIR)/place_global.log | tail -3

# repair and detailed placement
$(FLOW_DIR)/place.stamp: FORCE $(FLOW_DIR)/place_global.odb
	@$(STAMP) $@ flow/place.tcl constraints/func.sdc $(FLOW_LIBRARY) $(FLOW_DIR)/place_global.stamp

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,flow/place.tcl,place)
	grep -A1 "^worst slack\|^tns" $(FLOW_DIR)/place.log

# clock trees and repair
$(FLOW_DIR)/cts.stamp: FORCE $(FLOW_DIR)/place.odb
	@$(STAMP) $@ flow/cts.tcl flow/balance_ports.tcl flow/scan.tcl flow/scan_restitch.tcl flow/clocked_sdc.tcl constraints/func.sdc $(FLOW_LIBRARY) $(FLOW_DIR)/place.stamp

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,flow/cts.tcl,cts)
	grep "^sram clock:\|^worst slack\|^tns" $(FLOW_DIR)/cts.log

# global route and repair on its parasitics
$(FLOW_DIR)/route_global.stamp: FORCE $(FLOW_DIR)/cts.odb
	@$(STAMP) $@ flow/route_global.tcl flow/clocked_sdc.tcl constraints/func.sdc $(FLOW_LIBRARY) $(FLOW_DIR)/cts.stamp

$(FLOW_DIR)/route_global.odb: $(FLOW_DIR)/route_global.stamp
	$(call run_stage,flow/route_global.tcl,route_global)
	grep "^worst slack\|^tns\|GRT-0096" $(FLOW_DIR)/route_global.log | tail -9

# detailed route and fill
$(FLOW_DIR)/route.stamp: FORCE $(FLOW_DIR)/route_global.odb
	@$(STAMP) $@ flow/route.tcl $(FLOW_LIBRARY) $(FLOW_DIR)/route_global.stamp

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	$(call run_stage,flow/route.tcl,route)
	grep "DRT-0199" $(FLOW_DIR)/route.log | tail -1

# ECO on the routed database: the last misses, repaired on its extracted wires
ECO_FILES = flow/eco.sh flow/extract.tcl flow/eco_extract.tcl flow/eco_clock.tcl flow/eco.tcl flow/eco_route.tcl scripts/nets_of_pins.tcl

$(FLOW_DIR)/eco.stamp: FORCE $(FLOW_DIR)/route.odb
	@$(STAMP) $@ $(ECO_FILES) flow/clocked_sdc.tcl constraints/func.sdc $(FLOW_LIBRARY) $(FLOW_DIR)/route.stamp

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	$(FIXED_ENV) -- flow/eco.sh

# final database, DEF, netlist, SPEF and GDS
$(FLOW_DIR)/final.stamp: FORCE $(FLOW_DIR)/eco.odb
	@$(STAMP) $@ flow/finish.tcl flow/extract.tcl flow/stream_gds.py flow/clocked_sdc.tcl constraints/func.sdc $(FLOW_LIBRARY) $(FLOW_DIR)/eco.stamp

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	$(call run_stage,flow/finish.tcl,final)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) flow/stream_gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.tmp.gds > $(FLOW_DIR)/stream_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/stream_gds.log; exit 1; }
	mv $(FLOW_DIR)/final.tmp.gds $@
	tail -1 $(FLOW_DIR)/stream_gds.log

# bump feed points for sign-off, written from the grid; sign-off's rebuilt check compares them with
# the committed copy, which sources-update renews
sources: $(FLOW_DIR)/pdn.odb
	$(FLOW_ENV) BUMP_DB=$(FLOW_DIR)/pdn.odb BUMP_OUT=$(FLOW_DIR)/gunsan_ogd.sources.toml \
	    openroad -exit -no_init scripts/fp_bumps.tcl

sources-update: sources
	cp $(FLOW_DIR)/gunsan_ogd.sources.toml signoff/gunsan_ogd.sources.toml

# static drop of the floorplan's grid at the budgeted power
drop: $(FLOW_DIR)/pdn.odb
	$(FLOW_ENV) BUMP_DB=$(FLOW_DIR)/pdn.odb BUMP_OUT=$(FLOW_DIR)/gunsan_ogd.sources.toml \
	    openroad -exit -no_init scripts/fp_bumps.tcl
	$(FLOW_ENV) DROP_DB=$(FLOW_DIR)/pdn.odb DROP_SOURCES=$(FLOW_DIR)/gunsan_ogd.sources.toml DROP_OUT=$(FLOW_DIR)/drop \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/fp_drop.tcl > $(FLOW_DIR)/drop.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/drop.log; exit 1; }
	grep "^fp_drop" $(FLOW_DIR)/drop.log

check-straps: $(FLOW_DIR)/pdn.odb
	CHECK_DB=$(FLOW_DIR)/pdn.odb openroad -exit -no_init scripts/check_strap_share.tcl

# any placed database of the flow, place.odb by default
ODB ?= $(FLOW_DIR)/place.odb
check-floorplan: $(ODB)
	CHECK_DB=$(ODB) openroad -exit -no_init scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_DIR) build/tech

# whole sign-off: the flow to GDS, the signoff command, then the project's own checks
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_JOBS ?= 6
PROJECT_CHECKS = slvt-share gds-layers sram-power clock-report scan-shift check-floorplan-final check-straps-final xcheck \
    views-check integration-sta
.PHONY: signoff signoff-run release-run project-checks views sram-power-fixture $(PROJECT_CHECKS)

signoff: final sources views
	status=0; $(MAKE) signoff-run || status=1; $(MAKE) -k project-checks || status=1; exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run signoff/gunsan_ogd.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

project-checks: $(PROJECT_CHECKS)

# the release bars on the layout in build/, in a run of their own, since a release run
# compares its figures with runs/signoff.csv and cannot renew them
release-run:
	signoff run signoff/gunsan_ogd.toml -j $(SIGNOFF_JOBS) --out build/signoff/release --release

slvt-share: $(FLOW_DIR)/final.odb
	SLVT_INPUT=$(FLOW_DIR)/final.odb openroad -exit -no_init scripts/slvt_share.tcl

gds-layers: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(FLOW_DIR)/final.gds

sram-power:
	python3 scripts/sram_power.py $(SIGNOFF_OUT)/power/instances.tsv

# the SRAM rows of the sign-off power report, kept as the input of the sram_power fault
SRAM_POWER_FIXTURE = tests/faults/sram_power_report.tsv
sram-power-fixture:
	{ echo "# generated by 'make sram-power-fixture' from $(SIGNOFF_OUT)/power/instances.tsv"; \
	  head -1 $(SIGNOFF_OUT)/power/instances.tsv; grep -P "\tfakeram7_" $(SIGNOFF_OUT)/power/instances.tsv; } > $(SRAM_POWER_FIXTURE)
	python3 scripts/sram_power.py $(SRAM_POWER_FIXTURE)

clock-report: $(FLOW_DIR)/final.odb
	CLOCK_DB=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(FLOW_DIR)/final.spef openroad -exit -no_init scripts/clock_report.tcl

scan-shift: $(FLOW_DIR)/final.odb
	scripts/scan_shift.sh $(FLOW_DIR)/final.odb

check-floorplan-final: $(FLOW_DIR)/final.odb
	CHECK_DB=$(FLOW_DIR)/final.odb CHECK_FLOORPLAN_DB=$(FLOW_DIR)/floorplan.odb CHECK_SYNC_LIST=$(FLOW_DIR)/synth_sync.txt \
	    openroad -exit -no_init scripts/check_floorplan.tcl

check-straps-final: $(FLOW_DIR)/final.odb
	CHECK_DB=$(FLOW_DIR)/final.odb openroad -exit -no_init scripts/check_strap_share.tcl

# integration notes and the power grid's track share, regenerated from a routed database;
# INTEGRATION_RUN names the run in the generated files
INTEGRATION_DIR ?= build/integration
INTEGRATION_DB ?= $(FLOW_DIR)/final.odb
INTEGRATION_SPEF ?= $(basename $(INTEGRATION_DB)).spef
INTEGRATION_RUN ?= $(INTEGRATION_DB)
INSERTION_CORNERS = SS TT FF
.PHONY: pin-table insertion-delay track-share

pin-table: $(INTEGRATION_DB)
	PIN_DB=$(INTEGRATION_DB) PIN_RUN="$(INTEGRATION_RUN)" PIN_OUT=doc/pins.rst openroad -exit -no_init scripts/pin_table.tcl

# one session a corner, so make -j3 runs them side by side
$(INTEGRATION_DIR)/insertion_%.tsv: $(INTEGRATION_DB) FORCE
	mkdir -p $(INTEGRATION_DIR)
	FLOW_THREADS=1 INSERTION_CORNER=$* INSERTION_DB=$(INTEGRATION_DB) INSERTION_SPEF=$(INTEGRATION_SPEF) INSERTION_OUT=$@ \
	    openroad -exit -no_init scripts/insertion_delay.tcl > $(INTEGRATION_DIR)/insertion_$*.log 2>&1 \
	    || { tail -20 $(INTEGRATION_DIR)/insertion_$*.log; exit 1; }
	grep "^insertion_delay: $*" $(INTEGRATION_DIR)/insertion_$*.log

insertion-delay: $(INSERTION_CORNERS:%=$(INTEGRATION_DIR)/insertion_%.tsv)
	tclsh scripts/insertion_table.tcl doc/insertion_delay.rst "$(INTEGRATION_RUN)" $^

track-share: $(INTEGRATION_DB)
	CHECK_DB=$(INTEGRATION_DB) STRAP_TABLE=doc/track_share.rst STRAP_RUN="$(INTEGRATION_RUN)" \
	    openroad -exit -no_init scripts/check_strap_share.tcl

# views of the routed block, one session a corner
VIEW_DIR ?= build/views
views: $(VIEW_DIR)/views.done

$(VIEW_DIR)/views.stamp: FORCE $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	@$(STAMP) $@ flow/views.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_LIBRARY) $(FLOW_DIR)/final.stamp

$(VIEW_DIR)/views.done: $(VIEW_DIR)/views.stamp
	cp $(FLOW_DIR)/final.gds $(VIEW_DIR)/gunsan_ogd.gds
	cp $(FLOW_DIR)/final.v $(VIEW_DIR)/gunsan_ogd.v
	grep -v "^set_driving_cell" constraints/func.sdc > $(VIEW_DIR)/func_no_drivers.sdc
	for corner in slow typical fast; do \
	    $(FIXED_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) -- openroad -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl \
	        > $(VIEW_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    $(FIXED_ENV) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) -- openroad -exit -no_init flow/views.tcl \
	        > $(VIEW_DIR)/views_$$mode.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$$mode.log; exit 1; }; \
	done
	ls $(VIEW_DIR)
	touch $@

# the views against each other and the design, and the timing model against the port budgets
views-check: $(VIEW_DIR)/views.done
	$(PYTHON_EXE) scripts/check_views.py $(VIEW_DIR)

integration-sta: $(VIEW_DIR)/views.done
	INTEGRATION_VIEWS=$(VIEW_DIR) sta -no_init -no_splash -exit scripts/integration_sta.tcl
