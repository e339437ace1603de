Back-end bring-up on the earlier RTL
====================================

The clock tree, routing, ECO and finish stages were developed on the placed database of the RTL before the
link-start and packer changes (synthesized netlist of that RTL, 44,907 instances after placement). The
figures below come from that database and are not those of the final RTL. Timing figures from the flow are
at the slow corner for setup and the worse of both corners for hold, on estimated wires after the tree and
global route and on extracted wires after detailed route. Overflow counts the tracks over the global
router's adjusted capacity after repair; every such edge still had free tracks. DRC counts the router's
markers after the last detailed route.

.. csv-table:: Runs
   :header: "Run", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)", "Insertion SS (ps)", "Skew SS (ps)"

   "1", "clock tree", "", "", "-255", "", "", "", "676 (a macro)", "not measured"
   "2", "clock tree", "+21.4", "0", "+8.0", "", "", "14,796", "342.9", "90.3"
   "3", "detailed route", "+9.7", "0", "+8.4", "not read", "2,670", "14,884", "350.7", "78.4"
   "4", "finish", "+25.6", "0", "+6.8", "131", "0", "14,953", "350.8", "84.6"
   "5", "finish", "+33.4", "0", "+8.2", "122", "0", "15,093", "340.1", "65.0"
   "6", "finish", "+32.0", "0", "+10.3", "161", "0", "15,120", "340.0", "65.2"
   "7", "finish", "+29.3", "0", "+10.4", "134", "0", "15,111", "336.1", "63.6"

Run 1. The macro clock pins were hung straight on their always-enabled ICGx1 gates, which then drove
50 fF of macro clock pins. The clock reached ``u_rx_queues.lane[2].bank[0].store.macro/rclk`` at 676 ps
(slew 759 ps at the gate output), every macro input missed hold (worst -255 ps at ``wdata_in[18]``), and
hold repair stopped at its buffer limit (RSZ-0060). Each macro gate now drives a BUFx16f, and the gate is
moved up one level of its tap's tree after the tree is built, so that the macro clock is about one leaf stage
ahead of the flops.

Run 2. With SLVT tree buffers and no BUFx4 in the tree, insertion fell from 381 ps to 343 ps. Skew stayed at
90 ps because the eight tap trees differ in depth (gates at 213 ps under the emptiest tap and 244 ps under
the fullest). After the tree each tap now gets one SLVT buffer per 17 ps that it leads the latest tap by.

Run 3. Detailed routing left 2,670 markers, all but a few on M4 beside the pins of the R0-oriented queue
macros (``Metal Spacing`` between a pin's access wire and the macro's VDD and VSS pins, and
``Lef58EolKeepOut``). Those macros have their pins on M5 tracks, so the router dropped vias straight onto
the pins and the M4 enclosure reached into the 0.1 um gap beside the supply pins. The mirrored macros, whose
pins lie off track, were clean. An M5 blockage over each macro's pin edge (``flow/d2d_adapter/route.tcl``)
makes the router reach the pins along M4, and the next route had no marker.

Run 4. On extracted wires the latest flops were those of 39 packer gates whose 30 to 32 flops spread over
36 to 85 um, which the tree builder served with three leaf levels (``u_tx_packer.clockgate$_54``: gate at
291 ps, flops at 379 ps late). Gates are now copied wherever their flops span more than 30 um, and the
always-enabled groups keep the same span. The first ECO of this run also timed the routed design without
its extracted wires (``extract_parasitics`` without ``-for_timing``), saw a hold miss of -43.7 ps that was
not there, and resized 2,517 cells. The ECO now times on the extraction and repairs setup only where it
is missed.

Run 5. Insertion 340.1 ps and skew 65.0 ps at SS on extracted wires. Sign-off on this layout passed
placement, grid, macros, LVS, parasitics, corners and slack in both modes at all three corners (func SS
setup +39.4 ps, FF hold +7.9 ps, against +33.4 ps and +8.2 ps in the flow). Electrical failed on 25 inputs
that drove flops with no buffer (``core_tx_valid``, ``reg_addr``, ``reg_req``, ``reg_wdata``), and power and
IR could not run because the testbench, already at the new link-start rule, fails on the earlier netlist.
The clock stage now puts a BUFx2 at every input that reaches logic directly.

Run 6. The same flow with the port buffers (694 of them). The macro clocks range from 36.5 ps early to
0.5 ps late against the mean flop arrival at SS, so eight queue macros are not the planned 15 to 35 ps early.
Moving their gates up a further level overshot to 61 ps early and raised skew to 89.6 ps, and was dropped.
Sign-off on this layout passed placement, grid, LVS, macros, parasitics, corners, routing and slack, and
electrical failed on one port, ``scan_out[14]``, driven straight from the last flop of its chain, whose
output also feeds logic. The clock stage now moves such an output pin alone onto a buffer of its own.

Run 7. The same flow with that fix (697 port buffers). Insertion and skew are 336.1 ps and 63.6 ps at SS,
257.3 ps and 45.8 ps at TT, and 217.9 ps and 39.3 ps at FF. Sign-off's electrical and slack checks passed
on it (func SS setup +35.3 ps, FF hold +9.9 ps, shift SS setup +266 ps).

Hold buffers are 5.7% of the standard-cell area in run 6 (6,006 cells) and in run 7 (5,957 cells): 1,794 end at scan inputs, 821 at
flop data pins, 625 at macro inputs and the rest in chains. SLVT is 2.8% of the cells. The ECO pads about
1,500 endpoints that meet hold by less than the router's allowance for coupling, 1,072 buffers, with no hold
miss to mend.

Sign-off's DRC on the layout of run 6, with the macro cells left empty in the GDS, failed on one rule
beyond the kit's stock markers: ``V1.S.2`` (342 markers in 63 of the die's 312 windows, first at
(115.74, 18.53)). Every such marker is a router via beside a V1 shape inside an FAx1 cell (L and R flavours,
1,588 instances), which the cell's LEF does not show to the router. It is not mended yet. LVS passed, with
the SRAMs taken as black boxes by their LEF pins.
