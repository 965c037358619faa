R28 The kit's whole DRC deck on release 1.3
===========================================

This run applied the kit's whole DRC deck, its extra rules
(``sg13g2_maximal``) included, to the filled GDS of release 1.3, built by
``make signoff`` in run R26 (commit ``2658d6b``). A copy of that GDS was
judged by ``scripts/drc_full.py`` with three decks side by side and one
thread a deck, which is what ``make drc-full THREADS=3`` runs. It started at
11:13 UTC, during run R26's ``make signoff``.

All 37 table decks ended by 12:54 UTC. Judged in a copy of the run folder
with ``scripts/drc_full.py --read-only`` while the extra rules still ran,
they found no marker in the block and the same 3,328 off-grid Metal1 pins
inside the kit's SRAMs as on release 1.2's GDS (run R23).

The extra rules ended on one thread at 14:49 UTC, after 3 h 37 min, with no
error. Their log ends::

   Rule LBE.f: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   2026-12-21 14:49:53 +0000: Memory Usage (3210272K) : KLayout DRC run for maximum ruleSet completed in 12998.77 seconds

The kit's script then merged every deck's markers into one database and
exited with status 1 for the off-grid pins inside the SRAMs. The project's
script sorted every marker of that database and passed::

   drc_full: the kit's deck ended with status 1 after 13007 s
   drc_full: 38 decks ended, 1 marker databases
   drc_full: 6 SRAM instances in maringa_ceq
   drc_full: inside the kit's SRAMs: metal1_pin_Offgrid: 3328 markers
   drc_full: 0 markers in the block, 3328 inside the kit's SRAMs
   drc_full: pass: no marker outside the kit's SRAMs, every deck ended

The kit's whole DRC deck, extra rules included, therefore finds no marker
in the block on release 1.3's filled GDS. Density was left out, as in run
R23, because ``make fill`` holds it and TopMetal2 is left empty for the
modem top. The whole run took 3 h 37 min with three decks side by side, so
``make drc-full`` stays outside ``make signoff``. Run R27's extra rules on
release 1.2's GDS were ended by the machine's shutdown, so release 1.2's
layout stays unchecked by the extra rules.
