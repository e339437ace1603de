SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BLOCK := d2d_adapter
BUILD ?= build/flow
THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_128x64 fakeregfile_128x64
SYNTH_UNITS ?= tx_packer tx_link rx_link rx_queues fc_calendar reg_port
DESIGN ?= design.json
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SYNTH_SDC ?= $(FUNC_SDC)
RTL ?= $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'))
# A release other than 1.0 names a settings file that the layout stages read after the block's own.
FLOW_SETTINGS ?=
export BLOCK THREADS PLATFORM_DIR MACROS SYNTH_UNITS SYNTH_SDC FLOW_SETTINGS
export FLOW_BUILD := $(BUILD)

comma := ,
space := $(subst ,, )

include tools/tools.mk

.PHONY: all synth floorplan pdn place picture flowcheck flowcheck-bad equivalence equivalence-placed equivalence-placed-bad early function ci FORCE
all: place

# stamps
# A stage runs again when the content of its inputs or settings changes, not their dates. Its stamp holds their
# hashes and is rewritten only when they differ, so an unchanged stamp keeps its date.
define stamp
	@mkdir -p $(BUILD)/stamps
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(SYNTH_SDC),$(BLOCK) $(SYNTH_UNITS) $(MACROS))

$(BUILD)/synth/netlist.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) $@ $(BUILD)/synth/stages $(BUILD)/synth/cells_by_unit.txt $(RTL) 2>&1 | tee $(BUILD)/logs/1_synth.log
	cat $(BUILD)/synth/cells_by_unit.txt

synth: $(BUILD)/synth/netlist.v

# layout stages
STAGE_COMMON := flow/$(BLOCK)/setup.tcl flow/stages/load.tcl flow/stages/read_constraints.tcl $(FUNC_SDC) $(FLOW_SETTINGS)

define layout_stage
$(BUILD)/stamps/$(1): $(3) FORCE
	$$(call stamp,$(2) $(3) $(STAGE_COMMON))

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs
	NETLIST=$(BUILD)/synth/netlist.v $(LAYOUT) $(2) 2>&1 | tee $(BUILD)/logs/$(1).log
endef

$(eval $(call layout_stage,2_floorplan,flow/stages/floorplan.tcl,$(BUILD)/synth/netlist.v flow/$(BLOCK)/floorplan.tcl flow/stages/queue_pairs.tcl))
$(eval $(call layout_stage,3_pdn,flow/stages/pdn.tcl,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_scan_swap,flow/stages/scan_swap.tcl,$(BUILD)/3_pdn.odb))
$(eval $(call layout_stage,5_global_place,flow/stages/global_place.tcl,$(BUILD)/4_scan_swap.odb flow/stages/spare_cells.tcl flow/stages/queue_regions.tcl flow/stages/queue_pairs.tcl))
$(eval $(call layout_stage,6_scan_stitch,flow/stages/scan_stitch.tcl,$(BUILD)/5_global_place.odb))
$(eval $(call layout_stage,7_detail_place,flow/stages/detail_place.tcl,$(BUILD)/6_scan_stitch.odb))

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/7_detail_place.odb

# picture
picture: runs/$(BLOCK)_placed.png

$(BUILD)/stamps/picture: $(BUILD)/7_detail_place.odb FORCE
	$(call stamp,$(BUILD)/7_detail_place.def flow/stages/picture.tcl flow/$(BLOCK)/setup.tcl)

runs/$(BLOCK)_placed.png: $(BUILD)/stamps/picture
	PICTURE_DEF=$(BUILD)/7_detail_place.def PICTURE_PNG=$@ $(PICTURE) flow/stages/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log
	test -s $@

# flow checks
# Unconstrained endpoints and constraints that match nothing in each mode, illegal macros, loose supplies, and
# the floorplan and scan targets.
flowcheck: $(BUILD)/7_detail_place.odb
	@mkdir -p $(BUILD)/logs
	CHECK_STAGE=7_detail_place CHECK_SDC=$(FUNC_SDC) $(LAYOUT) flow/stages/checks.tcl 2>&1 | tee $(BUILD)/logs/checks_func.log
	CHECK_STAGE=7_detail_place CHECK_SDC=$(SHIFT_SDC) $(LAYOUT) flow/stages/checks.tcl 2>&1 | tee $(BUILD)/logs/checks_shift.log
	CHECK_STAGE=7_detail_place $(LAYOUT) flow/stages/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# The checks must fail on a spoiled copy of the placed design, on wrong settings and on broken constraints,
# each with its own message.
BAD := $(BUILD)/bad
flowcheck-bad: $(BUILD)/7_detail_place.odb
	@mkdir -p $(BAD)/logs
	CHECK_STAGE=7_detail_place $(LAYOUT) tests/cases/spoil_layout.tcl 2>&1 | tee $(BAD)/logs/spoil.log
	! FLOW_BUILD=$(BAD) CHECK_STAGE=7_detail_place CHECK_SETTINGS=tests/cases/wrong_settings.tcl \
	    $(LAYOUT) flow/stages/check_floorplan.tcl > $(BAD)/logs/check_floorplan.log 2>&1
	! FLOW_BUILD=$(BAD) CHECK_STAGE=7_detail_place CHECK_SDC=$(FUNC_SDC) \
	    $(LAYOUT) flow/stages/checks.tcl > $(BAD)/logs/checks_layout.log 2>&1
	! CHECK_STAGE=7_detail_place CHECK_SDC=tests/cases/unmatched.sdc \
	    $(LAYOUT) flow/stages/checks.tcl > $(BAD)/logs/checks_unmatched.log 2>&1
	! CHECK_STAGE=7_detail_place CHECK_SDC=tests/cases/untimed.sdc \
	    $(LAYOUT) flow/stages/checks.tcl > $(BAD)/logs/checks_untimed.log 2>&1
	grep -q '^FAIL utilization' $(BAD)/logs/check_floorplan.log
	grep -q '^FAIL phy_tx_flit\[48\] is on the north edge' $(BAD)/logs/check_floorplan.log
	grep -q '^FAIL replay macro .*g_bank\[2\].* does not face a free channel' $(BAD)/logs/check_floorplan.log
	grep -q '^FAIL scan chain [0-9]* does not end' $(BAD)/logs/check_floorplan.log
	grep -q '^FAIL signal routing ends at M9' $(BAD)/logs/check_floorplan.log
	grep -q '^FAIL the settings ask for 15 chains' $(BAD)/logs/check_floorplan.log
	grep -q '^FAIL macros .* overlap' $(BAD)/logs/checks_layout.log
	grep -q '^FAIL supply pin .* is not on a POWER net' $(BAD)/logs/checks_layout.log
	grep -q '^FAIL constraints: .*matches nothing' $(BAD)/logs/checks_unmatched.log
	grep -q '^FAIL constraints leave endpoints' $(BAD)/logs/checks_untimed.log
	@echo "flow checks failed on every spoiled input as expected"

# equivalence with the RTL
# The synthesized netlist is proved as it is. The placed netlist carries the scan chains, so its scan outputs
# are left out of both sides and scan_en and scan_mode are held low.
EQUIVALENCE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

define equivalence_inputs
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)/in
	$(2)
	cp -r $(BUILD)/synth/stages $(BUILD)/$(1)/in/stages
	$(REFERENCE) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(3) -o $(BUILD)/$(1)/in/reference.v $(RTL) 2>&1 | tee $(BUILD)/$(1)/reference.log
	echo "$$equivalence_job" > $(BUILD)/$(1)/job.yaml
endef

define equivalence
	$(call equivalence_inputs,$(1),$(2),$(3))
	cd $(realpath $(BUILD))/$(1) && $(EQUIVALENCE) job.yaml 2>&1 | tee run.log
endef

equivalence: $(BUILD)/synth/netlist.v
	$(call equivalence,equivalence,cp $< $(BUILD)/equivalence/in/netlist.v,)

equivalence-placed: $(BUILD)/7_detail_place.odb
	$(call equivalence,equivalence_placed,tclsh tools/remove_output.tcl scan_out $(BUILD)/7_detail_place.v $(BUILD)/equivalence_placed/in/netlist.v,$(WITHOUT_SCAN_OUT))

# The proof of the placed netlist must find a difference in a copy with one connection swapped, by default the D
# pins of the output registers of phy_tx_flit[256] and [257], two CRC bits that differ in reset. A swap deep in
# the receive path (two write-data pins of a queue macro) ended with no answer after nine minutes, which fails the
# proof as well but shows nothing here, so the swap stays near the transmit pins.
SWAPPED_PINS ?= u_tx_link.phy_tx_flit[256]$$_SDFF_PP1_ D u_tx_link.phy_tx_flit[257]$$_SDFF_PP0_ D
SWAPPED := $(BUILD)/equivalence_placed_bad
equivalence-placed-bad: $(BUILD)/7_detail_place.odb
	$(call equivalence_inputs,equivalence_placed_bad,python3 tests/cases/swap_pins.py $(BUILD)/7_detail_place.v $(SWAPPED)/swapped.v \
	    $(foreach word,$(SWAPPED_PINS),'$(word)') && tclsh tools/remove_output.tcl scan_out $(SWAPPED)/swapped.v $(SWAPPED)/in/netlist.v,$(WITHOUT_SCAN_OUT))
	cd $(realpath $(BUILD))/equivalence_placed_bad && ! $(EQUIVALENCE) job.yaml > run.log 2>&1
	$(call equivalence_differs,$(SWAPPED))
	@echo "the proof of the placed netlist failed on the swapped connection as expected"

# early sign-off on the placed design
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
early: $(BUILD)/7_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_detail_place.def

# function checks of the sign-off command on the RTL and the bench
SIGNOFF_CORES ?= 6
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
function:
	signoff run signoff/$(BLOCK).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/function

# the checks of every landing, in the order of their cost
# Mutants and coverage run on the 2.0 sources, which are still open to change. The 1.0 sources are frozen, so
# their configuration keeps the lock, design and bench checks.
ci: tools-present
	$(MAKE) function FUNCTION_CHECKS=lock,design,bench
	$(MAKE) eco-function
	$(MAKE) session-function
	$(MAKE) link-function
	$(MAKE) r2-function
	$(MAKE) place
	$(MAKE) flowcheck
	$(MAKE) flowcheck-bad
	$(MAKE) equivalence-placed
	$(MAKE) equivalence-placed-bad
	$(MAKE) early
	$(MAKE) r2-place
	$(MAKE) r2-flowcheck
	$(MAKE) r2-spares
	$(MAKE) r2-spares-bad
	$(MAKE) r2-equivalence-placed
	$(MAKE) r2-equivalence-placed-bad
	$(MAKE) r2-early

# clock tree, routing, eco and finish
# A release other than 1.0 may name a file of options that the tool adds to the hold repair.
HOLD_REPAIR_OPTIONS ?=
export HOLD_REPAIR_OPTIONS
BACKEND_COMMON := flow/stages/corners.tcl $(HOLD_REPAIR_OPTIONS)
$(eval $(call layout_stage,8_cts,flow/stages/cts.tcl,$(BUILD)/7_detail_place.odb flow/$(BLOCK)/clock.tcl $(BACKEND_COMMON)))
$(eval $(call layout_stage,9_global_route,flow/stages/global_route.tcl,$(BUILD)/8_cts.odb flow/$(BLOCK)/route.tcl $(BACKEND_COMMON)))
$(eval $(call layout_stage,10_detail_route,flow/stages/detail_route.tcl,$(BUILD)/9_global_route.odb $(BACKEND_COMMON)))
$(eval $(call layout_stage,11_eco,flow/stages/eco.tcl,$(BUILD)/10_detail_route.odb flow/$(BLOCK)/eco.tcl flow/stages/port_reference.tcl $(BACKEND_COMMON)))
$(eval $(call layout_stage,12_finish,flow/stages/finish.tcl,$(BUILD)/11_eco.odb $(BACKEND_COMMON)))

.PHONY: cts route eco finish gds clock-report slvt-share hold-area backend-checks-bad signoff
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/10_detail_route.odb
eco: $(BUILD)/11_eco.odb
finish: $(BUILD)/12_finish.odb

# gds
# The cell layouts replace the LEF views of the routed DEF. The SRAM models have no layout.
PYTHON_EXE ?= python3
gds: $(BUILD)/$(BLOCK).gds

$(BUILD)/$(BLOCK).gds: $(BUILD)/12_finish.odb flow/stages/gds.py
	$(PYTHON_EXE) flow/stages/gds.py $(BUILD)/12_finish.def $@ 2>&1 | tee $(BUILD)/logs/gds.log

# targets that the sign-off command does not measure, on the final layout with extracted wires
clock-report: $(BUILD)/12_finish.odb
	CLOCK_STAGE=12_finish CLOCK_SPEF=$(BUILD)/12_finish.spef $(LAYOUT) flow/stages/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_report.log

slvt-share: $(BUILD)/12_finish.odb
	CHECK_STAGE=12_finish $(LAYOUT) flow/stages/slvt_share.tcl 2>&1 | tee $(BUILD)/logs/slvt_share.log

hold-area: $(BUILD)/12_finish.odb
	CHECK_STAGE=12_finish $(LAYOUT) flow/stages/hold_area.tcl 2>&1 | tee $(BUILD)/logs/hold_area.log

# The worst hold path of each input bit at FF, and its slack with the delay of its hold buffers taken off. This is
# a listing for the floorplan and constraint work, with no bound.
.PHONY: input-hold
input-hold: $(BUILD)/12_finish.odb
	@mkdir -p $(BUILD)/reports
	HOLD_STAGE=12_finish HOLD_CORNER=FF HOLD_SDC=constraints/func.sdc HOLD_REPORT=$(BUILD)/reports/input_hold_ff.txt \
	    $(LAYOUT) flow/stages/input_hold.tcl > $(BUILD)/logs/input_hold.log 2>&1
	cat $(BUILD)/reports/input_hold_ff.txt

# The three scripts must fail on bounds that the layout misses.
backend-checks-bad: $(BUILD)/12_finish.odb
	! CLOCK_STAGE=12_finish CLOCK_SPEF=$(BUILD)/12_finish.spef CLOCK_MAX_SKEW=10 $(LAYOUT) flow/stages/clock_report.tcl > $(BUILD)/logs/clock_report_bad.log 2>&1
	! CLOCK_STAGE=12_finish CLOCK_SPEF=$(BUILD)/12_finish.spef CLOCK_SRAM_LEAD_MAX=10 $(LAYOUT) flow/stages/clock_report.tcl > $(BUILD)/logs/clock_report_sram_bad.log 2>&1
	! CHECK_STAGE=12_finish SLVT_MAX_PCT=1 $(LAYOUT) flow/stages/slvt_share.tcl > $(BUILD)/logs/slvt_share_bad.log 2>&1
	! CHECK_STAGE=12_finish HOLD_AREA_MAX_PCT=1 $(LAYOUT) flow/stages/hold_area.tcl > $(BUILD)/logs/hold_area_bad.log 2>&1
	grep -q 'FAIL skew' $(BUILD)/logs/clock_report_bad.log
	grep -q 'FAIL sram clock pin' $(BUILD)/logs/clock_report_sram_bad.log
	grep -q 'FAIL slvt share' $(BUILD)/logs/slvt_share_bad.log
	grep -q 'FAIL hold buffers' $(BUILD)/logs/hold_area_bad.log
	@echo "clock, slvt and hold-buffer checks failed on tightened bounds as expected"

# full sign-off
# make signoff judges release 2.0, the layout that is handed off, by the sign-off command and the project's own
# scripts, and fails if any check does. The frozen check compares it with the finished 1.3 layout, so 1.0 and
# the 1.1 to 1.3 ECOs are rebuilt on the way.
# make -j2 signoff-releases judges releases 1.0, 1.1, 1.2 and 1.3 again, two at a time. SIGNOFF_FLAGS=--record
# writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff-base signoff-releases
signoff: r2-signoff
signoff-releases: signoff-base signoff-eco signoff-session signoff-link

signoff-base: $(BUILD)/$(BLOCK).gds
	status=0; \
	signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) slvt-share || status=1; \
	$(MAKE) hold-area || status=1; \
	$(MAKE) scan-shift-routed || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) flowcheck || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) ir-map || status=1; \
	exit $$status

# The five worst setup paths at SS and hold paths at FF of each mode, from the last whole sign-off run. The
# listing must fail on a run that holds no slack check.
.PHONY: worst-paths worst-paths-bad
worst-paths:
	@mkdir -p $(BUILD)/reports
	python3 flow/stages/worst_paths.py build/signoff/$(BLOCK) | tee $(BUILD)/reports/worst_paths.txt

worst-paths-bad:
	rm -rf $(BUILD)/worst_paths_bad
	mkdir -p $(BUILD)/worst_paths_bad/run
	echo '{"checks": {"power": {}}}' > $(BUILD)/worst_paths_bad/run/report.json
	! python3 flow/stages/worst_paths.py $(BUILD)/worst_paths_bad/run > $(BUILD)/worst_paths_bad/log
	grep -q '^FAIL .* holds no slack check' $(BUILD)/worst_paths_bad/log
	@echo "the worst-path listing failed on a run without the slack check as expected"

# IR maps
# The static drop of each rail by layer on the final layout, at the instance powers of the last whole sign-off
# run and its feed points, with a picture of each rail, and the drop at each rail's worst point split into the
# upper mesh and the part from M7 down.
IR_POWER_RUN ?= build/signoff/$(BLOCK)
.PHONY: ir-map ir-map-bad
ir-map: $(BUILD)/12_finish.odb
	@mkdir -p $(BUILD)/ir
	for net in VDD VSS; do \
	    IR_NET=$$net IR_OUT=$(BUILD)/ir IR_DEF=$(BUILD)/12_finish.def IR_POWER=$(IR_POWER_RUN)/power/instances.tsv \
	        IR_SOURCES=signoff/$(BLOCK).toml $(VIEWER) flow/stages/ir_map.tcl > $(BUILD)/logs/ir_map_$$net.log 2>&1 || exit 1; \
	done
	grep -h -A1 'Worstcase IR drop' $(BUILD)/logs/ir_map_VDD.log $(BUILD)/logs/ir_map_VSS.log
	python3 flow/stages/ir_split.py $(BUILD)/ir | tee $(BUILD)/ir/split.txt
	cp $(BUILD)/ir/VDD.png runs/$(BLOCK)_ir_VDD.png
	cp $(BUILD)/ir/VSS.png runs/$(BLOCK)_ir_VSS.png

# The split must fail on maps without the M8 layer.
ir-map-bad: ir-map
	rm -rf $(BUILD)/ir_bad
	mkdir -p $(BUILD)/ir_bad
	cp $(BUILD)/ir/*.csv $(BUILD)/ir_bad/
	rm $(BUILD)/ir_bad/VSS.M8.csv
	! python3 flow/stages/ir_split.py $(BUILD)/ir_bad > $(BUILD)/ir_bad/split.txt
	grep -q '^FAIL .*VSS.M8.csv is missing' $(BUILD)/ir_bad/split.txt
	@echo "the IR split failed on maps without M8 as expected"

# protocol models, outside CI (Debian package rumur)
.PHONY: model model-bug model-reuse model-residual model-register-rows
model:
	$(MAKE) -C model model
model-bug:
	$(MAKE) -C model model-bug
model-reuse:
	$(MAKE) -C model model-reuse
model-residual:
	$(MAKE) -C model model-residual
model-register-rows:
	$(MAKE) -C model model-register-rows

# scan shift
# The chains are traced in the netlist, and a pattern is shifted through all of them at once in simulation.
.PHONY: scan-shift scan-shift-routed scan-shift-bad reset-x reset-x-bad
CHECKS ?= build/checks
SCAN_DOMAINS := 0-14:lclk 15:rclk
CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v) $(wildcard rtl/macros/*.v)
VERILATOR ?= verilator
GATE_SIM = $(VERILATOR) --binary --timing -j 4 --top-module shift_bench -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique
export SCAN_DOMAINS CELL_MODELS GATE_SIM

scan-shift: $(BUILD)/7_detail_place.odb
	tests/scan/run.sh $(BUILD)/7_detail_place.v $(BUILD)/logs/6_scan_stitch.log $(CHECKS)/scan_shift

scan-shift-routed: $(BUILD)/12_finish.odb
	tests/scan/run.sh $(BUILD)/12_finish.v $(BUILD)/logs/6_scan_stitch.log $(CHECKS)/scan_shift_routed

# A copy of the netlist with chain 3 cut, a flop of chain 7 that never shifts and a flop of chain 11 bypassed.
SCAN_BAD := $(CHECKS)/scan_shift_bad
scan-shift-bad: $(BUILD)/7_detail_place.odb
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	python3 tests/scan/chains.py --netlist $(BUILD)/7_detail_place.v --stitch-log $(BUILD)/logs/6_scan_stitch.log \
	    --domains '$(SCAN_DOMAINS)' --chains $(SCAN_BAD)/chains.txt --members $(SCAN_BAD)/members.txt \
	    --sim-netlist /dev/null > $(SCAN_BAD)/chains.log
	python3 tests/scan/spoil.py $(BUILD)/7_detail_place.v $(SCAN_BAD)/members.txt $(SCAN_BAD)/netlist.v
	! tests/scan/run.sh $(SCAN_BAD)/netlist.v $(BUILD)/logs/6_scan_stitch.log $(SCAN_BAD)/run > $(SCAN_BAD)/run.log 2>&1
	grep -q '^FAIL scan chain 3 is broken: .* takes the constant' $(SCAN_BAD)/run.log
	grep -q '^scan chain  3: netlist broken; simulation stuck' $(SCAN_BAD)/run.log
	grep -q '^scan chain  7: .*wrong bits' $(SCAN_BAD)/run.log
	grep -q "^FAIL SDFH.* takes SE from 1'b0" $(SCAN_BAD)/run.log
	grep -q '^FAIL [0-9]* scan flops are on no chain' $(SCAN_BAD)/run.log
	grep -q '^FAIL scan chain 11 has [0-9]* flops, the stitch gave it' $(SCAN_BAD)/run.log
	grep -q '^FAIL scan shift' $(SCAN_BAD)/run.log
	@echo "scan shift failed on the spoiled netlist as expected"

# four-state reset
RESET_BAD := $(CHECKS)/reset_x_bad
reset-x:
	SIMULATE="$(call simulate,reset_bench,$(CHECKS)/reset_x/files.f)" tests/reset/run.sh rtl $(CHECKS)/reset_x

# Two copies of the RTL, each with one control register left out of its reset.
define unreset
	rm -rf $(RESET_BAD)/$(1)
	mkdir -p $(RESET_BAD)/$(1)
	cp -r rtl $(RESET_BAD)/$(1)/rtl
	sed -i "0,/$(3)/s//$(4)/" $(RESET_BAD)/$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(RESET_BAD)/$(1)/rtl/$(2)
	! SIMULATE="$(call simulate,reset_bench,$(RESET_BAD)/$(1)/run/files.f)" \
	    tests/reset/run.sh $(RESET_BAD)/$(1)/rtl $(RESET_BAD)/$(1)/run > $(RESET_BAD)/$(1).log 2>&1
endef

reset-x-bad:
	$(call unreset,rotation,fc_calendar.v,rotation <= 2'd0;,rotation <= rotation;)
	$(call unreset,ready,tx_staging.v,core_tx_ready <= 1'b0;,core_tx_ready <= core_tx_ready;)
	grep -q '^FAIL reset: phy_tx_flit\[[0-9]*\] is x at lclk cycle' $(RESET_BAD)/rotation.log
	grep -q '^FAIL reset: core_tx_ready is x at lclk cycle [0-9]* in reset' $(RESET_BAD)/ready.log
	@echo "reset check failed on both RTL copies as expected"


# bench at eight channels
# Segments for channel 9 from both sides must be dropped and counted once each while channels 0 to 7 carry traffic.
# Verilator sets parameters of the top module only and the sign-off bench keeps the dut at its defaults,
# so a copy of the bench top sets CHANNELS = 8 on the dut and BENCH_CHANNELS gives the bench the same count.
# The bad build expects XON on channel 9 and must fail.
.PHONY: bench-channels8 bench-channels8-bad
CHANNELS8 := build/tb/channels8
BENCH_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

define channels8_bench
	rm -rf $(CHANNELS8)/$(1)
	mkdir -p $(CHANNELS8)/$(1)
	sed 's/^  d2d_adapter dut (/  d2d_adapter #(.CHANNELS(8)) dut (/' tb/tb_top.sv > $(CHANNELS8)/$(1)/tb_top.sv
	grep -q '^  d2d_adapter #(.CHANNELS(8)) dut ($$' $(CHANNELS8)/$(1)/tb_top.sv
	$(VERILATOR) --binary --timing -j 4 --top-module tb_top -Itb -DBENCH_CHANNELS=8 $(2) -Wno-fatal -Wno-lint -Wno-style \
	    --Mdir $(CHANNELS8)/$(1)/obj tb/bench_pkg.sv $(CHANNELS8)/$(1)/tb_top.sv $(RTL) $(wildcard rtl/macros/*.v) \
	    -v $(BENCH_CELL_MODELS) > $(CHANNELS8)/$(1)/build.log 2>&1
	-timeout 120 $(CHANNELS8)/$(1)/obj/Vtb_top +test=channels +period_ns=0.8888 > $(CHANNELS8)/$(1)/run.log 2>&1
	tail -3 $(CHANNELS8)/$(1)/run.log
endef

bench-channels8:
	$(call channels8_bench,good,)
	grep -q 'PROTOCOL_ERRORS reads' $(CHANNELS8)/good/run.log
	! grep -q 'BENCH FAIL' $(CHANNELS8)/good/run.log
	grep -qx 'BENCH PASS' $(CHANNELS8)/good/run.log

bench-channels8-bad:
	$(call channels8_bench,bad,-DBENCH_BAD_XON9)
	! grep -qx 'BENCH PASS' $(CHANNELS8)/bad/run.log
	grep -q 'core_tx_xon is 00ff with every queue empty' $(CHANNELS8)/bad/run.log
	@echo "the eight-channel bench failed on the expectation of XON on channel 9 as expected"

# picture of the finished layout
.PHONY: picture-routed
picture-routed: runs/$(BLOCK)_routed.png

runs/$(BLOCK)_routed.png: $(BUILD)/12_finish.odb flow/stages/picture.tcl
	PICTURE_DEF=$(BUILD)/12_finish.def PICTURE_PNG=$@ PICTURE_WIDTH=900 $(PICTURE) flow/stages/picture.tcl 2>&1 | tee $(BUILD)/logs/picture_routed.log
	test -s $@

# hand-off views
include handoff.mk
include eco.mk
include eco_session.mk
include eco_link.mk
include r2.mk
include r2_bench.mk
include port_reference.mk
