# Pastoral-OTC

Pastoral-OTC is the confidential-computing translation checker of one GPC of a data-center GPU
MMU. Each translation from the L2 TLB stage is looked up in a four-way page TLB (four
`fakeram_256x64` macros) and a 24-entry large-page TLB. The owner of its 64 KB physical granule
comes from a four-way ownership cache (four more macros), and the check stage compares owner
and requester before the request leaves east with its physical address and encryption key ID,
or with a fault. Misses wait in a 12-entry miss queue served by a page-table walker and an
ownership walker over one 256-bit sector read port. The ownership side runs on the switched
supply VDD_CC in its own fenced region. The block is one flat ASAP7 level at 1.06 GHz (SS).

![Routed layout](runs/routed_f17.png)

The picture is the routing view of the final report of layout F17v (RTL of `0c5cfc7`, routing
of `e981f65`, final stage of `f6dc6a2`) at the fixed outline (die 236.52 x 120.42 um), scaled
to 640 pixels wide (`convert -resize 640x` of the final report's `final_routing` picture). The
four ownership macros stand in one row inside PD_CC, east of centre, and the four page-TLB
macros in two facing columns in the west half.


## Status

**Release 1.1 is not signed off.** Its candidate is commit `243fda0`. The commits after it
change documents and run records, and add one netlist case for mutant 25
(`tests/cases/sim_region_gate_test_enable.py`), which `243fda0`'s `make signoff` does not run;
it was run on its own on both final netlists (MP1, MP2). It gives a request to a blocked
granule its own status, 6 (granule blocked), where release 1.0 gave the ownership fault (2),
and its `ID` register reads 0x4F54_4302 (Pastoral-OTC specification, Granule blocked;
Pastoral-OTC integration notes, Releases). The change reaches the layout as an ECO on release 1.0's final database: the frozen
RTL, bench and scripts stay as they are, the patches in `eco/` apply to a copy in
`build/eco1/src`, and `flow/eco1/` corrects the changed registers at rectification nets (one new
gate between a net's driver and its loads corrects every register behind it), copies the cone
of the new register, places the new cells with every start cell locked and routes only the nets
whose pins changed, checking the result with every net as regular wiring and routing again
around what the check finds (run record: Release 1.1 ECO on the 1.0 layout).

Its latest sign-off is SO18, `make signoff-eco FLOW_VARIANT=rel NUM_CORES=12` at `1dae76a` on
layout F17e4 (run E11), 18:42 to 19:39 UTC on 2026-12-27 for the stage and the sign-off:

    SIGNOFF FAIL pastoral_otc-eco1 (not signed off): 27 passed; failed: goals; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Its only failure was the `nets_rerouted` row of `signoff/pending`, under which nothing failed
any more (30 nets rerouted against the goal of at most 200); `243fda0` removed the row, so the
ECO's level now ends SIGNOFF OPEN with `equiv` as its one open item. Routing (0 router
violations), DRC (0 markers outside the rules that stock blocks break too), LVS, setup (+11.8 ps
at SS), hold (+4.7 ps at FF), slew, clocks, IR drop, crossings, frozen ports, pins, pin order
and outline, the gate-level bench, `rtl` (the final netlist against the 1.1 RTL) and every ECO
goal pass: the ECO added 10 cells (9 gates and the register `verdict_blocked`), removed none,
moved none and rerouted 30 nets. Every project and hand-off check of the same run on F17e4's
netlist passed (SLVT share, utilization, size, scan flush through all eight chains, the
four-state reset and power sequence, BIST, the netlist cases, the hand-off views with their
check, the UPF check, each with its spoiled cases); Targets gives their figures.

The rectification is the fourth attempt at `nets_rerouted`. The first three (SO15 to SO17)
copied the changed registers' cones from the ECO's netlist, 61 gates with 33 old gates swept,
and could not come under the goal: 236 nets in SO17, since the 184 nets whose pins changed and
the 33 removed ones already made 217. The goal stays as it was set before the first run.

One item stays open in `signoff/pending`:

- `equiv` (a `tool:` row) leaves 11 registers of the ownership lookup undecided against the
  ECO's synthesized netlist: the two syntheses grouped the 64-bit parity XOR trees differently,
  and the check's SAT engine stops at a fixed conflict limit. Tried again with signoff 1.6d
  (EQ4, on F17e3) and in SO18 (on F17e4), it left the same 11; it proves every other register,
  the rectified status and read-data registers among them. `make check-eco-cec` stands in and
  proves the next states of all 94 registers of `u_cc.u_own_resolve` equal by BDD.

Release 1.1's own `make signoff` is FE4: `make signoff FLOW_VARIANT=rel NUM_CORES=12` in a
clean clone of `243fda0` with an empty `build/`, run as a new user (`env -i`, an empty `HOME`,
no locked folder beside the clone), from 19:39:32 to 23:41:05 UTC on 2026-12-27 (4 h 02 min),
exit 0. It rebuilt release 1.0 and the ECO, with layouts equal to F17w and F17e4 (`6_final.def`,
`6_final.v` and the swap lists), every project and hand-off check passing on both final
netlists, and ended with

    SIGNOFF PASS pastoral_otc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pastoral_otc-eco1 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
    cec: PASS, 94 next states proved equal by BDD
    check-eco-cec-cases: the spoiled netlist fails: cec: FAIL, ABC found inputs on which the next states differ

`make` exited 0 since sign-off exits 0 on SIGNOFF OPEN; OPEN is not a sign-off.

**Release 1.0** is commit `698f968`. In FE3 its level passed with the release bars (`record`
17 of 17 figures within tolerance of `runs/signoff.csv`; setup +11.83 ps, hold +4.7 ps at FF),
the final stage's 86 swaps, `6_final.v` and the swap list equal to F17w's, and every project
and hand-off check of the level passing. The ECO of `1dae76a` changes no stage input of
release 1.0, so its stage keys and figures stand. Its figures were first those of SO13 (`make
signoff FLOW_VARIANT=rel NUM_CORES=12` at `77d3053` on layout F17v, SIGNOFF PASS with 28
passed) and SO13r (the release bars, 29 passed). A new user's rebuild of `698f968` made 85
threshold-voltage swaps where SO12 had made 81: the ECO took its cells in the order of their
object handles, which follow memory addresses. From `bfa3ee1` it takes them by name, and the
final stage repeats (runs V4 to V6, and FE1). Release 1.0 as `make` now builds it is therefore
layout F17w, F17's routing with 86 swaps. SO14, release 1.0's level of `make signoff` in FE1
at `570d7ee`, ended

    SIGNOFF PASS pastoral_otc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the release bars, `record` passing against SO13's `runs/signoff.csv` (17 of 17 figures
within its tolerance: setup +11.83 ps against +11.88 ps), and every project and hand-off check
of that level passing. `lock` was not applicable there because the rebuild's clone has no
locked folder beside it.

### The from-empty rebuilds

FE1 is a clean clone with an empty `build/`, run as a new user (`env -i`, an empty `HOME`) on
12 threads. It is not one `make signoff` from start to end:

| step | commit | time (UTC, 2026-12-27) | result |
| --- | --- | --- | --- |
| `make route` | `698f968` | 01:58 to 02:37 | killed by the kernel's out-of-memory handler in the router's first pass, while an ECO routing probe ran beside it |
| `make route` again, from its global route | `698f968` | 03:11 to 05:03 | 18,473 violations after the first pass and 0 after the eighth, as F17 |
| `make final` | `45e4078` | 05:05 to 05:13 | 86 swaps; `6_final.def`, `6_final.v` and the swap list equal to F17w's |
| `make signoff` | `570d7ee` | 05:55 to 06:37 | release 1.0's level passed (SO14); the ECO's stage beside it was killed for memory in its second routing round, and its level was stopped |
| `make signoff-eco` | `4e0d2da` | 06:38 to 07:43 | the ECO's stage and level again (SO15); exit 2 for the sign-off's failures |

FE2, the same at `d326c9c` (`make signoff FLOW_VARIANT=rel NUM_CORES=12`, from 09:33 UTC), was
stopped by hand at 10:11 in its detailed routing, once E8 had shown that the ECO stage of that
commit would run out of memory in its checks.

FE3 is the single `make signoff FLOW_VARIANT=rel NUM_CORES=12` from an empty `build/` at one
commit, `d87b75d`, in a clean clone run as a new user (13:49:58 to 17:46:52 UTC, exit 0):

| part | time (UTC) | result |
| --- | --- | --- |
| synthesis to global route | 13:50 to 14:16 | as F17 |
| detailed routing | 14:16 to 15:58 | 18,473 violations after the first pass, 0 after the eighth, pass by pass as F17 and FE1 |
| final stage and GDS | 15:58 to 16:05 | 86 swaps; `6_final.v` and the swap list equal to F17w's |
| release 1.0's level, the ECO's stages beside it | 16:05 to 17:10 | SIGNOFF PASS pastoral_otc, 28 passed (16:32); ECO routing in seven rounds, 204 nets, 58 keep-outs, 0 markers on routed nets; 54 swaps; layout equal to F17e3 |
| the ECO's level, `check-eco-cec` and its case | 17:10 to 17:46 | SIGNOFF OPEN pastoral_otc-eco1, 26 passed, equiv and goals open; every project and hand-off check passed |

The least free memory, sampled every 30 s, was 5 GB of 47, in detailed routing. A script
beside the run would have paused the ECO stage's sessions below 3 GB free; it never did.
`runs/signoff.csv` as FE3's `--record` wrote it equals the committed one.

FE4 is the same single `make signoff FLOW_VARIANT=rel NUM_CORES=12` at release 1.1's candidate
`243fda0`, with the rectification ECO, in a clean clone run as a new user (19:39:32 to 23:41:05
UTC, exit 0):

| part | time (UTC) | result |
| --- | --- | --- |
| synthesis to global route | 19:40 to 20:08 | as F17 |
| detailed routing | 20:08 to 22:16 | 18,473 violations after the first pass, 0 after the eighth, pass by pass as F17, FE1 and FE3 (the first pass took 41 min, beside the end of SO18's `make`) |
| final stage and GDS | 22:16 to 22:23 | 86 swaps; `6_final.def`, `6_final.v` and the swap list equal to F17w's |
| release 1.0's level, the ECO's stages beside it | 22:23 to 22:59 | SIGNOFF PASS pastoral_otc, 28 passed (22:50), `record` 17 of 17; ECO routing in three rounds, 30 nets, 0 markers on routed nets; 4 swaps; layout equal to F17e4 |
| the ECO's level, `check-eco-cec` and its case | 22:59 to 23:41 | SIGNOFF OPEN pastoral_otc-eco1, 27 passed, equiv open; every project and hand-off check passed |

The least free memory, sampled every 30 s, was 5 GB of 47, in detailed routing. `runs/signoff.csv`
as FE4's `--record` wrote it equals the committed one (SO18's figures).

### Closed

- Release 1.0, rebuilt from an empty `build/` (FE1 with SO14, FE3 and FE4): SIGNOFF PASS with
  the release bars, every project check and hand-off check, figures within the recorded
  tolerance.
- Release 1.1's function: the patched bench (twelve runs, `blocked` among them), coverage and
  mutants on the patched copy, and 1.0's bench on 1.0's RTL (`signoff run --only
  lock,design,bench,coverage,mutants` on both configurations).
- The ECO's layout (SO18 and FE4 on F17e4): routing, DRC and LVS clean, timing, slew, clocks, IR drop,
  crossings, `rtl`, the gate-level bench; 10 cells added (three rectification gates, the
  register `verdict_blocked`, which joins the region's scan chain 6, its five-gate cone and its
  clamp), none removed, no start cell moved, and every untouched net's wiring equal to 1.0's to
  the character.
- The rectification's fixes: its search judges them on random values, and in SO18 sign-off's
  `equiv` (against the ECO's synthesized netlist) and `rtl` (against the 1.1 RTL) both proved
  the next states of the eleven rectified registers; neither lists them among the points it
  left undecided (`equiv` 11, `rtl` 46, all elsewhere).
- The ECO's goals (SO18): cells added 10 (at most 300), removed 0 (at most 180), moved 0, nets
  rerouted 30 (at most 200), after three attempts with copied cones had left 236.
- On the ECO's final netlist (SO18): SLVT share, utilization, size, scan flush through all
  eight chains, the four-state reset and power sequence, BIST on all eight macros, the hand-off
  views and the UPF check.
- The final stage repeats: the threshold-voltage ECO gives the same database in any checkout.
- Release 1.1's `make signoff` from an empty `build/` at its candidate (FE4 at `243fda0`,
  4 h 02 min): release 1.0 SIGNOFF PASS with the release bars, the ECO's layout equal to F17e4,
  every project and hand-off check on both final netlists passing; the ECO's level is OPEN
  on `equiv` alone. FE3 (`d87b75d`, 3 h 57 min) had done the same for the cone-copy layout F17e3.

### Open

- `equiv` (tool row, with `check-eco-cec` in its place) in `signoff/pending`, the same 11
  registers undecided in every try, the last in SO18 and FE4 (above; run record: Release 1.1 ECO on the 1.0 layout). Sign-off exits 0 on SIGNOFF OPEN, so
  `make signoff` exits 0 although the ECO's level is not signed off.
- Four gates of the new `verdict_blocked` logic (its gating by slot kind, by the lookup hit and
  by the ownership bus error, and its reset value) cannot change any port's value, so no test
  catches a mutant there. No drawn mutant fell on them (SO15).
- Mutants 16, 25 and 99 survive sign-off's draw, with the argument for each in the
  specification's Verification section. Mutant 25 can show only in the netlist's scan shift:
  the spoiled case `sim_region_gate_test_enable` gives a copy of the final netlist its change,
  and `make scan-flush` fails on it (chains 5 and 6 do not shift; runs MP1 and MP2 on both
  final netlists). Mutant 99 can show only in the four-state power sequence of a netlist,
  which has not been run with it.
- The ECO with new cells inside the route stage (`flow/eco.tcl`, `ECO=1`) stays off; the 1.1
  ECO's scratch-session routing is the way to route a change on a finished layout.
- SRAM timing rests on the macros' typical-only Liberty with a 10% derate, so every path that
  touches a `fakeram_256x64` is an estimate.

### Targets

| target | limit | 1.0, F17w | 1.1, F17e4 |
| --- | --- | --- | --- |
| hit throughput, sustained hits | at least 1000 per 1000 cycles | 1000 in both modes | 1000 in both modes |
| hit latency, west to east | at most 7 cycles | 6 in both modes | 6 in both modes |
| bench runs | all pass | 15 of 15 items | 16 of 16 items |
| coverage | 90% of lines and branches | 99.88% of lines, 99.86% of branches | 99.88% of lines, 99.86% of branches |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| cells, final | about 50,000 | 57,774 and 8 macros | 57,784 and 8 macros |
| utilization, final | 53 +- 2% | 53.79% | 53.79% |
| die area | 28,300 to 28,700 um2 | 28,481.7 um2 (236.52 x 120.42 um) | 28,481.7 um2 |
| detailed routing | no violations | 0 after eight passes (18,473 after the first) | 0 (sign-off's routing check on the final layout; 30 nets routed in three rounds with 2 keep-outs) |
| setup WNS by sign-off, every mode | 0 | +11.83 ps at SS, +163.4 ps at TT, +228.9 ps at FF | +11.8 ps at SS, +162.4 ps at TT, +228.9 ps at FF |
| hold WNS by sign-off, every mode | 0 | +20.0 ps at SS, +13.9 ps at TT, +4.7 ps at FF | +21.1 ps at SS, +12.9 ps at TT, +4.7 ps at FF |
| slew, every mode and corner | 0.32 ns | 0 pins over | 0 pins over (electrical 19 of 19) |
| clock port skew / clock slew | 47.15 ps / 60 ps | 42.0 ps at SS / 32.8 ps | 38.7 ps at SS / 32.8 ps |
| static IR drop by sign-off | 2.4% at the workload's power | VSS 2.18%, VDD 1.13%, VDD_CC 0.50% (67.4 mW) | VSS 2.18%, VDD 1.13%, VDD_CC 0.50% (67.4 mW) |
| supply connection, DRC, LVS, equivalence, RTL to final netlist, crossings, gate-level bench | pass | all pass | all pass but equiv, which leaves 11 registers undecided (tool row; `check-eco-cec` proves the 94 registers of the ownership lookup by BDD) |
| SLVT share, final | at most 28% of cells | 8.59%, 4,961 of 57,774 | 8.59%, 4,965 of 57,784 |
| netlist simulations on the final netlist | pass | scan flush, four-state reset, four-state power sequence, BIST on all eight macros, with their spoiled cases | scan flush (chain 6 now 631), four-state reset, power sequence, BIST and spoiled cases pass |
| hand-off views and UPF | complete | 17 views, `make check-handoff` and `make check-upf` with their spoiled cases | 17 views, `make check-handoff` and `make check-upf` with their spoiled cases |
| ECO size (frozen figures) | cells added at most 300, removed at most 180, moved 0, nets rerouted at most 200 | not applicable | 10 added, 0 removed, 0 moved; 30 nets rerouted |
| ports, pins, pin order, outline against 1.0's final database | unchanged | not applicable | unchanged (frozen 4 of 4) |

Runs: 1.0's figures are SO14's (`570d7ee`) and FE1's project checks; 1.1's are SO18's
(`1dae76a`, layout F17e4 of run E11) and the ECO's project checks in the same `make
signoff-eco`. FE4 (`243fda0`, from an empty `build/`) gave both levels the same recorded
figures and passed every project and hand-off check on both final netlists. Until SO18 the 1.1 column gave SO17's layout F17e3; its setup at TT and FF and
hold at SS and TT there (+159.8, +230.8, +20.6 and +12.5 ps) did not match SO17's report
(+172.5, +241.4, +19.3 and +12.1 ps), and they are replaced here.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, top `pastoral_otc` |
| `tb/` | the self-checking top-level testbench and the project's macro model |
| `model/` | the reference model used by the bench, and the Murphi protocol models |
| `constraints/` | SDC for `func_cc_on`, `func_cc_off` and `scan_shift`, the flow SDC, and the UPF |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree and routing scripts over ORFS; `flow/eco1/` the release 1.1 ECO |
| `eco/` | the release 1.1 patches (RTL, model and bench, UPF), applied to a copy |
| `scripts/` | floorplan and scan check, layout checks, netlist simulations, hand-off views, IR estimate, reports |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, the entries they share, coverage exclusions and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `tests/` | unit benches, the netlist bench, and the spoiled cases of the project's checks |
| `runs/` | the run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with its built-in
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, and Debian's `rumur` for `make model`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants` and then the ECO copy's `lock,design,bench`, beside the flow through placement, the floorplan check, the layout checks and their spoiled cases, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes; with `ECO=1`, `route` ends with the ECO with new cells (`flow/eco.tcl`), which repairs slew, setup and hold on the extracted layout in the router's own session and routes the changed nets again (off by default, see the open items); `eco` adds fill; `final` starts with the threshold-voltage ECO (`flow/eco_vt.tcl`, found in its own session by `flow/eco_vt_run.tcl`), which swaps cells between RVT, LVT and SLVT for setup, hold, slew and port skew and keeps every wire |
| `make signoff` | the whole flow, release 1.0's sign-off with the release bars, the ECO's stages beside it, then the ECO's level (`make signoff-eco`), each level with the project's own checks and hand-off views; `FLOW_VARIANT=name` builds and signs off a variant of its own |
| `make eco-source`, `eco-synth`, `eco-layout`, `eco-final` | the ECO: the patched copy in `build/eco1/src`, its synthesis with 1.0's settings, the rectification and cone copy (`flow/eco1/cones.py --rectify`), placement and routing on 1.0's final database (`flow/eco1/stage.tcl`), and the final report and GDS of variant `<variant>_eco1` |
| `make signoff-eco` | the ECO's sign-off (`signoff/pastoral_otc_eco1.toml`, with `--record`) and the project's checks and hand-off views on the ECO's netlist, in folders of their own, then `check-eco-cec` and its spoiled case |
| `make check-eco-cec`, `check-eco-cec-cases` | the stand-in for sign-off's `equiv` where it leaves registers undecided (`signoff/pending`): the next states of every register of `u_cc.u_own_resolve` in the ECO's synthesized and final netlists, proved equal by BDD in ABC (`flow/eco1/cec.py`); the case gives one parity register its neighbour's input and must fail |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist`, `sim-cases` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off with hit latency and throughput in each phase, BIST on all eight macros, and the spoiled cases of these runs |
| `make handoff`, `check-handoff`, `check-upf` | GDS, netlists with and without physical cells, UPF, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, SDC by mode, drop maps of VDD, VDD_CC and VSS; their check; the UPF read against the final netlist |
| `make report`, `make ir`, `make image` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`. On a clean clone of `c87f0ee`, `make test` (as CI runs it, with an
empty `HOME`) passed in 21 minutes (1240 s, run CI23); on `1dae76a`, in 1072 s (CI22, beside
SO18's sign-off). The commits after `c87f0ee` change the README and the run table only.
