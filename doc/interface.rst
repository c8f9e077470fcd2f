=====================
Tody-CTA interface
=====================

This note gives what is seen at the ports and registers of the array (``cta``) and of its tile (``cta_tile``),
fully enough to verify the design from its ports. Cycle numbers count rising edges of ``clk``. "Edge E" is the rising
edge at which a register captures, and a transfer on a valid/ready pair takes place at an edge where both are
sampled high.

Array ports
===========

Core clock domain
-----------------

============================  =====  ======  ====================================================================
Port                          Dir    Bits    Description
============================  =====  ======  ====================================================================
``clk``                       in     1       Core clock, 1.0 GHz
``rst_n``                     in     1       Core reset, active low, asynchronous assertion
``fill_valid``                in     1       Fill word valid
``fill_addr``                 in     12      Tile in [11:9], store in [8] (0 activation, 1 weight), word in [7:0]
``fill_data``                 in     256     One store word (see Store words)
``fill_ready``                out    1       The array accepts the fill word at this edge
``drain_valid``               out    1       Drain beat valid
``drain_tag``                 out    4       Tile in [3:1], beat in [0]
``drain_data``                out    256     Eight 32-bit accumulators (see Drain beats)
``drain_ready``               in     1       The global buffer accepts the drain beat at this edge
============================  =====  ======  ====================================================================

Fabric clock domain
-------------------

============================  =====  ======  ====================================================================
Port                          Dir    Bits    Description
============================  =====  ======  ====================================================================
``hclk``                      in     1       Fabric clock, 250 MHz, asynchronous to ``clk``
``hresetn``                   in     1       Fabric reset, active low, synchronous to ``hclk``
``hsel``                      in     1       AHB-Lite slave select
``haddr``                     in     12      Byte address
``htrans``                    in     2       Transfer type
``hwrite``                    in     1       Write
``hsize``                     in     3       Transfer size
``hburst``                    in     3       Burst type, not used
``hprot``                     in     4       Protection, not used
``hwdata``                    in     32      Write data
``hready``                    in     1       Previous transfer complete
``hreadyout``                 out    1       Slave ready
``hresp``                     out    1       Response (0 OKAY, 1 ERROR)
``hrdata``                    out    32      Read data
``irq``                       out    1       Layer done interrupt, active high level
============================  =====  ======  ====================================================================

Test ports
----------

============================  =====  ======  ====================================================================
Port                          Dir    Bits    Description
============================  =====  ======  ====================================================================
``scan_en``                   in     1       Scan shift enable, 0 in functional mode
``scan_in``                   in     9       Chain inputs. Chains 0 to 7 are on ``clk``, chain 8 is on ``hclk``
``scan_out``                  out    9       Chain outputs. Driven low in the RTL, and stitched in layout
============================  =====  ======  ====================================================================

Tile ports
==========

Every tile port is registered inside the tile. All ports are on ``clk``.

============================  =====  ======  ====================================================================
Port                          Dir    Bits    Description
============================  =====  ======  ====================================================================
``clk``                       in     1       Core clock
``rst_n``                     in     1       Tile reset, active low, synchronous to ``clk``
``cmd_valid``                 in     1       Step command valid. Sent only against a credit (see Commands)
``cmd_act_addr``              in     8       Activation store word of the step
``cmd_wgt_addr``              in     8       Weight store word of the step
``cmd_first``                 in     1       First step of a block
``cmd_last``                  in     1       Last step of a block
``cmd_ready``                 out    1       Credit return, high for one cycle per freed queue entry
``fill_valid``                in     1       Fill word valid
``fill_store``                in     1       0 activation store, 1 weight store
``fill_addr``                 in     8       Store word
``fill_data``                 in     256     One store word
``fill_ready``                out    1       The tile accepts the fill word at this edge
``drain_valid``               out    1       Drain beat valid
``drain_beat``                out    1       Beat of the block (0 or 1)
``drain_data``                out    256     Eight 32-bit accumulators
``drain_ready``               in     1       The beat is taken at this edge
``busy``                      out    1       Commands queued, steps in flight or results held for draining
``scan_en``                   in     1       Scan shift enable
``scan_in``                   in     8       Chain inputs
``scan_out``                  out    8       Chain outputs, driven low in the RTL
============================  =====  ======  ====================================================================

Data formats
============

Store words
-----------

A store word is 256 bits, one 64-bit bank slice per window or filter column.

- Activation store word: bits ``[64w+8i+7 : 64w+8i]`` hold activation ``i`` (0 to 7) of window ``w`` (0 to 3), unsigned.
- Weight store word: bits ``[64f+8i+7 : 64f+8i]`` hold weight ``i`` (0 to 7) of filter column ``f`` (0 to 3), signed
  two's complement.

Results
-------

A step multiplies, for every PE (w, f), the eight activations of window ``w`` with the eight weights of filter column
``f`` and adds the eight products into the PE's 32-bit accumulator. The result of a block is, for every PE, the sum
over the block's steps of these dot products, modulo 2^32 and read as two's complement. With at most 256 steps a block
the sum never wraps, since one step adds at most 8 x 255 x 128 in magnitude.

Drain beats
-----------

A tile sends each block's results as two beats. Lane ``j`` (0 to 7) of a beat is ``drain_data[32j+31 : 32j]``.

======  ====================================================================
Beat    Lane j holds PE (w, f)
======  ====================================================================
0       w = j / 4, f = j mod 4 (windows 0 and 1)
1       w = 2 + j / 4, f = j mod 4 (windows 2 and 3)
======  ====================================================================

At the array port every block gives 16 beats in a fixed order: tile 0 beat 0, tile 0 beat 1, tile 1 beat 0 and so on
to tile 7 beat 1. ``drain_tag`` is ``{tile, beat}``. Blocks leave in the order in which they were issued.

Tile behaviour
==============

Commands
--------

The sender holds eight credits for each tile, spends one for every command and regains one for every cycle in which
``cmd_ready`` is high. An entry is freed when its step's operand registers load its store words. The tile never drops a command, so ``cmd_valid`` may be high only with a credit in hand. The tile
takes the command at the edge at which it samples ``cmd_valid`` high (E0 below). The sender marks the first step of every
block with ``cmd_first`` and the last with ``cmd_last``. A single-step block has both. Other sequences give undefined
results.

Steps and latency
-----------------

A step lasts as many cycles as the largest non-adjacent-form term count among the tile's 32 activations, and one cycle
when all are zero. Steps follow one another with no idle cycle while commands are queued and the drain registers have
room. Only a fill that has waited 4 cycles (see Fill and contention) costs a step cycle.

The tile latency is 6 cycles: a command taken at E0 makes its first accumulator update at E6, when it finds the tile
idle. An assertion in the RTL holds this. At the ports it shows as follows. For an isolated single-step block of one
cycle (no activation with more than one term), with ``drain_ready`` held high, beat 0 is transferred at E8. A
single-step block of L cycles gives beat 0 at E(7 + L). The drain delay, from the last accumulator update to the
transfer of beat 0, is 2 cycles: one to load the drain output register and one for the transfer. The tile bench prints
``FIGURE tile_latency_cycles`` as the transfer edge of beat 0 less E0, less the drain delay.

``busy`` rises in the cycle after a command is taken and falls in the cycle after the block's last beat is
transferred, once no further command is queued.

Drain
-----

- At the edge where a block's last accumulate takes place, the block's 16 results are copied for draining and the next
  block starts from zero with no lost cycle.
- ``drain_valid``, ``drain_beat`` and ``drain_data`` hold steady while ``drain_valid`` is high and ``drain_ready`` low.
  Beat 1 follows beat 0.
- If the previous block's results are still held when the next block would make its last accumulate, the tile stalls
  until they are sent. No result is lost or overwritten.

Fill and contention
-------------------

- A fill word taken at the tile port is written to the store ``fill_store`` at word ``fill_addr``, all four banks.
- Each store has one port. Compute reads have priority. A fill waits while the store's read result is needed at the
  next edge. A fill that has waited 4 cycles takes the port in the next cycle, and the running step then stalls for
  one cycle.
- ``fill_ready`` is registered. The tile takes at least one word every 2 cycles while it runs no step, and at least one
  word every 8 cycles under any command traffic.
- A step reads its store words in the cycle before it starts. A fill of a word that an issued, unfinished step reads
  is not ordered against that read: the step sees the old or the new word. The global buffer must not rewrite a word
  in use by the running layer.

Reset
-----

``rst_n`` is sampled at ``clk`` and registered inside the tile. If ``rst_n`` is first sampled low at edge R, a
command taken at R is dropped, a fill word taken at R is still written, and ``fill_ready``, ``drain_valid``,
``cmd_ready`` and ``busy`` are low at every later edge until the tile leaves reset. The tile leaves reset at the first
edge Q that samples ``rst_n`` high, and takes commands and fill words again from Q + 1. The reset clears the command queue, the pipeline and the held results.
Store words already written are kept. A fill word taken but not yet written may be lost, and the array's sender
stops its own transfers before the tile's reset acts (see Resets).

Array behaviour
===============

Sequencer
---------

A layer has ``BLOCKS + 1`` blocks of ``STEPS + 1`` steps. For block ``b`` and step ``s`` every tile receives the same
command with

- ``cmd_act_addr = (ACT_BASE + b x ACT_STRIDE + s) mod 256``
- ``cmd_wgt_addr = (WGT_BASE + b x WGT_STRIDE + s) mod 256``
- ``cmd_first = (s == 0)`` and ``cmd_last = (s == STEPS)``.

A command goes to all eight tiles in one cycle, when every tile holds a credit. Each tile then runs at its own pace.

The layer is done when the last of its ``16 x (BLOCKS + 1)`` drain beats has been transferred at the array port. Only
then do ``STATUS.BUSY`` fall and ``STATUS.DONE`` rise, within 8 ``hclk`` cycles of that transfer (see Resets for a
core reset just after it).

Blocks of 4 steps or more run at the pace of their steps. A block drains in 16 beats, so blocks of fewer than 4 steps
run at one block per 16 cycles while ``drain_ready`` stays high.

Fill
----

``fill_ready`` is registered and the fill path holds up to three words. Words are written in the order in which they
were transferred. Words to different tiles can be taken one a cycle. A word to a tile waits until that tile takes it,
and words behind it wait too. A word offered at the port is transferred within 12 cycles once no earlier word waits
at the port, whatever ``drain_ready`` does and whatever steps the tiles run. While the core is in reset (see Resets)
``fill_ready`` is low.

Drain
-----

The array offers beats in the order of Drain beats. ``drain_valid``, ``drain_tag`` and ``drain_data`` hold steady while
``drain_valid`` is high and ``drain_ready`` low. ``drain_ready`` low for any time stalls the tiles once their results
are held, and loses nothing.

Registers
=========

The registers are on ``hclk``, at byte addresses in ``haddr``. Only 32-bit accesses to word-aligned addresses are
supported. Every access takes zero wait states and gives OKAY, except the cases under Error responses, which give the
two-cycle ERROR response of AHB-Lite and have no other effect. Unused bits read as 0 and ignore writes.

=======  ============  ======  =======================================================================
Offset   Name          Access  Fields
=======  ============  ======  =======================================================================
0x000    CTRL          W       [0] START: write 1 to start a layer. Reads as 0
0x004    STATUS        R       [0] BUSY, [1] DONE, [2] CORE_RESET
0x008    BLOCKS        RW      [15:0] number of blocks less 1
0x00C    STEPS         RW      [7:0] number of steps per block less 1
0x010    ACT_BASE      RW      [7:0] activation word of block 0, step 0
0x014    ACT_STRIDE    RW      [7:0] activation words between blocks
0x018    WGT_BASE      RW      [7:0] weight word of block 0, step 0
0x01C    WGT_STRIDE    RW      [7:0] weight words between blocks
0x020    IRQ_ENABLE    RW      [0] DONE interrupt enable
0x024    IRQ_STATUS    R/W1C   [0] DONE, the same bit as STATUS.DONE. Write 1 to clear
=======  ============  ======  =======================================================================

All registers reset to 0 on ``hresetn``. Writes to STATUS are ignored.

- BUSY is 1 from a START write until the layer is done or its start is cancelled by a core reset (see Resets), and
  reads the true state of the core from the first cycle after ``hresetn`` ends.
- DONE is set when a layer is done, and cleared by writing 1 to IRQ_STATUS[0] or by a START write. A set and a
  clear in the same cycle leave it set.
- CORE_RESET is 1 while the core domain is in reset, as seen through a synchronizer (two to three ``hclk`` cycles late).
- ``irq`` is IRQ_ENABLE[0] and DONE, registered.

Error responses
---------------

- An address outside the map, a size other than 32 bits, or an address that is not word-aligned.
- A write to CTRL while BUSY or CORE_RESET is 1, whatever its data, since the response is decided in the address
  phase.
- A write to BLOCKS, STEPS, ACT_BASE, ACT_STRIDE, WGT_BASE or WGT_STRIDE while BUSY is 1.
- A write to CTRL or to a configuration register whose address phase falls in the data phase of a START write.

The configuration is copied into the core domain when the core takes the start request, and the running layer uses
only that copy.

Resets
======

Both resets must be held asserted for at least 8 ``hclk`` cycles (32 ns).

``rst_n`` alone
---------------

- Its synchronizer asserts at once and releases after two ``clk`` edges. ``fill_ready`` and ``drain_valid`` fall in the
  cycle in which ``rst_n`` falls, through a path bounded to 1 ns by the constraints, so no fill or drain transfer
  completes at an edge that comes 1 ns or more after ``rst_n`` falls. In zero-delay simulation no transfer completes
  at an edge at which ``rst_n`` is sampled low.
- The core logic and the tiles take the reset through two further registers, so every synchronous reset and clock
  gate enable is driven from timed flops.
- The layer is abandoned. A drain block cut by the reset is lost, and the global buffer must take the same core reset.
  Fill words taken before the reset and not yet written (up to three in the array and one in each tile) may be lost,
  and the global buffer must send them again. Store words already written are kept, so a layer can be started again
  without a full refill.
- On the fabric side, BUSY falls and DONE is not set for the abandoned layer. A start request that the core has not
  taken is cancelled when the fabric side sees CORE_RESET.
- A layer whose last beat is transferred less than one ``hclk`` cycle before ``rst_n`` falls may end without DONE, as
  an abandoned layer.
- After release, ``fill_ready`` rises only when the tiles have left reset, so a fill word offered in the first cycle
  after release is kept, and written once the tiles are ready.

``hresetn`` alone
-----------------

- The fabric registers and the AHB slave reset at once, and an access in the first cycle after ``hresetn`` rises is
  served normally.
- A running layer continues with its copy of the configuration and completes. Its DONE is set once the fabric side is
  out of reset.
- BUSY stays 1 after the reset while the core still runs the layer, so a START is refused until the layer ends.
- A layer that ends within a few ``hclk`` cycles before ``hresetn`` may have its DONE set again after the reset, at
  the latest as BUSY first reads 0, so a START written after it clears it.
- Software must not assert ``hresetn`` within 4 ``hclk`` cycles after a START write. The core may then copy the
  configuration while the reset clears it, and the layer's configuration is undefined.

Requests that meet
==================

====================================================================================  ====================================================================
Case                                                                                  Outcome
====================================================================================  ====================================================================
Fill and compute on one store                                                         Compute first, fill after at most 4 cycles of waiting (tile Fill)
Fill of a word that an issued step reads                                              Order free. Old or new word
Fill of a word transferred less than 2 ``clk`` cycles before a START write completes  Order free. The layer reads the old or the new word
Drain backpressure                                                                    Tiles stall once their results are held, nothing lost
AHB access while the layer runs                                                       Reads and IRQ writes served. START and configuration writes give ERROR
AHB access during ``hresetn``                                                         Not taken. ``hreadyout`` 1, ``hresp`` OKAY
AHB access while the core is in reset                                                 Served. START gives ERROR
Configuration write during a layer                                                    ERROR, the layer keeps its copy
START while running                                                                   ERROR, no effect (any CTRL write while BUSY)
Fill to a tile in reset                                                               Not taken. ``fill_ready`` is low at the array port
Command to a tile in reset                                                            Not sent. The sequencer is in the same reset
====================================================================================  ====================================================================

South edge pin order
====================

The fill and drain pins follow the global buffer's order, from west to east, one group after another with bits in
ascending order inside each group. The floorplan's pin script reads this table. The AHB-Lite, reset, ``hclk`` and
test ports are on the west edge.

=====  ==========================================
Group  Pins
=====  ==========================================
1      ``fill_valid``
2      ``fill_ready``
3      ``fill_addr[0]`` to ``fill_addr[11]``
4      ``drain_valid``
5      ``drain_ready``
6      ``drain_tag[0]`` to ``drain_tag[3]``
7      ``fill_data[0]`` to ``fill_data[7]``
8      ``drain_data[0]`` to ``drain_data[7]``
9      ``fill_data[8]`` to ``fill_data[15]``
10     ``drain_data[8]`` to ``drain_data[15]``
11     ``fill_data[16]`` to ``fill_data[23]``
12     ``drain_data[16]`` to ``drain_data[23]``
13     ``fill_data[24]`` to ``fill_data[31]``
14     ``drain_data[24]`` to ``drain_data[31]``
15     ``fill_data[32]`` to ``fill_data[39]``
16     ``drain_data[32]`` to ``drain_data[39]``
17     ``fill_data[40]`` to ``fill_data[47]``
18     ``drain_data[40]`` to ``drain_data[47]``
19     ``fill_data[48]`` to ``fill_data[55]``
20     ``drain_data[48]`` to ``drain_data[55]``
21     ``fill_data[56]`` to ``fill_data[63]``
22     ``drain_data[56]`` to ``drain_data[63]``
23     ``fill_data[64]`` to ``fill_data[71]``
24     ``drain_data[64]`` to ``drain_data[71]``
25     ``fill_data[72]`` to ``fill_data[79]``
26     ``drain_data[72]`` to ``drain_data[79]``
27     ``fill_data[80]`` to ``fill_data[87]``
28     ``drain_data[80]`` to ``drain_data[87]``
29     ``fill_data[88]`` to ``fill_data[95]``
30     ``drain_data[88]`` to ``drain_data[95]``
31     ``fill_data[96]`` to ``fill_data[103]``
32     ``drain_data[96]`` to ``drain_data[103]``
33     ``fill_data[104]`` to ``fill_data[111]``
34     ``drain_data[104]`` to ``drain_data[111]``
35     ``fill_data[112]`` to ``fill_data[119]``
36     ``drain_data[112]`` to ``drain_data[119]``
37     ``fill_data[120]`` to ``fill_data[127]``
38     ``drain_data[120]`` to ``drain_data[127]``
39     ``clk``, at the middle of the edge
40     ``fill_data[128]`` to ``fill_data[135]``
41     ``drain_data[128]`` to ``drain_data[135]``
42     ``fill_data[136]`` to ``fill_data[143]``
43     ``drain_data[136]`` to ``drain_data[143]``
44     ``fill_data[144]`` to ``fill_data[151]``
45     ``drain_data[144]`` to ``drain_data[151]``
46     ``fill_data[152]`` to ``fill_data[159]``
47     ``drain_data[152]`` to ``drain_data[159]``
48     ``fill_data[160]`` to ``fill_data[167]``
49     ``drain_data[160]`` to ``drain_data[167]``
50     ``fill_data[168]`` to ``fill_data[175]``
51     ``drain_data[168]`` to ``drain_data[175]``
52     ``fill_data[176]`` to ``fill_data[183]``
53     ``drain_data[176]`` to ``drain_data[183]``
54     ``fill_data[184]`` to ``fill_data[191]``
55     ``drain_data[184]`` to ``drain_data[191]``
56     ``fill_data[192]`` to ``fill_data[199]``
57     ``drain_data[192]`` to ``drain_data[199]``
58     ``fill_data[200]`` to ``fill_data[207]``
59     ``drain_data[200]`` to ``drain_data[207]``
60     ``fill_data[208]`` to ``fill_data[215]``
61     ``drain_data[208]`` to ``drain_data[215]``
62     ``fill_data[216]`` to ``fill_data[223]``
63     ``drain_data[216]`` to ``drain_data[223]``
64     ``fill_data[224]`` to ``fill_data[231]``
65     ``drain_data[224]`` to ``drain_data[231]``
66     ``fill_data[232]`` to ``fill_data[239]``
67     ``drain_data[232]`` to ``drain_data[239]``
68     ``fill_data[240]`` to ``fill_data[247]``
69     ``drain_data[240]`` to ``drain_data[247]``
70     ``fill_data[248]`` to ``fill_data[255]``
71     ``drain_data[248]`` to ``drain_data[255]``
=====  ==========================================
