// One transport lane port: pin registers, request queue and result queue.
module tp_port
  import srpe_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LANE PINS
  input  logic         tp_req_valid,
  output logic         tp_req_ready,
  input  logic [127:0] tp_req_data,
  output logic         tp_res_valid,
  input  logic         tp_res_ready,
  output logic [95:0]  tp_res_data,

  // DISPATCH
  input  logic         slices_ready,     // every slice has announced its credits
  output logic [4:0]   request_valid,    // one bit per slot
  output logic [39:0]  request_target,   // one-hot slice of each slot, decoded from rkey[10:8]
  output logic [24:0]  request_order,    // bit 5*e+f: slot e arrived before slot f
  input  logic [4:0]   request_select,   // one-hot slot for grant_data
  input  logic [4:0]   request_grant,    // one-hot or zero, the slot dispatched
  output logic [127:0] grant_data,

  // RESULTS
  output logic         result_space,
  input  logic         result_valid,
  input  logic [76:0]  result_data,
  input  logic [2:0]   result_slice,
  input  logic         result_epoch,
  output logic [15:0]  result_pending    // bit 2*slice+epoch, a result waits in this port
);

  localparam int SLOTS = 5;              // input register and four queue entries
  localparam int SLICE_LSB = REQ_RKEY_LSB + 8;
  localparam int STAGE_BITS = 81;        // result, slice and epoch
  localparam int PORT_OUTSTANDING = 12;  // hit latency of 10 cycles plus margin
  localparam int COUNT_BITS = $clog2(PORT_OUTSTANDING + 1);
  localparam int HELD = PORT_OUTSTANDING - 1;   // queue entries behind the output register

  // REQUEST SLOTS
  // The pins load a free slot directly, so each slot is both the input
  // register and a queue entry. Slots leave in any order, and the age matrix
  // keeps their arrival order.
  logic [SLOTS-1:0]       slot_valid;
  logic [127:0]           slot_data [SLOTS];
  logic [SLICES-1:0]      slot_target [SLOTS];
  logic [SLICES-1:0]      arriving_target;
  logic [SLOTS*SLOTS-1:0] order;
  logic [SLOTS-1:0]       free_slot;
  logic [SLOTS-1:0]       write_slot;
  logic [2:0]             occupied;

  assign free_slot = ~slot_valid & (slot_valid + SLOTS'(1));
  assign write_slot = {SLOTS{tp_req_valid & tp_req_ready}} & free_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~request_grant) | write_slot;
    end
  end

  // The slice decode sits in front of the slot register, where the pins leave
  // time, to keep it out of the dispatch loop.
  always_comb begin
    arriving_target = '0;
    arriving_target[tp_req_data[SLICE_LSB +: 3]] = 1'b1;
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    logic              slot_clk;
    logic [127:0]      stored;
    logic [SLICES-1:0] stored_target;

    clock_gate u_slot_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (write_slot[e]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // The slice number is held decoded beside the request, and no slice reads
    // it or the reserved bits, so those bits are not stored.
    always_ff @(posedge slot_clk) begin
      stored <= {2'b0, tp_req_data[125:SLICE_LSB+3], 3'b0, tp_req_data[SLICE_LSB-1:0]};
      stored_target <= arriving_target;
    end

    assign slot_data[e] = stored;
    assign slot_target[e] = stored_target;
  end

  // A new request is younger than every slot already held.
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < SLOTS; e++) begin
      for (int f = 0; f < SLOTS; f++) begin
        if (e == f || write_slot[e]) begin
          order[SLOTS*e + f] <= 1'b0;
        end else if (write_slot[f]) begin
          order[SLOTS*e + f] <= 1'b1;
        end
      end
    end
  end

  // DISPATCH CANDIDATES
  always_comb begin
    occupied = '0;
    grant_data = '0;
    for (int e = 0; e < SLOTS; e++) begin
      occupied = occupied + 3'(slot_valid[e]);
      request_target[SLICES*e +: SLICES] = slot_target[e];
      grant_data = grant_data | ({128{request_select[e]}} & slot_data[e]);
    end
  end

  assign request_order = order;

  // REQUEST READY
  // Ready is registered, so it counts a request that may be taken while it is
  // high, and a slot must then still be free. Both outcomes of the late
  // dispatch are formed first.
  logic ready_if_sent;
  logic ready_if_held;

  assign ready_if_held = (occupied + 3'(tp_req_ready)) < 3'(SLOTS);
  assign ready_if_sent = (occupied + 3'(tp_req_ready)) <= 3'(SLOTS);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tp_req_ready <= 1'b0;
    end else begin
      tp_req_ready <= slices_ready & ((|request_grant) ? ready_if_sent : ready_if_held);
    end
  end

  // OUTSTANDING TRANSLATIONS
  // The port stops proposing requests while PORT_OUTSTANDING translations are
  // granted and not yet accepted by the lane. The result queue holds that many,
  // so a stalled lane leaves none of its results in the slices' shared buffers.
  logic [COUNT_BITS-1:0] outstanding;
  logic                  at_limit;
  logic                  granted;
  logic                  accepted;
  logic                  out_valid;
  logic [COUNT_BITS-1:0] count_if_granted;
  logic [COUNT_BITS-1:0] count_if_held;

  assign granted = |request_grant;
  assign accepted = out_valid & tp_res_ready;

  // The grant arrives late, so both outcomes are formed first. No grant comes
  // while at the limit.
  assign count_if_granted = accepted ? outstanding : outstanding + COUNT_BITS'(1);
  assign count_if_held = accepted ? outstanding - COUNT_BITS'(1) : outstanding;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      at_limit <= 1'b0;
    end else begin
      outstanding <= granted ? count_if_granted : count_if_held;
      at_limit <= granted ? (count_if_granted == COUNT_BITS'(PORT_OUTSTANDING)) : (at_limit & ~accepted);
    end
  end

  assign request_valid = slot_valid & {SLOTS{~at_limit}};

  // RESULT QUEUE
  // The output register is the head of the queue. A result goes straight into
  // it when nothing waits behind it, which keeps the hit latency. The lane's
  // ready reaches only valid bits, pointers, the count and clock enables.
  logic [STAGE_BITS-1:0] out_stage;
  logic [HELD-1:0]       held_valid;
  logic [STAGE_BITS-1:0] held_stage [HELD];
  logic [HELD-1:0]       held_head;          // one-hot, oldest entry
  logic [HELD-1:0]       held_tail;          // one-hot, entry written next
  logic                  held_any;           // registered, some entry is valid
  logic                  held_more;          // an entry other than the head is valid
  logic                  held_read;
  logic                  held_write;
  logic [STAGE_BITS-1:0] head_stage;
  logic [STAGE_BITS-1:0] new_stage;
  logic                  out_free;
  logic                  out_load;
  logic                  out_clk;

  assign new_stage = {result_epoch, result_slice, result_data};
  assign held_more = |(held_valid & ~held_head);
  assign out_free = ~out_valid | tp_res_ready;
  assign out_load = out_free & (held_any | result_valid);
  assign held_read = out_free & held_any;
  assign held_write = result_valid & (held_any | ~out_free);

  // Every outstanding translation has a place in the queue, so no result is
  // ever refused.
  assign result_space = 1'b1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      held_valid <= '0;
      held_any <= 1'b0;
      held_head <= HELD'(1);
      held_tail <= HELD'(1);
    end else begin
      out_valid <= out_free ? (held_any | result_valid) : 1'b1;
      held_valid <= (held_valid & ~({HELD{held_read}} & held_head)) | ({HELD{held_write}} & held_tail);
      held_any <= held_write | (held_read ? held_more : held_any);
      if (held_read) begin
        held_head <= {held_head[HELD-2:0], held_head[HELD-1]};
      end
      if (held_write) begin
        held_tail <= {held_tail[HELD-2:0], held_tail[HELD-1]};
      end
    end
  end

  for (genvar i = 0; i < HELD; i++) begin : g_held
    logic                  held_clk;
    logic [STAGE_BITS-1:0] stored;

    clock_gate u_held_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (held_write & held_tail[i]),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      stored <= new_stage;
    end

    assign held_stage[i] = stored;
  end

  always_comb begin
    head_stage = '0;
    for (int i = 0; i < HELD; i++) begin
      head_stage = head_stage | ({STAGE_BITS{held_head[i]}} & held_stage[i]);
    end
  end

  clock_gate u_out_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_stage <= held_any ? head_stage : new_stage;
  end

  assign tp_res_valid = out_valid;
  assign tp_res_data = {19'b0, out_stage[76:0]};

  // PENDING RESULTS BY EPOCH
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      result_pending[b] = out_valid & ({out_stage[79:77], out_stage[80]} == 4'(b));
      for (int i = 0; i < HELD; i++) begin
        result_pending[b] = result_pending[b]
                          | (held_valid[i] & ({held_stage[i][79:77], held_stage[i][80]} == 4'(b)));
      end
    end
  end

endmodule
