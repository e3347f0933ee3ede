Spikenard-CFR interface
=======================

This page gives everything that is seen at the ports of ``cfr_top`` and in its
registers, so that the block can be verified from it. The data path and the
arithmetic are in the plan (``doc/plan.rst``). All times are counted in cycles
of the clock of the port concerned. "Sampled at an edge" means the value that a
flip-flop clocked by that edge captures. It holds for the three products built
from the RTL, ``cfr`` (release 1.4, one clipper lane), ``cfr2l`` (two
lanes, release 2.0) and ``cfr1k`` (one lane with a single polar macro),
apart from the differences listed under Products.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 119.07 MHz (8.398 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 50 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``frm_valid``
     - in
     - 1
     - core
     - framer point valid
   * - ``frm_ready``
     - out
     - 1
     - core
     - loader accepts a point
   * - ``frm_data``
     - in
     - 32
     - core
     - constellation point {I[15:0], Q[15:0]}, two's complement
   * - ``frm_last``
     - in
     - 1
     - core
     - marks point 255, the last of a symbol
   * - ``sym_strobe``
     - in
     - 1
     - core
     - symbol strobe, one cycle high every 691,200 cycles
   * - ``mod_valid``
     - out
     - 1
     - core
     - output sample valid, one cycle in 320
   * - ``mod_env``
     - out
     - 16
     - core
     - envelope, unsigned
   * - ``mod_phase``
     - out
     - 16
     - core
     - phase, 65,536 units to a full turn
   * - ``mod_first``
     - out
     - 1
     - core
     - first sample of a symbol's stream
   * - ``reg_req``
     - in
     - 1
     - reg
     - request
   * - ``reg_we``
     - in
     - 1
     - reg
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - [7:2]
     - reg
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - reg
     - acknowledge
   * - ``reg_err``
     - out
     - 1
     - reg
     - the access was refused, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test: bypasses the reset synchronizers, holds the RTL's clock gates
       open and disables every SRAM; the gates that synthesis adds open with
       ``scan_en``
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     - both
     - scan chain inputs; bits 0 to 7 on ``core_clk``, bit 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - scan chain outputs, low in the RTL until the chains are stitched

In functional use ``test_mode`` and ``scan_en`` are low. Every output is driven
from a register, apart from ``scan_out`` after stitching.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each must be held low for at least 80 ns,
which is four ``reg_clk`` cycles and 9.5 ``core_clk`` cycles, alone or
together, and in any order. After release the domain is ready once its
synchronizer has released, two of its own clock edges later. The register
port then waits as "Resets during a transfer" says before it forwards a
request.

A core reset clears the loop, the loader, the output stage, the register file
(to the reset values below) and the table address. The contents of every SRAM,
the twiddle table included, are undefined after a core reset or a scan test,
so software loads both tables again before it sets ``CTRL.run``. The tone-class
table resets to "unused".

A register-port reset clears only the ``reg_clk`` side of the port. It does not
touch any register or table.

Framer stream
-------------

A point moves on every rising ``core_clk`` edge at which ``frm_valid`` and
``frm_ready`` are both high. ``frm_valid`` may fall and rise at any time, and
``frm_ready`` may be low for any number of cycles. A symbol is exactly 256
points, tone 0 first, with ``frm_last`` high on point 255 and low elsewhere.
Tone ``i`` is the standard's grid bin ``i - 128``.

The loader keeps two halves of the tone store. Each is empty, being filled,
full (a complete symbol waiting for a strobe) or in use by the loop. Halves are
filled and taken in turn, so they form a queue of two symbols. A half is full
once its last point is written to the tone store, one edge after the point
moves, or once the port is free if the loop owns it. A strobe sampled at edge
``S`` starts it only if that write came by edge ``S``.

* ``frm_ready`` is high when the half being filled is empty or being filled and
  the loop does not own the tone store's port. The loop owns it for the whole
  load pass and the whole last stage of every forward transform. Because
  ``frm_ready`` is a register, it falls one cycle after the loop takes the port
  and rises one cycle after the loop gives it back. A point accepted in that
  cycle waits inside the loader and is written once the port is free.
* After a core reset, and after a long symbol, the loader drops points up to and
  including the next point with ``frm_last`` high. ``frm_ready`` is high while it
  drops, also while the loop owns the port, and the drop sets no flag.
* A short symbol (``frm_last`` on a point before point 255) is discarded and
  ``STATUS.frame_err`` is set. The next point starts a new symbol in the same
  half.
* A long symbol (no ``frm_last`` on point 255) is discarded,
  ``STATUS.frame_err`` is set, and the loader drops points up to the next
  ``frm_last``.

So the first symbol after a core reset is dropped unless a point with
``frm_last`` high comes ahead of it.

Symbol strobe and schedule
--------------------------

The strobe is the only time base. Let a strobe be sampled high at edge ``S``.
Two things happen at that edge.

Output. If a symbol is ready that has not been streamed, the output stage
streams it (below). Otherwise the output is muted until the next strobe. A
stream in progress is cut off by any strobe: its samples due at edges ``S + 1``
and ``S + 2`` are still sent, because the decision takes two cycles, and none
after them. Every finished symbol is streamed
exactly once.

Loop. If a symbol is being computed and is not ready, it is abandoned,
``STATUS.overrun`` is set, and its tone half is freed. Then, if ``CTRL.run`` is
1 and a full tone half waits, a new symbol starts from it, with ``ITERATIONS``
latched and saturated at ``ITER_MAX``. If ``CTRL.run`` is 1 and no full half
waits, ``STATUS.underrun`` is set and the period is skipped. If ``CTRL.run`` is
0 nothing starts.

A symbol is **ready** once its final inverse transform is done and its polar
pass has written samples 0 to 1936. With no stream beside it, the polar pass
then writes the rest within about 120 cycles, long before the stream needs
them. Beside a stream it writes them as the reader passes them, or once a
strobe or the stream's end comes.

A new symbol's load pass waits until the previous symbol's polar pass has
finished. Its polar pass writes sample ``k`` only after the output stage has
read sample ``k`` of the symbol that it is streaming for the last time (stream
position ``112 + k``), or once a strobe or the end of that stream has come.
With strobes 691,200 cycles apart the polar pass trails the reader and ends a
few hundred cycles before the next strobe. The reader reads stream position
2048 as sample 2047 goes out, 655,104 cycles after the previous symbol's
strobe, and the new symbol is ready about 25 cycles later. A strobe up to
655,126 cycles after the previous one finds it not ready, and one from 655,131
cycles on streams it.

Clearing ``CTRL.run`` stops no symbol. The one being computed finishes,
including its polar pass, and the sequencer then goes idle
(``STATUS.idle``). A missing strobe leaves the output idle after its 2,160
samples, and the finished symbol waits for the next strobe.

Modulator stream
----------------

A stream is 2,160 samples: the 112-sample cyclic prefix (body samples 1936 to
2047), then the body (samples 0 to 2047). Stream sample ``j`` is body sample
``1936 + j`` for ``j < 112`` and ``j - 112`` otherwise. For a strobe sampled at
edge ``S``, ``mod_valid`` is sampled high at edges ``S + 64 + 320 j`` for
``j = 0 .. 2159`` and low at every other edge. ``mod_first`` is high with
sample 0 only. The 64 cycles before the first sample let the reader take the
polar store from a polar pass that is still finishing. While ``mod_valid`` is low, ``mod_env``, ``mod_phase`` and
``mod_first`` are 0. There is no back-pressure.

Phase steps. For each stream sample ``j >= 1`` the output stage forms the
difference of its phase and the phase of sample ``j - 1``, modulo 65,536, as a
signed 16-bit number ``d``. If ``|d|`` (0 to 32,768) is greater than
``PHASE_LIMIT``, ``PHASE_STEPS`` counts one and ``STATUS.phase_alarm`` is set.
The first sample of a stream is not compared with the previous stream.

``PHASE_STEPS`` can miss a step, because it saturates and because a
clear_steps in the same cycle wins. The alarm misses none. It is set by every
step over the limit, counted or not, and stays set until software writes 1 to
``STATUS[6]`` or the core is reset. clear_steps does not clear it. Software
that must know whether any step has occurred since it last looked reads
``STATUS`` and then writes 1 to bit 6.

Register port
-------------

The port is a four-phase request/acknowledge handshake on ``reg_clk``.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until it sees ``reg_ack``.
2. The block raises ``reg_ack``. ``reg_rdata`` and ``reg_err`` are valid and
   stable while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``, and a new request may rise at the next edge.

``reg_rdata`` and ``reg_err`` are 0 while ``reg_ack`` is low. A refused access
(``reg_err`` high) changes nothing. A typical access takes about eight
``reg_clk`` cycles from ``reg_req`` to ``reg_ack``.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - R
     - 0x43465231
     - identification
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] run; [1] clear_steps, write 1 to clear ``PHASE_STEPS``, reads 0;
       [2] clear_stats, write 1 to clear ``ITER_CYCLES``, reads 0
   * - 0x08
     - ``STATUS``
     - R, W1C
     - 0x1
     - [0] idle (R), no symbol started and unfinished and no polar pass
       running, whatever ``CTRL.run`` is; [1] overrun (sticky, write 1 to
       clear); [2] underrun (sticky, write 1 to clear); [3] frame_err (sticky,
       write 1 to clear); [4] streaming (R), from two cycles after the strobe
       that starts a stream until its last sample, or until two cycles after
       the strobe that cuts it; [5] symbol waiting, a full tone half (R);
       [6] phase_alarm, a phase step over ``PHASE_LIMIT`` (sticky, write 1 to
       clear)
   * - 0x0C
     - ``ITERATIONS``
     - RW
     - 64
     - [7:0] iterations per symbol, latched at the strobe
   * - 0x10
     - ``ITER_MAX``
     - R
     - 81 (``cfr``, ``cfr1k``), 93 (``cfr2l``)
     - [7:0] the saturation limit of ``ITERATIONS``
   * - 0x14
     - ``ITER_COUNT``
     - R
     - 0
     - [7:0] iterations completed by the last symbol whose polar pass has
       ended, or that a strobe found ready
   * - 0x18
     - ``ITER_CYCLES``
     - R
     - 0
     - [15:0] longest iteration since reset or clear_stats, in cycles, from
       the iteration's inverse transform command to the end of its forward
       transform. A symbol's last iteration counts, an iteration cut by a
       strobe does not, and one that ends after a clear_stats counts whole
   * - 0x1C
     - ``CLIP_PEAK``
     - RW
     - 0xFFFF
     - [15:0] peak bound on the envelope, from the next sample that the
       clipper compares, also within a clip pass
   * - 0x20
     - ``CLIP_FLOOR``
     - RW
     - 0
     - [15:0] floor on the envelope, from the next sample that the clipper
       compares, also within a clip pass
   * - 0x24
     - ``PHASE_LIMIT``
     - RW
     - 0x2000
     - [15:0] mask limit on one phase step, from the next step compared
   * - 0x28
     - ``PHASE_STEPS``
     - R
     - 0
     - [31:0] phase steps over the limit, saturating
   * - 0x2C
     - ``TABLE_ADDR``
     - RW
     - 0
     - [9:0] table entry; 0 to 511 twiddle, 512 to 767 tone class
   * - 0x30
     - ``TABLE_DATA``
     - RW
     - none
     - the entry at ``TABLE_ADDR`` (below)
   * - 0x34
     - ``CONFIG``
     - R
     - 0x11 (``cfr``, ``cfr1k``), 0x12 (``cfr2l``)
     - [3:0] clipper lanes, 1 on ``cfr`` and 2 on ``cfr2l``; [7:4] function
       revision, 1 from release 1.4 on both products (0 in release 1.3)

Unused bits read 0 and ignore writes. An access to any other address, and a
write to a read-only register (``ID``, ``ITER_MAX``, ``ITER_COUNT``,
``ITER_CYCLES``, ``PHASE_STEPS``, ``CONFIG``), ends with ``reg_err``. A write
to ``STATUS`` clears the sticky bits written as 1 and ends without an error.

Tables. A ``TABLE_DATA`` write to entry ``a < 512`` writes {cos[15:0],
sin[15:0]} to entry ``a`` of all three twiddle copies. A write to entry
``512 <= a < 768`` writes bits [1:0] to the class of tone ``a - 512``: 0 unused,
1 data, 2 reserved, 3 unused. After each accepted write ``TABLE_ADDR``
increments by one. A ``TABLE_DATA`` read returns the entry at ``TABLE_ADDR``
(twiddle copy 0, or the class in bits [1:0]) and does not increment. A
``TABLE_DATA`` access ends with ``reg_err``, changes nothing and does not
increment when

* ``CTRL.run`` is 1 or ``STATUS.idle`` is 0, so the loop never meets a table
  write,
* ``TABLE_ADDR`` is 768 or more, or
* it is a write that follows a register-port reset before any ``TABLE_ADDR``
  write has completed (below).

``CTRL.run`` may be cleared at any time; software then polls ``STATUS.idle``
before it writes a table.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table write against the running loop
     - refused with ``reg_err`` unless ``CTRL.run`` is 0 and the sequencer is
       idle, so the two never meet
   * - loader write against loop read of the tone store
     - the loop has priority; ``frm_ready`` is low for the whole load pass and
       every last forward stage, one cycle late, and up to two points taken
       in the cycles around a change of owner wait inside the loader
   * - polar pass against the output reader
     - the pass write goes first; a pending read holds ``reader_wait``, which
       stops the pass starting new samples, and takes the first cycle its
       macro is free (on ``cfr1k`` the first with no pass sample in flight and
       no stream starting or stopping)
   * - ``PHASE_STEPS`` read while counting
     - returns the count at the cycle the core serves the read; a step in the
       same cycle is counted after it
   * - clear_steps against a step in the same cycle
     - the clear acts in the cycle after the core serves the ``CTRL`` write;
       it wins and a step in that cycle is not counted, but the step sets
       ``STATUS.phase_alarm``
   * - ``STATUS[6]`` written with 1 against a step in the same cycle
     - the step wins and ``STATUS.phase_alarm`` stays 1
   * - ``CTRL.run`` cleared during a symbol
     - the symbol finishes, then the sequencer goes idle
   * - ``ITERATIONS`` written during a symbol
     - takes effect at the next strobe
   * - strobe during an unfinished symbol
     - overrun, see "Symbol strobe and schedule"

Resets during a transfer
------------------------

Neither reset alone repeats or loses a register access.

* The core's reset state is caught in ``reg_clk`` by a reset synchronizer that
  asserts at once with ``core_rst_n``, so that a pulse shorter than a
  ``reg_clk`` cycle is seen, and it then passes a two-stage synchronizer; the
  port reads only that copy. The copy falls at the second ``reg_clk`` edge
  after the pin falls, or at the third where the first stage takes the fall
  late, and rises at the fourth edge after the pin rises, or the fifth. From
  the edge after the copy falls until it rises, a pending or new request ends
  with ``reg_err`` and reaches no register. While the register port's own
  reset holds, and until the fourth ``reg_clk`` edge after ``reg_rst_n``
  rises, the copy shows the core up, whatever ``core_rst_n`` does; a request
  then waits for the port to settle, and after both resets together it may be
  served with no refusal.
* A transfer whose answer the port takes before its copy falls ends with the
  core's whole answer: read data and the error flag cross the clock boundary
  from response registers in the core that take no reset and change only when
  a new request is served, so a core reset after the core has answered cannot
  change the answer. Any other transfer that a core reset meets, including a
  request that rises before the copy falls, ends with ``reg_err`` once the
  copy has fallen, whether or not the core had served it. Software repeats it
  after reading ``TABLE_ADDR`` back.
* After its own reset the core takes a request only once it has seen the
  request level low 16 ``core_clk`` cycles after its reset synchronizer
  released. So a request that spans a core reset is never served twice, and a
  request that the port forwarded before its copy fell is never served, even
  after a core reset far shorter than the minimum.
* After either reset the port forwards no request until eight ``reg_clk``
  cycles after its own reset synchronizer has released and its copy of the
  core's reset state has risen, and until the core's acknowledge is low. A
  request in that time waits. A request still high when the register port
  leaves its reset is a new request.
* A register-port reset drops the request to the core. The port then waits for
  the core's acknowledge to fall before it forwards another request.
* After a register-port reset, ``TABLE_DATA`` writes end with ``reg_err`` until
  a ``TABLE_ADDR`` write has completed. A write cut by that reset may or may not
  have reached the table, so the requester must set the address again before
  it repeats the write. A core reset neither sets nor clears this lock.

Products
--------

``cfr`` and ``cfr2l`` have the same ports, clocks, resets, modes and budgets.
``CONFIG[7:4]`` reads function revision 1 on both, because 2.0 starts from the
release 1.4 function that software sees. Software tells the products apart by
the lane count in ``CONFIG[3:0]``.

For the same inputs, with ``ITERATIONS`` at most 81 and strobes at which both
products have finished, the two stream the same samples. A symbol of ``n``
iterations started with no stream running is ready about
``520 + n T + 3,126 + 1,937`` cycles after its strobe, where ``T`` is the
period that ``ITER_CYCLES`` reports. These are the differences:

.. list-table::
   :header-rows: 1

   * - item
     - ``cfr``
     - ``cfr2l``
   * - ``CONFIG[3:0]``
     - 1
     - 2
   * - ``ITER_MAX``
     - 81
     - 93
   * - ``ITER_CYCLES`` for the same work
     - 8,349
     - 7,325
   * - iterations run when ``ITERATIONS`` is above 81
     - 81
     - the lesser of ``ITERATIONS`` and 93, so the streamed samples differ
   * - ``frm_ready`` low for the last forward stage of iteration ``n``
     - as in release 1.4
     - 1,024 ``n`` cycles earlier than on ``cfr``
   * - earliest next strobe without overrun, 64 iterations
     - about 539,900 cycles
     - about 474,400 cycles

Single polar macro
~~~~~~~~~~~~~~~~~~

``cfr1k`` is release 1.4's function with its polar store in one 1024 x 64
single-port macro. Its registers, ``CONFIG`` (0x11), ``ITER_MAX`` (81) and
``ITER_CYCLES`` (8,349 on the workload run) read as on ``cfr``, and for the
same inputs the modulator stream is the same cycle for cycle.

The polar pass and the output reader now share one port. A pass write always
goes first. A pending read stops the pass from starting new samples and issues
once no pass sample is in flight, which takes up to about 25 cycles, and never
in a cycle in which a stream starts or stops. On ``cfr`` a read waits only for
writes to its own macro. The waits move the end of a polar pass that runs
beside a stream, and the load of the symbol waiting behind it moves with it.
These are the differences:

.. list-table::
   :header-rows: 1

   * - item
     - ``cfr``
     - ``cfr1k``
   * - longest wait of a read behind the polar pass
     - 25 cycles, while the pass writes the read's macro
     - 25 cycles
   * - polar pass beside a stream, start to the write of sample 1936
       (``late`` run, the saturated symbol)
     - 2,039 cycles
     - 2,136 cycles
   * - the same symbol ready after its strobe, 81 iterations
     - 681,962 cycles
     - 682,059 cycles
   * - end of the polar pass trailing the reader (``late`` run, fourth strobe,
       690,301 cycles after the third and three cycles ahead of sample 2157)
     - 29 cycles after the strobe
     - 53 cycles after the strobe
   * - ``frm_ready`` low for the load pass of the symbol waiting behind it
       (same strobe)
     - 32 to 553 cycles after the strobe
     - 56 to 577 cycles after the strobe

The earliest strobe without overrun moves with the write of sample 1936, so
at 81 iterations a strobe a period after the last one still finds the symbol
ready, with 9,141 cycles to spare on ``cfr1k`` against 9,238 on ``cfr``. Every
other ``frm_ready`` edge of the ``late`` run (13 in all) and all 8,640 samples
are the same on both. ``make ready-edges`` runs the ``late`` case on both
products and lists the edges that moved.
