module l2tlb_merge (
  input           clk,
  input           rst_n,
  input           scan_en,

  input  [3:0]    lane_valid,
  input  [11:0]   lane_op,
  input  [7:0]    lane_port,
  input  [31:0]   lane_tag,
  input  [7:0]    lane_access,
  input  [279:0]  lane_key,
  input  [7:0]    lane_size,
  input  [3:0]    lane_fault,
  input  [159:0]  lane_ppn,
  input  [15:0]   lane_perm,
  input  [15:0]   lane_attr,

  output [3:0]    probe_lookup,
  output [279:0]  probe_key,

  input  [3:0]    bank_hit,
  input  [159:0]  bank_ppn,
  input  [15:0]   bank_perm,
  input  [15:0]   bank_attr,
  input  [3:0]    array2m_hit,
  input  [123:0]  array2m_ppn,
  input  [15:0]   array2m_perm,
  input  [15:0]   array2m_attr,
  input  [3:0]    array1g_hit,
  input  [87:0]   array1g_ppn,
  input  [15:0]   array1g_perm,
  input  [15:0]   array1g_attr,
  input           g1_fill,

  output [3:0]    rsp_push,
  output [255:0]  rsp_push_data,
  output [3:0]    miss_valid,
  output [319:0]  miss_req,
  output [7:0]    miss_port,
  output [3:0]    miss_seen,
  output          fill_written,
  output          lanes_idle
);

  localparam OP_LOOKUP = 3'd1;
  localparam OP_FILL = 3'd2;
  localparam OP_COMPLETE = 3'd7;

  localparam KIND_OTHER = 2'd0;
  localparam KIND_LOOKUP = 2'd1;
  localparam KIND_FILL = 2'd2;
  localparam KIND_COMPLETE = 2'd3;

  function permitted;
    input [1:0] access;
    input [2:0] perm;
    begin
      case (access)
        2'd1:
          permitted = perm[1];
        2'd2:
          permitted = perm[2];
        default:
          permitted = perm[0];
      endcase
    end
  endfunction

  reg reset_n_q;

  always @(posedge clk)
    reset_n_q <= rst_n;

  wire [3:0]   filling;
  wire [3:0]   busy;
  wire [3:0]   steer;
  wire [3:0]   respond;
  wire [7:0]   respond_port;
  wire [239:0] response;

  assign fill_written = (|filling) | g1_fill;
  assign lanes_idle = ~(|busy);

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_lane
      localparam [1:0] LANE = b;

      wire [2:0]  op = lane_op[b*3 +: 3];
      wire [1:0]  access = lane_access[b*2 +: 2];
      wire [69:0] key = lane_key[b*70 +: 70];
      wire [39:0] ppn = lane_ppn[b*40 +: 40];
      wire [3:0]  perm = lane_perm[b*4 +: 4];
      wire [3:0]  attr = lane_attr[b*4 +: 4];
      wire [1:0]  size = (lane_size[b*2 +: 2] == 2'd3) ? 2'd0 : lane_size[b*2 +: 2];

      reg  [1:0]  kind;

      always @(*) begin
        case (op)
          OP_LOOKUP:
            kind = KIND_LOOKUP;
          OP_FILL:
            kind = KIND_FILL;
          OP_COMPLETE:
            kind = KIND_COMPLETE;
          default:
            kind = KIND_OTHER;
        endcase
      end

      // completion fields are formed here and ride in place of the key
      reg  [39:0] filled_ppn;
      wire [51:0] completion;

      always @(*) begin
        case (size)
          2'd1:
            filled_ppn = {ppn[39:9], key[8:0]};
          2'd2:
            filled_ppn = {ppn[39:18], key[17:0]};
          default:
            filled_ppn = ppn;
        endcase
      end

      assign completion = lane_fault[b] ? {2'd1, size, 48'd0} :
                          {permitted(access, perm[2:0]) ? 2'd0 : 2'd2, size, attr, perm, filled_ppn};

      // vpn[10:9] is the lane number, so the key rides without it
      wire [67:0] body = (op == OP_COMPLETE) ? {16'd0, completion} : {key[69:11], key[8:0]};

      // operation fields, I+1 to I+3

      reg         valid_1;
      reg         valid_2;
      reg         valid_3;
      reg  [1:0]  kind_1_n;
      reg  [1:0]  kind_2;
      reg  [1:0]  kind_3_n;
      reg  [1:0]  port_1_n;
      reg  [1:0]  port_2;
      reg  [1:0]  port_3_n;
      reg  [7:0]  tag_1_n;
      reg  [7:0]  tag_2;
      reg  [7:0]  tag_3_n;
      reg  [1:0]  access_1_n;
      reg  [1:0]  access_2;
      reg  [1:0]  access_3_n;
      reg         seen_1;
      reg         seen_2;
      reg         seen_3;
      reg  [67:0] body_1_n;
      reg  [67:0] body_2;
      reg  [67:0] body_3_n;
      wire        clk_1;
      wire        clk_2;
      wire        clk_3;

      always @(posedge clk) begin
        if (!reset_n_q) begin
          valid_1 <= 1'b0;
          valid_2 <= 1'b0;
          valid_3 <= 1'b0;
        end else begin
          valid_1 <= lane_valid[b];
          valid_2 <= valid_1;
          valid_3 <= valid_2;
        end
      end

      clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (lane_valid[b]),
        .test_enable (scan_en),
        .gated_clk   (clk_1)
      );

      clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gated_clk   (clk_2)
      );

      clock_gate u_gate_3 (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gated_clk   (clk_3)
      );

      // stages 1 and 3 hold their fields inverted, because the library's flops
      // have only an inverted output and a copy between stages then needs no
      // inverter

      // a lookup in flight when a fill is written is marked seen
      always @(posedge clk_1) begin
        kind_1_n <= ~kind;
        port_1_n <= ~lane_port[b*2 +: 2];
        tag_1_n <= ~lane_tag[b*8 +: 8];
        access_1_n <= ~access;
        seen_1 <= fill_written;
        body_1_n <= ~body;
      end

      // stage 2 also serves the 2 MiB and 1 GiB compares, and holds a fill's
      // key through its write at I+4 because nothing enters the lane behind it
      always @(posedge clk_2) begin
        kind_2 <= ~kind_1_n;
        port_2 <= ~port_1_n;
        tag_2 <= ~tag_1_n;
        access_2 <= ~access_1_n;
        seen_2 <= seen_1 | fill_written;
        body_2 <= ~body_1_n;
      end

      always @(posedge clk_3) begin
        kind_3_n <= ~kind_2;
        port_3_n <= ~port_2;
        tag_3_n <= ~tag_2;
        access_3_n <= ~access_2;
        seen_3 <= seen_2 | fill_written;
        body_3_n <= ~body_2;
      end

      wire [1:0]  kind_3 = ~kind_3_n;
      wire [1:0]  port_3 = ~port_3_n;
      wire [7:0]  tag_3 = ~tag_3_n;
      wire [1:0]  access_3 = ~access_3_n;
      wire [67:0] body_3 = ~body_3_n;

      assign probe_lookup[b] = valid_2 & (kind_2 == KIND_LOOKUP);
      assign probe_key[b*70 +: 70] = {body_2[67:9], LANE, body_2[8:0]};

      // size merge and permission check, into I+4

      wire        lookup = valid_3 & (kind_3 == KIND_LOOKUP);
      wire        complete = valid_3 & (kind_3 == KIND_COMPLETE);
      wire [69:0] key_3 = {body_3[67:9], LANE, body_3[8:0]};

      wire hit_4k = bank_hit[b];
      wire hit_2m = array2m_hit[b];
      wire hit_1g = array1g_hit[b];
      wire any_hit = hit_4k | hit_2m | hit_1g;

      wire [39:0] ppn_4k = bank_ppn[b*40 +: 40];
      wire [39:0] ppn_2m = {array2m_ppn[b*31 +: 31], key_3[8:0]};
      wire [39:0] ppn_1g = {array1g_ppn[b*22 +: 22], key_3[17:0]};
      wire [3:0]  perm_4k = bank_perm[b*4 +: 4];
      wire [3:0]  perm_2m = array2m_perm[b*4 +: 4];
      wire [3:0]  perm_1g = array1g_perm[b*4 +: 4];
      wire [3:0]  attr_4k = bank_attr[b*4 +: 4];
      wire [3:0]  attr_2m = array2m_attr[b*4 +: 4];
      wire [3:0]  attr_1g = array1g_attr[b*4 +: 4];

      // the hits arrive late on long wires, so each selects its array directly.
      // the fields are don't-care without a hit, because nothing is pushed
      wire [39:0] hit_ppn = hit_4k ? ppn_4k : (hit_2m ? ppn_2m : ppn_1g);
      wire [3:0]  hit_perm = hit_4k ? perm_4k : (hit_2m ? perm_2m : perm_1g);
      wire [3:0]  hit_attr = hit_4k ? attr_4k : (hit_2m ? attr_2m : attr_1g);
      wire [1:0]  hit_size = hit_4k ? 2'd0 : (hit_2m ? 2'd1 : 2'd2);
      wire        allowed = permitted(access_3, hit_perm[2:0]);
      wire [51:0] hit_fields = {~allowed, 1'b0, hit_size, hit_attr, hit_perm, hit_ppn};

      assign steer[b] = lookup | complete;
      assign respond[b] = complete | (lookup & any_hit);
      assign respond_port[b*2 +: 2] = port_3;
      assign response[b*60 +: 60] = {tag_3, complete ? body_3[51:0] : hit_fields};

      assign miss_valid[b] = lookup & ~any_hit;
      assign miss_req[b*80 +: 80] = {tag_3, access_3, key_3};
      assign miss_port[b*2 +: 2] = port_3;
      assign miss_seen[b] = seen_3 | fill_written;

      assign filling[b] = valid_3 & (kind_3 == KIND_FILL);
      assign busy[b] = lane_valid[b] | valid_1 | valid_2 | valid_3;
    end
  endgenerate

  // crossbar to the ports. a port has at most one lookup or completion in
  // the lanes' last stage by construction, so the data is steered before the
  // hits are known and only the push waits for them

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      wire [3:0] select;

      assign select[0] = steer[0] & (respond_port[1:0] == p);
      assign select[1] = steer[1] & (respond_port[3:2] == p);
      assign select[2] = steer[2] & (respond_port[5:4] == p);
      assign select[3] = steer[3] & (respond_port[7:6] == p);

      assign rsp_push[p] = |(select & respond);
      assign rsp_push_data[p*64 +: 64] = {4'd0,
                                          ({60{select[0]}} & response[59:0]) |
                                          ({60{select[1]}} & response[119:60]) |
                                          ({60{select[2]}} & response[179:120]) |
                                          ({60{select[3]}} & response[239:180])};
    end
  endgenerate

endmodule
