Orthez-MCD floorplan
====================

The floorplan of ``orthez_mcd`` is built by ``flow/floorplan.tcl`` from the synthesized netlist, and its power
grid by ``flow/pdn.tcl``. The outline was frozen at RTL freeze and is written in the floorplan script as fixed
figures. Both scripts find the macros by master name, and the floorplan script orders them by the last number
in the instance name, so they follow the RTL's wrappers without a list of instance names. This document gives
the outline and its derivation, the macro positions, the pins and the power grid, and lists where they depart
from the architecture plan (Orthez-MCD specification, section Floorplan).

Outline
-------

The core measures 285.12 x 142.56 um. The die adds a margin of 2.16 um on every edge for the pins and measures
289.44 x 146.88 um. The floorplan script reports the cell and macro area of the netlist that it reads and the
utilization that the frozen core gives them, and the floorplan check holds that utilization within 2 points of
the 53% target.

The frozen figures were derived from the cell and macro area of the frozen RTL. The cell area counts every flop
as its scan twin (SDFHx1 is 0.073 um2 larger than DFFHQNx1), because the flops are swapped before the first
placement. The core is a 2:1 rectangle with its long edges north and south, sized for a starting utilization
of 53% of cells and macros. With the core area :math:`A = (A_{cells} + A_{macros}) / 0.53`, the height is
:math:`\sqrt{A/2}`, rounded to the nearest multiple of 2.16 um, and the width is exactly twice the height. The
step of 2.16 um is the least common multiple of the 0.27 um row and the 0.048 um M4 track pitch, so a macro
that stands on either core edge has its M4 pins on track. The rounding moves the utilization by at most 0.8
points.

The width must also hold the south row. The architecture plan needs 231 um from the cuckoo pair to the core's
east edge, and the ingress logic needs 30 um west of the pair, so the core must be at least 261 um wide. The
frozen width leaves 24.12 um over that minimum.

The areas in the table below are those of the floorplan report, ``reports/floorplan.txt`` in the build folder,
for the synthesis of the frozen RTL by the flow at commit d8a6c8d.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - quantity
     - value
   * - cells, flops as scan flops (15,425 flops)
     - 9,950.0 um2
   * - macros (13)
     - 11,756.6 um2
   * - core area for 53% utilization
     - 40,956 um2
   * - height :math:`\sqrt{A/2}`
     - 143.10 um
   * - core height, 66 steps of 2.16 um
     - 142.56 um
   * - core width, twice the height
     - 285.12 um
   * - die
     - 289.44 x 146.88 um
   * - utilization at the floorplan
     - 53.4%

The architecture plan assumed 8,400 um2 of cells and a core of 276 x 138 um. The frozen RTL has 15,425 flops
against the 13,000 planned, so the core is 9.12 um wider and 4.56 um taller than planned.

Macros
------

Twelve macros stand in one row on the core's south edge, so that no short row is left under them, in the
order of the data flow from west to east. Their x positions are those of the architecture plan for a 276 um
core, moved east by the extra width of 9.12 um, so that the extra width goes to the ingress logic on the west.
East of the payload pair the south row keeps its 32.75 um, the east channel and the 11 um column of egress
registers. Every macro has a halo of 2 um in which rows are cut, and row pieces shorter than 5 um are removed,
so the slivers between groups hold no cells.

.. list-table:: Macro groups (x from the core's west edge in the plan's 276 um core)
   :header-rows: 1

   * - group
     - x (um)
     - arrangement
     - channel
   * - cuckoo pair
     - 45.0 to 90.4
     - way 0 mirrored (pins east), way 1 pins west
     - compare channel 12.0 um, 8.0 um of rows
   * - member list
     - 95.0 to 155.0
     - two rows of four banks; columns 0 and 2 mirrored
     - two channels of (60 − 4 x 8.93) / 2 = 12.14 um, 8.1 um of rows each
   * - payload pair
     - 176.75 to 243.25
     - back to back, bank 0 pins west, bank 1 mirrored (pins east)
     - (110 − 2 x 33.25) / 2 = 21.75 um on each side, 17.7 um of rows
   * - WQE RAM
     - 243.25 to 263.97
     - north band, on the core's north edge, mirrored (pins east)
     - over the payload pair's east channel

The member list departs from the plan in one point. Its upper row of banks stands at 43.2 um and not at 42 um,
because 42 um is not on the 2.16 um grid. The member block is therefore 85.2 um tall, 1.2 um taller than the
other macros, and the 1.2 um gap between its two rows lies inside the halos. The WQE RAM with its halos needs
16.72 + 2 x 2 = 20.72 um, which the 21.75 um channel holds.

The mouth of each of the five channels, from 6 um below the top of the south row to 2 um above it, is a soft
placement blockage: global placement keeps logic out of it, so that the wires that turn north there find
tracks, and repair buffers may still be placed in it.

Pins
----

The west and east edges take their pins on M4 in bus order from south to north, over the core's height less
3 um at each corner. The feedthrough pins stand over the payload pair, bit i at the same x on the north and
south edges, even bits on M5 and odd bits on M7. An M5 pin never stands within 0.096 um of an M5 supply strap,
so that its wire runs straight over the macros to the south edge. ``flow/floorplan.tcl`` writes the order of
the feedthrough bits, with the layer and x of each, to ``feedthrough_pins.txt`` in the build folder, as a
hand-off view.

.. list-table:: Pins against tracks
   :header-rows: 1

   * - edge
     - ports
     - pins
     - length
     - tracks
     - tracks per pin
   * - west
     - ``s_axis_*``, ``scan_*``, ``core_clk``, ``core_rst_n``
     - 327
     - 136.6 um
     - 2,845 on M4
     - 8.7
   * - east
     - ``m_axis_*``, ``wqe_req_*``, ``fab_clk``, ``fab_rst_n``
     - 487
     - 136.6 um
     - 2,845 on M4
     - 5.8
   * - north
     - ``ft_in_*``
     - 576
     - 66.5 um
     - 1,385 on M5, 1,039 on M7
     - 4.8 on M5, 3.6 on M7
   * - south
     - ``ft_out_*``
     - 576
     - 66.5 um
     - 1,385 on M5, 1,039 on M7
     - 4.8 on M5, 3.6 on M7

The M5 straps take 0.5 um of every 5.4 um over the payload pair, which leaves 91% of the M5 positions to the
288 M5 feedthrough pins. Over the payload pair the north band begins 88 um above the die's south edge, so the
wire from a second-stage feedthrough flop there to its ``ft_out_`` pin is 88 to 145 um long. It must fit the
output path of 909 − 455 − 27.3 = 426.7 ps.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps over the whole core and across the payload pair, joined to its M4 supply pins
     - 0.12 um, 0.072 um apart
     - 5.4 um
   * - M5
     - straps of their own over the other macros, joined to their M4 supply pins
     - 0.12 um, 0.072 um apart
     - 2.7 um
   * - M8
     - horizontal mesh
     - 0.4 um, 0.4 um apart
     - 2.7 um
   * - M9
     - vertical mesh, the block's supply pins
     - 1.6 um, 1.6 um apart
     - 21.6 um

The narrower macros would draw their whole current through one or two core straps each, so they get M5 straps
of their own. The payload pair keeps the core straps, since the feedthrough runs over it on M5. M8 carries no
signals, so its straps stand every 2.7 um to shorten the resistive M5 runs between via stacks. They are kept
0.4 um wide, because each stack's M6 landing is as tall as the M8 strap and blocks M6 tracks.

The vias from M5 to M8 and from M8 to M9 are laid at a cut pitch of 0.114 um, since pdngen's default arrays
above M6 break the cut spacing rules. Signals use M1 to M7 only. The static IR drop of this grid is analyzed at
sign-off, and the record of run 014 gives 0.88%.
