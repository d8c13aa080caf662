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
that can hold `out_ready` low for up to 500 cycles, and release 1.8 is
release 1.7 laid out again in the same place. Releases 1.2, 1.6 and 1.8 are
handed off with an ECO that clears the kept-track outputs at a clock edge when
the core reset takes effect.

<img src="doc/images/gdr_top_deep_r2_clear.png" width="420" alt="Routed top level of release 1.8 with the output clear ECO: SRAM columns at the sides, the four partitions in the middle, the SRAM row at the bottom, spare clusters marked in yellow">

*The routed top of release 1.8 with the output clear ECO, run `rc-11`
(25abb7b, final DEF 9a084f3f), drawn by `make deep-picture
DEEP_TOP=gdr_top_deep_r2_clear DEEP_TOP_BUILD=build/gdr_top_deep_r2_clear`:
spare clusters in yellow.*

## Targets and results

Setup is at ss 1.60 V 100 C and hold at ff 1.95 V -40 C, with 0.4 ns and
50 ps uncertainty, extracted parasitics and 5% OCV. A cell gives the flat
figure first, then the partition's and the top's. Power is sign-off's on the
workload at tt, the top's cells and four partitions, the SRAMs apart. Paths
through the SRAMs and the SRAMs' power are estimates (typical view only).
Run `rc-11` built and signed off every release in a row from a fresh clone at
25abb7b, the output clear ECO included, in 11,201 s, and all 15 configurations
gave SIGNOFF PASS ([release notes](doc/release_notes.rst), with release 1.7's
figures). Its final DEFs before the ECO are those of runs `rc-9` and `rc-10`
byte for byte, so the rows whose runs are older still hold for the tops
before the ECO. The output clear rows give the tops as they are handed off:
the ECO adds gates and ties alone and keeps the clock tree and every placed
cell.

| Target | Limit | 1.2, 75 MHz | 1.6, 100 MHz | 1.8, 75 MHz |
|---|---|---|---|---|
| Runs | | `rc-4` (1fb1f00) | `sp-7`, `sp-9`, `mo-9` (60315ff, aee5f22, bf75a2c) | `deep-r2-1`, `rc-9` (575f51e) |
| Runs of the register reset row, which gave the same timing rows | | `rc-10`, `rejudge-1` (c17a530), `rc-11` on the ECO's top | the same | the same |
| Setup, func | >= 0 | +0.813 ns (+4.932, +0.814) | +0.117 ns (+1.607, +0.027) | +1.130 ns (+4.940, +1.181) |
| Hold, func | >= 0 | +0.057 ns (+0.070, +0.025) | +0.026 ns (+0.076, +0.026) | +0.053 ns (+0.076, +0.039) |
| Register reset through the clear and preset arcs, flat, func | >= 0 | +5.485 ns at ss, +0.745 ns hold at ff | +2.147 ns, +0.659 ns | +5.462 ns, +0.854 ns |
| Runs of the output clear rows below and the verdict | | `rc-11` (25abb7b), as `clear-checks-1` on rc-10's build | `rc-11` | `rc-11` |
| Core reset to the kept-track outputs, flat, func | >= 0 | no path; to their registers' D pins +3.543 ns at ss, +2.288 ns hold at ff (before the ECO -5.524 ns) | no path; +2.205 ns, +1.317 ns (-4.957 ns) | no path; +2.902 ns, +2.288 ns (-4.584 ns) |
| Flat func setup and hold with the output clear ECO | >= 0 | +0.813 ns, +0.057 ns | +0.116 ns, +0.026 ns | +1.128 ns, +0.053 ns |
| Top's cell area with the output clear ECO | 1.8: <= 245,000 um2 | 211,484 um2 | 225,759 um2 | 243,749 um2 |
| Setup, shift and capture, 25 MHz | >= 0 | +2.808 ns (+21.472, +3.116) | +2.345 ns | +2.442 ns (+21.429, +2.726) |
| Hold, shift and capture | >= 0 | +0.018 ns (+0.070, +0.024) | +0.061 ns | +0.053 ns (+0.076, +0.039) |
| Clock insertion | <= 6.0 ns (target 4.5) | 4.36 ns at ss, 1.60 ns at ff | 5.10 ns at ss, 1.85 ns at ff: target open | 4.16 ns at ss, 1.53 ns at ff |
| Clock skew | <= 0.7 ns (target 0.4) | 0.38 ns at ss, 0.19 ns at ff | 0.46 ns at ss, 0.18 ns at ff: target open | 0.32 ns at ss, 0.18 ns at ff |
| Hold buffers | < 8% of cell area; 1.8: <= 6,500 um2 at the top | 0.53%; 2,539 um2 | 1.03%; 6,476 um2 | 0.58%; 2,972 um2 |
| Static IR drop | 3% (1%, 2%) | 0.046% (0.009%, 0.039%) | 0.061% (0.013%, 0.049%) | 0.066% (0.009%, 0.057%) |
| Standard-cell power, workload | 1.5: 10% below 1.3's 58.03 mW | 43.25 mW (4 x 5.948, 19.46) | 52.38 mW (4 x 7.961, 20.54); 1.5: -9.79%, open | 45.29 mW (4 x 5.971, 21.41) |
| SRAM power, workload (estimate) | | 23.2 mW | 30.9 mW | 33.4 mW |
| Top's cell area before the output clear ECO | 1.8: <= 245,000 um2 with spares | 210,969 um2 | 224,737 um2 with spares: 1.5's target open | 243,245 um2 with spares |
| Spare cells | about 1% and 2% of the cell area | none | 2,200 um2 (1.06%) a partition; 6,329 um2 (2.82%) at the top | 1.5's partition; 8,911 um2 (3.66%) at the top |
| Register to its nearest cluster | <= 150 um | none | 133.4 um, 138.3 um | 133.4 um, 138.4 um |
| Gated register to its gate | 1.8: <= 350 um at the top | 441.9 um | 763.5 um | 285.0 um |
| Outline | 1:3 at 50%, about 1.5:1; 1.7: <= 7,200,000 um2 | 383.64 x 1150.56 um at 50.0%, 2849.70 x 1898.56 um (1.50) | as 1.2, frozen against 1.4 and 1.5 | the partition; 3256.34 x 2167.84 um (1.50), frozen against 1.7 |
| Routing layers | met1-met4, met1-met5 | as the limit | as the limit | as the limit |
| Latency, last word to first kept | <= D + 10 | 48 cycles = D + 8 | 48 cycles | 48 cycles |
| Event period, slowest sector | <= 225 | 174.6 | 174.6 | 174.6 |
| Stalls of 500 cycles, 10,000 apart | no track lost | tracks lost | - | none lost (1.7's function) |
| Sign-off verdict | SIGNOFF PASS | PASS, partition and three tops | PASS, partition and both tops | PASS, partition and both tops |

Releases 1.2, 1.7 and 1.8 run the core clock at 75 MHz and the grade at 100
MHz. The IR estimate takes 5 mW for each SRAM in release 1.2, 6.7 mW in the
grade and 7.2 mW for the larger SRAM. Clock figures are from the flat clock
reports on sign-off's extraction, to every flop and SRAM clock pin. The stall
row is the stall bench's (run `deep-stall-1`, repeated in `rc-8`).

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
- `make grade-signoff`, `lp-signoff`, `sp-signoff`, `mo-signoff`, `deep-signoff` and `deep-r2-signoff` build releases 1.3 to 1.8, each on the build of the release before it; `make deep-tests` runs the derivative's tests.
- `make signoff`, `mo-signoff` and `deep-r2-signoff` end with the output clear ECO on their tops, which clears the kept-track outputs at a clock edge (`clear-layout`, `mo-clear-layout`, `deep-r2-clear-layout`).
- `make handoff`, `mo-handoff` and `deep-r2-handoff` package the views of releases 1.2, 1.6 and 1.8 in `build/handoff/` and check them. The other releases are not handed off, because their kept-track outputs clear asynchronously at a core reset.

The flat clock report judges insertion and skew on sign-off's parasitics of
both levels and names its source, and it fails where a clock-network pin's
slew is over 0.75 ns in any mode or corner. `make flat-clocks TRIAL=1` reports
a working checkout's own extraction under `build/` only, and `make
cited-reports` fails unless every clock report in `doc/` rests on sign-off's
extraction. The tools' README lists every step's target.

## Closed and open

Closed with release 1.8: the top's hold padding (2,972 um2 against 23,076),
the clock's 4.5 ns and 0.4 ns targets, the top's area within 245,000 um2, the
cause of release 1.7's two clock figures, and one clean run of every release
(`rc-9`). Closed in `rejudge-1`: the register reset's paths through the
flops' clear and preset arcs are timed at every release, the top's views are
written without the port driver and checked against the routed top, a failed
synthesis stops make, and each top takes its power from its own partition's
sign-off run (release 1.2's ECO top and release 1.8 had recorded the 100 MHz
partition run's). Closed with the output clear ECO (`rc-11`): the kept-track
outputs of releases 1.2, 1.6 and 1.8 change only after a clock edge when the
core reset takes effect, the core reset's paths into them are timed at
sign-off and in flat timing, which fails on the tops before the ECO, and one
clean run signs every release off with them.

Open:

- Release 1.7's clock insertion stays 5.15 ns at ss (limit 6.0 met; `signoff/pending`); release 1.8 replaces it.
- Release 1.6's slowest edge, on a base net that gained a branch, has 0.680 ns of slew against 0.75 ns (run `mo-9`).
- Release 1.5's power is 9.79% below release 1.3's instead of 10%, and its clock misses the plan's targets (`signoff/pending`); the top's area of releases 1.5 and 1.6 is not 10% below release 1.3's.
- The derivative's spares take 3.66% of the top's cell area, above about 2%.
- The core reset's clear arcs are timed only into the kept-track outputs and the register clock's divide flop. That the other registers that they reach are held cleared or hold data written again before it is read is reasoned in the specification, not proved.
- Releases 1.3, 1.4, 1.5 and 1.7 keep the asynchronous clear of the kept-track outputs and are not handed off.
- The locked bench alone catches 25 of 30 mutants of releases 1.2 and 1.8's ECO tops (83%); with the ECO's top-level bench, 27 of 30.

Other open items are in the release notes and in *Gustine-DR verification*,
section What is not checked.

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst) and [integration guide](doc/integration.rst)
- [gdr_chain layout](doc/gdr_chain_layout.rst), [gdr_top layout](doc/gdr_top_layout.rst) and [release notes](doc/release_notes.rst)
- Flat clock reports ([1.2](doc/clock_report.rst), [1.3](doc/clock_report_100.rst), [1.4](doc/clock_report_100_lp.rst), [1.5](doc/clock_report_100_sp.rst), [1.6](doc/clock_report_100_mo.rst), [1.7](doc/clock_report_deep.rst), [1.8](doc/clock_report_deep_r2.rst)), cell counts ([1.2](doc/cell_counts.rst), [1.6](doc/cell_counts_100_mo.rst), [1.7](doc/cell_counts_deep.rst), [1.8](doc/cell_counts_deep_r2.rst), others beside them) and [hold buffers by endpoint group](doc/hold_account.rst)
- [Pin order](doc/pin_order.csv), generated by `scripts/pin_order.py`
- [Runs](runs/), [the ECO's patches and tests](eco/), [the grade's patches and tests](grades/) and [tools](tools/README.rst)
