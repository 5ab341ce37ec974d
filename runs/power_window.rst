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

Estimates beside the router
---------------------------

PE1 and PE2 ran ``signoff run --only power,ir`` on FE5's global-routing database
(``5_1_grt.odb``, no routed wires), over the window and over the whole run, to see how far the
window moves the drop before FE5 reaches its final layout. Both ran at two jobs beside FE5's
detailed routing (41 to 43 GB), and a watch stopped each when the free memory fell under 2.5 GB
(22:43 and 22:47 UTC), before any figure. No power or drop figure over the window exists yet.

Not run
-------

- Power and static drop over the window on release 1.2's final layout, per rail, against the
  whole run on the same layout.
- The integration notes' supply currents and drop figures, the README's drop row and the
  hand-off drop maps still carry release 1.0's whole-run figures (SO4, SO13), and say so.
- If VSS misses 2.4% over the window, the grid at VSS is the cause to repair: VSS returns the
  current of both supplies through three sites, as many as VDD has (Power grid and bumps).
