module l2tlb_ingress (
  input           clk,
  input           rst_n,
  input           scan_en,

  input  [3:0]    head_valid,
  input  [319:0]  head_data,
  input  [3:0]    credit_ok,
  output [3:0]    head_pop,

  input  [3:0]    int_valid,
  output [3:0]    int_ready,
  input  [11:0]   int_op,
  input  [7:0]    int_size,
  input  [31:0]   int_index,
  input  [279:0]  int_key,
  input  [7:0]    int_port,
  input  [31:0]   int_tag,
  input  [7:0]    int_access,
  input  [3:0]    int_fault,
  input  [3:0]    int_global,
  input  [159:0]  int_ppn,
  input  [15:0]   int_perm,
  input  [15:0]   int_attr,
  input  [3:0]    int_inject,

  input           hold_ports,
  input  [15:0]   miss_count,
  output [3:0]    lane_room,
  input  [7:0]    seed_4k,
  input  [5:0]    seed_2m,

  output [3:0]    lane_valid,
  output [11:0]   lane_op,
  output [7:0]    lane_port,
  output [31:0]   lane_tag,
  output [7:0]    lane_access,
  output [279:0]  lane_key,
  output [7:0]    lane_size,
  output [3:0]    lane_fault,
  output [3:0]    lane_global,
  output [159:0]  lane_ppn,
  output [15:0]   lane_perm,
  output [15:0]   lane_attr,
  output [3:0]    lane_inject,

  output [3:0]    bank_valid,
  output [11:0]   bank_op,
  output [31:0]   bank_index,
  output [11:0]   array2m_op,
  output [23:0]   array2m_index
);

  localparam OP_NONE = 3'd0;
  localparam OP_LOOKUP = 3'd1;
  localparam OP_FILL = 3'd2;
  localparam OP_INVALIDATE = 3'd3;
  localparam OP_SWEEP_ASID = 3'd4;
  localparam OP_SWEEP_VMID = 3'd5;
  localparam OP_FLUSH = 3'd6;
  localparam OP_COMPLETE = 3'd7;

  // x = {vpn[35:11], vpn[8]}
  function [7:0] hash_4k;
    input [25:0] x;
    input [7:0]  low;
    input [7:0]  seed;
    begin
      hash_4k = low ^ x[7:0] ^ x[15:8] ^ x[23:16] ^ {6'd0, x[25:24]} ^ seed;
    end
  endfunction

  // y = vpn[35:17], low = vpn[16:11]
  function [5:0] hash_2m;
    input [18:0] y;
    input [5:0]  low;
    input [5:0]  seed;
    begin
      hash_2m = low ^ y[5:0] ^ y[11:6] ^ y[17:12] ^ {5'd0, y[18]} ^ seed;
    end
  endfunction

  // the one-hot pointer marks the port with the highest priority
  function [3:0] round_robin;
    input [3:0] request;
    input [3:0] pointer;
    integer     q;
    integer     k;
    integer     m;
    reg         ahead;
    begin
      for (q = 0; q < 4; q = q + 1) begin
        ahead = 1'b0;
        for (k = 0; k < 4; k = k + 1)
          for (m = 0; m < 4; m = m + 1)
            if (((m - k + 4) % 4) < ((q - k + 4) % 4))
              ahead = ahead | (pointer[k] & request[m]);
        round_robin[q] = request[q] & ~ahead;
      end
    end
  endfunction

  reg reset_n_q;

  always @(posedge clk)
    reset_n_q <= rst_n;

  genvar p;
  genvar b;

  // port heads: bank and set, computed once

  wire [7:0]  head_bank;
  wire [31:0] head_set_4k;
  wire [23:0] head_set_2m;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_head
      wire [35:0] vpn = head_data[p*80 +: 36];

      assign head_bank[p*2 +: 2] = vpn[10:9];
      assign head_set_4k[p*8 +: 8] = hash_4k({vpn[35:11], vpn[8]}, vpn[7:0], seed_4k);
      assign head_set_2m[p*6 +: 6] = hash_2m(vpn[35:17], vpn[16:11], seed_2m);
    end
  endgenerate

  // internal operations that answer a port

  wire [3:0]  int_ready_q;
  wire [3:0]  int_go = int_valid & int_ready_q;
  wire [15:0] answers;
  wire [3:0]  port_blocked = answers[3:0] | answers[7:4] | answers[11:8] | answers[15:12];

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_answer
      wire [2:0] op = int_op[b*3 +: 3];
      wire       answer = int_go[b] & ((op == OP_LOOKUP) | (op == OP_COMPLETE));

      for (p = 0; p < 4; p = p + 1) begin : g_port
        assign answers[b*4 + p] = answer & (int_port[b*2 +: 2] == p);
      end
    end
  endgenerate

  wire [15:0] grant;

  assign head_pop = grant[3:0] | grant[7:4] | grant[11:8] | grant[15:12];

  // lanes

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_lane
      wire [2:0]  op = int_op[b*3 +: 3];
      wire [1:0]  size = int_size[b*2 +: 2];
      wire [7:0]  index = int_index[b*8 +: 8];
      wire [69:0] key = int_key[b*70 +: 70];
      wire        sweep = (op == OP_SWEEP_ASID) | (op == OP_SWEEP_VMID);

      reg         ready_q;
      reg         bubble_q;
      reg  [3:0]  pointer_q;
      reg  [3:0]  lookups_q;
      reg  [2:0]  in_flight_q;

      reg         valid_q;
      reg  [2:0]  op_q;
      reg         bank_valid_q;
      reg  [2:0]  bank_op_q;
      reg  [2:0]  array2m_op_q;
      reg  [7:0]  bank_index_q;
      reg  [5:0]  array2m_index_q;
      reg  [1:0]  port_q;
      reg  [7:0]  tag_q;
      reg  [1:0]  access_q;
      reg  [69:0] key_q;
      reg  [1:0]  size_q;
      reg         fault_q;
      reg         global_q;
      reg  [39:0] ppn_q;
      reg  [3:0]  perm_q;
      reg  [3:0]  attr_q;
      reg         inject_q;
      wire        data_clk;

      reg  [2:0]  int_bank_op;
      reg  [2:0]  int_array2m_op;
      wire [7:0]  int_set_4k = sweep ? index : hash_4k({key[35:11], key[8]}, key[7:0], seed_4k);
      wire [5:0]  int_set_2m = sweep ? index[5:0] : hash_2m(key[35:17], key[16:11], seed_2m);

      always @(*) begin
        case (op)
          OP_LOOKUP:
            int_bank_op = OP_LOOKUP;
          OP_FILL:
            int_bank_op = (size == 2'd0 || size == 2'd3) ? OP_FILL : OP_NONE;
          OP_INVALIDATE, OP_SWEEP_ASID, OP_SWEEP_VMID:
            int_bank_op = op;
          OP_FLUSH:
            int_bank_op = size[0] ? OP_FLUSH : OP_NONE;
          default:
            int_bank_op = OP_NONE;
        endcase
      end

      always @(*) begin
        case (op)
          OP_LOOKUP, OP_INVALIDATE:
            int_array2m_op = op;
          OP_FILL:
            int_array2m_op = (size == 2'd1) ? OP_FILL : OP_NONE;
          OP_SWEEP_ASID, OP_SWEEP_VMID:
            int_array2m_op = (index[7:6] == 2'd0) ? op : OP_NONE;
          OP_FLUSH:
            int_array2m_op = size[1] ? OP_FLUSH : OP_NONE;
          default:
            int_array2m_op = OP_NONE;
        endcase
      end

      // room for misses and arbitration

      wire [3:0] room_count = miss_count[b*4 +: 4] + {1'b0, in_flight_q};
      wire       room = room_count < 4'd8;
      wire       open = ready_q & room & ~hold_ports;
      wire [3:0] request;
      integer    q;

      for (p = 0; p < 4; p = p + 1) begin : g_request
        assign request[p] = head_valid[p] & credit_ok[p] & (head_bank[p*2 +: 2] == b);
      end

      // the internal channel arrives late, so it only masks the round-robin choice.
      // a blocked winner leaves the lane idle for that cycle.
      wire [3:0] choice = open ? round_robin(request, pointer_q) : 4'd0;
      wire [3:0] lane_grant = choice & ~port_blocked & {4{~int_go[b]}};
      wire       take_port = |lane_grant;
      wire       valid_next = int_go[b] | take_port;
      wire       lookup_next = take_port | (int_go[b] & (op == OP_LOOKUP));
      wire       fill_next = int_go[b] & (op == OP_FILL);

      assign grant[b*4 +: 4] = lane_grant;

      reg [1:0]  granted_port;
      reg [79:0] granted_head;
      reg [7:0]  granted_set_4k;
      reg [5:0]  granted_set_2m;

      always @(*) begin
        granted_port = 2'd0;
        granted_head = 80'd0;
        granted_set_4k = 8'd0;
        granted_set_2m = 6'd0;
        for (q = 0; q < 4; q = q + 1) begin
          granted_port = granted_port | ({2{choice[q]}} & q[1:0]);
          granted_head = granted_head | ({80{choice[q]}} & head_data[q*80 +: 80]);
          granted_set_4k = granted_set_4k | ({8{choice[q]}} & head_set_4k[q*8 +: 8]);
          granted_set_2m = granted_set_2m | ({6{choice[q]}} & head_set_2m[q*6 +: 6]);
        end
      end

      wire [2:0] in_flight_kept = in_flight_q - {2'd0, lookups_q[3]};
      wire [2:0] in_flight_added = in_flight_kept + 3'd1;

      always @(posedge clk) begin
        if (!reset_n_q) begin
          ready_q <= 1'b0;
          bubble_q <= 1'b0;
          pointer_q <= 4'b0001;
          lookups_q <= 4'd0;
          in_flight_q <= 3'd0;
          valid_q <= 1'b0;
          op_q <= OP_NONE;
          bank_valid_q <= 1'b0;
          bank_op_q <= OP_NONE;
          array2m_op_q <= OP_NONE;
        end else begin
          // nothing enters the lane at the two edges after a fill
          bubble_q <= fill_next;
          ready_q <= ~(fill_next | bubble_q);
          if (take_port)
            pointer_q <= {choice[2:0], choice[3]};
          lookups_q <= {lookups_q[2:0], lookup_next};
          in_flight_q <= lookup_next ? in_flight_added : in_flight_kept;
          valid_q <= valid_next;
          op_q <= int_go[b] ? op : (take_port ? OP_LOOKUP : OP_NONE);
          bank_valid_q <= int_go[b] ? (int_bank_op != OP_NONE) : take_port;
          bank_op_q <= int_go[b] ? int_bank_op : (take_port ? OP_LOOKUP : OP_NONE);
          array2m_op_q <= int_go[b] ? int_array2m_op : (take_port ? OP_LOOKUP : OP_NONE);
        end
      end

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (valid_next),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      // int_valid alone selects the data, because the gate stays closed while an internal operation waits
      always @(posedge data_clk) begin
        if (int_valid[b]) begin
          bank_index_q <= int_set_4k;
          array2m_index_q <= int_set_2m;
          port_q <= int_port[b*2 +: 2];
          tag_q <= int_tag[b*8 +: 8];
          access_q <= int_access[b*2 +: 2];
          key_q <= key;
          size_q <= size;
          fault_q <= int_fault[b];
          global_q <= int_global[b];
          ppn_q <= int_ppn[b*40 +: 40];
          perm_q <= int_perm[b*4 +: 4];
          attr_q <= int_attr[b*4 +: 4];
          inject_q <= int_inject[b];
        end else begin
          bank_index_q <= granted_set_4k;
          array2m_index_q <= granted_set_2m;
          port_q <= granted_port;
          tag_q <= granted_head[79:72];
          access_q <= granted_head[71:70];
          key_q <= granted_head[69:0];
          size_q <= 2'd0;
          fault_q <= 1'b0;
          global_q <= 1'b0;
          ppn_q <= 40'd0;
          perm_q <= 4'd0;
          attr_q <= 4'd0;
          inject_q <= 1'b0;
        end
      end

      assign int_ready_q[b] = ready_q;
      assign lane_room[b] = room;

      assign lane_valid[b] = valid_q;
      assign lane_op[b*3 +: 3] = op_q;
      assign lane_port[b*2 +: 2] = port_q;
      assign lane_tag[b*8 +: 8] = tag_q;
      assign lane_access[b*2 +: 2] = access_q;
      assign lane_key[b*70 +: 70] = key_q;
      assign lane_size[b*2 +: 2] = size_q;
      assign lane_fault[b] = fault_q;
      assign lane_global[b] = global_q;
      assign lane_ppn[b*40 +: 40] = ppn_q;
      assign lane_perm[b*4 +: 4] = perm_q;
      assign lane_attr[b*4 +: 4] = attr_q;
      assign lane_inject[b] = inject_q;

      assign bank_valid[b] = bank_valid_q;
      assign bank_op[b*3 +: 3] = bank_op_q;
      assign bank_index[b*8 +: 8] = bank_index_q;
      assign array2m_op[b*3 +: 3] = array2m_op_q;
      assign array2m_index[b*6 +: 6] = array2m_index_q;
    end
  endgenerate

  assign int_ready = int_ready_q;

endmodule
