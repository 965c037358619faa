R21 Pin places of release 1.0
=============================

Release 1.1 (run R20) moved every one of the 85 signal pins. ``flow/pins.tcl``
held each port group only to its side and span, and the placer chose new
places inside them for the smaller layout: ``smp_data`` moved from just
below the north SRAM row (y 1,335 to 1,373 um) to just above the south row
(y 142 to 191 um), and the east and south groups split and moved too. The
modem floorplan follows release 1.0's pins, so the places are now fixed.

``scripts/pin_places.py`` reads release 1.0's routed DEF (run R17, commit
``e5195b8``, byte for byte the DEF of run R14) and writes
``flow/pin_places.tcl``, one ``place_pin`` a signal pin with its layer, size
and centre. ``flow/pins.tcl`` keeps the side spans and sources that file. The
script stops on a DEF without units or signal pins, which was seen on a
one-line DEF.

The layout of commit ``c67899c`` was rebuilt from release 1.1's netlist with ``make final
THREADS=8``, and sign-off ran ``--only
parasitics,corners,slack,clocks,electrical,sdc,placement,routing`` on it.
Every pin of the placed DEF now has release 1.0's place (87 of 87 with the
supply pins), and the floorplan check passes with the starting utilization
listed as before. The other sign-off checks, the power and IR figures and a
release run were not run on this layout.

.. image:: r21_routed.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 (release 1.1)
     - R21
   * - placed worst setup, ideal clocks
     - +0.334 ns
     - -0.071 ns (chip buffer to ``u_broadcast.bc_sample``)
   * - setup after the tree, slow and fast
     - +0.423 and +2.295 ns
     - +0.496 and +2.329 ns
   * - hold after the tree, slow and fast
     - +0.223 and +0.069 ns
     - +0.215 and +0.100 ns
   * - global-route overflow after repair
     - 8 gcell edges
     - 4 gcell edges
   * - routed, the flow's own parasitics (ECO stage)
     - +0.536 ns setup, +0.088 ns hold
     - +0.470 ns setup, +0.092 ns hold, nothing to fix
   * - setup at sign-off, slow corner
     - +0.404 ns
     - +0.422 ns
   * - hold at sign-off, slow and fast
     - +0.244 and +0.068 ns
     - +0.254 and +0.072 ns
   * - port skew
     - 0.068 ns
     - 0.084 ns
   * - placed cells and utilization (sign-off)
     - 85,648 and 65.5%
     - 85,743 and 65.4%

The one placed path below zero ran from the chip buffer's read register to
the broadcast's sample register across the die, and the repair after the
tree mended it. This layout is not released: release 1.1 stays the layout of
run R20, with the moved pins, until a release run is made on this commit.
