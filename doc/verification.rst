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
file, parameter override or reference into the design.

Running it
----------

Every run is a make target of ``tb/bench.mk``, which you call from the
repository root. The RTL list is read from the ``files`` entry of
``design.json``, and the kit's SRAM and cell models come from ``$PDK_ROOT``
with ``FUNCTIONAL`` and an empty ``UNIT_DELAY``.

======================================  ======================================================
Command                                 What it does
======================================  ======================================================
``make -f tb/bench.mk bench``           Every run in the simulator, in four states
``make -f tb/bench.mk bench-NAME``      One run in the simulator, for example ``bench-axi``
``make -f tb/bench.mk bench-verilator`` One Verilator build (``--binary --timing``), then
                                        every run
``make -f tb/bench.mk verilator-NAME``  One run in Verilator
``make -f tb/bench.mk xprop``           Four-state check of the control outputs after reset
``make -f tb/bench.mk xprop-bad``       The same check on a case that must fail
``make -f tb/bench.mk bench-all``       All of the above
======================================  ======================================================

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
* Counters are checked as a range where a reset edge leaves a word's count
  open, and the model carries on from the value read.
* After a core reset, words in the two cycles in which the reset may still
  be in effect may or may not be counted. The bench keeps end-of-event out of
  those cycles.

Runs
----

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
``+test=latency``          One event at a time on each sector with the chain idle, the
                           end-of-event with the last word and alone after a gap of 1, 3,
                           5 and 7 cycles. Both must give D + 8
``+test=overflow``         D + 5 and D distinct tracks, events of 140, 128 and 168 words,
                           then ``out_ready`` held low while short and long events arrive
                           until the queue and the buffer are full. At least one event per
                           sector must be dropped and no more may be admitted than the
                           FIFO, the chain and the queue can hold. Later events must leave
                           whole
``+test=last``             Events that keep 1, 2, 3 and D tracks (one with two distinct
                           tracks and the end-of-event on the second), with the
                           end-of-event on the last word and alone, followed by empty
                           events. Exactly one ``out_last`` each, and ``out_event`` skips
                           every empty event
``+test=resets``           Core reset in both phases of the register clock in mid-traffic,
                           a read across a core reset, a core reset in mid-event, an event
                           and a read right after a core reset, register reset in
                           mid-traffic, in each cycle from four before to six after an
                           event's first word and in each cycle around a COUNTER_CLEAR
                           write, an event and a read right after a register reset, both
                           resets together, and the power-up case
``+test=axi``              Every register read and written, reset values, SLVERR for bad
                           thresholds, read-only registers and unlisted or misaligned
                           offsets, strobes, AW first, W first and both together, delayed
                           ``bready`` and ``rready``, and the collisions below
``+test=enable``           A sector disabled for three events, SECTOR_ENABLE written in
                           mid-event both ways, the first word placed in each cycle
                           around an enable write, and THRESHOLD written while events are
                           processed
=========================  ================================================================

Every run also checks, all the time:

* each kept track, ``out_sector``, ``out_event`` and ``out_last`` against the
  model, with the events of each sector in order,
* that every output holds while ``out_valid`` is high and ``out_ready`` low,
* that ``out_valid`` is 0 while the core reset is in effect,
* that the AXI ready and valid outputs are 0 while a register reset is
  pending or in effect,
* that every high phase of ``reg_clk_out`` lasts half a core period within
  1%,
* the reset values of THRESHOLD and SECTOR_ENABLE after power-up, with both
  resets low from the start and released together.

The collisions of section *Where requests meet* are checked as follows. A
write and a read of one register are issued together and one register cycle
apart, and the value read is compared with the edges at which each was
accepted. COUNTER_CLEAR is issued together with a read of the cleared
counter. One end-of-event is placed at each of 14 edges around a
COUNTER_CLEAR, and the count must be 0 up to one edge and 1 after it. A
counter is read 14 times while it counts every cycle, and every value must
fit one fixed delay between the counted word and the count.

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

What is not checked
-------------------

* The scan chains and test mode. ``scan_en`` and ``test_mode`` are held at 0.
* The exact cycle at which an event is refused for lack of buffer space or of
  a queue entry, because the buffer's fill is not visible at the ports.
* The cycle at which the threshold is copied for an event, for the same
  reason.
* Counter wrap at 2^32 and event-number wrap at 256 (runs stay below both).
* The edge at which the sectors see the end of a register reset. The bench
  accepts admission or drop for a first word in the register cycle after the
  reset ends.
* Gate-level simulation and timing, which sign-off runs.

Results
-------

The last runs were made with the RTL of commit 5bd58b1 and the testbench
from the working tree, with D = 40. Runtimes are wall-clock seconds for each
run. The simulator's figure includes its compilation. Verilator's build took
about 40 s on 4 threads, and its nine runs 6.9 s together.

==============  ===========  ========  ==========  ========  ===============================
Run             Simulator    Seconds   Verilator   Seconds   Figures
==============  ===========  ========  ==========  ========  ===============================
random seed 1   PASS         1.1       PASS        0.9
random seed 2   PASS         1.1       PASS        0.8
workload        PASS         0.7       PASS        0.4       event_cycles 181.1 and 174.6
latency         FAIL         0.3       FAIL        0.2       first_kept_latency 48,
                                                             chain_depth 40
overflow        PASS         0.7       PASS        0.4
last            PASS         0.5       PASS        0.2
resets          FAIL         1.0       FAIL        0.9
axi             FAIL         0.4       FAIL        0.4
enable          PASS         0.8       PASS        0.5
xprop           PASS                                          xprop-bad fails as it must
==============  ===========  ========  ==========  ========  ===============================

The two simulators draw different random streams, so the workload figure
differs slightly between them. The three failing runs show these misses
against *Gustine-DR interface*:

1. **Latency of a lone end-of-event** (section *Latency and throughput*). The
   first kept track is on the pins 46 cycles after the edge that samples a
   lone end-of-event, and 47 when it comes in the cycle after the last word,
   where D + 8 = 48 is expected. With the end-of-event on the last word the
   figure is 48, as specified. Either the RTL or the sentence on a lone
   end-of-event needs to change.

   ::

     BENCH FAIL cycle 277: sector 0: first kept track 47 cycles after a lone end-of-event, expected 48
     BENCH FAIL cycle 512: sector 1: first kept track 46 cycles after a lone end-of-event, expected 48

2. **A register write takes effect one register cycle late** (section *Where
   requests meet*). A write accepted at one edge is not seen by a read that
   is accepted at the next register edge. The same holds for COUNTER_CLEAR.
   Reads accepted at the same edge as the write return the old value, as
   specified.

   ::

     axi: write of 00000003 to 00 accepted at edge 1568, read accepted at edge 1570 returns 00000002
     BENCH FAIL cycle 1572: read of 00 after the write: 00000002, expected 00000003
     BENCH FAIL cycle 1818: EVENT_COUNT 2 read after COUNTER_CLEAR: 4, expected 0

3. **An event admitted while the register reset is pending** (section
   *Register reset*). ``s_axi_aresetn`` fell half a cycle before the edge that
   samples an event's first word, and the event was still admitted and sent
   out. It is dropped when the reset falls one cycle earlier. The interface
   says the low level is captured at once and that no sector admits while
   the flag is set.

   ::

     BENCH FAIL cycle 4525: unexpected output word 571509500270883a sector 2 event 16 last 0
     resets: s_axi_aresetn low from edge 4468, first word of sector 2 at edge 4468
