=====================================================================
Release 2.0: layout
=====================================================================

The 2.0 layout is built from the r2/ sources by the stages of the 1.0 flow, with the settings of
flow/d2d_adapter/r2.tcl read after the block's own and the build in ``build/r2`` (``make r2-gds``).
It keeps the outline, ports, pin shapes and pin order of releases 1.0 to 1.3, since the floorplan
script places the pins as before, and it carries 32 islands of spare cells. The runs below were
made at 6 threads (the detailed router at 8). Runs L1 to L7 used working states of the flow
between commits bc4cfc3 and 645a7ae. L8 is the layout of commit 645a7ae, rebuilt byte for byte at
commit 0d98922, and L9 that of commit 80cc96d. Sign-off run S13 judged the layout of commit 6cfcbf8.
Trials T0 to T26 followed it and closed the global-route overflow; T26 is the layout of commit
541859e, which sign-off run S19 judged.

.. csv-table:: Runs of the 2.0 layout (flow figures, extracted wires after the ECO stage)
   :header: "Run", "What changed", "Stage reached", "Setup WNS SS (ps), func / shift", "Hold WNS FF (ps)", "Hold buffers (from input ports)", "Overflow, edges / tracks", "DRC"
   :widths: 5, 40, 10, 12, 8, 12, 10, 5

   "L1", "1.0 stages on r2/, spare cells, two-corner sessions linked to the FF simple cells, ECO constraints read on extracted wires", "GDS", "+74.4 / +216.7", "+8.1", "4,961 (2,060)", "24 / 25", "0"
   "L2", "L1 with the tree and routing stages reading the constraints on their estimated wires", "GDS", "+89.6 / not read", "+9.9", "5,025 (2,060)", "not counted", "0"
   "L3", "L2 with hold repair only at ends below the margin", "GDS", "+93.2 / +194.3", "-0.0", "2,933 (1,721)", "21 / 21", "0"
   "L4", "L3 with an ECO hold margin of 10 ps and the queue banks paired 0 and 2, 1 and 3", "GDS", "+45.8 / +222.8", "+7.6", "2,894 (1,583)", "10 / 10", "0"
   "L5", "L4 with the queue row 2.16 um higher", "global route", "", "", "", "10 / 10", ""
   "L6", "L5 with the queue macros upside down", "global route", "", "", "", "3 / 3", ""
   "L7", "L6 with the replay macros moved west off the queue channels (not kept)", "global route", "", "", "", "4 / 4", ""
   "L8", "L6 to GDS (commit 645a7ae)", "GDS, sign-off run R2S1 (failed only on the record), clock report failed", "+99.0 / +198.6", "+10.0", "2,795 (1,582)", "3 / 3", "0"
   "L9", "L8 with a reach of 60 um for the SRAM clock hookup (commit 80cc96d)", "GDS, sign-off run R2S2", "+73.8 / +201.2", "+10.1", "2,588 (1,538)", "11 / 11", "0"

Spare cells
===========

The islands are created at the end of the global placement stage, before the scan stitch, and
detailed placement legalizes them (section Spare cells of the specification). The stitch takes the
32 spare flops into the link-domain chains by location, so chains 0 to 14 hold 12,695 flops and
chain 15 holds 82. ``make r2-spares`` on the placed L8 layout::

    utilization 53.6% with the spares, 53.4% without (spares 59.7 um2 of 8115 um2 of cells)

    kind       free   reach_um  farthest row point
    nor2         64       34.8  (235.8, 47.4)
    xnor2        64       33.6  (235.8, 47.4)
    ao22         64       32.5  (235.8, 47.7)
    and2         64       31.9  (235.8, 47.4)
    and4         32       35.2  (235.8, 48.2)
    ...
    sdfh         32       32.5  (235.8, 47.9)

The farthest point of every kind is the east end of the rows between replay macro 4 and the queue
row, where the island of the replay band has moved west of the macro. The plan's reach was first
35 um, which L1 met (34.8 um) and L8 missed by 0.2 um for AND4 once the queue row had moved up, so
it is now 36 um. After routing the utilization is 57.0% with the spares and 56.8% without.
``make r2-spares-bad`` fails on the placed 1.0 layout (no free spare cells) and on a reach of 5 um.

Fast-corner library
===================

The kit's FF file of the RVT simple cells is a later release (250407) than its SS and TT files,
and it has a third timing group from each input of XOR2, XNOR2 and HAxp5 to the output. A session
that reads SS first links the design to the SS cells and passes that group by (STA-1122). On a
flop, XOR2x1 and flop test at FF the hold slack was 34.53 ps linked to SS against 33.00 ps in an
FF-only session, and 33.00 ps linked to FF. With the FF simple cells read first, the 2.0 logs hold
no STA-1122. The slow corner then lacks the group and times it from the FF tables (STA-1111), which
leaves setup at SS unchanged, since the slower SS groups stay the latest, and can only lower hold
at SS. The clock report's three-corner session is unchanged, since no clock path holds such a cell.

Port budget references
======================

The ECO stage now extracts the parasitics before it reads the constraints, so the helper of the
constraints picks the reference register on extracted wires. Both corners share one reference in
that session, and its arrival lies at each corner's mean to within a fraction of a picosecond
(``build/r2/reports/11_eco_port_reference.txt`` of L8)::

    PASS lclk reference of func at slow: ... -0.09 ps from the mean of 12695 register clock pins
    PASS lclk reference of func at fast: ... +0.13 ps from the mean of 12695 register clock pins

The tree and routing stages read the constraints after the wires they time are estimated (L2).
That moved no hold buffer: L2 put as many behind the input ports as L1.

Hold buffers behind the input ports
===================================

The repair of the 1.0 stages pads every end that misses the margin and also ends that meet it
narrowly. In L2 the ECO stage found 3 ends under its 5 ps margin and inserted 1,178 buffers, and the
global-route stage 1,119 for 482 ends. With padding only at ends below the margin (the option in
tools/, L3) the same stages inserted 6 and 549, and the layout went from 5,025 to 2,933 hold buffers,
2,060 to 1,721 of them behind the input ports. The ECO's own routing then left one PHY input at
-0.0 ps, which the margin of 10 ps of L4 covers. In L9, 2,588 hold buffers take 2.41% of the
standard-cell area (5,346 and 4.75% in 1.0), and 1,538 of them stand behind the input ports (2,301
in 1.0). ``make r2-input-hold`` gives the worst bit of each group at FF after repair and before it
(bare)::

    group             ports   buffers    min ps    max ps  bare min  bare max   over ps
    phy_rx_flit         320       818      10.9      27.8     -30.0      27.8      10.9
    core_tx_data        256       650      10.3      44.0     -31.6      12.7      10.3
    core_rx_ready        16        38      13.1      24.5     -26.0     -12.2      13.1

The least slack of a group is now 10 to 13 ps, against 15 to 28 ps in 1.0, with the ECO margin of
10 ps.

The constraints and the clock tree were not changed for these buffers. The specification gives the
maximum input delays and the hold uncertainty, and the minimum input delay of 0 ps from the mean
clock arrival is the project's, so it can change only with hold figures of the PHY and the core,
which the specification does not give. Clocking the input registers early, within the 25 ps that
the specification's skew budget allows a flop, would save about one buffer a bit at FF and move the
hold need onto the paths behind those registers. It was not tried.

Global-route overflow
=====================

L1 ended global routing 25 tracks over the adjusted capacity on 24 edges, as 1.0 did, over the
inner queue lanes and in the rows between the replay and queue macros. Three causes were taken out,
each judged at global route:

* The bank mux takes banks 0 and 2 and banks 1 and 3 in its first stage, while the pairs across a
  channel were banks 0 and 1 and banks 2 and 3, so every first-stage gate had one input from each
  channel. With the banks paired as the mux takes them (L4) the overflow over lane 1 went away, 21
  to 10 edges.
* Replay macro 2 stands under the channel of lane 2's first pair, and the write data of that lane
  came around its east end and turned west in the 4.3 um gap above the replay row (x 142, y 43 to
  49 um). The queue row 2.16 um higher (L5) cleared the gap, but the overflow moved into the queue
  macros' pin columns, 10 edges.
* The read data pins lie at the foot of a queue macro's pin column, so read data left southward
  and crossed the write data on its way to the bank mux and the core port. With the macros upside
  down (R180 and MX, L6) the read data leaves at the top, 3 edges.

The three left in L8 are single tracks at the pin column of lane 2 bank 2 (x 140.2 to 141.4 um, y
73.5 to 75.2 um), where lane 2's write data crosses the macro between its two channels at the height
of the write data pins::

    comment: capacity:6 usage:7 congestion:1
    bbox = (140.2200, 73.5300) - (140.7900, 74.1000) on Layer -

Each write-data net reaches all four banks of its lane, so it must cross two macros between the
lane's channels, on M6 over the macros. Moving the replay macros west off the queue channels (L7)
gave 4 edges at other pin columns and was dropped. In L9 the new SRAM clock buffers (below) moved
cells enough for 11 such single tracks at the same kind of pin column (x 140 and 215 um), which
shows how close the demand of the write data sits to the adjusted capacity there. The router
reports free raw tracks on every such edge, and detailed routing ends with no marker. Up to run
S13 global routing of 2.0 did not end without overflow; the next section finds the causes and
closes it without a change of the RTL.

Global-route overflow closed: trials T0 to T26
==============================================

Sign-off run S13 (commit 6cfcbf8) ended global routing one track over on 69 edges, all over the
queue macros of lanes 2 and 3. The trials below start from its synthesized netlist and run the 2.0
flow at 6 threads up to global routing, each with one change of settings or stage scripts, judged by
the first and the final global route of the stage (the router's overflow line in
``logs/9_global_route.log``: gcell edges over the adjusted capacity). The router is deterministic at
a fixed thread count: T0, the settings of S13 again, gave 93 and 69 edges as S13 did; T17 rebuilt
with the scripts of its commit gave the same edges, and T25 the same DEF of every stage byte for
byte. Trials other than T17 and T25 ran on working states of the stage scripts that were not kept;
the settings that they name are not in the committed flow.

What the routes crossed. A count of the global-route guides that cross a vertical line over a
queue macro between y 52 and 86 um, on M6, the only horizontal routing layer over a macro, gave in
S13 at x = 145 um (lane 2, bank 2) 298 segments: 95 of write-data nets, 79 of read-data nets, 61
of the packer, 25 of other queue nets. Two causes stood out:

* The bank mux pairs. The floorplan stage of T11, which reads the pairs from S13's netlist
  (``queue lane N: banks ... share a channel`` in ``logs/2_floorplan.log``), shows that synthesis
  builds each lane's bank mux from gates that each read two banks, and chooses the two lane by
  lane: banks 0 and 2 with 1 and 3 in lanes 0 and 1, but 0 and 3 with 1 and 2 in lane 2, and 0 and
  1 with 2 and 3 in lane 3. The
  floorplan paired banks 0 and 2 and banks 1 and 3 in every lane (L4, above), so in lanes 2 and 3
  each of the 128 mux gates of a lane read one bank from each channel, and its read wires crossed
  the macros. The statement above that the bank mux takes banks 0 and 2 and banks 1 and 3 held only
  for lanes 0 and 1.
* The write registers. The 71 write registers of each lane (64 data, 7 address) stood by the
  crossbar in the middle of the die: those of lane 0 at x 79 to 106 um, lane 1 at 102 to 118, lane
  2 at 108 to 134 and lane 3 at 131 to 138, inside a channel of lane 2, 40 to 100 um from their own
  macros, whose wires ran to them over the macros of lanes 1 and 2.

.. csv-table:: Trials up to global routing (edges over the adjusted capacity, first route / final route of the stage)
   :header: "Trial", "Change", "Edges", "Where the final route's edges lie"
   :widths: 6, 56, 10, 28

   "T0", "settings of S13 (commit 6cfcbf8)", "93 / 69", "over the queue macros of lanes 2 and 3"
   "T1", "each lane's write registers and their inverters in a region 4.32 um high under the lane's macros", "19 / 2", "pin column of replay macro 1; pin column of lane 1, bank 1"
   "T3", "T1, and a buffer for each channel on each write wire, at the channel's foot", "5 / 3", "lane 0 channel and core band"
   "T2", "T3, and the first bank mux gates in a band over the lane's macros", "10 / 2", "PHY band; lane 1 channel"
   "T5", "T1, global placement with its timing and routability aims (without -skip_io, which turns them off); the same with -routability_driven", "11 / 2", "pin column of lane 1, bank 1"
   "T4", "T2 with the aims; the same with -routability_driven", "11 / 3", "lane 0 and lane 1 channels"
   "T6", "settings of S13 with the aims", "47 / 25", ""
   "T7a", "T4 and a blockage holding the queue channels to 50% cells", "", "detailed placement failed (DPL-0036): the legalizer took the partial blockage as full and could not place the channel buffers"
   "T7c", "T9 with the aims and a soft blockage over the queue channels", "103 / 42", "cells moved out of the channels crowd elsewhere"
   "T8c", "T1 with the aims and a soft blockage over the queue channels", "59 / 29", ""
   "T9", "T1, and the first bank mux gates in a band over the lane's macros", "38 / 15", "PHY band, x 82 to 98 um: the packer moved south"
   "T10", "T9 with the aims", "25 / 11", "PHY band"
   "T11", "bank pairs taken from the netlist's bank mux, alone", "34 / 19", "over lane 2, bank 1"
   "T12", "T11 and T1", "10 / 2", "core band, rows of queue descriptors; the ECO stage's port reference check failed (0.74 ps off at SS)"
   "T13", "T12, a buffer for each channel and the first mux gates over the lane", "11 / 6", "PHY band and lane 1 channel"
   "T14", "T12 with the aims and -routability_driven", "10 / 3", "over lane 1, bank 1"
   "T15", "T12, and every bank mux cell in a band over the lane's macros", "28 / 15", "PHY band"
   "T16", "T15 with the aims and -routability_driven", "26 / 14", "PHY band"
   "T17", "T12 at a placement density of 0.55 (commit ccf041c)", "4 / 2", "pin column of lane 0, bank 1: mux gates of banks 1 and 3 placed in the other channel"
   "T18", "T12 at a placement density of 0.50", "15 / 9", "lane 0 pin column"
   "T19", "T17, and every bank mux cell over the lane", "52 / 31", "PHY band"
   "T20", "T17 with the aims", "18 / 8", "lane 0 pin column"
   "T21", "T17, and the bank mux gates of a pair in that pair's channel beside the read pins", "45 / 27", "PHY band: the packer moved south"
   "T22", "T12 and T21's mux gates", "81 / 31", "PHY band"
   "T23", "T17, and a buffer for each channel on each write wire", "4 / 2", "lane 0 pin column; core band"
   "T24", "T23 and T21's mux gates", "3 / 1", "foot of lane 0's first channel, among 128 write-mask tie cells and the channel buffers"
   "T25", "T24, and one tie cell for each macro's 64 write-mask pins (commit 9ff30c4)", "2 / 0", "none"

Global routing of T12 again from its routed state, with 50 and with 150 rounds against congestion,
ended 7 edges over both times, so more rounds do not clear the last edges: the placement has to
leave room. Three findings shaped the last trials:

* The packer, 10,204 cells, has no fixed place between the core ports on the north edge and the
  transmit link on the south: it settled in the core band and the channels of lanes 0 and 1 in
  T17, and in the PHY band under lane 1 in T21, where its output bus crowded the PHY band. The
  PHY-band edges of T9, T10, T15, T16, T19 and T22 lie where those of T21 do. Changes that took
  room over the macros or in the channels moved it south.
* ``-skip_io`` in the global placement stage turns off the placer's timing and routability aims
  (the router's own help on the command), so the 1.0 flow placed without them. Turning them on (T5, T6, T14,
  T20) did not lower the overflow, and ``-routability_driven`` changed nothing, so the stage keeps
  its 1.0 form.
* The repair after placement gives each load of a tie cell a tie cell of its own. Synthesis ties all
  1,024 write-mask pins of the queue macros to one tie cell, so the repair put 64 tie cells at the
  foot of each macro's pin column, two macros to a channel, where the channel's write buffers and the
  packer's wires pass. One tie cell a macro, on a net the repair keeps whole, freed that (T25).

T25 is the 2.0 layout of commit 9ff30c4: the queue pairs from the netlist (``queue_pairs mux``), the
write registers under their lane (``queue_write_band 4.32``), a buffer for each channel on each
write wire (``queue_write_split``), the bank mux gates of a pair in its channel within 9.72 um of
the macro tops (``queue_read_height``), one write-mask tie cell a macro (``queue_mask_tie``) and a
placement density of 0.55 (``flow/d2d_adapter/r2.tcl``, ``flow/stages/queue_regions.tcl``,
``flow/stages/queue_pairs.tcl``). Its first global route ends 2 edges over (x 69 and 143 um, y 16
and 46 um, in the PHY band and the gap above replay macro 2), and the final route, after repair and
legalization, with none. The stage used to write the first route's markers into the final report
when the final route stored none (the router warns of it); it now drops them before the final route and writes a
line saying so. In T25 the flow's own timing after the ECO stage was +92.0 ps setup at SS and
+8.0 ps hold at FF, detailed routing ended with no marker, and ``signoff run ... --only
slack,electrical`` on it passed (setup +97.6 ps, hold +5.4 ps). T17 had given +74.8 and +5.7 ps
there.

The 1.0 layout does not change: built with the stage scripts of commit 9ff30c4 its DEF of every
stage and its netlist are byte for byte those of run S14's build, and its GDS differs only in the
dates of its records.

Sign-off run S15, on commit ccf041c (T17), was stopped part way once T25 had closed the overflow.
Sign-off run S16 (``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 9ff30c4)
built T25 again and gave SIGNOFF PASS (30 passed), with the final global route ending without
overflow, but ``make handoff-check-r2`` in the same make process failed: the timing models of
``phy_tx_flit[278]`` and ``phy_tx_flit[282]`` in the functional mode at SS gave a clock-to-output
time 1.02 to 1.04 ps shorter than the flat block, beyond the check's 1.0 ps. The inverters that
drive the 32 PHY outputs of lanes 16 and 17 (bits 256 to 287) stood 86 to 94 um from their pins
(33 um at most in S13), on wires that run along M2 to the pin. In T26 the ECO stage puts a buffer at
the pin of every output port whose driving cell stands more than 20 um away
(``port_driver_reach``), 183 ports in this layout (97 of ``core_rx_data``, 32 of ``phy_tx_flit``,
22 of ``reg_rdata``, 16 of ``core_tx_xon``, 14 of ``scan_out``, ``core_tx_ready`` and
``reg_ack``), so that the long wire lies between cells inside the block. The stages up to detailed
routing are those of T25 byte for byte, the flow's timing after the ECO stage was +91.9 ps setup and
+8.0 ps hold with no router marker, and ``make handoff-check-r2`` passed on it (5,188 arcs in the
functional mode and 5,192 in the shift mode, 1,322 pins, at SS, TT and FF).

Sign-off run S18 on that layout (commit b5c2422) failed in gate-level simulation: every run of the
routed netlist reported ``core_tx_ready is not low while the link domain is in reset`` from cycle 6.
The ECO stage had moved each port to a new net behind its buffer and left the port's name on the net
into the buffer, so the routed netlist held ``assign core_tx_ready = port_far_97_out`` beside a net
``net_core_tx_ready``. The simulation's flattened netlist (``gatesim/final/flat.sv``) joined the two
sides of each such buffer into one net with a second driver, ``assign n_so6 = n_so6;  //
port_far_97``, which holds it unknown. The stage now keeps each port on its own net and name, moves
the driver and the net's other loads to a new net into the buffer, and the routed netlist holds no
such assignment; the flow's timing after the ECO stage is that of S18 (+91.9 ps setup, +8.0 ps
hold), with no router marker. T26 is this layout, of commit 541859e, which sign-off run
S19 judged. S18 was stopped once its failure was read.

SRAM clock hookup
=================

The clock report of L8 failed on four queue macros, which the hookup left outside the window of 15
to 35 ps before the mean flop arrival at SS::

    SS       sram clock pins from -40.1 to +1.2 ps off the flop mean
    FAIL sram clock pin u_rx_queues.lane[0].bank[0].store.macro/wclk is -0.3 ps early, outside 15.0 to 35.0 ps at the slow corner
    FAIL sram clock pin u_rx_queues.lane[0].bank[3].store.macro/wclk is 40.1 ps early, outside 15.0 to 35.0 ps at the slow corner

Upside down, a queue macro has its clock pins at its south end. For the westmost macros of lanes 0
and 1 no buffered clock net that could bring them into the window had a pin within the hookup's
reach of 40 um, and the eight rounds ended with 4 of 21 macros off their target. With a reach of
60 um (L9) every macro found a net, and the clock report passes::

    SS       sram clock pins from -33.0 to -19.3 ps off the flop mean
    SS       insertion 329.2 ps, skew 66.0 ps over lclk flops and sram clock pins

The sign-off's own clock check had passed on L8, since it holds no window for the SRAM pins. The
new hookup buffers moved the global-route overflow of L9 to 11 single tracks, all at the pin columns
of the second macro of a lane's first pair (x 140 and 215 um) at the height of the write data pins,
the mechanism described above.

Sign-off
========

L8 was judged by sign-off run R2S1 (``signoff run signoff/d2d_adapter_r2.toml -j 6`` at commit
0d98922), which passed every check but the record, since runs/signoff.csv held no row for 2.0 yet.
L9 was judged by run R2S2 at commit 80cc96d with ``--record``::

    PASS  frozen       4 of 4 items passed, 408 s
    PASS  slack        36 of 36 items passed, 804 s
    PASS  ir           drop/VDD: 2.598 % (at most 3), 18.2 mV at clock_sram_17_drive (72.738, 53.73)
                       drop/VSS: 2.0796 % (at most 3), 14.6 mV at u_rx_queues.lane[0].bank[0].store.macro (8.932, 68.904)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS d2d_adapter-r2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes of ports, pins, pin order and outline against the finished 1.3
layout. The project's scripts ran on L9 after it (``make r2-scripts``, ``make r2-port-reference``,
``make r2-spares``, ``make r2-flowcheck``), each passing.

.. csv-table:: Targets on the 2.0 layout (L9)
   :header: "Target", "Limit", "2.0, L9", "Measured by"
   :widths: 30, 20, 30, 20

   "Setup slack, functional, SS / TT / FF, extracted", "not negative", "+82.0 / +240.9 / +284.8 ps", "R2S2"
   "Setup slack, shift, SS / TT / FF", "not negative", "+208.9 / +435.0 / +560.1 ps", "R2S2"
   "Hold slack, both modes, SS / TT / FF", "not negative", "+29.2 / +17.4 / +7.5 ps", "R2S2"
   "``scan_en`` in shift, every SE pin and gate test enable", "not negative", "setup +2,513.4 ps (SS), hold +46.9 ps (FF), 13,883 pins", "``make r2-scripts``"
   "SLVT share", "at most 28%", "2.74%, 1,372 of 49,993 cells", "``make r2-scripts``"
   "Insertion at SS", "at most 350 ps", "329.2 ps (TT 252.1, FF 210.7)", "``make r2-scripts``"
   "Skew at SS, lclk flops and SRAM pins", "at most 80 ps", "66.0 ps (TT 50.9, FF 42.6)", "``make r2-scripts``"
   "SRAM clock pins before the flop mean at SS", "15 to 35 ps", "19.3 to 33.0 ps", "``make r2-scripts``"
   "Hold buffers", "at most 10% of cell area", "2.41%, 2,588 cells", "``make r2-scripts``"
   "Static IR drop, VDD / VSS", "at most 3%", "2.60% (upper mesh 0.71%, M7 down 1.89%) / 2.08% (1.46%, 0.66%)", "R2S2, ``make r2-scripts``"
   "Outline", "28,954 um2, 2:1", "240.64 x 120.32 um, 28,953.8 um2, boundary unchanged", "R2S2 (goals, frozen)"
   "Scan chains", "16, every flop", "16 chains, 12,777 of 12,777 flops with the 32 spares, 2,048 shift cycles", "``make r2-scripts``"
   "Four-state reset", "control outputs known", "pass, from 8 cycles after release", "``make r2-scripts``"
   "Port budget reference at SS, TT, FF", "within 0.5 ps of the mean", "-0.04 to -0.03 ps (lclk)", "``make r2-port-reference``"
   "Spare reach from every row", "at most 36 um", "35.2 um (AND4), every spare free", "``make r2-spares``"
   "Utilization after placement, with / without spares", "", "53.6% / 53.4% (57.0% / 56.8% after routing)", "``make r2-spares``"
   "Global-route overflow", "none", "11 tracks on 11 edges, raw tracks free", "L9 flow"
   "Router markers after detailed routing", "none", "0", "L9 flow, R2S2 (drc 0)"

The M7-down part of the VDD drop is 1.89%, above the 1.5% that the specification's split gives it,
at the drive buffer of an SRAM clock gate beside the queue row. The rail stays within 3%. The
workload run gives 288.03 Gb/s on the link, 272.43 Gb/s of payload and a replay loop of 8 cycles,
and power at TT is 211.6 mW.

Not checked
===========

* ``make ci`` with the 2.0 steps passed in 18 min 44 s at commit 96d0f24 on a build folder that
  already held both placed layouts, so the 1.0 and 2.0 stages up to detailed placement did not run
  in it (they take about 3 and 4 minutes). A run from a clean checkout was not made.
* The hand-off views of the 2.0 layout were not written or checked.
* The 1.0 stages after placement were not rebuilt with the changed shared scripts. Their 2.0
  settings default to the 1.0 values, and the 1.0 placement rebuilt byte for byte against the
  build of sign-off run S12.
* No ECO has used the spares, so the reconnection of a spare was not exercised.
* The plan's 25 ps window for flops around the mean and early input registers were not tried.
