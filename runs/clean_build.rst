==========================================
make signoff from an empty build folder
==========================================

The first whole run of ``make -j4 signoff SIGNOFF_RECORD=--record`` from a clean clone with an empty build folder,
at 4c5702a (the top's ECO stage in the chain), started at 01:39, with ``make handoff`` queued behind it. The clone
had no locked limits beside it, so its sign-off runs read ``lock`` as N/A; the tile's release run below was given
them and compared them. This record covers the run up to the top's ECO stage, which was still in detailed routing
when it was written (06:15).

Parts
=====

=======================  =======  ==========  ==================================================================
Part                     Result   Time        Note
=======================  =======  ==========  ==================================================================
xcheck                   PASS     11 s
build-cta_tile           PASS     54 min      synthesis to the routed abstract, the flow's final TNS -76.1 ps
scan-shift-cta_tile      PASS     29 s        8 chains of 64 bits
targets-cta_tile         PASS     77 s        port registers 236.1 to 317.0 ps at SS (skew 80.9 ps), FF 57.6 ps
signoff-cta_tile         FAIL     15 min      SIGNOFF OPEN, 25 groups pass, open on slack and clocks
build-cta                running              ECO stage in detailed routing at 06:15
=======================  =======  ==========  ==================================================================

Tile
====

The tile's stages reproduced run 4 (``runs/cta_tile_eco.rst``) to the figure: the same RTL, flow and thread counts
gave the same final database, and the sign-off run wrote the same 13 figures to ``runs/signoff.csv``. Its open items
are the two rows of ``signoff/pending``::

    OPEN  slack   setup/func/SS: -0.02344 ns, row_weights[100]$_DFF_P_/QN to
                  window_column[2].filter_row[1].u_pe/first_level[2].sum[15]$_DFF_P_/D; 6 of 10459 endpoints miss
    OPEN  clocks  port_skew/func/SS/clk: 0.052048 ns (at most 0.05), fill_word[127]$_DFF_P_/CLK at 0.2954,
                  mean 0.2433; 1 of 695 port registers over
    SIGNOFF OPEN cta_tile (not signed off): 25 passed; open: slack, clocks

``signoff run signoff/cta_tile.toml --release`` on the same build, with the locked limits beside the clone, passed
``lock`` and ``record`` (15 of 15 figures within 2% of the record) and ended SIGNOFF FAIL with 27 groups passing,
since a release allows no open item. Hold +7.4 ps, clock-pin slew 24.5 ps, drop 0.41% VDD and 0.44% VSS, power
54.87 mW.

Top
===

The top was built on the tile's abstract from the same run (tile run 4's views, where the third build had used
those of run 4a), with the tree of 4c5702a.

=======================================  ==========  ==========  ==========
Stage                                    WNS, ps     TNS, ps     Hold, ps
=======================================  ==========  ==========  ==========
Tree stage, after repair (estimate)      -4.7                    +8.6
Global route, after repair (estimate)    -67.1       -551.1      -8.6
Routed, extracted (ECO before repair)    -51.3       -903.7      -17.9
ECO after repair (estimate)              +10.8       0           +3.0
=======================================  ==========  ==========  ==========

The tree stage put the port registers at -39.1 to +91.4 ps of the register mean at SS (third build -52.9 to +57.1),
and every miss at global route is a ``drain_data`` output behind a late slice pointer, the same class as the third
build's output-setup miss. Detailed routing took 67 minutes with the machine shared and ended clean.

The ECO found 111 nets over 150 um with over 50 um on M2 and M3 and gave them the RC of M6 and M7. Repair inserted 103
buffers on 104 slew misses, 3 buffers and 25 resizes for 101 setup endpoints and 250 hold buffers for 206 hold
endpoints, then routed 713 changed nets again and the 111 long nets on M6 and M7. Its detailed route stopped once on
DRT-1231 after three passes (``u_fill_route/g_column[3].data[450]/D``); that net lost its wires and the route started
again, whose first pass ended with 8,289 violations after 30 minutes. The second attempt stopped the same way in its
third pass, on another pin of the column copies (``u_fill_route/g_column[2].data[169]/SE``, after 8,289 and 2,568
violations), and the third attempt of the four that ``eco_route_attempts`` allows began at 06:08. Each retry frees
one net and starts the detailed route from its first pass, which costs 45 minutes here, and the pins it stops on are
untouched flops in the dense column copies. Destroying the wires of every net on the failing instance, or of all
nets while keeping the guides, are the next things to try. The final stage, the top's sign-off and release runs,
flat timing and the hand-off views had not run when this was written (06:15).

The tree change of 49d5148 (``runs/cta_route.rst``) was made during this run and is not in it.

The third attempt got through without DRT-1231, but its detailed route stayed at 2,491 violations from the fourth
pass to the 64th (740 on M1 and 1,537 on M2, most of them Metal Spacing between the gated clock nets near the gate
clones and VDD or VSS, and some shorts around ``u_tile_6``). ``eco.tcl`` then stopped on the violations left, so
``build-cta`` failed after 4.7 hours, and the top's final stage, sign-off, flat timing and hand-off did not run.


Cause of the 2,491 violations, read by query on the first run's databases before they were lost: ``routed.odb``
held the block's clock layer range at M4 to M7 and ``eco.odb`` at M6 to M7. The ECO sets the clock range to the long
nets' M6 and M7 for their global route, where they run as clock nets, and did not set it back. The detailed router
reads that range from the block and reroutes clock nets in every region it repairs, so it pulled gated clock nets
from their M1 and M2 pins toward M6: ``copy_clk[1]_clone1`` had 0.816 um on M6 after the ECO and none before. The
violations clustered at those nets. 032b436 restores the range of the tree's route (M4 to M7) after the ECO's
global route, and a DRT-1231 retry now frees every signal net on the failing cell rather than the pin's net alone.
The second run below is the first test of both.

Second run, 032b436
===================

``make -j4 signoff SIGNOFF_RECORD=--record`` from a clean clone with an empty build folder at 032b436 (the top's
register bands of 49d5148 and the ECO's clock layer fix below), with the locked limits beside the clone, started at
08:21 on a machine whose build folders from earlier runs were gone. ``make handoff`` is queued behind it.

The tile did not reproduce run 4, although no tile input changed since 4c5702a: on this machine the same commit and
thread counts gave another tile (its ECO rounds buffered other nets, and the port registers lie at 238.4 to 321.3 ps
at SS against 236.1 to 317.0 ps). The tile's part took 110 minutes, with a CI run beside it for the first 30.

=======================  =======  ==========  ==================================================================
Part                     Result   Time        Note
=======================  =======  ==========  ==================================================================
xcheck                   PASS     21 s
build-cta_tile           PASS     110 min     synthesis to the routed abstract
scan-shift-cta_tile      PASS     38 s
targets-cta_tile         PASS     120 s       port registers 238.4 to 321.3 ps at SS (skew 82.8 ps), FF 58.0 ps
signoff-cta_tile         FAIL     24 min      26 groups pass; slack failed on the pending row of run 4's setup
                                              miss, which nothing fails under any more; clocks open on port skew
=======================  =======  ==========  ==================================================================

Tile sign-off figures: setup +9.0 ps at SS, hold +10.0 ps, clock-pin slew 24.5 ps at TT, drop 0.41% VDD and 0.45%
VSS at ``clkbuf_macro_0_column5376``, power 54.88 mW, 7,115.5 um2 of cells. The one miss::

    fail port_skew/func/SS/clk: 0.05581 ns (at most 0.05), fill_word[127]$_DFF_P_/CLK at 0.2998, mean 0.244;
         2 of 695 port registers over

TT (42.1 ps) and FF (34.6 ps) pass. The setup row left ``signoff/pending`` in 5f85d57 and the skew row took the new
figure; with that, ``signoff run signoff/cta_tile.toml --release`` on the same build passed 28 groups, ``lock`` and
``record`` (15 of 15) among them, and ended SIGNOFF FAIL on ``clocks`` alone.

The top's tree stage on these views: the tiles' clock pins lead the top's registers by -4.1 ps at SS and -32.7 ps at
FF after three delay buffers, the port trim added 8 delay buffers and left the port registers within 19.6 ps of the
mean, and repair ended at -22.4 ps setup and +8.5 ps hold (estimates). Global route ended without overflow at -43.3 ps
(TNS -465.2 ps) and hold +0.3 ps, every miss a ``drain_data`` output behind a slice pointer as before (4c5702a:
-67.1 ps, TNS -551.1 ps, hold -8.6 ps).

The top's detailed route began at 11:10. Its first pass ended with 9,772 violations after about 55 minutes, the second
with 1,214, the third with 610, and the route ended clean (0 violations) at 13:58, after 2 hours 48 minutes. The ECO
stage began then on the extracted routed top, so the clock-layer fix of 032b436 was still untested when this record
was written (14:02). The top's final stage, its sign-off, flat timing, the top's targets and ``make handoff`` had not
run either.

Second run, ECO with the routed wires kept
------------------------------------------

The next session found ``/var/cache`` intact, pulled main (c1f67d6, records only) into the clone and ran the same
``make -j4 signoff SIGNOFF_RECORD=--record`` from 14:34. Every tile stage and the top to ``routed.odb`` were kept by
their content hashes. The tile's sign-off ran again and gave the same 13 figures (``runs/signoff.csv`` unchanged),
SIGNOFF OPEN with 27 groups passing and ``clocks`` open on the pending port-skew row. ``signoff run
signoff/cta_tile.toml --release --out build/signoff/release_cta_tile -j 4`` on that build at c1f67d6 passed 28
groups, ``lock`` and ``record`` (15 of 15) among them, and ended SIGNOFF FAIL on ``clocks`` alone (port skew 55.81 ps,
``fill_word[127]``, 2 of 695 port registers over), as in the first session.

The top's ECO stage on the extracted routed top (OpenROAD, 10 threads):

=======================================  ==========  ==========  ==========
Stage                                    WNS, ps     TNS, ps     Hold, ps
=======================================  ==========  ==========  ==========
Routed, extracted (ECO before repair)    -72.2       -1,919.3    -3.9
ECO after repair (estimate)              +13.1       0           +3.0
=======================================  ==========  ==========  ==========

Repair inserted 66 buffers on 68 slew misses; for 32 setup endpoints (the worst the ENA of
``u_drain_collect/g_entry[0].u_entry_gate/u_cell_clone8``, -52.8 ps) it resized 21 cells (18 to another Vt), swapped
pins on 2 and moved one buffer; and 23 hold buffers took 26 hold endpoints from -3.9 ps to +3.0 ps. 90 cells were
added and 3 resized, 189 nets changed, and 112 nets over 150 um with over 50 um on M2 and M3 went to M6 and M7. The
clock layer range was back at M4 to M7 for the detailed route (032b436), which kept the routed wires of every other
net:

=========================  =============================  ================================================
Attempt                    Passes                         End
=========================  =============================  ================================================
1                          first pass to 50%, 2,661       DRT-1231 on ``u_ahb_regs/blocks[3]`` SE
2                          7,998 after the first pass,    DRT-1231 on ``u_fill_route/g_column[1].data[419]``
                           4,078 after the second         SE, 2 minutes into the third pass
3                          first pass to 40%, 6,208       stopped by hand at 17:50
=========================  =============================  ================================================

The routed stage's full route from the same guides had 9,772 violations after its first pass (53 minutes), 1,214
after its second (67 minutes) and ended clean. With the routed wires kept, the ECO's route took as long a pass
(53 minutes), so it rerouted the whole top anyway, and after its second pass 4,078 violations were left: 668 Metal
Spacing on M1 and 1,242 on M2 at pins, 570 shorts on M4 and 601 on M6, where the full route had none on M1 and 37
shorts on M2. Each DRT-1231 was on the SE pin of an untouched scan flop and restarted the route from its first pass,
and each attempt began with more violations than the one before it (253, 3,018 and 4,347 at 10% of the first pass).
The run was stopped: it was not converging, and a fourth attempt would have ended after the session.

16b21b0 destroys the wires of every net before the ECO's detailed route, which then starts from the guides as the
routed stage did (the guides of the global route and of the ECO's 189 changed and 112 long nets), and gives that
stage 14 threads (``CTA_ECO_THREADS``). The stage reran from 17:55 with the routed top kept.

Its rerun, from the guides on 14 threads, with the same repair (+13.1 ps setup and +3.0 ps hold as estimates),
destroyed the wires of 25,033 nets and routed clean:

=====  ==========  ==========================
Pass   Violations  Time
=====  ==========  ==========================
0      10,272      38 minutes
1      1,149       52 minutes
2      670         21 minutes
3      15
4      0
=====  ==========  ==========================

The detailed route took 2 hours 3 minutes, no DRT-1231 came, the antenna check found no violation, and ``eco.odb``
was written at 20:05 with its stamp. The 112 long nets went from 15,367 um on M2 and M3 and 406 um on M6 and M7 to
356 um and 14,717 um. The final stage then ran (``make cta-final cta-gds``, final database at 20:18, GDS at
20:20); its own report on the extracted final top reads setup -47.3 ps at the slow corner (TNS -244.2 ps) and hold
+1.5 ps, so the full reroute took back about 60 ps of the repair's setup estimate. Those paths were not read. The
top's sign-off and release runs, flat timing, the top's targets and scan shift, and ``make handoff`` had not run
when this was written (20:30), so the top's figures in the README and ``signoff/pending`` are still the third
build's.

Cause of the lost repair: the long nets had no wires in the ECO's timing
-------------------------------------------------------------------------

The ECO's database and logs were lost with the machine, so the -47.3 ps paths were never read. Three queries on the
tile of the third clean build below (OpenROAD, ``build/cta_tile/placed.odb`` and
``build/cta_tile_backend/routed.spef``) read the mechanics of the ECO's parasitics instead:

- ``estimate_parasitics -placement`` followed by ``read_spef`` of every net but two, at each corner, as the ECO's
  ``read_parasitics`` did: the two nets left out read 0 fF of wire afterwards (7.44 fF before the read). A second
  ``read_spef`` does not add to the first either: the nets missing from it lost their wires too. So the ECO timed
  the 112 long nets, which the first run's ECO found with 15,367 um on M2 and M3, without any wire, and repaired
  on that. Its +13.1 ps estimate counted those wires as free, and the reroute on M6 and M7 gave them back their
  14,717 um.
- ``repair_timing -setup`` with buffering, cloning and pin swaps off, on parasitics read from a file: the nets of
  the 5 resized drivers then held the placement estimate at the wire RC set at the time (7.44 fF), not the 7.81 fF
  of the file. The ECO set the RC of M6 and M7 for the whole repair, so every net that it changed was estimated at
  about a third of the resistance of the M2 and M3 wires that it was then routed on.
- The merged file of afa1033 (the extracted ``routed.spef``, in pF and ohm with a name map, less five nets, and
  those five from an estimate at the RC of M4 and M5, in fF and kohm with full names) read back with every driver
  annotated, the five nets at their estimates and the others at their extracted values, and the worst slack at
  14.050 ps as before.

afa1033 writes one file for each corner with the extracted parasitics of every other net and the long nets'
estimates at the RC of M6 and M7, stops if a long net has no wire after the read, prints the timing before repair on
those parasitics, and leaves repair at the platform's RC. ``make eco-parasitics-case`` (in ``make ci``) runs the
procedures on the placed tile: the good input passes, and the stand-in without the two nets stops the wire check. The
top's route stage takes the ECO's 14 threads, since the tile's sign-off has ended when it begins. The top's ECO has
not run with the change yet.

The tile's ECO (``flow/tcl/eco.tcl``) has the same order (an estimate, then ``read_spef`` of the nets that its clock
edits did not change), so a net changed by those edits would be timed without a wire, not on its estimate as its
comment says. Its clock edits are off, and the third run's log reads "0 nets changed by the clock edits", so no
net is affected; the code is left as it is.

Third run, afa1033
==================

The machine of the second run was replaced and ``/var/cache`` came back empty, so nothing of the second run's
build was left. ``make -j4 signoff SIGNOFF_RECORD=--record`` ran again from a clean clone with an empty build folder
at afa1033, with the locked limits beside the clone, from 21:02, ``make handoff`` queued behind it. The clone was
pulled to ede31f3 (the top's route stage in two passes) before the top's route stage began and to 92209b9 (records
and ``signoff/pending``) after; no tile stage and no top stage before the route has an input that those commits
changed.

This machine is faster: the tile's part took 60 minutes (110 in the second run), and the top's detailed route
pass took 22 minutes on 14 threads where it had taken 55 on 10.

=======================  =======  ==========  ==================================================================
Part                     Result   Time        Note
=======================  =======  ==========  ==================================================================
xcheck                   PASS     13 s
build-cta_tile           PASS     60 min      synthesis to the routed abstract
scan-shift-cta_tile      PASS     33 s
targets-cta_tile         PASS     91 s
signoff-cta_tile         FAIL     17 min      26 groups pass; slack failed (no pending row then), clocks open
=======================  =======  ==========  ==================================================================

Tile
----

The tile came out as run 4 and the first clean build to the figure (cell area 7,113.5 um2, setup -23.44 ps on
6 endpoints, hold +7.4 ps, power 54.873 mW), not as the second run's (setup +9.0 ps): the same inputs and thread
counts give one tile on one kind of machine and another on the other. Its setup row came back to
``signoff/pending`` (87acd91) with this run's figure, and the port-skew row took its 52.0 ps. ``signoff run
signoff/cta_tile.toml --out build/signoff/release_cta_tile -j 4 --release`` on this build passed 27 groups,
``lock`` and ``record`` (15 of 15) among them, and failed ``slack`` and ``clocks`` on those two items::

    FAIL  slack   fail setup/func/SS: -0.02344 ns (at least 0), row_weights[100]$_DFF_P_/QN to
                  window_column[2].filter_row[1].u_pe/first_level[2].sum[15]$_DFF_P_/D; 6 of 10459 endpoints miss
    FAIL  clocks  fail port_skew/func/SS/clk: 0.052048 ns (at most 0.05), fill_word[127]$_DFF_P_/CLK at 0.2954,
                  mean 0.2433; 1 of 695 port registers over
    SIGNOFF FAIL cta_tile (not signed off): 27 passed; failed: slack, clocks

``make handoff-cta_tile`` on the same build passed every read-back and wrote its manifest of 12 files (at 87acd91,
with ``runs/signoff.csv`` as the recording run had changed it in the clone).

Top
---

=========================================  ==========  ==========  ==========
Stage                                      WNS, ps     TNS, ps     Hold, ps
=========================================  ==========  ==========  ==========
Global route, after repair (estimate)      -37.4       -281.1      +1.5
Routed in two passes, extracted            -62.8       -290.7      -20.5
Same, long nets on their M6/M7 estimates   -62.8       -283.0      -20.5
ECO after repair (estimate)                +11.8       0           +3.1
=========================================  ==========  ==========  ==========

Every miss at global route was a ``drain_data`` output behind a slice pointer (``g_slice[3].slice_pointer`` to
``drain_data[96]``) or ``drain_ready`` into a slice pointer, as in the earlier builds. The route stage ended after
its two passes with 10,188 and then 1,091 violations (23:18, 36 minutes). The ECO found 102 nets over 150 um with
over 50 um on M2 and M3, gave them their estimates at the RC of M6 and M7 inside the extracted file, and repaired:
81 buffers on 76 slew misses, for 68 setup endpoints 5 buffers, 12 Vt swaps and 2 pin swaps with one buffer
removed, and 153 hold buffers on 152 hold endpoints. 239 cells were added, 476 nets changed, and 24,695 nets lost
their wires to be routed again from the guides.

The ECO's detailed route from the guides (14 threads) ended clean after 52 minutes: 10,181, 1,147, 726, 10 and 0
violations over five passes, no DRT-1231, no antenna violation; ``eco.odb`` at 00:14. The 102 long nets went from
14,326 um on M2 and M3 and 306 um on M6 and M7 to 531 um and 13,566 um. The whole top build took 2 hours 14 minutes
(``build-cta`` PASS, 8,049 s), where the second run's route and ECO alone had taken 4 hours 51 minutes.

The final stage's report on the extracted final top: setup -42.2 ps at the slow corner (TNS -154.3 ps), hold
-1.0 ps, and two slew misses (436.7 ps). With the long nets timed on their wires, the repair's estimate (+11.8 ps)
lost 54 ps in the reroute, about as much as before (second run: +13.1 ps to -47.3 ps), but TNS fell from
-244.2 ps to -154.3 ps. The five worst setup paths:

=====================================================  ============================================  ==========
Start                                                  End                                           Slack, ps
=====================================================  ============================================  ==========
``u_fill_route/read_pointer``                          ``u_fill_route/g_column[3].addr[4]``          -42.2
``u_fill_route/read_pointer``                          ``u_fill_route/g_column[3].data[261]``        -18.9
``u_drain_collect/g_slice[4].slice_pointer``           ``drain_data[159]``                           -16.6
``u_drain_collect/g_slice[2].slice_pointer``           ``drain_data[94]``                            -15.9
``u_fill_route/read_pointer``                          ``u_fill_route/g_column[3].addr[12]``         -11.6
=====================================================  ============================================  ==========

The worst path is the skid buffer's read pointer (581.2 ps of clock) through four buffers to the head's select
(``_9410_``, 1,068.6 ps), then ``place8501`` and ``place8500`` to ``wire13230``, whose net ``net13228`` takes
144.8 ps to ``g_column[3].addr[4]`` at 436.7 ps of slew. In the routed top that net ran 86 um from ``wire13230``
(x = 328 um) to ``place8499``, a ``BUFx3`` at x = 400 um that drove the four address pins of columns 2 and 3.
Setup repair removed that buffer (the one RSZ-0059 removal), joining the two nets into one of five pins over 210 um
that only its placement estimate timed; the reroute laid it 228 um, 78 um of it on M2. Both slew misses are its
pins. 751ecda turns buffer removal off in the ECO's setup repair; its run on the same routed top is below. The
read pointer's select reaching all four column copies from one register stays the deeper cause of this class (the
copy per column of the pending row), and the drain slice pointers into ``drain_data`` are the second class, as at
every earlier build.

Sign-off of the third run
-------------------------

``signoff run signoff/cta.toml -D tile_views=build/cta_tile_backend/abstract --record`` (the chain's part, -j 8, 55
minutes, drc most of it) on that final top, with ``signoff/pending`` as it stood at afa1033::

    OPEN  slack       fail setup/func/SS: -0.042196 ns, u_fill_route/read_pointer to u_fill_route/g_column[3].addr[4];
                      10 of 11661 endpoints miss, by 0.1028 ns in all
                      fail output_setup/func/SS: -0.015965 ns, u_drain_collect/g_slice[4].slice_pointer to
                      drain_data[159]; 5 of 290 endpoints miss, by 0.04957 ns in all
                      fail hold/func/SS: -0.001036 ns, u_tile_5/drain_data[170] to g_pair[1].held_data[170]; 3 miss
                      fail hold/func/FF: -0.000377 ns, fill_data[204] to u_fill_route/entry_data[460]; 3 miss
    OPEN  electrical  fail slew/func/SS: 2 pins over; worst u_fill_route/g_column[3].addr[4]/D 0.4367 ns
    FAIL  clocks      fail pending/slew/*: nothing fails under the pending row cta:clocks:slew/*: remove the row
                      fail pending/port_skew/*: nothing fails under the pending row cta:clocks:port_skew/*
    OPEN  levels      fail cta_tile: build/signoff/release_cta_tile/report.json says FAIL
    SIGNOFF FAIL cta (not signed off): 25 passed; failed: clocks; open: slack, electrical, levels

So the top's clock-pin slew and port skew, open since its second build, pass at every corner, and the verdict is
FAIL only on those two stale rows, which d39723b removes with the other top rows' new figures. Against the third
build (5ed353b):

===============================  ===============================  =================================
Item                             Third build (5ed353b)            Third clean build (afa1033)
===============================  ===============================  =================================
Setup, SS                        -37.6 ps, 21 endpoints           -42.2 ps, 10 endpoints
Output setup, SS                 -75.5 ps, 16 endpoints           -16.0 ps, 5 endpoints
Hold, SS / FF                    -31.1 / -7.4 ps                  -1.0 / -0.4 ps
Slew, SS                         0.459 ns, 18 pins                0.437 ns, 2 pins
Clock-pin slew, TT               153.6 ps, 58 pins                met
Port skew                        56.2 at SS, 59.6 ps at FF        met
Power                            10.37 mW (tiles missing)         449.8 mW, each tile at 54.87 mW
Gate-level simulation            20 of 20                         20 of 20
===============================  ===============================  =================================

Own checks of the same run: scan shift through both final netlists PASS (9 chains of 64 bits, 39 minutes); the
top's targets PASS, the ``clk`` port registers at 551.9 to 590.9 ps at SS (skew 39.0 ps, was 117.9 ps) and 350.3 to
376.1 ps at FF (25.8 ps), ``hclk`` 3.0 ps, channels 9.99 to 10.03 um, SLVT 0.81% of cells, and the drop over both
levels 1.005% on VDD and 1.094% on VSS (at most 2%), so the targets row of ``signoff/pending`` goes. Flat timing
FAIL: func SS setup -54.7 ps (``g_slice[4].slice_pointer`` to ``drain_data[159]``), hold -38.7 ps at SS
(``fill_data[12]`` into ``u_fill_route/entry_data[268]``) and -2.0 ps at FF, shift SS hold -9.8 ps (``rst_n`` into
``u_reset_sync/clear_stage[0]``); every miss is at a top port, and every path across a tile boundary passes, the
closest +2.7 ps of setup into ``u_tile_7``'s drain gate enable and +7.0 ps of hold from ``u_tile_4``'s
``drain_data``. The port misses differ from the top's own run at the same ports; the likely cause, not checked, is
that the port budgets count from a mean clock arrival that the flat sessions take with the tiles' registers loaded.
``make signoff`` ended with exit 2 on the FAIL parts (both sign-off runs and flat timing).

``make handoff``, queued behind the chain, began at 01:25 in the clone, which had been pulled to d39723b in the
meantime for the records. That pull brought 751ecda's ``eco.tcl``, so the hand-off's prerequisite ``cta-eco`` found
its inputs changed and began the ECO again in the build folder; it was stopped in its detailed route, before it
wrote any database, and the chain's ``eco.odb``, ``final.odb`` and ``final.gds`` (00:14 to 00:16) are intact. The
hand-off then ran on those databases with the clone at ede31f3, whose flow built them, and its build prerequisites
left out (``make -j2 HANDOFF_TILE_BUILD= HANDOFF_TOP_BUILD= handoff``). A clone that a chain builds in is pulled only
for files that no stage reads.

Hand-off and rebanking table
----------------------------

``make handoff`` (as above, at ede31f3) passed every read-back at both levels: the layouts and GDS, and OpenSTA on
netlist, Liberty, SPEF and SDC at SS, TT and FF in func and shift; each manifest lists 12 files, tree clean.
``make rebanking`` on the same build wrote ``runs/rebanking_table.rst``; the tile is run 4's, so its slacks are
unchanged.

ECO without buffer removal, 751ecda
-----------------------------------

``make CTA_TILE_VIEWS=build/cta_tile_backend/abstract CTA_TILE_TARGETS= -o cta-route cta-eco cta-final cta-gds``
in a second clone at 751ecda, whose build folder held copies of the third run's ``routed.odb`` and kit and a link
to its tile build, on 14 threads, with the chain's top sign-off running beside it for its first hour. The repair
matched the chain's (81 slew buffers, 5 setup buffers, 13 Vt swaps, 153 hold buffers, +11.8 ps and +3.1 ps as
estimates) but for the removed buffer; 475 nets changed. The detailed route from the guides ended clean after seven
passes (10,398, 1,111, 704, 29, 1, 1, 0 violations).

=========================================  ==========  ==========  ==========  =====================
Run on the same routed top                 WNS, ps     TNS, ps     Hold, ps    Slew, SS
=========================================  ==========  ==========  ==========  =====================
ECO at afa1033, sign-off                   -42.2       -102.8      -1.0        0.437 ns, 2 pins
ECO at 751ecda, flow's final report        -20.7       -74.2       -0.6        met
ECO at 751ecda, ``signoff run --only``     -20.7       -51.0       -0.6        met
=========================================  ==========  ==========  ==========  =====================

``signoff run signoff/cta.toml -D tile_views=build/cta_tile_backend/abstract --only slack,electrical,clocks`` on
the rerun: setup -20.7 ps on 6 endpoints (``u_fill_route/read_pointer`` to ``g_column[3].data[261]``), output setup
-16.6 ps on 3 (``g_slice[4].slice_pointer`` to ``drain_data[159]``), hold -0.6 ps at SS (1 endpoint) and at FF (4),
electrical and clocks PASS; with the top rows of ``signoff/pending`` given those figures, SIGNOFF PARTIAL with
``slack`` open. The other groups, flat timing, scan shift and the hand-off have not run on this rerun.

What stays: the skid buffer's one read pointer still selects the head for every column copy along the strip, and
column 3, the farthest, misses by 20.7 ps; a copy of the pointer for each column is the RTL change that removes the
long select (it changes no latency). The drain slice pointers into the output mux miss ``drain_data`` by 16.6 ps.
Hold misses by under 1 ps, the ECO's 3 ps margin taken by its reroute.

Hold margin for the reroute (e905a41, taken back)
-------------------------------------------------

The full reroute had taken 1.5, 4.1 and 3.7 ps of hold from the repair's estimate in the three ECO runs above, so
e905a41 added 5 ps to the hold repair's margin. Its rerun, in the same way on the same routed top: 304 hold buffers
(153 before), estimates +11.8 ps setup and +8.0 ps hold, 390 cells added, a clean route after six passes (10,470,
1,186, 733, 7, 1, 0), and the flow's final report -24.1 ps setup (TNS -105.4 ps) and +4.3 ps hold. ``signoff run
--only slack,electrical,clocks``: setup -24.1 ps on 9 endpoints (TNS -85.6 ps, the same read pointer path), output
setup -6.3 ps on 5 (``g_slice[2].slice_pointer`` to ``drain_data[88]``), hold met at SS but -2.3 ps at FF on 2 fill
inputs (``fill_data[130]`` into ``u_fill_route/entry_data[130]``), electrical and clocks PASS. Hold at FF got worse
rather than better, and setup lost 3.4 ps, so the loss is not one that a wider margin takes up evenly; the change
was taken back, and ``signoff/pending`` keeps the figures of 751ecda.

Changes of b94065d to c5237ab and their trials
==============================================

The changes were judged on copies of the third clean build's databases, each in a clone and build folder of its
own, and then in a full chain.

Top RTL (b94065d)
-----------------

Each fill column copy selects the skid buffer's head by two select registers of its own, one-hot with the read
pointer, and each drain slice does the same for ``drain_data`` (review DR-21). ``make function-cta`` passed: bench
14 of 14, 419 of 419 lines, 165 of 165 branches, mutants 30 of 30 and 18 of 20 (the known survivors 94 and 105).
The top was built on the third build's routed tile views from synthesis in a trial clone.

========================================  ==========  ==========  ==========  =====================================
Global route                              WNS, ps     TNS, ps     Hold, ps    Note
========================================  ==========  ==========  ==========  =====================================
Third clean build, after repair           -37.4       -281.1      +1.5        ``drain_data`` behind slice pointers
Trial, tree's rule kept                   -92.9                               before repair; stopped, GRT-0183
Trial, rule off all 430 clock nets        -73.2       -552.5      -20.9       tiles 51.4 ps behind at FF
Trial, rule off 304 nets under 5 um       -48.0       -389.8      -24.7       ``ports_enabled`` to the ports
========================================  ==========  ==========  ==========  =====================================

The first trial stopped in the incremental global route after repair::

    [ERROR GRT-0183] Net u_fill_route/g_column\[2\].copy_clk\[1\]_clone3: heap underflow during 3D maze routing.

That net joins a gate clone to its first buffer 0.5 um away under the tree's non-default rule. With the rule off
every clock net (b94065d), the tiles' clock pins fell behind the top's registers (-12.7 ps at SS and -51.4 ps at FF,
against +8.3 and -27.5 ps in the third build), and hold repair stopped. 7e92e40 takes the rule off the 304 nets whose
pins lie within 5 um only, which brought the tiles' lead back (+13.0 and -26.7 ps). The read pointer's paths no
longer show at global route. The worst paths are now ``u_reset_sync/clear_stage[1]`` through ``ports_enabled`` to
``drain_valid`` and ``fill_ready`` (-48.0 ps), with a 150 ps wire segment over the south tiles, and the drain slices'
selects to ``drain_data`` (-44.8 ps), whose select still goes through two ``BUFx3`` to 14 loads before its gate.
Hold repair left -8.2 ps on a pair register's scan input, and the later long-wire repair (1,171 buffers) took it to
-24.7 ps.

The same trial top was then routed (two passes, 13,606 and 2,020 violations) and given its ECO. Extracted, it read
-123.6 ps, and -50.1 ps with its 185 long nets on their M6 and M7 estimates (third build: 102 nets, -62.8 ps), hold
-46.4 ps. Repair put 220 buffers on 223 slew misses and 572 hold buffers (153 in the third build), to +10.3 ps and
+3.1 ps on the estimate; 795 cells were added, and the route from the guides ended clean after seven passes (13,283,
2,173, 1,546, 39, 3, 3, 0; 53 minutes with other runs beside it). ``signoff run signoff/cta.toml -D
tile_views=build/cta_tile_backend/abstract --only slack,electrical,clocks`` on its final stage::

    OPEN  slack   fail setup/func/SS: -0.038598 ns, u_drain_collect/next_tile[1]$_SDFFE_PN0P_/QN to
                  u_drain_collect/entry_data[229]$_DFF_P_/D; 100 of 11691 endpoints miss, by 1.513 ns in all
                  fail output_setup/func/SS: -0.009198 ns, u_drain_collect/g_slice[7].slice_select[0]$_SDFFE_PN1P_/QN
                  to drain_data[235]; 5 of 290 endpoints miss, by 0.02943 ns in all
                  fail hold/func/SS: -0.002633 ns, u_tile_6/drain_data[120] to g_pair[2].held_data[120]; 2 miss
                  fail hold/func/FF: -0.003143 ns, u_fill_route/g_column[2].data[397] to g_pair[0].held_data[168]/SI
    FAIL  electrical  fail slew/func/SS: 16 pins over; worst wire17659/A 0.3698 ns (at most 0.32)
    FAIL  clocks  fail slew/func/TT: 325.12 ps (at most 60), u_drain_collect/g_pair[0].held_data[51]$_DFF_P_/CLK;
                  24 of 4571 pins over

=================  ======================================  ======================================
Item               Third build, ECO of 751ecda             Trial at b94065d and 7e92e40
=================  ======================================  ======================================
Setup, SS          -20.7 ps, 6 endpoints (read pointer)    -38.6 ps, 100 endpoints (``next_tile``)
Output setup, SS   -16.6 ps, 3 endpoints                   -9.2 ps, 5 endpoints
Hold, SS / FF      -0.6 / -0.6 ps                          -2.6 / -3.1 ps
Slew               met                                     0.370 ns, 16 pins
Clock-pin slew     met                                     325.1 ps at TT, 24 pins
=================  ======================================  ======================================

The fill read pointer's class is gone and the output setup miss is smaller, but two new classes came up. The drain's
column select (``next_tile``) still drives one 4:1 multiplexer for all 256 bits into the output buffer, and its
entry registers now spread along the strip with the slices that read them. Placement drew pair registers of column
0 up to x = 394 um, and the tree's leaf ``clknet_1_0_0_u_drain_collect/pair_clk[0]_clone6`` spans 178 to 394 um
with 14 sinks, hence the clock-pin slew. The next change gives each 32-bit slice its own one-hot column select,
which does not by itself keep the pair registers beside their column.

Tile broadcast buffers (b94065d, taken back at 8947d41)
-------------------------------------------------------

Every ``row_weights`` net got a buffer for each window column that it reaches, inside that PE's fence (1,323
buffers on 592 of 971 nets), so that only buffer inputs would remain on the wire across the fences. Placement was
unchanged (+34.8 ps), and the route stage's global route read -71.1 ps before repair (third build -82.1 ps). The
fourth chain, ``make -j4 signoff SIGNOFF_RECORD=--record`` from an empty build folder at 7e92e40, started at 04:17,
and the tile's detailed route did not converge: 25,999, 6,915, 6,444, 2,013, 1,396, 1,264, 1,113, 980, 782 and 732
violations over ten passes, where the third build's had ended clean after five. 519 of the 1,264 violations of the
fifth pass lay in one 10 um square of PE (3, 0)'s fence, among its own and the new buffers' nets. The chain was
stopped at 05:28 and the buffers were taken back.

Tile ECO's last round (c5237ab)
-------------------------------

The tile's setup miss came from the ECO's second round, not from the first round's routing. On the third build, the
second round read the first round's extraction at +22.1 ps setup and +6.1 ps hold, then repaired to its margins: 7
buffers on nets within the 20% slew margin and 12 hold buffers to reach a 10 ps hold margin. Those 21 cells sent 319
nets to be routed again, and the final read -23.4 ps. c5237ab makes the last round repair only what misses the
limits (slew margin 0, wire slew 320 ps, setup and hold margins 0). Rerun as the last round on the third build's
first round, it found nothing to repair and kept the routing; ``signoff run signoff/cta_tile.toml --only
slack,clocks,electrical`` on the final stage's result::

    FAIL  slack        36 of 37 items passed, 211 s
            fail pending/setup/func/SS: nothing fails under the pending row cta_tile:slack:setup/func/SS: remove the row
    PASS  electrical   13 of 13 items passed, 211 s
    OPEN  clocks       9 of 10 items passed, 387 s
            fail port_skew/func/SS/clk: 0.052236 ns (at most 0.05), fill_word[127]$_DFF_P_/CLK at 0.2952, mean 0.243
    figures: period_ns=1 setup_slack_ns=0.022115 hold_slack_ns=0.005993

So the tile meets setup (+22.1 ps) and hold (+6.0 ps), and 9fb20e7 removes the setup row. A full ``signoff run
signoff/cta_tile.toml`` on that tile, after ``make gds abstract-final``, passed 24 groups and was open on ``clocks``
(port skew alone). ``size``, ``equiv`` and ``gatesim`` stopped there on a missing ``synth.v``, which the trial's build
folder lacked, and passed when run again with it (``--only size,equiv,gatesim``, gatesim 20 of 20). ``record``
failed, since ``runs/signoff.csv`` holds the third build's setup figure (-23.44 ps) and that run did not record.

Tile gate sizes for slew (b94065d)
----------------------------------

After the tree, a gate whose output slew on the tree's estimated wires is over 50 ps is sized up, up to ICGx5. On
the tile's placement this sized up the six fill-word clones (``u_fill_gate/u_cell_part13``, 15, 17, 19 and 21 to
ICGx5, 20 to ICGx4), which had read 61.6 to 81.8 ps. The first attempt estimated the wires inside the tree script,
before the macro clock pins were connected again, and the next estimate stopped with EST-0104 (inconsistent
parasitics state), so the step runs after the macro branch.

Column select per drain slice (DR-22)
-------------------------------------

The trial top with a column select per 32-bit drain slice, on the same tile views, met setup after global route's
timing repair (+11.0 ps, no violating endpoint) and hold after its hold repair (+0.0 ps, 141 buffers). The long-wire
repair that follows (1,191 buffers on 1,154 wires over 150 um) then took it to -60.6 ps (TNS -193.4 ps) on the
estimate, from ``u_drain_collect/read_pointer`` to ``drain_tag[1]`` and from ``drain_ready``, with hold -8.6 ps; no
timing repair runs after it at global route, and the ECO repairs on the extracted wires. Routed in two passes
(10,875 and 1,718 violations) and extracted, with its 165 long nets on their M6 and M7 estimates, it read -13.0 ps
(TNS -16.6 ps) before the ECO's repair, against -50.1 ps in b94065d's trial and -62.8 ps in the third build. The
ECO repaired to +10.5 and +3.0 ps, and its route from the guides ended clean after seven passes. ``signoff run
--only slack,electrical,clocks`` on the final stage::

    FAIL  slack   fail output_setup/func/SS: -0.022877 ns, u_drain_collect/g_slice[1].slice_select[0]$_SDFFE_PN1P_/QN
                  to drain_data[36]; 3 of 290 endpoints miss, by 0.04145 ns in all
                  fail pending/setup/func/SS: nothing fails under the pending row cta:slack:setup/func/SS
                  fail pending/hold/*: nothing fails under the pending row cta:slack:hold/*
    FAIL  electrical  fail slew/func/SS: 2 pins over; worst wire17416/A 0.3982 ns (at most 0.32)
    PASS  clocks  16 of 16 items passed
    figures: period_ns=1 setup_slack_ns=-0.022877 hold_slack_ns=0.000475

So setup between registers, hold (+0.5 ps) and the clock-pin slew are met, and the top misses on three drain
outputs (-22.9 ps) and two slew pins. The setup, hold and clock-slew rows leave ``signoff/pending``, and the output
and slew rows take these figures.

The fourth chain's tile route did not converge with the broadcast buffers, above. The fifth chain, ``make -j4
signoff SIGNOFF_RECORD=--record`` from an empty build folder at c5237ab (the clone pulled to 7f19f27 for
``signoff/pending`` only), started at 06:04 and stopped in the tile's detailed route at 07:06::

    [ERROR DRT-0206] checkConnectivity error.
    Error: checkConnectivity break, net operand_weights\[10\]
    Error: checkConnectivity break, net net6989

The nets are a bank column's operand weight and a hold buffer's output, neither on the tree, but the only tile input
that changed before the route stage was the gate sizing, and run 3's sizing by net length had stopped the router in
the same way (GRT-0116, DRT-0206). The sizes for slew were taken back (b90eb15), and the port-skew row keeps the third
build's tile figure under the new ECO (52.2 ps). Every later part of the chain failed for want of the tile's
databases, so the chain gave no figure.

