// APB register block with the APB half of the command handshake.
module apb_regs (
  input  logic         apb_pclk,
  input  logic         rst_n,               // synchronized apb_presetn
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,           // bits [1:0] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         cmd_toggle,
  output logic [3:0]   cmd_opcode,
  output logic [15:0]  cmd_arg,
  output logic [127:0] cmd_desc,
  output logic         ctrl_enable,
  output logic [7:0]   ctrl_slice_enable,
  output logic         apb_reset,

  input  logic         ack_toggle,
  input  logic         core_reset,
  input  logic         core_ready,
  input  logic [31:0]  read_data
);

  // WORD OFFSETS
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_CMD = 10'h002;
  localparam logic [9:0] WORD_ARG = 10'h003;
  localparam logic [9:0] WORD_DESC0 = 10'h004;
  localparam logic [9:0] WORD_DESC1 = 10'h005;
  localparam logic [9:0] WORD_DESC2 = 10'h006;
  localparam logic [9:0] WORD_DESC3 = 10'h007;
  localparam logic [9:0] WORD_RDATA = 10'h008;

  localparam logic [3:0] CMD_READ_COUNTER = 4'd4;

  // CROSSINGS FROM THE CORE
  logic ack_sync;
  logic ack_taken;
  logic core_reset_sync;
  logic core_ready_sync;

  cdc_sync #(.WIDTH(1)) u_sync_ack (
    .clk      (apb_pclk),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  cdc_sync #(.WIDTH(2)) u_sync_core (
    .clk      (apb_pclk),
    .async_in ({core_ready, core_reset}),
    .sync_out ({core_ready_sync, core_reset_sync})
  );

  // The acknowledge gets one stage more than the core reset flag. A core
  // reset reloads the core toggles, and the flag must be seen no later than
  // the toggle change it causes, so that the command is marked failed.
  always_ff @(posedge apb_pclk) begin
    ack_taken <= ack_sync;
  end

  always_ff @(posedge apb_pclk) begin
    apb_reset <= ~rst_n;
  end

  // REGISTER STATE
  logic [31:0] arg;
  logic [31:0] rdata;
  logic        status_done;
  logic        status_failed;
  logic        command_active;
  logic        pending;
  logic        busy;

  assign pending = cmd_toggle ^ ack_taken;
  assign busy = pending | command_active;
  assign cmd_arg = arg[15:0];

  // ADDRESS DECODE
  logic [9:0]  word;
  logic        mapped;
  logic        staging;
  logic [31:0] read_value;

  assign word = apb_paddr[11:2];

  always_comb begin
    mapped = 1'b1;
    staging = 1'b0;
    read_value = '0;
    case (word)
      WORD_CTRL: read_value = {16'd0, ctrl_slice_enable, 7'd0, ctrl_enable};
      WORD_STATUS: read_value = {28'd0, core_ready_sync, status_failed, status_done, busy};
      WORD_CMD: begin
        read_value = {28'd0, cmd_opcode};
        staging = 1'b1;
      end
      WORD_ARG: begin
        read_value = arg;
        staging = 1'b1;
      end
      WORD_DESC0: begin
        read_value = cmd_desc[31:0];
        staging = 1'b1;
      end
      WORD_DESC1: begin
        read_value = cmd_desc[63:32];
        staging = 1'b1;
      end
      WORD_DESC2: begin
        read_value = cmd_desc[95:64];
        staging = 1'b1;
      end
      WORD_DESC3: begin
        read_value = cmd_desc[127:96];
        staging = 1'b1;
      end
      WORD_RDATA: read_value = rdata;
      default: mapped = 1'b0;
    endcase
  end

  // TRANSFER RESPONSE
  // The response is decoded at the first edge of a transfer outside reset,
  // normally the end of the setup phase. A transfer begun during reset gets
  // wait states until then, because pready only rises one edge after reset.
  logic response_loaded;
  logic write_allowed;
  logic transfer_load;
  logic transfer_end;
  logic write_strobe;

  assign transfer_load = apb_psel & ~response_loaded;
  assign transfer_end = apb_psel & apb_penable & apb_pready;
  assign write_strobe = transfer_end & write_allowed & rst_n;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      response_loaded <= 1'b0;
      write_allowed <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (transfer_load) begin
        response_loaded <= 1'b1;
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
        apb_pslverr <= ~mapped | (apb_pwrite & staging & busy);
        write_allowed <= apb_pwrite & mapped & ~(staging & busy);
      end else if (transfer_end) begin
        response_loaded <= 1'b0;
        apb_pslverr <= 1'b0;
        write_allowed <= 1'b0;
      end
    end
  end

  // WRITE STROBES
  logic       write_ctrl;
  logic       write_cmd;
  logic       write_arg;
  logic [3:0] write_desc;

  assign write_ctrl = write_strobe & (word == WORD_CTRL);
  assign write_cmd = write_strobe & (word == WORD_CMD);
  assign write_arg = write_strobe & (word == WORD_ARG);
  assign write_desc[0] = write_strobe & (word == WORD_DESC0);
  assign write_desc[1] = write_strobe & (word == WORD_DESC1);
  assign write_desc[2] = write_strobe & (word == WORD_DESC2);
  assign write_desc[3] = write_strobe & (word == WORD_DESC3);

  // CTRL
  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_slice_enable <= 8'hFF;
    end else if (write_ctrl) begin
      ctrl_enable <= apb_pwdata[0];
      ctrl_slice_enable <= apb_pwdata[15:8];
    end
  end

  // STAGING REGISTERS
  // These banks have no reset and their gates ignore it, so that a command
  // the core is still capturing keeps its data through an APB reset.
  always_ff @(posedge apb_pclk) begin
    if (write_cmd & ~pending) begin
      cmd_opcode <= apb_pwdata[3:0];
    end
  end

  logic arg_clk;

  clock_gate u_gate_arg (
    .clk       (apb_pclk),
    .rst_n     (1'b1),
    .enable    (write_arg),
    .scan_en   (scan_en),
    .gated_clk (arg_clk)
  );

  always_ff @(posedge arg_clk) begin
    arg <= apb_pwdata;
  end

  for (genvar index = 0; index < 4; index++) begin : g_desc
    logic        desc_clk;
    logic [31:0] desc_word;

    clock_gate u_gate_desc (
      .clk       (apb_pclk),
      .rst_n     (1'b1),
      .enable    (write_desc[index]),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc_word <= apb_pwdata;
    end

    assign cmd_desc[32*index +: 32] = desc_word;
  end

  // COMMAND HANDSHAKE
  // A command overlapped by a core reset, or written while the core is seen
  // in reset, ends as failed. A write of opcode 0 starts nothing. A start is
  // refused while the toggles disagree, which only happens for a few cycles
  // after overlapping resets.
  logic start_request;
  logic launch;
  logic refuse;
  logic reset_during_command;
  logic command_is_read;
  logic finish_failed;

  assign start_request = write_cmd & (apb_pwdata[3:0] != 4'd0);
  assign launch = start_request & ~core_reset_sync & ~pending;
  assign refuse = start_request & (core_reset_sync | pending);
  assign finish_failed = reset_during_command | core_reset_sync;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      cmd_toggle <= ack_taken;
      command_active <= 1'b0;
      reset_during_command <= 1'b0;
      command_is_read <= 1'b0;
      status_done <= 1'b0;
      status_failed <= 1'b0;
    end else if (launch) begin
      cmd_toggle <= ~cmd_toggle;
      command_active <= 1'b1;
      reset_during_command <= 1'b0;
      command_is_read <= apb_pwdata[3:0] == CMD_READ_COUNTER;
      status_done <= 1'b0;
      status_failed <= 1'b0;
    end else if (refuse) begin
      status_done <= 1'b0;
      status_failed <= 1'b1;
    end else if (command_active) begin
      if (core_reset_sync) begin
        reset_during_command <= 1'b1;
      end
      if (!pending) begin
        command_active <= 1'b0;
        status_done <= ~finish_failed;
        status_failed <= finish_failed;
      end
    end
  end

  // READ DATA
  // The core holds its read data while its acknowledge toggle is stable, and
  // the toggle has passed three flops here before the data is taken.
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = rst_n & command_active & ~pending & ~finish_failed & command_is_read;

  clock_gate u_gate_rdata (
    .clk       (apb_pclk),
    .rst_n     (1'b1),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_data;
  end

endmodule
