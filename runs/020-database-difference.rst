The databases of release 1.0.1's two builds
============================================

The two builds of ``release-1.0.1`` (runs 018 and 019) gave equal final GDS, netlist and SPEF, and equal
databases through the clock tree, but every database from global route on differs. Run 019 left the
difference untraced. This run reads the databases of both builds, which are still on this machine, and builds
nothing.

Where the files differ
----------------------

A byte comparison in 4 KB blocks finds the same pattern in every database from ``grt.odb`` on. The files are
equal up to byte 297,917 of ``grt.odb`` (297,969 of ``final.odb``), the first build's file is 16 bytes longer,
and past a point the two files are equal again with that offset:

.. list-table::
   :header-rows: 1

   * - database
     - first build, bytes
     - second build, bytes
     - first difference
     - equal again, 16 bytes apart, from
   * - ``grt.odb``
     - 92,562,249
     - 92,562,233
     - 297,917
     - 45,768,376
   * - ``route.odb``
     - 139,217,565
     - 139,217,549
     - 297,961
     - 45,930,490
   * - ``final.odb``
     - 248,262,409
     - 248,262,393
     - 297,969
     - 138,240,939

The first difference lies between the names ``HB1xp67_ASAP7_75t_L`` and ``HB2xp67_ASAP7_75t_L`` in the
library part of the file, and the bytes from ``HB2xp67_ASAP7_75t_L`` on are equal for the next 23 MB. Between
the two names the stored lists of access-point ids of the hold buffer's pins, one list for each of its pin
access classes, are grouped differently, 6 and 4 ids in one build against 4 and 6 in the other::

    first build:  007e 7000 007f 7000 0006 0000 0086 7000 0087 7000 0088 7000 ...
    second build: 007e 7000 007f 7000 0004 0000 0086 7000 0087 7000 0088 7000 ...

The files then differ in the block part. In ``grt.odb`` the differing bytes are 130 references from
instance pins to those access points (``0x7086`` against ``0x708a`` and the like), from 23.93 MB, then 65
pin access class numbers, 2 against 3, in instance records that name the hold repair's buffers
(``hold_mend_*``), from 42.33 MB, and then, from 43.47 MB to the point where the files line up again, a table
that holds the 16 bytes. In ``final.odb`` the class numbers are equal, the pin references differ from
24.33 MB (``0x7094`` against ``0x7096``), and the last table runs from 135.88 MB, with lists of small
increasing ids that differ by one in places (``0x01a0`` against ``0x019f``). Which table that last one is was
not identified, since the database format is not documented on this machine.

What the difference reaches
---------------------------

An OpenROAD Python session read each build's database and wrote every instance's name, master, pin access
class and each pin's preferred access points, as point and layer, and the two lists were compared line by
line. The session below was run as ``DB=... OUT=... openroad -python -exit -no_init -no_splash -threads 1``
on ``grt.odb`` and ``final.odb`` of each build::

    import os, odb
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["DB"])
    block = db.getChip().getBlock()
    with open(os.environ["OUT"], "w") as out:
        for inst in block.getInsts():
            fields = [inst.getName(), inst.getMaster().getName(), str(inst.getPinAccessIdx())]
            for iterm in inst.getITerms():
                points = iterm.getPrefAccessPoints()
                fields.append(iterm.getMTerm().getName() + ":" + ";".join(
                    f"{point.getPoint()}/{point.getLayer().getName()}" for point in points))
            out.write(" ".join(fields) + "\n")

.. list-table::
   :header-rows: 1

   * - database
     - instances
     - lines that differ
     - what differs
   * - ``grt.odb``
     - 87,256
     - 65
     - the pin access class only, 2 against 3, of 65 of the 122 ``HB1xp67_ASAP7_75t_L`` cells, every one a buffer
       of the global route stage's hold repair (``hold_mend_*``); their preferred access points are equal
   * - ``final.odb``
     - 579,698
     - 0
     - nothing

So the global route stage's pin access numbered two classes of the hold buffer in another order in each build,
and its instances point to the class of the same content under the other number. In ``final.odb`` every
instance has the same class and the same preferred access points in both builds, and only the stored lists
behind them differ. The detailed routes, the SPEFs and the GDS are equal (run 019), which fits. The order
of the classes most likely comes from the parallel pin access at eight threads, but no single-thread run was
made to show it.

What was not done
-----------------

The table from 135.88 MB was not identified. The session above is not part of the flow. Pin access at one thread was not tried, so the claim that thread order numbers the classes
is not shown. Nothing in the flow changed.
