MODELS := messages pipeline
BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

MESSAGES_FAULTS := EARLY_FREE BIU_KEEPS_TRANSFERS REQUEST_DURING_EVICTION KEPT_FREE_EARLY RELEASE_UNMATCHED
PIPELINE_FAULTS := NO_RECOMPARE NO_VICTIM_GUARD FILL_NEXT_CYCLE STORE_BETWEEN BYPASS_AT_ALN_ONLY \
                   MATCH_AFTER_WRITE MERGE_INTO_LEAVING LEAVE_UNGUARDED HIT_KEEPS_RESERVATION

.PHONY: all broken clean $(MODELS)
.SECONDARY:

all: $(MODELS)

# CHECKED MODELS

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@command -v rumur >/dev/null || { echo "MODEL FAIL: rumur is not installed (apt-get install -y rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A verifier that finds an error, runs past the limit or crashes fails the target.
$(MODELS): %: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log && [ -n "$$states" ]; then \
	  echo "MODEL PASS $*: $$states states in $$seconds s"; \
	else \
	  tail -40 $(BUILD)/$*.log; \
	  echo "MODEL FAIL $*: exit $$status after $$seconds s, log in $(BUILD)/$*.log"; exit 1; \
	fi

# BROKEN RULES

# Each broken rule is switched on through the FAULT constant, and its verifier must find an error.
broken:
	@mkdir -p $(BUILD)/broken
	@failed=0; \
	for model in $(MODELS); do \
	  if [ $$model = messages ]; then faults="$(MESSAGES_FAULTS)"; else faults="$(PIPELINE_FAULTS)"; fi; \
	  for fault in $$faults; do \
	    name=$(BUILD)/broken/$$model-$$fault; \
	    sed "s/^  FAULT: NO_FAULT;/  FAULT: $$fault;/" $$model.m > $$name.m; \
	    grep -q "^  FAULT: $$fault;" $$name.m || { echo "BROKEN FAIL $$model $$fault: switch not found"; failed=1; continue; }; \
	    rumur $(RUMUR_FLAGS) --output $$name.c $$name.m > $$name.gen.log 2>&1 \
	      && $(CC) $(CFLAGS) -o $$name $$name.c $(LDLIBS) \
	      || { echo "BROKEN FAIL $$model $$fault: verifier not built"; failed=1; continue; }; \
	    timeout $(TIME_LIMIT) $$name > $$name.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "error(s) found" $$name.log; then \
	      message=$$(grep -A2 "error trace for the error" $$name.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	      echo "BROKEN CAUGHT $$model $$fault: $$message"; \
	    else \
	      echo "BROKEN FAIL $$model $$fault: no error found (exit $$status)"; failed=1; \
	    fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ] && echo "MODEL PASS broken: every broken rule was caught" || { echo "MODEL FAIL broken"; exit 1; }

clean:
	rm -rf $(BUILD)
