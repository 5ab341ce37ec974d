Clock tree and scan order at the fixed outline
==============================================

SO4 left the clock's port skew (63.9 ps at SS against 47) and clock-pin slew at TT (68.9 ps
against 60) open, with 40 pins over the slew limit at SS. These runs took F13's placement
(``88bf96d``) through the tree stage alone, on four threads, and were measured with placement
parasitics, one corner a session. The measuring query counted 464 port registers by tracing
logic from the ``in_*``, ``out_*`` and ``mem_*`` ports, where sign-off counts 488, so the sets
differ a little.

C2, the tree rewritten
----------------------

``96a64bb`` moves each clock gate to the centre of its registers before the tree is built (the
region's gate to the nearest point outside the fence) and has the builder cluster registers
within 20 um (16 a group) and gates within 30 um, in place of the stock 50 and 84 um.
``2155ab1`` then gives each SRAM its own clock buffer beside the leaf it used to share (on F12
the walk cache's ``match_q`` shared leaf 115 with an SRAM pin, which launched it late by 89 ps
against the page walker's table), repairs clock slew to 50 ps at SS by sizing and repeaters,
and draws the port registers towards the registers' mean arrival. The flow constraints are
read after the tree is finished, since the port reference pin chosen on the unfinished tree
cost 45 ps of input hold in a first trial.

C3, scattered gates copied
--------------------------

Every register pin still over 60 ps in C2 sat behind the gate that clocks
``u_miss_queue.alloc_q``, 131 registers over 303 um, where neither a stronger driver nor a
repeater holds the slew. ``5faf598`` copies every gate whose registers span more than 60 um,
halving its registers along the longer side until each part spans under 40 um or holds fewer
than eight; each part gets a copy on the same clock, enable and test enable. On F13's placement
78 gates became 356 copies. The region's gate is never copied.

.. list-table:: Tree stage on F13's placement, SS / TT / FF
   :header-rows: 1

   * - 
     - stock tree (``d4aaace``)
     - C2 (``2155ab1``)
     - C3 (``5faf598``)
   * - port registers, worst from their mean
     - 90.4 / 87.2 / 81.1 ps
     - 57.4 / 47.1 / 42.0 ps
     - 68.0 / 62.7 / 57.3 ps
   * - port registers over 47 ps
     - 22 / 22 / 22
     - 9 / 0 / 0
     - 19 / 19 / 19
   * - register clock pins over 60 ps; worst
     - 74 / 14 / 12; 166.0 ps
     - 7 / 3 / 3; 140.2 ps
     - 0 / 0 / 0; 52.5 ps
   * - tree cell inputs over 60 ps; worst
     - 104 / 45 / 45; 180.7 ps
     - 2 / 1 / 1; 67.2 ps
     - 1 / 1 / 1; 85.6 ps
   * - worst setup / hold at SS
     - -7.5 / -49.9 ps
     - -54.9 / -38.4 ps
     - -12.2 / -6.6 ps
   * - worst hold at TT
     - -74.7 ps
     - -82.7 ps
     - -15.9 ps
   * - clock-tree cells
     - 
     - 1,731
     - 3,097
   * - tree stage
     - 4.6 min
     - 7.5 min
     - 8.5 min

C3's 19 late port registers (``u_sector_port`` and ``u_page_walker.walk_state``) hang under one
branch: ``clkbuf_4_13__f_clk_regs`` at (202, 48) um, on the fence's east edge, drives a
repeater at (129, 102) um. C2 and C3 ran with the fence script of ``88bf96d``, which sends an
always-on cell that the builder drops inside PD_CC to the edge nearest all its nets' pins;
``f107642`` sends a clock buffer towards its loads alone, and the next full run (F14) is the
first with both.

SC1, scan chains ordered by placement
-------------------------------------

F12's 40 slew pins at SS lie on ten nets: eight are scan hops of 62 to 103 um from an SDFHx1
output, with 29 more pins of their functional loads, and two are placement buffers' nets. The
flow's repair saw all ten just under the 320 ps limit on estimated wire (232 to 317 ps at global
routing), and extraction then put 18 to 32% more capacitance on them (326 to 390 ps at sign-off).
The old stitch ordered each domain in row bands and then gathered each clock gate's registers
in that order, so that neighbours in a group could stand a band apart.

``3ac1562`` makes each clock-gate group one short path (nearest neighbour, then 2-opt), joins
the groups end to end from ``scan_in`` to ``scan_out``, and buffers any hop over 20 um beside
its driving register (73 buffers). ``7f22135`` adds an AND with ``test_mode`` after each region
chain's clamp (Netlist simulations of F12). SC1 placed F13's floorplan with the new
stitch, and ``make scan-flush`` on its placed netlist shifted through all eight chains.

.. list-table:: Scan hops at placement (10,976 hops)
   :header-rows: 1

   * - 
     - F12
     - F13, old stitch
     - SC1
   * - scan wire
     - 45.9 mm
     - 43.9 mm
     - 29.8 mm
   * - hops over 20 / 50 / 100 um
     - 336 / 73 / 15
     - 252 / 83 / 11
     - 70 / 17 / 0
   * - unbuffered hops over 20 um
     - 322
     - 241
     - 5 (longest 43 um)
   * - worst SI slew on those hops at SS
     - 337 ps
     - 318 ps
     - 260 ps

Short hops between clock groups lost the wire delay that had covered the skew between gates:
on the old tree, hold buffers on shift paths rose from 109 to 181 with the new stitch. Four hops
of chain 6 were stretched to 42 and 43 um by the region's legalization after the stitch, and
are left to the ECO's slew repair.
