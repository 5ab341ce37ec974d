First placements of the full netlist
====================================

These runs took the full RTL through synthesis, the floorplan and placement with ``make place``, at
a miss-queue depth of 16. All figures are at placement, with estimated parasitics at SS, ideal
clocks and no hold repair. SRAM timing is an estimate.

===  =========================  ===========  ========  ========  ===========================
run  instances                  utilization  WNS (ps)  TNS (ns)  routing overflow
===  =========================  ===========  ========  ========  ===========================
P1   64,754                     55.0%        -153.9    -24.7     0 (21.9% of M2 to M7 used)
P2   63,073                     54.2%        -135.4    -8.5      not run
P3   58,345 cells and 8 macros  53.3%        -140.5    -9.2      0 (M2 37%, M3 35%)
P4   not recorded               53.3%        -185.4    -13.1     0 (M2 36%, M3 39%, M7 2.6%)
===  =========================  ===========  ========  ========  ===========================

P1 and P2, the fence on VSS rails
---------------------------------

P1's outline was sized from the area after scan replacement, 8,970 um2 of cells and 5,618 um2 of
macros, 54.1% of a core of 232.2 x 116.1 um. The floorplan check failed on the fence::

  FAIL fence: an edge of PD_CC lies on a VDD rail line, which both domains would share

The region had been snapped to single rows, so the AON row below and the first PD_CC row shared one
M1 rail between VDD and VDD_CC, and pdngen removed the region's vias on it (PDN-0195). We now snap
the fence to every second row line, where the shared rail is VSS, and the region's straps run out to
the fence so that its outer rails keep their via stacks. The check's tracer also learned that
PD_CC's chains end in a clamp.

In P2 every floorplan check passed: 53.3% utilization from the measured area, both macro groups
facing their compare channels, 607 signal ports on their edges, PD_CC of 96.9 x 70.5 um with
channels of 23.1 and 22.5 um, and eight chains (five AON chains of 2,010 or 2,011 registers, two
PD_CC chains of 577 and 578, one of 87 on ``pclk``) without the three sequencer registers.

P1's worst endpoints were the scan enables of the replacement registers (-154 ps). The flow's SDC
times ``scan_en`` on ``clk`` so that shift paths get hold repair, while the mode SDCs hold it by
case analysis, so these paths are not functional. The worst functional paths were the ownership
macros' write and enable pins from the stage-2 slot register through about 100 um of wire into PD_CC
(-106 ps), ``u_miss_queue.granule_equal`` (-92 ps), the ownership macros' write data (-90 ps) and
``stage3_victim_q`` (-86 ps).

P3, the CI flow at ``5fbc65e``
------------------------------

P3 is the flow of ``make test`` on a clean clone of ``5fbc65e`` (26 minutes with the bench).
Synthesis at 16 entries (S1) gives 58,180 cells of 13,423 um2. The floorplan check passed and
failed, as it must, on each of its three spoiled cases, and ``signoff run --early`` passed. The SLVT
share (4,563 of 58,345 cells, 7.8%) comes from a query of the database, not a project script. The
RTL of ``4e59af8`` had removed P2's two worst paths, and P3 shows the next::

  Startpoint: out_ready (input port clocked by clk)
  Endpoint: u_ingress.egress_used_q[3]_reg
                               -140.52   slack (VIOLATED)
  Startpoint: u_tlb_resolve.slot_q[192]_reg
  Endpoint: u_cc.u_own_cache.u_way0.u_ram (wd_in[63])
                               -120.58   slack (VIOLATED)

``out_ready`` feeds the egress credit count in the same cycle after its 380 ps input budget, and the
ownership write data still passes the stage-2 merge and a 63-bit parity tree (Placement timing
rounds at 12 entries).

.. image:: placed_p3.png

P4, the kept power grid
-----------------------

P4 is P3's RTL with the denser grid and the bump map that the drop estimate chose (Power grid and
bumps), at ``5442e71``. Every floorplan check passed, and the grid's extra straps took about 15% of
M5's routing resources, 12% of M6's and a third of M7's. The worst paths are now functional:
``u_ingress.in_ready_q`` and its neighbours from ``in_valid`` (-185 to -166 ps), ``egress_used_q``
(-152 ps), ``granule_equal`` (-132 to -125 ps) and the ownership write data (-124 ps). The ingress
credit registers take ``in_valid`` from the west and ``out_ready`` from the east, 232 um apart with
535 ps left in the cycle, so they cannot stand near both. Registering ``out_ready`` at the east edge
takes away the pull from the east.
