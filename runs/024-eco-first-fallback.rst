The ECO's first fallback
========================

When the session that routes a round's changed nets stops, other than at DRT-1231, ``flow/eco.sh`` routes every
signal net again on the guides of the replayed round. That first fallback had never run on this design. This run
makes it run once on a copy of a routed build folder, outside the release flow, and records what follows.

Means
-----

A scratch build folder under ``/var/cache/orthez_mcd`` took the platform copy, ``route.odb`` and ``route.spef``
of run 023's build. In the clean clone of aa06dfe, whose ECO scripts equal main's, ``flow/eco.sh`` ran at eight
threads from 01:07 with a copy of ``tests/cases/openroad_changed_route_stop.sh`` in front of the OpenROAD command::

    FLOW_BUILD=COPY sh flow/eco.sh sh tests/cases/openroad_changed_route_stop.sh openroad -exit -no_init -no_splash -threads 8

The stand-in stops every session whose ``ECO_ROUTE`` is ``changed`` at once, with no DRT-1231 line, and runs
every other session as given. Beside it ran a clean ``make grt`` of 788f43f until 01:45 and a CI run until 01:58.

Rounds
------

Rounds 1 and 2 repaired as in run 023, whose ECO started from the same database. Round 1 changed threshold
voltages on the tree only and routed nothing. Round 2's changed-net route stopped at the stand-in, and the first
fallback routed every signal net on its guides::

    eco route stand-in: round 2, the changed-net route stops here
    eco: round 2, routing the changed nets failed (logs/eco_route_2_0.log), so every signal net is routed again on its guides
    eco: round 2, every signal net routed again on its guides, 0 router markers
    eco: round 3, start, slow setup WNS 2.3 ps TNS 0.0 ps hold WNS 9.1 ps, fast setup WNS 198.4 ps TNS 0.0 ps hold WNS -1.7 ps, 0 nets over the slew limit

The fallback's session took 2,818 s with a peak of 31.9 GB, against 1,648 s and 32.1 GB for run 023's changed-net
route of 1,513 nets. The later rounds took other courses than run 023's, because the routes differ::

    eco: round 3, 3 clock drivers and 0 tree buffers to SLVT, 0 tree buffers to RVT; ... nothing routed
    eco: round 4, 41 cells to a faster threshold voltage for setup, 6 to a slower one for hold, nothing routed
    eco: round 5, start, slow setup WNS -15.1 ps TNS -487.9 ps hold WNS 15.4 ps, fast setup WNS 198.4 ps TNS 0.0 ps hold WNS 4.9 ps, 0 nets over the slew limit
    eco: round 5, 352 cells to a faster threshold voltage for setup, 0 to a slower one for hold, nothing routed
    eco: round 6, start, slow setup WNS 20.3 ps TNS 0.0 ps hold WNS 15.4 ps, fast setup WNS 198.4 ps TNS 0.0 ps hold WNS 4.9 ps, 0 nets over the slew limit
    eco: misses remain after 5 rounds

``flow/eco.sh`` ended with status 0 and saved ``eco.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - changed-net route, run 023
     - first fallback, this run
   * - round 2's routing session
     - 1,648 s, 32.1 GB
     - 2,818 s, 31.9 GB
   * - slow setup WNS, fast hold WNS at the start of round 3
     - +8.5 ps, −1.3 ps
     - +2.3 ps, −1.7 ps
   * - cells swapped to a faster threshold voltage for setup in rounds 3 to 5
     - 323
     - 393
   * - slow setup WNS, fast hold WNS at the last round's start
     - +20.5 ps, +5.4 ps
     - +20.3 ps, +4.9 ps
   * - rounds
     - 5, the last with nothing to repair
     - 6, the last with misses left

Round 4 also moved two flops and three cells to RVT for hold (``reports/eco_hold_threshold_4.txt``), and the
next extraction read setup 15.1 ps short of zero. Which of its swaps caused that miss was not traced. It is the
kind of difference between a round's reading after its swaps and the next extraction's that run 015 recorded.
Round 5's swaps recovered it. The fast corner's hold ended at +4.9 ps, 0.1 ps under the ECO's aim
of +5 ps and under release 1.1's bar of +5 ps at FF, though over the sign-off's zero. The first fallback thus
routes clean but leaves the ECO short of its aim on this database.

Not checked
-----------

The last fallback, which routes every net from a new global route, was not made to run. This database was not
taken through the final stage or the sign-off, so its figures are the ECO's readings only.
