run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
chain-layout-1,2026-12-25,5bd58b1+,gdr_chain,route,4.025,0.000,0.085,0,0,208173,"antenna fails on threshold[0], and power and ir stop because the testbench does not build"
chain-layout-2,2026-12-25,5bd58b1+,gdr_chain,route,4.040,0.000,0.083,0,0,208236,"timing and layout pass with the port buffers at their pins and the SRAM listed"
chain-decks-1,2026-12-25,5bd58b1+,gdr_chain,route,,,,0,0,208236,"drc and lvs pass, density not checked"
chain-logic-1,2026-12-25,174d3bb+,gdr_chain,route,,,,,,,"rtl fails on sync/rst_n, the other logic checks pass"
chain-logic-2,2026-12-25,174d3bb+,gdr_chain,route,,,,,,,"all logic checks pass with rst_n described as asynchronous"
chain-layout-3,2026-12-25,174d3bb+,gdr_chain,route,4.040,0.000,0.083,0,0,208236,"timing and layout pass on the rebuilt flow, whose DEF is the same byte for byte"
chain-decks-2,2026-12-25,174d3bb+,gdr_chain,route,,,,0,0,208236,"drc and lvs pass on the GDS written without time stamps"
top-layout-1,2026-12-25,3dca7eb+,gdr_top,route,,,,320,0,214790,"global route over by about 320 tracks in the band with the partition's layer cuts; timing and power stop: a delay cell named after an escaped instance name breaks the parasitics file, and one name serves a cell and a net"
top-layout-2,2026-12-25,3dca7eb+,gdr_top,route,-2.312,-11.380,-1.446,3,0,225550,"register reset bound counts the AXI input delay, reg_clk_out early in shift, scan_en slew at the merger; see top_forwarded_clock.rst"
top-layout-3,2026-12-25,3dca7eb+,gdr_top,route,1.020,0.000,-0.157,0,0,229630,"AXI inputs miss hold in shift, scan_en slew 0.90 ns; flat skew 0.62 ns at ss before the clock trim"
top-layout-4,2026-12-25,3dca7eb+,gdr_top,trim,0.053,0.000,-0.008,1,0,231100,"shift mode in repair and the clock trim after routing; one antenna into an SRAM pin, slew 0.752 ns; see top_clock_trim.rst"
top-layout-5,2026-12-25,3dca7eb+,gdr_top,trim,0.039,0.000,-0.010,0,0,230140,"antenna into u_sector2.u_ram.u_high/addr0[5] at 5248 of 3130, which the router read as 637; see top_diode_antenna.rst"
top-layout-6,2026-12-25,3dca7eb+,gdr_top,trim,0.027,0.000,-0.007,0,0,230710,"antenna passes with the diode read as diffusion; hold misses by 0.007 ns on fit1_eoe"
top-eco-1,2026-12-25,3dca7eb+,gdr_top,eco,0.050,0.000,-0.008,0,0,230730,"ECO on top-layout-6's parasitics: 4 hold buffers and 28 nets routed again, after margins of 0.12 and 0.03 ns had padded 4882 and 1382 ends"
top-layout-7,2026-12-25,3dca7eb+,gdr_top,eco,0.027,0.000,0.031,0,0,230730,"timing and layout pass; flat skew 0.34 ns at ss, insertion 5.72 ns"
top-logic-1,2026-12-25,3dca7eb+,gdr_top,eco,,,,,,230730,"crossings pass with the register reset listed as other; structure fails on 31 unread AXI data bits and strobes and 2 constant response bits; levels fails, the partition's decks run says PARTIAL"
top-logic-2,2026-12-25,3dca7eb+,gdr_top,eco,,,,,,230730,"structure and crossings pass with the unread AXI inputs and constant response bits listed"
top-decks-1,2026-12-25,3dca7eb+,gdr_top,eco,,,,0,1,230730,"lvs passes; drc fails once on npc.2 where an o21ai_0 abuts an and2_0 at (1071.42, 640.76); density not checked"
top-layout-8,2026-12-25,3dca7eb+,gdr_top,trim,-0.178,-0.236,0.003,0,0,227690,"o21ai_0 padded against npc.2; 123 pins over the slew limit behind setup repair's new buffers, and the register reset's shift bound misses by 0.18 ns"
top-layout-9,2026-12-25,3dca7eb+,gdr_top,trim,1.736,0.000,-0.009,0,0,228400,"shift bound is now its port budget plus one period; still 147 pins over the slew limit on the test controls' trees, which the repair passes over while they are constant"
top-layout-10,2026-12-25,3dca7eb+,gdr_top,trim,1.686,0.000,-0.007,0,0,228900,"slew passes with the case analysis lifted for repair; two input registers miss hold by 0.007 ns"
top-eco-2,2026-12-25,3dca7eb+,gdr_top,eco,1.825,0.000,-0.058,0,0,229135,"ECO on top-layout-10's parasitics: 41 hold buffers, 94 nets routed again, no antenna left"
top-layout-11,2026-12-25,3dca7eb+,gdr_top,eco,1.686,0.000,0.032,0,0,229135,"timing and layout pass; flat skew 0.38 ns at ss, insertion 5.74 ns"
top-logic-3,2026-12-25,3dca7eb+,gdr_top,eco,,,,,,229135,"structure and crossings pass on the final netlist; levels fails because the partition's latest run (its decks) says PARTIAL, and no whole run of the partition exists"
top-decks-2,2026-12-25,3dca7eb+,gdr_top,eco,,,,0,0,229135,"drc and lvs pass with o21ai_0 padded; the partition and the SRAMs are black boxes, density not checked"
flat-1,2026-12-25,29a6b29+,both,route,1.685,0.000,-1.479,0,0,,"own flat timing: func passes at ss and ff; shift hold fails on reg_clk_out; feeds the budget revision"
chain-budget-1,2026-12-25,6dafcd7,gdr_chain,route,4.610,0.000,0.081,0,0,,"timing run on the revised budgets fails sdc: the default entry bound rst_n's minimum; named entries moved ahead of it"
chain-whole-1,2026-12-25,60c5104,gdr_chain,eco,4.610,0.000,0.079,0,0,,"first whole run: 26 checks pass, gatesim fails on the sector path's bound assertions before reset"
top-whole-1,2026-12-25,60c5104,gdr_top,eco,,,,0,,,"whole run stopped early: equiv and rtl fail on the partitions' scan inputs, which the top segments drove"
chain-whole-2,2026-12-25,a73d195,gdr_chain,eco,4.610,0.000,0.079,0,0,,"gatesim fails from two start states: the register reset's fall within time 0 was missed"
top-whole-2,2026-12-25,a73d195,gdr_top,eco,,,,0,,,"stopped early: equiv, rtl, bench pass; structure fails on two drivers of each scan_out port"
chain-whole-3,2026-12-25,a73d195,gdr_chain,eco,4.610,0.000,0.081,0,0,207928,"gatesim fails from one start state: counters behind closed gates kept their start values under a reset asserted from time 0"
chain-whole-4,2026-12-25,00feb22,gdr_chain,eco,4.610,0.000,0.081,0,0,207928,"SIGNOFF PASS, 27 checks; recorded in runs/signoff.csv"
top-whole-4,2026-12-25,00feb22,gdr_top,eco,1.654,0.000,0.021,0,0,229595,"SIGNOFF PASS, 30 checks, levels passes on chain-whole-4; recorded in runs/signoff.csv"
checks-1,2026-12-25,00feb22,both,eco,1.529,0.000,-0.039,0,0,,"flat clocks 5.85 ns insertion and 0.43 ns skew at ss, hold buffers 0.79%, IR sum 0.048%, scan passes; flat shift hold fails on reg_clk_out"
top-timing-lockup,2026-12-25,a73d195+,gdr_top,trim,,,,0,,,"timing run before the ECO: clocks fails, scan_lockup_0 ends chain 0 and is a port register 0.82 ns from the mean arrival (0.80 allowed); the register-clock run now starts chain 0"
clock-1,2026-12-25,dfa453b,both,route,1.711,0.000,0.066,0,,,"flat timing passes in both modes (shift ff hold +0.066 ns), flat clocks 4.20 ns insertion and 0.39 ns skew at ss, 915 padding cells; one router spacing marker at u_chain2/overflow, as before; runs/clock_tree_rebuild.rst"
pre-1,2026-12-25,4210de2,both,eco,1.856,0.000,-0.010,0,0,,"make signoff in a separate build: netlists of both levels stop on a cell and a net of one name (clock_band_0), the top's gate-level simulation fails from a random start (pending flag), five input holds miss after the ECO; runs/whole_signoff_clean.rst"
pre-2,2026-12-25,bd554c1+,gdr_top,cts,,,,,,,"stopped by hand: the clock balance overshot by 0.6 ns (skew 0.89 ns at ss at the tree stage); learned delays now kept at their first estimates"
rc-1,2026-12-25,8609a8a,both,eco,1.320,0.000,0.016,0,0,,"clean checkout: gdr_chain SIGNOFF PASS, gdr_top fails gatesim (partition assertion from random start 2), every own check passes"
chain-whole-5,2026-12-26,aca670b,gdr_chain,eco,4.932,0.000,0.070,0,0,205277,"clean checkout (run rc-2): SIGNOFF PASS, 28 checks; recorded in runs/signoff.csv"
top-whole-5,2026-12-26,aca670b,gdr_top,eco,1.321,0.000,0.024,0,0,209019,"clean checkout (run rc-2): SIGNOFF PASS, 30 checks, levels on chain-whole-5; recorded in runs/signoff.csv"
rc-2,2026-12-26,aca670b,both,eco,1.320,0.000,0.016,0,0,,"make signoff from a clean checkout: both levels SIGNOFF PASS; flat timing passes in both modes at ss and ff, flat clocks 4.36 ns and 0.38 ns at ss, hold buffers 0.54%, IR sum 0.046%, scan passes, cell kinds pass; make handoff and check-views pass"
release-chain-1,2026-12-26,0b07907,gdr_chain,eco,4.932,0.000,0.070,0,0,205277,"signoff run --release on the build of rc-2 (design of aca670b): SIGNOFF PASS, 29 checks with the record"
release-top-1,2026-12-26,0b07907,gdr_top,eco,1.321,0.000,0.024,0,0,209019,"signoff run --release on the build of rc-2 (design of aca670b): SIGNOFF PASS, 31 checks with the record"
density-1,2026-12-26,a9d9498,both,eco,,,,,0,,"sign-off's drc check alone on the build of rc-2 with the kit's density rules added: both levels pass; density is now on in both configurations"
release-chain-2,2026-12-26,b0b28ab,gdr_chain,eco,4.932,0.000,0.070,0,0,205277,"signoff run --release with the density rules on, on the build of rc-2 (design of aca670b): SIGNOFF PASS, 29 checks with the record"
release-top-2,2026-12-26,b0b28ab,gdr_top,eco,1.321,0.000,0.024,0,0,209019,"signoff run --release with the density rules on, on the build of rc-2 (design of aca670b): SIGNOFF PASS, 31 checks with the record"
capture-1,2026-12-26,127c7b2+,both,eco,2.877,0.000,0.016,0,0,,"mode capture's new constraints read on the routed layout of rc-2: top sign-off timing 63 of 63 items pass (capture setup +3.121 ns at ss, hold +0.024 ns at ff), flat capture +2.877 ns and +0.016 ns; nothing to fix"
rc-3,2026-12-26,3a3e404,both,eco,1.418,0.000,0.062,0,0,,"make signoff from a clean checkout with capture in every mode loop: both levels SIGNOFF PASS (28, 30), every own check passes; the tree stage padded the forwarded clock once more with capture loaded, so flat shift setup fell from +2.877 to +2.575 ns; padding moved ahead of capture and the release runs were stopped"
sat-1,2026-12-26,e5a255c+,gdr_top_saturate,eco,1.024,0.000,0.033,0,,,"first ECO layout, 244 gates: frozen fails on an except that matched no change (fill cells are not counted), electrical fails 142 pins on the new gates' long wires"
sat-2,2026-12-26,e5a255c+,gdr_top_saturate,eco,,,,0,,,"stronger last gates: 10 slew misses on the increment's new branch from sectors 2 and 3"
sat-3,2026-12-26,e5a255c+,gdr_top_saturate,eco,,,,0,,,"buffers every 400 um on the long branches, 262 cells: frozen, electrical and slack pass"
sat-function-1,2026-12-26,e5a255c+,gdr_top_saturate,eco,,,,,,,"sign-off's design, structure, rtl, crossings, bench, coverage, gatesim and mutants on the ECO: all pass, mutants 49 of 50 (92 survives)"
sat-scan-1,2026-12-26,e5a255c+,gdr_top_saturate,eco,,,,,,,"flat checks on the ECO's top: the scan simulation cannot trace chain 4, because the new AND took over an inverter pair that also drives a scan input; loads are now found past buffers and inverters"
sat-full-1,2026-12-26,e5a255c+,gdr_top_saturate,eco,,,,0,0,,"whole ECO sign-off on the layout before the scan-path fix: electrical fails on sector 2's event increment flop driving 192 fF; the rest passes"
sat-5,2026-12-26,4e5339f+,gdr_top_saturate,eco,,,,0,,,"event increment buffered to the far counter, 265 cells: frozen, electrical and slack pass"
chain-whole-6,2026-12-26,1fb1f00,gdr_chain,eco,4.932,0.000,0.070,0,0,205277,"clean checkout (run rc-4): SIGNOFF PASS, 28 checks, capture included (setup +21.472 ns, hold +0.070 ns); recorded in runs/signoff.csv"
top-whole-6,2026-12-26,1fb1f00,gdr_top,eco,1.321,0.000,0.024,0,0,209019,"clean checkout (run rc-4), release 1.1's top: SIGNOFF PASS, 30 checks, capture setup +3.118 ns and hold +0.024 ns; recorded in runs/signoff.csv"
saturate-whole-1,2026-12-26,1fb1f00,gdr_top_saturate,eco,0.814,0.000,0.025,0,0,210969,"clean checkout (run rc-4), the ECO on top-whole-6: SIGNOFF PASS, 31 checks; 265 cells added, none moved or removed, 692 nets rerouted; equivalence with the resynthesized patched RTL; mutants 49 of 50"
rc-4,2026-12-26,1fb1f00,both,eco,0.813,0.000,0.018,0,0,,"make signoff from a clean checkout: gdr_chain, gdr_top and gdr_top_saturate SIGNOFF PASS, eco-tests 6 of 6, checks on the ECO's top pass (flat setup +0.813/+2.808/+2.808 ns in func/shift/capture at ss, hold +0.057/+0.018/+0.018 ns at ff, insertion 4.36 ns, skew 0.38 ns, hold buffers 0.53%, IR sum 0.046%, scan pass); release 1.1's top alone: +1.320/+2.875 ns and +0.057/+0.017 ns; make handoff and check-views pass"
ci-3,2026-12-26,1fb1f00,both,,,,,,,,"CI from a fresh clone with an empty HOME: 14 passed, 0 failed, 601 s"
release-chain-3,2026-12-26,91a6863,gdr_chain,eco,4.932,0.000,0.070,0,0,205277,"signoff run --release on the build of rc-4 (design of 1fb1f00): SIGNOFF PASS, 29 checks with the record"
release-top-3,2026-12-26,91a6863,gdr_top,eco,1.321,0.000,0.024,0,0,209019,"signoff run --release on the build of rc-4, release 1.1's top: SIGNOFF PASS, 31 checks with the record"
release-saturate-1,2026-12-26,91a6863,gdr_top_saturate,eco,0.814,0.000,0.024,0,0,210969,"signoff run --release on the build of rc-4, the release 1.2 ECO: SIGNOFF PASS, 32 checks with the record and the frozen goals"
mutants-1,2026-12-26,eac423c,both,,,,,,,,"sign-off's bench, coverage and mutant checks of both configurations with the new stimulus of run last: partition 30 of 30 and 19 of 20 (16 caught, 98 survives), top 30 of 30 and 19 of 20 (92 survives); simulation 7.6 and 8.3 s"
ci-4,2026-12-26,5862d7d,both,,,,,,,,"CI from a fresh clone with an empty HOME, with the new stimulus of run last: 14 passed, 0 failed, 616 s"
chain-function-2,2026-12-26,b91b139+,gdr_chain,,,,,,,,"sign-off's lock, design, bench, coverage, gatesim and mutant checks of the partition with run testmode added to its design file: all pass (bench 14 of 14 items), mutants 30 of 30 and 19 of 20 (98 survives), simulation 7.5 s"
ci-5,2026-12-26,aa88a29,both,,,,,,,,"CI from a fresh clone with an empty HOME, after the model depth and the partition's testmode run: 14 passed, 0 failed, 629 s"
first-100,2026-12-26,5aaa0de,both,eco,-2.528,-228.214,0.057,0,0,210969,"release 1.2's routed layouts of rc-4 timed at 10 ns: partition passes (+1.599 setup, +0.070 hold); ECO's top -2.519 ns at sign-off and 12 outputs at -0.865 ns; flat 199 endpoints miss in seven classes (runs/grade_100.rst)"
grade-1,2026-12-26,5aaa0de+,gdr_top_100,route,0.012,0.000,0.031,0,2,,"patches 10 and 20 (output and skid registers behind gates), rebuilt top: top +0.096 ns; flat +0.012 ns from out_ready to the stage's gates; out_ready's port buffer turned into logic by repair (electrical fails)"
grade-2,2026-12-26,5aaa0de+,gdr_top_100,route,-0.190,,0.067,0,2,,"+ patch 30 and an enable multiplexer on the output register: flat -0.190 ns into the event counter's gate, -0.06 ns from out_ready into 75 output bits, +0.02 ns on the reset into u_chain3"
grade-3,2026-12-26,5aaa0de+,gdr_top_100,route,0.021,0.000,-0.006,0,2,,"+ patches 40 and 50 (synchronizer copies): flat +0.021 ns; top +0.063 ns setup, -0.006 ns hold before the ECO round; global route shows 9-bit carries at -0.58 ns"
grade-4,2026-12-26,df6f39c+,gdr_top_100,eco,0.258,0.000,0.044,0,2,,"+ patch 60, output stage as a two-entry FIFO, delay cell swap on the reset's output mask: top and flat timing pass, clocks 4.43/0.42 ns; sign-off fails crossings (synchronizer copies) and DRC npc.2 once"
grade-5,2026-12-26,805d77f+,gdr_top_100,eco,0.518,0.000,0.065,0,2,213734,"patch 50 as reset registers: sign-off passes but for DRC m4.7 (one met4 hole of 0.11 um2 at an SRAM pin), which the hole stage then filled (DRC and LVS pass on the route stage's layout)"
chain-100-1,2026-12-26,0b281e8+,gdr_chain_100,eco,1.599,0.000,0.070,0,0,205277,"the released partition at 10 ns with the revised budgets: SIGNOFF PASS, 28 checks, recorded"
ci-6,2026-12-26,0b281e8,both,,,,,,,,"CI from a fresh clone with an empty HOME, with the grade's tests and function checks: 16 passed, 0 failed, 1,198 s"
rc-5,2026-12-26,0b281e8,both,eco,0.813,0.000,0.018,0,0,,"make signoff from a clean checkout, release 1.2: final DEFs of gdr_chain, gdr_top and gdr_top_saturate byte for byte those of rc-4; all three SIGNOFF PASS (28, 30, 31 checks, recorded), ECO tests 6 of 6, checks pass"
grade-whole-1,2026-12-26,a497005,gdr_top_100,eco,0.518,0.000,0.065,0,0,213734,"make grade-signoff in the checkout of rc-5: gdr_chain_100 (28 checks) and gdr_top_100 (31) SIGNOFF PASS, recorded; grade tests 13 of 13; flat +0.434/+0.067 func, +2.774/+0.047 shift and capture; clocks 4.08/0.35 ns at ss; hold buffers 0.51%; IR sum 0.061%; scan pass; one routing hole filled"
grade-handoff-1,2026-12-26,a497005,both,,,,,,,,"make grade-handoff on the build of rc-5: 32 files, check-views PASS against gdr_chain_100 and gdr_top_100"
release-chain-100-1,2026-12-26,6b7ed1a,gdr_chain_100,eco,1.599,0.000,0.070,0,0,205277,"signoff run --release on the build of rc-5, the 100 MHz grade's partition: SIGNOFF PASS, 29 checks with the record"
release-top-100-1,2026-12-26,6b7ed1a,gdr_top_100,eco,0.518,0.000,0.065,0,0,213734,"signoff run --release on the build of rc-5, the 100 MHz grade's top: SIGNOFF PASS, 32 checks with the record and the frozen table"
ci-7,2026-12-26,6b7ed1a,both,,,,,,,,"CI from a fresh clone with an empty HOME at the release commit of 1.3: 16 passed, 0 failed, 937 s"
ci-8,2026-12-26,4707068,both,,,,,,,,"CI from a fresh clone with an empty HOME at the landing commit of release 1.3: 16 passed, 0 failed, 791 s"
lp-1,2026-12-26,5831f2b+,gdr_top_100_lp,route,,,,0,,,"release 1.4's first layout: word gate, input regions, clkbuf_8 trees and gate leaves, decaps, trim to the partitions; sign-off's timing fails the clock-pin slew at tt (243 ps on the gates' clkbuf_8 leaves, 1,057 pins)"
lp-2,2026-12-26,5831f2b+,gdr_top_100_lp,eco,-0.385,-0.499,0.061,0,0,211598,"gates' leaves back on clkbuf_16; the top's workload power 26.31 -> 21.32 mW; s_axi_aresetn to s_axi_wready misses setup through a delay cell of the tree stage's hold repair"
lp-3,2026-12-26,fc1d947+,gdr_top_100_lp,eco,,,,0,,,"tree ends to the partitions at the tree stage too: 21.37 mW, no gain; antenna violation at u_chain2/stall after the ECO's reroute (ratio 758, at most 400)"
lp-4,2026-12-26,fc1d947+,gdr_top_100_lp,route,,,,0,,,"clock gates from synthesis for 108 bits: the taps' target 0.6 ns later and 58 clock pins over 150 ps at tt; not kept"
lp-5,2026-12-26,fc1d947+,gdr_top_100_lp,eco,-0.287,-0.287,,0,0,212990,"clkbuf_1 trim cells: 1,212 padding cells for 1.87 mW, no gain, not kept; the decaps were lost to remove_fillers in the stages after routing"
lp-6,2026-12-26,fc1d947+,gdr_top_100_lp,eco,-0.341,-0.697,,0,0,212504,"placement without the buffers that the placer's timing iterations kept: 21.15 mW"
lp-7,2026-12-26,fc1d947+,gdr_top_100_lp,cts,,,,,,,"stopped: the sources were rebuilt under the run, then the tree stage stopped on a check of the reset input delay, which showed that the timer already counts the forwarded clock at the tree stage; that adjustment was dropped"
lp-8,2026-12-26,fc1d947+,gdr_top_100_lp,route,-0.059,-0.059,-0.043,0,,,"dont_touch on the reset mask's nets and cells: the tree stage's hold repair still put a delay cell on s_axi_rvalid's path; not kept"
lp-9,2026-12-26,fc1d947+,gdr_top_100_lp,eco,,,-0.043,0,,,"stopped in the ECO round: the fill-clearing procedure had been lost from the setup in an edit; restored, and the run repeated as lp-11"
lp-10,2026-12-26,fc1d947+,gdr_top_100_lp,eco,0.537,0.000,0.034,0,0,214961,"count gates (patch 20), padding behind the gates, the reset mask's hold left to the ECO round: 20.53 mW, the block 52.25 mW (-9.96%); SIGNOFF FAIL on the record only"
lp-11,2026-12-26,fc1d947+,gdr_top_100_lp,eco,0.454,0.000,0.062,0,0,215296,"lp-10 with the nets buffered again after placement (the code of 78e91b2): 20.35 mW, the block 52.07 mW (-10.3%), idle 18.58 mW; SIGNOFF FAIL on the record only"
rc-6,2026-12-26,78e91b2,both,eco,,,,,,,"checkout A: make signoff SIGNOFF_FLAGS=--record from a clean checkout; final DEFs b3aa59f4, eb5ea528, 3bb2479d as in rc-5; gdr_chain, gdr_top, gdr_top_saturate SIGNOFF PASS, ECO tests and checks pass"
rc-6,2026-12-26,78e91b2,gdr_top_100,eco,0.518,0.000,0.065,0,0,213734,"checkout A after make signoff: make grade-signoff; final DEF 383259bf as in rc-5; gdr_chain_100 and gdr_top_100 SIGNOFF PASS, 13 test targets and checks pass"
rc-6,2026-12-26,78e91b2,gdr_top_100_lp,eco,0.454,0.000,0.062,0,0,215296,"checkout B: make grade-signoff for release 1.3's layout (same DEF; its sign-off fails on the frozen table only, no release 1.2 top there), then make lp-signoff: SIGNOFF PASS, 17 test targets, checks, power kinds and idle power pass; final DEF 5ddbee7f as in lp-11"
ci-9,2026-12-26,78e91b2,both,,,,,,,,"CI from a fresh clone with an empty HOME, beside the clean runs: 18 passed, 0 failed, 1574 s"
release-top-100-lp-1,2026-12-26,e3c472d,gdr_top_100_lp,eco,0.454,0.000,0.062,0,0,215296,"signoff run --release on checkout B's build of rc-6: SIGNOFF PASS, 32 checks with the record and the frozen table"
lp-handoff-1,2026-12-26,e3c472d,both,,,,,,,,"make lp-handoff on checkout B's build of rc-6: 32 files, check-views PASS against gdr_chain_100 and gdr_top_100_lp"
ci-10,2026-12-26,262b75c,both,,,,,,,,"CI from a fresh clone with an empty HOME at the landing commit of release 1.4: 18 passed, 0 failed, 1412 s"
sp-1,2026-12-26,203f403-,gdr_chain,place,,,,,,,"spare gates' enable tied low: sign-off's early run fails constrained, 20 chain links after the spare flops timed in no mode, since its timer takes the gate's clock as a constant in shift too"
sp-2,2026-12-26,203f403-,gdr_chain,eco,1.596,0.000,0.058,0,0,208023,"a spare gate for each cluster: every check but the record passes; power 8.013 mW against 7.931, the 15 gates 0.041 mW and the band buffers 0.039 mW more"
sp-3,2026-12-26,203f403,gdr_top_100_sp,eco,0.076,0.000,0.061,0,0,222182,"gates shared by four clusters (partition 7.961 mW, passes but the record); top passes 29, fails levels and lvs for the unrecorded partition; top cells 20.87 mW after the ECO round's hold delay cells at the fitter ports (fitter inputs 0.28 ns short of hold before it); the change's NOR2 152.5 um from its sources; scan_en's branch on met4 under a spare gate's enable"
sp-5,2026-12-26,60315ff-,gdr_top_100_sp,route,,,,0,,,"eight clusters within 600 um to a gate: six leaves behind one gate at 0.96 ns of slew"
sp-6,2026-12-26,60315ff-,gdr_chain_100_sp,eco,,,-0.025,0,0,,"one spare gate for the whole partition: 155 ps of clock-pin slew at tt in shift and a spare flop's scan input 25 ps short of hold; the top's fitter inputs 0.28 ns short of hold before the ECO round"
sp-7,2026-12-26,60315ff,gdr_chain_100_sp,eco,1.607,0.000,0.076,0,0,207458,"partition of release 1.5: SIGNOFF PASS, 29 checks, recorded; 15 clusters, 1.06% of cells, worst register 133.4 um from a cluster; 7.9606 mW; the top on it fails antenna on fit0_data[27] (432 against 400), a cluster in the sector input's region beside the port buffer"
sp-8,2026-12-26,b91b812,gdr_top_100_sp,eco,,,,0,0,,"clusters out of small regions: antenna still fails on fit3_data[36] (535 against 400), the repair's diodes finding no site in the region; mapping 147.1 um"
sp-9,2026-12-26,aee5f22,gdr_top_100_sp,eco,0.029,0.000,0.025,0,0,224737,"release 1.5's top: diodes beside gates in their region, the mask outputs' hold delay moved off s_axi_aresetn's bound (it missed by 0.79 ns first); SIGNOFF PASS, 31 checks, recorded; top cells 20.506 mW, block 52.35 mW (-9.79% against 1.3); 39 clusters, 2.82%, worst register 138.3 um; change mapped within 139.4 um"
release-chain-100-sp-1,2026-12-26,aee5f22,gdr_chain_100_sp,eco,1.607,0.000,0.076,0,0,207458,"signoff run --release on release 1.5's partition: SIGNOFF PASS, 30 checks with the record"
mo-1,2026-12-26,3f86478,gdr_top_100_mo,eco,,,,,,,"on run sp-3's top: a spare gate's enable on scan_en's branch, which ran on met4, so the change would reroute a frozen mask; the hold step refuses it"
mo-2,2026-12-26,3f86478,gdr_top_100_mo,route,,,,0,1,,"the router leaves one spare NOR2's two new inputs touching on met1 under the held wires; that spare is left free"
mo-3,2026-12-26,1c226d5-,gdr_top_100_mo,route,,,,0,0,,"routed clean on run sp-7's base: 66 changed nets, no violation or antenna on them; sign-off passes frozen (9 items), equiv and rtl, and fails the base's antenna violation"
mo-4,2026-12-26,b91b812,gdr_top_100_mo,route,,,,0,,,"a kept net's branch started at a clock gate's enable pin, whose access points lay under the net's own wiring: the router stops (DRT-0073); branches now start at the driver"
mo-5,2026-12-26,bf50f82,gdr_top_100_mo,eco,-0.286,-0.286,,0,0,,"on run sp-8's base: weak spare gates drive up to 150 um at 1.09 ns of slew, and the read address misses setup by 0.29 ns into s_axi_rdata[2]"
mo-6,2026-12-26,1c226d5,gdr_top_100_mo,eco,,,,0,0,,"buffers on the change's long nets and a mapping for short wires: timing and electrical pass on run sp-8's base"
rc-7,2026-12-26,aee5f22,both,eco,,,,,,,"fresh clone, releases 1.2 to 1.4's layouts stage by stage with their timing runs, no full sign-off: final DEFs b3aa59f4, eb5ea528, 3bb2479d, 383259bf, 5ddbee7f, byte for byte those of rc-6"
ci-11,2026-12-26,bf50f82,both,,,,,,,,"CI from a fresh clone with an empty HOME: 21 passed, 0 failed, 1770 s (beside the layout runs)"
ci-12,2026-12-26,aee5f22,both,,,,,,,,"CI from a fresh clone with an empty HOME at the code of releases 1.5 and 1.6: 21 passed, 0 failed, 1902 s (beside the layout runs)"
release-top-100-sp-1,2026-12-26,aee5f22,gdr_top_100_sp,eco,0.029,0.000,0.025,0,0,224737,"signoff run --release on release 1.5's top: SIGNOFF PASS, 32 checks with the record and the frozen table"
mo-7,2026-12-26,aee5f22,gdr_top_100_mo,eco,0.023,0.000,0.026,0,0,224737,"release 1.6 on run sp-9's top: 4 flops and 34 cells on 8 clusters within 139.4 um, 75 nets, masks li1 to met3 alone; 30 of 31 checks pass, electrical fails on two nets of the change (slew 1.048 and 0.879 ns against 0.75); flat checks pass"
mo-handoff-1,2026-12-26,aee5f22,both,,,,,,,,"make mo-handoff: views of release 1.6 with release 1.5's partition packaged; check-views fails on the sign-off verdict of release 1.6 alone"
rc-7b,2026-12-26,2d6ca71,both,eco,,,,,,,"same fresh clone, make sp-signoff then make mo-signoff: final DEFs b711cc8a, 4d3f2f2d and 9ca2c99e, byte for byte those of sp-7, sp-9 and mo-7; the three sign-offs fail record (no rows at that commit) and levels, and release 1.6's also electrical as in mo-7; sp-tests fail grade-formal-bad on a proof file of release 1.3's folder (fixed in 5af8b4f); checks, masks and mo-tests pass"
mo-8,2026-12-26,f0ce443,gdr_top_100_mo,eco,0.026,0.000,0.027,0,0,224737,"mapping under wire limits by cell kind, with a buffer after the clear term's inverter: 39 cells on 8 clusters within 139.4 um, 78 nets, three spare gates opened; every electrical item passes and the check fails only on the pending row; masks, checks and mo-tests pass"
mo-9,2026-12-26,bf75a2c,gdr_top_100_mo,eco,0.027,0.000,0.026,0,0,224737,"mapping that also opens as few spare gates as it can: one gate, 39 cells on 8 clusters within 139.4 um, 75 nets; SIGNOFF PASS, 32 checks; final DEF 13bf1281; worst slew of a changed net 0.680 ns at ss (an address port's input buffer); make mo-signoff passes (masks li1 to met3, mo-map-bad, checks, mo-tests)"
record-mo-9,2026-12-26,bf75a2c,gdr_top_100_mo,eco,0.027,0.000,0.026,0,0,224737,"signoff run --record on run mo-9's layout: SIGNOFF PASS, 31 checks, 17 figures written to runs/signoff.csv"
ci-13,2026-12-26,bf75a2c,both,,,,,,,,"CI from a fresh clone with an empty HOME with the mapping's test: 22 passed, 0 failed, 1799 s (beside the layout runs)"
release-top-100-mo-1,2026-12-26,426fad6,gdr_top_100_mo,eco,0.027,0.000,0.026,0,0,224737,"signoff run --release on run mo-9's layout: SIGNOFF PASS, 32 checks with the record and the frozen table"
mo-handoff-2,2026-12-26,426fad6,both,,,,,,,,"make mo-handoff on run mo-9's layout: views of release 1.6 with release 1.5's partition packaged; check-views passes"
ci-14,2026-12-26,3b29f22,both,,,,,,,,"CI from a fresh clone with an empty HOME, with the steps four at a time after the steps whose folders they share (the side-by-side runner and content dates written atomically, committed next): 22 passed, 0 failed, 1126 s beside two sign-off runs"
rc-7c,2026-12-26,13c17a2,both,eco,0.027,0.000,0.026,0,0,224737,"same fresh clone: make mo-signoff rebuilt release 1.6 on the clone's release 1.5, final DEF 13bf1281, byte for byte mo-9 (its sign-off failed levels alone, on the partition report of commit 2d6ca71); masks, mo-map-bad, checks and mo-tests pass; then sign-off again in the clone: gdr_chain_100_sp SIGNOFF PASS 30, gdr_top_100_sp SIGNOFF PASS 32, gdr_top_100_mo SIGNOFF PASS 32"
ci-15,2026-12-26,59193bf,both,,,,,,,,"CI from a fresh clone with an empty HOME at the landing's code, four steps at a time: 22 passed, 0 failed, 861 s"
mo-10,2026-12-26,2f9ce6e,gdr_top_100_mo,eco,0.027,0.000,0.026,0,0,224737,"make mo-signoff at the landing's code, with the diode round: final DEF 13bf1281 as mo-9 (no net needed a diode); SIGNOFF PASS, 32 checks; masks, mo-map-bad, mo-diode-test, checks and mo-tests pass"
ci-16,2026-12-26,2f9ce6e,both,,,,,,,,"CI from a fresh clone with an empty HOME at the landing's code: 22 passed, 0 failed, 979 s beside run mo-10"
ci-17,2026-12-26,0c9ef45,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME at the landing's code (later commits change docs and records only): 22 passed, 0 failed, 958 s"
deep-1,2026-12-27,572208a+,gdr_top_deep,route,0.757,0.000,,0,,,"release 1.7's floorplan with a stand-in RTL (the larger SRAM, eight address bits): die 3256.34 x 2167.84 um, band 487 um; global route of the placed top no overflow, +0.757 ns with ideal clocks; tree 5.30 ns and 0.43 ns at ss after the trim; builder trees below the gate taps 5.85 ns at the tree stage (not kept); four trunk drivers and twelve leaves 5.18 ns (kept)"
deep-2,2026-12-27,572208a+,gdr_top_deep,place,-0.119,,,1,,,"release 1.7's RTL: global route overflow 1 on met1 at the merger region's corner (2981, 90); the fill count to output register path misses by 0.119 ns with ideal clocks, 4 ns of it wire to the strip under the output pins"
deep-3,2026-12-27,572208a+,gdr_top_deep,place,0.588,,,0,,,"output register at the top of the south-east corner, arbitration at the band's east end: no overflow, +0.588 ns with ideal clocks"
deep-4,2026-12-27,572208a+,gdr_top_deep,route,,,-0.040,0,,,"first timing run on the routed top: slew over 0.75 ns at 25 clock pins, worst the east column's clk0 taps fed straight from the trunk (0.99 ns); hold -0.040 ns at fit1_data[0]"
deep-5,2026-12-27,83f942c+,gdr_top_deep,route,2.048,0.000,0.029,0,,,"SRAM taps fed through repeaters, spare flops on the shortest chain within 400 um (chains within 1.34%; 300 um gave 2.00%, 600 um -0.637 ns at global route): timing passes, slew 0.80 ns at the eastern trunk drivers' inputs"
deep-6,2026-12-27,8abe54c+,gdr_top_deep,eco,0.130,,-0.303,0,,,"a buffer at the core's middle in front of the trunk drivers: slew passes, every arrival 0.5 ns later, AXI output hold -0.303 ns after the ECO round; not kept"
deep-7,2026-12-27,8abe54c+,gdr_top_deep,route,,,,0,,,"the root's net at twice the width and spacing: slew 1.03 ns at the eastern trunk drivers; not kept"
deep-8,2026-12-27,8abe54c+,gdr_top_deep,route,-0.063,,0.047,0,,,"trunk drivers a tenth into their stretches: slew passes; fit1_eoe misses setup by 0.063 ns behind seven delay cells from the tree stage's hold repair on placement estimates"
deep-9,2026-12-27,8abe54c+,gdr_top_deep,eco,0.206,0.000,0.061,0,0,261137,"repair at the tree stage on the trial global route: sign-off passes timing, layout and function checks, fails frozen (no view of release 1.2's SRAM), LVS and levels (partition not yet passed) and record; flat 0.164/0.051 ns, clock 5.117/0.407 ns at ss, hold buffers 2.65%; dry run of release 1.6's change fails by 9 um on a read select"
deep-9c,2026-12-27,ab8464e+,gdr_top_deep,route,0.849,,0.120,0,,,"third clock attempt, only register, partition and SRAM taps set the taps' target: about 4.9 ns and 0.6 ns at ss on the top's own report; not kept"
deep-stall-1,2026-12-27,f77d942,both,,,,,,,,"make deep-stall-figures: single stall 335 cycles (release 1.2) and 785 cycles (release 1.7) at phases 207 to 210, recovery 2,075 and 4,987 cycles, event period 193.0 cycles in step; both simulators agree"
chain-deep-1,2026-12-27,f77d942+,gdr_chain_deep,eco,4.940,0.000,0.076,0,0,207458,"release 1.5's partition at 75 MHz, frozen against the released partition: SIGNOFF PASS, 29 checks, recorded"
deep-10,2026-12-27,f77d942+,gdr_top_deep,eco,,,,0,,,"two spare clusters among the read data registers: the ECO round stops on a padding fault, a hold buffer against a fixed spare tie cell"
deep-11,2026-12-27,823c0ce+,gdr_top_deep,eco,,,,0,,,"the ECO round blocks the sites beside fixed padded cells: one cell placed again, round passes; dry run of release 1.6's change passes (39 cells on 10 clusters within 112.8 um); 56 clusters, 3.43% of the top's cell area, worst register 141.8 um"
ci-18,2026-12-27,59c57d3,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME, with release 1.7's steps: 29 passed, 0 failed, 1371 s beside two sign-off runs"
ci-19,2026-12-27,f6a79e6,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME at the landing's code (later commits change docs and records only): 29 passed, 0 failed, 1275 s beside run rc-8's judges"
rc-8,2026-12-27,d87ed4f,both,eco,0.107,0.000,0.061,0,0,,"fresh clone, make releases SIGNOFF_FLAGS=--record RUN=rc-8 RELEASE_JOBS=3: every release in a row in 9,204 s; all 11 configurations SIGNOFF PASS (recorded), every release's tests and checks pass; DEFs b3aa59f4, eb5ea528, 3bb2479d, 383259bf, 5ddbee7f, b711cc8a, 4d3f2f2d, 13bf1281 as rc-7 to rc-7c, and 22b7cf44 for release 1.7 as deep-11; figures in this row are release 1.7's flat func setup and hold"
deep-handoff-1,2026-12-27,f6a79e6,both,,,,,,,,"make deep-handoff on rc-8's build of release 1.7: 32 files packaged, check-views passes"
deep-function-1,2026-12-27,8abe54c+,gdr_top_deep,,,,,,,,"signoff --only lock,design,bench,coverage,mutants with the unchanged modules kept: bench and coverage pass; mutants cannot run, the mutated top's netlist cannot drive the kept gdr_counters' array outputs"
deep-function-2,2026-12-27,8abe54c+,gdr_top_deep,,,,,,,,"the same without gdr_counters kept: mutants cannot run, gdr_registers' array inputs"
deep-function-3,2026-12-27,8abe54c+,gdr_top_deep,,,,,,,,"mutants drawn from the sector's units, the counters and the register file: 29 of 30 and 20 of 20 caught; survivor 20 (bit 31 of a saturating sum)"
chain-deep-0,2026-12-27,8abe54c+,gdr_chain_deep,eco,4.940,0.000,0.076,0,0,207458,"release 1.5's partition at 75 MHz frozen against its own final DEF, then against a copy of it: frozen fails both times (the start is the final layout itself) and record has no row; every other check passes"
ci-20,2026-12-27,c051487,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME at the landing's code and records: 29 passed, 0 failed, 1075 s alone"
hold-view-1.2,2026-12-27,3cd1e2b,gdr_top,cts,,,-0.149,,,,"release 1.2's tree stage run again on rc-8's build (d87ed4f) with HOLD_VIEW set, so that it writes the hold slack that repair sees (build/views/hold_view_1.2.tsv): its hold report equals rc-8's (sha256 47fbfab8), 342 hold buffers at the stage; the figure is the worst hold slack in the view, fit2_data[21] in shift at ff"
hold-view-1.7,2026-12-27,3cd1e2b,gdr_top_deep,cts,,,-1.915,,,,"release 1.7's tree stage run again on rc-8's build (d87ed4f) with HOLD_VIEW set (build/views/hold_view_1.7.tsv): its hold report equals rc-8's (sha256 5ab76789), 2,371 hold buffers at the stage; capture counts its port budgets from spare_15_flop_0/CLK, which capture does not clock; the figure is the worst hold slack in the view, fit2_data[31] in capture at ff"
deep-r2-0,2026-12-27,3cd1e2b+,gdr_top_deep_r2,place,,,,,,,"release 1.8's place stage while the restitch was written, not kept: the chain walk stopped at a placer's inverter pair; with each chain's own members the longest link was 2,032 um; pieces of a Hilbert order gave 1,639 um; restitching before the spares left the chains at 584 to 602 flops (3%)"
deep-r2-1,2026-12-27,1cb40b0+,gdr_top_deep_r2,eco,1.181,0.000,0.039,0,0,243245,"make deep-r2-layout (layout at 1cb40b0, documents uncommitted) and make deep-r2-judge at 4757499: final DEF 4f0aee0a; every check of gdr_top_deep_r2 passes but record (no recorded row yet); 471 hold buffers at the tree stage, 486 (2,971.6 um2) final; flat +1.130/+0.053 ns, clock 4.155/0.322 ns at ss on sign-off's extraction; chains 591 to 594 flops, longest link 919.9 um; farthest gated register 285.0 um; the ECO round found nothing to mend"
ci-21,2026-12-27,e424198,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME at release 1.8's code (later commits change documents and records only): 29 passed, 0 failed, 1375 s beside run rc-9's layouts and judges (load about 30 on 15 cores)"
ci-22,2026-12-27,7d82e3e,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME (release 1.8's code, documents and records as at this commit): 29 passed, 0 failed, 1175 s beside two of run rc-9's judges"
rc-9,2026-12-27,575f51e,both,eco,1.130,0.000,0.053,0,0,,"fresh clone, make releases SIGNOFF_FLAGS=--record RUN=rc-9 RELEASE_JOBS=3 THREADS=4: every release in a row, release 1.8 included, in 9,431 s; all 12 configurations SIGNOFF PASS (recorded), every release's tests and checks pass; DEFs b3aa59f4, eb5ea528, 3bb2479d, 383259bf, 5ddbee7f, b711cc8a, 4d3f2f2d, 13bf1281, 22b7cf44 as rc-8, and 4f0aee0a for release 1.8 as deep-r2-1; the figures are release 1.8's flat func setup and hold"
deep-r2-release-1,2026-12-27,575f51e,gdr_top_deep_r2,,1.181,0.000,0.039,0,0,243245,"signoff run --release on rc-9's build with --out build/signoff_release, beside the partition's own --release run there, twice (the second alone): 31 checks pass, record fails on power_mw, 136.33 against the recorded 144.29; cells and SRAMs draw 54.845 mW by instance in both, and the partitions' share is 81.48 against 89.44 mW, taken from the partition run beside the output folder (a plain --only power run there also gives 136.33)"
chain-deep-release-1,2026-12-27,575f51e,gdr_chain_deep,,4.940,0.000,0.076,0,0,207458,"signoff run --release on rc-9's build: SIGNOFF PASS, 30 checks"
deep-r2-release-2,2026-12-27,575f51e,gdr_top_deep_r2,,1.181,0.000,0.039,0,0,243245,"signoff run --release on rc-9's build with --out build/signoff/gdr_top_deep_r2, beside the partition's run of rc-9 where the levels check looks: SIGNOFF PASS, 32 checks, power_mw 144.29 as recorded"
deep-r2-handoff-1,2026-12-27,5524004,both,,,,,,,,"make deep-r2-handoff on rc-9's build: 32 files packaged with their manifest, check-views passes"
ci-23,2026-12-27,baaaa44,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME at the landing's code and records, alone on the machine: 29 passed, 0 failed, 1029 s"
views-driver-1,2026-12-27,2cb584a,gdr_top,views,,,,,,,"the top's views of release 1.2's routed top (rc-10 build) written by the views script before and after it filtered the common constraints' port driver: the same Liberty byte for byte at ss and ff; the old script's copy of the common constraints keeps the driver, which the views check now fails on"
reset-arcs-1,2026-12-27,c17a530,both,flat,-5.524,,,,,,"flat func at ss on release 1.2's final layout (rc-10 build, ECO top, sign-off parasitics) with every clear and preset arc on: the core reset's assertion misses at 2,059 endpoints (76 ports, 405 core reset flops, 1,578 others); the register reset's paths pass; the core reset's arcs stay untimed and are listed open"
reset-arcs-2,2026-12-27,1b4ae04,both,flat,-1.084,-11.036,0.351,,,,"flat func at ss on release 1.3's final layout (rc-10 build, own extraction of the top) with the register reset's arcs on and no exception: SECTOR_ENABLE's preset into the admission logic misses, -11.036 ns in all; with the setup false path that make formal-sector-enable proves, the worst register reset path is +2.134 ns"
rc-10,2026-12-27,2cb584a,both,,,,,,,,"fresh clone, make releases SIGNOFF_FLAGS=--record RUN=rc-10 RELEASE_JOBS=3 THREADS=4: every layout again, final DEFs those of rc-9 byte for byte; all four partitions SIGNOFF PASS; the judges of 1.2 and 1.3 failed eco-model (no pytest on the machine), release 1.4's top failed slack by 0.083 ns (s_axi_aresetn through the pending flag's preset to s_axi_arready), release 1.7's judge passed; stopped at the constraint change"
rejudge-1,2026-12-27,c17a530,gdr_top_saturate,,0.814,0.000,0.024,0,0,210969,"every top signed off again on rc-10's build with the final constraints, each partition run named: release 1.2's ECO top SIGNOFF PASS, power 106.471 mW (rc-9 recorded 114.401, from the 100 MHz partition run); flat func +0.813 / +0.057 ns, register reset +5.485 / +0.745 ns; hand-off 33 files, check-views passes"
rejudge-1,2026-12-27,c17a530,gdr_top_100_mo,,0.027,0.000,0.026,0,0,224737,"release 1.6: SIGNOFF PASS; flat func +0.117 / +0.026 ns, register reset +2.147 / +0.659 ns; mo-tests pass; hand-off 33 files, check-views passes"
rejudge-1,2026-12-27,c17a530,gdr_top_deep_r2,,1.181,0.000,0.039,0,0,243245,"release 1.8: SIGNOFF PASS, power 136.328 mW (rc-9 recorded 144.288, from the 100 MHz partition run); flat func +1.130 / +0.053 ns, register reset +5.462 / +0.854 ns; hand-off 33 files, check-views passes"
test-views-1,2026-12-27,c17a530,both,,,,,,,,"make test-check-views on release 1.2's hand-off of rejudge-1: 4 passed (moved partition pin, partition and top ss views relabelled as ff, top common constraints with the driver kept)"
ci-24,2026-12-28,c17a530,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME at the constraint and flow repairs, beside the rejudge-1 sign-offs: 30 passed, 0 failed, 1517 s (the new step sector-enable-proof among them)"
rejudge-1,2026-12-28,c17a530,tops,,,,,,,,"the other tops of the same run, SIGNOFF PASS with --record: gdr_top +1.321 / +0.024 ns, gdr_top_100 +0.518 / +0.065, gdr_top_100_lp +0.454 / +0.062, gdr_top_100_sp +0.029 / +0.025, gdr_top_deep +0.157 / +0.061; the checks of releases 1.3, 1.4, 1.5 and 1.7 pass, and the tests of 1.5 and 1.6"
ci-25,2026-12-28,89fa1dd,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME after the records of rejudge-1, alone on the machine: 30 passed, 0 failed, 1127 s"
ci-26,2026-12-28,70235b0,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME at the landing's code: 30 passed, 0 failed, 1482 s"
clear-explore-1,2026-12-28,75e78a1+,both,flat,,,,,,,"flat func on rc-10's builds of releases 1.2, 1.6 and 1.8 (sign-off parasitics), listing the registers behind the 76 kept-track outputs: 76 sdfrtp in releases 1.2 and 1.8, 152 in release 1.6, each cleared by a core reset tree net; their D pins meet setup by +1.319 ns (1.2) and +2.078 ns (1.8) at ss; release 1.6 was timed at 13.333 ns by mistake and its figures are not used"
clear-before-1,2026-12-28,6ccc744,both,flat,-5.524,,,,,,"make clear-before, mo-clear-before and deep-r2-clear-before on rc-10's builds: flat timing with the core reset's arcs into the kept-track outputs timed fails as it must, at ss by -5.524 ns at out_data[47] (1.2), -4.957 ns at out_data[41] (1.6, 10 ns) and -4.584 ns at out_data[15] (1.8); at ff setup +2.216, +0.083 and +2.522 ns"
clear-layout-1,2026-12-28,6ccc744,gdr_top,eco,,,,,,,"the output clear ECO stage on rc-10's routed tops: 76 flops gated with 7 ties (1.2, DEF aafb3172; 1.8, 9a084f3f), 152 with 18 ties (1.6); 166, 261 and 168 nets routed again, no start cell moved; the saturating-counter ECO rebuilt with the shared fill and routing code to its DEF 3bb2479d; told to expect 75 registers the stage stopped as it must"
clear-signoff-1,2026-12-28,6ccc744,gdr_top,,,,,,,,"first sign-off of the three ECO tops: the crossings check stopped on core_reset_arcs.sdc (get_nets -of_objects on a port, STA-0100 in the sign-off installation's timer); runs stopped and the constraints find the port's net by name"
clear-signoff-2,2026-12-28,6ccc744,gdr_top_saturate_clear,,0.814,0.000,0.022,0,0,211484,"releases 1.2 and 1.8: every check passes but mutants (25 of 30, 83%; survivors 0, 10, 16, 19, 29; control 17 of 20) and record (no row yet); release 1.6 failed grid (2,356 supply pins on no net: its database read from DEF holds no global connection rules) and ir, and was stopped; 86 cells added and 186 nets rerouted on release 1.2's top"
clear-layout-2,2026-12-28,2ab6af0,gdr_top_100_mo_clear,eco,,,,,,,"release 1.6's ECO again with the new cells' supply pins tied where no rule reached them: 2,356 pins tied, DEF 74a6596f; on release 1.2's top none, the DEF unchanged (aafb3172)"
clear-signoff-3,2026-12-28,2ab6af0,gdr_top_100_mo_clear,,0.027,0.000,0.026,0,0,225759,"release 1.6's ECO top after the supply pins were tied, on rc-10's build: 31 checks pass, record fails (no row yet); mutants 28 of 30 and 19 of 20 before the extra bench existed"
clear-function-1,2026-12-28,25abb7b,gdr_top_saturate_clear,,,,,,,,"lock, design, bench, coverage and mutants of releases 1.2 and 1.8's ECO tops with the top-level extra bench: mutants 27 of 30 (survivors 10, 16, 29) and 18 of 20 (95, 107) in both; by the locked bench alone 83.3% and 85.0%"
clear-checks-1,2026-12-28,25abb7b,both,flat,1.128,0.000,0.053,,,,"the checks of the ECO tops of releases 1.2 (at 7d8b8f6), 1.6 (at 186d4fc) and 1.8 on rc-10's builds: PASS; no path from the core reset to a kept-track output; to the D pins +3.543, +2.205 and +2.902 ns at ss, hold +2.288, +1.317 and +2.288 ns at ff; flat func +0.813 / +0.057, +0.116 / +0.026 and +1.128 / +0.053 ns, within 1 ps of the tops before the ECO"
clear-bench-1,2026-12-28,25abb7b,gdr_top,,,,,,,,"make clear-bench: 12 of 12 runs pass on the merger of releases 1.2 and 1.6 after the ECO; make clear-bench-bad fails as it must on both before it (outputs changed between edge N and edge N+1); make clear-bench-top passes 6 of 6 runs on the three ECO tops and fails on release 1.2's ECO top before it"
ci-27,2026-12-28,25abb7b,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME at the output clear ECO's code, beside run rc-11's first layout: 34 passed, 0 failed, 1542 s (new steps clear-bench and the function runs of the three ECO tops)"
rc-11,2026-12-28,25abb7b,both,eco,1.128,0.000,0.053,0,0,,"fresh clone, make releases SIGNOFF_FLAGS=--record RUN=rc-11 RELEASE_JOBS=3 THREADS=4: every release in a row, the output clear ECO's tops of releases 1.2, 1.6 and 1.8 included, in 11,201 s; 14 steps passed, all 15 configurations SIGNOFF PASS (recorded); final DEFs before the ECO those of rc-10, the ECO's aafb3172, 74a6596f and 9a084f3f as clear-layout-1 and -2; clear-before fails as it must on the three tops before the ECO (-5.524, -4.957, -4.584 ns), clear-bench and clear-bench-bad pass; the figures are release 1.8's flat func setup and hold with the ECO"
handoff-12,2026-12-28,25abb7b,both,,,,,,,,"make handoff on rc-11's build after its judges: 34 files packaged with release 1.2's ECO top, check-views passes (gdr_chain and gdr_top_saturate_clear SIGNOFF PASS; 1,692 top arc values at ss, largest difference 11.4 ps)"
test-views-2,2026-12-28,25abb7b,both,,,,,,,,"make test-check-views on handoff-12: 4 passed (moved partition pin, partition and top ss views relabelled as ff, top common constraints with the driver kept)"
handoff-18,2026-12-28,25abb7b,both,,,,,,,,"make deep-r2-handoff on rc-11's build after its judges: 34 files packaged with release 1.8's ECO top, check-views passes (gdr_chain_deep and gdr_top_deep_r2_clear SIGNOFF PASS)"
handoff-16,2026-12-28,25abb7b,both,,,,,,,,"make mo-handoff on rc-11's build after its judges: 34 files packaged with release 1.6's ECO top and release 1.5's partition, check-views passes (gdr_chain_100_sp and gdr_top_100_mo_clear SIGNOFF PASS)"
ci-28,2026-12-28,c0a2dbf,both,,,,,,,,"CI from a fresh clone with CI=true and an empty HOME at the landing's code and rc-11's records, alone on the machine: 34 passed, 0 failed, 1185 s"
