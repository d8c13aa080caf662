# Gustine-DR

Gustine-DR is the duplicate track removal block of a Level-1 track trigger
ASIC, in sky130 (sky130hd cells). Four fitters stream 64-bit track words into
it, one sector each. The top buffers each sector's events in a pair of SRAMs
and replays them into that sector's copy of the chain partition, a systolic
chain of 40 stages that keeps one track per stage and drops tracks sharing
enough stub IDs with a kept track. The kept tracks drain through a FIFO per
sector into a round-robin merger and leave on one valid/ready stream with a
sector tag and an event number. An AXI4-Lite slave on a divided, forwarded
register clock holds the threshold, the sector enables and the event and
overflow counters, which stop at all ones. Release 1.2 runs at 75 MHz, and
release 1.6 is the 100 MHz grade with the same outline and pins. Release 1.7
is release 1.2 with twice the event buffer on a larger top, for a serializer
that can hold `out_ready` low for up to 500 cycles.

<img src="doc/images/gdr_top_deep.png" width="420" alt="Routed top level of release 1.7: SRAM columns at the sides, the four partitions in the middle, the SRAM row at the bottom, spare clusters marked in yellow">

*The routed top of release 1.7, run `deep-11` (823c0ce with the ECO fix of
d87ed4f), whose final DEF run `rc-8` rebuilt at d87ed4f, drawn by `make
deep-picture`: spare clusters in yellow.*

## Targets and results

Setup is at ss 1.60 V 100 C and hold at ff 1.95 V -40 C, with 0.4 ns and
50 ps uncertainty, extracted parasitics and 5% OCV. A cell gives the flat
figure first, then the partition's and the top's. Power is sign-off's on the
workload at tt, the top's cells and four partitions, the SRAMs apart. Paths
through the SRAMs and the SRAMs' power are estimates (typical view only).
Run `rc-8` built and signed off every release in a row from a fresh clone:
all eleven configurations SIGNOFF PASS, releases 1.2 to 1.6 byte for byte as
before ([release notes](doc/release_notes.rst)).

| Target | Limit | 1.2, 75 MHz | 1.6, 100 MHz | 1.7, 75 MHz |
|---|---|---|---|---|
| Runs | | `rc-4` (1fb1f00) | `sp-7` partition, `sp-9` 1.5's top, `mo-9` 1.6's top (60315ff, aee5f22, bf75a2c) | `rc-8` (d87ed4f) |
| Setup, func | >= 0 | +0.813 ns (+4.932, +0.814) | +0.117 ns (+1.607, +0.027) | +0.107 ns (+4.940, +0.157) |
| Hold, func | >= 0 | +0.057 ns (+0.070, +0.025) | +0.026 ns (+0.076, +0.026) | +0.061 ns (+0.076, +0.061) |
| Setup, shift and capture, 25 MHz | >= 0 | +2.808 ns (+21.472, +3.116) | +2.345 ns | +2.113 ns (+21.429, +2.489) |
| Hold, shift and capture | >= 0 | +0.018 ns (+0.070, +0.024) | +0.061 ns | +0.061 ns (+0.076, +0.061) |
| Clock insertion | <= 6.0 ns (target 4.5) | 4.36 ns at ss, 1.60 ns at ff | 5.10 ns at ss, 1.85 ns at ff: target open | 5.15 ns at ss, 1.89 ns at ff: target open |
| Clock skew | <= 0.7 ns (target 0.4) | 0.38 ns at ss, 0.19 ns at ff | 0.46 ns at ss, 0.18 ns at ff: target open | 0.39 ns at ss, 0.19 ns at ff |
| Hold buffers | < 8% of cell area | 0.53% | 1.03% | 2.57% |
| Static IR drop | 3% (1%, 2%) | 0.046% (0.009%, 0.039%) | 0.061% (0.013%, 0.049%) | 0.066% (0.009%, 0.057%) |
| Standard-cell power, workload | 1.4 and 1.5: 10% below 1.3's 58.03 mW | 43.25 mW (4 x 5.948, 19.46) | 1.5: 52.35 mW, -9.79%: open; 1.6: 52.38 mW (4 x 7.961, 20.54) | 48.18 mW (4 x 5.971, 24.29) |
| SRAM power, workload (estimate) | 1.4: no rise | 63.2 mW | 84.5 mW | 91.0 mW |
| Top's cell area | 1.4: 10% below 1.3's 213,734 um2 | 210,969 um2 | 224,737 um2 with spares, 218,408 without: open | 260,919 um2 with spares |
| Spare cells | about 1% and 2% of the cell area | none | 15 clusters, 2,200 um2 (1.06%) a partition; 39 clusters, 6,329 um2 (2.82%) at the top | 1.5's partition; 56 clusters, 8,940 um2 (3.43%) at the top |
| Register to its nearest cluster | <= 150 um | none | 133.4 um (partition), 138.3 um (top) | 133.4 um (partition), 141.8 um (top) |
| Spares near the counters and registers | 8 flops and 40 gates within 150 um | none | 18 flops and 90 gates in 1.5; 1.6's change took 4 flops and 35 cells within 139.4 um | 22 flops and 110 gates; 1.6's change maps within 112.8 um |
| Masks changed by 1.6 | met3 and below | - | li1, mcon, met1, via, met2, via2, met3 | - |
| Outline | 1:3 at 50%, about 1.5:1; 1.7: <= 7,200,000 um2 | 383.64 x 1150.56 um at 50.0%, 2849.70 x 1898.56 um (1.50) | the same, frozen against 1.4 and 1.5 | the partition; 3256.34 x 2167.84 um (1.50), 7,059,224 um2 |
| Routing layers | met1-met4, met1-met5 | met1-met4, met1-met5 | met1-met4, met1-met5 | met1-met4, met1-met5 |
| Latency, last word to first kept | <= D + 10 | 48 cycles = D + 8 | 48 cycles = D + 8 | 48 cycles = D + 8 |
| Event period, slowest sector | <= 225 | 174.6 | 174.6 | 174.6 |
| Stalls of up to 500 cycles at random phases, 10,000 cycles apart | no track lost | tracks lost | - | none lost |
| Single stall without loss, recovery | reported | 335 cycles, 2,075 cycles | - | 785 cycles, 4,987 cycles |
| Cells synthesized, placed | estimate 16,000, 10,000 | 55,850 (11,689 and 9,094 synthesized, 12,683 and 17,039 placed) | 56,405 (11,689 and 9,649 synthesized) | 56,739 (11,689 and 9,983; 12,945 and 21,538 placed) |
| Sign-off verdict | SIGNOFF PASS | PASS, partition and both tops | 1.5: PASS, partition and top; 1.6: PASS | PASS, partition and top |

Releases 1.2 and 1.7 run the core clock at 75 MHz and the register clock at
37.5 MHz, and the 100 MHz grade at 100 and 50 MHz. The IR estimate takes
5 mW for each SRAM in release 1.2, 6.7 mW in the grade and 7.2 mW for release
1.7's larger SRAM. The figures of releases 1.3 to 1.5 are in the
[release notes](doc/release_notes.rst). Clock figures are from the flat clock
reports, to every flop and SRAM clock pin. The stall rows are the stall
bench's (run `deep-stall-1` at f77d942, repeated in `rc-8`).

## Building and testing

You need the sky130A PDK with its SRAM macros (`PDK_ROOT`), the open flow's
platform files (`FLOW_HOME`), KLayout, Verilator, Python 3 with pytest, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`. Only SIGNOFF PASS is signed off.

CI runs `make ci` through `.ci/run`: the tests, the partition's flow through
placement with its checks, the tops' synthesis and early sign-off, and the
tests and function checks of every release, four steps at a time
(`CI_WORKERS`). Each step's output is in `build/ci/logs/`.

- `make releases` builds and signs off every release in a row.
- `make signoff` builds release 1.2 from a clean checkout.
- `make grade-signoff`, `lp-signoff`, `sp-signoff` and `mo-signoff` build releases 1.3 to 1.6, each on the build of the release before it.
- `make deep-tests`, `deep-signoff` and `deep-handoff` run release 1.7's tests, build and sign off its top on release 1.5's partition, and package its views.
- `make handoff`, `grade-handoff`, `lp-handoff` and `mo-handoff` package views in `build/handoff/` and check them.

The flat clock report judges insertion and skew on sign-off's parasitics of
both levels, and each report states the source of every level's parasitics.
It also walks the clock network of every mode and corner from `clk` to each
flop, latch and SRAM clock pin of both levels, and fails where any pin's slew
is over the design's 0.75 ns max transition.
Where a level has no sign-off run on its DEF, the report extracts the level
itself, and its figures are then not judged. On a working checkout you can run
`make flat-clocks TRIAL=1`, which reports them under `build/` and leaves the
clock report in `doc/` as it is. `make cited-reports` fails unless every clock
report under `doc/` states sign-off's extraction for both levels.

The tools' README lists every step's target.

## Closed and open

Closed with release 1.7: four events of buffering, no track lost under
500-cycle stalls 10,000 cycles apart, a 1.5-to-1 top within its area goal and
without overflow, the pin margin, spares that take release 1.6's change, one
clean run of every release (`rc-8`), and documents naming their run's commit.

Open:

- Release 1.7's clock insertion is 5.15 ns at ss against the plan's 4.5 ns (limit 6.0 met): one FIFO flop 840 um from its gate sets the taps' padding (run `rc-8`, `signoff/pending`).
- Release 1.6's slowest edge, on a base net that gained a branch, has 0.680 ns of slew against 0.75 ns (run `mo-9`).
- Release 1.5's power is 9.79% below release 1.3's instead of 10%, and its clock misses the plan's targets (run `sp-9`, `signoff/pending`).
- The top's cell area of releases 1.5 and 1.6 is not 10% below release 1.3's (run `sp-9`).

Other open items are in the release notes and in *Gustine-DR verification*,
section What is not checked.

## Documents

- [Specification](doc/spec.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst) and [verification](doc/verification.rst)
- [Integration guide](doc/integration.rst)
- [gdr_chain layout](doc/gdr_chain_layout.rst) and [gdr_top layout](doc/gdr_top_layout.rst)
- [Release notes](doc/release_notes.rst)
- Flat clock reports ([1.2](doc/clock_report.rst), [1.3](doc/clock_report_100.rst), [1.4](doc/clock_report_100_lp.rst), [1.5](doc/clock_report_100_sp.rst), [1.6](doc/clock_report_100_mo.rst), [1.7](doc/clock_report_deep.rst)) and cell counts ([1.2](doc/cell_counts.rst), [1.3](doc/cell_counts_100.rst), [1.4](doc/cell_counts_100_lp.rst), [1.5](doc/cell_counts_100_sp.rst), [1.6](doc/cell_counts_100_mo.rst), [1.7](doc/cell_counts_deep.rst))
- [Pin order](doc/pin_order.csv), generated by `scripts/pin_order.py`
- [Runs](runs/), [the ECO's patches and tests](eco/), [the grade's patches and tests](grades/) and [tools](tools/README.rst)
