module l2tlb (
  input          clk,
  input          rst_n,

  input          core0_req_valid,
  output         core0_req_ready,
  input  [79:0]  core0_req_data,
  output         core0_rsp_valid,
  input          core0_rsp_ready,
  output [63:0]  core0_rsp_data,

  input          core1_req_valid,
  output         core1_req_ready,
  input  [79:0]  core1_req_data,
  output         core1_rsp_valid,
  input          core1_rsp_ready,
  output [63:0]  core1_rsp_data,

  input          core2_req_valid,
  output         core2_req_ready,
  input  [79:0]  core2_req_data,
  output         core2_rsp_valid,
  input          core2_rsp_ready,
  output [63:0]  core2_rsp_data,

  input          core3_req_valid,
  output         core3_req_ready,
  input  [79:0]  core3_req_data,
  output         core3_rsp_valid,
  input          core3_rsp_ready,
  output [63:0]  core3_rsp_data,
  output         walker_req_valid,
  input          walker_req_ready,
  output [79:0]  walker_req_data,
  input          walker_pkt_valid,
  output         walker_pkt_ready,
  input  [127:0] walker_pkt_data,

  input          scan_en,
  input  [19:0]  scan_in,
  output [19:0]  scan_out
);

  // reset synchronizer and distribution register

  wire reset_sync_n;
  reg  unit_rst_n;

  sync_cell u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_sync_n)
  );

  always @(posedge clk)
    unit_rst_n <= reset_sync_n;

  assign scan_out = 20'd0;

  // core ports

  wire [3:0]   req_valid;
  wire [3:0]   req_ready;
  wire [319:0] req_data;
  wire [3:0]   rsp_valid;
  wire [3:0]   rsp_ready;
  wire [255:0] rsp_data;

  assign req_valid[0] = core0_req_valid;
  assign req_data[79:0] = core0_req_data;
  assign rsp_ready[0] = core0_rsp_ready;
  assign core0_req_ready = req_ready[0];
  assign core0_rsp_valid = rsp_valid[0];
  assign core0_rsp_data = rsp_data[63:0];

  assign req_valid[1] = core1_req_valid;
  assign req_data[159:80] = core1_req_data;
  assign rsp_ready[1] = core1_rsp_ready;
  assign core1_req_ready = req_ready[1];
  assign core1_rsp_valid = rsp_valid[1];
  assign core1_rsp_data = rsp_data[127:64];

  assign req_valid[2] = core2_req_valid;
  assign req_data[239:160] = core2_req_data;
  assign rsp_ready[2] = core2_rsp_ready;
  assign core2_req_ready = req_ready[2];
  assign core2_rsp_valid = rsp_valid[2];
  assign core2_rsp_data = rsp_data[191:128];

  assign req_valid[3] = core3_req_valid;
  assign req_data[319:240] = core3_req_data;
  assign rsp_ready[3] = core3_rsp_ready;
  assign core3_req_ready = req_ready[3];
  assign core3_rsp_valid = rsp_valid[3];
  assign core3_rsp_data = rsp_data[255:192];
  wire [3:0]   head_valid;
  wire [319:0] head_data;
  wire [3:0]   head_pop;
  wire [3:0]   credit_ok;
  wire [3:0]   rsp_push;
  wire [255:0] rsp_push_data;
  wire [15:0]  rsp_count;
  wire [3:0]   rsp_pop;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      l2tlb_port u_port (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_en       (scan_en),
        .req_valid     (req_valid[p]),
        .req_ready     (req_ready[p]),
        .req_data      (req_data[p*80 +: 80]),
        .rsp_valid     (rsp_valid[p]),
        .rsp_ready     (rsp_ready[p]),
        .rsp_data      (rsp_data[p*64 +: 64]),
        .head_valid    (head_valid[p]),
        .head_data     (head_data[p*80 +: 80]),
        .head_pop      (head_pop[p]),
        .credit_ok     (credit_ok[p]),
        .rsp_push      (rsp_push[p]),
        .rsp_push_data (rsp_push_data[p*64 +: 64]),
        .rsp_count     (rsp_count[p*4 +: 4]),
        .rsp_pop       (rsp_pop[p])
      );
    end
  endgenerate

  // internal channel and walker interface signals

  wire [3:0]   int_valid;
  wire [3:0]   int_ready;
  wire [11:0]  int_op;
  wire [7:0]   int_size;
  wire [31:0]  int_index;
  wire [279:0] int_key;
  wire [7:0]   int_port;
  wire [31:0]  int_tag;
  wire [7:0]   int_access;
  wire [3:0]   int_fault;
  wire [3:0]   int_global;
  wire [159:0] int_ppn;
  wire [15:0]  int_perm;
  wire [15:0]  int_attr;
  wire [3:0]   int_inject;
  wire [3:0]   lane_room;
  wire [15:0]  miss_count;
  wire         hold_ports;
  wire         lanes_idle;
  wire         fill_written;
  wire [7:0]   seed_4k;
  wire [5:0]   seed_2m;
  wire         enable_2m;
  wire         enable_1g;

  wire         g1_fill;
  wire         g1_inval;
  wire         g1_flush;
  wire [1:0]   g1_kind;
  wire [69:0]  g1_key;
  wire         g1_global;
  wire [39:0]  g1_ppn;
  wire [3:0]   g1_perm;
  wire [3:0]   g1_attr;

  // ingress and issue registers

  wire [3:0]   lane_valid;
  wire [11:0]  lane_op;
  wire [7:0]   lane_port;
  wire [31:0]  lane_tag;
  wire [7:0]   lane_access;
  wire [279:0] lane_key;
  wire [7:0]   lane_size;
  wire [3:0]   lane_fault;
  wire [3:0]   lane_global;
  wire [159:0] lane_ppn;
  wire [15:0]  lane_perm;
  wire [15:0]  lane_attr;
  wire [3:0]   lane_inject;
  wire [3:0]   bank_valid;
  wire [11:0]  bank_op;
  wire [31:0]  bank_index;
  wire [11:0]  array2m_op;
  wire [23:0]  array2m_index;

  l2tlb_ingress u_ingress (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .credit_ok     (credit_ok),
    .head_pop      (head_pop),
    .int_valid     (int_valid),
    .int_ready     (int_ready),
    .int_op        (int_op),
    .int_size      (int_size),
    .int_index     (int_index),
    .int_key       (int_key),
    .int_port      (int_port),
    .int_tag       (int_tag),
    .int_access    (int_access),
    .int_fault     (int_fault),
    .int_global    (int_global),
    .int_ppn       (int_ppn),
    .int_perm      (int_perm),
    .int_attr      (int_attr),
    .int_inject    (int_inject),
    .hold_ports    (hold_ports),
    .miss_count    (miss_count),
    .lane_room     (lane_room),
    .seed_4k       (seed_4k),
    .seed_2m       (seed_2m),
    .lane_valid    (lane_valid),
    .lane_op       (lane_op),
    .lane_port     (lane_port),
    .lane_tag      (lane_tag),
    .lane_access   (lane_access),
    .lane_key      (lane_key),
    .lane_size     (lane_size),
    .lane_fault    (lane_fault),
    .lane_global   (lane_global),
    .lane_ppn      (lane_ppn),
    .lane_perm     (lane_perm),
    .lane_attr     (lane_attr),
    .lane_inject   (lane_inject),
    .bank_valid    (bank_valid),
    .bank_op       (bank_op),
    .bank_index    (bank_index),
    .array2m_op    (array2m_op),
    .array2m_index (array2m_index)
  );

  // banks, with the inbound walker packet fed through bank 1

  wire [3:0]   bank_hit;
  wire [159:0] bank_ppn;
  wire [15:0]  bank_perm;
  wire [15:0]  bank_attr;
  wire [128:0] pkt_feed;

  l2tlb_bank u_bank0 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (),
    .issue_valid  (bank_valid[0]),
    .issue_op     (bank_op[2:0]),
    .issue_index  (bank_index[7:0]),
    .issue_tag    ({lane_key[35:11], lane_key[8]}),
    .issue_space  (lane_key[69:68]),
    .issue_vmid   (lane_key[67:52]),
    .issue_asid   (lane_key[51:36]),
    .issue_global (lane_global[0]),
    .issue_ppn    (lane_ppn[39:0]),
    .issue_perm   (lane_perm[3:0]),
    .issue_attr   (lane_attr[3:0]),
    .issue_inject (lane_inject[0]),
    .result_hit   (bank_hit[0]),
    .result_ppn   (bank_ppn[39:0]),
    .result_perm  (bank_perm[3:0]),
    .result_attr  (bank_attr[3:0]),
    .feed_in      (129'd0),
    .feed_out     ()
  );

  l2tlb_bank u_bank1 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (),
    .issue_valid  (bank_valid[1]),
    .issue_op     (bank_op[5:3]),
    .issue_index  (bank_index[15:8]),
    .issue_tag    ({lane_key[105:81], lane_key[78]}),
    .issue_space  (lane_key[139:138]),
    .issue_vmid   (lane_key[137:122]),
    .issue_asid   (lane_key[121:106]),
    .issue_global (lane_global[1]),
    .issue_ppn    (lane_ppn[79:40]),
    .issue_perm   (lane_perm[7:4]),
    .issue_attr   (lane_attr[7:4]),
    .issue_inject (lane_inject[1]),
    .result_hit   (bank_hit[1]),
    .result_ppn   (bank_ppn[79:40]),
    .result_perm  (bank_perm[7:4]),
    .result_attr  (bank_attr[7:4]),
    .feed_in      ({walker_pkt_valid, walker_pkt_data}),
    .feed_out     (pkt_feed)
  );

  l2tlb_bank u_bank2 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (),
    .issue_valid  (bank_valid[2]),
    .issue_op     (bank_op[8:6]),
    .issue_index  (bank_index[23:16]),
    .issue_tag    ({lane_key[175:151], lane_key[148]}),
    .issue_space  (lane_key[209:208]),
    .issue_vmid   (lane_key[207:192]),
    .issue_asid   (lane_key[191:176]),
    .issue_global (lane_global[2]),
    .issue_ppn    (lane_ppn[119:80]),
    .issue_perm   (lane_perm[11:8]),
    .issue_attr   (lane_attr[11:8]),
    .issue_inject (lane_inject[2]),
    .result_hit   (bank_hit[2]),
    .result_ppn   (bank_ppn[119:80]),
    .result_perm  (bank_perm[11:8]),
    .result_attr  (bank_attr[11:8]),
    .feed_in      (129'd0),
    .feed_out     ()
  );

  l2tlb_bank u_bank3 (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (),
    .issue_valid  (bank_valid[3]),
    .issue_op     (bank_op[11:9]),
    .issue_index  (bank_index[31:24]),
    .issue_tag    ({lane_key[245:221], lane_key[218]}),
    .issue_space  (lane_key[279:278]),
    .issue_vmid   (lane_key[277:262]),
    .issue_asid   (lane_key[261:246]),
    .issue_global (lane_global[3]),
    .issue_ppn    (lane_ppn[159:120]),
    .issue_perm   (lane_perm[15:12]),
    .issue_attr   (lane_attr[15:12]),
    .issue_inject (lane_inject[3]),
    .result_hit   (bank_hit[3]),
    .result_ppn   (bank_ppn[159:120]),
    .result_perm  (bank_perm[15:12]),
    .result_attr  (bank_attr[15:12]),
    .feed_in      (129'd0),
    .feed_out     ()
  );

  // 2 MiB arrays, comparing on the merge's copy of the key at I+2

  wire [3:0]   probe_lookup;
  wire [279:0] probe_key;
  wire [3:0]   array2m_hit;
  wire [123:0] array2m_ppn;
  wire [15:0]  array2m_perm;
  wire [15:0]  array2m_attr;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_lane
      wire [69:0] key = probe_key[b*70 +: 70];

      l2tlb_array2m u_array2m (
        .clk          (clk),
        .rst_n        (unit_rst_n),
        .scan_en      (scan_en),
        .enable_2m    (enable_2m),
        .issue_op     (array2m_op[b*3 +: 3]),
        .issue_index  (array2m_index[b*6 +: 6]),
        .issue_global (lane_global[b]),
        .issue_ppn    (lane_ppn[b*40+9 +: 31]),
        .issue_perm   (lane_perm[b*4 +: 4]),
        .issue_attr   (lane_attr[b*4 +: 4]),
        .issue_inject (lane_inject[b]),
        .probe_tag    (key[35:17]),
        .probe_space  (key[69:68]),
        .probe_vmid   (key[67:52]),
        .probe_asid   (key[51:36]),
        .result_hit   (array2m_hit[b]),
        .result_ppn   (array2m_ppn[b*31 +: 31]),
        .result_perm  (array2m_perm[b*4 +: 4]),
        .result_attr  (array2m_attr[b*4 +: 4])
      );
    end
  endgenerate

  // 1 GiB array

  wire [3:0]  array1g_hit;
  wire [87:0] array1g_ppn;
  wire [15:0] array1g_perm;
  wire [15:0] array1g_attr;

  l2tlb_array1g u_array1g (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .enable_1g    (enable_1g),
    .probe_lookup (probe_lookup),
    .probe_key    (probe_key),
    .g1_fill      (g1_fill),
    .g1_inval     (g1_inval),
    .g1_flush     (g1_flush),
    .g1_kind      (g1_kind),
    .g1_key       (g1_key),
    .g1_global    (g1_global),
    .g1_ppn       (g1_ppn),
    .g1_perm      (g1_perm),
    .g1_attr      (g1_attr),
    .result_hit   (array1g_hit),
    .result_ppn   (array1g_ppn),
    .result_perm  (array1g_perm),
    .result_attr  (array1g_attr)
  );

  // merge

  wire [3:0]   miss_valid;
  wire [319:0] miss_req;
  wire [7:0]   miss_port;
  wire [3:0]   miss_seen;

  l2tlb_merge u_merge (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_op       (lane_op),
    .lane_port     (lane_port),
    .lane_tag      (lane_tag),
    .lane_access   (lane_access),
    .lane_key      (lane_key),
    .lane_size     (lane_size),
    .lane_fault    (lane_fault),
    .lane_ppn      (lane_ppn),
    .lane_perm     (lane_perm),
    .lane_attr     (lane_attr),
    .probe_lookup  (probe_lookup),
    .probe_key     (probe_key),
    .bank_hit      (bank_hit),
    .bank_ppn      (bank_ppn),
    .bank_perm     (bank_perm),
    .bank_attr     (bank_attr),
    .array2m_hit   (array2m_hit),
    .array2m_ppn   (array2m_ppn),
    .array2m_perm  (array2m_perm),
    .array2m_attr  (array2m_attr),
    .array1g_hit   (array1g_hit),
    .array1g_ppn   (array1g_ppn),
    .array1g_perm  (array1g_perm),
    .array1g_attr  (array1g_attr),
    .g1_fill       (g1_fill),
    .rsp_push      (rsp_push),
    .rsp_push_data (rsp_push_data),
    .miss_valid    (miss_valid),
    .miss_req      (miss_req),
    .miss_port     (miss_port),
    .miss_seen     (miss_seen),
    .fill_written  (fill_written),
    .lanes_idle    (lanes_idle)
  );

  // miss queue and walker interface

  wire         walk_valid;
  wire         walk_ready;
  wire [3:0]   walk_entry;
  wire [1:0]   walk_access;
  wire [69:0]  walk_key;
  wire         queue_freeze;
  wire         fill_valid;
  wire [3:0]   fill_entry;
  wire [1:0]   fill_size;
  wire         fill_global;
  wire [69:0]  fill_key;
  wire         fill_done;
  wire         fill_answered;
  wire         answer_pending;
  wire         stale_valid;
  wire [1:0]   stale_kind;
  wire [69:0]  stale_key;
  wire         queue_op_valid;
  wire         queue_op_replay;
  wire [1:0]   queue_op_port;
  wire [7:0]   queue_op_tag;
  wire [1:0]   queue_op_access;
  wire [69:0]  queue_op_key;
  wire         queue_op_taken;

  l2tlb_missq u_missq (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss_req        (miss_req),
    .miss_port       (miss_port),
    .miss_seen       (miss_seen),
    .fill_written    (fill_written),
    .lane_room       (lane_room),
    .miss_count      (miss_count),
    .walk_valid      (walk_valid),
    .walk_ready      (walk_ready),
    .walk_entry      (walk_entry),
    .walk_access     (walk_access),
    .walk_key        (walk_key),
    .queue_freeze    (queue_freeze),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_size       (fill_size),
    .fill_global     (fill_global),
    .fill_key        (fill_key),
    .fill_done       (fill_done),
    .fill_answered   (fill_answered),
    .answer_pending  (answer_pending),
    .stale_valid     (stale_valid),
    .stale_kind      (stale_kind),
    .stale_key       (stale_key),
    .queue_op_valid  (queue_op_valid),
    .queue_op_replay (queue_op_replay),
    .queue_op_port   (queue_op_port),
    .queue_op_tag    (queue_op_tag),
    .queue_op_access (queue_op_access),
    .queue_op_key    (queue_op_key),
    .queue_op_taken  (queue_op_taken)
  );

  l2tlb_walker u_walker (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .scan_en          (scan_en),
    .walker_req_valid (walker_req_valid),
    .walker_req_ready (walker_req_ready),
    .walker_req_data  (walker_req_data),
    .walker_pkt_valid (pkt_feed[128]),
    .walker_pkt_ready (walker_pkt_ready),
    .walker_pkt_data  (pkt_feed[127:0]),
    .int_valid        (int_valid),
    .int_ready        (int_ready),
    .int_op           (int_op),
    .int_size         (int_size),
    .int_index        (int_index),
    .int_key          (int_key),
    .int_port         (int_port),
    .int_tag          (int_tag),
    .int_access       (int_access),
    .int_fault        (int_fault),
    .int_global       (int_global),
    .int_ppn          (int_ppn),
    .int_perm         (int_perm),
    .int_attr         (int_attr),
    .int_inject       (int_inject),
    .lane_room        (lane_room),
    .g1_fill          (g1_fill),
    .g1_inval         (g1_inval),
    .g1_flush         (g1_flush),
    .g1_kind          (g1_kind),
    .g1_key           (g1_key),
    .g1_global        (g1_global),
    .g1_ppn           (g1_ppn),
    .g1_perm          (g1_perm),
    .g1_attr          (g1_attr),
    .hold_ports       (hold_ports),
    .lanes_idle       (lanes_idle),
    .fill_written     (fill_written),
    .rsp_count        (rsp_count),
    .rsp_pop          (rsp_pop),
    .seed_4k          (seed_4k),
    .seed_2m          (seed_2m),
    .enable_2m        (enable_2m),
    .enable_1g        (enable_1g),
    .walk_valid       (walk_valid),
    .walk_ready       (walk_ready),
    .walk_entry       (walk_entry),
    .walk_access      (walk_access),
    .walk_key         (walk_key),
    .queue_freeze     (queue_freeze),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_size        (fill_size),
    .fill_global      (fill_global),
    .fill_key         (fill_key),
    .fill_done        (fill_done),
    .fill_answered    (fill_answered),
    .answer_pending   (answer_pending),
    .stale_valid      (stale_valid),
    .stale_kind       (stale_kind),
    .stale_key        (stale_key),
    .queue_op_valid   (queue_op_valid),
    .queue_op_replay  (queue_op_replay),
    .queue_op_port    (queue_op_port),
    .queue_op_tag     (queue_op_tag),
    .queue_op_access  (queue_op_access),
    .queue_op_key     (queue_op_key),
    .queue_op_taken   (queue_op_taken)
  );

endmodule
