=====================================================================
Release 2.1
=====================================================================

Release 2.1 is a new layout of every layer from the 2.0 design with four faults of the RTL mended,
inside the boundary of releases 1.0 to 2.0. None of the four lost or doubled data; each broke a rule
of the specification or the interface. The sources stay whole files in r2/, and release 2.0 is
their state at commit 541859e, which sign-off run S19 judged. Every figure of the 2.1 layout below
comes from sign-off run S20, ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 52a097a with an empty build folder, which rebuilt release 1.0 and the 1.1 to 1.3 ECOs as the
start of the frozen check, built the 2.1 layout from synthesis to GDS and judged it in one make
process.

Faults of 2.0 and their mends
=============================

.. csv-table::
   :header: "Fault", "Rule", "Cause in 2.0", "Mend"
   :widths: 22, 26, 26, 26

   "An acknowledgment during a replay left the replay pointer behind it, so the replay went on through every freed flit (about 90 cycles in the failing case) and no new flit left until it ended", "specification, NAK and replay: the pointer moves up to the new oldest flit and the replay ends when nothing remains", "``tx_link``: ``replay_ptr`` was loaded only by an accepted NAK or a timer expiry and otherwise stepped by one", "an accepted acknowledgment during a replay lifts the pointer to the acknowledged number plus one when the pointer was at or below it; at ``next_seq`` the replay ends"
   "The first flit after a receive restart or a link exit showed channels 0 to 3 XOFF with their queues empty", "specification, Flow-control calendar: an empty queue is XON", "``fc_calendar``: the clear set every channel XOFF and the calendar register to group 0 with 0000, which the next flit carried", "the clear sets every present channel XON (XOFF only when ``XOFF_THRESH`` is 0), since the queues are empty after it, and the calendar register to group 0 with that state"
   "With overlapping thresholds a channel between them swung between XON and XOFF every cycle and its group took the slot out of turn", "specification, Flow-control calendar: XOFF wins", "``fc_calendar``: a channel in XOFF went XON at ``level <= XON_THRESH`` alone", "it goes XON only below ``XOFF_THRESH`` as well"
   "``REPLAY_TIME`` 0 repeated the LINK START every 2 cycles, 1 every 3", "interface, register map: 0 acts as 1", "``tx_link``: the timer compared with the raw register value", "the timer compares with 1 where the register holds 0"

The other fields whose 0 acts as 1 were read in the RTL: ``BURST_LIMIT``, ``CREDIT_BATCH`` and
``CREDIT_TIME`` map 0 to 1 before use, the NAK timer starts at 1, and the acknowledgment timer and
count start at 1 with the first flit that they count, so 0 and 1 act alike. The bench writes 0 to
``NAK_TIME`` and ``BURST_LIMIT``; no run writes 0 to ``ACK_TIME``, ``ACK_BATCH``, ``CREDIT_TIME`` or
``CREDIT_BATCH``.

The 1.0 to 1.3 RTL in rtl/ and eco/ holds the same four faults. Those releases are frozen, and the
faults stay there.

Bench
=====

Two checks now judge every flit of every run of the 2.0 bench:

* Calendar. The bench counts each channel's queue rows from the pins: a row is added by the first
  word of a segment in a flit that the dut accepts at ``phy_rx_flit`` and removed when its segment
  is delivered at ``core_rx_valid``, and a receive restart or link reset clears the count. Every
  calendar group at ``phy_tx_flit`` must show a state that the hysteresis rule allows for the
  occupancy 8 to 10 cycles after an arrival and 3 to 5 cycles after a delivery, with XOFF where the
  thresholds overlap, from the first flit after each restart and after the reset flits of a link
  exit.
* Freed flits. No flit freed by an acknowledgment or a NAK may be replayed more than the replay
  loop's 10 cycles after the acknowledgment was at ``phy_rx_flit``, LINK START included.

Four stages, each after an existing run of the sign-off's list, set up the failing cases:

.. csv-table::
   :header: "Run", "Fault", "What it does", "On the 2.0 RTL (commit 2127c43)"
   :widths: 18, 12, 40, 30

   "``+test=wrap +then=replay_ack``", "replay pointer", "a replay started by the timer (``REPLAY_TIME`` 88) and one started by a NAK, each overtaken by an acknowledgment that frees all flits or all but 2; the rest must be replayed before any new flit, and a new flit must follow within 10 cycles plus one a flit still replayed", "``dut replayed flit 245 11 cycles after the acknowledgment that freed it was at the receive pins, more than the replay loop's 10``; ``the first new flit left 75 cycles after the acknowledgment of 50 ... more than 12``"
   "``+test=farreset +then=restart_xon``", "calendar after a restart", "far-end resets and link resets with every queue empty, with one queue held past ``XOFF_THRESH``, and with ``XOFF_THRESH`` 0, counting the groups judged just after each restart", "``calendar group 0 at phy_tx_flit in cycle 53 shows channel 0 XOFF, but with 0 to 0 rows in its queue, XOFF_THRESH 24 and XON_THRESH 16 it must be XON``; ``the dut calendar shows 000f with XOFF_THRESH 0``"
   "``+test=r1_hold +then=overlap_xon``", "overlapping thresholds", "``XOFF_THRESH`` 2, ``XON_THRESH`` 74, one held channel with 1, 2 and 3 rows: XON at 1, XOFF at 2 and 3 in every flit, the groups in turn", "``2 rows on channel 14 with XOFF_THRESH 2 and XON_THRESH 74: its group showed it XON 34 times and XOFF 35 times in 120 flits, XOFF expected``; 85 of 120 flits carried a group out of turn"
   "``+test=errors +then=timer_zero``", "``REPLAY_TIME`` 0", "the spacing of LINK START repeats with the far end silent at ``REPLAY_TIME`` 1, 0, 2, 5 and 0, and of NAK repeats at the same ``NAK_TIME`` values", "``REPLAY_TIME 0 repeats every 2 cycles and REPLAY_TIME 1 every 3, so it acts as 0, not 1``"

On the 2.0 RTL every run, these four included, fails first on the calendar at power-on. On the
2.1 RTL ``make r2-function`` passes (16 of 16 bench items), and the twelve runs of the list pass on
seeds 1 to 6 too. Freed flits left at most 8 cycles after their acknowledgment, and the first new
flit after the acknowledgment of the last one followed in 9 and 11 cycles against bounds of 10 and
12. Four planted faults, each mend taken back alone, are each caught by their own run (sign-off
``faults``, 25 of 25, below).

``make r2-bench-on-1.3`` runs the bench on the 1.3 RTL, which holds the same calendar fault, so that
run now fails first on the calendar; the target looks for the stream failure of design review E5
among all its failure lines.

Weaknesses of the bench found while writing it:

* The specification gives no latency from the queue occupancy to the calendar. The windows (8 to 10
  cycles after an arrival, 3 to 5 after a delivery, 10 after a restart, 4 reset flits after a link
  exit) were measured on this RTL and bounded by the interface's 10 cycles for link fields.
* After a threshold write, or near a change of state, a channel whose queue lies between the
  thresholds can stay unjudged. A threshold write cut short by a register-domain reset stops the
  judging until the next link reset, and no run makes one.
* The rule that the lowest changed group goes first is not checked; only the rotation of steady
  states is (``overlap_xon``).
* The r2 bench has no build at 8 channels, so the calendar of channels at or above ``CHANNELS`` is
  not judged.
* The runs ``wrap``, ``r1_hold`` and ``errors`` fail on lanes of 48 or 100 cycles with the bench of
  2.0 already; the four new stages pass alone on lanes of 8, 32, 48 and 64 cycles. ``make
  r2-bench-lanes`` runs ``e5_reuse`` alone.

Layout
======

The 2.1 layout runs the stages of 2.0 on the 2.1 netlist. The trials below continue the numbering of
Release 2.0 layout, at 6 threads, on the synthesized netlist of commit c0e3b1a unless a row says
otherwise; the router is deterministic at a fixed thread count, and run S20 built T30 again to the
same routed DEF byte for byte.

.. csv-table:: Trials of the 2.1 layout (global route: edges over the adjusted capacity, first route / final route of the stage)
   :header: "Trial", "Change", "Global route", "Result"
   :widths: 6, 44, 12, 38

   "T27", "the settings of 2.0 (commit 541859e)", "17 / 8", "GDS; the final edges at x 39 to 45 um, y 79 to 91 um; flow timing after the ECO stage +46.8 ps setup at SS, +9.6 ps hold at FF, no router marker"
   "T28", "the packer in a region over the core band, above 86.5 um", "954 / 905", "the band cannot hold the packer and the queue read side"
   "T29", "the packer in a region above the replay row, 51.9 um", "", "detailed placement failed (DPL-0036)"
   "T30", "one free site on each side of every packer cell in global placement (commit d58caa2)", "0 / 0", "GDS; flow timing +79.0 ps setup, shift +286.1 ps, +10.1 ps hold, no router marker; ``signoff run ... --only slack,electrical,clocks`` passed (setup +83.6 ps, hold +7.0 ps)"
   "T31", "two free sites a side", "7 / 1", ""
   "T32", "one free site a side on the 2.0 netlist of commit 541859e", "1 / 0", "without padding that netlist gives 2 / 0 (run S19)"
   "T33", "T30 with another seed of the global placer (2), as a draw of the same settings", "2 / 2", "the edges at the west end of replay macro 0 (x 34.2 um, y 22 to 26 um), not at the packer"
   "T34", "T30 with the ECO stage's SRAM clock lead (commit c6bd572)", "0 / 0", "GDS; clock report passes, SRAM pins 20.5 to 29.5 ps before the flop mean at SS; flow timing +73.4 ps setup, +10.1 ps hold, no router marker"

T27 brought the overflow back that Release 2.0 layout had closed, in the place where T17 had ended:
the pin column of lane 0, bank 1 (the macro spans x 33.7 to 42.1 um and y 51.9 to 85.5 um) and the
core band above it. The congestion report names packer nets, packer clock nets and the outputs of
lane 0's bank mux. The first stage of the mux stands in each pair's channel and the second stage in
the channel of banks 1 and 3, so 64 wires of the lane cross bank 1 on M6 near its top, where the
gcells that straddle the macro's east edge hold 10 tracks. Above the macros the packer's slot muxes
(OA331 and OA332 cells) and the buffered select nets that feed them, which span x 20 to 66 um,
stood in the core band over lane 0 at up to 707 packer cells in a 20 by 10 um bin, against at most
478 in the 2.0 layout, where more of the packer stood in the PHY band.

A region for the packer does not serve: over the core band (T28) it took the room of the queue read
side and the core ports, and a region that takes in the queue row as well (T29) could not be
legalized. Padding spreads the packer where the placer puts it. With one free site a side (T30)
both global routes end without overflow, and setup improved by 32 ps in the flow's timing; two
sites (T31) pushed more of it into the channels. The same setting on the 2.0 netlist (T32) also
ends without overflow, and a second seed of the placer (T33) ends 2 tracks over at the west end of
replay macro 0, away from the packer. The overflow is thus no longer seen at the packer, but the
layout is still within a few tracks of the adjusted capacity in places, and a change of the netlist
can bring single edges back.

SRAM clock lead
---------------

Sign-off run S20 (below) built T30 and passed the sign-off command, but the clock report failed on
three queue macros whose clock pins led the mean flop arrival at SS by 10.8 to 14.4 ps, against
the specification's 15 to 35 ps (section Clocks)::

    FAIL sram clock pin u_rx_queues.lane[0].bank[2].store.macro/rclk is 13.3 ps early, outside 15.0 to 35.0 ps at the slow corner
    FAIL sram clock pin u_rx_queues.lane[1].bank[0].store.macro/rclk is 10.8 ps early, outside 15.0 to 35.0 ps at the slow corner
    FAIL sram clock pin u_rx_queues.lane[1].bank[1].store.macro/wclk is 14.4 ps early, outside 15.0 to 35.0 ps at the slow corner

The tree stage had hung every macro within 5 ps of its aim of 25 ps on estimated wires. Routed and
extracted, seven queue macros of lanes 0 to 2 arrived 5.0 to 10.5 ps later relative to the flops than
estimated, and the other fourteen macros between 5.7 ps earlier and 4.1 ps later. The mean flop
arrival moved 2.3 ps earlier; the rest of the drift lies on the hookup paths of those seven macros,
whose routed wires were not traced further. In 2.0 every macro had ended inside the window (17.4 to
30.5 ps, run S19).

The ECO stage now measures the lead of each macro on its extracted wires. Where it is below 20 ps,
the macro's hookup cells that are not yet SLVT, in practice its clock gate, take LVT or SLVT,
whichever brings the lead nearest 25 ps; the flavours share footprint and pins, so only the swapped
cells' nets are routed again (``sram_lead_least`` in flow/d2d_adapter/r2.tcl). On the layout of S20
(T34)::

    eco: u_rx_queues.lane\[0\].bank\[2\].store.macro leads the flops by 13.3 ps, 27.1 ps with its hookup in SLVT
    eco: u_rx_queues.lane\[1\].bank\[0\].store.macro leads the flops by 10.9 ps, 24.8 ps with its hookup in SLVT
    eco: u_rx_queues.lane\[1\].bank\[1\].store.macro leads the flops by 14.4 ps, 22.8 ps with its hookup in LVT

and six more macros with leads of 15.2 to 19.6 ps went to 23.6 to 29.8 ps. The stage's figures agree
with the final clock report's to 0.1 ps. The sign-off command's own clock check holds no window for
the SRAM pins and had passed in S20.

Sign-off
========

Run S20, ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 52a097a (T30),
gave SIGNOFF PASS (30 passed) from the sign-off command, but ``make r2-scripts`` failed on the
clock report (section SRAM clock lead above), and ``make handoff-r2``, which takes the clock report
as a view, failed with it; make ended with exit 2, and its figures were not committed.

Run S21, ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit c6bd572 (T34,
with the documents of this release) with an empty build folder, ran through in one make process in
55 minutes (exit 0)::

    PASS  frozen       4 of 4 items passed, 128 s
    PASS  routing      6 of 6 items passed, 829 s
    PASS  ir           2 of 2 items passed, 1546 s
    PASS  gatesim      24 of 24 items passed, 1507 s
    PASS  mutants      2 of 2 items passed, 1596 s
    PASS  faults       25 of 25 items passed, 1151 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS d2d_adapter-r2: 30 passed; not applicable: antenna, rebuilt, levels, record

In the same make process ``make r2-spares``, ``make r2-flowcheck``, ``make r2-scripts`` (clock
report, SLVT share, hold-buffer area and listing, scan shift through 16 chains and 12,797 flops,
four-state reset, ``scan_en`` at SS, TT and FF, input-bit hold, worst paths, IR split), ``make
handoff-check-r2`` (5,188 arcs in the functional mode and 5,192 in the shift mode, 1,322 pins, at
SS, TT and FF) and ``make r2-port-reference`` (every ``lclk`` reference within 0.07 ps of the
corner's mean) passed. With the release bars, ``signoff run signoff/d2d_adapter_r2.toml --release``
on the same build, with the figures of S21 committed to runs/signoff.csv (commit 816b0f3), gave::

    SIGNOFF PASS d2d_adapter-r2: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found the recorded figures of S21 within their bounds (20 items).

The 1.0 layout that S20 and S21 rebuilt for the frozen check is that of commit 2127c43 byte for byte
(the DEF of global and detailed placement and of the finished layout, and the routed netlist,
against a build of 2127c43 at the same thread count), and the finished 1.3 layouts of S20 and S21
are the same, so releases 1.0 to 1.3 were not judged again.

.. csv-table:: Targets, release 2.0 and release 2.1
   :header: "Target", "Limit", "Release 2.0 (run S19)", "Release 2.1 (run S21)"
   :widths: 28, 18, 27, 27

   "setup slack, both modes, SS, TT and FF", "not negative", "+97.5 ps (func, SS); shift +299.4", "+82.5 ps (func, SS); shift +294.9"
   "hold slack, both modes, SS, TT and FF", "not negative", "+5.4 ps (FF)", "+7.0 ps (FF)"
   "``scan_en`` in shift", "not negative", "setup +2,685.4 ps (SS), hold +41.7 ps (FF)", "setup +2,496.3 ps (SS), hold +48.7 ps (FF)"
   "clock insertion at SS", "at most 350 ps", "341.1 ps", "338.6 ps"
   "clock skew at SS", "at most 80 ps", "67.8 ps", "65.0 ps"
   "SRAM clock pins before the flop mean at SS", "15 to 35 ps", "17.4 to 30.5 ps", "20.5 to 29.5 ps"
   "SLVT share", "at most 28%", "2.95% (1,533 of 51,980)", "3.32% (1,799 of 54,164)"
   "hold buffers, share of standard-cell area", "at most 10%", "2.54% (2,882 cells, 1,493 behind input ports)", "2.82% (3,286 cells, 1,552 behind input ports)"
   "static IR drop per rail", "at most 3%", "VDD 2.35%, VSS 2.13%", "VDD 2.40%, VSS 2.22%"
   "link and payload throughput", "285 and 270 Gb/s", "288.03, 272.43 Gb/s", "288.03, 272.43 Gb/s"
   "replay loop", "at most 10 cycles", "8", "8"
   "scan chains", "16, every flop", "16, 12,797 flops", "16, 12,797 flops"
   "utilization after placement", "53% at RTL freeze", "53.8%, 53.6% without spares", "53.8%, 53.6% without spares"
   "global-route overflow", "none", "none (first route 2 tracks on 2 edges)", "none (both routes)"
   "DRC and LVS", "no marker beyond a stock block's", "pass, 0 router markers", "pass, 0 router markers"
   "coverage, lines and branches", "at least 90%", "98.6%, 96.9%", "98.6%, 96.9%"
   "mutants", "sign-off bars", "100%, 100% in control", "100% (30 of 30), 100% in control (20 of 20)"
   "planted faults", "each caught", "21 of 21", "25 of 25"
   "power at TT on the workload", "", "214.2 mW", "216.6 mW"
   "port budget reference, ``lclk``", "within 0.5 ps of the mean", "within 0.04 ps", "within 0.07 ps"

Setup is 15 ps lower than in 2.0. The worst path is still the read address of the queue macros
from the arbiter (``make r2-scripts``, build/r2/reports/worst_paths.txt, slack in ps)::

    func setup SS
      u_rx_queues.arbiter.mask[11]$_SDFFE_PP0P_/QN u_rx_queues.lane[0].bank[0].store.macro/raddr_in[4] 82.5
      u_tx_packer.unit_control$_DFFE_PP_/QN u_tx_packer.filled[2]$_DFF_P_/D 83.6
      u_rx_queues.parser.new_channel[1]$_DFF_P_/QN u_rx_queues.channel[15].used.allocated[5]$_SDFF_PP0_/D 87.4
    func hold FF
      u_rx_link.flit_data[9]$_DFF_P_/QN u_rx_link.far_echo[1]$_DFFE_PP_/D 7.0
      u_rx_queues.write_enable[14]$_SDFF_PP0_/QN u_rx_queues.lane[3].bank[2].store.macro/wen_in 7.5
      u_rx_link.flit_data[15]$_DFF_P_/QN u_rx_link.far_echo[7]$_DFFE_PP_/D 7.6

The SLVT share rose by 266 cells: two are clock gates that the ECO stage swapped to SLVT (seven
more went to LVT), and the rest came from the repair of the new placement. The hold buffers rose by 404 cells, 59 of them behind
the input ports.

Documents
=========

The interface and the specification were corrected where they did not match the design and
completed where a reader had to guess (commits 6f31941 to a5248fa, 5466f82 and 1b9f390):

* The closing BOUNDARY after the last segment before a pause reaches ``phy_tx_flit`` within 12 cycles
  on an empty packer with no further offer and within 15 otherwise, not 8 (interface, Latency). The
  bounds were derived stage by stage from the transmit pipeline, and checked by a property-directed
  model check of ``tx_packer`` with open tools that was not kept in the project; no bench run
  measures them. The section now says which rows the testbench checks as given (the LINK START rows
  and the duplicate-flit row) and that it checks the rest only against wider bounds.
* ``core_tx_ready`` falls when the staging holds three segments, not when the packer is held
  (interface, Core transmit port; specification, Credits).
* Twelve sentences settle the timer restart after a replay, the guard value in force, the session
  wrap, the RC access, the NAK counter, link fields before the own LINK START, a burst limit written
  during a burst, the moment a write takes effect, the calendar rotation, the guard's timing at the
  pins, the latency of a row's segments and the first unacknowledged flit of a binding. Each was
  read against the RTL.
* The release notes of 2.0 gave the hold-buffer count of run S13 behind the input ports; it is
  1,493 in S19.

Not done
========

* Releases 1.0 to 1.3 keep the four faults, since they are frozen.
* No ``make -j2 signoff-releases`` run was made at the sign-off commit; the byte-for-byte rebuild of
  1.0 and 1.3 stands in for it.
* The bench gaps listed under Bench above, and the latency bound of the closing BOUNDARY, which no
  bench run measures.
* The cause of the late west hookups after routing was not traced; the ECO stage corrects their
  lead after the fact.
