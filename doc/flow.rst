Orthez-MCD physical flow
========================

The flow takes ``orthez_mcd`` from the RTL to a routed layout, its GDS and its views, in OpenROAD, Yosys and
KLayout on the ASAP7 kit. It is driven by ``flow/flow.mk``, which the top ``Makefile`` includes, and each stage
reads the database of the stage before from the build folder ``FLOW_BUILD`` (``build/orthez_mcd`` by default)
and writes its own. A stage runs again only when the content of its inputs, its scripts, the settings or the
thread count changes. The floorplan and the power grid are described in the floorplan document (Orthez-MCD
floorplan).

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
     - what it does
   * - ``synth``
     - ``flow/synth.tcl``
     - ``synth.v``
     - maps the RTL to LVT and RVT cells at the slow corner
   * - ``floorplan``, ``pdn``
     - ``flow/floorplan.tcl``, ``flow/pdn.tcl``
     - ``floorplan.odb``, ``pdn.odb``
     - outline, macros, pins and power grid
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan.tcl``
     - ``place.odb``
     - taps, scan swap, global placement, chains, repair of slew, load and setup, legalization
   * - ``cts``
     - ``flow/cts.tcl``
     - ``cts.odb``
     - clock trees, SRAM clock pins on the register tree, setup and hold repair at both corners
   * - ``grt``
     - ``flow/grt.tcl``, ``flow/repair.tcl``
     - ``grt.odb``
     - global route, then slew, setup and hold repair on its parasitics at both corners, antenna check
   * - ``route``
     - ``flow/route.tcl``
     - ``route.odb``
     - detailed route, only from a global route without overflow
   * - ``extract_route``
     - ``flow/extract.tcl``
     - ``route.spef``
     - extraction of the routed database
   * - ``eco``
     - ``flow/eco.sh``, ``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/port_balance.tcl``,
       ``flow/repair.tcl``
     - ``eco.odb``
     - rounds of repair on extracted parasitics, each routing only the nets it changed, then fill
   * - ``final``
     - ``flow/final.tcl``, ``flow/gds.sh``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``
     - final database, netlist without physical cells, extraction and the stream
   * - ``views``
     - ``flow/views.tcl``
     - ``views/``: the LEF abstract, Liberty at SS, TT and FF, the SDC of each mode, the feedthrough pin order,
       the scan chain order, and links to the GDS, netlist and SPEF
     - the hand-off views of the final layout, one OpenROAD session a view

The clock tree and the final stage are reported at the slow and the fast corner by ``flow/report.tcl``, one
corner in each OpenROAD session, into ``reports/STAGE_CORNER_*.rpt`` and a one-line
``reports/STAGE_CORNER_summary.txt`` with setup and hold slack, hold slack with ``scan_en`` free, and the
insertion delay and skew of each clock. ``make final-image`` draws the final database, or the stage that
``IMAGE_STAGE`` names, into ``STAGE.png``: macro outlines and names, placed cells, the two feedthrough register
stages and the pins, without routing, in a palette PNG under 300 KB that ImageMagick reduces. ``make
routing-image`` draws the same with the routing into ``STAGE_routing.png``.

Runs repeat exactly only at one thread count. ``FLOW_THREADS`` is 8 unless make's command line sets another,
and the count is part of each stage's content stamp from placement on.

Threshold voltages
------------------

Synthesis maps to LVT and RVT, with LVT first, so that flops, ties and clock buffers are LVT. SLVT is loaded from
the floorplan on, but it is barred everywhere except in setup repair (``repair_timing -setup`` at placement, after
the clock tree and after global route), which takes it only on failing paths. Hold repair never takes SLVT. The
specification allows at most 32% of the logic cells in SLVT. Taps, fill and macros are not counted.
``make check-slvt`` holds the latest stage's database, or ``CHECK_ODB``, to that limit and exits 1 above it;
``SLVT_LIMIT`` replaces the limit to show the check failing.

Synthesis with SLVT in the Vt list was tried and left out (run 005). Synthesis already follows the kit's
notes on slow logic at this size: no adder map, ABC run once after Yosys's own mapping with the area script,
which maps for delay, and LVT first.

Resets
------

Every synchronous reset reaches its flop through a kit ``AND2x2`` (reset to 0) or ``OR2x2`` (reset to 1) cell
just before the D pin, which ``flow/reset_map.v`` places ahead of ABC, so that ABC keeps the cell as it is.
Where the register has an enable, its multiplexer comes before that cell. Synthesis had folded the reset of the
WQE queue's head pointers into their increment logic, in a form that a four-state simulation cannot resolve
while the flop is unknown, and ``wqe_req_valid`` stayed unknown after reset in ``make reset-check``. The
reset cells add 1,731 gates and 0.6% of the synthesized area, and the reset check then passes on the
synthesized netlist. Synthesis stops if any reset flop is left without its cell.

Clock tree
----------

The RTL gives one clock gate to each enable, and the largest gates drive 300 to 412 flops. The tree builder
treats a gate's clock pin as one sink and builds a second tree below it, so those flops arrived up to 200 ps
after the free registers at the slow corner (run 006). The clock tree stage therefore first clones every gate
(``flow/clock_gates.tcl``). Each gate's flops are halved along the longer side of their bounding box until no
group holds more than 16, and each group gets a copy of the gate, an ``ICGx4_ASAP7_75t_L`` at the group's
centre, with the same enable and scan enable. ``reports/cts_gate_copies.txt`` lists each gate, its flops and its
copies. The trees are then built from the clock ports alone, so that the copies are sinks that drive their
flops directly. The builder clusters the copies ten at a time within 40 um, and repeaters every 60 um shorten
the long branches.

The tree is built with ``BUFx12_ASAP7_75t_L`` at every level, and its wires are estimated as M5, where the
tree is routed, instead of the platform's figure for thin layers. The SRAMs' clock pins are taken off their
clock net before the tree is built, because the tree builder would put them on a macro tree of their own,
clocked well before the registers. After the build each SRAM joins the leaf net of the register tree whose
driver stands nearest to its clock pin, among the leaves that hang from the same clock port through buffers
alone. ``reports/cts_sram_clocks.txt`` lists each macro, its leaf and the distance.

The builder legalizes a branch buffer that falls on a macro to the macro's edge toward the root, and it
clusters leaves across a macro. In run 011 both put the wires to the east edge over the payload macros, where
M1 to M4 are blocked and M6 is crowded, and global route took one such net 280 um round them for a span of
95 um. Before the SRAMs join the tree, every tree buffer whose wire to a load would run more than 20 um over
macros (``macro_crossing_span``) gives those loads to a copy of itself at their centre, or moves there when
all its loads are beyond. The copy or the moved buffer is driven by the buffer of the parent's level in the
same tree that reaches it with the least wire over macros, so every path keeps its number of buffers.
``reports/cts_buffers_beyond_macros.txt`` lists each move. On the placement of run 011, with global-route
parasitics, this took the slow corner's skew from 253 ps to 107 ps (run 012).

Once the tree stands, the constraints are read again with ``::clock_tree_built`` set and the placement
estimates loaded, and the chains are cut again from a walk down each clock's tree. At each tree net the
flops that it clocks form one group, each subtree below it forms another, and the groups follow one another
latest clock first at the fast corner. The ``core_clk`` walk is then cut into fifteen chains of 1,023 or
1,024 flops and the ``fab_clk`` walk forms chain 15, so every chain keeps its ports, its clock and its
length. Most steps stay on one clock net, where neighbours see no skew. A step between nets mostly joins
two nets of one parent and launches on a clock at least as late as the one it captures on, so the 5%
derate below their common point and the 8 ps hold uncertainty are met by the flop's clock-to-output
instead of by hold buffers. Within a group the flops follow one another nearest first. In functional mode the scan ports
keep the ingress budget and each flop's SI is timed, so each chain starts on its flop nearest its ``scan_in``
pin and ends on the flop nearest its ``scan_out`` pin, never on a synchronizer's first stage. The scan pins
stand together near the south end of the west edge, so a chain whose clock nets all lie in the east half of
the block reaches them over about 250 um of wire at each end, which repair buffers. ``reports/scan_chains.txt`` lists each chain's ends and
``reports/cts_scan_order.txt`` its clock nets and steps between nets. Each chain starts behind its
``scan_in`` port's buffer, and a ``BUFx2`` is placed beside the pin where the port has none, since the
chain's first flop can stand anywhere.

With the tree's constraints the clocks are propagated and the port budgets count from the mean clock
arrival. Setup is repaired in the functional mode and hold at both corners, with ``scan_en`` free so that
the shift paths are repaired too. Hold is repaired to zero here and with a margin of 15 ps after global route,
since the placement estimates misjudge the routed registers' clock arrivals by tens of ps. With the margin at
this stage too, global route's database held 6,386 hold and delay cells, and without it 4,722, with the fast
hold WNS at +1.7 and +6.9 ps after global route's repair (run 022). Hold repair uses plain buffers, at the tree stage and after global route, since the HB delay cells
are slow at the slow corner and broke setup on paths that also feed an earlier-clocked register (run 006).
The slow and the fast corner are loaded together only in the repairing sessions.

Each port budget's reference pin is the register nearest the clock's mean arrival at the moment the
constraints are read, and it stays fixed after that. The ECO, the reports, the views and
``make check-clocks`` therefore read the routed parasitics before the constraints, as sign-off does. With the
constraints read first, the ECO took a register 32 ps from the routed mean at FF as its reference, read a
scan input's hold at +29.3 ps, and left it to miss by 1.3 ps in sign-off (run 017). The clock tree stage
reads them after its placement estimates. Global route reads them once, before it routes. Read again on its first routes'
parasitics, they made global route add 1,219 and 306 hold and delay cells in front of D pins in two trials,
against 186 in release 1.0.1's build, and in the first trial every endpoint behind an input port then showed
20 ps or more of hold slack at FF against the margin of 15 ps (run 022). Placement reads them
before its estimates, with ideal clocks, where the reference pin has no clock arrival to be chosen by.

``make check-clocks`` reports, at each corner, each clock's insertion delay and skew over its registers, its
SRAMs' arrival, and the spread of the registers on port paths about their mean, into
``reports/clocks_STAGE_CORNER.txt``. It fails when a clock reaches no register, when clocks are ideal, or
when a corner exceeds the clock plan's bounds, which are set for the slow corner. ``CLOCK_SKEW_LIMIT``
replaces the skew bounds, to see the check fail.

.. list-table:: Clock plan, slow corner
   :header-rows: 1

   * - clock
     - insertion delay
     - skew over its registers
   * - core_clk
     - at most 550 ps
     - at most 120 ps
   * - fab_clk
     - at most 300 ps
     - at most 60 ps

Routing
-------

Signals use M2 to M7 and the clock M4 to M7; M8 and M9 carry only the supply mesh. Global route reserves a
share of each layer's tracks (``routing_adjustments`` in ``flow/settings.tcl``) and writes its congestion map
to ``reports/grt_congestion.rpt`` and, after repair, ``reports/grt_congestion_final.rpt``. The route stage
refuses to start when the last congestion table in ``logs/grt.log`` shows overflow. ASAP7's LEFs carry no
antenna rules and the kit has no diode, so the antenna check runs and can find nothing. The route stage saves
its database straight after routing, and the ECO stage places the fill: ``FILLER`` and ``FILLERxp5`` of each
threshold voltage, which each flavour's cells need beside them, and no decap cells, since cells added after
routing can break spacing to the wires.

Global route is followed by repair on its parasitics, at both corners, in this order. Slew and capacitance
are repaired first with ``scan_en`` free, so that the enable's own buffer tree is repaired too, and a second
time on the routes that the first repair's buffers took, which catches nets that routing takes round a
macro. Setup is repaired in the functional mode, then hold with ``scan_en`` free, so that the shift paths are
repaired too. Hold buffers on long nets broke the slew limit once routed in run 011, so slew is repaired once
more after hold, setup is repaired for any path that hold slowed, and delay cells mend what these two took
back from hold. Each repair is followed by an incremental global route of what it moved.

The routed database is extracted in a session of its own, with a stamp of its own, so that a change to the
ECO does not extract it again. The ECO stage then runs in rounds that ``flow/eco.sh`` starts. Each round is
up to three OpenROAD sessions: one that repairs (``flow/eco.tcl``), one that routes what the repair changed
(``flow/eco_route.tcl``), and one that extracts the routed database for the next round. The repairing
session reads its database and SPEF at both corners. Where setup keeps 15 ps and hold 5 ps, with no other
miss, or where five rounds are spent, it places the fill and saves ``eco.odb``. These targets are the
release's slack, since a round that stopped at zero in run 016 left setup at +6.1 ps. A round whose clock
tree needs correcting is a clock round, described below, and routes nothing. A round short of setup or hold
by little changes threshold voltages alone and routes nothing either. Otherwise it repairs, legalizes the
new and resized cells, writes the
names of the nets whose pins changed or moved to ``reports/eco_changed_N.txt`` and saves
``eco_N_repaired.odb``. It never opens the global router. With the router's incremental mode open,
``repair_timing`` stopped with GRT-0703 on one routed database of release 1.0 and destroyed the wires of 97
nets on another (run 015). Extraction stays out of the repairing session because it rewrites every wire of
the database and drops the router's patches.

The routing session reads the round's starting database, opens the global router's incremental mode and
replays the repair as plain database edits (``reports/eco_edits_N.tcl``): new nets and cells, master swaps,
moves and connections. The global router takes the nets that these edits touch as nets to route again.
Nets made before the incremental mode opens get no guides, and the detailed router then leaves them
without a wire and reports no marker, which run 016 saw on 398 new nets. The replayed database must equal
the repaired one net by net, with every pin's cell, master and place (``reports/eco_signatures_N.txt``). The
session then destroys the wires of the changed nets and of every net with a scan enable pin, closes the
incremental mode and runs the detailed router, and every other net keeps its wires. The scan enable nets
are routed again because the router stops at DRT-1231 on a pin of a net whose old wires it rips up, and in
run 027 each of three such stops was at a scan enable pin of an unchanged net of 35 to 46 pins. It fails when the router leaves a marker or when any signal net
of two or more pins has no wire. A failure leads to one of the defined continuations in ``flow/eco.sh``.

.. list-table:: Routing failures in an ECO round
   :header-rows: 1

   * - failure
     - what follows
   * - DRT-1231, a pin without access point, at most twice a round
     - the session runs again with that pin's net unrouted too (``reports/eco_stopped_pins_N.txt``)
   * - any other stop or marker, or a third DRT-1231
     - the first fallback replays the edits the same way, destroys the wire of every signal net, keeps the
       guides of the incremental global route and runs the detailed router
   * - a stop or marker in the first fallback
     - the last fallback reads the repaired database, destroys every wire and guide, routes every net
       globally as the route stage does and runs the detailed router
   * - a stop or marker in the last fallback
     - the stage fails and names the session's log

The last fallback loses the placement of the routes. In run 016 it routed every net of round 1 with no
marker but lost 75 ps of the setup that the round had repaired for, so the next round repaired again. The
first fallback keeps each net on its global route.

The fallbacks can be seen to run on a copy of a routed build folder outside the release flow.
``tests/cases/openroad_changed_route_stop.sh`` stands in for OpenROAD on ``flow/eco.sh``'s command line, as in
``FLOW_BUILD=COPY sh flow/eco.sh sh tests/cases/openroad_changed_route_stop.sh openroad -exit -no_init
-no_splash -threads 8``. It stops every changed-net route at once and runs every other session as given, so
each repairing round takes the first fallback (run 024).

A failure of the repairing session or of an extraction fails the stage with the name of its log.

A round whose clock tree needs correcting is a clock round, which changes threshold voltages on the tree
and nothing else (``flow/port_balance.tcl``). The flavours share their footprint and pins, so the round
routes nothing and every net keeps its extracted parasitics. Each register's offset is measured as sign-off
and the port budgets measure it, with the procedure that the constraints source: the active edge midway
between the early and the late arrival, about the mean of every register of the clock. The corrections aim
at three quarters of the specification's window at the slow corner. Each step measures the tree again after
the one before, and the steps repeat, up to four passes, until they swap nothing. Pass 0 in the report
names is the count at the start of the round, before any swap.

.. list-table::
   :header-rows: 1

   * - change
     - applies to
     - report
   * - to SLVT
     - gates and tree buffers that drive any register later than the window
     - ``reports/eco_round_N_pass_P_faster_clock_drivers.txt``
   * - to SLVT
     - tree buffers in front of the drivers of port registers still later than the window
     - ``reports/eco_round_N_pass_P_faster_port_leaves.txt``
   * - LVT to RVT
     - tree buffers in front of leaves of port registers earlier than the window, where every register
       below them comes at least 10 ps before the mean
     - ``reports/eco_round_N_pass_P_slower_port_parents.txt``

Until run 018 the ECO took the late arrival of the port registers about their own mean, 24 ps after
sign-off's mean at SS, and run 017 left 111 port registers outside the window with none of them moved. In
run 017's routed database the gate tree came 45 ps later than the register tree, where the clock tree
stage's estimates had them level. A buffer or an RVT buffer in front of the register tree's root evened them,
but cost 23 ps of setup on the gates' enables, which are checked at the gates' clock inputs. Gates moved
one level up the gate tree and buffers in front of early leaves, made in a repairing round, changed the
routes of the tree's nets: a leaf of the loaded parent came 66 ps late at FF once routed. The clock round
therefore leaves the wires alone and changes only the ends of the spread.

A repairing round also gives the SRAM clock pins of a leaf whose register clock pins pass 70 ps of slew a
``BUFx12`` of their own beside them, driven from the leaf buffer's input.

Every round then repairs in the order that global route uses, with the margins below. Nets that a repair
changes are estimated from placement and the others keep their extracted parasitics, since a split net
otherwise kept its old extracted load (run 014). Every cell that kept its master is locked while the new and
resized cells are legalized, because in run 011 the legalizer moved neighbours across the die and the router
then walked every region. ``reports/eco_summary.txt`` gives each round's starting slack, the count of each
correction and of the nets that changed, and how the round was routed.

.. list-table:: Repair margins
   :header-rows: 1

   * - stage
     - repair
     - margin
     - reason
   * - placement
     - setup
     - 20 ps
     - the wire that routing adds over the placement estimate
   * - clock tree, global route
     - setup
     - 10 ps
     - global-route parasitics are close to the routed ones, and the ECO mends the rest
   * - clock tree, global route, ECO
     - hold
     - 15 ps
     - the hold uncertainty is 8 ps, and routing moved hold by up to 12 ps in run 014
   * - global route, ECO
     - slew
     - 20% under Liberty's 320 ps
     - in run 014c, nets repaired 10% under the limit on estimated wires read up to 331 ps at FF once extracted
   * - ECO
     - setup
     - 20 ps
     - the nets that a round changes are estimated from placement until the next round extracts them
   * - global route, ECO
     - delay cells for hold
     - only where setup keeps 60 ps after global route and 45 ps in the ECO
     - the delay cell's own delay at SS, with room for the wire that routing adds after global route

After the repair of slew, nets that still read over the limit on their routed or extracted parasitics give
their loads in groups of at most 16 within 20 um to buffers among them, and a net with one load gets a repeater
where its route turns (``flow/repair.tcl``), because ``repair_design`` judges a net by its Steiner tree. Hold
misses that repair leaves get a delay cell on their fastest path, at the pin nearest the endpoint where setup
keeps its room, since at the endpoint the room is often missing.

A round that is short of the targets only on setup paths above -30 ps or hold paths above -15 ps changes
threshold voltages alone and routes nothing. The kit's LVT, RVT and SLVT cells share their footprint and pin shapes, so every
wire stands and every net keeps its extracted parasitics. A logic cell on a failing setup path goes one
flavour faster where hold keeps 30 ps, and a cell on a failing hold path one flavour slower where setup keeps
30 ps, a cell a path a round (``reports/eco_setup_threshold_N.txt``, ``reports/eco_hold_threshold_N.txt``).
The swaps are made without ``repair_timing``, whose swaps with the global router's incremental mode started
left the swapped cells' nets without wires (run 015). Before a swapping round or the fill saves its database,
every signal net of two or more pins must have a wire, or the session fails.

The kit has one set of extraction rules, so ``final.spef`` serves the slow and the fast corner alike.
``flow/gds.sh`` streams ``final.def`` with KLayout, the platform's layer map and the three cell libraries'
GDS. The fakeram macros have no GDS in the kit and stay empty cells.

Views
-----

Each timing model is written in an OpenROAD session of its own, with one corner loaded, on the final SPEF,
because with several corners loaded the fast model took the slow corner's clock-to-output. Each session
reads the SPEF before the constraints, so that the model's port budgets count from the register nearest
that corner's routed mean, as sign-off's do. The constraints
are read from a run-time copy of ``constraints/interface.sdc`` without its ``set_driving_cell`` line, because
``write_timing_model`` would count the clock port's driver into every arc, and a top gives each pin its own
driver. Each text view opens with a line that says ``make views`` generated it. ``make copy-views`` copies
the text views of the build into ``views/``, where they are committed, and sign-off's ``rebuilt`` check
compares them with the ones just built. ``make check-views`` holds the committed LEF's pins against the GDS's
pin shapes and the RTL's ports, and the feedthrough pin order against the LEF.

Sign-off
--------

``signoff/orthez_mcd.toml`` takes the synthesized netlist, the final database and the GDS of the build folder
in ``[vars]``. ``make signoff-timing``, ``signoff-layout`` and ``signoff-decks`` run one group on this build's
layout into ``FLOW_BUILD/signoff_GROUP``; ``SIGNOFF_STAGE`` names an earlier database.
