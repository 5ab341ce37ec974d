Release 1.1 ECO on the 1.0 layout
=================================

Release 1.1 gives a request to a blocked granule its own status (6, granule blocked) in place of
the ownership fault (2). The change reaches the layout as an ECO on 1.0's final database of
variant ``rel``: the RTL and test changes are patches in ``eco/`` that ``make eco-source``
applies to a copy in ``build/eco1/src``, the copy is synthesized with 1.0's settings (variant
``rel_eco1``), and ``flow/eco1/stage.tcl`` copies the changed cones into 1.0's final database,
places and routes only what changed, and writes ``5_route.odb`` of ``rel_eco1``. The stock
final report and GDS of ORFS then run on it, with the threshold-voltage ECO of the final stage.

The start is F17w, 1.0's routed layout F17 with the repeatable threshold-voltage ECO of
``bfa3ee1`` (86 swaps, described in Repeatable threshold-voltage ECO). The from-empty rebuild FE1
gave a byte-equal ``6_final.def`` and netlist for it.

Cone copy (EC1)
---------------

``flow/eco1/cones.py`` simulates the ECO's netlist and 1.0's final netlist with 4,096 random
values on every register, port and macro output (``scan_en`` and ``test_mode`` at 0). A register
whose next state differs is a changed endpoint, and its cone is copied from the ECO's netlist up
to the first net whose values equal those of a net of the layout. A new gate of the always-on
domain reads only nets that the always-on domain drives, except the new clamp gate. Two
registers that synthesis named automatically (``_83512_`` and ``_83513_``) were paired by their
next state. The dry run EC1 on F17v at ``28aa062``::

  changed endpoints: 12 (new registers: 1)
    endpoint u_cc.u_check.verdict_blocked_reg (new)
    endpoint u_egress.fault_status_q[2]_reg
    endpoint u_egress.head_q[2]_reg
    endpoint u_egress.store_q[0][2]_reg ... u_egress.store_q[6][2]_reg
    endpoint u_regbank.read_data_q[0]_reg
    endpoint u_regbank.read_data_q[1]_reg
  new cells: 61 (5 in PD_CC), new registers: 1, new nets: 62, layout nets read: 113

Only bit 2 of the status changes (2 is 010, 6 is 110), and bits 1:0 of the read data carry the
new ID. The new register ``verdict_blocked`` takes the scan flop and clock net of its neighbour
``verdict_pass`` and joins the region's chain just ahead of it. The stage sweeps 33 gates of the
old cones that nothing reads any more, and legalizes the 62 new cells with the 57,741 start
cells locked, at most 5.8 um from the middle of their pins. 184 nets changed their pins.

Routing of the changed nets
---------------------------

Routing in a session of its own takes up every net of the die (E2, in ECO stage after detailed
routing). Clearing the guides of the unchanged nets did not help: the router's first pass still
swept the whole die and had 20 GB in use at a tenth of it (probe ER0). So the changed nets are
routed in a scratch session (``flow/eco1/route.tcl``) in which every other net near them is
special wiring, which the router takes as fixed metal, and cells more than 10 um from any
changed net's guides are left out. The new wires are copied back and checked against the
scratch session's, and every untouched net's DEF entry is compared with 1.0's. A held net in a
violation that the router leaves is routed with the changed nets in the next round. On a
synthetic ECO of 34 cells (ER1) this gave 0 violations in two rounds with 58,133 nets unchanged.

E3 (``b34f6c7``) ran the router to its default 64 passes. It reached 12 violations by the tenth
pass and kept them to the fiftieth, when the run was stopped. E4 (the flow of ``b34f6c7`` with ten passes a round, which ``570d7ee`` committed) then closed in
two rounds:

.. list-table:: E4, router violations by pass
   :header-rows: 1

   * - round
     - nets
     - violations after each pass
     - scratch session
   * - 1
     - 184
     - 365, 66, 41, 15, 13, 13, 6, 6, 6, 6 (six shorts on M2 with four held nets)
     - 6 min 40 s, 16.5 GB at peak
   * - 2
     - 188
     - 386, 59, 26, 6, 5, 5, 0
     - 4 min 22 s, 11.9 GB at peak

::

  [INFO FLW-0990] ECO routing: 38277 cells far from the changed nets left out of the scratch session.
  [INFO FLW-0993] ECO routing: 58018 nets held as special wiring with 438219 shapes near the changed nets, ...
  [INFO FLW-0991] ECO routing: 58018 untouched nets kept their wiring exactly, 0 changed it. 126 existing and 62 new nets were routed, 33 nets were removed.

The stage took 10 minutes. The final report's threshold-voltage ECO then read setup at
-69.4 ps (the new status logic) and 3 slew misses, and 54 swaps left +11.8 ps of setup, +5.2 ps
of hold and no slew miss.

Fill
----

E4 took all fill out and put it back with ``filler_placement``, which refilled every gap it
found: 332 fill cells were gone and 362 new, more than the ECO's size goals allow (300 added
and 180 removed). From ``570d7ee`` each old fill cell that no new cell covers comes back with
its name and place and is locked while the legalizer fills what is left of the gaps.

Results
-------

FE1 ran the ECO from an empty build folder at ``4e0d2da`` (``make signoff-eco``): the stage gave
the same 62 cells, 33 swept gates and two routing rounds as E4, and the fill step put 103,938 fill
cells back under their names, with 68 gone and 204 new. The final report's threshold-voltage ECO
made 54 swaps. Sign-off SO15 on the result, layout F17e::

  FAIL  routing      5 of 10 items passed
        fail rules/Corner_Spacing/M2: 21 ...  rules/Corner_Spacing/M3: 42 ...  rules/Corner_Spacing/M4: 1
        fail rules/Lef58EolKeepOut/M4: 3
  FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 4 ... rule/M3.S.6: 15 ...
  FAIL  equiv        4 of 6 items passed
        fail registers: 249 of 10992 registers' next states differ from the synthesised netlist: clknet_0__41120_, clknet_0__41121_, u_page_walker.page_done[0]_reg ...
  FAIL  goals        7 of 8 items passed
        fail nets_rerouted: 221 (at most 200)
  SIGNOFF FAIL pastoral_otc-eco1 (not signed off): 24 passed; failed: equiv, routing, drc, goals

.. list-table:: 1.0 (SO14, F17w) and 1.1 (SO15, F17e)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, worst mode, SS
     - +11.83 ps
     - +11.81 ps
   * - hold, worst mode, FF
     - +4.74 ps
     - +5.20 ps
   * - power
     - 67.42 mW
     - 67.43 mW
   * - cells placed
     - 57,774
     - 57,803
   * - cells added, removed, moved
     - 
     - 62, 33, 0
   * - nets rerouted
     - 
     - 221 (goal at most 200)

The causes, as far as they were read:

- The corner-spacing markers lie where new wires meet held ones. The scratch session holds
  every untouched net as special wiring, and its router reported 0 violations, so it does not
  judge these rules against special shapes. Routing the held nets beside each new wire as
  regular nets, or a final repair pass on the spliced layout, is the next attempt.
- ``equiv`` pairs clock-gate latches by name. The ECO's synthesis names its clock gates afresh
  (``_83363_`` and so on), so the gates of the final database, named by 1.0's synthesis, find no
  partner, and the registers behind them read as different. ``rtl`` proves the final netlist
  against the 1.1 RTL and passes. Giving the ECO's netlist 1.0's gate names is the next attempt.
- ``nets_rerouted`` counts the 33 nets that the sweep removed besides the 188 routed ones. The
  goal of 200 was set from the 184 nets whose pins changed, before the first run, and stays.

The ECO's 17 hand-off views, their check and the UPF check passed in the same run. What was not
run: an antenna check (the kit has none), and a second ECO from another start.

Second attempts
---------------

Routing (E6 to E8)
~~~~~~~~~~~~~~~~~~

The router's own checker, run on the scratch session's result (``drt::check_drc`` over the
changed nets' area, held nets still special), gave 0 markers; the same checker on the spliced
layout, with every net regular as sign-off reads it, gave the corner-spacing and end-of-line
markers. So the router neither avoids nor reports these rules against special wiring. From
``148bfd6`` each round that the router ends without a held net in its violations is checked
that way in a session of its own, and

- a marker between a routed net and a held one becomes a keep-out for the next round: a routing
  obstruction over the marker's box, grown by the layer's corner spacing less its minimum
  spacing (2 nm on M2 and M3, 16 nm on M4 and M5, read from the technology LEF), which the
  router keeps its minimum spacing from;
- a held net that is in a marker again after a keep-out of its own is routed with the changed
  nets from the next round, where the router judges the rule itself, and its keep-outs go;
- a marker between held nets alone is not the ECO's: the same check on release 1.0's layout
  over the same box gave 14 such corner-spacing and 7 such end-of-line markers (and 266
  single-net markers, which sign-off does not count there either), against 15 and 6 on E6's
  layout.

E6 checked once, after its third round, and found 33 markers on routed nets; it then stopped on
the comparison of untouched wiring (below, nets that only lost loads). E7 (``148bfd6``'s routing
without the last rule, stopped after its fourth round)::

  [INFO FLW-0994] ECO routing round 3: 160 nets routed, 0 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 3: 47 markers on routed nets with every net regular (376 near them in all), 46 new keep-outs, 0 between routed nets only.
  [INFO FLW-0994] ECO routing round 4: 160 nets routed, 46 keep-outs, 3 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 4: 9 markers on routed nets with every net regular (338 near them in all), 8 new keep-outs, 0 between routed nets only.

E8 (``d326c9c``, with the last rule) promoted three held nets after its third round, and its
fourth check was killed by the kernel for memory at 44 GB: the router's checker over the whole
area of the changed nets (123 x 90 um) grows far faster than its box (each quarter of it needed
under 20 GB and about a minute, either half failed at that cap). From the next commit the check
runs in tiles of 30 um in one session (a probe of four quarters in one session peaked at
15.4 GB and gave the same 334 markers as four sessions), and a held net is routed only when it
meets a marker again in a later round, not twice in one. E9, the stage of that commit on F17w::

  [INFO FLW-1111] ECO: 62 cells added, 33 removed, 184 nets changed their pins, 30 of them keep their wiring, 154 to route.
  [INFO FLW-0994] ECO routing round 1: 154 nets routed, 0 keep-outs, 8 violations left, 5 held nets in them.
  [INFO FLW-0994] ECO routing round 2: 159 nets routed, 0 keep-outs, 1 violations left, 1 held nets in them.
  [INFO FLW-0994] ECO routing round 3: 160 nets routed, 0 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 3: 47 markers on routed nets with every net regular (371 near them in all), 46 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0994] ECO routing round 4: 160 nets routed, 46 keep-outs, 3 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 4: 9 markers on routed nets with every net regular (333 near them in all), 4 new keep-outs, 5 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0994] ECO routing round 5: 165 nets routed, 44 keep-outs, 1 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 5: 2 markers on routed nets with every net regular (326 near them in all), 2 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0994] ECO routing round 6: 165 nets routed, 46 keep-outs, 1 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 6: 0 markers on routed nets with every net regular (324 near them in all), 0 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0992] ECO routing: 165 nets took their new wiring from the scratch session.
  [INFO FLW-0991] ECO routing: 58041 untouched nets kept their wiring exactly, 0 changed it. 102 existing and 62 new nets were routed, 33 nets were removed.

The router's one violation left in rounds 5 and 6 is a short of ``_00781_`` with a keep-out,
which is not metal in the final layout; the check with every net regular found nothing on the
routed nets. The stage took 44 minutes (10:19 to 11:03 UTC), six scratch sessions of 4 to 7
minutes and five checks of 1 to 2 minutes.

Nets that only lost loads
~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 188 nets that E4 and FE1 routed, 62 were new, 55 only gained loads, 36 gained and lost,
31 only lost loads to the sweep, and 4 were held nets routed again. A net that only lost loads
still works as wired, so from ``148bfd6`` it keeps its wiring, with a dangling branch where the
swept gate's pin was, unless a new cell covers any of its shapes on M1 or V1 (one of the 31 in
E7). ``global_route -end_incremental`` destroys the wiring of every net whose pins changed
(probe: ``net7763`` had its wire after ``dbInst_destroy`` of a swept load and none after the end
of incremental routing), so the stage parks these wires on nets of its own across that call and
puts them back (E6 had lost them, and its comparison stopped the stage); the DEF comparison
holds each such net's wiring, from ``+ ROUTED`` on, equal to 1.0's to the character. E7 routed
154 nets and kept 30 before its checks.

SO16 (``make signoff-eco`` on E9's layout, below) showed why that does not hold: each dangling
branch ends in a V1 via whose M1 landing, without the swept gate's pin under it, is an island
below the minimum area (43 router markers of ``Min Area/M1``, 3 of the deck's ``M1.A.1``), and
eight new decaps of the fill step stood over such landings (8 LVS shorts, 10 router shorts,
7 M1 spacing markers). From ``309db9f`` these nets are routed again like every net whose pins
changed (the code stays, switched off by ``::otc_eco_keep_lost``), and no new fill cell with
metal of its own on M1 (a decap) goes over a via landing of a routed or kept net.

Equivalence
~~~~~~~~~~~

The ECO's synthesis numbers the nets and cells that it names itself afresh, so one number names
unrelated nets of the ECO's netlist and of the final netlist (``_41120_`` is a clock gate's
output in the layout and a register's data input in the ECO's netlist), and ``equiv`` pairs
clock gates by such names. Three attempts, each run with ``signoff run --only equiv`` on FE1's
layout F17e:

.. list-table:: equiv against the ECO's synthesized netlist
   :header-rows: 1

   * - attempt
     - netlist given as ``files.synth``
     - result
   * - SO15
     - the ECO's synthesis as written
     - 249 registers differ (clock gates ``clknet_0__41120_``, ``clknet_0__41121_`` and the page
       walker's and walk cache's registers behind them); 12 registers and 4 macro inputs
       undecided
   * - EQ1
     - numbered names prefixed with ``eco`` (``flow/eco1/rename.py``)
     - 0 differ, 11 undecided, 96 s
   * - EQ2
     - nets named after the layout's by random simulation (35,359 of 83,423 names; a probe
       script, not kept)
     - 0 differ, the same 11 undecided
   * - EQ3
     - EQ2 with ``patience = 12``
     - the same 11 undecided: the conflict limit (``&fraig -x -C 50000; &sat -a -z -C 50000``)
       does not follow patience
   * - EQ4
     - the prefixed netlist of EQ1, on E10's layout F17e3, with signoff 1.6d (``signoff run
       --only equiv``, 13:46 to 13:49 UTC on 2026-12-27)
     - the same 11 undecided, 140 s

The 11 undecided registers are all in the ownership lookup (``own_hit_q``, ``own_q``,
``parity_errors_q``, ``scan_ways_q[3]``, ``touch_valid_q``, ``touch_way_q``), whose next states
read the four 64-bit parity trees of the macros' words. Both netlists hold those trees, but
grouped differently: in the cone of ``parity_errors_q[0]`` 105 of the ECO netlist's 256 XOR and
XNOR gates have no net of equal value in the layout. Parity trees of different grouping are the
textbook hard case for a SAT miter, and ``rtl`` (the final netlist against the 1.1 RTL) passes.
The item is a ``tool:`` row in ``signoff/pending``; ``make check-eco-cec`` (``flow/eco1/cec.py``)
stands in. It writes the next-state functions of the 94 registers of ``u_cc.u_own_resolve`` from
both netlists as BLIF, with register states, macro outputs and free ports as common inputs (a
clock-gated register takes D under its gate's enable and keeps its state otherwise; scan flops
are checked with scan enable at 0), and has ABC collapse the miter to its BDD, which parity
cannot defeat::

  cec: 94 registers (u_cc.u_own_resolve.looked_up_q_reg, u_cc.u_own_resolve.own_hit_q_reg, u_cc.u_own_resolve.own_q[0]_reg ...), 471 inputs
  UNSATISFIABLE  Time =     0.00 sec
  cec: PASS, 94 next states proved equal by BDD

``make check-eco-cec-cases`` gives ``parity_errors_q[0]`` the data input of ``parity_errors_q[1]``
in a copy of the ECO's netlist, and the check fails: ``cec: FAIL, ABC found inputs on which the
next states differ``.

SO16
~~~~

``make signoff-eco FLOW_VARIANT=rel NUM_CORES=12`` at ``8d8022d`` on E9's layout (F17e2), 11:08
to 11:40 UTC for the sign-off::

  FAIL  routing      5 of 8 items passed
        fail rules/Metal_Spacing/M1: 7 ... rules/Min_Area/M1: 43 ... rules/Short/M1: 10 ...
  FAIL  drc          3 of 4 items passed
        fail rule/M1.A.1: 3 of 'Min. area of M1 : 504nm2' ...
  FAIL  lvs          6 of 7 items passed
        fail shorts: 8 shorts: _30371_ to the inside of ECO1_FILLER_0, ...
  OPEN  equiv        5 of 6 items passed
        error registers: 11 of 10989 registers' next states are undecided: u_cc.u_own_resolve.own_hit_q_reg, ...
  PASS  goals        8 of 8 items passed
  SIGNOFF FAIL pastoral_otc-eco1 (not signed off): 25 passed; failed: routing, drc, lvs; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Every corner-spacing and end-of-line marker of SO15 was gone; all 60 router markers and the
three deck markers lie at the dangling branches of the nets that kept their wiring. The frozen
figures were 62 cells added, 33 removed, 58 resized (the final stage made 60 threshold-voltage
swaps), 0 moved and 197 nets rerouted, within every goal; setup +11.8 ps at SS and hold
+5.2 ps at FF. The ECO's project checks in the same run (SLVT share, utilization 53.80%, size,
scan flush, four-state reset and power sequence, BIST, the netlist cases, the 17 hand-off views,
their check and the UPF check, with their spoiled cases) passed. ``check-eco-cec`` did not run
there: it follows ``eco-final``, whose key the ECO scripts of ``309db9f`` had changed by then, and
the second copy of the stage that it started beside E10 was stopped.

E10
~~~

The stage of ``309db9f`` on F17w, 11:40 to 12:33 UTC (seven scratch sessions and five checks),
with every net whose pins changed routed::

  [INFO FLW-1111] ECO: 62 cells added, 33 removed, 184 nets changed their pins, 0 of them keep their wiring, 184 to route.
  [INFO FLW-0994] ECO routing round 1: 184 nets routed, 0 keep-outs, 6 violations left, 4 held nets in them.
  [INFO FLW-0994] ECO routing round 2: 188 nets routed, 0 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 2: 68 markers on routed nets with every net regular (331 near them in all), 67 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0994] ECO routing round 3: 188 nets routed, 67 keep-outs, 7 violations left, 1 held nets in them.
  [INFO FLW-0994] ECO routing round 4: 189 nets routed, 67 keep-outs, 6 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 4: 17 markers on routed nets with every net regular (280 near them in all), 1 new keep-outs, 15 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0994] ECO routing round 5: 204 nets routed, 53 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 5: 4 markers on routed nets with every net regular (267 near them in all), 4 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0994] ECO routing round 6: 204 nets routed, 57 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 6: 1 markers on routed nets with every net regular (264 near them in all), 1 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0994] ECO routing round 7: 204 nets routed, 58 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 7: 0 markers on routed nets with every net regular (263 near them in all), 0 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0992] ECO routing: 204 nets took their new wiring from the scratch session.
  [INFO FLW-0991] ECO routing: 58002 untouched nets kept their wiring exactly, 0 changed it. 141 existing and 62 new nets were routed, 33 nets were removed.
  [INFO FLW-1112] ECO: 103938 fill cells back in place under their names, 68 gone, 204 new.

Layout F17e3 is this stage's database after the final stage. The figure that sign-off counts as
``nets_rerouted`` comes to about 204 routed and 33 removed nets, over the goal of 200: the 15
held nets routed from round 5 on had each met a marker again after a keep-out of their own.

SO17
~~~~

``make signoff-eco FLOW_VARIANT=rel NUM_CORES=12`` at ``309db9f`` on E10's layout F17e3, from
12:44 to 13:28 UTC (the sign-off done at 13:17); its project checks and `check-eco-cec` with their spoiled cases passed::

  PASS  frozen       4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  equiv        5 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  FAIL  goals        7 of 8 items passed
        fail nets_rerouted: 236 (at most 200)
  SIGNOFF FAIL pastoral_otc-eco1 (not signed off): 27 passed; failed: goals; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The ECO's sign-offs
   :header-rows: 1

   * - figure
     - SO15 (F17e)
     - SO16 (F17e2)
     - SO17 (F17e3)
   * - router markers on the final layout
     - 67 (corner spacing, end-of-line)
     - 60 (M1, at dangling branches)
     - 0
   * - deck markers judged
     - 19 (M2.S.6, M3.S.6)
     - 3 (M1.A.1)
     - 0
   * - LVS
     - pass
     - 8 shorts
     - pass
   * - equiv
     - 249 differ
     - 11 undecided
     - 11 undecided
   * - nets rerouted (goal at most 200)
     - 221
     - 197
     - 236
   * - cells added, removed, resized, moved
     - 62, 33, 52, 0
     - 62, 33, 58, 0
     - 62, 33, 52, 0
   * - setup at SS, hold at FF
     - +11.8 ps, +5.2 ps
     - +11.8 ps, +5.2 ps
     - +11.8 ps, +5.2 ps

With ``nets_rerouted`` now in ``signoff/pending`` beside ``equiv``, the same layout ends
SIGNOFF OPEN (FE3, below); neither is signed off.

FE3: one make signoff from an empty build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff FLOW_VARIANT=rel NUM_CORES=12`` in a clean clone of ``d87b75d`` with an empty
``build/``, under ``env -i`` with an empty ``HOME`` and no locked folder beside the clone, ran
from 13:49:58 to 17:46:52 UTC on 2026-12-27 and exited 0. Detailed routing of release 1.0
went 18,473 violations after the first pass to 0 after the eighth, as F17 and FE1; the final
stage made 86 swaps, and ``6_final.v`` and the swap list equal F17w's. The ECO stage beside
1.0's level routed in seven rounds as E10::

  [INFO FLW-0994] ECO routing round 7: 204 nets routed, 58 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 7: 0 markers on routed nets with every net regular (263 near them in all), 0 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0991] ECO routing: 58002 untouched nets kept their wiring exactly, 0 changed it. 141 existing and 62 new nets were routed, 33 nets were removed.
  [INFO FLW-0993] VT ECO: 54 cells change flavor, ...

and its ``6_final.def``, ``6_final.v`` and swap list equal F17e3's. The two levels ended::

  SIGNOFF PASS pastoral_otc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN pastoral_otc-eco1 (not signed off): 26 passed; open: equiv, goals; not applicable: lock, antenna, rebuilt, levels, faults, record
  cec: PASS, 94 next states proved equal by BDD
  check-eco-cec-cases: the spoiled netlist fails: cec: FAIL, ABC found inputs on which the next states differ

1.0's ``record`` passed 17 of 17 against ``runs/signoff.csv``, and the ECO's ``--record`` wrote
figures equal to the committed file's (SO17's). ``lock`` is not applicable in a clone with no
locked folder beside it. Sign-off exits 0 on SIGNOFF OPEN, so ``make`` did too. The least free
memory, sampled every 30 s, was 5 GB of 47, in detailed routing.


Rectification nets (EC2, E11, SO18)
-----------------------------------

This is the fourth attempt at ``nets_rerouted``, on the cause that SO15 to SO17 left standing:
the patch itself. The cone copy takes each changed register's cone from the ECO's netlist up to
the first nets that the layout also has. The ECO's synthesis restructured the status
multiplexer of the egress and the read multiplexer of the register bank, so few of those
nets have a partner in the layout and the copy reached far back: 61 gates, and 33 old gates
swept behind them. Each new gate changes the pins of about three nets, hence the 184.

From ``1dae76a``, ``cones.py --rectify`` (``flow/eco1/rectify.py``) first looks for a
rectification net: a net N of the layout, in front of one or more changed registers, such that
one new gate between N's driver and N's loads gives every register, macro input and output port
behind N the ECO netlist's next state, on the same random values as the cone copy (4,096 sets).
N's driver then drives a new net, which the gate reads with one or two other nets, and the
gate drives N. Those other nets are nets of the layout (not behind N, and in the always-on
domain for an always-on gate), or nets that only the ECO's netlist has: a new register's
outputs and up to three gates behind them that read only those and layout nets, whose cones the
copy then takes as before. The gates tried are AND2, OR2 and XOR2; AO21 and OA21 with one new
net; and AO31 with one new net and two layout nets, the second through a new inverter where only
its complement serves. A fix that acts on fewer than 16 of the values is not taken. A change
that random values seldom show (a read of one register address) is searched again on values
biased to one set in which it shows: every leaf keeps its value of that set in seven sets of
eight and is random in the eighth. A fix stays only if the registers it covers take the ECO's
next states and every next state, output and macro input of the rectified layout equals the ECO
netlist's on a second, independent set of 4,096 values, and also on second values biased to the
same set where the search was biased; otherwise it is undone and its registers go to the cone
copy. Sign-off's ``equiv`` and ``rtl`` then prove the final netlist.

That check was seen to fail: in the first dry run, before the lower bound of 16 values, the
search took ``AND2(_31657_, _01168_)`` for ``u_regbank.read_data_q[0]``, which fitted the four
sets in which the ID register's read showed, and the check stopped the run with ``ECO: the
rectified layout's register u_regbank.read_data_q[0]_reg differs on the second values``.

EC2, the dry run of ``1dae76a`` on F17w's final netlist (54 s)::

  rectify: net net7763, gate eco1_rect_0 AO31x2_ASAP7_75t_R (A1=u_clamp_verdict.data_out[9], A2=net12289, A3=u_egress.result[1], B=eco1_pre_0), 9 registers: u_egress.fault_status_q[2]_reg u_egress.head_q[2]_reg u_egress.store_q[0][2]_reg ... u_egress.store_q[6][2]_reg; 11760 next states, outputs and macro inputs equal on a second set of 4096 values
  rectify: net _11089_, gate eco1_rect_1 AND2x2_ASAP7_75t_R (A=eco1_pre_1, B=_30463_), 1 registers: u_regbank.read_data_q[0]_reg, found on values biased to set 2247, checked on second values also biased to it; 11761 next states, outputs and macro inputs equal on a second set of 4096 values
  rectify: net _31618_, gate eco1_rect_2 OR2x2_ASAP7_75t_R (A=eco1_pre_2, B=_30637_), 1 registers: u_regbank.read_data_q[1]_reg, found on values biased to set 2247, checked on second values also biased to it; 11762 next states, outputs and macro inputs equal on a second set of 4096 values
  rectify: 3 rectifications, 0 changed registers left to the cone copy
  new cells: 9 (5 in PD_CC), new registers: 1, new nets: 10, layout nets read: 13

``net7763`` is the buffered bit 2 of the egress result, which feeds all nine status registers:
status 6 (110) takes the place of 2 (010), so bit 2 rises where the blocked flag from the
region's clamp meets the old code 2. The copy keeps only the new register ``verdict_blocked``
with its five-gate cone in PD_CC and its clamp gate. Nothing is swept.

E11, the stage of ``1dae76a`` on F17w in ``make signoff-eco FLOW_VARIANT=rel NUM_CORES=12``
(18:42 to 18:56 UTC on 2026-12-27, three scratch sessions and three checks)::

  [INFO FLW-1116] ECO: place7764/Y now drives eco1_pre_0 in front of a gate to net7763.
  [INFO FLW-1116] ECO: _72088_/Y now drives eco1_pre_1 in front of a gate to _11089_.
  [INFO FLW-1116] ECO: _72047_/Y now drives eco1_pre_2 in front of a gate to _31618_.
  [INFO FLW-1110] ECO: u_cc.u_check.verdict_blocked_reg joins the scan chain ahead of u_cc.u_check.verdict_pass_reg.
  [INFO FLW-1108] ECO: 10 new cells legalized with 57774 cells locked, at most 5.198 um from their first places.
  [INFO FLW-1111] ECO: 10 cells added, 0 removed, 29 nets changed their pins, 0 of them keep their wiring, 29 to route.
  [INFO FLW-0994] ECO routing round 1: 29 nets routed, 0 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 1: 2 markers on routed nets with every net regular (172 near them in all), 2 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0994] ECO routing round 2: 29 nets routed, 2 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 2: 1 markers on routed nets with every net regular (171 near them in all), 0 new keep-outs, 1 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0994] ECO routing round 3: 30 nets routed, 1 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 3: 0 markers on routed nets with every net regular (170 near them in all), 0 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0991] ECO routing: 58157 untouched nets kept their wiring exactly, 0 changed it. 20 existing and 10 new nets were routed, 0 nets were removed.
  [INFO FLW-1112] ECO: 103994 fill cells back in place under their names, 12 gone, 27 new.

The final stage's threshold-voltage ECO then read setup +11.8 ps and hold +4.7 ps before any
swap (the copied cones of E10 had read -69.4 ps and needed 54 swaps), and changed only the four
port-register clock leaves that it always aligns. Layout F17e4 is this database after the final
stage.

SO18, the sign-off of that ``make signoff-eco`` on F17e4 (19:05 to 19:39 UTC)::

  PASS  frozen       4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  equiv        5 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  FAIL  goals        8 of 9 items passed
        fail pending/nets_rerouted: nothing fails under the pending row pastoral_otc_eco1:goals:nets_rerouted: remove the row
  SIGNOFF FAIL pastoral_otc-eco1 (not signed off): 27 passed; failed: goals; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The goal passed (30 nets rerouted), and the failure is the pending row that nothing failed under
any more, which ``243fda0`` removed. ``equiv`` left the same 11 registers of the ownership lookup
undecided (``points.txt``) and decided the rectified status and read-data registers. Every
project and hand-off check of the same run on F17e4's netlist passed (SLVT share 4,965 of
57,784 cells, utilization 53.79%, size, scan flush through all eight chains with chain 6 at 631
registers, the four-state reset and power sequence with hit latency 6 and 1000 hits per 1000
cycles in each powered phase, BIST on all eight macros, the netlist cases, 17 hand-off views
with their check, and the UPF check with its cases).

.. list-table:: The ECO's sign-offs before and after the rectification
   :header-rows: 1

   * - figure
     - SO17 (F17e3, cone copy)
     - SO18 (F17e4, rectification)
   * - cells added, removed, resized, moved
     - 62, 33, 52, 0
     - 10, 0, 4, 0
   * - nets rerouted (goal at most 200)
     - 236
     - 30
   * - routing rounds, keep-outs
     - 7, 58
     - 3, 2 (one held net routed in round 3)
   * - setup at SS, hold at FF
     - +11.8 ps, +5.2 ps
     - +11.8 ps, +4.7 ps
   * - power, IR drop (worst rail)
     - 67.43 mW, 2.18%
     - 67.42 mW, 2.18%
   * - wire length
     - 463,427 um
     - 462,428 um (1.0: 462,096 um)
   * - router markers, deck markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - equiv
     - 11 undecided
     - the same 11 undecided

The same ``make`` ran the stage a second time before ``check-eco-cec``, since ``6c9bbfb``
(a docstring and an unused import) had changed the stage's key meanwhile: E11r, 19:44 to
20:06 UTC, beside the synthesis and the start of detailed routing of FE4. It gave the same
three rounds and counts, and ``6_final.def``, ``6_final.v`` and the swap list equal to E11's;
the GDS differs only in the dates of its library record and of 225 cell records (a comparison
record by record). ``check-eco-cec`` then passed on it (``cec: PASS, 94 next states proved
equal by BDD``) and its spoiled case failed as it must. ``make signoff-eco`` exited 2 for the
sign-off's FAIL above.

FE4: release 1.1's make signoff from an empty build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff FLOW_VARIANT=rel NUM_CORES=12`` in a clean clone of ``243fda0`` with an empty
``build/``, under ``env -i`` with an empty ``HOME`` and no locked folder beside the clone, ran
from 19:39:32 to 23:41:05 UTC on 2026-12-27 and exited 0. Detailed routing of release 1.0
went 18,473 violations after the first pass to 0 after the eighth, as F17, FE1 and FE3; the
final stage made 86 swaps, and ``6_final.def``, ``6_final.v`` and the swap list equal F17w's.
The ECO stage beside 1.0's level routed as E11::

  [INFO FLW-1111] ECO: 10 cells added, 0 removed, 29 nets changed their pins, 0 of them keep their wiring, 29 to route.
  [INFO FLW-0994] ECO routing round 3: 30 nets routed, 1 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0991] ECO routing: 58157 untouched nets kept their wiring exactly, 0 changed it. 20 existing and 10 new nets were routed, 0 nets were removed.
  [INFO FLW-0993] VT ECO: 4 cells change flavor, ...

and its ``6_final.def``, ``6_final.v`` and swap list equal F17e4's. The two levels ended::

  SIGNOFF PASS pastoral_otc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN pastoral_otc-eco1 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
  cec: PASS, 94 next states proved equal by BDD
  check-eco-cec-cases: the spoiled netlist fails: cec: FAIL, ABC found inputs on which the next states differ

1.0's ``record`` passed 17 of 17 against ``runs/signoff.csv``, and the ECO's ``--record`` wrote
figures equal to the committed file's (SO18's). Every project and hand-off check on both final
netlists passed. The least free memory, sampled every 30 s, was 5 GB of 47, in detailed routing.
The netlist case for mutant 25 (MP1, MP2) came after ``243fda0`` and is not part of this run.
