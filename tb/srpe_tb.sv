`timescale 1ns/1ps
module srpe_tb;

  // STATUS CODES AND LIMITS
  localparam logic [3:0] OK = 4'd0;
  localparam logic [3:0] KEY = 4'd1;
  localparam logic [3:0] ACCESS = 4'd2;
  localparam logic [3:0] BOUNDS = 4'd3;
  localparam logic [3:0] WALK_ERROR = 4'd4;
  localparam logic [3:0] DISABLED = 4'd5;

  localparam logic [63:0] NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int LANE_STALL_LIMIT = 64;
  localparam int ENABLE_SLACK = 32;        // core cycles for a CTRL change to reach the slices
  localparam int WALK_JOIN_CYCLES = 2;     // cycles after a failing walk return in which a request can still join the walk
  localparam int QUIET_EDGE = 4;           // first sampled edge after core_rst_n falls with every ready and valid low
  localparam int CLEAR_CYCLES = 256;

  // HIT PIPELINE AND PORT LIMITS
  localparam int HIT_LATENCY = 12;         // acceptance to result valid, with nothing else in flight
  localparam int ACCEPT_TO_S1 = 5;         // accepted in cycle 1 of the hit pipeline, S1 in cycle 6
  localparam int S1_TO_S4 = 3;
  localparam int PORT_IN_FLIGHT = 13;      // translations dispatched and not yet accepted, per port
  localparam int PORT_PLACES = 7;          // input register and six queue entries
  localparam real PORT_RATE_MIN = 3.96;    // hits per cycle at the four ports, also with random keys
  localparam real SLICE_RATE_MIN = 0.99;   // hits per cycle of one slice

  // The delay of a descriptor write from CMD to its S1 slot comes from the command handshake, not
  // the hit pipeline, and is measured on the RTL. A request accepted KILL_ACCEPT_OFFSET cycles after
  // the CMD write is in S4 when the write is in S1.
  localparam int WRITE_SLOT_DELAY = 10;    // CMD write to the S1 slot of the descriptor write
  localparam int KILL_ACCEPT_OFFSET = WRITE_SLOT_DELAY - ACCEPT_TO_S1 - S1_TO_S4;
  localparam logic [127:0] IDLE_SLOT = '1;  // a lane queue entry that offers nothing for a cycle
  localparam int RANDOM_WINDOW = 20000;    // cycles counted with random keys
  localparam int SHARE_CYCLES = 2000;      // length of each burst on one slice
  localparam int SHARE_SETTLE = 100;       // cycles of a burst before its results are counted
  localparam int DISTURB_AFTER = 500;      // cycles of random keys before the miss or the invalidation
  localparam int MISS_SETTLE = 2000;       // cycles from the miss's result to the window
  localparam int SWEEP_SETTLE = 9000;      // cycles from the invalidation's done to the window, past a sweep pass
  localparam int DISTURB_SLICE = 3;        // slice of the ninth key, which misses or is invalidated
  localparam int REPLAY_SLICE = 2;         // slice of the counter_replay key
  localparam int REPLAY_WALKS = 14;        // pages sent ahead of page A, more than the slice's 8 walks
  localparam int REPLAY_STRIDE = 2049;     // page step: own directory block and own cache set per page
  localparam int RES_ENTRIES = 10;         // receive buffer entries per slice at the west end
  localparam int RESULT_LOOP = 8;          // cycles from a take at the west end to the next take its credit allows
  localparam int BURST_WAITERS = 12;
  localparam int BURST_PAGE = 16;          // first page past the hot ones, each burst page in its own leaf block
  localparam int BURST_QUIET = 2000;       // cycles allowed for a burst to drain

  // APB MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CMD = 12'h008;
  localparam logic [11:0] ARG = 12'h00c;
  localparam logic [11:0] DESC0 = 12'h010;
  localparam logic [11:0] RDATA = 12'h020;

  localparam logic [3:0] OP_WRITE_DESC = 4'd1;
  localparam logic [3:0] OP_INVALIDATE = 4'd2;
  localparam logic [3:0] OP_LOAD_LIMIT = 4'd3;
  localparam logic [3:0] OP_READ_COUNTER = 4'd4;

  // DUT PORTS
  logic core_clk;
  logic core_rst_n;
  logic apb_pclk;
  logic apb_presetn;

  logic [3:0] tp_req_valid;
  logic [3:0] tp_req_ready;
  logic [127:0] tp_req_data [4];
  logic [3:0] tp_res_valid;
  logic [3:0] tp_res_ready;
  logic [95:0] tp_res_data [4];

  logic host_req_valid;
  logic host_req_ready;
  logic [255:0] host_req_data;
  logic host_req_last;
  logic host_cpl_valid;
  logic host_cpl_ready;
  logic [127:0] host_cpl_data;
  logic iu_cmd_valid;
  logic iu_cmd_ready;
  logic [255:0] iu_cmd_data;
  logic iu_cmd_last;
  logic iu_rsp_valid;
  logic iu_rsp_ready;
  logic [255:0] iu_rsp_data;
  logic iu_rsp_last;

  logic walk_req_valid;
  logic [127:0] walk_req_data;
  logic walk_req_credit;
  logic walk_rsp_valid;
  logic [255:0] walk_rsp_data;
  logic [6:0] walk_rsp_tag;
  logic walk_rsp_error;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [16:0] scan_out;

  // BENCH DRIVERS
  // Every core-side input is forced idle while core_rst_n is low, since the lanes, the DMA engine
  // and the queue engines share that reset. The junk drivers offer transfers in reset on purpose.
  logic [3:0] lane_valid;
  logic [127:0] lane_data [4];
  logic [3:0] lane_ready;
  logic host_valid;
  logic [255:0] host_data;
  logic host_last;
  logic cpl_ready;
  logic cmd_ready;
  logic rsp_valid;
  logic [255:0] rsp_data;
  logic rsp_last;
  logic dma_credit;
  logic dma_valid;
  logic [255:0] dma_data;
  logic [6:0] dma_tag;
  logic dma_error;
  logic junk_on;                           // offer transfers while core_rst_n is low
  logic junk_walk;                         // drive walk returns and credits while core_rst_n is low
  logic [255:0] junk_data;

  // DESIGN
  srpe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .tp0_req_valid(tp_req_valid[0]), .tp0_req_ready(tp_req_ready[0]), .tp0_req_data(tp_req_data[0]),
    .tp0_res_valid(tp_res_valid[0]), .tp0_res_ready(tp_res_ready[0]), .tp0_res_data(tp_res_data[0]),
    .tp1_req_valid(tp_req_valid[1]), .tp1_req_ready(tp_req_ready[1]), .tp1_req_data(tp_req_data[1]),
    .tp1_res_valid(tp_res_valid[1]), .tp1_res_ready(tp_res_ready[1]), .tp1_res_data(tp_res_data[1]),
    .tp2_req_valid(tp_req_valid[2]), .tp2_req_ready(tp_req_ready[2]), .tp2_req_data(tp_req_data[2]),
    .tp2_res_valid(tp_res_valid[2]), .tp2_res_ready(tp_res_ready[2]), .tp2_res_data(tp_res_data[2]),
    .tp3_req_valid(tp_req_valid[3]), .tp3_req_ready(tp_req_ready[3]), .tp3_req_data(tp_req_data[3]),
    .tp3_res_valid(tp_res_valid[3]), .tp3_res_ready(tp_res_ready[3]), .tp3_res_data(tp_res_data[3]),
    .host_req_valid(host_req_valid), .host_req_ready(host_req_ready), .host_req_data(host_req_data),
    .host_req_last(host_req_last),
    .host_cpl_valid(host_cpl_valid), .host_cpl_ready(host_cpl_ready), .host_cpl_data(host_cpl_data),
    .iu_cmd_valid(iu_cmd_valid), .iu_cmd_ready(iu_cmd_ready), .iu_cmd_data(iu_cmd_data), .iu_cmd_last(iu_cmd_last),
    .iu_rsp_valid(iu_rsp_valid), .iu_rsp_ready(iu_rsp_ready), .iu_rsp_data(iu_rsp_data), .iu_rsp_last(iu_rsp_last),
    .walk_req_valid(walk_req_valid), .walk_req_data(walk_req_data), .walk_req_credit(walk_req_credit),
    .walk_rsp_valid(walk_rsp_valid), .walk_rsp_data(walk_rsp_data), .walk_rsp_tag(walk_rsp_tag),
    .walk_rsp_error(walk_rsp_error),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  string next_test;                        // a second test after both resets, or empty
  int seed;
  real period_ns;
  int errors;
  logic [63:0] cycle;                      // core_clk rising edges since time 0

  // TRANSLATION REFERENCE
  typedef struct packed {
    logic [3:0] status;
    logic [43:0] pa;
    logic [12:0] granted;
    logic walked;                          // passed the checks, so the walk path below is known
    logic [38:0] dir_block;                // 32-byte block numbers on the walk path
    logic [38:0] leaf_block;
    logic leaf_known;
  } outcome_t;

  logic [63:0] table_memory [logic [43:0]];  // 64-bit table entries by byte address
  int block_kind [logic [38:0]];             // 1 directory, 2 leaf
  logic [63:0] block_failed_at [logic [38:0]];

  // DESCRIPTOR VERSIONS
  // Each command on a key adds a version when CMD is written. A version stops being readable by
  // requests accepted after the bench has seen the superseding command done.
  typedef struct packed {
    logic [127:0] descriptor;
    logic [63:0] created;                  // cycle of the CMD write
    logic [63:0] retired;                  // cycle at which the next command was seen done
  } version_t;

  version_t versions [2048][$];
  int generation [2048];                   // the hardware generation, counted by the bench

  typedef struct packed {
    logic [63:0] at;
    logic [15:0] ctrl;
  } ctrl_change_t;

  ctrl_change_t ctrl_history [$];
  logic [15:0] ctrl_value;

  // ALLOWED RESULTS
  outcome_t allowed [$];

  // PAGE TABLES
  logic [31:0] next_directory;
  logic [31:0] next_leaf;

  // KEYS
  typedef struct packed {
    logic [7:0] key_byte;
    logic read_ok;
    logic write_ok;
    logic [47:0] base;
    logic [31:0] pages;
    logic [31:0] hot;                      // pages that streams pick most
    logic [31:0] root;
  } key_info_t;

  key_info_t key_info [2048];
  int stream_keys [$];
  int cold_permille;

  // LANES
  typedef struct packed {
    logic [127:0] request;
    logic [63:0] accepted;
  } pending_t;

  typedef struct packed {
    logic [1:0] port;
    logic [127:0] request;
    logic [95:0] result;
    logic [63:0] accepted;
    logic [63:0] taken;
  } logged_t;

  pending_t pending [logic [33:0]];        // {port, copy, tag}
  int outstanding;
  int outstanding_on [4];
  logged_t result_log [$];
  logic [127:0] lane_queue [4][$];
  int lane_mode [4];                       // 0 queue only, 1 random stream, 2 workload rotation
  int lane_idle_permille [4];
  int ready_mode [4];                      // 0 always ready, 1 random, 2 long stalls
  int low_count [4];
  int kill_key;                            // key written against a full pipeline, or -1
  logic [63:0] kill_accept_at;
  int kill_port [3];                       // requests in S4, S3 and S2 when the write is in S1
  logic [15:0] kill_tag [3];
  logic [15:0] next_tag [4];
  logic [3:0] res_held;
  logic [95:0] res_previous [4];
  int results_on [4];
  int tally_ok [8];
  int tally_walk_error [8];
  int tally_error [8];
  int workload_key [8];
  int workload_base;
  logic [63:0] figure_from;
  logic [63:0] figure_until;
  logic [63:0] slice_from [8];
  logic [63:0] slice_until [8];
  int figure_hits;
  int slice_hits [8];
  int latency_max;
  logic hits_in_order;                     // set while every request is a hit
  logic [63:0] last_hit_accepted [4][8];   // by port and slice
  int workload_held;                       // workload offers not taken in their cycle
  int latency_count;
  logic latency_on;

  // DIRECTED CASES
  localparam logic [63:0] T0_VA = 64'h0000_0000_0001_0000;
  localparam logic [63:0] T1_VA = 64'h0000_0000_0011_0000;
  localparam logic [63:0] T2_VA = 64'h0000_0000_0001_1000;
  localparam logic [63:0] THIRD_VA = 64'h0000_0000_0001_2000;
  localparam logic [63:0] HIGH_VA = 64'h0000_0000_000f_0000;   // K0, set 0xf0
  localparam real APB_FIRST_EDGE = 8.217;  // first apb_pclk rising edge, then every 10 ns
  logic [31:0] case_root_a [16];           // trees of the case keys by key index
  logic [31:0] case_root_b [16];

  // DMA ENGINE
  typedef struct packed {
    logic [43:0] address;
    logic [6:0] tag;
    logic [63:0] due;
  } walk_t;

  walk_t walk_queue [$];
  logic [63:0] credit_due [$];
  int engine_credits;
  logic credit_hold;
  int walk_delay_min;
  int walk_delay_max;
  int credit_delay_max;
  int block_fail_next [logic [38:0]];
  int reads_of_block [logic [38:0]];
  int held_blocks [logic [38:0]];          // reads of these blocks wait until released
  int block_delay [logic [38:0]];          // cycles from a read of these blocks to its return, set by a test
  logic [63:0] read_times [logic [38:0]][$];
  logic [255:0] dir_return [128];
  logic [127:0] dir_return_ok;
  logic [127:0] walk_tag_busy;
  int dir_reads_on [8];
  int walk_reads;
  int walks_in_flight_on [8];             // reads outstanding per slice
  int walks_in_flight_max;

  // HOST AND QUEUE ENGINES
  typedef struct packed {
    logic [4:0] beats;                     // beats sent, or 0 for the number the count needs
    logic [15:0][127:0] descriptors;
    logic [255:0] header;
  } host_request_t;

  typedef struct packed {
    host_request_t request;
    logic [63:0] accepted;
  } sent_t;

  typedef struct packed {
    logic [2:0][255:0] beats;
    logic [1:0] count;
  } rsp_message_t;

  typedef struct packed {
    logic [4:0] tag;
    logic [63:0] due;
  } answer_t;

  host_request_t host_queue [$];
  host_request_t host_current;
  logic host_active;
  int host_beat;
  int host_idle_permille;
  int headers_taken;
  sent_t srp_sent [$];
  logic [31:0] tag_used;
  logic [31:0] tag_answered;
  logic [63:0] tag_freed_at [32];
  logic [15:0] tag_id [32];
  int tags_in_use;
  logic [63:0] last_tag_free;
  int srp_credit;
  logic [63:0] srp_credit_changed;
  logic [7:0] iu_bytes [352];
  logic [7:0] iu_expected [352];
  int iu_beats;
  int iu_count;
  logic cmd_held;
  logic [256:0] cmd_previous;
  int cmd_ready_permille;
  logic target_hold;
  int target_delay_max;
  int target_delta;
  answer_t answers [$];
  int held_tags [$];
  logic [4:0] iu_tags [$];                 // tag of every SRP_CMD, in order
  rsp_message_t rsp_queue [$];
  rsp_message_t rsp_current;
  logic rsp_active;
  int rsp_beat;
  int stale_count;
  logic [127:0] cpl_expected [$];
  logic [4:0] cpl_tags [$];
  int completions;
  logic cpl_held;
  logic [127:0] cpl_previous;
  int cpl_ready_permille;
  int rsp_ready_seen_after;

  // CORE RESET OF THE BENCH MODELS
  int core_reset_edges;
  int since_release;
  logic core_checks;
  logic junk_enable;
  int clear_violations;

  // APB MONITOR AND SERVER
  int apb_reset_edges;
  int apb_since_release;
  logic apb_checks;

  int apb_posted;
  int apb_served;
  int apb_op;                              // 0 read, 1 write, 2 poll STATUS until busy clears
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  int apb_request_limit;
  logic [31:0] apb_response_data;
  logic apb_response_error;
  logic apb_response_completed;
  int apb_response_polls;

  // COMMANDS
  logic [63:0] cmd_written_at;
  logic [63:0] cmd_done_at;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 30) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // PROCEDURES
  // Every function and task is a static method of this class. Verilator copies a module's task
  // into every place that calls it, which made the bench take many minutes to compile.
  class steps;

    // TRANSLATION REFERENCE
    static function logic [63:0] entry_at(input logic [43:0] address);
      logic [43:0] aligned;
      aligned = {address[43:3], 3'b000};
      if (table_memory.exists(aligned))
        return table_memory[aligned];
      return 64'd0;
    endfunction

    static function outcome_t translate(input logic [127:0] request, input logic [127:0] descriptor);
      outcome_t result;
      logic [31:0] rkey;
      logic [63:0] va;
      logic [12:0] length;
      logic [47:0] base;
      logic [12:0] granted;
      logic [64:0] request_end;
      logic [64:0] region_end;
      logic [35:0] page;
      logic [43:0] dir_address;
      logic [43:0] leaf_address;
      logic [63:0] dir_entry;
      logic [63:0] leaf_entry;
      result = '0;
      rkey = request[47:16];
      va = request[111:48];
      length = request[124:112];
      base = descriptor[61:14];

      if (rkey[31:19] != 0 || !descriptor[0] || descriptor[11:4] != rkey[7:0]) begin
        result.status = KEY;
        return result;
      end
      if (request[125] ? !descriptor[13] : !descriptor[12]) begin
        result.status = ACCESS;
        return result;
      end

      granted = (length < 13'd4096 - {1'b0, va[11:0]}) ? length : 13'd4096 - {1'b0, va[11:0]};
      request_end = {1'b0, va} + {52'd0, granted};
      region_end = {17'd0, base} + {33'd0, descriptor[93:62]};
      page = va[47:12] - {12'd0, base[47:12]};
      if (va[63:48] != 0 || length == 0 || length > 4096 || va[47:0] < base || request_end > region_end
          || page >= 36'h10_0000) begin
        result.status = BOUNDS;
        return result;
      end

      result.walked = 1'b1;
      dir_address = {descriptor[125:94], 12'd0} + {30'd0, page[19:9], 3'd0};
      result.dir_block = dir_address[43:5];
      dir_entry = entry_at(dir_address);
      if (!dir_entry[0]) begin
        result.status = WALK_ERROR;
        return result;
      end
      leaf_address = {dir_entry[43:12], 12'd0} + {32'd0, page[8:0], 3'd0};
      result.leaf_block = leaf_address[43:5];
      result.leaf_known = 1'b1;
      leaf_entry = entry_at(leaf_address);
      if (!leaf_entry[0]) begin
        result.status = WALK_ERROR;
        return result;
      end
      result.status = OK;
      result.pa = {leaf_entry[43:12], va[11:0]};
      result.granted = granted;
      return result;
    endfunction

    // DESCRIPTOR VERSIONS AND ENABLES
    static function void reset_versions();
      for (int k = 0; k < 2048; k++) begin
        versions[k].delete();
        versions[k].push_back('{descriptor: '0, created: cycle, retired: NEVER});
        generation[k] = 0;
      end
    endfunction

    static function void add_version(input int key, input logic [127:0] descriptor);
      version_t last;
      last = versions[key][versions[key].size() - 1];
      if (last.descriptor[0]) begin
        last.descriptor[0] = 1'b0;
        versions[key].push_back('{descriptor: last.descriptor, created: cycle, retired: NEVER});
        generation[key]++;
      end
      versions[key].push_back('{descriptor: descriptor, created: cycle, retired: NEVER});
    endfunction

    static function void retire_versions(input int key);
      version_t entry;
      for (int i = 0; i < versions[key].size() - 1; i++) begin
        entry = versions[key][i];
        if (entry.retired == NEVER) begin
          entry.retired = cycle;
          versions[key][i] = entry;
        end
      end
    endfunction

    static function logic slice_enabled(input logic [15:0] ctrl, input int slice);
      return ctrl[0] && ctrl[8 + slice];
    endfunction

    static function void enable_states(input int slice, input logic [63:0] from, input logic [63:0] upto,
                                          output logic can_on, output logic can_off);
      logic [15:0] state;
      state = ctrl_history[0].ctrl;
      foreach (ctrl_history[i])
        if (ctrl_history[i].at <= from)
          state = ctrl_history[i].ctrl;
      can_on = slice_enabled(state, slice);
      can_off = !can_on;
      foreach (ctrl_history[i])
        if (ctrl_history[i].at > from && ctrl_history[i].at <= upto) begin
          if (slice_enabled(ctrl_history[i].ctrl, slice))
            can_on = 1'b1;
          else
            can_off = 1'b1;
        end
    endfunction

    // ALLOWED RESULTS
    static function logic failed_between(input logic [38:0] block, input logic [63:0] from, input logic [63:0] upto);
      return block_failed_at.exists(block) && block_failed_at[block] >= from && block_failed_at[block] <= upto;
    endfunction

    static function void expected_outcomes(input logic [127:0] request, input logic [63:0] accepted, input logic [63:0] now);
      logic can_on;
      logic can_off;
      logic [63:0] from;
      logic [63:0] joined_from;
      int candidates;
      int key;
      outcome_t outcome;
      version_t entry;
      allowed.delete();
      from = (accepted > ENABLE_SLACK) ? accepted - ENABLE_SLACK : 0;
      joined_from = (accepted > WALK_JOIN_CYCLES) ? accepted - WALK_JOIN_CYCLES : 0;
      enable_states(request[26:24], from, now, can_on, can_off);
      if (can_off)
        allowed.push_back('{status: DISABLED, default: '0});
      if (!can_on)
        return;
      if (request[47:35] != 0) begin
        allowed.push_back('{status: KEY, default: '0});
        return;
      end

      key = request[34:24];
      candidates = 0;
      foreach (versions[key][i]) begin
        entry = versions[key][i];
        if (entry.created > now || entry.retired <= accepted)
          continue;
        candidates++;
        outcome = translate(request, entry.descriptor);
        if (!(outcome.status == OK && entry.retired < now))
          allowed.push_back(outcome);
        if (outcome.walked && (failed_between(outcome.dir_block, joined_from, now)
            || (outcome.leaf_known && failed_between(outcome.leaf_block, joined_from, now))))
          allowed.push_back('{status: WALK_ERROR, default: '0});
      end
      if (candidates > 1)
        allowed.push_back('{status: KEY, default: '0});
    endfunction

    static function string describe_allowed();
      string text;
      text = "";
      foreach (allowed[i]) begin
        if (allowed[i].status == OK)
          text = {text, $sformatf(" OK(pa=%h granted=%0d)", allowed[i].pa, allowed[i].granted)};
        else
          text = {text, $sformatf(" status %0d", allowed[i].status)};
      end
      if (allowed.size() == 0)
        text = " nothing";
      return text;
    endfunction

    static function logic result_allowed(input logic [95:0] result);
      foreach (allowed[i])
        if (allowed[i].status == result[19:16]
            && (allowed[i].status != OK || (allowed[i].pa == result[63:20] && allowed[i].granted == result[76:64])))
          return 1'b1;
      return 1'b0;
    endfunction

    // PAGE TABLES
    static function logic [31:0] new_root();
      next_directory += 4;
      return next_directory - 4;
    endfunction

    static function logic [31:0] random_frame();
      return $urandom;
    endfunction

    static function logic [63:0] table_entry(input logic present, input logic [31:0] frame);
      logic [63:0] entry;
      entry = {$urandom, $urandom};
      entry[0] = present;
      entry[43:12] = frame;
      return entry;
    endfunction

    static function logic [43:0] dir_address_of(input logic [31:0] root, input int page);
      return {root, 12'd0} + 44'(8 * (page >> 9));
    endfunction

    // Maps a page to a frame, a leaf entry not present (frame 0 with leaf_absent), or, with dir_absent,
    // a directory entry not present. An entry is never rewritten once present.
    static function void map_page(input logic [31:0] root, input int page, input logic [31:0] frame,
                                     input logic dir_absent = 1'b0, input logic leaf_absent = 1'b0);
      logic [43:0] dir_address;
      logic [43:0] leaf_address;
      logic [63:0] dir_entry;
      dir_address = dir_address_of(root, page);
      block_kind[dir_address[43:5]] = 1;
      dir_entry = entry_at(dir_address);
      if (dir_absent) begin
        if (dir_entry[0])
          fail("bench: a present directory entry cannot be removed");
        table_memory[dir_address] = table_entry(1'b0, 32'd0);
        return;
      end
      if (!dir_entry[0]) begin
        dir_entry = table_entry(1'b1, next_leaf);
        next_leaf++;
        table_memory[dir_address] = dir_entry;
      end
      leaf_address = {dir_entry[43:12], 12'd0} + 44'(8 * (page & 511));
      block_kind[leaf_address[43:5]] = 2;
      if (entry_at(leaf_address) != 0)
        fail("bench: a leaf entry cannot be rewritten");
      table_memory[leaf_address] = table_entry(!leaf_absent, leaf_absent ? 32'd0 : frame);
    endfunction

    static function logic [38:0] leaf_block_of(input logic [31:0] root, input int page);
      logic [63:0] dir_entry;
      logic [43:0] leaf_address;
      dir_entry = entry_at(dir_address_of(root, page));
      leaf_address = {dir_entry[43:12], 12'd0} + 44'(8 * (page & 511));
      return leaf_address[43:5];
    endfunction

    static function logic [38:0] dir_block_of(input logic [31:0] root, input int page);
      logic [43:0] address;
      address = dir_address_of(root, page);
      return address[43:5];
    endfunction

    static function int reads_of(input logic [38:0] block);
      return reads_of_block.exists(block) ? reads_of_block[block] : 0;
    endfunction

    // REQUEST FORMATS
    static function logic [31:0] rkey_of(input int key, input logic [7:0] key_byte);
      return {13'd0, 11'(key), key_byte};
    endfunction

    static function int key_of(input int local_key, input int slice);
      return local_key * 8 + slice;
    endfunction

    static function logic [127:0] make_request(input logic [15:0] tag, input logic [31:0] rkey, input logic [63:0] va,
                                                  input logic [12:0] length, input logic write);
      return {2'b00, write, length, va, rkey, tag};
    endfunction

    static function logic [127:0] make_descriptor(input logic valid, input logic [7:0] key_byte, input logic read_ok,
                                                     input logic write_ok, input logic [47:0] base, input logic [31:0] length,
                                                     input logic [31:0] root);
      logic [1:0] reserved;
      logic [2:0] stale_generation;
      reserved = 2'($urandom);
      stale_generation = 3'($urandom);
      return {reserved, root, length, base, write_ok, read_ok, key_byte, stale_generation, valid};
    endfunction

    // LANES
    static function logic [15:0] new_tag(input int port);
      do
        next_tag[port]++;
      while (pending.exists({2'(port), 16'd0, next_tag[port]}));
      return next_tag[port];
    endfunction

    static function logic [127:0] stream_request(input int port);
      int key;
      key_info_t info;
      int page;
      logic [63:0] va;
      logic write;
      key = stream_keys[$urandom_range(stream_keys.size() - 1, 0)];
      info = key_info[key];
      if (info.hot < info.pages && $urandom_range(999, 0) < cold_permille)
        page = $urandom_range(info.pages - 1, info.hot);
      else
        page = $urandom_range(info.hot - 1, 0);
      va = {16'd0, info.base} + 64'(page) * 4096 + 64'($urandom_range(4095, 0));
      write = (info.read_ok && info.write_ok) ? 1'($urandom) : info.write_ok;
      return make_request(new_tag(port), rkey_of(key, info.key_byte), va, 13'($urandom_range(4096, 1)), write);
    endfunction

    static function logic [127:0] workload_request(input int port);
      int key;
      key_info_t info;
      logic [63:0] va;
      key = workload_key[workload_base + (port + cycle) % 4];
      info = key_info[key];
      va = {16'd0, info.base} + 64'($urandom_range(info.hot - 1, 0)) * 4096 + 64'($urandom_range(4095, 0));
      return make_request(new_tag(port), rkey_of(key, info.key_byte), va, 13'($urandom_range(4096, 1)), 1'($urandom));
    endfunction

    static function void accept_request(input int port, input logic [127:0] request);
      logic [15:0] copy;
      outcome_t outcome;
      version_t entry;
      int key;
      copy = 0;
      while (pending.exists({2'(port), copy, request[15:0]}))
        copy++;
      pending[{2'(port), copy, request[15:0]}] = '{request: request, accepted: cycle};
      outstanding++;
      outstanding_on[port]++;
      if (cycle >= kill_accept_at && cycle < kill_accept_at + 3 && request[47:35] == 0 && int'(request[34:24]) == kill_key) begin
        kill_port[cycle - kill_accept_at] = port;
        kill_tag[cycle - kill_accept_at] = request[15:0];
      end

      // blocks that a walk of this request may read
      if (request[47:35] == 0) begin
        key = request[34:24];
        foreach (versions[key][i]) begin
          entry = versions[key][i];
          if (entry.retired != NEVER)
            continue;
          outcome = translate(request, entry.descriptor);
          if (outcome.walked && !block_kind.exists(outcome.dir_block))
            block_kind[outcome.dir_block] = 1;
          if (outcome.leaf_known && !block_kind.exists(outcome.leaf_block))
            block_kind[outcome.leaf_block] = 2;
        end
      end
    endfunction

    static function void take_result(input int port, input logic [95:0] result);
      logic [15:0] copy;
      logic [33:0] index;
      logic found;
      int first;
      pending_t entry;
      int slice;
      string text;
      found = 1'b0;
      first = -1;
      text = "";
      if (result[95:77] != 0)
        fail($sformatf("port %0d tag %h: reserved result bits are %h", port, result[15:0], result[95:77]));
      if (result[19:16] != OK && (result[63:20] != 0 || result[76:64] != 0))
        fail($sformatf("port %0d tag %h: status %0d with pa %h and granted %0d", port, result[15:0], result[19:16],
                       result[63:20], result[76:64]));
      for (int c = 0; c < 16 && !found; c++) begin
        index = {2'(port), 16'(c), result[15:0]};
        if (!pending.exists(index))
          continue;
        entry = pending[index];
        expected_outcomes(entry.request, entry.accepted, cycle);
        if (result_allowed(result))
          found = 1'b1;
        else if (first < 0) begin
          first = c;
          text = $sformatf("port %0d tag %h (rkey %h va %h length %0d write %0d, accepted at cycle %0d): seen status %0d pa %h granted %0d, allowed%s",
                           port, result[15:0], entry.request[47:16], entry.request[111:48], entry.request[124:112],
                           entry.request[125], entry.accepted, result[19:16], result[63:20], result[76:64], describe_allowed());
        end
      end
      if (!found) begin
        if (first < 0) begin
          fail($sformatf("port %0d: result for tag %h, which is not outstanding", port, result[15:0]));
          return;
        end
        fail(text);
        index = {2'(port), 16'(first), result[15:0]};
        entry = pending[index];
      end

      pending.delete(index);
      outstanding--;
      outstanding_on[port]--;
      results_on[port]++;
      result_log.push_back('{port: 2'(port), request: entry.request, result: result, accepted: entry.accepted, taken: cycle});
      slice = entry.request[26:24];

      // Dispatch takes the oldest request of a port to an open slice, and a slice and the port
      // queues pass hits on in order, so a younger hit can pass an older one only by a wrong grant.
      if (hits_in_order) begin
        if (entry.accepted < last_hit_accepted[port][slice])
          fail($sformatf("port %0d tag %h: a hit on slice %0d accepted at cycle %0d came back after one accepted at cycle %0d",
                         port, result[15:0], slice, entry.accepted, last_hit_accepted[port][slice]));
        last_hit_accepted[port][slice] = entry.accepted;
      end
      case (result[19:16])
        OK: tally_ok[slice]++;
        WALK_ERROR: begin
          tally_walk_error[slice]++;
          tally_error[slice]++;
        end
        default: tally_error[slice]++;
      endcase

      // workload figures
      if (result[19:16] == OK) begin
        if (cycle >= figure_from && cycle < figure_until)
          figure_hits++;
        if (cycle >= slice_from[slice] && cycle < slice_until[slice])
          slice_hits[slice]++;
      end
      if (latency_on) begin
        latency_count++;
        if (int'(cycle - entry.accepted) != HIT_LATENCY)
          fail($sformatf("port %0d tag %h: a hit with nothing else in flight took %0d cycles, not %0d", port, result[15:0],
                         int'(cycle - entry.accepted), HIT_LATENCY));
        if (int'(cycle - entry.accepted) > latency_max)
          latency_max = int'(cycle - entry.accepted);
      end
    endfunction

    static task lane_cycle();
      logic [127:0] next;
      logic have;
      for (int p = 0; p < 4; p++) begin
        if (lane_valid[p] && tp_req_ready[p])
          accept_request(p, lane_data[p]);

        // results and the hold rule
        if (tp_res_valid[p]) begin
          if (res_held[p] && tp_res_data[p] != res_previous[p])
            fail($sformatf("port %0d: result data changed from %h to %h while waiting for ready", p, res_previous[p], tp_res_data[p]));
          if (lane_ready[p]) begin
            take_result(p, tp_res_data[p]);
            res_held[p] = 1'b0;
          end else begin
            res_held[p] = 1'b1;
            res_previous[p] = tp_res_data[p];
          end
        end else if (res_held[p]) begin
          fail($sformatf("port %0d: result valid dropped before ready", p));
          res_held[p] = 1'b0;
        end

        // lane rule
        if (tp_res_valid[p] && !lane_ready[p])
          low_count[p]++;
        else
          low_count[p] = 0;
        assert (low_count[p] <= LANE_STALL_LIMIT)
        else fail($sformatf("lane %0d broke the lane rule: ready low for %0d cycles with a result waiting", p, low_count[p]));

        // next request
        if (lane_mode[p] == 2 && lane_valid[p] && !tp_req_ready[p])
          workload_held++;
        if (!(lane_valid[p] && !tp_req_ready[p])) begin
          have = 1'b0;
          if (lane_mode[p] == 2) begin
            next = workload_request(p);
            have = 1'b1;
          end else if ($urandom_range(999, 0) >= lane_idle_permille[p]) begin
            if (lane_queue[p].size() > 0) begin
              next = lane_queue[p].pop_front();
              have = (next != IDLE_SLOT);
            end else if (lane_mode[p] == 1 && stream_keys.size() > 0) begin
              next = stream_request(p);
              have = 1'b1;
            end
          end
          lane_valid[p] <= have;
          if (have)
            lane_data[p] <= next;
        end

        // next ready
        case (ready_mode[p])
          0: lane_ready[p] <= 1'b1;
          1: lane_ready[p] <= ($urandom_range(3, 0) != 0);
          default: lane_ready[p] <= 1'b0;
        endcase
        if (low_count[p] >= LANE_STALL_LIMIT)
          lane_ready[p] <= 1'b1;
      end
    endtask

    // DMA ENGINE
    static task dma_cycle();
      logic [43:0] address;
      logic [6:0] tag;
      logic [38:0] block;
      int kind;
      logic matched;
      int picked;
      walk_t walk;
      logic [255:0] data;
      logic error;

      // walk requests
      if (walk_req_valid) begin
        address = walk_req_data[43:0];
        tag = walk_req_data[50:44];
        block = address[43:5];
        if (engine_credits <= 0)
          fail($sformatf("walk request %h with no credit held", address));
        engine_credits--;
        if (walk_req_data[127:51] != 0 || address[4:0] != 0)
          fail($sformatf("walk request %h: reserved or low address bits set", walk_req_data));
        if (walk_tag_busy[tag])
          fail($sformatf("walk request with tag %h while that tag is outstanding", tag));
        walk_tag_busy[tag] = 1'b1;
        kind = block_kind.exists(block) ? block_kind[block] : 0;
        if (kind == 0)
          fail($sformatf("walk read of %h, which holds no table that any request leads to", address));
        walks_in_flight_on[tag[6:4]]++;
        if (walks_in_flight_on[tag[6:4]] > walks_in_flight_max)
          walks_in_flight_max = walks_in_flight_on[tag[6:4]];
        if (kind == 1) begin
          dir_reads_on[tag[6:4]]++;
          dir_return_ok[tag] = 1'b0;
        end
        if (kind == 2) begin
          matched = 1'b0;
          for (int e = 0; e < 4; e++)
            if (dir_return[tag][64 * e] && dir_return[tag][64 * e + 12 +: 32] == address[43:12])
              matched = 1'b1;
          if (!dir_return_ok[tag] || !matched)
            fail($sformatf("leaf read %h with tag %h does not follow a good directory return of that walk", address, tag));
          dir_return_ok[tag] = 1'b0;
        end
        reads_of_block[block] = reads_of(block) + 1;
        walk_reads++;
        read_times[block].push_back(cycle);
        walk_queue.push_back('{address: address, tag: tag,
                               due: held_blocks.exists(block) ? NEVER
                                    : (block_delay.exists(block) ? cycle + 64'(block_delay[block])
                                       : cycle + 64'($urandom_range(walk_delay_max, walk_delay_min)))});
        credit_due.push_back(cycle + 64'($urandom_range(credit_delay_max, 1)));
      end
      if (dma_credit)
        engine_credits++;

      // credits
      dma_credit <= 1'b0;
      if (!credit_hold)
        foreach (credit_due[i])
          if (credit_due[i] <= cycle) begin
            credit_due.delete(i);
            dma_credit <= 1'b1;
            break;
          end

      // returns, in any order
      dma_valid <= 1'b0;
      picked = -1;
      foreach (walk_queue[i])
        if (walk_queue[i].due <= cycle && (picked < 0 || $urandom_range(1, 0) == 0))
          picked = i;
      if (picked >= 0) begin
        walk = walk_queue[picked];
        walk_queue.delete(picked);
        block = walk.address[43:5];
        error = 1'b0;
        if (block_fail_next.exists(block) && block_fail_next[block] > 0) begin
          block_fail_next[block]--;
          error = 1'b1;
        end
        data = {entry_at(walk.address + 24), entry_at(walk.address + 16), entry_at(walk.address + 8), entry_at(walk.address)};
        if (error) begin
          block_failed_at[block] = cycle + 1;
          data = {8{$urandom}};
        end
        dma_valid <= 1'b1;
        dma_tag <= walk.tag;
        dma_data <= data;
        dma_error <= error;
        walk_tag_busy[walk.tag] = 1'b0;
        walks_in_flight_on[walk.tag[6:4]]--;
        if (block_kind.exists(block) && block_kind[block] == 1) begin
          dir_return[walk.tag] = data;
          dir_return_ok[walk.tag] = !error;
        end
      end
    endtask

    // HOST AND QUEUE ENGINES
    static function host_request_t make_host_request(input logic [15:0] id, input int count, input logic data_out);
      host_request_t request;
      for (int i = 0; i < 16; i++)
        request.descriptors[i] = {$urandom, $urandom, $urandom, $urandom};
      request.header = {8{$urandom}};
      request.header[15:0] = id;
      request.header[20:16] = 5'(count);
      request.header[24] = data_out;
      request.beats = 0;
      return request;
    endfunction

    static function int host_beats(input host_request_t request);
      if (request.beats != 0)
        return request.beats;
      return 1 + (int'(request.header[20:16]) + 1) / 2;
    endfunction

    static function logic [255:0] host_beat_data(input host_request_t request, input int beat);
      if (beat == 0)
        return request.header;
      if (beat > 8)
        return {8{$urandom}};
      return {request.descriptors[2 * beat - 1], request.descriptors[2 * beat - 2]};
    endfunction

    // A count above 16 is taken as 16, and a last beat before the count is reached keeps the
    // descriptors of the beats received.
    static function int sent_count(input host_request_t request);
      int count;
      count = request.header[20:16];
      if (count > 16)
        count = 16;
      if (host_beats(request) - 1 < (count + 1) / 2)
        count = 2 * (host_beats(request) - 1);
      return count;
    endfunction

    static function void put_big(input int offset, input int size, input logic [63:0] value);
      for (int i = 0; i < size; i++)
        iu_expected[offset + i] = value[8 * (size - 1 - i) +: 8];
    endfunction

    static function int expected_iu(input host_request_t request, input logic [4:0] tag);
      int count;
      logic data_out;
      logic [31:0] total;
      logic [127:0] descriptor;
      count = sent_count(request);
      data_out = request.header[24];
      for (int i = 0; i < 352; i++)
        iu_expected[i] = 8'd0;
      iu_expected[0] = 8'h02;
      if (count != 0) begin
        iu_expected[5] = data_out ? 8'h20 : 8'h02;
        iu_expected[6] = data_out ? 8'(count) : 8'd0;
        iu_expected[7] = data_out ? 8'd0 : 8'(count);
      end
      put_big(8, 8, {59'd0, tag});
      put_big(20, 8, request.header[127:64]);
      for (int k = 0; k < 16; k++)
        iu_expected[32 + k] = request.header[128 + 8 * k +: 8];
      if (count == 0)
        return 48;
      put_big(60, 4, 64'(16 * count));
      total = 0;
      for (int i = 0; i < count; i++) begin
        descriptor = request.descriptors[i];
        total += descriptor[127:96];
        put_big(68 + 16 * i, 8, descriptor[63:0]);
        put_big(76 + 16 * i, 4, {32'd0, descriptor[95:64]});
        put_big(80 + 16 * i, 4, {32'd0, descriptor[127:96]});
      end
      put_big(64, 4, {32'd0, total});
      return 68 + 16 * count;
    endfunction

    static function logic [63:0] seen_big(input int offset, input int size);
      logic [63:0] value;
      value = 0;
      for (int i = 0; i < size; i++)
        value = {value[55:0], iu_bytes[offset + i]};
      return value;
    endfunction

    static function logic [63:0] wanted_big(input int offset, input int size);
      logic [63:0] value;
      value = 0;
      for (int i = 0; i < size; i++)
        value = {value[55:0], iu_expected[offset + i]};
      return value;
    endfunction

    static function void check_field(input int number, input int offset, input int size, input string name);
      if (seen_big(offset, size) != wanted_big(offset, size))
        fail($sformatf("SRP_CMD %0d, bytes %0d to %0d (%s): seen %h, expected %h", number, offset, offset + size - 1, name,
                       seen_big(offset, size), wanted_big(offset, size)));
    endfunction

    static function void check_iu();
      sent_t sent;
      logic [63:0] tag;
      int length;
      int count;
      iu_count++;
      if (srp_sent.size() == 0) begin
        fail("SRP_CMD with no host request taken");
        return;
      end
      sent = srp_sent.pop_front();
      count = sent_count(sent.request);

      // tag: the lowest entry free when the header was taken
      tag = seen_big(8, 8);
      if (tag >= 32) begin
        fail($sformatf("SRP_CMD %0d: tag %h is not a table entry", iu_count, tag));
        tag = 0;
      end
      if (tag_used[tag[4:0]])
        fail($sformatf("SRP_CMD %0d: tag %0d is still in use", iu_count, tag));
      for (int u = 0; u < tag[4:0]; u++)
        if (!tag_used[u] && tag_freed_at[u] + 4 < sent.accepted)
          fail($sformatf("SRP_CMD %0d: tag %0d given while entry %0d was free", iu_count, tag, u));
      if (tag_freed_at[tag[4:0]] > sent.accepted + 4)
        fail($sformatf("SRP_CMD %0d: tag %0d was in use when the header was taken", iu_count, tag));
      tag_used[tag[4:0]] = 1'b1;
      tag_id[tag[4:0]] = sent.request.header[15:0];
      iu_tags.push_back(tag[4:0]);

      // fields
      length = expected_iu(sent.request, tag[4:0]);
      check_field(iu_count, 0, 1, "opcode");
      check_field(iu_count, 1, 1, "solicited notification");
      check_field(iu_count, 2, 3, "reserved");
      check_field(iu_count, 5, 1, "formats");
      check_field(iu_count, 6, 1, "data-out count");
      check_field(iu_count, 7, 1, "data-in count");
      check_field(iu_count, 16, 4, "reserved");
      check_field(iu_count, 20, 8, "LUN");
      check_field(iu_count, 28, 4, "reserved, task attribute, CDB length");
      for (int k = 0; k < 16; k += 8)
        check_field(iu_count, 32 + k, 8, "CDB");
      if (count != 0) begin
        check_field(iu_count, 48, 8, "table VA");
        check_field(iu_count, 56, 4, "table handle");
        check_field(iu_count, 60, 4, "table length");
        check_field(iu_count, 64, 4, "total length");
        for (int i = 0; i < count; i++) begin
          check_field(iu_count, 68 + 16 * i, 8, $sformatf("descriptor %0d VA", i));
          check_field(iu_count, 76 + 16 * i, 4, $sformatf("descriptor %0d R_Key", i));
          check_field(iu_count, 80 + 16 * i, 4, $sformatf("descriptor %0d length", i));
        end
      end
      if (iu_beats != (length + 31) / 32)
        fail($sformatf("SRP_CMD %0d: %0d beats for %0d bytes", iu_count, iu_beats, length));
      for (int b = length; b < 32 * iu_beats && b < 352; b++)
        if (iu_bytes[b] != 0) begin
          fail($sformatf("SRP_CMD %0d: byte %0d past the end is %h", iu_count, b, iu_bytes[b]));
          break;
        end

      // the target answers later, or holds the tag
      if (target_hold)
        held_tags.push_back(int'(tag[4:0]));
      else
        answers.push_back('{tag: tag[4:0], due: cycle + 64'($urandom_range(target_delay_max, 1))});
    endfunction

    static function rsp_message_t make_rsp(input logic [7:0] opcode, input logic [63:0] tag, input logic [31:0] delta);
      rsp_message_t message;
      message.beats = {24{$urandom}};
      message.count = 2'($urandom_range(3, 1));
      message.beats[0][7:0] = opcode;
      for (int i = 0; i < 4; i++)
        message.beats[0][8 * (4 + i) +: 8] = delta[8 * (3 - i) +: 8];
      for (int i = 0; i < 8; i++)
        message.beats[0][8 * (8 + i) +: 8] = tag[8 * (7 - i) +: 8];
      return message;
    endfunction

    static function void take_rsp(input logic [255:0] beat);
      logic [63:0] tag;
      logic [31:0] delta;
      logic [31:0] data_out_residual;
      logic [31:0] data_in_residual;
      tag = 0;
      for (int i = 0; i < 8; i++)
        tag = {tag[55:0], beat[8 * (8 + i) +: 8]};
      for (int i = 0; i < 4; i++) begin
        delta = {delta[23:0], beat[8 * (4 + i) +: 8]};
        data_out_residual = {data_out_residual[23:0], beat[8 * (20 + i) +: 8]};
        data_in_residual = {data_in_residual[23:0], beat[8 * (24 + i) +: 8]};
      end
      if (beat[7:0] != 8'hc1 || tag >= 32 || !tag_used[tag[4:0]] || tag_answered[tag[4:0]]) begin
        stale_count++;
        return;
      end
      tag_answered[tag[4:0]] = 1'b1;
      cpl_expected.push_back({32'd0, data_in_residual, data_out_residual, beat[8 * 18 +: 8], beat[8 * 19 +: 8], tag_id[tag[4:0]]});
      cpl_tags.push_back(tag[4:0]);
      srp_credit += int'($signed(delta));
      if (srp_credit < 0)
        srp_credit = 0;
      if (srp_credit > 65535)
        srp_credit = 65535;
      srp_credit_changed = cycle;
    endfunction

    static task srp_cycle();
      answer_t answer;
      logic [127:0] wanted;

      // host request beats
      if (host_beat == 0 && host_req_ready && cycle > srp_credit_changed + 16 && cycle > last_tag_free + 16
          && (srp_credit == 0 || tags_in_use >= 32))
        fail($sformatf("host_req_ready is high before a header with %0d credit and %0d tags in use", srp_credit, tags_in_use));
      if (host_valid && host_req_ready) begin
        if (host_beat == 0) begin
          headers_taken++;
          if (tags_in_use >= 32 && cycle > last_tag_free + 2)
            fail($sformatf("host request %h taken while all 32 tags are in use", host_current.header[15:0]));
          if (srp_credit <= 0 && cycle > srp_credit_changed + 16)
            fail($sformatf("host request %h taken with no request-limit credit", host_current.header[15:0]));
          tags_in_use++;
          if (srp_credit > 0)
            srp_credit--;
          srp_sent.push_back('{request: host_current, accepted: cycle});
        end
        host_beat++;
        if (host_last) begin
          host_active = 1'b0;
          host_beat = 0;
        end
      end

      if (!(host_valid && !host_req_ready)) begin
        if (!host_active && host_queue.size() > 0) begin
          host_current = host_queue.pop_front();
          host_active = 1'b1;
          host_beat = 0;
        end
        if (host_active && $urandom_range(999, 0) >= host_idle_permille) begin
          host_valid <= 1'b1;
          host_data <= host_beat_data(host_current, host_beat);
          host_last <= (host_beat == host_beats(host_current) - 1);
        end else
          host_valid <= 1'b0;
      end

      // SRP_CMD beats
      if (iu_cmd_valid) begin
        if (cmd_held && {iu_cmd_last, iu_cmd_data} != cmd_previous)
          fail("iu_cmd data changed while waiting for ready");
        if (cmd_ready) begin
          cmd_held = 1'b0;
          if (iu_beats < 11)
            for (int b = 0; b < 32; b++)
              iu_bytes[32 * iu_beats + b] = iu_cmd_data[8 * b +: 8];
          iu_beats++;
          if (iu_cmd_last) begin
            if (iu_beats > 11)
              fail($sformatf("SRP_CMD of %0d beats", iu_beats));
            check_iu();
            iu_beats = 0;
          end
        end else begin
          cmd_held = 1'b1;
          cmd_previous = {iu_cmd_last, iu_cmd_data};
        end
      end else if (cmd_held) begin
        fail("iu_cmd_valid dropped before ready");
        cmd_held = 1'b0;
      end
      cmd_ready <= ($urandom_range(999, 0) >= cmd_ready_permille);

      // target answers
      foreach (answers[i])
        if (answers[i].due <= cycle) begin
          answer = answers[i];
          answers.delete(i);
          rsp_queue.push_back(make_rsp(8'hc1, {59'd0, answer.tag}, target_delta));
          break;
        end

      // SRP_RSP beats
      if (iu_rsp_ready)
        rsp_ready_seen_after = 1;
      if (rsp_valid && iu_rsp_ready) begin
        if (rsp_beat == 0)
          take_rsp(rsp_current.beats[0]);
        rsp_beat++;
        if (rsp_last) begin
          rsp_active = 1'b0;
          rsp_beat = 0;
        end
      end
      if (!(rsp_valid && !iu_rsp_ready)) begin
        if (!rsp_active && rsp_queue.size() > 0) begin
          rsp_current = rsp_queue.pop_front();
          rsp_active = 1'b1;
          rsp_beat = 0;
        end
        if (rsp_active && $urandom_range(3, 0) != 0) begin
          rsp_valid <= 1'b1;
          rsp_data <= rsp_current.beats[rsp_beat];
          rsp_last <= (rsp_beat == rsp_current.count - 1);
        end else
          rsp_valid <= 1'b0;
      end

      // completions
      if (host_cpl_valid) begin
        if (cpl_held && host_cpl_data != cpl_previous)
          fail("host completion data changed while waiting for ready");
        if (cpl_ready) begin
          cpl_held = 1'b0;
          if (cpl_expected.size() == 0)
            fail($sformatf("host completion %h with no SRP_RSP to answer", host_cpl_data));
          else begin
            wanted = cpl_expected.pop_front();
            if (host_cpl_data != wanted)
              fail($sformatf("host completion %h, expected %h", host_cpl_data, wanted));
            tag_used[cpl_tags[0]] = 1'b0;
            tag_answered[cpl_tags[0]] = 1'b0;
            tag_freed_at[cpl_tags[0]] = cycle;
            void'(cpl_tags.pop_front());
            tags_in_use--;
            last_tag_free = cycle;
            completions++;
          end
        end else begin
          cpl_held = 1'b1;
          cpl_previous = host_cpl_data;
        end
      end else if (cpl_held) begin
        fail("host_cpl_valid dropped before ready");
        cpl_held = 1'b0;
      end
      cpl_ready <= ($urandom_range(999, 0) >= cpl_ready_permille);
    endtask

    // CORE RESET OF THE BENCH MODELS
    static function void reset_core_models();
      pending.delete();
      outstanding = 0;
      for (int p = 0; p < 4; p++) begin
        lane_queue[p].delete();
        lane_mode[p] = 0;
        outstanding_on[p] = 0;
        low_count[p] = 0;
      end
      lane_valid <= '0;
      res_held = '0;
      walk_queue.delete();
      credit_due.delete();
      engine_credits = 16;
      walk_tag_busy = '0;
      dir_return_ok = '0;
      dma_valid <= 1'b0;
      dma_credit <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        walks_in_flight_on[s] = 0;
        dir_reads_on[s] = 0;
        tally_ok[s] = 0;
        tally_walk_error[s] = 0;
        tally_error[s] = 0;
      end
      host_queue.delete();
      host_active = 1'b0;
      host_beat = 0;
      host_valid <= 1'b0;
      srp_sent.delete();
      tag_used = '0;
      tag_answered = '0;
      for (int t = 0; t < 32; t++)
        tag_freed_at[t] = cycle;
      tags_in_use = 0;
      last_tag_free = cycle;
      srp_credit = 0;
      srp_credit_changed = cycle;
      iu_beats = 0;
      cmd_held = 1'b0;
      answers.delete();
      held_tags.delete();
      iu_tags.delete();
      rsp_queue.delete();
      rsp_active = 1'b0;
      rsp_beat = 0;
      rsp_valid <= 1'b0;
      cpl_expected.delete();
      cpl_tags.delete();
      cpl_held = 1'b0;
      stale_count = 0;
      reset_versions();
    endfunction

    // Queued transfers are put on the wires while the bench is in reset, so that they are offered
    // in the first cycle after core_rst_n rises.
    static function void preload_drivers();
      for (int p = 0; p < 4; p++)
        if (!lane_valid[p] && lane_queue[p].size() > 0) begin
          lane_valid[p] <= 1'b1;
          lane_data[p] <= lane_queue[p].pop_front();
        end
      if (!host_active && host_queue.size() > 0) begin
        host_current = host_queue.pop_front();
        host_active = 1'b1;
        host_beat = 0;
        host_valid <= 1'b1;
        host_data <= host_current.header;
        host_last <= (host_beats(host_current) == 1);
      end
      if (!rsp_active && rsp_queue.size() > 0) begin
        rsp_current = rsp_queue.pop_front();
        rsp_active = 1'b1;
        rsp_beat = 0;
        rsp_valid <= 1'b1;
        rsp_data <= rsp_current.beats[0];
        rsp_last <= (rsp_current.count == 1);
      end
    endfunction

    // APB ACCESSES
    static task apb_post(input int op, input logic [11:0] address, input logic [31:0] data, input int limit = 1);
      apb_op = op;
      apb_request_address = address;
      apb_request_data = data;
      apb_request_limit = limit;
      apb_posted++;
      wait (apb_served == apb_posted);
    endtask

    static task apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output logic completed);
      apb_post(write ? 1 : 0, address, write_data);
      read_data = apb_response_data;
      error = apb_response_error;
      completed = apb_response_completed;
    endtask

    static task apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
      logic [31:0] ignored;
      logic error;
      logic completed;
      apb_access(1'b1, address, data, ignored, error, completed);
      if (completed && error != expect_error)
        fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    endtask

    static task apb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
      logic error;
      logic completed;
      apb_access(1'b0, address, 32'd0, data, error, completed);
      if (completed && error != expect_error)
        fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    endtask

    static task ctrl_write(input logic [31:0] value);
      apb_write(CTRL, value);
      ctrl_value = {value[15:8], 7'd0, value[0]};
      ctrl_history.push_back('{at: cycle, ctrl: ctrl_value});
    endtask

    // COMMANDS
    // Polls STATUS until busy is clear and returns {failed, done}.
    static task poll_command(output logic [1:0] outcome, input int limit = 3000);
      apb_post(2, STATUS, 32'd0, limit);
      cmd_done_at = cycle;
      outcome = apb_response_data[2:1];
      if (apb_response_data[0])
        fail($sformatf("command still busy after %0d polls", limit));
      else if (outcome != 2'b01 && outcome != 2'b10)
        fail($sformatf("STATUS %h after a command: exactly one of done and failed must be set", apb_response_data));
    endtask

    static task start_command(input logic [3:0] op, input logic [31:0] argument);
      apb_write(ARG, argument);
      apb_write(CMD, {28'd0, op});
      cmd_written_at = cycle;
    endtask

    static task command(input logic [3:0] op, input logic [31:0] argument, output logic [1:0] outcome);
      start_command(op, argument);
      poll_command(outcome);
    endtask

    static task expect_done(input logic [1:0] outcome, input string what);
      if (outcome != 2'b01)
        fail($sformatf("%s: STATUS done %b failed %b, expected done", what, outcome[0], outcome[1]));
    endtask

    static task write_desc(input int key, input logic [127:0] descriptor, input logic check = 1'b1);
      logic [1:0] outcome;
      for (int i = 0; i < 4; i++)
        apb_write(DESC0 + 12'(4 * i), descriptor[32 * i +: 32]);
      apb_write(ARG, {21'($urandom), 11'(key)});
      apb_write(CMD, {28'd0, OP_WRITE_DESC});
      cmd_written_at = cycle;
      add_version(key, descriptor);
      poll_command(outcome);
      if (outcome == 2'b01)
        retire_versions(key);
      if (check)
        expect_done(outcome, $sformatf("WRITE_DESC of key %0d", key));
    endtask

    static task start_invalidate(input int key);
      version_t last;
      apb_write(ARG, {21'($urandom), 11'(key)});
      apb_write(CMD, {28'd0, OP_INVALIDATE});
      cmd_written_at = cycle;
      last = versions[key][versions[key].size() - 1];
      last.descriptor[0] = 1'b0;
      versions[key].push_back('{descriptor: last.descriptor, created: cycle, retired: NEVER});
      generation[key]++;
    endtask

    static task invalidate(input int key, input logic check = 1'b1);
      logic [1:0] outcome;
      start_invalidate(key);
      poll_command(outcome);
      if (outcome == 2'b01)
        retire_versions(key);
      if (check)
        expect_done(outcome, $sformatf("INVALIDATE_KEY of key %0d", key));
    endtask

    // The model takes the new credit at the CMD write, which is never later than the engine does.
    static task load_limit(input int limit, input logic check = 1'b1, output logic [1:0] outcome);
      start_command(OP_LOAD_LIMIT, {16'($urandom), 16'(limit)});
      srp_credit = limit;
      srp_credit_changed = cycle;
      poll_command(outcome);
      if (check)
        expect_done(outcome, "LOAD_SRP_LIMIT");
    endtask

    static task read_counter(input int number, output logic [31:0] value);
      logic [1:0] outcome;
      command(OP_READ_COUNTER, {26'($urandom), 6'(number)}, outcome);
      expect_done(outcome, $sformatf("READ_COUNTER %0d", number));
      apb_read(RDATA, value);
    endtask

    static task check_counters(input int slice);
      logic [31:0] hits;
      logic [31:0] misses;
      logic [31:0] walks;
      logic [31:0] errors_read;
      read_counter(4 * slice, hits);
      read_counter(4 * slice + 1, misses);
      read_counter(4 * slice + 2, walks);
      read_counter(4 * slice + 3, errors_read);
      if (errors_read != tally_error[slice])
        fail($sformatf("slice %0d error counter %0d, the ports saw %0d results other than OK", slice, errors_read, tally_error[slice]));
      if (hits + misses != tally_ok[slice] + tally_walk_error[slice])
        fail($sformatf("slice %0d hits %0d + misses %0d, the ports saw %0d OK and %0d WALK_ERROR", slice, hits, misses,
                       tally_ok[slice], tally_walk_error[slice]));
      if (walks != dir_reads_on[slice])
        fail($sformatf("slice %0d walk counter %0d, the DMA engine saw %0d walks", slice, walks, dir_reads_on[slice]));
      if (walks > misses)
        fail($sformatf("slice %0d has %0d walks for %0d misses", slice, walks, misses));
    endtask

    static task check_stale_counter();
      logic [31:0] value;
      read_counter(32, value);
      if (value != stale_count)
        fail($sformatf("stale SRP_RSP counter %0d, the target sent %0d stale responses", value, stale_count));
    endtask

    static task load(input int limit);
      logic [1:0] outcome;
      load_limit(limit, 1'b1, outcome);
    endtask

    // SEQUENCING HELPERS
    static task wait_cycles(input int count);
      repeat (count) @(negedge core_clk);
    endtask

    static function logic all_quiet();
      for (int p = 0; p < 4; p++)
        if (lane_queue[p].size() != 0 || lane_mode[p] != 0)
          return 1'b0;
      return lane_valid == 0 && outstanding == 0 && walk_queue.size() == 0 && host_queue.size() == 0 && !host_active
             && srp_sent.size() == 0 && answers.size() == 0 && rsp_queue.size() == 0 && !rsp_active
             && cpl_expected.size() == 0 && iu_beats == 0;
    endfunction

    static task stop_streams();
      for (int p = 0; p < 4; p++)
        lane_mode[p] = 0;
    endtask

    static function void expect_hits_in_order(input logic on);
      hits_in_order = on;
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 8; s++)
          last_hit_accepted[p][s] = 0;
    endfunction

    static function void report_not_quiet(input int limit);
      fail($sformatf("not quiet after %0d cycles: %0d translations, %0d walks, %0d host requests, %0d SRP_CMDs, %0d answers, %0d completions outstanding",
                     limit, outstanding, walk_queue.size(), host_queue.size() + host_active, srp_sent.size(),
                     answers.size() + rsp_queue.size(), cpl_expected.size()));
    endfunction

    static task wait_quiet(input int limit = 30000);
      int waited;
      stop_streams();
      for (waited = 0; waited < limit && !all_quiet(); waited++)
        @(negedge core_clk);
      if (!all_quiet())
        report_not_quiet(limit);
    endtask

    static task wait_core_ready();
      logic [31:0] status;
      for (int i = 0; i < 200; i++) begin
        apb_read(STATUS, status);
        if (status[3])
          return;
      end
      fail("STATUS core ready never set");
    endtask

    static task start_streams(input int idle_permille = 0);
      for (int p = 0; p < 4; p++) begin
        lane_idle_permille[p] = idle_permille;
        lane_mode[p] = 1;
      end
    endtask

    static task set_dma(input int delay_min, input int delay_max, input int credit_max);
      walk_delay_min = delay_min;
      walk_delay_max = delay_max;
      credit_delay_max = credit_max;
    endtask

    static function logic [127:0] page_request(input int port, input int key, input int page, input int write = -1);
      key_info_t info;
      logic [63:0] va;
      logic do_write;
      info = key_info[key];
      va = {16'd0, info.base} + 64'(page) * 4096 + 64'($urandom_range(4095, 0));
      if (write >= 0)
        do_write = write[0];
      else
        do_write = (info.read_ok && info.write_ok) ? 1'($urandom) : info.write_ok;
      return make_request(new_tag(port), rkey_of(key, info.key_byte), va, 13'($urandom_range(4096, 1)), do_write);
    endfunction

    static task send_page(input int port, input int key, input int page);
      lane_queue[port].push_back(page_request(port, key, page));
    endtask

    static function logic [31:0] map_tables(input int pages, input int mapped = -1);
      logic [31:0] root;
      root = new_root();
      for (int page = 0; page < (mapped < 0 ? pages : mapped); page++)
        map_page(root, page, random_frame());
      return root;
    endfunction

    static task add_key(input int key, input logic read_ok, input logic write_ok, input logic [47:0] base,
                           input int pages, input int hot, input logic stream, input int mapped = -1);
      key_info_t info;
      info.key_byte = 8'($urandom);
      info.read_ok = read_ok;
      info.write_ok = write_ok;
      info.base = base;
      info.pages = pages;
      info.hot = hot;
      info.root = map_tables(pages, mapped);
      key_info[key] = info;
      write_desc(key, make_descriptor(1'b1, info.key_byte, read_ok, write_ok, base, 32'(pages) * 4096, info.root));
      if (stream)
        stream_keys.push_back(key);
    endtask

    // Gives the key fresh tables, so that every later OK result of the key shows which descriptor it used.
    static task rewrite_key(input int key, input int valid = 1);
      key_info_t info;
      info = key_info[key];
      info.root = map_tables(info.pages);
      key_info[key] = info;
      write_desc(key, make_descriptor(valid[0], info.key_byte, info.read_ok, info.write_ok, info.base, info.pages * 4096, info.root));
    endtask

    static task warm(input int key);
      for (int page = 0; page < key_info[key].hot; page++)
        send_page(page % 4, key, page);
    endtask

    static function int count_results(input int key, input logic [3:0] status, input logic [63:0] accepted_before,
                                         input logic [63:0] taken_after, input int port = -1);
      int total;
      total = 0;
      foreach (result_log[i])
        if (result_log[i].request[34:24] == 11'(key) && result_log[i].request[47:35] == 0
            && result_log[i].result[19:16] == status && result_log[i].accepted < accepted_before
            && result_log[i].taken > taken_after && (port < 0 || result_log[i].port == 2'(port)))
          total++;
      return total;
    endfunction

    // results of one tag of a port from a log index on, and the cycle of its acceptance
    static function int results_for(input int port, input logic [15:0] tag, input int first_index,
                                    output logic [63:0] accepted);
      int total;
      total = 0;
      accepted = NEVER;
      for (int i = first_index; i < result_log.size(); i++)
        if (result_log[i].port == 2'(port) && result_log[i].request[15:0] == tag) begin
          total++;
          accepted = result_log[i].accepted;
        end
      return total;
    endfunction

    static task apb_reset_pulse(input real length_ns);
      apb_presetn = 1'b0;
      ctrl_value = 16'hff00;
      ctrl_history.push_back('{at: cycle, ctrl: ctrl_value});
      #(length_ns);
      apb_presetn = 1'b1;
    endtask

    static task random_phase();
      #(real'($urandom_range(999, 1)) / 100.0);
    endtask

    // DIRECTED CASES
    // A directed case first checks that the reference gives exactly the status it was written for.
    static task directed(input int port, input logic [127:0] request, input logic [3:0] intended, input string name);
      expected_outcomes(request, cycle, cycle);
      if (allowed.size() != 1 || allowed[0].status != intended)
        fail($sformatf("bench: case %s allows%s, not status %0d", name, describe_allowed(), intended));
      lane_queue[port].push_back(request);
    endtask

    static function logic [127:0] at_va(input int port, input int key, input logic [63:0] va, input int length,
                                           input logic write, input logic [7:0] key_byte_flip = 8'd0);
      return make_request(new_tag(port), rkey_of(key, key_info[key].key_byte ^ key_byte_flip), va, 13'(length), write);
    endfunction

    // WORKLOAD
    static task test_workload();
      real port_rate;
      real slice_rate;
      real lowest;
      int reads_before;
      logic [63:0] start;
      logic [63:0] middle;
      logic [63:0] stop;

      ctrl_write(32'h0000_ff01);
      set_dma(5, 30, 10);
      for (int s = 0; s < 8; s++) begin
        workload_key[s] = key_of(s + 1, s);
        add_key(workload_key[s], 1'b1, 1'b1, 48'h0000_1000_0000 + 48'(s) * 48'h0100_0000, 16, 16, 1'b0);
      end
      for (int s = 0; s < 8; s++)
        warm(workload_key[s]);
      wait_quiet();
      wait_cycles(20);
      expect_hits_in_order(1'b1);

      // two phases of 1,100 cycles, four ports on four slices each, rotating every cycle
      // Results are counted from 40 cycles after a phase starts, when the pipeline is full, to the
      // cycle the offers stop.
      reads_before = walk_reads;
      workload_base = 0;
      start = cycle + 1;
      middle = start + 1100;
      stop = middle + 1100;
      figure_from = start + 40;
      figure_until = stop;
      for (int s = 0; s < 4; s++) begin
        slice_from[s] = start + 40;
        slice_until[s] = middle;
        slice_from[s + 4] = middle + 40;
        slice_until[s + 4] = stop;
      end
      for (int p = 0; p < 4; p++)
        lane_mode[p] = 2;
      wait_cycles(1100);
      workload_base = 4;
      wait_cycles(1100);
      stop_streams();
      if (cycle + 1 != stop)
        fail("bench: the workload phases are not 1,100 cycles each");
      wait_quiet();
      if (walk_reads != reads_before)
        fail($sformatf("%0d walk reads during the hit window, so not every request was a hit", walk_reads - reads_before));

      if (workload_held != 0)
        fail($sformatf("%0d workload offers waited for ready, so ports met on a slice", workload_held));
      port_rate = real'(figure_hits) / real'(figure_until - figure_from);
      lowest = 8.0;
      for (int s = 0; s < 8; s++) begin
        slice_rate = real'(slice_hits[s]) / real'(slice_until[s] - slice_from[s]);
        $display("slice %0d: %0d hits in %0d cycles", s, slice_hits[s], slice_until[s] - slice_from[s]);
        if (slice_rate < lowest)
          lowest = slice_rate;
      end
      $display("port window: %0d hits in %0d cycles", figure_hits, figure_until - figure_from);
      if (port_rate < PORT_RATE_MIN || lowest < SLICE_RATE_MIN)
        fail($sformatf("workload gave %.3f hits per cycle at the ports and %.3f at the slowest slice, below %.2f and %.2f",
                       port_rate, lowest, PORT_RATE_MIN, SLICE_RATE_MIN));

      // single hits with nothing else in flight
      latency_on = 1'b1;
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 8; s++) begin
          send_page(p, workload_key[s], $urandom_range(15, 0));
          wait_quiet();
          wait_cycles(8);
        end
      latency_on = 1'b0;
      expect_hits_in_order(1'b0);
      if (latency_count != 32)
        fail($sformatf("%0d latency probes completed, expected 32", latency_count));

      check_counters(0);
      check_counters(5);
      $display("FIGURE port_hits_per_cycle %.3f", port_rate);
      $display("FIGURE slice_hits_per_cycle %.3f", lowest);
      $display("FIGURE hit_latency_cycles %0d", latency_max);
    endtask

    // RANDOM KEYS
    static function int ok_results();
      int total;
      total = 0;
      for (int s = 0; s < 8; s++)
        total += tally_ok[s];
      return total;
    endfunction

    static task test_random_keys();
      int earlier [4];
      int port_before [4];
      int port_hits [4];
      int hits_before;
      int window_hits;
      int reads_before;
      logic started;
      logic [63:0] opened;

      ctrl_write(32'h0000_ff01);
      set_dma(5, 30, 10);
      for (int s = 0; s < 8; s++)
        add_key(key_of(1, s), 1'b1, 1'b1, 48'h0000_3000_0000 + 48'(s) * 48'h0100_0000, 16, 16, 1'b1);
      for (int s = 0; s < 8; s++)
        warm(key_of(1, s));
      wait_quiet();
      wait_cycles(20);
      expect_hits_in_order(1'b1);

      // every port offers a hit in every cycle, each to a slice drawn at random
      // The window opens in the cycle in which the last port returns its first result.
      reads_before = walk_reads;
      for (int p = 0; p < 4; p++)
        earlier[p] = results_on[p];
      start_streams();
      started = 1'b0;
      for (int waited = 0; waited < 1000 && !started; waited++) begin
        hits_before = ok_results();
        port_before = results_on;
        wait_cycles(1);
        started = 1'b1;
        for (int p = 0; p < 4; p++)
          if (results_on[p] == earlier[p])
            started = 1'b0;
      end
      if (!started)
        fail("a port returned no result in 1,000 cycles of random keys");
      opened = cycle;
      wait_cycles(RANDOM_WINDOW - 1);
      window_hits = ok_results() - hits_before;
      for (int p = 0; p < 4; p++)
        port_hits[p] = results_on[p] - port_before[p];
      stop_streams();
      wait_quiet();
      expect_hits_in_order(1'b0);

      if (walk_reads != reads_before)
        fail($sformatf("%0d walk reads with random keys, so not every request was a hit", walk_reads - reads_before));
      for (int s = 0; s < 8; s++)
        check_counters(s);
      $display("random keys: %0d hits in %0d cycles from cycle %0d, ports %0d %0d %0d %0d", window_hits, RANDOM_WINDOW,
               opened, port_hits[0], port_hits[1], port_hits[2], port_hits[3]);
      if (real'(window_hits) / real'(RANDOM_WINDOW) < PORT_RATE_MIN)
        fail($sformatf("random keys gave %.3f hits per cycle, below %.2f", real'(window_hits) / real'(RANDOM_WINDOW),
                       PORT_RATE_MIN));
      $display("FIGURE port_hits_random_per_cycle %.3f", real'(window_hits) / real'(RANDOM_WINDOW));
    endtask

    // RANDOM KEYS AFTER A MISS OR A SWEEP
    // The random keys workload on 16 cached pages, two of each slice's key. After DISTURB_AFTER
    // cycles either port 0 sends one request to an uncached page of a ninth key, whose walk
    // completes normally, or that ninth key, which no request uses, is invalidated, so that a
    // sweep runs in its slice. Every other request stays a hit. Once the miss has completed, or the
    // sweep has certainly ended, the four ports must again give at least PORT_RATE_MIN hits per
    // cycle over RANDOM_WINDOW cycles (interface specification, Latency and throughput).
    static task test_random_keys_after(input logic sweep);
      int key_x;
      int first_index;
      int hits_before;
      int window_hits;
      int reads_before;
      int port_before [4];
      int port_hits [4];
      int waited;
      logic [127:0] request;
      logic [15:0] miss_tag;
      logic [63:0] accepted;
      logic [63:0] opened;
      logic [63:0] written;
      logic [63:0] first_done;
      logic [1:0] outcome;
      real rate;
      string what;

      what = sweep ? "sweep" : "miss";
      ctrl_write(32'h0000_ff01);
      set_dma(1, 30, 10);
      for (int s = 0; s < 8; s++)
        add_key(key_of(1, s), 1'b1, 1'b1, 48'h0000_3000_0000 + 48'(s) * 48'h0100_0000, 2, 2, 1'b1);
      key_x = key_of(2, DISTURB_SLICE);
      add_key(key_x, 1'b1, 1'b1, 48'h0000_4000_0000, 2, 2, 1'b0);

      // two pages of each key cached, one request at a time
      reads_before = walk_reads;
      for (int s = 0; s < 8; s++)
        for (int page = 0; page < 2; page++) begin
          send_page((2 * s + page) % 4, key_of(1, s), page);
          wait_quiet();
        end
      if (walk_reads - reads_before != 32)
        fail($sformatf("bench: %0d walk reads to cache 16 pages, expected 32", walk_reads - reads_before));
      wait_cycles(20);
      reads_before = walk_reads;
      expect_hits_in_order(1'b1);
      start_streams();
      wait_cycles(DISTURB_AFTER);

      if (!sweep) begin
        // The miss's result comes back after hits of its slice accepted later, so the order check
        // pauses until it is seen.
        expect_hits_in_order(1'b0);
        first_index = result_log.size();
        request = page_request(0, key_x, 0);
        miss_tag = request[15:0];
        lane_queue[0].push_back(request);
        for (waited = 0; waited < 2000 && results_for(0, miss_tag, first_index, accepted) == 0; waited++)
          wait_cycles(1);
        if (results_for(0, miss_tag, first_index, accepted) == 0)
          fail("random_keys_miss: the miss of the ninth key returned no result in 2,000 cycles");
        else
          expect_status(0, miss_tag, OK, "random_keys_miss: the miss of the ninth key");
        $display("random keys: the miss of key %0d, accepted at cycle %0d, completed at cycle %0d", key_x, accepted, cycle);
        expect_hits_in_order(1'b1);
        wait_cycles(MISS_SETTLE);
      end else begin
        invalidate(key_x);
        $display("random keys: INVALIDATE_KEY of key %0d written at cycle %0d, done at cycle %0d", key_x, cmd_written_at,
                 cmd_done_at);
        first_done = cmd_done_at;
        wait_cycles(SWEEP_SETTLE);
      end

      hits_before = ok_results();
      port_before = results_on;
      opened = cycle;
      wait_cycles(RANDOM_WINDOW);
      window_hits = ok_results() - hits_before;
      for (int p = 0; p < 4; p++)
        port_hits[p] = results_on[p] - port_before[p];
      rate = real'(window_hits) / real'(RANDOM_WINDOW);

      // Under the same load, a second invalidation of the key must not wait for the first sweep,
      // which has ended long before (a pass ends within about 8,200 cycles under full load).
      if (sweep) begin
        start_invalidate(key_x);
        written = cmd_written_at;
        poll_command(outcome);
        if (outcome == 2'b01)
          retire_versions(key_x);
        expect_done(outcome, $sformatf("random_keys_sweep: INVALIDATE_KEY of key %0d repeated", key_x));
        if (cmd_done_at - written > 1000)
          fail($sformatf("random_keys_sweep: a repeated INVALIDATE_KEY of key %0d took %0d cycles, so the sweep of the first had not ended %0d cycles after its done",
                         key_x, cmd_done_at - written, written - first_done));
      end
      stop_streams();
      wait_quiet();
      expect_hits_in_order(1'b0);

      if (walk_reads - reads_before != (sweep ? 0 : 2))
        fail($sformatf("random_keys_%s: %0d walk reads under load, expected %0d", what, walk_reads - reads_before,
                       sweep ? 0 : 2));
      for (int s = 0; s < 8; s++)
        check_counters(s);
      $display("random keys after a %s: %0d hits in %0d cycles from cycle %0d, %.3f per cycle, ports %0d %0d %0d %0d", what,
               window_hits, RANDOM_WINDOW, opened, rate, port_hits[0], port_hits[1], port_hits[2], port_hits[3]);
      if (rate < PORT_RATE_MIN)
        fail($sformatf("random keys after a %s gave %.3f hits per cycle, below %.2f", what, rate, PORT_RATE_MIN));
    endtask

    // COUNTERS OF A REPLAYED MISS
    // One key of a large region in REPLAY_SLICE. Port 0 sends in consecutive cycles REPLAY_WALKS
    // requests to pages with their own directory blocks, whose directory reads return 200 + 80 i
    // cycles after they are sent, so the slice's walks free one by one in page order. Then two
    // requests to page A follow. Both miss and wait without a walk; the first takes a walk as one
    // frees and fills A at once (reads of A and every leaf return after one cycle), and the second
    // is replayed after that fill and finds A in the cache. The interface specification
    // (Counters): a request that misses counts once as a miss and not again when it is replayed,
    // so hits rise by 0, misses by 16 and walks by 15, one per directory read.
    static task test_counter_replay();
      int key;
      int page_a;
      int first_index;
      logic [31:0] root;
      logic [31:0] count_before [4];
      logic [31:0] count_after [4];
      logic [38:0] dir_block [REPLAY_WALKS + 1];
      logic [38:0] leaf_block [REPLAY_WALKS + 1];
      logic [127:0] request;
      logic [15:0] tags [REPLAY_WALKS + 2];
      logic [63:0] accepted;
      logic [63:0] taken [REPLAY_WALKS + 2];
      int dir_before;
      int reads_before;

      ctrl_write(32'h0000_ff01);
      set_dma(1, 1, 1);
      key = key_of(1, REPLAY_SLICE);
      page_a = REPLAY_STRIDE * REPLAY_WALKS;
      add_key(key, 1'b1, 1'b1, 48'h0000_5000_0000, REPLAY_STRIDE * (REPLAY_WALKS + 1), 0, 1'b0, 0);
      root = key_info[key].root;
      for (int i = 0; i <= REPLAY_WALKS; i++) begin
        map_page(root, REPLAY_STRIDE * i, random_frame());
        dir_block[i] = dir_block_of(root, REPLAY_STRIDE * i);
        leaf_block[i] = leaf_block_of(root, REPLAY_STRIDE * i);
        if (i < REPLAY_WALKS)
          block_delay[dir_block[i]] = 200 + 80 * i;
      end
      for (int i = 0; i < REPLAY_WALKS; i++)
        for (int j = i + 1; j <= REPLAY_WALKS; j++)
          if (dir_block[i] == dir_block[j] || leaf_block[i] == leaf_block[j])
            fail($sformatf("bench: counter_replay pages %0d and %0d share a table block", i, j));

      for (int k = 0; k < 4; k++)
        read_counter(4 * REPLAY_SLICE + k, count_before[k]);
      dir_before = dir_reads_on[REPLAY_SLICE];
      reads_before = walk_reads;
      first_index = result_log.size();
      for (int i = 0; i < REPLAY_WALKS + 2; i++) begin
        request = page_request(0, key, REPLAY_STRIDE * ((i < REPLAY_WALKS) ? i : REPLAY_WALKS), 0);
        tags[i] = request[15:0];
        lane_queue[0].push_back(request);
      end
      wait_quiet();
      for (int k = 0; k < 4; k++)
        read_counter(4 * REPLAY_SLICE + k, count_after[k]);

      for (int i = 0; i < REPLAY_WALKS + 2; i++) begin
        if (results_for(0, tags[i], first_index, accepted) != 1)
          fail($sformatf("counter_replay: request %0d returned %0d results", i, results_for(0, tags[i], first_index, accepted)));
        expect_status(0, tags[i], OK, $sformatf("counter_replay: request %0d", i));
        taken[i] = NEVER;
        for (int r = first_index; r < result_log.size(); r++)
          if (result_log[r].request[15:0] == tags[i])
            taken[i] = result_log[r].taken;
      end
      for (int i = 0; i <= REPLAY_WALKS; i++)
        if (reads_of(dir_block[i]) != 1 || reads_of(leaf_block[i]) != 1)
          fail($sformatf("counter_replay: page %0d had %0d directory and %0d leaf reads, expected one each%s", i,
                         reads_of(dir_block[i]), reads_of(leaf_block[i]), (i == REPLAY_WALKS) ? " (page A)" : ""));
      // The walk of A ends count_before page 7's directory returns, so the second request to A waits
      // without a walk until count_after A is filled.
      if (read_after(leaf_block[REPLAY_WALKS], 0) > read_after(dir_block[7], 0) + 64'(200 + 80 * 7))
        fail("bench: counter_replay: the walk of page A ended count_after page 7's directory return");
      $display("counter_replay: slice %0d hits %0d, misses %0d, walks %0d, errors %0d after 16 requests (%0d directory reads); A returned at cycles %0d and %0d, its leaf read at cycle %0d",
               REPLAY_SLICE, count_after[0] - count_before[0], count_after[1] - count_before[1], count_after[2] - count_before[2], count_after[3] - count_before[3],
               dir_reads_on[REPLAY_SLICE] - dir_before, taken[REPLAY_WALKS], taken[REPLAY_WALKS + 1],
               read_after(leaf_block[REPLAY_WALKS], 0));
      if (count_after[0] - count_before[0] != 0 || count_after[1] - count_before[1] != 16)
        fail($sformatf("counter_replay: hits rose by %0d and misses by %0d, expected 0 and 16 (a replayed miss counts once, as a miss)",
                       count_after[0] - count_before[0], count_after[1] - count_before[1]));
      if (count_after[2] - count_before[2] != 32'(REPLAY_WALKS + 1) || dir_reads_on[REPLAY_SLICE] - dir_before != REPLAY_WALKS + 1)
        fail($sformatf("counter_replay: the walk counter rose by %0d and the DMA engine saw %0d directory reads, expected %0d",
                       count_after[2] - count_before[2], dir_reads_on[REPLAY_SLICE] - dir_before, REPLAY_WALKS + 1));
      if (count_after[3] != count_before[3])
        fail($sformatf("counter_replay: the error counter rose by %0d", count_after[3] - count_before[3]));
      if (walk_reads - reads_before != 2 * (REPLAY_WALKS + 1))
        fail($sformatf("counter_replay: %0d walk reads, expected %0d", walk_reads - reads_before, 2 * (REPLAY_WALKS + 1)));
    endtask

    // FULL RECEIVE BUFFER
    // Twelve requests for one page park in a slice on a held leaf read, three for each port, and
    // complete one a cycle once the leaf returns. A port takes one result a cycle, round robin over
    // the slices offering to it, so hits from the seven other slices that reach the west end one a
    // cycle in round-robin order hold the slice's oldest result for that port for seven cycles.
    // Ports 0 and 1 take two hits and then their first waiter, whose credits bring the eleventh
    // and twelfth waiters to the buffer while the ten before them still wait there. No document
    // gives the latency from the leaf return to the first result, so the same twelve waiters are
    // first released on another page of the key with nothing else in flight.
    static function logic [63:0] taken_at(input int port, input logic [15:0] tag, input int first_index);
      for (int i = first_index; i < result_log.size(); i++)
        if (result_log[i].port == 2'(port) && result_log[i].request[15:0] == tag)
          return result_log[i].taken;
      return NEVER;
    endfunction

    // waiters in completion order, one a cycle
    static task park_waiters(input int key, input int page, input int ports [BURST_WAITERS],
                             output logic [15:0] tags [BURST_WAITERS], output logic [38:0] leaf);
      logic [127:0] request;
      int reads_before;
      leaf = leaf_block_of(key_info[key].root, page);
      held_blocks[leaf] = 1;
      reads_before = reads_of(leaf);
      for (int i = 0; i < BURST_WAITERS; i++)
        for (int p = 0; p < 4; p++)
          if (p == ports[i]) begin
            request = page_request(p, key, page);
            tags[i] = request[15:0];
            lane_queue[p].push_back(request);
          end else
            lane_queue[p].push_back(IDLE_SLOT);
      wait_read(leaf, reads_before, $sformatf("the leaf of page %0d of key %0d", page, key));
      wait_cycles(30);
    endtask

    // Most receive buffer entries in use in one cycle, counting the one written. A waiter could be
    // taken one cycle after it reaches the buffer, and waiters reach it one a cycle while the slice
    // holds a credit. Credits for takes in one cycle go back one a cycle.
    static function int deepest(input logic [63:0] first, input logic [63:0] taken [BURST_WAITERS]);
      logic [63:0] ready [BURST_WAITERS];
      logic [63:0] returned [BURST_WAITERS];
      logic [63:0] order [$];
      logic [63:0] last;
      int depth;
      int in_use;
      foreach (taken[i])
        order.push_back(taken[i]);
      order.sort();
      foreach (order[j])
        returned[j] = (j > 0 && returned[j - 1] + 1 > order[j]) ? returned[j - 1] + 1 : order[j];
      last = 0;
      for (int i = 0; i < BURST_WAITERS; i++) begin
        ready[i] = first + 64'(i);
        if (i >= RES_ENTRIES && returned[i - RES_ENTRIES] + RESULT_LOOP > ready[i])
          ready[i] = returned[i - RES_ENTRIES] + RESULT_LOOP;
        if (i > 0 && ready[i - 1] + 1 > ready[i])
          ready[i] = ready[i - 1] + 1;
        if (taken[i] > last)
          last = taken[i];
      end
      depth = 0;
      for (logic [63:0] now = first; now <= last; now++) begin
        in_use = 0;
        foreach (taken[i])
          if (ready[i] <= now + 1 && taken[i] >= now)
            in_use++;
        if (in_use > depth)
          depth = in_use;
      end
      return depth;
    endfunction

    static task fill_receive_buffer(input int slice);
      int key;
      int waiter_ports [BURST_WAITERS] = '{0, 1, 0, 1, 0, 2, 3, 2, 3, 1, 2, 3};
      int first_index;
      int latency;
      int depth;
      int count [4];
      int off_plan;
      logic [38:0] leaf;
      logic [127:0] request;
      logic [127:0] slots [4][$];
      logic [15:0] tags [BURST_WAITERS];
      logic [15:0] prime_tags [4];
      int hit_slices [4][9];
      logic [15:0] hit_tags [4][9];
      logic [63:0] hit_takes [4][9];
      logic [63:0] taken [BURST_WAITERS];
      logic [63:0] accepted;
      logic [63:0] start;
      logic [63:0] released;
      logic [63:0] first_take;
      logic [63:0] due;
      string text;
      key = key_of(1, slice);

      // calibration with nothing else in flight
      first_index = result_log.size();
      park_waiters(key, BURST_PAGE, waiter_ports, tags, leaf);
      released = cycle + 2;
      release_block_at(leaf, released);
      wait_quiet(BURST_QUIET);
      for (int i = 0; i < BURST_WAITERS; i++) begin
        taken[i] = taken_at(waiter_ports[i], tags[i], first_index);
        if (taken[i] == NEVER)
          return;
      end
      latency = int'(taken[0] - released);
      for (int i = 1; i < BURST_WAITERS; i++)
        if (taken[i] != taken[0] + 64'(i))
          fail($sformatf("bench: waiter %0d of slice %0d came back at cycle %0d, not one a cycle after cycle %0d",
                         i, slice, taken[i], taken[0]));

      // burst page, last result of every port from the slice
      first_index = result_log.size();
      park_waiters(key, BURST_PAGE + 4, waiter_ports, tags, leaf);
      for (int p = 0; p < 4; p++) begin
        request = page_request(p, key, p);
        prime_tags[p] = request[15:0];
        lane_queue[p].push_back(request);
      end
      wait_cycles(40);
      for (int p = 0; p < 4; p++)
        if (results_for(p, prime_tags[p], first_index, accepted) != 1)
          fail($sformatf("bench: the hit of slice %0d on port %0d did not come back in 40 cycles", slice, p));

      // Port p takes a full round from cycle first_take + p + 3, ports 0 and 1 two hits before it.
      // A request in queue place i is accepted at cycle start + 2 + i.
      start = cycle;
      released = start + 16;
      first_take = released + 64'(latency);
      for (int p = 0; p < 4; p++) begin
        count[p] = 0;
        if (p < 2)
          for (int step = 1; step <= 2; step++) begin
            hit_takes[p][count[p]] = first_take + 64'(p + step - 1);
            hit_slices[p][count[p]] = (slice + step) % 8;
            count[p]++;
          end
        for (int step = 1; step <= 7; step++) begin
          hit_takes[p][count[p]] = first_take + 64'(p + 2 + step);
          hit_slices[p][count[p]] = (slice + step) % 8;
          count[p]++;
        end
        slots[p].delete();
        for (int j = 0; j < count[p]; j++) begin
          due = hit_takes[p][j] - HIT_LATENCY;
          while (start + 2 + 64'(slots[p].size()) < due)
            slots[p].push_back(IDLE_SLOT);
          request = page_request(p, key_of(1, hit_slices[p][j]), $urandom_range(15, 0));
          hit_tags[p][j] = request[15:0];
          slots[p].push_back(request);
        end
      end
      release_block_at(leaf, released);
      for (int p = 0; p < 4; p++)
        foreach (slots[p][i])
          lane_queue[p].push_back(slots[p][i]);
      wait_quiet(BURST_QUIET);

      off_plan = 0;
      text = "";
      for (int p = 0; p < 4; p++)
        for (int j = 0; j < count[p]; j++)
          if (taken_at(p, hit_tags[p][j], first_index) != hit_takes[p][j]) begin
            if (off_plan == 0)
              text = $sformatf("port %0d hit %0d came back at cycle %0d, planned %0d", p, j,
                               taken_at(p, hit_tags[p][j], first_index), hit_takes[p][j]);
            off_plan++;
          end
      for (int i = 0; i < BURST_WAITERS; i++) begin
        taken[i] = taken_at(waiter_ports[i], tags[i], first_index);
        if (taken[i] == NEVER)
          return;
      end
      depth = deepest(first_take, taken);
      $display("receive buffer of slice %0d: %0d entries in use, waiters back from cycle %0d to %0d, %0d hits off plan",
               slice, depth, taken[0], taken[BURST_WAITERS - 1], off_plan);
      if (depth < RES_ENTRIES)
        fail($sformatf("bench: the burst used %0d receive buffer entries of slice %0d, not %0d (%0d hits off plan%s%s)",
                       depth, slice, RES_ENTRIES, off_plan, off_plan > 0 ? ", first " : "", text));
    endtask

    static task test_receive_buffer();
      ctrl_write(32'h0000_ff01);
      set_dma(5, 30, 10);
      for (int s = 0; s < 8; s++)
        add_key(key_of(1, s), 1'b1, 1'b1, 48'h0000_7000_0000 + 48'(s) * 48'h0100_0000, BURST_PAGE + 8, 16, 1'b0);
      for (int s = 0; s < 8; s++)
        warm(key_of(1, s));
      wait_quiet();
      for (int s = 0; s < 8; s++)
        fill_receive_buffer(s);
    endtask

    // ONE SLICE SHARED BY SEVERAL PORTS
    static task share_slice(input int key, input logic [3:0] ports, input int swept_key = -1);
      int earlier [4];
      int counts [4];
      int total;
      real mean;
      string text;
      string during;
      logic [31:0] status;
      logic [1:0] outcome;
      logic [63:0] counted_from;
      logic [63:0] counted_until;
      logic [63:0] last_taken [4];
      int longest [4];
      int turn;
      int port;

      stream_keys.delete();
      stream_keys.push_back(key);
      for (int p = 0; p < 4; p++)
        if (ports[p])
          lane_mode[p] = 1;

      // An invalidation of another key of the slice starts a sweep, which outlasts the burst and
      // takes one slot in 16 while the ports keep the slice busy. The credit count then falls to
      // zero in the sweep's own pattern, and only the reservations keep the shares equal.
      during = "";
      if (swept_key >= 0) begin
        invalidate(swept_key);
        during = " during a sweep";
      end
      wait_cycles(SHARE_SETTLE);
      for (int p = 0; p < 4; p++)
        earlier[p] = results_on[p];
      counted_from = cycle;
      wait_cycles(SHARE_CYCLES - SHARE_SETTLE);
      counted_until = cycle;
      total = 0;
      text = "";
      for (int p = 0; p < 4; p++) begin
        counts[p] = results_on[p] - earlier[p];
        if (ports[p]) begin
          total += counts[p];
          text = {text, $sformatf(" port %0d %0d", p, counts[p])};
        end
      end

      // a repeated invalidation still waits, so the sweep ran through the whole count
      if (swept_key >= 0) begin
        start_invalidate(swept_key);
        wait_cycles(100);
        apb_read(STATUS, status);
        if (!status[0])
          fail($sformatf("bench: the sweep of key %0d ended before the count on slice %0d did", swept_key, key % 8));
      end
      stop_streams();
      wait_quiet();
      if (swept_key >= 0) begin
        poll_command(outcome);
        if (outcome == 2'b01)
          retire_versions(swept_key);
        expect_done(outcome, $sformatf("INVALIDATE_KEY of key %0d repeated during its sweep", swept_key));
      end

      $display("slice %0d shared%s:%s results in %0d cycles, %.3f per cycle", key % 8, during, text,
               SHARE_CYCLES - SHARE_SETTLE, real'(total) / real'(SHARE_CYCLES - SHARE_SETTLE));
      if (total == 0)
        fail($sformatf("slice %0d returned no result to ports %b", key % 8, ports));

      // Each port's count must lie within 2% of the mean of the ports in the burst. The rank order
      // leaves a few results of difference where the count starts and stops, well under 2% of the
      // 630 or more results that each port gets.
      mean = real'(total) / real'($countones(ports));
      for (int p = 0; p < 4; p++)
        if (ports[p] && (real'(counts[p]) > 1.02 * mean || real'(counts[p]) < 0.98 * mean))
          fail($sformatf("slice %0d not shared equally: port %0d got %0d results against a mean of %.1f over ports %b",
                         key % 8, p, counts[p], mean, ports));

      // turns on the slice
      // A port that loses the slice reserves it, and the reservation passes round robin over the
      // asking ports, so each of N ports takes the slice at least once in every N cycles in which
      // it has a credit to spare. Hits of one slice keep a fixed latency, so the results show the
      // turns. A sweep takes the credit in one cycle of 16, which adds a cycle.
      turn = $countones(ports) + ((swept_key >= 0) ? 1 : 0);
      for (int p = 0; p < 4; p++) begin
        last_taken[p] = 0;
        longest[p] = 0;
      end
      foreach (result_log[i]) begin
        if (result_log[i].taken < counted_from || result_log[i].taken >= counted_until)
          continue;
        port = result_log[i].port;
        if (last_taken[port] != 0 && int'(result_log[i].taken - last_taken[port]) > longest[port])
          longest[port] = int'(result_log[i].taken - last_taken[port]);
        last_taken[port] = result_log[i].taken;
      end
      for (int p = 0; p < 4; p++)
        if (ports[p] && longest[p] > turn)
          fail($sformatf("slice %0d shared%s by ports %b: port %0d waited %0d cycles between results, more than %0d",
                         key % 8, during, ports, p, longest[p], turn));
    endtask

    // FIRST TURNS ON A FREE SLICE
    // Two ports send two hits each to an idle slice, both starting in the same cycle, while the
    // other two ports do the same on another slice. The port whose oldest request loses the slice
    // reserves it, so the slice takes the two ports by turns from its first decision, and hits of
    // one slice come back in the order taken. Bursts start 7 cycles apart, so every 24 in a row
    // meet all 24 rank orders, and each slice meets every pair of ports.
    static task first_turns(input int local_key);
      int assignments [6][4];
      int slice_pair [2];
      int burst;
      int bursts;
      int group;
      int side;
      int first_index;
      logic [127:0] request;
      int group_of [logic [17:0]];
      int results [logic [31:0]];
      int previous [logic [31:0]];
      logic [63:0] first_accepted [logic [31:0]][2];
      int port_side;
      logic [17:0] port_tag;

      // A task that first waits inside a loop loses what it stored in that loop ahead of the wait
      // (seen in Verilator 5.046), so this one waits once before its bursts.
      wait_quiet();

      assignments = '{'{0, 1, 2, 3}, '{2, 3, 0, 1}, '{0, 2, 1, 3}, '{1, 3, 0, 2}, '{0, 3, 1, 2}, '{1, 2, 0, 3}};
      first_index = result_log.size();
      burst = 0;
      for (int s = 0; s < 4; s++) begin
        slice_pair = '{s, s + 4};
        foreach (assignments[a])
          for (int b = 0; b < 24; b++) begin
            for (int i = 0; i < 4; i++)
              for (int n = 0; n < 2; n++) begin
                request = page_request(assignments[a][i], key_of(local_key, slice_pair[i / 2]), $urandom_range(15, 0));
                lane_queue[assignments[a][i]].push_back(request);
                group_of[{2'(assignments[a][i]), request[15:0]}] = 2 * burst + i / 2;
              end
            burst++;
            wait_cycles(7);
          end
      end
      bursts = burst;
      wait_quiet();
      if (bursts != 4 * 6 * 24)
        fail($sformatf("bench: %0d bursts of the first turns were sent, not %0d", bursts, 4 * 6 * 24));

      // turns by slice, in the order the results were taken
      for (int i = first_index; i < result_log.size(); i++) begin
        port_tag = {result_log[i].port, result_log[i].request[15:0]};
        if (!group_of.exists(port_tag))
          continue;
        group = group_of[port_tag];
        if (!results.exists(group)) begin
          results[group] = 0;
          previous[group] = -1;
          first_accepted[group] = '{NEVER, NEVER};
        end
        side = (group % 2) * 2;
        burst = group / 2;
        port_side = (int'(result_log[i].port) == assignments[(burst / 24) % 6][side]) ? 0 : 1;
        if (result_log[i].accepted < first_accepted[group][port_side])
          first_accepted[group][port_side] = result_log[i].accepted;
        if (int'(result_log[i].port) == previous[group])
          fail($sformatf("slice %0d, ports %0d and %0d starting together: port %0d took the slice twice in a row (hit accepted at cycle %0d, taken at cycle %0d)",
                         result_log[i].request[26:24], assignments[(burst / 24) % 6][side],
                         assignments[(burst / 24) % 6][side + 1], result_log[i].port, result_log[i].accepted,
                         result_log[i].taken));
        previous[group] = result_log[i].port;
        results[group]++;
      end
      for (int g = 0; g < 2 * 4 * 6 * 24; g++) begin
        if (!results.exists(g) || results[g] != 4)
          fail($sformatf("bench: burst %0d of the first turns returned %0d of its 4 results on one slice", g / 2,
                         results.exists(g) ? results[g] : 0));
        else if (first_accepted[g][0] != first_accepted[g][1])
          fail($sformatf("bench: burst %0d of the first turns started at cycles %0d and %0d, not together", g / 2,
                         first_accepted[g][0], first_accepted[g][1]));
      end
      $display("first turns: %0d bursts, two ports on each of two idle slices", bursts);
    endtask

    static task test_slice_share();
      int slices [4];
      logic [3:0] ports [4];
      int reads_before;

      // two adjacent ports, two apart, three, then ports 1 and 3 during a sweep, each burst on its own slice
      slices = '{1, 4, 6, 3};
      ports = '{4'b0011, 4'b0101, 4'b0111, 4'b1010};
      ctrl_write(32'h0000_ff01);
      set_dma(5, 30, 10);
      for (int s = 0; s < 8; s++)
        add_key(key_of(1, s), 1'b1, 1'b1, 48'h0000_3800_0000 + 48'(s) * 48'h0100_0000, 16, 16, 1'b0);
      for (int s = 0; s < 8; s++)
        warm(key_of(1, s));
      wait_quiet();
      wait_cycles(20);

      reads_before = walk_reads;
      expect_hits_in_order(1'b1);
      first_turns(1);
      foreach (slices[i])
        share_slice(key_of(1, slices[i]), ports[i], (i == 3) ? key_of(2, slices[i]) : -1);
      expect_hits_in_order(1'b0);
      if (walk_reads != reads_before)
        fail($sformatf("%0d walk reads in the bursts, so not every request was a hit", walk_reads - reads_before));
    endtask

    // MISSES, MERGES AND WALK ERRORS
    static task test_miss_merge();
      int keys [8];
      logic [31:0] root;
      int before_leaf_a;
      int before_leaf_b;
      int before_dir;
      int earlier;
      int reads_before;
      logic [63:0] mark;
      int total;
      int leaf_before [8];
      logic [38:0] target_block [8];
      logic [7:0] joined;
      int second_keys [8];
      int stale_blocks [logic [38:0]];

      ctrl_write(32'h0000_ff01);
      set_dma(10, 80, 20);
      for (int s = 0; s < 8; s++) begin
        keys[s] = key_of(2, s);
        add_key(keys[s], 1'b1, 1'b1, 48'h0000_5000_0000 + 48'(s) * 48'h1000_0000, 1024, 16, 1'b1, 160);
        second_keys[s] = key_of(3, s);
        add_key(second_keys[s], 1'b1, 1'b1, 48'h0000_5800_0000 + 48'(s) * 48'h1000_0000, 1024, 16, 1'b0, 160);
      end
      map_page(key_info[keys[5]].root, 200, 32'd0, 1'b0, 1'b1);
      map_page(key_info[keys[5]].root, 600, 32'd0, 1'b1, 1'b0);

      // cold misses over pages 0 to 15 of every key
      cold_permille = 0;
      start_streams(300);
      wait_cycles(600);
      wait_quiet();
      check_counters(0);
      check_counters(1);

      // merges: one walk for every request to a page while its walk is in flight
      set_dma(150, 150, 20);
      root = key_info[keys[2]].root;
      before_leaf_a = reads_of(leaf_block_of(root, 40));
      before_leaf_b = reads_of(leaf_block_of(root, 44));
      before_dir = reads_of(dir_block_of(root, 40));
      for (int i = 0; i < 40; i++) begin
        send_page(i % 4, keys[2], 40);
        if (i % 2 == 0)
          send_page(2 + (i / 2) % 2, keys[2], 44);
        wait_cycles(10);
      end
      wait_quiet();
      if (reads_of(leaf_block_of(root, 40)) - before_leaf_a != 1 || reads_of(leaf_block_of(root, 44)) - before_leaf_b != 1
          || reads_of(dir_block_of(root, 40)) - before_dir != 2)
        fail($sformatf("merge: leaf reads %0d and %0d, directory reads %0d; expected 1, 1 and 2",
                       reads_of(leaf_block_of(root, 40)) - before_leaf_a, reads_of(leaf_block_of(root, 44)) - before_leaf_b,
                       reads_of(dir_block_of(root, 40)) - before_dir));

      // Merges onto every walk entry of every slice. Pages with no directory entry hold the lower
      // entries for one read, and the second request to the target page is sent while its leaf
      // read is out, when the other entries are free again.
      set_dma(100, 100, 10);
      for (int i = 0; i < 8; i++) begin
        for (int s = 0; s < 8; s++) begin
          target_block[s] = leaf_block_of(key_info[keys[s]].root, 48 + i);
          leaf_before[s] = reads_of(target_block[s]);
          joined[s] = 1'b0;
          for (int j = 0; j < i; j++)
            send_page(s % 4, second_keys[s], 512 + j);
          send_page(s % 4, keys[s], 48 + i);
        end
        for (int waited = 0; waited < 3000 && joined != 8'hff; waited++) begin
          for (int s = 0; s < 8; s++)
            if (!joined[s] && reads_of(target_block[s]) != leaf_before[s]) begin
              send_page(s % 4, keys[s], 48 + i);
              joined[s] = 1'b1;
            end
          wait_cycles(1);
        end
        wait_quiet();
        for (int s = 0; s < 8; s++)
          if (reads_of(target_block[s]) - leaf_before[s] != 1)
            fail($sformatf("merge onto walk entry %0d of slice %0d: %0d leaf reads for two requests to one page", i, s,
                           reads_of(target_block[s]) - leaf_before[s]));
      end

      // Every walk is busy in two slices at a time, so that four misses of each wait for a free
      // walk. The waiting misses use another key than the walks and the hits from ports 2 and 3,
      // so that a replay never finds its own descriptor and set already read in the cycle before.
      set_dma(60, 120, 10);
      for (int group = 0; group < 4; group++) begin
        for (int k = 0; k < 2; k++)
          for (int i = 0; i < 12; i++)
            send_page(k, (i < 8) ? keys[group + 4 * k] : second_keys[group + 4 * k], 130 + 2 * i);
        for (int h = 0; h < 400; h++)
          send_page(2 + h % 2, keys[group + 4 * ((h / 2) % 2)], h % 16);
        wait_quiet();
      end

      // A slice keeps taking hits while misses wait in up to 15 of its 16 places. The walk reads
      // of the misses stay out for 1,500 cycles, longer than the whole series of hits.
      for (int group = 0; group < 4; group++) begin
        set_dma(5, 20, 10);
        for (int k = 0; k < 2; k++)
          for (int page = 0; page < 4; page++)
            send_page(2 * k, keys[group + 4 * k], page);
        wait_quiet();
        set_dma(1500, 1500, 10);
        for (int waiting = 1; waiting < 16; waiting++) begin
          for (int k = 0; k < 2; k++)
            send_page(2 * k + waiting % 2, second_keys[group + 4 * k], 100 + waiting);
          wait_cycles(20);
          mark = cycle;
          for (int k = 0; k < 2; k++)
            send_page(2 * k + (waiting + 1) % 2, keys[group + 4 * k], waiting % 4);
          wait_cycles(60);
          for (int k = 0; k < 2; k++)
            if (count_results(keys[group + 4 * k], OK, NEVER, mark) != 1)
              fail($sformatf("slice %0d with %0d misses waiting gave no hit within 60 cycles", group + 4 * k, waiting));
        end
        set_dma(5, 20, 10);
        wait_quiet();
      end

      // a failed leaf read ends every merged request with WALK_ERROR, and the next request walks again
      set_dma(100, 100, 20);
      root = key_info[keys[3]].root;
      block_fail_next[leaf_block_of(root, 20)] = 1;
      earlier = reads_of(leaf_block_of(root, 20));
      for (int i = 0; i < 8; i++) begin
        send_page(i % 4, keys[3], 20);
        wait_cycles(2);
      end
      wait_quiet();
      mark = cycle;
      total = count_results(keys[3], WALK_ERROR, mark, 0);
      if (total != 8)
        fail($sformatf("%0d of 8 requests merged on a failed walk ended with WALK_ERROR", total));
      send_page(0, keys[3], 20);
      send_page(1, keys[3], 20);
      wait_quiet();
      if (count_results(keys[3], OK, NEVER, mark) != 2 || reads_of(leaf_block_of(root, 20)) - earlier != 2)
        fail("after a failed walk the page was not walked again with an OK result");

      // a failed directory read
      root = key_info[keys[4]].root;
      block_fail_next[dir_block_of(root, 24)] = 1;
      for (int i = 0; i < 3; i++)
        send_page(i, keys[4], 24);
      wait_quiet();
      mark = cycle;
      if (count_results(keys[4], WALK_ERROR, mark, 0) != 3)
        fail("requests on a walk whose directory read failed did not all end with WALK_ERROR");
      send_page(3, keys[4], 24);
      wait_quiet();
      if (count_results(keys[4], OK, NEVER, mark) != 1)
        fail("after a failed directory read the page did not translate");

      // entries not present are walked again every time
      set_dma(10, 40, 10);
      root = key_info[keys[5]].root;
      earlier = reads_of(leaf_block_of(root, 200));
      for (int i = 0; i < 3; i++) begin
        directed(i, page_request(i, keys[5], 200), WALK_ERROR, "leaf entry not present");
        wait_quiet();
      end
      if (reads_of(leaf_block_of(root, 200)) - earlier != 3)
        fail($sformatf("leaf not present: %0d leaf reads for 3 requests", reads_of(leaf_block_of(root, 200)) - earlier));
      earlier = reads_of(dir_block_of(root, 600));
      for (int i = 0; i < 2; i++) begin
        directed(i, page_request(i, keys[5], 600), WALK_ERROR, "directory entry not present");
        wait_quiet();
      end
      if (reads_of(dir_block_of(root, 600)) - earlier != 2)
        fail($sformatf("directory not present: %0d directory reads for 2 requests", reads_of(dir_block_of(root, 600)) - earlier));

      // walk credits run out at 16
      wait_cycles(40);
      if (engine_credits != 16 || credit_due.size() != 0)
        fail($sformatf("bench: %0d walk credits held before the credit test", engine_credits));
      credit_hold = 1'b1;
      set_dma(5, 20, 10);
      reads_before = walk_reads;
      for (int s = 0; s < 8; s++)
        for (int page = 30; page < 35; page++)
          send_page((s + page) % 4, keys[s], page);
      wait_cycles(400);
      if (walk_reads - reads_before != 16)
        fail($sformatf("%0d walk reads with 16 credits and none returned", walk_reads - reads_before));

      // Slice 6 has five walks that wait for a credit or sit in its two walk_port entries. An
      // invalidation makes them stale, so at most those two reads still go out and every
      // request on them ends with KEY.
      mark = cycle;
      invalidate(keys[6]);
      stale_blocks.delete();
      root = key_info[keys[6]].root;
      for (int page = 30; page < 35; page++) begin
        stale_blocks[dir_block_of(root, page)] = 1;
        stale_blocks[leaf_block_of(root, page)] = 1;
      end
      earlier = 0;
      foreach (stale_blocks[block])
        earlier += reads_of(block);
      credit_delay_max = 1;
      credit_hold = 1'b0;
      wait_quiet();
      total = 0;
      foreach (stale_blocks[block])
        total += reads_of(block);
      if (total - earlier > 2)
        fail($sformatf("%0d walk reads of the invalidated key after done, from walks that had at most 2 in walk_port", total - earlier));
      if (count_results(keys[6], KEY, mark, mark) != 5)
        fail($sformatf("%0d of 5 requests on walks made stale while waiting for a credit ended with KEY",
                       count_results(keys[6], KEY, mark, mark)));

      // every walk of one slice busy, with hits mixed in
      set_dma(150, 250, 10);
      for (int i = 0; i < 30; i++) begin
        send_page(i % 4, keys[7], 100 + i);
        if (i % 3 == 0)
          send_page((i + 1) % 4, keys[7], $urandom_range(15, 0));
      end
      wait_quiet();
      $display("most walk reads outstanding for one slice: %0d", walks_in_flight_max);

      set_dma(5, 20, 10);
      case_setup();
      case_fill_race();
      case_walk_freed_under_waiter();
      case_replay_reservation();

      check_counters(2);
      check_counters(5);
      check_counters(7);
    endtask

    // GENERATION WRAP
    // Eight writes over a valid descriptor bring the 3-bit generation back to its first value, so
    // only the sweeps keep the first tables' translations from hitting again.
    static task test_generation_wrap();
      int keys [8];
      logic [38:0] held_leaf;
      logic [38:0] held_dir;
      logic [38:0] held_dir_new;
      logic [15:0] stale_t0;
      logic [15:0] stale_t2;
      logic [15:0] late_t0;
      logic [15:0] late_t2;
      logic [15:0] stale_third;
      logic [15:0] late_third;
      logic [15:0] high_late;
      int reads_before;

      ctrl_write(32'h0000_ff01);
      set_dma(5, 30, 10);
      for (int s = 0; s < 8; s++) begin
        keys[s] = key_of(3, s);
        add_key(keys[s], 1'b1, 1'b1, 48'h0000_7000_0000 + 48'(s) * 48'h0100_0000, 16, 16, 1'b0);
        warm(keys[s]);
      end
      wait_quiet();

      // Cases stale_walk_must_not_fill on K0 and merge_onto_stale_walk on K1 go through the
      // same eight rounds. The T0 walk holds its leaf read over the first write, and the T2 walk
      // holds its directory read over all eight.
      case_setup(1'b1);

      // K0 caches a page in a late set, so that its sweeps must run to the end even when K1's
      // invalidation comes in while they run
      void'(case_send(0, 0, HIGH_VA));
      wait_quiet();

      held_leaf = block_of(0, case_root_a[0], T0_VA, 1'b1);
      held_dir = block_of(8, case_root_a[8], T2_VA, 1'b0);
      held_blocks[held_leaf] = 1;
      held_blocks[held_dir] = 1;
      reads_before = reads_of(held_leaf);
      stale_t0 = case_send(0, 0, T0_VA);
      wait_read(held_leaf, reads_before, "the leaf of T0");
      reads_before = reads_of(held_dir);
      stale_t2 = case_send(1, 8, T2_VA);
      wait_read(held_dir, reads_before, "the directory of T2");

      // A third page of K1 under the same directory read keeps a later walk number stale as well
      reads_before = reads_of(held_dir);
      stale_third = case_send(2, 8, THIRD_VA);
      wait_read(held_dir, reads_before, "the directory of the third page");

      for (int round = 0; round < 8; round++) begin
        for (int s = 0; s < 8; s++)
          rewrite_key(keys[s]);
        case_write(0, (round % 2 == 0 || round == 7) ? case_root_b[0] : case_root_a[0]);
        if (round == 0)
          release_block(held_leaf, 1);
        case_write(8, case_root_b[8]);
      end
      if (generation[keys[0]] % 8 != 0 || generation[0] % 8 != 0 || generation[8] % 8 != 0)
        fail("bench: the generation has not wrapped");

      held_dir_new = block_of(8, case_root_b[8], T2_VA, 1'b0);
      held_blocks[held_dir_new] = 1;
      reads_before = reads_of(held_dir_new);
      late_t2 = case_send(3, 8, T2_VA);
      wait_read(held_dir_new, reads_before, "the directory of T2 in the new tables");
      reads_before = reads_of(held_dir_new);
      late_third = case_send(1, 8, THIRD_VA);
      for (int i = 0; i < 200 && reads_of(held_dir_new) == reads_before; i++)
        wait_cycles(1);
      if (reads_of(held_dir_new) == reads_before)
        fail("merge_onto_stale_walk: the third page after the wrap started no walk of its own");
      release_block(held_dir, 1);
      release_block(held_dir_new, 11);
      reads_before = reads_of(block_of(0, case_root_b[0], T0_VA, 1'b1));
      late_t0 = case_send(2, 0, T0_VA);
      wait_quiet();
      expect_status(1, stale_t2, KEY, "merge_onto_stale_walk: request of the stale walk");
      expect_status(3, late_t2, OK, "merge_onto_stale_walk: T2 after the wrap");
      expect_status(2, stale_third, KEY, "merge_onto_stale_walk: request of the third stale walk");
      expect_status(1, late_third, OK, "merge_onto_stale_walk: third page after the wrap");
      expect_status(0, stale_t0, KEY, "stale_walk_must_not_fill: request whose walk went stale");
      expect_status(2, late_t0, OK, "stale_walk_must_not_fill: T0 after the wrap");
      if (reads_of(block_of(0, case_root_b[0], T0_VA, 1'b1)) != reads_before + 1)
        fail("stale_walk_must_not_fill: T0 after the wrap did not walk the new tables");
      high_late = case_send(0, 0, HIGH_VA);
      wait_quiet();
      expect_status(0, high_late, OK, "K0 page cached before the eight writes, looked up after the wrap");

      for (int s = 0; s < 8; s++)
        warm(keys[s]);
      wait_quiet();
      for (int s = 0; s < 8; s++)
        if (count_results(keys[s], OK, NEVER, cycle - 2000) != 16)
          fail($sformatf("key %0d: %0d of 16 requests after the generation wrap were OK", keys[s],
                         count_results(keys[s], OK, NEVER, cycle - 2000)));
      check_counters(3);
      case_stale_walk_keeps_its_return();
      case_stale_marking();
      case_stale_after_fill();
    endtask

    // DIRECTED CASES FROM THE MODEL CHECKING
    // K0 is key 0 and K1 key 8, both in set 0x10 of slice 0 for T0, T1 and T2. Each key has its
    // own trees, so that the reads of one key's walks can be held apart from the other's.
    static function logic [38:0] block_of(input int key, input logic [31:0] root, input logic [63:0] va, input logic leaf);
      int page;
      page = int'(va[47:12]);
      return leaf ? leaf_block_of(root, page) : dir_block_of(root, page);
    endfunction

    static task case_write(input int key, input logic [31:0] root, input logic valid = 1'b1);
      key_info_t info;
      info = key_info[key];
      info.root = root;
      key_info[key] = info;
      write_desc(key, make_descriptor(valid, info.key_byte, 1'b1, 1'b1, 48'd0, 32'h0020_0000, root));
    endtask

    // Registers K0 and K1, and K0's counterparts (local key 0) in slices 1 to 7 with keys_more.
    static task case_setup(input logic keys_more = 1'b0);
      int key;
      for (int p = 0; p < 4; p++)
        lane_idle_permille[p] = 0;
      for (int i = 0; i < (keys_more ? 9 : 2); i++) begin
        key = (i < 2) ? 8 * i : i - 1;
        key_info[key] = '{key_byte: (key == 0) ? 8'hc3 : ((key == 8) ? 8'h5a : 8'($urandom)), read_ok: 1'b1, write_ok: 1'b1,
                          base: 48'd0, pages: 512, hot: 0, root: 32'd0};
        case_root_a[key] = map_tables(512);
        case_root_b[key] = map_tables(512);
        case_write(key, case_root_a[key]);
      end
    endtask

    static function logic [15:0] case_send(input int port, input int key, input logic [63:0] va);
      logic [15:0] tag;
      tag = new_tag(port);
      lane_queue[port].push_back(make_request(tag, rkey_of(key, key_info[key].key_byte), va, 8, 1'b0));
      return tag;
    endfunction

    // status of the last result of that port and tag, or 15 when there is none
    static function logic [3:0] case_status(input int port, input logic [15:0] tag);
      for (int i = result_log.size() - 1; i >= 0; i--)
        if (result_log[i].port == 2'(port) && result_log[i].request[15:0] == tag)
          return result_log[i].result[19:16];
      return 4'hf;
    endfunction

    // Releases the held reads of a block, or the oldest few of them while the block stays held.
    static task release_block(input logic [38:0] block, input int delay, input int count = 1000);
      release_block_at(block, cycle + 64'(delay), count);
    endtask

    static task release_block_at(input logic [38:0] block, input logic [63:0] due, input int count = 1000);
      walk_t walk;
      if (count == 1000)
        held_blocks.delete(block);
      foreach (walk_queue[i]) begin
        walk = walk_queue[i];
        if (walk.address[43:5] == block && walk.due == NEVER && count > 0) begin
          walk.due = due;
          walk_queue[i] = walk;
          count--;
        end
      end
    endtask

    // The core cycle at which an APB write posted now completes: the server starts it at the
    // next apb_pclk rising edge and ends it two edges later.
    static function logic [63:0] apb_write_end_cycle();
      real start;
      real finish;
      real low;
      start = APB_FIRST_EDGE + 10.0 * $ceil(($realtime - APB_FIRST_EDGE) / 10.0 + 0.000001);
      finish = start + 20.0;
      low = period_ns - $floor(period_ns * 500.0) / 1000.0;
      return 64'($floor((finish - low) / period_ns)) + 1;
    endfunction

    // Writes or invalidates a key with a held leaf returned so that the fill's S1 slot comes
    // offset cycles after the command's write slot. The write is granted 10 cycles after the
    // CMD write, and the fill 8 - c cycles after the return at the pins in column c.
    static task case_command_with_return(input int key, input logic [3:0] op, input logic [31:0] root,
                                         input logic [38:0] leaf, input int offset);
      key_info_t info;
      logic [127:0] descriptor;
      logic [63:0] finish;
      logic [1:0] outcome;
      info = key_info[key];
      info.root = root;
      key_info[key] = info;
      descriptor = make_descriptor(1'b1, info.key_byte, 1'b1, 1'b1, 48'd0, 32'h0020_0000, root);
      if (op == OP_WRITE_DESC)
        for (int i = 0; i < 4; i++)
          apb_write(DESC0 + 12'(4 * i), descriptor[32 * i +: 32]);
      apb_write(ARG, 32'(key));
      finish = apb_write_end_cycle();
      release_block_at(leaf, finish + 64'(2 + offset + key % 4));
      apb_write(CMD, {28'd0, op});
      cmd_written_at = cycle;
      if (cycle != finish)
        fail($sformatf("bench: the CMD write ended at cycle %0d, predicted %0d", cycle, finish));
      if (op == OP_WRITE_DESC)
        add_version(key, descriptor);
      else begin
        descriptor = versions[key][versions[key].size() - 1].descriptor;
        descriptor[0] = 1'b0;
        versions[key].push_back('{descriptor: descriptor, created: cycle, retired: NEVER});
        generation[key]++;
      end
      poll_command(outcome);
      if (outcome == 2'b01)
        retire_versions(key);
      expect_done(outcome, $sformatf("command %0d on key %0d around the fill", op, key));
    endtask

    // stale_marking
    // The offsets take K0 and its counterparts in the other slices in turn, so that no write
    // waits for the sweep of the one before. K0 comes twice, the second time with T1, since T0
    // is cached by then.
    static task case_stale_marking();
      logic [38:0] leaf;
      logic [15:0] first;
      logic [15:0] later;
      logic [31:0] root;
      logic [63:0] va;
      int key;
      case_write(0, case_root_a[0]);
      for (int offset = -2; offset <= 6; offset++) begin
        key = (offset + 2) % 8;
        va = (offset == 6) ? T1_VA : T0_VA;
        root = key_info[key].root;
        leaf = block_of(key, root, va, 1'b1);
        held_blocks[leaf] = 1;
        first = case_send(0, key, va);
        wait_read(leaf, reads_of(leaf), "the leaf of T0");
        root = (root == case_root_a[key]) ? case_root_b[key] : case_root_a[key];
        case_command_with_return(key, OP_WRITE_DESC, root, leaf, offset);
        later = case_send(1, key, va);
        wait_quiet();
        if (case_status(0, first) != KEY && case_status(0, first) != OK)
          fail($sformatf("stale_marking at offset %0d: status %0d for the request of the stale walk", offset,
                         case_status(0, first)));
        expect_status(1, later, OK, $sformatf("stale_marking at offset %0d: T0 after done", offset));
      end
    endtask

    // stale_after_fill
    // Slices 1 to 7 take one offset each, on the page in set 0x10 that stale_marking left
    // uncached.
    static task case_stale_after_fill();
      logic [38:0] leaf;
      logic [15:0] tags [16];
      int ports [16];
      logic [15:0] later;
      int key;
      for (int offset = 0; offset >= -6; offset--) begin
        key = 1 - offset;
        leaf = block_of(key, key_info[key].root, T1_VA, 1'b1);
        held_blocks[leaf] = 1;
        send_each_cycle(key, T1_VA, 3, tags, ports);
        wait_read(leaf, reads_of(leaf), "the leaf of T1");
        wait_cycles(10);
        case_command_with_return(key, OP_INVALIDATE, key_info[key].root, leaf, offset);
        later = case_send(3, key, T1_VA);
        wait_quiet();
        for (int i = 0; i < 3; i++)
          if (case_status(ports[i], tags[i]) != KEY && case_status(ports[i], tags[i]) != OK)
            fail($sformatf("stale_after_fill at offset %0d: status %0d for request %0d", offset,
                           case_status(ports[i], tags[i]), i));
        expect_status(3, later, KEY, $sformatf("stale_after_fill at offset %0d: T0 after done", offset));
      end
    endtask

    // stale_walk_keeps_its_return

    static task wait_read(input logic [38:0] block, input int reads_before, input string what);
      for (int i = 0; i < 2000 && reads_of(block) == reads_before; i++)
        wait_cycles(1);
      if (reads_of(block) == reads_before)
        fail($sformatf("bench: %s was never read", what));
    endtask

    static task expect_status(input int port, input logic [15:0] tag, input logic [3:0] status, input string what);
      if (case_status(port, tag) != status)
        fail($sformatf("%s: status %0d, expected %0d", what, case_status(port, tag), status));
    endtask

    // cycle of the n-th read of a block after a cycle, or NEVER
    static function logic [63:0] read_after(input logic [38:0] block, input logic [63:0] from, input int n = 1);
      if (!read_times.exists(block))
        return NEVER;
      foreach (read_times[block][i])
        if (read_times[block][i] > from) begin
          n--;
          if (n == 0)
            return read_times[block][i];
        end
      return NEVER;
    endfunction

    // Queues requests so that one is offered in each of the next cycles, from port 0 upward.
    static task send_each_cycle(input int key, input logic [63:0] va, input int count, output logic [15:0] tags [16],
                                output int ports [16]);
      for (int i = 0; i < count; i++) begin
        ports[i] = i % 4;
        for (int p = 0; p < 4; p++)
          if (p == i % 4)
            tags[i] = case_send(p, key, va);
          else
            lane_queue[p].push_back(IDLE_SLOT);
      end
    endtask

    // fill_race
    static task case_fill_race();
      logic [38:0] dir;
      logic [38:0] leaf;
      logic [38:0] leaf_t1;
      logic [38:0] leaf_t2;
      logic [15:0] first;
      logic [15:0] tags [16];
      int ports [16];
      int dir_reads;
      int leaf_reads;
      int t1_reads;
      int t2_reads;
      logic [31:0] walks_before;
      logic [31:0] walks_after;
      dir = block_of(0, case_root_a[0], T0_VA, 1'b0);
      leaf = block_of(0, case_root_a[0], T0_VA, 1'b1);
      read_counter(2, walks_before);
      dir_reads = reads_of(dir);
      leaf_reads = reads_of(leaf);
      held_blocks[leaf] = 1;
      first = case_send(0, 0, T0_VA);
      wait_read(leaf, leaf_reads, "the leaf of T0");

      // the return reaches the pins as the seventh of thirteen requests is accepted
      send_each_cycle(0, T0_VA, 13, tags, ports);
      release_block(leaf, 7);
      wait_quiet();
      if (reads_of(dir) - dir_reads != 1 || reads_of(leaf) - leaf_reads != 1)
        fail($sformatf("fill_race: %0d directory and %0d leaf reads for T0, expected one of each", reads_of(dir) - dir_reads,
                       reads_of(leaf) - leaf_reads));
      expect_status(0, first, OK, "fill_race: the request that walked");
      for (int i = 0; i < 13; i++)
        expect_status(ports[i], tags[i], OK, $sformatf("fill_race: request %0d around the return", i));
      read_counter(2, walks_after);
      if (walks_after != walks_before + 1)
        fail($sformatf("fill_race: the walk counter rose by %0d, expected 1", walks_after - walks_before));

      // T1 and T2 take the other way and then the LRU way, and both hit on repeat
      leaf_t1 = block_of(0, case_root_a[0], T1_VA, 1'b1);
      leaf_t2 = block_of(8, case_root_a[8], T2_VA, 1'b1);
      t1_reads = reads_of(leaf_t1);
      t2_reads = reads_of(leaf_t2);
      for (int round = 0; round < 2; round++) begin
        tags[0] = case_send(1, 0, T1_VA);
        wait_quiet();
        tags[1] = case_send(2, 8, T2_VA);
        wait_quiet();
        expect_status(1, tags[0], OK, "fill_race: T1");
        expect_status(2, tags[1], OK, "fill_race: T2");
      end
      if (reads_of(leaf_t1) - t1_reads != 1 || reads_of(leaf_t2) - t2_reads != 1)
        fail($sformatf("fill_race: %0d and %0d walks of T1 and T2 for two requests each, expected one each",
                       reads_of(leaf_t1) - t1_reads, reads_of(leaf_t2) - t2_reads));
    endtask

    // walk_freed_under_waiter
    static task case_walk_freed_under_waiter();
      logic [38:0] dir_k1;
      logic [38:0] leaf;
      logic [38:0] leaf_t1;
      logic [15:0] t0_tags [16];
      logic [15:0] t1_tags [16];
      int t0_ports [16];
      int t1_ports [16];
      int reads_before;
      int t1_reads;
      dir_k1 = block_of(8, case_root_a[8], T2_VA, 1'b0);
      leaf = block_of(0, case_root_a[0], T0_VA, 1'b1);
      leaf_t1 = block_of(0, case_root_a[0], T1_VA, 1'b1);
      case_write(0, case_root_a[0]);
      case_write(8, case_root_a[8]);

      // seven walks of K1 hold their directory reads, so one walk entry stays free
      held_blocks[dir_k1] = 1;
      reads_before = reads_of(dir_k1);
      for (int i = 0; i < 7; i++)
        void'(case_send(i % 4, 8, 64'h0004_0000 + 64'(i) * 4096));
      for (int i = 0; i < 2000 && reads_of(dir_k1) < reads_before + 7; i++)
        wait_cycles(1);

      held_blocks[leaf] = 1;
      reads_before = reads_of(leaf);
      t1_reads = reads_of(leaf_t1);
      send_each_cycle(0, T0_VA, 3, t0_tags, t0_ports);
      wait_read(leaf, reads_before, "the leaf of T0");
      wait_cycles(20);
      release_block(leaf, 1);
      wait_cycles(2);
      send_each_cycle(0, T1_VA, 8, t1_tags, t1_ports);
      wait_cycles(100);
      release_block(dir_k1, 1);
      wait_quiet();
      if (reads_of(leaf) != reads_before + 1 || reads_of(leaf_t1) != t1_reads + 1)
        fail($sformatf("walk_freed_under_waiter: %0d and %0d leaf reads for T0 and T1, expected one each",
                       reads_of(leaf) - reads_before, reads_of(leaf_t1) - t1_reads));
      for (int i = 0; i < 3; i++)
        expect_status(t0_ports[i], t0_tags[i], OK, $sformatf("walk_freed_under_waiter: T0 request %0d", i));
      for (int i = 0; i < 8; i++)
        expect_status(t1_ports[i], t1_tags[i], OK, $sformatf("walk_freed_under_waiter: T1 request %0d", i));
    endtask

    // replay_reservation
    static task case_replay_reservation();
      logic [38:0] dir_k0;
      logic [38:0] dir_k1;
      logic [15:0] x;
      logic [15:0] y;
      logic [15:0] t2_tags [16];
      int t2_ports [16];
      logic [63:0] freed;
      logic [63:0] x_walk;
      logic [63:0] y_walk;
      logic [63:0] t2_walk;
      int reads_before;
      dir_k0 = block_of(0, case_root_a[0], T0_VA, 1'b0);
      dir_k1 = block_of(8, case_root_a[8], T2_VA, 1'b0);
      case_write(0, case_root_a[0]);
      case_write(8, case_root_a[8]);

      // eight walks of K1 hold their directory reads, so every walk entry is busy
      held_blocks[dir_k1] = 1;
      reads_before = reads_of(dir_k1);
      for (int i = 0; i < 8; i++)
        void'(case_send(i % 4, 8, 64'h0008_0000 + 64'(i) * 4096));
      for (int i = 0; i < 2000 && reads_of(dir_k1) < reads_before + 8; i++)
        wait_cycles(1);
      x = case_send(0, 0, T0_VA);
      wait_cycles(1);
      y = case_send(1, 0, T1_VA);
      wait_cycles(40);

      // one walk of K1 finishes, then T2 misses in each of the next six cycles
      freed = cycle;
      release_block(dir_k1, 1, 1);
      send_each_cycle(8, T2_VA, 6, t2_tags, t2_ports);
      wait_cycles(50);
      release_block(dir_k1, 1);
      wait_quiet();
      x_walk = read_after(dir_k0, freed, 1);
      y_walk = read_after(dir_k0, freed, 2);
      t2_walk = read_after(dir_k1, freed, 1);
      if (!(x_walk < y_walk && y_walk < t2_walk))
        fail($sformatf("replay_reservation: walks of X, Y and T2 started %0d, %0d and %0d cycles after an entry freed",
                       x_walk - freed, y_walk - freed, t2_walk - freed));
      expect_status(0, x, OK, "replay_reservation: X");
      expect_status(1, y, OK, "replay_reservation: Y");
      for (int i = 0; i < 6; i++)
        expect_status(t2_ports[i], t2_tags[i], OK, $sformatf("replay_reservation: T2 request %0d", i));
    endtask

    // stale_walk_keeps_its_return
    // The DMA model fails any walk read whose tag is still outstanding.
    static task case_stale_walk_keeps_its_return();
      logic [38:0] dir_a;
      logic [38:0] dir_b;
      logic [38:0] leaf_a;
      logic [15:0] first;
      logic [15:0] t1;
      logic [15:0] t0;
      int reads_before;
      dir_a = block_of(0, case_root_a[0], T0_VA, 1'b0);
      dir_b = block_of(0, case_root_b[0], T0_VA, 1'b0);
      leaf_a = block_of(0, case_root_a[0], T0_VA, 1'b1);
      case_write(0, case_root_a[0]);
      held_blocks[dir_a] = 1;
      held_blocks[dir_b] = 1;
      reads_before = reads_of(dir_a);
      first = case_send(0, 0, T0_VA);
      wait_read(dir_a, reads_before, "the directory of T0");
      case_write(0, case_root_b[0]);
      reads_before = reads_of(dir_b);
      t1 = case_send(1, 0, T1_VA);
      t0 = case_send(2, 0, T0_VA);
      for (int i = 0; i < 2000 && reads_of(dir_b) < reads_before + 2; i++)
        wait_cycles(1);
      reads_before = reads_of(leaf_a);
      release_block(dir_a, 1);
      release_block(dir_b, 11);
      wait_quiet();
      expect_status(0, first, KEY, "stale_walk_keeps_its_return: request of the stale walk");
      if (reads_of(leaf_a) != reads_before)
        fail("stale_walk_keeps_its_return: the stale walk read its leaf after the directory return");
      expect_status(1, t1, OK, "stale_walk_keeps_its_return: T1 after done");
      expect_status(2, t0, OK, "stale_walk_keeps_its_return: T0 after done");
    endtask

    // INVALIDATION UNDER LOAD
    static task test_invalidate_load();
      int key_a;
      int key_b;
      int key_c;
      int key_w;
      logic [7:0] key_byte;
      logic [63:0] mark;
      logic [47:0] base;
      logic [31:0] round_root;
      int walked;

      ctrl_write(32'h0000_ff01);
      set_dma(20, 120, 20);
      for (int s = 0; s < 8; s++)
        add_key(key_of(1, s), 1'b1, 1'b1, 48'h0000_2000_0000 + 48'(s) * 48'h0100_0000, 64, 24, 1'b1);
      key_a = key_of(2, 3);
      key_b = key_of(3, 3);
      key_c = key_of(2, 6);
      add_key(key_a, 1'b1, 1'b1, 48'h0000_3000_0000, 64, 24, 1'b1);
      add_key(key_b, 1'b1, 1'b1, 48'h0000_3100_0000, 64, 24, 1'b1);
      add_key(key_c, 1'b1, 1'b1, 48'h0000_3200_0000, 64, 24, 1'b1);
      cold_permille = 0;
      start_streams();
      wait_cycles(400);

      // invalidation with walks of the key in flight
      set_dma(150, 250, 20);
      for (int i = 0; i < 8; i++)
        send_page(i % 4, key_a, 24 + i);
      wait_cycles(20);
      mark = cycle;
      invalidate(key_a);
      wait_cycles(200);
      set_dma(20, 120, 20);

      // rewrite over the invalid descriptor, then over the valid one, under load
      rewrite_key(key_a);
      wait_cycles(300);
      rewrite_key(key_a);
      wait_cycles(100);

      // two keys invalidated back to back
      invalidate(key_b);
      invalidate(key_c);
      wait_cycles(100);

      // the same key again: waits for the sweep started by the rewrite
      invalidate(key_a);
      $display("repeated invalidation under load was busy for %0d cycles", cmd_done_at - cmd_written_at);
      wait_quiet();
      if (count_results(key_a, KEY, mark, mark) == 0)
        fail("no request waiting on a walk of the invalidated key completed with KEY");

      // generation wrap: eight invalidations with entries cached at every generation
      key_w = key_of(9, 5);
      key_byte = 8'($urandom);
      for (int round = 0; round <= 8; round++) begin
        base = 48'h0000_7000_0000 + ((round == 8) ? 48'd0 : 48'(round) * 8 * 4096);
        round_root = map_tables(8);
        key_info[key_w] = '{key_byte: key_byte, read_ok: 1'b1, write_ok: 1'b1, base: base, pages: 8, hot: 8, root: round_root};
        write_desc(key_w, make_descriptor(1'b1, key_byte, 1'b1, 1'b1, base, 8 * 4096, round_root));
        warm(key_w);
        wait_quiet();
        if (round == 8) begin
          walked = 0;
          for (int page = 0; page < 8; page++)
            walked += (reads_of(leaf_block_of(round_root, page)) > 0);
          if (walked != 8)
            fail($sformatf("after the generation wrapped only %0d of 8 pages were walked", walked));
        end else
          invalidate(key_w);
      end
      if (generation[key_w] % 8 != 0)
        fail("bench: the wrap rounds did not return the generation to its first value");
    endtask

    // DESCRIPTOR REWRITES
    static task test_descriptor_rewrite();
      int key_r;
      int key_s;
      key_info_t info;
      logic [127:0] descriptor;

      ctrl_write(32'h0000_ff01);
      set_dma(10, 60, 10);
      key_r = key_of(4, 2);
      key_s = key_of(5, 2);
      add_key(key_r, 1'b1, 1'b1, 48'h0000_4000_0000, 32, 32, 1'b1);
      add_key(key_s, 1'b1, 1'b1, 48'h0000_4100_0000, 32, 16, 1'b1);
      add_key(key_of(1, 0), 1'b1, 1'b1, 48'h0000_4200_0000, 32, 16, 1'b1);
      add_key(key_of(1, 5), 1'b1, 1'b0, 48'h0000_4300_0000, 32, 16, 1'b1);
      ready_mode[1] = 1;
      ready_mode[3] = 1;
      start_streams(200);
      wait_cycles(300);

      // new tables, then a new key byte, then read only, under load
      rewrite_key(key_r);
      wait_cycles(200);
      info = key_info[key_r];
      info.key_byte = info.key_byte ^ 8'h5a;
      key_info[key_r] = info;
      rewrite_key(key_r);
      wait_cycles(200);
      write_desc(key_r, make_descriptor(1'b1, info.key_byte, 1'b1, 1'b0, info.base, 32 * 4096, map_tables(32)));
      wait_cycles(200);

      // a smaller region at another base, so that part of the traffic falls outside
      write_desc(key_r, make_descriptor(1'b1, info.key_byte, 1'b1, 1'b1, info.base + 8 * 4096, 8 * 4096, map_tables(8)));
      wait_cycles(200);

      // the stored generation wins over the staged one
      rewrite_key(key_r);
      wait_cycles(400);
      invalidate(key_r);
      info.root = map_tables(32);
      key_info[key_r] = info;
      descriptor = make_descriptor(1'b1, info.key_byte, 1'b1, 1'b1, info.base, 32 * 4096, info.root);
      descriptor[3:1] = 3'(generation[key_r] - 1);
      write_desc(key_r, descriptor);
      wait_cycles(300);

      // a write of an invalid descriptor over a valid one, then a valid one over it
      rewrite_key(key_r, 0);
      wait_cycles(100);
      rewrite_key(key_r);
      wait_cycles(100);

      // two keys of one slice back to back
      rewrite_key(key_s);
      rewrite_key(key_r);
      wait_cycles(200);
      ready_mode[1] = 0;
      ready_mode[3] = 0;
      wait_quiet();
    endtask

    // BOUNDS AND CHECK ORDER
    static task test_bounds();
      int key_read_only;
      int key_write_only;
      int key_large;
      int key_top;
      int key_invalid;
      int key_unwritten;
      int key_walks;
      int key_plain;
      logic [31:0] root;
      logic [63:0] mark;
      logic [127:0] marked;
      int key;
      logic [47:0] base;
      logic [31:0] length;
      logic [47:0] region_end;
      logic [47:0] last_page;
      logic [35:0] base_page;

      ctrl_write(32'h0000_ff01);
      set_dma(5, 30, 5);
      key_read_only = key_of(1, 1);
      key_write_only = key_of(1, 2);
      key_large = key_of(1, 3);
      key_top = key_of(1, 4);
      key_invalid = key_of(1, 5);
      key_unwritten = key_of(5, 0);
      key_walks = key_of(1, 6);
      key_plain = key_of(1, 7);

      // region with a base inside a page: pages 0 to 2
      key_info[key_read_only] = '{key_byte: 8'h3c, read_ok: 1'b1, write_ok: 1'b0, base: 48'h0000_1234_5800, pages: 3, hot: 3, root: map_tables(3)};
      write_desc(key_read_only, make_descriptor(1'b1, 8'h3c, 1'b1, 1'b0, 48'h0000_1234_5800, 32'h2000, key_info[key_read_only].root));
      add_key(key_write_only, 1'b0, 1'b1, 48'h0000_0040_0000, 4, 4, 1'b0);
      key_info[key_large] = '{key_byte: 8'h77, read_ok: 1'b1, write_ok: 1'b1, base: 48'h800, pages: 0, hot: 0, root: new_root()};
      map_page(key_info[key_large].root, 0, random_frame());
      map_page(key_info[key_large].root, 1, random_frame());
      map_page(key_info[key_large].root, 20'hfffff, random_frame());
      write_desc(key_large, make_descriptor(1'b1, 8'h77, 1'b1, 1'b1, 48'h800, 32'hffff_ffff, key_info[key_large].root));
      key_info[key_top] = '{key_byte: 8'h91, read_ok: 1'b1, write_ok: 1'b1, base: 48'hffff_ffff_f000, pages: 1, hot: 1, root: map_tables(1)};
      write_desc(key_top, make_descriptor(1'b1, 8'h91, 1'b1, 1'b1, 48'hffff_ffff_f000, 32'hffff_ffff, key_info[key_top].root));
      key_info[key_invalid] = '{key_byte: 8'h11, read_ok: 1'b1, write_ok: 1'b1, base: 48'h0000_0050_0000, pages: 4, hot: 4, root: map_tables(4)};
      write_desc(key_invalid, make_descriptor(1'b0, 8'h11, 1'b1, 1'b1, 48'h0000_0050_0000, 4 * 4096, key_info[key_invalid].root));
      key_info[key_unwritten] = '{key_byte: 8'h22, read_ok: 1'b1, write_ok: 1'b1, base: 48'h0000_0060_0000, pages: 4, hot: 4, root: 32'd0};
      add_key(key_walks, 1'b1, 1'b1, 48'h0000_2000_0000, 4096, 4, 1'b0, 4);
      root = key_info[key_walks].root;
      map_page(root, 4, 32'd0, 1'b0, 1'b1);
      map_page(root, 600, 32'd0, 1'b1, 1'b0);
      map_page(root, 5, random_frame());
      map_page(root, 2048, random_frame());
      add_key(key_plain, 1'b1, 1'b1, 48'h0000_3000_0000, 4, 4, 1'b0);

      // OK, and the granted length at a page end
      directed(0, at_va(0, key_read_only, 64'h0000_1234_5800, 32'h100, 1'b0), OK, "read at the base");
      directed(1, at_va(1, key_read_only, 64'h0000_1234_5f00, 32'h1000, 1'b0), OK, "granted up to the page end");
      directed(2, at_va(2, key_read_only, 64'h0000_1234_6fff, 2, 1'b0), OK, "one byte granted at the page end");
      directed(3, at_va(3, key_read_only, 64'h0000_1234_6000, 4096, 1'b0), OK, "a whole page");
      directed(0, at_va(0, key_read_only, 64'h0000_1234_7700, 32'h100, 1'b0), OK, "ending at the region end");
      directed(1, at_va(1, key_write_only, 64'h0000_0040_3000, 4096, 1'b1), OK, "write to a write-only region");
      marked = at_va(2, key_plain, 64'h0000_3000_1234, 100, 1'b0);
      marked[127:126] = 2'b11;
      directed(2, marked, OK, "reserved request bits set");
      wait_quiet();

      // BOUNDS
      directed(0, at_va(0, key_read_only, 64'h0000_1234_7701, 32'h100, 1'b0), BOUNDS, "one byte past the region end");
      directed(1, at_va(1, key_read_only, 64'h0000_1234_7700, 32'h1000, 1'b0), BOUNDS, "granted part past the region end");
      directed(2, at_va(2, key_read_only, 64'h0000_1234_57ff, 1, 1'b0), BOUNDS, "below the base");
      directed(3, at_va(3, key_read_only, 64'h0000_1234_5800, 0, 1'b0), BOUNDS, "length 0");
      directed(0, at_va(0, key_read_only, 64'h0000_1234_5800, 4097, 1'b0), BOUNDS, "length 4097");
      directed(1, at_va(1, key_read_only, 64'h0000_1234_5800, 8191, 1'b0), BOUNDS, "length 8191");
      directed(2, at_va(2, key_read_only, 64'h0001_0000_1234_5800, 1, 1'b0), BOUNDS, "va above 48 bits");
      directed(3, at_va(3, key_large, 64'h0000_0001_0000_0000, 32'h100, 1'b0), BOUNDS, "page index 2^20");
      directed(0, at_va(0, key_large, 64'h0000_0001_0000_07ff, 1, 1'b0), BOUNDS, "page index 2^20 at the region end");
      directed(1, at_va(1, key_top, 64'h0001_0000_0000_0000, 1, 1'b0), BOUNDS, "va of 2^48");
      wait_quiet();

      // near the ends of the page index and of the VA space
      directed(0, at_va(0, key_large, 64'h0000_0000_ffff_f000, 32'h100, 1'b1), OK, "page index 2^20 - 1");
      directed(1, at_va(1, key_large, 64'h0000_0000_ffff_ffff, 32'h100, 1'b0), OK, "last byte below page 2^20");
      directed(2, at_va(2, key_large, 64'h0000_0000_0000_0800, 32'h800, 1'b0), OK, "first page of an unaligned region");
      directed(3, at_va(3, key_top, 64'h0000_ffff_ffff_ffff, 1, 1'b0), OK, "last byte of the VA space");
      directed(0, at_va(0, key_top, 64'h0000_ffff_ffff_f000, 4096, 1'b1), OK, "last page of the VA space");
      wait_quiet();

      // ACCESS and KEY, with the check order
      directed(0, at_va(0, key_read_only, 64'h0000_1234_5800, 32'h100, 1'b1), ACCESS, "write to a read-only region");
      directed(1, at_va(1, key_write_only, 64'h0000_0040_0000, 32'h100, 1'b0), ACCESS, "read from a write-only region");
      directed(2, at_va(2, key_read_only, 64'h0000_1234_5800, 0, 1'b1), ACCESS, "ACCESS ahead of BOUNDS");
      directed(3, at_va(3, key_read_only, 64'h0000_1234_5800, 32'h100, 1'b0, 8'h01), KEY, "key byte differs");
      directed(0, at_va(0, key_read_only, 64'h0000_1234_5800, 32'h100, 1'b1, 8'h80), KEY, "KEY ahead of ACCESS");
      directed(1, make_request(new_tag(1), rkey_of(key_read_only, 8'h3c) | 32'h0008_0000, 64'h0000_1234_5800, 32'h100, 1'b0), KEY, "key index 2048");
      directed(2, make_request(new_tag(2), rkey_of(key_read_only, 8'h3c) | 32'h8000_0000, 64'h0000_1234_5800, 32'h100, 1'b0), KEY, "rkey bit 31");
      directed(3, at_va(3, key_invalid, 64'h0000_0050_0000, 32'h100, 1'b0), KEY, "descriptor written invalid");
      directed(0, at_va(0, key_unwritten, 64'h0000_0060_0000, 32'h100, 1'b0), KEY, "descriptor never written");
      directed(1, at_va(1, key_walks, 64'h0000_2100_0000, 32'h100, 1'b0), BOUNDS, "BOUNDS ahead of WALK_ERROR");
      wait_quiet();

      // WALK_ERROR
      directed(0, at_va(0, key_walks, 64'h0000_2000_4000, 32'h10, 1'b0), WALK_ERROR, "leaf entry not present");
      directed(1, at_va(1, key_walks, 64'h0000_2025_8000, 32'h10, 1'b0), WALK_ERROR, "directory entry not present");
      wait_quiet();
      block_fail_next[leaf_block_of(root, 5)] = 1;
      block_fail_next[dir_block_of(root, 2048)] = 1;
      lane_queue[2].push_back(at_va(2, key_walks, 64'h0000_2000_5000, 32'h10, 1'b0));
      lane_queue[3].push_back(at_va(3, key_walks, 64'h0000_2080_0000, 32'h10, 1'b0));
      wait_quiet();
      mark = cycle;
      if (count_results(key_walks, WALK_ERROR, mark, 0) != 4)
        fail($sformatf("%0d of 4 walks with an entry not present or a failed read ended with WALK_ERROR",
                       count_results(key_walks, WALK_ERROR, mark, 0)));
      directed(2, at_va(2, key_walks, 64'h0000_2000_5000, 32'h10, 1'b0), OK, "page walked again after a failed leaf read");
      directed(3, at_va(3, key_walks, 64'h0000_2080_0000, 32'h10, 1'b0), OK, "page walked again after a failed directory read");
      wait_quiet();

      // one lane tag used twice
      mark = new_tag(0);
      lane_queue[0].push_back(make_request(16'(mark), rkey_of(key_plain, key_info[key_plain].key_byte), 64'h0000_3000_2000, 64, 1'b0));
      lane_queue[0].push_back(make_request(16'(mark), rkey_of(key_plain, key_info[key_plain].key_byte), 64'h0000_3000_2100, 64, 1'b1));
      wait_quiet();

      // Region ends in every slice, with random high bits in the base and length, and with a small
      // region whose high bits are all zero, where any carry added into the end sum shows.
      for (int s = 0; s < 8; s++)
        for (int r = 0; r < 4; r++) begin
          key = key_of(6 + r, s);
          if (r < 2) begin
            base = {1'b0, 35'({$urandom, $urandom}), 12'h400};
            length = {1'b0, 19'($urandom) | 19'h10, 12'h400};
          end else if (r == 3) begin
            base = 48'h400;
            length = 32'h400;
          end else begin
            base = {1'b0, 3'($urandom), 32'($urandom), 12'h800};
            length = 32'hffff_ffff;
          end
          region_end = base + 48'(length);
          last_page = (r != 2) ? (region_end - 48'd1) >> 12 : (base >> 12) + 48'h0f_ffff;
          key_info[key] = '{key_byte: 8'($urandom), read_ok: 1'b1, write_ok: 1'b1, base: base, pages: 0, hot: 0, root: new_root()};
          map_page(key_info[key].root, 0, random_frame());
          if (last_page != base >> 12)
            map_page(key_info[key].root, 32'(last_page - (base >> 12)), random_frame());
          write_desc(key, make_descriptor(1'b1, key_info[key].key_byte, 1'b1, 1'b1, base, length, key_info[key].root));
          directed((s + r) % 4, at_va((s + r) % 4, key, {16'd0, base}, 32'h100, 1'b0), OK, "at the base");
          directed((s + r + 1) % 4, at_va((s + r + 1) % 4, key, {16'd0, base - 48'd1}, 1, 1'b1), BOUNDS, "one byte below the base");
          if (r != 2) begin
            directed((s + r + 2) % 4, at_va((s + r + 2) % 4, key, {16'd0, region_end - 48'h10}, 32'h10, 1'b0), OK,
                     "ending at the region end");
            directed((s + r + 3) % 4, at_va((s + r + 3) % 4, key, {16'd0, region_end - 48'h10}, 32'h11, 1'b1), BOUNDS,
                     "one byte past the region end");
            directed((s + r) % 4, at_va((s + r) % 4, key, {16'd0, region_end}, 1, 1'b0), BOUNDS, "at the region end");
          end else begin
            directed((s + r + 2) % 4, at_va((s + r + 2) % 4, key, {16'd0, last_page << 12}, 32'h100, 1'b0), OK,
                     "page index 2^20 - 1");
            directed((s + r + 3) % 4, at_va((s + r + 3) % 4, key, {16'd0, (last_page + 48'd1) << 12}, 32'h100, 1'b1), BOUNDS,
                     "page index 2^20 inside the region length");
          end
        end
      wait_quiet();

      // page index 2^20 with one bit of va[47:32] set
      // The index limit takes va[47:32] - 1, and each power of two there runs its own carry path. A base
      // at the end of its page puts the region end past page 2^20, so only the index limit gives BOUNDS.
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        key = key_of(16 + bit_index, 0);
        base_page = {16'((1 << bit_index) - 1), 20'($urandom) | 20'h1};
        base = {base_page, 12'hfff};
        key_info[key] = '{key_byte: 8'($urandom), read_ok: 1'b1, write_ok: 1'b1, base: base, pages: 0, hot: 0, root: new_root()};
        map_page(key_info[key].root, 20'hfffff, random_frame());
        write_desc(key, make_descriptor(1'b1, key_info[key].key_byte, 1'b1, 1'b1, base, 32'hffff_ffff, key_info[key].root));
        directed(bit_index % 4, at_va(bit_index % 4, key, {16'd0, base_page + 36'h0f_ffff, 12'h000}, 32'h100, 1'b0), OK,
                 "page index 2^20 - 1 below a power of two in va[47:32]");
        directed((bit_index + 1) % 4, at_va((bit_index + 1) % 4, key, {16'd0, base_page + 36'h10_0000, 12'h000}, 1, 1'b0),
                 BOUNDS, "page index 2^20 at a power of two in va[47:32]");
      end
      wait_quiet();

      // keys 5 to 9 of slice 0 again, after local keys 16 to 31 that differ from them in one address bit
      for (int r = 0; r < 4; r++) begin
        key = key_of(6 + r, 0);
        directed(r, at_va(r, key, {16'd0, key_info[key].base}, 32'h100, 1'b0), OK, "at the base after keys 16 to 31");
      end
      directed(0, at_va(0, key_unwritten, 64'h0000_0060_0000, 32'h100, 1'b0), KEY, "never written, after keys 16 to 31");
      wait_quiet();

      // DISABLED comes first
      ctrl_write(32'h0000_7f01);
      wait_cycles(80);
      directed(0, at_va(0, key_plain, 64'h0000_3000_0000, 32'h100, 1'b0), DISABLED, "slice 7 disabled");
      directed(1, at_va(1, key_plain, 64'h0000_3000_0000, 32'h100, 1'b0, 8'hff), DISABLED, "DISABLED ahead of KEY");
      directed(2, make_request(new_tag(2), rkey_of(key_of(2, 7), 8'h00) | 32'h0100_0000, 64'h0, 0, 1'b0), DISABLED,
               "DISABLED ahead of a key index of 2048");
      directed(3, at_va(3, key_walks, 64'h0000_2000_0000, 32'h100, 1'b0), OK, "slice 6 still enabled");
      wait_quiet();
      ctrl_write(32'h0000_ff00);
      wait_cycles(80);
      directed(0, at_va(0, key_walks, 64'h0000_2000_0000, 32'h100, 1'b0), DISABLED, "global enable clear");
      directed(1, at_va(1, key_read_only, 64'h0000_1234_5800, 0, 1'b1), DISABLED, "global enable clear ahead of ACCESS");
      wait_quiet();
      ctrl_write(32'h0000_ff01);
      wait_cycles(80);
      directed(2, at_va(2, key_plain, 64'h0000_3000_0000, 32'h100, 1'b0), OK, "enabled again");
      wait_quiet();

      for (int s = 1; s < 8; s++)
        check_counters(s);
    endtask

    // SRP COMMANDS AND RESPONSES
    static function host_request_t host_request(input int count);
      return make_host_request(16'($urandom), count, 1'($urandom));
    endfunction

    static task release_tag(input int tag, input int delta);
      foreach (held_tags[i])
        if (held_tags[i] == tag) begin
          held_tags.delete(i);
          break;
        end
      rsp_queue.push_back(make_rsp(8'hc1, 64'(tag), 32'(delta)));
    endtask

    static task expect_headers(input int count, input string what);
      if (headers_taken != count)
        fail($sformatf("%s: %0d host requests taken, expected %0d", what, headers_taken, count));
    endtask

    static task test_srp();
      int stale_before;
      int free_tag;
      logic [31:0] value;
      host_request_t request;
      int shapes [9][2];                   // header count and beats sent

      target_delay_max = 40;
      cmd_ready_permille = 200;
      cpl_ready_permille = 200;
      host_idle_permille = 100;

      // no credit after reset
      host_queue.push_back(host_request(1));
      wait_cycles(300);
      expect_headers(0, "credit 0");

      // limit 3 with the target holding its answers
      target_hold = 1'b1;
      load(3);
      host_queue.push_back(host_request(0));
      host_queue.push_back(host_request(16));
      host_queue.push_back(host_request(2));
      host_queue.push_back(host_request(5));
      wait_cycles(500);
      expect_headers(3, "limit 3");
      if (held_tags.size() != 3)
        fail($sformatf("%0d SRP_CMDs seen, expected 3", held_tags.size()));

      // a delta of 2, then -1 at 0 credit, then 1
      release_tag(iu_tags[1], 2);
      wait_cycles(400);
      expect_headers(5, "delta 2");
      release_tag(iu_tags[0], -1);
      host_queue.push_back(host_request(3));
      wait_cycles(300);
      expect_headers(5, "delta -1 at credit 0");
      release_tag(iu_tags[2], 1);
      wait_cycles(300);
      expect_headers(6, "delta 1");

      // a negative delta from a positive credit: 4 left after one request, then 1
      load(5);
      host_queue.push_back(host_request(1));
      wait_cycles(300);
      expect_headers(7, "limit 5");
      release_tag(iu_tags[3], -3);
      wait_cycles(200);
      host_queue.push_back(host_request(1));
      host_queue.push_back(host_request(1));
      wait_cycles(400);
      expect_headers(8, "delta -3 from 4");

      // stale and foreign responses change nothing but the stale counter
      stale_before = stale_count;
      free_tag = 31;
      while (tag_used[free_tag])
        free_tag--;
      rsp_queue.push_back(make_rsp(8'h81, 64'(held_tags[0]), 32'd5));
      rsp_queue.push_back(make_rsp(8'hc1, 64'd40, 32'd5));
      rsp_queue.push_back(make_rsp(8'hc1, 64'h0000_0001_0000_0002, 32'd5));
      rsp_queue.push_back(make_rsp(8'hc1, 64'(free_tag), 32'd5));
      free_tag--;
      while (tag_used[free_tag])
        free_tag--;
      rsp_queue.push_back(make_rsp(8'hc1, 64'(free_tag), 32'd5));
      wait_cycles(300);
      if (stale_count - stale_before != 5)
        fail($sformatf("bench: %0d of 5 responses were stale", stale_count - stale_before));
      expect_headers(8, "stale responses");
      check_stale_counter();

      // answer everything
      target_hold = 1'b0;
      while (held_tags.size() > 0)
        release_tag(held_tags[0], 1);
      wait_quiet();
      expect_headers(9, "all answered");

      // tag exhaustion at 32
      load(40);
      target_hold = 1'b1;
      for (int i = 0; i < 34; i++)
        host_queue.push_back(host_request($urandom_range(2, 0)));
      for (int i = 0; i < 3000 && headers_taken < 9 + 32; i++)
        wait_cycles(1);
      wait_cycles(300);
      expect_headers(9 + 32, "32 tags in use");
      for (int i = 0; i < 32; i++)
        if (iu_tags[iu_tags.size() - 32 + i] != 5'(i))
          fail($sformatf("with every tag free the %0dth request got tag %0d", i, iu_tags[iu_tags.size() - 32 + i]));
      release_tag(5, 1);
      wait_cycles(300);
      expect_headers(9 + 33, "tag 5 freed");
      if (iu_tags[iu_tags.size() - 1] != 5)
        fail($sformatf("the request after tag 5 was freed got tag %0d", iu_tags[iu_tags.size() - 1]));
      release_tag(0, 1);
      wait_cycles(300);
      expect_headers(9 + 34, "tag 0 freed");
      if (iu_tags[iu_tags.size() - 1] != 0)
        fail($sformatf("the request after tag 0 was freed got tag %0d", iu_tags[iu_tags.size() - 1]));
      target_hold = 1'b0;
      while (held_tags.size() > 0)
        release_tag(held_tags[$urandom_range(held_tags.size() - 1, 0)], 1);
      wait_quiet();

      // random traffic, with a repeated request id and multi-beat responses
      cmd_ready_permille = 300;
      cpl_ready_permille = 300;
      target_delay_max = 80;
      for (int i = 0; i < 30; i++) begin
        request = host_request($urandom_range(16, 0));
        if (i == 7)
          request.header[15:0] = 16'h7777;
        if (i == 8)
          request.header[15:0] = 16'h7777;
        host_queue.push_back(request);
      end
      wait_quiet();

      // malformed requests: early last, extra descriptor beats, a count above 16
      shapes = '{'{5, 2}, '{3, 1}, '{2, 4}, '{16, 5}, '{20, 0}, '{31, 9}, '{7, 4}, '{0, 3}, '{1, 1}};
      foreach (shapes[i]) begin
        request = host_request(0);
        request.header[20:16] = 5'(shapes[i][0]);
        request.beats = 5'(shapes[i][1]);
        host_queue.push_back(request);
      end
      host_queue.push_back(host_request(16));
      wait_quiet();
      expect_headers(9 + 34 + 30 + 10, "malformed requests");

      // the credit saturates at 65535 instead of wrapping
      target_hold = 1'b1;
      load(65534);
      host_queue.push_back(host_request(1));
      wait_cycles(200);
      expect_headers(9 + 34 + 30 + 11, "limit 65534");
      release_tag(held_tags[0], 5);
      wait_cycles(100);
      for (int i = 0; i < 8; i++)
        host_queue.push_back(host_request($urandom_range(2, 0)));
      wait_cycles(500);
      expect_headers(9 + 34 + 30 + 19, "credit saturated at 65535");
      target_hold = 1'b0;
      while (held_tags.size() > 0)
        release_tag(held_tags[0], 0);
      wait_quiet();

      check_stale_counter();
      for (int number = 33; number < 64; number += 15) begin
        read_counter(number, value);
        if (value != 0)
          fail($sformatf("counter %0d reads %h, expected 0", number, value));
      end
    endtask

    // LANE STALLS
    static task test_lane_stall();
      int key_k;
      int earlier [4];
      logic [63:0] start;
      logic [63:0] mark;
      real rate;
      int accepted;
      int settled;
      int peak;
      int waited;
      int refill_cycles;
      int took_after;
      logic refilled;
      int last_slices [3] = '{0, 1, 5};
      int waiting;
      int first_index;
      logic [127:0] request;
      logic [15:0] pair_tags [4][2];
      logic [63:0] pair_accepted [2];
      int pair_results [2];
      logic [38:0] held_dir;
      int results_before;
      int returned [logic [17:0]];           // results by port and tag

      ctrl_write(32'h0000_ff01);
      set_dma(5, 30, 10);
      for (int s = 0; s < 8; s++) begin
        add_key(key_of(1, s), 1'b1, 1'b1, 48'h0000_6000_0000 + 48'(s) * 48'h0100_0000, 16, 16, 1'b1);
        warm(key_of(1, s));
      end
      wait_quiet();

      // BACK TO BACK INTO AN EMPTY PORT
      // Every port takes two hits on consecutive edges while it holds nothing, first for two
      // slices and then for one. Both come back once, each under its own tag.
      first_index = result_log.size();
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < 4; p++)
          for (int n = 0; n < 2; n++) begin
            request = page_request(p, key_of(1, 2 * p + ((round == 0) ? n : 0)), $urandom_range(15, 0));
            pair_tags[p][n] = request[15:0];
            lane_queue[p].push_back(request);
          end
        wait_quiet();
        for (int p = 0; p < 4; p++) begin
          for (int n = 0; n < 2; n++)
            pair_results[n] = results_for(p, pair_tags[p][n], first_index, pair_accepted[n]);
          if (pair_results[0] != 1 || pair_results[1] != 1 || pair_accepted[1] != pair_accepted[0] + 1)
            fail($sformatf("port %0d, two requests offered back to back while it held nothing: tags %h and %h came back %0d and %0d times, accepted at cycles %0d and %0d",
                           p, pair_tags[p][0], pair_tags[p][1], pair_results[0], pair_results[1], pair_accepted[0],
                           pair_accepted[1]));
        end
      end

      // port 0 stalls up to the lane rule while the others run at full rate
      ready_mode[0] = 2;
      start_streams();
      wait_cycles(100);
      start = cycle;
      for (int p = 0; p < 4; p++)
        earlier[p] = results_on[p];
      wait_cycles(1500);
      for (int p = 1; p < 4; p++) begin
        rate = real'(results_on[p] - earlier[p]) / real'(cycle - start);
        $display("port %0d: %.3f results per cycle while port 0 stalls", p, rate);
        if (rate < 0.5)
          fail($sformatf("port %0d gave %.3f results per cycle while port 0 stalled", p, rate));
      end
      if (results_on[0] == earlier[0])
        fail("port 0 took no result in 1,500 cycles");
      lane_mode[0] = 0;
      ready_mode[0] = 0;
      while (outstanding_on[0] != 0)
        wait_cycles(1);

      // A stalled port takes its limit of translations into flight and holds six or seven more
      // requests, six only when ready falls before the grant that reaches the limit. The request
      // after those waits for ready. The bench sees only the sum of both counts.
      key_k = key_of(1, 4);
      ready_mode[0] = 2;
      accepted = results_on[0];
      peak = 0;
      for (int i = 0; i <= PORT_IN_FLIGHT + PORT_PLACES; i++)
        send_page(0, key_k, i % 16);
      repeat (60) begin
        wait_cycles(1);
        peak = outstanding_on[0] > peak ? outstanding_on[0] : peak;
      end
      if (results_on[0] != accepted)
        fail("bench: the stalled lane of port 0 accepted a result before the port settled");
      settled = outstanding_on[0];
      $display("port 0 settled with %0d requests taken while its lane stalled", settled);
      if (settled < PORT_IN_FLIGHT + PORT_PLACES - 1 || tp_req_ready[0] || !lane_valid[0])
        fail($sformatf("port 0 took %0d requests while its lane stalled, with ready %b and a request waiting %b, expected %0d in flight, %0d or %0d held and ready low",
                       settled, tp_req_ready[0], lane_valid[0], PORT_IN_FLIGHT, PORT_PLACES - 1, PORT_PLACES));

      // Each result that the lane rule lets through frees one translation, which the port fills
      // from its places. A port holding seven still holds six after that grant and keeps ready
      // low. A port holding six raises ready and takes a request. The lane takes the result at
      // edge 0, where the port's count falls. The limit is formed from that count in cycle 1, so
      // the decision of cycle 2 is the first that can grant, ready is registered with its grant,
      // and the waiting request is taken at edge 3. Slice 4, which the other streams share, can
      // refuse the port, but the order sequence ranks port 0 first within every 24 decisions.
      refill_cycles = 3 + 24;
      refilled = 1'b0;
      for (int turn = 0; turn < 2 && !refilled; turn++) begin
        waited = 0;
        while (results_on[0] == accepted && outstanding_on[0] == settled && waited < 2 * LANE_STALL_LIMIT) begin
          wait_cycles(1);
          waited++;
        end
        if (results_on[0] == accepted && outstanding_on[0] != settled) begin
          fail($sformatf("port 0 took more than %0d requests before its lane accepted a result", settled));
          break;
        end
        if (results_on[0] == accepted) begin
          fail($sformatf("bench: the stalled lane of port 0 accepted no result in %0d cycles", waited));
          break;
        end

        accepted = results_on[0];
        took_after = 0;
        for (int i = 1; i <= refill_cycles; i++) begin
          wait_cycles(1);
          peak = outstanding_on[0] > peak ? outstanding_on[0] : peak;
          if (took_after == 0 && outstanding_on[0] >= settled)
            took_after = i;
        end
        if (settled == PORT_IN_FLIGHT + PORT_PLACES) begin
          if (took_after != 0)
            fail($sformatf("port 0 took a request %0d cycles after its lane accepted a result, with %0d in flight and %0d held",
                           took_after, PORT_IN_FLIGHT, PORT_PLACES));
          settled--;
        end else begin
          if (took_after == 0)
            fail($sformatf("port 0 took no request within %0d cycles of its lane accepting a result, with %0d in flight and %0d held",
                           refill_cycles, PORT_IN_FLIGHT, PORT_PLACES - 1));
          else
            $display("port 0 took a request %0d cycles after its lane accepted a result", took_after);
          refilled = 1'b1;
        end
      end
      if (peak > PORT_IN_FLIGHT + PORT_PLACES)
        fail($sformatf("port 0 had %0d requests taken at once while its lane stalled, more than %0d in flight and %0d held",
                       peak, PORT_IN_FLIGHT, PORT_PLACES));

      // invalidation done waits for the stalled port's old results
      mark = cycle;
      invalidate(key_k);
      $display("%0d old OK results of the key were accepted at the stalled port between the CMD write and done",
               count_results(key_k, OK, mark, mark, 0));
      stop_streams();
      ready_mode[0] = 0;
      wait_quiet();
      if (count_results(key_k, OK, mark, mark, 0) == 0)
        fail("bench: no OK result of the key was waiting at the stalled port when the invalidation was written");

      // Ports 2 and 3 offer one slice in every cycle. Each is ranked first in half of the orders,
      // so port 3 takes a share of the slice while port 2 is still sending.
      key_k = key_of(1, 5);
      for (int i = 0; i < 200; i++) begin
        send_page(2, key_k, i % 16);
        send_page(3, key_k, (i + 8) % 16);
      end
      while (lane_queue[2].size() != 0 && lane_queue[3].size() != 0)
        wait_cycles(1);
      if (lane_queue[2].size() > 170 || lane_queue[3].size() > 170)
        fail($sformatf("one slice shared by ports 2 and 3: %0d and %0d requests still queued when the other port ended",
                       lane_queue[2].size(), lane_queue[3].size()));
      wait_quiet();

      // DESCRIPTOR WRITE AGAINST A FULL PIPELINE
      // Slice s takes a hit of its key in every cycle, one port after the other, and each port
      // sends two hits to other slices between its own. The key's requests accepted from
      // KILL_ACCEPT_OFFSET cycles after the CMD write on are misses to pages not yet cached, and
      // walk reads take 600 cycles from the CMD write on. The first three are in S4 to S2 when the
      // write reaches S1, so they must end with KEY and start no walk of the old tables. A walk
      // started for one of them would also give an OK of the old tables long after done.
      for (int s = 0; s < 8; s++) begin
        add_key(key_of(3, s), 1'b1, 1'b1, 48'h0000_6808_0000 + 48'(s) * 48'h0100_0000, 64, 16, 1'b0);
        warm(key_of(3, s));
      end
      wait_quiet();
      for (int s = 0; s < 8; s++) begin
        for (int t = 0; t < 300; t++)
          for (int p = 0; p < 4; p++)
            case ((t + 4 - p) % 4)
              0: lane_queue[p].push_back(page_request(p, key_of(3, s), $urandom_range(15, 0)));
              3: lane_queue[p].push_back(IDLE_SLOT);
              default: lane_queue[p].push_back(page_request(p, key_of(1, (s + 1 + (t + p) % 7) % 8), $urandom_range(15, 0)));
            endcase
        wait_cycles(60);
        write_in_kill_window(key_of(3, s));
      end
      wait_quiet();

      // DONE AFTER THE LAST OLD RESULT
      // Port 0 takes its limit of hits of one key, all dispatched before the CMD write, and its
      // lane holds each result as long as the lane rule allows. The last result leaves the port's
      // queue for its output register and waits there 64 cycles. STATUS is polled once in three
      // APB cycles, so each key starts its invalidation one APB cycle later than the key before,
      // and one of the three polls falls early in that wait.
      foreach (last_slices[trial]) begin
        key_k = key_of(1, last_slices[trial]);
        ready_mode[0] = 2;
        for (int i = 0; i < PORT_IN_FLIGHT; i++)
          send_page(0, key_k, i % 16);
        while (outstanding_on[0] != PORT_IN_FLIGHT)
          wait_cycles(1);
        wait_cycles(30 + 11 * trial);
        invalidate(key_k);
        waiting = 0;
        foreach (pending[index])
          if (index[33:32] == 2'd0 && pending[index].request[34:24] == 11'(key_k) && pending[index].accepted < cmd_written_at)
            waiting++;
        if (waiting != 0)
          fail($sformatf("INVALIDATE_KEY of key %0d done while port 0 still held %0d of its %0d results from before the CMD write",
                         key_k, waiting, PORT_IN_FLIGHT));
        ready_mode[0] = 0;
        wait_quiet();
      end

      // PLACES BEHIND A BUSY SLICE
      // Sixteen misses to pages under one held directory read fill every waiting place of
      // slice 2, so the slice starts nothing. Port 1 then fills the slice's input buffer and its
      // own places and reserves the slice. Port 0 offers a hit for the slice in every cycle and
      // is granted nothing, so it takes exactly its places and holds ready low.
      key_k = key_of(5, 2);
      add_key(key_k, 1'b1, 1'b1, 48'h0000_6c00_0000, 32, 16, 1'b0);
      held_dir = dir_block_of(key_info[key_k].root, 0);
      held_blocks[held_dir] = 1;
      first_index = result_log.size();
      returned.delete();
      for (int page = 0; page < 16; page++)
        send_page(2 + page % 2, key_k, page);
      wait_cycles(60);
      for (int i = 0; i < 2 * PORT_PLACES + 8; i++) begin
        request = page_request(1, key_of(1, 2), i % 16);
        returned[{2'd1, request[15:0]}] = 0;
        lane_queue[1].push_back(request);
      end
      wait_cycles(60);
      if (tp_req_ready[1] || !lane_valid[1])
        fail("bench: port 1 still took requests for slice 2 with every waiting place of the slice full");

      results_before = results_on[0];
      for (int i = 0; i < PORT_PLACES + 2; i++) begin
        request = page_request(0, key_of(1, 2), i);
        returned[{2'd0, request[15:0]}] = 0;
        lane_queue[0].push_back(request);
      end
      wait_cycles(40);
      accepted = outstanding_on[0] + results_on[0] - results_before;
      $display("port 0 took %0d requests for a busy slice before ready fell", accepted);
      if (accepted != PORT_PLACES || tp_req_ready[0] || !lane_valid[0])
        fail($sformatf("port 0 took %0d requests while each waited for busy slice 2, with ready %b and a request waiting %b, expected %0d and ready low",
                       accepted, tp_req_ready[0], lane_valid[0], PORT_PLACES));
      release_block(held_dir, 1);
      wait_quiet();
      for (int i = first_index; i < result_log.size(); i++)
        if (returned.exists({result_log[i].port, result_log[i].request[15:0]}))
          returned[{result_log[i].port, result_log[i].request[15:0]}]++;
      foreach (returned[index])
        if (returned[index] != 1)
          fail($sformatf("port %0d tag %h: %0d results for a request that waited for busy slice 2", index[17:16],
                         index[15:0], returned[index]));
    endtask

    // Rewrites the key with fresh tables while the lane queues hold a full pipeline of its hits.
    static task write_in_kill_window(input int key);
      key_info_t info;
      logic [31:0] old_root;
      logic [127:0] descriptor;
      logic [1:0] outcome;
      int old_reads;
      int page;
      info = key_info[key];
      old_root = info.root;
      info.root = map_tables(info.pages);
      key_info[key] = info;
      descriptor = make_descriptor(1'b1, info.key_byte, info.read_ok, info.write_ok, info.base, info.pages * 4096, info.root);
      for (int i = 0; i < 4; i++)
        apb_write(DESC0 + 12'(4 * i), descriptor[32 * i +: 32]);
      apb_write(ARG, 32'(key));
      kill_key = key;
      kill_port = '{-1, -1, -1};
      apb_write(CMD, {28'd0, OP_WRITE_DESC});
      cmd_written_at = cycle;
      kill_accept_at = cycle + KILL_ACCEPT_OFFSET;
      add_version(key, descriptor);
      old_reads = reads_of(dir_block_of(old_root, 0));

      // queue entry i is accepted i + 2 cycles after the CMD write
      page = 16;
      for (int p = 0; p < 4; p++)
        for (int i = KILL_ACCEPT_OFFSET - 2; i < 16 && i < lane_queue[p].size(); i++)
          if (lane_queue[p][i] != IDLE_SLOT && int'(lane_queue[p][i][34:24]) == key) begin
            lane_queue[p][i] = page_request(p, key, page);
            page++;
          end
      set_dma(600, 600, 10);
      poll_command(outcome);
      if (outcome == 2'b01)
        retire_versions(key);
      expect_done(outcome, $sformatf("WRITE_DESC of key %0d against a full pipeline", key));

      for (int p = 0; p < 4; p++)
        lane_queue[p].delete();
      set_dma(5, 30, 10);
      wait_quiet();
      if (reads_of(dir_block_of(old_root, 0)) != old_reads)
        fail($sformatf("key %0d: %0d walks of the old tables started after the CMD write, when every request to them had been killed",
                       key, reads_of(dir_block_of(old_root, 0)) - old_reads));
      for (int k = 0; k < 3; k++)
        if (kill_port[k] < 0)
          fail($sformatf("bench: no request of key %0d was accepted %0d cycles after the CMD write", key, KILL_ACCEPT_OFFSET + k));
        else if (case_status(kill_port[k], kill_tag[k]) != KEY)
          fail($sformatf("the request of key %0d in S%0d when the write was in S1 ended with status %0d", key, 4 - k,
                         case_status(kill_port[k], kill_tag[k])));
      kill_key = -1;
      kill_accept_at = NEVER;
    endtask

    // REGISTERS
    static task test_registers();
      logic [31:0] value;
      logic [31:0] earlier;
      logic [31:0] written;
      logic [1:0] outcome;
      logic error;
      logic completed;
      logic [11:0] unmapped [5];
      int key;
      int busy_seen;

      apb_read(CTRL, value);
      if (value != 32'h0000_ff00)
        fail($sformatf("CTRL reads %h after reset, expected 0000ff00", value));
      apb_read(STATUS, value);
      if (value != 32'h0000_0008)
        fail($sformatf("STATUS reads %h with the core ready and no command, expected 00000008", value));
      ctrl_write(32'hffff_ffff);
      apb_read(CTRL, value);
      if (value != 32'h0000_ff01)
        fail($sformatf("CTRL reads %h after writing ones, expected 0000ff01", value));
      ctrl_write(32'h0000_0000);
      apb_read(CTRL, value);
      if (value != 0)
        fail($sformatf("CTRL reads %h after writing zeros", value));
      ctrl_write(32'h0000_a501);
      apb_read(CTRL, value);
      if (value != 32'h0000_a501)
        fail($sformatf("CTRL reads %h, expected 0000a501", value));
      ctrl_write(32'h0000_ff01);

      // staging registers hold all 32 bits, and paddr[1:0] is ignored
      for (int i = 0; i < 5; i++) begin
        written = $urandom;
        apb_write(ARG + 12'(4 * i), written);
        apb_read(ARG + 12'(4 * i), value);
        if (value != written)
          fail($sformatf("register %h reads %h after writing %h", ARG + 12'(4 * i), value, written));
      end
      written = $urandom;
      apb_write(ARG | 12'h002, written);
      apb_read(ARG | 12'h003, value);
      if (value != written)
        fail($sformatf("ARG through paddr %h reads %h, expected %h", ARG | 12'h003, value, written));

      // read-only registers ignore writes without an error
      apb_read(STATUS, earlier);
      apb_write(STATUS, 32'hffff_ffff);
      apb_read(STATUS, value);
      if (value != earlier)
        fail($sformatf("STATUS changed from %h to %h on a write", earlier, value));
      apb_read(RDATA, earlier);
      apb_write(RDATA, ~earlier);
      apb_read(RDATA, value);
      if (value != earlier)
        fail($sformatf("RDATA changed from %h to %h on a write", earlier, value));

      // offsets outside the map
      unmapped = '{12'h024, 12'h040, 12'h100, 12'h800, 12'hffc};
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], value, 1'b1);
        if (value != 0)
          fail($sformatf("unmapped offset %h reads %h", unmapped[i], value));
        apb_write(unmapped[i], $urandom, 1'b1);
      end
      apb_read(CTRL, value);
      if (value != 32'h0000_ff01)
        fail($sformatf("CTRL reads %h after writes outside the map", value));

      // no operation, opcodes without a command, and CMD read back
      apb_read(STATUS, earlier);
      apb_write(CMD, 32'd0);
      apb_read(STATUS, value);
      if (value != earlier)
        fail($sformatf("STATUS changed from %h to %h on a write of opcode 0", earlier, value));
      for (int op = 5; op < 16; op += 5) begin
        command(4'(op), $urandom, outcome);
        expect_done(outcome, $sformatf("opcode %0d", op));
        apb_read(CMD, value);
        if (value != op)
          fail($sformatf("CMD reads %h after writing opcode %0d", value, op));
      end

      // counters 32 to 63, and RDATA kept until the next READ_COUNTER
      for (int i = 0; i < 3; i++)
        rsp_queue.push_back(make_rsp(8'hc1, 64'(20 + i), 32'd1));
      wait_quiet();
      check_stale_counter();
      load(1);
      apb_read(RDATA, value);
      if (value != 3)
        fail($sformatf("RDATA reads %h after another command, expected the counter value 3", value));
      for (int number = 33; number < 64; number += 10) begin
        read_counter(number, value);
        if (value != 0)
          fail($sformatf("counter %0d reads %h", number, value));
      end

      // writes while busy: a repeated invalidation waits for the sweep while slice 2 is saturated
      set_dma(5, 20, 5);
      key = key_of(1, 2);
      add_key(key, 1'b1, 1'b1, 48'h0000_0b00_0000, 16, 16, 1'b1);
      warm(key);
      wait_quiet();
      start_streams();
      wait_cycles(50);
      invalidate(key);
      start_invalidate(key);
      busy_seen = 0;

      apb_read(ARG, earlier);
      written = ~earlier;
      apb_access(1'b1, ARG, written, value, error, completed);
      apb_read(STATUS, value);
      if (value[0]) begin
        busy_seen++;
        if (!error)
          fail("a write to ARG while busy gave no pslverr");
      end
      apb_read(ARG, value);
      if (value != (error ? earlier : written))
        fail($sformatf("ARG reads %h after a write with pslverr %b", value, error));

      apb_read(DESC0 + 12'd4, earlier);
      apb_access(1'b1, DESC0 + 12'd4, ~earlier, value, error, completed);
      apb_read(STATUS, value);
      if (value[0]) begin
        busy_seen++;
        if (!error)
          fail("a write to DESC1 while busy gave no pslverr");
      end
      apb_read(DESC0 + 12'd4, value);
      if (value != (error ? earlier : ~earlier))
        fail($sformatf("DESC1 reads %h after a write with pslverr %b", value, error));

      apb_access(1'b1, CMD, 32'd7, value, error, completed);
      apb_read(STATUS, value);
      if (value[0]) begin
        busy_seen++;
        if (!error)
          fail("a write to CMD while busy gave no pslverr");
      end
      apb_access(1'b1, CTRL, 32'h0000_ff01, value, error, completed);
      if (error)
        fail("a write to CTRL while busy gave pslverr");
      poll_command(outcome);
      if (outcome == 2'b01)
        retire_versions(key);
      expect_done(outcome, "repeated INVALIDATE_KEY");
      apb_read(CMD, value);
      if (busy_seen == 3 && value != OP_INVALIDATE)
        fail($sformatf("CMD reads %h after an ignored write while busy", value));
      if (busy_seen != 3)
        fail($sformatf("bench: the command was busy for only %0d of 3 writes", busy_seen));
      wait_quiet();
    endtask

    // CORE RESET
    static task test_reset_core();
      int key_busy;
      int key_other;
      logic [31:0] status;
      logic [1:0] outcome;
      real fell;
      real length;
      logic [63:0] released;
      int reads_before;

      ctrl_write(32'h0000_ff01);
      load(30);
      set_dma(10, 60, 10);
      for (int s = 0; s < 8; s++)
        add_key(key_of(1, s), 1'b1, 1'b1, 48'h0000_8000_0000 + 48'(s) * 48'h0100_0000, 32, 16, 1'b1);
      key_other = key_of(2, 6);
      add_key(key_other, 1'b1, 1'b1, 48'h0000_8800_0000, 16, 16, 1'b0);
      ready_mode[2] = 1;
      cmd_ready_permille = 200;
      cpl_ready_permille = 200;
      target_delay_max = 40;
      for (int i = 0; i < 12; i++)
        host_queue.push_back(host_request($urandom_range(16, 0)));
      cold_permille = 200;
      start_streams();
      wait_cycles(300);

      // the repeated invalidation of a key waits for its sweep while the slice is saturated
      key_busy = key_of(1, 6);
      stream_keys.delete();
      stream_keys.push_back(key_busy);
      stream_keys.push_back(key_other);
      invalidate(key_busy);
      start_invalidate(key_busy);
      wait_cycles(100);
      apb_read(STATUS, status);
      if (!status[0])
        fail("a repeated invalidation under full load finished within 100 cycles, before its sweep could");

      // core reset in mid-traffic, with transfers offered while it lasts
      junk_enable = 1'b1;
      length = 300.0 + real'($urandom_range(100, 0));
      random_phase();
      fell = $realtime;
      core_rst_n = 1'b0;
      poll_command(outcome);
      if (outcome != 2'b10)
        fail($sformatf("a command cut by core reset ended with done %b failed %b", outcome[0], outcome[1]));
      start_command(OP_READ_COUNTER, 32'd32);
      poll_command(outcome);
      if (outcome != 2'b10)
        fail($sformatf("a command written in core reset ended with done %b failed %b", outcome[0], outcome[1]));

      // offered in the first cycle after release
      for (int p = 0; p < 4; p++)
        lane_queue[p].push_back(page_request(p, key_of(1, 2 * p), 0));
      host_queue.push_back(host_request(2));
      rsp_queue.push_back(make_rsp(8'hc1, 64'd0, 32'd3));
      if ($realtime < fell + length)
        #(fell + length - $realtime);
      core_rst_n = 1'b1;
      released = cycle;
      junk_enable = 1'b0;

      // first APB access right after release, then traffic as soon as STATUS shows the clear done
      load_limit(20, 1'b0, outcome);
      if (outcome != 2'b01) begin
        wait_core_ready();
        load(20);
      end
      wait_core_ready();
      for (int p = 0; p < 4; p++)
        lane_queue[p].push_back(page_request(p, key_of(1, 2 * p + 1), 0));
      rewrite_key(key_of(1, 7));
      for (int p = 0; p < 4; p++)
        send_page(p, key_of(1, 7), p);
      wait_quiet();
      if (count_results(key_of(1, 4), KEY, NEVER, released) != 1)
        fail("the request offered in the first cycle after core reset did not complete with KEY");
      if (iu_tags.size() != 1 || iu_tags[0] != 0)
        fail("the first host request after core reset did not get tag 0");
      check_stale_counter();
      check_counters(6);

      // walk credits are 16 again
      for (int s = 0; s < 4; s++)
        rewrite_key(key_of(1, s));
      wait_cycles(40);
      credit_hold = 1'b1;
      set_dma(5, 20, 10);
      reads_before = walk_reads;
      for (int s = 0; s < 4; s++)
        for (int page = 0; page < 6; page++)
          send_page((s + page) % 4, key_of(1, s), page);
      wait_cycles(400);
      if (walk_reads - reads_before != 16)
        fail($sformatf("%0d walk reads after core reset with no credit returned, expected 16", walk_reads - reads_before));
      credit_hold = 1'b0;
      wait_quiet();
      check_counters(1);
    endtask

    // APB RESET
    static task test_reset_apb();
      int key_busy;
      int key_other;
      int key_new;
      logic [31:0] value;
      real length;

      ctrl_write(32'h0000_ff01);
      load(30);
      set_dma(10, 60, 10);
      for (int s = 0; s < 8; s++)
        add_key(key_of(1, s), 1'b1, 1'b1, 48'h0000_9000_0000 + 48'(s) * 48'h0100_0000, 16, 16, 1'b1);
      key_other = key_of(2, 4);
      add_key(key_other, 1'b1, 1'b1, 48'h0000_9800_0000, 16, 16, 1'b0);
      target_delay_max = 40;
      for (int i = 0; i < 10; i++)
        host_queue.push_back(host_request($urandom_range(16, 0)));
      start_streams();
      wait_cycles(300);

      key_busy = key_of(1, 4);
      stream_keys.delete();
      stream_keys.push_back(key_busy);
      stream_keys.push_back(key_other);
      invalidate(key_busy);
      start_invalidate(key_busy);
      wait_cycles(100);
      apb_read(STATUS, value);
      if (!value[0])
        fail("a repeated invalidation under full load finished within 100 cycles, before its sweep could");

      // APB reset in mid-command, with requests offered around its release
      length = 80.0 + real'($urandom_range(70, 0));
      random_phase();
      apb_presetn = 1'b0;
      ctrl_value = 16'hff00;
      ctrl_history.push_back('{at: cycle, ctrl: ctrl_value});
      #(length - 2.0);
      for (int p = 0; p < 4; p++)
        lane_queue[p].push_back(page_request(p, key_of(1, p), 1));
      #(2.0);
      apb_presetn = 1'b1;

      // first APB access right after release
      apb_read(STATUS, value);
      if (value[2:0] != 0)
        fail($sformatf("STATUS reads %h after APB reset", value));
      apb_read(CTRL, value);
      if (value != 32'h0000_ff00)
        fail($sformatf("CTRL reads %h after APB reset", value));
      wait_cycles(20);
      ctrl_write(32'h0000_ff01);

      // a new command waits behind the old one and is not reported done by it
      key_new = key_of(3, 1);
      key_info[key_new] = '{key_byte: 8'($urandom), read_ok: 1'b1, write_ok: 1'b1, base: 48'h0000_9900_0000, pages: 8, hot: 8, root: map_tables(8)};
      write_desc(key_new, make_descriptor(1'b1, key_info[key_new].key_byte, 1'b1, 1'b1, 48'h0000_9900_0000, 8 * 4096,
                                          key_info[key_new].root));
      $display("the command after APB reset was busy for %0d cycles", cmd_done_at - cmd_written_at);
      stop_streams();
      for (int p = 0; p < 4; p++)
        send_page(p, key_new, p);
      wait_quiet();

      // APB reset while idle, first access a write
      random_phase();
      apb_reset_pulse(80.0);
      ctrl_write(32'h0000_ff01);
      apb_read(CTRL, value);
      if (value != 32'h0000_ff01)
        fail($sformatf("CTRL reads %h after the first write following APB reset", value));
      wait_cycles(40);
      for (int p = 0; p < 4; p++)
        send_page(p, key_new, 4 + p);
      wait_quiet();
      check_stale_counter();
    endtask

    // JOINT AND SWEPT RESETS
    static task random_state(input int choice);
      case (choice)
        1: begin
          cold_permille = 300;
          start_streams();
        end
        2: begin
          for (int i = 0; i < 4; i++)
            host_queue.push_back(host_request($urandom_range(16, 0)));
        end
        3: begin
          credit_hold = 1'b1;
          cold_permille = 800;
          start_streams();
        end
        4: begin
          ready_mode[0] = 2;
          start_streams();
          for (int i = 0; i < 3; i++)
            host_queue.push_back(host_request($urandom_range(16, 0)));
        end
        5: begin
          ready_mode[1] = 1;
          cmd_ready_permille = 500;
          start_streams(200);
          for (int i = 0; i < 3; i++)
            host_queue.push_back(host_request($urandom_range(16, 0)));
        end
        default: ;
      endcase
      wait_cycles($urandom_range(150, 20));
    endtask

    static task recover(input int kind);
      logic [31:0] value;
      logic [1:0] outcome;
      int slice;

      // kind 0 core reset alone, 1 APB reset alone, 2 both
      if (kind == 0)
        poll_command(outcome);
      else begin
        apb_read(STATUS, value);
        if (value[2:0] != 0)
          fail($sformatf("STATUS reads %h after APB reset", value));
        apb_read(CTRL, value);
        if (value != 32'h0000_ff00)
          fail($sformatf("CTRL reads %h after APB reset", value));
        ctrl_write(32'h0000_ff01);
      end
      credit_hold = 1'b0;
      for (int p = 0; p < 4; p++)
        ready_mode[p] = 0;
      cmd_ready_permille = 0;
      wait_quiet();

      if (kind != 1) begin
        load_limit(100, 1'b0, outcome);
        if (outcome != 2'b01) begin
          wait_core_ready();
          load(100);
        end
        stream_keys.delete();
        for (int i = 0; i < 2; i++) begin
          slice = $urandom_range(7, 0);
          rewrite_key(key_of(1, slice));
          stream_keys.push_back(key_of(1, slice));
        end
        host_queue.push_back(host_request(1));
        wait_quiet();
        if (iu_tags.size() != 1 || iu_tags[0] != 0)
          fail("the first host request after core reset did not get tag 0");
      end
      for (int p = 0; p < 4; p++)
        send_page(p, stream_keys[p % stream_keys.size()], p);
      read_counter(32, value);
      if (value != stale_count)
        fail($sformatf("stale SRP_RSP counter %0d, expected %0d", value, stale_count));
      wait_quiet();
    endtask

    static task test_reset_joint();
      real started;
      real handshake_ns;
      real offset;
      real apb_phase;
      logic [1:0] outcome;
      int positions;
      logic [3:0] op;

      ctrl_write(32'h0000_ff01);
      load(100);
      set_dma(10, 60, 10);
      for (int s = 0; s < 8; s++)
        add_key(key_of(1, s), 1'b1, 1'b1, 48'h0000_a000_0000 + 48'(s) * 48'h0100_0000, 16, 8, 1'b1);
      target_delay_max = 40;

      // one handshake, from the CMD write to the STATUS read that shows it done
      start_command(OP_LOAD_LIMIT, 32'd100);
      started = $realtime;
      poll_command(outcome);
      handshake_ns = $realtime - started;
      positions = int'(handshake_ns / 5.0) + 1;
      $display("one command handshake takes %.1f ns; the reset is swept over %0d positions 5 ns apart", handshake_ns, positions);

      for (int kind = 0; kind < 3; kind++)
        for (int position = 0; position < positions; position++) begin
          random_state($urandom_range(5, 0));
          op = $urandom_range(1, 0) ? OP_LOAD_LIMIT : OP_READ_COUNTER;
          start_command(op, op == OP_LOAD_LIMIT ? 32'd100 : 32'd32);
          if (op == OP_LOAD_LIMIT) begin
            srp_credit = 100;
            srp_credit_changed = cycle;
          end
          offset = 5.0 * position + real'($urandom_range(499, 0)) / 100.0;
          #(offset);

          // A reset that falls in the time step of a clock edge leaves it open whether that
          // edge is a reset edge, so the fall is moved a quarter period past a core_clk edge
          // and off the apb_pclk edges.
          do begin
            @(posedge core_clk);
            #(period_ns / 4.0);
            apb_phase = ($realtime - APB_FIRST_EDGE) / 5.0;
          end while (apb_phase - $floor(apb_phase) < 0.001 || $ceil(apb_phase) - apb_phase < 0.001);

          if (kind != 1)
            core_rst_n = 1'b0;
          if (kind != 0) begin
            apb_presetn = 1'b0;
            ctrl_value = 16'hff00;
            ctrl_history.push_back('{at: cycle, ctrl: ctrl_value});
          end
          #(80.0);
          core_rst_n = 1'b1;
          apb_presetn = 1'b1;
          recover(kind);
        end
    endtask

    // RUN
    static task default_settings();
      for (int p = 0; p < 4; p++) begin
        lane_idle_permille[p] = 0;
        ready_mode[p] = 0;
      end
      stream_keys.delete();
      cold_permille = 0;
      credit_hold = 1'b0;
      held_blocks.delete();
      block_delay.delete();
      block_fail_next.delete();
      kill_key = -1;
      kill_accept_at = NEVER;
      kill_port = '{-1, -1, -1};
      expect_hits_in_order(1'b0);
      set_dma(5, 30, 10);
      host_idle_permille = 0;
      cmd_ready_permille = 0;
      cpl_ready_permille = 0;
      target_hold = 1'b0;
      target_delay_max = 20;
      target_delta = 1;
      junk_enable = 1'b0;
    endtask

    static task run_test(input string name);
      case (name)
        "workload": test_workload();
        "random_keys": test_random_keys();
        "random_keys_miss": test_random_keys_after(1'b0);
        "random_keys_sweep": test_random_keys_after(1'b1);
        "counter_replay": test_counter_replay();
        "receive_buffer": test_receive_buffer();
        "slice_share": test_slice_share();
        "miss_merge": test_miss_merge();
        "invalidate_load": test_invalidate_load();
        "descriptor_rewrite": test_descriptor_rewrite();
        "bounds": test_bounds();
        "srp": test_srp();
        "lane_stall": test_lane_stall();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_joint": test_reset_joint();
        "registers": test_registers();
        "generation_wrap": test_generation_wrap();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // Both resets are applied as at power-up, so that the next test of the run starts from the
    // reset state. They fall midway between APB edges, since a fall on an edge leaves it open
    // whether the APB reset checks count that edge.
    static task restart();
      wait_quiet();
      @(posedge apb_pclk);
      #(2.5);
      core_rst_n = 1'b0;
      apb_presetn = 1'b0;
      ctrl_value = 16'hff00;
      ctrl_history.push_back('{at: cycle, ctrl: ctrl_value});
      default_settings();
      #(100.0);
      apb_presetn = 1'b1;
      #(2.3);
      core_rst_n = 1'b1;
      wait_core_ready();
    endtask

    static task finish_run();
      int by_status [6];
      wait_quiet();
      foreach (by_status[i])
        by_status[i] = 0;
      foreach (result_log[i])
        if (result_log[i].result[19:16] < 6)
          by_status[result_log[i].result[19:16]]++;
      $display("%0d translations checked (OK %0d, KEY %0d, ACCESS %0d, BOUNDS %0d, WALK_ERROR %0d, DISABLED %0d), %0d SRP_CMDs, %0d completions, %0d walk reads",
               result_log.size(), by_status[0], by_status[1], by_status[2], by_status[3], by_status[4], by_status[5], iu_count,
               completions, walk_reads);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask
  endclass

  // INPUTS OF THE DESIGN
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tp_req_valid[p] = core_rst_n ? lane_valid[p] : junk_on;
      tp_req_data[p] = core_rst_n ? lane_data[p] : junk_data[127:0];
      tp_res_ready[p] = core_rst_n ? lane_ready[p] : junk_on;
    end
    host_req_valid = core_rst_n ? host_valid : junk_on;
    host_req_data = core_rst_n ? host_data : junk_data;
    host_req_last = core_rst_n ? host_last : 1'b1;
    host_cpl_ready = core_rst_n ? cpl_ready : junk_on;
    iu_cmd_ready = core_rst_n ? cmd_ready : junk_on;
    iu_rsp_valid = core_rst_n ? rsp_valid : junk_on;
    iu_rsp_data = core_rst_n ? rsp_data : junk_data;
    iu_rsp_last = core_rst_n ? rsp_last : 1'b1;
    walk_req_credit = core_rst_n ? dma_credit : junk_walk;
    walk_rsp_valid = core_rst_n ? dma_valid : junk_walk;
    walk_rsp_data = core_rst_n ? dma_data : junk_data;
    walk_rsp_tag = core_rst_n ? dma_tag : junk_data[6:0];
    walk_rsp_error = core_rst_n ? dma_error : junk_data[7];
  end

  // CLOCKS
  // apb_pclk starts at an odd offset so that its edges sweep across the core_clk period.
  initial begin
    real high_ns;
    real low_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    core_clk = 1'b0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #(APB_FIRST_EDGE - 5.0);
    forever #5 apb_pclk = ~apb_pclk;
  end

  // CORE-SIDE MODELS
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      core_reset_edges++;
      since_release = 0;
      if (core_reset_edges == 1)
        steps::reset_core_models();
      else
        steps::preload_drivers();
      junk_data <= {8{$urandom}};
      junk_on <= junk_enable;
      junk_walk <= junk_enable && core_reset_edges >= QUIET_EDGE - 1 && $urandom_range(1, 0) == 1;
      if (core_checks && core_reset_edges >= QUIET_EDGE
          && (tp_req_ready != 0 || tp_res_valid != 0 || host_req_ready || host_cpl_valid || iu_cmd_valid
              || iu_rsp_ready || walk_req_valid))
        fail($sformatf("core reset edge %0d: ready or valid high (req_ready %b res_valid %b host %b%b iu %b%b walk %b)",
                       core_reset_edges, tp_req_ready, tp_res_valid, host_req_ready, host_cpl_valid, iu_cmd_valid,
                       iu_rsp_ready, walk_req_valid));
    end else begin
      core_reset_edges = 0;
      junk_on <= 1'b0;
      junk_walk <= 1'b0;
      since_release++;
      if (since_release == 1)
        rsp_ready_seen_after = 0;
      if (tp_res_valid != 0 && since_release < CLEAR_CYCLES) begin
        clear_violations++;
        if (clear_violations == 1)
          fail($sformatf("a translation result is valid %0d cycles after core reset", since_release));
      end
      if (tp_req_ready != 0 && since_release < CLEAR_CYCLES) begin
        clear_violations++;
        if (clear_violations == 1)
          fail($sformatf("tpN_req_ready %b high %0d cycles after core reset, reads_before the SRAM clear ended", tp_req_ready,
                         since_release));
      end
      if (core_checks && since_release == 32 && rsp_ready_seen_after == 0)
        fail("iu_rsp_ready has not risen 32 cycles after core reset");
      steps::lane_cycle();
      steps::dma_cycle();
      steps::srp_cycle();
    end
  end

  // APB RESET CHECKS
  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_edges++;
      apb_since_release = 0;
      if (apb_checks && apb_reset_edges >= 2 && (apb_pready || apb_prdata != 0 || apb_pslverr))
        fail($sformatf("APB reset edge %0d: pready %b prdata %h pslverr %b", apb_reset_edges, apb_pready, apb_prdata, apb_pslverr));
    end else begin
      apb_reset_edges = 0;
      apb_since_release++;
      if (apb_checks && apb_since_release >= 4 && !apb_pready)
        fail("apb_pready low outside APB reset");
    end
  end

  // APB SERVER
  // Every APB access runs in this one process, and the sequence only posts a request and waits.
  initial begin
    apb_posted = 0;
    apb_served = 0;
    forever begin
      wait (apb_posted != apb_served);
      apb_response_polls = 0;
      do begin
        @(posedge apb_pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= (apb_op == 1);
        apb_paddr <= (apb_op == 2) ? STATUS : apb_request_address;
        apb_pwdata <= apb_request_data;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        apb_response_completed = 1'b0;
        apb_response_data = 0;
        apb_response_error = 1'b0;
        for (int i = 0; i < 40 && !apb_response_completed; i++) begin
          @(posedge apb_pclk);
          if (apb_pready) begin
            apb_response_completed = 1'b1;
            apb_response_data = apb_prdata;
            apb_response_error = apb_pslverr;
          end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        if (!apb_response_completed)
          fail($sformatf("APB access to %h did not complete", apb_op == 2 ? STATUS : apb_request_address));
        apb_response_polls++;
      end while (apb_op == 2 && apb_response_completed && apb_response_data[0] && apb_response_polls < apb_request_limit);
      apb_served++;
    end
  end

  // WATCHDOG
  initial begin
    string name;
    real watchdog_us;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    watchdog_us = (name == "reset_joint") ? 150.0 : 60.0;
    if ($value$plusargs("then=%s", name))
      watchdog_us += (name == "reset_joint") ? 150.0 : 60.0;
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: the run is still going after %.0f us", watchdog_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    errors = 0;
    cycle = 0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    lane_valid = '0;
    lane_ready = '0;
    for (int p = 0; p < 4; p++) begin
      lane_data[p] = '0;
      lane_mode[p] = 0;
      next_tag[p] = 16'(p * 4096);
      results_on[p] = 0;
      res_previous[p] = '0;
    end
    res_held = '0;
    host_valid = 1'b0;
    host_data = '0;
    host_last = 1'b0;
    cpl_ready = 1'b0;
    cmd_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    rsp_last = 1'b0;
    dma_credit = 1'b0;
    dma_valid = 1'b0;
    dma_data = '0;
    dma_tag = '0;
    dma_error = 1'b0;
    junk_on = 1'b0;
    junk_walk = 1'b0;
    junk_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    next_directory = 32'h0010_0000;
    next_leaf = 32'h0020_0000;
    ctrl_value = 16'hff00;
    ctrl_history.push_back('{at: 0, ctrl: 16'hff00});
    steps::default_settings();
    walk_reads = 0;
    walks_in_flight_max = 0;
    headers_taken = 0;
    iu_count = 0;
    completions = 0;
    rsp_ready_seen_after = 0;
    core_checks = 1'b0;
    apb_checks = 1'b0;
    clear_violations = 0;
    core_reset_edges = 0;
    since_release = 0;
    apb_reset_edges = 0;
    apb_since_release = 0;
    figure_from = NEVER;
    figure_until = 0;
    figure_hits = 0;
    for (int s = 0; s < 8; s++) begin
      slice_from[s] = NEVER;
      slice_until[s] = 0;
      slice_hits[s] = 0;
    end
    latency_on = 1'b0;
    latency_max = 0;
    workload_held = 0;
    latency_count = 0;
    steps::reset_core_models();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    next_test = "";
    void'($value$plusargs("then=%s", next_test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (next_test == "")
      $display("test %s, seed %0d", test_name, seed);
    else
      $display("test %s, then %s, seed %0d", test_name, next_test, seed);

    // both resets at power-up
    #(100.0);
    apb_presetn = 1'b1;
    #(2.3);
    core_rst_n = 1'b1;
    core_checks = 1'b1;
    apb_checks = 1'b1;
    steps::wait_core_ready();

    steps::run_test(test_name);
    if (next_test != "") begin
      steps::restart();
      void'($urandom(seed));             // same draws as in a run of its own
      steps::run_test(next_test);
    end
    steps::finish_run();
  end

endmodule
