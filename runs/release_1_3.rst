=====================================================================
Release 1.3: the far stream number
=====================================================================

Cause
=====

A session number is reused after a register-domain reset on a running link, and after 255 link
resets. The message model of release 1.2 found a path on which the reuse loses a segment with no
error counted (design review E3, finding 11 of the model notes). The reset end's first LINK START
LS(s, 0, 0) is lost on the wire, and a replay of the far LINK START whose echo is s reaches it
first. The reset end binds to it and restarts its transmitter under the name of its stream from
before the reset, the far end takes the new LINK START as a copy of the stream it runs with, and
discards the first flits of the new stream as duplicates behind its old expected number. The same
path can keep the new stream closed until the next link reset, or carry rows and credit returns of
the old stream into the new one.

Options and the fix
===================

The options are weighed in the Bontebok-D2D specification, section Link start, subsection Far
stream number. No register of the link domain survives both resets, so the reset end cannot name
its new stream apart from the old one by itself, and a rule of use does not cover the wrap. The far
end holds what tells them apart: which of the reset end's streams it runs with. Release 1.3 puts
that number into bits 31:24 of every LINK START, filled in as the flit leaves, replays included, and
a receiver ignores a LINK START that names another of its streams. A reset end, whose stream number
is 0, therefore ignores the far end's replay. The message model then showed a second rule to be
needed (finding 12): a new far LINK START made in START restarts an open transmitter, since its
reader is gone. Link fields that arrive before the own LINK START has gone out count no protocol
error. A far end of 1.0 to 1.2 sends 0 in the field, which is always taken, so mixed releases link
up and keep the weakness of the earlier release.

The RTL change is eco/link_start_rtl.patch on top of the 1.1 and 1.2 patches: in ``tx_link`` a
multiplexer on bits 31:24 at flit select and two registers that mark a replay read of the link
start, in ``rx_link`` the comparison of the field with 0 and with ``tx_link``'s stream number, the
qualification of the received LINK START, the second restart term, and ``bound_stream``.

Models
======

``make model`` and ``make model-residual`` with the rule of release 1.3 (4 threads, last runs, log lines shortened)::

    PASS tx_pipeline: 489452 states, 29 s
    PASS link_messages_faults: 2453297 states, 81 s
    PASS link_messages_resets: 6559202 states, 190 s
    PASS link_messages_outcome: 1708777 states, 37 s
    PASS link_messages_sessions: 8684 states, 0 s
    PASS link_messages_register: 670692 states, 19 s
    FAIL link_messages_wrap: acknowledgment or NAK of another stream taken, 57922 states, 1 s
    FAIL link_messages_residual: acknowledgment or NAK of another stream taken, 118653 states, 0 s

The register configuration with two queue rows passed in 571 s (14,059,568 states), past the five
minutes of ``make model``, which therefore runs it with one row. ``make model-reuse`` keeps the rule
of 1.0 to 1.2 and fails as it must: with one queue row its register run ends on data for a full
queue, the row of the old stream kept in the far queue. ``make model-residual`` fails on the path
that stays open (finding 13, design review E5), as does the wrap configuration of ``make model``,
which is a listed miss. ``make model-bug`` found each planted fault.

The bench and its failing run on 1.2
====================================

eco/link_start_bench.patch teaches the bench the 1.3 word and rules, lets the far-end model act as a
far end of release 1.3 or, in ``restarts`` and ``bytes``, of 1.2, and adds the run ``reuse``, chained
as ``+test=r11_pause +then=reuse`` so the sign-off still runs twelve entries. With traffic on every
channel both ways it resets the register and link domains of the dut with its LS(1, 0, 0) lost on
the wire and the far LINK START unacknowledged and replayed, then does the same with the session
wrapped over 255 link resets, and requires every segment taken after the new streams open to arrive
once and in order, the error counters exact and STATUS as specified. It also sends far LINK STARTs
that name another dut stream, which must be ignored, and a new far LINK START with far stream number
0 on a running link, which must restart the dut's transmitter, and one naming the dut's stream,
which must not.

``make link-bench-on-1.2`` runs the 1.3 bench on the 1.2 RTL, where it fails. The first failed
check is a protocol error counted for an acknowledgment that arrived before the restarted LINK START
had gone out; then the dut restarts its transmitter on the replayed far LINK START that names its
old stream, the far end takes the new LINK START as a copy, answers with its old expected number,
outside the window, and the dut's new stream never opens. The lost segment itself is not reached
on 1.2: the far end sends its acknowledgment of 0 only while its expected number is 1, and with
8-cycle lanes that acknowledgment is gone before the dut's reset and rebinding are over. Reaching it
would need lanes longer than about 20 cycles and a replay time below the round trip.

Seventeen planted faults in the changed logic (``signoff/d2d_adapter_link.toml``) must each be caught
by the run ``reuse``: the fix disabled, the field not read, each changed condition inverted or
dropped, the field kept in START, not refilled on a replay or refilled after the acknowledgment, the
own stream number in its place, the protocol-error gating dropped or inverted, the second restart
rule removed, and a transmitter restart taken on a new far LINK START that names the dut's stream,
which must restart the receive side only.

Counter reads of the bench
==========================

The bench counts an event when it passes the pins, and the adapter a few cycles later, and a register
read takes the counter's value some cycles after its request. A count is therefore exact only if no
event that it counts passes the pins from shortly before the request until the bench compares. Run
S9 failed on one such read (``NAKS_RECEIVED`` in the reuse stages). Every counter and ``STATUS`` read
of the runs ``reuse`` (with ``r11_pause`` before it), ``errors``, ``restarts`` (with ``bytes``) and
``registers`` (with ``sessions``) was gone through for the same race, with what the far end can
still send during it:

.. csv-table::
   :header: "Run", "Read", "What can still reach the pins", "Held by"
   :widths: 14, 26, 32, 28

   "``reuse``, both reset stages", "``STATUS`` before and after the register-domain reset", "replays of the far LINK START (copies), NAKs for the dropped acknowledgments of 0", "no reset and no new far stream can occur between the reads, and copies change no field"
   "``reuse``, both reset stages", "counter check", "the same, a NAK starting at once on every dropped acknowledgment of 0 and repeating every 96 cycles", "far link fields held (was the S9 failure)"
   "``reuse``", "``STATUS`` after the register-domain reset alone", "as above", "as above"
   "``reuse``, both rebinding checks", "``STATUS``, then the counter check and ``LINK_RESTARTS``", "credit words, acknowledgments, NAK repeats of a far end still NAK-pending after the 0.5% corruption", "corruption stopped and 96 segments each way delivered before the reads; far link fields held; no far LINK START after the bring-up (counted)"
   "``reuse``, foreign far numbers", "``PROTOCOL_ERRORS``, expected 0", "nothing counted", "a value that must stay 0 cannot race; a late count would show in the next counter check"
   "``reuse``, both far-end resets", "``LINK_RESTARTS``, 100 cycles after the link is up", "replays of the new far LINK START while unacknowledged (copies)", "copies are counted by neither; only a new far stream counts"
   "``reuse``, both new far starts", "``LINK_RESTARTS`` before and 100 cycles after the far start; the counter check", "traffic both ways, replays of the far LINK START (copies)", "the far start is made after the first read; copies count nothing; far link fields held in the check"
   "``reuse`` and ``r11_pause``, end", "counter check", "acknowledgments and credit words only", "nothing injected since the last check; far link fields held"
   "``errors``", "counter check after 3,500 cycles of 0.6% corruption and dropped fields", "NAK repeats of a far end still NAK-pending, acknowledgments, credit words", "corruption stopped and traffic delivered both ways; far link fields held"
   "``restarts``", "``LINK_RESTARTS``, 15 times, each after the link came up", "replays of the far LINK START (copies)", "copies count nothing"
   "``restarts`` and ``bytes``, end", "counter check", "acknowledgments and credit words", "far link fields held"
   "``registers``", "counter check after 2% corruption, ``CRC_ERRORS`` above 0, each counter written 0 and read 0", "acknowledgments and credit words", "corruption stopped and traffic delivered; far link fields held; a count between a write and its read would be a real event"
   "``sessions``, each case", "``STATUS`` once the link is up, ``LINK_RESTARTS`` after traffic is delivered", "acknowledgments and credit words", "no reset and no new far stream until the next case"
   "``sessions``, wrap", "``STATUS`` while the link comes up after each of 255 link resets", "the far end's bring-up", "only the local session is compared, set when the link domain leaves reset; not held by the bench otherwise"

The reuse stages of commit b8c3bb3 held the far end's link fields around their own counter check
and covered their race; the others were held only by the state of the link, and the NAK repeats of
a far end still NAK-pending after ``errors`` or a rebinding check were not held, though no seed run
showed them racing. Every counter check now
holds the far end's acknowledgments and NAKs, after waiting for those already on the wire, and
every read of ``CRC_ERRORS``, ``SEQ_ERRORS``, ``NAKS_SENT``, ``NAKS_RECEIVED`` and
``LINK_RESTARTS`` fails when the bench counted an event of that register from 32 cycles before the
request until its compare, so that a read that is not held fails on its own message and not on a
miscompare in some seeds. ``make link-bench-unheld`` builds the bench without the hold, and the run
``reuse`` then fails on the read of ``NAKS_RECEIVED`` in its first reset stage. A first version that
held the fields only while the far end had a NAK pending was not enough: in the reuse stages a NAK
starts anew whenever an acknowledgment of 0 is dropped during the reads, and the read check failed
on 20 of 24 seeds.

``make link-bench-seeds`` builds the 1.3 bench as the sign-off builds it and runs the four runs above
on each seed of ``LINK_SEEDS`` (1 to 24 by default). On a clean checkout of commit 501b426, whose bench
is that of commit 7ca51d2 (run S12), every run passed::

    96 of 96 runs passed                        (seeds 1 to 24, each of the four runs)
    2000 of 2000 runs passed                    (LINK_SEEDS = 25 to 524)

and ``make link-bench-unheld``, on the same checkout at commit 7ca51d2, failed as it must on seed 1
(and on every one of seeds 1 to 24 of the run ``reuse`` in a trial build)::

    check failed at cycle 4104: the first register-domain and link resets: the bench counted an event of register 4c in cycle 4057, within the read that began in cycle 4068

The runs ``errors``, ``restarts`` and ``registers`` passed on seeds 1 to 24 without the hold too.
The new planted fault, a transmitter restart on a far LINK START that names the dut's stream, made
the run ``reuse`` fail on each of seeds 1 to 8 of a trial build with "dut restarted its transmitter
with no link reset and no far link start calling for it".

The netlist edit
================

The edit and its structure checks are recorded in :doc:`release_1_3_layout`. The cone of the change
from the resynthesized 1.2 and 1.3 RTL is 58 cells: ``tx_link`` from 6,795 to 6,818 cells (+23) with the two new flip-flops, and ``rx_link`` from 4,504 to 4,539 (+35) with none (build/eco_link/reports/cone.txt). The ECO stage added 47 cells, two scan
flip-flops beside ``replay_valid`` on its always-enabled clock leaf (flops 578 and 579 of scan chain
8, now 847 long) and 45 gates, without moving, removing or resizing a start cell. Three attempts of
the edit were stopped by the equivalence check before it passed: the second restart term without
its effect on ``link_take``, with ``new_stream`` taken from a gate that leaves out ``rx_running``,
and without the receive reset.

Sign-off runs S8 to S12
=======================

Run S8, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit bb9db1f, failed the
parasitics check::

    FAIL  parasitics   0 of 3 items passed
        fail SS: 59 of 55351 loaded nets have no or partial parasitics (unrouted or open?): u_rx_link._0361_, ...

Each of the 59 nets reached a new cell whose name held a bracket (``start_far_xnor[0]``), which the
extraction read as a bit of a bus, so the pin was lost. The stage now names its cells without
brackets and refuses such a name. Run S9, the same on commit 23e8491, ran through::

    SIGNOFF FAIL d2d_adapter-link (not signed off): 28 passed; failed: mutants, gatesim; not applicable: antenna, rebuilt, levels, record
        fail synth/test=r11_pause,then=reuse: fails from seed2, seed3: ... the second register-domain and link resets: NAKS_RECEIVED 3, 4 NAKs reached the receiver
        fail final/test=r11_pause,then=reuse: fails from seed1, ones: ... (the same check)
    ERROR mutants: with no mutant on, run test=r11_pause,then=reuse ... does not pass on the RTL as Yosys reads it: ... the first register-domain and link resets: NAKS_RECEIVED 3, 4 NAKs reached the receiver

Both are one check of the new bench run, and the plain RTL run passes. A trace of seed 6 showed the
cause in the bench. The reuse stages corrupt the adapter's acknowledgments of the replayed far LINK
START, so the far end schedules a NAK that no later flit clears and repeats it every 96 cycles. The
bench counts a NAK when it appears on ``phy_rx_flit``, the adapter a few cycles later, and the bench
reads several registers before NAKS_RECEIVED while the far end is still sending, so a repeat that
reaches the pins during the reads is counted by the bench and not yet by the register. The old bench
failed so on seeds 2, 3 and 5 to 10 of the plain RTL and 1 to 8 of the RTL read for mutation. The
bench now holds the far end's acknowledgments and NAKs while a reset stage reads the counters
(commit b8c3bb3), and seeds 1 to 10 pass. The checks stand in signoff/pending until a whole run
passes them. Other counter reads of the run with the far end sending were not analysed for the same
race. Every other check passed: frozen (7 items; 47 cells added, 0 moved, removed or
resized, 100 nets rerouted; the clock tree changed only by the two listed sinks), equiv (6 items),
rtl (287 of 41,600 compare points by 20,000 random cycles, as in 1.2), faults (16 of 16), DRC, LVS,
routing, parasitics, slack (36 items), power and IR.

.. csv-table:: Against sign-off run S6 of release 1.2
   :header: "Figure", "Release 1.2, run S6", "Release 1.3, run S9", "Release 1.3, run S12"
   :widths: 40, 20, 20, 20

   "setup slack, functional, SS, TT, FF", "+72.9, +220.6, +274.7 ps", "+70.8, +220.3, +274.6 ps", "+70.8, +220.3, +274.6 ps"
   "setup slack, shift, SS", "+287.9 ps", "+287.9 ps", "+287.9 ps"
   "hold slack, both modes, SS, TT, FF", "+30.8, +20.1, +9.3 ps", "+30.8, +20.1, +9.3 ps", "+30.8, +20.1, +9.3 ps"
   "``scan_en``, setup SS and hold FF", "+2,480.3 ps, +50.8 ps", "+2,480.1 ps, +51.3 ps", "+2,480.1 ps, +51.3 ps"
   "clock insertion and skew at SS", "335.4 ps, 65.6 ps", "335.5 ps, 65.6 ps", "335.5 ps, 65.6 ps"
   "SLVT share, hold buffers", "2.62%, 4.75%", "2.62%, 4.75%", "2.62%, 4.75%"
   "IR drop, VDD (sign-off)", "2.30%", "2.30%", "2.30%"
   "power at TT", "213.2 mW", "213.2 mW", "213.1 mW"
   "standard-cell and macro area", "15,449.2 um2", "15,455.2 um2", "15,455.2 um2"
   "frozen: added, removed, resized, moved, rerouted", "2, 0, 0, 0, 10", "47, 0, 0, 0, 100", "47, 0, 0, 0, 100"
   "scan chains, flops, chain 8", "16, 12,743, 845", "16, 12,745, 847", "16, 12,745, 847"
   "link and payload throughput, replay loop", "288.03, 272.43 Gb/s, 8 cycles", "288.03, 272.43 Gb/s, 8 cycles", "288.03, 272.43 Gb/s, 8 cycles"

The worst functional setup path is that of 1.2, ``flit_terms[170]`` to ``unacked[6]``, 2.1 ps
shorter of slack. The third, from ``restart_tx`` to ``rcv_nak`` (81.7 ps), runs through the new
``link_take`` gate.

Run S10, the same on commit b8c3bb3 with the corrected bench, passed every check, gatesim (24 of 24),
mutants (30 of 30 and 20 of 20) and faults (16 of 16) included, with the figures of S9. Its verdict
was still SIGNOFF FAIL, because signoff/pending kept its two rows::

    FAIL  gatesim      24 of 25 items passed
        fail pending/*: nothing fails under the pending row d2d_adapter-link:gatesim: remove the row
    FAIL  mutants      2 of 3 items passed
        fail pending/*: nothing fails under the pending row d2d_adapter-link:mutants: remove the row

The file is removed in commit 1d2e031. Run S11, the sign-off command alone on the build of S10 at
that commit, was ended with its session while the faults check ran. Every check before it had
passed (29 of them, with antenna, rebuilt and levels not applicable), and it gave no verdict.

Run S12, ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 7ca51d2 with an
empty build folder, holds the bench whose counter reads are held (above) and the seventeenth planted
fault. It rebuilt release 1.0 and the three ECO stages and ran through in one make process, exit 0,
in about 73 minutes::

    PASS  frozen       7 of 7 items passed, 270 s
    PASS  gatesim      24 of 24 items passed, 2015 s
    PASS  mutants      2 of 2 items passed, 2275 s
    PASS  faults       17 of 17 items passed, 859 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS d2d_adapter-link: 30 passed; not applicable: antenna, rebuilt, levels, record

The new fault was caught on the first failed check, "dut restarted its transmitter with no link
reset and no far link start calling for it". The project's scripts passed in the same process (scan
shift through 16 chains and 12,745 flops, the four-state reset check, clock report, SLVT share,
hold-buffer area, ``scan_en``, hold buffers by path, worst paths and IR split), as did ``make
handoff-check-link`` (5,188 and 5,192 arcs and 1,322 pins at SS, TT and FF) and ``make
port-reference-link`` (24 verdicts, ``lclk`` within 0.05 ps of the mean). Every figure equals S9's
but the power on the workload, 213.13 mW against 213.2, since the counter checks of the workload
run now hold the far end's link fields. With the release bars, ``signoff run
signoff/d2d_adapter_link.toml --release`` on the same build, with the figures of S12 committed to
runs/signoff.csv (commit 1212d7a), gave::

    SIGNOFF PASS d2d_adapter-link: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found the 16 recorded figures of S12 within their bounds (18 items).

Five worst paths per mode
-------------------------

From ``make worst-paths`` on run S9 (build/eco_link/reports/worst_paths.txt), slack in ps::

    func setup SS (startpoint, endpoint, slack in ps)
      u_rx_link.flit_terms[170]$_DFF_P_/QN u_rx_link.unacked[6]$_DFF_P_/D 70.8
      u_tx_link.own_start_acked$_SDFFE_PP0P_/QN u_tx_packer.u_credits.channel[12].used.xon$_DFF_P_/D 77.4
      u_rx_link.restart_tx$_DFF_P_/QN u_rx_link.rcv_nak$_DFF_P_/D 81.7
      u_rx_link.flit_data[25]$_DFF_P_/QN u_rx_link.expected[3]$_DFFE_PP_/D 86.8
      u_tx_link.own_start_acked$_SDFFE_PP0P_/QN u_tx_packer.u_credits.channel[12].used.one$_DFF_P_/D 89.3
    func hold FF (startpoint, endpoint, slack in ps)
      u_rx_link.acc_data[48]$_DFF_P_/QN u_rx_queues.flit_data[85]$_DFF_P_/SI 9.3
      u_tx_packer.u_staging.in_data[176]$_DFF_P_/QN u_tx_packer.u_staging.in_data[171]$_DFF_P_/SI 10.5
      u_rx_queues.write_data[0][48]$_DFF_P_/QN u_tx_link.spare_flit[146]$_DFFE_PP_/SI 10.8
      u_tx_packer.slot_word[33]$_DFFE_PP_/QN u_tx_packer.u_slots.slot_data[3][35]$_DFFE_PP_/SI 10.8
      u_tx_packer.slot_data[255]$_DFFE_PP_/QN u_tx_packer.slot_data[223]$_DFFE_PP_/SI 10.8
    shift setup SS (startpoint, endpoint, slack in ps)
      u_reg_port.held_addr[2]$_DFFE_PP_/QN u_reg_port.u_file.read_data[2]$_DFFE_PP_/D 287.9
      u_reg_port.held_addr[0]$_DFFE_PP_/QN u_reg_port.u_file.read_data[14]$_DFFE_PP_/D 314.0
      u_reg_port.held_addr[2]$_DFFE_PP_/QN u_reg_port.u_file.read_data[4]$_DFFE_PP_/D 324.8
      u_reg_port.held_addr[0]$_DFFE_PP_/QN u_reg_port.u_file.read_data[8]$_DFFE_PP_/D 328.3
      u_reg_port.held_addr[0]$_DFFE_PP_/QN u_reg_port.u_file.read_data[12]$_DFFE_PP_/D 345.6
    shift hold FF (startpoint, endpoint, slack in ps)
      the five paths of func hold FF, with the same slacks

Picture
=======

.. image:: d2d_adapter_link.png

The finished 1.3 layout with the 47 cells of the edit and the rerouted nets marked (``make
picture-link``).

What stays open
===============

* Finding 13 (design review E5): several link resets within one round trip with a session that
  returns to an earlier value. ``make model`` fails on wrap and ``make model-residual`` on it. No
  bench run reaches it.
* The lost segment of E3 was not reached on the 1.2 RTL by the bench (above).
* The directed far LINK STARTs of the second rule are injected by the far-end model, not produced by
  a far end's own protocol path.
* The bench allows the far stream number of a leaving LINK START to reflect the receiver of up to ten
  cycles before.
* Mixed releases are not modelled.
* The wrap stage of ``reuse`` needs a replay of the far LINK START to reach the dut while it waits in
  START. In a trial build whose counter check waited only while the far end had a NAK pending, that
  did not happen on seeds 5, 7 and 13, and the run failed there with "no replay of the far link start
  for session 1 reached the dut before it bound", as it should. A trace of seed 5 shows no far LINK
  START at the dut's pins during the 255 link resets, so the far end had stopped replaying before the
  wrap; why its LINK START counted as acknowledged there was not traced. The committed bench passed
  on every seed run.
