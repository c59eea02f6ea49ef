// Pin registers, input buffer and credit counters of one translation slice.
module slice_io
  import srpe_pkg::*;
#(
  parameter int INPUT_DEPTH = 7
) (
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [2:0]     slice_id,
  input  logic           clear_done,

  input  logic           req_valid,
  input  logic [129:0]   req_data,
  output logic           req_credit,
  output logic           in_valid,
  output logic [129:0]   in_data,
  input  logic           in_take,

  output logic           res_valid,
  output logic [97:0]    res_data,
  output logic           res_epoch,
  input  logic           res_credit,
  output logic           result_credit_ok,
  input  logic           result_take,         // slot granted at S0 that will need a result
  input  logic           result_return,       // S4 slot parked without a result
  input  logic           result_valid,
  input  logic [97:0]    result_data,
  input  logic           result_epoch,

  output logic           walk_req_valid,
  output logic [47:0]    walk_req_data,
  input  logic           walk_req_credit,
  output logic           walk_credit_ok,
  input  logic           walk_issue,
  input  logic [47:0]    walk_issue_data,

  input  logic           walk_rsp_valid,
  input  logic [6:0]     walk_rsp_tag,
  input  logic           walk_rsp_error,
  input  logic [255:0]   walk_rsp_data,
  output logic           rsp_valid,
  output logic [3:0]     rsp_walk,
  output logic           rsp_error,
  output logic [255:0]   rsp_data,

  input  logic           cfg_enable,
  output logic           enable,
  input  logic [3:0]     stat_event,
  output logic [3:0]     stat_pulse
);

  localparam int POINTER_BITS = $clog2(INPUT_DEPTH);
  localparam int COUNT_BITS = $clog2(INPUT_DEPTH + 1);

  // INPUT BUFFER
  logic [INPUT_DEPTH*130-1:0] buffer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] buffer_count;
  logic [COUNT_BITS-1:0] credits_owed;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == POINTER_BITS'(INPUT_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The request valid comes from the pin late in the cycle, so it is only
  // registered there. The count and the write pointer take the request a
  // cycle later, and until then the registered valid stands for it.
  logic                    arrived;         // request written at the last edge, not yet counted
  logic [POINTER_BITS-1:0] write_base;      // write pointer before that request
  logic [COUNT_BITS-1:0]   held;            // valid entries

  assign write_pointer = arrived ? next_pointer(write_base) : write_base;
  assign held = buffer_count + COUNT_BITS'(arrived);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      write_base <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      arrived <= req_valid;
      write_base <= write_pointer;
      if (in_take) begin
        read_pointer <= next_pointer(read_pointer);
      end
      buffer_count <= held - COUNT_BITS'(in_take);
    end
  end

  for (genvar i = 0; i < INPUT_DEPTH; i++) begin : g_buffer
    logic gated_clk;
    logic load;
    logic [129:0] entry;

    // The entry at the write pointer loads in every cycle, with or without a
    // request, so the request valid from the pin meets no clock gate. A full
    // buffer's write pointer names its oldest entry, which must hold.
    assign load = (write_pointer == POINTER_BITS'(i)) & (held != COUNT_BITS'(INPUT_DEPTH));

    clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= req_data;
    end

    assign buffer[i*130 +: 130] = entry;
  end

  assign in_valid = clear_done & ((buffer_count != '0) | arrived);
  assign in_data = buffer[read_pointer*130 +: 130];

  // The whole depth is owed at reset and is announced one pulse a cycle once the SRAMs are clear
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits_owed <= COUNT_BITS'(INPUT_DEPTH);
      req_credit <= 1'b0;
    end else begin
      req_credit <= clear_done & (credits_owed != '0);
      credits_owed <= credits_owed + COUNT_BITS'(in_take) - COUNT_BITS'(clear_done & (credits_owed != '0));
    end
  end

  // RESULTS
  logic [3:0] result_credits;

  // res_credit feeds the counter without a pin register, which keeps the loop at RES_CREDITS cycles
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_credits <= 4'(RES_CREDITS);
      res_valid <= 1'b0;
      res_epoch <= 1'b0;
    end else begin
      result_credits <= result_credits + 4'(res_credit) + 4'(result_return) - 4'(result_take);
      res_valid <= result_valid;
      res_epoch <= result_epoch;
    end
  end

  always_ff @(posedge core_clk) begin
    res_data <= result_data;
  end

  assign result_credit_ok = (result_credits != '0);

  // WALK REQUESTS
  logic [1:0] walk_credits;
  logic walk_gated_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_credits <= 2'(WALK_CREDITS);
      walk_req_valid <= 1'b0;
    end else begin
      walk_credits <= walk_credits + 2'(walk_req_credit) - 2'(walk_issue);
      walk_req_valid <= walk_issue;
    end
  end

  clock_gate u_walk_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (walk_issue),
    .scan_en   (scan_en),
    .gated_clk (walk_gated_clk)
  );

  always_ff @(posedge walk_gated_clk) begin
    walk_req_data <= walk_issue_data;
  end

  assign walk_credit_ok = (walk_credits != '0);

  // WALK RETURNS
  logic rsp_take;
  logic rsp_gated_clk;

  assign rsp_take = walk_rsp_valid & (walk_rsp_tag[6:4] == slice_id);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_take;
    end
  end

  clock_gate u_rsp_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (rsp_take),
    .scan_en   (scan_en),
    .gated_clk (rsp_gated_clk)
  );

  always_ff @(posedge rsp_gated_clk) begin
    rsp_walk <= walk_rsp_tag[3:0];
    rsp_error <= walk_rsp_error;
    rsp_data <= walk_rsp_data;
  end

  // ENABLE AND COUNTER PULSES
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      stat_pulse <= '0;
    end else begin
      enable <= cfg_enable;
      stat_pulse <= stat_event;
    end
  end

endmodule
