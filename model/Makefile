RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../build/model)

# link start rule: true is the rule in force, false the rule before its last change
OPEN_ECHO_RESTART ?= true

# session rule: true is that of release 1.2 and later, false that of releases 1.0 and 1.1
COMBINED_RELEASE_CONSUMED ?= true

# link start rule: true adds the far stream number of release 1.3, false is the rule of 1.0 to 1.2
FAR_NUMBER ?= true

# link start rule: true adds the link guard of release 2.0, false is the rule of 1.3 and earlier
LINK_GUARD ?= true

RULES = "OPEN_ECHO_RESTART: $(OPEN_ECHO_RESTART)" "COMBINED_RELEASE_CONSUMED: $(COMBINED_RELEASE_CONSUMED)" "FAR_NUMBER: $(FAR_NUMBER)" "LINK_GUARD: $(LINK_GUARD)"
RULES_1_3 = "OPEN_ECHO_RESTART: true" "COMBINED_RELEASE_CONSUMED: true" "FAR_NUMBER: true" "LINK_GUARD: false"

# configurations of the message model
FAULTS_CONFIG = "RESETS: 0" "FAULTS: 1"
RESETS_CONFIG = "RESETS: 2" "FAULTS: 0" "POWER_ON: 1"
OUTCOME_CONFIG = "RESETS: 1" "FAULTS: 0" "POWER_ON: 1" "STREAM_CHECKS: false"
SESSIONS_CONFIG = "RESETS: 5" "REGISTER_RESETS: 3" "SESSIONS: 3" "FAULTS: 0" "POWER_ON: 2" "TRAFFIC: false"
# one queue row in the last three: with two rows they take 571 s (register, rule of 1.3), 587 s
# (wrap) and over 1200 s (residual) at 4 threads
REGISTER_CONFIG = "RESETS: 1" "REGISTER_RESETS: 1" "FAULTS: 0" "POWER_ON: 1" "ROWS: 1"
WRAP_CONFIG = "RESETS: 3" "SESSIONS: 3" "FAULTS: 0" "POWER_ON: 1" "ROWS: 1"
RESIDUAL_CONFIG = "RESETS: 2" "REGISTER_RESETS: 1" "SESSIONS: 3" "FAULTS: 0" "POWER_ON: 1" "ROWS: 1"

# what a reused session may lose in delivered data or credits
LOSS = data accepted\|data of an old stream\|data arrived for a full queue\|queued data was dropped\|credit count exceeds

# without traffic every run ends in a state with nothing enabled once the resets are spent
NO_DEADLOCK = --deadlock-detection off

export THREADS TIME_LIMIT RUMUR CC

.PHONY: model model-bug model-reuse model-residual model-register-rows check-rumur

model: check-rumur
	@mkdir -p $(BUILD)
	@status=0; \
	./run_model tx_pipeline.m $(BUILD)/tx_pipeline "PLANTED_BUG: false" || status=1; \
	./run_model link_messages.m $(BUILD)/link_messages_faults $(FAULTS_CONFIG) $(RULES) || status=1; \
	./run_model link_messages.m $(BUILD)/link_messages_resets $(RESETS_CONFIG) $(RULES) || status=1; \
	./run_model link_messages.m $(BUILD)/link_messages_outcome $(OUTCOME_CONFIG) $(RULES) || status=1; \
	RUMUR_OPTIONS="$(NO_DEADLOCK)" ./run_model link_messages.m $(BUILD)/link_messages_sessions $(SESSIONS_CONFIG) $(RULES) || status=1; \
	./run_model link_messages.m $(BUILD)/link_messages_register $(REGISTER_CONFIG) $(RULES) || status=1; \
	./run_model link_messages.m $(BUILD)/link_messages_wrap $(WRAP_CONFIG) $(RULES) || status=1; \
	./run_model link_messages.m $(BUILD)/link_messages_residual $(RESIDUAL_CONFIG) $(RULES) || status=1; \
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
	expect ./run_model link_messages.m $(BUILD)/link_messages_bug_guard_far \
	  $(WRAP_CONFIG) "PLANTED_BUG: 3"; \
	found link_messages_bug_guard_far "acknowledgment or NAK of another stream taken"; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_bug_guard_own \
	  $(RESIDUAL_CONFIG) "PLANTED_BUG: 4"; \
	found link_messages_bug_guard_own "acknowledgment or NAK of another stream taken"; \
	[ $$status -eq 0 ] && echo "every planted fault found"; \
	exit $$status

# the session rule of releases 1.0 and 1.1 must reuse a session after a combined release, and a
# reused session must lose data under either rule
model-reuse: check-rumur
	@mkdir -p $(BUILD)
	@status=0; \
	expect() { \
	  if "$$@"; then echo "$$(basename $$3): no failure"; status=1; fi; \
	}; \
	found() { \
	  grep -q "$$2" $(BUILD)/$$1.log || { echo "$$1: wrong failure"; status=1; }; \
	}; \
	export RUMUR_OPTIONS="$(NO_DEADLOCK)"; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_sessions_old \
	  $(SESSIONS_CONFIG) "COMBINED_RELEASE_CONSUMED: false" "FAR_NUMBER: false" "LINK_GUARD: false"; \
	unset RUMUR_OPTIONS; \
	found link_messages_sessions_old "session reused without a register-domain reset"; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_resets_old \
	  $(RESETS_CONFIG) "COMBINED_RELEASE_CONSUMED: false" "FAR_NUMBER: false" "LINK_GUARD: false"; \
	found link_messages_resets_old "session reused without a register-domain reset"; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_reuse_old \
	  "RESETS: 1" "FAULTS: 0" "POWER_ON: 1" "COMBINED_RELEASE_CONSUMED: false" \
	  "CHECK_SESSION_REUSE: false" "STREAM_CHECKS: false" "FAR_NUMBER: false" "LINK_GUARD: false"; \
	found link_messages_reuse_old "$(LOSS)"; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_reuse_register \
	  $(REGISTER_CONFIG) "STREAM_CHECKS: false" "FAR_NUMBER: false" "LINK_GUARD: false"; \
	found link_messages_reuse_register "$(LOSS)"; \
	[ $$status -eq 0 ] && echo "session reuse found, and the data it loses"; \
	exit $$status

check-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }

# The path that the rule of release 1.3 leaves open and the link guard closes: the wrap and residual
# configurations of make model without the guard. Both must fail on it.
model-residual: check-rumur
	@mkdir -p $(BUILD)
	@status=0; \
	expect() { \
	  if "$$@"; then echo "$$(basename $$3): no failure"; status=1; fi; \
	}; \
	found() { \
	  grep -q "$$2" $(BUILD)/$$1.log || { echo "$$1: wrong failure"; status=1; }; \
	}; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_wrap_1.3 $(WRAP_CONFIG) $(RULES_1_3); \
	found link_messages_wrap_1.3 "acknowledgment or NAK of another stream taken"; \
	expect ./run_model link_messages.m $(BUILD)/link_messages_residual_1.3 $(RESIDUAL_CONFIG) $(RULES_1_3); \
	found link_messages_residual_1.3 "acknowledgment or NAK of another stream taken"; \
	[ $$status -eq 0 ] && echo "the open path of release 1.3 found: an acknowledgment made for another stream of the far end"; \
	exit $$status

# The register configuration with the two queue rows that make model leaves out. It took 571 s at four
# threads under the rule of 1.3 and 398 s at eight with the guard, past the limit of make model, so it
# runs here with a limit of its own.
REGISTER_ROWS_CONFIG = "RESETS: 1" "REGISTER_RESETS: 1" "FAULTS: 0" "POWER_ON: 1" "ROWS: 2"
REGISTER_ROWS_LIMIT ?= 1800

model-register-rows: check-rumur
	@mkdir -p $(BUILD)
	@TIME_LIMIT=$(REGISTER_ROWS_LIMIT) ./run_model link_messages.m $(BUILD)/link_messages_register_rows $(REGISTER_ROWS_CONFIG) $(RULES)
