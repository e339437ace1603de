# release 1.2
# The session rule after a combined reset release. Its patches apply on top of those of release 1.1 to a copy of
# the frozen sources in $(SESSION_SRC), and its ECO starts from the finished 1.1 layout in $(ECO_BUILD).
SESSION_BUILD ?= build/eco_session
SESSION_SRC := $(SESSION_BUILD)/src
SESSION_PATCHES := $(ECO_PATCHES) eco/session_rtl.patch $(wildcard eco/session_bench.patch)

.PHONY: session-src session-synth session-function
session-src: $(SESSION_SRC)/design.json

# patched copy
# The patches apply in order, and one that no longer applies stops the build.
$(SESSION_BUILD)/stamps/src: FORCE
	@mkdir -p $(SESSION_BUILD)/stamps
	$(call stamp,$(SESSION_PATCHES) $(ECO_COPIED),$(SESSION_PATCHES))

$(SESSION_SRC)/design.json: $(SESSION_BUILD)/stamps/src
	rm -rf $(SESSION_SRC)
	mkdir -p $(SESSION_SRC)
	cp --parents $(ECO_COPIED) $(SESSION_SRC)/
	for patch in $(SESSION_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -d $(SESSION_SRC) < $$patch || exit 1; done
	! find $(SESSION_SRC) -name '*.rej' | grep -q .
	python3 flow/stages/move_paths.py $(SESSION_SRC)

# resynthesis of the patched RTL, the reference of the ECO's equivalence check
SESSION_RTL = $(filter-out %/rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SESSION_SRC)/design.json"))["files"]))'))

session-synth: $(SESSION_BUILD)/synth/netlist.v

$(SESSION_BUILD)/synth/netlist.v: $(SESSION_SRC)/design.json tools/synth.tcl $(SYNTH_SDC)
	@mkdir -p $(SESSION_BUILD)/synth $(SESSION_BUILD)/logs
	rm -rf $(SESSION_BUILD)/synth/stages
	$(SYNTHESIZE) $@ $(SESSION_BUILD)/synth/stages $(SESSION_BUILD)/synth/cells_by_unit.txt $(SESSION_RTL) 2>&1 | tee $(SESSION_BUILD)/logs/1_synth.log
	cat $(SESSION_BUILD)/synth/cells_by_unit.txt

# The patches must apply in order, and the patched bench must pass on the patched RTL, at every landing.
session-function: session-src
	signoff run signoff/$(BLOCK)_session.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/session_function

# The session bench on the 1.1 RTL, a copy with the 1.1 patches and the session bench but without the
# session patch, must fail, since there the next link reset alone after a combined release restarts at 1.
SESSION_OLD := $(SESSION_BUILD)/on_1_1
SESSION_OLD_RUN := build/signoff/session_on_1_1
.PHONY: session-bench-on-1.1
session-bench-on-1.1:
	rm -rf $(SESSION_OLD)
	mkdir -p $(SESSION_OLD)/src
	cp --parents $(ECO_COPIED) $(SESSION_OLD)/src/
	for patch in $(ECO_PATCHES) eco/session_bench.patch; do patch -p1 --forward --no-backup-if-mismatch -d $(SESSION_OLD)/src < $$patch || exit 1; done
	! find $(SESSION_OLD)/src -name '*.rej' | grep -q .
	python3 flow/stages/move_paths.py $(SESSION_OLD)/src
	! signoff run signoff/$(BLOCK)_session.toml -D session=$(SESSION_OLD) --only design,bench -j $(SIGNOFF_CORES) \
	    --out $(SESSION_OLD_RUN) > $(SESSION_OLD)/signoff.log 2>&1
	grep -q '^FAIL  bench ' $(SESSION_OLD)/signoff.log
	grep -q 'check failed .*STATUS reads [0-9a-f]* after a link reset alone following both resets released in one cycle, local session 2' \
	    '$(SESSION_OLD_RUN)/bench/run.test=registers,then=sessions.log'
	@echo "the session bench failed on the 1.1 RTL as expected"
