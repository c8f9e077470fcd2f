=======================
Tody-CTA specification
=======================

Tody-CTA is one effectual-term INT8 convolution array of the edge inference accelerator, which carries two. The array
(``cta``) is eight identical tiles (``cta_tile``), hardened once and placed eight times, and a strip of common logic
between the two rows of tiles. It runs at 1.0 GHz on the core clock ``clk`` in ASAP7, and its AHB-Lite register port
runs on the 250 MHz fabric clock ``hclk``. Each tile holds its activations and weights in eight SRAM macros of
256x64, so the array has 64.

What is seen at the ports and registers is given in the Tody-CTA interface, and we do not repeat it here. This
document gives the arithmetic, the pipeline and the rules behind those ports, then the sizes we derive from them, and
the floorplan, clocking, power grid and test structure.

Function
========

A layer is a sequence of output blocks, and a block is a sequence of steps. In a step every tile applies one
eight-element activation vector per window, for four windows, against one eight-element weight vector per filter
column, for four filter columns. PE (w, f) adds the dot product of window w's vector and filter column f's vector
into its 32-bit accumulator. When a block ends, each PE's sum is drained and the next block starts from zero.

- Activations are unsigned 8-bit values (post-ReLU). Weights are signed INT8.
- A tile does 16 PEs x 8 products = 128 products a step, and the array 1,024.
- The exact result of a block and its wrap are defined in the Tody-CTA interface, section Results.

The activations are not multiplied as numbers. Each one is recoded into at most five signed power-of-two terms, and a
step lasts as many cycles as the largest term count among the tile's 32 activations, at least one. Zero digits take
no cycle, so a step costs one cycle per effectual term of its busiest activation.

Arithmetic
==========

Non-adjacent form
-----------------

Each activation x (0 to 255) is recoded into its non-adjacent form (NAF): nine digits d\ :sub:`0` to d\ :sub:`8`
in {-1, 0, +1}, with x equal to the sum of d\ :sub:`i` 2\ :sup:`i` and no two neighbouring digits nonzero. The form
is unique, so every correct recoder gives the same digits.

We recode with h = 3x (10 bits):

- digit d\ :sub:`i` = h[i+1] - x[i+1], for i = 0 to 8
- the term count is the number of bits in 1 to 9 where h and x differ

A term is one nonzero digit, with its sign and its offset k (0 to 8). The count is at most five (offsets 0, 2, 4, 6
and 8) and is zero only for x = 0. A lane sends its terms least significant first, one a cycle. Because no two
digits are adjacent, the term sent in cycle t of a step has k >= 2t.

Worked example, x = 200 and h = 600:

=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Bit         9    8    7    6    5    4    3    2    1    0
=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
x = 200     0    0    1    1    0    0    1    0    0    0
h = 600     1    0    0    1    0    1    1    0    0    0
=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The bits differ at 9, 7 and 4, which gives d\ :sub:`8` = +1, d\ :sub:`6` = -1 and d\ :sub:`3` = +1, so
200 = 256 - 64 + 8 in three terms. The five-term case is x = 171 (binary 10101011), which recodes to
256 - 64 - 16 - 4 - 1. The benches use it as their worst-case value.

Two-stage shift
---------------

In cycle t of a step (t = 0 to 4) each PE works as follows:

- Each lane shifts its weight left by k - 2t (0 to 8) and negates it for a negative digit. A lane with no term left
  gives zero.
- An adder tree sums the eight lanes.
- The sum is shifted left by 2t (0, 2, 4, 6 or 8). This second shift is common to every PE of the tile, because all
  lanes advance together.
- The shifted sum is added to the accumulator.

The example above, with weight -3 in its lane, gives -600:

=====  ================  ===========  ==========  ============  ================
Cycle  Term (k, sign)    First shift  Lane value  Second shift  Added
=====  ================  ===========  ==========  ============  ================
0      3, +              3            -24         0             -24
1      6, -              4            +48         2             +192
2      8, +              4            -48         4             -768
=====  ================  ===========  ==========  ============  ================

A narrower first stage, as in the two-stage shifting of Bit-Pragmatic Deep Neural Network Computing (Albericio
et al.), would add cycles to some steps, which the
five-cycle bound does not allow. The widths follow from the operand ranges:

=======================  ===============================  ======
Value                    Range                            Bits
=======================  ===============================  ======
Lane value               -32,768 to +32,768               17
Tree sum of 8 lanes      -262,144 to +262,144             20
Shifted sum              -2\ :sup:`26` to +2\ :sup:`26`   28
Accumulator              two's complement, wraps          32
=======================  ===============================  ======

The lane range is -128 x 2\ :sup:`8` for the most negative weight and its negation. The accumulator wraps modulo
2\ :sup:`32` and has no saturation.

Tile
====

Tile units
----------

======================  ==================================================================================
Unit                    Function
======================  ==================================================================================
``cta_tile``            Tile top, port registers, reset register
``tile_ctrl``           Command queue (8 entries), step counter, lane advance, bank addressing
``bank_store``          One store of four bank wrappers, with its fill write port and port arbitration
``late_select``         Two-way select ahead of a macro's address and enable pins, by the first step-length threshold
``sram_256x64``         Wrapper of ``fakeram_256x64``
``naf_recode``          NAF digits and term count of one 8-bit value
``act_lane``            The digits still to send for one activation, one term a cycle
``step_length``         Largest term count over the 32 activations of the next step
``pe``                  Lane shift, negate, adder tree, second shift, accumulator and drain copy
``tile_drain``          Sends the 16 drain copies as two 256-bit beats
``clock_gate``          Wrapper of the ICG cell
======================  ==================================================================================

Stores and banks
----------------

Each tile has an activation store and a weight store of 64 kbit each. A store is four banks of 256x64 at one
address, and a store word is the 256 bits across them.

- Activation bank w holds window w's eight activations at each address.
- Weight bank f holds filter column f's eight weights at each address.
- Each bank feeds one PE column or row directly. There is no bank mux and no added cycle.
- A fill word writes all four banks of one store at one address.

The kit's behavioural model of ``fakeram_256x64`` drives X on ``rd_out`` after a cycle with ``ce_in`` low, and ORs a
write into the old word. The design never relies on ``rd_out`` holding, and our own simulations must use a model that
writes the word as given.

Tile pipeline
-------------

Edges are counted from E0, where the tile registers a step command at its ``cmd_`` port. Cycle Cn lies between edges
En and En+1. The table is for a command that finds the tile idle.

=====  ==============================================================================================  ============
Cycle  Work                                                                                            Registered
=====  ==============================================================================================  ============
C0     Queue head drives both stores' addresses with ``ce_in`` high                                    E1 (macros)
C1     ``rd_out`` reaches the operand registers. The term counts and the step length L are computed    E2
       from ``rd_out``
C2     Each active lane selects its lowest remaining digit. The row weight registers copy the          E3
       operand weights
C3     First-stage shift, negate and the first tree level                                              E4
C4     Rest of the adder tree and the second-stage shift                                               E5
C5     Accumulate                                                                                      E6
=====  ==============================================================================================  ============

The tile latency is exactly 6 cycles: the first accumulator update of the step is at E6. An assertion in the RTL holds
this, and the Tody-CTA interface, section Steps and latency, gives how the tile bench measures it at the ports.

The operand weight registers load at the edge where a step ends, one stage ahead of the terms that use them. The row
weight registers (one 64-bit copy per filter column, 256 flops a tile) load at E3 beside the term registers, so a term
always meets its own step's weights.

Step timing
-----------

A step lasts L cycles, the largest term count among the tile's 32 activations, and one cycle when all are zero. An
activation with fewer terms leaves its lane idle for the rest of the step.

Lane advance. A direct all-lanes-done decision would be a single-cycle loop through 32 zero-detects, a 32-input AND
and the enables of 512 operand bits. We avoid it by computing L one cycle early, in the bank-read cycle, where it is a
pipeline stage. The advance is then ``count == L - 1``, a compare of two 3-bit registers. The step counter, L and the
advance are replicated per bank column, and each copy drives the operand registers of its column (128 bits, through
their clock gates) and its two banks' address select.

Back-to-back steps. While a step runs, both stores are read every cycle at the next step's address, so ``rd_out``
always holds the next step's words. At the edge where a step ends, the operand registers and L load ``rd_out`` and the
address moves one entry ahead. Steps therefore follow each other with no idle cycle, one-cycle steps included. The
queue exposes its first three entries for this.

Every load of the operand registers and of L is qualified by a valid read. With the queue empty the tile idles with
``ce_in`` low, and the next command starts with the full latency.

A step marked ``cmd_first`` replaces the accumulator with its first partial sum. At the last accumulate of a step
marked ``cmd_last`` the PE copies the sum, this update included, into its drain register and the next block starts
from zero at the following update, with no lost cycle.

The tile loses cycles for three reasons only:

- a fill that has waited 4 cycles takes a store port (one cycle, see Contention rules)
- the drain registers still hold the previous block when a block would make its last accumulate
- the command queue runs empty

Contention rules
----------------

Store port. Each store has one port, and a compute read has priority. A read presented in cycle Cn is loaded at
En+2. A fill write may take a store's port in cycle Cn unless an operand load from that store is due at En+2, which is
the case when a queued step is to start at that edge. Otherwise the fill waits with ``fill_ready`` low at the tile. A
fill that has waited 4 cycles takes the port in the next cycle. The step that would have ended at En+2 is then held
for one cycle, in which no term is sent, and the read is presented again.

Drain registers. If the previous block's results are still held when a block would make its last accumulate, the
tile holds that step until the drain registers are free. No result is lost or overwritten.

Order of a fill against a read of the same word is free (the Tody-CTA interface, section Fill and contention). The
cases that meet at the array level, AHB accesses among them, are listed in its section Requests that meet.

Drain
-----

At the edge of a block's last accumulate the 16 results move into the drain registers. ``tile_drain`` then offers them
as two beats in the order of the Tody-CTA interface, section Drain beats, which also gives the drain delay from the
last accumulate to the transfer of beat 0. The tile's ``busy`` output includes held results, so a tile is busy until
its last beat is taken.

Array
=====

Array units
-----------

=======================  ======  ===============================================================================
Unit                     Clock   Function
=======================  ======  ===============================================================================
``cta``                          Top, tile instances, timed reset flops
``ahb_regs``             hclk    AHB-Lite slave, register file, interrupt
``reset_sync``           clk     ``rst_n`` synchronizer, two flops with asynchronous clear
``cdc_handshake``        both    Four-phase request and acknowledge through ``sync_2ff``, reset-safe on either side
``sync_2ff``             either  Wrapper of the synchronizer flops
``layer_seq``            clk     Layer sequencer, step command broadcast to the eight tiles
``fill_route``           clk     Fill skid buffer, tile decode, broadcast register stage
``drain_collect``        clk     Drain selection over the tiles, output buffer to the port
=======================  ======  ===============================================================================

Sequencer
---------

``layer_seq`` takes a start request only while it is idle. It then copies the layer configuration from the fabric
registers, which the handshake holds stable, and the running layer uses only that copy.

For every block and step it sends one command, with the addresses and flags that the Tody-CTA interface, section
Sequencer, defines. A command goes to all eight tiles in the same cycle, and only when every tile holds a credit. The
sequencer keeps eight credits per tile, spends one per command and regains one for each cycle of the tile's
``cmd_ready``. Tiles then run at their own pace, since each tile's step lengths depend on its own data. A slow tile
holds back the others once it has no credit left.

The command register is kept as four copies, one for each tile column (tiles c and c + 4), loaded at the same edge
with the same command. Each copy drives only its own column's tile pins, so that no command wire runs the length of
the strip.

The layer is done when the last of its drain beats, 16 for each block, has been transferred at the array port. Only
then does the sequencer send its done request to the fabric side, and ``STATUS.BUSY`` stays set until it arrives.

Fill and drain paths
--------------------

The port-level protocols are in the Tody-CTA interface, sections Fill and Drain under Array behaviour.

- Fill. ``fill_route`` registers the port in a skid buffer, decodes the tile from ``fill_addr[11:9]`` and sends the
  word through one register stage to all tiles, with ``fill_valid`` to the addressed tile only. A word waits until its
  tile takes it, and the words behind it wait too. The tile rule above bounds that wait. The skid buffer is two
  entries in arrival order with a write and a read pointer. While ``fill_ready`` is high the entry under the write
  pointer is free and takes the port's data in every cycle, and only an accepted word marks it valid, so the
  clock-gate enables of the entries are registers alone: neither ``fill_valid`` nor the tiles' ready outputs, which
  arrive late at gates spread along the strip, reach them. Each column copy selects the oldest entry by a pair of
  select registers of its own beside it, which follow the read pointer one-hot, so that no select runs the strip.
- Column copies. The register stage is one copy of the word for each column pair, beside the pair's pins. Each copy
  has two entries with a write and a read pointer of its own. The broadcast stage holds at most one untaken word, so
  the entry under the copy's write pointer is always free, and it takes the head of the skid buffer in every cycle.
  A word sent to the column moves the write pointer, and a word taken by either tile of the pair moves the read
  pointer, which selects the entry that the two tiles see. The copies' gate enables are therefore their own write
  pointers, and neither the port, the skid buffer's state nor the tiles' ready outputs reach them. A word reaches
  its tile in the same cycle as before. The entries under the write pointers are clocked in every cycle, and an idle
  column's data inputs of its tiles follow the head, which costs power at the top in exchange for enables that need
  no port path.
- Drain. ``drain_collect`` takes the beats in the fixed order of the interface. It selects first between the two
  tiles of a column pair (one above the strip and one below, at the same x) and then across the columns, toward the
  output buffer, so that no 8 x 256-bit bundle runs the length of the strip. Each 32-bit slice selects the column by
  select registers of its own, one-hot with the column. It must deliver one beat per cycle
  while ``drain_ready`` is high and the next tile's results are held, so that a block drains in 16 cycles. The
  output buffer is two entries in take order with a write and a read pointer, and the port shows the entry under
  the read pointer. The entry under the write pointer takes the selected beat in every cycle in which it is free,
  and only a take marks it valid, so its gate enable is registers alone and ``drain_ready`` moves only the read
  pointer. Each 32-bit slice of ``drain_data`` selects its entry by a pair of select registers beside its pins,
  which follow the read pointer one-hot, so that an output bit is one AND-OR gate of registers.

Drain rate for short blocks
---------------------------

A block gives 16 beats at the array port, and the port moves one beat a cycle, so the array drains at most one block
every 16 cycles. For a block of S steps the drain alone allows 16 / S cycles a step. For S of 4 or more that is at
most 4, so the drain never holds a step above five cycles and the five-cycle bound holds.

Blocks of fewer than 4 steps are accepted and run at the drain's rate of one block per 16 cycles. A block of three
five-cycle steps then takes 16 cycles, 5.33 cycles a step or 192 products a cycle. In steady state a block's period is
the larger of 16 cycles and its compute time in the slowest tile.

Registers and crossings
-----------------------

The register map and each access's outcome are in the Tody-CTA interface, section Registers. Inside, the crossings
are:

- start request, ``hclk`` to ``clk``, and done request, ``clk`` to ``hclk``, each through ``cdc_handshake``
- the layer configuration, as data held stable behind the start handshake and copied on the ``clk`` side
- the core's busy level and core-reset level, ``clk`` to ``hclk``, each through ``sync_2ff``

``STATUS.BUSY`` is the fabric's start-pending flag or the synchronized core busy level. The synchronizers have no
reset, so the busy level shows the core's state from the first cycle after ``hresetn``. Both handshakes are four-phase,
and a reset of either side returns only its own half to the idle state.

Resets
======

ASAP7 has no scan flop with an asynchronous reset, so every register but the two flops of the ``rst_n`` synchronizer
uses a synchronous reset. Every clock gate's enable includes its domain's reset, so registers behind a gate take their
reset values. The Tody-CTA interface, section Resets, gives the port-level outcome of each case and the minimum
assertion time.

``rst_n`` alone
---------------

- ``rst_n`` is asynchronous at the pin. Its synchronizer (two flops with asynchronous clear) asserts at once and
  releases after two ``clk`` edges.
- The synchronizer's output gates ``fill_ready`` and ``drain_valid`` at the array port, so no transfer completes at an
  edge at which ``rst_n`` is sampled low. It also gates the fill skid buffer's push and the drain output buffer's
  transfer, so that a word or a beat counts on both sides of the port or on neither. The port gates are the design's
  only path from an input pin to an output pin, and the 1.0 ns bound on ``rst_n`` covers them and the two registers'
  paths.
- Two plain flops after the synchronizer drive every synchronous reset and clock-gate enable of the strip, and the
  tiles' ``rst_n``. Each tile registers it once more at its port. The reset tree is timed as an ordinary single-cycle
  path from these flops.
- The layer is abandoned. The fabric side sees the core not busy and does not set DONE. A start request that the core
  has not taken is cancelled.
- Fill words taken at the port but not yet written are dropped. A store write either completes at its own address or
  does not start, and every word written before the reset is kept. A drain block cut by the reset is lost.
- After release, ``fill_ready`` rises only once the tiles are out of reset, so a fill word offered in the first cycle
  after release waits and is written.

``hresetn`` alone
-----------------

- ``hresetn`` is synchronous to ``hclk``, as AHB-Lite defines HRESETn. It resets the fabric registers and the AHB
  slave directly and is timed as an AHB input, so an access in the first cycle after it ends is served.
- The core is not reset. A running layer completes with its own copy of the configuration, and its DONE is set once
  the fabric side is out of reset.
- BUSY reads the core's state from the first cycle after the reset, so a START is refused until the layer ends. The
  core takes no new start request while its sequencer runs.
- A layer that ends within a few ``hclk`` cycles before the reset can have its DONE set again after it, because the
  done handshake restarts from the fabric side's reset state.

Sizes and margins
=================

Throughput and stores
---------------------

========================================  ================  ===================================================
Quantity                                  Value             Derivation
========================================  ================  ===================================================
Products a step, tile                     128               16 PEs x 8 lanes
Products a step, array                    1,024             8 tiles x 128, or 256 for each filter column
Throughput bound                          204.8 a cycle     1,024 products in at most 5 cycles
Bank                                      16 kbit           256 words x 64 bits
Store                                     64 kbit           4 banks
Stores of one tile                        128 kbit          activation store and weight store
Array                                     1 Mbit            64 macros
Drain beats a block, tile                 2                 16 PEs x 32 bits over 256 bits
Drain beats a block, array                16                8 tiles x 2
Drain time of a block                     16 cycles         one beat a cycle at the array port
Shortest block at the five-cycle bound    4 steps           16 cycles over 5 cycles a step, rounded up
Command queue                             8 entries         credit round trip of 6 cycles, with 2 to spare
========================================  ================  ===================================================

Queue depth. A credit travels a loop of registers: the sequencer's command register, the tile's command register,
two cycles in the queue until the step loads its operands and frees the entry, the tile's ``cmd_ready`` register and
the sequencer's credit count. We budget six cycles for the loop, including one register stage in the strip. One
command a cycle needs as many credits as the loop has cycles, so a queue of four would run at most four one-cycle
steps in six cycles. Eight entries cover the loop with two to spare. The tile bench's back-to-back run confirms the
rate.

Cell counts
-----------

The requirements estimate 25,000 cells a tile and 13,000 at the top. The first syntheses of the full RTL came out
above that for the tile, so the planned size is corrected to the measured count. The counts are Yosys's, from
``make synth`` and ``make cta-synth`` (records of the tile's synthesis and of the top's early drop analysis in runs/).

============  ==========  ===============  ============  ==================  =============
Level         Estimate    First synthesis  Planned size  Sign-off ``cells``  Synthesis bar
============  ==========  ===============  ============  ==================  =============
``cta_tile``  25,000      50,632           47,000        50,000              75,000
``cta``       13,000 own  11,434 own       13,000 own    26,000              39,000
Array         213,000                      389,000
============  ==========  ===============  ============  ==================  =============

The tile's count is about twice the estimate because each of its 16 PEs maps to about 2,470 cells: eight lane
shifters built as one-hot AND-OR selections and adders kept as parallel-prefix structures, which the slow corner
needs at 1.0 GHz. A synthesis with the kit's ripple adder cells gave 39,862 cells and missed the period by 296 ps
after placement. The latest tile synthesis gives 46,948 cells, of which 44,853 count as logic for sign-off's size
check. The sign-off ``cells`` is twice each estimate, as a ceiling, and sign-off's size check allows the synthesized
netlist 1.5 times that. The array figure is eight tiles and the top's own cells, with the 64 macros besides.

``FILTER_COLUMNS``
------------------

The number of filter columns per tile is ``FILTER_COLUMNS``, a constant of the RTL package, fixed at 4. Every other
value in the allowed range of 3 to 6 breaks another target:

=========  ================  ============  ==========  ========================  ==========================
Columns    Products a step   Weight store  Store word  Drain beats, tile/array   Outcome
=========  ================  ============  ==========  ========================  ==========================
3          768               48 kbit       192 bits    2 / 16                    Below 1,024 a step
4          1,024             64 kbit       256 bits    2 / 16                    Meets every target
5          1,280             80 kbit       320 bits    3 / 24                    Store and drain too large
6          1,536             96 kbit       384 bits    3 / 24                    Store and drain too large
=========  ================  ============  ==========  ========================  ==========================

With 5 or 6 columns the weight store exceeds 64 kbit, its word is wider than the 256-bit fill word, and a tile needs
a third drain beat, which the one beat bit of ``drain_tag`` cannot name.

Timing budgets
--------------

=======  ======  ===========  ====================  ===================
Clock    Mode    Period       Setup uncertainty     Hold uncertainty
=======  ======  ===========  ====================  ===================
clk      func    1.0 ns       30 ps                 8 ps
hclk     func    4.0 ns       120 ps                120 ps
clk      shift   10.0 ns      30 ps                 8 ps
hclk     shift   10.0 ns      120 ps                120 ps
=======  ======  ===========  ====================  ===================

- Setup is timed at SS (0.63 V, 100 C), hold at SS and FF. Cells and nets take 5% OCV both ways, and the SRAM takes
  10%, because its view is typical only.
- ``hclk`` is asynchronous to ``clk``. Each crossing, and ``rst_n`` at its pin, has ``set_max_delay`` of 1.0 ns
  without clock latency, no hold check, and a synchronizer at the capture.
- No multicycle path is planned inside either clock.
- LVT is the base flavour. SLVT is for repair only and is at most 25% of cells.

The bank read (C1) is the tile's tightest path. All figures below rest on the typical-only SRAM view and are
estimates until the placed run.

===============================================================  ==========
Item                                                             ps
===============================================================  ==========
Clock period                                                     1,000
Setup uncertainty                                                -30
SRAM clock-to-output, 218 ps with 10% derate                     -240
Capture setup, skew from the macro's clock pin, OCV on the rest  about -30
Left for wire, term count and the 32-input maximum               about 700
===============================================================  ==========

The address path (C0) ends at the macro's 50 ps address setup, 55 ps with derate, and is short.

Port budgets:

=======================  ======  ==========  ==========  ===========================================================
Ports                    Mode    Input       Output      Left inside
=======================  ======  ==========  ==========  ===========================================================
``fill_*``, ``drain_*``  func    400 ps      450 ps      about 520 ps between a south pin and its strip register,
                                                         over about 150 um (estimate)
``h*``, ``irq``          func    2.0 ns      2.0 ns      1.88 ns
``scan_*``               func    0.5 ns      0.5 ns
All                      shift   4.0 ns      4.0 ns
Tile ports               func    0.55 ns     0.55 ns     420 ps between a tile pin and its port register
=======================  ======  ==========  ==========  ===========================================================

Every top port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. An input at 400 ps leaves
1,000 - 400 - 30 = 570 ps, and an output due at 450 ps leaves 520 ps, from which setup or clock-to-output and derate
are still taken. Every tile port is registered within a few um of its pin, and the tile's own constraints give the
top 0.55 ns of each cycle on either side of the boundary.

Utilization and outlines
------------------------

Utilization is the standard-cell area of the scan-inserted netlist, taps included, plus the macro area, over the
core area at the floorplan. The tile's outline was set from it at 54%, and the placed and routed figures are reported
beside it. The figures are from the tile's first placement run (record in runs/).

=====================================  ==================  =================================================
Item                                   Value               Basis
=====================================  ==================  =================================================
Macros                                 5,618 um2           8 x 16.72 x 42.0 um
Standard cells with scan and taps      6,578 um2           scan-inserted netlist, 107 um2 of it taps
Tile core                              22,592 um2          (6,578 + 5,618) / 0.54
Tile outline                           151.6 x 154.4 um    core 149.4 x 151.2 um and its margins
Top outline                            656.3 x 358.9 um    tiles, channels, strip and edge margins
=====================================  ==================  =================================================

At RTL freeze the outlines became limits of the specification: the tile's die area is at most 23,450 um2 (the
151.6 x 154.4 um outline at 54%, 23,410 um2) and the top's at most 236,000 um2 (656.3 x 358.9 um, 235,550 um2).
The tile's floorplan takes the frozen outline as its die, and utilization at the floorplan follows from the cells.
Synthesis of the present RTL gives 6,824 um2 of cells with scan and taps, which is 55.07% of the core (floorplan
stage on the eighth clean build's netlist, runs/clean_build.rst), one point over the plan. Most of the growth since
the outline was set is in the PEs, whose RTL did not change.

The PEs' area follows edits elsewhere in the tile. With the same tools and settings, ``make synth`` of ea34949 gave
each PE 290.2 um2, and the same tree with only ``tile_ctrl.sv`` of bbb4f3f gave 300.8 um2, 169 um2 more over the
sixteen PEs. Synthesis keeps each PE a module of its own and maps it alone, and the sixteen PEs come out alike within a
run, so the PEs' netlists change with another module's RTL. We have not found the cause in the synthesis tool, and
the 2% spread is about the step between 54% and 55%.

The plan's estimate of 3,900 um2 of cells gave a tile of about 135 um and a top of 590 x 320 um. The measured cell
area is 1.7 times that estimate. Top width is 4 tiles, 3 channels of 10 um and the edge margins. Top height is 2
tiles, the 30 um strip and the edge margins. The top is 1.83 times as wide as it is tall.

Drop budget
-----------

The static drop is at most 2% of the supply per rail over both levels, because their drops add. We give 0.8% to the
tile and 1.2% to the top, 5.6 mV and 8.4 mV at the typical corner's 0.7 V. Each active 256x64 macro counts 2 mW.
Every bank is read in every running cycle, so a tile's macros draw 16 mW and the array's 128 mW.

The first split was 0.4% for the tile and 1.6% for the top. At RTL freeze the routed top read 0.62% and the routed
tile 1.03% on VSS, so 0.4% of the top's unused share moved to the tile. The sum is unchanged, and the tile still
needs its own fix to meet 0.8%.

Floorplan
=========

Tile floorplan
--------------

The tile is 151.6 x 154.4 um. Its pins are on its south edge, which faces the strip in R0.

- Macros fill the north 86 um (two macros and a 2 um gap) in two rows of four, in R0 and flush with the north core
  edge. Weight banks form the
  upper row and activation banks the lower row. Column c holds weight bank c and activation bank c.
- A cell channel lies on the west side of each macro column, where the macro's pins are. The plan's 14 um became
  20.6 um on the measured tile, since the four columns share its full width: each column is 37.3 um wide.
- Channel c holds its column's address logic, operand registers, recoders and step-length copy next to the macro
  pins, so each bank read reaches its register within the cycle.
- The PE array fills the south band, about 150 x 60 um. PE column w sits under activation bank w, so the terms, which
  change every cycle, run straight down on short wires. PE rows are filter columns, and each weight vector, which
  changes once a step, spreads across its row.
- Port registers and the drain logic lie along the south edge, next to the pins.
- Pins follow the bank columns. ``fill_data[64c+63:64c]`` and ``drain_data[64c+63:64c]`` sit under column c, and
  ``clk``, ``rst_n``, the ``cmd_`` pins, the fill and drain control pins, ``busy`` and the scan pins sit at the
  middle of the edge.

Top floorplan
-------------

The top is 656.3 x 358.9 um. Tiles stand in two rows of four, with plain channels of 10 um between neighbours, and
the strip of about 30 um between the rows holds all of the top's logic.

- Tile t stands in column t mod 4, counted west to east. Tiles 0 to 3 form the north row in R0 with their pins
  facing south, and tiles 4 to 7 form the south row in MX with their pins facing north. Every tile's pins thus face
  the strip across a short gap, and tiles c and c + 4 form the column pair of the drain selection.
- With the planned sizes, tile column c starts at x = 10 + 145c um, the south row spans y = 10 to 145 um, the strip
  145 to 175 um and the north row 175 to 310 um. These follow the tile outline when it is fixed.
- The channels carry routing only, and the middle one also carries the clock trunk.
- Fill and drain pins are on the south edge in the global buffer's order (the Tody-CTA interface, section South edge
  pin order), about one pin per um. They reach the strip over the south row on M6 and M7, which the tiles leave free.
- The AHB-Lite, reset, ``hclk`` and test pins are on the west edge, grouped around the strip's height. The AHB slave,
  register file, fabric synchronizers and the ``rst_n`` synchronizer sit at the west end of the strip.
- The fill register stage and the drain selection are spread along the strip under their tile columns.
- The gates that drive ``fill_ready`` and ``drain_valid`` are fixed in the row beside their pins on the south edge,
  so that ``rst_n``'s path through the synchronizer's clear runs from the west edge to those pins within its 1.0 ns
  bound, and not through the strip, where the gates' other loads lie.

Clocking
========

- Each tile builds its own ``clk`` tree from its ``clk`` pin at the middle of its strip-facing edge. The SRAM clock
  pins hang on the register tree, with no separate macro tree.
- The top's ``clk`` enters at the middle of the south edge, runs up the middle channel to the centre of the strip and
  spreads as an H-tree to the eight tile pins and the strip's registers. The tile pins lie at x = 77.5, 222.5, 367.5
  and 512.5 um on both faces of the strip, so the tree branches at x = 150 and 440 um. It is balanced against each
  tile's own insertion delay.
- ``hclk`` drives only the AHB slave, the register file and the fabric side of the synchronizers, at the west end of
  the strip.
- Clock gates (ICG cells behind ``clock_gate``) gate the operand registers, the PE pipeline, the accumulators, the
  drain registers, the fill path and the register file by their enables. Each enable includes the domain's reset, taken
  from the timed reset flops for ``clk`` and from ``hresetn`` for ``hclk``. The test enable of every gate is
  ``scan_en``.
- Skew and insertion-delay targets are set from the first clock-tree run of each level, at the port registers and at
  every corner. Skew is the spread of their clock arrivals, and insertion delay is the latest arrival.

=========  =====  ========================  ==============  ==============================================
Level      Clock  Insertion delay, at most  Skew, at most   First tree (SS)
=========  =====  ========================  ==============  ==============================================
cta_tile   clk    400 ps                    100 ps          279 to 400 ps, skew 121 ps, 686 port registers
cta        clk    650 ps                    100 ps          559 to 645 ps, skew 86 ps, 807 port registers
cta        hclk   150 ps                    100 ps          123 to 146 ps, skew 23 ps, 141 port registers
=========  =====  ========================  ==============  ==============================================

Each skew target keeps the port registers within the 50 ps of their mean that sign-off allows on each side. The
top's insertion delay includes the delay that balances its registers against the tiles' own.

Power grid
==========

- Tile. M1 and M2 rails follow the rows, and M5 straps carry the supply. The M5 straps are the tile's supply pins and
  also cross the macros to reach their M4 supply pins, with at least two straps of each net over every macro. Signals
  in the tile route on M1 to M5 only.
- Top. An M8 and M9 mesh feeds M6 and M7 straps, which reach down to the tiles' M5 straps and the strip's rails.
  Signals at the top route up to M7.
- Bumps. The top is fed at bump sites on a 40 um grid, VDD and VSS alternating. Each bump is modelled as a 16 um pad
  on the M9 straps with several feed points under it, not as one point or a whole strap.
- Strap pitches are set by the drop analysis. The top grid's early drop analysis (record in runs/) reads 0.77% on
  the worse rail against the top's share of then 1.6%, with the tile's current spread over its M5 straps. It rests on estimated
  logic power and the placed tile's abstract.

Design for test
===============

- Full scan. Every flop is a scan flop (SDFH after the swap), the ``hclk`` to ``clk`` synchronizers included. No chain
  ends on a synchronizer's first stage.
- Exceptions. The two flops of the ``rst_n`` synchronizer need an asynchronous clear and stay out of the chains. In
  shift mode the core reset is taken from the pin. The macros are outside the chains, and the design has no memory
  self-test.
- Chains. Each tile has eight chains. At the top, chain c (0 to 7) runs through chain c of all eight tiles and part of
  the strip's ``clk`` flops. Chain 8 holds every ``hclk`` flop. No chain mixes clocks, so no lockup latch is needed.
  Chains are stitched by location, and their lengths are known at the first scan insertion.
- Shift mode. ``scan_en`` is 1 and both clocks run at 100 MHz. The scan ports stand in the RTL, with ``scan_out``
  driven low until stitching, so the tile's LEF and RTL agree.

Bench figures
=============

Every figure is measured on port events. The benches compare results bit for bit against the Python reference model,
which covers the NAF recoding, the two-stage arithmetic, the sequencer and the drain order.

===========================  ==========  ===================================================================
Figure                       Limit       Definition
===========================  ==========  ===================================================================
``tile_latency_cycles``      <= 8        Tile bench. The design value is 6, measured as the Tody-CTA interface,
                                         section Steps and latency, defines
``products_per_cycle``       >= 204.8    Top bench workload. 1,024 times the steps of the blocks in a
                                         steady-state window, over the cycles between the first drain beat of
                                         the window's first block and that of the block after its last
``step_cycles_max``          <= 5        Top bench workload. The largest block period in the window (first beat
                                         to next first beat) divided by the block's steps
===========================  ==========  ===================================================================

The workload is sustained traffic in blocks of 4 steps or more, with post-ReLU activations (about half of them zero)
and some blocks of worst-case values such as 171. A run of worst-case blocks must read exactly five cycles a step.

Rebanking note
==============

The new SRAM release withdraws the 256x128 macro. A 64-kbit store would take two of them, and we now build each store
from four 256x64 banks, one per window or filter column, which gives 8 macros a tile and 64 in all. The 256 words
match the 8-bit store address and the 64 bits match the eight bytes of one window or filter column, so no bank needs a
mux and the schedule and every latency stay as they were. We use no 128x64 or other shape.

The kit copy that the flow uses has no 256x128 views, and every netlist is checked for withdrawn shapes.

Each bank is ``fakeram_256x64``, 16.72 x 42.0 um, in R0 with its pins on the west edge. The placement of each bank,
read from the final tile, and its read and write slack at SS on the extracted layout are tabled in the Tody-CTA
rebanking note (section Banks and slack), whose table a committed script writes from the final database. Those slacks
rest on the SRAM's typical-only view and are estimates. The activation banks bind, because their words feed the term
counts and the step-length maximum over all four columns. The weight banks' words only load the operand registers.
