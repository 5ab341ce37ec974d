Pastoral-OTC interface
======================

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - request accepted when high together with ``in_valid``
   * - ``in_va``
     - in
     - 48
     - ``clk``
     - virtual address
   * - ``in_tag``
     - in
     - 36
     - ``clk``
     - request tag, returned unchanged
   * - ``in_td``
     - in
     - 8
     - ``clk``
     - trust domain of the requester
   * - ``in_access``
     - in
     - 4
     - ``clk``
     - access type (read, write, atomic, reserved)
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - result valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - result taken when high together with ``out_valid``
   * - ``out_pa``
     - out
     - 44
     - ``clk``
     - physical address, zero on a fault
   * - ``out_tag``
     - out
     - 36
     - ``clk``
     - the request's tag
   * - ``out_key``
     - out
     - 8
     - ``clk``
     - key ID, zero unless the status is pass
   * - ``out_status``
     - out
     - 3
     - ``clk``
     - result status, codes 0 to 6
   * - ``mem_req_valid``
     - out
     - 1
     - ``clk``
     - sector read request
   * - ``mem_req_ready``
     - in
     - 1
     - ``clk``
     - request taken
   * - ``mem_req_addr``
     - out
     - 39
     - ``clk``
     - sector address [43:5]
   * - ``mem_req_id``
     - out
     - 4
     - ``clk``
     - read ID, bit 3 names the walker (0 page table, 1 ownership)
   * - ``mem_rsp_valid``
     - in
     - 1
     - ``clk``
     - read data valid, always accepted
   * - ``mem_rsp_id``
     - in
     - 4
     - ``clk``
     - ID of the read
   * - ``mem_rsp_data``
     - in
     - 256
     - ``clk``
     - sector data, byte 0 in bits 7:0
   * - ``mem_rsp_err``
     - in
     - 1
     - ``clk``
     - the read failed
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer failed (core reset and the refusal after it, or an address that is not mapped)
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - fault log not empty and ``IRQ_ENABLE`` set
   * - ``pwr_cc_req``
     - out
     - 1
     - async
     - request VDD_CC on
   * - ``pwr_cc_ack``
     - in
     - 1
     - async
     - VDD_CC is on and stable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, clock gates open
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - scan chain outputs
   * - ``mbist_start``
     - in
     - 1
     - async
     - rising edge starts memory BIST
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST ended
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - some macro that was tested failed

A request that has not been accepted may be withdrawn or changed in any cycle.

Registers
---------

APB registers are 32 bits at word addresses. Bits that the map does not name read 0, and writes
to them are ignored. A read of an unmapped address returns zero with ``apb_pslverr``, and a write
there has no effect and also returns ``apb_pslverr``. A write to a read-only register has no
effect and no error, and a read of ``FAULT_POP`` returns zero.

After a core reset every register reads zero, ``ID`` and ``STATUS`` aside. ``STATUS`` shows [4]
during the TLB clear and [1] during the sequencer's hold after the reset (Pastoral-OTC
specification, Sequencer).

The register bank refuses transfers during a core reset and for at least 128 ``clk`` cycles
after ``rst_n`` rises. The refusal ends at the latest 132 ``clk`` cycles and three ``pclk``
cycles after ``rst_n`` rises. A transfer that the core served before its reset acted can still
end normally during the reset or the refusal. A read then returns the value from before the
reset, and the reset clears what a write set. Every other transfer that ends in that time ends
with ``apb_pslverr`` and has no effect.

The fault log holds up to 8 faults, oldest at the head. Every result with a fault status (codes
2 to 6) is logged with its VA, TD, access type and status, so a blocked granule is logged with
``FAULT_INFO`` status 6. A fault enters the log when its result enters the egress FIFO, so with
``out_ready`` low it already counts in ``FAULT_STATUS`` and raises ``apb_irq`` before its result
leaves. When the fault log is full, a new fault is not logged and sets the overflow flag, which a
read of ``FAULT_STATUS`` clears.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F54_4303, with the revision in [7:0]
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``cc_enable`` (request CC on), [1] ``irq_enable``
   * - 0x008
     - ``STATUS``
     - RO
     - [0] CC on, [1] power sequence busy, [2] invalidation busy, [3] BIST busy, [4] TLB clear after a core reset, [5] ingress stopped by an invalidation, a power sequence or BIST
   * - 0x00C
     - ``PT_ROOT_BASE``
     - RW
     - root-table address [43:12]
   * - 0x010
     - ``OWN_BASE``
     - RW
     - ownership-table address [43:12]
   * - 0x014
     - ``INVAL``
     - RW
     - write [7:0] ID, [8] kind (0 TD, 1 key ID), [31] go; read [31] busy, [8:0] ID and kind of the last invalidation started
   * - 0x018
     - ``FAULT_STATUS``
     - RO
     - [3:0] entries in the fault log, [4] overflow since last read
   * - 0x01C
     - ``FAULT_VA_LO``
     - RO
     - head entry VA[31:0]
   * - 0x020
     - ``FAULT_INFO``
     - RO
     - head entry [15:0] VA[47:32], [23:16] TD, [27:24] access, [30:28] status (codes 2 to 6)
   * - 0x024
     - ``FAULT_POP``
     - WO
     - any write removes the head entry
   * - 0x028
     - ``DROP_COUNT``
     - RO
     - sector responses dropped, saturating
   * - 0x02C
     - ``PARITY_COUNT``
     - RO
     - macro words with a parity error, saturating
   * - 0x030
     - ``BIST_CTRL``
     - RW
     - write [0] start; read [0] busy
   * - 0x034
     - ``BIST_STATUS``
     - RO
     - [7:0] failed, [15:8] run, [16] done; bits 3:0 are the page-TLB ways, 7:4 the ownership ways

Earlier releases
----------------

Release 1.1 has the same ports and registers, and its ``ID`` reads 0x4F54_4302. Release 1.0
never sends status 6. It sends a blocked granule with status 2 and logs it with ``FAULT_INFO``
status 2, and its ``ID`` reads 0x4F54_4301.
