The kit's extra DRC rules and density rules
===========================================

Sign-off runs the kit's main DRC deck in full, and leaves out its extra rules
as a release run of over 10,000 cells does. The extra rules and the density
rules ran here on their own, by the sign-off command in configurations of their
own (``signoff/cfr_extra.toml``, ``signoff/cfr_density.toml``), each with
``--only drc`` and an output folder of its own, on kept copies of the final
DEF and GDS (``-D layout=...``). ``make drc-extra`` and ``make drc-density``
run the same on the current layout.

Extra rules
-----------

The extra rules ran first on the layout of run 5 (commit ``a6f3c8a``), at
``-j 4``, and again on the release layout of run 6 (commit ``e1d8da5``). The
command splits them into six KLayout runs, each on one core, beside the main
deck. Five of the six ran clean on both layouts, with no marker, and the
latch-up part with LU.c and LU.c1 did not finish on either:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers, run 5 layout
     - time, run 5 layout
     - markers, run 6 layout
   * - front end: wells, buried layers, Activ, thick gate oxide, GatPoly and
       their fill, implants
     - 194
     - 0
     - 106 minutes
     - 0 (116 minutes)
   * - latch-up: LU.a
     - 1
     - 0
     - 12 minutes
     - 0
   * - latch-up: LU.d
     - 1
     - 0
     - 9 minutes
     - 0
   * - latch-up: LU.d1
     - 1
     - 0
     - 10 minutes
     - 0
   * - latch-up: LU.c, LU.c1 (extension of an abutted well or substrate tie
       beyond its contact)
     - 2
     - not finished
     - stopped at the 180-minute time-out
     - not finished, the same time-out
   * - back end: metal, via, fill and slit rules
     - 93
     - 0
     - 5 minutes
     - 0

The main deck ran clean in the same runs, as in every sign-off run.

The verdict of the run on the run 5 layout::

    ERROR drc          2 of 3 items passed, 11133 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../extra-run5/drc/extra4.log
    SIGNOFF FAIL cfr-extra (not signed off): 0 passed; failed: drc

and on the run 6 layout::

    ERROR drc          2 of 3 items passed, 11236 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../extra-run6/drc/extra4.log
    SIGNOFF FAIL cfr-extra (not signed off): 0 passed; failed: drc

No marker was found, so nothing in the flow needed a fix. The two latch-up
rules are open: a time-out is a failure, not a pass, and
``signoff/pending`` lists the item (``cfr_extra:drc``). As the deck reads,
both rules grow the contacts of every abutted well or substrate tie within
its active area by up to 6 um in 0.21 um steps, on the whole die at once
(every extra part logs that it runs flat). ``signoff/cfr_extra.toml`` now sets
``patience = 12``, so the next ``make drc-extra`` can run them for up to 12
hours. That run was not made, since it takes longer than the time left before
this release.

Density
-------

The density rules ran on the layout of run 6 (the release layout), with the
main deck, in 28 minutes at ``-j 4``. The block alone fails them, as expected
of a block that holds no metal fill::

    FAIL  drc          3 of 16 items passed, 1660 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M2Fil.h: 20 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    SIGNOFF FAIL cfr-density (not signed off): 0 passed; failed: drc

The deck's log gives the global densities over the die. The SRAMs are black
boxes in this run and their own shapes are not in the checked layout, so the
figures understate the block's density where the SRAMs sit (a third of the
die).

.. list-table::
   :header-rows: 1

   * - layer
     - density over the die
     - global rule
     - 800 x 800 um windows below 25%
   * - Activ
     - 29.26%
     - 35% to 55% (AFil.g)
     -
   * - GatPoly
     - 18.99%
     - at least 15%
     -
   * - Metal1
     - 25.00%
     - 35% to 60% (M1.j, M1.k)
     - 2 of 20
   * - Metal2
     - 15.64%
     - 35% to 60%
     - 20 of 20
   * - Metal3
     - 17.95%
     - 35% to 60%
     - 20 of 20
   * - Metal4
     - 18.82%
     - 35% to 60%
     - 20 of 20
   * - Metal5
     - 10.12%
     - 35% to 60%
     - 20 of 20
   * - TopMetal1
     - 5.68%
     - 25% to 70% (TM1.c, TM1.d)
     -
   * - TopMetal2
     - 0
     - 25% to 70% (TM2.c, TM2.d)
     -

No maximum was broken. The missing density is the chip's fill to add, over
the block as over the rest of the chip, and ``doc/integration.rst`` (Metal
fill) says so. ``signoff/pending`` lists the item as ``cfr_density:drc``, and a
second run of the same configuration with that row in place ended::

    SIGNOFF PARTIAL cfr-density (not signed off): 0 passed; open: drc

The row is keyed to the density configuration, and the sign-off run of
``signoff/cfr.toml`` with both rows in place still gave SIGNOFF PASS
(30 checks).
