# Run alone (make -f flow/backend.mk), this file defines what the top Makefile otherwise gives.
ifeq ($(origin OPENROAD),undefined)
BUILD ?= build/dcu
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 12
CHECK_THREADS ?= 4
PYTHON ?= python3
OPENROAD = BUILD=$(BUILD) FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
CHECK = BUILD=$(BUILD) FLOW_THREADS=$(CHECK_THREADS) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
BACKEND = BUILD=$(BUILD) FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS)

$(BUILD)/%.digest: FORCE
	@mkdir -p $(BUILD)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

FORCE:
endif

VIEWS = $(BUILD)/views
CORNERS = slow typ fast
MODES = func shift
SETTINGS = flow/settings.tcl $(wildcard constraints/*.sdc)

.PHONY: cts route repair final views signoff-own signoff-own-cases
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
repair: $(BUILD)/repair.odb
final: $(BUILD)/final.odb
views: $(VIEWS)/done

# INPUT DIGESTS
# A stage reruns when the content of its scripts or input database changes, not its date.
$(BUILD)/cts.digest: flow/cts.tcl $(SETTINGS) $(BUILD)/place.odb
$(BUILD)/route_first.digest: flow/route.tcl flow/route_detail.tcl flow/route_common.tcl scripts/route_detours.tcl $(SETTINGS) $(BUILD)/cts.odb
$(BUILD)/route.digest: flow/route_antenna.tcl flow/route_common.tcl flow/guides.tcl $(SETTINGS) $(BUILD)/route_first.odb
$(BUILD)/repair.digest: flow/repair.tcl flow/guides.tcl flow/extract.tcl $(SETTINGS) $(BUILD)/route.odb
$(BUILD)/final.digest: flow/finish.tcl $(SETTINGS) $(BUILD)/repair.odb
$(BUILD)/views.digest: flow/views.tcl flow/extract.tcl $(SETTINGS) $(BUILD)/final.odb

# STAGES
$(BUILD)/cts.odb: $(BUILD)/cts.digest
	$(BACKEND) -log $(BUILD)/cts.log flow/cts.tcl

# The route stage's first detailed route is saved in route_first.odb, and the antenna rounds
# read it in a session of their own, so that they can be run again without the first route.
$(BUILD)/route_first.odb: $(BUILD)/route_first.digest
	$(BACKEND) -log $(BUILD)/route_global.log flow/route.tcl
	$(BACKEND) -log $(BUILD)/route.log flow/route_detail.tcl

$(BUILD)/route.odb: $(BUILD)/route.digest
	$(BACKEND) -log $(BUILD)/route_antenna.log flow/route_antenna.tcl

# The repair round on the extracted database, between route and final: the base revision
# repairs hold with every untouched net on its extracted parasitics, routes the changed nets
# again with the clock nets' wires held, gives the nets at any marker new routes, and repeats
# the antenna rounds. The ECO revision runs the same round on slew, setup and hold, with its
# register bar.
# The round runs as openroad sessions of its own: the extraction of each corner, the repair
# and legalization, the global and detailed route of the changed nets with the antenna
# rounds, and the extraction and timing of the result at each corner.
REPAIR_STEPS = repair route
$(BUILD)/repair.odb: $(BUILD)/repair.digest
	for corner in slow fast; do \
	    STEP=extract CORNER=$$corner $(BACKEND) -log $(BUILD)/repair_extract_$$corner.log flow/repair.tcl || exit 1; \
	done
	for step in $(REPAIR_STEPS); do \
	    STEP=$$step $(BACKEND) -log $(BUILD)/repair_$$step.log flow/repair.tcl || exit 1; \
	done
	for corner in slow fast; do \
	    STEP=report CORNER=$$corner $(BACKEND) -log $(BUILD)/repair_report_$$corner.log flow/repair.tcl || exit 1; \
	done
	@grep -h "^repair\(ed\)*:" $(foreach step,$(REPAIR_STEPS),$(BUILD)/repair_$(step).log) $(BUILD)/repair_report_*.log

$(BUILD)/final.odb: $(BUILD)/final.digest
	$(BACKEND) -log $(BUILD)/finish.log flow/finish.tcl

# Each corner's Liberty and SPEF and each mode's SDC come from an openroad run of their own.
$(VIEWS)/done: $(BUILD)/views.digest
	@mkdir -p $(VIEWS)
	for view in $(CORNERS) $(MODES); do \
	    VIEW=$$view $(BACKEND) -log $(VIEWS)/$$view.log flow/views.tcl || exit 1; \
	done
	touch $@

# OWN SIGN-OFF
# Targets that the sign-off command does not measure. Each script exits non-zero on a miss and
# on anything that it cannot read. Every script runs, whatever the others gave, and the target
# fails at the end if one of them failed.
OWN_RUN = if $(1); then echo "signoff-own: $(2) passed"; else echo "signoff-own: $(2) FAILED"; failed=$$((failed + 1)); fi
signoff-own: $(VIEWS)/done
	@failed=0; \
	$(call OWN_RUN,$(PYTHON) scripts/signoff/scan_shift.py $(BUILD)/final.v --work $(BUILD)/own/scan_shift --threads $(CHECK_THREADS),scan_shift); \
	$(call OWN_RUN,$(PYTHON) scripts/signoff/fourstate.py --work $(BUILD)/own/fourstate,fourstate); \
	$(call OWN_RUN,DESIGN=$(BUILD)/final.odb SPEF_DIR=$(VIEWS) SDC=constraints/dcu_func.sdc $(CHECK) scripts/signoff/insertion_delay.tcl,insertion_delay); \
	$(call OWN_RUN,DESIGN=$(BUILD)/final.odb $(CHECK) scripts/signoff/hold_buffers.tcl,hold_buffers); \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    $(call OWN_RUN,DESIGN=$(BUILD)/final.odb SPEF_DIR=$(VIEWS) SDC=constraints/dcu_$$mode.sdc MODE=$$mode CORNER=$$corner $(CHECK) scripts/signoff/clock_slew.tcl,clock_slew $$mode $$corner); \
	done; done; \
	$(call OWN_RUN,DESIGN=$(BUILD)/final.odb $(CHECK) scripts/signoff/outline.tcl,outline); \
	echo "signoff-own: $$failed failed"; \
	test $$failed -eq 0

# Each script must fail on its bad input under tests/cases, for the reason that the case holds.
CASES = $(BUILD)/own/cases
signoff-own-cases:
	@mkdir -p $(CASES)
	! $(PYTHON) scripts/signoff/scan_shift.py tests/cases/scan_broken_chain.v --work $(CASES)/scan_shift > $(CASES)/scan_shift.log
	grep -q "FAIL no pattern came out of chain 1" $(CASES)/scan_shift.log
	! $(PYTHON) scripts/signoff/fourstate.py --design tests/cases/fourstate_unreset/design.json --work $(CASES)/fourstate > $(CASES)/fourstate.log
	grep -q "FAIL .* unknown control output samples" $(CASES)/fourstate.log
	! DESIGN=tests/cases/clock_delay_chain.v SDC=tests/cases/clock_case.sdc $(CHECK) scripts/signoff/insertion_delay.tcl > $(CASES)/insertion_delay.log
	grep -q "FAIL 1 clocks over 3.0 ns" $(CASES)/insertion_delay.log
	! DESIGN=tests/cases/hold_heavy.v $(CHECK) scripts/signoff/hold_buffers.tcl > $(CASES)/hold_buffers.log
	grep -q "FAIL hold buffers take" $(CASES)/hold_buffers.log
	! DESIGN=tests/cases/clock_overload.v SDC=tests/cases/clock_case.sdc MODE=func CORNER=slow $(CHECK) scripts/signoff/clock_slew.tcl > $(CASES)/clock_slew.log
	grep -q "FAIL .* clock pins over 0.6 ns" $(CASES)/clock_slew.log
	! DESIGN=tests/cases/outline_square.def $(CHECK) scripts/signoff/outline.tcl > $(CASES)/outline.log
	grep -q "FAIL 2 of 2 targets missed" $(CASES)/outline.log
	@echo "signoff-own-cases: every script failed on its bad input"

include flow/eco.mk
