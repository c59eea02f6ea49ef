// Sequential cell models of the shift simulation against the functions of the kit's Liberty.
`timescale 1ns / 1ps

module scan_cells_tb;

  logic        clk;
  logic        d;
  logic        se;
  logic        si;
  logic        enable;
  logic [11:0] scan_qn;
  logic [8:0]  flop_qn;
  logic [2:0]  gated_clk;
  int          errors;

  // CELLS
  SDFHx1_ASAP7_75t_L     u_scan_0  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[0]));
  SDFHx1_ASAP7_75t_R     u_scan_1  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[1]));
  SDFHx1_ASAP7_75t_SL    u_scan_2  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[2]));
  SDFHx2_ASAP7_75t_L     u_scan_3  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[3]));
  SDFHx2_ASAP7_75t_R     u_scan_4  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[4]));
  SDFHx2_ASAP7_75t_SL    u_scan_5  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[5]));
  SDFHx3_ASAP7_75t_L     u_scan_6  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[6]));
  SDFHx3_ASAP7_75t_R     u_scan_7  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[7]));
  SDFHx3_ASAP7_75t_SL    u_scan_8  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[8]));
  SDFHx4_ASAP7_75t_L     u_scan_9  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[9]));
  SDFHx4_ASAP7_75t_R     u_scan_10 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[10]));
  SDFHx4_ASAP7_75t_SL    u_scan_11 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn[11]));

  DFFHQNx1_ASAP7_75t_L   u_flop_0 (.CLK(clk), .D(d), .QN(flop_qn[0]));
  DFFHQNx1_ASAP7_75t_R   u_flop_1 (.CLK(clk), .D(d), .QN(flop_qn[1]));
  DFFHQNx1_ASAP7_75t_SL  u_flop_2 (.CLK(clk), .D(d), .QN(flop_qn[2]));
  DFFHQNx2_ASAP7_75t_L   u_flop_3 (.CLK(clk), .D(d), .QN(flop_qn[3]));
  DFFHQNx2_ASAP7_75t_R   u_flop_4 (.CLK(clk), .D(d), .QN(flop_qn[4]));
  DFFHQNx2_ASAP7_75t_SL  u_flop_5 (.CLK(clk), .D(d), .QN(flop_qn[5]));
  DFFHQNx3_ASAP7_75t_L   u_flop_6 (.CLK(clk), .D(d), .QN(flop_qn[6]));
  DFFHQNx3_ASAP7_75t_R   u_flop_7 (.CLK(clk), .D(d), .QN(flop_qn[7]));
  DFFHQNx3_ASAP7_75t_SL  u_flop_8 (.CLK(clk), .D(d), .QN(flop_qn[8]));

  ICGx1_ASAP7_75t_L      u_gate_0  (.CLK(clk), .ENA(enable), .SE(se), .GCLK(gated_clk[0]));
  ICGx1_ASAP7_75t_R      u_gate_1  (.CLK(clk), .ENA(enable), .SE(se), .GCLK(gated_clk[1]));
  ICGx1_ASAP7_75t_SL     u_gate_2  (.CLK(clk), .ENA(enable), .SE(se), .GCLK(gated_clk[2]));

  // Liberty next_state of SDFH*, with QN = IQN
  function automatic logic scan_next(logic data, logic scan_enable, logic scan_data);
    return (!data & !scan_enable) | (!data & !scan_data) | (scan_enable & !scan_data);
  endfunction

  task automatic expect_outputs(logic scan_value, logic flop_value, string when);
    if (scan_qn !== {12{scan_value}}) begin
      $display("FAIL %s: SDFH QN %b, expected all %b", when, scan_qn, scan_value);
      errors++;
    end
    if (flop_qn !== {9{flop_value}}) begin
      $display("FAIL %s: DFFHQN QN %b, expected all %b", when, flop_qn, flop_value);
      errors++;
    end
  endtask

  initial begin
    logic scan_value;
    logic flop_value;

    errors = 0;
    clk = 1'b0;
    enable = 1'b0;

    // FLOPS
    // Every input combination is captured on a rising edge from both previous
    // states, then the inputs move while the clock is high and again while it
    // is low, and the outputs must hold.
    for (int previous = 0; previous < 2; previous++) begin
      for (int inputs = 0; inputs < 8; inputs++) begin
        {d, se, si} = {3{previous[0]}};
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        {d, se, si} = inputs[2:0];
        scan_value = scan_next(d, se, si);
        flop_value = !d;
        #1 clk = 1'b1;
        #1 expect_outputs(scan_value, flop_value, $sformatf("capture D SE SI = %b", inputs[2:0]));
        {d, se, si} = ~inputs[2:0];
        #1 expect_outputs(scan_value, flop_value, $sformatf("hold high D SE SI = %b", ~inputs[2:0]));
        clk = 1'b0;
        #1 {d, se, si} = inputs[2:0];
        #1 expect_outputs(scan_value, flop_value, $sformatf("hold low D SE SI = %b", inputs[2:0]));
      end
    end

    // CLOCK GATE
    // The enable is latched while the clock is low, so GCLK = CLK & (ENA | SE)
    // as sampled before the rising edge, and a change while the clock is high
    // must not reach GCLK.
    for (int inputs = 0; inputs < 4; inputs++) begin
      {enable, se} = inputs[1:0];
      #1 if (gated_clk !== 3'b000) begin
        $display("FAIL clock gate: GCLK %b while CLK is low", gated_clk);
        errors++;
      end
      clk = 1'b1;
      #1 if (gated_clk !== {3{enable | se}}) begin
        $display("FAIL clock gate ENA SE = %b: GCLK %b", inputs[1:0], gated_clk);
        errors++;
      end
      {enable, se} = ~inputs[1:0];
      #1 if (gated_clk !== {3{inputs[1] | inputs[0]}}) begin
        $display("FAIL clock gate ENA SE = %b changed while CLK is high: GCLK %b", inputs[1:0], gated_clk);
        errors++;
      end
      clk = 1'b0;
      #1;
    end

    if (errors == 0) begin
      $display("SCAN CELLS PASS: 12 SDFH, 9 DFFHQN, 3 ICG");
    end else begin
      $display("SCAN CELLS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
