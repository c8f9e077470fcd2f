=========================
Top placement, first pass
=========================

We ran the top ``cta`` from synthesis through scan insertion and placement, on the abstract of the placed tile in
``build/cta_tile/abstract``, with ``make cta-place``, then ``make cta-early``, ``make cta-check-floorplan`` and
``make cta-check-floorplan-case``. Clocks are ideal at this stage, the parasitics are estimated from placement, and
the tile is timed by its Liberty views. Every stage ran with ``NUM_CORES=6``.

Flow
====

- Floorplan (``flow/cta/floorplan.tcl``). The shared step ``flow/tcl/scan_swap.tcl``, which the tile's floorplan
  uses too, rebuilds every DFFHQN flop as its SDFH twin with SE on ``scan_en``. It swapped 3,418 flops and left
  only the two DFFASRHQN flops of the ``rst_n`` synchronizer. The keep-outs (every channel and margin but the south
  margin and the south half of the middle channel) are areas without rows, and soft blockages keep global
  placement out of the south margin and the middle channel.
- Scan (``flow/cta/scan.tcl``). A global placement with the pins places the flops, and each flop's domain is traced
  from its clock pin through clock gates to ``clk`` or ``hclk``. The strip's core flops are cut into eight bands of
  equal count from north to south, and band c goes between the last tile's ``scan_out[c]`` and the port, from east
  to west. Chain 8 takes every ``hclk`` flop. No chain begins or ends on a synchronizer's first stage.
- Placement (``flow/tcl/place.tcl``). Timing-driven global placement at a density of 0.5, port buffers, design and
  setup repair with a 20 ps margin, detailed placement with a displacement of up to 1,000 sites and 400 rows, and a
  second repair and legalization. Setup repair sees both corners, and the slow corner binds. Synthesis uses LVT
  only, and repair may use SLVT. Databases: ``scan.odb``, ``place_global.odb``, ``place_repair.odb``,
  ``placed.odb``.
- Constraints. The flow reads ``constraints/cta.sdc`` with ``scan_en`` free and then ``flow/cta/flow.sdc``. That
  file derates the tile's setup and hold checks by 10%, the derate that the SDC gives the tile's delays, since the
  views carry each input's check as one value that no delay derate scales. It also cuts the setup paths from
  ``rst_n`` to the outputs, which exist only through the shift bypass of the reset synchronizer.

Each stage reruns when the hash of its inputs changes, as the tile's do.

Floorplan and scan
==================

========================================  ==========================================
Figure                                    Value
========================================  ==========================================
Die                                       656.3 x 358.9 um
Strip between the tile rows               29.97 um tall
Channels between tiles                    9.99 to 10.03 um
Strip rows                                18,011 um2
Cells in the strip, taps included         2,260 um2, 12.5% of the strip's rows
Cells outside the strip                   2,223, 102 um2, port buffers and taps
Standard cells at the floorplan           11,289, 1,908 um2, taps aside
Standard cells placed                     14,130, 2,268 um2, taps aside, 3,525 buffers
Taps and end caps                         3,204, 93 um2
SLVT cells placed                         1
========================================  ==========================================

We define the strip's utilization as the area of the standard cells whose centre lies between the two tile rows,
taps included and fill left out, over the area of the rows there.

=======  ======  =====  ===========
Chain    Clock   Tiles  Strip flops
=======  ======  =====  ===========
0 to 7   clk     8      417 or 418
8        hclk    0      76
=======  ======  =====  ===========

Timing at placement
===================

``make cta-place`` ended with::

    worst slack max 28.4
    worst slack min -105.9
    tns max 0.0
    place: cells by flavour L 17333 SL 1

This is setup at the slow corner with 5% derates on cells and nets, 10% on the tile's delays and checks, 30 ps of
setup uncertainty on ``clk`` and 120 ps on ``hclk``, scan flops and the RTL's 14 clock gates in. The hold figure is
before the clock tree and hold repair. Its worst paths are the ``hclk`` domain's, whose 120 ps of hold uncertainty
none of its one-cell paths covers yet.

We read the worst path of each interface in a separate session on ``placed.odb``.

=================================  ========  ==============================================================
Interface                          Slack     Worst path
=================================  ========  ==============================================================
Strip to tile command pins         28.4 ps   ``u_layer_seq/cmd_valid`` to ``u_tile_3/cmd_valid``
Fill ports to the strip            68.5 ps   ``fill_valid`` to ``u_fill_route/ready``
Strip to ``fill_ready``            81.2 ps   ``u_fill_route/ready`` to ``fill_ready``
``drain_ready`` to the strip       84.0 ps   to the clock gate of ``u_drain_collect``'s output register
Strip to drain ports               89.2 ps   ``u_drain_collect/drain_tag[1]`` to ``drain_tag[1]``
Strip to tile ``rst_n``            92.9 ps   ``u_reset_sync/timed_stage[1]`` to ``u_tile_7/rst_n``
Tile ``fill_ready`` to the strip   159.4 ps  ``u_tile_3/fill_ready`` to ``u_fill_route/ready``
Tile ``cmd_ready`` to the strip    159.8 ps  ``u_tile_7/cmd_ready`` to a credit counter of ``u_layer_seq``
Strip to tile ``drain_ready``      220.3 ps  ``u_drain_collect/next_tile[0]`` to ``u_tile_3/drain_ready``
Strip to tile fill pins            331.4 ps  ``u_fill_route/tile_fill_valid[7]`` to ``u_tile_7/fill_valid``
Tile drain pins to the strip       434.4 ps  ``u_tile_0/drain_data[229]`` to its pair register
AHB-Lite ports                     1,446 ps  to ``hrdata[5]``, against a 4.0 ns period
``clk`` to ``hclk``                549.7 ps  of the 1.0 ns bound
``hclk`` to ``clk``                740.2 ps  of the 1.0 ns bound
=================================  ========  ==============================================================

The command broadcast binds. The tile needs ``cmd_valid`` 428 ps before the edge (389 ps in its SS view, plus
10%), and the sequencer stands at the strip's west end (x = 67 um), so the broadcast crosses 500 um to tile 3
through five BUFx6f. We have not found what draws the sequencer west. Its configuration inputs come from
``u_ahb_regs`` at the west end, over crossing paths with 740 ps to spare, and a sequencer at the strip's middle
would halve the distance to the far tiles.

The port paths cross the south row of tiles. ``fill_valid`` enters at x = 45.5 um, goes through one BUFx12 in the
south margin and straight up over ``u_tile_4`` (157 um, 65 ps) to the strip.

Steps to this result
====================

==================================================================  ==========  ==========
Run                                                                 WNS         TNS
==================================================================  ==========  ==========
Keep-outs as placement blockages                                    stopped     stopped
Keep-outs without rows, displacement up to 400 rows                 -14.3 ps    -26.9 ps
Soft blockages over the south margin and the middle channel         -9.5 ps     -18.6 ps
Setup margin of 20 ps                                               -19.3 ps    -49.7 ps
Empty adder map and ``-noabc`` in synthesis                         -8.6 ps     -12.5 ps
Stitching after a global placement with the pins                    28.4 ps     0
==================================================================  ==========  ==========

- The detailed placer counted every tap and end cap under a hard blockage as a cell outside the rows (DPL-0004,
  11,021 cells), and could not legalize two repair buffers that stood in a blocked channel (DPL-0036). Keep-outs
  now have no rows, and legalization may move a cell by 400 rows, since global placement leaves cells over the
  tiles. The largest move in the last run was 76 um.
- Without guides, global placement drew logic into the middle channel and the south margin, and the port paths ran
  along the margin to the channel and up it.
- With the stock adder map, the sequencer's 16-bit block counter was a ripple of 14 HAxp5 cells, which repair can
  only buffer (``u_layer_seq/block_count[0]`` to ``block_count[14]``, -19.3 ps). Repair had mended it by buffering
  before, and it became the worst path once repair worked to the 20 ps margin. The top now synthesizes like the
  tile, and ``u_layer_seq`` went from 1,039 to 901 cells.
- The scan stage placed without the pins at first, and the chains then held the output registers where that
  placement had left them: ``u_drain_collect/drain_data[243]`` stood at x = 212 um, its pin at x = 570 um.

Congestion
==========

A global route of ``placed.odb`` on M2 to M7, in a session outside the flow, had no overflow. Usage was 17.6% on
M2, 13.3% on M3, 20.6% on M4, 3.0% on M5, 8.5% on M6 and 3.3% on M7, for 626,105 um of wire.

With parasitics from that route, setup was -58.2 ps at 11 endpoints (TNS -264.8 ps), all on one stage of
``u_fill_route``: from ``read_pointer`` through the head multiplexer of the fill skid buffer to the column copies
``g_column[c].data``. The worst path runs from ``read_pointer`` (x = 225 um) through five buffers to the entry
multiplexer of bit 221 at x = 516 um, an AND2x2 and an AOI21x1 next to the entries, which stand near their fill
pins. From there it runs back west through three BUFx6f to ``g_column[0].data[221]`` at x = 173 um, about 630 um of
wire in the cycle. The placement estimate gives the same stage 63.8 ps. The cause is in the RTL: the head select
drives 542 gate inputs, two for each of the 267 multiplexed bits of the head, and each multiplexer output drives the
four column copies across the strip in the same cycle. The port paths were 36 to 56 ps better with the route's
parasitics, since their wires over the tiles lie on M6 and M7.

Checks
======

``make cta-early`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 7 s
    PASS  exceptions   3 of 3 items passed, 40 s
    PASS  constrained  19 of 19 items passed, 40 s
    PASS  sdc          23 of 23 items passed, 41 s
    SIGNOFF PARTIAL cta (not signed off): 5 passed

``make cta-check-floorplan`` (``scripts/check_floorplan_cta.tcl``) passed every item on ``placed.odb``:
utilization of the strip at most 60%, channels of at most 12 um, tiles 0 to 3 in R0 in the north row and 4 to 7 in
MX in the south row, column by column, the 533 fill, drain and ``clk`` pins on the south edge on M7 in the order of
the interface document, ``clk`` at the edge's middle, the 116 AHB-Lite, reset and test pins on the west edge on
M6, nine chains with eight tiles in each core chain and every strip flop on its clock's chain, ``scan_en`` on every
SE, and no signal net or pin above M7. ``make cta-check-floorplan-case`` runs it on
``tests/cases/floorplan_cta_bad.tcl``'s copy of the database, with a tile flipped, a channel widened, 30,000
buffers in the strip, pins swapped and moved, a broken chain and a signal wire on M8. It failed all six items, each
with its own message.

``scripts/check_withdrawn.py --lef build/cta_tile/abstract/cta_tile.lef`` passed on ``synth.v`` and ``placed.v``.

Run times
=========

============================  ============================  =============================================
Stage                         Target                        Time
============================  ============================  =============================================
Tile synthesis                ``synth``                     2 min 26 s
Tile floorplan                ``floorplan``                 15 s
Tile power grid               ``pdn``                       44 s
Tile scan                     ``scan``                      32 s
Tile placement                ``place``                     6 min 36 s, 5 min 41 s of it global placement
Tile abstract, four views     ``abstract``                  47 s with ``make -j3``
Top synthesis                 ``cta-synth``                 22 s
Top floorplan                 ``cta-floorplan``             13 s
Top power grid                ``cta-pdn``                   2 min 40 s
Top scan                      ``cta-scan``                  33 s
Top placement                 ``cta-place``                 1 min 48 s to 2 min 40 s
Top early check, placed       ``cta-early``                 38 to 43 s
Top early check, synthesized  below                         22 s
Top floorplan check           ``cta-check-floorplan``       5 s
Its bad case                  ``cta-check-floorplan-case``  8 s
Early drop analysis           ``cta-early-drop``            3 min 32 s
Pictures                      ``cta-picture``               3 s
============================  ============================  =============================================

The early check on the synthesized netlist is ``signoff run signoff/cta.toml --early build/cta/synth.v``, which
judges no taps. The tile's power grid, scan, placement and abstract were timed by their files in its last run
through ``make cta-place``, its floorplan in a run of that stage alone, and its synthesis by the tool's own log.

Pictures
========

.. image:: cta_placed.png
   :width: 600

.. image:: cta_placed_strip.png
   :width: 600

``make cta-picture`` draws the placed die with ``scripts/layout_picture.tcl`` and the middle of the strip with
``flow/cta/strip_picture.tcl``. On the die a standard cell is smaller than a pixel, so only the tiles, channels and
margins show. The strip's cells crowd its south half, next to the south row's pins and the south ports, while the
north half holds little beyond the taps. The middle channel below the strip is empty for the clock trunk.

Not run
=======

No clock tree, hold repair, routing or extraction was run. Port budgets against the mean clock arrival, clock
skew and the tile's real clock insertion are judged only after the tree, and the tile's views give an insertion
delay of zero until the tile has its own tree. The global route above was a trial outside the flow. No scan shift
was simulated on the stitched netlist.
