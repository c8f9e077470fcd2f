==========================
Tile placement, first pass
==========================

We ran the tile from its synthesized netlist (4,857 registers) through ``make place``, then
``make check-floorplan`` and ``make early``. Clocks are ideal at this stage, and the parasitics are estimated
from placement. The SRAM has a typical view only, so every figure on an SRAM path is an estimate.

Floorplan
=========

The floorplan stage swapped all 4,857 flops to SDFH, sized the core from the scan netlist with its taps, and
settled in two passes::

    floorplan: pass 1, core 150.228 x 149.040 um, utilization 0.5448
    floorplan: pass 2, core 149.418 x 151.200 um, utilization 0.5398
    floorplan: cells 6470.8 um2, taps 106.9 um2, macros 5617.9 um2, core 22592.0 um2

===========================  =============  ==============
Figure                       Specification  This run
===========================  =============  ==============
Cells with scan and taps     3,900 um2      6,578 um2
Core area                    17,800 um2     22,592 um2
Die                          about 135 um   151.6 x 154.4 um
Utilization at floorplan     54%            53.98%
Utilization placed                          54.42%
Macro channel, west side     14 um          20.6 um
===========================  =============  ==============

The specification's figures are those of its section Utilization and outlines. The tile is about 17 um wider
and taller than that, because the cell area is 1.7 times the estimate. Eight tiles with 10 um channels then need
about 636 um of width at the top, against about 590 um.

The floorplan check passed every item: utilization, macro rows and orientation, channels, keep-outs, pins on
the south edge in bank-column order, eight chains of 607 flops with every flop in one, and no shape above M5.

Timing at placement
===================

Setup at the slow corner, with 5% derates, 10% on the SRAM and 30 ps of uncertainty, met the 1.0 ns period
without SLVT::

    worst slack max 7.4
    worst slack min -13.1
    tns max 0.0
    place: cells by flavour L 51063

The hold figure is before the clock tree and hold repair. The worst paths, by stage of the tile pipeline:

=======  ==========================================================  ========  ===========================================
Stage    Worst path                                                   Slack     Cause
=======  ==========================================================  ========  ===========================================
E0       ``cmd_valid`` to ``u_ctrl/queue_wgt_address[6][6]``         +7.4 ps   The queue entries load from the port
                                                                                through the write-pointer decode, so the
                                                                                pin's input buffer (177 ps slew) and one
                                                                                BUFx3 driving 36 enables are in the path
C3       ``row_weights[0]`` to a PE's ``first_level[0].sum[15]``      +109 ps   Each row weight bit drives four PEs across
                                                                                the tile: an INVx1 on 21.8 fF (274 ps
                                                                                slew), then a BUFx2 with fanout 19
C4       a PE's ``shifted_sum[22]``                                   +128 ps   Tree and second-stage shift in one cycle
C1       SRAM ``rd_out`` to ``u_ctrl/column_longer[3]``               +137 ps   240 ps SRAM, 190 ps recode, 295 ps in the
                                                                                step-length OR tree, which gathers the term
                                                                                counts of all four channels
C0       ``u_ctrl`` column state to SRAM ``addr_in``                  +208 ps   Fill arbitration ahead of the address mux
Output   ``busy``                                                     +146 ps
=======  ==========================================================  ========  ===========================================

Early sign-off
==============

``signoff run signoff/cta_tile.toml --early build/cta_tile/placed.odb`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 9 s
    PASS  exceptions   3 of 3 items passed, 57 s
    PASS  constrained  19 of 19 items passed, 57 s
    PASS  sdc          20 of 20 items passed, 58 s
    SIGNOFF PARTIAL cta_tile (not signed off): 5 passed

Not run
=======

No clock tree, hold repair, routing or extraction yet. Port budgets against the mean clock arrival and the
skew at the port registers are judged only after the tree.
