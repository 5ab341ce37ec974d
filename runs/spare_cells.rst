Spare cells at placement and global routing
===========================================

Release 1.2 places 970 spare cells in 48 clusters before global placement (specification,
Floorplan, Spare cells). We judged them at placement and global routing against SP0, the same
sources without spares, before any detailed routing. SP0 ran as flow variant ``b12`` on
``1a772fa``, SP1 to SP4 as variant ``sp`` on ``1a772fa`` with the spare scripts of ``d67eae4``,
all on four threads.

Flip-flop clock
---------------

The plan first tied each spare flip-flop's clock and held the flop with dont_touch. The tree
builder then ran (SP2, 648 s for the stage), but timing found the tied clocks::

  There are 48 unclocked register/latch pins.

That fails the flow's placement check and sign-off's ``constrained`` check, so a tied clock was
dropped. A dont_touch flop on the clock root stops the tree builder (SP3)::

  [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance otc_spare_aon_37_sdfh_0

The spare flip-flops therefore stay free until the tree is built, each on a leaf of its domain's
tree, and ``flow/post_cts.tcl`` then holds them (``48 spare flip-flops held``). Every other spare
and every spare tie cell is held from insertion.

Effect of the spares
--------------------

=====================================  =========================  =====================
figure                                 SP1 (spares)               SP0 (no spares)
=====================================  =========================  =====================
placement WNS / TNS                    -67.4 ps / -1.459 ns       -51.8 ps / -2.059 ns
placement overflow / wirelength        0 / 522,664 um             0 / 517,390 um
global route setup / hold (FLW-0987)   +12.2 / -2.7 ps            -40.8 / +2.4 ps
global route overflow / usage          0 / 29.13%                 0 / 29.07%
cells / utilization                    60,654 (59,684 without     59,679 / 54.45%
                                       spares) / 54.82%
=====================================  =========================  =====================

The worst paths trade places between the two runs by about 50 ps, which is placement noise, and
no worst path runs to a cluster. Beside the clusters (5 um round each, from the routing heat map
at global routing) congestion differs from SP0 by -0.3 points on average (-6.9 to +4.1). No
cluster was moved. SP4 repeated SP1 on the working sources of 01:17 UTC, which held the check-stage change later
committed as ``47e880d``: placement -115.1 ps at
``u_cc.u_own_cache.u_way1.u_ram/ce_in`` from ``u_cc.u_own_resolve.touch_valid_q``, which global
routing's repair took to +12.0 ps, with hold +10.5 ps, overflow 0, 59,830 cells and 54.56%.
``make check-floorplan`` on SP4::

  PASS spares: 970 spare cells in 48 clusters as planned, each within 1.64 um of its centre; farthest row site from a cluster of its domain PD_AON 24.07 um, PD_CC 24.20 um, bound 25.0 um

The spoiled case ``tests/cases/floorplan_spare_cluster_moved.tcl`` fails with::

  FAIL spares: a PD_AON row site at (2.16, 2.29) lies 41.25 um from the nearest spare cluster of its domain, over the plan's 25.0 um

Each other new failure of the check (a spare not fixed, outside its fence, on the wrong supply,
counts by master and by cluster, spread from the centre, a wrong name, a spare on a chain) and the
SLVT share without spares (28.01% against 27.49% with them) were each seen failing once on a
scratch-spoiled database, not committed. ``signoff run --early`` on SP1's placement gave SIGNOFF
PARTIAL with 5 passed.

Not run here: detailed routing, fill, the threshold-voltage ECO and the scan flush with spares.
Utilization with spares stands 0.2 to 0.4 points below the limit of 55% at global routing.
