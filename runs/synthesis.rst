First synthesis
===============

The first synthesis of the whole ``cfr_top`` took the RTL of commit ``5eebc9f``
(all units, ``CLIP_LANES`` = 1) through ``tools/synth.tcl`` at the slow corner,
1.08 V and 125 C, with ``constraints/cfr.sdc`` of commit ``fc5f354`` in the
functional mode, which includes the aging derate of 1.113 on late cell delays.
Registers keep their RTL names and polarity, and the four clock gates that the
RTL places are kept as written. The run takes about ten seconds on four threads and gives the same
netlist byte for byte every time, so ``make synth`` rebuilds exactly this
netlist in ``build/synth``.

Size
----

The sign-off command's size check on the netlist reads::

    PASS  size         2 of 2 items passed
    36166 cells (at most 85500), buffers and ties aside; 57000 planned

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 37,105
   * - logic cells (buffers and ties aside)
     - 36,166
   * - buffers and ties
     - 937 and 2
   * - registers
     - 5,722
   * - standard-cell area
     - 581,363 um2
   * - macro area, ten SRAMs
     - 1,221,685 um2
   * - total area
     - 1,803,048 um2

The count by unit comes from a second build that keeps each unit's boundary.
Its units add up to 35,923 logic cells, within 0.7% of the flat netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - logic cells
     - registers
   * - FFT engine, with projection, crossbars and twiddle fetch
     - ``cfr_fft_engine``
     - 19,267
     - 1,483
   * - clipper, one lane
     - ``cfr_clipper``
     - 9,407
     - 2,122
   * - register file and table loader
     - ``cfr_reg_file``
     - 3,509
     - 664
   * - memory pin registers, ten wrappers
     - ``cfr_bank_mem``, ``cfr_polar_mem``, ``cfr_table_mem``
     - 1,861
     - 1,052
   * - output stage
     - ``cfr_output``
     - 709
     - 125
   * - sequencer
     - ``cfr_sequencer``
     - 432
     - 86
   * - spectrum loader
     - ``cfr_loader``
     - 426
     - 103
   * - register port
     - ``cfr_reg_port``
     - 256
     - 77
   * - synchronizers and top level
     - ``cfr_sync``, ``cfr_reset_sync``, ``cfr_top``
     - 56
     - 6

The design is 27% above the 28,500 cells that "Spikenard-CFR: implementation
requirements" plans for. Most of the difference is in the clipper, whose one
lane takes 9,407 cells against about 6,500, and in the FFT engine. The register
file is larger than its job suggests because the tone-class table is 512 flops
with two 256-way read multiplexers. A second clipper lane would add about 9,400
cells and move the count further from 28,500, so ``CLIP_LANES`` stays at 1.

Timing
------

Setup was read three ways on the unplaced netlist, all at the slow corner with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - timer
     - wires
     - worst setup slack
     - worst path
   * - synthesis timer
     - from the cell area, before any repair buffers
     - -1.09 ns (total -186 ns)
     - ``u_engine.u_xbar.legs[113]`` to
       ``u_engine.g_multiplier[2].u_cmul.a_wr[30]``
   * - synthesis estimate of the layout
     - with the buffers that layout adds
     - +0.18 ns
     - ``u_engine.g_multiplier[1].u_twiddle.twiddle[23]`` to
       ``u_engine.g_multiplier[1].u_cmul.a_wr[29]``
   * - OpenSTA in OpenROAD, ``core_clk`` paths
     - none
     - +0.48 ns
     - ``u_bank2.u_macro/A_DOUT[14]`` to ``u_bank2.rd_data[14]``

The synthesis timer's worst endpoints are the first stage of the complex
multipliers and the CORDIC steps of the clipper lane. These paths are 32 cells
deep, and inverters on them drive up to eight loads unbuffered, at up to
0.46 ns each. With no wires the same multiplier path takes 5.57 ns and has
2.37 ns to spare. The bank read then binds, since the SRAM
alone takes 7.30 ns from its clock to ``A_DOUT`` with the derate::

    7.30    7.30 ^ u_bank2.u_macro/A_DOUT[14] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    0.16    7.46 ^ _44351_/X (sg13g2_a21o_1)
   -0.20    7.95   library setup time
            0.48   slack (MET)

This is the margin that the plan's early SRAM clocks are meant to widen. The
crossing bound of 8 ns between ``reg_clk`` and ``core_clk`` has 6.99 ns to
spare at its worst path (into ``u_reg_port.resync``), and the ``reg_clk`` paths
have 9.42 ns (``reg_wdata[19]`` into ``u_reg_port.hold_wdata[19]``).

Constraint checks
-----------------

The sign-off command's early run on this netlist passes its lock, sdc,
constrained and exceptions checks in both modes at all three corners. Its
crossings check, run on a DEF written from the netlist, passes the five
``[[crossing]]`` entries of ``signoff/cfr.toml``: the request and acknowledge
synchronizers, the two resets, and the held request and response fields.

Notes
-----

* Synthesis warns that the ``test_mode`` multiplexer in front of each reset
  synchronizer's clear pins is built of gates, because the library has no cell
  that would keep it free of glitches. ``test_mode`` is static in use, so the
  gates are accepted.
* The library marks ``sg13g2_slgcp_1`` as not for use. The four gates that the
  RTL places are kept as written, and synthesis warns about each of them.

Not checked
-----------

* Hold, the shift mode and recovery were not timed at this stage. Each
  synchronized reset is still one unbuffered net (934 loads on the worst one),
  which gives -21.96 ns of recovery slack on ``u_bank0.rd_en_q`` until layout
  buffers it.
* Equivalence of this netlist with the RTL was not run here.

Release 1.2: clock gating
-------------------------

Release 1.2 turns register enables into clock gates of the library during
synthesis (``doc/plan.rst``, section Clock gating; ``runs/power.rst``). The
first builds gated almost nothing: of the registers with an enable, synthesis
gave gates to 39 bits of the register port and kept 638 bits off the gates as
late or untimed, although every enable meets the clock with nanoseconds to
spare. Builds with the constraints cut down found the cause:

.. list-table::
   :header-rows: 1

   * - constraints of the build
     - bits behind new gates
     - bits kept off
   * - the full constraints
     - 39
     - 638
   * - without the crossing bounds between the two clocks
     - 39
     - 638
   * - without the reset pins' bound
     - 39
     - 638
   * - the two clocks alone, with no input delays
     - 0
     - 638
   * - every input timed to a clock
     - 1,737
     - 1
   * - the reset pins timed to their clocks, the rest as in full
     - 1,776
     - 1

A path under an exception (or none at all) from the reset pins reaches every
register enable through the registers' reset-to-output arcs, and synthesis
gates no enable that such a path reaches. The units built alone, with their
reset as a timed input, gated every enable. So synthesis reads the reset pins'
bound of 8 ns as an input delay of their clock (``sdc_stage`` in the
constraints), with the same 8 ns to each register, while layout and sign-off
keep the exception.

The release 1.2 netlist against release 1.1's, both built at the slow corner
from a clean build:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``a9fef28``)
     - release 1.2
   * - logic cells (registers and gates included)
     - 34,350
     - 33,805
   * - registers
     - 5,344
     - 5,477
   * - clock gates (RTL's, from synthesis)
     - 4, 0
     - 5, 202
   * - register bits behind gates from synthesis
     - 0
     - 1,088
   * - standard-cell area (um2)
     - 552,936
     - 555,293

The gates replace about 1,100 enable multiplexers, and the RTL added the
enables of the SRAMs' pin registers, the twiddle reads' last entries and the
class table's multiplexers behind its own gate, so the area is 0.4% larger.
The registers grew by 133: the pin registers of memories that share a bus
are no longer equal once each loads only with its own request, and each
multiplier keeps its last twiddle entry.

The gates' settings moved twice on the way (``runs/power.rst``, Attempts):
first 488 gates for 1,776 bits, of which 256 two-bit gates sat on the class
table, then 239 for 1,285 bits once the class table had a gate of its own in
the RTL, and 202 for 1,088 once registers behind the RTL's gates took no
second gate.

Two-lane derivative
-------------------

The derivative ``cfr2l`` is the RTL of the tree built with its own product
package (two lanes, ``ITER_MAX`` 93), by the same synthesis script and
settings as release 1.4. Both netlists came from ``make synth`` and
``make synth-units`` with ``LEVEL=cfr`` and ``LEVEL=cfr2l`` on commit
``b80abeb``'s RTL, which differs from ``36f2799``'s only in comments. The
one-lane netlist is byte for byte the one that release 1.4's RTL gave before
the product constants moved out of the common package.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfr``, one lane
     - ``cfr2l``, two lanes
   * - logic cells, flat netlist
     - 33,623
     - 42,371
   * - registers, flat netlist
     - 5,478
     - 7,159
   * - cells by the sign-off size check (limit)
     - 34,456 (57,000)
     - 43,439 (70,000)
   * - standard-cell area, flat netlist (um2)
     - 554,053
     - 712,238

By unit, from the build that keeps each unit's boundary:

.. list-table::
   :header-rows: 1

   * - unit
     - ``cfr`` cells
     - ``cfr2l`` cells
     - ``cfr2l`` registers
   * - ``cfr_fft_engine``
     - 18,546
     - 19,185
     - 1,480
   * - ``cfr_clipper``
     - 8,963
     - 17,530
     - 3,749
   * - ``cfr_reg_file``
     - 3,267
     - 3,290
     - 665
   * - ``cfr_output``
     - 691
     - 715
     - 125
   * - ``cfr_polar_mem``
     - 486
     - 486
     - 408
   * - ``cfr_loader``
     - 416
     - 404
     - 103
   * - ``cfr_sequencer``
     - 363
     - 372
     - 86
   * - ``cfr_reg_port``
     - 263
     - 288
     - 83
   * - ``cfr_table_mem``
     - 284
     - 188
     - 152
   * - ``cfr_bank_mem``
     - 102
     - 102
     - 85
   * - ``cfr_top``
     - 51
     - 57
     - 4
   * - total
     - 33,432
     - 42,617
     - 6,940

The second lane costs 8,567 cells in the clipper, close to the 8,999 that a
lane measured at release 1.1, and the FFT engine, which holds the bank
crossbars, grows by 639 cells. The derivative lands within
1% of the plan's estimate of about 43,000 cells and at 62% of the ceiling
of 70,000. Against the requirements' own estimate of 35,000 cells for two
lanes it is 21% larger, as the one-lane block is 18% above 28,500, and the
clipper and the FFT engine hold most of the difference, as at release 1.0.
