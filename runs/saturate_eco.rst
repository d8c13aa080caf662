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

Worst paths
-----------

The excerpts below are cut from the reports of run ``rc-4``. The partition
and top paths come from sign-off's timing report of each level, and the flat
paths from the flat timing of the project's checks on the ECO's top. Each line
is kept as the report prints it (fanout, load, slew, delay and time in ns),
but most of the clock tree and logic is left out, so the time column jumps
where lines were cut. You can find each full path in its report by the
endpoint.

The ECO leaves the partition (gdr_chain) untouched, so its paths are those of
release 1.1. The worst func setup at ss is a clock-gating check from a slot
word of stage 28 to the enable of the stage's kept-word clock gate, at
+4.932 ns:

::

   Startpoint: g_stage[28].u_stage.slot_word[11]$_DFF_P_
   Endpoint: g_stage[28].u_stage.u_kept_gate.u_cell
                       0.1547    0.0026    1.7441 ^ g_stage[28].u_stage.slot_word[11]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
        5   21.4151    0.1839    0.8266    2.5707 ^ g_stage[28].u_stage.slot_word[11]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
        1   11.4618    0.1781    0.9602    4.0619 v g_stage[28].u_stage._150_/X (sky130_fd_sc_hd__or4_4)
        1   11.6220    0.1528    1.1919    5.2538 ^ g_stage[28].u_stage._151_/SUM (sky130_fd_sc_hd__fa_2)
                       0.3549    0.0007    8.6169 ^ g_stage[28].u_stage.u_kept_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                           8.6169   data arrival time
                       0.1667    0.0036   14.1901 ^ g_stage[28].u_stage.u_kept_gate.u_cell/CLK (sky130_fd_sc_hd__sdlclkp_4)
                                -0.4000   13.7901   clock uncertainty
                                 0.0898   13.8799   clock reconvergence pessimism
                                -0.3313   13.5486   library setup time
                                          13.5486   data required time
                                           4.9317   slack (MET)

The worst func hold at ff is the ``threshold`` input into its first flop, at
+0.070 ns. Capture has the same path at the same slack. Neither partition
figure is listed in the tables above.

::

   Startpoint: threshold[0] (input port clocked by core_clk)
   Endpoint: threshold_q[0]$_DFF_P_
                       0.0783    0.0027    0.5954 ^ g_stage[26].u_stage.slot_word[44]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.1000    0.4954 v input external delay
        1    3.2577    0.0180    0.0058    0.5013 v threshold[0] (in)
        1   64.9516    0.1091    0.1320    0.6332 v input71/X (sky130_fd_sc_hd__buf_2)
                       0.1134    0.0161    0.6493 v threshold_q[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
                                           0.6493   data arrival time
                       0.0521    0.0020    0.6374 ^ threshold_q[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                                 0.0500    0.6874   clock uncertainty
                                 0.0000    0.6874   clock reconvergence pessimism
                                -0.1085    0.5789   library hold time
                                           0.5789   data required time
                                           0.0705   slack (MET)

On the ECO's top (gdr_top_saturate) the worst func setup at ss is the path
named under Results. It runs from sector 3's increment flop through the
overflow adder's carry chain and the new OR (``eco_saturate_3_bit31``) into
bit 31 of the overflow counter, at +0.814 ns:

::

   Startpoint: u_sector3.u_input.overflow_add[0]$_DFF_PP0_
   Endpoint: u_counters.g_sector[3].overflows[31]$_DFF_PP0_
                       0.0741    0.0004    4.2865 ^ u_sector3.u_input.overflow_add[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        2   12.5980    0.1639    0.7889    5.0754 v u_sector3.u_input.overflow_add[0]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        2    5.5616    0.1637    0.8959    7.0463 v _07838_/COUT (sky130_fd_sc_hd__fa_1)
        1    2.7517    0.1843    0.2779   14.6037 ^ _07946_/X (sky130_fd_sc_hd__xor2_1)
        1    3.0106    0.0988    0.5233   15.2559 v eco_saturate_3_bit31/X (sky130_fd_sc_hd__or2_1)
                       0.0988    0.0001   15.2560 v u_counters.g_sector[3].overflows[31]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          15.2560   data arrival time
                       0.1345    0.0028   16.9928 ^ u_counters.g_sector[3].overflows[31]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   16.5928   clock uncertainty
                                 0.1331   16.7259   clock reconvergence pessimism
                                -0.6558   16.0701   library setup time
                                          16.0701   data required time
                                           0.8140   slack (MET)

The worst func hold at ff is the fitter input ``fit2_data[47]``, as on
release 1.1's top, at +0.025 ns. Its input delay is 0 ns from the clock pin
of a flop at the mean register arrival, and the delay cell from hold repair
(``hold8632``) is unchanged:

::

   Startpoint: fit2_data[47] (input port clocked by core_clk)
   Endpoint: u_sector2.u_input.word_data[47]$_DFF_P_
                       0.0405    0.0006    1.3530 ^ u_sector1.u_fifo.g_entry[2].stored[48]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0000    1.3530 ^ input external delay
        1   11.6686    0.0328    0.0200    1.3729 ^ fit2_data[47] (in)
        1    5.0622    0.0457    0.1381    1.5111 ^ hold8632/X (sky130_fd_sc_hd__dlygate4sd2_1)
        1   45.0569    0.0728    0.0934    1.6045 ^ input174/X (sky130_fd_sc_hd__buf_6)
                       0.0731    0.0036    1.6081 ^ u_sector2.u_input.word_data[47]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.6081   data arrival time
                       0.0427    0.0006    1.5765 ^ u_sector2.u_input.word_data[47]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.6265   clock uncertainty
                                -0.0432    1.5833   library hold time
                                           1.5833   data required time
                                           0.0247   slack (MET)

Shift and capture give the same port, timed from another flop at the mean
register arrival, at +0.024 ns. Both modes print the same path:

::

   Startpoint: fit2_data[47] (input port clocked by core_clk)
   Endpoint: u_sector2.u_input.word_data[47]$_DFF_P_
                       0.0555    0.0021    1.3525 ^ u_sector2.u_replay.g_skid[1].stored[28]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0000    1.3525 ^ input external delay
        1   11.6686    0.0328    0.0200    1.3724 ^ fit2_data[47] (in)
        1    5.0622    0.0457    0.1381    1.5106 ^ hold8632/X (sky130_fd_sc_hd__dlygate4sd2_1)
        1   45.0569    0.0728    0.0934    1.6040 ^ input174/X (sky130_fd_sc_hd__buf_6)
                       0.0731    0.0036    1.6076 ^ u_sector2.u_input.word_data[47]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.6076   data arrival time
                       0.0427    0.0006    1.5765 ^ u_sector2.u_input.word_data[47]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.6265   clock uncertainty
                                -0.0432    1.5833   library hold time
                                           1.5833   data required time
                                           0.0242   slack (MET)

Flat timing across both levels has the ECO's setup path at ss, at
+0.813 ns:

::

   Startpoint: u_sector3.u_input.overflow_add[0]$_DFF_PP0_
   Endpoint: u_counters.g_sector[3].overflows[31]$_DFF_PP0_
                      0.074    0.000    4.287 ^ u_sector3.u_input.overflow_add[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        2    0.013    0.164    0.789    5.076 v u_sector3.u_input.overflow_add[0]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        2    0.006    0.164    0.896    7.046 v _07838_/COUT (sky130_fd_sc_hd__fa_1)
        1    0.003    0.184    0.278   14.605 ^ _07946_/X (sky130_fd_sc_hd__xor2_1)
        1    0.003    0.099    0.523   15.257 v eco_saturate_3_bit31/X (sky130_fd_sc_hd__or2_1)
                      0.099    0.000   15.257 v u_counters.g_sector[3].overflows[31]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                       15.257   data arrival time
                      0.135    0.003   16.993 ^ u_counters.g_sector[3].overflows[31]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                              -0.400   16.593   clock uncertainty
                               0.133   16.726   clock reconvergence pessimism
                              -0.656   16.070   library setup time
                                       16.070   data required time
                                        0.813   slack (MET)

The worst flat func hold at ff is the scan stitch in sector 2's FIFO that
also sets it on release 1.1's top, entry 0's output straight into the scan
input (SCD) of entry 2, at +0.057 ns:

::

   Startpoint: u_sector2.u_fifo.g_entry[0].stored[36]$_DFF_P_
   Endpoint: u_sector2.u_fifo.g_entry[2].stored[36]$_DFF_P_
                      0.041    0.001    1.276 ^ u_sector2.u_fifo.g_entry[0].stored[36]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    0.006    0.047    0.192    1.468 ^ u_sector2.u_fifo.g_entry[0].stored[36]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                      0.047    0.000    1.468 ^ u_sector2.u_fifo.g_entry[2].stored[36]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                        1.468   data arrival time
                      0.045    0.001    1.511 ^ u_sector2.u_fifo.g_entry[2].stored[36]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                               0.050    1.561   clock uncertainty
                              -0.089    1.472   clock reconvergence pessimism
                              -0.062    1.411   library hold time
                                        1.411   data required time
                                        0.057   slack (MET)

In shift and capture the worst flat hold at ff is the forwarded clock
``reg_clk_out``, timed as data from the register clock gate through its pad
buffers (the excerpt shows the first and the last) against the clock pin of a
chain flop at the mean register arrival. Both modes give +0.018 ns:

::

   Startpoint: clk (clock source 'core_clk')
   Endpoint: reg_clk_out (output port clocked by core_clk)
        7    0.055    0.126    0.156    0.961 ^ u_clock_reset.u_reg_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        1    0.003    0.023    0.096    1.057 ^ output378_pad7058/X (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.021    0.068    1.462 ^ output378_pad9980/X (sky130_fd_sc_hd__clkbuf_4)
        1    0.031    0.071    0.094    1.556 ^ output378/X (sky130_fd_sc_hd__buf_4)
                      0.071    0.001    1.557 ^ reg_clk_out (out)
                                        1.557   data arrival time
                      0.091    0.004    1.539 ^ u_chain1/g_stage[20].u_stage.slot_word[12]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                               0.050    1.589   clock uncertainty
                              -0.050    1.539   clock reconvergence pessimism
                               0.000    1.539   output external delay
                                        1.539   data required time
                                        0.018   slack (MET)
