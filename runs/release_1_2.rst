Release 1.2 first full flow
===========================

F18 is the first implementation of release 1.2 from synthesis: 1.1's function in the RTL, the
blocked flag without its unobservable logic, 970 spare cells placed and held after the power
grid, and the flow SDC holding ``test_mode`` at 0. It runs in a separate checkout of ``d67eae4``
(RTL of ``47e880d``) with an empty ``build/``, as flow variant ``rel`` on eight threads
(``make FLOW_VARIANT=rel NUM_CORES=8``, to global routing and then ``final``).

Placement to global routing
---------------------------

The stages to global routing took 35 minutes (01:53 to 02:28 UTC). The spares went in as
planned and held through the tree and global routing::

  [INFO FLW-0958] 970 spare cells in 48 clusters, 0 flip-flops held.
  [INFO FLW-0959] 48 spare flip-flops held on the built tree.
  [INFO FLW-0969] Spare cells held through global routing, 48 of them flip-flops.
  [INFO FLW-0987] Hold delay: 16 cells at 8 capture pins that missed hold, in 2 passes; worst hold 10.5 ps, worst setup 12.0 ps.

The flow's worst setup at global routing is now a real path (+12.0 ps), where F16 and F17 read
-18.8 ps on the region gate's test enable, which no mode times. The project's checks on the
global-routing database (``scripts/checks``, run read-only):

===========================  ==============================
figure at global routing     F18
===========================  ==============================
setup / hold, flow's view    +12.0 / +10.5 ps
utilization                  54.56% (54.16% without spares)
cells                        59,830 (58,860 without spares)
SLVT share                   4,501 of 58,860, spares aside
===========================  ==============================

F17 read -18.8 ps (the test enable) and +10.4 ps there, and release 1.0's final layout holds
57,774 cells at 53.79%. The global-routing figures equal SP4's, which ran the same RTL and
spare scripts on four threads.

Detailed routing
----------------

Detailed routing waited 35 minutes for memory while the spare-cell trial's scratch router held
about 26 GB, and started at 03:02. It ended with no violations after seven passes (18,940,
2,158, 1,115, 39, 1, 1, 0; FE4 on release 1.0 had 18,473 after the first) in 2 h 46 min, with a
peak of 39.0 GB. The threshold-voltage ECO of the final stage then read the extracted layout::

  [INFO FLW-0990] VT ECO before: worst setup 0.2 ps, worst hold -0.5 ps, 0 slew and 0 capacitance misses.
  [INFO FLW-0991] VT ECO: 27 swaps for setup, 0 for slew, 11 for hold and 6 in the clock branches of late registers in 2 passes.
  [INFO FLW-0990] VT ECO after: worst setup 12.7 ps, worst hold 3.2 ps, 0 slew and 0 capacitance misses.

The final stage wrote the GDS at 05:56, and ``make`` ended with exit 0 (route to GDS 3 h 01 min).
The project's checks read the final database (run by hand, read-only): utilization 54.56%
(54.16% without spares) against 53 +- 2%, 59,830 cells of which 970 spares and 4,724 taps, SLVT
4,498 of 58,860 functional cells (7.64%, 7.52% with spares), all within their limits. These are
the flow's figures; sign-off's own are not known yet.

Spare-cell trial on release 1.0's database
------------------------------------------

SD1 inserts the planned spares into a copy of release 1.0's final database (F17w, variant
``rel_dry_spares``) through the ECO stage (``flow/eco``), to see how sign-off's structure,
equivalence, RTL, LVS and DRC checks treat them before release 1.2's own sign-off. A first run
of one tie cell and one gate (variant ``rel_dry_smoke``) routed its one net in one round and kept
the wiring of the 58,177 other nets exactly. With all 970 spares the stage placed every cell
round the clusters of the layout with its fill removed, and routed the 239 nets whose pins
changed (the spares' tie nets and the clock leaves that the spare flip-flops join) with every
other net held::

  [INFO FLW-1111] ECO: 970 cells added, 0 removed, 239 nets changed their pins, 0 of them keep their wiring, 239 to route.
  [INFO FLW-0994] ECO routing round 1: 239 nets routed, 0 keep-outs, 40 violations left, 33 held nets in them.
  [INFO FLW-0994] ECO routing round 2: 272 nets routed, 0 keep-outs, 2 violations left, 1 held nets in them.
  [INFO FLW-0994] ECO routing round 3: 273 nets routed, 0 keep-outs, 5 violations left, 1 held nets in them.

Round 3 left end-of-line spacing on M2 between two held nets and one M3 spacing marker between a
spare tie net and VSS. Each scratch session of the router took 25 GB (a first try was killed for
memory at 47 GB, at 01:12, beside other jobs), so the trial was stopped in its fourth round at
03:02 to let F18 route, and sign-off's checks on its layout did not finish. How structure,
equivalence, RTL, LVS and DRC treat the spares is therefore still open; the spare entries that
sign-off may need in ``signoff/pastoral_otc.common.toml`` are not written yet.
SD2 to SD5 and the sign-off of SD3 are in the run record Spare cells on release 1.0's layout
(dry run).

CI
--

CI24 ran ``make test`` on a clean clone of ``a12a814`` as CI does and passed in 839 s, against
1240 s for CI23. The bench no longer runs a second time on a patched copy (about 600 s), and
``make x-power-rtl`` runs beside the function checks. The floorplan check on CI's placement::

  PASS spares: 970 spare cells in 48 clusters as planned, each within 1.64 um of its centre; farthest row site from a cluster of its domain: PD_AON 24.07 um, PD_CC 24.20 um, bound 25.0 um
  PASS scan: 8 chains with 10985 registers, one clock and one domain each, the power sequencer's registers and 48 spare flip-flops kept out

CI25 on ``90786a2`` passed in 1398 s, run beside FE5 and two builds of the window case.

Not run yet: sign-off, the netlist simulations (scan flush, four-state reset and power sequence,
BIST), the hand-off views and the UPF check on the final netlist.

FE5, release 1.2 from an empty build
------------------------------------

F18's build was lost with the machine's cache, so release 1.2 starts again from an empty
``build/``. FE5 is ``make signoff FLOW_VARIANT=rel NUM_CORES=12`` in a clean clone of
``e3f3d45`` as a new user (``env -i``, empty ``HOME``), started at 19:14 UTC on 2026-12-28. Its
RTL, flow, constraints and grid equal F18's, since ``e3f3d45`` changes only the testbench, the
sign-off configuration's power window, comments and documents.

.. list-table:: FE5 by stage
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis
     - 19:18
     - 3 min 39 s
   * - floorplan and grid
     - 19:21
     - 970 spare cells in 48 clusters
   * - placement
     - 19:34
     - global placement 7 min 31 s
   * - clock tree
     - 19:51
     - +0.7 ps setup, +5.0 ps hold in the flow's view
   * - global routing
     - 20:12
     - +12.0 ps setup, +10.5 ps hold (``FLW-0987``), 958 hold buffers, no overflow
   * - detailed routing
     - 
     - 18,940 violations after the first pass (62 min), 2,158 after the second (103 min, 42.3 GB peak), 1,115 after the third (61 min), 39, 1 and 1 after the fourth to sixth (34, 7 and 0 min); stopped in the seventh

Every figure so far equals F18's, which ran the same inputs on eight threads, so the thread count
does not change the result up to here. The first two routing passes took 2 h 45 min on twelve
threads, where F18 needed 2 h 11 min for all seven on eight. The first pass ran beside the
bench (B10), two builds of the window case (WC1) and CI25, and the second beside two power
estimates (PE1, PE2), which the cause of the difference may lie in or not.

The session landed during the seventh pass, which F18 finished with no violation, so FE5 has no
routed database, and its final stage, sign-off, ``--record`` run, netlist simulations and
hand-off views did not run.

FE6, release 1.2 from an empty build
------------------------------------

FE6 is the same command in a clean clone of ``e597b4a`` as a new user, started at 03:05:06 UTC
on 2026-12-29 with nothing beside it until detailed routing ended, apart from the drop estimates
BM0 to BM7 (one thread each, during global routing) and the two gate-level activity runs PW1 and
PW2 (run record: Power over the sustained stream). ``e597b4a`` changes only documents and run
records from ``e3f3d45``, so FE6 runs FE5's and F18's inputs.

.. list-table:: FE6 by stage (times from the flow's logs)
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis
     - 03:07
     - 52,393 cells
   * - floorplan and grid
     - 03:08
     - 970 spare cells in 48 clusters
   * - placement
     - 03:14
     - global placement 2 min 44 s
   * - clock tree
     - 03:23
     - 9 min 13 s
   * - global routing
     - 03:35
     - +12.0 ps setup, +10.5 ps hold (``FLW-0987``), 958 hold buffers, no overflow
   * - detailed routing
     - 05:40
     - 18,940, 2,158, 1,115, 39, 1, 1 and 0 violations after the seven passes (31, 48, 26, 13, 2, 0 and 3 min), 2 h 05 min in all, 43.2 GB peak
   * - final stage and GDS
     - 05:48
     - VT ECO 46 swaps (27 for setup, 11 for hold, 6 clock branches, 2 port-register leaves), +12.7 ps setup and +3.2 ps hold in the flow's view; 26,340 cells on VDD_CC

Every figure equals F18's, which ran the same inputs on eight threads, and FE5's as far as FE5
went. Detailed routing took 2 h 05 min here, against FE5's 4 h 27 min for its first six passes
beside other jobs, so those jobs were the cause of FE5's slow passes.

SO19, the ``--release`` sign-off that ``make signoff`` starts on the final layout, ended::

    FAIL  record       13 of 17 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_sustained_end_ns, bench_sustained_start_ns
    SIGNOFF FAIL pastoral_otc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passed: setup +15.18 ps at SS and hold +3.17 ps at FF at the worst
over the three modes, routing with 0 violations, DRC 0, LVS, equivalence, RTL to final netlist,
crossings, the gate-level bench, port skew 42.4 ps, clock slew 46.9 ps, power 70.81 mW over the
window, and static drop VSS 2.33%, VDD 1.19% and VDD_CC 0.54%. ``record`` failed on four items,
all because ``runs/signoff.csv`` held release 1.0's figures: cell area 9,090.5 um2 (recorded
8,882.8), power 70.811 mW (67.416, a whole-run figure), wire length 471,730 um (462,100), and the
window's two figures, which 1.0's file does not list. Beside it the project's checks passed: utilization 54.56%
(54.16% without spares, 55.07% with taps) against 53 +- 2%, SLVT 4,498 of 58,860 cells (7.64%)
spares aside, the outline, scan flush, four-state reset and power sequence and BIST on the final
netlist, and every netlist case failed as it must. After it, ``make`` built the 17 hand-off views,
and ``check-handoff`` (drop maps from SO19's pin voltages), ``check-upf`` (111 clamp gates, 109 AND
and 2 OR) and their spoiled cases passed. ``make`` exited 2 at 06:31:40 UTC, 3 h 26 min after the
start, for ``record`` alone.

SO20 ran ``signoff run signoff/pastoral_otc.toml -D variant=rel --record`` in a checkout of
``e597b4a`` on FE6's build, from 06:25 to 06:57 UTC beside the end of FE6's hand-off. It ended
``SIGNOFF PASS pastoral_otc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record`` with the same figures as SO19, and wrote 17 figures for ``pastoral_otc`` into
``runs/signoff.csv``, the window's start and end among them.

SO21 is ``make signoff FLOW_VARIANT=rel NUM_CORES=12`` at ``0295ceb`` as a new user, in FE6's
checkout brought to that commit, from 06:58 to 07:31 UTC. ``0295ceb`` changes from ``e597b4a``
only documents, run records, ``runs/signoff.csv`` and ``scripts/ir_estimate.tcl``, which no flow
stage reads, so every stage key was FE6's and no flow stage ran again. The sign-off ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pastoral_otc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +15.18 ps, hold +3.17 ps, 70.81 mW, VSS drop 2.329%, 59,830 cells, port skew 42.4 ps
and clock slew 46.9 ps as in SO19. The project's checks, netlist simulations, hand-off views,
their check (drop maps from SO21's pin voltages), the UPF check and every spoiled case passed
again, and ``make`` exited 0. CI26, ``make test`` on a clean clone of ``0295ceb`` as CI, passed in
1037 s beside it.

Not run: ``make signoff`` from an empty build at ``0295ceb`` itself.
