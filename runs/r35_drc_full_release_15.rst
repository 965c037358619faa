R35 The kit's whole DRC deck on release 1.5, extra rules included
=================================================================

Run R34 left release 1.5 without a verdict on the kit's extra DRC rules
(``sg13g2_maximal``), which sign-off leaves out at this size: its extra
rules had not ended when the record was written, and the run was lost with
the machine. This run gives that verdict.

Layout
------

Release 1.5's GDS was not kept, so ``make fill THREADS=8`` rebuilt it from
an empty build folder at commit ``b09b4f1``. Between release 1.5's commit
``a416521`` and ``b09b4f1`` no RTL, constraint, synthesis or layout stage
input changed; the differences in the flow's files are the view writer
(``flow/views.tcl``), one Makefile line and ``scripts/ci.sh``, none of which
the layout reads. The GDS bytes differ from R33's filled GDS (MD5
``bb91ed2ed24f4d083996ebc783ae0aa4``) at least by the dates that GDS
records carry; R33's GDS left with the old machine, so the bytes of the two
layouts were not compared. What ties the rebuild to R33:

* the ECO stage read the same slack as in R33 and had nothing to fix::

     eco: before setup WNS 0.457 ns, TNS 0.000 ns, hold WNS 0.061 ns, TNS 0.000 ns, 0 slew, capacitance or fanout violators
     eco: nothing to fix, the routed database is written out unchanged

* the final DEF holds 198,507 components, 114,620 of them filler
  cells; the other 83,887 are R33's 83,881 placed cells and the six SRAMs;
* ``signoff run signoff/maringa_ceq.toml --only slack,power -j 8`` on the
  rebuild (no sign-off, since only two groups ran) passed both groups with
  the figures that R33's release clone wrote to ``runs/signoff.csv``::

     PASS  slack        39 of 39 items passed, 104 s
     PASS  power        4 of 4 items passed, 253 s
     figures: power_mw=43.435 period_ns=7.233 setup_slack_ns=0.45792 hold_slack_ns=0.060735

  against ``setup_slack_ns`` 0.457923, ``hold_slack_ns`` 0.060735 and
  ``power_mw`` 43.4351 in R33.

The rebuild's filled GDS has MD5 ``7c43ae4ed02095891f6f58c04872f4f2``.

Run
---

``scripts/drc_full.py`` ran the kit's whole deck on that GDS with five
decks side by side and three threads a deck::

   python3 scripts/drc_full.py build/maringa_ceq/final/maringa_ceq_filled.gds \
     --top maringa_ceq --run-dir DIR --parts 5 --threads 3

It started at 16:59 UTC. The 37 table decks had ended by 17:40 UTC; judged
then with ``--read-only``, they found no marker in the block and the same
3,328 off-grid Metal1 pins inside the kit's SRAMs as in runs R28, R31 and
R34. The extra rules ran at about one core's load and ended at 18:32 UTC
after 5,588 s (1 h 33 min; 3 h 37 min on one thread in R28). Every one of
their 292 rules reported no error, and the kit's output ends::

   Rule LBE.f: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   2026-12-22 18:32:37 +0000: Memory Usage (3948820K) : KLayout DRC run for maximum ruleSet completed in 5587.63 seconds

The kit's script merged every deck's markers into one database and exited
with status 1 for the off-grid pins inside the SRAMs
(``Violated rules are : {'metal1_pin_Offgrid'}``). The project's script
sorted every marker of that database and passed::

   drc_full: the kit's deck ended with status 1 after 5593 s
   drc_full: 38 decks ended, 1 marker databases
   drc_full: 6 SRAM instances in maringa_ceq
   drc_full: inside the kit's SRAMs: metal1_pin_Offgrid: 3328 markers
   drc_full: 0 markers in the block, 3328 inside the kit's SRAMs
   drc_full: pass: no marker outside the kit's SRAMs, every deck ended

Verdict
-------

The kit's whole DRC deck, extra rules included, finds no marker in the
block on release 1.5's layout as rebuilt here. Density rules were left out,
as in runs R23 and R28, because ``make fill`` holds them and TopMetal2 is
left empty for the modem top. The whole run took 1 h 33 min, so
``make drc-full`` stays outside ``make signoff``.
