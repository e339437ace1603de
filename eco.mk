# release 1.1
# The 1.0 sources stay as they are. Their patched copy in $(ECO_SRC) is what the ECO layout, its resynthesized
# netlist and its sign-off configuration read, and the ECO starts from the 1.0 routed database in $(BUILD).
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/restarts_rtl.patch $(wildcard eco/restarts_bench.patch eco/scan_enable_shift.patch)
ECO_COPIED := design.json $(wildcard rtl/*.v rtl/macros/*.v tb/* constraints/*.sdc)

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

# structure checks of an ECO stage
# A stage stops its edit when the start layout is not the one that the edit was written for. Each case writes a
# spoiled copy of the start with the edits given, runs the stage's edit step on it, and must fail with its own
# error. $(call structure_case,FOLDER,START_DB,EDITS,ERROR,EDIT_STEP,PREPARE) writes the copy to FOLDER/start
# under the start's file name, runs PREPARE if given, and runs EDIT_STEP, which must read the copy there and
# write into FOLDER/scratch.
define structure_case
	rm -rf $(1)
	mkdir -p $(1)/start $(1)/scratch
	SPOIL_DB=$(2) SPOIL_OUT=$(1)/start/$(notdir $(2)) SPOIL_EDITS='$(strip $(3))' $(LAYOUT) tests/eco/spoil_start.tcl > $(1)/spoil.log 2>&1
	$(6)
	! $(5) > $(1)/edit.log 2>&1
	grep -F -- '$(strip $(4))' $(1)/edit.log
endef

# The 1.1 stage reads its start from the flow's build folder and its constraints from the copy of the sources in
# its own folder, so the scratch folder links that copy.
ECO_STRUCTURE := build/eco_structure
ECO_EVENT_D := u_reg_port.u_file.restart_event/D
eco_structure_edit_gate_master = master $(ECO_EVENT_D) OR2x2_ASAP7_75t_R
eco_structure_error_gate_master = is driven by OR2x2_ASAP7_75t_R, not by an AND2
eco_structure_edit_gate_input = join $(ECO_EVENT_D) A B
eco_structure_error_gate_input = restart_rx reaches , exactly one input expected
eco_structure_edit_register_missing = remove u_rx_link.rx_running
eco_structure_error_register_missing = a register of the change is missing
eco_structure_case = $(call structure_case,$(ECO_STRUCTURE)/$(1),$(BUILD)/12_finish.odb,$(eco_structure_edit_$(1)),\
    $(eco_structure_error_$(1)),FLOW_BUILD=$(ECO_STRUCTURE)/$(1)/start ECO_BUILD=$(ECO_STRUCTURE)/$(1)/scratch ECO_STEP=edit \
    $(LAYOUT) $(ECO_STAGE),ln -s $(abspath $(ECO_SRC)) $(ECO_STRUCTURE)/$(1)/scratch/src)

# The AND2 at restart_event's D replaced by an OR2, its restart_rx input moved onto the reset, and rx_running
# removed.
.PHONY: eco-structure-bad
eco-structure-bad: $(ECO_SRC)/design.json $(BUILD)/12_finish.odb
	$(call eco_structure_case,gate_master)
	$(call eco_structure_case,gate_input)
	$(call eco_structure_case,register_missing)
	@echo "the 1.1 stage stopped its edit on each spoiled start layout as expected"

# The patches must still apply, and the patched bench must pass on the patched RTL, at every landing.
.PHONY: eco-function
eco-function: eco-src
	signoff run signoff/$(BLOCK)_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_function

# scan_en in the shift mode, one corner a session
SCAN_STAGE ?= 14_finish
SCAN_SDC ?= $(ECO_SRC)/constraints/shift.sdc
.PHONY: scan-enable scan-enable-bad
scan-enable: $(ECO_BUILD)/14_finish.odb
	@mkdir -p $(ECO_BUILD)/logs
	for corner in SS TT FF; do \
	    FLOW_BUILD=$(ECO_BUILD) SCAN_STAGE=$(SCAN_STAGE) SCAN_CORNER=$$corner SCAN_SDC=$(SCAN_SDC) $(LAYOUT) flow/stages/scan_enable.tcl 2>&1 \
	        | tee $(ECO_BUILD)/logs/scan_enable_$$corner.log || exit 1; \
	done

# The check must fail where scan_en is held constant (the 1.0 shift constraints) and where a margin exceeds its slack.
scan-enable-bad: $(ECO_BUILD)/14_finish.odb
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	! FLOW_BUILD=$(ECO_BUILD) SCAN_STAGE=$(SCAN_STAGE) SCAN_CORNER=FF SCAN_SDC=constraints/shift.sdc SCAN_REPORT=$(ECO_BUILD)/reports/scan_enable_constant.txt \
	    $(LAYOUT) flow/stages/scan_enable.tcl > $(ECO_BUILD)/logs/scan_enable_constant.log 2>&1
	! FLOW_BUILD=$(ECO_BUILD) SCAN_STAGE=$(SCAN_STAGE) SCAN_CORNER=FF SCAN_SDC=$(SCAN_SDC) SCAN_EN_MARGIN=5000 SCAN_REPORT=$(ECO_BUILD)/reports/scan_enable_margin.txt \
	    $(LAYOUT) flow/stages/scan_enable.tcl > $(ECO_BUILD)/logs/scan_enable_margin.log 2>&1
	grep -q 'FAIL .* untimed at its own clock' $(ECO_BUILD)/reports/scan_enable_constant.txt
	grep -q 'FAIL setup slack' $(ECO_BUILD)/reports/scan_enable_margin.txt
	@echo "the scan_en check failed on a constant scan_en and on a 5000 ps margin as expected"

# hold buffers by path
HOLD_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
HOLD_NETLIST ?= $(BUILD)/12_finish.v
.PHONY: hold-buffers hold-buffers-bad
hold-buffers:
	@mkdir -p $(ECO_BUILD)/logs
	python3 flow/stages/hold_buffers.py $(HOLD_NETLIST) $(HOLD_LEFS) 2>&1 | tee $(ECO_BUILD)/logs/hold_buffers_$(notdir $(basename $(HOLD_NETLIST))).log

# a netlist whose hold buffers are renamed, and one with an expression the reader does not take
HOLD_BAD := $(ECO_BUILD)/hold_buffers_bad
hold-buffers-bad:
	rm -rf $(HOLD_BAD)
	mkdir -p $(HOLD_BAD)
	sed -E 's/ hold([0-9]+) \(/ holding\1 (/' $(HOLD_NETLIST) > $(HOLD_BAD)/none.v
	! python3 flow/stages/hold_buffers.py $(HOLD_BAD)/none.v $(HOLD_LEFS) > $(HOLD_BAD)/none.log 2>&1
	grep -q '^FAIL .*no hold buffer' $(HOLD_BAD)/none.log
	sed '0,/^ assign /s//& scan_out[0] = scan_in[0] \& scan_in[1];\n assign /' $(HOLD_NETLIST) > $(HOLD_BAD)/unread.v
	! python3 flow/stages/hold_buffers.py $(HOLD_BAD)/unread.v $(HOLD_LEFS) > $(HOLD_BAD)/unread.log 2>&1
	grep -q '^FAIL .*cannot read' $(HOLD_BAD)/unread.log
	@echo "the hold-buffer listing failed on both spoiled netlists as expected"

# sign-off of the ECO
# The sign-off command and the project's own scripts on the ECO layout. The clock report loads two corners
# in one session, which passes by the XOR and XNOR arcs of the fast library; no clock path holds such a cell.
# The floorplan checks judge the placed database of release 1.0, which the ECO keeps (the frozen check).
# On a routed layout their utilization bound, a placement target, does not apply.
ECO_RUN := build/signoff/$(BLOCK)-eco
ECO_CHECKS := $(CHECKS)/eco
.PHONY: signoff-eco eco-scripts
signoff-eco: $(ECO_BUILD)/$(BLOCK).gds eco-synth eco-timing eco-cells
	status=0; \
	signoff run signoff/$(BLOCK)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-scripts || status=1; \
	exit $$status

eco-scripts: $(ECO_BUILD)/14_finish.odb
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/ir
	status=0; \
	FLOW_BUILD=$(ECO_BUILD) CLOCK_STAGE=14_finish CLOCK_SPEF=$(ECO_BUILD)/14_finish.spef $(LAYOUT) flow/stages/clock_report.tcl \
	    > $(ECO_BUILD)/logs/clock_report.log 2>&1 || status=1; \
	FLOW_BUILD=$(ECO_BUILD) CHECK_STAGE=14_finish $(LAYOUT) flow/stages/slvt_share.tcl > $(ECO_BUILD)/logs/slvt_share.log 2>&1 || status=1; \
	FLOW_BUILD=$(ECO_BUILD) CHECK_STAGE=14_finish $(LAYOUT) flow/stages/hold_area.tcl > $(ECO_BUILD)/logs/hold_area.log 2>&1 || status=1; \
	tests/scan/run.sh $(ECO_BUILD)/14_finish.v $(BUILD)/logs/6_scan_stitch.log $(ECO_CHECKS)/scan_shift > $(ECO_BUILD)/logs/scan_shift.log 2>&1 || status=1; \
	SIMULATE="$(call simulate,reset_bench,$(ECO_CHECKS)/reset_x/files.f)" tests/reset/run.sh $(ECO_SRC)/rtl $(ECO_CHECKS)/reset_x \
	    > $(ECO_BUILD)/logs/reset_x.log 2>&1 || status=1; \
	$(MAKE) scan-enable > $(ECO_BUILD)/logs/scan_enable.log 2>&1 || status=1; \
	$(MAKE) hold-buffers HOLD_NETLIST=$(ECO_BUILD)/14_finish.v > /dev/null 2>&1 || status=1; \
	python3 flow/stages/worst_paths.py $(ECO_RUN) > $(ECO_BUILD)/reports/worst_paths.txt 2>&1 || status=1; \
	for net in VDD VSS; do \
	    IR_NET=$$net IR_OUT=$(ECO_BUILD)/ir IR_DEF=$(ECO_BUILD)/14_finish.def IR_POWER=$(ECO_RUN)/power/instances.tsv \
	        IR_SOURCES=signoff/$(BLOCK)_eco.toml $(VIEWER) flow/stages/ir_map.tcl > $(ECO_BUILD)/logs/ir_map_$$net.log 2>&1 || status=1; \
	done; \
	python3 flow/stages/ir_split.py $(ECO_BUILD)/ir > $(ECO_BUILD)/ir/split.txt 2>&1 || status=1; \
	for log in clock_report slvt_share hold_area scan_shift reset_x; do \
	    echo "== $$log"; tail -n 3 $(ECO_BUILD)/logs/$$log.log; \
	done; \
	cat $(ECO_BUILD)/reports/scan_enable_ss.txt $(ECO_BUILD)/reports/scan_enable_tt.txt $(ECO_BUILD)/reports/scan_enable_ff.txt \
	    $(ECO_BUILD)/reports/worst_paths.txt $(ECO_BUILD)/ir/split.txt; \
	exit $$status

# hand-off views of the ECO layout
# The hand-off rules take the finished layout as 12_finish in their build folder, so the ECO's files are linked
# under that name in a folder of their own, and the views are written from the ECO's constraints.
ECO_FINAL := $(ECO_BUILD)/final
ECO_HANDOFF ?= build/handoff_eco
ECO_HANDOFF_MAKE = $(MAKE) BUILD=$(ECO_FINAL) HANDOFF=$(ECO_HANDOFF) HANDOFF_SDC_DIR=$(ECO_SRC)/constraints \
    -o $(ECO_FINAL)/12_finish.odb -o $(ECO_FINAL)/$(BLOCK).gds
.PHONY: handoff-eco handoff-check-eco handoff-check-bad-eco

$(ECO_FINAL)/12_finish.odb: $(ECO_BUILD)/14_finish.odb $(ECO_BUILD)/$(BLOCK).gds
	mkdir -p $(ECO_FINAL)/logs $(ECO_FINAL)/reports
	for suffix in .odb .def .v _power.v .spef; do ln -sfn ../14_finish$$suffix $(ECO_FINAL)/12_finish$$suffix; done
	ln -sfn ../$(BLOCK).gds $(ECO_FINAL)/$(BLOCK).gds

handoff-eco: $(ECO_FINAL)/12_finish.odb
	$(ECO_HANDOFF_MAKE) handoff

handoff-check-eco: handoff-eco
	$(ECO_HANDOFF_MAKE) handoff-check

handoff-check-bad-eco: handoff-eco
	$(ECO_HANDOFF_MAKE) handoff-check-bad

# picture of the ECO: the added cells and the rerouted nets, highlighted in the box around the cells
.PHONY: picture-eco
picture-eco: eco-cells
	PICTURE_DEF=$(ECO_BUILD)/14_finish.def PICTURE_CHANGES=$(ECO_BUILD)/reports/eco_changes.txt PICTURE_PNG=runs/$(BLOCK)_eco.png \
	    $(VIEWER) flow/stages/eco_picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/picture.log
	test -s runs/$(BLOCK)_eco.png

# one corner alone on a finished layout, for any stage's FF figures (STA-1122 in two-corner sessions)
TIMING_CORNER ?= FF
TIMING_MODE ?= func

.PHONY: corner-timing corner-timing-bad
corner-timing: $(BUILD)/12_finish.odb
	TIMING_DB=$(BUILD)/12_finish.odb TIMING_SPEF=$(BUILD)/12_finish.spef TIMING_SDC=constraints/$(TIMING_MODE).sdc \
	TIMING_CORNER=$(TIMING_CORNER) TIMING_REPORT=$(BUILD)/reports/corner_timing_$(TIMING_MODE)_$(TIMING_CORNER).txt \
	    $(LAYOUT) flow/stages/corner_timing.tcl 2>&1 | tee $(BUILD)/logs/corner_timing_$(TIMING_MODE)_$(TIMING_CORNER).log

# a SPEF that names no net of the layout, and a mode without clocks
corner-timing-bad: $(BUILD)/12_finish.odb
	{ sed '/^\*NAME_MAP/,$$d' $(BUILD)/12_finish.spef; printf '*D_NET no_such_net 0.001\n*CONN\n*I no_such_cell:A I\n*CAP\n1 no_such_net:1 0.001\n*END\n'; } > $(BUILD)/logs/corner_timing_foreign.spef
	! TIMING_DB=$(BUILD)/12_finish.odb TIMING_SPEF=$(BUILD)/logs/corner_timing_foreign.spef TIMING_SDC=constraints/func.sdc TIMING_CORNER=FF \
	$(LAYOUT) flow/stages/corner_timing.tcl > $(BUILD)/logs/corner_timing_spef_bad.log 2>&1
	grep -q '^FAIL .*lack parasitics' $(BUILD)/logs/corner_timing_spef_bad.log
	printf 'set_load 1.0 [all_outputs]\n' > $(BUILD)/logs/corner_timing_no_clock.sdc
	! TIMING_DB=$(BUILD)/12_finish.odb TIMING_SPEF=$(BUILD)/12_finish.spef TIMING_SDC=$(BUILD)/logs/corner_timing_no_clock.sdc TIMING_CORNER=FF \
	$(LAYOUT) flow/stages/corner_timing.tcl > $(BUILD)/logs/corner_timing_sdc_bad.log 2>&1
	grep -q '^FAIL no timed path' $(BUILD)/logs/corner_timing_sdc_bad.log
