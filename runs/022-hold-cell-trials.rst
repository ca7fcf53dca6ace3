Hold cells at the clock tree stage and after global route
=========================================================

Release 1.0.1 routes 81,809 logic cells, of which 10,621 are hold and delay cells. ``make classify`` (commit
3f53d47) sorts them by what they serve. On the final database of run 018's build, 3,876 end at SI pins and
4,505 at D pins, and 8,603 of them were added at the clock tree stage. A trace of each hold cell back to the
pin that drives its path found 4,265 behind an input port, 3,980 behind a flop's output on a scan step, 1,170
behind a flop's output in front of logic and 586 in front of SRAM inputs. The trials below look for the causes
of the first two groups. Each starts from run 018's placed database, whose content digest a clean build of
aa06dfe reproduced, and runs ``flow/cts.tcl`` and ``flow/grt.tcl`` by hand at eight threads, outside make, in
a copy of the checkout. None was routed in detail.

Release 1.0.1's cells
---------------------

``make classify`` on run 018's build and ``make power-split`` on the sign-off of run 021's build, whose final
database has the same content, gave these figures. Delay cells are the HB cells that global route and the ECO put
where hold repair stops. A cell that ends at several kinds of pin is counted once, under mixed.

.. list-table::
   :header-rows: 1

   * - class
     - clock tree stage
     - global route
     - final
   * - synthesized logic, with 83 clock gates and 48 tie copies
     - 58,944
     - 58,944
     - 58,944
   * - clock gate copies
     - 1,583
     - 1,583
     - 1,583
   * - tree buffers, with the two register tree roots and, at the end, the ECO's SRAM clock buffer
     - 646
     - 646
     - 647
   * - dummy loads
     - 365
     - 365
     - 365
   * - port buffers, with 32 scan port buffers
     - 1,941
     - 1,941
     - 1,941
   * - slew, capacitance and setup buffers
     - 6,711
     - 7,630
     - 7,708
   * - hold buffers
     - 8,603
     - 9,966
     - 9,966
   * - delay cells
     - 0
     - 122
     - 655
   * - logic cells
     - 78,793
     - 81,197
     - 81,809

Of the final database's 10,621 hold and delay cells, 3,876 end at SI pins, 4,505 at D pins, 586 at SRAM inputs,
2 at output ports, 1,496 at other logic and 156 at pins of several kinds. The sign-off's power of 96.497 mW
splits into 62.751 mW for the macros at their stated power, 11.904 mW for the clock network (9.802 mW in tree
buffers, 1.762 mW in gate copies, 0.205 mW in dummy loads), 1.993 mW for hold and delay cells, 2.070 mW for port
buffers, 3.798 mW for slew and setup buffers and 13.981 mW for the synthesized logic.

Scan steps
----------

The chains are stitched by bands of the die at placement. After the clock tree, release 1.0.1 kept each chain's
flops and took them one clock net at a time, in the order of each net's first flop. A band is about 9.5 um
tall, so each chain met 111 to 319 clock nets and the chains together had 3,372 steps from one clock net to
another. Of the 12,037 steps within one net, 92 had a hold buffer at the clock tree stage. Of the steps between
nets whose clock paths part only at their common parent, 803 of 1,449 had one, and so did 313 of the 343 steps
whose paths part six levels up.

The hold margin of the clock tree stage is 15 ps and the uncertainty 8 ps. Between two leaf nets of one
parent, the 5% derate acts each way on the leaf buffer and the gate copy below the parent, about 55 ps at FF,
and a step that launches on the earlier clock loses the skew between the two nets as well. The chains are
therefore cut again from a walk down each clock's tree (``order_chains_by_tree`` in
``flow/scan.tcl``). At each tree net the flops that it clocks and each subtree below it form groups, and the
groups follow one another latest clock first, by each flop's clock arrival at the fast corner with the tree's
constraints and the placement estimates loaded. The ``core_clk`` walk is cut into fifteen chains of 1,023 or
1,024 flops and the ``fab_clk`` walk is chain 15, so the chains keep their ports, clocks and lengths. Trial a
took this order alone, and the scan shift simulation passed through all 16 chains of its database at the clock
tree stage::

    scan shift: 16 passed, 0 failed

A chain of trial a could end anywhere in the die. In functional mode ``scan_out`` carries the chain's last flop
against the 364 ps budget, and at global route trial a's slow setup WNS before repair was −226.4 ps, against
−200.6 ps in release 1.0.1, with ``scan_out[10]`` the worst scan output at the clock tree stage at +48.2 ps,
where release 1.0.1's worst was +291.3 ps. Trial b therefore ends each chain on its flop nearest the west edge,
which adds at most one step a chain. Its slow setup WNS before global route's repair was −140.6 ps.

Port budgets
------------

Each input port's hold is checked against the register nearest the clock's mean arrival, which the constraints
choose as they are read, and the sign-off removes no reconvergence pessimism between that register's clock path
and the capturing register's. At FF the derate alone then costs about 22 ps on a 225 ps tree. On trial a's clock
tree stage the paths from ``ft_in_data[5]`` and ``s_axis_tdata[100]`` had two and five hold buffers besides
their port buffers. Release 1.0.1's clock tree stage read the tree's
constraints before its placement estimates, so the reference register was chosen from a tree without wires.
Trials a and b read them after the estimates. With the same tree, the hold buffers in front of D pins at this
stage fell from 4,061 to 3,484.

Global route read its constraints before it routed. Trials a and b read them again on the parasitics of the
first global route. The effect varied with the register chosen. Trial a's global route added 1,219 hold and delay
cells in front of D pins and trial b's 306, against 186 in release 1.0.1. In a separate session on trial a's global
route database, routed again, every one of the 970 endpoints behind input ports showed 20 ps or more of hold
slack at FF, with the margin at 15 ps::

    grt fast bin 20 56
    grt fast bin 30 482
    grt fast bin 40 327

Port paths are over-repaired in release 1.0.1 too. On its routed database before the ECO, 675 of the 970
endpoints behind input ports had 30 ps or more of hold slack at FF, and on the final database 565 of the 869
input ports kept 30 ps or more at their worst endpoint. On the path from ``ft_in_data[5]``, whose capturing
flop is on the ungated register tree, that flop's clock came level with the reference register's at trial a's
clock tree stage, and 23 ps before it on release 1.0.1's routed database, where the reference was a gated
register. The cause of that difference was not traced.

Dummy loads
-----------

Trial d is trial b with ``-dont_use_dummy_load`` at the tree build. The clock tree stage then had no dummy loads
instead of 365, 53 more hold buffers, and 316 fewer logic cells. ``make check-clocks`` at the clock tree stage
read a ``core_clk`` skew of 91 ps at SS instead of 87 ps, 59 ps at FF instead of 57 ps, and port registers from
−41 to +31 ps about their mean instead of −42 to +27 ps. The dummy loads thus serve about 4 ps of skew at SS.
Release 1.0.1's skew at SS is 113 ps against the bound of 120 ps, so they stay.

Hold margin at the clock tree stage
-----------------------------------

Both hold repairs before routing used a margin of 15 ps. Three more trials ran at four threads beside the build
of run 023, each from the same placement with the chain ends of f897619. Trial e4 keeps the margin at the clock
tree stage, trial f4 sets it to 5 ps and trial g4 to zero. Global route keeps 15 ps in all three.

.. list-table::
   :header-rows: 1

   * - figure
     - e4, 15 ps
     - f4, 5 ps
     - g4, 0 ps
   * - logic cells at the clock tree stage
     - 75,777
     - 73,995
     - 73,465
   * - hold and delay cells added at the clock tree stage
     - 5,581
     - 3,799
     - 3,269
   * - hold and delay cells added by global route
     - 805
     - 1,711
     - 1,453
   * - hold and delay cells after global route
     - 6,386
     - 5,510
     - 4,722
   * - of them in front of D pins
     - 3,820
     - 3,359
     - 2,840
   * - logic cells after global route
     - 77,510
     - 76,619
     - 75,716
   * - slow setup WNS, fast hold WNS after global route's repair
     - +1.4 ps, +1.7 ps
     - +10.1 ps, −0.6 ps
     - +10.1 ps, +6.9 ps

Global route put back fewer buffers than the clock tree stage left out, and its repair ended with more hold
slack at FF, so the clock tree stage's margin is set to zero from 656a3db on. A clean clone of 788f43f, which holds
that margin, ran ``make grt`` from an empty build folder at eight threads. Its clock tree database had g4's content
digest, and after global route it had g4's 4,722 hold and delay cells, 75,716 logic cells and slacks, though its
database's digest differs. No commit with this margin has been routed in detail, so the ECO's delay cells and the
final figures with it are not known.

Gate copies
-----------

The clock tree stage clones each clock gate until every copy drives at most 16 flops within a box of 12 um.
Trial h4 is trial g4 with 24 flops a copy. It made 1,544 gates and copies instead of 1,666, since the span bounds
most copies, and its clock tree stage ended with 73,595 logic cells instead of 73,465, with setup and hold WNS
of +8.6 and −4.9 ps against +10.2 and −5.7 ps. The limit of 16 stays. The clock pin slew of the copies was not
compared.

Root net of the gate tree
-------------------------

Release 1.0.1's routed root net of the gate tree, ``clknet_0_core_clk``, has 165.8 um of wire for pins that span
121 um: 97.6 um on M4, 23.8 um on M5, 26.5 um on M3 and 17.9 um on M2, read from run 018's final database. Its
driver ``clkbuf_0_core_clk`` stands at (148.0, 72.8) um, in the channel between member banks 6 and 7, and its
west load ``clkbuf_1_0_0_core_clk`` at (82.0, 72.8) um, in the channel between the two table ways. Both are
14.6 um below the top edge of the macro row at 87.4 um. The global route's guides take the net east to x = 157 um
on M2, north on M3 to y = 96 um, above the row, west on M4 and back south on M5 to the west load, about 45 um
more than a straight route, which the macros block on the layers below M5. The leg from the driver to the top
of the row runs on M2 and M3, below the clock's layers of M4 to M7. Why global route put that leg there, rather
than on M5 in the channel, was not traced.

Results
-------

Hold and delay cells are counted by ``make classify``. Release 1.0.1's figures are from run 018's build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - trial a
     - trial b
     - trial d
   * - steps between clock nets on the chains
     - 3,372
     - 2,059
     - 2,074
     - −
   * - hold cells at the clock tree stage
     - 8,603
     - 5,562
     - 5,566
     - 5,619
   * - of them in front of SI pins
     - 2,979
     - 551
     - 555
     - 542
   * - of them in front of D pins
     - 4,061
     - 3,484
     - 3,484
     - 3,634
   * - logic cells at the clock tree stage
     - 78,793
     - 75,759
     - 75,762
     - 75,446
   * - setup WNS, hold WNS after the clock tree stage's repair
     - −4.8 ps, −1.8 ps
     - −4.6 ps, −0.2 ps
     - +10.2 ps, −0.2 ps
     - +10.2 ps, −2.7 ps
   * - hold and delay cells after global route
     - 10,088
     - 7,837
     - 6,590
     - −
   * - of them in front of SI pins
     - 3,623
     - 663
     - 683
     - −
   * - of them in front of D pins
     - 4,247
     - 4,703
     - 3,790
     - −
   * - logic cells after global route
     - 81,197
     - 79,004
     - 77,675
     - −
   * - slow setup WNS, fast hold WNS after global route's repair
     - +10.0 ps, +5.0 ps
     - +10.2 ps, +0.9 ps
     - +10.4 ps, −18.8 ps
     - −

Trial b's global route left ``u_replication.u_wqe_queue.u_ram.u_macro/addr_in[3]`` at −18.8 ps of hold at FF,
since its setup slack of 30.2 ps is under the 60 ps that a delay cell needs there. The ECO judges such pins
again on routed parasitics.

The build of aa06dfe (run 023) takes trial b's chain order and clock tree stage, whose database it reproduced
with an equal content digest, and global route as in release 1.0.1, which reads its constraints once before it
routes. Its global route added 26 hold and delay cells in front of D pins against trial b's 306, and ended with
6,336 hold and delay cells and 77,421 logic cells, against trial b's 6,590 and 77,675. It left the same SRAM
address pin at −18.8 ps. Reading the constraints again at global route is therefore not taken.

Not checked
-----------

No trial was routed in detail. The power of the trials was not measured. The difference between the estimated
and the routed clock arrival of the registers on input port paths, which leaves most of those paths with
twice the hold margin, was not traced, and the
dummy loads were judged as a whole, not one by one.
