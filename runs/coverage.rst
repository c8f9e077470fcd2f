================================
Bench coverage and random starts
================================

Each level has one bench, ``tb/cta_tile_tb.sv`` for the tile and ``tb/cta_tb.sv`` for the array, and signoff judges
both benches in two more ways than by their own checks. Its coverage check merges the lines and branches reached by
all runs of a bench over the RTL of its level, against a bar of 90% of each. Its gate-level check repeats every run on
the synthesized netlist and on the final netlist, from three random starts and from all ones. We ran both checks at
both levels, with Verilator as signoff builds it.

Coverage
========

``make function-cta_tile`` and ``make function-cta`` run coverage beside the bench and the mutants, so CI judges it at
both levels. These are the figures of those two targets on the RTL of commit dd72736, whose fill route has its head
register.

==========  ======================  ======================  ==============
Level       Lines                   Branches                Not reached
==========  ======================  ======================  ==============
cta_tile    147 of 147, 100%        52 of 52, 100%          none
cta         405 of 405, 100%        159 of 159, 100%        none
==========  ======================  ======================  ==============

Eight points at each level lie in constant functions or in code that parameters switch off, and are not counted. No
code is excluded, and neither configuration has a ``[[coverage.exclude]]`` entry.

Before the change below, the array reached 160 of 161 branches on the RTL of commit 38b9a32. The branch left was the
shift-mode arm of the core reset selection in ``reset_sync``, where the core takes its reset from the pin (Tody-CTA
specification, section Design for test). It is reachable, so we added stimulus and no exclusion. The ``ahb`` run now
holds ``scan_en`` high for the first 4 ``hclk`` cycles of its power-up, about 16 ``clk`` cycles, while both resets are
asserted. The port monitor checks at every ``clk`` edge that ``fill_ready`` and ``drain_valid`` are low while
``rst_n`` is low. On a run-time copy of ``reset_sync.sv`` whose shift-mode arm is tied high, the run fails at once::

    BENCH FAIL ahb: cycle 5, 4.500 ns: fill_ready or drain_valid high at an edge with rst_n low

In a scan netlist a shift scrambles the AHB slave's flops, so the fabric monitor judges ``hreadyout`` and ``hresp``
again only after a fabric reset edge with ``scan_en`` low.

Random starts
=============

Tile
----

The tile bench failed every run from seeds 2 and 3 and from all ones on ``build/cta_tile/synth.v``::

    BENCH FAIL cmd_ready returned a credit for no command (edge 1, test latency)

The bench treated edge 1 as out of reset and counted ``cmd_ready`` there, but that flop holds its power-up value until
the tile has sampled ``rst_n`` low at edge 1. The monitor now judges no output before the edge after ``rst_n`` was
first sampled low. Since ``rst_n`` is low from time zero, only edge 1 is left out, and every check from edge 2 on runs
as before. The reset run still fails on a run-time copy of ``tile_drain.sv`` whose ``drain_valid`` has lost its reset
gating::

    BENCH FAIL output high in reset: fill_ready 0 drain_valid 1 cmd_ready 0 busy 0 (edge 143, test reset)

We ran the gate-level check on a copy of ``signoff/cta_tile.toml`` under ``build/cov/`` whose ``synth`` entry names
``build/cta_tile/synth.v``::

    sed 's#build/cta_tile_backend/synth.v#build/cta_tile/synth.v#' signoff/cta_tile.toml > build/cov/cta_tile.toml
    signoff run build/cov/cta_tile.toml --only lock,design,bench,gatesim --out build/cov/gs_tile -j 4

======================================  ====================  ===================================
Netlist and bench                       Runs passed           Failing starts
======================================  ====================  ===================================
Synthesized tile, bench of 38b9a32      10 of 40              seeds 2 and 3 and all ones, all runs
Synthesized tile, this bench            40 of 40              none
Routed tile, this bench                 0 of 40               all
======================================  ====================  ===================================

The first row comes from the bench of commit 38b9a32, built with signoff's command line against the same netlist.

The routed tile is the final netlist that signoff writes from ``build/cta_tile_backend/final.odb``. Every run there
drains a wrong bit 24 in PE (1, 0) or a wrong bit 28 in PE (1, 1). The netlist drives ``scan_out[2]`` from a PE flop's
``QN`` and from an ``assign`` through two buffers, and ``scan_out[5]`` the same way. This is the port-name fault of
Own checks on the tile, section Scan shift of the placed tile, in the routed database. It lies in the flow's output
and not in the bench, and the row stands until the routed tile is rebuilt with those nets renamed.

Array
-----

The array bench takes ``rst_n`` from high to low at 0.2 ns, before the first edge of either clock. It judges the core
ports at an edge with ``rst_n`` low only for ``fill_ready`` and ``drain_valid``, which the reset synchronizer clears
asynchronously, and all other core port checks wait for ``rst_n`` high. It judges the AHB slave only after a fabric
reset edge. It therefore has no fault of the tile bench's kind.

The array is not routed, so we ran the gate-level check on a copy of ``signoff/cta.toml`` under ``build/cov/`` without
the ``odb`` and ``gds`` entries, on ``build/cta/synth.v``::

    grep -v '^odb = \|^gds = "build' signoff/cta.toml > build/cov/cta.toml
    signoff run build/cov/cta.toml --only lock,design,bench,gatesim --out build/cov/gs_top -j 2

All 10 runs fail from all four starts before the core reset reaches the tiles, on an assertion in the tile RTL that
stands for the hardened tile::

    %Error: tile_ctrl.sv:246: Assertion failed in cta_tb.dut.u_u_tile_0.u_ctrl: command without credit: queue full

The assertions of ``tile_ctrl`` are qualified by the tile's ``reset`` alone. At the array that signal comes from flops
that take two ``clk`` edges in ``reset_sync`` and one in the tile before they carry the reset, so the assertions judge
power-up values of the queue count and of ``cmd_valid``. On a run-time copy of ``tile_ctrl.sv`` whose three assertions
also wait for the first edge with ``reset`` high, all 10 runs pass from all four starts, 40 of 40.

That qualification belongs in the RTL, but any edit of ``tile_ctrl.sv`` changes the synthesized tile (cell names shift
in the control block), and so the whole routed tile. Until the tile is rebuilt, the array bench turns the design's
assertions off with ``$assertoff`` from power-up until it releases ``rst_n``, in ``power_up`` and in the ``ahb`` run,
whose shift-mode window also scrambles the tiles. Every assertion is on again from the release, and the tile bench
keeps them on throughout. With that, the gate-level check passes every run on the synthesized array netlist of
16:44 (after the fill route change)::

    ERROR gatesim      10 of 11 items passed, 200 s
            error final/build: the configuration has no files.odb (the routed database; files.def serves too)

The eleventh item is the final netlist, which the copy of the configuration leaves out.

Fill latency at the array
=========================

Neither bench depends on an exact latency from a fill at a port to its store. The array bench starts a layer only
after its fill queue is empty and the layer is configured over AHB, and the tile bench leaves at least 8 edges between
a fill's transfer at the tile and the first command that reads its word. One more register stage in ``fill_route``
therefore changes no expected result. We have not run the bench against such a stage. The array bench passed on the
fill route of commit b3d6843, and it holds each word's wait at the port to the 12 cycles of the Tody-CTA interface,
section Fill under Array behaviour.

Run time
========

Times are wall-clock on a machine shared with layout runs. The runs with two threads took place while the tile was
being routed, and those with four threads after it. Coverage builds its own instrumented bench and runs beside the
bench check, which therefore takes longer than before.

==========================  ==========================================  ===========  ===========
Target                      Checks                                      2 threads    4 threads
==========================  ==========================================  ===========  ===========
``make function-cta_tile``  lock, design, bench, mutants, coverage      3 min 24 s   2 min 43 s
``make function-cta``       lock, design, bench, mutants, coverage      21 min 29 s  12 min 51 s
==========================  ==========================================  ===========  ===========

With four threads the two targets take 15 min 34 s in a row. The array's mutants took 768 s of its 12 min 51 s, and
its coverage check 173 s beside a bench check of 165 s.
