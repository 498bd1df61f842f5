BUILD ?= build/dcu
LFB_COUNT ?= 2
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 12
CHECK_THREADS ?= 4
PYTHON ?= python3

export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= python3
export TMPDIR := /tmp

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := $(wildcard constraints/*.sdc)
YOSYS = BUILD=$(BUILD) DESIGN_JSON=design.json LFB_COUNT=$(LFB_COUNT) yosys -q -c
OPENROAD = BUILD=$(BUILD) FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
CHECK = BUILD=$(BUILD) FLOW_THREADS=$(CHECK_THREADS) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
# The tree, route, repair and ECO stages run on ROUTE_THREADS, since detailed routing takes most
# of the build's time. A stage repeats exactly only at the thread count that made it.
BACKEND = BUILD=$(BUILD) FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS)
SIGNOFF = signoff run signoff/dcu.toml

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn global-place place image doc-image routed-image model bench early check-floorplan route-markers route-markers-case \
        check-floorplan-case lfb-count audit ci signoff clean

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
image: $(BUILD)/place.png

# INPUT DIGESTS
# A stage reruns when the content of its scripts, settings or input database changes, not its
# date. Each digest file is rewritten only when the digest differs.
$(BUILD)/%.digest: FORCE
	@mkdir -p $(BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo "LFB_COUNT=$(LFB_COUNT)"; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

FORCE:

$(BUILD)/synth.digest: flow/synth.tcl flow/abc.script design.json $(RTL)
$(BUILD)/floorplan.digest: flow/floorplan.tcl flow/settings.tcl constraints/pin_order.txt $(SDC) $(BUILD)/synth.v
$(BUILD)/scan.digest: flow/scan.tcl flow/settings.tcl $(SDC) $(BUILD)/floorplan.odb
$(BUILD)/pdn.digest: flow/pdn.tcl flow/settings.tcl $(SDC) $(BUILD)/scan.odb
$(BUILD)/place.digest: flow/place.tcl flow/stitch.tcl flow/fanout.tcl flow/settings.tcl $(SDC) $(BUILD)/pdn.odb

# STAGES
$(BUILD)/synth.v: $(BUILD)/synth.digest
	$(YOSYS) flow/synth.tcl -l $(BUILD)/synth.log
	@grep -E "cells$$|Chip area" $(BUILD)/synth_stat.txt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.digest
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/scan.odb: $(BUILD)/scan.digest
	$(OPENROAD) -log $(BUILD)/scan.log flow/scan.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.digest
	$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

# Global placement ends with the stitched chains in global_place.odb, which CI stops at.
$(BUILD)/global_place.odb: $(BUILD)/place.digest
	PLACE_STOP=global $(OPENROAD) -log $(BUILD)/global_place.log flow/place.tcl

global-place: $(BUILD)/global_place.odb

$(BUILD)/place.odb: $(BUILD)/place.digest
	$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/place.def $(BUILD)/place.png > $(BUILD)/image.log

$(BUILD)/place.png: $(BUILD)/place.odb

# The small picture at the top of the README
doc-image: $(BUILD)/place.odb
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/place.def doc/images/dcu_placed.png 750 500 > $(BUILD)/image_doc.log

# The README's picture of the routed base revision, from its final GDS.
routed-image: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/routed_image.py $(BUILD)/final.gds doc/images/dcu_routed_mend_route.png 1200 806

# CHECKS
# Endpoints of the placed netlist under the margin, by cone, with ideal clocks and the placement
# estimate. AUDIT_MARGIN (ns) and AUDIT_OUT override the script's margin and report file.
audit: $(BUILD)/global_place.odb
	$(CHECK) scripts/cone_audit.tcl

model:
	$(MAKE) -C model

# Coverage joins the bench from RTL freeze on.
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# PLACED selects the database that the early sign-off and the floorplan check read. CI clears
# PLACED_BUILD, so that a failed placement is not tried again by the later steps.
PLACED ?= $(BUILD)/place.odb
PLACED_BUILD ?= $(PLACED)

early: $(PLACED_BUILD)
	$(SIGNOFF) --early $(PLACED)

check-floorplan: $(PLACED_BUILD)
	DESIGN=$(PLACED) $(CHECK) scripts/check_floorplan.tcl

# The check must fail on the bad floorplan and the bad pin order under tests/cases, for the
# reasons that they hold.
check-floorplan-case:
	@mkdir -p $(BUILD)/cases
	! DESIGN=tests/cases/floorplan_misplaced.def $(CHECK) scripts/check_floorplan.tcl > $(BUILD)/cases/check_floorplan.log
	grep -q "FAIL outline" $(BUILD)/cases/check_floorplan.log
	grep -q "FAIL orientation" $(BUILD)/cases/check_floorplan.log
	grep -q "FAIL pin side" $(BUILD)/cases/check_floorplan.log
	! DESIGN=tests/cases/pin_order_swapped.def PIN_ORDER=tests/cases/pin_order_swapped.txt $(CHECK) scripts/check_floorplan.tcl > $(BUILD)/cases/pin_order.log
	grep -qF "FAIL pin order: ld0_addr[1] is off its position" $(BUILD)/cases/pin_order.log
	grep -qF "FAIL pin order: fill_ready is not on the south edge" $(BUILD)/cases/pin_order.log
	grep -qF "FAIL pin order: mbist_ready is on Metal2" $(BUILD)/cases/pin_order.log
	grep -qF "FAIL pin order: clk is listed twice" $(BUILD)/cases/pin_order.log
	grep -qF "FAIL pin order: test_mode is missing" $(BUILD)/cases/pin_order.log
	@echo "check-floorplan-case: the check failed on its bad input"

# Markers of a detailed route by region of the floorplan (REPORT names the router's report).
route-markers:
	$(PYTHON) scripts/route_markers.py $(REPORT) --image $(BUILD)/route_markers.png

# The marker script must stop on a report line that it cannot read.
route-markers-case:
	@mkdir -p $(BUILD)/cases
	! $(PYTHON) scripts/route_markers.py tests/cases/markers_unread.rpt > $(BUILD)/cases/route_markers.log 2>&1
	grep -qF "markers_unread.rpt:6: unread line" $(BUILD)/cases/route_markers.log
	@echo "route-markers-case: the script failed on its bad input"

# The line-fill buffer count is the one of 2 and 3 whose netlist is nearer 30,000 cells.
lfb-count:
	for count in 2 3; do \
	    mkdir -p $(BUILD)/lfb$$count; \
	    BUILD=$(BUILD)/lfb$$count DESIGN_JSON=design.json LFB_COUNT=$$count yosys -q -c flow/synth.tcl \
	        -l $(BUILD)/lfb$$count/synth.log || exit 1; \
	    echo "LFB_COUNT=$$count $$(grep -E 'cells$$' $(BUILD)/lfb$$count/synth_stat.txt | head -1)"; \
	done

# SIGN-OFF
# Rebuilds both revisions from the checkout, the base and then its ECO, and runs the whole
# sign-off and the project's own scripts on each. The base revision's sign-off runs beside the
# ECO round on SIGNOFF_BESIDE_JOBS, and the ECO revision's beside the own scripts, each with its
# output held in $(SIGNOFF_LOG) until it ends. Every run goes ahead whatever the others gave,
# and a miss of any fails the target; listed misses stand in signoff/pending.
# SIGNOFF_ARGS passes flags on, such as --record to write runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 10
SIGNOFF_BESIDE_JOBS ?= 3
SIGNOFF_LOG = $(dir $(BUILD))signoff_logs
signoff: views
	@failed=0; rm -rf $(SIGNOFF_LOG); mkdir -p $(SIGNOFF_LOG); \
	$(SIGNOFF) -j $(SIGNOFF_BESIDE_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG)/dcu.log 2>&1 & base=$$!; \
	$(MAKE) eco || failed=$$((failed + 1)); \
	wait $$base || failed=$$((failed + 1)); \
	cat $(SIGNOFF_LOG)/dcu.log; \
	signoff run signoff/dcu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG)/dcu_eco.log 2>&1 & eco=$$!; \
	$(MAKE) signoff-own || failed=$$((failed + 1)); \
	$(MAKE) signoff-own-eco || failed=$$((failed + 1)); \
	wait $$eco || failed=$$((failed + 1)); \
	cat $(SIGNOFF_LOG)/dcu_eco.log; \
	echo "signoff: $$failed of 5 steps failed"; \
	test $$failed -eq 0

# CI
# Runs from a fresh clone: sign-off of the sources and bench, the flow through placement
# (global placement and the legalized database, whose keep-outs the floorplan check needs),
# the early sign-off of that database and the floorplan check with its bad case. A step that
# fails does not stop the rest, and the run fails at the end.
# The steps of CI_BESIDE need no placement, so they run beside the flow. Their output is held
# in $(CI_LOG)/beside.log and printed after the flow's steps, so that the two do not mix.
CI_STEPS = bench place early check-floorplan check-floorplan-case route-markers-case
CI_BESIDE = bench check-floorplan-case route-markers-case
CI_LOG = $(BUILD)/ci

ci:
	@rm -rf $(CI_LOG); mkdir -p $(CI_LOG); \
	run_step() { \
	    if $(MAKE) $$1 PLACED_BUILD=; then \
	        echo "ci: $$1 passed"; echo $$1 >> $(CI_LOG)/passed; \
	    else \
	        echo "ci: $$1 FAILED"; \
	    fi; \
	}; \
	for step in $(filter $(CI_BESIDE),$(CI_STEPS)); do \
	    run_step $$step; \
	done > $(CI_LOG)/beside.log 2>&1 & \
	beside=$$!; \
	for step in $(filter-out $(CI_BESIDE),$(CI_STEPS)); do \
	    run_step $$step; \
	done; \
	wait $$beside; \
	cat $(CI_LOG)/beside.log; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -qx "$$step" $(CI_LOG)/passed 2> /dev/null; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

-include flow/backend.mk
include flow/handoff.mk
