module l2tlb_missq (
  input clk,
  input rst_n,
  input scan_en,

  input [3:0] miss_valid,
  input [319:0] miss_req,
  input [7:0] miss_port,
  input [3:0] miss_seen,
  input fill_written,
  input [3:0] lane_room,
  output [15:0] miss_count,

  output walk_valid,
  input walk_ready,
  output [3:0] walk_entry,
  output [1:0] walk_access,
  output [69:0] walk_key,

  input queue_freeze,
  input fill_valid,
  input [3:0] fill_entry,
  input [1:0] fill_size,
  input fill_global,
  input [69:0] fill_key,
  output fill_done,
  output fill_answered,
  output answer_pending,

  input stale_valid,
  input [1:0] stale_kind,
  input [69:0] stale_key,

  output queue_op_valid,
  output queue_op_replay,
  output [1:0] queue_op_port,
  output [7:0] queue_op_tag,
  output [1:0] queue_op_access,
  output [69:0] queue_op_key,
  input queue_op_taken
);

  reg reset_n_q;

  always @(posedge clk)
    reset_n_q <= rst_n;

  wire reset = ~reset_n_q;

  integer slot;

  wire [1:0] size = (fill_size == 2'd3) ? 2'd0 : fill_size;

  // miss fifos, one per lane
  wire [3:0] head_valid;
  wire [327:0] head_data;
  wire [3:0] head_seen;
  wire [3:0] head_pop;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_fifo
      l2tlb_missq_fifo u_fifo (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .push         (miss_valid[lane]),
        .push_data    ({miss_port[lane*2 +: 2], miss_req[lane*80 +: 80]}),
        .push_seen    (miss_seen[lane]),
        .fill_written (fill_written),
        .fill_key     (fill_key),
        .fill_size    (size),
        .fill_global  (fill_global),
        .pop          (head_pop[lane]),
        .head_valid   (head_valid[lane]),
        .head_data    (head_data[lane*82 +: 82]),
        .head_seen    (head_seen[lane]),
        .count        (miss_count[lane*4 +: 4])
      );
    end
  endgenerate

  // entry state
  reg [15:0] state_wait;
  reg [15:0] state_answered;
  reg [15:0] state_zombie;
  reg [15:0] state_replay;
  reg [15:0] walk_req;
  reg [15:0] walk_out;
  reg [15:0] stale;
  reg [15:0] zombie_after;
  reg [63:0] leader;

  wire [15:0] busy = state_wait | state_answered | state_zombie | state_replay;
  wire [15:0] own_walk = state_wait & (walk_req | walk_out);

  // entry fields {port, tag, access, key}, written only on allocation
  wire [1311:0] entry_data;

  // head register, loaded round robin from the fifo heads, then the
  // candidate register, which holds the head's key compare
  reg head_valid_q;
  reg [81:0] head_q;
  reg head_seen_q;
  reg [1:0] lane_last;
  reg candidate_valid;
  reg [79:0] candidate_req;
  reg [1:0] candidate_port;
  reg candidate_seen;

  reg fill_check_q;
  wire freeze_alloc = queue_freeze | fill_valid | fill_check_q;
  wire freeze_walk = fill_valid | fill_check_q | stale_valid;

  wire [15:0] free_grant;
  wire free_any;

  reg [15:0] free_first;
  reg free_taken;

  always @* begin
    free_taken = 1'b0;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      free_first[slot] = ~busy[slot] & ~free_taken;
      free_taken = free_taken | ~busy[slot];
    end
  end

  assign free_grant = free_first;
  assign free_any = ~&busy;

  wire alloc_fire = candidate_valid & free_any & ~freeze_alloc;
  wire candidate_load = ~candidate_valid | alloc_fire;
  wire head_load = ~head_valid_q | candidate_load;

  reg head_any;
  reg [1:0] head_lane;
  reg [1:0] lane_try;
  integer step;

  always @* begin
    head_any = 1'b0;
    head_lane = 2'd0;
    for (step = 3; step >= 0; step = step - 1) begin
      lane_try = lane_last + 2'd1 + step[1:0];
      if (head_valid[lane_try]) begin
        head_any = 1'b1;
        head_lane = lane_try;
      end
    end
  end

  assign head_pop = (head_load & head_any) ? (4'b0001 << head_lane) : 4'b0000;

  always @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      lane_last <= 2'd0;
    end else if (head_load) begin
      head_valid_q <= head_any;
      if (head_any)
        lane_last <= head_lane;
    end
  end

  // the head and the candidate are marked by a fill that covers them
  wire head_covered;
  wire candidate_covered;

  l2tlb_missq_cover u_head_cover (
    .key         (head_q[69:0]),
    .fill_key    (fill_key),
    .fill_size   (size),
    .fill_global (fill_global),
    .covered     (head_covered)
  );

  l2tlb_missq_cover u_candidate_cover (
    .key         (candidate_req[69:0]),
    .fill_key    (fill_key),
    .fill_size   (size),
    .fill_global (fill_global),
    .covered     (candidate_covered)
  );

  wire head_mark = fill_written & head_covered;
  wire candidate_mark = fill_written & candidate_covered;

  always @(posedge clk) begin
    if (head_load) begin
      head_q <= head_data[head_lane*82 +: 82];
      head_seen_q <= head_seen[head_lane];
    end else begin
      head_seen_q <= head_seen_q | head_mark;
    end
  end

  // the head is compared with every entry, and with the candidate in place of
  // the entry written in this cycle, so a repeat in the next cycle merges
  wire [69:0] head_key = head_q[69:0];
  wire bypass_upper = (head_key[69:9] == candidate_req[69:9]);
  wire bypass_lower = (head_key[8:0] == candidate_req[8:0]);
  reg [15:0] head_upper_equal;
  reg [15:0] head_lower_equal;
  reg [15:0] upper_equal;
  reg [15:0] lower_equal;

  always @* begin
    for (slot = 0; slot < 16; slot = slot + 1) begin
      if (alloc_fire && free_grant[slot]) begin
        head_upper_equal[slot] = bypass_upper;
        head_lower_equal[slot] = bypass_lower;
      end else begin
        head_upper_equal[slot] = (entry_data[slot*82+9 +: 61] == head_key[69:9]);
        head_lower_equal[slot] = (entry_data[slot*82 +: 9] == head_key[8:0]);
      end
    end
  end

  always @(posedge clk) begin
    if (reset)
      candidate_valid <= 1'b0;
    else if (candidate_load)
      candidate_valid <= head_valid_q;
  end

  always @(posedge clk) begin
    if (candidate_load) begin
      candidate_req <= head_q[79:0];
      candidate_port <= head_q[81:80];
      candidate_seen <= head_seen_q | head_mark;
      upper_equal <= head_upper_equal;
      lower_equal <= head_lower_equal;
    end else begin
      candidate_seen <= candidate_seen | candidate_mark;
    end
  end

  // match and pick. A repeated key waits on the entry that holds it, so
  // only that entry walks when the region walk's fill does not cover the key.
  wire [15:0] match_key = state_wait & upper_equal & lower_equal;
  wire [15:0] match_sibling = own_walk & upper_equal;

  reg [15:0] key_first;
  reg key_taken;
  reg [3:0] key_lead;
  reg [15:0] sibling_first;
  reg sibling_taken;
  reg [3:0] sibling_lead;

  always @* begin
    key_taken = 1'b0;
    sibling_taken = 1'b0;
    key_lead = 4'd0;
    sibling_lead = 4'd0;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      key_first[slot] = match_key[slot] & ~key_taken;
      key_taken = key_taken | match_key[slot];
      sibling_first[slot] = match_sibling[slot] & ~sibling_taken;
      sibling_taken = sibling_taken | match_sibling[slot];
      if (key_first[slot])
        key_lead = key_lead | slot[3:0];
      if (sibling_first[slot])
        sibling_lead = sibling_lead | slot[3:0];
    end
  end

  // a replay waits for lane room, and lane room waits for the miss fifos to
  // drain into free entries, so at most half of the entries replay and a seen
  // miss beyond that walks
  reg [4:0] replay_count;

  always @* begin
    replay_count = 5'd0;
    for (slot = 0; slot < 16; slot = slot + 1)
      replay_count = replay_count + {4'd0, state_replay[slot]};
  end

  wire replay_room = (replay_count < 5'd8);

  wire alloc_join = key_taken | sibling_taken;
  wire [3:0] alloc_leader = key_taken ? key_lead : sibling_lead;
  wire alloc_replay = ~alloc_join & candidate_seen & replay_room;
  wire alloc_walk = ~alloc_join & ~alloc_replay;

  // entry field storage
  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire entry_write = alloc_fire & free_grant[entry];
      wire entry_clk;
      reg [81:0] data_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data_q <= {candidate_port, candidate_req};

      assign entry_data[entry*82 +: 82] = data_q;
    end
  endgenerate

  // walk request register, refilled from a round-robin pick that leaves out
  // the entry it holds, so the pick does not wait for walk_ready
  reg walk_valid_q;
  reg [3:0] walk_index_q;
  reg [71:0] walk_data_q;
  reg [15:0] walk_upper;
  wire walk_any;
  wire [3:0] walk_index;
  wire [15:0] walk_grant;
  wire [15:0] walk_current = walk_valid_q ? (16'd1 << walk_index_q) : 16'd0;

  l2tlb_missq_pick u_walk_pick (
    .request (walk_req & state_wait & ~walk_current),
    .upper   (walk_upper),
    .any     (walk_any),
    .index   (walk_index),
    .grant   (walk_grant)
  );

  reg [71:0] walk_pick;

  always @* begin
    walk_pick = 72'd0;
    for (slot = 0; slot < 16; slot = slot + 1)
      walk_pick = walk_pick | ({72{walk_grant[slot]}} & entry_data[slot*82 +: 72]);
  end

  assign walk_valid = walk_valid_q & ~freeze_walk;
  assign walk_entry = walk_index_q;
  assign walk_key = walk_data_q[69:0];
  assign walk_access = walk_data_q[71:70];

  wire walk_fire = walk_valid & walk_ready;
  wire walk_load = ~walk_valid_q | walk_fire;

  // a fill being applied can answer the held entry, so the register is
  // emptied in that cycle and refilled from the new state
  always @(posedge clk) begin
    if (reset | fill_check_q)
      walk_valid_q <= 1'b0;
    else if (walk_load)
      walk_valid_q <= walk_any;
  end

  always @(posedge clk) begin
    if (walk_load) begin
      walk_index_q <= walk_index;
      walk_data_q <= walk_pick;
    end
  end

  always @(posedge clk) begin
    if (reset)
      walk_upper <= 16'd0;
    else if (walk_fire)
      walk_upper <= 16'hfffe << walk_index_q;
  end

  // probe compare, shared by the fill check and the invalidation
  wire [69:0] probe_key = stale_valid ? stale_key : fill_key;
  reg [15:0] context_equal;
  reg [15:0] asid_equal;
  reg [15:0] high_equal;
  reg [15:0] middle_equal;
  reg [15:0] low_equal;

  always @* begin
    for (slot = 0; slot < 16; slot = slot + 1) begin
      context_equal[slot] = (entry_data[slot*82+52 +: 18] == probe_key[69:52]);
      asid_equal[slot] = (entry_data[slot*82+36 +: 16] == probe_key[51:36]);
      high_equal[slot] = (entry_data[slot*82+18 +: 18] == probe_key[35:18]);
      middle_equal[slot] = (entry_data[slot*82+9 +: 9] == probe_key[17:9]);
      low_equal[slot] = (entry_data[slot*82 +: 9] == probe_key[8:0]);
    end
  end

  // fill check, applied one cycle later
  wire [15:0] key_equal = context_equal & asid_equal & high_equal & middle_equal & low_equal;
  wire [15:0] covered = state_wait & context_equal & high_equal
                      & ({16{fill_global}} | asid_equal)
                      & ({16{size == 2'd2}} | middle_equal)
                      & ({16{size != 2'd0}} | low_equal);

  reg [3:0] fill_owner_q;
  reg fill_accept_q;
  reg fill_zombie_q;
  reg fill_stale_q;
  reg [15:0] covered_q;

  always @(posedge clk) begin
    if (reset)
      fill_check_q <= 1'b0;
    else
      fill_check_q <= fill_valid;
  end

  always @(posedge clk) begin
    if (fill_valid) begin
      fill_owner_q <= fill_entry;
      fill_accept_q <= walk_out[fill_entry] & key_equal[fill_entry];
      fill_zombie_q <= state_zombie[fill_entry];
      fill_stale_q <= stale[fill_entry];
      covered_q <= covered;
    end
  end

  wire fill_apply = fill_check_q & fill_accept_q & ~fill_zombie_q & ~fill_stale_q;

  assign fill_done = fill_check_q;
  assign fill_answered = fill_apply;

  // invalidation against outstanding walks
  reg [15:0] stale_hit;

  always @* begin
    case (stale_kind)
      2'd0:
        stale_hit = context_equal & high_equal;
      2'd1:
        stale_hit = context_equal & asid_equal;
      2'd2:
        stale_hit = context_equal;
      default:
        stale_hit = 16'hffff;
    endcase
  end

  // completions and replays, one offer a cycle
  reg op_valid_q;
  reg op_replay_q;
  reg [3:0] op_index_q;
  reg [81:0] op_data_q;
  reg [15:0] op_upper;
  reg [15:0] op_room;

  always @* begin
    for (slot = 0; slot < 16; slot = slot + 1)
      op_room[slot] = lane_room[entry_data[slot*82+9 +: 2]];
  end

  // the entry on offer is left out of the next pick, so a take needs no
  // bypass into the pick
  wire [15:0] op_current = op_valid_q ? (16'd1 << op_index_q) : 16'd0;
  wire [15:0] op_request = (state_answered | (state_replay & op_room)) & ~op_current;
  wire op_any;
  wire [3:0] op_index;
  wire [15:0] op_grant;

  l2tlb_missq_pick u_op_pick (
    .request (op_request),
    .upper   (op_upper),
    .any     (op_any),
    .index   (op_index),
    .grant   (op_grant)
  );

  reg [81:0] op_pick;

  always @* begin
    op_pick = 82'd0;
    for (slot = 0; slot < 16; slot = slot + 1)
      op_pick = op_pick | ({82{op_grant[slot]}} & entry_data[slot*82 +: 82]);
  end

  always @(posedge clk) begin
    if (reset) begin
      op_valid_q <= 1'b0;
      op_upper <= 16'd0;
    end else begin
      op_valid_q <= op_any;
      if (queue_op_taken)
        op_upper <= 16'hfffe << op_index_q;
    end
  end

  always @(posedge clk) begin
    op_index_q <= op_index;
    op_replay_q <= |(op_grant & state_replay);
    op_data_q <= op_pick;
  end

  assign queue_op_valid = op_valid_q;
  assign queue_op_replay = op_replay_q;
  assign queue_op_key = op_data_q[69:0];
  assign queue_op_access = op_data_q[71:70];
  assign queue_op_tag = op_data_q[79:72];
  assign queue_op_port = op_data_q[81:80];
  assign answer_pending = |state_answered;

  // next state
  reg [15:0] next_wait;
  reg [15:0] next_answered;
  reg [15:0] next_zombie;
  reg [15:0] next_replay;
  reg [15:0] next_walk_req;
  reg [15:0] next_walk_out;
  reg [15:0] next_stale;
  reg [15:0] next_zombie_after;
  reg [63:0] next_leader;

  always @* begin
    next_wait = state_wait;
    next_answered = state_answered;
    next_zombie = state_zombie;
    next_replay = state_replay;
    next_walk_req = walk_req;
    next_walk_out = walk_out;
    next_stale = stale;
    next_zombie_after = zombie_after;
    next_leader = leader;

    if (walk_fire) begin
      next_walk_req[walk_index_q] = 1'b0;
      next_walk_out[walk_index_q] = 1'b1;
    end

    if (queue_op_taken) begin
      next_answered[op_index_q] = 1'b0;
      next_replay[op_index_q] = 1'b0;
      next_zombie[op_index_q] = zombie_after[op_index_q];
      next_zombie_after[op_index_q] = 1'b0;
    end

    // zombie fill frees, stale fill walks again
    if (fill_check_q & fill_accept_q & fill_zombie_q) begin
      next_zombie[fill_owner_q] = 1'b0;
      next_walk_out[fill_owner_q] = 1'b0;
      next_stale[fill_owner_q] = 1'b0;
    end

    if (fill_check_q & fill_accept_q & ~fill_zombie_q & fill_stale_q) begin
      next_stale[fill_owner_q] = 1'b0;
      next_walk_out[fill_owner_q] = 1'b0;
      next_walk_req[fill_owner_q] = 1'b1;
    end

    // covered entries are answered, uncovered waiters of a covered leader walk
    if (fill_apply) begin
      for (slot = 0; slot < 16; slot = slot + 1) begin
        if (covered_q[slot]) begin
          next_wait[slot] = 1'b0;
          next_answered[slot] = 1'b1;
          next_walk_req[slot] = 1'b0;
          if (walk_out[slot] && fill_owner_q != slot[3:0]) begin
            next_zombie_after[slot] = 1'b1;
          end else begin
            next_walk_out[slot] = 1'b0;
            next_stale[slot] = 1'b0;
          end
        end else if (state_wait[slot] && !own_walk[slot] && covered_q[leader[slot*4 +: 4]]) begin
          next_walk_req[slot] = 1'b1;
        end
      end
    end

    if (stale_valid)
      next_stale = next_stale | (walk_out & stale_hit);

    if (alloc_fire) begin
      for (slot = 0; slot < 16; slot = slot + 1) begin
        if (free_grant[slot]) begin
          next_wait[slot] = ~alloc_replay;
          next_replay[slot] = alloc_replay;
          next_walk_req[slot] = alloc_walk;
          next_walk_out[slot] = 1'b0;
          next_stale[slot] = 1'b0;
          next_zombie_after[slot] = 1'b0;
          next_leader[slot*4 +: 4] = alloc_leader;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      state_wait <= 16'd0;
      state_answered <= 16'd0;
      state_zombie <= 16'd0;
      state_replay <= 16'd0;
      walk_req <= 16'd0;
      walk_out <= 16'd0;
      stale <= 16'd0;
      zombie_after <= 16'd0;
    end else begin
      state_wait <= next_wait;
      state_answered <= next_answered;
      state_zombie <= next_zombie;
      state_replay <= next_replay;
      walk_req <= next_walk_req;
      walk_out <= next_walk_out;
      stale <= next_stale;
      zombie_after <= next_zombie_after;
    end
  end

  always @(posedge clk)
    leader <= next_leader;

endmodule
