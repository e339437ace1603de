=====================================================================
Release 1.2: the session rule after a combined reset release
=====================================================================

Cause
=====

The local session number S steps at every exit from a link-domain reset, or restarts at 1 when
the register-domain reset has been asserted since the previous exit (Bontebok-D2D interface,
section Registers). In releases 1.0 and 1.1, ``reg_file`` sets its restart request from ``clear``,
the register-domain reset one register after ``u_session_clear_sync``, with priority over
``leave``, the exit. When both pins are released in one cycle, ``clear`` is still high in the cycle
of ``leave``, so the exit restarts at 1 as it must and the request stays set. The next link-domain
reset alone then restarts at 1 again instead of stepping to 2. One chip reset that drives both
pins is the ordinary power-on, so every power-on is followed by one reused session.

Settled rule
============

The rule is given in terms of the pins, with its tolerance, in the Bontebok-D2D specification,
section Link start, and in the interface, section Registers. An ``rrst_n`` released before
``lrst_n``, or at most one ``lclk`` period after it, belongs to that exit, which restarts at 1, and
the next exit steps to 2. Four or more periods after, it counts for the next exit, which restarts at
1 again. Counted at the synchronizer outputs, where simulation shows it exactly, the bounds are two
and three cycles.

The RTL change (eco/session_rtl.patch, on top of the 1.1 patches) lets the exit clear the request
ahead of a new one and takes ``session_clear`` into the request only from the second cycle after
the exit, through one new register, ``left_reset``, which is ``leave`` delayed by one cycle. The
register-domain reset lasts at least 13 ``lclk`` cycles at the link side, so one that begins in
those two cycles is still taken.

The bench
=========

eco/session_bench.patch adds the run ``sessions``, chained after ``registers`` in one bench entry
(``+test=registers +then=sessions``), so the sign-off still runs twelve entries. After each reset
sequence below it reads STATUS and the session in the adapter's LINK START, then applies a
link-domain reset alone and reads both again, then resumes traffic on all 16 channels in both
directions through the scoreboard (every segment delivered once and in order) and checks
``LINK_RESTARTS`` and the far-end model's own count of receivers that left RUN exactly. It ends
with 255 link-domain resets without a register-domain reset, reading STATUS after each, which must
step exactly and show 255 followed by 1, with traffic afterwards.

.. csv-table::
   :header: "Reset sequence", "Session after the exit", "After the next link-domain reset alone"
   :widths: 50, 25, 25

   "both pins released in one cycle", "1", "2"
   "``rrst_n`` one period after ``lrst_n``", "1", "2"
   "``rrst_n`` two periods after", "1", "2"
   "``rrst_n`` three periods after", "1", "1"
   "``rrst_n`` four periods after", "1", "1"
   "``lrst_n`` one period after ``rrst_n``", "1", "2"
   "``rrst_n`` released 30 cycles before ``lrst_n``", "1", "2"
   "``rrst_n`` held 48 cycles after the exit", "1", "1"
   "``rrst_n`` alone on a running link (4 ``rclk`` cycles)", "unchanged (2)", "1"

On the 1.1 RTL (``make session-bench-on-1.1``, the 1.1 patches and the new bench without the RTL
patch) the entry fails with 9 failed checks, three in each of the sequences with ``rrst_n``
released in the same cycle as ``lrst_n``, one period after and two periods after, the first being
``dut link start after a link reset carries session 1, expected 2``. The other eleven entries pass.
The sequence with ``lrst_n`` one period after ``rrst_n`` passes on 1.1, since ``clear`` has then
fallen by the exit. The STATUS read of the first failing sequence returns ``00410103``.

Five faults planted on the patched copy are each caught by the run (sign-off ``faults``): the 1.1
set priority restored, the request never cleared, the request taken only during a link reset, the
two-cycle window dropped (caught by the two-period sequence) and the window held for three cycles
(caught by the three-period sequence). The dropped window was first missed, because the bench then
accepted either outcome for releases two or three periods apart. The bench now follows the rule at
the synchronizer outputs exactly. The mutants check drew one mutant in the session logic
(``left_reset`` stuck at 1), which was caught.

The bench also stopped timing a CREDIT word that is still in the channel when a link reset falls.
Such a word was timed against rows that the bench had cleared, and the new run hit that case on a
mutant. The check is skipped for ``channel_latency`` plus 8 cycles after a link reset falls.

The message model
=================

The message model (model/, section Protocol models of the specification) gained a register-domain
reset at each end, a combined release, the session rule of 1.1 or 1.2, and session wrap over three
sessions. ``make model-reuse`` finds the reuse of 1.1 in three rules: an end leaves both resets
together in session 1 with its request still set, is link-reset alone and returns in session 1.
With the 1.2 rule and no register-domain reset after an exit the ``sessions`` configuration passes.

The model also finds that a reused session can lose a segment without an error count, under either
rule, when the reset end's LS(s, 0, 0) is lost and it binds first to a replay of the far LINK START
whose echo is s (specification, section Link start). The 1.2 rule removes the reuse after a
combined release but not the reuse after a register-domain reset asserted on a running link or
after wrap. The ``register`` and ``wrap`` configurations of ``make model`` therefore fail, and stay
in as listed misses.

The netlist edit
----------------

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

Timing in the stage
-------------------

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
-------------------------------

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

Sign-off
========

Sign-off run S6 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 89f076a,
which rebuilt release 1.0 from the frozen sources, the 1.1 ECO on it, and the 1.2 ECO on that, and
judged release 1.2::

    SIGNOFF PASS d2d_adapter-session: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check compared the final layout with the finished 1.1 layout of the same build: ports,
placement, pins, pin order and outline show 0 changes, and the clock tree shows one, the new sink
``left_reset``, which the configuration lists under ``except``. Its figures are cells_added 2,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 10. ``equiv`` proved every output,
register, clock, reset and macro input against the resynthesized 1.2 RTL. ``rtl`` proved all but
297 of 41,594 compare points against the 1.2 RTL, and those (CRC terms) passed 64 random runs of
20,000 cycles, as in 1.1. The project's scripts, ``make handoff-check-session`` and ``make
port-reference`` passed in the same make process, which ended with exit 0. With the figures of S6
committed to runs/signoff.csv (commit 8add5be), ``signoff run signoff/d2d_adapter_session.toml
--release`` on the same build passed, 31 checks, with the record check's 18 figures within 2%.

Before and after, against S5
----------------------------

.. csv-table::
   :header: "Figure", "Release 1.1, run S5", "Release 1.2, run S6"
   :widths: 46, 27, 27

   "setup slack, functional, SS", "+72.8 ps", "+72.9 ps"
   "setup slack, shift, SS", "+287.9 ps", "+287.9 ps"
   "hold slack, both modes, FF", "+9.3 ps", "+9.3 ps"
   "``scan_en`` in shift, setup at SS and hold at FF", "+2,480.9 ps, +50.8 ps", "+2,480.3 ps, +50.8 ps"
   "clock insertion and skew at SS (``make clock-report``)", "335.4 ps, 65.6 ps", "335.4 ps, 65.6 ps"
   "SRAM clock pins before the flop mean at SS", "16.4 to 34.3 ps", "16.4 to 34.3 ps"
   "SLVT share of cells", "2.62%", "2.62% (1,398 of 53,361)"
   "hold buffers, share of standard-cell area", "4.75%", "4.75% (5,346 cells, unchanged)"
   "static IR drop, VDD and VSS", "2.30%, 2.06%", "2.30%, 2.06%"
   "power at TT on the workload", "213.2 mW", "213.2 mW"
   "standard-cell area (sign-off ``placement``)", "9,148.6 um2", "9,149.1 um2"
   "wire length", "410,476 um", "410,500 um"
   "timed endpoints", "70,956", "70,961"
   "scan flops on 16 chains", "12,742", "12,743 (chain 8 at 845)"
   "link and payload throughput, replay loop", "288.03 Gb/s, 272.43 Gb/s, 8 cycles", "288.03 Gb/s, 272.43 Gb/s, 8 cycles"
   "coverage, lines and branches", "98.6%, 96.6%", "98.6%, 96.8%"
   "mutants, all and control logic", "30 of 30, 20 of 20", "30 of 30, 20 of 20"
   "faults planted and caught", "2 of 2", "5 of 5"
   "compare points on random runs (sign-off ``rtl``)", "305 of 41,591", "297 of 41,594"
   "frozen: added, removed, resized, moved, rerouted", "1, 0, 0, 0, 4", "2, 0, 0, 0, 10"

The resynthesis of the 1.2 RTL has 89 cells more than that of 1.1 (sign-off ``size``), because
synthesis maps the changed module afresh. The layout itself gains the two cells of the edit.

Five worst paths per mode
-------------------------

From ``make worst-paths`` on run S6 (build/eco_session/reports/worst_paths.txt), slack in ps::

    func setup SS (startpoint, endpoint, slack in ps)
      u_rx_link.flit_terms[170]$_DFF_P_/QN u_rx_link.unacked[6]$_DFF_P_/D 72.9
      u_tx_link.own_start_acked$_SDFFE_PP0P_/QN u_tx_packer.u_credits.channel[12].used.xon$_DFF_P_/D 87.1
      u_reg_port.u_file.seq_event$_SDFF_PP0_/QN u_reg_port.u_file.u_seq_errors.count[14]$_SDFF_PP0_/D 97.5
      u_rx_link.flit_terms[170]$_DFF_P_/QN u_rx_link.clockgate$_2_copy2/ENA 97.8
      u_rx_link.flit_terms[170]$_DFF_P_/QN u_rx_link.clockgate$_2_copy3/ENA 97.8
    func hold FF (startpoint, endpoint, slack in ps)
      u_rx_link.acc_data[48]$_DFF_P_/QN u_rx_queues.flit_data[85]$_DFF_P_/SI 9.3
      u_tx_packer.u_staging.in_data[176]$_DFF_P_/QN u_tx_packer.u_staging.in_data[171]$_DFF_P_/SI 10.5
      u_rx_queues.write_data[0][48]$_DFF_P_/QN u_tx_link.spare_flit[146]$_DFFE_PP_/SI 10.8
      u_tx_packer.slot_word[33]$_DFFE_PP_/QN u_tx_packer.u_slots.slot_data[3][35]$_DFFE_PP_/SI 10.8
      u_tx_packer.slot_data[255]$_DFFE_PP_/QN u_tx_packer.slot_data[223]$_DFFE_PP_/SI 10.8
    shift setup SS (startpoint, endpoint, slack in ps)
      u_reg_port.held_addr[2]$_DFFE_PP_/QN u_reg_port.u_file.read_data[2]$_DFFE_PP_/D 287.9
      u_reg_port.held_addr[0]$_DFFE_PP_/QN u_reg_port.u_file.read_data[14]$_DFFE_PP_/D 314.0
      u_reg_port.held_addr[2]$_DFFE_PP_/QN u_reg_port.u_file.read_data[4]$_DFFE_PP_/D 324.8
      u_reg_port.held_addr[0]$_DFFE_PP_/QN u_reg_port.u_file.read_data[8]$_DFFE_PP_/D 328.3
      u_reg_port.held_addr[0]$_DFFE_PP_/QN u_reg_port.u_file.read_data[12]$_DFFE_PP_/D 345.6
    shift hold FF (startpoint, endpoint, slack in ps)
      u_rx_link.acc_data[48]$_DFF_P_/QN u_rx_queues.flit_data[85]$_DFF_P_/SI 9.3
      u_tx_packer.u_staging.in_data[176]$_DFF_P_/QN u_tx_packer.u_staging.in_data[171]$_DFF_P_/SI 10.5
      u_rx_queues.write_data[0][48]$_DFF_P_/QN u_tx_link.spare_flit[146]$_DFFE_PP_/SI 10.8
      u_tx_packer.slot_word[33]$_DFFE_PP_/QN u_tx_packer.u_slots.slot_data[3][35]$_DFFE_PP_/SI 10.8
      u_tx_packer.slot_data[255]$_DFFE_PP_/QN u_tx_packer.slot_data[223]$_DFFE_PP_/SI 10.8

Port reference arrival
======================

The constraints take the reference of the port budgets from ``at_mean_arrival``, which picks the
register clock pin nearest the mean clock arrival among the arrivals that the session holds while
the constraints are read. The 1.0 flow and the 1.1 ECO stage read the constraints before the
parasitics, so the pin was chosen on unextracted wires, where the mean at FF is 130.3 ps against
196.4 ps with wires. The chosen pin arrives 4.8 to 14.1 ps before the corner's mean:

.. csv-table:: Reference pin of ``lclk`` in the functional mode, on the 1.1 layout (ps, gap to the mean in brackets)
   :header: "Session", "Pin", "SS", "TT", "FF", "Port hold at FF"
   :widths: 28, 20, 13, 13, 13, 13

   "1.0 flow, two corners, constraints first", "``ret_counts[40]``", "298.83 (-5.32)", "229.01 (-4.85)", "191.63 (-4.80)", "10.5"
   "1.1 ECO stage, FF alone, constraints first", "``write_data[0][23]``", "290.07 (-14.09)", "222.53 (-11.32)", "186.27 (-10.17)", "6.1"
   "one corner, parasitics first, FF", "``row[465].bits[0]``", "306.30 (+2.14)", "234.82 (+0.96)", "196.40 (-0.03)", "14.6"
   "sign-off, its own extraction", "one per corner", "303.83 (mean 303.82)", "234.36 (mean 234.36)", "197.44 (mean 197.44)", "15.1"

The mean over 12,660 register clock pins, SRAM pins left out, is 304.16, 233.86 and 196.43 ps at SS,
TT and FF. The 176.9 ps of the 1.1 record is the early arrival at ``ret_counts[40]`` at FF. The 181.2
ps could not be reproduced. The nearest figures are 181.02 ps, the early arrival at the FF pin of a
session that reads the parasitics first, and 181.29 ps at the sign-off's FF pin. The number of
corners loaded moves the pin by 0.2 ps at most once the parasitics come first, and propagated
clocks and the STA-1122 arcs change nothing.

The value that matches the locked definition, port budgets counted from the mean clock arrival at
the registers at every corner, and the sign-off's figure, is the corner's own mean on extracted
wires. The 1.2 stage therefore reads its constraints through flow/stages/port_reference.tcl, which
refuses a session without parasitics, and its final report at each corner judges every reference
pin against the mean. ``make port-reference`` does the same for the committed constraints and for
each standalone constraint file of the hand-off, and fails beyond 0.5 ps. ``make
port-reference-bad`` fails on the FF file judged at SS (+2.14 ps), on constraints read before the
parasitics (-10.17 ps on the 1.1 layout, -4.80 ps on the 1.2 layout of run S6), on a file without
reference pins and on foreign parasitics. The hand-off
script of 1.0 and 1.1 already wrote each corner's file in a session of its own after the
parasitics, so the 1.1 hand-off files were within 0.04 ps, and only the stages' own judgement was
off. The 1.0 and 1.1 stages are unchanged.

In run S6 ``make port-reference`` found the ``lclk`` references of the 1.2 stage and of each 1.2
hand-off file within 0.04 ps of the mean at every corner and mode on the flow's extraction (24
verdicts passed). The flow's extraction and the sign-off's differ, by up to 1.8 ps per pin at FF.
On the 1.1 layout the pins chosen this way sat -0.24, +0.54 and +0.45 ps from the sign-off's mean at
SS, TT and FF on the sign-off's wires. This was not measured again on the 1.2 layout. ``rclk`` has 82
registers and none within 7.4 ps of its mean, so its reference is judged 0.5 ps beyond the nearest
pin. Port hold also depends on the early arrival, which differs by up to 0.7 ps between pins of one
midway arrival.

Why not metal-only
==================

Release 1.1 has no spare cells, so the new register and gate take the place of fill and decap
cells and the base layers change. A metal-only change would have needed spare flip-flops and gates,
placed after global placement every 20 to 30 um and kept untouched by every later stage, with a
spare flop on an ungated clock leaf near ``session_restart``. ASAP7 cells have their pins on M1, so
such a change would still alter V1 and above.

Picture
=======

.. image:: d2d_adapter_session.png

``make picture-session`` draws the two added cells (green) and the ten rerouted nets (yellow) in
the box around them, in the channel between the queue macros of lane 2, banks 0 and 1. It was drawn
from a 16_finish.def that is identical, byte for byte, to the one of run S6.

Checks after run S6
===================

These ran after S6, on a build of releases 1.0 to 1.2 whose stamps match the sources of S6 (commit
89f076a), which no later commit changed in any file that the stages read. ``make session-cells``
again kept all 58,163 start cells with 2 added and 0 resized, and ``make handoff-check-session``
passed with the figures of S6 (5,188 and 5,192 arcs, 1,322 pins, models at most 0.90 ps optimistic
and 4.62 ps pessimistic, standalone constraints within 0.000 ps).

Structure checks
----------------

``make session-structure-bad`` writes three spoiled copies of the finished 1.1 layout, each with one
edit made by tests/eco/spoil_start.tcl in the router, runs the stage's edit step on each with the
copy as its start and a scratch folder as its output, and requires the step to fail with the error
of that case. ``make eco-structure-bad`` does the same for the 1.1 stage on copies of the 1.0
layout. Every case stopped before the edit, with its own error. Those of the 1.2 stage read::

    u_reg_port._1752_ is AOI21x1_ASAP7_75t_R, expected one of OAI21
    u_reg_port._1752_/B is not the QN of u_reg_port.u_file.clear$_DFF_P_
    the layout already holds the cells of the change

.. csv-table::
   :header: "Stage", "Case", "Edit of the start layout", "Result"
   :widths: 8, 16, 46, 30

   "1.2", "gate_master", "the OAI21x1 at ``session_restart``'s D replaced by an AOI21x1", "stops: not an OAI21"
   "1.2", "gate_input", "its B input moved from the QN of ``clear`` onto the net of its A1", "stops: B is not the QN of ``clear``"
   "1.2", "change_present", "``left_reset`` added", "stops: the layout already holds the change"
   "1.1", "gate_master", "the AND2 at ``restart_event``'s D replaced by an OR2", "stops: not an AND2"
   "1.1", "gate_input", "its ``restart_rx`` input moved onto the net of the reset input", "stops: ``restart_rx`` on neither input"
   "1.1", "register_missing", "``rx_running`` removed", "stops: a register of the change is missing"

Each target was also seen to fail where its stage accepts the start. With the 1.2 gate replaced by an
OAI21xp5, and the 1.1 gate by an AND2x2 of the low threshold, each stage made its whole edit and the
target failed. With the 1.1 gate replaced by the larger AND2x4 the 1.1 stage stopped only at its
placement check, since it holds no check of the start cells' sizes.

Spoiled hand-off views
----------------------

``make handoff-check-bad-session`` runs the spoiled views of the 1.0 hand-off check on the 1.2 views,
and each failed with the intended message:

.. csv-table::
   :header: "Spoiled view", "Failures"
   :widths: 60, 40

   "slow functional model read as the fast corner", "5,048"
   "fast model without the arcs of ``reg_rdata[0]``, abstract with ``phy_tx_flit[0]`` on M6", "6, the four arcs and the pin from each side"
   "fast model with input wires at their step-response delay", "27, setup of ``scan_in`` and ``phy_rx_flit`` pins optimistic"
   "functional constraints at SS without reference pins", "2,595 port slacks"

Not checked, and open
=====================

* The message model loses a segment under session reuse after a register-domain reset or a wrap
  (section The message model). Release 1.2 does not close it, and ``make model`` fails on the
  ``register`` and ``wrap`` configurations as listed misses.
* The tolerance holds exactly at the synchronizer outputs. Pins released two or three periods apart
  can go either way in silicon, and no simulation shows that range.
* The stage's structure checks, which stop the edit on a netlist that differs from the expected
  one, were not run on a spoiled netlist in S6. They were run afterwards (section Checks after run
  S6).
* The forced repair cases are not judged by the frozen check. Their resized flops are clock sinks
  and would count as clock-tree changes. The setup branch inserted no buffer in its case.
* Hold repair may resize start cells in place. In the forced hold case none were resized, and an
  earlier trial of the branch resized six, which the stage records.
* The ECO stage's shared procedures (flow/stages/eco_common.tcl) repeat blocks of the 1.1 stage and
  of the 1.0 eco and finish stages, which stay as they are, and eco_session.mk repeats the recipe of
  the patched copy of eco.mk.
* A first whole run at commit aab76a9, before the bench was sharpened, ended ``SIGNOFF FAIL`` with
  only the faults check open (the dropped window not yet caught) and the record check failing for
  want of a row in runs/signoff.csv. Every other check passed there with the figures of S6.
