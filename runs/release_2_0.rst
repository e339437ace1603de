=====================================================================
Release 2.0: groundwork
=====================================================================

Release 2.0 is to be a new layout of every layer from the 1.3 design with the fix of design review
E5 and with spare cells, inside the boundary of releases 1.0 to 1.3. This record holds the runs made
for it so far. The fix of E5, the 2.0 sources, the layout and its sign-off are not started, and
every figure here comes from the signed-off layouts of release 1.0 and 1.3 built in sign-off run S12
(commit 7ca51d2).

Hold buffers behind the input ports
===================================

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

Not started
===========

* The fix of E5: the options, the rule in the specification and the interface, the model runs with
  it, and the bench run that reaches E5 on the 1.3 RTL.
* The 2.0 sources as whole files, and how they stand beside the sources of 1.0 to 1.3.
* The spare-cell plan, the 2.0 floorplan, layout and sign-off, and the hand-off views.
* Whether the flow's other open items (the fast-corner library of the two-corner sessions, the global
  routing overflow) change in a new layout was not looked at again.
