# port budget reference of release 1.2
# The helper of the committed constraints picks the reference pin from the arrivals that the session holds when
# the constraints are read. The one-corner sessions of release 1.2 therefore read the parasitics first
# (flow/stages/port_reference.tcl), and the hand-off script already does so at each corner.

# hand-off views of the 1.2 layout
# The hand-off rules take the finished layout as 12_finish in their build folder, so the 1.2 files are linked
# under that name in a folder of their own, and the views are written from the 1.2 constraints.
SESSION_FINAL := $(SESSION_BUILD)/final
SESSION_HANDOFF ?= build/handoff_session
SESSION_HANDOFF_MAKE = $(MAKE) BUILD=$(SESSION_FINAL) HANDOFF=$(SESSION_HANDOFF) HANDOFF_SDC_DIR=$(SESSION_SRC)/constraints \
    -o $(SESSION_FINAL)/12_finish.odb -o $(SESSION_FINAL)/$(BLOCK).gds
SESSION_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(SESSION_HANDOFF)/$(BLOCK)_$(mode)_$(corner).sdc))
.PHONY: handoff-session handoff-session-sdc handoff-check-session

$(SESSION_FINAL)/12_finish.odb: $(SESSION_BUILD)/16_finish.odb $(SESSION_BUILD)/$(BLOCK).gds
	mkdir -p $(SESSION_FINAL)/logs $(SESSION_FINAL)/reports
	for suffix in .odb .def .v _power.v .spef; do ln -sfn ../16_finish$$suffix $(SESSION_FINAL)/12_finish$$suffix; done
	ln -sfn ../$(BLOCK).gds $(SESSION_FINAL)/$(BLOCK).gds

handoff-session: $(SESSION_FINAL)/12_finish.odb
	$(call clear_views,$(SESSION_HANDOFF),$(SESSION_BUILD)/16_finish.odb)
	$(SESSION_HANDOFF_MAKE) handoff

handoff-session-sdc: $(SESSION_FINAL)/12_finish.odb
	$(call clear_views,$(SESSION_HANDOFF),$(SESSION_BUILD)/16_finish.odb)
	$(SESSION_HANDOFF_MAKE) $(SESSION_HANDOFF_SDC)

handoff-check-session: handoff-session
	$(SESSION_HANDOFF_MAKE) handoff-check

$(eval $(call handoff_check_bad,session,SESSION_HANDOFF_MAKE))

# reference check
# Each mode and corner is timed alone on the layout's parasitics. The pin that the committed constraints pick
# in a session opened as port_reference.tcl says, and the pin that each hand-off file names, must arrive within
# 0.5 ps of the mean clock arrival of the registers, beyond the nearest that any register pin comes to it.
PORT_DB ?= $(SESSION_BUILD)/16_finish.odb
PORT_SPEF ?= $(SESSION_BUILD)/16_finish.spef
PORT_SDC_DIR ?= $(SESSION_SRC)/constraints
PORT_HANDOFF ?= $(SESSION_HANDOFF)
PORT_OUT ?= $(SESSION_BUILD)/port_reference
PORT_MODES := func shift
PORT_CORNERS := SS TT FF
PORT_KINDS ?= session handoff
PORT_CHECK = PORT_DB=$(PORT_DB) PORT_SPEF=$(PORT_SPEF) $(LAYOUT) flow/stages/port_reference_check.tcl
.PHONY: port-reference port-reference-bad

port-reference:
	@mkdir -p $(PORT_OUT)
	status=0; \
	for mode in $(PORT_MODES); do \
	    for corner in $(PORT_CORNERS); do \
	        for kind in $(PORT_KINDS); do \
	            sdc=$(PORT_SDC_DIR)/$$mode.sdc; \
	            if [ $$kind = handoff ]; then sdc=$(PORT_HANDOFF)/$(BLOCK)_$${mode}_$$corner.sdc; fi; \
	            run=$(PORT_OUT)/$${kind}_$${mode}_$$corner; \
	            PORT_MODE=$$mode PORT_CORNER=$$corner PORT_SDC=$$sdc PORT_REPORT=$$run.txt $(PORT_CHECK) > $$run.log 2>&1 || status=1; \
	            grep -E '^(PASS|FAIL)' $$run.log | sed "s|^|$$kind: |" || { echo "FAIL $$kind $$mode $$corner: no verdict in $$run.log"; status=1; }; \
	        done; \
	    done; \
	done; \
	exit $$status

# The check must fail on the FF hand-off file judged at SS, on the committed constraints read on bare wires as the
# 1.0 and 1.1 sessions read them, on a hand-off file without reference pins and on a SPEF that misses the
# layout's nets.
PORT_BAD := $(PORT_OUT)/bad
port-reference-bad:
	rm -rf $(PORT_BAD)
	mkdir -p $(PORT_BAD)
	! PORT_MODE=func PORT_CORNER=SS PORT_SDC=$(PORT_HANDOFF)/$(BLOCK)_func_FF.sdc $(PORT_CHECK) > $(PORT_BAD)/other_corner.log 2>&1
	! PORT_ORDER=constraints PORT_MODE=func PORT_CORNER=FF PORT_SDC=$(PORT_SDC_DIR)/func.sdc $(PORT_CHECK) > $(PORT_BAD)/bare_wires.log 2>&1
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(PORT_HANDOFF)/$(BLOCK)_func_FF.sdc > $(PORT_BAD)/no_reference.sdc
	! grep -q reference_pin $(PORT_BAD)/no_reference.sdc
	! PORT_MODE=func PORT_CORNER=FF PORT_SDC=$(PORT_BAD)/no_reference.sdc $(PORT_CHECK) > $(PORT_BAD)/no_reference.log 2>&1
	{ sed '/^\*NAME_MAP/,$$d' $(PORT_SPEF); printf '*D_NET no_such_net 0.001\n*CONN\n*I no_such_cell:A I\n*CAP\n1 no_such_net:1 0.001\n*END\n'; } > $(PORT_BAD)/foreign.spef
	! PORT_DB=$(PORT_DB) PORT_SPEF=$(PORT_BAD)/foreign.spef PORT_MODE=func PORT_CORNER=FF PORT_SDC=$(PORT_SDC_DIR)/func.sdc \
	    $(LAYOUT) flow/stages/port_reference_check.tcl > $(PORT_BAD)/foreign_spef.log 2>&1
	grep -q '^FAIL lclk reference of func at SS: .* ps from the mean' $(PORT_BAD)/other_corner.log
	grep -q '^FAIL lclk reference of func at FF: .* ps from the mean' $(PORT_BAD)/bare_wires.log
	grep -q '^FAIL lclk delays of func at FF count from the clock edge' $(PORT_BAD)/no_reference.log
	grep -q '^FAIL .* loaded drivers have no parasitics' $(PORT_BAD)/foreign_spef.log
	@echo "the port reference check failed on a pin of another corner, on a pin chosen on bare wires, on constraints without a reference and on foreign parasitics as expected"
