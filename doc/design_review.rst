==========================
Bontebok-D2D design review
==========================

Before design work the plan was reviewed with only the requirements and the plan to hand. Concrete
cases were worked through it step by step in ordinary operation, at limits, errors and mode
changes, and against the area, timing, clock and power budgets, and only faults that could be shown
with a failing case were kept. These are R1 to R13. A second reading of the plan found S1 to S3. E1 to E3 are faults found after release 1.0, and E4 and E5 were found in the message model while the release 1.3 fix of E3 was settled. Release 2.0 closes E5, and E6 was found in its bench.
The restart rule first given for S1 was later replaced after the protocol models failed on it, as
the Bontebok-D2D specification, section Protocol models, describes. Every fix is now in the
Bontebok-D2D specification and the Bontebok-D2D interface. The last two columns name the bench run
or project run that covers each finding and its result. A result stays "not run" until the run
exists and has been made.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by", "Result"
   :widths: 5, 30, 8, 33, 14, 10

   "R1", "One channel's ready held low fills its queue. The NAK of the overflowing flit makes the receiver discard every later flit, so all channels stop, and they deadlock if the core needs another channel to drain the first.", "serious", "Lossless credits per channel, in rows, returned in BOUNDARY and CREDIT words inside the sequenced stream. A segment for a full queue is dropped and counted and never NAKed.", "r1_hold", "passes in sign-off run S4 (commit fbf0a58)"
   "R2", "A link reset alone while a write is acknowledged and ``reg_req`` is still high. The write is served again and its late acknowledge is taken by the next read.", "serious", "``reg_ack`` is held in the register domain until ``reg_req`` falls. The request is forwarded only until acknowledged, and the next one waits for the link side's acknowledge to fall.", "r2_regreset", "passes in sign-off run S4 (commit fbf0a58)"
   "R3", "Resets staggered by 10 cycles with L = 8. Flits sent before the far reset are accepted as new, fresh ones are discarded as duplicates, and an old acknowledgment corrupts the outstanding count.", "serious", "After a link reset, idle flits with clear acknowledgment fields and then a LINK START at sequence 0. A receiver takes nothing until it binds to a LINK START made for its own session, and a transmitter sends data only once its own LINK START is acknowledged.", "farreset, message model", "the message model's resets configuration passes (``make model`` of release 1.3, 6,559,202 states); farreset passes in sign-off run S4 (commit fbf0a58) and in every later sign-off run"
   "R4", "A boundary register on ``scan_en`` makes about half the shift cycles capture.", "serious", "No boundary register on ``scan_en`` and ``scan_mode``. A buffer tree from the pin, timed in the shift mode.", "scan shift simulation", "passes on the routed netlist of run R2 in ``make signoff`` (16 chains, 12,742 flops)"
   "R5", "At ``CHANNELS`` = 8 the missing channels read XON, and traffic for channel 9 wraps onto the rows of channel 1.", "serious", "``CHANNELS`` is equal at both ends and stays 16. Channels at or above it show XOFF and no credit, and their words are dropped and counted.", "credits, built at ``CHANNELS`` = 8", "``make bench-channels8`` passes at commit 0672fc4 and later"
   "R6", "The clock budget left out the gate stage. Leaves take 170 ps against 90, insertion reaches 410 ps and ungated flops arrive 125 ps early.", "serious", "One gate stage below the H-tree taps, at most 32 flops per gate, always-enabled gates for ungated groups, and a new budget with the SRAM offset cut to 25 ps.", "clock report", "run R2 (``make signoff``, sign-off run S4): insertion 335.4 ps and skew 65.6 ps at SS, SRAM pins 16.4 to 34.3 ps early"
   "R7", "All of the 3% IR limit was given to M2 to M7, while the M8 and M9 mesh alone drops 1.6 to 3.2%.", "serious", "1.5% for M8 and M9 from the bumps and 1.5% for M1 to M7, with dense M8 and M9 and bumps modelled as feed points under their pads. After run R1 missed, VSS, which has 10 bumps over the core against 15, got two M8 and M9 straps for each VDD strap, and M7 carries both nets every 5.4 um so that every SRAM has both above it.", "sign-off IR, ``make ir-map``", "run R1 missed (VSS 3.74%, VDD 3.31%); after the grid change, sign-off run S4 passes with VSS 2.06% (upper mesh 1.44%, below 0.64%) and VDD 2.30% (upper mesh 1.70%, below 0.60%)"
   "R8", "The early SRAM clock shrinks at FF, and a write-data register beside its macro misses hold by 10 to 20 ps.", "minor", "One or two hold buffers per SRAM input, budgeted with room beside each macro's pin edge.", "hold-buffer area script", "run R2 (``make signoff``): hold buffers 4.75% of standard-cell area"
   "R9", "Hold buffers alone come to 4,800 to 7,100 cells, and halving the channels moves the count by only 3%.", "minor", "``CHANNELS`` stays 16, the buffer line is 12,000 cells, and the planned size is corrected from the first synthesis.", "first synthesis count", "36,054 cells at commit 00ec603 (runs table); 39,603 at synthesis and 39,585 in the routed netlist in sign-off run S4"
   "R10", "A control word in the middle of a flit needs different shifts on either side, which one rotator cannot give.", "minor", "A full 4x4 crossbar in which each lane takes its word from any slot.", "workload, slots", "passes in sign-off run S4 (commit fbf0a58)"
   "R11", "The core pauses after three segments of a packet. No BOUNDARY word follows, so the far end cannot complete the third row.", "minor", "The packer closes the burst with an idle BOUNDARY word at once when no segment is ready.", "r11_pause", "passes in sign-off run S4 (commit fbf0a58)"
   "R12", "``core_tx_ready`` is still high in the first cycle of the packer's reset, and a segment is taken and lost.", "minor", "``core_tx_ready`` is cleared from the synchronizer output, one stage ahead of the packer.", "resets", "passes in sign-off run S4 (commit fbf0a58)"
   "R13", "XOFF at 16 of 32 rows overflows the queue at any L.", "minor", "Superseded by R1. Credits prevent overflow, and the thresholds scale with the queue size.", "r1_hold", "passes in sign-off run S4 (commit fbf0a58)"
   "S1", "A link reset at one end alone leaves the other end in RUN, which discards the new sequence 0 flits as duplicates, and the link hangs.", "serious", "Trusted link-start streams. The LINK START names the session, the echo and the stream number, a receiver binds only to a stream made for its current session, and a transmitter restarts when the far session differs from its echo, or on echo 0 once its own stream is open. The first fix, a restart on every new far session, was shown by the message model to take stale starts, count credits twice and restart without end. A reused session after a register-domain reset is closed in the main cases by the echo-0 rule. The message model, which now holds register-domain resets and wrap, finds one path on which reuse loses data (E3).", "farreset, message model (``make model``, ``make model-bug``)", "In the model run of release 1.2, ``make model`` failed on the register and wrap configurations (finding 11, 4,232 and 24,632 states) while the pipeline and the faults, resets, outcome and sessions configurations passed. In the run of release 1.3 every configuration passes but wrap, which fails on finding 13 (E5), and ``make model-bug`` finds each planted fault, the first echo-0 rule after 48 states. farreset passes in sign-off run S4 (commit fbf0a58) and in every later sign-off run"
   "S2", "A CREDIT word placed before a segment's BOUNDARY word could release the row before its end flag and byte count arrive.", "serious", "A CREDIT word completes no row and ends no burst. The credit counts that a BOUNDARY word carries act only on the transmit credits.", "credits", "passes in sign-off run S4 (commit fbf0a58)"
   "S3", "The 5-bit byte count had no code for 32 bytes, so a packet whose length is a multiple of 32 bytes could not mark its last segment.", "serious", "Code 0 means 32 bytes at the core ports, in the BOUNDARY word and in the queue descriptors.", "bytes", "passes in sign-off run S4 (commit fbf0a58)"
   "E1", "Release 1.0 counts every receive restart in ``LINK_RESTARTS``, including the two bindings of a clean bring-up, so software reads a nonzero count after every reset and cannot tell a clean start from a lost link.", "minor", "Release 1.1 counts a receive restart only when the receiver was in RUN before the flit that caused it, by an ECO on the 1.0 layout (one AND2, four nets rerouted).", "restarts (``+test=restarts +then=bytes``), failing on the 1.0 RTL with 16 failed checks", "passes in sign-off run S5 of the ECO (commit 6af9431)"
   "E2", "Both device resets released in one cycle, as at every power-on, then a link-domain reset alone. The register-domain reset is still asserted in the exit cycle and sets the restart request with priority over the exit, so the next exit restarts at session 1 again and reuses the session.", "serious", "Release 1.2: the exit clears the request first, and the synchronized register-domain reset is ignored in the exit cycle and the next (``left_reset``), so a release of ``rrst_n`` up to one period after ``lrst_n`` belongs to the exit. ECO on the 1.1 layout, one flip-flop and one OAI211 added.", "sessions (``+test=registers +then=sessions``), failing on the 1.1 RTL with 9 failed checks; five planted faults; message model ``make model-reuse``", "passes in sign-off run S6 of release 1.2 (commit 89f076a)"
   "E3", "A session reused after a register-domain reset on a running link, or after 255 link resets. The reset end's LS(s, 0, 0) is lost, and it binds to a replay of the far LINK START whose echo is s, restarting its transmitter under its old stream's name. The far end takes the new LINK START as a duplicate and discards the first flits of the new stream, so a segment is lost without an error count.", "serious", "Release 1.3: every LINK START carries the far stream number, the far stream that its sender's receiver runs with (0 in START), filled in as it leaves, and a receiver ignores a LINK START that names another of its streams, so a reset end ignores the replay. An ECO on the 1.2 layout (43 cells). Not closed for several resets within a round trip (E5).", "message model, configuration ``register``; bench run ``reuse``, and ``make link-bench-on-1.2``", "the register configuration passes in the model of release 1.3 (670,692 states with one queue row, 14,059,568 with two); the bench result is in the release 1.3 record"
   "E4", "The first form of the release 1.3 rule, the far stream number alone. One end is reset with a register-domain reset, and its LS(s, 0, 0) puts the far receiver in START and restarts the far transmitter, while the end's own new stream has opened on the far end's old stream. The end rebinds to the far end's new stream without a restart, and the far end ignores the end's only LINK START, which names its old stream, and waits in START for good.", "serious", "A new far LINK START with far stream number 0 that finds the local stream open restarts the transmitter, since its reader is gone (release 1.3).", "message model, configuration ``register`` (liveness)", "passes in the model of release 1.3; the first form failed the liveness property of the register configuration"
   "E5", "Two or more link resets within one round trip with a session that returns to an earlier value (a register-domain reset, or a wrap). A far LINK START made in START for the earlier use of the session reaches the end after the far end has restarted its transmitter for a session in between. The end binds to it and acknowledges it, and the far end takes the acknowledgment for its newer LINK START and opens a stream that no receiver runs with, whose data a later restart loses.", "minor", "None in release 1.3. Release 2.0: the link guard, in which a receiver ignores every flit for ``LINK_GUARD`` cycles after a link exit, at least the lane round trip 2L (specification, section Link guard), beside the far stream number of 1.3, which the model shows is still needed. A new layout, since the guard and its register add cells to the base layers.", "message model, every configuration of ``make model`` under the rule of 2.0, and ``make model-residual``, which must fail on finding 13 under the rule of 1.3; bench run ``e5_reuse`` (``+test=slots +then=e5_reuse``) on the 2.0 RTL, and ``make r2-bench-on-1.3``, which must fail", "``make model`` passes every configuration, wrap and residual included, and ``make model-residual`` fails as it must (model of commit 6085ae2). ``e5_reuse`` passes on the 2.0 RTL (``make r2-function``, 1,488 of 1,488 runs of ``make r2-bench-seeds``) and fails on the 1.3 RTL in all four stages, first on an acknowledgment that the far end took for another stream (runs/release_2_0_bench.rst)"
   "E6", "The link guard of release 2.0 at its reset value of 128 on a channel whose answer to the own first LINK START arrives before 128 cycles after the exit (2L + 12 below 128, so L below 58). The answer is ignored, the far end repeats it only on its replay timer, and the own LINK START is repeated by the replay timer meanwhile, so the bring-up after power-on or a register-domain reset takes up to one ``REPLAY_TIME`` longer than in 1.3 and ``REPLAYS`` reads 1 or more after a clean bring-up.", "minor", "Accepted. The reset value covers the channels that the window serves. Software writes ``LINK_GUARD`` = 2L for its channel once, and the value holds through every later link reset. The interface gives both effects.", "bench run ``e5_reuse`` (link start figures at L = 48 to 150); power-on ``REPLAYS`` check of the bench", "link start 221 cycles at L = 48 with the guard at 2L as in 1.3, and 477 at the reset value; at L = 64 and above no difference (runs/release_2_0_bench.rst)"
