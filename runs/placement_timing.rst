Placement timing of the first full netlists
===========================================

Runs P1 and P2 took the first full RTL through synthesis, floorplan, power grid, scan swap, global
placement, scan stitch and detailed placement with placement-stage repair. P1 met setup by 7 ps
on a die of 236.3 x 120.3 um. P2 took the same netlist onto the exact 2:1 die of 240.64 x 120.32
um and missed by 68.6 ps, with 541 ps of total negative slack. The same endpoints moved by about
70 ps between the two runs, so the margin was an accident of placement.

The failing paths of P2 were of two kinds::

    u_tx_packer.u_staging.read_index[0] -> u_tx_packer.u_staging.core_tx_ready    about 26 levels, -69 ps
    u_tx_packer.u_staging.read_index[0] -> burst_count[0..3], burst_open, lanes[1], filled[0..2]
    u_rx_queues.returns.ret_valid -> u_rx_queues.returns.ret_valid                 full-adder chain, -63 ps

In the packer, one cycle chose the next staged segment from the staging index, decided whether a
burst continued, planned the slots and updated the staging count. In the credit return, the
subtraction of the counts taken by the packer fed the batch and timer decision through a chain of
adders in the same cycle. More repair effort in a placement-only experiment moved the worst slack
from -56.6 to -59.9 ps, so settings were not pursued.

Fixes in the RTL:

* The packer was split into a registered staging decision and a slot planning step that works
  from registers only. The staging queue has one-hot pointers and values worked out when a segment
  is written. ``core_tx_ready`` chooses between two precomputed values. The deepest packer path
  went from 26 to 15 levels. Latency grew by one cycle, and every slot is still filled at full rate.
* The credit return computes both next states (with and without the take) from registers, and
  ``ret_taken`` selects between them last. Its path into the unit went from 13 cells to 3.

.. csv-table::
   :header: "Run", "Worst setup slack (ps)", "TNS (ps)", "Worst path"

   "P2", "-68.6", "-541", "packer staging index to core_tx_ready"
   "P3", "+13.0", "0", "packer unit_words to filled[2]"

P3 also passed the flow checks in both modes, the floorplan and scan target checks and their
failing inputs, the equivalence proof of the synthesized netlist against the RTL, and the early
sign-off run on the placed DEF (lock, placement taps, exceptions, constrained, sdc). Hold was not
judged, since the clock tree is not built.

Run P4, on the RTL with the trusted link-start rule and the rewritten calendar, missed again by
54.8 ps (TNS -294 ps), on two paths of the receive queues::

    u_rx_queues.read_address[1] -> u_rx_queues.core_rx_bytes[3]             14 levels, -54.8 ps
    u_rx_queues.returns.pending[7][4] -> u_rx_queues.returns.ret_valid      17 levels, -41.9 ps

The first was a 512-way select of the segment descriptors, indexed by the registered read address
in the same cycle as the macro read, with decode nets of fanout 29. The second formed ret_valid
from the next pending counts through adders, the batch comparison and a 16-way OR. P3 had met
with the same logic by 18 ps, so both were inside the placement noise and had to be shortened.

* Each channel keeps registered copies of the descriptors of its head row and the row after it,
  and the grant selects the copy into a register at the edge the macros sample the address. The
  core receive port sees the same timing as before.
* ret_valid applies the due test to the registered counts and timer, one cycle later, and is held
  low in the cycle after a take, so a standalone CREDIT word never carries counts that a boundary
  word has already returned.

P5 met setup by 51.3 ps after placement. The receive queues grew from 21,428 to 23,758 cells in
unit synthesis, and FAx1 was kept out of synthesis at the same time (see the back-end record), so
the whole design rose to 39,624 cells.
