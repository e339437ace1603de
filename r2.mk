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
