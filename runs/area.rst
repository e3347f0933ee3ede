Area
====

Release 1.0 of ``cfr_top`` ended the flow with 46,331 standard cells beside its
ten SRAMs, where "Spikenard-CFR: implementation requirements" plans about
28,500. Release 1.1 is an area recovery of the same RTL. This record follows
the cells from synthesis through the floorplan and placement to the final
layout, says what each kind is there for, and compares the two releases.

``make area`` writes the tables for the current build with
``scripts/area_report.py`` (into ``build/area/LEVEL.rst``). It reads the
synthesized netlist, the DEF after the floorplan, after detailed placement and
at the end, and the cell sizes from the LEF files, so every area here is the
LEF outline. Each cell gets one kind from its master and its instance name,
since every step of the flow names the cells it adds after itself
(``rebuffer*``, ``fanout*``, ``hold*``, ``clkbuf_*`` and so on). The release
1.0 figures come from the build of commit ``3f2c863``, whose layout is the
release layout of run 6 (the same final DEF, byte for byte), and the 1.1
figures from the release run 7 of commit ``a9fef28`` (``runs/signoff.rst``).

Where the area went in 1.0
--------------------------

The standard cells grew from 581,533 um2 in the netlist to 756,984 um2 at the
end, by 30%.

.. list-table:: Standard-cell area added from synthesis to the end, release 1.0
   :header-rows: 1

   * - cause
     - area (um2)
     - share of the growth
   * - scan flip-flops in place of plain ones
     - +83,774
     - 48%
   * - timing repair buffers and inverters
     - +32,004
     - 18%
   * - hold buffers and delay cells
     - +21,098
     - 12%
   * - tie cells
     - +17,991
     - 10%
   * - clock tree
     - +13,789
     - 8%
   * - fan-out and slew repair, scan-enable tree, port buffers
     - +17,477
     - 10%
   * - synthesis buffers and inverters that layout removed
     - -10,911
     - -6%
   * - total
     - +175,451
     - 100%

Four findings pointed at area that the function does not need.

* Tie cells. Synthesis leaves two tie cells for 6,529 tied pins, and the
  floorplan gives every tied pin a tie cell of its own. The outline script
  counted all 6,527 copies (47,370 um2) when it sized the core. Placement repair
  then merged the ties of the 4,742 flop reset pins onto 719 cells, but it left
  each of the 1,762 tied SRAM pins (BIST, mask and delay pins) a tie cell of its
  own, 71% of the tie area at the end.
* Registers. With every register kept as written, the netlist held 378
  registers that equal another register or a constant: the write data, mask
  and control pin registers of memories that share a bus (``u_polar1`` repeats
  ``u_polar0``, ``u_twiddle1`` and ``u_twiddle2`` repeat ``u_twiddle0``), the 64
  mask bits of each polar half that all hold one value, and constant low bits
  and sign copies in the clipper lane and the address generator.
* Timing-driven placement. Its repair passes buffered against a rough
  placement and kept what they inserted, 4,069 ``rebuffer`` cells at the end of
  placement, while the later repairs took away only a few hundred.
* Hold cells. 1,358 of the 1,519 hold cells sit in chains into SRAM inputs
  (857 into data inputs, 276 into masks, 216 into addresses). They cover the
  macros' own hold time, the 0.11 ns hold uncertainty at their clock pins and
  the flow's 0.1 ns margin, and their count follows the number of register
  pins that drive SRAM inputs.

The multipliers' and the clipper's logic (27,000 logic cells) is what the
arithmetic needs at this clock. Synthesis chooses the form of every product
and sum itself from the timing, and no setting picks one.

What changed in 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - change
     - where
     - effect at the end
   * - one tie cell for up to 8 pins within 80 um of half-perimeter, after
       placement and after the last repair (``doc/plan.rst``, Tie cells); the
       outline counts the ties that stay
     - ``flow/ties.tcl``, ``flow/outline.tcl``
     - 2,481 tie cells become 865; the outline counts 768 ties (5,574 um2)
       instead of 6,527 copies (47,370 um2)
   * - register twins and constants no longer kept, synthesis at its highest
       effort with area as the goal
     - ``tools/synth.tcl``
     - 378 fewer registers, 1,816 fewer logic cells, 28,464 um2 less in the
       netlist
   * - placement leaves its timing-driven buffers out; ``repair_design`` and
       the repair behind the tree buffer the legal placement
     - ``GPL_KEEP_OVERFLOW`` in ``flow/config.mk``
     - about 400 cells fewer, setup and hold better (below)
   * - register port in a strip as tall as its cells need
     - ``flow/macros.tcl``
     - the corner below the east pair no longer reserved
   * - wide plain fillers first
     - ``FILL_CELLS`` in ``flow/config.mk``
     - 120,587 fillers instead of 440,814

The register check of sign-off pairs the merged registers with the RTL, and
the equivalence check proves the layout netlist equal to the synthesized one
(run 7). The RTL, its benches and the locked testbench are unchanged.

The effect of the placement setting was measured on two otherwise equal
builds, each timed by sign-off's slack, electrical and clock checks. With the
timing-driven buffers kept the layout had 42,940 cells, setup +0.277 ns and
hold +0.024 ns. Without them it had 42,531 cells, +0.452 ns and +0.053 ns, but
the tree builder had hung the eleven top buffers of the ``reg_clk`` tree on
the port, over the fan-out limit of 8. ``flow/cts.tcl`` now splits any clock
port with more than 8 loads under one more level of buffers, which all of its
sinks pass alike, and with that the layout has 42,416 cells, +0.307 ns and
+0.056 ns. The Metal4 ring and the clock repeaters beside the macros that the
release run needed (``runs/signoff.rst``, run 7) brought it to 42,521 cells,
+0.436 ns and +0.072 ns.

Before and after
----------------

.. list-table:: Cells by kind at the end
   :header-rows: 1

   * - kind
     - release 1.0
     - release 1.1
   * - logic
     - 26,626
     - 26,189
   * - synthesis buffers and inverters
     - 3,289
     - 2,565
   * - flip-flops (scan and plain)
     - 5,722
     - 5,344
   * - clock gates
     - 4
     - 4
   * - tie cells
     - 2,481
     - 865
   * - port buffers
     - 152
     - 165
   * - scan-enable tree buffers
     - 823
     - 765
   * - fan-out and slew repair buffers
     - 809
     - 3,252
   * - timing repair buffers and inverters
     - 3,904
     - 1,521
   * - timing repair, rebuilt logic
     - 22
     - 0
   * - clock-tree buffers and inverters
     - 971
     - 951
   * - hold buffers and delay cells
     - 1,519
     - 897
   * - antenna diodes
     - 9
     - 3
   * - total, fillers and macros aside
     - 46,331
     - 42,521
   * - fillers
     - 440,814
     - 120,587

.. list-table:: Standard-cell area at each stage (um2)
   :header-rows: 1

   * - stage
     - release 1.0
     - release 1.1
   * - synthesis
     - 581,533
     - 553,069
   * - floorplan (scan flops swapped in, a tie cell for every tied pin)
     - 711,816
     - 674,529
   * - detailed placement
     - 719,916
     - 674,942
   * - final
     - 756,984
     - 703,198

Without the timing-driven buffers, the fan-out trees of high-fanout nets are
built by ``repair_design`` after placement rather than inside it, so those
cells move from the timing repair row to the fan-out row. The two rows hold
about as many cells together as in 1.0 (4,773 against 4,735 with the rebuilt
logic), and the rest of the saving lies in the other rows.

The logic by unit comes from a second synthesis that keeps each unit's
boundary (``make synth-units``), so registers cannot merge across units there.
Its units add up to 34,600 logic cells, within 0.8% of the flat netlist's
34,350, and release 1.0's table is the one in ``runs/synthesis.rst``.

.. list-table:: Logic cells by unit at synthesis, buffers and ties aside
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
   * - FFT engine, with projection, crossbars and twiddle fetch
     - 19,267
     - 18,434
   * - clipper, one lane
     - 9,407
     - 8,999
   * - register file and table loader
     - 3,509
     - 3,443
   * - memory pin registers, ten wrappers
     - 1,861
     - 1,859
   * - output stage
     - 709
     - 685
   * - sequencer
     - 432
     - 420
   * - spectrum loader
     - 426
     - 442
   * - register port
     - 256
     - 263
   * - synchronizers and top level
     - 56
     - 55
   * - total of the unit build
     - 35,923
     - 34,600

The FFT engine and the clipper gain most from the build for area, by 4%. The
memory wrappers keep their twins in this build, so their gain shows only in
the flat netlist and in the register table below.

.. list-table:: Registers by unit
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
   * - ``u_clipper``
     - 2,122
     - 2,078
   * - ``u_engine``
     - 1,483
     - 1,440
   * - ``u_reg_file``
     - 664
     - 664
   * - ``u_polar0``, ``u_polar1``
     - 204, 204
     - 108, 78
   * - ``u_twiddle0`` .. ``u_twiddle2``
     - 76, 76, 76
     - 74, 43, 42
   * - ``u_tone``, ``u_bank0`` .. ``u_bank3``
     - 76, 85 each
     - 76, 85 each
   * - ``u_output``, ``u_loader``, ``u_sequencer``, ``u_reg_port``
     - 125, 103, 86, 83
     - 125, 103, 86, 83
   * - synchronizers
     - 4
     - 4
   * - total
     - 5,722
     - 5,344

.. list-table:: Hold cells by what they drive at the end
   :header-rows: 1

   * - load
     - release 1.0
     - release 1.1
   * - SRAM data inputs
     - 857
     - 443
   * - SRAM masks
     - 276
     - 0
   * - SRAM addresses
     - 216
     - 224
   * - SRAM enables
     - 9
     - 5
   * - scan inputs (``SCD``)
     - 97
     - 104
   * - ``D`` pins
     - 22
     - 38
   * - other
     - 42
     - 83
   * - total
     - 1,519
     - 897

The mask inputs of the polar halves now hang on one register each through a
buffer tree, whose delay covers their hold time, and ``u_polar1`` and the
second and third twiddle copies take their write data from the first copy's
registers, whose longer wires do the same for most data inputs.

Why each kind of buffer is there
--------------------------------

* Port buffers: every input meets one buffer and every output is driven by
  one, so the port budgets see a known driver and load (``doc/plan.rst``).
  Each scan output now has one too.
* Scan-enable tree: ``scan_en`` reaches 5,339 scan flops, and the library's
  fan-out limit of 8 needs a tree of about N/7 buffers (765).
* Fan-out and slew repair: every net with more than 8 loads gets a tree, and
  long nets get repeaters for the 0.8 ns transition limit. Synthesis leaves
  these trees to layout (its note FLOW-045), so they grow with the registers'
  and operands' fan-out.
* Timing repair: buffers, sizing and rebuilt cones on the paths that miss
  setup after the tree and after global routing.
* Clock tree: leaf clusters of at most 8 sinks and the levels above them, and
  the SRAM clock pins 0.3 ns early (``doc/plan.rst``, Clocks).
* Hold cells: chains into SRAM inputs and a few scan links, as above.

The hold margins of 1.0 stay: 0.05 ns of hold uncertainty, 0.11 ns at the SRAM
clock pins and the flow's repair margin of 0.1 ns.

Release 1.2
-----------

Release 1.2 gates register clocks (``runs/power.rst``) on the same outline.
``make area`` on the layout of run 8 (the working build with the same final
DEF) gives, against release 1.1:

.. list-table:: Cells by kind at the end
   :header-rows: 1

   * - kind
     - release 1.1
     - release 1.2
   * - logic
     - 26,189
     - 25,209
   * - synthesis buffers and inverters
     - 2,565
     - 2,604
   * - flip-flops (scan and plain)
     - 5,344
     - 5,477
   * - clock gates
     - 4
     - 207
   * - tie cells
     - 865
     - 876
   * - port buffers
     - 165
     - 164
   * - scan-enable tree buffers
     - 765
     - 813
   * - fan-out and slew repair buffers
     - 3,252
     - 2,913
   * - timing repair buffers and inverters, rebuilt logic
     - 1,521
     - 1,505
   * - clock-tree buffers and inverters
     - 951
     - 945
   * - hold buffers and delay cells
     - 897
     - 1,135
   * - antenna diodes
     - 3
     - 1
   * - other
     - 0
     - 2
   * - total, fillers and macros aside
     - 42,521
     - 41,851

.. list-table:: Standard-cell area at each stage (um2)
   :header-rows: 1

   * - stage
     - release 1.1
     - release 1.2
   * - synthesis
     - 553,069
     - 555,422
   * - floorplan (scan flops swapped in, a tie cell for every tied pin)
     - 674,529
     - 681,311
   * - detailed placement
     - 674,942
     - 680,209
   * - final
     - 703,198
     - 712,188

The gates replace about a thousand enable multiplexers of the logic, and the
area grows by 1.3% at the end: more registers (the SRAMs' pin registers no
longer merge, and each multiplier keeps its last twiddle entry), the gates
themselves, and 238 more hold cells. Of these, 142 more sit in chains into
the SRAMs' data inputs (585 against 443): the pin registers of memories that
share a bus no longer merge, so each macro's write data comes from registers
of its own beside it, whose short wires no longer cover the hold time as the
first copy's long ones did. The two cells of the other row are
``max_cap31792`` and ``max_cap31793``, capacitance repair buffers whose names
no rule of the report takes. The report counted the gates that synthesis adds
only from this release on: their names hold a dollar sign, which its netlist
reader had not taken (fixed, with a test case).

Release 1.3
-----------

Release 1.3 keeps the netlist of release 1.2 and adds 576 spare cells after
placement repair ("Spikenard-CFR plan", Spare cells). The area report, which
now counts the spares as a kind of their own, gives on the layout of run 9:

.. list-table:: Cells by kind at the end
   :header-rows: 1

   * - kind
     - release 1.2
     - release 1.3
   * - logic
     - 25,209
     - 25,187
   * - synthesis buffers and inverters
     - 2,604
     - 2,616
   * - flip-flops (scan and plain)
     - 5,477
     - 5,477
   * - clock gates
     - 207
     - 213
   * - tie cells
     - 876
     - 1,130
   * - port buffers
     - 164
     - 164
   * - scan-enable tree buffers
     - 813
     - 816
   * - fan-out and slew repair buffers
     - 2,913
     - 2,654
   * - timing repair buffers and inverters, rebuilt logic
     - 1,505
     - 1,776
   * - clock-tree buffers and inverters
     - 945
     - 1,078
   * - hold buffers and delay cells
     - 1,135
     - 997
   * - antenna diodes and other
     - 3
     - 2
   * - spare cells
     - none
     - 576
   * - total, fillers and macros aside
     - 41,851
     - 42,686 (42,110 without the spares)

.. list-table:: Standard-cell area at each stage (um2)
   :header-rows: 1

   * - stage
     - release 1.2
     - release 1.3
   * - synthesis
     - 555,422
     - 555,422
   * - floorplan
     - 681,311
     - 681,311
   * - detailed placement
     - 680,209
     - 691,950 (spares included)
   * - final
     - 712,188
     - 728,699 (715,229 without the spares)

.. list-table:: Spare cells by kind, release 1.3 (16 groups)
   :header-rows: 1

   * - kind
     - master
     - a group
     - in all
     - area (um2)
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 8
     - 128
     - 8,129
   * - MUX2
     - ``sg13g2_mux2_1``
     - 8
     - 128
     - 2,322
   * - AOI22
     - ``sg13g2_a22oi_1``
     - 8
     - 128
     - 1,393
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 32 each
     - 464
   * - inverter, buffer
     - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - 2 each
     - 32 each
     - 406
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 16 each
     - 290
   * - XOR2, XNOR2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 16 each
     - 464
   * - all
     -
     - 36
     - 576
     - 13,470

The six more clock gates are the copies of the RTL's gates at the macro
bays' mouths (``runs/routing.rst``). The tree has 133 more buffers: the
three bay buffers, and a buffer that the tree builder now puts behind almost
every gate that synthesis made. The 254 more tie cells serve the spares'
1,888 inputs. The spares take 13,470 um2, 1.85% of the final standard-cell
area; with their ties about 2.1%.
