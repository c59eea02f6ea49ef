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
  localparam int COLUMNS = SLICES / 2;
  localparam int ENTRY_BITS = 80;        // epoch, port, result without reserved bits
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Each slice holds one registered offer per port, its oldest entry for that
  // port, so a result never waits behind a result for another port. A port
  // takes one offer a cycle, by round robin over the slices offering to it,
  // and a slice can give one result to every port in the same cycle. The next
  // offer is formed before this cycle's take is known, once for a taken offer
  // and once for a kept one, so only a 2:1 select follows the port arbiters.
  logic                  offer_valid [SLICES][PORTS];
  logic                  offer_valid_next [SLICES][PORTS];
  logic [ENTRIES-1:0]    offer_entry [SLICES][PORTS];     // one-hot
  logic [ENTRY_BITS-1:0] offer_data [SLICES][PORTS];
  logic                  slice_taken [SLICES][PORTS];
  logic [2*SLICES-1:0]   buffered;                        // bit 2*slice+epoch, held in the buffer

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
    logic [ENTRIES-1:0]    entry_for [PORTS];
    logic [ENTRIES-1:0]    write_entry;
    logic [ENTRIES-1:0]    read_entry;
    logic [PORTS-1:0]      arriving_for;
    logic [PAIRS-1:0]      ahead;
    logic [ENTRY_BITS-1:0] arriving;
    logic [3:0]            owed;
    logic [2:0]            taken_count;
    logic                  credit;

    // Reserved result bits [95:77] are dropped here and driven as zero at the
    // port. Status bit 3 is never set by a slice, so it is not stored either.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [97:0]           slice_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign slice_data = slice_res_data[s*98 +: 98];
    assign arriving = {slice_res_epoch[s], slice_data[97:96], slice_data[76:20], 1'b0, slice_data[18:0]};
    assign write_entry = {ENTRIES{slice_res_valid[s]}} & ~entry_valid & (entry_valid + ENTRIES'(1));

    always_comb begin
      read_entry = '0;
      for (int p = 0; p < PORTS; p++) begin
        read_entry = read_entry | ({ENTRIES{slice_taken[s][p]}} & offer_entry[s][p]);
      end
    end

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

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        arriving_for[p] = slice_res_valid[s] & (slice_data[97:96] == 2'(p));
        for (int i = 0; i < ENTRIES; i++) begin
          entry_for[p][i] = entry_valid[i] & (entry[i][78:77] == 2'(p));
        end
      end
    end

    // NEXT OFFERS
    // An offer is kept until its port takes it. A port with no offer has no
    // entry in the buffer, so its next offer can only be an arriving result.
    for (genvar p = 0; p < PORTS; p++) begin : g_offer
      logic [ENTRIES-1:0] taken_choice;
      logic [ENTRIES-1:0] taken_entry;
      logic [ENTRIES-1:0] keep_entry;
      logic [ENTRIES-1:0] next_entry;

      always_comb begin
        taken_choice = oldest(entry_for[p] & ~offer_entry[s][p], ahead);
        taken_entry = (taken_choice == '0) ? ({ENTRIES{arriving_for[p]}} & write_entry) : taken_choice;
        keep_entry = offer_valid[s][p] ? offer_entry[s][p] : ({ENTRIES{arriving_for[p]}} & write_entry);
        next_entry = slice_taken[s][p] ? taken_entry : keep_entry;
      end

      assign offer_valid_next[s][p] = next_entry != '0;

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          offer_valid[s][p] <= 1'b0;
        end else begin
          offer_valid[s][p] <= offer_valid_next[s][p];
        end
      end

      always_ff @(posedge core_clk) begin
        offer_entry[s][p] <= next_entry;
      end

      always_comb begin
        offer_data[s][p] = '0;
        for (int i = 0; i < ENTRIES; i++) begin
          offer_data[s][p] = offer_data[s][p] | ({ENTRY_BITS{offer_entry[s][p][i]}} & entry[i]);
        end
      end
    end

    // RESULT CREDITS
    // Credits for several results taken in one cycle go back one per cycle.
    always_comb begin
      taken_count = '0;
      for (int p = 0; p < PORTS; p++) begin
        taken_count = taken_count + 3'(slice_taken[s][p]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        owed <= '0;
        credit <= 1'b0;
      end else begin
        owed <= owed + 4'(taken_count) - 4'(owed != '0 || taken_count != '0);
        credit <= owed != '0 || taken_count != '0;
      end
    end

    assign slice_res_credit[s] = credit;
  end

  // PORT ARBITERS
  // The round-robin pointer is kept as a mask of the slices after the last
  // one taken, and the offers under that mask are registered beside the
  // offers themselves, so each arbiter starts from registers alone.
  logic [SLICES-1:0] request [PORTS];
  logic [SLICES-1:0] request_after [PORTS];     // offers of slices after the last one taken
  logic [SLICES-1:0] after_request [PORTS];
  logic [SLICES-1:0] pick [PORTS];
  logic [SLICES-1:0] after_last [PORTS];
  logic [SLICES-1:0] after_next [PORTS];
  logic [SLICES-1:0] offer_next [PORTS];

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
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[p][s] = offer_valid[s][p] & port_result_space[p];
        offer_next[p][s] = offer_valid_next[s][p];
      end
      after_request[p] = request_after[p] & {SLICES{port_result_space[p]}};
      pick[p] = (after_request[p] != '0) ? lowest(after_request[p]) : lowest(request[p]);
      after_next[p] = (|pick[p]) ? following(pick[p]) : after_last[p];

      port_result_valid[p] = |pick[p];
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        slice_taken[s][p] = pick[p][s];
      end
    end
  end

  // RESULT GATHERING
  // Slices s and s + 4 stand in column s of the floorplan. Each port's result
  // is gathered from the east column to the west one, and the partial result
  // after each column is kept through synthesis, so one result bus per port
  // crosses each column boundary of the spine. Left to synthesis, the partial
  // results crossed the middle of the spine up to four times, on about 1,400
  // nets.
  for (genvar p = 0; p < PORTS; p++) begin : g_gather
    (* keep *) logic [COLUMNS-1:0][80:0] gathered;   // epoch, slice, result

    always_comb begin
      for (int column = COLUMNS - 1; column >= 0; column--) begin
        gathered[column] = (column == COLUMNS - 1) ? '0 : gathered[column + 1];
        for (int s = column; s < SLICES; s += COLUMNS) begin
          gathered[column] = gathered[column] | {pick[p][s] & offer_data[s][p][79], pick[p][s] ? 3'(s) : 3'd0,
                                                 {77{pick[p][s]}} & offer_data[s][p][76:0]};
        end
      end
    end

    assign port_result_epoch[p] = gathered[0][80];
    assign port_result_slice[p*3 +: 3] = gathered[0][79:77];
    assign port_result_data[p*77 +: 77] = gathered[0][76:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        after_last[p] <= '0;
        request_after[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        after_last[p] <= after_next[p];
        request_after[p] <= offer_next[p] & after_next[p];
      end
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
