gdr_top layout
==============

The top level ``gdr_top`` holds the four copies of the hardened partition
(``u_chain0`` to ``u_chain3``), the eight event-buffer SRAMs and about 15,000
standard cells on a die of 2,849.70 x 1,898.56 um, routed on met1 to met5. This guide
takes you from the placed database to the signed-off GDS. The floorplan, power grid,
scan and placement are described in *Gustine-DR specification*, section "Floorplan",
and the partition's own layout in *gdr_chain layout*. Which tool runs each step is
given in *Tools*, the notes in the ``tools`` folder.

.. image:: images/gdr_top.png
   :width: 480

Running the flow
----------------

Each stage is a make target that reads the database of the stage before and saves its
own under ``build/gdr_top/``. The top reads the partition's routed views from
``build/gdr_chain/views``, so every top target depends on ``chain-views``.

=======================  ============================================  =====================
Target                   Step                                          Writes
=======================  ============================================  =====================
``top-place``            synthesis to placement                        ``place.odb``
``top-cts``              clock tree, setup and hold repair, clock      ``cts.odb``,
                         reports at each corner                        ``reports/clock_*``
``top-route``            global route, antennas, detailed route,       ``grt.odb``,
                         clock trim, fill                              ``detail.odb``,
                                                                       ``final.odb``,
                                                                       ``final.def``
``top-eco``              repair on sign-off's parasitics               ``final.odb``,
                                                                       ``final.def``
``top-gds``              GDS with the SRAMs and the partition          ``final.gds``
``top-final-picture``    pictures of the routed layout                 ``pictures/``
=======================  ============================================  =====================

A run from the placed database to the GDS takes about three minutes on four threads.
To build and sign off the layout, run::

    make top-route top-gds
    signoff run signoff/gdr_top.toml --only timing,layout --out build/signoff_top_layout -j 4
    make top-eco
    make top-gds
    signoff run signoff/gdr_top.toml --only timing,layout --out build/signoff_top_layout -j 4
    signoff run signoff/gdr_top.toml --only drc,lvs --out build/signoff_top_decks -j 4

The ECO round reads the parasitics of the first sign-off run, so run it between the
two. Make it a call of its own: make decides what is out of date before the round
replaces the final DEF, so a ``top-gds`` in the same call would keep the old GDS. A
sign-off run of timing and layout takes about five minutes, and of the decks about
twelve.

Clock tree
----------

The clock enters at ``clk`` on the west edge, at the height of the band. The
partitions' own trees take 2.24 to 2.39 ns at ss (from the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of their Liberty views), so the top must reach each
partition pin that much earlier than its own registers. The tree is therefore built in
three parts: a trunk placed by script, trees below its taps from the tree builder, and
delay cells that set the arrival of each tap.

**Trunk.** A clkbuf_16 beside the pin drives a run along the middle line of the band
to the middle of the die. From there the trunk splits in a balanced tree of two
levels, so that the four leaves at 1/8, 3/8, 5/8 and 7/8 of the core width are all
the same distance from the pin. Spans of up to 1,500 um are driven by one clkbuf_16.
With spans of 350 um the trunk took 3.5 ns to the leaves, against 2.2 ns now, because
each clkbuf_16 costs about 0.3 ns at ss whatever it drives.

**Taps.** Each leaf drives one clkbuf_8 for the registers and SRAM clock pins in its
quarter of the die, one for the clock gates there, and one for the register clock
gate, whose branches are the deepest. The partitions hang from the trunk one level
higher, each from a clkbuf_8 at its own pin, which spares them a stage. The tree
builder then builds trees on the tap nets and on every clock gate's output, which
must be listed or it is left without a tree. The registers on ``reg_clk`` itself are
moved to a branch of their own beside the five register gates, so that the branches
behind that gate can be lined up.

**Balance.** Delay cells (clkdlybuf4s50_2, and clkbuf_4 for the rest) are stacked in
front of a cell's clock input, each driving a single pin, so that every cell of a
kind adds about the same delay. The flow balances in this order: the branches behind
the register clock gate, the gated branches of each leaf, the taps against each other
with the partitions' own insertion added at their pins, and last every buffer that
drives registers, against the taps' arrival. Each step measures the mean arrival
behind a cell at ss on a trial global route, which tracks the routed clock far better
than the placement's estimate.

**Forwarded clock.** ``reg_clk_out`` is buffered from the register clock gate's
output. In shift, its port is timed as data against the mean register arrival, and no
hold repair can mend a clock net, so the stage adds buffers in front of the port
buffer until that hold check passes with the hold margin. In the current layout the
forwarded clock leaves about 0.9 ns after the registers' clock at ss, and the AXI
outputs' hold against it is met by the hold repair that follows.

**Trim after routing.** The arrivals that the balance sees still differ from the
extracted ones by up to 0.5 ns between branches. The route stage therefore extracts
the detailed wires at ss, and lists every buffer at the end of the tree that arrives
more than 0.08 ns before the latest, with the count of clkbuf_4 (about 0.2 ns each)
that it needs. Extraction drops the router's patches, so a second session applies the
list to the saved database, legalizes the new cells alone and routes their nets again.
This took the flat skew at ss from 0.62 ns to between 0.34 and 0.38 ns.

The tree is then kept as it is: its cells are fixed and under ``dont_touch``, since
timing repair would otherwise resize and move them. ``make top-cts`` and the final
reports give the arrivals by group, with each partition's registers at its pin
arrival plus its own tree. The figures of the routed top, on extracted wires:

==================================  ==========  ==========  ==========
Figure (ns)                         ss_100C     tt_025C     ff_n40C
==================================  ==========  ==========  ==========
Top registers, first to last        5.47-5.74   2.98-3.17   1.95-2.09
SRAM clock pins, first to last      5.49-5.69   3.02-3.13   1.99-2.07
Register clock flops                5.50-5.74   2.97-3.10   1.93-2.03
Partition pins                      3.12-3.27   1.71-1.79   1.12-1.17
Partition registers                 5.37-5.66   2.96-3.11   1.95-2.06
Flat skew                           0.38        0.21        0.16
Insertion, latest                   5.74        3.17        2.09
==================================  ==========  ==========  ==========

The flat skew meets the target of 0.4 ns at every corner. The insertion stays under
the limit of 6.0 ns but misses the target of 4.5 ns: 2.2 ns of trunk from the west
edge and the partitions' 2.4 ns leave no room for it. A shorter trunk needs the clock
pin nearer the middle of the die.

Repair
------

After the tree, the functional constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean register arrival of the built tree.
The shift constraints are added as a second mode, timed at the same corners, so that
hold repair also covers the scan paths and the shift-mode port paths. Setup is
repaired at ss with a margin of 0.05 ns and hold at ff with a margin of 0.12 ns, with
only these two corners loaded. The limits are then repaired again on the legal
places, since setup repair leaves some of its new buffers driving long wires. The
test controls are under case analysis, so the slew repair of the ``scan_en`` tree
needs ``repair_design -case_ports``.

Every legalization keeps a site free on each side of conb_1 and o21ai_0, whose npc
shapes break rule npc.2 beside some neighbours. The o21ai_0 was found by the deck,
against an and2_0.

Routing
-------

Global routing runs on met1 to met5, clocks on met3 to met5, with the capacity of each
layer cut by 0.25, 0.3, 0.05, 0.1 and 0.05 from met1 up. The band carries the
sectors' buses east and west and fans them out under the partitions' input pins. With
the partition's cuts (0.6 on met1 and 0.45 on met2) it overflowed there by about 320
tracks, and with 0.3 on both by one track at the west end of ``u_chain0``'s inputs.
The adjustments are set just before global routing, because the placer reads them too.

The partitions' x origins sit on the met2 track pitch (0.46 um), so that their pins
line up with the top's met2 tracks. Their channels are 24.84 um wide, within the 25 um
of the floorplan.

Antennas are repaired on the global routes with a ratio margin of 30%. The detailed
wires then break the rule on about 480 nets, mostly by met1 and met3 side area, so the
route stage repairs and routes again, at least once and up to three times. Two rounds
leave none.

The SRAM's LEF states no antenna values, and the kit's LEF gives the diode cell a gate
area besides its diffusion. The flow reads run-time copies of both under
``build/gdr_top/kit``: the SRAM's with a gate area of 0.06 um2 on every input pin, and
the cells' without the diode's gate area, which sign-off's view of the diode lacks too.
With the kit's diode, the router's check passed a net into an SRAM address pin at a
ratio of 637 that sign-off read as 5,248 (see the run record *Top antenna ratios at
the SRAM pins*).

ECO round
---------

``make top-eco`` reads sign-off's parasitics of the slow and fast corners from
``build/signoff_top_layout/parasitics``, which must be newer than the final DEF, and
times both modes on them. It repairs only what fails: the slew, load and fanout
limits, setup, and hold at a margin of 0.03 ns, on the ends that miss it alone. It
then legalizes the new and resized cells alone, routes their nets again with the
antenna rounds, fills the rows and writes ``final.odb`` and ``final.def``. Stream the
GDS and run sign-off again afterwards.

GDS
---

The GDS is streamed from the final DEF by the partition's script
``scripts/stream_gds.py``, with the kit's cell layouts, the SRAM's GDS from the kit
and the partition's routed GDS ``build/gdr_chain/final.gds`` merged in. The
partition's GDS already carries its pin shapes on the drawing datatype, and the top's
own pin shapes are copied there in the same way.

Sign-off results
----------------

The results below are from the run after the ECO round, ``top-layout-11`` in the
runs table.

=================================  ================================================
Figure                             Value
=================================  ================================================
Setup slack, func, ss              +1.686 ns (TNS 0)
Hold slack, func, ff               +0.032 ns (TNS 0)
Setup slack, shift, ss             +2.919 ns (TNS 0)
Hold slack, shift, ff              +0.033 ns (TNS 0)
Clock latency, ss                  5.39 ns (mean at the top's registers)
Clock slew at the registers, tt    82 ps
Cells (no fill or taps)            19,205
Cell area                          229,135 um2
Hold buffers                       938 cells, 5,020 um2 (2.2% of cell area)
Clock delay cells                  2,140 cells, 16,152 um2 (7.0% of cell area)
Utilization                        68.0% of the core, macros and taps included
Wire length                        1,449,172 um
Global route overflow              0
Router violations                  0
Antenna                            no violation
Power, tt                          83.9 mW, of which 63.2 mW the SRAMs
Static IR drop                     0.04%
DRC, LVS                           pass (partition and SRAMs as black boxes)
=================================  ================================================

The timing and layout groups pass. The register reset's bound counts the port's
input delay, which after the tree starts at the mean register arrival, so each mode
bounds it by its port budget plus one period of its clock.

Sign-off's ``clock_skew_ns`` reads about 1.0 ns. It is the largest setup skew between
joined registers, with the 5% derates on about 5.4 ns of insertion, the 0.4 ns
uncertainty and the reconvergence credit, and not the spread of the arrivals given
above.

The structure and crossing checks pass on the final netlist, with the lockup latch,
the AXI data bits and strobes that no register holds and the two constant response
bits listed in the sign-off configuration. The levels check waits for a whole
sign-off run of the partition. The function checks and the equivalence of the top's
final netlist were not run with this layout.
