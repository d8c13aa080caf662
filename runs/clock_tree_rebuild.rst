Clock tree rebuilt for insertion
================================

The whole sign-off at commit 00feb22 met the insertion limit of 6.0 ns with
0.15 ns to spare (5.85 ns at ss in run ``checks-1``), against a target of
4.5 ns. The partitions' own trees took 2.29 to 2.40 ns of it, the trunk 2.2 ns,
and about 2,030 delay cells and buffers padded the top's ends up to the latest.

Cause
-----

Read stage by stage at ss on the routed layout, the insertion was in the count
of cells, not in the wire. Each clock buffer costs 0.3 to 0.6 ns at ss:

::

    u_chain0 flops   root 0.51, trunk 1.30 (2 cells), padding 1.19 (5 cells), tap 0.25,
                     partition tree 2.60 (7 cells)                              5.85
    partition tree   clkbuf_16 x4 (the builder's levels) 1.57, sdlclkp_1 0.37,
                     clkbuf_16 0.32, clkbuf_8 0.31
    top flops        root 0.51, trunk 1.61, padding 1.70, tap 0.31, leaf tree 1.66

The partition's tree builder put four levels ahead of every gate and two
behind it, the top's trunk ran through a repeater and a two-level split, and
behind each of the top's gates the builder put three or four more levels.

Structures tried
----------------

Each was judged after the tree stage on placement estimates (``make top-cts``
report at ss, 5% late derate), and the kept one after routing and trim.

=====================================================  ==========  ========  =====================
Structure                                              Insertion   Skew      Verdict
=====================================================  ==========  ========  =====================
Before (commit 00feb22), tree stage                    5.48        0.38
Partition spine and gate leaves; top trunk of two      4.50        0.31      kept the partition
drivers with the builder behind the gates
Top gates with their own leaves, four drivers, the     3.82        0.30      root slew 0.80 ns,
partitions and register clock gate on the root's net                         over the 0.75 limit
Registers on hand-built leaves (bisected to 24 pins    3.88        0.52      balance overshoots
within 100 um) below every tap                                               on uneven leaves
Two drivers, partitions on the drivers, gate leaves,   3.93        0.37      kept
the builder below the register taps
=====================================================  ==========  ========  =====================

The partition now clocks from one net up the fold's middle (a root at the pin
and a buffer for each of ten bands), with every gate sized to sdlclkp_4
between two leaves of 32 registers, and the free-running registers behind a
delay buffer and two leaves. Its clock tree path in the routed view went from
2.29-2.40 ns to 1.52-1.65 ns at ss.

Forwarded clock
---------------

With the new tree the flat shift run at ff still missed hold on
``reg_clk_out``, by 0.003 ns. The forwarded clock's buffers were counted at
ss, where a chain of short buffers scales by 3.3 from ff while the tree
scales by 2.8, and the trim after routing then made the top's registers
later. A session at ff alone now reads the trimmed database, compares the
port against the later of the top's and the partitions' mean register
arrival, and plans the buffers that its hold needs with 0.05 ns beyond the
uncertainty; a second trim pass applies them:

::

    forwarded: mean register arrival 1.414 ns in the top, 1.428 ns in the partitions
    forwarded: hold 0.039 ns at the port, 0.064 ns needed, 1 buffers more

Result
------

Flat figures on the extracted layout (run ``clock-1``, the flow at commit
dfa453b in a separate build):

===============================  =========  =========
Figure                           before     after
===============================  =========  =========
Insertion, ss (ns)               5.847      4.201
Flat skew, ss (ns)               0.431      0.387
Insertion, ff (ns)               2.177      1.507
Flat skew, ff (ns)               0.220      0.173
Padding cells at the top         2,034      915
Flat setup, func ss (ns)         1.529      1.711
Flat hold, func ff (ns)          0.021      0.067
Flat hold, shift ff (ns)         -0.039     0.066
===============================  =========  =========

The insertion meets the 4.5 ns target and the skew the 0.4 ns target. The
router reports one spacing marker on met2 at the pin of ``u_chain2``'s
``overflow`` output, as it did before; it is a marker against the partition's
abstract, and the DRC run on the merged GDS is the check. Not tried: a
non-default rule on the trunk. The trunk's wire costs little against its
cells, and the estimates that judge the tree stage do not see such a rule.
