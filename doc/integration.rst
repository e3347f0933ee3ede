Spikenard-CFR integration
=========================

``cfr_top`` goes into the chip as one flat hardened block on IHP SG13G2. Its
core runs at 119.07 MHz on ``core_clk`` and its register port at 50 MHz on
``reg_clk``. It holds ten SRAM macros and takes VDD and VSS at 1.2 V on
TopMetal1 straps, which the chip feeds from its TopMetal2 grid. The ports and
registers are specified in "Spikenard-CFR interface", and the figures below
are read from the routed layout and the views that ``make views`` writes from
it.

Outline
-------

The die is 2201.28 x 1693.44 um (``DIEAREA`` of the final DEF), with the origin
at the south-west corner. The block uses Metal1 to TopMetal1, and its abstract
obstructs those six layers over the whole outline apart from the keep-out.
TopMetal2 belongs to the chip, and the block has nothing on it.

The 200 x 200 um corner in the north-east (x from 2001.28 to 2201.28 um, y from
1493.44 to 1693.44 um) is kept free for the chip's process and aging monitor.
The block has no cells, pins, wires or straps there on any layer. The abstract
leaves the corner open on every layer and gives the L-shaped outline on the
OVERLAP layer, for tools that check overlaps by it.

The chip may use the corner as it likes: the monitor, its supply and signal
wiring on any layer, TopMetal2 straps across it, and metal fill. Its shapes
must keep the kit's spacing from the corner's two inner edges, because the
abstract's obstructions end at those edges, and the five TopMetal1 straps of
the block that run up to the corner stop at y = 1491.80 um, 1.64 um short of
it.

Pins
----

Every signal pin is a 0.20 x 0.72 um shape on the die edge, its long side
pointing into the block: Metal3 on the west and east edges, Metal2 on the
south edge. Positions are those of the present layout and can shift by a few
micrometres between layouts. The LEF is the reference.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge, layer
     - position (um)
   * - core clock and reset, symbol strobe
     - ``core_clk``, ``core_rst_n``, ``sym_strobe``
     - west, Metal3
     - y 777 to 779
   * - framer stream
     - ``frm_valid``, ``frm_ready``, ``frm_last``, ``frm_data[31:0]``
     - west, Metal3
     - y 803 to 848
   * - modulator stream
     - ``mod_valid``, ``mod_first``, ``mod_env[15:0]``, ``mod_phase[15:0]``
     - east, Metal3
     - y 777 to 844
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[7:2]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``, ``reg_ack``, ``reg_err``
     - south, Metal2
     - x 1904 to 2119
   * - test controls, scan outputs
     - ``test_mode``, ``scan_en``, ``scan_out[8:0]``
     - south, Metal2
     - x 1894 to 1903
   * - scan inputs
     - ``scan_in[8:0]``
     - south, Metal2
     - x 2159 to 2177 (``scan_in[4:0]``), 2178 to 2181 (``scan_in[8:5]``)

The 168 signal pins and the two supply pins are all the block has. Every
output is driven by a buffer at its pin, and each scan output has one of its
own (``scan_out_buffer_0`` to ``scan_out_buffer_8``) after the last flop of its
chain. Every input meets one buffer or inverter, apart from ``reg_clk``, which
drives the two buffers at the root of its tree, and ``scan_en``, which drives
a buffer and an inverter. At 12 of the ``frm_data`` inputs (bits 0 to 7, 9,
14, 17 and 28) that cell was added by the hold repair and drives the input
buffer, and ``sym_strobe`` meets a buffer from the timing repair. Only
``sym_strobe`` carries an antenna diode.

Power
-----

VDD and VSS are TopMetal1 straps that run north-south over the whole core, 2.2
um wide and 75.6 um apart for each net, with VDD and VSS alternating every 37.8
um. The pins are the straps themselves.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - x of the strap centres (um)
     - y (um)
   * - VSS
     - 29
     - 23.68 + 75.6 k, k = 0 to 28
     - 10.71 to 1682.73
   * - VDD
     - 29
     - 61.48 + 75.6 k, k = 0 to 28
     - 11.12 to 1682.32

The five straps east of x = 2001.28 um (two VSS, three VDD) stop at y =
1491.80 um, below the keep-out. Inside the block the straps
feed the Metal1 rails directly, east-west Metal5 straps in pairs every 37.8 um,
and the Metal5 straps over each SRAM.

The chip feeds the straps from east-west TopMetal2 straps that cross them,
with a TopVia2 array at every crossing of the same net. At the workload's
55.7 mW (the sign-off power figure, typical corner, release 1.3) each rail
carries 46 mA, or 0.97 uA for every micrometre of the 29 VDD straps. A 2.2 um
strap has 9.5 mohm/um (0.021 ohm per square), so fed every P micrometres it
drops i r P^2 / 8 midway between two feeds: 0.03 mV at P = 150 um and 0.10 mV
at 300 um. The pitch of the chip's straps therefore matters little to the block,
but the block's sign-off figure rests on the grid below, and the chip must
provide at least that.

.. list-table::
   :header-rows: 1

   * - requirement on the chip's grid
     - value
   * - layer
     - TopMetal2, east-west, over the whole block outside the keep-out
   * - straps
     - a VDD and a VSS strap, each 10 um wide or wider, the VSS strap 5 um
       north of its VDD strap (rule TM2.bR wants 5 um between TopMetal2 lines
       wider than 5 um that run side by side for over 50 um)
   * - pitch
     - a pair every 150 um or closer, the first VDD strap centred at y = 30 um
       or lower
   * - joins
     - a TopVia2 array at every crossing with a block strap of the same net

At that pitch every 200 x 200 um density window of TopMetal2 holds a whole
pair. The IR check feeds the block at the crossings of this grid with its
straps, each a 2.2 x 10 um area: 316 points on VDD and 316 on VSS.
``scripts/power_sources.py`` reads them from the final DEF and prints them as
``[power] sources`` for the sign-off configuration:

::

    python3 scripts/power_sources.py --def build/flow/results/ihp-sg13g2/cfr/base/6_final.def \
        --pitch 150 --first 30 --width 10 --spacing 5

The requirements allow a static drop of 3% (36 mV) on each rail, from the
chip's supply pads to the cells. The block's own share is its drop below the
feed points, and the drop of the chip's grid and package comes on top of it.

.. list-table::
   :header-rows: 1

   * - rail
     - block's static drop, from the feed points
     - left for the chip's grid and package
   * - VDD
     - 1.37 mV (0.115%) at ``clkbuf_detour37170`` (448.1, 1027.7 um)
     - 34.6 mV
   * - VSS
     - 0.82 mV (0.068%) at ``clkbuf_3_0_0__00536_`` (719.8, 774.5 um)
     - 35.2 mV

The figures are those of the sign-off run at the release commit,
``runs/signoff.rst``, run 9 (release 1.3), with the workload's power at the
typical corner. The worst drop on VDD sits at the clock repeater beside the
west pair, and on VSS at a buffer of the FFT engine's gated tree. On the release 1.0 layout the flow's own estimate of the drop was about
13 (VDD) and 19 (VSS) times sign-off's, because it loads wire resistances meant for signal estimates and
a default switching activity. ``runs/signoff.rst``, run 6, compares the two.

Metal fill
----------

The block's GDS holds no metal fill. Its rows hold ``sg13g2_fill_8``,
``sg13g2_fill_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1`` filler cells, whose
only metal is the Metal1 rails.
The kit's density rules are met at the chip level, so the chip's fill must
cover the block like any other area, on Metal1 to TopMetal2, keeping the kit's
fill spacing from the block's shapes.

.. list-table::
   :header-rows: 1

   * - rule
     - layers
     - density
     - area
   * - M1.j, M1.k, Mn.j, Mn.k
     - Metal1 to Metal5
     - 35% to 60%
     - whole chip
   * - MnFil.h, MnFil.k
     - Metal1 to Metal5, with fill
     - 25% to 75%
     - every 800 x 800 um window, stepped by 400 um
   * - TM1.c, TM1.d, TM2.c, TM2.d
     - TopMetal1, TopMetal2
     - 25% to 70%
     - whole chip

An 800 x 800 um window covers about a sixth of the block, so the block's own
densities matter to the chip's fill. ``make drc-density`` runs the kit's density
rules on the block alone and lists, window by window, where it lies below the
minimum; ``runs/drc_extra.rst`` gives the figures of the release 1.1 layout
(Metal2 at 16.0% over the die and below 25% in every window), and those of
release 1.4 and ``cfr2l`` (Metal2 at 15.86% and 15.10%). The keep-out takes
fill as the monitor allows.

The kit's extra DRC rules, the latch-up rules LU.c and LU.c1 among them, ran
clean together with the main deck on the layouts of releases 1.1 to 1.4
(862 rules; release 1.4 in 1,449 s) and of ``cfr2l``'s release (1,800 s)
(``runs/drc_extra.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mean clock arrival at the registers, slow / typical / fast (ns)
     - registers
   * - ``core_clk``
     - 8.398 ns (119.07 MHz)
     - 1.895 / 1.190 / 0.816
     - all registers and the ten SRAMs, apart from the register port's
       ``reg_clk`` side
   * - ``reg_clk``
     - 20 ns (50 MHz)
     - 0.331 / 0.207 / 0.141
     - the register port's ``reg_clk`` side

The arrivals are sign-off's, with the block's own derates (at the slow corner
1.113, the 5% on-chip variation and the 6% aging), on release 1.4's layout in
run 13. At the slow corner the core registers arrive from 1.85 to 2.12 ns
(run 13, own clock spread check). Sign-off's latency rose from 1.605 ns on
release 1.2 to 1.895 ns at the slow corner, and the registers lie closer
together (``runs/routing.rst``, Release 1.3). The clock pins of the
ten SRAMs are built about 0.3 ns ahead of the register mean at the slow
corner (0.29 to 0.44 ns in the flow's report of the final layout). Release 1.2
added 202 clock gates that synthesis made, each driving up to six registers,
and release 1.3 adds six copies of the RTL's gates and a buffer at the mouth
of each bay beside the macro pairs; the registers behind them all arrive
within the same range.

The two clocks are asynchronous and may come from unrelated sources. The
block has no path from port to port, and every port is timed against one
clock. Inside the block every crossing is a four-phase handshake whose request
and acknowledge pass a two-stage synchronizer, and whose data fields hold
still while the request or the acknowledge is high. The block's constraints
bound each crossing path at 8 ns from clock to clock and check no hold on it.
These paths stay inside the block and have no arc in the timing views.

Port budgets are the time left outside the block, counted from the clock edge
as it arrives, on average, at the block's registers. An input must be settled
at its pin by the budget after that edge, and an output leaves the chip the
budget to its capturing register, setup included. Every minimum is 0 ns, so
the block meets hold by itself against an input that changes right at that
edge. For the budgets to hold as written, the chip clocks the framer, the
timing unit and the modulator with the block's registers, which means taking
the block's ``core_clk`` pin as a sink with the tree latency above.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input budget (ns)
     - output budget (ns)
   * - ``frm_valid``, ``frm_data``, ``frm_last``, ``frm_ready``
     - ``core_clk``
     - 3.8
     - 3.8
   * - ``sym_strobe``
     - ``core_clk``
     - 3.0
     -
   * - ``mod_valid``, ``mod_first``, ``mod_env``, ``mod_phase``
     - ``core_clk``
     -
     - 4.6
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``,
       ``reg_ack``, ``reg_err``
     - ``reg_clk``
     - 8.0
     - 8.0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``, ``scan_en``
     - ``core_clk``
     - 4.2
     - 4.2
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 10.0
     - 10.0

The budgets assume a ``sg13g2_buf_4`` driving each input and 20 fF on each
output. In scan shift, with both clocks at 40 ns, every scan port has 12 ns.

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each is
asserted at once and released through a two-stage synchronizer in every
domain it reaches, so the chip may drive them from any source. Each must stay
low for at least 80 ns, alone or together, and they may be released in any
order. A domain is ready two of its own clock edges after its release. From
two or three ``reg_clk`` edges after ``core_rst_n`` falls until four or five
after it rises, a register access ends with ``reg_err`` and reaches no
register, except while ``reg_rst_n`` holds and until the fourth ``reg_clk``
edge after it rises: the port's copy of the core's reset state then shows the
core up, a request waits for the port to settle, and after both resets
together it may be served with no refusal ("Spikenard-CFR interface", section
Resets during a transfer). The block bounds the path from
each reset pin to its registers at 8 ns and checks no hold on it. The timing
views show setup arcs from the synchronizers' recovery checks on both pins,
and the chip should time the pins with the same 8 ns bound rather than as
synchronous inputs.

Test
----

``test_mode`` and ``scan_en`` must be tied low in the exciter, and the
functional views hold them so. ``scan_en`` switches every scan flop to its scan
input, and opens every clock gate. ``test_mode`` bypasses the reset
synchronizers, holds the five clock gates of the RTL open and disables every
SRAM; the gates that synthesis adds (release 1.2) follow their enables when
``scan_en`` is low, as in scan capture. The tester holds both high, and both
resets high, for the whole shift.

.. list-table::
   :header-rows: 1

   * - chains
     - input, output
     - clock
     - flops
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 674 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``core_clk``
     - 675
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 80

The 5,473 scan flops are muxed-D flops on the rising edge, and no chain
crosses a clock domain. The SRAMs and the first stages of the five
synchronizers are not in any chain, and neither are the 127 spare flip-flops
that are still free. Release 1.4 adds the phase alarm register to chain 7,
which held 674 flops in release 1.3. The lengths are those that the scan
shift check traced on the release layout.

In scan shift both clocks run at 40 ns (25 MHz), and every scan port has a
budget of 12 ns. ``cfr_top_shift.sdc`` holds these constraints, with
``test_mode`` and ``scan_en`` held high, and the shift views
(``cfr_top_shift_slow.lib`` and the others, Views below) carry the scan ports'
arcs, so the chip can time the shift through the block's scan ports. On release 1.4 sign-off met the shift with
+4.114 ns of setup slack at the slow corner, the reset recovery checks
included, and +0.080 ns of hold slack at the fast corner (runs 10 and 13).

The contents of every SRAM, the twiddle table included, are undefined after a
core reset or a scan test. Software loads the twiddle and tone-class tables
again before it sets ``CTRL.run`` ("Spikenard-CFR interface", section Resets).

Views
-----

``make views`` writes every view from the routed layout into ``build/views/``
and checks them, and ``make signoff`` runs it after the sign-off run on the
same layout, so the views are those of the layout that passed. A view that
can't be written, read back or matched to the flat timing fails the build.
Each timing view holds one mode at one corner and is written in a session with
only that corner loaded, from the mode's constraints at the corner's role and
without the driving cell on the inputs, which the model writer would otherwise
count into every arc. The block's clock tree is propagated inside the views.
Release 1.4.1 and 2.0.1 add the shift views and give every timing view its
mode in the file name (release 1.4 and 2.0 shipped ``cfr_top_slow.lib`` and so
on, functional only).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner
   * - ``cfr_top.gds``
     - layout with the cells and SRAMs merged, a pin shape and label for
       every signal port, and the VDD and VSS straps labelled on TopMetal1
     -
   * - ``cfr_top.lef``
     - abstract: outline, pins with antenna areas, supply straps,
       obstructions on Metal1 to TopMetal1 less the keep-out
     -
   * - ``cfr_top.v``
     - netlist of the routed block, fill cells left out
     -
   * - ``cfr_top_func.sdc``
     - functional constraints: clocks, port budgets, drivers and loads, test
       inputs held low, reset and crossing bounds, ideal clocks, no derates
     -
   * - ``cfr_top_shift.sdc``
     - scan shift constraints: both clocks at 40 ns, 12 ns budgets at every
       port, test inputs held high, ideal clocks, no derates
     -
   * - ``cfr_top_func_slow.lib``, ``cfr_top_shift_slow.lib``
     - timing views, with 6% aging on every cell delay
     - 1.08 V, 125 C
   * - ``cfr_top_func_typ.lib``, ``cfr_top_shift_typ.lib``
     - timing views
     - 1.20 V, 25 C
   * - ``cfr_top_func_fast.lib``, ``cfr_top_shift_fast.lib``
     - timing views
     - 1.32 V, -40 C (SRAMs -55 C, their only fast view)
   * - ``cfr_top_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the routed block, extracted with the flow's RC rules
     - capacitance 12% above nominal, nominal, 12% below

The shift views are written from the shift constraints, so ``test_mode`` and
``scan_en`` are held high in them and have no arc, as both are held low in the
functional views. The chip must hold them so in its own shift mode. Every
scan input has a setup and a hold arc and every scan output a clock-to-output
arc, and the other ports keep the arcs that timing finds through the scan
flops' data pins at 40 ns.

Variation and the chip's derate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip applies its on-chip variation to the block as to any cell, and a
derate on a cell moves its delay arcs and never its checks. The views are
written to suit that:

* The setup, hold and recovery arcs of the inputs carry the block's own
  variation, 5% on cells and nets (with the aging at the slow corner, as in the
  block's sign-off), with clock reconvergence pessimism removed.
* The clock-to-output arcs carry none beyond the aging in the slow views.

The chip must therefore derate the clock-to-output arcs and leave the checks
alone:

.. code-block:: tcl

   # typical and fast views
   set_timing_derate -late -cell_delay 1.05 [get_lib_cells cfr_top_func_typ/cfr_top]
   set_timing_derate -early -cell_delay 0.95 [get_lib_cells cfr_top_func_typ/cfr_top]
   # slow views, whose early arcs carry the aging too (0.95 / 1.06)
   set_timing_derate -late -cell_delay 1.05 [get_lib_cells cfr_top_func_slow/cfr_top]
   set_timing_derate -early -cell_delay 0.896 [get_lib_cells cfr_top_func_slow/cfr_top]

With the slow view's late arcs aged by 1.06, the late delays then come out at
the 1.113 (1.05 x 1.06) of the block's own sign-off. With 0.95 in place of
0.896 at the slow corner, every early arrival would read about 6% late, which
hides hold misses at the chip. Under this derate no port of any view is more
than 3.1 ps optimistic against the block's sign-off setting, and that one is
the early arrival of ``cfr2l``'s ``scan_out[2]`` at the slow corner (run 15
and the views build of ``81f235e``). The views are meant for setup at the slow
corner and for hold at the fast corner, as the block's own sign-off judges
them.

The SRAMs' fast view is characterized at -55 C, the cells' at -40 C, and an
SRAM's hold requirement grows with temperature. The block's constraints give
every SRAM clock pin 0.06 ns more hold uncertainty to cover the difference
(derived in "Spikenard-CFR plan", section Clocks), so the fast view's hold
inside the block already holds at -40 C. Those pins carry 0.6 ns of setup
uncertainty in the constraint views and in the block's sign-off, given at the
pin, since a pin's uncertainty takes the place of its clock's on both sides:
the larger of the two clocks' values, although only ``core_clk`` reaches them
("Spikenard-CFR plan", section Clocks). The constraint views list both sides
for every SRAM clock pin.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` times every view against the routed block that it stands for.
The view is placed as the only instance of a harness whose ports are the
block's, the routed netlist is read with the corner's SPEF and its clock tree
propagated, and both are timed under the mode's constraints file as the chip
gets it. For every input we compare the worst setup and hold slack, and for
every output the latest and earliest arrival. The netlist is timed as the
harness's top itself, because in OpenSTA a load set on a harness port does not
reach a port net that carries the block's parasitics (20 fF moved no flat
arrival).

The boundary conditions are the ones that the port budgets assume:

* Every input, the clocks included, is driven with a 0.1 ns transition. A
  ``sg13g2_buf_4``, the driver of the budgets, gives that at the slow corner
  into 0.05 pF, about the clock pin's load, and the data inputs load it less
  (4.5 to 33 fF, ``scan_en`` 79 fF). The same value is used at every corner,
  next to the views' 0.0966 ns table point.
* Every output drives 20 fF, the load of the constraints.

Each view is compared in two settings:

* As written: the view without a derate against the flat block as the view
  was written, that is with 5% on the paths into the port checks and nothing
  on the output paths, and at the slow corner with the same aged libraries.
  The view may be no more than 10 ps optimistic and no more than 50 ps
  pessimistic at any port. An optimistic view hides a miss at the chip, and
  10 ps is a fifth of the 0.05 ns hold uncertainty that the chip keeps at its
  own flops. A pessimistic view only costs the chip margin, and 50 ps is 0.6%
  of the 8.398 ns clock period and a fifth of the 0.25 ns setup uncertainty.
* Derated: the view under the chip's derate above against the flat block under
  its own sign-off setting. The view may be no more than 10 ps optimistic.

The model writer gets two kinds of port check optimistic against the flat
block, and every view carries a margin on them before it is written to
``build/views/``. Each margin is derived from its cause, which is measured on
the routed block at the view's mode and corner in timing sessions of their
own. The comparison is never read for a margin. It judges the margined view
with the tolerances above, so an arc that a later writer, constraint or layout
makes optimistic fails the build, and a margin larger than its cause needs
shows as pessimism and is held to 50 ps.

The first cause is the clock latency that the reset pins' bound ignores.
``core_rst_n`` and ``reg_rst_n`` have no clock, and the constraints bound
every path from them to 8 ns with ``-ignore_clock_latency``. The model writer
turns these paths into recovery arcs against the clock of each register that
they reach. The arc is the worst, over those registers, of data arrival plus
recovery time less the register's early clock latency, while the chip applies
the same 8 ns bound to the arc and ignores only the latency at the view's
clock pin. For every register *r* that the pin reaches, with slack *s(r)*
under the bound and early clock latency *L(r)*, the view therefore reads the
pin's slack as the least *s(r) + L(r)*, and the block's is the least *s(r)*.
The margin is the difference, rounded up to the picosecond. In the functional
mode both minima fall on the same register, ``u_reg_port.u_core_down`` on
``reg_clk``, so the margin is that register's latency (0.195 ns in ``cfr``'s
typical view). The ``core_clk`` reset synchronizer that ``core_rst_n`` also
reaches sits 1.10 ns into the tree, so the latest latency that a pin reaches
would overstate the margin by 0.9 ns. In shift mode ``test_mode`` takes
``core_rst_n`` to 1,019 register pins of ``cfr``. At the slow corner the least
slack falls on ``u_reg_file.class_table[29]``, 1.83 ns into the ``core_clk``
tree, and the least slack plus latency on ``u_reg_port.hold_addr[0]``, 0.25 ns
into the ``reg_clk`` tree, and the margin (780 ps) is neither latency. These
register figures come from a session with the causes' setting that listed
every register on the same layouts.

The second cause is the aging at the slow corner. The slow views carry the 6%
in their delay tables, where the block's sign-off puts it into the late derate
(1.113). The two agree on paper, but the effective-capacitance delay
calculation reads the aged tables a few picoseconds faster on some paths, so
an input check of a slow view can read looser than the block under its
sign-off setting. Every input check is timed both ways on the flat block, and
the largest gain of the aged tables over the derate, rounded up to the
picosecond, is the view's one figure. It is added to every setup, hold and
recovery check of the view. Both sides agree exactly at the typical and fast
corners, which have no aging, so the figure is zero there.

These are the margins of the views build of ``81f235e`` on the layouts of
releases 1.4 and 2.0, in picoseconds, with the measured cause in
parentheses. The reset pins get their latency margin plus the aging figure.

.. list-table::
   :header-rows: 1

   * - product, view
     - ``core_rst_n`` latency
     - ``reg_rst_n`` latency
     - aging, every check
   * - ``cfr`` func slow
     - 281 (280.8)
     - 256 (255.6)
     - 8 (7.6)
   * - ``cfr`` func typical
     - 196 (195.5)
     - 179 (178.7)
     - 0
   * - ``cfr`` func fast
     - 143 (142.9)
     - 133 (132.4)
     - 0
   * - ``cfr`` shift slow
     - 780 (779.7)
     - 281 (280.2)
     - 8 (7.6)
   * - ``cfr`` shift typical
     - 472 (471.1)
     - 195 (194.5)
     - 0
   * - ``cfr`` shift fast
     - 321 (320.1)
     - 141 (140.9)
     - 0
   * - ``cfr2l`` func slow
     - 274 (273.7)
     - 273 (272.6)
     - 11 (10.2)
   * - ``cfr2l`` func typical
     - 190 (189.6)
     - 190 (189.4)
     - 0
   * - ``cfr2l`` func fast
     - 140 (139.9)
     - 139 (138.8)
     - 0
   * - ``cfr2l`` shift slow
     - 271 (270.6)
     - 273 (272.1)
     - 11 (10.2)
   * - ``cfr2l`` shift typical
     - 187 (186.5)
     - 188 (187.9)
     - 0
   * - ``cfr2l`` shift fast
     - 135 (135.0)
     - 137 (136.8)
     - 0

The largest aging gain is that of ``frm_data[0]``'s setup on ``cfr`` and
``frm_data[31]``'s on ``cfr2l``, in both modes. The views as written are
unchanged, and every measured latency comes within 0.7 ps of the optimism that
the comparison found in them before the change (run 15), so the derivation
holds. A new product gets its margins from the same measurement, with no table
to write.

``make views`` expects the comparison to fail on three copies of the typical
functional view, and fails itself where the comparison passes one of them:

* ``frm_valid``'s setup arcs moved 100 ps early, which must read optimistic;
* the view as written with ``core_rst_n``'s recovery arcs moved 50 ps early,
  then margined from the causes as every view is, which must read optimistic,
  since no margin absorbs a wrong arc;
* ``reg_rst_n``'s margin 100 ps larger than its cause, which must read
  pessimistic.

In the views build of ``81f235e`` on ``cfr`` they read as follows, and on
``cfr2l`` by 99.7, 49.4 and 100.7 ps::

    probe_func_typ: bare frm_valid setup_slack: view 3.8914, flat 3.7911 ns, optimistic by 100.3 ps
    probe_recovery_func_typ: bare core_rst_n setup_slack: view 6.8285, flat 6.7792 ns, optimistic by 49.3 ps
    probe_margin_func_typ: bare reg_rst_n setup_slack: view 7.6205, flat 7.7208 ns, pessimistic by 100.3 ps

Every port of every view is within the tolerances after the margins (views
build of ``81f235e``). As written, no view is more than 1.7 ps optimistic
(``cfr``'s ``mod_phase[11]`` early arrival at the slow corner) or 17.1 ps
pessimistic (``cfr2l``'s ``frm_data[24]`` hold at the slow corner, 11 ps of
which is the aging margin). The release notes give each view's worst ports.
``build/views/LEVEL/work/compare/`` holds each view's table of every port, and
``build/views/LEVEL/work/margins_*.tsv`` its margins with their causes.

Read-back checks
~~~~~~~~~~~~~~~~

The checks read the LEF back into OpenROAD, the six Liberty views into
OpenSTA, and each constraints file into OpenSTA against the netlist, where any
warning of the reader (an object that matches nothing) fails. These are the
results of run 15 on release 1.4's layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - LEF outline against the DEF's die
     - 2201.28 x 1693.44 um both
   * - LEF pins
     - 168 signal pins, the netlist's ports; VDD 29 and VSS 29 straps, all on
       TopMetal1
   * - LEF obstructions
     - Metal1 to TopMetal1 and OVERLAP, none on TopMetal2 or in the keep-out
   * - Liberty ports and arcs, each mode and corner
     - 168 ports, 335 arc sets (156 clock to output, 87 setup, 84 hold, and
       the clocks' width, period and tree arcs); only ``test_mode`` and
       ``scan_en`` without an arc
   * - shift views
     - 9 scan inputs with setup and hold arcs, 9 scan outputs with clock to
       output arcs
   * - ``core_clk`` to ``mod_valid`` at 20 fF, functional
     - 3.665 ns slow, 2.139 ns typical, 1.384 ns fast
   * - ``core_clk`` to ``scan_out[0]`` at 20 fF, shift
     - 2.961 ns slow, 1.746 ns typical, 1.134 ns fast
   * - spare list against the final DEF
     - 576 spares in 16 groups, 7 used by release 1.4 in group ``r0c4``, the
       others tied and free
   * - constraints, each mode, against the netlist
     - no warning; both clocks at the mode's period; ``test_mode`` and
       ``scan_en`` at 0 (func) or 1 (shift); 172 input and 156 output delays

With several corners in one session the fast view would get the slow
corner's clock-to-output. Here the fast figure is well under half the slow
one, so each view holds its own corner alone.

Spare cells and metal-only changes
----------------------------------

The base layers carry 576 spare cells in 16 groups of 36: 15 on a grid over
the band between the macro rows and one in the register port's strip east of
the south row ("Spikenard-CFR plan", Spare cells). The view
``cfr_top_spares.tsv`` lists every spare of the final layout, one line each,
written from the final DEF and read back against it by ``make views``:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - ``spare_<group>_<kind><n>``, for example ``spare_r0c3_dff0``
   * - ``kind``
     - ``inv``, ``buf``, ``nand2``, ``nor2``, ``a21oi``, ``o21ai``,
       ``a22oi``, ``xor2``, ``xnor2``, ``mux2`` or ``dff``
   * - ``master``
     - the library cell (X1 sizes; ``dff`` is ``sg13g2_sdfrbpq_1``)
   * - ``x_um``, ``y_um``, ``orient``
     - lower-left corner and orientation
   * - ``group``
     - ``r<row>c<column>`` on the grid, rows from the south, or ``strip``

Every free spare has its inputs tied low through a shared tie cell and its
outputs open. The free spare flip-flops are off the clock tree and the scan
chains, with clock, data, scan and reset tied low. A spare that a release has
used is listed with its kind and group under the name it now has, since a
spare flip-flop that becomes a register of the RTL takes that register's
name.

The metal-only flow of release 1.4 (``make spare-eco ECO_CHANGES=LIST
ECO_VARIANT=NAME`` on the base layout of release 1.3, ``runs/eco.rst``) runs
at commit ``9205684``. It checks the change list first, routes only the nets
that the list touches, holds every other wire, the clock trunk among them,
and writes the GDS of the changed layout. Its scripts stay in ``flow/eco``.
A later metal-only change on the spares of releases 1.6, 2.2 or 3.2 takes the
same steps on that release's layout.

Hand-off 1.6.1, 2.2.1 and 3.2.1
-------------------------------

These keep the layouts of releases 1.6, 2.2 and 3.2: their DEF and GDS match
the releases' hash files byte for byte. The constraint views
``cfr_top_func.sdc`` and ``cfr_top_shift.sdc`` now give every SRAM clock pin
0.6 ns of setup uncertainty beside its 0.11 ns of hold uncertainty (Views,
Variation and the chip's derate, above). A chip constraint file that sets uncertainty on those pins itself must give
both sides, or the side left out is timed with none. The netlist, LEF, SPEF
and Liberty views are byte for byte those of 1.6, 2.2 and 3.2, written again
from the same layouts.

Releases 1.6, 2.2 and 3.2
-------------------------

These releases keep the netlists, outlines and ports of 1.5, 2.1 and 3.1 and
route each product again, with the clock tree evened out and slew mended on
sign-off's parasitics after routing and a keep-out that holds the clock trunk
twice the spacing from the supply grid's patches and vias. Buffers join the
clock tree and a few long signal nets and every net is routed anew, so every
mask changes and the chip takes the whole GDS. The ports of all three are those of
1.5, 2.1 and 3.1, pin for pin: ``cfr1k``'s by the own pin check against
``flow/pins/cfr1k.tcl``, and those of ``cfr`` and ``cfr2l`` compared with the
lists written from the layouts of 1.5 and 2.1. The views are written again,
and the port timing moves with them. ``CONFIG`` reads as before.

Releases 1.5, 2.1 and 3.1
-------------------------

These releases mend the register port's reading of the core's reset state
("Spikenard-CFR interface", Resets during a transfer) on every product. The
change is in the RTL of the port and the core's register file, so each
product is laid out again and every mask changes: a chip takes the whole GDS.
Each keeps the outline of its previous release (1.4, 2.0 and 3.0).
``cfr1k`` keeps the ports of 3.0 pin for pin, layer and shape (own pin check
against ``flow/pins/cfr1k.tcl``), so the chip's routes to it stay. ``cfr`` and
``cfr2l`` keep each port on its edge and in its band, but the order and
position of the ports within a band follow the new placement, so the chip
routes to them again from the new LEF. Laid out with the ports of 1.4 and 2.0
fixed, their new netlists left global routing one to 20 gcell edges over
capacity at the register port's corner and the lower polar macro's south-west
corner, and no change of the floorplan cleared it. The views are written
again from the new layouts, and the port timing moves with them. ``CONFIG`` reads as before
(0x11 on ``cfr`` and ``cfr1k``, 0x12 on ``cfr2l``). Every spare is free again.


Release 1.4
-----------

Release 1.4 changes the block's function for software and keeps the base
layers of release 1.3, so a chip that was laid out with 1.3 takes 1.4 by its
metal and via masks alone. Its ports, pin shapes and outline are those of
1.3 (sign-off's frozen check, 0 changes).

Software sees two additions ("Spikenard-CFR interface", Registers):

.. list-table::
   :header-rows: 1

   * - register
     - release 1.3
     - release 1.4
   * - ``STATUS[6]``
     - reads 0
     - phase_alarm: set by every phase step over ``PHASE_LIMIT``, also those
       that ``PHASE_STEPS`` does not count; cleared by a write of 1 to the
       bit or a core reset, and not by ``CTRL.clear_steps``
   * - ``CONFIG[7:4]``
     - reads 0
     - the metal revision, 1
   * - ``STATUS`` after reset
     - 0x1
     - 0x1

Software can tell the two releases apart by ``CONFIG``, which reads 0x01 on
1.3 and 0x11 on 1.4. A write of 1 to ``STATUS[6]`` is ignored on 1.3.

Only metal and via masks change. ``make mask-diff`` (at ``9205684``) compares the GDS of the
1.4 layout with that of 1.3 layer by layer: of 35 layers, Metal2, Metal3,
Metal4, Metal5 and Via1 to Via4 differ (runs 10 and 13), and no front-end
layer, contact or TopMetal layer does. The
new wiring lies on Metal2, Metal3, Via1 and Via2. On Metal4, Metal5, Via3 and
Via4 only shapes of the nets routed again were removed.

The change used 7 spares of group ``r0c4`` (a flip-flop, an OAI21, a NAND2,
an AOI21, a NOR2 and two inverters). 569 spares are left for later changes:

.. list-table::
   :header-rows: 1

   * - groups
     - free in each
   * - ``r0c0`` to ``r0c3``, ``r1c0`` to ``r2c4``, ``strip``
     - 36 (all)
   * - ``r0c4``
     - 29: 7 flip-flops, 8 MUX2, 8 AOI22, one NAND2, one NOR2, two buffers,
       one XOR2, one XNOR2; no inverter, AOI21 or OAI21 left

Two-lane derivative ``cfr2l``
-----------------------------

``cfr2l`` (release 2.0) is the same block with two clipper lanes, laid out on
an outline of its own. Its ports, registers and views are those of release
1.4 apart from ``CONFIG``, which reads 0x12, and the iteration figures that
"Spikenard-CFR interface" (Products) lists. Everything above holds for it
except the figures in this table. Those of ``cfr2l`` are from its release run
(``runs/signoff.rst``, run 13) and its views, those of release 1.4 from runs
10 and 11, and its ``reg_clk`` insertion delays and ``core_clk`` to
``mod_valid`` from run 13:

.. list-table::
   :header-rows: 1

   * - item
     - ``cfr`` (release 1.4)
     - ``cfr2l`` (release 2.0)
   * - die
     - 2201.28 x 1693.44 um
     - 2304.48 x 1772.82 um (4,085,428 um2)
   * - keep-out, north-east corner
     - x 2001.28 to 2201.28 um, y 1493.44 to 1693.44 um
     - x 2104.48 to 2304.48 um, y 1572.82 to 1772.82 um
   * - signal pins
     - 168
     - 168, on the same edges and layers; positions from the LEF
   * - TopMetal1 straps
     - VDD 29, VSS 29
     - VDD 30, VSS 31
   * - feed points at the TopMetal2 grid's crossings (every 150 um)
     - VDD 316, VSS 316
     - VDD 357, VSS 369
   * - static IR drop, VDD, workload
     - 0.115% (1.37 mV)
     - 0.087% (1.04 mV)
   * - ``core_clk`` insertion delay, slow
     - 1.895 ns
     - 2.144 ns (typical 1.299 ns, fast 0.862 ns)
   * - ``reg_clk`` insertion delay, slow, typical, fast
     - 0.331, 0.207, 0.141 ns
     - 0.344, 0.220, 0.155 ns
   * - ``core_clk`` to ``mod_valid`` at 20 fF, slow, typical, fast
     - 3.665, 2.139, 1.384 ns
     - 3.957, 2.280, 1.476 ns
   * - workload power, typical corner
     - 55.7 mW
     - 54.9 mW (clock tree 5.7 mW, SRAMs 25.8 mW, leakage 0.015 mW)
   * - spare cells
     - 576 in 16 groups, 7 used by release 1.4
     - 684 in 19 groups of 36 (six columns by three rows and the register
       port's strip), all free

The insertion delays are the sign-off run's mean clock arrival at the
registers, and the block's ports are timed against its own tree as in release
1.4 (Clocks and resets, above). The views of ``cfr2l``
are written and read back by ``make views LEVEL=cfr2l`` into
``build/views/cfr2l`` with the same checks: the LEF gives the outline above
and 168 pins, each of the six Liberty views 168 ports and 335 arc sets,
``core_clk`` to ``mod_valid`` takes 3.957, 2.280 and 1.476 ns at the slow,
typical and fast corners, both constraint files read against the netlist
without a warning, and every view is within the tolerances of its flat timing
(run 15).

Single polar macro derivative ``cfr1k``
---------------------------------------

``cfr1k`` (release 3.0) is release 1.4's function with the finished symbol in
one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (``u_polar.u_macro``) in place of the
two 512x64 macros, so the chip has nine BIST instances on this block where it
had ten. Its ports, registers, ``CONFIG`` (0x11), modes and budgets are those
of release 1.4, and its modulator stream is the same cycle for cycle. The
interface lists what else moves ("Spikenard-CFR interface", Products). The
macro's BIST pins are tied off inside the block as on every other SRAM.
Everything above holds for it except the figures in this table, which are
from its release run (``runs/signoff.rst``, run 17) and its views:

.. list-table::
   :header-rows: 1

   * - item
     - ``cfr`` (release 1.4)
     - ``cfr1k`` (release 3.0)
   * - die
     - 2201.28 x 1693.44 um
     - 2176.80 x 1674.54 um (3,645,139 um2)
   * - keep-out, north-east corner
     - x 2001.28 to 2201.28 um, y 1493.44 to 1693.44 um
     - x 1976.80 to 2176.80 um, y 1474.54 to 1674.54 um
   * - SRAMs
     - ten, two of them the 512x64 polar pair
     - nine, the polar store one 1024x64 at the east edge
   * - signal pins
     - 168
     - 168, on the same edges and layers; positions from the LEF
   * - TopMetal1 straps
     - VDD 29, VSS 29
     - VDD 28, VSS 29
   * - feed points at the TopMetal2 grid's crossings (every 150 um)
     - VDD 316, VSS 316
     - VDD 306, VSS 316
   * - static IR drop, VDD, workload
     - 0.115% (1.37 mV)
     - 0.112% (1.34 mV)
   * - ``core_clk`` insertion delay, slow, typical, fast
     - 1.895 ns at slow
     - 1.531, 0.977, 0.685 ns
   * - ``reg_clk`` insertion delay, slow, typical, fast
     - 0.331, 0.207, 0.141 ns
     - 0.335, 0.210, 0.144 ns
   * - ``core_clk`` to ``mod_valid`` at 20 fF, slow, typical, fast
     - 3.665, 2.139, 1.384 ns
     - 2.959, 1.773, 1.183 ns
   * - workload power, typical corner
     - 55.7 mW
     - 55.6 mW (clock tree 6.2 mW, SRAMs 25.7 mW, leakage 0.012 mW)
   * - spare cells
     - 576 in 16 groups, 7 used by release 1.4
     - 576 in 16 groups, all free

The polar macro's read is a two-cycle path inside the block, under a
multicycle that the block's assertions prove, and it has no arc in the views.
The views of ``cfr1k`` are written and checked by ``make views LEVEL=cfr1k``
into ``build/views/cfr1k`` as for the other products, with the port-check
margins from their causes (Views against flat timing, above). In run 17 the
LEF gave the outline above and 168 pins, and each of the six Liberty views 168
ports and 335 arc sets. Both constraint files read against the netlist
without a warning, and every view was within the tolerances of its flat
timing, where the three probes failed as they must. The margins in
picoseconds are:

.. list-table::
   :header-rows: 1

   * - view
     - ``core_rst_n`` latency
     - ``reg_rst_n`` latency
     - aging, every input check
   * - func slow, typical, fast
     - 253, 177, 130
     - 251, 176, 130
     - 5 (``frm_data[3]`` setup, 4.4), 0, 0
   * - shift slow, typical, fast
     - 279, 194, 141
     - 280, 194, 142
     - 5, 0, 0

The worst ports of the slow views are ``scan_in[1]``'s setup and
``sym_strobe``'s hold at 4.7 ps optimistic as written, ``frm_data[16]``'s
hold at 12.5 ps pessimistic, and ``reg_req``'s hold at 4.6 ps optimistic
under the chip's derate. The typical and fast views lie within 0.6 ps
optimistic and 4.3 ps pessimistic.

What was not run
----------------

* The block holds no metal fill and has not been checked with any. The chip's
  fill and its density check cover it.
* The kit's antenna deck, as shipped and in a stricter copy, ran clean on the
  release GDS of both products (``make drc-antenna``); sign-off's antenna
  check and the flow's ``check_antennas`` pass too, and the SRAM LEFs carry
  their antenna areas.
* The views were compared with the block's flat timing at one input
  transition and one output load (above), not across their tables. No view
  was checked against flat timing of a chip, because there is no chip yet.
* The shift views were not compared with a tester's timing, and the capture
  mode has no view of its own.
