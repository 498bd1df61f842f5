# HAND-OFF VIEWS
# The databases are read as they are and never rebuilt from here, so a copied build folder
# serves as well as the flow's own.
HANDOFF = $(BUILD)/handoff
HANDOFF_VIEWS = slow typ fast func shift
PIN_ORDER ?= constraints/pin_order.txt

dcu_DESIGN ?= $(BUILD)/final.odb
dcu_GDS ?= $(BUILD)/final.gds
dcu_SIGNOFF ?= signoff/dcu.toml
dcu_eco_BUILD ?= $(if $(ECO_BUILD),$(ECO_BUILD),$(dir $(BUILD))dcu_eco)
dcu_eco_DESIGN ?= $(dcu_eco_BUILD)/final.odb
dcu_eco_GDS ?= $(dcu_eco_BUILD)/final.gds
dcu_eco_SIGNOFF ?= signoff/dcu_eco.toml

# The ECO revision joins once its database exists.
HANDOFF_REVISIONS ?= dcu $(if $(wildcard $(dcu_eco_DESIGN)),dcu_eco)

# Each mode's SDC files are those that the revision's sign-off configuration lists.
mode_sdc = $(shell $(PYTHON) -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); print(" ".join(f for m in modes if m["name"] == sys.argv[2] for f in m["sdc"]))' $(1) $(2) 2> /dev/null)

# Every view of a revision, REVISION standing for its name.
HANDOFF_FILES = REVISION.gds REVISION.lef REVISION.v pin_order.txt \
    $(foreach corner,slow typ fast,REVISION_$(corner).lib REVISION_$(corner).spef) \
    REVISION_func.sdc REVISION_shift.sdc

# Fails unless every view of revision $(2) in folder $(1) is there and not empty, and the LEF
# has its obstructions and both supply pins on TopMetal2.
check_views = failed=0; \
    for file in $(foreach view,$(HANDOFF_FILES),$(1)/$(subst REVISION,$(2),$(view))); do \
        test -s $$file || { echo "handoff: FAIL $$file is missing or empty"; failed=1; }; \
    done; \
    for supply in VDD VSS; do \
        awk -v pin=$$supply '$$1 == "PIN" && $$2 == pin { inside = 1 } \
            inside && $$1 == "LAYER" && $$2 == "TopMetal2" { found = 1 } \
            $$1 == "END" && $$2 == pin { inside = 0 } END { exit !found }' $(1)/$(2).lef 2> /dev/null \
            || { echo "handoff: FAIL $(1)/$(2).lef has no $$supply pin on TopMetal2"; failed=1; }; \
    done; \
    grep -q "^ *OBS" $(1)/$(2).lef 2> /dev/null || { echo "handoff: FAIL $(1)/$(2).lef has no obstructions"; failed=1; }; \
    test $$failed -eq 0

.PHONY: handoff handoff-cases
handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision)/manifest.txt)
	@echo "handoff: $(strip $(HANDOFF_REVISIONS)) in $(HANDOFF)"

.SECONDARY: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision)/inputs.sha256 $(HANDOFF)/$(revision)/views.done)

# INPUT DIGEST
# The views are written again when a script, a constraint, the database or the GDS changes.
$(HANDOFF)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $($*_DESIGN) $($*_GDS) $(PIN_ORDER) $($*_SIGNOFF); do \
	    test -s $$file || { echo "handoff: $* needs $$file, which is missing or empty"; exit 1; }; \
	done
	@test -n "$(call mode_sdc,$($*_SIGNOFF),func)" || { echo "handoff: $($*_SIGNOFF) lists no SDC for mode func"; exit 1; }
	@test -n "$(call mode_sdc,$($*_SIGNOFF),shift)" || { echo "handoff: $($*_SIGNOFF) lists no SDC for mode shift"; exit 1; }
	@sha256sum flow/views.tcl flow/extract.tcl flow/settings.tcl $(sort $(wildcard constraints/*.sdc) \
	    $(call mode_sdc,$($*_SIGNOFF),func) $(call mode_sdc,$($*_SIGNOFF),shift)) \
	    $($*_DESIGN) $($*_GDS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# VIEWS
# Each corner and each mode is written by an openroad run of its own. The corners take the
# func constraints.
$(HANDOFF)/%/views.done: $(HANDOFF)/%/inputs.sha256
	rm -f $(@D)/*.lib $(@D)/*.spef $(@D)/*.sdc $(@D)/*.lef $(@D)/*.v $(@D)/*.gds
	for view in $(HANDOFF_VIEWS); do \
	    if [ $$view = shift ]; then sdc="$(call mode_sdc,$($*_SIGNOFF),shift)"; else sdc="$(call mode_sdc,$($*_SIGNOFF),func)"; fi; \
	    VIEW=$$view VIEW_DESIGN=$($*_DESIGN) VIEW_FOLDER=$(@D) VIEW_NAME=$* VIEW_SDC="$$sdc" \
	        $(OPENROAD) -log $(@D)/$$view.log flow/views.tcl > /dev/null || { tail -20 $(@D)/$$view.log; exit 1; }; \
	    grep "^views:" $(@D)/$$view.log || true; \
	done
	cp -p $($*_GDS) $(@D)/$*.gds
	touch $@

# CHECK AND MANIFEST
# A failed view check removes the stamp, so that the next run writes the views again. The
# pin order delivered with the views must be the one that the database's pins follow.
$(HANDOFF)/%/manifest.txt: $(HANDOFF)/%/views.done FORCE
	rm -f $@
	cp -p $(PIN_ORDER) $(@D)/pin_order.txt
	@$(call check_views,$(@D),$*) || { rm -f $(@D)/views.done; exit 1; }
	@DESIGN=$($*_DESIGN) PIN_ORDER=$(PIN_ORDER) PIN_ORDER_ONLY=1 $(OPENROAD) scripts/check_floorplan.tcl > $(@D)/pin_order.log \
	    || { grep "pin order" $(@D)/pin_order.log | tail -6; echo "handoff: FAIL the pins of $($*_DESIGN) do not follow $(PIN_ORDER)"; exit 1; }
	@{ echo "revision $*"; \
	   echo "database $($*_DESIGN)"; \
	   echo "commit $$(git describe --always --dirty 2> /dev/null || echo unknown)"; \
	   cd $(@D) && sha256sum $(subst REVISION,$*,$(HANDOFF_FILES)); } > $@.new
	@mv $@.new $@
	@echo "handoff: $* passed the view check, $(@D)/manifest.txt"

# The view check must fail on a folder without views and with a LEF whose VDD pin is on
# TopMetal1.
HANDOFF_CASE = $(BUILD)/cases/handoff
handoff-cases:
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	@printf 'MACRO dcu\n  PIN VDD\n    PORT\n      LAYER TopMetal1 ;\n    END\n  END VDD\n  PIN VSS\n    PORT\n      LAYER TopMetal2 ;\n    END\n  END VSS\n  OBS\n  END\nEND dcu\n' > $(HANDOFF_CASE)/dcu.lef
	@! ( $(call check_views,$(HANDOFF_CASE),dcu) ) > $(HANDOFF_CASE)/check.log
	grep -q "FAIL $(HANDOFF_CASE)/dcu_slow.lib is missing or empty" $(HANDOFF_CASE)/check.log
	grep -q "FAIL $(HANDOFF_CASE)/dcu.lef has no VDD pin on TopMetal2" $(HANDOFF_CASE)/check.log
	! grep -q "no VSS pin" $(HANDOFF_CASE)/check.log
	@echo "handoff-cases: the view check failed on its bad input"
