Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
cases S1 to S5. Each row gives the failing case, its severity, what the design
does about it and the test or run that covers it. Test names are the runs of
the top-level testbench (``tb/README.rst``); "assertion" means an assertion in
the RTL that every run checks.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset alone, asserted around the core's acknowledge of a table
       write, lets the core serve the still-raised request again (a repeated
       write at the next address) or ignore it so that the port hangs. A
       register-port reset alone can write a cleared word and advance the
       address.
     - serious
     - The core's reset state is caught by a chain that asserts at once and
       reaches the port's registers through a two-stage synchronizer on
       ``reg_clk`` (row X1). A cut transfer ends with ``reg_err``. The core
       serves only a request that it saw low 16 cycles after its reset ended.
       Holding and response registers take no reset.
     - ``resets``: each reset alone during a stream of auto-incrementing
       table writes, asserted in each cycle of the handshake, at 80 ns and
       together, from a random start; every entry read back once, every
       transfer ends with ``reg_ack``; an access in the first cycle after
       each reset.
   * - R2
     - Without a symbol marker a core reset after 100 of 256 points shifts
       every later symbol by 100 bins, and a short symbol's tail becomes the
       next one's head.
     - serious
     - ``frm_last`` marks point 255. The loader checks it against its count,
       discards a short or long symbol with ``STATUS.frame_err``, and drops
       points up to the next ``frm_last`` after a reset or a long symbol.
     - ``framer``: core reset mid-burst, short and long symbols, gaps and
       stalls; later symbols compared sample by sample.
   * - R3
     - After reset there is no old symbol, so the polar pass can wait for a
       reader that never starts, or the output streams power-up SRAM
       contents.
     - serious
     - The strobe is the time base. The output is muted until a finished
       symbol exists, the polar pass runs unthrottled while nothing is
       streamed, and ``CTRL.run`` resets to 0.
     - ``workload``: first period muted, three strobes; ``schedule``: first
       symbol after ``CTRL.run`` is set.
   * - R4
     - Nothing bounded the loop against the strobe. Too many iterations
       finish after the strobe that needs the symbol, an early strobe stalls
       the polar pass, and an equality compare misses a count written below
       the current one.
     - serious
     - ``ITERATIONS`` is latched at the strobe and saturates at ``ITER_MAX``.
       An unfinished symbol at a strobe is abandoned with
       ``STATUS.overrun``. A missing strobe leaves the output idle.
     - ``schedule`` and ``late``: ``ITERATIONS`` above the limit and
       written mid-symbol; early, late, missing and doubled strobes.
   * - R5
     - The single-port tone store met loader writes and loop reads in the same
       cycle, and table writes met twiddle reads.
     - serious
     - The loop owns the tone store for the load pass and every last forward
       stage, with ``frm_ready`` low. Table writes are accepted only while
       ``CTRL.run`` is 0 and the sequencer is idle.
     - Assertion: no tone-store write while the engine owns it. ``framer``:
       points back to back during load and projection. ``registers``: table write
       while running ends with ``reg_err`` and changes nothing.
   * - R6
     - Write registers at each bank's pins add a cycle, so read address to
       write-back took 10 cycles against the required 9.
     - serious
     - Cycle 7 does the projection select, the write crossbar and the
       transport to the pin registers, and cycle 8 drives port B. The read
       address is generated in cycle -1.
     - Assertion in the engine: write-back exactly 9 cycles after the read
       address on every bank. Placed timing of the cycle-7 path.
   * - R7
     - Turned macros had their Metal4 supply stripes parallel to the Metal5
       straps, which left their supply pins open.
     - serious
     - No macro is turned. The west pair faces across a channel like the
       polar pair.
     - Floorplan check script (orientations R0 and MX only); sign-off
       ``--early`` and the macros check.
   * - R8
     - A 120 um polar channel lay inside the pin-edge blockages, so the polar
       read registers landed outside it and the far bit missed timing.
     - serious
     - 160 um channels, not blocked. The polar and tone pin registers are
       placed in their channels.
     - Placed timing of the polar read paths; the floorplan check keeps both
       channels free of blockages.
   * - R9
     - The plan quoted an SRAM read of 7.30 ns. The two-port bank reads in
       6.80 ns (7.56 ns with the aging derate), and OCV eats half of the
       clock advance at the SRAM pins.
     - minor
     - Budget 7.56 ns for every SRAM read; clock-pin slew near 0.2 ns.
     - Placed and routed timing of every bank read path.
   * - R10
     - The plan's utilization (over the core less the keep-out) and
       sign-off's ``utilisation_pct`` (over the whole core) differ by about
       0.6 points.
     - minor
     - The plan's definition is the target, measured by the floorplan check
       script; sign-off's figure is reported beside it.
     - Floorplan check script; README table.
   * - R11
     - Q1.15 cannot hold cos 0 = 1.0, and 32768 stored in 16 bits is -1.0.
     - minor
     - Entry 0 is 0x7FFF in the table and in the model.
     - Model test: full-scale input through W^0; table generator output.
   * - R12
     - A core reset in the SRAM's setup window changes its address or write
       enable, and scan shift drives random enables into clocked macros.
     - minor
     - The wrappers force the macro enable low while ``test_mode`` is high.
       SRAM contents are undefined after a core reset or a scan test, and
       software reloads the tables.
     - Assertion in each wrapper; scan shift simulation; the rule is in the
       interface specification.

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A register-port reset after the core has written table entry 5 but
       before ``reg_ack`` reaches the port. The requester repeats the write
       and the core puts it in entry 6, shifting the rest of the table.
     - serious
     - After a register-port reset, ``TABLE_DATA`` writes end with
       ``reg_err`` until a ``TABLE_ADDR`` write has completed.
     - ``resets``: directed case, repeated write refused, table read back.
   * - S2
     - A framer stall or a framing error leaves no complete symbol at a
       strobe, and the output streams the previous symbol again.
     - serious
     - A symbol starts only from a complete tone half; otherwise the period
       is skipped with ``STATUS.underrun``. Each finished symbol is streamed
       once, and the output is muted until a new one is ready.
     - ``schedule``: directed case, muted period and underrun.
   * - S3
     - Clearing ``CTRL.run`` mid-symbol let a table write land while the loop
       was still using the tables.
     - serious
     - Table writes need ``CTRL.run`` 0 and ``STATUS.idle``. Clearing
       ``CTRL.run`` lets the current symbol finish.
     - ``schedule``: directed case, write refused until idle, symbol correct.
   * - S4
     - A core reset after a read is answered clears the response data while
       the acknowledge is still crossing, so the port acknowledges cleared
       data without ``reg_err``.
     - serious
     - Read data and the error flag cross from core response registers that
       take no reset and change only when a new request is served.
     - ``resets``: directed case, read answered, then core reset.
   * - S5
     - A strobe 690,000 cycles after the last one, with the polar pass three
       samples short, met two rules: the polar pass may finish after the
       strobe, yet an unfinished symbol is abandoned.
     - serious
     - A symbol is ready once its final inverse transform is done and its
       polar pass has written samples 0 to 1936. The rest are written within
       about 120 cycles, ahead of the reader.
     - ``late``: directed case, strobe 690,000 cycles on, symbol streamed
       and compared.

Change after release 1.3
------------------------

The block's users asked for one change after release 1.3. It is listed here
in the same form, with the tests that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Software that polls ``PHASE_STEPS`` can't tell whether a phase step
       over the mask limit occurred since it last looked: a
       ``CTRL.clear_steps`` in the cycle of a step wins and loses it, and the
       count stops at 2^32 - 1. Nor can it read the metal revision of the
       block it runs on.
     - serious
     - ``STATUS[6]`` phase_alarm is set by every step over ``PHASE_LIMIT``,
       counted or not, and is cleared only by a write of 1 or a core reset;
       a step in the cycle of the write wins. ``CONFIG[7:4]`` reads the metal
       revision, 1 from release 1.4. Both are made in metal on the release
       1.3 layout.
     - ``alarm``: set, held, cleared, a write of 1 and ``clear_steps`` aimed
       at a step's cycle, the first sample of a stream, a step with the
       register port idle, a core reset, ``CONFIG``; unit benches of the
       register file and the output stage, the latter with the count
       forced near saturation.

Cases of the two-lane derivative
--------------------------------

The two-lane derivative ``cfr2l`` is built from the same RTL tree as release
1.4 ("Spikenard-CFR plan", Two-lane derivative). Cases D1 to D5 arise from
that, and are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - One RTL tree serves two products. A later one-lane metal fix that
       raises a revision constant common to both products would make ``make signoff`` lay out
       ``cfr2l`` again from the tree, on base layers that were never taped
       out, and overwrite the views of 2.0. A two-lane change to a common
       constant would make the resynthesis of 1.4 differ from its ECO layout.
     - serious
     - The product constants sit in a package file per product. The own
       sign-off of 1.4, which checks the equivalence of its ECO layout with
       the resynthesized one-lane RTL, guards every change to the common RTL. At the
       2.0 release its layout is built from its release commit and checked
       by SHA-256, and later 2.x changes are made in metal alone on it.
     - ``make signoff`` of 1.4 after each change to the common RTL ("Whole sign-off
       runs", Run 11). Not yet run: the 2.0 release run from a clean clone
       and the base checksum at the first 2.x change, both due at release
       2.0.
   * - D2
     - A design file cannot set ``CLIP_LANES``, a localparam of the common
       package, and ``cfr_top`` has no parameter. A design file over the
       tree's files builds one lane, ``CONFIG`` reads 0x11 and the goals
       fail. The build outputs of the two levels collide.
     - serious
     - The product package file, listed by each level's design file. A build
       folder per level for every stage.
     - The locked testbench on ``cfr2l``, which prints ``clip_lanes`` 2; the
       sign-off design check on both levels; both levels built in one
       ``make signoff``.
   * - D3
     - "Bit-identical apart from ``CONFIG`` and ``ITER_MAX``" is false. With
       ``ITERATIONS`` = 90 the one-lane block runs 81 iterations and the
       derivative 90. ``ITER_CYCLES``, the ``frm_ready`` low windows and the
       earliest strobe without overrun differ too.
     - minor
     - Equality is claimed only for ``ITERATIONS`` at most 81 and strobes at
       which both products have finished. The interface lists the
       differences ("Spikenard-CFR interface", Products).
     - The locked testbench on both levels; the interface's table of
       differences against the testbench's figures. On ``cfr2l`` the late
       run streams the saturated vector case (``ITERATIONS`` = 255) at
       ``ITER_MAX``, while its locked expected samples were made at 81
       iterations, so that run fails on ``cfr2l`` at 93. It stays an open
       item of release 2.0.
   * - D4
     - The ``ITER_MAX`` rule gives 82 for one lane (8,349 cycles) against 81
       in the RTL, and 93 for two lanes against the 92 planned earlier.
     - minor
     - ``T`` is the measured start-to-start period of an iteration. 81 stays
       frozen with 1.4, and the two-lane value is derived from the two-lane
       measurement.
     - The testbench's ``ITER_MAX`` fit check on ``cfr2l`` (``ITER_MAX`` x
       ``ITER_CYCLES`` within the period's budget); the plan's table of
       ``T`` and ``ITER_MAX`` per product; the model's tests of the rule.
   * - D5
     - Nine chains "balanced within one flop" cannot hold. The ``reg_clk``
       domain has under 90 flops against about 930 in each ``core_clk``
       chain at two lanes.
     - minor
     - Eight ``core_clk`` chains balanced within one flop. The ``reg_clk``
       chain holds its own domain.
     - The scan shift check and the floorplan and scan check on ``cfr2l``.

Findings on the derivative's first pass
---------------------------------------

The first full pass of ``cfr2l`` (its run 4) was read against the
requirements and the plan before closure. Cases F3 to F6 came out of that
reading, and are listed in the same form as D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F3
     - The testbench's vector case ``saturate`` (``ITERATIONS`` 255) held
       the samples of 81 iterations, the one-lane ``ITER_MAX``. ``cfr2l``
       runs 93, so its late run streamed other samples (1,943 of 2,048
       differ) and the sign-off command measured no coverage or mutants on
       it.
     - serious
     - Vectors per product. The testbench takes its vector folder from a
       plusarg (``tests/cases/`` by default), and ``cfr2l``'s design file
       points every run at ``tests/cases/cfr2l``, which the same generator
       writes with the same seeds at two lanes and ``ITER_MAX`` 93. The
       one-lane set is unchanged byte for byte.
     - The model test that compares the two sets, which fails on any
       difference outside a case with ``ITERATIONS`` above 81; the vector
       regeneration check in CI; the sign-off bench check on ``cfr2l`` with
       all ten runs, whose late run also fails on an ``ITER_MAX`` of 94 that
       cannot finish before the strobe (``tb/README.rst``, Two-lane draw).
   * - F4
     - Detailed routing started with global routing 6 tracks over the
       derated capacity (7 after the updates that follow repair), all at the
       west end of ``u_polar0``, through which every wire between the
       modulator channel and the logic below the polar pair passes.
     - minor
     - Global routing is done again from the start after the updates, against
       congestion alone, with room given to the cells at an edge still over,
       and Metal4 and Metal5 hold back 0.05 of their capacity on ``cfr2l``.
       The global routing stage stops when any gcell edge stays over.
     - ``cfr2l`` run 5 and the release run: global routing ends at 0 edges
       over (``runs/cfr2l.rst``, Run 5, with the attempts that did not).
   * - F5
     - Run 4 kept four trunk pieces at 0.2 um on one net, whose widened
       pieces left a notch, against the rule that every trunk piece is
       drawn at double width; and its core register spread was 0.305 ns
       against 0.28 ns.
     - serious
     - The trunk ECO fills a notch between two wide pieces of one net with
       the net's own metal. Clock branches more than 0.09 ns ahead of the
       register median get a buffer ahead of them after the tree is evened.
       The plan's SRAM clock lead is a lower bound of 0.1 ns, from the
       margins it buys ("Spikenard-CFR plan", Clocks), and the flow's final
       report enforces it.
     - The trunk check (0 pieces outside the rule), the clock spread check
       (0.233 ns, lanes 0.040 and 0.056 ns), the clock slew check and the
       final report's SRAM lead bound, on ``cfr2l`` run 5 and the release run.
   * - F6
     - The README's ``cfr2l`` figures for iteration cycles and coverage cited
       the testbench and a stand-in configuration rather than a run.
     - minor
     - Every ``cfr2l`` figure in the README names the sign-off run that
       made it.
     - The README's targets table and the release notes' Release 2.0
       section ("Spikenard-CFR release notes").

Cases of the single polar macro derivative
------------------------------------------

The derivative ``cfr1k`` keeps the one-lane function of release 1.4 and puts
the finished symbol in one 1024x64 macro ("Spikenard-CFR plan", Single polar
macro derivative). Cases P1 to P5 come from reading that plan against the
lane's latency, the strobe timing and the other two products.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With the reader first, samples are lost. The clipper lane has a fixed
       latency of about 18 ranks and no stall, so about 20 pass samples are
       in flight. At 64 iterations the pass writes about 1,569 samples back
       to back and meets about five reads, each taking two port cycles, so
       about ten samples a symbol are never written and the stream plays the
       previous symbol's values in their place.
     - serious
     - Release 1.4's order is kept. A pass write goes first, a pending read
       stops new pass samples through ``reader_wait``, and the reader issues
       only when no pass sample is in flight (``polar_in_flight``). The next
       write comes a lane latency after the read, so the idle cycle is free.
     - Output-stage assertions that no write falls in a read cycle or in the
       cycle after it, each seen failing on a hand mutant (``make
       assert-probes LEVEL=cfr1k``); the engine's assertion of 2,048 polar
       writes a pass; the polar pass monitor's count (``make polar-writes``,
       26 finished passes of 2,048 writes on each level); all ten runs of
       ``cfr``'s vectors on ``cfr1k``, the ``workload`` and ``late`` runs
       included.
   * - P2
     - Release 2.0 was built from the tree, so any edit of the shared RTL,
       constraints or macro placement for ``cfr1k`` would change its DEF and
       GDS and fail its hash check. Putting ``u_polar0`` and ``u_polar1`` in
       a generate block renames them and stops the floorplan.
     - serious
     - Release 2.0 is built from its release commit ``aac262b``, as the 1.3
       base is. The three polar instances stand outside any generate block,
       and each product's file list gives a cell-free stand-in for the store
       it lacks.
     - ``make signoff-cfr2l`` and ``make signoff-cfr`` before and after the
       first shared RTL commit, with both hash files matching
       (``runs/signoff.rst``, run 16), and the release run of ``cfr1k``
       (run 17).
   * - P3
     - At a strobe, a read issued in the cycle where ``stream_start`` is high
       still reaches the port, and ``stream_start`` sets the request again.
       The new stream's first read then follows in the next cycle, inside the
       idle cycle, as at the sixth strobe of the ``late`` run.
     - serious
     - No read is issued in a cycle where ``stream_start`` or ``stream_stop``
       is high, and the request stays pending.
     - The idle-cycle assertion on the ``late`` and ``schedule`` runs; the
       probe that drops the rule trips it at the sixth strobe of ``late``.
   * - P4
     - Identity with release 1.4 holds for the modulator stream only. On one
       port the end of the polar pass moves by about 20 cycles when a stream
       runs beside it. The waiting symbol's load, its ``frm_ready`` low
       windows and the earliest strobe without overrun move with it.
     - minor
     - Equal streams are claimed, and the interface lists the other
       differences, as it does for ``cfr2l``.
     - The comparison of the ``frm_ready`` edges of ``cfr`` and ``cfr1k`` on
       the ``late`` run (``make ready-edges``): the 8,640 samples are equal,
       two of 13 edges move by 24 cycles after the fourth strobe, and the
       interface lists them. The write of sample 1936 moved by up to 97
       cycles, more than the plan's tens.
   * - P5
     - The 512x64 read at 0.1 to 0.2 ns of clock slew and 5 to 10 fF is 6.47
       to 6.50 ns, not 6.45 to 6.47 ns. The derated 1024x64 read is 8.16 to
       8.20 ns.
     - minor
     - Figures corrected. The two-cycle read stands.
     - Timing of the polar read paths at the slow corner: +0.20 ns worst
       placed slack, and +7.78 ns on the two-cycle read after routing
       (``runs/cfr1k.rst``, Run 2).

Findings in the RTL
-------------------

These faults were found by reading the RTL against the interface after
releases 1.4, 2.0 and 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The register port used the core's reset state, whose fall comes at any
       point of a ``reg_clk`` cycle, as data in the handshake, the settle
       counter and the holding registers' enable. With ``core_rst_n`` falling
       just before an edge, ``reg_ack`` could take the refusal while
       ``reg_err`` stayed 0 (a write reported done that never reached the
       core), part of ``reg_rdata`` could be cleared under ``reg_err`` 0, and
       ``reg_ack`` could rise with ``req_level`` and again with no request.
     - serious
     - The state passes a two-stage synchronizer first, and only that copy is
       read. Its lag of two or three edges let a request forwarded in it be
       served by a core back from a reset shorter than the minimum, so the
       core now arms 16 cycles after its reset and the port forwards eight
       cycles after either reset.
     - The unit bench ``reg_port_split``: three copies of the port, the
       checked one taking each state register from either side of the edge;
       on the old RTL it fails both properties. The unit bench ``reg_port``
       with resets far below the minimum.

   * - X2
     - A strobe that abandons a symbol while its loop reads the tone store (in
       the load pass, or in the last forward stage of an iteration) frees the
       half at the edge that registers ``cmd_abort``, while a read registered
       at the same edge goes out one cycle later to the freed half. The read
       does no harm, because the loop still owns the port and the flushed
       pipeline drops its data, but the loader's assertion that a tone read
       goes to a half in use fired on that legal input.
     - minor
     - The assertion holds in the abort cycle. No other assertion fired on
       the same runs.
     - The ``abort`` run: a strobe 60 cycles into a load pass and one 60
       cycles before the end of a last forward stage, each followed by
       symbols on the same halves compared sample by sample. On the old RTL
       it fails at the loader's assertion on every product.
