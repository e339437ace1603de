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

The table shows release 1.1, the ECO of `LINK_RESTARTS` and `scan_en` on the layout of release
1.0. Every figure comes from sign-off run S5, `make -j2 signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 6af9431, which rebuilt release 1.0 from the frozen RTL (commit 738376e) through
synthesis and layout to GDS, ran the ECO stage on it, and judged both. Release 1.0 has the same
figures but for the two rows that name it (sign-off run S4 at commit fbf0a58, repeated by S5). The
sign-off figures are also in [runs/signoff.csv](runs/signoff.csv), and the runs are recorded in
[runs/release_1_1.rst](runs/release_1_1.rst) and [runs/closure.rst](runs/closure.rst).

| Target | Limit | Release 1.1, run S5 |
|---|---|---|
| Setup slack, both modes, SS, TT and FF, extracted | not negative | +72.8 ps (functional, SS); shift +287.9 ps |
| Hold slack, both modes, SS, TT and FF, extracted | not negative | +9.3 ps (FF) |
| `scan_en` in the shift mode, every SE pin and clock-gate test enable | not negative | setup +2,480.9 ps (SS), hold +50.8 ps (FF) (`make scan-enable`); not timed in 1.0 |
| `LINK_RESTARTS` after a clean bring-up | 0 | 0 (bench `restarts`); 2 or more in 1.0 |
| Link throughput, data-field words accepted in sequence | at least 285 Gb/s | 288.03 Gb/s (bench `workload`) |
| Payload at the core receive port | at least 270 Gb/s | 272.43 Gb/s (bench `workload`) |
| Replay loop, NAK at the receive pins to first replayed flit | at most 10 cycles | 8 cycles (bench `errors`) |
| Clock insertion at SS, corner pin to any flop or SRAM clock pin | at most 350 ps | 335.4 ps (`make clock-report`) |
| Clock skew at SS over lclk flops and SRAM clock pins | at most 80 ps | 65.6 ps (`make clock-report`) |
| SRAM clock pins before the mean flop arrival at SS | 15 to 35 ps (specification) | 16.4 to 34.3 ps (`make clock-report`) |
| SLVT share of cells | at most 28% | 2.62% (`make slvt-share`) |
| Hold buffers | at most 10% of standard-cell area | 4.75% (`make hold-area`) |
| Static IR drop at TT, workload power | at most 3% per rail | VDD 2.30%, VSS 2.06% (sign-off `ir`) |
| Outline | die at most 28,954 um2, 2:1, long edges south and north | 240.64 x 120.32 um, 28,953.8 um2 (sign-off `goals`) |
| Utilization at RTL freeze (cells, taps, macros over the core, after placement) | 53% | 53.3% after placement (`make flowcheck`); 58% after routing (sign-off `placement`) |
| Cells | 50,000 planned | 39,603 at synthesis of the frozen RTL, 39,585 in the routed 1.0 netlist (sign-off `size` of 1.0); the ECO adds one cell (sign-off `frozen`) |
| Scan chains | 16, every flop, none ending on a synchronizer | 16 chains, 12,742 of 12,742 flops (`make scan-shift-routed`) |
| Control outputs known after reset (four-state) | all | all (`make reset-x`) |
| Coverage of lines and branches | at least 90% | 98.6% lines, 96.6% branches (sign-off `coverage`) |
| Mutants | sign-off bars | 30 of 30 and 20 of 20 in control logic caught on the patched RTL (sign-off `mutants`); the qualifier dropped and inverted, each caught (sign-off `faults`) |
| Equivalence of the routed netlist | proved | ECO netlist with the resynthesized patched RTL, all points; with the patched RTL, all but 305 of 41,591 compare points (CRC terms) proved and those by random runs (sign-off `equiv`, `rtl`) |
| DRC and LVS | no marker beyond a stock block's | pass, 0 router markers (sign-off `drc`, `lvs`, `routing`) |
| Power at TT on the workload | | 213.2 mW, of which SRAMs 172.8 mW (sign-off `power`) |

The SRAM timing and power views are typical only, so slack, power and IR figures that touch the
macros are estimates. The design is flat, so no flat-timing script across a hierarchy is needed.

## Status

Sign-off run S5 gave SIGNOFF PASS for release 1.0 (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record do not apply) and for the ECO of release 1.1 (30 passed; antenna, rebuilt,
levels and record do not apply), with the frozen check applied to the ECO and passed: no start cell
moved, removed or resized, one cell added and four nets rerouted. The make process of S5 was stopped
after both sign-off runs and before the project's scripts, which were then run by their own targets
on the same build at commit 0c6ef6d and passed on both layouts (runs/release_1_1.rst). The release
bars on the ECO's configuration (`signoff run signoff/d2d_adapter_eco.toml --release`) passed on the
same build, 31 checks with the record check's 18 figures within 2%.
signoff/ holds no open item. Release 1.0 stays signed off at commit fbf0a58 (run S4 and its release
bars).

These remain open or unchecked and are listed in the release notes:

* Global routing ends 24 tracks over its adjusted capacity, one track on each edge, with raw
  tracks free; detailed routing ends with no marker. Most of it comes from write and read data that
  must reach both channels of a queue lane at the SRAM pin rows. Three placements that lowered it
  to 11 to 14 cost 20 to 63 ps of setup and were not taken (runs/closure.rst).
* The flow's two-corner sessions pass by one timing group of the FF library's XOR2 and XNOR2 cells
  (STA-1122), optimistic for hold at FF by up to 5.8 ps on paths through them. No hold repair or
  clock figure of 1.0 rested on it; the ECO stage times one corner a session.
* A probe that runs `registers` after `restarts` in one bench entry finds that after both device
  resets are released in the same cycle, the next link-domain reset alone restarts the session at 1
  rather than 2, on the 1.0 and 1.1 RTL alike. It is not in the bench and is not settled against
  the interface's session rule.
* The sign-off's IR analysis adds the specification's 3 mW and 2 mW to each SRAM's Liberty power,
  so the SRAMs count for 172.8 mW, not the 58 mW that the specification's figures alone give. The
  IR figures above are therefore on the safe side.
* The message model leaves out register-domain resets and session wrap; session reuse is covered
  by the bench's `farreset` and `resets` runs.

## Hand-off

`make handoff`, after `make gds`, writes the views that chip integration takes into
`build/handoff/`: the GDS, a LEF abstract, a timing model of each mode at SS, TT and FF, the
netlist with and without supply pins, the parasitics, standalone constraints for each mode and
corner, and the clock report. `make handoff-check` compares the abstract and the models with the
flat block. The integration notes describe each view and what it leaves out.

## Building

The flow is driven by make from the repository root. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: sign-off function checks (lock, design, bench, mutants, coverage), the ECO's patched sources with the lock, design and bench checks of its configuration, the flow through detailed placement, the flow checks and their failing inputs, equivalence, and the early sign-off run on the placed DEF |
| `make -j2 signoff` | release 1.0 and the ECO of release 1.1 side by side: for each, the whole sign-off run and the project's scripts (clock report, SLVT share, hold-buffer area, scan shift on the routed netlist, four-state reset, worst paths per mode, IR split; for 1.0 the floorplan checks on the placed database, for the ECO the `scan_en` report and the hold buffers by path); `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make gds` | release 1.0: the whole flow from the frozen sources to the finished layout and the merged GDS |
| `make eco-src`, `make eco-synth` | release 1.1: the patches in eco/ applied to a copy of the sources in `build/eco/src`, and that copy synthesized (the ECO's equivalence reference) |
| `make eco-layout` | release 1.1: the ECO stage on the 1.0 routed database, the finished ECO layout and GDS in `build/eco`, its timing at SS, TT and FF one corner a session, and the start-cell check |
| `make signoff-eco`, `make eco-scripts` | the ECO's sign-off run with its scripts, or the scripts alone |
| `make handoff-eco`, `make handoff-check-eco`, `make handoff-check-bad-eco` | the hand-off views of the ECO layout in `build/handoff_eco`, their boundary and constraint checks, and the same on spoiled views, which must fail |
| `make scan-enable`, `make scan-enable-bad` | `scan_en` in the shift mode on the ECO layout at SS, TT and FF, one corner a session, and the same on the 1.0 constraints and on a 5 ns margin, which must fail |
| `make hold-buffers`, `make hold-buffers-bad` | hold buffers of a routed netlist by path (scan links, functional, behind ports), and the listing on two spoiled netlists, which must fail |
| `make eco-cells-bad`, `make picture-eco` | the start-cell check on a spoiled ECO layout, which must fail, and the picture of the ECO in runs/ |
| `make handoff` | the hand-off views from the finished layout |
| `make handoff-check`, `make handoff-check-bad` | the abstract, models and standalone constraints against the flat block at each corner, and the same on spoiled views, each of which must fail |
| `make clock-report`, `make slvt-share`, `make hold-area` | the clock, SLVT and hold-buffer targets on the finished layout |
| `make backend-checks-bad` | those three scripts on tightened bounds, each of which must fail |
| `make ir-map`, `make ir-map-bad` | the IR drop of each rail by layer, its split at the worst point and a picture of each rail (after a whole sign-off run), and the split on maps with a layer missing, which must fail |
| `make worst-paths`, `make worst-paths-bad` | the five worst setup and hold paths per mode from the last whole sign-off run, and the listing on a run without the slack check, which must fail |
| `make bench-channels8` | the bench built at `CHANNELS` = 8 with traffic for channel 9 (review R5) |
| `make synth` | synthesis, with cell counts by unit |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitch, detailed placement |
| `make flowcheck`, `make flowcheck-bad` | unconstrained endpoints and unmatched constraints in both modes, macro legality, supplies, floorplan and scan targets, and the same checks on spoiled inputs, each of which must fail |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make picture`, `make picture-routed` | the layout pictures in runs/ |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |

CI runs `.ci/run`, which calls `make ci`.

## Tools

The sign-off command `signoff` judges the block, and only its SIGNOFF PASS counts as signed off;
its configuration is in signoff/. The tools for synthesis, place and route, simulation and
equivalence, their versions and the steps each one runs are listed in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures and the congestion and
IR maps, Verilator runs the bench for the sign-off command, and rumur runs the protocol models.
