Repeatable threshold-voltage ECO
================================

The final stage runs the threshold-voltage ECO (``flow/eco_vt.tcl``) in a session of its own on the
filled routed database. On F17's routed layout at 12 threads, SO12 in one worktree made 81 swaps
with setup at +11.88 ps, and a ``make signoff`` from an empty build folder in a clean clone made 85
with +11.83 ps, although its routing matched F17 pass by pass. We did not keep that clone's logs, so
its figures are the ones it reported.

Cause and fix
-------------

The setup and hold steps gathered the instances of every failing path and dropped repeats with
``lsort -unique`` on their Tcl handles, which are the objects' addresses written from the lowest
byte (``_40fb13a4b5550000_p_odb__dbInst``). The order therefore moves with whatever the session
allocates first and with address randomization. Every swap is kept or taken back against the worst
slack that the swaps before it left, so another order keeps another set of cells. The stage's inputs
were the same in every run below (one digest of ``6_eco_vt_before.spef`` without its date in SO12
and V1 to V4). Probe V7 loaded F17's filled database five times and sorted the handles of V1's 83
cells, and the first handle and the order changed every time:

====================================  =====================  ===================
session                               first handle           digest of the order
====================================  =====================  ===================
extra variable of 0 characters        ``_40fb13a4b5550000``  ``4b893106``
extra variable of 1 character         ``_500ba16478550000``  ``f6be91d5``
extra variable of 42 characters       ``_602bb241a9550000``  ``f8be70ea``
same environment as the first, again  ``_40bb05d06d550000``  ``25161b32``
same environment as the first, again  ``_40dbea5930560000``  ``71a419df``
====================================  =====================  ===================

From ``bfa3ee1`` the two steps sort the cells' database names and look each instance up by name.
Names do not depend on the session, and ``lsort`` compares by character code.

Runs
----

Each run is ``make final NUM_CORES=12`` on a scratch variant holding F17's results without its
``6_*`` files, so make ran ``do-finish`` and ``do-gds`` only. V1 to V3 ran ``698f968``, V4 to V6 the
same with the fix. V3 and V6 ran in clean clones under ``env -i`` with only ``PATH``, ``FLOW_HOME``
and ``PYTHON_EXE`` set.

====  ==============  =======================  ==================  ===============  ================
run   script          checkout and             swaps (setup,       setup, hold      swap list digest
                      environment              hold, port leaves)  after (ps)
====  ==============  =======================  ==================  ===============  ================
SO12  before the fix  worktree ``/work/rel``   81 (40, 35, 16)     +11.9, +4.7      ``eb51ef64``
V1    before the fix  main checkout            83 (40, 35, 16)     +11.9, +4.7      ``fcbfa584``
V2    before the fix  main checkout            83 (40, 35, 16)     +11.9, +4.7      ``fcbfa584``
V3    before the fix  clean clone, ``env -i``  84 (39, 35, 16)     +11.8, +4.7      ``52d84902``
V4    with the fix    main checkout            86 (41, 35, 16)     +11.8, +4.7      ``b40cc5d1``
V5    with the fix    main checkout            86 (41, 35, 16)     +11.8, +4.7      ``b40cc5d1``
V6    with the fix    clean clone, ``env -i``  86 (41, 35, 16)     +11.8, +4.7      ``b40cc5d1``
====  ==============  =======================  ==================  ===============  ================

A cell swapped twice is listed once, so the lists are shorter than their sums. V4, V5 and V6 gave
the same ``6_final.odb``, ``6_final.v`` and ``6_final.def`` (without its date) byte for byte, and
the same GDS apart from the header dates. V4's log::

  [INFO FLW-0991] VT ECO: 41 swaps for setup, 0 for slew, 35 for hold and 0 in the clock branches of late registers in 3 passes.
  [INFO FLW-0990] VT ECO after: worst setup 11.8 ps, worst hold 4.7 ps, 0 slew and 0 capacitance misses.
  [INFO FLW-0993] VT ECO: 86 cells change flavor, listed in /work/main/build/flow/results/asap7/pastoral_otc/h2d/6_eco_vt_swaps.txt.

This layout, F17's routing with 86 swaps, is F17w. ``make final`` at ``bfa3ee1`` on F17 gave it, and
FE1's rebuild gave an equal database.

Not checked
-----------

- Sign-off was not run on V4 to V6 themselves. F17v, which SO13 signed off, has SO12's 81 swaps, and
  F17w was signed off later in SO14 (Release 1.1 ECO on the 1.0 layout).
- The slack figures here are the ECO's own, to 0.1 ps, not sign-off's.
- Thread counts other than 12 were not tried.
- The clean clone's run with 85 swaps was not repeated, and its routed database was not compared
  with F17's.
