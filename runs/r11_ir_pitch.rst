R11 IR drop at half the feed density
====================================

The block takes its supply on vertical TopMetal1 straps, 4.0 um wide, one
``VDD`` and one ``VSS`` strap every 50.4 um. The modem top feeds them from its
own horizontal TopMetal2 straps, and sign-off's static drop is counted from
the points where the two cross. Up to R08 those points were taken every
100 um along each strap, the pitch that the integration notes assume. This
run checks how much that pitch matters.

Pitch that the block needs
--------------------------

Between two feed points a strap carries the current of the cells below it.
With the workload's 63.4 mW at 1.2 V spread over 38 ``VDD`` straps of
1,493 um, a strap draws about 0.93 uA per um. TopMetal1 has 0.021 ohm a
square, so a 4.0 um strap has 5.25 mohm per um. The drop in the middle of a
span of P um between two feed points is i r P\ :sup:`2` / 8, about
0.61 nV times P\ :sup:`2`. That is 6 uV at 100 um, 24 uV at 200 um and
1.4 mV for a strap fed at its two ends alone. The drop that sign-off reports
is set by the Metal1 rails and the via stacks under each strap, not by the
top's pitch. Each feed point carries 0.93 uA per um of span, 0.19 mA at
200 um, against 10 mA for a single TopVia2 cut.

The block's figure therefore hardly depends on the pitch up to a few hundred
um. The pitch to build stays at the 100 um of the plan, and this run checks
the block at twice that pitch.

Run
---

The feed points were written at a 200 um pitch by
``python3 scripts/feed_points.py build/maringa_ceq/final/maringa_ceq.def
--pitch 200`` into a copy of ``signoff/maringa_ceq.toml`` under
``build/ir200``, which differs only in ``[power]`` and is not committed. The
layout was R09's. The command was::

   signoff run build/ir200/maringa_ceq.toml --only ir -j 8 --out build/signoff_ir200

It took 15 minutes, most of it in the workload simulation for the activity,
and reported::

   PASS  ir           2 of 2 items passed, 903 s
           note: static, with ideal supplies: VDD at the 266 points of power.sources; VSS at the 273 points of power.sources

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop, feed points every 200 um
     - Worst place
   * - ``VDD``
     - 0.391 mV (0.033%)
     - input buffer ``input1539`` at (22.5, 1360.6) um, west of the first strap
   * - ``VSS``
     - 0.377 mV (0.031%)
     - clock buffer ``clkbuf_5_1__f_clk_core`` at (315.1, 571.2) um

At 100 um, R08 had read 0.40 mV (0.03%) on the worse rail at 63.2 mW, and
this run's power on the workload was 63.4 mW. Halving the feed density left
the drop where it was, as the strap model says.
The limit is 3% (36 mV), so the block's own drop uses about a hundredth of it.

Not checked in this run
-----------------------

Current density is not judged by sign-off. The largest segment current in the
drop analysis was 0.20 mA (``ir/VDD.log``). The R08 figures came from an
earlier layout, so the two columns differ by the layout as well as by the
pitch. The larger estimator and solver will raise the power, and the drop
with it, roughly in proportion.
