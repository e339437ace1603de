RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../build/model)

# link start rule: true is the rule in force, false the rule before its last change
OPEN_ECHO_RESTART ?= true

# configurations of the message model as name:resets:faults
LINK_CONFIGS ?= faults:0:1 resets:2:0

export THREADS TIME_LIMIT RUMUR CC

.PHONY: model model-bug check-rumur

model: check-rumur
	@mkdir -p $(BUILD)
	@status=0; \
	./run_model tx_pipeline.m $(BUILD)/tx_pipeline "PLANTED_BUG: false" || status=1; \
	for config in $(LINK_CONFIGS); do \
	  name=$${config%%:*}; rest=$${config#*:}; resets=$${rest%%:*}; faults=$${rest#*:}; \
	  ./run_model link_messages.m $(BUILD)/link_messages_$$name \
	    "RESETS: $$resets" "FAULTS: $$faults" "OPEN_ECHO_RESTART: $(OPEN_ECHO_RESTART)" || status=1; \
	done; \
	exit $$status

# every planted fault must be found, each with its own message
model-bug: check-rumur
	@mkdir -p $(BUILD)
	@status=0; \
	expect() { \
	  if "$$@"; then echo "$$(basename $$3): planted fault not found"; status=1; fi; \
	}; \
	found() { \
	  grep -q "$$2" $(BUILD)/$$1.log || { echo "$$1: wrong failure"; status=1; }; \
	}; \
	expect ./run_model tx_pipeline.m $(BUILD)/tx_pipeline_bug "PLANTED_BUG: true"; \
	found tx_pipeline_bug "replay read and new-flit write in one edge"; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_bug_nak \
	  "RESETS: 0" "FAULTS: 1" "PLANTED_BUG: 1"; \
	found link_messages_bug_nak "inside the far window\|outside the window\|out of order, lost or duplicated"; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_bug_echo \
	  "RESETS: 0" "FAULTS: 0" "PLANTED_BUG: 2"; \
	found link_messages_bug_echo "another stream\|old stream\|before the link start was sent"; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_old_rule \
	  "RESETS: 0" "FAULTS: 0" "OPEN_ECHO_RESTART: false"; \
	found link_messages_old_rule "before the link start was sent\|another stream\|restarted more often"; \
	[ $$status -eq 0 ] && echo "every planted fault found"; \
	exit $$status

check-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
