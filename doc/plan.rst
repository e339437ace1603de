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

The block is implemented flat in ASAP7 as one level, ``d2d_adapter``, at 1.125 GHz, with 39,603
standard cells at synthesis and 21 SRAM macros. The PHY abuts the south edge and the switch core lies
north across a routing channel. The ports, the flit and word formats and the register map are
specified in the Bontebok-D2D interface document. This document gives the function, the sizes
and margins, and the physical plan.

Data flow
---------

A segment is up to 32 bytes (four 64-bit words) of one packet on one channel. The core hands
segments to ``tx_packer``, which groups consecutive segments of one packet into bursts of one to
``BURST_LIMIT`` segments and puts a BOUNDARY control word ahead of each burst. Every BOUNDARY word
also returns the rows freed in the local queues to the far end, and a CREDIT word is inserted only
when a return is due before the next BOUNDARY word. Words fill the four slots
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
   :header: "Unit", "Function", "Macros", "Cells (estimate)", "Cells at synthesis"
   :widths: 14, 46, 14, 10, 10

   "``tx_packer``", "core transmit port, segment staging, control-word insertion, slot packing, burst limit, per-channel credits, ``core_tx_xon``", "", "6,500", "10,257"
   "``tx_link``", "sequence numbers, outstanding count, replay control and timer, flit select, link-field merge, CRC-32 in two stages, output register", "", "7,000", "6,767 with ``replay_buffer``"
   "``replay_buffer``", "128 entries of 272 bits (data field, sequence number, word valid and control bits)", "5 x ``fakeram7_128x64``", "2,000", ""
   "``rx_link``", "input register, CRC check in two stages, sequence check, discard state, link start streams, receive and transmit restart, acknowledgment batching, NAK and NAK retry", "", "7,000", "4,501"
   "``rx_queues``", "control-word decode, 4x4 crossbar, per-channel pointers, 512 segment descriptors, read arbiter, bank mux, core receive port, credit-return counts", "16 x ``fakeregfile_128x64``", "17,500", "16,552"
   "``fc_calendar``", "XON/XOFF from queue occupancy, calendar slots, far-end calendar", "", "600", "399"
   "``reg_port``", "four-phase handshake into the link domain, registers, error counters", "", "2,500", "1,101"
   "synchronizers and top level", "", "", "", "26"
   "clock tree, repair and hold buffers", "", "", "12,000", "added in layout"

The planned size in the requirements is 50,000 cells, and the unit estimates above total about
55,000. Synthesis of the frozen RTL gives 39,603 standard cells, of which 12,742 are flip-flops,
with ``CHANNELS`` at its maximum of 16. That is the measured size of the block. It cannot be raised
by the size parameter, which is already at the top of its range, and no logic is added to reach a
size. The routed netlist of release 1.0 holds 39,585 cells with buffers and ties set aside, and
5,346 hold buffers besides. The area and outline below were derived from the estimates before the
first synthesis and were then checked against the synthesized area at RTL freeze. SRAMs, clock gates and synchronizers are used
only through the wrappers ``sram_sp_128x64``, ``sram_2p_128x64``, ``clock_gate`` and ``sync_2ff``.

``CHANNELS`` (16, range 8 to 16) sets the number of channels and must be equal at both ends of a
link. Each channel gets ``ROWS`` = 512 / ``CHANNELS`` rows, rounded down (32 at 16 channels). It
stays at 16, because the queue store and the descriptors have the same size at any channel count and
a smaller value would save only a few percent of the cells.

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

Sequence numbers are 8 bits. Every flit that holds at least one valid word is sequenced, and an idle
flit carries sequence field 0 and is not stored. The transmitter keeps ``next_seq`` and
``oldest_unacked``. The outstanding count is ``next_seq - oldest_unacked`` modulo 256. A send and an
acknowledgment in the same cycle therefore both take effect and the count stays exact. No new flit
is taken while 128 are outstanding, which is the depth of the replay store and half the sequence
space. This check uses the registered count, so an acknowledgment frees room from the next cycle.
The transmitter sends one flit in every cycle, idle when it has nothing else.

Receiver
--------

The receiver is in START after a reset and until it binds to a far stream (section Link start), and
otherwise in RUN with a NAK-pending flag. A bad flit (CRC mismatch) is not used at all. In RUN the
link fields of every good flit are taken, even when its data is discarded. A LINK START flit is
handled as in section Link start, and every other good flit that holds words is checked against
``expected``. With d = seq - ``expected`` as a signed 8-bit difference, the flit is handled as
follows:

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
counted as a protocol error. A received flit with the NAK bit set and acknowledgment valid clear
carries no acknowledgment, and ``rx_link`` counts it as a protocol error.

NAK and replay
--------------

A NAK of n inside the window acknowledges the flits before n and replays from n to the newest
sent flit. When nothing is outstanding after the acknowledgment, it does nothing more (the case of
a corrupted idle flit). A NAK outside the window is ignored and counted as a protocol error.

The replay timer counts cycles while flits are outstanding and no acknowledgment makes progress.
It restarts on progress and at every replay start. When it reaches ``REPLAY_TIME`` (256 at reset)
the transmitter replays from ``oldest_unacked``. Replays by the timer alone start
``REPLAY_TIME`` + 2 cycles apart. This covers a lost acknowledgment and a lost NAK,
together with NAK retry.

A NAK or a timer expiry during a replay restarts the replay from its own point. An acknowledgment
during a replay moves the replay pointer up to the new oldest flit when it was behind it, and ends
the replay when nothing remains to send. Replayed flits keep their sequence number, words and
control bits, and get fresh link fields and CRC. New flits wait until the replay has caught up
with ``next_seq``. After a replay of one flit a new flit can still leave one cycle ahead of the
replayed flit, which costs the far receiver a NAK round trip (section Protocol models).

Link start
----------

The two link resets come from separate dies and need not overlap, so flits sent before a reset can
still arrive after it. A receiver therefore trusts only a stream that the far transmitter made for
the receiver's current session, and every stream begins with a LINK START word that names it.

Each end holds an 8-bit session number S in the link domain. S changes only when the link domain
leaves reset. It then steps by one, skipping 0 (255 is followed by 1), or restarts at 1 when a
register-domain reset has been asserted since the previous exit. A register-domain reset alone
does not move the session of a running link. At power-up both resets are asserted, so the first
exit gives session 1 in either release order.

A register-domain reset that is asserted when the link domain leaves reset belongs to that exit.
The exit restarts at 1 and the next exit steps to 2. ``lrst_n`` and ``rrst_n`` pass separate
synchronizers, so pins released in one cycle can leave them a cycle apart in either order. An
``rrst_n`` released before ``lrst_n``, or at most one ``lclk`` period after it, therefore counts as
released with it. An ``rrst_n`` released four or more periods after ``lrst_n`` counts as a
register-domain reset asserted after the exit, and the next exit restarts at 1 again. Between one
and four periods either outcome can occur. The link domain ignores the synchronized register-domain
reset in the exit cycle and the cycle after it (``left_reset`` in ``reg_file``), and the exit clears
the restart request ahead of a new one (release 1.2). Counted at the synchronizer outputs, a
register-domain release at most two cycles after the link-domain release therefore belongs to the
exit, and one three or more cycles after it counts for the next exit. In simulation each synchronizer
takes exactly two cycles, so pins released two periods apart stand for a release one period apart
that resolves a cycle late. One chip reset that drives both pins is the
ordinary power-on, so this rule decides the session of the first link reset after every power-on.

Releases 1.0 and 1.1 let the register-domain reset set the restart request with priority over the
exit. When the synchronized reset is still asserted in the cycle of the exit, the request stays
set, and the next exit of a link-domain reset alone restarts at 1 again instead of stepping to 2.
The exit after that one steps. Pins released in one cycle usually leave their synchronizers in one
cycle, so this is the outcome of an ordinary power-on.

The transmitter holds the echo, which is the far session its stream is made for, and the stream
number N. A link reset sets both to 0, and N increments at every transmit restart. N wraps from 255
to 0. The LINK START word LS(S, echo, N) carries all three. After a link reset the transmitter sends
idle flits with the acknowledgment fields clear and then a flit with sequence number 0 that holds
only the LINK START in slot 0. That flit is stored and replayed like any other, so a lost LINK START
is repeated by the replay timer. The stream is open (``link_open``) once its LINK START is
acknowledged. Only then does ``core_tx_ready`` rise and are new flits taken, from sequence 1.

A receiver in START ignores every flit except a good LINK START flit, which has sequence number 0
and the LINK START alone in slot 0, and takes no link fields. Acknowledgments, NAKs, calendar
groups and credit counts are taken only in RUN, and so only from a stream made for the current
session. A good LINK START flit LS(s, e, n) is handled in either state as follows:

* In RUN, when s, e and n are those of the stream the receiver runs with, the flit is a duplicate.
  It is discarded and acknowledged, and nothing else happens.
* Otherwise the receive side restarts (``restart_rx``). The receiver, the queues and descriptors,
  the pending credit returns and the far calendar are cleared. If e equals S, the receiver then
  runs bound to the stream, sets ``expected`` to 1 and schedules an acknowledgment of 0. Otherwise
  it stays in START or returns to it.
* Independently, the transmit side restarts (``restart_tx``) when s differs from the echo, or when
  e is 0 and the local stream is open. The replay store, the outstanding count, the sequence
  numbers, the burst state and the packer credits (back to ``ROWS``) are cleared, the echo takes
  the value s, N increments, and a new LINK START goes out.

The acknowledgment fields of a LINK START flit are taken only when the receiver is in RUN after it
and the flit did not restart the transmitter, because otherwise they belong to an older stream. A
link reset clears both sides, sets S as above, sets the echo and N to 0 and puts the receiver in
START. The registers keep their values through either restart. ``LINK_RESTARTS`` counts a receive
restart only when the receiver was in RUN before the flit that caused it (release 1.1), so a clean
bring-up reads 0 and each loss of a running link adds one. Release 1.0 counts every receive restart,
the bindings of every clean bring-up included.

The LINK START sent on leaving reset carries echo 0, and no receiver binds to it, because no session
is 0. The far end normally answers it with a transmit restart and a LINK START made for the new
session, and the local end restarts its own transmitter when it binds to that stream. The second
local LINK START is the one acknowledged. The first data flit after a reset therefore waits for the
acknowledgment of the own LINK START, about one round trip plus ``ACK_TIME`` after that LINK START
is sent, or about two round trips plus ``ACK_TIME`` after the reset ends. This is an estimate: the
farreset run checks the restart but does not measure its time.

The exchange ends because a transmit restart needs a far session other than the echo of the local
stream, or a far end that has left reset (echo 0) while the local stream was open. Far sessions
change only at far link resets, and each lane keeps its order, so stale copies of a far LINK START
arrive before that end's later streams. Every reset therefore settles after at most one extra LINK
START in each direction.

Restarts lose data in flight. A partial packet in a cleared queue is lost, and the next segment
delivered on that channel starts a packet only if the far core began a new one. The adapter does
not check this. Segments that the packer took and the far end had not acknowledged are lost with
the replay store.

A session number is reused when a register-domain reset has been asserted since the previous exit,
after 255 link resets without one, and in releases 1.0 and 1.1 also at the first link reset alone
after both resets were released in one cycle, as from one chip reset at power-on. The reset end
then sends LS(s, 0, 0) with a session that the far end may be bound to. That word is not a copy of
the bound stream, whose echo is never 0, so the far end restarts its receive side as after any far
reset, and it restarts its transmitter when its stream is open or s differs from its echo. Otherwise
its current LINK START is still unacknowledged and already carries s as its echo, and the reset end
binds to its replay. On this path the far end acts as after any far link reset.

The message model shows one path on which reuse lost data in releases 1.0 to 1.2 (section Protocol
models). The reset end's LS(s, 0, 0) is lost on the wire, and a replay of the far LINK START whose
echo is s reaches the reset end first. The reset end binds to it and restarts its transmitter under
the name of its stream from before the reset, and the far end takes the new LINK START as a
duplicate and keeps its receive side. The far end then discards the first flits of the new stream
as duplicates behind its old expected number and acknowledges them, so a segment that the packer
took after the stream opened is lost without an error count, or the new LINK START is never
acknowledged and the stream stays closed until the next link reset. Rows still queued from the old
stream stay in the far queue, and their credit returns add to the new stream's credits. The path
needs a lost LINK START and a far LINK START replayed by its timer, which takes a lost
acknowledgment or a replay time below the round trip. Release 1.2 removes the reuse after a
combined release, but not the reuse after a register-domain reset or a wrap. Release 1.3 closes the
path with the far stream number below, except for one narrower path that it names.

Far stream number
-----------------

From release 1.3 every LINK START flit also carries the far stream number R, the number of the far
stream that the sender's receiver runs with, or 0 while it is in START. R is filled in each time the
flit leaves, replays included, so a LINK START replayed by its timer tells the far end which of the
far end's streams the sender runs with at that moment. Two rules use it.

* A good LINK START flit whose R is neither 0 nor the local stream number N is ignored. It restarts
  neither side, its link fields are not taken and nothing is counted. While a transmit restart is
  pending, only R = 0 is taken, since no far receiver can yet run with the stream that the restart
  begins. Such a flit was sent while the far receiver ran with an older stream of this end, perhaps
  one from before its last reset.
* A good LINK START flit with R = 0 that is not a copy of the stream the receiver runs with also
  restarts the transmitter when the local stream is open. Its sender's receiver is in START and runs
  with none of the local streams, so the open stream has lost its reader and its LINK START, already
  acknowledged, would never be sent again.

Link fields that arrive before the own LINK START has gone out were made for an older stream, and
from release 1.3 they count no protocol error.

A reset end leaves reset with N = 0, so it ignores every far LINK START that was sent while the far
receiver ran with one of its old streams, whose numbers are 1 or more. That is the replay of the
path above, so the reset end does not bind to it. It waits for the replay of its own LS(s, 0, 0),
which puts the far receiver in START, and binds to the far LINK START that follows, as after any
reset. It can bind only to a far stream whose LINK START left while the far receiver was in START.
A far receiver in START sends no acknowledgment, and it takes the data of a stream only after it has
bound to that stream's LINK START and acknowledged it, so a far receiver still bound to an old stream
of the same name has taken none of its data. It then holds exactly what it would hold bound to the
new stream, and taking the new LINK START as a copy of the old one loses nothing. The second rule
was found by the message model: without it, an end whose open stream's reader was restarted by the
reset end's LS(s, 0, 0) waits in START for a LINK START that the far end never sends again.

A far end of an earlier release leaves bits 31:24 at 0. The first rule then never applies, and the
second restarts the transmitter only when a far stream made in START finds the local stream open,
which a far end of release 1.2 does only after a reset of the local end, when the stream is not
open. Mixed releases therefore link up, and such a pair keeps the weakness of release 1.2. The
models do not cover mixed pairs.

Release 1.3 leaves one path open (design review E5). Flits stay on the wire for up to one lane
latency and a link reset lasts at least 16 cycles, so several resets can fall within one round trip.
When an end's session returns to an earlier value within that time, through a register-domain reset
or a wrap, while the far end restarts its transmitter for a session in between or after a reset of
its own, a far LINK START made for the earlier use of the session can still reach the end. The end
binds to it and acknowledges it, and the far end takes that acknowledgment for its newer LINK START
and opens a stream that no receiver runs with, whose data a later restart loses. The message model
finds the path with a register-domain reset and a link reset of one end and a link reset of the
other within a round trip, and in its wrap configuration, where one end is reset three times while
such a LINK START is on the wire. Release 2.0 closes it with the link guard below. The far stream
number costs a multiplexer on eight bits at flit select, two comparators and the gating of the
received LINK START, about 40 cells and two registers in ``tx_link`` and ``rx_link``. The same LINK
STARTs leave as before in every sequence of the normal bring-up, so the link start is no slower.

Link guard
----------

From release 2.0 a receiver ignores every flit for ``LINK_GUARD`` cycles after the link domain
leaves reset. A good LINK START in that time restarts neither side, its link fields are not taken
and nothing is counted, as for any other flit in START. The transmitter is not held. It sends its
LS(S, 0, 0) at once and repeats it on the replay timer, so the far end learns of the reset as before.

The guard outlasts every far flit that was sent before the far end could take anything that this
end sent before its last link reset. A far LINK START made for an earlier use of the session stops
being sent when the far end takes a later LINK START of this end or this end's acknowledgment of
it, and either word left this end before its last link reset began. The last copy of the old
far LINK START therefore reaches this end within one round trip of the start of the reset, and the
reset lasts at least 16 cycles. Every far LINK START taken after the guard left the far end after it
had taken all that this end sent before the reset, so it names the far end's current stream, and
binding to it and acknowledging it opens that stream and no other. The argument needs no state that
survives a reset, so it holds for any number of resets within the round trip and for a session that
returns through a register-domain reset, a wrap or a reset of both domains.

With a one-way PHY and channel latency of L cycles, from ``phy_tx_flit`` of one end to
``phy_rx_flit`` of the other, the last copy of a superseded far LINK START reaches the receiver's
decision stage at most 2L - 7 cycles after the exit. The exit is three cycles before the own first
LINK START is at ``phy_tx_flit``, and a flit reaches the decision stage two cycles after it is at
``phy_rx_flit``. The far end's restart register, flit select, CRC stage and output register
put its new LINK START on its pins 5 cycles after its decision, and a flit that it had selected
before can leave up to 4 cycles after that decision. The transmitter of this end sends nothing
after the fourth cycle of its reset counted from the pin, and its receiver leaves reset at least 19
cycles after the pin falls, since one cycle can be lost in sampling the 16-cycle pulse. The first
far LINK START made for the new session, the answer to this end's LS(S, 0, 0), reaches the decision
stage 2L + 12 cycles after the exit. ``LINK_GUARD`` must therefore be at least 2L, which leaves 7
cycles of margin. A value above 2L + 12 makes the end ignore that answer too, and the link then starts on the far end's next
replay, up to ``REPLAY_TIME`` cycles later. The reset value of 128 covers L up to 64 cycles, beyond
the 54 cycles up to which the window covers the round trip (section Window and timers). On a shorter
channel the first link start after power-on or a register-domain reset waits up to one
``REPLAY_TIME`` longer than in release 1.3, until software writes the channel's value. ``LINK_GUARD`` returns to its reset
value only on a register-domain reset and keeps its value through link resets, so a value written
once serves every later link reset. A value of 0 gives no guard, which is the rule of release 1.3.

These options were weighed against the open path.

.. csv-table:: Options for the open path of release 1.3
   :header: "Option", "Closes the path", "Link start", "Bits and cells", "Against a far end of 1.0 to 1.3"
   :widths: 22, 22, 18, 18, 20

   "Link guard (release 2.0)", "yes, for a channel with 2L within ``LINK_GUARD``, in every model configuration", "no slower for ``LINK_GUARD`` up to 2L + 12, otherwise up to one ``REPLAY_TIME`` slower", "no flit bits, one register and a counter, about 60 cells", "links up; the guard protects the 2.0 end's own resets, and a reset of the 1.x end keeps the weakness"
   "Acknowledgments taken only after a far LINK START has named the stream, with a LINK START copy sent outside the sequence on every binding", "in the model with lanes of one flit; a far end that is reset twice can still take acknowledgments queued behind a stale LINK START on a long lane", "no slower", "a spare bit of the LINK START word for the capability, a third source at flit select with a hold of the new-flit stage, about 150 cells", "needs a fallback to the rule of 1.3, since a 1.x end never names a stream after it has bound"
   "Session numbers that cannot return within a round trip", "no: a reset of both domains must restart the session at a fixed value, since no register survives it", "no slower", "none", "links up"
   "A number chosen by the end itself in bits 60:32", "no: no register survives both resets, and a register without a reset breaks the four-state reset check", "no slower", "up to 29 bits of the LINK START word", "links up"
   "A rule of use, such as a register-domain reset only while the far end is held in reset", "no: the wrap needs no software action", "no slower", "none", "links up"

The guard was chosen because it is the only option that closes the path for every way in which a
session can return, and because it works against a far end of any release. A far end of release
1.0 to 1.3 links up with a 2.0 end. The 2.0 end ignores the far end's stale LINK STARTs after its own
resets, so the pair loses nothing when the 2.0 end is the one reset. A reset of the 1.x end within a
round trip, with its session returning, can still bind that end to a stale LINK START of the 2.0 end,
and the pair then keeps the weakness of release 1.3 in that direction. The models do not cover mixed
pairs.

Transmit packing
================

Every segment that is not the last of its packet carries 32 bytes. A burst ends at the burst limit
(``BURST_LIMIT``, 1 to 8, 8 at reset), at the end of a packet, when the next segment is on another
channel or belongs to another packet, and when no segment is ready at the moment the packer would
place the next word after a finished segment. In the last case the BOUNDARY word that closes the
burst and opens nothing goes out at once, to avoid the far end holding a finished row while the core
pauses. Consecutive bursts share one BOUNDARY word, which closes the old burst and opens the new
one. A burst that is open when ``BURST_LIMIT`` is written may run to the larger of the old and new
limits.

A data word's queue lane is its index within its segment (0 to 3), and no flit may carry two words
for the same lane. The packer closes a flit early when the next data word would break this slot
rule. Full segments never trigger it. The rule therefore costs nothing at full rate and only pads
after short end-of-packet segments. Control words have no lane. Because a control word can stand
between two data words of one flit, the words on either side of it need different shifts, and the
crossbar is a full 4x4 select in which each lane takes its word from any slot.

Receive queues and credits
==========================

Queue store
-----------

The store is 512 rows of four 64-bit words, one word per lane, and a row holds one segment. Channel
c owns rows ``ROWS*c`` to ``ROWS*c + ROWS - 1``. Row r is in bank r[8:7] at macro address r[6:0],
and macro (lane l, bank b) holds lane l of rows 128b to 128b + 127. The slot rule means each of the
16 macros takes at most one write per cycle. A descriptor per row (start, end, byte code, 7 bits)
is held in flip-flops, 3,584 bits at any channel count.

A row is complete when the next data word of the same burst starts a new segment (after four
words) or when the closing BOUNDARY word arrives. Start comes from ``open_start`` for the first
segment of a burst, end and byte code from the closing BOUNDARY for the last one, and otherwise
end is 0 and the code is 0 (32 bytes). A CREDIT word completes nothing and ends no burst, so a
CREDIT word inside a segment cannot release a row before its end flag and byte code arrive. The
credit counts that a BOUNDARY word carries act only on the transmit credits. A row becomes
readable no earlier than the cycle after its last word is written.

A flit that breaks the slot rule or another rule of the control words can only come from a faulty
far end. It is still accepted in sequence and acknowledged. Each data word whose lane an earlier
word of the flit already holds is dropped, together with the rest of its segment when it would
start one, and each word that breaks a rule of the Bontebok-D2D interface, section Control words,
is ignored. The receive queues count at most one protocol error per cycle.

The read arbiter picks one channel per cycle, round robin among those with a complete row and
their registered ``core_rx_ready`` bit set. The four macros of the row's bank are read at one
address, a bank mux selects the bank in each lane, and the segment goes to the core through a
registered output. Reads keep up with the link, which writes at most one segment per cycle.

Credits
-------

The transmitter holds a credit count per channel in rows of the far queue, set to ``ROWS`` after a
link reset or a transmit restart. The packer takes a segment only against a credit. A segment whose
channel has no credit is held at the head of the staging, which holds the packer until a credit
returns, and ``core_tx_ready`` falls once the segments behind it fill the staging. A segment for a
channel at or above ``CHANNELS`` is taken, dropped and counted as a protocol error.

The receive queues count the rows that reads free, per channel, and present every channel's
pending count, capped at 7, in a register in every cycle. What is above the cap stays pending.
Every BOUNDARY word that the packer emits carries these counts and clears them, also when they are
all zero, so the returns normally ride on the bursts of the opposite direction. A standalone CREDIT
word is inserted only when one channel has ``CREDIT_BATCH`` rows pending (7 at reset) or
``CREDIT_TIME`` cycles (16 at reset) have passed since the first unreturned row. The receiver adds
the counts of every accepted BOUNDARY and CREDIT word to the transmit credits. The counts in a
BOUNDARY word that is rejected as a protocol error are ignored. Because the returns travel in the
sequenced stream, a lost one is replayed with the data and no credit is lost or counted twice. A
credit count takes a send and a return in the same cycle together, as the outstanding count does.

A segment that arrives for a queue with no free row can only come from a faulty far end. Its words
are dropped and counted as a protocol error, and the link does not stop. Channels at or above
``CHANNELS`` always show XOFF and no credit, and words that arrive for them are dropped and counted.
A row is never read while it is written, because it is read only when complete and written again
only after it has been read, its credit returned and the row reused by the far end.

Flow-control calendar
=====================

The occupancy of a channel is the number of its rows allocated to arriving segments and not yet
read. It is counted in 7 bits, which hold the 64 rows of a channel at 8 channels, and the two
thresholds are 7-bit fields. A channel goes XOFF when its occupancy reaches ``XOFF_THRESH`` (3 x
``ROWS`` / 4 at reset, 24 at 16 channels) and XON again when it falls to ``XON_THRESH`` (``ROWS`` /
2, 16). When the thresholds overlap, XOFF wins. Each transmitted flit carries one calendar group of
four channels. When a group holds a channel whose state changed since that group was last sent, the
lowest such group is sent. Otherwise a rotation pointer names the group, and it advances each time
it is used. The rotation runs over all four groups at any ``CHANNELS``. Changes in the low groups
can delay a high group for as long as they continue, which is a weakness only when the thresholds
are set close together. At the reset values a channel changes state at most once per eight reads or
arrivals.

The far calendar is updated from every good flit in RUN and is all XOFF after a link reset or a
receive restart. ``core_tx_xon[c]`` is high when the far calendar shows XON for c and the credit for
c is at least 6. The reserve of six rows covers what can still reach the packer after the bit falls:
one cycle for the output register, two cycles in which the core may still send, and three segments
in the boundary register and staging. Credits alone make the flow lossless. XON is advice that lets
the core avoid holding the packer on a channel without credit.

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
no asynchronous reset. Each unit takes the synchronized reset through a pipeline register of its
own, to keep the reset net from becoming a long path. Only control state is reset, and datapath
registers are qualified by valid bits that are reset. ``core_tx_ready`` is cleared from the
synchronizer output, one stage ahead of the packer, so no segment is taken in the cycle in which the
packer's reset begins.

A link-domain reset clears the link, the replay store, the credits, the queues and the calendar,
and returns the registers and counters to their reset values, all but ``LINK_GUARD`` (release 2.0),
which only a register-domain reset returns to its reset value. While it lasts, ``core_tx_ready``,
``core_rx_valid`` and ``core_tx_xon`` are low and register requests wait. A register-domain reset
clears the register side of the handshake, returns ``LINK_GUARD`` to its reset value and makes the
session restart at 1 at the next exit from a link reset, without moving the session of a running
link. While it lasts, ``reg_ack`` is
low and requests are ignored. Both clocks must run during either reset.

.. csv-table:: Minimum reset lengths
   :header: "Reset", "Minimum", "Why it is long enough"
   :widths: 20, 16, 64

   "``lrst_n``", "16 lclk cycles (14.2 ns)", "One cycle can be lost when ``sync_2ff`` samples the pin. The synchronizer (2 stages) and the unit pipeline register (1 stage) add latency but not width, so the unit resets are held for at least 15 cycles. That is longer than the longest link-domain pipeline, the receive path from ``phy_rx_flit`` to ``core_rx_*`` (about 11 stages), so a stage loaded only from the one before it is empty when the reset ends."
   "``rrst_n``", "4 rclk cycles (16 ns)", "One cycle can be lost in sampling, and the remaining 3 cycles exceed the register side's two stages (boundary register, then forward and acknowledge registers). The session restart request is held for at least 12 ns, which ``sync_2ff`` in the link domain samples over 13 cycles, so one that begins in the two cycles after a link exit, where it is ignored (release 1.2), is still taken."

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
data words and one BOUNDARY word, which also carries the credit returns for the opposite
direction's traffic. At full rate a BOUNDARY word leaves every 33 words (8.25 cycles), and in that
time the local reads free about eight rows, most of them of one channel, because the far end sends
one channel's segments as a burst. A standalone CREDIT word goes out only when one channel reaches
``CREDIT_BATCH`` = 7 pending rows between two BOUNDARY words, which needs nearly a whole burst's
rows to fall between them. Each CREDIT word delays the local stream by one word against the far
stream and so moves that split, and ``CREDIT_TIME`` (16 cycles) does not expire while BOUNDARY
words take every pending row each 8.25 cycles. CREDIT words are therefore rare at full rate.

.. csv-table:: Payload share (estimate; the workload run measured 272.43 Gb/s in sign-off run S4)
   :header: "Traffic", "Words per burst", "Payload share", "Payload (Gb/s)"
   :widths: 46, 18, 16, 16

   "one direction, or both with the returns in BOUNDARY words", "33", "32/33 = 97.0%", "279.3"
   "both directions, bound with one CREDIT word in every burst", "34", "32/34 = 94.1%", "271.1"

The goal of 270 Gb/s is met with a margin of 3.4% at the register reset values, and it would still
be met if every burst needed a CREDIT word.

Credit loop and single-channel rate
-----------------------------------

One channel alone is limited by its credit loop to ``ROWS`` segments per loop time. The loop is
about 23 cycles through both adapters, plus at most ``CREDIT_BATCH`` - 1 cycles of return batching,
plus twice the one-way PHY and channel latency L. The 23 cycles are an estimate from the pipeline
and are measured by the credits run. A BOUNDARY word of reverse traffic can carry a return earlier
than the batch.

.. csv-table:: Single-channel rate at 16 channels, ``CREDIT_BATCH`` = 7 (estimate)
   :header: "L (cycles)", "Loop (cycles)", "Share of full rate", "Data field (Gb/s)"
   :widths: 18, 22, 30, 30

   "0 to 1", "29 to 31", "100%", "288"
   "2", "33", "97%", "279"
   "4", "37", "86%", "249"
   "8", "45", "71%", "205"
   "16", "61", "52%", "151"
   "32", "93", "34%", "99"

A core that stops sending when ``core_tx_xon`` falls leaves up to six rows unused, which lowers the
share to about (``ROWS`` - 6) over the loop time. The throughput goals use all channels, whose 512
rows cover the loop for any L below about 190 cycles, even with the XON reserve, and are not
affected.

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
hold buffers remain at the SRAM inputs. Routed wires can move a macro's arrival by up to 10 ps, so
after routing a hookup whose macro leads by less than 20 ps takes the LVT or SLVT flavour of its
clock gate, which has the same footprint and pins.

.. csv-table:: Clock budget at SS
   :header: "Item", "Budget"
   :widths: 30, 70

   "insertion, corner pin to any flop or SRAM clock pin", "at most 350 ps: trunk 120, H-tree 90, gate stage 55, leaves 60, spare 25"
   "skew over the link domain", "at most 80 ps: flops within 25 ps of the mean, SRAM pins 15 to 35 ps early, giving a spread of 60 ps and 20 ps of margin"
   "uncertainty", "setup 25 ps, hold 8 ps, with 5% OCV on cells and nets"

SLVT is used in the trunk and H-tree, and at most 28% of all cells are SLVT. ``rclk`` (4.0 ns)
enters on the east edge beside the register port and drives a small tree of its own. In the shift
mode every clock runs at 5.0 ns. The test enable of every clock gate is ``scan_en``.

The crossings are the register request and the link side's acknowledge (levels through
``sync_2ff``), the held address and data, the two reset synchronizers and the session restart
request. The held data are constrained to one link-clock period.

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

From release 2.0 the two banks that share a gate of the lane's bank mux form a pair. Synthesis
builds each lane's bank mux from gates that each read two banks and chooses those two lane by lane
(banks 0 and 2 in lanes 0 and 1, 0 and 3 in lane 2, 0 and 1 in lane 3 of the 2.0 netlist), so the
floorplan takes the pairs from the netlist. Those gates stand in their pair's channel beside the
read pins, so that only their outputs cross to the lane's other channel. Each lane's write
registers stand in a band of 4.32 um under the lane's macros, and each write wire has one buffer at
the foot of each of its lane's two channels, so that the write wires reach the lane from below and
cross no macro. Each queue macro's 64 write-mask pins share one tie cell. Global placement aims at
a density of 0.55. The queue macros also stand upside down
(R180 and MX), with the read data pins at the top of the pin column toward the core port and the
write data below them, and the queue row starts at 49.7 um, which widens the routing gap above the
replay row from 4.3 to 6.5 um. Flipped, the M4 pins land on their tracks with the row raised by
0.024 um.

.. csv-table:: Pins
   :header: "Edge", "Ports", "Pins", "Pitch"
   :widths: 14, 50, 12, 24

   "south", "``phy_tx_flit``, ``phy_rx_flit`` in 20 lane groups of 16 transmit and 16 receive pins, in PHY lane order from west to east, with ``lclk`` and ``lrst_n`` at the west end", "642", "0.35 um on M5"
   "north", "``core_tx_*`` and ``core_rx_*``", "569", "0.39 um on M5"
   "east, north half", "``reg_*``, ``rclk``, ``rrst_n``, ``scan_*``", "111", "0.288 um on M4"

Spare cells
===========

From release 2.0 the layout carries spare cells, so that a later change of logic can be made in the
metal and via layers with the cells in place. They stand in 32 islands on a grid over the
standard-cell area, eight columns at a pitch of 29 um (the core width over eight) and four rows at
11, 33, 65 and 99 um of core height. The rows fall in the PHY band, the replay band beside the
macros, the queue channels and the core band. An island whose grid point falls on a macro or its
keep-out moves along x to the nearer side of it. The islands are created after global placement and
ahead of the scan stitch, and detailed placement legalizes them with the other cells.

The mix follows the changes of releases 1.1 to 1.3, each of which needed a scan flip-flop or a few
two-input gates. The largest, release 1.3 with 47 cells, was mostly NOR2, XNOR2, AO22 and AND cells
for a field compare and a multiplexer, 31 of them in ``rx_link`` and 16 in ``tx_link``.

.. csv-table:: Spare cells
   :header: "Cell", "Per island", "In all"
   :widths: 30, 20, 20

   "``NOR2x1``", "2", "64"
   "``XNOR2x1``", "2", "64"
   "``AO22x1``", "2", "64"
   "``AND2x2``", "2", "64"
   "``AND4x1``", "1", "32"
   "``OR2x2``", "1", "32"
   "``NAND2x1``", "1", "32"
   "``OA21x2``", "1", "32"
   "``INVx1``", "1", "32"
   "``BUFx2``", "1", "32"
   "``SDFHx1``", "1", "32"
   "``TIELOx1`` (ties the inputs)", "1", "32"
   "total", "16", "512"

An island holds 6.9 um of cells set in two rows, 1.87 um2, and all islands take 59.7 um2, which
is 0.2 points of utilization. The eight islands of the PHY band and the eight beside the replay macros hold
32 NOR2, 32 XNOR2 and 32 AO22 cells, against the 10, 8 and 8 that release 1.3 needed along that
band. Every point of every row lies within 36 um (Manhattan) of a free spare of every kind.

Every input of a spare gate is tied low through its island's own tie cell, and its output is left
open. The gates and tie cells are marked dont_touch, so that repair and the later stages keep them.
The spare flip-flops are not, since the clock tree builder refuses a flop it may not touch. Each
takes ``lclk`` through an always-enabled gate like any ungated flop, ``scan_en`` at SE and the tie
at D, and sits on the scan chains: the stitch takes it into a link-domain chain by location like
every other flop, so the chains hold the flops of the logic and the 32 spares, and the scan shift
and the chain count include them. An ECO that uses a spare flop reconnects its D, and its clock if
the new register needs a gated one, and leaves SI, SE and QN alone, so the flop keeps its place in
its chain and the shift pattern is unchanged.

A spare is named ``spare_II_KIND_N``, where II is the island (01 to 32, west to east and then south
to north) and KIND the cell's function in lower case (``nor2``, ``xnor2``, ``ao22``, ``and2``,
``and4``, ``or2``, ``nand2``, ``oa21``, ``inv``, ``buf``, ``sdfh``). The tie cell ``spare_II_tie``
drives the net ``spare_II_low``. A spare is free while every data input is on its island's
``spare_II_low``. An ECO takes, of the free instances that match ``spare_*_KIND_*``, the one whose
centre lies nearest (Manhattan) to the cells it is to join, and reconnects its pins. ``make
r2-spares`` lists every spare with its place and state, and for each kind the largest distance from
any point of any row to the nearest free spare.

Power grid
==========

Rails on M1 and M2 follow the rows. The lower mesh uses straps on M5, M6 and M7, and straps on M5
cross every macro to reach its M4 supply pins. Straps on M8 and M9 form the upper mesh and are the
block's supply pins. IR analysis takes the macros' Liberty power with 3 mW added to each two-port
and 2 mW to each single-port macro, and the cell power from the workload activity.

.. csv-table:: Supply straps
   :header: "Layer", "Direction", "Width (um)", "Pitch per net (um)", "Share of the layer"
   :widths: 10, 14, 12, 18, 30

   "M5", "vertical", "0.12", "5.4, and 2.16 over the macros", "4% for both nets"
   "M6", "horizontal", "0.288", "5.4", "11% for both nets"
   "M7", "vertical", "0.544", "5.4", "20% for both nets"
   "M8, M9", "horizontal, vertical", "2.0", "VSS VDD VSS in each 9.6", "VSS 42%, VDD 21%"

The microbumps lie on a 45 um grid for each rail, VDD at (22.5 + 45i, 22.5 + 45j) um from the core
origin and VSS offset by half a pitch in both directions, with 16 um pads. Each bump is modelled as
feed points on the M9 straps under its pad. Over this core of 232 x 116 um, 2.6 pitches tall, VDD
has 15 bumps and VSS only 10, so VSS takes two M8 and M9 straps for each VDD strap. Every SRAM, 8.4
um wide, has M7 straps of both nets above it, so that its current reaches M7 over at most 2.7 um of
M6.

The static IR limit of 3% per rail is split as a design budget, because the drops in the two
meshes add: 1.5% for M8 and M9 from the bumps and 1.5% for M7 down to the cell rails and the macro
pins. The measured split is in the run records. The VDD upper mesh takes 1.7%, above its share,
because its metal went to VSS, and the lower part takes 0.6%, so the total stays within the limit.

Scan
====

Every flip-flop is a scan flop, swapped after the floorplan and stitched by location after global
placement. There are 15 chains on ``lclk`` (``scan_in[14:0]``, about 600 flops each) and one on
``rclk`` (``scan_in[15]``). From release 2.0 the 32 spare flops are on the link-domain chains too
(section Spare cells). The ASAP7 scan flop has only a QN output, so the chains invert. No
chain ends on the first stage of a synchronizer. ``scan_en`` and ``scan_mode`` have no boundary
register, because a registered shift enable would itself shift and turn every other shift cycle
into a capture. They drive a buffer tree from the pin and are timed in the shift mode.

Protocol models
===============

The link protocol is checked in two Murphi models at the smallest sizes at which requests collide.
The message model joins two ends by a lane in each direction that holds one flit and can lose or
corrupt it. It has sequence numbers modulo 4 with at most two flits outstanding, one channel with
two queue rows (one in some configurations, below), data from one end only, and a bounded number of
link resets, register-domain resets and flit faults. An end leaves a link reset alone or together
with its register-domain reset, which stands for a release within one cycle of the link exit, and at
power-on both resets of each end are released together or in any order. Session numbers follow
section Link start with a wrap after 3 in place of 255, under the session rule of release 1.2 or
that of releases 1.0 and 1.1. Data, credit words and link fields carry the stream they belong to and
the count of link exits of its sender, for checking only, because a reused session can repeat the
name of an older stream. The pipeline model follows the transmit side of one end edge by edge
through the stages of the replay loop, with a replay store of two entries behind one port, against
the far receiver of the message model.

The link guard is modelled without a count of cycles. At a link exit every flit on the wire towards
the end is old for it, and so is every flit that the far end sends while a flit that the end sent
before the exit is still on the wire towards the far end. While the guard runs the receiver ignores
every flit, and the guard may end in any later step once no flit old for the end and no flit that
the end sent before its exit is on the wire. This stands for a ``LINK_GUARD`` of at least 2L
(section Link guard), which the model takes as given and does not check.

The message model reports an error when a data word is accepted out of order, twice, after a gap or
from an older stream, when a transmitter takes an acknowledgment, NAK or credit return of another of
its streams or outside its window, when a credit return takes the count above the queue size, when a
LINK START stands anywhere but at sequence 0, when a transmitter restarts more than once per far
reset, and when a link exit gives a session that the end has used since its last restart at 1 or
wrap without a register-domain reset asserted since the previous exit. A register-domain reset
released within one cycle of the exit counts as consumed by it. Its invariants conserve the credits
of the channel, and its liveness property requires that both receivers can always get back to RUN,
bound to the current far streams with nothing outstanding. Two cover properties require that a
receiver in its guard meets a far LINK START old for it and, where a session can return, one made
for an earlier use of its session. A second mode checks only what the ends deliver (data order, data
for a full queue, restarts and liveness), with link fields and credit words taken as the adapter
takes them. The pipeline model reports an error when a replay read and a new-flit write fall in one
edge, a new flit overwrites an unacknowledged one, or the flit replayed on a NAK is not at the pins
in cycle 8. It requires that the outstanding count equals the live store entries and that the
pipeline can always drain.

.. csv-table:: ``make model`` results (4 threads, commit 307341a, session rule of release 1.2 and link start rule of release 2.0, a run stopped at 300 s counts as failed)
   :header: "Model and configuration", "Result", "States", "Time"
   :widths: 58, 12, 16, 10

   "pipeline", "pass", "489,452", "29 s"
   "message, one lost or corrupted flit, no reset", "pass", "2,453,486", "78 s"
   "message, both resets released together at power-on, then two link resets of either end or both at any time, no flit fault", "pass", "6,474,896", "196 s"
   "message, as above with one link reset, checking only what the ends deliver", "pass", "1,737,423", "47 s"
   "message, no traffic, resets released in any order at power-on, then five link resets and three register-domain resets, sessions 1 to 3", "pass", "21,524", "0 s"
   "message, one link reset and one register-domain reset, one queue row", "pass", "620,814", "17 s"
   "message, three link resets, sessions 1 to 3, one queue row (wrap)", "pass", "1,229,196", "35 s"
   "message, two link resets and one register-domain reset, sessions 1 to 3, one queue row (residual)", "pass", "3,416,913", "104 s"

With two queue rows the register configuration passed too (12,690,448 states, 398 s on 8 threads,
``make model-register-rows``), and so did wrap (18,017,228 states, 477 s on 8 threads, run once
outside ``make model``). Residual with two rows explored 59 million states without an error in 928 s
on 4 threads, but its liveness check had not finished when the run was stopped at 1,200 s, so ``make
model`` runs it with one row. Under the rule of release 1.3 the wrap and residual configurations
failed on the path of design review E5, and ``make model-residual`` requires that they still fail
without the guard (41,049 and 68,924 states).

``make model-bug`` plants six faults and finds each of them, after 5 to 136,547 states: a replay
read in the edge of a new-flit write, a NAK that frees the flit it names, a receiver that binds to a
stream made for another session, the link start rule before its last change, and a guard that ends
while a far flit old for the end, or a flit that the end sent before its exit, is still on the wire.
Each of the two guard faults brings back the path of design review E5. ``make
model-reuse`` requires the session rule of releases 1.0 and 1.1 to fail the reuse check, and a
reused session to lose data under either session rule with the link start rule of releases 1.0 to
1.2.

The models forced the link start rule of section Link start. A restart on every new far session, and
then a separate start acknowledgment word, failed in the message model. A receiver in START took a
stale far LINK START, credits were counted twice after a reset of one end, the two ends restarted
each other without end, a segment was delivered twice, and two resets deadlocked the start
acknowledgment. Each failure came from a receiver bound to a far stream that began before the far
end knew the receiver's current session. Both rules gave way to the trusted streams with echo and
stream number. The first form of that rule restarted the transmitter on every LINK START with echo
0, and it fails without any reset or flit fault (``make model-bug``, 42 states). A replayed far LINK
START restarted a transmitter twice for one far reset and could open a stream on the acknowledgment
of the stream before. An echo of 0 therefore restarts the transmitter only once the local stream is
open, and the acknowledgment fields of a LINK START flit are taken only when it leaves the receiver
in RUN without a transmit restart.

The models also settled three rules of sections NAK and replay and Sequence numbers and window. An
acknowledgment during a replay moves the replay pointer past freed flits, the window check uses the
registered outstanding count, and no acknowledgment or NAK is sent before RUN or taken before the
own LINK START has gone out. One weakness of the pipeline stays open. The new-flit stage holds only
in edges that issue a replay read and while replay data is at flit select, so after a replay of one
flit a new flit can leave one cycle ahead of the replayed flit. The far receiver recovers by a NAK
round trip. Holding the new-flit stage also while the read is in the macro output register would
remove it.

Under the session rule of releases 1.0 and 1.1, a register-domain reset released in the cycle of the
link exit leaves the restart request set. One chip reset on both pins does this at power-on, so an
end leaves reset in session 1 and its next link reset alone gives session 1 again (3 rules). The
traffic-free run passes under the rule of release 1.2, in which a session is reused only after a
register-domain reset asserted since the previous exit, or at a wrap.

Session reuse lost data under the link start rule of releases 1.0 to 1.2. The model finds a reset
end that rebuilds the name of its stream before the reset, which the far receiver then takes as a
copy of the stream it runs with. In the trace of ``make model-reuse`` (releases 1.0 and 1.1, 28
rules) both ends leave power-on reset in session 1 and each restarts its transmitter on the other's
LS(1, 0, 0). End 0 opens on end 1's acknowledgment of LS(1, 1, 1), sends data word 0 at sequence 1
and is reset, while end 1's own LINK START is still unacknowledged and end 1 owes a second
acknowledgment of 0 to a replayed copy of end 0's LINK START. End 0 leaves reset in session 1 again.
Before it sends its LS(1, 0, 0), it binds to end 1's replayed LS(1, 1, 1), whose echo is its
session, and restarts its transmitter with echo 1 and stream number 1, so its new stream is again
LS(1, 1, 1). End 1 accepts the old word 0 and expects sequence 2. It takes the new LS(1, 1, 1) as a
duplicate, so its receive side is not restarted, and its owed acknowledgment of 0 opens end 0's new
stream. The new word 0 at sequence 1 is discarded as a duplicate and acknowledged, word 1 is
accepted, and word 0 is lost with no error counted. Under the session rule of release 1.2 the same
trace follows a register-domain reset asserted while the link runs. With one queue row that run
ends on data for a full queue instead, because the far queue keeps the row of the old stream while
the reset end's credits start again at ``ROWS``. In the adapter the trace needs the reset end's
LS(1, 0, 0) lost on the wire and replays of both LINK STARTs, which come from lost acknowledgments
or a replay time below the round trip.

Under the rule of release 1.3 the replayed LS(1, 1, 1) carries far stream number 1, the number of
end 0's old stream that end 1 still runs with, and end 0, whose stream number is 0 after its reset,
ignores it. The register configuration passes with its liveness property, so no stream stays closed,
and with the credit invariant, so no row or credit of the old stream reaches the new one. The first
form of the rule lacked the restart on a far stream made in START. The register run then failed its
liveness property. End 1 was reset with a register-domain reset, and its LS(1, 0, 0) put end 0's
receiver in START and restarted end 0's transmitter. End 1's new stream, bound to end 0's old one,
had opened meanwhile, so end 1 rebound to end 0's new stream without a transmit restart. End 0
ignored end 1's only LINK START, which named end 0's old stream, and waited in START for a LINK
START that end 1 had no reason to send. The models do not cover a pair of ends of different
releases.

Release 1.3 left the path of design review E5 open, and ``make model`` failed on its wrap
configuration. In one wrap trace (21 rules) end 1 sent LS(1, 0, 0) and was reset twice, to session
3, before end 0 took that word and restarted as LS(1, 1, 1). End 1 was reset once more, wrapped to
session 1 and bound to LS(1, 1, 1), while end 0 had bound to end 1's LS(3, 1, 1) and restarted as
LS(1, 3, 2), which end 1's acknowledgment of 0 then opened. With the guard of release 2.0,
LS(1, 1, 1) is on the wire at end 1's last exit and arrives while its guard runs, so the wrap and
residual configurations pass. The guard does not replace the far stream number. With the guard and
without the far stream number the register configuration fails on the path of releases 1.0 to 1.2
above, where the reset end's new stream never opens (liveness, 623,246 states, checking only what
the ends deliver). The far end replays its LINK START after it has taken all that the reset end sent
before its reset, so the replay can arrive after the guard.

The models leave out the CRC (a corrupted flit is a lost one), the slot rule, partial flits and the
crossbar, the calendar, XON/XOFF and the register port. Credits return only in CREDIT words, which
gives the same counts as returns in BOUNDARY words. The timers expire only when no flit is in
flight, so programmed values below the round trip are not covered, and two flit faults, or a reset
together with a flit fault, are not run. The guard ends on the flits in flight and not on a count,
so a ``LINK_GUARD`` below 2L is not covered, and because a lane holds one flit an end sends nothing
after its exit while a flit that it sent before the exit is still on the wire. With lanes of two
flits, run once for the residual configuration with one queue row, the guard passes too
(19,793,250 states, 881 s on 8 threads), and the rule of release 1.3 fails. An end may wait
before it sends its LINK START, which stands for a LINK START lost on the wire. A register-domain
reset acts on the session only, so the register side of the handshake and the synchronizer delays
are not modelled. Sessions wrap after 3 in place of 255, so a wrapping exit waits until no flit sent
to or by the end during the session's earlier use is on the wire. A receiver that runs with an older
stream of the same name and has accepted nothing since it bound holds what it would hold bound to
the new stream, so the model takes its acknowledgments for the new stream and moves its binding to
the new stream when the new LINK START arrives. A reused name taken as a copy after the receiver
accepted data is an error.

Verification
============

The testbench is written from this document and the interface document, independently of the
RTL. It stands one adapter as ``dut`` with a far-end model that checks every flit, returns
acknowledgments, credits and calendar, injects CRC errors and lost acknowledgments, resets out of
step with the adapter, and stalls the core. In every run it judges each calendar group that leaves
against the states that this document allows for the queue occupancy that it counts at the pins,
and it fails any flit replayed more than the replay loop's 10 cycles after an acknowledgment freed it.

.. csv-table::
   :header: "Run", "Purpose"
   :widths: 16, 84

   "workload", "all channels both ways, 1 KiB packets, 256-byte bursts, core draining every cycle, registers at their reset values. It prints ``FIGURE link_gbps`` and ``FIGURE payload_gbps`` and gives the activity for power."
   "errors", "CRC errors, lost acknowledgments and NAKs, NAK retry and the replay timer. It prints ``FIGURE replay_cycles``."
   "r1_hold", "one channel's ``core_rx_ready`` held low under full traffic on it and others, with CRC errors"
   "r2_regreset", "link reset alone in each phase of a register access, followed by a read"
   "r11_pause", "mid-packet pause of the core, delivery within the latency limits"
   "resets", "each reset alone in mid-traffic and both together at minimum length, random start states, each cycle of a crossing, an access in the first cycle after each reset"
   "farreset", "far-end link reset out of step with the adapter, two resets within a round trip and both ends together, register-domain resets followed by link resets (session reuse), and the reset traces of the protocol models"
   "wrap", "sequence numbers past 255 with 128 flits outstanding and replays across the wrap"
   "bytes", "every byte code at both core ports, code 0 as 32 bytes"
   "credits", "CREDIT words inside segments, credit counts in BOUNDARY words, sends and returns in one cycle, single-channel rate against L, and a build at ``CHANNELS`` = 8 with traffic for channel 9"
   "slots", "short end segments that close flits early, control words in every slot, and far-end flits that break the slot rule"
   "e5_reuse", "design review E5 on lanes of 48 cycles (``+lane=N`` sets the lane of any run): the dut reset several times within one round trip while the far end repeats a LINK START made for an earlier use of the dut's session, which returns to that value through a register-domain reset and through the session wrap, with ``LINK_GUARD`` at 128 and at 2L. No stream may open on an acknowledgment made for another stream, every segment taken after the new streams open must arrive once and in order, and the error counters must be exact. It prints ``FIGURE link_start_cycles`` and ``FIGURE link_start_reset_guard_cycles``."
   "replay_ack", "after ``wrap``: a replay by the timer and one by a NAK, each overtaken by an acknowledgment that frees every flit or all but two. The rest are replayed before any new flit, and new flits follow within 10 cycles and one a flit still replayed."
   "restart_xon", "after ``farreset``: receive restarts and link resets with every queue empty, with one queue past ``XOFF_THRESH``, and with ``XOFF_THRESH`` 0"
   "overlap_xon", "after ``r1_hold``: ``XOFF_THRESH`` 2 and ``XON_THRESH`` 74 with one held queue at 1, 2 and 3 rows, XOFF in every flit from 2 rows, the groups in turn"
   "timer_zero", "after ``errors``: the spacing of LINK START repeats and NAK repeats at ``REPLAY_TIME`` and ``NAK_TIME`` of 1, 0, 2 and 5, 0 acting as 1"

The project's own scripts cover the scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the SLVT share, insertion and skew
by flop group and macro, the hold-buffer area and the utilization.
