Top clock skew after routing
============================

The top's clock tree is balanced by delay cells before routing. After the first
routes, its flat skew across the core domain (top registers, SRAM clock pins and the
partitions' registers) read 0.29 ns at ss on the placement's estimates, but 0.62 ns
on the extracted wires of the routed layout. The limit is 0.7 ns and the target
0.4 ns.

Cause
-----

The balance measured each branch on estimated wires, first from the placement and
then from a trial global route. Neither tracks the extracted clock evenly across the
die. The input registers of sector 0 in the south strip, fed 520 um down from the
band, came out 0.5 ns earlier when extracted than on the global route's estimate,
while the drain FIFOs' gated branches in the band moved by only 0.14 ns:

::

    before  u_sector0.u_input.word_data[45]$_DFF_P_/CLK   5.357   (global route)
    before  u_sector2.u_fifo.g_entry[6].stored[38]$_DFF_P_/CLK  5.589
    final   u_sector0.u_input.word_data[45]$_DFF_P_/CLK   4.848   (extracted)
    final   u_sector2.u_fifo.g_entry[6].stored[38]$_DFF_P_/CLK  5.465
    flat skew 0.617 ns, insertion 5.465 ns

Timing repair was ruled out: with the whole tree under ``dont_touch`` the skew stayed
the same.

Fix
---

The route stage now extracts the detailed wires at ss, and lists every buffer at the
end of the tree that arrives more than 0.08 ns before the latest one, with the count
of clkbuf_4 that it needs at about 0.2 ns each. Extraction drops the router's patches,
so a second session (``flow/gdr_top/trim.tcl``) applies the list to the database saved
before extraction, legalizes the new cells alone and routes their nets again. The
partitions' pin buffers are in the list with their own insertion added, and the
forwarded clock's port buffer is kept one step behind the latest end.

::

    route: tree ends from 5.010 to 5.547 ns at ss_100C_1v60
    trim: 1464 buffers in front of 1006 tree ends

Result
------

==========================  ===========  ===========
Figure                      before       after
==========================  ===========  ===========
Flat skew, ss (ns)          0.617        0.344
Flat skew, tt (ns)          not run      0.194
Flat skew, ff (ns)          0.177        0.153
Insertion, ss (ns)          5.465        5.716
Top registers, ss (ns)      4.85-5.47    5.45-5.72
==========================  ===========  ===========

The skew now meets its target at every corner, for 0.25 ns more insertion at ss, which
stays under the 6.0 ns limit. The trim adds about 1,460 clkbuf_4, and the balance
before routing about 1,000 more delay cells: together 18,400 um2, or 8% of the
standard-cell area. Padding every end to the latest one is simple but costly, and a
target below the few latest ends would need fewer. The figures come from the flow's
own report at each corner (``flow/gdr_top/clock_report.tcl``), not from sign-off,
whose clock check counts the top's registers only.
