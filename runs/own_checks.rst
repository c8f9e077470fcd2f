==========
Own checks
==========

We ran the project's own checks that signoff does not make: the four-state reset run of the RTL at both levels,
the scan shift simulation of the placed tile, and the targets check of the placed tile. Each check also ran once on
its bad input from ``tests/cases/`` and failed there. The inputs were the RTL named in ``designs/cta.json`` and
``designs/cta_tile.json``, and ``build/cta_tile/placed.v``, ``placed.odb`` and ``floorplan.odb`` from ``make place``.
We used Icarus Verilog 13.0 and OpenROAD. The top has no placed netlist with its chains yet, so its scan shift and
its channel widths were not run.

Results
=======

Each check runs from ``flow/checks.mk``. We ran each target with ``make -o place``, so that the tile flow did not
rerun, and times are wall-clock on two threads at most.

==========================  ==========================================================  =======
Make target                 Result                                                      Time
==========================  ==========================================================  =======
``xcheck``                  PASS at ``cta`` and ``cta_tile``                            11 s
``xcheck-case``             FAIL as intended, ``drain_valid`` unknown at both levels     13 s
``scan-shift-cta_tile``     FAIL, chains 2 and 5 (below); PASS after the fix            34 s
``scan-shift-case``         FAIL as intended, chain 0 fed from ``scan_en``              38 s
``check-targets-cta_tile``  PASS                                                        3 s
``check-targets-case``      FAIL as intended, SLVT share and channels                   4 s
==========================  ==========================================================  =======

Four-state reset run
====================

Both resets are held for 8 ``hclk`` cycles with the clocks running and every input at its idle value, then
released. From the release on, the bench samples every control output at each falling edge of its clock, for
64 ``hclk`` cycles at the top and 256 ``clk`` cycles at the tile. The SRAM is a run-time copy of the kit's model
without its timing checks and with a plain write, and the clock gate cell is our latch model in ``tests/``::

    xcheck: cta: 320 samples after reset, no control output unknown
    xcheck: cta_tile: 256 samples after reset, no control output unknown

The bad input removes the reset of ``first_pending`` in the tile drain, in a copy of the RTL::

    xcheck: cta: drain_valid unknown in 248 samples from 39000 ps
    xcheck: cta_tile: drain_valid unknown in 254 samples from 34000 ps
    xcheck: cta_tile: busy unknown in 254 samples from 34000 ps

Scan shift of the placed tile
=============================

The script traces each chain back from its ``scan_out`` pin through buffers, inverters and SDFH flops, then
shifts 64 bits through all eight chains with ``scan_en`` high and compares each output after the chain's length,
inverted when the chain holds an odd number of inversions. The cells are run-time copies of the kit's Verilog
models with a 20 ps clock-to-output delay, so that the zero-delay clock gates cause no race. Six chains pass and two
do not trace::

    scan_shift: chain 2: cta_tile: the chain to scan_out[2] meets scan_out[2], which has 2 drivers:
        \window_column[1].filter_row[0].u_pe/result[24]$_DFF_P_ QN, an assign
    scan_shift: chain 5: cta_tile: the chain to scan_out[5] meets scan_out[5], which has 2 drivers:
        \window_column[1].filter_row[1].u_pe/accumulator[28]$_DFF_P_ QN, an assign
    scan_shift: 3643 of 4857 scan flops are on a chain
    scan_shift: chain 0: 65 bits back on clk after 607 cycles, inverted 1

Diagnosis. The database is right. In ``placed.odb`` the last flop of chain 2 drives a net that the resizer named
``scan_out[2]`` during timing-driven global placement, and the port ``scan_out[2]`` sits on another net,
``scan_out[2]4820``, behind two buffers. ``write_verilog`` writes the first net's name without escaping it, so in
``placed.v`` it is the port bit itself, and ``assign scan_out[2] = \scan_out[2]4820 ;`` drives the same bit a second
time through the buffers. Chain 5 is the same. These are the only two nets of the tile named after a port they are
not on. Simulated as written, both outputs read unknown in all 65 compared bits. By the netlist's connections the
buffered copy also feeds PE logic, which then takes the same unknown, so any simulation or equivalence run of
``placed.v`` meets this fault.

A run-time copy of ``placed.v`` with those two nets renamed passes all eight chains, seven of 607 flops and one of
608, in 37 s. The fix belongs in the flow: rename, before ``write_verilog``, any net that bears a port's name
without being on that port.

Targets of the placed tile
==========================

===============================  ==============================  ==================
Figure                           This run                        Specification
===============================  ==============================  ==================
SLVT share of cells              0.00%, 0 of 47,397              at most 25%
Utilization at the floorplan     53.98%                          54%, reported only
Utilization placed               54.42%                          reported only
Withdrawn shapes                 none in 51,071 instances
Channels between tiles           not judged, the tile has none   at most 12 um
===============================  ==============================  ==================

The withdrawn-shape item writes the netlist of the database under judgement and runs ``scripts/check_withdrawn.py``
on it. The bad input swaps two cells in three to their SLVT twins and is judged as the top, which must also find
its tiles::

    check_targets: FAIL slvt: 66.67% of cells are SLVT, at most 25%
    check_targets: FAIL channels: 0 cta_tile instances in build/own_checks/targets_bad.odb

The top
=======

Once the top's placed netlist exists, its chains run with the tile's netlist beside it, which the script traces
through each tile instance::

    scripts/scan_shift.py --netlist build/cta/placed.v --netlist build/cta_tile/placed.v --top cta \
        --chains 9 --clock clk --chain-clock 8=hclk --out build/own_checks/scan_shift_cta

Each clock shifts its own chains while the other stands still. With eight tiles and chains about eight times as long,
we estimated the run at half an hour to an hour in Icarus, from the tile's 28 s of simulation. The targets check
takes the top's database with ``TARGETS_LEVEL=cta``, and ``check_withdrawn.py`` then needs the tile's abstract as a
known cell through ``TARGETS_WITHDRAWN_OPTIONS``. The second round below ran the shift.

After the fix
=============

The placement stage now renames every inner net that carries a port's name before it writes the database
(``free_port_names`` in ``flow/tcl/load.tcl``). It renamed two nets in the tile and nine at the top, and placed
slack stayed at +7.4 ps and +28.4 ps. ``make scan-shift-cta_tile`` then passed::

    scan_shift: chain 7: 64 bits back on clk after 608 cycles, inverted 0
    scan_shift: PASS, 8 chains of cta_tile shift 64 bits each (38 s)

``make ci`` runs the tile's scan shift and its bad case from then on.

Second round: the top's scan shift, flat timing and the final targets
======================================================================

We added three checks for the routed levels and ran what the build allowed. The top had only its placed database,
and the tile had a final database, netlist and SPEF from an earlier backend pass. We used those to develop the
checks, and none of their figures is a result of the design.

=====================================  =============================================================  ==========
Make target                            Result                                                         Time
=====================================  =============================================================  ==========
``scan-shift-cta``                     PASS, nine chains of the placed top                            61 min
``scan-shift-final-cta_tile``          FAIL on the earlier tile final, chains 2 and 5                 48 s
``scan-shift-final-cta_tile``          PASS on the current tile final                                 50 s
``check-targets-final-cta_tile``       FAIL on the current tile final, port-register skew 121 ps      2 min
``flat-timing-func-slow``              FAIL as expected on development inputs (below)                 14 min
``flat-timing-func-fast``              FAIL as expected on development inputs                         14 min
``flat-timing-shift-slow``             FAIL as expected on development inputs                         5 min
``flat-timing-shift-fast``             FAIL as expected on development inputs                         6 min
``flat-timing-case``                   FAIL as intended, the top's parasitics left out                11 min
``check-targets-final-case-cta_tile``  FAIL as intended, SLVT share                                   2 min
``check-targets-final-case-cta``       FAIL as intended on the placed top, SLVT share and channels     30 s
=====================================  =============================================================  ==========

The make targets ran with ``-o`` for the stages they depend on, or with ``FLAT_TIMING_TARGETS`` empty, on one thread
while the tile was routed and on three after. The scan shift was stopped for about 16 minutes of its 61 while
``flat-timing-func-slow`` and the targets case ran, so that we kept to one thread.

Scan shift of the placed top
----------------------------

``make scan-shift-cta`` traced the nine chains of ``build/cta/placed.v`` through the eight copies of
``build/cta_tile/placed.v`` and shifted 64 bits through each. Every chain came back whole on its own clock. Chain
lengths are the top's strip flops and chain c of all eight tiles::

    scan_shift: chain 0: 73 bits back on clk after 5273 cycles, inverted 1
    scan_shift: chain 7: 64 bits back on clk after 5282 cycles, inverted 0
    scan_shift: chain 8: 64 bits back on hclk after 76 cycles, inverted 0
    scan_shift: PASS, 9 chains of cta shift 64 bits each (3665 s)

=====  =====  ======  ================
Chain  Clock  Flops   Bits compared
=====  =====  ======  ================
0      clk    5,273   73, inverted
1-3    clk    5,274   72
4      clk    5,273   73, inverted
5, 6   clk    5,274   72
7      clk    5,282   64
8      hclk   76      64
=====  =====  ======  ================

On the earlier tile final, ``make scan-shift-final-cta_tile`` found the port-name fault of the first round again,
on both chains it had hit then::

    scan_shift: chain 2: cta_tile: the chain to scan_out[2] meets scan_out[2], which has 2 drivers:
        \window_column[1].filter_row[0].u_pe/result[24]$_DFF_P_ QN, an assign
    scan_shift: chain 5: cta_tile: the chain to scan_out[5] meets scan_out[5], which has 2 drivers:
        \window_column[1].filter_row[1].u_pe/accumulator[28]$_DFF_P_ QN, an assign
    scan_shift: FAIL, 3 chain faults in the netlist (47 s)

The tile's final from the current flow, after its ECO, shifts all eight chains::

    scan_shift: chain 7: 64 bits back on clk after 608 cycles, inverted 0
    scan_shift: PASS, 8 chains of cta_tile shift 64 bits each (50 s)

The top's final netlist does not exist, so ``scan-shift-final-cta`` has not been run.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's final netlist and the tile's in one OpenSTA session, reads the top's
SPEF and then the tile's once for each copy with ``read_spef -path u_tile_N``, and sources ``constraints/cta.sdc``
with ``SIGNOFF_MODE`` set and every clock propagated. Each mode and corner has a session of its own, since with
several corners loaded a clock's latency mixes them. The check fails on a file it cannot read, on any warning or
error from the Liberty, netlist, SPEF or SDC readers, on a driver with a load that the parasitics miss in whole or
in part, and on a negative setup or hold slack. It prints WNS and TNS at setup and hold, and for each tile copy the
worst path that starts or ends inside it, with the clock skew between its two registers.

Two kinds of message are set aside, and each is printed:

- The kit's Liberty warning 1212, on timing groups of some output pins, which the reader drops.
- A SPEF warning on a tile output that the top leaves open (``busy``), whose port node has no net outside the tile.

Drivers without a load need no parasitics (the tree's dummy clock loads, the unread AHB inputs and the open
``busy``), and they are counted apart.

We ran all four sessions on development inputs: the placed top, written from ``placed.odb`` without its
physical cells and with parasitics estimated from placement (``estimate_parasitics -placement -spef_file``), and
the tile's earlier final netlist and SPEF. A session reads 426,498 instances in about 290 s, takes 5 to 14 minutes
on one thread and peaks at 7 GB. In ``func`` at the slow corner::

    flat_timing: func slow: tile outputs left open by the top, port node not annotated: u_tile_0/busy, ...
    flat_timing: func slow: PASS inputs: 0 warnings or errors in reading libraries, netlists, parasitics and constraints
    flat_timing: func slow: FAIL annotation: 0 loaded drivers not annotated and 16 in part (2576 without a load set aside)
    flat_timing: func slow: FIGURE setup_wns_ps -2616.4 setup_tns_ps -6871547.6 hold_wns_ps -2248.0 hold_tns_ps -10177450.4
    flat_timing: func slow: setup u_tile_0: slack -2616.4 ps, skew 2300.0 ps, from u_tile_0/u_drain/drain_valid$_DFF_P_/QN
        to u_drain_collect/g_pair[0].u_pair_gate/u_cell/ENA

=======  ======  ============  ==============  ===========  ==============
Mode     Corner  Setup WNS ps  Setup TNS ps    Hold WNS ps  Hold TNS ps
=======  ======  ============  ==============  ===========  ==============
func     slow    -2,616.4      -6,871,547.6    -2,248.0     -10,177,450.4
func     fast    -1,611.9      -2,037,903.4    -1,887.9     -8,705,999.8
shift    slow    -13.5         -13.5           -1,667.5     -457,211.7
shift    fast    +568.9        0               -1,544.2     -481,434.5
=======  ======  ============  ==============  ===========  ==============

The slack means nothing yet: the placed top has no clock tree, so its ``clk`` net reaches the tiles 2.8 ns late.
Note that ``at_mean_arrival`` in the SDC takes the mean over every register of the flat design, the tiles' included,
where signoff at the top counts only the top's own. In ``shift`` at the slow corner the reference pin fell on a
tile flop. A port path of the top then reads differently from signoff's top run, by as much as the clock arrives
apart at the top's registers and the tiles'.

The 16 partly annotated drivers are real faults of the earlier tile netlist. In each copy, the last flop of chain 5
(``.QN(scan_out[5])``) and the output buffer behind ``assign scan_out[5] = \scan_out[5]4823`` drive the same net,
which also feeds a buffer inside the tile. That is the port-name fault of the first round, in a netlist written
before the flow's later stages took up the rename. OpenSTA gave no warning of the two drivers, so only the
annotation item showed it.

The bad case keeps the header and the first net of the top's SPEF and cuts the rest with
``tests/cases/flat_spef_left_out.sed``, as if the file had been left out. A SPEF with no net at all stops the reader
with a syntax error, which the script also fails on, but does not reach the annotation item::

    flat_timing: func slow: PASS inputs: 0 warnings or errors in reading libraries, netlists, parasitics and constraints
    flat_timing: func slow: FAIL annotation: 12943 loaded drivers not annotated and 3347 in part (2894 without a load
        set aside), in build/own_checks/flat_timing/case/annotation.rpt

The run on the real finals, both modes at both corners, is open until the top has a final database.

Port reference of flat timing
-----------------------------

In the fourth clean build (``make signoff`` from an empty build folder at ea34949) flat timing read the top's ports
59.3 ps worse than the top's own sign-off, since the session's mean clock arrival took in the tiles' 38,920 registers
(486.2 ps at SS) with the top's 4,527 (551.6 ps): the budgets counted from a tile register
(``runs/clean_build.rst``, section Fourth clean build). ``constraints/cta.sdc`` now takes the reference register of
each clock from ``port_reference_pins`` where a session sets it, and ``at_mean_arrival`` otherwise, so the flow and
sign-off are unchanged. Each flat session is preceded by a reference session of ``scripts/flat_timing.tcl``
(``FLAT_STAGE=reference``): the top's final netlist and SPEF alone, with the tile's timing view of the same corner
as the top's sign-off reads it, sources the same SDC and writes the register that ``at_mean_arrival`` chose for
``clk`` and ``hclk`` to ``reference.tcl`` in the session's folder. The flat session sources that file before the SDC
and stops if it is missing.

We ran the changed check on the fourth clean build's sign-off netlists and parasitics, one session at a time outside
make (the same inputs and environment as the make targets, with the outputs in a scratch folder):

=======  ======  ===============================================  ===================  ===================
Mode     Corner  Reference register of ``clk``                    Before (ea34949)     With the reference
=======  ======  ===============================================  ===================  ===================
func     slow    ``u_fill_route/entry_data[208]``                 setup -99.3 ps,      setup -41.8 ps,
                                                                  hold -56.6 ps        hold +2.1 ps
func     fast    ``u_fill_route/entry_data[469]``                 hold -11.2 ps        hold -0.2 ps
shift    slow    ``u_drain_collect/g_take[4].column_select[2]``   hold -29.2 ps        PASS (hold +21.6 ps)
shift    fast    ``u_fill_route/ready``                           hold -9.7 ps         hold -1.3 ps
=======  ======  ===============================================  ===================  ===================

The top's sign-off read -39.9 ps of output setup and -0.1 ps of hold at FF in both modes on the same files, so the
flat figures now come within 2 ps of it (the shift FF miss is ``rst_n`` into ``u_reset_sync/clear_stage[1]``, which
the top's sign-off passed); the boundary paths are unchanged (setup -5.4 ps into ``u_tile_7`` from
``u_drain_collect/next_tile[1]``). The reference session picks ``u_fill_route/entry_data[208]``, where the top's
sign-off picked ``u_fill_route/g_column[2].data[241]``: sign-off reads other Liberty files (its own copies of the
sequential views, and the RVT views), so the two sessions' means differ slightly and another register lies nearest;
the difference in their arrivals was not measured. The bad case, the top's parasitics left out, still fails on annotation::

    flat_timing: func slow: reference: clk budgets count from u_drain_collect/entry_data[12]$_DFF_P_/CLK
    flat_timing: func slow: reference PASS
    flat_timing: func slow: FAIL annotation: 22782 loaded drivers not annotated and 3377 in part (592 without a load
        set aside), in /var/cache/flatfix/out/func-slow/annotation.rpt

Reset paths of the top
----------------------

``rst_n`` gates ``fill_ready``, ``drain_valid``, the fill skid buffer's push and the drain buffer's transfer through
the asynchronous clear of ``u_reset_sync/clear_stage[1]``, whose arc to QN the kit models as a preset arc. OpenSTA
times such arcs only with ``sta_preset_clear_arcs_enabled`` set, which ``constraints/cta.sdc`` now does in func.
``make cta-check-reset-paths`` runs ``scripts/check_reset_paths.tcl`` in sta on the synthesized top with the tile's
SS view, once in the flow's reading of the constraints (``scan_en`` free, ``flow/cta/flow.sdc`` on top) and once in
sign-off's (func, ``scan_en`` held low). Each reading must find a timed path from ``rst_n`` to both port gates and
to registers of ``u_fill_route`` and ``u_drain_collect``. ``make cta-check-reset-paths-case`` reads the constraints
as they were before the change (``tests/cases/reset_arcs_off.sdc`` and, in the flow's reading,
``tests/cases/reset_outputs_false.sdc``) and must fail on both port gates.

On the synthesized top at 57757e5, built on the placed tile's views, the check passed in both readings with slack
+374.2 ps to ``fill_ready``, +377.0 ps to ``drain_valid`` and +713.6 ps into the registers (no wire load). The bad
case failed as intended::

    check_reset_paths: FAIL flow/fill_ready: 0 timed paths from rst_n to fill_ready
    check_reset_paths: FAIL flow/drain_valid: 0 timed paths from rst_n to drain_valid
    check_reset_paths: PASS flow/u_fill_route: 4 timed paths from rst_n into u_fill_route, worst slack 786.7 ps
    check_reset_paths: FAIL signoff/fill_ready: 0 timed paths from rst_n to fill_ready
    check_reset_paths: FAIL signoff/u_fill_route: 0 timed paths from rst_n into u_fill_route

In the flow's reading of the old constraints the registers stay timed through the synchronizer's shift bypass,
which ``scan_en`` left free opens, so only the port gates fail there.

Targets of the final databases
------------------------------

``scripts/check_targets.tcl`` now also takes a routed database with its SPEF, SDC and both corners' Liberty. It
finds the port registers (those behind the data inputs and ahead of the outputs, scan ports left out), and gives
the late rising clock latency from the clock port to each at both corners, with its range as the skew. It judges
each against a limit by clock, and fails that item where no limit is given. It also runs ``check_withdrawn.py`` on
the flow's final netlists beside the one it writes from the database. On the tile's current final database::

    check_targets: FIGURE utilization_layout_pct 56.74 (cells and taps 7200 um2, in final.odb)
    check_targets: FIGURE slvt_share_pct 0.43 (225 of 52695 cells, 0.30% of their area)
    check_targets: PASS withdrawn: check_withdrawn on build/cta_tile_backend/final.v
    check_targets: FIGURE port_registers clk slow: 686 registers, insertion 279.0 to 400.0 ps, mean 310.5 ps, skew 121.0 ps
    check_targets: earliest u_drain/drain_data[185]$_DFF_P_, latest u_ctrl/cmd_ready$_DFF_P_
    check_targets: FIGURE port_registers clk fast: 686 registers, insertion 163.8 to 258.6 ps, mean 186.6 ps, skew 94.8 ps

===============================  ========================  ==================
Figure                           Tile final                Specification
===============================  ========================  ==================
SLVT share of cells              0.43%, 225 of 52,695      at most 25%
Utilization, final               56.74%                    reported only
Withdrawn shapes                 none                      none
Port register insertion, SS      279.0 to 400.0 ps         at most 400 ps
Port register skew, SS / FF      121.0 / 94.8 ps           at most 100 ps
===============================  ========================  ==================

The register of ``cmd_ready`` takes its clock 90 ps after the mean of the port registers at SS, and is the latest
of them at both corners.

The specification first set no number for skew or insertion delay at the port registers, so both items failed.
It now gives the tile's from this first tree (section Clocks): insertion at most 400 ps and skew at most 100 ps.
With them the tile's final fails on skew at SS alone::

    check_targets: PASS insertion: clk slow: 400.0 ps at the port registers, at most 400 ps
    check_targets: FAIL skew: clk slow: 121.0 ps across the port registers, at most 100 ps
    check_targets: PASS skew: clk fast: 94.8 ps across the port registers, at most 100 ps

The bad case swaps two cells in three to SLVT, and at the top also moves ``u_tile_1`` 4 um east. On the
tile it failed on the SLVT share (66.78%). The top's final database does not exist, so we ran the top's target and
its case on the placed top in its place, with the estimated SPEF above. Both ran through every item, and the case
failed as intended::

    check_targets: FAIL slvt: 66.67% of cells are SLVT, at most 25%
    check_targets: FAIL channels: 14.026 um between u_tile_0 and u_tile_1, at most 12 um

On the placed top the channels read 9.990 to 10.026 um and 141 ``hclk`` port registers were found beside 807 on
``clk``. Its clock figures mean nothing before the tree.

Targets of the top's final database
-----------------------------------

With the top's limits from its first tree in the specification (section Clocks), ``make check-targets-final-cta``
on ``build/cta/final.odb`` (4601462) passed every item::

    check_targets: FIGURE slvt_share_pct 1.07 (215 of 20109 cells, 1.02% of their area)
    check_targets: FIGURE channel_max_um 10.026
    check_targets: FIGURE port_registers hclk slow: 141 registers, insertion 122.8 to 146.2 ps, mean 141.1 ps, skew 23.4 ps
    check_targets: FIGURE port_registers clk slow: 807 registers, insertion 559.1 to 645.4 ps, mean 605.1 ps, skew 86.3 ps
    check_targets: FIGURE port_registers clk fast: 807 registers, insertion 357.7 to 415.4 ps, mean 378.8 ps, skew 57.7 ps
    check_targets: PASS

No withdrawn shape stands in the top's final netlist or in the one the check writes from the database.

Flat timing of the final top
----------------------------

``make -j4 flat-timing FLAT_TIMING_TARGETS=`` read the final top (``build/cta/final.v`` and SPEF, 4601462) with the
tile's final netlist and SPEF for each of the eight copies. Every session read its inputs without a warning and
annotated every loaded driver, and each failed on slack:

==========  ===============  ===============  ==========================================================
Session     Setup WNS, ps    Hold WNS, ps     Worst path across a tile pin
==========  ===============  ===============  ==========================================================
func SS     -135.6           -81.9            setup -105.0 ps, ``u_layer_seq/cmd_wgt_addr[7]`` into ``u_tile_3``
func FF     +120.4           -46.0            hold -17.4 ps, ``u_tile_5`` ``drain_data[252]`` into ``u_drain_collect``
shift SS    +529.9           -51.8            hold +80.9 ps at worst
shift FF    +739.2           -27.8            
==========  ===============  ===============  ==========================================================

The command path into the tiles misses because the tiles' registers are clocked 107.6 ps ahead of the top's
launching register, which sign-off at the top cannot see, since it times the tile by its Liberty view.

Third round: the own checks inside make signoff (6685985)
=========================================================

``make -j6 signoff SIGNOFF_RECORD=--record`` ran every own check on the finals of the tile's ECO of 867fc3d and
the top rebuilt at 6685985. Results from ``build/signoff/parts/``:

=========================  ======  =======================================================================
Part                       Result  Figure
=========================  ======  =======================================================================
``xcheck``                 PASS    no control output unknown after reset at either level (9 s)
``scan-shift-cta_tile``    PASS    eight chains of the final tile shift 64 bits each (26 s)
``scan-shift-cta``         PASS    nine chains of the final top with its tiles' final netlist (32 minutes)
``targets-cta_tile``       FAIL    port registers at SS: insertion 406.8 ps, skew 128.5 ps (FF passes)
``targets-cta``            FAIL    port registers of ``clk`` at SS: insertion 694.0 ps, skew 104.2 ps
``flat-timing``            FAIL    could not read ``parasitics/slow.spef`` (the part's wrong name)
=========================  ======  =======================================================================

The flat-timing part failed as a check that can't run must, on a file name that signoff does not write; ffb8a8e
names ``SS.spef`` and ``FF.spef``, and the same four sessions then ran on the same files (``make flat-timing``
with the part's variables, 7.5 minutes): func SS setup -164.3 ps and hold -67.7 ps, func FF hold -29.4 ps, shift
SS hold -56.2 ps and shift FF hold -29.7 ps, every session with clean inputs and annotation. The details are in
``runs/cta_route.rst``. SLVT share (0.38% and 1.01%), channels (10.03 um at most), utilization and the
withdrawn-shape check on every netlist pass.

Feed points of the tile
=======================

``make sources`` writes the tile's ``[power]`` sources with ``flow/cta_tile/sources.tcl`` from the top's and the
tile's power grids, and ``make sources-case`` gives the script the top's floorplan, which has no supply nets yet.
The script stopped there with exit code 1 and wrote no file (``sources: FAIL build/cta/floorplan.odb has no net
VDD``). By hand, a missing database (``cannot read``), the tile's grid in place of the top's (``has no instance of
cta_tile``), a scratch copy of the top's grid without its VSS M6 straps (``has no M6 straps on VSS``) and one
without the VDD M6 straps over the upper row of tiles (``no M6 strap of VDD crosses an M5 strap of the tile in
u_tile_0``) stopped it the same way. Both targets ran with ``-o`` for the stages they depend on.
