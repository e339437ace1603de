HANDOFF ?= build/handoff
HANDOFF_SDC_DIR ?= constraints
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_COMMON := flow/$(BLOCK)/setup.tcl flow/stages/load.tcl flow/stages/read_constraints.tcl flow/stages/corners.tcl
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(BLOCK),.gds .lef .v _power.v .spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(BLOCK)_$(mode)_$(corner).sdc \
        $(HANDOFF)/$(BLOCK)_$(mode)_$(corner).lib)) \
    $(HANDOFF)/clock_report.txt
export HANDOFF HANDOFF_SDC_DIR

# An ECO's hand-off make takes the linked layout as old (-o), so files in FOLDER older than LAYOUT were written
# from an earlier layout and are removed first: $(call clear_views,FOLDER,LAYOUT)
define clear_views
	@mkdir -p $(1)
	find $(1) -type f ! -newer $(2) -print -delete
endef

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF_VIEWS)

# layout and parasitics as the flow wrote them
$(HANDOFF)/$(BLOCK).gds: $(BUILD)/$(BLOCK).gds
	@mkdir -p $(HANDOFF)/logs
	cp $< $@

# The kit has one set of extraction rules, so one file serves every corner.
$(HANDOFF)/$(BLOCK).spef: $(BUILD)/12_finish.odb
	@mkdir -p $(HANDOFF)/logs
	cp $(BUILD)/12_finish.spef $@

# abstract and netlists
$(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK).v $(HANDOFF)/$(BLOCK)_power.v &: $(BUILD)/12_finish.odb flow/stages/handoff_views.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF)/logs
	$(LAYOUT) flow/stages/handoff_views.tcl 2>&1 | tee $(HANDOFF)/logs/views.log

# constraints and timing models, one session a mode and corner
# The constraints stand alone, and the models are written from them.
define handoff_mode
$(HANDOFF)/$(BLOCK)_$(1)_%.sdc: $(HANDOFF_SDC_DIR)/$(1).sdc $(BUILD)/12_finish.odb flow/stages/handoff_sdc.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* $(LAYOUT) flow/stages/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/sdc_$(1)_$$*.log

$(HANDOFF)/$(BLOCK)_$(1)_%.lib: $(HANDOFF)/$(BLOCK)_$(1)_%.sdc $(BUILD)/12_finish.odb flow/stages/handoff_model.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* $(LAYOUT) flow/stages/handoff_model.tcl 2>&1 | tee $(HANDOFF)/logs/model_$(1)_$$*.log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

$(HANDOFF)/clock_report.txt: clock-report
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/reports/clock_report.txt $@

# boundary check
# The abstract and the model of each mode and corner are read into a session of their own with a one-instance
# top and compared with the flat block on its parasitics at the same corner.
HANDOFF_CHECK := $(HANDOFF)/check
BOUNDARY := tests/handoff/boundary.tcl tests/cases/handoff_top.v $(HANDOFF_COMMON)

define boundary_tables
$(HANDOFF_CHECK)/flat_$(1)_%.txt: $(BUILD)/12_finish.odb $(HANDOFF)/$(BLOCK)_$(1)_%.sdc $(BOUNDARY)
	@mkdir -p $(HANDOFF_CHECK)
	BOUNDARY_SIDE=flat BOUNDARY_MODE=$(1) BOUNDARY_CORNER=$$* BOUNDARY_TABLE=$$@ \
	    $(LAYOUT) tests/handoff/boundary.tcl 2>&1 | tee $(HANDOFF_CHECK)/flat_$(1)_$$*.log

$(HANDOFF_CHECK)/model_$(1)_%.txt: $(HANDOFF)/$(BLOCK)_$(1)_%.lib $(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK)_$(1)_%.sdc $(BOUNDARY)
	@mkdir -p $(HANDOFF_CHECK)
	BOUNDARY_SIDE=model BOUNDARY_MODE=$(1) BOUNDARY_CORNER=$$* BOUNDARY_LIBERTY=$$< BOUNDARY_LEF=$(HANDOFF)/$(BLOCK).lef \
	    BOUNDARY_TABLE=$$@ $(LAYOUT) tests/handoff/boundary.tcl 2>&1 | tee $(HANDOFF_CHECK)/model_$(1)_$$*.log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call boundary_tables,$(mode))))

# The standalone constraints must time every port as the committed ones do, at each corner alone.
CONSTRAINTS := tests/handoff/constraints.tcl $(HANDOFF_COMMON)

define constraints_tables
$(HANDOFF_CHECK)/committed_$(1)_%.txt: $(BUILD)/12_finish.odb $(HANDOFF_SDC_DIR)/$(1).sdc $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_CHECK)
	CONSTRAINTS_CORNER=$$* CONSTRAINTS_SDC=$(HANDOFF_SDC_DIR)/$(1).sdc CONSTRAINTS_TABLE=$$@ \
	    $(LAYOUT) tests/handoff/constraints.tcl 2>&1 | tee $(HANDOFF_CHECK)/committed_$(1)_$$*.log

$(HANDOFF_CHECK)/standalone_$(1)_%.txt: $(BUILD)/12_finish.odb $(HANDOFF)/$(BLOCK)_$(1)_%.sdc $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_CHECK)
	CONSTRAINTS_CORNER=$$* CONSTRAINTS_SDC=$(HANDOFF)/$(BLOCK)_$(1)_$$*.sdc CONSTRAINTS_TABLE=$$@ \
	    $(LAYOUT) tests/handoff/constraints.tcl 2>&1 | tee $(HANDOFF_CHECK)/standalone_$(1)_$$*.log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call constraints_tables,$(mode))))

HANDOFF_TABLES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,flat model committed standalone,\
    $(HANDOFF_CHECK)/$(kind)_$(mode)_$(corner).txt)))
handoff-check: $(HANDOFF_TABLES)
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        tclsh tests/handoff/compare.tcl $$mode $$corner $(HANDOFF_CHECK)/flat_$${mode}_$$corner.txt \
	            $(HANDOFF_CHECK)/model_$${mode}_$$corner.txt $(HANDOFF_CHECK)/arcs_$${mode}_$$corner.txt \
	            | tee $(HANDOFF_CHECK)/boundary_$${mode}_$$corner.txt || status=1; \
	        tclsh tests/handoff/compare_constraints.tcl $$mode $$corner $(HANDOFF_CHECK)/committed_$${mode}_$$corner.txt \
	            $(HANDOFF_CHECK)/standalone_$${mode}_$$corner.txt | tee $(HANDOFF_CHECK)/constraints_$${mode}_$$corner.txt || status=1; \
	    done; \
	done; \
	exit $$status

# The checks must fail on the slow functional model read as the fast corner, on a fast model without the arcs
# of reg_rdata[0] beside an abstract with phy_tx_flit[0] on the wrong layer, on a fast model whose input wires
# keep their step-response delay, and on functional constraints whose boundary delays count from the clock pin.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
HANDOFF_BAD_MODEL = BOUNDARY_SIDE=model BOUNDARY_MODE=func BOUNDARY_CORNER=FF $(LAYOUT) tests/handoff/boundary.tcl
handoff-check-bad: $(HANDOFF_CHECK)/flat_func_FF.txt $(HANDOFF_CHECK)/committed_func_SS.txt $(HANDOFF)/$(BLOCK)_func_SS.sdc $(HANDOFF)/$(BLOCK)_func_SS.lib $(HANDOFF)/$(BLOCK)_func_FF.lib $(HANDOFF)/$(BLOCK).lef
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	BOUNDARY_LIBERTY=$(HANDOFF)/$(BLOCK)_func_SS.lib BOUNDARY_LEF=$(HANDOFF)/$(BLOCK).lef BOUNDARY_TABLE=$(HANDOFF_BAD)/slow_as_fast.txt \
	    $(HANDOFF_BAD_MODEL) > $(HANDOFF_BAD)/slow_as_fast.log 2>&1
	! tclsh tests/handoff/compare.tcl func FF $(HANDOFF_CHECK)/flat_func_FF.txt $(HANDOFF_BAD)/slow_as_fast.txt \
	    $(HANDOFF_BAD)/slow_as_fast_arcs.txt > $(HANDOFF_BAD)/slow_as_fast_compare.log 2>&1
	tclsh tests/handoff/spoil.tcl $(HANDOFF)/$(BLOCK)_func_FF.lib $(HANDOFF_BAD)/spoiled_FF.lib $(HANDOFF)/$(BLOCK).lef $(HANDOFF_BAD)/spoiled.lef
	BOUNDARY_LIBERTY=$(HANDOFF_BAD)/spoiled_FF.lib BOUNDARY_LEF=$(HANDOFF_BAD)/spoiled.lef BOUNDARY_TABLE=$(HANDOFF_BAD)/spoiled.txt \
	    $(HANDOFF_BAD_MODEL) > $(HANDOFF_BAD)/spoiled.log 2>&1
	! tclsh tests/handoff/compare.tcl func FF $(HANDOFF_CHECK)/flat_func_FF.txt $(HANDOFF_BAD)/spoiled.txt \
	    $(HANDOFF_BAD)/spoiled_arcs.txt > $(HANDOFF_BAD)/spoiled_compare.log 2>&1
	grep -q '^FAIL phy_tx_flit\[0\] clock_to_output_min with 30 ps edges in func at FF: the model is .* ps optimistic' $(HANDOFF_BAD)/slow_as_fast_compare.log
	grep -q '^FAIL phy_rx_flit\[0\] setup with 30 ps edges in func at FF: the model is .* ps pessimistic' $(HANDOFF_BAD)/slow_as_fast_compare.log
	grep -q '^FAIL reg_rdata\[0\] clock_to_output_max with 30 ps edges in func at FF: no arc in the model' $(HANDOFF_BAD)/spoiled_compare.log
	grep -q '^FAIL pin phy_tx_flit\[0\] on M5 at .* is not in the abstract' $(HANDOFF_BAD)/spoiled_compare.log
	cp $(HANDOFF)/$(BLOCK)_func_FF.sdc $(HANDOFF_BAD)/
	sed '/^set_timing_derate -late -net_delay/d' flow/stages/handoff_model.tcl > $(HANDOFF_BAD)/step_wires_model.tcl
	! grep -q 'set_timing_derate -late -net_delay' $(HANDOFF_BAD)/step_wires_model.tcl
	HANDOFF=$(HANDOFF_BAD) HANDOFF_MODE=func HANDOFF_CORNER=FF $(LAYOUT) $(HANDOFF_BAD)/step_wires_model.tcl \
	    > $(HANDOFF_BAD)/step_wires_model.log 2>&1
	BOUNDARY_LIBERTY=$(HANDOFF_BAD)/$(BLOCK)_func_FF.lib BOUNDARY_LEF=$(HANDOFF)/$(BLOCK).lef BOUNDARY_TABLE=$(HANDOFF_BAD)/step_wires.txt \
	    $(HANDOFF_BAD_MODEL) > $(HANDOFF_BAD)/step_wires.log 2>&1
	! tclsh tests/handoff/compare.tcl func FF $(HANDOFF_CHECK)/flat_func_FF.txt $(HANDOFF_BAD)/step_wires.txt \
	    $(HANDOFF_BAD)/step_wires_arcs.txt > $(HANDOFF_BAD)/step_wires_compare.log 2>&1
	grep -q '^FAIL scan_in\[5\] setup with 120 ps edges in func at FF: the model is .* ps optimistic' $(HANDOFF_BAD)/step_wires_compare.log
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/$(BLOCK)_func_SS.sdc > $(HANDOFF_BAD)/no_reference.sdc
	! grep -q reference_pin $(HANDOFF_BAD)/no_reference.sdc
	CONSTRAINTS_CORNER=SS CONSTRAINTS_SDC=$(HANDOFF_BAD)/no_reference.sdc CONSTRAINTS_TABLE=$(HANDOFF_BAD)/no_reference.txt \
	    $(LAYOUT) tests/handoff/constraints.tcl > $(HANDOFF_BAD)/no_reference.log 2>&1
	! tclsh tests/handoff/compare_constraints.tcl func SS $(HANDOFF_CHECK)/committed_func_SS.txt $(HANDOFF_BAD)/no_reference.txt \
	    > $(HANDOFF_BAD)/no_reference_compare.log 2>&1
	grep -q '^FAIL phy_tx_flit\[0\] max slack in func at SS: .* standalone against .* committed' $(HANDOFF_BAD)/no_reference_compare.log
	@echo "the boundary and constraint checks failed on the spoiled views as expected"

# The same spoiled views for the layout of a later release. $(eval $(call handoff_check_bad,RELEASE,HANDOFF_MAKE))
# gives handoff-check-bad-RELEASE, which runs handoff-check-bad through the make command named by HANDOFF_MAKE,
# the one that builds that release's views as handoff-RELEASE.
define handoff_check_bad
.PHONY: handoff-check-bad-$(1)
handoff-check-bad-$(1): handoff-$(1)
	$$($(2)) handoff-check-bad
endef
