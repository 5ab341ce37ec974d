ECO stage after detailed routing
================================

The ECO repaired the last setup, hold and slew misses on the extracted routed database and routed
the nets that it changed. Up to F12 it ran as a stage of its own (``flow/eco.tcl`` in a new OpenROAD
session on ``5_2_route_drt.odb``), and its router never finished. The stage was off from
``9bb95cc``, moved into the route stage's session from ``d4aaace``, off by default again from
``6df1c09``, and removed in ``1a772fa``, since it never finished on any layout.

=========  ===========================  ===============================  ===========================
run        database                     repair                           router
=========  ===========================  ===============================  ===========================
E0         F3R at ``2af00a5``, routing  setup -59.9 to +2.4 ps, hold at  not run
           replaced by a stub           FF -11.6 to -7.7 ps (+3.5 ps in
                                        the repair's own estimate), 8
                                        slew and 11 hold buffers, 13
                                        cells resized, 29 cells moved
                                        up to 6.1 um, 70 nets unrouted
F8's ECO   F8 (setup -19.3 ps, hold     17 slew and 37 hold buffers, 9   827,942 violations a third
           -8.9 ps, 10 slew misses)     cells resized, 133 nets to       into the first pass with
                                        route                            38.9 GB, stopped
E1         F8 at ``785ea46``, supplies  as F8's                          2,086,268 after the first
           of new cells joined                                           pass, then a broken net
E2         F12, no change, new session  none                             432 violations at 30% of
                                                                         the first pass, stopped
F13's ECO  F13, in the router's         17 cells resized, 225 hold       0 at 10% of the first pass
           session                      buffers, 578 nets                with 32.6 GB, stopped
F15's ECO  F15, in the router's         17 slew buffers, two Vt swaps,   167 at 30% after 10 minutes
           session                      73 nets                          with 41.6 GB, stopped
=========  ===========================  ===============================  ===========================

E1 ended its pass on a broken net::

  Error2: bp.y() >= ep.y()( 163593 20025 ) ( 163593 20025 )
  Error: checkConnectivity break, net mem_rsp_data[106]

Cause
-----

E2 took F12's clean routed database and ran the router for one pass in a new session with nothing
changed::

  [INFO DRT-0157] Number of guides:     637986
      Completing 20% with 0 violations.
      elapsed time = 00:04:28, memory = 25228.57 (MB).
      Completing 30% with 432 violations.
      elapsed time = 00:08:10, memory = 31382.93 (MB).

The database holds the global router's guides for all 56,659 routed nets beside their wires, and a
new session's router reads both and routes every net again, with the memory of a full first pass.
Incremental global routing alone routed no net in a probe. OpenROAD's router works incrementally
only inside the session in which it routed the block, so from ``d4aaace`` the ECO ran as the route
stage's post-routing step (``POST_DETAIL_ROUTE_TCL``), after writing the clean result as
``5_2_route_drt.odb``. F13 and F15 showed that the router's second call in the same process still
builds its track assignment for the whole die and makes new violations there, so the ECO costs about
a full route. E1's report was not kept, so which rules made its 2 million violations cannot be read
any more.

Fix
---

A fix must be in the layout before detailed routing, or keep every wire. From ``6df1c09`` the ECO
that reaches the layout is the threshold-voltage ECO at the start of the final report
(``flow/eco_vt.tcl``), whose flavor swaps keep every wire (SO10 in Runs at the fixed outline). F17
took the remaining misses that need a cell into global routing's repair from ``e981f65`` (a 25% slew
margin and a 35 ps hold target at the chain heads, from probe G1), and F17v meets setup, hold and
slew in every mode and corner (SO12, SO13). A change on a finished layout is routed in a scratch
session instead (Release 1.1 ECO on the 1.0 layout).

Not checked
-----------

- Whether the route stage's per-pass snapshots are what the router could not read back in E1 was not
  tested.
- E0 never ran its routing step.
