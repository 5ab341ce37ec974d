// Stage-0 slot register with the ingress credits, the slot arbiter and the sweeps.
module otc_ingress
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // INGRESS LINK
  input  logic in_valid,
  output logic in_ready,
  input  logic [VA_BITS-1:0] in_va,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [TD_BITS-1:0] in_td,
  input  logic [3:0] in_access,

  // MISS QUEUE SLOTS
  input  logic mq_slot_valid,
  input  mq_slot_t mq_slot,
  output logic mq_slot_grant,
  input  logic [4:0] mq_free_count,

  // SWEEPS AND DRAIN
  input  logic ingress_stop,
  input  logic sweep_start,
  input  sweep_kind_t sweep_kind,
  input  logic [TD_BITS-1:0] sweep_id,
  input  logic sweep_by_key,
  input  logic sweep_own,
  output logic sweep_busy,
  output logic init_busy,
  output logic pipeline_empty,

  // EGRESS CREDITS
  input  logic egress_pop,               // FIFO head taken at the coming edge
  input  logic egress_skip,              // stage-5 request allocates instead of writing the FIFO

  output slot_t stage0
);

  localparam int PIPE_STAGES = 6;        // stages 0 to 5 hold slots that still count

  // SLOT OWNERSHIP FOR THE COMING EDGE
  logic in_ready_q;                      // ingress owns the slot
  logic mq_turn_q;                       // miss queue owns the slot
  logic egress_ok_q;                     // egress room for one more request or release

  // SWEEP STATE
  logic sweep_active_q;
  logic init_q;
  sweep_kind_t sweep_kind_q;
  logic [TD_BITS-1:0] sweep_id_q;
  logic sweep_by_key_q;
  logic sweep_own_q;
  logic [7:0] sweep_set_q;
  logic [1:0] sweep_phase_q;             // invalidation: read, idle, write

  // OCCUPANCY OF STAGES 0 TO 6
  logic [PIPE_STAGES:0] stage_busy_q;
  logic [PIPE_STAGES:0] stage_sweep_q;
  logic [PIPE_STAGES-1:0] stage_request_q;
  logic [3:0] egress_used_q;             // FIFO entries plus ingress grants and releases in stages 0 to 5
  logic [2:0] request_count_q;           // ingress grants in stages 0 to 5

  slot_t stage0_q;

  // GRANTS
  logic request_load;
  logic sweep_turn;
  logic release_offered;

  assign request_load = in_ready_q && in_valid;
  assign release_offered = mq_slot.kind == SLOT_RELEASE;
  assign mq_slot_grant = mq_turn_q && mq_slot_valid && (!release_offered || egress_ok_q);
  assign sweep_turn = sweep_active_q && !in_ready_q && !mq_turn_q;

  // SWEEP SLOT
  slot_kind_t sweep_slot_kind;
  slot_t sweep_slot;

  always_comb begin
    case (sweep_kind_q)
      SWEEP_TLB_CLEAR: sweep_slot_kind = SLOT_TLB_CLEAR;
      SWEEP_OWN_CLEAR: sweep_slot_kind = SLOT_OWN_CLEAR;
      default: begin
        case (sweep_phase_q)
          2'd0: sweep_slot_kind = SLOT_SCAN_READ;
          2'd2: sweep_slot_kind = SLOT_SCAN_WRITE;
          default: sweep_slot_kind = SLOT_IDLE;
        endcase
      end
    endcase
  end

  always_comb begin
    sweep_slot = '0;
    sweep_slot.kind = sweep_slot_kind;
    sweep_slot.request.va[23:16] = sweep_set_q;
    sweep_slot.granule[23:16] = sweep_set_q;
    sweep_slot.sweep_id = sweep_id_q;
    sweep_slot.sweep_by_key = sweep_by_key_q;
    sweep_slot.sweep_own = sweep_own_q || (sweep_kind_q == SWEEP_OWN_CLEAR);
  end

  // MISS QUEUE SLOT
  slot_t mq_stage_slot;

  always_comb begin
    mq_stage_slot = '0;
    mq_stage_slot.kind = mq_slot.kind;
    mq_stage_slot.entry = mq_slot.entry;
    mq_stage_slot.request = mq_slot.request;
    mq_stage_slot.page = mq_slot.page;
    mq_stage_slot.own_valid = mq_slot.own_valid;
    mq_stage_slot.own = mq_slot.own;
    mq_stage_slot.granule = mq_slot.granule;
  end

  // INGRESS SLOT
  slot_t request_slot;

  always_comb begin
    request_slot = '0;
    request_slot.kind = SLOT_REQUEST;
    request_slot.request.va = in_va;
    request_slot.request.tag = in_tag;
    request_slot.request.td = in_td;
    request_slot.request.access = in_access;
  end

  // NEXT STAGE 0
  // The fields follow the registered owner of the slot, and only the kind waits for in_valid
  // and the grant, so those late signals drive four flops rather than the whole slot.
  slot_t next_slot;

  always_comb begin
    if (in_ready_q) begin
      next_slot = request_slot;
      next_slot.kind = in_valid ? SLOT_REQUEST : SLOT_IDLE;
    end else if (mq_turn_q) begin
      next_slot = mq_stage_slot;
      next_slot.kind = mq_slot_grant ? mq_slot.kind : SLOT_IDLE;
    end else if (sweep_active_q) begin
      next_slot = sweep_slot;
    end else begin
      next_slot = '0;
      next_slot.kind = SLOT_IDLE;
    end
  end

  // Only the kind is reset. The other fields are qualified by it.
  always_ff @(posedge clk) begin
    stage0_q <= next_slot;
    if (reset) begin
      stage0_q.kind <= SLOT_IDLE;
    end
  end

  assign stage0 = stage0_q;

  // SWEEP SEQUENCE
  logic sweep_last;

  assign sweep_last = (sweep_set_q == 8'd255) && (sweep_kind_q != SWEEP_INVAL || sweep_phase_q == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active_q <= 1'b1;
      init_q <= 1'b1;
      sweep_kind_q <= SWEEP_TLB_CLEAR;
      sweep_id_q <= '0;
      sweep_by_key_q <= 1'b0;
      sweep_own_q <= 1'b0;
      sweep_set_q <= '0;
      sweep_phase_q <= '0;
    end else begin
      if (sweep_start && !sweep_active_q && !init_q) begin
        sweep_active_q <= 1'b1;
        sweep_kind_q <= sweep_kind;
        sweep_id_q <= sweep_id;
        sweep_by_key_q <= sweep_by_key;
        sweep_own_q <= sweep_own;
        sweep_set_q <= '0;
        sweep_phase_q <= '0;
      end else if (sweep_turn) begin
        if (sweep_last) begin
          sweep_active_q <= 1'b0;
        end

        if (sweep_kind_q == SWEEP_INVAL && sweep_phase_q != 2'd2) begin
          sweep_phase_q <= sweep_phase_q + 2'd1;
        end else begin
          sweep_phase_q <= '0;
          sweep_set_q <= sweep_set_q + 8'd1;
        end
      end

      if (!sweep_active_q && !(|stage_sweep_q)) begin
        init_q <= 1'b0;
      end
    end
  end

  // OCCUPANCY
  // An ingress slot is busy exactly when in_valid is high, so the port drives one select here.
  logic next_busy;
  logic next_sweep;
  logic next_request;

  assign next_busy = in_ready_q ? in_valid : next_slot.kind != SLOT_IDLE;
  assign next_sweep = sweep_turn;
  assign next_request = request_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_busy_q <= '0;
      stage_sweep_q <= '0;
      stage_request_q <= '0;
    end else begin
      stage_busy_q <= {stage_busy_q[PIPE_STAGES-1:0], next_busy};
      stage_sweep_q <= {stage_sweep_q[PIPE_STAGES-1:0], next_sweep};
      stage_request_q <= {stage_request_q[PIPE_STAGES-2:0], next_request};
    end
  end

  // CREDIT SUMS
  // A grant takes its credits at once, whether in_valid uses it or not, and an unused grant
  // gives them back at the next edge from the registered stage-0 kind. in_valid therefore
  // drives only flops, since its pin leaves little of the cycle. out_ready and a release grant
  // still arrive late, from the east pin and the miss queue's offer, so every sum and compare
  // is formed for each value of the two, which only pick among the results. A release grant
  // and an ingress grant never meet, because the miss queue is granted only while ingress does
  // not own the slot.
  logic ingress_slot_q;                  // stage 0 holds a slot granted to ingress
  logic refund;
  logic release_grant;
  logic [3:0] egress_base;               // after the skip and the refund, before anything else
  logic [3:0] egress_less;
  logic [3:0] egress_more;
  logic [2:0] request_hold;
  logic [2:0] request_up;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_slot_q <= 1'b0;
    end else begin
      ingress_slot_q <= in_ready_q;
    end
  end

  assign refund = ingress_slot_q && !stage_request_q[0];
  assign release_grant = mq_slot_grant && release_offered;
  assign egress_base = egress_used_q - 4'(egress_skip) - 4'(refund);
  assign egress_less = egress_base - 4'd1;
  assign egress_more = egress_base + 4'd1;
  assign request_hold = request_count_q - 3'(stage_request_q[PIPE_STAGES-1]) - 3'(refund);
  assign request_up = request_hold + 3'd1;

  // One slot in and the head taken cancel each other.
  logic slot_in;
  logic [3:0] egress_used_next;
  logic [2:0] request_count_next;

  assign slot_in = in_ready_q || release_grant;

  always_comb begin
    case ({slot_in, egress_pop})
      2'b10: egress_used_next = egress_more;
      2'b01: egress_used_next = egress_less;
      default: egress_used_next = egress_base;
    endcase
  end

  assign request_count_next = in_ready_q ? request_up : request_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_used_q <= '0;
      request_count_q <= '0;
    end else begin
      egress_used_q <= egress_used_next;
      request_count_q <= request_count_next;
    end
  end

  // ARBITER
  // The slot after a miss-queue grant goes to ingress, so the miss queue gets every other slot
  // while it has work and ingress keeps one a cycle while it has none.
  logic egress_ok_base;
  logic egress_ok_less;
  logic egress_ok_more;
  logic mq_ok_hold;
  logic mq_ok_up;
  logic ingress_open;
  logic egress_ok_next;
  logic mq_ok_next;
  logic in_ready_next;
  logic mq_turn_next;

  assign egress_ok_base = egress_base < 4'(EGRESS_DEPTH);
  assign egress_ok_less = egress_less < 4'(EGRESS_DEPTH);
  assign egress_ok_more = egress_more < 4'(EGRESS_DEPTH);
  assign mq_ok_hold = {2'b00, request_hold} < mq_free_count;
  assign mq_ok_up = {2'b00, request_up} < mq_free_count;
  // Ingress opens once the last sweep slot has passed stage 1, where a clear writes the macros,
  // without waiting for it to leave the pipeline.
  assign ingress_open = !ingress_stop && !sweep_start && !sweep_active_q && !stage_sweep_q[0] && (!mq_slot_valid || mq_slot_grant);

  assign mq_ok_next = in_ready_q ? mq_ok_up : mq_ok_hold;

  always_comb begin
    case ({slot_in, egress_pop})
      2'b10: egress_ok_next = egress_ok_more;
      2'b01: egress_ok_next = egress_ok_less;
      default: egress_ok_next = egress_ok_base;
    endcase
  end

  assign in_ready_next = ingress_open && egress_ok_next && mq_ok_next;
  assign mq_turn_next = !sweep_start && !sweep_active_q && !in_ready_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready_q <= 1'b0;
      mq_turn_q <= 1'b0;
      egress_ok_q <= 1'b0;
    end else begin
      in_ready_q <= in_ready_next;
      mq_turn_q <= mq_turn_next;
      egress_ok_q <= egress_ok_next;
    end
  end

  assign in_ready = in_ready_q;

  // STATUS
  assign sweep_busy = (sweep_active_q || (|stage_sweep_q)) && !init_q;
  assign init_busy = init_q;
  assign pipeline_empty = !(|stage_busy_q) && !in_ready_q && !sweep_active_q;

endmodule
