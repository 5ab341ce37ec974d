Pastoral-OTC design review
==========================

The plan was reviewed three times against the requirements alone, by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the specification now
carries, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

The run on release 1.2's layout is SO19, the sign-off of FE6 (Runs, run table): every bench run
named here passed in its ``bench`` check (16 of 16 items) and in its gate-level bench on the
final netlist (``gatesim``, 24 of 24 items), and the netlist simulations named here passed on
FE6's final netlist in the same ``make signoff``. Release 1.0's closed layout is F17v, signed off
in SO13, where the netlist simulations ran as NS6. The pipeline and
message models are models of the specification, not of a layout: their runs are M1 and M2.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A walk result is broadcast in the cycle in which a slot of the same VPN and TD allocates
       and joins that walk. The new entry never sees the result and holds its credit for ever.
       A slot that read the TLB before the install but allocates after the broadcast starts a
       second walk and installs the tag twice.
     - high
     - Allocation compares with every live entry, waiting or holding a result, and with the
       broadcast bus of the same cycle, and copies a result it finds in the same write.
     - pipeline model; bench ``test=sharing``
   * - R2
     - A walk that ends on a not-present entry installs nothing and starts no ownership walk,
       so its entry is never released. A few such faults close ``in_ready`` for good, and
       invalidation and power-down hang. A bus error does the same.
     - high
     - An entry is released when both walks have ended, installed or failed. A page fault,
       permission fault or bus error ends both, and the release carries the status.
     - message model; bench ``test=faults``
   * - R3
     - Stages 3 to 6 carried only tag, PA, TD and access, so the VPN needed for the walk and the
       merge compare was gone at allocation.
     - high
     - The whole VA travels with the slot to the allocation stage.
     - every bench run with TLB misses
   * - R4
     - The TLB macros were never written after ``rst_n``. The first lookup reads X in
       simulation and stale entries in silicon after a core reset alone.
     - high
     - 256 clear slots write every TLB way invalid after ``rst_n`` with ``in_ready`` low.
     - bench ``test=resets`` and ``test=reset_sweep``; four-state reset simulation ``make x-reset``, passed on P7's placed
       netlist and on the final netlists of F3R, F13 (NS2), F15 (layout checks of SO7), F16v (layout checks of SO10) and F17v (NS6, layout checks of SO13, the
       closed layout)
   * - R5
     - Ten misses to a new page share one page walk, and then each starts its own ownership
       walk. Ten reads and ten installs of one granule fill the set with copies.
     - high
     - Ownership lookup slots are shared by granule. A miss starts exactly one walk, which the
       other entries of that granule join.
     - pipeline model; bench ``test=sharing`` counts sector reads
   * - R6
     - Two requests 64 KB apart in one 2 MB page start separate walks that end in the same
       level-2 leaf. The large-page TLB then holds the leaf twice and hits twice.
     - high
     - A 2 MB leaf is compared with the 24 large-page entries before install and written only
       once.
     - pipeline model; bench ``test=sharing``
   * - R7
     - An ownership read is outstanding when ``rst_n`` pulses. After reset another read gets
       the same ID, and the old response is installed as its owner and key.
     - high, security
     - Responses during reset or with an ID that is not outstanding are dropped and counted.
       No read is issued for a quiet period of 256 cycles, the responder's stated maximum
       latency.
     - bench ``test=resets``
   * - R8
     - A core reset puts the sequencer in off while the power manager still holds
       ``pwr_cc_ack`` high. A power-up right after reset takes the stale acknowledge and
       releases the clamps while VDD_CC is falling.
     - high
     - The clamp enable resets to clamped and the region reset to asserted. The request rises
       again only after the synchronized acknowledge has been seen low.
     - bench ``test=power``
   * - R9
     - The kit's macro model ORs every write into the old word, so the tag clears leave X,
       March C- fails and replacement mixes two owners' fields.
     - high
     - The project's own macro model has a plain write and an X read while disabled, and is
       named as the macro's model in every simulation.
     - bench ``test=bist``; BIST netlist simulation ``make bist-netlist``, passed on
       all eight macros of F13's (NS2), F15's (layout checks of SO7), F16v's (layout checks of SO10)
       and F17v's final netlists (NS6, layout checks of SO13, the closed layout)
   * - R10
     - The sequencer's registers sit on a scan chain, so ``pwr_cc_req``, the clamp enable and
       the region reset toggle during shift.
     - medium
     - Those three registers are left out of the chains and hold while ``test_mode`` is high.
     - floorplan and scan check (sequencer registers out of every chain); bench ``test=power``
       (the request holds through a core reset in test mode); scan flush simulation ``make scan-flush``,
       passed on F13's (NS2), F15's (layout checks of SO7), F16v's (layout checks of SO10) and F17v's
       final netlists (NS6, layout checks of SO13, the closed layout)
   * - R11
     - Allocation at stage 4 followed the ownership compare, a clamp and a trip out of the
       fence in one cycle, about 925 ps against 915 ps.
     - high
     - Stage-4 results are registered inside the region and allocation moves to stage 5.
       Latency stays at 6 cycles.
     - placed timing at SS (runs P1, P2, P6 and D1), with the stage-2 and stage-4 paths reported
       by name; on D1 they have +32.0, +177.5 and +293.8 ps (through the clamps); sign-off
       slack on F13 (SO5), F15 (SO7), F16v (SO10, where setup is met in every mode and corner) and
       F17v (SO13, the closed layout: setup +11.9 ps at SS and hold +4.7 ps at FF at the worst)
   * - R12
     - Four ownership macros at 3.5 mW and the region's logic on two VDD_CC bumps drop 2.3 to
       4.7%, against 2.4% at the workload's power.
     - high
     - The region covers a 2 x 2 block of bump sites, all VDD_CC. VDD and VSS sites follow the
       first IR estimate.
     - IR estimate at placement; signoff ``ir`` (SO3: VDD 1.13%, VDD_CC 0.50%, VSS 2.32%; SO7 on F15: 1.14%, 0.50%, 2.19%; SO10 on F16v: 1.13%, 0.50%, 2.18%; SO13 on F17v, release 1.0's closed layout: 1.13%, 0.50%, 2.18%, at the whole run's average; SO19 on FE6, release 1.2, over the workload's sustained stream: 1.19%, 0.54%, 2.33%, and 1.18%, 0.50%, 2.19% over the whole run in PW3)
   * - R13
     - Two stacked ownership macros (84 um) do not fit an 85 um region with its channels.
     - high
     - The ownership macros stand in one row as two facing pairs, in a region of about
       95 x 70 um with 15 um channels.
     - floorplan runs at miss-queue depths 12 and 20; floorplan check, passed on F13's placement
       at the fixed outline
   * - R14
     - BIST with PD_CC off reads the ownership comparators through the clamps and reports a
       false pass or fail.
     - medium
     - With PD_CC off BIST tests the TLB macros and reports the ownership macros as not run.
     - bench ``test=bist``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Misses in one 2 MB page but in different granules took one ownership result, so a TD
       could reach a granule owned by another TD. An entry that copied the leaf after the
       install had no lookup at all and never left.
     - high, security
     - Every entry settles ownership for its own granule, from a lookup slot, a shared walk of
       the same granule, or a copy from an entry of the same granule.
     - bench ``test=sharing`` (granules of one 2 MB page judged one by one)
   * - S2
     - Misses that shared a page walk shared the permission verdict of the first access type,
       and an entry waiting for an install that a fault forbade never left.
     - high
     - The leaf is broadcast with its permissions and each entry judges its own access. Every
       present leaf is installed.
     - bench ``test=sharing`` (reads and writes mixed on one read-only page)
   * - S3
     - An entry that took another walk's 2 MB leaf could be freed while its own read was
       outstanding, and the late response installed a stale leaf after an invalidation.
     - high
     - A walk owner takes only its own walk's result. Invalidation waits until no read is
       outstanding.
     - message model; bench ``test=inval``
   * - S4
     - A core reset during power-up withdrew the request, and the late acknowledge of that
       request was taken for the next one.
     - high
     - After ``rst_n`` the request stays low for the power manager's stated maximum response
       time and then until the acknowledge is low.
     - bench ``test=power``
   * - S5
     - BIST started during traffic took the macros from live translations, and a request could
       pass on a BIST pattern.
     - high
     - BIST stops ingress and drains first, holds power and invalidation commands, and clears
       every tested array before ingress opens.
     - bench ``test=bist``

Third review
------------

The third review read release 1.2's spare-cell plan and folded function (the blocked flag without
its gating and resets) against the requirements and the specification alone, at ``d67eae4``. The
rows below are the faults that it showed. The other areas that it worked through held: the
distance bound (where the margin of the PD_CC lattice is 0.4 um, not 2 um, now corrected), the
spare counts and shares, the ties, the spare flip-flops' clock pins and their exclusion from
scan, locking, the SLVT share without spares, the precedence of status 6 in every worked case,
the releases, the removed gating, resets and modes, the fault log and ``ID``. Release 1.2 has no
final netlist yet, so the netlist runs named here are still to be run on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The plan stated no utilization limit. The outline was rounded down, so F8's area already
       stood at 53.06%, and SP1 reaches 54.42% without spares and 54.82% with them, which fails
       a bare 53% at a frozen outline.
     - medium
     - The Outline section states the band that the checks apply: 53 +- 2% of the fixed core,
       spares counted, judged on the routed database and, at placement, against 55%. It gives
       SP1's and SP4's figures with and without spares.
     - ``make check-utilization`` and its spoiled cases (``util_crowded`` fails the band);
       ``make check-floorplan``
   * - T2
     - PD_CC spares are named outside ``u_cc``, by which the UPF declares PD_CC. A PD_CC spare
       flip-flop used by an ECO as a check-stage register would look always-on, and the power
       run had no stated way to set it unknown while VDD_CC is off.
     - medium
     - No change of the design. Flow-added cells already belong to PD_CC by its group or fence,
       take VDD_CC, count in PD_CC in the UPF check, and the power run lists region registers
       from the cells on VDD_CC. Power domains now states this rule, and that the power-aware
       netlist carries every cell's supply pins.
     - ``make check-upf`` (domains and connections); ``make x-power`` on the final netlist of
       release 1.2
   * - T3
     - One cluster cannot hold release 1.1's change. The flag register is in PD_CC and its clamp
       in PD_AON. Taken from a PD_AON cluster the register reads stage 4 unknown while VDD_CC is
       off, and taken from a PD_CC cluster the clamp is on VDD_CC and isolates nothing.
     - low
     - Spare cells restates the change by place: a PD_CC cluster for the register and five gates,
       a PD_AON cluster by the clamps for the clamp ``AND2`` and the ``AO31``, and one by the
       register bank for the ``ID`` gates. Every new net from PD_CC into PD_AON takes a PD_AON
       spare as its clamp, driven by the sequencer's clamp enable and named in the UPF.
     - ``make check-upf`` (clamps and outputs); ``make x-power`` on an ECO's netlist
   * - T4
     - The ``ID`` change had no place in the plan. Synthesis folds the constant ``ID`` into the
       read multiplexer, so a metal change of one bit needs a gate at the register bank. The
       review proposed a dont_touch tie cell for each bit.
     - low
     - No change of the design. Release 1.1 changed ``ID`` with one ``AND2`` and one ``OR2`` on
       the read multiplexer's nets (E11), every PD_AON cluster holds both, and the register bank
       lies within 25 um of one. The flow's tie-fanout repair would rebuild tie cells of the RTL
       before placement. Spare cells says so.
     - ``make check-floorplan`` (distance bound); run E11
   * - T5
     - The detour charged 50 um (8.7 fF, 65.8 ps) to the new gate alone, but the wire out also
       loads the changed net's driver, about 71 ps in all at 25 um. The floorplan check let a
       spare stand 8 um from its cluster's centre, about 88 ps.
     - low
     - ``be2c9fc`` holds every spare within 3 um of its centre (1.64 um at most in SP4). The
       budget takes 28 um each way: 46.2 ps for the new LVT gate with the wire back and 31.6 ps
       more on an RVT driver, 56.9 ps above a gate beside the net.
     - ``make check-floorplan``
   * - T6
     - The plan counted 768 spare logic cells, where the mix gives 38 x 15 + 10 x 16 = 730.
     - low
     - Spare cells gives 730 and their leakage again (0.99 uW at TT).
     - ``make check-floorplan`` (count by domain and master)
   * - T7
     - The blocked flag was shown known when the clamps open only for the reset edges. If stage
       4 took the macro read after the region reset, the ungated flag would be unknown, and
       whether a request with CC off reads the macros was left open.
     - medium
     - No change of the design. Stage 4 loads state blocked, a constant, on every slot that is
       not a lookup, and a release carries its own result. A request with CC off does read the
       macros, and one accepted at the end of the region reset can load an unknown flag behind
       closed clamps. The 256 clear slots then load the constant and write every word before the
       clamps open. The Check stage section gives this as the reason that the flag needs no gate.
     - ``make x-power-rtl`` (XR1 passes, XR3 with the flag loaded only on releases fails on
       ``u_egress.fault_status_q``); ``make x-power`` on the final netlist of release 1.2
   * - T8
     - Resets gave the region reset 16 cycles, while Mutants said that the power-down holds it
       for 15.
     - low
     - The RTL holds it for 16 region clock edges at both ends: 16 cycles of ``UP_RESET`` after
       the clock starts, and at power-down from ``DOWN_RESET`` through 16 cycles of
       ``DOWN_RELEASE`` before the clock stops. Mutants now says 16, and the RTL is unchanged.
     - bench ``test=power``; ``make x-power``, which holds the power-up's region reset to the
       specification's 16 cycles
