Partition reset described as synchronous
========================================

The first logic sign-off of the partition (run ``chain-logic-1``) passed equivalence,
structure, crossings and size, and failed the RTL check on one item:

::

    fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers
    only asynchronously

Cause and fix
-------------

The partition's registers clear on the falling edge of ``rst_n`` without the clock, as
*Gustine-DR specification*, section "Partition boundary", intends, since ``rst_n``
goes straight to its loads through a buffer tree. The top synchronizes the reset's
release on ``core_clk``, which is why the constraints time it as an input with
recovery and removal at the flops. The partition's design description still called the
reset synchronous, unlike the top's. It now gives ``"sync": false``, as the top does.
The RTL and the layout did not change.

Result
------

================  ==============  ==============
Check             chain-logic-1   chain-logic-2
================  ==============  ==============
equiv             pass            pass
rtl               5 of 6 items    pass
structure         pass            pass
crossings         pass            pass
size              pass            pass
================  ==============  ==============

Both runs compare in functional mode only (``scan_en`` held low), and leave the scan
outputs uncompared, as the ``[[inserted]]`` entry states. Shift mode was not searched
for crossings.
