Runs
====

Each run is named once here, and the documents refer to it by that name. Slack figures are at
the slow corner (SS, 0.63 V, 100 C) with estimated parasitics, and with ideal clocks up to
placement. SRAM timing rests on the macros' typical-only Liberty with the 10% derate and is an
estimate.

.. list-table:: Run table
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - S1
     - ``5fbc65e``
     - synthesis, depth 16
     - 
     - 
     - 
     - 
     - 
     - 58,180 cells, 13,423 um2
   * - S2
     - ``5fbc65e`` RTL
     - synthesis, depth 12 (``make depths``)
     - 
     - 
     - 
     - 
     - 
     - 53,501 cells
   * - S3
     - ``5fbc65e`` RTL
     - synthesis, depth 20 (``make depths``)
     - 
     - 
     - 
     - 
     - 
     - 65,025 cells
   * - P1
     - before ``4033fd4``
     - detailed placement
     - -153.9
     - -24.7
     - not repaired
     - 0
     - not run
     - 64,754 instances, 55.0%
   * - P2
     - ``4033fd4``
     - detailed placement
     - -135.4
     - -8.5
     - not repaired
     - not run
     - not run
     - 63,073 instances, 54.2%
   * - P3
     - ``5fbc65e``
     - detailed placement (the CI flow)
     - -140.5
     - -9.2
     - not repaired
     - 0
     - not run
     - 58,345 cells, 8 macros, 53.3%

   * - P4
     - ``5442e71``
     - detailed placement, kept grid and bump map
     - -185.4
     - -13.1
     - not repaired
     - 0
     - not run
     - 53.3%
   * - D12
     - ``5442e71``
     - detailed placement, depth 12
     - -360.6
     - -94.6
     - not repaired
     - not run
     - not run
     - 50.8%
   * - D20
     - ``5442e71``
     - detailed placement, depth 20
     - -108.2
     - -7.8
     - not repaired
     - not run
     - not run
     - 56.5%
   * - S4
     - ``4375024`` RTL
     - synthesis, depth 12
     - 
     - 
     - 
     - 
     - 
     - 51,474 cells
   * - P5
     - ``4375024`` RTL, outline of P4
     - detailed placement, depth 12, legalization search 100 x 50 um
     - -1.4
     - -0.0014
     - not repaired
     - not run
     - not run
     - 50,245 cells, 8 macros, 50.4%
   * - P6
     - ``d395913``
     - detailed placement, depth 12, outline for 53%
     - -217.9
     - -3.4
     - not repaired
     - not run
     - not run
     - 53.1%
   * - P7
     - ``c31f025``
     - detailed placement, depth 12, outline for 53%, second RTL round
     - -192.9
     - -1.04
     - not repaired
     - not run
     - not run
     - 53%
   * - P8
     - ``c31f025`` with macro blockages
     - global placement, stopped (GPL-0305)
     - 
     - 
     - 
     - 
     - 
     - 
   * - F1
     - ``9d71e87`` on P7's placed database
     - global routing, stopped (overflow)
     - -127.6 after the tree
     - 
     - +10.0 at FF after the tree
     - not removed in 30 extra iterations
     - not run
     - 7,747 hold buffers
   * - F2
     - ``b24debf`` on D1's placed database
     - detailed routing, stopped in its second pass
     - -52.5 at global routing
     - 
     - -38.5 at FF at global routing
     - 0
     - 23,097 router violations after the first pass
     - 8,492 hold buffers
   * - F3
     - ``aa23930`` on D1's placed database
     - global routing
     - -5.9 at global routing
     - 
     - +0.7 at FF at global routing
     - 0
     - not run
     - 7,339 hold buffers
   * - F3R
     - ``aa23930`` from F3's global routing
     - GDS after one detailed-routing pass (10 threads)
     - -59.9 at SS by sign-off
     - -0.160
     - -11.6 at FF by sign-off
     - 0
     - 23,161 router violations; see SO1
     - 61,417 cells, 57.18%
   * - D1
     - ``b24debf`` legalization on P7's global placement
     - detailed placement, depth 12, outline for 53%
     - -19.2
     - -0.038
     - not repaired
     - not run
     - not run
     - 53%
   * - CT1
     - ``f1a1db5`` on the P4 database
     - clock tree, before repair
     - -347.9
     - -133.3
     - -177.0
     - 
     - 
     - 61 delay buffers
   * - R2
     - ``b242577``, routing hook of ``45b17db``
     - detailed routing, first pass
     - -307.7 after the tree
     - 
     - +10.0 at FF after the tree
     - 0 at global routing
     - see the record
     - 8,445 hold buffers
   * - F3D
     - ``aa23930`` from F3's global routing
     - detailed routing, stopped in its third pass (11 threads)
     - 
     - 
     - 
     - 0
     - 23,161 after the first pass, 3,831 after the second
     - 
   * - F5R
     - ``9b9e428`` (branch ``f5``, merged as ``bf6a3c2``), RTL of ``c31f025``
     - GDS after two detailed-routing passes (14 threads)
     - -19.9 at SS by sign-off
     - -0.034
     - -38.2 at SS, -18.2 at FF by sign-off
     - 0
     - 3,010 router violations; see SO2
     - 55,944 cells, 55.71%
   * - F6R
     - ``6c4d9cb`` (branch ``f6``), RTL of ``c31f025``
     - detailed routing, first pass (14 threads)
     - 
     - 
     - 
     - 0
     - 17,640 router violations after the first pass
     - 
   * - F7
     - ``20bb03a`` (branch ``f7``), RTL of ``c31f025``
     - global routing, core 230.85 x 115.56 um (2 threads)
     - -64.2 at global routing
     - 
     - not recorded
     - 0
     - not run
     - 56,611 cells, 53.68%
   * - F8
     - ``9bb95cc``, RTL of ``c31f025``
     - GDS, detailed routing finished, ECO off (14 threads)
     - -10.3 at SS by sign-off
     - -0.047
     - -6.5 at SS, -8.9 at FF by sign-off
     - 0
     - 0 router violations; see SO3
     - 56,472 cells, 55.88%
   * - E1
     - ``785ea46`` ECO steps on F8's routed database
     - ECO routing, first pass (12 threads), stopped by the router
     - 
     - 
     - 
     - 
     - 2,086,268 router violations after the first pass
     - 54 buffers added, 9 cells resized
   * - C1
     - ``0e657e7`` (branch ``clk``) on F8's placement
     - clock tree and its repair (2 threads)
     - +1.7 after the tree
     - 
     - +5.0 after the tree
     - 
     - 
     - 56,486 cells
   * - F10
     - ``3ff8650`` (branch ``clk``), C1's tree, margins 12 ps and 20% slew
     - global routing (14 threads), stopped
     - -54.7 against 12 ps margin at global routing
     - 
     - 983 hold buffers at global routing
     - 0
     - not run
     - 
   * - F11
     - ``c6d259d``, margins 12 ps and 20% slew
     - global routing (14 threads), stopped
     - -63.7 against 12 ps margin at global routing
     - 
     - 740 hold buffers at global routing
     - 0
     - not run
     - 
   * - F4
     - ``1f293ac`` (branch ``f4``), RTL of ``c31f025``
     - global routing
     - -21.9 at global routing
     - 
     - +5.1 at FF at global routing
     - 0
     - not run
     - 56,756 instances, 2,369 hold buffers

P1, P2 and P4 are described in the placement record (First placements of the full netlist), D12 and D20
in the depth record (Miss-queue depths), and the grid and bump choice in the power-grid record
(Power grid and bumps). P5 is the last placement of the first RTL timing round, and P6 the same
RTL in the outline that 12 entries fill to 53%, both described below. CT1 and the settings tried
after it, and R2, are in the clock-tree record (First clock trees).

B1 is the top-level bench at ``5fbc65e`` (``signoff run --only lock,design,bench``): all ten
runs pass, with 1000 hits per 1000 cycles and a hit latency of 6 cycles. M1 is ``make model``
at ``a932b43``: both Murphi models end without error (Protocol models). B2 is ``signoff run
--only mutants`` at ``48324b4``, 623 s on six cores: 25 of 30 mutants of the all-draw caught
(26 needed) and 16 of 20 in control logic.

P3
--

P3 is the flow of ``make test`` on a clean clone of ``5fbc65e``, which took 26 minutes with the
bench. The floorplan check passed every item, and it failed, as it must, on each of its three
spoiled cases. ``signoff run --early`` on the placed database passed sdc, constrained,
exceptions and the tap rule. ``make report`` and ``make image`` were run on the same database
afterwards. The cell count and the SLVT share (4,563 of 58,345 cells, 7.8%) come from a query
of the placed database, not from a project script.

The RTL of ``4e59af8`` removed the two worst paths of P2 (stage 2 into the ownership macros'
enables, and the miss-queue granule compare). P3 shows the next ones::

  Startpoint: out_ready (input port clocked by clk)
  Endpoint: u_ingress.egress_used_q[3]_reg
                          380.00  380.00 ^ input external delay
                                1013.78   data arrival time
                               -140.52   slack (VIOLATED)

  Startpoint: u_tlb_resolve.slot_q[192]_reg
  Endpoint: u_cc.u_own_cache.u_way0.u_ram (wd_in[63])
                                 985.58   data arrival time
                               -120.58   slack (VIOLATED)

- ``out_ready`` feeds the egress credit count in the same cycle, after its 380 ps input budget,
  because the count takes a pop in the cycle that it happens. Registering ``out_ready`` first
  needs one more FIFO entry to keep one translation a cycle.
- The ownership macros' write data still passes the stage-2 merge and a 63-bit parity tree.
  Building the install word one stage earlier removes it.

Global routing of P3 found no overflow, with M2 at 37% and M3 at 35% of their capacity.

.. image:: placed_p3.png

B3 is the bench of ``make test`` on a clean clone of ``0b927f3``: ten of ten runs pass, with 1000
hits per 1000 cycles and a hit latency of 6 cycles. C1 is ``--only coverage`` at ``4a355bf``:
99.88% of lines and 99.86% of branches, with the exclusions of ``signoff/coverage.toml``. B4 is
``--only mutants`` at ``2cc83dc``: 27 of 30 caught in the all-draw and 18 of 20 in control
logic. M2 is ``make model`` at ``0b927f3``, after the pipeline model took the new served rule:
7,847,018 states in 126 s and no error, and each of the six broken rules of
``make -C model/murphi bad`` still fails.

P5 and P6
---------

The first RTL timing round (``7e20269``, ``9889732``, ``3a1cb46``, ``5e0f7fd``) lets the west
inputs drive only flip-flops, builds the ownership install word a stage early, restructures the
miss queue's granule compare and served marking, and registers the page-walk cache's key.
``4375024`` then sets the default depth to 12, whose placed count comes nearest 50,000 cells.
P5 placed that RTL in the outline of P4, with the legalization search widened to 100 x 50 um::

  u_miss_queue.mq_empty_reg/D            -1.36 (VIOLATED)
  u_miss_queue.free_count[4]_reg/D       -0.05 (VIOLATED)
  scan_out[6] (output)                   25.85 (MET)

P6 is the same RTL in the outline that its scan netlist fills to 53% (226.26 x 113.13 um core),
with the bump origin moved west and 15 um compare channels in PD_CC (``d395913``). Legalization
again needed the wide search: the default 27 um stopped on one region cell (``DPL-0017``), though
the region's cells take under 40% of its free area, and we did not find the cause. The worst
path moved into the region's replacement update, where one register of the touched way feeds
the 768 replacement bits through three buffers, with slews up to 398 ps::

  u_cc.u_own_cache.plru_q[111][2]_reg/D  -217.88 (VIOLATED)
  u_cc.u_own_cache.u_way0.u_ram/we_in    -87.25 (VIOLATED)

The stage paths of the review's finding R11 on P6, from ``make report``:

.. list-table:: Stage paths on P6
   :header-rows: 1

   * - path
     - worst endpoint
     - slack (ps)
   * - stage 2 into the ownership macros
     - ``u_cc.u_own_cache.u_way0.u_ram/we_in``
     - -87.3
   * - stage 4 into the way compare registers
     - ``u_cc.u_own_resolve.own_q[0]_reg/D``
     - -25.6
   * - stage-4 results through the clamps into stage 5
     - ``u_miss_queue.mq_empty_reg/D``
     - +92.0

Between the four placements of the timing round the worst endpoints moved by up to 100 ps with
little RTL change, so P5's -1.4 ps and P6's -217.9 ps bound what placement alone gives. The
global routing of P6's congestion report was stopped after 19 extra iterations against overflow,
so P6 has no overflow figure.

A query of P5 found 49 of the 157 inferred clock gates with under 250 ps of enable slack at
placement, which the clock tree turns into misses (First clock trees). The second RTL round
takes them on.

P7
--

The second RTL round (``0583820`` to ``c31f025``) registers the write decisions of the
large-page TLB, the walk path, the miss queue's allocation and the egress store, so that every
inferred clock gate outside PD_CC has at least 300 ps of enable slack at placement with ideal
clocks (the worst +295 and +316 ps are two gates of the ownership walker). It also loads the
page TLB's way result only on request slots, and the ingress opens 260 cycles after ``rst_n``,
as the specification derives. P7 placed it at ``c31f025`` in the outline of P6. Before
legalization the worst slack was +20.5 ps with no negative endpoint. After it the worst was
-192.9 ps (TNS -1.04 ns), on 15 endpoints, all inside PD_CC (the replacement bits' early copy,
the touched way, the way compare and the ownership macros' enables).

A comparison of P7's database before and after legalization found 3,045 cells moved more than
20 um, up to 47 um, nearly all of PD_CC. Global placement had left them in the macros' 2 um
halos and in the 2 um gap between the backs of the region's middle pair, where there are no
rows, and in a few cases above the fence. Many of the far moves start in the compare channels,
which global placement fills beside the macro pins while the region as a whole holds its cells
at under 30% of its free area.

P8 put a placement blockage over each macro with its halo, on the RTL of ``c31f025``. Global
placement then stopped at once::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
  invalid step length (Inf or NaN).

The blockages overlap the macros, and those of the middle pair overlap each other across the
2 um gap. The change was not kept. The next attempt keeps the blockages off the macros and off
each other, and a lower density target inside the channels may be needed as well.

D1
--

D1 legalized P7's database again (``3_4_place_resized.odb`` of ``c31f025``, four threads) with
the two-step legalization of ``b24debf`` (``flow/cc_legalize.tcl``). It found the cause of P6's
and P7's losses in the stock legalizer: it places a fence's cells one by one near their global
placement, but as soon as one of them finds no free site within its search window it throws
all of them out and packs them again from the fence's corners ("brick" placement). After P7's
legalization the compare channel between the west pair held 13% of its row area, against
about half before it, and the fence's top and bottom strips were packed to 90 to 100%. In D1 the
region's cells are legalized first, with the group parted from its fence for that step and the
core outside the fence blocked, while every other cell stands fixed; then every other cell,
with the region's cells fixed::

  PD_CC step:   7,365 cells, average displacement 0.3 um, max 26.0 um, delta HPWL 3%
  other step:  43,849 cells, average displacement 0.2 um, max  3.1 um, delta HPWL 3%
  P7 (stock):  51,214 cells, total displacement 137,968 um, max 47.1 um, delta HPWL 34%

``scripts/placement_report.tcl`` on D1's placed database (ideal clocks, SS)::

  worst slack max -19.16
  tns max -37.68
  u_cc.u_own_cache.plru_early_q[1]_reg/D   -19.16 (VIOLATED)
  u_cc.u_own_cache.plru_early_q[0]_reg/D   -18.52 (VIOLATED)

Both misses are the read of the 256-set replacement state by ``next_set`` (a buffered fan-out
of 26 and then an eight-level AND-OR tree). The stage paths of R11:

.. list-table:: Stage paths on D1
   :header-rows: 1

   * - path
     - worst endpoint
     - slack (ps)
   * - stage 2 into the ownership macros
     - ``u_cc.u_own_cache.u_way3.u_ram/ce_in``
     - +32.0
   * - stage 4 into the way compare registers
     - ``u_cc.u_own_resolve.own_hit_q_reg/D``
     - +177.5
   * - stage-4 results through the clamps into stage 5
     - ``u_miss_queue.mq_empty_reg/D``
     - +293.8

The cells of the region that move furthest (26 um) are those that global placement leaves in
the 2 um gap between the backs of the middle pair, where the nearest rows lie above and below
the macros. The congestion section of the report was not run on D1.

F1
--

F1 took P7's placed database (``c31f025`` RTL, the stock legalizer) through the clock tree and
into global routing at ``9d71e87``, whose global routing gives M2 to M7 layer adjustments of
0.5, 0.4, 0.3 and 0.2 in place of the platform's flat 0.25. After the tree and its repair the
worst setup slack at SS was -127.6 ps, and hold at FF ended at +10.0 ps with 6,473 hold
buffers. Global routing then found overflow and had not removed it after 30 extra iterations
and part of a second round (about 60 minutes), with the non-default rules of the clock roots
dropped to make room. The run was stopped there. F1's placement carries P7's packed fence
edges (90 to 100% density); the same adjustments on D1's placement (F2) cleared their overflow
in two extra iterations.

F2
--

F2 is D1's placed database (RTL of ``c31f025``) through the clock tree, global routing and
detailed routing at ``b24debf`` on eight threads. Global routing with the new layer
adjustments removed its overflow in two extra iterations (M2 44.2%, M3 44.8%). The first
detailed-routing pass took 69 minutes (peak 33.5 GB) and left 23,097 violations, against
30,203 in R2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    372      0    285      0     48      0     32      0
  EOL                  0    793      0    264      0    194      0     11      0      1      0      3
  Metal Spacing       54    432      0   3061      0    392      0    217      0     25      0     11
  Recheck             16   3557      0   2516      0    917      0    159      0     14      0      2
  Short                0   1359     49    676     55    338     43    246      3     90      4     12
  eolKeepOut           0   5094      0    737      0    922      0     78      0     15      0      0

The second pass reached 10% in 8.6 minutes, which puts the pass at about 85 minutes, and F2
was stopped there so that F3, with the better clock tree, could take the machine. Most
violations lie on M2 and M3. One cause still to be tested is the power grid: a via stack from
the M2 rails up to the M5 straps stands every 0.54 um along each strap, with a strap every
1.35 um, where the platform's stock grid has its M5 straps at twice that pitch. Neither that
nor any other cause was tested in this session.

F3
--

F3 is D1's placed database through the clock tree and global routing at ``aa23930``, which
adds the clock-gate balance (``flow/clock_balance.tcl``) between the tree and its timing
repair. On F2's tree, read at SS before repair, the ungated registers' median clock arrival
was 653.8 ps (602 to 734 ps). The registers behind 41 of the inferred gates arrived 25 to
95 ps before it, and the region's 975 registers, behind its own gate, 136 ps after it: that
gate, an ICGx1 just south of the fence, drove its two subtree roots 56 and 89 um away. In F3
the balance made the region's gate an ICGx3 (136 ps late to 18 ps late) and put 54 buffers
ahead of 41 gates. Against F2, which differs only in that step:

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

The hold buffers of F1, F2 and F3 are counted in each database by name (``hold*``). The
repair's own message (``RSZ-0032``) gave 153 and 183 after the tree and 698 and 817 at global
routing, and 6,473 for F1, which earlier versions of these tables took over. R2's figure is
still that message's. In both the worst setup endpoint after global routing is the region gate's test enable
(``u_cc_clock_gate.u_icg/SE``). Hold repair after the tree stops in both with
``RSZ-0064`` on scan-in pins (``u_cc.u_bist_cmp3.run_q_reg/SI``,
``u_egress.head_q[84]_reg/SI``). F3 was not routed in detail in this session, since two
detailed routers do not fit the machine's memory side by side; F2 was.

F3R and SO1
-----------

F3R took F3 on from its global routing with ``DETAILED_ROUTE_END_ITERATION=0`` on ten threads,
so that detailed routing stops after its first pass, and then through fill, the final report
and the GDS (``6_final.gds``). The pass took 49 minutes and left 23,161 violations; the
antenna check found none. The picture shows them as white crosses, spread over the always-on
logic and thin inside PD_CC:

.. image:: routed_f3.png

SO1 is ``signoff run signoff/pastoral_otc.toml --record`` at ``6f6e676`` on F3R's final
database and GDS, with ``-j 10``; it took 2,729 s and ended in SIGNOFF FAIL. ``--record`` wrote
``runs/signoff.csv``, which is generated by that command and committed as written (setup
-0.0599 ns, hold -0.0116 ns, 67.9 mW, 52,388 cells at synthesis). Worst slack by mode and corner (ns), from each
``timing/MODE/CORNER/sta.tsv``:

.. list-table:: SO1 slack
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func_cc_on
     - -0.0599
     - +0.1597
     - +0.2397
     - -0.0023
     - +0.0016
     - -0.0116
   * - func_cc_off
     - -0.0599
     - +0.1579
     - +0.2404
     - -0.0014
     - +0.0016
     - -0.0116
   * - scan_shift
     - +0.2123
     - +0.4354
     - +0.5591
     - -0.0023
     - +0.0016
     - -0.0116

Setup misses on 17 of 22,730 endpoints (TNS -0.160 ns), into ingress stage 0; hold misses on
one input at SS (``in_va[40]``) and on four scan-in pins at FF. The items that passed: lock,
placement, design, size, equivalence (compared with ``scan_en`` low), parasitics, corners,
grid, macros, sdc, constrained, exceptions, power, bench, coverage and IR. IR by sign-off at
the workload's activity, with the bump sites of ``[power]``: VDD 1.18%, VDD_CC 0.52% and VSS
2.34% against 2.4%, with 41.0 mW on VDD and 26.9 mW on VDD_CC. The items that did not pass,
each in ``signoff/pending``:

- slack, as above; electrical: 59 pins over the 0.32 ns slew limit at SS, worst 0.356 ns;
- clocks: port registers' clock arrivals up to 68 ps from their mean at SS (limit 47 ps, 21 of
  487), and 47 clock pins at 80.7 ps of slew at TT (limit 60);
- structure: ``mem_req_id[2]`` is a constant output and 82 inputs are unread, with no
  ``[[allow]]`` entries yet;
- lvs: 1,034 shorts, among them VDD to VDD_CC to VSS; drc: 15 rules broken in the 58 of 288
  windows that the deck ran on; routing: 39 of 43 rule items broken (cut spacing on V3 365
  and V4 259 times, cut shorts on V2 to V6 and others); all follow from the router's open
  violations;
- gatesim: every bench run on the synthesized and on the final netlist reports, at time 722,
  one output with status 6 and an unknown tag, and passes otherwise;
- rtl: matching the RTL's registers to the final netlist's left 541 RTL registers and 448
  netlist registers (names such as ``_83594_``) without a partner, and with them free 4,131 of
  10,606 registers' next states, 128 macro inputs and three bits of ``mem_req_id`` were not
  proved equal. The final netlist is proved equal to the synthesized one (equiv);
- mutants passed: the survivors are the three of the all-draw and two of the control draw
  that the README lists;
- crossings: the reset inputs matched no entry, because the entry for ``scan_shift`` could
  match nothing (that mode is not searched). With that entry removed, ``--only crossings``
  passed every item (C2, below), and the pending row went.

The antenna, equivalence, parasitics, corners, grid, macros, power and IR items failed only
because ``signoff/pending`` still held rows for them, under which nothing failed; those rows
were removed. C2 is ``signoff run --only crossings`` on the same database after that change.

The project's own checks on F3R's final database and netlist: ``make scan-flush``,
``x-reset``, ``x-power`` and ``bist-netlist`` pass, after ``scripts/sim/region_cells.tcl``
learned to leave out cells with no signal pin (fill, taps), which stand in no netlist. ``make
check-slvt`` passes with 4,344 SLVT cells of 61,417 (7.1%); ``make check-utilization`` fails at
57.18% against 53 +- 2% (53.30% at placement).

Sign-off items mended on F3R
----------------------------

Three items of SO1 were mended without a new layout, each judged by ``signoff run --only`` on
F3R's database:

- structure (S5, ``b187e63``): ``[[allow]]`` entries name the 82 input bits that the
  specification ignores (``apb_paddr[1:0]`` and bits 63:44 of each 64-bit word of a sector)
  and ``mem_req_id[2]``, which is 0 for every read ID. The item passes.
- gatesim (G2, ``eb089ba``): the bench's egress monitor judged ``out_valid`` from the first
  edge, while the registers still held their random start values; the specification's reset
  acts two or three edges after the pin falls. The monitor now waits for the first reset to
  act, and all 21 items pass on the synthesized and the final netlist. The RTL benches still
  pass with the change (B5: ``--only bench,coverage,mutants`` at ``2af00a5``, bench 14 of 14,
  coverage 10 of 10, mutants as before).
- rtl (N1, ``053347f``): 35 flip-flops of the synthesized netlist had no RTL name. Memory
  sharing packs several words of an array into one wider row, and ``memory_map`` named each
  bit after the row, so bit 27 of ``number_q`` row 0 was called ``number_q[0][27]`` while it
  holds ``number_q[1][0]``; and read-port address registers that ``memory_map`` builds again
  got generic names. Synthesis now names both after their RTL registers, after ABC, so the
  netlist is unchanged but for instance names (52,396 cells, 12,760.5 um2 in both). On a fresh
  synthesis and its floorplan database, ``--only rtl`` went from 543 RTL and 453 netlist
  registers without a partner to none, and passes; 42 registers and 4 macro inputs rest on
  the random runs. F3R's netlist predates the change, so the item stays open on it.

Causes of the slow detailed routing
-----------------------------------

F3R's 18,702 first-pass violations on M1 to M3 were matched to the cell under each marker.
Scan flip-flops carry 31% of them (0.53 a cell). Four multi-input cells draw far more than
their share, against about 0.3 a cell on average:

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
sit almost all on scan paths: 3,147 scan inputs and 3,037 links between buffers. On F3's
global routing at FF the ungated registers' clock arrives between 337 and 398 ps (10th to
90th percentile), and the groups behind the 170 clock gates spread over the same range,
because the gates' registers are scattered over the core (one gated leaf net reaches 107 um
from its buffer). Ordered as the stitch script ordered them, on F3's final placement, the
always-on chains change clock group at 5,208 of 9,636 shifts, and 1,034 shifts have their
capture clock more than 8 ps after their launch.

F4
--

F4 is the flow of ``f4`` (merged as ``1f293ac``) from synthesis to global routing on three
threads, with RTL of ``c31f025``: chains ordered by clock gate within each chain's slice (285
changes of group in place of 5,208, by the same count on F3's placement), a hold margin of
5 ps in place of 10, and AO221, OA33, OA222 and AO32 left out of synthesis. It predates the
register names of N1. Detailed routing was not started, since a second router does not fit
the machine's memory beside F3D's.

.. list-table:: F3 and F4 after the tree and after global routing
   :header-rows: 1

   * - 
     - F3 (``aa23930``)
     - F4 (``1f293ac``)
   * - after the tree and its repair: worst setup at SS / hold at FF
     - 0.0 / -50.2 ps
     - -22.3 / +5.0 ps
   * - hold buffers after the tree
     - 6,522
     - 2,242
   * - after global routing and its repair: worst setup / hold
     - -5.9 / +0.7 ps
     - -21.9 / +5.1 ps
   * - hold buffers after global routing
     - 7,339
     - 2,369
   * - instances after global routing
     - 61,412
     - 56,756
   * - global-routing wire, overflow
     - 542 mm, 0 (M2 44.2%, M3 44.5%)
     - 575 mm, 0 (M2 46.0%, M3 47.4%)

Hold repair after the tree ends met in F4, where in F3 it stopped with ``RSZ-0064``. Grouped
chains cost 6% more wire. F4's worst setup endpoint is the region gate's test enable
(``u_cc_clock_gate.u_icg/SE``), as in F3.

F3D
---

F3D took F3's global routing (flow of ``aa23930``, unchanged for this stage up to ``aab9e5f``)
into detailed routing with the default limit of 64 passes, on eleven threads. The first pass
gave exactly F3R's 23,161 violations in 49 minutes; the second took 62 minutes (peak 37.8 GB)
and left 3,831::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0      0     95      0     57      0     28      0      6
  EOL                  0    152      0     51      0     53      0      6      0      0      0
  Metal Spacing       47     59      0   1281      0     58      0     16      0      1      0
  Recheck              8    250      0    194      0     25      0      1      0      0      0
  Short                0     99      2    177      0     22      0      2      0      0      0
  eolKeepOut           0    750      0    142      0    228      0     21      0      0      0

The third pass stood at 3,466 after half of it (22 minutes). At that pace the router would not
have finished in time for the ECO and a sign-off run in this session, and the stock flow writes
no database before it finishes, so F3D was stopped there and the machine given to F5R. Spacing
on M3 (1,281) is now the largest group. In the first pass 46% of the M3 violations had a supply
net as one side, at the grid's via stacks. The router writes its markers only at its end, so
those of the second pass were not read.

E0, a trial of the ECO stage
----------------------------

E0 ran ``flow/eco.tcl`` of ``2af00a5`` on F3R's routed database (``5_2_route.odb``) on three
threads, with ``detailed_route`` replaced by a stub, so that every step but the routing of the
changed nets ran. On the extracted parasitics it read setup at SS -59.9 ps (TNS -0.161 ns) and
hold at FF -11.6 ps, as SO1 did. ``repair_design`` put 8 buffers on the 5 nets over the slew
limit; setup repair resized 13 cells; hold repair added 11 buffers and ended at +3.5 ps by its
own estimate. The legalization moved 29 new and resized cells by up to 6.1 um with every other
cell locked, and 70 nets lost their wires. Extracted again, with those 70 nets unrouted,
setup read +2.4 ps and hold -7.7 ps. The stage has not yet run with its routing step.

F5 and F5R
----------

F5 is F4's flow with the register names of N1 and one site of padding each side of every cell
in global and detailed placement (branch ``f5``, ``9b9e428``), from synthesis to global routing
on four threads. F5R took it on with ``DETAILED_ROUTE_END_ITERATION=1`` on fourteen threads, so
that detailed routing stops after its second pass.

.. list-table:: F3, F4 and F5 at global routing, and the first detailed-routing pass
   :header-rows: 1

   * - 
     - F3
     - F4
     - F5
   * - hold buffers after global routing
     - 7,339
     - 2,369
     - 1,320
   * - instances after global routing
     - 61,412
     - 56,756
     - 55,939
   * - worst setup at SS / hold at FF after global routing
     - -5.9 / +0.7 ps
     - -21.9 / +5.1 ps
     - -87.7 / +5.0 ps
   * - global-routing wire; M2 and M3 usage
     - 542 mm; 44.2%, 44.5%
     - 575 mm; 46.0%, 47.4%
     - 597 mm; 49.6%, 51.4%
   * - violations after the first pass; its CPU time
     - 23,161; 7 h 55 min (F3D)
     - not run
     - 20,819; 6 h 34 min (F5R)

The padding took the first pass's end-of-line keep-out markers on M2 from 5,118 to 3,948 and
its end-of-line markers on M2 from 801 to 597; shorts stayed at about 1,350. In all three the
worst setup endpoint after global routing is the region gate's test enable
(``u_cc_clock_gate.u_icg/SE``), which ``test_mode`` drives and every mode holds by case
analysis; only the flow's SDC times it. ``make scan-flush`` passes on F4's netlist
after global routing (SF4), so the chains grouped by clock gate shift.

SO2
---

SO2 is ``signoff run signoff/pastoral_otc.toml --record`` at ``bf6a3c2`` on F5R's final
database, GDS and synthesized netlist, with ``-j 14``. It took 2,419 s and ended in SIGNOFF
FAIL, with 21 checks passed, rtl failed only because its pending row still stood, and slack,
clocks, electrical, routing, drc and lvs open. ``runs/signoff.csv`` is as ``--record`` wrote it.
The routing picture of F5R's final report shows the router's open violations as white crosses,
thin inside PD_CC and densest along the north and south edges and in the east:

.. image:: routed_f5r.png

.. list-table:: SO2 slack (ns)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func_cc_on
     - -0.0199
     - +0.1650
     - +0.2346
     - -0.0382
     - -0.0254
     - -0.0182
   * - func_cc_off
     - -0.0199
     - +0.1650
     - +0.2345
     - -0.0382
     - -0.0254
     - -0.0183
   * - scan_shift
     - +0.2444
     - +0.4537
     - +0.5707
     - -0.0382
     - -0.0254
     - -0.0182

Against SO1 on F3R:

- Passed now: rtl (no register without a partner; 46 of 34,038 compare points rest on random
  cycles), gatesim, structure and crossings (10 of 10, with the chains grouped by clock gate),
  as well as everything that passed in SO1. IR at the workload's activity: VSS 2.34% (16.4 mV at
  the second ownership macro), VDD 1.16%, VDD_CC 0.51%, against 2.4%; power 67.8 mW.
- Setup: 6 endpoints miss by up to 19.9 ps at SS, all the ownership cache's replacement read
  (``next_set`` to ``plru_early_q``), the path that D1 already named.
- Hold: 84 to 152 endpoints miss in each mode, worst from ``scan_in[4]`` straight into a scan
  input (-38.2 ps at SS). With a 5 ps margin in the flow, routing took more than the margin on
  these, and the ECO stage was not run.
- Electrical: 13 pins over the slew limit, worst on clock-gate enables (0.350 ns), and three
  scan inputs (``scan_in[4]`` to ``[6]``) reach their first flip-flop with no buffer. The chain
  stitch joins a port with no input buffer directly, and F3's hold buffers had hidden that.
- Clocks: port skew 85.8 ps at SS (34 of 488 over 47 ps) and clock slew 88.2 ps at TT (51 pins),
  both worse than SO1's 68 ps and 80.7 ps.
- Routing, DRC and LVS follow from the 3,010 open router violations: 22 of 26 rule items, 50
  DRC violations of 7 rules in the deck's windows, and 61 shorts in LVS (1,034 in SO1).

The project's own checks on F5R's final database and netlist: ``make scan-flush``, ``x-reset``,
``x-power`` and ``bist-netlist`` pass; ``make check-slvt`` passes with 5,330 SLVT cells of
55,944 (9.5%); ``make check-size`` counts 55,944 cells and 8 macros; ``make check-utilization``
fails at 55.71% against 53 +- 2%.

F6 and F6R
----------

After F5R's second pass, 1,155 of its 3,010 violations were M3 wires against a supply net. Each
M5 strap stands on a via stack down to the M2 rails every 0.54 um, with an M3 pad 0.198 um wide.
The VDD straps' pads ended 15 nm from a wire on the next M3 track, and the VSS straps' pads 3 nm,
against the 18 nm that M3 needs, because the straps stood off the 36 nm track grid (the
markers' widths on M3: 578 of 15 nm, 301 of 3 nm). F6 (branch ``f6``, merged as ``6c4d9cb``)
moves every M5 strap so that its pad's edges keep 18 nm to both neighbouring tracks, and sets the
pair pitch to 76 tracks (2.736 um in place of 2.7, which the grid generator needs for two equal
halves). Global routing then found 2.5% more M3 capacity. F6R took F6's global routing through
one pass on fourteen threads:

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

The second pass was not run, and IR was not measured on the moved straps (SO2 read VSS at 2.34%
on F5R's grid, whose M5 straps are 1.3% denser).

F7, a larger outline
--------------------

F5R's final database holds 14,261 um2 of cells and macros, 55.71% of the core, because the
flow adds hold and port buffers after the scan netlist has been measured. F7 (branch ``f7``,
``3ceafdd`` and ``20bb03a`` on the flow of ``6c4d9cb``) sizes the core from that routed area
instead: 4,275 sites by 428 rows (230.85 x 115.56 um, die 235.17 x 119.88 um with the same
2.16 um margin and bump origin). The scan stitch in F7 also gives every scan input without a
load its own BUFx2 at the port, since port buffering runs before the stitch and skips such
ports (all eight ``scan_in`` ports, and the three of SO2's electrical miss). F7 ran from
synthesis to global routing on two threads, and the floorplan check passed.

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

The larger core cost 11% more wire and more routing usage, not less, and twice the hold
buffers. We did not find the cause in the time of the session, so F7 was not merged and the
final runs keep F6's outline. The scan-input buffer was not merged either, because it changes
the stitch under a routing run that had already started. Both stay open.

F8, the first finished layout
-----------------------------

F8 is ``make final`` at ``9bb95cc`` on fourteen threads, from synthesis on. Its flow up to
global routing is F6's, and global routing gave exactly F6's 598,451 um of wire. The route stage
now writes the router's database after every pass (``flow/pre_detail_route.tcl``), so that a
stopped run would still leave a layout. It was not needed. The router ended with no violations
after seven passes, in 71 minutes (12 h 16 min of CPU, peak 38.8 GB)::

  [INFO DRT-0199]   Number of violations = 17640.
  [INFO DRT-0199]   Number of violations = 1875.
  [INFO DRT-0199]   Number of violations = 1053.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Detailed routing after two passes, and at its end
   :header-rows: 1

   * - 
     - F3D
     - F5R
     - F8
   * - violations after the second pass
     - 3,831
     - 3,010
     - 1,875
   * - passes to no violation
     - not reached
     - not reached
     - 7
   * - wire; vias
     - 
     - 
     - 484 mm; 645,407

F6R's first pass had already shown the gain of the straps on the M3 track grid (17,640 against
20,819). No earlier run went past its second pass. This machine also ran the same first pass
in half the CPU time (3 h 44 min against F6R's 7 h 45 min, 23 minutes on fourteen threads).

The ECO stage then started on the routed database. Its extraction read setup at SS -19.3 ps
and hold at FF -8.9 ps with 10 slew violations. The repair added 17 buffers for slew and 37 for
hold, resized 9 cells, and left 133 nets to route again. The router's first pass then stood at
0 violations after a fifth of the die and at 827,942 after the next batch of workers, with
38.9 GB in use, so the run was stopped. Its track assignment took every net of the die, as the
route stage's did, and on the platform's small example the same steps (incremental global
routing, hold buffers, detailed routing) ended clean in four passes. We have not found the
cause. The ECO stage is off by default from ``9bb95cc`` (``ECO=0``), and the routed database
goes to fill unchanged.

E1 took the same repaired database, joined the supplies of the new and resized cells (which
the repair leaves bare, as ``785ea46`` now does in the stage), and ran the router for one pass
on twelve threads. The count rose in steps of about 490,000 at a few batches of workers and
ended the pass at 2,086,268. The router then reported zero-length wire segments by the
thousand and stopped on a broken net::

  Error2: bp.y() >= ep.y()( 163593 20025 ) ( 163593 20025 )
  Error: checkConnectivity break, net mem_rsp_data[106]

So the supplies were not the cause. Whether the route stage's database, written with a
snapshot after every pass, is what the router cannot read back has not been tested: that needs
a route-stage run without snapshots and the ECO after it.

The project's checks on F8's final database and netlist: ``make scan-flush`` shifts through
all eight chains, ``x-reset``, ``x-power`` and ``bist-netlist`` pass, ``make check-slvt`` counts
5,067 SLVT cells of 56,472 (9.0%), ``make check-size`` counts 56,472 cells and 8 macros, and
``make check-handoff`` passes on the 13 views. ``make check-utilization`` fails at 55.88%
(14,302.8 um2 of cells and macros in 25,596.8 um2).

.. image:: routed_f8.png

The picture is the routing view of F8's final report.

C1, leaf nets split and port registers trimmed
----------------------------------------------

SO2 missed the clock's port skew (85.8 ps against 47) and its slew at TT (88.2 ps against 60).
The registers behind one clock gate are scattered, and the tree builder leaves a leaf buffer at
its branch point, up to 109 um (half perimeter) from its registers on F8's tree. C1 (branch
``clk``, ``0e657e7``) adds two steps to ``flow/clock_balance.tcl`` after the clock-gate balance.
Each leaf net with a register clock pin over 50 ps at SS is split by position into groups of at
most 20 um, each with its own buffer at its centre. Each group of port registers that arrives
late is then fed from higher up the tree, and one that arrives early gets delay buffers. C1 ran
only the tree stage, on two threads, on a copy of F8's placement. The figures come from a
script of the run with placement parasitics, not from sign-off:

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
buffers that drive the split leaves, whose nets are mostly wire. Which pins sign-off's slew
item reads has not been confirmed. The worst port register stays 27 ps off its mean, and
routing moved port registers by up to 22 ps on F5R, so the margin is small. C1 was not routed
and is not merged, because F8 was already routed with the tree of ``9bb95cc``.

SO3
---

SO3 is ``signoff run signoff/pastoral_otc.toml --record`` with ``-j 11`` on F8's final database,
GDS and synthesized netlist (``9bb95cc``). It took 1,230 s and ended in SIGNOFF FAIL with 22
checks passed. Routing, drc and lvs failed only because their pending rows still stood: the
router's layout keeps every rule item, the deck finds nothing in its 58 of 288 windows beyond
the 15 rules that stock blocks break too, and LVS, which traces the GDS's metal and vias to the
cells' pins since the kit has no LVS deck, finds no short and none of 56,416 nets open. Slack, clocks and electrical stay
open. ``runs/signoff.csv`` is as ``--record`` wrote it.

.. list-table:: SO3 slack (ns)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func_cc_on
     - -0.0103
     - +0.1540
     - +0.2406
     - -0.0065
     - -0.0070
     - -0.0089
   * - func_cc_off
     - -0.0103
     - +0.1831
     - +0.2557
     - -0.0029
     - -0.0046
     - -0.0038
   * - scan_shift
     - +0.2289
     - +0.4462
     - +0.5688
     - -0.0065
     - -0.0070
     - -0.0089

Against SO2 on F5R:

- Passed now: routing, drc and lvs (SO2: 3,010 router violations, 50 DRC violations, 61
  shorts), and the port buffers, since every scan input now drives a buffer that hold repair
  put there. IR at the workload's activity: VSS 2.32% (16.3 mV at the second ownership
  macro), VDD 1.13%, VDD_CC 0.50%, against 2.4%; power 67.9 mW.
- Setup: 9 endpoints miss by up to 10.3 ps at SS, from the walk cache's match register into
  the page walker's table. Hold: 3 to 24 endpoints miss in each mode, by up to 8.9 ps at FF.
  The ECO stage would repair both, but it did not run (F8).
- Electrical: 45 pins over the slew limit at SS, worst 0.397 ns at a scan input of the walk
  cache. TT and FF have none.
- Clocks: port skew 62.4 ps at SS (31 of 488 over 47 ps) and clock slew 66.8 ps at TT (57 of
  10,987 pins), against SO2's 85.8 ps and 88.2 ps.

F10, F11 and F12, repair margins at global routing
--------------------------------------------------

SO3's remaining timing misses are small (setup -10.3 ps, hold -8.9 ps, 45 slew pins), and the
ECO stage cannot yet run. Routing moved F8's slack by up to 10 ps for setup and 14 ps for hold
against global routing's estimate, so these runs had global routing's repair keep margins
(``flow/pre_global_route.tcl``), each from F8's placement on fourteen threads. F10 (branch
``clk``, ``3ff8650``) took C1's tree with 12 ps of setup and hold margin and 20% of slew
margin, F11 (``c6d259d``) the same margins on F8's tree, and F12 (``4f0aca5``) F8's tree with
the setup and hold margins alone. F10 and F11 were stopped at the start of detailed routing:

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

F8's repair ran with no setup margin and 5 ps of hold margin. With the slew margin (F10, F11) the repair ended far short at the SRAM
address inputs, and without it (F12) only the region gate's test enable, which every mode holds
by case analysis, stayed within the margin. F12 therefore keeps no slew margin. With the same
margins C1's tree started 28 ps better than F8's (F10 against F11).
