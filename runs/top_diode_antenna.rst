Top antenna ratios at the SRAM pins
===================================

Runs ``top-layout-4`` and ``top-layout-5`` failed the antenna check on one net each,
both into an SRAM address pin, while the router's own check of the same layout found
no violation.

Cause
-----

The SRAM's pins have no antenna values in the kit's LEF, so the flow reads a copy
with a gate area of 0.06 um2 on every input pin. The repair put a diode on the net,
and the kit's LEF gives ``sky130_fd_sc_hd__diode_2`` a gate area of 0.4347 um2 besides
its diffusion area. The router's check therefore divided the wire area by
0.06 + 0.4347 um2 of gate. Sign-off reads the cells from the open flow's merged LEF, in
which the diode has diffusion only, and divides by 0.06 um2, which is 8.24 times less:

::

    fail nets: 1 nets break an antenna rule: net8546 on met4 at
    u_sector2.u_ram.u_high/addr0[5] (ratio 5248.00, at most 3130.28)

    flow's check of the same net: met4 partial area ratio 636.51, required 3130.28

In ``top-layout-4`` the net into ``u_sector0.u_ram.u_high/addr0[6]`` failed by 1%
(3521.33 against 3486.68) for the same reason.

Fix
---

The top's floorplan now reads a run-time copy of the cells' LEF without the diode's
gate area (``cell_lefs_with_plain_diodes`` in ``flow/lib/setup.tcl``), so that the
router judges a diode as sign-off does. The antenna rounds after detailed routing now
repair at least once, since the repair keeps a 30% margin that the check does not.
The partition still reads the kit's LEF: its nets end at standard-cell gates, where
the diode's extra gate area matters far less, and its sign-off passes.

Result
------

=============================  ==============  ==============  ==============
Figure                         top-layout-4    top-layout-5    top-layout-6
=============================  ==============  ==============  ==============
Antenna check                  1 net fails     1 net fails     pass
Worst SRAM pin ratio, met4     3521 of 3487    5248 of 3130    within limits
=============================  ==============  ==============  ==============

In ``top-layout-6`` the route stage's repair added 7 diodes on the global routes and
18 jumpers in its rounds after detailed routing. The check still rests on the gate
area of 0.06 um2 assumed for the SRAM's pins, since the kit states none.
