Pastoral-OTC integration notes
==============================

Pastoral-OTC is a flat hard block, and the GPU places eight copies of it, one per GPC. Every
copy is the same layout with the same views, so these notes hold for each of them. Ports and
registers are given in the interface document (Pastoral-OTC interface) and the behaviour in
the specification (Pastoral-OTC specification). These notes describe the function of release
1.2 (see Releases). The layout, timing and drop figures are those of release 1.2's layout from
FE6, at the outline of the earlier releases, in its sign-off run SO19 (run record: Release 1.2
first full flow). The open items that touch integration are listed at the end.

Outline
-------

The outline is fixed. All coordinates below are die coordinates in um, with the origin at the
south-west corner of the die.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - size
   * - die
     - 236.52 x 120.42 um (28,482 um2)
   * - core
     - 232.20 x 116.10 um, from (2.16, 2.16) to (234.36, 118.26)
   * - margin
     - 2.16 um on every side, holding no cells
   * - signal routing
     - M1 to M7
   * - supply straps
     - M8 and M9 over the whole die

The LEF abstract is as large as the die and blocks every layer that the block uses, M1 to M9,
over the whole area, so no chip wire may cross a copy. Signal pins sit on the die edge, on M4
on the west and east edges and on M5 on the north and south edges.

The bump sites lie at fixed die coordinates (see Bumps). A copy must be placed so that they fall
on the chip's 48 um array. A copy mirrored about its vertical axis has its sites at x' = 236.52 -
x, and one mirrored about its horizontal axis at y' = 120.42 - y, so the chip's array must be
offset to match.

Pins
----

Each interface keeps its bus order along its edge, low bit first. West and east pins run from
south to north, north and south pins from west to east. Each group is placed as one block at
the minimum pin pitch inside the range that the floorplan allows it. The positions below are
those of the floorplan script on the fixed outline at ``b00337e``. The LEF of the hand-off is
the reference for the final positions.

.. list-table:: Pin order by edge
   :header-rows: 1

   * - edge
     - layer
     - order
     - allowed range
     - placed at
   * - west
     - M4
     - ``in_valid``, ``in_ready``, ``in_va``, ``in_tag``, ``in_td``, ``in_access``
     - y 17.16 to 103.26
     - y 55.50 to 64.81
   * - east
     - M4
     - ``out_valid``, ``out_ready``, ``out_pa``, ``out_tag``, ``out_key``, ``out_status``
     - y 17.16 to 103.26
     - y 64.52 to 73.36
   * - north
     - M5
     - ``mem_req_valid``, ``mem_req_ready``, ``mem_req_addr``, ``mem_req_id``, ``mem_rsp_valid``, ``mem_rsp_id``, ``mem_rsp_err``, ``mem_rsp_data``
     - x 48.87 to 200.45
     - x 109.93 to 139.31
   * - south
     - M5
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``, ``pwr_cc_req``, ``pwr_cc_ack``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - x 48.87 to 200.45
     - x 106.48 to 116.84

Every input is timed with ``BUFx4_ASAP7_75t_R`` as its driver and every output with a 10 fF load,
so the chip must drive and load each pin no worse than that.

Bumps
-----

The block is fed from ten sites of a 48 um bump array, each with a 16 um pad. The south-west site
is centred at (29.0, 36.21). The M9 straps of each rail, on a 6 um pitch, are the block's supply
pins in the abstract, and each pad must land on the straps of its rail under it.

.. list-table:: Bump map (site centres)
   :header-rows: 1

   * - row
     - x = 29.0
     - x = 77.0
     - x = 125.0
     - x = 173.0
     - x = 221.0
   * - north, y = 84.21
     - VDD
     - VSS
     - VDD_CC
     - VDD_CC
     - VSS
   * - south, y = 36.21
     - VSS
     - VDD
     - VDD_CC
     - VDD_CC
     - VDD

The four VDD_CC sites stand over the PD_CC region and nowhere else. One copy draws the currents
below at the typical corner (0.70 V) on release 1.2's final layout (FE6). The drop limit applies
at the power of the workload's sustained stream, one checked request a cycle with CC on, which
sign-off takes over the window from the stream's first to its last accepted request (sign-off run
SO19). The average over the whole workload run, from the core reset on, is given beside it (run
PW3) and must not size the chip's grid or package.

.. list-table:: Supply current of one copy (release 1.2, FE6)
   :header-rows: 1

   * - rail
     - sites
     - sustained stream (SO19)
     - worst static drop in the block (SO19)
     - whole-run average (PW3)
   * - VDD
     - 3
     - 42.2 mW, 60.3 mA
     - 8.31 mV (1.19%)
     - 41.5 mW, 59.3 mA; 8.25 mV (1.18%)
   * - VDD_CC
     - 4
     - 28.7 mW, 41.0 mA
     - 3.76 mV (0.54%)
     - 26.5 mW, 37.9 mA; 3.49 mV (0.50%)
   * - VSS
     - 3
     - 70.8 mW returned, 101.2 mA
     - 16.3 mV (2.33%)
     - 67.9 mW returned, 97.0 mA; 15.4 mV (2.19%)

The eight macros draw 51.95 mW of the 70.81 mW over the stream. Their power rests on the typical-only
Liberty of ``fakeram_256x64`` and is an estimate.

The drop figures are measured from ideal bump supplies. The specification allows 3% of each rail
at 1.25 times the power of the sustained checked workload for block and chip together, and the
block signs off at 2.4% at the power of the workload's sustained stream (Pastoral-OTC
specification, Verification), so the package, the bumps and the chip's own grid must keep the
rest of the budget at each site.

Power domains
-------------

VDD is always on. VDD_CC feeds the region PD_CC, which holds the ownership cache and its four
macros, the ownership walker, the check stage and the ownership BIST comparators. The package
regulator switches VDD_CC. The block holds no power switch and needs no level shifter, since
both rails run at the same voltage. VSS is shared.

The UPF of the hand-off declares PD_AON (the top scope, on VDD and VSS) and PD_CC (``u_cc``, on
VDD_CC and VSS), the power states CC_ON and CC_OFF, and the isolation clamps. The clamps are the
``otc_iso_clamp`` instances in PD_AON, which already stand in the netlist, and their enable is
the sequencer register ``u_power_seq/clamp_q``, high while the region is off. The region is
fenced at (97.58, 25.25) to (200.45, 95.72), and its grid is its own from the M1 rails to M9.

Power manager
~~~~~~~~~~~~~

Each copy has its own request and acknowledge.

- ``pwr_cc_req`` high asks for VDD_CC. The power manager raises ``pwr_cc_ack`` once VDD_CC is
  up and stable, and drops it after ``pwr_cc_req`` falls and VDD_CC is off.
- The power manager must answer every change of ``pwr_cc_req`` within 2048 ``clk`` cycles
  (about 1.9 us at 1.06 GHz), and complete every handshake that it has begun, even one whose
  request was withdrawn early by a core reset.
- After a core reset the block holds ``pwr_cc_req`` low for those 2048 cycles and then until it
  sees ``pwr_cc_ack`` low, so a late acknowledge of a request withdrawn by the reset is never
  taken for the answer to the next one.
- ``pwr_cc_req`` and ``pwr_cc_ack`` are asynchronous to every clock. ``pwr_cc_req`` comes
  straight from a flip-flop, and ``pwr_cc_ack`` enters a two-flop synchronizer.
- The block powers its region up only after it has seen the acknowledge low, and it keeps
  translating in bypass while it waits for the acknowledge to fall. Where copies share one
  switched rail, the power manager may therefore drop a copy's acknowledge once that copy's
  request has fallen even while the rail stays on, because the region is then clamped and held
  in reset. Otherwise that copy cannot be powered up again until the rail goes off.

Software turns the region on and off through ``CTRL.cc_enable``. Power-up takes the acknowledge
time, 16 cycles of region reset and 256 ownership clear slots, with ingress stopped from the end
of the region reset until the mode is CC on.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional modes
     - scan shift
     - notes
   * - ``clk``
     - 943 ps (1.06 GHz at SS)
     - 10 ns
     - core, region and BIST
   * - ``pclk``
     - 10 ns, at most 40 ns
     - 10 ns
     - APB front end, asynchronous to ``clk``

The 40 ns bound holds because the register bank refuses transfers for at least 128 ``clk``
cycles after ``rst_n`` rises, which must cover any APB transfer that overlaps a core reset. The
refusal ends at the latest 132 ``clk`` cycles and three ``pclk`` cycles after ``rst_n`` rises. A
driver starts its first transfer after a core reset no earlier than that, since an earlier one
can end with ``apb_pslverr``.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum assertion
     - after release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``in_ready`` stays low for about 260 cycles while both TLBs are cleared and the sector quiet period runs
   * - ``presetn``
     - 4 ``pclk`` cycles
     - APB accepts the next transfer

Both resets may be asserted and released asynchronously. Each is synchronized inside the block,
and either may be asserted alone. A core reset loses the requests in flight, so the L2 TLB stage
must replay them or report them lost. A core reset also turns CC mode off.

Timing budgets
--------------

Port delays count from the block's registers' mean clock arrival, and they are the share of the
period that the chip may use outside the block. The budgets are the same in every mode. Minimum
delays are 0.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``in_valid``, ``in_va``, ``in_tag``, ``in_td``, ``in_access``; ``in_ready``
     - ``clk``
     - 380 ps
     - 470 ps
   * - ``out_valid``, ``out_pa``, ``out_tag``, ``out_key``, ``out_status``; ``out_ready``
     - ``clk``
     - 380 ps
     - 470 ps
   * - ``mem_*``
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` (chain 7 on ``pclk``, the others on ``clk``)
     - chain's clock
     - 380 ps
     - 470 ps
   * - ``test_mode``, ``scan_en``; ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 380 ps
     - 470 ps
   * - ``rst_n``, ``presetn``, ``pwr_cc_ack``, ``mbist_start``; ``pwr_cc_req``
     - none
     - 943 ps to the first synchronizer stage
     - 943 ps from its register

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - settings
   * - ``func_cc_on``
     - 943 ps
     - ``test_mode`` and ``scan_en`` 0
   * - ``func_cc_off``
     - 943 ps
     - ``test_mode`` and ``scan_en`` 0, clamp enable held at 1, so no path leaves PD_CC
   * - ``scan_shift``
     - 10 ns
     - ``test_mode`` and ``scan_en`` 1

The hand-off has one SDC for each mode, written by the timer on the final layout, so that each
budget stands against the measured clock arrival. On FE6's layout (SO19) the mean arrival at the
``clk`` port registers is 656 ps at SS, 467 ps at TT and 358 ps at FF, and 178 ps for ``pclk`` at
SS. The
Liberty views at SS and FF are written on the propagated clock tree of the same layout.

Sector read port
----------------

- The responder must answer every read within 256 ``clk`` cycles of the cycle in which
  ``mem_req_valid`` and ``mem_req_ready`` were both high. This bound is what makes the quiet
  period after a core reset long enough, so that no response of a read issued before the reset
  arrives once IDs are reused.
- Responses may come in any order. ``mem_rsp_valid`` is never back-pressured.
- A response is dropped and counted in ``DROP_COUNT`` if its ID is not outstanding.
- At most eight reads are outstanding, IDs 0 to 3 for the page-table walker and 8 to 11 for the
  ownership walker.

Test
----

The block has eight scan chains, each within one domain and one clock. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and inverts at every register. Lengths are those of F12.

.. list-table:: Scan chains (F12)
   :header-rows: 1

   * - chains
     - domain
     - clock
     - registers
   * - 0 to 4
     - AON
     - ``clk``
     - 1927 each, 1928 in chain 4
   * - 5 and 6
     - PD_CC
     - ``clk`` through the region clock gate
     - 629 and 630
   * - 7
     - AON
     - ``pclk``
     - 89

- Scan shift runs both clocks at 10 ns with ``test_mode`` and ``scan_en`` high, both static.
  ``test_mode`` opens the region clock gate and ``scan_en`` the gates that synthesis inferred.
- PD_CC must be powered up through APB (``CTRL.cc_enable``) before ``test_mode`` rises, because
  chains 5 and 6 leave through clamps, which are open only then. With VDD_CC off their
  ``scan_out`` reads 0.
- While ``test_mode`` is high the registers behind ``pwr_cc_req``, the clamp enable and the
  region reset hold their value and are on no chain, so shifting never toggles the request.
- A core reset in test mode must be followed by another core reset after ``test_mode`` falls.
  Without it ``pwr_cc_req`` stays high and the sequencer waits for an acknowledge that never falls.

Memory BIST runs March C- on all eight macros at once. It starts on a rising edge of the
synchronized ``mbist_start`` or from ``BIST_CTRL``. ``mbist_done`` rises when BIST ends and stays
high until the next start, and ``mbist_fail`` then tells whether any macro that was run failed.
``BIST_STATUS`` gives the result per macro. With PD_CC off the four ownership macros are reported
as not run. An edge of ``mbist_start`` less than two ``clk`` cycles after ``rst_n`` rises is
ignored, and one more than four cycles after it starts BIST. The pin must stay low and then high
for at least two ``clk`` cycles each.

Hand-off views
--------------

``make handoff`` writes the views from the final database and its GDS, and ``make check-handoff``
checks each of them against that database.

.. list-table:: Views
   :header-rows: 1

   * - view
     - file
     - check
   * - layout
     - ``pastoral_otc.gds``
     - equals the flow's GDS
   * - netlist
     - ``pastoral_otc.v``, without taps, fill, decap and end caps
     - every port, and the database's cell count less those cells
   * - power-aware netlist
     - ``pastoral_otc_pg.v``, every cell with its supply pins
     - every port and supply, every cell, each on VSS
   * - power intent
     - ``pastoral_otc.upf``
     - equals the project's UPF, and ``make check-upf`` reads it against the power-aware netlist and the database
   * - abstract
     - ``pastoral_otc.lef``
     - the database's pins with their directions, and the die's size
   * - timing models
     - ``pastoral_otc_ss.lib`` (0.63 V, 100 C), ``pastoral_otc_ff.lib`` (0.77 V, 0 C)
     - the corner's conditions, and every signal port with its direction
   * - parasitics
     - ``pastoral_otc_ss.spef``, ``pastoral_otc_tt.spef``, ``pastoral_otc_ff.spef``
     - every net with a load is covered
   * - constraints
     - ``sdc/pastoral_otc_func_cc_on.sdc``, ``_func_cc_off.sdc``, ``_scan_shift.sdc``, with the source files beside them
     - each mode's clock periods and case settings
   * - drop maps
     - ``ir/VDD.png``, ``ir/VDD_CC.png``, ``ir/VSS.png`` and ``ir/drop.txt``
     - each rail's picture, and its worst drop in the figures

Each SPEF is extracted in a session of its own. The kit's extraction rules hold one RC corner, so
the three files carry the same parasitics and differ only in their date. The drop maps are drawn
from the pin voltages of sign-off's ir check where its run holds them, and otherwise from the
placement estimate, and ``drop.txt`` names which.

The views of release 1.2 are those that FE6 built on its final layout (``make signoff`` at
``e597b4a``). Every view passed its check there, and the drop maps are drawn from SO19's pin
voltages over the workload's sustained stream (VSS 2.33%, VDD 1.19%, VDD_CC 0.54%), and the UPF
check passed with 111 clamp gates (109 AND, 2 OR), each enabled by ``u_power_seq.clamp_q_reg``.

In SO19, on FE6's layout, setup and hold are met in every mode and corner: setup +15.2 ps at
SS, hold +17.0 ps at SS, +14.0 ps at TT and +3.2 ps at FF at the worst. The ``clk`` port
registers lie within 42.4 ps of their mean at SS (47.15 ps allowed), and no pin exceeds the
0.32 ns slew limit (worst 0.276 ns at SS). The port budgets count from that mean, so a top that
clocks the block with a different insertion delay must move them by the difference.

Estimates
---------

The macro Liberty is typical-only. The following figures rest on it, with a 10% derate on the
macro's delays, and are estimates:

- every setup and hold figure of a path that starts or ends at a macro pin (the TLB read and
  resolve, stages 1 and 2, the ownership read and resolve, stages 3 and 4, and BIST);
- the macros' share of the block's power, 51.95 mW of 70.81 mW over the sustained stream in
  SO19;
- the static drop of every rail, which follows from that power.

Releases
--------

Release 1.2 is the design of these notes. With CC on, a request whose granule is blocked leaves
with status 6 (granule blocked), and the fault log records it with ``FAULT_INFO`` status 6. The
precedence is bus error, page fault, permission fault, granule blocked, ownership fault. With CC
off no granule is checked, and code 7 is never sent.

Software tells the releases apart by the low byte of ``ID``, the revision. The upper three bytes
name the block and are the same in every release.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - ``ID``
     - revision
     - blocked granule with CC on
     - layout
   * - 1.0
     - 0x4F54_4301
     - 0x01
     - status 2, logged as 2
     - F17v (SO13)
   * - 1.1
     - 0x4F54_4302
     - 0x02
     - status 6, logged as 6
     - F17v with a functional ECO, F17e4 (SO18)
   * - 1.2
     - 0x4F54_4303
     - 0x03
     - status 6, logged as 6
     - its own, from its RTL at the same outline (FE6, SO19)

A driver that serves every release reads ``ID`` once after a core reset, no earlier than 132
``clk`` cycles and three ``pclk`` cycles after ``rst_n`` rises (Clocks and resets). From
revision 0x02 on it treats status 6 as an access to retry once the granule has been reassigned,
and status 2 as a violation. On revision 0x01 a status 2 can be either, and the
driver has to read the granule's state in the ownership table to tell them apart.

Releases 1.1 and 1.2 give the same results at every port and register apart from ``ID``. The
blocked flag of the check stage's verdict is a PD_CC output that passes the verdict's clamp in
PD_AON with clamp value 0, so a clamped region can never give status 6, and the UPF names it among
that clamp's ports. Release 1.1 keeps release 1.0's ports, pin positions and outline, and its
region chain behind ``scan_in[6]`` is one register longer (631 registers against 630). It also
keeps four points of the check stage's logic that no port can observe, which release 1.2 removes
(Pastoral-OTC specification, Check stage).

Open items
----------

- The Liberty views are written one corner a session (``views.mk``), so that a second corner's
  clock-to-output cannot enter the first corner's view, and from a copy of the ``func_cc_on``
  constraints with every ``set_driving_cell`` taken out, since OpenROAD's timing model writer
  counts the driving cell of the clock port into every arc. The views' arcs have not been
  compared with flat timing of the block in a top, so a top that times hold against them has no
  measured margin for the difference.
