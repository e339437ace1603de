# release 1.1
# The 1.0 sources stay as they are. Their patched copy in $(ECO_SRC) is what the ECO layout, its resynthesized
# netlist and its sign-off configuration read, and the ECO starts from the 1.0 routed database in $(BUILD).
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/restarts_rtl.patch $(wildcard eco/restarts_bench.patch eco/scan_enable_shift.patch)
ECO_COPIED := design.json $(wildcard rtl/*.v tb/* constraints/*.sdc)

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/design.json

# patched copy
# A patch that no longer applies stops the build. design.json names its files from the project's root, so the
# copy's paths are moved into the copy.
$(ECO_BUILD)/stamps/src: FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED),$(ECO_PATCHES))

$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	! find $(ECO_SRC) -name '*.rej' | grep -q .
	python3 -c 'import json, sys; \
	    root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
	    move = lambda paths: [root + "/" + path for path in paths]; \
	    design["files"] = move(design["files"]); \
	    design["bench"]["files"] = move(design["bench"]["files"]); \
	    design["bench"]["inc"] = move(design["bench"]["inc"]); \
	    design["flow"]["sdc"] = move(design["flow"]["sdc"]); \
	    json.dump(design, open(root + "/design.json", "w"), indent=2)' $(ECO_SRC)

# resynthesis of the patched RTL, the reference of the ECO's equivalence check
ECO_RTL = $(filter-out %/rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))

eco-synth: $(ECO_BUILD)/synth/netlist.v

$(ECO_BUILD)/synth/netlist.v: $(ECO_SRC)/design.json tools/synth.tcl $(SYNTH_SDC)
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	rm -rf $(ECO_BUILD)/synth/stages
	$(SYNTHESIZE) $@ $(ECO_BUILD)/synth/stages $(ECO_BUILD)/synth/cells_by_unit.txt $(ECO_RTL) 2>&1 | tee $(ECO_BUILD)/logs/1_synth.log
	cat $(ECO_BUILD)/synth/cells_by_unit.txt

# The patches must still apply, and the patched bench must pass on the patched RTL, at every landing.
.PHONY: eco-function
eco-function: eco-src
	signoff run signoff/$(BLOCK)_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_function
