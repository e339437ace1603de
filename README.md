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

![routed layout of release 2.1](runs/d2d_adapter_r2.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, formats and registers in
[doc/interface.rst](doc/interface.rst), what chip integration needs to place, clock, power and
time the block in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the release notes in
[doc/release.rst](doc/release.rst).

## Targets and results

The table shows release 2.1, a new layout of every layer from the 2.0 design with four faults of
the RTL mended (an acknowledgment during a replay, the calendar after a restart, overlapping
thresholds, `REPLAY_TIME` 0), inside the outline, ports, pins and pin order of releases 1.0 to 2.0.
Every figure comes from sign-off run S21, `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit c6bd572 with an empty build folder, which rebuilt release 1.0 and the 1.1 to 1.3
ECOs as the start of the frozen check, built the 2.1 layout from synthesis to GDS and judged it by
the sign-off command and the project's scripts in one make process (SIGNOFF PASS). The figures of
release 2.0 (run S19, commit 541859e) stand in [runs/release_2_0.rst](runs/release_2_0.rst), those of
2.0 and 2.1 side by side in [runs/release_2_1.rst](runs/release_2_1.rst), and the sign-off figures of
every release in [runs/signoff.csv](runs/signoff.csv). The runs of 2.1 are recorded in
runs/release_2_1.rst and [runs/ci_checks.rst](runs/ci_checks.rst).

| Target | Limit | Release 2.1, run S21 |
|---|---|---|
| Setup slack, both modes, SS, TT and FF, extracted | not negative | +82.5 ps (functional, SS); shift +294.9 ps |
| Hold slack, both modes, SS, TT and FF, extracted | not negative | +7.0 ps (FF) |
| `scan_en` in the shift mode, every SE pin and clock-gate test enable | not negative | setup +2,496.3 ps (SS), hold +48.7 ps (FF) (`make r2-scripts`) |
| Design review E5: link resets within one round trip with the session returning | every later segment once and in order (specification, Link guard) | bench run `e5_reuse` passes on 2.1 and fails on the 1.3 RTL (`make r2-bench-on-1.3`); `make model` passes every configuration, wrap and residual included |
| Link start, `lrst_n` rising to `core_tx_ready`, L = 48 | no slower than 1.3 | 221 cycles with `LINK_GUARD` = 2L, as 1.3; 477 at the reset value of 128 (design review E6) |
| Link throughput, data-field words accepted in sequence | at least 285 Gb/s | 288.03 Gb/s (bench `workload`) |
| Payload at the core receive port | at least 270 Gb/s | 272.43 Gb/s (bench `workload`) |
| Replay loop, NAK at the receive pins to first replayed flit | at most 10 cycles | 8 cycles (bench `errors`) |
| The four faults of 2.0 (specification, NAK and replay and Flow-control calendar; interface, register map) | each rule kept | bench runs `replay_ack`, `restart_xon`, `overlap_xon` and `timer_zero` pass on 2.1 and fail on 2.0; every flit's calendar group and every freed flit judged in every run (sign-off `bench`); each mend taken back is caught (sign-off `faults`) |
| Clock insertion at SS, corner pin to any flop or SRAM clock pin | at most 350 ps | 338.6 ps (clock report) |
| Clock skew at SS over lclk flops and SRAM clock pins | at most 80 ps | 65.0 ps (clock report) |
| SRAM clock pins before the mean flop arrival at SS | 15 to 35 ps (specification) | 20.5 to 29.5 ps (clock report), nine hookups sped up by the ECO stage |
| SLVT share of cells | at most 28% | 3.32%, 1,799 of 54,164 (SLVT script) |
| Hold buffers | at most 10% of standard-cell area | 2.82%, 3,286 cells, 1,552 behind input ports (2,301 in 1.0) (hold-area script) |
| Static IR drop at TT, workload power | at most 3% per rail | VDD 2.40%, VSS 2.22% (sign-off `ir`, `make r2-scripts` split) |
| Outline, ports, pins and pin order | die at most 28,954 um2, 2:1; those of 1.0 to 2.0 | 240.64 x 120.32 um; 0 changes against the 1.3 layout (sign-off `frozen`) |
| Utilization after placement | 53% at RTL freeze | 53.8% with the spare cells, 53.6% without (`make r2-spares`); 58% after routing |
| Spare cells | islands over the standard-cell area (specification, Spare cells) | 480 in 32 islands, every kind within 36 um of every row (`make r2-spares`) |
| Global-route overflow | none | none: both routes of the global-route stage end with no edge over the adjusted capacity; 0 router markers after detailed routing |
| Scan chains | 16, every flop, none ending on a synchronizer | 16 chains, 12,797 of 12,797 flops with the 32 spare flops (scan shift script) |
| Control outputs known after reset (four-state) | all | all (four-state reset script) |
| Coverage of lines and branches | at least 90% | 98.6% lines, 96.9% branches (sign-off `coverage`) |
| Mutants | sign-off bars | 100% (30 of 30) and 100% in control logic (sign-off `mutants`); 25 planted faults, 4 on the guard and 4 on the mends of 2.1, each caught (sign-off `faults`) |
| Equivalence of the routed netlist | proved | with the 2.1 netlist and the 2.1 RTL (sign-off `equiv`, `rtl`); the placed netlist in CI (`make r2-equivalence-placed`) |
| DRC and LVS | no marker beyond a stock block's | pass, 0 router markers (sign-off `drc`, `lvs`, `routing`) |
| Port budget reference, `lclk`, against the mean clock arrival at each corner | within 0.5 ps | within 0.07 ps at SS, TT and FF, constraints and hand-off files (`make r2-port-reference`) |
| Power at TT on the workload | | 216.6 mW, of which SRAMs 172.7 mW (sign-off `power`) |

The SRAM timing and power views are typical only, so slack, power and IR figures that touch the
macros are estimates. The design is flat, so no flat-timing script across a hierarchy is needed.

## Status

Release 2.1 is signed off by the sign-off command, and every item of the release is met. Sign-off
run S21, `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit c6bd572 with an
empty build folder, ran through in one make process (exit 0) and gave

    SIGNOFF PASS d2d_adapter-r2: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check against the finished 1.3 layout of the same build found the ports, pin shapes, pin
order and outline unchanged. Equivalence, gate-level simulation, mutants, coverage and the 25
planted faults passed. In the same make process the spare listing, the flow checks, the project's
scripts, `make handoff-check-r2` and `make r2-port-reference` passed on the 2.1 layout. With the
release bars, `signoff run signoff/d2d_adapter_r2.toml --release` on the same build, with the
figures of S21 committed to runs/signoff.csv (commit 816b0f3), gave

    SIGNOFF PASS d2d_adapter-r2: 31 passed; not applicable: antenna, rebuilt, levels

in which the record check found the recorded figures of S21 within their bounds (20 items).

The four faults of 2.0 are mended in r2/rtl (`tx_link`, `fc_calendar`), and each has a bench run
that fails on the 2.0 RTL and passes on 2.1 (runs/release_2_1.rst). The new netlist brought the
global-route overflow back (8 tracks on 8 edges over lane 0); one free site beside each packer cell
in global placement closed it again. Sign-off run S20 (commit 52a097a) passed the sign-off command on
that layout, but the clock report failed on three queue macros whose clock pins led the flops by
10.8 to 14.4 ps; the ECO stage now speeds up any SRAM hookup that leads by less than 20 ps on
extracted wires, and S21 is the layout of that stage. Release 2.0 is the state of r2/ at commit
541859e, signed off by run S19; `make r2-*` now build 2.1. No ECO script or patch was written for
2.1, so nothing of that kind stands outside the build.

Releases 1.0 to 1.3 were not judged again. Their sources and scripts are unchanged, the stages of
the 1.0 flow gained only steps that are off for 1.0, and the 1.0 layout that S20 rebuilt is that of
commit 2127c43 byte for byte (the DEF of global and detailed placement and of the finished layout,
and the routed netlist), so the ECOs of 1.1 to 1.3 start from the same layout. Release 1.3 stays
signed off by run S12 and judged again by run S17, releases 1.0 to 1.2 by runs S4 to S6 and S17. CI
(`.ci/run` with an empty HOME) passed at commit c6bd572, the sign-off commit, in 1,000 s.

These remain open or unchecked and are listed in the release notes:

* At the reset value of `LINK_GUARD` on a channel with L below 58 cycles, the bring-up after
  power-on or a register-domain reset waits up to one `REPLAY_TIME` longer than in 1.3, and
  `REPLAYS` reads 1 or more after a clean bring-up (design review E6). Writing `LINK_GUARD` = 2L
  avoids both.
* The bench's far-end model keeps the rules of 1.3, so a pair of 2.0 ends is not run, and no model
  covers a pair of ends of different releases. A 1.x end reset within a round trip can still bind to
  a stale LINK START of a 2.0 end.
* The spare cells have not been used by an ECO, and the layout picture does not mark them.
* The global-route overflow is zero in this layout, but another seed of the placer on the same
  netlist and settings ended 2 tracks over at replay macro 0 (runs/release_2_1.rst), so a change of
  the netlist can bring single edges back.
* The releases 1.0 to 1.3 in rtl/ and eco/ keep the four faults that 2.1 mends.
* The bench does not check the latency bound of the closing BOUNDARY (interface, section Latency),
  which was derived from the transmit pipeline, nor the order in which changed calendar groups go
  out, nor the calendar at 8 channels.
* The session tolerance holds exactly at the synchronizer outputs. Pins released two or three
  periods apart can go either way in silicon.
* The sign-off's IR analysis adds the specification's 3 mW and 2 mW to each SRAM's Liberty power,
  so the SRAMs count for 172.8 mW, not the 58 mW that the specification's figures alone give. The
  IR figures above are therefore on the safe side.

## Hand-off

`make handoff`, after `make gds`, writes the views that chip integration takes into
`build/handoff/`: the GDS, a LEF abstract, a timing model of each mode at SS, TT and FF, the
netlist with and without supply pins, the parasitics, standalone constraints for each mode and
corner, and the clock report. `make handoff-check` compares the abstract and the models with the
flat block. For release 2.1, the layout to integrate, `make handoff-r2` writes the same views of
the 2.1 layout into `build/handoff_r2/`, and `make handoff-check-r2` and `make r2-port-reference`
judge them; `make handoff-link` and `make handoff-session` and their checks do the same for 1.3 and
1.2. The integration notes describe each view, what it leaves out and what changed in each release.

## Building

The flow is driven by make from the repository root. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: the lock, design and bench checks of the configurations of releases 1.0, 1.1, 1.2 and 1.3 (the last three on their patched sources), and of release 2.1 (the r2/ sources) with mutants and coverage too; then for release 1.0 and for release 2.1 each the flow through detailed placement, the flow checks, equivalence of the placed netlist with the RTL and the same proof on a placed netlist with one swapped connection, which must fail, and the early sign-off run on the placed DEF, with the flow checks on spoiled inputs for 1.0 and the spare listing and its failing input for 2.1 ([runs/ci_checks.rst](runs/ci_checks.rst) gives the time of each step) |
| `make r2-synth`, `make r2-place`, `make r2-gds` | release 2.1 (the r2/ sources): synthesis of the r2/ sources, the flow through detailed placement with the spare cells, and on to the finished layout and GDS, all in `build/r2` |
| `make r2-flowcheck`, `make r2-equivalence`, `make r2-equivalence-placed`, `make r2-equivalence-placed-bad`, `make r2-early` | release 2.1 (the r2/ sources): the flow checks on the placed layout, equivalence with the r2/ RTL of its synthesized netlist and of its placed netlist, with the scan chains, repair buffers, queue-region buffers and tie cells and the spare cells, the same proof on a placed netlist with one swapped connection, which must fail, and the sign-off command's early checks on the placed DEF |
| `make r2-spares`, `make r2-spares-bad` | release 2.1 (the r2/ sources): the spare cells with their places and state, utilization with and without them, and the largest distance from any row to the nearest free spare of each kind (at most 36 um); and the listing on a layout without spares and on a reach of 5 um, each of which must fail |
| `make r2-signoff`, `make r2-scripts`, `make r2-port-reference`, `make r2-input-hold` | release 2.1 (the r2/ sources): the whole sign-off of `signoff/d2d_adapter_r2.toml` with the spare listing, flow checks, the project's scripts and the port reference; the scripts alone (clock report, SLVT share, hold-buffer area and listing, scan shift with the spare flops, four-state reset, `scan_en` at SS, TT and FF, worst hold per input bit, worst paths, IR split); the port budget references at SS, TT and FF; the input-bit hold listing |
| `make signoff` | release 2.1, after rebuilding 1.0 and the 1.1 to 1.3 ECOs as the frozen check's start: the 2.1 layout from synthesis to GDS, the whole sign-off run of `signoff/d2d_adapter_r2.toml`, the spare listing, the flow checks, the project's scripts on the 2.1 layout, the hand-off views with their check, and the port reference check (`make r2-signoff`); `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make -j2 signoff-releases` | releases 1.0, 1.1, 1.2 and 1.3 judged again, two at a time, each by the whole sign-off run and its scripts (run S17, commit 9ff30c4) |
| `make handoff-r2`, `make handoff-check-r2`, `make handoff-check-bad-r2`, `make picture-r2` | the hand-off views of the 2.1 layout in `build/handoff_r2` (after removing any view older than that layout), their boundary and constraint checks, the same on spoiled views, each of which must fail, and the picture of the 2.1 layout in runs/ |
| `make r2-function`, `make r2-bench-on-1.3`, `make r2-bench-seeds`, `make r2-bench-lanes`, `make r2-bench-guard-bad`, `make r2-bench-registers-bad` | release 2.1 (the r2/ sources): the lock, design, bench, mutants and coverage checks of its configuration; the bench run `e5_reuse` on the 1.3 sources, which must fail; the 2.0 bench on more seeds and on lanes of 48 to 150 cycles; and `e5_reuse` with a guard too short and the register checks on two spoiled copies of the RTL, each of which must fail |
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
| `make equivalence`, `make equivalence-placed`, `make equivalence-placed-bad` | equivalence with the RTL of the synthesized netlist and of the placed netlist, whose scan outputs are left out and whose `scan_en` and `scan_mode` are held low, and the proof of a placed netlist with the D pins of the output registers of `phy_tx_flit[256]` and `[257]` swapped, which must end in a difference found |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make picture`, `make picture-routed` | the layout pictures in runs/ |
| `make model`, `make model-bug`, `make model-reuse`, `make model-residual`, `make model-register-rows` | the Murphi protocol models (outside CI; needs the Debian package rumur) under the rule of release 2.0, every configuration expected to pass; the same on planted faults, two of them on the link guard; the session reuse under the rules of 1.0 to 1.2; the wrap and residual configurations under the rule of 1.3, which must fail on finding 13; and the register configuration with two queue rows, which `make model` runs with one |

CI runs `.ci/run`, which calls `make ci`.

Release 2.1 stands beside releases 1.0 to 1.3 in the same checkout. Its sources are whole files in
r2/ (RTL, bench, constraints and `r2/design.json`), with the patches of 1.1 to 1.3 folded in, the
changes of 2.0 and the mends of 2.1, while rtl/, tb/, constraints/ and eco/ stay as they are, so
that `make gds` still rebuilds 1.0 and the ECO targets rebuild 1.1 to 1.3 from their own sources.
Release 2.0 is r2/ at commit 541859e. The 2.1 layout runs the same stage scripts as 1.0 (the
Makefile, flow/stages and flow/d2d_adapter) into `build/r2`: r2.mk calls them with the r2/ sources
and constraints, the settings of flow/d2d_adapter/r2.tcl read after the block's own, and the hold
repair option named in tools/. Every setting that 2.0 or 2.1 changes keeps its 1.0 value by default,
so the 1.0 stages give the same layout as before.

## Tools

The sign-off command `signoff` judges the block, and only its SIGNOFF PASS counts as signed off;
its configuration is in signoff/. The tools for synthesis, place and route, simulation and
equivalence, their versions and the steps each one runs are listed in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures and the congestion and
IR maps, Verilator runs the bench for the sign-off command, and rumur runs the protocol models.
