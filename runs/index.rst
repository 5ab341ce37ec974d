Runs
====

Each run is named once here, and the documents refer to it by that name. Slack figures are at
the slow corner (SS, 0.63 V, 100 C) with estimated parasitics, and with ideal clocks up to
placement. SRAM timing rests on the macros' typical-only Liberty with the 10% derate and is an
estimate. The last column names the record that describes the run.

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
     - record
   * - S1
     - ``5fbc65e``
     - synthesis, depth 16
     - 
     - 
     - 
     - 
     - 
     - 58,180 cells, 13,423 um2
     - First placements of the full netlist
   * - S2
     - ``5fbc65e`` RTL
     - synthesis, depth 12 (``make depths``)
     - 
     - 
     - 
     - 
     - 
     - 53,501 cells
     - Miss-queue depths
   * - S3
     - ``5fbc65e`` RTL
     - synthesis, depth 20 (``make depths``)
     - 
     - 
     - 
     - 
     - 
     - 65,025 cells
     - Miss-queue depths
   * - B1
     - ``5fbc65e``
     - RTL bench (``--only lock,design,bench``)
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 runs pass; 6 cycles, 1000 hits per 1000 cycles
     - Bench, coverage, mutant and model runs
   * - M1
     - ``a932b43``
     - ``make model``
     - 
     - 
     - 
     - 
     - 
     - both models end without error
     - Bench, coverage, mutant and model runs
   * - P1
     - before ``4033fd4``
     - detailed placement
     - -153.9
     - -24.7
     - not repaired
     - 0
     - not run
     - 64,754 instances, 55.0%
     - First placements of the full netlist
   * - P2
     - ``4033fd4``
     - detailed placement
     - -135.4
     - -8.5
     - not repaired
     - not run
     - not run
     - 63,073 instances, 54.2%
     - First placements of the full netlist
   * - P3
     - ``5fbc65e``
     - detailed placement (the CI flow)
     - -140.5
     - -9.2
     - not repaired
     - 0
     - not run
     - 58,345 cells, 8 macros, 53.3%
     - First placements of the full netlist
   * - P4
     - ``5442e71``
     - detailed placement, kept grid and bump map
     - -185.4
     - -13.1
     - not repaired
     - 0
     - not run
     - 53.3%
     - First placements of the full netlist; Power grid and bumps
   * - D12
     - ``5442e71``
     - detailed placement, depth 12
     - -360.6
     - -94.6
     - not repaired
     - not run
     - not run
     - 50.8%
     - Miss-queue depths
   * - D20
     - ``5442e71``
     - detailed placement, depth 20
     - -108.2
     - -7.8
     - not repaired
     - not run
     - not run
     - 56.5%
     - Miss-queue depths
   * - CT1
     - ``f1a1db5`` on the P4 database
     - clock tree, before repair
     - -347.9
     - -133.3
     - -177.0
     - 
     - 
     - 61 delay buffers
     - First clock trees
   * - R2
     - ``b242577``, routing hook of ``45b17db``
     - detailed routing, first pass
     - -307.7 after the tree
     - 
     - +10.0 at FF after the tree
     - 0 at global routing
     - see the record
     - 8,445 hold buffers
     - First clock trees
   * - B2
     - ``48324b4``
     - ``--only mutants``
     - 
     - 
     - 
     - 
     - 
     - 25 of 30 (26 needed) and 16 of 20 caught
     - Bench, coverage, mutant and model runs
   * - S4
     - ``4375024`` RTL
     - synthesis, depth 12
     - 
     - 
     - 
     - 
     - 
     - 51,474 cells
     - Placement timing rounds at 12 entries
   * - P5
     - ``4375024`` RTL, outline of P4
     - detailed placement, depth 12, legalization search 100 x 50 um
     - -1.4
     - -0.0014
     - not repaired
     - not run
     - not run
     - 50,245 cells, 8 macros, 50.4%
     - Placement timing rounds at 12 entries
   * - P6
     - ``d395913``
     - detailed placement, depth 12, outline for 53%
     - -217.9
     - -3.4
     - not repaired
     - not run
     - not run
     - 53.1%
     - Placement timing rounds at 12 entries
   * - P7
     - ``c31f025``
     - detailed placement, depth 12, outline for 53%, second RTL round
     - -192.9
     - -1.04
     - not repaired
     - not run
     - not run
     - 53%
     - Placement timing rounds at 12 entries
   * - P8
     - ``c31f025`` with macro blockages
     - global placement, stopped (GPL-0305)
     - 
     - 
     - 
     - 
     - 
     - 
     - Placement timing rounds at 12 entries
   * - D1
     - ``b24debf`` legalization on P7's global placement
     - detailed placement, depth 12, outline for 53%
     - -19.2
     - -0.038
     - not repaired
     - not run
     - not run
     - 53%
     - Placement timing rounds at 12 entries
   * - B3
     - ``0b927f3``
     - RTL bench of ``make test``
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 runs pass; 6 cycles, 1000 hits per 1000 cycles
     - Bench, coverage, mutant and model runs
   * - B4
     - ``2cc83dc``
     - ``--only mutants``
     - 
     - 
     - 
     - 
     - 
     - 27 of 30 and 18 of 20 caught
     - Bench, coverage, mutant and model runs
   * - M2
     - ``0b927f3``
     - ``make model``
     - 
     - 
     - 
     - 
     - 
     - 7,847,018 states, no error; six broken rules fail
     - Bench, coverage, mutant and model runs
   * - F1
     - ``9d71e87`` on P7's placed database
     - global routing, stopped (overflow)
     - -127.6 after the tree
     - 
     - +10.0 at FF after the tree
     - not removed in 30 extra iterations
     - not run
     - 7,747 hold buffers
     - Detailed routing to the first finished layout
   * - F2
     - ``b24debf`` on D1's placed database
     - detailed routing, stopped in its second pass
     - -52.5 at global routing
     - 
     - -38.5 at FF at global routing
     - 0
     - 23,097 router violations after the first pass
     - 8,492 hold buffers
     - Detailed routing to the first finished layout
   * - F3
     - ``aa23930`` on D1's placed database
     - global routing
     - -5.9 at global routing
     - 
     - +0.7 at FF at global routing
     - 0
     - not run
     - 7,339 hold buffers
     - Detailed routing to the first finished layout
   * - F3R
     - ``aa23930`` from F3's global routing
     - GDS after one detailed-routing pass (10 threads)
     - -59.9 at SS by sign-off
     - -0.160
     - -11.6 at FF by sign-off
     - 0
     - 23,161 router violations; see SO1
     - 61,417 cells, 57.18%
     - Detailed routing to the first finished layout; Sign-off of the first layouts
   * - SO1
     - ``6f6e676`` on F3R
     - ``signoff run --record``
     - -59.9
     - -0.160
     - -11.6 at FF
     - 
     - 15 rules broken in 58 of 288 windows; 1,034 LVS shorts
     - SIGNOFF FAIL; IR VSS 2.34%
     - Sign-off of the first layouts
   * - E0
     - ``2af00a5`` ECO steps on F3R's routed database
     - ECO without its routing step (stub), 3 threads
     - +2.4 after the repair, 70 nets unrouted
     - 
     - -7.7 at FF after the repair
     - 
     - not run
     - 8 slew and 11 hold buffers, 13 cells resized
     - ECO stage after detailed routing
   * - B5
     - ``2af00a5``
     - ``--only bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - bench 14 of 14, coverage 10 of 10
     - Bench, coverage, mutant and model runs
   * - F3D
     - ``aa23930`` from F3's global routing
     - detailed routing, stopped in its third pass (11 threads)
     - 
     - 
     - 
     - 0
     - 23,161 after the first pass, 3,831 after the second
     - 
     - Detailed routing to the first finished layout
   * - F4
     - ``1f293ac`` (branch ``f4``), RTL of ``c31f025``
     - global routing
     - -21.9 at global routing
     - 
     - +5.1 at FF at global routing
     - 0
     - not run
     - 56,756 instances, 2,369 hold buffers
     - Detailed routing to the first finished layout
   * - F5R
     - ``9b9e428`` (branch ``f5``, merged as ``bf6a3c2``), RTL of ``c31f025``
     - GDS after two detailed-routing passes (14 threads)
     - -19.9 at SS by sign-off
     - -0.034
     - -38.2 at SS, -18.3 at FF by sign-off
     - 0
     - 3,010 router violations; see SO2
     - 55,944 cells, 55.71%
     - Detailed routing to the first finished layout; Sign-off of the first layouts
   * - SO2
     - ``bf6a3c2`` on F5R
     - ``signoff run --record``
     - -19.9
     - -0.034
     - -38.2 at SS
     - 
     - 50 violations of 7 rules; 61 LVS shorts
     - SIGNOFF FAIL, 21 passed; IR VSS 2.34%
     - Sign-off of the first layouts
   * - F6R
     - ``6c4d9cb`` (branch ``f6``), RTL of ``c31f025``
     - detailed routing, first pass (14 threads)
     - 
     - 
     - 
     - 0
     - 17,640 router violations after the first pass
     - 
     - Detailed routing to the first finished layout
   * - F7
     - ``20bb03a`` (branch ``f7``), RTL of ``c31f025``
     - global routing, core 230.85 x 115.56 um (2 threads)
     - -64.2 at global routing
     - 
     - not recorded
     - 0
     - not run
     - 56,611 cells, 53.68%
     - Runs at the fixed outline
   * - F8
     - ``9bb95cc``, RTL of ``c31f025``
     - GDS, detailed routing finished, ECO off (14 threads)
     - -10.3 at SS by sign-off
     - -0.047
     - -6.5 at SS, -8.9 at FF by sign-off
     - 0
     - 0 router violations; see SO3
     - 56,472 cells, 55.88%
     - Detailed routing to the first finished layout; ECO stage after detailed routing
   * - SO3
     - ``9bb95cc`` on F8
     - ``signoff run --record``
     - -10.3
     - -0.047
     - -8.9 at FF
     - 
     - none beyond the stock blocks' rules; LVS passes
     - SIGNOFF FAIL, 22 passed; IR VSS 2.32%
     - Sign-off of the first layouts
   * - E1
     - ``785ea46`` ECO steps on F8's routed database
     - ECO routing, first pass (12 threads), stopped by the router
     - 
     - 
     - 
     - 
     - 2,086,268 router violations after the first pass
     - 54 buffers added, 9 cells resized
     - ECO stage after detailed routing
   * - C1
     - ``0e657e7`` (branch ``clk``) on F8's placement
     - clock tree and its repair (2 threads)
     - +1.7 after the tree
     - 
     - +5.0 after the tree
     - 
     - 
     - 56,486 cells
     - First clock trees
   * - F10
     - ``3ff8650`` (branch ``clk``), C1's tree, margins 12 ps and 20% slew
     - global routing (14 threads), stopped
     - -54.7 against 12 ps margin at global routing
     - 
     - 983 hold buffers at global routing
     - 0
     - not run
     - 
     - Detailed routing to the first finished layout
   * - F11
     - ``c6d259d``, margins 12 ps and 20% slew
     - global routing (14 threads), stopped
     - -63.7 against 12 ps margin at global routing
     - 
     - 740 hold buffers at global routing
     - 0
     - not run
     - 
     - Detailed routing to the first finished layout
   * - F12
     - ``4f0aca5``, setup and hold margins 12 ps, RTL of ``c31f025``
     - GDS, detailed routing finished, ECO off (14 threads)
     - -19.6 at SS by sign-off
     - -0.130
     - -3.4 at SS, -3.5 at FF by sign-off
     - 0
     - 0 router violations; see SO4
     - 56,800 cells, 55.97%
     - Detailed routing to the first finished layout
   * - SO4
     - ``4f0aca5`` on F12
     - ``signoff run --record``
     - -19.6
     - -0.130
     - -3.5 at FF
     - 
     - none beyond the stock blocks' rules; LVS passes
     - SIGNOFF OPEN, 25 passed; IR VSS 2.33%
     - Sign-off of the first layouts
   * - E2
     - F12's routed database, no change, new session
     - router's first pass (8 threads), stopped at 30% of the die
     - 
     - 
     - 
     - 
     - 432 router violations at 30% on a clean layout
     - 
     - ECO stage after detailed routing
   * - B6
     - ``a86338a`` (``--only lock,design,bench,coverage,mutants``)
     - RTL bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 27 of 30 and 19 of 20 mutants caught
     - Bench, coverage, mutant and model runs
   * - NS1
     - ``b3cb7ed`` bench on F12's final netlist
     - netlist power sequence and BIST
     - 
     - 
     - 
     - 
     - 
     - BIST passes on all eight macros; power run fails on ``scan_out[6]``
     - Netlist simulations of F12
   * - C2
     - ``2155ab1`` tree on F13's placement
     - clock tree and its repair (4 threads)
     - +1.4 after the tree
     - 
     - -79.2 after the tree
     - 
     - 
     - port registers up to 57.4 ps off at SS
     - Clock tree and scan order at the fixed outline
   * - C3
     - ``5faf598`` (gate copies) on F13's placement
     - clock tree and its repair (4 threads)
     - -6.4 after the tree
     - 
     - -25.3 after the tree
     - 
     - 
     - 78 gates into 356 copies; no clock pin over 60 ps
     - Clock tree and scan order at the fixed outline
   * - SC1
     - ``3ac1562`` stitch on F13's floorplan
     - placement and clock tree (4 threads)
     - 
     - 
     - 
     - 
     - 
     - scan wire 29.8 mm (43.9 mm before), no hop over 100 um
     - Clock tree and scan order at the fixed outline
   * - NS3
     - ``4900c89`` bench on SC1's placed netlist
     - ``make x-power``
     - 
     - 
     - 
     - 
     - 
     - passes
     - Netlist simulations of F12
   * - F13
     - ``88bf96d``, fixed outline, hold at three corners, ECO in the route stage
     - detailed routing finished (10 threads); ECO stopped in its router's first pass
     - -51.3 by the ECO's extraction
     - -0.178
     - -36.9 by the ECO's extraction
     - 0
     - 0 router violations after eight passes
     - 14,342.0 um2, 53.20%
     - Runs at the fixed outline; ECO stage after detailed routing
   * - SO5
     - ``ad57de7`` on F13
     - ``signoff run -D variant=base --record``
     - -47.1
     - 
     - -36.1 at FF
     - 
     - none beyond the stock blocks' rules; LVS passes
     - SIGNOFF OPEN, 25 passed; IR VSS 2.22%
     - Runs at the fixed outline
   * - NS2
     - ``ad57de7`` bench on F13's final netlist
     - netlist runs beside SO5
     - 
     - 
     - 
     - 
     - 
     - power run fails on ``scan_out[6]``; the rest pass
     - Netlist simulations of F12
   * - F14
     - ``7f22135`` (``FLOW_VARIANT=rel``): C3's tree, SC1's stitch
     - global routing (14 threads); detailed routing killed for memory in its second pass
     - -104.7 at global routing
     - 
     - -61.9 at global routing, 1,719 hold buffers
     - 0
     - 10,743 at 60% of the second pass
     - 
     - Runs at the fixed outline
   * - F15
     - ``62a3fbd`` (``FLOW_VARIANT=rel``): F14's tree, tree buffers dont-touch at global routing; final stage of ``76a4963``
     - GDS (12 threads); ECO stopped in its router's first pass
     - -10.1 by sign-off (SO7)
     - -0.024
     - -90.1 at SS by sign-off (SO7), 473 hold buffers
     - 0
     - 0 router violations after ten passes
     - 14,573.6 um2, 54.06%
     - Runs at the fixed outline; ECO stage after detailed routing
   * - SO6
     - ``62a3fbd`` on F15
     - ``make signoff FLOW_VARIANT=rel``
     - -10.1
     - 
     - -90.1
     - 
     - 
     - SIGNOFF FAIL: grid and ir (2,525 tree buffers without supply net)
     - Runs at the fixed outline
   * - SO7
     - ``76a4963`` on F15
     - ``make signoff FLOW_VARIANT=rel`` (final stage again)
     - -10.1
     - 
     - -90.1
     - 
     - 
     - SIGNOFF OPEN, 25 passed; IR VSS 2.19%
     - Runs at the fixed outline
   * - NS4
     - ``76a4963`` on F15's final netlist
     - netlist runs beside SO7
     - 
     - 
     - 
     - 
     - 
     - all pass
     - Netlist simulations of F12
   * - H1
     - F15's final database and SPEF, one corner a process
     - hold probe: three BUFx2 at each missing D pin, not written back
     - 
     - 
     - SS -90.1 to -19.8, FF -53.7 to -20.7; setup at SS to -63.6
     - 
     - 
     - 
     - Runs at the fixed outline
   * - F16
     - ``0c5cfc7`` (``FLOW_VARIANT=rel``, ``ECO=0``): the outstanding-table clear, repair after the tree, hold delay at capture pins
     - GDS from synthesis (12 threads), 171 minutes with the views
     - -15.9 by sign-off (SO8); -18.8 at global routing, on a pin that no mode times
     - -0.061
     - -6.2 at FF by sign-off (SO8), 705 hold buffers at global routing
     - 0
     - 0 router violations after seven passes
     - 14,486.0 um2, 53.73%
     - Runs at the fixed outline
   * - SO8
     - ``3bf2311`` on F16
     - ``make signoff FLOW_VARIANT=rel ECO=0``
     - -15.9
     - 
     - -6.2
     - 
     - 
     - SIGNOFF OPEN, 25 passed; port skew 48.0 ps; IR VSS 2.18%
     - Runs at the fixed outline
   * - SO9
     - ``e65c4ff`` on F16, final stage with the first form of the threshold-voltage ECO
     - ``make signoff FLOW_VARIANT=rel ECO=0``, stopped after ``lvs``
     - met
     - 
     - -6.2
     - 
     - 
     - ``lvs`` failed: 13 M2 paths joined in the GDS after the ECO's extraction
     - Runs at the fixed outline
   * - F16v
     - ``6df1c09``: F16 with the threshold-voltage ECO in its final stage (90 cells change flavor)
     - GDS (final stage only)
     - +13.1 by sign-off (SO10)
     - 0
     - -6.7 at FF by sign-off (SO10)
     - 0
     - 0 router violations (F16's routing)
     - 14,486.0 um2, 53.73%
     - Runs at the fixed outline
   * - SO10
     - ``6df1c09`` on F16v
     - ``make signoff FLOW_VARIANT=rel ECO=0``
     - +13.1
     - 
     - -6.7
     - 
     - 
     - SIGNOFF FAIL, 25 passed: slack and electrical open, ``clocks`` passed all items but failed its stale pending row, since removed; port skew 39.1 ps
     - Runs at the fixed outline
   * - NS5
     - ``6df1c09`` on F16v's final netlist
     - netlist runs beside SO10
     - 
     - 
     - 
     - 
     - 
     - all pass
     - Netlist simulations of F12
   * - SO10c
     - ``402de66`` on F16v
     - ``signoff run --only clocks``, with the clocks row gone from the pending list
     - 
     - 
     - 
     - 
     - 
     - PASS clocks, 24 of 24 items
     - Runs at the fixed outline
   * - SO11
     - ``5df4a0e`` on F16, final stage with HB2xp67 for BUFx2 on the last hold miss (``FLOW_VARIANT=rel2``)
     - ``make signoff``, stopped after ``lvs``; taken back in ``6ed5348``
     - met
     - 
     - -1.2 at FF
     - 
     - 
     - ``lvs`` failed: 2 nets open at the swapped buffers' outputs
     - Runs at the fixed outline
   * - G1
     - F16's ``5_1_grt.odb``, probe in a session of its own
     - global routing's estimate of slew and chain-head hold
     - 
     - 
     - +14.4 at FF on ``scan_in[0]`` into its chain head
     - 0
     - 
     - the four nets over the slew limit after routing estimated at 249 to 318 ps; 46 nets above 240 ps
     - Runs at the fixed outline
   * - L1
     - F16v's final database and SPEF, probe
     - clock branch of a late register, flavor by flavor
     - +13.1
     - 
     - +2.8 at the chain head, from -5.9
     - 
     - 
     - the ECO's lookup had missed every bus register's name (escaped brackets)
     - Runs at the fixed outline
   * - F17
     - ``e981f65``: F16's tree, global routing's repair with a 25% slew margin and a 35 ps hold target at the chain heads
     - detailed routing
     - -18.8 at global routing (the region gate's test enable)
     - 
     - +10.4 at global routing
     - 0
     - 0 router violations after eight passes (18,473 after the first)
     - 
     - Runs at the fixed outline
   * - SO12
     - ``5afa70c`` on F17, final stage with the ECO of ``f6dc6a2`` (81 cells change flavor: layout F17v)
     - ``make signoff FLOW_VARIANT=rel``
     - +11.9
     - 
     - +4.7 at FF
     - 
     - 0 router violations
     - SIGNOFF FAIL, 26 passed: slack and electrical passed every item but failed their stale pending rows, since removed; 0 slew pins over; port skew 42.0 ps; 14,500.7 um2, 53.79%
     - Runs at the fixed outline
   * - SO13
     - ``77d3053`` on F17v
     - ``make signoff FLOW_VARIANT=rel``, with ``signoff/pending`` empty
     - +11.9
     - 
     - +4.7 at FF
     - 
     - 0 router violations
     - SIGNOFF PASS, 28 passed; ``make signoff`` exit 0 with every project check; 26 minutes; release 1.0
     - Runs at the fixed outline
   * - NS6
     - ``5afa70c`` and ``77d3053`` on F17v's final netlist
     - netlist runs beside SO12 and SO13
     - 
     - 
     - 
     - 
     - 
     - all pass
     - Netlist simulations of F12
   * - SO13r
     - ``77d3053`` on F17v
     - ``signoff run --release`` (the release bars), into a folder of its own
     - +11.9
     - 
     - +4.7 at FF
     - 
     - 0 router violations
     - SIGNOFF PASS, 29 passed, ``record`` against SO13's ``runs/signoff.csv`` among them; 20 minutes
     - Runs at the fixed outline
   * - V1 to V7
     - ``5afa70c`` and ``bfa3ee1`` on F17
     - the final stage in copies of variant ``rel``, and a probe of the ECO's cell order
     - +11.8 to +11.9
     - 
     - +4.7 at FF
     - 
     - 
     - 81 to 84 swaps before the fix, 86 in each of V4 to V6 after it
     - Repeatable threshold-voltage ECO
   * - F17w
     - ``bfa3ee1`` on F17
     - ``make final FLOW_VARIANT=rel``, the start of the 1.1 ECO
     - +11.8
     - 
     - +4.7 at FF
     - 
     - 0 router violations
     - 86 swaps, database equal to FE1's
     - Repeatable threshold-voltage ECO
   * - ES1
     - ``28aa062`` and ``6db206c``
     - ``make eco-synth``: the patched copy with 1.0's settings
     - 
     - 
     - 
     - 
     - 
     - 52,388 cells, 12,776.8 um2
     - Release 1.1 ECO on the 1.0 layout
   * - EC1
     - ``28aa062`` on F17v
     - cone copy and placement without routing
     - 
     - 
     - 
     - 
     - 
     - 12 changed endpoints, 62 cells added, 33 swept, 184 nets to route
     - Release 1.1 ECO on the 1.0 layout
   * - ER0, ER1
     - scratch on F17v
     - the router on a synthetic ECO of 34 cells: guides cleared (ER0), scratch session (ER1)
     - 
     - 
     - 
     - 
     - ER0 stopped at 20 GB a tenth into its first pass; ER1 0 after two rounds
     - ER1: 78 nets routed, 58,133 others unchanged
     - Release 1.1 ECO on the 1.0 layout
   * - E3
     - ``b34f6c7`` on F17w
     - ``make eco-final``, stopped in the scratch router's 51st pass
     - 
     - 
     - 
     - 
     - 12 from the tenth pass on
     - 62 cells added, 184 nets
     - Release 1.1 ECO on the 1.0 layout
   * - E4
     - ``b34f6c7`` with ten passes a round, on F17w
     - ``make eco-final`` to GDS, and sign-off of it stopped at 1,292 s
     - +11.8
     - 
     - +5.2
     - 
     - 0 after two rounds
     - 188 nets routed, 58,018 unchanged; 332 fill cells gone and 362 new
     - Release 1.1 ECO on the 1.0 layout
   * - FE1
     - ``698f968`` to ``4e0d2da``, clean clone, empty ``build/``
     - ``make route``, ``make final``, ``make signoff``, ``make signoff-eco``
     - +11.8
     - 
     - +4.7 at FF
     - 0
     - 0 router violations
     - routing equal to F17 pass by pass, final database equal to F17w
     - Release 1.1 ECO on the 1.0 layout
   * - SO14
     - ``570d7ee`` on F17w (FE1)
     - release 1.0's level of ``make signoff``, with the release bars
     - +11.8
     - 
     - +4.7 at FF
     - 
     - 0
     - SIGNOFF PASS, 28 passed; ``record`` 17 of 17 against SO13's figures; every project check passes
     - Release 1.1 ECO on the 1.0 layout
   * - SO15
     - ``4e0d2da`` on F17e (FE1)
     - ``make signoff-eco FLOW_VARIANT=rel``
     - +11.8
     - 
     - +5.2 at FF
     - 
     - routing 67 markers, DRC 19
     - SIGNOFF FAIL, 24 passed; failed equiv, routing, drc, goals (``nets_rerouted`` 221)
     - Release 1.1 ECO on the 1.0 layout
   * - E6
     - ``148bfd6`` (uncommitted) on F17w
     - ECO stage: nets that only lost loads kept, one check with every net regular
     - 
     - 
     - 
     - 
     - 33 markers on routed nets after round 3
     - stopped: the kept nets had lost their wiring at the end of incremental global routing
     - Release 1.1 ECO on the 1.0 layout
   * - E7
     - ``148bfd6`` on F17w
     - ECO stage with keep-outs, stopped after round 4
     - 
     - 
     - 
     - 
     - 47 markers on routed nets after round 3, 9 after round 4
     - 154 nets routed, 30 kept
     - Release 1.1 ECO on the 1.0 layout
   * - EQ1 to EQ3
     - ``148bfd6`` on F17e (FE1)
     - ``signoff run --only equiv`` with the ECO's netlist renamed
     - 
     - 
     - 
     - 
     - 
     - 249 differing registers become 0; 11 undecided in the ownership lookup in each
     - Release 1.1 ECO on the 1.0 layout
   * - E8
     - ``d326c9c`` on F17w
     - ECO stage, held nets routed when met again
     - 
     - 
     - 
     - 
     - 
     - the fourth check was killed by the kernel for memory at 44 GB
     - Release 1.1 ECO on the 1.0 layout
   * - FE2
     - ``d326c9c``, clean clone, empty ``build/``
     - ``make signoff``, stopped in detailed routing
     - 
     - 
     - 
     - 
     - 
     - stopped by hand at 10:11 once E8 showed that its ECO stage would run out of memory
     - Release 1.1 ECO on the 1.0 layout
   * - E9
     - ``8d8022d`` on F17w
     - ECO stage and final stage (layout F17e2)
     - 
     - 
     - 
     - 
     - 0 markers on routed nets after six rounds
     - 165 nets routed, 30 kept, 46 keep-outs; 60 threshold-voltage swaps
     - Release 1.1 ECO on the 1.0 layout
   * - SO16
     - ``8d8022d`` on F17e2 (E9)
     - ``make signoff-eco FLOW_VARIANT=rel``
     - +11.8
     - 
     - +5.2 at FF
     - 
     - routing 60 M1 markers, DRC 3 (M1.A.1)
     - SIGNOFF FAIL, 25 passed; failed routing, drc, lvs (dangling branches); equiv open; ``nets_rerouted`` 197
     - Release 1.1 ECO on the 1.0 layout
   * - CI18, CI19
     - ``d326c9c``, ``309db9f``, clean clones
     - ``make test`` as CI runs it
     - 
     - 
     - 
     - 
     - 
     - passed in 1,072 s and 927 s, each beside an ECO stage or rebuild
     - Release 1.1 ECO on the 1.0 layout
   * - E10
     - ``309db9f`` on F17w
     - ECO stage and final stage (layout F17e3)
     - 
     - 
     - 
     - 
     - 0 markers on routed nets after seven rounds
     - 204 nets routed, 58 keep-outs
     - Release 1.1 ECO on the 1.0 layout
   * - SO17
     - ``309db9f`` on F17e3 (E10)
     - ``make signoff-eco FLOW_VARIANT=rel``
     - +11.8
     - 
     - +5.2 at FF
     - 
     - 0 router violations, DRC 0
     - SIGNOFF FAIL, 27 passed; failed goals (``nets_rerouted`` 236); equiv open (tool row)
     - Release 1.1 ECO on the 1.0 layout
   * - EQ4
     - ``f793a1d`` on F17e3 (E10)
     - ``signoff run --only equiv`` with signoff 1.6d
     - 
     - 
     - 
     - 
     - 
     - the same 11 undecided in the ownership lookup, 140 s
     - Release 1.1 ECO on the 1.0 layout
   * - CI20
     - ``d87b75d``, clean clone
     - ``make test`` as CI runs it
     - 
     - 
     - 
     - 
     - 
     - passed in 843 s, beside the synthesis and placement of FE3
     - Release 1.1 ECO on the 1.0 layout
   * - FE3
     - ``d87b75d``, clean clone, empty ``build/``
     - ``make signoff FLOW_VARIANT=rel NUM_CORES=12``, 13:49:58 to 17:46:52, exit 0
     - +11.83; +11.8 (ECO)
     - 
     - +4.7; +5.2 (ECO) at FF
     - 
     - 0 router violations on both layouts, DRC 0
     - SIGNOFF PASS pastoral_otc, 28 passed; SIGNOFF OPEN pastoral_otc-eco1, 26 passed, equiv and goals open; layouts equal to F17w and F17e3
     - Release 1.1 ECO on the 1.0 layout
   * - CI21
     - ``b4f82cd``, clean clone
     - ``make test`` as CI runs it
     - 
     - 
     - 
     - 
     - 
     - passed in 769 s
     - Release 1.1 ECO on the 1.0 layout
   * - EC2
     - ``1dae76a`` on F17w
     - ``cones.py --rectify``, dry run
     - 
     - 
     - 
     - 
     - 
     - 3 rectification nets (AO31, AND2, OR2); 9 gates and 1 register, 0 swept
     - Release 1.1 ECO on the 1.0 layout
   * - E11
     - ``1dae76a`` on F17w
     - ECO stage in ``make signoff-eco FLOW_VARIANT=rel NUM_CORES=12``, 18:42 to 18:56
     - +11.8 before the final stage's swaps
     - 
     - +4.7 at FF
     - 
     - 0 markers on routed nets after three rounds
     - 10 cells added, 0 removed, 30 nets routed, 2 keep-outs; layout F17e4 after the final stage (4 swaps)
     - Release 1.1 ECO on the 1.0 layout
   * - SO18
     - ``1dae76a`` on F17e4 (E11)
     - ``make signoff-eco FLOW_VARIANT=rel``, sign-off 19:05 to 19:39
     - +11.8
     - 
     - +4.7 at FF
     - 
     - 0 router violations, DRC 0
     - SIGNOFF FAIL, 27 passed; failed goals only on the stale ``nets_rerouted`` pending row (30 against 200); equiv open (tool row); every project and hand-off check passed
     - Release 1.1 ECO on the 1.0 layout
   * - CI22
     - ``1dae76a``, clean clone
     - ``make test`` as CI runs it
     - 
     - 
     - 
     - 
     - 
     - passed in 1072 s, beside SO18's sign-off
     - Release 1.1 ECO on the 1.0 layout
   * - MP1
     - ``5f0d738``'s case on F17e4's netlist
     - ``make scan-flush`` on a copy with mutant 25's change (``tests/cases/sim_region_gate_test_enable.py``)
     - 
     - 
     - 
     - 
     - 
     - fails as it must: chains 5 and 6 never show the pattern (``pattern seen after -1 edges``), the always-on chains shift it; 283 s of simulation
     - Bench, coverage, mutant and model runs
   * - MP2
     - ``5f0d738``'s case on F17w's netlist
     - ``make scan-flush`` on a copy of release 1.0's netlist with mutant 25's change
     - 
     - 
     - 
     - 
     - 
     - fails as it must: chains 5 and 6 never show the pattern; 217 s of simulation
     - Bench, coverage, mutant and model runs
   * - FE4
     - ``243fda0``, clean clone, empty ``build/``
     - ``make signoff FLOW_VARIANT=rel NUM_CORES=12``, 19:39:32 to 23:41:05, exit 0
     - +11.83; +11.8 (ECO)
     - 
     - +4.7; +4.7 (ECO) at FF
     - 
     - 0 router violations on both layouts, DRC 0
     - SIGNOFF PASS pastoral_otc, 28 passed; SIGNOFF OPEN pastoral_otc-eco1, 27 passed, equiv open; layouts equal to F17w and F17e4
     - Release 1.1 ECO on the 1.0 layout
   * - CI23
     - ``c87f0ee``, clean clone
     - ``make test`` as CI runs it
     - 
     - 
     - 
     - 
     - 
     - passed in 1240 s
     - Release 1.1 ECO on the 1.0 layout
   * - B7
     - ``1a772fa``
     - ``signoff run --only lock,design,bench,coverage,mutants``, 1.1's function in the RTL
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 items; 28 of 30 and 19 of 20 caught, survivors 16, 25, 99
     - Bench, coverage, mutant and model runs
   * - B8
     - ``47e880d`` sources
     - the same, the blocked flag's four points and the key's reset removed
     - 
     - 
     - 
     - 
     - 
     - 29 of 30 and 19 of 20 caught, survivors 25, 99
     - Bench, coverage, mutant and model runs
   * - B9
     - ``47e880d``
     - the same, final sources
     - 
     - 
     - 
     - 
     - 
     - as B8; 1000 hits per 1000 cycles, hit latency 6; 1621 of 1623 lines, 720 of 721 branches
     - Bench, coverage, mutant and model runs
   * - U1
     - ``47e880d``
     - unit benches under Verilator
     - 
     - 
     - 
     - 
     - 
     - every bench passes
     - Bench, coverage, mutant and model runs
   * - XR1
     - ``47e880d``
     - ``make -f sim.mk x-power-rtl`` and the RTL reset run
     - 
     - 
     - 
     - 
     - 
     - both pass, no unknown from the region
     - Bench, coverage, mutant and model runs
   * - XR2
     - scratch copy of ``47e880d``'s RTL
     - ``x-power-rtl`` with the region reset cut
     - 
     - 
     - 
     - 
     - 
     - fails as it must, unknowns as the clamps open
     - Bench, coverage, mutant and model runs
   * - XR3
     - scratch copy of ``47e880d``'s RTL
     - ``x-power-rtl`` with the blocked flag loading only on releases
     - 
     - 
     - 
     - 
     - 
     - fails as it must on ``u_egress.fault_status_q``
     - Bench, coverage, mutant and model runs
   * - MP3
     - ``47e880d``'s case on F17w's netlist
     - ``make x-power`` unspoiled and with mutant 99's change (``tests/cases/sim_region_reset_power_up.py``)
     - 
     - 
     - 
     - 
     - 
     - unspoiled passes (153 s); the case fails as it must at cycle 2381, 44 always-on registers unknown
     - Bench, coverage, mutant and model runs
   * - MP4
     - ``47e880d``'s cases on F17e4's netlist
     - ``make x-power`` unspoiled, and every netlist case
     - 
     - 
     - 
     - 
     - 
     - unspoiled passes (146 s); all 8 cases fail as they must
     - Bench, coverage, mutant and model runs
   * - SP0
     - ``1a772fa``
     - global routing (variant ``b12``), no spares, 4 threads
     - -51.8 placement; -40.8 global route
     - -2.059 placement
     - +2.4
     - 0
     - 
     - 59,679 cells, 54.45%
     - Spare cells at placement and global routing
   * - SP1
     - ``1a772fa`` with ``d67eae4``'s spare scripts
     - global routing (variant ``sp``), 970 spares
     - -67.4 placement; +12.2 global route
     - -1.459 placement
     - -2.7
     - 0
     - 
     - 60,654 cells (59,684 without spares), 54.82%
     - Spare cells at placement and global routing
   * - SP2
     - SP1's placement
     - clock tree with spare flip-flops tied and held
     - 
     - 
     - 
     - 
     - 
     - tree built in 648 s; 48 unclocked register pins, so tied clocks were dropped
     - Spare cells at placement and global routing
   * - SP3
     - SP1's placement
     - clock tree with held spare flip-flops on the root
     - 
     - 
     - 
     - 
     - 
     - stops with ODB-0370
     - Spare cells at placement and global routing
   * - SP4
     - working sources of 01:17 UTC
     - global routing (variant ``sp``), ``check-floorplan`` and its cases
     - -115.1 placement; +12.0 global route
     - -0.865 placement
     - +10.5
     - 0
     - 
     - 59,830 cells, 54.56%; floorplan check and 5 cases pass
     - Spare cells at placement and global routing
   * - CI24
     - ``a12a814``, clean clone
     - ``make test`` as CI runs it
     - 
     - 
     - 
     - 
     - 
     - passed in 839 s (bench 515 s, coverage 558 s, mutants 641 s, beside the flow to placement and ``x-power-rtl``)
     - Release 1.2 first full flow
   * - F18
     - ``d67eae4`` (RTL of ``47e880d``), separate checkout, empty ``build/``
     - GDS (exit 0): detailed routing 0 violations after seven passes (2 h 46 min, 39.0 GB), VT ECO 46 swaps; no sign-off yet
     - +12.0 global route, +12.7 final (flow's view)
     - 
     - +10.5 global route, +3.2 final (flow's view)
     - 0
     - 0 router violations (18,940 after the first pass); sign-off's DRC not run
     - 59,830 cells (58,860 without spares), 54.56% (54.16% without spares); SLVT 4,498 of 58,860
     - Release 1.2 first full flow
   * - SD1
     - ``a12a814``'s ECO stage and ``d67eae4``'s spare scripts on F17w (variant ``rel_dry_spares``)
     - spares inserted into release 1.0's final database by the ECO stage; stopped in routing round 4 for memory
     - 
     - 
     - 
     - 
     - 5 markers after round 3
     - 970 cells added, 239 nets routed with every other net held; sign-off's checks not finished
     - Spare cells on release 1.0's layout (dry run)
   * - SD2
     - as SD1, ``-droute_end_iter 5``
     - stopped in the first round's sixth pass at 30.6 GB
     - 
     - 
     - 
     - 
     - 
     - 970 cells added
     - Spare cells on release 1.0's layout (dry run)
   * - SD3
     - as SD1, ``-droute_end_iter 4``
     - three ECO routing rounds, spliced, GDS; sign-off's structure, equiv, rtl, lvs and drc
     - 
     - 
     - 
     - 
     - lvs: 73 shorts; drc: 26 corner and M4 spacing markers
     - 970 cells added, 273 nets routed; structure, equiv and rtl pass
     - Spare cells on release 1.0's layout (dry run)
   * - SD4
     - as SD3
     - stopped in the first round
     - 
     - 
     - 
     - 
     - 
     - 970 cells added
     - Spare cells on release 1.0's layout (dry run)
   * - SD5
     - SD3 with the nets under new cells routed again (``otc_eco_covered_nets``)
     - three ECO routing rounds; not spliced, no sign-off
     - 
     - 
     - 
     - 
     - 1 router violation, 223 markers of the stage's check after round 3
     - 970 cells added, 391 nets routed
     - Spare cells on release 1.0's layout (dry run)
   * - B10
     - ``e3f3d45``
     - bench with the power window
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 items; window 7584 to 10411 ns, 3000 requests in cycles 8042 to 11041; 1000 hits per 1000 cycles, latency 6
     - Power over the sustained stream
   * - WC1
     - ``90786a2``
     - ``make window-case``, window started at the warm-up
     - 
     - 
     - 
     - 
     - 
     - fails as it must: 34 requests in the 1000 cycles from cycle 4071
     - Power over the sustained stream
   * - CI25
     - ``90786a2`` (clean clone, ``make test`` as CI)
     - passed in 1398 s beside FE5
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2 first full flow
   * - FE5
     - ``e3f3d45``, clean clone, ``make signoff FLOW_VARIANT=rel NUM_CORES=12``
     - stopped in the seventh detailed-routing pass by the session's landing
     - +12.0 global route (flow's view)
     - 
     - +10.5 global route
     - 0
     - 18,940, 2,158, 1,115, 39, 1, 1 after the first six passes
     - as F18 at global routing
     - Release 1.2 first full flow
   * - PE1
     - FE5's global-routing database, ``--only power,ir`` over the window
     - stopped for memory beside the router
     - 
     - 
     - 
     - 
     - 
     - no figure
     - Power over the sustained stream
   * - PE2
     - the same over the whole run
     - stopped for memory beside the router
     - 
     - 
     - 
     - 
     - 
     - no figure
     - Power over the sustained stream
   * - PW1
     - FE6's placed database (``e597b4a``), ``--only power,ir`` over the window
     - error: no routed net to extract; the gate-level run wrote the window's activities (8347 to 11174 ns)
     - 
     - 
     - 
     - 
     - 
     - no power or drop figure
     - Power over the sustained stream
   * - PW2
     - the same over the whole run
     - error as PW1; activities of the whole run
     - 
     - 
     - 
     - 
     - 
     - no power or drop figure
     - Power over the sustained stream
   * - BM0
     - FE6's placed database, ``scripts/ir_estimate.tcl`` with the window's activities
     - drop estimate, bump map (south / north) VSS VDD CC CC VDD / VDD VSS CC CC VSS (the layout's)
     - 
     - 
     - 
     - 
     - 
     - VDD 1.79%, VDD_CC 0.55%, VSS 2.30% (estimate)
     - Power over the sustained stream
   * - BM1
     - FE6's placed database, ``scripts/ir_estimate.tcl`` with the window's activities
     - drop estimate, bump map (south / north) VSS VSS CC CC VDD / VDD VSS CC CC VSS
     - 
     - 
     - 
     - 
     - 
     - VDD 3.07%, VDD_CC 0.55%, VSS 1.83% (estimate)
     - Power over the sustained stream
   * - BM2
     - FE6's placed database, ``scripts/ir_estimate.tcl`` with the window's activities
     - drop estimate, bump map (south / north) VSS VDD CC CC VSS / VDD VSS CC CC VSS
     - 
     - 
     - 
     - 
     - 
     - VDD 2.30%, VDD_CC 0.55%, VSS 1.96% (estimate)
     - Power over the sustained stream
   * - BM3
     - FE6's placed database, ``scripts/ir_estimate.tcl`` with the window's activities
     - drop estimate, bump map (south / north) VSS VDD CC CC VDD / VSS VSS CC CC VSS
     - 
     - 
     - 
     - 
     - 
     - VDD 4.66%, VDD_CC 0.55%, VSS 2.13% (estimate)
     - Power over the sustained stream
   * - BM4
     - FE6's placed database, ``scripts/ir_estimate.tcl`` with the window's activities
     - drop estimate, bump map (south / north) VSS VDD CC CC VSS / VSS VSS CC CC VDD
     - 
     - 
     - 
     - 
     - 
     - VDD 4.63%, VDD_CC 0.55%, VSS 2.14% (estimate)
     - Power over the sustained stream
   * - BM5
     - FE6's placed database, ``scripts/ir_estimate.tcl`` with the window's activities
     - drop estimate, bump map (south / north) VDD VSS CC CC VSS / VSS VDD CC CC VSS
     - 
     - 
     - 
     - 
     - 
     - VDD 2.41%, VDD_CC 0.55%, VSS 2.00% (estimate)
     - Power over the sustained stream
   * - BM6
     - FE6's placed database, ``scripts/ir_estimate.tcl`` with the window's activities
     - drop estimate, bump map (south / north) VSS VSS CC CC VSS / VDD VDD CC CC VSS
     - 
     - 
     - 
     - 
     - 
     - VDD 2.71%, VDD_CC 0.55%, VSS 2.20% (estimate)
     - Power over the sustained stream
   * - BM7
     - FE6's placed database, ``scripts/ir_estimate.tcl`` with the window's activities
     - drop estimate, bump map (south / north) VSS VDD CC CC VSS / VSS VDD CC CC VSS
     - 
     - 
     - 
     - 
     - 
     - VDD 3.10%, VDD_CC 0.55%, VSS 2.49% (estimate)
     - Power over the sustained stream
   * - FE6
     - ``e597b4a``, clean clone, ``make signoff FLOW_VARIANT=rel NUM_CORES=12`` from an empty build
     - GDS, sign-off, hand-off; make exit 2 for ``record`` alone (3 h 26 min)
     - +12.7 final (flow's view)
     - 
     - +3.2 final
     - 0
     - 0 after seven passes (18,940, 2,158, 1,115, 39, 1, 1, 0), 2 h 05 min, 43.2 GB
     - 59,830 cells (970 spares), 54.56%, SLVT 7.64%
     - Release 1.2 first full flow
   * - SO19
     - FE6's ``--release`` sign-off (``e597b4a``)
     - SIGNOFF FAIL, 27 passed; failed: record (1.0's figures in ``runs/signoff.csv``)
     - +15.18 SS
     - 
     - +3.17 FF
     - 
     - DRC 0
     - 70.81 mW over the window; IR VSS 2.33%, VDD 1.19%, VDD_CC 0.54%
     - Release 1.2 first full flow; Power over the sustained stream
   * - PW3
     - FE6's final database, ``--only power,ir`` over the whole run
     - PASS power, ir
     - 
     - 
     - 
     - 
     - 
     - 67.95 mW; IR VSS 2.19%, VDD 1.18%, VDD_CC 0.50%
     - Power over the sustained stream
   * - PW4
     - FE6's final database, window, BM2's bump map as sources
     - FAIL ir: VDD 3.31% at ``clkbuf_repeat_6``
     - 
     - 
     - 
     - 
     - 
     - 70.81 mW; IR VSS 1.96%, VDD 3.31%, VDD_CC 0.54%
     - Power over the sustained stream
   * - PW5
     - the same over the whole run
     - FAIL ir: VDD 3.14%
     - 
     - 
     - 
     - 
     - 
     - 67.95 mW; IR VSS 1.85%, VDD 3.14%, VDD_CC 0.50%
     - Power over the sustained stream
   * - SO20
     - FE6's final layout, ``signoff run signoff/pastoral_otc.toml -D variant=rel --record`` (checkout of ``e597b4a``)
     - SIGNOFF PASS, 27 passed; ``record`` wrote 17 figures to ``runs/signoff.csv``
     - +15.18 SS
     - 
     - +3.17 FF
     - 
     - DRC 0
     - figures as SO19
     - Release 1.2 first full flow
   * - SO21
     - ``0295ceb``, ``make signoff FLOW_VARIANT=rel NUM_CORES=12`` as a new user on FE6's build
     - SIGNOFF PASS, 28 passed, release bars (``record`` 19 of 19); no flow stage rerun; every project and hand-off check passed; make exit 0 (34 min)
     - +15.18 SS
     - 
     - +3.17 FF
     - 
     - DRC 0
     - figures as SO19
     - Release 1.2 first full flow
   * - CI26
     - ``0295ceb`` (clean clone, ``make test`` as CI)
     - passed in 1037 s, beside SO21
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2 first full flow
