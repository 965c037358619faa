Maringa-CEQ integration notes
=============================

Maringa-CEQ is one flat hard block, ``maringa_ceq``, in IHP SG13G2 with six
single-port SRAMs. The modem has one instance, which serves both receive
antennas. You place it between the front end on its west side and the
demodulator on its east side, and you feed it from the modem's TopMetal2
grid. Measured figures name the run record in ``runs/`` that gave them, and
figures marked *plan* are assumptions of the specification.


Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - die and core
     - die 1,959.36 by 1,515.78 um, core 1,939.20 by 1,493.10 um (1.30:1)
     - fixed at the RTL freeze, laid out from run R07 on
   * - starting utilization
     - 56%, cells counted as scan flops, plus the six SRAMs
     - requirement
   * - cells
     - 67,145 synthesized at four lanes, 77,704 placed with the clock tree,
       repair and scan
     - run R08
   * - SRAMs
     - five RM_IHPSG13_1P_256x32_c2_bm_bist and one
       RM_IHPSG13_1P_256x48_c2_bm_bist, 0.32 mm2 in all
     - kit views
   * - routing layers
     - Metal1 to Metal5 and TopMetal1, none on TopMetal2
     - requirement

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``smp_valid``, ``smp_frame``, ``smp_data[31:0]``
   * - east
     - ``chip_valid``, ``chip_data[19:0]``, ``chip_ready``
   * - south
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``, ``ring_in``,
       ``ring_shift``, ``ring_capture``, ``ring_update``, ``ring_out``, ``scan_en``,
       ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``

The clock and ring pins sit in the widest gap of the south SRAM row, near the
middle of the south edge. The LEF gives every pin's layer and place.


Supplies and power grid
-----------------------

The block has two supply nets, ``VDD`` and ``VSS``, at 1.2 V nominal.
``VDD`` feeds the cells, the SRAM periphery and the SRAM arrays, since the
power grid joins every SRAM's ``VDDARRAY!`` pin to it. Each is brought up on vertical TopMetal1 straps, and those straps
are the block's supply pins. Inside, Metal5 straps cross each SRAM's Metal4
supply pins and Metal1 rails feed the cells. The block puts nothing on
TopMetal2, so you can run your straps and signals across it there.

You must drop vias from your horizontal TopMetal2 straps to every TopMetal1
strap they cross. The block's IR-drop figure assumes these feed points every
100 um along each strap (*plan*). A coarser pitch raises the drop inside the
block beyond the figure.

The static drop is at most 3% per rail at this level (36 mV at 1.2 V),
counted from those feed points. The drop in your own grid up to the feed
points adds to it and must fit in your level's share of the chip budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - static IR drop, each rail
     - 0.40 mV (0.03%) against a limit of 3% (36 mV)
     - sign-off on the workload's activity, run R08
   * - TopMetal1 strap pitch and width
     - VDD and VSS straps 4.0 um wide, each pair every 50.4 um
     - ``flow/pdn.tcl``
   * - power at 138.24 MHz, typical corner
     - 63.2 mW
     - sign-off power on the workload run, run R08


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk_core``
     - 138.24 MHz (7.233 ns), 36 times the chip rate
     - 25 MHz
     - synchronous to the front end's and the demodulator's port registers
   * - ``clk_ring``
     - 30 MHz (33.333 ns)
     - 25 MHz
     - asynchronous to ``clk_core``

The port budgets (2.9 ns on ``smp_*``, 3.3 ns on ``chip_*``, half the ring
period on ``ring_*``) count from the clock at the block's pins. The block
allows 0.22 ns of setup and 50 ps of hold uncertainty, meets setup at the
slow corner (1.08 V, 125 C) and hold at both corners. Its own insertion delay
to the port registers is in the Liberty views, and the measured value will
be in ``runs/``. The inputs are timed with a ``sg13g2_buf_2`` driver, and the
outputs with 50 fF on ``chip_*`` and 20 fF on ``ring_out``.


Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously and
released inside through two flops of their own clock. You can assert and
release them in any order and at any time. A core reset alone stops the
block and clears its configuration copy, so the modem software must send a
ring update with ``run`` set before the block starts again. An update sent
while the core is in reset is held in the ring and counts. A ring reset alone
leaves the block running on its configuration. The interface notes (section
Resets) give what you see at the ports.


Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both at 25 MHz

Tie ``scan_en`` and ``test_mode`` low in the modem's functional mode. Every flop
is a mux-D scan flop on one of nine chains. Chains 0 to 7 run on ``clk_core``
and are balanced by flop count, 1,614 or 1,615 flops each (run R08).
Chain 8 runs on ``clk_ring`` and holds the ring's 89 flops.
``scan_in[k]`` and ``scan_out[k]`` are the ends of chain ``k``. ``scan_en`` is also
the test enable of every clock gate, so every clock runs while you shift.
``test_mode`` bypasses the three reset synchronizers, so the tester drives the
resets directly.


Configuring the block
---------------------

The modem software reaches the block only through the ring. The interface
notes (section Ring) give the command timing. The chain map is repeated here
with what the software should know.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Bits
     - Field
     - Reset
     - Notes
   * - [0]
     - ``run``
     - 0
     - Set it to start at the next frame, clear it to stop at once.
   * - [13:1]
     - ``N``
     - 0
     - Downlink scrambling code number of the cell. A new value takes effect
       at the next start, so stop and start the block to change it.
   * - [21:14]
     - ``L``
     - 128
     - Diagonal loading, read at each solve.
   * - [25:22]
     - ``S``
     - 4
     - Gauss-Seidel sweeps per slot solve, 1 to 12, read at each solve.
   * - [35:26]
     - ``Amp``
     - 256
     - Slicer amplitude, read at each load.
   * - [36]
     - weights loaded
     -
     - A load has taken place since the last start.
   * - [37]
     - overrun
     -
     - Sticky. The output carried zero chips for a while.
   * - [38]
     - solver saturation
     -
     - Sticky. A solve was not loaded, and the previous weights stayed.

To write, shift the 39 bits in with bit 0 first and raise ``ring_update`` on a
later edge. To read, raise ``ring_capture`` and shift the chain out from bit 0.
Keep updates at least two ring cycles apart. Every update clears the two
sticky bits, so read the status before you write.

A typical start is as follows.

#. Release both resets.
#. Write ``N``, ``L``, ``S`` and ``Amp`` with ``run`` set.
#. The block starts at the next frame boundary and loads its first weights
   within about 200 us, during its third block.
#. Poll the status. Weights loaded should be set, and the two sticky bits
   clear.

Slicer amplitude
~~~~~~~~~~~~~~~~

``Amp`` sets how much of each decided chip the regenerator takes from the
second-pass samples. The output adds back what the second pass lost of the
same chip, found from the loaded weights, so ``Amp`` needs no second
setting for it. The channel file that
the regenerator uses is scaled by the solver's block exponent ``E``, so the
right value depends on the received level. For full cancellation, set

``Amp = 32768 * r * 2^E / N``

where ``r`` is the amplitude of one data code against the pilot
(``10^(d/20)`` for a per-code power offset of ``d`` dB against the CPICH) and
``N`` is the number of chips in the estimate, 2,560 for a slot. ``E`` is not
returned over the ring. You can find it from the mean power ``P`` of the
stronger antenna's samples (``I^2 + Q^2`` in units of the 8-bit sample) that the
front end's gain control holds. With ``D = N * P / 16``, ``E`` is the index of
the highest set bit of ``D`` less 14.

For example, ``P = 2048`` and ``r = 1`` give ``D = 327,680``, ``E = 4`` and
``Amp = 205``.

Note that ``E`` is a whole number. If ``P`` drifts across a power of two, the
right ``Amp`` moves by a factor of two, so the cancellation is exact only near
the level you assumed. The first weights come from a 256-chip estimate and
slot 0 from 2,304 chips. Because ``Amp`` is latched at each load, you can
send their own values, the first before the start and the slot value once
weights loaded is set. ``Amp = 0`` turns cancellation off, and the output is
then the plain equalizer output, which is useful at bring-up.

Loading and sweeps
~~~~~~~~~~~~~~~~~~

The loading adds ``L/256`` of the larger lag-0 covariance term to the diagonal
of both antennas. It acts as white noise ``10 log10(256/L)`` dB below the
stronger antenna's power, 3 dB at the reset value of 128. Values below 64
can leave the banded system indefinite (see the specification's known
limitations). Raise ``L`` if the
solver saturation bit sets, or when the channel estimate is noisy. Lower it
for a high-quality estimate, at the cost of a worse-conditioned system that
needs more sweeps. A sweep takes about 3,600 core cycles, and 12 sweeps fit
in the half slot that the solver has, so any ``S`` meets the schedule. The
solve on the first block always runs two sweeps.


Hand-off views
--------------

The repository's Makefile builds every view from a clean checkout. None has
been built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block merged with the kit's cells and SRAMs
   * - LEF
     - outline, pins, supply straps and obstructions up to TopMetal1
   * - Liberty, slow
     - ``func`` timing at 1.08 V, 125 C
   * - Liberty, fast
     - ``func`` timing at 1.32 V, from the kit's fast views (cells at -40 C,
       SRAMs at -55 C)
   * - netlist
     - routed Verilog with scan, for equivalence and gate simulation
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - one file for each mode, ``func`` and ``shift``

The figures that these views carry, such as insertion delay, area, power and
IR drop, are recorded with each run in ``runs/``.
