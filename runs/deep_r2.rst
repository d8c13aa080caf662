Release 1.8: the deep-buffer derivative laid out again
======================================================

Release 1.8 is release 1.7's function, sources, partition, outline, pins,
trunk and spare plan, laid out again with ``flow/gdr_top/deep_r2.tcl``. The
layout run was ``deep-r2-1`` (layout at 1cb40b0 with uncommitted documents,
judge at 4757499), and run ``rc-9`` built and signed off every release in a
row from a fresh clone (section Every release in a row).

Hold padding
------------

Release 1.7's top carried 2,412 hold buffers. The hold account (*Gustine-DR
hold buffers by endpoint group*) places each of them by the worst hold path
through it, and runs ``hold-view-1.2`` and ``hold-view-1.7`` ran both
releases' tree stages again on run ``rc-8``'s builds with the view that the
stage's repair sees written out. Both reruns gave rc-8's tree-stage hold
report to the byte.

The view names the cause. The tree stage loads shift and then capture, and
the SDC's helper picks the reference register for each mode's port budgets
among the registers that any loaded scene clocks. When capture's constraints
were read, shift's scenes already clocked the spare flops, and capture took
``spare_15_flop_0/CLK``, which capture does not clock::

  reference  func     u_sector2.u_buffer.write_pointer[3]$_DFF_PP0_/CLK  ff_n40C_1v95          1.89
  reference  shift    u_sector2.u_fifo.g_entry[7].stored[33]$_DFF_P_/CLK  shift_ff_n40C_1v95    2.049
  reference  capture  spare_15_flop_0/CLK                                 capture_ff_n40C_1v95  unclocked

Capture's ports were then timed from the ideal clock edge. The repair saw
fitter inputs at -1.915 ns and AXI inputs at -1.858 ns of hold at ff in
capture (-4.1 ns at ss), and put up to 6.2 ns of hold cells at ss on a
fitter path. Sign-off, which reads each mode alone, timed the same paths with
+1.586 ns to spare.

The fix is in the flow. With release 1.8's settings the tree stage and the
ECO round read capture's constraints before shift's, when no loaded scene
clocks a spare flop, and ``check_port_references`` stops the stage where a
mode's budgets count from no register or from one that the mode's clock
does not reach. ``make deep-r2-port-reference-bad`` shows it failing on both:
a capture read as if before the tree, and a capture referenced to a spare
flop. Release 1.8's view has every reference clocked (func 1.581 ns, capture
1.685 ns, shift 1.686 ns at ff).

==============================  ==================  ==================  ==================
Hold buffers at the top         Release 1.2         Release 1.7         Release 1.8
==============================  ==================  ==================  ==================
Inserted at the tree stage      342                 2,371               471
Final, cells and area           366, 2,538.7 um2    2,412, 23,075.9     486, 2,971.6 um2
                                                    um2
Fitter inputs                   115, 1,122.3 um2    1,811, 17,281.6     183, 1,212.4 um2
                                                    um2
AXI                             56, 533.0 um2       240, 2,384.8 um2    102, 790.8 um2
Scan links and test ports       192, 872.1 um2      37, 345.3 um2       165, 795.8 um2
Other groups                    3, 11.3 um2         324, 3,064.2 um2    36, 172.6 um2
Fitter inputs, setup at ss      +5.459 ns           +0.156 ns           +4.848 ns
==============================  ==================  ==================  ==================

The padding that remains has its reasons in the account. Fitter inputs carry
up to 0.368 ns of hold cells at ff, where the tree stage saw -0.120 ns in
capture against the mean arrival (a 0 ns minimum input delay, the spread and
the 0.12 ns margin). AXI inputs count from the forwarded clock at its port,
and the tree stage saw -0.251 ns there in func. Sign-off's worst hold at ff
is +0.039 ns on ``fit1_data[28]``.

Scan chains and gated registers
-------------------------------

In release 1.7 the first stitch ordered each chain nearest next, and the tail
of that order joined FIFO entry 6's ``stored[42]`` of sector 0 to flops 840
um away. The timing-driven placement pulled the register along that link, 928
um from its gate (Manhattan), so the gate's leaves spread and the gate's
branch came out at 5.345 ns at the tree stage, against 3.6 ns for the other
gates. That branch set the target of every tap.

Release 1.8 deals the chains again on the first placement and on the final
placement, after the spares: the flops after each chain's start go from west
to east into eight slices of equal length, each chain takes the slice that
suits its start and port, and each slice is ordered nearest next and then
shortened by reversing segments. The first attempts failed, and each failure
set the next step:

- The walk along a chain stopped at a placer's inverter pair of another
  master (``rebuffer2059``), so every repeater kind is now followed.
- With each chain's own members kept, the longest link was 2,032 um (sector
  3's FIFO to the counters), because the first stitch's members lie far
  apart on the final places. Members are now dealt again.
- Pieces of a Hilbert order joined the two ends of the band through the
  empty partition area (1,639 um). Slices from west to east do not.
- Restitching before the spares left the spare balancing at 584 to 602 flops
  (3%). Restitching after the spares, with each cluster's flops as one unit,
  gives 591 flops in every chain and 594 in one.

The longest link between two flops is then 919.9 um, within the cap of 1,000
um that the layout notes derive, and FIFO entries keep their flops within 258
um of the group's middle (1,076 um in release 1.7). Every gated register lies
within 285.0 um of its gate at the top and 279.9 um in the partition (limits
350 and 320 um), and the farthest at the top is now a spare flop. The scan
simulation passes through all eight chains.

.. Generated by scripts/check_gate_distance.py from run rc-9 at commit 575f51e.

=======  =========  =====  =========  ==================================================  =============================================  =============
Release  Level      Gates  Registers  Farthest register                                   Its gate                                       Distance (um)
=======  =========  =====  =========  ==================================================  =============================================  =============
1.7      gdr_chain  85     5,214      ``spare_9_flop_1``                                  ``spare_clock_3``                              279.9
1.7      gdr_top    129    4,029      ``u_sector0.u_fifo.g_entry[6].stored[42]$_DFF_P_``  ``u_sector0.u_fifo.g_entry[6].u_gate.u_cell``  928.3
1.8      gdr_chain  85     5,214      ``spare_9_flop_1``                                  ``spare_clock_3``                              279.9
1.8      gdr_top    129    4,027      ``spare_42_flop_0``                                 ``spare_clock_5``                              285.0
=======  =========  =====  =========  ==================================================  =============================================  =============


Clock tree
----------

With no late gated branch the taps' target fell from 5.312 ns to 4.398 ns at
the tree stage, and the trim after routing brought the tree ends to the
partitions' arrival. The layout notes' budget (section Release 1.8) against
the flat report on sign-off's extraction, at ss:

=========================  ================  =========  =============
Sink group, latest path    Stage             Budget     Release 1.8
=========================  ================  =========  =============
Partitions                 total             3.91 ns    4.138 ns
Top flops                  total             3.82 ns    4.155 ns
Register clock flops       total             3.46 ns    4.075 ns
SRAM clk0                  total             4.01 ns    4.105 ns
All sinks                  insertion, skew   4.5, 0.4   4.155, 0.322
=========================  ================  =========  =============

The stage tables are in *Gustine-DR clock report, release 1.8*. Every group
lands 0.1 to 0.6 ns over its budget line because the trim pads each group up
to the partitions' arrival, which itself came out 0.23 ns later than the
budget: the taps were balanced to the FIFO gates' branch (4.398 ns at the
tree stage), which still sits 0.6 to 0.8 ns behind the other gates since a
FIFO entry's 65 flops spread over up to 258 um. The plan's targets, 4.5 ns of
insertion and 0.4 ns of skew, are met; the budget's 3.9 ns is not, and the
FIFO gates' branch is what would have to move.

Measurement
-----------

The flat clock report of run ``deep-11`` read 5.133 and 0.382 ns and run
``rc-8``'s 5.151 and 0.388 ns on release 1.7's DEF 22b7cf44. Both figures
were reproduced on rc-8's build: at deep-11 the top's final DEF had no
sign-off run, so the report extracted the top itself with the layout tool's
extractor, which gives the trunk net ``clock_trunk_2_out`` 0.319 pF and
732 Ohm against sign-off's 0.334 pF and 745 Ohm (1.005 ns of stage delay
against 0.984 ns). Each report now states each level's parasitics source,
the clock targets are judged on sign-off's extraction only, and ``make
cited-reports`` fails where a clock report under ``doc/`` says otherwise.

Results
-------

===================================  ==================  ======================
Figure                               Release 1.7, rc-8   Release 1.8, deep-r2-1
===================================  ==================  ======================
Final DEF                            22b7cf44            4f0aee0a
Flat setup, func ss                  +0.107 ns           +1.130 ns
Flat hold, func ff                   +0.061 ns           +0.053 ns
Flat setup and hold, shift, capture  +2.113, +0.061 ns   +2.442, +0.053 ns
Top's setup and hold (sign-off)      +0.157, +0.061 ns   +1.181, +0.039 ns
Clock insertion and skew at ss       5.151, 0.388 ns     4.155, 0.322 ns
Clock insertion and skew at ff       1.887, 0.187 ns     1.529, 0.181 ns
Worst clock-path slew, ss and ff     0.684, 0.319 ns     0.646, 0.301 ns
Top's hold buffers                   23,075.9 um2        2,971.6 um2
Hold buffers, flat                   2.57%               0.58%
Top's cell area with spares          260,919 um2         243,245 um2
Clock padding at the top             6,214.7 um2         3,502.1 um2
Spares at the top                    56 clusters, 3.43%  55 clusters, 3.66%
Release 1.6's change, dry run        39 cells, 112.8 um  39 cells, 147.4 um
Static drop, summed                  0.066%              0.066%
Top's standard cells, workload       24.29 mW            21.41 mW
SRAMs, workload (estimate)           33.4 mW             33.4 mW
===================================  ==================  ======================

The worst flat setup path runs from ``out_ready`` to sector 3's FIFO fill
count (+1.130 ns), the worst flat hold path from sector 2's input register to
its SRAM's ``din0[22]`` (+0.053 ns). At the top alone sign-off's worst setup
is the same ``out_ready`` path (+1.181 ns) and its worst hold
``fit1_data[28]`` in capture (+0.039 ns). The partition is release 1.7's,
+4.940 and +0.076 ns.

.. figure:: ../doc/images/gdr_top_deep_r2.png
   :width: 480

   Release 1.8's routed top, final DEF 4f0aee0a (runs ``deep-r2-1`` and
   ``rc-9``), drawn by ``make deep-r2-picture``, spare clusters in yellow.

Every release in a row
----------------------

Run ``rc-9`` (fresh clone at 575f51e, ``make releases SIGNOFF_FLAGS=--record
RUN=rc-9 RELEASE_JOBS=3``) built and signed off releases 1.2 to 1.8 in 9,431
s. All twelve configurations are SIGNOFF PASS, the DEFs of releases 1.2 to
1.7 are rc-8's byte for byte (release 1.7's 22b7cf44), and release 1.8's is
4f0aee0a, as ``deep-r2-1``. ``signoff run --release`` then passed on
gdr_chain_deep (30 checks) and on gdr_top_deep_r2 (32 checks, run
``deep-r2-release-2``), and ``make deep-r2-handoff`` packaged 32 files with
``check-views`` passing (run ``deep-r2-handoff-1``). CI passed its 29 steps
in 1,375 s beside the run's layouts (``ci-21``), in 1,175 s beside two of its
judges (``ci-22``) and in 1,029 s alone (``ci-23``).

A first pair of ``--release`` runs of the top (``deep-r2-release-1``) wrote
to ``build/signoff_release``, beside the partition's own release run, and
failed ``record`` on power: 136.33 mW against the recorded 144.29 mW. The
cells and SRAMs drew 54.845 mW by instance in both; the partitions' share
came out 81.48 mW there and 89.44 mW beside ``build/signoff/gdr_chain_deep``,
although both partition runs pass on the same files and report 5.971 mW. A
plain ``--only power`` run beside the release folder also read 136.33 mW, so
the figure follows the partition run that the command finds, not the mode.
The release run into ``build/signoff`` passed.

What failed or stays open
-------------------------

Run ``deep-r2-1``'s sign-off failed only ``record``, since the configuration
had no recorded row; every other check of gdr_top_deep_r2 passed (31), and
run ``rc-9`` recorded it. The first layout attempts (section Scan chains and
gated registers) stopped in the place stage and were not kept. The spares
take 3.66% of the top's cell area, above the plan's about 2%, as in release
1.7.

Sign-off's macro power rose from 114.92 to 122.88 mW, which first read as the
SRAMs' power rising from 91.0 to 99.0 mW, the way earlier notes took it (macro
power less four times the partition's own 5.971 mW). Sign-off's report by
instance (``power/instances.tsv``) gives the eight SRAMs 33.437 and 33.433 mW
in the two releases; the rest of the macro power is what the top's reading of
the partitions' timing views gives them (81.5 and 89.4 mW), which the
partition's own sign-off replaces with 4 x 5.971 mW. The SRAM figures of
releases 1.2 to 1.7 in earlier notes carried the same error; the release
notes give them again by instance (23.2, 30.9 and 33.4 mW).
