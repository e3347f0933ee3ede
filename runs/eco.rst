Clock trunk ECO
===============

The clock trunk of ``cfr_top`` (195 nets above the leaf buffers) is routed on
Metal4 and Metal5 under the ``clock_trunk`` rule, 0.4 um wide at 0.42 um
spacing. The router keeps that rule along the wire but tapers each net to the
default 0.2 um for the last stretch before a pin, and writes those pieces with
``TAPER`` in the DEF. ``scripts/check_clock_nets.py`` counts every Metal4 and
Metal5 piece of the trunk against the rule, so the routed layout of run 8
failed it on 101 pieces (87 um of 71,200 um). 97 of them lie within 2.3 um of
a via stack down to a cell pin, and four are 0.02 um slivers inside a wide
wire. The router has no setting that keeps a rule net untapered.

Fix
---

The ECO stage runs on the routed layout after ``make route``, so the routed
result is rebuilt from committed files with::

    make route eco

``flow/eco/trunk.tcl`` keeps the flow's layout as ``6_final_pre_eco.def``
(with its ``.odb`` and ``.gds``) and drops the ``TAPER`` keyword from the
trunk's Metal4 and Metal5 wires, so that the rule's width applies to them. Pin
patches and vias are left as they are. It reads the untapered DEF and has the
router check it. Every signal net in a violation is then routed again around
the wide pieces. The router writes every rule net back with its own tapers,
and a net read from a DEF loses its per-net layer range, so only the nets
routed again are copied from its output into the untapered DEF.
``flow/eco/check.tcl`` reads the result afresh, fails on any router violation
or wiring fault, and writes ``6_final.def`` and ``6_final.odb``. The GDS is
then streamed from the new DEF by the flow's KLayout merge, as in the route
target.

Run
---

Of the 101 pieces, 100 could be widened in place. The one violation was on
Metal4::

    violation type: Metal Spacing
        srcs: net:_31036_ net:clknet_6_7__f_core_clk
        bbox = (913.1600, 274.1600) - (913.3400, 274.4600) on Layer Metal4

The router moved the jog of ``_31036_`` (a data net into
``u_twiddle1.addr_q[8]``) from y = 274.26 um to 275.10 um, and its pin access
10 nm along the pin. Its wire grew by 0.01 um. The merged layout then had no
router violation and no wiring fault, and the stage took 17 seconds at 8
threads, the GDS merge included. A second run from the same
``6_final_pre_eco.def`` wrote the same DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - after the ECO
   * - trunk pieces outside the rule
     - 101 (98 on Metal4, 3 on Metal5)
     - 0
   * - trunk widths on Metal4 and Metal5 (um)
     - 0.2 and 0.4
     - 0.4
   * - router violations
     - 0
     - 0
   * - setup slack, slow (ns)
     - +0.3995
     - +0.3982
   * - hold slack, fast (ns)
     - +0.0536
     - +0.0536
   * - clock latency, skew (ns)
     - 1.918, 0.147
     - 1.913, 0.146
   * - clock slew, typical (ps)
     - 109
     - 109

The check on the new DEF::

    trunk  Metal4         1689    31689.1 0.4                   0
    trunk  Metal5         1240    39500.1 0.4                   0
    clock trunk check: PASS (0 segments outside the rule)

The sign-off command on the new DEF and GDS::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed, 614 s
    PASS  drc          3 of 3 items passed, 804 s

The drc run used the kit's main deck. The extra rules and density were not
run, as in the sign-off of run 8.

Open points
-----------

* The flow's own ``6_final.spef`` and final report are not redone by the
  stage, so they still describe the tapered trunk. Sign-off extracts its own
  parasitics. ``6_final.v`` is unchanged, since no cell moved.
* ``6_final.odb`` is now read from the DEF and holds no global routing.
* The router's check, in the stage and in sign-off, holds rule nets to the
  LEF's spacing and not to the rule's 0.42 um, and the trunk check judged
  width only. The spacing run below closes this point.

Spacing run
-----------

``scripts/check_clock_nets.py`` now also measures every Metal4 and Metal5
trunk piece against every other shape on its layer: signal wires and via pads,
supply straps, rails and via stacks, macro pins and obstructions, and ports.
It fails under 0.42 um, twice the layers' minimum spacing, and lists apart
the pin-access pieces, those wholly within 3 um of a pin of a cell on the net
("Spikenard-CFR plan", section Clocks). On the layout of run 5 (commit
``a6f3c8a``) it failed on five pieces::

    MISS clknet_0_core_clk wire Metal4 (211.68 777.84) to (211.68 777.86): spacing 0.400 um to macro u_tone.u_macro pin VSS!, below 0.420 um
    MISS clknet_3_3_0_core_clk wire Metal4 (1446.72 777.84) to (1446.72 777.86): spacing 0.400 um to macro u_polar0.u_macro pin VDD!, below 0.420 um
    MISS clknet_6_30_0_core_clk wire Metal5 (1726.08 862.68) to (1726.11 862.68): spacing 0.405 um to supply VDD drcfill, below 0.420 um
    clock trunk check: FAIL (0 segments outside the rule, 5 pieces below double spacing)

Each is a 0.02 to 0.03 um piece between a via and the next wire, which the
router had tapered and the ECO widened. At 0.4 um its default end extension
of 0.2 um reaches 0.02 um past the via and the wire beside it, which the
router had kept at exactly 0.42 um from an SRAM's top edge or a supply via
stack. ``flow/eco/trunk.tcl`` now writes every untapered piece shorter than the
rule's width with no end extension, so it covers only the gap it joins. Of
the 99 untapered pieces of the new layout, 38 are such slivers. No signal wire
was closer than 0.42 um to a trunk piece outside the pin-access allowance.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 layout
     - after the sliver fix
   * - trunk pieces checked for spacing, Metal4 and Metal5
     - 2,529 and 2,456 (31,392 and 39,662 um)
     - 2,504 and 2,431 (31,333 and 39,618 um)
   * - pieces below 0.42 um, not pin access
     - 5
     - 0
   * - pin-access pieces below 0.42 um
     - 23 (22 Metal4 patches at buffer pins)
     - 13 (all Metal4 patches at buffer pins, 0.304 to 0.330 um)

The pin-access patches are the router's 0.2 x 0.53 um Metal4 pieces at the
``A`` pins of clock buffers. The other figures of the new layout are in
``runs/signoff.rst``, run 6.

Release 1.1
-----------

Three faults of ``flow/eco/trunk.tcl`` showed on the new layouts and were
fixed in the script.

* The script spliced the rerouted nets into the DEF by their names anywhere in
  the file. When ``core_rst_n`` was among the neighbours routed again, its
  wiring replaced the port's statement in the PINS section and the DEF could
  not be read back. Statements are now matched in the NETS section alone.
* A layout whose untapered trunk broke no spacing stopped the stage on a
  ``return`` outside a procedure. It now ends with the untapered DEF.
* The router also moves neighbours of the nets it is given, and the script took
  only the given nets from its output, so one rerouted net was left against a
  neighbour's old wires (a Metal4 spacing violation at the check). Every signal
  net is now taken from the router's output, and the trunk keeps its untapered
  wires.

On the release 1.1 layout the stage untapered 104 pieces (41 of them slivers
written without end extension), found 2 router violations against the wide
trunk, rerouted the two signal nets beside it, and the router moved 4 more.
The check after the stage found the layout clean::

    Trunk pieces untapered on Metal4 and Metal5: 104, 41 of them shorter than the rule's width
    Signal nets routed again beside the trunk: 2 (net37497 net40518)
    Untapered DEF with 6 signal nets routed again: .../6_eco.def
    ECO layout clean: 6_final.def and 6_final.odb written

The first release run of 1.1 found one trunk via pad 0.275 um from the
``VSS!`` pin of ``u_polar0`` on Metal4, below double spacing. The router holds
the trunk to the layer's spacing from fixed shapes, so the routing setup now
puts a ring of Metal4 obstruction of that spacing (0.21 um) around every
macro. The trunk check then passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - trunk nets, core_clk and reg_clk
     - not recorded
     - 183 and 3 above the leaf level, 11 and 2 levels
   * - trunk pieces checked for spacing, Metal4 and Metal5
     - 2,504 and 2,431 (31,333 and 39,618 um)
     - 2,412 and 2,360 (26,272 and 38,440 um)
   * - pieces below 0.42 um, not pin access
     - 0
     - 0
   * - pin-access pieces below 0.42 um
     - 13
     - 21 (Metal4 patches at buffer pins, 0.304 um and up)

Release 1.2
-----------

One of the release 1.2 layouts ended the trunk ECO with three router
violations: ``u_tone.rdata[16]`` 0.2 um from a Metal4 patch of
``clknet_leaf_16_core_clk``. The ECO had routed two nets again beside the
untapered trunk, and the router had moved ``u_tone.rdata[16]``, a neighbour,
against a piece that it sees tapered. The reroute and splice now live in
``flow/eco/reroute_lib.tcl``, and ``make eco`` runs up to four more rounds
(``flow/eco/reroute.tcl``), each checking the ECO layout and routing again
the signal nets in any violation. On that layout the second and third rounds
took the net again and the check passed. On the release layout (run 8) the
first round routed one net again and the further rounds found nothing.

The trunk check of run 8 finds every trunk piece on Metal4 or Metal5 at the
rule's width, none below double spacing apart from pin access, and 29
pin-access patches below 0.42 um (0.304 um and up; 21 in release 1.1), more
because the trunk now also reaches the 63 gates with a buffer behind them.

Release 1.3: metal-only changes on the spares
---------------------------------------------

Release 1.3 carries spare cells in its base layers ("Spikenard-CFR plan",
Spare cells), and ``make spare-eco`` changes the routed release layout by
metal and vias alone. It takes a change list (``ECO_CHANGES``; at 1.3 by default
``tests/cases/spare_eco/trial.txt``) of five kinds of statement:

.. list-table::
   :header-rows: 1

   * - statement
     - meaning
   * - ``spare INSTANCE``
     - claims a spare from the spare list
   * - ``net NAME``
     - a new net, for a join between new pins
   * - ``connect INSTANCE PIN NET``
     - a pin onto a net; a spare's input leaves its tie net
   * - ``disconnect INSTANCE PIN``
     - an output taken off its net and left open
   * - ``tie INSTANCE PIN low|high``
     - an input onto a tie net of that level

The stage runs in a flow variant of its own (``ECO_VARIANT``, ``trial`` by
default at 1.3):

#. ``scripts/check_change_list.py`` checks the list against the final DEF
   and the spare list: every spare claimed once and still free, every pin
   and net real, no output left with two drivers, no touched net without a
   load or over the fan-out limit of 8, a spare register's clock on a leaf
   net that already clocks registers. It names each tie's net (the nearest
   tie cell of that level with room for a pin, within 80 um) and writes the
   touched nets. Its test shows each of these faults failing once.
#. ``flow/eco/spare_eco.tcl`` reads the release DEF and applies the list.
   Every net that the list does not touch becomes special, its wires and vias
   special shapes, so the router takes them as fixed. The router then routes
   the touched nets alone, and their statements go into a copy of the
   release DEF, whose cells, special nets and other nets stay as they were.
#. The router's check and the wiring check (``flow/eco/check.tcl``), the
   netlist, the GDS, the trunk check and the views, the spare list among
   them.

No cell is added or moved, and the trunk is not touched, so the trunk rule
holds as on the release layout. ``make spare-eco-signoff`` ran the whole
sign-off on the result with ``signoff/cfr_trial.toml``, whose frozen
section takes the release layout as the start and keeps its base layers,
pins and outline, and then the project's own checks.

Trial on the release 1.3 layout
...............................

The trial moves a logic gate and a register bit onto the spares of group
``r0c3`` beside them and keeps the function: the NAND2 ``_32595_`` (8 um from
the group) and bit 16 of the tone class table,
``u_reg_file.class_table[16]`` (11 um). The spare register takes its clock
from the leaf net of the class table's gate that the bit hung on
(``clknet_leaf_27__00534_``, 8 sinks before and after), its reset and scan
enable from the bit's own nets, and the bit's place in the scan chain
(``SCD`` from ``class_table[469]``, ``Q`` onto the net that the next flop's
``SCD`` reads). The cells left behind have every input tied low and their
outputs open. The list has 20 statements; the check passed it and named 12
touched nets::

    CHANGE LIST PASSED: 2 spares, 12 nets touched

    _00860_  _03642_  _03709_  clknet_leaf_27__00534_  net33418  net34890
    net39716  tie_shared_780_net  tie_shared_804_net  tie_shared_811_net
    u_reg_file.class_table[16]  u_reg_file.class_table[469]

.. list-table::
   :header-rows: 1

   * - figure
     - trial
   * - nets held as special wiring, nets routed
     - 42,561 and 12
   * - detailed routing of the touched nets
     - 2 s on 8 threads (3 s in the working build; the whole stage, views
       included, 48 s there)
   * - nets that differ from the release DEF
     - the 12 touched nets; components and special nets the same
   * - router violations, wiring faults, trunk check
     - 0, 0, pass
   * - frozen check: base layers, pins, outline
     - 0, 0 and 0 changes
   * - frozen figures: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 12
   * - setup and hold slack, slow and fast, func
     - +0.516 ns and +0.064 ns, as on the release layout
   * - wire length
     - 2,548,503 um, 108 um more than the release layout
   * - power, workload
     - 55.72 mW, as on the release layout

``make spare-eco-signoff`` ran in the release clone of run 9 (the commit of
the release with the trial's configuration entry below). Sign-off passed
every check on the trial layout, the frozen one included::

    PASS  frozen       3 of 3 items passed, 154 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS cfr-trial: 30 passed; not applicable: rebuilt, levels, faults, record

The trial layout's own checks passed: clock trunk, clock slew, derates,
reset and scan shift, and its views were written and read back, the spare
list with the two used spares allowed. The scan shift check ran 5,472 flops
on 9 chains with the spare register in bit 16's place, counted 127 unused
spare flops and listed the tied-off original apart::

    scan flops: 5472 on chains, 0 on none, 127 unused spares, 1 tied off
      tied off, clock tied and output open: u_reg_file.class_table[16]$_DFFE_PP0P_
    scan shift check: PASS

At first it failed, taking the tied-off original for a flop missing from its
chain; the check now lists a register whose clock is tied and whose output
is open apart, and its bad case still fails on a flop whose output is open
but which takes the clock. The trial's figures are in ``runs/signoff.csv``
under ``cfr-trial``.

The first sign-off of the trial in the working build failed the register
check on 6 registers, 1 clock and 1 reset, all bit 16 and what it feeds: the
check pairs registers by name, and paired the tied-off original, which keeps
the name ``u_reg_file.class_table[16]``, with the RTL's bit, while the spare
that does its work had no partner. The equivalence check against the
synthesized netlist passed, since it pairs registers by function. The
trial's configuration now lists the bit as moved (``[[retimed]]``, with the
reason), as for a register that the back end retimes; what it feeds rests
on the check's random runs, and the check passed (436 of 19,699 points on
random cycles, against 449 on the release layout). In the release clone the
first trial run also failed the record check, because the configuration had
no record yet; it was run again with ``--record``. Its own checks were first
cut short by that second run, which emptied the parasitics folder that the
clock slew check was reading, and were run again after it.

Release 1.4 made the trial's sign-off configuration and ``make
spare-eco-signoff`` obsolete, since the trial keeps the function of 1.3 and
the RTL in the tree is 1.4. Both stand at commit ``0b5f19a``, from which the
trial is rebuilt and signed off.

Release 1.4: the phase alarm in metal
-------------------------------------

Release 1.4 adds ``STATUS[6]`` phase_alarm and the metal revision in
``CONFIG[7:4]`` ("Spikenard-CFR interface", Registers) on the release 1.3
layout, whose base layers are taped out. ``make base`` builds that layout
from the tree of commit ``f7625c7`` and checks its final DEF against the
recorded SHA-256 ("Spikenard-CFR plan", Metal-only releases).
``make spare-eco`` applies ``flow/eco/release_1.4.txt`` to it in the variant
``rel14``, and ``make signoff`` signs the result off against it.

The change list has a sixth statement for this release:

.. list-table::
   :header-rows: 1

   * - statement
     - meaning
   * - ``rename SPARE NAME``
     - the claimed spare takes the name of the RTL register that it becomes,
       applied after every connection, so pin statements name the spare;
       the new name may not exist in the layout or begin with ``spare_``

Derivation
..........

We synthesized the 1.4 RTL with the release settings (33,623 logic cells,
5,478 registers) and compared the release 1.3 layout with that netlist by the
equivalence check (``signoff/cfr_base.toml``). It failed on exactly what the
change needs::

    FAIL  equiv        5 of 6 items passed, 44 s
        fail registers: 2 of 5477 registers' next states differ from the synthesised netlist:
             u_reg_file.resp_rdata[4], u_reg_file.resp_rdata[6]
        note: 1 registers of the synthesised netlist have no partner: u_reg_file.phase_alarm

In the new netlist the alarm register ``u_reg_file.phase_alarm$_DFFE_PP0P_``
sits on the free core clock, and its next state is
NAND2(OAI21(~status_write, ~cmd_wdata[6], alarm), ~over_q), which is
``over_q | (alarm & ~(status_write & cmd_wdata[6]))``. The read data gains
``alarm`` ANDed with the ``STATUS`` decode in bit 6, and bit 4 gains the
``CONFIG`` decode. Synthesis had folded ``CONFIG[7:4]``'s zeros into the read
logic, so the 1.3 layout has no tie on those bits to rewire. In bit 4 the
1.4 read value is 1 for ``ID`` (0x43465231), ``ITER_MAX`` (81) and ``CONFIG``
(0x11) alike, and the 1.3 layout already holds a net with exactly that decode.

We traced the 1.3 cones of ``resp_rdata[4]``, ``resp_rdata[6]`` and the
sticky ``overrun`` bit, whose set and clear have the alarm's form, and found
each decode net by its truth table over the six ``cmd_addr`` bits with the
other registers at random values. Every net below is the one signal it is
named for:

.. list-table::
   :header-rows: 1

   * - 1.3 net
     - signal
     - driver, and its distance from the spare that reads it
   * - ``_04329_``
     - ~(execute & cmd_we & cmd_addr == STATUS)
     - NAND2B ``_33282_``, 213 um
   * - ``_04328_``
     - cmd_addr == STATUS
     - INV ``_33281_``, 194 um
   * - ``net37459``
     - ~cmd_wdata[6]
     - INV4 ``rebuffer37459``, 364 um
   * - ``_00885_``
     - ~u_output.over_q (the step that ``PHASE_STEPS`` counts)
     - INV ``_29838_``, 274 um
   * - ``_28739_``
     - read value bit 6 of 1.3
     - NAND4 ``_57693_``, 144 um
   * - ``_28727_``
     - read value bit 4 of 1.3
     - NAND3 ``_57681_``, 159 um
   * - ``_12390_``
     - cmd_addr in {ID, ITER_MAX, CONFIG}
     - OAI21 ``_41344_``, 166 um

Group ``r0c4`` lies at the east end of the register file's logic and holds
every kind that the cones need. Seven of its spares take the change. The
plan's reach of 420 um bounds what a spare's X1 output drives, and the
farthest load of any of them is 165 um away:

.. list-table::
   :header-rows: 1

   * - spare
     - group
     - becomes
     - farthest load
   * - ``spare_r0c4_dff0``
     - r0c4
     - the alarm register, renamed ``u_reg_file.phase_alarm$_DFFE_PP0P_``
     - 65 um (the OAI21)
   * - ``spare_r0c4_o21ai0``
     - r0c4
     - alarm & ~(status write & wdata[6]), inverted
     - 23 um
   * - ``spare_r0c4_nand20``
     - r0c4
     - the alarm's next state, with ``~over_q``
     - 41 um (the register's D)
   * - ``spare_r0c4_a21oi0``
     - r0c4
     - ~(read value bit 6 | STATUS & alarm)
     - 9 um
   * - ``spare_r0c4_inv0``
     - r0c4
     - the new read value bit 6, into AOI22 ``_57694_`` B2
     - 132 um
   * - ``spare_r0c4_nor20``
     - r0c4
     - ~(read value bit 4 | the ``CONFIG`` decode)
     - 10 um
   * - ``spare_r0c4_inv1``
     - r0c4
     - the new read value bit 4, into AOI22 ``_57682_`` B1
     - 165 um

The register's other pins:

* Clock: the alarm changes on a step, when the output stage's gate is open,
  and on a write of 1, when the register file's gates for ``STATUS`` are, so
  it needs a leaf that no gate closes. We first hung it on the leaf of the
  other sticky ``STATUS`` bits (``clknet_leaf_14_clknet_bay_u_polar0_below``,
  a BUF1 with 3 sinks). The 160 um that the leaf grew raised its four clock
  pins to 0.190 ns at the typical corner, over sign-off's 0.15 ns
  (``clocks`` failed on them). It now hangs on the free leaf of the request
  arming flops, ``clknet_leaf_3_clknet_bay_u_polar0_below``, a BUF4 with 7
  sinks (8 with the alarm, the fan-out limit). Its nearest sink lies 215 um
  from the spare, and the clock check passes.
* Reset: ``net38434``, the core reset net of ``overrun``, ``underrun`` and
  ``frame_err`` (6 loads, then 7).
* Scan: chain 7, the nearest, whose link from
  ``u_clipper.lanes[0].u_lane.clipped_q[27]`` to ``u_output.step_q[1]``
  passes over the spare (20 um and 44 um). The spare takes ``SCD`` from
  ``clipped_q[27]``, and ``step_q[1]`` now reads the alarm. Scan enable
  comes from ``scan_en_tree_0_515`` (4 loads, then 5). Chain 7 grows from
  674 to 675 flops, and the chains hold 5,473 (``doc/integration.rst``).

No hold delay and no repeater was needed (timing below).

Stage and router
................

The list has 42 statements. The check passed it::

    CHANGE LIST PASSED: 7 spares, 1 renamed, 25 nets touched

The 25 nets are the seven new ones, the eleven 1.3 nets whose pins change
(the seven in the table above, the clock leaf, the reset net, the scan enable
net and ``clipped_q[27]``), and the seven tie nets that the spares' inputs
leave. The first run routed ``_00885_`` on Metal4 within
0.22 um of a clock trunk piece, and the trunk check failed: the router does
not see the trunk's double spacing once the trunk is held as special wiring.
The stage now keeps the touched nets on Metal2 and Metal3.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
   * - nets held as special wiring, nets routed
     - 42,555 and 25
   * - detailed routing of the touched nets
     - 2 s on 8 threads; the stage, GDS included, 26 s
   * - nets that differ from the base DEF
     - 18 routed again and 7 added; one cell renamed
   * - router violations, wiring faults, trunk check
     - 0, 0, pass

Timing through the touched nets
...............................

``make check-touched-paths`` reads sign-off's netlist and parasitics of the
release run (run 10) and reports the worst path through each touched net,
setup at the slow corner and hold at the fast one, in both modes. The seven
tie nets and the scan enable net carry constants and time no path. For a
clock net the report takes the worst path that the net's registers launch or
capture. Worst over both modes:

.. list-table::
   :header-rows: 1

   * - net
     - setup, ns
     - worst setup path
     - hold, ns
     - worst hold path
   * - ``clknet_leaf_3_clknet_bay_u_polar0_below``
     - +2.823
     - ``scan_in[1]`` to ``u_bank3.wr_en_q`` SCD
     - +0.103
     - ``u_req_sync.stage1`` to ``u_req_sync.q``
   * - ``_12390_``
     - +3.297
     - ``cmd_addr[4]`` to ``resp_rdata[0]``
     - +0.720
     - ``cmd_addr[3]`` to ``resp_err``
   * - ``_28727_``, ``eco_config4_n``, ``eco_config4``
     - +3.621
     - ``u_output.active_q`` to ``resp_rdata[4]``
     - +0.532
     - ``u_output.phase_steps[4]`` to ``resp_rdata[4]``
   * - ``_28739_``
     - +3.815
     - ``cmd_addr[2]`` to ``resp_rdata[6]``
     - +0.549
     - ``u_output.phase_steps[6]`` to ``resp_rdata[6]``
   * - ``eco_status6_n``, ``eco_status6``
     - +3.815
     - ``cmd_addr[2]`` to ``resp_rdata[6]``
     - +0.405
     - ``phase_alarm`` to ``resp_rdata[6]``
   * - ``_00885_``
     - +4.019
     - ``u_output.over_q`` to ``u_output.phase_steps[15]``
     - +0.398
     - ``u_output.over_q`` to ``phase_alarm``
   * - ``_04328_``
     - +4.075
     - ``cmd_addr[2]`` to ``resp_rdata[4]``
     - +0.733
     - ``cmd_addr[0]`` to ``resp_rdata[6]``
   * - ``_04329_``
     - +4.454
     - ``cmd_addr[2]`` to ``phase_alarm``
     - +0.589
     - ``execute`` to ``overrun``
   * - ``eco_alarm_hold_n``, ``eco_alarm_next``
     - +4.454
     - ``cmd_addr[2]`` to ``phase_alarm``
     - +0.289
     - ``phase_alarm`` to itself
   * - ``net38434``
     - +4.830 (shift)
     - ``core_rst_n`` to ``class_table[134]`` RESET_B
     - +0.523
     - ``u_core_reset.stage2`` to ``table_addr[3]`` RESET_B
   * - ``net37459``
     - +5.770
     - ``cmd_wdata[6]`` to ``u_twiddle0.wdata_q[6]``
     - +0.397
     - ``cmd_wdata[6]`` to ``u_twiddle1.wdata_q[6]``
   * - ``u_reg_file.phase_alarm``
     - +6.215
     - ``phase_alarm`` to ``resp_rdata[6]``
     - +0.165
     - ``phase_alarm`` to ``u_output.step_q[1]`` SCD
   * - ``u_clipper.lanes[0].u_lane.clipped_q[27]``
     - +7.307
     - ``clipped_q[27]`` to ``phase_alarm`` SCD
     - +0.174
     - ``clipped_q[27]`` to ``phase_alarm`` SCD

Registers without a unit prefix are in ``u_reg_file``. The whole layout's
worst slacks are those of release 1.3: setup +0.515 ns and hold +0.064 ns
functional, +4.114 ns and +0.080 ns in shift.

Sign-off of the change
......................

Sign-off of the release run compared the ECO layout with the base::

    PASS  frozen       3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  rtl          7 of 7 items passed, 571 s

.. list-table::
   :header-rows: 1

   * - frozen figure
     - release 1.4
   * - base layers, pins, outline
     - 0, 0 and 0 changes
   * - cells added, removed, resized, moved
     - 1, 1, 0, 0: the renamed spare, which the check counts by name as one
       cell removed and one added at the same place
   * - nets rerouted
     - 25

``equiv`` compares with the resynthesized 1.4 netlist and ``rtl`` with the
1.4 RTL. The alarm register pairs by its name in both, and the configuration
needs no ``[[retimed]]`` or ``except`` entry. ``make mask-diff`` compared the
GDS of the two layouts layer by layer (deep mode, 116 s): 8 of 35 layers
changed, all metal or via, none of the base::

    metal  Metal2.drawing   10/0  xor 184.5867 um2 in 131 polygons
    via    Via1.drawing     19/0  xor 1.1654 um2 in 46 polygons
    via    Via2.drawing     29/0  xor 5.2136 um2 in 154 polygons
    metal  Metal3.drawing   30/0  xor 522.0230 um2 in 81 polygons
    via    Via3.drawing     49/0  xor 0.7220 um2 in 20 polygons
    metal  Metal4.drawing   50/0  xor 74.5955 um2 in 14 polygons
    via    Via4.drawing     66/0  xor 0.5415 um2 in 15 polygons
    metal  Metal5.drawing   67/0  xor 129.5140 um2 in 7 polygons
    MASK DIFF PASSED: only metal and via layers changed (8 layers)

Metal4, Metal5, Via3 and Via4 only lost shapes, those of the touched nets'
old wiring (a separate split of the XOR into removed and added parts found
nothing added there).

Equivalence across the change
.............................

Two runs must fail, and ``make cross-equiv`` runs and judges both. They ran
once in the release clone of run 10:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the release 1.3 netlist (base layout) against the 1.4 RTL,
       ``signoff/cfr_base.toml --only rtl``
     - FAIL in 74 s: next states of ``u_reg_file.resp_rdata[4]`` and
       ``u_reg_file.resp_rdata[6]`` differ (2 of 5,774 registers); the RTL's
       ``u_reg_file.phase_alarm`` has no partner. Ports, all 69 outputs,
       clocks, resets and macro inputs equal.
   * - the 1.4 ECO netlist against the release 1.3 RTL, the base tree's own
       configuration with ``-D layout=`` the ECO layout, ``--only rtl``
     - FAIL in 74 s: the same two registers differ; the netlist's
       ``u_reg_file.phase_alarm`` has no partner. Ports, all 69 outputs,
       clocks, resets and macro inputs equal.

The outputs are equal in both, since ``reg_rdata`` is registered and the
difference shows only in the next state of the response registers.
``scripts/expect_differ.py`` passes each report only if the check failed on
exactly those registers with every other item passing, and its tests show it
rejecting a passing run, other registers and a failing output.
