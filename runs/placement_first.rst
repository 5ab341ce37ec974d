First placements of the full netlist
====================================

These runs took the full RTL through synthesis, the floorplan and placement with ``make
place``, at a miss-queue depth of 16. Their names are those of the run table. All figures are at placement, with estimated
parasitics at the slow corner, ideal clocks and no hold repair yet. The SRAM timing rests on
the macros' typical-only Liberty and is an estimate.

P1: first placement
-------------------

The outline was sized from the area that the floorplan measures after scan replacement,
8,970 um2 of cells and 5,618 um2 of macros, which fill 54.1% of a core of 232.2 x 116.1 um.
The flow passed its own checks, but the floorplan check failed on the fence::

  FAIL fence: an edge of PD_CC lies on a VDD rail line, which both domains would share

The region had been snapped to single rows, so its lower edge fell on a VDD rail. The AON
row below and the first PD_CC row would then share one M1 rail between VDD and VDD_CC, and
pdngen removed the region's vias on it (PDN-0195). We now snap the fence to every second
row line, where the shared rail is VSS. The voltage domain also reaches half a row past its
outer rails, and its straps run out to the fence (``-extend_to_boundary``), so that those
rails keep their via stacks.

The check also showed that the scan chains of PD_CC end in a clamp, which the tracer now
follows.

P2: fence on VSS rails
----------------------

With the fence fixed, every floorplan check passed: 53.3% utilization from the measured
area, both macro groups facing their compare channels, 607 signal ports on their edges,
PD_CC of 96.9 x 70.5 um with channels of 23.1 and 22.5 um, and eight chains (five AON
chains of 2,010 or 2,011 registers on ``clk``, two PD_CC chains of 577 and 578 registers,
one of 87 registers on ``pclk``), with the three sequencer registers left out.

.. list-table:: Timing and congestion at placement
   :header-rows: 1

   * - run
     - instances
     - utilization
     - WNS (ps)
     - TNS (ns)
     - routing overflow
   * - P1
     - 64,754
     - 55.0%
     - -153.9
     - -24.7
     - 0 (21.9% of M2 to M7 used)
   * - P2
     - 63,073
     - 54.2%
     - -135.4
     - -8.5
     - not run
   * - P3
     - 58,345 cells and 8 macros
     - 53.3%
     - -140.5
     - -9.2
     - 0 (M2 37%, M3 35%)

The worst endpoints in P1 were the scan enables of the ownership cache's replacement
registers (-154 ps). The flow's SDC leaves ``scan_en`` timed on ``clk`` so that shift paths
get hold repair. These paths are not functional, since the mode SDCs hold ``scan_en`` by
case analysis. The worst functional paths were:

- the write and enable pins of the ownership macros, from the stage-2 slot register
  (``u_tlb_resolve.slot_q``) through the slot decode and about 100 um of buffered wire into
  PD_CC (-106 ps). About 600 ps of the path is logic and wire before it enters the region,
  so the fix is in the RTL, which can decode the macro controls before the stage-2 register.
- ``u_miss_queue.granule_equal`` (-92 ps), about 20 levels of compare logic.
- the write data of the ownership macros (-90 ps) and ``u_cc.u_own_cache.stage3_victim_q``
  (-86 ps).

Global routing of P1 on M2 to M7 found no overflow, with M2 at 38% and M7 at 0.3% of its
capacity, so the grid may take more of M5 to M7.

P3: the CI flow at ``5fbc65e``
------------------------------

P3 is the flow of ``make test`` on a clean clone of ``5fbc65e``, which took 26 minutes with the
bench. Synthesis of that RTL at 16 entries (S1) gives 58,180 cells of 13,423 um2. The floorplan
check passed every item and failed, as it must, on each of its three spoiled cases. ``signoff
run --early`` on the placed database passed sdc, constrained, exceptions and the tap rule.
``make report`` and ``make image`` ran on the same database afterwards. The cell count and the
SLVT share (4,563 of 58,345 cells, 7.8%) come from a query of the placed database, not from a
project script.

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

``out_ready`` feeds the egress credit count in the same cycle, after its 380 ps input budget,
because the count takes a pop in the cycle that it happens. Registering ``out_ready`` first
needs one more FIFO entry to keep one translation a cycle. The ownership macros' write data
still passes the stage-2 merge and a 63-bit parity tree, and building the install word one
stage earlier removes it (Placement timing rounds at 12 entries).

.. image:: placed_p3.png

P4: the kept power grid
-----------------------

P4 is the RTL of P3 (``5fbc65e``) with the denser grid and the bump map that the drop
estimate chose (Power grid and bumps), at ``5442e71``. Every floorplan check passed again, and global routing found no overflow, with
36% of M2, 39% of M3 and 2.6% of M7 in use. The grid's extra straps took about 15% of the routing resources
of M5, 12% of M6 and a third of M7, which those layers could spare.

The worst paths at placement are now functional ones:

.. list-table:: Worst endpoints of P4
   :header-rows: 1

   * - endpoint
     - slack (ps)
   * - ``u_ingress.in_ready_q`` (from ``in_valid``), ``mq_turn_q``, ``egress_ok_q``
     - -185 to -166
   * - ``u_ingress.egress_used_q``
     - -152
   * - ``u_miss_queue.granule_equal``
     - -132 to -125
   * - write data of the ownership macros
     - -124

The path to ``in_ready_q`` spends about 680 ps in the ingress credit logic after
``in_valid`` arrives at its 380 ps input delay. The same registers also take ``out_ready``
from the east edge (the worst path of P3), so they cannot stand near both of their inputs,
which arrive 232 um apart with 535 ps left in the cycle. Registering ``out_ready`` at the
east edge before it reaches the credit count would take away the pull from the east.
