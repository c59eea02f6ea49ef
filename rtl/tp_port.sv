// One transport lane port: pin registers, request queue and result output stage.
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

    always_ff @(posedge slot_clk) begin
      stored <= tp_req_data;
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

  assign request_valid = slot_valid;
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

  // RESULT OUTPUT STAGE
  // The lane's ready reaches only the valid flops and the load enable of the
  // output register. A result taken while the lane holds off waits in the skid
  // register, and no result is taken while the skid register is full.
  logic                  out_valid;
  logic [STAGE_BITS-1:0] out_stage;
  logic                  skid_valid;
  logic [STAGE_BITS-1:0] skid_stage;
  logic [STAGE_BITS-1:0] new_stage;
  logic                  out_free;
  logic                  out_load;
  logic                  out_clk;
  logic                  skid_clk;

  assign new_stage = {result_epoch, result_slice, result_data};
  assign out_free = ~out_valid | tp_res_ready;
  assign out_load = out_free & (skid_valid | result_valid);
  assign result_space = ~skid_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_free ? (skid_valid | result_valid) : 1'b1;
      skid_valid <= ~out_free & (skid_valid | result_valid);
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
    out_stage <= skid_valid ? skid_stage : new_stage;
  end

  clock_gate u_skid_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_stage <= new_stage;
  end

  assign tp_res_valid = out_valid;
  assign tp_res_data = {19'b0, out_stage[76:0]};

  // PENDING RESULTS BY EPOCH
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      result_pending[b] = (out_valid & ({out_stage[79:77], out_stage[80]} == 4'(b)))
                        | (skid_valid & ({skid_stage[79:77], skid_stage[80]} == 4'(b)));
    end
  end

endmodule
