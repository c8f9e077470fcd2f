==========================
Tody-CTA integration notes
==========================

The array ``cta`` is a hard block of 656.3 x 358.9 um (``make cta-floorplan``, 1766ce6). Eight copies of the
hardened tile ``cta_tile`` stand in two rows, and the top's own logic lies in a strip between them. Signals route
on M2 to M7, and the block is fed from bump pads on its own M8 and M9 mesh. Port behaviour is in the Tody-CTA
interface, and sizes and budgets are derived in the Tody-CTA specification.

The design is not signed off (see Open items). Every figure names the run and commit it comes from. The top's
figures rest on the tile's abstract, and figures on SRAM paths rest on the SRAM's typical-only view, so both are
estimates.

Ports and pin placement
=======================

Every signal pin is on the south or the west edge, and the north and east edges carry none. The floorplan stage
places them with ``flow/cta/pins.tcl``, which ``flow/tcl/floorplan.tcl`` sources, and takes the orders from
``flow/cta/pin_order.tcl``. ``make cta-check-floorplan`` checks edge, layer and order on the placed database.

=======  =====  ==========  =====  ==========================================================================
Edge     Layer  Pitch, um   Pins   Ports
=======  =====  ==========  =====  ==========================================================================
South    M7     1.024       533    ``fill_*``, ``drain_*`` and ``clk``, west to east in the global buffer's order
West     M6     0.512       116    ``hclk``, ``hresetn``, AHB-Lite, ``irq``, ``rst_n`` and scan, north to south
=======  =====  ==========  =====  ==========================================================================

Pins are 0.4 um deep. The supply pins are the bump pads on M9 (see Supply).

South edge
----------

``pin_order.tcl`` reads the table of the Tody-CTA interface, section South edge pin order, at every floorplan, so
the pins stand in the global buffer's order exactly as that table gives it, and a change to the table moves them
at the next floorplan. The control group comes first (``fill_valid``, ``fill_ready``, ``fill_addr``,
``drain_valid``, ``drain_ready``, ``drain_tag``). Then the data follow interleaved by byte (fill byte 0, drain byte
0, fill byte 1 and so on to drain byte 31), with ``clk`` between byte 15 and byte 16. Bits ascend from west to east.

``clk`` takes the M7 track nearest the middle of the edge, and the other pins follow at 1.024 um on either side,
276 to the west and 256 to the east. With the die above, the run spans about x = 45.5 to 590.3 um. These two
positions are derived from the settings in ``flow/cta/settings.tcl`` and were not read from a layout.

West edge
---------

The west group is centred on the strip's height, next to the AHB slave, the register file and the synchronizers at
the strip's west end. Buses take their bits in ascending order from north to south.

=====  ==========================================================================================  =====
Order  Ports                                                                                       Pins
=====  ==========================================================================================  =====
1      ``hclk``, ``hresetn``                                                                       2
2      ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hready``, ``haddr``,  59
       ``hwdata``
3      ``hreadyout``, ``hresp``, ``hrdata``, ``irq``                                               35
4      ``rst_n``                                                                                   1
5      ``scan_en``, ``scan_in``, ``scan_out``                                                      19
=====  ==========================================================================================  =====

Tile pins
---------

The tile's pins are on its south edge on M3 (``flow/cta_tile/pins.tcl``). Each bank column has its fill and drain
slices below it, interleaved by byte, and the control group stands at the middle of the edge with ``clk`` at its
centre. Tiles 0 to 3 stand in R0 in the north row and tiles 4 to 7 in MX in the south row, so every tile's pins face
the strip. The chip sees none of these pins.

Clocks and port budgets
=======================

==========  =====  ========  ========================  ======================================================
Clock       Mode   Period    Uncertainty, setup/hold   Drives
==========  =====  ========  ========================  ======================================================
``clk``     func   1.0 ns    30 ps / 8 ps              tiles, sequencer, fill and drain paths
``hclk``    func   4.0 ns    120 ps / 120 ps           AHB slave, register file, fabric side of the crossings
``clk``     shift  10.0 ns   30 ps / 8 ps              chains 0 to 7
``hclk``    shift  10.0 ns   120 ps / 120 ps           chain 8
==========  =====  ========  ========================  ======================================================

In func the two clocks are asynchronous, with no phase or ratio assumed. The interface's counts in ``hclk`` cycles
hold at the rated 250 MHz and 1.0 GHz. Every crossing ends at a two-flop synchronizer, or at configuration registers
that load only after a synchronized start. The constraints hold each crossing to 1.0 ns without clock latency and
check no hold across it (``constraints/cta.sdc``, section CROSSINGS), and ``signoff/cta.toml`` lists each crossing
with its scheme.

In shift both clocks run at 100 MHz. The same crossing exceptions apply, and no chain mixes the clocks, so the
repository sets no phase between them. Our scan shift simulation moves each clock's chains with the other clock
stopped (``runs/own_checks.rst``). Sign-off and the hand-off SDC hold ``scan_en`` by case analysis at 0 in func and 1
in shift, while the flow leaves it free. The repository has no capture mode for at-speed test.

``clk`` enters at the middle of the south edge, and ``hclk`` is the northmost pin of the west group. The port-register
targets of the specification are 650 ps insertion and 100 ps skew on ``clk``, and 150 ps and 100 ps on ``hclk``.
The own targets check of the eighth clean build (``make signoff`` from an empty build folder, the top's stages at
1769b7d) read 619.9 ps and 42.3 ps on ``clk`` and 145.4 ps and 2.4 ps on ``hclk``, at SS (estimates, on the tile's
abstract).

Port budgets
------------

A budget is the latest arrival allowed at an input, or the time by which an output is due, counted from the mean
clock arrival at the block's own registers. The hand-off SDC counts it from one named register, the one nearest that
mean at all three corners. The earliest is 0 on every port. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output loaded with 10 fF. The figures are the specification's, in ``constraints/cta.sdc`` and
``constraints/cta_tile.sdc``.

=========================================  =====  =======  =======  ===================================
Ports                                      Clock  Input    Output   Mode
=========================================  =====  =======  =======  ===================================
``fill_*``, ``drain_*``                    clk    400 ps   450 ps   func
``h*`` (``hresetn`` included), ``irq``     hclk   2.0 ns   2.0 ns   func
``scan_in[7:0]``, ``scan_out[7:0]``        clk    0.5 ns   0.5 ns   func
``scan_in[8]``, ``scan_out[8]``            hclk   0.5 ns   0.5 ns   func
``scan_en``                                both   0.5 ns            func
``rst_n``                                  none   1.0 ns            func, max delay without clock latency
Every port, ``rst_n`` as a ``clk`` input   own    4.0 ns   4.0 ns   shift
Every tile port                            clk    0.55 ns  0.55 ns  func, and 4.0 ns in shift
=========================================  =====  =======  =======  ===================================

``rst_n`` has no hold or removal check in func, since it is asynchronous at the pin. Its path to ``fill_ready`` and
``drain_valid`` is the block's only path from an input to an output.

Resets
======

Each domain has its own reset, active low at its pin. ``rst_n`` is asynchronous at the pin, and ``hresetn`` is
synchronous to ``hclk`` as AHB-Lite defines HRESETn. Both must be held low for at least 8 ``hclk`` cycles (32 ns)
with both clocks running, because every register but the two flops of the ``rst_n`` synchronizer resets
synchronously. The repository gives no order between the two releases. Our four-state run releases them together
(``runs/own_checks.rst``), and the outcome of a reset of either domain alone is given below.

The core reset passes through these stages (``rtl/reset_sync.sv``, ``rtl/cta_tile.sv``):

- ``u_reset_sync`` clears its two flops at once and releases them after two ``clk`` edges. Its output gates
  ``fill_ready`` and ``drain_valid`` at the ports directly, so no transfer completes at an edge 1 ns or more after
  ``rst_n`` falls.
- Two timed flops follow. They drive every synchronous reset and clock-gate enable of the strip and the tiles'
  ``rst_n``.
- Each tile registers its ``rst_n`` once more, and takes commands and fill words from the cycle after it leaves
  reset.
- ``fill_ready`` rises only once the tiles are out of reset, so a word offered in the first cycle after release is
  kept. ``STATUS.CORE_RESET`` follows the core reset two to three ``hclk`` cycles late, and a START while it reads 1
  gives ERROR.

A reset of ``rst_n`` alone abandons the running layer. A drain block cut by it is lost, so the global buffer must
take the same core reset. Fill words taken but not yet written (up to three in the array and one in each tile) may
be lost and must be sent again. Store words already written are kept, so a layer can start again without a full
refill. The fabric side sees BUSY fall, DONE is not set, and a start request the core had not taken is cancelled.

A reset of ``hresetn`` alone clears the register file and the AHB slave, and an access in the first cycle after it
is served. The core is not reset. A running layer completes with its own copy of the configuration, BUSY stays 1
until it ends, and its DONE is set once the fabric side is out of reset. Software must not assert ``hresetn``
within 4 ``hclk`` cycles after a START write, because the layer's configuration is then undefined.

In shift the core reset comes from the pin around the synchronizer, whose flops are on no chain, and ``rst_n`` is
held high and timed as a ``clk`` input.

Supply
======

The chip feeds the block at bump sites on a 40 um grid centred on the die, with VDD and VSS alternating in both
directions (``flow/cta/bumps.tcl``). The die holds 17 columns by 9 rows of sites, 77 VDD and 76 VSS. Each site is a
16 um pad on the M9 straps of its net, and that pad is the net's pin. Three straps of the pad's net lie under it,
each cut into three boxes, which gives nine feed points a pad. ``flow/cta/sources.tcl`` (``make cta-sources``)
writes them into the ``[power]`` table of ``signoff/cta.toml``, where the chip's bump positions can be checked.

================  ==========  ==========  ================================================================
Layer             Width, um   Pitch, um   Placement
================  ==========  ==========  ================================================================
M9 and M8 mesh    1.4         5.0         eight pitches a bump pitch, aligned so that pads sit on their net
M7 straps         0.544       10.24       midway between south pins, ten pin pitches apart
M6 straps         0.288       5.12        midway between west pins, landing on the tiles' M5 straps
M5 straps         0.12        5.4         down to the M1 and M2 rails of the top's own rows
================  ==========  ==========  ================================================================

The pitch is that of a VDD and VSS pair. The grid is built by ``flow/cta/pdn.tcl`` with its sizes in
``flow/cta/settings.tcl``. M8 and M9 carry supply alone, which sign-off's routing check holds.

Static drop
-----------

The static drop may reach 2% of the supply per rail over both levels, since their drops add. The specification
gives 0.8% to the tile and 1.2% to the top, 5.6 mV and 8.4 mV at the typical corner's 0.7 V. Each active 256x64
macro counts 2 mW.

=========  ======  ========================================  ==================================================
Level      Share   Measured                                  Run, commit
=========  ======  ========================================  ==================================================
cta_tile   0.8%    0.42% VDD, 0.46% VSS, fed only at the     tile sign-off of the eighth clean build, 1769b7d
                   top's M6 crossings, 58.1 mW               (``runs/clean_build.rst``)
cta        1.2%    0.62% VDD, 0.68% VSS, 476.9 mW with each  top sign-off of the same build, 1769b7d
                   tile at its own 58.13 mW
=========  ======  ========================================  ==================================================

Over both levels the drop adds to 1.040% on VDD and 1.139% on VSS, against 2% (``make check-targets-final-cta`` in
the same ``make signoff``).

Scan
====

Every flop is a scan flop except the two of the ``rst_n`` synchronizer. The macros are outside the chains, and the
design has no memory self-test. Chain c of the top runs from ``scan_in[c]`` through chain c of ``u_tile_0`` to
``u_tile_7`` and then through a band of the strip's ``clk`` flops to ``scan_out[c]``. Chain 8 holds every ``hclk``
flop. No chain begins or ends on a synchronizer's first stage, and none mixes clocks. ``flow/tcl/scan.tcl`` stitches
the tile by location, and ``flow/cta/scan.tcl`` adds the strip's flops after a global placement with the pins.

=========  ======  ================================  ===========  ================================================
Chain      Clock   Contents                          Flops        Run, commit
=========  ======  ================================  ===========  ================================================
0 to 7     clk     chain c of 8 tiles, 417 or 418    5,273 to     ``make scan-shift-cta`` on the placed top,
                   strip flops                       5,282        c3eecae
8          hclk    every ``hclk`` flop               76           same run
tile 0-7   clk     one strip of the tile's core      607 (one     ``make scan-shift-cta_tile`` on the placed
                                                     chain 608)   tile, 38b9a32
=========  ======  ================================  ===========  ================================================

Chain c uses ``scan_in[c]`` and ``scan_out[c]`` at both levels. The lengths of the final netlists were not
recorded. The top's RTL changed after c3eecae, so its strip bands may differ. ``make signoff`` at 6685985 shifted all
nine chains of the final top with its tiles' final netlist (PASS, ``runs/own_checks.rst``).

Hand-off views
==============

``make handoff`` writes one folder a level, ``build/handoff/cta_tile/`` and ``build/handoff/cta/``, and reads each
view back with the tool that uses it. On the seventh clean build it wrote 12 files a level and passed every
read-back, the resolved SDC below included, on the final views of both levels (``runs/clean_build.rst``, section
Seventh clean build). The views are those of a design that is not signed off.

- GDS of the final layout, and an abstract LEF for placement.
- Liberty timing views at SS, TT and FF.
- The final netlist twice, with and without the physical-only cells (such as fill, taps and end caps).
- SPEF, one file a corner.
- SDC, one file a mode (func and shift). OpenSTA's ``write_sdc`` writes it after reading ``constraints/cta.sdc``
  (``constraints/cta_tile.sdc`` for the tile) on the final netlist with its parasitics at SS, TT and FF. It holds
  plain values and sources nothing: clocks, uncertainty, propagated latency, case analysis, drivers, loads,
  derates, exceptions, and each port budget as a delay from a named register's clock pin (``-reference_pin``).
- A manifest that lists every file with the flow stage and the commit it comes from.

The top's func SDC also sets the OpenSTA variable ``sta_preset_clear_arcs_enabled``. The kit models the
synchronizer's clear to QN as a preset arc, and ``rst_n``'s path through it is timed only with that variable set,
so another timer must enable preset and clear arcs by its own setting. Sign-off picks the budgets' register at each
corner alone, so at one corner it may count from another register than the file names. The read-back reads each
SDC in an empty folder without sign-off's procedures, and fails unless it gives the slacks of its source on every
port, macro and path group.

A chip database in OpenROAD takes the block as a macro from its abstract LEF, read after the kit's technology and
cell LEF. To load the block itself, read the SRAM's LEF and, for the top, the tile's abstract LEF, and then the
netlist with the physical-only cells:

.. code-block:: tcl

   read_lef <kit technology and cell LEF>
   read_lef <fakeram_256x64 LEF>
   read_lef <cta_tile abstract LEF>
   read_verilog <netlist with physical-only cells>
   link_design cta

For timing in OpenSTA, read one corner's Liberty, the netlist without physical-only cells, the SPEF of that corner
and one mode's SDC in one session:

.. code-block:: tcl

   read_liberty <kit cells at SS>
   read_liberty <fakeram_256x64 Liberty>
   read_liberty <cta_tile Liberty at SS>
   read_verilog <netlist without physical-only cells>
   link_design cta
   read_spef <SPEF at SS>
   read_sdc <func SDC>
   report_checks -path_delay min_max

For the tile, leave out the tile's own views and link ``cta_tile``. The top times each tile through its Liberty
view, which is an abstract. ``scripts/flat_timing.tcl`` instead links the tile's netlist and reads its SPEF into
each copy with ``read_spef -path u_tile_N``. The SRAM's Liberty is typical only, and the SDC derates it by 10% either
way. File names are those of the manifest.

Open items
==========

The design is not signed off. The figures below are from the eighth clean build (``make signoff`` from an empty
build folder, the tile's stages at d55d6af, f306669 and 1769b7d and the top's at 1769b7d, ``runs/clean_build.rst``).
Each item stands in ``signoff/pending`` with its figure and cause.

=========================  ======================================  ==================================================
Item                       Figure                                  Cause
=========================  ======================================  ==================================================
Tile setup, func SS        -8.6 ps, 7 endpoints                    the step control's early spare terms through the
                                                                   grant to a macro's address, with hold buffers
                                                                   for the macros' late clock at FF on the path
Tile port-register skew    79.3 ps at SS, 53.7 ps at TT on         fill-word registers late on the fill clock gate's
                           ``fill_word[54]`` (limit 50 ps)         branch
Tile slew                  0.4863 ns at SS on 39 pins (limit       PE and row-weight nets after the ECO's last whole
                           0.32 ns)                                route
Tile die area              23,451 um2 (limit 23,450 um2)           core sized at 55% from the cells; the floorplan
                                                                   now takes the frozen outline
Top output setup           -15.7 ps on 3 pins                      ``rst_n`` to ``drain_valid`` through eight hold
                                                                   buffers on ``rst_n``; ``read_pointer`` to
                                                                   ``drain_tag[2]``; a slice select to
                                                                   ``drain_data[37]``
Top slew                   0.3251 ns on 1 pin (limit 0.32 ns)      a long strip net after the ECO's reroute
Flat timing of the top     setup -15.9 ps at SS                    the same output paths, and -5.4 ps from a drain
with its tiles                                                     pair's valid into ``u_tile_3``'s drain gate
Top levels                 fails while the tile is not passing     the tile's own items above
=========================  ======================================  ==================================================

Setup between registers meets at the top, and hold meets at both levels and in flat timing (tile +6.0 ps, top
+2.4 ps). The ``rst_n`` path to ``fill_ready`` meets at SS (+22.7 ps).
The tile's port-register target check fails on skew (111.5 ps at SS, limit 100 ps). The drop and the electrical
limits other than slew pass at both levels.
