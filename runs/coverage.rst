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

The qualification is now in ``tile_ctrl.sv``: a flag that is 0 at time 0 and set by the first edge with ``reset``
high arms the three assertions, and the tile was rebuilt from synthesis with it. The array bench no longer turns any
assertion off. On a trial copy, the bench without the ``$assertoff`` window failed all 20 gate-level items with the
old ``tile_ctrl.sv`` ("queue full" and "no accumulator update at the tile latency" at power-up) and passed all 20
with the new one, and a copy with a broken pipeline still failed on "no accumulator update at the tile latency"
after reset. ``make function-cta`` on the committed RTL and bench (after 6f42afe) passes: 14 of 14 bench items, 405 of 405 lines,
159 of 159 branches, mutants 30 of 30 and 19 of 20 (mutant 94 survives, above).

Fill latency at the array
=========================

Neither bench depends on an exact latency from a fill at a port to its store. The array bench starts a layer only
after its fill queue is empty and the layer is configured over AHB, and the tile bench leaves at least 8 edges between
a fill's transfer at the tile and the first command that reads its word. One more register stage in ``fill_route``
therefore changes no expected result. We have not run the bench against such a stage. The array bench passed on the
fill route of commit b3d6843, and it holds each word's wait at the port to the 12 cycles of the Tody-CTA interface,
section Fill under Array behaviour.

Fill at every step phase
========================

The ``fillphase`` and ``fillterms`` runs hold the rule of the Tody-CTA specification, section Contention rules, that a
fill may take a store's port in any cycle in which no operand load from that store is due two edges later. With steps
of two cycles the last cycle of every step is then free, and a single fill costs no step cycle (the Tody-CTA
interface, section Steps and latency). With steps of one cycle no cycle is free while steps are queued, so each fill
waits its 4 cycles and costs one.

Every tile's activation words 0 to 19 hold activations of at most two terms, with one of exactly two terms in each word,
and the weights are random. A layer of six blocks of 20 such steps has a block period of 40 cycles. For each delay k
from 0 to 7 one layer is run with a single word offered to tile 0 at word 200 (``fill_addr`` 0x0C8), from k cycles after
the edge of block 1's first beat, and a second set of layers does the same in the weight store (0x1C8). No layer reads
that word. The run checks that the word is taken at the first edge, that every block period is exactly 40 cycles, and
every beat against the reference model. These fills go to tile 0 alone, because its first beat marks the block. A later
tile that loses a cycle falls behind unseen, because tile 0's queue of eight steps covers the delay and the later tile's
beats have a later slot in the drain order. On a run-time copy with the flag inverted in tile 2 and this sweep moved to
tile 2, every period still read 40 cycles.

The same run checks the other cases of those sections, in layers of eleven blocks with a fill after each of blocks 1
to 8 at delays 0 to 7, in both stores. Steps of three, four or five cycles must keep every period at exactly 20
times the step length. One-cycle steps leave the port no free cycle, so each fill costs one cycle, and eight of the
ten periods must be 21 cycles and the other two 20. Two blocks follow the last fill, because a fill also finds the
port free once no step is queued.

On the RTL of commit 78401ca the run fails at every even delay in both stores, and every other case passes::

    BENCH FAIL fillphase: cycle 1366, 1365.837 ns: fillphase two-cycle steps, activation fill 0 cycles after block 1:
        block 1 period 41 cycles, expected 40
    BENCH FAIL fillphase: cycle 4121, 4120.589 ns: fillphase two-cycle steps, weight fill 0 cycles after block 1:
        block 1 period 41 cycles, expected 40
    BENCH FAIL fillphase: 8 errors

That RTL finds no spare read in a two-cycle step, so the fill waits its 4 cycles and then takes the port in whatever
cycle it meets, which at every other phase is the cycle whose read the next step needs. With the fill port change of
57757e5 in ``cta_tile.sv``, ``step_length.sv`` and ``tile_ctrl.sv`` (a two-term flag from the step length that marks
the look-ahead read of a load cycle spare), all 11 runs pass and ``fillphase`` reads 40 cycles in every period.

Port pace
---------

A tile's fill writes show at the array port as the pace of a burst of words to that tile. Once the fill path holds its
three words (the Tody-CTA interface, section Fill under Array behaviour), the port takes a word each time the tile takes
one, and the tile takes the next word in the cycle after it has written the last, since its ``fill_ready`` is
registered. A word written in the first cycle that it meets gives a pace of 2 cycles, and one that waits its 4 cycles a
pace of 6. ``check_fill_pace`` judges the interval before each word of a burst from word 5 on, counting from 0 as its
messages do. The first four intervals are left out, because they depend on the path's latency and on the step cycle that
meets the first word, which the documents do not fix. On the current RTL the port takes the first four words in
consecutive cycles.

- ``fillphase`` ends with one layer of six blocks of 20 one-cycle steps for each tile in turn and a burst of 12 words
  to that tile from the edge of block 0's first beat, at words 220 to 255 of both stores. The pace must be exactly 6
  cycles, so a word written before it has waited 4 cycles fails. Each tile has a layer of its own, because a tile
  that has lost cycles holds the others back through the credits, and their queues then run short and free cycles.
- ``fillterms`` does the same in two-cycle steps, where the pace must be exactly 2 cycles and every block period 40.
  Each pattern step holds one byte of two set bits in one lane and zero or one set bit in the other 31, so that this
  byte alone makes the step last two cycles. The bit pairs are the adjacent pairs (0,1), (2,3), (4,5) and (6,7), and
  (0,2), (1,4), (0,7), (3,5), (2,6) and (4,7), in which every bit stands alone in its adjacent pair at least once
  and every two adjacent pairs meet. The 32 lanes and ten pairs give 320 patterns, written 160 at a time to words
  40 to 199 of every tile, behind 40 words of random two-cycle steps and ahead of 20 more. For each half and each
  tile, a layer of eleven blocks reads words 0 to 219 while a burst of 187 words goes to that tile from block 0's
  first beat, so that a word waits at the look-ahead read of every pattern step. The run fails if the burst does not
  span the pattern steps with steps still queued behind it, which a run-time copy of the bench with a burst of 150
  words showed.

A flag that is wrongly 0 for one pattern takes that look-ahead read away, and the waiting word is written at the next
step's, two cycles later. The pace shows one interval of 4 cycles, but no step cycle is lost and the block period
stays 40. A flag wrongly 1 in one-cycle steps lets a word take a load cycle's look-ahead read, which the next step
needs, before it has waited. The cycle is lost either way, and only the pace of 2 cycles shows it.

``fillphase`` takes 14,975 cycles and ``fillterms`` 11,980. In signoff's bench check they ran in 2.2 s and 1.5 s, and
all 12 runs together in 6.6 s.

Two-term flag mutants
---------------------

``make function-cta`` at 57757e5 with the bench that filled tile 0 alone left three survivors of the two-term flag,
26 (in tile 6, lane 14's pair (0,1) stuck at 0), 27 (in tile 7, bit 7 of lane 1 inverted in the pair (6,7)) and 100
(the flag inverted in tile 2). We applied each to a run-time copy of the RTL in which the named tile instantiates
renamed copies of ``cta_tile`` and ``step_length`` that hold the change, and the other tiles are unchanged. The
copies leave out the two-term assertion of ``tile_ctrl.sv``, because mutants run without assertions. Two more copies
put a fault on the first and on the last pattern word of a half, at the edges of the burst. They hold lane 0's pair
(0,1) stuck at 0 in tile 3, and lane 31's term for pairs (4,5) and (6,7) stuck at 0 in tile 5.

==========================================  =============  =============
Fault                                       ``fillphase``  ``fillterms``
==========================================  =============  =============
26, tile 6                                  pass           FAIL
27, tile 7                                  FAIL           FAIL
100, tile 2                                 FAIL           FAIL
100, every tile                             FAIL           FAIL
lane 0, pair (0,1), tile 3                  pass           FAIL
lane 31, pairs (4,5) and (6,7), tile 5      pass           FAIL
==========================================  =============  =============

The first failing lines of the three survivors::

    BENCH FAIL fillterms: cycle 5794, 5794.500 ns: fillterms bit pairs 0 to 4, burst to tile 6: word 32 taken 4
        cycles after word 31, expected 2
    BENCH FAIL fillphase: cycle 14971, 14971.500 ns: fillphase one-cycle steps, burst to tile 7: word 6 taken 2 cycles
        after word 5, expected 6
    BENCH FAIL fillterms: cycle 6339, 6339.500 ns: fillterms bit pairs 0 to 4, burst to tile 7: word 115 taken 4
        cycles after word 114, expected 2
    BENCH FAIL fillphase: cycle 13810, 13810.500 ns: fillphase one-cycle steps, burst to tile 2: word 5 taken 2 cycles
        after word 4, expected 6
    BENCH FAIL fillterms: cycle 3811, 3811.500 ns: fillterms bit pairs 0 to 4, burst to tile 2: word 5 taken 6 cycles
        after word 4, expected 2

Mutant 27 fails ``fillphase`` too, because lane 1 with bit 6 alone then sets the flag in a one-cycle step.

``make function-cta FUNCTION_JOBS=3`` on the RTL of 57757e5 with this bench (clone of 0473451) passed design (14 of
14 items), bench (16 of 16, 173 s), coverage (3 of 3) and mutants (2 of 2, 840 s), with 224.58 products a cycle and
5 cycles a step at most. The draw is unchanged, and all 30 mutants and 18 of the 20 in control logic were caught, 26,
27 and 100 by ``fillterms``. The known 94 and 106 are the only survivors. The lock check had nothing to compare in
that clone, and gate-level simulation was not part of the target.

At bed2e76 the flag is the recode's first threshold in every lane (two set bits of the byte), with no separate
flag module, so the draw changed. ``make function-cta FUNCTION_JOBS=3`` there with this bench passed design, bench
(16 of 16, 183 s), coverage (100% of lines and branches) and mutants (797 s): all 30 mutants and 18 of the 20 in
control logic caught, the survivors the known 94 and 105 (the output buffer mutant below under its earlier number).
``make function-cta_tile`` at bed2e76 is in the section Fill grant mutants in the tile.

Done timing
===========

The Tody-CTA interface, section Sequencer, has ``STATUS.BUSY`` fall and ``STATUS.DONE`` rise within 8 ``hclk`` cycles
of the last beat's transfer. The bench used to allow 16 ``hclk`` cycles from its first STATUS read after the last beat,
with one read every two cycles, and so passed a DONE up to about 18 cycles late. ``wait_layer_done`` now reads STATUS
at every ``hclk`` edge and counts the ``hclk`` edges from the ``clk`` edge of the last transfer to the address phase of
the first read that shows DONE. A read that shows DONE shows a register set at or before its address phase, so the
count cannot pass a late DONE. The count must be 8 or less, and that read must show DONE alone. Every read before it
must show BUSY alone, and a read without DONE at edge 9 fails at once. On the RTL of 78401ca every layer of every run
reads DONE at edge 3 or 4.

The bad input ``tests/cases/done_late.patch`` holds the done request in ``cdc_handshake.sv`` until 24 ``clk`` cycles
(6 ``hclk`` cycles) after the layer ends, and is applied to a run-time copy of the RTL with ``patch -p1``. DONE then
reads at edge 9 or later, and every run fails, for example::

    BENCH FAIL ahb: cycle 1066, 1065.537 ns: STATUS.DONE first read at hclk edge 9 after the last beat, limit 8
    BENCH FAIL backpressure: cycle 1594, 1594.065 ns: STATUS.DONE low at hclk edge 9 after the last beat, limit 8

The bench of 78401ca passes all 10 of its runs on the same copy, with DONE read 38 to 46 ns after the last beat.

Runs
----

We built the bench with Verilator 5.046 (``--binary --timing``) outside signoff, with a run-time copy of the kit's
SRAM model whose write replaces the word and our latch model of the clock gate cell (``tb/xcheck_icg.v``), and ran
every entry of ``designs/cta.json`` with ``+period_ns=1``. Times are for one thread.

==================================================  ====================  ======================  =============
RTL                                                 Bench                 Runs passed             ``fillphase``
==================================================  ====================  ======================  =============
78401ca                                             this bench            10 of 11                FAIL, 2.0 s
78401ca with the fill port change                   this bench            11 of 11                PASS, 1.9 s
78401ca with ``done_late.patch``                    this bench            0 of 11                 FAIL
78401ca with ``done_late.patch``                    bench of 78401ca      10 of 10                not in it
==================================================  ====================  ======================  =============

Signoff's own bench check agrees. ``signoff run signoff/cta.toml --only function`` on 78401ca failed the bench on
``fillphase`` alone (14 of 15 items), and coverage and mutants stopped on that run, since both need every run to
pass. Its gate-level check could not run, because that folder had no ``build/cta/synth.v`` or ``final.odb``. On a
copy with the fill port change, ``--only design,bench`` passed 15 of 15 items in 93 s. ``make function-cta`` at
57757e5 with this bench passed lock, design, bench (15 of 15), coverage and mutants (2 of 2 items), with 224.58
products a cycle and 5 cycles a step at most. Its survivors were the known 94 and 106 (106 is the output buffer
mutant of the section below under a new number) and three mutants of the two-term flag in tiles 2, 6 and 7
(26, 27, 100), whose fills the run does not reach, since it fills tile 0 alone.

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

Stall mutants in the tile
=========================

The array's mutant run in ``make signoff`` on commit 6685985 left two survivors in ``tile_ctrl``. Both sit in the
hold of the issue pipeline while a block's last accumulate waits for the drain registers (``stall``, which is
``sum_valid && sum_last && results_held``).

======  ====  ==============================================  ===================================
Mutant  Tile  Change                                          With the new case
======  ====  ==============================================  ===================================
92      0     ``term_first`` loads while ``stall`` is high    caught by ``fillcontend``
94      1     ``pair_valid`` is set while ``stall`` is high   survives, no port can observe it
======  ====  ==============================================  ===================================

Mutant 92
---------

During a stall the sum stage holds a block's last cycle, the term stage holds the entry two cycles behind it, and the
issue stage holds the entry after that. The mutant gives the term entry the first flag of the issue entry. A result
changes only where the two flags differ, which happens when a tile is held with a single-step block of two cycles
behind it, or with a one-cycle single-step block followed by a longer block. The PE then clears its accumulator in the
middle of a block, or adds a new block to the old sum. No run of the array bench held tile 0 in that position, and
only ``slowtile`` held tile 1 there. Its short blocks had steps of one or five cycles, and its ReLU data almost never
gives a step under three cycles.

The ``fillcontend`` run now ends with a case built for it. A layer of 32 single-step blocks reads words whose steps
take one or two cycles (a new data kind of at most two terms, with one lane of two), while ``drain_ready`` is high
half of the time. Every tile then stalls at each block's last accumulate with the next blocks issued behind it. While
the layer runs, 128 fill words go to both stores of all eight tiles, so fills take store ports from the same steps.
A second layer reads back the words filled under the stalls. Every beat of both layers is checked against the bench's
reference model.

On a run-time copy of ``tile_ctrl.sv`` with mutant 92's change in tile 0 alone, the run fails in the held layer::

    BENCH FAIL fillcontend: cycle 2602, 2601.500 ns: block 2 tag 0 lane 0: -19720, expected -22446

With the change in any one of the eight tiles it fails in the same block at that tile's tag, and it fails with seeds
1 to 6 as well. Without the change all those runs pass.

Mutant 94
---------

Mutant 94 changes no port of the tile or of the array under any command sequence that the Tody-CTA interface allows,
so we answer it with this argument:

- While ``stall`` is high, no enable of the pair, sum, accumulator or drain copy registers is set, and ``pair_valid``
  is next read at the edge that ends the stall.
- The mutant acts only when the pair stage holds a bubble. A bubble has ``pair_last`` low, because ``term_last``
  needs ``issue_advance``, which needs a running step, and a running step would have made the entry valid.
- At the edge that ends the stall, the sum stage takes the stale pair registers with ``sum_last`` low, and one cycle
  later the accumulators take one extra update. No drain copy comes from it.
- The next valid entry is the first cycle of the next block's first step, because the interface requires
  ``cmd_first`` on the step after ``cmd_last``. Its ``sum_first`` is set, and that update replaces the accumulator,
  so the extra update is gone before the next copy into the drain registers.
- The extra ``sum_valid`` widens ``active`` by one cycle, in which ``results_held`` is already high from the block's
  copy. The tile's ``busy`` and its latency check are unchanged, and the array leaves ``busy`` unconnected.

The mutant does act in the bench. A run-time copy of ``tile_ctrl.sv`` that counts stall edges with a bubble in the
pair stage found them in tile 1 in the ``short`` (44), ``slowtile`` (70) and ``backpressure`` (20) runs and in the
new case (25). Every run of the array bench passes with the change in all eight tiles at once, and every run of the
tile bench passes with it too. Sign-off's proof of the mutant stopped at its time limit without a decision, so it
stays a survivor.

Rerun
-----

We reran the checks of ``make function-cta`` with four threads, on a copy of the configuration under ``build/`` that
reads the RTL of commit 97475fb and this bench. The draw was the same as in ``make signoff``.

=========================  ============================  ============================
Figure                     ``make signoff``, 6685985     This bench, 97475fb
=========================  ============================  ============================
Mutants, all               30 of 30                      30 of 30
Mutants, control           18 of 20                      19 of 20
Lines                      401 of 401                    401 of 401
Branches                   157 of 157                    157 of 157
Products a cycle           224.58                        224.58
Step cycles, largest       5.000                         5.000
RTL simulation, all runs   2.39 s                        2.74 s
=========================  ============================  ============================

The run took 12 min 41 s, of which 758 s were mutants. A separate gate-level check with the same copy passed all 20
items, every run from three random starts and from all ones, on ``build/cta/synth.v`` and on the final netlist of
``build/cta/final.odb`` as they stood after ``make signoff``.

Output buffer mutant at the array
=================================

The array's fill and drain change (review DR-20 in the design review) replaced the drain output register and skid
register by a two-entry buffer. ``make function-cta`` on that RTL draws a new control mutant, 105, which holds
``ports_enabled`` at 1 in the buffer's ``transfer``. It survives the bench, with mutant 94 above. The checks of
``make function-cta`` on the committed RTL and bench of this change (``signoff run signoff/cta.toml --only
lock,design,bench,mutants,coverage``, three jobs) gave mutants 30 of 30 and 18 of 20, 414 of 414 lines and 161 of 161
branches, 224.58 products a cycle and 5 cycles a step at most.

No port shows it under any sequence that the Tody-CTA interface allows:

- With ``scan_en`` low, ``rst_n`` clears the reset synchronizer's clear stage at once, so ``ports_enabled`` falls and
  ``drain_valid`` and ``fill_ready`` are low at the port in both versions (``reset_sync.sv``, ``drain_collect.sv``).
  The core reset follows from the synchronizer's timed stage two edges later, so the mutant's ``transfer`` differs
  only at those two edges.
- If the layer's last beat (tag 15) sits under the read pointer with ``drain_ready`` high in that window, the
  mutant counts it as transferred and ``block_drained`` rises. The sequencer's done request reads the layer's
  earlier ``layer_active`` at that edge and stays low, and at the next edge the core reset clears the request and
  ``core_busy`` (``cdc_handshake.sv``, ``layer_seq.sv``). No done crosses to ``hclk``, and BUSY, DONE, IRQ_STATUS and
  ``irq`` are the same in both versions, as the specification's section on a reset of ``rst_n`` alone requires.
- The tiles' ready inputs differ in the same two cycles, but the tiles stop their port outputs and reset from the
  following edges, and a fill word taken and not yet written is written at the tile's first reset edge in both
  versions.
- Registers without a reset (the buffer's tag and data, the tiles' results) can differ, but after the reset an entry
  becomes valid only on a take that loads it, and each block's first accumulate starts from zero. The interface
  defines ``drain_tag`` and ``drain_data`` only while ``drain_valid`` is high.

A run-time copy of the bench with a case that drops ``rst_n`` while tag 15 is valid with ``drain_ready`` high, on a
run-time copy of ``drain_collect.sv`` with the mutant's change, passed as on the real RTL; the port logs of the two
differed only in ``drain_tag`` and ``drain_data`` at the two edges with ``drain_valid`` low. Neither copy is in the
repository, and the bench is unchanged.

Fill grant mutants in the tile
==============================

Commit 57757e5 lets a fill take the store port in a load cycle when the step that loads lasts two cycles or more, and
``step_length`` computes that flag (``two_terms``) from the activation bits. ``make function-cta_tile`` on that commit
passed, but 4 of the 30 mutants drawn over all modules survived, all in the flag: 4 (bit 4 of activation 0 stuck at 0
in ``pair_any``), 18 (``pair_any[1] || pair_any[2]`` inverted), 22 (bit 7 of activation 5 stuck at 1 in
``pair_any``) and 26 (``pair_both[1]`` of lane 5 stuck at 1). The flag shows at the ports only in the exact cycle of a
fill grant and in the step timing around it, and no run checked either.

The tile bench's ``fillphase`` run checks both against the rule of the Tody-CTA specification, section Contention
rules. The bench applies the rule to the commands and fills it sees at the ports. A step taken at E0 loads at E2 at
the earliest, steps follow each other at their length, and the port is free in Cn unless a queued step starts at
En+2. A fill that has waited 4 cycles takes the port and holds that step for one cycle. For each fill the bench
derives the edge at which ``fill_ready`` is high again (two edges after the grant cycle) and for each block the edge
of beat 0, and it compares both exactly. For each layer it also counts the step cycles lost between the first command
and the last beat 0. That count must be 0 for steps of two cycles or more, and one for each held step when steps take
one cycle. The run has three parts:

- Layers of 8 steps of one length, from 1 to 5 cycles, with one fill to either store at each offset from 0 to 8L + 3
  cycles after the first command (272 layers).
- Four layers of 224 two-cycle steps and one layer of 64 one-cycle steps, with fills one after another. Each
  two-cycle word has one activation with two set bits, and the words cover every lane with every pair of bit
  positions (896 words). The one-cycle words have powers of two in every lane and position. The bench checks that the
  length of each of these 904 words decided a waiting fill in its load cycle.
- A read-back of the 32 words in each store that the fills wrote.

Results are checked as in the other runs. The run takes 15,468 edges and 0.13 s.

On a run-time copy of ``tile_ctrl.sv`` with the old rule, which counts the look-ahead read of every load cycle as
needed (``tests/cases/tile_fill_spare_old.patch``), the run fails in its first two-cycle layer::

    BENCH FAIL fill_ready 0 where the fill rule gives 1 (fill taken at edge 627) (edge 630, test fillphase)
    BENCH FAIL block 32 beat 0 at edge 643, due at 642 by the fill rule (edge 643, test fillphase)
    BENCH FAIL layer of 2-cycle steps, fill to store 0 at offset 0: 1 step cycles lost to fills (edge 652, test fillphase)

We reran ``make function-cta_tile`` (lock, design, bench, mutants and coverage, four jobs, 1 min 41 s) with the new run on the
RTL of 57757e5. It drew the same mutants, and ``fillphase`` caught all four. Mutants were 30 of 30 and 20 of 20, with
151 of 151 lines and 55 of 55 branches. The first failing lines of sign-off's runs were:

======  ====================================================================================================
Mutant  First failing line
======  ====================================================================================================
4       ``fill_ready 0 where the fill rule gives 1 (fill taken at edge 11970) (edge 11972, test fillphase)``
18      ``fill_ready 0 where the fill rule gives 1 (fill taken at edge 14735) (edge 14737, test fillphase)``
22      ``fill_ready 1 where the fill rule gives 0 (fill taken at edge 343) (edge 348, test fillphase)``
26      ``fill_ready 1 where the fill rule gives 0 (fill taken at edge 243) (edge 246, test fillphase)``
======  ====================================================================================================

In the load cycle of a one-cycle step with no step queued behind it, the tile at bed2e76 kept a waiting fill for one
cycle more than the rule allows: no load is due at En+2 there, so the rule frees the port, but ``read_spare`` counted
the look-ahead read of a one-cycle step as needed whether or not a step followed, although no read is presented then.
No step cycle was lost, and ``fill_ready`` returned one edge late. The one-cycle layers meet that cycle at offsets 5
to 8. ``read_spare`` now also counts the load cycle spare when no entry follows (``following_present`` low), and
``fillphase`` offers a fill at every offset of every layer. With that term taken out again
(``tests/cases/tile_fill_tail_old.patch``, applied to a run-time copy with ``patch -p1``), ``signoff run --only
lock,design,bench`` fails ``fillphase`` at the first such fill::

    BENCH FAIL fill_ready 0 where the fill rule gives 1 (fill taken at edge 368) (edge 373, test fillphase)

With the term, ``make function-cta_tile`` (four jobs) passed lock, design, bench (14 of 14 items), coverage (100% of
lines and branches) and mutants, 30 of 30 and 20 of 20 caught, and ``make function-cta FUNCTION_JOBS=3`` (16 min
51 s) passed bench (16 of 16), coverage and mutants, 30 of 30 and 18 of 20 caught, the survivors the known 94 and
105.

At bed2e76 the flag is the recode's first threshold, written as two set bits, and ``read_spare`` reads it from the
step length (the bad case's patch takes that term out). ``make function-cta_tile`` there with this bench passed
bench (14 of 14), coverage (100% of lines and branches) and mutants, 30 of 30 and 20 of 20, and the old rule's copy
failed ``fillphase`` with the same first line as above.

Latencies on the final netlists
===============================

Sign-off's gate-level check repeats every bench run on the final netlist, from three random starts and from all ones,
and the runs print the same figures there as on the RTL. We read them from the logs of the sign-off runs of tile run
4 (d898d34, ``build/signoff/cta_tile/gatesim/final``) and of the top's third build (``build/signoff/cta/gatesim/final``,
on the top's final netlist of 5ed353b with the tile views of run 4a).

============================  ================  ====================================  =========================
Figure                        RTL               Final netlist, each of four starts    Limit
============================  ================  ====================================  =========================
Tile latency                  6 cycles          6 cycles (``latency``)                at most 8
Cycles per step, workload     5.000             5.000 (``workload``)                  at most 5
Products a cycle              224.58            224.58 (``workload``)                 at least 204.8
Worst-case block period       20 and 25 cycles  20 and 25 cycles, as expected         5 cycles a step
============================  ================  ====================================  =========================

The worst-case run checks each block's period from the second block on against the period that the bench expects
at five cycles a step (20 cycles in its all-lanes case, 25 in its one-lane case), and passes at all four starts. Both gate-level checks passed (20 of 20 items at
each level). The simulation has no cell delays, so these figures confirm the cycle counts after layout, not timing.

In the fourth clean build (``make signoff`` from an empty build folder at ea34949) the logs of
``build/signoff/cta_tile/gatesim/final`` and ``build/signoff/cta/gatesim/final`` print the same figures at each of
the four starts: ``tile_latency_cycles 6``, ``products_per_cycle 224.58`` and ``step_cycles_max 5.000``. Both
gate-level checks passed 20 of 20 items.
