First clock trees
=================

We built the first clock trees on P4's placed database (depth 16, RTL of ``5fbc65e``), copied into
scratch variants, to choose the tree settings for the first full pass (R2). The stage is ``make
cts``. The eight SRAM clock pins leave the net before the tree and join the nearest register leaf
after it, and setup and hold are repaired at SS and FF.

CT1, the first attempt, legalized 223 buffers of the region's subtree outside the fence on VDD,
because the fence script skipped nets of type CLOCK and counted the tree's dummy loads as loads
outside the region. With both fixed (``f1a1db5``) every buffer of the subtree joined PD_CC.

Tree settings (CT1 to CT6)
--------------------------

The stock tree balances latency across the 180 inferred clock gates and the region's gate by delay
buffers (61 in CT1). The registers see 550 to 760 ps of insertion delay, and every gate's clock pin
arrives 200 to 300 ps before the registers that launch its enable. At SS with placement parasitics,
before repair, CT1 showed::

  _94718_/ENA (ICGx1_ASAP7_75t_R)      1302.1 1649.9 -347.9 (VIOLATED)
  worst slack min -177.00

The 16 worst endpoints are the enables of the miss-queue entries' gates, whose logic alone is about
900 ps long. Each variant below started from the same placement. Rows marked * used the platform's
clock wire resistance, which reads about 40 ps worse.

=======  =======================  =============  ====================  ==============  =============
variant  change                   delay buffers  register latency      setup WNS (ps)  hold WNS (ps)
                                                 (ps)
=======  =======================  =============  ====================  ==============  =============
CT1      stock builder, BUFx8     61             553 to 757            -347.9          -177.0
         and BUFx12
CT2 *    ``-no_insertion_delay``                 up to 993             -518.3          -545.0
CT3 *    no sink clustering,      52             up to 826             -397.0          -274.3
         ``-balance_levels``
CT4 *    region gate ICGx4 at     39             up to 795             -424.7          -266.0
         the fence's south edge,
         BUFx12 to BUFx24
CT5      every inferred gate      51             450 to 700            -364.5          -197.8
         upsized to ICGx3
CT6      gates cloned to at most  75             550 to 800            -414.6          -201.9
         24 registers each (266
         clones)
=======  =======================  =============  ====================  ==============  =============

None of them moved the gates' clock pins closer to their registers' latency. Stronger gates shorten
the tree and take the gates' clock pins earlier by as much, and clones sit in the same shallow
branch as the original gates. We kept the stock builder and moved the cause to the RTL, so that a
gate's enable leaves about 300 ps of slack at placement with ideal clocks. The first timing round
still had 49 of 157 enables under that, and the second round took them on (Placement timing rounds
at 12 entries).

R2, the first full pass
-----------------------

R2 (``make final`` on a clean worktree of ``b242577``, 8 threads) built the stock tree and repaired
in a bounded way so that the pass reaches routing. Setup repair after the tree stopped after 400
moves at -307.7 ps, and hold repair inserted 8,445 buffers and ended at +10 ps at FF. The unbounded
setup repair at global routing ran for 20 minutes at a flat -304 ps and was stopped, and from
``45b17db`` it is bounded too. Global routing found no overflow, with 608,983 um of wire::

  M2              573554        233741           40.75%             0 /  0 /  0
  M3              695117        294441           42.36%             0 /  0 /  0

The first detailed pass took 78 minutes on eight threads beside other runs (40 on twelve) and left
30,203 violations. Both tries were stopped in the second pass for memory (36 GB) and for the CI run
before landing, so R2 gives no routed database and no sign-off.

C1, leaf nets split and port registers trimmed
----------------------------------------------

SO2 missed the port skew (85.8 ps against 47) and the clock slew at TT (88.2 ps against 60). The
tree builder leaves a leaf buffer at its branch point, up to 109 um from its registers on F8's tree.
C1 (branch ``clk``, ``0e657e7``) splits each leaf net with a register clock pin over 50 ps at SS
into groups of at most 20 um, each with its own buffer, and then feeds late port-register groups
from higher up and gives early ones delay buffers. It ran the tree stage alone on a copy of F8's
placement, measured by a script with placement parasitics:

==================================================================  ===============  ===============
figure                                                              F8               C1
==================================================================  ===============  ===============
port registers over 47 ps from their mean at SS / TT / FF (of 488)  28 / 28 / 11     0 / 0 / 0
port registers' spread from their mean at SS                        -24.8 to +57.4   -19.1 to +27.1
                                                                    ps               ps
register clock pins over 60 ps at TT (of 10,995); worst             20; 67.1 ps      0; 51.6 ps
clock-buffer input pins over 60 ps at TT; worst                     23; 93.0 ps      69; 105.0 ps
longest register leaf net                                           108.9 um         67.3 um
setup / hold after repair                                           +0.5 / +5.0 ps   +1.7 / +5.0 ps
clock-tree buffers; cells                                           1,848; 56,332    1,970; 56,486
time of the tree stage                                              3.7 minutes      16.7 minutes
==================================================================  ===============  ===============

C1 moves the slew up a level, onto the buffers that drive the split leaves. Which pins sign-off's
slew item reads was not confirmed, and routing moved port registers by up to 22 ps on F5R, so the
margin is small. C1 was not routed or merged, and F10 later routed globally with its tree (Detailed
routing to the first finished layout).
