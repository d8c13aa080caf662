Saturating counters as an ECO on the released top
=================================================

From release 1.2, EVENT_COUNT K and OVERFLOW_COUNT K stop at 0xFFFF_FFFF
instead of wrapping at 2^32 (Gustine-DR interface, section Registers). A clear
still returns a counter to 0 at the same edge as before, and wins over an
increment at that edge, also at all ones. The change was made as a functional
ECO on the routed top of release 1.1. The released RTL, constraints, flow
scripts and sign-off configurations were left as they are, so ``make`` still
rebuilds release 1.1's database, and the partition is untouched.

Sources
-------

The RTL change is one patch, ``eco/saturate/10-counters.patch``. The event
counter's clock gate stays closed once the count is all ones, and the overflow
counter loads all ones when its 33-bit sum carries out. The reference model's
patch (``20-model.patch``) makes its counters stop at all ones, with new model
cases. ``make eco-sources`` applies both to a copy under
``build/eco/saturate/src`` and writes the design file of the patched copy,
which the ECO's sign-off configuration (``signoff/gdr_top_saturate.toml``)
reads. The released testbench runs unchanged on the patched RTL. Its runs stay
far below 2^32, so the change has its own tests:

* ``eco/saturate/gdr_saturate_tb.sv`` deposits every counter of every sector
  just below all ones, drives increments of 1 and 2 by fitter traffic (a
  dropped word and a track lost in the chain at one edge give 2) and of 3 by a
  one-cycle force on the counters' increment input, since no traffic gives 3,
  reads each counter at all ones, clears it there, counts again, and gives a
  clear and an increment at one edge at all ones. It runs in the simulator and
  in Verilator, and fails on the released RTL.
* ``eco/saturate/counters.sby`` proves saturation, clear and the exact sum below
  the top for the patched counter block from any start value (smtbmc with z3,
  k-induction), and fails on the released block on the two saturation
  properties alone.

``make eco-tests`` runs the model cases (and their failure on the released
model), the released runs on the patched copy in both simulators, the
saturation bench (and its failure on the released RTL) and the proofs (and
their failure on the released RTL). CI runs it, and the sign-off command's
design, bench, coverage and mutant checks of the ECO's configuration.

The gates
---------

``flow/gdr_top/saturate.tcl`` works on ``build/gdr_top/final.odb``, the routed
and filled top of release 1.1. For each sector it adds:

=====================================================  =====
Gates                                                  Count
=====================================================  =====
AND tree, the event count is all ones (8 + 2 + 1)      11
AND with an inverted input on the event increment      1
AND tree, overflow count bits 31:2 are all ones        11
Carry of the low two bits: AND2 and MAJ3               2
No clear at this edge (NAND2B of the clear strobe)     1
Load all ones (AND3)                                   1
OR of all ones into each D pin of the overflow count   32
Buffers on the long branches (400 um apart at most)    4 to 12
=====================================================  =====

That is 59 gates a sector and 29 buffers in all, 265 cells, because the
increment's flops sit far from the counters, up to 1.6 mm for sector 2. The carry is
formed beside the adder, so the adder's own path only gains the OR at each D
pin. A first version, which limited the increment to the room below all ones
in front of the adder, put four gate levels and a long wire on the adder's
path and missed setup by 2.2 ns on the placement estimate, so it was dropped.

Each gate is placed in the run of fill cells nearest its anchor that is wide
enough (its inputs' drivers, the counter's middle or the flop it feeds), with
a site kept free beside the cells that placement pads for npc.2. Only the fill
cells under the gate are taken out (435), and no start cell moves. The nets
that the change touched (667) are routed again incrementally, the rows are
filled, and the GDS is merged as for the top.

The event increment's loads are found through the buffers and inverters that
repair put on its net, and only the logic loads move to the new gate. A
first version moved the first load it met, which in sector 2 was an inverter
pair that also drives the next flop's scan input, so the scan chain passed
through the new AND and would have stopped shifting whenever that event count
was all ones. The scan simulation found it (chain 4 could not be traced after
``u_sector2.u_input.event_seen``); the gate-level runs and equivalence, which
hold ``scan_en`` at 0, could not.

Targets
-------

The ECO's goals in its configuration follow from the table: at most 265 cells
added, none moved or removed, and at most 700 nets rerouted, the 667 nets that
the change touches (for each sector the new gates' outputs, the 64 counter
bits and the 32 sums whose loads changed, and the five control nets, with the
shared clear flag counted once) with room for neighbours that the router
moves.

Results
-------

Run ``rc-4`` (commit 1fb1f00) built release 1.1 from a clean checkout, made the
ECO on its routed top and signed off all three configurations: gdr_chain
(28 checks), gdr_top (30) and gdr_top_saturate (31), each SIGNOFF PASS, and
``signoff run --release`` then passed on each (``release-chain-3``,
``release-top-3`` and ``release-saturate-1``, 29, 31 and 32 checks). The ECO's
frozen figures and goals:

===============  ======  =====
Figure           rc-4    Goal
===============  ======  =====
cells_added      265     265
cells_removed    0       0
cells_resized    0
cells_moved      0       0
nets_rerouted    692     700
===============  ======  =====

Sign-off's equivalence proves the ECO's netlist against the resynthesized
patched RTL, and its rtl check against the patched RTL itself. Timing, worst
slack in ns, release 1.1's top (``top-whole-6``) against the ECO's
(``saturate-whole-1``), and flat across both levels (``make checks`` on each
top of the build of ``rc-4``):

====================  ==========  ==========  ==========  ==========
Mode, check, corner   Top 1.1     Top 1.2     Flat 1.1    Flat 1.2
====================  ==========  ==========  ==========  ==========
func, setup, ss       +1.321      +0.814      +1.320      +0.813
func, hold, ff        +0.024      +0.025      +0.057      +0.057
shift, setup, ss      +3.118      +3.116      +2.875      +2.808
shift, hold, ff       +0.024      +0.024      +0.017      +0.018
capture, setup, ss    +3.118      +3.116      +2.875      +2.808
capture, hold, ff     +0.024      +0.024      +0.017      +0.018
====================  ==========  ==========  ==========  ==========

The ECO's worst setup path is its own: from sector 3's increment flop through
the adder and the new OR into bit 31 of the overflow counter, at +0.814 ns.
Before, the worst path was the merger's output register at +1.321 ns. Flat
clock insertion and skew stay 4.36 and 0.38 ns at ss, the hold-buffer share
falls from 0.54% to 0.53% (the cell area grows by 1,949 um2), and the IR sum,
the scan simulation through all eight chains and the cell counts pass on the
ECO's top.

Mutants: the draw on the patched RTL is the released one, 49 of 50 caught
(``saturate-whole-1``), and mutant 92 survives as in release 1.0. No drawn
mutant falls in the new logic, which no sign-off bench run can reach (2^32
increments). It is covered by the proof and the saturation bench, both of
which fail on the released counters.

Not checked: the saturation bench reaches inside the design, so it stays out of
the sign-off command's bench and its gate-level runs. The ECO's netlist rests on
the sign-off command's equivalence with the patched RTL instead.
