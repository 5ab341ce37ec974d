Runs at the fixed outline
=========================

The outline was fixed at RTL freeze from F8's routed area of cells and macros, 14,302.8 um2,
which fills 53% of a core of 232.20 x 116.10 um (4,300 sites by 430 rows, 2:1 west to east).
With the margin of 2.16 um the die is 236.52 x 120.42 um, 28,481.7 um2. The bump grid keeps its
origin, so the VDD_CC block of four sites stays centred at (149.0, 60.21) um, which is now also
the core's vertical centre. ``flow/config.mk`` takes this outline from ``b00337e`` on.

F7, a larger outline
--------------------

F5R's final database holds 14,261 um2 of cells and macros, 55.71% of the core, because the flow
adds hold and port buffers after the scan netlist has been measured. F7 (branch ``f7``,
``3ceafdd`` and ``20bb03a`` on the flow of ``6c4d9cb``) sized the core from that routed area
instead: 4,275 sites by 428 rows (230.85 x 115.56 um, die 235.17 x 119.88 um with the same
2.16 um margin and bump origin). Its stitch also gave every scan input without a load its own
BUFx2 at the port, since port buffering runs before the stitch and skips such ports (all eight
``scan_in`` ports, three of them SO2's electrical miss). F7 ran from synthesis to global routing
on two threads, and the floorplan check passed.

.. list-table:: F6 and F7 at global routing
   :header-rows: 1

   * - 
     - F6
     - F7
   * - utilization after global routing
     - 55.88%
     - 53.68%
   * - cells; cell area
     - 56,467; 8,685 um2
     - 56,611; 8,703 um2
   * - hold buffers after the tree; after global routing
     - 690; 64
     - 1,397; 240
   * - detailed-placement HPWL; global-routing wire
     - 361 mm; 598 mm
     - 411 mm; 664 mm
   * - M2 and M4 usage
     - 50.2%, 38.9%
     - 55.4%, 46.3%
   * - worst setup at SS after global routing and its repair
     - +0.1 ps
     - -64.2 ps on 218 endpoints (the miss queue's ``wait_index``)

The larger core cost 11% more wire and more routing usage, not less, and twice the hold buffers.
We did not find the cause in that session, so F7 was not merged and the runs up to F12 kept
F6's outline. The scan-input buffer was held back too, because it changes the stitch under a
routing run that had already started. The next section takes F7 up again.

F7 against F6, read again
-------------------------

F7 had tried nearly the same outline (230.85 x 115.56 um) on F6's flow and lost 11% of wire and
64 ps of setup at global routing. F7's branch and databases are gone, so F7 itself cannot be
read any more. Its flow was F6's with two changes: the outline, and a BUFx2 at each scan input
in the stitch. F13 repeats the first change alone, on the flow of ``88bf96d``, and F12's
placement (F6's flow up to global routing, whose global routing gave exactly F6's wire) stands
for F6. The figures below come from one query of each ``3_place.odb`` (half-perimeter wire
of each net's pins by class, and the mean position of each unit's cells):

.. list-table:: Placement, F12's outline against the fixed outline
   :header-rows: 1

   * - 
     - F12 (F6's flow)
     - F13
   * - core
     - 226.26 x 113.13 um
     - 232.20 x 116.10 um
   * - signal HPWL, scan HPWL, clock HPWL
     - 269.5, 78.0, 13.1 mm
     - 262.9, 75.3, 12.3 mm
   * - macros
     - page TLB at x 12.2 / 48.9, y 15.1 / 61.4; ownership row at y 38.9
     - the same positions
   * - PD_CC fence
     - (97.6, 25.2) to (200.4, 95.7)
     - the same
   * - north port span (``mem_rsp_data``)
     - x 114.8 to 139.3 um
     - the same
   * - walk cache, page walker, miss queue centroids
     - (98.1, 104.9), (108.0, 104.1), (128.1, 72.1)
     - (111.3, 106.9), (117.5, 102.2), (135.1, 75.8)
   * - wire after global routing
     - 598.5 mm (F8)
     - 583.4 mm

The macros, the fence and the port spans are placed from the bumps, the core's west edge and
the region's edge, so the larger core left them where they were, and the extra 6 um of width and
3 um of height went to the east and north channels. The logic moved a few microns east and
north into that room, and wire fell by 2.5% instead of rising by 11%. The outline was therefore
not F7's cause. Of F7's changes only the scan-input buffer is left, and F7 was also the only run
on two threads. Neither was tested again, since the stitch has been rewritten since (see F14).

F13, the first full run at the fixed outline
--------------------------------------------

F13 is the flow of ``88bf96d`` from synthesis (``make cts``, then ``make route``, ten threads):
the fixed outline, hold repaired at SS, TT and FF from the tree on (``d4aaace``), the ECO in the
route stage's session, and the fence rule below.

The first tree at this outline (``d4aaace``) left always-on clock buffers up to 150 um from
their registers. The tree builder puts branch buffers where their subtree's centre is, and for
subtrees with registers north and south of PD_CC that lies inside the fence. The fence script
then moved each such cell out by its nearest edge, which for ``clkbuf_5_27_0_clk_regs`` was the
east edge at x = 202.3 um, while its nine leaf buffers stood in the north channel at x = 117 to
159 um. The register ``u_sector_port.outstanding[3]`` was then clocked 280 ps after the tree's
mean, and hold repair stopped at -75.3 ps. From ``88bf96d`` a cell inside the fence leaves by
the edge that is nearest its nets' other pins. After that fix the tree stage still ended at
-71.6 ps of setup and -25.6 ps of hold, with ten clock nets longer than 100 um, the longest
153 um (leaf nets of the gate ``_41122_``).

Global routing found no overflow (M2 45.9%, M3 46.2%) with 583.4 mm of wire. Its repair ended at
-72.0 ps on the region gate's test enable, which every sign-off mode holds by case analysis, and
left hold at -36.8 ps on the sector port's ``outstanding`` registers after 513 hold buffers. The
router ended with no violations after eight passes (17,822, 1,924, 1,130, 30, 6, 5, 5, 0) in 90
minutes on ten threads (peak 38.5 GB), against F12's seven passes from 17,650. The routed
database holds 14,342.0 um2 of cells and macros, 53.20% of the core, so the fixed outline meets
the utilization target where F12 read 55.97%.

The ECO then ran in the router's session for the first time. Its extraction read, over the
three corners::

  ECO before
  worst slack max -51.3
  worst slack min -36.9
  tns max -177.7

with slew misses up to 367 ps on a repair clone's enable and on cells of PD_CC. The repair
resized 17 cells, added 225 hold buffers and left 578 nets to route again. The router's second
call then rebuilt its guides and track assignment for the whole die, as the first had, and its
first pass stood at 0 violations after 10% with 32.6 GB in use, again the memory of a full
pass. We stopped it there, so that F14 could route: two such routers do not fit in the
machine's 47 GB. So inside the session the router does take the existing wires as they are
(no violation where E2's new session had made hundreds), but it still visits every part of the
die, and an ECO costs about one full pass of time and memory.

.. image:: routed_f13.png

The picture is the routing view of F13's final report, without the ECO.

F14, the release layout
-----------------------

F14 is the flow of ``7f22135`` in a variant of its own (``FLOW_VARIANT=rel``), built by make from
an empty variant: ``make cts`` on five threads, ``make route`` on fourteen, and ``make signoff``.
Beside F13's flow it carries the tree rewrite and the gate copies (C2, C3), the fence rule for
clock buffers (``f107642``) and the scan order by placement with the ``test_mode`` gate on the
region's chains (SC1). Its detailed routing was started once more from its finished global
routing after a stop for memory, with the stage's own command (``do-5_2_route``), since a second
router beside F13's ECO would not fit.

The tree stage copied 78 gates into 359 more, moved 124 gates to the centre of their loads,
made 66 drivers stronger and added 8 repeaters for slew, and fed 14 port-register leaves one
stage higher. It ended at -26.4 ps of setup and -77.3 ps of hold. Global routing found no
overflow (M2 45.6%, M3 46.4%) with 583.2 mm of wire. Its repair left setup at -104.7 ps on the
chip enable of an ownership macro and hold at -61.9 ps on ``u_sector_port.outstanding[3]``, after
1,719 hold buffers. That hold miss is a clock skew: the register is clocked 207 ps after the gated
group that launches into it (TT, global-routing parasitics), on a branch that still runs from the
fence's east edge at (202, 48) um across the north channel, and the 88 ps of setup slack on the
same endpoint leaves no room to delay the data at all three corners.

The router's first pass ended at 20,450 violations in 27 minutes (F13: 17,822). In its second
pass, at 60% of the die with 10,743 violations and 41.8 GB in use, the kernel's memory killer
stopped it::

  Out of memory: Killed process 29997 (openroad.bin) total-vm:43949812kB, anon-rss:43274108kB

A CI check of the repository was running beside it, paused by a guard whenever free memory fell
under 3 GB. The guard knew the check's jobs by their paths, and it missed the compiler of the
check's Verilator build, which kept running and growing; the router, as the largest process, was
the one killed. A new detailed routing of F14 takes about 100 minutes and its ECO about 30 more,
and that time was not left before this layout had to be signed off, so F14 stops at its global
routing. F13's clean routed database goes on to GDS without its ECO instead, as ``ECO=0`` does
(``5_2_route_drt.odb`` as the routed database, then fill, the final report and the GDS), and it
is the layout that SO5 signs off.

F14's tree, measured with placement parasitics after the tree stage (the query of C2 and C3),
already meets the clock item's bars there: port registers within 46.5 ps of their mean at SS,
44.4 at TT and 41.7 at FF (none of 464 over 47 ps), no register clock pin over 60 ps at any
corner (worst 55.9 ps at SS), the walk cache's ``match_q`` and the page walker's table clocked
within 16 ps of each other, and hold at -97.5 ps before repair. A further fence rule that sent a
clock buffer to the centre of its loads was tried on F14's placement at the tree stage and ended
that stage at -98.6 ps of setup and -112.9 ps of hold, against -26.4 and -77.3 ps, so it was not
kept.

SO5
---

SO5 is ``signoff run signoff/pastoral_otc.toml -D variant=base --record -j 11`` at ``ad57de7`` on
F13's layout, GDS and synthesized netlist (flow of ``88bf96d``, no ECO), with the layout and
netlist checks (NS2) beside it. It took 1,392 s and ended in SIGNOFF OPEN with 25 checks passed
and slack, clocks and electrical open. ``runs/signoff.csv`` is as ``--record`` wrote it.

.. list-table:: SO5 against SO4
   :header-rows: 1

   * - 
     - SO4 (F12, old outline)
     - SO5 (F13, fixed outline)
   * - setup at SS
     - -19.6 ps, 16 endpoints
     - -47.1 ps, 4 endpoints (``mem_rsp_id`` into ``u_sector_port.drop`` and ``outstanding``)
   * - hold at SS / TT / FF
     - -3.4 / -5.1 / -3.5 ps
     - -10.2 / -20.6 / -36.1 ps (212 endpoints at FF)
   * - slew at SS
     - 40 pins over, worst 0.390 ns
     - 28 pins over, worst 0.367 ns (a repair clone's enable)
   * - port skew at SS / clock-pin slew at TT
     - 63.9 ps / 68.9 ps
     - 107.8 ps (86 of 488 over) / 173.9 ps (4 pins, ``u_miss_queue.alloc_q``)
   * - IR drop, VSS / VDD / VDD_CC
     - 2.33 / 1.13 / 0.50%
     - 2.22 / 1.12 / 0.50% (15.5 mV at ownership way 1); 68.0 mW
   * - die area, utilization
     - 27,081.6 um2, 55.97%
     - 28,481.7 um2 (the goal passes), 53.20%
   * - wire, cells
     - 486 mm, 56,800
     - 473 mm, 57,117

The goals, routing (no open among the signal nets), DRC (no marker beyond the rules that stock
blocks break, in 63 of 312 windows), LVS, equivalence, the RTL-to-netlist match, crossings, the
bench on RTL and netlists, coverage and mutants (28 of 30 and 19 of 20) pass. VSS keeps 0.18% of
its 2.4% budget, more than the 0.1% below which a grid remedy would be taken, so the grid stays.

Every open item is F13's tree and its missing ECO. The sector port's registers hang on the
branch that the fence sent to its east edge: ``u_sector_port.mem_req_valid`` is clocked 108 ps
after the mean at SS, which narrows the window of the ``mem_rsp_id`` inputs from both sides, and
the four scattered ``alloc_q`` leaves behind one clock gate give the slew at TT. C3's gate copies
and the fence rule for clock buffers are meant for both, but they are only in F14, which was not
routed.

F15, F14's tree kept through the repair
---------------------------------------

F15 is F14's variant from its tree stage on, with the flow of ``62a3fbd``: ``make signoff
FLOW_VARIANT=rel NUM_CORES=12`` in a clean checkout, which found F14's synthesis, placement and
tree up to date and started at global routing (that stage alone on fourteen threads).

F14's global-routing repair had swapped eleven of the 3,055 cells that drive clock nets, all
from RVT to SLVT: the clock port's buffer and its repeater, which every register shares, and the
nine buffers from the root of the gates' tree down to the region's clock gate
``u_cc_clock_gate.u_icg``. On the path to an ownership macro's clock pin those nine took
463.0 ps at SS after the tree stage and 275.8 ps after the repair (placement parasitics), so
PD_CC and its SRAMs were clocked 187 ps earlier than the tree had balanced them. That was the
-104.7 ps on the chip enable of ``u_cc.u_own_cache.u_way3.u_ram``. The same swaps made the
launch of the gated sector-port registers earlier, and F14's hold repair began at -173.9 ps on
``u_sector_port.outstanding[3]``, against -77.3 ps at the end of the tree stage. From
``62a3fbd`` the buffers and inverters of the tree (2,525 cells) are dont-touch before the
repair of global routing, and the ECO inherits that from the database.

.. list-table:: Global routing's repair, F14 against F15 (as the flow's repair reports it)
   :header-rows: 1

   * - 
     - F14
     - F15
   * - setup after repair
     - -104.7 ps, ``u_way3.u_ram/ce_in``
     - -9.5 ps, ``scan_out[6]`` (3 endpoints)
   * - hold endpoints before repair, worst
     - 1,108, -173.9 ps
     - 688, -93.7 ps
   * - hold after repair
     - -61.9 ps, 1,719 hold buffers
     - -76.1 ps at ``u_sector_port.rsp_id[3]``, 473 hold buffers
   * - cells resized, of them to another Vt
     - 265, 216
     - 254, 205
   * - overflow
     - 0
     - 0

The hold repair stops on the ``mem_rsp_id`` inputs, and its log gives no reason. Our reading,
not tested: the input buffer of ``mem_rsp_id[3]`` drives both ``rsp_id[3]`` and the compare that
sets ``outstanding``, and in a query of F15's ``5_1_grt.odb`` (placement parasitics) the
``outstanding`` registers miss setup at SS (-13.8 ps) and hold at FF (-90.6 ps) at once, so a
buffer on that net that also delays the compare breaks its setup. Probe H1 (below) measured
that window on the final layout.

The router ended with no violations after ten passes (18,828, 2,178, 1,227, 37, 8, 6, 6, 1, 1,
0) in 145 minutes on twelve threads, with a peak of 43.0 GB. The ECO's extraction then read, over
the three corners::

  ECO before
  worst slack max -10.1
  worst slack min -84.1
  tns max -37.3

with 103 pins over the 320 ps slew limit, the worst 551.8 ps at the enable of the clock gate
``_83477_`` and its five copies. Its repair added 17 buffers in 12 nets for slew, swapped two
cells to a faster Vt (setup -6.6 ps left) and added no hold buffer (hold -57.0 ps left on 13
endpoints, RSZ-0064), and 73 nets lost their wires. The router's pass in the same process then
stood at 167 violations at 30% of the die after 10 minutes, with 41.6 GB in use. So the router
takes up the whole die again inside its own process too, and makes new violations there as E2's
new process did (432 at 30%). Its later passes would have taken about an hour more, which was
not left for this layout, so we stopped it and F15 went on from ``5_2_route_drt.odb`` (the
routed database before the ECO) as F13 did: that file as ``5_2_route.odb``, then fill, the final
report and the GDS.

.. image:: routed_f15.png

The picture is the routing view of F15's final report (final stage of ``76a4963``).

SO6 and SO7, sign-off on F15
----------------------------

SO6 is ``make signoff FLOW_VARIANT=rel`` at ``62a3fbd`` on that layout. Its layout checks pass:
58,658 cells, 5,332 of them SLVT (9.1%), and 54.06% of the core in cells and macros. The
netlist simulations on F15's final netlist pass, the four-state power run among them, so the
``test_mode`` gate on the region chains' ``scan_out`` cleared NS2's miss. Sign-off ended in
SIGNOFF FAIL, with grid and ir failed besides the open slack, clocks and electrical::

  grid  pins  2525 supply pins are on no net of their kind (global_connect ties cells that were added late)
  ir    run   the current of clkbuf_leaf_0_clk, clkbuf_regs_2_pclk, clkbuf_regs_1_clk and 2522 more cannot be counted

The 2,525 cells are exactly the tree buffers made dont-touch at global routing, and
OpenROAD's ``global_connect`` passes over dont-touch instances. The final report's connection
from ``76a4963`` releases the flag first (nothing is repaired after it), and SO7 is the same
command at that commit, which ran the final stage again on the same routed database.

SO7 took 1,588 s and ended in SIGNOFF OPEN with 25 checks passed, grid and ir among them, and
slack, clocks and electrical open. ``runs/signoff.csv`` is as its ``--record`` wrote it.

.. list-table:: SO7 (F15) against SO5 (F13)
   :header-rows: 1

   * - 
     - SO5 (F13)
     - SO7 (F15)
   * - setup at SS
     - -47.1 ps, 4 endpoints (``mem_rsp_id`` into ``u_sector_port``)
     - -10.1 ps, 3 endpoints (``u_cc.u_own_resolve.touch_valid_q`` into ``u_way1.u_ram/we_in``)
   * - hold at SS / TT / FF
     - -10.2 / -20.6 / -36.1 ps (212 endpoints at FF)
     - -90.1 / -62.4 / -53.7 ps (10, 11 and 13 endpoints), all behind ``mem_rsp_id``
   * - slew at SS
     - 28 pins over, worst 0.367 ns
     - 100 pins over, worst 0.552 ns (enable of ``_83477_`` and its five copies)
   * - port skew at SS / TT / FF
     - 107.8 / 93.0 / 81.4 ps (86 of 488 over at SS)
     - 69.1 / 47.1 / 38.8 ps (2 of 485 over at SS, ``u_large_tlb.base_q[23][20]``)
   * - clock-pin slew at TT
     - 173.9 ps
     - 48.7 ps (met)
   * - IR drop, VSS / VDD / VDD_CC
     - 2.22 / 1.12 / 0.50%, 68.0 mW
     - 2.19 / 1.14 / 0.50%, 67.8 mW
   * - cells, utilization, wire
     - 57,117, 53.20%, 473 mm
     - 58,658, 54.06%, 473 mm

The tree of C3 with the swaps kept out met the clock-slew bar and two of the three port-skew
corners, and setup at SS is within 10.1 ps. What is left has three causes:

- Hold on the ``mem_rsp_id`` inputs. The input delays count from the clock arrival of one
  reference register, and the 5% derate of the constraints takes the early arrival of that
  register for the launch and the late arrival of the capturing register, with no common path
  between the two to credit back. With clock latencies near 780 ps at SS, that is about 80 ps on
  a path of one buffer. A query of F15's ``5_1_grt.odb`` (placement parasitics, three corners) put
  the reference register at 725.9 ps for the launch of a hold check and 836.9 ps for setup. The
  flow's repair saw these endpoints (-76.1 ps at global routing, -84.1 ps before the ECO) and
  stopped without a buffer (RSZ-0064). Probe H1 below shows that a delay at the D pins mends
  ``rsp_id`` but not ``outstanding``.
- Slew on clock-gate enables. C3 copies a scattered gate, and all copies share the one enable
  net of the original, which now spans the copies' spread (``_83477_`` and five copies at
  0.552 ns). Global routing's repair met the flow's view of the limit on estimated wires. The
  ECO's repair on extracted wires added 17 buffers in 12 nets, and we did not read which nets
  they were. The copies need an enable buffer each, placed with them.
- Port skew at SS on two or three registers of the large-page TLB, 22 ps over the bar.

SO6 and SO7 ran beside their layout and netlist checks, which passed both times, and the
hand-off views were built after SO7 (F15, ``76a4963``).

H1, a hold probe on F15
-----------------------

H1 read F15's final database and SPEF in OpenROAD with the ``func_cc_on`` constraints, one
corner a process as sign-off reads them (SS, then FF), listed the endpoints that miss hold, and
put three BUFx2 in front of each of their D pins by ``insert_buffer -load_pins``
(``scripts/hold_probe.tcl`` with ``TAG=SS`` or ``FF``, ``STAGES=3``, and ``ODB`` and ``SPEF``
naming ``6_final.odb`` and ``6_final.spef``). Its figures before the insertion equal SO7's
(setup -10.1 ps and hold -90.1 ps at SS, hold -53.7 ps at FF). The SPEF has no wire for the new
nets, so the figures after the insertion are an estimate. Nothing was written back.

.. list-table:: H1 at SS, slack in ps before and after three BUFx2 at each D pin
   :header-rows: 1

   * - endpoint
     - hold before
     - setup before
     - hold after
     - setup after
   * - ``u_sector_port.rsp_id[3]``
     - -90.1
     - +342.4
     - -19.8
     - +272.5
   * - ``u_sector_port.rsp_id[0]``
     - -46.4
     - +290.4
     - +28.3
     - +215.3
   * - ``u_sector_port.outstanding[3]``
     - -64.2
     - +60.1
     - +8.0
     - -25.1
   * - ``u_sector_port.outstanding[2]``
     - -49.7
     - +43.6
     - +23.0
     - -40.6
   * - ``u_sector_port.outstanding[1]``
     - -15.0
     - +20.5
     - +57.6
     - -63.6

At FF the same insertion took the worst hold from -53.7 to -20.7 ps (``outstanding[3]``), with
setup there above +215 ps. The ``rsp_id`` registers have room for as many delay cells as hold
needs. The ``outstanding`` registers do not: at SS the sum of their setup and hold slack is
-4.1 ps for ``outstanding[3]`` and -6.1 ps for ``outstanding[2]``. A shift of their clock leaves
that sum as it is, and a delay in front of the D pin makes it worse under the derate (-17.1 ps
for ``outstanding[3]`` after the three buffers). Those two endpoints can
be met only by a shorter long path (the compare of ``mem_rsp_id`` with the outstanding IDs) or a
delay on the short branch alone, away from the compare.

F16, the outstanding-table clear and the repairs before routing
---------------------------------------------------------------

F16 is ``make signoff FLOW_VARIANT=rel ECO=0 NUM_CORES=12`` at ``0c5cfc7`` in a clean checkout,
from synthesis on, since the RTL changed. Its three changes follow H1 and SO7:

- RTL. ``response_bit`` is one-hot, so a response clears its own table bit without the
  table-wide accept: ``outstanding <= (outstanding & ~(quiet ? 0 : response_bit)) | issue_bit``.
  A response whose bit is not outstanding clears a bit that is already low, so the table's
  next state is the same in every cycle. The accept's OR-reduction had put the compare of
  ``mem_rsp_id`` 4 to 6 ps short of the setup-plus-hold window of ``outstanding[3]`` and
  ``[2]`` (H1). The bench, coverage and mutants passed on it (``signoff run --only
  lock,design,bench,coverage,mutants``), and sign-off's equivalence compares the new RTL with
  the new netlist.
- Tree stage. The copied clock gates share the enable net of the gate that they copy, which
  then ran across the die after placement had repaired it (SO7: 0.552 ns at ``_83477_``). After
  the tree, ``repair_design`` runs again on placement parasitics with a 20% slew margin, with
  the tree's buffers and inverters dont-touch and the gates free. A dont-touch gate bars a
  buffer in front of its enable: a trial on F15's ``4_cts.odb`` stopped with RSZ-3006. The same
  trial with the gates free took ``_83477_``'s enable from 473.7 to 204.3 ps.
- Global routing. Each endpoint that still misses hold after the stock repair, with setup to
  spare, gets a BUFx2 at its own pin a pass (the stock repair had stopped at
  ``rsp_id[3]``). A trial on F15's ``5_1_grt.odb`` without the stock repair ran clean.

What the log shows, stage by stage:

.. list-table:: F16 against F15, as the flow reports it
   :header-rows: 1

   * - 
     - F15
     - F16
   * - repair after the tree
     - none
     - 97 slew misses, 221 buffers in 86 nets, +0.3% area
   * - setup after global routing's repair
     - -9.5 ps (3 endpoints)
     - -18.8 ps (3 endpoints, all ``u_cc_clock_gate.u_icg/SE``, which every mode holds constant)
   * - hold at global routing, before and after its repair
     - 688 endpoints, -93.7 ps; -76.1 ps at ``rsp_id[3]``, 473 buffers
     - 769 endpoints, -0.9 ps; +10.4 ps, 705 buffers
   * - hold delay at capture pins
     - 
     - no endpoint left to take one
   * - global routing
     - overflow 0
     - overflow 0, M2 45.6%, M3 46.1%, 573,581 um
   * - detailed routing, twelve threads
     - 0 after ten passes, 145 min, 43.0 GB
     - 0 after seven passes (18,352, 2,052, 1,084, 42, 11, 11, 0), 112 min, 43.8 GB

With the accept out of the clear, the stock hold repair mended the ``mem_rsp_id`` endpoints by
itself. The whole run took 171 minutes, from synthesis to the hand-off views.

The tree stage's setup repair swapped the top of the clock tree to SLVT (``clkbuf_port_clk``,
``clkbuf_0_clk`` and the first levels below them), which every register shares. The clock
latency at SS went from 698.6 ps (SO7) to 548.7 ps (SO8), the spread of the registers'
arrivals from 193.2 to 126.5 ps, and the port skew from 69.1 to 48.0 ps. From global routing
on, the tree is dont-touch as before (``62a3fbd``), so nothing moves it after this stage. A
shorter tree also takes less from the port paths, whose launch and capture share no clock path
to credit under the 5% derate.

SO8, sign-off on F16
--------------------

SO8 is the sign-off of ``make signoff`` in that run, at ``3bf2311`` (F16's flow and RTL, with
the bench that catches mutant 20). It ended in SIGNOFF OPEN with 25 checks passed, and slack,
clocks and electrical open:

.. list-table:: SO8 against SO7
   :header-rows: 1

   * - 
     - SO7 on F15
     - SO8 on F16
   * - setup at SS
     - -10.1 ps, 3 endpoints
     - -15.9 ps, 20 endpoints, -60.7 ps in all (``u_own_cache.next_set[0]`` into
       ``plru_early_q[2]``, the ``walk_table`` inputs of the page walker)
   * - hold, SS / TT / FF
     - -90.1 / -62.4 / -53.7 ps, 10 to 13 endpoints behind ``mem_rsp_id``
     - -3.5 / -6.0 / -6.2 ps (worst over the modes), 1 or 2 endpoints: ``scan_in[0]`` into the
       scan input of ``u_large_tlb.base_q[19][5]``
   * - port skew at SS
     - 69.1 ps, 2 of 485
     - 48.0 ps, 8 of 485 over 47.15 ps (worst ``u_egress.head_q[34]``)
   * - slew, pins over 0.32 ns at SS / TT / FF
     - 100 / 25 / 33, worst 0.552 ns
     - 80 / 64 / 87, worst 0.384 ns at SS (scan enables of copied gates) and 0.375 ns at FF
   * - clock-pin slew
     - 48.7 ps
     - 32.6 ps
   * - IR drop, VSS / VDD / VDD_CC
     - 2.19 / 1.14 / 0.50%, 67.8 mW
     - 2.18 / 1.13 / 0.50%, 67.4 mW
   * - cells, utilization (``make check-utilization``), SLVT
     - 58,658, 54.06%, 9.1%
     - 57,720, 53.73%, 8.6%
   * - wire
     - 473 mm
     - 462 mm

The scan input of ``base_q[19][5]`` is the head of a chain: ``scan_in[0]`` reaches it through
three hold buffers (BUFx2, RVT), and its register is clocked 44.7 ps after the reference
register at FF. Its setup slack is 330 ps, so more delay would mend it, but no slower flavor
of those buffers exists. The layout checks (SLVT share, utilization, size, scan flush through
all eight chains, four-state reset, the four-state power sequence and BIST on all eight
macros, with their spoiled cases) and the hand-off views with their check and the UPF check
passed after SO8.

SO9, the first form of the threshold-voltage ECO
------------------------------------------------

The last misses of SO8 are small, and an ECO with new cells costs a route of the whole die (ECO
stage after detailed routing). ASAP7's RVT, LVT and SLVT flavors of a cell share one outline and
one pin layout, so a flavor swap keeps every wire. From ``e65c4ff`` the final report starts with
such an ECO (``flow/eco_vt.tcl``): it extracts the filled database, reads the ``func_cc_on``
constraints on every corner, and swaps cells one flavor faster on paths under 10 ps of setup,
drivers of slew misses to SLVT, and cells one flavor slower on hold paths with setup to spare. A
swap that worsens the block's worst slack below its margin is taken back.

On F16's filled database the flow's own constraints gave -23.3 ps at the region gate's test
enable, a path that every mode holds constant, and port budgets from the reference register
that the flow found after the tree; the mode's constraints gave SO8's figures (-15.9 ps setup,
-5.9 ps hold at FF), so the stage reads those. Its log::

  [INFO FLW-0990] VT ECO before: worst setup -15.9 ps, worst hold -5.9 ps, 104 slew and 0 capacitance misses.
  [INFO FLW-0991] VT ECO: 52 swaps for setup, 6 for slew and 35 for hold in 3 passes.
  [INFO FLW-0990] VT ECO after: worst setup 13.1 ps, worst hold -5.9 ps, 88 slew and 0 capacitance misses.

SO9 is ``make signoff FLOW_VARIANT=rel ECO=0`` at ``e65c4ff`` on F16 with that final stage.
Setup passed in every mode and corner, and slew misses fell to 61, 53 and 84 pins at SS, TT and
FF (worst 0.366 ns at SS). Hold stayed at SO8's figures. But ``lvs`` failed: 13 wires, vias or
pins of the database on M2 were missing from the GDS. KLayout's merge had warned 13 times
that it joined an M2 path with short-edged end segments. The stage's extraction rewrites the
order of the routed wires in the database, and the final report wrote its DEF after it, where
F16's own final report writes the DEF before its extraction. SO9 was stopped there. From
``6df1c09`` the swaps are found in a session of their own (``flow/eco_vt_run.tcl``) and the
final report applies them by name, so the final database never sees that extraction.

The hold miss cannot be mended by a flavor: the three hold buffers between ``scan_in[0]`` and
``base_q[19][5]`` are already RVT, the slowest.

SO10, F16 with the threshold-voltage ECO
----------------------------------------

From ``6df1c09`` the ECO also moves clk port registers towards the registers' mean clock
arrival: the leaf buffer of each port register more than 38 ps from the mean (in the flow's
measure, the latest arrival over the loaded corners) takes one flavor faster when the register
is late and one slower when it is early, under the same take-back rule. The swaps are found in
``flow/eco_vt_run.tcl``, a session of its own on the filled database, and the final report
applies them by name; its log::

  [INFO FLW-0990] VT ECO before: worst setup -15.9 ps, worst hold -5.9 ps, 104 slew and 0 capacitance misses.
  [INFO FLW-0992] VT ECO: 13 of 13 port-register leaves more than 38 ps from the mean of 585.6 ps changed flavor.
  [INFO FLW-0991] VT ECO: 52 swaps for setup, 6 for slew and 35 for hold in 3 passes.
  [INFO FLW-0990] VT ECO after: worst setup 13.1 ps, worst hold -5.9 ps, 88 slew and 0 capacitance misses.
  [INFO FLW-0993] VT ECO: 90 cells change flavor, listed in .../6_eco_vt_swaps.txt.
  [INFO FLW-0996] VT ECO: 90 cells changed flavor in the final database.

Of the 90 cells, 40 went from RVT to LVT, 24 from LVT to SLVT, 15 from LVT to RVT, 9 from
SLVT to LVT and 2 from SLVT to RVT; 13 are clock leaf buffers. KLayout's merge joined no path
this time. The stage adds about four minutes to the final report. Call this layout F16v.

.. image:: routed_f16.png

The picture is the routing view of F16v's final report.

SO10 is ``make signoff FLOW_VARIANT=rel ECO=0`` at ``6df1c09`` on F16v: only the final stage
ran again. Its last line was SIGNOFF FAIL with 25 checks passed, because ``clocks`` had
nothing left to fail under its pending row, which sign-off then fails as stale (``fail
pending/*: nothing fails under the pending row pastoral_otc:clocks:*: remove the row``). The
row is gone from ``signoff/pending``, so slack and electrical are the open checks. SO10c,
``signoff run signoff/pastoral_otc.toml -D variant=rel --only clocks`` on F16v with the row gone
(``402de66``), ended ``PASS clocks 24 of 24 items passed``.

.. list-table:: SO10 against SO8
   :header-rows: 1

   * - 
     - SO8 on F16
     - SO10 on F16v
   * - setup at SS
     - -15.9 ps, 20 endpoints
     - +13.1 ps, met in every mode and corner
   * - hold, SS / TT / FF (worst over the modes)
     - -3.5 / -6.0 / -6.2 ps
     - -3.9 / -4.6 / -6.7 ps, 1 or 2 endpoints, ``scan_in[0]`` into ``base_q[19][5]``
   * - port skew, SS / TT / FF
     - 48.0 ps (8 of 485 over 47.15 ps) / met / met
     - 39.1 / 36.0 / 33.5 ps, met
   * - slew, pins over at SS / TT / FF
     - 80 / 64 / 87
     - 61 / 53 / 84, worst 0.366 ns (SS), 0.353 ns (TT), 0.373 ns (FF)
   * - clock-pin slew
     - 32.6 ps
     - 32.6 ps
   * - IR drop, VSS / VDD / VDD_CC
     - 2.18 / 1.13 / 0.50%, 67.4 mW
     - 2.18 / 1.13 / 0.50%, 67.4 mW
   * - SLVT share (``make check-slvt``)
     - 8.59%
     - 8.61%
   * - LVS, DRC, grid, routing, equivalence, gate-level bench
     - pass
     - pass

The layout checks of the same run pass on F16v's final netlist: SLVT share and utilization
(53.73%), size, scan flush through all eight chains, the four-state reset, BIST on all eight
macros, and the four-state power sequence, whose phases keep 6 cycles of hit latency and
1000 hits per 1000 cycles with no unknown register or port, each with its spoiled case.

What is open after SO10:

- Hold on ``scan_in[0]`` into the chain head ``base_q[19][5]`` (-6.7 ps at FF). Its three hold
  buffers are RVT already. A trial on F16's filled database that also took the capture leaf
  of a hold miss one flavor faster left it at -5.9 ps in the ECO's own measure, and was not
  committed. A delay cell at its scan input before detailed routing would mend it (330 ps of
  setup slack); that needs a new route.
- Slew on long nets of many loads, mostly the scan and clock enables of copied gates. The
  ECO's swaps of drivers to SLVT left them over; a stronger driver or a buffer needs a new
  route.

SO11, a hold buffer of the same outline (taken back)
----------------------------------------------------

``5df4a0e`` let the ECO give a hold miss that was left on BUFx2 buffers at RVT the hold buffer
HB2xp67, which has the same 0.27 x 0.27 um outline and an input pin that covers the BUFx2's;
its output pin keeps only the right-hand M1 bar of the BUFx2's output. On F16's filled database
the three buffers from ``scan_in[0]`` to ``base_q[19][5]`` became HB2xp67 (96 cells changed in
all), and SO11, ``make signoff FLOW_VARIANT=rel2 ECO=0`` on a copy of F16's variant, timed that
endpoint as met: the only hold miss left was -1.2 ps at FF on
``u_cc.u_own_cache.scan_clear_q`` (from ``u_page_tlb.stage1_q[195]`` through an INVx1 and an
AND3x1, both RVT, captured 65.8 ps after the launch). But the router's vias on two of the three
outputs lay on the part of the BUFx2 pin that HB2xp67 lacks::

  fail opens: 2 of 58126 nets open: net11378 (hold11379/Y on M1 at 57.521 2.394 um does not reach u_large_tlb.base_q[19][5]_reg/SI), net10135 (hold10136/Y on M1 at 76.745 2.394 um does not reach hold11379/A)

and ``parasitics`` failed on the same two nets. SO11 was stopped there and ``6ed5348`` takes the
swap back, so the flow is again that of SO10. A cell swap between different cells needs the
router's pin access checked against the new pin, or a new route.

G1, global routing's estimate against the routed slew and hold
--------------------------------------------------------------

G1 read F16's global-routing database (``5_1_grt.odb``) in a session of its own: the same
layer adjustments as ``flow/pre_global_route.tcl``, ``global_route``, ``estimate_parasitics
-global_routing``, and the slew at every load pin at SS and FF. The four nets that SO10 found
over the 320 ps limit are each driven by a placement buffer with 56 to 86 loads:

.. list-table:: G1: estimated slew at global routing against sign-off's on the routed layout
   :header-rows: 1

   * - net
     - driver, loads, half-perimeter of the loads
     - G1 (estimate)
     - routed (F16v's final SPEF, worst of SS and FF)
   * - ``net8925``
     - BUFx10 SLVT, 77 loads, 39 um
     - 310.6 ps
     - 372.7 ps
   * - ``net9575``
     - BUFx5 SLVT, 56 loads (clock-gate ``SE``), 97 um
     - 318.3 ps
     - 365.5 ps
   * - ``net8956``
     - BUFx5 SLVT, 60 loads, 48 um
     - 281.6 ps
     - 343.1 ps
   * - ``net8889``
     - BUFx10 SLVT, 85 loads, 30 um
     - 248.9 ps
     - 333.3 ps

The routed figures are those of SO10's own reports (``_60085_/A``, 0.373 ns at FF, is on
``net8925``). At the driver's output the slew is 61 ps on ``net8925`` and 184 ps on
``net9575``: most of the slew at the loads comes from the resistance of the routed tree, which
the estimate puts 15 to 34% short. Global routing's
repair had no slew margin (F11's 20% had left the SRAM address inputs short of setup), so it
saw nothing to mend. With a margin of 25%, the nets estimated above 240 ps are 46, with 847 load
pins, and none of them reaches an SRAM pin. From ``e981f65`` global routing's repair keeps that
margin (``OTC_GRT_SLEW_MARGIN``, default 25 in the hook).

In the same database and with the flow's constraints, G1 timed each ``scan_in`` port to its
chain head. The head behind ``scan_in[0]`` had +14.4 ps of hold at FF (+33.2 ps at SS), and
sign-off found -6.7 ps on the routed layout with the ECO (SO10); the other seven heads had
+17.4 to +22.8 ps at FF. So routing and sign-off's reference took 21 ps from that path. From
``e981f65`` the hold delay after global routing's repair (``otc_hold_delay``) gives each chain
head a target of 35 ps at every corner (``OTC_HOLD_DELAY_SCAN_TARGET``); the eight heads have
over 300 ps of setup slack on their scan inputs.

L1, the clock branch of a late register
---------------------------------------

L1 read F16v's final database with its SPEF and the ``func_cc_on`` constraints at SS, TT and FF,
in which the chain head ``u_large_tlb.base_q[19][5]`` misses hold on its scan input by 5.9 ps and
``u_cc.u_own_cache.scan_clear_q`` on its data input by 1.2 ps. The chain head is clocked through
the clock gate ``_83491_``, ``clkbuf_0__41200_`` (15 registers below it) and the leaf
``clkbuf_1_1__f__41200_`` (8 registers), all RVT:

.. list-table:: L1: hold of the chain head as its clock branch gets faster
   :header-rows: 1

   * - change
     - hold at ``base_q[19][5]/SI``
     - worst setup
   * - none
     - -5.9 ps
     - +13.1 ps
   * - leaf to LVT
     - -2.6 ps
     - +13.1 ps
   * - leaf to SLVT
     - -0.9 ps
     - +13.1 ps
   * - and the buffer above to LVT
     - +1.7 ps
     - +13.1 ps
   * - and the buffer above to SLVT
     - +2.8 ps
     - +13.1 ps

The leaf of ``scan_clear_q`` (16 registers) at LVT took that endpoint from -1.2 to +4.0 ps.
The trial after SO10 that took a capture leaf one flavor faster and left the chain head at
-5.9 ps had never reached it: the ECO looked each instance up by the name that timing gives,
and the database keeps the brackets of a bus register's name escaped
(``u_large_tlb.base_q\[19\]\[5\]_reg``), so the lookup found no instance. The same lookup in the
ECO's setup, slew and hold steps had missed every instance with a bracket in its name.

From ``f6dc6a2`` the ECO looks instances up with the brackets escaped, and an endpoint still
under 3 ps of hold after the data cells' step takes the two buffers nearest its register one
flavor faster at a time, each only when it has at most 32 registers below it, and under the
same take-back rule as every swap. With the data cells' margin of 10 ps instead of 3, the run
of the whole stage on F16's filled database changed 92 tree buffers for endpoints that already
met hold (worst hold +2.8 ps, worst setup +11.2 ps, 159 cells in all), so the clock step keeps
its own smaller margin.

F17, global routing's slew margin and the chain heads' hold target
------------------------------------------------------------------

F17 is ``make route FLOW_VARIANT=rel NUM_CORES=12`` at ``e981f65`` in a clean checkout: the
keys of synthesis, floorplan, placement and the tree were those of F16, so F17 starts from
F16's ``4_cts.odb`` and runs global and detailed routing again with the two changes of G1.
Global routing's log::

  [INFO RSZ-0034] Found 40 slew violations.
  [INFO RSZ-0039] Resized 2 instances.
  [INFO RSZ-0038] Inserted 62 buffers in 38 nets.
  [INFO RSZ-0032] Inserted 683 hold buffers.
  [INFO FLW-0987] Hold delay: 16 cells at 8 capture pins that missed hold, in 2 passes; worst hold 10.4 ps, worst setup -18.8 ps.

With the 25% margin the repair found 40 slew misses and split 38 nets with 62 buffers (F16:
one miss, two buffers). Each of the eight chain heads took two BUFx2 delay cells towards its
35 ps. Worst setup with the flow's constraints stands at -18.8 ps as in F16; it is the region
gate's test enable, which no mode times that way. Global routing had no overflow (M2 45.6%,
M3 46.1%) and took 8.5 minutes. Detailed routing went 18,473, 2,031, 1,154, 28, 4, 4, 3 and 0
violations in eight passes, 1 hour 46 minutes on 12 threads with 41.8 GB at its peak (F16:
18,352 to 0 in seven passes, 112 minutes).

The routing view of F17v's final report (after the ECO of SO12, which changes no wire), scaled
to 640 pixels wide:

.. image:: routed_f17.png

SO12, sign-off on F17 with the ECO of ``f6dc6a2``
-------------------------------------------------

SO12 is ``make signoff FLOW_VARIANT=rel NUM_CORES=12`` at ``5afa70c`` (the ECO of ``f6dc6a2``):
fill, the final stage and the sign-off ran on F17's routing. The ECO's log::

  [INFO FLW-0990] VT ECO before: worst setup -24.6 ps, worst hold 3.7 ps, 0 slew and 0 capacitance misses.
  [INFO FLW-0992] VT ECO: 16 of 16 port-register leaves more than 38 ps from the mean of 585.5 ps changed flavor.
  [INFO FLW-0991] VT ECO: 40 swaps for setup, 0 for slew, 35 for hold and 0 in the clock branches of late registers in 3 passes.
  [INFO FLW-0990] VT ECO after: worst setup 11.9 ps, worst hold 4.7 ps, 0 slew and 0 capacitance misses.
  [INFO FLW-0993] VT ECO: 81 cells change flavor, listed in .../6_eco_vt_swaps.txt.

So on F17 the routed layout already had no slew miss and no hold miss in the ECO's measure, and
the clock-branch step of ``f6dc6a2`` found nothing under its 3 ps: the chain heads' hold came
from the delay cells at global routing. Of the 81 cells, 33 went from RVT to LVT, 19 from LVT
to SLVT, 15 from LVT to RVT, 12 from SLVT to LVT and 2 from SLVT to RVT; 16 are clock leaf
buffers. Call this layout F17v.

SO12's last line was ``SIGNOFF FAIL pastoral_otc (not signed off): 26 passed; failed: slack,
electrical``. Both failed only their pending rows, each as ``nothing fails under the pending
row ...: remove the row``; every item under them passed. ``77d3053`` empties
``signoff/pending``.

.. list-table:: SO12 on F17v against SO10 on F16v
   :header-rows: 1

   * - 
     - SO10 on F16v
     - SO12 on F17v
   * - setup, worst over the modes, SS / TT / FF
     - +13.1 ps / met / met
     - +11.9 / +163.4 / +228.9 ps
   * - hold, worst over the modes, SS / TT / FF
     - -3.9 / -4.6 / -6.7 ps
     - +20.0 / +13.9 / +4.7 ps
   * - slew, pins over 0.32 ns at SS / TT / FF
     - 61 / 53 / 84, worst 0.373 ns
     - 0 / 0 / 0, worst 0.268 / 0.271 / 0.285 ns (``u_cc.cell_742/B``)
   * - clk port skew, SS / TT / FF (at most 47.15 ps)
     - 39.1 / 36.0 / 33.5 ps
     - 42.0 / 38.3 / 35.4 ps
   * - clock-pin slew (at most 60 ps)
     - 32.6 ps
     - 32.8 ps
   * - IR drop, VSS / VDD / VDD_CC (at most 2.4%)
     - 2.18 / 1.13 / 0.50%, 67.4 mW
     - 2.18 / 1.13 / 0.50%, 67.4 mW
   * - cells, utilization, SLVT share
     - 57,720, 53.73%, 8.61%
     - 57,774, 53.79%, 8.59% (4,961)
   * - wire
     - 461,785 um
     - 462,096 um, 652,382 vias

The worst setup path at SS is ``u_cc.u_own_cache.next_set[1]`` into ``plru_early_q[2]``, and
the worst hold at FF ``u_payload.stage5_q[142]`` into ``u_egress.store_q[5][48]``, in every
mode. LVS, DRC, grid, routing, equivalence, gate-level bench, bench, coverage, mutants, IR,
crossings, constraints and goals passed. The layout checks of the same run pass on F17v's final
netlist: SLVT share, utilization (53.79%), size, scan flush through all eight chains, the
four-state reset, BIST on all eight macros and the four-state power sequence (6 cycles of hit
latency and 1000 hits per 1000 cycles in every phase), each with its spoiled case, and the
hand-off views and the UPF check with theirs.

SO13, sign-off of F17v with an empty pending list (release 1.0)
---------------------------------------------------------------

SO13 is ``make signoff FLOW_VARIANT=rel NUM_CORES=12`` at ``77d3053``, whose only change from
SO12's commit is the empty ``signoff/pending``. Every stage key matched, so no flow stage ran:
the sign-off, the project's layout checks, the netlist simulations (NS6) and the hand-off views
ran on F17v as SO12 had built it. It took 26 minutes (21:02 to 21:28 UTC on 2026-12-26) and
ended::

  SIGNOFF PASS pastoral_otc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``make`` exiting 0, so every project check passed too: SLVT share (8.59%), utilization
(53.79%), size and outline, scan flush through all eight chains, the four-state reset, BIST on
all eight macros, the four-state power sequence and the six spoiled cases of these runs, the 17
hand-off views with their check, and the UPF check with its three spoiled cases. Every figure of
SO13's report equals SO12's but the RTL simulation's time (1.166 s against 1.172 s), and
``runs/signoff.csv`` is as SO13's ``--record`` wrote it.

Why F17 closed what F16 had left open: the four slew nets were split before detailed routing,
where their estimate had stood 15 to 34% under the routed figure, and the chain heads took
their delay cells at global routing, where routing and sign-off's reference later took 21 ps.
Neither needed a cell after routing. The threshold-voltage ECO then met setup (-24.6 to
+11.9 ps in its own measure) and port skew, as on F16.

SO13r is ``signoff run signoff/pastoral_otc.toml -D variant=rel --release --out
build/signoff/pastoral_otc_rel_release`` at ``77d3053`` on F17v, started as SO13 ended. With
the release bars nothing may be open, and ``record`` compares the run's main figures with
``runs/signoff.csv`` as SO13 wrote it. It took 20 minutes and ended::

  SIGNOFF PASS pastoral_otc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
