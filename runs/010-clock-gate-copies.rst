Clock tree: cloned gates, chains by clock net
=============================================

Run 006 left core_clk with 357 to 560 ps of insertion delay and 203 ps of skew at the slow corner, and hold
repair stalled at −78 ps after 12,404 buffers. The cause was the 83 clock gates of the RTL, of which 31 drive
256 to 412 flops each: the tree builder balanced each gate's clock pin against the free registers and then
built a second tree of up to three levels below it. This record covers the runs that replaced that tree. All
of them started from the placement of run 007 (commit 4cf542d), at four threads for the tree experiments and
eight for the stage runs, in scratch folders outside the repository. Arrivals are at the slow corner with
placement estimates and the clock wires as M5, before any repair.

Experiments on the tree alone
-----------------------------

Each gate was cloned so that every copy drives a small group of nearby flops, found by halving the group along
the longer side of its bounding box. With the tree builder's defaults, it still built a tree below every copy
(a). Building trees from the clock ports alone (``-clk_nets``) made the copies sinks that drive their flops
directly (b). The builder puts the copies on its macro tree, which it clusters by four within 50 um by default;
clusters of ten within 40 um came out more even (c). Copies of 16 flops on ``ICGx4`` cut the gate's own delay
from about 74 to 48 ps (e). Tighter clusters of six within 20 um split the gates into two groups 60 ps apart
(g). Repeaters every 60 um on long branches gave a little more (h), and the flow keeps h. The stage run
below used e, before h was tried.

.. list-table::
   :header-rows: 1

   * - variant
     - copies
     - gate clock pins
     - gated flops (p10, median, p90, max)
     - free flops
   * - a, stock, 24 flops, ``ICGx2``
     - 491
     - 360 to 436 ps
     - 438 to 517 ps over all flops
     - (with the gated)
   * - b, ``-clk_nets``, 24, ``ICGx2``
     - 491
     - 322 to 406 ps
     - 395, 410, 457, 488 ps
     - 378 to 430 ps
   * - c, as b, clusters 10 / 40 um
     - 491
     - 263 to 363 ps
     - 377, 402, 428, 455 ps
     - 378 to 430 ps
   * - e, as c, 16, ``ICGx4``
     - 714
     - 315 to 392 ps
     - 368, 378, 431, 445 ps
     - 352 to 404 ps
   * - g, as e, clusters 6 / 20 um
     - 714
     - 296 to 412 ps
     - 377, 385, 446, 464 ps
     - 351 to 403 ps
   * - h, as e, repeaters every 60 um
     - 714
     - 303 to 386 ps
     - 359, 371, 424, 440 ps
     - 340 to 402 ps

The latest copies in every variant sit at the east edge, where the egress slice's output registers drive
``m_axis``. The path to one of them shows where the time goes, a leaf buffer whose net runs 70 um along that
edge::

     275.3 ^ clkbuf_3_5_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     406.4 ^ clkbuf_leaf_61_core_clk/Y (BUFx12_ASAP7_75t_L)        131.1 ps
     450.8 ^ u_payload_path.u_egress_slice.u_output_gate.u_cell_clone3/GCLK (ICGx4_ASAP7_75t_L)

Moving every copy that arrived more than 20 ps after the median up one stage, to the input of the buffer that
drove it, was tried once and dropped: 108 copies landed on one upper net, and setup before repair fell to
−558 ps and hold to −450 ps. A narrower move for the copies of port registers alone collected 80 copies onto
the same net, since the output registers share leaves with the skid and copy registers, and was not run.

Scan chains
-----------

With the tree of variant e, hold repair at both corners found 3,397 failing endpoints. At the fast corner
before repair, 1,391 of them were scan inputs, because the chains, stitched by location, stepped from one
clock net to another about 750 times each. The clock tree stage now walks each chain from its ``scan_in``
after the tree, keeps its flops, and takes them one clock net at a time (``reports/cts_scan_order.txt``)::

    # chain flops clock_nets steps_between_nets_before after
     0  1023   81   781    81
     7  1024  210   783   210
    15    76    7    24     7

The clock tree stage then ran in full (``make cts``'s command, scratch folder, eight threads)::

    cts: 83 717 gates and copies
    cts: before repair, setup WNS -560.1 ps, TNS -101691.3 ps, hold WNS -69.8 ps
    [INFO RSZ-0032] Inserted 8347 hold buffers.
    cts: after repair, setup WNS -1.0 ps, TNS -1.0 ps, hold WNS 10.6 ps, both corners

The setup miss before repair was at the copies' enable pins, whose nets now reach up to 26 copies unbuffered.
The stage now repairs slew and load after cloning, before the tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - this run
   * - core_clk insertion, skew at the slow corner (``make check-clocks``)
     - 357 to 560 ps, 203 ps
     - 367 to 466 ps, 100 ps
   * - registers on port paths about their mean
     - −
     - −25 to +52 ps (1,866 registers)
   * - hold repair
     - stalled at −78 ps after 12,404 buffers
     - +10.6 ps with 8,347 buffers
   * - setup after the stage
     - +7.0 ps (before hold repair broke it)
     - −1.0 ps
   * - logic cells after the stage
     - 80,769
     - 75,601

Global route on this tree
-------------------------

Global route of the same scratch build left no overflow (26.8% of the tracks in use), but before repair it
read worse than the placement estimate, as in run 008::

    grt: before repair, slow setup WNS -144.6 ps TNS -9282.9 ps hold WNS -45.0 ps, fast setup WNS 183.9 ps TNS 0.0 ps hold WNS -119.1 ps

Hold repair then stalled at −16.5 ps on ``m_axis_tdata[40]$_DFF_P_/D`` for more than 700 moves with no change
in TNS (−51.3 ps), and the run was stopped. That endpoint has 295 ps of setup slack, so a delay cell in front
of the pin mends it. Hold repair after global route now stops after 3,000 moves, and every endpoint still
within the margin gets an ``HB1xp67`` in front of its pin where setup keeps 60 ps
(``reports/grt_hold_mend.txt``).

At the typical corner, 161 register clock pins of this tree had more than the 60 ps of slew that the sign-off
allows on ASAP7, 90 ps at worst, on copies whose 16 flops lay far apart. Groups are now also halved until they
fit a 12 um box.

Left open: the registers on port paths spread to +52 ps about their mean at the slow corner, beyond the 5% of
the period or 30 ps that the sign-off's port check allows on ASAP7, from the late east edge. Every figure on a
path to or from an SRAM rests on its typical-only model and is an estimate.
