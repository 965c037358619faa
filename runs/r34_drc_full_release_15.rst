R34 The kit's whole DRC deck on release 1.5
===========================================

Sign-off runs the kit's main DRC deck without its extra rules at this size.
``scripts/drc_full.py`` ran the whole deck, extra rules included, on run
R33's filled GDS (MD5 ``bb91ed2ed24f4d083996ebc783ae0aa4``), with three decks
side by side and one thread each, beside the release run.

The 37 table decks ended, and the script's own sorting of their markers,
run with ``--read-only`` on the finished databases, gave::

   drc_full: 37 decks ended, 37 marker databases
   drc_full: inside the kit's SRAMs: metal1_pin_Offgrid: 3328 markers
   drc_full: 0 markers in the block, 3328 inside the kit's SRAMs
   drc_full: FAIL: the extra rules (sg13g2_maximal) did not end

The markers inside the SRAMs are the kit's off-grid Metal1 pins, as in runs
R28 and R31. The extra rules started at 05:29 and had not ended when this
record was written, so release 1.5 has no verdict on them yet. They took
3 h 37 min on release 1.3 (run R28).
