Spare cells on release 1.0's layout (dry run)
=============================================

Release 1.2 places its spare cells before global placement (Spare cells, in the floorplan
section of the specification). To learn how sign-off treats them before the full run,
the same plan was inserted into a copy of release 1.0's final database with the ECO stage, and
sign-off's structure, equiv, rtl, lvs and drc checks were run on the result against release
1.0's RTL.

Setup
-----

- Start: variant ``rel_dry``, a copy of release 1.0's final database of variant ``rel``, whose
  ``6_final.def`` and ``6_final.v`` equal FE4's.
- Patch set: no source patch, and one script that calls ``otc_insert_spares`` of
  ``flow/spares.tcl`` (the insertion of ``d67eae4``, unchanged in ``be2c9fc``) and hands its
  cells to the stage. The procedure places the spares itself, FIRM and dont_touch, so the
  stage's legalization with every other cell locked moved none of them.
- Stage: ``make eco-final FLOW_VARIANT=rel_dry ECO_NAME=spares`` with that script as the
  patch set (``ECO_DIR``) and ``-o`` on the start's ``final.done``, so that make takes the
  copied database as built. The result is variant ``rel_dry_spares``.
- Sign-off: a worktree of ``243fda0`` (release 1.0's RTL, ``design.json`` and sign-off
  configuration) whose build folder holds 1.0's synthesized netlist and the stage's final
  database, netlist and GDS as variant ``rel_dry``, with ``signoff run signoff/pastoral_otc.toml
  -D variant=rel_dry --only structure,equiv,rtl,lvs,drc --out build/signoff/spares_dry -j 8``.

.. list-table:: Cells inserted
   :header-rows: 1

   * - 
     - PD_AON
     - PD_CC
   * - clusters
     - 38
     - 10
   * - logic cells, LVT (15 a cluster, 16 in PD_CC with a second XOR2)
     - 570
     - 160
   * - scan flip-flops ``SDFHx1`` (RVT), clock on the nearest leaf of the domain's tree
     - 38
     - 10
   * - ``TIELOx1`` (four a cluster), tying every data, scan and logic input
     - 152
     - 40
   * - total
     - 760
     - 210

Every spare output is left unconnected. The 970 cells change the pins of 239 nets: the 192 new
tie nets and the 47 clock leaves that the flip-flops joined.

Routing (SD1 to SD3)
--------------------

The clock leaves reach across most of the die, so the scratch session held almost every net
(``58130 nets held as special wiring with 1169326 shapes near the changed nets, 67 shapes further
away left out``), and each of its passes swept the whole die in about 4 minutes at 23 GB.

- SD1 ran the stage as committed, ten passes a round. The first five passes ended at 329, 73,
  52, 40 and 40 violations. The sixth, the router's first pass on stubborn tiles, passed 43 GB
  at half the die, and the kernel killed it at 47.3 GB (``Out of memory: Killed process 10076
  (openroad.bin)``).
- SD2 set ``-droute_end_iter 5`` in the script. The router counts from 0, so the sixth pass
  still ran, and it was stopped at 30.6 GB.
- SD3 set ``-droute_end_iter 4``, five passes a round, and left the rest to the next round's
  held nets.

.. list-table:: SD3, routing rounds
   :header-rows: 1

   * - round
     - nets
     - violations after each pass
     - left
     - scratch session
   * - 1
     - 239
     - 329, 73, 52, 40, 40
     - 34 shorts (33 on M2) between new tie nets and held nets, 6 spacing
     - 19 min, 23.2 GB at peak
   * - 2
     - 272
     - 394, 33, 14, 2, 2
     - 1 short between two held nets, 1 M3 spacing of a tie net to VSS
     - 21 min, 25.3 GB
   * - 3
     - 273
     - 406, 36, 17, 5, 5
     - 4 end-of-line markers between two routed nets, the M3 spacing to VSS
     - 24 min, 25.7 GB

Round 4 was stopped to free memory for F18's detailed routing. No routing session could run
then, so the stage was finished in a session of its own with the stage's own procedures: round
3's wiring spliced into the database, the comparison of untouched wiring, and the fill put back
by name::

  [INFO FLW-0992] ECO routing: 273 nets took their new wiring from the scratch session.
  [INFO FLW-0991] ECO routing: 58096 untouched nets kept their wiring exactly, 0 changed it. 81 existing and 193 new nets were routed, 0 nets were removed.
  [INFO FLW-1112] ECO: 102994 fill cells back in place under their names, 1012 gone, 1957 new.

The 193 new nets are the 192 tie nets and VSS, which the DEF now also lists among the regular
nets: ``global_connect`` skips dont_touch cells (``ODB-0383``), so the spares' supply pins are
joined by ``otc_insert_spares`` as regular connections. The stage's check of the spliced layout
with every net regular did not run for round 3. ``make eco-final`` then ran the stock final
report and GDS (``-o`` on the stage's stamp)::

  [INFO FLW-0990] VT ECO before: worst setup 10.8 ps, worst hold 4.8 ps, 0 slew and 0 capacitance misses.
  [INFO FLW-0993] VT ECO: 9 cells change flavor, ...

No spare was among the nine. Release 1.0 read +11.8 ps and +4.7 ps before its swaps (E11).

Sign-off of SD3
---------------

::

  PASS  structure    7 of 7 items passed, 28 s
  PASS  equiv        6 of 6 items passed, 43 s
  FAIL  lvs          6 of 7 items passed, 228 s
        fail shorts: 73 shorts: net9173 to otc_spare_cc_06_low_1, _00615_ to _31653_ to the inside of otc_spare_aon_05_sdfh_0, net7926 to otc_spare_cc_08_low_2, net9165 to otc_spare_aon_17_low_0 to u_large_tlb.pending_number_q[45], net7901 to the inside of otc_spare_aon_35_sdfh_0 and 68 more
  FAIL  drc          3 of 6 items passed, 395 s
        fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
        fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' ...
  PASS  rtl          7 of 7 items passed, 590 s

structure, equiv and rtl gave the same items as release 1.0's own sign-off (SO14): 10,988
registers proved in equiv, 11,103 of 11,145 in rtl with the same 46 compare points on random
cycles, and no finding in structure beyond the one constant output and 82 unread inputs that
the configuration already lists. A spare's outputs drive nothing, so structure finds no
constant or unread net on it, and the spare flip-flops, which nothing observes, are not among
the registers that equiv and rtl compare. The spares therefore need no ``[[allow]]`` and no
``[[inserted]]`` entry. ``make check-upf FLOW_VARIANT=rel_dry`` in the worktree (release 1.0's
UPF) passed on the same netlist, with the PD_CC spares on VDD_CC::

  PASS domains: PD_AON 142049 instances, PD_CC 26378 instances
  PASS connections: 336854 supply pins, each on its domain's primary supply

The LVS shorts and the corner-spacing markers are routing faults of SD3, not of sign-off.
The corner-spacing markers are those that the stage's check of the spliced layout turns into
keep-outs, and that check did not run. The shorts have two causes, read from the final
database:

- ``SDFHx1`` has obstructions on M2, and the spares stand on former fill sites that the start's
  M2 wiring crosses. The router takes held wiring as fixed and does not report it against a
  new cell, and the stage's check skips a marker without a routed net in it, so no round sees
  these.
- A tie net's access via lands on a held M2 wire above the spare's pin (``net9173`` runs on M2
  from x = 95.0 to 106.9 um at y = 84.2 um, and ``otc_spare_cc_06_low_1`` has a ``VIA23`` at
  x = 106.6 um on it), which the router did not report either.

Nets under new cells (SD4, SD5)
-------------------------------

From this run the stage routes again every net whose wiring comes within spacing of a new
cell's pins or obstructions on their layer (``otc_eco_covered_nets`` in ``flow/eco/apply.tcl``).
On SD3's database that rule took 356 nets, ``net9173``, ``net7926``, ``net9165``, ``net7901``,
``_00615_`` and ``_31653_`` among them. Adding the layer above each connected pin as well would
have taken 1,542 nets, so it was left to the keep-outs. SD4 started the unchanged stage again
and was stopped in its first round once SD3's causes were known.

SD5 ran the stage with the new rule::

  [INFO FLW-1111] ECO: 970 cells added, 0 removed, 239 nets changed their pins, 0 of them keep their wiring, 122 more lie under new cells, 361 to route.
  [INFO FLW-0994] ECO routing round 1: 361 nets routed, 0 keep-outs, 34 violations left, 26 held nets in them.
  [INFO FLW-0994] ECO routing round 2: 387 nets routed, 0 keep-outs, 8 violations left, 4 held nets in them.
  [INFO FLW-0994] ECO routing round 3: 391 nets routed, 0 keep-outs, 1 violations left, 0 held nets in them.
  [INFO FLW-0995] ECO routing round 3: 223 markers on routed nets with every net regular (882 near them in all), 188 new keep-outs, 0 held nets to route, 25 markers between routed nets only.

The check's markers were end-of-line keep-out (507), corner spacing (190), metal spacing (122),
end-of-line spacing (47) and minimum width (16), on M2 (516), M3 (277) and M4 (89).

SD5 ended there. Its round 4 and the check of the spliced layout did not run, and sign-off was
not run on SD5, so the ECO stage's insertion of spares into a routed layout has not reached a
clean routing check. Release 1.2 does not depend on it, since it places the spares before
global placement and routes them with the rest.
