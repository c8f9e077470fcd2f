==========================
Own checks on the tile
==========================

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
we estimate the run at half an hour to an hour in Icarus, from the tile's 28 s of simulation. The targets check
takes the top's database with ``TARGETS_LEVEL=cta``, and ``check_withdrawn.py`` then needs the tile's abstract as a
known cell through ``TARGETS_WITHDRAWN_OPTIONS``.

After the fix
=============

The placement stage now renames every inner net that carries a port's name before it writes the database
(``free_port_names`` in ``flow/tcl/load.tcl``). It renamed two nets in the tile and nine at the top, and placed
slack stayed at +7.4 ps and +28.4 ps. ``make scan-shift-cta_tile`` then passed::

    scan_shift: chain 7: 64 bits back on clk after 608 cycles, inverted 0
    scan_shift: PASS, 8 chains of cta_tile shift 64 bits each (38 s)

``make ci`` runs the tile's scan shift and its bad case from then on. The top's shift has not been run.
