==========================
Bontebok-D2D specification
==========================

Design
======

Bontebok-D2D (top ``d2d_adapter``) joins one die-to-die PHY module to the switch core. It carries
one 320-bit flit per link-clock cycle in each direction, a 256-bit data field and 64 sideband bits,
which is 288 Gb/s in the data field at 1.125 GHz. On the transmit side it packs channel-tagged
segments from the core into flits, numbers them, protects them with a CRC-32 and keeps the last 128
for replay. On the receive side it checks each flit, discards flits until a replay repairs a gap,
and sorts the data into sixteen per-channel queues that the core drains. Flow control is lossless
per channel, by credits counted in queue rows, and a calendar of XON/XOFF bits in the sideband
tells the core which channels the far end wants.

The block is implemented flat in ASAP7 as one level, ``d2d_adapter``, at 1.125 GHz, with about
55,000 standard cells and 21 SRAM macros. The PHY abuts the south edge and the switch core lies
north across a routing channel. The ports, the flit and word formats and the register map are
specified in the Bontebok-D2D interface document. This document gives the function, the sizes
and margins, and the physical plan.

Data flow
---------

A segment is up to 32 bytes (four 64-bit words) of one packet on one channel. The core hands
segments to ``tx_packer``, which groups consecutive segments of one packet into bursts of one to
``BURST_LIMIT`` segments and puts a BOUNDARY control word ahead of each burst. It also inserts the
CREDIT words that return free rows of the local queues to the far end. Words fill the four slots
of a flit continuously across bursts. ``tx_link`` gives each flit that holds a word the next
sequence number, writes it into ``replay_buffer``, merges the link fields (acknowledgment and
calendar) and adds the CRC. A replay reads old flits back from ``replay_buffer`` and takes the
flit-select stage ahead of new flits.

``rx_link`` registers the flit at the pins, checks its CRC and sequence number, sends the link
fields of every good flit to the transmitter and to ``fc_calendar``, and passes the words of each
accepted flit to ``rx_queues``. There the control words are decoded and removed, a 4x4 word
crossbar moves each data word to its lane, and the words are written into the channel's current
row. A read arbiter picks one complete row per cycle for the core. ``reg_port`` holds the
registers and counters in the link domain and serves the register port, which runs on its own
clock.

Units
-----

.. csv-table::
   :header: "Unit", "Function", "Macros", "Cells (estimate)"
   :widths: 14, 52, 16, 10

   "``tx_packer``", "core transmit port, segment staging, control-word insertion, slot packing, burst limit, per-channel credits, ``core_tx_xon``", "", "6,500"
   "``tx_link``", "sequence numbers, outstanding count, replay control and timer, flit select, link-field merge, CRC-32 in two stages, output register", "", "7,000"
   "``replay_buffer``", "128 entries of 272 bits (data field, sequence number, word valid and control bits)", "5 x ``fakeram7_128x64``", "2,000"
   "``rx_link``", "input register, CRC check in two stages, sequence check, discard state, link start and restart, acknowledgment batching, NAK and NAK retry", "", "7,000"
   "``rx_queues``", "control-word decode, 4x4 crossbar, per-channel pointers, 512 segment descriptors, read arbiter, bank mux, core receive port, credit-return batching", "16 x ``fakeregfile_128x64``", "17,500"
   "``fc_calendar``", "XON/XOFF from queue occupancy, calendar slots, far-end calendar", "", "600"
   "``reg_port``", "four-phase handshake into the link domain, registers, error counters", "", "2,500"
   "clock tree, repair and hold buffers", "", "", "12,000"

About 9,000 of the cells are flip-flops. The planned size in the requirements is 50,000 cells and
the limit is 100,000. The unit estimates above total about 55,000 and are used for the area below.
The count is corrected from the first synthesis. SRAMs, clock gates and synchronizers are used
only through the wrappers ``sram_sp_128x64``, ``sram_2p_128x64``, ``clock_gate`` and ``sync_2ff``.

``CHANNELS`` (16, range 8 to 16) sets the number of channels and must be equal at both ends of a
link. Each channel gets ``ROWS`` = 512 / ``CHANNELS`` rows, rounded down (32 at 16 channels). It stays
at 16, because the queue store and the descriptors have the same size at any channel count and a
smaller value would save only a few percent of the cells.

Pipeline and replay loop
------------------------

The replay loop runs from a NAK at ``phy_rx_flit`` to the first replayed flit at ``phy_tx_flit``.
Cycle 0 is the cycle in which the NAK flit is at the receive pins, and edge k ends cycle k-1.

.. csv-table::
   :header: "Edge", "Stage"
   :widths: 8, 70

   "1", "receive input register"
   "2", "CRC check, first stage (partial XOR terms), sideband fields registered"
   "3", "CRC compare, link fields of a good flit registered (NAK and its sequence number)"
   "4", "replay macros sample the replay address"
   "5", "replay data register (218 ps access)"
   "6", "flit select and link-field merge, replay ahead of new flits"
   "7", "CRC generation, first stage"
   "8", "CRC generation, second stage, into the output register at the pins"

The replayed flit is at the pins in cycle 8, two cycles inside the limit of 10. Every stage in the
loop counts against the limit, and timing must close at this depth. A new flit is
written into the replay macros at the edge that takes it into flit select, at address
``sequence[6:0]``. The macros are single-port, so while a replay reads them the new-flit stage
holds, and a new flit never leaves unless it has been written. The 218 ps access comes from the
typical-only SRAM model, and the slack at edges 4 and 5 is an estimate until sign-off timing.

The transmit path from the core port to the pins and the receive path from the pins to the core
port are a few stages longer than the loop halves above. Their limits at the ports are given in
the Bontebok-D2D interface, section Latency.

Link protocol
=============

Sequence numbers and window
---------------------------

Sequence numbers are 8 bits. Every flit that holds at least one valid word is sequenced, and an
idle flit carries sequence field 0 and is not stored. The transmitter keeps ``next_seq`` and
``oldest_unacked``. The outstanding count is ``next_seq - oldest_unacked`` modulo 256. A send and
an acknowledgment in the same cycle therefore both take effect and the count stays exact. No new flit is
taken while 128 are outstanding, which is the depth of the replay store and half the sequence
space. The transmitter sends one flit in every cycle, idle when it has nothing else.

Receiver
--------

After a reset the receiver is in START, and otherwise in RUN with a NAK-pending flag. A bad flit
(CRC mismatch) is not used at all. In RUN the link fields of every good flit are taken, even when
its data is discarded, and a good flit that holds words is checked against ``expected``. With
d = seq - ``expected`` as a signed 8-bit difference, the flit is handled as follows:

* d = 0: the flit is accepted, ``expected`` advances, its words go to the queues, NAK-pending
  clears and acknowledgment batching counts it.
* d = 1 to 127: a sequence error is counted. If NAK-pending is clear, a NAK of ``expected`` is
  sent and NAK-pending is set.
* d = -128 to -1: the flit is a duplicate and is discarded, and an acknowledgment of
  ``expected - 1`` is sent at once.

A bad flit in RUN counts a CRC error and, if NAK-pending is clear, sends a NAK of ``expected`` and
sets NAK-pending. While NAK-pending is set, the NAK is sent again every ``NAK_TIME`` cycles.

Acknowledgments
---------------

Acknowledgments are cumulative. After an accepted flit, an acknowledgment of ``expected - 1`` is
sent when ``ACK_BATCH`` accepted flits are unacknowledged (16 at reset) or ``ACK_TIME`` cycles
after the first unacknowledged one (8 at reset), whichever comes first, so a short burst never
waits for a full batch. A NAK of n also acknowledges n - 1. A flit carries one acknowledgment
field, and a NAK takes it when both are due in one cycle. At full rate the time limit is reached
first, and an acknowledgment leaves about every nine cycles.

At the transmitter an acknowledgment of n frees the flits up to n when
0 <= (n + 1 - ``oldest_unacked``) mod 256 <= outstanding. Outside that window it is ignored and
counted as a protocol error.

NAK and replay
--------------

A NAK of n inside the window acknowledges the flits before n and replays from n to the newest
sent flit. When nothing is outstanding after the acknowledgment, it does nothing more (the case of
a corrupted idle flit). A NAK outside the window is ignored and counted as a protocol error.

The replay timer counts cycles while flits are outstanding and no acknowledgment makes progress.
It restarts on progress and at every replay start. When it reaches ``REPLAY_TIME`` (256 at reset)
the transmitter replays from ``oldest_unacked``. This covers a lost acknowledgment and a lost NAK,
together with NAK retry.

A NAK or a timer expiry during a replay restarts the replay from its own point. Replayed flits keep
their sequence number, words and control bits, and get fresh link fields and CRC. New flits wait
until the replay has caught up with ``next_seq``.

Link start
----------

The two link resets come from separate dies and need not overlap, so flits sent before a reset can
still arrive after it. After a link reset each transmitter sends idle flits with the
acknowledgment fields clear, and then a flit with sequence number 0 that holds only a LINK START
word in slot 0. That flit is stored and replayed like any other, and a lost link start is repeated
by the replay timer. New flits follow from sequence 1, and ``core_tx_ready`` stays low until the
LINK START has been sent.

A receiver in START takes nothing, neither data nor link fields, until it accepts a good flit with
sequence 0 that holds a valid LINK START in slot 0 and no other valid word. It then records the
far session number from that word, sets ``expected`` to 1, schedules an acknowledgment of 0 and
enters RUN. The acknowledgment fields of transmitted flits are clear while the local receiver is
in START and carry its acknowledgments from the cycle it enters RUN.

Link restart and session numbers
--------------------------------

A link reset at one end alone would otherwise leave the other end in RUN, discarding the new
sequence 0 flits as duplicates. The LINK START therefore carries an 8-bit session number. The local
session is held in the link domain, cleared only by the register-domain reset, and incremented
each time the link leaves reset or restarts. The first LINK START after power-up therefore carries
1.

In RUN, a good flit with sequence 0 holding a LINK START whose session differs from the recorded
far session restarts the local link. The transmitter, replay store, credits, queues, calendar
state and receiver are cleared as by a link reset, the registers keep their values, the local
session increments, and the local end sends its own LINK START. The received LINK START is then
taken as in START. A LINK START equal to the recorded far session is a duplicate and is
acknowledged. Every restart counts in ``LINK_RESTARTS``. A partial packet in a cleared queue is
lost, and the next segment delivered on that channel starts a packet only if the far core began a
new one. The adapter does not check this.

Two weaknesses remain open.

* A LINK START whose session equals the far end's recorded session is taken there as a duplicate.
  This happens when an end gets both resets at once and the far end last saw session 1, or more
  generally whenever a register-domain reset has cleared the counter and it climbs back to the
  far end's recorded value. The reset end then waits in START while the far end runs on, and the
  link does not recover.
* Two link resets at one end within one round trip can make the ends restart each other without
  end. End A sends LINK STARTs a1 and a2. The far end B restarts on a1 (sending b1) and again on
  a2 (sending b2). A, in START after its second reset, accepts b1 and then restarts on b2, sending
  a3, which B takes as new, and so on. This case was found by reasoning and is given to the
  message model to confirm or refute.

When both resets are applied together, the register-domain clear reaches the link domain through
two synchronizers. The first LINK START carries session 1 when ``lrst_n`` rises at least 16 lclk
cycles after ``rrst_n``, and can carry 0 when it rises earlier. Both values leave the first gap
above unchanged in kind.

Transmit packing
================

Every segment that is not the last of its packet carries 32 bytes. A burst ends at the burst limit
(``BURST_LIMIT``, 1 to 8, 8 at reset), at the end of a packet, when the next segment is on another
channel or belongs to another packet, and when no segment is ready at the moment the packer would
place the next word after a finished segment. In the last case the BOUNDARY word that closes the
burst and opens nothing goes out at once, to avoid the far end holding a finished row while the core
pauses. Consecutive bursts share one BOUNDARY word, which closes the old burst and opens the new
one.

A data word's queue lane is its index within its segment (0 to 3), and no flit may carry two words
for the same lane. The packer closes a flit early when the next data word would break this slot
rule. Full segments never trigger it. The rule therefore costs nothing at full rate and only pads
after short end-of-packet segments. Control words have no lane. Because a control word can stand between
two data words of one flit, the words on either side of it need different shifts, and the crossbar
is a full 4x4 select in which each lane takes its word from any slot.

Receive queues and credits
==========================

Queue store
-----------

The store is 512 rows of four 64-bit words, one word per lane, and a row holds one segment.
Channel c owns rows ``ROWS*c`` to ``ROWS*c + ROWS - 1``. Row r is in bank r[8:7] at macro address
r[6:0], and macro (lane l, bank b) holds lane l of rows 128b to 128b + 127. The slot rule means
each of the 16 macros takes at most one write per cycle. A descriptor per row (start, end, byte
code, 7 bits) is held in flip-flops, 3,584 bits at any channel count.

A row is complete when the next data word of the same burst starts a new segment (after four
words) or when the closing BOUNDARY word arrives. Start comes from ``open_start`` for the first
segment of a burst, end and byte code from the closing BOUNDARY for the last one, and otherwise
end is 0 and the code is 0 (32 bytes). A CREDIT word completes nothing and ends no burst. A
credit word inside a segment therefore cannot release a row before its end flag and byte code
arrive. A row
becomes readable no earlier than the cycle after its last word is written.

The read arbiter picks one channel per cycle, round robin among those with a complete row and
their registered ``core_rx_ready`` bit set. The four macros of the row's bank are read at one
address, a bank mux selects the bank in each lane, and the segment goes to the core through a
registered output. Reads keep up with the link, which writes at most one segment per cycle.

Credits
-------

The transmitter holds a credit count per channel in rows of the far queue, set to ``ROWS`` after a
link reset or restart. The packer takes a segment only against a credit. A segment whose channel
has no credit is held, which holds the packer, and ``core_tx_ready`` falls until a credit returns.
A segment for a channel at or above ``CHANNELS`` is taken, dropped and counted as a protocol
error.

The receiver counts the rows that its reads free, per channel, and returns them in a CREDIT word
when one channel has ``CREDIT_BATCH`` rows pending (4 at reset) or ``CREDIT_TIME`` cycles after the
first unreturned row (16 at reset). The word carries every channel's pending count, each capped at
7, and what is above the cap stays pending. Because the credit word travels in the sequenced
stream, a lost one is replayed with the data and no credit is lost or counted twice. A credit count takes a
send and a return in the same cycle together, as the outstanding count does.

A segment that arrives for a queue with no free row can only come from a faulty far end. Its words
are dropped and counted as a protocol error, and the link does not stop. Channels at or above
``CHANNELS`` always show XOFF and no credit, and words that arrive for them are dropped and counted.
A row is never read while it is written, because it is read only when complete and written again
only after it has been read, its credit returned and the row reused by the far end.

Flow-control calendar
=====================

The occupancy of a channel is the number of its rows allocated to arriving segments and not yet
read. A channel goes XOFF when its occupancy reaches ``XOFF_THRESH`` (3 x ``ROWS`` / 4 at reset, 24
at 16 channels) and XON again when it falls to ``XON_THRESH`` (``ROWS`` / 2, 16). When the
thresholds overlap, XOFF wins. Each transmitted flit carries one calendar group of four channels.
When a group holds a channel whose state changed since that group was last sent, the lowest such
group is sent. Otherwise a rotation pointer names the group, and it advances each time it is used.
Changes in the low groups can delay a high group for as long as they continue, which is a
weakness only when the thresholds are set close together. At the reset values a channel changes
state at most once per eight reads or arrivals.

The far calendar is updated from every good flit in RUN and is all XOFF after a reset or restart.
``core_tx_xon[c]`` is high when the far calendar shows XON for c and the credit for c is at least 6.
The reserve of six rows covers what can still reach the packer after the bit falls: one cycle for
the output register, two cycles in which the core may still send, and three segments in the
boundary register and staging. Credits alone make the flow lossless. XON is advice that lets the core
avoid holding the packer on a channel without credit.

Register port and resets
========================

Register port
-------------

The register file and the counters are in the link domain. A request crosses from ``rclk`` by a
four-phase level handshake. ``reg_ack`` is held by a register-domain register until ``reg_req``
falls, and the request is forwarded to the link domain as a level through ``sync_2ff`` only until
the link side's acknowledge returns. Address, write data and read data cross as held data, stable
while the level that qualifies them is synchronized. The register side waits for the link side's
acknowledge to fall before it forwards the next request. A link-domain reset alone therefore
neither repeats an acknowledged request nor drops ``reg_ack`` early, and a request that is still
forwarded is served once after the reset. A register-domain reset alone clears the forwarded
request. The outcome in each phase is listed in the Bontebok-D2D interface, section Requests that
meet.

Resets
------

``lrst_n`` and ``rrst_n`` are active low and asynchronous at the pins. Each is synchronized by
``sync_2ff`` in its own domain and then drives synchronous resets, because the ASAP7 scan flop has
no asynchronous reset. Each unit takes the synchronized reset through a pipeline register of its own,
to keep the reset net from becoming a long path. Only control state is reset, and datapath registers are
qualified by valid bits that are reset. ``core_tx_ready`` is cleared from the synchronizer output,
one stage ahead of the packer, so no segment is taken in the cycle in which the packer's reset
begins.

A link-domain reset clears the link, the replay store, the credits, the queues and the calendar,
and returns the registers and counters to their reset values. While it lasts, ``core_tx_ready``,
``core_rx_valid`` and ``core_tx_xon`` are low and register requests wait. A register-domain reset
clears the register side of the handshake and the session number. While it lasts, ``reg_ack`` is
low and requests are ignored. Both clocks must run during either reset.

.. csv-table:: Minimum reset lengths
   :header: "Reset", "Minimum", "Why it is long enough"
   :widths: 20, 16, 64

   "``lrst_n``", "16 lclk cycles (14.2 ns)", "One cycle can be lost when ``sync_2ff`` samples the pin. The synchronizer (2 stages) and the unit pipeline register (1 stage) add latency but not width, so the unit resets are held for at least 15 cycles. That is longer than the longest link-domain pipeline, the receive path from ``phy_rx_flit`` to ``core_rx_*`` (about 11 stages), so a stage loaded only from the one before it is empty when the reset ends."
   "``rrst_n``", "4 rclk cycles (16 ns)", "One cycle can be lost in sampling, and the remaining 3 cycles exceed the register side's two stages (boundary register, then forward and acknowledge registers). The session clear is held for at least 12 ns, which ``sync_2ff`` in the link domain samples over 13 cycles."

The handshake sets no length of its own. Its request is a level that the link side samples again
after its reset, and the register side keeps its state through a link reset and waits for the
acknowledge to fall. The testbench applies each reset at these lengths, alone and together, from
random start states and in each cycle of a crossing.

Sizes and margins
=================

Area and outline
----------------

.. csv-table::
   :header: "Item", "Count", "Area each (um2)", "Area (um2)"
   :widths: 40, 14, 18, 14

   "scan flip-flops (``SDFHx1``, 1.35 x 0.27 um)", "9,000", "0.365", "3,280"
   "other standard cells (average assumed)", "46,000", "0.080", "3,680"
   "tap cells, one per 25 um of row", "4,200", "0.029", "120"
   "``fakeram7_128x64`` (16.72 x 21.6 um)", "5", "361.2", "1,806"
   "``fakeregfile_128x64`` (8.36 x 33.6 um)", "16", "280.9", "4,494"
   "total", "", "", "13,380"

The macro sizes are those of their LEF views in the PDK. At 53% utilization (cells after scan
insertion, taps and macros over the core) the core is 13,380 / 0.53 = 25,250 um2, and at 2:1 it is
about 224.7 x 112.4 um. The floorplan uses 224.64 x 112.32 um (416 rows of 0.27 um), which gives
53.0%. The cells then fill 37% of the area left beside the macros. The average cell area is an
assumption, so the outline is fixed at RTL freeze from the synthesized area.

Hold buffers are budgeted at about 6,000 cells of about 0.058 um2 (``HB1xp67``), 350 um2 or 5% of
the standard-cell area against the limit of 10%. About 1,650 SRAM inputs need one or two buffers
each, because the early SRAM clock shrinks at FF while the 50 ps SRAM hold does not. The 64 write
mask inputs of each two-port macro are tied and need none.

Throughput
----------

The data field carries 4 x 64 bits x 1.125 GHz = 288 Gb/s. The link figure counts every word
accepted in sequence, control words included, so it is 288 Gb/s whenever flits are full. The goal
of 285 Gb/s leaves 1.0% for the link start, idle flits and replays during the measurement.

The payload figure counts segment bytes delivered at the core receive port. A 256-byte burst is 32
data words and one BOUNDARY word. The CREDIT words in the same stream return rows of the opposite
direction's traffic, one word per b rows freed at the far end. In the workload the far end reads
one channel's rows in runs of eight (one burst), so at ``CREDIT_BATCH`` = 7 each word goes out when
a channel reaches seven rows and carries the one row left over from the channel before, which
gives b = 8.

.. csv-table:: Payload share (estimate, to be measured by the workload run)
   :header: "Traffic", "Words per burst", "Payload share", "Payload (Gb/s)"
   :widths: 46, 18, 16, 16

   "one direction only", "33", "97.0%", "279.3"
   "both directions, ``CREDIT_BATCH`` = 7 (b = 8)", "34", "94.1%", "271.1"
   "both directions, ``CREDIT_BATCH`` = 4 (b = 4)", "35", "91.4%", "263.3"

With full traffic in both directions the goal of 270 Gb/s is met at ``CREDIT_BATCH`` = 7 with a
margin of 0.4%, and missed at the reset value of 4. The workload run therefore programs
``CREDIT_BATCH`` = 7 at both ends. The reset value favours a short credit loop, below.

Credit loop and single-channel rate
-----------------------------------

One channel alone is limited by its credit loop to ``ROWS`` segments per loop time. The loop is
about 23 cycles through both adapters, plus ``CREDIT_BATCH`` - 1 cycles of return batching, plus
twice the one-way PHY and channel latency L. The 23 cycles are an estimate from the pipeline and
are measured by the credits run.

.. csv-table:: Single-channel rate at 16 channels, ``CREDIT_BATCH`` = 4 (estimate)
   :header: "L (cycles)", "Loop (cycles)", "Share of full rate", "Data field (Gb/s)"
   :widths: 18, 22, 30, 30

   "0 to 3", "26 to 32", "100%", "288"
   "4", "34", "94%", "271"
   "8", "42", "76%", "219"
   "16", "58", "55%", "159"
   "32", "90", "36%", "102"

A core that stops sending when ``core_tx_xon`` falls leaves up to six rows unused, which lowers the
share to about (``ROWS`` - 6) over the loop time. The throughput goals use all channels, whose 512
rows cover the loop for any L below about 190 cycles, even with the XON reserve, and are not affected.

Window and timers
-----------------

The oldest unacknowledged flit waits L cycles to reach the far pins, 3 cycles to be accepted,
``ACK_TIME`` (8) cycles of batching, 4 cycles to leave with the acknowledgment, L cycles back, and 4
cycles until the outstanding count drops. The round trip is 2L + 19 cycles, which the window of 128
flits covers at full rate up to L = 54 cycles (48 ns). ``REPLAY_TIME`` (256) must exceed the same
round trip to avoid spurious replays, which holds up to L = 118.

A NAK is at the transmit pins 4 cycles after the bad flit is checked, the replay loop takes 8, and
the replayed flit is accepted 3 cycles after it arrives, so the NAK round trip is 2L + 15 cycles.
``NAK_TIME`` (96) must exceed it to avoid needless replays, which holds up to L = 40. For longer
channels both timers must be raised.

Clocks
======

``lclk`` (0.8888 ns) enters at the south-west corner beside the PHY's clock lane. A trunk of SLVT
buffers runs on M7 and M6 to the middle of the core and feeds an H-tree with eight taps, one per
56 x 56 um region. Below each tap the clock gates stand in one stage, each driving at most 32
flops, and groups without a functional enable pass an always-enabled gate of the same cell, so
every flop sees one gate delay. About 9,000 flops need at least 282 gates, about 36 per tap.

Flops and SRAM clock pins share the tree. The 37 SRAM clock pins (one per single-port macro, two
per two-port macro) are disconnected before tree synthesis and hung on it afterwards, at points
that make them arrive about 25 ps before the mean flop arrival at SS. This gives the 218 ps access
more of the cycle and covers part of the 50 ps SRAM hold. The offset shrinks at FF, which is why
hold buffers remain at the SRAM inputs.

.. csv-table:: Clock budget at SS
   :header: "Item", "Budget"
   :widths: 30, 70

   "insertion, corner pin to any flop or SRAM clock pin", "at most 350 ps: trunk 120, H-tree 90, gate stage 55, leaves 60, spare 25"
   "skew over the link domain", "at most 80 ps: flops within 25 ps of the mean, SRAM pins 15 to 35 ps early, giving a spread of 60 ps and 20 ps of margin"
   "uncertainty", "setup 25 ps, hold 8 ps, with 5% OCV on cells and nets"

SLVT is used in the trunk and H-tree, and at most 28% of all cells are SLVT. ``rclk`` (4.0 ns)
enters on the east edge beside the register port and drives a small tree of its own. In the shift mode every
clock runs at 5.0 ns. The test enable of every clock gate is ``scan_en``.

The crossings are the register request and the link side's acknowledge (levels through
``sync_2ff``), the held address and data, the two reset synchronizers and the session clear. The
held data are constrained to one link-clock period.

Floorplan
=========

The outline is 2:1 with the long edges south and north. The bands follow the data flow from the
PHY at the south edge to the core at the north edge.

.. csv-table::
   :header: "Band, south to north", "Contents"
   :widths: 22, 78

   "0 to 22 um", "PHY-side registers under their pins by lane, CRC generation and check, flit select"
   "22 to 44 um", "replay macros in one row, macro k beside PHY lanes 4k to 4k+3"
   "46 to 82 um", "queue macros in one row, grouped by lane"
   "82 um to the north edge", "packer, read arbiter, bank mux, calendar, register file, core-side registers under their pins"

Both macro types have their signal pins on one vertical edge, on M4, and their supply pins as
horizontal M4 stripes. They are placed in R0 or MY only, so their pins face an east or west
channel. The five replay macros (83.6 um of macros) stand at a pitch of 44.9 um, four PHY lanes
each, with the flit-select registers and hold buffers in the channel on their pin side. Macro k
holds flit bits 64k to 64k + 63 for k = 0 to 3, and macro 4 holds the sequence number, word valid
and control bits, which arrive on lane 18.

The sixteen queue macros (133.8 um) form four lane groups of 56.2 um, lanes 0 to 3 from west to
east. In each group banks 0 and 1, and banks 2 and 3, are mirrored pairs whose pins face a shared
channel of about 11 um, which holds the write fan-out, the bank mux for the pair and the hold
buffers. The macros block M1 to M4, so the flit buses cross them on M5 to M7. Signals route on M1
to M7, and M8 and M9 carry power.

.. csv-table:: Pins
   :header: "Edge", "Ports", "Pins", "Pitch"
   :widths: 14, 50, 12, 24

   "south", "``phy_tx_flit``, ``phy_rx_flit`` in 20 lane groups of 16 transmit and 16 receive pins, in PHY lane order from west to east, with ``lclk`` and ``lrst_n`` at the west end", "642", "0.35 um on M5"
   "north", "``core_tx_*`` and ``core_rx_*``", "569", "0.39 um on M5"
   "east, north half", "``reg_*``, ``rclk``, ``rrst_n``, ``scan_*``", "111", "0.50 um on M4 and M6"

Power grid
==========

Rails on M1 and M2 follow the rows. The lower mesh uses straps on M5 and M6, and straps on M5
cross every macro to reach its M4 supply pins. Dense straps on M8 and M9 form the upper mesh and
are the block's supply pins. IR analysis takes 3 mW per two-port and 2 mW per single-port macro,
58 mW in all, and the cell power from the workload activity (to be measured).

The static IR limit of 3% per rail is split, because the drops in the two meshes add. 1.5% is
allowed for M8 and M9 from the bumps and 1.5% for M1 to M7. The feed points are the microbump
sites, VDD and VSS each on a 45 um grid and offset from each other by half a pitch in both
directions, and each bump is modelled as the feed points on the straps under its pad. With VDD at
(22.5 + 45i, 22.5 + 45j) um from the core origin, the core holds 10 VDD and 8 VSS sites.

Scan
====

Every flip-flop is a scan flop, swapped after the floorplan and stitched by location after global
placement. There are 15 chains on ``lclk`` (``scan_in[14:0]``, about 600 flops each) and one on
``rclk`` (``scan_in[15]``). The ASAP7 scan flop has only a QN output, so the chains invert. No
chain ends on the first stage of a synchronizer. ``scan_en`` and ``scan_mode`` have no boundary
register, because a registered shift enable would itself shift and turn every other shift cycle
into a capture. They drive a buffer tree from the pin and are timed in the shift mode.

Protocol models
===============

The link protocol is model-checked in Murphi before its RTL is written, at the smallest sizes at
which requests collide. The message model has two ends joined by a channel in each direction that
can lose or corrupt a flit, with a two-bit sequence space, a window of two flits and two queue rows
per end, and staggered link resets. A message that a state does not expect is an error. The
pipeline model follows the transmit side cycle by cycle, with its tables (sequence numbers,
outstanding count, replay pointer, replay store) and only the holds that this document states.

The models check that accepted data arrive once and in order within a session, that the
outstanding count and credits stay within their bounds and are conserved, that acknowledgments and
NAKs act only inside the window, and that the link cannot deadlock. They also check that a restart
sequence ends, by bounding the session numbers.

They leave out the CRC (a corrupted flit is a lost one), data values beyond a tag, the exact
timer values (a timer expiry is a free event), the slot rule and the crossbar, more than one
channel of queue, and the register port. Sized as it is now, with one link reset per end, the
message model covers neither two link resets at one end nor the session gap after a
register-domain reset.

Results are to be completed from the model runs.

Verification
============

The testbench is written from this document and the interface document by someone other than the
RTL's author. It stands one adapter as ``dut`` with a far-end model that checks every flit, returns
acknowledgments, credits and calendar, injects CRC errors and lost acknowledgments, resets out of
step with the adapter, and stalls the core.

.. csv-table::
   :header: "Run", "Purpose"
   :widths: 16, 84

   "workload", "all channels both ways, 1 KiB packets, 256-byte bursts, core draining every cycle, ``CREDIT_BATCH`` = 7 at both ends. It prints ``FIGURE link_gbps`` and ``FIGURE payload_gbps`` and gives the activity for power."
   "errors", "CRC errors, lost acknowledgments and NAKs, NAK retry and the replay timer. It prints ``FIGURE replay_cycles``."
   "r1_hold", "one channel's ``core_rx_ready`` held low under full traffic on it and others, with CRC errors"
   "r2_regreset", "link reset alone in each phase of a register access, followed by a read"
   "r11_pause", "mid-packet pause of the core, delivery within the latency limits"
   "resets", "each reset alone in mid-traffic and both together at minimum length, random start states, each cycle of a crossing, an access in the first cycle after each reset"
   "farreset", "far-end link reset out of step with the adapter, restart by session number"
   "wrap", "sequence numbers past 255 with 128 flits outstanding and replays across the wrap"
   "bytes", "every byte code at both core ports, code 0 as 32 bytes"
   "credits", "credit words inside segments, sends and returns in one cycle, single-channel rate against L, and a build at ``CHANNELS`` = 8 with traffic for channel 9"
   "slots", "short end segments that close flits early, control words in every slot"

The project's own scripts cover the scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the SLVT share, insertion and skew
by flop group and macro, the hold-buffer area and the utilization.
