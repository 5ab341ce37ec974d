Netlist simulations of F12
==========================

The block must show two results on its final netlist: a four-state power sequence of PD_CC (off, on,
off) and a BIST pass on all eight ``fakeram_256x64`` macros. Both run in Icarus, zero-delay, with
the kit's RVT cell models (copied under their LVT and SLVT names) and the project's own macro model.
NS1 was the first, on the netlist of F12 (``4f0aca5``) with the bench of ``b3cb7ed``::

  make x-power bist-netlist sim-cases \
    NETLIST=<F12's 6_final.v> NETLIST_ODB=<F12's 6_final.odb> SIM_BUILD=build/simdev

The region is every instance whose power pin the flow joined to VDD_CC, 7,861 instances in F12, of
which 1,259 are registers and 4 are the ownership macros. The other 9,728 registers are always on.
BIST passed on every macro, and the power sequence kept every always-on register known, but
``scan_out[6]`` was unknown for 130 cycles after the clamps opened. From ``7f22135`` the stitch
gates each region chain's ``scan_out`` with ``test_mode``, and NS4 on F15 was the first routed
layout to pass.

How the power sequence is simulated
-----------------------------------

- Two copies of the netlist run on the same inputs from the same random register values. The
  reference has its region always powered, so an unknown can only come from the switched region or
  from the macro model, which reads X while its enable is low.
- The bench drives VDD_CC as the power manager would. The supply follows ``pwr_cc_req`` after 20
  cycles, and ``pwr_cc_ack`` follows the supply 10 cycles later. Every command goes through APB.
- While VDD_CC is off, the output net of every region cell and the ownership macros' read ports are
  forced to X, and the region's registers and macro words are set to X. At power-up the forces are
  released with registers and words still X.
- Every always-on register is checked for X at every ``clk`` edge, every output port at every
  ``clk`` edge and the APB outputs at every ``pclk`` edge.
- Every hit is checked against the specification's 6 cycles. In the off, on and off-again phases
  1,200 hits go back to back, and a 1000-cycle window after the first 100 gives the throughput.
  Sixteen bypass hits are also sent while the region is powered, unknown and in reset.

``tests/cases/sim_clamp_open.py`` ties open the clamp of the region's parity count, and the run then
fails from cycle 12 on with ``1 always-on registers unknown`` (5,097 cycles with an unknown
always-on register).

Results
-------

The phases are the bench's own table (``power_phases.txt``). No always-on register was unknown in
any phase of any run below. The last columns count the cycles with an unknown port.

=============  =================  ======  =====  ===========  ====================  ========  ===
phase          region             cycles  hits   hit latency  hits per 1000 cycles  NS1, NS2  NS6
=============  =================  ======  =====  ===========  ====================  ========  ===
off            off                2,021   1,204  6            1000                  0         0
power request  off                20      0                                         0         0
region reset   on, in reset       30      16     6                                  0         0
tag clear      on, clamped        270     0                                         0         0
clamp release  on                 16      0                                         16        0
on             on                 1,360   1,204  6            1000                  114       0
power-down     clamped, then off  71      0                                         0         0
off again      off                1,281   1,208  6            1000                  0         0
=============  =================  ======  =====  ===========  ====================  ========  ===

The tag clear took 270 cycles, 256 clear slots and the drain around them, with ingress stopped. NS1
failed on one port::

  ERROR at 2244.0 ns, cycle 2380: unknown at a port: scan_out[6] (chain 6 ends in u_cc.own_done_entry[2]_reg)
  SIM FAIL: 3 errors

Chain 6 ends in a register of the ownership walker that has no reset and loads only with a walk
response. Its ``scan_out`` clamp opens with all the others, so the port shows that register until
the first ownership walk response, 130 cycles later. A copy of F12's netlist with the two scan-out
clamps' enables tied to 0, as a ``test_mode`` gate leaves them, passed with no unknown port.

BIST ran from ``mbist_start`` with VDD_CC on. ``mbist_done`` rose after 5,665 cycles with
``mbist_fail`` low, and ``BIST_STATUS`` read ``0001ff00`` (none failed, all eight run, done). The
bench counted the accesses at each macro's own pins, so each macro was reached through its BIST
multiplexer:

======  ===================================  ======  ======================  =======================
bit     macro                                domain  fewest reads of a word  fewest writes of a word
======  ===================================  ======  ======================  =======================
0 to 3  ``u_page_tlb.u_way0.u_ram`` to       AON     10                      11
        ``u_way3.u_ram``
4 to 7  ``u_cc.u_own_cache.u_way0.u_ram``    PD_CC   10                      11
        to ``u_way3.u_ram``
======  ===================================  ======  ======================  =======================

Spoiled cases
-------------

``make sim-cases`` passes only if each target fails with its case's message. All six did on F12's
netlist, and in each stuck-bit case only the named macro failed.

- ``sim_clamp_open`` ties the parity-count clamp's enable open, and ``x-power`` fails with
  ``always-on registers unknown``.
- ``sim_fakeram_stuck_bit_tlb`` sticks bit 37 of word 90 at one in page-TLB way 2, and
  ``bist-netlist`` fails with ``BIST failed on u_page_tlb.u_way2.u_ram`` (``BIST_STATUS``
  ``0001ff04``).
- ``sim_fakeram_stuck_bit_ownership`` sticks bit 12 of word 201 at one in ownership way 1, and
  ``bist-netlist`` fails with ``BIST failed on u_cc.u_own_cache.u_way1.u_ram`` (``0001ff20``).
- ``sim_fakeram_or_write`` gives a macro model whose write ORs into the old word, and ``x-reset``
  fails with ``unknown control output``.
- ``sim_macro_clock_cut`` leaves the clock of page-TLB way 1 open, and ``x-reset`` fails with ``the
  clock pin of u_page_tlb.u_way1.u_ram is driven from unconnected``.
- ``sim_scan_enable_cut`` ties the scan enable of chain 2's middle register low, and ``scan-flush``
  fails with ``chain 2: pattern seen after``.

Later runs
----------

- NS2 ran the same targets on F13's final netlist (``88bf96d``, bench of ``ad57de7``) beside SO5.
  Scan flush, the four-state reset, BIST and every spoiled case passed. The power run failed as NS1
  did, on ``scan_out[6]`` alone (``7819 region outputs forced unknown while off, 0 cycles with an
  unknown from the region in the 9728 always-on registers, 130 cycles with an unknown port``). F13
  predates the ``test_mode`` gate.
- NS3 ran ``make x-power`` on SC1's placed netlist with the gate (bench of ``4900c89``) and passed.
  A placed netlist has no tree, hold buffers or fill, so NS3 shows the gate only.
- NS4 (beside SO7, ``76a4963``, F15), NS5 (beside SO10, ``6df1c09``, F16v, and beside SO8 on F16)
  and NS6 (beside SO12 at ``5afa70c`` and SO13 at ``77d3053``, F17v, release 1.0) passed scan flush,
  the four-state reset, BIST on all eight macros, the power sequence and every spoiled case. They
  forced 7,647, 7,662 and 7,676 region outputs unknown, with no unknown always-on register or port
  in any cycle. NS6's table above is the power log of SO13's layout checks, and SO12's gave the same
  figures.

Not checked
-----------

- The simulation has no timing, so glitches and paths that miss their edge are not seen.
- One power cycle was run, from one set of random start values, with one power manager timing. The
  supply is a step, so partial supply levels are not modelled.
- BIST was not run with VDD_CC off, where the ownership macros must read not run, nor started from
  ``BIST_CTRL``.
- The RTL bench was not rerun with NS1. Its figures are those of B3 and SO4.
