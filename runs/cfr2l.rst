Two-lane derivative runs
========================

``cfr2l`` is the RTL of the tree with the two-lane product package, laid out
from scratch by the same flow as the one-lane block with the level's own
settings (``LEVEL=cfr2l``). Every figure here names its run. The experiments
ran in variants of their own (``build/flow/results/ihp-sg13g2/cfr2l/VARIANT``)
from the same netlist, through placement, the clock tree and global routing.

Bench
-----

The locked testbench ran on ``cfr2l`` with ``signoff run signoff/cfr2l.toml
--only lock,design,bench`` on commit ``27f5798``. It printed
``clip_lanes 2``, 7,325 cycles an iteration and 64 iterations, and nine of its
ten runs passed. The late run fails::

    fail run/test=late: BENCH FAIL at 6016961.2 ns, cycle 716475: symbol #1 (saturate 0)
      stream position 0 (sample 1936): env 042b phase 1e34, expected env 0439 phase 1ec8

That run streams the vector case ``saturate``, whose ``ITERATIONS`` of 255
saturates at ``ITER_MAX``. The case's expected samples were made with 81
iterations, the one-lane value, and ``cfr2l`` runs 93, the value that its own
measured period gives (Spikenard-CFR plan, Two-lane derivative). The model
gives 1,943 of the symbol's 2,048 body samples different between 81 and 93
iterations. The vectors and the bench are locked, so the run stays a listed
miss (``signoff/pending``). The sign-off command measures coverage and mutants
only when every run passes, so ``signoff/cfr2l_coverage.toml`` measures them
on the nine runs that pass: lines 98.80% (984 of 996), branches 98.29% (402 of
409), mutants 26 of 30 over all modules and 16 of 20 in control. The eight
survivors are written up in ``tb/README.rst``, Two-lane draw. The clipper's
unit bench passes at two lanes (``tests/unit/clipper/files_2l.f``).

Outline and lane regions
------------------------

The outline script printed, for the two-lane netlist::

    standard cells              712378.8 um2
    shared ties ( 1015)             7366.5 um2
    scan twins ( 7154 flops)     103841.7 um2
    spare cells                  15995.8 um2
    their tie cells               2039.4 um2
    macros                     1221684.9 um2
    total                      2063307.1 um2
    core 2284.32 x 1750.14 um (463 rows), die 2304.48 x 1772.82 um, ratio 1.300
    utilization over core less keep-out 52.08%
    north row 1847.62 um long, 231.78 um short of the keep-out's halo

The die is 4,085,428 um2, 357,692 um2 more than release 1.4's. Six columns of
spare groups keep the four groups around any point within 406 um (five would
give 444 um, over the reach of 420 um): 684 spare cells in 19 groups,
15,996 um2, 2.2% of the standard-cell area.

Each lane's logic sits in a region of its own. Synthesis names the registers
of a lane but not its combinational cells, and the first placements showed
what follows from that:

.. list-table::
   :header-rows: 1

   * - variant
     - lane regions
     - global routing demand (tracks)
     - congestion (overflow sum)
     - result
   * - ``free``
     - none
     - 415,955
     - 84
     - routed; the lanes' registers spread over the whole band
   * - first ``base``
     - registers and named cells (4,125 and 3,311), 55%
     - 711,733
     - 52,732
     - failed global routing at the polar pair's west side
   * - ``l70``
     - the same at 70%
     - 698,604
     - 61,550
     - failed
   * - ``cone70``
     - each lane's fan-in cone too (10,970 and 10,150 cells), 70%
     - 509,938
     - 7,199
     - failed
   * - ``cone60``
     - the same at 60%
     - 514,990
     - 4,454
     - routed globally, 130 tracks short at the modulator channel's mouth in detailed routing
   * - ``gap80``
     - the same, ending half a channel (80 um) west of the polar pair
     - 504,179
     - 21
     - routed

The placer keeps other cells out of a region, so with the registers alone the
lanes' own logic was pushed out of its regions and away from its registers
(1,627 long-wire buffers east of the polar pair's west edge against 390
without regions). A lane now takes every combinational cell in the fan-in of
its registers that no other register or macro reaches. Against the polar pair
the lane's region filled the mouth of the modulator channel, where the polar
stores' pins and the output wires meet, so the region now ends half a channel
short of it. The regions of the final variant, from the floorplan log::

    region lane 0      1084.80   332.64  1414.60  1436.40, 10970 cells (2079 registers), 218316 um2
    region lane 1       798.24   332.64  1084.80  1436.40, 10150 cells (1672 registers), 189478 um2

Placed timing at the slow corner, with scan flops, clock gates, the derates
and the uncertainty in the constraints and the flow's placement estimate
(``3_detailed_place.rpt``), was +0.06 ns of worst setup slack in the final
variant, +0.24 ns on ``free``, +0.05 ns on ``l70`` and -0.18 ns on ``cone60``
(total -2.55 ns), all within the 5% of the period (0.42 ns) that the placed
design may miss by. After the clock tree the flow's repair left +0.021 ns on the first
``base`` and +0.108 ns on ``free``; the worst paths were the register
port's write-data registers from the scan inputs, which the flow's single
constraint set times in one mode and sign-off's modes never time. No RTL
change was needed for timing.

Scan
----

The chains are cut at ``i * n / 8`` of the flops in order of bearing. The
first placement cut them at multiples of the rounded-up eighth, which gave
885 flops on seven chains and 879 on the last, and the floorplan check now
fails chains more than one flop apart. The final placement has chains of 884
and 885 flops (7,074 ``core_clk`` flops) and the ``reg_clk`` chain of 80.
``make floorplan-check LEVEL=cfr2l`` passes on the placed design in CI
(a fresh clone of commit ``fa38140``)::

    ok   utilization over core less keep-out     52.92%
    ok   core_clk chains balanced within one flop 8 of 8 traced, 884 to 885 flops
    PASS: floorplan and scan targets met

First full pass, cfr2l run 1
----------------------------

``make eco LEVEL=cfr2l`` on commit ``0f8a37f`` took 2 minutes 36 seconds on
10 cores from the netlist to the GDS with the trunk rule applied, and the
router ended with 0 violations. ``signoff run signoff/cfr2l.toml -j 10``
then took 11 minutes::

    PASS  equiv        6 of 6 items passed, 95 s
    PASS  slack        39 of 39 items passed, 120 s
    FAIL  clocks       14 of 16 items passed, 213 s
            fail slew/func/typ_1p20V_25C: 214.94 ps (at most 150), u_twiddle1.we_q$_DFFE_PP_/CLK; 32 of 7159 pins over
    FAIL  gatesim      18 of 20 items passed, 328 s
            fail synth/test=late, final/test=late (the bench's late run)
    PASS  ir           2 of 2 items passed, 533 s
    PASS  drc          3 of 3 items passed, 641 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cfr2l: run once with --record, and commit it
    SIGNOFF FAIL cfr2l (not signed off): 24 passed; failed: gatesim, clocks, record; open: bench, coverage, mutants

LVS, DRC on the main deck, antenna, routing, grid, IR, power, equivalence,
crossings, placement, parasitics, corners and the timing checks passed. The
own clock spread check (``make check-clock-spread``, late arrivals at the slow
corner) read 0.654 ns over the core registers (1.760 ns at
``u_bank1.wr_en_q`` to 2.415 ns in lane 1), 0.241 ns in lane 0 and 0.230 ns in
lane 1, against 0.28 and 0.15 ns.

Two causes of pass 1's misses went into the flow before the next pass. A
clock gate that synthesis made for five registers of ``u_twiddle1`` stood
275 um from them and drove the leaf with its own small output, hence the
clock slew at the typical corner: every clock gate more than 40 um from its
registers' centre now moves there before the tree is built. We also tried,
in variants through global routing, copies of each lane's gate for every
400 um band of its column and a tighter skew limit for the tree builder
(0.08 ns). Neither brought the lanes' spread under 0.15 ns in the flow's
report (0.165 to 0.33 ns), so both stay off.

First full pass, cfr2l run 2
----------------------------

``make signoff-cfr2l SIGNOFF_ALL_CORES=12`` on commit ``102ad86`` rebuilt the
layout (2 minutes 27 seconds on 10 cores, 0 router violations), ran the whole
sign-off (12 minutes), the own checks and the hand-off views::

    FAIL  clocks       15 of 16 items passed, 172 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.55913 ns (at most 0.5),
              u_loader.dropping$_DFF_PP1_/CLK at 1.23, mean 1.789; 1 of 149 port registers over
    OPEN  gatesim      18 of 20 items passed, 228 s
    ERROR record       0 of 1 items passed, 0 s  [open: no run of cfr2l is recorded yet]
    SIGNOFF FAIL cfr2l (not signed off): 24 passed; failed: clocks; open: bench, coverage, mutants, gatesim, record

The clock slew at the typical corner now passes (139 ps against 150). The
own checks gave::

    clock trunk check: PASS (0 segments outside the rule, 0 pieces below double spacing)
    MISS slow/func: 2 clock pins over 0.4 ns, worst 0.425 ns at clkbuf_leaf_0_core_clk/A
    clock slew check: FAIL
    MISS core_clk: spread 0.9100 ns over 0.280 ns, u_loader.dropping$_DFF_PP1_/CLK to
      u_clipper.lanes[0].u_lane.u_vector.step[9].x_q[5]$_DFF_P_/CLK
    MISS lane 0: spread 0.2937 ns over 0.150 ns
    MISS lane 1: spread 0.2249 ns over 0.150 ns
    clock spread check: FAIL
    derate check: PASS
    reset check: PASS (log build/checks/cfr2l/reset_x/sim.log)
    scan shift check: PASS

and the views were written and read back (LEF, Liberty, both modes' SDC, and
the spare list with 684 spares in 19 groups).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup slack, slow, func; shift
     - +0.459 ns; +3.009 ns
     - +0.326 ns; +2.674 ns
   * - hold slack, fast, func; shift
     - +0.041 ns; +0.085 ns
     - +0.046 ns; +0.060 ns
   * - clock latency, skew, port-register skew (sign-off, slow)
     - 2.022, 0.612, 0.317 ns
     - 1.789, 0.851, 0.559 ns
   * - worst register clock slew, typical (sign-off)
     - 215 ps
     - 139 ps
   * - spread, core and lanes 0 and 1 (own check, late arrival)
     - 0.654, 0.241, 0.230 ns
     - 0.910, 0.294, 0.225 ns
   * - placed cells, standard-cell area
     - 53,896, 931,455 um2
     - 54,102, 934,567 um2
   * - utilization of the core (sign-off)
     - 53.86%
     - 53.93%
   * - wire length
     - 3,537,326 um
     - 3,545,668 um
   * - power, workload (clock)
     - 55.23 mW (6.02 mW)
     - 55.43 mW (6.23 mW)
   * - IR drop, VDD
     - 1.61 mV (0.134%)
     - 1.85 mV (0.154%)
   * - DRC main deck, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

The clock's misses have one cause: the tree builder leaves the lanes' gated
branches late and the ungated registers early. The root's first net runs
from the clock pin at the west edge to two buffers at x = 1,418 um that feed
the lane, engine and polar-pair gates early, so its far end reaches 0.425 ns
of slew at the slow corner, and the loader's port register ``dropping``,
on an ungated branch near the pin, is clocked 0.56 ns before the mean.

Run 3: the tree evened out
--------------------------

The router's rounds that even out a standing clock tree (``layout_even_tree``
in ``tools/layout.tcl``) ran after the tree was built and before timing
repair, judged by skew toward 0.15 ns. In variants through global routing the
flow's report at the tree went from 1.248 to 1.788 ns over the core registers
(no rounds) to 1.534 to 1.875 ns (toward 0.15 ns); toward 0.1 ns gave 1.503 to
1.874 ns, and a tree builder limit of 0.1 or 0.15 ns as well raised the
latency to 2.26 ns and left -0.6 ns of setup after repair. ``make
signoff-cfr2l`` on commit ``06a35ba``::

    FAIL  electrical   17 of 19 items passed, 81 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer50100/A 0.9272 ns (at most 0.8)
    FAIL  clocks       14 of 16 items passed, 150 s
            fail slew/func/typ_1p20V_25C: 158.93 ps (at most 150),
              u_clipper.lanes[0].u_lane.u_vector.step[0].x_q[0]$_DFF_P_/CLK; 16 of 7159 pins over
    SIGNOFF FAIL cfr2l (not signed off): 23 passed; failed: clocks, electrical; open: bench, coverage, mutants, gatesim, record
    MISS slow/func: 3 clock pins over 0.4 ns, worst 0.404 ns at clkbuf_2_1_0__00536__u_polar0_channel/A
    MISS core_clk: spread 0.6889 ns; lane 0 0.2747 ns; lane 1 0.2504 ns

Port-register skew passed (0.421 ns) and sign-off's skew fell from 0.851 to
0.644 ns, but the rounds resized leaf buffers for delay, and 16 register
clock pins of lane 0 came to 159 ps at the typical corner. The data slew miss
is an inverter of timing repair at x = 1,421 um, east of lane 0's region,
driving 632 um to the next one at x = 789 um, west of lane 1's: the placer
keeps cells that belong to no group out of a region, so a repair buffer on a
net across the lanes could only stand outside them. Setup was +0.289 ns,
hold +0.069 ns, power 54.47 mW (clock 5.27 mW).

For the next run the lanes' regions are released once global placement has
placed their logic (``flow/global_placed.tcl``), and the rounds hold the
register clock pins to 0.2 ns at the slow corner. The own checks and the
views now all run when one of them fails, and ``make signoff-cfr2l`` fails at
the end.

Run 4: lane regions released after global placement
----------------------------------------------------

``make signoff-cfr2l`` on commit ``ceac6cb`` (its flow, sign-off, own checks
and views) took 13 minutes for the sign-off part. The first attempt of the
trunk ECO stopped on a Metal4 spacing notch between two widened pieces of one
trunk net, with no signal net to move; the stage now writes such nets to a
file and runs again with their tapers kept. The second attempt kept
``clknet_4_1__f_clknet_bay_u_polar0_below`` tapered and ended with 0 router
violations::

    PASS  electrical   19 of 19 items passed, 77 s
    PASS  slack        39 of 39 items passed, 78 s
    PASS  clocks       16 of 16 items passed, 142 s
    OPEN  gatesim      18 of 20 items passed, 242 s
    SIGNOFF OPEN cfr2l (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, record

Every check that fails is on the pending list: the late run and, through it,
coverage, mutants and gate simulation, and the missing record. The own
checks::

    MISS clknet_4_1__f_clknet_bay_u_polar0_below trunk (1541.76 523.32) to (1541.76 523.74): narrow: 0.200 um below 0.400
    clock trunk check: FAIL (4 segments outside the rule, 0 pieces below double spacing)
    clock slew check: PASS
    MISS core_clk: spread 0.3047 ns over 0.280 ns, u_bank2.wr_addr_q[6]$_DFFE_PP_/CLK to u_twiddle0.addr_q[2]$_DFFE_PP_/CLK
      lane 0 0.0526 ns, lane 1 0.0414 ns (ok)
    clock spread check: FAIL
    derate check: PASS
    reset check: PASS (log build/checks/cfr2l/reset_x/sim.log)
    scan shift check: PASS
    LEF CHECK PASSED
    LIBERTY CHECK PASSED
    SDC CHECK PASSED (func)
    SDC CHECK PASSED (shift)
    SPARE LIST PASSED 684 spares in 19 groups

The lanes' named cells stay in their columns (x = 768 to 1,440 um in the final
DEF), while the tree and repair buffers that serve them now stand among them.
That alone took the lanes' spread from 0.27 and 0.25 ns to 0.05 and 0.04 ns.

The SRAM clock pins lead the register mean by 0.187 ns (``u_polar0``) to
0.388 ns (``u_bank2``) in the flow's final report, against the 0.3 ns that the
tree is asked for; release 1.3 had 0.290 to 0.436 ns. Global routing ended
with 6 tracks of overflow against its derated capacity (Metal2 4, Metal3 2),
which detailed routing resolved with 0 violations; release 1.3 had 135::

    Metal2          249223         71007           28.49%             0 /  2 /  4
    Metal3          435943        135504           31.08%             1 /  0 /  2
    Total          1943217        461740           23.76%             1 /  2 /  6

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
     - run 4
   * - sign-off verdict
     - FAIL: clocks (typical slew), gatesim, record
     - FAIL: clocks (port skew)
     - FAIL: clocks (typical slew), electrical
     - OPEN
   * - setup slack, slow, func
     - +0.459 ns
     - +0.326 ns
     - +0.289 ns
     - +0.367 ns
   * - hold slack, fast, func
     - +0.041 ns
     - +0.046 ns
     - +0.069 ns
     - +0.067 ns
   * - shift setup and hold
     - +3.009, +0.085 ns
     - +2.674, +0.060 ns
     - +3.192, +0.087 ns
     - +2.866, +0.104 ns
   * - clock latency, skew, port-register skew (sign-off)
     - 2.022, 0.612, 0.317 ns
     - 1.789, 0.851, 0.559 ns
     - 1.920, 0.644, 0.421 ns
     - 2.135, 0.284, 0.137 ns
   * - worst register clock slew, typical (sign-off)
     - 215 ps
     - 139 ps
     - 159 ps
     - 127 ps
   * - spread, core and lanes (own check)
     - 0.654, 0.241, 0.230 ns
     - 0.910, 0.294, 0.225 ns
     - 0.689, 0.275, 0.250 ns
     - 0.305, 0.053, 0.041 ns
   * - worst clock pin slew, slow (own check)
     - not run
     - 0.425 ns
     - 0.404 ns
     - 0.294 ns
   * - placed cells
     - 53,896
     - 54,102
     - 54,326
     - 54,387
   * - wire length
     - 3,537,326 um
     - 3,545,668 um
     - 3,559,565 um
     - 3,181,551 um
   * - power, workload (clock)
     - 55.23 mW (6.02)
     - 55.43 mW (6.23)
     - 54.47 mW (5.27)
     - 54.84 mW (5.66)
   * - IR drop, VDD
     - 0.134%
     - 0.154%
     - 0.107%
     - 0.077%

Run 4 is the first full pass that the records of the derivative stand on.
Its die is 2304.48 x 1772.82 um (4,085,428 um2), its utilization 53.96% of the
core after repair, and DRC on the main deck and LVS are clean. The workload
draws 54.84 mW against release 1.4's 55.73 mW on the same workload run; we
have not broken the difference down by unit. Not run on ``cfr2l``: the kit's extra DRC
rules and its density rules, the stricter antenna deck, the integration notes'
figures (which describe release 1.4) and a release run.

Run 4 again from a fresh clone
------------------------------

``make signoff`` in a fresh clone of commit ``05231d4`` (``runs/signoff.rst``,
run 12) rebuilt ``cfr2l`` from the tree: its final DEF equals run 4's byte for
byte, and its sign-off verdict, figures and own checks are run 4's.

Run 5: closure
--------------

Run 5 (commit ``fc3eac7``, ``make eco`` then ``make signoff-cfr2l`` with
``SIGNOFF_ALL_CORES=12``; the layout built again at ``2f538c4`` with the final
report's SRAM bound, and signed off with ``--record``) takes up the four
misses that run 4 left: the
trunk's tapered pieces, the core clock spread, global routing overflow and the
SRAM clock leads. Every experiment below ran in a variant of its own from run
4's netlist and placement, and was judged at global routing or by the flow's
own extraction before run 5 was built. The placement of run 5 is run 4's
byte for byte (same ``3_5_place_dp`` DEF), since none of the fixes acts
before the clock tree.

Trunk tapers. The router draws a rule net at the default width for the last
microns before a pin and marks those pieces TAPER. The trunk ECO drops the
keyword on Metal4 and Metal5, but on ``clknet_4_1__f_clknet_bay_u_polar0_below``
the router had tapped a buffer's pin one track (0.48 um) beside the net's own
trunk::

    NEW Metal4 TAPER ( 1541760 523320 ) ( * 523740 )
    NEW Metal4 TAPER ( 1541280 523320 ) ( * 524790 )
    NEW Metal4 TAPER ( 1541280 523320 ) ( 1541760 * )

At 0.4 um both pieces leave a gap of 0.08 um between them, a notch of one
net with no signal net to move, so the first ECO run kept that net's tapers.
The rule is already on the trunk before routing (``cts.tcl`` assigns the
double width and spacing to every trunk net), so the router's own drawing is
not the fault. The ECO now fills such a gap with the net's own metal over the
length the two pieces share (17 patches on run 5). On run 4's routed layout
the fixed ECO untapered every trunk net and the trunk check passed; on run 5
it reports 0 segments outside the rule and 0 pieces below double spacing.

Core clock spread. The own check on run 4 read 0.305 ns over 0.28 ns. The
earliest registers were 13 free registers on one leaf (the loader's
``fill_half`` and ``dropping``, the engine's twiddle requests, bank 2's and
twiddle 1's read controls) at 2.061 ns, then bank 2's write port behind a
synthesis gate that hangs one level higher than its neighbours (2.084 ns). The
latest were twiddle 0's address register, whose gate sits at the end of four
leaf buffers in a row, at 2.370 ns (flow extraction, slow corner). The tree
builder balances the synthesis gates and free leaves as if each were one
register, and the evening rounds judge a skew that counts the SRAMs' lead and
the gates' early clocks, so they leave such branches alone. What we tried:

.. list-table::
   :header-rows: 1

   * - change
     - core spread, own check on the flow's extraction
   * - none (run 4)
     - 0.309 ns (0.305 ns on sign-off's)
   * - builder's ``-max_skew`` 0.12 or 0.15 ns in place of 0.2
     - 0.309 ns, the same tree: the builder reports 123 ps of skew and 86 ps
       for routing as within either bound
   * - branches outside a window round the median moved to other taps, at the
       tree or after global routing
     - 0.344 ns: the shifts came out far from the estimate where one tap took
       several loads
   * - buffer ahead of every branch more than 0.07 ns ahead of the median
     - 0.292 ns
   * - buffer ahead of every branch more than 0.09 ns ahead of the median
     - 0.267 to 0.269 ns

The last is kept (``flow/clock_pad.tcl``, ``CFR_PAD_HALF = 0.09``). It pads 12
branches with one ``sg13g2_buf_2`` each, among them the 13 free registers'
leaf and bank 2's write gate. On run 5 the own check reads 0.233 ns over the
core (limit 0.28) and 0.040 and 0.056 ns in the lanes (limit 0.15), on
sign-off's extraction.

Global routing. Run 4's first global route ended 6 tracks over the derated
capacity on 5 gcell edges, and the updates after slew repair and tie sharing
left 7 on 7; the detailed router then finished with no violation. Every
overflowing edge lay at the west end of ``u_polar0``, in its halo or just
below it (x 1497 to 1534 um, y 583 to 813 um). The nets there run between the
modulator channel and the logic below the pair (the output stage's timers,
the sequencer's ``polar_allow``, repair buffers on such nets, and two clock
trunk nets at double width and spacing). The polar pair is flush with the
core's east edge, so all of them pass its west end, through a column of 15 um
between the rows and the macro. What we tried, each from run 4's netlist:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
   * - soft keep-outs of 25 or 40 um at the pair's west corners
     - 125 and 110 tracks: a new global placement, crowded elsewhere
   * - output stage's registers, with or without their own cone, in a region
       in the channel
     - 422 and 1,071 tracks
   * - halo strips given more capacity by region
     - 37 and 28 tracks: the region command only cuts capacity
   * - placer reading the router's reserves (0.65, 0.5, 0.15) instead of 0.3
     - 5 tracks
   * - 100 rounds against congestion in place of 30
     - 6 tracks, unchanged from round 17 on
   * - first route without timing weights
     - 1 track, 3 after the updates
   * - a full route again after the updates, congestion alone, with cells at an
       edge still over given two free sites each side
     - 2 edges: the edges left lie in the halo, where no cell stands
   * - Metal2 and Metal3 reserves cut to 0.6 and 0.45, 0.55 and 0.45, 0.5 and
       0.4
     - 1 edge each; the binding edge's capacity stayed at 11 to 12 tracks,
       so it is held by Metal4, not by Metal2
   * - rows cut for a column 15 or 30 um wider, or at the corner below the
       pair's west end (10, 20, 30 um)
     - 86 and 257 tracks; 2, 76 and 119 edges: new global placements
   * - the channel's leaf clock buffer taken off the net below the pair (no
       trunk round the corner)
     - 3 edges
   * - Metal5 opened over the polar pair
     - 4 edges, at the same corner
   * - full route again with cells given room, and Metal4 and Metal5 holding
       back 0.05 of their capacity in place of 0.15
     - 0 (run 5)

Any change that moved the global placement (keep-outs, regions, rows, density)
gave a new placement that overflowed elsewhere by tens to hundreds of tracks,
so run 4's placement stays. With that placement the column west of the pair
carries as many wires as it has tracks, and the edges that stay over are held
by Metal4. Metal4 and Metal5 are a fifth used, and their reserve of 0.15 came
from the router's speed on other blocks. Run 5 holds back 0.05 on them
(``CFR_UPPER_RESERVE``), routes again from the start against congestion alone
after the updates, and gives room to the cells at an edge still over. Its
rounds read 5, 5 and 0 edges, and the stage now fails when any edge stays over
capacity (``flow/antennas.tcl``), as run 4's layout would have::

    Full global route, round 3: 0 gcell edges over capacity
    Global routing ends with no gcell edge over the adjusted capacity

The margin is thin. The column still carries as many wires as it has tracks,
and a later placement can bring the overflow back.

The global routing stage's new stop was seen to fail on run 4's clock tree
with the old reserve, where the full route again still left 2 edges::

    Error: global_route.tcl, 121 Global routing ends with 2 gcell edges over the adjusted capacity

SRAM clock leads. The flow's final report gives the SRAM clock pins 0.138
(``u_polar0``) to 0.399 ns (``u_bank2``) ahead of the register mean, against
the 0.3 ns the tree is built for; run 4 had 0.187 to 0.388 ns. Sign-off's
paths show what the lead buys: read setup at the slow corner and input hold
at the fast corner, both larger with more lead, while the paths into the
SRAMs keep over 5 ns. ``u_polar0`` keeps 0.590 ns of read setup and the
largest input hold of all (0.141 ns). The plan now asks for at least 0.1 ns
(Spikenard-CFR plan, Clocks, with the table per SRAM), and the flow's final
report stops below that; with the bound set to 0.2 ns it stopped on
``u_polar0``::

    Error: final_report.tcl, 67 SRAM clock pins less than 0.2 ns ahead of the register mean (14 pins): {u_polar0.u_macro/A_CLK 0.138 ns}

Run 5's sign-off (``build/signoff/cfr2l``) passed every check but the
record, which had no row yet (29 passed, SIGNOFF OPEN on ``record`` alone).
The layout was then built once more at ``2f538c4``, with the final report's
SRAM bound added, and gave the same DEF byte for byte (SHA-256
``d009a144...``); its GDS differs only in the fixed dates. ``signoff run
signoff/cfr2l.toml --record`` on that build gave SIGNOFF PASS (29 checks, the
record written), and the row went into ``runs/signoff.csv`` with the release
commit ``aac262b``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - setup slack, slow, func
     - +0.367 ns
     - +0.576 ns
   * - hold slack, fast, func; shift
     - +0.067 ns; +0.104 ns
     - +0.044 ns; +0.090 ns
   * - clock latency, skew, port-register skew (sign-off)
     - 2.135, 0.284, 0.137 ns
     - 2.144, 0.217, 0.095 ns
   * - worst register clock slew, typical (sign-off)
     - 127 ps
     - 125 ps
   * - spread, core and lanes (own check)
     - 0.305, 0.053, 0.041 ns
     - 0.233, 0.040, 0.056 ns
   * - trunk pieces outside the rule (own check)
     - 4
     - 0
   * - worst clock pin slew, slow (own check)
     - 0.294 ns
     - 0.307 ns
   * - global routing overflow before detailed routing
     - 7 tracks on 7 edges
     - 0
   * - SRAM clock lead (final report)
     - 0.187 to 0.388 ns
     - 0.138 to 0.399 ns
   * - placed cells, wire length
     - 54,387, 3,181,551 um
     - 53,437, 3,201,122 um
   * - power, workload (clock)
     - 54.84 mW (5.66)
     - 54.87 mW (5.70)
   * - IR drop, VDD
     - 0.077%
     - 0.087%

Hold at the fast corner fell from +0.067 to +0.044 ns, at the tone table's
address input, whose clock leads by 0.26 ns; it is met with the SRAMs' 0.11 ns
hold uncertainty in it, and is listed in the README as thin. The own checks on
run 5 all pass: trunk, clock slew, clock spread, derate, reset, scan shift,
the mask comparison of the ECO (7 layers changed, all metal or via) and the
worst paths through the 198 nets the ECO changed (setup +0.576 ns, hold
+0.044 ns, the design's own worst).
