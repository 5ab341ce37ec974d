Placement timing rounds at 12 entries
=====================================

``4375024`` sets the miss queue's default depth to 12, whose placed count comes nearest 50,000 cells
(S4 synthesizes 51,474). Two RTL timing rounds then took the worst placed paths out of the RTL, and
the region's legalization was rewritten when it turned out to cost more than the RTL had gained. All
figures are at placement with estimated parasitics at SS and ideal clocks, and SRAM timing is an
estimate.

===  ========================  =======================  ========================  ========  ========
run  RTL and scripts           outline                  legalization              WNS (ps)  TNS (ns)
===  ========================  =======================  ========================  ========  ========
P5   ``4375024``               P4's (232.2 x 116.1 um   stock, search 100 x 50    -1.4      -0.0014
                               core)                    um
P6   ``d395913``               53% (226.26 x 113.13 um  stock, search 100 x 50    -217.9    -3.4
                               core)                    um
P7   ``c31f025``               P6's                     stock                     -192.9    -1.04
P8   ``c31f025``, macro        P6's                     not reached (GPL-0305)
     blockages
D1   ``c31f025`` RTL,          P6's                     PD_CC first, then the     -19.2     -0.038
     ``b24debf`` legalization                           rest
===  ========================  =======================  ========================  ========  ========

P5 and P6, the first timing round
---------------------------------

The first round (``7e20269``, ``9889732``, ``3a1cb46``, ``5e0f7fd``) lets the west inputs drive only
flip-flops, builds the ownership install word a stage early, restructures the miss queue's granule
compare and served marking, and registers the page-walk cache's key. P5 placed it in P4's outline
with the worst endpoint ``u_miss_queue.mq_empty_reg/D`` at -1.36 ps. P6 placed the same RTL in the
outline that its scan netlist fills to 53%. The stock search of 27 um stopped on one region cell
(``DPL-0017``), and we did not find the cause. The worst path moved into the ownership cache's
replacement update, where one register drives the 768 replacement bits through three buffers::

  u_cc.u_own_cache.plru_q[111][2]_reg/D  -217.88 (VIOLATED)
  u_cc.u_own_cache.u_way0.u_ram/we_in    -87.25 (VIOLATED)

The worst endpoints moved by up to 100 ps between placements with little RTL change. A query of P5
found 49 of the 157 inferred clock gates with under 250 ps of enable slack (First clock trees).

P7 and P8, the second round
---------------------------

The second round (``0583820`` to ``c31f025``) registers the write decisions of the large-page TLB,
the walk path, the miss queue's allocation and the egress store, so that every inferred clock gate
outside PD_CC keeps at least 300 ps of enable slack. Before legalization P7's worst slack was +20.5
ps. After it the worst was -192.9 ps on 15 endpoints inside PD_CC, because legalization had moved
3,045 cells more than 20 um (up to 47 um). Global placement had left them in the macros' 2 um halos,
in the gap between the backs of the middle pair, and above the fence. P8 put a blockage over each
macro and its halo, and global placement stopped at once::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
  invalid step length (Inf or NaN).

The blockages of the middle pair overlap across the gap. The change was not kept.

D1, the region legalized first
------------------------------

The stock legalizer places a fence's cells one by one, but when one finds no free site in its window
it throws all of them out and packs them from the fence's corners. D1 legalized P7's
``3_4_place_resized.odb`` again with ``flow/cc_legalize.tcl`` (``b24debf``), first the region's
cells with the rest of the core blocked, then every other cell with the region fixed::

  PD_CC step:   7,365 cells, average displacement 0.3 um, max 26.0 um, delta HPWL 3%
  other step:  43,849 cells, average displacement 0.2 um, max  3.1 um, delta HPWL 3%
  P7 (stock):  51,214 cells, total displacement 137,968 um, max 47.1 um, delta HPWL 34%

``scripts/placement_report.tcl`` on D1::

  worst slack max -19.16
  u_cc.u_own_cache.plru_early_q[1]_reg/D   -19.16 (VIOLATED)

Both misses are the read of the 256-set replacement state by ``next_set``. D1 has 51,214 cells and 8
macros, 53.30% utilization and 4,066 SLVT cells (7.9%), by ``make check-size``,
``check-utilization`` and ``check-slvt``. The stage paths of the review's finding R11, from ``make
report``:

=====================================  ======================  =====  ======================  ======
path                                   P6, worst endpoint      P6     D1, worst endpoint      D1
                                                               (ps)                           (ps)
=====================================  ======================  =====  ======================  ======
stage 2 to the ownership macros        ``u_way0.u_ram/we_in``  -87.3  ``u_way3.u_ram/ce_in``  +32.0
stage 4 to the way compare             ``own_q[0]_reg/D``      -25.6  ``own_hit_q_reg/D``     +177.5
stage 4 through the clamps to stage 5  ``mq_empty_reg/D``      +92.0  ``mq_empty_reg/D``      +293.8
=====================================  ======================  =====  ======================  ======

.. image:: placed_d1.png

The picture is D1's placed database, with PD_CC's cells in cyan.

Not checked
-----------

- The cause of P6's ``DPL-0017`` was not traced in P6 itself. D1's account of the stock legalizer is
  taken to explain it.
- P6's congestion report was stopped, so P6 has no overflow figure, and the congestion section was
  not run on D1.
- Blockages kept off the macros and off each other, or a lower density in the channels, were not
  tried after P8.
