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

# ECO layout
# The stage edits the finished 1.2 layout in $(SESSION_BUILD) and writes into $(LINK_BUILD). The edit and the setup
# judgement run at SS, hold and the fill at FF, and the final figures one corner a session. The margins are
# slacks in ps, or +N for N ps above the worst slack, which forces a repair.
LINK_STAGE := flow/stages/eco_link.tcl
LINK_SDC = $(LINK_SRC)/constraints/func.sdc $(LINK_SRC)/constraints/shift.sdc
LINK_STAGE_INPUTS = $(LINK_STAGE) flow/stages/eco_common.tcl flow/stages/port_reference.tcl $(ECO_REPAIR_OPTIONS) $(STAGE_COMMON) \
    $(BACKEND_COMMON) $(LINK_SDC) $(SESSION_BUILD)/synth/cells_by_unit.txt $(LINK_BUILD)/synth/cells_by_unit.txt
LINK_SETUP_MARGIN ?=
LINK_HOLD_MARGIN ?=
LINK_CORNERS := SS TT FF
LINK_REPORTS := $(foreach corner,$(LINK_CORNERS),$(LINK_BUILD)/reports/18_finish_timing_$(corner)_func.txt)
link_stage = SESSION_BUILD=$(SESSION_BUILD) LINK_BUILD=$(2) LINK_SRC=$(LINK_SRC) LINK_SYNTH=$(LINK_BUILD)/synth LINK_STEP=$(1) ECO_REPAIR_OPTIONS=$(ECO_REPAIR_OPTIONS) \
    $(LAYOUT) $(LINK_STAGE)
export LINK_SETUP_MARGIN LINK_HOLD_MARGIN

.PHONY: link-layout link-timing link-cells link-gds link-scan-shift link-scan-shift-bad
link-layout: $(LINK_BUILD)/$(BLOCK).gds link-timing link-cells

$(LINK_BUILD)/stamps/17_eco_link: $(LINK_BUILD)/synth/netlist.v $(SESSION_BUILD)/synth/netlist.v $(SESSION_BUILD)/16_finish.odb FORCE
	@mkdir -p $(LINK_BUILD)/stamps
	$(call stamp,$(LINK_STAGE_INPUTS) $(SESSION_BUILD)/16_finish.def $(SESSION_BUILD)/reports/scan_stitch.log,edit $(LINK_SETUP_MARGIN))

$(LINK_BUILD)/17_eco_link.odb: $(LINK_BUILD)/stamps/17_eco_link
	@mkdir -p $(LINK_BUILD)/logs
	$(call link_stage,edit,$(LINK_BUILD)) 2>&1 | tee $(LINK_BUILD)/logs/17_eco_link.log

$(LINK_BUILD)/stamps/18_finish: $(LINK_BUILD)/17_eco_link.odb FORCE
	$(call stamp,$(LINK_STAGE_INPUTS) $(LINK_BUILD)/17_eco_link.def,finish $(LINK_HOLD_MARGIN))

$(LINK_BUILD)/18_finish.odb: $(LINK_BUILD)/stamps/18_finish
	$(call link_stage,finish,$(LINK_BUILD)) 2>&1 | tee $(LINK_BUILD)/logs/18_finish.log

$(LINK_BUILD)/reports/18_finish_timing_%_func.txt: $(LINK_BUILD)/18_finish.odb
	LINK_CORNER=$* $(call link_stage,report,$(LINK_BUILD)) 2>&1 | tee $(LINK_BUILD)/logs/18_finish_timing_$*.log

link-timing: $(LINK_REPORTS)

link-gds: $(LINK_BUILD)/$(BLOCK).gds

$(LINK_BUILD)/$(BLOCK).gds: $(LINK_BUILD)/18_finish.odb flow/stages/gds.py
	$(PYTHON_EXE) flow/stages/gds.py $(LINK_BUILD)/18_finish.def $@ 2>&1 | tee $(LINK_BUILD)/logs/gds.log

# start cells
# Every cell of the 1.2 layout must stand where it stood, with its master, unless the stage resized it.
link-cells: $(LINK_BUILD)/18_finish.odb
	python3 flow/stages/eco_cells.py $(SESSION_BUILD)/16_finish.def $(LINK_BUILD)/18_finish.def $(LINK_BUILD)/reports/eco_changes.txt \
	    | tee $(LINK_BUILD)/reports/eco_cells.txt

# The chains with the two new flops, against the lengths recorded for 1.2 with their chain grown by two.
link-scan-shift: $(LINK_BUILD)/18_finish.odb
	tests/scan/run.sh $(LINK_BUILD)/18_finish.v $(LINK_BUILD)/reports/scan_stitch.log $(CHECKS)/link/scan_shift \
	    2>&1 | tee $(LINK_BUILD)/logs/scan_shift.log

# The 1.2 chain lengths on the 1.3 netlist must fail, since the chain of the new flops is two longer.
link-scan-shift-bad: $(LINK_BUILD)/18_finish.odb
	rm -rf $(CHECKS)/link/scan_shift_bad
	mkdir -p $(CHECKS)/link/scan_shift_bad
	! python3 tests/scan/chains.py --netlist $(LINK_BUILD)/18_finish.v --stitch-log $(SESSION_BUILD)/reports/scan_stitch.log \
	    --domains '$(SCAN_DOMAINS)' --chains $(CHECKS)/link/scan_shift_bad/chains.txt \
	    --members $(CHECKS)/link/scan_shift_bad/members.txt --sim-netlist /dev/null > $(CHECKS)/link/scan_shift_bad/chains.log
	grep '^FAIL scan chain [0-9]* has [0-9]* flops, the stitch gave it' $(CHECKS)/link/scan_shift_bad/chains.log
	@echo "the chain check failed on the 1.2 chain lengths as expected"

# repair branches on forced cases
# Each branch runs once in a folder of its own with a margin above the worst slack, so that it must change
# cells. The start cells are then checked against the 1.2 layout as in the real run.
LINK_SETUP_CASE := build/eco_link_setup
LINK_HOLD_CASE := build/eco_link_hold
.PHONY: link-repair-setup link-repair-hold

link-repair-setup: $(LINK_SRC)/design.json $(LINK_BUILD)/synth/netlist.v $(SESSION_BUILD)/16_finish.odb
	rm -rf $(LINK_SETUP_CASE)
	mkdir -p $(LINK_SETUP_CASE)/logs
	LINK_SETUP_MARGIN=$(FORCED_SETUP_MARGIN) $(call link_stage,edit,$(LINK_SETUP_CASE)) 2>&1 \
	    | tee $(LINK_SETUP_CASE)/logs/17_eco_link.log
	grep '^eco: setup repair at SS' $(LINK_SETUP_CASE)/logs/17_eco_link.log
	python3 flow/stages/eco_cells.py $(SESSION_BUILD)/16_finish.def $(LINK_SETUP_CASE)/17_eco_link.def \
	    $(LINK_SETUP_CASE)/reports/eco_changes.txt | tee $(LINK_SETUP_CASE)/reports/eco_cells.txt
	grep -c '^resized \|^added ' $(LINK_SETUP_CASE)/reports/eco_changes.txt

link-repair-hold: $(LINK_BUILD)/17_eco_link.odb
	rm -rf $(LINK_HOLD_CASE)
	mkdir -p $(LINK_HOLD_CASE)/logs $(LINK_HOLD_CASE)/reports
	cp $(LINK_BUILD)/reports/eco_changes.txt $(LINK_HOLD_CASE)/reports/
	LINK_EDITED=$(LINK_BUILD) LINK_HOLD_MARGIN=$(FORCED_HOLD_MARGIN) $(call link_stage,finish,$(LINK_HOLD_CASE)) 2>&1 \
	    | tee $(LINK_HOLD_CASE)/logs/18_finish.log
	grep '^eco: hold repair at FF' $(LINK_HOLD_CASE)/logs/18_finish.log
	python3 flow/stages/eco_cells.py $(SESSION_BUILD)/16_finish.def $(LINK_HOLD_CASE)/18_finish.def \
	    $(LINK_HOLD_CASE)/reports/eco_changes.txt | tee $(LINK_HOLD_CASE)/reports/eco_cells.txt
	grep -c '^resized \|^added ' $(LINK_HOLD_CASE)/reports/eco_changes.txt

# sign-off of release 1.3
# The sign-off command and the project's own scripts on the 1.3 layout, as for release 1.2, with the hand-off
# views and the port reference check taken on the 1.3 layout.
LINK_RUN := build/signoff/$(BLOCK)-link
LINK_CHECKS := $(CHECKS)/link
.PHONY: signoff-link link-scripts
signoff-link: $(LINK_BUILD)/$(BLOCK).gds link-synth link-timing link-cells
	status=0; \
	signoff run signoff/$(BLOCK)_link.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) link-scripts || status=1; \
	$(MAKE) handoff-check-link || status=1; \
	$(MAKE) port-reference-link || status=1; \
	exit $$status

link-scripts: $(LINK_BUILD)/18_finish.odb
	@mkdir -p $(LINK_BUILD)/logs $(LINK_BUILD)/ir
	status=0; \
	FLOW_BUILD=$(LINK_BUILD) CLOCK_STAGE=18_finish CLOCK_SPEF=$(LINK_BUILD)/18_finish.spef $(LAYOUT) flow/stages/clock_report.tcl \
	    > $(LINK_BUILD)/logs/clock_report.log 2>&1 || status=1; \
	FLOW_BUILD=$(LINK_BUILD) CHECK_STAGE=18_finish $(LAYOUT) flow/stages/slvt_share.tcl > $(LINK_BUILD)/logs/slvt_share.log 2>&1 || status=1; \
	FLOW_BUILD=$(LINK_BUILD) CHECK_STAGE=18_finish $(LAYOUT) flow/stages/hold_area.tcl > $(LINK_BUILD)/logs/hold_area.log 2>&1 || status=1; \
	tests/scan/run.sh $(LINK_BUILD)/18_finish.v $(LINK_BUILD)/reports/scan_stitch.log $(LINK_CHECKS)/scan_shift \
	    > $(LINK_BUILD)/logs/scan_shift.log 2>&1 || status=1; \
	SIMULATE="$(call simulate,reset_bench,$(LINK_CHECKS)/reset_x/files.f)" tests/reset/run.sh $(LINK_SRC)/rtl $(LINK_CHECKS)/reset_x \
	    > $(LINK_BUILD)/logs/reset_x.log 2>&1 || status=1; \
	for corner in SS TT FF; do \
	    FLOW_BUILD=$(LINK_BUILD) SCAN_STAGE=18_finish SCAN_CORNER=$$corner SCAN_SDC=$(LINK_SRC)/constraints/shift.sdc \
	        $(LAYOUT) flow/stages/scan_enable.tcl > $(LINK_BUILD)/logs/scan_enable_$$corner.log 2>&1 || status=1; \
	done; \
	python3 flow/stages/hold_buffers.py $(LINK_BUILD)/18_finish.v $(HOLD_LEFS) > $(LINK_BUILD)/logs/hold_buffers.log 2>&1 || status=1; \
	python3 flow/stages/worst_paths.py $(LINK_RUN) > $(LINK_BUILD)/reports/worst_paths.txt 2>&1 || status=1; \
	for net in VDD VSS; do \
	    IR_NET=$$net IR_OUT=$(LINK_BUILD)/ir IR_DEF=$(LINK_BUILD)/18_finish.def IR_POWER=$(LINK_RUN)/power/instances.tsv \
	        IR_SOURCES=signoff/$(BLOCK)_link.toml $(VIEWER) flow/stages/ir_map.tcl > $(LINK_BUILD)/logs/ir_map_$$net.log 2>&1 || status=1; \
	done; \
	python3 flow/stages/ir_split.py $(LINK_BUILD)/ir > $(LINK_BUILD)/ir/split.txt 2>&1 || status=1; \
	for log in clock_report slvt_share hold_area scan_shift reset_x hold_buffers; do \
	    echo "== $$log"; tail -n 3 $(LINK_BUILD)/logs/$$log.log; \
	done; \
	cat $(LINK_BUILD)/reports/scan_enable_ss.txt $(LINK_BUILD)/reports/scan_enable_tt.txt $(LINK_BUILD)/reports/scan_enable_ff.txt \
	    $(LINK_BUILD)/reports/worst_paths.txt $(LINK_BUILD)/ir/split.txt; \
	exit $$status

# hand-off views of the 1.3 layout
# The hand-off rules take the finished layout as 12_finish in their build folder, so the 1.3 files are linked
# under that name in a folder of their own, and the views are written from the 1.3 constraints.
LINK_FINAL := $(LINK_BUILD)/final
LINK_HANDOFF ?= build/handoff_link
LINK_HANDOFF_MAKE = $(MAKE) BUILD=$(LINK_FINAL) HANDOFF=$(LINK_HANDOFF) HANDOFF_SDC_DIR=$(LINK_SRC)/constraints \
    -o $(LINK_FINAL)/12_finish.odb -o $(LINK_FINAL)/$(BLOCK).gds
.PHONY: handoff-link handoff-check-link port-reference-link

$(LINK_FINAL)/12_finish.odb: $(LINK_BUILD)/18_finish.odb $(LINK_BUILD)/$(BLOCK).gds
	mkdir -p $(LINK_FINAL)/logs $(LINK_FINAL)/reports
	for suffix in .odb .def .v _power.v .spef; do ln -sfn ../18_finish$$suffix $(LINK_FINAL)/12_finish$$suffix; done
	ln -sfn ../$(BLOCK).gds $(LINK_FINAL)/$(BLOCK).gds

handoff-link: $(LINK_FINAL)/12_finish.odb
	$(call clear_views,$(LINK_HANDOFF),$(LINK_BUILD)/18_finish.odb)
	$(LINK_HANDOFF_MAKE) handoff

handoff-check-link: handoff-link
	$(LINK_HANDOFF_MAKE) handoff-check

# the port budget reference on the 1.3 layout, its constraints and its hand-off files
port-reference-link:
	$(MAKE) port-reference PORT_DB=$(LINK_BUILD)/18_finish.odb PORT_SPEF=$(LINK_BUILD)/18_finish.spef \
	    PORT_SDC_DIR=$(LINK_SRC)/constraints PORT_HANDOFF=$(LINK_HANDOFF) PORT_OUT=$(LINK_BUILD)/port_reference

# picture of the ECO: the added cells and the rerouted nets, highlighted in the box around the cells
.PHONY: picture-link
picture-link: link-cells
	PICTURE_DEF=$(LINK_BUILD)/18_finish.def PICTURE_CHANGES=$(LINK_BUILD)/reports/eco_changes.txt PICTURE_PNG=runs/$(BLOCK)_link.png \
	    $(VIEWER) flow/stages/eco_picture.tcl 2>&1 | tee $(LINK_BUILD)/logs/picture.log
	test -s runs/$(BLOCK)_link.png

# The edit must stop on a start layout that already holds the change, and on copies of the 1.2 layout with the
# gate that keeps a link start out of a running flit made a NOR3 and with replay_valid's D gate made an OR2.
LINK_EDIT_BAD := $(LINK_BUILD)/edit_bad
define link_bad_start
	mkdir -p $(LINK_EDIT_BAD)/$(1)/start
	ln -sfn $(abspath $(SESSION_BUILD)/synth) $(LINK_EDIT_BAD)/$(1)/start/synth
	! SESSION_BUILD=$(LINK_EDIT_BAD)/$(1)/start LINK_BUILD=$(LINK_EDIT_BAD)/$(1) LINK_SRC=$(LINK_SRC) LINK_SYNTH=$(LINK_BUILD)/synth \
	    LINK_STEP=edit $(LAYOUT) $(LINK_STAGE) > $(LINK_EDIT_BAD)/$(1)/edit.log 2>&1
endef
.PHONY: link-edit-bad
link-edit-bad: $(LINK_BUILD)/18_finish.odb $(SESSION_BUILD)/16_finish.odb
	rm -rf $(LINK_EDIT_BAD)
	mkdir -p $(LINK_EDIT_BAD)/edited/start
	ln -sfn $(abspath $(LINK_BUILD)/18_finish.odb) $(LINK_EDIT_BAD)/edited/start/16_finish.odb
	$(call link_bad_start,edited)
	for case in running_or valid_gate; do \
	    mkdir -p $(LINK_EDIT_BAD)/$$case/start; \
	    SPOIL_CASE=$$case SPOIL_START=$(SESSION_BUILD)/16_finish.odb SPOIL_OUT=$(LINK_EDIT_BAD)/$$case/start/16_finish.odb \
	        $(LAYOUT) tests/cases/spoil_link_start.tcl > $(LINK_EDIT_BAD)/$$case/spoil.log 2>&1 || exit 1; \
	done
	$(call link_bad_start,running_or)
	$(call link_bad_start,valid_gate)
	grep -q 'the layout already holds u_tx_link.fetch_start' $(LINK_EDIT_BAD)/edited/edit.log
	grep -q 'feeds 0 cells of kind OR3, one expected' $(LINK_EDIT_BAD)/running_or/edit.log
	grep -q 'is OR2x2_ASAP7_75t_R, expected one of NOR2' $(LINK_EDIT_BAD)/valid_gate/edit.log
	@echo "the edit stopped on an edited start and on both spoiled copies as expected"

# The 1.3 bench on the 1.2 RTL, a copy with the 1.1 and 1.2 patches and the 1.3 bench but without the link
# start patch, must fail. There the dut binds to the far start that its timer replays after the reset end's
# LS(1, 0, 0) was lost, which names the dut's stream from before the reset, so the dut's new stream of the
# same name is taken as a copy and never opens.
LINK_OLD := $(LINK_BUILD)/on_1_2
LINK_OLD_RUN := build/signoff/link_on_1_2
.PHONY: link-bench-on-1.2
link-bench-on-1.2:
	rm -rf $(LINK_OLD)
	mkdir -p $(LINK_OLD)/src
	cp --parents $(ECO_COPIED) $(LINK_OLD)/src/
	for patch in $(SESSION_PATCHES) eco/link_start_bench.patch; do patch -p1 --forward --no-backup-if-mismatch -d $(LINK_OLD)/src < $$patch || exit 1; done
	! find $(LINK_OLD)/src -name '*.rej' | grep -q .
	python3 flow/stages/move_paths.py $(LINK_OLD)/src
	! signoff run signoff/$(BLOCK)_link.toml -D link=$(LINK_OLD) --only design,bench -j $(SIGNOFF_CORES) \
	    --out $(LINK_OLD_RUN) > $(LINK_OLD)/signoff.log 2>&1
	grep -q '^FAIL  bench ' $(LINK_OLD)/signoff.log
	grep -q '^check failed at cycle [0-9]*: dut restarted its transmitter with no link reset and no far link start calling for it (stream 1, echo ' \
	    '$(LINK_OLD_RUN)/bench/run.test=r11_pause,then=reuse.log'
	grep -q '^reuse: a register-domain reset and a link reset that reuse session 1: [1-9][0-9]* far link starts for session 1 ignored in START, .* dut stream never opened$$' \
	    '$(LINK_OLD_RUN)/bench/run.test=r11_pause,then=reuse.log'
	@echo "the 1.3 bench failed on the 1.2 RTL as expected"

# bench runs on more seeds
# The 1.3 runs that read the error counters, each on every seed of LINK_SEEDS, with the bench built as the
# sign-off builds it. make link-bench-unheld builds it with the hold of the far end's link fields taken out of
# check_counters, and the run reuse must then fail on a counter read that is not held. Each entry of
# LINK_SEED_RUNS holds the plusargs of one run, joined by commas.
LINK_SEEDS ?= $(shell seq 1 24)
LINK_SEED_RUNS := +test=r11_pause,+then=reuse +test=errors +test=restarts,+then=bytes,+far=1.2 +test=registers,+then=sessions
LINK_BENCH_FILES = $(LINK_SRC)/tb/bench_pkg.sv $(LINK_SRC)/tb/tb_top.sv $(LINK_RTL) $(wildcard $(LINK_SRC)/rtl/macros/*.v)
.PHONY: link-bench-seeds link-bench-unheld

define link_bench_build
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR) --binary --timing -j $(THREADS) --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tb_top -I$(LINK_SRC)/tb $(2) -Wno-fatal -Wno-lint -Wno-style \
	    --Mdir $(1)/obj $(LINK_BENCH_FILES) -v $(BENCH_CELL_MODELS) > $(1)/build.log 2>&1
endef

$(LINK_BUILD)/seeds/obj/Vtb_top: $(LINK_SRC)/design.json
	$(call link_bench_build,$(LINK_BUILD)/seeds)

link-bench-seeds: $(LINK_BUILD)/seeds/obj/Vtb_top
	rm -rf $(LINK_BUILD)/seeds/runs
	python3 tests/bench/seeds.py --bench $< --out $(LINK_BUILD)/seeds/runs --jobs $(THREADS) \
	    --seeds $(LINK_SEEDS) $(foreach run,$(LINK_SEED_RUNS),--run "$(subst $(comma),$(space),$(run))")

link-bench-unheld: link-src
	$(call link_bench_build,$(LINK_BUILD)/unheld,-DBENCH_BAD_UNHELD)
	! python3 tests/bench/seeds.py --bench $(LINK_BUILD)/unheld/obj/Vtb_top --out $(LINK_BUILD)/unheld/runs --jobs 1 \
	    --seeds 1 --run "+test=r11_pause +then=reuse"
	grep -q '^check failed at cycle [0-9]*: the first register-domain and link resets: the bench counted an event of register 4c in cycle [0-9]*, within the read that began in cycle ' \
	    '$(LINK_BUILD)/unheld/runs/seed1.test=r11_pause,then=reuse.log'
	@echo "the bench failed on a counter read that is not held as expected"
