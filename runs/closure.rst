Closure of the frozen design
============================

Run R1, the first routed layout of the frozen RTL, passed every sign-off check but the static IR
drop (sign-off runs S2 and S3). This record covers the closing changes to the back end and the
runs that judged them. The RTL stayed at the freeze (commit 738376e), and no limit or bump was
moved.

.. csv-table:: Runs of the closure
   :header: "Run", "Commit", "What changed", "Judged by"
   :widths: 6, 10, 50, 34

   "G1", "7bf13d9", "new supply grid (M7 every 5.4 um, two VSS straps for each VDD strap on M8 and M9), with the routing changes of commit 2e225d9", "sign-off ``--only power,ir`` and ``--only slack,clocks``, ``make ir-map``"
   "F1", "878a60d", "G1 with the SRAM clock hookup by measured arrival and the trunk held to M6 and M7", "whole sign-off (failed on one naming fault, below), ``make clock-report``, ``make handoff-check``"
   "R2", "fbf0a58", "F1 with the naming fault mended", "``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, sign-off run S4"

Static IR drop
--------------

The drop at each rail's worst point was split with ``make ir-map``, which repeats the grid analysis
of the finished layout at the instance powers of the last sign-off run and its feed points, and
dumps the drop of every layer on a 2 um grid. It gave the sign-off's worst drop to 0.1 mV on R1 and
to 0.2 mV on R2. The
upper mesh is the drop of the M8 node within 3 um of the worst pin, and the rest is the drop from M7
down to the pin:

.. csv-table::
   :header: "Rail", "Layout", "Worst point", "Total", "Upper mesh (budget 1.5%)", "M7 down (budget 1.5%)"
   :widths: 6, 8, 30, 10, 18, 18

   "VSS", "R1", "westmost queue SRAM", "3.74%", "2.82%", "0.93%"
   "VDD", "R1", "eastmost queue SRAM", "3.31%", "1.14%", "2.17%"
   "VSS", "R2", "westmost queue SRAM", "2.09%", "1.44%", "0.64%"
   "VDD", "R2", "eastmost queue SRAM", "2.30%", "1.70%", "0.60%"

The two rails missed for different reasons. VSS has ten bumps over the core against fifteen for
VDD, and the west end of the queue row is about 40 um from the nearest one, so its current
crossed 40 um of M8 straps that held a quarter of the layer. On VDD, the eastmost queue SRAM had
no VDD strap on M7 above it, since M7 carried each net every 10.8 um and the SRAM is 8.4 um wide.
Its 13 mA ran up to 10 um along the 0.288 um M6 straps to the next M7 strap, which cost 14 mV
between M7 and M6 alone. Each queue SRAM draws 9.2 mW in this analysis: 6.2 mW of Liberty power at
the workload and the specification's 3 mW on top.

Three grids were tried on the placement of R1 before one went to layout, each by rebuilding the
supply grid of the finished database and repeating the analysis:

.. csv-table::
   :header: "Grid", "VSS", "VDD"
   :widths: 60, 20, 20

   "R1 grid", "3.74%", "3.31%"
   "M7 every 5.4 um for each net, M8 and M9 as before", "3.11%", "1.85%"
   "as above, M8 and M9 straps 2.0 um wide, one of each net in 6.4 um", "2.57%", "1.64%"
   "as above, M8 and M9 straps 2.0 um wide, VSS VDD VSS in 9.6 um", "2.08%", "2.30%"

The last grid gives VSS two thirds of the upper mesh and was kept. The straps are at the layers'
widest 2 um and 1.2 um apart, which the wide-metal spacing needs. M7 now holds 20% supply metal
against 10%. The sign-off of G1 read VSS 2.06% and VDD 2.29%::

    PASS  ir   drop/VDD: 2.2936 % (at most 3), 16.1 mV at u_rx_queues.lane[3].bank[3].store.macro (231.412, 66.624)
               drop/VSS: 2.06 % (at most 3), 14.4 mV at u_rx_queues.lane[0].bank[0].store.macro (8.932, 66.24)

The VDD upper mesh now takes 1.70%, above the plan's 1.5% share, because its metal went to VSS;
its lower part takes 0.60%, so the rail stays within 3%. The maps of M1 on R2,
written by ``make ir-map`` in sign-off run S4, are ``runs/d2d_adapter_ir_VSS.png`` and
``runs/d2d_adapter_ir_VDD.png``. G1 gave the same split to 0.1 mV. The analysis holds only with
the block on the chip's bump grid at the phase that the integration notes give.

Global-route overflow
---------------------

R1 ended global routing 141 tracks over the adjusted capacity. Every overflowing edge was
horizontal, over the inner queue SRAMs of lanes 1 and 2, where M6 is the only horizontal layer
and 200 to 220 nets cross each SRAM against about 100 over the outer ones, and in the rows between
the replay row and the queue row, which placement had filled with replay flops, clock gates and
their buffers. A soft placement blockage keeps that gap a routing channel (commit 2e225d9), which
halved the first route's overflow. R2 ends global routing 24 tracks over (48 after the first route), one track on each
edge, with raw tracks free on all of them, and detailed routing ends with no marker.

The rest was traced from the route guides. Lane 3's write registers had been placed inside lane 2
and lane 0's inside lane 1, and their data and address nets crossed the neighbouring SRAMs on M6 at
the pin rows. The larger part cannot be placed away: each write-data net reaches both channels of
its lane at the same pin row, and the synthesized bank mux pairs banks 0 and 2 and banks 1 and 3,
so each of its gates takes one input from each channel. About 150 of the 180 to 220 nets that
cross an inner SRAM do so for these reasons, where M6 has 2 to 6 free tracks per gcell between its
supply straps. Three placements were tried on G1 to stage 9:

.. csv-table::
   :header: "Trial", "Overflow at the end of global route", "Setup at global route (ps)"
   :widths: 60, 20, 20

   "G1 as committed", "30", "+90.1"
   "each lane's 75 write registers in a strip of its own lane under the replay keep-out, and the queue row 2.5 um higher", "13", "+52.9 (ECO +68.5)"
   "as above for the outer lanes only, half-height strips", "14", "+32"
   "a 40% density cap over the queue channels", "11", "+27.3"

None reached zero, and each cost 20 to 63 ps of setup, so none was taken. In a quick check without
the clock tree, the overflow ranged from 14 to 55 edges over placement seeds of one netlist, so
differences below about 10 mean little. Clearing it at its cause needs a bank mux that keeps each
channel's data on its own side, or another macro arrangement, which the frozen RTL and outline rule
out. It is left open.

Timing in the flow, per mode
----------------------------

The flow timed one mode with ``scan_en`` free, so its last report showed misses of up to 4.2 ps
on ``scan_en`` paths that the sign-off does not time. Global route and the ECO now define a scene
for each mode and corner, read each mode's own constraints, repair on all four, and write one
report per mode (``11_eco_timing_func.txt``, ``11_eco_timing_shift.txt``). The figures of R2:

.. csv-table:: Flow after the ECO and sign-off run S4, R2 (ps)
   :header: "Mode", "Check", "Corner", "Flow", "Sign-off"
   :widths: 12, 14, 10, 12, 12

   "func", "setup", "SS", "+70.2", "+72.8"
   "func", "hold", "SS", "+31.7", "+30.8"
   "func", "hold", "FF", "+9.7", "+9.3"
   "shift", "setup", "SS", "+281.0", "+287.9"
   "shift", "hold", "FF", "+9.7", "+9.3"

The total negative slack is 0 in both modes in the flow and in the sign-off.

The flow's setup slack is 3 to 7 ps below the sign-off's on R2, and was 9 to 16 ps below it on
R1. With the sign-off's SPEF read into the
flow session, R1 gave 90.6, 305.7 and 31.6 ps against the sign-off's 90.7, 306.1 and 31.6 ps, so
the gap is the router's own extraction, and it errs on the safe side. Hold on port paths can
differ by a few picoseconds because the flow, with both corners in one session, refers every port
budget to one register, where the sign-off picks one per corner.

SRAM clock arrival
------------------

The specification puts the 37 SRAM clock pins 15 to 35 ps before the mean flop arrival at SS. The
hookup of R1 moved each macro's gate one level up its tap's tree. That saves about one leaf
buffer, but the gate, its drive buffer and a wire of 20 to 35 um to the tap's root give much of it
back, and the gain depends on the tap's depth, so it cannot land in a 20 ps window. Measured with
the report's present grouping, the pins of R1 were 5.4 to 26.9 ps early. (R1's record gave 36 ps
early to 0.5 ps late, from a report that counted the macro pins among the flops.) Each gate now
hangs on a clock net within 40 um through one to three buffers, chosen by estimate, measured and
chosen again for up to eight rounds, aiming at 25 ps early.

.. csv-table:: SRAM clock pins before the mean flop arrival (ps), ``make clock-report``
   :header: "Corner", "R1", "R2"
   :widths: 20, 40, 40

   "SS", "5.4 to 26.9", "16.4 to 34.3"
   "TT", "5.6 to 20.4", "13.9 to 26.0"
   "FF", "6.2 to 17.9", "12.6 to 21.6"

The pins of every SRAM are now inside the specified window at SS, and ``make clock-report`` fails
when one leaves it. The window's edge is close on one replay SRAM (34.3 ps) because a buffer stage
is about 14 ps and the choice is made on placement-stage estimates, which moved by up to 3 ps by
sign-off in the trials. The early clock cost no SRAM hold: the worst SRAM input hold at FF, on
extracted wires, went from 11.7 to 16.7 ps in the trial layouts.

Clock trunk layers
------------------

The router holds its clock layer range on clock nets that drive no register, gate or macro pin.
With the range at M6 to M7 (it was M4 to M7), the trunk and H-tree nets of F1 lie 71% on M6 and 29%
on M7, with no more than 0.5 um on M2 to M5 for any of them, which is the via stacks at buffer
pins. Nets into flops, gates and macros keep the signal layers. About 1,200 short nets that feed
only buffers moved to M6 and M7 as well.

Sign-off of R2
--------------

R2 was built and judged from a clean checkout of commit fbf0a58 by ``make signoff
SIGNOFF_FLAGS=--record``. The sign-off command passed every check that applies::

    PASS  ir           drop/VDD: 2.296 % (at most 3), 16.1 mV at u_rx_queues.lane[3].bank[3].store.macro (231.412, 66.624)
                       drop/VSS: 2.0627 % (at most 3), 14.4 mV at u_rx_queues.lane[0].bank[0].store.macro (8.932, 66.24)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS d2d_adapter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts in the same run passed: the clock report, SLVT share, hold-buffer area,
scan shift through all 16 chains of the routed netlist, the four-state reset check and the
floorplan checks. The first whole sign-off of F1 had failed ``rtl``, ``structure``, ``crossings``,
``equiv``, ``gatesim``, ``power``, ``ir`` and ``parasitics`` on one fault: the new SRAM clock
buffers gave their output nets their own names, and a net and a cell of one name stop the netlist
readers and the parasitics annotation. The nets were renamed (commit fbf0a58).

On the same checkout and layout, ``signoff run signoff/d2d_adapter.toml --release`` applied the
release bars, and its record check compared the main figures with runs/signoff.csv::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

.. csv-table:: R1 (sign-off runs S2 and S3) against R2 (sign-off run S4)
   :header: "Figure", "Limit", "R1", "R2"
   :widths: 40, 20, 20, 20

   "static IR drop, VSS", "at most 3%", "3.74%", "2.06%"
   "static IR drop, VDD", "at most 3%", "3.31%", "2.30%"
   "setup slack, func, SS", "not negative", "+90.7 ps", "+72.8 ps"
   "setup slack, shift, SS", "not negative", "+306.1 ps", "+287.9 ps"
   "hold slack, both modes, SS", "not negative", "+31.6 ps", "+30.8 ps"
   "hold slack, both modes, FF", "not negative", "+10.1 ps", "+9.3 ps"
   "clock insertion, SS / TT / FF", "at most 350 ps at SS", "344.1 / 264.4 / 222.2 ps", "335.4 / 257.3 / 215.7 ps"
   "clock skew, SS / TT / FF", "at most 80 ps at SS", "63.2 / 46.7 / 38.9 ps", "65.6 / 49.5 / 40.9 ps"
   "SRAM clock pins before the flop mean, SS", "15 to 35 ps", "5.4 to 26.9 ps", "16.4 to 34.3 ps"
   "hold buffers, share of standard-cell area", "at most 10%", "5.17%", "4.75%"
   "SLVT share of cells", "at most 28%", "2.42%", "2.62%"
   "global-route overflow, end of stage", "", "141", "24"
   "router markers after detailed routing", "none", "0", "0"
   "power at TT, workload", "", "212.5 mW", "213.2 mW"
   "utilization after routing", "", "58%", "58%"

Worst paths of R2
-----------------

From ``make worst-paths`` on sign-off run S4 (slack in ps). The five worst hold paths at FF are
the same in both modes::

    func setup SS
      u_rx_link.flit_terms[170]$_DFF_P_/QN            u_rx_link.unacked[6]$_DFF_P_/D                            72.8
      u_tx_link.own_start_acked$_SDFFE_PP0P_/QN       u_tx_packer.u_credits.channel[12].used.xon$_DFF_P_/D       87.1
      u_reg_port.u_file.seq_event$_SDFF_PP0_/QN       u_reg_port.u_file.u_seq_errors.count[14]$_SDFF_PP0_/D      96.5
      u_rx_link.flit_terms[170]$_DFF_P_/QN            u_rx_link.clockgate$_2_copy2/ENA                           97.9
      u_rx_link.flit_terms[170]$_DFF_P_/QN            u_rx_link.clockgate$_2_copy3/ENA                           98.0
    func and shift hold FF
      u_rx_link.acc_data[48]$_DFF_P_/QN               u_rx_queues.flit_data[85]$_DFF_P_/SI                        9.3
      u_tx_packer.u_staging.in_data[176]$_DFF_P_/QN   u_tx_packer.u_staging.in_data[171]$_DFF_P_/SI              10.5
      u_rx_queues.write_data[0][48]$_DFF_P_/QN        u_tx_link.spare_flit[146]$_DFFE_PP_/SI                     10.8
      u_tx_packer.slot_word[33]$_DFFE_PP_/QN          u_tx_packer.u_slots.slot_data[3][35]$_DFFE_PP_/SI          10.8
      u_tx_packer.slot_data[255]$_DFFE_PP_/QN         u_tx_packer.slot_data[223]$_DFFE_PP_/SI                    10.8
    shift setup SS
      u_reg_port.held_addr[2]$_DFFE_PP_/QN            u_reg_port.u_file.read_data[2]$_DFFE_PP_/D                287.9
      u_reg_port.held_addr[0]$_DFFE_PP_/QN            u_reg_port.u_file.read_data[14]$_DFFE_PP_/D               314.1
      u_reg_port.held_addr[2]$_DFFE_PP_/QN            u_reg_port.u_file.read_data[4]$_DFFE_PP_/D                324.8
      u_reg_port.held_addr[0]$_DFFE_PP_/QN            u_reg_port.u_file.read_data[8]$_DFFE_PP_/D                328.5
      u_reg_port.held_addr[0]$_DFFE_PP_/QN            u_reg_port.u_file.read_data[12]$_DFFE_PP_/D               345.7

The worst hold paths are scan paths between neighbouring flops of a chain, and the worst
functional setup path is the receive link's outstanding count.

Not checked
-----------

* The switch of ``scan_en`` between shift and capture is not timed: both modes hold it by case
  analysis.
* The SRAM timing and power views are typical only, so slack, power and IR figures that touch the
  macros are estimates.
* The what-if grids above were analysed on R1's placement with the new grid drawn over it, not
  routed.
