// SRP command builder from host requests to SRP_CMD information units.
module srp_cmd (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [255:0] host_req_data,
  input  logic         host_req_last,

  output logic         iu_cmd_valid,
  input  logic         iu_cmd_ready,
  output logic [255:0] iu_cmd_data,
  output logic         iu_cmd_last,

  input  logic         srp_limit_load,
  input  logic [15:0]  srp_limit_value,

  input  logic         tag_available,    // some table entry is free
  input  logic [4:0]   tag_free,         // lowest free entry
  output logic         tag_alloc,
  output logic [15:0]  tag_request_id,
  input  logic         limit_delta_valid,
  input  logic [16:0]  limit_delta       // REQUEST LIMIT DELTA, already clamped
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_COLLECT = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_STREAM = 2'd3;

  localparam logic [3:0] FORMAT_INDIRECT = 4'd2;

  logic [1:0]   state;
  logic [15:0]  credit;
  logic         credit_nonzero;
  logic         stream_done;

  // HOST REQUEST PIN REGISTERS
  logic         request_handshake;
  logic         request_middle;          // a header was taken and its last beat not yet
  logic         request_middle_next;
  logic         busy;                    // from a header at the pin until its IU is built
  logic         can_start;
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [255:0] in_data;
  logic         in_clk;

  assign request_handshake = host_req_valid & host_req_ready;
  assign request_middle_next = request_handshake ? ~host_req_last : request_middle;
  assign can_start = ~busy & credit_nonzero & tag_available;

  // The ready flop sees this cycle's handshake, so it falls in the cycle after a last
  // beat. A registered view alone would let the next header in while the unit is busy.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_req_ready <= 1'b0;
      request_middle <= 1'b0;
      busy <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      host_req_ready <= request_middle_next | (can_start & ~request_handshake);
      request_middle <= request_middle_next;
      busy <= request_handshake | (busy & ~stream_done);
      in_valid <= request_handshake;
    end
  end

  // The bank loads whenever ready is high, taken or not, and in_valid marks a real beat.
  // An enable from host_req_valid would miss the port budget, because the gate's clock
  // arrives well ahead of the registers' clock.
  clock_gate u_in_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (host_req_ready),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= host_req_data;
    in_first <= ~request_middle;
    in_last <= host_req_last;
  end

  // HEADER
  logic         header_write;
  logic         header_clk;
  logic [15:0]  request_id;
  logic         data_out;
  logic [63:0]  lun;
  logic [127:0] cdb;
  logic [4:0]   count;                   // descriptors in the IU, 0 to 16
  logic [4:0]   header_count;

  assign header_write = in_valid & in_first;
  assign header_count = (in_data[20:16] > 5'd16) ? 5'd16 : in_data[20:16];

  clock_gate u_header_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (header_write),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    request_id <= in_data[15:0];
    data_out <= in_data[24];
    lun <= in_data[127:64];
    cdb <= in_data[255:128];
  end

  assign tag_request_id = request_id;

  // DESCRIPTOR BEATS
  logic         descriptor_beat;
  logic         pair_write;
  logic [3:0]   pair_index;              // next pair to store, 0 to 8
  logic [3:0]   pairs_needed;            // descriptor beats that the count uses, 0 to 8
  logic [3:0]   pairs_received;
  logic         second_valid;            // the next pair's second descriptor is counted
  logic [255:0] pair_image;
  logic [31:0]  second_length;

  assign descriptor_beat = in_valid & ~in_first;
  assign pair_write = descriptor_beat & (pair_index < pairs_needed);
  assign pairs_received = pair_index + {3'd0, pair_write};
  assign second_length = second_valid ? in_data[255:224] : 32'd0;

  // Each field turns big-endian in place, so the pair lands as IU bytes with no muxing.
  // A second descriptor past the count is stored as zeros and adds nothing to the total.
  for (genvar k = 0; k < 8; k++) begin : g_address_byte
    assign pair_image[8*k +: 8] = in_data[8*(7-k) +: 8];
    assign pair_image[128 + 8*k +: 8] = second_valid ? in_data[128 + 8*(7-k) +: 8] : 8'd0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_key_length_byte
    assign pair_image[64 + 8*k +: 8] = in_data[64 + 8*(3-k) +: 8];
    assign pair_image[96 + 8*k +: 8] = in_data[96 + 8*(3-k) +: 8];
    assign pair_image[192 + 8*k +: 8] = second_valid ? in_data[192 + 8*(3-k) +: 8] : 8'd0;
    assign pair_image[224 + 8*k +: 8] = second_length[8*(3-k) +: 8];
  end

  // TOTAL LENGTH
  logic [31:0]  pair_sum;
  logic         pair_sum_valid;
  logic [31:0]  total_length;
  logic         total_clk;

  always_ff @(posedge core_clk) begin
    pair_sum <= in_data[127:96] + second_length;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_sum_valid <= 1'b0;
    end else begin
      pair_sum_valid <= pair_write;
    end
  end

  clock_gate u_total_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (header_write | pair_sum_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (header_write) begin
      total_length <= 32'd0;
    end else begin
      total_length <= total_length + pair_sum;
    end
  end

  // TAG AND CREDIT
  logic         need_tag;
  logic [4:0]   tag;
  logic         delta_pending;
  logic [16:0]  delta_held;
  logic         delta_clk;
  logic         apply_delta;
  logic [17:0]  credit_sum;
  logic         credit_negative;
  logic         credit_overflow;
  logic [15:0]  credit_added;
  logic [15:0]  credit_next;
  logic         limit_load;
  logic [15:0]  limit_value;

  // The limit comes from the register block across the die, so it is registered first
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      limit_load <= 1'b0;
    end else begin
      limit_load <= srp_limit_load;
    end
  end

  always_ff @(posedge core_clk) begin
    limit_value <= srp_limit_value;
  end

  // Load, delta and allocation each take a cycle of their own, so the credit path holds
  // one adder. A delta waits one cycle for a load, and an allocation waits for both.
  assign apply_delta = delta_pending & ~limit_load;
  assign tag_alloc = need_tag & credit_nonzero & tag_available & ~limit_load & ~delta_pending;
  assign credit_sum = {2'b00, credit} + {delta_held[16], delta_held};

  assign credit_negative = credit_sum[17];
  assign credit_overflow = credit_sum[16];
  assign credit_added = credit_sum[15:0];

  always_comb begin
    if (limit_load) begin
      credit_next = limit_value;
    end else if (apply_delta & credit_negative) begin
      credit_next = 16'd0;
    end else if (apply_delta & credit_overflow) begin
      credit_next = 16'hFFFF;
    end else if (apply_delta) begin
      credit_next = credit_added;
    end else if (tag_alloc) begin
      credit_next = credit - 16'd1;
    end else begin
      credit_next = credit;
    end
  end

  // Responses are at least three cycles apart, so a held delta is never overwritten
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= 16'd0;
      credit_nonzero <= 1'b0;
      delta_pending <= 1'b0;
    end else begin
      credit <= credit_next;
      credit_nonzero <= |credit_next;
      delta_pending <= limit_delta_valid | (delta_pending & limit_load);
    end
  end

  clock_gate u_delta_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (limit_delta_valid),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_held <= limit_delta;
  end

  always_ff @(posedge core_clk) begin
    if (tag_alloc) begin
      tag <= tag_free;
    end
  end

  // REQUEST STATE
  logic         stream_start;
  logic         stream_load;
  logic [10:0]  beat;                    // one-hot IU beat
  logic [10:0]  last_beat;
  logic [3:0]   last_index;

  // The last pair sum is added at the end of the first WAIT cycle, at least two cycles
  // before beat 2 is formed, so the stream does not wait for it.
  assign stream_start = (state == STATE_WAIT) & ~need_tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      need_tag <= 1'b0;
      pair_index <= 4'd0;
      count <= 5'd0;
      pairs_needed <= 4'd0;
      second_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (header_write) begin
            state <= in_last ? STATE_WAIT : STATE_COLLECT;
            need_tag <= 1'b1;
            pair_index <= 4'd0;
            count <= in_last ? 5'd0 : header_count;
            pairs_needed <= in_last ? 4'd0 : 4'((header_count + 5'd1) >> 1);
            second_valid <= header_count > 5'd1;
          end
        end
        STATE_COLLECT: begin
          // The mask is set up a beat ahead, so the length adder starts from a flop
          if (pair_write) begin
            pair_index <= pairs_received;
            second_valid <= pairs_received < count[4:1];
          end

          // A request cut short by last keeps only the descriptors it carried
          if (descriptor_beat & in_last) begin
            state <= STATE_WAIT;
            if (count > {pairs_received, 1'b0}) begin
              count <= {pairs_received, 1'b0};
              pairs_needed <= pairs_received;
            end
          end
        end
        STATE_WAIT: begin
          if (stream_start) begin
            state <= STATE_STREAM;
          end
        end
        default: begin
          if (stream_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (tag_alloc) begin
        need_tag <= 1'b0;
      end
    end
  end

  // PAIR STORE
  logic [8*224-1:0] body_terms;
  logic [8*32-1:0]  tail_terms;

  for (genvar r = 0; r < 8; r++) begin : g_pair
    logic         pair_clk;
    logic [255:0] stored;
    logic         body_select;
    logic         tail_select;

    clock_gate u_pair_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (pair_write & (pair_index == 4'(r))),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      stored <= pair_image;
    end

    // Bytes 0 to 27 of pair r fill IU beat r+2 from byte 4, and its last four start beat r+3
    assign body_select = beat[r + 2] & (4'(r) < pairs_needed);
    assign tail_select = beat[r + 3];
    assign body_terms[224*r +: 224] = stored[223:0] & {224{body_select}};
    assign tail_terms[32*r +: 32] = stored[255:224] & {32{tail_select}};
  end

  // IU BEATS
  logic [255:0] command_beat;
  logic [255:0] cdb_beat;
  logic [255:0] stream_beat;
  logic [223:0] body_beat;
  logic [31:0]  tail_beat;
  logic [7:0]   data_out_count;
  logic [7:0]   data_in_count;
  logic [7:0]   formats;
  logic [63:0]  lun_bytes;
  logic [31:0]  table_bytes;
  logic [31:0]  total_bytes;

  assign data_out_count = data_out ? {3'd0, count} : 8'd0;
  assign data_in_count = data_out ? 8'd0 : {3'd0, count};

  always_comb begin
    if (count == 5'd0) begin
      formats = 8'd0;
    end else if (data_out) begin
      formats = {FORMAT_INDIRECT, 4'd0};
    end else begin
      formats = {4'd0, FORMAT_INDIRECT};
    end
  end

  // Big-endian fields, first byte lowest in the beat
  assign lun_bytes = {lun[7:0], lun[15:8], lun[23:16], lun[31:24], lun[39:32], lun[47:40], lun[55:48], lun[63:56]};
  assign table_bytes = {count[3:0], 4'd0, 7'd0, count[4], 16'd0};
  assign total_bytes = {total_length[7:0], total_length[15:8], total_length[23:16], total_length[31:24]};

  assign command_beat = {32'd0, lun_bytes, 32'd0, 3'd0, tag, 56'd0, data_in_count, data_out_count, formats, 32'd0, 8'h02};
  assign cdb_beat = {table_bytes, 96'd0, cdb};

  always_comb begin
    body_beat = '0;
    tail_beat = '0;
    for (int r = 0; r < 8; r++) begin
      body_beat = body_beat | body_terms[224*r +: 224];
      tail_beat = tail_beat | tail_terms[32*r +: 32];
    end
  end

  assign stream_beat = (command_beat & {256{beat[0]}})
                     | (cdb_beat & {256{beat[1]}})
                     | {body_beat, tail_beat | (total_bytes & {32{beat[2]}})};

  // IU OUTPUT REGISTERS
  logic         out_clk;

  assign last_index = (count == 5'd0) ? 4'd1 : 4'd2 + count[4:1];
  assign last_beat = 11'd1 << last_index;

  // iu_cmd_ready reaches only the load term, which feeds one clock gate and a few flops
  assign stream_load = (state == STATE_STREAM) & (~iu_cmd_valid | iu_cmd_ready);
  assign stream_done = stream_load & |(beat & last_beat);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat <= 11'd0;
      iu_cmd_valid <= 1'b0;
      iu_cmd_last <= 1'b0;
    end else begin
      if (stream_start) begin
        beat <= 11'd1;
      end else if (stream_done) begin
        beat <= 11'd0;
      end else if (stream_load) begin
        beat <= {beat[9:0], 1'b0};
      end

      if (stream_load) begin
        iu_cmd_valid <= 1'b1;
        iu_cmd_last <= stream_done;
      end else if (iu_cmd_ready) begin
        iu_cmd_valid <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (stream_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    iu_cmd_data <= stream_beat;
  end

endmodule
