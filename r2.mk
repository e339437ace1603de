# release 2.0
# A new layout of every layer from whole sources in r2/, which hold the patches of releases 1.1 to 1.3 folded
# in and the changes of 2.0. Releases 1.0 to 1.3 keep building from rtl/, tb/, constraints/ and eco/.
R2_BUILD ?= build/r2
R2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("r2/design.json"))["files"]))')

.PHONY: r2-function
r2-function:
	signoff run signoff/$(BLOCK)_r2.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/r2_function
