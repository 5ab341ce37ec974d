Placement timing rounds at 12 entries
=====================================

``4375024`` sets the miss queue's default depth to 12, whose placed count comes nearest 50,000
cells (S4 synthesizes 51,474). Two RTL timing rounds then took the worst placed paths out of the
RTL, and the region's legalization was rewritten when it turned out to cost more than the RTL
had gained. All figures are at placement with estimated parasitics at SS and ideal clocks. SRAM
timing rests on the macros' typical-only Liberty and is an estimate.

.. list-table:: Placement at 12 entries
   :header-rows: 1

   * - run
     - RTL and scripts
     - outline
     - legalization
     - WNS (ps)
     - TNS (ns)
   * - P5
     - ``4375024``
     - P4's (232.2 x 116.1 um core)
     - stock, search 100 x 50 um
     - -1.4
     - -0.0014
   * - P6
     - ``d395913``
     - 53% (226.26 x 113.13 um core)
     - stock, search 100 x 50 um
     - -217.9
     - -3.4
   * - P7
     - ``c31f025``
     - P6's
     - stock
     - -192.9
     - -1.04
   * - P8
     - ``c31f025``, macro blockages
     - P6's
     - not reached (GPL-0305)
     - 
     - 
   * - D1
     - ``c31f025`` RTL, ``b24debf`` legalization
     - P6's
     - PD_CC first, then the rest
     - -19.2
     - -0.038

P5 and P6, the first timing round
---------------------------------

The first round (``7e20269``, ``9889732``, ``3a1cb46``, ``5e0f7fd``) lets the west inputs drive
only flip-flops, builds the ownership install word a stage early, restructures the miss
queue's granule compare and served marking, and registers the page-walk cache's key. P5 placed
it in the outline of P4::

  u_miss_queue.mq_empty_reg/D            -1.36 (VIOLATED)
  u_miss_queue.free_count[4]_reg/D       -0.05 (VIOLATED)
  scan_out[6] (output)                   25.85 (MET)

P6 placed the same RTL in the outline that its scan netlist fills to 53%, with the bump origin
moved west and 15 um compare channels in PD_CC. The stock search of 27 um stopped on one region
cell (``DPL-0017``), though the region's cells take under 40% of its free area, and we did not
find the cause. The worst path moved into the ownership cache's replacement update,
where one register of the touched way drives the 768 replacement bits through three buffers,
with slews up to 398 ps::

  u_cc.u_own_cache.plru_q[111][2]_reg/D  -217.88 (VIOLATED)
  u_cc.u_own_cache.u_way0.u_ram/we_in    -87.25 (VIOLATED)

Between the four placements of the round the worst endpoints moved by up to 100 ps with little
RTL change, so P5 and P6 bound what placement alone gives. A query of P5 found 49 of the 157
inferred clock gates with under 250 ps of enable slack, which the clock tree turns into misses
(First clock trees).

P7, the second timing round
---------------------------

The second round (``0583820`` to ``c31f025``) registers the write decisions of the large-page
TLB, the walk path, the miss queue's allocation and the egress store, so that every inferred
clock gate outside PD_CC keeps at least 300 ps of enable slack (the worst, +295 and +316 ps, are
two gates of the ownership walker). It also loads the page TLB's way result only on request
slots, and the ingress opens 260 cycles after ``rst_n``, as the specification derives.

Before legalization P7's worst slack was +20.5 ps. After it the worst was -192.9 ps on 15
endpoints, all inside PD_CC (the replacement bits' early copy, the touched way, the way compare
and the ownership macros' enables). Legalization had moved 3,045 cells more than 20 um, up to 47 um,
nearly all of PD_CC. Global placement had left them in the macros' 2 um halos, in the 2 um gap
between the backs of the middle pair, where there are no rows, and in a few cases above the
fence.

P8 put a placement blockage over each macro and its halo. Global placement stopped at once::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
  invalid step length (Inf or NaN).

The blockages overlap the macros, and those of the middle pair overlap each other across the
gap. The change was not kept.

D1, the region legalized first
------------------------------

D1 legalized P7's ``3_4_place_resized.odb`` again with ``flow/cc_legalize.tcl`` (``b24debf``,
four threads). The stock legalizer places a fence's cells one by one near their global
placement, but when one of them finds no free site in its window it throws all of them out and
packs them from the fence's corners. After P7's legalization the channel between the west pair
held 13% of its row area, against about half before, and the fence's top and bottom strips
were packed to 90 to 100%. D1 legalizes the region's cells first, with the group parted from its
fence and the core outside it blocked, and then every other cell with the region fixed::

  PD_CC step:   7,365 cells, average displacement 0.3 um, max 26.0 um, delta HPWL 3%
  other step:  43,849 cells, average displacement 0.2 um, max  3.1 um, delta HPWL 3%
  P7 (stock):  51,214 cells, total displacement 137,968 um, max 47.1 um, delta HPWL 34%

``scripts/placement_report.tcl`` on D1::

  worst slack max -19.16
  tns max -37.68
  u_cc.u_own_cache.plru_early_q[1]_reg/D   -19.16 (VIOLATED)
  u_cc.u_own_cache.plru_early_q[0]_reg/D   -18.52 (VIOLATED)

Both misses are the read of the 256-set replacement state by ``next_set`` (a buffered fan-out
of 26 and then an eight-level AND-OR tree). D1 has 51,214 cells and 8 macros (``make
check-size``), 53.30% utilization (``make check-utilization``) and 4,066 SLVT cells, 7.9%
(``make check-slvt``). The region's cells that move furthest (26 um) are those left in the gap
between the backs of the middle pair.

.. list-table:: Stage paths of the review's finding R11, from ``make report``
   :header-rows: 1

   * - path
     - P6, worst endpoint
     - P6 (ps)
     - D1, worst endpoint
     - D1 (ps)
   * - stage 2 into the ownership macros
     - ``u_way0.u_ram/we_in``
     - -87.3
     - ``u_way3.u_ram/ce_in``
     - +32.0
   * - stage 4 into the way compare registers
     - ``own_q[0]_reg/D``
     - -25.6
     - ``own_hit_q_reg/D``
     - +177.5
   * - stage-4 results through the clamps into stage 5
     - ``mq_empty_reg/D``
     - +92.0
     - ``mq_empty_reg/D``
     - +293.8

The macros' pins are in ``u_cc.u_own_cache``, the way compare in ``u_cc.u_own_resolve`` and
``mq_empty`` in ``u_miss_queue``.

.. image:: placed_d1.png

The picture is D1's placed database. PD_CC (cells in cyan) with the four ownership macros in one
row is east of centre, and the four page-TLB macros stand in two facing columns in the west half.

What was not checked
--------------------

- The cause of P6's ``DPL-0017`` with the stock search was not traced in P6 itself. D1's
  account of the stock legalizer explains P7's losses and is taken to explain it.
- P6's congestion report was stopped after 19 extra iterations against overflow, so P6 has no
  overflow figure. The congestion section of the report was not run on D1.
- Blockages kept off the macros and off each other, or a lower density in the channels, were
  not tried after P8.
