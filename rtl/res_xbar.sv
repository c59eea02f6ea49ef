// Result crossbar at the west end of the spine: receive buffers, port arbiters and result credits.
module res_xbar
  import srpe_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // SLICES
  input  logic [SLICES-1:0]       slice_res_valid,
  input  logic [SLICES*98-1:0]    slice_res_data,
  input  logic [SLICES-1:0]       slice_res_epoch,
  output logic [SLICES-1:0]       slice_res_credit,

  // TRANSPORT PORTS
  input  logic [PORTS-1:0]        port_result_space,
  output logic [PORTS-1:0]        port_result_valid,
  output logic [PORTS*77-1:0]     port_result_data,
  output logic [PORTS*3-1:0]      port_result_slice,
  output logic [PORTS-1:0]        port_result_epoch,
  input  logic [PORTS*16-1:0]     port_result_pending,   // results held in each port

  // EPOCH DRAIN
  output logic [2*SLICES-1:0]     res_pending      // bit 2*slice+epoch
);

  localparam int ENTRIES = RES_CREDITS;
  localparam int ENTRY_BITS = 80;        // epoch, port, result without reserved bits
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Each slice holds one registered offer, an entry for a port with space,
  // which stays until it is taken or its port runs out of space. The next
  // offer is then the oldest entry for a port with space. A port takes one
  // offer a cycle, by round robin over the slices offering to it. The next
  // offer is formed before this cycle's take is known, once for a taken offer
  // and once for a kept one, so only a 2:1 select follows the port arbiters.
  logic [SLICES-1:0]     offer_valid;
  logic [ENTRIES-1:0]    offer_entry [SLICES];      // one-hot
  logic [PORTS-1:0]      offer_port [SLICES];       // one-hot
  logic [ENTRY_BITS-1:0] offer_data [SLICES];
  logic [SLICES-1:0]     slice_taken;
  logic [2*SLICES-1:0]   buffered;                  // bit 2*slice+epoch, held in the buffer

  function automatic int pair(input int i, input int j);
    pair = i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  function automatic logic [ENTRIES-1:0] oldest(
    input logic [ENTRIES-1:0] candidate,
    input logic [PAIRS-1:0]   order           // entry i older than entry j, for i < j
  );
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          oldest[i] = oldest[i] & (~candidate[j] | order[pair(i, j)]);
        end else if (j < i) begin
          oldest[i] = oldest[i] & (~candidate[j] | ~order[pair(j, i)]);
        end
      end
    end
  endfunction

  // RECEIVE BUFFERS
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [ENTRIES-1:0]    entry_valid;
    logic [ENTRY_BITS-1:0] entry [ENTRIES];
    logic [PORTS-1:0]      entry_port [ENTRIES];   // one-hot
    logic [ENTRIES-1:0]    write_entry;
    logic [ENTRIES-1:0]    read_entry;
    logic [ENTRIES-1:0]    servable;                // its port has space
    logic [ENTRIES-1:0]    keep_choice;
    logic [ENTRIES-1:0]    taken_choice;
    logic                  offer_servable;
    logic [ENTRIES-1:0]    keep_entry;
    logic [ENTRIES-1:0]    taken_entry;
    logic [PORTS-1:0]      keep_port;
    logic [PORTS-1:0]      taken_port;
    logic [ENTRIES-1:0]    next_entry;
    logic [PORTS-1:0]      next_port;
    logic [PORTS-1:0]      arriving_port;
    logic                  arriving_servable;
    logic [PAIRS-1:0]      ahead;
    logic [ENTRY_BITS-1:0] arriving;

    // Reserved result bits [95:77] are dropped here and driven as zero at the
    // port. Status bit 3 is never set by a slice, so it is not stored either.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [97:0]           slice_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign slice_data = slice_res_data[s*98 +: 98];
    assign arriving = {slice_res_epoch[s], slice_data[97:96], slice_data[76:20], 1'b0, slice_data[18:0]};
    assign write_entry = {ENTRIES{slice_res_valid[s]}} & ~entry_valid & (entry_valid + ENTRIES'(1));
    assign read_entry = {ENTRIES{slice_taken[s]}} & offer_entry[s];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
      end else begin
        entry_valid <= (entry_valid & ~read_entry) | write_entry;
      end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      clock_gate u_entry_gate (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .enable    (write_entry[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= arriving;
      end

      assign entry[i] = stored;
    end

    // A new entry is younger than every other entry.
    always_ff @(posedge core_clk) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j > i && write_entry[i]) begin
            ahead[pair(i, j)] <= 1'b0;
          end else if (j > i && write_entry[j]) begin
            ahead[pair(i, j)] <= 1'b1;
          end
        end
      end
    end

    always_comb begin
      buffered[2*s] = 1'b0;
      buffered[2*s + 1] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        buffered[2*s] = buffered[2*s] | (entry_valid[i] & ~entry[i][79]);
        buffered[2*s + 1] = buffered[2*s + 1] | (entry_valid[i] & entry[i][79]);
      end
    end

    // NEXT OFFER
    always_comb begin
      offer_servable = offer_valid[s] & |(offer_port[s] & port_result_space);
      for (int i = 0; i < ENTRIES; i++) begin
        entry_port[i] = '0;
        entry_port[i][entry[i][78:77]] = 1'b1;
        servable[i] = entry_valid[i] & |(entry_port[i] & port_result_space);
      end
      taken_choice = oldest(servable & ~offer_entry[s], ahead);
      keep_choice = offer_servable ? offer_entry[s] : taken_choice;

      arriving_port = '0;
      arriving_port[slice_data[97:96]] = 1'b1;
      arriving_servable = slice_res_valid[s] & |(arriving_port & port_result_space);

      keep_entry = keep_choice;
      taken_entry = taken_choice;
      keep_port = '0;
      taken_port = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        keep_port = keep_port | (keep_choice[i] ? entry_port[i] : '0);
        taken_port = taken_port | (taken_choice[i] ? entry_port[i] : '0);
      end
      if (keep_choice == '0 && arriving_servable) begin
        keep_entry = write_entry;
        keep_port = arriving_port;
      end
      if (taken_choice == '0 && arriving_servable) begin
        taken_entry = write_entry;
        taken_port = arriving_port;
      end

      next_entry = slice_taken[s] ? taken_entry : keep_entry;
      next_port = slice_taken[s] ? taken_port : keep_port;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        offer_valid[s] <= 1'b0;
      end else begin
        offer_valid[s] <= slice_taken[s] ? (taken_entry != '0) : (keep_entry != '0);
      end
    end

    always_ff @(posedge core_clk) begin
      offer_entry[s] <= next_entry;
      offer_port[s] <= next_port;
    end

    always_comb begin
      offer_data[s] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        offer_data[s] = offer_data[s] | ({ENTRY_BITS{offer_entry[s][i]}} & entry[i]);
      end
    end
  end

  // PORT ARBITERS
  // The round-robin pointer is kept as a mask of the slices after the last one taken.
  logic [SLICES-1:0] request [PORTS];
  logic [SLICES-1:0] pick [PORTS];
  logic [SLICES-1:0] after_last [PORTS];

  // Bits above the lowest set bit.
  function automatic logic [SLICES-1:0] following(input logic [SLICES-1:0] bits);
    following[0] = 1'b0;
    for (int s = 1; s < SLICES; s++) begin
      following[s] = following[s-1] | bits[s-1];
    end
  endfunction

  function automatic logic [SLICES-1:0] lowest(input logic [SLICES-1:0] bits);
    lowest = bits & ~following(bits);
  endfunction

  always_comb begin
    slice_taken = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[p][s] = offer_valid[s] & offer_port[s][p] & port_result_space[p];
      end
      pick[p] = ((request[p] & after_last[p]) != '0) ? lowest(request[p] & after_last[p]) : lowest(request[p]);
      slice_taken = slice_taken | pick[p];

      port_result_valid[p] = |pick[p];
      port_result_data[p*77 +: 77] = '0;
      port_result_epoch[p] = 1'b0;
      port_result_slice[p*3 +: 3] = '0;
      for (int s = 0; s < SLICES; s++) begin
        port_result_data[p*77 +: 77] = port_result_data[p*77 +: 77] | ({77{pick[p][s]}} & offer_data[s][76:0]);
        port_result_epoch[p] = port_result_epoch[p] | (pick[p][s] & offer_data[s][79]);
        port_result_slice[p*3 +: 3] = port_result_slice[p*3 +: 3] | (pick[p][s] ? 3'(s) : 3'd0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        after_last[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (|pick[p]) begin
          after_last[p] <= following(pick[p]);
        end
      end
    end
  end

  // RESULT CREDITS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_res_credit <= '0;
    end else begin
      slice_res_credit <= slice_taken;
    end
  end

  // PENDING RESULTS BY EPOCH
  // A result counts from the cycle after it arrives here until the cycle after
  // its port took it.
  always_comb begin
    res_pending = '0;
    for (int p = 0; p < PORTS; p++) begin
      res_pending = res_pending | port_result_pending[p*16 +: 16];
    end
    res_pending = res_pending | buffered;
  end

endmodule
