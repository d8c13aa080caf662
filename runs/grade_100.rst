The 100 MHz grade
=================

Release 1.3 runs the released block with the core clock at 10.0 ns and the
register clock at 20.0 ns, in the same outline, pins and pin order. Release
1.2's routed layouts were timed at 10 ns first, the failing paths were sorted
by class, and each class was fixed at its cause: pipelining and restructuring
in the RTL, kept as patches in ``grades/100``, the floorplan of the merger,
and one scripted ECO stage. The partition signs off at 10 ns as built and is
kept.

Release 1.2 at 10 ns
--------------------

Run ``first-100`` timed the routed layouts of run ``rc-4`` with the grade's
limits and ``CORE_PERIOD_NS`` = 10.0: the partition and the ECO's top by
sign-off's timing, and both levels flat by the project's flat timing with
sign-off's parasitics.

=================  ==========  ==============================================
Level              Worst, ns   Result
=================  ==========  ==============================================
gdr_chain          +1.599      Setup at ss and hold at ff (+0.070) pass in
                               every mode
gdr_top_saturate   -2.519      185 of 9,394 endpoints miss setup at ss, and
                               12 of 123 outputs their 6.7 ns budget (-0.865)
Flat               -2.528      199 endpoints miss setup at ss, TNS -228.2 ns;
                               hold at ff +0.057
=================  ==========  ==============================================

The failing endpoints of the flat run fall into seven classes:

=========================================  =========  =======  ===================================
Class                                      Endpoints  Worst    Cause
=========================================  =========  =======  ===================================
Overflow counters of the ECO               35         -2.53    Increment flops up to 1.6 mm away,
                                                               gates placed in fill runs
Drain FIFO fill to merger output register  71         -2.01    fill != 0 (1.26 ns), a 14-level
                                                               search, then the 4:1 multiplexer
``out_ready`` into merger, FIFOs, replay   52         -1.93    6.7 ns input budget leaves 2.9 ns,
                                                               the path reaches the pop logic
Merger output register to the pins         14         -1.08    Register 400 um from its pins
Event counters of the ECO                  13         -0.91    32-bit increment and all-ones test
Register reset into the sectors            9          -0.70    reg_clk flop 2.3 mm from sector 3
End-address queue to the replay's tags     5          -0.25    Queue read into a clock gate
=========================================  =========  =======  ===================================

Other classes pass at 10 ns: the SRAMs' read data into the replay register
with +1.90 ns (an estimate, on the SRAM's typical view), core to register
clock with +4.63 ns, and the register clock's own paths with +17.87 ns. A
path of each failing class (flat, func at ss; cells with the largest delays
kept, the rest cut)::

    Startpoint: u_sector3.u_input.overflow_add[0]$_DFF_PP0_
    Endpoint: u_counters.g_sector[3].overflows[31]$_DFF_PP0_
         2    0.013    0.164    0.789    5.076 v u_sector3.u_input.overflow_add[0]$_DFF_PP0_/Q
         2    0.006    0.164    0.896    7.045 v _07838_/COUT (sky130_fd_sc_hd__fa_1)
         1    0.003    0.099    0.523   15.268 v eco_saturate_3_bit31/X (sky130_fd_sc_hd__or2_1)
                                        -2.528   slack (VIOLATED)

    Startpoint: u_sector1.u_fifo.fill[2]$_DFF_PP0_
    Endpoint: u_merger.out_data[61]$_DFF_PP0_
         5    0.019    0.217    0.842    5.127 v u_sector1.u_fifo.fill[2]$_DFF_PP0_/Q
         1    0.019    0.204    1.256    6.383 v _05715_/X (sky130_fd_sc_hd__or4_4)
         1    0.009    0.252    1.319   14.005 v _09707_/X (sky130_fd_sc_hd__or4b_1)
                                        -2.014   slack (VIOLATED)

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_sector0.u_replay.tag_count[0]$_DFF_PP0_
         1    0.112    0.488    0.371   11.280 ^ out_ready (in)
         3    0.016    0.151    0.867   13.228 v _07127_/X (sky130_fd_sc_hd__or3_4)
                                        -1.650   slack (VIOLATED)

    Startpoint: u_merger.out_data[48]$_DFF_PP0_
    Endpoint: out_data[48] (output port clocked by core_clk)
         2    0.046    0.207    1.115    5.146 v u_merger.out_data[48]$_DFF_PP0_/Q
         1    0.080    0.200    0.375    7.907 v load_slew8882/X (sky130_fd_sc_hd__buf_4)
                          -6.700    6.853   output external delay
                                        -1.080   slack (VIOLATED)

    Startpoint: u_clock_reset.reg_reset_active$_DFF_P_
    Endpoint: u_sector2.u_replay.issue_pointer[8]$_DFF_PP0_
         7    0.055    0.241    0.902    8.806 v _05625_/X (sky130_fd_sc_hd__or3_4)
                                        -0.702   slack (VIOLATED)

Fixes
-----

Each RTL patch names the path that called for it, and each came with its
test. They are applied in name order after the ECO's patch.

===============================  ==============================================
Patch                            What it changes
===============================  ==============================================
10-fifo-head-flag                The FIFO's head flag is a register equal to a
                                 fill above 0, so the search starts from flops
20-output-stage                  A two-entry output stage beside the pins with a
                                 registered ready. ``out_ready`` moves only its
                                 read slot, count and ``out_valid``. The
                                 latency stays D + 8
30-merger-search-mask            The round-robin search keeps a mask of the
                                 sectors after the one served, with a one-hot
                                 grant, in about a third of the gate levels
40-counter-saturation            The event counter's gate opens on every event
                                 and the all-ones test sits before its flops
50-chain-reset-registers         A reset register beside each partition,
                                 loaded from the synchronizer's output
60-late-selects                  Pointers and counts whose enable comes late
                                 form both next values from registers
===============================  ==============================================

The top is built again from the patched RTL by the top's own stages, so the
ECO's counters are synthesized and placed with the rest. The merger's region
is the bottom 120 um of the south-east corner, with the output stage and the
output stream's port buffers in it, which timing repair keeps as buffers.
A scripted stage after the ECO round (``flow/gdr_top/mask_outputs.tcl``) swaps
the delay cells that hold repair put on the register reset's output mask.

The runs that decided the fixes, each judged at placement or global route and
then by sign-off's timing of the routed top and flat timing:

=========  =========================  ===================================================
Run        Sources                    What it showed
=========  =========================  ===================================================
grade-1    10, 20 (output and skid    Placement -0.54 ns, the output stream's port
           registers behind gates)    buffers pushed out of the merger's region; with
                                      them in it +0.45 ns. Routed top +0.096 ns, but
                                      timing repair had turned the ``out_ready``
                                      buffer into logic, and flat timing left 0.01 ns
                                      from ``out_ready`` to the stage's gates, whose
                                      clock runs 1.64 ns ahead of the mean arrival
grade-2    adds 30, output register   Global route -1.13 ns from the event count to
           enabled by a multiplexer   its clock gate; flat -0.19 ns there, -0.06 ns
                                      from ``out_ready`` into the 75 output bits, and
                                      +0.02 ns on the reset into ``u_chain3`` (27
                                      buffers, 6.9 ns)
grade-3    adds 40, 50 (synchronizer  Flat +0.021 ns, only ``out_ready`` into the
           copies)                    output bits below 0.3 ns. Global route showed
                                      the free count and issue pointer at -0.58 ns
                                      through 9-bit carries
grade-4    adds 60, output stage as   Placement +0.22 ns. Routed top passes but for
           a two-entry FIFO           -0.10 ns from ``s_axi_aresetn`` to
                                      ``s_axi_awready`` through a 1.1 ns delay cell,
                                      which the ECO round did not see; after the
                                      swap stage all slack passes (flat +0.258 ns
                                      setup, +0.044 ns hold). Sign-off's crossing
                                      check failed the synchronizer copies
grade-5    50 as registers            Sign-off passed but for one met4 hole of 0.11 um2
                                      that a net's own wires closed at an SRAM address
                                      pin (DRC m4.7), which the router does not check. A
                                      stage after the ECO round now fills such holes
                                      with their net's metal
=========  =========================  ===================================================

Partition budgets
-----------------

The partition signs off at 10 ns as built (run ``first-100``: +1.599 ns setup,
+0.070 ns hold, every port group passing with at least 3.9 ns), so it is kept
unchanged. Its 10 ns budgets were first the shares of release 1.2 and were
revised once from the grade's flat timing (run ``grade-4``), by the method of
the record "Partition port budgets revised from flat timing":

==============  ==========  ==========  ==========  ===========  =============
Port group      Partition   Flat setup  Outside     Outside      Revised
                setup (ss)  (ss, worst  used, max   used, min    budget,
                            copy)                   (ff)         max / min
==============  ==========  ==========  ==========  ===========  =============
in_data         5.463       6.390       1.57        0.19         2.5 / -0.1
in_valid,       4.972       5.777       1.70        0.26         2.5 / -0.1
in_eoe
threshold       5.631       6.952       1.18        0.27         2.5 / -0.1
stall           5.571       6.556       1.51        0.41         2.5 / -0.1
rst_n           3.309       5.615       2.19        0.29         3.0 / 0
kept_data       5.258       5.903       1.86        0.02         2.5 / 0
kept_valid,     3.957       3.860       4.10        0.14         4.5 / 0
kept_last,
overflow
==============  ==========  ==========  ==========  ===========  =============

All times are in ns, with the first budgets of 2.5 ns for the stream, 4.0 ns
for the output flags and 4.5 ns for the reset. The output flags' budget grows
to 4.5 ns, because the FIFO's fill and stall logic takes 4.1 ns of the period
outside. The reset's falls to 3.0 ns, because each partition now takes its
reset from a register beside it.

Results
-------

Run ``rc-5`` built release 1.2 and then the grade from a clean checkout:
``make signoff`` at commit 0b281e8, which rebuilt release 1.2's partition,
top and ECO to the final DEFs of run ``rc-4`` byte for byte and signed all
three off again, then ``make grade-signoff`` at commit a497005 in the same
checkout (the commits between change only the grade's hole stage and the
titles of generated documents). Both grade configurations passed:
gdr_chain_100 with 28 checks and gdr_top_100 with 31, the grade's 13 test
targets passed, and the project's checks passed on the grade's top.

======================================  ==============  ==============
Figure                                  Release 1.2     Grade, rc-5
                                        (rc-4)
======================================  ==============  ==============
Core clock                              13.333 ns       10.0 ns
Partition setup at ss, hold at ff       +4.932, +0.070  +1.599, +0.070
Top setup at ss, hold at ff             +0.814, +0.025  +0.518, +0.065
Flat func setup at ss, hold at ff       +0.813, +0.057  +0.434, +0.067
Flat shift setup at ss, hold at ff      +2.808, +0.018  +2.774, +0.047
Flat capture setup at ss, hold at ff    +2.808, +0.018  +2.774, +0.047
Flat insertion, skew at ss              4.36, 0.38      4.08, 0.35
Flat insertion, skew at ff              1.60, 0.19      1.51, 0.18
Hold buffers, flat                      0.53%           0.51%
IR drop, sum of both levels             0.046%          0.061%
Top's standard cell area                210,969 um2     213,734 um2
Top's synthesized cells                 9,094           9,721
Latency, last word to first kept        D + 8           D + 8
Event period, slowest sector            174.6           174.6
Mutants, top: all and control           30/30, 19/20    29/30, 19/20
======================================  ==============  ==============

Times are in ns. The grade's worst setup path at the top runs from
``out_ready`` through the output stage's count into ``out_valid``, within
its 6.7 ns budget, and flat from the stage's read slot to ``out_data``. Hold
keeps more margin than in release 1.2, between every pair of the tree's
branches: the forwarded clock's hold in shift rises from +0.018 to +0.047 ns.
The mutant figures count the fill bench, an extra bench that sign-off leaves
out at a release; without it the top catches 28 of 30. Mutant 11 survives,
as the verification guide explains, and the control survivor is release
1.2's mutant 92 under a new number.

Worst paths of run ``rc-5``, func mode (sign-off's reports for each level,
flat timing of the project's checks, cells of the largest delays kept)::

    gdr_chain_100, setup at ss
    Startpoint: g_stage[28].u_stage.slot_word[11]$_DFF_P_
    Endpoint: g_stage[28].u_stage.u_kept_gate.u_cell
         5   21.4151    0.1839    0.8266    2.5707 ^ g_stage[28].u_stage.slot_word[11]$_DFF_P_/Q (sdfxtp_2)
         1   11.4618    0.1781    0.9602    4.0619 v g_stage[28].u_stage._150_/X (or4_4)
         1   11.6220    0.1528    1.1919    5.2538 ^ g_stage[28].u_stage._151_/SUM (fa_2)
                        0.3549    0.0007    8.6169 ^ g_stage[28].u_stage.u_kept_gate.u_cell/GATE (sdlclkp_4)
                                 -0.3313   10.2156   library setup time
                                            1.5987   slack (MET)

    gdr_chain_100, hold at ff
    Startpoint: threshold[0] (input port clocked by core_clk)
    Endpoint: threshold_q[0]$_DFF_P_
         1   64.9516    0.1091    0.1320    0.6332 v input71/X (buf_2)
                        0.1134    0.0161    0.6493 v threshold_q[0]$_DFF_P_/D (sdfxtp_2)
                                 -0.1085    0.5789   library hold time
                                            0.0705   slack (MET)

    gdr_top_100, setup at ss
    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_merger.u_output_stage.out_valid$_DFF_PP0_
                                  6.7000   10.5998 ^ input external delay
                        0.0849    0.0001   11.9638 v u_merger.u_output_stage.out_valid$_DFF_PP0_/D (sdfrtp_1)
                                 -0.6677   12.4817   library setup time
                                            0.5179   slack (MET)

    gdr_top_100, hold at ff
    Startpoint: fit2_data[59] (input port clocked by core_clk)
    Endpoint: u_sector2.u_input.word_data[59]$_DFF_P_
                        0.1001    0.0005    1.4877 ^ u_sector2.u_input.word_data[59]$_DFF_P_/D (sdfxtp_1)
                                 -0.0462    1.4218   library hold time
                                            0.0660   slack (MET)

    Flat, setup at ss
    Startpoint: u_merger.u_output_stage.read_slot$_DFF_PP0_
    Endpoint: out_data[17] (output port clocked by core_clk)
         2    0.011    0.147    0.768    4.732 v u_merger.u_output_stage.read_slot$_DFF_PP0_/Q (sdfrtp_1)
         1    0.078    0.349    0.431    6.147 ^ output310/X (buf_4)
                               -6.700    6.591   output external delay
                                         0.434   slack (MET)

    Flat, hold at ff (func), and in shift
    Startpoint: u_sector1.u_fifo.g_entry[2].stored[23]$_DFF_P_
    Endpoint: u_sector1.u_fifo.g_entry[0].stored[23]$_DFF_P_ (scan input)
                       0.052    0.000    1.420 ^ u_sector1.u_fifo.g_entry[0].stored[23]$_DFF_P_/SCD (sdfxtp_1)
                               -0.062    1.353   library hold time
                                         0.067   slack (MET)
    Startpoint: clk (clock source 'core_clk')
    Endpoint: reg_clk_out (output port clocked by core_clk)
                       0.052    0.001    1.483 ^ reg_clk_out (out)
                                         0.047   slack (MET)

Open
----

* The review of the grade (design review rows G3 to G5) found that the
  partitions' reset registers are placed by timing only, that the merger's
  region keeps only the output stage's named cells, and that npc.2 spacing
  between cells that placement does not pad can come back on a rebuild. Each
  passes sign-off in run ``rc-5`` and is not fixed.
* The flow's sessions time the AXI4-Lite ports from the forwarded clock's
  reference otherwise than sign-off does, so its hold repair sizes the delay
  cells on the register reset's output mask larger than sign-off needs, and
  its ECO round does not see the setup that those cells cost. The stage that
  swaps them for smaller cells works round that; the cause is not fixed.
* The routing hole is filled after the router, which does not check hole
  areas.
