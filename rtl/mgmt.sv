// Core half of the register block: commands to the slices, counters and enables.
module mgmt
  import srpe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,               // synchronized core_rst_n
  input  logic                  scan_en,

  input  logic                  cmd_toggle,
  input  logic [3:0]            cmd_opcode,
  input  logic [15:0]           cmd_arg,
  input  logic [127:0]          cmd_desc,
  input  logic                  ctrl_enable,
  input  logic [SLICES-1:0]     ctrl_slice_enable,
  input  logic                  apb_reset,
  output logic                  ack_toggle,
  output logic                  core_reset,
  output logic                  core_ready,
  output logic [31:0]           read_data,

  output logic [SLICES-1:0]     slice_mgmt_valid,
  output logic [2*SLICES-1:0]   slice_mgmt_op,
  output logic [11*SLICES-1:0]  slice_mgmt_key,
  output logic [128*SLICES-1:0] slice_mgmt_desc,
  input  logic [SLICES-1:0]     slice_mgmt_ack,
  input  logic [SLICES-1:0]     slice_mgmt_ready,
  output logic [SLICES-1:0]     slice_cfg_enable,
  input  logic [4*SLICES-1:0]   slice_stat_pulse,

  input  logic [2*SLICES-1:0]   res_pending,         // bit 2*slice+epoch
  output logic                  srp_limit_load,
  output logic [15:0]           srp_limit_value,
  input  logic                  srp_stale_pulse
);

  // COMMAND CODES
  localparam logic [3:0] CMD_WRITE_DESC = 4'd1;
  localparam logic [3:0] CMD_INVALIDATE_KEY = 4'd2;
  localparam logic [3:0] CMD_LOAD_SRP_LIMIT = 4'd3;
  localparam logic [3:0] CMD_READ_COUNTER = 4'd4;

  localparam int COLUMNS = SLICES / 2;
  localparam int COUNTERS = 4 * SLICES + 1;      // the last one counts stale SRP_RSPs
  localparam int SETTLE_CYCLES = 2;

  // STATES
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DECODE = 3'd1;
  localparam logic [2:0] STATE_COLLECT = 3'd2;
  localparam logic [2:0] STATE_SETTLE = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  // CROSSINGS FROM APB
  logic              toggle_sync;
  logic              apb_reset_sync;
  logic              enable_sync;
  logic [SLICES-1:0] slice_enable_sync;

  cdc_sync #(.WIDTH(1)) u_sync_toggle (
    .clk      (core_clk),
    .async_in (cmd_toggle),
    .sync_out (toggle_sync)
  );

  cdc_sync #(.WIDTH(1)) u_sync_apb_reset (
    .clk      (core_clk),
    .async_in (apb_reset),
    .sync_out (apb_reset_sync)
  );

  cdc_sync #(.WIDTH(SLICES + 1)) u_sync_ctrl (
    .clk      (core_clk),
    .async_in ({ctrl_slice_enable, ctrl_enable}),
    .sync_out ({slice_enable_sync, enable_sync})
  );

  always_ff @(posedge core_clk) begin
    core_reset <= ~rst_n;
  end

  // SLICE AND RESULT INPUTS
  logic [SLICES-1:0]   ack_in;
  logic [SLICES-1:0]   ready_in;
  logic [4*SLICES-1:0] stat_in;
  logic                stale_in;
  logic [2*SLICES-1:0] pending_in;
  logic                all_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_in <= '0;
      ready_in <= '0;
      stat_in <= '0;
      stale_in <= 1'b0;
      pending_in <= '0;
      all_ready <= 1'b0;
    end else begin
      ack_in <= slice_mgmt_ack;
      ready_in <= slice_mgmt_ready;
      stat_in <= slice_stat_pulse;
      stale_in <= srp_stale_pulse;
      pending_in <= res_pending;
      all_ready <= &ready_in;
    end
  end

  assign core_ready = all_ready;

  // COMMAND CAPTURE
  // The APB side holds opcode, argument and descriptor stable from before its
  // toggle changes until the acknowledge, so they are taken unsynchronized
  // in the cycle the synchronized toggle shows the new command.
  logic [2:0]   state;
  logic         seen_toggle;
  logic         start;
  logic         capture_clk;
  logic [3:0]   command_op;
  logic [15:0]  command_arg;
  logic [127:0] command_desc;

  assign start = (state == STATE_IDLE) & all_ready & ~apb_reset_sync & (toggle_sync != seen_toggle);

  clock_gate u_gate_command (
    .clk       (core_clk),
    .rst_n     (1'b1),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    command_op <= cmd_opcode;
    command_arg <= cmd_arg;
    command_desc <= cmd_desc;
  end

  assign srp_limit_value = command_arg;

  // COMMAND SEQUENCE
  logic              slice_command;
  logic [2:0]        target;
  logic [SLICES-1:0] ack_seen;
  logic [SLICES-1:0] ack_all;
  logic [SLICES-1:0] epoch;
  logic              old_epoch_pending;
  logic [1:0]        settle_count;
  logic              finish;

  assign slice_command = (command_op == CMD_WRITE_DESC) | (command_op == CMD_INVALIDATE_KEY);
  assign target = command_arg[2:0];
  assign ack_all = ack_seen | ack_in;

  // The target's epoch has already flipped here, so the old one is its inverse
  assign old_epoch_pending = pending_in[{target, ~epoch[target]}];

  always_comb begin
    case (state)
      STATE_DECODE: finish = ~slice_command;
      STATE_DRAIN: finish = ~old_epoch_pending;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ack_seen <= '0;
      epoch <= '0;
      settle_count <= '0;
      srp_limit_load <= 1'b0;
    end else begin
      srp_limit_load <= (state == STATE_DECODE) & (command_op == CMD_LOAD_SRP_LIMIT);
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          ack_seen <= '0;
          state <= slice_command ? STATE_COLLECT : STATE_IDLE;
        end
        STATE_COLLECT: begin
          ack_seen <= ack_all;
          if (&ack_all) begin
            epoch[target] <= ~epoch[target];
            settle_count <= 2'(SETTLE_CYCLES - 1);
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd0) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!old_epoch_pending) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // HANDSHAKE TOGGLES
  // In reset both toggles follow the APB toggle, or 0 while the APB side is
  // in reset too, so neither side sees an edge on release. While the APB
  // reset is seen, seen_toggle follows the APB toggle, so a command written
  // after it waits behind a running one and is not acknowledged by it.
  // An idle core also copies seen_toggle into ack_toggle, which settles the
  // pair after resets that overlap by less than the minimum.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seen_toggle <= toggle_sync & ~apb_reset_sync;
      ack_toggle <= toggle_sync & ~apb_reset_sync;
    end else begin
      if (start | apb_reset_sync) begin
        seen_toggle <= toggle_sync;
      end
      if (finish | ((state == STATE_IDLE) & ~apb_reset_sync)) begin
        ack_toggle <= seen_toggle;
      end
    end
  end

  // SLICE BUS AND ENABLES, ONE STAGE PER COLUMN
  logic       issue;
  logic [1:0] slice_op;

  assign issue = (state == STATE_DECODE) & slice_command;
  assign slice_op = (command_op == CMD_WRITE_DESC) ? MGMT_WRITE_DESC : MGMT_INVALIDATE;

  // Synthesis would merge the equal column stages into one bank that drives
  // all eight slices, so each is kept.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic         column_clk;
    logic         column_valid;
    logic [1:0]   column_op;
    logic [10:0]  column_key;
    logic [127:0] column_desc;
    logic [1:0]   column_enable;

    (* keep *) clock_gate u_gate_bus (
      .clk       (core_clk),
      .rst_n     (1'b1),
      .enable    (issue),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    (* keep *) always_ff @(posedge column_clk) begin
      column_op <= slice_op;
      column_key <= command_arg[10:0];
      column_desc <= command_desc;
    end

    (* keep *) always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        column_valid <= 1'b0;
        column_enable <= '0;
      end else begin
        column_valid <= issue;
        column_enable[0] <= enable_sync & slice_enable_sync[column];
        column_enable[1] <= enable_sync & slice_enable_sync[column + COLUMNS];
      end
    end

    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int SLICE = column + COLUMNS * row;

      assign slice_mgmt_valid[SLICE] = column_valid;
      assign slice_mgmt_op[2*SLICE +: 2] = column_op;
      assign slice_mgmt_key[11*SLICE +: 11] = column_key;
      assign slice_mgmt_desc[128*SLICE +: 128] = column_desc;
      assign slice_cfg_enable[SLICE] = column_enable[row];
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0]    count_event;
  logic [32*COUNTERS-1:0] count_values;

  assign count_event = {stale_in, stat_in};

  for (genvar number = 0; number < COUNTERS; number++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_gate_count (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (count_event[number]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign count_values[32*number +: 32] = count;
  end

  // COUNTER READ
  logic [31:0] selected_count;
  logic        read_capture;
  logic        read_clk;

  always_comb begin
    selected_count = '0;
    for (int number = 0; number < COUNTERS; number++) begin
      selected_count = selected_count | (count_values[32*number +: 32] & {32{command_arg[5:0] == 6'(number)}});
    end
  end

  assign read_capture = (state == STATE_DECODE) & (command_op == CMD_READ_COUNTER);

  clock_gate u_gate_read (
    .clk       (core_clk),
    .rst_n     (1'b1),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected_count;
  end

endmodule
