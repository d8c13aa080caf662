Gustine-DR verification
=======================

The top-level testbench drives ``gdr_top`` from its ports alone, as a fitter
system and a register master would, and checks everything that comes back
against its own reference model. The model was written from *Gustine-DR
interface* without the RTL at hand. It replays the sequential description of
duplicate removal (section *Duplicate removal*) for every event, and it
follows admission, truncation, event numbers, both counters of every sector
and every register rule. A run passes when its last line is ``BENCH PASS``.
Any mismatch prints ``BENCH FAIL`` with the cycle, the expected value and the
value seen.

The bench is ``gdr_tb`` in ``tb/gdr_tb.sv``, with the model and the stimulus
generators in the package ``gdr_tb_pkg`` (``tb/gdr_tb_pkg.sv``). It needs no
file, parameter override or reference into the design, and it takes the chain
depth D from ``CHAIN_DEPTH`` in ``gdr_pkg`` (40 in this release). The make
targets below also bind a check of each partition's inputs into the design
(see `Partition input rule`_).

Running it
----------

Every run is a make target of ``tb/bench.mk``, which you call from the
repository root. The RTL list is read from the ``files`` entry of
``design.json``, and the kit's SRAM and cell models come from ``$PDK_ROOT``
with ``FUNCTIONAL`` and an empty ``UNIT_DELAY``.

=======================================  ======================================================
Command                                  What it does
=======================================  ======================================================
``make -f tb/bench.mk bench``            Every run in the simulator, in four states
``make -f tb/bench.mk bench-NAME``       One run in the simulator, for example ``bench-axi``
``make -f tb/bench.mk bench-verilator``  One Verilator build (``--binary --timing``), then
                                         every run
``make -f tb/bench.mk verilator-NAME``   One run in Verilator
``make -f tb/bench.mk xprop``            Four-state check of the control outputs after reset
``make -f tb/bench.mk xprop-bad``        The same check on a case that must fail
``make -f tb/bench.mk chain-rule-bad``   The partition input rule on a case that must fail
``make -f tb/bench.mk bench-all``        All of the above
=======================================  ======================================================

Logs go to ``build/bench/`` for the simulator and ``build/bench_verilator/``
for Verilator, one per run. The clock period is taken from
``+period_ns=<ns>`` (13.333 by default), and every target adds
``+period_ns=13.333`` last, as sign-off does. ``+seed=N`` seeds the stimulus.
A watchdog ends a run with ``BENCH FAIL`` after 60,000 cycles
(``+watchdog=N`` changes it).

How the bench works
-------------------

Fitter words and ``out_ready`` are driven at the falling edge of ``clk``, and
the outputs are sampled there too, so the design sees stable inputs at every
rising edge. The model takes each fitter word at the rising edge that samples
it. The AXI4-Lite master samples the slave's outputs at every rising edge of
``clk`` and acts a quarter of the high phase later, once it sees
``reg_clk_out`` high. Sampling on the edge of ``reg_clk_out`` itself would
race in Verilator, which raises a derived clock after the design's registers
have taken their new values.

Both resets are driven high and then low within time 0, and released
together after six cycles. A value given at time 0 makes no edge in a
two-state simulator, and the register reset's pending flag needs that edge
while the register clock is stopped, so both simulators now see the same
power-up. After that, every change of ``rst_n`` and ``s_axi_aresetn`` comes
a quarter of the low phase after a falling edge of ``clk``, never in the time
step of a clock edge, and no bench process waits on either input itself.
Processes that follow a reset wait on the bench's own events instead.

The bench follows the register reset path edge by edge as section *Register
reset* of the interface describes it: the pending flag, its two-flop chain
on ``reg_clk`` and its two-flop synchronizer into the core domain. It sees a
``reg_clk`` edge as ``reg_clk_out`` high an eighth of the high phase after a
rising edge of ``clk``, and it steps the path and models the fitter beats at
that moment. A first word is judged against the path as the sector sees it
at the next edge, so the cycle at which admission closes and reopens is
checked exactly, and so are the edge that ends the register reset and the
AXI handshake outputs, which must be 0 whenever the path says so. Only a
flop that nothing has set since power-up is left open, so admission is open
after power-up until the chain is known, by the fifth ``reg_clk`` edge.

Register timing follows section *Registers* of the interface. A write
commits at the ``reg_clk`` edge after the one that accepts it, and the bench
checks that ``s_axi_bvalid`` rises at that edge. A read accepted at the
commit edge or earlier must return the old value. The sectors use a new
THRESHOLD or SECTOR_ENABLE from the next core edge on. A counter counts a
word or end-of-event two core edges after the edge that samples it, and a
read returns the count from before its own edge. A COUNTER_CLEAR acts one
core edge after its commit edge, so the model keeps the increments of words
sampled from the commit edge on and drops the one that lands with the clear.

The model is exact wherever the interface fixes the outcome. Where it leaves
a choice open, the model keeps every outcome that the interface allows and
settles on the one the design shows:

* An event is known to be admitted only while its sector holds at most 128
  buffered words and three queued events, counted over every event whose
  kept tracks have not all left. Beyond that, admission is left open and is
  settled by ``out_event`` at the output. An open event that never shows up
  is counted as dropped.
* The threshold of an event may be any value that THRESHOLD held between the
  event's first word and its first kept track, because the replay start is
  not visible at the ports.
* A first word admitted at the first edge after ``s_axi_aresetn`` falls may
  use the old THRESHOLD or the reset value, because its replay may start
  after the register reset is applied.
* A first word sampled at the commit edge of a SECTOR_ENABLE write may see
  the old or the new enable.
* After power-up the register reset path is open until its chain is known,
  because the start state of its flops is not defined.
* A COUNTER_CLEAR accepted before ``s_axi_aresetn`` falls but due to commit
  after the fall may or may not clear.
* Counters are checked as a range where a reset edge leaves a word's count
  open, and the model carries on from the value read.
* After a core reset, words in the two cycles in which the reset may still
  be in effect may or may not be counted. The bench keeps end-of-event out of
  those cycles.

Runs
----

The eleven runs are the ``plusargs`` of ``design.json``, which sign-off
repeats. ``edges`` checks a COUNTER_CLEAR and both ends of a register reset
edge by edge, and ``testmode`` checks test mode with ``scan_en`` low.

=========================  ================================================================
Run                        What it checks
=========================  ================================================================
``+test=random +seed=1``   Random traffic on all four sectors at thresholds 2, 3 and 4
``+test=random +seed=2``   (written between phases), duplicates sharing one to six
                           layers, chi-square ties, empty events, events of up to 140
                           words, events of more than D distinct tracks, end-of-event with
                           the last word or alone, and random ``out_ready`` with stalls of
                           20 to 60 cycles. Counters are read after each phase
``+test=workload``         Four sectors of 128-track events that keep 16 tracks each, two
                           events outstanding per sector, ``out_ready`` always 1
``+test=latency``          One event at a time on each sector with the chain idle. The
                           first kept track must be on the pins D + 8 cycles after an
                           end-of-event with the last word, D + 7 after a lone one in the
                           next cycle and D + 6 after a lone one 2, 4, 6 or 8 cycles later
``+test=overflow``         D + 5 and D distinct tracks, events of 140, 128 and 168 words,
                           then ``out_ready`` held low while events arrive, first short
                           and long ones mixed, then 128-word events far apart on every
                           sector until the buffer is full to its last entry. At least
                           one event per sector must be dropped and no more may be
                           admitted than the FIFO, the chain and the queue can hold.
                           Then, with ``out_ready`` low, four one-track events fill
                           each tag queue, a 128-word event waits in the chain for a
                           tag, and two 128-word events fill the buffer to its last
                           entry, followed by 100 idle cycles of random fitter data.
                           All seven must be admitted and leave whole. Later events
                           must leave whole
``+test=last``             Events that keep 1, 2, 3, D - 3, D - 2, D - 1 and D tracks, the
                           deep ones of distinct tracks only so that the last word lands
                           in the deepest stage, with the end-of-event on the last word
                           and alone. Better duplicates that replace the kept track of
                           every stage, the deepest last. Deep events back to back while
                           ``out_ready`` is high 30% of the time. Empty events in between.
                           Exactly one ``out_last`` each, and ``out_event`` skips every
                           empty event. Events of stub IDs with one bit set whose copies
                           match their kept track on exactly three layers, so that every
                           stub bit of every layer decides a match at every stage. An
                           event taken and replaced down to the deepest stage while a
                           full drain FIFO freezes the chain
``+test=resets``           Core reset in both phases of the register clock in mid-traffic,
                           a read across a core reset, a core reset in mid-event, an event
                           and a read right after a core reset, register reset in
                           mid-traffic, in each cycle from four before to six after an
                           event's first word and in each cycle around a COUNTER_CLEAR
                           write, events from the second cycle after a register reset and
                           a read issued as it ends, which must be accepted at the next
                           ``reg_clk`` edge, both resets together, and the power-up case
``+test=axi``              Every register read and written, reset values, SLVERR for bad
                           thresholds, read-only registers and unlisted or misaligned
                           offsets, strobes, AW first, W first and both together, delayed
                           ``bready`` and ``rready``, and the collisions below
``+test=enable``           A sector disabled for three events, SECTOR_ENABLE written in
                           mid-event both ways, the first word in each cycle from five
                           before to two after the commit edge of an enable write, both
                           ways, and THRESHOLD written while events are processed
``+test=edges``            COUNTER_CLEAR against one end-of-event at each of 14 edges. A
                           first word in each of 12 cycles after a register reset's input
                           rises, admitted exactly from the edge that ends the reset on,
                           and in each of eight cycles after the input falls, admitted
                           exactly at the first edge. THRESHOLD and SECTOR_ENABLE written
                           to 2 and 0x9, then a register reset pulse of four cycles inside
                           a ten-cycle core reset, with a first word on each sector at the
                           first edge after resynchronization and at the edges before, at
                           and after the reset's end, a read issued as it ends, and both
                           reset values read back
``+test=testmode``         ``test_mode`` set after power-up with ``scan_en`` low. Every core
                           edge must be a ``reg_clk`` edge. Register writes and reads,
                           collisions, traffic, COUNTER_CLEAR and counter reads at the
                           core rate. Register resets with a first word in each of eight
                           cycles after the fall, a read issued as the input rises, which
                           must be accepted at the second edge, and THRESHOLD and
                           SECTOR_ENABLE, which must keep their written values. A core
                           reset pulse in mid-event, which must change nothing
=========================  ================================================================

Every run also checks, all the time:

* each kept track, ``out_sector``, ``out_event`` and ``out_last`` against the
  model, with the events of each sector in order,
* that every output holds while ``out_valid`` is high and ``out_ready`` low,
* that ``out_valid`` is 0 from the edge after the core reset takes effect
  until the reset ends, that is after every ``clk`` edge from edge 3 after
  ``rst_n`` falls to edge 2 after it rises (edges counted as in *Gustine-DR
  interface*, section Core reset),
* that the AXI ready and valid outputs are 0 while ``s_axi_aresetn`` is low,
  the pending flag is set or the register domain is in reset,
* that ``s_axi_bvalid`` rises at the commit edge of every write,
* that every high phase of ``reg_clk_out`` lasts half a core period within
  1%,
* the reset values of THRESHOLD and SECTOR_ENABLE after power-up.

The collisions of section *Where requests meet* are checked as follows. A
write and a read of one register are issued together, one and two register
cycles apart, so that the read is accepted at the write's acceptance edge,
at its commit edge and after it. COUNTER_CLEAR is issued the same three ways
against a read of the cleared counter. A counter is read 14 times while it
counts every cycle, and a read accepted at edge R must return R - S - 2 for
words or end-of-events sampled from edge S on. In ``edges``, one
end-of-event is placed at each of 14 edges around a COUNTER_CLEAR, and the
count must be 1 exactly when the end-of-event is sampled at or after the
edge before the commit edge.

Figures
-------

================================  ============  ==================================================
Line                              Run           Meaning
================================  ============  ==================================================
``FIGURE event_cycles N``         workload      Mean cycles between event completions (last kept
                                                track transferred) in the slowest sector, over
                                                events 3 to 10. Goal at most 225
``FIGURE first_kept_latency N``   latency       Largest number of cycles, over the four sectors,
                                                from the edge that samples an event's last word
                                                with its end-of-event to the edge after which the
                                                first kept track is on the pins
``FIGURE chain_depth N``          latency       D, read from CHAIN_DEPTH
================================  ============  ==================================================

Four-state check after reset
----------------------------

``tests/xprop_tb.sv`` starts the design from X with no initialization, holds
both resets low for eight cycles, releases them and then fails if any of
``out_valid``, ``out_last``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``reg_clk_out`` or
``out_sector`` is X or Z at any falling edge of the next 200 cycles. The case
``tests/cases/xprop_forced_x.sv`` forces ``out_valid`` to X after reset, and
``xprop-bad`` passes only when the check fails on it.

Partition input rule
--------------------

The specification has the replay hold the next event until D + 1 unstalled
cycles after an end-of-event has entered the chain. ``tests/cases/chain_input_check.sv``
is bound into every ``gdr_chain`` in the runs of ``tb/bench.mk`` and fails
the run when a partition takes a track or an end-of-event at an unfrozen
edge before the (D + 1)th after an end-of-event. It counts unfrozen edges
from the partition's ``stall`` input delayed by one edge, as ``stall_q``
sees it. The replay keeps to the rule with no slack: in every run, the
earliest first slot after an end-of-event comes at unfrozen edge 41, with
D = 40.

The rule is what makes the ``!slot_end`` term of a stage's emit condition
redundant. Once the end-of-event leaves stage i, the kept tracks of stages 0
to i - 1 pass its slot in the next i unfrozen edges and the stage emits at
the edge after, 2i + 1 edges after the end-of-event entered the chain. The
next end-of-event reaches stage i no earlier than D + 2 + i edges after it,
which is later for every i < D, so a stage is never draining with an
end-of-event in its slot.

The rule stays out of the sign-off's bench, which may not reach inside the
design and whose mutant runs see the top flattened. ``chain-rule-bad`` runs
``tests/cases/chain_gap_forced.sv``, which forces a second end-of-event into
``u_chain1`` five edges after the first, and passes only when the rule
reports it.

What is not checked
-------------------

* Scan shift and capture, which the scan simulation of the project's checks
  covers with one load, one capture cycle and one unload on all eight chains.
  Test mode is checked with ``scan_en`` low only, and no transfer is left in
  progress across a register reset in test mode.
* The exact cycle at which an event is refused for lack of buffer space or of
  a queue entry, because the buffer's fill is not visible at the ports.
* The cycle at which the threshold is copied for an event, for the same
  reason.
* Event-number wrap at 256 and, in release 1.1, counter wrap at 2^32 (runs
  stay below both). Release 1.2's saturation at all ones has its own bench
  run and proof (see `Saturating counters`_), which reach inside the design
  and so stay out of sign-off's bench, its gate-level runs and its mutants.
* Capture in test mode at the core rate: the capture constraints time it at
  25 MHz only.
* The choices listed under `How the bench works`_, where the interface
  leaves the outcome open.
* Gate-level simulation and timing, which sign-off runs.
* The partition input rule in sign-off, whose bench runs without it. CI runs
  it with the eleven runs in Verilator (see `Partition input rule`_).
* The register reset's crossing into ``core_clk``, which sign-off lists under
  scheme "other" and which rests on the ``resets`` and ``edges`` runs and the
  gate-level runs, with no formal proof.
* The core reset's assertion through the clear and preset arcs of registers
  other than those behind the kept-track outputs and the register clock's
  divide flop, which the functional constraints leave untimed. Its values
  reach some registers after the next core edge, and that these registers are
  held cleared or hold data that is written again before it is read rests on
  the reasoning in *Gustine-DR specification*, section Clocks and resets, not
  on timing, a proof or the gate-level runs (which have no cell delays). The
  register reset's paths through the same arcs are timed, except for the
  setup of SECTOR_ENABLE's preset into the core, which rests on the formal
  proof ``make formal-sector-enable``.
* The kept-track outputs of releases 1.3, 1.4, 1.5 and 1.7, which are not
  handed off: their asynchronous clear is left untimed, and their flat
  timing reports the core reset's paths to the outputs as not checked.
* The outputs' clear at the edge after the core reset takes effect, in the
  RTL benches: the locked bench accepts either count of words in the two
  cycles after a core reset, so it passes with the clear at either edge.
* DRC density in windows and any minimum density: the kit's density deck,
  which sign-off now runs, bounds each metal from above over the whole die
  only.
* Timing through the SRAMs with a view at ss or ff: the kit gives a typical
  view only, so every figure on those paths is an estimate.
* The hold-buffer share counts the two delay cells that pad the clock tree
  (clkdlybuf4s50_2) as hold buffers, so the share of 0.54% is slightly
  overstated.
* A flop that takes SRAM read data in the scan simulation's capture, which is
  checked against the mask table only. The simulation predicts the value of
  every other flop after the capture edge from both netlists and the cell
  library. It fails on a flop that captures another value, on a scan flop
  whose scan enable is not low in capture, and on a chain where the capture
  changes no flop. The pattern is random except for each partition's
  ``stall_q``, which is loaded low. A partition loaded with ``stall_q`` high
  holds every stage and keeps its clock gates shut. With seed 4, ``u_chain1``
  was loaded so, and chain 3 captured exactly the bits that had been shifted
  in. With this check, seeds 1 to 8 passed on the release 1.2 top (the
  netlists of run ``rc-4``), with at least 520 flops changed on every chain
  and none that differed from the prediction. The sign-off runs use seed 1. ``make test-scan-capture`` passes
  only when the simulation fails on a bench that shifts through the capture
  cycle and on a top whose second partition has ``scan_en`` tied high.
* Release 1.8's port-reference check at the tree stage and in the ECO round
  tests the reference that each mode's SDC chose, at every loaded scene, and
  not each port delay apart; every core-clock port of a mode counts from that
  one register. The forwarded clock's AXI budgets count from its port, as
  sign-off times them, and have no reference register to test.
* The hold account's own sessions time some port paths up to 0.41 ns below
  sign-off's figure in shift and capture (AXI outputs and ``out_valid``),
  since sign-off's helper can choose another reference register; the account
  lists them and takes its own figure. Register paths agree within 10 ps.
* The gated-register limits (350 and 320 um) rest on a hand estimate of 0.62
  ps a um on a gate's output, from Liberty and the extraction rules, not on a
  timing run.

Results
-------

The last runs were made at commit afdebf2, with D = 40. Runtimes are wall-clock
seconds for each run. The simulator's figure includes its compilation. The
eleven runs took 11 s in the simulator and 12 s in Verilator, builds
included. Sign-off counts 5.0 s of simulation for the eleven runs it repeats
(run ``rc-2``).

==============  ===========  ========  ==========  ========  ===============================
Run             Simulator    Seconds   Verilator   Seconds   Figures
==============  ===========  ========  ==========  ========  ===============================
random seed 1   PASS         1.1       PASS        1.0
random seed 2   PASS         1.0       PASS        0.9
workload        PASS         0.5       PASS        0.4       event_cycles 181.1 and 174.6
latency         PASS         0.3       PASS        0.2       first_kept_latency 48,
                                                             chain_depth 40
overflow        PASS         1.0       PASS        1.1
last            PASS         1.0       PASS        0.9
resets          PASS         0.8       PASS        1.0
axi             PASS         0.5       PASS        0.3
enable          PASS         0.7       PASS        0.6
edges           PASS         0.5       PASS        0.2
testmode        PASS         0.4       PASS        0.3
xprop           PASS                                         xprop-bad fails as it must
chain rule                                                   chain-rule-bad fails as it must
==============  ===========  ========  ==========  ========  ===============================

The two simulators draw different random streams, so the workload figure
differs slightly between them.

Resolved disagreements
~~~~~~~~~~~~~~~~~~~~~~

The ``edges`` run first failed on two points where the design and the
interface document disagreed. In both, the design's timing follows from its
synchronous register reset and its registered admission, and the document
was corrected to it:

1. A COUNTER_CLEAR acts one core edge after its commit edge, not at it. An
   end-of-event sampled one edge before the commit edge was lost to the clear
   where the document had it counted.
2. A register reset ends at the third ``reg_clk`` edge after
   ``s_axi_aresetn`` rises, where the document had said the second edge and
   the next cycle.

The end of a register reset then still differed by one register cycle
between the simulator and Verilator for the same stimulus, and the bench
accepted a window around it. The cause was in the bench. It changed
``s_axi_aresetn`` in the time step of a falling edge of ``clk`` while
another of its processes waited in ``wait (s_axi_aresetn === 1'b0)``, and
Verilator 5.046 then loses the falling edge at the pending flag's
asynchronous set. The flag rose only at the next ``reg_clk`` edge, so the
whole reset ran a register cycle late. A bench of one asynchronously set
flop shows the same loss, and none without the wait or with the reset
changed 2 ns after the edge. The bench now changes both resets a quarter of
the low phase after the falling edge and waits on its own events. Edge by
edge, counted from F, the last ``clk`` edge before the fall, and R, the last
before the rise, in the first cycles of ``edges``:

======================  =========  ==================  =================
Event                   Simulator  Verilator, before   Verilator, after
======================  =========  ==================  =================
Pending flag set        the fall   F + 2               the fall
Register reset applied  F + 4      F + 6               F + 4
Pending flag cleared    R + 2      R + 4               R + 2
Register reset ends     R + 6      R + 8               R + 6
======================  =========  ==================  =================

The RTL in both simulators and the routed top at gate level (its netlist
and the partition's, with the kit's functional cell models, in the
simulator) give the same edges for one stimulus in both phases of
``reg_clk``, and a first word is admitted exactly from the edge that ends
the reset. Static timing of the routed top meets every step of the path at
the next edge: from ``reg_reset_active`` on ``reg_clk`` to sector 2's
admission flop on ``core_clk``, setup slack is 8.676 ns at ss and hold slack
0.822 ns at ff, and from the pending flag to its synchronizer 11.342 ns and
0.051 ns. These runs are in ``build/verif3``. The bench now checks the edge
exactly in both simulators, as given in section *Register reset* of the
interface, and the edge at which admission closes as well.

The interface now also states that a first word sampled at the commit edge
of a SECTOR_ENABLE write sees the new value.

Saturating counters
-------------------

Release 1.2 makes EVENT_COUNT and OVERFLOW_COUNT stop at all ones, as an ECO
on release 1.1 (run record *Saturating counters as an ECO on the released
top*). Its RTL, model and testbench changes are patches in ``eco/saturate/``,
which ``make eco-sources`` applies to a copy under ``build/eco/saturate/src``,
and its tests are these:

=================================  ================================================================
Command                            What it does
=================================  ================================================================
``make eco-model``                 The model's tests on the patched model, with the saturation cases
``make eco-model-bad``             The saturation cases on the released model, which must fail
``make eco-bench``                 The eleven runs on the patched RTL in both simulators, and the
                                   saturation run in both
``make eco-bench-saturate-bad``    The saturation run on the released RTL, which must fail
``make eco-formal``                The counter proofs on the patched RTL (smtbmc with z3), and a
                                   cover run that reaches every case
``make eco-formal-bad``            The proofs on the released RTL, which must fail on saturation
``make eco-tests``                 All of the above; CI runs it
=================================  ================================================================

The saturation run (``eco/saturate/gdr_saturate_tb.sv``) deposits every counter
of every sector just below all ones with a force and release on the RTL
register, then drives increments across all ones: 1 by an end-of-event, 2 by a
word dropped after the 128th in the cycle in which a track is lost in the chain,
and 3 by a one-cycle force on the counter block's increment input, because no
traffic gives 3 in one cycle. It reads every counter at all ones, clears it
there and counts again, and gives a clear and an increment at one edge at all
ones. The proof (``eco/saturate/counters.sby``) models each clock gate as the
enable that it is, starts the counters from any value and proves saturation,
the clear and the exact sum below the top by k-induction. In the last runs
(commit e5e4437) every target passed, and the released model, RTL and counter
block failed where they must.

Sign-off function checks
------------------------

The function checks ran in the whole sign-off run ``top-whole-6`` (run ``rc-4``,
commit 1fb1f00, from a clean checkout), with the eleven runs of ``design.json``,
and gave the figures of ``top-whole-5`` (run ``rc-2``) again. Lock, design,
bench, gate-level simulation, coverage and mutants all pass. The ECO's
configuration (``saturate-whole-1``) gave the same on the patched RTL.

============================  ===================  ==========
Figure                        ``top-whole-6``      Bar
============================  ===================  ==========
Lines covered                 100%                 90%
Branches covered              100%                 90%
Mutants caught, all           30 of 30             26 of 30
Mutants caught, control       19 of 20             14 of 20
Simulation time of the runs   7.2 s                40 s
============================  ===================  ==========

``coverage/uncovered.txt`` is empty, so no coverage exclusion is needed. The
gate-level check passes the eleven runs on the synthesized and on the final
netlist from three random starts and from all ones, so the exact register
reset edges hold there as well. Its first run from a clean checkout
(``rc-1``) found the partition's last-flag assertion firing before the reset
had reached the partition, and an earlier run (``pre-1``) found the register
reset's pending flag clearing early from one power-up state. Both were fixed,
as the run record *Whole sign-off from a clean checkout* describes. The one
survivor, mutant 92, is redundant under the partition input rule below.

Before ``design.json`` listed ``testmode``, the same checks were also run at
commit bd554c1 with the testbench changes described here not yet committed
(``build/verif3/so_2``, ten runs: 29 of 30 and 19 of 20, with mutant 4
surviving; ``build/verif3/so_3``, with ``testmode``: 30 of 30 and 19 of 20).

The earlier run of ``build/signoff/gdr_top`` left five survivors. Each was
answered with a better test, and the design was not changed for any of
them.

=======  =============================================  ========================================
Mutant   Change                                         Outcome
=======  =============================================  ========================================
4        ``test_mode`` stuck at 0 in the register       Caught by ``testmode`` in ``so_3``: a
         reset of ``gdr_clock_reset``                   register reset resets THRESHOLD, and a
                                                        read issued as the input rises is
                                                        accepted two edges late. It survives in
                                                        ``so_2``, whose runs leave ``test_mode``
                                                        at 0
11       Pending-flag synchronizer output stuck at 0    Caught by ``edges``. Only the register
                                                        domain's reset then closes admission, so
                                                        a first word at the second edge after
                                                        the fall is admitted, and so is one right
                                                        after a core reset that holds a register
                                                        reset in the flag
12       Write enable of sector 1's event RAM stuck     Caught by ``overflow``. With the buffer
         in ``~write_enable``                           full to its last entry, the write address
                                                        rests on the oldest buffered word, and
                                                        the idle writes overwrite it
29       ``slot_track && kept_valid`` stuck at 1 in     Caught by ``last``. A draining track that
         the duplicate test of chain 2's stage 10       matches a stage's kept track replaces it
92       ``!slot_end`` of chain 3's stage 37 stuck      Survives, as redundant under the
         in the emit logic                              partition input rule: no stage drains
                                                        with an end-of-event in its slot (see
                                                        `Partition input rule`_)
=======  =============================================  ========================================

The partition's own configuration drew two more survivors in every whole run
up to ``rc-4``. Both were answered after that run, with the design unchanged:

=======  =============================================  ========================================
Mutant   Change                                         Outcome
=======  =============================================  ========================================
16       Bit 0 of layer 2's stub ID stuck at 0 in       Caught by ``last`` (``build/mutants_chain``
         stage 14's nonzero test                        at commit eac423c): a stub ID of 1 then
                                                        reads as no stub, and a copy that matches
                                                        on exactly three layers slips past its
                                                        kept track
98       ``!stall_q`` stuck at 0 in stage 33's          Survives. During a stall the stage loads
         kept-track load                                early the word that it would load at the
                                                        next free edge, which differs only if the
                                                        threshold changes within the stall, and
                                                        the replay changes it only 41 free edges
                                                        after an end-of-event, when no slot holds
                                                        a track. A proof on one stage passes with
                                                        the threshold held over a stall and fails
                                                        without (scratch only). ``last`` now
                                                        stalls the chain while deep stages take
                                                        and replace tracks
=======  =============================================  ========================================

With the new stimulus the partition's configuration catches 30 of 30 (one drawn
mutant, 7, is proved to change no output) and 19 of 20, and the top's 30 of 30
and 19 of 20. The runs' simulation time grew from 7.2 to 8.3 s at the top.

The 100 MHz grade
-----------------

Release 1.3 runs the same function at a 10 ns core clock, with the RTL
patches in ``grades/100`` applied after the ECO's (*Gustine-DR
specification*, section 100 MHz grade). ``make grade-sources`` writes the
patched copy to ``build/grade100/src`` and design files whose every bench run
takes ``+period_ns=10.0``. The locked bench is unchanged. Its tests:

=======================================  ==============================================================
Command                                  What it does
=======================================  ==============================================================
``make grade-tests``                     All of the below, and the ECO's model tests, released runs in
                                         both simulators at 10 ns, saturation run and its failure on
                                         the released RTL, on the grade's copy
``make grade-formal-counters``           The saturation proof and its cover run on the grade's counters
``make grade-formal``                    Proofs that the grade's round-robin search gives the same
                                         grant and pop as release 1.2's in every cycle, and that it
                                         keeps the order of *Gustine-DR interface*, section Output
                                         stream, with checks that the proofs' copies of both searches
                                         are the RTL's own lines
``make grade-formal-bad``                The same proofs on a fixed-priority search, which must fail
                                         on the grant and the order alone
``make grade-bench-output-stage``        A unit bench of the output stage from its ports, seeds 1 to
                                         3, in both simulators: no word lost, repeated or reordered,
                                         outputs hold while stalled, a registered ``in_ready``, no
                                         added latency, one word a cycle, reset in mid-traffic
``make grade-bench-output-stage-bad``    The unit bench on two broken stages, which must fail
``make grade-bench-fill``                A bench of the top that fills each sector's event buffer to
                                         its last entry behind a stalled output, then checks every
                                         kept track (seeds 1 to 3, both simulators)
``make grade-bench-fill-released``       The same bench on release 1.2's RTL
``make grade-bench-fill-bad``            The same bench with the event RAM's write enable held on,
                                         which must fail
=======================================  ==============================================================

CI runs ``make grade-tests`` and sign-off's function checks of the grade's top
configuration, where the fill bench counts as an extra bench. The fill bench
answers mutant 13 (an idle write into sector 1's event RAM), which the locked
bench's ``overflow`` run caught in release 1.2 but not in the grade: the
grade's output stage holds one word more while ``out_ready`` is low, so that
run no longer fills sector 1's buffer to its last entry. Mutant 11 (the carry
out of the overflow counter's sum stuck at 0, so the counter wraps instead of
saturating) survives the sign-off benches, as in release 1.2, because no run
from the ports reaches 2^32 overflows. The saturation run kills it, but it
reaches inside the design and cannot be an extra bench of sign-off's mutant
build. Mutant 91 is release 1.2's mutant 92 under a new number.

Release 1.4
~~~~~~~~~~~

Release 1.4's sources are release 1.3's with the patches in ``grades/100_lp``
(*Gustine-DR specification*, section Release 1.4), written by ``make
lp-sources`` to ``build/grade100_lp/src``. ``make lp-tests`` runs every grade
test above on them, and four more:

=====================================  ==============================================================
Command                                What it does
=====================================  ==============================================================
``make lp-formal-input``               Proofs that release 1.4's sector input gives release 1.3's
                                       outputs in every cycle, the word wherever it is written, and
                                       that the word register holds unless ``fit_valid`` was high
``make lp-formal-input-bad``           The same proofs with the word gate on ``fit_eoe`` and the
                                       event gate on every end-of-event, which must fail on the word
                                       and the event number alone
``make lp-formal-replay``              A k-induction proof that release 1.4's replay gives release
                                       1.3's outputs in every cycle
``make lp-formal-replay-bad``          The same miter with the gap gate blind to ``load_eoe`` and the
                                       threshold gate open at every word, which must fail
=====================================  ==============================================================

Both proofs compare with release 1.3's copy of the unit, built apart by
``make lp-released-sources``, and stop if that copy holds a release 1.4 patch.
They run in functional mode: with ``scan_en`` high a gate is open and its
register shifts, which the scan simulation covers. The replay proof starts
the registers without a reset alike in both releases; with independent
starts it did not end within 300 s.

Sign-off's mutants on release 1.4's top (run ``rc-6``) are 29 of 30 and 19 of
20, with 28 of 30 by the locked bench alone; the survivors are 11 and 91, as
in release 1.3. The scan simulation passes through all eight chains with the
new gates (their test enable on ``scan_en``).

Releases 1.5 and 1.6
~~~~~~~~~~~~~~~~~~~~

Release 1.5 has release 1.4's sources, so its function checks are release
1.4's. Release 1.6's sources are release 1.4's with the patches in
``eco/status``, written by ``make mo-sources`` to ``build/grade100_mo/src``.
``make mo-tests`` runs ten targets:

=====================================  ==============================================================
Command                                What it does
=====================================  ==============================================================
``make mo-model``                      The reference model's tests, six of them on the status
``make mo-model-bad``                  The status tests on release 1.4's model, which must fail
``make mo-bench``                      The locked bench's copy with the bench patch, every run in both
                                       simulators
``make mo-bench-unit``                 The counters alone: every increment size, a clear against an
                                       increment, saturation (the counter forced near all ones), a
                                       core reset and random cycles against a model
``make mo-bench-status``               The top's status bench (``gdr_status_tb``): a read, a clear and
                                       a core reset at each edge around an increment, in every
                                       sector; the register decode and the held responses
``make mo-bench-bad``,                 The benches on release 1.5's RTL (the status reads 0) and on
``make mo-bench-status-bad``           seven broken register files, each of which must fail on its
                                       own message
``make mo-formal``                     A k-induction proof that each status bit equals "OVERFLOW_COUNT
                                       K is not zero" in every reachable state
``make mo-formal-bad``                 The proof with a status that a clear does not clear, which must
                                       fail
``make mo-bench-diff``                 The bench patch's difference against the locked bench, 13
                                       lines, to ``build/grade100_mo/bench_diff.txt``
=====================================  ==============================================================

The bench patch changes the expected value of a COUNTER_CLEAR read and adds
one read where the counts are not zero, since the locked bench reads
COUNTER_CLEAR only while every count is 0, where release 1.5's RTL would
pass. Release 1.6's sign-off draws its mutants from the changed units alone
(``gdr_counters`` and ``gdr_registers``; every other module is kept): 28 of
30 and 19 of 20 in the function run of the configuration. Mutant 5 (bit 31
of the saturating sum) needs over 2^31 increments and is caught by the unit
bench only. Mutant 23 holds the overflow counter's gate open, which reloads
the same count and changes no output. Mutant 95 drops the reset from the
read gate's enable, which changes ``s_axi_rdata`` and ``s_axi_rresp`` only
while ``s_axi_rvalid`` is low before the first read, where the interface
defines no value.

The layout of the change has checks of its own besides sign-off's. ``make
mo-map`` maps the change onto release 1.5's placed spares and fails where a
cell lies over 150 um from a source or load or drives more wire than its
kind may; ``make mo-map-bad`` runs the same check on run ``mo-7``'s mapping
and must stop on the NOR2 that drove 157 um, and ``make test-eco-map`` (in
CI) runs the mapping script on a small case: the search must pass and put
two flops behind one spare gate, and a cell too far, a weak cell driving too
much wire and a spare taken twice must each fail. The ECO stage's own check
passes the changed nets' antennas and wiring; where a changed net still
breaks the antenna rule, the stage runs a diode round, and ``make
mo-diode-test`` forces one net through it: the net takes the nearest free
spare diode and routes clean, the pin check fails on the net without its
diode, and the stage stops where no free diode lies within 1 um of a gate.
``make mo-masks`` lists the layers on which release 1.6's GDS differs from
release 1.5's. ``make
mo-slews`` reports the slew of every changed net at ss on both releases; it
is a report, and sign-off's electrical check judges.

Release 1.7
~~~~~~~~~~~

Release 1.7's sources are release 1.2's with the patches in
``derivatives/deep``, written by ``make deep-sources`` to ``build/deep/src``.
``make deep-tests`` runs twelve targets:

=====================================  ==============================================================
Command                                What it does
=====================================  ==============================================================
``make deep-model``                    The reference model's tests, seven of them on the depths
``make deep-model-bad``                The depth tests on release 1.2's model and on the patched model
                                       set back to 256 entries and four queue entries, which must fail
``make deep-bench``                    The locked bench's copy with the bench patch, every run in both
                                       simulators (workload 174.6 cycles, latency 48 = D + 8)
``make deep-bench-bad``                The bench copy on a buffer that admits as if it held 256
                                       entries, which must fail
``make deep-bench-diff``               The bench patch's difference against the locked bench
``make deep-unit``,                    The event buffer with its SRAMs alone: admission at 128 and 127
``make deep-unit-bad``                 free entries, a full queue of eight, all 512 entries, wrapping;
                                       release 1.2's buffer, a four-entry queue and the smaller SRAM
                                       must each fail
``make deep-bench-stall``              The stall bench: 500-cycle stalls at least 10,000 cycles apart
                                       in each eighth of the slot, three seeds in both simulators; no
                                       track lost, every kept track in order with its tag
``make deep-bench-stall-released``     The stall bench on release 1.2, which must lose a track
``make deep-stall-figures``            The longest single stall that loses nothing at the worst phase
                                       tried, for both releases, one cycle more, and the recovery
``make deep-bench-limits``,            Each reset alone in mid-traffic with four events buffered and an
``make deep-bench-limits-bad``         access in the first cycle after it, a full end-address queue,
                                       events that meet exactly 128 and 127 free entries; the bench at
                                       release 1.7's depths must fail on release 1.2
=====================================  ==============================================================

The bench patch changes only what follows from the depth: the SRAM's model,
the count at which admission is certain, the long events' counts and the
number of events admitted in the buffer-full run. The stall and limit benches
share a harness (``gdr_stall_harness.svh``) that repeats the locked bench's
scoreboard and AXI tasks, since those are module code that a package cannot
export, and reads each sector's free count through one hierarchical name.
Release 1.7's sign-off draws its mutants from the sector and its units, the
counters and the register file (the others are kept, since a kept copy of a
module with array ports can't take the mutated top's netlist): 29 of 30 and
20 of 20 are caught. The survivor, bit 31 of an overflow count's saturating
sum, needs over 2^31 increments and is the mutant that release 1.6's unit
bench catches. The scan simulation passes through all eight chains of the
derivative's top, with its spare flops.

Release 1.8
~~~~~~~~~~~

Release 1.8's sources are release 1.7's, written again by ``make
deep-r2-sources`` to ``build/deep_r2/src``, so release 1.7's tests stand for
its function, and its sign-off runs the bench, coverage and mutants on them
again (the same 29 of 30 and 20 of 20). Its layout adds these checks:

=====================================  ==============================================================
Command                                What it does
=====================================  ==============================================================
``make deep-r2-port-reference-bad``    The tree stage's check of each mode's port reference, on a
                                       capture read as if before the tree and on a capture that counts
                                       from a spare flop; both must fail
``make deep-r2-checks``                The project's checks with the distance from each gated register
                                       to its gate (350 um at the top, 320 um in the partition)
``make deep-r2-hold-account``          Every hold buffer of the top by the endpoint group that it
                                       serves, failing on one that it can't place
``make test-gate-distance``,           Each of these checks on a bad input: a register moved 1,000 um,
``make test-hold-account``,            a session row removed and a hold buffer that the database
``make test-clock-slew``,              lacks, a clock pin at 0.9 ns, a clock report on its own
``make test-flat-sources``,            extraction or with a SPEF changed after its record, and clock
``make test-cited-reports``            reports in ``doc/`` that state another source or none
=====================================  ==============================================================

The scan simulation passes through all eight chains of release 1.8's top,
which are stitched again on the final placement with the spare flops.

The output clear ECO
~~~~~~~~~~~~~~~~~~~~

Releases 1.2, 1.6 and 1.8 are handed off with the output clear ECO, whose
sources are each release's with one patch of ``eco/output_clear``, written by
``make clear-sources``, ``mo-clear-sources`` and ``deep-r2-clear-sources``.
Sign-off runs the locked bench (with release 1.6's extra benches), coverage
and mutants on each, drawing the mutants from the merger, the counters and
the register file. These checks are added:

=====================================  ==============================================================
Command                                What it does
=====================================  ==============================================================
``make clear-bench``                   A unit bench of the merger from its ports, in release 1.2's
                                       form and in release 1.6's with the output stage, seeds 1 to 3
                                       in both simulators: random heads, ``out_ready`` and core
                                       resets of 2 to 8 cycles. The outputs change only at a rising
                                       edge, are 0 after the edge after the reset takes effect, hold
                                       while stalled, and every word taken matches its sector's next
                                       popped word. A seed fails if it never starts a reset with a
                                       word stalled on the outputs
``make clear-bench-bad``               The bench on both forms before the ECO, which must fail where
                                       the outputs change between the edge at which the reset takes
                                       effect and the next
``make clear-before``,                 Flat timing of each top before the ECO with the core reset's
``make mo-clear-before``,              arcs into the kept-track outputs timed, which must fail on a
``make deep-r2-clear-before``          kept-track output's setup at ss
=====================================  ==============================================================

Sign-off draws each ECO top's mutants from the merger (with release 1.6's
output stage), the counters and the register file; keeping the counters or
the register file out stops the mutant build, as in release 1.7. With the
extra bench ``gdr_reset_outputs_tb``, which drives the top from its ports
through core resets with a word held on the outputs, every register address
and AXI transfers held behind a response, releases 1.2 and 1.8 catch 27 of 30
and 18 of 20, and release 1.6 28 of 30 and 19 of 20 (run
``clear-function-1``). The locked bench alone catches 25 of 30 in releases
1.2 and 1.8, under the 85% that a release run binds on the locked bench. The
survivors are these:

* Bit 31 of an overflow sum stuck at 0 (10 in releases 1.2 and 1.8, 8 in
  release 1.6) needs over 2^31 increments from the ports. Only the
  saturation tests of ``make eco-tests``, which reach inside the counters,
  come near all ones.
* The merger's grant with a head's valid stuck at 0 (16). If it is the
  first candidate's term, as the survival suggests, the grant already
  starts at that sector and the mutant is equivalent. This was reasoned,
  not proved.
* The overflow counter's gate held open (29 by its test enable, 107 by its
  enable): the counter loads its own value when nothing is added, so only
  the clock power changes.
* The read data register's gate left shut in reset (95, 97 in release 1.6):
  the register clears through its asynchronous reset either way.
* The cleared value of bit 65 (``out_sector[1]``) of the output stage's
  second entry (28, release 1.6): after a reset the stage writes and reads
  its first entry first, so the second entry is written before it is read.
