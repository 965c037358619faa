R23 The kit's extra DRC rules
=============================

Sign-off runs the kit's main DRC deck and leaves out its extra rules
(``sg13g2_maximal``) for a design of over 10,000 cells, so those rules had
never been run on the block. This run applied the kit's whole deck to the
filled GDS of release 1.2 (run R22, commit ``7a22749``).

The kit's ``run_drc.py`` ran by hand in a scratch folder, with the options
that ``make drc-full`` now gives it (``--mp=8 --no_density``), but with
KLayout's default of fifteen threads a deck. Density is left out because
``make fill`` holds it, and TopMetal2 is left empty for the modem top. The
result was then judged by ``scripts/drc_full.py --read-only``, which sorts
each marker to the block or to a kit SRAM. Sign-off keeps the SRAMs as black
boxes, so a marker whose shapes all lie inside an SRAM instance counts as
the SRAM's.

All 37 table decks ended, the off-grid and angle checks among them (the
angle deck took 25 minutes). They found no marker in the block. The off-grid deck found 3,328 ``metal1_pin_Offgrid`` markers, all
inside the kit's SRAMs: 768 in the 256 x 48 SRAM's own cell, and 2,560 at
the Metal1 pins of the five 256 x 32 instances, which the deck reports in
the top cell. The block draws no Metal1 pin.

The extra rules did not end. KLayout 0.30.8 stopped on signal 11 after 77
minutes, in a threaded compound region operation::

   ERROR: Signal number: 11
   /usr/lib/klayout/libklayout_db.so.0 ... db::CompoundRegionProcessingOperationNode::processed(...)
   /usr/lib/klayout/libklayout_tl.so.0 ... tl::Worker::run()
   ... returned non-zero exit status 11.

``scripts/drc_full.py`` therefore failed on this run::

   drc_full: inside the kit's SRAMs: metal1_pin_Offgrid: 3328 markers
   drc_full: 0 markers in the block, 3328 inside the kit's SRAMs
   drc_full: FAIL: the extra rules (sg13g2_maximal) did not end

``make drc-full`` now runs every deck on one thread, because the crash lay
in KLayout's worker threads. The script was also seen to fail on a cell
with a Metal1 line 0.1 um wide (one ``M1.a`` marker in the block) and to
pass on a clean cell.

The extra rules were started again alone, on one thread, with the switches
that ``run_drc.py`` had given them. That run had not ended when this record
was committed, so the extra rules stay unchecked.
