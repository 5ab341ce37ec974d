Sign-off of the first layouts
=============================

SO1 to SO4 are ``signoff run signoff/pastoral_otc.toml --record`` on the first four layouts that
reached GDS (Detailed routing to the first finished layout), each on its final database, GDS and
synthesized netlist. ``--record`` wrote ``runs/signoff.csv`` each time, and it is committed as
written. Slack is sign-off's, worst over the three modes. IR is sign-off's at the workload's
activity, against the 2.4% that the specification holds at that power.

========================  =================  =================  =================  =================
figure                    SO1                SO2                SO3                SO4
========================  =================  =================  =================  =================
layout, commit            F3R, ``6f6e676``   F5R, ``bf6a3c2``   F8, ``9bb95cc``    F12, ``4f0aca5``
end, checks passed, time  FAIL, 2,729 s      FAIL, 21 passed,   FAIL, 22 passed,   OPEN, 25 passed,
                                             2,419 s            1,230 s            1,325 s
setup at SS               -59.9 ps, 17       -19.9 ps, 6        -10.3 ps, 9        -19.6 ps, 16
                          endpoints, TNS     endpoints          endpoints          endpoints
                          -0.160 ns
setup at TT / FF          +157.9 / +239.7    +165.0 / +234.5    +154.0 / +240.6    +175.5 / +247.7
                          ps                 ps                 ps                 ps
hold at SS / TT / FF      -2.3 / +1.6 /      -38.2 / -25.4 /    -6.5 / -7.0 /      -3.4 / -5.1 /
                          -11.6 ps           -18.3 ps           -8.9 ps            -3.5 ps
slew, pins over 0.32 ns   59 at SS, worst    13, worst 0.350    45 at SS, worst    40 at SS
                          0.356 ns           ns                 0.397 ns
port skew at SS (47 ps)   68 ps              85.8 ps            62.4 ps            63.9 ps
clock slew at TT (60 ps)  80.7 ps            88.2 ps            66.8 ps            68.9 ps
IR, VSS / VDD / VDD_CC    2.34 / 1.18 /      2.34 / 1.16 /      2.32 / 1.13 /      2.33 / 1.13 /
                          0.52%              0.51%              0.50%              0.50%
power                     67.9 mW            67.8 mW            67.9 mW            68.0 mW
router violations; LVS    23,161; 1,034      3,010; 61 shorts   0; pass            0; pass
                          shorts
========================  =================  =================  =================  =================

SO1 on F3R
----------

Setup missed on 17 of 22,730 endpoints, all into ingress stage 0, and hold on ``in_va[40]`` at SS
and four scan inputs at FF. SO1's record holds 52,388 cells at synthesis, and its power splits into
41.0 mW on VDD and 26.9 mW on VDD_CC. These items failed, each with its row in ``signoff/pending``:

- Slack, and electrical with 59 pins over the slew limit at SS.
- Clocks, with 21 of 487 port registers over 47 ps from their mean at SS and 47 clock pins at 80.7
  ps of slew at TT.
- Structure. ``mem_req_id[2]`` is a constant output and 82 inputs are unread, and no ``[[allow]]``
  entries existed yet.
- LVS (1,034 shorts, VDD to VDD_CC to VSS among them), DRC (15 rules broken in 58 of 288 windows)
  and routing, all from the router's open violations.
- Gatesim. Every bench run on both netlists reports one output with status 6 and an unknown tag at
  time 722.
- RTL. 541 RTL and 448 netlist registers had no partner, and 4,131 of 10,606 registers' next states
  were not proved.
- Crossings. The entry for ``scan_shift`` could match nothing, and without it ``--only crossings``
  passed every item (C2, not the clock-tree run of that name).

Antenna, equivalence, parasitics, corners, grid, macros, power and IR failed only on stale pending
rows, which were removed. On F3R's final netlist ``make scan-flush``, ``x-reset``, ``x-power`` and
``bist-netlist`` pass, ``make check-slvt`` counts 4,344 SLVT cells of 61,417 (7.1%), and ``make
check-utilization`` fails at 57.18% against 53 +- 2% (53.30% at placement).

Three items were mended without a new layout, each judged by ``signoff run --only`` on F3R:

- structure (S5, ``b187e63``). ``[[allow]]`` entries name the 82 input bits that the specification
  ignores (``apb_paddr[1:0]`` and bits 63:44 of each 64-bit word of a sector) and ``mem_req_id[2]``,
  which is 0 for every read ID.
- gatesim (G2, ``eb089ba``). The egress monitor judged ``out_valid`` from the first edge, while the
  registers still held random values, and now waits for the first reset to act. All 21 items pass on
  both netlists, and B5 shows the RTL benches still passing.
- rtl (N1, ``053347f``). ``memory_map`` had named each bit of a shared row after the row, so 35
  flip-flops had no RTL name. Synthesis now names them after their RTL registers, and on a fresh
  synthesis ``--only rtl`` went from 543 and 453 registers without a partner to none. F3R's netlist
  predates the change, so the item stays open on F3R.

SO2 on F5R
----------

rtl (46 of 34,038 compare points rest on random cycles), gatesim, structure and crossings now pass,
and rtl failed only on its stale pending row. All six setup misses are the ownership cache's
replacement read (``next_set`` to ``plru_early_q``). Hold misses on 84 to 152 endpoints in each
mode, the worst from ``scan_in[4]`` straight into a scan input, since routing took more than the
flow's 5 ps margin. Three scan inputs (``scan_in[4]`` to ``[6]``) reach their first flip-flop with
no buffer, because the stitch joins a port with no input buffer directly. Routing, DRC and LVS
follow from the 3,010 open violations. The project's checks on F5R's netlist pass, with 5,330 SLVT
cells of 55,944 (9.5%), and utilization fails at 55.71%.

.. image:: routed_f5r.png

SO3 on F8 and SO4 on F12
------------------------

On F8 routing, DRC and LVS failed only on stale pending rows. The deck finds nothing in its 58 of
288 windows beyond the 15 rules that stock blocks break too, and LVS finds no short and none of
56,416 nets open. VSS's worst drop is 16.3 mV at the second ownership macro. Setup misses run from
the walk cache's match register into the page walker's table, and the ECO stage that would have
repaired the hold misses did not run (ECO stage after detailed routing). 31 of 488 port registers
and 57 of 10,987 clock pins are over their limits.

SO4 ended SIGNOFF OPEN with routing, DRC and LVS among the 25 passed and slack, clocks and
electrical open. The hold margin at global routing took the worst hold miss at FF from 8.9 to 3.5
ps, and every miss left is an ``in_tag`` input into the ingress stage. Setup got worse on SO3's
path, so the setup margin did not survive routing. SO4's mutant survivors are the subject of the
specification's Verification section (Mutants), and the clock misses went on to Clock tree and scan
order at the fixed outline.

Not checked
-----------

- SO1 and SO2 judged layouts whose routing was stopped after one and two passes.
- N1's fix was judged on a fresh synthesis only, never on F3R.
- The ECO stage finished on none of these layouts, so no miss was repaired after routing.
