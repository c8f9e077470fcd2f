=============================
Tile clock tree and placement
=============================

The routed tile of 867fc3d missed four limits with one cause, its clock tree: port-register skew 83.2 ps (limit
50), the port registers' insertion and skew at SS (406.8 ps and 128.5 ps against 400 and 100), clock-pin slew
164.9 ps (limit 60) and a drop hot spot at ``delaybuf_10_clk``. This record covers the tree that replaced it, the PE
and column-control fences that went in with it, and the trials that decided both. Every trial ran on one placed tile
with estimated parasitics at SS and the flow's clock wire estimate on M5, two threads each.

The old tree
============

``clock_tree_synthesis`` took the 78 clock gates of the tile as macro sinks and built them a tree of their own,
clustered four at a time within 84 um, and put the 224 ungated registers on a second tree behind a chain of delay
buffers to balance the two::

    [INFO CTS-0011]  Clock net "clk" for macros has 78 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 224 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.

On the extracted tile of 867fc3d (``groups`` of each gate read at SS) the gates' clock pins arrived between 134
and 265 ps, three to seven buffers deep, and the builder offset that by the depth of each gate's own tree. The ungated
registers came 7 to 11 buffers deep, 280.8 to 384.7 ps, behind 30 delay buffers and 319 dummy loads. The fill and
drain gates each served 256 or more registers along the whole south edge, three levels deep with leaves up to 40 um
across. Two of the delay buffers, a leaf buffer and a trunk buffer of the ungated tree stood within 3 um of each other at
x = 77.9 um, y = 109.1 to 112.3 um, beside bank column 1 and among the packed cells of a PE (window column 1, filter
row 2) that placement had pulled up into the channel. That spot alone read 7.24 mV on VSS, while the rest of the tile
read at most 2.95 mV (0.42%).

The path of the setup miss showed the same tree. Its launching register was on an ungated leaf whose last stage took
113 ps, 409.5 ps in all, while the weight bank's clock came from the macro branch at 268.6 ps.

Trials of the builder's settings
================================

Each row is the builder alone on the old placement (the last two on the fenced one), before repair, at SS.

===========================================================  ==========  ==========  ==========  ======================
Settings                                                     Registers,  Skew, ps    Port regs,  Clock cells
                                                             ps                      skew, ps
===========================================================  ==========  ==========  ==========  ======================
Stock clustering 20 in 40 um (the old flow)                  271 - 350   79          64          597 + 27 delay + 319
No insertion delay, no dummy loads                           180 - 359   179         179         585
Gate clusters of 6 in 30 um, no dummy loads                  269 - 342   73          41          596 + 20 delay
Gate clusters of 6 in 30 um, leaves of 20 in 25 um           240 - 365   125         97          602 + 24 delay
Gate clusters of 4 in 20 um, leaves of 20 in 25 um           242 - 349   107         95          611 + 28 delay
Stock, fenced placement                                      253 - 370   117         66          603 + 25 delay + 323
Own tree (below), fenced placement, after the stage's repair 207 - 247   40          30          477 and 204 gates
===========================================================  ==========  ==========  ==========  ======================

No setting held both the gates' depth and the leaves' size: smaller leaves moved whole groups by 80 ps, since the
builder then chose other depths for the gates.

The new tree
============

``flow/tcl/clock_tree.tcl`` builds the tree from its sinks, at one depth for every register:

- Each gate's registers, and the ungated registers, are halved along the longer side until a group has at most 48
  registers within 25 um (groups under 16 are not split further). Each group gets its own gate, a clone of the
  original with the same enable and test enable, placed at the group's centre; ungated groups get a ``BUFx12``.
- Each group's registers are halved again into leaves of at most 16 within 12 um, each with a ``BUFx12`` at its
  centre, so no leaf crosses a macro channel. A gate is sized by its leaf count (``ICGx1`` for one leaf up to
  ``ICGx5``), so that every gate drives about the same load.
- The gates and ungated roots of each macro column are halved into branches of at most 10 within 40 um, each with a
  ``BUFx24``, under one ``BUFx24`` for the column, under a root ``BUFx24`` 3 um inside the core above the clock pin.
- The macro branch keeps its root and column buffers and takes the trunk net whose arrival brings the banks nearest
  the registers' mean (the root net, 227.5 ps against 223.5 ps).
- Every cell of the tree is then fixed, so that the repairs' legalization moves other cells around it.

There are no delay buffers and no dummy loads. In the flow's run the tree has 219 groups (129 gate clones, 12
ungated), 429 leaves and 32 branches.

Fences
======

Placement had spread the PEs over the tile: the four PEs of window column 1 covered x = 28 to 148 um and reached up
into the bank channels to y = 114 um, so the terms from that column's lanes ran up to 70 um (0.668 ns of slew on 98
pins). ``flow/cta_tile/fences.tcl`` fences each PE under its window's activation bank, in band r of the south band
for filter row r, 36.35 x 13.30 um each, leaving a 6 um strip along the south edge for the port registers and 1 um
between fences. Each column's nine step registers in ``u_ctrl`` get a 4.32 x 2.16 um fence beside the top of its
activation bank's pins. Before, the read-enable logic of bank column 3 (``u_ctrl/_2584_``) stood at x = 56 um, 78 um
from its bank's pins, behind three wire buffers. ``join_fences`` puts a cell that repair or the tree adds into the fence of its loads
before each legalization.

With the fences, global placement needed 0.71 density in each PE fence (GPL-0302). Placement ended at +34.8 ps, the
tree stage at +12.8 ps and hold +6.3 ps, and the first global route had no overflow (31.5% of the layers' capacity
against 29.1% before).
