`timescale 1ns/1ps
module srpe_fourstate_tb;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // OUTPUTS
  logic [3:0] req_ready;
  logic [3:0] res_valid;
  logic [95:0] res_data [4];
  logic host_req_ready;
  logic host_cpl_valid;
  logic [127:0] host_cpl_data;
  logic iu_cmd_valid;
  logic [255:0] iu_cmd_data;
  logic iu_cmd_last;
  logic iu_rsp_ready;
  logic walk_req_valid;
  logic [127:0] walk_req_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [16:0] scan_out;

  int checked;
  int unknown;

  always #0.4705 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // Every input is held at a known idle value, so any unknown output comes from the design.
  srpe dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .apb_pclk(apb_pclk), .apb_presetn(apb_presetn),
    .tp0_req_valid(1'b0), .tp0_req_ready(req_ready[0]), .tp0_req_data(128'd0),
    .tp0_res_valid(res_valid[0]), .tp0_res_ready(1'b1), .tp0_res_data(res_data[0]),
    .tp1_req_valid(1'b0), .tp1_req_ready(req_ready[1]), .tp1_req_data(128'd0),
    .tp1_res_valid(res_valid[1]), .tp1_res_ready(1'b1), .tp1_res_data(res_data[1]),
    .tp2_req_valid(1'b0), .tp2_req_ready(req_ready[2]), .tp2_req_data(128'd0),
    .tp2_res_valid(res_valid[2]), .tp2_res_ready(1'b1), .tp2_res_data(res_data[2]),
    .tp3_req_valid(1'b0), .tp3_req_ready(req_ready[3]), .tp3_req_data(128'd0),
    .tp3_res_valid(res_valid[3]), .tp3_res_ready(1'b1), .tp3_res_data(res_data[3]),
    .host_req_valid(1'b0), .host_req_ready(host_req_ready), .host_req_data(256'd0), .host_req_last(1'b0),
    .host_cpl_valid(host_cpl_valid), .host_cpl_ready(1'b1), .host_cpl_data(host_cpl_data),
    .iu_cmd_valid(iu_cmd_valid), .iu_cmd_ready(1'b1), .iu_cmd_data(iu_cmd_data), .iu_cmd_last(iu_cmd_last),
    .iu_rsp_valid(1'b0), .iu_rsp_ready(iu_rsp_ready), .iu_rsp_data(256'd0), .iu_rsp_last(1'b0),
    .walk_req_valid(walk_req_valid), .walk_req_data(walk_req_data), .walk_req_credit(1'b0),
    .walk_rsp_valid(1'b0), .walk_rsp_data(256'd0), .walk_rsp_tag(7'd0), .walk_rsp_error(1'b0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(17'd0), .scan_out(scan_out)
  );

  task automatic check(input string when);
    logic [17:0] control;
    control = {req_ready, res_valid, host_req_ready, host_cpl_valid, iu_cmd_valid, iu_cmd_last, iu_rsp_ready,
               walk_req_valid, apb_pready, apb_pslverr};
    checked++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown control output %s at %.3f ns: req_ready %b res_valid %b host %b%b iu_cmd %b%b iu_rsp_ready %b walk %b apb %b%b",
                 when, $realtime, req_ready, res_valid, host_req_ready, host_cpl_valid, iu_cmd_valid, iu_cmd_last,
                 iu_rsp_ready, walk_req_valid, apb_pready, apb_pslverr);
    end
  endtask

  // Outputs are sampled half a period after each edge, once both resets have had 60 ns to act.
  initial begin
    checked = 0;
    unknown = 0;
    #60;
    repeat (60) begin
      @(negedge core_clk);
      check("in reset");
    end
    #20;
    apb_presetn = 1'b1;
    #3.1;
    core_rst_n = 1'b1;
    repeat (400) begin
      @(negedge core_clk);
      check("after reset");
    end
    if (unknown == 0 && checked > 0) begin
      $display("FOURSTATE PASS: no unknown control output in %0d samples", checked);
      $finish(0);
    end
    $display("FOURSTATE FAIL: %0d of %0d samples had an unknown control output", unknown, checked);
    $fatal(1);
  end

endmodule
