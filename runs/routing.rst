Clock tree and routing runs
===========================

``cfr_top`` is taken from the detailed placement of the floorplan runs to a
routed layout, fill and GDS by the stock flow with the hooks in ``flow/``. The
placed database is the final one of those runs (37,228 cells, 51.9% at the
floorplan), and the netlist is ``build/synth/cfr_top.v``, the same file that the
placement used. Every run here used ``NUM_CORES=8`` and the tools that
``tools/`` names. From the clock tree to the GDS a run takes about 40 seconds,
so each change was run through to the end and judged stage by stage.

The routed design is shown in ``runs/img/cfr_routed.png`` (supply nets, fill and
the TopMetal layers hidden), drawn from the final DEF by OpenROAD's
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

After the tree, ``flow/cts.tcl`` gives the trunk its rule. The trunk is every
net of both networks that reaches no register or macro clock pin directly, 210
nets in all (202 on ``core_clk`` with the four clock gates' outputs, 8 on
``reg_clk``). They get a non-default rule of twice the minimum width and spacing
on Metal4 and Metal5 and are held to those two layers, by the router's own
per-net setting in ``tools/layout.tcl``. Metal5 capacity over the ten macros is
taken out of global routing in ``flow/route_setup.tcl``, so no trunk wire
crosses a macro (Metal1 to Metal4 are blocked by the macros themselves).
``flow/final_checks.tcl`` reports the tree and counts trunk wires over macros on
the extracted layout.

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
   * - final, ``core_clk``
     - 923
     - 9 to 11
     - 1.415 to 1.577, mean 1.506
     - -0.244 to -0.364
   * - final, ``reg_clk``
     - 18
     - 3
     - 0.460 to 0.464
     - none

At the fast corner the SRAM pins lead the register mean by 0.11 to 0.16 ns,
because the tree's delays shrink with the corner. No register lies more than 0.3
ns from its mean at either corner, the largest fanout in both networks is 8, and
the worst clock slew is 0.152 ns, at the ``reg_clk`` root buffer.

Runs
----

Tree trials
~~~~~~~~~~~

Three trees were built on the placed database before the first full run, with
the timing repair left out.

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
behind the tree the estimated setup slack was +0.450 ns, with 1,234 hold buffers
(0.8% more area), many at SRAM inputs, whose hold time at the fast corner
reaches 0.38 ns (the write mask of ``u_polar1``). Global routing had no overflow
and detailed routing ended clean. The sign-off run on the routed DEF then failed
one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
            scan_in[0], scan_in[1], scan_in[6], scan_in[7]

The scan chains are stitched after the flow has buffered its ports, so a chain
whose first flop sits near its port begins right at the port. The same path was
the worst hold path, ``scan_in[0]`` to the ``SCD`` pin of
``u_bank3.rd_data[14]`` at 0.020 ns. ``flow/cts.tcl`` now puts a buffer on each
data input whose net meets anything but a buffer or an inverter, before the
timing repair. That buffered the nine scan inputs and ``test_mode``.

Run 2
~~~~~

With the port buffers every checked item passed. Run 3 repeated run 2 from the
same placement with the flow targets ``do-cts do-route do-finish do-gds`` in one
call, and wrote the same DEF. Run 5 did the same after the tool's own commands
had moved to ``tools/layout.tcl``. Run 4 held the trunk by the flow's clock
layer range instead, which put 200 um of trunk on Metal2 and Metal3 and cost
0.07 ns of setup at global routing, so it was not kept.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 1
     - run 2
   * - setup slack, slow (ns)
     - +0.477
     - +0.471
   * - hold slack, fast (ns)
     - +0.020
     - +0.062
   * - worst hold path
     - ``scan_in[0]`` to ``SCD``
     - ``u_polar1.addr_q[7]`` to ``A_ADDR[7]``
   * - port buffers
     - 4 missing
     - pass
   * - clock latency, skew (ns)
     - 1.596, 0.149
     - 1.588, 0.167
   * - port register skew, slow (ns)
     - 0.065
     - 0.080
   * - clock slew, typical (ps)
     - 96
     - 96

The worst setup path of run 1 was a read of ``u_bank3`` into ``rd_data[28]``. In
run 2 it is ``u_engine.u_xbar.legs[81]`` into
``g_multiplier[1].u_cmul.a_wi[30]``, with the bank reads close behind.

Global routing
--------------

Global routing reserves 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5, set before routing in ``flow/global_route.tcl`` (the placer saw a flat
30%). The first routes overflowed on 2,266 gcell edges, and the router's extra
passes cleared them. Its congestion report put the tightest area at (504, 835)
um, in the butterfly east of the framer channel's mouth, at 92% of what detailed
routing can fill, with no gcell above 100%, so the reserves were kept.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - Metal2
     - 26.6%
   * - Metal3
     - 24.2%
   * - Metal4
     - 19.0%
   * - Metal5
     - 14.7%

The repair on global routes inserted 369 buffers for slew and capacitance and
183 hold buffers. Setup needed nothing, at +0.445 ns.

Antennas are repaired on the global routes with a 30% margin below the rules'
ratios (``flow/antennas.tcl``), which added 4 diodes. The detailed router then
mended 110 nets with jumpers, and ``check_antennas`` found nothing. The SRAM
LEFs carry their own antenna areas, so their pins are counted too.

Detailed routing and finishing
------------------------------

Detailed routing on Metal2 to Metal5, with Metal1 only for pin access, went from
402 violations to none in three passes. The routed signal wire is 2.44 m long
with 333,073 vias. Fill is ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only. The GDS
is the flow's KLayout merge. It holds a pin shape (datatype 2) and a label
(datatype 25) for all 168 signal ports and for ``VDD`` and ``VSS`` on TopMetal1,
and its vias are present.

.. list-table::
   :header-rows: 1

   * - figure
     - final layout
   * - design area (cells and macros)
     - 1,966,930 um2, 52%
   * - standard cell area
     - 745,240 um2
   * - fill cells
     - 443,763
   * - router violations
     - 0
   * - static drop, VDD and VSS (flow's own estimate)
     - 1.79%, 1.09%

Checks
------

On the final DEF of run 2 the sign-off command passed its ``slack``,
``electrical`` and ``clocks`` checks, and in a second run ``placement``,
``grid``, ``antenna``, ``macros`` and ``routing``.
``scripts/check_clock_slew.tcl`` with the sign-off parasitics read 0.166 ns as
the worst clock slew at the slow corner.

``scripts/check_clock_nets.py`` fails on 134 trunk wire pieces out of 2,849 (119
um of 66,600 um), all of them ``TAPER`` pieces that the router writes at default
width. 129 are the last 0.08 to 2.3 um before a via stack down to a cell pin,
where double spacing can't be kept, and the other five are slivers of 0.02 um
within a wide wire. The router does not hold a request to leave the clock nets
untapered, and routing the trunk first changed nothing. With 102 of the pieces
written back at full width in a copy of the DEF, the router's checker found one
spacing violation, so most of them could be wide. The check counts lower-layer
pieces within 3 um of a pin as stubs. The same allowance for tapered Metal4 and
Metal5 pieces would pass the 129 near pins and leave the five slivers.

Open points
-----------

* The trunk check above fails on the tapered pieces near pins.
* DRC and LVS with the kit's decks, IR drop by the sign-off command and the
  stricter antenna deck were not run.
* The flow's final report extracts one corner and reads it for both, so its
  fast-corner hold differs from sign-off's. The sign-off figures are the ones
  above.
* Hold at the fast corner is met by 0.062 ns. The flow keeps a 0.1 ns margin
  at the clock tree and at global routing.
