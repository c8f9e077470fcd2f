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
Own tree (below), fenced, after the stage's repair           204 - 262   58          58          958, 236 of them gates
===========================================================  ==========  ==========  ==========  ======================

No setting held both the gates' depth and the leaves' size: smaller leaves moved whole groups by 80 ps, since the
builder then chose other depths for the gates.

The new tree
============

``flow/tcl/clock_tree.tcl`` builds the tree from its sinks, at one depth for every register:

- Each gate's registers, and the ungated registers, are halved along the longer side until a group has at most 48
  registers, lies across no bank, and from 16 registers on spans at most 25 um. Each group gets its own gate, a clone
  of the original with the same enable and test enable, placed at the group's centre; ungated groups get a
  ``BUFx12``.
- Each group's registers are halved again into leaves of at most 16 within 12 um, each with a ``BUFx12`` at its
  centre, so no leaf crosses a macro channel. A gate is sized by its leaf count (``ICGx1`` for one leaf up to
  ``ICGx5``), so that every gate drives about the same load.
- The gates and ungated roots of each macro column are halved into branches of at most 12 within 40 um, each with a
  ``BUFx24``, under one ``BUFx24`` for the column, under a root ``BUFx24`` 3 um inside the core above the clock pin.
- The macro branch keeps its root and column buffers and takes the trunk net whose arrival brings the banks nearest
  the registers' mean (the root net, 230.5 ps against 229.1 ps).
- Every cell of the tree is then fixed, so that the repairs' legalization moves other cells around it.

There are no delay buffers and no dummy loads. In the flow's run the tree has 236 groups (139 gate clones, 19
ungated), 683 leaves and 29 branches, 958 cells in all.

Two first versions were stopped in the flow's run at global route. In the first, groups and leaves under 16
registers were never split by their span, and a leaf of eight ``fill_word`` registers reached from x = 18 to 41 um
across bank column 0: at global route its registers were clocked 338 ps at FF against 178 ps on the placement
estimate, and hold read -189.7 ps. In the second, leaves were split but small groups were not, and a gate clone of
``u_fill_gate`` still drove leaves on both sides of the same bank (``fill_word[57]`` 129 ps behind the mean). A third
limited every group to 18 um, which gave 333 groups and 47 branches, overloaded the column buffers (102 ps on one)
and needed 3,657 hold buffers at the tree stage; it was not routed. The rule that a group may not lie across a bank
replaced the width limit.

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

Routed results
==============

Each run below went from the tree to the tile's GDS and abstract with ``make abstract-final`` (10 threads), and was
judged by ``signoff run signoff/cta_tile.toml -j 4``. Run 1 is the flow of 82a22f4. Run 2 adds three changes that
run 1's report called for, all from the tree stage on the same placement:

- The macro branch's root stood at x = 77.7 um, right beside the halo of bank column 1, where run 1's drop peaked
  (6.56 mV on VSS at ``clkbuf_macro_05376``). The rows there start at the halo's edge (77.78 um), and the nearest M5
  strap with a via stack to them is 4.6 um further east (82.38 um), so those rails are fed from one side. The old
  hot spot, ``delaybuf_10_clk`` at the same x, had the same cause. The root now stands in the middle of the nearest
  channel (86.07 um).
- Repair at global route splits every wire over 100 um: a drain net from a PE of window column 3 to its slice
  (``net2119``) was estimated at 98 um and routed at 157 um, which left 0.46 ns of slew at a wire buffer.
- The ECO splits wires over 120 um too. Only the nets that it changes are routed again.

Sign-off on the extracted tile, SS for setup and slew, the worst corner for hold (``signoff run
signoff/cta_tile.toml -j 4``; run 2 with ``--record`` once the rows that no longer failed were removed):

=============================  =======================  =======================  =======================
Item                           ECO of 867fc3d           Run 1                    Run 2
=============================  =======================  =======================  =======================
Setup, SS                      -13.6 ps, 4 endpoints    -32.8 ps, 8 endpoints    +8.8 ps
Hold, worst corner             +4.6 ps                  +0.9 ps                  +5.8 ps
Max slew, SS                   0.668 ns, 98 pins        0.460 ns, 123 pins       0.447 ns, 95 pins
Port-register skew, SS         83.2 ps                  44.7 ps                  44.5 ps
Clock-pin slew, TT             164.9 ps                 23.7 ps                  23.7 ps
Clock skew, all registers      124.9 ps                 70.5 ps                  71.2 ps
Mean clock arrival, SS         298.9 ps                 237.1 ps                 244.4 ps
Drop VDD / VSS                 0.80% / 1.03% (1)        0.69% / 0.94%            0.40% / 0.44%
Power (clock)                  54.3 mW (3.70)           54.8 mW (4.11)           54.9 mW (4.11)
Cells, cell area               52,651, 7,094 um2        51,386, 7,037 um2        51,830, 7,112 um2
Signal wire                    346,524 um               378,256 um               380,474 um
Verdict                        OPEN, 24 passed          FAIL (stale rows)        OPEN, 27 passed
=============================  =======================  =======================  =======================

(1) fed over all M5 straps; runs 1 and 2 are fed at the top's M6 crossings only.

The port registers' own targets (``make check-targets-final-cta_tile`` on run 2) pass: insertion 235.3 to 309.7
ps and skew 74.4 ps at SS (limits 400 and 100), 154.3 to 205.4 ps and 51.1 ps at FF; before, 406.8 ps and 128.5 ps.
The longest term net from a lane into a PE fell from 157.9 um (``term_shift[130]``, 9 pins) to 114.6 um.

Run 2's routed database, extracted, read -2.0 ps before the ECO (run 1: -94.8 ps); the ECO repaired it to +10.3 ps
on its estimate, and its detailed route stopped once on DRT-1231 (``shifted_sum[14]/SI`` of a PE) and finished on
the retry with that pin's net unrouted, the first run of that retry. The whole backend took 54 minutes from the tree
to the abstract.

What stays open
===============

Slew: the 95 pins are inputs of wire buffers along long nets into the fenced array (a PE's register to another
window's PEs or to the drain slices, routed 150 to 180 um). ``join_fences`` had moved every such buffer into the
fence of its loads, up to 130 um from where repair put it, so the first part of each wire stayed unbuffered (for
``net697``, a chain of eight buffers within 7 um of each other at x = 114 to 120 um, driven from x = 6 um). It now
joins a cell to a fence only if repair placed it inside. A third run with that change went through the flow to the
abstract (``build/tile_v3_backend``): the flow's final report read setup +17.6 ps, hold +6.0 ps and a worst slew of
0.341 ns on 10 lines, against 0.447 ns in run 2. It has not been judged by sign-off.
