# Bontebok-D2D

Bontebok-D2D (`d2d_adapter`) is a die-to-die channelized packet adapter for the switch chiplet. It
joins one die-to-die PHY module to the switch core and carries one 320-bit flit per link-clock
cycle in each direction at 1.125 GHz: 256 data bits and 64 sideband bits, 288 Gb/s in the data
field. The transmit side packs channel-tagged segments from the core into flits, numbers them,
adds a CRC-32 and keeps the last 128 flits in five single-port SRAMs for replay after a negative
acknowledgment. The receive side checks CRC and sequence, acknowledges in batches, and sorts the
data into sixteen per-channel queues held in sixteen two-port SRAMs, with lossless per-channel
credits and an XON/XOFF calendar in the sideband. The block is flat in ASAP7.

![routed layout](runs/d2d_adapter_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, formats and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

RTL freeze is at commit 738376e. Run R1 is the layout of that commit (`make gds` and
`make signoff`, recorded in [runs/first_routed.rst](runs/first_routed.rst)). The sign-off
figures come from the second whole sign-off run of that layout, S2, at commit 55698d2, whose RTL
and flow inputs equal those of 738376e apart from comments (the layout rebuilt bit for bit); it
added the bench checks and the sign-off entries for crossings and unread inputs. They are also in
[runs/signoff.csv](runs/signoff.csv).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, both modes, SS and FF, extracted | not negative | +90.7 ps worst | sign-off `slack`, run S2 | 55698d2 |
| Hold slack, both modes, SS and FF, extracted | not negative | +10.1 ps worst | sign-off `slack`, run S2 | 55698d2 |
| Link throughput, data-field words accepted in sequence | at least 285 Gb/s | 288.03 Gb/s | bench `workload` | 738376e |
| Payload at the core receive port | at least 270 Gb/s | 272.43 Gb/s | bench `workload` | 738376e |
| Replay loop, NAK at the receive pins to first replayed flit | at most 10 cycles | 8 cycles | bench `errors` | 738376e |
| Clock insertion delay at SS, corner pin to any flop or SRAM clock pin | at most 350 ps | 344.1 ps | `make clock-report`, run R1 | 738376e |
| Clock skew at SS over lclk flops and SRAM clock pins | at most 80 ps | 63.2 ps | `make clock-report`, run R1 | 738376e |
| SLVT share of cells | at most 28% | 2.42% | `make slvt-share`, run R1 | 738376e |
| Hold buffers | at most 10% of cell area | 5.17% | `make hold-area`, run R1 | 738376e |
| Static IR drop | at most 3% per rail | VSS 3.74%, VDD 3.31% (both missed) | sign-off `ir`, runs S2 and S3 | 55698d2, 7641c88 |
| Utilization after scan, taps and placement (cells, taps, macros over the core) | 53% at RTL freeze | 53.3% | placement of run R1 (P5) | 738376e |
| Outline | 2:1, long edges south and north | die 240.64 x 120.32 um (28,954 um2), core 232 x 116 um | floorplan | 738376e |
| Cells at synthesis | 50,000 planned, 100,000 at most | 39,603 | sign-off `size`, run S2 | 55698d2 |
| Scan chains | 16, every flop, none ending on a synchronizer | 16 chains, 12,742 of 12,742 flops | `make scan-shift-routed`, run R1 | 738376e |
| Control outputs known after reset (four-state) | all | all | `make reset-x` | 738376e |
| Coverage of lines and branches | at least 90% | passes | sign-off `coverage`, run S2 | 55698d2 |
| Mutants | sign-off bars | every drawn mutant caught, no survivor | sign-off `mutants`, run S2 | 55698d2 |
| Equivalence, routed netlist with the RTL | proved | passes (297 of 41,591 points by random cycles) | sign-off `equiv` and `rtl`, run S2 | 55698d2 |
| DRC and LVS | no marker beyond a stock block's | pass | sign-off `drc`, `lvs`, run S2 | 55698d2 |

The flow's own timing after the ECO shows misses of up to 4.2 ps on paths from `scan_en`, which
the flow leaves free so that shift paths get hold repair; the sign-off command holds `scan_en` by
case analysis and finds none. The SRAM timing views are typical only, so slack, power and IR
figures that touch the macros are estimates. The design is flat, so no flat-timing script across
a hierarchy is needed.

## Status

The block is not signed off: sign-off run S2 passed 27 checks and failed `ir`. Open items are listed in signoff/pending:

* Static IR drop is 3.74% on VSS at the westmost queue macro and 3.31% on VDD at the eastmost one,
  against 3%, with the microbump feed points of a 45 um grid whose pads lie inside the core (ten
  VSS and fifteen VDD bumps). The ends of the queue row are 28 to 36 um from the nearest bump of
  their rail. Run S3 repeated power and IR alone after the feed points were kept on their straps.
* The SRAM clock pins arrive from 36 ps early to 0.5 ps late against the mean flop arrival at SS,
  where the plan wants 15 to 35 ps early; eight queue macros are near zero. Hold and setup at the
  macros pass regardless.
* The clock trunk is routed mostly on M6 and M7 but is not held to them.
* The message model leaves out register-domain resets and session wrap; session reuse is covered
  by the bench's `farreset` and `resets` runs.

## Building

The flow is driven by make from the repository root. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: sign-off function checks (lock, design, bench, mutants, coverage), the flow through detailed placement, the flow checks and their failing inputs, equivalence, and the early sign-off run on the placed DEF |
| `make gds` | the whole flow to the finished layout and the merged GDS |
| `make signoff` | the whole sign-off run, the clock report, SLVT share, hold-buffer area, scan shift on the routed netlist, the four-state reset check and the floorplan checks |
| `make bench-channels8` | the bench built at `CHANNELS` = 8 with traffic for channel 9 (review R5) |
| `make synth` | synthesis, with cell counts by unit |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitch, detailed placement |
| `make flowcheck` | unconstrained endpoints and unmatched constraints in both modes, macro legality, supplies, floorplan and scan targets |
| `make flowcheck-bad` | the same checks on spoiled inputs, each of which must fail |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make picture`, `make picture-routed` | the layout pictures in runs/ |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |

CI runs `.ci/run`, which calls `make ci`.

## Tools

The sign-off command `signoff` judges the block; its configuration is in signoff/. The tools for
synthesis, place and route, simulation and equivalence, their versions and the steps each one runs
are listed in [tools/README.rst](tools/README.rst). OpenROAD draws the layout picture, Verilator
runs the bench for the sign-off command, and rumur runs the protocol models.
