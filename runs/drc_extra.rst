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
(every extra part logs that it runs flat).

Second run on the release 1.0 layout
------------------------------------

The extra rules ran a second time on the release 1.0 layout (the kept DEF and
GDS of run 6) at the start of a session, ahead of every other run, on cores
of their own, with ``patience = 5.5`` in ``signoff/cfr_extra.toml`` so that
the time-out falls at 5.5 hours, inside the eight hours that a session keeps
its runs. It finished after 10,668 s, under the time-out, with every rule clean, LU.c and
LU.c1 included. The latch-up part took 10,329 s (172 minutes) of one core::

    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    KLayout DRC run for maximum ruleSet completed in 10329.01 seconds

The sign-off command's only failure was the open-item row, which had nothing
left under it::

    FAIL  drc          3 of 4 items passed, 10668 s
            fail pending/*: nothing fails under the pending row cfr_extra:drc: remove the row

So the release 1.0 layout is clean on the kit's extra rules as well. The two
runs before had shared their cores (run 5 and run 6 overlapped from 09:27 to
11:32, and LU.a took 746 s and 1,025 s there against 726 s here), and a part
that needs 172 to 176 minutes of a core ran past the 180-minute time-out.

What the latch-up rules' time follows
-------------------------------------

The rows of the release 1.0 layout hold 46,331 logic cells and 440,814 filler
cells (429,771 ``sg13g2_fill_2`` and 11,043 ``sg13g2_fill_1``). Every cell of
the kit, fillers included, carries its own ties: an Activ strip with contacts
under each rail, n+ in NWell under VDD and p+ (pSD) under VSS. The part runs
flat, so the strips of abutting cells merge, and each of the 225 VSS rails
becomes one p+ polygon of up to 18,240 vertices, 107 of them the full width
of a row. Each filler also has a small Activ stub beside its VSS strip that
lies outside pSD. The stub is n+ and shares an edge with the p+ strip, so the
deck takes every filler for an abutted substrate tie.

LU.c and LU.c1 run together in one KLayout part, flat and on one thread.
Before either rule starts, the part splits Activ into n+ and p+, finds the
abutted ties, and selects the diffusions that touch one
(``Abut_PWell_Tie_NAct``, ``Abut_NWell_Tie_PAct``). That selection is a
polygon-by-polygon interaction with the first layer holding the 449,021 n+
pieces on the p+ strips (440,814 of them filler stubs) and the second the
strips themselves, so each stub works through the whole strip it sits on. Its
time follows the number of stubs on a strip times the strip's vertex count,
summed over the strips, and on a row of fillers it grows with the square of
the row length. The rules' own growth of the contacts by 6 um in 29 steps
costs little, since it starts from 58,551 (LU.c) and 20,393 (LU.c1) contacts.
LU.a, LU.d and LU.d1, which ended in 9 to 17 minutes, take the long strips as
the first layer of their interactions, so each strip is handled once.

The part's own log is written only when KLayout exits, so no log shows where
the stopped runs stood. Runs of the same part with KLayout's timing of every
operation, on bands clipped from the checked GDS of run 6 and on the whole of
it, one thread each, showed the selection above taking 82% to 97% of the part,
at 1.0 to 1.9 us per unit of stubs times strip vertices (the whole die costs
most per unit, which we did not explain):

.. list-table::
   :header-rows: 1

   * - layout
     - stubs x strip vertices
     - ``Abut_PWell_Tie_NAct``
     - whole part
   * - 5 rows of fillers, 250 um wide
     - 2.18e6
     - 2.2 s
     - 2.7 s
   * - the same rows, 1000 um
     - 3.45e7
     - 37.3 s
     - 39.0 s
   * - the same rows, 2216 um
     - 1.65e8
     - 189.5 s
     - 195.8 s
   * - whole release 1.0 layout
     - 5.17e9
     - 9,950 s
     - 10,561 s (176 minutes)
   * - whole release 1.0 layout, refilled with the four filler sizes
     - 4.79e8
     - 580.8 s
     - 929.1 s

Filled widest first (``sg13g2_fill_8`` down to ``sg13g2_fill_1``) the same
rows hold 130,355 fillers, the strips carry 138,562 stubs instead of 449,021
and 555,148 vertices instead of 1,796,984, and the product falls by a factor of
11. The wide fillers are plain fillers with the Metal1 rails as their only
metal, like the two narrow ones, and wells, implants, ties and contacts stay
as they were. Only the fillers' Activ and GatPoly stubs get wider, which adds
2.8% of the die to Activ (toward the global minimum that the block misses
alone) and 4.9% to GatPoly, which has only a minimum.

Release 1.1 layout
------------------

Release 1.1 fills its rows widest first (``FILL_CELLS`` in
``flow/config.mk``), and the extra rules then finished on its layout.

The run on the layout of the release run (run 7, commit ``a9fef28``, the
kept DEF and GDS) finished in 26 minutes at ``-j 4`` with every rule clean.
The sign-off command ran 862 KLayout rules, the main deck and the extra
rules, and its only failure was the open-item row, which had nothing left
under it::

    FAIL  drc          3 of 4 items passed, 1589 s
            fail pending/*: nothing fails under the pending row cfr_extra:drc: remove the row

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers
     - time, release 1.0 layout, second run
     - time, release 1.1 layout
   * - front end (wells, buried layers, Activ, thick gate oxide, GatPoly and
       their fill, implants)
     - 194
     - 0
     - 90 minutes
     - 21 minutes
   * - latch-up: LU.a
     - 1
     - 0
     - 12 minutes
     - 6 minutes
   * - latch-up: LU.d, LU.d1
     - 2
     - 0
     - 9 and 9 minutes
     - 7 and 7 minutes
   * - latch-up: LU.c, LU.c1
     - 2
     - 0
     - 172 minutes (not finished in 180 minutes in run 5 and run 6)
     - 15 minutes
   * - back end: metal, via, fill and slit rules
     - 93
     - 0
     - 5 minutes
     - 5 minutes

The same rules had run clean on two earlier layouts of 1.1, which differ from
the release layout only in a few clock and signal routes (27 minutes each).
``signoff/pending`` no longer lists the extra rules, and a run of the same
configuration without the row ended::

    PASS  drc          3 of 3 items passed, 1516 s
    SIGNOFF PARTIAL cfr-extra (not signed off): 1 passed; not run: ...

The run is partial only because it checks DRC alone (``--only drc``).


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

The density rules ran again on the release 1.1 layout (run 7), in 22 minutes
at ``-j 4``, with the row of ``signoff/pending`` in place::

    OPEN  drc          3 of 16 items passed, 1296 s
    SIGNOFF PARTIAL cfr-density (not signed off): 0 passed; open: drc

The same rules miss as in 1.0, and on Metal1 six of the 800 x 800 um windows
miss against two. The wide fillers add to Activ and GatPoly.

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.0
     - release 1.1
     - global rule
   * - Activ
     - 29.26%
     - 32.08%
     - 35% to 55%
   * - GatPoly
     - 18.99%
     - 23.75%
     - at least 15%
   * - Metal1
     - 25.00%
     - 25.13%
     - 35% to 60%
   * - Metal2
     - 15.64%
     - 16.02%
     - 35% to 60%
   * - Metal3
     - 17.95%
     - 18.75%
     - 35% to 60%
   * - Metal4
     - 18.82%
     - 19.78%
     - 35% to 60%
   * - Metal5
     - 10.12%
     - 10.86%
     - 35% to 60%
   * - TopMetal1
     - 5.68%
     - 5.68%
     - 25% to 70%
   * - TopMetal2
     - 0
     - 0
     - 25% to 70%

Release 1.2 layout
------------------

``make drc-extra`` ran on the working build's layout of release 1.2, whose
final DEF equals that of the release run 8 (commit ``1c8ca49``) byte for
byte, at ``-j 2`` while the release run, the rebuild of release 1.1 and a
landing check held the other cores. Every rule of the main deck and the extra
rules ran clean, LU.c and LU.c1 included::

    PASS  drc          3 of 3 items passed, 3428 s
    SIGNOFF PARTIAL cfr-extra (not signed off): 1 passed; not run: ...

The parts took 176 s (wells and buried layers), 247 s (front-end tables with
the latch-up tables), 218 s (back end) and 3,118 s (the extra rule set), in
57 minutes, against 26 minutes at ``-j 4`` on an otherwise idle machine for
release 1.1. The load of the machine, above its core count for most of the
run, accounts for part of the difference; the run was not repeated alone.

The density rules ran again on the release 1.2 layout, in 18 minutes at
``-j 8``, with the row of ``signoff/pending`` in place::

    OPEN  drc          3 of 16 items passed, 1067 s
    SIGNOFF PARTIAL cfr-density (not signed off): 0 passed; open: drc

The same rules miss as on release 1.1. Over the die the deck read Activ
32.12%, GatPoly 23.72%, Metal1 25.21%, Metal2 15.98%, Metal3 18.90%, Metal4
19.56%, Metal5 10.82% and TopMetal1 5.68%.

Release 1.3 layout
------------------

``make drc-extra`` ran on the layout of the release run 9 (commit
``f7625c7``) in its own clone, at ``-j 4`` beside the trial ECO's sign-off,
which held ten cores. All 862 rules of the main deck and the extra rules,
LU.c and LU.c1 included, ran clean::

    PASS  drc          3 of 3 items passed, 1484 s
    SIGNOFF PARTIAL cfr-extra (not signed off): 1 passed; not run: ...

It took 25 minutes, against 57 minutes for release 1.2 at ``-j 2`` on a
machine loaded above its core count and 26 minutes for release 1.1 at
``-j 4`` on an idle one.

The density rules ran on the release 1.3 layout too, in 18 minutes at
``-j 4``, with the row of ``signoff/pending`` in place::

    OPEN  drc          3 of 16 items passed, 1055 s
    SIGNOFF PARTIAL cfr-density (not signed off): 0 passed; open: drc

The same rules miss as before. Over the die the deck read Activ 32.16%,
GatPoly 23.74%, Metal1 25.22%, Metal2 15.86%, Metal3 18.64%, Metal4 19.49%,
Metal5 10.70% and TopMetal1 5.66%.

Release 1.4 layout
------------------

``make drc-extra`` ran on the ECO layout of the release run 10 (commit
``9be675f``) in its own clone, at ``-j 4`` beside that run's ``--release``
check, which held ten cores. All 862 rules, LU.c and LU.c1 included, ran
clean::

    PASS  drc          3 of 3 items passed, 1449 s
    SIGNOFF PARTIAL cfr-extra (not signed off): 1 passed; not run: ...

The density rules ran on it too, in 17 minutes at ``-j 4``, with the row of
``signoff/pending`` in place::

    OPEN  drc          3 of 16 items passed, 1043 s
    SIGNOFF PARTIAL cfr-density (not signed off): 0 passed; open: drc

The same rules miss as on release 1.3. The change moved no layer's density
by more than 0.02 points: Activ 32.16%, GatPoly 23.74%, Metal1 25.22%,
Metal2 15.86%, Metal3 18.66%, Metal4 19.48%, Metal5 10.69% and TopMetal1
5.66% over the die.

Two-lane derivative
-------------------

``cfr2l`` has configurations of its own for both rule sets
(``signoff/cfr2l_extra.toml``, ``signoff/cfr2l_density.toml``), and ``make
drc-extra LEVEL=cfr2l`` and ``make drc-density LEVEL=cfr2l`` run them on the
derivative's final layout. The extra rules ran first on a kept copy of run 4's
layout (``runs/cfr2l.rst``), at ``-j 4``, and passed in 1,772 s with every
rule clean. The latch-up part with LU.c and LU.c1 took 966 s there, since the
wide fillers go in first on this flow as well::

    PASS  drc          3 of 3 items passed, 1772 s
    SIGNOFF PARTIAL cfr2l-extra (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers, run 4 layout
     - time, run 4 layout
   * - front end
     - 194
     - 0
     - 1,469 s
   * - latch-up: LU.a, LU.d, LU.d1
     - 3
     - 0
     - 361, 481 and 476 s
   * - latch-up: LU.c, LU.c1
     - 2
     - 0
     - 966 s
   * - back end
     - 93
     - 0
     - 300 s

The extra rules ran again on the release layout of ``cfr2l`` (run 5's
working build, whose DEF and GDS are those of ``flow/eco/release_2.0.sha256``),
with ``make drc-extra LEVEL=cfr2l`` at ``-j 4``, and passed in 1,800 s with
every rule clean::

    PASS  drc          3 of 3 items passed, 1800 s

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers, release layout
     - time, release layout
   * - front end
     - 194
     - 0
     - 1,491 s
   * - latch-up: LU.a, LU.d, LU.d1
     - 3
     - 0
     - 363, 492 and 486 s
   * - latch-up: LU.c, LU.c1
     - 2
     - 0
     - 965 s
   * - back end
     - 93
     - 0
     - 304 s

The density rules ran on the release layout of ``cfr2l`` too (``make
drc-density LEVEL=cfr2l``, 15 minutes at ``-j 4``). As on ``cfr``, every global
minimum and the 800 um windows of Metal1 to Metal5 fail without fill, and no
maximum is broken:

.. list-table::
   :header-rows: 1

   * - layer
     - density over the die, ``cfr2l`` release layout
     - minimum
   * - Activ
     - 32.48%
     - 35%
   * - GatPoly
     - 23.72%
     - 15%
   * - Metal1
     - 25.46%
     - 35%
   * - Metal2
     - 15.10%
     - 35%
   * - Metal3
     - 18.11%
     - 35%
   * - Metal4
     - 18.13%
     - 35%
   * - Metal5
     - 11.84%
     - 35%
   * - TopMetal1
     - 5.69%
     - 25%
   * - TopMetal2 (the chip's)
     - 0.00%
     - 25%

``signoff/pending`` lists the item as ``cfr2l_density:drc``, keyed to the
derivative's density configuration as ``cfr_density:drc`` is to the one-lane
block's.

Antenna decks
-------------

Sign-off's antenna check runs on the layout database, and the flow repairs
and checks antennas after global and detailed routing. The kit's KLayout
antenna deck is not part of the main deck, so ``make drc-antenna`` runs it on
the level's final GDS twice, side by side: as the kit ships it, and in a copy
written into the build folder that counts a diode only where the wiring up to
the layer being checked joins it to the gate, so that a gate joined to a
diode only through a higher metal is judged on its own wiring. ``scripts/lyrdb_markers.py`` then counts the markers of both reports
and fails on any, or on a report that names no rule (6 tests).

Both decks ran on the release GDS of both products, release 1.4 from run 13's
clone and ``cfr2l``'s release layout, with 31 rules and no marker in each:

.. list-table::
   :header-rows: 1

   * - layout
     - deck as shipped
     - stricter copy
   * - release 1.4 (``cfr``, ECO layout)
     - 0 markers, 696 s
     - 0 markers, 611 s
   * - release 2.0 (``cfr2l``)
     - 0 markers, 914 s
     - 0 markers, 802 s
   * - release 3.0 (``cfr1k``)
     - 0 markers
     - 0 markers

Single polar macro derivative
-----------------------------

``cfr1k`` has configurations of its own for both rule sets
(``signoff/cfr1k_extra.toml``, ``signoff/cfr1k_density.toml``). On the release
3.0 layout (the working build of commit ``a824104``, whose DEF and GDS are
those of ``flow/eco/release_3.0.sha256``), ``make drc-extra LEVEL=cfr1k`` at
``-j 3`` passed in 1,780 s with every rule clean, beside the release run::

    PASS  drc          3 of 3 items passed, 1780 s

.. list-table::
   :header-rows: 1

   * - part
     - markers, release layout
     - time, release layout
   * - front end
     - 0
     - 1,208 s
   * - latch-up: LU.a, LU.d, LU.d1
     - 0
     - 340, 375 and 370 s
   * - latch-up: LU.c, LU.c1
     - 0
     - 837 s
   * - back end
     - 0
     - 240 s

``make drc-density LEVEL=cfr1k`` (19 minutes at ``-j 3``) fails as on the
other products, since the block holds no fill. Every global minimum and the
800 um windows of Metal1 to Metal5 fail, and no maximum is broken:

.. list-table::
   :header-rows: 1

   * - layer
     - density over the die, release 3.0 layout
     - minimum
   * - Activ
     - 32.16%
     - 35%
   * - Metal1
     - 25.18%
     - 35%
   * - Metal2
     - 15.76%
     - 35%
   * - Metal3
     - 18.55%
     - 35%
   * - Metal4
     - 19.25%
     - 35%
   * - Metal5
     - 10.60%
     - 35%
   * - TopMetal1
     - 5.63%
     - 25%

Releases 1.6, 2.2 and 3.2
-------------------------

All three decks ran on the final layouts of run 20 (commit ``9dc1c16``, whose
DEF and GDS are those of ``flow/eco/release_1.6.sha256``,
``release_2.2.sha256`` and ``release_3.2.sha256``), beside its sign-off runs:

.. list-table::
   :header-rows: 1

   * - deck
     - ``cfr`` 1.6
     - ``cfr2l`` 2.2
     - ``cfr1k`` 3.2
   * - extra rules (``make drc-extra``, ``-j 3``)
     - ``PASS drc 3 of 3 items passed``, 2,056 s
     - ``PASS drc 3 of 3 items passed``, 2,397 s
     - ``PASS drc 3 of 3 items passed``, 1,733 s
   * - antenna deck as shipped, stricter copy (``make drc-antenna``)
     - 31 rules, 0 markers; 31 rules, 0 markers
     - 31 rules, 0 markers; 31 rules, 0 markers
     - 31 rules, 0 markers; 31 rules, 0 markers
   * - density rules (``make drc-density``, ``-j 3``)
     - ``OPEN drc 3 of 16 items passed``, 983 s
     - ``OPEN drc 3 of 16 items passed``, 1,016 s
     - ``OPEN drc 3 of 16 items passed``, 1,035 s

``cfr1k``'s first extra-rule run was stopped by hand when memory ran short
beside the other runs, and ran again from the start.

The density rules fail as on every earlier layout, since the block holds no
fill: every global minimum and the 800 um windows of Metal1 to Metal5, with
no maximum broken. The global densities over the die:

.. list-table::
   :header-rows: 1

   * - layer
     - ``cfr`` 1.6
     - ``cfr2l`` 2.2
     - ``cfr1k`` 3.2
     - minimum
   * - Activ
     - 32.15%
     - 32.43%
     - 32.15%
     - 35%
   * - Metal1
     - 25.26%
     - 25.42%
     - 25.17%
     - 35%
   * - Metal2
     - 15.81%
     - 15.14%
     - 15.83%
     - 35%
   * - Metal3
     - 18.65%
     - 18.10%
     - 18.66%
     - 35%
   * - Metal4
     - 19.36%
     - 18.13%
     - 19.50%
     - 35%
   * - Metal5
     - 10.69%
     - 11.94%
     - 10.84%
     - 35%
   * - TopMetal1
     - 5.66%
     - 5.69%
     - 5.63%
     - 25%
   * - TopMetal2 (the chip's)
     - 0.00%
     - 0.00%
     - 0.00%
     - 25%
