Top register reset bound and forwarded clock
============================================

The first full timing and layout sign-off of the routed top (run ``top-layout-2``)
failed setup, hold and the slew limit. All three failures sat on the register clock's
side of the design: the register reset, the forwarded clock ``reg_clk_out`` and the
AXI ports.

Cause
-----

**Register reset bound.** ``s_axi_aresetn`` keeps the AXI input delay of 12 ns, and
after the tree is built that delay counts from the forwarded clock's reference pin,
4 ns in. Its ``set_max_delay -ignore_clock_latency`` of one register period (26.666
ns) then left 2.7 ns less 4 ns for the gates of the mask:

::

    fail output_setup/func/ss_100C_1v60: -2.312 ns (at least 0), s_axi_aresetn to
    s_axi_awready; 5 of 123 endpoints miss, by 11.38 ns in all

The mask itself takes 0.96 ns.

**Forwarded clock.** In shift, ``reg_clk_out`` is timed as data against the mean
register arrival, and the port buffer hung from the register clock gate 1.4 ns ahead
of the registers. In func, the AXI inputs are launched by that early clock. Hold
repair saw neither: the flow loaded only the functional mode, and in a session with
several corners loaded a generated clock's latency mixes them, which most likely hid
the functional misses:

::

    fail output_hold/shift/ss_100C_1v60: -1.4461 ns (at least 0), clk to reg_clk_out
    fail hold/func/ff_n40C_1v95: -0.041094 ns (at least 0), s_axi_araddr[2] to
    u_registers.s_axi_rdata[28]$_DFF_PP0_/D; 12 of 9393 endpoints miss

**Scan enable slew.** ``scan_en`` is under case analysis in both modes, and
``repair_design`` passes such nets over unless told otherwise:

::

    fail slew/func/ss_100C_1v60: 18 pins over; worst u_merger.out_data[16]$_DFF_PP0_/SCE
    0.9241 ns (at most 0.75)

Fix
---

- The reset's bound is now its input budget plus one register period (38.666 ns), so
  that the mask reaches the master within one AXI cycle of the reset reaching the pin.
- The port buffer of ``reg_clk_out`` joins the branches behind the register clock
  gate that are balanced against each other. After the tree, the clock stage adds
  clkbuf_4 in front of it until the port meets hold in shift with the 0.12 ns margin
  (six in the current layout), and the hold repair that follows pads the AXI outputs
  timed against it.
- The shift constraints are read as a second mode beside the functional one, at the
  slow and fast corners, so that hold repair covers the shift paths too.
- Every ``repair_design`` of the top runs with ``-case_ports``.

Result
------

==============================  ==============  ==============  ==============
Figure                          top-layout-2    top-layout-3    top-layout-4
==============================  ==============  ==============  ==============
Setup slack (ns)                -2.312          +1.020          +0.053
Hold slack (ns)                 -1.446          -0.157          -0.008
Worst slew (ns, limit 0.75)     0.924           0.902           0.752
==============================  ==============  ==============  ==============

Run ``top-layout-3`` had the new bound, the port buffer in the balance with one
buffer in front of it, and ``-case_ports``. Its hold misses were the AXI inputs into
the register flops in shift, which ``top-layout-4`` cleared with the shift mode in
repair and the port buffer delayed until the shift check passed. The slew fell slowly
(``-case_ports`` alone did not clear it) and passed from ``top-layout-5`` on. The
last hold end, within 0.01 ns, was left to the ECO round on sign-off's parasitics. The bench's reset
test was not rerun for the new bound, which changes no logic.
