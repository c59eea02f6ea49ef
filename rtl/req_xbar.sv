// Request crossbar at the west end of the spine: slice credits, the greedy dispatch decision, port buses and column selects.
module req_xbar
  import srpe_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // TRANSPORT PORTS
  input  logic [PORTS*7-1:0]      port_request_write,   // slot written at the edge before, one-hot or zero
  input  logic [PORTS*3-1:0]      port_request_slice,   // rkey[10:8] of the request written
  input  logic [PORTS*2-1:0]      port_request_limit,   // at the limit next cycle, if granted and if not
  output logic [PORTS*7-1:0]      port_request_grant,   // slot dispatched this cycle
  output logic [PORTS-1:0]        port_request_granted, // some slot dispatched this cycle
  output logic [PORTS*7-1:0]      port_request_select,  // registered grant, slot copied to the bus
  input  logic [PORTS*128-1:0]    port_grant_data,
  input  logic [PORTS*3-1:0]      port_grant_slice,     // rkey[10:8] of the slot copied
  output logic                    slices_ready,

  // SLICES
  output logic [SLICES-1:0]       slice_req_valid,
  output logic [SLICES*130-1:0]   slice_req_data,
  input  logic [SLICES-1:0]       slice_req_credit
);

  localparam int SLOTS = 7;              // request places of each port
  localparam int CASES = SLOTS + 1;      // a rank takes one of its slots or none
  localparam int NONE = SLOTS;
  localparam int RANK_PAIRS = PORTS * (PORTS - 1) / 2;
  localparam int AGE_BITS = SLOTS * (SLOTS - 1) / 2;
  localparam int CREDIT_BITS = 4;        // holds a slice input buffer of up to 15 entries

  function automatic int pair(input int upper, input int lower, input int size);
    pair = upper * size - upper * (upper + 1) / 2 + lower - upper - 1;
  endfunction

  // Slot i is older than slot j, for i < j, when bit pair(i, j) is set.
  function automatic logic [SLOTS-1:0] oldest(
    input logic [SLOTS-1:0]    candidate,
    input logic [AGE_BITS-1:0] age
  );
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j > i) begin
          oldest[i] = oldest[i] & (~candidate[j] | age[pair(i, j, SLOTS)]);
        end else if (j < i) begin
          oldest[i] = oldest[i] & (~candidate[j] | ~age[pair(j, i, SLOTS)]);
        end
      end
    end
  endfunction

  // The oldest candidate outside the blocked slots. The blocked bits come
  // late, so they enter at the last two gates.
  function automatic logic [SLOTS-1:0] oldest_open(
    input logic [SLOTS-1:0]    candidate,
    input logic [SLOTS-1:0]    blocked,
    input logic [AGE_BITS-1:0] age
  );
    for (int i = 0; i < SLOTS; i++) begin
      oldest_open[i] = candidate[i] & ~blocked[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j > i) begin
          oldest_open[i] = oldest_open[i] & (~candidate[j] | age[pair(i, j, SLOTS)] | blocked[j]);
        end else if (j < i) begin
          oldest_open[i] = oldest_open[i] & (~candidate[j] | ~age[pair(j, i, SLOTS)] | blocked[j]);
        end
      end
    end
  endfunction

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

  function automatic logic [1:0] port_index(input logic [PORTS-1:0] one_hot);
    port_index = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (one_hot[p]) begin
        port_index = 2'(p);
      end
    end
  endfunction

  // RANK ORDER
  // The ranks step through all 24 orders of the ports. Each step swaps two
  // neighbouring ranks, and eight steps repeat three times
  // (Steinhaus-Johnson-Trotter), so the next order is known a cycle ahead and
  // every rank-position register loads from its own rank or a neighbour.
  logic [PORTS-1:0] rank_port [PORTS];       // one-hot port at each rank
  logic [2:0]       phase;
  logic [1:0]       swap;                    // ranks swap and swap+1 exchange ports
  logic [1:0]       moved [PORTS];           // rank whose state goes to this rank
  logic [PORTS-1:0] next_port [PORTS];

  always_comb begin
    case (phase)
      3'd0, 3'd3, 3'd6: swap = 2'd2;
      3'd1, 3'd5: swap = 2'd1;
      default: swap = 2'd0;
    endcase
    for (int k = 0; k < PORTS; k++) begin
      if (2'(k) == swap) begin
        moved[k] = 2'(k + 1);
      end else if (2'(k) == swap + 2'd1) begin
        moved[k] = 2'(k - 1);
      end else begin
        moved[k] = 2'(k);
      end
      next_port[k] = rank_port[moved[k]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= '0;
      for (int k = 0; k < PORTS; k++) begin
        rank_port[k] <= PORTS'(1) << k;
      end
    end else begin
      phase <= phase + 3'd1;
      for (int k = 0; k < PORTS; k++) begin
        rank_port[k] <= next_port[k];
      end
    end
  end

  // SLOT STATE BY RANK
  // Each port's slots are held here again in the rank position the port has
  // in the cycle ahead, with their slices, their age order, and which slots
  // of every pair of ranks name the same slice. A rank's candidates are one
  // register bit per slot, live and with its slice open, formed from
  // registered state only, so no grant reaches it other than the slot's own.
  logic [SLOTS-1:0]       rank_valid [PORTS];
  logic [SLOTS-1:0]       rank_live [PORTS];        // valid, and the port below its limit
  logic [SLOTS-1:0]       rank_ready [PORTS];       // live, and the slot's slice open to its port
  logic [SLICES-1:0]      rank_target [PORTS][SLOTS];
  logic [2:0]             rank_slice [PORTS][SLOTS];   // the slice again as a number
  logic [AGE_BITS-1:0]    rank_age [PORTS];
  logic [SLOTS*SLOTS-1:0] rank_same [RANK_PAIRS];   // bit SLOTS*f+e: slot f of the upper rank, slot e of the lower

  // CREDITS
  // A slice's credit is taken a cycle late, from the slices that the
  // decision took, registered here, so the counter and the open bits load
  // without the grants. A slice opens to the next decision only if a credit
  // would be left after this one took it.
  logic [CREDIT_BITS-1:0] credit_count [SLICES];     // before the previous cycle's take
  logic [SLICES-1:0]      bus_slice [PORTS];         // slice taken by each port in the previous cycle
  logic [SLICES-1:0]      taken_slices;              // slices taken by the previous decision
  logic [CREDIT_BITS-1:0] credit_now [SLICES];
  logic [SLICES-1:0]      credit_spare;
  logic [SLICES-1:0]      announced;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_now[s] = credit_count[s] - CREDIT_BITS'(taken_slices[s]);
      credit_spare[s] = (credit_now[s] > CREDIT_BITS'(1)) | ((credit_now[s] == CREDIT_BITS'(1)) & slice_req_credit[s]);
    end
  end

  // DECISION
  // Rank 0 takes its oldest slot whose slice is open to it. Every later rank
  // forms its choice for each case of the rank above (one of its slots or
  // none) with the slices taken further up masked late, and the grant above
  // then selects one.
  logic [SLOTS-1:0] ready_slot [PORTS];      // live and slice open
  logic [SLOTS-1:0] blocked [PORTS];         // slice taken two or more ranks above
  logic [SLOTS-1:0] shut [PORTS][CASES];     // slice taken by the rank above in each case
  logic [SLOTS-1:0] choice [PORTS][CASES];
  logic [CASES-1:0] taken_case [PORTS];      // one-hot, the case of each rank
  logic [SLOTS-1:0] grant [PORTS];
  logic [PORTS-1:0] granted;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      ready_slot[k] = rank_ready[k];
      blocked[k] = '0;
      for (int c = 0; c < CASES; c++) begin
        shut[k][c] = '0;
        choice[k][c] = '0;
      end
    end

    choice[0][NONE] = oldest(ready_slot[0], rank_age[0]);
    taken_case[0] = {~|choice[0][NONE], choice[0][NONE]};
    grant[0] = choice[0][NONE];

    for (int k = 1; k < PORTS; k++) begin
      for (int j = 0; j < PORTS; j++) begin
        for (int f = 0; f < SLOTS; f++) begin
          for (int e = 0; e < SLOTS; e++) begin
            if (j < k - 1) begin
              blocked[k][e] = blocked[k][e] | (grant[j][f] & rank_same[pair(j, k, PORTS)][SLOTS*f + e]);
            end
          end
        end
      end

      for (int c = 0; c < CASES; c++) begin
        if (c != NONE) begin
          for (int e = 0; e < SLOTS; e++) begin
            shut[k][c][e] = rank_same[pair(k - 1, k, PORTS)][SLOTS*c + e];
          end
        end
        choice[k][c] = oldest_open(ready_slot[k] & ~shut[k][c], blocked[k], rank_age[k]);
      end

      taken_case[k] = '0;
      for (int c = 0; c < CASES; c++) begin
        taken_case[k] = taken_case[k] | ({CASES{taken_case[k-1][c]}} & {~|choice[k][c], choice[k][c]});
      end
      grant[k] = taken_case[k][SLOTS-1:0];
    end

    for (int k = 0; k < PORTS; k++) begin
      granted[k] = ~taken_case[k][NONE];
    end
  end

  // The slices taken are kept here rather than read back from the ports'
  // copies of the granted slots, which would cross to the pins and back
  // within the cycle.
  logic [SLICES-1:0] taken_next;

  always_comb begin
    taken_next = '0;
    for (int k = 0; k < PORTS; k++) begin
      for (int e = 0; e < SLOTS; e++) begin
        taken_next = taken_next | ({SLICES{grant[k][e]}} & rank_target[k][e]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken_slices <= '0;
    end else begin
      taken_slices <= taken_next;
    end
  end

  // RESERVATIONS
  // A port whose oldest request does not dispatch reserves its slice, which
  // then opens to that port alone until it dispatches there. Each slice
  // grants its reservation round robin over the ports that ask, and drops it
  // when its port stops asking, as a port at its limit does. The outcome is
  // decided from registered state, not from the grants: a reserved slice
  // open to its asking port is taken by it, and a free slice open to the
  // first asking rank is taken by that rank.
  logic [SLOTS-1:0]  first [PORTS];              // oldest slot of each rank that may dispatch
  logic [SLICES-1:0] first_slice [PORTS];        // slice of that slot, or none
  logic [PORTS-1:0]  first_open;
  logic [PORTS-1:0]  asking [SLICES];            // ports whose oldest request names the slice
  logic [PORTS-1:0]  leader [SLICES];            // first asking rank, one-hot
  logic [SLICES-1:0] reserve_valid;
  logic [PORTS-1:0]  reserve_port [SLICES];      // one-hot
  logic [1:0]        reserve_pointer [SLICES];
  logic [PORTS-1:0]  taker [SLICES];             // port expected to take the slice, or none
  logic [SLICES-1:0] keep;
  logic [PORTS-1:0]  ask [SLICES];
  logic [PORTS-1:0]  winner [SLICES];
  logic [SLICES-1:0] reserve_valid_next;
  logic [PORTS-1:0]  reserve_port_next [SLICES];
  logic [1:0]        reserve_pointer_next [SLICES];
  logic [SLICES-1:0] open_next [PORTS];          // by next rank

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      first[k] = oldest(rank_live[k], rank_age[k]);
      first_open[k] = |(first[k] & rank_ready[k]);
      first_slice[k] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        first_slice[k] = first_slice[k] | ({SLICES{first[k][e]}} & rank_target[k][e]);
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      asking[s] = '0;
      leader[s] = '0;
      taker[s] = '0;
      for (int k = 0; k < PORTS; k++) begin
        asking[s] = asking[s] | ({PORTS{first_slice[k][s]}} & rank_port[k]);
        leader[s][k] = first_slice[k][s];
        for (int j = 0; j < k; j++) begin
          leader[s][k] = leader[s][k] & ~first_slice[j][s];
        end
        if (reserve_valid[s]) begin
          taker[s] = taker[s] | ({PORTS{first_slice[k][s] & first_open[k]}} & rank_port[k] & reserve_port[s]);
        end else begin
          taker[s] = taker[s] | ({PORTS{leader[s][k] & first_open[k]}} & rank_port[k]);
        end
      end

      keep[s] = reserve_valid[s] & |(asking[s] & reserve_port[s]) & ~|taker[s];
      ask[s] = asking[s] & ~taker[s];
      winner[s] = round_robin(ask[s], reserve_pointer[s]);
      reserve_valid_next[s] = keep[s] | |ask[s];
      reserve_port_next[s] = keep[s] ? reserve_port[s] : winner[s];
      reserve_pointer_next[s] = (keep[s] || ask[s] == '0) ? reserve_pointer[s] : port_index(winner[s]) + 2'd1;
      for (int k = 0; k < PORTS; k++) begin
        open_next[k][s] = credit_spare[s] & (~reserve_valid_next[s] | |(reserve_port_next[s] & next_port[k]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= '0;
        reserve_port[s] <= '0;
        reserve_pointer[s] <= '0;
      end
      reserve_valid <= '0;
      announced <= '0;
      slices_ready <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= credit_now[s] + CREDIT_BITS'(slice_req_credit[s]);
        reserve_port[s] <= reserve_port_next[s];
        reserve_pointer[s] <= reserve_pointer_next[s];
      end
      reserve_valid <= reserve_valid_next;
      announced <= announced | slice_req_credit;
      slices_ready <= &announced;
    end
  end

  // NEXT SLOT STATE BY RANK
  // Each port writes at most one slot a cycle. Its slice number is compared
  // with every slot of the other ports.
  logic [SLICES-1:0] held_target [PORTS][SLOTS];   // target of the slot now held at this position
  logic [SLICES-1:0] target_next [PORTS][SLOTS];
  logic [2:0]        held_slice [PORTS][SLOTS];
  logic [2:0]        arriving_slice [PORTS];
  logic [SLOTS-1:0]  write_next [PORTS];
  logic [SLICES-1:0] arriving_next [PORTS];
  logic [1:0]        limit_if [PORTS];          // {if granted, if not} of the port at each rank
  logic [SLOTS-1:0]  valid_next [PORTS];
  logic [PORTS-1:0]  limit_next;
  logic [SLOTS-1:0]  held_ready [PORTS];        // ready bit of each slot that is not written
  logic [PORTS-1:0]  arriving_open;             // slice of the request written is open

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      write_next[k] = '0;
      arriving_next[k] = '0;
      arriving_slice[k] = '0;
      limit_if[k] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        held_target[k][e] = rank_target[moved[k]][e];
        held_slice[k][e] = rank_slice[moved[k]][e];
      end
      for (int p = 0; p < PORTS; p++) begin
        write_next[k] = write_next[k] | ({SLOTS{next_port[k][p]}} & port_request_write[p*SLOTS +: SLOTS]);
        arriving_next[k] = arriving_next[k] | ({SLICES{next_port[k][p]}} & (SLICES'(1) << port_request_slice[p*3 +: 3]));
        arriving_slice[k] = arriving_slice[k] | ({3{next_port[k][p]}} & port_request_slice[p*3 +: 3]);
        limit_if[k] = limit_if[k] | ({2{rank_port[k][p]}} & port_request_limit[p*2 +: 2]);
      end
      for (int e = 0; e < SLOTS; e++) begin
        target_next[k][e] = write_next[k][e] ? arriving_next[k] : held_target[k][e];
      end
    end

    for (int k = 0; k < PORTS; k++) begin
      valid_next[k] = (rank_valid[moved[k]] & ~grant[moved[k]]) | write_next[k];
      limit_next[k] = granted[moved[k]] ? limit_if[moved[k]][1] : limit_if[moved[k]][0];
    end

    // The write strobe comes last from the pins, so the ready bit is formed
    // for a written slot and for a held one and the strobe selects.
    for (int k = 0; k < PORTS; k++) begin
      arriving_open[k] = |(arriving_next[k] & open_next[k]);
      for (int e = 0; e < SLOTS; e++) begin
        held_ready[k][e] = rank_valid[moved[k]][e] & ~grant[moved[k]][e] & |(held_target[k][e] & open_next[k]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PORTS; k++) begin
        rank_valid[k] <= '0;
        rank_live[k] <= '0;
        rank_ready[k] <= '0;
      end
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        rank_valid[k] <= valid_next[k];
        rank_live[k] <= valid_next[k] & ~{SLOTS{limit_next[k]}};
        for (int e = 0; e < SLOTS; e++) begin
          rank_ready[k][e] <= (write_next[k][e] ? arriving_open[k] : held_ready[k][e]) & ~limit_next[k];
        end
      end
    end
  end

  // A new request is younger than every slot already held.
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      for (int i = 0; i < SLOTS; i++) begin
        rank_target[k][i] <= target_next[k][i];
        rank_slice[k][i] <= write_next[k][i] ? arriving_slice[k] : held_slice[k][i];
        for (int j = 0; j < SLOTS; j++) begin
          if (j > i) begin
            if (write_next[k][i]) begin
              rank_age[k][pair(i, j, SLOTS)] <= 1'b0;
            end else if (write_next[k][j]) begin
              rank_age[k][pair(i, j, SLOTS)] <= 1'b1;
            end else begin
              rank_age[k][pair(i, j, SLOTS)] <= rank_age[moved[k]][pair(i, j, SLOTS)];
            end
          end
        end
      end
    end
  end

  // Same-slice bits of the two ranks that move to each pair, with the slot
  // order turned over for the pair that swaps. The source pair is found by
  // compare, so that every index stays constant.
  logic [SLOTS*SLOTS-1:0] turned_same [RANK_PAIRS];   // bit SLOTS*e+f: slot f of the upper rank, slot e of the lower
  logic [SLOTS*SLOTS-1:0] moved_same [RANK_PAIRS];

  always_comb begin
    for (int p = 0; p < RANK_PAIRS; p++) begin
      for (int f = 0; f < SLOTS; f++) begin
        for (int e = 0; e < SLOTS; e++) begin
          turned_same[p][SLOTS*e + f] = rank_same[p][SLOTS*f + e];
        end
      end
    end
    for (int j = 0; j < PORTS; j++) begin
      for (int k = j + 1; k < PORTS; k++) begin
        moved_same[pair(j, k, PORTS)] = '0;
        for (int a = 0; a < PORTS; a++) begin
          for (int b = a + 1; b < PORTS; b++) begin
            if (moved[j] == 2'(a) && moved[k] == 2'(b)) begin
              moved_same[pair(j, k, PORTS)] = rank_same[pair(a, b, PORTS)];
            end else if (moved[j] == 2'(b) && moved[k] == 2'(a)) begin
              moved_same[pair(j, k, PORTS)] = turned_same[pair(a, b, PORTS)];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < PORTS; j++) begin
      for (int k = 0; k < PORTS; k++) begin
        for (int f = 0; f < SLOTS; f++) begin
          for (int e = 0; e < SLOTS; e++) begin
            if (k > j) begin
              if (write_next[j][f] & write_next[k][e]) begin
                rank_same[pair(j, k, PORTS)][SLOTS*f + e] <= arriving_slice[j] == arriving_slice[k];
              end else if (write_next[j][f]) begin
                rank_same[pair(j, k, PORTS)][SLOTS*f + e] <= arriving_slice[j] == held_slice[k][e];
              end else if (write_next[k][e]) begin
                rank_same[pair(j, k, PORTS)][SLOTS*f + e] <= held_slice[j][f] == arriving_slice[k];
              end else begin
                rank_same[pair(j, k, PORTS)][SLOTS*f + e] <= moved_same[pair(j, k, PORTS)][SLOTS*f + e];
              end
            end
          end
        end
      end
    end
  end

  // GRANTS BY PORT
  logic [SLOTS-1:0] select [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_request_grant[p*SLOTS +: SLOTS] = '0;
      port_request_granted[p] = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        port_request_grant[p*SLOTS +: SLOTS] = port_request_grant[p*SLOTS +: SLOTS] | ({SLOTS{rank_port[k][p]}} & grant[k]);
        port_request_granted[p] = port_request_granted[p] | (rank_port[k][p] & granted[k]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_request_select <= '0;
    end else begin
      port_request_select <= port_request_grant;
    end
  end

  // PORT BUSES
  // The granted slot is copied a cycle after the decision. Its slot is not
  // written before this edge, and its port may have moved to another rank.
  // Its slice comes from the port's copy of the slot, selected near the
  // pins, so the rank registers feed no column select.
  logic [127:0]      bus_data [PORTS];
  logic [PORTS-1:0]  bus_select [SLICES];   // one-hot port for each slice
  logic [SLICES-1:0] bus_valid;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      select[p] = port_request_select[p*SLOTS +: SLOTS];
      bus_slice[p] = {SLICES{|select[p]}} & (SLICES'(1) << port_grant_slice[p*3 +: 3]);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_bus
    logic         bus_clk;
    logic [127:0] stored;

    clock_gate u_bus_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (|select[p]),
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
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          bus_select[s][p] <= bus_slice[p][s];
        end
        bus_valid[s] <= bus_slice[0][s] | bus_slice[1][s] | bus_slice[2][s] | bus_slice[3][s];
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
