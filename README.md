# Bontebok-D2D

Bontebok-D2D (`d2d_adapter`) is a die-to-die channelized packet adapter for the switch chiplet. It
joins one die-to-die PHY module to the switch core and carries one 320-bit flit per link-clock
cycle in each direction at 1.125 GHz: 256 data bits and 64 sideband bits, 288 Gb/s in the data
field. The transmit side packs channel-tagged segments from the core into flits, numbers them,
adds a CRC-32 and keeps the last 128 flits in five single-port SRAMs for replay after a negative
acknowledgment. The receive side checks CRC and sequence, acknowledges in batches, and sorts the
data into sixteen per-channel queues held in sixteen two-port SRAMs, with lossless per-channel
credits and an XON/XOFF calendar in the sideband. The block is flat in ASAP7.

![placed layout](runs/d2d_adapter_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, formats and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Link throughput, data-field words accepted in sequence | at least 285 Gb/s | 288.03 Gb/s | bench `workload`, sign-off function checks | ff1cc13 |
| Payload at the core receive port | at least 270 Gb/s | 272.43 Gb/s | bench `workload` | ff1cc13 |
| Replay loop, NAK at the receive pins to first replayed flit | at most 10 cycles | 8 cycles | bench `errors` | ff1cc13 |
| Setup slack on lclk after placement (SS, ideal clocks) | about -45 ps or better | +13.0 ps | flow run P3 | 00ec603 |
| Utilization (cells, taps and macros over the core) | 53% at RTL freeze | 52% | flow run P3 | 00ec603 |
| SLVT share of cells | at most 28% | 0% | placed netlist of run P3 | 00ec603 |
| Cells at first synthesis | 50,000 planned | 36,054 | `make synth`, runs/README.rst | 00ec603 |
| Equivalence of the synthesized netlist with the RTL | proved | equivalent | `make equivalence` on run P3 | 00ec603 |
| Setup and hold closed in both modes | no negative slack | not measured | no clock tree yet | |
| Clock insertion delay | at most 350 ps | not measured | no clock tree yet | |
| Clock skew over the link domain | at most 80 ps | not measured | no clock tree yet | |
| Hold buffers | at most 10% of cell area | not measured | no hold repair yet | |
| Static IR drop | at most 3% per rail | not measured | no routed layout yet | |

The figures from the bench come from `signoff run signoff/d2d_adapter.toml --only lock,design,bench`
on the commit named. The flow runs are listed in [runs/README.rst](runs/README.rst).

## Status

The RTL, the testbench, the constraints in both modes and the flow through detailed placement are
in place. The block is not signed off. What is open:

* The clock tree, routing, the ECO stage, the GDS merge and the whole sign-off run
  (`make signoff`) are not built yet, so no figure above depends on a clock tree or extracted
  parasitics.
* The scan shift simulation, the four-state reset simulation and the scripts for the targets
  that the sign-off command does not measure are not written yet.
* The mutant check of the sign-off command runs on the bench but is not yet in CI, and coverage
  is not judged before RTL freeze.
* The bench is not run at `CHANNELS` = 8 (review R5), because a sign-off bench may not override
  parameters. The rule for channels above `CHANNELS` is covered only by the unit testbench of the
  receive queues.
* The message model leaves out register-domain resets and session wrap. Session reuse is covered
  only by the bench's `farreset` run.

## Building

The flow is driven by make from the repository root. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: sign-off function checks (lock, design, bench), the flow through detailed placement, the flow checks and their failing inputs, equivalence, and the early sign-off run on the placed DEF |
| `make synth` | synthesis, with cell counts by unit |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitch, detailed placement |
| `make flowcheck` | unconstrained endpoints and unmatched constraints in both modes, macro legality, supplies, floorplan and scan targets |
| `make flowcheck-bad` | the same checks on spoiled inputs, each of which must fail |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make picture` | the layout picture in runs/ |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |

CI runs `.ci/run`, which calls `make ci`.

## Tools

The sign-off command `signoff` judges the block; its configuration is in signoff/. The tools for
synthesis, place and route, simulation and equivalence, their versions and the steps each one runs
are listed in [tools/README.rst](tools/README.rst). OpenROAD draws the layout picture, Verilator
runs the bench for the sign-off command, and rumur runs the protocol models.
