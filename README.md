# Pastoral-OTC

Pastoral-OTC is the confidential-computing translation checker of one GPC of a data-center GPU
MMU. Each translation from the L2 TLB stage is looked up in a four-way page TLB (four
`fakeram_256x64` macros) and a 24-entry large-page TLB. The owner of its 64 KB physical granule
comes from a four-way ownership cache (four more macros), and the check stage compares owner
and requester before the request leaves east with its physical address and encryption key ID,
or with a fault. Misses wait in a 12-entry miss queue served by a page-table walker and an
ownership walker over one 256-bit sector read port. The ownership side runs on the switched
supply VDD_CC in its own fenced region. The block is one flat ASAP7 level at 1.06 GHz (SS).

![Routed layout](runs/routed_f13.png)

The picture is the routing view of run F13's final report (`88bf96d`, RTL of `c31f025`), the
first layout at the fixed outline (die 236.52 x 120.42 um). The four ownership macros stand in one
row inside PD_CC, east of centre, and the four page-TLB macros in two facing columns in the west
half.

## Status

The block is **not signed off**, and release 1.0 is not made. Closed earlier: the trial netlist
and its placement, and the first full pass to GDS with a whole sign-off run in every mode. The
RTL is **frozen at `c31f025`**, the RTL of every run from P7 on.

Figures below come from commit `88bf96d` (run F13, the layout) with the sign-off configuration,
checks and bench of `ad57de7` (run SO5), unless the row names another run. F13 is the best routed
database: it is at the fixed outline and routed clean, but it went to GDS without its ECO, whose
router was stopped to free memory for F14. F14 (`7f22135`) carries the clock-tree and scan-order
fixes below and was meant as the release layout, but its router was killed for memory in its
second pass, so no `make signoff` run has ended on it. Each figure names its run, the run table
(Runs, in `runs/`) gives each run's commit, and every check that is not met stands in
`signoff/pending` with its figure.

Closed since that first pass:

- The outline of the limits (core 232.20 x 116.10 um): F13's routed database fills 53.20% of the
  core, and the placement query against F12 showed that the outline did not cause F7's loss.
- The ECO's runaway router: a new OpenROAD session's router takes every net again even on an
  unchanged clean layout (E2), so the ECO now runs at the end of the route stage, in the router's
  own session. On F13 that router kept the existing wires, with no violation after 10% of its pass,
  but it needs a full pass's time and memory.
- Hold is repaired at SS, TT and FF; clock gates move to their registers and scattered gates are
  copied (C3: no register clock pin over 60 ps at any corner in the tree stage); scan chains are
  ordered by placement (SC1: 29.8 mm of scan wire against 43.9 mm, no hop over 100 um); and each
  region chain's `scan_out` is gated by `test_mode`, with which the four-state power run on SC1's
  placed netlist shows no unknown at any port. None of these is in a routed layout yet.
- Tests: the parity run catches mutant 0 and the replacement test mutant 106 (28 of 30 and 19 of
  20 caught); the other survivors are argued in the specification's Verification section.
- Hand-off: 17 views with their check, a UPF check against the final netlist, and the
  integration notes.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit throughput, sustained hits | at least 1000 per 1000 cycles | 1000 in both modes | SO5 |
| hit latency, west to east | at most 7 cycles | 6 in both modes | SO5 |
| bench runs | all pass | 15 of 15 items | SO5 |
| coverage | 90% of lines and branches | 99.88% of lines, 99.86% of branches | SO5 |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 28 of 30, 19 of 20 | SO5 |
| protocol models | no error | pipeline model 7,847,018 states (M2), message model as in M1 | M1, M2 |
| cells, final | about 50,000 | 57,117 and 8 macros (`make check-size`) | F13 |
| utilization, final | 53 +- 2% | 53.20% (14,342.0 um2 of cells and macros) | F13 |
| die area | 28,300 to 28,700 um2 | 28,481.7 um2 (236.52 x 120.42 um) | F13 |
| global routing overflow | none | 0 (M2 45.9%, M3 46.2%) | F13 |
| detailed routing | no violations | 0 after eight passes (17,822 after the first) | F13, SO5 |
| setup WNS by sign-off, func_cc_on / func_cc_off / scan_shift | 0 | SS: -47.1 / -43.4 ps / met, 4 endpoints (`mem_rsp_id` into `u_sector_port`), no ECO | SO5 |
| hold WNS by sign-off, every mode | 0 | SS -10.2 ps, TT -20.6 ps, FF -36.1 ps (212 endpoints), no ECO | SO5 |
| slew at SS | 0.32 ns | 28 pins over, worst 0.367 ns at a repair clone's enable (no ECO) | SO5 |
| clock port skew at SS / clock slew at TT | 47 ps / 60 ps | 107.8 ps (86 of 488 port registers over) / 173.9 ps (4 pins behind one gate) | SO5 |
| static IR drop by sign-off | 2.4% at the workload's power | VSS 2.22%, VDD 1.12%, VDD_CC 0.50% (68.0 mW) | SO5 |
| routing, DRC, LVS, equivalence, RTL to final netlist, crossings, gate-level bench | pass | all pass; DRC finds nothing beyond the rules that stock blocks break, in 63 of 312 windows | SO5 |
| SLVT share, final | at most 28% of cells | 9.6%, 5,480 of 57,117 (`make check-slvt`) | F13 |
| netlist simulations on the final netlist | pass | scan flush, four-state reset and BIST on all eight macros pass; the power run fails on `scan_out[6]` only, unknown for 130 cycles after the clamps open (fixed in the stitch of `7f22135`, not in F13) | NS2 |
| hand-off views and UPF | complete | 17 views, `make check-handoff` and `make check-upf` pass with their spoiled cases; drop maps from SO5's IR results | F13, SO5 |

What is open:

- Slack, slew and clocks on F13 (SO5), which went to GDS without its ECO. Its own extraction read
  setup -51.3 ps and hold -36.9 ps; the hold misses are clock skew, where a register on a branch
  from the fence's east edge is clocked up to 207 ps after the group that launches into it
  (F14's global routing), and too little setup slack is left to delay the data at all three
  corners.
- F14, the layout with the tree and scan fixes, needs its detailed routing and ECO again:
  `make signoff FLOW_VARIANT=rel NUM_CORES=14` starts from its finished global routing (about
  130 minutes to the routed database, then about 35 for GDS and the checks), and the router needs
  the machine's memory to itself. Its tree meets the clock bars in the tree stage's estimate
  (port registers within 46.5 ps, no clock pin over 60 ps), but its global routing left setup at
  -104.7 ps on an ownership macro's chip enable and hold at -61.9 ps, so it may not sign off
  without more work on the tree and the ECO.
- Mutants 16, 25 and 99 survive, with the argument for each in the specification's Verification
  section; the verdict key's reset (16) serves nothing and goes with the next change of the check
  stage.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, top `pastoral_otc` |
| `tb/` | the self-checking top-level testbench and the project's macro model |
| `model/` | the reference model used by the bench, and the Murphi protocol models |
| `constraints/` | SDC for `func_cc_on`, `func_cc_off` and `scan_shift`, the flow SDC, and the UPF |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree and routing scripts over ORFS |
| `scripts/` | floorplan and scan check, layout checks, netlist simulations, hand-off views, IR estimate, reports |
| `signoff/` | sign-off configuration, coverage exclusions and the specification's locked limits |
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
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, the floorplan check, the layout checks and their spoiled cases, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes; `route` ends with the ECO (`flow/eco.tcl`), which repairs slew, setup and hold on the extracted layout in the router's own session and routes the changed nets again (`ECO=0` leaves it out); `eco` adds fill |
| `make signoff` | the whole flow, the sign-off with `--record`, and the project's own checks and hand-off views; `FLOW_VARIANT=name` builds and signs off a variant of its own |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist`, `sim-cases` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off with hit latency and throughput in each phase, BIST on all eight macros, and the spoiled cases of these runs |
| `make handoff`, `check-handoff`, `check-upf` | GDS, netlists with and without physical cells, UPF, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, SDC by mode, drop maps of VDD, VDD_CC and VSS; their check; the UPF read against the final netlist |
| `make report`, `make ir`, `make image` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`. On a clean clone of `75af7ec`, `make test` (as CI runs it) passed in
14 minutes, beside other runs.
