# Gustine-DR

Gustine-DR is the duplicate track removal block of a Level-1 track trigger
ASIC, in sky130 (sky130hd cells), in two grades with the same outline and
pins: release 1.2 at 75 MHz, and release 1.4 at 100 MHz, which is release
1.3 with its power recovered. Four fitters stream 64-bit track words into
it, one sector each. The top buffers each sector's
events in two 256x32 SRAMs and replays them into that sector's copy of the
chain partition, a systolic chain of 40 stages that keeps one track per stage
and drops tracks sharing enough stub IDs with a kept track. The kept tracks
drain through a FIFO per sector into a round-robin merger and leave on one
valid/ready stream with a sector tag and an event number. An AXI4-Lite slave
on a divided, forwarded register clock holds the threshold, the sector
enables and the event and overflow counters, which stop at all ones.

<img src="doc/images/gdr_top_100_lp.png" width="420" alt="Routed top level of release 1.4: SRAM columns at the sides, the four partitions in the middle, the SRAM row at the bottom, the output stage in the south-east corner">

*The routed top of release 1.4, run `rc-6` (commit 78e91b2), drawn by
`make lp-final-picture`.*

## Targets and results

Setup at ss 1.60 V 100 C, hold at ff 1.95 V -40 C, 0.4 ns and 50 ps
uncertainty, extracted parasitics and 5% OCV. A cell gives the flat figure
first, then the partition's and the top's. Release 1.2's figures are from run
`rc-4` (commit 1fb1f00), which runs `rc-5` and `rc-6` repeated byte for byte,
and release 1.4's from run `rc-6` (`make lp-signoff` at commit 78e91b2).
Power is sign-off's on the workload run at tt, the top's cells and four
partitions, the SRAMs apart. Paths through the SRAMs and the SRAMs' power are
estimates, because the SRAM has a typical view only.

| Target | Limit | 1.2, 75 MHz | 1.4, 100 MHz |
|---|---|---|---|
| Setup, func | >= 0 | +0.813 ns (+4.932, +0.814) | +0.438 ns (+1.599, +0.454) |
| Hold, func | >= 0 | +0.057 ns (+0.070, +0.025) | +0.062 ns (+0.070, +0.062) |
| Setup, shift and capture, 25 MHz | >= 0 | +2.808 ns (+21.472, +3.116) | +2.538 ns |
| Hold, shift and capture | >= 0 | +0.018 ns (+0.070, +0.024) | +0.062 ns |
| Clock insertion | <= 6.0 ns (target 4.5) | 4.36 ns at ss, 1.60 ns at ff | 4.70 ns at ss, 1.71 ns at ff |
| Clock skew | <= 0.7 ns (target 0.4) | 0.38 ns at ss, 0.19 ns at ff | 0.42 ns at ss, 0.18 ns at ff |
| Hold buffers | < 8% of cell area | 0.53% | 0.79% |
| Static IR drop | 3% (1%, 2%) | 0.046% (0.009%, 0.039%) | 0.061% (0.013%, 0.049%) |
| Standard-cell power, workload | 1.4: 10% below 1.3's 58.03 mW | 43.25 mW (4 x 5.948, 19.46) | 52.07 mW, -10.3% (4 x 7.931, 20.35) |
| Standard-cell power, idle | 1.4: measured | not measured | 18.58 mW (1.3: 23.47) |
| SRAM power, workload (estimate) | 1.4: no rise | 63.2 mW | 84.5 mW (1.3: 84.5) |
| Top's cell area | 1.4: 10% below 1.3's 213,734 um2 | 210,969 um2 | 215,296 um2, +0.7%: open |
| Outline | 1:3 at 50%, about 1.5:1 | 383.64 x 1150.56 um at 50.0%, 2849.70 x 1898.56 um (1.50) | the same, frozen against 1.3 |
| Routing layers | met1-met4, met1-met5 | met1-met4, met1-met5 | met1-met4, met1-met5 |
| Latency, last word to first kept | <= D + 10 | 48 cycles = D + 8 | 48 cycles = D + 8 |
| Event period, slowest sector | <= 225 | 174.6 | 174.6 |
| Cells synthesized, placed | estimate 16,000, 10,000 | 55,850 (11,689 and 9,094 synthesized, 12,683 and 17,039 placed) | 56,383 (11,689 and 9,627; 12,683 and 16,742) |
| Sign-off verdict | SIGNOFF PASS | PASS, partition and both tops | PASS, partition and top |

Release 1.2 runs the core clock at 75 MHz and the register clock at 37.5 MHz,
with 5 mW for each SRAM in the IR estimate. The 100 MHz grade takes 100 MHz
(10.0 ns), 50 MHz (20.0 ns) and 6.7 mW, and keeps every other target; release
1.3's figures are in the [release notes](doc/release_notes.rst). Clock
figures are from the flat clock reports ([1.2](doc/clock_report.rst),
[1.4](doc/clock_report_100_lp.rst)), to every flop and SRAM clock pin.

## Current release

Release 1.4 of the 100 MHz grade is signed off, and misses its target on
the top's cell area. It is release 1.3 with two RTL patches in `grades/100_lp` (the sector input's
word register and three counts behind clock gates) and the layout settings of
`flow/gdr_top/low_power.tcl`: input registers beside their pins, smaller
clock trees padded behind the gates and to the partitions' arrival, nets
buffered again on the final places, decaps. The standard-cell power of the
block on the workload falls from 58.03 to 52.07 mW (-10.3%) and idle from
23.47 to 18.58 mW (-21%); the top's cell area does not fall, and is open.
Run `rc-6` gave SIGNOFF PASS for every configuration, and releases 1.2 and
1.3 kept their final DEFs byte for byte: `make signoff` and then `make
grade-signoff` in one clean checkout, since release 1.3's frozen table reads
release 1.2's routed top, and `make grade-signoff` (for release 1.3's
layout) and `make lp-signoff` in a second. The run record
is [runs/lp_power.rst](runs/lp_power.rst).

Closed in release 1.4: the power target; the flow's hold repair on the
register reset's mask (the swap stage is gone); the reset registers placed
beside their partitions' pins; the merger's region holding the whole output
stage; npc.2 padding derived from the kit's cells; the merger's stale
comment; the clean run's checkouts named for each release.

Open, none of which fails a sign-off check:

- The top's cell area is 0.7% above release 1.3's, not 10% below it (best attempt 1.0% below); see the run record.
- Release 1.4's flat skew at ss is 0.42 ns, over the 0.4 ns target (the limit is 0.7 ns), and its insertion 4.70 ns, over the 4.5 ns target (the limit is 6.0 ns).
- Under backpressure the 100 MHz grade's order between sectors at the pins can differ from release 1.2's.
- Routing holes below the least area are filled after the router.
- Mutants 11 and 91 (the grade's top) and 98 (partition) survive the sign-off benches.
- Capture at the core rate is not timed; unknown SRAM read data in capture must be masked.
- The register reset's crossing rests on simulation only.
- DRC density is checked over the whole die only.
- The router reports spacing markers at partition pins (DRC passes).
- Shift setup of release 1.2 at ss is 2 ps below release 1.0's.
- CI takes about 24 minutes with release 1.4's tests and function checks, over its 20-minute aim.
- `duplicates` lists the proofs', idle bench's and grade benches' port lists and unit instances repeated from the RTL and the scan bench.

## Documents

- [Specification](doc/spec.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst) and [verification](doc/verification.rst)
- [Integration guide](doc/integration.rst)
- [gdr_chain layout](doc/gdr_chain_layout.rst) and [gdr_top layout](doc/gdr_top_layout.rst)
- [Release notes](doc/release_notes.rst)
- Flat clock reports of [release 1.2](doc/clock_report.rst), [release 1.3](doc/clock_report_100.rst) and [release 1.4](doc/clock_report_100_lp.rst), and cell counts of [release 1.2](doc/cell_counts.rst), [release 1.3](doc/cell_counts_100.rst) and [release 1.4](doc/cell_counts_100_lp.rst)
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
sign-off function checks of the ECO and of releases 1.3 and 1.4.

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
| `make lp-signoff` | Release 1.4 on release 1.3's build, signed off, with power by kind and idle power |
| `make power-kinds-chain` | The partition's sign-off power by cell kind and register group (`POWER_ROOT` names another build) |
| `make lp-tests` | Release 1.4's tests |
| `make lp-handoff` | Release 1.4's views in `build/handoff/`, checked |
| `make handoff` | Views in `build/handoff/`, checked by `make check-views` |
| `make -f tb/bench.mk bench bench-verilator` | The eleven testbench runs |

`build/` holds every generated file and is never committed.
