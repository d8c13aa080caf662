Whole sign-off from a clean checkout
====================================

After the clock tree was rebuilt, ``make signoff`` was run on the whole design
until one run from a clean checkout with an empty build folder passed. The
first two runs (``pre-1``, ``pre-2``) were made in a separate build of the
working tree, the next two (``rc-1``, ``rc-2``) each from a fresh clone of
the commit named, with ``build/`` a new empty folder.

Runs that failed
----------------

**pre-1.** Nine checks of the partition and seven of the top stopped at once
on the netlists, and the parasitics check found no parasitics on 202 and 305
nets:

::

    error run: yosys exited with 1: .../layout/final.v:12831: ERROR: Cannot add cell
    `\clock_band_0' because a signal with the same name was already created

The new trees named each hand-built buffer and the net it drives alike, which a
Verilog netlist cannot hold. Nets now end in ``_out`` (commit bd554c1). The
same run's gate-level simulation of the top's synthesized netlist failed from
a random start:

::

    fail synth/test=random,seed=1: fails from seed1, seed3: BENCH FAIL cycle 10:
    AXI handshake outputs not 0 in register reset: awready 1 wready 1 arready 1

With the register reset chain's last stage starting at 1 and its first at 0,
the pending flag cleared at the first register clock edge after power-up, and
the reset was released for one register cycle before it was applied. The flag
now clears only when both stages hold the reset (b3e2627). Five input paths
into the sector input registers also missed hold at ff by up to 0.010 ns after
the ECO round, whose margin of 0.03 ns had not covered the 0.04 ns by which
routing the mended nets moved them; the margin is now 0.06 ns (2890e5d).

**pre-2.** Stopped by hand after the top's clock tree stage, whose balance had
overshot its target by 0.6 ns (flat skew 0.89 ns at ss on the placement's
estimates). Padding many ends of one tap at once had made a short buffer's
delay read 0.095 ns. A learned delay is no longer taken below its first
estimate (fee4357).

**rc-1** (commit 8609a8a). The partition gave SIGNOFF PASS, and every project
check passed. The top failed only its gate-level simulation of the final
netlist from random start 2:

::

    fail final/test=latency: fails from seed2: %Error: gdr_chain.sv:129: Assertion
    failed in gdr_tb.dut.u_u_chain1: gdr_chain: second kept_last after one end-of-event

The top's core reset synchronizer started at 1, so the partition ran two edges
from its random start state before the reset reached it. The assertion is now
armed only after a reset, as the sector path's are (aca670b).

Passing run
-----------

**rc-2** (commit aca670b): ``make signoff`` with ``SIGNOFF_FLAGS=--record``,
which renewed ``runs/signoff.csv``.

::

    SIGNOFF PASS gdr_chain: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS gdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat timing: PASS
    func at ss_100C_1v60: insertion 4.357 ns (at most 6.0), skew 0.378 ns over 26045 sinks (at most 0.7)
    flat: 5512.8 um2 of hold and delay cells in 1030126.7 um2 of standard cells, 0.54% (under 8.0%)
    ir sum: PASS
    scan sim: PASS
    cell kinds: PASS
    checks: PASS
    signoff passed

``make handoff`` on the same build then packaged the views, and ``make
check-views`` passed on them. Flat figures of rc-2 against the whole runs at
commit 00feb22 (``chain-whole-4``, ``top-whole-4``, ``checks-1``):

====================================  ===========  ===========
Figure                                00feb22      aca670b
====================================  ===========  ===========
gdr_chain verdict                     PASS         PASS
gdr_top verdict                       PASS         PASS
Flat setup, func, ss (ns)             +1.529       +1.320
Flat hold, func, ff (ns)              +0.021       +0.057
Flat setup, shift, ss (ns)            +2.525       +2.877
Flat hold, shift, ff (ns)             -0.039       +0.016
Insertion, ss (ns)                    5.847        4.357
Flat skew, ss (ns)                    0.431        0.378
Hold-buffer share, flat               0.79%        0.54%
IR sum, worst rail                    0.048%       0.046%
Top cells, no fill or taps            19,204       16,774
====================================  ===========  ===========

The top's setup slack fell from +1.654 to +1.321 ns. Its worst path now runs
from sector 1's drain FIFO fill count to the merger's output register in the
south-east corner, across half the die.

The DRC density rules were left out of these runs ("density was not
checked"). Run ``density-1`` then ran the sign-off command's DRC check alone on
the same build with the kit's density rules added (``[decks] density = true``),
and both levels passed:

::

    PASS  drc          3 of 3 items passed, 198 s      (gdr_chain)
    PASS  drc          3 of 3 items passed, 697 s      (gdr_top)
            note: the kit's density deck bounds each metal from above, over the whole
            die; it has no minimum and no windows

Both configurations now check density in every whole run.

Release runs
------------

``signoff run --release`` was then run on each level on the same build:
first at commit 0b07907 (``release-chain-1``, ``release-top-1``), and again
at b0b28ab once the density rules were on (``release-chain-2``,
``release-top-2``). All four passed, each with the record check:

::

    SIGNOFF PASS gdr_chain: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gdr_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0 rests on ``rc-2`` and the second pair.
