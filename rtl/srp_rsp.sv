// SRP response matcher with the 32-entry tag table and host completions.
module srp_rsp (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         iu_rsp_valid,
  output logic         iu_rsp_ready,
  // Only the fields of the first beat that a completion needs are registered
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] iu_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         iu_rsp_last,

  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [127:0] host_cpl_data,

  output logic         srp_stale_pulse,

  output logic         tag_available,
  output logic [4:0]   tag_free,
  input  logic         tag_alloc,
  input  logic [15:0]  tag_request_id,
  output logic         limit_delta_valid,
  output logic [16:0]  limit_delta       // REQUEST LIMIT DELTA clamped to -65536 .. 65535
);

  localparam logic [7:0] OPCODE_SRP_RSP = 8'hC1;

  logic        busy;                     // from a first beat at the pin until it is done
  logic        response_finish;
  logic [31:0] in_use;
  logic [31:0] in_use_next;

  // IU PIN REGISTERS
  logic        response_handshake;
  logic        response_middle;          // a first beat was taken and the last not yet
  logic        response_middle_next;
  logic        first_handshake;
  logic        busy_next;
  logic        response_valid;
  logic        response_clk;
  logic [7:0]  opcode;
  logic [31:0] delta_field;
  logic [63:0] tag_field;
  logic [7:0]  flags;
  logic [7:0]  status;
  logic [31:0] data_out_residual_field;
  logic [31:0] data_in_residual_field;

  assign response_handshake = iu_rsp_valid & iu_rsp_ready;
  assign first_handshake = response_handshake & ~response_middle;
  assign response_middle_next = response_handshake ? ~iu_rsp_last : response_middle;
  assign busy_next = first_handshake | (busy & ~response_finish);

  // Later beats of a response are taken at once and dropped. A new first beat waits until
  // the previous response has been dropped or its completion accepted.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      iu_rsp_ready <= 1'b0;
      response_middle <= 1'b0;
      busy <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      iu_rsp_ready <= response_middle_next | ~busy_next;
      response_middle <= response_middle_next;
      busy <= busy_next;
      response_valid <= first_handshake;
    end
  end

  clock_gate u_response_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (first_handshake),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    opcode <= iu_rsp_data[7:0];
    delta_field <= iu_rsp_data[63:32];
    tag_field <= iu_rsp_data[127:64];
    flags <= iu_rsp_data[151:144];
    status <= iu_rsp_data[159:152];
    data_out_residual_field <= iu_rsp_data[191:160];
    data_in_residual_field <= iu_rsp_data[223:192];
  end

  // FIELD DECODE
  logic [4:0]  tag;
  logic        tag_in_range;
  logic        response_ok;
  logic [31:0] delta;
  logic        delta_fits;
  logic [16:0] delta_clamped;
  logic [31:0] data_out_residual;
  logic [31:0] data_in_residual;

  // Fields are big-endian, so byte 15 holds the low bits of the tag
  assign tag = tag_field[60:56];
  assign tag_in_range = (tag_field[55:0] == 56'd0) & (tag_field[63:61] == 3'd0);

  assign delta = {delta_field[7:0], delta_field[15:8], delta_field[23:16], delta_field[31:24]};
  assign data_out_residual = {data_out_residual_field[7:0], data_out_residual_field[15:8],
                              data_out_residual_field[23:16], data_out_residual_field[31:24]};
  assign data_in_residual = {data_in_residual_field[7:0], data_in_residual_field[15:8],
                             data_in_residual_field[23:16], data_in_residual_field[31:24]};

  // A delta beyond the 17-bit range saturates the 16-bit credit either way
  assign delta_fits = (delta[31:16] == 16'h0000) | (delta[31:16] == 16'hFFFF);
  assign delta_clamped = delta_fits ? delta[16:0] : (delta[31] ? 17'h10000 : 17'h0FFFF);

  // TAG TABLE
  logic [32*16-1:0] request_id_terms;
  logic [15:0]      request_id;
  logic             completion_accepted;
  logic [4:0]       completion_tag;
  logic [31:0]      free_lowest;         // one-hot lowest free entry
  logic [31:0]      free_below;

  // The entry enables come from the one-hot form, so allocation does not wait for the encoder
  assign free_below[0] = 1'b0;

  for (genvar i = 1; i < 32; i++) begin : g_free_below
    assign free_below[i] = ~&in_use[i-1:0];
  end

  assign free_lowest = ~in_use & ~free_below;

  always_comb begin
    tag_free = 5'd0;
    for (int i = 0; i < 32; i++) begin
      tag_free = tag_free | (free_lowest[i] ? 5'(i) : 5'd0);
    end
  end

  // Taken from the next table state, so it is exact and the allocation in srp_cmd starts
  // from flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_available <= 1'b1;
    end else begin
      tag_available <= ~&in_use_next;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored_id;

    clock_gate u_entry_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (tag_alloc & free_lowest[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_id <= tag_request_id;
    end

    assign request_id_terms[16*i +: 16] = stored_id & {16{tag == 5'(i)}};

    // Allocation takes a free entry and a completion frees a used one, so they never meet
    assign in_use_next[i] = (tag_alloc & free_lowest[i])
                          | (in_use[i] & ~(completion_accepted & (completion_tag == 5'(i))));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        in_use[i] <= 1'b0;
      end else begin
        in_use[i] <= in_use_next[i];
      end
    end
  end

  always_comb begin
    request_id = 16'd0;
    for (int i = 0; i < 32; i++) begin
      request_id = request_id | request_id_terms[16*i +: 16];
    end
  end

  assign response_ok = (opcode == OPCODE_SRP_RSP) & tag_in_range & in_use[tag];

  // COMPLETION AND CREDIT
  logic        completion_load;
  logic        completion_clk;
  logic [95:0] completion_data;

  assign completion_load = response_valid & response_ok;
  assign response_finish = (response_valid & ~response_ok) | (host_cpl_valid & host_cpl_ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_cpl_valid <= 1'b0;
      completion_accepted <= 1'b0;
      srp_stale_pulse <= 1'b0;
      limit_delta_valid <= 1'b0;
    end else begin
      host_cpl_valid <= completion_load | (host_cpl_valid & ~host_cpl_ready);
      completion_accepted <= host_cpl_valid & host_cpl_ready;
      srp_stale_pulse <= response_valid & ~response_ok;
      limit_delta_valid <= completion_load;
    end
  end

  always_ff @(posedge core_clk) begin
    limit_delta <= delta_clamped;
  end

  clock_gate u_completion_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (completion_load),
    .scan_en   (scan_en),
    .gated_clk (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    completion_data <= {data_in_residual, data_out_residual, flags, status, request_id};
    completion_tag <= tag;
  end

  assign host_cpl_data = {32'd0, completion_data};

endmodule
