===========================
Bontebok-D2D release notes
===========================

Release 2.1
===========

Release 2.1 is a new layout of every layer from the 2.0 design with four faults of the RTL
mended. None of them lost or doubled data; each broke a rule of the specification or the
interface:

* An acknowledgment during a replay now moves the replay pointer up to the new oldest flit when it
  was behind it, and ends the replay when nothing remains to send (specification, NAK and replay).
  In 2.0 the replay went on through every freed flit, and no new flit left until it ended.
* After a receive restart or a link exit the calendar shows every present channel XON, since the
  queues are empty (XOFF only at ``XOFF_THRESH`` 0). In 2.0 the first flit showed channels 0 to 3
  XOFF, and a far end that bound to the LINK START just before it lowered its ``core_tx_xon[3:0]``
  until the next group-0 flit.
* With overlapping thresholds a channel at or above ``XOFF_THRESH`` stays XOFF (specification,
  Flow-control calendar). In 2.0 it swung between XON and XOFF every cycle and its group took the
  slot out of turn.
* ``REPLAY_TIME`` 0 acts as 1 (interface, register map). In 2.0 it repeated the timer's replays a
  cycle sooner.

The boundary, the registers and the ID (0xD2DA0200 + ``CHANNELS``) are those of 2.0. The layout
keeps the settings of 2.0 and adds one free site beside each packer cell in global placement and a
step of the ECO stage that speeds up the clock hookup of any SRAM that leads the flops by less than
20 ps. The run records are Release 2.1 and Landing checks in runs/. Every figure comes from sign-off
run S21, ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit c6bd572 with an
empty build folder. Release 2.0 is the state of r2/ at commit 541859e.

Status
------

Sign-off run S21 ran through in one make process (exit 0) and gave::

    SIGNOFF PASS d2d_adapter-r2: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check against the finished 1.3 layout found the ports, pins, pin order and outline
unchanged. Equivalence, gate-level simulation, mutants (30 of 30) and coverage passed, and the 25
planted faults (the 21 of 2.0 and each mend of 2.1 taken back) were each caught. The spare listing,
the flow checks, the project's scripts, ``make handoff-check-r2`` and ``make r2-port-reference``
passed in the same process. Global routing ends without overflow. Setup slack is +82.5 ps
(functional, SS), hold +7.0 ps (FF), insertion 338.6 ps, skew 65.0 ps, the SRAM clock pins 20.5 to
29.5 ps before the flops, IR drop 2.40% on VDD and 2.22% on VSS, power 216.6 mW. With the release
bars, ``signoff run signoff/d2d_adapter_r2.toml --release`` on the same build, with the figures of
S21 committed to runs/signoff.csv (commit 816b0f3), gave::

    SIGNOFF PASS d2d_adapter-r2: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found the recorded figures of S21 within their bounds (20 items).

Sign-off run S20 (commit 52a097a) passed the sign-off command on the first 2.1 layout, but its
clock report failed on three queue macros whose clock pins led the flops by 10.8 to 14.4 ps. CI
now proves the placed netlists of 1.0 and 2.1 equal to the RTL and runs mutants and coverage on
the 2.1 configuration. Releases 1.0 to 1.3 were not judged again; the 1.0 layout that S21 rebuilt
is that of commit 2127c43 byte for byte.

Open
----

* The releases 1.0 to 1.3 keep the four faults.
* Another seed of the placer on the 2.1 netlist and settings ended global routing 2 tracks over, at
  replay macro 0, so a change of the netlist can bring single edges back.
* The bench does not check the latency bound of the closing BOUNDARY (interface, section Latency),
  the order of changed calendar groups, or the calendar at 8 channels.
* The items of 2.0 below (design review E6, mixed releases, spare cells) stand as they were.

Release 2.0
===========

Release 2.0 is a new layout of every layer from the 1.3 design with the link guard, which closes
design review E5, and with 32 islands of spare cells. A receiver ignores every flit for
``LINK_GUARD`` cycles after a link exit (register 0x2C, reset value 128, at least 2L), so a far LINK
START made for an earlier use of a session that returned within one round trip is no longer taken
(specification, section Link guard). The ID register reads 0xD2DA0200 + ``CHANNELS``. The sources
are whole files in r2/ with the patches of 1.1 to 1.3 folded in, and the layout runs the 1.0 flow's
stages with the settings of flow/d2d_adapter/r2.tcl. The outline, ports, pin shapes and pin order are
those of 1.0 to 1.3. The run records are Release 2.0, Release 2.0 layout and Release 2.0 bench run in
runs/. Every figure comes from sign-off run S19, ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 541859e with an empty build folder.

Status
------

Sign-off run S19 ran through in one make process (exit 0) and gave::

    SIGNOFF PASS d2d_adapter-r2: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check against the finished 1.3 layout found the ports, pins, pin order and outline
unchanged. Equivalence, gate-level simulation, mutants and coverage passed, and the 21 planted
faults (the 17 of 1.3 and four on the guard) were each caught. The spare listing, the flow checks,
the project's scripts, ``make handoff-check-r2`` and ``make r2-port-reference`` passed in the same
process. Global routing ends without overflow. Setup slack is +97.5 ps (functional, SS), hold +5.4
ps (FF), insertion 341.1 ps, skew 67.8 ps, IR drop 2.35% on VDD and 2.13% on VSS, power 214.2 mW.
With the release bars, ``signoff run signoff/d2d_adapter_r2.toml --release`` on the same build, with
the figures of S19 committed to runs/signoff.csv (commit 718433c), gave::

    SIGNOFF PASS d2d_adapter-r2: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found the recorded figures of S19 within their bounds (20 items).

Releases 1.0 to 1.3 were judged again by run S17, ``make -j2 signoff-releases SIGNOFF_CORES=4`` on a
clean checkout of commit 9ff30c4 with an empty build folder: SIGNOFF PASS for each, the record check
finding each release's recorded figures within their bounds, with their scripts, hand-off checks
and port references, exit 0. The 1.0 to 1.3 layouts that S19 rebuilt at commit 541859e are those of
S17 byte for byte. The figures of 1.3 and 2.0 side by side are in runs/release_2_0.rst.

Closed in this release
----------------------

* Design review E5. ``make model`` passes every configuration under the rule of 2.0, wrap and
  residual included, and ``make model-residual`` fails on finding 13 under the rule of 1.3. The
  bench run ``e5_reuse`` resets the dut into a returning session through a register-domain reset and
  through a wrap on 48-cycle lanes, with a stale far LINK START on the wire. It passes on the 2.0
  RTL (1,488 of 1,488 runs on seeds 1 to 124, lanes of 48 to 150 cycles) and fails on the 1.3 RTL on
  an acknowledgment that the far end took for another stream (``make r2-bench-on-1.3``).
* Spare cells: 480 in 32 islands, every kind within 36 um of every row, their flops on the scan
  chains (``make r2-spares``).
* The two-corner sessions read the FF simple cells first, so no FF timing group is passed by
  (STA-1122). The port budget reference is chosen on extracted wires. Hold repair pads only ends
  below the margin, which leaves 1,493 hold buffers behind the input ports against 2,301 in 1.0.
* The lane latency of the bench is a run setting (``+lane=N``).
* Global routing ends without overflow (69 tracks over in the first 2.0 layout, run S13): the queue
  banks are paired as the netlist's bank mux reads them, each lane's write registers stand under
  its macros with a buffer for each channel, the write masks share one tie cell a macro, and
  placement aims at a density of 0.55. Output ports whose driver stands more than 20 um from the pin
  have a buffer at the pin.

Open
----

* Trials of the same flow with small changes ended global routing one to three tracks over: the
  packer has no fixed place, so a change of the netlist or the settings can bring overflow back.
* At the reset value of ``LINK_GUARD`` on a channel with L below 58 cycles, the bring-up waits up to
  one ``REPLAY_TIME`` longer than in 1.3 and ``REPLAYS`` reads 1 or more after it (design review
  E6).
* Mixed releases link up. A 2.0 end ignores stale LINK STARTs after its own resets, but a 1.x end
  reset within a round trip can still bind to a stale LINK START of a 2.0 end. No model or bench run
  covers a mixed pair or a pair of 2.0 ends.
* The spare cells were not used by an ECO, and the layout picture does not mark them.

Release 1.3
===========

Release 1.3 is the third change after hand-off, an ECO on the finished layout of release 1.2. Every
LINK START now carries the far stream number, the far stream that its sender's receiver runs with,
and a receiver ignores a LINK START that names another of its streams. A reset end therefore no
longer binds to a far LINK START replayed for its stream from before the reset, which in releases
1.0 to 1.2 could lose a segment without an error count after a register-domain reset on a running
link or after 255 link resets (design review E3). A new far LINK START made in START also restarts
an open transmitter. The rule, the options weighed and the path that stays open are in the
specification, section Link start, and the word in the interface, section Control words. The frozen
sources and flow of 1.0 and the 1.1 and 1.2 patches and stages are unchanged and still build their
databases. The change is eco/link_start_rtl.patch and eco/link_start_bench.patch on top of the 1.2
patches, and the ECO stage adds two scan flip-flops and 45 gates. The run records are Release 1.3
and Release 1.3 layout in runs/. Every figure below comes from sign-off run S12, ``make -j2 signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 7ca51d2 with an empty build folder, which
rebuilt release 1.0 and the 1.1, 1.2 and 1.3 ECOs and judged release 1.3 in one make process that
ran through to the end.

Status
------

Release 1.3 is signed off. Sign-off run S12 gave::

    SIGNOFF PASS d2d_adapter-link: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check applied and passed against the finished 1.2 layout of the same build: ports,
placement, pins, pin order and outline show 0 changes, and the clock tree changed only by the two
new sinks listed under ``except``, with 47 cells added, 0 removed, resized or moved and 100 nets
rerouted, within the ECO's goals. Equivalence with the resynthesized 1.3 RTL and the comparison with
the 1.3 RTL passed, gate-level simulation passed 24 of 24, mutants 30 of 30 and 20 of 20 in control
logic, and the 17 planted faults were each caught. In the same make process the project's scripts
passed on the 1.3 layout: the clock report, SLVT share, hold-buffer area, scan shift through 16
chains and 12,745 flops, the four-state reset check, ``scan_en`` at SS, TT and FF, the hold buffers
by path, the worst paths per mode and the IR split, followed by ``make handoff-check-link`` and
``make port-reference-link``. With the release bars, ``signoff run signoff/d2d_adapter_link.toml
--release`` on the same build, with the figures of S12 committed to runs/signoff.csv (commit
1212d7a), gave::

    SIGNOFF PASS d2d_adapter-link: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found the 16 recorded figures of S12 within their bounds (18 items).

The runs before it did not sign off. Run S8 (commit bb9db1f) failed the parasitics check on 59 nets
whose new cells had brackets in their names, which the extraction read as bus bits. Run S9 (commit
23e8491) failed gatesim and mutants on one check of the bench run ``reuse``: ``NAKS_RECEIVED`` read
3 where the bench saw 4 NAKs reach the receiver, because the far end repeats an unanswered NAK every
96 cycles and one repeat could reach the pins while the bench was still reading the counters. Run S10
(commit b8c3bb3), whose bench held the far end's link fields around that read, passed every check,
but its verdict was SIGNOFF FAIL on the two rows of signoff/pending with nothing failing under them,
since removed (commit 1d2e031). Run S11, the sign-off command alone on the build of S10 at that
commit, was ended with its session while the faults check ran, after every earlier check had
passed, and gave no verdict. Before S12 every counter and ``STATUS`` read of the runs that read the
counters was gone through for the same race (Release 1.3 in runs/). Every counter check of the bench
now holds the far end's acknowledgments and NAKs, and a read that an event at the pins overlaps
fails on its own message. The power on the workload moved from 213.2 to 213.1 mW with the bench's
changed activity, and every other figure equals that of S9 and S10.

Figures
-------

.. csv-table::
   :header: "Target", "Limit", "Release 1.3 (run S12)", "Release 1.2 (run S6)"
   :widths: 34, 20, 23, 23

   "setup slack, both modes, SS, TT and FF", "not negative", "+70.8 ps (functional, SS); shift +287.9 ps", "+72.9 ps; shift +287.9 ps"
   "hold slack, both modes, SS, TT and FF", "not negative", "+9.3 ps (FF)", "+9.3 ps"
   "``scan_en`` in shift, every SE pin and clock-gate test enable", "not negative", "setup +2,480.1 ps (SS), hold +51.3 ps (FF)", "+2,480.3 ps, +50.8 ps"
   "link throughput", "at least 285 Gb/s", "288.03 Gb/s", "288.03 Gb/s"
   "payload at the core receive port", "at least 270 Gb/s", "272.43 Gb/s", "272.43 Gb/s"
   "replay loop", "at most 10 cycles", "8 cycles", "8 cycles"
   "clock insertion at SS", "at most 350 ps", "335.5 ps", "335.4 ps"
   "clock skew at SS, flops and SRAM pins", "at most 80 ps", "65.6 ps", "65.6 ps"
   "SRAM clock pins before the flop mean at SS", "15 to 35 ps", "16.4 to 34.5 ps", "16.4 to 34.3 ps"
   "SLVT share of cells", "at most 28%", "2.62%", "2.62%"
   "hold buffers, share of standard-cell area", "at most 10%", "4.75%", "4.75%"
   "static IR drop per rail", "at most 3%", "VDD 2.30%, VSS 2.09%", "VDD 2.30%, VSS 2.06%"
   "die area", "at most 28,954 um2", "28,953.8 um2", "28,953.8 um2"
   "power at TT on the workload", "", "213.1 mW", "213.2 mW"

The VSS figure of S12 comes from ``make ir-map``'s split of the sign-off's maps (the sign-off's own
report gives 2.06%), that of S6 from the sign-off's report.

Closed in this release
----------------------

* A reset end ignores a far LINK START replayed for its old stream, so a reused session after a
  register-domain reset or a wrap no longer loses data on the path of finding 11. The message model's
  register configuration passes (``make model``), and ``make model-reuse`` keeps the rule of 1.0 to
  1.2, which must fail there. The bench run ``reuse`` resets the register and link domains with the
  reset end's first LINK START lost and the far LINK START replayed, then wraps the session over 255
  link resets the same way, and requires every segment once and in order with exact counters. On the
  1.2 RTL it fails (``make link-bench-on-1.2``): the dut binds to the replayed far LINK START, and its
  new stream never opens. The loss itself was not reached on 1.2, since the bench's far end sends its
  acknowledgment of 0 only while its expected number is 1, and that acknowledgment reaches the dut
  before the dut's reset and rebinding are over.
* Seventeen planted faults in the changed logic, each caught by the run ``reuse`` (sign-off
  ``faults``, run S12), among them a transmitter restart on a far LINK START that names the dut's
  own stream, which must restart the receive side only.
* Every counter and ``STATUS`` read of the runs ``reuse``, ``errors``, ``restarts`` and
  ``registers`` (with the runs chained to them) was gone through for a race with what the far end can
  still send. Every counter check holds the far end's acknowledgments and NAKs, and every read of an
  error counter fails when an event that it counts passed the pins from 32 cycles before the request
  until the compare (``make link-bench-unheld`` shows it failing without the hold). ``make
  link-bench-seeds`` passed the four runs on seeds 1 to 24 (96 of 96) and 2,000 of 2,000 runs on seeds
  25 to 524.
* ``make handoff-session`` removes views older than the 1.2 layout before writing, as ``make
  handoff-link`` does for 1.3, so that a rebuild of the 1.2 layout in place gets views of that
  layout.
* The structure checks of the 1.1, 1.2 and 1.3 ECO stages were run on spoiled start layouts and
  stopped each edit (``make eco-structure-bad``, ``make session-structure-bad``, ``make
  link-edit-bad``), and the spoiled 1.2 hand-off views failed their checks (``make
  handoff-check-bad-session``).
* Releases 1.0, 1.1 and 1.2 were judged again from commit 7fbfb40 by ``make -j2 signoff-releases``
  (run S7): SIGNOFF PASS for each, with their scripts, hand-off check and port reference.

Open
----

* Two or more link resets of one end within one round trip, with its session returning to an
  earlier value through a register-domain reset or a wrap, can still open a far stream on an
  acknowledgment made for an older one and lose its data at the next restart (design review E5). The
  message model's wrap configuration and ``make model-residual`` fail on it, so ``make model`` fails
  on wrap as a listed miss. No bench run reaches it.
* A pair of ends of different releases is not modelled, and only the runs ``restarts`` and
  ``bytes`` pair the dut with a far end of release 1.2.
* The bench allows the far stream number of a leaving LINK START to reflect the receiver's state of
  up to ten cycles before, so a stale number right after a binding change would pass that check.
* The wrap stage of the run ``reuse`` needs a replay of the far LINK START to reach the dut while it
  waits in START. In a trial build with a different wait in the counter check that did not happen on
  3 of 24 seeds, where the far end had stopped replaying before the wrap, and the run failed on it
  as it should. Why the far LINK START counted as acknowledged there was not traced.

Release 1.2
===========

Release 1.2 is the second change after hand-off, an ECO on the finished layout of release 1.1.
After both device resets are released together, as at every power-on, the next link-domain reset
alone now steps the local session to 2, where 1.0 and 1.1 restart it at 1 again and so reuse the
session. The rule and its tolerance are in the specification, section Link start, and the interface,
section Registers. The frozen sources and flow of 1.0 and the 1.1 patches and stage are unchanged and
still build their databases. The change is eco/session_rtl.patch and eco/session_bench.patch on top
of the 1.1 patches, and the ECO stage adds one scan flip-flop and one OAI211 and reroutes ten nets.
The run record is Release 1.2 in runs/. Every figure below comes from sign-off run S6, ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 89f076a, which rebuilt release 1.0,
the 1.1 ECO on it and the 1.2 ECO on that, and judged release 1.2 in one make process that ran
through to the end.

Status
------

Release 1.2 is signed off. Sign-off run S6 gave::

    SIGNOFF PASS d2d_adapter-session: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check applied and passed against the finished 1.1 layout of the same build: ports,
placement, pins, pin order and outline show 0 changes, and the clock tree changed only by the new
sink ``left_reset``, listed under ``except``, with 2 cells added, 0 removed, 0 resized, 0 moved and
10 nets rerouted, within the ECO's goals. Equivalence with the resynthesized 1.2 RTL and the
comparison with the 1.2 RTL passed, and the five planted faults in the session logic were each
caught by the new bench run. In the same make process the project's scripts passed on the 1.2
layout: the clock report, SLVT share, hold-buffer area, scan shift through 16 chains and 12,743
flops, the four-state reset check, ``scan_en`` at SS, TT and FF, the hold buffers by path, the worst
paths per mode and the IR split, followed by ``make handoff-check-session`` and ``make
port-reference``.

With the release bars, ``signoff run signoff/d2d_adapter_session.toml --release`` on the same build, with the figures of S6 committed to runs/signoff.csv (commit 8add5be), gave::

    SIGNOFF PASS d2d_adapter-session: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found all 18 main figures within 2% of runs/signoff.csv.

Figures
-------

.. csv-table::
   :header: "Target", "Limit", "Release 1.2 (run S6)", "Release 1.1 (run S5)"
   :widths: 34, 20, 23, 23

   "setup slack, both modes, SS, TT and FF", "not negative", "+72.9 ps (functional, SS); shift +287.9 ps", "+72.8 ps; shift +287.9 ps"
   "hold slack, both modes, SS, TT and FF", "not negative", "+9.3 ps (FF)", "+9.3 ps"
   "``scan_en`` in shift, every SE pin and clock-gate test enable", "not negative", "setup +2,480.3 ps (SS), hold +50.8 ps (FF)", "+2,480.9 ps, +50.8 ps"
   "link throughput", "at least 285 Gb/s", "288.03 Gb/s", "288.03 Gb/s"
   "payload at the core receive port", "at least 270 Gb/s", "272.43 Gb/s", "272.43 Gb/s"
   "replay loop", "at most 10 cycles", "8 cycles", "8 cycles"
   "clock insertion at SS", "at most 350 ps", "335.4 ps", "335.4 ps"
   "clock skew at SS, flops and SRAM pins", "at most 80 ps", "65.6 ps", "65.6 ps"
   "SRAM clock pins before the flop mean at SS", "15 to 35 ps", "16.4 to 34.3 ps", "16.4 to 34.3 ps"
   "SLVT share of cells", "at most 28%", "2.62%", "2.62%"
   "hold buffers, share of standard-cell area", "at most 10%", "4.75%", "4.75%"
   "static IR drop per rail", "at most 3%", "VDD 2.30%, VSS 2.06%", "VDD 2.30%, VSS 2.06%"
   "die area", "at most 28,954 um2", "28,953.8 um2", "28,953.8 um2"
   "port budget reference, ``lclk``, from the mean", "0.5 ps (1.2)", "within 0.04 ps at SS, TT and FF", "not checked"
   "power at TT on the workload", "", "213.2 mW", "213.2 mW"

Closed in this release
----------------------

* After a combined release of both resets, the next link-domain reset alone steps the session to 2.
  The bench run ``sessions`` checks every release order by STATUS and by the LINK START with exact
  sessions, resumes traffic and checks ``LINK_RESTARTS`` at both ends after each, and wraps the
  session over 255 link resets. It fails on the 1.1 RTL with 9 failed checks.
* The message model holds register-domain resets, the combined release and session wrap, and shows
  the reuse of 1.1 (``make model-reuse``).
* The ECO stage and the hand-off take the reference of the port budgets from each corner's mean
  clock arrival on extracted wires, and ``make port-reference`` checks it within 0.5 ps.
* The repair branches of the ECO stage ran on forced cases (``make session-repair-setup``, ``make
  session-repair-hold``) without moving a start cell.

Open
----

* A session reused after a register-domain reset on a running link or after 255 link resets can
  lose a segment without an error count, when the reset end's LINK START is lost and a replayed far
  LINK START carries the reused session as its echo (message model, configurations ``register``
  and ``wrap`` of ``make model``, which fail as listed misses). Release 1.2 removes only the reuse
  after a combined release. Closing the rest needs a change to the link-start protocol.
* In silicon, an ``rrst_n`` released two or three ``lclk`` periods after ``lrst_n`` can count either
  way, depending on the synchronizers. The bench shows the rule at the synchronizer outputs, where it
  is exact.
* The flow's extraction and the sign-off's differ by up to 1.8 ps in clock arrival at FF. On the 1.1
  layout the reference pins so chosen lay up to 0.54 ps from the sign-off's own mean, which was not
  measured again on the 1.2 layout. ``rclk`` has no
  register within 7.4 ps of its mean.
* The equivalence of the 1.2 netlist with the 1.2 RTL covers 297 of 41,594 compare points (CRC
  terms) by random runs.
* The ECO is not metal-only, because release 1.1 has no spare cells.
* Everything listed under releases 1.1 and 1.0 stays open, except the session after a combined
  release and the message model's lack of register-domain resets and session wrap.

Views delivered
---------------

``make handoff-session`` writes the views of release 1.2 into ``build/handoff_session/``, with the
same files as 1.0 below. ``make handoff-check-session`` compared 5,188 boundary arcs in the functional
mode and 5,192 in the shift mode, and the 1,322 signal pins of the abstract, with the flat 1.2
layout at SS, TT and FF. Every comparison passed, with the models at most 0.90 ps optimistic and
4.62 ps pessimistic, and the standalone constraints agree to 0.000 ps. ``make port-reference``
passed 24 verdicts, both clocks in both modes at each corner, for the committed constraints and for
each standalone constraint file. Both ran in run S6. ``make port-reference-bad`` then failed on the
S6 build as it must, on each of its four spoiled inputs. ``make handoff-check-bad`` was not run on
the 1.2 views in S6. ``make handoff-check-bad-session`` later failed on each of its four spoiled 1.2
views as it must, on a build from the same sources (Release 1.2 run record, section Checks after run S6).

Release 1.1
===========

Release 1.1 is the first change after hand-off, an ECO on the routed database of release 1.0.
``LINK_RESTARTS`` counts a receive restart only when the receiver was in RUN before the flit that
caused it, so software can tell a clean start (0) from a lost link, and the shift constraints time
``scan_en``. The frozen sources and flow of 1.0 are unchanged and still build the 1.0 database;
the changes are patches in eco/, and the ECO stage adds one ``AND2x2_ASAP7_75t_R`` and reroutes four
nets. The run record is Release 1.1 in runs/. Every figure below comes from sign-off run S5,
``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6af9431, which rebuilt
release 1.0 and then the ECO and judged both.

Status
------

Both levels are signed off. Sign-off run S5 gave::

    SIGNOFF PASS d2d_adapter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_adapter-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

In the ECO's run the frozen check applied and passed: ports, placement, pins, pin order, outline and
clock tree show 0 changes, with 1 cell added, 0 removed, 0 resized, 0 moved and 4 nets rerouted,
within the ECO's own goals. Equivalence with the resynthesized patched RTL and the comparison with
the patched RTL passed, and the two planted faults (the qualifier dropped and inverted) were each
caught by the new bench run. The make process of S5 was stopped after both sign-off runs had ended
and before the project's scripts ran, so the scripts were run by their own targets on the same
checkout and build, at commit 0c6ef6d, whose changes to eco.mk copy the SRAM models into the patched
sources for the four-state check and leave the placement-stage floorplan checks to the 1.0 placed
database. They passed on both layouts. With the release bars, ``signoff run signoff/d2d_adapter_eco.toml
--release`` on the same build, with the figures of S5 committed to runs/signoff.csv (commit
bb960aa on top of 0c6ef6d, landed as ac161ce), gave::

    SIGNOFF PASS d2d_adapter-eco: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found all 18 main figures within 2% of runs/signoff.csv.

Figures
-------

.. csv-table::
   :header: "Target", "Limit", "Release 1.1 (ECO)", "Release 1.0"
   :widths: 34, 20, 23, 23

   "setup slack, both modes, SS, TT and FF", "not negative", "+72.8 ps (functional, SS); shift +287.9 ps", "+72.8 ps; shift +287.9 ps"
   "hold slack, both modes, SS, TT and FF", "not negative", "+9.3 ps (FF)", "+9.3 ps"
   "``scan_en`` in shift, every SE pin and clock-gate test enable", "not negative", "setup +2,480.9 ps (SS), hold +50.8 ps (FF)", "not timed"
   "link throughput", "at least 285 Gb/s", "288.03 Gb/s", "288.03 Gb/s"
   "payload at the core receive port", "at least 270 Gb/s", "272.43 Gb/s", "272.43 Gb/s"
   "replay loop", "at most 10 cycles", "8 cycles", "8 cycles"
   "clock insertion at SS", "at most 350 ps", "335.4 ps", "335.4 ps"
   "clock skew at SS, flops and SRAM pins", "at most 80 ps", "65.6 ps", "65.6 ps"
   "SRAM clock pins before the flop mean at SS", "15 to 35 ps", "16.4 to 34.3 ps", "16.4 to 34.3 ps"
   "SLVT share of cells", "at most 28%", "2.62%", "2.62%"
   "hold buffers, share of standard-cell area", "at most 10%", "4.75%", "4.75%"
   "static IR drop per rail", "at most 3%", "VDD 2.30%, VSS 2.06%", "VDD 2.30%, VSS 2.06%"
   "die area", "at most 28,954 um2", "28,953.8 um2", "28,953.8 um2"
   "power at TT on the workload", "", "213.2 mW", "213.2 mW"

The release 1.0 column is sign-off run S4, and S5 rebuilt 1.0 with the same figures.

Closed in this release
----------------------

* ``LINK_RESTARTS`` reads 0 after a clean bring-up and adds exactly one for each loss of a running
  link. The bench run ``restarts`` checks it by register reads with exact counts and fails on the
  1.0 RTL (16 failed checks, the first ``LINK_RESTARTS reads 2 after power-on with both resets,
  expected 0``).
* ``scan_en`` is timed in the shift mode at all 13,886 SE pins and clock-gate test enables, at SS,
  TT and FF, and needed no repair.
* The shift timing models carry the ``scan_en`` arcs.

Open
----

* Everything listed under release 1.0 below stays open, except the untimed ``scan_en`` and the
  ``LINK_RESTARTS`` count.
* The flow's two-corner sessions of 1.0 (clock tree, routing, ECO, finish, clock report) pass by one
  timing group of the FF library's XOR2 and XNOR2 cells (warning STA-1122) and are optimistic for
  hold at FF by up to 5.8 ps on the paths through them. On the 1.0 layout no hold repair or clock
  figure rested on it, since the affected endpoints have at least 45 ps of slack and no clock path
  holds such a cell. The 1.0 stages are unchanged. The ECO stage and the ``scan_en`` report time one
  corner a session.
* A probe that chains the ``registers`` run after the ``restarts`` run finds that after both
  device resets are released in the same cycle, the next link-domain reset alone restarts the local
  session at 1 instead of stepping to 2. It fails on the 1.0 RTL and on the patched RTL alike. It was
  settled and closed in release 1.2.
* The equivalence of the ECO netlist with the patched RTL covers 305 of 41,591 compare points (CRC
  terms) by random runs, as in 1.0.
* The ECO is not metal-only, because release 1.0 has no spare cells.

Views delivered
---------------

``make handoff-eco`` writes the views of release 1.1 into ``build/handoff_eco/``, with the same files
as 1.0 below. ``make handoff-check-eco`` compared 5,188 boundary arcs in the functional mode and 5,192
in the shift mode, the four more being the ``scan_en`` setup and hold arcs, and the 1,322 signal pins
of the abstract with the flat ECO layout at SS, TT and FF. Every comparison passed, with the models
at most 0.90 ps optimistic and 4.62 ps pessimistic, and the standalone constraints agree to
0.001 ps. ``make handoff-check-bad-eco`` failed on each spoiled view as it must. Both ran on the
build of sign-off run S5.

Release 1.0
===========

Release 1.0 of ``d2d_adapter`` is the layout of the frozen RTL (commit 738376e) with the closing
changes to its supply grid, clock tree and routing. Every figure below comes from sign-off run S4,
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit fbf0a58, and the hand-off
views were built from the same database with ``make handoff``.

Status
------

The block is signed off. Sign-off run S4 gave::

    SIGNOFF PASS d2d_adapter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's own scripts in the same run passed: the clock report with its SRAM window, SLVT
share, hold-buffer area, scan shift through all 16 chains of the routed netlist, the four-state
reset check and the floorplan checks. With the release bars, ``signoff run
signoff/d2d_adapter.toml --release`` on the same checkout and layout gave::

    SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in which the record check found every main figure within 2% of runs/signoff.csv.

Figures
-------

.. csv-table::
   :header: "Target", "Limit", "Release 1.0"
   :widths: 46, 24, 30

   "setup slack, both modes, SS, TT and FF", "not negative", "+72.8 ps (functional, SS)"
   "hold slack, both modes, SS, TT and FF", "not negative", "+9.3 ps (FF)"
   "link throughput", "at least 285 Gb/s", "288.03 Gb/s"
   "payload at the core receive port", "at least 270 Gb/s", "272.43 Gb/s"
   "replay loop", "at most 10 cycles", "8 cycles"
   "clock insertion at SS", "at most 350 ps", "335.4 ps"
   "clock skew at SS, flops and SRAM pins", "at most 80 ps", "65.6 ps"
   "SRAM clock pins before the flop mean at SS", "15 to 35 ps", "16.4 to 34.3 ps"
   "SLVT share of cells", "at most 28%", "2.62%"
   "hold buffers, share of standard-cell area", "at most 10%", "4.75%"
   "static IR drop per rail", "at most 3%", "VDD 2.30%, VSS 2.06%"
   "die area", "at most 28,954 um2", "28,953.8 um2 (240.64 x 120.32 um)"
   "power at TT on the workload", "", "213.2 mW"

Closed in this release
----------------------

* Static IR drop. The drop was 3.74% on VSS and 3.31% on VDD in run R1. VSS now takes two M8 and
  M9 straps for each VDD strap, since it has ten bumps over the core against fifteen, and M7
  carries both nets every 5.4 um, so that every SRAM has straps of both nets above it.
* Global-route overflow fell from 141 tracks in run R1 to 24 tracks, one on each edge, with no router marker after detailed routing.
* The flow times and repairs both modes at global route and at the ECO, and its figures per mode
  agree with the sign-off's within the difference of the two extractions.
* The SRAM clock pins arrive 15 to 35 ps before the mean flop arrival at SS, as specified.
* The clock trunk and H-tree are held to M6 and M7.
* Hand-off views, their boundary check and the integration notes.

Open
----

These do not fail a sign-off check, and are listed for the chip team.

* Global routing ends 24 tracks over its adjusted capacity, one track on each of 24 gcell edges,
  with raw tracks free on all of them, and detailed routing ends clean. Most of it is write and
  read data that must reach both channels of a queue lane at the SRAM pin rows, which the frozen
  RTL's bank mux and the frozen outline fix. Three placements that lowered it to 11 to 14 tracks
  cost 20 to 63 ps of setup and were not taken (run record Closure of the frozen design).
* The switch of ``scan_en`` between shift and capture is not timed, since both modes hold it by case
  analysis.
* The SRAM timing and power views are typical only, so every slack, power and IR figure that touches
  the SRAMs is an estimate.
* The IR analysis adds the specification's 3 mW and 2 mW to each SRAM's Liberty power, so the SRAMs
  count for 172.8 mW rather than 58 mW. The IR figures are on the safe side of the specification's.
* The IR figures hold only with the block placed in R0 on the chip's bump grid at the phase that the
  integration notes give.
* One replay SRAM's clock pin is 34.3 ps early, 0.7 ps inside the window.
* The equivalence of the routed netlist with the RTL proves 12,460 of 12,763 register next states
  and covers the other 303 (CRC terms) by 64 random runs of 20,000 cycles.
* The message model leaves out register-domain resets and session wrap. The pipeline model shows
  that a new flit can leave one cycle ahead of a one-flit replay, which the receiver recovers from
  with a NAK round trip. ``LINK_RESTARTS`` counts every receive restart, the first binding after a
  local reset too.

Views delivered
---------------

``make handoff`` writes these into ``build/handoff/``; the integration notes describe each one and
what it leaves out.

.. csv-table::
   :header: "View", "Files"
   :widths: 30, 70

   "layout", "``d2d_adapter.gds``"
   "abstract", "``d2d_adapter.lef``"
   "timing models, functional and shift, SS, TT and FF", "``d2d_adapter_{func,shift}_{SS,TT,FF}.lib``"
   "netlist, without and with supply pins", "``d2d_adapter.v``, ``d2d_adapter_power.v``"
   "parasitics (one extraction for every corner)", "``d2d_adapter.spef``"
   "constraints, standing alone, per mode and corner", "``d2d_adapter_{func,shift}_{SS,TT,FF}.sdc``"
   "clock report, insertion by flop group and SRAM pin at SS, TT and FF", "``clock_report.txt``"

``make handoff-check`` on these views compared 5,188 boundary arcs and the 1,322 signal pins of the
abstract with the flat block at SS, TT and FF in both modes, with 30 ps and 120 ps edges at the
inputs, and the standalone constraints with the committed ones on 2,600 slacks at each corner.
Every comparison passed. The models are at most 0.90 ps optimistic and 4.62 ps pessimistic, against
bounds of 1 ps and 1% of the period, and the standalone constraints agree to 0.001 ps.
``make handoff-check-bad`` failed on each spoiled view as it must.
