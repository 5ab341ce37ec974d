Detailed routing to the first finished layout
=============================================

These runs took the RTL of ``c31f025`` (depth 12, the outline for 53%, core 226.26 x 113.13 um)
through the clock tree, global routing and detailed routing, until F8 routed with no violation and
F12 repeated it with repair margins. A detailed-routing pass took up to 80 minutes and the router up
to 39 GB, so at most one router ran at a time and several runs were stopped to free the machine.
Slack at global routing is the flow's own estimate, and the router's counts are its own
(``DRT-0199``). Their sign-offs are in Sign-off of the first layouts.

========  ===========  ======================  ===================  ================  ==============
run       commit       change                  after the first      after the second  passes to none
                                               pass
========  ===========  ======================  ===================  ================  ==============
R2        ``b242577``  stock tree and routing  30,203               stopped           not reached
                       (First clock trees)
F2        ``b24debf``  D1's placement, layer   23,097               stopped           not reached
                       adjustments
F3R, F3D  ``aa23930``  clock-gate balance      23,161               3,831 (F3D)       not reached
F5R       ``9b9e428``  chains by clock gate,   20,819               3,010             not reached
                       cell padding
F6R       ``6c4d9cb``  M5 straps on the M3     17,640               not run           not reached
                       track grid
F8        ``9bb95cc``  F6's flow to the end    17,640               1,875             7
F12       ``4f0aca5``  setup and hold margins  17,650               1,772             7
                       at global routing
========  ===========  ======================  ===================  ================  ==============

F1 and F2, layer adjustments
----------------------------

F1 (``9d71e87``) took P7's placement into global routing with M2 to M7 adjustments of 0.5, 0.4, 0.3
and 0.2 in place of the platform's flat 0.25. After the tree, setup at SS was -127.6 ps and hold at
FF +10.0 ps (6,473 hold buffers by the repair's message, 7,747 by name). Global routing had not
removed its overflow after about 60 minutes, and F1 was stopped. P7's fence edges were packed to 90
to 100%. The same adjustments on D1's placement (F2, ``b24debf``, eight threads) cleared their
overflow in two extra iterations (M2 44.2%, M3 44.8%). F2's first pass took 69 minutes (peak 33.5
GB) and left 23,097 violations, most of them on M2 and M3::

  Viol/Layer          M1     M2     V2     M3     V3     M4
  Metal Spacing       54    432      0   3061      0    392
  Short                0   1359     49    676     55    338
  eolKeepOut           0   5094      0    737      0    922

We stopped its second pass at 10% so that F3 could take the machine.

F3, the clock-gate balance
--------------------------

On F2's tree at SS the ungated registers' median clock arrival was 653.8 ps (602 to 734 ps). The
registers behind 41 inferred gates arrived 25 to 95 ps before it, and the region's 975 registers 136
ps after it, because the region's ICGx1 drove its two subtree roots 56 and 89 um away. F3
(``aa23930``) adds the clock-gate balance (``flow/clock_balance.tcl``), which made that gate an
ICGx3 and put 54 buffers ahead of 41 gates:

=======================================  ================  ================
figure                                   F2 (``b24debf``)  F3 (``aa23930``)
=======================================  ================  ================
setup at SS / hold at FF after the tree  0.0 / -125.6 ps   0.0 / -50.2 ps
hold buffers after the tree              7,106             6,522
setup / hold after global routing        -52.5 / -38.5 ps  -5.9 / +0.7 ps
hold buffers after global routing        8,492             7,339
=======================================  ================  ================

Hold buffers are counted by name (``hold*``). The repair's own message gave 153 and 183 after the
tree and 698 and 817 at global routing, and R2's figure in the run table is still that message's.
The worst setup endpoint after global routing is the region gate's test enable, which every mode
holds by case analysis, so only the flow's SDC times it.

F3R stopped after one pass (``DETAILED_ROUTE_END_ITERATION=0``, 49 minutes, 23,161 violations, no
antenna violation) and went to GDS for SO1. F3D took the same global routing into the default 64
passes. Its second pass took 62 minutes (peak 37.8 GB) and left 3,831 violations, M3 spacing (1,281)
the largest group, and the third stood at 3,466 after half of it. The stock flow writes no database
before the router finishes, so F3D was stopped. In the first pass 46% of the M3 violations had a
supply net on one side. The second pass's markers were never written.

.. image:: routed_f3.png

Causes of the slow routing
--------------------------

F3R's 18,702 first-pass violations on M1 to M3 were matched to the cell under each marker. Scan
flip-flops carry 31% of them, and four multi-input cells draw far more than the average of about 0.3
a cell:

=======  ======  ==========  ======
cell     cells   violations  a cell
=======  ======  ==========  ======
AO221x1  191     459         2.40
OA33x2   42      66          1.57
OA222x2  182     160         0.88
AO32x1   490     391         0.80
OA211x2  3,787   2,364       0.62
SDFHx1   10,984  5,807       0.53
=======  ======  ==========  ======

The second cause is the number of cells. F3's 7,339 hold buffers (535 um2, 2.1% of the core) sit
almost all on scan paths, because the registers of each of the 170 clock gates are scattered and the
always-on chains change clock group at 5,208 of 9,636 shifts (1,034 with the capture more than 8 ps
after the launch).

F4, F5 and F6, chains, padding and straps
-----------------------------------------

F4 (``1f293ac``) orders each chain by clock gate (285 group changes in place of 5,208), takes the
hold margin to 5 ps and leaves AO221, OA33, OA222 and AO32 out of synthesis. Hold repair after the
tree ends met (+5.0 ps at FF, setup -22.3 ps), and ``make scan-flush`` passes on its netlist (SF4).
F5 (``9b9e428``) adds one site of padding on each side of every cell, and F5R stopped after two
passes and went to GDS for SO2.

After F5R's second pass, 1,155 of its 3,010 violations were M3 wires against a supply net. Each M5
strap stands on a via stack down to the M2 rails every 0.54 um, with an M3 pad 0.198 um wide, and
off the 36 nm track grid the pads ended 15 nm (VDD) and 3 nm (VSS) from the next M3 track, against
the 18 nm that M3 needs. F6 (``6c4d9cb``) moves every M5 strap so that its pad keeps 18 nm to both
tracks, with a pair pitch of 76 tracks (2.736 um in place of 2.7), and global routing found 2.5%
more M3 capacity.

=================================  ===============  ================  ================  ============
figure                             F3               F4                F5 (F5R)          F6 (F6R)
=================================  ===============  ================  ================  ============
hold buffers after global routing  7,339            2,369             1,320             not recorded
setup / hold after global routing  -5.9 / +0.7 ps   -21.9 / +5.1 ps   -87.7 / +5.0 ps   not recorded
instances after global routing     61,412           56,756            55,939            not recorded
wire; M2, M3 usage                 542 mm; 44.2%,   575 mm; 46.0%,    597 mm; 49.6%,    598 mm
                                   44.5%            47.4%             51.4%
first pass, violations             23,161 (F3D)     not run           20,819            17,640
M3 spacing; M3 shorts              2,926; 658       not run           2,684; 595        729; 290
M2 end-of-line keep-out            5,118            not run           3,948             4,050
first pass, CPU time               7 h 55 min       not run           6 h 34 min        7 h 45 min
=================================  ===============  ================  ================  ============

F6R's second pass was not run, and IR was not measured on the moved straps (SO2 read VSS at 2.34% on
F5R's grid, whose M5 straps are 1.3% denser).

F8, the first finished layout
-----------------------------

F8 is ``make final`` at ``9bb95cc`` on fourteen threads from synthesis. Global routing gave exactly
F6's 598,451 um of wire, and the route stage now writes the router's database after every pass, so a
stopped run still leaves a layout. The router went 17,640, 1,875, 1,053, 28, 3, 3 and 0 violations
in 71 minutes (12 h 16 min of CPU, peak 38.8 GB), with 484 mm of wire and 645,407 vias::

  [INFO DRT-0199]   Number of violations = 17640.
  [INFO DRT-0199]   Number of violations = 0.

The ECO stage did not finish, and the routed database went to fill unchanged (ECO stage after
detailed routing). On F8's final database ``make scan-flush``, ``x-reset``, ``x-power`` and
``bist-netlist`` pass, ``make check-slvt`` counts 5,067 SLVT cells of 56,472 (9.0%), ``make
check-size`` counts 56,472 cells and 8 macros, and ``make check-handoff`` passes on the 13 views.
``make check-utilization`` fails at 55.88% (14,302.8 um2 in 25,596.8 um2), which later fixed the
outline (Runs at the fixed outline).

.. image:: routed_f8.png

F10, F11 and F12, repair margins
--------------------------------

SO3 left setup at -10.3 ps, hold at -8.9 ps and 45 slew pins, and routing had moved F8's slack by up
to 10 ps for setup and 14 ps for hold against global routing's estimate. These runs gave global
routing's repair margins (``flow/pre_global_route.tcl``), each from F8's placement. F10
(``3ff8650``) took C1's tree with 12 ps of setup and hold margin and 20% of slew margin, F11
(``c6d259d``) the same on F8's tree, and F12 (``4f0aca5``) F8's tree with the setup and hold margins
alone. F10 and F11 were stopped at the start of detailed routing.

======================================  ===========  ==============  ==============  ===============
figure                                  F8           F10             F11             F12
======================================  ===========  ==============  ==============  ===============
slew buffers                            45           163             159             45
worst setup at the repair's first step  -6.3 ps      -64.0 ps        -91.6 ps        -91.5 ps
worst setup at its end                  +0.1 ps      -54.7 ps, 317   -63.7 ps, 267   +5.9 ps, 1
                                                     endpoints       endpoints       endpoint
hold buffers; worst hold at the end     64; +5.0 ps  983; -12.1 ps   740; -1.2 ps    274; +12.0 ps
======================================  ===========  ==============  ==============  ===============

With the slew margin the repair ended far short at the SRAM address inputs, so F12 keeps no slew
margin. F12 went on to GDS (``make final`` at ``4f0aca5``). The router went 17,650, 1,772, 1,081,
40, 4, 4 and 0 in 82 minutes (14 h 19 min of CPU, peak 39.1 GB), with 486 mm of wire and 647,596
vias. Its project checks pass as F8's did, with 5,059 SLVT cells of 56,800 (8.9%), and utilization
is 55.97%. SO4 signs it off, and its netlist is that of the netlist simulations (Netlist simulations
of F12).

Not checked
-----------

- No layout before F8 was routed to the end. R2, F2 and F3D were stopped in their second or third
  pass, F3R and F5R were cut short on purpose, and F4 and F6 were not routed in detail.
- The supply via stacks as a cause were tested only through F6's moved straps, and IR on those
  straps was first read by SO3 on F8.
- F3D's markers after its second pass were never written.
