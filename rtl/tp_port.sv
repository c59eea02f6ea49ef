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
  output logic [6:0]   request_write,    // slot written at the edge before, one-hot or zero
  output logic [2:0]   request_slice,    // rkey[10:8] of the request written
  output logic [1:0]   request_limit,    // at the limit next cycle, if granted and if not
  input  logic [6:0]   request_grant,    // one-hot or zero, the slot dispatched this cycle
  input  logic         request_granted,  // some slot dispatched this cycle
  input  logic [6:0]   request_select,   // registered grant, the slot copied to the bus
  output logic [127:0] grant_data,
  output logic [2:0]   grant_slice,      // rkey[10:8] of the slot copied to the bus

  // RESULTS
  output logic         result_space,
  input  logic         result_valid,
  input  logic [76:0]  result_data,
  input  logic [2:0]   result_slice,
  input  logic         result_epoch,
  output logic [15:0]  result_pending    // bit 2*slice+epoch, a result waits in this port
);

  localparam int SLOTS = 7;              // input register and six queue entries
  localparam int SLICE_LSB = REQ_RKEY_LSB + 8;
  localparam int STAGE_BITS = 81;        // result, slice and epoch
  localparam int PORT_OUTSTANDING = 13;  // 11 for a stream of hits, and two spare
  localparam int COUNT_BITS = $clog2(PORT_OUTSTANDING + 1);
  localparam int HELD = PORT_OUTSTANDING - 1;   // queue entries behind the output register

  // REQUEST SLOTS
  // The pins load a free slot directly, so each slot is both the input
  // register and a queue entry. Slots leave in any order, and req_xbar keeps
  // their arrival order and slices. A slot granted in one cycle is free in
  // the next, and is written no earlier than the edge that copies it to the
  // bus.
  logic [SLOTS-1:0] slot_valid;
  logic [127:0]     slot_data [SLOTS];
  logic [SLOTS-1:0] take_slot;          // registered, the free slot the next request takes
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] held_next;
  logic [2:0]       occupied;

  // The slot to take is chosen a cycle ahead. A granted slot is free in the
  // next cycle and is taken again first. Otherwise the lowest slot free after
  // this cycle's write is taken, and ready is low whenever none is.
  assign write_slot = {SLOTS{tp_req_valid & tp_req_ready}} & take_slot;
  assign held_next = slot_valid | write_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      take_slot <= SLOTS'(1);
    end else begin
      slot_valid <= (slot_valid & ~request_grant) | write_slot;
      take_slot <= request_granted ? request_grant : ~held_next & (held_next + SLOTS'(1));
    end
  end

  // The ranks take a new slot from these registers a cycle after the pins
  // wrote it, so no lane pin reaches the dispatch. Until then the slot counts
  // as held here but cannot be granted.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_write <= '0;
    end else begin
      request_write <= write_slot;
    end
    request_slice <= tp_req_data[SLICE_LSB +: 3];
  end

  // The place to take loads the pins whenever ready is high, valid or not,
  // so its gate enable comes from registers alone and no lane pin meets the
  // gate's early clock. A place loaded without valid stays free.
  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    logic         slot_clk;
    logic [127:0] stored;

    clock_gate u_slot_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (tp_req_ready & take_slot[e]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // No slice reads the reserved bits, so they are not stored. The slice
    // number is kept for the column select only.
    always_ff @(posedge slot_clk) begin
      stored <= {2'b0, tp_req_data[125:0]};
    end

    assign slot_data[e] = stored;
  end

  always_comb begin
    occupied = '0;
    grant_data = '0;
    for (int e = 0; e < SLOTS; e++) begin
      occupied = occupied + 3'(slot_valid[e]);
      grant_data = grant_data | ({128{request_select[e]}} & slot_data[e]);
    end
    grant_slice = grant_data[SLICE_LSB +: 3];
    grant_data[SLICE_LSB +: 3] = '0;
  end

  // REQUEST READY
  // Ready is registered and falls once six slots are held after this
  // cycle's grant. A request taken while it falls goes to the seventh.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tp_req_ready <= 1'b0;
    end else begin
      tp_req_ready <= slices_ready & (request_granted ? (occupied <= 3'd6) : (occupied <= 3'd5));
    end
  end

  // OUTSTANDING TRANSLATIONS
  // The port dispatches nothing while PORT_OUTSTANDING translations are
  // granted and not yet accepted by the lane. The result queue holds that
  // many, so a stalled lane leaves none of its results in the slices' shared
  // buffers. req_xbar selects the limit for the next cycle by its grant.
  logic [COUNT_BITS-1:0] outstanding;
  logic                  accepted;
  logic                  out_valid;
  logic [COUNT_BITS-1:0] count_if_granted;
  logic [COUNT_BITS-1:0] count_if_held;

  assign accepted = out_valid & tp_res_ready;
  assign count_if_granted = accepted ? outstanding : outstanding + COUNT_BITS'(1);
  assign count_if_held = accepted ? outstanding - COUNT_BITS'(1) : outstanding;

  // The lane's ready is left out of the limit, so a result accepted in this
  // cycle frees its place a decision later and no pin reaches the dispatch.
  assign request_limit = {outstanding >= COUNT_BITS'(PORT_OUTSTANDING - 1),
                          outstanding == COUNT_BITS'(PORT_OUTSTANDING)};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= request_granted ? count_if_granted : count_if_held;
    end
  end

  // RESULT QUEUE
  // The output register is the head of the queue. A result goes straight into
  // it when nothing waits behind it, which keeps the hit latency. The lane's
  // ready reaches only valid bits, pointers, the count and clock enables.
  // The free tail entry and the free output register load in every cycle,
  // with or without a result, and only their valid bits follow the result,
  // so the result crossbar's late grant meets no clock gate.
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
  logic                  out_clk;

  assign new_stage = {result_epoch, result_slice, result_data};
  assign held_more = |(held_valid & ~held_head);
  assign out_free = ~out_valid | tp_res_ready;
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
      .enable    (held_tail[i] & ~held_valid[i]),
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
    .enable    (out_free),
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
