Partition port wires and the antenna check
==========================================

The first timing and layout sign-off of the routed partition (run
``chain-layout-1``) passed timing, routing, placement and the grid, but failed the
antenna check on one net. The power and IR checks did not run.

Cause
-----

The placer draws each port buffer toward its loads. ``threshold[0]`` feeds the
threshold register, whose loads spread over the whole chain, so its buffer
(``input71``) stood 465 um from its pin. Hold repair had also turned it into a delay
cell with a small gate. The port net climbed to met4 for the run north, and its met4
side area broke the ratio at the buffer's gate even with the router's diode:

::

    fail nets: 1 nets break an antenna rule: threshold[0] on met4 at input71/A
    (ratio 4432.89, at most 2773.88)

The router's own check passed the same net, so the miss was seen only at sign-off.
78 port buffers stood over 40 um from their pins. Besides the antenna risk, such a
wire is part of the boundary path that the port budget gives to the top.

The power and IR checks stopped because the testbench instantiates the top, whose event
buffers are SRAM macros, and the partition's sign-off configuration did not list the
macro:

::

    error run: the bench does not build: %Error-MODMISSING: rtl/gdr_event_ram.sv:17:3:
    Cannot find file containing module: 'sky130_sram_1kbyte_1rw1r_32x256_8'

Fix
---

The clock tree stage now moves every buffer that sits alone on a port net to the first
row under its pin, before the tree is built, and legalizes. No port buffer is then
over 40 um from its pin (the clock's root buffer aside). The SRAM is listed under
``[[macro]]`` in the partition's sign-off configuration, so that the testbench builds.

Result
------

Run ``chain-layout-2`` passed every timing and layout check.

=========================  ==============  ==============
Figure                     chain-layout-1  chain-layout-2
=========================  ==============  ==============
Antenna                    1 net fails     pass
Setup slack, ss (ns)       4.025           4.040
Hold slack, ff (ns)        0.085           0.083
Clock latency, ss (ns)     2.548           2.518
Clock skew (ns)            0.122           0.141
Cell area (um2)            208,173         208,236
Wire length (um)           511,925         494,847
Router violations          0               0
Power (mW)                 not run         6.34
IR drop                    not run         0.01%
=========================  ==============  ==============

The function checks (bench, coverage, mutants, gate-level simulation) were left out of
both runs, because the testbench belongs to the top and is still being brought up.
Density was not checked.
