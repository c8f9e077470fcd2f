=========================
Tody-CTA design review
=========================

The architecture was reviewed before design work, from the requirements and the architecture alone, by working
concrete cases through it. Each row gives a failing case, its severity, the fix or the reason for none, and the test
or run that covers it. DR-15 to DR-19 are further failing cases against the same architecture, and DR-23 and DR-24 faults found in the
laid-out design against the specification. The specification and
the Tody-CTA interface carry every fix.

The covering runs are those of the tile bench (``latency``, ``dr01``, ``b2b``, ``worst``, ``fill``, ``fillphase``,
``drain``, ``reset``, ``random``), of the top bench (``workload``, ``worstcase``, ``short``, ``slowtile``,
``fillcontend``, ``fillphase``, ``fillterms``, ``backpressure``, ``rstcore``, ``rstfabric``, ``ahb``) and of the
flow. Every bench run named here passes under sign-off on the current RTL. The top bench also has a ``long`` run of
256-step blocks. DR-04's four-state run is ``make xcheck``. The runs on the layout
(DR-10's floorplan check, DR-11's early drop) are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 34 19

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-01
     - Steps of 1, 1, 1, 5 and 2 cycles. The first stage took the operand weights one stage after the term register,
       so the last terms of a step met the next step's weights. Activation 171 with weight -128, then a step with
       weight +1, gave 11,136 in place of -21,888.
     - high
     - Row weight registers, one 64-bit copy per filter column, load at E3 with the term registers.
     - Tile bench, ``dr01``, against the model
   * - DR-02
     - The tile latency was counted to the first accumulator update, which no port shows, and a bench may not look
       inside the design.
     - high
     - The tile has its own bench, which measures the latency at its ports less the fixed drain delay. An RTL
       assertion holds the internal edge. Throughput is taken from drain beats at the array port.
     - Tile bench, ``latency`` (``tile_latency_cycles``). Top bench, ``workload``
   * - DR-03
     - With ``hresetn`` synchronized inside, a NONSEQ write in the first cycle after the reset got OKAY while the
       registers were still held, and was lost.
     - high
     - ``hresetn`` is synchronous to ``hclk``, resets the fabric side directly and is timed as an AHB input, with no
       synchronizer in its path.
     - Top bench, ``rstfabric``, with a write and a read in the first cycle after the reset
   * - DR-04
     - Registers behind a clock gate whose enable is low during reset got no edge and kept X. ``irq``, the drain
       flags and ``drain_valid`` were unknown after reset.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Four-state Icarus run (``make xcheck``), with no control output unknown after reset. Sign-off gate-level simulation
       from all ones
   * - DR-05
     - ``hresetn`` alone at step 20 of block 2 in a layer of 16 blocks of 36 steps. The configuration cleared under
       the sequencer, ``cmd_last`` never went out and busy stayed set until ``rst_n``. A configuration write just
       after START also raced the start.
     - high
     - The ``clk`` side copies the configuration when it takes the start request, and START sets the fabric busy
       flag at once. The running layer completes, and its DONE is set after the reset.
     - Top bench, ``rstfabric``, with results against the model and then a new layer
   * - DR-06
     - A block of three five-cycle steps drains 16 beats, so it takes 16 cycles, 5.33 a step and 192 products a
       cycle.
     - medium
     - The five-cycle bound is stated for blocks of 4 steps or more, and shorter blocks run at one block per 16
       cycles. The workload uses blocks of 4 steps or more.
     - Top bench, ``short``, at the drain's rate
   * - DR-07
     - Throughput over a whole run includes the pipeline's fill and tail. With every step at five cycles,
       1,024 N / (5N + 5) stays below 204.8 for every N.
     - medium
     - Throughput is measured in a steady-state window between drain bursts.
     - Top bench, ``workload``, and ``worstcase`` at exactly five cycles a step
   * - DR-08
     - A four-entry queue with a six-cycle credit round trip ran at most four one-cycle steps in six cycles, and an
       empty queue loaded X from an unread bank.
     - medium
     - Eight entries, with commands sent against credits. Every operand load is qualified by a valid read.
     - Tile bench, ``b2b`` (all-zero steps, one a cycle). Top bench, ``slowtile``
   * - DR-09
     - ``FILTER_COLUMNS`` of 3 gives 768 products a step. 5 or 6 need a weight store above 64 kbit, a store word
       wider than the fill word and more drain beats than the tag can name.
     - medium
     - Fixed at 4. A cell count off the estimate corrects the planned size.
     - First synthesis's cell count, recorded in runs/
   * - DR-10
     - The tile outline left out scan, taps and tree buffers. A 130 um core at 54% before scan read about 57%
       placed and 58 to 62% routed after the scan swap (335 um2) and taps (122 um2).
     - medium
     - Utilization is defined at the floorplan on the scan-inserted netlist with taps. The tile grows to about
       135 um and the top to about 590 x 320 um. Placed and routed figures are reported beside it.
     - Floorplan check script in CI
   * - DR-11
     - One feed point per bump on a 40 um alternating grid gave about 2.8% against a 1.5% share, scaled from a
       measured ASAP7 grid, with the macros alone at 1.6%.
     - medium
     - Bumps are modelled as 16 um pads with several feed points on the M9 straps. The drop is split as 0.4% for
       the tile and 1.6% for the top (0.8% and 1.2% since DR-19), and the top grid gets an early drop analysis.
     - Early drop analysis, recorded in runs/. Sign-off ir check at both levels
   * - DR-12
     - ``fill_ready`` and ``drain_valid`` stayed high for about three cycles after ``rst_n`` fell, so fill words
       were lost and a drain block could end after one of its two beats.
     - medium
     - The ``rst_n`` synchronizer asserts at once, with asynchronous clear, and its output gates both signals. Its
       two flops are the only non-scan flops.
     - Top bench, ``rstcore``, with no transfer from the cycle of the assertion
   * - DR-13
     - A tile running steps of one or two cycles never freed its store's port, and the fill word waiting for it
       blocked fills to all tiles for the whole layer.
     - medium
     - A fill that has waited 4 cycles takes the next port cycle, and the step stalls for one cycle.
     - Tile bench, ``fill``. Top bench, ``fillcontend``, with a bounded wait
   * - DR-14
     - Sign-off lets synthesis reach 1.5 times ``cells``, so a ceiling of 50,000 admits a 75,000-cell tile.
     - low
     - Not adopted. The requirements give 25,000 and 13,000 as estimates, not limits, and synthesis settings alone
       move a count by half. The ceiling stays at twice each estimate, the planned size follows the first
       synthesis, and the outline joins the limits as an area goal at RTL freeze.
     - None, not adopted
   * - DR-15
     - After ``hresetn`` alone, BUSY read 0 while the core still ran layer A, so software could start layer B over
       it. B's configuration copy would replace A's, or A's done would be reported as B's.
     - high
     - BUSY reads the core's state from the first cycle after ``hresetn``, through a synchronized level from the
       ``clk`` side. START is refused while BUSY, and the configuration is copied only while the sequencer is idle.
     - Top bench, ``rstfabric``
   * - DR-16
     - Layer done was undefined and could be signalled before the last results left the array, because the tile's
       busy left out the drain registers.
     - high
     - Done only after the layer's last drain beat, 16 for each block, is transferred at the array port, with BUSY
       set until then. The tile's busy includes held results.
     - Top bench, ``backpressure``, with ``drain_ready`` low for 1,000 cycles
   * - DR-17
     - The ``rst_n`` synchronizer's immediate output drove the synchronous resets of the strip and the tiles
       untimed, so an assertion at an arbitrary time could write a stored word at a wrong address.
     - high
     - Two plain flops after the synchronizer drive every synchronous reset and clock-gate enable. The immediate
       output only gates ``fill_ready`` and ``drain_valid``.
     - Static timing of the reset tree from the plain flops. Top bench, ``rstcore``
   * - DR-18
     - An ``hresetn`` in the few ``hclk`` cycles after a START write lets the core copy the configuration while the
       reset clears it, so the layer can run with a mix of old and reset values.
     - low
     - No change to the design. The Tody-CTA interface forbids ``hresetn`` within 4 ``hclk`` cycles of a START
       write and states that the configuration is otherwise undefined.
     - None. The rule is for software
   * - DR-19
     - The drop budget of 0.4% for the tile and 1.6% for the top did not follow the layouts: the routed tile read
       1.03% on VSS and the routed top 0.62%, so the tile failed while the top left 1% of the sum unused.
     - medium
     - At RTL freeze the 2% per rail is shared as 0.8% for the tile and 1.2% for the top, and both outlines became
       limits on die area (tile 23,450 um2, top 236,000 um2). The specification's drop budget and outline sections
       carry both.
     - Sign-off's ir check at each level, and its die area figure against each level's goal
   * - DR-20
     - The top's routed sign-off missed setup by 164.3 ps on the enables of the fill path's column-copy gates, which
       took the central ``tile_fill_valid`` and the tiles' ``fill_ready`` across the strip into gates clocked ahead
       of their registers, and by 93.3 ps at global route on the drain output gate from ``drain_ready``. One command
       register set drove all eight tiles, 54.8 ps short in flat timing at ``u_tile_3``. A review of the change
       against the specification worked same-column, pair and cross-column fills, held tiles, resets in mid-traffic,
       scan and drain back-pressure through it cycle by cycle and found no fault at any port.
     - high
     - Each column copy has two entries with its own pointers, and the entry under its write pointer, always free,
       loads the head in every cycle, so its gate enable is its write pointer. The drain output is a two-entry
       buffer whose gates take registers alone, and each 32-bit slice of its data pins selects by a copy of the read
       pointer. The command register is four copies, one per tile column. The review's first risk showed at global
       route: a registered flag for a head of the column, in the first form of the change, took ``fill_addr`` from
       the port (-80.6 ps), so the flag was dropped for enables on the write pointer alone. The drain data's 2:1
       mux after the buffer stays to be judged by the top's routed timing.
     - Top bench and its mutants and coverage (``make function-cta``), and the top's routed timing. For the review,
       port traces of the earlier and the new RTL were compared over every bench run and matched, and a lockstep
       bench of both under random traffic and resets ran 5.8 million cycles without a difference. Both were run again
       on the final form (enables on the write pointers, slice pointers): identical traces, and 40 million lockstep
       cycles without a difference. Neither harness is in the repository
   * - DR-21
     - The top's routed ECO at 751ecda missed setup by 20.7 ps from the fill skid buffer's one read pointer, whose
       select reached the head multiplexer for all four column copies along the strip, and output setup by 16.6 ps
       from a drain slice pointer through a buffer and a two-gate multiplexer to ``drain_data``. A review of the
       change against the specification worked fills to one tile, one column pair and across columns, held tiles,
       drain back-pressure, resets in mid-traffic and ``scan_en`` high through it and found no fault at any port.
     - medium
     - Each column copy selects the head by two select registers of its own, and each 32-bit drain slice by two
       select registers beside its pins. Both pairs reset to 01 and swap with the read pointer, so they stay one-hot
       with it, and every selected bit is one AND-OR gate of registers. No latency or rate changes.
     - Top bench and its mutants and coverage (``make function-cta``), and the top's routed timing. For the review,
       a miter of the frozen and the new module, with a latch-based clock-gate model, was proved by temporal
       induction (Yosys ``sat -tempinduct``) for every input after three reset edges, for each module, with the
       selects' one-hot relation to the pointer proved as part of the invariant. Without that invariant induction
       stayed undecided at 8 steps. Four bad edits of the new RTL each failed the proof. A lockstep simulation of
       the frozen and the new module ran 10 million random cycles each in Verilator and 1 million in Icarus without
       a difference. The proof and the lockstep bench are not in the repository, and the ICG cell itself was
       modelled, not simulated
   * - DR-22
     - A trial top with DR-21's change, built to sign-off on the third clean build's tile views, missed setup by
       38.6 ps on 100 endpoints from the drain's one column select (``next_tile``) through the 4:1 multiplexer of
       all 256 bits into the output buffer's entries, which now spread along the strip with the slices that read
       them. A review of the change against the specification worked beat order across columns and north and south
       tiles, back-pressure, held and late tiles, resets in mid-traffic and ``scan_en`` high through it and found no
       fault at any port. It found that the first form, an ``always_comb`` loop with a variable part-select, did not
       compile in Icarus, which the four-state reset run uses.
     - medium
     - Each 32-bit slice selects its column by four select registers of its own, reset to 0001 and rotated with the
       column, so they stay one-hot with ``next_tile[1:0]``. The masked terms are generate assigns, which Icarus
       compiles. No latency or rate changes.
     - Top bench and its mutants and coverage (``make function-cta``), ``make xcheck``, and the top's routed timing.
       For the review, a miter of the earlier and the new module was proved by temporal induction for every input
       after three reset edges, with the selects' relation to ``next_tile`` proved as part of the invariant; the
       committed text was proved the same way. Two bad edits each failed the proof, and a Verilator lockstep bench
       ran 10 million random cycles without a difference. The proof and the lockstep bench are not in the
       repository
   * - DR-23
     - Blocks of two-cycle steps (every activation word with one activation of exactly two NAF terms and none with
       more), ``BLOCKS`` = 5, ``STEPS`` = 19, and one fill word to tile 0 offered 0 to 7 cycles after block 1's first
       beat, to either store. At every other phase the next block's first beat came 41 cycles after the previous
       block's in place of 40. The look-ahead read of a load cycle counted as needed even when the step that loads
       lasts two cycles, so no cycle of such a step was spare, and the fill waited its 4 cycles and then took a read
       that the next step needed.
     - medium
     - The look-ahead read counts as spare when the step that loads lasts two cycles or more, read from the step
       length's first bit. Each lane's recode gives that bit as two set bits of the byte, since a byte has one term
       exactly when it is a power of two, so that it reaches the fill grant ahead of the macros' address and enables
       at SS. It counts as spare too when no entry follows the step that loads, since no read is presented then.
     - Top bench, ``fillphase`` (two-cycle steps at every phase and both stores, block period held to 40 cycles,
       steps of 1 and 3 to 5 cycles, and each tile's fill pace in one-cycle steps) and ``fillterms`` (each tile's
       fill pace in two-cycle steps over every lane and bit pair). Tile bench, ``fillphase`` (each fill's grant and
       each block's beat 0 against the rule, for steps of 1 to 5 cycles and a fill at every offset, the load cycle
       of a layer's last one-cycle step among them), and the tile's routed timing
   * - DR-24
     - The constraints bound ``rst_n`` to 1.0 ns in func, but no tool timed its path to ``fill_ready`` and
       ``drain_valid``. The path runs through the synchronizer's asynchronous clear to QN, which the kit models as a
       preset arc that OpenSTA follows only with preset and clear arcs enabled, and the flow cut ``rst_n`` to every
       output with a false path. ``report_checks -from rst_n -to fill_ready`` printed "No paths found", on a top
       whose ``rst_n`` pin is on the west edge and the port pins on the south edge.
     - medium
     - ``constraints/cta.sdc`` enables preset and clear arcs in func, so that the flow and sign-off time these paths
       and the registers behind ``ports_enabled`` in the fill path and the drain buffer, and the flow's false path
       is removed.
     - ``make cta-check-reset-paths`` and its bad case, in CI, and the top's routed sign-off
