Spikenard-CFR release notes
===========================

``cfr_top`` has had seven releases of the one-lane product ``cfr``, from 1.0 to
1.6, three of the two-lane derivative ``cfr2l``, releases 2.0 to 2.2, whose
first views were reissued as hand-off 2.0.1 and 2.0.2 (and those of 1.4 as
1.4.1 and 1.4.2), and three of the single polar macro derivative ``cfr1k``,
releases 3.0 to 3.2. The constraints of 1.6, 2.2 and 3.2 were reissued as
hand-off 1.6.1, 2.2.1 and 3.2.1 on the same layouts. Releases 1.1 and 1.2
recovered area and power with the same function, 1.3 added spare cells and became the tape-out base, 1.4
changed the function in metal alone on that base, 1.5, 2.1 and 3.1 mend the
register port on new layouts, and 1.6, 2.2 and 3.2 lay those netlists out
again with the routed clock tree and slew judged on sign-off's parasitics.
Each release up to 2.0, and 1.6, 2.2 and 3.2, was signed off by a run from
a fresh clone, which its notes name with the figures it gave
(``runs/signoff.rst``). Releases 3.0, 1.5, 2.1 and 3.1 have SIGNOFF PASS from
such a run but are not signed off, because an own check misses on each. The
notes are newest first, after the RTL freeze that they build on.

RTL freeze
----------

The RTL is frozen from commit ``9308d28``, which declared the freeze in the
README. The outline for the
frozen RTL is a die of 2235.84 x 1719.90 um (3,845,421 um2) with a core of
2215.68 x 1697.22 um, as ``doc/plan.rst`` derives. One change came after the
first synthesis and before the freeze: the RTL's own assertions are judged only
out of reset, because the testbench's random-start reset run fired them before
the first reset.

Release 1.1 keeps the frozen RTL and builds it for area. Its outline, derived
again by the same rule from the smaller netlist, is a die of 2191.68 x
1685.88 um (3,694,909 um2) with a core of 2171.52 x 1663.20 um. Release 1.2
changes the RTL for power, with the same outputs bit for bit and the reasons
in its section below; the same rule gives it the same outline. Release 1.3
keeps the RTL of 1.2, and the rule, now counting the spare cells, gives a die
of 2201.28 x 1693.44 um (3,727,736 um2) with a core of 2181.12 x 1670.76 um. Release 1.4 reopens the RTL for a functional change that the block's users
request (``STATUS[6]`` phase_alarm and the metal revision), and makes it in
metal on the 1.3 layout, so the outline stays.

The RTL of the two-lane derivative ``cfr2l`` is frozen from commit
``11d48c9``, which declared it in the README: the tree's RTL with ``rtl/product/cfr2l.sv`` (two lanes,
``ITER_MAX`` 93, function revision 1). Its first full pass called for no RTL
change, since setup was met from placement on. The rule of the plan gives it
a die of 2304.48 x 1772.82 um (4,085,428 um2) with a core of 2284.32 x
1750.14 um, 52.08% over the core less the keep-out, which is the die goal
for its limits.

The RTL of the single polar macro derivative ``cfr1k`` is frozen from commit
``e320d6d``, the last RTL change before its layout was closed, and the README
declares it: the tree's RTL with ``rtl/product/cfr1k.sv`` (one lane, ``ITER_MAX``
81, function revision 1, one polar macro). Its first full pass called for one
RTL change, an assertion's form, because the four-state reset check fired the
two-cycle capture assertion while the reset was still unknown. The rule of the
plan gives it a die of 2176.80 x 1674.54 um (3,645,139 um2) with a core of
2156.64 x 1651.86 um, 52.00% over the core less the keep-out, which is the
die goal of its limits (3,646,000 um2).

RTL changes after the freezes
-----------------------------

One change reaches the frozen RTL of all three products, from a fault found
by reading the register port against the interface ("Spikenard-CFR design
review", finding X1): the port read the core's reset state as data in
several registers at once. The state now passes a two-stage synchronizer on
``reg_clk`` (``u_reg_port.u_core_state_sync``), the core arms 16 cycles after
its reset, and the port forwards eight cycles after either reset. The
loader's tone-read assertion now holds in the cycle of an abort (finding
X2), which changes no logic.

Hand-off 1.6.1, 2.2.1 and 3.2.1
-------------------------------

Hand-off 1.6.1 of ``cfr``, 2.2.1 of ``cfr2l`` and 3.2.1 of ``cfr1k`` keep the
netlists and layouts of releases 1.6, 2.2 and 3.2: a rebuild gives their DEF
and GDS byte for byte, and ``make signoff`` checks them against the same hash
files. The constraints change at the SRAM clock pins alone:

* In 1.6, 2.2 and 3.2 each SRAM clock pin had 0.11 ns of hold uncertainty and
  no setup uncertainty. A pin's uncertainty takes the place of its clock's on
  both sides, so every setup check at an SRAM input was timed with none.
* Each SRAM clock pin now has setup uncertainty beside its hold uncertainty:
  0.6 ns, the larger of the two clocks' values, in sign-off and in the
  constraint views, because sign-off's uncertainty check judges a pin's setup
  uncertainty against the bound of every clock; the core clock's 0.25 ns in
  synthesis and the layout flow, with which they build the released netlists
  and layouts ("Spikenard-CFR plan", section Clocks).
* The constraints view check now fails a view in which any clock, pin or port
  has uncertainty on one side only.

The constraint views ``cfr_top_func.sdc`` and ``cfr_top_shift.sdc`` change,
each by one added setup line for every SRAM clock pin (28 on ``cfr`` and
``cfr2l``, 26 on ``cfr1k``). The other views were compared with those written
again from commit ``259fc05`` on the same layouts: the netlist, LEF, SPEF and
all six Liberty views of each level are byte for byte the same (the GDS view
was not compared).

.. list-table::
   :header-rows: 1

   * - figure (run 23)
     - ``cfr`` 1.6.1
     - ``cfr2l`` 2.2.1
     - ``cfr1k`` 3.2.1
   * - worst setup slack at an SRAM input, slow corner with aging
     - +4.215 ns (``u_bank2.u_macro/A_MEN``)
     - +4.430 ns (``u_twiddle0.u_macro/A_MEN``)
     - +4.670 ns (``u_bank1.u_macro/B_MEN``)
   * - setup and hold slack of the whole block, workload power
     - as release 1.6
     - as release 2.2
     - as release 3.2

The release run (``runs/signoff.rst``, run 23) started from a fresh clone of
``ff288e5`` with an empty ``build/``. ``make signoff`` ended with exit 0:
SIGNOFF PASS on all three levels, every recorded figure equal to run 20's,
each level's DEF and GDS matching its hash file, every own check passing and
the views of all three passing. Hand-off 1.6.1, 2.2.1 and 3.2.1 are signed
off. Run 22, on the same layouts with 0.25 ns at the SRAM clock pins, failed
sign-off's sdc check on all three levels.

Releases 1.6, 2.2 and 3.2
-------------------------

Releases 1.6 (``cfr``), 2.2 (``cfr2l``) and 3.2 (``cfr1k``) keep the netlists,
dies and ports of 1.5, 2.1 and 3.1 and lay each product out again. Each was
signed off with every own check passing. The flow now:

* judges the routed clock tree on sign-off's parasitics (OpenRCX with the
  kit's rules, the slow corner's wire capacitance at 1.12 times) and evens it
  out in rounds, each placed and routed as an edit: a branch below a window
  of 0.255 ns over the core registers, or 0.135 ns within a lane, gets a
  buffer ahead of it, and a late branch loses a padding buffer above it;
* on the same parasitics, gives a buffer at its driver to every signal net
  with a pin over 90% of the slew limit;
* keeps each metal shape one spacing further from the supply grid's fill
  patches and via pads on Metal4 and Metal5, so that the clock trunk keeps
  its double spacing at their corners.

``make signoff`` checks each layout against ``flow/eco/release_1.6.sha256``,
``release_2.2.sha256`` and ``release_3.2.sha256``.

.. list-table::
   :header-rows: 1

   * - figure (run 20)
     - ``cfr`` 1.6
     - ``cfr2l`` 2.2
     - ``cfr1k`` 3.2
   * - setup slack, slow corner with aging
     - +0.429 ns (1.5: +0.478)
     - +0.502 ns (2.1: +0.522)
     - +0.355 ns (3.1: +0.337)
   * - hold slack, fast corner
     - +0.072 ns (1.5: +0.057)
     - +0.020 ns (2.1: +0.017)
     - +0.066 ns (3.1: +0.060)
   * - clock spread, core and lane (own check)
     - 0.254 ns, 0.126 ns (1.5: 0.275 ns, 0.159 ns)
     - 0.255 ns, 0.100 and 0.095 ns (2.1: 0.330 ns, 0.098 and 0.099 ns)
     - 0.231 ns, 0.096 ns (3.1: 0.255 ns, 0.095 ns)
   * - clock trunk pieces below double spacing (own check)
     - 0
     - 0
     - 0 (3.1: 1)
   * - workload power
     - 56.27 mW (1.5: 56.18 mW)
     - 54.71 mW (2.1: 54.64 mW)
     - 55.72 mW (3.1: 55.73 mW)
   * - placed cells
     - 43,571
     - 53,767
     - 42,610

The balance put buffers ahead of three branches on ``cfr`` and 14 on
``cfr2l``, and none on ``cfr1k``, whose spreads were within the aims; it
buffered one signal net on ``cfr``, one on ``cfr2l`` and four on ``cfr1k``.
The kit's extra-rule and antenna decks ran clean on all three layouts, and
its density rules fail as on every release, since the block holds no fill
(``runs/drc_extra.rst``). The views were written again and passed the
comparison with flat timing, and the probes failed it.

The release run (``runs/signoff.rst``, run 21) started from a fresh clone of
``0eab2a2`` with an empty ``build/``. ``make signoff`` ended with exit 0: SIGNOFF
PASS on all three levels with the record compared with run 20, each level's
DEF and GDS matching its hash file, every own check passing and the views of
all three passing. Releases 1.6, 2.2 and 3.2 are signed off.

Releases 1.5, 2.1 and 3.1
-------------------------

Releases 1.5 (``cfr``), 2.1 (``cfr2l``) and 3.1 (``cfr1k``) carry that change.
Each is laid out again from the tree on the die of its previous release
(``doc/plan.rst``, Metal-only releases), so every mask changes. ``cfr1k``
keeps the ports of 3.0 pin for pin. On ``cfr`` and ``cfr2l`` each port keeps
its edge and band, and their order within a band follows the new placement,
because with the ports of 1.4 and 2.0 fixed global routing ended one to 20
gcell edges over capacity. ``make signoff`` now builds all three from the
tree and checks each against its hash file (``flow/eco/release_1.5.sha256``,
``release_2.1.sha256`` and ``release_3.1.sha256``).

The layouts were closed in these steps (``runs/signoff.rst``, run 18):

* Global routing of the new netlists ended one to 29 gcell edges over the
  derated capacity. On ``cfr`` and ``cfr2l`` the polar pair now stands one
  gcell in from the core's east edge, the modulator output registers keep to
  a box by their pins during global placement, and the register port's corner
  is released after it. Gcells in a macro's halo give room to the cells
  around them, and from the third round the route is drawn again with a
  scrambled net order. All three then ended with no edge over.
* Slew is repaired 20% under the limit on the global routes and once more on
  the extracted routes after detailed routing. A buf_1 on 661 um of wire had
  read 0.93 ns at sign-off against 0.8 ns on ``cfr1k``. A 20% margin from
  placement on instead moved the clock trees and left the core spread at
  0.31 to 0.45 ns.
* ``cfr`` pads its early clock branches as ``cfr1k`` does.

.. list-table::
   :header-rows: 1

   * - figure (run 18)
     - ``cfr`` 1.5
     - ``cfr2l`` 2.1
     - ``cfr1k`` 3.1
   * - setup slack, slow corner with aging
     - +0.478 ns (1.4: +0.515)
     - +0.522 ns (2.0: +0.576)
     - +0.337 ns (3.0: +0.527)
   * - hold slack, fast corner
     - +0.057 ns (1.4: +0.064)
     - +0.017 ns (2.0: +0.044)
     - +0.060 ns (3.0: +0.069)
   * - clock spread, core and lane (own check)
     - 0.275 ns, 0.159 ns (open)
     - 0.330 ns (open), 0.098 and 0.099 ns (2.0: 0.233 ns, 0.040 and 0.056 ns)
     - 0.255 ns, 0.095 ns (3.0: 0.247 ns, 0.1515 ns)
   * - workload power
     - 56.18 mW (1.4: 55.73 mW)
     - 54.64 mW (2.0: 54.87 mW)
     - 55.73 mW (3.0: 55.64 mW)
   * - placed cells
     - 43,050
     - 53,178
     - 42,624

The views of all three were written again from the new layouts and passed the
comparison with flat timing, and the three probes failed it on each level.

The release run (``runs/signoff.rst``, run 19) started from a fresh clone of
``fe08e6f`` with an empty ``build/``. ``make signoff`` gave SIGNOFF PASS on all
three levels with the record compared, each level's DEF and GDS matched its
hash file, and every figure but the simulation's run time equals run 18's.
The views of all three passed. The three releases have SIGNOFF PASS but are
not signed off, because an own check misses on each, and the make ended with
an error. The clock spread check reads 0.159 ns within ``cfr``'s lane against
0.15 ns and 0.330 ns over ``cfr2l``'s core registers against 0.28 ns. On
``cfr1k`` the clock trunk check finds one Metal5 trunk piece 0.417 um from a
supply fill shape of the router, against the trunk's double spacing of
0.420 um; every other own check of ``cfr1k`` passes, its lane spread at
0.095 ns among them.

Release 3.0
-----------

Release 3.0 is the single polar macro derivative ``cfr1k`` at commit
``a824104``. Later commits add records and documents only. It has SIGNOFF
PASS but is not signed off: the own check of the clock spread within the
clipper lane reads 0.1515 ns against 0.15 ns (run 17). It is release
1.4's one-lane function with the finished symbol in one 1024x64 SRAM, laid
out from scratch on its own outline (Spikenard-CFR plan, Single polar macro
derivative). Releases 1.4 and 2.0 keep their layouts and are built by the same
``make signoff``, 2.0 now from its release commit ``aac262b``.

The RTL changes that ``cfr1k`` brought are shared by every product:

* ``POLAR_MACROS`` in each product package file, and the 1024x64 store
  ``cfr_polar_wide`` beside the 512x64 halves. Each design file lists the
  stores its product has and cell-free stand-ins for the others
  (``rtl/absent``), so that ``u_polar0``, ``u_polar1`` and ``u_polar`` keep
  their names on every product.
* The two-cycle read of the 1024x64: the macro is idle in the cycle after a
  read, and the read data is captured at the end of the next. Assertions
  prove both, and the constraints give the read a setup multicycle of 2 only
  where the 1024x64 exists.
* On one port the pass write goes first, a pending read holds
  ``reader_wait`` and issues only with no pass sample in flight
  (``polar_in_flight``, new in the engine), and never in a cycle in which a
  stream starts or stops (review P1 and P3).

On ``cfr`` and ``cfr2l`` these edits are a no-op: their synthesized netlists
are the same bytes as before, their layouts match their hash files, and
every timing figure of their sign-off equals run 15's (run 16). Only their
mutant draws moved, since the RTL's text draws them (``tb/README.rst``).

The release run (``runs/signoff.rst``, run 17) started from a fresh clone of
``a824104`` with an empty ``build/``:

* ``make signoff`` gave SIGNOFF PASS on all three levels: ``cfr`` (31
  checks) from the 1.3 base and its change list, ``cfr2l`` (30) from
  ``aac262b``, and ``cfr1k`` (30) from the tree, in both modes at the slow,
  typical and fast corners. Each level's DEF and GDS matched its hash file,
  and every figure of ``cfr`` and ``cfr2l`` but the simulation's run time
  equals run 16's.
* ``cfr1k``'s record check compared its figures with those that run 2 wrote
  with ``--record``, the same layout byte for byte. Its own checks passed but
  the clock spread within the lane (0.1515 ns against 0.15 ns), which stays
  open, so the make ended with exit 2.
* The views of all three levels passed the comparison with flat timing, and
  the three probes failed it on each, as they must.
* The kit's extra rules and both antenna decks ran clean on the release
  layout in the working build (``runs/drc_extra.rst``).

.. list-table::
   :header-rows: 1

   * - figure (run 17)
     - ``cfr1k``
   * - setup slack, slow, func (shift)
     - +0.527 ns (+3.626 ns)
   * - hold slack, fast, func (shift)
     - +0.069 ns (+0.069 ns)
   * - polar read, ``A_CLK`` through ``A_DOUT`` to ``u_polar.rdata``, setup
       and hold at slow and at fast
     - +7.78 and +6.62 ns; +13.50 and +2.44 ns
   * - clock latency, skew, port-register skew (sign-off, slow)
     - 1.531, 0.230, 0.095 ns
   * - worst clock pin slew, slow (own check)
     - 0.257 ns, limit 0.4 ns
   * - register spread over the core, in the lane (own check)
     - 0.247 and 0.1515 ns, limits 0.28 and 0.15 ns (the lane open)
   * - trunk pieces outside the rule (own check)
     - 0
   * - die, utilization at the floorplan
     - 2176.80 x 1674.54 um (3,645,139 um2, goal 3,646,000), 52.00%
   * - cells
     - 33,575 logic cells, 5,369 registers, 42,705 placed
   * - workload power, typical (clock tree)
     - 55.64 mW (6.24 mW), against release 1.4's 55.73 mW
   * - static IR drop, VDD
     - 0.112% (1.34 mV)
   * - testbench, ``cfr``'s vectors
     - ten of ten runs, 8,349 cycles an iteration, 64 iterations
   * - coverage, mutants (all, control)
     - 98.999% lines, 98.529% branches; 28 of 30, 18 of 20
   * - DRC main deck, LVS, router
     - clean, clean, 0 violations

What closure changed, each from a cause in the reports (``runs/cfr1k.rst``):

* The scan swap makes every flop a new instance, and the written constraints
  lost the polar multicycle with the old pins (placed slack -0.51 ns on the
  read). The constraints are read again after the swap.
* With the multicycle in synthesis, 109 of the store's registers stayed off
  the clock gates (56.51 mW on the workload). Synthesis reads the read arc as
  disabled instead, and layout and sign-off read the multicycle.
* Global routing ended one track over at the macro's south-west corner.
  Metal4 and Metal5 keep 0.05 of their capacity as on ``cfr2l``, and a soft
  blockage keeps general logic out of the band between the south row's pins
  and the macro.
* Branches behind two of synthesis's gates came 0.175 and 0.145 ns ahead of
  the register median (core spread 0.303 ns). Branches more than 0.09 ns ahead
  get a buffer, as on ``cfr2l``.
* The two-cycle capture assertion, written as one equality, fired in the
  four-state reset check before the first reset. It is now two implications.

The lane's clock spread stays 1.5 ps over its bound. The lane's late
registers hang at the far end of a 2.1 mm branch of its tree. A bay below the
macro alone, a bay in the channel above it, and a region for the lane each
met the lane but missed another target (core spread, workload power, the trunk
rule), so release 3.0 keeps the second layout (``runs/cfr1k.rst``).

Hand-off 1.4.2 and 2.0.2
------------------------

Hand-off 1.4.2 of ``cfr`` and 2.0.2 of ``cfr2l`` keep the layouts of releases
1.4 and 2.0 and reissue their timing views with the port-check margins derived
from their causes (commits ``e7201c0`` and ``81f235e``). In 1.4.1 and 2.0.1
``make views`` wrote into every check the optimism that the view's own
comparison with flat timing showed, so a margined check passed by
construction. Now each margin comes from a measurement on the routed block at
the view's mode and corner, and the comparison judges the margined view with
the same tolerances. The integration notes derive both causes and give every
margin:

* ``core_rst_n`` and ``reg_rst_n`` get the clock latency that their 8 ns bound
  ignores, as the view reads it, 133 to 780 ps as before.
* Every input check of a slow view gets one aging figure, the largest gain of
  the aging in the delay tables over the aging as a derate: 8 ps on ``cfr`` and
  11 ps on ``cfr2l``. The typical and fast views get none, where 2.0.1 gave
  ``frm_last``'s hold 1 ps at the typical corner.

``make views`` now also expects the comparison to fail on a view whose
``core_rst_n`` recovery is written 50 ps optimistic and on a ``reg_rst_n``
margin 100 ps above its cause, besides the ``frm_valid`` probe.

These files differ from 1.4.1 and 2.0.1, all in their check tables alone:

* ``cfr``: ``cfr_top_func_slow.lib`` and ``cfr_top_shift_slow.lib``;
* ``cfr2l``: ``cfr_top_func_slow.lib``, ``cfr_top_shift_slow.lib``,
  ``cfr_top_func_typ.lib``, ``cfr_top_shift_typ.lib`` (no margin on
  ``frm_last``'s hold) and ``cfr_top_shift_fast.lib`` (``core_rst_n`` 135 ps
  where it was 136).

The other timing views, the GDS, LEF, netlist, parasitics, constraints and
spare list are the same bytes, and both layouts match their hash files. These
are the worst ports of each view, in picoseconds, as in 1.4.1 and 2.0.1 and
then in this hand-off (one figure where both agree). Where ports tie at the
comparison's 0.1 ps, the first by name is given.

.. list-table::
   :header-rows: 1

   * - product, view
     - most optimistic, as written
     - most pessimistic, as written
     - most optimistic, derated
   * - ``cfr`` func slow
     - ``mod_phase[11]`` early, 1.7
     - ``frm_data[26]`` hold, 8.4 and 16.4
     - ``reg_req`` hold 0.9, then ``mod_phase[12]`` early 0.6
   * - ``cfr`` func typical
     - ``mod_phase[11]`` early, 0.8
     - ``frm_data[26]`` hold, 4.6
     - ``mod_valid`` early, 0.8
   * - ``cfr`` func fast
     - ``sym_strobe`` setup, 0.4
     - ``frm_data[26]`` hold, 2.1
     - ``sym_strobe`` setup, 0.4
   * - ``cfr`` shift slow
     - ``mod_phase[11]`` early, 1.6
     - ``frm_data[26]`` hold, 8.4 and 16.4
     - ``reg_req`` hold 0.9, then ``mod_phase[12]`` early 0.7
   * - ``cfr`` shift typical
     - ``mod_phase[11]`` early, 0.7
     - ``frm_data[26]`` hold, 4.6
     - ``mod_phase[11]`` early, 0.8
   * - ``cfr`` shift fast
     - ``sym_strobe`` setup, 0.4
     - ``frm_data[26]`` hold, 2.1
     - ``sym_strobe`` setup, 0.4
   * - ``cfr2l`` func slow
     - ``mod_phase[12]`` early, 0.3
     - ``frm_data[2]`` setup 10.8, then ``frm_data[24]`` hold 17.1
     - ``scan_out[2]`` early, 3.1
   * - ``cfr2l`` func typical
     - ``scan_in[1]`` hold 0.8, then ``frm_last`` hold 1.0
     - ``mod_env[12]`` early, 3.2
     - ``scan_in[1]`` hold 0.8, then ``frm_last`` hold 1.0
   * - ``cfr2l`` func fast
     - ``frm_last`` hold, 0.3
     - ``reg_we`` setup, 1.6
     - ``frm_last`` hold, 0.3
   * - ``cfr2l`` shift slow
     - ``mod_phase[10]`` early, 0.3
     - ``frm_data[2]`` setup 10.8, then ``frm_data[24]`` hold 17.1
     - ``scan_out[2]`` early, 3.1
   * - ``cfr2l`` shift typical
     - ``scan_in[1]`` hold 0.8, then ``frm_last`` hold 1.0
     - ``mod_env[12]`` early, 3.2
     - ``scan_in[1]`` hold 0.8, then ``frm_last`` hold 1.0
   * - ``cfr2l`` shift fast
     - ``core_rst_n`` setup, 0.3 (``frm_last`` hold before)
     - ``reg_we`` setup, 1.6
     - ``core_rst_n`` setup, 0.3 (``frm_last`` hold before)

The figures come from the views build of ``81f235e`` on the release layouts.
The release run of 3.0 (run 17) wrote the same views byte for byte from a
fresh clone, and every one passed the comparison.

Hand-off 1.4.1 and 2.0.1
------------------------

Hand-off 1.4.1 of ``cfr`` and 2.0.1 of ``cfr2l`` keep the layouts of releases
1.4 and 2.0 and reissue their views, written by the scripts of commit ``4f9356f``
(run 15). The
changes, each for a gap that the integration notes listed:

* Liberty views of the scan shift mode at the slow, typical and fast corners,
  written from the shift constraints with the same aging as the functional
  views. Every timing view now names its mode and corner
  (``cfr_top_shift_slow.lib``, ``cfr_top_func_slow.lib`` and so on), where 1.4
  and 2.0 shipped ``cfr_top_slow.lib`` and the others for the functional mode.
* The port checks of every view carry the block's own variation (5% on cells
  and nets, with the aging at the slow corner), because the chip's derate on a
  cell reaches its delay arcs only. The integration notes give the derate that
  the chip must apply: 1.05 late and 0.95 early on the views' cell delays, and
  0.896 early on the slow views, whose early arcs are aged.
* ``make views`` times every view against the routed block at its ports, in
  each mode at each corner on both products, as written and under that derate.
  The recovery arcs of the two reset pins get 133 to 780 ps of margin, and
  about 40 checks of each slow view 1 to 11 ps, where the comparison found
  them optimistic. Every port of every view is then within 10 ps optimistic
  and 50 ps pessimistic of the flat timing.
* ``make signoff-cfr`` checks release 1.4's ECO DEF and GDS against
  ``flow/eco/release_1.4.sha256``. The GDS is now written with fixed dates, and
  differs from run 14's only in its date records. The DEF keeps MD5
  ``0683ceea``.

The release run (``runs/signoff.rst``, run 15) started from a fresh clone of
``1dd531e`` with an empty ``build/``. ``make signoff`` gave ``cfr`` SIGNOFF
PASS (31 checks) and ``cfr2l`` SIGNOFF PASS (30 checks) and exited 0 after 59
minutes. Both layouts matched their hash files, release 1.4's DEF kept its MD5,
every sign-off figure but the RTL simulation's run time equalled run 14's, and
every own check and view check passed, the comparison of all twelve views with
flat timing included.

Release 2.0
-----------

Release 2.0 is the two-lane derivative ``cfr2l`` at commit ``aac262b``. Later
commits add records, documents, a Makefile comment and the antenna deck's
target (``make drc-antenna``), none of which changes the release layout. It is
the RTL of the tree with ``CLIP_LANES`` = 2 and ``ITER_MAX`` = 93
(``rtl/product/cfr2l.sv``), laid out from scratch on its own outline as a
level of its own (Spikenard-CFR plan, Two-lane derivative). Release 1.4 stays
signed off and is built by the same ``make signoff`` first. The RTL is as frozen for
``cfr2l`` (RTL freeze, above); closure changed the testbench's vectors and the
layout flow only.

The release run (``runs/signoff.rst``, run 13) started from a fresh clone of
``aac262b`` with an empty ``build/``:

* ``make signoff`` gave release 1.4 SIGNOFF PASS, frozen at 0 changes, with
  its ECO DEF as in runs 10 to 12, and its own checks, views, equivalence runs
  across the change and mask comparison passing; then ``cfr2l`` SIGNOFF PASS
  in both modes at the slow, typical and fast corners, with every own check
  passing and the views written and read back. The make exited 0 after 51
  minutes.
* ``signoff run signoff/cfr2l.toml --record`` on the same layout wrote the
  figures already in ``runs/signoff.csv`` (run 5's; only the simulation's run
  time differs), so the file did not change, and ``--release`` then passed with
  the record compared.
* The release DEF and GDS match the SHA-256 in ``flow/eco/release_2.0.sha256``.
  The GDS is written with fixed dates, so a later release can build 2.0 from
  its own commit and check both files, as release 1.4 does with the 1.3 base.
  From commit ``6092f8b`` on, ``make signoff-cfr2l`` checks both files itself
  and fails if either differs (``runs/signoff.rst``, run 14; "Spikenard-CFR
  plan", Metal-only releases, says what a later change to ``cfr2l``'s layout
  must do).

.. list-table::
   :header-rows: 1

   * - figure (run 13)
     - ``cfr2l``
   * - setup slack, slow, func (shift)
     - +0.576 ns (+4.271 ns), an SRAM read path (bank 3)
   * - hold slack, fast, func (shift)
     - +0.044 ns (+0.090 ns), an SRAM address input (tone table)
   * - clock latency, skew, port-register skew (sign-off, slow)
     - 2.144, 0.217, 0.095 ns
   * - worst register clock slew, typical (sign-off)
     - 125 ps
   * - worst clock pin slew, slow (own check)
     - 0.307 ns, limit 0.4 ns
   * - register spread over the core, in lane 0, in lane 1 (own check)
     - 0.233, 0.040, 0.056 ns, limits 0.28 and 0.15 ns
   * - SRAM clock lead on the register mean (flow's final report)
     - 0.138 ns (``u_polar0``) to 0.399 ns (``u_bank2``), bound 0.1 ns
   * - trunk pieces outside the rule (own check)
     - 0
   * - global routing overflow before detailed routing
     - 0 gcell edges
   * - die, utilization after repair
     - 2304.48 x 1772.82 um (4,085,428 um2, goal 4,086,000), 53.8%
   * - cells
     - 42,371 logic cells, 7,159 registers, 53,437 placed
   * - workload power, typical (clock tree)
     - 54.87 mW (5.70 mW)
   * - static IR drop, VDD
     - 0.087% (1.04 mV)
   * - testbench, ``cfr2l`` vectors
     - ten of ten runs, 7,325 cycles an iteration, 64 iterations
   * - coverage, mutants (all, control)
     - 98.996% lines, 98.533% branches; 26 of 30, 19 of 20
   * - DRC main deck, LVS, router
     - clean, clean, 0 violations

What closure changed, each from a cause read in the reports (``runs/cfr2l.rst``,
Run 5, with the attempts that did not serve):

* Vectors per product (F3). The testbench takes its vector folder from
  ``+cases=``, ``tests/cases/`` by default, and ``cfr2l``'s runs read
  ``tests/cases/cfr2l``, which the same generator writes at two lanes and
  ``ITER_MAX`` 93. The bench's diff against release 1.4 is the folder plusarg
  in ``load_vectors`` alone. A model test fails if the two sets differ in any
  case with ``ITERATIONS`` at most 81. Release 1.4's ``make signoff-cfr``
  passed again after this change, frozen at 0 changes (run 13).
* Survivors. The vectoring constant (survivor 1) is caught by a new unit bench
  of the vectoring, and the engine's drained count bit (survivor 0), which no
  input reaches, is proved equivalent by the equivalence checker on the engine
  alone, given the drain invariant (``tools/README.rst``, Mutant proofs). The
  draws of both products are in ``tb/README.rst``.
* Trunk (F5). The trunk ECO fills the notch between two wide pieces of one net,
  which had kept one net's tapers, and the trunk check passes with 0 pieces
  outside the rule.
* Clock spread (F5). Branches more than 0.09 ns ahead of the register median
  get a buffer ahead of them after the tree is evened (12 branches).
* SRAM clock lead. The plan now asks for a lead of at least 0.1 ns at every
  SRAM clock pin, with the tree still built for 0.3 ns, because both margins
  that the lead buys grow with it and the paths into the SRAMs keep over 5 ns
  (Spikenard-CFR plan, Clocks, with each SRAM's margins). The flow's final
  report stops below the bound.
* Global routing (F4). Routing again from the start after repair, against
  congestion alone, with room for cells at an edge still over, and a 0.05
  reserve on Metal4 and Metal5: 0 edges over before detailed routing, and the
  global routing stage stops otherwise.
* ECO checks. ``make signoff-cfr2l`` runs the mask comparison of the routed
  layout before and after the trunk ECO (only metal and via layers differ)
  and the worst paths through the 198 nets it changed, as release 1.4 does for
  its change. The equivalence runs across 1.4's change have no counterpart,
  since ``cfr2l`` has no earlier layout whose function it changes; sign-off's
  equiv and rtl checks compare its final layout with its RTL.

Antenna checks. On both products sign-off's antenna check passes on the
layout database, and the flow repairs and checks antennas after global and
detailed routing. The kit's KLayout antenna deck, as shipped and in a
stricter copy that counts a diode only where the wiring up to the layer being
checked joins it, ran clean
on the release GDS of both products (release 1.4 from run 13's clone and
``cfr2l``'s release layout: 31 rules, 0 markers each; ``make drc-antenna``,
``runs/drc_extra.rst``).

What stays open on ``cfr2l``:

* Density: the block holds no metal fill, so it misses the kit's density
  minima alone (``signoff/pending``, ``cfr2l_density:drc``, with its figures);
  the chip's fill must make them up.
* Global routing ends at 0 edges over with little room: the column west of the
  polar pair carries as many wires as it has tracks. Run 4's placement is
  kept, since every change that moved the global placement overflowed
  elsewhere.
* The hold margin at the SRAM inputs is thin (+0.044 ns at the tone table's
  address, fast corner), with the 0.11 ns SRAM hold uncertainty already in it.
* As on release 1.4: Liberty views without on-chip variation and for the
  functional mode only, and the gates from synthesis not forced by
  ``test_mode``. The sequencer's unit bench runs with the one-lane constants
  only.

Release 1.4
-----------

Release 1.4 is commit ``9be675f``. Later commits add only records and
documents, none of which changes the release layout. It reopens the frozen RTL for a
functional change that the block's users request, and makes the change in
metal on the release 1.3 layout, whose base layers are taped out:

* ``STATUS[6]`` phase_alarm: software could not tell whether a phase step
  over the mask limit had occurred since it last looked, because
  ``PHASE_STEPS`` loses a step to ``CTRL.clear_steps`` in the same cycle and
  saturates. The alarm is set by every such step, counted or not, and is
  cleared by a write of 1 or a core reset.
* ``CONFIG[7:4]``: the metal revision, 1 (0 on release 1.3), so that software
  can tell the two apart.

The interface, the model (``phase_alarm``), the unit benches and the
testbench (the ``alarm`` run, ``tb/README.rst``) and the review table
(``doc/design_review.rst``, C1) follow the change. The 1.3 layout is built
as the base from the tree of its own commit and checked against the SHA-256
recorded at 1.3 ("Spikenard-CFR plan", Metal-only releases). The change list
``flow/eco/release_1.4.txt`` was derived from the resynthesized RTL and the
1.3 netlist, and uses seven spares of group ``r0c4`` (``runs/eco.rst``). The
new register takes the RTL's name, so both equivalence checks pair it with no
entry in the configuration. Release 1.3 stays buildable from commit
``f7625c7``.

The release run (``runs/signoff.rst``, run 10; ``runs/eco.rst``) started from
a fresh clone of ``9be675f`` with an empty ``build/``. ``make signoff`` rebuilt
the 1.3 layout from the tree of its own commit (its DEF matching the recorded
SHA-256), applied the change list, and the sign-off command gave SIGNOFF PASS
in both modes at the slow, typical and fast corners with the base layers,
pins and outline frozen at 0 changes, while every one of the project's own
checks passed, the hand-off views were written and read back, both
equivalence runs across the change failed on exactly the changed registers
and only metal and via masks differed; ``--release`` then passed on the same
layout with the record compared. The workload draws 55.7 mW, as in release
1.3.

.. list-table::
   :header-rows: 1

   * - target of 1.4
     - bound
     - release 1.3 (run 9)
     - release 1.4 (run 10)
   * - base layers, pins and outline against the 1.3 layout
     - 0 changes
     - none
     - 0, 0 and 0 changes (sign-off's frozen check)
   * - mask layers changed
     - metal and via only
     - none
     - Metal2, Metal3, Metal4, Metal5 and Via1 to Via4, 8 of 35 layers
       (``make mask-diff``)
   * - nets rerouted, spares used, spares left
     - figures
     - none
     - 25 nets; 7 in ``r0c4`` (a flip-flop, OAI21, NAND2, AOI21, NOR2, two
       inverters); 569 left, 29 of them in ``r0c4``
   * - sign-off in both modes at every corner
     - SIGNOFF PASS, new register in the scan chains
     - PASS
     - PASS (30 checks), and ``--release`` with the record compared; the
       alarm register in chain 7 (675 flops)
   * - setup and hold, functional, slow and fast
     - met, same derates and uncertainties
     - +0.516 ns, +0.064 ns
     - +0.515 ns, +0.064 ns
   * - setup and hold, shift (sign-off)
     - met
     - +4.120 ns, +0.080 ns
     - +4.114 ns, +0.080 ns
   * - worst path through each touched net
     - listed, met
     - none
     - all met, worst +2.823 ns setup and +0.103 ns hold, through the
       alarm's clock leaf (``runs/eco.rst``)
   * - trunk rule, clock slew, derate, reset, scan shift
     - own checks pass
     - pass, worst clock pin 0.301 ns
     - pass, worst clock pin 0.301 ns
   * - IR drop
     - 3% per rail
     - 0.115%
     - 0.115%
   * - DRC and LVS, with the extra rules
     - clean
     - clean, extra rules clean
     - clean: main deck and LVS in sign-off; ``make drc-extra`` on the 1.4
       layout clean in 24 minutes at 4 threads (``runs/drc_extra.rst``)
   * - views written and read back
     - all, the spare list showing the used spares
     - all
     - all; the spare list shows the 7 used spares, the alarm register under
       its RTL name
   * - workload power, typical corner
     - at most 59.4 mW
     - 55.72 mW
     - 55.73 mW
   * - iterations on the workload within the budget
     - 64 in 9,000 cycles
     - 64, 8,349 cycles
     - 64, 8,349 cycles
   * - coverage
     - 90%
     - 98.99% and 98.52%
     - 99.00% and 98.53%
   * - die, placed cells, standard-cell area
     - 1.3's figures
     - 3,727,736 um2, 42,686, 728,699 um2
     - the same
   * - equivalence across the change
     - both runs fail, on what differs
     - none
     - both fail on ``resp_rdata[4]`` and ``resp_rdata[6]`` alone, the alarm
       register unpaired (``make cross-equiv``)

These stay open:

* No draw of the sign-off mutant check landed on the new lines: neither the
  default draw (27 of 30 and 19 of 20) nor eight seeded draws. Twenty hand
  mutants, nineteen of the new lines and one of a line older than release
  1.4, were run against the bench, and all are caught
  but the one that hides a step while ``PHASE_STEPS`` is saturated, which no
  top-level run can reach (2^32 - 1 steps); the output stage's unit bench
  forces the count near saturation and catches it (``tb/README.rst``).
* The interface did not say in which cycle ``clear_steps`` acts; the bench
  measured the cycle after the core serves the ``CTRL`` write, as 1.3 did,
  and the interface now says so.
* Sign-off's frozen figures count the renamed spare as one cell removed and
  one added; the base layers show no change. The area report, which sorts
  cells by name, counts it as "other" rather than as a spare.
* At the release the own clock slew check read the kit's cell Liberty from
  ``libs.ref``, a newer revision than the flow's and sign-off's copy. Since
  run 11 it reads the copy that sign-off reads, and its worst pin (0.289 ns,
  slow) equals sign-off's own report; it still fails on its bad inputs.
* Everything that release 1.3 leaves open, below, stays open.

Release 1.3
-----------

Release 1.3 is commit ``f7625c7``. Later commits up to ``0b5f19a`` add the
trial ECO's register-check entry (in ``signoff/cfr_trial.toml``, which
release 1.4 removed), records and documents, none of which changes the
release layout. It is the tape-out base: the same
RTL, netlist and function as 1.2, spare cells in the base layers, a
metal-only ECO stage shown to work on its layout, and a clock tree that no
longer runs around the macros. The changes, with their reasons:

* Spare cells ("Spikenard-CFR plan", Spare cells, derives them): 16 groups of
  36 cells (8 scan flip-flops, 8 MUX2, 8 AOI22, and NAND2, NOR2, AOI21, OAI21,
  XOR2, XNOR2, inverters and buffers, all X1), 15 on a grid over the band
  between the macro rows and one in the register port's strip, so that four
  groups lie within a spare's reach of 420 um anywhere in the band and
  together hold one 32-bit register field with its next state and read path.
  They go in after placement repair (``flow/spares.tcl``), inputs tied low
  through the shared ties, outputs open, the gates held from repair and the
  flip-flops off the tree and the chains. The outline counts them, and the
  view ``cfr_top_spares.tsv`` lists them (``doc/integration.rst``).
* Metal-only ECO stage (``make spare-eco``, ``runs/eco.rst``): a change list
  is checked, applied to the routed layout with every other net held, and
  only the touched nets are routed; the trunk, the GDS and the views follow.
* Clock tree (``runs/routing.rst``, Release 1.3): the clipper lane's gate sat
  by its enable logic at a corner of ``u_polar1``, its 2,078 registers spread
  across the east pair, and the tree builder drove the lane's registers in
  the channel and below ``u_polar0`` from across both polar macros, 0.33 ns
  late. Before the tree is built, large gates now sit at the centre of their
  sinks, a gate gets a copy at the mouth of each macro bay that holds its
  registers, and every clock sink in a bay hangs on a buffer at the bay's
  mouth.
* Slew is repaired once more after the hold repair at global routing, with a
  10% margin, since sign-off read 0.82 to 0.95 ns on nets that the flow had
  just under the 0.8 ns limit; the trunk ECO keeps a net off Metal4 and
  Metal5 when a round routes it into the same trunk violation twice.
* Tests: a run from a start of zeros catches multiplier 1's last twiddle entry
  never loaded; ``tb/README.rst`` gives why no port sequence tells bank 0's
  write enable stuck at 1 from the design.

.. list-table::
   :header-rows: 1

   * - target of 1.3
     - bound
     - release 1.2 (run 8)
     - release 1.3 (run 9)
   * - spares
     - the plan's kinds and count in every group, inputs tied, outputs free
     - none
     - 576 in 16 groups, all in the final layout tied and free (spare list
       read back)
   * - spare area
     - at most 2% of the standard-cell area
     - none
     - 13,470 um2, 1.85% (with their tie cells 2.1%)
   * - die, by the plan's rule with the spares
     - at most 3,730,000 um2
     - 3,694,909 um2
     - 3,727,736 um2 (2201.28 x 1693.44 um)
   * - placed standard cells, spares aside
     - at most 43,000
     - 41,851
     - 42,110 (42,686 with the spares)
   * - register arrivals, slow, flow report
     - at most 0.28 ns over all, 0.15 ns in the clipper lane
     - 0.370 ns, 0.294 ns
     - 0.246 ns, 0.087 ns
   * - SRAM clock lead on the register mean
     - 0.3 ns, as the plan builds it
     - 0.186 to 0.408 ns
     - 0.290 to 0.436 ns
   * - workload power, typical corner
     - at most 59.4 mW
     - 55.6 mW
     - 55.7 mW; leakage 0.012 mW
   * - sign-off in both modes at every corner
     - SIGNOFF PASS
     - PASS
     - PASS, and ``--release`` with the record compared
   * - setup and hold, functional, slow and fast
     - met, same margins
     - +0.342 ns, +0.063 ns
     - +0.516 ns, +0.064 ns
   * - setup and hold, shift
     - met
     - +4.77 ns, +0.098 ns
     - +4.12 ns, +0.080 ns
   * - trunk rule, clock slew, derate, reset, scan shift
     - own checks pass
     - pass, worst clock pin 0.217 ns
     - pass, worst clock pin 0.301 ns
   * - IR drop
     - 3% per rail
     - 0.111%
     - 0.115%
   * - DRC and LVS, with the extra rules
     - clean
     - clean
     - clean; the extra rules, LU.c and LU.c1 included, in 25 minutes
   * - coverage and mutants
     - 90%, sign-off's mutant bars
     - 98.99% and 98.52%, 28 of 30 and 18 of 20
     - 98.99% and 98.52%, 28 of 30 and 19 of 20
   * - iterations on the workload within the budget
     - 64 in 9,000 cycles
     - 64, 8,349 cycles
     - 64, 8,349 cycles
   * - views written and read back
     - all
     - all
     - all, the spare list among them
   * - trial metal-only ECO
     - sign-off passes with base layers, pins and outline frozen
     - none
     - SIGNOFF PASS (30 checks; 0 changes to base layers, pins and outline,
       12 nets rerouted); own checks and views pass (``runs/eco.rst``)

Clock figures at the slow corner, from sign-off: latency 1.895 ns (1.2:
1.605 ns), skew 0.253 ns (0.443 ns), port-register skew 0.065 ns (0.096 ns),
clock power 6.08 mW (5.97 mW).

These stay open:

* Clock latency rose by 0.29 ns, from the bay buffers' level and a buffer
  that the tree builder now puts behind almost every gate that synthesis
  made; the worst clock-pin slew rose to 0.301 ns (limit 0.4 ns).
* The SRAM clock pins lead the register mean by 0.290 to 0.436 ns against
  the 0.3 ns that the tree is asked for (1.2: 0.186 to 0.408 ns).
* Hold at the fast corner is met by +0.064 ns (an SRAM data input of
  ``u_twiddle1``), shift hold by +0.080 ns, with the same margins as before.
* The trial ECO's register check needs the moved register listed as moved,
  because the check pairs registers by name; the trial's equivalence check
  against the synthesized netlist needs no entry.
* Three mutants survive (``tb/README.rst``): the vectoring step's ``y < 0``
  constant, the output stage's gate enable stuck at 1, and bank 0's write
  enable stuck at 1. The run that catches the twiddle mutant does so from a
  start state of zeros, not from an input sequence.
* As in 1.2: the size above the plan's estimate (33,805 logic cells), the
  gates from synthesis not forced by ``test_mode``, the density minima
  without metal fill, the global router's overflow against its derated
  capacity (135 tracks on 27 edges), the stricter antenna deck not run, the
  Liberty views without on-chip variation and for the functional mode only,
  and the SRAM hold margin at -40 C resting on a bound.

Release 1.2 stays buildable from commit ``1c8ca49``; its fresh-clone release
run is run 8.

Release 1.2
-----------

Release 1.2 is commit ``1c8ca49``. Later commits add only records, documents
and a fix to the area report's netlist reader, which builds nothing. Release 1.2 recovers power with the same function, bit for bit: the
model tests, the unit benches and the top-level testbench pass with 8,349
cycles an iteration as before, and sign-off's register, equivalence and
gate-level checks pass on the new netlists. Release 1.1 drew 66.0 mW on the
workload, 8.65 mW of it in 1,697 registers that took the clock on every cycle
(``runs/power.rst``). The changes, with their reasons from the power record:

* Clock gating in synthesis: every set of at least 2 register bits that share
  an enable gets a library clock gate with a test enable, at most 6 bits
  behind each (``doc/plan.rst``, Clock gating, derives both numbers): 202
  gates for 1,088 bits. Layout ties their test enable to ``scan_en``. The
  synthesis constraints read the reset pins' bound as an input delay, since
  with the exception synthesis gated almost nothing (``runs/synthesis.rst``).
* RTL, where synthesis could not reach: the SRAMs' pin registers load only
  with a request (they had loaded on every cycle, with the polar store enabled
  in 0.2% of the cycles, and moved the macros' pins with them); the tone class
  table has its own gate, open only on a write to it (from synthesis it took
  256 gates of two bits, 0.5 mW); the FFT address generator leaves out a
  twiddle read whose entry the same multiplier read last within the transform,
  which halved the twiddle copies' power (the inverse transform keeps one
  entry for up to 128 issues).
* Clock tree: registers behind the RTL's gates get no second gate from
  synthesis, the root of each tree is the largest buffer, and a gate that
  drives registers alone counts as a leaf for the trunk rule
  (``runs/routing.rst``).
* The trunk ECO takes up to four more rounds for signal nets that the router
  moved against a wide trunk piece (``runs/eco.rst``).

.. list-table::
   :header-rows: 1

   * - target of 1.2
     - bound
     - release 1.1 (run 7)
     - release 1.2 (run 8)
   * - workload power, typical corner
     - at most 59.4 mW
     - 66.0 mW
     - 55.6 mW (-15.8%); leakage 0.012 mW
   * - die area
     - at most 3,694,909 um2, by the plan's rule
     - 3,694,909 um2
     - 3,694,909 um2
   * - placed standard cells
     - at most 43,000
     - 42,521
     - 41,851
   * - sign-off in both modes at every corner
     - SIGNOFF PASS
     - PASS
     - PASS
   * - setup and hold, functional, slow and fast
     - met
     - +0.436 ns, +0.072 ns
     - +0.342 ns, +0.063 ns
   * - setup and hold, shift
     - met
     - +3.11 ns, +0.087 ns
     - +4.77 ns, +0.098 ns
   * - hold margins
     - 0.11 ns uncertainty at the SRAM clock pins, the flow's 0.1 ns
     - kept
     - kept
   * - trunk rule, clock slew, derate, reset, scan shift
     - own checks pass
     - pass
     - pass
   * - IR drop
     - 3% per rail
     - 0.093%
     - 0.111%
   * - DRC and LVS, with the extra rules
     - clean
     - clean
     - clean, the extra rules in 57 minutes
   * - coverage and mutants
     - 90%, sign-off's mutant bars
     - 98.97% and 98.71%, 27 of 30 and 20 of 20
     - 98.99% and 98.52%, 28 of 30 and 18 of 20
   * - iterations on the workload within the budget
     - 64 in 9,000 cycles
     - 64, 8,349 cycles
     - 64, 8,349 cycles
   * - views written and read back
     - all
     - all
     - all

Clock figures at the slow corner, from sign-off: latency 1.605 ns (1.1:
1.679 ns), skew 0.443 ns (0.329 ns), port-register skew 0.096 ns (0.184 ns),
clock power 5.97 mW (6.55 mW). The gates' enable checks are met by +1.403 ns
(setup, slow) and +0.152 ns (hold, fast). The workload's figure is the power
of about two whole symbol periods, streaming included, not that of the busy
loop alone (``runs/power.rst``, What the workload covers).

These stay open:

* Clock skew. The registers' arrivals spread over 0.370 ns at the slow corner
  (1.1: 0.278 ns; flow report of the final layout). The polar store's 216
  gated registers come 0.12 ns after the mean, because their branch passes a
  repeater beside the east pair, and that repeater also leaves the polar
  SRAMs' clocks only 0.19 ns ahead of the mean instead of 0.3 ns. The tree
  builder's own rebalancing of the placed tree lowered the spread by 0.02 ns
  but added 0.19 ns of latency, so it was not kept (``runs/routing.rst``).
* Hold at the fast corner is met by +0.063 ns at an SRAM input
  (``u_polar1`` ``A_REN``), with the 0.11 ns uncertainty at the SRAM clock
  pins (1.1: +0.072 ns).
* The gates that synthesis adds open with ``scan_en`` but are not forced open
  by ``test_mode``, unlike the RTL's: forcing them would load their registers
  on every clock in test mode, where the RTL holds them, so the layout netlist
  would no longer equal the synthesized one. In scan capture they follow
  their enables (``doc/integration.rst``).
* Two new mutants of the draw survive (``tb/README.rst``): bank 0's write
  enable stuck at 1, which now rewrites the last word into its own place, and
  multiplier 1's last twiddle entry never loaded, which the bench, starting
  from all ones, cannot see.
* As in 1.1: the size above the plan's estimate (33,805 logic cells), the
  density minima without metal fill, the global router's overflow against
  its derated capacity, the stricter antenna deck not run, the Liberty views
  without on-chip variation and for the functional mode only, and the SRAM
  hold margin at -40 C resting on a bound.

Release 1.1 stays buildable from commit ``a9fef28``. A fresh clone of it ran
``make signoff`` again during the 1.2 work: its final DEF equals run 7's byte
for byte, and every sign-off check, own check and view check passed but the
record, which at that commit still held release 1.0's figures (1.1's were
recorded in a later commit).

Release 1.1
-----------

Release 1.1 is commit ``a9fef28``. Later commits add only records and
documents, and take the extra DRC rules' row out of ``signoff/pending`` once
they ran clean on its layout. Release 1.1 recovers area with the same function,
bit for bit: the RTL, its unit benches and the top-level testbench are those
of 1.0, and the model tests, the benches and sign-off's register and
equivalence checks pass on the new netlist. The changes, with their reasons
from the area record (``runs/area.rst``):

* Tie cells are shared by place, up to 8 pins within 80 um of half-perimeter
  (``doc/plan.rst``, Tie cells), and the outline counts the ties that stay.
  The floorplan had given every tied pin its own tie, and every tied SRAM pin
  kept one to the end.
* Synthesis no longer keeps registers that equal another register or a
  constant (378, mostly the repeated pin registers of memories that share a
  bus and the polar store's 64 equal mask bits of each half), and it builds
  for area at its highest effort.
* Placement leaves out the buffers that its timing-driven passes inserted
  against a rough placement. The repairs after placement buffer the legal
  one.
* The register port's region is a strip as tall as its cells need, and the
  rows are filled with the wide fillers first, which cut the run time of the
  kit's latch-up rules by about ten (``runs/drc_extra.rst``).
* Three faults that the new layouts showed were fixed at their cause: a
  Metal4 ring around the macros keeps the clock trunk at double spacing from
  their supply pins, a tree cell whose driver lies across a macro gets a
  repeater beside it (the wire around the east pair had reached 0.421 ns of
  clock slew), and the trunk ECO splices its rerouted nets correctly
  (``runs/eco.rst``).

.. list-table::
   :header-rows: 1

   * - target of 1.1
     - bound
     - release 1.0
     - release 1.1
   * - die area
     - at most 3,730,000 um2
     - 3,845,421 um2
     - 3,694,909 um2 (-3.9%)
   * - placed standard cells
     - at most 43,000
     - 46,331
     - 42,521 (-8.2%)
   * - sign-off in both modes at every corner
     - SIGNOFF PASS
     - PASS, run 6
     - PASS, run 7
   * - setup and hold, slow and fast
     - met
     - +0.408 ns, +0.080 ns
     - +0.436 ns, +0.072 ns
   * - trunk rule, clock slew, derate, reset, scan shift
     - own checks pass
     - pass
     - pass
   * - IR drop
     - 3% per rail
     - 0.088%
     - 0.093%
   * - DRC and LVS
     - clean
     - clean
     - clean
   * - coverage and mutants
     - 90%, sign-off's mutant bars
     - 98.97% and 98.71%, 27 of 30 and 20 of 20
     - the same
   * - iterations on the workload within the budget
     - 64 in 9,000 cycles
     - 64, 8,349 cycles
     - 64, 8,349 cycles
   * - views written and read back
     - all
     - all
     - all

These stay open:

* The design is still larger than the requirements plan: 34,350 logic cells
  and 42,521 placed cells with one lane, against about 28,500. The locked
  ceiling of 57,000 logic cells passes. Most of it is the three complex
  multipliers and the clipper lane, whose logic synthesis builds at the least
  area that meets the clock.
* The block holds no metal fill and alone misses the kit's density minima
  (``signoff/pending``, ``runs/drc_extra.rst``), which the chip's fill must
  make up.
* Hold at the fast corner is met by +0.072 ns at an SRAM write input, with the
  0.11 ns uncertainty at the SRAM clock pins, against +0.093 ns in 1.0. The
  flow keeps its 0.1 ns repair margin.
* Global routing leaves 150 tracks of overflow against the router's derated
  capacity, all on gcell edges with free tracks, and the tightest gcell at
  109% (96% in 1.0). Detailed routing ends clean (``runs/routing.rst``).
* The polar store's clocks pass a repeater beside the east pair, so they lead
  the registers by about 0.24 ns at the slow corner instead of 0.3 ns. Their
  read is the worst setup path, at +0.436 ns.
* Three mutants cannot be caught from the ports, the stricter antenna deck was
  not run, the Liberty views carry aging but no on-chip variation and only the
  functional mode, and the SRAM hold margin at -40 C rests on a bound, as in
  1.0.

Release 1.0
-----------

Release 1.0 is commit ``e1d8da5``. Later commits add only records, documents
and the two rows of ``signoff/pending``, with which the sign-off run and its
release bars passed again on the same layout. The release run
(``runs/signoff.rst``, run 6) rebuilt the block from a fresh clone and passed
all four exit criteria
of "Spikenard-CFR: implementation requirements": sign-off in both modes at
both corners under the long-life set-up, the clock trunk check with no piece
outside the rule, the sustained workload of 64 iterations within the cycle
budget, and the views for the chip integrator (GDS, LEF, Liberty with the
aged slow corner, netlist and constraints), which ``doc/integration.rst``
explains.

Closed for this release: the clock trunk's spacing is measured and held, the
hold margin at the SRAM inputs covers their -55 C fast view, the flow's and
sign-off's IR figures are explained, the kit's extra DRC rules have run on the
release layout (all but two latch-up rules, clean; those two ran clean later),
and the constraints of the scan shift mode are part of the views.

These stay open:

* The design is 27% larger than planned (36,166 logic cells with one lane),
  mostly in the three complex multipliers (about 4,650 cells each) and the
  clipper lane (9,400). The locked ceiling of 57,000 cells is twice the
  requirements' estimate on purpose, so the size check passes.
* Three mutants cannot be caught from the ports (``tb/README.rst`` gives the
  reasons): a counter bit that is already 0 when it acts, a CORDIC compare that
  differs only at an odd value that the datapath never holds, and a clock-gate
  enable whose registers hold their values when it closes.
* The router tapers clock trunk wires into buffer pins, so an ECO stage
  restores the rule's width on the routed layout (``runs/eco.rst``). The
  router's own check holds the trunk to the layers' spacing, not the rule's,
  so the rule's spacing rests on the trunk check.
* The block holds no metal fill. The kit's density rules belong to the chip,
  and ``signoff/pending`` lists that the block alone fails the global minimum on Activ and on every metal
  (Metal2 at 15.6%, TopMetal1 at 5.7%, against 35% and 25%) and the
  800 x 800 um windows of Metal2 to Metal5, which the chip's fill must make
  up (``runs/drc_extra.rst``, ``doc/integration.rst``).
* Two of the kit's extra DRC rules, the latch-up rules LU.c and LU.c1, did not
  finish within sign-off's 180-minute time-out at the time, and every other
  extra rule (290) ran clean. They later ran clean on the release 1.0 layout,
  in 2 hours 58 minutes with a longer time-out, and the ``signoff/pending``
  row was taken out; from release 1.1 on, with the wide fillers first, all
  the extra rules run in under half an hour (``runs/drc_extra.rst``).
* Not run: the kit's stricter antenna deck, which targets hardened partitions
  whose abstracts carry no antenna areas. This block's only macros are the
  kit's SRAMs, whose LEFs carry theirs, and sign-off's antenna check passes.
* The hand-off Liberty views carry the 6% aging but no on-chip variation,
  which the chip's timing adds, and they are written for the functional mode
  only. The shift mode goes to the chip as constraints (``cfr_top_shift.sdc``).
* The SRAMs' fast view is at -55 C. The hold uncertainty at their clock pins
  covers the step to -40 C by a bound from the typical view
  ("Spikenard-CFR plan", section Clocks), not by a characterized view.

Release 1.0 stays buildable. A fresh clone of commit ``e1d8da5`` ran
``make signoff`` again during the 1.1 work, on 4 cores in 29 minutes: the final
DEF equalled run 6's byte for byte, sign-off passed with the record compared
(30 checks), and every own check and view check passed.
