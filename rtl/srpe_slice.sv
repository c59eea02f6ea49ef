// Translation slice: key lookup, translation cache and page walker for 256 keys.
module srpe_slice
  import srpe_pkg::*;
(
  input  logic           core_clk,
  input  logic           rst_n,              // synchronous, from the top's reset tree
  input  logic [2:0]     slice_id,
  input  logic           req_valid,
  input  logic [129:0]   req_data,           // {port[1:0], request[127:0]}
  output logic           req_credit,
  output logic           res_valid,
  output logic [97:0]    res_data,           // {port[1:0], result[95:0]}
  output logic           res_epoch,
  input  logic           res_credit,
  output logic           walk_req_valid,
  output logic [47:0]    walk_req_data,      // {walk[3:0], address[43:0]}
  input  logic           walk_req_credit,
  input  logic           walk_rsp_valid,
  input  logic [6:0]     walk_rsp_tag,       // {slice[2:0], walk[3:0]}
  input  logic           walk_rsp_error,
  input  logic [255:0]   walk_rsp_data,
  input  logic           mgmt_valid,
  input  logic [1:0]     mgmt_op,
  input  logic [10:0]    mgmt_key,
  input  logic [127:0]   mgmt_desc,
  output logic           mgmt_ack,
  output logic           mgmt_ready,
  input  logic           cfg_enable,
  output logic [3:0]     stat_pulse,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [1:0]     scan_in,
  output logic [1:0]     scan_out
);

  // Outstanding walks, the sizing parameter of the slice (4 to 12)
  localparam int WALKS = 8;
  localparam int WALK_BITS = $clog2(WALKS);
  localparam int MISS_ENTRIES = 16;
  localparam int MISS_BITS = $clog2(MISS_ENTRIES);
  localparam int PARKED_BITS = 98;

  // Scan chains are stitched by the flow, and the slice has no reset synchronizer for test_mode
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_test;
  assign unused_test = test_mode ^ scan_in[0] ^ scan_in[1];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // SRAM PORTS
  logic desc_chip_enable;
  logic desc_write_enable;
  logic [7:0] desc_address;
  logic [127:0] desc_write_data;
  logic [127:0] desc_read_data;
  logic [1:0] way_chip_enable;
  logic [1:0] way_write_enable;
  logic [7:0] way_address;
  logic [63:0] way_write_data;
  logic [63:0] way0_read_data;
  logic [63:0] way1_read_data;

  // PIN SIDE
  logic clear_active;
  logic [7:0] clear_address;
  logic clear_done;
  logic in_valid;
  logic [129:0] in_data;
  logic in_take;
  logic result_credit_ok;
  logic result_take;
  logic result_return;
  logic result_valid;
  logic [97:0] result_data;
  logic result_epoch;
  logic walk_credit_ok;
  logic walk_issue;
  logic [47:0] walk_issue_data;
  logic walk_issue_directory;
  logic rsp_valid;
  logic [3:0] rsp_walk;
  logic rsp_error;
  logic [255:0] rsp_data;
  logic enable;
  logic stat_hit;
  logic stat_miss;
  logic stat_error;
  logic [3:0] stat_event;

  // MISS BUFFER
  logic free_valid;
  logic [MISS_BITS-1:0] free_index;
  logic claim;
  logic write_valid;
  logic [MISS_BITS-1:0] write_index;
  logic [PARKED_BITS-1:0] write_data;
  logic [MISS_BITS-1:0] read_index;
  logic [PARKED_BITS-1:0] read_data;
  logic complete_valid;
  logic [MISS_BITS-1:0] complete_index;
  logic [WALK_BITS-1:0] complete_walk;
  logic [7:0] complete_set;
  logic complete_take;
  logic replay_valid;
  logic [MISS_BITS-1:0] replay_index;
  logic replay_take;
  logic reserve_valid;
  logic [WALK_BITS-1:0] reserve_walk;
  logic reserve_clear;
  logic alloc_open;
  logic park_valid;
  logic park_linked;
  logic [MISS_BITS-1:0] park_index;
  logic [WALK_BITS-1:0] park_walk;
  logic release_valid;
  logic [MISS_BITS-1:0] release_index;

  // WALKS
  logic check_valid;
  logic [7:0] check_key;
  logic [19:0] check_page;
  logic [2:0] check_gen;
  logic [7:0] check_set;
  logic check_replay;
  logic check_merge;
  logic check_alloc;
  logic [WALK_BITS-1:0] check_walk;
  logic [31:0] alloc_root;
  logic complete_done;
  logic [WALK_BITS-1:0] complete_done_walk;
  logic complete_first;
  logic fill_take;
  logic [WALK_BITS-1:0] fill_walk;
  logic stale_valid;
  logic [7:0] stale_key;
  logic [WALKS-1:0] walk_live;
  logic [WALKS-1:0] walk_stale;
  logic [WALKS-1:0] walk_filled;
  logic [WALKS*8-1:0] walk_key;
  logic [WALKS*20-1:0] walk_page;
  logic [WALKS*3-1:0] walk_gen;
  logic [WALKS*8-1:0] walk_set;
  logic [WALKS-1:0] walk_done;
  logic [WALKS-1:0] walk_error;
  logic [WALKS*32-1:0] walk_frame;

  // COMMANDS AND SWEEP
  logic epoch;
  logic desc_read_request;
  logic desc_write_request;
  logic [7:0] desc_key;
  logic [127:0] desc_word;
  logic desc_read_grant;
  logic desc_write_grant;
  logic s3_desc_read;
  logic [127:0] s3_desc;
  logic sweep_read_request;
  logic sweep_write_request;
  logic sweep_due;
  logic [7:0] sweep_set;
  logic [1:0] sweep_mask;
  logic sweep_read_grant;
  logic sweep_write_grant;
  logic s3_sweep_read;
  logic [1:0] s3_way_valid;
  logic [15:0] s3_way_key;
  logic fill_valid;
  logic [7:0] fill_set;
  logic fill_way;

  always_comb begin
    stat_event = '0;
    stat_event[STAT_HIT] = stat_hit;
    stat_event[STAT_MISS] = stat_miss;
    stat_event[STAT_WALK] = walk_issue_directory;
    stat_event[STAT_ERROR] = stat_error;
  end

  slice_io u_slice_io (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id),
    .clear_done       (clear_done),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_credit       (req_credit),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_take          (in_take),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_epoch        (res_epoch),
    .res_credit       (res_credit),
    .result_credit_ok (result_credit_ok),
    .result_take      (result_take),
    .result_return    (result_return),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_epoch     (result_epoch),
    .walk_req_valid   (walk_req_valid),
    .walk_req_data    (walk_req_data),
    .walk_req_credit  (walk_req_credit),
    .walk_credit_ok   (walk_credit_ok),
    .walk_issue       (walk_issue),
    .walk_issue_data  (walk_issue_data),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_tag     (walk_rsp_tag),
    .walk_rsp_error   (walk_rsp_error),
    .walk_rsp_data    (walk_rsp_data),
    .rsp_valid        (rsp_valid),
    .rsp_walk         (rsp_walk),
    .rsp_error        (rsp_error),
    .rsp_data         (rsp_data),
    .cfg_enable       (cfg_enable),
    .enable           (enable),
    .stat_event       (stat_event),
    .stat_pulse       (stat_pulse)
  );

  slice_lookup #(
    .WALKS      (WALKS),
    .ENTRIES    (MISS_ENTRIES),
    .ENTRY_BITS (PARKED_BITS)
  ) u_lookup (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .desc_chip_enable    (desc_chip_enable),
    .desc_write_enable   (desc_write_enable),
    .desc_address        (desc_address),
    .desc_write_data     (desc_write_data),
    .desc_read_data      (desc_read_data),
    .way_chip_enable     (way_chip_enable),
    .way_write_enable    (way_write_enable),
    .way_address         (way_address),
    .way_write_data      (way_write_data),
    .way0_read_data      (way0_read_data),
    .way1_read_data      (way1_read_data),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .enable              (enable),
    .epoch               (epoch),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_take             (in_take),
    .result_credit_ok    (result_credit_ok),
    .result_take         (result_take),
    .result_return       (result_return),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_epoch        (result_epoch),
    .stat_hit            (stat_hit),
    .stat_miss           (stat_miss),
    .stat_error          (stat_error),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .claim               (claim),
    .write_valid         (write_valid),
    .write_index         (write_index),
    .write_data          (write_data),
    .read_index          (read_index),
    .read_data           (read_data),
    .complete_valid      (complete_valid),
    .complete_index      (complete_index),
    .complete_walk       (complete_walk),
    .complete_set        (complete_set),
    .complete_take       (complete_take),
    .replay_valid        (replay_valid),
    .replay_index        (replay_index),
    .replay_take         (replay_take),
    .reserve_clear       (reserve_clear),
    .park_valid          (park_valid),
    .park_linked         (park_linked),
    .park_index          (park_index),
    .park_walk           (park_walk),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .check_valid         (check_valid),
    .check_key           (check_key),
    .check_page          (check_page),
    .check_gen           (check_gen),
    .check_set           (check_set),
    .check_replay        (check_replay),
    .check_merge         (check_merge),
    .check_alloc         (check_alloc),
    .check_walk          (check_walk),
    .alloc_root          (alloc_root),
    .complete_done       (complete_done),
    .complete_done_walk  (complete_done_walk),
    .complete_first      (complete_first),
    .fill_take           (fill_take),
    .fill_walk           (fill_walk),
    .walk_stale          (walk_stale),
    .walk_filled         (walk_filled),
    .walk_key            (walk_key),
    .walk_page           (walk_page),
    .walk_gen            (walk_gen),
    .walk_error          (walk_error),
    .walk_frame          (walk_frame),
    .desc_read_request   (desc_read_request),
    .desc_write_request  (desc_write_request),
    .desc_key            (desc_key),
    .desc_word           (desc_word),
    .desc_read_grant     (desc_read_grant),
    .desc_write_grant    (desc_write_grant),
    .s3_desc_read        (s3_desc_read),
    .s3_desc             (s3_desc),
    .sweep_read_request  (sweep_read_request),
    .sweep_write_request (sweep_write_request),
    .sweep_due           (sweep_due),
    .sweep_set           (sweep_set),
    .sweep_mask          (sweep_mask),
    .sweep_read_grant    (sweep_read_grant),
    .sweep_write_grant   (sweep_write_grant),
    .s3_sweep_read       (s3_sweep_read),
    .s3_way_valid        (s3_way_valid),
    .s3_way_key          (s3_way_key),
    .fill_valid          (fill_valid),
    .fill_set            (fill_set),
    .fill_way            (fill_way)
  );

  walk_table #(
    .WALKS   (WALKS),
    .WAITERS (MISS_ENTRIES)
  ) u_walk_table (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .check_valid    (check_valid),
    .check_key      (check_key),
    .check_page     (check_page),
    .check_gen      (check_gen),
    .check_set      (check_set),
    .check_replay   (check_replay),
    .alloc_open     (alloc_open),
    .check_merge    (check_merge),
    .check_alloc    (check_alloc),
    .check_walk     (check_walk),
    .reserve_valid  (reserve_valid),
    .reserve_walk   (reserve_walk),
    .complete_valid (complete_done),
    .complete_walk  (complete_done_walk),
    .complete_first (complete_first),
    .fill_take      (fill_take),
    .fill_walk      (fill_walk),
    .stale_valid    (stale_valid),
    .stale_key      (stale_key),
    .walk_live      (walk_live),
    .walk_stale     (walk_stale),
    .walk_filled    (walk_filled),
    .walk_key       (walk_key),
    .walk_page      (walk_page),
    .walk_gen       (walk_gen),
    .walk_set       (walk_set)
  );

  miss_buffer #(
    .WALKS      (WALKS),
    .ENTRIES    (MISS_ENTRIES),
    .ENTRY_BITS (PARKED_BITS)
  ) u_miss_buffer (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .claim          (claim),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_data     (write_data),
    .read_index     (read_index),
    .read_data      (read_data),
    .walk_live      (walk_live),
    .walk_done      (walk_done),
    .walk_set       (walk_set),
    .complete_valid (complete_valid),
    .complete_index (complete_index),
    .complete_walk  (complete_walk),
    .complete_set   (complete_set),
    .complete_take  (complete_take),
    .replay_valid   (replay_valid),
    .replay_index   (replay_index),
    .replay_take    (replay_take),
    .reserve_valid  (reserve_valid),
    .reserve_walk   (reserve_walk),
    .reserve_clear  (reserve_clear),
    .alloc_open     (alloc_open),
    .park_valid     (park_valid),
    .park_linked    (park_linked),
    .park_index     (park_index),
    .park_walk      (park_walk),
    .release_valid  (release_valid),
    .release_index  (release_index)
  );

  page_walker #(
    .WALKS (WALKS)
  ) u_page_walker (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (check_alloc),
    .alloc_walk      (check_walk),
    .alloc_root      (alloc_root),
    .walk_live       (walk_live),
    .walk_stale      (walk_stale),
    .walk_page       (walk_page),
    .walk_done       (walk_done),
    .walk_error      (walk_error),
    .walk_frame      (walk_frame),
    .issue_credit    (walk_credit_ok),
    .issue_valid     (walk_issue),
    .issue_data      (walk_issue_data),
    .issue_directory (walk_issue_directory),
    .rsp_valid       (rsp_valid),
    .rsp_walk        (rsp_walk),
    .rsp_error       (rsp_error),
    .rsp_data        (rsp_data)
  );

  slice_mgmt u_slice_mgmt (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slice_id            (slice_id),
    .mgmt_valid          (mgmt_valid),
    .mgmt_op             (mgmt_op),
    .mgmt_key            (mgmt_key),
    .mgmt_desc           (mgmt_desc),
    .mgmt_ack            (mgmt_ack),
    .mgmt_ready          (mgmt_ready),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .clear_done          (clear_done),
    .desc_read_request   (desc_read_request),
    .desc_write_request  (desc_write_request),
    .desc_key            (desc_key),
    .desc_word           (desc_word),
    .desc_read_grant     (desc_read_grant),
    .desc_write_grant    (desc_write_grant),
    .s3_desc_read        (s3_desc_read),
    .s3_desc             (s3_desc),
    .stale_valid         (stale_valid),
    .stale_key           (stale_key),
    .epoch               (epoch),
    .sweep_read_request  (sweep_read_request),
    .sweep_write_request (sweep_write_request),
    .sweep_due           (sweep_due),
    .sweep_set           (sweep_set),
    .sweep_mask          (sweep_mask),
    .sweep_read_grant    (sweep_read_grant),
    .sweep_write_grant   (sweep_write_grant),
    .s3_sweep_read       (s3_sweep_read),
    .s3_way_valid        (s3_way_valid),
    .s3_way_key          (s3_way_key),
    .fill_valid          (fill_valid),
    .fill_set            (fill_set),
    .fill_way            (fill_way)
  );

  // SRAMS
  mem_desc mem_desc (
    .clk          (core_clk),
    .chip_enable  (desc_chip_enable),
    .write_enable (desc_write_enable),
    .address      (desc_address),
    .write_data   (desc_write_data),
    .read_data    (desc_read_data)
  );

  mem_way mem_way0 (
    .clk          (core_clk),
    .chip_enable  (way_chip_enable[0]),
    .write_enable (way_write_enable[0]),
    .address      (way_address),
    .write_data   (way_write_data),
    .read_data    (way0_read_data)
  );

  mem_way mem_way1 (
    .clk          (core_clk),
    .chip_enable  (way_chip_enable[1]),
    .write_enable (way_write_enable[1]),
    .address      (way_address),
    .write_data   (way_write_data),
    .read_data    (way1_read_data)
  );

endmodule
