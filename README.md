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
enables and the event and overflow counters, which stop at all ones from
release 1.2.

<img src="doc/images/gdr_top.png" width="420" alt="Routed top level: SRAM columns at the sides, the four partitions in the middle, the SRAM row at the bottom">

*The routed top of run `rc-4` (commit 1fb1f00), release 1.1's layout, drawn by
`make top-final-picture`. Release 1.2 adds 265 cells to it, too small to see at
this size.*

RTL freeze was declared at commit c9f52a0 (with the depth set in 99dfd8d).
Since then the RTL changed only where a sign-off run or a failing test called
for it: the sector path's simulation-only assertion guard (26384a1), the clock
gates of the registers with a reset, which now open while the reset is
asserted (189e108, 00feb22), the register reset's pending flag, which now
clears only when both stages of its chain hold the reset (b3e2627), and the
partition's simulation-only assertion guard (aca670b). Release 1.0's `rtl/` is
locked. Release 1.2's change, counters that stop at all ones, is a patch in
`eco/saturate/` that make applies to a copy of the sources, and a scripted ECO
on release 1.1's routed top.

The design is signed off as release 1.2. One `make signoff` from a clean
checkout at commit 1fb1f00 (run `rc-4`) gave SIGNOFF PASS for the partition,
for release 1.1's top and for the ECO's top, and every check of the project's
own passed on the ECO's top: flat timing in func, shift and capture at ss and
ff, the flat clock report, the hold-buffer share, the IR sum, the scan shift
and capture through all eight chains with every unknown captured flop named,
the cell counts, and the ECO's own tests. `signoff/pending` is empty.

## Targets and results

Figures come from run `rc-4` at commit 1fb1f00: the whole sign-off runs
`chain-whole-6` and `saturate-whole-1` (release 1.2's top) and the project's
checks after them on the ECO's top. Timing is at ss 1.60 V 100 C for setup and
ff 1.95 V -40 C for hold, with extracted parasitics and 5% OCV. Figures that
rest on the SRAM's typical-only timing view are estimates.

| Target | Limit | gdr_chain | gdr_top | Flat, both levels |
|---|---|---|---|---|
| Setup, func, 75 MHz, 0.4 ns uncertainty | slack >= 0 | +4.932 ns | +0.814 ns | +0.813 ns |
| Hold, func, 50 ps uncertainty | slack >= 0 | +0.070 ns | +0.025 ns | +0.057 ns |
| Setup, shift, 25 MHz | slack >= 0 | +21.472 ns | +3.116 ns | +2.808 ns |
| Hold, shift | slack >= 0 | +0.074 ns | +0.024 ns | +0.018 ns |
| Setup, capture, 25 MHz | slack >= 0 | +21.472 ns | +3.116 ns | +2.808 ns |
| Hold, capture | slack >= 0 | +0.070 ns | +0.024 ns | +0.018 ns |
| Clock insertion, clk to any flop or macro clock pin | <= 6.0 ns (target 4.5) | 1.68 ns (own tree) | | 4.36 ns at ss, 1.60 ns at ff |
| Clock skew over the core domain | <= 0.7 ns (target 0.4) | 0.17 ns | | 0.38 ns at ss, 0.19 ns at ff |
| Hold buffers | < 8% of cell area | | | 0.53% |
| Static IR drop per rail | 1% + 2%, 3% summed | 0.009% | 0.039% | 0.046% |
| Outline | 1:3 at 50%; about 1.5:1 | 383.64 x 1150.56 um, 50.0% | 2849.70 x 1898.56 um (1.50), channels 24.84 um | |
| Routing layers | met1-met4; met1-met5 | met1-met4 | met1-met5 | |
| Latency, last word to first kept track | <= D + 10 | | 48 cycles = D + 8 | |
| Cycles between events, slowest sector | <= 225 | | 174.6 | |
| Cells (estimate 16,000 and 10,000) | | 11,689 synthesized, 12,683 placed | 9,094 synthesized, 17,039 placed | 55,850 synthesized |
| ECO on release 1.1's top | goals of its configuration | | 265 cells added, 0 moved or removed, 692 nets rerouted | |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS (release 1.1 and release 1.2) | all own checks pass |

The clock figures are the project's flat clock report
([doc/clock_report.rst](doc/clock_report.rst)), measured through the partitions and
SRAM clock pins; the sign-off command's own clock figures count only each level's
registers. The clock tree was rebuilt for insertion (5.85 ns before, see
[runs/clock_tree_rebuild.rst](runs/clock_tree_rebuild.rst)). Placed cells by kind are
in [doc/cell_counts.rst](doc/cell_counts.rst). The worst func setup path is the
ECO's own, into the top bit of sector 3's overflow counter; release 1.1's top had
+1.321 ns there, and +1.320 ns flat.

## Release 1.2

Release 1.2 is release 1.1 with EVENT_COUNT and OVERFLOW_COUNT stopping at
0xFFFF_FFFF instead of wrapping (*Gustine-DR interface*, section Registers). It
was made as a functional ECO on release 1.1's routed top: 59 gates a sector and
29 buffers, placed in runs of fill cells, routed incrementally, with no start
cell moved and the partition untouched (run record
[runs/saturate_eco.rst](runs/saturate_eco.rst)). Its RTL, model and testbench
changes are patches in `eco/saturate/`; `make eco-sources` applies them to a
copy under `build/`, and `make saturate` builds the ECO's netlist and GDS. Its
own sign-off configuration, `signoff/gdr_top_saturate.toml`, freezes ports,
pins, pin order, outline, clock tree and placement against release 1.1's
routed top and proves the netlist against the resynthesized patched RTL.
Releases 1.1 and 1.2 are the design of commit 1fb1f00. The commits after it
change documents and run records, add the stimulus of run `last` that
catches the partition's mutant 16, add run `testmode` to the partition's
design file (which listed ten of the eleven runs), and run the reference
model's own tests at the design's depth of 40 (they ran at 32); none of them
changes the design or its layout.

| Run | Commit | What it gave |
|---|---|---|
| `rc-4` | 1fb1f00 | `make signoff` from a clean checkout: `chain-whole-6`, `top-whole-6` and `saturate-whole-1` SIGNOFF PASS, the ECO's tests pass, every own check passes on the ECO's top, `runs/signoff.csv` recorded |
| `rc-4` hand-off | 1fb1f00 | `make handoff` packaged the partition and the ECO's top, and `make check-views` passed on them |
| `release-chain-3` | 91a6863 | `signoff run signoff/gdr_chain.toml --release`: SIGNOFF PASS, 29 checks |
| `release-top-3` | 91a6863 | `signoff run signoff/gdr_top.toml --release`: SIGNOFF PASS, 31 checks |
| `release-saturate-1` | 91a6863 | `signoff run signoff/gdr_top_saturate.toml --release`: SIGNOFF PASS, 32 checks |

Changed from 1.1: the counters saturate; the hand-off's top is the ECO's; make
signoff also builds and signs off the ECO and runs the checks and the ECO's
tests on its top; CI runs the ECO's tests and the sign-off command's function
checks of its configuration. Setup at ss in func fell from +1.321 to +0.814 ns
at the top, on the ECO's own path; every other mode and corner is within 3 ps
of release 1.1.

## Release 1.1

Release 1.1 is the partition and top of commit 1fb1f00 as `make` builds them
before the ECO stage. It adds mode `capture` (stuck-at capture: `test_mode` 1,
`scan_en` 0, 25 MHz on `clk`) at both levels: in both sign-off configurations,
in the top's hold repair and ECO round, in the placement checks, in the
hand-off constraints and in flat timing, with both resets held at 1 as test
patterns hold them (run record [runs/capture_mode.rst](runs/capture_mode.rst)).
Capture passed at first timing, because it times the same register paths as
func with the register clock gate held open. The scan simulation now names
every flop that captures an unknown value and fails on one that the
integration notes do not list: the 768 replay flops that take SRAM read data,
which a pattern generator must mask ([doc/integration.rst](doc/integration.rst),
section "Scan and test mode").

It rests on `rc-4` and on the release runs `release-chain-3` and
`release-top-3` above. Release 1.1's own flat figures (`make checks
CHECK_TOP=gdr_top` on the build of `rc-4`): setup +1.320 ns in func and +2.875
ns in shift and capture at ss, hold +0.057 ns in func and +0.017 ns in shift and
capture at ff, insertion 4.36 ns and skew 0.38 ns at ss, hold buffers 0.54%.
Against release 1.0, func keeps its margins exactly, and shift keeps its hold and
loses 2 ps of flat setup at ss on the `reg_clk_out` port.

Closed in 1.1 and 1.2: capture untimed, the unknown captured bits of the scan
simulation without names, and counters that wrap.

Still open, none of which a sign-off check fails (`signoff/pending` is empty),
each listed with its reason in [doc/verification.rst](doc/verification.rst)
under "What is not checked", or in the layout and integration notes:

- Mutant 92 survives in the top's configurations. It is redundant under the
  partition input rule, which a bound check runs in every testbench run and in
  CI, but not in sign-off. The partition's own configuration drew two more
  survivors up to `rc-4`: 16 is caught since commit eac423c by a better test in
  run `last`, and 98 (a kept-track load during a stall) survives, because it
  only loads early the word that the stage would load at the next free edge,
  which no port can tell apart while the threshold holds. The release runs
  predate that test, whose mutant runs are in
  [doc/verification.rst](doc/verification.rst).
- The saturation run and proof reach inside the design, so the sign-off
  command's bench, gate-level runs and mutants do not exercise saturation; no
  drawn mutant falls in the new logic.
- Capture at the core rate is not timed; the capture constraints run at 25 MHz.
- A production answer to the unknown SRAM read data in capture would be a
  test-mode SRAM bypass, an RTL change that is not made; masking costs an
  estimated 2.0% of cell pins.
- Shift setup at ss is 2 ps below release 1.0's (flat +2.875 against +2.877 ns).
- The register reset's crossing is listed under scheme "other" and rests on
  the testbench and the gate-level runs.
- Timing through the SRAMs rests on the kit's typical-only view (estimates).
- DRC density is checked only as the kit's deck does, over the whole die with
  no minimum and no windows.
- The router reports one spacing marker at a partition pin against the
  partition's abstract, in release 1.1 and after the ECO; the DRC run on the
  merged GDS passes.
- The hold-buffer share counts the clock tree's two delay cells as hold
  buffers, so the share is slightly overstated.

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

Still open at release 1.0, since closed or carried into the list of release
1.1 above:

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
| [eco/](eco/) | The ECO's patches of the released RTL, model and tests, and its own tests |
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
through placement with its layout checks in every mode (each seen to fail on a
bad input), the equivalence check of the placed partition, the floorplan and
scan target check, the top's synthesis, the early sign-off of both levels, the
ECO's tests (`make eco-tests`), and the sign-off command's function checks of
the ECO's configuration.

Other targets:

| Target | What it does |
|---|---|
| `make chain-route chain-gds chain-views` | The partition from RTL to GDS and its timing and abstract views |
| `make top-route top-gds` | The top from RTL to GDS on the partition's views |
| `make checks` | Flat timing in every mode, flat clocks, cell counts, hold-buffer share, IR sum and scan simulation; `CHECK_TOP=gdr_top_saturate` reads the ECO's top |
| `make checks-tests` | Each of those checks on a bad input, where it must fail |
| `make eco-sources` | The ECO's patches applied to a copy of the sources under `build/eco/saturate/src` |
| `make eco-tests` | The ECO's model cases, testbench runs and proofs on the patched copy, and their failure on the released sources |
| `make saturate` | The ECO on release 1.1's routed top: netlist, layout and GDS under `build/gdr_top_saturate/` |
| `make signoff` | Every level from a clean checkout to GDS, the ECO, the three sign-off runs, the ECO's tests and the checks above on the ECO's top |
| `make handoff` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of the partition and the ECO's top under `build/handoff/`, checked against the layout by `make check-views`; `HANDOFF_TOP=gdr_top` hands off release 1.1's top |
| `make -f tb/bench.mk bench bench-verilator` | The eleven testbench runs in the simulator and in Verilator, with the partition input rule bound in |

`build/` holds every generated file and is never committed.
