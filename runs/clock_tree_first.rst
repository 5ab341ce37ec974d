First clock trees
=================

We built the first clock trees on the placed database of P4 (depth 16, RTL of ``5fbc65e``),
copied into scratch variants, to choose the tree settings for the first full pass (R2). The
stage is ``make cts``: the eight SRAM clock pins leave the net before the tree and join the
nearest register leaf after it, the SDC is read again with ``clock_tree_built`` set, and setup
and hold are repaired at SS and FF.

CT1, the first attempt, legalized 223 buffers of the region's subtree outside the fence on VDD.
The fence script had skipped nets of type CLOCK and counted the tree's dummy loads as loads
outside the region. With both fixed (``f1a1db5``) every buffer of the subtree joined PD_CC.

What the tree does
------------------

The stock tree balances latency across the 180 inferred clock gates and the region's own gate
by delay buffers (61 in CT1). The registers then see 550 to 760 ps of insertion delay, and
every inferred gate's clock pin arrives 200 to 300 ps before the registers that launch its
enable, because the gate and its subtree stand between them. At the slow corner with placement
parasitics and M5 clock wires, before repair, CT1 showed::

  _94718_/ENA (ICGx1_ASAP7_75t_R)      1302.1 1649.9 -347.9 (VIOLATED)
  worst slack min -177.00

The 16 worst endpoints are the enables of the miss-queue entries' gates. Their logic alone is
about 900 ps long, and it was already near -100 ps with ideal clocks, so the tree only adds the
gate's early clock to an enable that the RTL makes too late.

Settings tried
--------------

Each variant started from the same placed database. Slack is before repair, at SS, with
placement parasitics (rows marked * used the platform's clock wire resistance, which reads
about 40 ps worse).

.. list-table:: Clock tree variants
   :header-rows: 1

   * - variant
     - change
     - delay buffers
     - register latency (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - CT1
     - stock builder, BUFx8 and BUFx12
     - 61
     - 553 to 757
     - -347.9
     - -177.0
   * - CT2 *
     - ``-no_insertion_delay``
     - 
     - up to 993
     - -518.3
     - -545.0
   * - CT3 *
     - no sink clustering, ``-balance_levels``
     - 52
     - up to 826
     - -397.0
     - -274.3
   * - CT4 *
     - region gate ICGx4 at the fence's south edge, BUFx12 to BUFx24
     - 39
     - up to 795
     - -424.7
     - -266.0
   * - CT5
     - every inferred gate upsized to ICGx3
     - 51
     - 450 to 700
     - -364.5
     - -197.8
   * - CT6
     - gates cloned to at most 24 registers each (266 clones)
     - 75
     - 550 to 800
     - -414.6
     - -201.9

None of them moved the gates' clock pins closer to their registers' latency. Stronger gates
shorten the whole tree but take the gates' clock pins earlier by as much, and clones sit in the
same shallow branch of the tree as the original gates. We kept the stock builder and moved the
cause to the RTL: a gate's enable must leave about 300 ps of slack at placement with ideal
clocks. The placed RTL of the first timing round still has 49 of 157 enables under that
(large-page TLB entries, page-walker registers, the sector port's response capture and the
page-walk cache), and the second timing round takes them on.

The first full pass
-------------------

R2 (``make final`` on a clean worktree of ``b242577``, 8 threads) built the stock tree and
repaired in a bounded way, so that the pass reaches routing:

- setup repair after the tree stopped after 400 moves, at -307.7 ps;
- hold repair inserted 8,445 buffers and ended at +10 ps, the flow's hold margin, at FF;
- the unbounded setup repair at global routing ran for 20 minutes at a flat -304 ps and was
  stopped. From ``45b17db`` it is bounded like the repair after the tree, and R2's routing stage
  ran again with that hook.

Global routing found no overflow, with 608,983 um of wire on 69,520 nets::

  M2              573554        233741           40.75%             0 /  0 /  0
  M3              695117        294441           42.36%             0 /  0 /  0
  M4              592749        163881           27.65%             0 /  0 /  0

Detailed routing was the wall. Its first pass over the whole block took 78 minutes on eight
threads while other runs shared the machine, and 40 minutes on twelve, and left 30,203
violations (23,080 at its end, before the checker's count)::

  [INFO DRT-0199]   Number of violations = 30203.

The first run was stopped in its second pass to free memory (36 GB). The second was limited to
``DETAILED_ROUTE_END_ITERATION = 1`` so as to stream a GDS early, but that count still runs the
second pass, which was stopped too, to leave the machine to the CI run before landing. R2 therefore gives no routed database, and no
sign-off run has been made on it. Before the next pass we will take the routing settings of the
closing notes for a flat block of this size (global-route layer adjustments that spread M2 and
M3) and judge them at global routing.

C1, leaf nets split and port registers trimmed
----------------------------------------------

SO2 missed the clock's port skew (85.8 ps against 47) and its slew at TT (88.2 ps against 60).
The registers behind one clock gate are scattered, and the tree builder leaves a leaf buffer at
its branch point, up to 109 um (half perimeter) from its registers on F8's tree. C1 (branch
``clk``, ``0e657e7``) adds two steps to ``flow/clock_balance.tcl`` after the clock-gate balance.
Each leaf net with a register clock pin over 50 ps at SS is split by position into groups of at
most 20 um, each with its own buffer at its centre. Each group of port registers that arrives
late is then fed from higher up the tree, and one that arrives early gets delay buffers. C1 ran
only the tree stage, on two threads, on a copy of F8's placement. Its figures come from a script
of the run with placement parasitics, not from sign-off:

.. list-table:: F8 and C1 after the clock tree and its repair
   :header-rows: 1

   * - 
     - F8
     - C1
   * - port registers over 47 ps from their mean at SS / TT / FF (of 488)
     - 28 / 28 / 11
     - 0 / 0 / 0
   * - port registers' spread from their mean at SS
     - -24.8 to +57.4 ps
     - -19.1 to +27.1 ps
   * - register clock pins over 60 ps at TT (of 10,995); worst
     - 20; 67.1 ps
     - 0; 51.6 ps
   * - clock-buffer input pins over 60 ps at TT; worst
     - 23; 93.0 ps
     - 69; 105.0 ps
   * - longest register leaf net
     - 108.9 um
     - 67.3 um
   * - setup / hold after repair (the stage's log)
     - +0.5 / +5.0 ps
     - +1.7 / +5.0 ps
   * - clock-tree buffers; cells
     - 1,848; 56,332
     - 1,970; 56,486
   * - time of the tree stage
     - 3.7 minutes
     - 16.7 minutes

C1 clears both misses in the estimate but moves the slew up a level, onto the inputs of the
buffers that drive the split leaves, whose nets are mostly wire. Which pins sign-off's slew item
reads was not confirmed. The worst port register stays 27 ps off its mean, and routing moved
port registers by up to 22 ps on F5R, so the margin is small. C1 was not routed and not merged,
because F8 was already routed with the tree of ``9bb95cc``. F10 later routed globally with C1's
tree (Detailed routing to the first finished layout).
