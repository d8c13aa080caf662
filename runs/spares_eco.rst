Releases 1.5 and 1.6: spare cells and a metal-only change
==========================================================

Release 1.5 lays the 100 MHz grade out again at both levels with spare cells,
with release 1.4's RTL, pins, pin order and outline. Release 1.6 then changes
the function of one register read in metal only on release 1.5's routed top:
bit K of a COUNTER_CLEAR read is 1 while OVERFLOW_COUNT K is not zero. The
runs below were made in two working checkouts of the repository (``sp-1`` to
``sp-8``, ``mo-1`` to ``mo-6``) and a third for the final runs (``sp-9`` and
``mo-7`` to ``mo-9``); none of them was a clean checkout. Runs ``rc-7b``
and ``rc-7c`` rebuilt ``sp-7``, ``sp-9``, ``mo-7`` and ``mo-9`` byte for byte
in a fresh clone and signed releases 1.5 and 1.6 off there.

Spare plan
----------

The mix, its reasons and its placement rules are in *Gustine-DR
specification*, section Release 1.5. The partition has one plan for all four
instances, so each instance carries its own spares.

=================  ==========  =================  ========================
Level              Clusters    Spare cells        Area, share of cells
=================  ==========  =================  ========================
gdr_chain          15          267 (4 gates)      2,200 um2, 1.06%
gdr_top            39          745 (14 gates)     6,329 um2, 2.82% (5,174
                                                  um2, 2.37%, without the
                                                  gates, their leaves and
                                                  padding)
=================  ==========  =================  ========================

Worst register to its nearest cluster on the routed layouts (``make
sp-spares``, run ``sp-9``): 133.4 um in the partition
(``g_stage[0].u_stage.slot_word[24]``) and 138.3 um at the top
(``u_sector3.u_fifo.fill[1]``), none over 150 um. Within 150 um of the
counters' and registers' centroid lie 9 clusters with 18 free flops and 90
free gates, against 8 and 40 needed.

What the runs decided
---------------------

``sp-1``: the spare gate's enable tied low, as planned, and its test enable on
``scan_en``. Sign-off's early run failed ``constrained``: 20 chain links after
the spare flops were timed in no mode. Its timer takes a clock gate whose
enable is a constant 0 as a constant clock, whatever the test enable, so the
spare flops launched nothing even in shift::

    fail endpoints/shift: 20 endpoints are unconstrained: g_stage[0].u_stage.slot_word[34]$_DFF_P_/SCD, ...
    register  spare_15_flop_1/CLK  tied=1 clocked=0      (timer's register table, shift at ss)

The enable now comes from ``scan_en`` too, through a buffer of the spare
gate's own. The gate is shut in function and open in test exactly as with a
tied enable, and a change opens it by moving the enable to a high tie. The
buffer keeps ``scan_en``'s branch out of the change: in ``sp-3`` the enable
sat on that branch, which ran on met4, and opening the gate would have
rerouted it. The flow's layout checks pass over the clock and scan pins that
a shut spare gate leaves untimed in a mode, and fail on every other item.

``sp-2``: a gate for each cluster. The partition passed every check but the
record, at 8.013 mW against 7.931: its 15 gates drew 0.041 mW and the band
buffers that drive them 0.039 mW more, four times over for the block. Up to
four clusters within 300 um now share a gate (``sp-3``: 7.961 mW). One gate
for the whole partition (``sp-6``) left its flops' clock pins at 155 ps of
slew at tt in shift and a scan input 25 ps short of hold; eight clusters
within 600 um at the top (``sp-5``) left a gate driving six leaves at 0.96 ns
of slew. Both were taken back.

``sp-3``: the change's NOR2 for sector 2 lay 152.5 um from its sources on the
placed spares (``make mo-map``), so each sector's counters got a cluster of
their own. The same run's fitter input registers missed hold by 0.28 ns before
the ECO round, whose delay cells then cost 0.49 mW; ``sp-7`` did not repeat it
with the same settings.

``sp-7`` and ``sp-8``: a fitter port's net kept an antenna violation through
every repair round (fit0_data[27] at 432, then fit3_data[36] at 535, against
400). A cluster inside a sector input's region left no site beside the port
buffer, and then the repair's own diodes, which join no region, found none
there either. Clusters now stay out of regions under 20,000 um2, and a net
that still breaks the rule after the diode round gets a diode beside each
gate, in the gate's region (``sp-9``: none left).

``mo-2`` to ``mo-6``, the change's routing: the router could not reach one
NOR2's two inputs under the wires held above it and left them touching on
met1, so the change leaves that spare free. A net that only gains pins and
ran on met4 keeps its wiring and gets a branch; starting the branch at a
clock gate's enable pin left the router no access point under the net's own
wiring (``mo-4``), so it starts at the driver. Weak spare gates driving up to
150 um gave 1.09 ns of slew and a 0.29 ns setup miss from the read address
(``mo-5``), so spare buffers drive the status flops' data, the status on its
way to the register file and the selects, and the mapping minimizes the
squared distances within the 150 um limit.

``mo-7`` to ``mo-9``, the mapping: ``mo-7`` kept every cell within 150 um
but failed sign-off's slew limit on two nets of the change, a NOR2 driving
157 um of wire (1.047 ns) and an AND-OR-invert 138 um (0.879 ns). The
mapping is now searched by ``scripts/eco_map.py`` under a second limit, the
wire that each kind of spare may drive (summed Manhattan distance to its
loads: 50 um for NOR2, NAND2 and AND-OR-invert, 100 um for the inverter,
select and flop, 300 and 600 um for the buffers), set from ``mo-7``'s slews
with a quarter of the slew limit or more left; the clear term that all four
sectors read (an inverter driving 217 um at 0.72 ns in ``mo-7``) gets a
buffer of its own. ``mo-8`` passed every electrical item, but its flops sat
behind three spare gates, each of which clocks every spare flop behind it
once opened (24 more timed endpoints, 0.1 mW more on the workload), so the
mapping pays for each gate that it opens: in ``mo-9`` all four status flops
sit behind one. ``make mo-map-bad`` runs the check on ``mo-7``'s mapping and
stops on the NOR2's wire. A soft limit on the branches that the change adds
to nets of the base was tried on the map alone and not kept: it shortened
the address bits' branches but lengthened a counter clear's to 138 um.

Results
-------

====================================  ====================  ====================  ====================
Figure                                Release 1.4 (rc-6)    Release 1.5 (sp-9)    Release 1.6 (mo-9)
====================================  ====================  ====================  ====================
Partition setup, hold (10 ns)         +1.599, +0.070 ns     +1.607, +0.076 ns     release 1.5's
Top setup, hold                       +0.454, +0.062 ns     +0.029, +0.025 ns     +0.027, +0.026 ns
Flat setup, hold, func                +0.438, +0.062 ns     +0.117, +0.025 ns     +0.117, +0.026 ns
Flat setup, hold, shift and capture   +2.538, +0.062 ns     +2.345, +0.061 ns     +2.345, +0.061 ns
Clock insertion, skew at ss           4.70, 0.42 ns         5.10, 0.46 ns         5.10, 0.46 ns
Hold buffers, IR drop                 0.79%, 0.061%         1.03%, 0.061%         1.03%, 0.061%
Block cell power, workload            52.07 mW              52.35 mW              52.38 mW
Top cell area                         215,296 um2           224,737 um2           the same cells
Sign-off                              PASS                  PASS (partition 29    PASS (32)
                                                            and 30 with
                                                            --release, top 31)
====================================  ====================  ====================  ====================

Worst paths of release 1.5 (sign-off's reports, setup at ss, hold at ff):
the partition's setup runs from a stage's passing word into its kept gate's
enable (``g_stage[28]``, +1.607 ns) and its hold from the ``stall`` port to
``stall_q`` (+0.076 ns); the top's setup is s_axi_aresetn's bound to
``s_axi_rvalid`` (+0.029 ns, after the mask stage moved its hold delay) and
its hold the register reset's pending flag to ``s_axi_arready`` (+0.025 ns).
Release 1.6's worst paths are release 1.5's: s_axi_aresetn's bound to
``s_axi_rvalid`` (+0.027 ns) and the pending flag to ``s_axi_arready`` (+0.026
ns); the change's own paths, from the read address through the decode and
the selects, and from the counters' clear and load enable to the status
flops, keep more. In ``mo-7`` its one failing check was the slew limit on two
nets of the change; three further mappings had been tried on this base with
the distance limit alone (a buffer of either strength, buffers drawn beside
their drivers, one inverter for each sector), and each left a cell over 150
um from its sources. The mapping under wire limits (``mo-8``, ``mo-9``)
passes.

The slowest edges after the change, at ss with sign-off's parasitics
(``make mo-slews``, run ``mo-9``; the driver's slew on release 1.6 and on
release 1.5):

==============================  ==========  ========  ============
Net                             Driver      Slew      Release 1.5
==============================  ==========  ========  ============
``net271`` (s_axi_araddr[4])    clkbuf_1    0.680 ns  0.376 ns
``_02461_`` (read data bit 0)   nand4_1     0.638 ns  0.162 ns
``counter_clear[3]``            sdfrtp_1    0.566 ns  0.248 ns
``net272`` (s_axi_araddr[5])    clkbuf_1    0.546 ns  0.227 ns
``_02468_`` (read data bit 1)   nand4_1     0.484 ns  0.177 ns
``eco_address_low_zero``        nor2_1      0.315 ns  new
==============================  ==========  ========  ============

The change's own nets stay at 0.315 ns or less; the slowest are nets of the
base whose small driver gained a branch, the worst 0.07 ns inside the limit
of 0.75 ns. The mapping's wire limits cover the change's own cells and not
the branches on nets of the base.

Partition power by kind and register group
-------------------------------------------

``make power-kinds-chain`` on release 1.5's partition (run ``sp-7``), as it
wrote the tables:

By kind
~~~~~~~

Sign-off's power of each standard cell of the partition at tt_025C_1v80, with the partition's
activity in the block's workload, added up by cell kind. Sign-off gives 7.961 mW for the same
cells, and the block counts 4 times that.

==============  ======  ========  ========  =======
Kind            Cells   Area um2  Power mW  Share %
==============  ======  ========  ========  =======
clock tree      203     4,905     2.148     27.0
  root          1       25        0.083     1.0
  tree          202     4,880     2.065     25.9
clock padding   0       0         0.000     0.0
clock gates     81      1,824     0.341     4.3
registers       5,431   143,981   4.455     56.0
logic           6,219   50,462    0.881     11.1
repair buffers  600     3,113     0.016     0.2
hold buffers    69      684       0.096     1.2
port buffers    75      289       0.012     0.2
tie and other   5,473   6,848     0.000     0.0
spare cells     267     2,200     0.011     0.1
total           18,418  214,306   7.961     100.0
==============  ======  ========  ========  =======

By register group
~~~~~~~~~~~~~~~~~

Registers belong to a group by name. Clock gates, clock buffers and padding belong to the group
whose registers they clock. A clock buffer that clocks more than one group is shared by the
register clock pins that it drives, and the rest of its power, on clock pins of other clock
cells, stays with the clock tree. Logic belongs to the group that most of its loads lead to, and
buffers to the first driver behind them that is not a buffer. The other column holds logic,
buffers and tie cells.

=============  =========  ============  ============  ========  ========  ========  =======
Group          Registers  Register um2  Registers mW  Clock mW  Other mW  Total mW  Share %
=============  =========  ============  ============  ========  ========  ========  =======
passing words  2,560      67,312        3.070         0.913     0.718     4.701     59.1
passing flags  160        5,005         0.779         0.453     0.243     1.475     18.5
kept words     2,560      67,271        0.163         0.129     0.001     0.294     3.7
kept flags     80         2,502         0.379         0.227     0.003     0.608     7.6
chain inputs   4          115           0.017         0.011     0.008     0.037     0.5
chain output   67         1,775         0.047         0.019     0.020     0.086     1.1
spare flops    0          0             0.000         0.000     0.011     0.011     0.1
clock tree     0          0             0.000         0.736     0.000     0.736     9.2
rest           0          0             0.000         0.000     0.013     0.013     0.2
total          5,431      143,981       4.455         2.489     1.017     7.961     100.0
=============  =========  ============  ============  ========  ========  ========  =======

=============  ===========================================================
Group          Registers
=============  ===========================================================
passing words  ``slot_word``
passing flags  ``slot_track``, ``slot_end``, ``slot_train``, ``slot_last``
kept words     ``kept_word``
kept flags     ``kept_valid``, ``drain``
chain inputs   ``stall_q``, ``threshold_q``
chain output   ``kept_data``, ``kept_valid``, ``kept_last``, ``overflow``
spare flops    ``spare_N_flop_I``
=============  ===========================================================

The 2,720 registers of the passing track (passing words and passing flags) and the cells given
to them take 6.176 mW (77.6%). The 2,640 registers of the kept track (kept words and kept flags)
and the cells given to them take 0.903 mW (11.3%). The 240 registers of the stage flags (passing
flags and kept flags) and the cells given to them take 2.083 mW (26.2%).

The passing track (words and flags) draws 6.18 of the partition's 7.96 mW;
the kept track 0.90 mW. The spare cells draw 0.011 mW, the spare gates' clock
pins nearly all of it, and the band buffers that drive those pins 0.015 mW
more, inside the clock tree's figure.

Release 1.6's change
--------------------

Four status flops, 21 gates and 14 buffers on spares of eight clusters,
behind one spare gate (``spare_clock_0``), in run ``mo-9``. The map below is
``build/gdr_top_100_mo/eco/spare_map.txt``, written by the ECO stage: the
distance to the farthest source or load, and the wire that the cell drives
(um, Manhattan to each load, summed) against its kind's limit.

====================  ======  ====================  =========  =============
Cell of the change    Kind    Spare                 Farthest   Wire, limit
====================  ======  ====================  =========  =============
clear_seen_n          inv     spare_24_inv_0        39.5 um    16.0 of 100
clear_seen_drive      buf6    spare_24_buf6_0       57.3 um    216.4 of 600
status_0              flop    spare_3_flop_0        111.6 um   62.0 of 100
status_hold_0         nor2    spare_3_nor2_1        35.4 um    14.9 of 50
status_hold_drive_0   buf2    spare_3_buf2_0        111.1 um   142.5 of 300
status_clear_0        aoi21   spare_24_aoi21_0      111.1 um   10.9 of 50
status_drive_0        buf2    spare_24_buf2_0       111.6 um   146.3 of 300
status_out_0          buf6    spare_22_buf6_0       43.2 um    60.2 of 600
read_select_0         mux2    spare_0_mux2_0        72.7 um    82.2 of 100
status_1              flop    spare_0_flop_0        87.6 um    17.0 of 100
status_hold_1         nor2    spare_0_nor2_1        99.0 um    15.4 of 50
status_hold_drive_1   buf2    spare_0_buf2_0        98.1 um    103.4 of 300
status_clear_1        aoi21   spare_5_aoi21_0       98.1 um    15.1 of 50
status_drive_1        buf2    spare_5_buf2_0        87.6 um    87.6 of 300
status_out_1          buf6    spare_0_buf6_0        45.0 um    50.1 of 600
read_select_1         mux2    spare_23_mux2_0       71.4 um    63.6 of 100
status_2              flop    spare_3_flop_1        64.9 um    52.2 of 100
status_hold_2         nor2    spare_22_nor2_0       108.8 um   26.8 of 50
status_hold_drive_2   buf2    spare_22_buf2_0       58.4 um    81.8 of 300
status_clear_2        aoi21   spare_25_aoi21_0      96.7 um    9.1 of 50
status_drive_2        buf2    spare_25_buf2_0       64.9 um    70.1 of 300
status_out_2          buf6    spare_3_buf6_0        63.5 um    71.2 of 600
read_select_2         mux2    spare_25_mux2_0       81.6 um    33.4 of 100
status_3              flop    spare_2_flop_1        117.0 um   63.3 of 100
status_hold_3         nor2    spare_2_nor2_0        139.4 um   20.9 of 50
status_hold_drive_3   buf2    spare_2_buf2_0        122.5 um   126.5 of 300
status_clear_3        aoi21   spare_23_aoi21_0      122.5 um   9.5 of 50
status_drive_3        buf2    spare_23_buf2_0       117.0 um   120.4 of 300
status_out_3          buf6    spare_25_buf6_0       49.5 um    69.9 of 600
read_select_3         mux2    spare_22_mux2_0       68.5 um    29.1 of 100
address_low           nor2    spare_24_nor2_1       69.7 um    33.0 of 50
address_middle        nor2    spare_24_nor2_0       57.1 um    4.1 of 50
address_high          nor2    spare_5_nor2_1        46.0 um    26.2 of 50
address_word          nand2   spare_5_nand2_1       28.6 um    1.4 of 50
address_zero          nand2   spare_24_nand2_0      28.1 um    39.3 of 50
address_match         nor2    spare_5_nor2_0        27.8 um    7.8 of 50
address_clear         nand2   spare_5_nand2_0       23.6 um    20.0 of 50
address_select        inv     spare_24_inv_1        61.5 um    86.8 of 100
address_drive         buf6    spare_23_buf6_0       81.6 um    241.5 of 600
====================  ======  ====================  =========  =============

The change touched 75 nets: 35 new ones, the 11 tie nets of the clusters
used, the four spare flops' outputs, the opened gate's enable, and 24 nets of
the base: the old read value of the four read data bits (which lost the
flop's data pin and gained the select), and the sources that gained a pin.
Two sources that ran on met4 (overflow counters' load enables) kept their
wiring and got a branch from their driver.
The GDS differs from release 1.5's on these layers alone (``make mo-masks``):

==========  =======  ===========
Layer       GDS      Verdict
==========  =======  ===========
li1         67/20    allowed
mcon        67/44    allowed
met1        68/20    allowed
via         68/44    allowed
met2        69/20    allowed
via2        69/44    allowed
met3        70/20    allowed
==========  =======  ===========

Fresh-clone runs
----------------

``rc-7b`` (commit 2d6ca71, the clone of run ``rc-7``): ``make sp-signoff``
and ``make mo-signoff`` wrote final DEFs b711cc8a, 4d3f2f2d and 9ca2c99e,
byte for byte those of ``sp-7``, ``sp-9`` and ``mo-7``. The three sign-offs
failed ``record`` (that commit held no rows for them) and ``levels``, which
follows the partition's verdict; release 1.6's also failed ``electrical``,
as in ``mo-7``. ``sp-tests`` failed one target of 17::

    grade-formal-bad: arbiter.sby names broken: ../../build/grade100/formal/broken/arbiter_miter.sv,
    which only release 1.3's tests write

The arbitration proofs' configuration named release 1.3's folders, so a
checkout that had not run release 1.3's tests in that folder could not run
release 1.4's and 1.5's copies. Each grade now writes a copy with its own
folders, which fails where another grade's path is left (commit 5af8b4f).

``rc-7c`` (commit 13c17a2, same clone): ``make mo-signoff`` wrote DEF
13bf1281, byte for byte ``mo-9``; its sign-off failed ``levels`` alone, on
the partition report left by ``rc-7b``. Sign-off run again there passes
gdr_chain_100_sp (30 checks), gdr_top_100_sp (32) and gdr_top_100_mo (32).

Not run or not met
------------------

* No clean checkout ran ``make signoff``, ``make grade-signoff``, ``make
  lp-signoff``, ``make sp-signoff`` and ``make mo-signoff`` in a row. The
  runs above were made stage by stage in working checkouts at the commits
  named. Releases 1.2 to 1.4's layouts were rebuilt in a fresh clone (run
  ``rc-7``, commit aee5f22), stage by stage with the timing runs that their
  ECO rounds read but without the full sign-offs: all five final DEFs are
  byte for byte those of run ``rc-6`` (b3aa59f4, eb5ea528, 3bb2479d,
  383259bf, 5ddbee7f). In the same clone, ``make sp-signoff`` and ``make
  mo-signoff`` rebuilt ``sp-7``, ``sp-9`` and ``mo-7`` byte for byte (run
  ``rc-7b``, commit 2d6ca71), and ``make mo-signoff`` at commit 13c17a2
  rebuilt ``mo-9`` byte for byte; sign-off in that clone then passes
  gdr_chain_100_sp (30 checks), gdr_top_100_sp (32) and gdr_top_100_mo (32)
  (run ``rc-7c``). Releases 1.5 and 1.6's clock reports and cell counts
  from the clone differ from the committed ones in their first line alone.
* Run ``mo-7``'s sign-off failed ``electrical`` on two nets of the change;
  run ``mo-9`` passes (see above).
* The power target of release 1.5 is missed by 0.12 mW, and the plan's clock
  targets by 0.6 and 0.06 ns (``signoff/pending``).
* The spare diodes were not needed. The ECO stage's diode round (the
  nearest free spare diode on each changed net that the check still finds
  over the antenna rule, then route and check again) was added after run
  ``mo-9``; it leaves run ``mo-9``'s DEF as it was (13bf1281), and ``make
  mo-diode-test`` runs it on a forced net (``eco_status_read`` took
  ``spare_22_diode_0``, 8.1 um from a gate, and routed clean), not on a real
  violation.
* The ECO stage's mapping is a search with a fixed seed (a greedy start and
  annealing) under the distance and wire limits; it is not shown to be an
  optimum. Its wire limits cover the change's own cells, not the branches
  that the change adds to nets of the base, whose slowest edge is 0.07 ns
  inside the slew limit.

