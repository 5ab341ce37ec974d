Power grid and bumps
====================

The block has room for ten bump sites of the 48 um array, two rows of five, with the grid's offset
chosen so that the four middle-east sites stand over PD_CC and carry VDD_CC. That leaves six sites
for VDD and VSS. We chose the grid and the map from a static drop estimate at placement (``make
ir``, ``scripts/ir_estimate.tcl``).

The estimate is OpenROAD's ``analyze_power_grid`` on the placed design at the typical corner (0.7
V). Each bump feeds the M9 straps of its net under its 16 um pad, at the same points that the script
writes for sign-off's power sources. The workload's activity was not known yet, so every net toggles
in 15% of the cycles, and each macro draws 3.5 mW on top of its Liberty power. M8 and M9 take 0.4
ohm a square, as in sign-off. The limit is the specification's 2.4% at the workload's power. At that
activity P2 draws 52.0 mW from VDD (about 26 mW in the page-TLB macros) and 29.1 mW from VDD_CC
(about 26 mW in the ownership macros), and VSS returns 81.0 mW. The macro figures rest on a
typical-only model and are estimates.

Grid
----

We rebuilt P2's grid in three ways. The first grid's drop at the cells was many times that at the
bumps, so the M1 rails and the via stacks between thin, sparse straps dominated.

==============================================================================  =====  ======  =====
grid (width / pitch of each pair, um)                                           VDD    VDD_CC  VSS
==============================================================================  =====  ======  =====
M5 0.12/5.4, M6 0.288/5.4, M7 0.544/10.8, M8 and M9 1.6/8, few M6-M7 cuts       8.20%  3.59%   7.57%
M5 0.12/2.7, M6 0.288/2.7, M7 0.544/5.4, M8 and M9 1.8/6, M6-M7 cuts at 0.078   2.61%  1.84%   4.10%
M5 0.216/2.7, M6 0.288/2.7, M7 0.544/2.7, M8 and M9 2.0/6, M6-M7 cuts at 0.078  2.03%  0.74%   3.54%
==============================================================================  =====  ======  =====

We kept the last grid. M7 is already at the widest size that its width table allows and M8 at its
maximum of 2 um. Global routing of P1 used 0.3% of M7 and 14% of M6, so the denser straps cost
little routing. The M8 and M9 pitch of 6 um divides the bump pitch, so every pad covers two or three
straps of each rail of its pair.

Bump map
--------

Rows run south (y = 36.21 um) to north (y = 84.21 um), sites west to east at x = 36, 84, 132, 180
and 228 um.

===  =================  =================  =====  =====
map  south row          north row          VDD    VSS
===  =================  =================  =====  =====
A    VSS VDD CC CC VSS  VDD VSS CC CC VSS  4.46%  2.97%
B    VSS VDD CC CC VDD  VDD VSS CC CC VSS  2.03%  3.54%
===  =================  =================  =====  =====

Map A leaves VDD with no site east of PD_CC, so the egress strip and the channels draw VDD across
150 um of grid. We chose map B, which has the lower worst drop. VDD_CC stays at 0.74% with either.
P4 was built with the kept grid and map B:

======  ==========  =====  ===============  =================  ==========
net     power (mW)  bumps  worst drop (mV)  average drop (mV)  worst drop
======  ==========  =====  ===============  =================  ==========
VDD     52.0        3      14.0             7.9                2.00%
VDD_CC  29.0        4      5.2              2.4                0.74%
VSS     81.0        3      24.0             15.0               3.43%
======  ==========  =====  ===============  =================  ==========

``make ir`` also writes the sources for sign-off's ``[power]`` table (``sources.toml`` beside the
report), two M9 points under each pad. P4 placed with a WNS of -185 ps against -141 ps for P3 on the
old grid. A further placement of the same RTL with M5 and M6 back at a 5.4 um pitch gave -299 ps and
-8.9 ns against P4's -13.1 ns. In all three the worst path runs into the ingress credit registers,
whose place swings between the west and east pins, so the grid's cost in timing lies within that
spread.

What stayed open
----------------

VSS misses the limit in both maps. It carries 1.6 times the current of VDD on the same number of
sites, and no VSS site stands over PD_CC, so the region's return current crosses the fence on the
bridged M8 and M9 straps. The figure assumes 15% activity everywhere and falls with the workload's
real activity. If it still misses, the remedies are wider VSS straps inside PD_CC, which need straps
of our own, or a VSS site inside the 2 x 2 block, which the plan reserves for VDD_CC. Sign-off at
the workload's activity later read VSS at 2.34% (SO1) down to 2.18% (SO10 onwards), inside the 2.4%
limit.
