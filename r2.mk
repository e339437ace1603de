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
    CHECKS=$(R2_BUILD)/checks

.PHONY: r2-function r2-synth r2-place r2-flowcheck r2-equivalence r2-early
r2-function:
	signoff run signoff/$(BLOCK)_r2.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/r2_function

r2-synth:
	$(r2_make) synth

r2-place:
	$(r2_make) place

r2-flowcheck:
	$(r2_make) flowcheck

r2-equivalence:
	$(r2_make) equivalence

r2-early:
	$(r2_make) early

# spare cells
# The spares of the placed layout with their places, and the largest distance from any row to the nearest free
# spare of each kind, which must stay within the plan's reach. The 1.3 layout holds no spares and must fail.
.PHONY: r2-spares r2-spares-bad
R2_SPARE_STAGE ?= 7_detail_place
r2-spares: $(R2_BUILD)/$(R2_SPARE_STAGE).odb
	@mkdir -p $(R2_BUILD)/reports
	FLOW_SETTINGS=$(R2_SETTINGS) SPARE_DB=$< $(LAYOUT) flow/stages/spare_list.tcl > $(R2_BUILD)/logs/spares.log 2>&1 \
	    || { grep '^FAIL' $(R2_BUILD)/logs/spares.log; exit 1; }
	sed -n '/^spare /,$$p' $(R2_BUILD)/logs/spares.log | tee $(R2_BUILD)/reports/spares.txt

r2-spares-bad: $(LINK_BUILD)/18_finish.odb
	@mkdir -p $(R2_BUILD)/logs
	! FLOW_SETTINGS=$(R2_SETTINGS) SPARE_DB=$< $(LAYOUT) flow/stages/spare_list.tcl > $(R2_BUILD)/logs/spares_bad.log 2>&1
	grep -q '^FAIL no free spare cells in 18_finish.odb' $(R2_BUILD)/logs/spares_bad.log
	! FLOW_SETTINGS=$(R2_SETTINGS) SPARE_DB=$(R2_BUILD)/$(R2_SPARE_STAGE).odb SPARE_REACH=5 $(LAYOUT) flow/stages/spare_list.tcl \
	    > $(R2_BUILD)/logs/spares_reach_bad.log 2>&1
	grep -q '^FAIL the nearest free nor2 is .* over 5.0 um' $(R2_BUILD)/logs/spares_reach_bad.log
	@echo "the spare listing failed on the 1.3 layout and on a reach of 5 um as expected"
