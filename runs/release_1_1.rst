==============================================================
Release 1.1: the LINK_RESTARTS qualifier and scan_en in shift
==============================================================

Cause
=====

``LINK_RESTARTS`` of release 1.0 counts every receive restart, and a clean bring-up binds at least
twice (the far end's first LINK START, with echo 0, and then the one made for the local session).
Software therefore reads a nonzero count after every reset and cannot tell a clean start from a
running link that lost its stream. Release 1.1 counts a receive restart only when the receiver was in
RUN before the flit that caused it. The rule of each release is in the Bontebok-D2D interface,
section Registers, and in the Bontebok-D2D specification, section Link start.

Release 1.0 also held ``scan_en`` by case analysis in both modes, so its switch between shift and
capture was timed in neither. Release 1.1 times it in the shift mode.

Change
======

The frozen RTL, constraints and flow scripts of release 1.0 are unchanged, and ``make gds`` still
builds the 1.0 database. Each change of 1.1 is a patch in eco/, which ``make eco-src`` applies to a
copy of the sources in ``build/eco/src``:

.. csv-table::
   :header: "Patch", "Change"
   :widths: 25, 75

   "restarts_rtl.patch", "``rx_link`` gives ``restart_lost = new_stream & rx_running``, and the event register of ``LINK_RESTARTS`` in ``reg_file`` takes it in place of ``restart_rx``. The count moves one cycle earlier than in 1.0, which no register read can see."
   "restarts_bench.patch", "a bench run (``+test=restarts +then=bytes``) written from the new rule, and the three checks that read ``LINK_RESTARTS`` moved to it"
   "scan_enable_shift.patch", "``scan_en`` timed in the shift constraints as an input on ``lclk`` under the 2.0 ns shift budget, in place of its case analysis"

The new run checks, by register reads with exact counts that must also equal the bench's own count
of receivers that left RUN: six clean bring-ups (power-on, a link-domain reset alone, both ends
together, either end first, both device resets) read 0; two far-end resets of a running link read
1 and then 2, and a second copy of the far LINK START while the receiver waits in START adds
nothing; two duplicate LINK STARTs add nothing; a register-domain reset alone keeps the count; a
link-domain reset clears it; a write clears it and counting goes on. Run once on the 1.0 RTL it
failed with 16 failed checks, the first ``LINK_RESTARTS reads 2 after power-on with both resets,
expected 0``. The sign-off accepts at most twelve bench runs, so the dispatcher gained ``+then=``,
which runs a second test on the drained link, and the ``bytes`` run now follows ``restarts`` in one
entry with its own segment count and all its checks.

Three expectations moved to the new rule, and no other check changed:

* The counter check at the end of every run with exact checks now expects only the restarts of a
  running receiver, where 1.0 also accepted the count of every new far stream.
* ``farreset`` expects exactly 3 after three far-end resets of the running link (the 1.0 RTL reads
  10 there).
* ``registers`` expects ``LINK_RESTARTS`` at 0 after power-on with the other counters (the 1.0 RTL
  reads 2).

The protocol models count transmit restarts only, to bound restart loops, and do not model the
counter, so they are unchanged.

The netlist edit
----------------

The ECO stage (flow/stages/eco_restarts.tcl) starts from the 1.0 routed database. It finds the
registers ``restart_event``, ``restart_rx`` and ``rx_running`` by name and follows the 1.0 gates to
the signals it needs, and it stops if the structure differs. In 1.0 the event register's D input is
an AND2 of ``restart_rx`` (an inverter on its QN) and the register file's reset-not-asserted. The
stage adds one cell, ``u_rx_link.restart_lost_and`` (``AND2x2_ASAP7_75t_R``), whose inputs are the
``new_stream`` term already present ahead of the ``restart_rx`` register and the true
``rx_running`` from the inverter on its QN, and moves the event register's AND2 input from
``restart_rx`` to the new net. No cell is removed, and ``restart_rx`` keeps its other loads (the
calendar and the queues).

The new cell starts at the mean of the cells that it joins and is legalized with every other cell
locked. It stands at (135.324, 65.070) um, in the channel between the queue macros of lane 2, banks
0 and 1. Four nets were routed again with the global router in incremental mode and the detailed
router, with no violation. The fill is placed again over the whole core.

The change is not metal-only because release 1.0 has no spare cells: the new AND2 takes the place
of fill and decap cells, so the base layers change. A metal-only change would have needed spare
gates (AND2, NAND2, NOR2 and inverters, with tie cells for their inputs), placed after global
placement about every 20 to 30 um and kept untouched by every later stage, so that one lies a few
micrometres from (135, 65). The ASAP7 cells have their pins on M1, so such a change would still
alter V1 and above.

Timing in the stage
-------------------

The flow's two-corner sessions warn STA-1122 and pass by one timing group of the FF library's XOR2
and XNOR2 cells, so the stage times each corner in a session of its own. Setup at SS and hold at FF
were positive in both modes, so no cell was resized or buffered. The changed endpoint
(``restart_event``) has 153.7 ps of setup slack at SS.

Findings from the 1.0 build
===========================

The FF Liberty file of the RVT simple cells in the kit is a later library release than its SS and
TT files. For each input of XOR2 and XNOR2 it has a third timing group to Y, non-unate and without a
condition, which the SS cells lack. A session that links FF to the SS cells (the flow's two-corner
sessions in the clock tree, routing, ECO and finish stages and in the clock report) drops that
group with warning STA-1122 and keeps the two conditional groups at their FF values. The dropped
group is the faster one for some edges (9.4 ps against 20.7 ps on ``u_rx_link._4200_``, A falling
to Y falling), so those sessions are optimistic for hold at FF. On the 1.0 layout, 687 FF hold
endpoints of the functional mode have an XOR or XNOR on their worst path. Their slack moves by 0 to
5.8 ps between a two-corner session and an FF-only one, and the worst of them has 45.0 ps in both,
far above the repair margins of 8 ps and 5 ps, and none of these paths holds a hold buffer. No clock
path passes such a cell. The 1.0 hold repair and the clock report's FF figures therefore do not
rest on the dropped group. The 1.0 stages are unchanged and still pass the group by. The ECO stage
and the scan_en report time each corner in a session of its own
(flow/stages/corner_timing.tcl serves the same purpose for any stage).

The 1.0 layout has 5,346 hold buffers (``make hold-buffers``, flow/stages/hold_buffers.py, which
follows each one through buffers to its source and sinks):

.. csv-table::
   :header: "Path", "Cells", "Area (um2)", "Share of hold-buffer area"
   :widths: 46, 14, 18, 22

   "scan link, scan flop QN or ``scan_in`` to SI only", "2,263", "175.5", "42.3%"
   "scan link and logic on one buffered net", "16", "1.2", "0.3%"
   "functional, register to register", "766", "57.6", "14.3%"
   "functional, behind an input port", "2,301", "200.5", "43.0%"
   "total", "5,346", "434.7", "100%"

The buffers behind input ports sit mostly on ``phy_rx_flit`` (1,217) and ``core_tx_data`` (992),
about four per bit, because the minimum input delay is 0. The ECO leaves all of them in place.

Sign-off run S5
===============

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6af9431 rebuilt release
1.0 from the frozen sources (the layout is equal to that of run R2), ran the ECO stage on it and
judged both::

    SIGNOFF PASS d2d_adapter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_adapter-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check of the ECO applied: ports, placement, pins, pin order, outline and clock tree show
0 changes, and its figures are cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 4, within the ECO's goals. ``equiv`` passed against the resynthesized patched RTL and
``rtl`` against the patched RTL, with 305 of 41,591 compare points (CRC terms) on random runs as in
1.0. The faults ``restart_qualifier_dropped`` and ``restart_qualifier_inverted`` were each caught by
the run ``test=restarts,then=bytes``, and the mutants caught 30 of 30 and 20 of 20 in control logic.

The make process was stopped after both sign-off runs had ended and before the project's scripts
ran. The scripts were then run by their own targets on the same checkout and build, at commit
0c6ef6d, whose changes to eco.mk copy the SRAM models into the patched sources (the four-state
check of the first attempt failed without them) and leave the placement-stage floorplan checks to
the 1.0 placed database (on the routed ECO layout the utilization bound of placement read 58.0%,
just over its 58% limit, since routing adds the clock tree and hold buffers). An earlier run of the
same flow at commit 13b6afb failed the ECO's ``crossings`` check in the shift mode::

    fail unlisted/shift: 3 crossings with no [[crossing]] entry: lrst_n (asynchronous) to
    u_link_reset_sync.first (lclk), rrst_n (asynchronous) to u_reg_reset_sync.first (rclk), ...

because the shift mode no longer holds ``scan_en`` at 1, so the reset pins reach the first stage of
their synchronizers there too. The reset crossings of the ECO's configuration now name both modes.

With the figures of S5 committed to runs/signoff.csv, the release bars on the same build gave::

    signoff run signoff/d2d_adapter_eco.toml --release
    SIGNOFF PASS d2d_adapter-eco: 31 passed; not applicable: antenna, rebuilt, levels

with all 18 recorded figures within 2%. The hand-off views of the ECO (``make handoff-eco``) passed
``make handoff-check-eco`` on the same build, with the models at most 0.90 ps optimistic and 4.62 ps
pessimistic, and ``make handoff-check-bad-eco`` failed on each spoiled view as it must.

.. csv-table:: Before and after
   :header: "Figure", "Release 1.0, run S4", "ECO, run S5"
   :widths: 44, 28, 28

   "setup slack, functional, SS", "+72.8 ps", "+72.8 ps"
   "setup slack, shift, SS", "+287.9 ps", "+287.9 ps"
   "hold slack, both modes, FF", "+9.3 ps", "+9.3 ps"
   "``scan_en`` setup, shift, SS", "not timed", "+2,480.9 ps"
   "``scan_en`` hold, shift, FF", "not timed", "+50.8 ps"
   "clock insertion and skew at SS (clock report)", "335.4 ps, 65.6 ps", "335.4 ps, 65.6 ps"
   "SRAM clock pins before the flop mean, SS", "16.4 to 34.3 ps", "16.4 to 34.3 ps"
   "SLVT share", "2.62%", "2.62%"
   "hold buffers", "5,346, 4.75% of cell area", "5,346, 4.75% of cell area"
   "static IR drop, VDD and VSS", "2.30%, 2.06%", "2.30%, 2.06%"
   "power at TT, workload", "213.2 mW", "213.2 mW"
   "placed standard cells", "53,358", "53,359"
   "router violations, DRC", "0, pass", "0, pass"
   "link and payload throughput", "288.03, 272.43 Gb/s", "288.03, 272.43 Gb/s"
   "replay loop", "8 cycles", "8 cycles"
   "``LINK_RESTARTS`` after a clean bring-up", "2 or more", "0"

Five worst paths
================

From the ECO's sign-off run (``make eco-scripts``, flow/stages/worst_paths.py), setup at SS and
hold at FF, in ps::

    func setup SS
      u_rx_link.flit_terms[170]$_DFF_P_/QN u_rx_link.unacked[6]$_DFF_P_/D 72.8
      u_tx_link.own_start_acked$_SDFFE_PP0P_/QN u_tx_packer.u_credits.channel[12].used.xon$_DFF_P_/D 87.1
      u_reg_port.u_file.seq_event$_SDFF_PP0_/QN u_reg_port.u_file.u_seq_errors.count[14]$_SDFF_PP0_/D 96.5
      u_rx_link.flit_terms[170]$_DFF_P_/QN u_rx_link.clockgate$_2_copy2/ENA 97.8
      u_rx_link.flit_terms[170]$_DFF_P_/QN u_rx_link.clockgate$_2_copy3/ENA 97.8
    func hold FF
      u_rx_link.acc_data[48]$_DFF_P_/QN u_rx_queues.flit_data[85]$_DFF_P_/SI 9.3
      u_tx_packer.u_staging.in_data[176]$_DFF_P_/QN u_tx_packer.u_staging.in_data[171]$_DFF_P_/SI 10.5
      u_rx_queues.write_data[0][48]$_DFF_P_/QN u_tx_link.spare_flit[146]$_DFFE_PP_/SI 10.8
      u_tx_packer.slot_word[33]$_DFFE_PP_/QN u_tx_packer.u_slots.slot_data[3][35]$_DFFE_PP_/SI 10.8
      u_tx_packer.slot_data[255]$_DFFE_PP_/QN u_tx_packer.slot_data[223]$_DFFE_PP_/SI 10.8
    shift setup SS
      u_reg_port.held_addr[2]$_DFFE_PP_/QN u_reg_port.u_file.read_data[2]$_DFFE_PP_/D 287.9
      u_reg_port.held_addr[0]$_DFFE_PP_/QN u_reg_port.u_file.read_data[14]$_DFFE_PP_/D 314.1
      u_reg_port.held_addr[2]$_DFFE_PP_/QN u_reg_port.u_file.read_data[4]$_DFFE_PP_/D 324.8
      u_reg_port.held_addr[0]$_DFFE_PP_/QN u_reg_port.u_file.read_data[8]$_DFFE_PP_/D 328.4
      u_reg_port.held_addr[0]$_DFFE_PP_/QN u_reg_port.u_file.read_data[12]$_DFFE_PP_/D 345.7
    shift hold FF
      the same five paths as func hold FF

None of them passes the new cell. In the ECO stage's own timing (SS alone), the changed endpoint
``restart_event`` has 153.7 ps of setup slack, against 595.4 ps in 1.0, where its path was the reset.

scan_en in the shift mode
=========================

``make scan-enable`` (flow/stages/scan_enable.tcl) times ``scan_en`` in the ECO's shift
constraints, one corner a session, on the ECO layout with its parasitics. All 13,886 SE pins and
clock-gate test enables are timed at their own clock (13,796 on ``lclk``, 90 on ``rclk``). The tree
from the port holds 3,176 buffers and inverters and is 16 cells deep, with no logic on it.

.. csv-table::
   :header: "Corner", "Setup, lclk pins (ps)", "Setup, rclk pins (ps)", "Hold, lclk pins (ps)", "Hold, rclk pins (ps)", "Arrival from the port (ps)"
   :widths: 10, 18, 18, 18, 18, 18

   "SS", "+2,480.9", "+2,484.6", "+103.2", "+177.6", "64.8 to 367.7"
   "TT", "+2,622.3", "+2,616.3", "+70.7", "+134.0", "45.3 to 268.8"
   "FF", "+2,698.4", "+2,682.8", "+50.8", "+111.0", "34.4 to 213.6"

No repair was needed. The first version of the constraint patch also gave ``scan_en`` an input delay
on ``rclk`` and cut the launch on the other clock with two false paths. The sign-off's
``constrained`` check then failed, since the cut left the crossing paths with no bound, and
``exceptions`` failed on the two false paths. The patch now times ``scan_en`` from the ``lclk`` edge
at the pins of both clocks, which holds when the tester pulses both clocks in the same shift cycle,
and the crossing bounds of the shift constraints start at the registers of each clock.

Picture
=======

.. image:: d2d_adapter_eco.png
   :width: 600

The new cell (highlighted) stands in the channel between the queue macros of lane 2, banks 0 and 1,
and the four rerouted nets are drawn in yellow (``make picture-eco``).

Not checked
===========

* The ECO stage's repair branch (sizes and buffers) never ran, since nothing needed it.
* The flow's two-corner sessions were not re-timed for the clock tree and global-route stages, on
  estimated wires, where the dropped FF group could have mattered had an XOR endpoint been within
  about 14 ps.
* The probe that chains ``registers`` after ``restarts`` (release notes, Open) is not in the bench.
* The ECO stage's FF-alone session reads 6.1 ps of hold on input-port paths (``core_tx_data`` into
  the packer's staging registers), 3.2 ps below the sign-off's worst. The port budgets count from
  a reference arrival that differs between sessions (181.2 ps in an FF-only session against
  176.9 ps in the 1.0 flow's session for ``phy_rx_flit[5]``). Whether the order of reading the
  constraints and the parasitics or the scenes cause it was not isolated.
