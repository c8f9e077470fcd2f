=============================
Tile abstract, placed views
=============================

The top places the tile eight times as one block, so it needs the tile's LEF and one Liberty view a corner. We
wrote them from the placed tile, ``build/cta_tile/placed.odb``, with ``make -j3 abstract NUM_CORES=3``. That run
repeated synthesis and placement, since the constraints had changed. Synthesis gave the same netlist, and
placement the same figures as before (worst setup slack 7.4 ps, hold -13.1 ps before the tree, 51,063 cells). The
views are under ``build/cta_tile/abstract`` and the top finds them through ``TILE_LEF``, ``TILE_LIB_SS``,
``TILE_LIB_TT`` and ``TILE_LIB_FF``.

How the views are written
=========================

Each view has an openroad session of its own. The Liberty sessions load one corner only, SS, TT or FF, with
the kit's LVT and SLVT libraries and the SRAM's view, so that no view takes another corner's delays. They read
the tile's constraints with ``TILE_ABSTRACT=1``, which leaves out the port drivers and loads, and with
``scan_en`` free, so that the shift arcs are in the view too. Parasitics are estimated from placement, and
``write_timing_model`` writes the view. The LEF comes from ``write_abstract_lef -bloat_occupied_layers``.

The switch matters. With the flow's ``BUFx4`` drivers and 10 fF loads, the SS view came out as follows.

===================================  ==================  =====================
SS view                              Flow's constraints  ``TILE_ABSTRACT=1``
===================================  ==================  =====================
``fill_valid`` setup, rise           205.9 ps            200.6 ps
``fill_valid`` hold, rise            -116.9 ps           -111.9 ps
``drain_valid`` at 1.44 fF, rise     182.1 ps            154.3 ps
Clock insertion, max rise            1,288 ps            629 ps
===================================  ==================  =====================

The driver counts twice, once in the view and once at the top, and it makes hold look 5 ps easier. The load
is added to every load of the output tables, so each clock-to-output arc was 28 ps longer at SS. The clock
insertion delay is set to zero afterwards, as the caveats below explain.

LEF
===

=========================  =======================================================
Item                       Value
=========================  =======================================================
Size                       151.578 x 154.440 um
Signal pins                297 inputs and 269 outputs, on M3 at the south edge
Supply pins                ``VDD`` and ``VSS``, 28 M5 straps each, 0.12 um wide
Obstructions               M1 to M5 over the core and the pin edge, and the Vt implant layers
Free above the tile        M6 and up
=========================  =======================================================

A placed tile has no signal wires yet, so every layer it uses is blocked whole. We tried pin access in a
scratch session outside the flow. Three nets from top-level pins to the tile's ``clk``, ``fill_valid`` and
``drain_valid`` were routed on M2 to M7 by global and detailed routing, with no violation. We did not try the
top's power grid on the M5 pins.

Timing arcs
===========

We read the LEF and the three views back in openroad (``read_lef``, then ``read_liberty -corner`` for each). All
566 signal pins of the LEF are in each view. We then timed the views in sta, through a scratch wrapper around one
tile, with an ideal 1.0 ns clock, zero port delays and 10 fF on each output. Setup and hold are the check values
at the tile's pins, and clock-to-output is the arrival at 10 fF.

===================================  ==========  ==========  ==========
Arc                                  SS          TT          FF
===================================  ==========  ==========  ==========
``fill_valid`` setup                 202.9 ps    156.8 ps    120.8 ps
``fill_valid`` hold                  -111.9 ps   -78.0 ps    -60.7 ps
``fill_data[0]`` setup               130.1 ps    92.1 ps     72.3 ps
``fill_data[255]`` setup             120.8 ps    84.7 ps     66.0 ps
``cmd_valid`` setup                  389.2 ps    292.8 ps    230.9 ps
``rst_n`` setup                      276.7 ps    215.4 ps    173.4 ps
``scan_en`` setup                    1,300.7 ps  1,028.4 ps  875.9 ps
``drain_valid`` clock-to-output      177.4 ps    122.5 ps    91.6 ps
``drain_data[0]`` clock-to-output    167.1 ps    113.0 ps    82.7 ps
``busy`` clock-to-output             261.1 ps    188.5 ps    148.5 ps
===================================  ==========  ==========  ==========

The flow leaves the setup of ``scan_en`` unrepaired, since it moves only in shift at 10 ns and is held low in
func. ``report_lib_cell`` stopped with a segmentation fault on all three views when it came to the arcs, so the
figures above come from the wrapper.

Against the placement run
=========================

The placement run's worst path starts at ``cmd_valid``. Its report gives the pin 412.6 ps before the capture
edge (383.2 ps of path and 29.4 ps of library setup). We timed the same path in the SS session with the
driver left out, and then with the derates at 1.0 as well.

==============================================  ==========
``cmd_valid`` setup at SS                       Value
==============================================  ==========
Placement run, with driver and 5% derate        412.6 ps
Without the driver                              407.1 ps
Without the driver and the derates              389.2 ps
SS view                                         389.2 ps
==============================================  ==========

The view equals the underated path. ``write_timing_model`` ignores the derates, and a view written with all
derates at 1.0 was the same to the last digit. A 5% late derate at the top would scale the clock-to-output arcs,
which are cell delays, back to the tile's own figure (177.4 ps times 1.05 is 186.3 ps, and the tile's report
gives 186.6 ps). Setup and hold are checks, which no cell delay derate scales, so each input's setup is about 5%
of its inner path short (18 ps on ``cmd_valid``). A ``set_timing_derate -cell_check`` on the tile's cell at the
top would cover it. We have not tried that.

Caveats
=======

The views are estimates until the routed tile exists, and ``TILE_ABSTRACT_SOURCE`` then names its database,
with ``TILE_ABSTRACT_SPEF`` for its parasitics.

- Clocks are ideal and there is no tree. ``write_timing_model`` still timed the clock through the unbuffered
  clock-gate branches and wrote 629 ps of insertion delay at SS. A top with ideal clocks takes that off every
  clock-to-output arc, and ``drain_valid`` came out at -452 ps. The arcs were timed with ideal clocks, so the
  script sets the insertion delay to zero before the tree.
- ``clk`` shows 470 fF of pin capacitance, the whole unbuffered clock net. After the tree it is one buffer's
  input.
- Input arcs are single values taken at a zero input slew, so a slow driver at the top is not seen inside the
  tile. The ``BUFx4`` driver's slew cost about 4 ps on ``cmd_valid``.
- Six command address inputs (``cmd_act_addr[4]``, ``[6]`` and ``cmd_wgt_addr[0]``, ``[1]``, ``[3]``, ``[4]``)
  load their pins with 13 to 17 fF, since repair put a ``BUFx12f`` right at the pin in place of the input
  buffer. The other inputs load 0.9 to 1.1 fF.
- ``VDD`` and ``VSS`` appear in the views as inputs without arcs, because ``write_timing_model`` writes no
  supply pins.
- No GDS is written yet, since the tile is not routed.
