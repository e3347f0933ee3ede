Floorplan and placement runs
============================

``cfr_top`` is laid out by the stock flow with the hooks in ``flow/``. The
outline is worked out from the netlist, the ten macros are placed by the plan,
the pins go by interface, the scan flops are swapped at the floorplan and
stitched after global placement. These runs took the design from a synthesized
netlist to detailed placement, and once on to global routing, with
``NUM_CORES=4`` and the tools that ``tools/`` names. The databases and DEF files
of every stage stay in ``build/flow`` and are not kept here.

The placed design is shown in ``runs/img/cfr_placed.png`` (the last run below,
after detailed placement, supply nets hidden). The picture was drawn from the
DEF by OpenROAD's ``save_image`` and reduced to 32 colours.

Runs
----

The first runs used a stand-in top with the real ports and memory wrappers and
about 25,000 cells of pipelined multipliers, adders and CORDIC stages, with a
plain two-clock SDC. The later runs used the real RTL, synthesized by
``tools/synth.tcl``, and ``constraints/cfr.sdc``; the first of them took the
units from the working tree before they were committed, the final one the RTL
of commit ``9da8d28``. Timing is the slow corner
with ideal clocks, from ``estimate_parasitics -placement``; overflow is the
global router's after its extra iterations.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - die (um)
     - utilization at floorplan
     - placement overflow
     - setup WNS (ns)
     - routing overflow
   * - stand-in
     - 31,158
     - 2132.64 x 1640.52
     - 51.93%
     - 0.0959
     - +1.00
     - 0
   * - real, first
     - 37,149
     - 2206.56 x 1697.22
     - 53.29%
     - 0.0969
     - +0.12
     - 0
   * - real, final
     - 37,228
     - 2235.84 x 1719.90
     - 51.92%
     - 0.0952
     - +0.29
     - 0

In the final run the outline script printed::

    standard cells              582435.1 um2
    tie copies ( 6527)             47370.4 um2
    scan twins ( 5717 flops)      82983.4 um2
    macros                     1221684.9 um2
    total                      1934473.8 um2
    core 2215.68 x 1697.22 um (449 rows), die 2235.84 x 1719.90 um, ratio 1.300
    utilization over core less keep-out 51.94%
    north row 1847.62 um long, 163.14 um short of the keep-out's halo

Global routing of the detailed placement used 15.3% of the tracks (Metal2
24%, Metal3 23%, Metal4 17%, Metal5 9%) with no overflow, and the setup slack
was +0.30 ns with routed wire estimates. The worst paths at placement are bank
reads into their capture registers, which the plan relieves by clocking the
SRAMs early. The flow's own clock-tree and global-routing stages then ran
through: worst setup slack +0.83 ns, no hold, slew, capacitance or fanout
violations, and a ``core_clk`` minimum period of 7.57 ns.

``scripts/check_floorplan.py`` passes on the final run::

    python3 scripts/check_floorplan.py --def build/flow/results/ihp-sg13g2/cfr/real/3_5_place_dp.odb.def \
        --floorplan-def build/flow/results/ihp-sg13g2/cfr/real/2_1_floorplan.odb.def --config flow/config.mk

It reads 51.92% at the floorplan and 51.95% after detailed placement, an empty
keep-out, all pins on their edges, the ten macros in R0 or MX as planned, and
nine chains of 702 to 705 flops on ``core_clk`` and 80 on ``reg_clk``, with all
5,717 scan flops in a chain. ``check_power_grid`` finds every shape of ``VDD``
and ``VSS`` connected. The sign-off command's early run on the same DEF
(``signoff run signoff/cfr.toml --early``) passed its lock, constrained,
exceptions and sdc checks.

Power grid
----------

With the Metal5 straps in the same grid as the rails, pdngen stopped with
``PDN-0179 Unable to repair all channels``: it looks for a way from the rails
up through the next strap layer, and parallel straps give none. The rails now
connect straight to TopMetal1, and the Metal5 straps form a grid of their own
that joins TopMetal1. The first strap offset put the straps 0.07 um from the
rails (``PDN-0252 The grid shorts to 2841 other shapes``), because pdngen
counts the offset to the strap's centre; the straps now sit in the middle of a
row. A macro grid that draws its own Metal5 straps takes the core straps off
its macro, so each macro grid connects its straps to TopMetal1 itself.

Utilization
-----------

The first real run read 53.29% at the floorplan against the 52.04% that the
outline script had derived. The floorplan gives every load of a tie cell its
own tie cell, and the netlist's non-reset flops hold their reset pins high, so
6,527 tie cells (47,000 um2) came in after the outline was set. The outline
script now counts them, and the floorplan reads 51.92%.

Scan chains
-----------

The chains were first cut from one serpentine over the whole core, stitched
after the placement without pins. Chain 7 ended at ``u_bank0`` in the far
corner from the scan ports, and after the clock tree ``scan_out[7]`` missed its
budget by 1.54 ns (0.64 ns after repair). Loops out from the scan ports and back
brought the chain ends closer, but the ``reg_clk`` chain still ended 2.6 mm
away, because the register port sits elsewhere until the pins are placed. The
chains are now stitched after the full global placement, from the middle of
the placed scan ports. Even then the register port settled at the middle of the
die, so its cells now have a region in the south-east corner below the east
pair, by their pins.

.. list-table::
   :header-rows: 1

   * - stitching
     - ``core_clk`` chain ends (um)
     - ``reg_clk`` chain ends (um)
   * - serpentine, before pins
     - not measured
     - not measured
   * - loops, before pins
     - 655 to 1,246
     - 2,541 and 2,597
   * - loops, after placement
     - 332 to 904
     - 769 and 830
   * - loops, register port in its corner
     - 475 to 1,069
     - 439 and 570

Distances are Manhattan, to the die's south-east corner in the first row with
figures and to the middle of the scan ports in the others.

The ``scan_en`` tree is built by location after the placement without pins:
5,721 loads under 820 buffers in four levels, at most eight loads a buffer.
Built only after the full placement, it came too late, since the placer's own
repair had by then buffered ``scan_en`` as a chain 22 buffers deep. The buffers
are marked ``dont_touch``, which has to wait until the tree is complete, since
a marked buffer's pins can no longer be moved to a new net (``ODB-0370``). The
synchronizer first stages (``stage1`` of ``cfr_sync`` and ``cfr_reset_sync``,
five in all) stay plain flops outside the chains.

Clock tree stage
----------------

With the stock repair after the tree, ``mod_valid`` missed its budget by
1.08 ns (0.37 ns after repair), because the port budgets count from the mean
clock arrival, which the constraints can only give once the tree is built.
``flow/cts.tcl`` reads the SDC again with the tree marked as built before the
repair. In the final run setup then met with 0.84 ns after the repair, and
hold was met with 1,003 buffers, many of them at SRAM inputs.

Open points
-----------

* The final run used a netlist synthesized into the flow's own build folder;
  the layout target must take it from ``build/synth``.
* In the functional mode the SDC holds ``scan_en`` and ``test_mode`` by case
  analysis, so the flow repairs no hold on the shift paths.
* The clock tree is the stock one: up to 2.58 ns of insertion delay on
  ``core_clk``, and neither the Metal4 and Metal5 trunk nor the early SRAM
  clocks of the plan are built yet.
* Detailed routing, DRC, LVS and IR drop were not run.

Release 1.1
-----------

Release 1.1 derives the outline again by the same rule from the netlist that
synthesis now builds for area, and counts the tie cells that stay after
sharing (``doc/plan.rst``, Tie cells) rather than one for every tied pin. The
outline script printed, in the build of commit ``1b8b8e6`` and in the release
run 7 alike::

    standard cells              553069.0 um2
    shared ties (  768)             5573.8 um2
    scan twins ( 5339 flops)      77496.7 um2
    macros                     1221684.9 um2
    total                      1857824.5 um2
    core 2171.52 x 1663.20 um (440 rows), die 2191.68 x 1685.88 um, ratio 1.300
    utilization over core less keep-out 51.95%
    north row 1847.62 um long, 118.98 um short of the keep-out's halo

The register port's region is now a strip along the south edge by its pins,
as tall as its 124 cells (5,525 um2) need at 52%::

    region u_reg_port   1873.32    11.34  2181.60    49.14, 124 cells, 5525 um2

Release 1.0 gave these cells the whole corner below the east pair, about
350 x 560 um, and the placed picture showed it nearly empty. Tie cells were
shared after placement repair (``Tie cells shared: 2414 before, 864 after,
6138 tied pins, longest group 80.0 um``) and again after the last repair at
global routing, which had given every tied SRAM pin a tie of its own once more
(2,393 before, 865 after).

``scripts/check_floorplan.py`` passes on the placed DEF: 53.03% over the core
less the keep-out at the floorplan (the check counts the floorplan's tie cell
for every tied pin, which placement then removes), an empty keep-out, the
macros in rows as planned, 38 pins on the west edge, 34 on the east and 96 on
the south, and eight chains of 653 to 658 flops on ``core_clk`` and 80 on
``reg_clk`` with all 5,339 scan flops in a chain. On this outline the check
first counted 50 Metal1 rails that end at the keep-out's west edge as inside
it, because 2191.68 - 200 is not exact in floating point; the keep-out box is
now rounded to the DEF's grid.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - die
     - 2235.84 x 1719.90 um, 3,845,421 um2
     - 2191.68 x 1685.88 um, 3,694,914 um2
   * - core
     - 2215.68 x 1697.22 um, 449 rows
     - 2171.52 x 1663.20 um, 440 rows
   * - standard cells of the netlist
     - 581,533 um2
     - 553,069 um2
   * - tie cells counted by the outline
     - 6,527, 47,370 um2
     - 768, 5,574 um2
   * - utilization by the outline rule
     - 51.94%
     - 51.95%
   * - cells after detailed placement
     - 44,003
     - 40,447
   * - scan chains
     - 8 x 702 to 705, 1 x 80
     - 8 x 653 to 658, 1 x 80
   * - ``scan_en`` tree
     - 820 buffers in 4 levels
     - 765 buffers in 4 levels
   * - register port region
     - 350 x 560 um corner
     - 308 x 38 um strip

Release 1.2
-----------

Release 1.2 derives the outline by the same rule from its netlist, whose
clock gates replace enable multiplexers and whose RTL adds a few registers
(``runs/synthesis.rst``). The outline script printed, in the working build
and in the release run 8 alike::

    standard cells              555422.3 um2
    shared ties (  808)             5864.1 um2
    scan twins ( 5472 flops)      79427.2 um2
    macros                     1221684.9 um2
    total                      1862398.6 um2
    core 2171.52 x 1663.20 um (440 rows), die 2191.68 x 1685.88 um, ratio 1.300
    utilization over core less keep-out 52.08%
    north row 1847.62 um long, 118.98 um short of the keep-out's halo

The core needed grows by 8,796 um2 to 3,617,366 um2, which the same 440 rows
still hold, so the die is that of release 1.1. The register port's strip is
unchanged (124 cells, 5,525 um2). Tie cells were shared after placement
repair (2,639 before, 882 after, 6,266 tied pins) and again at global
routing (2,410 before, 876 after). ``scripts/check_floorplan.py`` passes on
the placed DEF, with all 5,472 scan flops in a chain.

Release 1.3
-----------

Release 1.3 keeps the netlist of release 1.2 and counts the spare cells and
the tie cells for their inputs as cells ("Spikenard-CFR plan", Spare cells).
The outline script printed, in the working build and in release run 9
alike::

    standard cells              555422.3 um2
    shared ties (  808)             5864.1 um2
    scan twins ( 5472 flops)      79427.2 um2
    spare cells                  13470.1 um2
    their tie cells               1712.8 um2
    macros                     1221684.9 um2
    total                      1877581.5 um2
    core 2181.12 x 1670.76 um (442 rows), die 2201.28 x 1693.44 um, ratio 1.300
    utilization over core less keep-out 52.04%

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - core
     - 2171.52 x 1663.20 um, 440 rows
     - 2181.12 x 1670.76 um, 442 rows
   * - die
     - 2191.68 x 1685.88 um, 3,694,909 um2
     - 2201.28 x 1693.44 um, 3,727,736 um2 (target at most 3,730,000)
   * - spare cells
     - none
     - 576 in 16 groups, 13,470 um2
   * - tie cells after sharing at placement
     - 882 for 6,266 pins
     - 1,136 for 8,154 pins

The first flow on this outline also added the 36 spares' ties with the
clock pins of the spare flops left out (the outline read 220 ties for them
instead of 236, because a clock pin is not a signal pin in the LEF); the
rule now counts every input, and the die did not change.

The spares go in after placement repair, each group in rows about its grid
point, and the legalizer moved them into boxes of at most 63 x 38 um around
it. ``scripts/check_floorplan.py`` passes on the placed DEF with all 5,472
scan flops in a chain and the 128 spare flops counted apart.
