Detailed route: first run, stopped after its opening iterations
==============================================================

Detailed routing (``flow/route.tcl``) started from the global route of run 008, run 2, which had no
overflow and met setup and hold on the router's parasitics (slow setup +4.0 ps, fast hold +1.2 ps). It ran at
six threads with the command of ``make route``::

    FLOW_BUILD=/var/cache/orthez_mcd/build_route FLOW_THREADS=6 sh flow/run.sh route openroad ... flow/route.tcl

Pin access took about six minutes, and the first iteration 21 minutes at 25.8 GB, with 86,805 instances::

    [INFO DRT-0199]   Number of violations = 22655.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1110      0    226      0    114      0     23      0     19      0      2
    Metal Spacing      103      0    533      0   1342      0    365      0    131      0    106      0      9
    Short                0      2   1917     73    677     17    283     28    118      2     38      1      3
    eolKeepOut           0      0   6705      0    849      0    616      0    114      0     18      0      6
    Total wire length = 759778 um.
    Total number of vias = 850874.

The markers lie mostly on M2 and M3, the layers of the cells' pins, as usual after a first iteration, and no
signal wire reached M8 or M9. The second iteration was
converging when the run was stopped, eight minutes and 30% into it::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 16746 violations.
        elapsed time = 00:08:12, memory = 28222.89 (MB).

The run was stopped by its process id before the router converged, because the time set for the work ran
out. ``grt.odb`` and the earlier databases stand, but ``route.odb``, ``final.odb``, the DEF,
GDS, SPEF and views of this netlist were not made, and no sign-off group was run on a routed layout. The
stages after routing were run once as a smoke test on the clock-tree database of run 006 in a scratch folder
outside the repository, with a SPEF from placement estimates in place of extraction. That run wrote
``final.def``, ``final.v``, a 14 MB ``final.gds`` (the four fakeram masters empty, as the kit has no GDS for
them), ``orthez_mcd_slow.lib`` with 1,968 pins, ``orthez_mcd.lef`` and the feedthrough pin order, and its
first attempt found two faults that are now fixed: KLayout refused an output named ``final.gds.tmp``, and
``write_spef`` on a database without wires wrote nothing without an error, which the final stage now
treats as a failure.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router markers after iteration 0
     - 22,655
   * - wire length, vias after iteration 0
     - 759,778 um, 850,874
   * - global route wire length
     - 900,478 um
   * - router markers 30% into iteration 1
     - 16,746
   * - memory
     - 26.6 GB at the end of iteration 0, 28.2 GB when stopped
   * - time to the end of iteration 0
     - 27 minutes, pin access included

The router's run time at this size decides how the flow is used: at six threads the opening iterations alone
took half an hour, so a full detailed route needs to start with an hour or more in hand, and a global route
that is judged first, as here.
