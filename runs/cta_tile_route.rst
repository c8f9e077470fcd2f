==================================
Tile clock tree, routing and ECO
==================================

We took the placed tile (51,063 cells, 4,857 registers) through the clock tree, global and detailed routing, one
round of ECO on the extracted routed database, fill, GDS, the routed abstract and a complete sign-off run. A
second ECO round ran up to its detailed route. Every stage of the flow ran with 10 threads. Slack in the tables is the flow's own, at SS for setup and FF for hold, with the
specification's uncertainties, 5% derates and 10% on the SRAM. The flow leaves ``scan_en`` free, so its hold
figures include shift paths, while sign-off holds ``scan_en`` by case analysis in each mode. The SRAM has a typical
view only, so every figure on an SRAM path is an estimate.

Runs
====

The first pass ran the scripts as they stood then, up to GDS and a full sign-off run. The second pass repeated
the clock tree and routing with the repair margins raised to 10 ps for setup and hold and with the port-name fix
in place, then ran the ECO stage.

===========================  ==========  ==========  ==========  ==========  ==========  ===========
Stage                        Time        WNS, ps     TNS, ps     Hold, ps    DRC         Core util.
===========================  ==========  ==========  ==========  ==========  ==========  ===========
Pass 1, clock tree                       +6.8        0           +3.2                    56%
Pass 1, global route                     -0.6        -0.6        -15.9
Pass 1, final                67 min DR   -18.3       -53.7       -13.5       0           56%
Pass 2, clock tree           3 min       +19.7       0           +7.3                    56%
Pass 2, global route         28 min      +1.2        0           -18.3
Pass 2, detailed route       47 min      -43.9       -130.9      -20.6       0           57%
ECO round 1, final           42 min      -46.9       -202.5      -15.9       0           57%
===========================  ==========  ==========  ==========  ==========  ==========  ===========

Figures up to global route are on estimated parasitics, the others on the extracted routed database. Core
utilization is OpenROAD's design area (cells and macros) over the core. Times are wall-clock. Final took 3
minutes, the GDS 2 and each abstract view about 1, and the sign-off run 23 minutes with 4 jobs.

The ECO's detailed route works through the whole tile, although only the changed nets lose their wires. Its first
iteration reported 7,850 violations against 13,364 in the full route, and it took 36 of the round's 42 minutes
and 20.7 GB at its peak. Each ECO round therefore costs about as much as a detailed route.

Causes and fixes
================

Port names merged in the netlist
--------------------------------

Pass 1 failed structure, equiv, rtl, power and ir because repair had given an inner net the name of a port,
``scan_out[2]`` and ``scan_out[5]``, whose own net was another. The written netlist joined the two, so the last
flop of a chain and the output buffer drove one net::

    BUFx2_ASAP7_75t_L place4159 (.A(scan_out[2]), .Y(\scan_out[2]4153 ));
    SDFHx1_ASAP7_75t_L ... (.QN(scan_out[2]), ...
    assign scan_out[2] = \scan_out[2]4820 ;

``free_port_names`` renames such a net before each database is written. Structure, equiv and rtl passed on the
first ECO round's final database (``signoff run --only structure,equiv,rtl``).

Slew on long signal wires
-------------------------

The slew misses of pass 1 (0.49 ns on ``SE`` pins, 0.46 ns in the PEs of window column 1, limit 0.32 ns) are not
the merged nets. They are long wires whose extracted resistance repair never saw. Of pass 1's 344,860 um of
signal wire, 153,570 um lie on M3 and 78,120 um on M2.
Repair at global route buffers a net by its own wire estimate. A ``BUFx24`` on the ``scan_en`` tree drives 10
enables with a 17.6 ps slew, and the far pin sees 453 ps after 136 ps of wire::

     10   40.6   17.6   36.6 1125.3 ^ wire7156/Y (BUFx24_ASAP7_75t_L)
               453.2  136.3 1261.6 ^ u_ctrl/pair_cycle[2]$_DFFE_PN_/SE (SDFHx1_ASAP7_75t_L)

``scan_en`` is free in the flow, so repair does see its tree. Global routing in pass 2 filled 42% of M3 and 35% of
M2, against 16% of M4 and 19% of M5. In pass 2 the term nets from the lanes of bank column 1 to the four PEs of
window column 1 reached 674 ps, since placement spread those PEs over 70 um of the tile's width (x = 52 to 122
um). ``repair_design`` with a 20% margin on the extracted database, as in round 1, found these nets and changed
nothing, since its own estimate of each net is within the limit. Round 2 therefore splits every wire over 60 um
(``-max_wire_length``).

Port registers behind the mean clock arrival
--------------------------------------------

Sign-off keeps registers on port paths within 50 ps of the mean clock arrival at every corner. The tree builder
balances the ungated register tree against the clock gates with a chain of 30 delay buffers, and seven ungated
control registers near the south edge (``u_drain/first_pending``, ``second_pending``, ``drain_valid``,
``drain_beat``, ``u_ctrl/cmd_ready``, ``busy``, ``reset_n_registered``) came out 60 to 87 ps late at SS. The last
leaf stage of ``first_pending`` alone took 96 ps::

    fail port_skew/func/SS/clk: 0.086689 ns (at most 0.05), u_drain/first_pending$_SDFFE_PP0P_/CLK at 0.378,
    mean 0.2913; 7 of 695 port registers over

The ECO gives each late group a ``BUFx12`` beside it and feeds that from the tap on its clock path whose arrival
comes nearest the mean. Round 1 judged the taps on the extracted parasitics, which know neither the new buffer
nor the wire that the tap gains, and its taps came out 50 to 70 ps later than it expected (``cmd_ready`` at 376
ps against 306 ps). It also timed the moved registers that early, so hold repair put six buffers after
``u_drain/first_pending``, which left the SRAM address path at -46.9 ps. Round 2 judges the taps on placement estimates, which matched the extracted arrival of
``first_pending`` within 7 ps, and gives every net that the clock edits changed its estimate while all other nets
keep their extracted parasitics.

Clock-pin slew
--------------

Seven clock pins were over the limit of 60 ps at TT, the worst ``row_weights[178]`` at 132.7 ps, on a leaf of
``bank_column[2].row_clk`` whose five registers sit in two macro channels 22 um apart. The slew comes from the
wire, and SS reads about the same (137 ps). The ECO gives the far registers of such a leaf a buffer beside them, for every register clock pin
over 50 ps at SS. Macro clock pins keep their branch.

Setup and hold
--------------

Pass 1 missed setup by 18.3 ps (``u_drain/second_pending`` to the weight store's ``addr_in[5]``) and FF hold by
4.5 ps (``fill_data[37]`` to ``fill_word[37]``). Each ECO round repairs setup and hold on the extracted database
with 10 ps margins. Hold repair that stops with RSZ-0064, as it did at global route in pass 2 (-17.9 ps), is
followed by a buffer ahead of each remaining endpoint.

Second ECO round
----------------

Round 2 reads the first round's database (``eco_1.odb``) with its own extraction. It was run up to detailed
routing, which we did not start because of the time it takes. In that trial 26 port registers in seven groups
moved to new taps at -17.6 to +35.2 ps from the mean on placement estimates, with a stopping rule that the
script has since relaxed. Five buffers that round 1 had left without loads were removed, and repair then split
860 wires over 60 um with 913 buffers, met setup
with +14.6 ps and hold with +10.0 ps, and added 1,391 cells in all. Global routing then ran whole, since an
incremental global route alongside repairs on estimated nets stopped ``repair_timing`` with GRT-0703. A first
attempt at a 40 um limit took 2,476 buffers and left the SRAM enable path at -183 ps before timing repair.

Before and after
================

Sign-off on the first pass, and on the final database after ECO round 1 (``signoff run signoff/cta_tile.toml
--out build/cta_tile_backend/signoff -j 4``):

==============================  ===========================  ===========================
Item                            Pass 1                       ECO round 1
==============================  ===========================  ===========================
structure, equiv, rtl           loops through ``scan_out``,  pass
                                9 registers differ
power                           workload fails               pass, 54.3 mW
ir                              workload fails               0.78% VDD, 1.03% VSS (0.4%)
gatesim                         0 of 20                      20 of 20
Setup, SS                       -18.3 ps, 3 endpoints        -46.9 ps, 12 endpoints
Hold, FF                        -4.5 ps, 8 endpoints         -15.9 ps, 23 endpoints
Port skew, SS                   86.7 ps, 7 registers         76.9 ps, 7 registers
Clock-pin slew, TT              132.7 ps, 7 pins             81.3 ps, 5 pins
Max slew, SS                    0.491 ns, 183 pins           0.674 ns, 132 pins
routing, drc, lvs               pass                         pass
Cell area                       7,010 um2                    7,093 um2
Wire length                     344,860 um                   346,710 um
==============================  ===========================  ===========================

The run gave::

    FAIL  ir           0 of 2 items passed, 807 s
            fail drop/VDD: 0.77886 % (at most 0.4), 5.45 mV at delaybuf_10_clk (78.3, 109.35)
    FAIL  clocks       5 of 10 items passed, 875 s
            fail port_skew/func/SS/clk: 0.07686 ns (at most 0.05), u_ctrl/cmd_ready$_DFF_P_/CLK at 0.3759, mean 0.299
    SIGNOFF FAIL cta_tile (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

The merged nets are gone, and with the testbench's fix every simulation passes. Slack, port skew, clock slew and
slew are the first round's errors described above and stand in signoff/pending. IR drop was measured for the first
time, since the workload failed in pass 1. Its cause is not yet found.

The same run with ``--record``, once those rows were in signoff/pending, wrote 13 figures to runs/signoff.csv::

    SIGNOFF OPEN cta_tile (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

ECO of 867fc3d
==============

The committed two-round ECO could not finish (below), so the stage was rewritten and run on the same routed
database (``routed.odb`` of pass 2, whose stamp the rewrite keeps): ``make eco final gds abstract-final
TILE_PLACED_TARGET=``, 10 threads, 28.5 minutes in all.

A first version kept the clock edits and the 60 um wire splitting, and routed every signal net again from new
guides to avoid DRT-1231. Its detailed route was clean in 31.8 minutes, but the flow's final read setup -301.8 ps,
hold -78.0 ps and TNS -16.6 ns: ``u_drain/first_pending`` had moved to a new tap 77 ps later, hold repair had put
six buffers on its path to the weight store, and rerouted nets such as an ``OR2x2`` with 13 loads came out long
(325 ps slew). That version was not kept.

The committed version leaves the clock alone (``eco_clock_edits 0``) and repair_design to its own wire estimate
(``eco_max_wire_length 0``), repairs setup and hold on the extracted parasitics, and routes again only the nets
that a changed cell touches. A detailed route that stops on DRT-1231 is run again with that pin's net unrouted as
well, up to four times; this run did not need it, so that retry has not yet been exercised.

=================================  ===========  ===========  ===========
Step                               WNS, ps      TNS, ps      Hold, ps
=================================  ===========  ===========  ===========
Routed, extracted (before)         -43.9        -130.9       -20.6
Repair on extracted parasitics     +12.2        0            +10.0
Final, extracted (flow)            -13.6        -36.4        -4.2
Sign-off, SS setup / worst hold    -13.6        -36.4        +4.6
=================================  ===========  ===========  ===========

Repair added 148 cells (42 slew buffers in 65 nets, 12 hold buffers, 12 resized cells, one clone), and 1,387
nets were routed again: 9,027 violations after the first pass, 1,000 after the second, none at the end, in 20.6
minutes. The sign-off run (``signoff run signoff/cta_tile.toml --out build/signoff/cta_tile -j 4 --record``, on
16a6ca7 with the pending rows updated) gave::

    OPEN  slack        35 of 36 items passed, 375 s
            fail setup/func/SS: -0.013553 ns (at least 0), u_ctrl/bank_column[3].column_cycle[0]$_SDFFE_PP0P_/QN
          to u_wgt_store/bank_column[3].u_bank/u_macro/ce_in; 4 of 10320 endpoints miss, by 0.0364 ns in all
    fail port_skew/func/SS/clk: 0.083247 ns (at most 0.05), u_drain/first_pending$_SDFFE_PP0P_/CLK at 0.3821,
          mean 0.2989; 7 of 695 port registers over
    fail slew/func/TT: 164.88 ps (at most 60), fill_word[64]$_DFF_P_/CLK; 7 of 4857 pins over
    fail slew/func/SS: 98 pins over; worst window_column[1].filter_row[3].u_pe/_3232_/B1 0.6676 ns (at most 0.32)
    fail drop/VDD: 0.79686 % (at most 0.4), 5.58 mV at delaybuf_10_clk (78.3, 109.35)
    SIGNOFF OPEN cta_tile (not signed off): 24 passed; open: ir, slack, clocks, electrical

The run ahead of the pending update was the same but for a FAIL on the hold row, which nothing failed any more.
Hold is met at every corner. Without the clock edits, port skew (83.2 ps) and clock-pin slew (164.9 ps) are back near
the tree's own figures, and the long-wire slew stands as before.

Not run
=======

- Clock edits on the routed tile judged with the tap's own wire, and wire splitting that does not need every net
  routed again.
- The DRT-1231 retry of the ECO's detailed route, which this run did not need.
- The earlier ECO runs (the recorded round 1 of 2fd912d, the two-round script, the stop on DRT-1231 after 64
  minutes) are described above; their databases are replaced by this run's.
