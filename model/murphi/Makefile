# ----------------------------------------------------------------------------
# Makefile: build and run the Murphi protocol models
# ----------------------------------------------------------------------------

BUILD   := ../../build/murphi
MODELS  := row_slot read_pipe
THREADS := 4
LIMIT   := 300

RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16

# The row-slot model ends in an idle loop, so only a state without any
# enabled rule counts as a deadlock there.
DEADLOCK_row_slot  := stuck
DEADLOCK_read_pipe := stuttering

.PHONY: all $(MODELS) clean
.SECONDARY:

all: $(MODELS)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) \
	    --colour off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A time-out, a crash or a missing summary fails the run as surely as an
# error that the verifier reports.
$(MODELS): %: $(BUILD)/%
	@rm -f $(BUILD)/$*.log
	@status=0; \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	    echo "$*: FAIL, no result within $(LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    echo "$*: FAIL (exit $$status), see $(BUILD)/$*.log"; exit 1; \
	fi; \
	summary=$$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in" $(BUILD)/$*.log); \
	if [ -z "$$summary" ]; then \
	    echo "$*: FAIL, no state count in $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS,$$summary"

clean:
	rm -f $(foreach model,$(MODELS),$(BUILD)/$(model) $(BUILD)/$(model).c $(BUILD)/$(model).log)
