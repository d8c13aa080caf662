Release 1.7: the deep-buffer derivative
=======================================

Release 1.7 is release 1.2 at 75 MHz with each sector's event buffer doubled
to two ``sky130_sram_2kbyte_1rw1r_32x512_8``, for a chip whose serializer holds
``out_ready`` low for up to 500 cycles, at most once in 10,000 cycles. The RTL,
model and bench changes are the patches in ``derivatives/deep``. The top is laid
out again by the top's stages with ``flow/gdr_top/deep.tcl`` on release 1.5's
partition, which is signed off again at 75 MHz. Runs ``deep-1`` to ``deep-11``
were made in working checkouts; run ``rc-8`` built and signed off every
release, this one included, in a row from a fresh clone.

Stall tolerance
---------------

``make deep-stall-figures`` (run ``deep-stall-1``, commit f77d942) runs the
stall bench's single-stall search on both releases in both simulators, which
print the same figures. Every sector starts a 128-track event with 16 kept
tracks every 225 cycles; one stall of ``out_ready`` starts at a phase of the
slot, and the search finds the longest that loses nothing.

=========================================  ===========  ===========
Figure                                     Release 1.2  Release 1.7
=========================================  ===========  ===========
Longest single stall with no loss          335 cycles   785 cycles
Worst phase of the slot                    207 to 210   207 to 210
One cycle longer                           one event    one event
                                           lost,        lost,
                                           OVERFLOW\_   OVERFLOW\_
                                           COUNT +128   COUNT +128
Recovery to the steady fill after it       2,075        4,987
                                           cycles       cycles
Peak fill in the stall (entries)           225 of 256   481 of 512
Event period, no stall                     193.0        193.0
Event period while the backlog drains      194.6        194.2
=========================================  ===========  ===========

Phases were tried every 15 cycles, every 3 within 14 of the worst and every
cycle beside it, so the figure is the worst phase tried, not a proof over
every phase. At phase 211 the figure jumps by 177 cycles, where the stall
begins after the slot's event has left its FIFO.

The requirement is the pair: stalls of up to 500 cycles at random phases, at
least 10,000 cycles apart (design review D1). ``make deep-bench-stall`` runs it
with three seeds in both simulators, eight stalls a run, one in each eighth of
the slot: release 1.7 loses nothing, every kept track leaves in order with its
tag, and OVERFLOW_COUNT reads 0 over AXI. The worst recovery after a 500-cycle
stall was 3,077 cycles, so the next stall finds the buffers back at their
steady fill. ``make deep-bench-stall-released`` runs the same bench on release
1.2, which loses sector 0's event 7 603 cycles after the first stall starts,
as it must.

The recovery agrees with the drain rate. In step, the four sectors complete an
event every 193.0 cycles, so a backlog drains by 225 - 193 = 32 cycles of work
a slot, and a stall of 785 cycles needs about 785 x 193 / 32 = 4,735 cycles;
the bench measured 4,987, since the period while the backlog drains is 194.2.
The locked bench's workload, whose sectors drift out of step, measures 174.6
cycles, which the plan's estimate used; the stall bench keeps the sectors in
step, which is the slot's worst case.

Floorplan at global route
-------------------------

The derivation of the outline and corridors is in *gdr_top layout*, section
Release 1.7. ``make deep-route-check`` routes the placed top globally with the
flow's layer adjustments before the clock tree.

==========  ===============================  =========  =========  =============
Run         Change                           Overflow   Setup at   Decision
                                                        global
                                                        route
==========  ===============================  =========  =========  =============
``deep-1``  The floorplan script with the    0          +0.757 ns  Outline and
            larger SRAM, a stand-in RTL                            macro places
            (the new SRAM, eight address                           kept
            bits)
``deep-2``  Release 1.7's RTL, the merger    1 (met1,   -0.119 ns  Merger moved
            region in the strip under the    2981, 90)
            output pins
``deep-3``  Output register at the corner's  0          +0.588 ns  Kept
            top, arbitration at the band's
            east end
``deep-5``  Spares' flops on the shortest    0          +0.177 ns  Kept (300 um:
            chain within 400 um                                    2.00%; 600
                                                                   um: -0.637
                                                                   ns)
==========  ===============================  =========  =========  =============

The final floorplan's global route (run ``deep-11``) uses 6.9% of met1, 14.8%
of met2, 14.6% of met3, 5.2% of met4 and 0.5% of met5 with no overflow; the
router names the tightest area at (3,064, 152) um, beside the output pins, at
100% of what detailed routing can fill, with 0.0% of the die above. The demand
map that the same target prints (``scripts/congestion_map.py``, 100 um tiles,
the busiest layer's share of its tracks, from the routes' guides) shows the
band's middle, under the partitions' pins and the FIFOs, as the busiest part::

    |.+.        :    .:.::........... |
    |:@:             :#++#:..      .  |
    | +.         :...@@@@#++..        |
    | .     ..  .@...@####++:+.       |
    | ..   +#.               +:       |

The guides are as wide as a routing cell, so a tile's share can pass 100%
where the router finds room; the map shows where the demand is, and the
router's overflow is the figure.

Clock tree
----------

The plan's targets are 4.5 ns of insertion and 0.4 ns of skew at ss, within
the limits of 6.0 and 0.7 ns; release 1.5 missed them because a gated leaf
tree set every tap's padding.

===========  ==========================================  ==========  ========
Run          Tree                                        Insertion   Skew,
                                                         at ss       flat
===========  ==========================================  ==========  ========
``deep-1``   Release 1.2's tree: two trunk drivers,      5.30 ns     0.43 ns
             eight leaves
``deep-1``   The builder's trees from the gate taps to   5.85 ns at  -
             their gates (first attempt)                 the tree
                                                         stage
``deep-1``   Four trunk drivers and twelve leaves        5.18 ns at  -
             (second attempt, kept)                      the tree
                                                         stage
``deep-9``   Taps at the SRAM clock pins, repair on the  5.117 ns    0.407 ns
             trial global route, drivers a tenth into
             their stretches
``deep-9c``  Only register, partition and SRAM taps set  about 4.9   about
             the taps' target on ``deep-9``'s placement  ns (top     0.6 ns
             (third attempt, not kept)                   only)
``rc-8``     The same tree on the final placement (two   5.151 ns    0.388 ns
             spare clusters more); the checks of
             ``deep-11`` read 5.133 and 0.382 ns on
             the same DEF, and the cause of the
             difference was not looked for
===========  ==========================================  ==========  ========

The insertion at ss is about 1.6 ns of root and trunk across the 3,216 um
band, 0.25 ns of tap, 0.4 to 1.3 ns of gate and leaf trees, and 1.1 to 2.8 ns
of padding that brings each tap to the latest. The latest at the tree stage is
one gate: ``u_sector0.u_fifo.g_entry[6]``, whose flop ``stored[42]`` sits 840
um west of its 64 siblings, in the corridor beside ``u_chain0``, pulled there
by its scan link to a replay flop at the west column. Its leaf sets its
gate's arrival, its gate sets the leaf's gates, and the gate tap sets every
tap. The third attempt left such a late gate tap as it was: insertion fell by
about 0.25 ns and the skew rose by about 0.15 ns, so it was not kept. On the
final layout the skew, 0.388 ns at ss, meets the plan's 0.4 ns; the insertion,
5.151 ns, stays open in ``signoff/pending`` (``clock_deep``) with the limit
met. A tree that isolates an outlier flop's leaf, or a scan order that does
not pull a flop away from its gate, were not tried.

Closure
-------

``deep-4``: the first timing run on the routed top failed sign-off's slew
limit at 25 clock pins, the worst at the taps of the east column's ``clk0``
(0.99 ns, fed straight from the trunk 1,300 um away), and hold at a fitter
input. The SRAM taps are now fed through repeaters every 400 um.

``deep-5``: timing passed (setup +2.05 ns, hold +0.029 ns), but the root's net
to the four trunk drivers, 2,800 um long, reached the eastern drivers at 0.80
ns against 0.75. ``deep-6`` put a buffer at the core's middle: the slew passed
and every arrival rose by 0.5 ns, and the AXI outputs' hold against the
forwarded clock was left at -0.30 ns after the ECO round. ``deep-7`` routed the
root's net at twice the width and spacing: 1.03 ns. ``deep-8`` put each driver
a tenth of the way into its stretch, which shortens the root's net to 2,512
um: the slew passed, but the tree stage's hold repair, on placement estimates,
had put seven delay cells (5.7 ns at ss) on ``fit1_eoe``, which missed setup by
0.06 ns. The repair at the tree stage now reads the trial global route, as the
balance does (``deep-9``).

``deep-function-1`` to ``deep-function-3`` (function checks of the top's
configuration): with every unchanged module kept, the mutated top's netlist
could not drive the kept copies of ``gdr_counters`` and ``gdr_registers``,
whose ports are arrays, and the mutants could not run (``the bench does not
build``, twice). Those two are now drawn from too; the third run caught 29 of
30 and 20 of 20.

``deep-9``: every timing, layout and function check of sign-off passed; the
top failed on the partition's verdict (levels, and LVS, which reads it), on
the frozen table, which could not read release 1.2's top with the smaller SRAM
until its view was listed, and on the record, which had no row. The partition
first failed its own frozen table, which refuses a start equal to the final
layout (runs ``chain-deep-0``, twice, the second with a copy of the layout
as its start, which it refused as well); it is now held to the released
partition as release 1.5's is, and signs off (29 checks, ``chain-deep-1``). The dry run of release 1.6's change on the spares
failed: one read select drove 109 um against its MUX2's 100 um, since only two
MUX2 lay near the read data registers at the west edge. Two clusters now sit
among those registers.

``deep-10``: the ECO round stopped on a padding fault. The trim had legalized a
hold buffer against a spare cluster's tie cell, which is fixed, and the
legalizer keeps a fixed cell's padding free only for cells that are padded
themselves. The round now blocks the site on each side of every fixed padded
cell and places again a cell that sits in one. ``deep-11`` passes the round,
and the change maps onto the spares: 39 cells on 10 clusters within 112.8 um,
each within its kind's wire limit.

Sign-off
--------

Run ``rc-8`` (commit d87ed4f, a fresh clone, ``make releases
SIGNOFF_FLAGS=--record``) built release 1.7's top to the final DEF of run
``deep-11`` (22b7cf44) and signed both configurations off: gdr_chain_deep
SIGNOFF PASS with 29 checks and gdr_top_deep SIGNOFF PASS with 31, recorded
in ``runs/signoff.csv``. ``make deep-judge`` passed there: the twelve test
targets, the project's checks, the spare report and the dry run of release
1.6's change. The hand-off of both levels (``make deep-handoff``, run
``deep-handoff-1`` at f6a79e6 on ``rc-8``'s build) packages 32 files, and
``check-views`` passes.

========================  ============================================  =========
Level, mode and check     Worst path                                    Slack
========================  ============================================  =========
Top, func setup at ss     ``fit0_data[16]`` to                          +0.157 ns
                          ``u_sector0.u_input.word_data[16]``
Top, func hold at ff      ``u_sector1.u_input.word_data[33]`` to the    +0.061 ns
                          SRAM ``u_sector1.u_ram.u_high``
Top, shift setup at ss    ``clk`` to ``reg_clk_out``                    +2.490 ns
Partition, func setup     ``g_stage[28].u_stage.slot_word[11]`` to its  +4.940 ns
at ss                     stage's kept-track clock gate
Partition, func hold      ``stall`` to ``stall_q``                      +0.076 ns
at ff
Flat, func at ss and ff   setup and hold                                +0.107,
                                                                        +0.061 ns
Flat, shift and capture   setup and hold                                +2.113,
                                                                        +0.061 ns
========================  ============================================  =========

The fitter inputs carry the hold delay that the minimum input delay of 0 ns
against the mean clock arrival asks for at ff, and their setup at ss is the
top's worst. The path from a FIFO's fill count to the output register, release
1.2's worst, is not among the 25 worst of sign-off's report. Paths across the
partitions' boundary have at least 4.85 ns of setup at ss and 0.23 ns of hold
at ff in the flat run, so the partition's port budgets stand as release 1.2
revised them.

=================================  =============================================
Figure (``rc-8``)                  Value
=================================  =============================================
Die                                3,256.34 x 2,167.84 um, 7,059,224 um2
Top's cells, placed                21,538, 260,919 um2 (63.5% of the core)
Hold buffers, flat                 2.57% of the standard-cell area
Spare cells at the top             56 clusters, 8,940 um2 (3.43%), every
                                   register within 141.8 um, 22 free flops
                                   and 110 free gates near the registers
Static IR drop                     0.057% at the top, 0.009% in the
                                   partition, 0.066% summed
Power on the workload, tt          top cells 24.29 mW, partition 5.971 mW,
                                   SRAMs 91.0 mW (estimate)
Router violations, DRC, LVS        0, pass, pass
Mutants (changed units)            29 of 30, 20 of 20 in control logic
=================================  =============================================

Every release in a row
----------------------

Run ``rc-8`` also rebuilt releases 1.2 to 1.6 in the same fresh clone, and
every final DEF is byte for byte that of runs ``rc-7``, ``rc-7b`` and
``rc-7c``; the checksums and verdicts are in the release notes, section
The current build of every release.
