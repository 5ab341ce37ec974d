Runs at the fixed outline
=========================

The outline was fixed at RTL freeze from F8's routed area of cells and macros, 14,302.8 um2, which
fills 53% of a core of 232.20 x 116.10 um (4,300 sites by 430 rows, 2:1 west to east). With the
margin of 2.16 um the die is 236.52 x 120.42 um, 28,481.7 um2. The bump grid keeps its origin, so
the VDD_CC block of four sites stays centred at (149.0, 60.21) um, which is now also the core's
vertical centre. ``flow/config.mk`` takes this outline from ``b00337e`` on. These runs took the
block from that outline to release 1.0, layout F17v, which signs off in SO13.

The table gives sign-off's figures for each layout, worst over the three modes. Slew counts the pins
over 0.32 ns, port skew is the ``clk`` port registers' largest distance from their mean at SS (47.15
ps allowed), and clock slew is the worst register clock pin (60 ps allowed).

====  ========  ================  ====================  ==================  ============  ==========
run   layout    setup at SS (ps)  hold at SS / TT / FF  slew, pins over at  port skew     clock slew
                                  (ps)                  SS / TT / FF        (ps)          (ps)
====  ========  ================  ====================  ==================  ============  ==========
SO4   F12, old  -19.6, 16         -3.4 / -5.1 / -3.5    40 at SS, worst     63.9          68.9
      outline   endpoints                               0.390 ns
SO5   F13       -47.1, 4          -10.2 / -20.6 /       28 at SS, worst     107.8 (86 of  173.9
                endpoints         -36.1                 0.367 ns            488 over)
SO7   F15       -10.1, 3          -90.1 / -62.4 /       100 / 25 / 33,      69.1 (2 of    48.7
                endpoints         -53.7                 worst 0.552 ns      485 over)
SO8   F16       -15.9, 20         -3.5 / -6.0 / -6.2    80 / 64 / 87,       48.0 (8 of    32.6
                endpoints                               worst 0.384 ns      485 over)
SO10  F16v      +13.1             -3.9 / -4.6 / -6.7    61 / 53 / 84,       39.1          32.6
                                                        worst 0.373 ns
SO12  F17v      +11.9 (TT         +20.0 / +13.9 / +4.7  0 / 0 / 0, worst    42.0          32.8
                +163.4, FF                              0.285 ns
                +228.9)
====  ========  ================  ====================  ==================  ============  ==========

====  ======  ==========================================  =======  ======  ===========  ==========
run   layout  IR drop, VSS / VDD / VDD_CC (2.4% allowed)  power    cells   utilization  wire
====  ======  ==========================================  =======  ======  ===========  ==========
SO4   F12     2.33 / 1.13 / 0.50%                         68.0 mW  56,800  55.97%       486 mm
SO5   F13     2.22 / 1.12 / 0.50%                         68.0 mW  57,117  53.20%       473 mm
SO7   F15     2.19 / 1.14 / 0.50%                         67.8 mW  58,658  54.06%       473 mm
SO8   F16     2.18 / 1.13 / 0.50%                         67.4 mW  57,720  53.73%       462 mm
SO10  F16v    2.18 / 1.13 / 0.50%                         67.4 mW  57,720  53.73%       461,785 um
SO12  F17v    2.18 / 1.13 / 0.50%                         67.4 mW  57,774  53.79%       462,096 um
====  ======  ==========================================  =======  ======  ===========  ==========

F7, a larger outline
--------------------

F7 (branch ``f7``, ``3ceafdd`` and ``20bb03a`` on the flow of ``6c4d9cb``, two threads) sized the
core from F5R's routed area instead, 4,275 sites by 428 rows (230.85 x 115.56 um), and gave each
unloaded ``scan_in`` port a BUFx2 in the stitch. To global routing it read:

=================================================  =======  ========================================
figure                                             F6       F7
=================================================  =======  ========================================
utilization after global routing                   55.88%   53.68%
cells                                              56,467   56,611
hold buffers after the tree; after global routing  690; 64  1,397; 240
global-routing wire                                598 mm   664 mm
worst setup at SS after global routing             +0.1 ps  -64.2 ps on 218 endpoints
                                                            (``wait_index``)
=================================================  =======  ========================================

F7 was not merged. F13 later repeated the outline change alone on the flow of ``88bf96d``, and
against F12's placement (F6's flow) the signal HPWL fell from 269.5 to 262.9 mm and the wire after
global routing from 598.5 mm (F8) to 583.4 mm. The macros, fence and port spans are placed from the
bumps and edges, so the extra room went to the east and north channels. The outline was therefore
not F7's cause. Its scan-input buffer and its two threads were not tested again, since the stitch
was rewritten later (SC1).

F13, the first full run
-----------------------

F13 is the flow of ``88bf96d`` from synthesis on ten threads, with hold repaired at SS, TT and FF
from the tree on (``d4aaace``) and the ECO in the route stage's session. The first tree at this
outline left always-on clock buffers up to 150 um from their registers, because the fence script
sent ``clkbuf_5_27_0_clk_regs`` out by the east edge (x = 202.3 um) while its leaves stood in the
north channel. ``u_sector_port.outstanding[3]`` was clocked 280 ps late and hold repair stopped at
-75.3 ps. From ``88bf96d`` a cell inside the fence leaves by the edge nearest its nets' other pins.
The tree stage then ended at -71.6 ps of setup and -25.6 ps of hold.

Global routing had no overflow (M2 45.9%, M3 46.2%). Its repair ended at -72.0 ps on the region
gate's test enable and at -36.8 ps of hold after 513 buffers. The router went 17,822, 1,924, 1,130,
30, 6, 5, 5 and 0 violations in 90 minutes (peak 38.5 GB). The routed database holds 14,342.0 um2,
53.20% of the core. The ECO in the router's session then read::

  ECO before
  worst slack max -51.3
  worst slack min -36.9
  tns max -177.7

It resized 17 cells, added 225 hold buffers and left 578 nets to route, and the router's second call
rebuilt its track assignment for the whole die (32.6 GB at 10% of its first pass). We stopped it so
that F14 could route, and F13 went to GDS without its ECO for SO5.

.. image:: routed_f13.png

F14, killed for memory
----------------------

F14 is the flow of ``7f22135`` in variant ``rel``, with C3's tree, the fence rule for clock buffers
(``f107642``) and SC1's stitch. The tree stage ended at -26.4 ps of setup and -77.3 ps of hold.
Global routing had no overflow, and its repair left setup at -104.7 ps on an ownership macro's chip
enable and hold at -61.9 ps on ``u_sector_port.outstanding[3]`` after 1,719 buffers. In the router's
second pass, at 60% with 10,743 violations, the kernel stopped it::

  Out of memory: Killed process 29997 (openroad.bin) total-vm:43949812kB, anon-rss:43274108kB

The guard of a CI check beside it had missed the check's Verilator compile. F14 stops at global
routing. Its tree, measured after the tree stage, had every port register within 46.5 ps of the mean
and no clock pin over 60 ps.

SO5 on F13
----------

SO5 is ``signoff run signoff/pastoral_otc.toml -D variant=base --record -j 11`` at ``ad57de7``
(1,392 s). It ended SIGNOFF OPEN with 25 checks passed and slack, clocks and electrical open. The
goals, routing, DRC, LVS, equivalence, crossings, the benches, coverage and mutants (28 of 30, 19 of
20) passed. VSS keeps 0.18% of its 2.4% budget, more than the 0.1% below which we would change the
grid, so the grid stays. Every open item is F13's tree and its missing ECO.
``u_sector_port.mem_req_valid`` is clocked 108 ps after the mean, which narrows the window of the
``mem_rsp_id`` inputs, and the four scattered ``alloc_q`` leaves give the clock slew.

F15, the tree kept through the repair
-------------------------------------

F14's global-routing repair had swapped eleven clock buffers from RVT to SLVT, the nine from the
root to ``u_cc_clock_gate.u_icg`` among them, so PD_CC and its SRAMs were clocked 187 ps earlier
than the tree had balanced them (463.0 against 275.8 ps). That was the -104.7 ps. From ``62a3fbd``
the tree's 2,525 buffers and inverters are dont-touch from global routing on. F15 is F14's variant
from the tree on at that commit:

==================  ==============================  ========================================
figure              F14                             F15
==================  ==============================  ========================================
setup after repair  -104.7 ps,                      -9.5 ps, ``scan_out[6]``
                    ``u_way3.u_ram/ce_in``
hold before repair  1,108 endpoints, -173.9 ps      688 endpoints, -93.7 ps
hold after repair   -61.9 ps, 1,719 buffers         -76.1 ps at ``u_sector_port.rsp_id[3]``,
                                                    473 buffers
==================  ==============================  ========================================

The router ended clean after ten passes in 145 minutes (peak 43.0 GB). The ECO in its session read
setup -10.1 ps, hold -84.1 ps and 103 slew pins, and after its repair the router stood at 167
violations at 30% of the die with 41.6 GB. We stopped it, and F15 went to GDS from the routed
database before the ECO.

.. image:: routed_f15.png

SO6 and SO7 on F15
------------------

SO6 (``make signoff FLOW_VARIANT=rel`` at ``62a3fbd``) failed grid and ir::

  grid  pins  2525 supply pins are on no net of their kind (global_connect ties cells that were added late)
  ir    run   the current of clkbuf_leaf_0_clk, clkbuf_regs_2_pclk, clkbuf_regs_1_clk and 2522 more cannot be counted

OpenROAD's ``global_connect`` passes over dont-touch instances, so from ``76a4963`` the final report
releases the flag first. SO7, the same command at that commit, ended SIGNOFF OPEN with 25 passed
(1,588 s), and its layout and netlist checks passed. Three causes were left:

- Hold on the ``mem_rsp_id`` inputs. The 5% derate takes the reference register's early arrival
  (725.9 ps) for launch and the late one (836.9 ps) for setup, about 80 ps on a one-buffer path, and
  the repair stopped without a buffer (``RSZ-0064``).
- Slew on clock-gate enables. C3's copies share the original's enable net (``_83477_`` and its five
  copies at 0.552 ns).
- Port skew on two registers of the large-page TLB, 22 ps over.

H1, a hold probe on F15
-----------------------

H1 put three BUFx2 in front of each D pin that missed hold on F15's final database and SPEF
(``scripts/hold_probe.tcl``, one corner a session, nothing written back). The new nets have no wire,
so the after figures are estimates.

================================  ==========  ==========  ==========  ==========
endpoint at SS                    hold        setup       hold after  setup
                                  before      before                  after
================================  ==========  ==========  ==========  ==========
``u_sector_port.rsp_id[3]``       -90.1       +342.4      -19.8       +272.5
``u_sector_port.rsp_id[0]``       -46.4       +290.4      +28.3       +215.3
``u_sector_port.outstanding[3]``  -64.2       +60.1       +8.0        -25.1
``u_sector_port.outstanding[2]``  -49.7       +43.6       +23.0       -40.6
``u_sector_port.outstanding[1]``  -15.0       +20.5       +57.6       -63.6
================================  ==========  ==========  ==========  ==========

At FF the worst hold went from -53.7 to -20.7 ps. The sum of setup and hold slack is -4.1 ps on
``outstanding[3]`` and -6.1 ps on ``outstanding[2]``, so no delay or clock shift can meet both.
Those registers need a shorter compare of ``mem_rsp_id``.

F16 and SO8
-----------

F16 (``make signoff FLOW_VARIANT=rel ECO=0`` at ``0c5cfc7``, 171 minutes from synthesis to the
views) made three changes:

- RTL. A response clears its own one-hot table bit, ``outstanding <= (outstanding & ~(quiet ? 0 :
  response_bit)) | issue_bit``, without the table-wide accept whose OR-reduction had cost the 4 to 6
  ps of H1. The bench, coverage and mutants passed on it.
- Tree stage. ``repair_design`` runs again after the tree with a 20% slew margin, the gates free and
  the tree's buffers dont-touch (``_83477_``'s enable went from 473.7 to 204.3 ps in a trial).
- Global routing. An endpoint still missing hold with setup to spare gets a BUFx2 at its pin.

Global routing's hold went from -0.9 ps on 769 endpoints before repair to +10.4 ps after it (705
buffers), where F15's repair had stopped at -76.1 ps, and the router ended clean after seven passes
(18,352 to 0) in 112 minutes. The tree's top went to SLVT in the tree stage's repair, so the clock
latency at SS fell from 698.6 to 548.7 ps and the port skew from 69.1 to 48.0 ps. Setup after global
routing's repair read -18.8 ps, all on ``u_cc_clock_gate.u_icg/SE``, which every mode holds
constant.

SO8 (at ``3bf2311``) ended SIGNOFF OPEN with 25 passed. Setup missed on ``next_set[0]`` into
``plru_early_q[2]`` and the page walker's ``walk_table``. The only hold miss was ``scan_in[0]`` into
``u_large_tlb.base_q[19][5]``, through three RVT hold buffers with 330 ps of setup slack, where no
slower flavor exists. The layout checks, views and UPF check passed.

SO9, SO10 and SO11, the threshold-voltage ECO
---------------------------------------------

An ECO with new cells costs a route of the whole die (ECO stage after detailed routing), while RVT,
LVT and SLVT flavors share one outline and pin layout. From ``e65c4ff`` the final report starts with
flavor swaps (``flow/eco_vt.tcl``) on the extracted database with the ``func_cc_on`` constraints.
SO9 met setup on F16 but failed ``lvs``, since 13 M2 shapes were missing from the GDS. The stage's
extraction had reordered the wires before the DEF was written. From ``6df1c09`` the swaps are found
in a session of their own (``flow/eco_vt_run.tcl``) and applied by name, and port register leaves
more than 38 ps from the mean take a flavor towards it. The log on F16::

  [INFO FLW-0990] VT ECO before: worst setup -15.9 ps, worst hold -5.9 ps, 104 slew and 0 capacitance misses.
  [INFO FLW-0991] VT ECO: 52 swaps for setup, 6 for slew and 35 for hold in 3 passes.
  [INFO FLW-0990] VT ECO after: worst setup 13.1 ps, worst hold -5.9 ps, 88 slew and 0 capacitance misses.
  [INFO FLW-0993] VT ECO: 90 cells change flavor, listed in .../6_eco_vt_swaps.txt.

That layout is F16v. SO10 (``make signoff FLOW_VARIANT=rel ECO=0`` at ``6df1c09``) ended SIGNOFF
FAIL with 25 passed, only because ``clocks`` failed its stale pending row. SO10c, ``--only clocks``
with the row gone (``402de66``), ended ``PASS clocks 24 of 24 items passed``. The hold miss on
``scan_in[0]`` and slew on long nets of many loads stayed open, and both need a cell.

SO11 (``5df4a0e``) swapped the three buffers of that chain head for HB2xp67, which has the BUFx2's
outline but less of its output pin. Timing met there but for -1.2 ps at FF on
``u_cc.u_own_cache.scan_clear_q``, and the router's vias missed the new pins::

  fail opens: 2 of 58126 nets open: net11378 (hold11379/Y on M1 at 57.521 2.394 um does not reach u_large_tlb.base_q[19][5]_reg/SI), net10135 (hold10136/Y on M1 at 76.745 2.394 um does not reach hold11379/A)

``6ed5348`` took the swap back.

G1 and L1, probes for the last misses
-------------------------------------

G1 read F16's global-routing database with global routing's parasitics. The four nets that SO10
found over 320 ps are placement buffers' nets of 56 to 86 loads:

===========  ======================================  ============  ==========================
net          driver, loads, half-perimeter           G1 estimate   routed (SO10's SPEF)
===========  ======================================  ============  ==========================
``net8925``  BUFx10 SLVT, 77 loads, 39 um            310.6 ps      372.7 ps
``net9575``  BUFx5 SLVT, 56 loads (clock-gate        318.3 ps      365.5 ps
             ``SE``), 97 um
``net8956``  BUFx5 SLVT, 60 loads, 48 um             281.6 ps      343.1 ps
``net8889``  BUFx10 SLVT, 85 loads, 30 um            248.9 ps      333.3 ps
===========  ======================================  ============  ==========================

The estimate falls 15 to 34% short of the routed slew. G1 also timed each chain head's scan input at
+14.4 ps of hold at FF, where sign-off found -6.7 ps, so routing took 21 ps from that path. From
``e981f65`` global routing's repair keeps a 25% slew margin (``OTC_GRT_SLEW_MARGIN``) and gives each
chain head a hold target of 35 ps (``OTC_HOLD_DELAY_SCAN_TARGET``).

L1 took the clock branch of ``base_q[19][5]`` faster flavor by flavor on F16v (hold -5.9 ps to +2.8
ps, setup unchanged at +13.1 ps). It also found that the ECO's instance lookup had never matched a
name with brackets, since the database keeps them escaped. From ``f6dc6a2`` the lookup escapes them,
and an endpoint under 3 ps of hold takes the two clock buffers nearest its register one flavor
faster, each only where at most 32 registers lie below it.

F17 and SO12, release 1.0's layout
----------------------------------

F17 is ``make route FLOW_VARIANT=rel NUM_CORES=12`` at ``e981f65`` from F16's tree. Global routing's
log::

  [INFO RSZ-0034] Found 40 slew violations.
  [INFO RSZ-0038] Inserted 62 buffers in 38 nets.
  [INFO RSZ-0032] Inserted 683 hold buffers.
  [INFO FLW-0987] Hold delay: 16 cells at 8 capture pins that missed hold, in 2 passes; worst hold 10.4 ps, worst setup -18.8 ps.

The -18.8 ps is again the region gate's test enable. Detailed routing went 18,473, 2,031, 1,154, 28,
4, 4, 3 and 0 violations in 1 hour 46 minutes on 12 threads (peak 41.8 GB). SO12 (``make signoff
FLOW_VARIANT=rel NUM_CORES=12`` at ``5afa70c``) ran the final stage with the ECO of ``f6dc6a2``::

  [INFO FLW-0990] VT ECO before: worst setup -24.6 ps, worst hold 3.7 ps, 0 slew and 0 capacitance misses.
  [INFO FLW-0992] VT ECO: 16 of 16 port-register leaves more than 38 ps from the mean of 585.5 ps changed flavor.
  [INFO FLW-0990] VT ECO after: worst setup 11.9 ps, worst hold 4.7 ps, 0 slew and 0 capacitance misses.
  [INFO FLW-0993] VT ECO: 81 cells change flavor, listed in .../6_eco_vt_swaps.txt.

This layout is F17v. SO12 ended ``SIGNOFF FAIL pastoral_otc (not signed off): 26 passed; failed:
slack, electrical``, both on stale pending rows, and ``77d3053`` empties ``signoff/pending``. Port
skew was 42.0, 38.3 and 35.4 ps at SS, TT and FF, the worst slew 0.285 ns at FF
(``u_cc.cell_742/B``), and the SLVT share 8.59% (4,961). The worst setup path at SS is
``u_cc.u_own_cache.next_set[1]`` into ``plru_early_q[2]``, and the worst hold at FF
``u_payload.stage5_q[142]`` into ``u_egress.store_q[5][48]``. F17 closed what F16 left open because
the slew nets were split and the chain heads delayed before detailed routing. No cell was needed
after routing.

.. image:: routed_f17.png

SO13 and SO13r, release 1.0
---------------------------

SO13 is ``make signoff FLOW_VARIANT=rel NUM_CORES=12`` at ``77d3053``, whose only change is the
empty pending list, so no flow stage ran. It took 26 minutes (21:02 to 21:28 UTC on 2026-12-26)::

  SIGNOFF PASS pastoral_otc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make`` exited 0, so every project check passed on F17v too (SLVT share 8.59%, utilization 53.79%,
size, scan flush, four-state reset and power sequence, BIST, the 17 hand-off views and the UPF
check, each with its spoiled cases). Its figures equal SO12's, and ``runs/signoff.csv`` is as SO13's
``--record`` wrote it. SO13r, ``signoff run ... --release`` on F17v (20 minutes), holds those
figures with the release bars::

  SIGNOFF PASS pastoral_otc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

- F7's scan-input buffer and its two threads were never tested again.
- F13's, F14's and F15's ECOs never finished, and F14 was never routed in detail.
- H1's figures after the insertion have no wire on the new nets.
- The threshold-voltage ECO's swap order was not repeatable at this point (Repeatable
  threshold-voltage ECO).
