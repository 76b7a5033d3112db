# Murphi models of the tracker, checked with rumur

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/model
MODELS := segments pipeline

THREADS := 4
TIME_LIMIT := 300
CC := cc
CFLAGS := -O2 -mcx16

# Both models end in a stuttering state once the stream is done, so only a
# state with no rule enabled counts as a deadlock.
DEADLOCK := stuck

.PHONY: all check-tool clean
all: $(MODELS:%=$(BUILD)/%.pass)

check-tool:
	@command -v rumur > /dev/null || { echo "rumur not found: install the Debian package rumur" >&2; exit 1; }

$(BUILD)/%.c: $(ROOT)/model/%.m | check-tool
	mkdir -p $(BUILD)
	rumur --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier's exit code alone is not trusted: the log must end in its
# success line.
$(BUILD)/%.pass: $(BUILD)/%.checker
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { echo "$*: checker failed or ran past $(TIME_LIMIT) s, see $(BUILD)/$*.log" >&2; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no success line in $(BUILD)/$*.log" >&2; exit 1; }
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /' | tee $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.checker) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
