// SRAM clear, descriptor commands and the invalidation sweep of one slice.
module slice_mgmt
  import srpe_pkg::*;
(
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [2:0]     slice_id,

  input  logic           mgmt_valid,
  input  logic [1:0]     mgmt_op,
  input  logic [10:0]    mgmt_key,
  input  logic [127:0]   mgmt_desc,
  output logic           mgmt_ack,
  output logic           mgmt_ready,

  output logic           clear_active,
  output logic [7:0]     clear_address,
  output logic           clear_done,

  output logic           desc_read_request,
  output logic           desc_write_request,
  output logic [7:0]     desc_key,
  output logic [127:0]   desc_word,
  input  logic           desc_read_grant,
  input  logic           desc_write_grant,
  input  logic           s3_desc_read,
  input  logic [127:0]   s3_desc,

  output logic           stale_valid,
  output logic [7:0]     stale_key,
  output logic           epoch,

  output logic           sweep_read_request,
  output logic           sweep_write_request,
  output logic           sweep_due,
  output logic [7:0]     sweep_set,
  output logic [1:0]     sweep_mask,
  input  logic           sweep_read_grant,
  input  logic           sweep_write_grant,
  input  logic           s3_sweep_read,
  input  logic [1:0]     s3_way_valid,
  input  logic [15:0]    s3_way_key,
  input  logic           fill_valid,            // fill in S1
  input  logic [7:0]     fill_set,
  input  logic           fill_way
);

  // SRAM CLEAR
  logic [7:0] clear_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == 8'd255) begin
        clear_done <= 1'b1;
      end
    end
  end

  assign clear_active = ~clear_done;
  assign clear_address = clear_count;
  assign mgmt_ready = clear_done;

  // COMMAND SEQUENCE
  localparam logic [2:0] COMMAND_IDLE = 3'd0;
  localparam logic [2:0] COMMAND_READ = 3'd1;
  localparam logic [2:0] COMMAND_READ_WAIT = 3'd2;
  localparam logic [2:0] COMMAND_HOLD = 3'd3;
  localparam logic [2:0] COMMAND_WRITE = 3'd4;
  localparam logic [2:0] COMMAND_DRAIN = 3'd5;

  logic [2:0] command_state;
  logic [2:0] drain_count;
  logic invalidate_op;
  logic invalidating;                       // the write clears a valid descriptor or is an invalidation
  logic write_in_s1;
  logic addressed;
  logic accept;
  logic old_valid;
  logic [2:0] old_gen;
  logic sweep_busy_key;

  logic [255:0] pending;
  logic [255:0] active;

  assign addressed = (mgmt_key[2:0] == slice_id) & ((mgmt_op == MGMT_WRITE_DESC) | (mgmt_op == MGMT_INVALIDATE));
  assign accept = mgmt_valid & addressed & (command_state == COMMAND_IDLE);
  assign old_valid = s3_desc[DESC_VALID_BIT];
  assign old_gen = s3_desc[DESC_GEN_LSB +: 3];
  assign sweep_busy_key = pending[desc_key] | active[desc_key];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      drain_count <= '0;
      invalidate_op <= 1'b0;
      invalidating <= 1'b0;
      write_in_s1 <= 1'b0;
      mgmt_ack <= 1'b0;
      desc_key <= '0;
    end else begin
      mgmt_ack <= 1'b0;
      write_in_s1 <= desc_write_grant;
      case (command_state)
        COMMAND_IDLE: begin
          if (accept) begin
            command_state <= COMMAND_READ;
            invalidate_op <= (mgmt_op == MGMT_INVALIDATE);
            desc_key <= mgmt_key[10:3];
          end else if (mgmt_valid) begin
            mgmt_ack <= 1'b1;
          end
        end
        COMMAND_READ: begin
          if (desc_read_grant) begin
            command_state <= COMMAND_READ_WAIT;
          end
        end
        COMMAND_READ_WAIT: begin
          if (s3_desc_read) begin
            command_state <= COMMAND_HOLD;
            invalidating <= invalidate_op | old_valid;
          end
        end
        COMMAND_HOLD: begin
          // An invalidation of a key still under its previous sweep waits, so the generation cannot wrap
          if (!invalidating || !sweep_busy_key) begin
            command_state <= COMMAND_WRITE;
          end
        end
        COMMAND_WRITE: begin
          if (desc_write_grant) begin
            command_state <= COMMAND_DRAIN;
            drain_count <= '0;
          end
        end
        COMMAND_DRAIN: begin
          // Acknowledge once the slot one behind the write has left S4
          drain_count <= drain_count + 1'b1;
          if (drain_count == 3'd4) begin
            command_state <= COMMAND_IDLE;
            mgmt_ack <= 1'b1;
          end
        end
        default: begin
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  assign desc_read_request = (command_state == COMMAND_READ);
  assign desc_write_request = (command_state == COMMAND_WRITE);

  // DESCRIPTOR WORD
  // The generation belongs to the hardware: the staged field is replaced by the stored one,
  // incremented when a valid descriptor is overwritten or a key is invalidated.
  logic word_load;
  logic word_gated_clk;
  logic [127:0] word_next;

  assign word_load = accept | ((command_state == COMMAND_READ_WAIT) & s3_desc_read);

  always_comb begin
    word_next = desc_word;
    // Reset opens the gate, and the zero word is what the SRAM clear writes
    if (!rst_n) begin
      word_next = '0;
    end else if (accept) begin
      word_next = mgmt_desc;
    end else if (invalidate_op) begin
      word_next = s3_desc;
      word_next[DESC_VALID_BIT] = 1'b0;
      word_next[DESC_GEN_LSB +: 3] = old_gen + 1'b1;
    end else begin
      word_next[DESC_GEN_LSB +: 3] = old_valid ? old_gen + 1'b1 : old_gen;
    end
  end

  clock_gate u_word_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_gated_clk)
  );

  always_ff @(posedge word_gated_clk) begin
    desc_word <= word_next;
  end

  // WRITE EFFECTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (write_in_s1) begin
      epoch <= ~epoch;
    end
  end

  assign stale_valid = write_in_s1 & invalidating;
  assign stale_key = desc_key;

  // SWEEP
  localparam logic [2:0] SWEEP_IDLE = 3'd0;
  localparam logic [2:0] SWEEP_READ = 3'd1;
  localparam logic [2:0] SWEEP_WAIT = 3'd2;
  localparam logic [2:0] SWEEP_LOOK = 3'd3;
  localparam logic [2:0] SWEEP_WRITE = 3'd4;

  logic [2:0] sweep_state;
  logic [1:0] read_valid;                   // way entries read by the sweep
  logic [15:0] read_key;
  logic [1:0] found;
  logic [1:0] cancel;
  logic [1:0] fill_hit;                     // fill in S1 on the set under sweep
  logic [3:0] tick;
  logic pass_start;
  logic pass_end;
  logic advance;
  logic [255:0] pending_set;

  // The OR of the pending bits is registered. Its one cycle of lag only delays a pass start.
  logic any_pending;

  assign pass_start = (sweep_state == SWEEP_IDLE) & any_pending;
  assign fill_hit[0] = fill_valid & (fill_set == sweep_set) & ~fill_way;
  assign fill_hit[1] = fill_valid & (fill_set == sweep_set) & fill_way;

  // A fill between the sweep read and its write has replaced that way, so it is left alone.
  // A fill in S1 in the cycle the write is granted is masked in S1 by the lookup.
  assign sweep_mask = found & ~cancel;
  assign sweep_read_request = (sweep_state == SWEEP_READ);
  assign sweep_write_request = (sweep_state == SWEEP_WRITE) & (|sweep_mask);
  assign advance = sweep_write_grant | ((sweep_state == SWEEP_WRITE) & ~(|sweep_mask));
  assign pass_end = advance & (sweep_set == 8'd255);

  always_comb begin
    pending_set = '0;
    pending_set[desc_key] = write_in_s1 & invalidating;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= '0;
      any_pending <= 1'b0;
      active <= '0;
      sweep_state <= SWEEP_IDLE;
      sweep_set <= '0;
      found <= '0;
      cancel <= '0;
      read_valid <= '0;
      read_key <= '0;
      tick <= '0;
      sweep_due <= 1'b0;
    end else begin
      pending <= (pass_start ? '0 : pending) | pending_set;
      any_pending <= |pending;
      tick <= tick + 1'b1;
      sweep_due <= (sweep_state != SWEEP_IDLE)
                 & ((sweep_due & ~sweep_read_grant & ~sweep_write_grant) | (tick == 4'd15));

      // The active bits clear the cycle after the pass, which keeps the grant off this wide bank
      if (pass_start) begin
        active <= pending;
      end else if (sweep_state == SWEEP_IDLE) begin
        active <= '0;
      end

      if (sweep_state == SWEEP_WAIT || sweep_state == SWEEP_LOOK || sweep_state == SWEEP_WRITE) begin
        cancel <= cancel | fill_hit;
      end

      case (sweep_state)
        SWEEP_IDLE: begin
          if (pass_start) begin
            sweep_state <= SWEEP_READ;
            sweep_set <= '0;
          end
        end
        SWEEP_READ: begin
          if (sweep_read_grant) begin
            sweep_state <= SWEEP_WAIT;
            cancel <= '0;
          end
        end
        SWEEP_WAIT: begin
          if (s3_sweep_read) begin
            sweep_state <= SWEEP_LOOK;
            read_valid <= s3_way_valid;
            read_key <= s3_way_key;
          end
        end
        SWEEP_LOOK: begin
          // The active bits are looked up a cycle after S3 to keep the 256-way select off that stage
          sweep_state <= SWEEP_WRITE;
          found[0] <= read_valid[0] & active[read_key[7:0]];
          found[1] <= read_valid[1] & active[read_key[15:8]];
        end
        SWEEP_WRITE: begin
          if (advance) begin
            sweep_state <= pass_end ? SWEEP_IDLE : SWEEP_READ;
            sweep_set <= sweep_set + 1'b1;
          end
        end
        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

endmodule
