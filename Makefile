# ============================================================================
# Makefile : build stages of xfmr_engine
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
OPENROAD  ?= openroad
PLATFORM   = ihp-sg13g2
DESIGN     = xfmr_engine

BUILD    ?= build/flow
RESULTS   = $(BUILD)/results/$(PLATFORM)/$(DESIGN)/base
DB        = $(BUILD)/db
REPORTS   = $(BUILD)/reports
LOGS      = $(BUILD)/logs
STAMPS    = $(BUILD)/stamps

export NUM_CORES
export QT_QPA_PLATFORM ?= offscreen
export PROJECT_DIR := $(CURDIR)
export BUILD_DIR   := $(CURDIR)/$(BUILD)

# design.json's file list, package first, each file once
RTL_FILES ?= $(shell python3 -c 'import glob, json; seen = []; [seen.append(f) for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p)) if f not in seen]; print(" ".join(seen))')

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
         VERILOG_FILES="$(abspath $(RTL_FILES))"

RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts grt route eco eco3 drc final gds signoff bench ci ci-function ci-units ci-physical check-power-sources check-scan-final check-tree check-routes check-placed check-floorplan signoff-early ci-flow clean-flow report-crossings report-correlation check-correlation-selftest rc-calibration check-rc-calibration-selftest picture
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Up-to-date keys
# ----------------------------------------------------------------------------

# A stage's stamp is named by a hash of its inputs and of the stage before
# it, so a stage reruns exactly when something it reads has changed.
key = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call key,synth,$(RTL_FILES) flow/config.mk constraints/xfmr_engine_func.sdc)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/settings.tcl flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl flow/pin_order.txt flow/scripts/pdn.tcl)
PLACE_KEY     := $(call key,$(FLOORPLAN_KEY),flow/settings.tcl flow/scripts/global_place.tcl flow/scripts/scan.tcl flow/scripts/detail_place.tcl flow/scripts/pictures.tcl constraints/xfmr_engine_func.sdc)
CTS_KEY       := $(call key,$(PLACE_KEY),flow/settings.tcl flow/scripts/cts.tcl flow/scripts/cts_repair.tcl)
GRT_KEY       := $(call key,$(CTS_KEY),flow/settings.tcl flow/scripts/global_route.tcl flow/scripts/global_route_report.tcl)
ROUTE_KEY     := $(call key,$(GRT_KEY),flow/settings.tcl flow/scripts/detail_route.tcl)
ECO_KEY       := $(call key,$(ROUTE_KEY),flow/settings_eco.tcl flow/scripts/eco_extract.tcl flow/scripts/eco.tcl)
ECO3_KEY      := $(call key,$(ECO_KEY),flow/settings_eco.tcl flow/scripts/eco_extract.tcl flow/scripts/eco.tcl)
DRC_KEY       := $(call key,$(ECO3_KEY),flow/drc_markers.txt flow/scripts/drc_eco.tcl)
FINAL_KEY     := $(call key,$(DRC_KEY),flow/scripts/final.tcl flow/config.mk)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(STAMPS)/synth.$(SYNTH_KEY)

$(STAMPS)/synth.$(SYNTH_KEY):
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	rm -f $(STAMPS)/synth.* $(RESULTS)/1_*
	mkdir -p $(STAMPS)
	$(ORFS) synth
	awk '$$3 ~ /^sg13g2_/ && $$3 !~ /_(buf|tie)/ { cells += $$1; area += $$2 } \
	     END { printf "logic cells %d\nlogic area  %.0f um2\n", cells, area }' \
	  $(BUILD)/reports/$(PLATFORM)/$(DESIGN)/base/synth_stat.txt | tee $(BUILD)/synth_cells.txt
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, macros, pins, power grid
# ----------------------------------------------------------------------------

floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)

$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(DB)/2_*
	mkdir -p $(DB) $(REPORTS) $(LOGS)
	$(RUN_OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/scripts/floorplan.tcl
	$(RUN_OPENROAD) -log $(LOGS)/2_2_macros.log    flow/scripts/macros.tcl
	$(RUN_OPENROAD) -log $(LOGS)/2_3_pins.log      flow/scripts/pins.tcl
	$(RUN_OPENROAD) -log $(LOGS)/2_4_pdn.log       flow/scripts/pdn.tcl
	touch $@

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------

place: $(STAMPS)/place.$(PLACE_KEY)

$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place.* $(DB)/3_*
	$(RUN_OPENROAD) -log $(LOGS)/3_1_global_place.log flow/scripts/global_place.tcl
	$(RUN_OPENROAD) -log $(LOGS)/3_2_scan.log         flow/scripts/scan.tcl
	$(RUN_OPENROAD) -log $(LOGS)/3_3_detail_place.log flow/scripts/detail_place.tcl
	touch $@

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

cts: $(STAMPS)/cts.$(CTS_KEY)

$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/cts.* $(DB)/4_*
	$(RUN_OPENROAD) -log $(LOGS)/4_1_tree.log   flow/scripts/cts.tcl
	$(RUN_OPENROAD) -log $(LOGS)/4_2_repair.log flow/scripts/cts_repair.tcl
	touch $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

grt: $(STAMPS)/grt.$(GRT_KEY)

$(STAMPS)/grt.$(GRT_KEY): $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/grt.* $(DB)/5_1_*
	$(RUN_OPENROAD) -log $(LOGS)/5_1_global_route.log flow/scripts/global_route.tcl
	$(RUN_OPENROAD) -log $(LOGS)/5_1_global_route_report.log flow/scripts/global_route_report.tcl
	touch $@

route: $(STAMPS)/route.$(ROUTE_KEY)

$(STAMPS)/route.$(ROUTE_KEY): $(STAMPS)/grt.$(GRT_KEY)
	rm -f $(STAMPS)/route.* $(DB)/5_2_*
	$(RUN_OPENROAD) -log $(LOGS)/5_2_detail_route.log flow/scripts/detail_route.tcl
	touch $@

# Two rounds of timing repair on extracted parasitics of the routed
# database; the changed nets are routed again in each
eco: $(STAMPS)/eco.$(ECO_KEY)

$(STAMPS)/eco.$(ECO_KEY): $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/eco.* $(DB)/5_3_* $(DB)/5_4_* $(BUILD)/eco/*
	ECO_SOURCE=5_2_route $(RUN_OPENROAD) -log $(LOGS)/5_3_eco_extract.log flow/scripts/eco_extract.tcl
	ECO_SOURCE=5_2_route ECO_TARGET=5_3_eco ECO_ROUND=1 \
	  $(RUN_OPENROAD) -log $(LOGS)/5_3_eco.log flow/scripts/eco.tcl
	ECO_SOURCE=5_3_eco $(RUN_OPENROAD) -log $(LOGS)/5_4_eco_extract.log flow/scripts/eco_extract.tcl
	ECO_SOURCE=5_3_eco ECO_TARGET=5_4_eco ECO_ROUND=2 \
	  $(RUN_OPENROAD) -log $(LOGS)/5_4_eco.log flow/scripts/eco.tcl
	touch $@

# A third round on the second round's routes, on their extraction at
# sign-off's capacitance factors. In R022 the second round's reroute left
# seven endpoints at up to -0.118 ns and one register clock pin at 188 ps
# of slew at sign-off.
eco3: $(STAMPS)/eco3.$(ECO3_KEY)

$(STAMPS)/eco3.$(ECO3_KEY): $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/eco3.* $(DB)/5_5_*
	ECO_SOURCE=5_4_eco $(RUN_OPENROAD) -log $(LOGS)/5_5_eco_extract.log flow/scripts/eco_extract.tcl
	ECO_SOURCE=5_4_eco ECO_TARGET=5_5_eco ECO_ROUND=3 \
	  $(RUN_OPENROAD) -log $(LOGS)/5_5_eco.log flow/scripts/eco.tcl
	touch $@

# Nets under the markers of sign-off's DRC (flow/drc_markers.txt) routed
# again on the third round's routes
drc: $(STAMPS)/drc.$(DRC_KEY)

$(STAMPS)/drc.$(DRC_KEY): $(STAMPS)/eco3.$(ECO3_KEY)
	rm -f $(STAMPS)/drc.* $(DB)/5_6_*
	$(RUN_OPENROAD) -log $(LOGS)/5_6_drc_eco.log flow/scripts/drc_eco.tcl
	touch $@

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

final: $(STAMPS)/final.$(FINAL_KEY)

$(STAMPS)/final.$(FINAL_KEY): $(STAMPS)/drc.$(DRC_KEY)
	rm -f $(STAMPS)/final.* $(BUILD)/6_final.* $(RESULTS)/6_*
	$(RUN_OPENROAD) -log $(LOGS)/6_1_final.log flow/scripts/final.tcl
	POWER_DB=$(BUILD)/6_final.odb POWER_SOURCES=$(BUILD)/power_sources.toml \
	  $(RUN_OPENROAD) -log $(LOGS)/6_2_power_sources.log flow/scripts/power_sources.tcl
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $(BUILD)/6_final.gds
	touch $@

gds: final

# The IR feed points are committed, since sign-off reads them from the
# configuration; they must match the layout that sign-off reads.
check-power-sources: final
	cmp -s $(BUILD)/power_sources.toml signoff/$(DESIGN).power.toml || \
	  { echo "signoff/$(DESIGN).power.toml differs from the layout: commit $(BUILD)/power_sources.toml in its place"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views and the abstract check
# ----------------------------------------------------------------------------

include flow/views.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

ci-flow: place
	$(MAKE) --no-print-directory check-placed

# A warning while the SDC is read means that a name in it matched nothing.
check-placed:
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(RUN_OPENROAD) -log $(LOGS)/check_placed_$$mode.log flow/scripts/check_placed.tcl || exit 1; \
	  if sed -n '/^constraints: reading/,/^constraints: done/p' $(LOGS)/check_placed_$$mode.log | grep "STA-"; then \
	    echo "ci-flow: the $$mode SDC names an object that does not exist"; exit 1; \
	  fi; \
	done
	$(RUN_OPENROAD) -log $(LOGS)/check_floorplan.log flow/check_floorplan.tcl

# Nets that must route round an SRAM, from a stage database
CROSS_DB ?= $(DB)/3_3_place.odb
report-crossings:
	CROSS_DB=$(CROSS_DB) $(RUN_OPENROAD) -log $(LOGS)/sram_crossings.log flow/scripts/sram_crossings.tcl

# Setup slack of sign-off's worst endpoints on sign-off's extraction
# (slow corner, func), against the flow's global-route estimate of the same
# endpoints ahead of detailed routing
CORR_DB    ?= $(DB)/5_1_grt.odb
CORR_FINAL ?= $(BUILD)/6_final.odb
CORR_SPEF  ?= $(SIGNOFF_OUT)/run/parasitics/slow_1p08V_125C.spef

report-correlation:
	mkdir -p $(REPORTS) $(LOGS)
	SLACK_DB=$(CORR_DB) SLACK_ESTIMATE=global_routing SLACK_COUNT=20000 SLACK_OUT=$(REPORTS)/slack_global_route.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/slack_global_route.log flow/scripts/endpoint_slack.tcl
	SLACK_DB=$(CORR_FINAL) SLACK_SPEF=$(CORR_SPEF) SLACK_COUNT=200 SLACK_OUT=$(REPORTS)/slack_signoff.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/slack_signoff.log flow/scripts/endpoint_slack.tcl
	python3 flow/slack_correlation.py $(REPORTS)/slack_global_route.txt $(REPORTS)/slack_signoff.txt 20 \
	  | tee $(REPORTS)/slack_correlation.txt

# Layer capacitance of the global-route estimate against the extraction of
# the routed nets (settings.tcl, grt_layer_capacitance): the estimate's
# per-layer lengths on a global-route database and the extracted wire
# capacitance of the routed database built from it
RC_GRT_DB   ?= $(DB)/5_1_grt.odb
RC_ROUTE_DB ?= $(DB)/5_2_route.odb
RC_OUT      ?= $(REPORTS)/rc_calibration

rc-calibration:
	mkdir -p $(RC_OUT) $(LOGS)
	RC_DB=$(abspath $(RC_GRT_DB)) RC_MODE=estimate RC_OUT=$(abspath $(RC_OUT))/estimate.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/rc_nets_estimate.log flow/scripts/rc_nets.tcl
	RC_DB=$(abspath $(RC_ROUTE_DB)) RC_MODE=extract RC_OUT=$(abspath $(RC_OUT))/extracted.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/rc_nets_extract.log flow/scripts/rc_nets.tcl
	python3 flow/rc_calibration.py $(RC_OUT)/estimate.txt $(RC_OUT)/extracted.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl | tee $(RC_OUT)/rc_calibration.txt

# The fit must recover the figures of a synthetic case and refuse a figure
# that is no number and lists whose nets do not match
check-rc-calibration-selftest:
	python3 flow/rc_calibration.py tests/cases/rc_calibration/estimate.txt tests/cases/rc_calibration/extracted.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl | grep -E "^Metal[2-5] .* (0.1600|0.1800|0.2000|0.2100) "
	test $$(python3 flow/rc_calibration.py tests/cases/rc_calibration/estimate.txt tests/cases/rc_calibration/extracted.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl | grep -cE "^Metal[2-5] .* (0.1600|0.1800|0.2000|0.2100) ") -eq 4
	! python3 flow/rc_calibration.py tests/cases/rc_calibration/estimate.txt tests/cases/rc_calibration/bad_number.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
	! python3 flow/rc_calibration.py tests/cases/rc_calibration/estimate.txt tests/cases/rc_calibration/missing_nets.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
	@echo "check-rc-calibration-selftest: PASS"

# The README's layout picture from a final database, shrunk to 650 pixels
PICTURE_DB ?= $(BUILD)/6_final.odb
PICTURE    ?= runs/layout.png
picture:
	mkdir -p $(LOGS)
	PICTURE_DB=$(PICTURE_DB) PICTURE_OUT=$(abspath $(LOGS))/picture_full.png \
	  $(OPENROAD) -no_init -no_splash -exit -log $(LOGS)/picture.log flow/scripts/readme_picture.tcl
	convert $(LOGS)/picture_full.png -resize 650x650 -colors 64 PNG8:$(PICTURE)

# The correlation report must read a good pair of lists and refuse a
# slack that is no number and a reference endpoint that the estimate lacks
check-correlation-selftest:
	python3 flow/slack_correlation.py tests/cases/correlation/estimate.txt tests/cases/correlation/reference.txt
	! python3 flow/slack_correlation.py tests/cases/correlation/estimate.txt tests/cases/correlation/bad_number.txt
	! python3 flow/slack_correlation.py tests/cases/correlation/estimate.txt tests/cases/correlation/missing_endpoint.txt
	! python3 flow/slack_correlation.py tests/cases/correlation/estimate.txt tests/cases/correlation/no_such_file.txt
	@echo "check-correlation-selftest: PASS"

check-floorplan: place
	$(RUN_OPENROAD) -log $(LOGS)/check_floorplan.log flow/check_floorplan.tcl

signoff-early: place
	signoff run signoff/$(DESIGN).toml --early $(DB)/3_3_place.odb

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

check-xstate:
	python3 tests/xstate/run.py

check-scan: place
	python3 tests/scan/run.py --db $(DB)/3_3_place.odb

check-scan-final: final
	python3 tests/scan/run.py --db $(BUILD)/6_final.odb

# Clock arrivals by tree at each corner, against the limits in settings.tcl.
# It reads the final database as it stands and builds nothing. Each corner
# reads its own extraction, scaled as sign-off scales it, where CORNER in
# TREE_SPEF names the corner. An earlier stage is named by TREE_DB, with
# TREE_SPEF or TREE_ESTIMATE=global_routing once it is routed.
TREE_DB   ?= $(BUILD)/6_final.odb
TREE_SPEF ?= $(if $(filter $(BUILD)/6_final.odb,$(TREE_DB)),$(BUILD)/6_final_CORNER.spef)

# Every signal net of the final database has a wire (R026: one merged
# net of an ECO round was never routed)
check-routes:
	mkdir -p $(REPORTS) $(LOGS)
	CHECK_DB=$(BUILD)/6_final.odb CHECK_OUT=$(REPORTS)/final_routes.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/check_routes.log flow/scripts/check_routes.tcl

check-tree:
	mkdir -p $(REPORTS) $(LOGS)
	failed=0; \
	for corner in slow fast; do \
	  TREE_DB=$(TREE_DB) TREE_SPEF=$(subst CORNER,$$corner,$(TREE_SPEF)) TREE_CORNER=$$corner TREE_OUT=$(REPORTS)/tree_$$corner.txt \
	    $(RUN_OPENROAD) -log $(LOGS)/check_tree_$$corner.log flow/scripts/tree_report.tcl || failed=1; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Every result from the committed files, then the sign-off command and the
# project's own checks. Each part leaves a result line, as in CI.
SIGNOFF_OUT   = build/signoff_full
SIGNOFF_PARTS = signoff xstate scan floorplan routes tree abstract views power-sources

signoff: final views
	rm -rf $(SIGNOFF_OUT)/parts
	mkdir -p $(SIGNOFF_OUT)/parts
	-signoff run signoff/$(DESIGN).toml --record --out $(SIGNOFF_OUT)/run -j $(NUM_CORES) \
	  > $(SIGNOFF_OUT)/parts/signoff.log 2>&1 && touch $(SIGNOFF_OUT)/parts/signoff.pass
	-python3 tests/xstate/run.py > $(SIGNOFF_OUT)/parts/xstate.log 2>&1 && touch $(SIGNOFF_OUT)/parts/xstate.pass
	-python3 tests/scan/run.py --db $(BUILD)/6_final.odb > $(SIGNOFF_OUT)/parts/scan.log 2>&1 \
	  && touch $(SIGNOFF_OUT)/parts/scan.pass
	-CHECK_DB=$(BUILD)/6_final.odb $(RUN_OPENROAD) -log $(SIGNOFF_OUT)/parts/floorplan.log flow/check_floorplan.tcl \
	  && touch $(SIGNOFF_OUT)/parts/floorplan.pass
	-$(MAKE) --no-print-directory check-routes > $(SIGNOFF_OUT)/parts/routes.log 2>&1 \
	  && touch $(SIGNOFF_OUT)/parts/routes.pass
	-$(MAKE) --no-print-directory check-tree > $(SIGNOFF_OUT)/parts/tree.log 2>&1 \
	  && touch $(SIGNOFF_OUT)/parts/tree.pass
	-$(MAKE) --no-print-directory check-abstract > $(SIGNOFF_OUT)/parts/abstract.log 2>&1 \
	  && touch $(SIGNOFF_OUT)/parts/abstract.pass
	-$(MAKE) --no-print-directory check-views > $(SIGNOFF_OUT)/parts/views.log 2>&1 \
	  && touch $(SIGNOFF_OUT)/parts/views.pass
	-$(MAKE) --no-print-directory check-power-sources > $(SIGNOFF_OUT)/parts/power-sources.log 2>&1 \
	  && touch $(SIGNOFF_OUT)/parts/power-sources.pass
	@tail -n 3 $(SIGNOFF_OUT)/parts/signoff.log
	@passed=0; failed=0; \
	for part in $(SIGNOFF_PARTS); do \
	  if [ -f $(SIGNOFF_OUT)/parts/$$part.pass ]; then echo "PASS $$part"; passed=$$((passed + 1)); \
	  else echo "FAIL $$part"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff_bench -j $(NUM_CORES)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function and layout run side by side; each part leaves a result line, and
# the summary counts them, so a part that could not run counts as failed.
CI_OUT = build/ci
CI_PARTS = model xstate function units flow early scan

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	-$(MAKE) --no-print-directory -k -j 3 ci-function ci-units ci-physical
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  if [ -f $(CI_OUT)/$$part.pass ]; then echo "PASS $$part"; passed=$$((passed + 1)); \
	  else echo "FAIL $$part"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	-python3 model/test_model.py > $(CI_OUT)/model.log 2>&1 && touch $(CI_OUT)/model.pass
	-python3 tests/xstate/run.py > $(CI_OUT)/xstate.log 2>&1 && touch $(CI_OUT)/xstate.pass
	-signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j 6 \
	  > $(CI_OUT)/function.log 2>&1 && touch $(CI_OUT)/function.pass
	-tail -n 12 $(CI_OUT)/function.log

# Unit benches: arithmetic units, host-side units and engine runs
ci-units:
	-{ BUILD_DIR=$(CURDIR)/$(CI_OUT)/unit THREADS=2 bash tests/unit/run_arith.sh && \
	   BUILD_DIR=$(CURDIR)/$(CI_OUT)/unit THREADS=2 bash tests/unit/run_host.sh && \
	   BUILD_DIR=$(CURDIR)/$(CI_OUT)/core THREADS=2 bash tests/unit/run_core.sh; } \
	  > $(CI_OUT)/units.log 2>&1 && touch $(CI_OUT)/units.pass
	-grep -E "^(PASS|FAIL)" $(CI_OUT)/units.log

ci-physical:
	-$(MAKE) --no-print-directory ci-flow > $(CI_OUT)/flow.log 2>&1 && touch $(CI_OUT)/flow.pass
	-signoff run signoff/$(DESIGN).toml --early $(DB)/3_3_place.odb --out $(CI_OUT)/early -j 4 \
	  > $(CI_OUT)/early.log 2>&1 && touch $(CI_OUT)/early.pass
	-python3 tests/scan/run.py --db $(DB)/3_3_place.odb > $(CI_OUT)/scan.log 2>&1 && touch $(CI_OUT)/scan.pass
	-tail -n 8 $(CI_OUT)/early.log
