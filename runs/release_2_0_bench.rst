=====================================================================
Release 2.0: the bench run for design review E5
=====================================================================

The run
=======

The run ``e5_reuse`` of the release 2.0 testbench makes the path of design review E5 from the
Bontebok-D2D specification, section Link start, subsection Link guard. It stands in the sign-off's
list chained after ``slots`` (``+test=slots +then=e5_reuse``), so the list keeps twelve entries. It
lengthens both lanes to 48 cycles, one way from the pins of one end to the pins of the other, unless
a longer lane is set. The lane latency of every run is now a run setting, ``+lane=N`` (8 to 255
cycles, 8 by default), and the bounds on acknowledgment and pause latency follow it.

Each stage of the run first resets the dut into a session s whose LS(s, 0, 0) reaches the far end.
The far end restarts its transmitter from START and sends LS(F, s, n) with far stream number 0. Its
replay time is set below the round trip, so it repeats that LINK START while the dut is reset again
and again within one round trip. The dut's link starts are lost on the wire until it reaches the
session p before s. In session p a copy of the far LINK START restarts the dut's transmitter, and
that LS(p, F, 1) reaches the far end, which binds to it and restarts its own transmitter for session
p. The dut is then reset into session s once more, with its LS(s, 0, 0) lost, while the next copy
of LS(F, s, n) is on the wire. Without a guard the dut binds to that copy and acknowledges it, and the
far end takes the acknowledgment for its newer LINK START, made for session p, which is the path that
the message model's residual and wrap configurations find.

.. csv-table:: Stages of ``e5_reuse`` at L = 48
   :header: "Stage", "Sessions", "``LINK_GUARD`` at the last exit", "Far LINK START repeated every", "Stale copy at the dut's pins after the exit"
   :widths: 26, 22, 16, 18, 18

   "register-domain reset, early copy", "1, 2, then 1 with ``lrst_n`` and ``rrst_n`` released together", "128 (reset value)", "L + 12 = 60 cycles", "about 35 cycles"
   "session wrap, late copy", "s, 254 exits to s - 1, then s", "128 (reset value)", "2L + 4 = 100 cycles", "74 to 78 cycles"
   "session wrap, early copy", "as above", "2L = 96 (written)", "60 cycles", "about 35 cycles"
   "session wrap, late copy", "as above", "96 (written)", "100 cycles", "74 to 78 cycles"

The late repeat time is 2L plus the dut's transmit restart time (7 cycles, measured in the run) less
3, so the copy that follows the one restarting the dut's transmitter leaves the far end just before
the far end takes the dut's LS(p, F, 1). On the 1.3 RTL the last two exits of a stage lie 52 to 122
cycles apart, against a round trip of about 2L + 19 = 115 cycles. On the 2.0 RTL they lie 150 to
220 cycles apart, because the dut can make its LS(p, F, 1) only after the guard of the exit before,
and it is the far end's repeats that keep the old LINK START on the wire. Beyond L = 64 the reset
value of ``LINK_GUARD`` is below 2L, so only the two stages with the written guard run there.
``+guard=N`` writes another value in place of 2L.

What it checks
==============

* The acknowledgment that opens either end's stream after the last exit must come from a receiver
  bound to that stream. For the far end's stream the dut's binding is taken from the mirror of its
  receiver up to ten cycles before the acknowledgment left its pins. For the dut's stream it is the far
  end's binding when it made the flit.
* From the moment either stream opens, no restart may put its segments at risk. A packet on every
  channel each way then follows, and every segment taken after the new streams opened must be
  delivered once and in order.
* ``STATUS`` shows session s in RUN with the far session, and the error counters are exact, read
  with the far end's link fields held as ``check_counters`` does.
* The link start time, from ``lrst_n`` rising to ``core_tx_ready``, is printed for a link reset of
  the dut alone with ``LINK_GUARD`` at 2L (``FIGURE link_start_cycles``) and at 128 (``FIGURE
  link_start_reset_guard_cycles``).

The rest of the bench changed with the release. Every ID check expects 0xD2DA0200 + ``CHANNELS``,
and ``+dut=1.3`` sets the 1.3 ID and no guard. The run ``registers`` reads ``LINK_GUARD`` at 128,
writes all ones (0x3FF), a pattern and 2L, reads 2L after a link reset, and reads 128 after a
register-domain reset alone, which leaves ``NAK_TIME`` as written. The mirror of the dut's receiver
ignores every flit for ``LINK_GUARD`` cycles after each exit. A LINK START that reaches the dut's
pins within 3 cycles of the end of the guard, or within 4 cycles after ``lrst_n`` rises, is spoiled
in the lane and repeated by the far end's timer, because the synchronizers allow either outcome
there.

At the reset value of ``LINK_GUARD`` on 8-cycle lanes the far end's answer to the dut's first LINK
START falls inside the guard, so the bring-up after power-on or a register-domain reset waits for the
far end's replay timer. Three checks were changed for it: the far end's own LINK START no longer
counts toward its acknowledgment-latency bound, ``REPLAYS`` read right after power-on must equal the
dut's repeats of its LINK START, and ``farreset`` and ``sessions`` write ``LINK_GUARD`` = 2L before
the cases that count link starts or make 255 link resets. A link reset now also returns the far
end's expectation of ``BURST_LIMIT`` to 8, which the chain after ``slots`` needs, and link starts of
the dut are lost on the wire also in the first cycles of a link reset, since the transmitter can
still send then.

Result on release 1.3
=====================

``make r2-bench-on-1.3`` builds the r2 bench against the 1.3 sources of ``make link-src`` and runs
``+test=slots +then=e5_reuse +dut=1.3``. The target fails unless the run fails on an acknowledgment
taken for another stream and on segments put at risk after their stream opened. It passed, and the
run failed in all four stages::

    check failed at cycle 5434: the far end opened its stream 65/2/5 on an acknowledgment that the dut sent in cycle 5385 while bound to far stream 65/1/4
    check failed at cycle 5687: a register-domain reset with the guard at its reset value, early copy: a restart put 119 segments to the core receive port at risk after the stream that carries them opened
    check failed at cycle 14076: the dut opened its stream 2/65/1 on an acknowledgment that the far end sent while bound to dut stream 1/65/1
    check failed at cycle 15485: the session wrap with the guard at its reset value, late copy: NAKS_RECEIVED 0, 1 NAKs reached the receiver
    check failed at cycle 23071: the far end opened its stream 65/2/11 on an acknowledgment that the dut sent in cycle 23022 while bound to far stream 65/3/10
    check failed at cycle 23324: the session wrap with the guard programmed for the lane, early copy: a restart put 119 segments to the core receive port at risk after the stream that carries them opened
    check failed at cycle 31683: the dut opened its stream 4/65/1 on an acknowledgment that the far end sent while bound to dut stream 3/65/1
    BENCH FAIL: 9 failed checks, first: the far end opened its stream 65/2/5 on an acknowledgment that the dut sent in cycle 5385 while bound to far stream 65/1/4

With the early copy the far end opens its stream made for session 2 on the dut's acknowledgment of
the copy made for session 1, takes 119 segments from its core, and loses them when the dut's
replayed link start restarts it. With the late copy the dut opens its own stream on the far end's
acknowledgment of the dut's link start of session p. On seeds 1 to 12 the run failed the same way
with 9 failed checks each. The counter reading that follows each late-copy stage (``NAKS_RECEIVED``
0 where the mirror counts one NAK) comes after the E5 event. In the second stage the far end's
LS(65, 1, 8) with far stream number 1 reached the dut in cycle 14068, 4 cycles after the stale copy
that restarted its transmitter and 3 cycles before the restarted LINK START left its pins. The
bench counts the restart as pending until then and ignores that LINK START, while the 1.3 dut took
it, so from there the two disagree on the receiver's state. This was not pursued further.

The other eleven entries pass on the 1.3 RTL with ``+dut=1.3`` (seeds 1 and 2, 22 of 24 runs, the
two failures being ``e5_reuse``). Without ``+dut=1.3`` every run fails at power-on, first with
``dut restarted its transmitter with no link reset and no far link start calling for it``, because
the 1.3 dut binds inside what the bench takes for the guard.

Result on release 2.0
=====================

On the 2.0 RTL of commit 187b546 with the bench of commit 6885f2c, ``make r2-function`` gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 188 s
    figures: bench_link_gbps=288.03 bench_payload_gbps=272.43 bench_replay_cycles=8 bench_link_start_cycles=221 bench_link_start_reset_guard_cycles=477

.. csv-table:: Bench runs on the 2.0 RTL
   :header: "Command", "Runs", "Result"
   :widths: 30, 50, 20

   "``make r2-function``", "the twelve entries of the sign-off's list", "pass"
   "``make r2-bench-seeds``, ``R2_SEEDS`` of 1 to 124", "the twelve entries on each seed (seeds 1 to 24 by default)", "1,488 of 1,488"
   "``make r2-bench-lanes``", "``e5_reuse`` at L = 48, 64, 100 and 150 on seeds 1 to 8", "32 of 32"
   "``make r2-bench-guard-bad``", "``e5_reuse`` with ``+guard=0`` and ``+guard=60``, which must fail on an acknowledgment taken for another stream", "both failed as required"
   "``make r2-bench-registers-bad``", "``registers`` on a copy of the RTL whose ``LINK_GUARD`` a link reset clears, and on one with a reset value of 96, each of which must fail on its own ``LINK_GUARD`` read", "both failed as required"

With ``+guard=70`` the run failed on seed 1 in its last stage, and with 74 and more it passed.

.. csv-table:: Link start time, ``lrst_n`` rising to ``core_tx_ready`` (``e5_reuse``, seed 1)
   :header: "Lane L (cycles)", "1.3", "2.0, ``LINK_GUARD`` = 2L", "2.0, ``LINK_GUARD`` = 128"
   :widths: 16, 16, 22, 22

   "48", "221", "221", "477"
   "64", "285", "285", "285"
   "100", "429", "429", "429"
   "150", "not run", "629", "629"

At 2L the guard costs nothing. At the reset value on a lane below 64 cycles the far end's answer falls
inside the guard and the link starts on the far end's next replay, after its replay time of 4L + 64 =
256 cycles in this run.

What the bench cannot make
==========================

* The latest stale copy in the run reaches the dut's pins 2L - 18 cycles after the exit (78 at L =
  48, 110 at 64, 182 at 100, 282 at 150), not the 2L - 7 of the specification. The far-end model
  answers in the cycle in which a flit arrives, where an adapter adds its restart register, flit
  select, CRC stage and output register, and the bench starts the dut's last reset only after the
  dut's LS(p, F, 1) has left its pins, where the transmitter may still send for 4 cycles after the
  pin falls. With the band of 3 cycles around the end of the guard, the run fails for a guard of
  2L - 26 (70 at L = 48) and passes from 2L - 22, so guard values from 2L - 22 up to 2L are not shown
  to be needed.
* The edge of the guard is judged only to within 3 cycles, since LINK STARTs at the pins there are
  spoiled.
* The register-domain stage runs only with the guard at its reset value. The register-domain reset
  returns ``LINK_GUARD`` to 128 and must be asserted after the previous exit, and a write takes longer
  than the window between the dut's LS(p, F, 1) and its last reset. Beyond L = 64 neither
  reset-value stage runs.
* The path needs the dut's LS(s, 0, 0) of the last exit lost on the wire, because the RTL sends it
  within a few cycles of the exit.
* The far-end model follows the rules of release 1.3 without a guard. The far end as the end whose
  session returns, and a pair of 2.0 ends, are not run.
* Whether flits other than LINK STARTs are ignored in the guard is not seen, since the receiver is in
  START for the whole guard and ignores them there anyway.
