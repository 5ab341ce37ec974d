Clock tree and scan order at the fixed outline
==============================================

SO4 left the port skew (63.9 ps at SS against 47) and the clock-pin slew at TT (68.9 ps against 60)
open, with 40 pins over the slew limit at SS. These runs took F13's placement (``88bf96d``) through
the tree stage alone on four threads, measured with placement parasitics, one corner a session. The
query counted 464 port registers by tracing logic from the ``in_*``, ``out_*`` and ``mem_*`` ports,
where sign-off counts 488, so the sets differ a little.

C2 and C3, the tree rewritten and scattered gates copied
--------------------------------------------------------

``96a64bb`` moves each clock gate to the centre of its registers before the tree is built (the
region's gate to the nearest point outside the fence) and clusters registers within 20 um and gates
within 30 um, in place of the stock 50 and 84 um. ``2155ab1`` (C2) gives each SRAM its own clock
buffer (on F12 the walk cache's ``match_q`` shared a leaf with an SRAM pin and launched 89 ps late),
repairs clock slew to 50 ps at SS and draws the port registers towards the mean arrival. The flow
constraints are read after the tree is finished, since a port reference pin chosen on the unfinished
tree cost 45 ps of input hold in a first trial.

Every register pin still over 60 ps in C2 sat behind the gate of ``u_miss_queue.alloc_q``, 131
registers over 303 um. ``5faf598`` (C3) copies every gate whose registers span more than 60 um,
halving its registers until each part spans under 40 um or holds fewer than eight. On F13's
placement 78 gates became 356 copies. The region's gate is never copied.

=====================================  =====================  ==================  ==================
figure, SS / TT / FF                   stock tree             C2 (``2155ab1``)    C3 (``5faf598``)
                                       (``d4aaace``)
=====================================  =====================  ==================  ==================
port registers, worst from their mean  90.4 / 87.2 / 81.1 ps  57.4 / 47.1 / 42.0  68.0 / 62.7 / 57.3
                                                              ps                  ps
port registers over 47 ps              22 / 22 / 22           9 / 0 / 0           19 / 19 / 19
register clock pins over 60 ps; worst  74 / 14 / 12; 166.0    7 / 3 / 3; 140.2    0 / 0 / 0; 52.5 ps
                                       ps                     ps
tree cell inputs over 60 ps; worst     104 / 45 / 45; 180.7   2 / 1 / 1; 67.2 ps  1 / 1 / 1; 85.6 ps
                                       ps
worst setup / hold at SS               -7.5 / -49.9 ps        -54.9 / -38.4 ps    -12.2 / -6.6 ps
worst hold at TT                       -74.7 ps               -82.7 ps            -15.9 ps
clock-tree cells; tree stage           not recorded; 4.6 min  1,731; 7.5 min      3,097; 8.5 min
=====================================  =====================  ==================  ==================

C3's 19 late port registers (``u_sector_port`` and ``u_page_walker.walk_state``) hang under one
branch, ``clkbuf_4_13__f_clk_regs`` at (202, 48) um on the fence's east edge, which drives a
repeater at (129, 102) um. The fence script of ``88bf96d`` sends an always-on cell that the builder
drops inside PD_CC to the edge nearest all its nets' pins, and ``f107642`` sends a clock buffer
towards its loads alone. F14 is the first full run with both.

SC1, scan chains ordered by placement
-------------------------------------

F12's 40 slew pins at SS lie on ten nets, eight of them scan hops of 62 to 103 um from an SDFHx1
output. The flow's repair saw all ten just under 320 ps on estimated wire (232 to 317 ps), and
extraction put 18 to 32% more capacitance on them (326 to 390 ps at sign-off). The old stitch
ordered each domain in row bands and then gathered each gate's registers, so neighbours could stand
a band apart. ``3ac1562`` makes each clock-gate group one short path (nearest neighbour, then
2-opt), joins the groups from ``scan_in`` to ``scan_out``, and buffers any hop over 20 um (73
buffers). ``7f22135`` adds an AND with ``test_mode`` after each region chain's clamp (Netlist
simulations of F12). SC1 placed F13's floorplan with the new stitch, and ``make scan-flush`` on its
placed netlist shifted through all eight chains.

=================================  =============  ===============  =================
scan hops at placement (10,976)    F12            F13, old stitch  SC1
=================================  =============  ===============  =================
scan wire                          45.9 mm        43.9 mm          29.8 mm
hops over 20 / 50 / 100 um         336 / 73 / 15  252 / 83 / 11    70 / 17 / 0
unbuffered hops over 20 um         322            241              5 (longest 43 um)
worst SI slew on those hops at SS  337 ps         318 ps           260 ps
=================================  =============  ===============  =================

Short hops between clock groups lost the wire delay that had covered the skew between gates, and on
the old tree hold buffers on shift paths rose from 109 to 181. Four hops of chain 6 were stretched
to 42 and 43 um by the region's legalization after the stitch and were left to the ECO's slew
repair.
