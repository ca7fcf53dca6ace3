Placement: scan enable tree, tie fan-out and chain ends
=======================================================

Three faults of the placement stage were found on its own reports and fixed in ``flow/place.tcl`` and
``flow/scan.tcl``. The first showed on the flow's placeholder netlist (the block's ports, macros,
feedthrough and synchronizers with 8,900 flops of filler logic, kept outside the repository), the other two on
the RTL.

The scan enable was left unbuffered. The flow read the ``func`` constraints, in which
``set_case_analysis 0 [get_ports scan_en]`` holds it, and both ``buffer_ports`` and ``repair_design`` pass
over a net with a constant on it. ``reports/place_electrical.rpt`` showed every SE pin far over the limit::

    u_wqe_queue.fifo[506]$_DFF_P_/SE      320.00 115733.48 -115413.48 (VIOLATED)

The stage now removes the case analysis while it buffers the ports, places and repairs, so that the enable
gets a buffer tree and the shift paths are repaired too, and sets it again before its timing report. The
constraints give ``scan_en`` an input delay against each clock, so that it is timed wherever it is free.

The constants were driven by one tie cell each way (Yosys's ``hilomap -singleton``). One TIELO cell drove 43
loads, among them the first stage of each reset synchronizer::

    u_fab_reset.first$_DFF_PN1_/D         320.00 3027.11 -2707.11 (VIOLATED)

``repair_tie_fanout`` now gives each constant pin its own tie cell before global placement, and
``repair_design`` runs with a margin of 10% on slew and capacitance, since 13 nets were left up to 19 ps over
the 320 ps slew limit after detailed placement.

A chain must not end on a synchronizer's first stage. The flow found first stages only where D came from a
flop of the other clock through buffers and inverters, which found 4 of them in the RTL. The WQE FIFO's
synchronizers clear synchronously, so gates stand in front of D, and chain 15 was stitched to end on
``u_replication.u_wqe_fifo.g_write_sync[1].u_sync.first``. The floorplan check used the same search and
passed it. Both now trace the register cone through any logic, from the flops of the smaller clock domain
forward and backward, and find 58 registers that capture a crossing: the 12 first stages and the 46 bits of
the WQE port register that take the FIFO's words. None of them ends a chain.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst slew on an SE pin
     - 115,733 ps (placeholder netlist)
     - under 320 ps (RTL, run 003)
   * - loads on one tie cell
     - 43
     - 1
   * - registers that capture a crossing, found by the flow
     - 4
     - 58
   * - chain 15 ends on a first stage
     - yes
     - no (checked by ``scripts/check_floorplan.tcl``)

The search for crossing captures is shared by the flow and the floorplan check, so the check does not judge
it independently. Sign-off's ``crossings`` check, which needs the routed layout, has not been run.
