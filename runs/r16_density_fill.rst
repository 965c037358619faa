R16 Metal and active fill to the kit's density rules
====================================================

The kit's density rules had not been run on the block. The GDS that
sign-off reads (``final/maringa_ceq.gds``, the flow's stream of the ECO
database) held no fill at all, and the views' GDS held the fill of the router's
``density_fill`` with the kit's fill rules, less TopMetal2. This run measured
both on the current final layout of the full-covariance design (97,938
placed instances without filler cells), then filled the sign-off GDS with
``scripts/fill.py`` at commit ``c727104`` and ran sign-off's ``drc`` and
``lvs`` on the result. Only the GDS changed, so the timing and the other
sign-off figures are those of the layout's own run.

Measurement
-----------

The kit's density deck (``run_drc.py --density_only``) checks the global
density of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, and
the density of Activ and Metal1 to Metal5 in windows of 800 by 800 um at a
step of 400 um, with a last row and column flush with the die edge. On this
die that gives 12 windows. ``scripts/fill.py`` measures the same way, and on
both unfilled and views GDS its global and window figures agreed with every
marker of the deck to the second decimal.

.. list-table:: Density in %, global and the lowest and highest window
   :header-rows: 1

   * - Layer
     - Bounds (global, window)
     - Sign-off GDS, no fill
     - Views GDS, ``density_fill``
     - Filled by ``scripts/fill.py``
   * - Activ
     - 35 to 55, 25 to 65
     - 36.16 (36.08 to 37.85)
     - 36.16 (36.08 to 37.85)
     - 38.63 (37.84 to 38.73)
   * - GatPoly
     - 15 or more
     - 20.32
     - 20.32
     - 20.36
   * - Metal1
     - 35 to 60, 25 to 75
     - **31.45** (30.80 to 31.89)
     - **32.48** (31.49 to 32.87)
     - 49.00 (48.76 to 49.84)
   * - Metal2
     - 35 to 60, 25 to 75
     - **12.44** (**9.65** to **13.38**)
     - **16.14** (**12.12** to **16.88**)
     - 41.61 (39.89 to 44.22)
   * - Metal3
     - 35 to 60, 25 to 75
     - **14.43** (**10.61** to **15.88**)
     - **19.63** (**15.75** to **20.54**)
     - 44.45 (42.48 to 47.91)
   * - Metal4
     - 35 to 60, 25 to 75
     - **14.26** (**8.32** to **17.45**)
     - **24.85** (**19.89** to 25.10)
     - 44.81 (41.18 to 49.03)
   * - Metal5
     - 35 to 60, 25 to 75
     - **10.84** (**7.00** to **12.34**)
     - **26.73** (**23.91** to 28.98)
     - 48.82 (46.75 to 49.70)
   * - TopMetal1
     - 25 to 70
     - **16.84**
     - 30.03
     - 43.50
   * - TopMetal2
     - 25 to 70
     - **0**
     - **0**
     - **0**

Bold figures break a bound. Without fill the deck marked M1.j to M5.j,
TM1.c, TM2.c and all 12 windows of M2Fil.h to M5Fil.h. The views' fill left
M1.j to M5.j, TM2.c, 12 windows of Metal2 and Metal3, 10 of Metal4 and 6 of
Metal5. The deck took 18 min 44 s on the sign-off GDS (4 threads) and 20 min
26 s on the views GDS (2 threads), and the project's measurement 1 to 2.5
minutes (2 threads).

Fill
----

``make fill`` runs ``scripts/fill.py`` on ``$(FINAL_GDS)`` and writes
``final/maringa_ceq_filled.gds``. It adds the shapes on datatype 22 of each
layer as plain polygons in the top cell, tile by tile (about 250 um). On
each layer it keeps out every drawn shape of that layer, bloated by the
kit's fill space, and cuts the free area that holds the minimum fill width
into pieces no wider than the maximum. An open area is cut both ways with a
gap of 1.2 um (3 um on TopMetal1), and a channel between wires only across
its length with the fill space of 0.42 um, so that narrow channels keep most
of their area. A tile of Metal1 to Metal5 takes fill only until its metal
reaches half its area. Activ and GatPoly fill stay 1.1 um away from every
placed cell that holds a front-end layer, SRAMs and filler cells included,
so two thirds of the Activ fill lies in the ring between the rows and the
die edge. Metal1 to Metal4 fill stays out of the SRAMs. TopMetal2 gets no fill, since it belongs
to the modem top.

The script then holds its own fill to the rules (space to drawn shapes,
cells and SRAMs, width, maximum size and fill-to-fill space) and measures
every layer, and it exits with an error on any fault. TopMetal2 is reported
and not held. On this layout ``make fill THREADS=4`` took 5 min 24 s::

   fill: Metal2: 95312 fill shapes checked, 0 break the fill rules
   ...
   fill: fill within its rules, and every held layer within its density bounds

A first version of the script exported the fill polygons without their
holes, so that squares lay over lone vias and wire ends. The kit's deck does not mark fill
that overlaps metal (MFil.c measures only the space between them), and
sign-off's ``drc`` passed that GDS on every rule but TM2.c. Its ``lvs``
found two shorts through the fill in the solver. The project's check was
added then. On that GDS it fails on 181 shapes of Metal2 to Metal5 (``fill
closer than 0.42 um to a drawn shape``), and on the GDS without fill it
fails on 54 global and window figures of Metal1 to TopMetal1.

Sign-off on the filled GDS
--------------------------

A scratch copy of the sign-off configuration pointed ``files.gds`` at the
filled GDS and set ``density = true`` under ``[decks]``, and ran
``signoff run ... --only drc,lvs -j 4``. After this run the configuration
in the repository reads the filled GDS, without the density rules, since
TM2.c would fail every run.

The run's last line was::

   SIGNOFF FAIL maringa_ceq (not signed off): 1 passed; failed: drc; not run: ...

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (4 cores, beside other runs)
   * - ``lvs``
     - pass, 11 of 11 items: no opens, shorts or device layers outside the
       cells, 194,882 instances, 98,196 nets and 87 ports compared
     - 35 min 50 s
   * - ``drc``
     - 590 KLayout rules and the density deck: the GDS holds every shape
       of the database, and the only marker is TM2.c (TopMetal2 at 0%
       against its 25% global minimum)
     - 46 min 46 s, of which the density deck 19 min 51 s

The whole run took 46 min 56 s. TM2.c is the block-level figure that the
modem top's own TopMetal2 must answer, so the fill leaves it. Every other
density rule, global and windowed, passed in the kit's deck with the
figures of the table above.

Not run
-------

The kit's extra DRC rules were left out as in every run of this size, and
the timing, parasitics and IR drop were not run again, since they do not
read the GDS. Sign-off's timing leaves the fill out, as the views'
parasitics do. The fill lies 0.42 um from the wires on Metal1 to Metal5, so
it adds coupling capacitance that no figure here includes.
