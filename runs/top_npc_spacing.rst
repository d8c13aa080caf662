Top npc spacing between o21ai_0 and and2_0
==========================================

The first run of the decks on the top (``top-decks-1``) passed LVS and failed DRC on
one marker of rule npc.2, in the band between two standard cells.

Cause
-----

::

    fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if
    less than : 0.27um' at (1071.42, 640.76) in gdr_top

At that point an ``o21ai_0`` (``_06648_``, mirrored about y) abuts an ``and2_0``
(``_06496_``) at x = 1071.34 um. Their nitride poly cut shapes come closer than
0.27 um across the common edge. The flow already kept a site free beside every
``conb_1``, which breaks the same rule beside ``o21ai_0`` and ``and3_1``, but not
beside ``o21ai_0`` itself. The router's checker and sign-off's routing check do not
read npc, so only the deck shows it.

Fix
---

``npc_padded_cells`` in ``flow/gdr_top/setup.tcl`` lists ``conb_1`` and ``o21ai_0``,
and every legalization of the top (placement, clock tree, routing, clock trim and
ECO) keeps a site free on each side of them. Padding the ``o21ai_0`` on both sides
keeps it off every neighbour, not only ``and2_0``.

Result
------

=====================  ==============  ==============
Figure                 top-decks-1     top-decks-2
=====================  ==============  ==============
DRC markers            1 (npc.2)       0
LVS                    pass            pass
=====================  ==============  ==============

Setup slack at ss moved from +1.739 ns (``top-layout-7``) to +1.686 ns
(``top-layout-11``), with the slew repair of the test controls made in between.
Density was not checked in either run.
