Release 1.1 ECO on the 1.0 layout
=================================

Release 1.1 gives a request to a blocked granule its own status (6, granule blocked) in place of the
ownership fault (2). The change reached the layout as an ECO on 1.0's final database of variant
``rel``. The RTL and test changes were patches in ``eco/`` that ``make eco-source`` applied to a
copy in ``build/eco1/src``, the copy was synthesized with 1.0's settings (variant ``rel_eco1``, ES1:
52,388 cells, 12,776.8 um2), and ``flow/eco1/stage.tcl`` put the difference into 1.0's final
database, placed and routed only what changed, and wrote ``5_route.odb`` of ``rel_eco1``. The stock
final report and GDS then ran on it. The start is F17w, 1.0's routing F17 with the repeatable
threshold-voltage ECO of ``bfa3ee1`` (86 swaps, Repeatable threshold-voltage ECO).

The ECO's sign-offs, before and after each fix:

====================================  =============  ==============  =============  ================
figure                                SO15 (F17e)    SO16 (F17e2)    SO17 (F17e3)   SO18 (F17e4)
====================================  =============  ==============  =============  ================
patch                                 cone copy      cone copy,      cone copy      rectification
                                                     nets that lost
                                                     loads kept
cells added, removed, resized, moved  62, 33, 52, 0  62, 33, 58, 0   62, 33, 52, 0  10, 0, 4, 0
nets rerouted (at most 200)           221            197             236            30
routing rounds, keep-outs             2, none        6, 46           7, 58          3, 2
router markers                        67 (corner     60 (M1, at      0              0
                                      spacing,       dangling
                                      end-of-line)   branches)
deck markers                          19 (M2.S.6,    3 (M1.A.1)      0              0
                                      M3.S.6)
LVS                                   pass           8 shorts        pass           pass
equiv                                 249 differ     11 undecided    11 undecided   the same 11
                                                                                    undecided
setup at SS, hold at FF               +11.8 ps,      +11.8 ps, +5.2  +11.8 ps,      +11.8 ps, +4.7
                                      +5.2 ps        ps              +5.2 ps        ps
power, worst IR drop                  67.43 mW, not  not recorded    67.43 mW,      67.42 mW, 2.18%
                                      recorded                       2.18%
wire                                  not recorded   not recorded    463,427 um     462,428 um (1.0:
                                                                                    462,096 um)
====================================  =============  ==============  =============  ================

SO17 read setup +172.5 ps at TT and +241.4 ps at FF, and hold +19.3 ps at SS and +12.1 ps at TT.

Cone copy (EC1)
---------------

``flow/eco1/cones.py`` simulates the ECO's netlist and 1.0's final netlist on 4,096 random values of
every register, port and macro output (``scan_en`` and ``test_mode`` at 0). A register whose next
state differs is a changed endpoint, and its cone is copied from the ECO's netlist back to the first
nets whose values the layout also has. The dry run EC1 on F17v at ``28aa062``::

  changed endpoints: 12 (new registers: 1)
  new cells: 61 (5 in PD_CC), new registers: 1, new nets: 62, layout nets read: 113

Only bit 2 of the status changes (2 is 010, 6 is 110), and bits 1:0 of the read data carry the new
``ID``. The new register ``verdict_blocked`` takes the scan flop and clock of ``verdict_pass`` and
joins the region's chain just ahead of it. The stage swept 33 gates that nothing read any more and
legalized the 62 new cells with the 57,741 start cells locked. 184 nets changed their pins.

Routing of the changed nets (ER0, ER1, E3, E4)
----------------------------------------------

A new session's router takes up every net of the die (E2, in ECO stage after detailed routing), and
clearing the unchanged nets' guides did not help (ER0 had 20 GB in use a tenth into its first pass).
So the changed nets are routed in a scratch session (``flow/eco1/route.tcl``) in which every other
net near them is special wiring, and cells more than 10 um from them are left out. The new wires are
copied back, and every untouched net's DEF entry is compared with 1.0's. A held net in a violation
that the router leaves is routed with the changed nets in the next round. A synthetic ECO of 34
cells (ER1) routed clean in two rounds with 58,133 nets unchanged.

E3 (``b34f6c7``) ran the router to its default 64 passes and held 12 violations from the tenth pass
to the fiftieth, where we stopped it. E4, with ten passes a round (``570d7ee``), closed in two
rounds, the first of 184 nets (6 min 40 s, 16.5 GB) and the second of 188 (4 min 22 s)::

  [INFO FLW-0991] ECO routing: 58018 untouched nets kept their wiring exactly, 0 changed it. 126 existing and 62 new nets were routed, 33 nets were removed.

E4 took all fill out and refilled every gap, so 332 fill cells were gone and 362 new, more than the
goals allow. From ``570d7ee`` each old fill cell that no new cell covers comes back under its name
and place.

SO15, the first sign-off
------------------------

FE1 ran the ECO at ``4e0d2da`` with E4's cells and rounds (68 fill cells gone, 204 new, 54
threshold-voltage swaps). SO15 on the result, layout F17e::

  FAIL  routing      5 of 10 items passed
  FAIL  drc          3 of 5 items passed
  FAIL  equiv        4 of 6 items passed
        fail registers: 249 of 10992 registers' next states differ from the synthesised netlist: clknet_0__41120_, clknet_0__41121_, u_page_walker.page_done[0]_reg ...
  FAIL  goals        7 of 8 items passed
        fail nets_rerouted: 221 (at most 200)
  SIGNOFF FAIL pastoral_otc-eco1 (not signed off): 24 passed; failed: equiv, routing, drc, goals

Against SO14 on F17w it read setup +11.81 ps (1.0: +11.83 ps), hold +5.20 ps (+4.74 ps), 67.43 mW
(67.42 mW) and 57,803 cells (57,774). The ECO's 17 hand-off views, their check and the UPF check
passed. The causes and their fixes follow.

Routing markers (E6 to E10, SO16, SO17)
---------------------------------------

The router neither avoids nor reports corner spacing and end-of-line rules against special wiring,
so its scratch session reported 0 while the spliced layout had the markers. From ``148bfd6`` each
round is checked in a session of its own with every net regular. A marker between a routed and a
held net becomes a keep-out for the next round, grown by the layer's corner spacing less its minimum
spacing. A held net that meets a marker again is routed with the changed nets in the next round. A
marker between held nets alone is not the ECO's (1.0's layout has them too). E6 checked once and
found 33 markers on routed nets after its third round, and E7 (stopped after round 4) went from 47
markers after round 3 to 9 after round 4. E8's check over the whole area was killed for memory at 44
GB, so from ``8d8022d`` it runs in tiles of 30 um (15.4 GB, the same 334 markers).

From ``148bfd6`` a net that only lost loads to the sweep kept its wiring. SO16 on E9's layout showed
that this does not hold. Each dangling branch ends in a V1 whose M1 landing is below the minimum
area once the swept pin is gone, and new decaps stood over such landings::

  FAIL  routing      5 of 8 items passed
        fail rules/Metal_Spacing/M1: 7 ... rules/Min_Area/M1: 43 ... rules/Short/M1: 10 ...
  FAIL  lvs          6 of 7 items passed
        fail shorts: 8 shorts: _30371_ to the inside of ECO1_FILLER_0, ...
  SIGNOFF FAIL pastoral_otc-eco1 (not signed off): 25 passed; failed: routing, drc, lvs; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

From ``309db9f`` these nets are routed again like every net whose pins changed, and no new decap
goes over a via landing. E10 then routed 204 nets in seven rounds::

  [INFO FLW-0995] ECO routing round 7: 0 markers on routed nets with every net regular (263 near them in all), 0 new keep-outs, 0 held nets to route, 0 markers between routed nets only.
  [INFO FLW-0991] ECO routing: 58002 untouched nets kept their wiring exactly, 0 changed it. 141 existing and 62 new nets were routed, 33 nets were removed.

SO17 (``make signoff-eco FLOW_VARIANT=rel NUM_CORES=12`` at ``309db9f``, 12:44 to 13:28 UTC) passed
routing, DRC and LVS, and its project checks and ``check-eco-cec`` passed::

  FAIL  goals        7 of 8 items passed
        fail nets_rerouted: 236 (at most 200)
  SIGNOFF FAIL pastoral_otc-eco1 (not signed off): 27 passed; failed: goals; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The 15 held nets routed from round 5 on had each met a marker again after a keep-out of their own.

Equivalence (EQ1 to EQ4)
------------------------

The ECO's synthesis numbers the names it makes afresh, so ``_41120_`` names a clock gate's output in
the layout and a register's input in the ECO's netlist, and ``equiv`` pairs clock gates by such
names. Each try was ``signoff run --only equiv``:

====  ==============================================  ======================================
try   netlist given as ``files.synth``                result
====  ==============================================  ======================================
SO15  the ECO's synthesis as written                  249 registers differ, 12 registers and
                                                      4 macro inputs undecided
EQ1   numbered names prefixed with ``eco``            0 differ, 11 undecided, 96 s
      (``flow/eco1/rename.py``)
EQ2   nets named after the layout's by random         0 differ, the same 11 undecided
      simulation (a probe, not kept)
EQ3   EQ2 with ``patience = 12``                      the same 11, since the conflict limit
                                                      (``&fraig -x -C 50000; &sat -a -z -C
                                                      50000``) does not follow patience
EQ4   EQ1's netlist on F17e3 with signoff 1.6d        the same 11 undecided, 140 s
====  ==============================================  ======================================

The 11 registers are all in the ownership lookup (``own_hit_q``, ``own_q``, ``parity_errors_q``,
``scan_ways_q[3]``, ``touch_valid_q``, ``touch_way_q``) and read the four 64-bit parity trees, which
the two syntheses grouped differently (105 of 256 XOR gates in one cone have no partner). ``rtl``
passes. The item is a ``tool:`` row in ``signoff/pending``, and ``make check-eco-cec``
(``flow/eco1/cec.py``) stands in. It proves the next states of the 94 registers of
``u_cc.u_own_resolve`` in both netlists equal by BDD in ABC::

  cec: 94 registers (u_cc.u_own_resolve.looked_up_q_reg, u_cc.u_own_resolve.own_hit_q_reg, u_cc.u_own_resolve.own_q[0]_reg ...), 471 inputs
  cec: PASS, 94 next states proved equal by BDD

``make check-eco-cec-cases`` gives ``parity_errors_q[0]`` the data input of ``parity_errors_q[1]``,
and the check fails with ``cec: FAIL, ABC found inputs on which the next states differ``.

Rectification nets (EC2, E11, SO18)
-----------------------------------

The cone copy could not come under 200 nets. The ECO's synthesis restructured the egress status
multiplexer and the register bank's read multiplexer, so the copy reached far back (61 gates, 33
swept) and changed the pins of 184 nets. From ``1dae76a``, ``cones.py --rectify``
(``flow/eco1/rectify.py``) first looks for a rectification net, a layout net N in front of changed
registers where one new gate between N's driver and N's loads gives every register, macro input and
output behind N the ECO netlist's next state on the random values. A change that random values
seldom show (a read of one address) is searched on values biased to a set in which it shows. A fix
stays only if every next state, output and macro input of the rectified layout equals the ECO
netlist's on a second, independent set of 4,096 values. This check was seen to fail on an overfitted
fix in the first dry run::

  ECO: the rectified layout's register u_regbank.read_data_q[0]_reg differs on the second values

EC2, the dry run of ``1dae76a`` on F17w (54 s), found one AO31 at ``net7763`` (bit 2 of the egress
result) for the nine status registers and an AND2 and an OR2 in the read multiplexer::

  rectify: 3 rectifications, 0 changed registers left to the cone copy
  new cells: 9 (5 in PD_CC), new registers: 1, new nets: 10, layout nets read: 13

E11, the stage in ``make signoff-eco FLOW_VARIANT=rel NUM_CORES=12`` (18:42 to 18:56 UTC)::

  [INFO FLW-1111] ECO: 10 cells added, 0 removed, 29 nets changed their pins, 0 of them keep their wiring, 29 to route.
  [INFO FLW-0994] ECO routing round 3: 30 nets routed, 1 keep-outs, 0 violations left, 0 held nets in them.
  [INFO FLW-0991] ECO routing: 58157 untouched nets kept their wiring exactly, 0 changed it. 20 existing and 10 new nets were routed, 0 nets were removed.
  [INFO FLW-1112] ECO: 103994 fill cells back in place under their names, 12 gone, 27 new.

The final stage's threshold-voltage ECO read +11.8 ps of setup and +4.7 ps of hold before any swap
(the cone copy had read -69.4 ps) and changed only the four port-register leaves. That database is
F17e4. SO18 (19:05 to 19:39 UTC)::

  PASS  lvs          7 of 7 items passed
  OPEN  equiv        5 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  FAIL  goals        8 of 9 items passed
        fail pending/nets_rerouted: nothing fails under the pending row pastoral_otc_eco1:goals:nets_rerouted: remove the row
  SIGNOFF FAIL pastoral_otc-eco1 (not signed off): 27 passed; failed: goals; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

``243fda0`` removed the stale row. ``equiv`` and ``rtl`` proved the rectified registers, and
``equiv`` left the same 11 undecided. Every project and hand-off check on F17e4's netlist passed
(SLVT share 4,965 of 57,784 cells, utilization 53.79%, scan flush with chain 6 at 631 registers, the
four-state reset and power sequence with hit latency 6 and 1000 hits per 1000 cycles, BIST, the
netlist cases, 17 views and the UPF check). The same ``make`` ran the stage again before
``check-eco-cec`` (E11r, since ``6c9bbfb`` changed its key), with equal DEF, netlist and swap list,
and ``check-eco-cec`` passed on it. ``make signoff-eco`` exited 2 for SO18's FAIL.

Rebuilds from an empty build (FE1 to FE4)
-----------------------------------------

Each rebuild is a clean clone with an empty ``build/``, run as a new user (``env -i`` with only
``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``, no locked folder beside the clone, so
``lock`` is not applicable) on 12 threads. FE1 was not one ``make signoff``:

====================  ===========  ======================  =========================================
step                  commit       time (UTC, 2026-12-27)  result
====================  ===========  ======================  =========================================
``make route``        ``698f968``  01:58 to 02:37          killed by the kernel's out-of-memory
                                                           handler in the first pass, while an ECO
                                                           routing probe ran beside it
``make route`` again  ``698f968``  03:11 to 05:03          18,473 violations after the first pass
                                                           and 0 after the eighth, as F17
``make final``        ``45e4078``  05:05 to 05:13          86 swaps, ``6_final.def``, ``6_final.v``
                                                           and the swap list equal to F17w's
``make signoff``      ``570d7ee``  05:55 to 06:37          release 1.0's level passed (SO14), the
                                                           ECO's stage beside it killed for memory
``make signoff-eco``  ``4e0d2da``  06:38 to 07:43          the ECO's stage and level again (SO15),
                                                           exit 2
====================  ===========  ======================  =========================================

SO14 ended ``SIGNOFF PASS pastoral_otc: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults`` with the release bars, ``record`` 17 of 17 against SO13's ``runs/signoff.csv``
(setup +11.83 ps against +11.88 ps), and every project and hand-off check passing. FE2, the same at
``d326c9c`` from 09:33 UTC, was stopped by hand at 10:11 in detailed routing once E8 had shown that
its ECO stage would run out of memory.

FE3 (``d87b75d``, 13:49:58 to 17:46:52 UTC, exit 0) and FE4 (``243fda0``, release 1.1, 19:39:32 to
23:41:05 UTC, 4 h 02 min, exit 0) are each one ``make signoff FLOW_VARIANT=rel NUM_CORES=12``:

=========================  =======================================  ================================
part                       FE3 (UTC)                                FE4 (UTC)
=========================  =======================================  ================================
synthesis to global route  13:50 to 14:16, as F17                   19:40 to 20:08, as F17
detailed routing           14:16 to 15:58, 18,473 violations after  20:08 to 22:16, the same (first
                           the first pass and 0 after the eighth,   pass 41 min, beside the end of
                           as F17 and FE1                           SO18's ``make``)
final stage, GDS           15:58 to 16:05, 86 swaps, equal to F17w  22:16 to 22:23, the same
1.0's level                16:05 to 17:10, SIGNOFF PASS, 28 passed  22:23 to 22:59, SIGNOFF PASS, 28
                           (16:32), the ECO stage beside it in      passed (22:50), ``record`` 17 of
                           seven rounds, 204 nets, 58 keep-outs,    17, the ECO stage in three
                           54 swaps, layout equal to F17e3          rounds, 30 nets, 4 swaps, layout
                                                                    equal to F17e4
ECO's level                17:10 to 17:46, SIGNOFF OPEN, 26         22:59 to 23:41, SIGNOFF OPEN, 27
                           passed, equiv and goals open,            passed, equiv open,
                           ``check-eco-cec`` and its case passed    ``check-eco-cec`` and its case
                                                                    passed
=========================  =======================================  ================================

FE4 ended::

  SIGNOFF PASS pastoral_otc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN pastoral_otc-eco1 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
  cec: PASS, 94 next states proved equal by BDD
  check-eco-cec-cases: the spoiled netlist fails: cec: FAIL, ABC found inputs on which the next states differ

Sign-off exits 0 on SIGNOFF OPEN, so ``make`` did too. Every project and hand-off check passed on
both final netlists, and ``runs/signoff.csv`` as each run's ``--record`` wrote it equals the
committed file. The least free memory, sampled every 30 s, was 5 GB of 47 in both, in detailed
routing. The netlist case for mutant 25 (MP1, MP2) came after ``243fda0`` and is not in FE4.

CI (CI18 to CI23)
-----------------

``make test`` as CI runs it, on clean clones, passed in 1,072 s (CI18, ``d326c9c``), 927 s (CI19,
``309db9f``), 843 s (CI20, ``d87b75d``), 769 s (CI21, ``b4f82cd``), 1072 s (CI22, ``1dae76a``,
beside SO18's sign-off) and 1240 s (CI23, ``c87f0ee``). CI18, CI19, CI20 and CI22 ran beside an ECO
stage, a rebuild or a sign-off, and CI23 is over the 20 minutes that CI aims at.

Not checked
-----------

- ``equiv`` never decided the 11 ownership-lookup registers, so the ECO's level ends SIGNOFF OPEN
  and release 1.1 is not signed off. ``check-eco-cec`` is the project's own stand-in.
- No antenna check runs (the kit has none), and no second ECO from another start was tried.
- The rectification's search judges fixes on random values only, and sign-off's proof covers them.
