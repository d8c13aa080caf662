Capture mode at both levels
===========================

Release 1.0 timed scan shift only. Stuck-at capture (``test_mode`` 1,
``scan_en`` 0, ``clk`` at 25 MHz, the divider bypassed) was left to chip
integration. Mode ``capture`` now has its own constraints at both levels
(``gdr_chain_capture.sdc`` and ``gdr_top_capture.sdc``). Both resets are held
at 1 in it, because test patterns hold them so and ``test_mode`` already keeps
the synchronized resets released. The mode was added to both sign-off
configurations, to the top's hold repair and ECO round (which now load func,
shift and capture at ss and ff), to the partition's placement checks, to the
hand-off constraints, and to flat timing at ss and ff. The flat clock report
compares each sink's arrival in capture with func.

First timing on the release 1.0 layout
--------------------------------------

The new constraints were first read on the routed layout of run ``rc-2``,
before the flow saw them (runs ``capture-1``, sign-off's timing group alone on
both levels, and the flat sessions):

::

    PASS  slack        63 of 63 items passed
    capture ss_100C_1v60       2.877       0.000      0.274       0.000
    capture ff_n40C_1v95       3.320       0.000      0.016       0.000

Nothing failed, so there was no path to fix. Capture times the same register
paths as func, because ``test_mode`` holds the register clock gate open and
the flops on ``reg_clk`` then take each core edge through the same cells. In
func the generated clock ``reg_clk`` has its edges at those core edges too, so
a hold check between the register flops and the core flops is the same
same-edge check in both modes, and func's hold repair at ff already covered
it. The flat report confirms that every sink arrives at the same time in both
modes. The worst hold in capture at ff is the forwarded clock port
``reg_clk_out``, timed as data exactly as in shift (+0.016 ns), and the worst
hold across a partition boundary is +0.33 ns. The worst setup in capture is
the same port, whose output budget is 40% of the 40 ns period counted from the
mean register arrival; the register paths inside have more than 16 ns to
spare.

Whole runs with capture in the flow
-----------------------------------

Run ``rc-3`` (commit 3a3e404) rebuilt both levels from a clean checkout with
``make signoff`` and gave SIGNOFF PASS at both levels with every own check
passing. But the top's tree stage, now with capture loaded, padded the
forwarded clock with five buffers where release 1.0 had four. The padding
loop reads the port's worst hold over every loaded scene, which read lower
with capture's scenes loaded. Flat hold in shift and capture at ff gained
(+0.016 to +0.062 ns), but flat shift setup at ss, set by the same port's
output budget, fell from +2.877 to +2.575 ns, and func and shift had to keep
their margins. The padding now runs with func and shift loaded alone, as in
release 1.0, and capture is added right after it, before the repair
(commit 7e003f4). The release runs of ``rc-3`` were stopped.

Run ``rc-4`` (commit 1fb1f00) is the clean run of release 1.1, and
``signoff run --release`` passed on both levels after it (``release-chain-3``
and ``release-top-3``). The flat
figures below are those of release 1.1's top (``make checks CHECK_TOP=gdr_top``
on the build of ``rc-4``), before the release 1.2 ECO.

=====================================  ==============  ==============  ==============
Figure                                 rc-2            rc-3            rc-4
=====================================  ==============  ==============  ==============
Flat setup, func, ss                   +1.320 ns       +1.418 ns       +1.320 ns
Flat hold, func, ff                    +0.057 ns       +0.062 ns       +0.057 ns
Flat setup, shift, ss                  +2.877 ns       +2.575 ns       +2.875 ns
Flat hold, shift, ff                   +0.016 ns       +0.062 ns       +0.017 ns
Flat setup, capture, ss                +2.877 ns (*)   +2.575 ns       +2.875 ns
Flat hold, capture, ff                 +0.016 ns (*)   +0.062 ns       +0.017 ns
Top sign-off setup, shift, ss          +3.121 ns       +2.892 ns       +3.118 ns
Top sign-off hold, shift, ff           +0.024 ns       +0.033 ns       +0.024 ns
Top sign-off setup, capture, ss        +3.121 ns (*)   +2.892 ns       +3.118 ns
Top sign-off hold, capture, ff         +0.024 ns (*)   +0.033 ns       +0.024 ns
Partition sign-off hold, capture, ff   +0.070 ns (*)   +0.070 ns       +0.070 ns
Flat insertion and skew, ss            4.357, 0.378    4.348, 0.368    4.357, 0.378
=====================================  ==============  ==============  ==============

(*) The rc-2 layout timed with the new constraints, as above.

Func keeps its margins exactly. Shift keeps its hold and loses 2 ps of flat
setup at ss (3 ps at the top), on the ``reg_clk_out`` port, from the repair
that now also sees capture. At a 40 ns period this is noise, but it is not
"or better", so it is listed.

Not checked: capture at speed (75 MHz) is not timed, and the SRAM paths rest
on the kit's typical-only view, so their figures are estimates.

Worst paths
-----------

The excerpts below are cut from the reports of run ``rc-4``. The partition
and top paths come from sign-off's timing report of each level, and the flat
paths from the flat timing of the project's checks on release 1.1's top. Each
line is kept as the report prints it (fanout, load, slew, delay and time in
ns), but most of the clock tree and logic is left out, so the time column
jumps where lines were cut. You can find each full path in its report by the
endpoint.

In the partition (gdr_chain) the worst func setup at ss is a clock-gating
check. It runs from a slot word of stage 28 through an OR4 and a full-adder
chain to the enable of the stage's kept-word clock gate, at +4.932 ns, which
the table does not list:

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

The worst func hold at ff is the ``threshold`` input into its first flop. Its
input delay (-0.1 ns) is counted from the clock pin of a stage flop. Capture
has the same path at the same slack, the +0.070 ns of the table:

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

At the top (gdr_top) the worst func setup at ss runs from sector 1's FIFO
fill count into bit 61 of the merger's output register, at +1.321 ns. The
table gives func only as flat figures, and flat timing finds the same path
below.

::

   Startpoint: u_sector1.u_fifo.fill[2]$_DFF_PP0_
   Endpoint: u_merger.out_data[61]$_DFF_PP0_
                       0.0717    0.0002    4.2827 ^ u_sector1.u_fifo.fill[2]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        5   19.4933    0.2172    0.8422    5.1249 v u_sector1.u_fifo.fill[2]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        1   19.3263    0.2035    1.2556    6.3806 v _05715_/X (sky130_fd_sc_hd__or4_4)
        1    9.1579    0.2519    1.3189   14.0014 v _09707_/X (sky130_fd_sc_hd__or4b_1)
                       0.2963    0.1104   14.5788 v u_merger.out_data[61]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_2)
                                          14.5788   data arrival time
                       0.1271    0.0025   16.9826 ^ u_merger.out_data[61]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                -0.4000   16.5826   clock uncertainty
                                 0.0593   16.6419   clock reconvergence pessimism
                                -0.7420   15.8999   library setup time
                                          15.8999   data required time
                                           1.3211   slack (MET)

The worst func hold at ff is the fitter input ``fit2_data[47]``. Its input
delay is 0 ns from the clock pin of a flop at the mean register arrival, and
the delay cell that hold repair put on it (``hold8632``) leaves +0.0245 ns
(0.02446 ns unrounded):

::

   Startpoint: fit2_data[47] (input port clocked by core_clk)
   Endpoint: u_sector2.u_input.word_data[47]$_DFF_P_
                       0.0641    0.0020    1.3523 ^ u_sector0.u_fifo.g_entry[7].stored[3]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0000    1.3523 ^ input external delay
        1   11.6686    0.0328    0.0200    1.3723 ^ fit2_data[47] (in)
        1    5.0622    0.0457    0.1381    1.5104 ^ hold8632/X (sky130_fd_sc_hd__dlygate4sd2_1)
        1   45.0569    0.0728    0.0934    1.6039 ^ input174/X (sky130_fd_sc_hd__buf_6)
                       0.0731    0.0036    1.6074 ^ u_sector2.u_input.word_data[47]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.6074   data arrival time
                       0.0427    0.0006    1.5761 ^ u_sector2.u_input.word_data[47]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.6261   clock uncertainty
                                -0.0432    1.5829   library hold time
                                           1.5829   data required time
                                           0.0245   slack (MET)

Shift and capture give the same port, timed from another flop at the mean
register arrival, at +0.024 ns, the figure in the table. Both modes print the
same path:

::

   Startpoint: fit2_data[47] (input port clocked by core_clk)
   Endpoint: u_sector2.u_input.word_data[47]$_DFF_P_
                       0.0395    0.0006    1.3518 ^ u_sector1.u_fifo.g_entry[2].stored[47]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0000    1.3518 ^ input external delay
        1   11.6686    0.0328    0.0200    1.3718 ^ fit2_data[47] (in)
        1    5.0622    0.0457    0.1381    1.5099 ^ hold8632/X (sky130_fd_sc_hd__dlygate4sd2_1)
        1   45.0569    0.0728    0.0934    1.6034 ^ input174/X (sky130_fd_sc_hd__buf_6)
                       0.0731    0.0036    1.6069 ^ u_sector2.u_input.word_data[47]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.6069   data arrival time
                       0.0427    0.0006    1.5761 ^ u_sector2.u_input.word_data[47]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.6261   clock uncertainty
                                -0.0432    1.5829   library hold time
                                           1.5829   data required time
                                           0.0240   slack (MET)

Flat timing across both levels has the top's func setup path at ss, at
+1.320 ns:

::

   Startpoint: u_sector1.u_fifo.fill[2]$_DFF_PP0_
   Endpoint: u_merger.out_data[61]$_DFF_PP0_
                      0.072    0.000    4.283 ^ u_sector1.u_fifo.fill[2]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        5    0.019    0.217    0.842    5.125 v u_sector1.u_fifo.fill[2]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        1    0.019    0.204    1.256    6.381 v _05715_/X (sky130_fd_sc_hd__or4_4)
        1    0.009    0.252    1.319   14.002 v _09707_/X (sky130_fd_sc_hd__or4b_1)
                      0.297    0.110   14.580 v u_merger.out_data[61]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_2)
                                       14.580   data arrival time
                      0.128    0.003   16.983 ^ u_merger.out_data[61]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                              -0.400   16.583   clock uncertainty
                               0.059   16.642   clock reconvergence pessimism
                              -0.742   15.900   library setup time
                                       15.900   data required time
                                        1.320   slack (MET)

The worst flat func hold at ff is a scan stitch in sector 2's FIFO, where the
output of entry 0 drives the scan input (SCD) of entry 2 with no cell between
them, at +0.057 ns:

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
``reg_clk_out``, timed as data from the register clock gate through seven pad
buffers (the excerpt shows the first and the last) against the clock pin of a
chain flop at the mean register arrival. Both modes give +0.017 ns:

::

   Startpoint: clk (clock source 'core_clk')
   Endpoint: reg_clk_out (output port clocked by core_clk)
        7    0.055    0.126    0.156    0.960 ^ u_clock_reset.u_reg_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        1    0.003    0.023    0.096    1.056 ^ output378_pad7058/X (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.021    0.068    1.461 ^ output378_pad9980/X (sky130_fd_sc_hd__clkbuf_4)
        1    0.031    0.071    0.094    1.555 ^ output378/X (sky130_fd_sc_hd__buf_4)
                      0.071    0.001    1.556 ^ reg_clk_out (out)
                                        1.556   data arrival time
                      0.091    0.004    1.538 ^ u_chain1/g_stage[20].u_stage.slot_word[12]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                               0.050    1.588   clock uncertainty
                              -0.049    1.539   clock reconvergence pessimism
                               0.000    1.539   output external delay
                                        1.539   data required time
                                        0.017   slack (MET)
