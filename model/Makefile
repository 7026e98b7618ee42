# Protocol model checks, run by hand and not in CI

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(abspath $(MODEL_DIR)/../build)/model
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

# name  model  constant overrides (NAME=value, comma separated)
PASS_RUNS := \
	link_messages:link_messages: \
	link_drain:link_messages:ERRORS=1,DRAIN_CHECK=1 \
	rx_pipeline:rx_pipeline:

# name  model  overrides  message that the failure must show
FAIL_RUNS := \
	link_no_fresh:link_messages:FRESH_RULE=0:credits.above.the.peer.s.pool \
	link_no_idle_seq:link_messages:IDLE_SEQ_RULE=0,ERRORS=1,DRAIN_CHECK=1:link.drains..violated \
	rx_youngest_first:rx_pipeline:READ_OLDEST_FIRST=0,EGRESS_DEPTH=1:message.lost,.duplicated.or.reordered \
	rx_two_writes:rx_pipeline:ONE_WRITE_PER_CYCLE=0,READ_LATENCY=8:two.egress.writes.of.one.class

.PHONY: model model-negative rumur
.NOTPARALLEL:

rumur:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur
	@command -v $(RUMUR) >/dev/null || { echo "rumur is not installed"; exit 1; }

# Write the model with its overrides, generate, compile and run it
define verify
	set -e; \
	name=$$(echo $(1) | cut -d: -f1); model=$$(echo $(1) | cut -d: -f2); \
	overrides=$$(echo $(1) | cut -d: -f3 | tr ',' ' '); \
	mkdir -p $(BUILD); \
	cp $(MODEL_DIR)/$$model.m $(BUILD)/$$name.m; \
	for o in $$overrides; do \
		key=$${o%%=*}; value=$${o#*=}; \
		grep -q "^  $$key : " $(BUILD)/$$name.m || { echo "$$name: no constant $$key"; exit 1; }; \
		sed -i "s/^  $$key : .*;/  $$key : $$value;/" $(BUILD)/$$name.m; \
	done; \
	$(RUMUR) --threads $(THREADS) --deadlock-detection off \
		--output $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	$(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
	start=$$(date +%s); \
	set +e; timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; set -e; \
	echo "$$name: exit $$status after $$(( $$(date +%s) - start )) s, \
	$$(grep -E '^[[:space:]]+[0-9]+ states,' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//')"
endef

model: rumur
	@for run in $(PASS_RUNS); do \
		$(call verify,$$run); \
		if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
			echo "$$name: FAIL, see $(BUILD)/$$name.log"; exit 1; \
		fi; \
		echo "$$name: pass"; \
	done

# Each run removes one rule and must fail on its own check, not on a time-out
model-negative: rumur
	@for run in $(FAIL_RUNS); do \
		$(call verify,$$run); \
		expected=$$(echo $$run | cut -d: -f4); \
		if [ $$status -ne 1 ] || ! grep -q "$$expected" $(BUILD)/$$name.log; then \
			echo "$$name: FAIL, the rule's removal was not caught"; exit 1; \
		fi; \
		echo "$$name: fails as expected"; \
	done
