Maringa-CEQ integration notes
=============================

Maringa-CEQ is one flat hard block, ``maringa_ceq``, in IHP SG13G2 with six
single-port SRAMs. The modem has one instance, which serves both receive
antennas. You place it between the front end on its west side and the
demodulator on its east side, feed it from the modem's TopMetal2 grid, and
configure it over a register ring on its south side.

Every figure names the run that gave it. The figures come from the release
run R33 (release 1.5, commit ``a416521``), built from a clean checkout by
``make signoff``, and from the hand-off views that it built. Release 1.5
keeps the outline, the signal pins and the supply straps of release 1.4
(commit ``3c63fd6``, run R30). Its output FIFO keeps the chips that a
stopped run left in it across a start, where release 1.4 threw them away at
the start and broke the ``chip_valid`` handshake. The ECO stage, the routed
check, the duty and latch reports and the views take parasitics extracted
from the routed DEF as sign-off extracts them, with the capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one (run R32), where
release 1.4 took the router's own extraction. The ``scan_en`` tree has an
antenna diode beside its first buffer, because the first layout of release
1.5 broke the antenna rule on the wire from the ``scan_en`` pin, which ran
partly on TopMetal1 (ratio 638 against 200). The block starts at 55.9%
utilization on the frozen outline, as in release 1.4. It was synthesized,
placed and routed again, so every figure of the layout has moved. Since
release 1.4 the block is timed for a ``clk_core`` high time of 45% to 55%
of the period, where release 1.3 (commit ``2658d6b``, run R26) was timed at
50% only (see `Clocks and port timing`_). To meet that range the solver
reads its iterate a cycle earlier and the iterate's write staging holds its
address decoded, with the same results cycle for cycle. Release 1.3 holds
the solver's iterate, the regenerator's channel file and the estimator's
sample window in latch arrays (see `Latch arrays`_). Release 1.2 is
commit ``7a22749`` (run R22), release 1.1 commit ``d3fdcae`` (run R20) and
release 1.0 commit ``e5195b8`` (run R17). The configuration below follows
the specification.


Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - die
     - 1,959.36 by 1,515.78 um, origin at the lower left corner
     - frozen at the RTL freeze, abstract of run R33
   * - core
     - (10.08, 11.34) to (1,949.28, 1,504.44) um
     - ``flow/config.mk``
   * - cells
     - 74,738 synthesized at four lanes, 4,352 of them latches, and
       83,881 in the final layout, 59.2% utilization (sign-off's
       figures)
     - run R33
   * - SRAMs
     - five RM_IHPSG13_1P_256x32_c2_bm_bist and one
       RM_IHPSG13_1P_256x48_c2_bm_bist, three in a row along each of the
       north and south core edges
     - ``flow/macros.tcl``
   * - layers used
     - Metal1 to TopMetal1, with nothing on TopVia2 or TopMetal2
     - abstract and GDS of run R33

Place the block in R0. The pins then face the front end (west), the
demodulator (east) and the clock and ring sources (south). The TopMetal1
supply straps run north to south, so your TopMetal2 straps must run east to
west to cross them. A mirrored placement (MX or MY) keeps the straps upright
but moves the pin edges. A rotated placement turns the straps parallel to
your TopMetal2 straps, which then no longer cross them.

The abstract blocks every layer from Metal1 to TopMetal1, cuts included, over
the whole die. TopVia2 and TopMetal2 stay free, so you can route and strap
across the block on TopMetal2 and drop TopVia2 onto its supply straps.


Pins
----

Every signal pin is a 0.20 by 0.72 um shape on the die edge. The pins of a
group lie together in the span that the table gives.

.. list-table:: Signal pins (abstract of run R33)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span along the edge (um)
   * - west
     - Metal3
     - ``smp_valid``, ``smp_frame``, ``smp_data[31:0]`` (34 pins)
     - y 1,335.08 to 1,373.08
   * - east
     - Metal3
     - ``chip_ready``, ``chip_valid``, ``chip_data[19:0]`` (22 pins)
     - y 1,348.52 to 1,373.08
   * - south
     - Metal2
     - ``scan_out[8:0]``, ``scan_in[8:0]``
     - x 913.34 to 929.86
   * - south
     - Metal2
     - ``scan_en``, ``clk_core``
     - x 954.62 to 1,025.86
   * - south
     - Metal2
     - ``ring_out``, ``ring_update``, ``clk_ring``, ``ring_shift``,
       ``ring_in``, ``ring_capture``, ``rst_ring_n``, ``test_mode``,
       ``rst_core_n``
     - x 1,157.18 to 1,230.34

The pins have not moved since release 1.0. Every one of the 85 signal pins
in the abstract of run R33 has the direction, layer, shape and place that it
had in the abstract of release 1.4 (the layout of run R30, rebuilt in run
R32), and so of release 1.3 (run R26) and release 1.2 (run R22), which had
the places of release 1.0 (run R17). Release 1.1 (run R20) had moved all of them, with
``smp_data`` just above the south SRAM row, so take no pin place from
release 1.1. The west and east pins lie just below the north SRAM row, and
the south pins sit in the widest gap of the south SRAM row. The antenna
areas of the pins changed with the new routing, so take them from the
abstract of run R33, which gives the exact place of each pin as well. The
view check holds every pin of the abstract to the routed DEF and to its edge
(see `Hand-off views`_).


Supplies and power grid
-----------------------

The block has two supply nets, ``VDD`` and ``VSS``, at 1.2 V nominal.
``VDD`` feeds the cells, the SRAM periphery and the SRAM arrays
(``VDDARRAY!``). Each net comes up on upright TopMetal1 straps, and those
straps are the block's supply pins. Inside, Metal5 straps cross each SRAM's
Metal4 supply pins and Metal1 rails feed the cells.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Centre lines
     - Source
   * - ``VDD``
     - 38 on TopMetal1, 4.0 um wide, y 11.12 to 1,505.07 um
     - x = 47.88 + 50.4 k um, up to 1,912.68
     - abstract of run R33
   * - ``VSS``
     - 39 on TopMetal1, 4.0 um wide, y 10.71 to 1,504.66 um
     - x = 22.68 + 50.4 k um, up to 1,937.88
     - abstract of run R33

You must drop TopVia2 from your east-to-west TopMetal2 straps onto every
TopMetal1 strap that they cross. The block's IR-drop figure assumes these
feed points every 100 um along each strap, so your TopMetal2 supply straps
must be at most 100 um apart. The pitch was checked at twice that value
(200 um) in run R11, at 63.4 mW on the workload, on the smaller layout of
run R09 from before the full covariance. Sign-off read 0.391 mV (0.033%) on
VDD and 0.377 mV (0.031%) on VSS there, against 0.40 mV at 100 um on the
layout of run R08. By the strap estimate of run R11, a TopMetal1 strap adds
about 24 uV between feed points 200 um apart at that power and each feed
point carries about 0.19 mA, so the drop comes from the block's own rails
and via stacks and hardly depends on the pitch. The layout of release 1.5
draws less power (43.4 mW in run R33) but has not been checked at 200 um.
The drop in your own grid up to the feed points adds to the block's own and
must fit in your level's share of the chip budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - static IR drop inside the block, each rail, feed points every 100 um
     - 0.378 mV (0.0315%) on ``VDD`` and 0.352 mV (0.0293%) on ``VSS``,
       against the specification's 3% (36 mV)
     - sign-off on the workload's activity, run R33
   * - power at 138.24 MHz, typical corner, on the sustained workload
     - 43.4 mW, of which 9.7 mW in the clock network
     - sign-off power, run R33


Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk_core``
     - 138.24 MHz (7.233 ns), 36 times the chip rate
     - 25 MHz (40 ns)
     - synchronous to the front end's and the demodulator's port registers
   * - ``clk_ring``
     - 30 MHz (33.333 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``clk_core``

The block was closed with 0.22 ns of setup and 50 ps of hold uncertainty,
setup at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners. Supply ``clk_core`` with a high time of 45% to 55% of the period at
the block's pin. The constraints carry that range as 0.362 ns (5% of the
period) more uncertainty on every transfer between the two edges of
``clk_core``, 0.582 ns for setup and 0.412 ns for hold, and 2.0 ns more in
``shift``, so sign-off and the hand-off constraints include it
(specification, section Duty cycle). Only the latch arrays use the falling
edge. At sign-off's parasitics of run R33, with the range included, their
transfers between the edges had +0.597 ns of setup slack or more at the
slow corner (an enable of the sample window's word gates) and +3.47 ns of
hold slack or more. A duty-cycle error beyond the range takes from that
margin, and the block has not been timed beyond it. Its port budgets (2.9 ns outside on ``smp_*``, 3.3 ns on ``chip_*``,
16.667 ns on ``ring_*``) count from the mean clock arrival at its own
registers. The Liberty models turn this into timing at the pins, relative to
the clock edge at the block's clock pin, which is what your timing sees. The
block's constraints drive every input with ``sg13g2_buf_2`` and load
``chip_*`` with 50 fF and ``ring_out`` with 20 fF, so drive the inputs at
least as strongly and keep the loads within these.

The clock tree inside the block adds the insertion delay below, which the
Liberty models carry as their clock tree arcs. Balance the clocks of your
port registers to the latest figure.

.. list-table:: Insertion delay from the clock pin, at zero input slew (Liberty models of run R33)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk_core``, rising edge at the flops and SRAMs
     - 1.109 to 1.700 ns
     - 0.466 to 0.711 ns
   * - ``clk_core``, inverted, at the latch arrays' word gates
     - 1.566 to 1.694 ns
     - 0.663 to 0.714 ns
   * - ``clk_ring``
     - 0.555 to 0.560 ns
     - 0.235 to 0.242 ns

The block's own clock tree report of run R33 is taken after clock tree
synthesis, with estimated wires and the constraints' ``sg13g2_buf_2``
driving the clock pin, so use the table above for your timing. The report
gives the registers of ``clk_core`` 1.841 to 1.989 ns at the slow corner
(0.149 ns of skew over 9,301 registers) and 0.863 to 0.950 ns at the fast
corner. It puts the SRAM clock pins 0.446 to 0.530 ns (slow) and 0.185 to
0.231 ns (fast) ahead of the registers' mean arrival, and the closing edge
at the gates of the 4,352 latches at 1.796 to 1.921 ns (slow) and 0.850 to
0.918 ns (fast). The SRAM clock pins are the earliest sinks of ``clk_core``
by this report, at 1.377 ns (slow). The models' rising-edge arcs (positive
unate) run from 1.109 to 1.700 ns at the slow corner, 0.268 and 0.289 ns
below the report's earliest SRAM pin and latest register. Sign-off, with
the report's ``sg13g2_buf_2`` drive and the models' parasitics, puts the
latest register at 1.832 ns, so the drive adds 0.13 ns and the report's
estimated wires the other 0.16 ns. The models also carry negative-unate
clock tree arcs, which reach the latches' word gates through the inverted
clock. Release 1.4's models (run R30), on the router's own extraction, gave
1.247 to 1.894 ns for the rising edge at the slow corner.

The port timing seen from outside is the worst of each group, at zero input
slew and with 50 fF on ``chip_*`` and 20 fF on ``ring_out``. A setup time is
how long before the clock edge at the block's pin the data must arrive (a
negative one means it may arrive that long after the edge). A hold time is
how long after the edge it must stay (a negative one means it may change
that long before the edge).

.. list-table:: Port timing from the Liberty models of run R33
   :header-rows: 1

   * - Ports
     - Clock
     - Slow corner
     - Fast corner
   * - ``smp_*``
     - ``clk_core``
     - setup -0.447 ns, hold 1.170 ns
     - setup -0.205 ns, hold 0.500 ns
   * - ``chip_ready``
     - ``clk_core``
     - setup 1.033 ns, hold 0.822 ns
     - setup 0.408 ns, hold 0.346 ns
   * - ``chip_valid``, ``chip_data``
     - ``clk_core``
     - clock to output 2.451 to 2.745 ns
     - clock to output 1.002 to 1.103 ns
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - ``clk_ring``
     - setup 1.994 ns, hold -0.039 ns
     - setup 0.758 ns, hold -0.012 ns
   * - ``ring_out``
     - ``clk_ring``
     - clock to output 1.840 to 1.971 ns
     - clock to output 0.706 to 0.753 ns

The setup and hold times are the largest of each group's rise and fall
values at zero input slew. The clock-to-output times are the smallest and
largest over the group at zero clock slew, taken linearly from the tables'
first two loads to the load given above. Release 1.3's notes read the
clock to output in another way, so compare only the setup and hold times
with them.

The positive hold times on ``smp_*`` follow from the block's insertion delay.
Your front end meets them when its clock arrives near the block's latest
insertion figure. The setup and hold times of the models include the
block's 5% derates. The clock-to-output times carry none, so your own 5%
derate on the instance brings them to what flat timing gives. The models
also give a minimum period for ``clk_core`` (6.776 ns slow, 3.066 ns fast).
At the slow corner it is the period less the views' worst setup slack
(+0.457 ns), which a full-cycle path sets (see `Latch arrays`_).


Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. Each is asserted
asynchronously and released through two flops of its own clock. A domain
leaves reset at the second rising edge of its clock after the reset input
rises, or at the third if the rise falls close to an edge, and acts on every
edge from the fourth on. You can assert and release the two resets in any
order and at any time. A typical power-up runs as follows.

#. Hold ``scan_en`` and ``test_mode`` low, and assert both resets. The flops
   reset at once, with or without the clocks. The latch arrays clear only on
   ``clk_core`` edges (see `Latch arrays`_), which the next step gives them.
#. Start both clocks and release both resets.
#. From the fourth ``clk_ring`` edge after ``rst_ring_n`` rises, shift in the
   configuration with ``run`` set and raise ``ring_update`` (see
   `Configuring the block`_). An update made while the core is still in
   reset is held in the ring and passed on about five ring cycles after
   ``rst_core_n`` rises.
#. The core applies the configuration within about eight core cycles,
   presets its scrambling generator (up to 8,192 core cycles) and starts at
   the next ``smp_frame`` word.
#. The first weights are loaded during block 2, and chip 512 leaves about
   218 us after block 0 starts. Capture the status ten or more ring cycles
   later. Weights loaded should be set and the two sticky bits clear.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it is asserted
     - After it ends
   * - ``rst_core_n``
     - ``chip_valid`` falls at once and stays low. Samples and ``chip_ready``
       are ignored. The ring shifts, captures and updates as usual, and an
       update is held until the core is ready.
     - The core has cleared its configuration copy, ``run``, status, iterate
       and weights. It idles until an update sets ``run``, even if the ring's
       shadow already holds ``run`` set. A held update counts.
   * - ``rst_ring_n``
     - The ring ignores every command and ``ring_out`` is 0. The core runs on
       its current configuration and chips keep leaving.
     - The chain and the shadow hold their reset values. The core keeps its
       configuration until your next update.

A ring reset never changes the core's configuration. An update made less than
about four core cycles before ``rst_ring_n`` falls can be lost, and the core
then keeps its previous configuration, never a mix of two words. The
interface notes (section Resets) give every case at the ports.


Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - as above
     - normal operation
   * - ``shift``
     - 1
     - 1
     - both at 25 MHz
     - loading and unloading the scan chains

Tie ``scan_en`` and ``test_mode`` low in the modem's functional mode. For a
shift, the tester raises ``test_mode`` and ``scan_en`` ahead of the first
shift edge and keeps both high while it shifts. ``scan_en`` is the test enable
of every clock gate, so every register is clocked while you shift.
``test_mode`` bypasses the three reset synchronizers, so each reset then
reaches every flop of its domain straight from its pin: hold both resets high
while you shift. The shift constraints leave the tester 8 ns of each 40 ns
period, a fifth, to drive ``scan_in`` and the functional inputs after an
edge, and 8 ns before the next edge to strobe ``scan_out`` and the functional
outputs. Reset the block after a shift before you use it in ``func``.

Every flop is a mux-D scan flop on one of nine chains. ``scan_in[k]`` and
``scan_out[k]`` are the ends of chain ``k``. The latches of the latch arrays
are on no chain (see `Latch arrays`_).

.. list-table:: Scan chains (chain stitching and final netlist of run R33)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 2 and 5
     - ``clk_core``
     - 1,162 each
   * - 1, 3, 4, 6 and 7
     - ``clk_core``
     - 1,163 each
   * - 8
     - ``clk_ring``
     - 89, the ring and its synchronizers

A full load therefore takes 1,163 shift cycles (46.5 us at 25 MHz). Chain 8
needs only 89 of them, so pad its pattern at the start. Release 1.4's chains
held as many. Release 1.3's held 1,160 and 1,161 flops, and release 1.2's
1,711, before 4,352 bits of storage moved from flops into latches.


Latch arrays
------------

Three stores of the core are latch arrays. Each word is a row of
``sg13g2_dlhrq_1`` latches behind its own clock gate on the inverted
``clk_core``. A write request is staged at a rising edge in scan flops, the
word is transparent in the low half of the following cycle, and it closes
at the next rising edge. A select reads the array into scan flops of its
reader, and the array behaves exactly as a flop array would.

.. list-table:: Latch arrays (final netlist of run R33)
   :header-rows: 1

   * - Array
     - Words by bits
     - Latches
   * - solver iterate, ``u_solver.u_iterate``
     - 64 by 32
     - 2,048
   * - regenerator channel file, ``u_regenerator.g_array[0:1].u_channel``
     - two of 32 by 24
     - 1,536
   * - estimator sample window, ``u_estimator.u_lags.u_window``
     - 16 by 48
     - 768

The latches are not on the scan chains. This is a written departure from
the full scan that the requirements ask for, taken for area (finding LA-5
of the design review), and every flip-flop remains a scan flop on a chain.
In ``shift`` the word gates pass the inverted clock, because their test
enable is ``scan_en``, so every latch follows its staging register as that
register shifts. An array's content is therefore lost in a shift. With
``scan_en`` low before the falling edge of the last shift cycle, the words
that the shifted-in write request names take the last staged data and the
others keep the data of the cycle before. In the iterate, whose staging
holds the address decoded, that can be several words.

A test of the latches takes two capture pulses, with ``scan_en`` brought low
within the high phase of the last shift cycle (at least 18 ns at 45% of
40 ns). No timing check covers that transition. The first pulse stages a
write, and one word opens in its low half. The second registers a read of that
word in the reader's scan flops. The sample window needs ``e + 1`` pulses
for a sweep whose window delay ``e`` is larger than one chip, so its
two-pulse tests use sweeps 1 and 2 (specification, section Estimator). Your
pattern generator must model each latch as transparent while the clock is
low, behind a clock gate whose test enable is ``scan_en``. No pattern
generator has been run on the block, so the fault coverage of the latches,
their word gates and their selects is not measured.

The core reset clears the arrays through their staging flops, which hold
a clear on while the reset lasts, so every word loads zero in each low half
of ``clk_core`` during the reset. The arrays therefore clear only while
``clk_core`` runs, within two rising edges. In ``func`` the reset
synchronizer holds the core reset for two cycles after ``rst_core_n``
rises, so a reset clears the arrays even when ``clk_core`` starts at the
release. With ``test_mode`` high the synchronizer is bypassed, so keep
``clk_core`` running for at least two cycles while ``rst_core_n`` is low.

The arrays are internal, so the hand-off timing views see them only through
internal paths. No port connects to a latch, so the port arcs of the models
hold no latch path. The Liberty models of run R33 carry the same kinds of
arc as those of runs R22 and R26 and of release 1.4 (checked against its
models rebuilt in run R32), with no arc to or from a falling clock edge and
no latch among their names. The models give a minimum period for
``clk_core`` of 6.776 ns at the slow corner and 3.066 ns at the fast corner
(release 1.4: 6.928 and 3.036 ns, release 1.3: 7.165 and 3.121 ns, set by
a read of half a period). At the slow corner it is now the period less the
views' worst setup slack (+0.457 ns), of a full-cycle path. The flow's
routed check reads a worst setup slack of +0.457 ns slow and +2.118 ns fast
on sign-off's parasitics from the ECO stage, and sign-off +0.458 ns at the
slow corner, on a path of the estimator's lag sums (run R33).

The latch report of run R33 (``make latch-report`` on the routed database
with sign-off's parasitics from the ECO stage, constraints with the
duty-cycle range) reads as follows.

.. list-table:: Latch timing (latch report of run R33, sign-off's parasitics from the ECO stage)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - setup into the latches, worst slack
     - +0.781 ns
     - +2.118 ns
   * - time borrowed
     - none
     - none
   * - hold at the closing edge, worst slack
     - +0.298 ns
     - +0.094 ns
   * - setup of the paths from the latches, worst slack
     - +0.695 ns
     - +2.161 ns
   * - hold of the paths from the latches, worst slack
     - +3.831 ns
     - +3.472 ns

The worst setup into the latches and the worst read setup are in the
iterate, and the worst read hold is in the channel file. Each read
path starts at the falling edge of ``clk_core`` and ends at a register
next to its array. ``make duty-report`` lists every transfer between the
two edges by array and kind, with its worst slack. At sign-off's
parasitics from the ECO stage, with the duty-cycle range included (the
report ran in ``make signoff`` of run R33):

.. list-table:: Worst setup slack between the edges of ``clk_core``, slow corner (run R33, sign-off's parasitics)
   :header-rows: 1

   * - Array
     - Reads
     - Word-gate enables
     - Latch data
   * - solver iterate
     - +0.695 ns
     - +0.923 ns
     - +0.781 ns
   * - channel file 0
     - +0.837 ns
     - +0.700 ns
     - +1.277 ns
   * - channel file 1
     - +1.036 ns
     - +0.693 ns
     - +1.328 ns
   * - sample window
     - +0.936 ns
     - +0.597 ns
     - +1.670 ns

At the fast corner every such path had +2.118 ns or more, and every hold
check between the edges +3.47 ns or more. In release 1.4 (run R30) the
iterate's reads had +0.816 ns with the range. In release 1.3 they had a
slack of +0.078 ns at 50% and failed by 0.284 ns with the range.


Configuring the block
---------------------

The modem software reaches the block only through the ring, a 39-bit chain
from ``ring_in`` to ``ring_out`` on ``clk_ring``. The interface notes
(section Ring) give the command timing.

.. list-table:: Ring map
   :header-rows: 1
   :widths: 9 18 15 10 48

   * - Bits
     - Field
     - Range
     - Reset
     - Meaning
   * - [0]
     - ``run``
     - 0, 1
     - 0
     - Setting it starts the core at the next frame, and clearing it stops
       the core at once.
   * - [13:1]
     - ``N``
     - 0 to 8,191
     - 0
     - Downlink scrambling code number of the cell, taken at each start.
   * - [21:14]
     - ``L``
     - 0 to 255
     - 32
     - Diagonal loading, a fraction ``L/256`` of the diagonal, read at the
       start of each solve.
   * - [25:22]
     - ``S``
     - 0 to 15
     - 4
     - Gauss-Seidel sweeps per slot solve. 0 reads as 1 and values above 12
       as 12. Read at the start of each slot solve.
   * - [35:26]
     - ``Amp``
     - 0 to 1,023
     - 256
     - Slicer amplitude, latched at each load.
   * - [36]
     - weights loaded
     - read only
     - 0
     - A load has taken place since the preset of the last start ended.
   * - [37]
     - overrun
     - read only
     - 0
     - Sticky. Chips were dropped and left as zero.
   * - [38]
     - solver saturation
     - read only
     - 0
     - Sticky. A solve was not loaded.

The configuration bits [35:0] reset to ``0x4_0108_0000``, and the same word
with ``run`` set is ``0x4_0108_0001``. An update ignores bits [38:36], and
every configuration copy in the core clears the two sticky bits.

A full shift reads the status and writes a new word in the same 39 shifts:

#. Raise ``ring_capture`` for one edge. The chain loads the status into
   [38:36] and the shadow into [35:0], and ``ring_out`` shows bit 0.
#. Raise ``ring_shift`` for 39 edges. Before each shift, ``ring_out`` shows
   the next bit, bit 0 first and bit 38 last. Drive the new word on
   ``ring_in`` bit 0 first, so that it ends with bit 0 at the ``ring_out``
   end.
#. Raise ``ring_update`` on a later edge. The shadow loads chain bits [35:0],
   and the core takes the word within about eight core cycles.

Keep updates at least two ring cycles apart, and read the status before you
write, since the write clears the sticky bits.

Slicer amplitude
~~~~~~~~~~~~~~~~

``Amp`` sets how much of each decided chip the regenerator takes from the
second-pass samples. The output adds back what the second pass lost of the
same chip, found from the loaded weights, so ``Amp`` needs no second setting
for it. The channel file that the regenerator uses is scaled by the solver's
block exponent ``E``, so the right value depends on the received level. For
full cancellation, set

``Amp = 32768 * r * 2^E / N``

where ``r`` is the amplitude of one data code against the pilot
(``10^(d/20)`` for a per-code power offset of ``d`` dB against the CPICH) and
``N`` is the number of chips in the estimate: 256 for the first weights,
2,048 for slot 0 and 1,536 for every later slot. ``E`` is not returned over
the ring. You can find it from the mean power ``P`` of the strongest sample
stream (one antenna at one phase, ``I^2 + Q^2`` in units of the 8-bit sample)
that the front end's gain control holds. With ``D = N * P / 16``, ``E`` is the
index of the highest set bit of ``D`` less 14. For example, ``P = 2048`` and
``r = 1`` on a later slot give ``D = 196,608``, ``E = 3`` and ``Amp = 171``.

``E`` is a whole number, so if ``P`` drifts across a power of two, the right
``Amp`` moves by a factor of two. Because ``Amp`` is latched at each load, you
can send a value for each estimate length, the first before the start, the
slot-0 value once weights loaded is set, and the later one after the slot-0
load. ``Amp = 0`` turns cancellation off, which is useful at bring-up.

Loading and sweeps
~~~~~~~~~~~~~~~~~~

The loading adds ``L/256`` of the largest lag-0 covariance term to the
diagonal of every sample stream. It acts as white noise ``10 log10(256/L)`` dB
below the strongest stream's power, 9 dB at the reset value of 32, which had
the smallest worst-case loss in the specification's covariance check. Raise
``L`` if the solver saturation bit sets or the channel estimate is noisy. A
sweep takes about 2,300 core cycles, and 12 sweeps end before the next
estimate's first block is swept, so any ``S`` meets the schedule. The solve on
the first block always runs three sweeps.


Hand-off views
--------------

``make views`` builds every view from the final database (``FINAL_ODB``)
into ``build/maringa_ceq/views``. Nothing built is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``maringa_ceq.gds``
     - the final layout merged with the kit's cells and SRAMs, with fill on
       Activ, GatPoly and Metal1 to TopMetal1 in its top cell, the same file
       as the filled GDS that sign-off reads (427,914 fill shapes in run R33)
   * - ``maringa_ceq.lef``
     - outline, signal pins with antenna areas, the TopMetal1 straps as
       ``VDD`` and ``VSS`` pins, and obstructions over the die on Metal1 to
       TopMetal1 and the cuts between them
   * - ``maringa_ceq_slow.lib``
     - ``func`` timing model at 1.08 V, 125 C
   * - ``maringa_ceq_fast.lib``
     - ``func`` timing model at 1.32 V, from the kit's fast views (cells at
       -40 C, SRAMs at -55 C)
   * - ``maringa_ceq.v``
     - final netlist with scan, without fill cells
   * - ``maringa_ceq_slow.spef``, ``maringa_ceq_fast.spef``
     - extracted parasitics of each corner, the capacitance 12% above and
       below the kit's nominal rules, as sign-off takes them
   * - ``maringa_ceq_func.sdc``, ``maringa_ceq_shift.sdc``
     - the constraints of each mode, standing alone, with the port budgets
       referred to the register nearest the mean clock arrival at the slow
       corner

Each corner's model is written in a session of its own, with only that
corner's libraries and parasitics loaded, so that the fast model never takes
the slow delays. The models are written from the ``func`` constraints without
``set_driving_cell``, because a driver on the clock pin would enter every arc.
Load the slow model at your slow corner and the fast one at your fast corner
(library names ``maringa_ceq_slow`` and ``maringa_ceq_fast``).

``make views-check`` runs the view check (``scripts/check_views.py``). It
holds the abstract's size to the frozen die, each signal pin's direction,
layer and shape to the routed DEF and its edge to the table above, the
supply pins to the DEF's TopMetal1 straps, and the obstructions to the whole
die on every layer up to TopMetal1 with nothing on TopVia2 or TopMetal2. It
holds the models' arcs to a timing report of the same session: the setup
and hold at the worst ``smp_*`` input, at ``chip_ready``, and the late and
early clock to output at the worst ``chip_data`` bit. The tolerance is
5 ps (``VIEW_TOLERANCE_NS``). It also checks that every interface port has
its arcs, that every fast clock to output lies below the slow one, and the
GDS, parasitics, netlist and constraints of each mode. A missing file, a line
that it cannot read or a missing arc fails it. On the views of run R33 every
check passed, and the model arcs agreed with the report within 1.2 ps at both
corners.


Known limitations
-----------------

* Sign-off passed on the release run R33 in ``make signoff``, with 29
  checks passed and five not applicable (frozen, rebuilt, levels, faults
  and record), and the project's own scripts passed. The lock check passed,
  because the clone had a copy of the locked limits beside it (in run R30
  only the ``--release`` run that followed had one). The ``--release`` run
  of R33 on the same build then passed with 30 checks, the record check
  included. These notes give the figures of ``make signoff``. The mutant
  score was 93.3% (80% of the control-logic mutants) against the
  specification's 85%, and 96.7% in the ``--release`` run, whose analysis
  proved the sixth survivor equivalent (see the README). The score
  depends on the draw. It was 96.7% in release 1.4 (run R30), 100% in
  release 1.3 (run R26), 100% in both runs of release 1.2 (run R22) and of
  release 1.1 (run R20) and 96.7% in run R19. Release 1.0 passed in run R17
  with 90% and 86.7% in two draws.
* The views' parasitics are the ECO stage's, extracted from the routed DEF
  as sign-off extracts them and scaled to each corner (run R32). On release
  1.4's layout they equalled sign-off's line for line below the header, and
  in run R33 they do again.
* The timing models cover ``func`` only. ``scan_en`` and ``test_mode`` carry
  no arcs, and the shift mode was timed inside the block with the
  duty-cycle range (run R33: +15.3 ns setup, +0.061 ns hold). No capture mode is constrained or checked, so
  the two capture pulses of a latch test are not timed either.
* The latches of the latch arrays are not on the scan chains, and their
  fault coverage is not measured (see `Latch arrays`_).
* The reset pins carry setup arcs that stand for the block's own one-cycle
  bound from the pin to its synchronizers. The resets are asynchronous, so
  your timing may leave them out.
* The models leave out the block's exceptions between its two clocks, which
  can only make them tighter.
* The fill is in the GDS only. The parasitics and models leave it out, as
  sign-off's timing does, although metal fill lies 0.42 um from the wires on
  Metal1 to Metal5. With it every layer that the kit's density rules cover
  is within its global and window bounds but TopMetal2, which the block
  leaves empty for your grid (fill step of run R33: Activ 37.24%, Metal1 to
  Metal5 44.12 to 49.69%, TopMetal1 43.84%). Your straps and fill on
  TopMetal2 over the block must meet that layer's 25% minimum.
* Sign-off's DRC runs the kit's main deck, not its extra rules. On
  release 1.5's filled GDS, rebuilt from its layout inputs, the kit's whole
  deck, extra rules included, found no marker in the block but 3,328
  off-grid Metal1 pins inside the kit's SRAMs (run R35). Density rules were
  left out of that run; the fill step holds them (see above).
* The duty-cycle range is held by clock uncertainty on the transfers
  between the edges of ``clk_core``. The minimum pulse width checks and the
  latches' largest time borrow use the nominal waveform (specification,
  section Duty cycle).
* The IR-drop figure counts the drop inside the block from feed points every
  100 um. Your grid's drop adds to it.
* The arithmetic limits of the design (the first weights, the length of the
  slot estimates, the saturation rule and the exactness of ``Amp``) are the
  specification's known limitations.
