Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time later from the same material.
Each row gives the failing case that was shown, its severity, what the design
does about it and the test or run that covers it. Rows R1 to R9 come from
the first review, S1 to S5 from the second, and A1 and A2 from the reviews of
the two architecture changes made since (the event number on the output, and
the order of the scan segments). G1 to G5 come from the review of the 100
MHz grade's changes, made from the requirements, the specification and the
grade's patches, and G6 and G7 from the review of release 1.3. G8 to G10
come from the review of release 1.4, and E1 to E5 from the review of the plan
for spare cells and a metal-only change (releases 1.5 and 1.6); E6 comes
from release 1.6's first sign-off. D1 to D4 come from the review of the plan
for the deep-buffer derivative (release 1.7). K1 to K4 come from a review of
release 1.7 as built, and L1 to L5 from the review of the plan for the
derivative's second layout (release 1.8), which numbered them S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An event of two tracks A and B with the end-of-event on B. Stage 0
       takes A, and the flag leaves stage 0 while B is still in stage 1's
       slot, so A and B both leave with ``last``.
     - Serious
     - The replay sends the end-of-event as a slot of its own, one cycle
       after the last word, so every take lands before an upstream stage
       decides ``last``. Latency becomes D + 8.
     - Bench run ``test=last`` (1, 2, 3 and D kept tracks, one ``out_last``
       each)
   * - R2
     - ``out_ready`` held low while short events keep arriving. The
       128-free-entries rule alone admits more events than a small queue of
       end addresses holds, and two events merge.
     - Serious
     - The queue holds four end addresses, and an event is admitted only
       when the queue has a free entry as well. Otherwise the whole event is
       dropped and counted.
     - Bench run ``test=overflow``
   * - R3
     - A divider flop cleared by the raw core reset cuts the register clock
       to a runt pulse. The old divider and mux also put the register flops
       over the 6.0 ns insertion limit.
     - Serious
     - ``reg_clk`` is a branch of the core tree through an sdlclkp gate
       enabled every other cycle by a toggle flop. The gate's latch holds
       its enable through the high phase.
     - Bench run ``test=resets`` (high phase of ``reg_clk_out``), flat clock
       report
   * - R4
     - The raw register reset changes THRESHOLD from 4 to 3 at any time, so
       a sector's copy taken in that instant can be 0 or 7.
     - Serious
     - The register reset is synchronized on ``reg_clk`` for assertion and
       release. Register values change only at ``reg_clk`` edges, through
       the flops' clear and preset pins, and those paths into the core are
       timed in functional mode at ss and ff.
     - Bench run ``test=resets``; sign-off and flat timing with the clear
       and preset arcs on (run ``rc-10``) and ``make formal-sector-enable``
   * - R5
     - At D = 40 the partition is taller than the first outline's north band
       and the row wider than the die.
     - Serious
     - Every outline figure is derived from D in the specification, and the
       outline is fixed at RTL freeze.
     - Floorplan check in CI
   * - R6
     - The macros have pins on all four edges, and stacked columns had no
       room for the wires beside the lower macro.
     - Serious
     - Each column has a 60 um corridor on each side. Macros are never
       rotated, so their met4 pins stay reachable.
     - Global route of the top, recorded in runs/
   * - R7
     - A core reset in mid-event. After release the tail of the event is
       admitted and sent as a whole event.
     - Moderate
     - After a core reset each sector drops every word up to and including
       the next end-of-event and counts them as overflow.
     - Bench run ``test=resets``
   * - R8
     - A boundary register on ``scan_en`` makes the partition capture one
       edge after the top.
     - Moderate
     - ``scan_en`` and ``rst_n`` are not registered at the partition
       boundary. They go through buffer trees.
     - Scan shift and capture simulation
   * - R9
     - The locked cell counts are twice the estimates.
     - Not adopted
     - The locked figure is a ceiling against a runaway netlist. The depth is
       set from the first synthesis to come nearest 16,000 cells.
     - Cell counts in runs/
   * - S1
     - Both resets low at power-up. The register clock is stopped, so a
       register reset synchronized on it is never seen, and THRESHOLD can
       power up at 0.
     - Serious
     - A pending flag is set at once by ``s_axi_aresetn`` and cleared only
       after the register reset has been applied. No sector admits an event
       while it is set.
     - Bench run ``test=resets`` (power-up case)
   * - S2
     - The raw core reset clears the toggle flop just before a clock edge,
       inside the gate latch's setup window, and the register clock gets a
       runt pulse.
     - Serious
     - The core reset is synchronized on ``core_clk`` for assertion as well
       as release, so the toggle flop changes only at clock edges.
     - Bench run ``test=resets``, timing of the gate enable
   * - S3
     - A dropped or empty event leaves no trace at the output, and the
       receiver joins later tracks to the wrong event.
     - Serious
     - Each kept track carries an eight-bit event number on ``out_event``,
       which counts every end-of-event of the sector (row A1).
     - Bench runs ``test=last``, ``test=enable``, ``test=overflow``
   * - S4
     - The encoding of the fitter's end-of-event was not defined, and an
       empty event could not be signalled.
     - Moderate
     - ``fitK_eoe`` closes the event with the last word or alone after it. A
       lone one with no words is an empty event.
     - Bench runs ``test=last``, ``test=latency``
   * - S5
     - The raw register reset clears the AXI handshake and cuts a THRESHOLD
       write short, so some bits load and others do not.
     - Serious
     - The raw reset only masks the AXI ready and valid outputs. Handshake
       flops and write enables are cleared by the synchronized reset.
     - Bench run ``test=resets``
   * - A1
     - The event number is added to the output. Case checked: a sector
       whose output lags the others by 256 events would alias. It cannot
       happen, because a sector holds at most its four queued events, the
       one in its chain and its FIFO, and drops (but still numbers) every
       event beyond that, so the sectors' numbers at the output differ by
       at most six.
     - None found
     - Eight bits suffice for alignment. The port is ``out_event[7:0]`` on
       the south edge with the output stream.
     - Bench runs ``test=random``, ``test=enable``
   * - A2
     - With each top scan segment ahead of its partition, the partition's
       scan inputs are driven by top flops in the layout and by the top's
       scan input ports in the RTL, so the equivalence of the final netlist
       with the RTL fails on eight partition pins. Case checked for the
       change: chain 0's register-clock run and its lockup latch now close
       the chain, and the latch is still followed by no synchronizer stage.
     - Moderate
     - The top segment now follows the partition: ``scan_in`` enters the
       partition as the RTL wires it, and the segment runs from the
       partition's ``scan_out`` to the port.
     - Equivalence and RTL checks of the top, scan simulation, floorplan
       check
   * - G1
     - ``out_ready`` low while sector 0's word waits at the pins, then
       sector 3 and later sector 1 get a word. Release 1.2 sends S0, S1, S3;
       the grade's merger has already loaded S3 into its output stage, so it
       sends S0, S3, S1, and under backpressure the admission rule can drop
       other events than in release 1.2.
     - Moderate
     - Kept: the round-robin rule holds for the merger's loads into the
       stage, and each sector's order is unchanged. The specification and
       the interface now say that the order between sectors at the pins and
       the drops under backpressure can differ from release 1.2's.
     - Proof that the grade's search equals release 1.2's and keeps the
       round-robin order (``make grade-formal``); unit bench of the output
       stage
   * - G2
     - The documents described the first form of the reset change (copies
       of the synchronizer's second stage) and kept release 1.2's budgets and
       bounds for the test ports and resets.
     - Minor
     - The specification, the interface and the constraints' comments now
       describe a reset register for each partition, one cycle after the top,
       and the test ports' 4.0 ns and the resets' 10 and 32 ns bounds.
     - Document review; sign-off's crossing check passes on the registers
   * - G3
     - The partitions' reset registers are placed by timing only: in run
       ``grade-5`` the one for ``u_chain3`` sat 444 um from its partition's
       ``rst_n``.
     - Minor
     - Release 1.3: none, timing keeps 5.7 ns of slack. Release 1.4 finds
       each register through its partition's ``rst_n`` pin and places it, with
       the test-mode gate in front of the pin, in a region beside that pin.
     - Flat timing of the project's checks; floorplan log of release 1.4
   * - G4
     - The merger's region holds only the named cells of the output stage
       and the port buffers, so the stage's multiplexers and handshake gates
       are placed just outside it, and ``out_ready`` leaves the region and
       comes back.
     - Minor
     - Release 1.3: none, ``out_ready`` keeps 0.5 ns of slack. In release 1.4
       synthesis keeps the output stage's module apart, so all of its cells
       carry its path and go into the region (416 of the merger's cells at
       the floorplan, against 161 before).
     - Sign-off's timing of the top
   * - G5
     - npc.2 spacing between cells that placement does not pad (a buf_1
       beside an and2_0 in run ``grade-4``) can come back on any rebuild.
     - Minor
     - Release 1.3: none. Release 1.4 pads every master whose npc shapes can
       break npc.2 beside an abutting cell, derived from the kit's cells and
       its DRC rule by ``scripts/npc_cells.py``: and2_0 and conb_1. The old
       list (conb_1, o21ai_0) left 55 pairs with and2_0 unpadded.
     - ``make test-npc-cells``; the kit's deck flags exactly the predicted
       pairs; sign-off's DRC
   * - G6
     - The merger patch leaves the comment of the search that it replaced
       above the new search.
     - Minor
     - Release 1.4 words the comment afresh (``grades/100_lp``).
     - Reading; the arbiter proof's copy check starts at the next line
   * - G7
     - ``make grade-signoff`` of run ``rc-5`` ran in the checkout where
       ``make signoff`` had just run.
     - Minor
     - Kept, and said plainly: each release's sign-off freezes its top
       against the release before it, so a release needs that release's
       routed top in its checkout. Run ``rc-6`` signs off releases 1.2 and
       1.3 in one clean checkout, and builds release 1.3's layout and signs
       off release 1.4 in a second; there release 1.3's own sign-off fails on
       its frozen table alone, for lack of release 1.2's top.
     - Run ``rc-6``
   * - G8
     - The area record of release 1.4 says that 4,395 scan flops take 56% of
       the top's cells, but not where, so a next area attempt does not know
       its lever.
     - Minor
     - The cell counts give the top's flops and area by unit: FIFOs 34.1%,
       replays 20.9%, merger and output stage 12.1%, sector inputs 10.9%,
       event buffers 9.4%, counters 7.1%, registers 2.9%.
     - ``make cell-kinds`` and ``make test-cell-units``; run ``rc-6``'s
       builds
   * - G9
     - The partitions draw 31.7 of the block's 52.07 mW, and no breakdown of
       the partition exists.
     - Minor
     - ``make power-kinds-chain`` splits the partition's power by kind and by
       register group: the passing track 6.17 mW, the kept track 0.90 mW,
       the 240 ungated stage flags 2.08 mW of 7.93 mW.
     - ``make power-kinds-chain`` and its test; run ``rc-6``'s builds
   * - G10
     - Release 1.4's flat skew (0.42 ns) and insertion (4.70 ns) at ss are
       over the plan's targets of 0.4 and 4.5 ns.
     - Minor
     - Asked again of release 1.5; see its run record for the figures and
       their cause.
     - Flat clock report of release 1.5
   * - E1
     - The metal-only change's new nets can break the antenna rule, and a
       new diode would change the base, while frozen met4 and via3 leave no
       jumper above a met3 run.
     - Serious
     - Each cluster holds three unconnected antenna diodes for the change's
       nets. The change's router mends a violation with a jumper on met1 to
       met3; a net that the check still finds over the rule gets the nearest
       free spare diode in a second round, and the stage fails on one that is
       left. Release 1.6 had none, so no spare diode was connected.
     - The ECO stage's antenna check of the 75 changed nets; ``make
       mo-diode-test`` (the round on a forced net); sign-off's antenna check
       of release 1.6
   * - E2
     - Some 70 to 120 free-running spare flops would draw 0.4 to 0.7 mW, and
       release 1.4 keeps 0.16 mW inside its power target.
     - Serious
     - The spare flops sit behind spare gates, shut in function and open in
       test, which a few clusters share, since each gate's clock pin draws
       2.7 uW. An ECO opens a gate in metal.
     - Sign-off's power of release 1.5
   * - E3
     - The partition's stage boxes and the top's regions keep other cells
       out, so legalization would move clusters off the logic that they
       serve.
     - Serious
     - A cluster joins its anchor register's region or stage box, and is
       legalized alone; the distance to the nearest cluster is measured on
       the routed layout.
     - ``make sp-spares`` on release 1.5's routed levels
   * - E4
     - A change needs spares near its logic: at the register file one or two
       clusters would not take four flops and about 25 gates.
     - Serious
     - The counters and registers get a cluster each, one for each sector's
       counters and four more around them, and release 1.6's change is mapped
       onto the placed spares before release 1.5 is signed off.
     - ``make sp-spares`` (eight flops and forty gates within 150 um) and
       ``make mo-map``
   * - E5
     - The bench is locked, and a COUNTER_CLEAR read that returns a status
       fails it.
     - Serious
     - The bench change is a patch in ``eco/status`` applied to a copy for
       release 1.6; the locked bench stays, and releases 1.2 to 1.5 run it.
     - ``make mo-tests`` (``mo-bench``, ``mo-bench-bad``) and release 1.6's
       sign-off
   * - E6
     - Spare gates are the smallest of their kind, and a mapping that only
       keeps cells within 150 um of their nets lets a NOR2 or an
       AND-OR-invert drive a long route: run ``mo-7`` failed the slew limit
       on two nets (1.047 and 0.879 ns against 0.75).
     - Serious
     - The mapping also limits the wire that each kind of spare drives (50
       um for NOR2, NAND2 and AND-OR-invert, 100 um for the inverter, select
       and flop), the clear term that all sectors read gets a buffer, and
       the mapping opens as few spare gates as it can. The branches that the
       change adds to nets of the base are not limited; the slowest is 0.07
       ns inside the slew limit.
     - ``make mo-map``, ``make mo-map-bad``, ``make test-eco-map``, ``make
       mo-slews`` and release 1.6's sign-off (run ``mo-9``)
   * - D1
     - A second stall soon after the first. After a stall near the
       single-stall figure (about 770 cycles at the worst phase in release
       1.2) the buffers hold about three events more than in steady state and
       drain only by the slot's 225 cycles less the event period (174.6
       cycles in release 1.2), about 50 cycles a slot. A second stall of a
       few hundred cycles before they have drained loses tracks, though each
       stall is under the figure.
     - Serious
     - The requirement is a pair: stalls of up to 500 cycles at random
       phases, at least 10,000 cycles apart, lose nothing. The stall bench
       runs it on release 1.2, which is expected to fail, and on release 1.7,
       and reports the single-stall figure and the recovery time. Not
       adopted: drain FIFOs of 20 entries (about 3,000 flops more).
     - ``make deep-bench-stall``, ``make deep-bench-stall-released`` and
       ``make deep-stall-figures``: no loss at release 1.7, a loss at
       release 1.2, single stalls of 785 and 335 cycles (run
       ``deep-stall-1``; runs ``rc-8``)
   * - D2
     - A top of 1.7 to 1 from the larger macros in a fixed row height
       breaks the top's 1.5 to 1 target, which the requirements do not
       relax and the floorplan check holds within 2%.
     - Serious
     - About 3,260 x 2,170 um in release 1.2's arrangement, with a locked
       die-area goal of at most 7,200,000 um2.
     - ``make deep-check-floorplan`` (aspect 1.502); sign-off's die-area
       goal, 7,059,224 um2 (runs ``deep-11``, ``rc-8``)
   * - D3
     - With the height fixed, the taller macro row takes about 21 um from
       the band, which passed global route in release 1.2 only with tuned
       layer adjustments, while sector 2's data and the buses from the FIFOs
       to the merger grow by about 400 um.
     - Serious
     - The added height (about 270 um) goes to the band, and the floorplan is
       judged at global route first, with its overflow recorded.
     - ``make deep-route-check``: no overflow, band 487 um (runs ``deep-3``
       to ``deep-11``; run record *Release 1.7: the deep-buffer
       derivative*)
   * - D4
     - The south row of four 683 um macros leaves about 150 um at each end
       (355 um in release 1.2). Release 1.2's pin rule would put the last
       output pins about 9 um outside the die, and the merger's region
       narrows from 325 to 122 um, so release 1.2's worst top setup path (a
       FIFO's fill count to the output register) grows by about 400 um.
     - Serious
     - A pin rule of release 1.7's own keeps a stated margin inside the die,
       the pin groups run under the outer macros over the south strip, and a
       check fails on a pin outside the margin. Only the output register
       stays in the south-east corner, and the arbitration moves to the
       band's east end.
     - ``make deep-check-floorplan`` and ``make deep-pin-check-bad``; the
       fill count to output register path missed by 0.12 ns at global route
       with the register in the strip (run ``deep-2``) and passes with it at
       the corner's top (runs ``deep-3``, ``rc-8``)
   * - K1
     - Release 1.7's top carries 2,412 hold buffers (23,076 um2) against
       release 1.2's 366 (2,539 um2) with the same flat clock spread at ff,
       and its record does not say why.
     - Serious
     - The hold account gives every hold buffer its endpoint group: 1,811
       sit on fitter inputs with +1.586 ns of sign-off hold at ff. In the
       tree stage, capture's port budgets counted from a spare flop that
       capture does not clock, so the ports were timed from the ideal edge.
       Release 1.8 reads capture first and fails on such a reference.
     - *Gustine-DR hold buffers by endpoint group* (runs ``hold-view-1.2``,
       ``hold-view-1.7``); ``make deep-r2-port-reference-bad``; release
       1.8's account (run ``deep-r2-1``)
   * - K2
     - Release 1.7's record names the clock's cause, a FIFO register 840 um
       from its gate's other registers, and leaves it in place.
     - Serious
     - Release 1.8 stitches the chains again on the final placement, and a
       check holds each gated register within 350 um of its gate at the
       top (320 um in the partition); release 1.7's register is 928 um
       from its gate.
     - ``make deep-r2-checks`` (gate distance), ``make test-gate-distance``;
       the farthest-register table (runs ``rc-8``, ``deep-r2-1``)
   * - K3
     - The flat clock report gave 5.133 and 0.382 ns in run ``deep-11`` and
       5.151 and 0.388 ns in run ``rc-8`` on the same final DEF.
     - Moderate
     - Run ``deep-11``'s top had no sign-off run on that DEF, so the report
       extracted the top itself, with the layout tool's extractor, which
       gives a trunk net 0.319 pF against sign-off's 0.334 pF. Each report
       now names its parasitics source, and the clock targets are judged on
       sign-off's extraction only.
     - ``make test-flat-sources``, ``make cited-reports`` and ``make
       test-cited-reports``; both figures reproduced on run ``rc-8``'s
       build
   * - K4
     - ``gdr_chain_deep``'s identity with release 1.5's partition rests on
       both configurations reading the same paths.
     - Moderate
     - The release notes give the partition's DEF, GDS and netlist
       checksums as each configuration read them in one clean run.
     - Release notes, section Release 1.8 (the clean run)
   * - L1
     - An account by sign-off's slack alone can't show the cause, since the
       padding is inserted at the tree stage, which times the ports before
       the balance and adds the test modes later; the plan's 0.2 ns of need
       left out the repair's 0.12 ns margin, and its groups left out the
       output stream, ``out_ready`` and the scan links.
     - Serious
     - The account gives each group the hold slack and reference pin that
       the tree stage's repair saw, beside sign-off's slack and the delay in
       hold cells, with the output stream, ``out_ready`` and the scan links
       as groups; the flow fails where a port delay counts from no clocked
       register after the tree.
     - *Gustine-DR hold buffers by endpoint group*; ``make
       deep-r2-port-reference-bad``
   * - L2
     - The plan named the trunk as a cause of the insertion, but the trunk
       drivers' arrivals differ by at most 0.18 ns while padding adds 1.5
       to 2.1 ns to every sink, and equal branches would lengthen a root
       net that already failed slew.
     - Serious
     - The trunk stays. The insertion budget is written by sink group and
       stage, with the partition path (3.55 ns at ss) as the floor.
     - Layout notes of the top, section Release 1.8; the flat clock report
       of release 1.8
   * - L3
     - The plan's scan remedy, stitching on a placement, was already the
       flow, and its nearest-next tail made the 840 um link.
     - Serious
     - The chains are dealt and ordered again on the first and the final
       placement, with a cap of 1,000 um on a link between flops, equal
       lengths and the spares' and lockup latch's links; the scan simulation
       runs through all eight chains.
     - ``make deep-r2-checks`` (scan simulation, gate distance) and ``make
       deep-r2-check-floorplan`` (chains)
   * - L4
     - A 240,000 um2 ceiling with 6,500 um2 of hold buffers leaves 1,872
       um2 for clock padding, against 6,215 in release 1.7 and 8,598 in
       release 1.2.
     - Serious
     - The ceiling is derived from the account: 231,628 + 6,500 + 6,215,
       at most 245,000 um2 with spares.
     - Cell counts of release 1.8 (run ``deep-r2-1``)
   * - L5
     - A repeat test in one checkout would agree with itself and miss the
       likely cause of the two clock figures, a different parasitics source.
     - Serious
     - The report names its parasitics source, the targets are judged on
       sign-off's extraction, and a test fails where a cited report was made
       from another source.
     - ``make test-cited-reports``, ``make cited-reports``
