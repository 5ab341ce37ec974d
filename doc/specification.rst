Pastoral-OTC specification
==========================

Pastoral-OTC is the confidential-computing translation checker of one GPC of the GPU MMU. It
takes translation requests from the L2 TLB stage on the west edge, finds the physical page in a
page TLB, finds the owner of the 64 KB physical granule in an ownership cache, compares that
owner with the requesting trust domain (TD) and sends the request east with its physical address
and encryption key ID, or with a fault. Misses wait in a miss queue while a page-table walker
and an ownership-table walker read memory through one 256-bit sector read port on the north
edge. APB on the south edge carries the mode, invalidation, the fault log, power sequencing and
memory BIST.

The ownership side (ownership cache, ownership walker, check stage and the ownership BIST
comparators) sits on the switched supply VDD_CC in the power domain PD_CC. Everything else is
on the always-on supply VDD (PD_AON). The block is one flat ASAP7 level, ``pastoral_otc``, with
PD_CC in a fenced region.

The ports and registers are given in the interface document (Pastoral-OTC interface). This
document gives the behaviour behind them, the sizes and margins, the floorplan and the clocking.

Formats
-------

We use 64 KB base pages, so one page is exactly one ownership granule, and 2 MB large pages.

.. list-table:: Address fields
   :header-rows: 1

   * - field
     - bits
     - use
   * - VA
     - 48
     - page TLB index VA[23:16], tag VA[47:24]
   * - VPN
     - VA[47:16]
     - miss-queue match for 64 KB pages
   * - large-page number
     - VA[47:21]
     - large-page TLB match
   * - PA
     - 44
     - ``out_pa`` is {PPN, VA[15:0]} or {PA[43:21], VA[20:0]}
   * - granule
     - PA[43:16]
     - ownership cache index PA[23:16], tag PA[43:24]

.. list-table:: Access type (``in_access``)
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - read
   * - 1
     - write
   * - 2
     - atomic
   * - 3
     - reserved, ignored

A request with several bits set needs the permission of each of them. A request with none of bits 0 to 2 set is judged as a read.

.. list-table:: Result status (``out_status``)
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - pass
     - CC on, owner check passed, ``out_key`` is the granule's key ID
   * - 1
     - bypass pass
     - CC off, page found and permitted, ``out_key`` is 0
   * - 2
     - ownership fault
     - CC on, the granule's owner or state denies the access and the state is not blocked
   * - 3
     - page fault
     - a page-table entry on the walk was not present, or a leaf stood above level 2
   * - 4
     - permission fault
     - the leaf does not permit a write or atomic access that was asked for
   * - 5
     - walk bus error
     - ``mem_rsp_err`` on a read of either walk
   * - 6
     - granule blocked
     - CC on, the granule's state is blocked

Code 7 is never sent. On every fault ``out_pa`` and ``out_key`` are zero. The order of
precedence is bus error, page fault, permission fault, granule blocked, ownership fault.

A blocked granule is one that is being reassigned, so software retries the access later,
whereas an owner mismatch is a violation. The blocked granule has a code of its own so that
software can tell the two apart. With CC off no granule is checked, so code 6 is never sent.
Release 1.0 sent code 2 for both (Releases).

Page table
~~~~~~~~~~

Each TD has a root entry in a root table at ``PT_ROOT_BASE`` + TD x 8. The root entry points to
a level-0 table. The walk has four levels.

.. list-table:: Page-table levels
   :header-rows: 1

   * - level
     - index
     - entries
     - leaf allowed
   * - 0
     - VA[47:39]
     - 512
     - no
   * - 1
     - VA[38:30]
     - 512
     - no
   * - 2
     - VA[29:21]
     - 512
     - yes, 2 MB page
   * - 3
     - VA[20:16]
     - 32
     - always a leaf, 64 KB page

Every entry (root entry included) is 64 bits.

.. list-table:: Page-table entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - present
   * - 1
     - leaf (read at level 2 only, ignored at level 3, a page fault at the root and at levels 0 and 1)
   * - 2
     - write permitted
   * - 3
     - atomic permitted
   * - 43:12
     - next-table address [43:12], or the page address ([43:16] for 64 KB, [43:21] for 2 MB)
   * - others
     - ignored

Reads are always permitted for a present leaf. The entry address of level n is the table address
plus index x 8. One sector read returns 32 bytes, so the walker reads ``mem_req_addr`` =
address[43:5] and takes the 64-bit word at address[4:3].

Ownership table
~~~~~~~~~~~~~~~

The ownership table is a flat array at ``OWN_BASE``, one 64-bit entry per granule, at
``OWN_BASE`` + granule x 8 (modulo 2^44). Bits 7:0 hold the owner TD, bits 15:8 the key ID and
bits 17:16 the state. Other bits are ignored.

.. list-table:: Granule state and check
   :header-rows: 1

   * - state
     - name
     - passes
   * - 0
     - shared
     - every TD and every access
   * - 1
     - private
     - the owner, every access
   * - 2
     - private read-only
     - the owner, reads alone
   * - 3
     - blocked
     - nobody

With CC on, a request that its granule's state does not pass leaves with status 6 when the state
is blocked, whoever the owner is, and with status 2 otherwise. Only a lookup that hits or an
ownership walk that ends gives the state, because a lookup that misses sends nothing and waits
for the walk, so a miss can never give status 6.

Memories
--------

.. list-table:: Memory entry formats (64 bits each)
   :header-rows: 1

   * - memory
     - bits
   * - page TLB way
     - [0] valid, [24:1] VA[47:24], [32:25] TD, [60:33] PPN[43:16], [61] write, [62] atomic, [63] parity
   * - ownership cache way
     - [0] valid, [20:1] PA[43:24], [28:21] owner, [36:29] key ID, [38:37] state, [62:39] zero, [63] parity

The parity bit makes the XOR of all 64 bits zero. Every word with wrong parity that a lookup
reads adds one to ``PARITY_COUNT``, whether its tag matches or not. If a way whose tag matches
has wrong parity, the lookup of that cache counts as a miss, even when another way matches with
good parity. The large-page TLB then answers a page-TLB miss if it hits, and otherwise the walk
answers the request. A cleared word (all zero) has correct parity and valid 0.

The large-page TLB holds 24 entries in flip-flops (valid, VA[47:21], TD, PA[43:21], write,
atomic), fully associative, written at the first free entry, else round robin. The page-walk
cache holds 16 entries in flip-flops (valid, TD, level, VA prefix, table address [43:12]),
replaced round robin. The page TLB and the ownership cache replace by pseudo-LRU per set (three
bits a set, in flip-flops). The victim is the way that the pseudo-LRU bits name, even when
another way of the set is invalid.

Slot pipeline
-------------

The hit path is an in-order pipeline that never stalls. Every cycle one slot enters stage 0.
Each SRAM access belongs to a slot at a fixed stage, so the single-port macros need no other
arbitration.

.. list-table:: Slot kinds
   :header-rows: 1

   * - kind
     - source
     - work
   * - idle
     - none
     - nothing
   * - request
     - ingress
     - a translation
   * - release
     - miss queue
     - a translation that missed, with both results carried in the slot
   * - page install
     - miss queue
     - writes a leaf into the page TLB or the large-page TLB
   * - ownership lookup
     - miss queue
     - reads the ownership cache for one granule on behalf of waiting entries
   * - ownership install
     - miss queue
     - writes an ownership-table entry into the ownership cache
   * - TLB clear
     - sweep
     - writes all four page-TLB ways of one set to zero
   * - ownership clear
     - sweep
     - writes all four ownership ways of one set to zero
   * - scan read, scan write
     - sweep
     - invalidation of one set (read, then one idle slot, then write)

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - work
     - domain
   * - 0
     - slot register (ingress capture or internal slot)
     - AON
   * - 1
     - page-TLB macro access at VA[23:16]; large-page CAM compare; large-page install
     - AON
   * - 2
     - page-TLB resolve: tag, TD and parity compare, way select, large-page merge, PA and permission verdict
     - AON
   * - 3
     - ownership macro access at PA[23:16]
     - CC
   * - 4
     - ownership resolve: tag and parity compare, owner, key ID, state and hit registered
     - CC
   * - 5
     - check: verdict registered (CC); miss-queue allocation, lookup results and release retirement from the clamped stage-4 registers (AON)
     - CC, AON
   * - 6
     - egress register through the clamps, status select, skid FIFO
     - AON

The request payload (VA, tag, TD, access and the TLB result) travels stages 3 to 6 in AON
registers beside the region, so bypass translations never depend on VDD_CC.

Requests
~~~~~~~~

A request that hits the page TLB or the large-page TLB gets its permission verdict at stage 2.
If both TLBs hit, the page TLB wins. Then, at stage 5:

- a permission fault leaves at stage 6 without an ownership check;
- with CC off, a permitted hit leaves as a bypass pass with key ID 0;
- with CC on, a permitted hit whose granule hits the ownership cache leaves with the check's verdict;
- a TLB miss, or with CC on an ownership miss, allocates a miss-queue entry and sends nothing yet.

The hit latency is 6 cycles, from the clock edge that accepts ``in_valid`` to the edge that
raises ``out_valid`` for that request, in both modes. Results leave in slot order, and a miss
leaves after later hits.

Check stage
~~~~~~~~~~~

The check stage registers the verdict at stage 5 from the stage-4 ownership result, and the
egress picks the status at stage 6 by the precedence of the Formats section. The egress reads the
verdict only for a request or release slot that leaves with CC on and without a bus error, page
fault or permission fault, and such a slot always holds an ownership result. A request that
misses the ownership cache allocates a miss-queue entry instead of leaving, and a release with CC
on carries the result of its walk or lookup unless it ends in one of those faults.

.. list-table:: Verdict registers (PD_CC)
   :header-rows: 1

   * - register
     - next value
     - reset
   * - ``verdict_pass``
     - request or release slot, ownership hit, no ownership bus error, state passes
     - 0
   * - ``verdict_key``
     - the key ID when the next pass bit is 1, else 0
     - none
   * - ``verdict_blocked``
     - the stage-4 state is blocked
     - none

Only the pass bit is qualified and reset. Release 1.1 also gated the blocked flag by the slot
kind, by the ownership hit and by the ownership bus error, and reset it to 0. We removed these
four points, because no port can observe them:

- Slot kind. Only request and release slots leave, and the egress reads the flag for no other.
- Ownership hit. A lookup that missed reads as state blocked, so the flag is set on a miss. A
  request that misses with CC on never leaves, a release with CC on lacks an ownership result
  only when a bus error, page fault or permission fault comes first, and with CC off the status
  is bypass or a fault. The clamp also turns a lookup into a miss with state blocked, but it
  clamps the whole verdict to 0 at the same time, and the mode is CC off whenever the clamps are
  closed, since the sequencer sets the mode after the clamp release and clears it before the
  clamp. In test mode a core reset leaves the clamps open with the mode CC off, in which the
  verdict is not read.
- Ownership bus error. Only a release carries one, and the egress then sends status 5 from the
  release's own copy of the result.
- Reset value. The flag loads at every edge of the region clock, at the same edge as the slot's
  stage-5 registers. At an edge in the core reset the stage-5 slot register is reset too, so no
  slot leaves in the next cycle, and the sequencer's region reset acts only while the clamps are
  closed.

The key's reset goes for the same reason, since the egress takes the key only with status 0,
which needs the pass bit of the same edge. Neither register may carry an unknown into PD_AON.
When VDD_CC comes up both are unknown, in silicon and in the four-state power simulation. The
sequencer holds the region reset for 16 cycles with the region clock running, so from the second
of those edges both load from the reset stage-4 registers, and the clamps open only after the 256
ownership clear slots that follow. The power run on the RTL checks this (Verification, Mutants).

After the region reset the flag stays known, because stage 4 loads a constant on every slot that
reads no ownership word. A release carries its own result in the always-on payload. A lookup
result is taken only by an ownership lookup and by a request that hits a TLB without a permission
fault. Every other slot has no lookup and so no lookup hit, and the stage-4 state loads blocked.
Requests read the ownership macros in both modes, so a request accepted with CC off in the last
cycles of the region reset can read a word not yet written since VDD_CC came up and load an
unknown flag. That flag stays behind the closed clamps, and the drain and the 256 clear slots
that follow load the constant before the clamps open. From then on every word has been written,
so every lookup reads a known word. The pass bit and the key likewise load 0 on every slot that
is not a request or release. The flag therefore needs no gating by slot kind or by the hit.

Credits
~~~~~~~

``out_ready`` never stalls the pipeline. Stage 6 writes an 8-entry skid FIFO, whose head drives
the egress ports. ``in_ready`` is registered. It is high in a cycle only if, at the edge before,
the egress FIFO had room for every request and release slot in stages 0 to 5 plus one more, the
miss queue had a free entry for every request slot in stages 0 to 5 plus one more, ingress was not
stopped, no internal slot had been granted for that cycle, and the core was out of reset and its
initialisation. At the edge that loads it, a slot granted to ingress counts as a request slot
even when ``in_valid`` was low, so ``in_valid`` reaches only the stage-0 registers. A release
slot is granted only under the same egress rule.

Internal slots
~~~~~~~~~~~~~~

The slot arbiter chooses stage 0 for the next cycle. A sweep, when running, takes every slot
(ingress is stopped first). Otherwise a pending miss-queue slot wins over ingress if the slot
just granted was a request, so hits run one a cycle while the miss queue is idle, and the miss
queue gets at least every other slot while it has work. The miss queue offers installs ahead of
lookups and releases.

Miss queue and walkers
----------------------

The miss queue has ``MQ_DEPTH`` entries (12, accepted range 12 to 20) in flip-flops, one
allocation port at stage 5. Each entry keeps the request (VA, tag, TD, access), a page part and,
with CC on, an ownership part.

.. list-table:: Entry states
   :header-rows: 1

   * - part
     - state
     - meaning
   * - page
     - walk
     - the entry owns a page walk
   * - page
     - wait
     - the entry waits for the page walk of another entry, whose index it holds
   * - page
     - done
     - leaf known (PPN or 2 MB base, permissions), or a page fault or bus error
   * - ownership
     - none
     - CC off, nothing needed
   * - ownership
     - need page
     - the PA is not known yet
   * - ownership
     - lookup
     - waiting for an ownership lookup slot for its granule
   * - ownership
     - walk
     - the entry owns an ownership walk
   * - ownership
     - wait
     - the entry waits for the ownership walk of another entry
   * - ownership
     - done
     - owner, key ID and state known, or a bus error

Allocation
~~~~~~~~~~

A slot that allocates is compared, in the allocation cycle, with every live entry and with the
result on the broadcast bus in that cycle. For the page part:

- a live entry of the same TD holding a present leaf that covers the VA (same VPN for a 64 KB
  leaf, same VA[47:21] for a 2 MB leaf), or such a leaf on the bus, is copied;
- a live entry of the same VPN and TD holding a page fault or a bus error, or such a result on the
  bus, is copied;
- otherwise a live entry that owns or waits for a walk of the same VPN and TD is joined (wait);
- otherwise the entry starts a walk and owns it.

The ownership part of a TLB-hit allocation is settled by the same rule on its own granule: copy
from a live entry or the bus, else join a walk of that granule, else ask for an ownership lookup.
An entry that copies its page part also copies or joins the ownership part of the entry it copied
from. An entry whose page part ends later asks for an ownership lookup without a compare, and
the lookup's result at stage 5 joins it to a live walk of its granule where there is one. Ownership results are shared only between
entries of equal granule. For a 2 MB leaf each entry's granule is {PA[43:21], VA[20:16]}.

A walk owner takes only its own walk's result, never another walk's broadcast, so an entry is
never released while a read that it started is outstanding. Two walks of different VPNs can end
in the same 2 MB leaf. Both entries get it, and the second install finds the leaf already in
the large-page TLB and writes nothing.

Walk results
~~~~~~~~~~~~

Every sector response is registered once at the north port and sent to its walker by
``mem_rsp_id[3]``. When a walk ends, its result is broadcast with the owner's entry index. The
owner and every entry waiting on that index take it. A page result carries the leaf with its
permissions, and each entry judges the permissions against its own access type, so a read that
joins a write's walk can pass while the write faults. Every present leaf is installed, even if the
request that started the walk is not permitted. Not-present leaves and bus errors are shared but
never installed.

An ownership lookup slot reads the cache for one granule. In the cycle after its grant, every
entry then in lookup with that granule marks itself as served by it, and no other lookup is
offered in that cycle. At stage 5 the result goes to every entry of that granule still in
lookup. On a hit they are done. On a miss they settle by the allocation
rule: they copy the result from the ownership bus in that cycle or from a live entry of that
granule that holds it, else they join a live walk of that granule, and only if neither exists
does the slot's entry start a walk that the others join.

Installs, release and free
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The walk owner asks for an install slot for a present leaf or an ownership entry. Its own
  release is not offered before its install slot has been granted, so any slot that read a
  cache before the install is ahead of the owner's release in the pipeline.
- An entry is released once its page part is done and its ownership part is done or none, or as
  soon as its page part ends in a fault. The release slot carries the leaf, the permissions, the
  owner, key ID, state and any fault, and the check stage judges it like a hit.
- An entry is freed only when its release slot leaves stage 5. Until then it still answers the
  allocation compare, so a request that looked up a cache before the install finds the result.

Walkers
~~~~~~~

The page-table walker runs up to four walks at once, with IDs 0 to 3. A walk starts with a look
in the page-walk cache for the deepest non-leaf entry of the TD and VA (root pointer, level 1, 2
or 3 table), and otherwise reads the root entry. Each present non-leaf entry is written into the
page-walk cache. The ownership walker runs up to four walks at once, with IDs 8 to 11, and reads
one entry a walk. The two walkers share the sector port through a round-robin arbiter, so at most
eight reads are outstanding. Responses return in any order and are always accepted.

A response that arrives while the core is in reset is dropped. A response whose ID is not
outstanding, or that arrives during the quiet period, is dropped and counted in ``DROP_COUNT``. After ``rst_n`` the walkers issue no read for a quiet
period of 256 cycles, which is the longest read latency that the responder may have (see the
integration notes).

Invalidation
------------

An invalidation names a TD or a key ID. It stops ingress and waits until the pipeline, the miss
queue and both walkers' outstanding reads are empty. For a TD, it then clears that TD's
large-page TLB and page-walk cache entries in one cycle. It then sweeps all 256 sets with a scan
read, an idle slot and a scan write, which clears the page-TLB ways of the TD and the ownership
ways whose owner is that TD (or, for a key ID, whose key ID matches). The ownership ways are
swept only with CC on. Scan reads add nothing to ``PARITY_COUNT``, and the scan write also clears
every word with wrong parity in the ways that it sweeps. ``INVAL`` reads busy until the sweep
has left the pipeline, and ingress then opens. A request accepted after busy clears never uses an entry of the invalidated TD or key
that was present before.

Power domains
-------------

PD_CC holds the ownership cache with its four macros, the ownership walker, the check stage and
the ownership BIST comparators. Every PD_CC output passes an ``otc_iso_clamp`` in AON. Ownership
results and the verdict clamp to deny (miss, state blocked), the walker's request valid and
result valid clamp to 0, the BIST comparators to not run, and everything else to 0. The
verdict's blocked flag clamps to 0 with its pass bit and key, so a clamped verdict can never give
status 6. The clamp enable and the region reset are registers of the sequencer that reset to
clamped and asserted.

The UPF declares PD_CC by its RTL instance, ``u_cc``. Cells that the flow adds (repair buffers,
taps, tie cells and the PD_CC spare cells) stand outside ``u_cc`` and belong to PD_CC by the
region's group or by standing inside the fence. The flow connects the power pin of every such
cell to VDD_CC, ``make check-upf`` counts them in PD_CC by the same rule, and the four-state power
run takes its list of region registers from the cells on VDD_CC in the database. A PD_CC spare
flip-flop that a change puts to use is therefore unknown while VDD_CC is off, like every other
region register. The hand-off's power-aware netlist carries every cell's supply pins, so the
domain of each flow-added cell can be read from it.

Sequencer
~~~~~~~~~

The sequencer runs on ``clk`` in AON.

- After ``rst_n`` it holds ``pwr_cc_req`` low for 2048 cycles, the longest time that the power
  manager may take to answer a change of the request, and then until the synchronized
  ``pwr_cc_ack`` is low. A power manager that was still answering a request withdrawn by the
  reset has then finished.
- Power-up, on ``CTRL.cc_enable`` going to 1: raise ``pwr_cc_req``, wait for the synchronized
  acknowledge, hold the region reset for 16 cycles with the region clock running, clear all 256
  ownership sets, release the clamps, then switch the mode to CC on.
- Power-down, on ``CTRL.cc_enable`` going to 0: stop ingress, wait until the pipeline, the miss
  queue and the ownership walker's reads are empty, switch the mode to CC off, clamp, assert the
  region reset, stop the region clock, drop the request and wait for the acknowledge to fall.
- The mode changes only while the pipeline and miss queue are empty. While PD_CC is off every
  permitted hit leaves as a bypass pass with key ID 0.

Resets
------

All flip-flops use a synchronous reset. Each clock has a two-flop reset synchronizer, so a reset
takes effect two or three edges after the pin falls.

.. list-table:: Reset lengths
   :header-rows: 1

   * - reset
     - minimum assertion
     - after release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 256 TLB clear slots and the 256-cycle sector quiet period run together with ``in_ready`` low, so ingress opens 260 cycles after release
   * - ``presetn``
     - 4 ``pclk`` cycles
     - APB accepts the next transfer
   * - region reset
     - 16 ``clk`` cycles, held by the sequencer
     - the 256 ownership clear slots

The core reset, counted from the assertion of ``rst_n`` until ``in_ready`` can rise, therefore
lasts at least 8 + 260 cycles, which covers the TLB clear and the quiet period.

- ``rst_n`` alone empties the pipeline, the miss queue, the egress FIFO and the walkers, clears
  both TLBs and the page-walk cache, sets the mode to CC off, clamps PD_CC and asserts its reset,
  and resets the register bank. Requests in flight are lost.
- The register bank refuses APB transfers during the core reset and for 128 ``clk`` cycles after
  its own reset ends, and the front end sees the end through its two-flop ``pclk`` synchronizer.
  The refusal therefore ends at the latest 132 ``clk`` cycles and three ``pclk`` cycles after
  ``rst_n`` rises. A refused transfer ends with ``apb_pslverr`` and has no effect. A transfer
  that the core served before the reset acted completes normally, even during the reset or the
  refusal. This relies on ``pclk`` being no slower than 40 ns.
- ``presetn`` alone resets the APB front end. A transfer already handed to the core completes
  there, and its response is dropped. The core keeps translating.

Commands
--------

- Only one command runs at a time. BIST goes first, then a power sequence, then an
  invalidation. A waiting invalidation also waits through a whole power sequence.
- A ``go`` written to ``INVAL`` while it is busy is ignored. A BIST start while BIST is busy is
  ignored.
- Power-up keeps ingress stopped from the end of the region reset until the mode is CC on.
  Power-down opens ingress again once the clamps and the region reset are on, before the
  acknowledge falls.
- An edge of ``mbist_start`` less than two ``clk`` cycles after ``rst_n`` rises is ignored, and
  one more than four cycles after it starts BIST, so a pin held high through reset starts nothing.
  The pin must stay low and then high for at least two ``clk`` cycles each. ``mbist_done`` stays
  high until the next start.

Test
----

Eight scan chains, each within one domain and one clock, are inserted after synthesis and
stitched by location after global placement.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - domain
     - clock
   * - 0 to 4
     - AON
     - ``clk``
   * - 5 and 6
     - PD_CC
     - ``clk`` through the region clock gate
   * - 7
     - AON
     - ``pclk``

- Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains invert at every register,
  because the kit's scan flip-flop has only an inverted output.
- The sequencer's request, clamp-enable and region-reset registers are left out and hold their
  value while ``test_mode`` is high. PD_CC is powered up before ``test_mode`` rises.
- A core reset in test mode must be followed by another core reset after ``test_mode`` falls.
  Without it ``pwr_cc_req`` stays high and the sequencer waits for an acknowledge that never falls.
- Chains 5 and 6 leave through a clamp, so their ``scan_out`` reads 0 while VDD_CC is off.
- ``scan_en`` opens the clock gates that synthesis infers, and ``test_mode`` opens the region
  clock gate. Both are static, 0 in the functional modes and 1 in scan shift.
- The scan ports are timed in every mode against the chain's clock: ``scan_in`` 380 ps in and
  ``scan_out`` 470 ps out. ``mbist_done`` and ``mbist_fail`` are 470 ps outputs on ``clk``.

Memory BIST runs March C- on all eight macros at once, from one AON controller with a comparator
per macro. It starts from ``BIST_CTRL`` or from ``mbist_start``. Before it takes the macros it
stops ingress and waits until the pipeline, the miss queue and the walkers' reads are empty.
Invalidation and power commands written during BIST wait until it ends. After BIST every page-TLB
set is cleared, and with CC on every ownership set, before ingress opens. With PD_CC off the
ownership macros are reported as not run.

Floorplan
---------

Outline
~~~~~~~

The outline was fixed at RTL freeze from the routed area of run F8 (``9bb95cc``), whose cells
and macros cover 14,302.8 um2. At 53% utilization that needs a core of 26,986 um2, which as a
2:1 rectangle is 232.3 x 116.2 um. We round it to whole sites (0.054 um) and rows (0.27 um).

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
     - derivation
   * - core width
     - 232.20 um
     - 4300 sites
   * - core height
     - 116.10 um
     - 430 rows
   * - utilization of F8's area
     - 53.06%
     - 14,302.8 / (232.20 x 116.10)
   * - margin
     - 2.16 um
     - 8 rows, one step of the macro grid
   * - die
     - 236.52 x 120.42 um
     - core plus twice the margin

The macro grid of 2.16 um is where rows (0.27 um) and M4 tracks (0.048 um) meet, so every macro
pin lies on a track. With that margin the core's vertical centre lies at y = 60.21 um, the
centre of the VDD_CC bump block, and the region can be centred on its bumps in both directions.
Each ``fakeram_256x64`` is 16.72 x 42.00 um (702.2 um2).

The fixed core is held to 53 +- 2% utilization. Utilization is the area of cells and macros over
the core area, with the spare cells counted and taps, fill and decap left out. ``make
check-utilization`` judges the whole band on the routed database. The floorplan check at
placement fails only above 55%, because the clock tree and the repair and hold buffers add area
after placement and never remove it. The design has grown since F8, and the spare cells take
0.40 points of the band:

.. list-table:: Utilization at global routing
   :header-rows: 1

   * - run
     - cells with spares
     - cells without spares
     - utilization with spares
     - utilization without spares
   * - SP1
     - 60,654
     - 59,684
     - 54.82%
     - 54.42%
   * - SP4
     - 59,830
     - 58,860
     - 54.56%
     - 54.16%

SP4's figures without spares were read by the utilization check from its global-route
database. Both runs stay within the band, SP1 by 0.18 points and SP4 by 0.44 points.

Macro rows
~~~~~~~~~~

The page TLB stands in the west half in two columns of two. A 10 um ingress strip lies between
the west edge and the first column, and a 20 um channel between the columns holds the tag
compare and way select. The west column is mirrored, so that both columns turn their pins to
the channel. The two rows are 4.32 um apart, about the core's middle on the macro grid.

The ownership cache stands in one row across PD_CC as two facing pairs (mirrored, plain,
mirrored, plain). Each pair keeps a 15 um channel between its pins for its compare logic, and the
two pairs stand 2 um apart, back to back. The ownership walker sits north of the row and the
check stage south of it.

.. list-table:: Macro placement (lower-left corners, floorplan at ``b00337e``)
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - ``u_page_tlb.u_way0.u_ram``
     - MY
     - 12.15
     - 15.12
   * - ``u_page_tlb.u_way1.u_ram``
     - MY
     - 12.15
     - 61.44
   * - ``u_page_tlb.u_way2.u_ram``
     - R0
     - 48.87
     - 15.12
   * - ``u_page_tlb.u_way3.u_ram``
     - R0
     - 48.87
     - 61.44
   * - ``u_cc.u_own_cache.u_way0.u_ram``
     - MY
     - 99.58
     - 38.88
   * - ``u_cc.u_own_cache.u_way1.u_ram``
     - R0
     - 131.27
     - 38.88
   * - ``u_cc.u_own_cache.u_way2.u_ram``
     - MY
     - 150.01
     - 38.88
   * - ``u_cc.u_own_cache.u_way3.u_ram``
     - R0
     - 181.76
     - 38.88

Region and channels
~~~~~~~~~~~~~~~~~~~

The width of PD_CC follows from its macro row: four macros, two pin channels of 15 um, the 2 um
gap between the backs and 2 um inside each edge, so 102.88 um, or 102.87 um on the site grid.
Its height is 70 um, with the lower and upper edges moved to VSS rails, every second row line,
since only VSS is common to both domains. The fence reaches half a row past those rails, so that
they belong to the region's grid alone.

.. list-table:: PD_CC and the AON space around it (floorplan at ``b00337e``)
   :header-rows: 1

   * - item
     - value
   * - fence
     - (97.58, 25.25) to (200.45, 95.72), 102.87 x 70.47 um
   * - centre
     - (149.01, 60.48), on the VDD_CC bump block at (149.0, 60.21)
   * - AON channel south
     - 23.1 um (at least 15 um, else the floorplan stops)
   * - AON channel north
     - 22.5 um
   * - centre, between the page TLB and the fence
     - 32.0 um, for the miss queue, page walker, sector port, sequencer, APB and BIST
   * - east strip
     - 33.9 um, for the clamps, bypass select and egress

The plan's estimate was about 95 x 70 um. The region came out wider because each macro is
16.72 um wide and the pin channels need their 15 um. The channels above and below keep the VDD
grid and the AON routing joined round the region. Cells under ``u_cc``, and the buffers, taps and
fill that the flow places inside the fence, take VDD_CC.

Pins
~~~~

Pins follow the data flow: ingress on the west edge next to the ingress registers, egress on the
east edge beside the clamps and the egress FIFO, the sector read port on the north edge above the
walkers, and APB, the power handshake, test, clocks and resets on the south edge above the
control logic. West and east pins stay 15 um clear of the core's corners. North and south pins
are kept between the east page-TLB column (x = 48.87 um) and the east edge of the fence, over the
logic that they serve. Each interface is one group in bus order, on M4 for the west and east
edges and on M5 for the north and south edges. The order along each edge and the positions are
given in the integration notes (Pastoral-OTC integration notes, Pins).

Grid
~~~~

Both domains have a grid of their own from the M1 rails to M9, built alike. The straps of PD_CC
run to its fence, VSS runs on across the boundary, and the VDD straps stop at the fence and join
round it through the channels. The macros' M4 rails meet the M5 straps above them.

.. list-table:: Rail pairs (width / pitch of a pair, um)
   :header-rows: 1

   * - layer
     - width
     - pitch
     - note
   * - M1, M2
     - 0.018
     - 0.54
     - on the cell rails
   * - M5
     - 0.216
     - 2.736
     - on the M3 track grid, so that each via stack's M3 pad keeps its spacing
   * - M6
     - 0.288
     - 2.7
     -
   * - M7
     - 0.544
     - 2.7
     - the widest that its width table allows
   * - M8, M9
     - 2.0
     - 6.0
     - the first power strap a quarter pitch before a bump site

The 6 um pitch of M8 and M9 divides the 48 um bump pitch, so every pad covers two or three straps
of each rail of its pair. The choice of widths and pitches came from the drop estimates at
placement (Power grid and bumps).

Bumps
~~~~~

On the 48 um array the die holds two rows of five whole 16 um pads. The south-west site stands at
(29.0, 36.21) um, so the columns lie at x = 29, 77, 125, 173 and 221 um and the rows at y = 36.21
and 84.21 um. The rows are centred on the core's middle, and the third and fourth columns centre
on x = 149 um, east of the core's centre (118.26 um), which places PD_CC east of centre with the
east strip beside it. Those four sites are VDD_CC and stand over the region. The other six are
shared between VDD and VSS as three each, placed so that both rails have a site in the west, the
centre and the east (map B of the estimate, Power grid and bumps). Over the workload's
sustained stream this map meets 2.4% on every rail, and the map with four VSS sites that the drop
estimate ranked best puts VDD over it in the east strip (run record: Power over the sustained
stream). The map with each site's
rail is given in the integration notes (Pastoral-OTC integration notes, Bumps).

Spare cells
~~~~~~~~~~~

Clusters of spare cells stand in both domains, so that a later change of function can be made in
the metal layers alone. A change takes its cells from the clusters nearest to it, cuts their
inputs from the tie cells and wires them between the nets that it changes. A new register takes
a spare flip-flop, whose clock pin is already on a leaf of its domain's tree. Spares that are not
used stay tied, and the base layers, the flavors and the place of every cell stay as they are.

We bound the distance from any row site of a domain to the centre of the nearest cluster of that
domain at 25 um (Manhattan), and every spare stands within 3 um of its cluster's centre, so a new
gate stands at most 28 um from the net that it changes. The wire out to the gate loads the changed
net's driver, and the new gate drives the wire back, 28 um or 4.8 fF each at the platform's
0.173 fF/um. By the SS Liberty tables at a 30 ps input slew (wire resistance left out):

- the new gate, an LVT ``NAND2x1``, takes 46.2 ps with the wire and one input load, against
  20.9 ps with the input load alone;
- the changed net's driver, taken as an RVT ``NAND2x1``, goes from 25.7 ps with one input load
  to 57.3 ps with the wire added.

A change through a cluster therefore costs 25.3 + 31.6 = 56.9 ps more than the same gate placed
beside the net (58.5 ps when OpenSTA times both gates together, since the driver's slower edge
also slows the new gate). A change on a path with less room uses a nearer cluster or drives the
wire with the cluster's buffer.

The clusters stand on a lattice of about 23 um in each domain's box: 10 x 5 points at 23.22 um
over the core for PD_AON, and 4 x 3 points at 25.72 x 23.49 um over the fence for PD_CC. A point
stays where three rows of its own domain run at least 1.5 um on each side of it. A point on a
macro or its halo, on the other domain or on a single row between two macros moves to the
nearest such place, unless a point already taken lies within half a pitch. A lattice leaves
every site within half a pitch of a point in each direction, 23.22 um (Manhattan) in PD_AON and
24.61 um in PD_CC, and the rest of the 25 um covers the points moved round the macros and the
fence. The floorplan check measures the bound on the placed design (24.07 um in PD_AON and
24.20 um in PD_CC in run SP4). This gives 38 clusters in PD_AON, in the channels, the ingress
strip, the page-TLB compare channel, the centre column and the east strip, and 10 in PD_CC: four
south and four north of the macro row and one in each compare channel.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - cell
     - PD_AON
     - PD_CC
     - use
   * - ``SDFHx1`` (RVT)
     - 1
     - 1
     - a new register
   * - ``INVx2``
     - 2
     - 2
     - inversion, a select for ``AO22``
   * - ``BUFx4``
     - 1
     - 1
     - a long wire, or hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 2 each
     - the cone of a new register
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - 1 each
     - compound terms
   * - ``AND2x2``, ``OR2x2``, ``AO31x2``
     - 1 each
     - 1 each
     - the gates of release 1.1's change
   * - ``AO22x1``
     - 1
     - 1
     - a 2:1 multiplexer with an inverter, since the kit has no multiplexer cell
   * - ``XOR2x1``
     - 1
     - 2
     - parity and tag compare, most of the logic of PD_CC
   * - ``TIELOx1`` (RVT)
     - 4
     - 4
     - ties, at most 10 inputs each

Release 1.1's change (run E11, Release 1.1 ECO on the 1.0 layout) falls into three places in two
domains, and each place has a cluster of its own domain within 25 um that holds its part:

- PD_CC, by the check stage: the blocked-flag register and five gates, four in its cone and an
  inverter on its output, since the scan flip-flop has only QN.
- PD_AON, by the clamps and the egress: the flag's clamp (an ``AND2`` on the clamp's inverted
  enable) and the ``AO31`` at bit 2 of the egress status.
- PD_AON, by the register bank: one ``AND2`` and one ``OR2`` on the read multiplexer's nets for
  bits 0 and 1 of ``ID``.

Synthesis folds the constant ``ID`` into the read multiplexer, so a new ``ID`` is made the same
way, with an ``AND2`` or an ``OR2`` on a net of that multiplexer, and every PD_AON cluster holds
both. We keep no ``ID`` tie cells in the RTL for this, because the flow's tie-fanout repair
rebuilds every tie cell before placement.

Every new net from PD_CC into PD_AON takes a PD_AON spare as its clamp, in the form of the
``otc_iso_clamp`` cells. A bit that clamps to 0 takes an ``AND2`` whose other input is the
inverted clamp enable of a nearby clamp (or a spare inverter on the enable), and a bit that
clamps to 1 takes an ``OR2`` on the sequencer's clamp enable itself (``u_power_seq.clamp_q``, 1
while clamped). The change names that spare in the UPF's isolation strategy. ``make check-upf``
fails on a PD_CC net that reaches PD_AON without a clamp and on a gate on the clamp enable that
the UPF does not name.

The plan holds 970 cells (38 x 20 + 10 x 21) of 107.4 um2. In run SP1 that is 1.60% of the
60,654 cells at global routing, and it takes 0.40 points of utilization (Outline).

- Flavor. A metal-only change can never swap a flavor, so the spare logic is LVT. Over the loads
  above it is 5 to 11 ps faster than RVT, and its 730 cells leak 0.99 uW at TT by the Liberty's
  default leakage values. The flip-flop is RVT like every register of the block, so that a new
  register holds like its neighbours.
- Ties. Each spare input is tied low through one of its cluster's ``TIELOx1``, in the same
  domain. Neither the SDC nor the kit's Liberty sets a fanout limit and the tie cell has no
  capacitance limit, so the fanout of 10 only keeps each tie net within its cluster.
- Flip-flops. D, SI and SE are tied low. The clock pin hangs on the ``clk`` root in PD_AON and on
  the region clock gate's output in PD_CC, where the tree builder takes it as a sink, so a change
  rewires only data pins and never a clock net. A tied clock pin would be an unclocked register,
  which ``check_setup`` reports at placement and sign-off rejects (run SP2). The spare flip-flops
  stay out of the scan chains. A new register that must be scanned is spliced into a chain of its
  own domain between two neighbours.
- Names. Every spare and spare tie is named ``otc_spare_<domain>_<cluster>_<cell>_<n>``, with the
  domain ``aon`` or ``cc``, and its tie nets ``otc_spare_<domain>_<cluster>_low_<n>``. Scripts and
  sign-off entries find them by ``otc_spare_*``. The PD_CC spares are not named under ``u_cc``.
  They belong to PD_CC by the region's group and fence, like every buffer that the flow adds there
  (Power domains).

The spares are created after the grid and before global placement, each on the free site
nearest its cluster's point, clear of other cells by the flow's padding. They are FIRM, so that
no placement or legalization moves them, and dont_touch with their tie nets, so that no repair
sizes, buffers or removes them. The flip-flops are marked only once the tree stands, because the
tree builder stops at a dont_touch sink (ODB-0370, run SP3). The threshold-voltage ECO and the
scan stitch pass over the spares by name. The same procedure inserts the plan into a placed or
routed database whose fill has been removed.

The floorplan check holds the placed spares to this plan: their count by domain and master, each
spare fixed, on its own side of the fence and on its domain's supply, within 3 um of its
cluster's centre (1.64 um at most in SP4), and every row site within 25 um of a cluster of its
own domain. The size check leaves the spares out of the planned cell count, utilization counts
their area (Outline), and the SLVT share is judged over the functional cells, since the spares
hold no SLVT and would only lower it. Each check prints its figures with and without the
spares.

Clocking
--------

The block has two clocks, ``clk`` for the core, the region and BIST, and ``pclk`` for the APB
front end. Both enter on the south edge. Each drives a tree of its own, built of ``BUFx8`` and
``BUFx12`` buffers, and the two never meet, since every crossing between them goes through the
four-phase handshake and its synchronizers. F12 (``4f0aca5``) has 10,987 registers, of which
89 are on ``pclk`` and 1,259 in PD_CC.

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's ``ICGx1``, either in an ``otc_clock_gate`` wrapper or inferred by
synthesis, and the balance step below may size it up. Synthesis gates every group of at least four registers that share an enable,
which gave 170 gates in F12, nine of them in PD_CC. ``scan_en`` opens these gates in scan shift.
The tree builder balances a gate's registers only coarsely against the ungated ones, so after the
tree is built a gate whose registers arrive more than 25 ps after the ungated registers' median,
and whose own stage takes more than 60 ps, is made stronger one size at a time while that helps.
A gate whose registers arrive more than 25 ps early gets buffers in front of its clock pin.

Region gate
~~~~~~~~~~~

PD_CC takes its clock through its own gate, ``u_cc_clock_gate``, which stands in AON outside the
fence. Its enable is the sequencer's region clock enable and its test enable is ``test_mode``.
The sequencer opens it when the acknowledge arrives, so that the region reset acts on a running
clock, and closes it at power-down after the reset has acted. The region's whole subtree is
therefore stopped while VDD_CC is off, and ``test_mode`` opens it for the region's two chains. The gate drives about 145 um of wire to the roots of the region's subtree,
so the balance step sizes it up (an ``ICGx2`` in F12).

SRAM clock pins
~~~~~~~~~~~~~~~

The eight macro clock pins are taken off the clock net before the tree is built, so that the
builder does not balance them as registers. Once the tree stands, each macro's ``clk`` is joined
to the register leaf net, behind buffers only, whose driver stands nearest its clock pin. Each
macro is then clocked with the registers around it that launch its address and capture its
output. The page-TLB macros hang on the ``clk`` tree and the ownership macros on the region's
subtree.

.. list-table:: Clock figures of F12 (SO4)
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - port register skew of ``clk`` at SS
     - 47 ps
     - 63.9 ps
   * - clock slew at TT
     - 60 ps
     - 68.9 ps
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     -
     - 586 / 410 / 309 ps

The skew and slew misses come from leaf nets that run up to 109 um from their buffer to the
registers behind scattered clock gates.

Verification
------------

We verify the block with a self-checking top-level testbench, written from this specification
and the interface document rather than from the RTL. It drives every port and keeps the page
tables and the ownership table in a memory image, from which a reference model predicts each
request's status, physical address and key at acceptance. The testbench checks every result
against that prediction, the latency and order of every request that must hit, every sector read
against the walks that may make it, the APB registers, the power handshake and the resets. Every
run ends by checking that every request was answered, that no read is still held and that the
parity count reads zero, or in the ``parity`` run the count that its faults must give.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - CC on, sustained hits with misses under them, which give the throughput and latency figures and the activity for power
   * - ``bypass``
     - CC off, page-walker faults at every level, sustained hits, the register map
   * - ``faults``
     - faulting requests among hits, the fault log and its interrupt, a full miss queue
   * - ``sharing``
     - shared page and ownership walks, large pages, the page-walk cache, replacement in both caches
   * - ``inval``
     - invalidation by TD and by key ID during traffic, with CC on and off
   * - ``power``
     - CC off, on and off under traffic with one hit latency, resets around the handshake, test mode
   * - ``resets``
     - each reset alone in mid-traffic, the first access after it, reads outstanding across a core reset
   * - ``reset_sweep``
     - each reset at its minimum length in each cycle of an APB transfer
   * - ``bist``
     - BIST from ``BIST_CTRL`` and from ``mbist_start`` with CC off and on, and the commands that wait for it
   * - ``backpressure``
     - ``out_ready`` back-pressure, sector-port stalls and the arbitration between both walkers
   * - ``parity``
     - words with bad parity planted in both caches, lookups that must miss them, the parity count after every request
   * - ``blocked``
     - status 6 on blocked granules after a walk and on a hit, its precedence, the fault log, CC off, a power cycle

Power and static drop are taken over the workload's sustained stream, from the first to the last
of its 3000 accepted requests, which the run prints as ``sustained_start_ns`` and
``sustained_end_ns``. The run fails if any 1000 cycles of that window carry fewer than 1000
requests.

In the runs other than ``blocked`` the random ownership entries make one granule in twenty
blocked for its own TD, so those granules leave with status 6, and any result with code 7, or
with code 6 for a request accepted with CC off, fails the run. Every run reads ``ID`` at its
start and expects the value of the interface document.

Replacement
~~~~~~~~~~~

The replacement rule of the Memories section is checked in every set of both caches at once, at
the end of the ``sharing`` run. A core reset and a power-up first leave both caches empty. Five
pages are then mapped for every set, each with the same index in the page TLB (VA[23:16]) and in
the ownership cache (PA[23:16]), and they are sent one round at a time, one page of every set a
round:

- four rounds of misses, so every set takes four installs with no other access to it between them;
- the same four pages again, which must all hit both caches in 6 cycles, because four installs
  into an empty set fill its four ways whatever its pseudo-LRU bits held;
- the fifth page, then pages two to five, which must all hit;
- the first page, which must miss, because after hits in install order the pseudo-LRU bits name
  the way of the first page.

An access to one set that moves the replacement bits of another set shows as a lost hit.

Parity faults
~~~~~~~~~~~~~

No port can write a word with bad parity, so our macro model flips stored bits on command. A run
that passes ``+fakeram_flip=TIME_NS:BIT:FIRST:LAST:PATH`` has bit BIT of words FIRST to LAST
flipped at TIME_NS in every macro whose instance path contains PATH. The path test works on the
RTL and on the netlists, where each macro's name is one escaped identifier, so the testbench
names nothing inside the design. Without the plusarg the model behaves as before. The ``parity``
run passes ``8000:40:0:15:u_ram``, which flips bit 40 of sets 0 to 15 in all eight macros at
8 us. Bit 40 lies in the PPN of a page-TLB word and in the zero field of an ownership word, so a
flipped word still matches its request.

The run turns CC on and maps two groups of 64 pages, four to a set. The first group has its
page-TLB words in sets 0 to 15 and its ownership words in sets 16 to 31, and the second group the
reverse.

- Four rounds of misses fill every set that the pages use, and all 128 pages must then hit, with
  the count at zero.
- The first group's leaves are then made not present, and the second group's ownership entries
  answer with a bus error. A lookup that used a faulty word would pass where the walk fails, and
  a failed walk installs nothing, so the faulty words stay.
- After the faults each page is sent alone. It must miss the faulty cache and end in a page fault
  or a bus error.
- The count is read after each of the 128 requests. A page of the first group adds 4, the TLB
  words of its set. One of the second group adds 8, four ownership words at stage 4 and four in
  the ownership lookup that its miss-queue entry asks for. The count ends at 768, after 48 carries
  out of its low four bits.
- An invalidation of the TD then clears the faulty words, and 32 more requests leave the count
  at 768.

A lookup counts all four words of its set, as the Memories section gives it. The run does not
reach a set in which a good and a faulty way match together, the bits
of the count above bit 9, or its saturation, which needs 2^32 - 1 words and stays excluded from
coverage.

Granule blocked
~~~~~~~~~~~~~~~

The ``blocked`` run turns CC on and gives each request below a status of its own, taken from
this specification, which the bench checks beside the model's prediction. Each page has a
granule of its own, so its first request walks both tables and the next one must hit both
caches in 6 cycles with no sector read.

- Sixteen pages over blocked granules, one for each of eight access types (none, read, write,
  read and write, atomic, read and atomic, all three, and write with the reserved bit), once with
  the requester as owner and once with another TD. Each gives status 6 after its walk and again
  on a hit.
- A 2 MB page whose granules are in turn blocked for the requester, blocked for another TD,
  private to the requester and private to another TD gives 6, 6, 0 and 2 over its 32 granules,
  after the walks and on hits.
- Precedence. A write or atomic access to a read-only page over a blocked granule gives 4, after
  a walk and on a hit, while a read of it gives 6. An ownership entry that reads blocked but
  whose sector answers with ``mem_rsp_err``, and a page walk that fails on the way to a blocked
  granule, give 5. A page over a blocked granule gives 6, and after its leaf is made not present
  and its TD invalidated it gives 3, while the granule stays cached. An owner mismatch and a
  write to a private read-only granule by its owner still give 2.
- An alias from a fresh TD walks its page and finds the cached blocked granule through an
  ownership lookup, with no ownership read, and gives 6.
- The fault log, with the interrupt enabled, holds two entries with ``FAULT_INFO`` status 6 and
  one with status 2 in the order of the results, and the interrupt rises and falls with it.
- With CC off the same requests pass in bypass (a permission fault stays 4), and no result has
  status 6.
- After a power-up the ownership cache is empty, so every blocked page walks the ownership table
  again and gives 6, then gives 6 on a hit, with the same results as before the power cycle.

Sector-port arbitration
~~~~~~~~~~~~~~~~~~~~~~~

The ``backpressure`` run ends with both walkers waiting for the sector port, with CC on. Four
page walks of fresh TDs and four ownership walks, of granules 4, 8, 12 and 16 of a large page
that hits the TLB, queue while ``mem_req_ready`` is held low. Their first reads are held, so each
walker has exactly four reads to issue. The port then takes one read in every 12 cycles, and
while both walkers still have a read to issue, each grant must go to the walker (``mem_req_id[3]``)
that did not take the one before. This catches mutant 20 of the current draw, which keeps the
arbiter's record of the last grant at the page-table walker, so that the ownership walker wins
every conflict and takes its four grants in a row.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic. SO4 (``4f0aca5``) left
the five below. The replacement test catches mutant 106 and the ``parity`` run mutant 0, which
sets bit 20 of the count at its first carry. With both, ``signoff run --only
lock,design,bench,coverage,mutants`` at ``f40f7e9`` catches 28 of 30 in the all-modules draw and
19 of 20 in the control draw (27 and 18 in SO4), with all 15 bench items, 99.88% of lines and
99.86% of branches. The ``parity`` run takes 22 us of simulated time and 0.1 s, and the ten runs
before it are unchanged. For the other three we found no input sequence, test mode included, in
which an output or a readable register differs, and the reasons follow the table.

.. list-table:: Survivors of SO4
   :header-rows: 1

   * - mutant
     - change
     - now
   * - 0
     - ``u_regbank.parity_count_q[20]`` inverted in the increment of the parity count's upper bits
     - caught by ``parity``
   * - 16
     - bit 3 of the reset value of ``u_cc.u_check.verdict_key`` inverted
     - gone with the reset (Check stage)
   * - 25
     - ``test_mode`` inverted at the test enable of the region clock gate
     - survives, caught by a netlist case
   * - 99
     - the ``UP_RESET`` decode of the sequencer's next region reset stuck at 1
     - survives, caught by a netlist case
   * - 106
     - the touch condition of the ownership cache's pseudo-LRU entry of set 45 stuck at 1
     - caught by ``sharing``

**Verdict key reset (16).** The egress takes the key only with the status pass, and pass needs
``verdict_pass``, which resets to 0 at the same edge, so the key's reset value can never reach a
port, test mode included. Releases 1.0 and 1.1 kept that reset in their frozen RTL. Release 1.2
removes it together with the blocked flag's four points (Check stage), so the draw no longer
holds this mutant.

**Region clock gate test enable (25).** ``test_mode`` reaches only the sequencer's held
registers and this pin. With ``test_mode`` low the mutant keeps the region clock running, but
the region reset is asserted whenever the sequencer's clock enable is low (it rises before the
enable falls at power-down, falls only after the enable rises at power-up, and a core reset sets
both at once), so the extra edges act on registers already in reset, and on macro contents that
the power-up clear then overwrites. With ``test_mode`` high the mutant lets the clock follow the
enable, which is high while PD_CC is on, as the Test section requires before ``test_mode``
rises. The one exception is a core reset in test mode: it clears the enable while the held
registers keep the region out of reset and unclamped. The block is then in CC off. There the
verdict is ignored, no ownership walk is issued and BIST leaves the ownership macros out, and
only the parity count takes a lookup result. A request with CC off that hits a TLB reads the
ownership macros (Check stage), so a faulty ownership word would be counted here, but no run
plants one in this state and the count stays zero. CC comes on again only through a core reset after ``test_mode`` falls and a power-up that resets
the region. The pin serves its function in scan shift, where the clock-enable register is itself
in an AON chain and shifts, and the test enable keeps the region clock running for chains 5 and
6. Only the netlist has those chains, so only the netlist scan shift simulation can show this
mutant. The spoiled case ``sim_region_gate_test_enable`` gives a copy of the final netlist the
mutant's change (the region clock gate's test enable reads ``test_mode`` through an inverter),
and ``make scan-flush`` fails on it: chains 5 and 6 never show the pattern, while the always-on
chains shift it through (runs MP1 and MP2, on release 1.1's and release 1.0's final netlists).
The case runs with the other netlist cases in every ``make signoff``.

**Power-up region reset (99).** The mutant releases the region reset whenever the sequencer's
counter reads 15 outside ``DOWN_RESET``: 15 cycles into the quiet period after a core reset and
at the end of the power-down, so the power-up no longer resets the region. In the RTL the region
keeps its registers while VDD_CC is off, and every power-up finds them as the last region reset
left them, since the power-down holds that reset for 16 cycles with the clock running and a core
reset with CC on acts on a running clock. Before the first power-up they hold their initial
values, which the testbench cannot choose. After a core reset in test mode the region runs out
of reset in CC off, but only its pseudo-LRU bits then outlive the drain and the 256 clear slots
of the next power-up. Those cannot be seen: from any value of the bits, four installs into an
empty set take four different ways, and once two installs have touched the set every bit has
been written, so the old bits choose only which of two equal ways an install takes. The region
reset at power-up serves its function in silicon, where the region's registers are unknown when
VDD_CC comes up. The four-state power simulation of VDD_CC off, on and off sets every region
register to X while the supply is off and is the test that shows this mutant. Synthesis merges
the mutant's decode into the sequencer's next-state logic, so the spoiled case
``sim_region_reset_power_up`` cuts the sequencer's region-reset register out of the gate that
joins it to the core reset. The region then sees the core reset alone, which at a power-up is
what the mutant does. The case also loses the region reset of the power-down, which acts behind
closed clamps just before the supply goes off, so the power run cannot tell the two apart.
``make x-power`` fails on the case as the clamps open, with 44 always-on registers unknown,
among them the sector port's request, while the same netlist unspoiled passes (runs MP3 and
MP4, on release 1.0's and release 1.1's final netlists). The case runs with the other netlist
cases in every ``make signoff``.

The same power run also goes on the RTL as Yosys elaborates it (``make x-power-rtl``), with
every region register and ownership word set unknown while VDD_CC is off, so that an unknown
from a region register shows before there is a layout. It passes on the RTL of release 1.2 (run
XR1), and it fails as the clamps open on two spoiled copies of that RTL: one whose region reset
follows the core reset alone, as in the case above (XR2), and one whose blocked flag loads only
on release slots and so stays unknown after the power-up (XR3).

**Release 1.2.** Run B9, ``signoff run --only lock,design,bench,coverage,mutants`` on the
sources of release 1.2, passes with the twelve runs, which take 1.3 s of simulation together:
1000 hits per 1000 cycles at a hit latency of 6 cycles, 99.88% of lines (1621 of 1623) and
99.86% of branches (720 of 721). It catches 29 of 30 in the all-modules draw and 19 of 20 in
the control draw (one more proved equivalent). The survivors are 25 and 99, for the reasons
above, and each fails its netlist case. The draw now holds one mutant of the check stage's new
form, the blocked flag's state compare inverted (7), which the ``blocked`` run catches (and
``inval`` in run B8).

Releases
--------

This specification describes release 1.2. At the ports the releases before it differ from it
only in ``ID`` (Pastoral-OTC interface, Registers) and, for release 1.0, in the blocked granule.
They were built differently.

- Release 1.0 has no status 6. With CC on it sends a blocked granule with status 2 and logs it
  with status 2.
- Release 1.1 brought status 6 as a functional ECO on release 1.0's routed layout. Its function is
  that of release 1.2, but its check stage keeps the blocked flag's gating by slot kind, by the
  ownership hit and by the ownership bus error, the flag's reset and the key's reset.
- Release 1.2 has that function in its own RTL, without those five points (Check stage), and is
  implemented anew at the same outline.
