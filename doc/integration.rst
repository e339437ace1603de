================================
Bontebok-D2D integration notes
================================

``d2d_adapter`` is a flat ASAP7 block, one of eight on the switch chiplet, placed with its south
edge against the PHY module and its north edge facing the switch core across a routing channel.
The planned core is 224.64 x 112.32 um at 2:1. The outline is fixed at RTL freeze from the
synthesized area, and until then every figure here is a plan value.

Clocks
======

.. csv-table::
   :header: "Clock", "Period", "Pin", "Notes"
   :widths: 10, 14, 30, 46

   "``lclk``", "0.8888 ns", "south edge, west end, beside the PHY clock lane", "insertion at most 350 ps from the pin and skew at most 80 ps inside the block, measured by the clock report"
   "``rclk``", "4.0 ns", "east edge, north end", "asynchronous to ``lclk``, all crossings are inside the block"
   "both", "5.0 ns", "", "scan shift mode"

The port budgets are counted from the mean clock arrival at the port registers. The chip clock
must therefore be balanced to the ``lclk`` pin with the block's insertion (to be measured) added,
against the PHY's own clock lane.

Resets
======

``lrst_n`` and ``rrst_n`` are active low, asynchronous at the pins and synchronized inside. They
must be held low for at least 16 ``lclk`` cycles and 4 ``rclk`` cycles, with both clocks running.
Both are asserted at power-up and can be released in either order, and the first link start then
carries session 1. The link resets of the two ends come from separate dies and need not overlap.
After a link reset the core transmit port opens only once the far end has acknowledged the new link
start, as the Bontebok-D2D specification, section Link start, derives. A register-domain reset alone
leaves a running link untouched and makes the session restart at 1 at the next link reset. The link
recovers from that reuse of a session by the link start rule, which the protocol models leave out
and the farreset run of the testbench is to check. ``CHANNELS`` must be equal at both ends.

Pins and layers
===============

.. csv-table::
   :header: "Edge", "Ports", "Budget (in, out)", "Driver, load"
   :widths: 12, 40, 22, 26

   "south", "``phy_tx_flit``, ``phy_rx_flit`` (PHY lane order, west to east), ``lclk``, ``lrst_n``", "310 ps, 310 ps", "BUFx2, 4 fF"
   "north", "``core_tx_*``, ``core_rx_*``", "445 ps, 445 ps", "BUFx2, 15 fF"
   "east, north half", "``reg_*``, ``rclk``, ``rrst_n``", "2.0 ns, 2.0 ns", "BUFx2, 8 fF"
   "east, north half", "``scan_*``", "40% of the period", "BUFx2, 8 fF"

Every signal port except the clocks, resets, ``scan_en`` and ``scan_mode`` has a register at the
boundary. Signals route on M1 to M7. M8 and M9 carry the power mesh and are the supply pins, fed
from microbumps with VDD and VSS each on a 45 um grid, offset by half a pitch. The block takes 3%
static IR drop per rail from the bump feed points, split 1.5% above M7 and 1.5% below, and the
package and bumps are outside that budget. The macros draw 58 mW for IR analysis.

Scan has 16 chains, 0 to 14 on ``lclk`` and 15 on ``rclk``, stitched by placement. The chains
invert, because the ASAP7 scan flop has only a QN output. ``scan_en`` and ``scan_mode`` are not
registered, and they are timed in the shift mode.

Hand-off views
==============

The Makefile builds the hand-off views from the routed database. The set is GDS, a LEF abstract
with the pins and the M1 to M7 obstructions, Liberty models at the sign-off corners made from the
extracted timing, the routed Verilog netlist, SPEF, and the SDC of both modes (``func`` and
``shift``). A clock report gives insertion per flop group and per macro. The SRAM macros are
modelled at the typical corner only, so timing that rests on them is an estimate.
