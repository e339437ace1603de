================================
Bontebok-D2D integration notes
================================

``d2d_adapter`` is a flat ASAP7 hard macro, one of the eight die-to-die adapters of the switch
chiplet. Its south edge abuts the die-to-die PHY module and its north edge faces the switch core
across a routing channel. It carries one 320-bit flit per ``lclk`` cycle in each direction between
the PHY's 20 lanes and the core's segment ports, and it holds 21 SRAM macros. It is built with
``CHANNELS`` = 16, which must match the adapter at the far end of the link. The ports, the flit
format and the registers are specified in the Bontebok-D2D interface, and the function in the
Bontebok-D2D specification.

The views and figures in this document are those of run R2, the signed-off layout of release 1.0,
built from a clean checkout of commit fbf0a58 and judged by sign-off run S4 (SIGNOFF PASS), except
in sections Release 1.3, Release 1.2 and Release 1.1, which give what changed in the three ECOs and
their figures, and in sections Release 2.1 and Release 2.0. Release 2.1 is the layout to integrate.

Release 2.1
===========

Release 2.1 is a new layout of every layer with four faults of the 2.0 RTL mended. Nothing changes
at the boundary: the outline, the ports, the pin shapes and the pin order are those of 1.0 to 2.0
(frozen check of sign-off run S21), and the registers and the ID are those of 2.0. The placement,
the clock tree and the hold buffers are new, so the timing models, netlists, parasitics and GDS
must be taken afresh from ``make handoff-r2``, which ``make handoff-check-r2`` and ``make
r2-port-reference`` judged in S21 (5,188 arcs in the functional mode and 5,192 in the shift mode,
1,322 pins, at SS, TT and FF; ``lclk`` references within 0.07 ps of the mean). Insertion at SS is
338.6 ps and skew 65.0 ps, and the worst static IR drop is 2.40% on VDD and 2.22% on VSS. Output
ports whose driving cell stands more than 20 um from the pin, 141 in this layout (183 in 2.0), are
driven by a ``BUFx2_ASAP7_75t_R`` at the pin, as in 2.0.

At the pins a few things change for software and for the far end:

* An acknowledgment that reaches the adapter during a replay ends the replay of the flits that it
  frees within the replay loop, so new flits follow sooner after a replay that acknowledgments
  overtake.
* The first flits after a receive restart or a link exit carry the calendar of empty queues, XON
  for every channel below ``CHANNELS`` (XOFF at ``XOFF_THRESH`` 0), where 2.0 sent channels 0 to 3
  XOFF in the first flit.
* With ``XOFF_THRESH`` at or below ``XON_THRESH`` a channel whose occupancy lies between them shows
  XOFF steadily.
* ``REPLAY_TIME`` 0 acts as 1.

A 2.1 end links up with a far end of any release, as 2.0 does. For test, the scan chains hold
12,797 flops as in 2.0, but the chain order follows the new placement, so test patterns change.

Release 2.0
===========

Release 2.0 is a new layout of every layer. Nothing changes at the boundary: the outline (240.64 x
120.32 um), the ports, the pin shapes and the pin order are those of 1.0 to 1.3, as the sign-off's
frozen check against the 1.3 layout confirms (sign-off run S19), so the chiplet's floorplan, bumps
and routing channel stay as they are. The placement, the clock tree and the hold buffers are new,
so the timing models, netlists, parasitics and GDS must be taken afresh from ``make handoff-r2``,
which ``make handoff-check-r2`` and ``make r2-port-reference`` judged in S19 (5,188 arcs in the
functional mode and 5,192 in the shift mode, 1,322 pins, at SS, TT and FF; ``lclk`` references
within 0.04 ps of the mean). Insertion at SS is 341.1 ps and skew 67.8 ps, and the worst static IR
drop is 2.35% on VDD and 2.13% on VSS. 183 output ports whose driving cell stands more than 20 um
from the pin (97 of ``core_rx_data``, 32 of ``phy_tx_flit``, 22 of ``reg_rdata``, 16 of
``core_tx_xon``, 14 of ``scan_out``, ``core_tx_ready`` and ``reg_ack``) are driven by a
``BUFx2_ASAP7_75t_R`` at the pin, as the timing models give.

At the pins the link guard changes the bring-up. After a link exit the receiver ignores every flit
for ``LINK_GUARD`` cycles (register 0x2C, reset value 128), which must be at least twice the one-way
PHY and channel latency L. Software should write ``LINK_GUARD`` = 2L for its channel once after
power-on and after each register-domain reset; the value holds through link resets. At the reset
value on a channel with L below 58 cycles the bring-up waits for the far end's replay, up to one
``REPLAY_TIME`` longer, and ``REPLAYS`` reads 1 or more afterwards. The ID register reads 0xD2DA0200
+ ``CHANNELS``.

A 2.0 end links up with a far end of any release. It ignores stale far LINK STARTs after its own
resets, so the pair loses nothing when the 2.0 end is reset. A 1.x end reset within one round trip
with its session returning keeps the weakness of its release. Both dies should carry release 2.0.

For test, the 32 spare flip-flops sit on the link-domain scan chains, which hold 12,797 flops in
all, so test patterns change with the new chains. The spare cells (480 in 32 islands, named
``spare_NN_KIND_I``) have their inputs tied low and their outputs open, and an ECO takes the nearest
free one of a kind (specification, section Spare cells).

Release 1.3
===========

Release 1.3 is an ECO on the layout of release 1.2. Two scan flip-flops
(``u_tx_link.fetch_start`` and ``u_tx_link.replay_start_word``, ``SDFHx1_ASAP7_75t_R``) and 45
gates were added in free space beside the cells they join, 100 nets were routed again, and no
cell of 1.2 moved or changed its master. The outline, the pins and their order and the placement of
every 1.2 cell are unchanged, and the clock tree gained only the two new sinks, on the leaf of the
always-enabled gate that clocks ``replay_valid``, as the sign-off's frozen check confirms (sign-off run S12).
The floorplan, pin, clock, bump and power sections below therefore hold for 1.3 as written. The
views of 1.3 come from ``make handoff-link`` and are judged by ``make handoff-check-link`` and
``make port-reference-link``.

At the pins the LINK START word now carries the far stream number in bits 31:24 (interface, Control
words), and a far LINK START that names another local stream is ignored (specification, Link start).
Mixed releases link up, since an adapter of 1.0 to 1.2 sends 0 there and ignores the field, but a
pair with an adapter of an earlier release keeps the weakness of that release. Both dies of the
chiplet should carry the same release. No register, port or timing budget changed.

A register-domain reset of one end on a running link costs this in each release:

.. csv-table::
   :header: "Release", "What the reset can cost"
   :widths: 14, 86

   "1.0, 1.1", "The next link exit restarts the session at 1. If that end's first LINK START is lost and the far end replays a LINK START made for the old session (after a lost acknowledgment, or with ``REPLAY_TIME`` below the round trip), a segment taken after the new stream opens can be lost with no error counted, the new stream can stay closed until the next link reset, or a segment can be dropped at a full far queue. Session 1 is also reused at the first link reset alone after every power-on that releases both pins together."
   "1.2", "As 1.0 and 1.1, without the reuse after power-on."
   "1.3", "The reset end ignores the replayed far LINK START. When its own first LINK START is lost, the bring-up waits for its replay timer (``REPLAY_TIME``, 256 cycles at reset). Data can still be lost when the end passes through two link resets within one round trip and its session returns to an earlier value (specification, Link start)."

Users of 1.0 to 1.2 can keep ``REPLAY_TIME`` at its reset value or above the round trip, so that a
far LINK START is replayed only after a lost acknowledgment, and can reset the link domain of the
far adapter as well when one die's register domain is reset on a running link, releasing the far
``lrst_n`` after the near ``rrst_n``, so that no far LINK START made for the old session is left
to replay. After such a reset ``CRC_ERRORS`` shows whether a flit was lost on the wire, which the
loss needs.

For test, the two new flip-flops are flops 578 and 579 of scan chain 8, behind ``replay_valid``, so
chain 8 holds 847 flops and the block 12,745. Test patterns for chain 8 must be two bits longer than
those of 1.2. Release 1.3 is signed off by sign-off run S12 (SIGNOFF PASS, release notes, Release
1.3). In that run ``make handoff-check-link`` compared the 1.3 views with the flat layout on 5,188
arcs in the functional mode and 5,192 in the shift mode and the 1,322 signal pins of the abstract at
SS, TT and FF and passed, and ``make port-reference-link`` found the ``lclk`` reference of the stage
and of every hand-off file within 0.05 ps of the corner's mean.

Release 1.2
===========

Release 1.2 is an ECO on the layout of release 1.1. One scan flip-flop (``SDFHx1_ASAP7_75t_R``,
``u_reg_port.u_file.left_reset``) and one gate (``OAI211xp5_ASAP7_75t_R``) were added in free
space, and ten nets were routed again, one of them the clock leaf of an always-enabled clock gate
that takes the new flip-flop. The outline, the pins and their order and the placement of every 1.1
cell are unchanged, and the clock tree gained only that sink, as the sign-off's frozen check
confirms, so the floorplan, pin, clock, bump and power sections below hold for 1.2 as written. The
views of 1.2 come from ``make handoff-session`` and are judged by ``make handoff-check-session`` and
``make port-reference``.

For software, the local session in STATUS (0x28, bits 15:8) after a link-domain reset follows the
table in the Bontebok-D2D interface, section Registers. After a power-on that releases ``lrst_n``
and ``rrst_n`` together, the first exit gives session 1 and the next link-domain reset alone gives
2 in release 1.2, where 1.0 and 1.1 give 1 again and step to 2 only at the reset after that. A
register-domain reset alone on a running link leaves the session unchanged in every release, and
the next link-domain exit gives 1. ``rrst_n`` must rise no later than one ``lclk`` period after
``lrst_n`` to count as released with it. No other register, port or timing of the interface
changed.

For test, the new flip-flop is the 166th flop of scan chain 8, behind ``session_restart``, so
chain 8 holds 845 flops and the block 12,743. Test patterns for chain 8 must be one bit longer
than those of 1.0 and 1.1.

The standalone constraints of each corner name as reference of the port budgets the register clock
pin nearest that corner's mean clock arrival, chosen with the corner's parasitics, as in 1.0 and
1.1. ``make port-reference`` found the ``lclk`` pins of the 1.2 files within 0.04 ps of the mean at
SS, TT and FF on the flow's extraction (sign-off run S6). The sign-off's own extraction differs by
up to 1.8 ps per pin at FF, and on the 1.1 layout such pins lay -0.24, +0.54 and +0.45 ps from its
mean. ``rclk`` keeps ``reg_rdata[11]``, 14.1, 9.9 and 7.6 ps after its mean, since no ``rclk``
register lies nearer. ``make handoff-check-session`` compared the 1.2 views with the flat layout on
5,188 arcs in the functional mode and 5,192 in the shift mode and the 1,322 signal pins of the
abstract at SS, TT and FF, and passed with the models at most 0.90 ps optimistic and 4.62 ps
pessimistic and the standalone constraints agreeing to 0.000 ps (run S6).

Release 1.1
===========

Release 1.1 is an ECO on the layout of release 1.0. One cell (``AND2x2_ASAP7_75t_R``) was added in
free space and four nets were routed again. The outline, the pins and their order, the placement of
every 1.0 cell and the clock tree are unchanged, and the sign-off's frozen check confirms it, so the
floorplan, pin, clock, bump and power sections below hold for 1.1 as written. The views of 1.1 come
from ``make handoff-eco`` and are judged by ``make handoff-check-eco``.

For software, ``LINK_RESTARTS`` (0x58) counts a receive restart only when the receiver was in RUN
before the flit that caused it. It reads 0 after a clean bring-up from either reset or both, adds
one for each loss of a running link (a far-end link reset, for example) and nothing for a duplicate
LINK START, and is cleared by a link-domain reset. In release 1.0 it also counted the bindings of
every bring-up. No other register, port or timing of the interface changed.

For test, the shift constraints time ``scan_en`` as an input on ``lclk`` with the shift budget of 0
to 2,000 ps, at every SE pin and clock-gate test enable of both clocks, in place of holding it at 1.
The tester must therefore switch ``scan_en`` between 0 and 2,000 ps after the shift clock edge at
the block's reference point, and pulse ``lclk`` and ``rclk`` in the same shift cycle. The shift
timing models now carry ``scan_en`` setup and hold arcs. The crossing bounds between ``lclk`` and
``rclk`` in the shift constraints start at the registers of each clock. The functional constraints
are unchanged and still hold ``scan_en`` at 0.

Inside the block ``scan_en`` reaches 13,886 SE pins and clock-gate test enables through a tree of
3,176 buffers and inverters, 16 cells deep, arriving 64.8 to 367.7 ps after the pin at SS and 34.4
to 213.6 ps at FF. Its worst shift slack is +2,480.9 ps for setup at SS and +50.8 ps for hold at FF
(``make scan-enable`` on the ECO layout of sign-off run S5). Every other figure of this document is
unchanged by the ECO in run S5. ``make handoff-check-eco`` compared the views of 1.1 with the flat
ECO layout as section Hand-off views describes, on 5,188 arcs in the functional mode and 5,192 in the
shift mode, and passed with the models at most 0.90 ps optimistic and 4.62 ps pessimistic.

Outline and layers
==================

.. csv-table::
   :header: "Item", "Value"
   :widths: 24, 76

   "die", "240.64 x 120.32 um (28,954 um2), origin at the south-west corner"
   "core", "232 x 116 um, from (4.32, 2.16) to (236.32, 118.16) um"
   "orientation", "R0, with the PHY on the south edge and the core on the north edge"
   "signal routing", "M1 to M7"
   "supply", "M8 and M9, VDD and VSS over the whole core"
   "signal pins", "M5 on the south and north edges, M4 on the east edge"

The abstract is a block of the die size with 1,322 signal pins and the two supply pins. Each signal
pin is a 0.024 x 0.084 um shape that reaches the die edge. VDD and VSS are the vertical M9 straps
and the horizontal M8 straps of the block's grid, 2 um wide, in the order VSS, VDD, VSS in each
9.6 um, which span the core. The obstruction covers the whole outline on M1 to M9 and on the threshold-voltage
implant layers. The chip therefore routes nothing over the block and reaches it only at its pins.

The pin order, the edges and the bump phase below hold for R0 only. A mirrored placement reverses
the PHY lane order and moves the block off the bump grid that its IR analysis assumes.

Pins
====

The block has 642 signal pins on the south edge, 569 on the north edge and 111 at the north end of
the east edge. Positions are pin centres in um from the die origin. The floorplan script sets them,
and the positions below were read from the finished layout of run R1. The pins did not move in run R2.

South edge
----------

``lclk`` is at x = 5.10 um and ``lrst_n`` at 6.11 um, in the first 3 um of the core. The 20 PHY
lanes share the rest of the edge from 7.32 to 236.32 um, 11.45 um each, in lane order from west to
east. Lane l carries bits 16l to 16l+15 of ``phy_tx_flit`` and ``phy_rx_flit``, interleaved bit by
bit (``phy_tx_flit[16l]``, ``phy_rx_flit[16l]``, ``phy_tx_flit[16l+1]`` and so on), which gives 32
pins about 0.36 um apart on the M5 tracks. Lanes 0 to 15 carry the data field and lanes 16 to 19
the sideband (Bontebok-D2D interface, section Flit format).

.. csv-table::
   :header: "Lane", "Flit bits", "Lane span (um)", "First pin, ``phy_tx_flit[16l]`` (um)", "Last pin, ``phy_rx_flit[16l+15]`` (um)"
   :widths: 8, 14, 22, 28, 28

   "0", "15:0", "7.32 to 18.77", "7.500", "18.588"
   "1", "31:16", "18.77 to 30.22", "18.972", "30.060"
   "2", "47:32", "30.22 to 41.67", "30.396", "41.484"
   "3", "63:48", "41.67 to 53.12", "41.868", "52.956"
   "4", "79:64", "53.12 to 64.57", "53.292", "64.380"
   "5", "95:80", "64.57 to 76.02", "64.764", "75.852"
   "6", "111:96", "76.02 to 87.47", "76.188", "87.276"
   "7", "127:112", "87.47 to 98.92", "87.660", "98.748"
   "8", "143:128", "98.92 to 110.37", "99.084", "110.172"
   "9", "159:144", "110.37 to 121.82", "110.556", "121.644"
   "10", "175:160", "121.82 to 133.27", "121.980", "133.068"
   "11", "191:176", "133.27 to 144.72", "133.452", "144.540"
   "12", "207:192", "144.72 to 156.17", "144.876", "155.964"
   "13", "223:208", "156.17 to 167.62", "156.348", "167.436"
   "14", "239:224", "167.62 to 179.07", "167.772", "178.860"
   "15", "255:240", "179.07 to 190.52", "179.244", "190.332"
   "16", "271:256", "190.52 to 201.97", "190.668", "201.756"
   "17", "287:272", "201.97 to 213.42", "202.140", "213.228"
   "18", "303:288", "213.42 to 224.87", "213.564", "224.652"
   "19", "319:304", "224.87 to 236.32", "225.036", "236.124"

North edge
----------

The north pins run from 4.32 to 236.32 um at about 0.41 um. The data words stand over their queue
lanes, words 0 and 1 to the west and words 2 and 3 to the east, with the controls between them.
Transmit and receive data bits are interleaved as on the south edge, bit by bit in ascending order.

.. csv-table::
   :header: "Group, west to east", "Pins", "Order", "First and last pin (um)"
   :widths: 20, 8, 52, 20

   "data words 0 and 1", "256", "``core_tx_data[0]``, ``core_rx_data[0]`` up to ``core_tx_data[127]``, ``core_rx_data[127]``", "4.524, 108.492"
   "transmit controls", "29", "``core_tx_valid``, ``core_tx_ready``, ``core_tx_start``, ``core_tx_end``, ``core_tx_channel[0:3]``, ``core_tx_bytes[0:4]``, ``core_tx_xon[0:15]``", "108.876, 120.300"
   "receive controls", "28", "``core_rx_valid``, ``core_rx_start``, ``core_rx_end``, ``core_rx_channel[0:3]``, ``core_rx_bytes[0:4]``, ``core_rx_ready[0:15]``", "120.732, 131.724"
   "data words 2 and 3", "256", "``core_tx_data[128]``, ``core_rx_data[128]`` up to ``core_tx_data[255]``, ``core_rx_data[255]``", "132.156, 236.124"

East edge
---------

The east pins run south from y = 116.99 um on M4 at 0.288 um.

.. csv-table::
   :header: "Group, north to south", "Pins", "First and last pin, y (um)"
   :widths: 56, 10, 34

   "``rclk``, ``rrst_n``", "2", "116.988, 116.700"
   "``reg_req``, ``reg_write``, ``reg_addr[0:7]``, ``reg_wdata[0:31]``", "42", "116.412, 104.604"
   "``reg_ack``, ``reg_rdata[0:31]``", "33", "104.316, 95.100"
   "``scan_en``, ``scan_mode``", "2", "94.812, 94.524"
   "``scan_in[c]``, ``scan_out[c]`` for c = 0 to 15", "32", "94.236, 85.308"

Port timing
===========

Every signal port on ``lclk`` or ``rclk`` has a register at the boundary (Bontebok-D2D interface,
section Ports). Its budget counts from the mean arrival of its clock at the block's registers, at
each corner. The hand-off constraints resolve that mean to the register clock pin nearest it at
each corner and name that pin as the reference of the boundary delays.

.. csv-table:: Reference arrival from the clock pin (sign-off run S4)
   :header: "Clock", "SS (ps)", "TT (ps)", "FF (ps)", "Reference pin in the hand-off constraints"
   :widths: 10, 10, 10, 10, 60

   "``lclk``", "303.8", "234.4", "197.4", "a link, queue or packer flop within 0.04 ps of the mean on the flow's extraction, one for each corner"
   "``rclk``", "126.3", "94.8", "78.1", "the ``reg_rdata[11]`` register, 14.1, 9.9 and 7.6 ps after the mean"

.. csv-table:: Port constraints in the functional mode
   :header: "Ports", "Clock", "Input delay, min and max (ps)", "Output delay, min and max (ps)", "Output load (fF)"
   :widths: 40, 8, 18, 18, 16

   "``phy_rx_flit`` in, ``phy_tx_flit`` out", "lclk", "0, 310", "0, 310", "4"
   "``core_tx_valid``, ``core_tx_data``, ``core_tx_channel``, ``core_tx_start``, ``core_tx_end``, ``core_tx_bytes``, ``core_rx_ready`` in, ``core_tx_ready``, ``core_tx_xon``, ``core_rx_valid``, ``core_rx_data``, ``core_rx_channel``, ``core_rx_start``, ``core_rx_end``, ``core_rx_bytes`` out", "lclk", "0, 445", "0, 445", "15"
   "``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out", "rclk", "0, 2000", "0, 2000", "8"
   "``scan_in[14:0]`` in, ``scan_out[14:0]`` out", "lclk", "0, 355.6", "0, 355.6", "8"
   "``scan_in[15]`` in, ``scan_out[15]`` out", "rclk", "0, 1600", "0, 1600", "8"

Each input is driven by ``BUFx2_ASAP7_75t_R`` in the block's constraints. ``scan_en`` and
``scan_mode`` are held at 0 in the functional mode. ``lrst_n`` and ``rrst_n`` are asynchronous.
Inside the block the wire from each to the first stage of its synchronizer is bounded at one link
period (888.8 ps) and has no hold check. In the shift mode both clocks run at 5.0 ns (200 MHz),
``scan_mode`` is held at 1 (``scan_en`` too in release 1.0), and the other signal ports, apart from
the resets, have input and output delays of 0 and 2,000 ps with an output load of 8 fF.

The edge at the reference pin is the time origin of the budgets. The chip's clock at the PHY's
interface registers and at the core's port registers must therefore be balanced to the ``lclk``
pin plus the block's mean insertion (section Clocks), and any skew against that point is taken
from the budgets. For an input, the chip's path from its launching edge to the pin must take at
least 0 and at most the input delay. For an output, the block has the value at the pin by the
period less the output delay, and the minimum output delay of 0 means that the chip's capturing
register may need no more hold time than its own wire delay covers. The block's checks hold 25 ps
of setup and 8 ps of hold uncertainty on top of these figures.

.. csv-table:: What the chip must meet
   :header: "Interface", "Chip path to an input pin (ps)", "Block output at the pin, after the edge (ps)", "Left to the chip for wire and capture setup (ps)"
   :widths: 28, 24, 24, 24

   "PHY, functional", "0 to 310", "578.8", "310"
   "core, functional", "0 to 445", "443.8", "445"
   "register port, functional", "0 to 2,000", "2,000", "2,000"
   "scan chains 0 to 14, functional", "0 to 355.6", "533.2", "355.6"
   "scan chain 15, functional", "0 to 1,600", "2,400", "1,600"
   "every port, shift", "0 to 2,000", "3,000", "2,000"

Clocks
======

.. csv-table::
   :header: "Clock", "Functional", "Shift", "Pin"
   :widths: 10, 26, 14, 50

   "``lclk``", "0.8888 ns (1.125 GHz)", "5.0 ns", "south edge at x = 5.10 um, M5"
   "``rclk``", "4.0 ns (250 MHz)", "5.0 ns", "east edge at y = 116.99 um, M4"

``lclk`` is the PHY's word clock, its 18 GT/s lanes divided by 16, and enters at the south-west
corner beside the PHY's clock lane. ``rclk`` is asynchronous to it. All crossings between the two
clocks are inside the block: the four-phase handshake of the register port, whose request and
acknowledge pass two-stage synchronizers while address and data are held, the two reset
synchronizers and the session restart request. The chip needs no phase relation between the
clocks and should time them as asynchronous.

The table below gives the clock arrival from each clock pin to the register clock pins, midway
between early and late with 5% OCV, on the extracted parasitics of run R2 (``make clock-report`` in
``make signoff``).
The SRAM clock pins are given as offsets from the mean ``lclk`` flop arrival. The hand-off clock
report also lists each unit and each of the 37 SRAM clock pins.

.. csv-table:: Clock arrival in ps, run R2
   :header: "Group", "Pins", "SS", "TT", "FF"
   :widths: 46, 9, 15, 15, 15

   "``lclk`` flops, mean (min to max at SS: 287.0 to 335.4)", "12,660", "304.2", "233.9", "196.4"
   "``phy_tx_flit`` registers, mean", "320", "300.1", "231.2", "194.6"
   "``phy_rx_flit`` registers, mean", "320", "299.5", "230.6", "193.9"
   "core input registers, mean", "284", "301.8", "232.9", "196.4"
   "core output registers, mean", "285", "301.9", "232.2", "195.1"
   "SRAM clock pins, offset from the flop mean", "37", "-34.3 to -16.4", "-26.0 to -13.9", "-21.6 to -12.6"
   "``lclk`` insertion, latest flop or SRAM pin", "", "335.4", "257.3", "215.7"
   "``lclk`` skew over flops and SRAM pins", "", "65.6", "49.5", "40.9"
   "``rclk`` flops, mean", "82", "126.6", "94.9", "78.0"

The block's limits are an insertion of at most 350 ps and a skew of at most 80 ps at SS, from the
``lclk`` pin to any flop or SRAM clock pin (Bontebok-D2D specification, section Clocks). The mean
flop arrival in this report (304.2 ps at SS) is within 0.5 ps of the sign-off's reference arrival
of section Port timing. It falls by more than 100 ps from SS to FF, so a balancing delay in the
chip must track the corners, or the difference is taken from the 310 ps and 445 ps budgets. The
timing models carry the block's insertion as clock-tree arcs of ``lclk`` and ``rclk`` and include
it in each port arc. Chip timing with the models therefore needs no latency figure from this
table.

Resets
======

``lrst_n`` resets the link domain and ``rrst_n`` the register domain. Both are active low and
asynchronous at the pins. Each is synchronized inside by a two-stage synchronizer on its own clock,
and the chip can assert and release them at any time. Both are asserted at power-up and can be
released in either order.

.. csv-table::
   :header: "Reset", "Minimum low time", "Clocks during the reset"
   :widths: 16, 34, 50

   "``lrst_n``", "16 ``lclk`` cycles (14.2 ns)", "``lclk`` and ``rclk`` running"
   "``rrst_n``", "4 ``rclk`` cycles (16 ns)", "``lclk`` and ``rclk`` running"

The link resets of the two ends of a link come from separate dies and need not overlap. While
``lrst_n`` is low the block sends a valid idle flit to the PHY and holds ``core_tx_ready``,
``core_tx_xon`` and ``core_rx_valid`` low. An ``rrst_n`` alone leaves a running link untouched.
The port behaviour in and after each reset is given in the Bontebok-D2D interface, section Reset
behaviour, and the derivation of the lengths in the Bontebok-D2D specification, section Resets.

Scan
====

The block has 16 scan chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 are on
``lclk`` and hold 843 to 845 flops each, and chain 15 is on ``rclk`` and holds its 82 flops (run
R2). All 12,742 flops are on the chains. The chains invert, because the ASAP7 scan flop has only
a QN output. ``scan_en`` is the shift enable and the test enable of every clock gate, and it drives
a buffer tree from the pin with no boundary register. ``scan_mode`` reaches no cell in this
netlist. Shift runs at 200 MHz on both clocks.

Supplies and power
==================

The block has one supply, VDD and VSS, at 0.7 V nominal, with no power domain, level shifter or
power switch.

.. csv-table::
   :header: "Corner", "VDD", "Temperature", "Used for"
   :widths: 12, 12, 16, 60

   "SS", "0.63 V", "100 C", "setup and hold"
   "TT", "0.70 V", "25 C", "power and static IR drop"
   "FF", "0.77 V", "0 C", "setup and hold"

Power
-----

Power at TT is computed on the routed netlist with extracted parasitics and the activity of the
testbench's workload run (every channel in both directions, 1 KiB packets, 256-byte bursts, the
core draining every cycle), 10.4 us of it. The activity comes from a simulation without cell
delays and leaves out glitch power. For IR analysis the sign-off adds the specification's 3 mW
per two-port macro and 2 mW per single-port macro to each macro's Liberty power, 58 mW in all, and
the total below includes them. The SRAM Liberty views are typical-only, and the macro figures are
therefore estimates.

.. csv-table:: Power at TT, functional mode, sign-off run S4
   :header: "Part", "Power (mW)"
   :widths: 70, 30

   "total", "213.2"
   "SRAM macros, Liberty power at the workload activity", "114.8"
   "SRAM macros, added for IR analysis (16 x 3 mW and 5 x 2 mW)", "58.0"
   "SRAM macros in all", "172.8"
   "clock network", "13.6"
   "sequential cells", "15.3"
   "combinational cells", "11.6"

Of the 155.2 mW that the Liberty views give, 137.0 mW is internal power, 15.4 mW switching power
and 2.8 mW leakage. The total draws 305 mA at 0.7 V, and VDD and VSS carry the same current.

Bumps
-----

The supply enters through microbumps with 16 um pads, VDD and VSS each on a 45 um grid. The chip
must place the block in R0 on its bump grid in the phase below, because the IR figures hold only
for it.

.. csv-table::
   :header: "Rail", "Bump centres from the die origin (um)", "From the core origin (um)", "Bumps over the core"
   :widths: 10, 34, 34, 22

   "VDD", "(26.82 + 45i, 24.66 + 45j)", "(22.5 + 45i, 22.5 + 45j)", "15 (i = 0 to 4, j = 0 to 2)"
   "VSS", "(49.32 + 45i, 47.16 + 45j)", "(45 + 45i, 45 + 45j)", "10 (i = 0 to 4, j = 0 to 1)"

The northmost VDD pads reach 2.34 um beyond the north edge into the channel. The IR analysis feeds
each bump at the M9 straps of its rail under the pad, at the pad's centre line and a quarter pad
above and below it, and only points on the block's straps count.

Static IR drop
--------------

The drop is computed with ideal supplies at the bump feed points and the TT power above. The limit
is 3% per rail (21 mV), split in the specification into 1.5% for M8 and M9 and 1.5% for M1 to M7. A
drop of the chip ahead of the bumps (package, bumps and chip grid) adds to these figures and must
be allowed for in the chip's own budget.

.. csv-table:: Static IR drop per rail, sign-off run S4
   :header: "Rail", "Limit", "Drop", "Upper mesh, bump to M8", "M7 down to the pin", "Worst point (um)"
   :widths: 8, 12, 16, 14, 14, 36

   "VDD", "3% (21 mV)", "2.30%, 16.1 mV", "1.70%", "0.60%", "``u_rx_queues.lane[3].bank[3]`` macro at (231.41, 66.62)"
   "VSS", "3% (21 mV)", "2.06%, 14.4 mV", "1.44%", "0.64%", "``u_rx_queues.lane[0].bank[0]`` macro at (8.93, 66.24)"

Both worst points lie at the ends of the queue-macro row, farthest from the bumps of their rail.
The split comes from ``make ir-map`` in the same run. VSS, with ten bumps against fifteen, has two
M8 and M9 straps for each VDD strap. The figures hold only for the bump phase above.

Hand-off views
==============

``make gds`` builds the layout, and ``make handoff`` then writes the views below into
``build/handoff/`` from the finished database. ``BUILD`` and ``HANDOFF`` select other folders, and
each view can also be built alone by its file name. MODE is ``func`` or ``shift`` and CORNER is
``SS``, ``TT`` or ``FF``.

.. csv-table::
   :header: "View", "File", "Contents"
   :widths: 16, 30, 54

   "layout", "``d2d_adapter.gds``", "the merged GDS of ``make gds``"
   "abstract", "``d2d_adapter.lef``", "outline, pins and obstructions (section Outline and layers)"
   "netlist", "``d2d_adapter.v``", "the routed netlist with the scan chains, without supply connections"
   "supply netlist", "``d2d_adapter_power.v``", "the same with VDD and VSS, taps and decaps, without fillers, for LVS and power-aware simulation"
   "parasitics", "``d2d_adapter.spef``", "extraction of the finished layout, one file for all corners"
   "constraints", "``d2d_adapter_MODE_CORNER.sdc``", "the block's constraints of the mode, standalone, with the reference pin of the corner"
   "timing models", "``d2d_adapter_MODE_CORNER.lib``", "the boundary arcs of the mode at the corner, written from those constraints without the input drivers, which the chip supplies"
   "clock report", "``clock_report.txt``", "clock arrival per flop group, per unit and per SRAM clock pin at SS, TT and FF"

``make handoff-check`` reads the abstract and each model into a one-instance top and compares them
with the flat block on its parasitics, in each mode at each corner. It checks the outline, the
layer and box of each signal pin, VDD and VSS pins on M8 and M9, obstructions on M1 to M7, and a
pin in the abstract for each port of the model. It then compares the setup and hold of each input
and the latest and earliest clock-to-output of each output, with propagated clocks and input edges
of 30 ps and 120 ps. A model may be at most 1 ps optimistic and at most 1% of its clock period
pessimistic (8.9 ps on ``lclk`` in the functional mode). It also times the block with the
standalone and with the committed constraints, and their port slacks must agree within 0.01 ps.
``make handoff-check-bad`` runs the same comparisons on spoiled views and fails unless each is
caught: a slow model read as fast, a model missing the arcs of one port beside an abstract with a
pin on the wrong layer, a model whose input wires keep their step-response delay, and constraints
that count from the clock pin.

The models hold each input wire at its slow-edge delay. The timer lets the late delay of a wire
grow with the edge at the port up to its Elmore delay, while the model's tables take the wire at
its step-response delay for any edge, so the late wire derate of the inputs is raised by 1/ln 2
in the models. A model arc is then never faster than the block on a long input wire, and fast
edges on long input wires are timed a few picoseconds pessimistic.

.. csv-table:: Hand-off checks on the layout of run R2
   :header: "Check", "Result"
   :widths: 40, 60

   "abstract and models, both modes at SS, TT and FF", "pass, 5,188 arcs and 1,322 pins in each"
   "largest optimism of a model arc", "0.90 ps at SS, 0.85 ps at TT, 0.54 ps at FF"
   "largest pessimism of a model arc", "4.62 ps (shift mode at SS), 4.22 ps in the functional mode"
   "standalone against committed constraints", "pass, 2,600 slacks in each, largest difference 0.000 ps"
   "spoiled views", "each caught"

Limits of the views
===================

* The SRAM macros have one typical timing and power view, which the block uses at all corners
  with a 10% derate in place of 5%. Slack, power and IR figures that involve the macros are therefore
  estimates.
* The check arcs of the models carry the block's 5% derate and the delay arcs carry none. The chip
  applies its cell-delay derate to the instance's delay arcs once and adds no derate to its checks.
* The resets have no hold arcs. The one-period bound on the resets appears in the models as setup
  arcs, against ``lclk`` for ``lrst_n`` and against both clocks for ``rrst_n``, whose session
  restart request is synchronized into ``lclk``. The chip should time both resets as asynchronous
  inputs.
* In release 1.0 ``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so neither
  the constraints nor the models time them, and the change between shift and capture is not timed.
  Release 1.1 times ``scan_en`` in the shift mode (section Release 1.1). ``scan_mode`` reaches no
  cell.
* The models hold only the boundary arcs and no power. Internal paths and the crossings between
  ``lclk`` and ``rclk`` are closed inside the block, and chip power takes the figures in this
  document.
* The models were compared with the block at input edges of 30 ps and 120 ps only. Other edges
  rest on the interpolation of the model's tables.
* The PDK has one set of extraction rules, and the parasitics are the same at all corners.
* Power and IR drop are given at TT alone.
* The views hold for R0 placement on the bump grid of section Bumps only.
