=====================================================================
Release 2.0
=====================================================================

Release 2.0 is a new layout of every layer from the 1.3 design with the fix of design review E5,
the link guard, and with 32 islands of spare cells, inside the boundary of releases 1.0 to 1.3. The
layout runs are recorded in Release 2.0 layout and the bench run for E5 in Release 2.0 bench run
(both in runs/). Every figure of the 2.0 layout below comes from sign-off run S19, ``make -j2
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 541859e with an empty build folder,
which rebuilt release 1.0 and the 1.1 to 1.3 ECOs as the start of the frozen check, built the 2.0
layout from synthesis to GDS and judged it in one make process that ended with exit 0. Sign-off run
S13 (commit 6cfcbf8) judged the first 2.0 layout, whose global routing ended with overflow; its
figures stand beside those of S19 in the table of targets.

E5 and the link guard
=====================

A far LINK START made in START for an earlier use of a session can still be on the wire when the end
leaves a later reset in that session again, after a register-domain reset or a wrap within one round
trip. Acknowledgments carry no stream identity, and the reset end's state after the reset is the
same as after the earlier reset, so nothing that the end holds tells the stale word from a fresh
one. The far end takes the end's acknowledgment of the stale word for its newer LINK START.

The fix is time: a receiver ignores every flit for ``LINK_GUARD`` cycles after a link exit, at least
2L for a one-way channel latency of L (specification, section Link guard). Every far LINK START
taken after the guard left the far end after it had taken all that the end sent before its reset.
The options weighed (a LINK START sent outside the sequence with acknowledgments taken only after a
far LINK START names the stream, session numbers that cannot return, a number of the end's own, a
rule of use) are in the specification's table with their cost. The guard takes no flit bits, adds a
10-bit register (``LINK_GUARD``, 0x2C, reset 128, kept through link resets) and a 10-bit counter in
``rx_link``, and links up with a far end of any release.

.. csv-table:: Runs of the fix
   :header: "Run", "Rule", "Result"
   :widths: 40, 12, 48

   "``make model``, every configuration, wrap and residual at one queue row (commit 6085ae2)", "2.0", "pass; residual 3,416,913 states, wrap 1,229,196"
   "``make model-residual`` (wrap and residual)", "1.3", "fails on finding 13, as it must"
   "``make model-register-rows`` (8 threads)", "2.0", "pass, 12,690,448 states, 398 s"
   "residual with lanes of two flits (8 threads)", "2.0 / 1.3", "pass, 19,793,250 states / fails at 55,656"
   "``make model-bug``, two planted guard faults", "2.0", "each found"
   "bench run ``e5_reuse`` (``+test=slots +then=e5_reuse``), ``make r2-function``", "2.0 RTL", "pass"
   "``make r2-bench-on-1.3``", "1.3 RTL", "the run fails, first on ``the far end opened its stream 65/2/5 on an acknowledgment that the dut sent in cycle 5385 while bound to far stream 65/1/4``"
   "``make r2-bench-seeds`` (seeds 1 to 124), ``make r2-bench-lanes`` (L = 48 to 150)", "2.0 RTL", "1,488 of 1,488 and 32 of 32"
   "sign-off runs S13 and S19, bench and gate-level simulation of the 2.0 netlist, 21 planted faults", "2.0", "pass, each fault caught"

The model shows that the guard does not replace the far stream number of 1.3: with the guard and
without that number the register configuration fails on finding 11's path. The bench measures the
link start, ``lrst_n`` rising to ``core_tx_ready``, at 221 cycles at L = 48 with ``LINK_GUARD`` = 2L,
as in 1.3, and 477 at the reset value, where the far end's answer falls inside the guard (design
review E6). At L = 64 and above the two agree.

Spare cells
===========

32 islands, eight columns at 29 um over four rows of core height (11, 33, 65 and 99 um), each with
2 NOR2x1, 2 XNOR2x1, 2 AO22x1, 2 AND2x2 and one AND4x1, OR2x2, NAND2x1, OA21x2, INVx1, BUFx2 and
SDFHx1 behind one TIELOx1, 480 spare cells and 32 tie cells in all (specification, section Spare
cells). The mix follows the cells that the three ECOs needed (below). The spare flops are on the scan
chains, so an ECO that uses one keeps its scan. ``make r2-spares`` in run S19::

    utilization 53.8% with the spares, 53.6% without (spares 59.7 um2 of 8161 um2 of cells)
    kind       free   reach_um
    nor2         64       34.8
    xnor2        64       33.6
    ao22         64       32.5
    and2         64       32.0
    and4         32       34.7
    sdfh         32       32.5
    spare cells: every kind within 36.0 um of every row

``make r2-spares-bad`` fails on the placed 1.0 layout, which holds no spares, and on a reach of 5 um.
The layout picture (runs/d2d_adapter_r2.png) does not mark the islands: drawn over the whole die,
the highlighted cells were too small to see, and that picture was dropped.

Floorplan
=========

The outline, ports, pin shapes and pin order are those of 1.0 to 1.3, and the sign-off's frozen
check against the finished 1.3 layout passed on them in S13 and S19. Placement and the clock tree are
new. The queue macros stand upside down so that their read data leaves towards the core, and the
queue row is 2.16 um higher (Release 2.0 layout, runs L5 and L6). From commit 9ff30c4 the queue
banks are paired as the netlist's bank mux reads them, lane by lane, and its gates stand in their
pair's channel; each lane's write registers stand under its macros with a buffer for each channel
on each write wire; each macro's write mask takes one tie cell; and global placement aims at a
density of 0.55 (section Congestion). From commit 541859e the ECO stage puts a buffer at the pin of
each output port whose driver stands more than 20 um away, 183 ports. The SRAM clock hookup reaches
60 um. The two-corner sessions link the FF simple cells first, the port budget reference is chosen
on extracted wires, and hold repair pads only ends below the margin, which fixes three open items
of the 1.0 flow at their cause.

Targets, release 1.3 and release 2.0
====================================

.. csv-table::
   :header: "Target", "Limit", "Release 1.3 (run S12)", "Release 2.0, first layout (run S13)", "Release 2.0 (run S19)"
   :widths: 28, 16, 19, 19, 19

   "setup slack, both modes, SS, TT and FF", "not negative", "+70.8 ps (func, SS); shift +287.9", "+107.0 ps (func, SS); shift +330.2", "+97.5 ps (func, SS); shift +299.4"
   "hold slack, both modes, SS, TT and FF", "not negative", "+9.3 ps (FF)", "+7.4 ps (FF)", "+5.4 ps (FF)"
   "``scan_en`` in shift", "not negative", "setup +2,480.1 ps, hold +51.3 ps", "setup +2,504.1 ps (SS), hold +44.7 ps (FF)", "setup +2,685.4 ps (SS), hold +41.7 ps (FF)"
   "clock insertion at SS", "at most 350 ps", "335.5 ps", "332.7 ps", "341.1 ps"
   "clock skew at SS", "at most 80 ps", "65.6 ps", "65.5 ps", "67.8 ps"
   "SRAM clock pins before the flop mean at SS", "15 to 35 ps", "16.4 to 34.5 ps", "22.6 to 32.7 ps", "17.4 to 30.5 ps"
   "SLVT share", "at most 28%", "2.62%", "2.66% (1,413 of 53,056)", "2.95% (1,533 of 51,980)"
   "hold buffers, share of standard-cell area", "at most 10%", "4.75%", "3.04% (3,358 cells, 1,691 behind input ports)", "2.54% (2,882 cells, 1,493 behind input ports)"
   "static IR drop per rail", "at most 3%", "VDD 2.30%, VSS 2.09%", "VDD 2.46%, VSS 2.09%", "VDD 2.35%, VSS 2.13%"
   "link and payload throughput", "285 and 270 Gb/s", "288.03, 272.43 Gb/s", "288.03, 272.43 Gb/s", "288.03, 272.43 Gb/s"
   "replay loop", "at most 10 cycles", "8", "8", "8"
   "die", "28,954 um2, 2:1", "240.64 x 120.32 um", "240.64 x 120.32 um", "240.64 x 120.32 um"
   "scan chains", "16, every flop", "16, 12,745 flops", "16, 12,797 flops with the 32 spare flops", "16, 12,797 flops with the 32 spare flops"
   "four-state reset", "all control outputs known", "pass", "pass", "pass"
   "utilization after placement", "53% at RTL freeze", "53.3% (1.0)", "54.0%, 53.8% without spares", "53.8%, 53.6% without spares"
   "global-route overflow", "none (release 2.0)", "24 tracks", "69 tracks on 69 edges (not met)", "none (first route 2 tracks on 2 edges)"
   "DRC and LVS", "no marker beyond a stock block's", "pass, 0 router markers", "pass, 0 router markers", "pass, 0 router markers"
   "power at TT on the workload", "", "213.1 mW", "212.5 mW", "214.2 mW"
   "port budget reference, ``lclk``", "within 0.5 ps of the mean", "within 0.05 ps", "within 0.13 ps", "within 0.04 ps"

Five worst paths per mode
=========================

From ``make r2-scripts`` in run S19 (build/r2/reports/worst_paths.txt), slack in ps::

    func setup SS
      u_rx_queues.ready[7]$_DFF_P_/QN u_rx_queues.lane[0].bank[0].store.macro/raddr_in[1] 97.5
      u_rx_queues.ready[7]$_DFF_P_/QN u_rx_queues.lane[0].bank[2].store.macro/raddr_in[1] 104.9
      u_rx_queues.ready[7]$_DFF_P_/QN u_rx_queues.lane[0].bank[3].store.macro/raddr_in[1] 106.3
      u_rx_queues.ready[7]$_DFF_P_/QN u_rx_queues.lane[1].bank[1].store.macro/raddr_in[1] 108.9
      u_rx_link.rcv_ack_seq[1]$_DFF_P_/QN u_tx_link.clockgate$_4/ENA 109.5
    func hold FF (shift hold FF is the same list)
      phy_rx_flit[20] u_rx_link.in_flit[20]$_DFF_P_/D 5.4
      core_tx_data[167] u_tx_packer.u_staging.in_data[167]$_DFF_P_/D 6.9
      core_tx_data[252] u_tx_packer.u_staging.in_data[252]$_DFF_P_/D 7.5
      core_tx_data[228] u_tx_packer.u_staging.in_data[228]$_DFF_P_/D 7.7
      u_tx_link.crc_flit[173]$_DFF_P_/QN u_tx_link.crc_flit[188]$_DFF_P_/SI 7.7
    shift setup SS
      u_reg_port.held_addr[5]$_DFFE_PP_/QN u_reg_port.u_file.read_data[1]$_DFFE_PP_/D 299.4
      u_reg_port.held_addr[6]$_DFFE_PP_/QN u_reg_port.u_file.read_data[2]$_DFFE_PP_/D 304.3
      u_reg_port.held_addr[5]$_DFFE_PP_/QN u_reg_port.u_file.read_data[3]$_DFFE_PP_/D 313.1
      u_reg_port.held_addr[5]$_DFFE_PP_/QN u_reg_port.u_file.read_data[6]$_DFFE_PP_/D 315.5
      u_reg_port.held_addr[5]$_DFFE_PP_/QN u_reg_port.u_file.read_data[8]$_DFFE_PP_/D 317.9

The worst setup path is the read address of the queue macros from the arbiter's ready flags, as in
S13. The worst hold ends are PHY and core input bits; the flow's own timing after the ECO stage read
+8.0 ps for the worst, 2.6 ps above sign-off.

Congestion
==========

Global routing of S19 ends without overflow: the first route of the global-route stage ends 2
tracks over the adjusted capacity on 2 edges, and the final route, after repair and legalization,
with none (``build/r2/logs/9_global_route.log``; the final report holds no marker). Detailed routing
ended with no marker. S13 had ended one track over on 69 edges over the queue macros of lanes 2 and
3 (x 140 to 170 um, y 60 to 90 um). The trials that found the causes and closed it are in Release
2.0 layout, section Global-route overflow closed. The causes and the fixes, all in the floorplan and
the placement, none in the RTL:

* Synthesis pairs the banks of each lane's bank mux lane by lane (banks 0 and 3 with 1 and 2 in lane
  2, 0 and 1 with 2 and 3 in lane 3), while the floorplan had paired banks 0 and 2 and banks 1 and 3
  in every lane, so every mux gate of lanes 2 and 3 read one bank in each channel. The floorplan
  now takes the pairs from the netlist, and the mux gates of a pair stand in its channel beside the
  read pins.
* The write registers of all lanes stood by the crossbar in the middle of the die. Each lane's write
  registers now stand in a region under its macros, and each write wire has a buffer at the foot of
  each of the lane's two channels, so no write wire crosses a macro.
* The repair after placement gave each of the 1,024 write-mask pins a tie cell of its own at the foot
  of the channels; one tie cell a macro now serves them.
* Global placement aims at a density of 0.55, not 0.62.

``make picture-r2`` also draws runs/d2d_adapter_r2_congestion.png, the viewer's routing heat map of
the placement after the global-route stage, routed again by the open router with the flow's
capacities, from green (little of a gcell's capacity used) to dark red (all of it). The viewer drew
it once the map was rebuilt from that session's route (``gui::set_heatmap Routing rebuild``); without
that it had stayed empty (GUI-0066) in S13.

Sign-off
========

S19 ran through in one make process (exit 0) and gave::

    PASS  frozen       4 of 4 items passed, 177 s
    PASS  routing      6 of 6 items passed, 1291 s
    PASS  ir           2 of 2 items passed, 1822 s
    PASS  gatesim      24 of 24 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 2215 s
    PASS  faults       21 of 21 items passed, 1305 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS d2d_adapter-r2: 30 passed; not applicable: antenna, rebuilt, levels, record

In the same make process ``make r2-spares``, ``make r2-flowcheck``, ``make r2-scripts`` (clock report,
SLVT share, hold-buffer area and listing, scan shift through 16 chains and 12,797 flops, four-state
reset, ``scan_en`` at SS, TT and FF, input-bit hold, worst paths, IR split), ``make handoff-check-r2``
(5,188 arcs in the functional mode and 5,192 in the shift mode, 1,322 pins, at SS, TT and FF) and
``make r2-port-reference`` (every ``lclk`` reference within 0.04 ps of the corner's mean, for the constraints and every hand-off file) passed. The 21 planted faults are the 17 of release 1.3
on the whole 2.0 sources and four on the guard: the guard not applied to link starts, the register
not read by the receiver, a reset value of 0 (the rule of 1.3), and a register that a link reset
clears.

With the release bars, ``signoff run signoff/d2d_adapter_r2.toml --release`` on the same build, with
the figures of S19 committed to runs/signoff.csv (commit 718433c), gave::

    SIGNOFF PASS d2d_adapter-r2: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found the recorded figures of S19 within their bounds (20 items).

The runs between S13 and S19: S15 (commit ccf041c) was stopped part way; S16 (commit 9ff30c4) gave
SIGNOFF PASS, but its hand-off check failed on two PHY outputs whose drivers stood 87 to 94 um from
their pins; S18 (commit b5c2422) failed in gate-level simulation on a netlist in which the new pin
buffers had left a port on a renamed net (Release 2.0 layout, end of section Global-route overflow
closed).

Hold buffers behind the input ports of 1.0
==========================================

The runs of this section were made on the signed-off layouts of release 1.0 and 1.3 built in
sign-off run S12 (commit 7ca51d2), before the 2.0 layout. In the 2.0 layout of S19, with hold repair
padding only the ends below the margin, 1,493 hold buffers stand behind the input ports (829 behind
``phy_rx_flit``, 580 behind ``core_tx_data``) against 2,301 in 1.0 (1,691 in S13), and the
constraints and the clock tree were not changed for them.


The routed netlist of release 1.0 holds 2,301 hold buffers on functional paths from input ports
(``make hold-buffers``): 1,217 behind ``phy_rx_flit``, 992 behind ``core_tx_data``, 57 behind
``core_rx_ready`` and 35 behind ``core_tx_bytes``, ``core_tx_channel``, ``core_tx_start`` and
``core_tx_end``. The 16 behind ``scan_in`` count as scan links. The ECOs of 1.1 to 1.3 added none. ``make input-hold`` times the finished 1.0 layout at FF on its functional constraints, takes
the worst hold path of each input bit, and subtracts the delay of the hold buffers on it, which
gives the slack of the bit before hold repair (with the loads of the repaired netlist)::

    group             ports   buffers    min ps    max ps  bare min  bare max   over ps
    phy_rx_flit         320      1217      25.4      48.4     -31.8      21.6      25.4
    core_tx_data        256       992      14.8      44.2     -32.4      -4.4      14.8
    core_tx_channel       4        13      18.4      24.8     -25.6     -16.1      18.4
    core_tx_bytes         5        16      21.6      24.6     -24.6     -20.4      21.6
    core_tx_start         1         4      21.0      21.0     -24.6     -24.6      21.0
    core_tx_end           1         2      15.7      15.7     -19.2     -19.2      15.7
    core_tx_valid         1         2      17.2      17.2     -10.4     -10.4      17.2
    core_rx_ready        16        57      27.9      37.9     -25.7      -9.5      27.9
    reg_req               1         0      63.9      63.9      63.9      63.9       0.0
    reg_write             1         0      44.1      44.1      44.1      44.1       0.0
    reg_addr              8         0      49.1      58.0      49.1      58.0       0.0
    reg_wdata            12         0      38.7      54.9      38.7      54.9       0.0
    scan_in              16        16      16.2      43.8     -24.9      43.8      16.2

Without the buffers the worst bit of each link-clock input group misses hold at FF by 10 to 32 ps.
The register-port inputs need none, since ``rclk`` reaches its flops at about 80 ps at FF and the
variation on that short tree is small. The worst PHY bit after repair shows where the requirement
comes from::

    181.2   u_tx_packer.slot_data[203]$_DFFE_PP_/CLK (reference pin, early)
    181.2 v input external delay
    187.2 v phy_rx_flit[285] (in)
    239.2 v u_rx_link.in_flit[285]$_DFF_P_/D
    203.9 ^ u_rx_link.in_flit[285]$_DFF_P_/CLK (late)
      8.0   clock uncertainty
      0.0   clock reconvergence pessimism
      1.8   library hold time
     25.4   slack (MET)

The input delay counts from the reference pin at its early arrival, 181.5 ps at FF, which is the
mean clock arrival (196.5 ps) less the 5% early derate on the whole clock path. The capture flop's
clock is taken late, with the 5% late derate, and no common-path credit is given between an
external delay and a capture clock. On a 200 ps tree this alone costs 20 to 25 ps, and the 8 ps of
hold uncertainty and about 2 ps of hold time come on top, against the 12 to 13 ps of the port
buffer and the wire to the flop. A minimum input delay of 0 ps from the mean arrival therefore
needs 20 to 35 ps of added delay on every PHY and core input bit at FF.

The repair added more than that. After it the least slack of a link-clock input group is 14.8 to
27.9 ps, where the flow's hold margin was 8 ps. One buffer adds 11 to 16 ps at FF, so the steps
are coarse, and the 1.0 flow repaired hold in sessions whose reference pin was chosen on unextracted
wires, 5 to 14 ps before the mean (README, Status). A repair on extracted wires with the reference at
the mean and finer steps should need fewer buffers for the same requirement; that was not run. The specification
gives the input delays of 310 and 445 ps and the hold uncertainty of 8 ps; the minimum input delay
of 0 ps and its reference at the mean clock arrival are the project's (integration notes, Port
timing), so a change of the minimum input delay needs the PHY's and the core's hold figures, which
the specification does not give.

Cells that the three ECOs added
===============================

The ``added`` lines of each stage's ``reports/eco_changes.txt`` in the build of run S12:

.. csv-table::
   :header: "Release", "Cells", "By kind"
   :widths: 10, 8, 82

   "1.1", "1", "AND2x2"
   "1.2", "2", "SDFHx1, OAI211xp5"
   "1.3", "47", "10 NOR2x1, 8 XNOR2x1, 8 AO22x1, 4 AND4x1, 4 AND2x2, 2 SDFHx1, 2 OR2x2, 2 NAND4xp75, OR3x1, OA21x2, NOR3x1, INVx2, INVx1, BUFx2, AO32x2"

Every change needed a scan flip-flop or a two-input gate, and the largest, 1.3, was mostly two-input
gates and AND-OR cells for a field compare and a multiplexer, 16 of its 47 cells in ``tx_link``
and 31 in ``rx_link``.

Message model, register configuration with two queue rows
=========================================================

``make model-register-rows`` runs the register configuration with two queue rows under the rule of
release 1.3, which ``make model`` runs with one row to stay within five minutes:

    PASS link_messages_register_rows (... ROWS: 2 ... FAR_NUMBER: true): 14059568 states, 52949089 rules fired, 366 s

with 8 threads (``THREADS=8``, commit e19dc47). It reached the same state count as the 571 s run at
four threads in the 1.3 record.

Releases 1.0 to 1.3
===================

Run S17, ``make -j2 signoff-releases SIGNOFF_CORES=4`` on a clean checkout of commit 9ff30c4 with an
empty build folder, rebuilt 1.0 and the three ECOs with the shared stage scripts as 2.0 left them and
judged each release (exit 0)::

    SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS d2d_adapter-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS d2d_adapter-session: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS d2d_adapter-link: 31 passed; not applicable: antenna, rebuilt, levels

Each record check found the release's recorded figures within their bounds (18 items each). From
9ff30c4 to 541859e only the 2.0 settings and the ECO stage's hook changed, and the hook's new step is
off for 1.0. The layouts of 1.0, 1.1, 1.2 and 1.3 that S19 rebuilt at 541859e for its frozen check
are those of S17 byte for byte, in the DEF of every stage and the netlists (26 files). Run S14 had
judged them the same way at commit 6cfcbf8.

Not done
========

* The spare cells were not used by any ECO, so their reconnection was not exercised.
* A picture with the spare islands marked was not made.
* The global-route overflow is zero in S19, but trials of the same flow with small changes ended
  with one to three tracks over (Release 2.0 layout): the packer, a fifth of the cells, has no fixed
  place between the core ports and the transmit link.
* The far-end model of the bench keeps the rules of 1.3, so a pair of 2.0 ends and a far end whose
  session returns are not run, and the model covers no mixed pair.
