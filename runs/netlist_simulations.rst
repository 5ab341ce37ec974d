Netlist simulations of F12
==========================

The two results that the block must show on its final netlist are a four-state power sequence
of PD_CC (off, on, off) and a BIST pass on all eight ``fakeram_256x64`` macros. Both run in
Icarus on the netlist of F12 (``4f0aca5``) with the bench of ``b3cb7ed``, zero-delay, with the
kit's RVT cell models (copied with their LVT and SLVT names) and the project's own macro model.
We call this run NS1. BIST passes on every macro. The power sequence keeps every always-on
register known and the hit figures unchanged, but it fails because ``scan_out[6]`` is unknown
for 130 cycles after the clamps open.

The commands were::

  make x-power bist-netlist sim-cases \
    NETLIST=<F12's 6_final.v> NETLIST_ODB=<F12's 6_final.odb> SIM_BUILD=build/simdev

The region is every instance whose power pin the flow joined to VDD_CC in F12's database: 7,861
instances, of which 1,259 are registers and 4 are the ownership macros. The other 9,728
registers are always on. The power run took 157 s of simulation and BIST took 82 s. Because
``scan-flush`` and ``x-reset`` share the bench, we ran them too with the same settings, and
both pass.

How the power sequence is simulated
-----------------------------------

- Two copies of the netlist run on the same inputs. The second (the reference) has its region
  always powered. Both start from the same random register values, so an unknown can only come
  from the switched region or from the macro model, which reads X while its enable is low.
- The bench drives VDD_CC as the power manager would. The supply follows ``pwr_cc_req`` after
  20 cycles, and ``pwr_cc_ack`` follows the supply 10 cycles later. Every command goes through
  APB (``OWN_BASE``, then ``CTRL.cc_enable`` set and cleared, with ``STATUS`` polled).
- While VDD_CC is off, the output net of every region cell (7,726 nets) and the read port of
  each ownership macro are forced to X. The region's registers and macro words are set to X.
- At power-up the forces are released with registers and words still X. Only the region reset
  and the tag clear can then make the region known again.
- At every ``clk`` edge every always-on register of the switched netlist is checked for X.
  An X that the reference also holds is counted as well and fails the run in the same way.
  Every output port is checked at every ``clk`` edge and the APB outputs at every ``pclk``
  edge, data outputs included.
- The phase follows ``pwr_cc_req``, the supply and the sequencer's region-reset and
  clamp-enable registers. Their polarity in the netlist is taken from their reset values.
  The clamp release phase is the 16 cycles after the clamp register opens.
- Every hit is checked against the specification's 6 cycles. In the off, on and off-again
  phases 1,200 hits go back to back, and the results taken in a 1000-cycle window that opens
  after the first 100 give the throughput, which must equal the specification's one hit a
  cycle. Sixteen bypass hits are also sent while the region is powered, unknown and in reset.

``tests/cases/sim_clamp_open.py`` ties open the clamp of the region's parity count, and the same
run then fails from cycle 12 on with ``1 always-on registers unknown``. It counts 5,097
cycles with an unknown always-on register, spread over every phase.

Power sequence result
---------------------

The table is the bench's own (``build/simdev/netlist/power_phases.txt``, also in
``power.log``). Unknowns are counted in cycles, as the cycles in which any always-on register
or any port was unknown.

.. list-table:: Power sequence on F12's netlist
   :header-rows: 1

   * - phase
     - region
     - cycles
     - hits
     - hit latency
     - hits per 1000 cycles
     - unknown registers
     - unknown ports
   * - off
     - off
     - 2,021
     - 1,204
     - 6
     - 1000
     - 0
     - 0
   * - power request
     - off
     - 20
     - 0
     -
     -
     - 0
     - 0
   * - region reset
     - on, in reset
     - 30
     - 16
     - 6
     -
     - 0
     - 0
   * - tag clear
     - on, clamped
     - 270
     - 0
     -
     -
     - 0
     - 0
   * - clamp release
     - on
     - 16
     - 0
     -
     -
     - 0
     - 16
   * - on
     - on
     - 1,360
     - 1,204
     - 6
     - 1000
     - 0
     - 114
   * - power-down
     - clamped, then off
     - 71
     - 0
     -
     -
     - 0
     - 0
   * - off again
     - off
     - 1,281
     - 1,208
     - 6
     - 1000
     - 0
     - 0

Hit latency and throughput are those of the RTL bench (6 cycles, 1000 hits per 1000 cycles in
both modes, B3, repeated in SO4). No always-on register was unknown in any cycle, and the
reference ends with none unknown. The tag clear took 270 cycles, 256 clear slots and the
drain around them, with ingress stopped as the specification requires. No request was taken
in the tag clear or the clamp release.

The run fails on one port::

  ERROR at 2244.0 ns, cycle 2380: unknown at a port: scan_out[6] (chain 6 ends in u_cc.own_done_entry[2]_reg)
  SIM FAIL: 3 errors

Chain 6 ends in a register of the ownership walker that has no reset and loads only with a
walk response (``own_done_entry`` in ``otc_own_walker``). Its ``scan_out`` clamp opens with all
the others, so from the clamp release on the port shows the register, which power-up left
unknown, until the first ownership walk response of the on phase loads it, 130 cycles later.
No other port and no always-on register took the unknown. On silicon the port carries an
arbitrary value in the functional modes. Either fix needs a new netlist:

- Scan insertion gates ``scan_out[5]`` and ``scan_out[6]`` with ``test_mode`` as well as the
  clamp, so that both read 0 in the functional modes. This is a change to the flow.
- The last register of chain 6 takes a reset, which is an RTL change.

To see that nothing else hides behind this failure, we ran ``x-power`` once more on a copy of
F12's netlist whose two scan-out clamps (``scan_out_clamp_5`` and ``scan_out_clamp_6``) had their
enable input tied to 0, as a ``test_mode`` gate would leave them in the functional modes. That
run passed with no unknown port and no unknown register in any phase, and with the same
figures as above.

BIST result
-----------

BIST was started from ``mbist_start`` with VDD_CC on, after the same power-up through APB.
``mbist_done`` rose after 5,665 cycles with ``mbist_fail`` low, and ``BIST_STATUS`` read
``0001ff00`` (none failed, all eight run, done). The bench counted every access at each
macro's own pins while BIST ran, which shows that each macro was reached through its BIST
multiplexer. March C- on both backgrounds reads and writes every word 10 times, and the clear
after BIST writes it once more.

.. list-table:: BIST on F12's netlist
   :header-rows: 1

   * - bit
     - macro
     - domain
     - fewest reads of a word
     - fewest writes of a word
     - run
     - failed
   * - 0
     - ``u_page_tlb.u_way0.u_ram``
     - AON
     - 10
     - 11
     - 1
     - 0
   * - 1
     - ``u_page_tlb.u_way1.u_ram``
     - AON
     - 10
     - 11
     - 1
     - 0
   * - 2
     - ``u_page_tlb.u_way2.u_ram``
     - AON
     - 10
     - 11
     - 1
     - 0
   * - 3
     - ``u_page_tlb.u_way3.u_ram``
     - AON
     - 10
     - 11
     - 1
     - 0
   * - 4
     - ``u_cc.u_own_cache.u_way0.u_ram``
     - PD_CC
     - 10
     - 11
     - 1
     - 0
   * - 5
     - ``u_cc.u_own_cache.u_way1.u_ram``
     - PD_CC
     - 10
     - 11
     - 1
     - 0
   * - 6
     - ``u_cc.u_own_cache.u_way2.u_ram``
     - PD_CC
     - 10
     - 11
     - 1
     - 0
   * - 7
     - ``u_cc.u_own_cache.u_way3.u_ram``
     - PD_CC
     - 10
     - 11
     - 1
     - 0

After BIST the caches were cleared and the following requests walked and hit with the 6-cycle
latency.

Spoiled cases
-------------

``make sim-cases`` runs each case against the named target and passes only if the target fails
with the case's message. All six failed as expected on F12's netlist.

.. list-table:: Spoiled cases
   :header-rows: 1

   * - case
     - what is spoiled
     - target
     - message
   * - ``sim_clamp_open``
     - the parity-count clamp's enable tied open
     - ``x-power``
     - ``always-on registers unknown``
   * - ``sim_fakeram_stuck_bit_tlb``
     - bit 37 of word 90 stuck at one in page-TLB way 2 only
     - ``bist-netlist``
     - ``BIST failed on u_page_tlb.u_way2.u_ram`` (``BIST_STATUS`` ``0001ff04``)
   * - ``sim_fakeram_stuck_bit_ownership``
     - bit 12 of word 201 stuck at one in ownership way 1 only
     - ``bist-netlist``
     - ``BIST failed on u_cc.u_own_cache.u_way1.u_ram`` (``BIST_STATUS`` ``0001ff20``)
   * - ``sim_fakeram_or_write``
     - a macro model whose write ORs into the old word
     - ``x-reset``
     - ``unknown control output``
   * - ``sim_macro_clock_cut``
     - the clock of page-TLB way 1 left open
     - ``x-reset``
     - ``the clock pin of u_page_tlb.u_way1.u_ram is driven from unconnected``
   * - ``sim_scan_enable_cut``
     - the scan enable of the middle register of chain 2 tied low
     - ``scan-flush``
     - ``chain 2: pattern seen after``

In each stuck-bit case only the named macro failed, and the other seven passed. The stuck-bit
models tell the spoiled instance by its path, so a case that names no instance of the netlist
spoils nothing and is seen as a passing bad input.

What was not checked
--------------------

- The simulation has no timing. The unknowns are those of the logic, not of glitches or of
  paths that would miss their edge.
- One power cycle was run, from one set of random start values, with one power manager
  timing. The supply is a step, so partial supply levels are not modelled.
- BIST was not run with VDD_CC off, where the ownership macros must read not run, nor started
  from ``BIST_CTRL``.
- The RTL bench was not rerun with NS1. Its figures are those of B3 and SO4.

NS2 and NS3
-----------

NS2 ran the same targets on F13's final netlist (``88bf96d``, the best routed layout at the
fixed outline) with the bench and scripts of ``ad57de7``, through ``make -k -j 4`` of the layout
checks beside SO5. Scan flush shifts through all eight chains (157 s), the four-state reset
passes on the RTL and the netlist (11 s), BIST passes on all eight macros with every word read
10 times and written 11 times at the macro's pins (111 s), and every spoiled case fails with its
message. The power run fails as NS1 did, and only on ``scan_out[6]``::

  ERROR at 2244.0 ns, cycle 2380: unknown at a port: scan_out[6] (chain 6 ends in u_cc.own_done_entry[1]_reg)
  power: 7819 region outputs forced unknown while off, 0 cycles with an unknown from the region in the 9728 always-on registers, 130 cycles with an unknown port

.. list-table:: Power run on F13's netlist (NS2)
   :header-rows: 1

   * - phase
     - region
     - cycles
     - hits
     - hit latency
     - hits per 1000 cycles
     - unknown ports
   * - off
     - off
     - 2021
     - 1204
     - 6
     - 1000
     - 0
   * - power request
     - off
     - 20
     - 0
     - 
     - 
     - 0
   * - region reset
     - on, in reset
     - 30
     - 16
     - 6
     - 
     - 0
   * - tag clear
     - on, clamped
     - 270
     - 0
     - 
     - 
     - 0
   * - clamp release
     - on
     - 16
     - 0
     - 
     - 
     - 16
   * - on
     - on
     - 1360
     - 1204
     - 6
     - 1000
     - 114
   * - power-down
     - clamped, then off
     - 71
     - 0
     - 
     - 
     - 0
   * - off again
     - off
     - 1281
     - 1208
     - 6
     - 1000
     - 0

No always-on register was unknown in any phase. The last register of a region chain holds no
reset and loads only when its walk returns, and the clamp on ``scan_out`` opens with all the
others, so the port shows that register until then. From ``7f22135`` the stitch gates each
region chain's ``scan_out`` with ``test_mode`` after its clamp. F13 predates that commit.

NS3 ran ``make x-power`` on the placed netlist of SC1 (``write_verilog`` of its ``3_place.odb``,
stitch of ``7f22135``, bench scripts of ``4900c89``). It passes: 0 unknown ports and 0 unknown
always-on registers in all eight phases, with the same hits, 6-cycle latency and 1000 hits per
1000 cycles in the off, on and off-again phases (110 s of simulation). A placed netlist has no
clock tree, hold buffers or fill, so NS3 shows the gate and not the final netlist; no routed
layout with the gate exists yet.

NS4 is the set of netlist runs that ``make signoff FLOW_VARIANT=rel`` at ``76a4963`` made beside
SO7, on F15's final netlist, the first routed layout with the gate. Scan flush, four-state
reset, BIST on all eight macros and the power sequence pass, and each spoiled case fails with
its message. In the power run 7,647 region outputs were forced unknown while VDD_CC was off,
and no cycle had an unknown from the region in any of the 9,728 always-on registers or at any
port. The on and off-again phases answered with a hit latency of 6 cycles and 1000 results in
1000 cycles.

NS5 is the set of netlist runs that ``make signoff FLOW_VARIANT=rel ECO=0`` at ``6df1c09`` made
beside SO10, on F16v's final netlist (the RTL of ``0c5cfc7``, with the threshold-voltage ECO's
90 swaps). Scan flush, four-state reset, BIST on all eight macros and the power sequence pass,
and each spoiled case fails with its message. In the power run 7,662 region outputs were forced
unknown while VDD_CC was off, and no cycle had an unknown from the region in any of the 9,728
always-on registers or at any port. The off, on and off-again phases answered with a hit
latency of 6 cycles and 1000 results in 1000 cycles (1,204, 1,204 and 1,208 hits). The same
runs beside SO8 on F16's final netlist passed too.

NS6 is the set of netlist runs that ``make signoff FLOW_VARIANT=rel NUM_CORES=12`` made beside
SO12 (``5afa70c``) and again beside SO13 (``77d3053``), on F17v's final netlist, the closed
layout of release 1.0 (the RTL of ``0c5cfc7``, routing of ``e981f65``, the threshold-voltage
ECO's 81 swaps). Scan flush, four-state reset, BIST on all eight macros and the power sequence
pass, and each spoiled case fails with its message. In the power run 7,676 region outputs were
forced unknown while VDD_CC was off, and no cycle had an unknown from the region in any of the
9,728 always-on registers or at any port:

.. list-table:: NS6: the power sequence on F17v's final netlist (SO13's layout checks)
   :header-rows: 1

   * - phase
     - region
     - cycles
     - hits
     - hit latency
     - hits per 1000 cycles
     - unknown registers
     - unknown ports
   * - off
     - off
     - 2021
     - 1204
     - 6
     - 1000
     - 0
     - 0
   * - power request
     - off
     - 20
     - 0
     - -
     - -
     - 0
     - 0
   * - region reset
     - on, in reset
     - 30
     - 16
     - 6
     - -
     - 0
     - 0
   * - tag clear
     - on, clamped
     - 270
     - 0
     - -
     - -
     - 0
     - 0
   * - clamp release
     - on
     - 16
     - 0
     - -
     - -
     - 0
     - 0
   * - on
     - on
     - 1360
     - 1204
     - 6
     - 1000
     - 0
     - 0
   * - power-down
     - clamped, then off
     - 71
     - 0
     - -
     - -
     - 0
     - 0
   * - off again
     - off
     - 1281
     - 1208
     - 6
     - 1000
     - 0
     - 0

The off, on and off-again phases answered with a hit latency of 6 cycles and 1000 results in
1000 cycles, as the RTL bench does. The table is the power run's own output, as
``build/sim/netlist/power.log`` holds it after SO13's layout checks; SO12's run gave the same
figures.
