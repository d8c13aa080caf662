Gustine-DR integration guide
============================

Gustine-DR is delivered as one hard block, ``gdr_top``, of 2,849.70 x 1,898.56 um
in sky130 with the sky130hd cells. It holds four copies of the hardened partition
``gdr_chain`` (``u_chain0`` to ``u_chain3``) and eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, runs at 75 MHz and is routed on met1
to met5. You place it in your chip as a block of its own. The port behaviour is
given in *Gustine-DR interface* and the design in *Gustine-DR specification*.

The block handed off is release 1.2: release 1.1's routed top with the
saturating-counter ECO (see *Gustine-DR specification*, section Units, and the
run record *Saturating counters as an ECO on the released top*) and then the
output clear ECO, which clears the kept-track outputs at a clock edge when the
core reset takes effect (*Gustine-DR interface*, section Core reset, and the
run record *Kept-track outputs cleared at a clock edge*). Both ECOs add cells
only, so pins, outline, clock tree and the place of every other cell are
those of release 1.1.

Figures that will change when the layout is rebuilt name the run they come from.
Most come from run ``rc-4`` at commit 1fb1f00, built from a clean checkout:
the whole sign-off runs ``chain-whole-6``, ``top-whole-6`` and
``saturate-whole-1`` and the project's checks after them, on the
saturating-counter ECO's top, before the output clear ECO added its 83 cells.
The README gives the figures of the top as handed off.

Hand-off files
--------------

``make handoff`` builds both levels and the ECOs where their sources have changed,
collects the files below into ``build/handoff/`` and checks them (see `How the
views were checked`_). ``make handoff-package`` and ``make check-views`` do the
last two steps alone on the layouts already built. Only releases 1.2, 1.6 and
1.8 are handed off, each with the output clear ECO.

==================================  ===============================================================
File                                Use
==================================  ===============================================================
``gds/gdr_top.gds``                 Layout of the block to merge into your chip's GDS. It holds the
                                    partitions' and the SRAMs' layouts, top cell ``gdr_top``, with
                                    ``prBoundary`` on 235/4
``gds/gdr_chain.gds``               Layout of the partition alone, for hierarchical checks
``lef/gdr_top.lef``                 Abstract for your floorplan and router: size, pins with antenna
                                    areas, and obstructions on met1 to met5
``lef/gdr_chain.lef``               Abstract of the partition, needed only to rebuild the block
``lib/gdr_top_<corner>.lib``        Timing model of the block in mode ``func`` at ss_100C_1v60,
                                    tt_025C_1v80 and ff_n40C_1v95
``lib/gdr_chain_<corner>.lib``      Timing model of the partition at the same corners
``netlist/gdr_top.v``               Final netlist of the block with its scan chains. It instantiates
                                    ``gdr_chain`` and the SRAM as cells
``netlist/gdr_chain.v``             Final netlist of the partition
``spef/<level>_<corner>.spef``      Parasitics of each level, extracted with the kit's rules (max
                                    at ss, nominal at tt, min at ff)
``sdc/<level>_<mode>.sdc``          Constraints of each level in modes ``func``, ``shift`` and
                                    ``capture``, written out from the final layout
``sdc/source/``                     The same constraints as the project keeps them, with
                                    ``gdr_top_common.sdc``, which every top mode sources, and
                                    ``clear_arcs.sdc`` and ``core_reset_arcs.sdc``, which mode
                                    ``func`` reads in that order after its own
``pin_order.csv``                   Edge and position of every pin bit
``MANIFEST``                        Size and sha256 of every file, and the commit that packaged them
==================================  ===============================================================

For static timing at the chip level, read ``gdr_top_<corner>.lib`` as the block's
cell. The models hold no input driver, so your own driver counts once. The delay
arcs of the models (clock to output, clock tree and combinational arcs) carry no
on-chip variation, so apply your own derates to them. Their setup and hold arcs
already hold the block's 5% derates. ``rst_n`` and ``s_axi_aresetn`` get a setup
arc against ``clk`` in the model, while the block's constraints bound them by
``set_max_delay`` from the pin. For a flat timing run, read both netlists, the
block's SPEF, and the partition's SPEF once for each of the four instances, and in
mode ``func`` read ``clear_arcs.sdc`` and then ``core_reset_arcs.sdc`` after the
mode's constraints, so that the register reset's paths through its flops' clear
and preset pins are timed, and so are the core reset's into the kept-track outputs
and the register clock's divide flop. For
gate-level simulation, use both netlists with the kit's cell models
and the SRAM's model.

The constraints in ``sdc/source/`` find their budgets' reference point through a
procedure of the project's sign-off installation, which you do not have. The files in
``sdc/`` were written from the final layout with that point resolved to a register
clock pin of the netlist, so they read on their own.

Pins
----

The signal pins sit on two edges. The south edge carries the fitter streams and
the output stream on met2, and the west edge everything else on met3.

============  =====  =====  =======================  ===================================
Edge          Layer  Pins   Pitch (um)               Span (pin centres, um)
============  =====  =====  =======================  ===================================
South         met2   341    2.76, wider between      x = 107.87 to 2,757.01
                            buses
West          met3   120    1.36                     y = 476.34 to 638.18
============  =====  =====  =======================  ===================================

The south edge follows the order of the neighbouring fitter block, from west to
east: ``fit0`` to ``fit3`` (sector 0 to sector 3), then the output stream. Each
bus goes with bit 0 westmost and is followed by its single-bit signals:

* ``fitK_data[0]`` to ``fitK_data[63]``, ``fitK_valid``, ``fitK_eoe``, for K = 0 to 3,
* ``out_data[0]`` to ``out_data[63]``, ``out_sector[1:0]``, ``out_event[7:0]``,
  ``out_last``, ``out_valid``, ``out_ready``.

The west edge holds, from south to north, the AXI4-Lite ports, ``clk``, ``rst_n``,
``s_axi_aresetn``, ``reg_clk_out``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
and ``scan_out[7:0]``. ``clk`` is at y = 609.62 um, at the height of the band that
carries the clock trunk.

``pin_order.csv`` gives the edge and the running index of every pin bit. It is
generated by ``scripts/pin_order.py`` from one ordered list, which the floorplan
also places the pins from, so change the order there and never in the file.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own registers, so
it is time outside the block, measured from the edge that those registers see. An
input may change no earlier than its minimum after that edge and must be stable
by its maximum. For an output, the maximum is what your logic may spend from the
pin to its register before the next edge, and the minimum is the hold that it
needs. The figures below are in ns, in mode ``func`` at 13.333 ns.

===============  =======  =======  ===========================================================
Clock            Max      Min      Ports
===============  =======  =======  ===========================================================
``core_clk``     5.3      0        ``fitK_data``, ``fitK_valid``, ``fitK_eoe`` (in)
``core_clk``     6.7      0        ``out_data``, ``out_sector``, ``out_event``, ``out_last``,
                                   ``out_valid`` (out), ``out_ready`` (in)
``reg_clk_out``  12.0     0        ``s_axi_*`` (in and out)
``core_clk``     5.333    0        ``scan_en``, ``test_mode``, ``scan_in`` (in), ``scan_out``
                                   (out)
``core_clk``     5.333    none     ``rst_n`` (in)
``reg_clk_out``  12.0     none     ``s_axi_aresetn`` (in)
===============  =======  =======  ===========================================================

The AXI4-Lite budgets count from the ``reg_clk_out`` pin itself. ``rst_n`` is
bounded to 13.333 ns from its pin and ``s_axi_aresetn`` to 38.666 ns (its budget
plus one register period), and neither has a hold check. In modes ``shift`` and
``capture``, at 40 ns, every port gets 16.0 ns with a minimum of 0, and capture
holds both resets at 1. The constraints assume a
``sky130_fd_sc_hd__buf_4`` driving each input, 0.020 pF on each output and
0.050 pF on the output stream, and hold every slew to 0.75 ns.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition was built and signed off on these budgets, revised once from flat timing
as the run record *Partition port budgets revised from flat timing* shows. They
count from the mean clock arrival at the partition's registers. In the first flat
run (``flat-1``) the top used less than 2 ns of the period outside the stream
ports.

========  ========  ===================================================================
Max (ns)  Min (ns)  Partition ports
========  ========  ===================================================================
3.333     -0.1      ``in_data``, ``in_valid``, ``in_eoe``, ``threshold``, ``stall``,
                    ``scan_in``
6.0       0         ``rst_n``
3.333     0         ``kept_data``, ``scan_out``
5.333     0         ``kept_valid``, ``kept_last``, ``overflow``
========  ========  ===================================================================

``scan_en`` is held at 0 in ``func`` and is not timed. In ``shift`` every
partition port gets 16.0 ns with a minimum of 0. In ``capture`` the same holds,
except that the stream and scan inputs keep the minimum of -0.1 ns and
``rst_n`` is held at 1, as the top drives it in test mode.

Clocks
------

Drive ``clk`` at 75 MHz (13.333 ns). It is the only clock input and also the scan
shift clock. Inside, a root buffer at the pin drives a trunk east along the band
to two drivers, each of which feeds its half of the band: taps for the top's
registers and the 16 SRAM clock pins, taps for the clock gates, the register clock
gate and the four partition clock pins. Each partition clocks its registers from a
spine of its own, four cells deep from its pin.

The register clock ``reg_clk`` is ``clk`` passed on every other cycle by a clock
gate, and ``reg_clk_out`` forwards it to its pin. Clock your AXI4-Lite master from
``reg_clk_out`` and from nothing else. It has a period of 26.666 ns and a high
phase of 6.667 ns. In the top's Liberty model, ``reg_clk_out`` follows ``clk`` by
4.5 ns at ss and 1.6 ns at ff with no load, before derates (the hand-off of
``rc-4``).

The flat arrivals of the clock at every flop and SRAM clock pin are given by group
and corner in *Gustine-DR clock report*. In summary (``rc-4``, the same in every
mode):

==============  ===================  =================
Corner          Insertion (ns)       Skew (ns)
==============  ===================  =================
ss_100C_1v60    4.36 (limit 6.0)     0.38 (limit 0.7)
ff_n40C_1v95    1.60                 0.19
==============  ===================  =================

The insertion meets its limit and the 4.5 ns target, and the skew the 0.4 ns
target. The block's Liberty models give its insertion as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, for your
tree builder to balance against.

The block's timing at the corners, with extracted parasitics and 5% on-chip
variation:

================================  ===================  ======================  ==================
Figure                            gdr_chain            gdr_top                 Flat, both levels
                                  (``chain-whole-6``)  (``saturate-whole-1``)  (``rc-4``)
================================  ===================  ======================  ==================
Setup slack, func, ss             +4.932 ns            +0.814 ns               +0.813 ns
Hold slack, func, ff              +0.070 ns            +0.025 ns               +0.057 ns
Setup slack, shift, ss            +21.472 ns           +3.116 ns               +2.808 ns
Hold slack, shift, ff             +0.074 ns            +0.024 ns               +0.018 ns
Setup slack, capture, ss          +21.472 ns           +3.116 ns               +2.808 ns
Hold slack, capture, ff           +0.070 ns            +0.024 ns               +0.018 ns
================================  ===================  ======================  ==================

The flat run counts every port's budget from the mean arrival over every flop, the
partitions' included, as your chip's timing sees the block, and it passes in every
mode at ss and ff. The worst func setup path is the ECO's own, into the top bit of
sector 3's overflow counter. Release 1.1's top, before the ECO, had +1.321 ns
there (``top-whole-6``).

Resets
------

Both resets are active low and asynchronous at their pins. Each is synchronized
inside, so you may assert it at any time.

=====================  =========================================  ======================================
Reset                  Minimum length                             Domain
=====================  =========================================  ======================================
``rst_n``              4 core cycles, with ``clk`` running        Core: chains, buffers, FIFOs, merger,
                                                                  counters
``s_axi_aresetn``      2 register cycles (4 core cycles), with    Register: THRESHOLD, SECTOR_ENABLE and
                       the register clock running                 the AXI4-Lite slave
=====================  =========================================  ======================================

Each reset leaves the other domain running. A core reset stops the register
clock after its current cycle, and a register reset given meanwhile is kept and
applied when the clock restarts. After a core reset each sector drops every word
up to and including the next end-of-event, so a fitter that starts cleanly should
send a lone end-of-event first. The full rules are in *Gustine-DR interface*,
section "Resets".

Scan and test mode
------------------

Tie ``test_mode`` and ``scan_en`` to 0 in use. With ``test_mode`` at 1 the
register clock gate is held open, so ``reg_clk`` equals ``clk``, and both
synchronized resets are held off. ``scan_en`` at 1 then shifts the eight chains
from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the rising edge of ``clk`` at up to
25 MHz. Chains 2K and 2K + 1 run first through the two chains of partition K and
then through a segment of top flops to their outputs.

=======  =================  ===============================
Chains   Flops (rc-4)       Route
=======  =================  ===============================
0, 1     3,255 and 3,254    ``u_chain0``, then a top segment
2, 3     3,255 and 3,254    ``u_chain1``, then a top segment
4, 5     3,255 and 3,254    ``u_chain2``, then a top segment
6, 7     3,248 and 3,254    ``u_chain3``, then a top segment
=======  =================  ===============================

Shift is timed by mode ``shift`` and capture, with ``test_mode`` at 1 and
``scan_en`` at 0, by mode ``capture``, both at 25 MHz on ``clk``. In capture the
register clock gate is held open, so the flops on ``reg_clk`` take every ``clk``
edge, and the constraints hold ``rst_n`` and ``s_axi_aresetn`` at 1, as your
patterns must. Every clock sink arrives as in functional mode (*Gustine-DR
clock report*, section "Arrival in capture mode"). Capture's figures in run
``rc-4``, with extracted parasitics and 5% on-chip variation:

==========================  ===================  ======================  ==================
Capture                     gdr_chain            gdr_top                 Flat, both levels
                            (``chain-whole-6``)  (``saturate-whole-1``)  (``rc-4``)
==========================  ===================  ======================  ==================
Setup slack at ss           +21.472 ns           +3.116 ns               +2.808 ns
Hold slack at ff            +0.070 ns            +0.024 ns               +0.018 ns
==========================  ===================  ======================  ==================

The worst setup and hold in capture are at ``reg_clk_out``, which carries
``clk`` through the open gate and is timed as data against the 40% port budget,
as in shift. Capture at the core rate is not timed, so time it yourself before
you capture at 75 MHz.

Flops to mask in capture
~~~~~~~~~~~~~~~~~~~~~~~~

The read ports of the eight SRAMs are the only source of unknown values in a
capture. In the kit's SRAM model the read data is unknown after a rising edge at
which the read port was not selected, and an entry that has not been written since
power-up is unknown, as it is in silicon. Each sector's read data reaches three
registers of ``gdr_replay`` and no other flop. A pattern generator must treat the
SRAM outputs as unknown and mask these flops in capture:

===============================  =====  ==========================================  =========================================
RTL register                     Flops  Instance pattern                            Reason
===============================  =====  ==========================================  =========================================
``gdr_replay.chain_data``        256    ``u_sector*.u_replay.chain_data[*]``        Takes the read data when no word is parked
``gdr_replay.g_skid[*].stored``  512    ``u_sector*.u_replay.g_skid[*].stored[*]``  Parks the read data
===============================  =====  ==========================================  =========================================

A pattern matches the flop instance names of the netlists without the suffix
that synthesis adds (``$_DFF_P_``), and ``*`` stands for any characters. The 192
flops of sector 0 lie on chain 0, and those of sectors 1, 2 and 3 on chains 2, 4
and 7. ``make scan-sim`` reads this table. It fails on a flop that captures an
unknown value and matches no row, on a row that matches no flop, and on a row
whose count differs from the netlists.

Which of these flops load read data depends on the pattern, because each register
loads only through its own clock gate. In the capture of ``make scan-sim`` on the
netlists of ``rc-4``, one skid word each of sectors 0, 1 and 3 took an unknown
value (64 flops on each of chains 0, 2 and 7). Sector 2 loaded neither register,
because the pattern held its ``read_landing`` flop low and its skid register empty.

A pattern can make the read data known over three capture cycles instead of one.
Load the ``gdr_sector_input`` state so that ``write_enable`` is high, with
``write_pointer`` at an entry and ``word_data`` set, and load ``issue_pointer`` at
the same entry so that a read is issued. The first capture edge writes the entry,
the second reads it, and the third loads it into the skid or replay register.
This needs a generator that models the SRAM as a memory and plans the clock gates
of both registers over the three cycles. A single capture cannot be made known in
practice, because the word it takes was read at the last shift edge, at an address
and from an entry that the shift stream itself set.

Masking costs the faults that only these flops observe. ``make scan-sim`` gives an
estimate from the structure of both netlists. It follows every cell pin forward
through combinational cells and clock gates to the flops, ports and SRAM pins that
observe it, and counts a stuck-at-0 and a stuck-at-1 fault site on each pin:

=============================================  =========  =====
Cell pins (``make scan-sim``, ``rc-4``)        Count      Share
=============================================  =========  =====
All, with the partition counted four times     280,121    100%
Observed only by the flops of the table        5,479      2.0%
Reaching only SRAM inputs                      1,312      0.5%
=============================================  =========  =====

The first group is lost to masking. The second is lost to the SRAMs whether the
flops are masked or not. No pattern generator has been run on the block, so the
figures are an estimate. They leave out redundant faults and count a flop as
masked in every pattern. A generator that masks a flop only in the patterns where
it takes an unknown value loses fewer faults, because the replay register then
observes the skid words whenever a word is parked.

The production answer is a bypass in test mode that feeds each SRAM's write data
to its read data. It is an RTL change and is not made, because the RTL is frozen.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, at 1.8 V nominal. Their pins
are met5 stripes 1.6 um wide that run east and west across the block from
x = 20.24 to 2,829.46 um, 68 for each net. The two nets alternate, so each net's
stripes are 27.2 um apart. Connect your grid to every stripe. Inside, met4 stripes
carry the supplies to the rows, and the met5 stripes cross the partitions and the
SRAMs and join their met4 supply pins (the SRAMs' ``vccd1`` and ``vssd1``).

The static drop limit of 3% per rail is shared as 2% for the top and 1% for the
partition. The drops below are with ideal supplies at the met5 pins.

==============  ======================  =====================  ===================
Rail            Top                     Partition              Sum
                (``saturate-whole-1``)  (``chain-whole-6``)    (``rc-4``)
==============  ======================  =====================  ===================
VGND            0.039%                  0.006%                 0.045%
VPWR            0.036%                  0.009%                 0.046%
==============  ======================  =====================  ===================

The block draws 106.5 mW on the testbench's workload, of which 5.9 mW goes to
each partition and 87.0 mW to the eight SRAMs, an estimate (``saturate-whole-1``).

What rests on the SRAM's typical view
-------------------------------------

The kit gives the SRAM a Liberty view at tt, 1.8 V, 25 C only. The flow uses it at
every corner, with a derate of 10% in place of 5% on its cells, and with its
0.04 ns slew limit on address and mask pins replaced by the block's 0.75 ns, since
no cell meets the kit's. Every figure below is therefore an estimate:

* setup and hold of the paths into and out of the SRAMs, at ss and ff, and so the
  block's slack wherever such a path is the worst,
* the arcs of ``gdr_top_<corner>.lib`` that pass through an SRAM,
* the arrival at the SRAM clock pins in the clock report,
* the power, and the IR drop that follows from it.

How the views were checked
--------------------------

``make check-views`` checks the files in ``build/handoff/`` and fails with a
``FAIL`` line for each fault. It compares each level's Liberty views with that
level's routed layout timed in the router, at the same corner and on the
packaged SPEF, and the constraints that each view was written from with the
shipped ones, less the port drivers.

==============================  ===================================================================
Check                           Result on release 1.2's hand-off (run ``rejudge-1``)
==============================  ===================================================================
Sign-off runs                   ``gdr_chain`` (run ``rc-10``) and ``gdr_top_saturate`` SIGNOFF PASS,
                                and every packaged layout and partition view is a file that they
                                read
LEF size                        Equal to the GDS ``prBoundary`` at both levels
LEF pins against the GDS        Every pin shape of the 146 partition pins and 463 top pins lies
                                on a GDS pin shape of its layer, with its label inside
LEF pins against the netlist    144 and 461 signal pins with the netlist's names and directions,
                                and both supply pins
Pin order                       341 south and 120 west pins on their edges, in the order of
                                ``pin_order.csv``
Liberty pins                    Names, directions, bus widths, clock pins and supply pins equal
                                the LEF's at ss and ff, at both levels
View constraints                At both levels and both corners, the shipped constraints less
                                their ``set_driving_cell`` lines, the top's common part included
Partition timing                570 arcs at each corner, largest difference 3.2 ps at ss and
                                1.7 ps at ff
Top timing                      1,692 arcs at each corner, largest difference 11.4 ps at ss and
                                2.8 ps at ff
Partition ff against ss         570 of 570 arcs faster at ff
Top ff against ss               1,696 of 1,696 arcs faster at ff
==============================  ===================================================================

Releases 1.6 and 1.8 pass the same check (run ``rejudge-1``). On release
1.8's top, 1,688 arcs agree within 10.9 ps at ss and 6.8 ps at ff.

The timing comparison takes every input's setup and hold, every output's minimum
and maximum clock to output, and the minimum and maximum clock tree path, each
for a rising and a falling edge. At the top the clock tree path runs into the
partitions' registers, and ``reg_clk_out``, a forwarded clock, is no data
output. ``rst_n`` and ``s_axi_aresetn`` are printed beside their bound and not
compared (section Hand-off files). The router session sets the clock and data
slews and each output's load at index values of the tables, with no
uncertainty, and derates only on the setup and hold paths. A value agrees
within 10 ps or 2%, whichever is larger. A setup or hold value can grow at ff,
so for the corner comparison the check adds the clock tree path to it and
compares the data path's delay instead.

``make test-check-views`` feeds the check four bad inputs and expects it to fail
on each: a partition LEF with ``in_data[0]`` moved 5 um into the block, the
partition's and the top's ss views relabelled as the ff ones, which stands for
a view written in a session with several corners loaded, and the top's common
constraints copied beside its view constraints with the port driver kept.

The 100 MHz grade
-----------------

Release 1.3 is the same block with ``clk`` at 100 MHz (10.0 ns) and
``reg_clk_out`` at 50 MHz. It drops into release 1.2's place: the outline,
the pins, their layers and the pin order are the same, which its sign-off
configuration checks against release 1.2's routed top. The partition is
release 1.2's, unchanged, signed off at 10 ns. The changes inside are listed
in *Gustine-DR specification*, section 100 MHz grade, and the behaviour at the
ports differs only in the order between sectors under backpressure
(*Gustine-DR interface*, section Output stream).

``make grade-signoff`` builds the grade from its sources and signs both levels
off. Release 1.3 is not handed off, since its kept-track outputs clear
asynchronously at a core reset. The constraints are the same files as
release 1.2's. They take the grade's period from the
variable ``CORE_PERIOD_NS``, which you set to 10.0 when you read the source
SDCs; the resolved SDCs in the package are already written at 10 ns.

The fitter, output and AXI4-Lite budgets are those of the table above. The
test ports and ``rst_n`` get 4.0 ns, ``rst_n`` is bounded to 10 ns from its
pin and ``s_axi_aresetn`` to 32 ns. The partition's budgets at 10 ns, revised
once from the grade's flat timing (run record *The 100 MHz grade*):

========  ========  ===================================================================
Max (ns)  Min (ns)  Partition ports
========  ========  ===================================================================
2.5       -0.1      ``in_data``, ``in_valid``, ``in_eoe``, ``threshold``, ``stall``,
                    ``scan_in``
3.0       0         ``rst_n``
2.5       0         ``kept_data``, ``scan_out``
4.5       0         ``kept_valid``, ``kept_last``, ``overflow``
========  ========  ===================================================================

The grade's flat clock report is *Gustine-DR clock report, 100 MHz grade*,
and its cell counts are in *Gustine-DR cell counts, 100 MHz grade*. The
capture mask table above holds for the grade too: the flops that load SRAM
read data are the same.

Release 1.4 was the current release of the 100 MHz grade before releases 1.5
and 1.6. It drops into
release 1.3's place (outline, pins, layers and pin order, checked by its
sign-off configuration against release 1.3's routed top), with the same
partition, constraints, budgets and behaviour at the ports, and draws less
power (*Gustine-DR specification*, section Release 1.4). ``make lp-signoff``
builds it after ``make grade-signoff`` and signs it off. Like release 1.3 it
is not handed off. Its flat clock report is *Gustine-DR clock report,
release 1.4*, and its cell counts are in *Gustine-DR cell counts, release
1.4*. For the power grid, plan 52.1 mW of standard cells on the workload at
10 ns and 18.6 mW idle, with the SRAMs' 30.9 mW (an estimate, sign-off's
report by instance) apart.

Release 1.6 is the current release of the 100 MHz grade. It drops into
release 1.4's place with the same outline, pins, pin order, constraints and
budgets, and the same behaviour at the ports but for the value that a
COUNTER_CLEAR read returns (*Gustine-DR interface*, section Registers). Its
partition is release 1.5's, which is the released partition laid out again
with spare cells and the same pins. Release 1.5's layout holds spare cells at
both levels for a later metal-only change: every register lies within 150 um
of a cluster, and the counters and registers have 18 free spare flops and 90
free gates within that distance after release 1.6 took 4 flops and 35 cells
(*Gustine-DR specification*, section Release 1.5). Release 1.6 changed only
li1, mcon, met1, via, met2, via2 and met3 against release 1.5. ``make
sp-signoff`` builds release 1.5 after ``make lp-signoff``, ``make mo-signoff``
builds release 1.6 on it, with the output clear ECO on its top as its last
step, and ``make mo-handoff`` packages release 1.6 with release 1.5's
partition into ``build/handoff/``. Its flat clock report is
*Gustine-DR clock report, release 1.6*.

The deep-buffer derivative
--------------------------

Release 1.7 is release 1.2 with each sector's event buffer doubled, on a
larger top of 3,256.34 x 2,167.84 um with release 1.2's ports and pin order
(*Gustine-DR interface*, section Release 1.7). Release 1.8 is the same
function laid out again, with release 1.7's ports, pins, pin order and
outline, so it drops into release 1.7's place. Both use release 1.5's
partition, signed off at 75 MHz as ``gdr_chain_deep``, and 7.2 mW for each
SRAM in the IR estimate.

``make deep-r2-signoff`` builds and signs off release 1.8's top after
release 1.7 (``make deep-signoff``), with the output clear ECO on its top as
its last step, and ``make deep-r2-handoff`` packages its views with the
partition's into ``build/handoff/`` and checks them as ``make handoff`` does
release 1.2's. Release 1.7 is not handed off. Release 1.8's clock reaches every sink
in 4.155 ns at ss and 1.529 ns at ff (0.322 and 0.181 ns of skew), about 1.0
ns earlier at ss than release 1.7's, so its timing views and the mean
register arrival that the port budgets count from differ from release 1.7's.
Its flat clock report is *Gustine-DR clock report, release 1.8*, and its hold
buffers by endpoint group are in *Gustine-DR hold buffers by endpoint group*.
