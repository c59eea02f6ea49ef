// Two-level page table walk for each walk entry: directory read, then leaf read.
module page_walker #(
  parameter int WALKS = 8
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       alloc_valid,
  input  logic [$clog2(WALKS)-1:0]   alloc_walk,
  input  logic [31:0]                alloc_root,       // frame of the directory line

  input  logic [WALKS-1:0]           walk_live,
  input  logic [WALKS-1:0]           walk_stale,
  input  logic [WALKS*20-1:0]        walk_page,
  output logic [WALKS-1:0]           walk_done,
  output logic [WALKS-1:0]           walk_error,
  output logic [WALKS*32-1:0]        walk_frame,

  input  logic                       issue_credit,
  output logic                       issue_valid,
  output logic [47:0]                issue_data,       // {walk[3:0], address[43:0]}
  output logic                       issue_directory,

  input  logic                       rsp_valid,
  input  logic [3:0]                 rsp_walk,
  input  logic                       rsp_error,
  input  logic [255:0]               rsp_data
);

  localparam int WALK_BITS = $clog2(WALKS);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_DIR_WAIT = 3'd1;
  localparam logic [2:0] PHASE_DIR_OUT = 3'd2;
  localparam logic [2:0] PHASE_LEAF_WAIT = 3'd3;
  localparam logic [2:0] PHASE_LEAF_OUT = 3'd4;
  localparam logic [2:0] PHASE_DONE = 3'd5;

  logic [2:0] phase [WALKS];
  logic [WALKS-1:0] error;
  logic [31:0] base [WALKS];                // directory line frame, then leaf table, then page
  logic [19:0] page [WALKS];

  // The allocation is taken a cycle after S4, off the in-flight check. A freed entry has gone
  // back to idle by then, so the new walk never shows the old one's done.
  logic start_valid;
  logic [WALK_BITS-1:0] start_walk;
  logic [31:0] start_root;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= alloc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    start_walk <= alloc_walk;
    start_root <= alloc_root;
  end

  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      page[i] = walk_page[i*20 +: 20];
      base[i] = walk_frame[i*32 +: 32];
    end
  end

  // REQUEST ISSUE
  logic [WALKS-1:0] waiting;
  logic [WALKS-1:0] issue_select;
  logic [WALK_BITS-1:0] issue_walk;
  logic issue_any;
  logic issue_is_directory;
  logic [31:0] issue_base;
  logic [6:0] issue_line;

  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      waiting[i] = ~walk_stale[i] & ((phase[i] == PHASE_DIR_WAIT) | (phase[i] == PHASE_LEAF_WAIT));
    end
  end

  always_comb begin
    issue_select = '0;
    for (int i = WALKS - 1; i >= 0; i--) begin
      if (waiting[i]) begin
        issue_select = '0;
        issue_select[i] = 1'b1;
      end
    end
  end

  always_comb begin
    issue_walk = '0;
    issue_is_directory = 1'b0;
    issue_base = '0;
    issue_line = '0;
    for (int i = 0; i < WALKS; i++) begin
      if (issue_select[i]) begin
        issue_walk = WALK_BITS'(i);
        issue_is_directory = (phase[i] == PHASE_DIR_WAIT);
        issue_base = base[i];
        // Entries sit four to a 32-byte line, so the low index bits choose the entry in the return
        issue_line = (phase[i] == PHASE_DIR_WAIT) ? page[i][17:11] : page[i][8:2];
      end
    end
  end

  assign issue_any = |waiting;
  assign issue_valid = issue_any & issue_credit;
  assign issue_directory = issue_valid & issue_is_directory;

  always_comb begin
    issue_data = '0;
    issue_data[47:44] = 4'(issue_walk);
    issue_data[43:12] = issue_base;
    issue_data[11:5] = issue_line;
  end

  // RETURN
  logic [WALKS-1:0] returned;
  logic [1:0] return_slot;
  logic return_present;
  logic [31:0] return_frame;
  logic return_fault;
  logic [WALK_BITS-1:0] return_walk;

  assign return_walk = rsp_walk[WALK_BITS-1:0];

  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      returned[i] = rsp_valid & (rsp_walk == 4'(i))
                  & ((phase[i] == PHASE_DIR_OUT) | (phase[i] == PHASE_LEAF_OUT));
    end
  end

  assign return_slot = (phase[return_walk] == PHASE_DIR_OUT) ? page[return_walk][10:9] : page[return_walk][1:0];
  assign return_present = rsp_data[return_slot*64];
  assign return_frame = rsp_data[return_slot*64 + 12 +: 32];
  assign return_fault = rsp_error | ~return_present;

  // PHASES
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error <= '0;
      for (int i = 0; i < WALKS; i++) begin
        phase[i] <= PHASE_IDLE;
      end
    end else begin
      for (int i = 0; i < WALKS; i++) begin
        if (start_valid && start_walk == WALK_BITS'(i)) begin
          phase[i] <= PHASE_DIR_WAIT;
          error[i] <= 1'b0;
        end else if (!walk_live[i]) begin
          phase[i] <= PHASE_IDLE;
        end else if (returned[i]) begin
          if (return_fault) begin
            phase[i] <= PHASE_DONE;
            error[i] <= 1'b1;
          end else if (phase[i] == PHASE_DIR_OUT && !walk_stale[i]) begin
            phase[i] <= PHASE_LEAF_WAIT;
          end else begin
            phase[i] <= PHASE_DONE;
          end
        end else if (issue_valid && issue_select[i]) begin
          phase[i] <= issue_is_directory ? PHASE_DIR_OUT : PHASE_LEAF_OUT;
        end else if (walk_stale[i] && (phase[i] == PHASE_DIR_WAIT || phase[i] == PHASE_LEAF_WAIT)) begin
          // A stale walk with nothing outstanding stops here, so its waiters complete
          phase[i] <= PHASE_DONE;
        end
      end
    end
  end

  // FRAME REGISTERS
  for (genvar i = 0; i < WALKS; i++) begin : g_base
    logic gated_clk;
    logic base_load;
    logic alloc_here;
    logic [31:0] frame;

    assign alloc_here = start_valid & (start_walk == WALK_BITS'(i));
    assign base_load = alloc_here | (returned[i] & ~return_fault);

    clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (base_load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      frame <= alloc_here ? start_root : return_frame;
    end

    assign walk_frame[i*32 +: 32] = frame;

    assign walk_done[i] = (phase[i] == PHASE_DONE);
  end

  assign walk_error = error;

endmodule
