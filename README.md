# Pastoral-OTC

Pastoral-OTC is the confidential-computing translation checker of one GPC of a data-center GPU
MMU. Each translation from the L2 TLB stage is looked up in a four-way page TLB (four
`fakeram_256x64` macros) and a 24-entry large-page TLB. The owner of its 64 KB physical granule
comes from a four-way ownership cache (four more macros), and the check stage compares owner
and requester before the request leaves east with its physical address and encryption key ID,
or with a fault. Misses wait in a 12-entry miss queue served by a page-table walker and an
ownership walker over one 256-bit sector read port. The ownership side runs on the switched
supply VDD_CC in its own fenced region. The block is one flat ASAP7 level at 1.06 GHz (SS).

![Routed layout](runs/routed_f8.png)

The picture is the routing view of run F8's final report (`9bb95cc`, RTL of `c31f025`). The
four ownership macros stand in one row inside PD_CC, east of centre, and the four page-TLB
macros in two facing columns in the west half.

## Status

The block is **not signed off**. Closed: the trial netlist and its placement (issue 2), with
placed timing at SS within the specification's 5% (D1), and the first full pass to GDS with a
whole sign-off run in every mode (issue 3). Open: the sign-off misses listed below. The RTL is **frozen at `c31f025`**, the RTL of every
run from P7 on: a later RTL change needs a reason from a report, a review or a failing test.

The flow runs from RTL to GDS (`make final`), and detailed routing now finishes on the full
block: no violations after seven passes, in 71 minutes on fourteen threads with the flow of
`9bb95cc` (F8) and in 82 minutes with the repair margins of `4f0aca5` (F12). The latest whole
sign-off run, SO4 on F12's layout, ends in SIGNOFF OPEN with 25 checks passed, among them
routing, DRC, LVS, IR, the RTL-to-netlist match, equivalence, crossings and the gate-level
bench. Open: setup misses by 19.6 ps at SS on 16 endpoints, hold by up to 5.1 ps (at TT) on
the `in_tag` inputs, 40 pins are over the slew limit at SS, and the clock's port skew and slew
at TT stay over their limits. The ECO stage that would repair setup, hold and slew stops with
a runaway router (E1) and is off by default. Utilization is 55.97% against 53 +- 2%. Each
figure below names its run, and the run table (Runs, in `runs/`) gives each run's commit.
Every check that is not met stands in `signoff/pending` with its figure.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit throughput, sustained hits | at least 1000 per 1000 cycles | 1000 in both modes | B3, SO3 |
| hit latency, west to east | at most 7 cycles | 6 in both modes | B3, SO3 |
| bench runs | all pass | 10 of 10 | B3, SO3 |
| coverage | 90% of lines and branches | 99.88% of lines, 99.86% of branches | C1, SO3 |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 27 of 30, 18 of 20 | B4, SO3 |
| protocol models | no error | pipeline model 7,847,018 states (M2), message model as in M1 | M1, M2 |
| cells at synthesis | about 50,000 placed | 58,180 at the first synthesis (depth 16, S1); 51,474 at depth 12 | S1, S4 |
| placed cells | about 50,000 | 51,214 and 8 macros at depth 12 (`make check-size`) | D1 |
| setup WNS at SS, placed, ideal clocks | about -47 ps or better | -19.2 ps, TNS -0.038 ns | D1 |
| stage paths of R11, placed | named | stage 2 into the ownership macros +32.0 ps, stage-4 way compare +177.5 ps, stage-4 results through the clamps +293.8 ps | D1 |
| setup at SS / hold at FF after global routing and its repair | 0 (12 ps margin in F12) | F8: +0.1 ps / +5.0 ps, 754 hold buffers; F12: +5.9 ps / +12.0 ps, 964 hold buffers | F8, F12 |
| global routing overflow | none | 0 (M2 50.2%, M3 49.8% of capacity) | F8 |
| detailed routing | no violations | 0 after seven passes (17,640 after the first, 1,875 after the second); 0 after seven in F12 | F8, F12 |
| setup WNS by sign-off, func_cc_on / func_cc_off / scan_shift | 0 | SS: -19.6 / -19.6 / +229.7 ps; FF: +247.7 / +247.7 / +569.4 ps (SO3 on F8: -10.3 ps at SS) | SO4 |
| hold WNS by sign-off, func_cc_on / func_cc_off / scan_shift | 0 | SS: -3.4 / -2.8 / -3.4 ps; TT: -4.2 / -5.1 / -4.2 ps; FF: -3.5 / -3.5 / -3.5 ps, no ECO (SO3 on F8: -8.9 ps at FF) | SO4 |
| slew at SS | 0.32 ns | 40 pins over, worst 0.390 ns (no ECO) | SO4 |
| static IR drop by sign-off | 2.4% at the workload's power | VDD 1.13%, VDD_CC 0.50%, VSS 2.33% (68.0 mW) | SO4 |
| clock port skew at SS / clock slew at TT | 47 ps / 60 ps | 63.9 ps / 68.9 ps | SO4 |
| equivalence, synthesized to final netlist | equal | passes (with `scan_en` low) | SO4 |
| RTL to final netlist | matched | passes; 47 of 34,038 points rest on random cycles | SO3, SO4 |
| DRC | clean | no violation in the deck's 58 windows beyond the rules that stock blocks break | SO3, SO4 |
| LVS | clean | passes (SO3: no short, none of 56,416 nets open) | SO3, SO4 |
| bench on the synthesized and final netlists | all pass | passes | SO3, SO4 |
| unread inputs and constant outputs | each listed with its reason | 82 ignored input bits and `mem_req_id[2]` listed; passes | SO4 |
| cells, final | about 50,000 | 56,800 and 8 macros (56,472 in F8) | F12 |
| utilization, final | 53% | 55.97% (`make check-utilization` fails; 55.88% in F8) | F12 |
| SLVT share, final | at most 28% of cells | 8.9%, 5,059 of 56,800 (`make check-slvt`) | F12 |
| netlist simulations on the final netlist | pass | scan flush through all eight chains, four-state reset, VDD_CC off/on/off and BIST pass | F8, F12 |
| hand-off views | complete | 13 views, `make check-handoff` passes | F8, F12 |

B3 is the bench of `make test` on a clean clone of `0b927f3`, C1 is `signoff run --only coverage`
at `4a355bf`, B4 is `--only mutants` at `2cc83dc`, and M2 is `make model` at `0b927f3`. SO3
(`9bb95cc`) and SO4 (`4f0aca5`) repeat the bench, coverage and mutant figures. F8 is `make
final` at `9bb95cc`, F12 the same from global routing on at `4f0aca5`, and their netlist
simulations and layout checks ran on their final databases.

What is open:

- Setup, hold and slew after routing (SO4). Global routing's repair keeps 12 ps of setup and
  hold margin since F12, which took the worst hold miss from 8.9 to 5.1 ps but left setup at
  -19.6 ps against F8's -10.3 ps. The ECO stage (`make eco ECO=1`) repairs them on the
  extracted routed database: on F8 its repair added 54 buffers and resized 9 cells, but the
  router then counted 827,942 violations a third into its first pass on a layout that the
  route stage had left clean, and the run was stopped. With the supplies of the new cells
  joined (E1) the pass ended at 2,086,268 and the router stopped on a broken net. The cause is
  not yet known.
- Clock tree (SO4). The registers behind each of the 170 clock gates are scattered over the
  core, and leaf nets reach up to 109 um from their buffer, which gives the clock slew at TT
  (68.9 ps against 60) and most of the port skew (63.9 ps against 47). C1 (branch `clk`) splits
  long leaf nets and trims the port registers' arrivals, and cleared both in the tree stage's
  estimate, with more slew one level up. It has not been routed.
- Utilization after routing, 55.97% on F12 (55.88% on F8) against 53 +- 2%. The outline was
  sized from the scan netlist, and the flow then adds about 600 um2 of hold, port and tree
  buffers. F7 tried the outline sized from the routed area (53.68% at global routing) but took
  11% more wire and -64.2 ps of setup at global routing, for a cause not yet found, so F8 and
  F12 kept the smaller one. A core of 232.2 x 116.1 um would give 53.1% of F8's area.
- Three mutants survive that no test of the ports can reach (the parity counter's high bits,
  the verdict key's reset value and the region clock gate's test enable), and the control draw
  leaves the power sequencer's UP_RESET decode and the replacement touch.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes; `eco` copies the routed database on, or with `ECO=1` repairs slew, setup and hold on the extracted routed database and routes the changed nets again (`flow/eco.tcl`) |
| `make signoff` | the whole flow, the sign-off, and the project's own checks and hand-off views |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off, BIST on all eight macros |
| `make handoff` | GDS, netlists, UPF, LEF, SPEF, Liberty at SS and FF, SDC by mode, drop maps of VDD and VDD_CC |
| `make report`, `make ir`, `make image` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`. On a clean clone of `95fa854`, `make test` (as CI runs it) passed in 13 minutes.
