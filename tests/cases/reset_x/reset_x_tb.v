`timescale 1ns/1ps
module reset_x_tb;

  // rst_n is seen at the first edge, and the outputs follow 4 edges later
  localparam RESET_CYCLES = 8;
  localparam LATENCY = 4;
  localparam RUN_CYCLES = 32;
  localparam GROUPS = 4;
  localparam LOW_FIRST = 1 + LATENCY;
  localparam LOW_LAST = RESET_CYCLES + LATENCY;
  localparam LAST_EDGE = RESET_CYCLES + RUN_CYCLES;

  reg clk;
  reg rst_n;

  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire       walker_req_valid;
  wire       walker_pkt_ready;

  // every input but the clock at 0, the reset asserted from time 0
  l2tlb dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .core0_req_valid  (1'b0),
    .core0_req_ready  (req_ready[0]),
    .core0_req_data   (80'd0),
    .core0_rsp_valid  (rsp_valid[0]),
    .core0_rsp_ready  (1'b0),
    .core0_rsp_data   (),
    .core1_req_valid  (1'b0),
    .core1_req_ready  (req_ready[1]),
    .core1_req_data   (80'd0),
    .core1_rsp_valid  (rsp_valid[1]),
    .core1_rsp_ready  (1'b0),
    .core1_rsp_data   (),
    .core2_req_valid  (1'b0),
    .core2_req_ready  (req_ready[2]),
    .core2_req_data   (80'd0),
    .core2_rsp_valid  (rsp_valid[2]),
    .core2_rsp_ready  (1'b0),
    .core2_rsp_data   (),
    .core3_req_valid  (1'b0),
    .core3_req_ready  (req_ready[3]),
    .core3_req_data   (80'd0),
    .core3_rsp_valid  (rsp_valid[3]),
    .core3_rsp_ready  (1'b0),
    .core3_rsp_data   (),
    .walker_req_valid (walker_req_valid),
    .walker_req_ready (1'b0),
    .walker_req_data  (),
    .walker_pkt_valid (1'b0),
    .walker_pkt_ready (walker_pkt_ready),
    .walker_pkt_data  (128'd0),
    .scan_en          (1'b0),
    .scan_in          (20'd0),
    .scan_out         ()
  );

  function [3:0] group_value;
    input integer group;
    case (group)
      0: group_value = req_ready;
      1: group_value = rsp_valid;
      2: group_value = {3'b000, walker_req_valid};
      default: group_value = {3'b000, walker_pkt_ready};
    endcase
  endfunction

  function [8*16-1:0] group_name;
    input integer group;
    case (group)
      0: group_name = "core_req_ready";
      1: group_name = "core_rsp_valid";
      2: group_name = "walker_req_valid";
      default: group_name = "walker_pkt_ready";
    endcase
  endfunction

  integer edges;
  integer group;
  integer cycle;
  integer failed;
  integer not_low [0:GROUPS-1];
  integer unknown [0:GROUPS-1];

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    edges = 0;
    forever begin
      @(posedge clk);
      edges = edges + 1;
    end
  end

  initial begin
    rst_n = 1'b0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      not_low[group] = 0;
      unknown[group] = 0;
    end

    // outputs come from flops, so they are sampled between edges
    for (cycle = 0; cycle < LAST_EDGE; cycle = cycle + 1) begin
      @(negedge clk);
      if (edges == RESET_CYCLES)
        rst_n = 1'b1;
      for (group = 0; group < GROUPS; group = group + 1) begin
        if (edges >= LOW_FIRST && edges <= LOW_LAST && group_value(group) !== 4'b0000)
          not_low[group] = not_low[group] + 1;
        if (edges > RESET_CYCLES && ^group_value(group) === 1'bx)
          unknown[group] = unknown[group] + 1;
      end
    end

    failed = 0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (not_low[group] == 0 && unknown[group] == 0) begin
        $display("PASS %-22s low after edges %0d to %0d, known after edges %0d to %0d",
                 group_name(group), LOW_FIRST, LOW_LAST, RESET_CYCLES + 1, LAST_EDGE);
      end else begin
        failed = failed + 1;
        $display("FAIL %-22s not low after %0d of edges %0d to %0d, X or Z after %0d of edges %0d to %0d",
                 group_name(group), not_low[group], LOW_FIRST, LOW_LAST, unknown[group], RESET_CYCLES + 1,
                 LAST_EDGE);
      end
    end
    if (failed)
      $display("RESET FAIL: %0d groups", failed);
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
