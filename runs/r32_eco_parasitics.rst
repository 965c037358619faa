R32 The ECO stage's parasitics against sign-off's
=================================================

The ECO stage of release 1.4 extracted the routed wires once with the
router's own extraction and the kit's nominal rules, and read that one SPEF
into both corners. The routed check, the duty report's fast corner and the
latch report did the same. Sign-off extracts afresh and scales the
capacitance to 1.12 times nominal at the slow corner and 0.88 times at the
fast one. The stage could therefore pass a routed database that missed
sign-off's setup by a few tens of picoseconds, or its fast hold by about
10 ps, and hand the misses on.

Release 1.4 (commit ``639d1cd``, whose RTL and flow are those of
``3c63fd6``) was rebuilt from a clean clone to the ECO stage with an empty
build folder, and ``signoff run --only slack`` ran on its routed DEF (39 of 39
items passed, 270 s). The ECO stage printed run R30's figures and sign-off
read R30's slack, so the layout is taken to be R30's. The DEFs were not
compared, since R30's build was not kept.

.. list-table::
   :header-rows: 1

   * - Parasitics of the ECO stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - release 1.4: the router's extraction, nominal at both corners, the
       flow's via resistance of 2 ohm
     - +0.458
     - not printed
     - +0.084
   * - the router's extraction, the technology LEF's via resistance, the
       capacitance scaled by 1.12 and 0.88
     - +0.305
     - +0.231
     - +0.076
   * - OpenROAD's extraction of the DEF, scaled by 1.12 and 0.88
     - +0.398
     - +0.219
     - +0.073
   * - sign-off
     - +0.399 (0.39865)
     - +0.219
     - +0.073 (0.072823)

Scaling alone did not close the gap. Over the 84,222 nets, the router's
extraction gave 3.9% more wire capacitance than sign-off's parasitics (580.95
against 559.04 pF before scaling) and 0.4% less resistance, so setup read
93 ps worse than sign-off's and hold at both corners 3 to 12 ps better. The
routed check timed with sign-off's own SPEF files read 0.398, 0.219 and
0.073 ns, so the timing session itself agrees with sign-off, and only the
extraction differed.

The ECO stage now writes the routed layout as a DEF and extracts it in
OpenROAD (``flow/extract.tcl``) as sign-off does, scales the capacitance for
each corner (``flow/parasitics.tcl``), and reads each file into its corner.
Below the header, both files equal sign-off's ``parasitics/slow_1p08V_125C.spef``
and ``parasitics/fast_1p32V_m40C.spef`` line for line. The stage hands them to
the routed check, the duty and latch reports in ``make signoff`` and the
views as ``final/6_final_slow.spef`` and ``final/6_final_fast.spef``. On
release 1.4's layout the routed check, ``make views-check`` and ``make
duty-report`` passed with them::

   eco: before setup WNS 0.398 ns, TNS 0.000 ns, hold WNS 0.073 ns, TNS 0.000 ns, 0 slew, capacitance or fanout violators
   eco: nothing to fix, the routed database is written out unchanged
   routed: slow setup WNS 0.398 ns, TNS 0.000 ns, hold WNS 0.219 ns, TNS 0.000 ns
   routed: fast setup WNS 2.141 ns, TNS 0.000 ns, hold WNS 0.073 ns, TNS 0.000 ns

The repair branch of the stage, which extracts once more after the repair,
was run once on scratch constraints with the setup uncertainty at 0.67 ns
and the hold uncertainty at 0.15 ns, on the same database, and not in the
flow. It started at -0.052 ns setup and -0.027 ns hold, added 8,841 cells,
resized 167, rerouted 17,047 nets and ended at -0.001 ns setup and
+0.095 ns hold. The stage repairs in one round and does not loop, so the
last picosecond stays, as it would stay for sign-off to report.

Extraction in OpenROAD takes about a minute here, once before a repair and
once after it.
