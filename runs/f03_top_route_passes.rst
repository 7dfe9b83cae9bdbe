f03: the top's bounded route, its stop and the fix stage in rounds
==================================================================

The top of build f03 was routed on from ``5_2_first.odb`` by the bounded
stage at commit 7eb535b, which writes the router's database after every
pass (``build/qcache/route_passes``). The stage ran at 14 threads from
14:40 UTC. Read back, the routing again showed 2,629 markers, and the
router's passes gave:

.. list-table:: Markers and time of each pass of f03's bounded stage
   :header-rows: 1

   * - Pass
     - Kind
     - Markers after it
     - Minutes
     - CPU hours
   * - 0
     - marker search on routed nets
     - 2,629
     - 46.6
     - 8.8
   * - 1
     - marker search on routed nets
     - 2,629
     - 45.6
     - 8.6
   * - 2
     - marker search on routed nets
     - 2,629
     - 29.6
     - 5.2
   * - 3
     - repair
     - 195
     - 37.7
     - 5.5
   * - 4
     - repair
     - 78
     - 21.5
     - 1.4
   * - 5
     - guide tiles
     - 19 (9 of them rechecks)
     - 27.6
     - 0.6

Pass 5 ran mostly on one thread. During pass 6 the router was ended by the
kernel's out-of-memory killer at 18:20 UTC::

   Out of memory: Killed process 2883 (openroad.bin) total-vm:27232788kB, anon-rss:25519768kB

The cause was a second OpenROAD session started beside it on the same
host, trial x05 below, which read the whole top as well. The router had
peaked at 29.6 GB of the host's 47 GB. No later run is started beside the
top's detailed route.

Reading the routing back
------------------------

Trial x05 ran ``drt::check_drc`` on the database after pass 5. It reported
386 markers on 151 nets (250 of them end-of-line keep-out, 56 spacing),
against the router's 19. On the partition's own route of f03, where the
router ended with none and sign-off's DRC passed, the same command
reported 155. The check of a database read back therefore shows markers
that the router does not count, as the first pass of every later detailed
route does (2,629 read back against 1,958 left by the first stage; on f01's
clean top, run x02's first pass stood at 857 at 80%).

A resumed bounded stage (``ROUTE_RESUME`` set to the database after pass 5)
was started at 18:28 UTC and stood at 221 markers at 20% of its first pass
after ten minutes, so it would again spend its three marker-only passes on
markers of that kind. It was stopped, and the database after pass 5 went to
the fix stage instead.

The fix stage in rounds
-----------------------

The fix stage routes the nets at the markers again with every other net
held as fixed wiring. Trial x06 ran it on the database after pass 5, with
the check's report standing for the router's. The router's own report for
that pass does not exist, since the stage never ended. On 150 signal nets
its passes gave 644, 242 and then a few markers, and from pass 19 one M3
short stayed through every pass (pass 41 when x06 was stopped). One round
frees only the nets at the markers, and the short lies against held wiring.

Commit a5dde5b therefore changes three things:

* The bounded stage stops after pass 5. Passes 3 to 5 did the repair, and
  the later ones work on a few tiles, mostly on one thread.
* At the top the fix stage adds the nets of the check of the routed
  database as read back (``FIX_CHECK_ROUTING``) to those of the router's
  report.
* The fix stage runs up to three rounds. Each round after the first frees
  the nets of the markers that the previous round left.

Trial x07 ran the new fix stage in a scratch clone on the database after
pass 5, again with the check's report as ``route_drc.rpt``, so that its
first round took the same 150 nets as x06 (the check itself was not run a
second time, its report being the same). Round 1 ended after 64 passes with
one marker, in 2,528 s::

   qcache: round 1, 386 markers, on 151 nets
   qcache: rerouting 150 nets
   qcache: round 1, 1 routing markers left after 2528 s
   qcache: round 2, 1 markers, on 2 nets

The marker is a short on M4 between two clock nets,
``clknet_0_u_address_space/g_core[58].core_clock`` and
``clknet_0_g_bank[3].u_responses/g_entry[2].entry_clock``, at (188.5,
138.0). Round 2 rerouted those two nets alone, with every other net held,
and went from 16 to 7, 3 and then one marker, which stayed through pass 35,
where x07 was stopped at 20:19 UTC to land. So freeing only the nets at a
marker does not clear it where held wiring of other nets boxes it in. The
next change frees the nets with wiring near the marker too.

What stands and what is open
----------------------------

No database of the top beyond ``5_2_first.odb`` was written by make in this
build. The database after pass 5 (router's count 19) and x07's round-1
result (one marker) are kept outside the repository for the next step.
Open: a fix round that also frees the nets near a stubborn marker, then the
top's ECO stage, final stage and sign-off, the top's steps of ``make
signoff``, the top's rows of ``runs/signoff.csv`` and the hand-off set.

