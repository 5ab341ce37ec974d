Protocol models
===============

The miss queue, its walkers, install and release, invalidation and power-down decide whether
every translation gets exactly one correct answer. We check these rules with two Murphi models
in ``model/murphi``, written from the Pastoral-OTC specification (sections Slot pipeline, Miss
queue and walkers, Invalidation and Power domains) and run with the Debian package ``rumur``.

- ``otc_messages.m`` models the messages. Its rules are the events of the protocol, in any
  order that the specification allows.
- ``otc_pipeline.m`` models the slot pipeline cycle by cycle, stages 0 to 6, with the page TLB,
  the large-page TLB, the ownership cache and the miss queue.

``make -C model/murphi`` generates C with rumur, compiles it with ``cc -O2 -mcx16``, runs each
model on three threads with a limit of 300 s, and fails if a model reports an error, leaves a
required scenario unreached or runs out of time. ``make -C model/murphi bad`` builds each model
with one rule broken and fails unless every variant reports its expected error. Outputs go to
``build/model/murphi``.

Both models use the smallest size at which requests collide.

.. list-table:: Model sizes
   :header-rows: 1

   * - item
     - size
   * - trust domains
     - two, T1 and T2
   * - virtual pages
     - V1 and V2, two 64 KB pages in one 2 MB page (VA[20:16] differs)
   * - granules and keys
     - G1 and G2, keys K1 and K2
   * - access types
     - read and write (an atomic access needs the same kind of permission as a write)
   * - miss queue
     - two entries
   * - page TLB and ownership cache
     - one set of two ways each (every VPN and granule indexes the one set)
   * - large-page TLB
     - two entries
   * - requests
     - three per run (message model), three between idle points (pipeline model)

Memory is fixed for a run. In configuration 0, T1 maps the 2 MB page read-only, T2 maps V1 to G2
and leaves V2 unmapped, G1 is private to T1 with K1 and G2 is private to T2 with K2. In
configuration 1, T1 maps the 2 MB page writable, T2 also maps V2 read-only to G1, and G1 is
shared. The pipeline model adds configuration 2, in which both TDs use 64 KB pages, so that four
tags compete for the two ways of the page TLB. With these tables a 2 MB page holds granules of
two owners, one granule is reached by both TDs, a read and a write of one page get different
verdicts, and T2 sees a not-present leaf.

What the models check
---------------------

Every check is an invariant, an assertion in a rule, a deadlock check or a required scenario.

- Every accepted request gets exactly one result. Its status, physical granule and key equal
  those computed from the page and ownership tables by the specification's rules, and a pass
  never lets a TD reach a private granule of another TD. A bus error is accepted only on a
  request that walked.
- No table holds one tag twice: page TLB, large-page TLB and ownership cache (the pipeline model
  also asserts that no lookup hits two ways). No two live entries own a walk of the same page
  and TD, or of the same granule.
- Every waiting entry waits on a live entry that owns the walk, every walk has its owner, and
  no entry is freed while another waits on it or while a read that it started is outstanding.
- After an invalidation ends, no cache holds an entry that it held, or that a read in flight
  returned, when the invalidation began (message model). A cache hit on such an entry is an
  error at any time after that.
- Responses from before a core reset arrive only in the quiet period and are dropped, and every
  other response finds its read outstanding (message model).
- No deadlock. In the message model every rule uses up a budget or moves an entry, walk or slot
  forward, so every path ends, and a state without a successor must be at rest (empty queue,
  pipeline and walkers, no command running). In the pipeline model the clock always ticks, the
  request budget refills whenever the pipeline and the queue are empty, and a state that no
  input can change is a deadlock. At every idle point all accepted requests must have been
  answered.
- Results leave in slot order by construction (the pipeline is a shift register, and the
  message model's slots leave in the order they entered), so the models check only that a
  request leaves once, either at stage 5 as a hit or later in its release.

Required scenarios (Murphi ``cover``) make sure that the collisions are reached. Among them are
an allocation in the cycle in which its page's walk result is broadcast (R1), a request that
read the TLB before an install and allocates after it, one ownership lookup serving two entries
(R5), two entries of one 2 MB page holding different granules (R6 and S1), one page walk
giving a read a pass and a write a permission fault (S2), a stale leaf installed while an
invalidation drains (S3), a shared bus error (R2), responses from before
a reset arriving in the quiet period (R7), and power-down waiting for an ownership read.

Message model
-------------

The message model holds the two queue entries with their page and ownership parts, the page
walker with two walk IDs, the ownership walker with two walk IDs and the sector reads. A page
walk reads the level-2 entry, which is a 2 MB leaf, not present, or a pointer that is written
into the page-walk cache, and then the level-3 leaf. A walk whose TD has a page-walk cache entry
starts at level 3. Every read can return with or without a bus error, in any order.

The pipeline is an in-order queue of three slots. A slot does its table reads and writes when it
enters and its stage-5 work when it leaves, which keeps the specification's order of accesses to
each table and allows every interleaving of those accesses with broadcasts. Caches are held by
tag, and any entry can be lost to replacement at any time. An install of a tag that the cache
already holds is an error, because the real set would then hold it in two ways.

Each run may contain one command or reset: an invalidation by TD or by key (ingress stop, drain
of pipeline, queue and both walkers, one-cycle clear of the large-page TLB and page-walk cache,
then the sweep), a power-down (drain including the ownership walker, mode to CC off, ownership
cache lost), a power-up (drain, ownership clear, mode to CC on), or a core reset (everything
cleared, reads still at the responder become old, quiet period). Runs start in CC on or CC off.

It leaves out the following.

- Cycle timing, credits and the slot arbiter, which the pipeline model covers.
- Runs with two commands, for example a reset during an invalidation, because two commands
  took the model past five minutes.
- Levels 0 and 1 of the page table and the page-walk cache's replacement.
- Parity errors, BIST, APB timing, ``presetn`` and the power handshake with the power manager
  (``pwr_cc_req`` and ``pwr_cc_ack``), which involve no miss-queue state.

Pipeline model
--------------

The pipeline model runs one clock edge per rule. Each cycle chooses an ingress request or
none, and a walk result or none (page or ownership walk of either entry, with or without a bus
error). The walk result is on the broadcast bus in the cycle that the model chooses, and the
owner and every entry waiting on it take it at the end of that cycle.

- Stage 1 reads the page TLB (two ways, pLRU victim) and compares the large-page TLB. Page
  installs write there, and a 2 MB leaf is compared with the large-page TLB and written only
  if it is new.
- Stage 3 reads or writes the ownership cache (two ways, pLRU victim) with CC on.
- Stage 5 answers hits and permission faults, allocates, delivers ownership lookup results and
  frees the entry of a release. Allocation compares with the queue as it was at the start of
  the cycle and with the bus of that cycle.
- Stage 6 writes the egress FIFO.
- The queue holds one offer at a time (page install, ownership install, lookup, release, in
  that order of priority). The arbiter gives stage 0 to the queue when its offer was pending
  while a request was loaded, and ``in_ready`` follows the specification's credit rule on the
  egress FIFO and the miss queue.

It leaves out the following.

- Invalidation, power sequencing and reset, which the message model covers. The mode is fixed
  for a run (CC on or CC off).
- The sector port, read IDs and walk levels. A walk is one read that returns at any later
  cycle.
- Egress back pressure. ``out_ready`` is held high. With three requests between idle points
  the egress credit can never bind, so a stalled egress would only add states.
- Replacement in the ownership cache, since two granules fit in two ways.

Results
-------

Figures are from the runs of ``make -C model/murphi`` with rumur 2025.02.02 and three threads, on
a machine shared with other jobs. ``otc_messages`` ran on the files of the commit that added this
document, and ``otc_pipeline`` on those of the commit that moved its served marking to the end of
the grant cycle. Run times varied by about 20% between runs, while the state counts do not
change.

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``otc_messages``
     - 7,860,532
     - 30,207,325
     - 135 s
     - no error, all scenarios reached
   * - ``otc_pipeline``
     - 7,847,018
     - 13,933,858
     - 126 s
     - no error, all scenarios reached

``make -C model/murphi bad`` on the later of the two commits gave the following. Each error was
found in less than 20 s of checking.

.. list-table:: Broken rules
   :header-rows: 1

   * - model
     - rule broken
     - error reported
   * - ``otc_messages`` 1
     - the quiet period ends while the responder still holds a read from before the reset
     - response to a read from before the reset taken as the answer to a new read
   * - ``otc_messages`` 2
     - an ownership result is shared by all entries of a 2 MB page, not by granule
     - result differs from the tables
   * - ``otc_messages`` 3
     - a walk owner also takes another walk's 2 MB leaf
     - every started walk has its owner
   * - ``otc_pipeline`` 1
     - allocation does not compare with the broadcast bus
     - page waiters wait on a live walk
   * - ``otc_pipeline`` 2
     - an entry is freed when its release is granted
     - page TLB holds a tag once
   * - ``otc_pipeline`` 3
     - a lookup miss joins or starts a walk without copying a held result (the specification's
       present wording)
     - ownership waiters wait on a live walk

Counterexamples as bench scenarios
----------------------------------

Each counterexample below is a directed test. Cycle 1 is the first edge at which ``in_ready`` is
high with the block idle and the caches empty. A request in cycle n is accepted at the end of
cycle n. A walk result in cycle n is on the miss queue's broadcast bus in cycle n. The bench
answers the walk's last read L cycles earlier, where L is the RTL's delay from
``mem_rsp_valid`` to the broadcast, answers all earlier reads at once, and repeats the test with
that answer moved over three cycles either side, so that the collision is hit whatever L is.

The example tables use TD 1 and TD 2. The 2 MB page is VA 0x40_0000 to 0x5F_FFFF, with V1 at
0x40_0000 and V2 at 0x41_0000. TD 1 maps it to PA 0x0800_0000, so G1 is granule 0x0800 and G2
is granule 0x0801. TD 2 maps V1 to PA 0x0801_0000 (G2). G1 belongs to TD 1 with key 0x11, G2 to
TD 2 with key 0x22.

Ownership lookup meets the end of its granule's walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model with the specification's lookup rule. CC on, configuration 0 (TD 1's
2 MB page read-only, G1 and G2 private).

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1
     - TD 1 reads 0x41_0000 (2 MB leaf, granule G2)
   * - 7
     - it misses both TLBs and allocates, and its page walk starts
   * - 8
     - TD 2 reads 0x40_0000 (64 KB leaf, granule G2), and TD 1's 2 MB leaf is broadcast
   * - 9, 10
     - page install and ownership lookup slots for TD 1's entry
   * - 14
     - TD 2's request allocates, and its page walk starts
   * - 16
     - TD 2's leaf is broadcast while TD 1's lookup (a miss) is at stage 5. TD 1's entry starts
       the ownership walk of G2. TD 2's entry saw TD 1's still in lookup, so it asks for a lookup
   * - 17, 18
     - page install and ownership lookup slots for TD 2's entry
   * - 24
     - the ownership walk of G2 is broadcast while TD 2's lookup (a miss) is at stage 5

Expected: TD 1's request ends with an ownership fault, TD 2's with a pass at PA 0x0801_0000
and key 0x22, after exactly one read of G2's ownership entry. Under the present wording TD 2's
entry joins the walk that is ending, never gets its result, and ``in_ready`` stays low.

Ownership lookup just after its granule's walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model with the bus copy but without the copy from a live entry. CC on,
configuration 1 (TD 1's 2 MB page writable, G1 shared, TD 2 maps 0x41_0000 read-only to G1).

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1
     - TD 1 reads 0x40_0000 (granule G1)
   * - 8
     - TD 2 reads 0x41_0000 (granule G1), and TD 1's 2 MB leaf is broadcast
   * - 16
     - TD 2's leaf is broadcast while TD 1's lookup (a miss) is at stage 5, as above
   * - 23
     - the ownership walk of G1 is broadcast
   * - 24
     - TD 2's lookup (a miss, the install has not been written) is at stage 5

Expected: one read of G1's ownership entry, and both requests pass with key 0x11. Under the
present wording no walk of G1 is live in cycle 24, so TD 2's entry starts a second walk, and G1
is installed into both ways of the ownership cache.

Allocation in the broadcast cycle (R1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``otc_pipeline`` rule 1. CC off, configuration 1. TD 1 reads 0x40_0000 in cycles 1 and 2.
The first allocates in cycle 7, and its 2 MB leaf is broadcast in cycle 8, when the second
allocates. Move the broadcast over cycles 6 to 10. Expected: both requests get a bypass pass
with key 0, after one page walk.

Request that read the TLB before the install (free after stage 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``otc_pipeline`` rule 2. CC off, configuration 1. TD 2 reads 0x40_0000 in cycles 1 and 5.
The first allocates in cycle 7 and its leaf is broadcast in cycle 8. Its page install slot is
granted in cycle 9 and its release in cycle 10. The second read the page TLB in cycle 7, before
the install, and allocates in cycle 11, just after the first's release has entered stage 0, so
it must copy the first's leaf. Expected: one page walk, both requests get a bypass pass, and a third read of
0x40_0000 after the block is idle hits the page TLB once.

Response held across a core reset (R7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``otc_messages`` rule 1. TD 1 reads 0x40_0000 and misses. While its first page-table read
is outstanding, ``rst_n`` is held low for its minimum length. The bench holds that response and
returns it in the last cycle of the quiet period. After ingress opens, TD 1 reads 0x40_0000
again, and its walk reuses the read ID. Expected: no ``mem_req_valid`` during the quiet period,
the held response is dropped and ``DROP_COUNT`` reads 1, and the second request gets the leaf
of its own walk.

Two granules of one 2 MB page (S1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``otc_messages`` rule 2. CC on, configuration 0. TD 1 reads 0x40_0000 (G1) and, k cycles
later, 0x41_0000 (G2), for k from 1 to 24, so that the second request meets the first's entry in
every state from walking to released. The model's trace has the second miss the TLBs before
the 2 MB install and allocate while the first's entry holds G1's ownership result. Expected:
the first passes with key 0x11, the second ends with an ownership fault, and G1 and G2 are each
read once from the ownership table. Sharing the ownership result across the 2 MB page would
pass the second with G1's key.

Walk owner keeps its own read (S3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``otc_messages`` rule 3. CC off, configuration 1. TD 1 reads 0x40_0000 and 0x41_0000 back
to back. Both miss and start their own walks. The bench returns the first walk's 2 MB leaf and
holds the second walk's last read, then changes TD 1's level-2 entry in memory and writes an
invalidation of TD 1. Expected: both requests are answered, ``INVAL`` stays busy until the held
read has returned, and a read of 0x41_0000 after busy clears walks again and gets the new
mapping.

Rules we had to decide
----------------------

The specification does not state the following. The models use the choice given, and the RTL
should do the same or show that its choice is equivalent.

- An entry whose page part ends in a fault (not present, bus error or not permitted for its own
  access) settles no ownership part and is released once any install it owes is granted.
- An entry whose page part completes in a cycle settles its ownership part at the end of that
  cycle, against the queue as it was at the start of the cycle and the ownership bus of the
  cycle. Entries that settle in the same cycle do not see each other, so all of them ask for a
  lookup, which one lookup slot then serves.
- A granted lookup slot marks as served the entries of its granule that are in lookup at the
  end of the grant cycle, those that entered lookup in that cycle included. At stage 5 its
  result goes only to entries still in lookup. The RTL marks them in the cycle after the grant,
  against a registered copy of the granule, and offers no lookup in that cycle, which is what
  the model's offer, chosen after the marking, gives. The RTL leaves out an entry whose page
  was copied in the grant cycle, because its granule is written only at the next edge. That
  entry asks for a lookup of its own, and serving fewer entries is safe, because the result at
  stage 5 reaches every entry of the granule still in lookup.
- The queue holds one offer until it is granted, with page installs first, then ownership
  installs, lookups and releases, and the lower entry first. A release offer that waits for the
  egress credit holds back the offers behind it.
- The arbiter's turn is registered. The queue takes stage 0 in the cycle after a request was
  loaded while its offer was pending, and ``in_ready`` is low in that cycle.
- The replacement victim is the pLRU way even when the other way is invalid, because the valid
  bits are in the macros and an install slot does not read them. pLRU moves on every hit and
  install at the access stage.
- Power-up keeps ingress stopped and waits for the pipeline and the queue to drain before the
  ownership clear and the switch to CC on, as the rule that the mode changes only while both are
  empty requires.

Proposed change to the specification
------------------------------------

In Miss queue and walkers, Walk results, the sentence on a lookup miss should read: "On a miss,
the entries still in lookup settle by the allocation rule. They copy the result from the
ownership bus in that cycle or from a live entry of that granule that holds it, else they join
a live walk of that granule, and only if neither exists does the slot's entry start a walk that
the others join." Both counterexamples above pass with this rule, and the models check it.
