Final whole sign-off runs
=========================

After the first whole runs (see *First whole sign-off runs of both levels*),
three more faults were found and fixed before both levels passed.

Port skew of the scan lockup latch (``top-timing-lockup``)
------------------------------------------------------------

::

    fail port_skew/func/ss_100C_1v60/reg_clk: 0.82338 ns (at most 0.79998),
      scan_lockup_0/GATE_N at 4.403, mean 5.226; 1 of 54 port registers over

With the scan segments behind the partitions, chain 0 ended on its lockup
latch, which then drove ``scan_out[0]`` and counted as a port register. The
register-clock run and its latch now start chain 0's segment, and the chain
ends on a core flop (commit 403929e).

Registers behind closed clock gates (``chain-whole-3``)
---------------------------------------------------------

::

    fail synth/test=axi: fails from seed3: BENCH FAIL cycle 76: EVENT_COUNT 2 reads 2492316155, expected 0 to 0

From one random start state the reset was asserted from time 0, so it gave
no edge, and registers with a reset behind a closed clock gate kept their
start values in the two-state gate-level runs. The register file's gates
(189e108), and then the counters', the merger's and the read data's
(00feb22), now also open while their reset is asserted. In silicon the
asynchronous reset acts by level either way.

Result
------

==================  ==================  ==================
Level               Before              Commit 00feb22
==================  ==================  ==================
gdr_chain           gatesim fails       SIGNOFF PASS (27)
gdr_top             clocks fails        SIGNOFF PASS (30)
own checks          not run             flat timing fails shift hold by 0.039 ns
                                        on reg_clk_out; the rest pass
==================  ==================  ==================

The flat shift hold miss is open in ``signoff/pending``. DRC density was not
checked.
