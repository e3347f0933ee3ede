Single polar macro runs
=======================

``cfr1k`` is release 1.4's one-lane function with the polar store in one
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (``u_polar``) in place of the two
512 x 64 macros, nine macros in all. It is laid out from scratch by the flow
of the tree with ``LEVEL=cfr1k``. Every figure here names its run. The
experiments ran in variants of their own
(``build/flow/results/ihp-sg13g2/cfr1k/VARIANT``) from the same netlist.

Constraints
-----------

The 1024 x 64 takes 8.19 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner
with the aging derate, so its read is captured two cycles after the macro
samples it (``rtl/cfr_polar_wide.sv``). ``constraints/cfr.sdc`` gives the
paths from its ``A_CLK`` through ``A_DOUT`` to the D pins of
``u_polar.rdata`` a setup multicycle of 2 with hold at the launch edge, only
where that macro exists. Two things had to follow:

* The scan swap makes every flop a new instance, and the floorplan's written
  constraints dropped the exception with the old pins. The first placement
  then read -0.51 ns on the read path. ``flow/scan_swap.tcl`` now reads the
  constraints again after the swap, and placed slack came to +0.02 ns.
* With the exception in place, synthesis kept 109 of the wrapper's registers
  (``rdata``, ``addr_q``, half of ``wdata_q``) off the clock gates, and the
  workload drew 56.51 mW (run 1). Synthesis now reads the read arc as
  disabled instead (``sdc_stage`` synthesis), which gates them again
  (183 gates for 981 bits) without relaxing ``core_clk``. Logic cells went
  from 34,444 to 33,575, against release 1.4's 33,623.

On ``cfr`` and ``cfr2l`` the change is a no-op. Their synthesized netlists,
and ``cfr``'s placed DEF, read with the SDC before and after the change give
the same ``write_sdc`` output and the same 2,000 worst setup and hold
endpoints in the functional, shift and synthesis readings. Their placements
pass ``make place floorplan-check``, with the spare grids unmoved (420.11
and 405.58 um of reach).

Outline
-------

The outline script printed, for the final netlist::

    standard cells              549864.8 um2
    shared ties (  775)             5624.6 um2
    scan twins ( 5364 flops)      77859.5 um2
    spare cells                  13470.1 um2
    their tie cells               1712.8 um2
    macros                     1185426.3 um2
    total                      1833958.2 um2
    core 2156.64 x 1651.86 um (437 rows), die 2176.80 x 1674.54 um, ratio 1.300
    utilization over core less keep-out 52.00%

The die is 3,645,139 um2, 82,597 um2 less than release 1.4's and under the
limit of 3,700,000 um2. The macros take 36,259 um2 less than release 1.4's.

``u_polar`` stands MX at the east edge, its pin edge 1.2 um below the south
side of the former pair's channel, and nothing blocks the channel (the
macro's own halo aside). ``make floorplan-check LEVEL=cfr1k`` holds this::

    ok   utilization over core less keep-out     52.67%
    ok   east polar macro                        u_polar FS, pin edge -1.23 um from the channel's south side, 10.40 um from the east edge
    ok   polar channel free of blockages         757.27 to 917.27 um, none over it
    ok   core_clk chains balanced within one flop 8 of 8 traced, 660 to 661 flops

The spare grid keeps five columns and three rows. The single macro reaches
further south than the pair's lower one and stood on the lowest row of
groups, so the rows move down by whole cell rows until no group is on a
macro (41.58 um on the final netlist). The pitch, and so the reach of
414.51 um, stays the same, with 576 spares in 16 groups.

First pass, cfr1k run 1
-----------------------

Run 1 is commit ``bb1e139`` with the Metal4 and Metal5 reserve of
``abde6f8``. Placed worst slack was +0.02 ns at the slow corner with ideal
clocks. Global routing first ended one track over at the polar macro's
south-west corner, in the halo where no cell stands, on wires between the
logic under the macro and the rest of the block. With the Metal4 and Metal5
reserve at 0.05, as on ``cfr2l``, it ended with no edge over. ``signoff
run`` passed every check but the record (29 passed), at 56.51 mW, and the
own spread check read::

    MISS core_clk: spread 0.3029 ns over 0.280 ns, u_sequencer.iter_timer[5]$_DFFE_PP0P_/CLK to u_twiddle2.wdata_q[6]$_DFFE_PP_/CLK

The sequencer's iteration timer and twiddle 2's read register, each behind a
synthesis gate, came 0.175 and 0.145 ns ahead of the register median.
``CFR_PAD_HALF`` of 0.09 ns (as on ``cfr2l``) pads such branches. With the
padding the next tree left global routing one track over at the same corner
again, so a soft blockage now keeps general logic out of the band between
the south row's pin band and the macro. Blocking the room east of the south
row as well pushed the register port's input logic away and left placement
0.87 ns short on a ``test_mode`` path into the port, so that room stays open.

Run 2
-----

Run 2 is commit ``5e37239``, built by ``make eco LEVEL=cfr1k`` in 6 minutes
54 seconds (synthesis included) and built again in a variant of its own with
the same DEF and GDS byte for byte. Placed worst slack at the slow corner,
with scan, gates, the derates and the uncertainty in, was +0.20 ns. ``make
early LEVEL=cfr1k`` passed (lock, constrained, sdc, exceptions), and so did
``make equiv LEVEL=cfr1k`` (exit 0 after 8 s). ``signoff run
signoff/cfr1k.toml -j 6 --record`` took 14 minutes 43 seconds::

    PASS  slack        39 of 39 items passed, 148 s
    PASS  clocks       16 of 16 items passed, 304 s
    PASS  lvs          12 of 12 items passed, 593 s
    PASS  power        4 of 4 items passed, 624 s
    PASS  drc          3 of 3 items passed, 660 s
    PASS  ir           2 of 2 items passed, 739 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfr1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The polar read paths, timed with sign-off's netlist and parasitics, and the
worst path into the macro:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``A_CLK`` through ``A_DOUT`` to ``u_polar.rdata``
     - +7.78 ns
     - +6.62 ns
     - +13.50 ns
     - +2.44 ns
   * - pin registers into ``u_polar.u_macro``
     - +6.09 ns (``A_WEN``)
     - +0.42 ns
     - +7.52 ns
     - +0.11 ns (``A_BM[56]``)

The read takes 8.19 ns from the macro's clock pin at the slow corner, which
would leave -0.62 ns in one cycle. The own checks
(``make -k checks mask-diff-trunk check-touched-paths-trunk LEVEL=cfr1k``)::

    clock trunk check: PASS (0 segments outside the rule, 0 pieces below double spacing)
    clock slew check: PASS
    MISS lane 0: spread 0.1515 ns over 0.150 ns, u_clipper.lanes[0].u_lane.theta_q[12]$_DFF_P_/CLK to u_clipper.lanes[0].u_lane.tag_q[11][3]$_DFF_P_/CLK
    clock spread check: FAIL
    derate check: PASS
    reset check: FAIL (exit 1, log build/checks/cfr1k/reset_x/sim.log)
    scan shift check: PASS
    MASK DIFF PASSED: only metal and via layers changed (8 layers)
    touched paths check: PASS

The core spread is 0.247 ns. The lane's late registers are the 510 under one
third-level buffer of the lane's tree, ``clkbuf_3_1_0__00473_``, at the far
end of a 2.1 mm net (``clknet_2_0_0__00473_``). Its input has the worst
clock slew of the block (0.257 ns at the slow corner), and the branch comes
0.1 ns after its siblings on sign-off's extraction, while the flow's own
report after routing read the lane at 1.416 to 1.472 ns (0.056 ns). Two
other bay layouts moved the miss elsewhere:

.. list-table::
   :header-rows: 1

   * - variant
     - core spread
     - lane spread
     - power
     - setup, hold
   * - run 2: bays below and above the macro
     - 0.247 ns
     - 0.152 ns
     - 55.64 mW
     - +0.527, +0.069 ns
   * - ``onebay``: a bay below only
     - 0.312 ns
     - 0.078 ns
     - 56.51 mW
     - not kept
   * - ``chanbay``: below, and the 160 um channel above
     - 0.221 ns
     - 0.131 ns
     - 56.08 mW
     - +0.609, +0.051 ns

Without the bay above, the padding rounds ran away (31, 58 and 185
branches) on ``onebay``. ``chanbay`` meets both spreads, but its tree draws
6.71 mW against run 2's 6.24 mW, over release 1.4's 55.73 mW in all. Both
kept the sprawled lane, which run 3 takes up.

The reset check fails on an assertion of the RTL, not on an output. The
four-state bench holds the resets unknown for the first 5 ns, and at the
first clock edge (4.199 ns) the two-cycle capture assertion compares
unknown values while its ``disable iff (!rst_n)`` does not disable it::

    ERROR: rtl/cfr_polar_wide.sv:92: polar capture not two cycles after its read
           Time: 4199  Scope: cfr_reset_tb.dut.u_polar

Every output is known and zero as the check asks (``RESET-X PASS`` in its
log). Commit ``e320d6d`` writes the assertion as two implications, which hold
no opinion while the capture register is unknown, and the reset check then
passes on ``cfr1k``; the assertion probes and all ten runs pass as before.
The netlist does not change, so the layout stays run 2's.

Run 3: the lane in a region
---------------------------

Run 2's lane reached from the middle of the band, below the channel's west
end, to the room above the polar macro, and its gate's tree needed the
2.1 mm net. ``cfr1k`` now gives its one lane a region between the centre and
the polar macro, as each lane of ``cfr2l`` has, released once global
placement has placed it (``CFR_SINGLE_LANE_REGION``)::

    region lane 0       924.48   332.64  1286.92  1338.12, 10993 cells (2079 registers), 218619 um2

The lane's spread fell to 0.044 ns and the core's to 0.261 ns. Sign-off then
read 72 fF on ``u_polar.u_macro/A_DOUT[28]``, whose pin allows 64 fF, on a
net of 270 um to its capture register that the flow's estimate had under the
limit. A capacitance margin of 20% on every net (``CAP_MARGIN``) fixed it but
changed the whole repair, to 55.87 mW and a core spread of 0.299 ns. The
repair after global routing now holds only the 1024 x 64's read data pins to
50 fF (``flow/route_setup.tcl``), which left every other figure as it was.

Run 3 is commit ``3fe50a3``. Placed worst slack was +0.02 ns, sign-off
passed every check (29, setup +0.501 ns, hold +0.075 ns, 55.44 mW, IR drop
0.141%), and the lane's spread was 0.044 ns. The trunk ECO, however, stopped
at its check, and the layout that sign-off read was the router's, with its
tapers::

    Signal nets routed again beside the trunk: 1 ({u_reg_file.resp_rdata[1]})
    Error: check.tcl, 14 ECO layout has 1 router violations
    violation type: Metal Spacing
        srcs: net:_00516_ net:u_reg_file.resp_rdata\[1\]
        bbox = (1928.5400, 127.8250) - (1928.7400, 128.0000) on Layer Metal2

The violation lies in the register port's corner, between a ``reg_clk``
trunk net's via stack and the register file's response wire, and every round
routed the wire back to the same Metal2 track. The own trunk check on that
layout found the router's tapered pieces. The region and the pin limit were
taken out again (``f30a9a0``), and run 2 stays the layout, with the lane
1.5 ps over its bound. Built again from that commit it gave run 2's DEF and
GDS byte for byte, and ``signoff run signoff/cfr1k.toml -j 6`` on it, now
comparing the record, ended ``SIGNOFF PASS cfr1k: 30 passed``. A lane region with an ECO round that also moves the
trunk net's pin access is the next thing to try.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3 (taken out)
     - release 1.4
   * - logic cells (synthesis)
     - 34,444
     - 33,575
     - 33,575
     - 33,623
   * - die
     - 2181.60 x 1678.32 um, 3,661,423 um2
     - 2176.80 x 1674.54 um, 3,645,139 um2
     - as run 2
     - 2201.28 x 1693.44 um, 3,727,736 um2
   * - placed worst slack, slow
     - +0.02 ns
     - +0.20 ns
     - +0.02 ns
     -
   * - setup, slow, func; shift
     - +0.414 ns; not read
     - +0.527 ns; +3.626 ns
     - +0.501 ns; +3.674 ns
     -
   * - hold, fast, func; shift
     - +0.060 ns; not read
     - +0.069 ns; +0.069 ns
     - +0.075 ns; +0.076 ns
     -
   * - clock latency, skew, port-register skew (sign-off, slow)
     - not read
     - 1.531, 0.230, 0.095 ns
     - 1.646, 0.242, 0.082 ns
     -
   * - core and lane spread (own check)
     - 0.303, 0.110 ns
     - 0.247, 0.152 ns
     - 0.261, 0.044 ns
     -
   * - worst clock pin slew, slow (own check)
     - not read
     - 0.257 ns
     - 0.259 ns
     -
   * - trunk pieces outside the rule (own check)
     - not read
     - 0
     - tapered: the ECO stopped
     -
   * - power, workload (clock tree)
     - 56.51 mW
     - 55.64 mW (6.24)
     - 55.44 mW (5.87)
     - 55.73 mW (6.08)
   * - IR drop, VDD and VSS
     - not read
     - 0.112%, 0.087%
     - 0.141%, 0.078%
     -
   * - DRC main deck, LVS
     - clean, clean
     - clean, clean
     - clean, clean
     -

``make drc-density LEVEL=cfr1k`` on run 2 fails, as on the other products,
since the block holds no fill: Activ 32.16%, Metal1 25.18%, Metal2 15.76%,
Metal3 18.55%, Metal4 19.25%, Metal5 10.60% and TopMetal1 5.63% against
minima of 35% and 25%, with the 800 um windows of Metal1 to Metal5 short as
well. No maximum is broken (``signoff/pending``, row ``cfr1k_density:drc``).
Run 2's layout is release 3.0: ``flow/eco/release_3.0.sha256`` holds its DEF
and GDS, and the release run (``runs/signoff.rst``, run 17) rebuilt both from
a fresh clone. The kit's antenna deck, as shipped and in the stricter copy,
found 0 markers on it (``make drc-antenna LEVEL=cfr1k``)::

    build/checks/cfr1k/antenna/kit.lyrdb: 31 rules, 0 markers
    build/checks/cfr1k/antenna/strict.lyrdb: 31 rules, 0 markers
    MARKER CHECK PASSED

The kit's extra rules are in ``runs/drc_extra.rst``.
