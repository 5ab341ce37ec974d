Detailed routing to the first finished layout
=============================================

These runs took the RTL of ``c31f025`` (depth 12, the outline for 53%, core 226.26 x 113.13 um)
through the clock tree, global routing and detailed routing, until F8 routed with no violation
and F12 repeated it with repair margins. A detailed-routing pass took up to 80 minutes and the
router up to 39 GB, so at most one router ran at a time, and several runs were stopped to free
the machine. Slack at global routing is the flow's own estimate, and the router's counts are its
own (``DRT-0199``). Their sign-off runs are described in Sign-off of the first layouts.

.. list-table:: Detailed routing, router violations by pass
   :header-rows: 1

   * - run
     - commit
     - change
     - after the first pass
     - after the second
     - passes to none
   * - R2
     - ``b242577``
     - stock tree and routing (First clock trees)
     - 30,203
     - stopped
     - not reached
   * - F2
     - ``b24debf``
     - D1's placement, layer adjustments
     - 23,097
     - stopped
     - not reached
   * - F3R, F3D
     - ``aa23930``
     - clock-gate balance
     - 23,161
     - 3,831 (F3D)
     - not reached
   * - F5R
     - ``9b9e428``
     - chains by clock gate, cell padding
     - 20,819
     - 3,010
     - not reached
   * - F6R
     - ``6c4d9cb``
     - M5 straps on the M3 track grid
     - 17,640
     - not run
     - not reached
   * - F8
     - ``9bb95cc``
     - F6's flow to the end
     - 17,640
     - 1,875
     - 7
   * - F12
     - ``4f0aca5``
     - setup and hold margins at global routing
     - 17,650
     - 1,772
     - 7

F1, global routing on the stock legalizer's placement
-----------------------------------------------------

F1 took P7's placed database through the tree and into global routing at ``9d71e87``, which
gives M2 to M7 layer adjustments of 0.5, 0.4, 0.3 and 0.2 in place of the platform's flat 0.25.
After the tree and its repair setup at SS was -127.6 ps and hold at FF +10.0 ps (6,473 hold
buffers by the repair's message, 7,747 by name in the database). Global routing had not removed
its overflow after 30 extra iterations and part of a second round (about 60 minutes), and F1 was
stopped. F1 carries P7's packed fence edges (90 to 100% density). The same adjustments on D1's
placement (F2) cleared their overflow in two extra iterations.

F2, the first pass on D1
------------------------

F2 is D1's placed database through the tree, global routing and detailed routing at
``b24debf`` on eight threads. Global routing had no overflow (M2 44.2%, M3 44.8%). The first
pass took 69 minutes (peak 33.5 GB) and left 23,097 violations, against 30,203 in R2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    372      0    285      0     48      0     32      0
  EOL                  0    793      0    264      0    194      0     11      0      1      0      3
  Metal Spacing       54    432      0   3061      0    392      0    217      0     25      0     11
  Recheck             16   3557      0   2516      0    917      0    159      0     14      0      2
  Short                0   1359     49    676     55    338     43    246      3     90      4     12
  eolKeepOut           0   5094      0    737      0    922      0     78      0     15      0      0

The second pass reached 10% in 8.6 minutes, about 85 minutes for the pass, and F2 was stopped
so that F3 could take the machine. Most violations lie on M2 and M3. The power grid's via
stacks, every 0.54 um along M5 straps 1.35 um apart, were named as a possible cause but not
tested in F2 (F6 took it up).

F3, the clock-gate balance
--------------------------

F3 is D1's placement through the tree and global routing at ``aa23930``, which adds the
clock-gate balance (``flow/clock_balance.tcl``) between the tree and its repair. On F2's tree
at SS the ungated registers' median clock arrival was 653.8 ps (602 to 734 ps). The registers
behind 41 inferred gates arrived 25 to 95 ps before it, and the region's 975 registers 136 ps
after it, because the region's ICGx1 just south of the fence drove its two subtree roots 56 and
89 um away. The balance made that gate an ICGx3 (18 ps late) and put 54 buffers ahead of 41
gates. F2 and F3 differ only in that step:

.. list-table:: F2 and F3 after the tree and after global routing
   :header-rows: 1

   * - 
     - F2 (``b24debf``)
     - F3 (``aa23930``)
   * - after the tree and its repair: worst setup at SS / hold at FF
     - 0.0 / -125.6 ps
     - 0.0 / -50.2 ps
   * - hold buffers after the tree
     - 7,106
     - 6,522
   * - after global routing and its repair: worst setup / hold
     - -52.5 / -38.5 ps
     - -5.9 / +0.7 ps
   * - hold buffers after global routing
     - 8,492
     - 7,339
   * - global-routing overflow
     - 0 (M2 44.2%, M3 44.8%)
     - 0 (M2 44.2%, M3 44.5%)

Hold buffers are counted by name (``hold*``) in each database. The repair's own message
(``RSZ-0032``) gave 153 (F2) and 183 (F3) after the tree and 698 and 817 at global routing, and
R2's figure in the run table is still that message's. In both runs the worst setup endpoint
after global routing is the region gate's test enable (``u_cc_clock_gate.u_icg/SE``), and hold
repair after the tree stops with ``RSZ-0064`` on scan-in pins.

F3R and F3D, detailed routing of F3
-----------------------------------

F3R took F3 on with ``DETAILED_ROUTE_END_ITERATION=0`` on ten threads, so that detailed routing
stops after one pass, and then through fill, the final report and the GDS. The pass took 49
minutes and left 23,161 violations, and the antenna check found none. SO1 signs off this
layout. The violations (white crosses) spread over the always-on logic and are thin inside
PD_CC:

.. image:: routed_f3.png

F3D took F3's global routing (flow unchanged for this stage up to ``aab9e5f``) into detailed
routing with the default limit of 64 passes on eleven threads. The first pass gave exactly
F3R's 23,161 in 49 minutes. The second took 62 minutes (peak 37.8 GB) and left 3,831, with
spacing on M3 (1,281) the largest group::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  Metal Spacing       47     59      0   1281      0     58      0     16      0      1      0
  eolKeepOut           0    750      0    142      0    228      0     21      0      0      0

The third pass stood at 3,466 after half of it (22 minutes). The stock flow writes no database
before the router finishes, and at that pace it would not have finished in time for a sign-off
run in the session, so F3D was stopped and the machine given to F5R. In the first pass 46% of
the M3 violations had a supply net as one side, at the grid's via stacks. The markers of the
second pass were never written, so they were not read.

Causes of the slow detailed routing
-----------------------------------

F3R's 18,702 first-pass violations on M1 to M3 were matched to the cell under each marker. Scan
flip-flops carry 31% of them, and four multi-input cells draw far more than the average of
about 0.3 a cell:

.. list-table:: Router violations a cell on F3R, M1 to M3
   :header-rows: 1

   * - cell
     - cells
     - violations
     - a cell
   * - AO221x1
     - 191
     - 459
     - 2.40
   * - OA33x2
     - 42
     - 66
     - 1.57
   * - OA222x2
     - 182
     - 160
     - 0.88
   * - AO32x1
     - 490
     - 391
     - 0.80
   * - OA211x2
     - 3,787
     - 2,364
     - 0.62
   * - SDFHx1
     - 10,984
     - 5,807
     - 0.53

The second cause is the number of cells. F3's 7,339 hold buffers (535 um2, 2.1% of the core)
sit almost all on scan paths (3,147 scan inputs and 3,037 links between buffers). The registers
of each of the 170 clock gates are scattered over the core, so their groups spread over the
same range of clock arrival as the ungated registers (337 to 398 ps at FF, 10th to 90th
percentile), and the always-on chains change clock group at 5,208 of 9,636 shifts, 1,034 of them
with the capture clock more than 8 ps after the launch.

F4, chains grouped by clock gate
--------------------------------

F4 is the flow of ``f4`` (merged as ``1f293ac``) from synthesis to global routing on three
threads. Its chains are ordered by clock gate within each chain's slice (285 changes of group in
place of 5,208 on F3's placement), the hold margin is 5 ps in place of 10, and AO221, OA33,
OA222 and AO32 are left out of synthesis. It predates the register names of N1. Detailed routing
was not started, since a second router did not fit beside F3D's.

Hold repair after the tree ends met in F4 (+5.0 ps at FF, setup -22.3 ps at SS). Grouped chains
cost 6% more wire. Its figures at global routing stand beside F3's and F5's in the next table.

F5 and F5R, cell padding
------------------------

F5 is F4's flow with the register names of N1 and one site of padding on each side of every
cell in global and detailed placement (branch ``f5``, ``9b9e428``), to global routing on four
threads. F5R took it on with ``DETAILED_ROUTE_END_ITERATION=1`` on fourteen threads, so that
the router stops after two passes, and on to GDS for SO2.

.. list-table:: F3, F4 and F5 after the tree, at global routing, and in the first pass
   :header-rows: 1

   * - 
     - F3 (``aa23930``)
     - F4 (``1f293ac``)
     - F5 (``9b9e428``)
   * - hold buffers after the tree; after global routing
     - 6,522; 7,339
     - 2,242; 2,369
     - not recorded; 1,320
   * - worst setup at SS / hold at FF after global routing
     - -5.9 / +0.7 ps
     - -21.9 / +5.1 ps
     - -87.7 / +5.0 ps
   * - instances after global routing
     - 61,412
     - 56,756
     - 55,939
   * - global-routing wire; M2 and M3 usage; overflow
     - 542 mm; 44.2%, 44.5%; 0
     - 575 mm; 46.0%, 47.4%; 0
     - 597 mm; 49.6%, 51.4%; 0
   * - violations after the first pass; its CPU time
     - 23,161; 7 h 55 min (F3D)
     - not run
     - 20,819; 6 h 34 min (F5R)

The padding took the first pass's end-of-line keep-out markers on M2 from 5,118 to 3,948 and
its end-of-line markers from 801 to 597. Shorts stayed at about 1,350. The worst setup endpoint
is again the region gate's test enable, which ``test_mode`` drives and every mode holds by case
analysis, so only the flow's SDC times it. ``make scan-flush`` passes on F4's netlist after
global routing (SF4), so the chains grouped by clock gate shift.

F6 and F6R, straps on the M3 track grid
---------------------------------------

After F5R's second pass, 1,155 of its 3,010 violations were M3 wires against a supply net. Each
M5 strap stands on a via stack down to the M2 rails every 0.54 um, with an M3 pad 0.198 um wide.
The straps stood off the 36 nm track grid, so the VDD pads ended 15 nm and the VSS pads 3 nm
from a wire on the next M3 track, against the 18 nm that M3 needs (the markers' widths on M3
were 578 of 15 nm and 301 of 3 nm). F6 (branch ``f6``, merged as ``6c4d9cb``) moves every M5
strap so that its pad keeps 18 nm to both neighbouring tracks, and sets the pair pitch to 76
tracks (2.736 um in place of 2.7, which the grid generator needs for two equal halves). Global
routing then found 2.5% more M3 capacity. F6R ran one pass on fourteen threads:

.. list-table:: First detailed-routing pass
   :header-rows: 1

   * - 
     - F3D
     - F5R
     - F6R
   * - violations
     - 23,161
     - 20,819
     - 17,640
   * - M3 spacing
     - 2,926
     - 2,684
     - 729
   * - M3 shorts
     - 658
     - 595
     - 290
   * - M2 end-of-line keep-out
     - 5,118
     - 3,948
     - 4,050
   * - CPU time
     - 7 h 55 min
     - 6 h 34 min
     - 7 h 45 min

F6R's second pass was not run. IR was not measured on the moved straps (SO2 read VSS at 2.34%
on F5R's grid, whose M5 straps are 1.3% denser).

F8, the first finished layout
-----------------------------

F8 is ``make final`` at ``9bb95cc`` on fourteen threads from synthesis. Up to global routing its
flow is F6's, and global routing gave exactly F6's 598,451 um of wire. The route stage now writes
the router's database after every pass (``flow/pre_detail_route.tcl``), so that a stopped run
still leaves a layout. The router ended with no violations after seven passes in 71 minutes
(12 h 16 min of CPU, peak 38.8 GB), with 484 mm of wire and 645,407 vias::

  [INFO DRT-0199]   Number of violations = 17640.
  [INFO DRT-0199]   Number of violations = 1875.
  [INFO DRT-0199]   Number of violations = 1053.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

F6R's first pass had already shown the gain of the straps on the track grid. This machine ran
the same pass in 3 h 44 min of CPU, half of F6R's 7 h 45 min (23 minutes on fourteen threads).
The ECO stage that followed on the routed database did not finish, and the routed database went
to fill unchanged (ECO stage after detailed routing).

The project's checks on F8's final database and netlist: ``make scan-flush`` shifts through all
eight chains, ``x-reset``, ``x-power`` and ``bist-netlist`` pass, ``make check-slvt`` counts
5,067 SLVT cells of 56,472 (9.0%), ``make check-size`` counts 56,472 cells and 8 macros, and
``make check-handoff`` passes on the 13 views. ``make check-utilization`` fails at 55.88%
(14,302.8 um2 of cells and macros in 25,596.8 um2), which later fixed the outline (Runs at the
fixed outline).

.. image:: routed_f8.png

The picture is the routing view of F8's final report.

F10, F11 and F12, repair margins at global routing
--------------------------------------------------

SO3 left small timing misses (setup -10.3 ps, hold -8.9 ps, 45 slew pins) and the ECO stage
could not run. Routing had moved F8's slack by up to 10 ps for setup and 14 ps for hold against
global routing's estimate, so these runs had global routing's repair keep margins
(``flow/pre_global_route.tcl``), each from F8's placement on fourteen threads. F10 (branch
``clk``, ``3ff8650``) took C1's tree with 12 ps of setup and hold margin and 20% of slew margin,
F11 (``c6d259d``) the same margins on F8's tree, and F12 (``4f0aca5``) F8's tree with the setup
and hold margins alone. F10 and F11 were stopped at the start of detailed routing.

.. list-table:: Global routing's repair
   :header-rows: 1

   * - 
     - F8
     - F10
     - F11
     - F12
   * - slew buffers
     - 45
     - 163
     - 159
     - 45
   * - worst setup at the repair's first step
     - -6.3 ps
     - -64.0 ps
     - -91.6 ps
     - -91.5 ps
   * - worst setup at its end
     - +0.1 ps
     - -54.7 ps, 317 endpoints
     - -63.7 ps, 267 endpoints
     - +5.9 ps, 1 endpoint
   * - hold buffers added; worst hold at the end
     - 64; +5.0 ps
     - 983; -12.1 ps
     - 740; -1.2 ps
     - 274; +12.0 ps

F8's repair ran with no setup margin and 5 ps of hold margin. With the slew margin (F10, F11)
the repair ended far short at the SRAM address inputs. Without it (F12) only the region gate's
test enable, which every mode holds by case analysis, stayed within the margin, so F12 keeps no
slew margin. With the same margins C1's tree started 28 ps better than F8's (F10 against F11).

F12 ran on to GDS (``make final`` at ``4f0aca5``, fourteen threads). The router again ended with
no violations after seven passes (17,650, 1,772, 1,081, 40, 4, 4, 0) in 82 minutes (14 h 19 min
of CPU, peak 39.1 GB), with 486 mm of wire and 647,596 vias. Its project checks pass as F8's
did, with 5,059 SLVT cells of 56,800 (8.9%), and utilization is 55.97%. SO4 signs it off, and its
netlist is the one of the netlist simulations (Netlist simulations of F12).

What was not checked
--------------------

- No layout before F8 was routed to the end. R2, F2 and F3D were stopped in their second or
  third pass, F3R and F5R were cut short on purpose, and F4 and F6 were not routed in detail.
- The supply via stacks as a cause (F2) were tested only through F6's moved straps, and IR on
  those straps was first read by SO3 on F8.
- F3D's markers after its second pass were never written.
