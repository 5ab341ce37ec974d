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
``scan-flush``. Mutant 99 has no netlist case and was not run on a netlist.
