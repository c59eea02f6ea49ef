// Integrated clock gate for one register bank.
module clock_gate (
  input  logic clk,
  input  logic rst_n,        // local synchronous reset of the bank
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The bank must see the edges that reset it, so reset opens the gate.
  logic open_gate;

  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
