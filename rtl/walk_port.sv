// Walk port toward the DMA engine: slice request buffers, arbiter, credits and the return broadcast.
module walk_port
  import srpe_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // SLICES
  input  logic [SLICES-1:0]       slice_walk_req_valid,
  input  logic [SLICES*48-1:0]    slice_walk_req_data,     // {walk, address} per slice
  output logic [SLICES-1:0]       slice_walk_req_credit,
  output logic [SLICES-1:0]       slice_walk_rsp_valid,
  output logic [SLICES*7-1:0]     slice_walk_rsp_tag,
  output logic [SLICES-1:0]       slice_walk_rsp_error,
  output logic [SLICES*256-1:0]   slice_walk_rsp_data,

  // DMA PINS
  output logic                    walk_req_valid,
  output logic [127:0]            walk_req_data,
  input  logic                    walk_req_credit,
  input  logic                    walk_rsp_valid,
  input  logic [255:0]            walk_rsp_data,
  input  logic [6:0]              walk_rsp_tag,
  input  logic                    walk_rsp_error
);

  localparam int ENTRIES = WALK_CREDITS;
  localparam int INDEX_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int CREDIT_BITS = $clog2(DMA_WALK_CREDITS + 1);
  localparam int COLUMNS = SLICES / 2;
  localparam int RETURN_BITS = 264;      // error, tag, data
  localparam int READ_BITS = 8;          // one read per tag, 128 tags

  // SLICE REQUEST BUFFERS
  logic [47:0]           entry [SLICES][ENTRIES];
  logic [INDEX_BITS-1:0] write_index [SLICES];
  logic [INDEX_BITS-1:0] read_index [SLICES];
  logic [INDEX_BITS:0]   fill [SLICES];
  logic [SLICES-1:0]     head_valid;
  logic [SLICES-1:0]     grant;
  logic [47:0]           head [SLICES];

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(ENTRIES - 1)) begin
      advance = '0;
    end else begin
      advance = index + INDEX_BITS'(1);
    end
  endfunction

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_valid[s] = fill[s] != '0;
      head[s] = entry[s][read_index[s]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        write_index[s] <= '0;
        read_index[s] <= '0;
        fill[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (slice_walk_req_valid[s]) begin
          write_index[s] <= advance(write_index[s]);
        end
        if (grant[s]) begin
          read_index[s] <= advance(read_index[s]);
        end
        fill[s] <= fill[s] + (INDEX_BITS+1)'(slice_walk_req_valid[s]) - (INDEX_BITS+1)'(grant[s]);
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic        entry_clk;
      logic [47:0] stored;

      clock_gate u_entry_gate (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .enable    (slice_walk_req_valid[s] && write_index[s] == INDEX_BITS'(i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      // Walk reads are 32-byte aligned and walk numbers stop at 7, so address
      // bits [4:0] and walk bit 3 are not stored.
      always_ff @(posedge entry_clk) begin
        stored <= {1'b0, slice_walk_req_data[s*48+5 +: 42], 5'b0};
      end

      assign entry[s][i] = stored;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_walk_req_credit <= '0;
    end else begin
      slice_walk_req_credit <= grant;
    end
  end

  // DMA CREDITS
  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credit_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= CREDIT_BITS'(DMA_WALK_CREDITS);
    end else begin
      credit_in <= walk_req_credit;
      credit_count <= credit_count + CREDIT_BITS'(credit_in) - CREDIT_BITS'(|grant);
    end
  end

  // ARBITER
  logic [2:0]        pointer;
  logic [2:0]        grant_index;
  logic [SLICES-1:0] upper;
  logic [SLICES-1:0] choice;

  always_comb begin
    upper = head_valid & ~((SLICES'(1) << pointer) - SLICES'(1));
    choice = (upper != '0) ? upper : head_valid;
    grant = (credit_count != '0) ? (choice & (~choice + SLICES'(1))) : '0;
    grant_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        grant_index = 3'(s);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (|grant) begin
      pointer <= grant_index + 3'd1;
    end
  end

  // REQUEST OUTPUT REGISTER
  logic [50:0] request_out;               // {slice, walk, address}
  logic [47:0] granted_head;
  logic        request_clk;

  always_comb begin
    granted_head = '0;
    for (int s = 0; s < SLICES; s++) begin
      granted_head = granted_head | ({48{grant[s]}} & head[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_req_valid <= 1'b0;
    end else begin
      walk_req_valid <= |grant;
    end
  end

  clock_gate u_request_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (|grant),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_out <= {grant_index, granted_head};
  end

  assign walk_req_data = {77'b0, request_out};

  // OUTSTANDING READS
  // Credits come back apart from returns, so the reads in flight are counted here. A
  // read counts from its grant, a cycle before it is at the pin, until its return
  // leaves the input register.
  logic [READ_BITS-1:0] reads_outstanding;
  logic [READ_BITS-1:0] reads_next;
  logic                 return_expected;   // gate enable of the input register
  logic                 input_valid;

  always_comb begin
    reads_next = reads_outstanding;
    if (|grant) begin
      reads_next = reads_next + READ_BITS'(1);
    end
    if (input_valid) begin
      reads_next = reads_next - READ_BITS'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reads_outstanding <= '0;
      return_expected <= 1'b0;
    end else begin
      reads_outstanding <= reads_next;
      return_expected <= reads_next != '0;
    end
  end

  // RETURN INPUT REGISTER
  // The valid flop stays cleared while in reset, so a return in reset is dropped.
  logic [COLUMNS-1:0]           return_valid;
  logic [RETURN_BITS-1:0]       return_data [COLUMNS];
  logic [RETURN_BITS-1:0]       input_data;
  logic                         input_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= walk_rsp_valid;
    end
  end

  // An enable from walk_rsp_valid would miss the port budget, because the gate's clock
  // arrives well ahead of the registers' clock.
  clock_gate u_input_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (return_expected),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= {walk_rsp_error, walk_rsp_tag, walk_rsp_data};
  end

  assign return_valid[COLUMNS-1] = input_valid;
  assign return_data[COLUMNS-1] = input_data;

  // RETURN BROADCAST
  // One stage per column, from the east column toward the west. The input
  // register is the stage of the east column. Stage c feeds slices c and c + 4,
  // which pick their own tag.
  for (genvar c = 0; c < COLUMNS - 1; c++) begin : g_column
    logic                   column_clk;
    logic                   stage_valid;
    logic [RETURN_BITS-1:0] stage_data;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= return_valid[c+1];
      end
    end

    clock_gate u_column_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (return_valid[c+1]),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      stage_data <= return_data[c+1];
    end

    assign return_valid[c] = stage_valid;
    assign return_data[c] = stage_data;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_walk_rsp_valid[s] = return_valid[s % COLUMNS];
      slice_walk_rsp_data[s*256 +: 256] = return_data[s % COLUMNS][255:0];
      slice_walk_rsp_tag[s*7 +: 7] = return_data[s % COLUMNS][262:256];
      slice_walk_rsp_error[s] = return_data[s % COLUMNS][263];
    end
  end

endmodule
