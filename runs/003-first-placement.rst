First placement of the RTL
==========================

The RTL as listed in ``design.json`` was taken through synthesis, floorplan, power grid and placement with
``make place``, eight threads, at the slow corner (SS, 0.63 V, 100 C) in functional mode, with ideal clocks,
5% derates on cells and nets, 10% on the SRAMs and 27.3 ps of setup uncertainty. Every figure on a path
to or from an SRAM rests on its typical-only model and is an estimate. The RTL changed between runs while
it was being written; the figures are those of the last run, whose netlist had 16,986 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (macros and clock gates included)
     - 66,719
   * - flops, of them reset synchronizer flops
     - 16,986, 4
   * - clock gates (ICGx1 from the wrappers)
     - 90
   * - area after synthesis, macros included
     - 20,974 um2
   * - cells by threshold voltage (LVT, RVT, SLVT)
     - 22,854, 43,840, 0
   * - core, utilization at the floorplan
     - 289.44 x 144.72 um, 53.6%
   * - instances after placement, utilization
     - 78,284, 55.4%
   * - scan chains
     - 15 of 1,128 or 1,129 core_clk flops, 1 of 76 fab_clk flops
   * - setup WNS, TNS (core_clk), at the end of the stage
     - −280.3 ps, −213,879 ps
   * - the same, in a fresh session on the saved database
     - −297.2 ps, −173,374 ps over 2,762 endpoints
   * - setup WNS (fab_clk)
     - +95.3 ps, at ``scan_out[15]``
   * - crossings (set_max_delay 909 ps)
     - +600.6 ps, at ``wqe_req_data[38]``
   * - hold WNS, ideal clocks
     - +0.1 ps
   * - slew, capacitance and fanout violations
     - 2 slew

The worst paths run from copy egress into the egress registers::

    Startpoint: u_payload_path.u_copy_egress.head$_SDFF_PP0_
    Endpoint: m_axis_tdata[82]$_DFF_P_
                                -297.2   slack (VIOLATED)

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - unit
     - worst slack
     - endpoints
   * - ``m_axis_tdata`` registers
     - −297.2 ps
     - 255
   * - ``u_payload_path.u_egress_slice``
     - −271.6 ps
     - 268
   * - ``u_payload_path.u_copy_egress``
     - −230.9 ps
     - 62
   * - ``u_payload_path.read_row``
     - −210.9 ps
     - 9
   * - ``m_axis_tuser`` registers
     - −144.3 ps
     - 74
   * - counters and command queue (``counter_values``, ``u_table.u_commands``)
     - −138.3 ps
     - 110

The egress registers take their data through high-fanout selects that the repair buffers in four or five
levels, so they need another pipeline stage or a narrower select in the RTL; sizing and threshold voltage
alone will not close about 300 ps. The port paths: ``m_axis_tready`` reaches the egress slice's clock gate
with +116.5 ps, ``ft_in_data`` meets its budget by +238.4 ps, but ``ft_out_data[284]`` misses its 426.7 ps
by 43.2 ps over the 90 um from the second stage to the south edge. Placement does no timing repair yet, so
that port path is left to the repair step that follows the clock tree.

The two WNS figures differ by 17 ps between the stage's own report and a fresh session on its database;
the cause was not found. Earlier runs on the same day, before the RTL's next edits, gave −745.7 ps and
−441.4 ps with the same flow, so the figures move with the RTL. Clock tree, routing, hold at the fast corner
and static IR drop have not been run. ``make place-image`` writes the picture of the placed layout to
``place.png`` in the build folder.
