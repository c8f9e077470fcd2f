====================================
Top clock tree, routing and GDS
====================================

We took the top ``cta`` from placement through the clock tree, global and detailed routing, fill, extraction and
the GDS merge, on the routed tile's views in ``build/cta_tile_backend/abstract`` (LEF, one Liberty view per corner,
GDS), which ``make abstract-final`` wrote at 17:26 from the tile's database after its ECO. The run was::

    make cta-gds CTA_TILE_VIEWS=build/cta_tile_backend/abstract CTA_TILE_TARGETS= NUM_CORES=8

Every stage from synthesis ran again, since the tile's views are inputs of each. The RTL was that of commit
``1450947``, with the head register of the fill path. Clocks are propagated from the tree on, and each later stage
reads ``constraints/cta.sdc`` again with ``::clock_tree_built`` set, so that port budgets count from the registers'
mean clock arrival at each corner. Timing in the flow loads the slow and fast corners together, with 5% derates and
10% on the tile.

Flow
====

The top's backend stages are Tcl of its own in ``flow/cta/``, with their settings in ``flow/cta/backend.tcl`` and
the clock reports in ``flow/cta/clocks.tcl``.

======================  ================================  ==========================================================
Target                  Script                            Result in ``build/cta``
======================  ================================  ==========================================================
``cta-cts``             ``flow/cta/cts.tcl``              ``cts.odb``
``cta-global-route``    ``flow/cta/global_route.tcl``     ``global_route.odb``, ``route.guide``
``cta-route``           ``flow/cta/route.tcl``            ``routed.odb``
``cta-final``           ``flow/cta/final.tcl``            ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
``cta-gds``             ``flow/cta/cta.mk``               ``final.gds``
``cta-routed-picture``  ``scripts/layout_picture.tcl``    ``runs/cta_routed.png``
``cta-signoff``         ``flow/cta/cta.mk``               ``signoff/``
======================  ================================  ==========================================================

Each stage is hashed like the earlier ones. ``CTA_TILE_VIEWS`` and ``CTA_TILE_TARGETS`` select the tile's views,
and their defaults are still the placed tile's abstract, which CI uses through placement.
``signoff/cta.toml`` names the routed tile's views, and ``CTA_SIGNOFF_VARS`` passes other views to the command.

Clock tree
==========

``clk`` enters at the middle of the south edge and has two parts.

- The strip's registers are on trees of the tree builder (``BUFx12``, clusters of 20 within 40 um), built while
  the eight tile clock pins are disconnected. ``set_wire_rc -clock -layer M5`` replaces the platform's estimate of
  51 ohm/um.
- The tiles' branch is our own, in ``BUFx16f``: two stops up the middle channel (6 and 90 um above the pin), a
  buffer at the strip's centre, one for each half of the strip and one for each column, between the column's two
  tile pins. All eight pins are at the same depth.

The tile's insertion delay is read from its Liberty views, midway between the rising clock's
``min_clock_tree_path`` and ``max_clock_tree_path``: 295.6 ps in the SS view and 189.5 ps in the FF view. The tiles'
pins must lead the top's registers by that much. Before balancing they led by 157.3 ps too little at SS, so six
delay buffers went ahead of the register trees, the last one sized to trim the rest.

Each RTL clock gate clocked up to 268 registers along the whole strip, and the tree builder clocked it some 300 ps
ahead of them, which its enable could not meet. The stage clones each gate for every band of the strip that holds
its registers, at most 24 registers over 40 um, as an ``ICGx4``: 131 copies. ``hclk`` has its own small tree at the
strip's west end.

========================================  =================  =================  ==================
Figure (slow / fast corner)               Tree (placement)   Global route       Extracted
========================================  =================  =================  ==================
``clk`` register mean                     563.9 / 350.2 ps   592.6 / 370.1 ps   571.1 / 357.6 ps
``clk`` registers at SS                   503 to 748 ps      535 to 770 ps      513 to 756 ps
Tile pins at SS                           272 to 273 ps      258 to 309 ps      227 to 257 ps
Tiles' registers against the top's mean   +3.7 to +4.7 ps    -39.1 to +12.1 ps  -49.0 to -19.0 ps
Same at FF                                +28.8 to +29.7 ps  -4.5 to +42.1 ps   -11.9 to +15.5 ps
Fill and drain input registers at SS      -44.7 to +51.8 ps  -48.4 to +39.3 ps  -44.8 to +36.5 ps
Fill and drain output registers at SS     -25.0 to +29.5 ps  -29.1 to +32.0 ps  -34.6 to +25.4 ps
AHB-Lite registers at SS                  -14.3 to +5.4 ps   -15.7 to +5.9 ps   -15.5 to +5.8 ps
``hclk`` register mean                    138.5 / 81.1 ps    142.2 / 83.3 ps    130.7 / 77.6 ps
========================================  =================  =================  ==================

Port registers are measured against their clock's mean. The tiles' registers are their pin arrival plus the view's
insertion delay.

How the tree came about
=======================

We developed the tree on the placed top of the earlier RTL, with trial views that we wrote from the tile's first
routed database (``flow/tcl/abstract.tcl`` on its ``final.odb`` and SPEF, insertion 294.8 ps at SS and 188.1 ps at
FF). Figures are at the tree stage with placement parasitics unless noted.

==========================================================  ===========  ==========  ===============================
Trial                                                       WNS          Hold        Note
==========================================================  ===========  ==========  ===============================
Stock tree for the registers, own tile branch and balance   -145.8 ps    stopped     RSZ-0060 at 3,542 hold buffers
Gates cloned per 40 registers or 60 um (77 ``ICGx1``)       -143.0 ps    stopped     RSZ-0060 at 3,658 hold buffers
Per 24 registers or 40 um (131 ``ICGx4``), 50% buffer cap   -158.6 ps    met         4,255 hold buffers
The same after global routing                               -136.3 ps    +1.3 ps     no overflow, 638,680 um
==========================================================  ===========  ==========  ===============================

- With the stock tree, the 13 ``clk`` gates were the builder's macro sinks. It clocked them about 300 ps ahead of
  their registers and added 19 delay buffers to the register tree. The registers spread from 561 to 802 ps at SS,
  and enables from the ports missed setup by 146 ps (``u_fill_route`` entry gates, from ``fill_valid``).
- Cloning brings each copy's clock within about 80 ps of its registers, but the enable must now reach copies along
  the whole strip, so the worst slack hardly moved. Every remaining setup miss is such an enable.
- Two attempts to move late registers to another leaf of their clock (by distance, then by lateness) put up to 26
  registers on one far leaf and made the spread worse. We dropped them. A few registers behind the builder's
  long-wire buffers stay up to 185 ps late (748 ps against a mean of 564 ps at the final run's tree stage).
- The tiles' branch in ``BUFx12`` needed 343 ps from the pin at SS. ``BUFx16f`` took 42 ps off, and as much
  delay from the register side.

Timing by stage
===============

Setup is at SS and hold the worse of SS and FF, both with the parasitics of the stage. The ``clk`` port budgets
count from the registers' mean arrival from the tree on.

=======================  ==========  ============  ==========  =========================================
Stage                    WNS         TNS           Hold        Note
=======================  ==========  ============  ==========  =========================================
Placement                +21.6 ps    0             -105.9 ps   ideal clocks
Tree, before repair      -910.2 ps                 -218.0 ps   enables of the gate copies not buffered
Tree, repaired           -178.8 ps   -3,351.0 ps   +7.2 ps     3,726 hold buffers
Global route             -135.2 ps   -5,050.5 ps   -40.5 ps    before repair
Global route, repaired   -116.7 ps   -1,573.9 ps   +0.1 ps     636 hold buffers more
Extracted                -135.6 ps   -2,148.1 ps   -39.9 ps    after detailed routing and fill
=======================  ==========  ============  ==========  =========================================

The setup misses after repair are all clock gate enables that start at a port:

- ``fill_valid`` to the copies of ``u_fill_route/u_head_gate`` and ``u_skid_gate`` (-116.7 ps),
- ``drain_ready`` to ``u_drain_collect/u_out_gate`` (-63.1 ps),
- and the column gates of ``u_fill_route``.

The worst path at global route, shortened::

    Startpoint: fill_valid (input port clocked by clk)
    Endpoint: u_fill_route/u_head_gate/u_cell_clone11 (rising clock gating-check end-point clocked by clk)
                      621.9 ^ u_drain_collect/drain_data[160]$_DFF_P_/CLK   (the reference register)
                      400.0 1021.9 v input external delay
         8.2   29.2   14.1 1036.0 v fill_valid (in)
        33.4   18.3   27.5 1085.1 v u_fill_route/wire8257/Y (BUFx12f_ASAP7_75t_SL)
        16.9   22.8   80.2 1165.2 v u_fill_route/wire8256/Y (BUFx12f_ASAP7_75t_SL)
         4.5   30.9   56.1 1221.4 v u_fill_route/_4219_/Y (AO21x2_ASAP7_75t_SL)
         7.1   40.1   43.2 1264.5 v u_fill_route/_4221_/Y (AO21x2_ASAP7_75t_SL)
        19.1   18.7   60.9 1354.6 v wire8495/Y (BUFx16f_ASAP7_75t_SL)
        17.5   21.1   59.0 1413.5 v wire8494/Y (BUFx12f_ASAP7_75t_SL)
        19.0   15.7   41.0 1454.5 v wire8493/Y (BUFx12f_ASAP7_75t_SL)
               76.4   24.4 1478.9 v u_fill_route/u_head_gate/u_cell_clone11/ENA (ICGx4_ASAP7_75t_L)
                          1442.8 ^ u_fill_route/u_head_gate/u_cell_clone11/CLK
                           -30.0   clock uncertainty
                           -50.7   library setup time
                          -116.7   slack (VIOLATED)

The gate copy is clocked 179 ps ahead of the reference register, and the enable needs 457 ps from the pin, most of
it in wire from the pin at the strip's west end and along the copies. At placement, with ideal clocks, such paths
had 68 to 84 ps (record "Top placement, first pass"). The tree cannot give that back. The gate must be clocked
ahead of its own registers, and a copy near them has a long enable. The enables need a register between the port
and the gate, which is a change of the RTL.

After extraction the worst setup path starts at a register, ``u_fill_route/tile_fill_valid[3]``, and ends at the
same gate copies (-135.6 ps). Hold misses by 39.9 ps at SS and 35.8 ps at FF, on fill inputs whose skid register
is clocked 57 ps after the register that the port budget counts from (``fill_data[53]`` to
``u_fill_route/skid_data[53]``).

The tiles' branch after routing
===============================

At the tree the eight tile pins were within 1 ps of each other. After global routing the west half read 40 ps
slower than the east, and after extraction the east tiles lead the top's registers by 48 ps at SS and the west ones
by 19 to 26 ps. The route guides show why: ``clknet_tile_west`` runs 81 um and 52 um on M2, while
``clknet_tile_east`` runs on M4 and M6. The stage sets clock layers of M4 to M7, and the nets carry the tree's
non-default rule. In a second global route of the same tree with the branch's nets marked as clock nets
(``setSigType CLOCK``), every slack came out the same to 0.1 ps, so the marking is not the cause, and we dropped
it. Why the router took M2 there is open. A route of the branch ahead of global routing, or a layer range of its
own for these nets, is still to be tried.

The balance itself moves between stages, because the tree is built on placement estimates at the wire RC of M5:

- at the tree, the tiles' registers were 4 ps behind the top's mean at SS and 29 ps at FF;
- extracted, they are 19 to 49 ps ahead at SS and between 12 ps ahead and 16 ps behind at FF.

The FF offset follows from the corners: the tile's insertion shrinks to 64% at FF, and the wire-bound branch only to
about 70%.

Routing
=======

Global routing on M2 to M7 had no overflow in any pass, with 636,198 um of wire after repair:

=====  ==========  ==========  =====  ========
Layer  Resource    Demand      Usage  Overflow
=====  ==========  ==========  =====  ========
M2     1,514,237   236,548     15.6%  0
M3     1,802,985   221,399     12.3%  0
M4     1,367,445   266,719     19.5%  0
M5     1,288,755   24,586      1.9%   0
M6     2,324,753   180,197     7.8%   0
M7     5,018,176   115,983     2.3%   0
=====  ==========  ==========  =====  ========

Detailed routing ended with no violation after seven passes (8,353 markers after the first, 1,039 after the
second, 623 after the third), with 605,652 um of signal wire and 253,705 vias, and ``check_antennas`` found
nothing. It took 1 h 32 min on 8 threads, 29 min in the first pass and 39 min in the second. Most first-pass
markers were on M2 and M3 (end-of-line keep-outs, shorts and spacing), where the strip's cells and their 4,362
hold buffers sit. Fill placed 737,120 filler cells. The GDS merge found every cell but the empty
``fakeram_256x64`` inside the tile, as intended.

Sign-off
========

We ran ``signoff run signoff/cta.toml --out build/cta/signoff -j 8 --record`` on ``final.odb``, ``final.gds`` and
``synth.v`` of the run above. It took 57 minutes, most of it in drc, and wrote its 15 figures to
``runs/signoff.csv``. An earlier start with ``-j 4`` had given the same verdicts for every check it finished before
we stopped it in drc.

::

    SIGNOFF FAIL cta (not signed off): 25 passed; failed: slack, clocks, electrical, levels

===============================  ===================================================================================
Check                            Result
===============================  ===================================================================================
slack, setup/func/SS             -135.6 ps, 72 of 9,339 endpoints, all clock gate enables of ``u_fill_route``
slack, hold/func                 -38.7 ps at SS (137 endpoints), -32.7 ps at TT, -30.8 ps at FF (511 endpoints)
slack, removal/shift             -34.3 ps at SS, ``rst_n`` to ``u_reset_sync/clear_stage[0]``, 2 endpoints
clocks, slew at TT               147.2 ps at ``u_fill_route/tile_fill_valid[2]/CLK``, 29 of 3,418 pins over 60 ps;
                                 port skew passed, 44.8 ps at SS (at most 50 ps)
electrical, slew                 136 pins over 320 ps at SS, 50 at TT, 40 at FF (worst 511 ps)
levels                           the tile's own run is in ``build/cta_tile_backend/signoff``, not ``build/signoff``
drc                              passed on 476 of the 2,376 windows, 383,233 markers in 18 stock rules
ir                               0.36% on VDD and 0.43% on VSS (at most 1.6%), static, at the bump points
Every other group                passed: lock, size, design, structure, equiv, rtl, crossings, placement, grid,
                                 parasitics, corners, macros, lvs, routing, exceptions, constrained, sdc, gatesim,
                                 bench, coverage, mutants, power (``power_mw`` 5.52), goals (``products_per_cycle``
                                 224.58, ``step_cycles_max`` 5)
===============================  ===================================================================================

The hold misses are at fill inputs and the removal miss at ``rst_n``, both port paths whose registers the tree
clocks later than the register that the budget counts from. Repair in the flow times only the ``func`` mode, in
which ``rst_n`` has no hold check. The slew misses, at clock pins and on data nets, come from extracted wires that
the repairs at global route did not see. A repair on the extracted database would take the hold, removal and slew
misses. The setup misses need the RTL change above. The tile's run that judged this GDS, with the same hash, is
``OPEN``, so ``levels`` stays open even where it finds that run, as ``make signoff`` arranges.

Run times
=========

==============================  ====================  ==============
Stage                           Target                Time
==============================  ====================  ==============
Synthesis                       ``cta-synth``         20 s
Floorplan                       ``cta-floorplan``     15 s
Power grid                      ``cta-pdn``           3 min
Scan                            ``cta-scan``          39 s
Placement                       ``cta-place``         3 min 34 s
Clock tree and repair           ``cta-cts``           5 min
Global route and repair         ``cta-global-route``  14 min
Detailed route                  ``cta-route``         1 h 33 min
Fill, netlist, extraction       ``cta-final``         1 min 48 s
GDS                             ``cta-gds``           34 s
==============================  ====================  ==============

Every stage ran with ``NUM_CORES=8``. With a hold margin of 10 ps, hold repair at global route had taken over 25
minutes when we stopped it, and ``route_hold_margin`` of 0 brought the whole stage to 14 minutes.

Repair after routing
====================

The routed top misses the slew limit of 320 ps at 136 pins at SS, which global routing did not see. The worst is
511 ps at ``wire4894/A``, and many are the nets that cross the south row to the output buffers at the pins
(``output8014/A``, 509 ps). Global routing now runs ``repair_design`` once more after hold repair, since hold
buffers at the far end of long nets had broken the limit at about 10 pins there. In a second global route of the
same tree this left one pin over (381 ps) at the same slack and hold (-116.7 ps and +0.1 ps). The routed database
above was made before that change.

We tried the tile's repair of the routed database (``flow/tcl/extract.tcl`` and ``flow/tcl/eco.tcl``) on
``routed.odb`` in ``build/cta_eco``, with settings of the tile's form: a clock pin slew target of 50 ps, a port
skew target of 25 ps, wires split at 60 um, a slew margin of 20% and three passes of single hold buffers. It moved
74 late port registers to earlier taps and gave 11 leaves with slow clock pins a buffer each. ``repair_design``
then added 5,238 buffers on 2,828 nets, and hold repair 2,218 more. Setup read -158.3 ps, and 13,146 of the 22,450
nets were to be routed again, about as long as the first detailed route. We stopped it there and kept no settings
file, since no stage of the top runs it yet. A repair after routing with a longer wire limit, once the clock gate
enables are fixed, is the next step.

Second build by make signoff (6685985)
======================================

``make -j6 signoff SIGNOFF_RECORD=--record`` rebuilt the top from synthesis on the tile's views from the ECO of
867fc3d (every tile stage was kept by its stamp), with the RTL of 6685985: the fill path's two-entry skid buffer,
whose entries' gate enables are registers alone, and the drain skid register loaded on every take. The top's
backend stages now run at 10 threads, and the build took 95 minutes (detailed route 59 minutes, 0 DRC).

Two changes of the global route stage came from reading its first run on this RTL, which we stopped in repair:

- The port budgets count from the register whose clock arrival lies nearest the mean, chosen when the
  constraints are read. Read before any wire was estimated, they took ``u_drain_collect/next_beat``, which arrived
  116 ps after the mean once the wires were in, and 438 endpoints missed setup by up to 390.7 ps. The stage now
  reads the constraints again on the global route's wires.
- After hold repair, endpoints that it leaves take chains of hold buffers, and ``repair_design`` splits wires over
  150 um. Hold repair left no endpoint (664 buffers), so the chains were not used; the wire limit added 1,250
  buffers on 1,226 nets.

======================================  ===========  ===========  ===========
Stage                                   WNS, ps      TNS, ps      Hold, ps
======================================  ===========  ===========  ===========
Clock tree (131 gate clones)            -117.2                    +8.0
Global route, constraints read again    -233.8       -8,462.6     -83.1
Global route, repaired                  -93.3        -827.7       -29.4
Final, extracted (flow)                 -164.3       -3,720.4     -20.7
Sign-off, SS setup / worst hold         -164.3       -3,600       -20.7
======================================  ===========  ===========  ===========

The tiles' pins now arrive within 9 ps of each other (249.0 to 257.4 ps at SS), where the first build's west half
ran 30 ps slower; with the view's insertion (300.1 ps at SS) their registers sit 34 to 42 ps ahead of the top's
at SS and within 6 ps at FF.

The fill path's entries no longer appear among the misses, and neither do the port's ``fill_valid`` and the tiles'
ready OR into them. The worst paths now end at the column copies' gate clones, whose enables take the pair's
``tile_fill_valid`` and ready through wires across the column (-164.3 ps), and at the drain output register's
gates from ``drain_ready`` (-93.3 ps at global route). Hold improved from -38.7 to -20.7 ps; the shift-mode
removal on ``rst_n`` is unchanged; slew, clock-pin slew, capacitance and port skew are worse. Each is in
``signoff/pending`` with its figure.

The top's run inside ``make signoff`` (``build/signoff/cta``, ``-j 8``, 49 minutes, DRC 476 windows in most of
it) gave::

    OPEN  slack        29 of 39 items passed, 383 s
            fail setup/func/SS: -0.16427 ns (at least 0), u_fill_route/tile_fill_valid[7]$_SDFFE_PN0P_/QN to
            u_fill_route/g_column[3].u_column_gate/u_cell_clone5/ENA; 83 of 9343 endpoints miss, by 3.6 ns in all
            fail hold/func/SS: -0.020677 ns (at least 0), u_tile_6/drain_data[28] to
            u_drain_collect/g_pair[2].held_data[28]$_DFF_P_/D; 269 of 9337 endpoints miss
            fail removal/shift/SS: -0.033906 ns (at least 0), rst_n to u_reset_sync/clear_stage[0]$_DFF_PN0_/RESETN
    FAIL  electrical   1 of 13 items passed, 377 s
            fail capacitance/func/SS: 4 pins over; worst u_fill_route/_3566_/Y 27.13 fF (at most 23.04)
            fail slew/func/SS: 47 pins over; worst wire15708/A 0.5074 ns (at most 0.32)
    FAIL  clocks       13 of 16 items passed, 477 s
            fail port_skew/func/SS/clk: 0.061018 ns (at most 0.05), u_fill_route/entry_data[156]$_DFF_P_/CLK at
            0.6523, mean 0.5913; 90 of 810 port registers over
            fail slew/func/TT: 245.54 ps (at most 60), u_drain_collect/pair_valid[3]$_SDFF_PN0_/CLK; 47 of 3420 pins over
    PASS  drc          3 of 3 items passed, 2955 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL cta (not signed off): 25 passed; failed: clocks, electrical; open: slack, levels

Capacitance and port skew were new misses, not yet in ``signoff/pending``, hence FAIL rather than OPEN. Power is
441.3 mW for the array (434.4 mW of it the tiles at 54.3 mW each), the drop estimate 0.62% against 1.6%, and the
tree's skew 260.4 ps across all registers. With both misses added to ``signoff/pending`` (6b5000c), the same
run again (``signoff run signoff/cta.toml -D tile_views=build/cta_tile_backend/abstract --out
build/signoff/cta_rerun -j 10 --record``, 45 minutes) gave the same figures and::

    SIGNOFF OPEN cta (not signed off): 25 passed; open: slack, clocks, electrical, levels; not applicable: frozen,
    antenna, rebuilt, faults, record

and wrote its 15 figures to ``runs/signoff.csv``.

Own checks in the same ``make signoff``: ``scan-shift-cta`` PASS on the final netlists (all nine chains, 32
minutes), ``targets-cta`` FAIL (port-register insertion 694.0 ps and skew 104.2 ps at SS for ``clk``; SLVT 1.01%,
channels 10.03 um and the withdrawn-shape check pass), ``xcheck`` PASS. Flat timing: FAIL in the part (its parasitics' names were wrong, fixed in ffb8a8e), then run alone on the same extracted
netlists and parasitics (four sessions, 7.5 minutes)::

    flat_timing: func slow: FAIL setup: worst slack -164.3 ps, total negative -8859.8 ps
    flat_timing: func slow: FAIL hold: worst slack -67.7 ps, total negative -3162.4 ps
    flat_timing: func slow: setup u_tile_3: slack -54.8 ps, skew 128.0 ps, from u_layer_seq/cmd_wgt_addr[1]$_SDFF_PN0_/QN
        to u_tile_3/u_ctrl/queue_wgt_address[2][1]$_DFFE_PP_/D
    flat_timing: func fast: PASS setup: worst slack 124.9 ps, total negative 0.0 ps
    flat_timing: func fast: FAIL hold: worst slack -29.4 ps, total negative -2715.4 ps
    flat_timing: shift slow: FAIL hold: worst slack -56.2 ps, total negative -112.3 ps
    flat_timing: shift fast: FAIL hold: worst slack -29.7 ps, total negative -59.2 ps

Across the tiles' boundary the worst setup fell from -105.0 to -54.8 ps, since the tiles' registers now sit
about 40 ps rather than 108 ps ahead of the top's at SS; the boundary's worst hold is -8.4 ps (a tile's
``drain_data`` into its pair register), and the top's own fill and drain registers set the other figures.

Not run
=======

- No repair on the extracted top database in the flow, and no second detailed route of the top.
- No stage of the flow times the ``shift`` mode; only sign-off does, which is where the ``rst_n`` removal miss
  shows.
- The clock balance was not tuned after routing: at SS the tiles' registers sit 34 to 42 ps ahead of the top's.
- A top run with ``make signoff`` from an empty build folder.

Gate enables from local registers (not kept)
============================================

5c8d8c7 took every fill and drain gate enable at the top off the ports and off logic from across the strip: a
column copy's gate opened on a flag registered a cycle ahead while the head was for its column, and the pair's
``tile_fill_valid`` and ready chose between load and hold at the copy's 256 data inputs; the drain output register's
gate opened while a beat waited, and ``drain_ready`` chose between load and hold at its inputs. The top bench passed
(14 of 14, 224.58 products a cycle, 5 cycles a step), with 100% coverage and mutants 30 of 30 and 19 of 20, and a
review against the specification found no difference at any port.

The top was then built again on the same tile views (``make cta-route``, 6 threads) up to global route. The late
signals had not gone away; they now reached 256 hold selects in each column instead of one gate::

    worst slack max -192.9      (after the tree; drain_ready to drain_data hold selects -118.2 at the tree stage)
    worst slack max -270.1      (global route, after repair; 680 endpoints, TNS -82.6 ns)
    Startpoint: u_fill_route/tile_fill_valid[3]$_SDFFE_PN0P_
    Endpoint: u_fill_route/g_column[3].data[143]$_DFFE_PP_

The old RTL read -93.3 ps at the same stage. The change was taken back before detailed routing. The decision
between load and hold at a column copy still waits for its pair's ready from across the column, whether it drives a
gate or a data select, so the fix has to register that decision in the column (a second entry in each copy, so that
the copy loads from registers alone) or move the copies' registers beside the pair's pins. That is the next attempt
at this miss; the top bench's new stall case and the assertions from time 0 stay.

Third build: gate enables from their own column (5ed353b)
=========================================================

The RTL change of review DR-20 takes every fill and drain gate enable at the top off the ports and off registers
across the strip. Each fill column copy has two entries with pointers of its own, and the entry under its write
pointer, which is always free, loads the head in every cycle, so its gate opens on that pointer. The drain output
register and skid register became a two-entry buffer whose gates take registers alone, with a copy of the read
pointer for each 32-bit slice of the data pins. The command register is four copies, one per tile column.

A first form kept a registered flag "head for this column" in the copies' enables. Its global route read -80.6 ps
from ``fill_addr[10]`` into that flag (the pin at the strip's west end, 237 ps of wire to column 1, and the flag
clocked 174 ps ahead of the register that the port budget counts from), and one read pointer for all 256 drain
selects had read -93.1 ps at placement. Both were changed before the build below and that build was stopped.

The top was built again from synthesis on the tile views of run 4a (``build/tile_views_a``, the tree of tile run 3
with a two-round ECO), ``make cta-route CTA_TILE_VIEWS=build/tile_views_a CTA_TILE_TARGETS=``, 10 threads, and then
``cta-final`` and ``cta-gds``. The tile views are not those of tile run 4, which finished later.

=======================================  ===========  ===========  ===========
Stage                                    WNS, ps      TNS, ps      Hold, ps
=======================================  ===========  ===========  ===========
Placement (ideal clocks)                 0.0          0            -105.1
Clock tree (175 gate clones), repaired   +9.8         0            +8.2
Global route, before repair              -115.8       -2,159.8     -51.7
Global route, repaired                   -37.9        -146.1       0.0
Final, extracted (flow)                  -96.1        -1,113.0     -40.5
=======================================  ===========  ===========  ===========

Against the second build (6685985: -93.3 ps and -827.7 ps at global route, -164.3 ps and -3,720.4 ps extracted), no
gate enable is among the misses any more. Every setup miss at global route and after extraction is a drain data pin
behind the buffer's 2:1 mux::

    u_drain_collect/g_slice[6].slice_pointer$_SDFF_PN0_/QN   702.4
    u_drain_collect/place9702/Y (BUFx3, fanout 20)           749.5
    u_drain_collect/_4976_/Y, _4977_/Y (the mux)             824.9
    place9016/Y (BUFx3_ASAP7_75t_SL, 36.4 fF, 111.8 ps slew) 849.5
    wire15014/Y (BUFx12, input slew 459.1 ps)                1076.7
    drain_data[220] (out)                                    1147.7   required 1051.6

After the mux, a ``BUFx3`` drives 36.4 fF of wire toward the pin, and the repeater at its end takes 227 ps, with
the worst input slew of the top (459.1 ps against 320). This is the same long-wire class as item 9 of the open list (slew
misses on long strip wires that repair at global route did not see), and the ECO stage below is its fix. Detailed
routing took 70 minutes with the machine shared (10,277 violations after the first pass, 1,131, 758, 10, 0).

Sign-off of the third build
---------------------------

``signoff run signoff/cta.toml -D tile_views=build/tile_views_a --out build/signoff/cta -j 8 --record`` took 63
minutes, drc most of it, with the ECO trial beside it for the first 55, and wrote 15 figures to runs/signoff.csv::

    FAIL  slack    fail output_setup/func/SS: -0.075499 ns, u_drain_collect/g_slice[6].slice_pointer to drain_data[220];
                   16 of 290 endpoints miss
                   fail pending/removal/shift/*: nothing fails under the pending row: remove the row
                   fail setup/func/SS: -0.03755 ns, u_fill_route/read_pointer to u_fill_route/g_column[0].data[454];
                   21 of 11661 endpoints miss
                   fail hold/func/SS: -0.031111 ns, u_tile_5/drain_data[122] to g_pair[1].held_data[122]; 180 miss
    FAIL  electrical  fail pending/capacitance/*: nothing fails under the pending row: remove the row
                   fail slew/func/SS: 18 pins over; worst wire15014/A 0.4591 ns
    FAIL  clocks   port skew 56.2 ps at SS, 55.5 ps at TT, 59.6 ps at FF; clock-pin slew 153.64 ps at TT, 58 pins
    OPEN  levels   no run of the tile's own has judged this GDS
    SIGNOFF FAIL cta (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels

===============================  ===============================  ===============================
Item                             Second build (6685985)           Third build (5ed353b)
===============================  ===============================  ===============================
Setup, SS                        -164.3 ps, 83 endpoints          -37.6 ps, 21 endpoints
Output setup, SS                 met                              -75.5 ps, 16 endpoints
Hold, SS / FF                    -20.7 / -18.4 ps                 -31.1 / -7.4 ps
Removal, shift                   -33.9 ps                         met
Slew, SS                         0.507 ns, 47 pins                0.459 ns, 18 pins
Capacitance                      27.1 fF, 4 pins                  met
Clock-pin slew, TT               245.5 ps, 47 pins                153.6 ps, 58 pins
Port skew                        61.0 ps at SS                    56.2 at SS, 59.6 ps at FF
Drop, VDD / VSS                  0.62% at worst                   0.56% / 0.38%
Gate-level simulation            20 of 20                         20 of 20
===============================  ===============================  ===============================

The removal and capacitance rows of signoff/pending are removed, the output-setup miss has a row of its own, and the
port-skew row now covers every corner; the run has not been repeated with those rows, so its verdict stays FAIL.
The remaining setup miss is the skid buffer's single read pointer, which selects the head for the 4 x 265 data
inputs of the column copies along the strip; a copy of that pointer for each column, as for the drain slices, is
the next change. The run reported 10.37 mW of power, where the second build's run reported 441.3 mW with the tiles'
434.4 mW in it, so the tiles' share is missing from the new figure; we have not found why. The top's ``levels`` check
stays open, since the top holds the tile of run 4a and no tile run of its own judged that GDS.

ECO trial on the third build
----------------------------

``make cta-eco`` (``flow/cta/eco.tcl``, 10 threads) ran on the routed third build beside its sign-off run. Its
extraction read -76.1 ps setup, -31.1 ps hold and TNS -728.5 ps before repair. It found 97 nets longer than 150 um
with over 50 um on M2 and M3 (the longest 206.5 um, ``net8048``), gave them the RC of M6 and M7, and repaired:
82 buffers on 83 slew misses, 5 buffers for 50 setup endpoints and 272 hold buffers, after which its estimate read
+10.8 ps setup and +3.0 ps hold. It then routed 711 changed nets again and the 97 long nets on M6 and M7. The
detailed route stopped once on DRT-1231 (``g_pair[3].held_data[176]/SE``), lost that pin's net's wires and started
again, and its first pass ended with 7,284 violations after 27 minutes. We stopped it there to give the sign-off run
the machine, so no routed result of the ECO exists, and ``cta-final`` still reads the routed database. Its next run
should have the machine to itself.

Clock-tree trials at the tree stage (not kept)
----------------------------------------------

Two changes to ``flow/cta/cts.tcl`` were tried on the third build's placed database (tile views of run 4a) with
``make cta-cts`` alone, and judged by the stage's own ``report_clock_balance`` on placement estimates at the slow
and fast corners. On the third build these estimates had foretold sign-off's port skew within a few picoseconds
(-52.9 to +57.1 ps at the tree stage, 56.2 ps at SS in sign-off). Neither went into the flow.

1. Long leaves split: every tree net that drives a register or a gate and whose sinks span more than 50 um was split
   along its longer axis into groups of at most 50 um, each with a ``BUFx12`` at its centre. 34 leaves took 68
   buffers, and registers that had shared a long leaf with distant ones came out later still: the port registers
   spread wider (SS -74.6 to +68.5 ps, FF -37.8 to +57.5 ps), so the change was taken back. The 58 clock pins over the
   clock-slew limit in sign-off lie on such leaves (up to 168 um of sinks under one ``BUFx12``), so the leaves still
   need bounding, but by the tree builder's clustering rather than by a buffer level added after it.
2. Port-register trim: port registers grouped by the first gate clone above them (or their leaf), and each group
   moved toward the register mean at SS, a late group's root pins up one tree level and an early group's root pins
   behind a ``BUFx12``, in up to four rounds. With one move up a group, the group means went from -51.3..+50.2 ps to
   -18.2..+46.7 ps at SS, but from -23.6..+55.5 to -16.5..+61.9 ps at FF: the late group left is three drain slice
   pointers at the end of a 128 um leaf wire, which a move up does not shorten, and it is later at FF than at SS.
   With two moves up, groups overshot and ended at -69.8 ps at SS. The first form stopped with EST-0104 when a
   buffer went in after pins had been moved without new estimates. The trim fixes the early gate clones; the late
   side needs the same bounded leaves as trial 1, and both corners in its measure.

Register bands, cluster bounds and a two-corner port trim (kept)
----------------------------------------------------------------

The cause of the long leaves is in the tree builder's clustering: it scales the sinks' region to a unit square and
divides ``-sink_clustering_max_diameter`` by the region's shorter side. The strip's sinks span 588.7 x 16.2 um, so a
diameter of 40 bounded nothing along the strip, and only the cluster size of 20 did (``clk_regs`` came out as 12
clusters of 20, up to 166 um wide). The builder also balances the gate clones by the delay of the trees below them,
but its own register tree only by wire length, which left the free registers about 90 ps apart. Three changes to
``flow/cta/cts.tcl`` address both:

- Register bands: the 239 free registers get a ``BUFx12`` for each band of at most 24 registers and 40 um, as the
  gate clones do, so the builder balances them with the gates.
- Cluster bounds: both clustering diameters are scaled by the sinks' aspect ratio (0.0275), so they bound a leaf
  along the strip.
- Port trim: the port registers are grouped by the gate or band buffer above them, and a group over 20 ps from the
  register mean at either corner moves, a late group's root up past its buffer, an early one behind a delay buffer
  sized from ``BUFx2`` to ``BUFx12``. Each round is measured at both corners together, and a move that brings its
  group no closer is undone (at most three rounds, about 30 s).

The change was judged at the tree stage on the third build's placement, then run from synthesis on the routed
tile's views of the clean build (tile run 4 reproduced, see ``runs/clean_build.rst``) to global routing, and
stopped in detailed routing to give the clean build the machine. The clean build is the same RTL and tile views
with the tree of 4c5702a:

===================================================  =====================  =====================
Tree stage, placement estimates                      4c5702a (clean)        With the change
===================================================  =====================  =====================
``clk`` registers, SS                                460.7 to 626.8 ps      478.7 to 562.1 ps
``clk`` registers, FF                                289.9 to 428.0 ps      303.5 to 347.4 ps
Fill and drain port registers, SS                    -39.1 to +91.4 ps      -14.2 to +16.3 ps
Fill and drain port registers, FF                    -21.1 to +83.4 ps      -9.7 to +5.6 ps
Tree stage setup / hold                              -4.7 / +8.6 ps         -12.6 / +8.8 ps
Global route setup / TNS / hold                      -67.1 / -551.1 / -8.6  -58.4 / -437.1 / +0.1
===================================================  =====================  =====================

On the third build's placement the tree stage read port registers within -15.7..+17.9 ps at SS and -10.3..+12.3 ps
at FF, with no register clock pin over 60 ps of slew on the slow and fast estimates (was 149 ps on 62 pins). At
global route on that placement, setup was -49.2 ps against -37.9 ps before: moving the port registers to the mean
took away skew that had helped the fill and drain data paths (``drain_ready`` into the slice pointers, and the slice
pointers to ``drain_data``). The clock slew at TT, routing, the ECO and sign-off have not been run with the change.
