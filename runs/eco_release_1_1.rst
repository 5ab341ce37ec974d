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
