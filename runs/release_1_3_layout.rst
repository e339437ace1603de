=====================================================================
Release 1.3: the ECO layout of the far stream number
=====================================================================

The change
==========

Release 1.3 carries the far stream number in bits 31:24 of the LINK START word (Bontebok-D2D
specification, section Link start, subsection Far stream number). ``tx_link`` fills in
``bound_stream``, the far stream that ``rx_link`` runs with, as the word leaves, replays included,
and counts no protocol error before its own link start has gone out. ``rx_link`` takes a link start
only if it names 0 or the current ``tx_link`` stream with no restart pending, and ignores any other.
The RTL change is eco/link_start_rtl.patch on top of the 1.1 and 1.2 patches.

The cone of the change, from the resynthesis of the 1.2 and the 1.3 RTL (``make session-synth``,
``make link-synth``, build/eco_link/reports/cone.txt):

.. csv-table::
   :header: "Unit", "Cells 1.2", "Cells 1.3", "Flip-flops 1.2", "Flip-flops 1.3", "Area 1.3 (um2)"
   :widths: 20, 16, 16, 16, 16, 16

   "tx_link", "6,795", "6,803", "1,953", "1,955", "2,814.8 (+0.7)"
   "rx_link", "4,504", "4,531", "1,174", "1,174", "739.0 (+2.9)"

The two new registers are ``u_tx_link.fetch_start$_SDFF_PP0_`` and
``u_tx_link.replay_start_word$_SDFF_PP0_``, and no register goes. The whole resynthesized netlist
has 29 cells fewer than that of 1.2 (39,665 against 39,694), because synthesis maps the unchanged
``tx_packer`` and ``rx_queues`` afresh as well.

The netlist edit
================

flow/stages/eco_link.tcl edits the finished 1.2 layout (build/eco_session/16_finish.odb) in three
steps, as the 1.2 stage does: ``edit`` at SS, ``finish`` at FF and ``report`` at each corner alone.
It finds every point of the change from named registers and the 1.2 gates, and stops when the
structure differs. ``make link-edit-bad`` shows it stopping on a layout that already holds the
change, on a copy with the running-flit OR3 made a NOR3 and on a copy with the D gate of
``replay_valid`` made an OR2, each with its own message.

In the 1.2 netlist ``flit_start`` reaches the receive logic through one inverter. An AND2 and a
NAND3 of ``good`` and ``flit_start`` form the link start that opens a new stream or repeats the
bound one, and an OR3 keeps a link start out of a running flit. Its QN goes to the OA21 that gives
the first term of ``link_take``, (not ``flit_start`` or ``same_stream``) and ``rx_running``. The edit gives the AND2
and the NAND3 ``start_taken`` (``flit_start`` and ``start_current``) in place of ``flit_start``, and
the OA21 ``same_stream`` and ``start_current``, so that an ignored link start is neither a new nor
a repeated stream and is not taken. The OR3 keeps ``flit_start``, since an ignored link start is no
running flit either.

.. csv-table:: The 40 cells of the first form of the edit
   :header: "Group", "Cells", "Placed beside"
   :widths: 46, 30, 24

   "``start_current``: ``flit_data[31:24]`` against 0 and against ``tx_link``'s ``stream``, unless ``restart_tx``", "8 XNOR2x1, 4 AND4x1, 1 AO32x2", "``flit_data[31:24]``"
   "``start_taken`` and the qualified ``same_stream``", "2 AND2x2", "the gates they feed"
   "``bound_stream``, ``far_stream`` while ``rx_running``", "8 NOR2x1, 1 BUFx2 on the QN of ``rx_running``", "``far_stream``, the buffer beside ``rx_running``"
   "``fetch_start`` and ``replay_start_word`` with their inputs", "2 SDFHx1, 1 NOR3x1, 1 NOR2x1", "``replay_valid``"
   "``start_select``, ``send_start`` or (``replay_valid`` and ``replay_start_word``)", "1 OR3x1, 1 OA21x2, 1 INVx2", "``start_pending``, ``replay_valid``, ``select_flit[28]``"
   "far stream number into ``select_flit[31:24]``", "8 AO22x1", "``select_flit[31:24]``"
   "``proto_err`` held while ``start_pending``", "1 AND2x2", "``proto_err``"

The second rule of release 1.3, the transmit restart of an open stream on a new far LINK START with
far stream number 0, came later and added seven cells beside ``restart_tx`` and ``rcv_cal_valid``,
47 in all:

.. csv-table:: The seven cells of the restart of an open transmitter
   :header: "Group", "Cells", "Placed beside"
   :widths: 46, 30, 24

   "``new_stream`` with far stream number 0, ``link_open``, not ``restart_tx``, out of reset", "1 OR2x2 (not ``rx_running`` or not the name match), 1 NAND4xp75 (``good``, ``flit_start``, the two zero halves), 1 NAND4xp75 (``link_open``, not ``restart_tx``, the OR2, not reset), 1 NOR2x1", "``restart_tx``"
   "``restart_tx``'s D: the 1.2 AND2 or the new term", "1 OR2x2", "``restart_tx``"
   "``link_take`` without the new term, for ``rcv_cal_valid``, ``rcv_ack_valid``, ``rcv_nak`` and ``proto_err``", "1 INVx1, 1 AND2x2", "``rcv_cal_valid``"

The equivalence check stopped three attempts at this part. The first changed only ``restart_tx``'s D,
while ``link_take`` must drop a link start that restarts the transmitter (four registers differed).
The second took ``new_stream`` from the NAND3 of the link start, which leaves out ``rx_running`` (one
register differed), and the third left out the receive reset that ``restart_tx``'s own D holds. The
fourth passed (``signoff run ... --only equiv``, 6 of 6).

``send_start`` is taken as ``start_pending`` and not busy and not clear, with busy from the D gate of
``start_pending``, which reads it exactly where ``send_start`` does. Not ``fetch`` is the B input of
the OAI21 that enables the replay store. The compare sits beside ``flit_data``, about 100 um from the
link start gates, and a first run drove that distance from the two AND4x1 of the compare: the
path from ``stream[0]`` to ``expected[3]`` then held 52.8 ps at SS. With the AO32x2 moved beside
the compare the stage's worst slack is the 1.2 path again.

Both registers are clocked by ``clknet_0_clock_open_257_clock``, the leaf of the always-enabled
clock gate of ``replay_valid``, which the stage checks, and they take its scan enable. They follow
``replay_valid`` in scan chain 8 as its flops 578 and 579, and the next flop takes the QN of
``replay_start_word``. The stage writes the 1.2 chain lengths with chain 8 grown from 845 to 847
flops. Every start cell was locked during the legalization of the new cells, which moved each of
them at most a few micrometres, and the router took the 85 changed nets with no violation left.

Timing
======

Each corner is timed in a session of its own with the parasitics read first. Repair runs only below
the margins, 0 ps for setup at SS and 5 ps for hold at FF, and neither ran. The figures of this
section and the next are those of the first form, 40 cells at commit e401a3f; the edit of 47 cells
left 66.1 ps of setup at SS and 9.8 ps of hold at FF in the stage's own sessions, and its sign-off
figures are those of run S8 in the record of release 1.3. The stage's final reports of the first
form, in ps, against the 1.2 stage:

.. csv-table::
   :header: "Mode, corner", "Setup 1.2", "Setup 1.3", "Hold 1.2", "Hold 1.3"
   :widths: 28, 18, 18, 18, 18

   "func, SS", "70.3", "70.2", "31.7", "31.7"
   "func, TT", "221.1", "220.5", "20.2", "20.2"
   "func, FF", "275.0", "275.4", "9.7", "9.7"
   "shift, SS", "280.8", "280.8", "31.7", "31.7"
   "shift, TT", "484.1", "484.1", "20.2", "20.2"
   "shift, FF", "595.5", "595.5", "9.7", "9.7"

The changed endpoints in the functional mode:

.. csv-table::
   :header: "Endpoint", "Setup at SS, 1.2", "Setup at SS, 1.3", "Hold at FF, 1.3"
   :widths: 40, 20, 20, 20

   "``select_flit[24]`` D", "153.7", "115.5", "50.0"
   "``select_flit[31]`` D", "154.0", "117.9", "49.5"
   "``proto_err`` D", "219.7", "190.5", "36.0"
   "``restart_rx`` D", "175.7", "175.8", "65.1"
   "``rcv_cal_valid`` D", "177.6", "152.3", "81.0"
   "``fetch_start`` D and SI", "", "343.0, 716.7", "45.9, 31.3"
   "``replay_start_word`` D and SI", "", "447.4, 737.2", "39.2, 24.7"

Repair branches on forced cases
-------------------------------

``make link-repair-setup`` runs the edit with the setup margin 40 ps above the worst slack and
``make link-repair-hold`` runs the finish step with the hold margin 3 ps above it, each in a folder of
its own, and then checks the start cells against the 1.2 layout.

.. csv-table::
   :header: "Case", "Changes", "Worst slack after", "Start cells"
   :widths: 22, 40, 20, 18

   "setup, 110.6 ps", "81 cells resized, none added, 16 resized cells put back to their old master", "91.3 ps", "none moved"
   "hold, 12.7 ps", "108 buffers added besides the 40 cells of the edit", "12.4 ps", "none moved"

Sign-off
========

The stage's checks were judged by ``signoff run signoff/d2d_adapter_link.toml --only
equiv,rtl,frozen,goals,structure,slack,bench,placement -j 6 --out build/signoff/link_stage`` on the
layout of commit e401a3f. The bench and placement checks were added because the goals of the
limits file read their figures. No whole run was made::

    SIGNOFF FAIL d2d_adapter-link (not signed off): 7 passed; failed: bench

``equiv`` proved every output, register next state, clock, reset and macro input against the
resynthesized 1.3 RTL. ``rtl`` proved all but 292 of 41,600 compare points against the 1.3 RTL, and
those (CRC terms) passed 64 random runs of 20,000 cycles. ``frozen`` compared the final layout with
the finished 1.2 layout: ports, placement, pins, pin order and outline show 0 changes, and the clock
tree shows the two new sinks, which the configuration lists under ``except``. ``structure``,
``placement`` and ``slack`` (36 items) passed, and ``goals`` passed its seven items, the ECO's own
three among them.

The bench failed in 5 of its 16 runs, each on its first link start, for example ``dut link start
word 6000000002014102 has reserved bits set`` in ``resets``. The bench in this tree is that of
release 1.2, which holds bits 31:24 of the word reserved, while the 1.3 RTL fills them in. It fails
on the 1.3 RTL as well as on the layout, so it does not judge the edit. The workload run passed, and
its figures are those of S6.

.. csv-table:: Against sign-off run S6 of release 1.2
   :header: "Figure", "Release 1.2, run S6", "Release 1.3, link_stage"
   :widths: 46, 27, 27

   "setup slack, functional, SS, TT, FF", "+72.9, +220.6, +274.7 ps", "+72.9, +220.3, +274.0 ps"
   "setup slack, shift, SS", "+287.9 ps", "+287.9 ps"
   "hold slack, both modes, SS, TT, FF", "+30.8, +20.1, +9.3 ps", "+30.8, +20.1, +9.3 ps"
   "standard-cell area (``placement``)", "9,149.1 um2", "9,154.3 um2"
   "frozen: added, removed, resized, moved, rerouted", "2, 0, 0, 0, 10", "40, 0, 0, 0, 87"
   "compare points on random runs (``rtl``)", "297 of 41,594", "292 of 41,600"
   "link and payload throughput, replay loop", "288.03 Gb/s, 272.43 Gb/s, 8 cycles", "288.03 Gb/s, 272.43 Gb/s, 8 cycles"

The sign-off's own extraction counts 87 rerouted nets where the stage lists 85. Its worst setup path
at SS is the 1.2 one, ``flit_terms[170]`` to ``unacked[6]``, and its worst hold path at FF is
``acc_data[48]`` to the SI of ``flit_data[85]`` in ``rx_queues``, as in S6.

``make link-scan-shift`` traced and shifted all 16 chains, 12,745 flops in 2,048 shift cycles, with
chain 8 at 847. ``make link-scan-shift-bad`` fails on the 1.2 lengths (``FAIL scan chain 8 has 847
flops, the stitch gave it 845``). ``make link-cells`` kept all 58,165 start cells with 0 resized
and 40 added.

The project's scripts
---------------------

``make link-scripts`` ran the project's scripts on the 1.3 layout and ended with exit 2, because two
of them read a whole sign-off run, which was not made: the worst-path listing (``FAIL
build/signoff/d2d_adapter-link/report.json is missing``) and the IR maps, which take that run's
instance powers. The others gave:

.. csv-table::
   :header: "Script", "Release 1.2, run S6", "Release 1.3"
   :widths: 40, 30, 30

   "clock insertion and skew at SS", "335.4 ps, 65.6 ps", "335.5 ps, 65.6 ps"
   "SRAM clock pins before the flop mean at SS", "16.4 to 34.3 ps", "16.4 to 34.5 ps"
   "SLVT share of cells", "2.62% (1,398 of 53,361)", "2.62% (1,398 of 53,401)"
   "hold buffers, share of standard-cell area", "4.75% (5,346 cells)", "4.75% (5,346 cells)"
   "``scan_en`` in shift, setup at SS and hold at FF", "+2,480.3 ps, +50.8 ps", "+2,480.4 ps, +51.3 ps"
   "scan shift", "12,743 flops", "12,745 flops, pass"
   "control outputs known after reset (patched RTL)", "all", "all, pass"

``make handoff-check-link`` wrote the hand-off views of the 1.3 layout from the 1.3 constraints
(build/handoff_link) and passed at every mode and corner: 5,188 arcs and 1,322 pins of the
functional model and 5,192 arcs of the shift model agree with the flat block, and the standalone
constraints agree with the committed ones on every port and block slack. ``make
port-reference-link`` found the ``lclk`` reference of the stage's sessions and of each hand-off file
within 0.04 ps of the mean clock arrival at every corner and mode (24 verdicts passed). A first
hand-off run had kept views written from an earlier build of the layout, because the hand-off make
takes the linked layout as old, so ``make handoff-link`` now removes any hand-off file older than
the layout before it starts.

Picture
=======

.. image:: d2d_adapter_link.png

``make picture-link`` draws the 40 added cells and the 85 rerouted nets in the box around them. The
cells stand in four groups: the compare beside ``flit_data`` in the south-west of ``rx_link``, the
``bound_stream`` gates beside ``far_stream``, the link start gates and the new registers in the
middle, and the multiplexer beside ``select_flit[31:24]`` at the west end.

Not checked, and open
=====================

* No whole sign-off run was made on the 1.3 layout, so lock, design, coverage, mutants, gatesim,
  size, crossings, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks,
  electrical, sdc, constrained, exceptions, faults and record were not run on it, nor the
  worst-path listing and the IR maps of ``make link-scripts``.
* The bench fails on the 1.3 RTL in 5 of 16 runs, since it still treats bits 31:24 of the LINK
  START word as reserved. The rule of release 1.3 is therefore not exercised by any bench here, and
  the ignored link start is shown only by the equivalence of the layout with the RTL.
* ``rtl`` rests on random runs for 292 compare points (CRC terms), as in 1.2.
* The structure checks find the gates that the edit rewires and the nets it reads. They do not
  check every gate of the cones behind those nets, which the equivalence check covers.
* The forced repair cases are not judged by the frozen check, and the setup case leaves its
  worst slack 19.3 ps below its margin because 16 resized cells did not fit in place.
* The stage's timing and the sign-off's differ by up to 2.7 ps at SS on the worst path (70.2
  against 72.9 ps), from their extractions.
* ``make handoff-session`` of release 1.2 takes its linked layout as old in the same way and kept
  views of an earlier build if the 1.2 layout was rebuilt in place. Commit 7ca51d2 gives it the same
  removal as ``make handoff-link``. In the build of sign-off run S12 a functional SS model and its
  constraints were placed in ``build/handoff_session`` dated after their sources and before the 1.2
  layout, as an earlier build would leave them; ``make handoff-session`` removed both and wrote the
  views of the 1.2 layout.
