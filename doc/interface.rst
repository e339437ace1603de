======================
Bontebok-D2D interface
======================

The adapter has a PHY port on the south edge, two core ports on the north edge, and the register
port and scan on the east edge. Every port on ``lclk`` is sampled and driven at the rising edge of
``lclk``. Cycle n runs from edge n to edge n+1, a registered output holds in cycle n the value
loaded at edge n, and an input driven in cycle n is sampled at edge n+1. The function behind the
ports, the link protocol included, is specified in the Bontebok-D2D specification.

``CHANNELS`` is the number of channels (16, range 8 to 16) and must match at both ends of a link.
``ROWS`` is 512 / ``CHANNELS`` rounded down, the queue rows per channel.

Ports
=====

.. csv-table::
   :header: "Port", "Dir", "Width", "Clock", "Meaning", "Boundary register"
   :widths: 17, 5, 6, 8, 46, 18

   "``phy_tx_flit``", "out", "320", "lclk", "flit to the PHY", "output register"
   "``phy_rx_flit``", "in", "320", "lclk", "flit from the PHY", "input register"
   "``core_tx_valid``", "in", "1", "lclk", "a segment is offered", "input register"
   "``core_tx_ready``", "out", "1", "lclk", "the adapter takes an offered segment", "output register"
   "``core_tx_data``", "in", "256", "lclk", "segment bytes, byte k at bits 8k+7:8k", "input register"
   "``core_tx_channel``", "in", "4", "lclk", "channel of the segment", "input register"
   "``core_tx_start``", "in", "1", "lclk", "first segment of a packet", "input register"
   "``core_tx_end``", "in", "1", "lclk", "last segment of a packet", "input register"
   "``core_tx_bytes``", "in", "5", "lclk", "byte code of an end segment", "input register"
   "``core_tx_xon``", "out", "16", "lclk", "per channel, far calendar shows XON and the credit is at least 6", "output register"
   "``core_rx_valid``", "out", "1", "lclk", "a segment is delivered in this cycle (strobe)", "output register"
   "``core_rx_ready``", "in", "16", "lclk", "per channel, the core can take segments of that channel", "input register"
   "``core_rx_data``", "out", "256", "lclk", "segment bytes, as on the transmit side", "output register"
   "``core_rx_channel``", "out", "4", "lclk", "channel of the segment", "output register"
   "``core_rx_start``", "out", "1", "lclk", "first segment of a packet", "output register"
   "``core_rx_end``", "out", "1", "lclk", "last segment of a packet", "output register"
   "``core_rx_bytes``", "out", "5", "lclk", "byte code of the segment", "output register"
   "``reg_req``", "in", "1", "rclk", "register request, four-phase level", "input register"
   "``reg_write``", "in", "1", "rclk", "1 for a write, 0 for a read", "input register"
   "``reg_addr``", "in", "8", "rclk", "byte address", "input register"
   "``reg_wdata``", "in", "32", "rclk", "write data", "input register"
   "``reg_ack``", "out", "1", "rclk", "register acknowledge", "output register"
   "``reg_rdata``", "out", "32", "rclk", "read data, valid while ``reg_ack`` is high after a read", "output register"
   "``lclk``", "in", "1", "", "link clock, 0.8888 ns", "none"
   "``rclk``", "in", "1", "", "register clock, 4.0 ns, asynchronous to ``lclk``", "none"
   "``lrst_n``", "in", "1", "async", "link-domain reset, active low", "``sync_2ff``"
   "``rrst_n``", "in", "1", "async", "register-domain reset, active low", "``sync_2ff``"
   "``scan_en``", "in", "1", "", "scan shift enable and clock-gate test enable", "none (buffer tree)"
   "``scan_mode``", "in", "1", "", "test mode, 1 during scan test and 0 in function", "none (buffer tree)"
   "``scan_in``", "in", "16", "shift", "chain inputs, 0 to 14 on ``lclk``, 15 on ``rclk``", "first flop of the chain"
   "``scan_out``", "out", "16", "shift", "chain outputs, tied 0 in the RTL", "last flop of the chain"

Every input on ``lclk`` or ``rclk`` goes straight into a register and every output comes straight
from one, so neither core interface has a combinational path across the routing channel.

Flit format
===========

Flit bits 255:0 are the data field and bits 319:256 the sideband, sideband bit k being flit bit
256+k. Slot s (0 to 3) is flit bits 64s+63:64s. PHY lane j (0 to 19) carries flit bits 16j+15:16j,
so lanes 0 to 15 carry the data field and lanes 16 to 19 the sideband.

.. csv-table:: Sideband
   :header: "Bits", "Field"
   :widths: 12, 88

   "31:0", "CRC-32"
   "39:32", "sequence number, 0 in an idle flit"
   "43:40", "word valid, bit 40+s for slot s"
   "47:44", "control, bit 44+s for slot s, meaningful only where the slot is valid"
   "48", "acknowledgment valid"
   "49", "NAK, meaningful only with bit 48 set"
   "57:50", "acknowledged or NAKed sequence number"
   "59:58", "calendar group g"
   "63:60", "XON for channels 4g to 4g+3, bit 60+i for channel 4g+i, 1 for XON"

An empty slot carries zeros, and its control bit is 0. A flit with no valid word is an idle flit.
Bits 63:48 are link fields, regenerated on every transmitted flit, replays included. A good flit
received in RUN with bit 49 set and bit 48 clear has its acknowledgment field ignored and counts a
protocol error.

The CRC uses the IEEE 802.3 polynomial 0x04C11DB7, neither reflected nor inverted, with initial
value 0xFFFFFFFF (the CRC-32/MPEG-2 parameters, check value 0x0376E6E7). It covers the 288-bit
message M = {sideband[63:32], data[255:0]}, fed from M[287] down to M[0], and CRC bit 31 is
sideband bit 31. A received flit whose CRC does not match is bad and nothing in it is used.

While the link domain is in reset, ``phy_tx_flit`` is a valid idle flit with every field zero
except the CRC, which is 0x54B292A9.

Control words
=============

A word whose control bit is set is a control word, with its type in bits 63:61. Reserved bits are
sent as 0 and ignored on receipt. The credit counts in a BOUNDARY or CREDIT word give the rows
returned to the far transmitter, 3 bits per channel, channel c at bits 3c+2:3c. Every BOUNDARY word
carries the pending counts, which are often zero, and a CREDIT word is sent only when a return is
due before the next BOUNDARY word.

.. csv-table::
   :header: "Type (63:61)", "Word", "Fields"
   :widths: 10, 14, 76

   "001", "BOUNDARY", "60 close (an open burst ends here), 59 close_end (its packet ended), 58:54 close_bytes (byte code of the closed burst's last segment, only with close_end, else 0), 53 open (a burst opens, 0 means the link goes idle), 52 open_start (its first segment starts a packet), 51:48 open_channel, 47:0 credit counts"
   "010", "CREDIT", "60:48 zero, 47:0 credit counts"
   "011", "LINK START", "60:32 zero, 31:24 far stream number (the number of the far stream that the sender's receiver runs with, 0 in START, filled in each time the flit is sent), 23:16 stream number, 15:8 echo (the far session the stream is made for, 0 after a link reset), 7:0 session. The word stands only in slot 0 of a flit with sequence number 0 and no other valid word. Releases 1.0 to 1.2 send bits 60:24 as zero."

The receiver counts a protocol error and ignores the word for any other type, a BOUNDARY with
close and open both 0, a BOUNDARY with close set when no burst is open, a BOUNDARY with close clear
when a burst is open, a data word when no burst is open, and a LINK START anywhere else. The credit
counts of an ignored BOUNDARY word are ignored too. A flit in which a data word is for a queue lane
that an earlier word of the flit already holds breaks the slot rule. It is still accepted in
sequence and acknowledged. That word is dropped, together with the rest of its segment when it
would start one, and a protocol error is counted. The other words of the flit are used.

Byte code
=========

``core_tx_bytes``, ``core_rx_bytes``, ``close_bytes`` and the queue descriptors use one 5-bit code.
Codes 1 to 31 mean that many bytes, and code 0 means 32 bytes. A segment of code b carries
ceil(b/8) data words, so codes 1 to 8 carry one word, 9 to 16 two, 17 to 24 three, and 25 to 31
and 0 four. Only an end segment can be shorter than 32 bytes. Every other segment carries 32 bytes
whatever its byte code says, and is delivered with code 0.

Core transmit port
==================

A segment is taken at a rising edge at which ``core_tx_valid`` and ``core_tx_ready`` are both
high. Word w of a segment is ``core_tx_data[64w+63:64w]`` and becomes queue lane w. The core marks
the first segment of a packet with start and the last with end, both for a one-segment packet. All
segments of a packet use one channel, and the core may interleave packets of different channels
at segment boundaries. The adapter carries start and end as given and does not check them. The
core can change or withdraw an offer while ``core_tx_ready`` is low.

``core_tx_ready`` is low while the link domain is in reset, until the own current LINK START is
acknowledged (STATUS bit 1), and while the staging after the input register is full. The staging
holds three segments, and the input register counts as one of them in every cycle after a cycle in
which ``core_tx_ready`` was high, whether or not a segment was taken. With two segments staged and
no offer, ``core_tx_ready`` therefore alternates between high and low. The time from a reset to the
first segment taken is derived in the Bontebok-D2D specification, section Link start.

The packer is held by a segment whose channel has no credit, by a replay, and by a full window of
128 flits. A held packer stops emptying the staging, so segments can still be taken after the hold
begins. A segment held for lack of credit stays at the head of the staging, and at most two more are
taken behind it. During a replay or with the window full, the packer goes on taking segments until
its flit buffers and then the staging are full. The core should offer a segment for channel c only
while ``core_tx_xon[c]`` is high, and must stop offering channel c within two cycles after the bit
falls. A segment offered without a credit is still taken, and it then holds every channel until a
credit for its channel returns. A segment for a channel at or above ``CHANNELS`` is taken, dropped
and counted as a protocol error. ``core_tx_xon`` is 0 for those channels, in reset, and after a
restart until the far calendar shows XON.

Core receive port
=================

``core_rx_valid`` is high for one cycle per delivered segment, with ``core_rx_data``,
``core_rx_channel``, ``core_rx_start``, ``core_rx_end`` and ``core_rx_bytes``. The core cannot stall
a delivery and must take every segment that is presented. Bytes at and above the byte code in
``core_rx_data`` are undefined. Segments of one channel are delivered in the order in which the far
core sent them, and start and end are delivered as the far core gave them. Rows that a link reset
or a receive restart removed from a queue are not delivered, so the core can see a packet without
its end.

Segments of channel c are presented only while its ready bit allows. If ``core_rx_ready[c]`` is
driven low in cycle n, segments of channel c can still be presented in cycles n+1 and n+2, and
none is presented from cycle n+3 on until the bit is driven high again. Among channels with a
complete segment and their ready bit set, one segment per cycle is presented in round-robin order.

Latency
=======

The following limits hold while no replay runs and the window is not full. The testbench checks the
two LINK START rows as given, and the last row for a duplicate LINK START. It checks the rest only
against wider bounds, in a few runs: segments delivered within L + 32 cycles across pauses, and
flits acknowledged within 2L + 28 cycles. From release 2.0 a LINK START that reaches the receiver within ``LINK_GUARD`` cycles after a
link exit is ignored and restarts nothing, so the second row applies only to a LINK START taken
after the guard. At the reset value of ``LINK_GUARD`` and a short channel, the far end's answer to
the own first LINK START therefore waits for the far end's replay timer. The replay loop, from a NAK at ``phy_rx_flit`` to the first replayed flit at
``phy_tx_flit``, is given in the Bontebok-D2D specification, section Pipeline and replay loop.

.. csv-table::
   :header: "From", "To", "At most"
   :widths: 44, 36, 20

   "``lrst_n`` rising", "LINK START at ``phy_tx_flit``", "32 cycles"
   "LINK START at ``phy_rx_flit`` that restarts the transmitter, outside the link guard", "new own LINK START at ``phy_tx_flit``", "32 cycles"
   "last segment before a pause taken from the core", "closing BOUNDARY at ``phy_tx_flit``", "12 cycles when the packer is empty and the core offers nothing more meanwhile, and 15 otherwise, behind segments already waiting in the packer too. Both need credit for every segment."
   "flit at ``phy_rx_flit`` that completes a row", "segment on ``core_rx_valid``", "10 cycles, plus one per segment served first"
   "first unacknowledged flit at ``phy_rx_flit``", "acknowledgment at ``phy_tx_flit``", "``ACK_TIME`` + 10 cycles"
   "bad, early or duplicate flit at ``phy_rx_flit``", "the NAK or acknowledgment it causes at ``phy_tx_flit``", "10 cycles"

A binding counts its LINK START flit as the first unacknowledged flit.

Register port
=============

The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and keeps
them until ``reg_ack`` rises. It then lowers ``reg_req`` and can start the next access after
``reg_ack`` falls. ``reg_ack`` stays high until ``reg_req`` falls. ``reg_rdata`` is valid while
``reg_ack`` is high after a read. An access takes a few ``rclk`` cycles, for two synchronizers in
each direction, and waits while the link domain is in reset. A write is in force in the link domain
before ``reg_ack`` rises.

Addresses are byte addresses of 32-bit registers. An unmapped address, including one with bits 1:0
not zero, reads 0 and ignores writes. Unused bits read 0, and a write stores only the listed bits.
A field reads back as written, and where the table says so, a value acts as another.

.. csv-table:: Register map
   :header: "Address", "Name", "Access", "Reset", "Bits"
   :widths: 10, 20, 8, 18, 44

   "0x00", "ID", "RO", "0xD2DA0200 + ``CHANNELS`` (0xD2DA0100 + ``CHANNELS`` in releases 1.0 to 1.3)", "31:0"
   "0x04", "XOFF_THRESH", "RW", "3 x ``ROWS`` / 4", "6:0"
   "0x08", "XON_THRESH", "RW", "``ROWS`` / 2", "6:0"
   "0x0C", "BURST_LIMIT", "RW", "8", "3:0, 0 acts as 1, 9 to 15 act as 8"
   "0x10", "ACK_BATCH", "RW", "16", "6:0, 0 acts as 1"
   "0x14", "ACK_TIME", "RW", "8", "7:0, 0 acts as 1"
   "0x18", "CREDIT_BATCH", "RW", "7", "2:0, 0 acts as 1"
   "0x1C", "CREDIT_TIME", "RW", "16", "7:0, 0 acts as 1"
   "0x20", "NAK_TIME", "RW", "96", "9:0, 0 acts as 1"
   "0x24", "REPLAY_TIME", "RW", "256", "11:0, 0 acts as 1"
   "0x28", "STATUS", "RO", "live", "0 receiver in RUN, 1 own LINK START acknowledged, 15:8 local session, 23:16 far session of the stream the receiver runs with (0 in START)"
   "0x2C", "LINK_GUARD", "RW", "128", "9:0, cycles after a link exit in which the receiver ignores every flit, 0 for none (release 2.0; unmapped before)"
   "0x40", "CRC_ERRORS", "RC", "0", "15:0"
   "0x44", "SEQ_ERRORS", "RC", "0", "15:0"
   "0x48", "NAKS_SENT", "RC", "0", "15:0"
   "0x4C", "NAKS_RECEIVED", "RC", "0", "15:0"
   "0x50", "REPLAYS", "RC", "0", "15:0"
   "0x54", "PROTOCOL_ERRORS", "RC", "0", "15:0"
   "0x58", "LINK_RESTARTS", "RC", "0", "15:0"

Division in the reset values rounds down (24 and 16 at 16 channels, 48 and 32 at 8). The counters
(access RC) are 16 bits and saturate at 0xFFFF. A read returns the count and leaves it, and any
write clears it, whatever its data. The registers and counters return to their reset values on a
link-domain reset and keep them through either restart. ``LINK_GUARD`` is the exception: it returns
to its reset value on a register-domain reset only and keeps its value through link-domain resets,
so that a value written once applies at every later link exit. A guard runs for the ``LINK_GUARD``
value in force when the link domain leaves reset. A later write applies from the next exit.
``LINK_GUARD`` must be at least twice the one-way PHY and channel latency (Bontebok-D2D
specification, section Link guard). At the reset value on a channel where 2L + 12 is below 128, the
far end's answer to the first LINK START after an exit falls inside the guard. The link then starts
on the far end's replay, and ``REPLAYS`` counts the repeats of the own LINK START meanwhile, so it
can read 1 or more after a clean bring-up. Writing ``LINK_GUARD`` = 2L avoids both.
The local session changes only when the link domain leaves reset. It steps by one and skips 0, or
restarts at 1 when the register-domain reset has been asserted since the previous exit, so a
register-domain reset alone does not move the session of a running link. In terms of the pins, an
``rrst_n`` that rises before ``lrst_n`` or at most one ``lclk`` period after it belongs to that exit,
which restarts at 1, and the next exit steps to 2. An ``rrst_n`` that rises four or more periods
after ``lrst_n`` counts for the next exit, which restarts at 1. Between one and four periods either
outcome can occur.

.. csv-table:: STATUS bits 15:8 after each exit
   :header: "Reset sequence", "After the exit", "After the next link-domain reset alone, 1.2", "Same, 1.0 and 1.1"
   :widths: 34, 16, 20, 30

   "both pins released in one cycle (power-on)", "1", "2", "1, or 2 where ``rrst_n`` leaves its synchronizer a cycle first"
   "``rrst_n`` one period after ``lrst_n``", "1", "2", "1"
   "``lrst_n`` one period after ``rrst_n``", "1", "2", "1 or 2"
   "``rrst_n`` held many cycles after the exit", "1", "1", "1"
   "``rrst_n`` alone on a running link, then ``lrst_n``", "1", "2", "2"
   "``lrst_n`` alone, session S before", "S + 1 (1 after 255)", "S + 2", "S + 2"

.. csv-table:: Counter events, each adding one
   :header: "Counter", "Event"
   :widths: 20, 80

   "CRC_ERRORS", "a bad flit while the receiver is in RUN"
   "SEQ_ERRORS", "a good flit in RUN with words whose sequence number is 1 to 127 ahead of the expected one"
   "NAKS_SENT", "a transmitted flit with the NAK bit set, retries included"
   "NAKS_RECEIVED", "a good flit in RUN with bits 48 and 49 set, inside the window or not"
   "REPLAYS", "a replay start, by NAK or by the replay timer, a restarted replay included"
   "PROTOCOL_ERRORS", "(1) a segment taken for a channel at or above ``CHANNELS``, (2) a received acknowledgment or NAK outside the window, (3) a good flit in RUN with the NAK bit set and acknowledgment valid clear, (4) a flit accepted in sequence in which a word breaks a rule of the section Control words or the slot rule, or which starts a segment for a channel at or above ``CHANNELS`` or for a queue without a free row (the later words of a dropped segment count no further, so each dropped segment counts once)"
   "LINK_RESTARTS", "release 1.1: a receive restart of a receiver that was in RUN before the flit that caused it; release 1.0: every receive restart, caused by a good LINK START flit that is not a copy of the stream the receiver runs with"

From release 1.1, ``LINK_RESTARTS`` tells a clean start from a lost link. It reads 0 after a clean
bring-up from either reset or both, because the bindings of a bring-up are made in START. A far-end
link reset of a running link adds exactly one, for the restart that ends the running stream, and
the rebinding that follows adds none. A duplicate LINK START is no restart and adds none. A
link-domain reset clears the counter. Release 1.0 also counts the bindings, so it reads one or more
after every bring-up.

``PROTOCOL_ERRORS`` can take four events in one cycle, one from each numbered group, and adds them
all. The receive queues add at most one event of group 4 per cycle, however many words of the flit
are at fault.

Reset behaviour
===============

.. csv-table::
   :header: "Ports", "While ``lrst_n`` is in effect", "While ``rrst_n`` is in effect", "After release"
   :widths: 16, 30, 24, 30

   "``phy_tx_flit``", "the reset idle flit", "unaffected", "idle flits, then the LINK START within 32 cycles"
   "``phy_rx_flit``", "ignored", "unaffected", "only LINK START flits are used until the receiver is in RUN"
   "``core_tx_*``", "``core_tx_ready`` and ``core_tx_xon`` low, nothing taken", "unaffected", "offers can be made in the first cycle and are taken once ``core_tx_ready`` rises, after the own LINK START is acknowledged"
   "``core_rx_*``", "``core_rx_valid`` low, ``core_rx_ready`` ignored", "unaffected", "queues empty until data arrive"
   "``reg_*``", "requests wait with ``reg_ack`` low", "``reg_ack`` low, requests ignored", "a request raised in the first cycle is served once both sides are out of reset"

``core_tx_ready`` falls no later than the fourth rising edge after ``lrst_n`` falls and is low in
every cycle in which the packer is held in reset. Segments taken before it falls are lost with the
rest of the link's contents. ``lrst_n`` must be low for at least 16 ``lclk`` cycles and ``rrst_n``
for at least 4 ``rclk`` cycles, with both clocks running.

Requests that meet
==================

.. csv-table::
   :header: "Case", "Outcome"
   :widths: 32, 68

   "a send and an acknowledgment in one cycle", "Both take effect, and the outstanding count is ``next_seq - oldest_unacked`` after both."
   "a send and a credit return for one channel in one cycle", "Both take effect, and the credit changes by the returned rows minus one."
   "rows freed in the cycle a BOUNDARY or CREDIT word takes the pending counts", "They stay pending for the next such word."
   "a write and a read of one queue row", "This cannot occur. A row is read only when complete, and written again only after it was read and its credit was used by the far end."
   "a counter event and a clearing write in one cycle", "The write wins and the event is lost."
   "several protocol errors in one cycle", "All are counted, up to four."
   "a NAK during a replay", "The flits before the NAKed number are freed and the replay restarts from that number."
   "a replay-timer expiry during a replay", "The replay restarts from ``oldest_unacked``."
   "a NAK and a timer expiry in one cycle", "The NAK is taken and the timer restarts."
   "an acknowledgment and a NAK due in one cycle at the sender", "The NAK is sent. It also acknowledges the flits before its number."
   "acknowledgment valid and NAK set in one received flit", "This is a NAK of n. The flits before n are freed and a replay from n starts."
   "a duplicate acknowledgment and a batch acknowledgment due together", "One acknowledgment of ``expected - 1`` is sent."
   "a CREDIT word between two data words of a segment", "It completes no row and ends no burst, and the segment continues in the next lane."
   "``core_rx_ready[c]`` falls with segments of c in flight", "Segments presented in the next two cycles must be taken (see Core receive port)."
   "two calendar groups change in one cycle", "The lower group is sent first and the other in a later flit."
   "a LINK START flit that carries an acknowledgment", "The acknowledgment is taken only when the receiver is in RUN after the flit and the flit did not restart the transmitter."
   "acknowledgments or NAKs before the own LINK START has gone out", "They are ignored. From release 1.3 they count no protocol error. Link fields at ``phy_rx_flit`` at least six cycles before the own LINK START is at ``phy_tx_flit`` count as arriving before it has gone out. ``NAKS_RECEIVED`` counts their NAKs like any other."
   "a LINK START flit with far stream number 0, not a copy of the stream the receiver runs with, while the local stream is open (release 1.3)", "The receive side restarts as for any new far stream, and the transmitter restarts too."
   "a LINK START flit whose far stream number is neither 0 nor the local stream number (release 1.3)", "It is ignored. Neither side restarts, ``LINK_RESTARTS`` does not count, and no error is counted."
   "any flit, a good LINK START included, within ``LINK_GUARD`` cycles after the link domain leaves reset (release 2.0)", "It is ignored as in START. Neither side restarts, no link field is taken and nothing is counted. The own LINK START is sent and replayed as usual."
   "a transmit restart and a core transfer", "Segments taken before ``core_tx_ready`` falls and not yet acknowledged by the far end are lost. Transfers resume once the new LINK START is acknowledged."

.. csv-table:: A register access and a link-domain reset alone
   :header: "Phase of the access", "Outcome"
   :widths: 36, 64

   "request not yet served by the link side", "It is served once after the reset, against the reset values."
   "served, acknowledge not yet seen by the register side", "It is served again after the reset. A write ends in the register and a read returns the value after the reset."
   "acknowledge seen by the register side, ``reg_req`` still high", "``reg_ack`` stays high until ``reg_req`` falls and read data are kept. A write is undone by the reset."
   "``reg_req`` low, waiting for the link side's acknowledge to fall", "The reset lowers it and the next access proceeds."

The boundary between the second and third phases depends on the synchronizers, so near it either
outcome can occur. In every phase the host sees one ``reg_ack`` per access, ``reg_ack`` never falls
before ``reg_req``, and a read returns the data of one service.

.. csv-table:: A register access and a register-domain reset alone
   :header: "Phase of the access", "Outcome"
   :widths: 36, 64

   "request not yet forwarded", "The request is dropped."
   "forwarded or served, ``reg_ack`` not yet high", "The forwarded request is cleared. A write takes effect if the link side sampled it, and otherwise not."
   "``reg_ack`` high", "``reg_ack`` falls with the reset. A write has taken effect."
   "after the reset", "The next request is forwarded once the link side's acknowledge is low."
