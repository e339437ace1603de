# Bontebok-D2D

Bontebok-D2D (`d2d_adapter`) is a die-to-die channelized packet adapter for the switch chiplet. It
joins one die-to-die PHY module to the switch core and carries one 320-bit flit per link-clock
cycle in each direction at 1.125 GHz: 256 data bits and 64 sideband bits, 288 Gb/s in the data
field. The transmit side packs channel-tagged segments from the core into flits, numbers them,
adds a CRC-32 and keeps the last 128 flits in five single-port SRAMs for replay after a negative
acknowledgment. The receive side checks CRC and sequence, acknowledges in batches, and sorts the
data into sixteen per-channel queues held in sixteen two-port SRAMs, with lossless per-channel
credits and an XON/XOFF calendar in the sideband. The block is flat in ASAP7, a hard macro with
its PHY on the south edge and the switch core to the north.

![routed layout](runs/d2d_adapter_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, formats and registers in
[doc/interface.rst](doc/interface.rst), what chip integration needs to place, clock, power and
time the block in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the release notes in
[doc/release.rst](doc/release.rst).

## Targets and results

The table shows release 1.3, the ECO of the far stream number on the layout of release 1.2, which
is itself an ECO on 1.1 and 1.0. Every figure comes from sign-off run S12, `make -j2 signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 7ca51d2 with an empty build folder, which
rebuilt release 1.0 from the frozen RTL (commit 738376e) through synthesis and layout to GDS, ran the
1.1, 1.2 and 1.3 ECO stages on it, and judged release 1.3 by the sign-off command and the project's
scripts in one make process that ran through to the end with exit 0 (SIGNOFF PASS). Runs S9 and S10
had rebuilt the same layout with the same figures but for power. Releases 1.0, 1.1 and 1.2 were judged again from commit 7fbfb40
by run S7 (`make -j2 signoff-releases`), which gave SIGNOFF PASS for each with the same figures as
S4 to S6. The sign-off figures are also in [runs/signoff.csv](runs/signoff.csv), and the runs are
recorded in [runs/release_1_3.rst](runs/release_1_3.rst),
[runs/release_1_3_layout.rst](runs/release_1_3_layout.rst), [runs/release_1_2.rst](runs/release_1_2.rst),
[runs/release_1_1.rst](runs/release_1_1.rst) and [runs/closure.rst](runs/closure.rst).

| Target | Limit | Release 1.3, run S12 |
|---|---|---|
| Setup slack, both modes, SS, TT and FF, extracted | not negative | +70.8 ps (functional, SS); shift +287.9 ps |
| Hold slack, both modes, SS, TT and FF, extracted | not negative | +9.3 ps (FF) |
| `scan_en` in the shift mode, every SE pin and clock-gate test enable | not negative | setup +2,480.1 ps (SS), hold +51.3 ps (FF) (`make link-scripts`); not timed in 1.0 |
| Reset end after a register-domain reset or 255 link resets, its first LINK START lost and the far LINK START replayed | ignores the replay, every later segment once and in order (specification, Link start) | passes (bench `reuse`); on the 1.2 RTL the new stream never opens (`make link-bench-on-1.2`); the model's register configuration passes, with two queue rows too (`make model-register-rows`) |
| Session after both resets released together, then a link-domain reset alone | steps to 2 (interface, Registers) | 2 (bench `sessions`); 1 in 1.0 and 1.1 |
| `LINK_RESTARTS` after a clean bring-up | 0 | 0 (bench `restarts`, `sessions`, `reuse`); 2 or more in 1.0 |
| Port budget reference, `lclk`, against the mean clock arrival at each corner | within 0.5 ps | within 0.05 ps at SS, TT and FF, stage and hand-off (`make port-reference-link`) |
| Link throughput, data-field words accepted in sequence | at least 285 Gb/s | 288.03 Gb/s (bench `workload`) |
| Payload at the core receive port | at least 270 Gb/s | 272.43 Gb/s (bench `workload`) |
| Replay loop, NAK at the receive pins to first replayed flit | at most 10 cycles | 8 cycles (bench `errors`) |
| Clock insertion at SS, corner pin to any flop or SRAM clock pin | at most 350 ps | 335.5 ps (clock report) |
| Clock skew at SS over lclk flops and SRAM clock pins | at most 80 ps | 65.6 ps (clock report) |
| SRAM clock pins before the mean flop arrival at SS | 15 to 35 ps (specification) | 16.4 to 34.5 ps (clock report) |
| SLVT share of cells | at most 28% | 2.62%, 1,398 of 53,408 (SLVT script) |
| Hold buffers | at most 10% of standard-cell area | 4.75% (hold-area script) |
| Static IR drop at TT, workload power | at most 3% per rail | VDD 2.30%, VSS 2.09% (split by `make ir-map`) (sign-off `ir`) |
| Outline | die at most 28,954 um2, 2:1, long edges south and north | 240.64 x 120.32 um, 28,953.8 um2 (sign-off `goals`) |
| Utilization at RTL freeze (cells, taps, macros over the core, after placement) | 53% | 53.3% after placement of 1.0 (`make flowcheck`); 58% after routing (sign-off `placement`) |
| Cells | 50,000 planned | 39,603 at synthesis of the frozen RTL, 39,585 in the routed 1.0 netlist; the ECOs add one cell (1.1), two (1.2) and 47 (1.3) (sign-off `frozen`) |
| Scan chains | 16, every flop, none ending on a synchronizer | 16 chains, 12,745 of 12,745 flops, chain 8 at 847 (scan shift script) |
| Control outputs known after reset (four-state) | all | all (four-state reset script) |
| Coverage of lines and branches | at least 90% | 98.6% lines, 96.9% branches (sign-off `coverage`) |
| Mutants | sign-off bars | 30 of 30 and 20 of 20 in control logic caught on the 1.3 RTL (sign-off `mutants`); 17 planted faults in the changed logic, each caught (sign-off `faults`) |
| Equivalence of the routed netlist | proved | 1.3 netlist with the resynthesized 1.3 RTL, all points; with the 1.3 RTL, all but 287 of 41,600 compare points (CRC terms) proved and those by random runs (sign-off `equiv`, `rtl`) |
| Frozen against the 1.2 layout | ports, placement, pins, pin order, outline, clock tree | 0 changes but the new sinks `fetch_start` and `replay_start_word`; 47 cells added, 0 moved, removed or resized, 100 nets rerouted (sign-off `frozen`) |
| DRC and LVS | no marker beyond a stock block's | pass, 0 router markers (sign-off `drc`, `lvs`, `routing`) |
| Power at TT on the workload | | 213.1 mW, of which SRAMs 172.8 mW (sign-off `power`) |

The project's scripts named in the table ran in the same make process (`make link-scripts`, `make
handoff-check-link`, `make port-reference-link`).

The SRAM timing and power views are typical only, so slack, power and IR figures that touch the
macros are estimates. The design is flat, so no flat-timing script across a hierarchy is needed.

## Status

Release 1.3 is signed off. Sign-off run S12, `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 7ca51d2
with an empty build folder, ran through to the end in one make process (exit 0, about 73 minutes)
and gave

    SIGNOFF PASS d2d_adapter-link: 30 passed; not applicable: antenna, rebuilt, levels, record

with the record check writing its 16 figures. The frozen check applied against the finished 1.2
layout of the same build (47 cells added, 0 moved, removed or resized, 100 nets rerouted), and
equivalence, gate-level simulation (24 of 24), mutants (30 of 30 and 20 of 20 in control logic) and
the 17 planted faults passed. In the same make process the project's scripts, `make
handoff-check-link` and `make port-reference-link` passed on the 1.3 layout. With the release bars,
`signoff run signoff/d2d_adapter_link.toml --release` on the same build, with the figures of S12
committed to runs/signoff.csv (commit 1212d7a), gave

    SIGNOFF PASS d2d_adapter-link: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found the 16 recorded figures of S12 within their bounds.

Before S12 the bench was changed so that every counter check holds the far end's acknowledgments
and NAKs, and any counter read that an event at the pins overlaps fails on its own message. `make
link-bench-seeds` passed the four 1.3 runs that read the counters on seeds 1 to 24 (96 of 96) and,
with `LINK_SEEDS` of 25 to 524, 2,000 of 2,000, and `make link-bench-unheld` failed as it must. The
power figure moved from 213.2 to 213.1 mW with the bench's changed activity. Run S11, the sign-off
command alone on the build of run S10 at commit 1d2e031, was ended with its session while the faults
check ran, after every earlier check had passed, and gave no verdict. Runs S8 to S10, which failed
on the parasitics of bracketed cell names, on a counter read of the bench and on stale rows of
signoff/pending, are recorded in the release notes. Releases 1.0, 1.1 and 1.2 stay signed off by
runs S4 to S6 and were judged again, all three from commit 7fbfb40, by run S7 (`make -j2
signoff-releases`, SIGNOFF PASS for each, with their scripts, hand-off checks and port reference,
exit 0). `make signoff` judges release 1.3, and `make -j2 signoff-releases` judges 1.0 to 1.2 again.
CI (`.ci/run` with an empty HOME) passed at commits 7ca51d2 and e50b561. The first runs toward
release 2.0, a new layout with the fix of design review E5 and spare cells, are recorded in
[runs/release_2_0.rst](runs/release_2_0.rst); the release itself is not started.

These remain open or unchecked and are listed in the release notes:

* Two or more link resets of one end within one round trip, with its session returning to an
  earlier value through a register-domain reset or a wrap, can still open a far stream on an
  acknowledgment made for an older one and lose its data at the next restart (design review E5).
  `make model` fails on its wrap configuration and `make model-residual` on this path, as listed
  misses. Closing it needs a LINK START that can be sent outside the sequence.
* The bench did not reach the lost segment of E3 on the 1.2 RTL, only a stream that never opens
  (`make link-bench-on-1.2`), and the far LINK STARTs of the second 1.3 rule are injected by the
  far-end model. A pair of ends of different releases is not modelled.
* The wrap stage of the bench run `reuse` needs a replay of the far LINK START to reach the dut while
  it waits in START. With the counter check's wait changed in a trial build, that did not happen on
  3 of 24 seeds, where the far end had stopped replaying before the wrap, and the run failed on it
  as it should. Why the far LINK START counted as acknowledged there was not traced. The committed
  bench passed on every seed run.
* The session tolerance holds exactly at the synchronizer outputs. Pins released two or three
  periods apart can go either way in silicon.
* Global routing ends 24 tracks over its adjusted capacity, one track on each edge, with raw
  tracks free; detailed routing ends with no marker (runs/closure.rst).
* The flow's two-corner sessions of 1.0 pass by one timing group of the FF library's XOR2 and XNOR2
  cells (STA-1122), optimistic for hold at FF by up to 5.8 ps on paths through them. No hold repair
  or clock figure rested on it; the ECO stages time one corner a session.
* The 1.0 flow and the 1.1 ECO stage chose the reference of the port budgets on unextracted wires,
  5 to 14 ps before the mean, which only their own timing judgements used. Their stages are
  unchanged; the 1.2 and 1.3 stages and every hand-off file use the corner's mean.
* The sign-off's IR analysis adds the specification's 3 mW and 2 mW to each SRAM's Liberty power,
  so the SRAMs count for 172.8 mW, not the 58 mW that the specification's figures alone give. The
  IR figures above are therefore on the safe side.

## Hand-off

`make handoff`, after `make gds`, writes the views that chip integration takes into
`build/handoff/`: the GDS, a LEF abstract, a timing model of each mode at SS, TT and FF, the
netlist with and without supply pins, the parasitics, standalone constraints for each mode and
corner, and the clock report. `make handoff-check` compares the abstract and the models with the
flat block. For release 1.3, the layout to integrate, `make handoff-link` writes the same views of
the 1.3 layout into `build/handoff_link/`, and `make handoff-check-link` and `make
port-reference-link` judge them; `make handoff-session` and its checks do the same for 1.2. The integration notes describe each view, what it leaves out and what
changed in each release.

## Building

The flow is driven by make from the repository root. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: sign-off function checks (lock, design, bench, mutants, coverage), the patched sources of releases 1.1, 1.2 and 1.3 with the lock, design and bench checks of their configurations, the flow through detailed placement, the flow checks and their failing inputs, equivalence, and the early sign-off run on the placed DEF, and for release 2.0 the flow through detailed placement, its flow checks, the spare listing and its failing input, equivalence and the early sign-off run |
| `make r2-synth`, `make r2-place`, `make r2-gds` | release 2.0: synthesis of the r2/ sources, the flow through detailed placement with the spare cells, and on to the finished layout and GDS, all in `build/r2` |
| `make r2-flowcheck`, `make r2-equivalence`, `make r2-early` | release 2.0: the flow checks on the placed layout, equivalence of its synthesized netlist with the r2/ RTL, and the sign-off command's early checks on the placed DEF |
| `make r2-spares`, `make r2-spares-bad` | release 2.0: the spare cells with their places and state, utilization with and without them, and the largest distance from any row to the nearest free spare of each kind (at most 36 um); and the listing on a layout without spares and on a reach of 5 um, each of which must fail |
| `make r2-signoff`, `make r2-scripts`, `make r2-port-reference`, `make r2-input-hold` | release 2.0: the whole sign-off of `signoff/d2d_adapter_r2.toml` with the spare listing, flow checks, the project's scripts and the port reference; the scripts alone (clock report, SLVT share, hold-buffer area and listing, scan shift with the spare flops, four-state reset, `scan_en` at SS, TT and FF, worst hold per input bit, worst paths, IR split); the port budget references at SS, TT and FF; the input-bit hold listing |
| `make signoff` | release 1.3, after rebuilding 1.0 and the 1.1 and 1.2 ECOs as its start: the whole sign-off run of `signoff/d2d_adapter_link.toml`, the project's scripts on the 1.3 layout (clock report, SLVT share, hold-buffer area, scan shift with the 1.3 chain lengths, four-state reset, `scan_en` at SS, TT and FF, hold buffers by path, worst paths per mode, IR split), the hand-off views with their check, and the port reference check; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make -j2 signoff-releases` | releases 1.0, 1.1 and 1.2 judged again, two at a time, each by the whole sign-off run and its scripts (run S7) |
| `make link-src`, `make link-synth`, `make link-function` | release 1.3: the patches of 1.1, 1.2 and 1.3 applied in order to a copy of the sources in `build/eco_link/src`, that copy synthesized (the equivalence reference), and the lock, design and bench checks of its configuration |
| `make link-layout` | release 1.3: the ECO stage on the finished 1.2 layout, the finished layout and GDS in `build/eco_link`, its timing and port references at SS, TT and FF one corner a session, and the start-cell check |
| `make link-repair-setup`, `make link-repair-hold` | the 1.3 stage's setup and hold repair forced by a margin above the worst slack, each in a folder of its own |
| `make link-edit-bad` | the 1.3 stage's edit on a layout that already holds the change and on two spoiled copies of the 1.2 layout, each of which must stop with its own structure error |
| `make link-scan-shift`, `make link-scan-shift-bad` | the scan shift through the 1.3 chains, and the chain check with the 1.2 lengths, which must fail |
| `make link-bench-on-1.2` | the 1.3 bench on the 1.2 RTL, which must fail in the run `reuse` |
| `make link-bench-seeds`, `make link-bench-unheld` | the 1.3 runs that read the error counters (`reuse`, `errors`, `restarts`, `registers`, each with the run chained to it) on seeds 1 to 24, and the bench without the hold of the far end's link fields in its counter check, whose run `reuse` must fail on a counter read |
| `make handoff-link`, `make handoff-check-link`, `make port-reference-link` | the hand-off views of the 1.3 layout in `build/handoff_link` (after removing any view older than that layout), their checks, and the port reference on the 1.3 layout |
| `make link-scripts`, `make picture-link` | the project's scripts on the 1.3 layout, and its picture with the ECO cells in runs/ |
| `make session-src`, `make session-synth`, `make session-function` | release 1.2: every patch in eco/ applied in order to a copy of the sources in `build/eco_session/src`, that copy synthesized (the equivalence reference), and the lock, design and bench checks of its configuration |
| `make session-layout` | release 1.2: the ECO stage on the finished 1.1 layout, the finished layout and GDS in `build/eco_session`, its timing and port references at SS, TT and FF one corner a session, and the start-cell check |
| `make session-repair-setup`, `make session-repair-hold` | the stage's setup and hold repair forced by a margin above the worst slack, each in a folder of its own, with the start-cell check |
| `make session-structure-bad` | the stage's edit step on three spoiled copies of the 1.1 layout, each in a folder of its own under `build/eco_session_structure`, each of which must stop with its own structure error |
| `make session-scan-shift`, `make session-scan-shift-bad` | the scan shift through the 1.2 chains, and the chain check with the 1.0 lengths, which must fail |
| `make session-bench-on-1.1` | the 1.2 bench on the 1.1 RTL, which must fail on the session after a combined release |
| `make handoff-session`, `make handoff-check-session`, `make handoff-check-bad-session` | the hand-off views of the 1.2 layout in `build/handoff_session` (after removing any view older than that layout), their boundary and constraint checks, and the same on spoiled views, each of which must fail |
| `make port-reference`, `make port-reference-bad` | the reference pin of the port budgets, in the committed constraints and in each hand-off file, against the mean clock arrival at each corner and mode, and the same on a pin of another corner, a pin chosen on bare wires, a file without references and foreign parasitics, each of which must fail |
| `make picture-session` | the picture of the 1.2 ECO in runs/ |
| `make gds` | release 1.0: the whole flow from the frozen sources to the finished layout and the merged GDS |
| `make eco-src`, `make eco-synth` | release 1.1: the patches in eco/ applied to a copy of the sources in `build/eco/src`, and that copy synthesized (the ECO's equivalence reference) |
| `make eco-layout` | release 1.1: the ECO stage on the 1.0 routed database, the finished ECO layout and GDS in `build/eco`, its timing at SS, TT and FF one corner a session, and the start-cell check |
| `make signoff-eco`, `make eco-scripts` | the ECO's sign-off run with its scripts, or the scripts alone |
| `make handoff-eco`, `make handoff-check-eco`, `make handoff-check-bad-eco` | the hand-off views of the ECO layout in `build/handoff_eco`, their boundary and constraint checks, and the same on spoiled views, which must fail |
| `make scan-enable`, `make scan-enable-bad` | `scan_en` in the shift mode on the ECO layout at SS, TT and FF, one corner a session, and the same on the 1.0 constraints and on a 5 ns margin, which must fail |
| `make hold-buffers`, `make hold-buffers-bad` | hold buffers of a routed netlist by path (scan links, functional, behind ports), and the listing on two spoiled netlists, which must fail |
| `make eco-structure-bad` | the 1.1 stage's edit step on three spoiled copies of the 1.0 layout under `build/eco_structure`, each of which must stop with its own structure error |
| `make eco-cells-bad`, `make picture-eco` | the start-cell check on a spoiled ECO layout, which must fail, and the picture of the ECO in runs/ |
| `make handoff` | the hand-off views from the finished layout |
| `make handoff-check`, `make handoff-check-bad` | the abstract, models and standalone constraints against the flat block at each corner, and the same on spoiled views, each of which must fail |
| `make clock-report`, `make slvt-share`, `make hold-area` | the clock, SLVT and hold-buffer targets on the finished layout |
| `make backend-checks-bad` | those three scripts on tightened bounds, each of which must fail |
| `make input-hold` | the worst hold path of each input bit at FF, with its slack with and without its hold buffers (a listing, with no bound) |
| `make ir-map`, `make ir-map-bad` | the IR drop of each rail by layer, its split at the worst point and a picture of each rail (after a whole sign-off run), and the split on maps with a layer missing, which must fail |
| `make worst-paths`, `make worst-paths-bad` | the five worst setup and hold paths per mode from the last whole sign-off run, and the listing on a run without the slack check, which must fail |
| `make bench-channels8` | the bench built at `CHANNELS` = 8 with traffic for channel 9 (review R5) |
| `make synth` | synthesis, with cell counts by unit |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitch, detailed placement |
| `make flowcheck`, `make flowcheck-bad` | unconstrained endpoints and unmatched constraints in both modes, macro legality, supplies, floorplan and scan targets, and the same checks on spoiled inputs, each of which must fail |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make picture`, `make picture-routed` | the layout pictures in runs/ |
| `make model`, `make model-bug`, `make model-reuse`, `make model-residual`, `make model-register-rows` | the Murphi protocol models (outside CI; needs the Debian package rumur), the same on planted faults, the session reuse under the rules of 1.0 to 1.2, and the path that 1.3 leaves open, each of those three expected to fail in the model, and the register configuration with two queue rows, which `make model` runs with one; the `wrap` configuration of `make model` fails as a listed miss (release notes, release 1.3) |

CI runs `.ci/run`, which calls `make ci`.

Release 2.0 stands beside releases 1.0 to 1.3 in the same checkout. Its sources are whole files in
r2/ (RTL, bench, constraints and `r2/design.json`), with the patches of 1.1 to 1.3 folded in, while
rtl/, tb/, constraints/ and eco/ stay as they are, so that `make gds` still rebuilds 1.0 and the ECO
targets rebuild 1.1 to 1.3 from their own sources. The 2.0 layout runs the same stage scripts as
1.0 (the Makefile, flow/stages and flow/d2d_adapter) into `build/r2`: r2.mk calls them with the 2.0
sources and constraints, the settings of flow/d2d_adapter/r2.tcl read after the block's own, and the
hold repair option named in tools/. Every setting that 2.0 changes keeps its 1.0 value by default,
so the 1.0 stages give the same layout as before.

## Tools

The sign-off command `signoff` judges the block, and only its SIGNOFF PASS counts as signed off;
its configuration is in signoff/. The tools for synthesis, place and route, simulation and
equivalence, their versions and the steps each one runs are listed in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures and the congestion and
IR maps, Verilator runs the bench for the sign-off command, and rumur runs the protocol models.
