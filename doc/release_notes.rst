Release notes
=============

The current build of every release
----------------------------------

Run ``rc-11`` built and signed off every release in a row from a fresh clone
at commit 25abb7b, with ``make releases SIGNOFF_FLAGS=--record RUN=rc-11
RELEASE_JOBS=3 THREADS=4``, in 11,201 s, and every step passed: all 15
configurations gave SIGNOFF PASS, and each release's tests and the project's
checks passed. The output clear ECO's tops of releases 1.2, 1.6 and 1.8 are
signed off beside the tops that they start from. Every final DEF before the
ECO is that of runs ``rc-9`` and ``rc-10`` byte for byte, and the ECO's DEFs
are those of runs ``clear-layout-1`` and ``clear-layout-2`` on rc-10's build.

=======  ======================  ======================================  ========  ============  ========
Release  Configuration           Final DEF                               sha256    Verdict       Run
=======  ======================  ======================================  ========  ============  ========
1.2      gdr_chain               build/gdr_chain/final.def               b3aa59f4  SIGNOFF PASS  ``rc-11``
1.2      gdr_top                 build/gdr_top/final.def                 eb5ea528  SIGNOFF PASS  ``rc-11``
1.2      gdr_top_saturate        build/gdr_top_saturate/final.def        3bb2479d  SIGNOFF PASS  ``rc-11``
1.2      gdr_top_saturate_clear  build/gdr_top_saturate_clear/final.def  aafb3172  SIGNOFF PASS  ``rc-11``
1.3      gdr_chain_100           build/gdr_chain/final.def               b3aa59f4  SIGNOFF PASS  ``rc-11``
1.3      gdr_top_100             build/gdr_top_100/final.def             383259bf  SIGNOFF PASS  ``rc-11``
1.4      gdr_top_100_lp          build/gdr_top_100_lp/final.def          5ddbee7f  SIGNOFF PASS  ``rc-11``
1.5      gdr_chain_100_sp        build/gdr_chain_sp/final.def            b711cc8a  SIGNOFF PASS  ``rc-11``
1.5      gdr_top_100_sp          build/gdr_top_100_sp/final.def          4d3f2f2d  SIGNOFF PASS  ``rc-11``
1.6      gdr_top_100_mo          build/gdr_top_100_mo/final.def          13bf1281  SIGNOFF PASS  ``rc-11``
1.6      gdr_top_100_mo_clear    build/gdr_top_100_mo_clear/final.def    74a6596f  SIGNOFF PASS  ``rc-11``
1.7      gdr_chain_deep          build/gdr_chain_sp/final.def            b711cc8a  SIGNOFF PASS  ``rc-11``
1.7      gdr_top_deep            build/gdr_top_deep/final.def            22b7cf44  SIGNOFF PASS  ``rc-11``
1.8      gdr_top_deep_r2         build/gdr_top_deep_r2/final.def         4f0aee0a  SIGNOFF PASS  ``rc-11``
1.8      gdr_top_deep_r2_clear   build/gdr_top_deep_r2_clear/final.def   9a084f3f  SIGNOFF PASS  ``rc-11``
=======  ======================  ======================================  ========  ============  ========

The hand-offs of releases 1.2, 1.6 and 1.8, made on rc-11's build after its
judges, hold 34 files each (``core_reset_arcs.sdc`` is the new one), and
``check-views`` passes on each; ``make test-check-views`` passes 4 of 4 on
release 1.2's (runs ``handoff-12``, ``handoff-16``, ``handoff-18`` and
``test-views-2``).

Every top now names the partition sign-off run that it takes its power from.
Two configurations judge each partition layout, at 75 and at 100 MHz, and in
run ``rc-9`` release 1.2's ECO top and release 1.8 had counted the 100 MHz
run: their recorded power was 114.401 and 144.288 mW, and is 106.471 and
136.328 mW. Release 1.8's release run into another folder, which read
136.33 mW and failed the record, had the right figure.

The register reset's worst paths through the clear and preset arcs, in flat
timing with sign-off's parasitics, func mode, on each release's final top
(run ``rc-11``, the same as ``rejudge-1`` before the ECO):

=======  ==================  ==================  ===================================
Release  Setup at ss         Hold at ff          Flat func, setup at ss, hold at ff
=======  ==================  ==================  ===================================
1.2      +5.485 ns           +0.745 ns           +0.813 ns, +0.057 ns
1.3      +2.277 ns           +0.857 ns           +0.434 ns, +0.067 ns
1.4      +1.428 ns           +0.693 ns           +0.438 ns, +0.062 ns
1.5      +2.468 ns           +0.668 ns           +0.117 ns, +0.025 ns
1.6      +2.147 ns           +0.659 ns           +0.116 ns, +0.026 ns
1.7      +6.516 ns           +0.520 ns           +0.107 ns, +0.061 ns
1.8      +5.462 ns           +0.854 ns           +1.128 ns, +0.053 ns
=======  ==================  ==================  ===================================

Release 1.7's partition is release 1.5's. Both sign-off runs of ``rc-9``, of
``gdr_chain_100_sp`` and of ``gdr_chain_deep``, read the same files:

=============================  ================================================================
File                           sha256, as both sign-off runs read it
=============================  ================================================================
build/gdr_chain_sp/final.def   b711cc8a096ce80b83538a98f63a46751b2ec0e521cb2c6b3504974db73472de
build/gdr_chain_sp/final.gds   863e37f90cf5ed0c76bdb839d7d78967d3d25a448c13dd2d528aaa80a12ccbfa
build/gdr_chain_sp/synth.v     64c9931b6021a035e25a73d3c3dcc8335dd1ba5df2c5420e1ffd93431602c0c5
gdr_chain.sv (patched source)  b8567f3287dda08d2d91302a2bbde2c2b5338be7cd76c913c2f87fc34869b38f
=============================  ================================================================

The output clear ECO (releases 1.2, 1.6 and 1.8)
------------------------------------------------

The receiver of the kept-track stream keeps running through a core reset of
this block, but the core reset cleared ``out_valid`` and the output word
through the flops' asynchronous clear, which reached the pins inside the
receiver's setup window at the next edge. Releases 1.2, 1.6 and 1.8 now clear
those registers at a clock edge instead (*Gustine-DR interface*, section Core
reset), by an ECO on each release's routed top that puts an AND gate in front
of each register's D pin and ties its clear off. Its patches are in
``eco/output_clear``, its stage is ``flow/gdr_top/output_clear.tcl``, and its
configurations are ``gdr_top_saturate_clear``, ``gdr_top_100_mo_clear`` and
``gdr_top_deep_r2_clear``, each frozen against its release's routed top with
the placement and the clock tree kept. ``make signoff``, ``mo-signoff`` and
``deep-r2-signoff`` end with it, and ``make handoff``, ``mo-handoff`` and
``deep-r2-handoff`` package the tops that it writes. Releases 1.3, 1.4, 1.5
and 1.7 keep the asynchronous clear and are no longer handed off.

The core reset's worst path to the kept-track outputs, flat, func mode, on
sign-off's parasitics (runs ``clear-before-1`` and ``clear-checks-1``):

=======  ======================  =====================  ============================
Release  Before, setup at ss     After, to the outputs  After, to the D pins: setup
                                                        at ss, hold at ff
=======  ======================  =====================  ============================
1.2      -5.524 ns               no path                +3.543 ns, +2.288 ns
1.6      -4.957 ns               no path                +2.205 ns, +1.317 ns
1.8      -4.584 ns               no path                +2.902 ns, +2.288 ns
=======  ======================  =====================  ============================

The ECO adds 86 cells to release 1.2's top (76 gates, 7 ties and the
antenna repair's cells). Flat func slack at ss and ff stays +0.813 and
+0.057 ns in release 1.2, +0.116 and +0.026 ns in release 1.6 (+0.117 and
+0.026 before) and +1.128 and +0.053 ns in release 1.8 (+1.130 and +0.053
before).

Release 1.8
-----------

Release 1.8 is release 1.7 laid out again: the same function, sources,
partition, outline, pins and pin order, so that it drops into release 1.7's
place in the chip (*Gustine-DR specification*, section Release 1.8). Release
1.7's top spent area and clock delay that its function did not need. At the
tree stage, capture's port budgets counted from a spare flop that capture
does not clock, so hold repair padded the fitter and AXI inputs by about the
whole insertion at ff; and a FIFO register pulled 928 um from its gate by a
scan link set the padding of the whole clock tree. Release 1.8's flow reads
capture first and fails on a port budget without a clocked reference, stitches
the scan chains again on the final placement, and checks each gated
register's distance from its gate. The flat clock report names its
parasitics source and judges the clock on sign-off's extraction only.

Its sign-off configuration is ``signoff/gdr_top_deep_r2.toml``, frozen
against release 1.7's routed top (ports, pins, pin order, outline), with
release 1.7's ``gdr_chain_deep`` as its partition. ``make deep-r2-signoff``
builds and signs it off after release 1.7, and ``make deep-r2-handoff``
packages its views.

===============================  ==================  ==================  ==========================
Figure                           Target              Release 1.7         Release 1.8
===============================  ==================  ==================  ==========================
Top's hold buffers               at most 6,500 um2   23,075.9 um2        2,971.6 um2
Fitter inputs' setup at ss       at least +0.5 ns    +0.156 ns           +4.848 ns
Top's cell area with spares      at most 245,000     260,919 um2         243,245 um2
                                 um2
Clock insertion at ss            4.5 ns (limit 6.0)  5.151 ns            4.155 ns
Clock skew at ss                 0.4 ns (limit 0.7)  0.388 ns            0.322 ns
Hold buffers, flat               under 8%            2.57%               0.58%
Flat setup / hold, func          at least 0          +0.107 / +0.061 ns  +1.130 / +0.053 ns
Flat setup / hold, shift and     at least 0          +2.113 / +0.061 ns  +2.442 / +0.053 ns
capture
Worst clock-path slew, ss / ff   at most 0.75 ns     0.684 / 0.319 ns    0.646 / 0.301 ns
Farthest gated register, top     at most 350 um      928.3 um            285.0 um
Static drop, summed              at most 3%          0.066%              0.066%
Standard cells, workload         reported            48.18 mW            45.29 mW (top 21.41)
SRAMs, workload (estimate)       reported            33.4 mW             33.4 mW
===============================  ==================  ==================  ==========================

The figures are run ``deep-r2-1``'s (run record *Release 1.8: the
deep-buffer derivative laid out again*), which run ``rc-9`` repeated from a
fresh clone.

==========================  ========  ==================================================
Run                         Commit    Result
==========================  ========  ==================================================
``deep-r2-1``               1cb40b0+  ``make deep-r2-layout`` and ``make deep-r2-judge``:
                                      final DEF 4f0aee0a; every check of
                                      gdr_top_deep_r2 passes but ``record``, which had
                                      no row yet
``rc-9``                    575f51e   ``make releases SIGNOFF_FLAGS=--record`` from a
                                      fresh clone: final DEF 4f0aee0a, as
                                      ``deep-r2-1``; gdr_top_deep_r2 SIGNOFF PASS (31),
                                      recorded; ``make deep-r2-judge`` passes
``chain-deep-release-1``    575f51e   ``signoff run --release`` of gdr_chain_deep on
                                      ``rc-9``'s build: SIGNOFF PASS, 30 checks
``deep-r2-release-2``       575f51e   ``signoff run --release`` of gdr_top_deep_r2 on
                                      ``rc-9``'s build: SIGNOFF PASS, 32 checks
``deep-r2-handoff-1``       5524004   ``make deep-r2-handoff`` on ``rc-9``'s build: 32
                                      files and their manifest, ``check-views`` passes
==========================  ========  ==================================================

Release 1.8 is signed off (run ``rejudge-1``, and ``signoff run --release``
on both configurations in run ``rc-9``). The top's sign-off power is 136.328
mW with each partition counted at gdr_chain_deep's 5.971 mW. Run ``rc-9``
recorded 144.288 mW, which counted the 100 MHz run of the same partition
layout, and a release run into another folder that read 136.33 mW failed the
record for that reason (runs ``deep-r2-release-1`` and ``deep-r2-release-2``).

Open at release 1.8:

- The insertion meets the plan's 4.5 ns but not the layout notes' budget of
  3.9 ns: the FIFO gates' branch, whose 65 flops spread over up to 258 um,
  still sets the taps' target 0.6 to 0.8 ns behind the other gates.
- The SRAM power of earlier notes was sign-off's macro power less four times
  the partition's own power, which leaves in the power that the top's reading
  of the partitions' timing views gives them (81.5 mW in release 1.7 and 89.4
  mW in release 1.8). Sign-off's report by instance gives the eight SRAMs 23.2
  mW in release 1.2, 30.9 mW in releases 1.3 to 1.6 and 33.4 mW in releases
  1.7 and 1.8 (runs ``rc-8`` and ``deep-r2-1``); the table above and the
  README give these. On that measure release 1.4's SRAMs draw 30.943 mW
  against release 1.3's 30.937 mW, 6 uW more, where release 1.4's notes
  report no rise.
- The top's spares take 3.66% of its cell area, above the plan's about 2%.
- ``duplicates`` lists release 1.8's make file against release 1.7's, the
  clock-network walk against the cell sessions' classification, the chain
  walk against the spares' chain walk, and parts of the hold account against
  other scripts.

Release 1.7
-----------

Release 1.7 is a 75 MHz derivative of release 1.2 with a deeper event
buffer, for a chip whose serializer holds ``out_ready`` low for up to 500
cycles, at most once in 10,000 cycles (*Gustine-DR specification*, section
Release 1.7). Each sector's event buffer is a pair of the kit's
sky130_sram_2kbyte_1rw1r_32x512_8, which holds 512 entries (four events of
128 tracks), and its queue of end addresses holds eight. The partition is
release 1.5's, with its spare cells, signed off at 75 MHz. The top is new,
about 3,260 x 2,170 um (1.5 to 1) in release 1.2's arrangement, with a die
area of at most 7,200,000 um2, and carries spare cells of its own.

Stalls of up to 500 cycles at random phases, at least 10,000 cycles apart,
must lose no track. The stall bench runs this case on releases 1.2 and 1.7
and reports for each the longest single stall that loses nothing and the
time that the buffers take to drain after it.

Its sign-off configurations are ``signoff/gdr_chain_deep.toml`` and
``signoff/gdr_top_deep.toml``. ``make deep-tests`` runs its tests,
``make deep-signoff`` builds its top on release 1.5's partition and signs it
off, and ``make deep-handoff`` packages its views. ``make releases`` builds
and signs off every release in a row.

========================  ========  ==================================================
Run                       Commit    Result
========================  ========  ==================================================
``deep-stall-1``          f77d942   ``make deep-stall-figures``: the longest single
                                    stall without loss is 785 cycles in release 1.7
                                    and 335 in release 1.2 (phases 207 to 210), one
                                    cycle more loses an event counted in
                                    OVERFLOW_COUNT, and the buffers return to their
                                    steady fill in 4,987 and 2,075 cycles
``deep-11``               823c0ce+  ``make deep-layout`` with the final settings:
                                    final DEF 22b7cf44; gdr_top_deep SIGNOFF PASS,
                                    31 checks (with ``chain-deep-1``'s partition,
                                    PASS, 29); ``make deep-checks`` and ``make
                                    deep-map`` pass
``rc-8``                  d87ed4f   ``make releases SIGNOFF_FLAGS=--record`` from a
                                    fresh clone: final DEF 22b7cf44, as
                                    ``deep-11``; gdr_chain_deep SIGNOFF PASS (29),
                                    gdr_top_deep SIGNOFF PASS (31), recorded;
                                    ``make deep-judge`` passes (tests, checks,
                                    spares, the dry run of release 1.6's change)
========================  ========  ==================================================

Release 1.7 is signed off. Flat timing passes in func, shift and capture at
ss and ff (func +0.107 / +0.061 ns, shift and capture +2.113 / +0.061 ns);
the top has +0.157 ns of setup at ss and +0.061 ns of hold at ff, the
partition +4.940 and +0.076 ns. The flat clock has 5.151 ns of insertion and
0.388 ns of skew at ss (1.887 and 0.187 ns at ff); the skew meets the plan's
0.4 ns, the insertion misses its 4.5 ns and stays open in ``signoff/pending``
with its cause (run record *Release 1.7: the deep-buffer derivative*). Hold
buffers are 2.57% of the cell area, the static drop 0.066% (0.009% in the
partition, 0.057% at the top, with 7.2 mW for each SRAM). On the workload the
block's standard cells draw 48.18 mW (the top 24.29 mW and four partitions of
5.971 mW), 11% more than release 1.2's 43.25 mW, and the SRAMs 33.4 mW
against 23.2 mW by sign-off's report of each instance (an estimate from the
SRAMs' typical view; section Release 1.8 gives the figures that these notes
used to give). The top carries
56 spare clusters, 8,940 um2 or 3.43% of its cell area, more than release
1.5's 2.82% on a die 1.46 times larger, with every register within 141.8 um
of a cluster; release 1.6's change maps onto them as a dry run, 39 cells on
10 clusters within 112.8 um.

Open at release 1.7:

- The flat clock's insertion, 5.151 ns at ss, misses the plan's 4.5 ns (limit
  6.0 ns met) after three attempts on the tree; its cause is in the run record
  and in ``signoff/pending``.
- The top's spares take 3.43% of its cell area, above the plan's about 2%,
  because the cover radius asks for 56 clusters on the larger die.
- Sign-off refuses a frozen start equal to the final layout, so
  gdr_chain_deep's frozen table holds release 1.5's partition to the released
  partition's ports, pins, pin order and outline, as release 1.5's own does;
  that it is release 1.5's partition rests on both configurations reading the
  same files.
- The single-stall figure is the worst phase tried (every 15 cycles, then every
  cycle near the worst), not a proof over every phase.
- Mutant 20 (bit 31 of an overflow count's saturating sum) survives the
  derivative's benches; it needs over 2^31 increments.
- On the same final DEF the flat clock report of run ``deep-11`` read 5.133 and
  0.382 ns, and run ``rc-8``'s 5.151 and 0.388 ns. The cause, found for release
  1.8, is the parasitics source: run ``deep-11``'s top had no sign-off run on
  that DEF, so the report extracted the top itself.
- CI took 1,275 s in run ``ci-19`` beside run ``rc-8``'s judges, over its
  20-minute aim, and 1,075 s alone in run ``ci-20``.
- ``duplicates`` lists the event buffer's unit bench against the other unit
  benches, the stall harness against the locked bench, ``deep-picture``
  against ``mo-picture``, release 1.7's settings against release 1.4's, and
  a file-reading function of ``scripts/run_releases.py`` against three other
  scripts.

Releases 1.2 to 1.6 stay as they are and keep building as before, with
``make signoff`` to ``make mo-signoff``.

Release 1.6
-----------

Release 1.6 is the current release of the 100 MHz grade. It changes the
function of one register read in metal only, on release 1.5's routed top:
bit K of a COUNTER_CLEAR read is 1 exactly while OVERFLOW_COUNT K is not zero
(*Gustine-DR specification*, section Release 1.6). Its RTL, model and bench
changes are the patches in ``eco/status``; the locked bench stays as it is.
The top's metal ECO stage maps the change (four status flops and 35 gates
and buffers) onto free spare cells of eight clusters, each within 139.4 um of
its sources and loads and each weak cell within the wire that its kind may
drive, reconnects them, opens one spare gate, and routes the 75 changed nets
on met1 to met3 with every other net held (``flow/gdr_top/metal_eco.tcl``,
run record *Releases 1.5 and 1.6: spare cells and a metal-only change*).
Cells, places, fill and the partition are release 1.5's, and the GDS differs
from release 1.5's on li1, mcon, met1, via, met2, via2 and met3 alone. Its sign-off configuration is ``signoff/gdr_top_100_mo.toml``, with
base layers, ports, pins, pin order, outline and the met4, via3, met5 and
via4 layers frozen against release 1.5's routed top.

========================  =======  ==================================================
Run                       Commit   Result
========================  =======  ==================================================
``mo-7``                  aee5f22  ``make mo-synth mo-eco mo-gds`` on run ``sp-9``'s
                                   top, then ``signoff run --record``:
                                   gdr_top_100_mo passes 30 of 31 checks and fails
                                   ``electrical`` (slew 1.048 and 0.879 ns against
                                   0.75 on two nets of the change); final DEF
                                   9ca2c99e
``rc-7b``                 2d6ca71  ``make mo-signoff`` in a fresh clone: final DEF
                                   9ca2c99e, as ``mo-7``
``mo-9``                  bf75a2c  ``make mo-signoff`` on run ``sp-9``'s top, with
                                   the mapping under wire limits by cell kind:
                                   gdr_top_100_mo SIGNOFF PASS, 32 checks; final
                                   DEF 13bf1281; ``make mo-masks``, ``make
                                   mo-map-bad``, ``make mo-checks`` and ``make
                                   mo-tests`` pass
``record-mo-9``           bf75a2c  ``signoff run --record`` on run ``mo-9``'s layout:
                                   SIGNOFF PASS, 31 checks, the record's figures
                                   written
``rc-7c``                 13c17a2  In the fresh clone of ``rc-7b``: ``make
                                   mo-signoff`` (final DEF 13bf1281, as ``mo-9``),
                                   then sign-off of all three configurations:
                                   gdr_chain_100_sp PASS (30), gdr_top_100_sp
                                   PASS (32), gdr_top_100_mo PASS (32)
``mo-10``                 2f9ce6e  ``make mo-signoff`` with the diode round: final
                                   DEF 13bf1281, as ``mo-9`` (no net needed a
                                   diode); SIGNOFF PASS, 32 checks; ``make
                                   mo-diode-test`` passes
``release-top-100-mo-1``  426fad6  ``signoff run --release``: gdr_top_100_mo SIGNOFF
                                   PASS, 32 checks, record and frozen table
                                   included
``mo-handoff-2``          426fad6  ``make mo-handoff``: views of release 1.6 with
                                   release 1.5's partition packaged;
                                   ``check-views`` passes
========================  =======  ==================================================

Release 1.6 is signed off. Its top passes the frozen table (base layers,
ports, pins, pin order, outline and the met4, via3, met5 and via4 layers),
equivalence with the patched RTL's synthesis, antenna, DRC, LVS, timing in
every mode and corner (setup +0.027 ns at ss, hold +0.026 ns at ff), the
slew, capacitance and fanout limits, and the bench with the patch. The flat
timing passes in func, shift and capture at ss and ff (func +0.117 / +0.026
ns, shift and capture +2.345 / +0.061 ns). The block's standard-cell power on
the workload is 52.38 mW (top 20.542 and four partitions of 7.9606), 0.03 mW
over release 1.5's. The slowest edges that the change left are on nets of
the base that gained a branch: an address port's input buffer (clkbuf_1) at
0.680 ns of slew at ss against the limit of 0.75 ns, from 0.376 ns in
release 1.5, and a read data bit's NAND4 at 0.638 ns (``make mo-slews``,
run ``mo-9``); the change's own nets stay at 0.315 ns or less.

Closed in releases 1.5 and 1.6:

* spare cells at both levels, with every register within 150 um of a cluster
* release 1.6's change mapped onto the spares before release 1.5 was signed
  off
* a metal-only change that leaves the base layers and met4 to via4 as they
  were and passes sign-off's slew limit under the mapping's wire limits
* the top's flops and area by unit, and the partition's power by kind and
  register group, in the records
* CI four steps at a time, each after the steps whose folders it shares
  (``scripts/run_ci.py``, ``CI_WORKERS`` sets how many), in about 15 minutes
  on 15 cores: 861 s in run ``ci-15`` at 59193bf, and 1,126 s in run
  ``ci-14`` at 3b29f22 with the runner of 20a48e1, beside two sign-off runs.
  It takes longer on fewer cores.

Open at release 1.6:

* The slowest edges of release 1.6 are on nets of the base that gained a
  branch. An address port's input buffer has 0.680 ns of slew at ss against
  0.75 ns (0.376 ns before the change; ``make mo-slews``, commit 13c17a2's
  report on run ``mo-9``'s layout). The mapping's wire limits cover the
  change's own cells only.
* Release 1.5's standard-cell power on the workload is 52.35 mW, 9.79% below
  release 1.3's instead of 10% (run ``sp-9`` at aee5f22, ``signoff/pending``).
* The flat clock's insertion and skew at ss are 5.10 and 0.46 ns in release
  1.5, over the plan's targets of 4.5 and 0.4 ns, with the limits of 6.0 and
  0.7 ns met (run ``sp-9`` at aee5f22, ``signoff/pending``).
* The top's cell area is 218,408 um2 without spares, 1.4% above release
  1.4's and not 10% below release 1.3's, and 224,737 um2 with them (run
  ``sp-9`` at aee5f22).
* No single clean checkout has built and signed off releases 1.2 to 1.6 in a
  row. The fresh-clone runs ``rc-7``, ``rc-7b`` and ``rc-7c`` rebuilt and
  signed them off in parts.
* The spare gates' enable comes from ``scan_en`` through a buffer instead of a
  low tie, because sign-off's timer takes a gate whose enable is tied low as
  a constant clock in shift too (run ``sp-1``). The gate is shut in function
  and open in test as planned.
* The ECO stage's diode round (the nearest free spare diode on each changed
  net that still breaks the antenna rule, then route and check again) was
  not needed in release 1.6. It is tested on a forced net
  (``make mo-diode-test``, run ``mo-10``), not on a real violation. The
  mapping is a seeded search and is not shown to be an optimum.
* Under backpressure the order between sectors at the pins of the 100 MHz
  grade can differ from release 1.2's (release 1.3 above).
* Routing holes below the least area are filled after the router
  (``make grade-holes``).
* Mutants 11 and 91 (the grade's top), 98 (partition) and 5, 23 and 95
  (release 1.6's changed units) survive the sign-off benches
  (*Gustine-DR verification*).
* Capture at the core rate is not timed, and the unknown SRAM read data in
  capture must be masked.
* The register reset's crossing rests on simulation only.
* DRC density is checked over the whole die only.
* The router reports spacing markers at partition pins, and DRC passes.
* Shift setup of release 1.2 at ss is 2 ps below release 1.0's.
* ``duplicates`` lists the port lists and unit instances that the proofs,
  the idle bench and the grade benches repeat from the RTL and the scan
  bench. Release 1.6's status and unit benches also repeat the top's port
  list and the benches' AXI tasks, ``scripts/mask_layers.py`` and
  ``scripts/spare_report.py`` share their report and verdict code,
  ``scripts/eco_compare.py`` and ``scripts/eco_held_check.py`` their verdict
  and error handling, and ``test-eco-map`` repeats the metal ECO tests'
  recipe that expects a check to stop.

Release 1.5
-----------

Release 1.5 is release 1.4 laid out again at both levels with spare cells, so
that a later change of function can be made in metal only (*Gustine-DR
specification*, section Release 1.5). Its RTL, function, pins, pin order and
outline are release 1.4's. The partition carries 15 clusters (1.06% of its
cell area) and the top 39 (2.82%, with the spare gates, their leaves and
padding), and every register lies within 150 um of a cluster. Its sign-off
configurations are ``signoff/gdr_chain_100_sp.toml``, frozen against the
released partition, and ``signoff/gdr_top_100_sp.toml``, frozen against
release 1.4's routed top, for ports, pins, pin order and outline.

==========================  =======  ==================================================
Run                         Commit   Result
==========================  =======  ==================================================
``sp-7``, partition         60315ff  ``make sp-partition`` in a working checkout, then
                                     ``signoff run --record``: gdr_chain_100_sp
                                     SIGNOFF PASS, 29 checks; final DEF b711cc8a;
                                     7.9606 mW against the released 7.931
``sp-9``, top               aee5f22  ``make sp-route sp-finish`` on that partition in
                                     a third working checkout, then ``signoff run
                                     --record``: gdr_top_100_sp SIGNOFF PASS, 31
                                     checks; final DEF 4d3f2f2d; ``make sp-spares``,
                                     ``make mo-map`` and ``make sp-checks`` pass
``release-chain-100-sp-1``  aee5f22  ``signoff run --release``: gdr_chain_100_sp
                                     SIGNOFF PASS, 30 checks
``release-top-100-sp-1``    aee5f22  ``signoff run --release``: gdr_top_100_sp SIGNOFF
                                     PASS, 32 checks, record and frozen table
                                     included
==========================  =======  ==================================================

The block's standard-cell power on the workload is 52.35 mW (top 20.506, four
partitions of 7.9606), 9.79% below release 1.3's 58.03 mW: the target of 10%
(52.23 mW) is missed by 0.12 mW. The spare cells themselves draw 0.100 mW
(0.057 at the top, 0.011 in each partition, mostly the spare gates' clock
pins, leakage included), and the band buffers that drive the partitions'
spare gates 0.015 mW more in each partition. Three arrangements of the spare
gates were tried (one for each cluster, one for four clusters, one for the
whole partition); the last failed the clock slew and hold of the spare flops.
The flat clock's insertion at ss is 5.10 ns and its skew 0.46 ns (limits
6.0 and 0.7 ns), over the plan's targets of 4.5 and 0.4 ns and over release
1.4's figures. Their cause: the tree stage pads every tap to the slowest
gated branch, here a builder's leaf tree of 1.2 ns on met4 behind an event
buffer's gate of sector 3 (*Gustine-DR clock report, release 1.5*), and
every branch then carries 1.5 to 1.7 ns of padding on top of the
partitions' own 1.6 to 1.8 ns. No attempt on the tree was made in this
release. Both are open. The top's cell area is 224,737 um2 with spares and 218,408 um2
without (release 1.4: 215,296).

Releases 1.2 to 1.4 stay as they are. The flow's changes take effect only
under release 1.5's settings: run ``rc-7`` rebuilt their five layouts in a
fresh clone at commit aee5f22, stage by stage with the timing runs that the
ECO rounds read but without the full sign-offs, and every final DEF is byte
for byte that of run ``rc-6``.

Release 1.4
-----------

Release 1.4 is the 100 MHz grade of release 1.3 with its power recovered: the
same function, ports, pin order, outline, partition and targets, and the
standard-cell power of the whole block on sign-off's workload 10.3% lower
(58.03 to 52.07 mW), idle 21% lower (23.47 to 18.58 mW). Its RTL is release
1.3's with the patches in ``grades/100_lp``: the sector input's word
register, and the event number, gap count and threshold copy, load through
clock gates (*Gustine-DR specification*, section Release 1.4). Its top is
rebuilt by the top's stages with the settings of
``flow/gdr_top/low_power.tcl`` on release 1.2's partition, which is kept
because its clock tree is already leaves of 32 registers behind gates and it
signs off at 10 ns as built (run record *Release 1.4: power and area of the
100 MHz grade*). Its sign-off
configuration is ``signoff/gdr_top_100_lp.toml``, with a frozen table against
release 1.3's routed top for ports, pins, pin order and outline. The top's
cell area (215,296 um2) did not fall by the 10% asked and is open.
``make power-kinds-chain`` splits the partition's sign-off power by cell kind
and register group, and ``POWER_ROOT`` names another build to split.

Releases 1.2 and 1.3 stay as they are and still build with ``make signoff``
and ``make grade-signoff``; the flow's changes take effect only under release
1.4's settings, and their final DEFs are byte for byte those of run ``rc-5``.

========================  =======  ==================================================
Run                       Commit   Result
========================  =======  ==================================================
``rc-6``, checkout A      78e91b2  ``make signoff``: release 1.2 again, its final
                                   DEFs byte for byte those of ``rc-5``; gdr_chain
                                   (28 checks), gdr_top (30) and gdr_top_saturate
                                   (31) SIGNOFF PASS, ECO tests and checks pass
``rc-6``, checkout A      78e91b2  ``make grade-signoff`` after it: release 1.3
                                   again, its final DEF byte for byte that of
                                   ``rc-5``; gdr_chain_100 (28) and gdr_top_100
                                   (31) SIGNOFF PASS, tests and checks pass
``rc-6``, checkout B      78e91b2  ``make grade-signoff`` for release 1.3's layout
                                   (the same DEF; its sign-off fails on the frozen
                                   table alone, with no release 1.2 top in this
                                   checkout), then ``make lp-signoff``:
                                   gdr_top_100_lp (31) SIGNOFF PASS, 17 test
                                   targets, checks, power by kind and idle power
                                   pass; final DEF 5ddbee7f, that of ``lp-11``
``release-top-100-lp-1``  e3c472d  ``signoff run --release`` on checkout B's build:
                                   gdr_top_100_lp SIGNOFF PASS, 32 checks, record
                                   and frozen table included
``lp-handoff-1``          e3c472d  ``make lp-handoff`` on checkout B's build: 32
                                   files, check-views PASS
``ci-9``                  78e91b2  CI from a fresh clone with an empty HOME: 18
                                   passed, 0 failed, 1,574 s (beside the clean
                                   runs)
``ci-10``                 262b75c  CI again at the landing commit: 18 passed, 0
                                   failed, 1,412 s
========================  =======  ==================================================

Nothing changes at the ports: the word register holds the last valid word
while the fitter is idle, which the event buffer does not write again.

Release 1.3
-----------

Release 1.3 is a 100 MHz grade of the same block: the same function, ports,
pin order and outline, with the core clock at 10.0 ns and the register clock
at 20.0 ns. Release 1.2 stays as it is and still builds with ``make signoff``.
The grade's RTL is release 1.2's with the patches in ``grades/100``, each of
which names the path in a timing report that called for it, and its top is
rebuilt by the top's own stages on release 1.2's partition, which signs off
at 10 ns as built (run record *The 100 MHz grade*). Its sign-off
configurations are ``signoff/gdr_chain_100.toml`` and
``signoff/gdr_top_100.toml``, the top's with a frozen table against release
1.2's routed top for ports, pins, pin order and outline.

========================  =======  ==================================================
Run                       Commit   Result
========================  =======  ==================================================
``rc-5``                  0b281e8  ``make signoff`` from a clean checkout: release 1.2
                                   again, its final DEFs byte for byte those of
                                   ``rc-4``; gdr_chain (28 checks), gdr_top (30) and
                                   gdr_top_saturate (31) SIGNOFF PASS, ECO tests and
                                   checks pass
``rc-5``                  a497005  ``make grade-signoff`` in the same checkout:
                                   gdr_chain_100 (28 checks) and gdr_top_100 (31)
                                   SIGNOFF PASS, the grade's 13 test targets and the
                                   checks on the grade's top pass
``release-chain-100-1``   6b7ed1a  ``signoff run --release`` on the build of
                                   ``rc-5``: gdr_chain_100 SIGNOFF PASS, 29 checks
``release-top-100-1``     6b7ed1a  ``signoff run --release``: gdr_top_100 SIGNOFF
                                   PASS, 32 checks, frozen table included
``grade-handoff-1``       a497005  ``make grade-handoff``: 32 files, check-views
                                   PASS
``ci-7``                  6b7ed1a  CI from a fresh clone with an empty HOME: 16
                                   passed, 0 failed, 937 s
========================  =======  ==================================================

Under backpressure the grade's merger can choose the next sector up to one
transfer before the pins, so the order between sectors at the pins can differ
from release 1.2's (*Gustine-DR interface*, section Output stream). Every
other behaviour at the ports, the latency of D + 8 and the event period are
those of release 1.2.

Release 1.2
-----------

Release 1.2 is release 1.1 with EVENT_COUNT and OVERFLOW_COUNT stopping at
0xFFFF_FFFF instead of wrapping (*Gustine-DR interface*, section Registers).
It was made as a functional ECO on release 1.1's routed top: 59 gates a sector
and 29 buffers, placed in runs of fill cells and routed incrementally. No
start cell was moved and the partition is untouched (run record *Saturating
counters as an ECO on the released top*).

The RTL, model and testbench changes are patches in ``eco/saturate/``.
``make eco-sources`` applies them to a copy under ``build/``, and
``make saturate`` builds the ECO's netlist and GDS in
``build/gdr_top_saturate/``, and ``make checks CHECK_TOP=gdr_top_saturate``
runs the flat checks on it. The ECO has its own sign-off
configuration, ``signoff/gdr_top_saturate.toml``, which freezes ports, pins,
pin order, outline, clock tree and placement against release 1.1's routed top
and proves the netlist against the resynthesized patched RTL.

Releases 1.1 and 1.2 are the design of commit 1fb1f00. The commits after it
change documents and run records, add the stimulus of run ``last`` that
catches the partition's mutant 16, add run ``testmode`` to the partition's
design file (which listed ten of the eleven runs), and run the reference
model's own tests at the design's depth of 40 (they ran at 32). None of them
changes the design or its layout.

Release 1.2 rests on these runs.

======================  =======  ==================================================
Run                     Commit   Result
======================  =======  ==================================================
``rc-4``                1fb1f00  ``make signoff`` from a clean checkout:
                                 ``chain-whole-6``, ``top-whole-6`` and
                                 ``saturate-whole-1`` SIGNOFF PASS, the ECO's
                                 tests pass, every own check passes on the ECO's
                                 top, ``runs/signoff.csv`` recorded
``rc-4`` hand-off       1fb1f00  ``make handoff`` packaged the partition and the
                                 ECO's top, and ``make check-views`` passed on them
``release-chain-3``     91a6863  ``signoff run signoff/gdr_chain.toml --release``:
                                 SIGNOFF PASS, 29 checks
``release-top-3``       91a6863  ``signoff run signoff/gdr_top.toml --release``:
                                 SIGNOFF PASS, 31 checks
``release-saturate-1``  91a6863  ``signoff run signoff/gdr_top_saturate.toml
                                 --release``: SIGNOFF PASS, 32 checks
======================  =======  ==================================================

The project's own checks that passed on the ECO's top in ``rc-4`` are flat
timing in func, shift and capture at ss and ff, the flat clock report, the
hold-buffer share, the IR sum, the scan shift and capture through all eight
chains with every unknown captured flop named, the cell counts and the ECO's
own tests.

Changes from release 1.1:

* The counters saturate.
* The hand-off's top is the ECO's.
* ``make signoff`` also builds and signs off the ECO, and runs the checks and
  the ECO's tests on its top.
* CI runs the ECO's tests and the sign-off command's function checks of the
  ECO's configuration.

Setup at ss in func fell from +1.321 to +0.814 ns at the top (+1.320 to
+0.813 ns flat), on the ECO's own path into the top bit of sector 3's overflow
counter. Every other mode and corner is within 3 ps of release 1.1.

Closed in releases 1.1 and 1.2: capture untimed, the unknown captured bits of
the scan simulation without names, and counters that wrap.

None of the open items below fails a sign-off check, and ``signoff/pending``
is empty. Each is listed with its reason in *Gustine-DR verification*, section
What is not checked, or in the layout and integration notes.

* Mutant 92 survives in the top's configurations. It is redundant under the
  partition input rule, which a bound check runs in every testbench run and
  in CI, but not in sign-off. The partition's own configuration drew two more
  survivors up to ``rc-4``. Mutant 16 is caught since commit eac423c by a
  better test in run ``last``. Mutant 98 (a kept-track load during a stall)
  survives, because it only loads early the word that the stage would load at
  the next free edge, which no port can tell apart while the threshold holds.
  The release runs predate that test, whose mutant runs are in *Gustine-DR
  verification*.
* The saturation run and proof reach inside the design, so the sign-off
  command's bench, gate-level runs and mutants do not exercise saturation. No
  drawn mutant falls in the new logic.
* Capture at the core rate is not timed. The capture constraints run at
  25 MHz.
* A production answer to the unknown SRAM read data in capture would be a
  test-mode SRAM bypass, an RTL change that is not made. Masking costs an
  estimated 2.0% of cell pins.
* Shift setup at ss is 2 ps below release 1.0's (flat +2.875 against
  +2.877 ns).
* The register reset's crossing is listed under scheme "other" and rests on
  the testbench and the gate-level runs.
* Timing through the SRAMs rests on the kit's typical-only view (estimates).
* DRC density is checked only as the kit's deck does, over the whole die with
  no minimum and no windows.
* The router reports one spacing marker at a partition pin against the
  partition's abstract, in release 1.1 and after the ECO. The DRC run on the
  merged GDS passes.
* The hold-buffer share counts the clock tree's two delay cells as hold
  buffers, so the share is slightly overstated.

Release 1.1
-----------

Release 1.1 is the partition and top of commit 1fb1f00 as ``make`` builds
them before the ECO stage. It adds mode ``capture`` (stuck-at capture,
``test_mode`` 1, ``scan_en`` 0, 25 MHz on ``clk``) at both levels. The mode is
in both sign-off configurations, in the top's hold repair and ECO round, in
the placement checks, in the hand-off constraints and in flat timing, with
both resets held at 1 as test patterns hold them (run record *Capture mode at
both levels*). Capture passed at first timing, because it times the same
register paths as func with the register clock gate held open.

The scan simulation now names every flop that captures an unknown value and
fails on one that the integration notes do not list. The listed flops are the
768 replay flops that take SRAM read data, which a pattern generator must
mask (*Gustine-DR integration guide*, section Scan and test mode).

Release 1.1 rests on ``rc-4`` and on the release runs ``release-chain-3`` and
``release-top-3`` of release 1.2 above. Its own flat figures come from
``make checks CHECK_TOP=gdr_top`` on the build of ``rc-4``.

==============================  ===========================
Figure                          Release 1.1, flat
==============================  ===========================
Setup, func, ss                 +1.320 ns
Setup, shift and capture, ss    +2.875 ns
Hold, func, ff                  +0.057 ns
Hold, shift and capture, ff     +0.017 ns
Clock insertion, ss             4.36 ns
Clock skew, ss                  0.38 ns
Hold buffers                    0.54%
==============================  ===========================

Against release 1.0, func keeps its margins exactly, and shift keeps its hold
and loses 2 ps of flat setup at ss on the ``reg_clk_out`` port.

Release 1.0
-----------

Release 1.0 is the design of commit aca670b. The commits after aca670b change
documents, run records, the commit mark of generated documents and the
sign-off configurations, which now also check the kit's density rules. None of them changes the design or its layout.

RTL freeze was declared at commit c9f52a0, with the depth set in 99dfd8d.
Up to release 1.0 the RTL then changed only where a sign-off run or a failing
test called for it:

* the sector path's simulation-only assertion guard (26384a1)
* the clock gates of the registers with a reset, which now open while the
  reset is asserted (189e108, 00feb22)
* the register reset's pending flag, which now clears only when both stages
  of its chain hold the reset (b3e2627)
* the partition's simulation-only assertion guard (aca670b)

Release 1.0's ``rtl/`` is locked. Later changes to the released design go in
as new releases, such as the ECO patches of release 1.2.

Release 1.0 rests on these runs, all recorded in ``runs/runs.csv``.

===================  =======  ==================================================
Run                  Commit   Result
===================  =======  ==================================================
``rc-2``             aca670b  ``make signoff`` from a clean checkout:
                              ``chain-whole-5`` and ``top-whole-5`` SIGNOFF
                              PASS, every own check passes,
                              ``runs/signoff.csv`` recorded
``rc-2`` hand-off    aca670b  ``make handoff`` packaged both levels' views, and
                              ``make check-views`` passed on them
``release-chain-2``  b0b28ab  ``signoff run signoff/gdr_chain.toml --release``,
                              density rules on: SIGNOFF PASS, 29 checks
``release-top-2``    b0b28ab  ``signoff run signoff/gdr_top.toml --release``,
                              density rules on: SIGNOFF PASS, 31 checks
===================  =======  ==================================================

Closed in release 1.0:

* flat hold in shift on ``reg_clk_out``
* the clock insertion target of 4.5 ns and the skew target of 0.4 ns, with a
  rebuilt tree (5.85 ns before, run record *Clock tree rebuilt for
  insertion*)
* the register reset edge that differed between simulators (a race in the
  testbench)
* the register reset cut short from one power-up state
* the surviving mutants 4, 11, 12 and 29
* the hand-off views with their check
* the DRC density rules, now on in every whole run

Open at release 1.0, since closed or carried into the list of release 1.2
above:

* Mutant 92 survives. It is redundant under the partition input rule, which
  a bound check runs in every testbench run and in CI, but not in sign-off.
* The register reset's crossing is listed under scheme "other" and rests on
  the testbench and the gate-level runs.
* Timing through the SRAMs rests on the kit's typical-only view (estimates).
* DRC density is checked only as the kit's deck does, over the whole die with
  no minimum and no windows.
* Capture in test mode is timed by neither constraint mode.
* The router reports one spacing marker at a partition pin against the
  partition's abstract. The DRC run on the merged GDS passes.
* The hold-buffer share counts the clock tree's two delay cells as hold
  buffers, so 0.54% is slightly overstated.
