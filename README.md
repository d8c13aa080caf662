# Gustine-DR

Gustine-DR is the duplicate track removal block of a Level-1 track trigger
ASIC, in sky130 (sky130hd cells) at 75 MHz. Four fitters stream 64-bit track
words into it, one sector each. The top buffers each sector's events in two
256x32 SRAMs and replays them into that sector's copy of the chain
partition, a systolic chain of 40 stages that keeps one track per stage and
drops tracks sharing enough stub IDs with a kept track. The kept tracks drain
through a FIFO per sector into a round-robin merger and leave on one
valid/ready stream with a sector tag and an event number. An AXI4-Lite slave
on a divided, forwarded register clock holds the threshold, the sector
enables and the counters.

<img src="doc/images/gdr_top.png" width="420" alt="Routed top level: SRAM columns at the sides, the four partitions in the middle, the SRAM row at the bottom">

*The routed top of run `rc-2` (commit aca670b), drawn by `make top-final-picture`.*

RTL freeze was declared at commit c9f52a0 (with the depth set in 99dfd8d).
Since then the RTL changed only where a sign-off run or a failing test called
for it: the sector path's simulation-only assertion guard (26384a1), the clock
gates of the registers with a reset, which now open while the reset is
asserted (189e108, 00feb22), the register reset's pending flag, which now
clears only when both stages of its chain hold the reset (b3e2627), and the
partition's simulation-only assertion guard (aca670b).

The design is signed off. One `make signoff` from a clean checkout at commit
aca670b (run `rc-2`) gave SIGNOFF PASS at both levels, and every check of the
project's own passed: flat timing in both modes at ss and ff, the flat clock
report, the hold-buffer share, the IR sum, the scan shift and capture through
all eight chains and the cell counts. `signoff/pending` is empty.

## Targets and results

Figures come from run `rc-2` at commit aca670b: the whole sign-off runs
`chain-whole-5` and `top-whole-5` and the project's checks after them. Timing is
at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with extracted
parasitics and 5% OCV. Figures that rest on the SRAM's typical-only timing view
are estimates.

| Target | Limit | gdr_chain | gdr_top | Flat, both levels |
|---|---|---|---|---|
| Setup, func, 75 MHz, 0.4 ns uncertainty | slack >= 0 | +4.932 ns | +1.321 ns | +1.320 ns |
| Hold, func, 50 ps uncertainty | slack >= 0 | +0.070 ns | +0.024 ns | +0.057 ns |
| Setup, shift, 25 MHz | slack >= 0 | +21.472 ns | +3.121 ns | +2.877 ns |
| Hold, shift | slack >= 0 | +0.074 ns | +0.024 ns | +0.016 ns |
| Clock insertion, clk to any flop or macro clock pin | <= 6.0 ns (target 4.5) | 1.68 ns (own tree) | | 4.36 ns at ss, 1.60 ns at ff |
| Clock skew over the core domain | <= 0.7 ns (target 0.4) | 0.17 ns | | 0.38 ns at ss, 0.19 ns at ff |
| Hold buffers | < 8% of cell area | | | 0.54% |
| Static IR drop per rail | 1% + 2%, 3% summed | 0.009% | 0.039% | 0.046% |
| Outline | 1:3 at 50%; about 1.5:1 | 383.64 x 1150.56 um, 50.0% | 2849.70 x 1898.56 um (1.50), channels 24.84 um | |
| Routing layers | met1-met4; met1-met5 | met1-met4 | met1-met5 | |
| Latency, last word to first kept track | <= D + 10 | | 48 cycles = D + 8 | |
| Cycles between events, slowest sector | <= 225 | | 174.6 | |
| Cells (estimate 16,000 and 10,000) | | 11,689 synthesized, 12,683 placed | 9,094 synthesized, 16,774 placed | 55,850 synthesized |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | all own checks pass |

The clock figures are the project's flat clock report
([doc/clock_report.rst](doc/clock_report.rst)), measured through the partitions and
SRAM clock pins; the sign-off command's own clock figures count only each level's
registers. The clock tree was rebuilt for insertion (5.85 ns before, see
[runs/clock_tree_rebuild.rst](runs/clock_tree_rebuild.rst)). Placed cells by kind are
in [doc/cell_counts.rst](doc/cell_counts.rst).

## Release 1.0

Release 1.0 is the design of commit aca670b as this commit describes it. The
commits after aca670b change documents, run records, the commit mark of
generated documents and the sign-off configurations, which now also check the
kit's density rules; none of them changes the design or its layout. It rests on these runs, all recorded in
[runs/runs.csv](runs/runs.csv):

| Run | Commit | What it gave |
|---|---|---|
| `rc-2` | aca670b | `make signoff` from a clean checkout: `chain-whole-5` and `top-whole-5` SIGNOFF PASS, every own check passes, `runs/signoff.csv` recorded |
| `rc-2` hand-off | aca670b | `make handoff` packaged both levels' views, and `make check-views` passed on them |
| `release-chain-2` | b0b28ab | `signoff run signoff/gdr_chain.toml --release`, density rules on: SIGNOFF PASS, 29 checks |
| `release-top-2` | b0b28ab | `signoff run signoff/gdr_top.toml --release`, density rules on: SIGNOFF PASS, 31 checks |

Closed in this release: flat hold in shift on `reg_clk_out`, the clock
insertion target of 4.5 ns and the skew target of 0.4 ns (rebuilt tree, see
[runs/clock_tree_rebuild.rst](runs/clock_tree_rebuild.rst)), the register
reset edge that differed between simulators (a race in the testbench), the
register reset cut short from one power-up state, the surviving mutants 4,
11, 12 and 29, the hand-off views with their check, and the DRC density
rules, now on in every whole run.

Still open, none of which a sign-off check fails (`signoff/pending` is
empty), each listed with its reason in [doc/verification.rst](doc/verification.rst)
under "What is not checked", or in the layout and integration notes:

- Mutant 92 survives. It is redundant under the partition input rule, which
  a bound check runs in every testbench run and in CI, but not in sign-off.
- The register reset's crossing is listed under scheme "other" and rests on
  the testbench and the gate-level runs.
- Timing through the SRAMs rests on the kit's typical-only view (estimates).
- DRC density is checked only as the kit's deck does, over the whole die with
  no minimum and no windows.
- Capture in test mode is timed by neither constraint mode.
- The router reports one spacing marker at a partition pin against the
  partition's abstract; the DRC run on the merged GDS passes.
- The hold-buffer share counts the clock tree's two delay cells as hold
  buffers, so 0.54% is slightly overstated.

A later change to the released design goes in as a new release.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, partition boundary, latency, memories, clocks and resets, floorplan, power, clock tree, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, resets and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering tests |
| [doc/verification.rst](doc/verification.rst) | Testbench runs, coverage, mutants and what is not checked |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, pins, clocks, resets, test and power for chip integration |
| [doc/gdr_chain_layout.rst](doc/gdr_chain_layout.rst) | The partition from placement to its views |
| [doc/gdr_top_layout.rst](doc/gdr_top_layout.rst) | The top from floorplan to GDS |
| [doc/clock_report.rst](doc/clock_report.rst) | Flat clock report: insertion, skew and where the insertion goes, written by `make flat-clocks` |
| [doc/cell_counts.rst](doc/cell_counts.rst) | Placed cells of each level by kind, written by `make cell-kinds` |
| [doc/pin_order.csv](doc/pin_order.csv) | Pin order, generated by `scripts/pin_order.py` |
| [runs/](runs/) | Table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building and testing

The project needs the sky130A PDK with its SRAM macros (`PDK_ROOT`), the open
flow's platform files (`FLOW_HOME`), KLayout, Verilator, Python 3 with
pytest, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's design, bench,
coverage and mutant checks, the four-state reset check, the eleven testbench
runs in Verilator with the partition input rule and its bad case, the partition's flow
through placement with its layout checks (each seen to fail on a bad input),
the equivalence check of the placed partition, the floorplan and scan
target check, the top's synthesis, and the early sign-off of both levels.

Other targets:

| Target | What it does |
|---|---|
| `make chain-route chain-gds chain-views` | The partition from RTL to GDS and its timing and abstract views |
| `make top-route top-gds` | The top from RTL to GDS on the partition's views |
| `make checks` | Flat timing, flat clocks, cell counts, hold-buffer share, IR sum and scan simulation |
| `make checks-tests` | Each of those checks on a bad input, where it must fail |
| `make signoff` | Every level from a clean checkout to GDS, both sign-off runs and the checks above |
| `make handoff` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff/`, checked against the layout by `make check-views` |
| `make -f tb/bench.mk bench bench-verilator` | The eleven testbench runs in the simulator and in Verilator, with the partition input rule bound in |

`build/` holds every generated file and is never committed.
