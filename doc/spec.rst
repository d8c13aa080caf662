Gustine-DR specification
========================

Gustine-DR removes duplicate tracks from four sectors of the Level-1 track
trigger. Each sector's fitter streams 64-bit track words into the block. The
top stores each sector's words in an event buffer of two SRAMs and replays
them into that sector's copy of the chain partition, a systolic array that
keeps one track per stage and drops tracks that share enough stubs with a
kept track. At the end of an event the kept tracks drain through an
eight-entry FIFO per sector into a round-robin merger and leave on one
valid/ready stream with a sector tag and an event number. An AXI4-Lite slave
holds the threshold, the sector enables and the counters.

The process is sky130 with the sky130hd cells, and the core clock is 75 MHz.
What you see at the ports and registers is given in *Gustine-DR interface*.
This document gives the design behind it: units, timing, memories,
floorplan, clocking, power and budgets.

Levels
------

=====================  =============================================================
Item                   Name
=====================  =============================================================
Top level              ``gdr_top``
Partition              ``gdr_chain``, hardened once and placed four times
Partition instances    ``u_chain0`` to ``u_chain3``, one per sector
Sector paths           ``u_sector0`` to ``u_sector3`` (``gdr_sector``)
Modes                  ``func``, ``shift`` and ``capture``
Memory                 ``sky130_sram_1kbyte_1rw1r_32x256_8``, two per sector
=====================  =============================================================

The chain depth D is the package constant ``CHAIN_DEPTH``. It was set once,
within 24 to 40, from the first synthesis, so that a partition comes nearest
16,000 cells. A stage synthesizes to about 290 cells (9,313 cells at 32
stages), so 16,000 cells would need about 55 stages, and the largest allowed
depth, D = 40, is the nearest. No parameter overrides it at instantiation.

Data flow
---------

**Sector input.** An input register samples the fitter port every cycle.
The end-of-event rules, admission, truncation and the resynchronization after
a core reset are those of *Gustine-DR interface*, section "Fitter streams".
The sector also keeps the event number and raises the per-cycle event and
overflow increments for the counters.

**Event buffer.** Two macros side by side give 256 entries of 64 bits. Port 0
writes and port 1 reads, and a word is read no earlier than the cycle after
it was written, so the two ports never meet on one address. Each buffered
event's last address and event number are kept in a queue of four entries.

**Replay.** The replay reads each word one cycle after it is written while
the chain is free, so an event streams through as it arrives. It sends the
end-of-event as a slot of its own, with ``in_valid`` low, in the cycle after
the event's last word, and holds the next event until D + 1 unstalled cycles
after that end-of-event entered the chain. It copies the threshold when an
event's first word enters the replay register. It keeps a copy of the
partition's registered stall, stops while the chain is frozen, and keeps the
read data that is still in flight in a two-entry skid register.

**Chain.** Stage i holds an input slot and one kept track. In each cycle the
stage compares its slot with its kept track. A duplicate is resolved in that
cycle and the slot leaves the stage empty. A track that matched nothing is
taken by the stage if it is empty, and otherwise passes on. This
compare-and-replace is a one-cycle loop, because the next track must see the
updated kept track. The occupied stages are always a prefix of the chain.
When the end-of-event leaves stage i, the stage enters drain mode. In the
first cycle its slot is empty it emits its own kept track and clears it. The
kept tracks then follow the end-of-event as one unbroken train in stage
order. A stage sets ``last`` on the track it emits when the next stage holds
none. Because the end-of-event comes one slot behind the last track, every
take has landed before an upstream stage decides ``last``. A valid track
that leaves the last stage found no free stage and raises ``overflow``.

**Drain FIFO and merger.** Each sector has an eight-entry
first-word-fall-through FIFO, written straight from the partition's output
register. It raises ``stall`` to its partition by the rule given in
*Gustine-DR interface*, section Output stream. The merger serves non-empty
FIFOs one word at a time in round-robin order into the output register.

**Registers and counters.** The AXI4-Lite slave runs on ``reg_clk``. The
counters count in the core domain and are read directly, because ``reg_clk``
is derived from ``core_clk`` and synchronous with it. From release 1.2 the
event and overflow counters stop at all ones instead of wrapping. The change
was made as an ECO on the routed top of release 1.1 (run record *Saturating
counters as an ECO on the released top*).

Partition boundary
------------------

==========================  ====  ===========================================================
Port                        Dir   Function
==========================  ====  ===========================================================
``clk``                     in    Core clock
``rst_n``                   in    Core reset, synchronized at the top
``in_data[63:0]``           in    Replayed track word
``in_valid``, ``in_eoe``    in    Slot valid, end-of-event (always alone, ``in_valid`` low)
``threshold[2:0]``          in    Threshold of the current event, stable during it
``stall``                   in    Freezes the chain, registered inside
``kept_data[63:0]``         out   Drained kept track
``kept_valid``              out   One cycle per kept track
``kept_last``               out   Last kept track of the event
``overflow``                out   One-cycle pulse per lost track
``scan_en``                 in    Scan enable, to every scan flop and clock gate
``scan_in[1:0]``            in    Scan chain inputs
``scan_out[1:0]``           out   Scan chain outputs
==========================  ====  ===========================================================

Every data input enters a boundary register and every output leaves one, so
each top-to-partition data path runs flop to flop. Stage 0's slot is the
input boundary register. ``stall`` is registered as ``stall_q``, and a cycle
with ``stall_q`` high is frozen: no chain state changes at its closing edge,
the input is not taken, and the output register loads no valid word. So a
stall raised by the top after edge s freezes edge s + 2 onward, and the top
still receives what the output register loads at edges s and s + 1. The FIFO
allows for those two words and the one already on the wires.

``rst_n`` and ``scan_en`` are the exceptions. They go through buffer trees
straight to their loads, because a register would delay the reset and would
put the partition's capture one edge behind the top's. In the 100 MHz grade
the top drives each partition's ``rst_n`` from a register of its own, so the
partition's reset follows the top's by one core cycle, while ``scan_en``
stays unregistered.

Latency and throughput
----------------------

Counting from the clock edge that samples the last word of an event, with
the chain idle and no contention:

=======  =============================================================
Edge     Where the data is
=======  =============================================================
0        Sector input register
1        Written to the buffer
2        Read address applied, read data after the falling edge
3        Replay register at the top
4 + i    Last track in the slot of stage i, i = 0 to D - 1
5 + D    End-of-event in the partition output register
6 + D    First kept track in the partition output register
7 + D    Drain FIFO
8 + D    Output register, ``out_valid`` at the pins
=======  =============================================================

The latency is D + 8 cycles against the limit of D + 10. The next event's
first word enters the chain exactly D + 1 cycles after the previous
end-of-event, so a 128-word event occupies its chain for 128 + 1 + D = 169
cycles plus stalls. With all four sectors in step and 16 kept tracks each,
the merger needs 64 cycles and each chain stalls for about 45, so an event
takes about 214 cycles of the 225-cycle slot in that worst alignment. The
workload run of the testbench measures the figure at every landing (174.6
cycles in run ``rc-4``).

Memories
--------

Each sector uses two ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um),
bits 31:0 in ``u_low`` and bits 63:32 in ``u_high`` of the event RAM wrapper,
with shared address and control. Both ports are clocked by ``core_clk``.

==========  ===================================================================
Edge (R0)   Pins
==========  ===================================================================
South       ``din0``, ``wmask0``, ``addr0[0]``, ``clk0``, ``addr1[7:4]``, ``dout0``
West        ``addr0[7:1]``, ``csb0``, ``web0``
East        ``addr1[3:1]``, ``csb1``
North       ``dout1``, ``addr1[0]``, ``clk1``
==========  ===================================================================

The macro blocks met1 to met4 over its whole area, and met5 runs east and
west, so no top wire crosses a macro north to south. Read data launches after
the falling edge, so the read register at the macro edge has half a period,
less the macro's clock-to-output, the uncertainty and a 10% derate. The data
pins allow 27.6 fF, so the read register or a buffer sits at the macro edge.
The kit gives only a typical Liberty view of the macro, so every figure that
rests on it is an estimate. Its 0.04 ns slew limit on address and mask pins
is met by no cell. It is listed as a macro pin limit in the sign-off
configuration, and the flow uses a run-time copy of the view without it.
Macros are placed R0, MX, MY or R180 and never rotated, which keeps their
met4 pins reachable along met4's own direction.

Clocks and resets
-----------------

``reg_clk`` is a gated branch of the core tree. A toggle flop in the core
domain enables a ``sky130_fd_sc_hd__sdlclkp`` gate on every other cycle, and
``test_mode`` on the gate's test enable opens it fully, which bypasses the
divider in shift. ``reg_clk`` is created on the gate's output with edges 1, 2
and 5 of ``core_clk``, and ``reg_clk_out`` is buffered from the same point to
its west-edge pin. The register flops are ordinary leaves of the balanced
tree, and the gate's latch keeps every change of its enable away from the
clock's high phase.

The core reset is synchronized on ``core_clk`` for assertion and release, so
every core flop, the toggle flop included, changes only at a clock edge and
the register clock is never cut short. A core reset clears the toggle flop,
so the register clock stops after a full cycle, and the register values
survive.

The register reset sets a pending flag at once. A two-flop chain on
``reg_clk`` turns the flag into the register domain's reset, which therefore
asserts and releases at ``reg_clk`` edges. The flag clears only after that
reset has been applied, so a register reset given while the register clock
is stopped takes effect when it restarts. The raw reset only masks the AXI
ready and valid outputs, so no transfer is accepted in reset, and no
register value ever changes at the moment the reset input falls. The
minimum lengths and what each reset does alone are given in *Gustine-DR
interface*, section "Resets".

The register reset clears THRESHOLD, SECTOR_ENABLE and the counter clear
through their flops' clear and preset pins, and core flops take the new
values at the next core edge. The timer leaves clear and preset arcs out
unless told, so the functional constraints' part ``clear_arcs.sdc`` turns
them on for the flops that the register reset reaches, and these paths get
setup and hold like any other. SECTOR_ENABLE's preset
has no setup check into the core domain, because the register reset that
sets it forces ``config_ready`` low from the same edge, and the sector input
ignores SECTOR_ENABLE while ``config_ready`` is low (a formal proof, ``make
formal-sector-enable``).

The core reset's assertion crosses the die through a reset tree sized for
recovery at the next edge, so the values that it clears reach some registers
several nanoseconds after that edge. Most of its clear arcs stay out of
timing, because every register that takes such a value at that edge is held
cleared by the core reset itself, or holds data (a FIFO or skid entry, a
pipeline word, an SRAM write) whose valid flag, pointer or count the reset
clears and which is written again before it is read. A clock gate whose
enable changes then clocks only such registers. The receiver of the
kept-track stream keeps running through a core reset, so in releases 1.2, 1.6
and 1.8 the registers behind the kept-track outputs have no asynchronous
clear. They take 0 through their D pins at the first edge at which the
synchronized reset is low, and their clock gates are open in reset. These are
the output register and ``out_valid``, and in release 1.6 the output stage's
two entries, read slot and ``out_valid``. The functional constraints' part
``core_reset_arcs.sdc`` times the clear arcs of every
register behind those outputs, of which none is left, and of the register
clock's divide flop, whose clear must close the register clock gate before
the next edge so that no register flop takes a value that the core reset is
clearing. Flat timing reports the core reset's worst path to the outputs and
to those D pins. Releases 1.3, 1.4, 1.5 and 1.7, which are not handed off,
keep the asynchronous clear on their outputs, and their constraints leave it
untimed.

Clock gates and scan
--------------------

Registers that hold values are gated with ``sky130_fd_sc_hd__sdlclkp`` behind
a wrapper, with ``scan_en`` on the test enable. In the chain each stage gates
its kept track and its slot, and ``stall_q`` gates them all. Every flop is a
scan flop, swapped in after the floorplan. The partition has two chains and
the top eight. Chains 2K and 2K + 1 enter partition K's two chains straight
from their scan inputs, as the RTL wires them, and then pass through a top
segment to their scan outputs, so that all eight are about equal in length.
The partition's scan inputs thus keep their RTL drivers, which the
equivalence check compares. The chains
are stitched by location after the first global placement.

Floorplan
---------

The outline figures below are derived from the chain depth, D = 40.

Partition
~~~~~~~~~

The partition is 1 wide to 3 tall at 50% utilization, routed on met1 to
met4, with met4 supply stripes as its power pins. The floorplan script sizes
it from the synthesized cell area (161,969 um2 at D = 40), the area that the
scan swap adds (33,976 um2) and a 10% margin for clock, port and repair
buffers (16,197 um2), 212,142 um2 in all. At 50% that gives a die of
383.64 x 1,150.56 um (a core of 372.60 x 1,139.68 um). The routed partition
holds 205,277 um2 of cells, 50.0% of its core. All signal and clock pins
are on the south edge. The chain is folded in a U: stages 0 to D/2 - 1 run
north in the west half and the rest return south in the east half. The input
bus sits at the west end of the south edge, the output bus at the east end,
and the clock pin in the middle.

Top
~~~

The top is about 1.5 wide to 1 tall, routed on met1 to met5.

==========================  ===========================================================
Region                      Contents
==========================  ===========================================================
South strip, about 70 um    Pins, sector input registers, write control
South macro row             Sector 1 and sector 2 pairs, 60 um between macros
Band, about 200 um          Replay registers, drain FIFOs, clock trunk, registers and
                            counters at the west end
North, west column          Sector 0 pair, stacked, with a 60 um corridor on each side
North, middle               ``u_chain0`` to ``u_chain3`` from west to east, 25 um
                            channels, pins facing the band
North, east column          Sector 3 pair, stacked, with a 60 um corridor on each side
South-east corner           Merger and output register, beside the output pins
==========================  ===========================================================

The width is the two columns with their corridors, 2 x (60 + 479.78 + 60) um,
the four partitions and three channels, 4 x 383.64 + 3 x 25 um, and the die
margins, which gives a die of 2,849.70 um (a core of 2,809.22 um). The height
is the width over 1.5, snapped to whole rows: 1,898.56 um (core 1,860.48 um).
From the south, the core holds a strip of 74.16 um, the macro row, a band of
238.26 um and the partitions, which sit flush with the top of the core. The
band's height is the free figure that brings the outline to 1.5 to 1. Every
SRAM's top edge sits 0.8 um above a multiple of 6.9 um, which lets the router
reach its pins on met4. Each column's corridors carry the upper macro's pins and
the lower macro's far-side bus, about 120 wires, which at the usable vertical
track density of met2 and met4 needs about 46 um, so 60 um leaves a quarter
spare. Nothing crosses a partition or the channels between them. The placer
is kept out of the channels between macros by soft blockages.

Pins
~~~~

The south edge holds, from west to east, ``fit0`` to ``fit3`` and then the
output stream, each bus with bit 0 westmost, followed by its valid,
end-of-event or control bits. The AXI4-Lite ports, clock, resets, the
forwarded clock and the test ports are on the west edge. The order is kept
in one generated file, ``doc/pin_order.csv``, which is handed to
integration.

Power
-----

The top has met4 and met5 stripes, with met5 crossing the partitions and the
macros and joining their met4 pins in macro grids. The 3% static drop limit
is shared as 2.0% for the top and 1.0% for the partition, with 5 mW for each
SRAM, because the drops of the two levels add.

Clock tree
----------

The clock pin is on the west edge at the height of the band. Every sink sits
behind as few cells as the floorplan allows, because at ss each clock buffer
costs 0.3 to 0.6 ns and the insertion sets the OCV penalty on every path
between the top and the partitions.

*Top.* A root buffer at the pin drives one net along the band's middle line
to two drivers, each of which drives its half of the band. Eight leaves
across the band each have a tap for their registers and SRAM clock pins, a
tap for their clock gates and, at the west end, a tap for the register clock
gate. Each partition's tap sits at its clock pin. The tree builder makes the
trees below the register taps. Every gate that clocks only registers is sized
to ``sdlclkp_4``, placed between its leaves, and drives leaves of at most 32
registers. The register clock gate drives its five register gates, the branch
of its own registers and the forwarded clock's port buffer directly.

*Partition.* A root buffer at the south-edge pin drives one net up the
fold's middle. A buffer on it clocks each of ten bands of stages, and every
register then sits behind a gate and one leaf buffer, or, if it is free
running, behind a delay buffer and one leaf buffer. The bands reach the spine
within a few picoseconds of each other, so they need no balancing.

*Balance.* Delay cells then bring the branches behind the register clock
gate, the gates of each leaf and all taps to one arrival, with the
partitions' taps early by the partition's own insertion from its timing view.
After detailed routing the flow extracts the wires at ss, lists every early
end of the tree, and adds short buffers in front of it. The forwarded clock
is then checked in shift at ff in a session of its own, against the later of
the top's and the partitions' mean register arrival, and gets the short
buffers that its hold needs.

Insertion is at most 6.0 ns from ``clk`` to any flop or macro clock pin,
with 4.5 ns as the target. Flat skew is at most 0.7 ns, with 0.4 ns as the
target at each corner. The measured figures are in the flat clock report.

Budgets
-------

The partition's port budgets were derived from the first flat timing of both
routed levels, as the run record *Partition port budgets revised from flat
timing* shows. The stream ports' registers sit at the partition pins on both
sides, so they use less than 2 ns of the period outside.

====================  ==============================================================
Item                  First budget
====================  ==============================================================
Partition inputs      First 50% of the period outside the partition, min 0 ns,
                      from the mean clock arrival. Revised once from flat timing to
                      25% (3.333 ns) with a minimum of -0.1 ns for the stream and
                      scan inputs, and 6.0 ns for ``rst_n``
Partition outputs     First 50% of the period outside the partition, min 0 ns.
                      Revised once from flat timing to 25% for ``kept_data`` and the
                      scan outputs, and 40% (5.333 ns) for ``kept_valid``,
                      ``kept_last`` and ``overflow``
Macro read data       Half a period less clock-to-output, uncertainty and 10% derate
Hold buffers          Under 8% of standard-cell area, flat
Cells                 Planned at D = 40: about 11,700 synthesized cells a partition
                      and 9,100 at the top, 56,000 in all. The requirements'
                      estimates (16,000, 10,000 and 74,000) would need about 55
                      stages, past the allowed range, which ends at 40
====================  ==============================================================

Cell counts
~~~~~~~~~~~

The table gives each level's placed cells by kind, from run ``rc-4`` (commit
1fb1f00) on release 1.2's top, which ``make cell-kinds`` counts from the routed
databases by tracing the clock network and comparing with the synthesized netlist
(*Gustine-DR cell counts*). Fill cells are left out. The flat column counts the top
once and the partition four times. The ECO's 265 cells are counted as rebuilt logic
(236) and repair buffers (29), because the synthesized netlist does not hold them.

===============================  =========  =======  =======
Kind                             gdr_chain  gdr_top  Flat
===============================  =========  =======  =======
Logic from synthesis             11,470     8,855    54,735
Logic rebuilt by timing repair   184        349      1,085
Scan (lockup latch)              0          1        1
Clock tree buffers               203        689      1,501
Clock gates                      81         91       415
Clock padding                    0          1,134    1,134
Hold buffers                     69         366      642
Repair and port buffers          676        5,488    8,192
Tie cells                        0          39       39
Tap cells                        5,473      24,800   46,692
Antenna diodes                   0          27       27
SRAMs                            0          8        8
Total                            18,156     41,851   114,471
===============================  =========  =======  =======

Without taps, the four partitions and the top hold about 67,800 cells, against the
requirements' estimate of 74,000. Scan flops are counted as logic, since the scan
step swaps each flop for its scan twin. The top's 24,800 tap cells follow from its
5.2 mm2 core at one tap each 14 um of row.

Targets
-------

=====================================  ======================================
Target                                 Value
=====================================  ======================================
Core clock                             75 MHz at ss, 1.60 V, 100 C with OCV
Setup and hold uncertainty             0.4 ns and 50 ps
Register clock                         37.5 MHz, divided, synchronous
Scan shift                             25 MHz on ``clk``, divider bypassed
Stuck-at capture                       25 MHz on ``clk``, divider bypassed
Fitter input delay                     5.3 ns
Kept-track output delay                6.7 ns
AXI4-Lite delay                        12 ns each way on ``reg_clk_out``
Clock insertion                        At most 6.0 ns
Flat clock skew                        At most 0.7 ns
Hold buffers                           Under 8% of standard-cell area, flat
Static IR drop                         At most 3% per rail (2% top, 1% partition)
Latency, last word to first kept       At most D + 10 cycles
Event period per sector                At most 225 cycles
=====================================  ======================================

100 MHz grade
-------------

Release 1.3 is a grade of the same block with the core clock at 100 MHz
(10.0 ns) and the register clock at 50 MHz (20.0 ns). Its ports, pin order,
outline, partition, chain depth, modes and registers are those of release
1.2, and so are the latency and throughput above. Its targets are those
above but for the two clocks and 6.7 mW for each SRAM in the IR estimate,
the 5 mW scaled with the access rate. The fitter, output and AXI4-Lite
budgets in ns do not change, because the neighbours' delays do not shrink
with this block's clock. The test ports and ``rst_n`` keep 40% of the
period (4.0 ns), and the resets' bounds follow the period: 10 ns from
``rst_n`` and 32 ns from ``s_axi_aresetn``.

The grade's RTL is release 1.2's with the patches in ``grades/100``, which
change the units below. Each patch names the path that called for it.

===========================  ================================================
Unit                         Change in the grade
===========================  ================================================
Drain FIFO                   The head flag is a register, equal to a fill
                             above 0, so the merger's search starts from
                             registers
Merger                       The round-robin search keeps a mask of the
                             sectors after the one served. The lowest
                             waiting sector in the mask wins, or the lowest
                             of all when the mask holds none, which is the
                             same order. The one-hot grant selects the word
                             and drives ``pop``
Output stage                 A two-entry FIFO between the merger and the
                             pins, whose ready to the merger is a register.
                             ``out_ready`` moves only its read slot, count
                             and ``out_valid``. A word that the merger loads
                             into an empty stage is on the pins after that
                             edge
Counters                     The event counter's gate opens on every event,
                             and a full counter holds by the test in front of
                             its flops
Clocks and resets            Each partition takes its reset from a register
                             of its own, loaded from the core reset
                             synchronizer's output, so the partitions enter
                             and leave reset one core cycle after the top
Event buffer, replay, FIFO   Pointers and counts form their next values from
                             registers, and the late enable only selects
===========================  ================================================

With ``out_ready`` low the merger can load one word more than release 1.2,
into the output stage's second entry, so it chooses the next sector up to
one transfer before that word reaches the pins. The order of each sector's
words and the round-robin rule, which the merger's loads follow, do not
change, but under backpressure the order between sectors at the pins, and
which events the admission rule drops, can differ from release 1.2's for the
same traffic (see *Gustine-DR interface*, section Output stream).

The floorplan keeps the merger's region in the bottom 120 um of the
south-east corner, beside the output pins, with the output stage and the
output stream's port buffers in it, so that the arbitration sits above it
between the drain FIFOs and the pins.

Release 1.4
~~~~~~~~~~~

Release 1.4 is the 100 MHz grade with its power and area recovered. It keeps
release 1.3's function, ports, pins, pin order, outline, partition, chain
depth, modes, registers, latency and targets, and adds two of its own: the
standard-cell power of the whole block on the workload (the top's cells and
four partitions, the SRAMs apart) at least 10% below release 1.3's, and the
top's standard-cell area at least 10% below release 1.3's. Its RTL is release
1.3's with the patches in ``grades/100_lp``.

===========================  ================================================
Unit                         Change in release 1.4
===========================  ================================================
Sector input                 The word register loads through a clock gate
                             enabled by ``fit_valid``, and the event number
                             through one enabled by a counted end-of-event
Replay                       The gap count loads through a clock gate that
                             opens while it loads or counts, and the
                             threshold copy through one that opens at an
                             event's first word
===========================  ================================================

Every gate has ``scan_en`` on its test enable, so the registers behind it
shift, and each register holds between its loads exactly as before. While the
fitter is idle the word register keeps the last valid word, which the event
buffer does not write again, since it writes valid words only.

The layout of release 1.4 differs from release 1.3's in these points, each
set in ``flow/gdr_top/low_power.tcl``:

* Each sector's input registers and fitter port buffers sit in the south
  strip above the sector's pins, so that the long wires to the event buffer
  carry the gated word register instead of the port.
* Each partition's reset register sits beside the partition's ``rst_n`` pin,
  and the merger's region holds the output stage's whole hierarchy, which
  synthesis keeps apart.
* The clock tree builder uses clkbuf_4 and clkbuf_8. The tree stage and the
  trim after routing bring the top's tree ends to the partitions' arrival,
  and the delay that lines a gated branch up with its leaf goes behind the
  gate, where it switches only while the gate is open.
* Decoupling cells fill free sites where the estimated supply drop is
  highest, away from the block pins, whose sites antenna repair needs.
* Placement pads every cell whose npc shapes can break npc.2 beside a
  neighbour (and2_0 and conb_1), as derived from the kit's cells.

Release 1.5
~~~~~~~~~~~

Release 1.5 is release 1.4 laid out again at both levels with spare cells, so
that a later change of function can be made in metal only. Its RTL, function,
ports, pins, pin order, outline, chain depth, modes, registers and targets are
release 1.4's. The partition is laid out again by its own stages with spares,
and the top by release 1.4's settings with spares, on that partition.

A cluster of spares is a fixed mix, from which one or two clusters build a
register with reset and enable, a 2:1 select and a 4-input function:

=================  ======  ===================================================
Cell               Count   Use
=================  ======  ===================================================
sdfrtp_1           2       A register with asynchronous reset, in the scan
                           chains
nand2_1, nor2_1    2 each  Small functions, a 4-input AND or OR in pairs
inv_1              2       Inversions, and a NAND2 or NOR2 into AND or OR
mux2_1             1       A 2:1 select, or a register's enable around a flop
a21oi_1            1       An AND-OR-invert, which merges a clear and a hold
buf_2, buf_6       1 each  A weak and a strong driver for a longer new net
conb_1             2       One ties the cluster's inputs, one is free for a
                           constant
diode_2            3       Antenna repair of the change's nets, since a new
                           diode would change the base layers
=================  ======  ===================================================

The spare flops have D tied low and their reset tied inactive. Up to four
clusters within 300 um share a spare clock gate (sdlclkp), at both levels,
whose enable comes through a buffer of its own
from ``scan_en``, with its test enable on ``scan_en`` too. The flops therefore
shift in test and draw no clock power in function, and a change opens the
gate by moving its enable from the buffer's short net to a cluster's high
tie. The gate hangs on a leaf of the tree like every other gate, and the tree
stage times it as open so that its branch is lined up with the others. The
spare flops join the scan chains in front of the nearest core-clock flop.
Other spares have their inputs on the cluster's low tie and their outputs
open, and keep dont_touch.

Clusters are placed by query after placement and legalized alone, while
every other cell keeps its place: one on a register near the centre of each
unit with 16 registers or more (each sector's input, event buffer, replay and
FIFO, the merger, each sector's counters and the registers), four more
around the counters and registers, where control changes land, and more on
the farthest register until every register lies within 140 um at the top
and 135 um in the partition. A cluster joins its anchor's region or stage
box, unless the region is under 20,000 um2 (at the top, the sector inputs'
and the partitions' reset registers' regions), and then stands beside it.
The routed layout must hold every register within 150 um of a cluster, and
eight free spare flops and forty free gates within 150 um of the counters
and registers (``make sp-spares``). Release 1.6's change is mapped onto the
placed spares before release 1.5 is signed off (``make mo-map``).

Two more layout steps run under release 1.5's settings. A net that keeps an
antenna violation through the repair's diode round gets a diode beside each
gate, in the gate's region. After the ECO round, the hold delay that the
round put between the register reset's mask gates and the AXI ready and
valid outputs is moved in front of the mask gates' inputs whose cone does not
reach ``s_axi_aresetn``, so that s_axi_aresetn's bound does not carry it.

Release 1.6
~~~~~~~~~~~

Release 1.6 is a metal-only ECO on release 1.5's routed top that changes the
function of one register. A read of COUNTER_CLEAR returns the overflow status
of the four sectors: bit K is 1 exactly when OVERFLOW_COUNT K is not zero,
and the other bits read 0. Writes to COUNTER_CLEAR, the counters and every
other register, port and timing are those of release 1.4. Releases up to 1.5
read 0 at COUNTER_CLEAR. The RTL is release 1.4's with the patches in
``eco/status``.

===========================  ================================================
Unit                         Change in release 1.6
===========================  ================================================
Counters                     Each sector has a status flop on the core clock,
                             reset by the core reset, cleared at the edge
                             where the sector's clear acts, and otherwise set
                             when the counter's load enable is high, which
                             past the reset and the clear means an overflow
                             increment. The output
                             ``overflow_status`` holds the four flops
Registers                    The read multiplexer returns
                             ``{28'd0, overflow_status}`` at COUNTER_CLEAR
Top                          ``overflow_status`` runs from the counters to
                             the registers
===========================  ================================================

The status flop follows its counter's clear and increment at every edge.
Since the count stops at all ones and never wraps, the flop equals
"OVERFLOW_COUNT K is not zero" in every reachable state. It runs on the core
clock and not behind the overflow counter's clock gate, because the change is
built from spare cells: scan flops with asynchronous reset, NAND2, NOR2, INV,
MUX2 and AOI21.

The status bit meets clears, increments, resets and reads as its counter does:

====================================================  ========================================================
Case                                                  Status bit
====================================================  ========================================================
Overflow increment while the count is 0               Rises at the edge where the count leaves 0
COUNTER_CLEAR and an increment at the clear's edge    The clear wins, so the bit is 0 after that edge. A later
                                                      increment sets it again
Increment of a counter at all ones                    The count stays at all ones and the bit stays 1. A clear
                                                      at the same edge gives 0
Core reset                                            0 while the core reset is in effect. An increment at an
                                                      edge in reset is lost. The register reset leaves the
                                                      bit as it is
Read of COUNTER_CLEAR and an increment at one edge    The read returns the bit from before the increment
Read of COUNTER_CLEAR and a clear                     A read accepted at the commit edge of the clear or
                                                      earlier returns the bit from before the clear, and a
                                                      later read returns the bit after it
====================================================  ========================================================

Release 1.7
-----------

Release 1.7 is a derivative of release 1.2 at 75 MHz for a chip whose
serializer can hold ``out_ready`` low for up to 500 cycles, at most once in
10,000 cycles. It doubles each sector's event buffer and keeps everything
else of release 1.2: the write and read rules of the buffer, the replay, the
chain, the FIFOs, the merger, every port, pin, register and register read
(CHAIN_DEPTH reads 40), and the saturating counters. The RTL is release
1.2's with the patches in ``derivatives/deep``.

Event buffer
~~~~~~~~~~~~

Each sector's buffer is two ``sky130_sram_2kbyte_1rw1r_32x512_8``
(683.1 x 416.54 um), bits 31:0 in ``u_low`` and bits 63:32 in ``u_high`` of
the event RAM wrapper, with shared address and control. The pair holds 512
entries of 64 bits, which is four full events of 128 tracks. The macro has
the ports of the 32x256 macro with a ninth address bit, and it also gives its
read data after the falling edge. The kit gives it a typical Liberty view
only.

Buffer addresses and the end-address entries are nine bits. The write
pointer, the replay's issue pointer and the free count are ten bits, so that
a full buffer and an empty one differ.

===========================  ================================================
Unit                         Change in release 1.7
===========================  ================================================
Package                      ``BUFFER_ADDR_WIDTH`` is 9 and
                             ``END_QUEUE_ENTRIES`` is 8
Event RAM                    Two 32x512 macros, nine-bit write and read
                             addresses
Event buffer                 Free count starting at 512, ten-bit write
                             pointer, nine-bit end-address entries, eight
                             queue entries
Replay                       Ten-bit issue pointer, nine-bit read address
                             and end-address compare
Sector                       The wider nets between these units
===========================  ================================================

The event number, the word count of an event and the replay's four-entry tag
queue do not depend on the buffer and keep their widths.

End-address queue
~~~~~~~~~~~~~~~~~

The queue of buffered events has 8 entries, against 4 in release 1.2. Four
full events must fit, and 8 entries keep release 1.2's two queue entries per
full event. In both releases the queue then holds as many events of 64
tracks as the buffer holds words, so events of 64 tracks still fill the
buffer before the queue is full, and only shorter events can find the queue
full first.

Admission
~~~~~~~~~

The rule is release 1.2's. An event is admitted at its first word only when
the sector is enabled, at least 128 of the 512 entries are free and the
queue has a free entry. Otherwise every word of it is dropped and counted as
overflow. Since an admitted event takes at most 128 entries, it always fits.

Lost tracks
~~~~~~~~~~~

A stalled output loses no kept track. It fills the drain FIFO, then holds the
chain, and the buffer takes the events that arrive after that, two full
events in release 1.2 and four in release 1.7. A track is lost, and counted
in OVERFLOW_COUNT, only in these cases:

=================================================  ===========================  ===========================
Case                                               Releases 1.2 to 1.6          Release 1.7
=================================================  ===========================  ===========================
Event refused for buffer space at its first word   Under 128 of 256 free        Under 128 of 512 free
Event refused for the queue at its first word      4 events queued              8 events queued
Event of a disabled sector or in a register reset  Every word                   Every word
Words after the 128th of an event                  Every word                   Every word
Words from a core reset to the next end-of-event   Every word                   Every word
Tracks that pass every stage of the chain          Every track                  Every track
=================================================  ===========================  ===========================

A core reset clears the buffered events together with the counters, as in
release 1.2, so their tracks are not counted. A register reset leaves the
buffer as it is.

Stall tolerance
~~~~~~~~~~~~~~~

At the workload every sector starts a 128-track event with 16 kept tracks in
each 225-cycle slot, and ``out_ready`` is high except in stalls. The stall
testbench holds ``out_ready`` low for 500 cycles at least 10,000 cycles
apart, at phases across the slot, and checks that no track is lost. It also
searches for the longest single stall that loses nothing at the worst phase.
That stall is 785 cycles at phases 207 to 210 of the slot (335 cycles in
release 1.2), and after it the buffers take 4,987 cycles to return to their
steady fill, since a backlog drains by the slot's 225 cycles less the 193
cycles in which the four sectors, in step, complete an event. A stall of 500
cycles therefore leaves the buffers drained well before the next one, 10,000
cycles later.

Release 1.8
-----------

Release 1.8 is release 1.7 laid out again. Its function, RTL, ports, pins,
pin order, outline, registers and partition are release 1.7's, and every
rule of section Release 1.7 holds for it. Only the top's layout differs: its
port budgets are timed at the clock tree stage as sign-off times them, its
scan chains are stitched again on the final placement, and its clock tree
reaches every sink in 4.155 ns at ss instead of 5.151 ns.
