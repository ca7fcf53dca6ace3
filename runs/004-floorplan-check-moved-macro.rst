Floorplan check on a database with a moved macro
================================================

``scripts/check_floorplan.tcl`` holds the placed database and the flow's settings to the floorplan and scan
targets. To see it fail, a copy of a placed database was made in a scratch folder outside the repository, in
which payload bank 1 (``u_payload_buffer.u_bank1.u_macro``) was moved 10 um north and turned from MY to R0
with two odb calls, ``$inst setLocation`` and ``$inst setOrient``, before ``write_db``. The check was run on
that copy as::

    CHECK_ODB=/tmp/place_moved_macro.odb FLOW_BUILD=build/orthez_mcd \
      openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

It exited with status 1 and these lines, among eleven that passed::

    FAIL  orientation    u_payload_buffer.u_bank1.u_macro R0
    FAIL  south_edge     every macro of the south row stands on the core's south edge
    FAIL  wqe_ram        x 253.26 to 269.98, y 123.12 to 144.72: north band, over the payload pair's east channel
    FAIL  macro_grid     off the site grid: u_payload_buffer.u_bank1.u_macro
    FAIL  halo           6664 cells or rows within 2.0 um of a macro, first _066933_
    check_floorplan: 5 checks failed on /tmp/place_moved_macro.odb

.. list-table::
   :header-rows: 1

   * - database
     - checks passed
     - checks failed
     - exit status
   * - placed, as the flow left it
     - 16
     - 0
     - 0
   * - payload bank 1 moved and turned
     - 11
     - 5
     - 1

The database was the flow's placeholder netlist, placed before the RTL was complete; the check reads
only the floorplan, pins and chains, so the netlist does not change what it judges. The macro order check
passed on the copy, because the moved macro still lay east of bank 0. The chain checks were not exercised
by this copy: a broken chain was not tried.
