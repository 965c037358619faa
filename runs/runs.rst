Runs
====

One row for each run that decided something. Slack figures are at the slow
corner in func, in ns. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
     - Clock skew
     - Insertion delay
   * - R01 first synthesis
     - f9ddc06
     - synthesis
     - +0.17 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,449,520 (cells)
     - not run
     - not run
     - not run
   * - R02 first placement
     - f9ddc06
     - detailed placement
     - +0.373
     - 0
     - not run
     - not run
     - not run
     - 1,685,733 (design)
     - 57.7%
     - ideal clocks
     - ideal clocks
   * - R03 first route and sign-off
     - f9ddc06 and work tree
     - GDS, whole sign-off
     - +0.702 (flow), +0.622 (sign-off)
     - 0
     - +0.076 fast, +0.233 slow (sign-off)
     - 1 track on 1 edge
     - 0 (router)
     - 1,734,488 (design)
     - 59%
     - 0.106 ns slow, 0.101 fast (0.154 sign-off)
     - 1.755 ns slow, 0.828 fast (mean)
   * - R04 SRAM clock taps
     - f9ddc06 and work tree
     - routed (scratch)
     - +0.517 (flow)
     - 0
     - +0.071 fast, +0.189 slow (flow)
     - 2 tracks on 1 edge
     - 0 (router)
     - 1,733,740 (design)
     - 59%
     - 0.110 ns slow, 0.100 fast
     - 1.753 ns slow, 0.828 fast (mean)
   * - R05 port buffers
     - f9ddc06 and work tree
     - GDS, sign-off electrical, slack, clocks
     - +0.698 (flow)
     - 0
     - +0.068 fast, +0.180 slow (flow)
     - 0
     - 0 (router)
     - 1,735,150 (design)
     - 59%
     - 0.110 ns slow, 0.100 fast
     - 1.753 ns slow, 0.828 fast (mean)
   * - R06 whole flow and sign-off
     - 4541bea and work tree
     - GDS, whole sign-off (OPEN on mutants)
     - +0.790 (flow), +0.785 (sign-off)
     - 0
     - +0.076 fast, +0.200 slow (sign-off)
     - 0
     - 0
     - 1,716,113 (design)
     - 58.7%
     - 0.354 ns slow, 0.134 fast (0.375 sign-off)
     - 1.872 ns slow, 0.869 fast (mean)
   * - R07 frozen outline, make signoff
     - 4541bea and the flow of this record
     - GDS, whole sign-off (OPEN on mutants), own checks pass
     - +0.741 (flow), +0.758 (sign-off)
     - 0
     - +0.039 fast, +0.190 slow (sign-off)
     - 3 gcell edges over adjusted capacity, free tracks left
     - 0
     - 1,399,140 (cells)
     - 59.3%
     - 0.164 ns slow, 0.086 fast (0.225 sign-off)
     - 1.807 ns slow, 0.871 fast (mean)
   * - R08 second review changes, make signoff
     - dcbf580
     - GDS, whole sign-off (OPEN on mutants), own checks pass
     - +0.753 (flow), +0.652 (sign-off)
     - 0
     - +0.056 fast, +0.210 slow (sign-off)
     - 2 gcell edges over adjusted capacity, free tracks left
     - 0
     - 1,435,203 (cells)
     - 60.6%
     - 0.129 ns slow (0.241 sign-off)
     - 1.557 to 1.686 ns slow
   * - R09 repair buffers
     - 7ecf55b
     - GDS and ECO stage, routed check; sign-off's IR group only (R11)
     - +0.680 (flow)
     - 0
     - +0.083 fast, +0.220 slow (flow)
     - 1 gcell edge over adjusted capacity, free tracks left
     - 0 (router)
     - 1,434,938 (cells)
     - 60.6%
     - 0.101 ns slow
     - 1.595 to 1.697 ns slow
   * - R10 ECO stage
     - 388007d
     - ECO stage on R09, five trials of R09 and a six-lane layout; nothing to fix in any
     - +0.680 (R09, stage's extraction)
     - 0
     - +0.083 (R09, stage's extraction)
     - as R09
     - 0 (router)
     - as R09
     - as R09
     - as R09
     - as R09
   * - R11 IR drop at a 200 um feed pitch
     - 388007d
     - sign-off ``--only ir`` on the R09 layout
     - not run
     - not run
     - not run
     - as R09
     - as R09
     - as R09
     - as R09
     - as R09
     - as R09
   * - R12 full covariance, whole sign-off
     - 83d41ce
     - GDS and ``make signoff`` from an empty build folder, SIGNOFF FAIL (rtl; mutant row stale)
     - +0.286
     - 0
     - +0.085 ns fast, +0.243 ns slow
     - 2 gcell edges over adjusted capacity, free tracks left
     - 0
     - 1,705,977 (cells)
     - 69.9%
     - 0.157 ns slow
     - 1.772 to 1.930 ns slow
   * - R13 ECO stage on a real hold miss
     - 83d41ce
     - GDS with hold margin 0 and no repair after global routing; ECO stage repaired hold
     - +0.604 (stage's extraction)
     - 0
     - -0.002 before, +0.025 after (stage's extraction, fast)
     - not read
     - 0 (router)
     - not read
     - not read
     - not read
     - not read
   * - R14 RTL check and equivalence mended
     - 05b5bd5
     - GDS and ``make signoff``, SIGNOFF PASS
     - +0.432
     - 0
     - +0.078 ns fast, +0.238 ns slow
     - 6 gcell edges over adjusted capacity, free tracks left
     - 0
     - 1,709,575 (cells)
     - 70.0%
     - 0.145 ns slow
     - 1.606 to 1.751 ns slow
   * - R15 first release run
     - 74b8a2c
     - clean clone, ``make signoff``, SIGNOFF FAIL (mutants 83.3%); layout identical to R14
     - +0.432
     - 0
     - +0.078 ns fast, +0.238 ns slow
     - as R14
     - 0
     - 1,709,575 (cells)
     - 70.0%
     - 0.145 ns slow
     - 1.606 to 1.751 ns slow
   * - R16 metal and active fill to the density rules
     - c727104
     - fill of the final GDS, sign-off ``drc`` (with density) and ``lvs`` only; drc fails on TopMetal2's block-level minimum alone
     - not run
     - not run
     - not run
     - not read
     - 1 (TM2.c)
     - not read
     - not read
     - not read
     - not read
   * - R17 release 1.0
     - e5195b8
     - clean clone, ``make signoff`` and ``--release``, both SIGNOFF PASS; layout identical to R14, filled GDS
     - +0.432
     - 0
     - +0.078 ns fast, +0.238 ns slow
     - as R14
     - 0
     - 1,709,575 (cells)
     - 70.0%
     - 0.145 ns slow
     - 1.606 to 1.751 ns slow
   * - R18 area census of release 1.0
     - 91e5136 (RTL of e5195b8)
     - synthesis and area census, no layout
     - +0.15 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,386,745 (cells), 1,595,394 as scan flops
     - 66.1% (starting)
     - not run
     - not run
   * - R19 area recovery
     - d3fdcae
     - filled GDS; sign-off in two ``--only`` parts, every check run passed (record not run)
     - +0.404
     - 0
     - +0.068 ns fast, +0.244 ns slow
     - 8 gcell edges after repair, none after detailed routing
     - 0
     - 1,266,958 (cells), 1,467,218 as scan flops
     - 61.7% starting, 65.5% placed
     - 0.201 ns slow
     - 1.892 to 2.043 ns slow
   * - R20 release 1.1
     - d3fdcae
     - clean clone, ``make signoff`` and ``--release``, both SIGNOFF PASS; layout identical to R19, filled GDS
     - +0.404
     - 0
     - +0.068 ns fast, +0.244 ns slow
     - as R19
     - 0
     - 1,266,958 (cells), 1,467,218 as scan flops
     - 61.7% starting, 65.5% placed
     - 0.201 ns slow
     - 1.892 to 2.043 ns slow
   * - R21 pin places of release 1.0
     - c67899c
     - filled GDS; sign-off ``--only`` parasitics, corners, slack, clocks, electrical, sdc, placement, routing, all passed
     - +0.422
     - 0
     - +0.072 ns fast, +0.254 ns slow
     - 4 gcell edges after repair
     - not run
     - as R20
     - 61.7% starting, 65.4% placed
     - 0.204 ns slow
     - not read
   * - R22 release 1.2
     - 7a22749
     - clean clone, ``make signoff`` and ``--release``, both SIGNOFF PASS; layout identical to R21, filled GDS
     - +0.422
     - 0
     - +0.072 ns fast, +0.254 ns slow
     - as R21
     - 0
     - 1,266,958 (cells), 1,467,218 as scan flops
     - 61.7% starting, 65.4% placed
     - 0.204 ns slow
     - 1.743 ns slow (mean, sign-off)
   * - R23 the kit's extra DRC rules
     - 9bf519d (layout of R22)
     - the kit's whole DRC deck on R22's filled GDS; 37 table decks ended, the extra rules crashed in KLayout
     - not run
     - not run
     - not run
     - not run
     - 0 in the block; 3,328 off-grid Metal1 pins inside the kit's SRAMs
     - as R22
     - as R22
     - not run
     - not run
   * - R24 latch arrays
     - 69bc17e
     - filled GDS; sign-off ``--only`` structure, corners, parasitics, slack, clocks, electrical, power, ir, all passed
     - +0.171
     - 0
     - +0.056 ns fast, +0.210 ns slow
     - 2 gcell edges after repair
     - not run
     - 1,209,390 (cells), 1,348,054 as scan flops
     - 57.5% starting, 59.5% placed (floorplan check)
     - 0.219 ns slow
     - 1.734 ns slow (mean, sign-off)
   * - R25 estimator schedule
     - 2658d6b
     - filled GDS, the layout of R26; function, size, equivalence, RTL, crossing and gatesim checks passed before R26
     - +0.078 (R26)
     - 0
     - +0.074 ns fast, +0.268 ns slow (R26)
     - 6 gcell edges after repair
     - 0 (R26)
     - 1,159,398 (cells), 1,296,378 as scan flops
     - 55.7% starting, 57.5% placed (floorplan check)
     - 0.173 ns slow (R26)
     - 1.757 ns slow (mean, sign-off, R26)
   * - R26 release 1.3
     - 2658d6b
     - clean clone, ``make signoff`` and ``--release``, both SIGNOFF PASS; layout identical to R25, filled GDS
     - +0.078
     - 0
     - +0.074 ns fast, +0.268 ns slow
     - as R25
     - 0
     - 1,159,398 (cells), 1,296,378 as scan flops
     - 55.7% starting, 59.3% placed (sign-off)
     - 0.173 ns slow
     - 1.757 ns slow (mean, sign-off)
   * - R27 the kit's extra rules on one thread
     - 90df3d1 (layout of R22)
     - the extra rules alone on R22's filled GDS, one thread; ended by the machine's shutdown after at least 3 h 15 min, not by itself
     - not run
     - not run
     - not run
     - not run
     - not read
     - as R22
     - as R22
     - not run
     - not run
   * - R28 the kit's whole DRC deck on release 1.3
     - 2658d6b (layout of R26)
     - ``make drc-full`` on R26's filled GDS, three decks side by side, one thread each; all 38 decks ended (extra rules 3 h 37 min), pass
     - not run
     - not run
     - not run
     - not run
     - 0 in the block, extra rules included; 3,328 inside the SRAMs
     - as R26
     - as R26
     - not run
     - not run
   * - R29 duty-cycle range
     - 95b8f27
     - filled GDS; ``make signoff`` SIGNOFF PASS (29 passed) with the 45% to 55% range in the constraints, own scripts passed; before it, the range on R26's layout failed 89 endpoints (-0.284)
     - +0.399
     - 0
     - +0.073 ns fast, +0.219 ns slow
     - 2 gcell edges after repair
     - 0
     - 1,163,913 (cells), 1,300,951 as scan flops
     - 55.9% starting, 57.5% placed (floorplan check)
     - 0.248 ns slow
     - 1.860 ns slow (mean, sign-off)
   * - R30 release 1.4
     - 3c63fd6
     - clean clone, ``make signoff`` and ``--release``, both SIGNOFF PASS; layout identical to R29, filled GDS
     - +0.399
     - 0
     - +0.073 ns fast, +0.219 ns slow
     - as R29
     - 0
     - as R29
     - 55.9% starting, 59.1% placed (sign-off)
     - 0.248 ns slow
     - 1.860 ns slow (mean, sign-off)
   * - R31 the kit's whole DRC deck on release 1.4
     - 3c63fd6 (layout of R30)
     - ``scripts/drc_full.py`` on R30's filled GDS, three decks side by side, one thread each; 37 table decks ended, the extra rules still running when recorded
     - not run
     - not run
     - not run
     - not run
     - 0 in the block in the 37 table decks; 3,328 inside the SRAMs
     - as R30
     - as R30
     - not run
     - not run
   * - R32 the ECO stage's parasitics against sign-off's
     - 639d1cd (release 1.4's RTL and flow) and work tree
     - release 1.4 rebuilt to the ECO stage, ``signoff run --only slack``; the ECO stage on the router's scaled extraction, then on OpenROAD's extraction of the DEF
     - +0.458 (nominal), +0.305 (router, scaled), +0.398 (OpenROAD, scaled), +0.399 (sign-off)
     - 0
     - +0.084, +0.076, +0.073 and +0.073 ns fast
     - as R30
     - not run
     - as R30
     - as R30
     - as R30
     - as R30
   * - R33 release 1.5
     - a416521 (first attempt 653d7fd)
     - clean clone, ``make signoff`` SIGNOFF PASS (29 passed, lock included), own scripts passed; the first attempt failed the routed check on one antenna (``scan_en``); filled GDS
     - +0.458
     - 0
     - +0.061 ns fast, +0.196 ns slow
     - 1 gcell edge (final congestion report)
     - 0
     - 1,395,139 (placed cells, sign-off)
     - 55.9% starting, 57.6% placed (floorplan check), 59.2% (sign-off)
     - 0.187 ns slow
     - 1.750 ns slow (mean, sign-off)
   * - R34 the kit's whole DRC deck on release 1.5
     - a416521 (layout of R33)
     - ``scripts/drc_full.py`` on R33's filled GDS, three decks side by side, one thread each; 37 table decks ended, the extra rules still running when recorded
     - not run
     - not run
     - not run
     - not run
     - 0 in the block in the 37 table decks; 3,328 inside the SRAMs
     - as R33
     - as R33
     - not run
     - not run
   * - R35 the kit's whole DRC deck on release 1.5, extra rules
     - b09b4f1 (layout inputs of a416521, rebuilt)
     - ``make fill``, then ``scripts/drc_full.py`` on the filled GDS, five decks side by side, three threads each; all 38 decks ended (extra rules 1 h 33 min), pass; ``signoff run --only slack,power`` passed with R33's figures
     - +0.458
     - 0
     - +0.061 ns fast
     - not run
     - 0 in the block, extra rules included; 3,328 inside the SRAMs
     - as R33
     - as R33
     - not run
     - not run
