Clock tree and routing runs
===========================

``cfr_top`` is taken from detailed placement to a routed layout, fill and GDS
by the stock flow with the hooks in ``flow/``. Every run here used
``NUM_CORES=8`` and the tools that ``tools/`` names. From the clock tree to the
GDS a run takes about 40 seconds, so each change was run through to the end and
judged stage by stage.

Runs 1 to 5 started from the final placement of the floorplan runs (37,228
cells, the netlist of the RTL at commit ``9da8d28``). The RTL then changed, and
runs 6 to 8 started from the placement that the layout target made of the new
``build/synth/cfr_top.v``, whose constraints leave ``scan_en`` and
``test_mode`` free in the flow. The figures below are those of run 8 unless a
run is named.

The routed design is shown in ``runs/img/cfr_routed.png`` (supply nets, fill
and the TopMetal layers hidden), drawn from the final DEF by OpenROAD's
``save_image`` and reduced to 32 colours.

Clock tree
----------

``core_clk`` enters mid-west, in the framer channel, and ``reg_clk`` on the
south edge next to the register port, whose cells sit in the south-east corner.
The tree builder takes the fanout limit of 8 as a flag in ``CTS_ARGS``, because
that variable replaces the flow's own tree settings. It got no buffer distance.
With the 100 um of the placement runs it built ``core_clk`` 34 levels deep.

The tree builder of the layout tool trades skew for setup unless it is bounded.
Left free on the placed database it built ``core_clk`` with 1.01 ns of skew,
which would move registers on the port paths far from the mean arrival that the
port budgets count from. It is bounded to 0.2 ns. The SRAM clock pins are given
a latency of -0.3 ns before the tree is built, which the builder turns into real
skew and then removes. Both are options of that tool and are set in
``tools/layout.tcl``.

After the tree, ``flow/cts.tcl`` places each tree's first cell by its pin and
gives the trunk its rule. The trunk is every net of both networks that reaches
no register or macro clock pin directly, 195 nets in run 8, with the outputs of
the four clock gates. They get a non-default rule of twice the minimum width
and spacing on Metal4 and Metal5 and are held to those two layers, by the
router's own per-net setting in ``tools/layout.tcl``. Metal5 capacity over the
ten macros is taken out of global routing in ``flow/route_setup.tcl``, so no
trunk wire crosses a macro (Metal1 to Metal4 are blocked by the macros
themselves). ``flow/final_checks.tcl`` reports the tree and counts trunk wires
over macros on the extracted layout.

Figures at the slow corner, from the final layout with extracted parasitics.
Latency is midway between early and late arrival, as the port budgets count it.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - depth
     - register latency (ns)
     - SRAM clock pins against the register mean (ns)
   * - stock, ``core_clk`` in the placement runs (estimate)
     - 1,309
     - 21 to 34
     - 1.48 to 2.42
     - not measured
   * - run 8, ``core_clk``
     - 953
     - 7 to 10
     - 1.758 to 1.925, mean 1.875
     - -0.287 to -0.362
   * - run 8, ``reg_clk``
     - 18
     - 5
     - 0.488 to 0.493
     - none

At the fast corner the SRAM pins lead the register mean by 0.13 to 0.16 ns,
because the tree's delays shrink with the corner. No register lies more than
0.3 ns from its mean at either corner, and the largest fanout in both networks
is 8. The worst clock slew at the slow corner is 0.233 ns, at the input of
``clkbuf_leaf_0_core_clk`` near the root (``scripts/check_clock_slew.tcl`` with
the sign-off parasitics).

Runs
----

Tree trials
~~~~~~~~~~~

Three trees were built on the first placed database before the first full run,
with the timing repair left out.

.. list-table::
   :header-rows: 1

   * - settings
     - depth
     - latency (ns)
     - skew (ns)
     - SRAM pins against the mean (ns)
   * - fanout 8, no skew bound
     - 4 to 10
     - 0.94 to 1.95
     - 1.01
     - about -0.9
   * - skew bound 0.15 ns
     - 6 to 7
     - 1.48 to 1.60
     - 0.12
     - about 0
   * - skew bound, SRAM pins at -0.3 ns
     - 9 to 11
     - 1.21 to 1.56
     - 0.35 with the SRAMs
     - -0.28 to -0.33

The third was kept, with the bound set to 0.2 ns, where the builder reported
room for what routing adds. The first tree also led the SRAMs, but by an
accident of the builder's choices and by three times the plan's amount.

Run 1
~~~~~

The first full run met timing at every stage with margin. After the repair
behind the tree the estimated setup slack was +0.450 ns, with 1,234 hold
buffers (0.8% more area), many at SRAM inputs, whose hold time at the fast
corner reaches 0.38 ns (the write mask of ``u_polar1``). Global routing had no
overflow and detailed routing ended clean. The sign-off run on the routed DEF
then failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
            scan_in[0], scan_in[1], scan_in[6], scan_in[7]

The scan chains are stitched after the flow has buffered its ports, so a chain
whose first flop sits near its port begins right at the port. The same path was
the worst hold path, ``scan_in[0]`` to the ``SCD`` pin of
``u_bank3.rd_data[14]`` at 0.020 ns. ``flow/cts.tcl`` now puts a buffer on each
data input whose net meets anything but a buffer or an inverter, before the
timing repair. That buffered the nine scan inputs and ``test_mode``.

Runs 2 to 5
~~~~~~~~~~~

With the port buffers every checked item passed (setup +0.471 ns, hold
+0.062 ns). Run 3 repeated run 2 from the same placement with the flow targets
``do-cts do-route do-finish do-gds`` in one call, and wrote the same DEF. Run 5
did the same after the tool's own commands had moved to ``tools/layout.tcl``.
Run 4 held the trunk by the flow's clock layer range instead, which put 200 um
of trunk on Metal2 and Metal3 and cost 0.07 ns of setup at global routing, so it
was not kept.

Run 6, new netlist
~~~~~~~~~~~~~~~~~~

The layout target's run of the new netlist with the hooks of run 5 ended with
a negative slack in the flow's own report, while sign-off passed (setup
+0.379 ns, hold +0.079 ns)::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_reg_port.hold_wdata[25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
    Path Group: path delay
                            4.199    6.287 ^ input external delay
    ...
                   0.051    0.001    7.797 ^ u_reg_port.hold_wdata[25]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_2)
                            8.000    8.000   max_delay
                                    -0.128   slack (VIOLATED)

With both test inputs free, the flow times them against ``core_clk``, and
their paths into ``reg_clk`` registers fall under the 8.0 ns bound on crossings.
The input delay counts from the mean clock arrival, so 2.1 ns of latency come
on top of the 4.2 ns budget, and 1.4 ns remain for the path. Sign-off holds both
inputs by case analysis in each of its modes and never times these paths. The
register port's 80 scan flops sit in the south-east corner beside the
``scan_en`` pin, but the ``scan_en`` tree reaches them from the middle of the
die in four levels and 1.5 ns. ``flow/cts.tcl`` now gives them a branch of
their own from the pin, 12 buffers in two levels.

Run 7
~~~~~

The branch met, and the next paths were ``test_mode`` through eight levels of
the register port's logic into ``hold_wdata`` and ``reg_rdata``, at -0.086 ns
after the tree. The repair at global routing closed them at +0.024 ns. Sign-off
passed with setup +0.432 ns and hold +0.081 ns.

``scripts/check_clock_nets.py`` then showed one trunk piece that was no pin
stub: 27 um of narrow Metal4 along the die edge at ``x = 0.48``, from the
``core_clk`` pin up to the first inverter, which the tree builder had left
25 um north of the pin between the framer pins. ``flow/cts.tcl`` now moves
each tree's first cell to its pin before the repair, and the detailed placement
takes it to the nearest free site.

Run 8
~~~~~

The root of ``core_clk`` now sits level with its pin and the edge piece is
gone.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
     - run 8
   * - flow setup slack after the tree, estimate (ns)
     - -0.975
     - -0.086
     - -0.083
   * - flow setup slack at global routing (ns)
     - -0.112
     - +0.024
     - +0.047
   * - sign-off setup slack, slow (ns)
     - +0.379
     - +0.432
     - +0.400
   * - sign-off hold slack, fast (ns)
     - +0.079
     - +0.081
     - +0.054
   * - sign-off clock latency, skew (ns)
     - not kept
     - 1.91, 0.16
     - 1.92, 0.15
   * - port register skew, slow (ns)
     - not kept
     - 0.054
     - 0.045
   * - clock slew, typical (ps)
     - not kept
     - 109
     - 109
   * - narrow trunk pieces off pins
     - 5 (27 um)
     - 5 (27 um)
     - 4 (0.08 um)

The worst setup path of run 8 is a read of ``u_bank1`` into ``rd_data[30]``,
and the worst hold path the write data of ``u_twiddle2`` at its SRAM input.

Global routing
--------------

Global routing reserves 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5, set before routing in ``flow/global_route.tcl`` (the placer saw a flat
30%). In run 8 the first routes overflowed on 3,195 gcell edges, and the
router's extra passes cleared them. Its congestion report put the tightest area
at (691, 878) um, in the butterfly east of the framer channel's mouth, at 95%
of what detailed routing can fill, with no gcell above 100%, so the reserves
were kept.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - Metal2
     - 26.5%
   * - Metal3
     - 24.4%
   * - Metal4
     - 19.4%
   * - Metal5
     - 14.9%

The repair on global routes inserted 307 buffers for slew and capacitance and
89 hold buffers, and closed the test input paths of run 7 with 38 buffers and
380 resized cells.

Antennas are repaired on the global routes with a 30% margin below the rules'
ratios (``flow/antennas.tcl``), which added 5 diodes. The detailed router then
mended 115 nets with jumpers and one more diode, and ``check_antennas`` found
nothing. The SRAM LEFs carry their own antenna areas, so their pins are counted
too.

Detailed routing and finishing
------------------------------

Detailed routing on Metal2 to Metal5, with Metal1 only for pin access, went
from 305 violations to none in four passes. The routed signal wire is 2.45 m
long with 330,317 vias. Fill is ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.
The GDS is the flow's KLayout merge. It holds a pin shape (datatype 2) and a
label (datatype 25) for all 168 signal ports and for ``VDD`` and ``VSS`` on
TopMetal1, and its vias are present.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
   * - design area (cells and macros)
     - 1,972,297 um2, 52%
   * - fill cells
     - 442,654
   * - router violations
     - 0
   * - static drop, VDD and VSS (flow's own estimate)
     - 1.17%, 1.30%

The flow's drop estimate is not the block's figure. It runs with the
platform's wire resistances for signal estimates and a default switching
activity, and comes out about 13 times above sign-off's 0.09%;
``runs/signoff.rst`` (run 6) takes the difference apart.

Checks
------

On the final DEF of run 8 the sign-off command passed its ``slack``,
``electrical`` and ``clocks`` checks, and in a second run ``placement``,
``grid``, ``antenna``, ``macros`` and ``routing``, and in a third ``drc``
(the kit's main deck, 13 minutes). A repeat of run 8 with the register port's
``scan_en`` buffers and nets under different names, which the sign-off
netlist reader needs, gave the same slacks.

``scripts/check_clock_nets.py`` fails on 101 trunk wire pieces out of 2,929
(87 um of 71,200 um), all of them ``TAPER`` pieces that the router writes at
default width. 97 are the last 0.02 to 2.3 um before a via stack down to a cell
pin, where double spacing can't be kept, and the other four are slivers of
0.02 um within a wide wire. The router does not hold a request to leave the
clock nets untapered, and routing the trunk first changed nothing. With 102 of
the pieces of run 2 written back at full width in a copy of the DEF, the
router's checker found one spacing violation, so most of them could be wide.
The check counts lower-layer pieces within 3 um of a pin as stubs. The same
allowance for tapered Metal4 and Metal5 pieces would pass the 97 near pins and
leave the four slivers.

Open points
-----------

* The trunk check above fails on the tapered pieces near pins.
* The flow's paths from ``scan_en`` and ``test_mode`` into ``reg_clk``
  registers get 1.4 ns under the crossing bound, because the mean clock
  latency is part of the input delay. Run 8 meets them at global routing by
  0.047 ns. Sign-off never times them.
* LVS, IR drop by the sign-off command and the stricter antenna deck were not
  run.
* The flow's final report extracts one corner and reads it for both, so its
  fast-corner hold differs from sign-off's. The sign-off figures are the ones
  above.
* Hold at the fast corner is met by 0.054 ns. The flow keeps a 0.1 ns margin
  at the clock tree and at global routing.

Release 1.1
-----------

The release 1.1 layout took the same clock tree and routing settings on the
smaller outline, with four changes. Placement no longer keeps the buffers of
its timing-driven passes (``GPL_KEEP_OVERFLOW`` 0), so ``repair_design`` after
placement and the repairs behind the tree and at global routing buffer the
legal placement (``runs/area.rst`` gives the counts). On the first such layout
the tree builder hung all eleven top buffers of the ``reg_clk`` tree on the
port, over the fan-out limit of 8, which sign-off's electrical check failed.
``flow/cts.tcl`` now splits a clock port with more than 8 loads under one more
level of buffers by place (``Clock port reg_clk: 11 loads under 2 buffers``),
which every sink of the port passes alike. Rows are filled with the wide plain
fillers first (120,587 fillers against 440,814).

The release runs showed two more faults at the macros. The router held a
trunk via pad to the layer's spacing from an SRAM's Metal4 supply pin, 0.275
um, so ``flow/route_setup.tcl`` now puts a Metal4 obstruction ring of 0.21 um
around every macro. Then the gated tree of the clipper had a buffer north of
``u_polar0`` driving a buffer south of it. The trunk may not cross a macro, and
the east pair is flush with the core's edge, so the wire ran 1.97 mm around
the macro's west end and the clock slew at the far buffer reached 0.421 ns at
the slow corner, over the 0.4 ns limit. ``flow/cts.tcl`` now gives every tree
cell whose driver lies across a macro a repeater at the middle of the macro's
open side, which halves that wire. Seven were placed, five beside the east
pair and two beside the west pair, and the same net now has 710 um of wire.

Clock tree figures at the slow corner from the flow's final report, with
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - buffers and inverters
     - register latency (ns)
     - SRAM clock pins against the register mean (ns)
   * - release 1.0, ``core_clk``
     - 953
     - 1.758 to 1.925, mean 1.875
     - -0.287 to -0.362
   * - release 1.1, ``core_clk``
     - 931, 7 of them repeaters beside macros
     - 1.491 to 1.769, mean 1.636
     - -0.238 to -0.413
   * - release 1.1, ``reg_clk``
     - 20
     - 0.288 to 0.343
     - none

At the fast corner the SRAM pins lead by 0.111 to 0.180 ns. The SRAM whose
clock passes a repeater, ``u_polar1``, leads least. The clock networks have
957 nets with a largest fanout of 8.

Global routing read more congestion than in 1.0. The congestion map's
tightest gcell lies at (705.6, 1137.6) um, between the butterfly and the north
pin band, at 109% of what detailed routing can fill, and 0.2% of the die is
above 100%, against 96% and none in 1.0. The final report left 150 tracks of
overflow over 41 gcell edges with the derated capacity of
``flow/fastroute.tcl``, every one of them with free physical tracks, and 136
of them on Metal2.

.. list-table::
   :header-rows: 1

   * - layer
     - usage, release 1.0
     - usage, release 1.1
   * - Metal2
     - 26.5%
     - 28.3%
   * - Metal3
     - 24.7%
     - 27.5%
   * - Metal4
     - 19.4%
     - 21.4%
   * - Metal5
     - 14.6%
     - 18.0%
   * - overflow after global routing, derated capacity
     - 0
     - 150 tracks on 41 edges, all with free tracks
   * - global route wire length
     - 3,230,054 um
     - 3,416,739 um

A build with the placement density lowered from 0.62 to 0.58 spread the
clipper and gave more overflow (108 tracks against 62 in the same build at
0.62, tightest gcell 110%), so the density stays. The overflow counts against
the derating, which keeps room for the detailed router, and the detailed
router ended with no violation in 37 s on 8 threads. The trunk ECO, the
router's checker and sign-off's DRC found the layout clean
(``runs/signoff.rst``, run 7). The flow from synthesis to the routed GDS took
about 5 minutes, 2.5 of them in synthesis.

Release 1.2
-----------

Release 1.2 adds clock gates from synthesis (``runs/power.rst``), and the
tree carries them. The figures are from run 8 (commit ``1c8ca49``,
``runs/signoff.rst``); its final DEF equals that of the working build that
gave the tables below, byte for byte.

A gate that synthesis adds drives at most six registers, with no buffer
behind it where its registers lie close, and is then a leaf of the tree like
a register. The tree builder put a buffer behind 63 of the 207 gates, whose
registers lie apart; the net into such a gate, which may also reach
registers, is trunk. In the first build those nets reached registers and a
gate with a tree, the flow left them off the trunk rule and the trunk check
failed on them. The flow's trunk is now every clock net that drives a
buffer, an inverter or a gate with a tree behind it (``flow/clock_tree.tcl``),
as the check reads it: 325 of the 1,136 nets of ``core_clk``.

The tree was judged at the tree step in builds from the same placement:

.. list-table::
   :header-rows: 1

   * - build
     - buffers, levels
     - register latency, slow (ns)
     - what it showed
   * - release 1.1
     - 931, 10
     - 1.545 to 1.788, mean 1.644
     -
   * - 495 gates, 256 of them on the class table
     - 897, 13
     - 1.985 to 2.323, mean 2.089
     - 272 nets of fanout 2 where the builder paired gates
   * - class table behind a gate of its own (239 gates)
     - 980, 12
     - 1.738 to 2.173, mean 1.855
     - the root, a ``buf_4`` at the west edge, drives the first level across
       half the die (0.348 ns of slew, 0.410 ns after routing)
   * - the same, root as ``buf_16``
     - 980, 12
     - 1.485 to 1.934, mean 1.614
     - latency back to release 1.1; the output stage's branch 0.18 ns late
       behind nested gates
   * - the same, and the builder's own rebalancing of the placed tree
     - 980, 12
     - 1.642 to 2.068, mean 1.800
     - spread 0.02 ns less, latency 0.19 ns more: not kept
   * - no second gate behind the RTL's gates (202 gates), root ``buf_16``
     - 916, 11
     - 1.415 to 1.767, mean 1.509
     - kept: release 1.2

On the final layout, extracted, the flow's report gives at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock pins
     - registers
     - latency (ns)
     - mean against the clock's (ns)
   * - all registers of ``core_clk``
     - 5,394
     - 1.395 to 1.765
     - mean 1.526
   * - FFT data path, RTL gate
     - 1,386
     - 1.511 to 1.560
     - +0.014
   * - clipper lane, RTL gate
     - 2,078
     - 1.471 to 1.765
     - -0.021
   * - output stage, RTL gate
     - 125
     - 1.463 to 1.534
     - -0.016
   * - class table, RTL gate
     - 512
     - 1.532 to 1.552
     - +0.016
   * - free clock
     - 121
     - 1.395 to 1.644
     - -0.022
   * - synthesis gates at the banks
     - 4 x 82
     - 1.455 to 1.604
     - -0.038 to +0.040
   * - synthesis gates at the polar store
     - 2 x 108
     - 1.540 to 1.707
     - +0.118
   * - other synthesis gates
     - 544
     - 1.440 to 1.602
     - -0.055 to +0.027
   * - SRAM clock pins
     - 14
     - 1.118 to 1.340
     - -0.408 to -0.186

The registers spread over 0.370 ns (0.278 ns in release 1.1), and sign-off
reads a clock skew of 0.443 ns (0.329 ns), a latency of 1.605 ns (1.679 ns)
and a port-register skew of 0.096 ns (0.184 ns). The polar store's gated
registers and its SRAMs sit behind the repeater beside the east pair, which
costs their branch about 0.12 ns: the registers come 0.118 ns after the mean,
and the SRAMs lead by 0.186 ns instead of the planned 0.3 ns. The worst setup
path is no longer the polar read (``runs/signoff.rst``, run 8). The worst
clock-pin slew on the final layout is 0.217 ns at the slow corner (own check,
limit 0.4 ns; 0.333 ns in release 1.1).

Global routing ended with 134 tracks of overflow on 29 gcell edges against
the derated capacity (150 on 41 in release 1.1), 132 of them on Metal2, with
usage of 27.5%, 28.3%, 20.5% and 18.0% on Metal2 to Metal5. Detailed routing
ended clean. The flow from synthesis to the routed GDS took about 5 minutes
on 8 threads, 3 of them in synthesis.

Release 1.3
-----------

In run 8 the clipper lane's 2,078 registers, all behind one RTL gate, took
their clock between 1.471 and 1.765 ns, and all registers of ``core_clk``
between 1.395 and 1.765 ns. Walking the lane's tree on run 8's layout with
sign-off's parasitics showed where the spread came from:

* The gate sat at the north-west corner of ``u_polar1`` (placement puts a
  gate by its enable logic, not by its 2,078 sinks), while the sinks spread
  over 1,470 x 900 um, from x = 608 um to the east edge and from below
  ``u_polar0`` to above ``u_polar1``. About 120 of them (the tag delay
  line's bit 10 and the clipped results) lie beside the polar store's pins,
  in the channel between the polar macros and below ``u_polar0``.
* The tree builder splits sinks by halves of their spread, as if the macros
  were not there. One quadrant took the channel and the bay below together,
  with its driver in the channel. Its path ran from the gate west around
  ``u_polar1`` into the channel, east to x = 1,929 um, back west around
  ``u_polar0`` and east again below it: two macro repeaters and about
  2.2 mm of clock wire, so those registers came 0.33 ns after the rest of
  the lane (1.718 to 1.941 ns against 1.550 to 1.612 ns).
* The other branches of the lane, eight levels deep under the gate, were
  balanced within 0.06 ns. The polar store's synthesis gates and SRAMs sat
  behind the same repeater beside the east pair.

The fix is in the tree's set-up (``flow/clock_bays.tcl``, before the tree
is built; "Spikenard-CFR plan", Clocks). A bay is the room above, between or
below the two macros of a pair. A gate of 64 registers or more moves to the
centre of its sinks, and a gate with 16 or more registers in a bay where it
does not sit gets a copy at that bay's mouth, which takes them. Then every
clock sink in a bay (registers, gates and copies, not the SRAMs) hangs on a
buffer at the bay's mouth. The tree's top levels reach a bay only at its
mouth, and nothing in a bay is driven from across a macro.

.. list-table:: Trials at the tree step, from one placement
   :header-rows: 1

   * - build
     - all registers (ns)
     - clipper lane (ns)
     - macro repeaters
     - what it showed
   * - release 1.2's rules
     - 1.415 to 1.767
     - 1.488 to 1.767
     - 12
     - the lane's bay branch behind two repeaters
   * - gate copies in bays, gates left where placed
     - 1.937 to 2.146
     - 1.995 to 2.095
     - not recorded
     - spread within target, latency 0.5 ns higher, 13 levels
   * - copies only across a macro from the gate
     - 1.485 to 1.770
     - 1.519 to 1.757
     - not recorded
     - the gate sat west of ``u_polar0``, so no copy was made
   * - gates at their sinks' centre, copies in every other bay
     - 1.665 to 1.886
     - 1.693 to 1.732
     - not recorded
     - kept; after the spares went in it read 1.843 to 2.154 ns
   * - the same, and bay buffers for every sink in a bay
     - 1.627 to 1.827
     - 1.743 to 1.827
     - 3
     - kept: release 1.3

The fourth row met both targets at the tree step on release 1.2's
placement. On the placement with the spares it spread 0.311 ns after
routing: 11 macro repeaters, one branch crossing ``u_polar1`` twice, because
the top levels still ran from the channel over the upper macro and back. The
bay buffers took that away.

On the final layout of release 1.3, extracted, the flow's report gives at
the slow corner (run 9, ``runs/signoff.rst``):

.. list-table::
   :header-rows: 1

   * - clock pins
     - release 1.2 (ns)
     - release 1.3 (ns)
   * - all registers of ``core_clk``
     - 1.395 to 1.765 (0.370), mean 1.526
     - 1.651 to 1.897 (0.246), mean 1.817
   * - clipper lane, RTL gate and its three copies
     - 1.471 to 1.765 (0.294)
     - 1.769 to 1.856 (0.087)
   * - FFT data path, RTL gate and its two copies
     - 1.511 to 1.560
     - 1.800 to 1.867
   * - output stage, RTL gate and its copy
     - 1.463 to 1.534
     - 1.776 to 1.872
   * - class table, RTL gate
     - 1.532 to 1.552
     - 1.840 to 1.866
   * - free clock
     - 1.395 to 1.644
     - 1.652 to 1.855
   * - synthesis gates at the polar store
     - 1.540 to 1.707 (+0.118 against the mean)
     - 1.807 to 1.897 (+0.025 and +0.018)
   * - synthesis gates at the banks
     - 1.455 to 1.604
     - 1.651 to 1.855
   * - SRAM clock pins, lead on the register mean
     - 0.186 to 0.408
     - 0.290 to 0.436

Both targets are met: 0.246 ns over all registers (at most 0.28) and
0.087 ns in the lane (at most 0.15). The polar store's gates no longer trail
(+0.025 ns against +0.118 ns). The SRAM clock pins are built 0.3 ns ahead as
before; they came out between 0.290 and 0.436 ns ahead (``u_bank1``'s
``B_CLK`` the most), against 0.186 to 0.408 ns in release 1.2.

The cost is latency: the mean rose from 1.526 to 1.817 ns. The bay buffers
add a level, and the tree builder now puts a buffer behind 212 of the 213
gates that synthesis made (63 of 207 in release 1.2), which moves 477 nets of
``core_clk`` above the leaf level (325). The tree has 1,059 buffers against
916 and 11 levels as before. The clock network draws 6.08 mW on the workload
against 5.97 mW. The worst clock-pin slew is 0.297 ns at the slow corner
(0.217 ns; limit 0.4 ns), at the leaf below the bay buffer of ``u_polar0``.

The trunk ECO's first rounds left one net that the router put against the
same trunk piece in every round (``net37631``, beside
``clknet_leaf_2_core_clk``). A net that a round routes into a trunk violation
a second time is now kept on Metal2 and Metal3; the second round cleared it.
