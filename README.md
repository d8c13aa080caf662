# Gustine-DR

Gustine-DR is the duplicate track removal block of a Level-1 track trigger
ASIC, in sky130 (sky130hd cells), in two grades with the same outline and
pins: release 1.2 at 75 MHz, and release 1.6 at 100 MHz, a metal-only change
on release 1.5, which is release 1.4 laid out again with spare cells. Four
fitters stream 64-bit track words into
it, one sector each. The top buffers each sector's
events in two 256x32 SRAMs and replays them into that sector's copy of the
chain partition, a systolic chain of 40 stages that keeps one track per stage
and drops tracks sharing enough stub IDs with a kept track. The kept tracks
drain through a FIFO per sector into a round-robin merger and leave on one
valid/ready stream with a sector tag and an event number. An AXI4-Lite slave
on a divided, forwarded register clock holds the threshold, the sector
enables and the event and overflow counters, which stop at all ones.

<img src="doc/images/gdr_top_100_mo.png" width="420" alt="Routed top level of release 1.6: SRAM columns at the sides, the four partitions in the middle, the SRAM row at the bottom, spare clusters marked in yellow and the cells of the metal-only change in red beside the registers">

*The routed top of release 1.6, run `mo-9` (commit bf75a2c), drawn by `make mo-picture`:
spare clusters in yellow, the cells that the metal-only change took in red.*

## Targets and results

Setup at ss 1.60 V 100 C, hold at ff 1.95 V -40 C, 0.4 ns and 50 ps
uncertainty, extracted parasitics and 5% OCV. A cell gives the flat figure
first, then the partition's and the top's. Release 1.2's figures are from run
`rc-4` (commit 1fb1f00), which runs `rc-5`, `rc-6` and `rc-7` repeated byte
for byte, and release 1.6's from runs `sp-7` (partition), `sp-9` (release
1.5's top) and `mo-9` (release 1.6's top) at commits 60315ff, aee5f22 and
bf75a2c, made in working checkouts and rebuilt byte for byte in a fresh
clone (runs `rc-7b` at 2d6ca71 and `rc-7c` at 13c17a2).
Power is sign-off's on the workload run at tt, the top's cells and four
partitions, the SRAMs apart. Paths through the SRAMs and the SRAMs' power are
estimates, because the SRAM has a typical view only.

| Target | Limit | 1.2, 75 MHz | 1.6, 100 MHz |
|---|---|---|---|
| Setup, func | >= 0 | +0.813 ns (+4.932, +0.814) | +0.117 ns (+1.607, +0.027) |
| Hold, func | >= 0 | +0.057 ns (+0.070, +0.025) | +0.026 ns (+0.076, +0.026) |
| Setup, shift and capture, 25 MHz | >= 0 | +2.808 ns (+21.472, +3.116) | +2.345 ns |
| Hold, shift and capture | >= 0 | +0.018 ns (+0.070, +0.024) | +0.061 ns |
| Clock insertion | <= 6.0 ns (target 4.5) | 4.36 ns at ss, 1.60 ns at ff | 5.10 ns at ss, 1.85 ns at ff: target open |
| Clock skew | <= 0.7 ns (target 0.4) | 0.38 ns at ss, 0.19 ns at ff | 0.46 ns at ss, 0.18 ns at ff: target open |
| Hold buffers | < 8% of cell area | 0.53% | 1.03% |
| Static IR drop | 3% (1%, 2%) | 0.046% (0.009%, 0.039%) | 0.061% (0.013%, 0.049%) |
| Standard-cell power, workload | 1.4 and 1.5: 10% below 1.3's 58.03 mW | 43.25 mW (4 x 5.948, 19.46) | 1.5: 52.35 mW, -9.79%: open; 1.6: 52.38 mW (4 x 7.961, 20.54) |
| SRAM power, workload (estimate) | 1.4: no rise | 63.2 mW | 84.5 mW |
| Top's cell area | 1.4: 10% below 1.3's 213,734 um2 | 210,969 um2 | 224,737 um2 with spares, 218,408 without: open |
| Spare cells | about 1% and 2% of the cell area | none | 15 clusters, 2,200 um2 (1.06%) a partition; 39 clusters, 6,329 um2 (2.82%; 2.37% without the spare gates' leaves) at the top |
| Register to its nearest cluster | <= 150 um | none | 133.4 um (partition), 138.3 um (top) |
| Spares near the counters and registers | 8 flops and 40 gates within 150 um | none | 18 flops and 90 gates in 1.5; 1.6's change took 4 flops and 35 cells within 139.4 um |
| Masks changed by 1.6 | met3 and below | - | li1, mcon, met1, via, met2, via2, met3 |
| Outline | 1:3 at 50%, about 1.5:1 | 383.64 x 1150.56 um at 50.0%, 2849.70 x 1898.56 um (1.50) | the same, frozen against 1.4 and 1.5 |
| Routing layers | met1-met4, met1-met5 | met1-met4, met1-met5 | met1-met4, met1-met5 |
| Latency, last word to first kept | <= D + 10 | 48 cycles = D + 8 | 48 cycles = D + 8 |
| Event period, slowest sector | <= 225 | 174.6 | 174.6 |
| Cells synthesized, placed | estimate 16,000, 10,000 | 55,850 (11,689 and 9,094 synthesized, 12,683 and 17,039 placed) | 56,405 (11,689 and 9,649 synthesized) |
| Sign-off verdict | SIGNOFF PASS | PASS, partition and both tops | 1.5: PASS, partition and top; 1.6: PASS |

Release 1.2 runs the core clock at 75 MHz and the register clock at 37.5 MHz,
with 5 mW for each SRAM in the IR estimate. The 100 MHz grade takes 100 MHz
(10.0 ns), 50 MHz (20.0 ns) and 6.7 mW, and keeps every other target; release
1.3, 1.4 and 1.5's figures are in the [release notes](doc/release_notes.rst). Clock
figures are from the flat clock reports ([1.2](doc/clock_report.rst),
[1.6](doc/clock_report_100_mo.rst)), to every flop and SRAM clock pin.

## Current release

Release 1.6 is the current release of the 100 MHz grade: release 1.5 with
one register read changed in metal only. A COUNTER_CLEAR read returns in bit
K a 1 while OVERFLOW_COUNT K is not zero (patches in `eco/status`). The
top's metal ECO stage (`flow/gdr_top/metal_eco.tcl`) maps the change, four
status flops and 35 gates and buffers, onto free spare cells of eight
clusters within 139.4 um of their sources and loads, with each weak cell
within the wire that its kind may drive, reconnects them, opens one spare
gate, and routes the 75 changed nets on met1 to met3 with every other net
held. The GDS differs from release 1.5's on li1, mcon, met1, via,
met2, via2 and met3 alone. Release 1.5 is release 1.4 laid out again at both
levels with spare cells: 15 clusters in the partition (1.06% of its cells)
and 39 at the top (2.82% with the spare gates' leaves), every register
within 150 um of one. The run record is
[runs/spares_eco.rst](runs/spares_eco.rst).

Release 1.5 is signed off: SIGNOFF PASS for gdr_chain_100_sp (29 checks in
run `sp-7` at 60315ff, 30 with `--release` at aee5f22) and gdr_top_100_sp
(31 in run `sp-9` at aee5f22, 32 with `--release` at aee5f22), and its flat
checks pass. Release 1.6 is signed off: SIGNOFF PASS for gdr_top_100_mo (32
checks in run `mo-9` at bf75a2c and with `--release` at 426fad6: frozen base
layers and met4 to via4, equivalence with the patched RTL's synthesis,
antenna, DRC, LVS and slew among them), and its flat checks pass. Both
releases were built in working checkouts, not by one clean run; run `rc-7` rebuilt releases 1.2 to
1.4's layouts in a fresh clone, each final DEF byte for byte that of run
`rc-6`; in the same clone run `rc-7b` rebuilt runs `sp-7`, `sp-9` and `mo-7`
byte for byte, and run `rc-7c` rebuilt run `mo-9` byte for byte and signed
off the partition and both tops of releases 1.5 and 1.6 there (SIGNOFF PASS,
30, 32 and 32 checks).

Closed in releases 1.5 and 1.6: spare cells at both levels, every register
within 150 um of a cluster; release 1.6's change mapped onto them before
release 1.5 was signed off; a metal-only change that leaves the base layers
and met4 to via4 as they were and passes sign-off's slew limit with the
mapping's wire limits; the top's flops and area by unit and the
partition's power by kind and register group in the records. CI runs four
steps at a time and takes about 15 minutes (861 s in run `ci-15` at
59193bf; 1,126 s in run `ci-14` at 3b29f22 with the runner of 20a48e1,
beside two sign-off runs), inside its 20-minute aim on this 15-core machine;
on fewer cores it takes longer.

Open:

- Release 1.6's slowest edges are on nets of the base that gained a branch: an address port's input buffer at 0.680 ns of slew at ss against 0.75 ns (0.376 ns before the change; `make mo-slews`, run `mo-9`, commit 13c17a2's report on bf75a2c's layout). The mapping's wire limits cover the change's own cells only.
- Release 1.5's standard-cell power on the workload is 52.35 mW, 9.79% below release 1.3's instead of 10% (run `sp-9` at aee5f22; `signoff/pending`).
- The flat clock's insertion and skew at ss are 5.10 and 0.46 ns in release 1.5, over the plan's 4.5 and 0.4 ns targets (limits 6.0 and 0.7 ns met; run `sp-9` at aee5f22; `signoff/pending`).
- The top's cell area is 1.4% above release 1.4's without spares (218,408 um2; 224,737 with spares, run `sp-9` at aee5f22), not 10% below release 1.3's.
- No single clean checkout ran `make signoff` through `make mo-signoff` for all five releases in a row; the fresh-clone runs `rc-7`, `rc-7b` and `rc-7c` rebuilt and signed them off in parts.
- The spare gates' enable is on `scan_en` through a buffer, not tied low: sign-off's timer takes a gate whose enable is tied low as a constant clock in shift too (run `sp-1`); the gate is shut in function and open in test as planned.
- The ECO stage's diode round (the nearest free spare diode on each changed net that still breaks the antenna rule, then route and check again) was not needed in release 1.6; it is tested on a forced net (`make mo-diode-test`), not on a real violation. The mapping (a seeded search) is not shown to be an optimum.
- Under backpressure the 100 MHz grade's order between sectors at the pins can differ from release 1.2's.
- Routing holes below the least area are filled after the router.
- Mutants 11 and 91 (the grade's top), 98 (partition) and 5, 23 and 95 (release 1.6's changed units) survive the sign-off benches.
- Capture at the core rate is not timed; unknown SRAM read data in capture must be masked.
- The register reset's crossing rests on simulation only.
- DRC density is checked over the whole die only.
- The router reports spacing markers at partition pins (DRC passes).
- Shift setup of release 1.2 at ss is 2 ps below release 1.0's.
- `duplicates` lists the proofs', idle bench's and grade benches' port lists and unit instances repeated from the RTL and the scan bench; release 1.6's status and unit benches repeat the top's port list and the benches' AXI tasks too, `scripts/mask_layers.py` and `scripts/spare_report.py` share their report and verdict code, `scripts/eco_compare.py` and `scripts/eco_held_check.py` their verdict and error handling, and `test-eco-map` repeats the metal ECO tests' recipe that expects a check to stop.

## Documents

- [Specification](doc/spec.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst) and [verification](doc/verification.rst)
- [Integration guide](doc/integration.rst)
- [gdr_chain layout](doc/gdr_chain_layout.rst) and [gdr_top layout](doc/gdr_top_layout.rst)
- [Release notes](doc/release_notes.rst)
- Flat clock reports of [release 1.2](doc/clock_report.rst), [release 1.3](doc/clock_report_100.rst), [release 1.4](doc/clock_report_100_lp.rst), [release 1.5](doc/clock_report_100_sp.rst) and [release 1.6](doc/clock_report_100_mo.rst), and cell counts of [release 1.2](doc/cell_counts.rst), [release 1.3](doc/cell_counts_100.rst), [release 1.4](doc/cell_counts_100_lp.rst), [release 1.5](doc/cell_counts_100_sp.rst) and [release 1.6](doc/cell_counts_100_mo.rst)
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
sign-off function checks of the ECO and of releases 1.3, 1.4 and 1.6, four
steps at a time, each after the steps whose folders it shares
(`scripts/run_ci.py`; `CI_WORKERS` sets how many). Each step's output is in
`build/ci/logs/`.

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
| `make sp-signoff` | Release 1.5 with spare cells on release 1.4's build, signed off, with the spare report and release 1.6's mapping |
| `make mo-tests` | Release 1.6's model, benches and proof |
| `make mo-signoff` | Release 1.6's metal-only change on release 1.5's build, signed off, with the mask layers and checks |
| `make mo-handoff` | Release 1.6's views in `build/handoff/`, checked |
| `make handoff` | Views in `build/handoff/`, checked by `make check-views` |
| `make -f tb/bench.mk bench bench-verilator` | The eleven testbench runs |

`build/` holds every generated file and is never committed.
