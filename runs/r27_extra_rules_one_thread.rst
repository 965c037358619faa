R27 The kit's extra DRC rules on one thread
===========================================

Run R23 ran the kit's whole DRC deck on release 1.2's filled GDS. The 37
table decks ended with no marker in the block, but KLayout 0.30.8 crashed
(signal 11, in its worker threads) in the extra rules, ``sg13g2_maximal``,
after 77 minutes on fifteen threads. ``make drc-full`` therefore runs each
deck on one thread.

To learn whether the extra rules can end on one thread within a working
session, they were run alone on the same GDS, with the options of the kit's
own script for that deck and ``threads=1``, from 07:33 UTC. The deck's log
shows only its start::

   2026-12-21 07:33:16 +0000: Memory Usage (642368K) : Klayout will use 1 thread(s)
   2026-12-21 07:33:16 +0000: Memory Usage (642368K) : deep mode is enabled for sg13g2_maximal runset.

The run was last read at 10:48 UTC, when it had used 3 hours 15 minutes
of CPU time without ending or writing a marker database. The machine was
then shut down, at a time that was not recorded, which ended the run. The
extra rules therefore ran for at least 3 hours 15 minutes on one thread
without ending. Run R28 started the kit's whole
deck again, one thread a deck, on release 1.3's filled GDS.
