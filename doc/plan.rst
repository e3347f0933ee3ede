Spikenard-CFR plan
==================

Spikenard-CFR is the tone-reservation crest limiter of an all-digital AM IBOC
exciter. It is one flat hardened block, ``cfr_top``, on IHP SG13G2 at
119.07 MHz. For each OFDM symbol it takes the 256 constellation points of the
standard's grid from the layer-1 framer, places them on a 2,048-bin grid (8x
oversampled) and repeats one iteration: an inverse FFT, a clip of the envelope
to a peak bound and a nonzero floor, a forward FFT, and a projection that puts
the data tones back, keeps the reserved tones' new values and zeroes every
other bin. After the last iteration a final inverse FFT and a polar conversion
give 16-bit envelope and phase, which the output stage streams to the
modulator at 8x the sample rate. The requirements are in "Spikenard-CFR:
implementation requirements". The ports and registers are specified in
``doc/interface.rst``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - register port
     - ``cfr_reg_port``
     - ``reg_clk`` side of the handshake
   * - register file and table loader
     - ``cfr_reg_file``
     - registers, tone-class table, auto-incrementing table writes
   * - spectrum loader
     - ``cfr_loader``
     - framer stream into the free half of the tone store
   * - FFT engine
     - ``cfr_fft_engine``
     - address generation, bank crossbars, radix-4 butterfly, three complex
       multipliers, twiddle fetch; also runs the load, clip and polar passes
       over the banks
   * - clipper
     - ``cfr_clipper`` (``CLIP_LANES`` lanes)
     - CORDIC vectoring, clamp, CORDIC rotation; envelope and phase in the
       polar pass
   * - projection
     - ``cfr_projection``
     - write-back select in the last forward stage
   * - output stage
     - ``cfr_output``
     - polar store reader, stream timing, phase-step count
   * - sequencer
     - ``cfr_sequencer``
     - strobe handling, symbol and iteration control, clock-gate enables,
       status

Memories are behind ``cfr_bank_mem``, ``cfr_table_mem`` and ``cfr_polar_mem``,
which hold each macro's pin registers. Clock gates are behind
``cfr_clock_gate`` and synchronizers behind ``cfr_sync`` and
``cfr_reset_sync``.

.. list-table:: Memories
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_bank0`` .. ``u_bank3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2,048 working samples {I, Q}; port A reads, port B writes
   * - ``u_polar0``, ``u_polar1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - finished symbol, {envelope, phase} of two samples a word
   * - ``u_tone``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - two halves of 256 tones
   * - ``u_twiddle0`` .. ``u_twiddle2``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - quarter-wave twiddle table, one copy for each multiplier

Number formats
--------------

Every sample is a complex pair of 16-bit two's complement numbers, stored as
{I[31:16], Q[15:0]}, in banks, tone store and framer stream alike. ``sat16``
clamps to -32,768 .. 32,767. ``rshift_round(v, s)`` is
``(v + 2^(s-1)) >> s`` with an arithmetic shift for ``s > 0`` and ``v`` for
``s = 0``. All shifts below are arithmetic.

Twiddle table. Entry ``r`` (0 to 511) holds ``{c, s}`` with
``c = min(32767, floor(32768 cos(2 pi r / 2048) + 0.5))`` and the same for
``s`` with sine. Entry 0 is {0x7FFF, 0x0000}: Q1.15 cannot hold 1.0, and
0x8000 would be -1. For an exponent ``e`` (0 to 2047) write ``e = 512 Q + r``;
the twiddle ``W^e = exp(-j 2 pi e / 2048)`` is then

.. list-table::
   :header-rows: 1

   * - Q
     - forward (wr, wi)
     - inverse (wr, wi)
   * - 0
     - (c, -s)
     - (c, s)
   * - 1
     - (-s, -c)
     - (-s, c)
   * - 2
     - (-c, s)
     - (-c, -s)
   * - 3
     - (s, c)
     - (s, -c)

Complex multiply. ``(a + jb)(wr + j wi)`` gives
``sat16(rshift_round(a wr - b wi, 15))`` and
``sat16(rshift_round(a wi + b wr, 15))`` from exact 33-bit products. An
exponent of 0 is still multiplied by {0x7FFF, 0}, which is exact from
-16,383 to 16,384 and moves any other value one LSB toward zero.

Transforms
----------

Both transforms run in place over positions ``p`` = 0 to 2047 as five radix-4
stages and one radix-2 stage. In each stage a butterfly at position ``base``
with span ``h`` and radix ``R`` takes its legs from ``base + j + q h``,
``q = 0 .. R-1``, and writes output ``q`` back to the same place. Leg 0 is never
multiplied. Legs 1 to R-1 are multiplied by ``W^(q e)`` (inverse: ``W^(-q e)``)
before the adds. The radix-4 outputs are

::

    forward                            inverse
    z0 = y0 + y1 + y2 + y3             z0 = y0 + y1 + y2 + y3
    z1 = y0 - j y1 - y2 + j y3         z1 = y0 + j y1 - y2 - j y3
    z2 = y0 - y1 + y2 - y3             z2 = y0 - y1 + y2 - y3
    z3 = y0 + j y1 - y2 - j y3         z3 = y0 - j y1 - y2 + j y3

and radix 2 gives ``z0 = y0 + y1`` and ``z1 = y0 - y1``. Each output part is
``sat16(rshift_round(sum, shift))`` with the stage's shift.

The inverse transform takes natural order (position = bin) and leaves time
sample ``D(p)`` at position ``p``, where ``D`` reads the position's fields as
mixed-radix digits, least significant first:

::

    D(p) = p[10:9] + 4 p[8:7] + 16 p[6:5] + 64 p[4:3] + 256 p[2:1] + 1024 p[0]

The forward transform takes that order and leaves bin ``k`` at position ``k``.
The clip pass works on each sample alone, so it needs no reordering, and the
polar pass reads sample ``k`` from position ``D^-1(k)``.

.. list-table:: Stages
   :header-rows: 1

   * - transform
     - stage
     - radix, span
     - exponent ``e`` of a butterfly
     - shift
   * - inverse
     - 0 .. 4
     - 4, 512 / 4^s
     - ``h rev_s(K)``
     - 1
   * - inverse
     - 5
     - 2, 1
     - ``rev_5(K)``
     - 1
   * - forward
     - 0
     - 2, 1
     - 0
     - 0
   * - forward
     - 1 .. 5
     - 4, 2 x 4^(s-1)
     - ``j 512 / h``
     - 1

``K = p div (R h)`` is the butterfly's problem index and ``j = p mod h``.
``rev_s(K)`` reverses the ``s`` base-4 digits of ``K`` (``rev_0`` is 0).
Exponents stay below 1,536, so twiddle quadrant 3 is never used. The inverse
is scaled by 1/64 and the forward by 1/32, so a round trip has unit gain. With
216 data tones of 16-QAM at +-2,731 and +-8,193 the time samples have an RMS
near 2,000.

Bank mapping. Position ``p`` lives in bank
``(p[10:9] + p[8:7] + p[6:5] + p[4:3] + p[2:1] + 2 p[0]) mod 4`` at word
``p[10:2]``. The four legs of any radix-4 butterfly differ in one 2-bit field,
so they fall in four different banks. A radix-2 cycle takes positions
``p, p+1, p+2, p+3`` (``p`` a multiple of 4) as two butterflies, again one
position from each bank.

Order of butterflies. A stage issues its 512 butterflies in increasing order
of leg 0's position with the span's bits removed. The pipeline drains between
stages, so each stage takes 512 + 9 cycles. Results do not depend on the order.

Load pass
---------

At a symbol's start the load pass writes all 2,048 positions in 512 cycles,
one position from each bank a cycle: cycle ``c`` writes ``c``, ``c + 512``,
``c + 1024`` and ``c + 1536``. Tone ``i`` goes to bin ``(i + 1920) mod 2048``,
so tones 128 to 255 are bins 0 to 127 and tones 0 to 127 are bins 1920 to 2047.
A data tone's bin takes its point. Every other bin, reserved tones included,
starts at zero. No cycle holds more than one tone bin, so the single-port tone
store gives one read a cycle.

Clip pass
---------

The clip pass reads every position once, one sample a cycle for each lane
(lane ``l`` of ``L`` takes the positions with ``p mod L = l`` in increasing
order), and writes back only the samples that it changes. A sample that is not
clipped keeps its place in the bank untouched.

Vectoring. With ``x = 4 I``, ``y = 4 Q`` (20-bit) and ``z = 0`` (16-bit,
modulo 65,536); if ``I < 0``, then ``x = -4 I``, ``y = -4 Q``, ``z = 0x8000``.
For ``i = 0 .. 15``, with ``a_i = floor(atan(2^-i) 65536 / (2 pi) + 0.5)``:
if ``y >= 0``, ``x += y >> i``, ``y -= x_old >> i``, ``z += a_i``; else
``x -= y >> i``, ``y += x_old >> i``, ``z -= a_i``. The angle is ``theta = z``.

Magnitude. ``m = (x 39797 + 2^17) >> 18``, where 39,797 is
``floor(65536 / K + 0.5)`` for the CORDIC gain ``K``.

Clamp. If ``m > CLIP_PEAK`` the target is ``t = CLIP_PEAK``; else if
``m < CLIP_FLOOR`` it is ``t = CLIP_FLOOR``; otherwise the sample is left as it
is. Both comparisons are unsigned.

Rotation. ``x = (t 39797 + 2^13) >> 14``, ``y = 0``. If ``theta[15:14]`` is 01
or 10, ``z = theta - 0x8000`` and ``x = -x``; else ``z = theta``. ``z`` is then
read as a signed 16-bit number (-16,384 to 16,383) and sign-extended to 18
bits. For ``i = 0 .. 15``: if ``z >= 0``,
``x -= y >> i``, ``y += x_old >> i``, ``z -= a_i``; else ``x += y >> i``,
``y -= x_old >> i``, ``z += a_i``. The new sample is
``I = sat16((x + 2) >> 2)``, ``Q = sat16((y + 2) >> 2)``.

The lane is a pipeline of one CORDIC step a stage, so it takes one sample a
cycle.

Projection
----------

The forward transform's last stage has span 512, so a butterfly writes bins
``j``, ``j + 512``, ``j + 1024`` and ``j + 1536``, and at most one of them is a
tone bin. The projection unit replaces each output before write-back: a data
tone's bin takes the point from the tone store, a reserved tone's bin keeps the
transform's value, and an unused tone's bin and every bin from 128 to 1919
become zero.

Polar pass and output
---------------------

After the final inverse transform, the polar pass reads sample ``k`` = 0 to
2047 in order from position ``D^-1(k)`` through lane 0's vectoring stages, and
writes ``{m[15:0], theta}`` (``m`` never exceeds 46,341) to polar macro
``k[10]``, word ``k[9:1]``, bits [31:0] for even ``k`` and [63:32] for odd
``k``. The output stage reads one sample every 320 cycles as specified in
``doc/interface.rst``.

Schedule and throughput
-----------------------

A butterfly takes 9 cycles from its read address to its write-back.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - -1
     - address generation, request to the bank's pin registers
   * - 0
     - read address in the pin register at port A; the macro samples it at
       the end of the cycle
   * - 1
     - macro read; data captured in the pin register
   * - 2
     - read crossbar (bank to leg)
   * - 3, 4
     - complex multiply
   * - 5, 6
     - adds, rounding and saturation
   * - 7
     - projection select, write crossbar (leg to bank), request to the bank's
       write pin registers
   * - 8
     - pin registers drive port B; the macro writes at the end of the cycle

Twiddle addresses are known ahead, so each twiddle read is issued early enough
to meet its leg in cycle 3.

One iteration with one lane is two transforms of 6 x (512 + 9) = 3,126 cycles,
a clip pass of 2,048 cycles plus the lane's latency, and a few cycles of
control, about 8,350 cycles against the 9,000 allowed. The sustained workload
measures it (``ITER_CYCLES``). A symbol then needs the load pass (about 520
cycles), the iterations, the final inverse transform (3,126) and the polar
pass up to sample 1936.

Largest iteration count. A symbol must be ready by its next strobe. The
polar pass can reach sample 1936 no sooner than 1,937 cycles after the final
transform, so ``ITER_MAX = floor((691,200 - 520 - 3,126 - 1,937 - 50) / T)``
with 50 cycles of margin. ``T`` is the measured start-to-start period of an
iteration (``ITER_CYCLES``), not the estimate above. Each product sets its own
``ITER_MAX`` (Two-lane derivative, below).

Floorplan
---------

The outline is a 1.3:1 rectangle, long side east-west, at 52% utilization,
counted as standard-cell plus macro area over the core less the 200 x 200 um
keep-out in the northeast corner. The keep-out takes no cells, pins, wires or
straps. No macro is turned, so every Metal4 supply stripe of a macro runs
north-south under the east-west Metal5 straps.

* North row (R0, pins facing south): ``u_bank0``, ``u_twiddle0``, ``u_bank1``.
* South row (MX, pins facing north): ``u_bank2``, ``u_twiddle1``, ``u_bank3``.
* West pair: ``u_tone`` (MX) below ``u_twiddle2`` (R0) across a 160 um channel
  at mid-height, which takes the framer, strobe, clock and reset pins and
  holds the loader.
* East pair: ``u_polar0`` (MX) below ``u_polar1`` (R0) across a 160 um channel,
  which holds the output stage and opens onto the modulator pins.

The butterfly, multipliers and crossbars sit between the two rows, the
clipper between the centre and the polar pair, and the register port in the
southeast corner by its pins. Soft blockages keep general logic out of the
first 100 um in front of each row's pin edge, apart from the pin registers;
the channels are not blocked.

The register port's cells are held in a strip along the south edge, from the
south row's halo to the east edge, as tall as their area needs at 52%
(5,525 um2 of cells give 34 um, rounded up to whole rows). Release 1.0 gave
them the whole corner below the east pair, about 350 x 560 um, which stayed
nearly empty because nothing else is drawn there.

Rows are filled after routing with plain fillers, widest first
(``sg13g2_fill_8`` down to ``sg13g2_fill_1``). Each filler carries an Activ
stub beside its VSS rail that the kit's latch-up rules take for an abutted
tie, and the time of those rules grows with the number of stubs on a row, so
the wide fillers cut it by about ten (``runs/drc_extra.rst``).

Tie cells
---------

About 6,500 input pins are tied: the reset pins of the flops that have no
reset (the library has no flop without one, so these are tied high) and the
SRAMs' unused test, mask and delay pins. The floorplan gives each of them a
tie cell, and placement repair merges only some, leaving every tied SRAM pin
with a tie cell of its own. After placement, and again after the last repair
at global routing, the flow script ``flow/ties.tcl`` collects the tied pins
from the nets of all tie cells and shares the ties by place. One tie cell
serves at most 8 pins, the library's fan-out limit, within a box of at most
80 um half-perimeter.

The span limit weighs a tie cell's area against the wire that sharing adds.
A tie cell takes 7.26 um2, which at 52% utilization is about 14 um2 of core,
or about 120 um of routing track over the four signal layers at their
0.48 um pitch. A pin that joins a group of 80 um half-perimeter adds at most
about that much wire, and half of it on average, so a shared tie never costs
more room than the cell it replaces. The nets carry no transitions, so
their length matters for room alone.

The outline counts the tie cells that stay, one for every 8 tied pins of each
kind, instead of the one for every pin that the floorplan inserts.

Clocks
------

``core_clk`` enters mid-west. Its trunk, every clock net above the leaf
buffers, runs on Metal4 and Metal5 only, at twice minimum width and spacing,
and never over a macro. Near a cell pin the rule gives way to pin access.
A trunk piece that lies wholly within 3 um of a pin of a cell on its own net
(a via stack down to the pin, or the router's short Metal4 patch at it) may sit
closer to its neighbours than double spacing, because the pin is drawn at the
cells' own pitch and no wider wire reaches it. Such pieces are counted and
listed apart, by length, and every other trunk piece keeps 0.42 um from every
other shape on its layer. A ring of Metal4 obstruction as wide as the layer's
spacing runs around every macro, so no Metal4 wire comes within double
spacing of an SRAM's upright supply pins. The trunk may not cross a macro, so
a tree cell whose driver lies across one gets a repeater at the middle of the
macro's open side, which halves the wire that runs around it. A clock port
with more than 8 loads gets one more level of buffers, and the root of each
tree is the largest buffer, since the first level of ``core_clk`` spans half
the die from the west edge. ``reg_clk`` has a small tree in the southeast.

The tree is built with the SRAM clock pins 0.3 ns ahead of the register mean.
That lead buys two margins, and both grow with it: the read path from an
SRAM's clock into the registers at the slow corner, and hold at the SRAM's
inputs at the fast corner. The paths into the SRAMs keep more than 5 ns of
setup, so no lead below 1 ns costs anything there. The built lead differs from
macro to macro with where its branch leaves the tree. On the two-lane release
run (``runs/cfr2l.rst``, run 5) it runs from 0.14 ns at ``u_polar0``, whose
branch comes round the polar pair's west end, to 0.40 ns at ``u_bank2``, and
the SRAMs keep at least 0.58 ns of read setup and 0.04 ns of input hold:

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead
     - read setup, slow
     - input hold, fast
     - input setup, slow
   * - ``u_bank0`` to ``u_bank3``
     - 0.27 to 0.40 ns
     - 0.576 to 0.710 ns
     - 0.075 to 0.087 ns
     - 5.262 ns or more
   * - ``u_polar0``, ``u_polar1``
     - 0.14, 0.34 ns
     - 0.590, 0.677 ns
     - 0.141, 0.114 ns
     - 5.644 ns or more
   * - ``u_tone``
     - 0.26 ns
     - 0.740 ns
     - 0.044 ns
     - 6.393 ns
   * - ``u_twiddle0`` to ``u_twiddle2``
     - 0.26 to 0.37 ns
     - 0.657 to 0.850 ns
     - 0.051 to 0.079 ns
     - 5.532 ns or more

So the figure that the design needs is a lower bound, not a target. Every
SRAM clock pin must lead the register mean by at least 0.1 ns, as the flow's
final report measures it, and the tree keeps asking for 0.3 ns. ``u_polar0``
has the smallest lead and still the largest hold margin, with its inputs
driven from registers in the channel beside its pins. Release 1.3's bound of "about
0.3 ns" read the builder's request as the result.

The tree builder splits sinks by halves of their spread, as if the macros were
not there. Before the tree is built, every clock sink in a bay of a macro pair
(above, between or below the two macros) therefore hangs on a buffer at the
bay's mouth, a gate of 64 registers or more sits at the centre of its sinks,
and a gate gets a copy at a bay's mouth for its 16 or more registers in a bay
where it does not sit. The top levels then reach each bay at its mouth and
no branch runs around a macro and back (``runs/routing.rst``, Release 1.3). Clock gates
(``sg13g2_slgcp_1``) cut the clock to the FFT data path, each clipper lane, the
output stage and the loader when they are idle, and to the tone class table
but while it is written; their test enable is
``scan_en``, and ``test_mode`` forces their enable. Below them, synthesis gates
the registers that share an enable (next section).

The SRAMs have one fast view only, characterized at -55 C, while the cells'
fast corner is -40 C. An SRAM's hold requirement grows from the fast view to
the slow one (``A_DIN`` of the 512 x 32 single-port macro at 0.066 ns slews
needs 0.316 ns fast, 0.510 ns typical and 0.848 ns slow), so at -40 C it is
larger than the fast view says, and hold at the SRAM inputs timed with that
view is optimistic. No view separates temperature from process and voltage,
so we bound the error by giving the whole step from the fast view to the
typical one (80 degrees) to temperature and taking 15/80 of it. Over every
hold table entry of the three macros the largest share is 0.056 ns (``A_ADDR``
of the 512 x 32 single-port macro at a clock slew of 0.38 ns). The constraints
therefore set the hold uncertainty at every SRAM clock pin to 0.11 ns, 0.06 ns
above the rest of the clock. Uncertainty given at a pin takes the place of its
clock's on both sides, so the same pins are given setup uncertainty as well;
with hold alone they would be timed with none. Synthesis and the layout flow
give them the core clock's 0.25 ns, since only ``core_clk`` reaches them.
Sign-off and the views give them 0.6 ns, the larger of the two clocks' setup
uncertainties, because sign-off's uncertainty check judges a pin's setup
uncertainty against the bound of every clock. The worst setup slack at an SRAM
input is +4.2 ns with 0.6 ns (run 23), so the larger margin has nothing to act
on; given to synthesis and the layout flow, it changed the netlists and the
layouts for no timing reason.

Clock gating
------------

The RTL's gates are coarse: a whole unit's clock stops while it is idle. Every other register takes the clock on every cycle and holds its value
through an enable multiplexer. In release 1.1 those were 1,697 flip-flops on
the free clock, drawing 8.6 mW of the workload's 66.0 mW (``runs/power.rst``).
From release 1.2, synthesis turns each set of registers that share an enable
into a clock gate of the library with a test enable (``sg13g2_slgcp_1``),
which replaces their multiplexers: 202 gates for 1,088 bits. The settings follow from the library and
from release 1.1's measured power:

* Fewest bits behind a gate: 2. A gate takes 30.8 um2 and each multiplexer
  that it replaces 18.1 um2, so two bits pay for its area. A register on the
  free clock whose data stand still drew 5.0 uW on the workload (the register
  file's 664 flip-flops, 3.34 mW), and a gate about 3.5 uW (the RTL's gates),
  so two bits pay for its power at any enable duty up to 0.65, and one bit
  would pay only below 0.3. The enables come from registers of the same
  clock and reach the gates well inside the cycle, so they take no hold
  buffers of their own (``runs/power.rst``).
* Most bits behind a gate: 6. The gate drives its registers with no buffer
  behind it, so the sign-off limit of 150 ps on the slew at a register's clock
  pin at the typical corner bounds its load. The gate's output reaches 150 ps
  at about 34 fF there; a register's clock pin is 2.9 fF and its share of a
  cluster's wire about 2 fF, so six registers (30 fF) stay inside and eight
  (39 fF) would not. Larger enable sets get several gates.
* Test: synthesis ties a new gate's test enable low, and the scan swap in
  layout ties it to ``scan_en``, so every chain shifts through it. Unlike the
  RTL's gates, ``test_mode`` does not force its enable: the registers behind it
  would then load on every clock in test mode, where the RTL holds them, and
  the layout netlist would no longer equal the synthesized one in that mode.
  In scan capture these gates follow their enables.
* Constraints: the reset pins' bound of 8 ns is an exception in layout and
  sign-off. Synthesis puts no gate where a path under an exception reaches the
  enable, and through the registers' reset-to-output arcs the reset pins reach
  every enable, so synthesis reads the same bound as an input delay of the
  pin's clock (``sdc_stage`` in the constraints).
* No second gate: registers behind one of the RTL's gates get no gate from
  synthesis. Nested gates made the tree balance the output stage's branch
  0.18 ns behind the rest, and its port registers set the port skew.
* Tree: a gate whose registers hang straight on it is a leaf of the clock
  tree like a register; where the tree builder puts a buffer behind a gate,
  the net into that gate is trunk and takes the trunk's rule.

The RTL changed where synthesis could not reach, each change with its
reason in ``runs/power.rst``:

* The pin registers of every SRAM load only with a request (write data and
  mask only with a write). They had no enable, loaded on every cycle, and
  moved the macros' pins on every cycle.
* The tone class table (256 entries of two bits, written one at a time while
  the tables load) has its own gate, open only on a write to it. From
  synthesis it took 256 gates of two bits, whose clock pins drew 0.5 mW.
* The FFT address generator leaves out a twiddle read whose entry the same
  multiplier read last within the transform: the memory's read register still
  holds that word, and the register port, the only other user, is shut out
  while a transform runs. The inverse transform keeps one entry for up to 128
  issues in a row.

Spare cells
-----------

From release 1.3 the base layers carry spare cells, so that a late fix can be
made by changing metal and vias alone (``doc/integration.rst``, Metal-only
changes). They go in as a step of the flow after global placement and timing
repair (``flow/spares.tcl``), in groups on a grid, and the legalizer places
them with the rest.

Kinds. A late fix most often adds or changes a register field, an enable or
a decode term, and inverts or buffers a signal. Each group therefore holds
the design's flip-flop with its reset (``sg13g2_sdfrbpq_1``, the scan twin, so
that a spare register can keep the scan chain), MUX2 for a field's next state,
AOI22 for its read path, NAND2, NOR2, AOI21 and OAI21 for decode, XOR2 and
XNOR2 for compares, and inverters and buffers. Every kind comes in the size
that the design uses most (the X1 cells, ``runs/area.rst``). No spare clock
gate is included. A gate's output would start a new branch of the tree
behind a leaf net, unbalanced against its neighbours by the gate's own delay,
while a MUX2 holding the field costs only power and keeps the field on the
balanced tree.

Reach. A spare some distance away adds that much wire on its inputs and as
much again on its output. The X1 cells load at about 5.5 ns/pF at the slow
corner and the signal wire holds 0.173 fF/um, so each micron of wire costs
about 0.95 ps on each side, and the slower edge costs the next cell about a
third more: 2.5 ps for every micron between a fix and its spares. A register
fix touches the register file, the register port and the sequencer. In
release 1.2 (run 8, sign-off's slow-corner parasitics) the register inputs of
these units had at least 1.29 ns of setup slack (the register file; nine in
ten of them 1.83 ns or more, the sequencer 3.29 ns, the register port
6.33 ns). We let a fix spend 1.05 ns on wire, which leaves 0.24 ns on the
worst of these paths, so a spare reaches 420 um (Manhattan) from the logic it
joins.

Spacing. The standard cells lie in the band between the macro rows, in the
bays above, between and below the macro pairs, and in the register port's
strip east of the south row. Five columns over the core's width (436 um
apart) and three rows over the band (404 um apart) place 15 groups, none on
a macro, and a sixteenth group sits in the register port's strip. From any
point of the band the four groups around it lie within 218.1 + 202.0 = 420.1 um,
which is the reach to the micron (the flow's spare step checks it).

Count. A group holds a quarter of a 32-bit register field, since four groups
are within reach of any point: 8 flip-flops, 8 MUX2, 8 AOI22 (each merges the
field's bit into the read multiplexer), and 2 NAND2, 2 NOR2, 2 inverters,
2 buffers, 1 AOI21, 1 OAI21, 1 XOR2 and 1 XNOR2 for the address decode, the
fan-out of the write enable and the read select to 32 loads, and small fixes.
That is 36 cells and 842 um2 a group, 576 cells in all.

.. list-table:: Spare cells
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 576 in 16 groups
   * - area
     - 13,470 um2, 1.9% of release 1.2's 712,188 um2 of standard cells
   * - tie cells for their 1,888 inputs (8 pins a tie)
     - 236 cells, 1,713 um2
   * - leakage
     - 0.18 uW at the typical corner, 0.73 uW at the slow one (Liberty)
   * - die by the outline rule, spares counted
     - 2201.28 x 1693.44 um, 3,727,736 um2 (release 1.2: 3,694,909 um2)

Every input of a spare is tied low through the shared tie cells (Tie cells,
above), within their span and fan-out, and every output is left open. The
spare gates are held from repair, so nothing sizes or removes them. The
spare flip-flops stay off the clock tree and the scan chains, clock, data,
scan and reset tied low, so the tree and the chains are the same as without
them and cost nothing. The tree builder stops on a flip-flop that it may not
touch, so the flip-flops are not held; no repair touches a register whose
output is open. A fix that uses a spare register hangs its clock on a leaf
net of its own gate with room under the fan-out limit and joins its scan
input and output into the chain in place of the register it replaces. The
final layout's spares are listed in the hand-off view
``cfr_top_spares.tsv`` (instance, kind, master, place, group), which is
written from the final DEF and read back against it.

Test
----

Full scan with muxed-D flip-flops: 8 chains on ``core_clk`` and 1 on
``reg_clk``, stitched by placement. No chain crosses a domain or ends on a
synchronizer's first stage. The SRAMs are not in the chains.

RTL freeze
----------

The RTL is frozen at the commit that declared it in the README; the release
notes keep that declaration ("Spikenard-CFR release notes", RTL freeze). Its first
synthesis gives 36,166 logic cells and 581,363 um2 of standard cells with one
clipper lane (``runs/synthesis.rst``), and the ten SRAMs take 1,221,685 um2.

The outline follows from the synthesized netlist. The floorplan script sums
the standard cells, the tie cells that stay after sharing, the growth of the
flops that scan insertion swaps for their twins and the macros, divides by
0.52 and adds the 200 x 200 um keep-out, which gives the core area. At 1.3:1
and with the rows snapped to the site grid the die follows.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - standard cells of the netlist
     - 581,533 um2
     - 553,069 um2
   * - tie cells counted
     - 6,527 copies, 47,370 um2
     - 768 shared, 5,574 um2
   * - scan twins
     - 5,717 flops, 82,983 um2
     - 5,339 flops, 77,497 um2
   * - core
     - 2215.68 x 1697.22 um
     - 2171.52 x 1663.20 um
   * - die
     - 2235.84 x 1719.90 um, 3,845,421 um2
     - 2191.68 x 1685.88 um, 3,694,914 um2
   * - utilization over the core less the keep-out
     - 51.92%
     - 51.95%

Release 1.1 keeps the RTL and builds it for area. Synthesis no longer keeps
registers that equal another register or a constant (378 of them, mostly the
repeated pin registers of memories that share a bus), and it builds at its
highest effort with area as the goal (``runs/area.rst``).

Changes to the RTL after the freeze need a reason from a report, a review or a
failing test, and are listed with that reason in the release notes.

Release 1.4 reopens the RTL for a functional change that the block's users
request: ``STATUS[6]`` phase_alarm, set by every phase step over
``PHASE_LIMIT``, and the metal revision in ``CONFIG[7:4]`` ("Spikenard-CFR
interface", Registers). The base layers of release 1.3 are taped out, so the
change is made in metal alone (Metal-only releases, below).

Metal-only releases
-------------------

A release after 1.3 keeps the base layers of the release 1.3 layout and
changes only metal and via masks, by reconnecting spare cells. The 1.3 layout
is therefore the base of every later release, and it must stay buildable once
the RTL in the tree has moved on. We build it from the tree of the commit that
released it, ``f7625c7``: ``make base`` unpacks that commit with
``git archive`` into ``build/base/`` and runs its own flow there, so no later
edit of the RTL, the constraints or the flow scripts can reach the base. Its
final DEF must match the SHA-256 recorded at release 1.3
(``flow/eco/release_1.3.sha256``), and the build stops if it does not. This
needs the clone's history. Committing a netlist was the other choice, but the
repository keeps no netlists, and a netlist alone would not fix the flow that
lays it out. Release 1.3 also stays buildable on its own from ``f7625c7``.

A change list for a release is derived, not guessed:

#. The new RTL is synthesized with the release flow's settings.
#. The release 1.3 layout is compared with that netlist by the sign-off
   equivalence check (``signoff/cfr_base.toml``). The registers whose next
   states differ, and the registers without a partner, are the change.
#. The new netlist's logic for each of them is mapped by hand onto nets of
   the 1.3 layout that carry the same signals, found by tracing the old
   cones and, for decodes, by the truth table of each candidate net over the
   address bits, and onto free spares within their reach of 420 um (Spare
   cells, above).
#. A new register takes the RTL's register name, so that it pairs by name in
   both equivalence checks, and only the name of the spare changes. Its clock
   comes from a leaf net whose gate is open whenever the register can change,
   with room under the fan-out limit and a driver that keeps the clock slew
   under the limit with the extra wire. Its reset comes from the same reset
   tree as the registers beside it, and it joins the nearest scan chain.
#. The stage routes the touched nets on Metal2 and Metal3 only, below the
   clock trunk, whose double spacing the router can't see while the trunk is
   held as special wiring.

The sign-off of such a release compares its layout with the base in the
``[frozen]`` section of ``signoff/cfr.toml`` (base layers, pins and outline
kept), its netlist with the new synthesis (equiv) and the new RTL (rtl).

Release 2.0's layout is kept the same way. ``make signoff-cfr2l`` checks its
final DEF and GDS against the SHA-256 recorded at the release
(``flow/eco/release_2.0.sha256``) and fails if either differs; the GDS is
written with fixed dates, so commit ``aac262b`` rebuilds both byte for byte.
Since hand-off 1.4.1, ``make signoff-cfr`` checks release 1.4's ECO DEF and
GDS in the same way (``flow/eco/release_1.4.sha256``). The ECO's GDS is now
written with fixed dates too, and the hash file records that stream, which
differs from the one that release 1.4 shipped only in its date records.
A later change to ``cfr2l``'s layout does not edit those hashes. If it is made
in metal, it builds release 2.0 from the tree of ``aac262b`` as its base, as
release 1.4 does with 1.3, checks the base against the same hashes, and
records hashes of its own for the new layout. If it is a new layout, it is a
new release with its own hash file, and the 2.0 check moves to a target that
builds ``aac262b`` from its own tree.

Releases 1.5, 2.1 and 3.1 are such new layouts. The register port's fix adds
a synchronizer and counter bits in the port and the core's register file.
Made in metal it would need a change list of its own on each of three
layouts, so each product is laid out again from the tree. Each keeps the die of its release, which the floorplan script
takes from ``flow/config.mk`` (``CFR_FROZEN_DIE``) in place of deriving it, so
the utilization moves and the outline does not. ``cfr1k`` also keeps its
ports, placed from the list of release 3.0 (``flow/pins/cfr1k.tcl``, written
by ``make release-pins`` from the layout of ``a824104``). ``make signoff``
now builds every level from the tree and checks each against its new hash
file. Releases 1.6, 2.2 and 3.2 are new layouts of the same netlists, with
the routed clock tree evened out and the supply keep-out (Two-lane
derivative, Clock tree and Routing); their dies and ports are those of 1.5,
2.1 and 3.1. The metal-only flow of release 1.4 and the builds of releases 1.3, 1.4
and 2.0 from their commits run at commit ``9205684``.

Two-lane derivative
-------------------

``cfr2l`` is the same RTL built with two clipper lanes (``CLIP_LANES`` = 2).
It is a level of its own, laid out from scratch on its own outline, and it
will be released as 2.0. Release 1.4 stays the one-lane product ``cfr``, and
the same ``make signoff`` still builds and signs it off.

Product constants. The lane count, ``ITER_MAX`` and the function revision
differ between the products, so they sit in a package file per product,
``rtl/product/cfr.sv`` and ``rtl/product/cfr2l.sv``. Each level's design file
(``design.json`` for ``cfr``, ``designs/cfr2l.json`` for ``cfr2l``) lists its
own package file. Both products use every other RTL file as it is, and no
build edits any of them. Every stage writes to a folder of its level:

.. list-table::
   :header-rows: 1

   * - stage
     - output
   * - synthesis
     - ``build/synth/LEVEL``
   * - layout
     - ``build/flow/results/ihp-sg13g2/LEVEL/...``
   * - sign-off
     - ``build/signoff/LEVEL``
   * - views
     - ``build/views/LEVEL``
   * - layout picture
     - ``runs/img/LEVEL_routed.png``

Common RTL. Release 1.4's own sign-off compares its ECO layout with the
one-lane RTL of the tree, resynthesized, so a change to the common RTL that
alters the one-lane function fails it. Every change to the common RTL
therefore runs that sign-off. Once 2.0 is released, its layout is rebuilt
from its release commit and checked against a recorded SHA-256, as the 1.3
base is (Metal-only releases, above). Later 2.x changes are made in metal
alone on that layout.

Clip pass. Lane ``l`` takes the positions ``p`` with ``p mod 2 = l``, so in
each cycle the two lanes read positions ``2k`` and ``2k+1`` and write them
back one lane latency later. The two positions differ only in ``p[0]``, which
moves the bank by 2 (Bank mapping, under Transforms). The pair therefore never
meets on one bank's port, neither when it is read at port A nor when it is
written at port B. For example, positions 6 and 7 lie in banks 3 and 1. The
clip pass uses two of the four legs of the read and write crossbars that a
butterfly already uses, so it needs no new bank bandwidth and no wider
crossbar. Both lanes have the same latency, which keeps the write pair in
step. The polar pass keeps lane 0.

Iteration count. An iteration is two transforms (6,252 cycles), the clip pass
and 49 cycles of lane latency and control. Two lanes halve the clip pass.
``ITER_MAX`` follows from the rule in Schedule and throughput, which reduces
to ``floor(685,567 / T)``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfr``, one lane
     - ``cfr2l``, two lanes
   * - iteration
     - 6,252 + 2,048 + 49
     - 6,252 + 1,024 + 49
   * - ``T`` (``ITER_CYCLES``)
     - 8,349, release 1.4 sign-off (run 10)
     - 7,325, the locked testbench on ``cfr2l``
   * - limit on ``T``
     - 9,000
     - 8,000
   * - ``floor(685,567 / T)``
     - 82
     - 93
   * - ``ITER_MAX``
     - 81
     - 93

The rule gives 82 for one lane, but ``cfr`` keeps 81, because the value is
frozen with release 1.4, whose layout is taped out. Both products must run at
least 64 iterations a symbol.

Size. Release 1.3 synthesizes to 33,805 logic cells with one lane (release
1.4's RTL to 33,623, run 10), and a lane
measured 8,999 cells at release 1.1, so we expect the derivative near 43,000.
It synthesizes to 42,371 (``runs/synthesis.rst``, Two-lane derivative) logic cells. Sign-off caps synthesis at
70,000, twice the requirements' estimate of 28,500 + 6,500.

Outline. The rule is the one-lane block's (Floorplan and RTL freeze, above).
The outline is 1.3:1 with the long side east-west, at 52% over the core less
the 200 x 200 um keep-out in the northeast corner. Standard cells, the tie
cells that stay, the scan twins, the spares and the macros are counted, and
``flow/outline.tcl`` derives it from the netlist. We expected the second
lane to add about 330,000 um2 of core, for a die near 2,290 x 1,760 um. The
two-lane netlist has 712,379 um2 of standard cells, 1,015 shared ties and
7,154 scan twins, and with spares and macros it totals 2,063,307 um2, so the
rule gives a core of 2284.32 x 1750.14 um (463 rows) at 52.08%
(``runs/cfr2l.rst``, Outline and lane regions).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - ``cfr2l``
   * - die
     - 2201.28 x 1693.44 um
     - 2304.48 x 1772.82 um
   * - die area
     - 3,727,736 um2
     - 4,085,428 um2

Placement. The macro ring keeps its order and its orientations, and the rows
and pairs move out with the outline. The two lanes sit side by side between
the centre and the polar pair, with each lane's registers held in one region.
Every ``cfr_clip_lane`` has its own ``cfr_clock_gate``, so each lane's gate
then drives a compact group of leaves. The register port's strip stays along
the south edge, and the pins stay on their sides.

A region holds the lane's registers and every cell in their fan-in that no
other register or macro reaches, since synthesis names a lane's registers but
not its combinational cells. It is filled to 60%, spans the band between the
pin bands of the macro rows, and lane 0's ends half a channel (80 um) west of
the polar pair, where the modulator channel's wires and the polar stores'
pins meet. The placer keeps every other cell out of a region, tree and repair
buffers included, so the regions are released once global placement has
placed the lanes' logic. With the lanes' registers alone in the regions, or
with the regions kept to the end, routing overflowed or the lanes' clock and
data wires ran around them (``runs/cfr2l.rst``).

Clock tree. The tree must hold release 1.3's spread of register arrivals at
the slow corner, as the project's clock spread check measures it: at most 0.28 ns over the
core registers and at most 0.15 ns within each lane. The trunk rule, the
clock slew limit of 0.4 ns and the SRAM clock lead (Clocks, above) apply as on
the one-lane block. The tree builder leaves the lanes' gated branches later
than the ungated registers, so on ``cfr2l`` the standing tree is evened out
before timing repair, toward 0.15 ns with register clock pins held to 0.2 ns
at the slow corner. The project's clock spread check measures the spread
from late arrivals at the slow corner, which reads about 0.02 ns above
sign-off's skew figure (the mean of early and late arrivals). After the evening, any branch of the tree whose
registers arrive more than 0.09 ns ahead of the register median gets one
buffer in front of it, at the topmost cell that serves that branch alone. The
tree builder balances each clock gate that synthesis adds, and each leaf of
free registers, as if it were one register, and left a dozen such branches
about 0.15 ns early.

These steps judge the tree on placement estimates, and the routed wires move
its branches by up to 0.08 ns against each other. So once the design is
routed, the flow judges the tree as the clock spread check judges the final
layout, on sign-off's parasitics (OpenRCX with the kit's rules, the slow
corner's wire capacitance at 1.12 times), and evens it out in up to three
rounds, each placed and routed as an edit: a branch below a window of 0.255
ns over the core registers, or of 0.135 ns within a lane, gets a buffer ahead
of it, and a branch above the window loses a padding buffer above it where it
has one. The 0.025 and 0.015 ns under the bounds are for the steps after it
(fill, the trunk ECO).

Routing. Wires between the modulator channel and the logic below the polar
pair pass either its west end, through the 15 um column between the macro and
the rows, or its east side, through the die's 10 um margin. Both are tight,
and the layers that bind there are Metal4 and Metal5, which are a fifth used
over the block, so global routing holds back 0.05 of their capacity on every
product. On ``cfr`` and ``cfr2l`` the pair stands one gcell (7.2 um) in from
the core's east edge, because 28 wires met 24 tracks in the margin on
``cfr``, and during global placement the 34 modulator output registers keep
to a box by their pins, so that the logic behind them follows into the
channel. On both the register port's corner is released after global
placement, so that cells crowded at its west side can move into its free
rows. Slew is repaired 10% under the limit up to global routing, 20% under it
on the global routes and once more on the extracted routes after detailed
routing, because sign-off extracts the slow corner at 1.12 times the nominal
wire values. The router keeps the clock trunk's double spacing from a supply
shape beside it but only the layer's spacing at a corner, so each fill patch
and via pad of the supply grid on Metal4 and Metal5 gets an obstruction that
reaches one spacing beyond it. Global routing routes
every net again from the start once repair and tie sharing are done, with
rounds against congestion alone, and gives two free sites on each side to any
cell at a gcell still over capacity, or to the cells around it where it holds
none (a macro's halo). From the third round the cells around such a gcell get
four sites. Detailed routing starts only with no gcell edge over the derated
capacity; the flow stops otherwise.

Scan. The eight ``core_clk`` chains are balanced within one flop, at about
930 flops each with two lanes (884 or 885 on the layout, 7,074 flops in all). The ``reg_clk``
chain holds that domain alone, under 90 flops. Nine chains balanced within one
flop cannot hold, because no chain crosses a domain and the ``reg_clk`` domain
is that small.

Spares. The rule of Spare cells (above) is derived again for the new outline.
The groups stand on a grid such that the four around any point of the band
lie within the 420 um reach, and they take about 1.85% of the cell area. On
``cfr2l`` five columns would leave 444 um from a point of the band to the
four groups around it, so the grid has six columns (381 um apart) and three
rows (431 um apart), 406 um, and the strip's group makes 19. That is 684
cells and 15,996 um2, 2.2% of the standard-cell area, a little above the
one-lane share because the columns come in whole numbers.

Single polar macro derivative
-----------------------------

``cfr1k`` is release 1.4's one-lane function with its polar store in one
1024 x 64 single-port macro (``u_polar``, ``rtl/cfr_polar_wide.sv``) in place
of the 512 x 64 pair. ``POLAR_MACROS`` in ``rtl/product/cfr1k.sv`` selects it,
and the level runs ``cfr``'s vectors unchanged.

Port sharing. The pass cannot hold a sample once it is in the lane, so a
pass write always takes the port. A pending read holds ``reader_wait``, which
stops the engine from starting new pass samples, and issues once none is in
flight (``polar_in_flight``) and no stream starts or stops in that cycle. The
macro's read is captured at the end of the second cycle after it samples the
address, and the next pass write comes at least a lane latency after the read,
so the cycle after a read is always idle. The interface lists what moves at
the ports (Products, Single polar macro).

Largest iteration count. The rule of Schedule and throughput holds with the
pass's waits added. While a stream runs beside the pass, each read stops the
pass for up to 25 cycles, the read's own cycle included, and at most seven
reads fall in the 2,136 cycles before sample 1936, so

``ITER_MAX = floor((691,200 - 520 - 3,126 - 1,937 - 175 - 50) / T)``

which gives 82 at ``T`` = 8,349. ``cfr1k`` keeps 81, the value that software
sees on ``cfr``. We measured the case directly with the ``late`` run's
saturated symbol, which starts at a strobe behind a stream and runs 81
iterations, so its polar pass runs beside the last reads of that stream:

.. list-table::
   :header-rows: 1

   * - figure, cycles
     - ``cfr``
     - ``cfr1k``
   * - ``T`` (``ITER_CYCLES``, workload run)
     - 8,349
     - 8,349
   * - strobe to the start of the polar pass
     - 679,923
     - 679,923
   * - pass start to the write of sample 1936
     - 2,039
     - 2,136
   * - of which reads and waits (34 reads over the whole pass)
     - 78
     - 175
   * - strobe to ready
     - 681,962
     - 682,059
   * - left before the next strobe (691,200 cycles on)
     - 9,238
     - 9,141

With no stream beside it the pass reaches sample 1936 after 1,961 cycles on
both products. The figures come from ``make ready-edges`` and
``make polar-writes LEVEL=cfr1k`` on commit 0cc8e13, whose polar pass
monitor prints them for every pass.

Read timing. At the slow corner, with 0.1 to 0.2 ns of clock slew and 5 to
10 fF, the 1024x64's clock to ``A_DOUT`` is 7.33 to 7.36 ns (the 512x64's is
6.47 to 6.50 ns), and the aging derate of 1.113 makes it 8.16 to 8.20 ns. With
the capture flop's setup and 0.25 ns of uncertainty a one-cycle read would
rest on the SRAM clock lead alone, so the read takes two cycles. The pin
registers present the address in cycle 0 and the macro samples it at the end
of cycle 0. ``A_MEN`` stays low in cycle 1, and ``u_polar.rdata`` takes
``A_DOUT`` at the end of cycle 2. The constraints give the paths from the
macro's ``A_CLK`` through ``A_DOUT`` to those registers a setup multicycle of
2 with hold at the launch edge, only where the 1024x64 exists. The assertions
in ``rtl/cfr_polar_wide.sv`` prove the exception: every capture comes exactly
two cycles after a read, and the macro is idle in the cycle after it.
Synthesis reads the arc as disabled instead, because with the exception it
left 109 of the wrapper's registers ungated. The write and address inputs keep
one cycle, with the same setup times as the 512x64's.

Product files. One shared ``cfr_top`` names three polar stores: ``u_polar0``
and ``u_polar1`` (``cfr_polar_mem``, 512x64) and ``u_polar``
(``cfr_polar_wide``, 1024x64). Each level's design file lists the real module
for the stores it has and a stand-in without cells for the others
(``rtl/absent``). Every instance thus stands outside any generate block and
keeps its name, which the floorplan's macro queries and release 1.4's
register pairing need. ``POLAR_MACROS`` in the product package file selects
the reader's port rules.

Size and outline. ``cfr1k`` synthesizes to 33,575 logic cells (release 1.4's
RTL gave 33,623), and its nine macros take 1,185,426 um2, 36,260 um2 less than
ten. The rule of RTL freeze (above) gives the outline:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfr1k``
   * - standard cells of the netlist
     - 549,865 um2
   * - tie cells counted
     - 775 shared, 5,625 um2
   * - scan twins
     - 5,364 flops, 77,860 um2
   * - spare cells and their ties
     - 15,183 um2
   * - macros
     - 1,185,426 um2
   * - core
     - 2156.64 x 1651.86 um
   * - die
     - 2176.80 x 1674.54 um, 3,645,139 um2
   * - utilization over the core less the keep-out
     - 52.00%

The die is 82,597 um2 smaller than release 1.4's and under the 3,700,000 um2
goal of the limits.

Floorplan. The bank rows and the west pair keep their order and orientation
and move in with the outline. ``u_polar`` stands flush with the east edge,
mirrored (MX) with its pins facing north, and its pin edge lies at the south
side of the 160 um band where the pair's channel was. That band, north of
the macro, holds the capture registers, the output stage and the modulator
pins on the east edge, and no blockage covers it. The room of the second
macro becomes logic area, and the clipper stays between the centre and the
polar macro.
