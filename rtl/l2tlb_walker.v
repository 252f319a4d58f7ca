module l2tlb_walker (
  input clk,
  input rst_n,
  input scan_en,

  output walker_req_valid,
  input walker_req_ready,
  output [79:0] walker_req_data,
  input walker_pkt_valid,
  output walker_pkt_ready,
  input [127:0] walker_pkt_data,

  output [3:0] int_valid,
  input [3:0] int_ready,
  output [11:0] int_op,
  output [7:0] int_size,
  output [31:0] int_index,
  output [279:0] int_key,
  output [7:0] int_port,
  output [31:0] int_tag,
  output [7:0] int_access,
  output [3:0] int_fault,
  output [3:0] int_global,
  output [159:0] int_ppn,
  output [15:0] int_perm,
  output [15:0] int_attr,
  output [3:0] int_inject,
  input [3:0] lane_room,

  output g1_fill,
  output g1_inval,
  output g1_flush,
  output [1:0] g1_kind,
  output [69:0] g1_key,
  output g1_global,
  output [39:0] g1_ppn,
  output [3:0] g1_perm,
  output [3:0] g1_attr,

  output hold_ports,
  input lanes_idle,
  input fill_written,
  input [15:0] rsp_count,
  input [3:0] rsp_pop,
  output [7:0] seed_4k,
  output [5:0] seed_2m,
  output enable_2m,
  output enable_1g,

  input walk_valid,
  output walk_ready,
  input [3:0] walk_entry,
  input [1:0] walk_access,
  input [69:0] walk_key,

  output queue_freeze,
  output fill_valid,
  output [3:0] fill_entry,
  output [1:0] fill_size,
  output fill_global,
  output [69:0] fill_key,
  input fill_done,
  input fill_answered,
  input answer_pending,

  output stale_valid,
  output [1:0] stale_kind,
  output [69:0] stale_key,

  input queue_op_valid,
  input queue_op_replay,
  input [1:0] queue_op_port,
  input [7:0] queue_op_tag,
  input [1:0] queue_op_access,
  input [69:0] queue_op_key,
  output queue_op_taken
);

  localparam IDLE = 4'd0;
  localparam FILL_CHECK = 4'd1;
  localparam FILL_RESULT = 4'd2;
  localparam FILL_WRITE = 4'd3;
  localparam FILL_DRAIN = 4'd4;
  localparam HOLD = 4'd5;
  localparam APPLY = 4'd6;
  localparam SWEEP = 4'd7;
  localparam DRAIN = 4'd8;

  localparam OP_NONE = 3'd0;
  localparam OP_LOOKUP = 3'd1;
  localparam OP_FILL = 3'd2;
  localparam OP_INVALIDATE = 3'd3;
  localparam OP_SWEEP_ASID = 3'd4;
  localparam OP_SWEEP_VMID = 3'd5;
  localparam OP_FLUSH = 3'd6;
  localparam OP_COMPLETE = 3'd7;

  reg reset_n_q;

  always @(posedge clk)
    reset_n_q <= rst_n;

  wire reset = ~reset_n_q;

  integer lane;

  // packet buffer
  reg packet_full;
  reg packet_ready_q;
  reg [127:0] packet;
  reg finish;

  wire packet_take = walker_pkt_valid & packet_ready_q;
  wire full_next = packet_take | (packet_full & ~finish);

  always @(posedge clk) begin
    if (reset)
      packet_full <= 1'b0;
    else
      packet_full <= full_next;
  end

  // ready falls with the unit's reset input, a cycle ahead of the rest, so
  // that no packet is taken at the edge at which the buffer clears
  always @(posedge clk)
    packet_ready_q <= rst_n & ~reset & ~full_next;

  // the buffer loads whenever it is empty, so the packet's valid bit, which
  // arrives late through the bank feedthrough, enables none of its flops; a
  // word loaded without valid is never used, since packet_full stays low
  always @(posedge clk) begin
    if (packet_ready_q)
      packet <= walker_pkt_data;
  end

  wire [1:0] packet_type = packet[127:126];
  wire [3:0] packet_entry = packet[125:122];
  wire [1:0] packet_size = (packet[121:120] == 2'd3) ? 2'd0 : packet[121:120];
  wire packet_fault = packet[119];
  wire packet_global = packet[118];
  wire [3:0] packet_perm = packet[117:114];
  wire [3:0] packet_attr = packet[113:110];
  wire [39:0] packet_ppn = packet[109:70];
  wire [69:0] packet_key = packet[69:0];
  wire [1:0] packet_kind = packet[125:124];
  wire [1:0] packet_lane = packet[10:9];

  // configuration
  reg [7:0] seed_4k_q;
  reg [5:0] seed_2m_q;
  reg enable_2m_q;
  reg enable_1g_q;
  reg inject_q;
  reg config_write;
  wire config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (reset) begin
      seed_4k_q <= 8'd0;
      seed_2m_q <= 6'd0;
      enable_2m_q <= 1'b1;
      enable_1g_q <= 1'b1;
    end else begin
      seed_4k_q <= packet[7:0];
      seed_2m_q <= packet[13:8];
      enable_2m_q <= packet[14];
      enable_1g_q <= packet[15];
    end
  end

  wire flush_4k = (packet[7:0] != seed_4k_q);
  wire flush_2m = (packet[13:8] != seed_2m_q) | (packet[14] != enable_2m_q);
  wire flush_1g = (packet[15] != enable_1g_q);

  assign seed_4k = seed_4k_q;
  assign seed_2m = seed_2m_q;
  assign enable_2m = enable_2m_q;
  assign enable_1g = enable_1g_q;

  // lane operation registers of the walker interface
  reg [3:0] lane_valid;
  reg [11:0] lane_op;
  reg [7:0] lane_size;
  reg [3:0] lane_inject;
  reg [7:0] sweep_index;
  reg [7:0] lane_index;
  reg [3:0] lane_load;
  reg [2:0] load_op;
  reg [1:0] load_size;
  reg load_inject;

  wire [3:0] queue_offer;
  wire [3:0] lane_transfer = int_valid & int_ready;

  always @(posedge clk) begin
    if (reset) begin
      lane_valid <= 4'd0;
    end else begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (lane_load[lane])
          lane_valid[lane] <= 1'b1;
        else if (int_ready[lane])
          lane_valid[lane] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (lane_load[lane]) begin
        lane_op[lane*3 +: 3] <= load_op;
        lane_size[lane*2 +: 2] <= load_size;
        lane_inject[lane] <= load_inject;
      end
    end
    if (|lane_load)
      lane_index <= sweep_index;
  end

  // internal channel, walker operations before the miss queue's
  reg hold_q;
  wire [1:0] queue_lane = queue_op_key[10:9];

  // a replay that finds its lane full is parked here. the miss queue picks a
  // replay a cycle before it offers it, so in a busy lane the port heads would
  // take every free slot first. while the replay waits, its lane is held with
  // an empty operation, which becomes the lookup in the first cycle with room
  reg parked_valid;
  reg [1:0] parked_port;
  reg [7:0] parked_tag;
  reg [1:0] parked_access;
  reg [69:0] parked_key;
  wire [1:0] parked_lane = parked_key[10:9];

  // a completion in the parked lane goes first, and an answer to the same port
  // in another lane delays the lookup by a cycle
  wire port_clash = parked_valid & queue_op_valid & (queue_op_port == parked_port) & (queue_lane != parked_lane);
  wire [3:0] parked_select;
  wire [3:0] parked_hold;
  wire [3:0] parked_issue;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_lane
      assign parked_select[slot] = parked_valid & (parked_lane == slot)
                                 & ~(queue_op_valid & ~queue_op_replay & (queue_lane == slot));
      assign parked_hold[slot] = parked_select[slot] & ~hold_q & ~lane_valid[slot];
      assign parked_issue[slot] = parked_hold[slot] & lane_room[slot] & ~port_clash;
      assign queue_offer[slot] = queue_op_valid & ~hold_q & ~lane_valid[slot] & ~parked_hold[slot]
                               & (queue_lane == slot)
                               & (~queue_op_replay | lane_room[slot]);
      assign int_valid[slot] = lane_valid[slot] | queue_offer[slot] | parked_hold[slot];
      assign int_op[slot*3 +: 3] = lane_valid[slot] ? lane_op[slot*3 +: 3]
                                 : parked_hold[slot] ? (parked_issue[slot] ? OP_LOOKUP : OP_NONE)
                                 : (queue_op_replay ? OP_LOOKUP : OP_COMPLETE);
      assign int_size[slot*2 +: 2] = lane_valid[slot] ? lane_size[slot*2 +: 2] : packet_size;
      assign int_index[slot*8 +: 8] = lane_index;
      assign int_key[slot*70 +: 70] = lane_valid[slot] ? packet_key
                                    : (parked_select[slot] ? parked_key : queue_op_key);
      assign int_port[slot*2 +: 2] = parked_select[slot] ? parked_port : queue_op_port;
      assign int_tag[slot*8 +: 8] = parked_select[slot] ? parked_tag : queue_op_tag;
      assign int_access[slot*2 +: 2] = parked_select[slot] ? parked_access : queue_op_access;
      assign int_fault[slot] = packet_fault;
      assign int_global[slot] = packet_global;
      assign int_ppn[slot*40 +: 40] = packet_ppn;
      assign int_perm[slot*4 +: 4] = packet_perm;
      assign int_attr[slot*4 +: 4] = packet_attr;
      assign int_inject[slot] = lane_valid[slot] & lane_inject[slot];
    end
  endgenerate

  // park
  wire park = queue_op_valid & queue_op_replay & ~parked_valid & ~|queue_offer;

  assign queue_op_taken = |(queue_offer & int_ready) | park;

  always @(posedge clk) begin
    if (reset)
      parked_valid <= 1'b0;
    else if (park)
      parked_valid <= 1'b1;
    else if (|(parked_issue & int_ready))
      parked_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (park) begin
      parked_port <= queue_op_port;
      parked_tag <= queue_op_tag;
      parked_access <= queue_op_access;
      parked_key <= queue_op_key;
    end
  end

  // hold_ports and lanes_idle can each pass a register on the way, so
  // lanes_idle is trusted only four cycles after the last lane transfer
  reg [2:0] settle;
  reg settle_restart;
  wire settled = (settle >= 3'd4) & lanes_idle & ~|lane_valid;

  always @(posedge clk) begin
    if (reset | settle_restart | (|lane_transfer))
      settle <= 3'd0;
    else if (settle != 3'd7)
      settle <= settle + 3'd1;
  end

  // invalidation done, counted down from the response fifo occupancy
  reg done_pending;
  reg [69:0] done_key;
  reg [15:0] drain_count;
  reg snapshot;
  reg request_done_q;
  reg skid_valid_q;
  reg skid_done_q;
  reg [79:0] skid_q;

  wire done_ready = done_pending & (drain_count == 16'd0);
  wire done_busy = done_pending | request_done_q | skid_done_q;

  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (reset)
        drain_count[lane*4 +: 4] <= 4'd0;
      else if (snapshot)
        drain_count[lane*4 +: 4] <= rsp_count[lane*4 +: 4] - {3'd0, rsp_pop[lane]};
      else if (rsp_pop[lane] && drain_count[lane*4 +: 4] != 4'd0)
        drain_count[lane*4 +: 4] <= drain_count[lane*4 +: 4] - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (snapshot)
      done_key <= packet_key;
  end

  // walker requests: reset notice, then invalidation done, then walks.
  // A skid register behind the output register takes one request while the
  // output waits, so walker_req_ready reaches only the two registers and
  // never the miss queue's selection.
  reg acknowledged;
  reg notice_pending;
  reg request_valid_q;
  reg [79:0] request_q;
  wire request_load = ~request_valid_q | walker_req_ready;
  wire slot_free = ~skid_valid_q;
  wire send_notice = slot_free & notice_pending;
  wire send_done = slot_free & ~notice_pending & done_ready;

  assign walk_ready = slot_free & ~notice_pending & ~done_ready & acknowledged;

  wire send_walk = walk_ready & walk_valid;
  wire send_any = send_notice | send_done | send_walk;

  reg [79:0] request_next;

  always @(*) begin
    if (send_notice)
      request_next = {2'b00, 2'd2, 76'd0};
    else if (send_done)
      request_next = {2'b00, 2'd1, 4'd0, 2'd0, done_key};
    else
      request_next = {2'b00, 2'd0, walk_entry, walk_access, walk_key};
  end

  always @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
      request_done_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_done_q <= 1'b0;
      notice_pending <= 1'b1;
    end else begin
      if (request_load) begin
        request_valid_q <= skid_valid_q | send_any;
        request_done_q <= skid_valid_q ? skid_done_q : send_done;
        skid_valid_q <= 1'b0;
        skid_done_q <= 1'b0;
      end else if (send_any) begin
        skid_valid_q <= 1'b1;
        skid_done_q <= send_done;
      end
      if (send_notice)
        notice_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (request_load & (skid_valid_q | send_any))
      request_q <= skid_valid_q ? skid_q : request_next;
    if (~request_load & send_any)
      skid_q <= request_next;
  end

  assign walker_req_valid = request_valid_q;
  assign walker_req_data = request_q;
  assign walker_pkt_ready = packet_ready_q;

  // packet sequencer
  reg [3:0] state;
  reg [3:0] state_next;
  reg hold_next;
  reg done_set;
  reg g1_fill_set;
  reg g1_inval_set;
  reg g1_flush_set;
  reg stale_set;
  reg acknowledge_set;
  reg inject_clear;

  wire install_small = ~packet_fault & ((packet_size == 2'd0) | ((packet_size == 2'd1) & enable_2m_q));
  wire install_large = ~packet_fault & (packet_size == 2'd2) & enable_1g_q;
  wire all_lanes_free = &(~lane_valid | int_ready);

  always @* begin
    state_next = state;
    hold_next = hold_q;
    finish = 1'b0;
    done_set = 1'b0;
    snapshot = 1'b0;
    settle_restart = 1'b0;
    g1_fill_set = 1'b0;
    g1_inval_set = 1'b0;
    g1_flush_set = 1'b0;
    stale_set = 1'b0;
    acknowledge_set = 1'b0;
    config_write = 1'b0;
    inject_clear = 1'b0;
    lane_load = 4'd0;
    load_op = OP_FILL;
    load_size = 2'd0;
    load_inject = 1'b0;

    case (state)
      IDLE: begin
        if (packet_full) begin
          if (!acknowledged) begin
            acknowledge_set = (packet_type == 2'd3);
            finish = 1'b1;
          end else if (packet_type == 2'd0) begin
            state_next = FILL_CHECK;
          end else if (packet_type == 2'd3) begin
            finish = 1'b1;
          end else if (!done_busy) begin
            state_next = HOLD;
            hold_next = 1'b1;
            settle_restart = 1'b1;
          end
        end
      end

      FILL_CHECK: begin
        state_next = FILL_RESULT;
      end

      // install what the miss queue answered
      FILL_RESULT: begin
        if (!fill_done) begin
          state_next = FILL_RESULT;
        end else if (!fill_answered) begin
          state_next = IDLE;
          finish = 1'b1;
        end else if (install_small) begin
          state_next = FILL_WRITE;
          lane_load = 4'b0001 << packet_lane;
          load_op = OP_FILL;
          load_size = packet_size;
          load_inject = inject_q;
          inject_clear = 1'b1;
        end else if (install_large) begin
          state_next = FILL_WRITE;
          g1_fill_set = 1'b1;
        end else begin
          state_next = FILL_DRAIN;
        end
      end

      // allocation stays frozen until the write has marked every miss in flight
      FILL_WRITE: begin
        if (fill_written)
          state_next = FILL_DRAIN;
      end

      FILL_DRAIN: begin
        if (!answer_pending) begin
          state_next = IDLE;
          finish = 1'b1;
        end
      end

      HOLD: begin
        if (settled)
          state_next = APPLY;
      end

      APPLY: begin
        if (packet_type == 2'd2) begin
          config_write = 1'b1;
          g1_flush_set = flush_1g;
          lane_load = (flush_4k | flush_2m) ? 4'b1111 : 4'b0000;
          load_op = OP_FLUSH;
          load_size = {flush_2m, flush_4k};
          state_next = DRAIN;
        end else begin
          stale_set = 1'b1;
          case (packet_kind)
            2'd0: begin
              g1_inval_set = 1'b1;
              lane_load = 4'b0001 << packet_lane;
              load_op = OP_INVALIDATE;
              state_next = DRAIN;
            end
            2'd1, 2'd2: begin
              g1_inval_set = 1'b1;
              state_next = SWEEP;
            end
            default: begin
              g1_flush_set = 1'b1;
              lane_load = 4'b1111;
              load_op = OP_FLUSH;
              load_size = 2'd3;
              state_next = DRAIN;
            end
          endcase
        end
      end

      // one set a cycle in all four lanes
      SWEEP: begin
        if (all_lanes_free) begin
          lane_load = 4'b1111;
          load_op = (packet_kind == 2'd1) ? OP_SWEEP_ASID : OP_SWEEP_VMID;
          if (sweep_index == 8'd255)
            state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (settled) begin
          state_next = IDLE;
          hold_next = 1'b0;
          finish = 1'b1;
          if (packet_type == 2'd1) begin
            snapshot = 1'b1;
            done_set = 1'b1;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  reg fill_valid_q;
  reg freeze_q;
  reg g1_fill_q;
  reg g1_inval_q;
  reg g1_flush_q;
  reg stale_valid_q;

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      hold_q <= 1'b0;
      acknowledged <= 1'b0;
      done_pending <= 1'b0;
      inject_q <= 1'b0;
      sweep_index <= 8'd0;
      fill_valid_q <= 1'b0;
      freeze_q <= 1'b0;
      g1_fill_q <= 1'b0;
      g1_inval_q <= 1'b0;
      g1_flush_q <= 1'b0;
      stale_valid_q <= 1'b0;
    end else begin
      state <= state_next;
      hold_q <= hold_next;
      if (acknowledge_set)
        acknowledged <= 1'b1;
      if (done_set)
        done_pending <= 1'b1;
      else if (send_done)
        done_pending <= 1'b0;
      if (config_write)
        inject_q <= packet[16];
      else if (inject_clear)
        inject_q <= 1'b0;
      if (state == SWEEP && all_lanes_free)
        sweep_index <= sweep_index + 8'd1;
      else if (state != SWEEP)
        sweep_index <= 8'd0;
      fill_valid_q <= (state_next == FILL_CHECK) & (state != FILL_CHECK);
      freeze_q <= (state_next == FILL_CHECK) | (state_next == FILL_RESULT) | (state_next == FILL_WRITE);
      g1_fill_q <= g1_fill_set;
      g1_inval_q <= g1_inval_set;
      g1_flush_q <= g1_flush_set;
      stale_valid_q <= stale_set;
    end
  end

  assign hold_ports = hold_q;
  assign queue_freeze = freeze_q;

  // fill check, presented for one cycle
  assign fill_valid = fill_valid_q;
  assign fill_entry = packet_entry;
  assign fill_size = packet_size;
  assign fill_global = packet_global;
  assign fill_key = packet_key;

  assign stale_valid = stale_valid_q;
  assign stale_kind = packet_kind;
  assign stale_key = packet_key;

  // 1 GiB array
  assign g1_fill = g1_fill_q;
  assign g1_inval = g1_inval_q;
  assign g1_flush = g1_flush_q;
  assign g1_kind = packet_kind;
  assign g1_key = packet_key;
  assign g1_global = packet_global;
  assign g1_ppn = packet_ppn;
  assign g1_perm = packet_perm;
  assign g1_attr = packet_attr;

endmodule
