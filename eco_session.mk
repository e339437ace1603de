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

# ECO layout
# The stage edits the finished 1.1 layout in $(ECO_BUILD) and writes into $(SESSION_BUILD). The edit and the setup
# judgement run at SS, hold and the fill at FF, and the final figures one corner a session. The margins are
# slacks in ps, or +N for N ps above the worst slack, which forces a repair.
SESSION_STAGE := flow/stages/eco_session.tcl
SESSION_SDC = $(SESSION_SRC)/constraints/func.sdc $(SESSION_SRC)/constraints/shift.sdc
SESSION_STAGE_INPUTS = $(SESSION_STAGE) flow/stages/eco_common.tcl flow/stages/port_reference.tcl $(ECO_REPAIR_OPTIONS) $(STAGE_COMMON) $(BACKEND_COMMON) $(SESSION_SDC)
SESSION_SETUP_MARGIN ?=
SESSION_HOLD_MARGIN ?=
SESSION_CORNERS := SS TT FF
SESSION_REPORTS := $(foreach corner,$(SESSION_CORNERS),$(SESSION_BUILD)/reports/16_finish_timing_$(corner)_func.txt)
session_stage = ECO_BUILD=$(ECO_BUILD) SESSION_BUILD=$(2) SESSION_SRC=$(SESSION_SRC) SESSION_STEP=$(1) ECO_REPAIR_OPTIONS=$(ECO_REPAIR_OPTIONS) \
    $(LAYOUT) $(SESSION_STAGE)
export SESSION_SETUP_MARGIN SESSION_HOLD_MARGIN

.PHONY: session-layout session-timing session-cells session-gds session-scan-shift
session-layout: $(SESSION_BUILD)/$(BLOCK).gds session-timing session-cells

$(SESSION_BUILD)/stamps/15_eco_session: $(SESSION_SRC)/design.json $(ECO_BUILD)/14_finish.odb FORCE
	@mkdir -p $(SESSION_BUILD)/stamps
	$(call stamp,$(SESSION_STAGE_INPUTS) $(ECO_BUILD)/14_finish.def $(BUILD)/logs/6_scan_stitch.log,edit $(SESSION_SETUP_MARGIN))

$(SESSION_BUILD)/15_eco_session.odb: $(SESSION_BUILD)/stamps/15_eco_session
	@mkdir -p $(SESSION_BUILD)/logs
	$(call session_stage,edit,$(SESSION_BUILD)) 2>&1 | tee $(SESSION_BUILD)/logs/15_eco_session.log

$(SESSION_BUILD)/stamps/16_finish: $(SESSION_BUILD)/15_eco_session.odb FORCE
	$(call stamp,$(SESSION_STAGE_INPUTS) $(SESSION_BUILD)/15_eco_session.def,finish $(SESSION_HOLD_MARGIN))

$(SESSION_BUILD)/16_finish.odb: $(SESSION_BUILD)/stamps/16_finish
	$(call session_stage,finish,$(SESSION_BUILD)) 2>&1 | tee $(SESSION_BUILD)/logs/16_finish.log

$(SESSION_BUILD)/reports/16_finish_timing_%_func.txt: $(SESSION_BUILD)/16_finish.odb
	SESSION_CORNER=$* $(call session_stage,report,$(SESSION_BUILD)) 2>&1 | tee $(SESSION_BUILD)/logs/16_finish_timing_$*.log

session-timing: $(SESSION_REPORTS)

session-gds: $(SESSION_BUILD)/$(BLOCK).gds

$(SESSION_BUILD)/$(BLOCK).gds: $(SESSION_BUILD)/16_finish.odb flow/stages/gds.py
	$(PYTHON_EXE) flow/stages/gds.py $(SESSION_BUILD)/16_finish.def $@ 2>&1 | tee $(SESSION_BUILD)/logs/gds.log

# start cells
# Every cell of the 1.1 layout must stand where it stood, with its master, unless the stage resized it.
session-cells: $(SESSION_BUILD)/16_finish.odb
	python3 flow/stages/eco_cells.py $(ECO_BUILD)/14_finish.def $(SESSION_BUILD)/16_finish.def $(SESSION_BUILD)/reports/eco_changes.txt \
	    | tee $(SESSION_BUILD)/reports/eco_cells.txt

# The chains with the new flop, against the stitch lengths of release 1.0 with its chain grown by one.
session-scan-shift: $(SESSION_BUILD)/16_finish.odb
	tests/scan/run.sh $(SESSION_BUILD)/16_finish.v $(SESSION_BUILD)/reports/scan_stitch.log $(CHECKS)/session/scan_shift \
	    2>&1 | tee $(SESSION_BUILD)/logs/scan_shift.log

# repair branches on forced cases
# Each branch runs once in a folder of its own with a margin above the worst slack, so that it must change
# cells. The start cells are then checked against the 1.1 layout as in the real run.
SESSION_SETUP_CASE := build/eco_session_setup
SESSION_HOLD_CASE := build/eco_session_hold
FORCED_SETUP_MARGIN ?= +40
FORCED_HOLD_MARGIN ?= +3
.PHONY: session-repair-setup session-repair-hold

session-repair-setup: $(SESSION_SRC)/design.json $(ECO_BUILD)/14_finish.odb
	rm -rf $(SESSION_SETUP_CASE)
	mkdir -p $(SESSION_SETUP_CASE)/logs
	SESSION_SETUP_MARGIN=$(FORCED_SETUP_MARGIN) $(call session_stage,edit,$(SESSION_SETUP_CASE)) 2>&1 \
	    | tee $(SESSION_SETUP_CASE)/logs/15_eco_session.log
	grep '^eco: setup repair at SS' $(SESSION_SETUP_CASE)/logs/15_eco_session.log
	python3 flow/stages/eco_cells.py $(ECO_BUILD)/14_finish.def $(SESSION_SETUP_CASE)/15_eco_session.def \
	    $(SESSION_SETUP_CASE)/reports/eco_changes.txt | tee $(SESSION_SETUP_CASE)/reports/eco_cells.txt
	grep -c '^resized \|^added ' $(SESSION_SETUP_CASE)/reports/eco_changes.txt

session-repair-hold: $(SESSION_BUILD)/15_eco_session.odb
	rm -rf $(SESSION_HOLD_CASE)
	mkdir -p $(SESSION_HOLD_CASE)/logs $(SESSION_HOLD_CASE)/reports
	cp $(SESSION_BUILD)/reports/eco_changes.txt $(SESSION_HOLD_CASE)/reports/
	SESSION_EDITED=$(SESSION_BUILD) SESSION_HOLD_MARGIN=$(FORCED_HOLD_MARGIN) $(call session_stage,finish,$(SESSION_HOLD_CASE)) 2>&1 \
	    | tee $(SESSION_HOLD_CASE)/logs/16_finish.log
	grep '^eco: hold repair at FF' $(SESSION_HOLD_CASE)/logs/16_finish.log
	python3 flow/stages/eco_cells.py $(ECO_BUILD)/14_finish.def $(SESSION_HOLD_CASE)/16_finish.def \
	    $(SESSION_HOLD_CASE)/reports/eco_changes.txt | tee $(SESSION_HOLD_CASE)/reports/eco_cells.txt
	grep -c '^resized \|^added ' $(SESSION_HOLD_CASE)/reports/eco_changes.txt

# structure checks on spoiled start layouts
# Each case is a copy of the finished 1.1 layout with one edit, on which the edit step must stop with its own
# error (structure_case, eco.mk).
SESSION_STRUCTURE := build/eco_session_structure
SESSION_RESTART_D := u_reg_port.u_file.session_restart/D
session_structure_edit_gate_master = master $(SESSION_RESTART_D) AOI21x1_ASAP7_75t_R
session_structure_error_gate_master = is AOI21x1_ASAP7_75t_R, expected one of OAI21
session_structure_edit_gate_input = join $(SESSION_RESTART_D) B A1
session_structure_error_gate_input = /B is not the QN of u_reg_port.u_file.clear
session_structure_edit_change_present = add u_reg_port.u_file.left_reset$$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
session_structure_error_change_present = the layout already holds the cells of the change
session_structure_case = $(call structure_case,$(SESSION_STRUCTURE)/$(1),$(ECO_BUILD)/14_finish.odb,$(session_structure_edit_$(1)),\
    $(session_structure_error_$(1)),ECO_BUILD=$(SESSION_STRUCTURE)/$(1)/start SESSION_BUILD=$(SESSION_STRUCTURE)/$(1)/scratch \
    SESSION_SRC=$(SESSION_SRC) SESSION_STEP=edit ECO_REPAIR_OPTIONS=$(ECO_REPAIR_OPTIONS) $(LAYOUT) $(SESSION_STAGE))

# The OAI21 at session_restart's D replaced by an AOI21, its B input moved off clear, and left_reset already in
# the layout.
.PHONY: session-structure-bad
session-structure-bad: $(SESSION_SRC)/design.json $(ECO_BUILD)/14_finish.odb
	$(call session_structure_case,gate_master)
	$(call session_structure_case,gate_input)
	$(call session_structure_case,change_present)
	@echo "the 1.2 stage stopped its edit on each spoiled start layout as expected"

# The 1.0 stitch lengths on the 1.2 netlist must fail, since the chain of the new flop is one longer.
.PHONY: session-scan-shift-bad
session-scan-shift-bad: $(SESSION_BUILD)/16_finish.odb
	rm -rf $(CHECKS)/session/scan_shift_bad
	mkdir -p $(CHECKS)/session/scan_shift_bad
	! python3 tests/scan/chains.py --netlist $(SESSION_BUILD)/16_finish.v --stitch-log $(BUILD)/logs/6_scan_stitch.log \
	    --domains '$(SCAN_DOMAINS)' --chains $(CHECKS)/session/scan_shift_bad/chains.txt \
	    --members $(CHECKS)/session/scan_shift_bad/members.txt --sim-netlist /dev/null > $(CHECKS)/session/scan_shift_bad/chains.log
	grep '^FAIL scan chain [0-9]* has [0-9]* flops, the stitch gave it' $(CHECKS)/session/scan_shift_bad/chains.log
	@echo "the chain check failed on the 1.0 stitch lengths as expected"

# sign-off of release 1.2
# The sign-off command and the project's own scripts on the 1.2 layout, as for release 1.1.
SESSION_RUN := build/signoff/$(BLOCK)-session
SESSION_CHECKS := $(CHECKS)/session
.PHONY: signoff-session session-scripts
signoff-session: $(SESSION_BUILD)/$(BLOCK).gds session-synth session-timing session-cells
	status=0; \
	signoff run signoff/$(BLOCK)_session.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) session-scripts || status=1; \
	$(MAKE) handoff-check-session || status=1; \
	$(MAKE) port-reference || status=1; \
	exit $$status

session-scripts: $(SESSION_BUILD)/16_finish.odb
	@mkdir -p $(SESSION_BUILD)/logs $(SESSION_BUILD)/ir
	status=0; \
	FLOW_BUILD=$(SESSION_BUILD) CLOCK_STAGE=16_finish CLOCK_SPEF=$(SESSION_BUILD)/16_finish.spef $(LAYOUT) flow/stages/clock_report.tcl \
	    > $(SESSION_BUILD)/logs/clock_report.log 2>&1 || status=1; \
	FLOW_BUILD=$(SESSION_BUILD) CHECK_STAGE=16_finish $(LAYOUT) flow/stages/slvt_share.tcl > $(SESSION_BUILD)/logs/slvt_share.log 2>&1 || status=1; \
	FLOW_BUILD=$(SESSION_BUILD) CHECK_STAGE=16_finish $(LAYOUT) flow/stages/hold_area.tcl > $(SESSION_BUILD)/logs/hold_area.log 2>&1 || status=1; \
	tests/scan/run.sh $(SESSION_BUILD)/16_finish.v $(SESSION_BUILD)/reports/scan_stitch.log $(SESSION_CHECKS)/scan_shift \
	    > $(SESSION_BUILD)/logs/scan_shift.log 2>&1 || status=1; \
	SIMULATE="$(call simulate,reset_bench,$(SESSION_CHECKS)/reset_x/files.f)" tests/reset/run.sh $(SESSION_SRC)/rtl $(SESSION_CHECKS)/reset_x \
	    > $(SESSION_BUILD)/logs/reset_x.log 2>&1 || status=1; \
	for corner in SS TT FF; do \
	    FLOW_BUILD=$(SESSION_BUILD) SCAN_STAGE=16_finish SCAN_CORNER=$$corner SCAN_SDC=$(SESSION_SRC)/constraints/shift.sdc \
	        $(LAYOUT) flow/stages/scan_enable.tcl > $(SESSION_BUILD)/logs/scan_enable_$$corner.log 2>&1 || status=1; \
	done; \
	python3 flow/stages/hold_buffers.py $(SESSION_BUILD)/16_finish.v $(HOLD_LEFS) > $(SESSION_BUILD)/logs/hold_buffers.log 2>&1 || status=1; \
	python3 flow/stages/worst_paths.py $(SESSION_RUN) > $(SESSION_BUILD)/reports/worst_paths.txt 2>&1 || status=1; \
	for net in VDD VSS; do \
	    IR_NET=$$net IR_OUT=$(SESSION_BUILD)/ir IR_DEF=$(SESSION_BUILD)/16_finish.def IR_POWER=$(SESSION_RUN)/power/instances.tsv \
	        IR_SOURCES=signoff/$(BLOCK)_session.toml $(VIEWER) flow/stages/ir_map.tcl > $(SESSION_BUILD)/logs/ir_map_$$net.log 2>&1 || status=1; \
	done; \
	python3 flow/stages/ir_split.py $(SESSION_BUILD)/ir > $(SESSION_BUILD)/ir/split.txt 2>&1 || status=1; \
	for log in clock_report slvt_share hold_area scan_shift reset_x hold_buffers; do \
	    echo "== $$log"; tail -n 3 $(SESSION_BUILD)/logs/$$log.log; \
	done; \
	cat $(SESSION_BUILD)/reports/scan_enable_ss.txt $(SESSION_BUILD)/reports/scan_enable_tt.txt $(SESSION_BUILD)/reports/scan_enable_ff.txt \
	    $(SESSION_BUILD)/reports/worst_paths.txt $(SESSION_BUILD)/ir/split.txt; \
	exit $$status

# picture of the ECO: the added cells and the rerouted nets, highlighted in the box around the cells
.PHONY: picture-session
picture-session: session-cells
	PICTURE_DEF=$(SESSION_BUILD)/16_finish.def PICTURE_CHANGES=$(SESSION_BUILD)/reports/eco_changes.txt PICTURE_PNG=runs/$(BLOCK)_session.png \
	    $(VIEWER) flow/stages/eco_picture.tcl 2>&1 | tee $(SESSION_BUILD)/logs/picture.log
	test -s runs/$(BLOCK)_session.png
