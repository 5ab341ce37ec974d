# Pastoral-OTC

Pastoral-OTC is the confidential-computing translation checker of one GPC of a data-center GPU
MMU. Each translation from the L2 TLB stage is looked up in a four-way page TLB (four
`fakeram_256x64` macros) and a 24-entry large-page TLB. The owner of its 64 KB physical granule
comes from a four-way ownership cache (four more macros), and the check stage compares owner
and requester before the request leaves east with its physical address and encryption key ID,
or with a fault. Misses wait in a 12-entry miss queue served by a page-table walker and an
ownership walker over one 256-bit sector read port. The ownership side runs on the switched
supply VDD_CC in its own fenced region. The block is one flat ASAP7 level at 1.06 GHz (SS).

![Placed layout](runs/placed_d1.png)

The picture is the placed database of run D1 (the two-step legalization of `b24debf` on the RTL
of `c31f025`, depth 12, the outline for 53%). The PD_CC region (cells in cyan) with the four
ownership macros in one row is east of centre, and the four page-TLB macros stand in two facing
columns in the west half.

## Status

The block is **not signed off**. Closed: the trial netlist and its placement (issue 2), with
placed timing at SS within the specification's 5% (D1). Open: the first full pass and sign-off
(issue 3), whose misses are listed below. The RTL is **frozen at `c31f025`**, the RTL of every
run from P7 on: a later RTL change needs a reason from a report, a review or a failing test.
The flow runs from RTL to GDS (`make final`, with an ECO stage after detailed routing), but
detailed routing has not yet converged on the full block in the time of a session. F3D, run
with the default pass limit, left 23,161 violations after its first pass and 3,831 after its
second (111 minutes on eleven threads) and was stopped in its third. The only whole sign-off
run (SO1) was made on a layout whose routing stopped after one pass (F3R), so its DRC and LVS
figures are those of an unfinished routing. Since SO1, the structure and gate-level items pass
on that layout, and the RTL-to-netlist match passes on a fresh synthesis (N1), by runs of
single checks. The flow has since changed (F4, merged as `1f293ac`): scan chains grouped by
clock gate, a smaller hold margin and four pin-dense cells left out, which cut the hold
buffers at global routing from 7,339 to 2,369. Each figure below names its run, and the run
table (Runs, in `runs/`) gives each run's commit. Every check that is not met stands in
`signoff/pending` with its figure or reason.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit throughput, sustained hits | at least 1000 per 1000 cycles | 1000 in both modes | B3 |
| hit latency, west to east | at most 7 cycles | 6 in both modes | B3 |
| bench runs | all pass | 10 of 10 | B3 |
| coverage | 90% of lines and branches | 99.88% of lines, 99.86% of branches | C1 |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 27 of 30, 18 of 20 | B4 |
| protocol models | no error | pipeline model 7,847,018 states (M2), message model as in M1 | M1, M2 |
| cells at synthesis | about 50,000 placed | 58,180 at the first synthesis (depth 16, S1); 51,474 at depth 12 | S1, S4 |
| placed cells | about 50,000 | 51,214 and 8 macros at depth 12 (`make check-size`) | D1 |
| setup WNS at SS, placed, ideal clocks | about -47 ps or better | -19.2 ps, TNS -0.038 ns | D1 |
| stage paths of R11, placed | named | stage 2 into the ownership macros +32.0 ps, stage-4 way compare +177.5 ps, stage-4 results through the clamps +293.8 ps | D1 |
| utilization | 53% | 53.30% (`make check-utilization`) | D1 |
| SLVT share | at most 28% of cells | 7.9%, 4,066 of 51,214 (`make check-slvt`) | D1 |
| setup WNS at SS after the clock tree and its repair | 0 | 0.0 ps | F3 |
| hold WNS at FF after the clock tree and its repair | 0 | -50.2 ps, 6,522 hold buffers | F3 |
| setup WNS at SS / hold WNS at FF after global routing and its repair | 0 | -5.9 ps / +0.7 ps, 7,339 hold buffers in all | F3 |
| the same, with the flow of `1f293ac` | 0 | -21.9 ps (the region gate's test enable) / +5.1 ps, 2,369 hold buffers, 56,756 instances | F4 |
| global routing overflow | none | 0 (M2 44.2%, M3 44.5% of capacity) | F3 |
| detailed routing | no violations | 23,161 router violations after the first pass (49 minutes on 10 threads) | F3R |
| detailed routing, default pass limit | no violations | 23,161 after the first pass, 3,831 after the second (62 minutes on 11 threads); stopped in the third | F3D |
| setup WNS by sign-off, func_cc_on / func_cc_off / scan_shift | 0 | SS: -59.9 / -59.9 / +212.3 ps; FF: +239.7 / +240.4 / +559.1 ps | SO1 |
| hold WNS by sign-off, func_cc_on / func_cc_off / scan_shift | 0 | SS: -2.3 / -1.4 / -2.3 ps; FF: -11.6 ps in each | SO1 |
| static IR drop by sign-off | 2.4% at the workload's power | VDD 1.18%, VDD_CC 0.52%, VSS 2.34% | SO1 |
| equivalence, synthesized to final netlist | equal | passed (with `scan_en` low) | SO1 |
| RTL to final netlist | matched | 541 RTL registers without a partner; 4,131 next states not proved | SO1 |
| RTL to a fresh synthesis with register names | matched | passes: no register without a partner, 42 registers on random runs | N1 |
| DRC | clean | 15 rules broken in the 58 of 288 windows run, from unfinished routing | SO1 |
| LVS | clean | 1,034 shorts, from unfinished routing | SO1 |
| bench on the synthesized and final netlists | all pass | passes, 21 of 21 items, once the bench waits for the first reset to act (the bad output at time 722 in SO1) | G2 |
| unread inputs and constant outputs | each listed with its reason | 82 ignored input bits and `mem_req_id[2]` listed; passes | S5 |
| cells, final | about 50,000 | 61,417 and 8 macros | F3R |
| utilization, final | 53% | 57.18% (`make check-utilization` fails) | F3R |
| SLVT share, final | at most 28% of cells | 7.1% (`make check-slvt`) | F3R |
| netlist simulations on the final netlist | pass | scan flush, four-state reset, VDD_CC off/on/off and BIST pass | F3R |

B3 is the bench of `make test` on a clean clone of `0b927f3`, C1 is `signoff run --only coverage`
at `4a355bf`, B4 is `--only mutants` at `2cc83dc`, and M2 is `make model` at `0b927f3`. S5
(`--only structure`, `b187e63`) and G2 (`--only gatesim`, `eb089ba`) ran on F3R's layout; N1
(`--only rtl`, `053347f`) on a fresh synthesis and its floorplan database. B5 (`--only
bench,coverage,mutants` at `2af00a5`) repeats B3, C1 and B4 after the bench change: 1000 hits
per 1000 cycles, latency 6, 99.88% of lines, 99.86% of branches, 27 of 30 and 18 of 20 mutants.

What is open:

- Detailed routing (issue 3). The router has not finished on the full block in any run. On F3's
  global routing it left 23,161 violations after one pass (49 minutes) and 3,831 after two
  (111 minutes), mostly spacing on M3 and end-of-line rules on M2 (F3D). In the first pass 46%
  of the M3 markers had a supply net on one side, at the power grid's via stacks. The first pass's markers fall most on four multi-input cells (AO221,
  OA33, OA222, AO32), which the flow now leaves out, and on the scan flip-flops. F5R tries one
  site of padding each side of every cell (branch `f5`, not merged).
- Sign-off SO1 on F3R's layout: setup misses by 59.9 ps at SS on 17 endpoints of ingress stage 0,
  hold by up to 11.6 ps at FF on scan-in pins, 59 pins over the slew limit, the clock's port
  skew (68 ps against 47) and clock slew at TT (80.7 ps against 60), DRC and LVS from the
  unfinished routing, the match of the RTL to F3R's netlist, and utilization at 57.18%. Every
  item stands in `signoff/pending`. The ECO stage (`make eco`) was tried on F3R's extracted database with its
  routing step skipped: its repair ended at +3.5 ps of hold by its own estimate, and the
  re-extraction read setup at +2.4 ps and hold at -7.7 ps with the 70 changed nets unrouted.
  It has not yet run with routing on a finished layout.
- Clock tree. The registers behind each of the 170 clock gates are scattered over the core, so
  gated leaf nets reach up to 107 um from their buffer (the clock slew miss) and the groups'
  arrivals spread over about 60 ps at FF, which drives the port skew miss and, with chains in
  location order, most hold buffers. The clock-gate balance (`flow/clock_balance.tcl`, F3)
  moves each group's mean to the ungated median, and grouped chains (F4) avoid most
  crossings between groups; the spread inside the tree is still open.
- Utilization after routing, 57.18% on F3R against 53 +- 2%. F4's flow has 4,656 fewer
  instances at global routing, mostly hold buffers, but no F4 layout has been finished.
- Placed timing (issue 2) is met within the specification's 5%: P7 lost 213 ps in the stock
  legalizer, which packs a fence's cells from its corners as soon as one of them finds no
  site in its window. The two-step legalization (`flow/cc_legalize.tcl`, run D1) keeps every
  cell near its global placement, and the same RTL places at -19.2 ps. The two worst paths
  are the read of the 256-set replacement state in the ownership cache.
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes; `eco` repairs slew, setup and hold on the extracted routed database and routes the changed nets again (`flow/eco.tcl`) |
| `make signoff` | the whole flow, the sign-off, and the project's own checks and hand-off views |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off, BIST on all eight macros |
| `make handoff` | GDS, netlists, UPF, LEF, SPEF, Liberty at SS and FF, SDC by mode, drop maps of VDD and VDD_CC |
| `make report`, `make ir`, `make image` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`. On a clean clone of `b239e2c`, `make test` (as CI runs it) passed in 26 minutes.
