First whole sign-off runs of both levels
========================================

The first whole runs followed the budget revision (``make signoff
SIGNOFF_FLAGS=--record``). Layout, timing, decks, logic, bench, coverage and
mutants passed at the partition, but three faults stopped the sign-off, each
found by a check that the earlier ``--only`` runs had not run.

Gate-level simulation of the partition (``chain-whole-1``)
-------------------------------------------------------------

::

    fail synth/test=random,seed=1: fails from seed2, seed3, ones:
      %Error: gdr_replay.sv:255: Assertion failed in gdr_tb.dut.u_sector2.u_replay: tag queue underflow

The partition's gate-level runs simulate the rest of the top as RTL from
random start states. The sector path's bound assertions were judged as soon
as ``rst_n`` read high, which a random synchronizer state gives before any
reset has acted. A simulation-only flag, set at the first clock edge with the
reset asserted, now arms them (commit 26384a1). Synthesis does not see it.

The next run (``chain-whole-2``) failed from two of the four start states
with ``read of 00: 00000006, expected 00000003``: the register reset was
missed at power-up. The bench dropped ``s_axi_aresetn`` within time 0, and
from those start states the pending flag's process was not yet waiting for
the edge. The bench now drops both resets 1 ps after time 0, before the first
clock edge (commit de09cc8). The design's flag is set by the
level of the reset input in silicon, so the RTL did not change.

Scan order at the top (``top-whole-1``)
---------------------------------------

::

    fail macros: 8 of 756 macro inputs differ from the synthesised netlist:
      u_chain3/scan_in[0], u_chain3/scan_in[1], u_chain2/scan_in[0], ...

The top's scan segments ran from the scan input ports to the partitions'
scan inputs, so in the layout those pins were driven by top flops and in the
RTL by the ports. The equivalence and RTL checks compare the partitions'
inputs, and ``[[inserted]]`` excuses only ports. The segments now follow the
partitions, from their scan outputs to the scan output ports (review row
A2). The next run (``top-whole-2``) then failed the structure check on two
drivers of each ``scan_out`` port: the partition's net kept the port's name,
and the written netlist joined the two again. The scan step renames it.

============================  ===============  ===============
Check                         First run        After the fixes
============================  ===============  ===============
gdr_chain gatesim             fail (20 runs)   see ``chain-whole-3``
gdr_top equiv, rtl            fail (8 pins)    pass in ``top-whole-2``
gdr_top structure             pass             see ``top-whole-3``
============================  ===============  ===============
