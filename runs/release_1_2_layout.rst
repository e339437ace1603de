==============================================
Release 1.2: the session-restart ECO layout
==============================================

The netlist edit
================

The ECO stage of release 1.2 (flow/stages/eco_session.tcl, with the procedures it shares in
flow/stages/eco_common.tcl) starts from the finished 1.1 layout and writes ``15_eco_session`` and
``16_finish`` into its own build folder. It finds the registers ``session_restart``, ``clear``, the
register file's ``reset`` and the second stages of the link-reset and session-clear synchronizers by
name, follows the 1.1 gates through buffers and inverter pairs, and stops if the structure differs.

In 1.1 the flag's D input is an OAI21 of the flag's QN, ``leave`` (a NOR2 of the link reset and the
inverted register-file reset) and the QN of ``clear``, which gives (flag and not leave) or clear.
The stage adds two cells and rewires one pin:

.. csv-table::
   :header: "Cell", "Master", "Inputs", "Location (um)"
   :widths: 34, 22, 30, 14

   "``u_reg_port.u_file.left_reset$_SDFF_PP0_``", "SDFHx1_ASAP7_75t_R", "D ``leave``, SE and clock of ``session_restart``", "(133.596, 76.950)"
   "``u_reg_port.u_file.session_take_oai``", "OAI211xp5_ASAP7_75t_R", "link reset, not reset, ``session_clear``, QN of ``left_reset``", "(134.352, 77.220)"

The OAI211 drives pin B of the OAI21 in place of the QN of ``clear``, so the flag's next state is
not leave and (flag or (session_clear and not left_reset)). The register takes the name that the
resynthesis of the 1.2 RTL gives it, since equivalence pairs registers by name. Its clock is the leaf
of the always-enabled clock gate ``clock_open_208`` that clocks the flag, which the stage checks by
query. No cell is removed, and ``clear`` keeps its load at the session register.

The new flop follows ``session_restart`` in scan chain 8, as its 166th flop, and ``crc_event`` takes
its QN. The stage writes the stitch lengths of release 1.0 with chain 8 grown to 845 flops for the
scan-shift check. Ten nets were routed again with no router violation, the clock leaf among them.

Timing
======

Each corner is timed in a session of its own, with the parasitics extracted before the constraints
are read, since the port budgets take their reference from the clock arrivals present at that moment.
Repair runs only where the worst slack of either mode is below its margin, 0 ps for setup at SS and
5 ps for hold at FF. Neither branch ran. The new scan link (``session_restart`` QN to the new SI)
holds 26.4 ps at FF with no buffer, because both flops sit on the same clock leaf.

The figures below come from one session per corner and mode on each finished layout
(flow/stages/corner_timing.tcl with the 1.2 constraints), in ps:

.. csv-table::
   :header: "Mode, corner", "Setup 1.1", "Setup 1.2", "Hold 1.1", "Hold 1.2"
   :widths: 28, 18, 18, 18, 18

   "func, SS", "69.9", "70.3", "31.7", "31.7"
   "func, TT", "221.1", "221.1", "20.2", "20.2"
   "func, FF", "275.0", "275.0", "9.7", "9.7"
   "shift, SS", "280.7", "280.8", "31.7", "31.7"
   "shift, TT", "484.1", "484.1", "20.2", "20.2"
   "shift, FF", "595.5", "595.5", "9.7", "9.7"

The changed endpoints in the stage's own sessions:

.. csv-table::
   :header: "Endpoint", "Setup at SS", "Hold at FF"
   :widths: 50, 25, 25

   "``session_restart`` D", "476.8 (1.1: 490.0)", "37.4"
   "``left_reset`` D", "512.8", "58.1"
   "``left_reset`` SI", "729.3", "26.4"

The 1.1 stage's FF session read 6.1 ps of hold on input-port paths where sign-off read 9.3 ps. With the
parasitics read first, the FF session reads 9.7 ps on the 1.1 layout, so the order of reading
accounts for that gap.

Repair branches on forced cases
===============================

``make session-repair-setup`` runs the edit with the setup margin 40 ps above the worst slack, and
``make session-repair-hold`` runs the finish step on the edited layout with the hold margin 3 ps above
it, each in a folder of its own, and then checks the start cells against the 1.1 layout
(flow/stages/eco_cells.py).

.. csv-table::
   :header: "Case", "Ends below the margin", "Changes", "Worst slack after", "Start cells"
   :widths: 16, 18, 32, 18, 16

   "setup, 110.6 ps", "93", "78 cells resized (67 threshold swaps, 11 larger sizes), none added", "91.4 ps", "none moved"
   "hold, 12.7 ps", "87", "104 buffers (BUFx2) added", "12.4 ps", "none moved"

The setup repair moved 15 of the cells that it had sized up. The stage put them back, and the 14 that
then overlapped a neighbour kept their old master, which is why the worst slack stays below the
margin. In the hold case the routed slack, 12.4 ps, ends 0.3 ps below the 12.7 ps margin that the
repair reached on its estimated wires. A first hold run padded ends that already met the margin and
stopped at the buffer cap (RSZ-0060) after 581 buffers, and a run with 1 ps added 471 buffers for a
single end below the margin. The hold repair now pads only the ends below the margin (1 buffer in
that case).

Checks
======

``signoff run signoff/d2d_adapter_session.toml --only frozen,equiv,rtl,goals`` on this layout ended ``SIGNOFF FAIL`` only by the goals that the subset cannot measure:

.. csv-table::
   :header: "Check", "Result"
   :widths: 20, 80

   "frozen", "pass: ports, placement, pins, pin order and outline unchanged, the clock tree changed only by ``left_reset`` (listed under except)"
   "equiv", "pass against the resynthesized 1.2 RTL, with scan_en and scan_mode at 0"
   "rtl", "pass, with 297 of 41,594 compare points (CRC terms) on random cycles as in 1.1"
   "goals", "cells_moved 0, cells_removed 0 and cells_added 2 pass. The bench, replay and die-area goals are errors in this run, since it runs no bench or placement check."

Its figures are cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 10.
``make session-scan-shift`` passed with 12,743 flops on 16 chains, chain 8 at 845 flops, and
``make session-scan-shift-bad`` failed as it must with the 1.0 lengths (``scan chain 8 has 845
flops, the stitch gave it 844``).

Not checked
===========

* No whole sign-off run (``make signoff-session``) and no project script of ``make session-scripts``
  but the scan shift were run on this layout.
* The forced cases are not judged by the frozen check. Their resized flops are clock sinks and would
  count as clock-tree changes.
* The setup branch added no buffer in its forced case, so buffer insertion in setup repair ran only in
  the hold case.
