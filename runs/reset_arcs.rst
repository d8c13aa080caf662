Register reset through the clear and preset arcs
================================================

The register reset clears THRESHOLD, SECTOR_ENABLE and the counter clear
through the flops' asynchronous pins at a ``reg_clk`` edge, and core flops
take the new values at the next core edge. Design review row R4 rests on
that. The timer leaves clear and preset arcs out unless told, and no
constraint, flow script or sign-off setting told it, so none of these paths
had been timed in any release. Run ``rc-10`` (fresh clone, ``make releases
SIGNOFF_FLAGS=--record RUN=rc-10 RELEASE_JOBS=3 THREADS=4`` at 2cb584a)
rebuilt every release, to the same final DEFs as run ``rc-9``, with the paths
timed. Its judges stopped on faults that left the layouts alone (sections
All arcs on and What failed or stays open), and run ``rejudge-1``
signed off every top again on rc-10's build at c17a530, with every release's
checks and the hand-offs of releases 1.2, 1.6 and 1.8.

All arcs on
-----------

The first trial turned every clear and preset arc on in a flat session of
release 1.2. The register reset's paths passed, but the core reset's
assertion did not: its synchronizer drives every core flop's clear pin
through a reset tree that repair sized for recovery at the next edge, and
the cleared values then reach registers and ports after that edge. On
release 1.2's final layout (saturating-counter ECO top, sign-off's
parasitics, ss), 2,059 endpoints missed::

  class port: 76              out_data[47]                              -5.524
  class core_reset_flop: 405  u_merger.out_data[61]$_DFF_PP0_/D          -5.260
  class other: 1578           u_sector3.u_replay.g_tag[1].u_gate.u_cell/GATE  -3.422

Mending the core reset's assertion would change the reset structure and
every layout, which is not part of this repair. ``constraints/clear_arcs.sdc``
therefore turns the arcs on, finds the flops whose asynchronous pins the
register reset flop reaches (49 in release 1.2's top), and disables the clear
and preset arcs of every other flop, which leaves the core reset as untimed as
before. That is listed open.

The first version also kept the arcs of the flops that ``s_axi_aresetn``
reaches, which is the pending flag alone. In run ``rc-10`` release 1.4's top
then failed sign-off by 0.083 ns (``output_setup/func/ss_100C_1v60``, 2
endpoints): ``s_axi_aresetn`` through the flag's preset to ``s_axi_arready``
and ``s_axi_rvalid`` took 20.08 ns against the port's 32 ns bound less 12 ns
of output delay. Those outputs are ``transfer_allowed`` terms, and
``transfer_allowed`` is ``s_axi_aresetn && rst_n && !reset_pending``, so the
port has masked them before the flag does, on paths that the bound times. The
flag's other loads are two synchronizers. The flag's preset stays out
(c17a530), and every top was signed off again on that version.

Release 1.3's miss
------------------

In the 100 MHz grade the register reset's preset of SECTOR_ENABLE missed at
ss by 1.084 ns, through the admission logic into the replay's issue pointer
and the buffer's write pointer (-11.04 ns in all, run ``reset-arcs-2``)::

  0.785    4.616 ^ u_clock_reset.reg_reset_active$_DFF_P_/Q (sdfxtp_2)
  0.793    6.430 ^ u_registers.sector_enable[3]$_DFF_PP1_/Q (sdfstp_1)
  ...
  0.241   13.475 v u_sector3.u_replay.issue_pointer[8]$_DFFE_PP0P_/D (sdfrtp_1)
          -1.084   slack (VIOLATED)

The path cannot change a register. The preset acts only as the register
reset starts, and ``config_ready`` is ``!pending_core && reg_rst_n``, so the
same edge forces it low through a path that is timed. The sector input takes
SECTOR_ENABLE only as ``sector_enable & config_ready & buffer_room``. ``make
formal-sector-enable`` proves, by k-induction on two copies of the sector
input whose enables may differ only while ``config_ready`` is low, that every
output and register of the copies stays equal, on the released sector input
and on release 1.4's. It fails as it must on copies whose enables may differ
at any time. The preset's setup into ``core_clk`` is therefore a false path.
Its hold and its paths into the register clock's flops stay timed. Release
1.3's worst register reset path is then +2.277 ns at ss, into a counter's
clock gate.

Results
-------

Flat timing with sign-off's parasitics of both levels, func mode, and the
worst path from the register reset flop through another register's output
(``flat_timing.txt`` of each release's checks in run ``rejudge-1``):

=======  ==================  ==================  ===================================
Release  Setup at ss         Hold at ff          Flat func, setup at ss, hold at ff
=======  ==================  ==================  ===================================
1.2      +5.485 ns           +0.745 ns           +0.813 ns, +0.057 ns
1.3      +2.277 ns           +0.857 ns           +0.434 ns, +0.067 ns
1.4      +1.428 ns           +0.693 ns           +0.438 ns, +0.062 ns
1.5      +2.468 ns           +0.668 ns           +0.117 ns, +0.025 ns
1.6      +2.147 ns           +0.659 ns           +0.117 ns, +0.026 ns
1.7      +6.516 ns           +0.520 ns           +0.107 ns, +0.061 ns
1.8      +5.462 ns           +0.854 ns           +1.130 ns, +0.053 ns
=======  ==================  ==================  ===================================

The worst setup path at ss ends at a counter's clock gate behind the counter
clear in every release. The worst hold path at ff ends at a counter flop, but
in release 1.4 at a sector's threshold copy (``chain_threshold``), the copy
that design review row R4 is about, and in release 1.6 at the spare flop that
holds the overflow status.

Every top is SIGNOFF PASS in ``rejudge-1`` and every partition in ``rc-10``. With
the arcs on, release 1.2's top has 372 excepted endpoints against 44 before,
which sign-off's record shows.

The top's views
---------------

``flow/gdr_top/views.tcl`` removed the port driver from the mode's
constraints, which hold none, and copied the common constraints, which hold
the buf_4 driver on every input, beside them unchanged. Views written on
release 1.2's routed top by the old and the new script are the same Liberty
byte for byte at ss and ff (run ``views-driver-1``), so the router's model
writer did not count the driver and no shipped model carried it. The fault stood in the copied constraints, which
the views check now compares with the shipped ones and which fails on the
old script's copy.

The views check now also times the routed top at the tables' index points
and compares every arc, as it does for the partition:

=======  =========================  ==========================  ===========================
Release  Arcs compared at a corner  Largest difference, ss, ff  Views check (``rejudge-1``)
=======  =========================  ==========================  ===========================
1.2      1,692                      11.4 ps, 2.8 ps             PASS, 33 files
1.6      1,692                      11.6 ps, 2.9 ps             PASS, 33 files
1.8      1,688                      10.9 ps, 6.8 ps             PASS, 33 files
=======  =========================  ==========================  ===========================

``make test-check-views`` stopped on each of its four bad inputs (run
``test-views-1``), the top's ss view relabelled as the ff one with
``clk max_clock_tree_path fall is 3.8319 ns at ff_n40C_1v95, not faster than
3.8319 ns at ss``.

``rst_n`` and ``s_axi_aresetn`` are printed beside their bound and not
compared: the constraints bound them by ``set_max_delay`` from the pin,
while the view gives a setup arc against the clock tree, 3.75 ns apart at
ss on release 1.2's top.

Sign-off power of the tops
--------------------------

Release 1.2's and release 1.3's judges ran side by side, and gdr_top's
levels check counted each partition with gdr_chain_100's 7.931 mW, since
both configurations sign off the same partition layout: 114.394 mW against
the recorded 106.464 mW. Each top's configuration now names its partition's
report. Release 1.2's ECO top and release 1.8 had counted the 100 MHz run in
run ``rc-9`` as well: their recorded power was 114.401 and 144.288 mW, and
``rejudge-1`` records 106.471 and 136.328 mW.

What failed or stays open
-------------------------

- The judges of releases 1.2 and 1.3 failed their model tests, because the
  machine had no pytest: ``eco-model`` and ``eco-model-bad`` stopped with
  "No module named pytest". After installing it, ``make eco-tests`` and
  ``make grade-tests`` passed in the same build.
- Release 1.8's judge in ``rc-10`` stopped at once ("another run is using
  build/signoff/gdr_top_deep_r2"): a dry run of its make target, meant to
  list its steps, ran its recursive makes and started a second sign-off into
  the same folder. ``rejudge-1`` ran its sign-off, checks, hold account and
  spare reports again.
- The core reset's assertion through the clear arcs is not timed (section
  All arcs on).
- ``rst_n`` and ``s_axi_aresetn`` are not compared between the top's views
  and its layout (section The top's views).
- Run ``rc-10`` is not one clean run: its judges were stopped and the tops
  judged again at a later commit, on the same build. The later commits changed
  constraints that only sign-off and flat timing read, and no layout input.
