Bench, coverage, mutant and model runs
======================================

These runs judge the RTL alone: the top-level bench, line and branch coverage, sign-off's mutant
draws and the two Murphi models of ``make model``. The bench's figures (hits per 1000 cycles and hit
latency) are those of its sustained-hit runs. Later sign-off runs repeat the bench, coverage and
mutants on every layout (SO1 onwards), and their figures stand in the records of those runs.

===  ===========  =======================================  =========================================
run  commit       command                                  result
===  ===========  =======================================  =========================================
B1   ``5fbc65e``  ``signoff run --only                     10 of 10 runs pass, 1000 hits per 1000
                  lock,design,bench``                      cycles, hit latency 6 cycles
M1   ``a932b43``  ``make model``                           both models end without error
B2   ``48324b4``  ``signoff run --only mutants``, 623 s    25 of 30 caught in the all-modules draw
                  on six cores                             (26 needed), 16 of 20 in control logic
B3   ``0b927f3``  bench of ``make test`` on a clean clone  10 of 10 runs pass, 1000 hits per 1000
                                                           cycles, hit latency 6 cycles
C1   ``4a355bf``  ``signoff run --only coverage``          99.88% of lines, 99.86% of branches
B4   ``2cc83dc``  ``signoff run --only mutants``           27 of 30 and 18 of 20 caught
M2   ``0b927f3``  ``make model``, then ``make -C           pipeline model 7,847,018 states in 126 s,
                  model/murphi bad``                       no error, all six broken rules fail
B5   ``2af00a5``  ``signoff run --only                     bench 14 of 14 items, coverage 10 of 10,
                  bench,coverage,mutants``                 mutants as in B4
B6   ``a86338a``  ``signoff run --only                     27 of 30 and 19 of 20 caught
                  lock,design,bench,coverage,mutants``
B7   ``1a772fa``  the same, on 1.1's function in the RTL   16 of 16 items, 28 of 30 and 19 of 20
                                                           caught, survivors 16, 25 and 99
B8   ``47e880d``  the same, with the blocked flag's four   29 of 30 and 19 of 20 caught (one more
     sources      points and the key's reset removed       proved equivalent), survivors 25 and 99
B9   ``47e880d``  the same, on the final sources           as B8; 1000 hits per 1000 cycles, hit
                                                           latency 6, 1621 of 1623 lines, 720 of 721
                                                           branches, 1.3 s of simulation
U1   ``47e880d``  unit benches under Verilator (control,   every bench passes
                  pipe, miss at depths 16, 12 and 20)
===  ===========  =======================================  =========================================

C1 here is the coverage run, and the clock-tree run of the same name is in First clock trees.
Coverage counts with the exclusions of ``signoff/coverage.toml``.

B2 missed the all-modules bar by one mutant. The tests added after it took the count to 27 of 30
(B4, B6), and SO5 (``ad57de7``, with the ``parity`` run) to 28 of 30 and 19 of 20, the figure that
every later sign-off repeats. The survivors and the argument for each are in the specification's
Verification section (Mutants). M2 ran after the pipeline model took the new served rule, and each
of the six broken rules of ``make -C model/murphi bad`` still ends in an error, so the model can
fail. The state counts and the error of each broken rule are in Protocol models (Results). B5 ran
after the bench's egress monitor learned to wait for the first reset to act (G2, in Sign-off of the
first layouts).

MP1 and MP2, mutant 25 on the netlists
--------------------------------------

Mutant 25 inverts ``test_mode`` at the test enable of the region clock gate, and only the netlist's
scan shift can show it (specification, Verification, Mutants).
``tests/cases/sim_region_gate_test_enable.py`` makes the same change in a copy of the final netlist
(an inverter in front of the ``SE`` pin of ``u_cc_clock_gate.u_icg``). MP1 ran ``make scan-flush``
on that copy of release 1.1's netlist (F17e4) with the ECO's bench and design::

  ERROR at 2944.0 ns, cycle 3122: chain 5: pattern seen after -1 edges, expected after 629 (the chain's length)
  ERROR at 2945.0 ns, cycle 3124: chain 6: pattern seen after -1 edges, expected after 631 (the chain's length)
  scan: chain 7 shifted the pattern through 89 registers
  SIM FAIL: 2 errors

MP2 ran the same on release 1.0's netlist (F17w) with 1.0's bench and failed the same way (chain 6
expected after 630 registers there). From ``5f0d738`` the case is one of the netlist cases of ``make
sim-cases`` on both levels, which expect ``chain 5: pattern seen after -1 edges`` from
``scan-flush``.

Release 1.2's function, B7 to B9
--------------------------------

B7 ran on 1.1's patches applied to the sources. B8 removed the blocked flag's gating by slot kind,
by the lookup hit and by the ownership bus error and its reset, and the verdict key's reset, for
the reasons in the specification (Check stage). Mutant 16, which changed the key's reset, has no
target left, and the flag's compare is caught as mutant 7 of the new draw. The survivors 25 and 99
are caught by the netlist cases below. The unit bench of the control path expected 1.0's ``ID``
and now expects 0x4F54_4303.

XR1 to XR3, the power sequence on the RTL
-----------------------------------------

``make -f sim.mk x-power-rtl`` runs the netlist bench's power run on the RTL as Yosys elaborates
it, with every region register held unknown while VDD_CC is off (about 30 s). XR1 passed on
``47e880d``'s RTL with no unknown from the region, as did the RTL reset run. Two scratch copies of
the RTL, not committed, were seen failing: the region reset cut (XR2, unknowns as the clamps
open) and the blocked flag loading only on release slots (XR3, ``u_egress.fault_status_q``
unknown).

MP3 and MP4, mutant 99 on the netlists
--------------------------------------

Mutant 99 drops the region reset at power-up. Synthesis merges its decode into other logic, so
``tests/cases/sim_region_reset_power_up.py`` cuts the region-reset register out of the NAND that
joins it to the core reset, which also drops the reset at power-down that the power run cannot
see. Its target is ``make x-power``. On release 1.0's netlist (MP3, F17w) the unspoiled power run
passed in 153 s with 1000 hits per 1000 cycles and a hit latency of 6 in each phase, and the case
failed at cycle 2381 as the clamps opened, with 44 always-on registers and ``mem_req_valid``
unknown. On release 1.1's netlist (MP4, F17e4) the unspoiled run passed in 146 s, and this case
and the other seven netlist cases failed as they must. The netlist bench now stops at 1000
errors, so a spoiled run ends in 105 to 150 s instead of at the watchdog (1031 s). The reset run,
which reads the ``ID``, was not run on the old netlists with 1.2's bench.
