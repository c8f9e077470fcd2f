==========================
Tile ECO rounds, run 4
==========================

Tile run 3 (6c5388f) ended with setup -36.2 ps, slew 0.384 ns on 25 pins and port skew 56.3 ps at sign-off. The
first two sat on one net, ``net3398``, a ``row_weights`` bit that a placement buffer (``place3405``, ``BUFx5``) at
x = 43 um drove to 15 PE pins at x = 104 to 128 um, in window columns 2 and 3 of filter row 1. Routed, it read
+13.6 ps. The ECO's repair changed a cell on it, routed it again at 32.4 fF instead of 24.2 fF, and wrote the
database without timing it again, so the miss showed first at sign-off.

All runs below started from the same placed tile (``make place`` from an empty build folder) and ran with 10
threads. Slack is the flow's, at SS for setup, on each stage's own extraction.

Second round
============

The ECO stage now runs two rounds. Each extracts its input in a session of its own and repairs on that extraction,
so the second round times the first round's routing. A round that changes nothing keeps the routing it read.

Run 4a, the two rounds alone on the tree of run 3::

    ECO round 1, before:   worst slack max 13.6     tns max 0.0
    ECO round 2, before:   worst slack max -36.2    tns max -177.4   (the routing of round 1, as run 3's sign-off)
    final:                 worst slack max 0.4      worst slack min 5.2

Setup came back, but 15 pins of ``net3398`` kept 383.9 ps of slew against the limit of 320 ps. Round 2 counted 17
slew misses and buffered 16 nets, not this one: repair judges a net by its placement estimate, which sees about
half of the routed wire here, so it found nothing to do.

Long wires
==========

After ``repair_design``, each net that it left alone and whose extracted slew still exceeds 256 ps (20% under the
limit) now takes a buffer (``BUFx6f``) halfway from its driver to its far loads, those beyond half the longest
distance. Run 4, with this step in both rounds::

    ECO round 1: eco: net2635, 259.0 ps at 76 um, gives 21 of 32 loads a buffer
                 eco: net2644, 268.3 ps at 73 um, gives 20 of 32 loads a buffer
                 eco: net849, 258.4 ps at 67 um, gives 24 of 29 loads a buffer
                 ... 10 nets in all; 123 cells added, 1816 nets to route again, one DRT-1231 retry
    ECO round 2, before:   worst slack max 22.1     worst slack min 6.1     tns max 0.0
                 eco: 21 cells added, 319 nets to route again (no long wire left)
    final:                 worst slack max -23.4    worst slack min 7.4     tns max -76.1, no slew miss

=====================================  ===========  ===========  ===========  =====================
Run                                    WNS, ps      TNS, ps      Hold, ps     Slew, SS
=====================================  ===========  ===========  ===========  =====================
Run 3, sign-off (one round)            -36.2        -177.4       +0.8         0.384 ns, 25 pins
Run 4a, final (two rounds)             +0.4         0            +5.2         0.384 ns, 15 pins
Run 4, final (two rounds, long wires)  -23.4        -76.1        +7.4         met
=====================================  ===========  ===========  ===========  =====================

Run 4's miss is on another ``row_weights`` broadcast: ``row_weights[100]``, a scan flop (``SDFHx1``) whose output
carries 15.7 fF (210.5 ps of slew) into an ``INVx2`` that drives 36.3 fF to 10 PE pins in window columns 2 and 3,
224.9 ps of slew and 140.9 ps in the first PE gate. Round 2 read the path with margin and changed its net, and the
new route, timed only by the final report, came out longer. Each round leaves the nets that it routes untimed, so a
third round would move the question rather than close it. The cause lies before the ECO: the filter row's weight
registers sit in their bank column and drive PEs in all four window columns, and repair at placement and global
route buffers those nets on estimates that routing across the fenced array exceeds by up to 60%. A buffer tree per
window column for each ``row_weights`` bit, placed by the fences, is the next change.

Sign-off
========

``signoff run signoff/cta_tile.toml --out build/signoff/cta_tile -j 4 --record`` on run 4 (d898d34) ended FAIL only
because the slew row of signoff/pending no longer matched a miss. With that row removed and the setup and port skew
rows given run 4's figures, the same run (``-j 3``, 24 minutes) gave::

    OPEN  slack    fail setup/func/SS: -0.02344 ns, row_weights[100]$_DFF_P_/QN to
                   window_column[2].filter_row[1].u_pe/first_level[2].sum[15]$_DFF_P_/D; 6 of 10459 endpoints miss
    OPEN  clocks   fail port_skew/func/SS/clk: 0.052048 ns (at most 0.05), fill_word[127]$_DFF_P_/CLK at 0.2954,
                   mean 0.2433; 1 of 695 port registers over
    SIGNOFF OPEN cta_tile (not signed off): 26 passed; open: slack, clocks

=====================  ======================  ======================
Item                   Run 3 (6c5388f)         Run 4 (d898d34)
=====================  ======================  ======================
Setup, SS              -36.2 ps, 7 endpoints   -23.4 ps, 6 endpoints
Hold, worst corner     +0.8 ps                 +7.4 ps (FF)
Slew, SS               0.384 ns, 25 pins       met
Port skew, SS          56.3 ps, 4 registers    52.0 ps, 1 register
Clock-pin slew, TT     passed                  24.5 ps (at most 60)
Drop, VDD / VSS        passed                  0.41% / 0.44% (at most 0.8%)
Power                  54.88 mW                54.87 mW
=====================  ======================  ======================

Gate sizing by net length (not kept)
====================================

Port skew (56.3 ps in run 3, limit 50 ps) is set by ``fill_word[127]``, whose gate clone
``u_fill_gate/u_cell_part13`` (``ICGx3``) drives three leaves spread over 78 um, 17.3 fF, so its output slew is
78 ps and the register's clock arrives 34 ps behind the port registers' mean on the routed extraction. The fill
word's registers spread over the tile, since they feed every bank's write data, and clone groups of fewer than 16
registers may span any width. We sized each gate by its net's half perimeter as well as its leaf count (one step per
16 um, five gates changed). The tree built, but global routing stopped twice on the new tree: once in the
incremental route after hold repair (GRT-0116, where the full route before it had no overflow), and, with a full
route after such a stop, in detailed routing (DRT-0206, a connectivity error on a hold buffer's net). Neither cause
was found in the time, and the change was taken back; run 4 uses the tree of run 3. Port skew stays open.

Not run
=======

- No third ECO round, and no buffer tree per window column for the row-weight broadcast.
- The top was built on the views of run 4a (``build/tile_views_a``), not on run 4's, since run 4 finished after the
  top's synthesis had started.
