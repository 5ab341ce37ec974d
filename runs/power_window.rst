Power over the sustained stream
===============================

Sign-off took power and static drop from the activity of the whole ``workload`` run. That run
starts with the core reset, the sequencer's hold, the power-up with its region reset and
ownership clear, and the warm-up walks, and only its ``sustained_hits`` phase carries one request
a cycle. Every request reads all eight macros, so the average understated the current of
sustained checked traffic, which is what the drop limit is about (specification, Verification).

Window
------

The workload run now logs the cycle and time of every request that it gets accepted from the
warm-up on. After the sustained stream it prints the span from the stream's first to its last
accepted request as ``sustained_start_ns`` and ``sustained_end_ns``, and fails if any 1000
cycles of that span carry fewer than 1000 requests. ``[power]`` names the two figures as
``from_ns`` and ``to_ns``.

- B10 (``e3f3d45``, ``signoff run --only bench``): 16 of 16 items pass in 719 s. The workload's
  window runs from cycle 8042 to 11041 with 3000 requests, that is 7584 to 10411 ns. The whole
  run lasts 12,728 ns and accepts 7,107 requests, 0.53 a cycle on average.
- WC1 (``90786a2``, ``make -f sim.mk window-case``): the same run with ``+window_from_warm_up``,
  whose window starts at the warm-up, fails as it must::

    sustained window: cycles 2500 to 11543, 5606 requests
    ERROR [workload] sustained window: 34 requests in the 1000 cycles from cycle 4071
    BENCH FAIL
    window-case: the window check failed as expected

  The first try of WC1 at ``e3f3d45`` printed the stream's 3000 requests for the spoiled window,
  so the message now counts the requests inside the window.

Estimates on the placed database
--------------------------------

PE1 and PE2 ran ``signoff run --only power,ir`` on FE5's global-routing database (``5_1_grt.odb``,
no routed wires), over the window and over the whole run, to see how far the window moves the
drop before FE5 reached its final layout. Both ran at two jobs beside FE5's detailed routing (41
to 43 GB), and a watch stopped each when the free memory fell under 2.5 GB, before any figure.

PW1 and PW2 ran the same two checks on FE6's placed database (``3_place.odb``, ``e597b4a``)
before its router started. Both ended in an error, since sign-off extracts parasitics from routed
wires and found none, so neither gives power or drop. Their gate-level workload runs did finish,
and wrote the pin activities of the window (8347 to 11174 ns at the SDC's period of 0.943 ns) and
of the whole run. Over the window the ownership macros' chip enable is high in 99.96% of the
cycles, against 52% over the whole run, and the macros' clock pins toggle 2.12e9 times a second,
against 1.79e9. The macros' Liberty power is all on the clock pin, so their power follows the
gated clock and grows by about 18% from the whole run to the window, not in proportion to the
requests.

BM0 to BM7 ran the placement's drop estimate (``scripts/ir_estimate.tcl``, which now takes such an
activity file as ``ACTIVITY_TCL`` and the macros' added power as ``MACRO_MW``) on the same
database with the window's activities, each with one bump map (``BUMP_NETS``), at one thread
each beside FE6's global routing::

    BUMP_NETS="{south row} {north row}" PLACED_ODB=.../3_place.odb SDC=.../3_place.sdc \
      LIB_FILES="<typical Liberty>" ACTIVITY_TCL=<PW1>/activity/activity.tcl MACRO_MW=5.6 \
      SUPPLY_VOLTS=0.7 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 IR_REPORT=.../ir.txt \
      openroad -no_init -no_splash -threads 1 -exit scripts/ir_estimate.tcl

Each macro draws 5.6 mW on top of its Liberty power (1.83 mW in this estimate), so that the eight give about
1.18 times SO13's 50.2 mW. The layout is the same for every map: the floorplan reads only the
four VDD_CC sites, and the straps under every site are alike. The estimate's resistances and
power are not sign-off's, so only the comparison between maps counts. Rows run south to north.

===  ==================  ==================  ======  ======  ======  ==========================
run  south row           north row           VDD     VDD_CC  VSS     worst VDD / VSS point
===  ==================  ==================  ======  ======  ======  ==========================
BM0  VSS VDD CC CC VDD   VDD VSS CC CC VSS   1.79%   0.55%   2.30%   page-TLB way 0 / own. way 1
BM1  VSS VSS CC CC VDD   VDD VSS CC CC VSS   3.07%   0.55%   1.83%   page-TLB way 2
BM2  VSS VDD CC CC VSS   VDD VSS CC CC VSS   2.30%   0.55%   1.96%   egress, east edge / own. way 1
BM3  VSS VDD CC CC VDD   VSS VSS CC CC VSS   4.66%   0.55%   2.13%
BM4  VSS VDD CC CC VSS   VSS VSS CC CC VDD   4.63%   0.55%   2.14%
BM5  VDD VSS CC CC VSS   VSS VDD CC CC VSS   2.41%   0.55%   2.00%
BM6  VSS VSS CC CC VSS   VDD VDD CC CC VSS   2.71%   0.55%   2.20%
BM7  VSS VDD CC CC VSS   VSS VDD CC CC VSS   3.10%   0.55%   2.49%
===  ==================  ==================  ======  ======  ======  ==========================

The estimate draws 44.0 mW from VDD and 25.7 mW from VDD_CC, and VSS returns 69.7 mW. BM0 is the
map of the layout. VSS is worst at the ownership macros, whose return current crosses the fence
to the VSS sites west and east of it. Every map with four VSS sites lowers that drop. VDD then
needs its two sites in the two west columns and on different rows, beside the four page-TLB
macros: BM2 and BM5 are the only such maps, and the only ones whose worst rail is no higher than
BM0's. BM2 is map A of the first estimate (Power grid and bumps), whose VDD then read 4.46% at
15% activity everywhere; in this estimate the egress strip draws less, and VDD's worst point
moves there at 2.30%.

Sign-off on release 1.2's final layout
--------------------------------------

SO19 is the sign-off run of FE6 (``make signoff`` at ``e597b4a`` from an empty build, run record:
Release 1.2 first full flow), with the window. PW3, PW4 and PW5 ran ``signoff run --only
power,ir`` on the same final database (``6_final.odb``) from configurations that differ from the
committed one only in ``[power]``: PW3 leaves out ``from_ns`` and ``to_ns`` and so takes the whole
run; PW4 (window) and PW5 (whole run) feed the sources of BM2's map, two M9 points under each pad
as for the committed map. The gate-level workload's window runs from 8347 to 11174 ns (2827 ns,
2998 cycles) of its 13,268 ns. The power of each rail is the total that sign-off's drop
analysis gives for its net (``ir/NET.log``); the current is that power at 0.70 V.

.. list-table:: Power and static drop by rail on FE6's final layout (typical corner, 0.70 V)
   :header-rows: 1

   * - rail
     - whole run (PW3)
     - window (SO19)
     - worst point (both)
   * - VDD
     - 41.5 mW, 59.3 mA; 8.25 mV, 1.18%
     - 42.2 mW, 60.3 mA; 8.31 mV, 1.19%
     - ``clkbuf_5_26_0_clk_regs`` (149.8, 97.5), in the AON channel north of PD_CC
   * - VDD_CC
     - 26.5 mW, 37.9 mA; 3.49 mV, 0.50%
     - 28.7 mW, 41.0 mA; 3.76 mV, 0.54%
     - ownership macro way 0 (107.9, 60.0)
   * - VSS
     - 67.9 mW returned, 97.0 mA; 15.4 mV, 2.19%
     - 70.8 mW returned, 101.2 mA; 16.3 mV, 2.33%
     - ownership macro way 1 (139.6, 59.7)
   * - block
     - 67.95 mW (macros 50.2 mW)
     - 70.81 mW (macros 51.95 mW)
     -

The window raises the block's power by 4.2%, not in proportion to the requests (0.53 a cycle
over the whole run, one over the window), since the macros' power follows their gated clock,
which runs in most cycles of the whole run too. Every rail meets 2.4% over the window, VSS with
0.07 points to spare, so the grid and the bump map stay as they are.

BM2's map does not hold up in sign-off. It lowers VSS to 1.96% over the window (PW4) and 1.85%
over the whole run (PW5), but VDD rises to 3.31% and 3.14%, at ``clkbuf_repeat_6`` (202.9, 71.6)
in the east strip, whose nearest VDD site is then 130 um away. The estimate had read VDD's worst
in the east strip at 2.30%; its resistances and power are not sign-off's, and sign-off's figures
decide. Of the two maps, only the layout's meets the limit on every rail.

Not run
-------

- Sign-off's ``ir`` at the SS or FF corner: the drop limit and ``[power]`` use the typical corner.
- A drop figure at 1.25 times the window's power, which the specification's 3% refers to: drop is
  linear in current, so it is 1.25 times the figures above (VSS 2.91%).
