# release 2.0
# A new layout of every layer from whole sources in r2/, which hold the patches of releases 1.1 to 1.3 folded
# in and the changes of 2.0. Releases 1.0 to 1.3 keep building from rtl/, tb/, constraints/ and eco/. The 2.0
# layout runs the stages of the 1.0 flow in $(R2_BUILD), with the settings of flow/$(BLOCK)/r2.tcl read after
# the block's own.
R2_BUILD ?= build/r2
R2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("r2/design.json"))["files"]))')
R2_SETTINGS := flow/$(BLOCK)/r2.tcl
r2_make = $(MAKE) BUILD=$(R2_BUILD) DESIGN=r2/design.json FUNC_SDC=r2/constraints/func.sdc \
    SHIFT_SDC=r2/constraints/shift.sdc FLOW_SETTINGS=$(R2_SETTINGS) SIGNOFF_CONFIG=signoff/$(BLOCK)_r2.toml \
    CHECKS=$(R2_BUILD)/checks HOLD_REPAIR_OPTIONS=$(LAYOUT_HOLD_OPTIONS)

.PHONY: r2-function r2-synth r2-place r2-flowcheck r2-equivalence r2-equivalence-placed r2-equivalence-placed-bad r2-early r2-cts r2-global-route r2-route r2-gds
R2_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
r2-function:
	signoff run signoff/$(BLOCK)_r2.toml --only $(R2_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/r2_function

r2-synth:
	$(r2_make) synth

r2-place:
	$(r2_make) place

r2-flowcheck:
	$(r2_make) flowcheck

r2-equivalence:
	$(r2_make) equivalence

r2-equivalence-placed:
	$(r2_make) equivalence-placed

r2-equivalence-placed-bad:
	$(r2_make) equivalence-placed-bad

r2-early:
	$(r2_make) early

r2-cts:
	$(r2_make) cts

r2-global-route:
	$(r2_make) $(R2_BUILD)/9_global_route.odb

r2-route:
	$(r2_make) route

r2-gds:
	$(r2_make) gds

# spare cells
# The spares of the placed layout with their places, and the largest distance from any row to the nearest free
# spare of each kind, which must stay within the plan's reach. A layout of release 1.x holds no spares and must
# fail, by default the placed 1.0 layout that CI builds anyway.
.PHONY: r2-spares r2-spares-bad
R2_SPARE_STAGE ?= 7_detail_place
R2_NO_SPARES ?= $(BUILD)/7_detail_place.odb
r2-spares: $(R2_BUILD)/$(R2_SPARE_STAGE).odb
	@mkdir -p $(R2_BUILD)/reports
	FLOW_SETTINGS=$(R2_SETTINGS) SPARE_DB=$< $(LAYOUT) flow/stages/spare_list.tcl > $(R2_BUILD)/logs/spares.log 2>&1 \
	    || { grep '^FAIL' $(R2_BUILD)/logs/spares.log; exit 1; }
	sed -n '/^spare /,$$p' $(R2_BUILD)/logs/spares.log | tee $(R2_BUILD)/reports/spares.txt

r2-spares-bad: $(R2_NO_SPARES)
	@mkdir -p $(R2_BUILD)/logs
	! FLOW_SETTINGS=$(R2_SETTINGS) SPARE_DB=$< $(LAYOUT) flow/stages/spare_list.tcl > $(R2_BUILD)/logs/spares_bad.log 2>&1
	grep -q '^FAIL no free spare cells in $(notdir $<)' $(R2_BUILD)/logs/spares_bad.log
	! FLOW_SETTINGS=$(R2_SETTINGS) SPARE_DB=$(R2_BUILD)/$(R2_SPARE_STAGE).odb SPARE_REACH=5 $(LAYOUT) flow/stages/spare_list.tcl \
	    > $(R2_BUILD)/logs/spares_reach_bad.log 2>&1
	grep -q '^FAIL the nearest free nor2 is .* over 5.0 um' $(R2_BUILD)/logs/spares_reach_bad.log
	@echo "the spare listing failed on a layout without spares and on a reach of 5 um as expected"

# the project's scripts on the 2.0 layout
# Each runs with the 2.0 settings and constraints on the finished layout in $(R2_BUILD): the clock report, the
# SLVT share, the hold-buffer area and listing by path, the scan shift through the stitched chains with the
# spare flops, the four-state reset on the 2.0 RTL, scan_en in the shift mode at SS, TT and FF, the worst hold
# of each input bit at FF, the worst paths of the last whole sign-off run and the IR split.
R2_RUN := build/signoff/$(BLOCK)-r2
R2_CHECKS := $(R2_BUILD)/checks
R2_SRC := $(R2_BUILD)/src
r2_env = FLOW_BUILD=$(R2_BUILD) FLOW_SETTINGS=$(R2_SETTINGS)
.PHONY: r2-scripts r2-signoff r2-input-hold r2-reset-x r2-port-reference

# The reset check maps the files of design.json into an RTL folder that also holds the macro models.
$(R2_SRC)/rtl/d2d_adapter.v: $(R2_RTL) $(wildcard rtl/macros/*.v)
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)/rtl/macros
	cp $(R2_RTL) $(R2_SRC)/rtl/
	cp rtl/macros/*.v $(R2_SRC)/rtl/macros/

r2-reset-x: $(R2_SRC)/rtl/d2d_adapter.v
	SIMULATE="$(call simulate,reset_bench,$(R2_CHECKS)/reset_x/files.f)" tests/reset/run.sh $(R2_SRC)/rtl $(R2_CHECKS)/reset_x

r2-input-hold: $(R2_BUILD)/12_finish.odb
	@mkdir -p $(R2_BUILD)/reports
	$(r2_env) HOLD_STAGE=12_finish HOLD_CORNER=FF HOLD_SDC=r2/constraints/func.sdc HOLD_REPORT=$(R2_BUILD)/reports/input_hold_ff.txt \
	    $(LAYOUT) flow/stages/input_hold.tcl > $(R2_BUILD)/logs/input_hold.log 2>&1
	cat $(R2_BUILD)/reports/input_hold_ff.txt

r2-scripts: $(R2_BUILD)/12_finish.odb $(R2_SRC)/rtl/d2d_adapter.v
	@mkdir -p $(R2_BUILD)/logs $(R2_BUILD)/ir $(R2_BUILD)/reports
	status=0; \
	$(r2_env) CLOCK_STAGE=12_finish CLOCK_SPEF=$(R2_BUILD)/12_finish.spef $(LAYOUT) flow/stages/clock_report.tcl \
	    > $(R2_BUILD)/logs/clock_report.log 2>&1 || status=1; \
	$(r2_env) CHECK_STAGE=12_finish $(LAYOUT) flow/stages/slvt_share.tcl > $(R2_BUILD)/logs/slvt_share.log 2>&1 || status=1; \
	$(r2_env) CHECK_STAGE=12_finish $(LAYOUT) flow/stages/hold_area.tcl > $(R2_BUILD)/logs/hold_area.log 2>&1 || status=1; \
	tests/scan/run.sh $(R2_BUILD)/12_finish.v $(R2_BUILD)/logs/6_scan_stitch.log $(R2_CHECKS)/scan_shift_routed \
	    > $(R2_BUILD)/logs/scan_shift.log 2>&1 || status=1; \
	SIMULATE="$(call simulate,reset_bench,$(R2_CHECKS)/reset_x/files.f)" tests/reset/run.sh $(R2_SRC)/rtl $(R2_CHECKS)/reset_x \
	    > $(R2_BUILD)/logs/reset_x.log 2>&1 || status=1; \
	for corner in SS TT FF; do \
	    $(r2_env) SCAN_STAGE=12_finish SCAN_CORNER=$$corner SCAN_SDC=r2/constraints/shift.sdc \
	        $(LAYOUT) flow/stages/scan_enable.tcl > $(R2_BUILD)/logs/scan_enable_$$corner.log 2>&1 || status=1; \
	done; \
	python3 flow/stages/hold_buffers.py $(R2_BUILD)/12_finish.v $(HOLD_LEFS) > $(R2_BUILD)/logs/hold_buffers.log 2>&1 || status=1; \
	$(MAKE) r2-input-hold > /dev/null || status=1; \
	python3 flow/stages/worst_paths.py $(R2_RUN) > $(R2_BUILD)/reports/worst_paths.txt 2>&1 || status=1; \
	for net in VDD VSS; do \
	    IR_NET=$$net IR_OUT=$(R2_BUILD)/ir IR_DEF=$(R2_BUILD)/12_finish.def IR_POWER=$(R2_RUN)/power/instances.tsv \
	        IR_SOURCES=signoff/$(BLOCK)_r2.toml $(VIEWER) flow/stages/ir_map.tcl > $(R2_BUILD)/logs/ir_map_$$net.log 2>&1 || status=1; \
	done; \
	python3 flow/stages/ir_split.py $(R2_BUILD)/ir > $(R2_BUILD)/ir/split.txt 2>&1 || status=1; \
	for log in clock_report slvt_share hold_area scan_shift reset_x hold_buffers; do \
	    echo "== $$log"; tail -n 3 $(R2_BUILD)/logs/$$log.log; \
	done; \
	cat $(R2_BUILD)/reports/scan_enable_ss.txt $(R2_BUILD)/reports/scan_enable_tt.txt $(R2_BUILD)/reports/scan_enable_ff.txt \
	    $(R2_BUILD)/reports/input_hold_ff.txt $(R2_BUILD)/reports/worst_paths.txt $(R2_BUILD)/ir/split.txt; \
	exit $$status

# hand-off views of the 2.0 layout
# The 2.0 flow writes its finished layout as 12_finish, so the hand-off rules run on its build folder with the
# 2.0 settings and constraints. Views older than the layout were written from an earlier one and go first.
R2_HANDOFF ?= build/handoff_r2
R2_HANDOFF_MAKE = $(r2_make) HANDOFF=$(R2_HANDOFF) HANDOFF_SDC_DIR=r2/constraints \
    -o $(R2_BUILD)/12_finish.odb -o $(R2_BUILD)/$(BLOCK).gds
.PHONY: handoff-r2 handoff-check-r2

handoff-r2: $(R2_BUILD)/$(BLOCK).gds
	$(call clear_views,$(R2_HANDOFF),$(R2_BUILD)/12_finish.odb)
	$(R2_HANDOFF_MAKE) handoff

handoff-check-r2: handoff-r2
	$(R2_HANDOFF_MAKE) handoff-check

$(eval $(call handoff_check_bad,r2,R2_HANDOFF_MAKE))

# the port budget reference on the 2.0 layout, its constraints and its hand-off files, one corner and mode a
# session
r2-port-reference:
	$(MAKE) port-reference PORT_DB=$(R2_BUILD)/12_finish.odb PORT_SPEF=$(R2_BUILD)/12_finish.spef \
	    PORT_SDC_DIR=r2/constraints PORT_HANDOFF=$(R2_HANDOFF) PORT_OUT=$(R2_BUILD)/port_reference

# the whole sign-off of the 2.0 layout, its spares, the project's scripts and its hand-off views. The frozen check
# reads the finished 1.3 layout, so that is built too.
r2-signoff: r2-gds $(LINK_BUILD)/18_finish.odb
	status=0; \
	signoff run signoff/$(BLOCK)_r2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) r2-spares || status=1; \
	$(MAKE) r2-flowcheck || status=1; \
	$(MAKE) r2-scripts || status=1; \
	$(MAKE) handoff-check-r2 || status=1; \
	$(MAKE) r2-port-reference || status=1; \
	exit $$status

# pictures of the finished 2.0 layout and of the routing demand of its placement in runs/
R2_PICTURES := runs/$(BLOCK)_r2.png runs/$(BLOCK)_r2_congestion.png
.PHONY: picture-r2
picture-r2: $(R2_PICTURES)

runs/$(BLOCK)_r2.png: $(R2_BUILD)/12_finish.odb flow/stages/picture.tcl
	PICTURE_DEF=$(R2_BUILD)/12_finish.def PICTURE_PNG=$@ PICTURE_WIDTH=900 $(PICTURE) flow/stages/picture.tcl \
	    > $(R2_BUILD)/logs/picture_r2.log 2>&1
	test -s $@

# The viewer's routing heat map of the placement after the global-route stage, routed again by the open router
# with the flow's capacities, from green (little of a gcell's capacity used) to dark red (all of it).
runs/$(BLOCK)_r2_congestion.png: $(R2_BUILD)/9_global_route.odb flow/stages/congestion_picture.tcl
	FLOW_BUILD=$(R2_BUILD) FLOW_SETTINGS=$(R2_SETTINGS) PICTURE_DEF=$(R2_BUILD)/9_global_route.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	    $(VIEWER) flow/stages/congestion_picture.tcl > $(R2_BUILD)/logs/picture_r2_congestion.log 2>&1
	test -s $@
