# release 2.0 bench
# The r2 bench built with the sign-off's Verilator options, against the 2.0 sources or a copy of the 1.3 sources.
# Its runs take about a second, so the model is compiled without optimization, which builds in a few minutes
# instead of over ten.
R2_BENCH_BUILD ?= build/r2_bench
R2_BENCH_TB := r2/tb/bench_pkg.sv r2/tb/tb_top.sv
R2_BENCH_MACROS := $(wildcard rtl/macros/*.v)
R2_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("r2/design.json"))["bench"]["plusargs"]))')
R2_SEEDS ?= $(shell seq 1 24)
R2_LANES ?= 48 64 100 150
R2_E5_SEEDS ?= $(shell seq 1 8)
R2_OBJCACHE := $(shell command -v ccache)

define r2_bench_build
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR) --binary --timing -j $(THREADS) --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 OBJCACHE=$(R2_OBJCACHE)" --top-module tb_top -Ir2/tb -Wno-fatal -Wno-lint \
	    -Wno-style --Mdir $(1)/obj $(R2_BENCH_TB) $(2) $(R2_BENCH_MACROS) -v $(BENCH_CELL_MODELS) > $(1)/build.log 2>&1
endef

.PHONY: r2-bench-seeds r2-bench-lanes r2-bench-guard-bad r2-bench-on-1.3

$(R2_BENCH_BUILD)/r2/obj/Vtb_top: $(R2_RTL) $(R2_BENCH_TB) $(wildcard r2/tb/*.svh)
	$(call r2_bench_build,$(R2_BENCH_BUILD)/r2,$(R2_RTL))

# every entry of the sign-off's list on each seed of R2_SEEDS
r2-bench-seeds: $(R2_BENCH_BUILD)/r2/obj/Vtb_top
	rm -rf $(R2_BENCH_BUILD)/seeds
	python3 tests/bench/seeds.py --bench $< --out $(R2_BENCH_BUILD)/seeds --jobs $(THREADS) --seeds $(R2_SEEDS) \
	    $(foreach run,$(R2_BENCH_RUNS),--run "$(subst $(comma),$(space),$(run))")

# the run e5_reuse alone on each lane of R2_LANES; beyond 64 cycles the guard's reset value is too short and
# only the stage with the programmed guard runs
r2-bench-lanes: $(R2_BENCH_BUILD)/r2/obj/Vtb_top
	rm -rf $(R2_BENCH_BUILD)/lanes
	python3 tests/bench/seeds.py --bench $< --out $(R2_BENCH_BUILD)/lanes --jobs $(THREADS) --seeds $(R2_E5_SEEDS) \
	    $(foreach lane,$(R2_LANES),--run "+test=e5_reuse +lane=$(lane)")

# With no guard, and with a guard below the latest far link start that the run puts on the wire (74 cycles
# after the exit on 48-cycle lanes), the 2.0 dut must take a stale far link start and fail as 1.3 does.
R2_GUARD_BAD := $(R2_BENCH_BUILD)/guard_bad
r2-bench-guard-bad: $(R2_BENCH_BUILD)/r2/obj/Vtb_top
	rm -rf $(R2_GUARD_BAD)
	! python3 tests/bench/seeds.py --bench $< --out $(R2_GUARD_BAD) --jobs $(THREADS) --seeds 1 \
	    --run "+test=e5_reuse +guard=0" --run "+test=e5_reuse +guard=60"
	for run in guard=0 guard=60; do \
	  grep -q '^check failed at cycle [0-9]*: the \(dut\|far end\) opened its stream [0-9/]* on an acknowledgment that the \(far end\|dut\) sent ' \
	      $(R2_GUARD_BAD)/seed1.test=e5_reuse,$$run.log || exit 1; \
	done
	@echo "the run e5_reuse failed with the guard too short as expected"

# The r2 bench on the 1.3 RTL, a copy of the sources with the patches of 1.1 to 1.3, told by +dut=1.3 that the dut
# has the 1.3 ID and no guard. The run e5_reuse must fail there on an acknowledgment that one end made for another
# stream of the other end. The 1.3 calendar also shows channels 0 to 3 XOFF in the first flit after every restart,
# so that is not the first failure.
R2_ON_1_3 := $(R2_BENCH_BUILD)/on_1_3
R2_ON_1_3_LOG := $(R2_ON_1_3)/runs/seed1.test=slots,then=e5_reuse,dut=1.3.log
r2-bench-on-1.3: link-src
	$(call r2_bench_build,$(R2_ON_1_3),$(LINK_RTL))
	! python3 tests/bench/seeds.py --bench $(R2_ON_1_3)/obj/Vtb_top --out $(R2_ON_1_3)/runs --jobs 1 --seeds 1 \
	    --run "+test=slots +then=e5_reuse +dut=1.3"
	grep -q '^check failed at cycle [0-9]*: the \(dut\|far end\) opened its stream [0-9/]* on an acknowledgment that the \(far end\|dut\) sent ' \
	    '$(R2_ON_1_3_LOG)'
	grep -q '^check failed at cycle [0-9]*: .*: a restart put [0-9]* segments to the core receive port at risk after the stream that carries them opened$$' \
	    '$(R2_ON_1_3_LOG)'
	grep '^check failed\|^BENCH' '$(R2_ON_1_3_LOG)'
	@echo "the r2 bench failed on the 1.3 RTL as expected"

# The LINK_GUARD checks of the run registers on two spoiled copies of the 2.0 RTL, each of which must fail with
# its own message: a guard that a link reset returns to its reset value, and another reset value.
R2_REGISTERS_BAD := $(R2_BENCH_BUILD)/registers_bad
R2_CLEARED_EDIT := /u_link_guard/{n;s/reset[(]clear[)]/reset(reset)/}
R2_CLEARED_FAIL := ^check failed at cycle [0-9]*: LINK_GUARD after a link reset: register 2c read 00000080, expected 00000010$$
R2_RESET_VALUE_EDIT := s/RESET_VALUE[(]10.d128[)][)] u_link_guard/RESET_VALUE(10'"'"'d96)) u_link_guard/
R2_RESET_VALUE_FAIL := ^check failed at cycle [0-9]*: reset value: register 2c read 00000060, expected 00000080$$

define r2_registers_bad
	rm -rf $(R2_REGISTERS_BAD)/$(1)
	mkdir -p $(R2_REGISTERS_BAD)/$(1)/rtl
	cp $(R2_RTL) $(R2_REGISTERS_BAD)/$(1)/rtl/
	sed -i '$(2)' $(R2_REGISTERS_BAD)/$(1)/rtl/reg_file.v
	! cmp -s r2/rtl/reg_file.v $(R2_REGISTERS_BAD)/$(1)/rtl/reg_file.v
	$(call r2_bench_build,$(R2_REGISTERS_BAD)/$(1)/bench,$(patsubst r2/rtl/%,$(R2_REGISTERS_BAD)/$(1)/rtl/%,$(R2_RTL)))
	! python3 tests/bench/seeds.py --bench $(R2_REGISTERS_BAD)/$(1)/bench/obj/Vtb_top --out $(R2_REGISTERS_BAD)/$(1)/runs \
	    --jobs 1 --seeds 1 --run "+test=registers"
	grep -q '$(3)' $(R2_REGISTERS_BAD)/$(1)/runs/seed1.test=registers.log
endef

.PHONY: r2-bench-registers-bad
r2-bench-registers-bad:
	$(call r2_registers_bad,cleared,$(R2_CLEARED_EDIT),$(R2_CLEARED_FAIL))
	$(call r2_registers_bad,reset_value,$(R2_RESET_VALUE_EDIT),$(R2_RESET_VALUE_FAIL))
	@echo "the LINK_GUARD checks failed on both spoiled copies as expected"
