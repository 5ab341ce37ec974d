Sign-off of the first layouts
=============================

SO1 to SO4 are ``signoff run signoff/pastoral_otc.toml --record`` on the first four layouts that
reached GDS (Detailed routing to the first finished layout), each on its final database, GDS and
synthesized netlist. ``--record`` wrote ``runs/signoff.csv`` each time, and it is committed as
written. Slack is sign-off's, from each ``timing/MODE/CORNER/sta.tsv``, worst over the three
modes. IR is sign-off's at the workload's activity with the bump sites of ``[power]``, against
the 2.4% that the specification holds at that power.

.. list-table:: SO1 to SO4
   :header-rows: 1

   * - 
     - SO1
     - SO2
     - SO3
     - SO4
   * - layout, commit
     - F3R, ``6f6e676``
     - F5R, ``bf6a3c2``
     - F8, ``9bb95cc``
     - F12, ``4f0aca5``
   * - end, checks passed, time
     - FAIL, 2,729 s
     - FAIL, 21 passed, 2,419 s
     - FAIL, 22 passed, 1,230 s
     - OPEN, 25 passed, 1,325 s
   * - setup at SS
     - -59.9 ps, 17 endpoints, TNS -0.160 ns
     - -19.9 ps, 6 endpoints
     - -10.3 ps, 9 endpoints
     - -19.6 ps, 16 endpoints
   * - setup at TT / FF
     - +157.9 / +239.7 ps
     - +165.0 / +234.5 ps
     - +154.0 / +240.6 ps
     - +175.5 / +247.7 ps
   * - hold at SS / TT / FF
     - -2.3 / +1.6 / -11.6 ps
     - -38.2 / -25.4 / -18.3 ps
     - -6.5 / -7.0 / -8.9 ps
     - -3.4 / -5.1 / -3.5 ps
   * - slew, pins over 0.32 ns
     - 59 at SS, worst 0.356 ns
     - 13, worst 0.350 ns
     - 45 at SS, worst 0.397 ns
     - 40 at SS
   * - port skew at SS (47 ps); clock slew at TT (60 ps)
     - 68 ps; 80.7 ps
     - 85.8 ps; 88.2 ps
     - 62.4 ps; 66.8 ps
     - 63.9 ps; 68.9 ps
   * - IR, VSS / VDD / VDD_CC; power
     - 2.34 / 1.18 / 0.52%; 67.9 mW
     - 2.34 / 1.16 / 0.51%; 67.8 mW
     - 2.32 / 1.13 / 0.50%; 67.9 mW
     - 2.33 / 1.13 / 0.50%; 68.0 mW
   * - router violations; LVS
     - 23,161; 1,034 shorts
     - 3,010; 61 shorts
     - 0; pass
     - 0; pass

SO1, the first sign-off (F3R)
-----------------------------

SO1 ran with ``-j 10``. Setup missed on 17 of 22,730 endpoints, all into ingress stage 0, and
hold on one input at SS (``in_va[40]``) and four scan-in pins at FF. SO1's record holds setup
-0.0599 ns, hold -0.0116 ns, 67.9 mW and 52,388 cells at synthesis. IR's power splits into 41.0 mW
on VDD and 26.9 mW on VDD_CC. Lock, placement, design, size, equivalence (compared with ``scan_en``
low), parasitics, corners, grid, macros, sdc, constrained, exceptions, power, bench, coverage
and IR passed. These items failed, each with its row in ``signoff/pending``:

- Slack, as above, and electrical, with 59 pins over the slew limit at SS.
- Clocks, with 21 of 487 port registers over 47 ps from their mean at SS, and 47 clock pins at
  80.7 ps of slew at TT.
- Structure. ``mem_req_id[2]`` is a constant output and 82 inputs are unread, with no
  ``[[allow]]`` entries yet.
- LVS (1,034 shorts, among them VDD to VDD_CC to VSS), DRC (15 rules broken in the 58 of 288
  windows that the deck ran on) and routing (39 of 43 rule items broken), all from the router's
  open violations.
- Gatesim. Every bench run on both netlists reports, at time 722, one output with status 6 and
  an unknown tag.
- RTL. 541 RTL and 448 netlist registers had no partner, and with them 4,131 of 10,606
  registers' next states, 128 macro inputs and three bits of ``mem_req_id`` were not proved
  equal. The final netlist is proved equal to the synthesized one.
- Crossings. The reset inputs matched no entry, because the entry for ``scan_shift`` could match
  nothing (that mode is not searched). With that entry removed, ``--only crossings`` passed
  every item (C2, not the clock-tree run of that name).

Mutants passed, with three survivors in the all-modules draw and two in the control draw.

Antenna, equivalence, parasitics, corners, grid, macros, power and IR failed only because
``signoff/pending`` still held rows for them, under which nothing failed, and those rows were
removed. On F3R's final netlist ``make scan-flush``, ``x-reset``, ``x-power`` and
``bist-netlist`` pass, after ``scripts/sim/region_cells.tcl`` learned to leave out cells with no
signal pin. ``make check-slvt`` passes with 4,344 SLVT cells of 61,417 (7.1%), and ``make
check-utilization`` fails at 57.18% against 53 +- 2% (53.30% at placement).

Sign-off items mended on F3R
----------------------------

Three items were mended without a new layout, each judged by ``signoff run --only`` on F3R:

- structure (S5, ``b187e63``): ``[[allow]]`` entries name the 82 input bits that the
  specification ignores (``apb_paddr[1:0]`` and bits 63:44 of each 64-bit word of a sector) and
  ``mem_req_id[2]``, which is 0 for every read ID. The item passes.
- gatesim (G2, ``eb089ba``): the bench's egress monitor judged ``out_valid`` from the first edge,
  while the registers still held their random start values, though the specification's reset
  acts two or three edges after the pin falls. The monitor now waits for the first reset to act,
  and all 21 items pass on both netlists. B5 shows the RTL benches still passing (Bench,
  coverage, mutant and model runs).
- rtl (N1, ``053347f``): 35 flip-flops of the synthesized netlist had no RTL name, because
  ``memory_map`` named each bit of a shared row after the row (bit 27 of ``number_q`` row 0 was
  called ``number_q[0][27]`` while it holds ``number_q[1][0]``) and gave generic names to the
  read-port address registers that it builds again. Synthesis now names both after their RTL
  registers, after ABC, so the netlist is unchanged but for instance names (52,396 cells,
  12,760.5 um2 in both). On a fresh synthesis ``--only rtl`` went from 543 RTL and 453 netlist
  registers without a partner to none and passes, with 42 registers and 4 macro inputs resting
  on the random runs. F3R's netlist predates the change, so the item stays open on F3R.

SO2 on F5R
----------

SO2 ran with ``-j 14``. rtl failed only on its stale pending row, and slack, clocks, electrical,
routing, drc and lvs stayed open. Against SO1, rtl (46 of 34,038 compare points rest on random
cycles), gatesim, structure and crossings (10 of 10) now pass. The rest:

- Setup. All six misses are the ownership cache's replacement read (``next_set`` to
  ``plru_early_q``), the path that D1 already named.
- Hold. 84 to 152 endpoints miss in each mode, the worst from ``scan_in[4]`` straight into a
  scan input. Routing took more than the flow's 5 ps margin, and the ECO stage did not run.
- Electrical. The worst pins are clock-gate enables, and three scan inputs (``scan_in[4]`` to
  ``[6]``) reach their first flip-flop with no buffer. The stitch joins a port with no input
  buffer directly, and F3's hold buffers had hidden that.
- Clocks. 34 of 488 port registers are over 47 ps and 51 clock pins over 60 ps at TT, both
  worse than SO1.
- Routing, DRC and LVS follow from the 3,010 open router violations, with 22 of 26 rule items
  broken and 50 DRC violations of 7 rules in the deck's windows.

IR's worst VSS drop is 16.4 mV at the second ownership macro. The project's checks on F5R's
final netlist pass (scan flush, four-state reset and power sequence, BIST), with 5,330 SLVT cells
of 55,944 (9.5%) and 55,944 cells and 8 macros, and ``make check-utilization`` fails at 55.71%.
F5R's routing view shows the open violations as white crosses, thin inside PD_CC and densest
along the north and south edges and in the east:

.. image:: routed_f5r.png

SO3 on F8
---------

SO3 ran with ``-j 11`` and ended with slack, clocks and electrical open. Routing, drc and lvs
failed only on their stale pending rows: the router's layout keeps every rule item, the deck
finds nothing in its 58 of 288 windows beyond the 15 rules that stock blocks break too, and LVS,
which traces the GDS's metal and vias to the cells' pins since the kit has no LVS deck, finds no
short and none of 56,416 nets open. The scan inputs now drive a buffer that hold repair put
there, so the port buffer item passes too. VSS's worst drop is 16.3 mV at the second ownership
macro.

Setup misses run from the walk cache's match register into the page walker's table, and hold
misses on 3 to 24 endpoints in each mode. The ECO stage would repair both, but it did not run
(ECO stage after detailed routing). All 45 slew pins are at SS, the worst at a scan input of the
walk cache, and TT and FF have none. Clock skew and slew are better than SO2's, with 31 of 488
port registers and 57 of 10,987 clock pins over.

SO4 on F12
----------

SO4 ran with ``-j 11`` and ended in SIGNOFF OPEN, with routing, drc and lvs among the 25 passed
and slack, clocks and electrical open. The hold margin at global routing took the worst hold
miss at FF from 8.9 to 3.5 ps, and every miss left is an ``in_tag`` input into the ingress stage.
Setup got worse on the same path as SO3, so the setup margin at global routing did not survive
routing. The deck found nothing in its windows beyond the stock blocks' rules, routing found no
open among 56,741 signal nets, and LVS passes. SO4's mutant survivors are the subject of the
specification's Verification section (Mutants). The clock misses went on to the tree work at the
fixed outline (Clock tree and scan order at the fixed outline).

What was not checked
--------------------

- SO1 and SO2 judged layouts whose routing was stopped after one and two passes.
- N1's fix was judged on a fresh synthesis and its floorplan database only, never on F3R.
- The ECO stage finished on none of these layouts, so no miss was repaired after routing.
