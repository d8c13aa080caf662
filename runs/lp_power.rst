Release 1.4: power and area of the 100 MHz grade
=================================================

Release 1.4 is release 1.3 with the standard-cell power of the block on
sign-off's workload cut by 10.3%, from 58.03 to 52.07 mW, and its idle power
by 21%, with the same function, pins, outline, partition and targets. The top
was rebuilt with two RTL patches (``grades/100_lp``) and the settings of
``flow/gdr_top/low_power.tcl``. The partition is release 1.2's, as in release
1.3: its tree is built by hand from leaves of 32 registers on clkbuf_16
behind the stages' gates, which sign-off's clock-pin slew needs (smaller
leaves failed it at the top), so a rebuild had little to win, and it signs
off at 10 ns as built. The top's cell area was not cut: after three attempts
it stays within 1% of release 1.3's and is listed as open.

Release 1.3 measured
--------------------

``make power-kinds`` adds sign-off's power of every instance (run ``rc-5``,
workload at 10 ns, tt, extracted parasitics) up by the kinds of the cell
counts. The block counts the top once and the partition, which counts with
its own sign-off run, four times. The SRAMs (84.5 mW with the 6.7 mW each of
the limits) are left out.

==============  =======  =========  ========
Kind            Top mW   Partition  Block mW
==============  =======  =========  ========
clock tree      6.822    2.131      15.347
clock padding   2.690    0          2.690
clock gates     0.328    0.340      1.690
registers       5.588    4.453      23.401
logic           1.076    0.882      4.603
repair buffers  8.840    0.016      8.904
hold buffers    0.202    0.097      0.589
port buffers    0.762    0.012      0.810
total           26.309   7.931      58.033
==============  =======  =========  ========

Where it went at the top:

* The placer's timing iterations kept 4,563 buffers and inverters (29,099
  um2, 8.67 mW). Their power is 85% the switching of the nets that they
  drive: the fitter ports (2.39 mW), the sector inputs' word registers (2.87
  mW) and the SRAMs' read data (2.55 mW) across 1 to 2 mm of the die.
  By the cause that the repair's names give, at the top:

  ===============================================  ===========  ===========
  Cause (name)                                     rc-5         lp-11
  ===============================================  ===========  ===========
  Placer's timing iterations (``rebuffer``)        4,563, 8.67  3,595, 6.08
  Slew (``load_slew``)                             221, 0.09    864, 0.56
  Capacitance (``max_cap``)                        2, 0.01      67, 0.33
  Wire length (``wire``), fanout (``split``)       0            0
  Hold repair (``hold``, and port buffers grown    347, 0.20    634, 0.54
  into delay cells)
  ===============================================  ===========  ===========

  Each cell gives the count and mW; setup repair resizes and keeps the names.

* The word registers took every edge and copied the port whether or not its
  word was valid (256 flops, 1.54 mW); 691 flops in all ran at the full rate.
* The builder's trees below the register taps were clkbuf_16 throughout (423
  of them), and 944 padding cells (7,136 um2, 2.69 mW) lined the trees' ends
  up with the latest end. The trim after routing alone added 669.
* Idle (``make idle-power``: clocks running, no fitter words, ``out_ready``
  high) the block drew 23.47 mW, 40% of the workload's, almost all in the
  clock network and the registers' clock pins. One register toggles.

What was changed
----------------

Power needs the workload's activity on a routed top, so each change was
judged on a full layout of the top (about five minutes to the routed top)
and sign-off's power of it; the runs are in the table below.

* Sector input: the word register loads through a clock gate enabled by
  ``fit_valid`` (patch 10). The event number, and the replay's gap count and
  threshold copy, load through gates enabled by the condition that loaded them
  (patch 20). Proofs hold both units equal to release 1.3's.
* Input registers in the south strip above their pins, with the port
  buffers, so that the long wires to the event buffer carry the gated
  register instead of the port: the port nets' buffers fell from 2.39 to
  0.51 mW.
* The builder's trees on clkbuf_4 and clkbuf_8; the gates' leaves of 32
  registers stay on clkbuf_16, which sign-off's clock-pin slew of 150 ps at
  tt needs (run ``lp-1``: 243 ps on clkbuf_8).
* The tree stage and the trim bring the tree ends to the partitions' arrival
  instead of the latest end, and the delay that lines a gated branch up goes
  behind its gate. Padding fell from 2.69 to 1.27 mW.
* Placement takes out the buffers that the placer's timing iterations kept
  and buffers the nets again on the final places (run ``lp-11``: 0.18 mW).
* Decaps (398, 5,004 um2, leakage under 0.01 uW) where the estimated drop is
  highest, 20 um from block pins.

Review findings of release 1.3, fixed in the same settings: each partition's
reset register is placed beside its ``rst_n`` pin by query; the merger's
region holds the output stage's whole hierarchy (416 cells, 161 before);
placement pads and2_0 and conb_1, the cells whose npc shapes can break npc.2
beside a neighbour, as ``scripts/npc_cells.py`` derives them from the kit.

The swap stage of release 1.3 is gone. The flow's sessions time the
forwarded clock as sign-off does: with one corner loaded or two, and with
the tree stage's estimates or sign-off's parasitics, the masked outputs' hold
at ff came out the same (``s_axi_awready``: 0.184 ns on run ``rc-5``'s
tree with the estimates, 0.313 ns on its routed top with sign-off's
parasitics). The delay cells came from the tree stage's hold repair on
the register reset's masked outputs, for misses that the trim after routing
removes (the trim delays the launching registers by
0.14 ns at ff, never the forwarded clock's port). The same cells sit on
``s_axi_aresetn``'s bound, which starts from the forwarded clock's arrival at
its port: 3.1 ns at ss at the tree stage and 5.45 ns once the tree is
finished, so only the routed top showed the setup that they cost (run
``lp-2``: -0.39 ns). dont_touch on the nets and cells did not keep the repair
off (run ``lp-8``), so the tree stage leaves those outputs' hold to the ECO
round by a false path of its own session; sign-off times all of them.

Runs
----

=======  ==========================================  =========  =========  =====================================
Run      Change                                      Top mW     Area um2   Outcome
=======  ==========================================  =========  =========  =====================================
rc-5     release 1.3                                 26.31      213,734    baseline
lp-1     word gate, input and reset regions,         -          -          first route padded 418 of 439 ends
         clkbuf_8 trees and leaves, decaps; then                           (559 cells); then 243 ps clock-pin
         the trim to the partitions' arrival                               slew on the gates' clkbuf_8 leaves
lp-2     gates' leaves back on clkbuf_16             21.32      211,598    -0.39 ns on ``s_axi_aresetn``'s
                                                                           bound (tree stage's hold cell)
lp-3     tree ends to partitions at the tree stage   21.37      -          antenna at ``u_chain2/stall``
lp-4     clock gates from synthesis (108 bits)       -          -          taps 0.6 ns later, 58 clock pins over
                                                                           slew: not kept
lp-5     clkbuf_1 trim cells                         21.34      212,990    1,212 padding cells, no gain: not
                                                                           kept; decaps lost to remove_fillers
lp-6     placement without the kept buffers          21.15      212,504    -0.34 ns on the reset's bound
lp-8     dont_touch on the reset mask's nets         -          -          hold repair ignores it: not kept
lp-10    count gates, padding behind gates,          20.53      214,961    SIGNOFF PASS but for the record
         reset mask's hold left to the ECO round
lp-11    lp-10 and placement without kept buffers    20.35      215,296    SIGNOFF PASS but for the record
=======  ==========================================  =========  =========  =====================================

Runs ``lp-7`` and ``lp-9`` stopped on errors of the flow's scripts as they
were written, and are not counted.
Every row of the table also has the partition's 4 x 7.931 mW.

Release 1.4 against release 1.3
-------------------------------

Figures of run ``rc-6``, which built release 1.4 again from a clean checkout
at commit 78e91b2 with run ``lp-11``'s final DEF byte for byte (5ddbee7f...)
and the same sign-off figures. Its flat figures read sign-off's parasitics of
the top, where run ``lp-11``'s checks had extracted their own.

===================================  ===================  ===================
Figure                               1.3, run rc-5        1.4, run rc-6
===================================  ===================  ===================
Standard cells, workload, block      58.03 mW             52.07 mW (-10.3%)
Top, partition                       26.31, 7.931 mW      20.35, 7.931 mW
SRAMs, workload                      84.54 mW             84.54 mW
Standard cells, idle, block          23.47 mW             18.58 mW (-20.8%)
Top's cell area (sign-off)           213,734 um2          215,296 um2 (+0.7%)
Top's placed cells                   17,013               16,742
Top setup at ss, hold at ff          +0.518, +0.065 ns    +0.454, +0.062 ns
Flat func setup at ss, hold at ff    +0.434, +0.067 ns    +0.438, +0.062 ns
Flat shift setup, hold               +2.774, +0.047 ns    +2.538, +0.062 ns
Insertion, skew at ss                4.08, 0.35 ns        4.70, 0.42 ns
Insertion, skew at ff                1.51, 0.18 ns        1.71, 0.18 ns
Hold buffers, flat                   0.51%                0.79%
IR drop, both levels                 0.061%               0.061%
Mutants, all and control             29/30, 19/20         29/30, 19/20
===================================  ===================  ===================

Idle, the block's registers keep their values and one flop toggles, the
register clock's divider (``reg_clock_enable``), which must run for the
AXI4-Lite port. Still clocked are 1,367 flops: 960 per-stage flags of the
partitions (drain, slot and kept flags, which the partition's RTL does not
gate), the sector pointers and counts whose enables come late (free count,
write and issue pointers, read address, word count; release 1.3's patch 60
made them select only), and single flags of the sector input, replay and
FIFO. The clock network draws 12.2 of the 18.6 mW.

Hold between the tree's branches, flat, func at ff (worst slack in ns from
the launching branch to the capturing one; the partitions are alike)::

    from      to         rc-5    rc-6
    reg_clk   reg_clk    0.146   0.169
    reg_clk   top        0.111   0.122
    top       SRAM       0.092   0.186
    top       top        0.120   0.206
    top       reg_clk    0.262   0.244
    top       u_chain0   0.455   0.428
    top       u_chain2   0.321   0.225
    top       u_chain3   0.629   0.303
    u_chain0  top        0.433   0.360
    u_chain1  top        0.321   0.261
    u_chainK  u_chainK   0.164   0.164

The worst pair rises from 0.092 to 0.122 ns; the paths from the top into
``u_chain2`` and ``u_chain3`` lose 0.10 and 0.33 ns and keep 0.22 ns and
more. The flat skew at ss grows from 0.35 to 0.42 ns, over the
specification's 0.4 ns target and within the 0.7 ns limit: the ends are
brought to the partitions' arrival, and the few that arrive later keep their
lead.

Worst paths
-----------

Top, setup at ss and hold at ff, func (sign-off of run ``rc-6``)::

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_merger.u_output_stage.out_valid$_DFF_PN0_
                                        0.454   slack (MET)

    Startpoint: u_sector3.u_fifo.g_entry[5].stored[48]$_DFF_P_
    Endpoint: u_sector3.u_fifo.g_entry[6].stored[48]$_DFF_P_
                                        0.062   slack (MET)

Flat, func at ss and ff (project's flat timing, run ``rc-6``)::

    setup +0.438 ns, hold +0.062 ns

Area
----

The top's cell area did not fall. Three attempts, each on a full layout:

================================================  ===============  ==========
Attempt                                           Run              Area um2
================================================  ===============  ==========
Smaller trees, fewer padding cells                lp-2             211,598
Placement without the placer's kept buffers       lp-6             212,504
Trim cells on clkbuf_1                            lp-5             212,990
================================================  ===============  ==========

The best is 1.0% below release 1.3's 213,734 um2, against the 10% asked.
The 4,395 scan flops take 120,000 um2, 56% of the top's cells, and the
repeaters on the 1 to 2 mm nets between the fitter pins, the SRAMs and the
partitions, which the slew and load limits need, another 24,000. The
power changes then added area: delays behind the gates (more cells, one
chain for each leaf), hold delay at the input registers now beside their
pins (269 port buffers grown into delay cells, 2,693 um2), and the gates of
patch 20. Release 1.4 keeps them for power, at 215,296 um2.

Not checked
-----------

* The partition was not rebuilt. Its tree is hand-built with leaves of 32
  registers on clkbuf_16 behind gates, which the clock-pin slew needs, and
  it signs off at 10 ns as built; its 31.7 mW counts as in release 1.3.
* Power is sign-off's: activity from a run without cell delays, so glitch
  power is left out, and the SRAMs' power is Liberty's and the limits' 6.7
  mW each.
* The replay proof starts the registers without a reset alike in both
  releases, and both proofs run in functional mode (``scan_en`` low).
