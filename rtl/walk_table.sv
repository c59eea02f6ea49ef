// Outstanding walks of one slice and the in-flight check of S4.
module walk_table #(
  parameter int WALKS = 8,
  parameter int WAITERS = 16
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       check_valid,      // S4 miss with no error
  input  logic [7:0]                 check_key,
  input  logic [19:0]                check_page,
  input  logic [2:0]                 check_gen,
  input  logic [7:0]                 check_set,
  input  logic                       check_replay,     // replay that holds the reservation
  input  logic                       alloc_open,       // nothing parked without a walk
  output logic                       check_merge,
  output logic                       check_alloc,
  output logic [$clog2(WALKS)-1:0]   check_walk,

  input  logic                       reserve_valid,
  input  logic [$clog2(WALKS)-1:0]   reserve_walk,

  input  logic                       complete_valid,   // waiter completion leaving S4
  input  logic [$clog2(WALKS)-1:0]   complete_walk,
  input  logic                       complete_first,

  input  logic                       fill_take,        // first completion granted at S0
  input  logic [$clog2(WALKS)-1:0]   fill_walk,

  input  logic                       stale_valid,
  input  logic [7:0]                 stale_key,

  output logic [WALKS-1:0]           walk_live,
  output logic [WALKS-1:0]           walk_stale,
  output logic [WALKS-1:0]           walk_filled,
  output logic [WALKS*8-1:0]         walk_key,
  output logic [WALKS*20-1:0]        walk_page,
  output logic [WALKS*3-1:0]         walk_gen,
  output logic [WALKS*8-1:0]         walk_set
);

  localparam int WALK_BITS = $clog2(WALKS);
  localparam int COUNT_BITS = $clog2(WAITERS + 1);

  logic [WALKS-1:0] live;
  logic [WALKS-1:0] stale;
  logic [WALKS-1:0] hidden;                 // first completion has passed S4
  logic [WALKS-1:0] filled;                 // first completion granted
  logic [COUNT_BITS-1:0] waiters [WALKS];
  logic [7:0] entry_key [WALKS];
  logic [19:0] entry_page [WALKS];
  logic [2:0] entry_gen [WALKS];

  // IN-FLIGHT CHECK
  logic [WALKS-1:0] match;
  logic [WALKS-1:0] free;
  logic [WALKS-1:0] free_first;
  logic [WALKS-1:0] reserved;
  logic [WALKS-1:0] alloc_select;
  logic [WALKS-1:0] alloc_write;
  logic [WALKS-1:0] merge_write;
  logic [WALK_BITS-1:0] match_walk;
  logic [WALK_BITS-1:0] alloc_walk;
  logic any_match;

  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      match[i] = live[i] & ~stale[i] & ~hidden[i]
               & (entry_key[i] == check_key)
               & (entry_page[i] == check_page)
               & (entry_gen[i] == check_gen);
      reserved[i] = reserve_valid & (reserve_walk == WALK_BITS'(i));
      free[i] = ~live[i] & ~reserved[i];
    end
  end

  assign any_match = |match;

  // Lowest free entry
  always_comb begin
    free_first = '0;
    for (int i = WALKS - 1; i >= 0; i--) begin
      if (free[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end

  always_comb begin
    match_walk = '0;
    alloc_walk = '0;
    for (int i = 0; i < WALKS; i++) begin
      if (match[i]) begin
        match_walk = WALK_BITS'(i);
      end
      if (free_first[i]) begin
        alloc_walk = WALK_BITS'(i);
      end
    end
    if (check_replay) begin
      alloc_walk = reserve_walk;
    end
  end

  assign check_merge = check_valid & any_match;
  assign check_alloc = check_valid & ~any_match & (check_replay | (alloc_open & (|free)));
  assign check_walk = any_match ? match_walk : alloc_walk;

  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      alloc_select[i] = check_replay ? reserved[i] : free_first[i];
      alloc_write[i] = check_alloc & alloc_select[i];
      merge_write[i] = check_merge & match[i];
    end
  end

  // ENTRY STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      live <= '0;
      stale <= '0;
      hidden <= '0;
      filled <= '0;
      for (int i = 0; i < WALKS; i++) begin
        waiters[i] <= '0;
      end
    end else begin
      for (int i = 0; i < WALKS; i++) begin
        if (alloc_write[i]) begin
          live[i] <= 1'b1;
          stale[i] <= 1'b0;
          hidden[i] <= 1'b0;
          filled[i] <= 1'b0;
          waiters[i] <= COUNT_BITS'(1);
        end else begin
          if (merge_write[i]) begin
            waiters[i] <= waiters[i] + 1'b1;
          end

          // The number stays allocated, hidden from the check, until the last waiter has left
          if (complete_valid && complete_walk == WALK_BITS'(i)) begin
            waiters[i] <= waiters[i] - 1'b1;
            if (complete_first) begin
              hidden[i] <= 1'b1;
            end
            if (waiters[i] == COUNT_BITS'(1)) begin
              live[i] <= 1'b0;
            end
          end

          if (stale_valid && live[i] && entry_key[i] == stale_key) begin
            stale[i] <= 1'b1;
          end

          if (fill_take && fill_walk == WALK_BITS'(i)) begin
            filled[i] <= 1'b1;
          end
        end
      end
    end
  end

  // ENTRY FIELDS
  for (genvar i = 0; i < WALKS; i++) begin : g_entry
    logic gated_clk;
    logic [7:0] key;
    logic [19:0] page;
    logic [2:0] gen;
    logic [7:0] set;

    clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (alloc_write[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key <= check_key;
      page <= check_page;
      gen <= check_gen;
      set <= check_set;
    end

    assign walk_key[i*8 +: 8] = key;
    assign walk_page[i*20 +: 20] = page;
    assign walk_gen[i*3 +: 3] = gen;
    assign walk_set[i*8 +: 8] = set;
  end

  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      entry_key[i] = walk_key[i*8 +: 8];
      entry_page[i] = walk_page[i*20 +: 20];
      entry_gen[i] = walk_gen[i*3 +: 3];
    end
  end

  assign walk_live = live;
  assign walk_stale = stale;
  assign walk_filled = filled;

endmodule
