Kept-track outputs cleared at a clock edge
==========================================

The core reset cleared ``out_valid`` and the output word through the flops'
asynchronous clear. The synchronizer's output falls at a core edge, and the
clear then crosses the die through the reset tree, which repair sized for
recovery at the next edge, passes the flops' clear-to-Q arcs and the output
buffers, and changes the pins inside the receiver's setup window at the next
edge. The receiver keeps running through a core reset of this block, so at
that edge it can take ``out_valid`` high with some bits of the word already
cleared. ``constraints/clear_arcs.sdc`` left the core reset's arcs out, so
neither sign-off nor flat timing saw it.

Before the mend
---------------

Flat timing of each handed-off top with the core reset's arcs into the
kept-track outputs timed (run ``clear-before-1``: ``make clear-before``,
``mo-clear-before`` and ``deep-r2-clear-before`` on run ``rc-10``'s builds,
sign-off's parasitics of both levels), func mode:

=======  =====================  ===========  ============  ===========
Release  Worst output at ss     Setup at ss  Setup at ff   Hold at ff
=======  =====================  ===========  ============  ===========
1.2      ``out_data[47]``       -5.524 ns    +2.216 ns     +2.484 ns
1.6      ``out_data[41]``       -4.957 ns    +0.083 ns     +1.487 ns
1.8      ``out_data[15]``       -4.584 ns    +2.522 ns     +2.644 ns
=======  =====================  ===========  ============  ===========

Every one of the 76 kept-track outputs misses at ss. Release 1.2's worst
path, in part::

   4.251   u_clock_reset.u_core_reset_sync.q$_DFF_P_/CLK
   4.914 v u_clock_reset.u_core_reset_sync.q$_DFF_P_/Q (sdfxtp_2)
  12.186 v rebuffer5593/X, the reset tree's last buffer (buf_4)
  12.725 v u_merger.out_data[47]$_DFF_PP0_/Q (sdfrtp_1, clear to Q)
  15.699 v out_data[47]
  10.175   data required time
  -5.524   slack (VIOLATED)

A first look at the same builds (run ``clear-explore-1``) found 76 such
registers in releases 1.2 and 1.8 and 152 in release 1.6, every one an
``sdfrtp`` cleared by a net of the core reset tree, and their D pins meeting
setup at ss by +1.319 ns (release 1.2) and +2.078 ns (release 1.8), so a gate
in front of each D pin fits.

The mend
--------

The registers behind the kept-track outputs lose their asynchronous clear
and take 0 through their D pins at the first edge at which the synchronized
reset is low. The output register's clock gates are already open in reset.
The RTL change is a patch in ``eco/output_clear``, on the merger for
releases 1.2 and 1.8 and on the output stage for release 1.6, whose two
entries, read slot and ``out_valid`` drive the pins. The layout change is an
ECO stage on each release's routed top (``flow/gdr_top/output_clear.tcl``):
it finds the registers behind the 76 outputs by walking back through logic
from the ports, checks that each has a clear and no preset, puts an AND2 in
front of its D pin with the reset net that fed its clear as the other input,
ties the clear to a ``conb_1`` shared with other flops within 40 um, places
the new cells in fill, routes the changed nets and fills the rows. No start
cell moves.

Run ``clear-layout-1``, on run ``rc-10``'s routed tops:

=======  ==========  ============  =========  ====================
Release  Registers   Cells added   Ties       Nets routed again
=======  ==========  ============  =========  ====================
1.2      76          83            7          166
1.6      152         170           18         261
1.8      76          83            7          168
=======  ==========  ============  =========  ====================

The antenna repair of the stage's routing adds a few cells more, so
sign-off counts 86 cells added on release 1.2's top.

Each changed top has its own sign-off configuration (``gdr_top_saturate_clear``,
``gdr_top_100_mo_clear``, ``gdr_top_deep_r2_clear``), frozen against the
release's routed top with the ports, pins, pin order, outline, clock tree and
placement kept, and its mode ``func`` reads ``constraints/core_reset_arcs.sdc``
after ``clear_arcs.sdc``. That file gives back the clear and preset arcs of
every register behind the kept-track outputs and of the register clock's
divide flop. On a changed top the first have none left, and the divide
flop's clear, which must close the register clock gate before the next edge,
is timed. Flat timing with the same file reports the core reset's worst path
to the outputs and to the D pins of their registers, and fails where either
misses or where no path to the D pins is timed.

The stage's count check stopped, as it must, when told to expect 75
registers on release 1.2's ECO top::

  output_clear: 76 output ports, 76 registers drive them
  Error: output_clear.tcl, 62 output_clear: expected 75 registers behind the kept-track outputs, found 76

What failed on the way
----------------------

* The first sign-off runs of the changed tops stopped in the crossings check:
  the sign-off installation's timer does not take ``get_nets -of_objects`` on
  a port (``STA-0100 unsupported object type Port``). The constraints now find
  each port's net by the port's name.
* A partial make of release 1.2's ECO top, run before the stage existed in the
  full flow, rebuilt the released top only to its stage before the ECO round,
  so the base DEF changed (cfd6b55e against eb5ea528). The timing run and ECO
  round were run again, and the DEFs of ``rc-10`` came back byte for byte
  (eb5ea528 and 3bb2479d).
* A first exploration timed release 1.6 at 75 MHz, since its session lacked
  the grade's period. Its figures are not used.
* The first sign-off of release 1.6's ECO top failed the grid check: 2,356
  supply pins of the new cells and fill on no net, because its database, read
  from DEF by the metal-only change's flow, holds no global connection rules.
  The stage now ties such pins itself (run ``clear-layout-2``); release 1.2's
  DEF does not change.
* The mutants, drawn from the merger, the counters and the register file,
  were 25 of 30 on releases 1.2 and 1.8, under 85%. Mutant 0 inverts a bit of
  ``out_sector``'s cleared value, which the locked bench never reads while
  ``out_valid`` is low, and mutant 19 takes an unaligned address beside
  EVENT_COUNT 2 for the register. The extra bench ``gdr_reset_outputs_tb``
  catches both, and mutant 109 (a write address accepted behind a held
  response) as well: 27 of 30 and 18 of 20 (run ``clear-function-1``). The
  survivors and their reasons are in *Gustine-DR verification*, section The
  output clear ECO.
* The checks of releases 1.6 and 1.8's ECO tops first compared the layout
  with the patched RTL's netlist, so the cell counts found the output
  registers in no kind. They now name the release's own netlist.

After the mend
--------------

Run ``clear-checks-1`` on run ``rc-10``'s builds, sign-off's parasitics:

=======  ==================  =====================  ======================  ====================
Release  To the outputs      To the D pins, setup   To the D pins, hold at  Flat func, setup at
                             at ss                  ff                      ss and hold at ff
=======  ==================  =====================  ======================  ====================
1.2      no path             +3.543 ns              +2.288 ns               +0.813, +0.057 ns
1.6      no path             +2.205 ns              +1.317 ns               +0.116, +0.026 ns
1.8      no path             +2.902 ns              +2.288 ns               +1.128, +0.053 ns
=======  ==================  =====================  ======================  ====================

The flat func slack is that of the tops before the ECO to within 2 ps. Every
check of the three configurations passed, but ``record``, which needs a run
with ``--record``: runs ``clear-signoff-2`` (releases 1.2 and 1.8, but their
mutants), ``clear-signoff-3`` (release 1.6) and ``clear-function-1`` (the
mutants with the extra bench).

The clean run
-------------

Run ``rc-11`` built and signed off every release in a row from a fresh clone
at 25abb7b in 11,201 s, the ECO's three tops included, and all 15
configurations gave SIGNOFF PASS. The ECO's DEFs are those above byte for
byte (aafb3172, 74a6596f, 9a084f3f), every figure of the table above came
out the same, each judge's before-check failed as it must, and the hand-offs
of releases 1.2, 1.6 and 1.8 pass ``check-views`` with 34 files each.

What stays open
---------------

* The core reset's other clear arcs stay untimed. That the registers they
  reach are held cleared, or hold data that is written again before it is
  read, is reasoned in *Gustine-DR specification*, section Clocks and
  resets, and not proved.
* Releases 1.3, 1.4, 1.5 and 1.7 keep the asynchronous clear of their
  outputs. They are not handed off, and their flat timing reports the core
  reset's paths to the outputs as not checked.
* The locked bench alone catches 25 of 30 mutants of releases 1.2 and 1.8,
  under the 85% that a release run binds on it.
