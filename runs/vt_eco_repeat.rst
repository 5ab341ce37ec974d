Repeatable threshold-voltage ECO
================================

The final stage runs the threshold-voltage ECO (``flow/eco_vt.tcl``) in a session of its own on
the filled routed database. On F17's routed layout at 12 threads, SO12 in one worktree made 81
swaps with setup at +11.88 ps, and a ``make signoff`` from an empty build folder in a clean clone
(another path, an empty ``HOME``) made 85 with +11.83 ps, although its routing matched F17 pass
by pass. We did not have the logs of that clone's run, so its figures are the ones it reported.

Cause
-----

The setup and hold steps gather the instances of every failing path and drop repeats with
``lsort -unique``. The list held the instances' Tcl handles, which are the objects' addresses
written byte by byte from the lowest, for example ``_40fb13a4b5550000_p_odb__dbInst``. The sort
therefore follows the low bytes of the addresses. These move with whatever the session allocates
before the database (the environment, the paths) and with the address randomization of each
session. Every swap is kept or taken back against the worst slack that the swaps before it left,
so another order keeps another set of cells.

The inputs of the stage were the same in every run below. The ECO's extracted parasitics
(``6_eco_vt_before.spef`` without its date line) had one digest in SO12 and in V1 to V4, and
``6_1_fill.odb`` is a copy of ``5_route.odb``.

Probe V7 loaded F17's filled database five times and sorted the handles of the 83 cells of V1's
swap list. The first handle and the order changed in every session:

.. list-table:: V7, handle order of one list of 83 cells
   :header-rows: 1

   * - session
     - first handle
     - digest of the order
   * - extra variable of 0 characters
     - ``_40fb13a4b5550000``
     - ``4b893106``
   * - extra variable of 1 character
     - ``_500ba16478550000``
     - ``f6be91d5``
   * - extra variable of 42 characters
     - ``_602bb241a9550000``
     - ``f8be70ea``
   * - same environment as the first, again
     - ``_40bb05d06d550000``
     - ``25161b32``
   * - same environment as the first, again
     - ``_40dbea5930560000``
     - ``71a419df``

Fix
---

The two steps now gather the cells' database names, sort those, and look each instance up by
name. Names do not depend on the session, and Tcl's ``lsort`` compares by character code, so the
locale does not enter either. The slew step, the port-register leaves and the clock branches of
late registers already took their cells in the database's order or the timer's report order.

Runs
----

Each run is ``make final NUM_CORES=12`` on a scratch variant whose results, logs, reports and
stamps were copied from the rel variant (F17) with its ``6_*`` files and ``final.done`` removed.
Make ran ``do-finish`` and ``do-gds`` only. V1 to V3 ran ``698f968``, V4 to V6 the same commit with
the fix. V3 and V6 ran in clean clones under ``/tmp`` with ``env -i``, an empty ``HOME`` and only
``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, as the clean clone had.

.. list-table:: Swaps of the final stage on F17, 12 threads
   :header-rows: 1

   * - run
     - script
     - checkout and environment
     - swaps (setup, hold, port leaves)
     - setup and hold after the ECO (ps)
     - digest of the swap list
   * - SO12
     - before the fix
     - worktree ``/work/rel``
     - 81 (40, 35, 16)
     - +11.9, +4.7
     - ``eb51ef64``
   * - V1
     - before the fix
     - main checkout
     - 83 (40, 35, 16)
     - +11.9, +4.7
     - ``fcbfa584``
   * - V2
     - before the fix
     - main checkout
     - 83 (40, 35, 16)
     - +11.9, +4.7
     - ``fcbfa584``
   * - V3
     - before the fix
     - clean clone, ``env -i``
     - 84 (39, 35, 16)
     - +11.8, +4.7
     - ``52d84902``
   * - V4
     - with the fix
     - main checkout
     - 86 (41, 35, 16)
     - +11.8, +4.7
     - ``b40cc5d1``
   * - V5
     - with the fix
     - main checkout
     - 86 (41, 35, 16)
     - +11.8, +4.7
     - ``b40cc5d1``
   * - V6
     - with the fix
     - clean clone, ``env -i``
     - 86 (41, 35, 16)
     - +11.8, +4.7
     - ``b40cc5d1``

The swap counts in the table are the ECO's own steps, and a cell swapped twice is listed once,
so the lists are shorter than their sums. V4, V5 and V6 also gave the same ``6_final.odb``,
``6_final.v`` and ``6_final.def`` (without its date) byte for byte, and the same GDS apart from
the dates in its library and structure headers. V4's log::

  [INFO FLW-0990] VT ECO before: worst setup -24.6 ps, worst hold 3.7 ps, 0 slew and 0 capacitance misses.
  [INFO FLW-0992] VT ECO: 16 of 16 port-register leaves more than 38 ps from the mean of 585.5 ps changed flavor.
  [INFO FLW-0991] VT ECO: 41 swaps for setup, 0 for slew, 35 for hold and 0 in the clock branches of late registers in 3 passes.
  [INFO FLW-0990] VT ECO after: worst setup 11.8 ps, worst hold 4.7 ps, 0 slew and 0 capacitance misses.
  [INFO FLW-0993] VT ECO: 86 cells change flavor, listed in /work/main/build/flow/results/asap7/pastoral_otc/h2d/6_eco_vt_swaps.txt.

V1 and V2 agreed with each other, but V7 shows that the order can also change between two
sessions in one environment.

Not checked
-----------

- Sign-off was not run on the layout of V4 to V6. F17v, the released layout, has SO12's 81
  swaps, and the fixed stage gives 86 on the same routed database, so the final stage and
  sign-off must run again.
- The slack figures here are the ECO's own, to 0.1 ps, and not sign-off's.
- Thread counts other than 12 were not tried.
- The clean clone's run with 85 swaps was not repeated, and its routed database was not compared
  with F17's.
