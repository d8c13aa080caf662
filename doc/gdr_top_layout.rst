gdr_top layout
==============

The top level ``gdr_top`` holds the four copies of the hardened partition
(``u_chain0`` to ``u_chain3``), the eight event-buffer SRAMs and about 15,000
standard cells on a die of 2,849.70 x 1,898.56 um, routed on met1 to met5. This guide
takes you from the placed database to the signed-off GDS. The floorplan, power grid,
scan and placement are described in *Gustine-DR specification*, section "Floorplan",
and the partition's own layout in *gdr_chain layout*. Which tool runs each step is
given in *Tools*, the notes in the ``tools`` folder.

.. figure:: images/gdr_top.png
   :width: 480

   The routed gdr_top of run ``rc-4`` (commit 1fb1f00), release 1.1, drawn by ``make top-final-picture``.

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

The clock enters at ``clk`` on the west edge, at the height of the band. Each
clock buffer costs 0.3 to 0.6 ns at ss whatever it drives, so the tree is built
for few cells between the pin and every sink, in four parts: a trunk and taps
placed by script, leaves behind every gate placed by script, trees below the
register taps from the tree builder, and delay cells that set each branch's
arrival. The partitions' own trees take 1.51 to 1.67 ns at ss (from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of their Liberty views),
so the top reaches each partition pin that much earlier than its own registers.

**Trunk.** A clkbuf_16 beside the pin drives one net along the middle line of the
band to two clkbuf_16 drivers at 1/4 and 3/4 of the core width, each of which
drives its half of the band. Two cells stand between the pin and every tap. A
trunk of four drivers with the partitions on the root's net was 0.1 ns faster,
but loaded the root to 0.53 pF and a slew of 0.80 ns, over the 0.75 ns limit.

**Taps.** Eight leaves across the band each have a clkbuf_16 tap for their
registers and SRAM clock pins and one for their clock gates. The register clock
gate has a tap of its own at the west end. Each partition has a clkbuf_16 tap at
its own pin, on the driver of its half.

**Gates.** Every gate that clocks only registers is sized to sdlclkp_4 and drives
leaves of at most 32 registers within 100 um, each a clkbuf_16 at the middle of
its registers, with the gate moved between them. The tree builder had put three
or four levels behind each gate. The register clock gate drives the five register
gates, a clkbuf_16 for its own 12 registers and the forwarded clock's port buffer
directly. The tree builder then builds trees on the register taps alone, since it
leaves unlisted nets behind gates as they are.

**Balance.** Delay cells (clkdlybuf4s50_2, and clkbuf_4 for the rest) are stacked in
front of a cell's clock input, each driving a single pin, so that every cell of a
kind adds about the same delay. The flow balances in this order: the branches behind
the register clock gate, the gated branches of each leaf, the taps against each other
with the partitions' own insertion added at their pins, and last every buffer that
drives registers, against the taps' arrival. Each step measures the mean arrival
behind a cell at ss on a trial global route. A cell's delay is learned from what the
last round moved, but never taken below its first estimate, because padding many
ends of one tap at once lightens the tap's net and makes every end on it earlier.

**Trim after routing.** The route stage extracts the detailed wires at ss and lists
every buffer at the end of the tree that arrives more than 0.08 ns before the latest,
with the count of clkbuf_4 (about 0.2 ns each) that it needs. Extraction drops the
router's patches, so a second session applies the list to the saved database,
legalizes the new cells alone and routes their nets again.

**Forwarded clock.** ``reg_clk_out`` is buffered from the register clock gate's
output. In shift its port is timed as data against the mean register arrival, and
no hold repair can mend a clock net. The tree stage adds buffers in front of the port
buffer until that hold check passes with the hold margin. After the trim a session
at ff alone reads the trimmed database, compares the port against the later of the
top's and the partitions' mean register arrival (chip integration sees both), and
plans the buffers that its hold still needs with 0.05 ns beyond the uncertainty. A
second trim pass applies them. A chain of short buffers scales by 3.3 from ff to ss
and the tree by 2.8, so a count made at ss alone left the port early at ff.

The tree is then kept as it is: its cells are fixed and under ``dont_touch``, since
timing repair would otherwise resize and move them. ``make top-cts`` and the final
reports give the arrivals by group, with each partition's registers at its pin
arrival plus its own tree. The figures of the routed top are in the flat clock
report, and the run record *Clock tree rebuilt for insertion* compares the
structures that were tried.

Repair
------

After the tree, the functional constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean register arrival of the built tree.
The shift and capture constraints are added as two more modes, timed at the same
corners, so that hold repair also covers the scan paths, the test modes' port paths
and capture with the register clock gate held open. Setup is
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

The results below are from the whole sign-off run of the top after its ECO round,
``top-whole-6`` in the runs table (run ``rc-4``, commit 1fb1f00, built from a clean
checkout). This is release 1.1's top, on which release 1.2's ECO is made (see
`Saturating-counter ECO`_).

=================================  ================================================
Figure                             Value
=================================  ================================================
Setup slack, func, ss              +1.321 ns (TNS 0)
Hold slack, func, ff               +0.024 ns (TNS 0)
Setup slack, shift, ss             +3.118 ns (TNS 0)
Hold slack, shift, ff              +0.024 ns (TNS 0)
Setup slack, capture, ss           +3.118 ns (TNS 0)
Hold slack, capture, ff            +0.024 ns (TNS 0)
Clock latency, ss                  3.97 ns (mean at the top's registers)
Clock slew at the registers        128 ps
Cells (no fill or taps)            16,774
Cell area                          209,019 um2
Hold buffers                       366 cells, 2,539 um2 (1.2% of cell area)
Clock padding                      1,134 cells, 8,598 um2 (4.1% of cell area)
Utilization                        67.6% of the core, macros and taps included
Wire length                        1,467,093 um
Global route overflow              0
Router violations                  0
Antenna                            no violation
Power                              106.5 mW, of which 87.0 mW the SRAMs (estimate)
Static IR drop                     0.039%
DRC, LVS                           pass (partition and SRAMs as black boxes)
=================================  ================================================

Every check passes. The register reset's bound counts the port's input delay, which
after the tree starts at the mean register arrival, so each mode bounds it by its
port budget plus one period of its clock.

Sign-off's ``clock_skew_ns`` reads about 0.5 ns. It is the largest setup skew between
joined registers, with the 5% derates on about 4 ns of insertion, the uncertainty and
the reconvergence credit, and not the spread of the arrivals, which the flat clock
report gives.

The router reports one spacing marker on met2 where the wire of ``u_chain2``'s
``overflow`` output enters its pin, against the partition's abstract. The DRC run on
the merged GDS, which holds the partition's real layout, passes.

Saturating-counter ECO
----------------------

Release 1.2's counters stop at all ones. The change is made by
``flow/gdr_top/saturate.tcl`` on the routed and filled top above, as the run record
*Saturating counters as an ECO on the released top* derives. It finds the counter,
increment and clear registers by their RTL names and adds, for each sector, an AND
tree that sees the event count at all ones and holds its increment off, an AND
tree over bits 31:2 of the overflow count with the carry of its low bits and the
clear, and an OR into each D pin of the overflow count, which loads all ones when
the sum would carry out. Buffers at most 400 um apart carry the increments' new
branches from their flops to the counters. Each gate goes into the run of fill
cells nearest its anchor, with a site kept free beside the cells that placement
pads for npc.2, and only the fill cells under it are taken out. The increment's
loads are found through the buffers and inverters that repair added, so the scan
path keeps its own. The touched nets are then routed again incrementally, and the
rows are filled.

=================================  ================================================
Figure (``saturate-whole-1``)      Value
=================================  ================================================
Cells added, moved, removed        265, 0, 0
Nets rerouted                      692
Setup slack, func, ss              +0.814 ns (sector 3's overflow counter, bit 31)
Hold slack, func, ff               +0.025 ns
Setup slack, shift and capture     +3.116 ns
Hold slack, shift and capture      +0.024 ns
Cell area                          210,969 um2
Wire length                        1,484,985 um
Router violations                  0
DRC, LVS                           pass
=================================  ================================================

Output clear ECO
----------------

The kept-track outputs of releases 1.2, 1.6 and 1.8 clear at a clock edge
(run record *Kept-track outputs cleared at a clock edge*). The change is made
by ``flow/gdr_top/output_clear.tcl`` on each release's final top, after the
saturating-counter ECO in release 1.2 and after the metal-only change in
release 1.6. It walks back from the 76 kept-track output ports through logic
to the registers that drive them, and fails unless it finds the number that
the make rule states (76, or 152 in release 1.6) and each has a clear and no
preset. Each register's D pin gets an AND2 whose other input is the core reset
net that drove the clear, and the clear goes to the HI output of a ``conb_1``
shared by at most 12 flops within 40 um. The cells go into fill as the
saturating-counter ECO's do, with the tie cells' npc.2 site kept free on both
sides, and the changed nets are routed again incrementally. Release 1.6's top
is a database read from DEF, which holds no global connection rules, so the
stage ties the new cells' supply pins itself. Runs ``clear-layout-1``,
``clear-signoff-2`` and ``clear-signoff-3`` on run ``rc-10``'s builds give:

=================================  ============  ============  ============
Figure                             Release 1.2   Release 1.6   Release 1.8
=================================  ============  ============  ============
Registers gated, tie cells         76, 7         152, 18       76, 7
Cells added, moved (sign-off)      86, 0         171, 0        83, 0
Nets rerouted (sign-off)           186           287           180
Setup slack, func, ss (top)        +0.814 ns     +0.027 ns     +1.179 ns
Hold slack, func, ff (top)         +0.022 ns     +0.026 ns     +0.039 ns
Cell area                          211,484 um2   225,759 um2   243,749 um2
=================================  ============  ============  ============

Release 1.7: the deep-buffer top
--------------------------------

Release 1.7 (``make deep-signoff``) lays the top out again around the larger
SRAM, ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um), with
``flow/gdr_top/deep.tcl`` on top of the settings above and release 1.5's
partition. The floorplan script takes every size from the views, so the
arrangement is release 1.2's and only the sizes follow the larger SRAM.

Outline
~~~~~~~

The width is two SRAM columns, each an SRAM with a 60 um corridor on both
sides, the four partitions and their three channels: 2 x (60 + 683.1 + 60) +
4 x 383.64 + 3 x 24.84 = 3,215.86 um of core on the site grid, and 20.24 um of
margin on each side, 3,256.34 um in all. The height follows from the 1.5 to 1
aspect: 783 rows of 2.72 um, a core of 2,129.76 um and a die of 2,167.84 um
(1.502 to 1, 7,059,224 um2 against the goal of at most 7,200,000 um2).

===========================  ==============================  ===============
Region                       From the core's bottom edge     Height
===========================  ==============================  ===============
South strip                  0                               75.82 um
South SRAM row               75.82 um                        416.54 um
Band                         492.36 um                       486.84 um
Partitions                   979.20 um to the core's top     1,150.56 um
===========================  ==============================  ===============

The strip is 70 um, raised to put the row's top edges 0.8 um above a
multiple of 6.9 um. The band takes what the aspect leaves, 487 um against
release 1.2's 240 um, so the added height goes where release 1.2 had no
routing margin. The south row of four SRAMs with three 60 um channels spans
2,912.4 um and leaves 151.7 um of core at each end.

Corridors
~~~~~~~~~

The larger SRAM puts ``clk0`` and seven write address bits, ``csb0`` and
``web0`` on its west edge, the write data, mask and four address bits on its
south edge, five read address bits and ``csb1`` on its east edge, and the read
data, ``clk1`` and two read address bits on its north edge. Each SRAM uses 84
signal pins. In a column (MX or R180) the write data faces north and the read
data south, so the gap between the stacked pair carries 70 wires (the upper
SRAM's read data and the lower's write data) and the corridor at the core's
top 36. All of them, and the 28 pins on the pair's sides, reach the band
through the two side corridors: 134 wires, or 67 a corridor when they split
evenly. At the usable vertical tracks of met2 (0.46 um pitch, 30% held back)
and met4 (0.92 um, 10%), 2.5 tracks a um, that needs 27 um of each 60 um
corridor, which leaves room for the met4 supply straps and the clock taps'
repeaters. In the south row the mirrored SRAM of each pair faces both read
address edges (12 wires) into the channel between them, the write address
edges into the outer channels (8 wires each), the write data into the strip
and the read data into the band, as in release 1.2.

Pins
~~~~

The fitter 0 group (66 pins) and the output group (77 pins) are 182 and 210 um
long at 2.76 um, more than the 151.7 um at the row's ends, so release 1.2's
rule, which centres them there, would put the last output pins 9 um outside
the die. With ``south_pin_margin`` set, the two end groups start 50 um inside
the die's corners and run under the outer SRAMs over the south strip; the
middle groups keep release 1.2's places. ``make deep-check-floorplan`` holds
every signal pin at least that margin from the die's corners, and ``make
deep-pin-check-bad`` moves ``out_ready`` to 20 um from the east edge and must
fail.

Merger
~~~~~~

The corner beside the row is 121.7 um wide. Only the output register and its
clock gate stay in it, in a region at its top, 120 um below the band, and the
arbitration's registers sit at the band's east end (``merger_output_height``,
``merger_arbitration_size``). With the output register in the strip under the
output pins, the path from sector 0's FIFO fill count to the output register
was 4 ns of wire and missed by 0.12 ns at global route (run ``deep-2``); at
the corner's top it has +0.59 ns there with ideal clocks (run ``deep-3``).

Clock tree
~~~~~~~~~~

Each SRAM clock pin has a tap of its own, 6 um outside the SRAM's edge at the
pin, fed through repeaters every 400 um along its corridor from the trunk,
since ``clk0`` of a column SRAM lies up to 1,300 um from the band. Four trunk
drivers, each a tenth of the way into its stretch, and twelve leaves cover the
3,216 um band. Timing repair at the tree stage reads the trial global route
that the balance reads. The flat figures are in the clock report of release
1.7 and the run record *Release 1.7: the deep-buffer derivative*.

Spares
~~~~~~

Release 1.5's spare plan applies (``flow/gdr_top/spare_plan.tcl``), with two
more clusters among the read data registers at the west edge, and each
cluster's flops join the shortest top chain segment within 400 um, so that the
eight chains stay within 2% of each other.

Results
~~~~~~~

Run ``rc-8`` (commit d87ed4f, a fresh clone) signed release 1.7's top off:
SIGNOFF PASS with 31 checks, setup +0.157 ns at ss and hold +0.061 ns at ff,
no overflow at global route, no router violation, DRC and LVS clean, and a
static drop of 0.057%. Flat timing across both levels passes in every mode
(func +0.107 / +0.061 ns), and the flat clock has 5.151 ns of insertion and
0.388 ns of skew at ss. The figures and the runs that led to them are in the
run record *Release 1.7: the deep-buffer derivative*.

.. figure:: images/gdr_top_deep.png
   :width: 480

   The routed top of release 1.7, run ``deep-11`` (823c0ce with the ECO fix of
   d87ed4f; final DEF 22b7cf44, which run ``rc-8`` rebuilt at d87ed4f), drawn
   by ``make deep-picture``, spare clusters in yellow.

Release 1.8: the deep-buffer top laid out again
-----------------------------------------------

Release 1.8 (``make deep-r2-signoff``) is release 1.7's function, sources,
partition, outline, pins, trunk and spare plan, laid out again with
``flow/gdr_top/deep_r2.tcl`` on top of release 1.7's settings. It drops into
release 1.7's place in the chip.

Port budgets at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC counts every core-clock port budget from the register nearest the
mean clock arrival, which its helper picks among the registers that any
loaded scene clocks. In release 1.7's tree stage, shift was loaded first, and
capture's budgets then counted from a spare flop that only shift clocks
(``spare_15_flop_0``). Capture's ports were timed from the ideal clock edge,
and hold repair padded each fitter input by about the whole insertion at ff.
The tree stage and the ECO round now read capture's constraints before
shift's, and ``check_port_references`` stops the stage where a mode's budgets
count from no register or from one that the mode's clock does not reach
(``make deep-r2-port-reference-bad`` shows both failures). The tree stage
writes the hold slack that its repair sees into ``reports/cts_hold_view.tsv``,
which the hold account reads.

Scan chains
~~~~~~~~~~~

The chains are dealt again on the first placement and stitched again on the
final placement, after the spares: the flops after each chain's start (the
partition's scan output, or chain 0's register-clock run and lockup latch) go
from west to east into eight slices of equal length, each chain takes the
slice that suits its start and port best, and each slice is ordered nearest
next and then shortened by reversing segments. Synchronizer pairs and each
spare cluster's flops stay together. The placement thus sees no tail link of
a nearest-next order, which pulled a FIFO register 840 um from its gate in
release 1.7. The cap on a link between two flops, 1,000 um, is the one link
that a chain can't avoid: from the band up a stacked SRAM column to the read
data registers at its top, two SRAMs of 416.54 um and the 60 um corridor
between them (893 um), with 100 um for the offset along the band.

Insertion budget
~~~~~~~~~~~~~~~~

The plan's targets at ss are 4.5 ns of insertion and 0.4 ns of skew. The
partition path sets the floor, since the partition's own tree is frozen. The
table gives release 1.7's stage delays at ss (run ``rc-8``), the budget that
release 1.8 was laid out to, written before its run, and release 1.8's stage
delays from its flat clock report on sign-off's extraction (run ``deep-r2-1``,
repeated by ``rc-9``). Each row follows its group's latest path, so release
1.8's top flops show an input register of sector 3 in the south strip, whose
leaf tree runs down the SRAM column, where release 1.7's latest was a gated
FIFO register. Every sink group is padded up to the partitions' arrival.

=======================  ===============  ================  ===========  ================
Sink group, latest path  Stage            Release 1.7 (ns)  Budget (ns)  Release 1.8 (ns)
=======================  ===============  ================  ===========  ================
Partitions               root             0.649             0.65         0.627
                         trunk            0.877             0.88         0.969
                         padding          1.539             0.35         0.508
                         tap              0.221             0.22         0.227
                         partition tree   1.805             1.81         1.806
                         total            5.092             3.91         4.138
Top flops                root, trunk      1.654             1.65         1.547
                         padding          2.127             0.80         0.243
                         tap              0.243             0.24         0.465
                         leaf tree        0.702             0.70         1.900
                         gate             0.425             0.43         none
                         total            5.151             3.82         4.155
Register clock flops     root, trunk      1.474             1.50         1.405
                         padding          2.037             0.40         1.308
                         tap              0.258             0.26         0.262
                         register branch  0.984             1.00         0.873
                         leaf tree        0.295             0.30         0.227
                         total            5.048             3.46         4.075
SRAM clk0                root, trunk      2.757             2.76         2.099
                         padding          1.837             0.80         1.578
                         tap, leaf        0.446             0.45         0.428
                         total            5.040             4.01         4.105
=======================  ===============  ================  ===========  ================

The budget puts every group within 0.45 ns of 3.91 ns, so a trim to the
partitions' arrival would leave the insertion near 4.0 ns and the skew under
the 0.4 ns target. A gated branch that comes out later than the partitions
sets the padding of every other group, as release 1.7's FIFO branch did
(5.345 ns at the tree stage). In release 1.8 the FIFO gates' branches still
came out 0.6 to 0.8 ns behind the other gates at the tree stage (4.48 ns
against 3.6 to 3.7 ns), since an entry's 65 flops spread over up to 258 um,
and set the taps' target at 4.398 ns. The partitions then arrive at 4.138 ns
rather than 3.91 ns, every group is padded to them, and the insertion is
4.155 ns with 0.322 ns of skew: the plan's targets are met, the budget's
3.9 ns is not.

Gated registers
~~~~~~~~~~~~~~~

``make deep-r2-checks`` holds each gated register within a distance of its
gate (``check_gate_distance.py``, Manhattan between cell centres). A register
lies within one leaf span (100 um) of its leaf buffer, and the gate sits in
the middle of its leaves, within another span of each, so an ordinary gate
reaches its registers within 200 um. At ss, ``sdlclkp_4`` drives about 3.3
kOhm, and the clock wire on met3 and met4 has 0.19 fF a um with the max
rules, so each um of wire on the gate's output adds about 0.62 ps, and the
balance tolerance of 0.08 ns allows about 128 um more. That gives 330 um,
raised to 350 um at the top because the spare gates' leaves span 300 um. In
the partition a stage gate sits in the middle of its stage box, half the
partition's 384 um width from its edge, so its limit is 192 + 128 = 320 um.

Results
~~~~~~~

Run ``deep-r2-1`` laid release 1.8's top out and signed it off, and run
``rc-9`` repeated it from a fresh clone. The placed top has no overflow at
global route; the tree stage inserted 471 hold buffers (2,371 in release
1.7), and the ECO round found nothing to mend. The top's cells take 243,245
um2 with spares, its hold buffers 2,972 um2, and the flat clock has 4.155 ns
of insertion and 0.322 ns of skew at ss. The figures and the runs that led to
them are in the run record *Release 1.8: the deep-buffer derivative laid out
again*.

.. figure:: images/gdr_top_deep_r2.png
   :width: 480

   The routed top of release 1.8, run ``deep-r2-1`` (final DEF 4f0aee0a),
   drawn by ``make deep-r2-picture``, spare clusters in yellow.
