Miss-queue depths
=================

The specification accepts 12 to 20 miss-queue entries. We placed the design at 12 and 20 entries in
the outline that 16 entries sized (232.2 x 116.1 um), to see that the floorplan holds across the
range (``make depths``). The depth reaches the miss queue through a ``defparam`` in a second top
(``flow/mq_depth.sv``), so the RTL keeps its default of 16. P4 (16 entries), D12 and D20 share the
RTL as of ``5fbc65e`` and the scripts of ``5442e71``. Synthesis of that RTL alone gives 53,501 cells
at 12 entries (S2) and 65,025 at 20 (S3), against 58,180 at 16 (S1).

=====  ======================  ================  ==============  ========  ========  ===============
depth  cells and macros after  utilization of    scan registers  WNS (ps)  TNS (ns)  floorplan check
       scan replacement (um2)  the outline
=====  ======================  ================  ==============  ========  ========  ===============
12     13,691                  50.8%             10,561          -360.6    -94.6     passed
16     14,362                  53.3%             11,297          -185.4    -13.1     passed
20     15,237                  56.5%             12,098          -108.2    -7.8      passed
=====  ======================  ================  ==============  ========  ========  ===============

At every depth the floorplan check passed: macro orientation, keep-outs, pin edges, layers, the
PD_CC fence with channels of 23.1 and 22.5 um, and eight scan chains within one domain and one clock
each. Each entry adds about 190 um2 of cells, so 20 entries fill 56.5% of the outline.

At 12 entries detailed placement first stopped::

  [ERROR DPL-0017] cannot place instance u_cc.cell_4322.

The cell, an OR3 of PD_CC, was left by global placement in the compare channel between the first
pair of ownership macros, more than the default 27 um from the nearest free site of PD_CC. With a
limit of 100 x 50 um (``DETAIL_PLACEMENT_ARGS``, for that run alone) it legalized, but cells moved
2.4 um on average and up to 55 um, against 0.4 and 29 um at 16 and 20 entries, and the worst path
(``u_regbank.own_base_q`` into ``u_cc.u_own_walker.walk_page``) had slews up to 276 ps. We did not
pursue the cause. The outline holds at 12 entries, and the channel's density at that depth stays
open. At 16 and 20 entries the worst path was the ingress credit, from ``in_valid`` to
``u_ingress.in_ready_q``, which the RTL had to shorten.
