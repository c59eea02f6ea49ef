// Slot choice and the hit pipeline S1 to S4 of one translation slice.
module slice_lookup
  import srpe_pkg::*;
#(
  parameter int WALKS = 8,
  parameter int ENTRIES = 16,
  parameter int ENTRY_BITS = 98
) (
  input  logic                         core_clk,
  input  logic                         rst_n,

  output logic                         desc_chip_enable,
  output logic                         desc_write_enable,
  output logic [7:0]                   desc_address,
  output logic [127:0]                 desc_write_data,
  input  logic [127:0]                 desc_read_data,
  output logic [1:0]                   way_chip_enable,
  output logic [1:0]                   way_write_enable,
  output logic [7:0]                   way_address,
  output logic [63:0]                  way_write_data,
  input  logic [63:0]                  way0_read_data,
  input  logic [63:0]                  way1_read_data,

  input  logic                         clear_active,
  input  logic [7:0]                   clear_address,
  input  logic                         enable,
  input  logic                         epoch,

  input  logic                         in_valid,
  input  logic [129:0]                 in_data,
  output logic                         in_take,
  input  logic                         result_credit_ok,
  output logic                         result_take,
  output logic                         result_return,
  output logic                         result_valid,
  output logic [97:0]                  result_data,
  output logic                         result_epoch,
  output logic                         stat_hit,
  output logic                         stat_miss,
  output logic                         stat_error,

  input  logic                         free_valid,
  input  logic [$clog2(ENTRIES)-1:0]   free_index,
  output logic                         claim,
  output logic                         write_valid,
  output logic [$clog2(ENTRIES)-1:0]   write_index,
  output logic [ENTRY_BITS-1:0]        write_data,
  output logic [$clog2(ENTRIES)-1:0]   read_index,
  input  logic [ENTRY_BITS-1:0]        read_data,
  input  logic                         complete_valid,
  input  logic [$clog2(ENTRIES)-1:0]   complete_index,
  input  logic [$clog2(WALKS)-1:0]     complete_walk,
  input  logic [7:0]                   complete_set,
  output logic                         complete_take,
  input  logic                         replay_valid,
  input  logic [$clog2(ENTRIES)-1:0]   replay_index,
  output logic                         replay_take,
  output logic                         reserve_clear,
  output logic                         park_valid,
  output logic                         park_linked,
  output logic [$clog2(ENTRIES)-1:0]   park_index,
  output logic [$clog2(WALKS)-1:0]     park_walk,
  output logic                         release_valid,
  output logic [$clog2(ENTRIES)-1:0]   release_index,

  output logic                         check_valid,
  output logic [7:0]                   check_key,
  output logic [19:0]                  check_page,
  output logic [2:0]                   check_gen,
  output logic [7:0]                   check_set,
  output logic                         check_replay,
  input  logic                         check_merge,
  input  logic                         check_alloc,
  input  logic [$clog2(WALKS)-1:0]     check_walk,
  output logic [31:0]                  alloc_root,
  output logic                         complete_done,
  output logic [$clog2(WALKS)-1:0]     complete_done_walk,
  output logic                         complete_first,
  output logic                         fill_take,
  output logic [$clog2(WALKS)-1:0]     fill_walk,
  input  logic [WALKS-1:0]             walk_stale,
  input  logic [WALKS-1:0]             walk_filled,
  input  logic [WALKS*8-1:0]           walk_key,
  input  logic [WALKS*20-1:0]          walk_page,
  input  logic [WALKS*3-1:0]           walk_gen,
  input  logic [WALKS-1:0]             walk_error,
  input  logic [WALKS*32-1:0]          walk_frame,

  input  logic                         desc_read_request,
  input  logic                         desc_write_request,
  input  logic [7:0]                   desc_key,
  input  logic [127:0]                 desc_word,
  output logic                         desc_read_grant,
  output logic                         desc_write_grant,
  output logic                         s3_desc_read,
  output logic [127:0]                 s3_desc,
  input  logic                         sweep_read_request,
  input  logic                         sweep_write_request,
  input  logic                         sweep_due,
  input  logic [7:0]                   sweep_set,
  input  logic [1:0]                   sweep_mask,
  output logic                         sweep_read_grant,
  output logic                         sweep_write_grant,
  output logic                         s3_sweep_read,
  output logic [1:0]                   s3_way_valid,
  output logic [15:0]                  s3_way_key,
  output logic                         fill_valid,
  output logic [7:0]                   fill_set,
  output logic                         fill_way
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int WALK_BITS = $clog2(WALKS);

  localparam logic [2:0] SLOT_NONE = 3'd0;
  localparam logic [2:0] SLOT_LOOKUP = 3'd1;
  localparam logic [2:0] SLOT_COMPLETE = 3'd2;
  localparam logic [2:0] SLOT_DESC_READ = 3'd3;
  localparam logic [2:0] SLOT_DESC_WRITE = 3'd4;
  localparam logic [2:0] SLOT_SWEEP_READ = 3'd5;
  localparam logic [2:0] SLOT_SWEEP_WRITE = 3'd6;

  // Parked request layout, LSB first
  localparam int PARK_TAG = 0;             // 16
  localparam int PARK_PORT = 16;           // 2
  localparam int PARK_KEY = 18;            // 8, local key
  localparam int PARK_KEY_BYTE = 26;       // 8
  localparam int PARK_KEY_HIGH = 34;       // 1, key index of 2048 or more
  localparam int PARK_VA = 35;             // 48
  localparam int PARK_VA_HIGH = 83;        // 1, va[63:48] not zero
  localparam int PARK_LENGTH = 84;         // 13
  localparam int PARK_WRITE = 97;

  // Carry-lookahead sum a + b + carry_in with a Kogge-Stone prefix, bit 64 is the carry out.
  // The bounds checks use it so that no ripple chain is left for synthesis to build. Callers
  // zero-extend their operands and use only the low bits and the carries they need.
  function automatic logic [64:0] fast_add(input logic [63:0] a, input logic [63:0] b, input logic carry_in);
    logic [63:0] half_sum;
    logic [63:0] carry_generate;
    logic [63:0] carry_propagate;
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_propagate = half_sum;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      for (int i = 63; i >= distance; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];
      end
    end
    fast_add = {carry_generate[63], half_sum ^ {carry_generate[62:0], carry_in}};
  endfunction

  logic [255:0] lru;                        // way to replace next, per set
  logic s1_fill_now;
  logic [7:0] s1_slot_set;
  logic s1_fill_way;                        // LRU way of the fill

  // SLOT CHOICE
  logic [127:0] in_request;
  logic [ENTRY_BITS-1:0] in_parked;
  logic mgmt_go;
  logic sweep_go;
  logic complete_go;
  logic replay_go;
  logic new_go;
  logic grant_mgmt;
  logic grant_sweep;
  logic grant_complete;
  logic grant_replay;
  logic grant_new;
  logic [2:0] slot_next;
  logic first_next;
  logic fill_next;
  logic [63:0] fill_entry_next;

  assign in_request = in_data[127:0];

  always_comb begin
    in_parked = '0;
    in_parked[PARK_TAG +: 16] = in_request[REQ_TAG_LSB +: 16];
    in_parked[PARK_PORT +: 2] = in_data[129:128];
    in_parked[PARK_KEY +: 8] = in_request[REQ_RKEY_LSB + 11 +: 8];
    in_parked[PARK_KEY_BYTE +: 8] = in_request[REQ_RKEY_LSB +: 8];
    in_parked[PARK_KEY_HIGH] = |in_request[REQ_RKEY_LSB + 19 +: 13];
    in_parked[PARK_VA +: 48] = in_request[REQ_VA_LSB +: 48];
    in_parked[PARK_VA_HIGH] = |in_request[REQ_VA_LSB + 48 +: 16];
    in_parked[PARK_LENGTH +: 13] = in_request[REQ_LEN_LSB +: 13];
    in_parked[PARK_WRITE] = in_request[REQ_WRITE_BIT];
  end

  // Priority: descriptor commands, the sweep when its slot in 16 is due, fills and waiter
  // completions, replays, new requests, then the sweep in any slot left idle.
  assign mgmt_go = desc_read_request | desc_write_request;
  assign sweep_go = sweep_read_request | sweep_write_request;
  assign complete_go = complete_valid & result_credit_ok;
  assign replay_go = replay_valid & result_credit_ok;
  assign new_go = in_valid & free_valid & result_credit_ok;

  always_comb begin
    grant_mgmt = 1'b0;
    grant_sweep = 1'b0;
    grant_complete = 1'b0;
    grant_replay = 1'b0;
    grant_new = 1'b0;
    if (!clear_active) begin
      if (mgmt_go) begin
        grant_mgmt = 1'b1;
      end else if (sweep_go && sweep_due) begin
        grant_sweep = 1'b1;
      end else if (complete_go) begin
        grant_complete = 1'b1;
      end else if (replay_go) begin
        grant_replay = 1'b1;
      end else if (new_go) begin
        grant_new = 1'b1;
      end else if (sweep_go) begin
        grant_sweep = 1'b1;
      end
    end
  end

  assign desc_read_grant = grant_mgmt & desc_read_request;
  assign desc_write_grant = grant_mgmt & desc_write_request;
  assign sweep_read_grant = grant_sweep & sweep_read_request;
  assign sweep_write_grant = grant_sweep & sweep_write_request;
  assign in_take = grant_new;
  assign claim = grant_new;
  assign complete_take = grant_complete;
  assign replay_take = grant_replay;
  assign result_take = grant_complete | grant_replay | grant_new;
  assign read_index = complete_valid ? complete_index : replay_index;

  always_comb begin
    slot_next = SLOT_NONE;
    if (desc_read_grant) begin
      slot_next = SLOT_DESC_READ;
    end else if (desc_write_grant) begin
      slot_next = SLOT_DESC_WRITE;
    end else if (sweep_read_grant) begin
      slot_next = SLOT_SWEEP_READ;
    end else if (sweep_write_grant) begin
      slot_next = SLOT_SWEEP_WRITE;
    end else if (grant_complete) begin
      slot_next = SLOT_COMPLETE;
    end else if (grant_replay || grant_new) begin
      slot_next = SLOT_LOOKUP;
    end
  end

  // The first completion of a walk carries the fill, unless the walk failed or went stale
  assign first_next = ~walk_filled[complete_walk];
  assign fill_next = first_next & ~walk_error[complete_walk] & ~walk_stale[complete_walk];
  assign fill_take = grant_complete & first_next;
  assign fill_walk = complete_walk;

  // A fill in S1 to the same set has not yet flipped its LRU bit, so the other way is taken
  logic [7:0] fill_set_next;
  logic fill_way_next;

  assign fill_set_next = complete_set;
  assign fill_way_next = (s1_fill_now & (s1_slot_set == fill_set_next)) ? ~s1_fill_way : lru[fill_set_next];

  always_comb begin
    fill_entry_next = '0;
    fill_entry_next[WAY_VALID_BIT] = 1'b1;
    fill_entry_next[WAY_GEN_LSB +: 3] = walk_gen[complete_walk*3 +: 3];
    fill_entry_next[WAY_KEY_LSB +: 8] = walk_key[complete_walk*8 +: 8];
    fill_entry_next[WAY_PAGE_LSB +: 20] = walk_page[complete_walk*20 +: 20];
    fill_entry_next[WAY_FRAME_LSB +: 32] = walk_frame[complete_walk*32 +: 32];
  end

  // S1 REGISTERS
  // The SRAM address, enables and write data are set up here at S0, so that the macros
  // are driven straight from flops in S1.
  logic [ENTRY_BITS-1:0] request_next;
  logic [7:0] key_next;
  logic [7:0] page_low_next;
  logic [7:0] set_next;
  logic lookup_next;
  logic [1:0] sweep_keep;
  logic [1:0] way_write_next;

  // A completion or replay candidate always wins over a new request, so the candidate flags
  // choose the data without waiting for the grant
  logic parked_source;

  assign parked_source = complete_valid | replay_valid;
  assign request_next = parked_source ? read_data : in_parked;
  assign key_next = request_next[PARK_KEY +: 8];
  assign page_low_next = request_next[PARK_VA + 12 +: 8];
  assign lookup_next = grant_new | grant_replay;
  assign set_next = grant_sweep ? sweep_set : (complete_valid ? fill_set_next : (page_low_next ^ key_next));

  // A fill in S1 now writes before the sweep write granted now, so the sweep leaves that way
  assign sweep_keep[0] = s1_fill_now & (s1_slot_set == sweep_set) & ~s1_fill_way;
  assign sweep_keep[1] = s1_fill_now & (s1_slot_set == sweep_set) & s1_fill_way;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_write_next[w] = clear_active
                        | (grant_complete & fill_next & (fill_way_next == w[0]))
                        | (sweep_write_grant & sweep_mask[w] & ~sweep_keep[w]);
    end
  end

  logic [2:0] s1_slot;
  logic [ENTRY_BITS-1:0] s1_request;
  logic [INDEX_BITS-1:0] s1_index;
  logic s1_replay;
  logic [WALK_BITS-1:0] s1_walk;
  logic s1_first;
  logic [63:0] s1_fill_entry;               // zero unless the slot fills

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_slot <= SLOT_NONE;
      desc_chip_enable <= 1'b0;
      desc_write_enable <= 1'b0;
      way_chip_enable <= '0;
      way_write_enable <= '0;
    end else begin
      s1_slot <= slot_next;
      desc_chip_enable <= clear_active | lookup_next | grant_mgmt;
      desc_write_enable <= clear_active | desc_write_grant;
      way_write_enable <= way_write_next;
      way_chip_enable <= way_write_next | {2{lookup_next | sweep_read_grant}};
    end
  end

  always_ff @(posedge core_clk) begin
    s1_request <= request_next;
    s1_index <= parked_source ? read_index : free_index;
    s1_replay <= grant_replay;
    s1_walk <= complete_walk;
    s1_first <= first_next;
    s1_fill_entry <= (grant_complete & fill_next) ? fill_entry_next : '0;
    s1_slot_set <= set_next;
    s1_fill_way <= fill_way_next;
    desc_address <= clear_active ? clear_address : (grant_mgmt ? desc_key : key_next);
    way_address <= clear_active ? clear_address : set_next;
  end

  // The descriptor word is zero from reset until the first command, which covers the clear
  assign desc_write_data = desc_word;
  assign way_write_data = s1_fill_entry;

  // S1: GRANTED LENGTH AND NEXT PAGE, SRAMS ACCESSED
  logic [7:0] s1_key;
  logic [47:0] s1_va;
  logic [12:0] s1_length;
  logic [12:0] s1_room;
  logic [12:0] s1_granted;
  logic s1_length_bad;
  logic s1_lookup;
  logic s1_request_slot;

  assign s1_key = s1_request[PARK_KEY +: 8];
  assign s1_va = s1_request[PARK_VA +: 48];
  assign s1_length = s1_request[PARK_LENGTH +: 13];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] s1_room_sum;
  logic [64:0] s1_end_sum;
  logic [64:0] s1_page_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign s1_room_sum = fast_add(64'd4096, ~{52'd0, s1_va[11:0]}, 1'b1);
  assign s1_end_sum = fast_add({51'd0, s1_length}, {52'd0, s1_va[11:0]}, 1'b0);
  assign s1_page_sum = fast_add({28'd0, s1_va[47:12]}, 64'd0, 1'b1);
  assign s1_room = s1_room_sum[12:0];
  assign s1_granted = (s1_end_sum[13:12] == 2'd0) ? s1_length : s1_room;
  assign s1_length_bad = (s1_length == 13'd0) | (s1_length > 13'd4096);
  assign s1_lookup = (s1_slot == SLOT_LOOKUP);
  assign s1_request_slot = s1_lookup | (s1_slot == SLOT_COMPLETE);
  assign s1_fill_now = s1_fill_entry[WAY_VALID_BIT];

  assign write_valid = s1_lookup & ~s1_replay;
  assign write_index = s1_index;
  assign write_data = s1_request;

  assign fill_valid = s1_fill_now;
  assign fill_set = s1_slot_set;
  assign fill_way = s1_fill_way;

  // Descriptor writes reach S2 to S4 as a kill of the same key: those slots read the old word,
  // so they end with KEY and allocate nothing.
  logic s2_kill_next;
  logic s3_kill_next;
  logic s4_kill_next;

  // S2 REGISTERS
  logic [2:0] s2_slot;
  logic s2_kill;
  logic [INDEX_BITS-1:0] s2_index;
  logic s2_replay;
  logic [WALK_BITS-1:0] s2_walk;
  logic s2_first;
  logic [15:0] s2_tag;
  logic [1:0] s2_port;
  logic [7:0] s2_key;
  logic [7:0] s2_key_byte;
  logic s2_key_high;
  logic [47:0] s2_va;
  logic s2_va_high;
  logic s2_length_bad;
  logic [12:0] s2_granted;
  logic s2_write;
  logic [7:0] s2_set;
  logic [36:0] s2_next_page;                // va page + 1

  assign s2_kill_next = desc_write_grant & s1_request_slot & (s1_key == desc_key);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_slot <= SLOT_NONE;
      s2_kill <= 1'b0;
    end else begin
      s2_slot <= s1_slot;
      s2_kill <= s2_kill_next;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_index <= s1_index;
    s2_replay <= s1_replay;
    s2_walk <= s1_walk;
    s2_first <= s1_first;
    s2_tag <= s1_request[PARK_TAG +: 16];
    s2_port <= s1_request[PARK_PORT +: 2];
    s2_key <= s1_key;
    s2_key_byte <= s1_request[PARK_KEY_BYTE +: 8];
    s2_key_high <= s1_request[PARK_KEY_HIGH];
    s2_va <= s1_va;
    s2_va_high <= s1_request[PARK_VA_HIGH];
    s2_length_bad <= s1_length_bad;
    s2_granted <= s1_granted;
    s2_write <= s1_request[PARK_WRITE];
    s2_set <= s1_slot_set;
    s2_next_page <= s1_page_sum[36:0];
  end

  // S2: SRAM READ DATA REGISTERED, FILL FORWARDED
  // The request-only parts of the bounds check are prepared here: the end of the granted
  // range, and the page number less 2^20 that the page index overflow compares with.
  logic [48:0] s2_va_end;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] s2_offset_sum;
  logic [64:0] s2_far_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] s2_forward;
  logic s2_request_slot;

  assign s2_offset_sum = fast_add({52'd0, s2_va[11:0]}, {51'd0, s2_granted}, 1'b0);
  assign s2_va_end = {s2_offset_sum[12] ? s2_next_page : {1'b0, s2_va[47:12]}, s2_offset_sum[11:0]};
  assign s2_far_sum = fast_add({48'd0, s2_va[47:32]}, {64{1'b1}}, 1'b0);
  assign s2_request_slot = (s2_slot == SLOT_LOOKUP) | (s2_slot == SLOT_COMPLETE);
  assign s3_kill_next = s2_kill | (desc_write_grant & s2_request_slot & (s2_key == desc_key));

  // A fill in S1 writes the way after this slot read it, so the register takes the fill instead
  assign s2_forward[0] = s1_fill_now & (s1_slot_set == s2_set) & ~s1_fill_way;
  assign s2_forward[1] = s1_fill_now & (s1_slot_set == s2_set) & s1_fill_way;

  // S3 REGISTERS
  logic [2:0] s3_slot;
  logic s3_kill;
  logic [INDEX_BITS-1:0] s3_index;
  logic s3_replay;
  logic [WALK_BITS-1:0] s3_walk;
  logic s3_first;
  logic [15:0] s3_tag;
  logic [1:0] s3_port;
  logic [7:0] s3_key;
  logic [7:0] s3_key_byte;
  logic s3_key_high;
  logic [47:0] s3_va;
  logic s3_va_high;
  logic s3_length_bad;
  logic [12:0] s3_granted;
  logic s3_write;
  logic [7:0] s3_set;
  logic [48:0] s3_va_end;
  logic [35:0] s3_far_page;               // va page - 2^20
  logic s3_far_valid;                     // va page >= 2^20
  logic [63:0] s3_way [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_slot <= SLOT_NONE;
      s3_kill <= 1'b0;
    end else begin
      s3_slot <= s2_slot;
      s3_kill <= s3_kill_next;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_index <= s2_index;
    s3_replay <= s2_replay;
    s3_walk <= s2_walk;
    s3_first <= s2_first;
    s3_tag <= s2_tag;
    s3_port <= s2_port;
    s3_key <= s2_key;
    s3_key_byte <= s2_key_byte;
    s3_key_high <= s2_key_high;
    s3_va <= s2_va;
    s3_va_high <= s2_va_high;
    s3_length_bad <= s2_length_bad;
    s3_granted <= s2_granted;
    s3_write <= s2_write;
    s3_set <= s2_set;
    s3_va_end <= s2_va_end;
    s3_far_page <= {s2_far_sum[15:0], s2_va[31:12]};
    s3_far_valid <= s2_far_sum[64];
    s3_desc <= desc_read_data;
    s3_way[0] <= s2_forward[0] ? s1_fill_entry : way0_read_data;
    s3_way[1] <= s2_forward[1] ? s1_fill_entry : way1_read_data;
  end

  // S3: CHECKS, PAGE INDEX, TAG COMPARE
  logic desc_valid;
  logic [2:0] desc_gen;
  logic [7:0] desc_key_byte;
  logic desc_read_ok;
  logic desc_write_ok;
  logic [47:0] desc_base;
  logic [31:0] desc_length;
  logic [31:0] desc_root;
  logic key_fail;
  logic access_fail;
  logic below_base;
  logic [63:0] end_half;
  logic [63:0] end_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] base_sum;
  logic [64:0] page_sum;
  logic [64:0] overflow_sum;
  logic [64:0] end_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] page_index;
  logic page_overflow;
  logic past_end;
  logic bounds_fail;
  logic [63:0] s3_fill_entry;
  logic [2:0] s3_match;
  logic s3_hit;
  logic s3_hit_way;
  logic s3_hit_stored;
  logic s3_lookup;
  logic s3_complete;

  assign desc_valid = s3_desc[DESC_VALID_BIT];
  assign desc_gen = s3_desc[DESC_GEN_LSB +: 3];
  assign desc_key_byte = s3_desc[DESC_KEYBYTE_LSB +: 8];
  assign desc_read_ok = s3_desc[DESC_READ_BIT];
  assign desc_write_ok = s3_desc[DESC_WRITE_BIT];
  assign desc_base = s3_desc[DESC_BASE_LSB +: 48];
  assign desc_length = s3_desc[DESC_LENGTH_LSB +: 32];
  assign desc_root = s3_desc[DESC_ROOT_LSB +: 32];
  assign s3_lookup = (s3_slot == SLOT_LOOKUP);
  assign s3_complete = (s3_slot == SLOT_COMPLETE);

  assign key_fail = s3_key_high | ~desc_valid | (desc_key_byte != s3_key_byte);
  assign access_fail = s3_write ? ~desc_write_ok : ~desc_read_ok;

  // va < base
  assign base_sum = fast_add({16'd0, s3_va}, ~{16'd0, desc_base}, 1'b1);
  assign below_base = ~base_sum[64];

  // Page index, and index >= 2^20 as va page - 2^20 >= base page. A va page below the
  // base page is caught by below_base.
  assign page_sum = fast_add({44'd0, s3_va[31:12]}, ~{44'd0, desc_base[31:12]}, 1'b1);
  assign page_index = page_sum[19:0];
  assign overflow_sum = fast_add({28'd0, s3_far_page}, ~{28'd0, desc_base[47:12]}, 1'b1);
  assign page_overflow = s3_far_valid & overflow_sum[64];

  // va + granted > base + length, as the sign of base + length - va_end, carry-saved
  assign end_half = {16'd0, desc_base} ^ {32'd0, desc_length} ^ ~{15'd0, s3_va_end};
  assign end_carry = {(({15'd0, desc_base} & {31'd0, desc_length})
                     | ({15'd0, desc_base} & ~{14'd0, s3_va_end})
                     | ({31'd0, desc_length} & ~{14'd0, s3_va_end})), 1'b0};
  assign end_sum = fast_add(end_half, end_carry, 1'b1);
  assign past_end = end_sum[63];
  assign bounds_fail = s3_va_high | s3_length_bad | below_base | page_overflow | past_end;

  // The outcome leaves S3 as separate fail bits and is encoded in S4, off the bounds arithmetic
  localparam int FAIL_DISABLED = 0;
  localparam int FAIL_KEY = 1;
  localparam int FAIL_ACCESS = 2;
  localparam int FAIL_BOUNDS = 3;
  localparam int FAIL_WALK = 4;

  logic [4:0] s3_fail;

  always_comb begin
    s3_fail = '0;
    if (s3_complete) begin
      s3_fail[FAIL_KEY] = walk_stale[s3_walk];
      s3_fail[FAIL_WALK] = walk_error[s3_walk];
    end else begin
      s3_fail[FAIL_DISABLED] = ~enable;
      s3_fail[FAIL_KEY] = key_fail;
      s3_fail[FAIL_ACCESS] = access_fail;
      s3_fail[FAIL_BOUNDS] = bounds_fail;
    end
  end

  // An entry holds va page - base page, so the compare checks entry page + base page == va page
  // bit by bit without a carry chain.
  function automatic logic page_equal(input logic [19:0] entry_page, input logic [19:0] base_page,
                                      input logic [19:0] va_page);
    logic [19:0] carry_needed;
    logic [19:0] carry_made;
    carry_needed = entry_page ^ base_page ^ va_page;
    carry_made[0] = 1'b0;
    carry_made[19:1] = (entry_page[18:0] & base_page[18:0])
                     | ((entry_page[18:0] | base_page[18:0]) & ~va_page[18:0]);
    page_equal = (carry_needed == carry_made);
  endfunction

  function automatic logic entry_hit(input logic [63:0] entry, input logic [2:0] gen, input logic [7:0] key,
                                     input logic [19:0] base_page, input logic [19:0] va_page);
    entry_hit = entry[WAY_VALID_BIT]
              & (entry[WAY_GEN_LSB +: 3] == gen)
              & (entry[WAY_KEY_LSB +: 8] == key)
              & page_equal(entry[WAY_PAGE_LSB +: 20], base_page, va_page);
  endfunction

  // A fill in S1 this cycle is compared too, since this slot read the way before it
  assign s3_fill_entry = s1_fill_entry;
  assign s3_match[0] = entry_hit(s3_way[0], desc_gen, s3_key, desc_base[31:12], s3_va[31:12]);
  assign s3_match[1] = entry_hit(s3_way[1], desc_gen, s3_key, desc_base[31:12], s3_va[31:12]);
  assign s3_match[2] = s1_fill_now & (s1_slot_set == s3_set)
                     & entry_hit(s3_fill_entry, desc_gen, s3_key, desc_base[31:12], s3_va[31:12]);
  assign s3_hit = |s3_match;
  assign s3_hit_way = s3_match[1];
  assign s3_hit_stored = s3_match[0] | s3_match[1];

  assign s4_kill_next = s3_kill | (desc_write_grant & (s3_lookup | s3_complete) & (s3_key == desc_key));

  assign s3_desc_read = (s3_slot == SLOT_DESC_READ);
  assign s3_sweep_read = (s3_slot == SLOT_SWEEP_READ);
  assign s3_way_valid = {s3_way[1][WAY_VALID_BIT], s3_way[0][WAY_VALID_BIT]};
  assign s3_way_key = {s3_way[1][WAY_KEY_LSB +: 8], s3_way[0][WAY_KEY_LSB +: 8]};

  // S4 REGISTERS
  logic [2:0] s4_slot;
  logic s4_kill;
  logic [INDEX_BITS-1:0] s4_index;
  logic s4_replay;
  logic [WALK_BITS-1:0] s4_walk;
  logic s4_first;
  logic [15:0] s4_tag;
  logic [1:0] s4_port;
  logic [7:0] s4_key;
  logic [11:0] s4_offset;
  logic [12:0] s4_granted;
  logic [4:0] s4_fail;
  logic s4_hit;
  logic [2:0] s4_match;                     // way 0 or completion, way 1, fill in S1
  logic s4_hit_way;
  logic s4_hit_stored;
  logic [31:0] s4_candidate [3];
  logic [19:0] s4_page;
  logic [2:0] s4_gen;
  logic [7:0] s4_set;
  logic [31:0] s4_root;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s4_slot <= SLOT_NONE;
      s4_kill <= 1'b0;
    end else begin
      s4_slot <= s3_slot;
      s4_kill <= s4_kill_next;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_index <= s3_index;
    s4_replay <= s3_replay;
    s4_walk <= s3_walk;
    s4_first <= s3_first;
    s4_tag <= s3_tag;
    s4_port <= s3_port;
    s4_key <= s3_key;
    s4_offset <= s3_va[11:0];
    s4_granted <= s3_granted;
    s4_fail <= s3_fail;
    s4_hit <= s3_complete | s3_hit;
    s4_match <= s3_complete ? 3'b001 : s3_match;
    s4_hit_way <= s3_hit_way;
    s4_hit_stored <= s3_lookup & s3_hit_stored;
    s4_candidate[0] <= s3_complete ? walk_frame[s3_walk*32 +: 32] : s3_way[0][WAY_FRAME_LSB +: 32];
    s4_candidate[1] <= s3_way[1][WAY_FRAME_LSB +: 32];
    s4_candidate[2] <= s3_fill_entry[WAY_FRAME_LSB +: 32];
    s4_page <= page_index;
    s4_gen <= desc_gen;
    s4_set <= s3_set;
    s4_root <= desc_root;
  end

  // S4: HIT RESULT, OR THE MISS GOES TO THE IN-FLIGHT CHECK
  logic s4_lookup;
  logic s4_complete;
  logic s4_failed;
  logic s4_produce;
  logic [3:0] result_status;
  logic result_ok;
  logic [31:0] s4_frame;

  assign s4_lookup = (s4_slot == SLOT_LOOKUP);
  assign s4_complete = (s4_slot == SLOT_COMPLETE);
  assign s4_failed = |s4_fail;
  assign s4_produce = s4_complete | (s4_lookup & (s4_kill | s4_failed | s4_hit));

  assign check_valid = s4_lookup & ~s4_kill & ~s4_failed & ~s4_hit;
  assign check_key = s4_key;
  assign check_page = s4_page;
  assign check_gen = s4_gen;
  assign check_set = s4_set;
  assign check_replay = s4_lookup & s4_replay;

  // The directory spans four frames from the root, so the walker gets the frame of its line
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] directory_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign directory_sum = fast_add({32'd0, s4_root}, {62'd0, s4_page[19:18]}, 1'b0);
  assign alloc_root = directory_sum[31:0];

  assign park_valid = check_valid;
  assign park_linked = check_merge | check_alloc;
  assign park_index = s4_index;
  assign park_walk = check_walk;
  assign release_valid = s4_produce;
  assign release_index = s4_index;
  assign reserve_clear = s4_lookup & s4_replay;
  assign result_return = check_valid;

  assign complete_done = s4_complete;
  assign complete_done_walk = s4_walk;
  assign complete_first = s4_first;

  always_comb begin
    if (s4_fail[FAIL_DISABLED]) begin
      result_status = STATUS_DISABLED;
    end else if (s4_kill || s4_fail[FAIL_KEY]) begin
      result_status = STATUS_KEY;
    end else if (s4_fail[FAIL_ACCESS]) begin
      result_status = STATUS_ACCESS;
    end else if (s4_fail[FAIL_BOUNDS]) begin
      result_status = STATUS_BOUNDS;
    end else if (s4_fail[FAIL_WALK]) begin
      result_status = STATUS_WALK_ERROR;
    end else begin
      result_status = STATUS_OK;
    end
  end

  assign result_ok = (result_status == STATUS_OK);

  // At most one candidate holds the page, so the frames are merged without priority
  assign s4_frame = ({32{s4_match[0]}} & s4_candidate[0])
                  | ({32{s4_match[1]}} & s4_candidate[1])
                  | ({32{s4_match[2]}} & s4_candidate[2]);

  always_comb begin
    result_data = '0;
    result_data[RES_TAG_LSB +: 16] = s4_tag;
    result_data[RES_STATUS_LSB +: 4] = result_status;
    result_data[RES_PA_LSB +: 44] = result_ok ? {s4_frame, s4_offset} : 44'd0;
    result_data[RES_LEN_LSB +: 13] = result_ok ? s4_granted : 13'd0;
    result_data[97:96] = s4_port;
  end

  assign result_valid = s4_produce;
  assign result_epoch = epoch;

  assign stat_hit = s4_lookup & s4_hit & result_ok & ~s4_replay;
  assign stat_miss = check_valid & ~s4_replay;
  assign stat_error = s4_produce & ~result_ok;

  // LRU
  logic lru_hit;

  assign lru_hit = s4_lookup & s4_hit_stored;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      if (lru_hit) begin
        lru[s4_set] <= ~s4_hit_way;
      end
      if (s1_fill_now) begin
        lru[s1_slot_set] <= ~s1_fill_way;
      end
    end
  end

endmodule
