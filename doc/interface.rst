Gustine-DR interface
====================

Gustine-DR takes the track words of four sectors, removes duplicate tracks in
each sector and sends the kept tracks out on one stream with a sector tag and
an event number. This document gives what you see at the ports and in the
registers, in enough detail to write a testbench or a reference model from
it. The plan with its floorplan and clocking is in *Gustine-DR specification*.

Clocks
------

======================  ===============  ===================================================
Clock                   Period           Source
======================  ===============  ===================================================
``core_clk``            13.333 ns        Port ``clk``
``reg_clk``             26.666 ns        Every other ``core_clk`` cycle, through a clock gate
``reg_clk_out``         26.666 ns        ``reg_clk`` forwarded to its port
======================  ===============  ===================================================

``reg_clk`` is ``core_clk`` passed in every other cycle. It rises with a
rising edge of ``core_clk`` and falls with the following falling edge, so each
high phase lasts exactly half a core period (6.667 ns) and every rising edge
of ``reg_clk`` is a rising edge of ``core_clk``. The two clocks are synchronous, and
values cross between them without synchronizers. In test mode
(``test_mode`` = 1) the gate is held open and ``reg_clk`` equals
``core_clk``.

Top ports
---------

=============================  ====  =========  ==============================================
Port                           Dir   Clock      Function
=============================  ====  =========  ==============================================
``clk``                        in               Core clock, also the scan shift clock
``rst_n``                      in    async      Core reset, active low
``s_axi_aresetn``              in    async      Register reset, active low
``reg_clk_out``                out              Register clock for the AXI4-Lite master
``s_axi_*``                    \     reg_clk    AXI4-Lite slave, 8-bit address, 32-bit data
``fitK_data[63:0]``            in    core_clk   Track word of sector K (K = 0 to 3)
``fitK_valid``                 in    core_clk   ``fitK_data`` holds a track word
``fitK_eoe``                   in    core_clk   End of event of sector K
``out_data[63:0]``             out   core_clk   Kept track word
``out_sector[1:0]``            out   core_clk   Sector of the kept track
``out_event[7:0]``             out   core_clk   Event number of the kept track in its sector
``out_last``                   out   core_clk   Last kept track of the sector's event
``out_valid``                  out   core_clk   Output word valid
``out_ready``                  in    core_clk   Receiver takes the word
``scan_en``                    in    core_clk   Scan shift enable
``test_mode``                  in    static     Test mode: opens the register clock gate, holds resets off
``scan_in[7:0]``               in    core_clk   Scan chain inputs
``scan_out[7:0]``              out   core_clk   Scan chain outputs
=============================  ====  =========  ==============================================

The AXI4-Lite ports are ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[7:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. The master samples and drives them on
the rising edge of ``reg_clk_out``.

Track word
----------

=======  ========================================================
Bits     Field
=======  ========================================================
4:0      Stub ID on layer 0, zero for no stub
9:5      Stub ID on layer 1
14:10    Stub ID on layer 2
19:15    Stub ID on layer 3
24:20    Stub ID on layer 4
29:25    Stub ID on layer 5
33:30    Chi-square bin, lower is better
63:34    Packed track parameters, carried unchanged
=======  ========================================================

Two tracks match on a layer when both stub IDs on that layer are equal and
nonzero. A track is a duplicate of another when they match on at least
*threshold* layers.

Fitter streams
--------------

A fitter sends at most one word a cycle, with ``fitK_valid`` high, and
cannot be held off. ``fitK_eoe`` closes the current event. It may come with
the event's last word (``fitK_valid`` = 1, and that word belongs to the
event) or alone in a later cycle (``fitK_valid`` = 0). A lone end-of-event
with no word since the previous one is an empty event. Words that arrive
while no event is open start a new one.

Every end-of-event is counted as a received event in EVENT_COUNT K and
advances the sector's event number, except the first one after a core reset
(see `Core reset`_). This holds for admitted, dropped, truncated and empty
events alike.

Admission
~~~~~~~~~

A sector decides at an event's first word whether it admits the event. It
admits it when all of these hold at that cycle:

* the sector's bit in SECTOR_ENABLE is 1,
* no register reset is pending or in progress,
* the sector's event buffer has at least 128 free entries of its 256,
* the sector's queue of buffered events (four entries) has a free entry,
* the sector is not resynchronizing after a core reset.

Otherwise every word of the event is dropped and counted in
OVERFLOW_COUNT K. The words after the 128th of an admitted event are dropped
and counted, and the event's end-of-event still closes it. An empty event
takes no buffer space, no queue entry and no chain time, and produces no
output.

An event's buffer entries are freed as the replay reads its words, which it
does three words ahead of a chain that ``stall`` holds, once that many of the
event's words are written. Its queue entry is freed when its end-of-event
enters the chain. A new event that meets exactly 128 free entries in this
count is admitted.

Duplicate removal
~~~~~~~~~~~~~~~~~

Each sector has a chain of D stages (D = CHAIN_DEPTH, 40 in this release),
each able to keep one track. The tracks of an admitted event are processed
in arrival order with the threshold that was copied when the event's replay
started. For each track, the stages are visited in order 0 to D - 1:

1. If the stage keeps a track and the new track is a duplicate of it, the
   stage keeps whichever has the lower chi-square bin, and the other is
   dropped. On equal bins the kept track stays. The new track goes no
   further.
2. Otherwise, if the stage keeps no track, it takes the new track.
3. Otherwise the track moves to the next stage.

A track that passes all D stages is lost and counted in OVERFLOW_COUNT K.
Duplicates are dropped silently and are not counted. Because every stage is
resolved before the next track reaches it, this sequential description is
exact.

When the event ends, the kept tracks leave in stage order (stage 0 first),
so an event gives at most D kept tracks, and the last of them carries
``out_last``. An event whose every word was dropped, and an empty event, give
no output.

Output stream
-------------

Kept tracks leave on ``out_data`` with ``out_sector`` set to the sector,
``out_event`` to the event number and ``out_last`` on the last kept track of
the sector's event. A word is transferred in a cycle in which ``out_valid``
and ``out_ready`` are both high at the rising edge. While ``out_valid`` is
high and ``out_ready`` low, every output holds. ``out_valid`` may rise in the
cycle after a transfer, so one word a cycle is possible.

Each sector has an eight-entry FIFO ahead of the merger. The merger takes one
word at a time from the sector FIFOs in round-robin order: after it takes a
word of sector K, sector K + 1 (modulo 4) is served first if it has one. The
kept tracks of one sector's event leave in stage order and the events of one
sector leave in arrival order, but the words of different sectors
interleave, and you must regroup them by ``out_sector``. A sector's chain
stops when the FIFO's fill, with the words still in flight, could exceed
eight, and the replay holds an event's end-of-event while four earlier events
of the sector wait for the merger to take their last kept track. Holding
``out_ready`` low therefore never loses a kept track. It can make the event
buffer fill, and events that arrive then are dropped by the admission rule.

In the 100 MHz grade (release 1.3) the merger loads a two-entry output stage
beside the pins, and ``out_ready`` moves only that stage. The rules above
hold, with "takes" meaning the load into the stage. While ``out_ready`` is
low the merger can load one word more than in release 1.2, so it chooses
the next sector up to one transfer before that word reaches the pins. For
the same traffic under backpressure, the order between sectors at the pins,
and which events the admission rule drops, can therefore differ from release
1.2's. The order within a sector does not change.

The event number is eight bits a sector and wraps. It starts at 0 after a
core reset and counts every counted end-of-event, so a gap in ``out_event``
of one sector shows how many of its events produced no output (empty,
dropped or disabled events). Events with the same number in different
sectors came from the same fitter event, as long as the fitters send their
events in step.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Count the rising edge of ``clk`` that samples an event's last word together
with ``fitK_eoe`` as edge 0. With the chain idle, the sector FIFO empty and
no other sector waiting, the event's first kept track is on the output pins
with ``out_valid`` high after edge D + 8 (48 at D = 40). When the end-of-event
comes alone, count from the edge that samples it. The first kept track is
then on the pins after edge D + 7 if the end-of-event follows the last word
by one cycle, and after edge D + 6 if it comes later, because the last word
has already entered the chain. The next event's first word enters the chain
exactly D + 1 cycles after the previous end-of-event, so a 128-word event
occupies its chain for 128 + 1 + D = 169 cycles plus stalls. With all four
sectors carrying 128-track events that keep 16 tracks each, every sector
completes an event at least every 225 cycles.

Registers
---------

The AXI4-Lite slave runs on ``reg_clk`` and handles one write and one read at
a time. AW and W may come in either order or together. A write is accepted at the
``reg_clk`` edge that accepts the later of its AW and W. It commits one
register cycle later, at the edge that raises ``s_axi_bvalid``, because its
write enable is built from registered state only. A read is accepted at the
edge that accepts AR, and its data are the register's value at that edge. Responses are OKAY (0) or
SLVERR (2). Only the low eight address bits exist. Unused bits read 0.

=======  ================  ======  ======  ====================================================
Offset   Register          Access  Reset   Contents
=======  ================  ======  ======  ====================================================
0x00     THRESHOLD         RW      3       Bits 2:0, duplicate threshold in layers, 2 to 4
0x04     SECTOR_ENABLE     RW      0xF     Bit K enables sector K
0x08     CHAIN_DEPTH       RO      D       Number of chain stages
0x0C     COUNTER_CLEAR     WO, RO  0       Writing 1 to bit K clears both counters of sector K.
                                           Reads 0 up to release 1.5. From release 1.6, bit K
                                           reads 1 while OVERFLOW_COUNT K is not zero
0x10+4K  EVENT_COUNT K     RO      0       Events received by sector K, 32 bits, saturating
0x20+4K  OVERFLOW_COUNT K  RO      0       Tracks of sector K lost to overflow, 32 bits, saturating
=======  ================  ======  ======  ====================================================

Register rules:

* A write to THRESHOLD whose ``wstrb[0]`` is 1 and whose bits 2:0 are outside
  2 to 4 returns SLVERR and changes nothing.
* THRESHOLD and SECTOR_ENABLE are held in byte 0. A write with ``wstrb[0]``
  = 0 changes nothing and returns OKAY.
* COUNTER_CLEAR is also held in byte 0, so a clear needs ``wstrb[0]`` = 1.
  A read of COUNTER_CLEAR returns OKAY with the value that the table gives
  for the release. From release 1.6 each status bit is derived from its
  counter, so a clear, an increment, a core reset and a read at one edge act
  on it as on the counter (see *Gustine-DR specification*, section Release
  1.6).
* A write to a read-only register, whatever its strobes, and any access to
  an address that is not listed returns SLVERR and changes nothing. The
  address is decoded in full, so an offset that is not a multiple of four
  is not listed. A read that returns SLVERR returns 0 as data.
* Bits of THRESHOLD above bit 2, and of SECTOR_ENABLE and COUNTER_CLEAR
  above bit 3, are ignored on writes and read as 0.
* EVENT_COUNT and OVERFLOW_COUNT are reset by the core reset only. THRESHOLD
  and SECTOR_ENABLE are reset by the register reset only.
* EVENT_COUNT and OVERFLOW_COUNT stop at 0xFFFF_FFFF. An increment that
  would pass all ones leaves all ones, an overflow increment of 2 or 3 in one
  cycle included, so a run control that reads them as totals never sees a
  wrapped count. This is the behaviour from release 1.2. Releases 1.0 and 1.1
  wrap at 2^32.

A counter counts a fitter word or end-of-event two core cycles after the edge
that samples it at the port, and a track lost in the chain is counted before
the event's end-of-event leaves the chain. A read returns the count as it stands at the edge that
accepts the read. OVERFLOW_COUNT K counts, one for each word or track:

* words of an event that was not admitted,
* words after the 128th of an event,
* words dropped while resynchronizing after a core reset,
* tracks that passed every stage of the chain.

Where requests meet
~~~~~~~~~~~~~~~~~~~

====================================================  ========================================================
Case                                                  Outcome
====================================================  ========================================================
Write and read of one register accepted at one edge   The read returns the value from before the write
Write to THRESHOLD or SECTOR_ENABLE                   Takes effect at the commit edge, one register cycle
                                                      after the write is accepted. A read accepted at the
                                                      commit edge or earlier returns the old value. The
                                                      sectors see the new value from the next ``core_clk``
                                                      edge on
THRESHOLD written while an event is being processed   The event keeps the threshold copied when its replay
                                                      started. The next event takes the new value
SECTOR_ENABLE written during an event                 The enable is sampled at an event's first word only.
                                                      An event in progress is not affected. A first word
                                                      sampled at the commit edge or later sees the new
                                                      value
COUNTER_CLEAR and an increment in the same cycle      The clear takes effect at exactly one ``core_clk``
                                                      edge, the one after the commit edge of its write. An
                                                      increment at that edge is lost and later ones count
                                                      from 0
COUNTER_CLEAR and a read of the counter at one edge   The read returns the value from before the clear
Counter read and increment at one edge                The read returns the value from before the increment
Increment of a counter at all ones                    The counter stays at all ones. A COUNTER_CLEAR that
                                                      takes effect at the same edge gives 0, as above
Two sectors' FIFOs ready in one cycle                 Round-robin order, see `Output stream`_
Fitter word and its buffer's last free entry          Decided at the event's first word only. An admitted
                                                      event always fits
====================================================  ========================================================

Resets
------

Both resets are active low and may be asserted at any time. Each of them
alone leaves the other domain running.

Core reset
~~~~~~~~~~

``rst_n`` is sampled by a two-flop synchronizer on ``core_clk``, so it takes
effect two to three core cycles after it falls and ends two to three cycles
after it rises. Counting the first ``clk`` edge after ``rst_n`` rises as edge
1, a fitter word or end-of-event sampled at edge 2 or earlier is ignored, and
one sampled at edge 3 or later is taken (edge 4 if ``rst_n`` rises within the
synchronizer's setup window of edge 1). It must stay low for at least
**4 core cycles** with ``clk`` running. While it is in effect:

* fitter words are ignored and are not counted,
* the chains, buffers, FIFOs, merger and counters are cleared, and the
  kept-track outputs are 0 from the edge after the reset takes effect (see
  below),
* the event numbers return to 0,
* the register clock stops after completing its current cycle, so
  THRESHOLD, SECTOR_ENABLE and the AXI4-Lite slave keep their state. A
  transfer in progress on the AXI4-Lite ports waits until the clock returns.

The kept-track outputs change only after a ``clk`` edge, also when the core
reset takes effect, so a receiver that keeps running samples them cleanly.
Counting the first ``clk`` edge after ``rst_n`` falls as edge 1, the outputs
keep the values that they took at edge 2 until edge 3, and ``out_valid``,
``out_data``, ``out_sector``, ``out_event`` and ``out_last`` are 0 after edge
3 (one edge later if ``rst_n`` falls within the synchronizer's setup window
of edge 1). A word with ``out_valid`` high at edge 3 is a kept track like any
other, and it is transferred if ``out_ready`` is high. This holds for
releases 1.2, 1.6 and 1.8. Releases 1.3, 1.4, 1.5 and 1.7 clear these
outputs asynchronously after edge 2, so at edge 3 a receiver can see them
change.

After the core reset ends, each sector drops every word up to and including
the next end-of-event and counts the dropped words as overflow. That
end-of-event is not counted as an event and does not advance the event
number, because the head of that event was lost. The next event is handled
normally. This holds after power-up too, so a fitter that starts cleanly
after a reset should send a lone end-of-event first: it ends the
resynchronization without losing an event.

Register reset
~~~~~~~~~~~~~~

A low level on ``s_axi_aresetn`` sets a pending flag at once. A two-flop
chain on ``reg_clk`` turns the flag into the register domain's reset, which
is applied at the second ``reg_clk`` edge after the flag is set. It returns
THRESHOLD to 3 and SECTOR_ENABLE to 0xF and clears any transfer in progress.
The flag clears at the first ``reg_clk`` edge at which ``s_axi_aresetn`` is
high and the reset is applied, and the reset ends two ``reg_clk`` edges
later. ``s_axi_aresetn`` must stay low for at least **2 register cycles**
(4 core cycles) while the register clock runs, and the reset then ends at
the third ``reg_clk`` edge after it rises.

When the register clock is stopped (during a core reset, or at power-up with
both resets low), the flag keeps the reset until the clock restarts. A pulse
that falls and rises while the clock is stopped is applied at the second
``reg_clk`` edge after the restart and ends at the fifth. At power-up the
chain's start state is unknown, so the reset there ends between the third
and the fifth edge. A write accepted before ``s_axi_aresetn`` falls still
commits, and the register reset then returns the register to its reset
value. Register values change only at ``reg_clk`` edges, never at the moment
the reset input falls.

While ``s_axi_aresetn`` is low, the flag is set or the register domain is in
reset, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are 0, so no transfer is accepted. A
transfer that the master starts at the edge that ends the reset is accepted
at the next ``reg_clk`` edge.

The flag reaches the sectors through a two-flop synchronizer on
``core_clk``, and a sector admits an event only while both the synchronized
flag and the register domain's reset are clear. The outcome depends on the
``clk`` edge that samples the event's first word at the fitter port:

=================================================  ==============================================
First word sampled at                              Outcome
=================================================  ==============================================
The first ``clk`` edge after ``s_axi_aresetn``     Admitted by the usual rules, with
falls                                              SECTOR_ENABLE as it stands before the reset, a
                                                   write that commits at that edge included
The second edge after the fall, up to the edge     Dropped
before the one that ends the reset
The ``reg_clk`` edge that ends the reset, and      Admitted by the usual rules, with the reset
later                                              values or those written since
=================================================  ==============================================

A fall within the synchronizer's setup window of an edge can also let the
first word of the second edge in. The core domain keeps running through a
register reset.

Test mode
~~~~~~~~~

With ``test_mode`` = 1 the register clock gate is held open, so ``reg_clk``
and ``reg_clk_out`` equal ``core_clk``, and both synchronized resets are held
inactive. ``scan_en`` = 1 shifts the eight scan chains from ``scan_in`` to
``scan_out`` at up to 25 MHz. In functional use ``test_mode`` and
``scan_en`` must be 0.

With ``test_mode`` = 1 and ``scan_en`` = 0 the design captures as in
functional use, with these differences:

* Every ``clk`` edge is a ``reg_clk`` edge, so the AXI4-Lite slave runs at
  the core rate and every register timing of section `Registers`_ counts
  core cycles. A write commits one core cycle after it is accepted.
* ``rst_n`` has no effect. The core domain is not reset and the register
  clock does not stop.
* ``s_axi_aresetn`` still sets the pending flag, which masks the handshake
  outputs and closes admission as in functional use, but THRESHOLD,
  SECTOR_ENABLE and the AXI4-Lite slave keep their state. With
  ``s_axi_aresetn`` low for at least two core cycles, the flag clears at the
  first ``clk`` edge after it rises, and a transfer started as it rises is
  accepted at the second edge. A first word sampled from the second edge
  after the fall to the second edge after the rise is dropped, and one
  sampled before or after that window is admitted by the usual rules.

Test patterns hold ``rst_n`` and ``s_axi_aresetn`` at 1 through shift and
capture. The capture constraints time the design so, at up to 25 MHz.

Release 1.7
-----------

Release 1.7 is release 1.2 at 75 MHz with each sector's event buffer doubled,
for a receiver that can hold ``out_ready`` low for up to 500 cycles, at most
once in 10,000 cycles. Its ports, pins, registers, register reads and
timing are those of release 1.2, and every rule of this document holds with
the sizes below.

===========================================  =======================  =======================
Item                                         Releases 1.2 to 1.6      Release 1.7
===========================================  =======================  =======================
Event buffer of a sector                     256 entries              512 entries
Full 128-track events the buffer holds       2                        4
Queue of buffered events                     4 entries                8 entries
Admission at an event's first word           128 of 256 entries free  128 of 512 entries free
Stall without a lost track at the workload   Not specified            500 cycles, at most once
                                                                      in 10,000 cycles
===========================================  =======================  =======================

At the workload every sector starts a 128-track event that keeps 16 tracks
in each 225-cycle slot. Holding ``out_ready`` low still never loses a kept
track. A track is lost only when a new event finds the buffer or the queue
too full and is dropped whole, or in the other cases of sections
`Admission`_ and `Duplicate removal`_. A stall within the limit above
therefore adds nothing to any OVERFLOW_COUNT. If you hold ``out_ready`` low
longer or more often, the buffer can fill, and each event that then arrives
is dropped and counted as in release 1.2.

Release 1.8
-----------

Release 1.8 has release 1.7's ports, pins, pin order, outline, registers and
behaviour, so it drops into release 1.7's place. Its timing views differ,
since its clock reaches the registers earlier: the mean register arrival at
ss is 3.79 ns against 4.95 ns in release 1.7, and the port budgets count from
it as before.
