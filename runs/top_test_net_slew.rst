Top slew on the test controls' trees
====================================

Runs ``top-layout-8`` and ``top-layout-9`` failed the slew limit on up to 147 pins,
all on the trees of ``test_mode`` and ``scan_en``. Earlier runs had shown the same
nets a little over the limit, at the merger's and the input registers' scan enables,
which the ECO round had been left to mend.

Cause
-----

Both test controls are under case analysis in every mode, ``0`` in func and ``1`` in
shift. The placement's estimate gives a constant net no wire at all, and the repair
passes it over, even with ``repair_design -case_ports``. One inverter of the
``test_mode`` tree drove 835 um of wire to the west end of the band, and the
estimate read it as a bare pin load:

::

    Net net860
     Wire capacitance: 0.00
    Driver pins
     rebuffer860/Y output (sky130_fd_sc_hd__inv_1) (1064, 619)
    Load pins
     rebuffer8055/A input (sky130_fd_sc_hd__buf_2) 0.00-0.00 (228, 581)

    fail slew/func/ss_100C_1v60: 147 pins over; worst rebuffer8055/A 1.631 ns
    (at most 0.75)

Sign-off's timing reads extracted wires, on which a constant net switches like any
other.

Fix
---

``repair_limits`` in ``flow/gdr_top/setup.tcl`` lifts the case analysis on the two
test ports in every loaded mode, estimates the wires again, repairs the limits and
sets the case analysis back. The clock tree stage runs it before setup repair and
again after hold repair on the legal places, and the ECO round runs it on sign-off's
parasitics. With the case analysis lifted, the estimate of ``net860`` read 0.17 pF of
wire, and the repair found 39 slew and 6 load misses that it had not seen.

Result
------

=========================  ==============  ==============  ==============
Figure                     top-layout-8    top-layout-9    top-layout-10
=========================  ==============  ==============  ==============
Pins over the slew limit   123             147             0
Worst slew, ss (ns)        1.640           1.631           under 0.75
=========================  ==============  ==============  ==============

The electrical check passed in ``top-layout-10`` and again after the ECO round in
``top-layout-11``. Run ``top-layout-9`` also carried a changed bound on the register reset in shift
(its port budget plus one shift period), so its setup slack is not comparable with
``top-layout-8``'s.
