===========================
Top grid, early static drop
===========================

We solved the static drop of the top's power grid before the tile is frozen, against the top's share of 1.6% of
the supply (the tile has 0.4%). The grid is the one ``make cta-pdn`` builds from ``flow/cta/pdn.tcl`` on the top's
floorplan, and ``scripts/early_drop.tcl`` solves it with OpenROAD's ``analyze_power_grid`` at the typical corner
(0.7 V), each net alone. The budget is 1.6% of 0.7 V, 11.2 mV per net.

The top was synthesized (11,442 instances, 8 of them tiles) and floorplanned twice. The first run used a stand-in
for the tile's abstract, kept in the build folder only: a block of the plan's size, 135 um square, with its signal
pins on M3 along the south edge and its supply pins as full-height M5 straps, one VDD and one VSS strap every
5.4 um as in the tile's own grid. The second run used the abstract of the placed tile (151.6 x 154.4 um), from
``make abstract``, which makes the die 656.3 x 358.9 um. Neither tile is routed, so all figures are estimates.

Grid and bumps
==============

=========  ==========  ========  ===================  =============================================
Layer      Direction   Width     Pitch, one net       Role
=========  ==========  ========  ===================  =============================================
M1, M2     rails       0.018     0.54                 Rows of the strip, margins and middle channel
M5         vertical    0.12      5.4                  Strip straps down to the rails
M6         horizontal  0.288     5.12                 Lands on the tiles' M5 supply straps
M7         vertical    0.544     10.24                Between M6 and the mesh
M8         horizontal  1.4       5.0                  Mesh
M9         vertical    1.4       5.0                  Mesh, under the bump pads
=========  ==========  ========  ===================  =============================================

The M6 and M7 straps sit midway between the west and south pins, and the M9 straps repeat eight times per bump
pitch, so that every pad covers three straps of its own net. The bumps stand on a 40 um grid centred on the die,
VDD and VSS alternating in both directions, each a 16 um pad. The pad pieces of the M9 straps are the nets' pins,
and each strap under a pad is split into three boxes, so both the solver and the sign-off configuration feed every
pad at nine points. The 656.3 x 358.9 um die has 77 VDD and 76 VSS pads. M8 and M9 take 0.01 ohm/um at minimum
width, the value of the sign-off drop check.

Current sources
===============

Each tile draws 35 mW, which is 16 mW for its eight 256x64 macros at 2 mW each, all read in every running cycle,
and 19 mW of logic that we estimate. The top's own logic draws 9 mW, spread evenly over the tap and end cells of the
strip's rows. The total is 289 mW.

The logic estimate counts the registers and cells of the first syntheses (tile 4,857 registers and about 47,000
cells, top 3,420 registers and 8,000 other cells), every clock running, at 1 GHz and 0.7 V:

- Each register takes 1.75 fJ per cycle on its clock, about 0.9 fJ inside the flop (rise and fall at 20 ps slew
  in the TT LVT Liberty) and 1.5 fF of clock pin, wire and tree share.
- Each net makes 0.25 transitions per cycle, at 1.0 fJ per register transition and 0.55 fJ per gate transition
  (0.3 fJ inside the cell and 1 fF of load).
- Leakage at TT is below 0.1 mW per tile and is left out.

This gives 15.5 mW per tile and 7.9 mW at the top, which we round up to 19 mW and 9 mW for buffers, glitches and
the top's clock trunk.

A hardened block's current is drawn from one point of each supply pin shape, at the shape's middle. With shapes
that run the tile's full height, each tile's 50 mA entered the top's grid at one row of M6 straps, which is why the
tile's abstract now writes each M5 strap as pieces (below). We solved two models:

- Block pins, the tiles as they are, with 35 mW each on their instances. This is the model of any drop analysis
  that reads the abstract.
- Landings, a sink of equal share on every via from the top's M6 to a tile's M5 strap, which is the top's grid on
  its own with the tile's current spread over its area.

Results
=======

The first runs used abstracts whose supply pins were the tile's full-height M5 straps. On the placed tile's
abstract ``make cta-early-drop`` then printed::

    model pins
    power 289.0 mW (tiles 8 x 35.0 mW, top logic 9.0 mW over 1651 strip taps)
    feeds VDD 77 pads, 693 points
    feeds VSS 76 pads, 684 points
    drop VDD 14.44 mV 2.063 % at u_tile_2 (407.6520, 272.1600)
    drop VSS 15.10 mV 2.157 % at u_tile_4 (84.2880, 86.6730)
    model landings
    drop VDD 2.62 mV 0.374 % at PHY_EDGE_ROW_647_Right_67 (655.1280, 175.7700)
    drop VSS 5.33 mV 0.762 % at PHY_EDGE_ROW_714_1_Right_7864 (8.9100, 193.8600)

The block-pin model was over the share, and the whole excess was the single point at which each tile's current
entered. A stand-in with the tile's size and its supply pins cut into 5.4 um pieces read the landing figures.

The tile's abstract (``make abstract-lef``, ``flow/tcl/abstract.tcl``) now writes each of its 28 M5 straps per net
as 29 pieces of about 5.2 um, close to the top's M6 pitch of 5.12 um, 812 pieces per net. Neighbouring pieces
overlap by 0.4 um, more than an M6 strap is wide, so every M5 to M6 via array of the top lies whole on one piece.
pdngen then placed 8,428 VDD and 8,417 VSS via arrays down to M5, the same as on the full-height pins, where
abutting pieces had lost 112 arrays. The top's floorplan has also changed since the first runs: its keep-outs have
no rows, so the strip's 9 mW now spreads over 1,583 tap and end cells. ``make cta-early-drop`` on that floorplan
printed::

    model pins
    power 289.0 mW (tiles 8 x 35.0 mW, top logic 9.0 mW over 1583 strip taps)
    feeds VDD 77 pads, 693 points
    feeds VSS 76 pads, 684 points
    drop VDD 2.58 mV 0.369 % at PHY_EDGE_ROW_607_1_Right_133 (8.9100, 164.9700)
    drop VSS 5.38 mV 0.768 % at PHY_EDGE_ROW_608_1_Right_134 (8.9100, 165.2400)
    model landings
    drop VDD 2.62 mV 0.374 % at PHY_EDGE_ROW_607_1_Right_133 (8.9100, 164.9700)
    drop VSS 5.42 mV 0.774 % at PHY_EDGE_ROW_714_1_Right_18 (8.9100, 193.8600)

===============================================  ==========  ==========  ==========  ==============
Tile view                                        Model       VDD         VSS         Worst
===============================================  ==========  ==========  ==========  ==============
Stand-in, 135 x 135 um, full-height pins         pins        16.86 mV    16.86 mV    2.41%, over
Stand-in, 135 x 135 um, full-height pins         landings    4.89 mV     5.67 mV     0.81%
Placed tile's abstract, full-height pins         pins        14.44 mV    15.10 mV    2.16%, over
Placed tile's abstract, full-height pins         landings    2.62 mV     5.33 mV     0.76%
Stand-in, 151.6 x 154.4 um, pins in 5.4 um cuts  pins        2.61 mV     5.18 mV     0.74%
Placed tile's abstract, pins in 5.2 um pieces    pins        2.58 mV     5.38 mV     0.77%
Placed tile's abstract, pins in 5.2 um pieces    landings    2.62 mV     5.42 mV     0.77%
===============================================  ==========  ==========  ==========  ==============

With the pieces, both models agree within 0.05 mV, and the top's grid meets its share of 11.2 mV with half of it to
spare. The tiles themselves read at most 1.34 mV (0.19%) in the block-pin model and 1.40 mV in the landings model,
from the solver's voltage files. The worst points of both models are the end cells of the short rows at the strip's
west end, between the die edge and the first tiles.

.. image:: early_drop.png
   :width: 600

The picture is the landings model's VDD drop on M5 over the abstract with pieces, from
``make cta-early-drop-picture``. Blue is least, red is most, and the worst cells are at the strip's west end.

Not covered
===========

- The analysis reads the power grid's database, in which no cell of the top is placed. The strip's current sits on
  its tap cells, the port buffers of the south margin and the clock trunk in the middle channel draw nothing, and
  no decap is counted.
- The drop inside the tile, from its M5 straps to its cells and macros, is the tile's share and is not solved here.
- Typical corner only, with currents from the plan's budget and our estimate, not from a workload.
- No DRC of the grid was run.
- This is not the sign-off drop check, which runs on the routed top with the tile's own power.
