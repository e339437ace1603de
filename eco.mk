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

# ECO layout
# The stage edits the 1.0 routed database in $(BUILD) and writes into $(ECO_BUILD). The edit and the setup
# judgement run at SS, hold and the fill at FF, and the final figures one corner a session.
ECO_STAGE := flow/stages/eco_restarts.tcl
ECO_SDC = $(ECO_SRC)/constraints/func.sdc $(ECO_SRC)/constraints/shift.sdc
ECO_STAGE_INPUTS = $(ECO_STAGE) $(STAGE_COMMON) $(BACKEND_COMMON) $(ECO_SDC)
ECO_CORNERS := SS TT FF
ECO_REPORTS := $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/reports/14_finish_timing_$(corner)_func.txt)

.PHONY: eco-layout eco-timing eco-cells eco-cells-bad
eco-layout: $(ECO_BUILD)/$(BLOCK).gds eco-timing eco-cells

$(ECO_BUILD)/stamps/13_eco_restarts: $(ECO_SRC)/design.json $(BUILD)/12_finish.odb FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	$(call stamp,$(ECO_STAGE_INPUTS) $(BUILD)/12_finish.def,edit)

$(ECO_BUILD)/13_eco_restarts.odb: $(ECO_BUILD)/stamps/13_eco_restarts
	@mkdir -p $(ECO_BUILD)/logs
	ECO_BUILD=$(ECO_BUILD) ECO_STEP=edit $(LAYOUT) $(ECO_STAGE) 2>&1 | tee $(ECO_BUILD)/logs/13_eco_restarts.log

$(ECO_BUILD)/stamps/14_finish: $(ECO_BUILD)/13_eco_restarts.odb FORCE
	$(call stamp,$(ECO_STAGE_INPUTS) $(ECO_BUILD)/13_eco_restarts.def,finish)

$(ECO_BUILD)/14_finish.odb: $(ECO_BUILD)/stamps/14_finish
	ECO_BUILD=$(ECO_BUILD) ECO_STEP=finish $(LAYOUT) $(ECO_STAGE) 2>&1 | tee $(ECO_BUILD)/logs/14_finish.log

$(ECO_BUILD)/reports/14_finish_timing_%_func.txt: $(ECO_BUILD)/14_finish.odb
	ECO_BUILD=$(ECO_BUILD) ECO_STEP=report ECO_CORNER=$* $(LAYOUT) $(ECO_STAGE) 2>&1 | tee $(ECO_BUILD)/logs/14_finish_timing_$*.log

eco-timing: $(ECO_REPORTS)

$(ECO_BUILD)/$(BLOCK).gds: $(ECO_BUILD)/14_finish.odb flow/stages/gds.py
	$(PYTHON_EXE) flow/stages/gds.py $(ECO_BUILD)/14_finish.def $@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log

# start cells
# Every cell of the 1.0 layout must stand where it stood, with its master, unless the stage resized it.
eco-cells: $(ECO_BUILD)/14_finish.odb
	python3 flow/stages/eco_cells.py $(BUILD)/12_finish.def $(ECO_BUILD)/14_finish.def $(ECO_BUILD)/reports/eco_changes.txt \
	    | tee $(ECO_BUILD)/reports/eco_cells.txt

# A copy of the final DEF with one start cell moved, one removed and one of another master must fail.
ECO_CELLS_BAD := $(ECO_BUILD)/eco_cells_bad
eco-cells-bad: $(ECO_BUILD)/14_finish.odb
	rm -rf $(ECO_CELLS_BAD)
	mkdir -p $(ECO_CELLS_BAD)
	python3 flow/stages/eco_cells.py --spoil $(ECO_BUILD)/14_finish.def $(ECO_CELLS_BAD)/14_finish.def
	! python3 flow/stages/eco_cells.py $(BUILD)/12_finish.def $(ECO_CELLS_BAD)/14_finish.def \
	    $(ECO_BUILD)/reports/eco_changes.txt > $(ECO_CELLS_BAD)/log
	grep -q '^FAIL moved ' $(ECO_CELLS_BAD)/log
	grep -q '^FAIL removed ' $(ECO_CELLS_BAD)/log
	grep -q '^FAIL master changed ' $(ECO_CELLS_BAD)/log
	@echo "the start-cell check failed on the spoiled layout as expected"

# The patches must still apply, and the patched bench must pass on the patched RTL, at every landing.
.PHONY: eco-function
eco-function: eco-src
	signoff run signoff/$(BLOCK)_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_function
