RTL freeze
==========

The RTL is frozen at commit b3d6843, whose fill path drives the column copies from a head register (reason: a
trial global route of the top gave -58.2 ps on the old skid select, ``runs/cta_placement.rst``). Every later RTL
change needs a reason from a report, a review or a failing test, and is listed here.

- 56d71cc and the commit after it, at the top: the fill path's skid buffer is two entries with write and read
  pointers, and the entry under the write pointer takes the port's data in every cycle that ``fill_ready`` is high,
  so that the enables of its clock gates are registers alone; the drain path's skid register takes every beat
  taken from the tiles, so that its gate's enable does not wait for ``drain_ready`` (reason: the top's sign-off run
  at 4601462 missed setup by 135.6 ps on the gate enables of the fill path's head and skid registers, which the
  tiles' ready outputs reached across the strip, ``runs/cta_route.rst``; with the first version of the change, the
  port's ``fill_valid`` reached the entries' gates across the strip at -190.5 ps after the top's tree, and
  ``drain_ready`` the drain skid gates). The top bench (14 of 14, ``products_per_cycle`` 224.58, ``step_cycles_max``
  5), 100% coverage and mutants (30 of 30, 18 of 20) pass unchanged (``make function-cta``).
- At the top, the fill path's column copies each take two entries with pointers of their own, the entry under the
  write pointer loading in every cycle so that its gate enable is that pointer, the drain output register and skid register become a two-entry buffer with
  pointers (its data pins select by eight copies of the read pointer, one per 32-bit slice), and the command
  register becomes four copies, one per tile column (reason: the top's sign-off run at 6685985 missed setup by
  164.3 ps on the column copies' gate enables and by 93.3 ps at global route on the drain output gate from
  ``drain_ready``, and flat timing by 54.8 ps from the command register into ``u_tile_3``, ``runs/cta_route.rst``;
  review DR-20 in ``doc/design_review.rst``). The top bench passes unchanged (14 of 14, ``products_per_cycle`` 224.58,
  ``step_cycles_max`` 5), with 100% coverage and mutants as recorded in ``runs/coverage.rst`` (``make function-cta``).
- In ``tile_ctrl``, with the tile rebuilt after the change: the assertions start after the first clock edge with
  reset high (reason: the top's gate-level runs from random starts, ``runs/coverage.rst``). The assertions are not
  synthesized, and the top bench now keeps every assertion on from time 0.
- At the top, each fill column copy selects the skid buffer's head by a pair of select registers of its own, one-hot
  with the read pointer, in place of the one read pointer's multiplexer for all four copies; each drain output slice
  selects its entry by such a pair in place of one slice pointer, so that every output bit is an AND-OR of registers
  (reason: the top ECO at 751ecda on the third clean build's routed top missed setup by 20.7 ps from the read pointer
  into column 3's copy and output setup by 16.6 ps from a slice pointer through the multiplexer to ``drain_data``,
  ``runs/clean_build.rst``; review DR-21 in ``doc/design_review.rst``). No latency or rate changes. The top bench
  passes unchanged (14 of 14, ``products_per_cycle`` 224.58, ``step_cycles_max`` 5), with 419 of 419 lines, 165 of
  165 branches and mutants 30 of 30 and 18 of 20, the survivors being the known 94 and 105 (``make function-cta``).
- At the top, each drain slice selects the column whose beat fills the output buffer by four select registers of its
  own, one-hot with the column, in place of one column select for all 256 bits (reason: a trial top with the change
  above, built to sign-off on the third clean build's tile views, missed setup by 38.6 ps on 100 endpoints from
  ``next_tile`` into the buffer's entries, ``runs/clean_build.rst``; review DR-22 in ``doc/design_review.rst``). No
  latency or rate changes. The top bench passes unchanged (14 of 14, ``products_per_cycle`` 224.58,
  ``step_cycles_max`` 5), with 424 of 424 lines, 168 of 168 branches and mutants 30 of 30 and 18 of 20 (the known 94
  and 105), and ``make xcheck`` passes (``make function-cta``, ``make xcheck``).
- 57757e5 and bed2e76, in the tile: the look-ahead read of a load cycle counts as spare for a fill when the step
  that loads lasts two cycles or more, from the step length's first bit, whose threshold in ``naf_recode`` is now
  two set bits of the byte in place of the table lookup (reason: the top bench's ``fillphase`` run lost one cycle at
  every other fill phase in blocks of two-cycle steps, against the specification's contention rule; review DR-23 in
  ``doc/design_review.rst``). 57757e5 took a separate flag from all 256 activation bits to one OR tree, whose wires
  detoured around the macros and missed setup by 666 ps after repair at the tile's global route, so bed2e76 keeps
  the test inside each lane. The tile latency and the step timing are unchanged. Both benches pass with their
  mutants and coverage (``make function-cta_tile``, ``make function-cta``), and the tile's routed timing is in
  ``runs/clean_build.rst``, section Fifth clean build.
- In ``tile_ctrl``: the look-ahead read of a load cycle also counts as spare for a fill when no entry follows the
  step that loads, since no read is presented then (reason: in the load cycle of a layer's last one-cycle step the
  tile kept a waiting fill one cycle longer than the specification's contention rule allows; the tile bench's
  ``fillphase`` now offers a fill at every offset of every layer and fails on the RTL before this change; review
  DR-23 in ``doc/design_review.rst``). No latency, rate or step timing changes. ``make function-cta_tile`` passes
  with its mutants and coverage (``runs/coverage.rst``, section Fill grant mutants in the tile).
- In the tile: the grant of a load cycle's look-ahead read no longer waits for the step length. ``tile_ctrl`` gives
  the spare decision as two terms from registered state, ``bank_store`` forms each macro's address, chip enable and
  write enable for a one-cycle step and for a longer one, and a new ``late_select`` picks between them by the step
  length's first bit right ahead of the macro. The recode's first threshold and the step length's OR of it keep their
  gate levels as nets of their own (reason: the grant held a macro's read word, the recode, the 32-lane OR, the grant's
  fanout and the address multiplexer in one cycle, +77.0 ps on the synthesized tile and -6.1 ps in the seventh clean
  build's sign-off). The contention rule, the tile latency and the step timing are unchanged. The synthesized tile
  reads +257.5 ps on that path (``make check-macro-inputs``), and ``make function-cta_tile`` and ``make
  function-cta`` pass with their mutants and coverage.
- At the top, each drain column pair keeps its own copies of the order's column and of the output buffer's full
  flag, so that the ready to its tiles starts at registers beside them (reason: the seventh clean build's top missed
  setup by 43.2 ps, and flat timing by 65.4 ps, from the buffer's valid flags through 48 fF of strip wire to
  ``u_tile_3/drain_ready``). No latency or rate changes, and the top bench passes unchanged.
