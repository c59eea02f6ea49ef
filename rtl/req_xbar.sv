// Request crossbar at the west end of the spine: slice credits, dispatch and the column selects.
module req_xbar
  import srpe_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // TRANSPORT PORTS
  input  logic [PORTS*5-1:0]      port_request_valid,
  input  logic [PORTS*40-1:0]     port_request_target,  // one-hot slice of each slot
  input  logic [PORTS*25-1:0]     port_request_order,
  output logic [PORTS*5-1:0]      port_request_select,  // slot whose data goes to the bus
  output logic [PORTS*5-1:0]      port_request_grant,   // slot dispatched
  input  logic [PORTS*128-1:0]    port_grant_data,
  output logic                    slices_ready,

  // SLICES
  output logic [SLICES-1:0]       slice_req_valid,
  output logic [SLICES*130-1:0]   slice_req_data,
  input  logic [SLICES-1:0]       slice_req_credit
);

  localparam int SLOTS = 5;              // request slots of each port
  localparam int CREDIT_BITS = 4;        // holds a slice input buffer of up to 15 entries

  // SLICE CREDITS
  logic [CREDIT_BITS-1:0] credit_count [SLICES];
  logic [SLICES-1:0]      credit_ok;          // registered, count is not zero
  logic [SLICES-1:0]      announced;
  logic [SLICES-1:0]      dispatched;

  // Both sums are formed before the dispatch is known, which arrives late.
  logic [CREDIT_BITS-1:0] credit_more [SLICES];
  logic [CREDIT_BITS-1:0] credit_less [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_more[s] = credit_count[s] + CREDIT_BITS'(slice_req_credit[s]);
      credit_less[s] = credit_more[s] - CREDIT_BITS'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= '0;
      end
      credit_ok <= '0;
      announced <= '0;
      slices_ready <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= dispatched[s] ? credit_less[s] : credit_more[s];
        credit_ok[s] <= dispatched[s] ? (credit_less[s] != '0) : (credit_more[s] != '0);
      end
      announced <= announced | slice_req_credit;
      slices_ready <= &announced;
    end
  end

  // REQUESTS
  logic [SLICES-1:0]      target [PORTS][SLOTS];   // one-hot slice of each slot, zero if empty
  logic [SLOTS*SLOTS-1:0] order [PORTS];           // bit SLOTS*e+f: slot e is older than slot f

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      order[p] = port_request_order[p*SLOTS*SLOTS +: SLOTS*SLOTS];
      for (int e = 0; e < SLOTS; e++) begin
        target[p][e] = {SLICES{port_request_valid[p*SLOTS + e]}} & port_request_target[(p*SLOTS + e)*SLICES +: SLICES];
      end
    end
  end

  // Slot e is the oldest of the candidate slots.
  function automatic logic oldest_slot(
    input logic [SLOTS-1:0]       candidate,
    input logic [SLOTS*SLOTS-1:0] age,
    input int                     e
  );
    oldest_slot = candidate[e];
    for (int f = 0; f < SLOTS; f++) begin
      if (f != e) begin
        oldest_slot = oldest_slot & (~candidate[f] | age[SLOTS*e + f]);
      end
    end
  endfunction

  // Port q comes before port p when the rotation starts at top.
  function automatic logic ahead_of(input logic [1:0] top, input logic [1:0] q, input logic [1:0] p);
    logic [1:0] place_q;
    logic [1:0] place_p;
    place_q = q - top;
    place_p = p - top;
    ahead_of = place_q < place_p;
  endfunction

  // RESERVATIONS
  // A port whose oldest request finds its slice without a credit asks to
  // reserve that slice, and the slice's next credit then goes to that request.
  // Each slice grants its reservation round robin over the ports, so no
  // pattern of credit returns can starve a port. A reservation is dropped when
  // its port stops asking, as a port at its limit of outstanding translations
  // does, to avoid a stalled lane closing the slice to every other port.
  logic [1:0]        top_port;
  logic [SLICES-1:0] reserve_valid;
  logic [1:0]        reserve_port [SLICES];
  logic [1:0]        reserve_pointer [SLICES];
  logic [PORTS-1:0]  reserve_ask [SLICES];
  logic [PORTS-1:0]  reserve_grant [SLICES];
  logic [1:0]        reserve_index [SLICES];
  logic [SLICES-1:0] reserve_held;               // valid and still asked for
  logic [SLICES-1:0] oldest_target [PORTS];       // one-hot slice of the oldest request
  logic [SLICES-1:0] open_slice [PORTS];           // registered: credit and no reservation of another port
  logic [SLICES-1:0] open_kept [PORTS];
  logic [SLICES-1:0] open_used [PORTS];

  function automatic logic [PORTS-1:0] round_robin(
    input logic [PORTS-1:0] request,
    input logic [1:0]       start
  );
    logic [PORTS-1:0] upper;
    logic [PORTS-1:0] choice;
    upper = request & ~((PORTS'(1) << start) - PORTS'(1));
    choice = (upper != '0) ? upper : request;
    round_robin = choice & (~choice + PORTS'(1));
  endfunction

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      oldest_target[p] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        oldest_target[p] = oldest_target[p] | (oldest_slot(port_request_valid[p*SLOTS +: SLOTS], order[p], e) ? target[p][e] : '0);
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        reserve_ask[s][p] = oldest_target[p][s] & ~credit_ok[s] & ~reserve_valid[s];
      end
      reserve_grant[s] = round_robin(reserve_ask[s], reserve_pointer[s]);
      reserve_held[s] = reserve_valid[s] & oldest_target[reserve_port[s]][s];
      reserve_index[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (reserve_grant[s][p]) begin
          reserve_index[s] = 2'(p);
        end
      end
    end

    // The open bits for the next cycle are formed for both outcomes of the
    // dispatch, which arrives late. A dispatch also ends a reservation.
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (reserve_grant[s] != '0) begin
          open_kept[p][s] = (credit_more[s] != '0) & (reserve_index[s] == 2'(p));
        end else begin
          open_kept[p][s] = (credit_more[s] != '0) & (~reserve_held[s] | (reserve_port[s] == 2'(p)));
        end
        open_used[p][s] = credit_less[s] != '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        open_slice[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SLICES; s++) begin
          open_slice[p][s] <= dispatched[s] ? open_used[p][s] : open_kept[p][s];
        end
      end
    end
  end

  // DISPATCH
  // Each port proposes its oldest request whose slice is open to it, and each
  // slice takes the proposal of the port with the highest rotating priority.
  // A port that loses waits for the next cycle rather than trying its next
  // request, because a second pass does not fit in the cycle. The data select
  // follows the proposal, so it runs alongside the slice decision.
  logic [SLOTS-1:0]  eligible [PORTS];
  logic [SLOTS-1:0]  proposal [PORTS];              // one-hot slot
  logic [SLICES-1:0] proposed_slice [PORTS];        // one-hot slice
  logic [PORTS-1:0]  won;
  logic [SLICES-1:0] slice_grant [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < SLOTS; e++) begin
        eligible[p][e] = |(target[p][e] & open_slice[p]);
      end
      proposed_slice[p] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        proposal[p][e] = oldest_slot(eligible[p], order[p], e);
        proposed_slice[p] = proposed_slice[p] | (proposal[p][e] ? target[p][e] : '0);
      end
    end

    // A port wins unless a port ahead of it in the rotation proposed the same slice.
    for (int p = 0; p < PORTS; p++) begin
      won[p] = |proposed_slice[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && ahead_of(top_port, 2'(q), 2'(p))) begin
          won[p] = won[p] & ~|(proposed_slice[q] & proposed_slice[p]);
        end
      end
    end

    // Every proposed slice goes to exactly one port, so the credit update
    // need not wait for the contest.
    dispatched = '0;
    for (int p = 0; p < PORTS; p++) begin
      slice_grant[p] = won[p] ? proposed_slice[p] : '0;
      port_request_select[p*SLOTS +: SLOTS] = proposal[p];
      port_request_grant[p*SLOTS +: SLOTS] = won[p] ? proposal[p] : '0;
      dispatched = dispatched | proposed_slice[p];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      top_port <= '0;
      reserve_valid <= '0;
      for (int s = 0; s < SLICES; s++) begin
        reserve_port[s] <= '0;
        reserve_pointer[s] <= '0;
      end
    end else begin
      top_port <= top_port + 2'd1;
      for (int s = 0; s < SLICES; s++) begin
        if (reserve_grant[s] != '0) begin
          reserve_valid[s] <= 1'b1;
          reserve_port[s] <= reserve_index[s];
          reserve_pointer[s] <= reserve_index[s] + 2'd1;
        end else if (dispatched[s] | ~reserve_held[s]) begin
          reserve_valid[s] <= 1'b0;
        end
      end
    end
  end

  // PORT BUSES
  logic [127:0]       bus_data [PORTS];
  logic [PORTS-1:0]   bus_select [SLICES];   // one-hot port for each slice
  logic [SLICES-1:0]  bus_valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_bus
    logic         bus_clk;
    logic [127:0] stored;

    // The bus loads on a proposal, which is known before the contest ends. A
    // port that lost is not selected by any column.
    clock_gate u_bus_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (|proposal[p]),
      .scan_en   (scan_en),
      .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      stored <= port_grant_data[p*128 +: 128];
    end

    assign bus_data[p] = stored;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
      for (int s = 0; s < SLICES; s++) begin
        bus_select[s] <= '0;
      end
    end else begin
      bus_valid <= dispatched;
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          bus_select[s][p] <= slice_grant[p][s];
        end
      end
    end
  end

  // COLUMN SELECTS
  logic [127:0] column_data [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      column_data[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        column_data[s] = column_data[s] | ({128{bus_select[s][p]}} & bus_data[p]);
      end
      slice_req_data[s*130 +: 130] = {bus_select[s][3] | bus_select[s][2],
                                      bus_select[s][3] | bus_select[s][1],
                                      column_data[s]};
    end
  end

  assign slice_req_valid = bus_valid;

endmodule
