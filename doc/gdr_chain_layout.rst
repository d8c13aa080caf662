gdr_chain layout
================

The partition ``gdr_chain`` is hardened once and placed four times at the top. Its
layout is 383.64 x 1,150.56 um, routed on met1 to met4, with all signal pins on the
south edge and met4 supply stripes as its power pins. This guide takes you from the
placed database to the signed-off GDS and to the views that the top reads. The steps
before placement (floorplan, power grid, scan and placement) are described in
*Gustine-DR specification*, section "Floorplan". Which tool runs each step is given in
*Tools*, the notes in the ``tools`` folder.

.. figure:: images/gdr_chain.png
   :width: 240

   The routed gdr_chain of run ``rc-2`` (commit aca670b), drawn by ``make chain-picture``. Run ``rc-4`` built the same layout.

Running the flow
----------------

Each stage is a make target that reads the database of the stage before and saves its
own under ``build/gdr_chain/``. Make reruns only the stages whose inputs changed.

======================  ========================================  =====================
Target                  Step                                      Writes
======================  ========================================  =====================
``chain-place``         synthesis to placement, with checks       ``place.odb``
``chain-cts``           clock tree, setup and hold repair         ``cts.odb``
``chain-route``         global route, antennas, detailed route,   ``route.odb``,
                        fill                                      ``final.odb``,
                                                                  ``final.def``
``chain-eco``           repair on sign-off's parasitics           ``final.odb``,
                                                                  ``final.def``
``chain-gds``           GDS of the final DEF                      ``final.gds``
``chain-views``         abstract LEF and Liberty models           ``views/``
``chain-picture``       pictures of the routed layout             ``pictures/``
``chain-equivalence``   placed netlist against the RTL            ``equivalence/``
======================  ========================================  =====================

A run from the RTL to the GDS and the views takes about a minute on four threads. To
build everything and sign it off, run::

    make chain-route chain-gds chain-views chain-equivalence
    signoff run signoff/gdr_chain.toml -j 4 --only timing,layout --out build/signoff_chain_layout
    signoff run signoff/gdr_chain.toml -j 4 --only drc,lvs --out build/signoff_chain_decks
    signoff run signoff/gdr_chain.toml -j 4 --only equiv,rtl,structure,crossings,size \
      --out build/signoff_chain_logic

Every run uses 4 threads. Results repeat exactly: the same RTL gives the same DEF and
the same GDS.

Clock tree
----------

The tree is built by script from the ``clk`` pin in the middle of the south edge,
and every register sits four cells from the pin. The top's tree reaches each
partition's ``clk`` pin earlier than its own registers by the partition's insertion
delay, so that delay must be small and the same at every register, and each clock
buffer costs 0.3 to 0.6 ns at ss.

**Spine.** A clkbuf_16 under the pin drives one net up the fold's middle, in the
20 um spine that the stage boxes leave free. Ten clkbuf_16 on it, one at the middle
height of each band of four stages, clock that band. The spine's wire adds only a
few picoseconds from the first band to the last, so the bands need no balancing.

**Gates.** Each clock gate is sized to sdlclkp_4, and its registers are split
across the longer side of their box into leaves of at most 32, each behind a
clkbuf_16 at its middle. The gate is moved between its leaves, so that its output
wire stays short. Two leaves and a short gate output took about 0.3 ns off one
clkbuf_16 across the stage, and the gate's own two levels of the tree builder
before.

**Free-running registers.** The registers without a gate (slot and kept flags,
stall, threshold) hang from a clkbuf_4 on their band's buffer, in place of a gate,
and from leaves of at most 16 registers behind it, so that they arrive with the
gated registers.

The tree's cells are then fixed and kept under ``dont_touch``. The figures of the
routed partition at each corner, with the derates (early 0.95, late 1.05):

========================  ===========  ===========  ===========
Figure                    ss_100C      tt_025C      ff_n40C
========================  ===========  ===========  ===========
Insertion delay (ns)      1.41-1.73    0.79-0.96    0.54-0.65
========================  ===========  ===========  ===========

Before, the tree builder took 2.48 to 2.80 ns at ss through seven cells, as the run
record *Clock tree rebuilt for insertion* shows.

Before the tree is built, each port buffer is moved to the first row under its pin.
The placer draws these buffers toward their loads, up to 465 um away, and a long wire
into an input breaks the antenna rule at the buffer's gate (see the run record
*Partition port wires and the antenna check*).

After the tree, the functional constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean clock arrival of the built tree.
Setup is then repaired at ss with a margin of 0.05 ns and hold at ff with a margin of
0.12 ns, with only these two corners loaded. Sign-off's hold slack came out about
0.04 ns below the flow's estimate at this stage, so the hold margin leaves about
0.08 ns.

The tree has 203 buffers and 81 gates, four cells deep from the pin. Sign-off reads
these figures in mode ``func`` in run ``chain-whole-5``, with the insertion delay as
the mean arrival at the registers:

========================  ===========  ===========  ===========
Figure                    ss_100C      tt_025C      ff_n40C
========================  ===========  ===========  ===========
Insertion delay (ns)      1.68         0.93         0.63
Setup slack (ns)          4.932        5.945        6.274
Hold slack (ns)           0.200        0.115        0.070
========================  ===========  ===========  ===========

The skew is 0.17 ns, and the clock slew at the registers 121 ps. With 1.68 ns inside
the partition at ss, the top's tree reaches each partition pin at about 2.3 ns, where
the old tree of 2.52 ns left it 3.1 ns.

Routing
-------

Global routing runs on met1 to met4, with the capacity of each layer cut by 0.6, 0.45,
0.2 and 0.15 from met1 up. These adjustments are set just before global routing,
because the placer reads them too and would inflate the cells. The global route ends
without overflow, and its tightest area is 70% full, by the pins at the south edge.

Antennas are repaired on the global routes with a ratio margin of 30%, and the router
mends the rest with jumpers. The detailed route ends with no violation. Fill cells are
placed last, and the supply pins are connected again. The database and the DEF are
written before any extraction, because extraction drops the router's patches.

Setup slack read at global route is about 0.5 ns below sign-off's, and hold slack
about 0.03 ns above it. Judge a change there, before routing in detail, with these
offsets in mind.

ECO round
---------

``make chain-eco`` reads sign-off's parasitics of the slow and fast corners from
``build/signoff_chain_layout/parasitics``, which must be newer than the final DEF. If
setup, hold and the slew, load and fanout limits are all met, it leaves the final
database as it is. Otherwise it removes the fill, repairs in an incremental global
route, legalizes the new and resized cells alone, unroutes the nets whose pins changed
or moved, routes them again with antenna repair, fills the rows, and writes
``final.odb`` and ``final.def``. The GDS and views then follow from the new DEF. Run
the timing and layout sign-off again afterwards.

On the current layout the round has nothing to repair. Its slack on sign-off's
parasitics was within 0.035 ns of sign-off's in setup and 0.01 ns in hold.

GDS and views
-------------

The GDS is streamed from the final DEF with KLayout, the kit's cell layouts and the
layer map of the open flow's ``sky130hd.lyt``. The script gives the LEF files with
their full paths, because the ``.lyt`` names them relative to the DEF's folder and a
LEF that is not found costs the signal vias with only a warning. The pin shapes of the
top cell are copied from datatype 16 to datatype 20 on every metal, so that the top's
wires end on drawn metal.

The views are written from the final database with parasitics extracted by the kit's
rules for each corner:

====================================  =================================================
File                                  Contents
====================================  =================================================
``views/gdr_chain.lef``               abstract, with antenna gate and diffusion areas
``views/gdr_chain_ss_100C_1v60.lib``  timing model at ss
``views/gdr_chain_tt_025C_1v80.lib``  timing model at tt
``views/gdr_chain_ff_n40C_1v95.lib``  timing model at ff
====================================  =================================================

Each model is written in a session with only its corner loaded. With several corners
loaded, every model would get the slow corner's clock-to-output, which hides hold
misses at the top. The models are written from the functional constraints without the
``set_driving_cell`` lines, so that no model holds a driver and the top's own counts
once.

The abstract gives no antenna values of its own, so the top's antenna check could pass
nets that break the rule in the GDS. ``scripts/lef_antenna.py`` adds to each input pin
the gate area on its net inside the partition (at least 0.06 um2) and to each pin the
diffusion area of its drivers and diodes.

Equivalence
-----------

``make chain-equivalence`` proves the placed, scan-stitched netlist equal to the RTL
with ``scan_en`` held low. The scan outputs are left out of both designs, because the
RTL ties them low and the layout drives them from the chains. Only a pass counts: a
netlist that differs and a check that gives no answer both fail. ``make
chain-test-equivalence`` changes one gate in a copy of the netlist with
``tests/cases/broken_gate.sed`` and expects the check to find the difference. It is
part of ``make chain-tests``.

Sign-off results
----------------

The results below are from the whole sign-off run ``chain-whole-6`` (run ``rc-4``,
commit 1fb1f00, built from a clean checkout). They equal those of ``chain-whole-5``
of release 1.0, since the partition did not change.

=================================  ================================================
Figure                             Value
=================================  ================================================
Setup slack, func, ss              +4.932 ns (TNS 0)
Hold slack, func, ff               +0.070 ns (TNS 0)
Setup slack, shift, ss             +21.472 ns
Hold slack, shift, ff              +0.074 ns
Setup slack, capture, ss           +21.472 ns
Hold slack, capture, ff            +0.070 ns
Cells (no fill or taps)            12,683
Cell area                          205,277 um2
Utilization                        50.0% of the core, taps included
Wire length                        516,367 um
Router violations                  0
Antenna                            no violation
DRC, LVS                           pass
Power                              5.95 mW
Static IR drop                     0.009%
=================================  ================================================

Every check passes. The function checks run the top's testbench, which holds the
partition four times. The power figure rests on that testbench's workload. The
kit's density rules were checked after the release runs (run ``density-1``, see the
run record *Whole sign-off from a clean checkout*) and pass.
