Capture mode at both levels
===========================

Release 1.0 timed scan shift only. Stuck-at capture (``test_mode`` 1,
``scan_en`` 0, ``clk`` at 25 MHz, the divider bypassed) was left to chip
integration. Mode ``capture`` now has its own constraints at both levels
(``gdr_chain_capture.sdc`` and ``gdr_top_capture.sdc``). Both resets are held
at 1 in it, because test patterns hold them so and ``test_mode`` already keeps
the synchronized resets released. The mode was added to both sign-off
configurations, to the top's hold repair and ECO round (which now load func,
shift and capture at ss and ff), to the partition's placement checks, to the
hand-off constraints, and to flat timing at ss and ff. The flat clock report
compares each sink's arrival in capture with func.

First timing on the release 1.0 layout
--------------------------------------

The new constraints were first read on the routed layout of run ``rc-2``,
before the flow saw them (runs ``capture-1``, sign-off's timing group alone on
both levels, and the flat sessions):

::

    PASS  slack        63 of 63 items passed
    capture ss_100C_1v60       2.877       0.000      0.274       0.000
    capture ff_n40C_1v95       3.320       0.000      0.016       0.000

Nothing failed, so there was no path to fix. Capture times the same register
paths as func, because ``test_mode`` holds the register clock gate open and
the flops on ``reg_clk`` then take each core edge through the same cells. In
func the generated clock ``reg_clk`` has its edges at those core edges too, so
a hold check between the register flops and the core flops is the same
same-edge check in both modes, and func's hold repair at ff already covered
it. The flat report confirms that every sink arrives at the same time in both
modes. The worst hold in capture at ff is the forwarded clock port
``reg_clk_out``, timed as data exactly as in shift (+0.016 ns), and the worst
hold across a partition boundary is +0.33 ns. The worst setup in capture is
the same port, whose output budget is 40% of the 40 ns period counted from the
mean register arrival; the register paths inside have more than 16 ns to
spare.

Whole runs with capture in the flow
-----------------------------------

Run ``rc-3`` (commit 3a3e404) rebuilt both levels from a clean checkout with
``make signoff`` and gave SIGNOFF PASS at both levels with every own check
passing. But the top's tree stage, now with capture loaded, padded the
forwarded clock with five buffers where release 1.0 had four. The padding
loop reads the port's worst hold over every loaded scene, which read lower
with capture's scenes loaded. Flat hold in shift and capture at ff gained
(+0.016 to +0.062 ns), but flat shift setup at ss, set by the same port's
output budget, fell from +2.877 to +2.575 ns, and func and shift had to keep
their margins. The padding now runs with func and shift loaded alone, as in
release 1.0, and capture is added right after it, before the repair
(commit 7e003f4). The release runs of ``rc-3`` were stopped.

Run ``rc-4`` (commit 1fb1f00) is the clean run of release 1.1, and
``signoff run --release`` passed on both levels after it (``release-chain-3``
and ``release-top-3``). The flat
figures below are those of release 1.1's top (``make checks CHECK_TOP=gdr_top``
on the build of ``rc-4``), before the release 1.2 ECO.

=====================================  ==============  ==============  ==============
Figure                                 rc-2            rc-3            rc-4
=====================================  ==============  ==============  ==============
Flat setup, func, ss                   +1.320 ns       +1.418 ns       +1.320 ns
Flat hold, func, ff                    +0.057 ns       +0.062 ns       +0.057 ns
Flat setup, shift, ss                  +2.877 ns       +2.575 ns       +2.875 ns
Flat hold, shift, ff                   +0.016 ns       +0.062 ns       +0.017 ns
Flat setup, capture, ss                +2.877 ns (*)   +2.575 ns       +2.875 ns
Flat hold, capture, ff                 +0.016 ns (*)   +0.062 ns       +0.017 ns
Top sign-off setup, shift, ss          +3.121 ns       +2.892 ns       +3.118 ns
Top sign-off hold, shift, ff           +0.024 ns       +0.033 ns       +0.024 ns
Top sign-off setup, capture, ss        +3.121 ns (*)   +2.892 ns       +3.118 ns
Top sign-off hold, capture, ff         +0.024 ns (*)   +0.033 ns       +0.024 ns
Partition sign-off hold, capture, ff   +0.070 ns (*)   +0.070 ns       +0.070 ns
Flat insertion and skew, ss            4.357, 0.378    4.348, 0.368    4.357, 0.378
=====================================  ==============  ==============  ==============

(*) The rc-2 layout timed with the new constraints, as above.

Func keeps its margins exactly. Shift keeps its hold and loses 2 ps of flat
setup at ss (3 ps at the top), on the ``reg_clk_out`` port, from the repair
that now also sees capture. At a 40 ns period this is noise, but it is not
"or better", so it is listed.

Not checked: capture at speed (75 MHz) is not timed, and the SRAM paths rest
on the kit's typical-only view, so their figures are estimates.
