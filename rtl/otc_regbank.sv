// Core-side APB register bank with the command arbitration and the drain status.
module otc_regbank
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // HANDSHAKE FROM THE APB FRONT END
  input  logic reg_request,              // pclk domain
  input  logic reg_write,                // pclk domain, stable while reg_request is high
  input  logic [11:2] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_acknowledge,
  output logic [31:0] reg_read_data,
  output logic reg_error,
  output logic reg_ready,
  output logic reg_irq,

  // CONFIGURATION
  output logic cc_enable,
  output logic [PA_BITS-1:12] pt_root_base,
  output logic [PA_BITS-1:12] own_base,

  // DRAIN STATUS
  input  logic pipeline_empty,
  input  logic mq_empty,
  input  logic page_outstanding,
  input  logic own_outstanding,
  input  logic init_busy,
  output logic drained,

  // INVALIDATION ENGINE
  output logic inval_go,
  output logic [TD_BITS-1:0] inval_id,
  output logic inval_by_key,
  input  logic inval_waiting,
  input  logic inval_running,
  input  logic inval_stop,
  input  logic inval_sweep_start,
  input  logic [TD_BITS-1:0] inval_sweep_id,
  input  logic inval_sweep_by_key,
  input  logic inval_sweep_own,
  output logic inval_allowed,

  // POWER SEQUENCER
  input  logic cc_on,
  input  logic power_busy,
  input  logic power_waiting,
  input  logic power_running,
  input  logic power_stop,
  input  logic power_sweep_start,
  output logic power_allowed,

  // MEMORY BIST
  output logic bist_go,
  input  logic bist_waiting,
  input  logic bist_running,
  input  logic bist_stop,
  input  logic bist_sweep_start,
  input  sweep_kind_t bist_sweep_kind,
  input  logic [7:0] bist_failed,
  input  logic [7:0] bist_run,
  input  logic bist_done,
  output logic bist_allowed,

  // PIPELINE CONTROL
  output logic ingress_stop,
  output logic sweep_start,
  output sweep_kind_t sweep_kind,
  output logic [TD_BITS-1:0] sweep_id,
  output logic sweep_by_key,
  output logic sweep_own,

  // FAULT LOG
  output logic fault_pop,
  output logic fault_status_read,
  input  logic [3:0] fault_count,
  input  logic fault_overflow,
  input  logic fault_not_empty,
  input  logic [VA_BITS-1:0] fault_head_va,
  input  logic [TD_BITS-1:0] fault_head_td,
  input  logic [3:0] fault_head_access,
  input  status_t fault_head_status,

  // COUNTERS
  input  logic [31:0] drop_count,
  input  logic [3:0] parity_error_count  // erroneous macro words seen in this cycle
);

  // REGISTER OFFSETS
  localparam logic [11:2] ADDRESS_ID = 10'h000;
  localparam logic [11:2] ADDRESS_CTRL = 10'h001;
  localparam logic [11:2] ADDRESS_STATUS = 10'h002;
  localparam logic [11:2] ADDRESS_PT_ROOT_BASE = 10'h003;
  localparam logic [11:2] ADDRESS_OWN_BASE = 10'h004;
  localparam logic [11:2] ADDRESS_INVAL = 10'h005;
  localparam logic [11:2] ADDRESS_FAULT_STATUS = 10'h006;
  localparam logic [11:2] ADDRESS_FAULT_VA_LO = 10'h007;
  localparam logic [11:2] ADDRESS_FAULT_INFO = 10'h008;
  localparam logic [11:2] ADDRESS_FAULT_POP = 10'h009;
  localparam logic [11:2] ADDRESS_DROP_COUNT = 10'h00A;
  localparam logic [11:2] ADDRESS_PARITY_COUNT = 10'h00B;
  localparam logic [11:2] ADDRESS_BIST_CTRL = 10'h00C;
  localparam logic [11:2] ADDRESS_BIST_STATUS = 10'h00D;

  localparam logic [31:0] ID_VALUE = 32'h4F54_4303;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  otc_sync2 #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (reg_request),
    .data_out (request_sync)
  );

  // HANDSHAKE
  // After a reset, reg_ready stays low for READY_HOLD_CYCLES and then until the request is
  // seen low. The hold spans more than three pclk periods, so the front end always sees the
  // drop. It then ends a waiting transfer with an error, and the bank never serves that request.
  localparam int READY_HOLD_CYCLES = 128;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state_q;
  logic ready_q;
  logic [$clog2(READY_HOLD_CYCLES)-1:0] ready_hold_q;
  logic acknowledge_q;
  logic capture;

  assign capture = state_q == IDLE && ready_q && request_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
      ready_hold_q <= '0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!ready_q && ready_hold_q != '1) begin
        ready_hold_q <= ready_hold_q + 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (ready_hold_q == '1 && !request_sync) begin
            ready_q <= 1'b1;
          end

          if (capture) begin
            state_q <= ACCESS;
          end
        end

        ACCESS: begin
          acknowledge_q <= 1'b1;
          state_q <= ACKNOWLEDGE;
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign reg_acknowledge = acknowledge_q;
  assign reg_ready = ready_q;

  // CAPTURED TRANSFER
  logic command_write_q;
  logic [11:2] command_address_q;
  logic [31:0] command_data_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      command_write_q <= reg_write;
      command_address_q <= reg_address;
      command_data_q <= reg_write_data;
    end
  end

  // DECODE
  logic access;
  logic write_strobe;
  logic read_strobe;
  logic mapped;

  assign access = state_q == ACCESS;
  assign write_strobe = access && command_write_q;
  assign read_strobe = access && !command_write_q;
  assign mapped = command_address_q <= ADDRESS_BIST_STATUS;

  // CONFIGURATION REGISTERS
  logic cc_enable_q;
  logic irq_enable_q;
  logic [PA_BITS-1:12] pt_root_base_q;
  logic [PA_BITS-1:12] own_base_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cc_enable_q <= 1'b0;
      irq_enable_q <= 1'b0;
      pt_root_base_q <= '0;
      own_base_q <= '0;
    end else if (write_strobe) begin
      case (command_address_q)
        ADDRESS_CTRL: begin
          cc_enable_q <= command_data_q[0];
          irq_enable_q <= command_data_q[1];
        end

        ADDRESS_PT_ROOT_BASE: begin
          pt_root_base_q <= command_data_q;
        end

        ADDRESS_OWN_BASE: begin
          own_base_q <= command_data_q;
        end

        default: begin
        end
      endcase
    end
  end

  assign cc_enable = cc_enable_q;
  assign pt_root_base = pt_root_base_q;
  assign own_base = own_base_q;

  // COMMANDS
  // An invalidation written while one is busy is dropped, and INVAL keeps the command that runs.
  logic inval_busy;
  logic bist_busy;
  logic inval_go_q;
  logic [TD_BITS-1:0] inval_id_q;
  logic inval_by_key_q;
  logic bist_go_q;

  assign inval_busy = inval_waiting || inval_running || inval_go_q;
  assign bist_busy = bist_waiting || bist_running || bist_go_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      inval_go_q <= 1'b0;
      inval_id_q <= '0;
      inval_by_key_q <= 1'b0;
      bist_go_q <= 1'b0;
    end else begin
      inval_go_q <= 1'b0;
      bist_go_q <= 1'b0;

      if (write_strobe && command_address_q == ADDRESS_INVAL && command_data_q[31] && !inval_busy) begin
        inval_go_q <= 1'b1;
        inval_id_q <= command_data_q[7:0];
        inval_by_key_q <= command_data_q[8];
      end

      if (write_strobe && command_address_q == ADDRESS_BIST_CTRL && command_data_q[0]) begin
        bist_go_q <= 1'b1;
      end
    end
  end

  assign inval_go = inval_go_q;
  assign inval_id = inval_id_q;
  assign inval_by_key = inval_by_key_q;
  assign bist_go = bist_go_q;

  // ARBITRATION
  // One engine at a time holds ingress and the sweeps. A start needs no other engine running,
  // and BIST goes first, then power, then invalidation, among those waiting.
  assign bist_allowed = !power_running && !inval_running;
  assign power_allowed = !bist_busy && !inval_running;
  assign inval_allowed = !bist_busy && !power_waiting && !power_running;

  // PIPELINE CONTROL
  assign ingress_stop = inval_stop || power_stop || bist_stop;
  assign sweep_start = inval_sweep_start || power_sweep_start || bist_sweep_start;
  assign sweep_id = inval_sweep_id;
  assign sweep_by_key = inval_sweep_by_key;
  assign sweep_own = inval_sweep_own;

  always_comb begin
    if (inval_sweep_start) begin
      sweep_kind = SWEEP_INVAL;
    end else if (power_sweep_start) begin
      sweep_kind = SWEEP_OWN_CLEAR;
    end else begin
      sweep_kind = bist_sweep_kind;
    end
  end

  // DRAIN
  logic drained_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= pipeline_empty && mq_empty && !page_outstanding && !own_outstanding && !init_busy;
    end
  end

  assign drained = drained_q;

  // PARITY COUNTER
  // The count is added into the low four bits and only their carry enters the upper bits,
  // which keeps the saturating 32-bit sum to an incrementer.
  logic [31:0] parity_count_q;
  logic [4:0] parity_low_sum;
  logic parity_carry;
  logic parity_saturate;

  assign parity_low_sum = {1'b0, parity_count_q[3:0]} + {1'b0, parity_error_count};
  assign parity_carry = parity_low_sum[4];
  assign parity_saturate = parity_carry && (&parity_count_q[31:4]);

  // Each upper bit toggles when every bit below it is one.
  logic [31:4] parity_high_next;

  assign parity_high_next[4] = !parity_count_q[4];

  for (genvar i = 5; i < 32; i++) begin : parity_increment
    assign parity_high_next[i] = parity_count_q[i] ^ (&parity_count_q[i-1:4]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_count_q <= '0;
    end else if (parity_saturate) begin
      parity_count_q <= '1;
    end else begin
      parity_count_q[3:0] <= parity_low_sum[3:0];

      if (parity_carry) begin
        parity_count_q[31:4] <= parity_high_next;
      end
    end
  end

  // FAULT LOG ACCESS
  // The pop reaches the clock gates of the fault log, so it is registered and acts one cycle
  // after the access, long before the acknowledge can reach APB.
  logic fault_pop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_pop_q <= 1'b0;
    end else begin
      fault_pop_q <= write_strobe && command_address_q == ADDRESS_FAULT_POP;
    end
  end

  assign fault_pop = fault_pop_q;
  assign fault_status_read = read_strobe && command_address_q == ADDRESS_FAULT_STATUS;

  // READ DATA
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {26'd0, ingress_stop, init_busy, bist_busy, inval_busy, power_busy, cc_on};

  always_comb begin
    case (command_address_q)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {30'd0, irq_enable_q, cc_enable_q};
      ADDRESS_STATUS: read_value = status_value;
      ADDRESS_PT_ROOT_BASE: read_value = pt_root_base_q;
      ADDRESS_OWN_BASE: read_value = own_base_q;
      ADDRESS_INVAL: read_value = {inval_busy, 22'd0, inval_by_key_q, inval_id_q};
      ADDRESS_FAULT_STATUS: read_value = {27'd0, fault_overflow, fault_count};
      ADDRESS_FAULT_VA_LO: read_value = fault_head_va[31:0];
      ADDRESS_FAULT_INFO: read_value = {1'b0, fault_head_status, fault_head_access, fault_head_td, fault_head_va[47:32]};
      ADDRESS_DROP_COUNT: read_value = drop_count;
      ADDRESS_PARITY_COUNT: read_value = parity_count_q;
      ADDRESS_BIST_CTRL: read_value = {31'd0, bist_busy};
      ADDRESS_BIST_STATUS: read_value = {15'd0, bist_done, bist_run, bist_failed};
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  // The response flops have no reset, so a core reset cannot change them while the front end
  // samples an acknowledge that was raised before it.
  logic [31:0] read_data_q;
  logic error_q;

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= (command_write_q || !mapped) ? '0 : read_value;
      error_q <= !mapped;
    end
  end

  assign reg_read_data = read_data_q;
  assign reg_error = error_q;

  // INTERRUPT
  logic irq_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_enable_q && fault_not_empty;
    end
  end

  assign reg_irq = irq_q;

endmodule
