Power
=====

Release 1.1 drew 66.0 mW on the workload in sign-off's power check. Release
1.2 recovers power with the same function. This record takes the power of
both releases apart, says what each part follows, and gives the changes, the
attempts and their figures.

Sign-off's power check runs the bench's workload (``+test=workload``) on the
final netlist, reads the activity of every pin from that run, and prices it
with the extracted parasitics at the typical corner in the functional mode,
over the whole run; it writes the power of each instance.
``make power-report`` takes that table apart with
``scripts/power_report.py``: by kind, by unit (the first part of a register's
or SRAM's name; logic cells of the flat netlist carry no unit), by clock gate
with the register bits behind it and the duty of its enable pin, and each SRAM
with the duty of its enable pins. The tables below are that script's output,
shortened; the release 1.1 figures are from run 7 (commit ``a9fef28``,
``runs/signoff.rst``), the release 1.2 figures from run 8.

What the workload covers
------------------------

The workload runs 1,433,609 ``core_clk`` cycles (12.04 ms). The first
strobe comes at cycle 15,207, and the run ends 36,002 cycles after the third.
So it holds:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - share
   * - reset, table load through the register port, configuration, framing
       of symbols A and B
     - 15,207
     - 1.1%
   * - first symbol period: nothing streamed, symbol A's 64 iterations
     - 691,200
     - 48.2%
   * - second symbol period: A streamed whole, symbol B's 64 iterations
     - 691,200
     - 48.2%
   * - the first 112 samples of B streamed, registers read
     - 36,002
     - 2.5%

The 128 iterations take 1,068,672 cycles, 74.5% of the run, against 534,336
of a symbol's 691,200 cycles (77.3%) in steady state, and the FFT data path's
clock gate is open in 85.8% of the run. So the figure is the power of about
two whole symbol periods, streaming included, and close to the average of a
symbol in steady state; the busy loop alone draws more.

Release 1.1 taken apart
-----------------------

Run 7, written by ``scripts/power_report.py``:

Total 65.985 mW, of which leakage 0.012 mW (163118 instances).

==================================  ======  ======  ==========
kind                                cells   mW      leakage mW
==================================  ======  ======  ==========
flip-flops, RTL gates               3647    11.935  0.003
logic, ties, hold and scan buffers  156809  9.335   0.005
flip-flops, free clock              1697    8.649   0.001
SRAM u_bank2                        1       5.546   0.000
SRAM u_bank3                        1       5.544   0.000
SRAM u_bank1                        1       5.542   0.000
SRAM u_bank0                        1       5.542   0.000
clock tree above the gates          379     3.749   0.000
clock tree behind RTL gates         572     2.785   0.000
SRAM u_twiddle0                     1       2.237   0.000
SRAM u_twiddle2                     1       2.237   0.000
SRAM u_twiddle1                     1       1.872   0.000
SRAM u_polar1                       1       0.410   0.000
SRAM u_polar0                       1       0.409   0.000
SRAM u_tone                         1       0.178   0.000
clock gates, RTL                    4       0.014   0.000
==================================  ======  ======  ==========

Flip-flops and SRAMs by unit (mW, with the count):

============  ===========  ============  ===============  =========
unit          free clock   RTL gates     synthesis gates  SRAM
============  ===========  ============  ===============  =========
u_engine      0.379 (80)   8.302 (1360)  -                -
u_bank2       0.563 (85)   -             -                5.546 (1)
u_bank1       0.548 (85)   -             -                5.542 (1)
u_bank0       0.546 (85)   -             -                5.542 (1)
u_bank3       0.538 (85)   -             -                5.544 (1)
u_reg_file    3.337 (664)  -             -                -
u_clipper     -            3.322 (2078)  -                -
u_twiddle0    0.384 (74)   -             -                2.237 (1)
u_twiddle2    0.224 (42)   -             -                2.237 (1)
u_twiddle1    0.220 (43)   -             -                1.872 (1)
u_polar0      0.487 (108)  -             -                0.409 (1)
u_polar1      0.348 (78)   -             -                0.410 (1)
u_tone        0.371 (76)   -             -                0.178 (1)
u_sequencer   0.410 (86)   -             -                -
u_output      -            0.310 (125)   -                -
u_reg_port    0.180 (83)   -             -                -
u_loader      0.091 (19)   0.001 (84)    -                -
u_core_reset  0.013 (2)    -             -                -
u_req_sync    0.011 (2)    -             -                -
============  ===========  ============  ===============  =========

Clock gates: register bits behind each, enable duty, and the power of the bits and of the tree behind it (mW). Synthesis gates are summed by unit.

======================================  =====  ====  =====  ========  ================
gate                                    gates  bits  duty   flops mW  gate and tree mW
======================================  =====  ====  =====  ========  ================
u_output.u_clock_gate                   1      125   0.507  0.310     0.143
u_engine.u_clock_gate                   1      1360  0.858  8.302     1.981
u_clipper.lanes[0].u_lane.u_clock_gate  1      2078  0.195  3.322     0.673
u_loader.u_clock_gate                   1      84    0.000  0.001     0.002
======================================  =====  ====  =====  ========  ================

SRAMs: duty of MEN and of WEN by port (the share of the workload in which each is high), the power that the clock-edge energies of the Liberty view give at those duties (where WEN moves, the share of accesses that write is taken as its duty), and the power of the check.

==========  ============================  =========  ========
SRAM        MEN/WEN duty                  access mW  check mW
==========  ============================  =========  ========
u_bank0     A 0.599/0.000, B 0.558/1.000  5.383      5.542
u_bank1     A 0.599/0.000, B 0.558/1.000  5.383      5.542
u_bank2     A 0.599/0.000, B 0.558/1.000  5.382      5.546
u_bank3     A 0.599/0.000, B 0.559/1.000  5.385      5.544
u_polar0    A 0.002/0.001                 0.018      0.409
u_polar1    A 0.002/0.001                 0.019      0.410
u_tone      A 0.024/0.953                 0.118      0.178
u_twiddle0  A 0.553/0.116                 2.420      2.237
u_twiddle1  A 0.461/0.116                 2.017      1.872
u_twiddle2  A 0.553/0.116                 2.420      2.237
==========  ============================  =========  ========


What the parts follow
---------------------

* The registers on the free clock. 1,697 flip-flops took the clock on every
  cycle and drew 8.65 mW. The register file's 664 (3.34 mW, 5.0 uW each) hold
  tables and settings that the workload writes only while it loads them: the
  gates that release 1.2 puts on the same registers are open in none of the
  run's cycles (duty 0.000). The pin and read registers of the SRAMs (85 at
  each bank, 186 at the polar store, 159 at the twiddle copies, 76 at the
  tone store, 4.23 mW together) loaded on every cycle, whether or not the
  macro was enabled; the polar store is enabled in 0.2% of the cycles.
* The SRAMs follow their accesses. The clock-edge energies of the Liberty
  views (36.0 pJ a read and 42.3 pJ a write of a 512 x 32 macro at the
  typical corner), at the measured enable duties, explain the banks' and the
  twiddle copies' power to within 9%, and a macro with its enable low draws at
  most 0.54 pJ a clock in these wrappers. No macro is enabled on cycles that carry no access: the
  enable pins are registered requests. The polar store's macros, enabled in
  0.2% of the cycles, drew 0.41 mW each, of which the accesses explain
  0.02 mW: the rest is their address, data and mask pins, which moved on
  every cycle with the pin registers.
* The twiddle copies read on every transform issue (enable duty 0.55 for two
  copies, 0.46 for the one that radix-2 stages pass by). The inverse
  transform's early stages keep one entry for up to 128 issues in a row, so
  many of those reads fetch the word that the read register already holds.
* The clock tree: 6.53 mW, of which 3.75 mW above the RTL's four gates and
  2.79 mW behind them. The FFT data path's 1,360 registers (8.30 mW) and the
  clipper lane's 2,078 (3.32 mW) are already behind the RTL's gates.
* Leakage is 0.012 mW at the typical corner.

Changes for release 1.2
-----------------------

Each change keeps the outputs bit for bit: the bench passes with the same
8,349 cycles an iteration, and sign-off's register, equivalence and
gate-level checks pass on the new netlists.

* Clock gating in synthesis, with the settings that ``doc/plan.rst`` derives
  (section Clock gating): at least 2 and at most 6 register bits behind a
  gate, and no second gate behind one of the RTL's: 202 gates for 1,088 bits.
  Their test enable is tied to ``scan_en`` in layout. No gate's enable takes
  a hold buffer in the release layout (207 gates, none behind a hold cell).
* The synthesis constraints read the reset pins' 8 ns bound as an input delay
  (``sdc_stage``): with the exception, synthesis gated 39 bits and kept 638
  off the gates (``runs/synthesis.rst``).
* The SRAMs' pin registers load only with a request, and their write data and
  mask only with a write (RTL), so synthesis gates them and the macros' pins
  stand still between accesses.
* The FFT address generator leaves out a twiddle read whose entry the same
  multiplier read last within the transform (RTL): the memory's read
  register still holds the word, and the register port, which could change
  it, is shut out while a transform runs.
* The tone class table, 256 entries of two bits written one at a time, got a
  gate of its own in the RTL, open only while the table is written, in place
  of 256 gates of two bits from synthesis (0.50 mW of gates in attempt 3).
* The root of the clock tree is the largest buffer, which took the latency
  back to that of release 1.1 (``runs/routing.rst``).

Attempts
--------

Each attempt ran ``make signoff`` on the whole design; the first five in the
working build, the last from a fresh clone (run 8, ``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - power
     - what the run showed
   * - 1
     - clock gating in synthesis (2 to 6 bits), SRAM pin registers that load
       only with a request
     - 60.52 mW
     - 488 gates, 256 of them two-bit gates on the class table; 78 gates got a
       buffer behind them, which made clock nets that reach both registers and
       a gate with a tree, and the trunk check failed on them; the smaller die
       of that netlist moved the power straps (IR check)
   * - 2
     - tone and twiddle stores leave out a read of the address that the last
       read took, in the memory wrapper
     - 57.86 mW
     - the mutant check caught 25 of 30 (the bar is 26): a mutant that
       drops a write to the address last read survived, since the locked
       bench never writes an entry it has just read, so the bench could not
       show the wrapper's write case right; a mutant on unchanged code also
       entered the draw
   * - 3
     - the same reads left out in the FFT address generator instead, where
       only the transform's own addresses decide and no write comes during a
       transform (commit ``74b106e``)
     - 57.30 mW
     - every check passed; clock latency 2.206 ns and skew 0.465 ns, with
       495 gates in the tree, the class table's 256 among them
   * - 4
     - a gate of its own for the class table in the RTL
     - 55.83 mW
     - the clock slew check failed: 0.410 ns at the first level of the tree,
       which the tree builder's small root drove across half the die
   * - 5
     - the root of each tree the largest buffer; more ECO rounds
     - 55.75 mW
     - every check passed; latency 1.702 ns, but port-register skew 0.310 ns
       at the output stage, whose branch the tree balanced behind nested
       gates
   * - 6
     - no second gate behind the RTL's gates (commit ``1c8ca49``, run 8)
     - 55.59 mW
     - every check passed; latency 1.605 ns, skew 0.443 ns, port-register
       skew 0.096 ns


Release 1.2 taken apart
-----------------------

Run 8, written by ``scripts/power_report.py``:

Total 55.589 mW, of which leakage 0.012 mW (161413 instances).

==================================  ======  ======  ==========
kind                                cells   mW      leakage mW
==================================  ======  ======  ==========
flip-flops, RTL gates               4185    12.041  0.003
logic, ties, hold and scan buffers  154774  9.030   0.005
SRAM u_bank3                        1       5.514   0.000
SRAM u_bank1                        1       5.511   0.000
SRAM u_bank0                        1       5.511   0.000
SRAM u_bank2                        1       5.511   0.000
clock tree behind RTL gates         709     2.800   0.000
clock tree above the gates          133     2.359   0.000
flip-flops, synthesis gates         1088    1.999   0.001
SRAM u_twiddle2                     1       1.237   0.000
SRAM u_twiddle0                     1       1.236   0.000
SRAM u_twiddle1                     1       0.948   0.000
flip-flops, free clock              204     0.758   0.000
clock gates, synthesis              202     0.582   0.000
clock tree behind synthesis gates   103     0.212   0.000
SRAM u_tone                         1       0.139   0.000
SRAM u_polar0                       1       0.095   0.000
SRAM u_polar1                       1       0.090   0.000
clock gates, RTL                    5       0.016   0.000
==================================  ======  ======  ==========

Flip-flops and SRAMs by unit (mW, with the count):

============  ==========  ============  ===============  =========
unit          free clock  RTL gates     synthesis gates  SRAM
============  ==========  ============  ===============  =========
u_engine      0.180 (39)  8.407 (1386)  0.060 (45)       -
u_bank0       0.014 (3)   -             0.388 (82)       5.511 (1)
u_bank3       0.015 (3)   -             0.379 (82)       5.514 (1)
u_bank1       0.014 (3)   -             0.382 (82)       5.511 (1)
u_bank2       0.014 (3)   -             0.374 (82)       5.511 (1)
u_clipper     -           3.324 (2078)  -                -
u_twiddle2    0.010 (2)   -             0.114 (74)       1.237 (1)
u_twiddle0    0.010 (2)   -             0.104 (74)       1.236 (1)
u_twiddle1    0.010 (2)   -             0.077 (74)       0.948 (1)
u_output      -           0.305 (125)   -                -
u_sequencer   0.135 (29)  -             0.069 (57)       -
u_reg_port    0.180 (83)  -             -                -
u_tone        0.010 (2)   -             0.010 (74)       0.139 (1)
u_polar0      0.011 (2)   -             0.021 (108)      0.095 (1)
u_polar1      0.010 (2)   -             0.020 (108)      0.090 (1)
u_reg_file    0.071 (14)  0.004 (512)   0.001 (138)      -
u_loader      0.049 (11)  0.001 (84)    0.000 (8)        -
u_core_reset  0.013 (2)   -             -                -
u_req_sync    0.011 (2)   -             -                -
============  ==========  ============  ===============  =========

Clock gates: register bits behind each, enable duty, and the power of the bits and of the tree behind it (mW). Synthesis gates are summed by unit.

======================================  =====  ====  =====  ========  ================
gate                                    gates  bits  duty   flops mW  gate and tree mW
======================================  =====  ====  =====  ========  ================
u_reg_file.u_class_gate                 1      512   0.000  0.004     0.002
u_output.u_clock_gate                   1      125   0.507  0.305     0.132
u_engine.u_clock_gate                   1      1386  0.858  8.407     2.019
u_clipper.lanes[0].u_lane.u_clock_gate  1      2078  0.195  3.324     0.660
u_loader.u_clock_gate                   1      84    0.000  0.001     0.002
u_bank0 (synthesis)                     15     82    0.579  0.388     0.110
u_bank1 (synthesis)                     15     82    0.579  0.382     0.108
u_bank2 (synthesis)                     15     82    0.579  0.374     0.113
u_bank3 (synthesis)                     15     82    0.579  0.379     0.115
u_engine (synthesis)                    8      45    0.233  0.060     0.026
u_loader (synthesis)                    2      8     0.000  0.000     0.004
u_polar0 (synthesis)                    19     108   0.001  0.021     0.034
u_polar1 (synthesis)                    19     108   0.001  0.020     0.034
u_reg_file (synthesis)                  26     138   0.000  0.001     0.047
u_sequencer (synthesis)                 12     57    0.209  0.069     0.034
u_tone (synthesis)                      14     74    0.013  0.010     0.026
u_twiddle0 (synthesis)                  14     74    0.161  0.104     0.044
u_twiddle1 (synthesis)                  14     74    0.121  0.077     0.058
u_twiddle2 (synthesis)                  14     74    0.161  0.114     0.042
======================================  =====  ====  =====  ========  ================

SRAMs: duty of MEN and of WEN by port (the share of the workload in which each is high), the power that the clock-edge energies of the Liberty view give at those duties (where WEN moves, the share of accesses that write is taken as its duty), and the power of the check.

==========  ============================  =========  ========
SRAM        MEN/WEN duty                  access mW  check mW
==========  ============================  =========  ========
u_bank0     A 0.599/0.000, B 0.558/1.000  5.383      5.511
u_bank1     A 0.599/0.000, B 0.558/1.000  5.383      5.511
u_bank2     A 0.599/0.000, B 0.558/1.000  5.382      5.511
u_bank3     A 0.599/0.000, B 0.559/1.000  5.385      5.514
u_polar0    A 0.002/0.263                 0.018      0.095
u_polar1    A 0.002/0.204                 0.019      0.090
u_tone      A 0.024/0.000                 0.101      0.139
u_twiddle0  A 0.283/0.011                 1.216      1.236
u_twiddle1  A 0.214/0.011                 0.920      0.948
u_twiddle2  A 0.283/0.011                 1.216      1.237
==========  ============================  =========  ========


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, run 7
     - release 1.2, run 8
   * - workload power (typical corner)
     - 65.98 mW
     - 55.59 mW (-15.8%)
   * - SRAMs
     - 29.52 mW
     - 25.79 mW
   * - registers (sign-off's sequential group)
     - 20.58 mW
     - 14.80 mW
   * - clock network
     - 6.55 mW
     - 5.97 mW
   * - logic
     - 9.33 mW
     - 9.03 mW
   * - leakage
     - 0.012 mW
     - 0.012 mW
   * - registers on the free clock
     - 1,697, 8.65 mW
     - 204, 0.76 mW
   * - clock gates, RTL and synthesis
     - 4 and 0
     - 5 and 202
   * - twiddle copies' enable duty
     - 0.553, 0.461, 0.553
     - 0.283, 0.214, 0.283
   * - placed standard cells
     - 42,521
     - 41,851
   * - standard-cell area at the end
     - 703,198 um2
     - 712,188 um2
   * - die
     - 3,694,909 um2
     - 3,694,909 um2
   * - setup, slow; hold, fast (functional)
     - +0.436 ns, +0.072 ns
     - +0.342 ns, +0.063 ns
   * - clock latency, skew, port-register skew (slow)
     - 1.679, 0.329, 0.184 ns
     - 1.605, 0.443, 0.096 ns
   * - IR drop
     - 0.093%
     - 0.111%

Sign-off's sequential group is the script's registers of all three kinds,
and its clock group the clock tree and the gates (2.359 + 2.800 + 0.212 +
0.598 mW in run 8).

