// Parked requests: waiters of a walk and misses that found every walk entry busy.
module miss_buffer #(
  parameter int WALKS = 8,
  parameter int ENTRIES = 16,
  parameter int ENTRY_BITS = 98
) (
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  output logic                         free_valid,
  output logic [$clog2(ENTRIES)-1:0]   free_index,
  input  logic                         claim,             // new request granted at S0

  input  logic                         write_valid,       // new request in S1
  input  logic [$clog2(ENTRIES)-1:0]   write_index,
  input  logic [ENTRY_BITS-1:0]        write_data,

  input  logic [$clog2(ENTRIES)-1:0]   read_index,
  output logic [ENTRY_BITS-1:0]        read_data,

  input  logic [WALKS-1:0]             walk_live,
  input  logic [WALKS-1:0]             walk_done,
  input  logic [WALKS*8-1:0]           walk_set,

  output logic                         complete_valid,
  output logic [$clog2(ENTRIES)-1:0]   complete_index,
  output logic [$clog2(WALKS)-1:0]     complete_walk,
  output logic [7:0]                   complete_set,      // cache set of that walk's fill
  input  logic                         complete_take,

  output logic                         replay_valid,
  output logic [$clog2(ENTRIES)-1:0]   replay_index,
  input  logic                         replay_take,
  output logic                         reserve_valid,
  output logic [$clog2(WALKS)-1:0]     reserve_walk,
  input  logic                         reserve_clear,     // the replay has left S4
  output logic                         alloc_open,

  input  logic                         park_valid,
  input  logic                         park_linked,
  input  logic [$clog2(ENTRIES)-1:0]   park_index,
  input  logic [$clog2(WALKS)-1:0]     park_walk,
  input  logic                         release_valid,
  input  logic [$clog2(ENTRIES)-1:0]   release_index
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int WALK_BITS = $clog2(WALKS);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_PIPE = 2'd1;       // in S1 to S4
  localparam logic [1:0] STATE_LINKED = 2'd2;     // parked on a walk
  localparam logic [1:0] STATE_WAITING = 2'd3;    // parked without a walk

  logic [1:0] state [ENTRIES];
  logic [WALK_BITS-1:0] link [ENTRIES];
  logic [ENTRIES*ENTRY_BITS-1:0] data;

  // FREE ENTRY
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (state[i] == STATE_FREE) begin
        free_valid = 1'b1;
        free_index = INDEX_BITS'(i);
      end
    end
  end

  // COMPLETION PICK
  // The next completion is picked a cycle ahead into a register, so the slot choice starts
  // from flops. An entry leaves LINKED only when its completion is taken and a walk stays
  // done while it has waiters, so a held candidate stays valid until it is taken.
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] linked_done;          // done of the linked walk, one cycle old
  logic [ENTRIES-1:0] other_ready;
  logic other_valid;
  logic [INDEX_BITS-1:0] other_index;

  // The copy is cleared when the entry parks, since the link changes then
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      linked_done <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        linked_done[i] <= walk_done[link[i]] & ~(park_valid & (park_index == INDEX_BITS'(i)));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready[i] = (state[i] == STATE_LINKED) & linked_done[i];
      other_ready[i] = ready[i] & ~(complete_valid & (complete_index == INDEX_BITS'(i)));
    end
  end

  always_comb begin
    other_valid = 1'b0;
    other_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (other_ready[i]) begin
        other_valid = 1'b1;
        other_index = INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      complete_index <= '0;
      complete_walk <= '0;
      complete_set <= '0;
    end else if (complete_take || !complete_valid) begin
      complete_valid <= other_valid;
      complete_index <= other_index;
      complete_walk <= link[other_index];
      complete_set <= walk_set[link[other_index]*8 +: 8];
    end
  end

  // WAITING ORDER
  logic [INDEX_BITS-1:0] order [ENTRIES];
  logic [INDEX_BITS-1:0] order_head;
  logic [INDEX_BITS-1:0] order_tail;
  logic [INDEX_BITS:0] order_count;
  logic order_push;
  logic order_pop;

  assign order_push = park_valid & ~park_linked;
  assign alloc_open = (order_count == '0);

  // REPLAY RESERVATION
  logic reserve_issued;
  logic [INDEX_BITS-1:0] reserve_index;
  logic [WALK_BITS-1:0] free_walk;
  logic any_free_walk;

  always_comb begin
    any_free_walk = 1'b0;
    free_walk = '0;
    for (int i = WALKS - 1; i >= 0; i--) begin
      if (!walk_live[i]) begin
        any_free_walk = 1'b1;
        free_walk = WALK_BITS'(i);
      end
    end
  end

  // A freed walk entry is held for the oldest waiting request so that no newer miss takes it
  assign order_pop = ~reserve_valid & ~alloc_open & any_free_walk;
  assign replay_valid = reserve_valid & ~reserve_issued;
  assign replay_index = reserve_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
      reserve_issued <= 1'b0;
      reserve_walk <= '0;
      reserve_index <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (order_pop) begin
        reserve_valid <= 1'b1;
        reserve_issued <= 1'b0;
        reserve_walk <= free_walk;
        reserve_index <= order[order_head];
        order_head <= order_head + 1'b1;
      end else if (reserve_clear) begin
        reserve_valid <= 1'b0;
      end else if (replay_take) begin
        reserve_issued <= 1'b1;
      end

      if (order_push) begin
        order_tail <= order_tail + 1'b1;
      end

      order_count <= order_count + (INDEX_BITS + 1)'(order_push) - (INDEX_BITS + 1)'(order_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (order_push) begin
      order[order_tail] <= park_index;
    end
  end

  // ENTRY STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state[i] <= STATE_FREE;
        link[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (claim && free_index == INDEX_BITS'(i)) begin
          state[i] <= STATE_PIPE;
        end
        if (complete_take && complete_index == INDEX_BITS'(i)) begin
          state[i] <= STATE_PIPE;
        end
        if (replay_take && reserve_index == INDEX_BITS'(i)) begin
          state[i] <= STATE_PIPE;
        end
        if (park_valid && park_index == INDEX_BITS'(i)) begin
          state[i] <= park_linked ? STATE_LINKED : STATE_WAITING;
          link[i] <= park_walk;
        end
        if (release_valid && release_index == INDEX_BITS'(i)) begin
          state[i] <= STATE_FREE;
        end
      end
    end
  end

  // REQUEST STORE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_data
    logic gated_clk;
    logic load;
    logic [ENTRY_BITS-1:0] entry;

    assign load = write_valid & (write_index == INDEX_BITS'(i));

    clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= write_data;
    end

    assign data[i*ENTRY_BITS +: ENTRY_BITS] = entry;
  end

  assign read_data = data[read_index*ENTRY_BITS +: ENTRY_BITS];

endmodule
