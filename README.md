# Gustine-DR

Gustine-DR is the duplicate track removal block of a Level-1 track trigger
ASIC, in sky130 (sky130hd cells), in two grades: release 1.2 at 75 MHz and
release 1.3 at 100 MHz, in the same outline and pins. Four fitters stream
64-bit track words into it, one sector each. The top buffers each sector's
events in two 256x32 SRAMs and replays them into that sector's copy of the
chain partition, a systolic chain of 40 stages that keeps one track per stage
and drops tracks sharing enough stub IDs with a kept track. The kept tracks
drain through a FIFO per sector into a round-robin merger and leave on one
valid/ready stream with a sector tag and an event number. An AXI4-Lite slave
on a divided, forwarded register clock holds the threshold, the sector
enables and the event and overflow counters, which stop at all ones.

<img src="doc/images/gdr_top_100.png" width="420" alt="Routed top level of the 100 MHz grade: SRAM columns at the sides, the four partitions in the middle, the SRAM row at the bottom, the output stage in the south-east corner">

*The routed top of the 100 MHz grade, run `rc-5` (commit a497005), drawn by
`make grade-final-picture`.*

## Targets and results

Setup at ss 1.60 V 100 C, hold at ff 1.95 V -40 C, 0.4 ns and 50 ps
uncertainty, extracted parasitics and 5% OCV. A cell gives the flat figure
first, then the partition's and the top's. Release 1.2's figures are from run
`rc-4` (commit 1fb1f00), which run `rc-5` (commit 0b281e8) repeated byte for
byte, and the grade's from run `rc-5` (`make grade-signoff` at commit
a497005). Paths through the SRAMs are estimates, because the
SRAM has a typical timing view only.

| Target | Limit | 1.2, 75 MHz | 1.3, 100 MHz |
|---|---|---|---|
| Setup, func | >= 0 | +0.813 ns (+4.932, +0.814) | +0.434 ns (+1.599, +0.518) |
| Hold, func | >= 0 | +0.057 ns (+0.070, +0.025) | +0.067 ns (+0.070, +0.065) |
| Setup, shift and capture, 25 MHz | >= 0 | +2.808 ns (+21.472, +3.116) | +2.774 ns |
| Hold, shift and capture | >= 0 | +0.018 ns (+0.070, +0.024) | +0.047 ns |
| Clock insertion | <= 6.0 ns (target 4.5) | 4.36 ns at ss, 1.60 ns at ff | 4.08 ns at ss, 1.51 ns at ff |
| Clock skew | <= 0.7 ns (target 0.4) | 0.38 ns at ss, 0.19 ns at ff | 0.35 ns at ss, 0.18 ns at ff |
| Hold buffers | < 8% of cell area | 0.53% | 0.51% |
| Static IR drop | 3% (1%, 2%) | 0.046% (0.009%, 0.039%) | 0.061% (0.013%, 0.049%) |
| Outline | 1:3 at 50%, about 1.5:1 | 383.64 x 1150.56 um at 50.0%, 2849.70 x 1898.56 um (1.50) | the same, frozen against 1.2 |
| Routing layers | met1-met4, met1-met5 | met1-met4, met1-met5 | met1-met4, met1-met5 |
| Latency, last word to first kept | <= D + 10 | 48 cycles = D + 8 | 48 cycles = D + 8 |
| Event period, slowest sector | <= 225 | 174.6 | 174.6 |
| Cells synthesized, placed | estimate 16,000, 10,000 | 55,850 (11,689 and 9,094 synthesized, 12,683 and 17,039 placed) | 56,477 (11,689 and 9,721; 12,683 and 17,013) |
| Sign-off verdict | SIGNOFF PASS | PASS, partition and both tops | PASS, partition and top |

Release 1.2 runs the core clock at 75 MHz and the register clock at 37.5 MHz,
with 5 mW for each SRAM in the IR estimate. Release 1.3 takes 100 MHz
(10.0 ns), 50 MHz (20.0 ns) and 6.7 mW, and keeps every other target. Clock
figures are from the flat clock reports ([1.2](doc/clock_report.rst),
[1.3](doc/clock_report_100.rst)), to every flop and SRAM clock pin.

## Current release

Release 1.3, the 100 MHz grade, is signed off. It is release 1.2's design
with the RTL patches in `grades/100` (an output stage with a registered ready
beside the output pins, a faster round-robin search, registered flags, reset
registers for the partitions and late enables that only select), its top
rebuilt on release 1.2's partition, which signs off at 10 ns as built. Run
`rc-5` (`make signoff` and `make grade-signoff` from a clean checkout) gave
SIGNOFF PASS for gdr_chain, gdr_top, gdr_top_saturate, gdr_chain_100 and
gdr_top_100, and every own check passed on both grades. `signoff run
--release` then passed on gdr_chain_100 and gdr_top_100 at 6b7ed1a, and the
grade's hand-off passed its checks. `signoff/pending` is empty. The run record
is [runs/grade_100.rst](runs/grade_100.rst).

Closed in release 1.3: the 100 MHz clocks at both levels and flat, with
every target of release 1.2 kept; the scan simulation's verdict for any
seed; the short README with release notes; worst-path excerpts in each
release record.

Open, none of which fails a sign-off check:

- Under backpressure the grade's order between sectors at the pins can differ from release 1.2's.
- The grade's reset registers are placed by timing only, and its merger region keeps only named cells.
- The flow times the forwarded clock's ports otherwise than sign-off; a stage swaps the delay cells that this oversizes.
- Routing holes below the least area are filled after the router.
- Mutants 11 and 91 (the grade's top) and 98 (partition) survive the sign-off benches.
- Capture at the core rate is not timed; unknown SRAM read data in capture must be masked.
- The register reset's crossing rests on simulation only.
- DRC density is checked over the whole die only.
- The router reports spacing markers at partition pins (DRC passes).
- Shift setup of release 1.2 at ss is 2 ps below release 1.0's.

## Documents

- [Specification](doc/spec.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst) and [verification](doc/verification.rst)
- [Integration guide](doc/integration.rst)
- [gdr_chain layout](doc/gdr_chain_layout.rst) and [gdr_top layout](doc/gdr_top_layout.rst)
- [Release notes](doc/release_notes.rst)
- Flat clock reports of [release 1.2](doc/clock_report.rst) and [release 1.3](doc/clock_report_100.rst), and cell counts of [release 1.2](doc/cell_counts.rst) and [release 1.3](doc/cell_counts_100.rst), from run `rc-5`
- [Pin order](doc/pin_order.csv), generated by `scripts/pin_order.py`
- [Runs](runs/), [the ECO's patches and tests](eco/), [the grade's patches and tests](grades/) and [tools](tools/README.rst)

## Building and testing

You need the sky130A PDK with its SRAM macros (`PDK_ROOT`), the open flow's
platform files (`FLOW_HOME`), KLayout, Verilator, Python 3 with pytest, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.

CI runs the test command through `.ci/run`:

    make ci

It runs the tests, the partition's flow through placement with its checks,
the top's synthesis, the early sign-off of both levels, and the tests and
sign-off function checks of the ECO and of the 100 MHz grade.

| Target | Builds or runs |
|---|---|
| `make chain-route chain-gds chain-views` | The partition to GDS and views |
| `make top-route top-gds` | The top to GDS |
| `make checks` | The flat checks (`CHECK_TOP=gdr_top_saturate` for the ECO) |
| `make checks-tests` | Each check on a bad input |
| `make eco-sources` | The patched copy in `build/eco/saturate/src` |
| `make eco-tests` | The ECO's tests |
| `make saturate` | The ECO's top in `build/gdr_top_saturate/` |
| `make signoff` | Release 1.2 from a clean checkout, signed off |
| `make grade-signoff` | The 100 MHz grade on release 1.2's partition, signed off |
| `make grade-tests` | The grade's tests |
| `make grade-handoff` | The grade's views in `build/handoff/`, checked |
| `make handoff` | Views in `build/handoff/`, checked by `make check-views` |
| `make -f tb/bench.mk bench bench-verilator` | The eleven testbench runs |

`build/` holds every generated file and is never committed.
