GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck

SYNTHESIZE = $(GATESYN) tools/synth.tcl
REFERENCE = $(GATESYN) ref --top $(BLOCK)
WITHOUT_SCAN_OUT = --remove-port scan_out
LAYOUT = $(LAYPNR) -exit
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit
VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui
EQUIVALENCE = $(EQCHECK) --config
ECO_REPAIR_OPTIONS := tools/eco_repair.tcl
LAYOUT_HOLD_OPTIONS := tools/hold_repair.tcl

# equivalence job
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below. Two clocks need control_rule off, which leaves glitches and crossings to
# the sign-off's own checks.
define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(BLOCK)'
verilog_design2_top: '$(BLOCK)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [lclk, rclk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export equivalence_job

# A run that must fail passes this only when the report holds a difference, not a crash or an open answer
# (exit 2), which the exit code alone would let through.
equivalence_differs = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["verdict"], report["why"]); \
    sys.exit(report["verdict"] != "NOT-EQUIVALENT" or report["exit_code"] != 1)' $(1)/report.json

# tools the checks call, all part of the machine's install
TOOLS_NEEDED := $(GATESYN) $(LAYPNR) $(EQCHECK) poppy $(OPENROAD) signoff verilator yosys python3 tclsh
.PHONY: tools-present
tools-present:
	@missing=""; for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null 2>&1 || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing" >&2; exit 1; fi

# four-state simulation of a testbench: $(call simulate,TOP,FILE_LIST)
simulate = poppy sim --top $(1) -f $(2) --timescale 1ps/1ps --seed 1 --threads 1 --build-threads 4
