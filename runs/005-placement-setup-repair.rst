Placement: setup repair with SLVT, and the synthesis Vt list
===========================================================

The placement stage repaired slew and load only, so its slack showed the netlist as mapped and not what the
flow can reach. It now runs ``repair_timing -setup -setup_margin 20`` in functional mode after
``repair_design`` and before detailed placement. SLVT is loaded from the floorplan on and barred everywhere
except in that repair, and the stage prints its slack after the repair and the SLVT share of the logic cells.
The run was::

    make place FLOW_BUILD=/var/cache/orthez_mcd/build_route FLOW_THREADS=6

on the RTL of that hour (14,580 flops, 59,486 cells after synthesis), at the slow corner with ideal clocks.
Synthesis, floorplan, grid and placement took 11 minutes. The repair opened with::

    0* | ... | -314.980 |   -16742.0 |  -433235.7 |   4218 | u_payload_path.u_copy_egress.row_used\[1\]$_SDFF_PP0_/D

and closed every endpoint, almost all by threshold voltage::

    final | 1 | 1841 | 17 | 1 | 24 | +0.0% | 11.986 | -400.0 | 0.0 | 3 | u_table.engine_row\[3\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 1841 instances: 104 up, 0 up match, 0 down, 1737 VT

Legalization then lost 73 ps on two feedthrough outputs, ``ft_out_data[288]`` and ``[286]``, whose inverter
and port buffer were moved off the payload macros and out of the channel mouth, away from the route the
repair had timed::

    place: after setup repair, WNS 12.0 ps, TNS 0.0 ps
    place: setup WNS -61.2 ps, TNS -104.3 ps, hold WNS 0.3 ps, 70959 instances, utilization 55.7%
    place: 65166 logic cells, LVT 17355, RVT 46102, SLVT 1709, SLVT share 2.6% (limit 32%)

Every other endpoint keeps at least +14 ps. The clock tree stage repaired those two paths (run 006). The
place stage has since gained a second, incremental repair after legalization, whose figures on the next RTL
are in run 007; the clock tree and global route runs 006 and 008 started from this run's placement, with one
repair pass.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, ideal clocks
     - repair_design only
     - with setup repair
   * - setup WNS
     - −315.0 ps
     - −61.2 ps (+12.0 ps before legalization)
   * - setup TNS, failing endpoints
     - −433,236 ps, 4,218
     - −104.3 ps, 2
   * - hold WNS
     - not reported
     - +0.3 ps
   * - SLVT cells, share of logic cells
     - 0
     - 1,709, 2.6%
   * - utilization
     - not reported
     - 55.7%

The "repair_design only" column is the repair's first row in the same session, not a separate run.

Synthesis settings
------------------

The kit's notes on ASAP7 at this size name four settings that set the clock: no adder map, ``-noabc`` for
Yosys's own mapping, the ABC area script (which maps for delay), and SLVT in the Vt list. ``flow/synth.tcl``
already has the first three. For the fourth, the same RTL was synthesized with ``{LVT RVT SLVT}`` in a scratch
copy of the scripts outside the repository, and both netlists were timed at the slow corner before
placement, with no wire load:

.. list-table::
   :header-rows: 1

   * - Vt list in synthesis
     - cells
     - SLVT cells
     - area with macros
     - setup WNS, no wires
   * - LVT RVT
     - 59,486
     - 0
     - 19,869.6 um2
     - +70.9 ps
   * - LVT RVT SLVT
     - 59,556
     - 6,126 (10.3%)
     - 19,878.2 um2
     - +159.5 ps

ABC puts SLVT on 6,126 cells wherever its own delay model gains, blind to wires, while the repair after
placement reached the same endpoints with 1,709 swaps on the paths that fail. Synthesis therefore keeps LVT
and RVT, and SLVT stays a repair option. A placement of the SLVT netlist was not run, so its slack after
placement and its share after repair are not known.

``scripts/slvt_share.tcl`` (``make check-slvt``) passed on this placement and failed with the limit set to
0%, as it should::

    pass  slvt_share     1709 of 65166 logic cells in SLVT, 2.6%, limit 32%, on .../place.odb
    FAIL  slvt_share     1709 of 65166 logic cells in SLVT, 2.6%, limit 0%, on .../place.odb

and failed, exit status 1, on a database that does not exist. Every figure on a path to or from an SRAM rests
on its typical-only model and is an estimate.
