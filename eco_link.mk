# release 1.3
# The far stream number in the LINK START word. Its patches apply on top of those of releases 1.1 and 1.2 to a
# copy of the frozen sources in $(LINK_SRC), and its ECO starts from the finished 1.2 layout in $(SESSION_BUILD).
LINK_BUILD ?= build/eco_link
LINK_SRC := $(LINK_BUILD)/src
LINK_PATCHES := $(SESSION_PATCHES) eco/link_start_rtl.patch $(wildcard eco/link_start_bench.patch)

.PHONY: link-src link-synth link-function
link-src: $(LINK_SRC)/design.json

# patched copy
$(LINK_BUILD)/stamps/src: FORCE
	@mkdir -p $(LINK_BUILD)/stamps
	$(call stamp,$(LINK_PATCHES) $(ECO_COPIED),$(LINK_PATCHES))

$(LINK_SRC)/design.json: $(LINK_BUILD)/stamps/src
	rm -rf $(LINK_SRC)
	mkdir -p $(LINK_SRC)
	cp --parents $(ECO_COPIED) $(LINK_SRC)/
	for patch in $(LINK_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -d $(LINK_SRC) < $$patch || exit 1; done
	! find $(LINK_SRC) -name '*.rej' | grep -q .
	python3 flow/stages/move_paths.py $(LINK_SRC)

# resynthesis of the patched RTL, the reference of the ECO's equivalence check
LINK_RTL = $(filter-out %/rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LINK_SRC)/design.json"))["files"]))'))

link-synth: $(LINK_BUILD)/synth/netlist.v

$(LINK_BUILD)/synth/netlist.v: $(LINK_SRC)/design.json tools/synth.tcl $(SYNTH_SDC)
	@mkdir -p $(LINK_BUILD)/synth $(LINK_BUILD)/logs
	rm -rf $(LINK_BUILD)/synth/stages
	$(SYNTHESIZE) $@ $(LINK_BUILD)/synth/stages $(LINK_BUILD)/synth/cells_by_unit.txt $(LINK_RTL) 2>&1 | tee $(LINK_BUILD)/logs/1_synth.log
	cat $(LINK_BUILD)/synth/cells_by_unit.txt

# The patches must apply in order, and the patched bench must pass on the patched RTL, at every landing.
link-function: link-src
	signoff run signoff/$(BLOCK)_link.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/link_function
