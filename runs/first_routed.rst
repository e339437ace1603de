First routed layout of the frozen RTL
=====================================

Run R1 took commit 738376e (RTL freeze) through the whole flow: synthesis, floorplan, power grid,
scan swap, placement, scan stitch, clock tree, global and detailed routing, the ECO stage, finish
and the GDS merge (``make gds``), then ``make signoff``. The back-end stages had been brought up on
an earlier RTL; that work is recorded in :doc:`backend_bringup`.

Flow figures at the slow corner on extracted wires after the ECO: worst setup slack -4.2 ps, TNS
-24.2 ps, hold +6.0 ps, cell area 15,662 um2 (58% of the core after the tree and repair), global
route overflow 141 tracks over the adjusted capacity (with raw tracks free), and no router DRC
marker after detailed routing. Every setup path that the flow reports as missed starts at
``scan_en``::

    scan_en (input)   u_reg_port.reg_rdata[15]$_DFFE_PP_/SE   -4.19
    scan_en (input)   u_reg_port.wdata_in[2]$_DFF_P_/SE       -3.00

The flow leaves ``scan_en`` free so that shift paths get hold repair, and times it against the
mean lclk arrival into rclk flops under the one-period crossing bound. The sign-off command holds
``scan_en`` by case analysis in both modes, at 0 in the functional mode and at 1 in the shift
mode, so it times no path from ``scan_en`` and finds no miss. The switch of ``scan_en`` between
shift and capture is therefore not timed by either mode.

The first sign-off run passed 25 checks and failed four::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 21 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[12], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1416 crossings with no [[crossing]] entry: lrst_n (asynchronous) to u_link_reset_sync.first (lclk), ...
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 31.96, 20.66] lies on no wire of VDD
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.090738 hold_slack_ns=0.010092 power_mw=212.51 die_area_um2=28954 ...

Diagnosis and fixes:

* The unread inputs are write-data bits 31 to 12, which no register field reaches (the widest,
  REPLAY_TIME, is 12 bits), and ``scan_mode``, since every clock gate's test enable is
  ``scan_en``. Both are listed under ``[[allow]]`` with these reasons.
* The crossings are the two reset synchronizers, the session clear, the request and acknowledge
  synchronizers of the register handshake, and the address, write data and read data held across
  it. Each is listed with its scheme.
* The microbump feed points had been written from the layout of an earlier outline, and no longer
  lay on the M9 straps. They were written again from this layout.
* The record is written by the next full run.

The second whole run, S2 at commit 55698d2 with ``--record``, passed 27 checks, among them
structure, crossings, drc, lvs, gatesim, power, mutants and coverage, and failed ``ir`` alone::

    PASS  crossings    7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 34.12, 118.66] lies on no wire of VDD
            fail drop/VSS: 3.7431 % (at most 3), 26.2 mV at u_rx_queues.lane[0].bank[0].store.macro (8.932, 66.24)
    SIGNOFF FAIL d2d_adapter (not signed off): 27 passed; failed: ir

The VDD points above and below a pad's centre fell beyond the end of the straps at the north
edge; the generator now keeps only points on a strap. The VSS drop is a real miss: the grid of
the plan puts ten VSS bumps over the core against fifteen VDD bumps, and the westmost queue macro
is 36 um from the nearest one. It is listed as open.

Run S3 (``--only power,ir`` at commit 7641c88, same layout) with every feed point on a strap::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.3086 % (at most 3), 23.2 mV at u_rx_queues.lane[3].bank[3].store.macro (231.412, 66.624)
            fail drop/VSS: 3.7431 % (at most 3), 26.2 mV at u_rx_queues.lane[0].bank[0].store.macro (8.932, 66.24)

Both rails miss at the two ends of the queue-macro row, which carry 3 mW each and lie farthest
from the bumps. Both are listed as open.

The earlier DRC failure of the bring-up (342 markers of V1.S.2 beside FAx1 cells) is gone, since
FAx1 is kept out of synthesis. The clock report, SLVT share and hold-buffer area at the end of
``make signoff`` on this layout:

.. csv-table::
   :header: "Corner", "Flop mean (ps)", "Insertion (ps)", "Skew over flops and macros (ps)"

   "SS", "307.8", "344.1", "63.2"
   "TT", "238.1", "264.4", "46.7"
   "FF", "201.2", "222.2", "38.9"

SLVT share 2.42% of 55,101 standard cells, hold buffers 5,851 cells or 5.17% of the
standard-cell area, scan shift on the routed netlist passed on 16 chains of 12,742 flops, and the
four-state reset check passed.
