# ECO REVISION
# dcu_eco is the routed database of dcu repaired to the late change's hold uncertainty and
# transition limit. The base revision's scripts and constraints stay as they are, and the
# ECO's own constraints in eco/ are read after each mode's.
ECO_BUILD = $(dir $(BUILD))dcu_eco
ECO_SDC = eco/dcu_eco.sdc
ECO_OPENROAD = BUILD=$(ECO_BUILD) FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS)
ECO_CHECK = BUILD=$(ECO_BUILD) FLOW_THREADS=$(CHECK_THREADS) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
ECO_FROM = ECO_START=$(BUILD)/final.odb ECO_VIEWS=$(VIEWS)

.PHONY: eco signoff-own-eco
eco: $(ECO_BUILD)/final.odb

# INPUT DIGESTS
$(ECO_BUILD)/%.digest: FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_BUILD)/eco.digest: flow/eco.tcl flow/repair.tcl flow/guides.tcl flow/extract.tcl $(ECO_SDC) $(SETTINGS) $(BUILD)/final.odb $(VIEWS)/done
$(ECO_BUILD)/final.digest: flow/finish.tcl $(SETTINGS) $(ECO_BUILD)/eco.odb

# STAGES
# The round starts from the base revision's final database and the parasitics of its views.
# Between the repair and the route, a session of its own saves the changed nets' guides from a
# global route without wires. The result is extracted and timed at every corner, and those
# parasitics serve the ECO's own sign-off scripts.
ECO_STEPS = repair guide route
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.digest
	for step in $(ECO_STEPS); do \
	    STEP=$$step $(ECO_FROM) $(ECO_OPENROAD) -log $(ECO_BUILD)/eco_$$step.log flow/eco.tcl || exit 1; \
	done
	for corner in $(CORNERS); do \
	    STEP=report CORNER=$$corner $(ECO_FROM) $(ECO_OPENROAD) -log $(ECO_BUILD)/eco_report_$$corner.log flow/eco.tcl || exit 1; \
	done
	@grep -h "^repair\(ed\)*:" $(foreach step,$(ECO_STEPS),$(ECO_BUILD)/eco_$(step).log) $(ECO_BUILD)/eco_report_*.log

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.digest
	FINISH_FROM=$(ECO_BUILD)/eco.odb $(ECO_OPENROAD) -log $(ECO_BUILD)/finish.log flow/finish.tcl

# OWN SIGN-OFF
# The base revision's own scripts, on the ECO's database with its constraints.
ECO_OWN_RUN = if $(1); then echo "signoff-own-eco: $(2) passed"; else echo "signoff-own-eco: $(2) FAILED"; failed=$$((failed + 1)); fi
signoff-own-eco: $(ECO_BUILD)/final.odb
	@failed=0; \
	$(call ECO_OWN_RUN,$(PYTHON) scripts/signoff/scan_shift.py $(ECO_BUILD)/final.v --work $(ECO_BUILD)/own/scan_shift --threads $(CHECK_THREADS),scan_shift); \
	$(call ECO_OWN_RUN,$(PYTHON) scripts/signoff/fourstate.py --work $(ECO_BUILD)/own/fourstate,fourstate); \
	$(call ECO_OWN_RUN,DESIGN=$(ECO_BUILD)/final.odb SPEF_DIR=$(ECO_BUILD)/eco SDC="constraints/dcu_func.sdc $(ECO_SDC)" $(ECO_CHECK) scripts/signoff/insertion_delay.tcl,insertion_delay); \
	$(call ECO_OWN_RUN,DESIGN=$(ECO_BUILD)/final.odb $(ECO_CHECK) scripts/signoff/hold_buffers.tcl,hold_buffers); \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    $(call ECO_OWN_RUN,DESIGN=$(ECO_BUILD)/final.odb SPEF_DIR=$(ECO_BUILD)/eco SDC="constraints/dcu_$$mode.sdc $(ECO_SDC)" MODE=$$mode CORNER=$$corner $(ECO_CHECK) scripts/signoff/clock_slew.tcl,clock_slew $$mode $$corner); \
	done; done; \
	$(call ECO_OWN_RUN,DESIGN=$(ECO_BUILD)/final.odb $(ECO_CHECK) scripts/signoff/outline.tcl,outline); \
	echo "signoff-own-eco: $$failed failed"; \
	test $$failed -eq 0
