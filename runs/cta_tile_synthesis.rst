================================
Tile synthesis: size and mapping
================================

We synthesized ``cta_tile`` with ``make synth`` (OpenROAD-flow-scripts, Yosys with the slang front end,
hierarchical, SS libraries, LVT cells only, flops mapped to DFFHQN for the later scan swap). The RTL was still
being completed while these runs were made, so each figure names the register count of its netlist.

Cell count
==========

The first synthesis of the complete RTL gave 50,632 cells, twice the estimate of 25,000 in the Tody-CTA
specification, section Cell counts. The
processing elements hold most of it: each of the 16 PEs synthesized to about 2,470 cells and 315 um2, the 32
activation lanes to 112 cells each. A later synthesis, on the RTL at the time of the placement run, gave the
figures below (``signoff run signoff/cta_tile.toml --only size``)::

    PASS  size         2 of 2 items passed, 20 s
            pass cells: 44853 cells (at most 75000), buffers and ties aside; 50000 planned
    figures: synth_cells=46940 logic_cells=44853 registers=4857

===========================  ===========  ===========
Figure                       First run    Latest run
===========================  ===========  ===========
Registers                    4,789        4,857
Cells (Yosys stat)           50,632       46,948
Cell area, um2               6,393        6,003
Macro area, um2              5,618        5,618
===========================  ===========  ===========

The planned size of the tile is therefore about 47,000 cells, not 25,000. It stays within the specification's
planned ceiling of 50,000 cells.

Adder mapping
=============

With the stock adder map (FAx1 and HAxp5) and the second ABC pass, the cell count fell by a fifth, but the
PE adders became ripple chains. Both netlists went through the same floorplan and placement stages, on RTL
states a few minutes apart (4,789 and 4,793 registers). The placement run with the stock map stopped at::

    worst slack max -295.7
    tns max -31912.6
    place: cells by flavour L 43576 SL 3276

Its worst path ran from ``first_level[0].sum[0]`` to ``shifted_sum[27]`` in a PE through eleven HAxp5 and FAx1
carry stages. With an empty adder map and ``SYNTH_ARGS = -noabc`` the adders keep Yosys's parallel-prefix
structure, and the placed tile met the period with no SLVT cell.

===========================  ==================  ==========================
Figure                       Stock adder map     Empty map, ``-noabc``
===========================  ==================  ==========================
Cells after synthesis        39,862              50,632
Cell area, um2               4,847               6,393
Placed WNS at SS, ps         -295.7              +68.0
Placed TNS at SS, ps         -31,912.6           0
SLVT cells after repair      3,276 (7%)          0
===========================  ==================  ==========================

The flow keeps the empty map and ``-noabc`` (``flow/cta_tile/config.mk``). The area that this costs sets the
tile's outline, which the placement record gives.

Not run
=======

Equivalence, gate-level simulation and the structure checks were not run on these netlists.
