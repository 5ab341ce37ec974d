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

Release 1.0's routing (layout F17v, die 236.52 x 120.42 um), the routing view of its final
report scaled to 640 pixels wide (`convert -resize 640x`). The four ownership macros stand in one
row inside PD_CC, east of centre, and the four page-TLB macros in two facing columns in the west
half.

## Status

| release | commit | `make signoff` run | result |
| --- | --- | --- | --- |
| 1.0 | `698f968` | SO13 on F17v (`77d3053`), and from an empty `build/` on F17w in FE1 (SO14), FE3 and FE4 | signed off: SIGNOFF PASS (SO13, 28 passed), with the release bars in SO13r and in every rebuild, `record` 17 of 17, every project and hand-off check passing |
| 1.1 | `243fda0` | FE4, from an empty `build/`, 4 h 02 min, exit 0 | not signed off: SIGNOFF PASS for 1.0's level, SIGNOFF OPEN for the ECO's level with only the `equiv` tool row open |
| 1.2 | main, from `1a772fa` | none yet | in progress: first full flow F18 to GDS, routed with no violations, not yet signed off |

FE4 ended:

    SIGNOFF PASS pastoral_otc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pastoral_otc-eco1 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
    cec: PASS, 94 next states proved equal by BDD
    check-eco-cec-cases: the spoiled netlist fails: cec: FAIL, ABC found inputs on which the next states differ

Sign-off exits 0 on SIGNOFF OPEN, so `make` did too. OPEN is not a sign-off. Release 1.1 gives a
request to a blocked granule status 6 (granule blocked) where 1.0 gave the ownership fault (2),
and its `ID` reads 0x4F54_4302 (Pastoral-OTC integration notes, Releases). It is an ECO on 1.0's
final database that added 10 cells and rerouted 30 nets (run record: Release 1.1 ECO on the 1.0
layout).

Release 1.2, in progress on main, is a base-layer release. It has no routed layout and no
sign-off yet, so every figure in the table below is 1.0's or 1.1's. What it has so far:

- 1.1's function is in the RTL, model, bench and UPF (`1a772fa`), and `eco/` holds no patch. The
  blocked flag and the verdict key lost the logic that no port can observe (specification, Check
  stage), and `ID` reads 0x4F54_4303 (`47e880d`). The bench, coverage and both mutant draws pass
  (B9: 29 of 30 and 19 of 20 caught); survivors 25 and 99 are each caught by a netlist case (MP1
  to MP4), and `make -f sim.mk x-power-rtl` runs the power sequence on the RTL (XR1 to XR3).
- 970 spare cells stand in 48 clusters, 38 in PD_AON and 10 in PD_CC, placed and held before
  global placement (specification, Floorplan, Spare cells; `d67eae4`). The floorplan check holds
  them to the plan. At global routing they cost 0.40 points of utilization and no overflow (SP1
  against SP0).
- The flow SDC holds `test_mode` at 0 as both functional modes do, so the flow no longer times the
  region clock gate's test enable (-18.8 ps at global routing in F16 and F17).
- The ECO with new cells inside the route stage (`flow/eco.tcl`) is removed, and 1.1's ECO scripts
  are reduced to the project's ECO stage (`flow/eco`: rectification, cone copy, scratch-session
  routing with held nets, keep-outs, fill put back by name), with no patch in `eco/`.
- A third design review of the spare-cell plan and the folded function found eight faults in the
  plan, each fixed in the specification (Pastoral-OTC design review, Third review).
- CI passed in 839 s on a clean clone of `a12a814` (CI24), against 1240 s for CI23, since the
  bench no longer runs a second time on a patched copy.

Open items:

- Release 1.2 is not implemented and signed off yet. Its first full flow, F18 on `d67eae4`, reached
  global routing with +12.0 ps of setup and +10.5 ps of hold in the flow's view, no overflow and
  54.56% utilization (54.16% without spares). Detailed routing ended with no violations after
  seven passes, and the final stage's threshold-voltage ECO left +12.7 ps of setup and +3.2 ps of
  hold in the flow's view with 46 swaps, up to GDS (run record: Release 1.2 first full flow).
  Sign-off, the `--record` run, the netlist simulations and hand-off views of F18, and `make
  signoff` from an empty build are the next steps; no 1.2 figure is signed off.
- The spares' trial in release 1.0's final database (SD1) placed all 970 and routed their 239
  nets through the ECO stage, but was stopped in its fourth routing round (5 markers left) to give
  F18 the memory, so how sign-off's structure, equivalence, RTL, LVS and DRC checks treat spares
  is not known yet, and no sign-off entry for them is written.
- `equiv` on 1.1's ECO leaves 11 registers of the ownership lookup undecided in every try (EQ1 to
  EQ4, SO18, FE4), since the two syntheses grouped the 64-bit parity trees differently. It stays a
  `tool:` row in `signoff/pending` at `243fda0`, where `make check-eco-cec` proves the next states
  of all 94 registers of `u_cc.u_own_resolve` equal by BDD in its place.
- Mutants 25 and 99 survive sign-off's draw on the RTL and are caught only by netlist cases. A
  bench run that plants a bad-parity ownership word before a core reset in test mode could catch
  25 on the RTL, since requests with CC off read the ownership macros; it has not been written.
- SRAM timing rests on the macros' typical-only Liberty with a 10% derate, so every path that
  touches a `fakeram_256x64` is an estimate.

## Targets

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

Runs: 1.0's figures are SO14's (`570d7ee`) and FE1's project checks, and 1.1's are SO18's
(`1dae76a`, layout F17e4 of run E11) and the ECO's project checks in the same `make
signoff-eco`. FE4 (`243fda0`, from an empty `build/`) gave both levels the same recorded
figures and passed every project and hand-off check on both final netlists.

## Rebuilding releases 1.0 and 1.1

Each release is rebuilt from its commit in a checkout of its own with an empty `build/`. FE4 ran
it in a clean clone as a new user (a `git worktree add` of the commit also starts without
`build/`):

    git clone <repository> pastoral_otc_1.1 && cd pastoral_otc_1.1 && git checkout 243fda0
    env -i PATH="$PATH" FLOW_HOME="$FLOW_HOME" PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" \
      make signoff FLOW_VARIANT=rel NUM_CORES=12

At `243fda0` this one command builds release 1.0 from synthesis (layout F17w), signs it off with
the release bars, runs the 1.1 ECO on it and signs off the ECO's level. It took 4 h 02 min in FE4
and 3 h 57 min in FE3 (`d87b75d`). Detailed routing takes about 42 GB (41.8 GB in F17), and the
least free memory was 5 GB of 47. `lock` is not applicable in a checkout without the locked
folder beside it.

The same command at `698f968` builds and signs off release 1.0 alone, but no such run from an
empty `build/` has been made there (FE1 routed it, equal to F17 pass by pass). At that commit the
final stage's threshold-voltage ECO depends on the session and made 81 to 85 swaps on the same
routing (run record: Repeatable threshold-voltage ECO). From `bfa3ee1` it repeats, so `243fda0`
gives F17w with 86 swaps in any checkout.

## Commands

| command | what it does |
| --- | --- |
| `make test` | CI: `signoff run --only lock,design,bench,coverage,mutants` and `make x-power-rtl` beside the flow through placement, the floorplan check (spares included), the layout checks' spoiled cases and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes, where `eco` adds fill and `final` starts with the threshold-voltage ECO (`flow/eco_vt.tcl`, run by `flow/eco_vt_run.tcl`), which swaps cells between RVT, LVT and SLVT for setup, hold, slew and port skew and keeps every wire |
| `make signoff` | the whole flow, sign-off with the project's own checks beside it and the hand-off views after it; `FLOW_VARIANT=name` builds and signs off a variant of its own |
| ECO targets | the ECO stage (`flow/eco`) |
| `make check-floorplan`, `check-floorplan-cases` | the floorplan and scan check on the placed design, and its spoiled cases |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist`, `sim-cases` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off with hit latency and throughput in each phase, BIST on all eight macros, and the spoiled cases of these runs (mutants 25 and 99 among them) |
| `make x-power-rtl` | the power sequence of `x-power` on the RTL as Yosys elaborates it |
| `make handoff`, `check-handoff`, `check-upf` | GDS, netlists with and without physical cells, UPF, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, SDC by mode, drop maps of VDD, VDD_CC and VSS; their check; the UPF read against the final netlist |
| `make report`, `ir`, `image`, `early`, `depths` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture, `signoff run --early` on the placed database, placement at miss-queue depths 12 and 20 |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`, run records to `runs/` and the documents to `doc/`.

## Tools

The project needs the machine's `signoff` command, which is the sign-off. Besides it the flow uses
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), KLayout for the GDS, Verilator and Icarus Verilog, Python 3 with its
standard library (`$PYTHON_EXE`), GNU make and git. `make model` needs Debian's `rumur` and a C
compiler.
