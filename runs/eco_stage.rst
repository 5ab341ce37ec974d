ECO stage after detailed routing
================================

The ECO repairs the last setup, hold and slew misses on the extracted routed database and
routes the nets that it changed. Up to F12 it ran as a stage of its own (``flow/eco.tcl`` in a
new OpenROAD session on ``5_2_route_drt.odb``), and its router never finished: on F8's repaired
database the first pass stood at 827,942 violations a third of the way in, and E1 ended that
pass at 2,086,268 and stopped on a broken net. The stage was therefore off from ``9bb95cc``.

E0, a trial of the ECO stage
----------------------------

E0 ran ``flow/eco.tcl`` of ``2af00a5`` on F3R's routed database (``5_2_route.odb``) on three
threads, with ``detailed_route`` replaced by a stub, so that every step but the routing of the
changed nets ran:

.. list-table:: E0 on F3R, extracted parasitics
   :header-rows: 1

   * - 
     - before the repair
     - after it, 70 nets unrouted
   * - setup at SS
     - -59.9 ps (TNS -0.161 ns), as SO1
     - +2.4 ps
   * - hold at FF
     - -11.6 ps, as SO1
     - -7.7 ps (+3.5 ps in the repair's own estimate)

``repair_design`` put 8 buffers on the 5 nets over the slew limit, setup repair resized 13
cells and hold repair added 11 buffers. The legalization moved 29 new and resized cells by up
to 6.1 um with every other cell locked, and 70 nets lost their wires. The routing step itself
was not run in E0.

F8's ECO and E1
---------------

The ECO stage started on F8's routed database. Its extraction read setup at SS -19.3 ps and hold
at FF -8.9 ps, with 10 slew violations. The repair added 17 buffers for slew and 37 for hold,
resized 9 cells, and left 133 nets to route again. The router's track assignment took every net
of the die, as the route stage's had, and its first pass stood at 0 violations after a fifth of
the die and at 827,942 after the next batch of workers, with 38.9 GB in use, so the run was
stopped. On the platform's small example the same steps (incremental global routing, hold
buffers, detailed routing) ended clean in four passes.

E1 (``785ea46``) took the same repaired database, joined the supplies of the new and resized
cells, which the repair leaves bare, and ran the router for one pass on twelve threads. The count
rose in steps of about 490,000 at a few batches of workers and ended the pass at 2,086,268. The
router then reported zero-length wire segments by the thousand and stopped on a broken net::

  Error2: bp.y() >= ep.y()( 163593 20025 ) ( 163593 20025 )
  Error: checkConnectivity break, net mem_rsp_data[106]

So the bare supplies were not the cause. Whether the route stage's database, written with a
snapshot after every pass, is what the router cannot read back was not tested, since that needs
a route-stage run without snapshots and the ECO after it. E2 then found the cause in the new
session.

E2, the router on an unchanged layout
-------------------------------------

E2 took F12's routed database (``5_2_route_drt.odb``, no router violations) and ran the
router for one pass in a new session on eight threads, with nothing changed::

  [INFO DRT-0157] Number of guides:     637986
  [INFO DRT-0184] Done with 283475 vertical wires in 9 frboxes and 213109 horizontal wires in 5 frboxes.
      Completing 10% with 0 violations.
      elapsed time = 00:02:11, memory = 15039.93 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:04:28, memory = 25228.57 (MB).
      Completing 30% with 432 violations.
      elapsed time = 00:08:10, memory = 31382.93 (MB).

The run was stopped there to keep memory for other runs. The database holds the global
router's guides for all 56,659 routed nets besides their wires, and the new session's router
read both and took every net again: its track assignment covered the whole die, as the route
stage's did (282,371 vertical wires in E1, 283,475 here), and its memory grew as in a full
first pass. On a clean layout with no change it had already made 432 violations by 30% of the
die. A second probe on the same database ran ``global_route -start_incremental`` and
``-end_incremental`` with no change between them: the global router routed no net and every
net kept its guides, so incremental global routing alone does not cause the full reroute.

So the cause is the new session, not the ECO's edits. OpenROAD's router works
incrementally only inside the session in which it routed the block. There it keeps its own
model of the layout and takes up only the nets and instances that changed afterwards, which is
how the flow's own antenna repair calls the router a second time. In a new session it builds
that model from the database and routes every net that has guides. E1's further rise to 2
million violations, with zero-length segments and a broken port net, came on top of that full
reroute on a layout that the repair had changed. The report of that run was not kept, so which
rules and layers made up the count cannot be read any more.

The fix
-------

From ``d4aaace`` the ECO runs at the end of the route stage, as that stage's post-routing step
(``POST_DETAIL_ROUTE_TCL``), in the router's own session:

- the router's clean result is written first as ``5_2_route_drt.odb``;
- the layout is extracted and read at SS, TT and FF, and when every corner meets setup and
  hold by 3 ps with no slew or capacitance miss, nothing changes;
- otherwise ``repair_design`` and ``repair_timing`` for setup and for hold run on the extracted
  parasitics, new and resized cells are legalized with every other cell locked, supplies are
  joined, and every net whose pins changed loses its wires;
- incremental global routing routes those nets, and ``detailed_route`` runs again in the same
  session;
- the result is extracted again and reported, and the stage writes ``5_2_route.odb``.

``make`` ran it by default (``ECO=1``) until ``6df1c09``, and ``make signoff`` with it. The route stage's key
covers ``flow/eco.tcl``, so a change to the ECO routes the block again. That costs a full
route, which is the price of the router's session.

The first layout routed this way is F13 (Runs at the fixed outline).
F13's ECO router had no violation after 10% of its first pass when it was stopped.

F15 is the second. Its repair changed little (17 slew buffers, two Vt swaps, no hold buffer),
and 73 nets lost their wires. The router's second call in the same process still built its
track assignment for the whole die, and its first pass stood at 167 violations at 30% after 10
minutes with 41.6 GB in use, where the unchanged layout had none. So keeping the router's
process does not make it incremental either: the ECO costs a full route with its cleanup
passes, about as long as the route itself. F15's ECO was stopped there, and F15 went to GDS
from ``5_2_route_drt.odb``. Until the router can be limited to the changed nets (for instance
with guides kept only for them), each fix has to be in the layout before detailed routing.

After ``6df1c09``, ``ECO`` is 0 by default, so ``make`` and ``make
signoff`` leave this stage out. The ECO that reaches the layout is the threshold-voltage ECO at
the start of the final report (``flow/eco_vt.tcl``): flavor swaps keep every wire, so no net is
routed again. It mended SO8's setup and port skew on F16 (SO10, in Runs at the fixed
outline). A miss that needs a new cell (the hold of one chain head, and slew on long nets)
still needs a route. F17 took both into global routing's repair from ``e981f65`` (a 25% slew
margin, and a 35 ps hold target at the eight chain heads, from probe G1), and its routed
layout with the threshold-voltage ECO, F17v, meets setup, hold and slew in every mode and
corner (SO12, SO13, in Runs at the fixed outline).

From ``f6dc6a2`` the threshold-voltage ECO has one more step: an endpoint still under 3 ps of
hold takes the two clock buffers nearest its register one flavor faster, each only where at
most 32 registers lie below it (probe L1). On F17 it found no endpoint under 3 ps.
