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
inside the kit's SRAMs as on release 1.2's GDS (run R23)::

   drc_full: 37 decks ended, 37 marker databases
   drc_full: 6 SRAM instances in maringa_ceq
   drc_full: inside the kit's SRAMs: metal1_pin_Offgrid: 3328 markers
   drc_full: 0 markers in the block, 3328 inside the kit's SRAMs
   drc_full: FAIL: the extra rules (sg13g2_maximal) did not end
   drc_full: FAIL: maringa_ceq_filled_maringa_ceq_sg13g2_maximal.log did not end

The extra rules' log shows only their start::

   2026-12-21 11:13:20 +0000: Memory Usage (642952K) : Klayout will use 1 thread(s)
   2026-12-21 11:13:20 +0000: Memory Usage (642952K) : deep mode is enabled for sg13g2_maximal runset.

When this record was committed, at 13:05 UTC, the extra rules had used
1 h 50 min of CPU time on one thread and had not ended, so they stay
unchecked on release 1.3. ``make drc-full`` therefore does not pass on
this layout.
