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
