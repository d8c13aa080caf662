Partition port budgets revised from flat timing
===============================================

The first budgets gave half the period (6.667 ns) to each side of every
partition port in func, with a minimum of 0 ns. They were revised once,
from flat timing of both routed levels (run ``flat-1``: the partition routed
at commit 12a3d48, the top routed at 18:00 on the tree of commit 29a6b29,
parasitics from sign-off's extraction for the partition and the kit's
calibre rules for the top).

Method
------

``scripts/budget_slack.tcl`` reports, for each port group, the worst setup
slack at ss and the worst hold slack at ff, once on the partition alone with
its own constraints and once flat through the same pins of all four copies.
The same paths run inside the partition in both, so the difference between
the two slacks is what the budget assumed outside the partition less what the
top really uses::

    outside used (max) = 6.667 - (flat setup slack - partition setup slack)
    outside used (min) =   0   + (flat hold slack - partition hold slack)

Figures
-------

==============  ==========  ==========  ==========  ===========  =============
Port group      Partition   Flat setup  Outside     Outside      Revised
                setup (ss)  (ss, worst  used, max   used, min    budget,
                            copy)                   (ff)         max / min
==============  ==========  ==========  ==========  ===========  =============
in_data         4.586       9.771       1.48        -0.02        3.333 / -0.1
in_valid,       4.364       9.450       1.58        0.02         3.333 / -0.1
in_eoe
threshold       4.721       10.441      0.95        0.02         3.333 / -0.1
stall           4.893       9.632       1.93        0.25         3.333 / -0.1
rst_n           4.039       6.103       4.60        0.89         6.0 / 0
kept_data       4.623       9.327       1.96        0.17         3.333 / 0
kept_valid,     4.823       7.286       4.20        0.16         5.333 / 0
kept_last,
overflow
==============  ==========  ==========  ==========  ===========  =============

All times are in ns. The stream ports use less than 2 ns outside, because the
top's replay registers and FIFO entries sit at the partition pins, so they
now get a quarter of the period (3.333 ns) with about 1.4 ns of margin. The
reset tree spans the whole die and keeps 6.0 ns. The output flags feed the
FIFO's fill and stall logic, so they keep 5.333 ns. The inputs' minimum goes
to -0.1 ns, because at ff the top's launch clock reaches the replay registers
up to 0.02 ns before the partition's mean arrival, which the first minimum of
0 ns did not allow for. The scan ports get the stream ports' figures. Shift
mode keeps 40% of its 40 ns period. Its boundary paths passed flat with at
least 19.9 ns of setup slack at ss and 0.17 ns of hold slack at ff.

The revised budgets stand in the partition's func constraints and in its
sign-off configuration. The partition was rebuilt and signed off on them;
the result is in the table of runs as ``chain-budget-2``.
