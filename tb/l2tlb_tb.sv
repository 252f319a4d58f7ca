`timescale 1ns/1ps

module l2tlb_tb;
  import l2tlb_model_pkg::*;

  typedef struct packed {
    key_t        key;
    logic [1:0]  access;
    logic [31:0] id;
  } ask_t;

  // a lookup of a replacement case and the walks that it must send
  typedef struct {
    key_t key;
    int port;
    int walks;
  } probe_t;

  // stall policy lines after the four response readies
  localparam int LINE_WALKER = 4;
  localparam int LINE_PACKET = 5;
  localparam int LINE_REQUEST = 6;
  localparam int LINES = 10;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [3:0] req_valid = '0;
  logic [79:0] req_data [4];
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  logic [3:0] rsp_ready = '1;
  wire [63:0] rsp_data [4];
  wire walker_req_valid;
  logic walker_req_ready = 1'b1;
  wire [79:0] walker_req_data;
  logic walker_pkt_valid = 1'b0;
  wire walker_pkt_ready;
  logic [127:0] walker_pkt_data = '0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  l2tlb dut (
    .clk(clk),
    .rst_n(rst_n),
    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_data(req_data[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_ready(rsp_ready[0]),
    .core0_rsp_data(rsp_data[0]),
    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_data(req_data[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_ready(rsp_ready[1]),
    .core1_rsp_data(rsp_data[1]),
    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_data(req_data[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_ready(rsp_ready[2]),
    .core2_rsp_data(rsp_data[2]),
    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_data(req_data[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_ready(rsp_ready[3]),
    .core3_rsp_data(rsp_data[3]),
    .walker_req_valid(walker_req_valid),
    .walker_req_ready(walker_req_ready),
    .walker_req_data(walker_req_data),
    .walker_pkt_valid(walker_pkt_valid),
    .walker_pkt_ready(walker_pkt_ready),
    .walker_pkt_data(walker_pkt_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  page_table mapping;
  scoreboard board;
  walker_model walker;
  random_source random;

  string test_name = "";
  int seed = 1;
  int edges = 0;
  int errors = 0;
  int max_edges = 60000;
  event step;

  // reset as seen at the clock edges
  logic rst_sampled = 1'b1;
  int low_edge = -1000;
  int high_edge = -1000;
  int first_low_edge = -1;
  bit judged = 1'b0;
  bit resetting = 1'b1;

  int ready_percent [LINES];
  int stall_percent [LINES];
  int stall_max [LINES];
  int stall_left [LINES];
  bit hold_line [LINES];

  ask_t core_queue [4][$];
  ask_t presented [4];
  bit req_taken [4];
  logic [7:0] tag_cursor [4];
  bit traffic_on [4];
  int accepted_count [4];
  int response_count [4];
  int age_limit [4];
  bit age_reported [4];
  int next_id = 1;

  logic [3:0] last_rsp_valid = '0;
  logic [3:0] last_rsp_taken = '0;
  logic [63:0] last_rsp_data [4];
  logic last_message_valid = 1'b0;
  logic last_message_taken = 1'b0;
  logic [79:0] last_message = '0;

  packet_t packet_now = '0;
  bit packet_taken = 1'b0;
  int done_limit = 4000;
  bit done_reported = 1'b0;

  // A miss is answered within the walker latency plus 100 cycles of the
  // latest point where its wait can start: acceptance, a fill of its 2 MiB
  // region, or the end of an invalidation, configuration, reset, hold, stall
  // or full miss queue. The margin covers the bench's own channel and
  // response FIFO delays.
  localparam int MISS_ENTRIES = 16;
  localparam int HIT_TIME = 24;
  int miss_margin = 50;
  int calm_since = 0;
  int port_calm_since [4];
  bit miss_reported [4];
  int longest_miss_wait = 0;

  key_t pool [$];
  int fresh_percent = 30;
  bit used_pages [logic [55:0]];
  bit used_regions [logic [44:0]];

  int max_hit_latency = -1;
  bit verbose = 1'b0;

  initial begin
    foreach (req_data[p])
      req_data[p] = '0;
    foreach (last_rsp_data[p])
      last_rsp_data[p] = '0;
    foreach (presented[p])
      presented[p] = '0;
    foreach (req_taken[p]) begin
      req_taken[p] = 1'b0;
      tag_cursor[p] = 8'd0;
      traffic_on[p] = 1'b0;
      accepted_count[p] = 0;
      response_count[p] = 0;
      age_limit[p] = 4000;
      age_reported[p] = 1'b0;
      port_calm_since[p] = 0;
      miss_reported[p] = 1'b0;
    end
    foreach (ready_percent[i]) begin
      ready_percent[i] = 100;
      stall_percent[i] = 0;
      stall_max[i] = 1;
      stall_left[i] = 0;
      hold_line[i] = 1'b0;
    end
  end

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    edges = edges + 1;
    if (rst_n !== rst_sampled) begin
      if (rst_n == 1'b0) begin
        low_edge = edges;
        if (first_low_edge < 0)
          first_low_edge = edges;
      end else begin
        high_edge = edges;
      end
      rst_sampled = rst_n;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d: %s", edges, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // Outputs come from flops, so they may change only at a rising edge.
  // Inputs move at the falling edge and rst_n moves between edges.
  logic [265:0] watch_sample = '0;

  function automatic logic [265:0] watched();
    return {req_ready, rsp_valid, walker_req_valid, walker_pkt_ready, rsp_data[0], rsp_data[1], rsp_data[2], rsp_data[3]};
  endfunction

  always begin
    @(posedge clk);
    #(period_ns * 0.125);
    watch_sample = watched();
    #(period_ns * 0.3);
    if (judged && watched() !== watch_sample)
      fail("an output changed between clock edges");
    #(period_ns * 0.5);
    if (judged && watched() !== watch_sample)
      fail("an output changed between clock edges");
  end

  function automatic bit allow(int line);
    if (hold_line[line])
      return 0;
    if (stall_left[line] > 0) begin
      stall_left[line]--;
      return 0;
    end
    if (stall_percent[line] > 0 && random.chance(stall_percent[line])) begin
      stall_left[line] = random.range(1, stall_max[line]);
      return 0;
    end
    return random.chance(ready_percent[line]);
  endfunction

  function automatic bit line_stalled(int line);
    return hold_line[line] || stall_left[line] > 0;
  endfunction

  // an upper bound on the miss-queue entries in use: keys of requests that
  // are older than a hit and not shown, and walks out that none of them waits on
  function automatic int entries_in_use(int now);
    bit keys [key_t];
    bit idle_walks [key_t];
    foreach (board.busy[p, t])
      if (board.busy[p][t] && board.pending[p][t].seen == '1 && now - int'(board.pending[p][t].accepted) > HIT_TIME)
        keys[board.pending[p][t].key] = 1;
    foreach (walker.walks[i])
      if (!walker.walks[i].closed && !walker.walks[i].stale && !keys.exists(walker.walks[i].key))
        idle_walks[walker.walks[i].key] = 1;
    return keys.num() + idle_walks.num();
  endfunction

  // random traffic over a pool of pages in a few contexts
  function automatic key_t fresh_key();
    key_t k;
    k.space = random.chance(75) ? 2'd0 : 2'(random.range(1, 3));
    k.vmid = 16'(random.range(1, 2));
    k.asid = 16'(random.range(1, 3));
    k.vpn = 36'(random.next());
    return k;
  endfunction

  function automatic ask_t random_ask();
    ask_t a;
    key_t k;
    int choice;
    choice = random.below(100);
    if (pool.size() == 0 || choice < fresh_percent) begin
      k = fresh_key();
      if (pool.size() < 200)
        pool.push_back(k);
      else
        pool[random.below(200)] = k;
    end else begin
      k = pool[random.below(pool.size())];
      choice = random.below(100);
      if (choice < 20)
        k.vpn[8:0] = 9'(random.next());
      else if (choice < 30)
        k.vpn[17:0] = 18'(random.next());
      else if (choice < 40)
        k.asid = 16'(random.range(1, 3));
    end
    a.key = k;
    a.access = 2'(random.below(4));
    a.id = 32'(next_id);
    next_id++;
    return a;
  endfunction

  function automatic void enter_reset();
    walker.enter_reset();
  endfunction

  function automatic void leave_reset();
    board.clear();
    mapping.commit_all();
    walker.leave_reset();
    done_reported = 0;
    for (int p = 0; p < 4; p++)
      if (req_ready[p] !== 1'b1)
        fail($sformatf("port %0d does not accept at the fourth edge after reset", p));
  endfunction

  // Everything below runs at the falling edge: outputs are those after
  // rising edge n, inputs set here are taken at rising edge n + 1.
  function automatic void engine();
    int n;
    bit hold_low;
    bit ready_low;
    bit fresh;
    bit access_found;
    bit found;
    bit asked;
    logic [7:0] tag;
    int age;
    int wait_start;
    int bound;
    ask_t a;

    n = edges;
    judged = first_low_edge >= 0 && n >= first_low_edge + 4;
    resetting = low_edge > high_edge || n <= high_edge + 4;
    hold_low = low_edge > high_edge ? n >= low_edge + 4 : (n >= low_edge + 4 && n <= high_edge + 3);
    ready_low = low_edge > high_edge ? n >= low_edge + 3 : (n >= low_edge + 3 && n <= high_edge + 3);

    if (low_edge > high_edge && n == low_edge + 4)
      enter_reset();
    if (high_edge > low_edge && n == high_edge + 4)
      leave_reset();

    if (judged) begin
      if ($isunknown({req_ready, rsp_valid, walker_req_valid, walker_pkt_ready}))
        fail("a ready or valid output is unknown");
      if (ready_low && {req_ready, walker_pkt_ready} != 0)
        fail($sformatf("ready high from the third edge after rst_n was seen low at edge %0d (req_ready %b walker %b)",
                       low_edge, req_ready, walker_pkt_ready));
      if (hold_low && {req_ready, rsp_valid, walker_req_valid, walker_pkt_ready} != 0)
        fail($sformatf("ready or valid high during reset (req_ready %b rsp_valid %b walker %b %b)", req_ready, rsp_valid,
                       walker_req_valid, walker_pkt_ready));
    end

    // walker messages, where invalidation done counts from the cycle it shows
    walker_req_ready = allow(LINE_WALKER);
    if (judged && walker_req_valid === 1'b1) begin
      fresh = !(last_message_valid && !last_message_taken);
      if (!fresh && walker_req_data !== last_message) begin
        if (!resetting)
          fail($sformatf("walker message changed from %020x to %020x before it was taken", last_message, walker_req_data));
        fresh = 1;
      end
      if (fresh) begin
        if (verbose)
          $display("TRACE %0d walker message %020x", n, walker_req_data);
        found = board.waiting_for(walker_req_data[69:0], walker_req_data[71:70], access_found, asked);
        walker.message_shown(walker_req_data, n, access_found, found, asked, board.first_accepted(walker_req_data[69:0]));
      end
      if (walker_req_ready)
        walker.message_taken(walker_req_data, n + 1);
    end else if (judged && last_message_valid && !last_message_taken && !resetting) begin
      fail("walker message withdrawn before it was taken");
    end
    last_message_valid = judged && walker_req_valid === 1'b1;
    last_message_taken = last_message_valid && walker_req_ready;
    last_message = walker_req_data;

    // responses
    for (int p = 0; p < 4; p++) begin
      rsp_ready[p] = allow(p);
      if (judged && rsp_valid[p] === 1'b1) begin
        fresh = !(last_rsp_valid[p] && !last_rsp_taken[p]);
        if (!fresh && rsp_data[p] !== last_rsp_data[p]) begin
          if (!resetting)
            fail($sformatf("port %0d response changed before it was taken", p));
          fresh = 1;
        end
        if (fresh)
          board.seen(p, rsp_data[p][59:52], n);
        if (rsp_ready[p]) begin
          if (verbose)
            $display("TRACE %0d port %0d response %s", n + 1, p, response_text(rsp_data[p]));
          if (!board.take(p, rsp_data[p], n + 1))
            fail(board.message);
          response_count[p]++;
        end
      end else if (judged && last_rsp_valid[p] && !last_rsp_taken[p] && !resetting) begin
        fail($sformatf("port %0d response withdrawn before it was taken", p));
      end
      last_rsp_valid[p] = judged && rsp_valid[p] === 1'b1;
      last_rsp_taken[p] = last_rsp_valid[p] && rsp_ready[p];
      last_rsp_data[p] = rsp_data[p];
    end

    // requests
    for (int p = 0; p < 4; p++) begin
      if (req_taken[p]) begin
        req_valid[p] = 1'b0;
        req_taken[p] = 1'b0;
      end
      if (!req_valid[p]) begin
        if (traffic_on[p] && core_queue[p].size() == 0)
          core_queue[p].push_back(random_ask());
        if (core_queue[p].size() > 0 && allow(LINE_REQUEST + p)) begin
          a = core_queue[p].pop_front();
          tag = tag_cursor[p];
          while (!board.free_tag(p, tag))
            tag++;
          tag_cursor[p] = tag + 8'd1;
          presented[p] = a;
          req_data[p] = {tag, a.access, a.key};
          req_valid[p] = 1'b1;
        end
      end
      if (judged && req_valid[p] && req_ready[p] === 1'b1) begin
        req_taken[p] = 1'b1;
        if (verbose)
          $display("TRACE %0d port %0d request %020x", n + 1, p, req_data[p]);
        board.accept(p, req_data[p][79:72], presented[p].key, presented[p].access, int'(presented[p].id), n + 1);
        accepted_count[p]++;
      end
    end

    // walker packets
    walker.tick(n);
    if (packet_taken) begin
      walker_pkt_valid = 1'b0;
      packet_taken = 1'b0;
    end
    if (!walker_pkt_valid && walker.packets.size() > 0 && allow(LINE_PACKET)) begin
      packet_now = walker.packets.pop_front();
      walker_pkt_data = packet_now.data;
      walker_pkt_valid = 1'b1;
    end
    if (judged && walker_pkt_valid && walker_pkt_ready === 1'b1) begin
      packet_taken = 1'b1;
      if (verbose)
        $display("TRACE %0d packet %032x", n + 1, packet_now.data);
      walker.packet_taken(packet_now, n + 1);
      if (packet_now.data[127:126] == PKT_FILL)
        board.filled(packet_now.data[69:0], n + 1);
      if (packet_now.data[127:126] == PKT_CONFIGURE)
        calm_since = n + 1;
    end

    // waits that the miss bound does not cover
    if (resetting || walker.state != WALKER_RUNNING || walker.open_invalidations.size() > 0 ||
        walker.hold_everything || walker.hold_key.size() > 0 || walker.held_count('0, '0) > 0 ||
        line_stalled(LINE_WALKER) || line_stalled(LINE_PACKET) ||
        (walker_pkt_valid && packet_now.data[127:126] != PKT_FILL) || (n % 4 == 0 && entries_in_use(n) >= MISS_ENTRIES))
      calm_since = n;
    for (int p = 0; p < 4; p++)
      if (line_stalled(p))
        port_calm_since[p] = n;

    while (walker.errors.size() > 0)
      fail(walker.errors.pop_front());

    // progress
    if (n % 32 == 0 && !resetting) begin
      for (int p = 0; p < 4; p++) begin
        age = board.oldest(p, n, tag);
        if (age > age_limit[p] && !age_reported[p]) begin
          fail($sformatf("port %0d tag %02x %s outstanding for %0d cycles", p, tag,
                         key_text(board.pending[p][tag].key), age));
          age_reported[p] = 1;
        end
        wait_start = calm_since > port_calm_since[p] ? calm_since : port_calm_since[p];
        bound = walker.longest + 100 + miss_margin;
        age = board.longest_wait(p, n, wait_start, tag);
        if (age > longest_miss_wait) begin
          longest_miss_wait = age;
          if (verbose)
            $display("TRACE %0d longest bounded wait %0d: port %0d tag %02x %s accepted at edge %0d", n, age, p, tag,
                     key_text(board.pending[p][tag].key), board.pending[p][tag].accepted);
        end
        if (age > bound && !miss_reported[p]) begin
          fail($sformatf("port %0d tag %02x %s not answered %0d cycles into a wait bounded at %0d", p, tag,
                         key_text(board.pending[p][tag].key), age, bound));
          miss_reported[p] = 1;
        end
      end
      if (walker.open_invalidations.size() > 0 && !done_reported &&
          n - int'(walker.open_invalidations[0].taken) > done_limit) begin
        fail($sformatf("no invalidation done %0d cycles after the invalidation was taken", done_limit));
        done_reported = 1;
      end
    end
    if (n > max_edges) begin
      fail($sformatf("watchdog: %0d cycles", max_edges));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  endfunction

  always @(negedge clk) begin
    engine();
    ->step;
  end

  task automatic tick(int count = 1);
    repeat (count) @(step);
  endtask

  function automatic int ask(int port, key_t k, int access = 0);
    ask_t a;
    a.key = k;
    a.access = 2'(access);
    a.id = 32'(next_id);
    next_id++;
    core_queue[port].push_back(a);
    return int'(a.id);
  endfunction

  function automatic bit quiet();
    if (board.total() != 0 || req_valid != 0)
      return 0;
    for (int p = 0; p < 4; p++)
      if (core_queue[p].size() != 0 || traffic_on[p])
        return 0;
    if (walker.packets.size() != 0 || walker_pkt_valid || walker.open_invalidations.size() != 0)
      return 0;
    if (walker.unfinished() != 0 || walker_req_valid === 1'b1 || walker.state != WALKER_RUNNING)
      return 0;
    return 1;
  endfunction

  function automatic void report_outstanding();
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 256; t++)
        if (board.busy[p][t])
          $display("  port %0d tag %02x %s accepted at edge %0d", p, t, key_text(board.pending[p][t].key),
                   board.pending[p][t].accepted);
    foreach (walker.walks[i])
      if (!walker.walks[i].queued && !walker.walks[i].closed)
        $display("  walk %s entry %0d %s", key_text(walker.walks[i].key), walker.walks[i].entry,
                 walker.walks[i].held ? "held" : "due");
  endfunction

  task automatic settle(int limit = 6000);
    int start;
    int calm;
    start = edges;
    calm = 0;
    while (calm < 8) begin
      tick();
      calm = quiet() ? calm + 1 : 0;
      if (edges - start > limit) begin
        fail($sformatf("no quiet state after %0d cycles: %0d requests outstanding, %0d walks unanswered, %0d invalidations open",
                       limit, board.total(), walker.unfinished(), walker.open_invalidations.size()));
        report_outstanding();
        return;
      end
    end
  endtask

  task automatic wait_result(int id, int limit = 3000);
    int start;
    start = edges;
    while (!board.result_of.exists(id)) begin
      tick();
      if (edges - start > limit) begin
        fail($sformatf("request %0d not answered in %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_walk(int from, key_t k, key_t mask, int limit = 1000);
    int start;
    start = edges;
    while (walker.count_walks(from, k, mask) == 0) begin
      tick();
      if (edges - start > limit) begin
        fail($sformatf("no walk for %s in %0d cycles", key_text(k), limit));
        return;
      end
    end
  endtask

  task automatic wait_done(int count, int limit = 3000);
    int start;
    start = edges;
    while (walker.dones < count) begin
      tick();
      if (edges - start > limit) begin
        fail($sformatf("no invalidation done in %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_running(int limit = 400);
    int start;
    start = edges;
    while (walker.state != WALKER_RUNNING) begin
      tick();
      if (edges - start > limit) begin
        fail("no reset notice and acknowledge after reset");
        return;
      end
    end
  endtask

  function automatic void expect_walks(int from, key_t k, key_t mask, int count, string what);
    int seen;
    seen = walker.count_walks(from, k, mask);
    if (seen != count)
      fail($sformatf("%s: %0d walks for %s, expected %0d", what, seen, key_text(k), count));
  endfunction

  function automatic logic [63:0] expected(int id, key_t k, int access);
    return response_of(board.result_of[id][59:52], k, 2'(access), mapping.current(k));
  endfunction

  function automatic void expect_result(int id, key_t k, int access, string what);
    if (!board.result_of.exists(id))
      fail($sformatf("%s: no response", what));
    else if (board.result_of[id] != expected(id, k, access))
      fail($sformatf("%s: response %s, expected %s", what, response_text(board.result_of[id]),
                     response_text(expected(id, k, access))));
  endfunction

  function automatic void expect_translation(int id, key_t k, int access, xlate_t x, string what);
    logic [63:0] wanted;
    if (!board.result_of.exists(id)) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    wanted = response_of(board.result_of[id][59:52], k, 2'(access), x);
    if (board.result_of[id] != wanted)
      fail($sformatf("%s: response %s, expected %s", what, response_text(board.result_of[id]), response_text(wanted)));
  endfunction

  function automatic void expect_fault(int id, int fault, string what);
    if (!board.result_of.exists(id))
      fail($sformatf("%s: no response", what));
    else if (board.result_of[id][51:50] != 2'(fault))
      fail($sformatf("%s: fault %0d, expected %0d", what, board.result_of[id][51:50], fault));
  endfunction

  // a page of the wanted kind that no earlier case touched
  function automatic key_t page(int space, int vmid, int asid, int size_want, int global_want = -1,
                                int fault_want = 0, int bank = -1, logic [3:0] perm_mask = 4'd0,
                                logic [3:0] perm_value = 4'd0);
    key_t k;
    xlate_t x;
    int size;
    logic [55:0] name;
    k = '0;
    for (int i = 0; i < 200000; i++) begin
      k.space = 2'(space);
      k.vmid = 16'(vmid);
      k.asid = 16'(asid);
      k.vpn = 36'(random.next());
      if (bank >= 0)
        k.vpn[10:9] = 2'(bank);
      size = mapping.size_of(k);
      if (size_want >= 0 && size != size_want)
        continue;
      x = mapping.current(k);
      if (global_want >= 0 && x.global_page != 1'(global_want))
        continue;
      if (fault_want >= 0 && x.fault != 1'(fault_want))
        continue;
      if ((x.perm & perm_mask) != perm_value)
        continue;
      name = {k.space, k.vmid, mapping.page_of(k, size), 2'(size)};
      if (used_pages.exists(name))
        continue;
      used_pages[name] = 1;
      return k;
    end
    fail("no page of the wanted kind");
    return k;
  endfunction

  function automatic key_t with_asid(key_t k, int asid);
    key_t other;
    other = k;
    other.asid = 16'(asid);
    return other;
  endfunction

  function automatic key_t with_vpn(key_t k, logic [35:0] vpn);
    key_t other;
    other = k;
    other.vpn = vpn;
    return other;
  endfunction

  function automatic logic [44:0] region_of(key_t k);
    return {k.space, k.vmid, k.vpn[35:9]};
  endfunction

  function automatic bit unused(key_t k);
    return !used_regions.exists(region_of(k)) && !used_pages.exists(mapping.name_of(k));
  endfunction

  function automatic void claim(key_t k);
    used_regions[region_of(k)] = 1;
    used_pages[mapping.name_of(k)] = 1;
  endfunction

  // a page of this size that a fill installs
  function automatic bit usable(key_t k, int size, int global_want);
    xlate_t x;
    if (mapping.size_of(k) != size)
      return 0;
    x = mapping.current(k);
    return !x.fault && (global_want < 0 || x.global_page == 1'(global_want));
  endfunction

  // a 4 KiB page in one set of one bank, under the current seed
  function automatic key_t small_page(int space, int vmid, int asid, int bank, int set, int global_want = -1);
    key_t k;
    k.space = 2'(space);
    k.vmid = 16'(vmid);
    k.asid = 16'(asid);
    for (int i = 0; i < 100000; i++) begin
      k.vpn = 36'(random.next());
      k.vpn[10:9] = 2'(bank);
      k.vpn[7:0] = 8'(set) ^ set_4k({k.vpn[35:8], 8'd0}, walker.seed_4k);
      if (unused(k) && usable(k, 0, global_want)) begin
        claim(k);
        return k;
      end
    end
    fail("no 4 KiB page for the set");
    return k;
  endfunction

  // a 2 MiB page in one set of one lane, under the current seed
  function automatic key_t middle_page(int space, int vmid, int asid, int lane, int set, int global_want = -1);
    key_t k;
    k.space = 2'(space);
    k.vmid = 16'(vmid);
    k.asid = 16'(asid);
    for (int i = 0; i < 100000; i++) begin
      k.vpn = 36'(random.next());
      k.vpn[10:9] = 2'(lane);
      k.vpn[16:11] = 6'(set) ^ set_2m({k.vpn[35:17], 17'd0}, walker.seed_2m);
      if (unused(k) && usable(k, 1, global_want)) begin
        claim(k);
        return k;
      end
    end
    fail("no 2 MiB page for the set");
    return k;
  endfunction

  // the same address in another context, where that is a page of the size
  function automatic bit other_context(key_t k, int field, int size, output key_t other);
    other = k;
    case (field)
      0: other.asid = k.asid + 16'd16;
      1: other.vmid = k.vmid + 16'd16;
      default: other.space = k.space + 2'd1;
    endcase
    if (field == 0 && mapping.current(k).global_page)
      return 0;
    if (field != 0 && !unused(other))
      return 0;
    if (!usable(other, size, -1))
      return 0;
    if (field != 0)
      claim(other);
    return 1;
  endfunction

  // Lookups of one phase, each port in its own order. Lookups of one set
  // come from one port, so they reach the set in the order given.
  task automatic run_probes(probe_t probes [$], string what);
    int from;
    int ids [$];
    int wanted [key_t];
    from = walker.mark();
    foreach (probes[i]) begin
      ids.push_back(ask(probes[i].port, probes[i].key, random.below(4)));
      if (!wanted.exists(probes[i].key))
        wanted[probes[i].key] = 0;
      wanted[probes[i].key] += probes[i].walks;
    end
    foreach (ids[i])
      wait_result(ids[i], 30000);
    tick(2);
    foreach (wanted[k])
      expect_walks(from, k, KEY_EXACT, wanted[k], what);
    if (verbose)
      $display("TRACE %0d %s: %0d lookups, %0d walks", edges, what, probes.size(), walker.mark() - from);
  endtask

  function automatic int taken_total();
    return accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
  endfunction

  function automatic void all_lines_ready();
    for (int i = 0; i < LINES; i++) begin
      ready_percent[i] = 100;
      stall_percent[i] = 0;
      stall_left[i] = 0;
      hold_line[i] = 1'b0;
    end
  endfunction

  function automatic void random_lines(int percent, int stall, int longest);
    for (int i = 0; i < LINES; i++) begin
      ready_percent[i] = i >= LINE_REQUEST ? 85 : percent;
      stall_percent[i] = stall;
      stall_max[i] = longest;
    end
  endfunction

  task automatic lookup(int port, key_t k, int access = 0);
    int id;
    id = ask(port, k, access);
    wait_result(id);
  endtask

  task automatic measure_hit(int port, key_t k);
    int id;
    int from;
    int latency;
    settle();
    from = walker.mark();
    id = ask(port, k, 0);
    wait_result(id);
    if (!board.latency_of.exists(id))
      return;
    expect_walks(from, k, KEY_EXACT, 0, "hit for latency");
    latency = board.latency_of[id];
    if (latency > max_hit_latency)
      max_hit_latency = latency;
    if (latency > 6 || latency < 1)
      fail($sformatf("hit latency %0d cycles on port %0d, size %0d", latency, port, mapping.size_of(k)));
  endtask

  task automatic start_run();
    all_lines_ready();
    rst_n = 1'b0;
    tick(10);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    tick(1);
    wait_running();
    tick(4);
  endtask

  // rst_n falls between edges and stays low for length edges
  task automatic pulse_reset(int length, real offset);
    if (walker.state != WALKER_RUNNING)
      fail("bench: rst_n asserted before the block took the acknowledge of the last reset");
    #(period_ns * offset);
    rst_n = 1'b0;
    tick(length);
    #(period_ns * offset);
    rst_n = 1'b1;
  endtask

  task automatic finish_run();
    for (int p = 0; p < 4; p++)
      traffic_on[p] = 0;
    all_lines_ready();
    walker.clear_holds();
    void'(walker.release_walks('0, '0, edges));
    settle(20000);
    if (board.total() != 0)
      fail($sformatf("%0d requests never answered", board.total()));
    if (walker.open_invalidations.size() != 0)
      fail("an invalidation was never closed by invalidation done");
    if (max_hit_latency >= 0)
      $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    $display("INFO %0d responses checked, %0d walks, %0d invalidations done, %0d cycles", board.answered,
             walker.serial, walker.dones, edges);
    $display("INFO longest bounded miss wait %0d cycles, walker latency up to %0d", longest_miss_wait,
             walker.longest);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // software changes to the page table, with invalidations and configurations
  function automatic void random_remap();
    int kind;
    int choice;
    key_t k;
    choice = random.below(100);
    kind = choice < 55 ? BY_ADDRESS : choice < 75 ? BY_ASID : choice < 90 ? BY_VMID : BY_ALL;
    k = pool.size() > 0 ? pool[random.below(pool.size())] : fresh_key();
    if (kind == BY_ADDRESS && random.chance(30))
      k.vpn[17:0] = 18'(random.next());
    void'(walker.invalidate(kind, k, random.chance(85)));
  endfunction

  function automatic void random_configure();
    logic [7:0] seed_4k;
    logic [5:0] seed_2m;
    seed_4k = random.chance(50) ? walker.seed_4k : 8'(random.next());
    seed_2m = random.chance(50) ? walker.seed_2m : 6'(random.next());
    walker.configure(seed_4k, seed_2m, random.chance(80), random.chance(80), random.chance(25));
  endfunction

  task automatic software(int cycles, int remap_gap, int configure_gap);
    int end_edge;
    int next_remap;
    int next_configure;
    end_edge = edges + cycles;
    next_remap = edges + random.range(remap_gap / 2, remap_gap);
    next_configure = edges + random.range(configure_gap / 2, configure_gap);
    while (edges < end_edge) begin
      tick();
      if (remap_gap > 0 && edges >= next_remap) begin
        random_remap();
        next_remap = edges + random.range(remap_gap / 2, remap_gap);
      end
      if (configure_gap > 0 && edges >= next_configure) begin
        random_configure();
        next_configure = edges + random.range(configure_gap / 2, configure_gap);
      end
    end
  endtask

  task automatic run_workload();
    key_t pages [$];
    int from;
    int start;
    real rate;
    start_run();
    walker.latency_min = 8;
    walker.latency_max = 24;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 64; i++)
        pages.push_back(page(i % 2, 1 + i % 3, 1 + i % 4, 0, -1, 0, b));

    // warm the arrays, then check that every page hits
    foreach (pages[i])
      void'(ask(i % 4, pages[i], random.below(4)));
    settle(20000);
    from = walker.mark();
    foreach (pages[i])
      void'(ask((i + 1) % 4, pages[i], random.below(4)));
    settle(20000);
    if (walker.mark() != from)
      fail($sformatf("%0d warm pages missed", walker.mark() - from));

    for (int p = 0; p < 4; p++)
      measure_hit(p, pages[random.below(pages.size())]);

    // every port saturated, pages spread over the four banks
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 2000; i++)
        void'(ask(p, pages[random.below(pages.size())], random.below(4)));
    tick(100);
    from = walker.mark();
    start = taken_total();
    tick(2000);
    rate = real'(taken_total() - start) / 2000.0;
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 2.4)
      fail($sformatf("sustained lookups per cycle %0.3f below 2.4", rate));
    if (walker.mark() != from)
      fail($sformatf("%0d walks in the measured window", walker.mark() - from));
    for (int p = 0; p < 4; p++)
      core_queue[p].delete();
    finish_run();
  endtask

  task automatic run_peak();
    key_t pages [4][$];
    key_t k;
    int start;
    real rate;
    start_run();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 32; i++) begin
        k = page(0, 3, 1 + p, 0, -1, 0, p);
        pages[p].push_back(k);
        void'(ask(p, k));
      end
    settle();

    // uncontended hits of every size from every port
    for (int size = 0; size < 3; size++)
      for (int p = 0; p < 4; p++) begin
        k = page(1, 4, 2, size, -1, 0, p);
        lookup((p + 1) % 4, k);
        measure_hit(p, k);
      end

    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 1100; i++)
        void'(ask(p, pages[p][random.below(32)], random.below(4)));
    tick(40);
    start = taken_total();
    tick(1000);
    rate = real'(taken_total() - start) / 1000.0;
    $display("FIGURE peak_lookups_per_cycle %0.3f", rate);
    if (rate < 4.0)
      fail($sformatf("peak lookups per cycle %0.3f below 4.0", rate));
    for (int p = 0; p < 4; p++)
      core_queue[p].delete();
    finish_run();
  endtask

  // hits of every size from every port, global pages from other ASIDs
  task automatic case_hits();
    key_t k;
    int from;
    walker.size3_percent = 50;
    for (int size = 0; size < 3; size++)
      for (int global_page = 0; global_page < 2; global_page++)
        for (int p = 0; p < 4; p++) begin
          k = page(p % 2, 9, 1 + p, size, global_page, 0, random.below(4));
          lookup((p + 1) % 4, k);
          measure_hit(p, k);
          if (global_page) begin
            settle();
            from = walker.mark();
            lookup((p + 2) % 4, with_asid(k, 40 + p));
            expect_walks(from, with_asid(k, 40 + p), KEY_EXACT, 0, "global page from another ASID");
          end
        end
    walker.size3_percent = 12;
    settle();
  endtask

  // merges: same page from two ports in a cycle, a repeat in the next cycles
  task automatic case_merges();
    key_t k;
    key_t sibling;
    int from;
    int id [4];
    walker.latency_min = 40;
    walker.latency_max = 40;

    for (int size = 0; size < 2; size++) begin
      k = page(0, 11, 1, size);
      from = walker.mark();
      id[0] = ask(0, k, 0);
      id[1] = ask(1, k, 1);
      settle();
      expect_walks(from, k, KEY_REGION_2M, 1, "same page from two ports");
      if (board.accepted_of[id[0]] != board.accepted_of[id[1]])
        fail("two requests presented together were not accepted in one cycle");

      k = page(0, 11, 2, size);
      from = walker.mark();
      for (int p = 0; p < 4; p++)
        id[p] = ask(p, size == 1 ? with_vpn(k, {k.vpn[35:9], 9'(p * 77)}) : k, p);
      settle();
      expect_walks(from, k, KEY_REGION_2M, 1, "one page from four ports");
    end

    // a miss and its repeats in the following cycles
    for (int gap = 0; gap < 8; gap++) begin
      k = page(1, 11, 3, gap % 2);
      from = walker.mark();
      void'(ask(0, k));
      tick(gap);
      void'(ask(gap % 2 == 0 ? 0 : 2, k, 2));
      if (gap % 3 == 0)
        void'(ask(3, k, 1));
      settle();
      expect_walks(from, k, KEY_REGION_2M, 1, "a miss and its repeat");
    end

    // 4 KiB siblings wait for the first walk and are then walked alone
    k = page(0, 11, 4, 0);
    sibling = with_vpn(k, k.vpn ^ 36'h1);
    if (mapping.size_of(sibling) == 0) begin
      from = walker.mark();
      void'(ask(0, k));
      void'(ask(1, sibling));
      settle();
      expect_walks(from, k, KEY_REGION_2M, 2, "two 4 KiB pages of one region");
    end
    walker.latency_min = 8;
    walker.latency_max = 30;
  endtask

  // a key asked again while it waits on the walk of another key of its
  // 2 MiB region is walked once, after that walk's 4 KiB fill
  task automatic case_region_repeats();
    key_t k;
    key_t other;
    int from;
    int dones;
    int copies;
    for (int variant = 0; variant < 7; variant++) begin
      k = page(0, 13, 1 + variant, 0);
      other = k;
      for (int i = 1; i < 512; i++) begin
        other = with_vpn(k, {k.vpn[35:9], k.vpn[8:0] ^ 9'(i)});
        if (!used_pages.exists(mapping.name_of(other)))
          break;
      end
      used_pages[mapping.name_of(other)] = 1;
      walker.hold(k, KEY_EXACT);
      from = walker.mark();
      void'(ask(0, k));
      wait_walk(from, k, KEY_EXACT);
      tick(5);
      copies = 2;
      case (variant)
        0: begin
          void'(ask(1, other));
          void'(ask(1, other, 1));
        end
        1: begin
          void'(ask(1, other));
          void'(ask(2, other, 1));
        end
        2: begin
          void'(ask(1, other));
          tick(7);
          void'(ask(2, other, 2));
        end
        3: begin
          void'(ask(3, other));
          tick(30);
          void'(ask(3, other));
        end
        4: begin
          for (int p = 1; p < 4; p++)
            void'(ask(p, other, p - 1));
          tick(3);
          void'(ask(1, other));
          copies = 4;
        end
        default: begin
          void'(ask(1, other));
          void'(ask(2, other, 1));
        end
      endcase
      tick(40);

      // the waited-on walk is matched by an invalidation and sent again
      if (variant >= 5) begin
        dones = walker.dones;
        void'(walker.invalidate(variant == 5 ? BY_ADDRESS : BY_ASID, k, 0, 1));
        wait_done(dones + 1);
      end
      walker.clear_holds();
      void'(walker.release_walks(k, KEY_EXACT, edges));
      settle();
      expect_walks(from, k, KEY_EXACT, variant >= 5 ? 2 : 1, $sformatf("region walk, case %0d", variant));
      expect_walks(from, other, KEY_EXACT, 1, $sformatf("%0d copies of a key behind a region walk, case %0d",
                                                         copies, variant));
    end
  endtask

  // a lookup in flight when a fill is written sends no second walk
  task automatic case_fill_in_flight();
    key_t k;
    key_t other;
    int from;
    for (int size = 0; size < 2; size++)
      for (int offset = -6; offset <= 8; offset++) begin
        k = page(0, 12, 1, size);
        other = size == 1 ? with_vpn(k, k.vpn ^ 36'h5) : k;
        walker.hold(k, KEY_REGION_2M);
        from = walker.mark();
        void'(ask(0, k));
        wait_walk(from, k, KEY_REGION_2M);
        tick(2);
        if (offset < 0) begin
          void'(walker.release_walks(k, KEY_REGION_2M, edges));
          tick(-offset);
          void'(ask(1 + (offset & 1), other));
        end else begin
          void'(ask(1 + (offset & 1), other));
          tick(offset);
          void'(walker.release_walks(k, KEY_REGION_2M, edges));
        end
        walker.clear_holds();
        settle();
        expect_walks(from, k, KEY_REGION_2M, 1, $sformatf("lookup in flight at fill, offset %0d", offset));
      end
  endtask

  // translation faults answer every covered request and install nothing
  task automatic case_faults();
    key_t k;
    int from;
    int id [4];
    for (int size = 0; size < 3; size++) begin
      k = page(2, 13, 1, size, -1, 1);
      from = walker.mark();
      for (int p = 0; p < 4; p++)
        id[p] = ask(p, size == 0 ? k : with_vpn(k, {k.vpn[35:9], 9'(p * 3)}), p);
      settle();
      for (int p = 0; p < 4; p++)
        expect_fault(id[p], 1, "faulting fill");
      expect_walks(from, k, KEY_REGION_2M, 1, "faulting fill of merged requests");
      from = walker.mark();
      lookup(0, k);
      expect_walks(from, k, KEY_EXACT, 1, "lookup after a faulting fill");
    end
  endtask

  // each request judged on its own permissions (DR-6)
  task automatic case_permissions();
    key_t k;
    int from;
    int store_id;
    int load_id;
    int id;
    for (int size = 0; size < 2; size++) begin
      k = page(0, 14, 1, size, -1, 0, -1, 4'b0011, 4'b0001);
      from = walker.mark();
      store_id = ask(0, k, 1);
      tick(1);
      load_id = ask(1, size == 1 ? with_vpn(k, k.vpn ^ 36'h3) : k, 0);
      settle();
      expect_walks(from, k, KEY_REGION_2M, 1, "store and load merged on one walk");
      expect_fault(store_id, 2, "store to a read-only page");
      expect_fault(load_id, 0, "load of a read-only page");
    end
    k = page(0, 14, 2, 0, -1, 0, -1, 4'b0101, 4'b0000);
    for (int access = 0; access < 4; access++) begin
      id = ask(access, k, access);
      wait_result(id);
      expect_result(id, k, access, $sformatf("access %0d to a page without read or execute", access));
    end
    settle();
  endtask

  // fills with a wrong echo, for a free entry or repeated are dropped
  task automatic case_bad_fills();
    key_t k;
    key_t wrong;
    key_t flips [5];
    xlate_t bogus;
    int from;
    int entry;
    int id;
    flips[0] = 70'h1;
    flips[1] = 70'h1 << 20;
    flips[2] = 70'h1 << 39;
    flips[3] = 70'h1 << 61;
    flips[4] = 70'h1 << 69;
    foreach (flips[i]) begin
      // a private page, so the echo with another ASID names another page
      k = page(0, 15, 1, 0, 0);
      wrong = k ^ flips[i];
      walker.hold(k, KEY_EXACT);
      from = walker.mark();
      id = ask(0, k);
      wait_walk(from, k, KEY_EXACT);
      entry = walker.entry_of(from, k);
      bogus = mapping.current(k);
      bogus.ppn = bogus.ppn ^ 40'h5a5a5;
      bogus.global_page = 1'b1;
      walker.send_fill(entry, wrong, bogus);
      tick(40);
      if (board.result_of.exists(id))
        fail("a fill with a wrong key echo answered a request");
      walker.clear_holds();
      void'(walker.release_walks(k, KEY_EXACT, edges));
      settle();
      from = walker.mark();
      lookup(2, wrong);
      expect_walks(from, wrong, KEY_EXACT, 1, "lookup of the key of a dropped fill");
    end

    // a free entry, and an entry whose walk was already answered
    for (int e = 0; e < 16; e += 5) begin
      k = page(0, 15, 2, 0);
      bogus = mapping.current(k);
      bogus.ppn = ~bogus.ppn;
      walker.send_fill(e, k, bogus);
      tick(20);
      from = walker.mark();
      lookup(1, k);
      expect_walks(from, k, KEY_EXACT, 1, "lookup after a fill for a free entry");
      entry = walker.entry_of(from, k);
      settle();
      walker.send_fill(entry, k, bogus);
      tick(20);
      from = walker.mark();
      lookup(3, k);
      expect_walks(from, k, KEY_EXACT, 0, "hit after a repeated fill");
    end
    settle();
  endtask

  // the page table changes without an invalidation, to a translation without a fault
  function automatic void remap_quietly(key_t k);
    do
      void'(mapping.remap(BY_ADDRESS, k, 1));
    while (mapping.current(k).fault);
  endfunction

  // Two ASIDs miss one global page and both walk. The first fill answers
  // both, so the second walk's fill is dropped: its translation, changed in
  // between, must not show.
  task automatic case_dropped_fill();
    key_t k;
    xlate_t first;
    int from;
    int id [3];
    for (int variant = 0; variant < 4; variant++) begin
      k = page(0, 16, 1, variant % 2, 1, 0);
      walker.hold(k, KEY_REGION_2M & KEY_ANY_ASID);
      from = walker.mark();
      id[0] = ask(0, k);
      id[1] = ask(1, with_asid(k, 2));
      wait_walk(from, k, KEY_EXACT);
      wait_walk(from, with_asid(k, 2), KEY_EXACT);
      tick(4);
      expect_walks(from, k, KEY_REGION_2M & KEY_ANY_ASID, 2, "one global page from two ASIDs");
      first = mapping.current(k);
      if (variant < 2) begin
        void'(walker.release_now(k, KEY_EXACT));
        wait_result(id[1]);
        remap_quietly(k);
        walker.refresh(with_asid(k, 2), KEY_EXACT);
        tick(10);
        void'(walker.release_now(with_asid(k, 2), KEY_EXACT));
      end else begin
        // both fills back to back
        remap_quietly(k);
        walker.refresh(with_asid(k, 2), KEY_EXACT);
        void'(walker.release_now(k, KEY_EXACT));
        void'(walker.release_now(with_asid(k, 2), KEY_EXACT));
      end
      walker.clear_holds();
      settle();
      expect_translation(id[0], k, 0, first, "first ASID of a global page walked twice");
      expect_translation(id[1], with_asid(k, 2), 0, first, "second ASID answered by the first fill");
      from = walker.mark();
      id[2] = ask(2, with_asid(k, 3));
      wait_result(id[2]);
      expect_walks(from, with_asid(k, 3), KEY_EXACT, 0, "lookup after a dropped fill");
      expect_translation(id[2], with_asid(k, 3), 0, first, "lookup after a dropped fill");
      void'(walker.invalidate(BY_ADDRESS, k, 0));
      settle();
    end
  endtask

  // fills installed on a page that was held before
  task automatic case_second_fill();
    key_t k;
    int from;
    int dones;
    int id [4];

    // filled again after an invalidation removed it
    for (int size = 0; size < 2; size++) begin
      k = page(0, 16, 5, size, 1, 0);
      lookup(0, k);
      settle();
      remap_quietly(k);
      dones = walker.dones;
      void'(walker.invalidate(BY_ADDRESS, k, 0));
      wait_done(dones + 1);
      from = walker.mark();
      lookup(1, with_asid(k, 2));
      settle();
      id[0] = ask(2, with_asid(k, 3));
      id[1] = ask(3, k);
      wait_result(id[0]);
      wait_result(id[1]);
      expect_walks(from, k, KEY_REGION_2M & KEY_ANY_ASID, 1, "page filled again after an invalidation");
      expect_result(id[0], with_asid(k, 3), 0, "lookup of a page filled again after an invalidation");
      expect_result(id[1], k, 0, "lookup of a page filled again after an invalidation");
    end

    // The walk is matched by an invalidation while its request waits: the
    // stale fill is dropped and the walk sent again is installed.
    for (int size = 0; size < 2; size++) begin
      k = page(0, 16, 6, size, 1, 0);
      walker.hold(k, KEY_EXACT);
      from = walker.mark();
      id[0] = ask(0, k);
      wait_walk(from, k, KEY_EXACT);
      remap_quietly(k);
      dones = walker.dones;
      void'(walker.invalidate(BY_ADDRESS, with_asid(k, 9), 0, 1));
      wait_done(dones + 1);
      walker.clear_holds();
      void'(walker.release_walks(k, KEY_EXACT, edges));
      wait_result(id[0]);
      settle();
      expect_walks(from, k, KEY_EXACT, 2, "walk sent again after an invalidation");
      expect_result(id[0], k, 0, "request of a walk sent again after an invalidation");
      from = walker.mark();
      id[1] = ask(1, with_asid(k, 3));
      wait_result(id[1]);
      expect_walks(from, with_asid(k, 3), KEY_EXACT, 0, "lookup after a stale fill was dropped");
      expect_result(id[1], with_asid(k, 3), 0, "lookup after a stale fill was dropped");
    end

    // one private page in two ASIDs gives two pages of one set, filled back to back
    for (int size = 0; size < 2; size++) begin
      k = page(0, 16, 7, size, 0, 0);
      if (mapping.current(with_asid(k, 8)).fault)
        continue;
      walker.hold(k, KEY_REGION_2M & KEY_ANY_ASID);
      from = walker.mark();
      id[0] = ask(0, k);
      id[1] = ask(1, with_asid(k, 8));
      wait_walk(from, k, KEY_EXACT);
      wait_walk(from, with_asid(k, 8), KEY_EXACT);
      tick(4);
      void'(walker.release_now(k, KEY_EXACT));
      void'(walker.release_now(with_asid(k, 8), KEY_EXACT));
      walker.clear_holds();
      settle();
      expect_result(id[0], k, 0, "first of two fills to one set");
      expect_result(id[1], with_asid(k, 8), 0, "second of two fills to one set");
      from = walker.mark();
      id[2] = ask(2, size == 1 ? with_vpn(k, k.vpn ^ 36'h11) : k);
      id[3] = ask(3, with_asid(size == 1 ? with_vpn(k, k.vpn ^ 36'h22) : k, 8));
      wait_result(id[2]);
      wait_result(id[3]);
      expect_walks(from, k, KEY_REGION_2M & KEY_ANY_ASID, 0, "two pages of one set filled back to back");
      expect_result(id[2], size == 1 ? with_vpn(k, k.vpn ^ 36'h11) : k, 0, "first of two pages of one set");
      expect_result(id[3], with_asid(size == 1 ? with_vpn(k, k.vpn ^ 36'h22) : k, 8), 0,
                    "second of two pages of one set");
    end
    settle();
  endtask

  // a fill then an invalidation of its page, back to back
  task automatic case_channel_order();
    key_t k;
    int from;
    int id;
    int dones;
    for (int size = 0; size < 2; size++) begin
      k = page(1, 17, 1, size);
      walker.hold(k, KEY_EXACT);
      from = walker.mark();
      id = ask(0, k);
      wait_walk(from, k, KEY_EXACT);
      dones = walker.dones;
      void'(walker.release_now(k, KEY_EXACT));
      void'(walker.invalidate(BY_ADDRESS, k, 1));
      walker.clear_holds();
      wait_done(dones + 1);
      settle();
      from = walker.mark();
      id = ask(1, k);
      wait_result(id);
      expect_walks(from, k, KEY_EXACT, 1, "lookup after a fill and an invalidation in channel order");
    end
  endtask

  // A page has private entries in ASIDs 1 and 2, in ways low and high of a
  // full set, and then turns global. Its fill from ASID 3 matches both ways,
  // clears them and writes way low alone, which leaves way high as the only
  // free way. A hit on the global page and one more page follow, and every
  // page must then hit. A copy of the global page left in way high would
  // make the new page evict a third way instead. Each bank has a set for
  // every way high from 1 to 7.
  task automatic case_global_over_asids();
    set_model sets [28];
    key_t shared [28];
    int low [28];
    int high [28];
    probe_t probes [$];
    key_t k;
    int bank;
    int port;
    int way;

    walker.configure(walker.seed_4k ^ 8'h3c, walker.seed_2m, walker.enable_2m, walker.enable_1g, 1'b0);
    settle();
    walker.latency_min = 4;
    walker.latency_max = 12;
    for (int c = 0; c < 28; c++) begin
      bank = c / 7;
      high[c] = 1 + c % 7;
      low[c] = bank % high[c];
      sets[c] = new(8, POLICY_TREE, 0);
      do
        shared[c] = small_page(0, 140 + c % 2, 1, bank, 32 * high[c] + 7, 0);
      while (mapping.current(with_asid(shared[c], 2)).fault);
    end

    for (int i = 0; i < 8; i++) begin
      probes.delete();
      for (int c = 0; c < 28; c++) begin
        if (i == low[c])
          k = with_asid(shared[c], 1);
        else if (i == high[c])
          k = with_asid(shared[c], 2);
        else
          k = small_page(0, 142, 1 + (c + i) % 3, c / 7, 32 * high[c] + 7);
        way = sets[c].fill(k, mapping.current(k).global_page);
        if (way != i)
          fail($sformatf("bench: page %0d of a set went to way %0d", i, way));
        probes.push_back('{key: k, port: (c / 7 + c) % 4, walks: 1});
      end
      run_probes(probes, $sformatf("page %0d of a set with two private entries", i));
    end

    // the page table turns the page global, with no invalidation
    probes.delete();
    for (int c = 0; c < 28; c++) begin
      mapping.turn_global(shared[c]);
      remap_quietly(shared[c]);
      if (!mapping.current(shared[c]).global_page)
        fail("bench: page did not turn global");
      k = with_asid(shared[c], 3);
      way = sets[c].fill(k, 1'b1);
      if (way != low[c] || sets[c].valid[high[c]])
        fail("bench: global fill did not take the lower way alone");
      probes.push_back('{key: k, port: (c / 7 + c) % 4, walks: 1});
    end
    run_probes(probes, "global page over two private entries");

    probes.delete();
    for (int c = 0; c < 28; c++) begin
      port = (c / 7 + c) % 4;
      k = with_asid(shared[c], 4);
      sets[c].touch(sets[c].find(k));
      probes.push_back('{key: k, port: port, walks: 0});
      k = small_page(0, 143, 1 + c % 3, c / 7, 32 * high[c] + 7);
      way = sets[c].fill(k, mapping.current(k).global_page);
      if (way != high[c])
        fail($sformatf("bench: new page went to way %0d, not to the free way %0d", way, high[c]));
      probes.push_back('{key: k, port: port, walks: 1});
    end
    run_probes(probes, "global page hit and a page for the free way");

    probes.delete();
    for (int c = 0; c < 28; c++) begin
      port = (c / 7 + c) % 4;
      for (int asid = 1; asid <= 4; asid++)
        probes.push_back('{key: with_asid(shared[c], asid), port: port, walks: 0});
      for (int w = 0; w < 8; w++)
        if (w != low[c])
          probes.push_back('{key: sets[c].keys[w], port: port, walks: 0});
    end
    run_probes(probes, "every page of a set after a global fill over two ways");
    walker.latency_min = 8;
    walker.latency_max = 30;
  endtask

  task automatic run_directed_a();
    start_run();
    case_small_lru();
    case_hits();
    case_merges();
    case_region_repeats();
    case_fill_in_flight();
    case_faults();
    case_permissions();
    case_bad_fills();
    case_dropped_fill();
    case_second_fill();
    case_channel_order();
    case_global_over_asids();
    finish_run();
  endtask

  // invalidation of every kind against the arrays
  task automatic case_invalidate_arrays();
    key_t keys [$];
    key_t scope;
    remap_t r;
    int from;
    int kind;
    int dones;
    int size;
    for (int round = 0; round < 6; round++) begin
      keys.delete();
      for (int context_number = 0; context_number < 4; context_number++) begin
        int space;
        int vmid;
        int asid;
        space = context_number == 3 ? 1 : 0;
        vmid = context_number == 2 ? 34 : 33;
        asid = context_number == 1 ? 2 : 1;
        keys.push_back(page(space, vmid, asid, 0, 0));
        keys.push_back(page(space, vmid, asid, 0, 1));
        keys.push_back(page(space, vmid, asid, 1, context_number % 2));
        if (context_number < 2)
          keys.push_back(page(space, vmid, asid, 2, context_number));
      end
      foreach (keys[i])
        void'(ask(i % 4, keys[i], random.below(4)));
      settle();

      // by address at any offset inside a 4 KiB, 2 MiB or 1 GiB page, under another ASID
      kind = round < 3 ? BY_ADDRESS : round - 2;
      scope = keys[round == 0 ? 0 : round == 1 ? 2 : round == 2 ? 3 : random.below(keys.size())];
      if (kind == BY_ADDRESS) begin
        size = mapping.size_of(scope);
        if (size == 1)
          scope.vpn[8:0] = 9'(random.next());
        if (size == 2)
          scope.vpn[17:0] = 18'(random.next());
        scope.asid = scope.asid + 16'd7;
      end
      dones = walker.dones;
      void'(walker.invalidate(kind, scope, 1));
      wait_done(dones + 1);
      settle();
      from = walker.mark();
      foreach (keys[i])
        void'(ask(i % 4, keys[i], random.below(4)));
      settle();
      r.kind = 2'(kind);
      r.key = scope;
      r.changes = 1'b1;
      r.committed = 1'b1;
      foreach (keys[i])
        expect_walks(from, keys[i], KEY_EXACT, mapping.covers(r, keys[i]) ? 1 : 0,
                     $sformatf("lookup after an invalidation of kind %0d", kind));
    end
  endtask

  // invalidation against an outstanding walk: matched walks are sent again
  task automatic case_invalidate_walks();
    key_t k;
    key_t scope;
    int from;
    int id;
    int dones;
    int kind;
    bit matched;
    for (int round = 0; round < 10; round++) begin
      k = page(0, 40 + round % 3, 1 + round % 2, round % 2);
      scope = k;
      matched = 1'b1;
      case (round)
        0: kind = BY_ADDRESS;
        1: begin
          kind = BY_ADDRESS;
          scope.vpn[8:0] = ~k.vpn[8:0];
        end
        2: kind = BY_ASID;
        3: kind = BY_VMID;
        4: kind = BY_ALL;
        5: begin
          // same 1 GiB region, another 2 MiB region
          kind = BY_ADDRESS;
          scope.vpn[17:9] = ~k.vpn[17:9];
        end
        6: begin
          kind = BY_ADDRESS;
          scope.vpn[35:18] = ~k.vpn[35:18];
          matched = 1'b0;
        end
        7: begin
          kind = BY_ASID;
          scope.asid = k.asid + 16'd1;
          matched = 1'b0;
        end
        8: begin
          kind = BY_VMID;
          scope.vmid = k.vmid + 16'd1;
          matched = 1'b0;
        end
        default: begin
          kind = BY_ADDRESS;
          scope.space = k.space + 2'd1;
          matched = 1'b0;
        end
      endcase
      walker.hold(k, KEY_EXACT);
      from = walker.mark();
      id = ask(round % 4, k);
      wait_walk(from, k, KEY_EXACT);
      dones = walker.dones;
      void'(walker.invalidate(kind, scope, 1));
      wait_done(dones + 1);
      walker.clear_holds();
      void'(walker.release_walks(k, KEY_EXACT, edges));
      wait_result(id);
      settle();
      expect_walks(from, k, KEY_EXACT, matched ? 2 : 1,
                   $sformatf("walk outstanding at an invalidation of kind %0d, case %0d", kind, round));
    end
  endtask

  // remapped 2 MiB page (DR-4), then a global page invalidated under another ASID
  task automatic case_invalidate_large();
    key_t k;
    key_t scope;
    key_t waiting;
    int from;
    int id;
    int dones;

    k = page(0, 45, 1, 1, 0);
    waiting = with_vpn(k, {k.vpn[35:9], 9'd1});
    scope = with_vpn(k, {k.vpn[35:9], 9'd0});
    walker.hold(waiting, KEY_EXACT);
    from = walker.mark();
    id = ask(0, waiting);
    wait_walk(from, waiting, KEY_EXACT);
    dones = walker.dones;
    void'(walker.invalidate(BY_ADDRESS, scope, 1));
    wait_done(dones + 1);
    walker.clear_holds();
    void'(walker.release_walks(waiting, KEY_EXACT, edges));
    wait_result(id);
    expect_result(id, waiting, 0, "2 MiB page remapped while its walk was held");
    settle();
    expect_walks(from, waiting, KEY_EXACT, 2, "walk of a remapped 2 MiB page");

    for (int size = 0; size < 2; size++) begin
      k = page(0, 46, 2, size, 1);
      scope = with_asid(k, 1);
      walker.hold(k, KEY_EXACT);
      from = walker.mark();
      id = ask(1, k);
      wait_walk(from, k, KEY_EXACT);
      dones = walker.dones;
      void'(walker.invalidate(BY_ADDRESS, scope, 1, 1));
      wait_done(dones + 1);
      walker.clear_holds();
      void'(walker.release_walks(k, KEY_EXACT, edges));
      wait_result(id);
      expect_result(id, k, 0, "global page invalidated by address under another ASID");
      settle();
      expect_walks(from, k, KEY_EXACT, 2, "walk of a global page invalidated under another ASID");
    end
  endtask

  // two ASIDs miss one global page, the second walk outlives an invalidation
  task automatic case_stale_second_walk();
    key_t k;
    key_t mask;
    key_t others [8];
    int from;
    int id [2];
    int other_id [8];
    int dones;
    mask = KEY_ANY_ASID;
    k = page(0, 47, 1, 0, 1);
    walker.hold(k, mask);
    from = walker.mark();
    id[0] = ask(0, k);
    id[1] = ask(1, with_asid(k, 2));
    wait_walk(from, k, KEY_EXACT);
    wait_walk(from, with_asid(k, 2), KEY_EXACT);
    void'(walker.release_now(k, KEY_EXACT));
    wait_result(id[0]);
    wait_result(id[1]);
    dones = walker.dones;
    void'(walker.invalidate(BY_ADDRESS, k, 1));
    wait_done(dones + 1);
    for (int i = 0; i < 8; i++) begin
      others[i] = page(0, 47, 3, 0);
      other_id[i] = ask(i % 4, others[i]);
    end
    for (int i = 0; i < 8; i++)
      wait_result(other_id[i]);
    walker.clear_holds();
    void'(walker.release_walks(k, mask, edges));
    settle();
    for (int asid = 1; asid < 4; asid++) begin
      id[0] = ask(asid, with_asid(k, asid));
      wait_result(id[0]);
    end
    settle();
  endtask

  // a hit waiting in a full FIFO holds invalidation done back
  task automatic case_done_waits();
    key_t k;
    int id;
    int dones;
    for (int kind = 0; kind < 4; kind += 3) begin
      k = page(0, 48, 1, 0);
      lookup(0, k);
      settle();
      hold_line[0] = 1'b1;
      id = ask(0, k);
      tick(30);
      if (rsp_valid[0] !== 1'b1)
        fail("hit response not waiting at port 0");
      dones = walker.dones;
      void'(walker.invalidate(kind, k, 1));
      tick(300);
      if (walker.dones != dones)
        fail("invalidation done sent while a response formed before it was waiting");
      hold_line[0] = 1'b0;
      wait_result(id);
      wait_done(dones + 1, 1000);
      settle();
    end
  endtask

  // a lookup at any offset inside a page of the size
  function automatic key_t anywhere_in(key_t k, int size);
    key_t other;
    other = k;
    if (size == 1)
      other.vpn[8:0] = 9'(random.next());
    if (size == 2)
      other.vpn[17:0] = 18'(random.next());
    return other;
  endfunction

  // Two pages in every set of every lane's 2 MiB array, in most sets one
  // address in two contexts. A third page in some sets follows the LRU bit,
  // and sweeps by VMID leave every set empty.
  task automatic case_middle_sets();
    set_model sets [4][64];
    key_t evicted [4][64];
    probe_t probes [$];
    key_t contexts [$];
    bit swept [key_t];
    key_t k;
    key_t other;
    int port;
    int first;
    int way;
    int dones;

    walker.latency_min = 4;
    walker.latency_max = 12;
    for (int lane = 0; lane < 4; lane++)
      for (int set = 0; set < 64; set++) begin
        sets[lane][set] = new(2, POLICY_BIT, 9);
        k = middle_page(0, 110, 1, lane, set, set % 4 == 1 ? 0 : -1);
        void'(sets[lane][set].fill(k, mapping.current(k).global_page));
        probes.push_back('{key: k, port: (lane + set) % 4, walks: 1});
      end
    run_probes(probes, "first page of a 2 MiB set");

    probes.delete();
    for (int lane = 0; lane < 4; lane++)
      for (int set = 0; set < 64; set++) begin
        if (set % 4 == 0 || !other_context(sets[lane][set].keys[0], set % 4 - 1, 1, k))
          k = middle_page(0, 110, 2, lane, set);
        way = sets[lane][set].fill(k, mapping.current(k).global_page);
        if (way != 1)
          fail($sformatf("bench: second page of 2 MiB set %0d went to way %0d", set, way));
        probes.push_back('{key: k, port: (lane + set) % 4, walks: 1});
      end
    run_probes(probes, "second page of a 2 MiB set");

    probes.delete();
    for (int lane = 0; lane < 4; lane++)
      for (int set = 0; set < 64; set++) begin
        first = random.below(2);
        for (int i = 0; i < 2; i++) begin
          way = i == 0 ? first : 1 - first;
          probes.push_back('{key: anywhere_in(sets[lane][set].keys[way], 1), port: lane, walks: 0});
          sets[lane][set].touch(way);
        end
      end
    run_probes(probes, "both pages of a 2 MiB set");

    // A third page evicts the way that the LRU bit points at. The page that
    // stays is hit, and the evicted page, walked again, evicts the third.
    probes.delete();
    for (int lane = 0; lane < 4; lane++)
      for (int set = lane; set < 64; set += 4) begin
        port = (lane + set) % 4;
        if (random.chance(50)) begin
          way = random.below(2);
          probes.push_back('{key: anywhere_in(sets[lane][set].keys[way], 1), port: port, walks: 0});
          sets[lane][set].touch(way);
        end
        k = middle_page(0, 110, 3, lane, set);
        evicted[lane][set] = sets[lane][set].keys[sets[lane][set].victim()];
        void'(sets[lane][set].fill(k, mapping.current(k).global_page));
        probes.push_back('{key: k, port: port, walks: 1});
      end
    run_probes(probes, "third page of a 2 MiB set");
    probes.delete();
    for (int lane = 0; lane < 4; lane++)
      for (int set = lane; set < 64; set += 4) begin
        port = (lane + set) % 4;
        way = int'(sets[lane][set].lru[0]);
        probes.push_back('{key: anywhere_in(sets[lane][set].keys[way], 1), port: port, walks: 0});
        sets[lane][set].touch(way);
        probes.push_back('{key: evicted[lane][set], port: port, walks: 1});
        void'(sets[lane][set].fill(evicted[lane][set], mapping.current(evicted[lane][set]).global_page));
      end
    run_probes(probes, "page evicted from a 2 MiB set");

    // sweeps by VMID of every context in the case
    for (int lane = 0; lane < 4; lane++)
      for (int set = 0; set < 64; set++)
        for (int w = 0; w < 2; w++) begin
          k = sets[lane][set].keys[w];
          other = '0;
          other.space = k.space;
          other.vmid = k.vmid;
          if (!swept.exists(other))
            contexts.push_back(other);
          swept[other] = 1;
        end
    foreach (contexts[i]) begin
      dones = walker.dones;
      void'(walker.invalidate(BY_VMID, contexts[i], 1));
      wait_done(dones + 1);
      for (int lane = 0; lane < 4; lane++)
        for (int set = 0; set < 64; set++)
          sets[lane][set].invalidate(BY_VMID, contexts[i]);
    end
    settle();
    probes.delete();
    for (int lane = 0; lane < 4; lane++)
      for (int set = 0; set < 64; set++)
        for (int w = 0; w < 2; w++)
          probes.push_back('{key: anywhere_in(sets[lane][set].keys[w], 1), port: (lane + set + w) % 4, walks: 1});
    run_probes(probes, "2 MiB page after a sweep by VMID");
    walker.latency_min = 8;
    walker.latency_max = 30;
  endtask

  // one lookup at a time against the model of the 1 GiB array
  task automatic large_lookup(set_model entries, key_t k, string what);
    int from;
    int id;
    key_t probe;
    probe = anywhere_in(k, 2);
    from = walker.mark();
    id = ask(random.below(4), probe, random.below(4));
    wait_result(id);
    tick(2);
    expect_walks(from, probe, KEY_EXACT, entries.find(k) < 0 ? 1 : 0, what);
    if (entries.find(k) < 0 && !mapping.current(k).fault)
      void'(entries.fill(k, mapping.current(k).global_page));
  endtask

  // The 1 GiB array from reset: eight entries, then the round-robin victim,
  // sweeps by ASID and a flush. Last, pages whose global bit has changed are
  // filled from another ASID and take the place of their old entry. The
  // sweeps leave the page table as it is, so that every ASID of a page turned
  // global reads one translation.
  task automatic case_large_entries();
    set_model entries;
    key_t pages [$];
    key_t k;
    int dones;

    entries = new(8, POLICY_ROUND, 18);
    for (int i = 0; i < 14; i++)
      pages.push_back(page(0, 120, 1, 2, i % 7 == 3 ? 1 : 0, 0));
    foreach (pages[i])
      large_lookup(entries, pages[i], $sformatf("1 GiB page %0d in order", i));
    for (int step_number = 0; step_number < 60; step_number++) begin
      if (step_number % 20 == 19) begin
        dones = walker.dones;
        if (step_number == 59) begin
          void'(walker.invalidate(BY_ALL, pages[0], 0));
          entries.invalidate(BY_ALL, pages[0]);
        end else begin
          void'(walker.invalidate(BY_ASID, pages[0], 0));
          entries.invalidate(BY_ASID, pages[0]);
        end
        wait_done(dones + 1);
        settle();
      end
      large_lookup(entries, pages[random.below(pages.size())], "1 GiB page at random");
    end
    for (int i = 0; i < 20; i++)
      large_lookup(entries, pages[(i * 5) % pages.size()], "1 GiB page after a flush");

    for (int w = 0; w < 8; w++) begin
      k = entries.keys[w];
      if (!entries.valid[w] || entries.global_page[w])
        continue;
      mapping.turn_global(k);
      remap_quietly(k);
      large_lookup(entries, with_asid(k, 5), "1 GiB page turned global, from another ASID");
      if (entries.find(k) != w)
        fail("bench: a page turned global did not take its old entry");
      large_lookup(entries, with_asid(k, 6), "1 GiB page turned global, from a third ASID");
      for (int i = 0; i < 8; i++)
        if (entries.valid[i])
          large_lookup(entries, entries.keys[i], "1 GiB entry beside a page turned global");
    end
    settle();
  endtask

  // a second invalidation or a configuration waits until the walker has
  // taken invalidation done of the first
  task automatic case_done_order();
    key_t k;
    int dones;
    int start;
    k = page(0, 49, 1, 0);
    lookup(0, k);
    settle();
    for (int variant = 0; variant < 2; variant++) begin
      hold_line[LINE_WALKER] = 1'b1;
      dones = walker.dones;
      void'(walker.invalidate(BY_ADDRESS, k, 0));
      if (variant == 0)
        void'(walker.invalidate(BY_VMID, k, 0));
      else
        walker.configure(walker.seed_4k, walker.seed_2m, walker.enable_2m, walker.enable_1g, 1'b0);
      void'(walker.invalidate(BY_ASID, k, 0));
      start = edges;
      while (walker.dones == dones && edges - start < 2000)
        tick();
      tick(400);
      if (walker.dones != dones + 1)
        fail($sformatf("%0d invalidation done messages shown while the walker took none", walker.dones - dones));
      hold_line[LINE_WALKER] = 1'b0;
      wait_done(dones + (variant == 0 ? 3 : 2));
      settle();
    end
  endtask

  // One lookup alone: the walks that it starts and its translation.
  task automatic lone_lookup(key_t k, int walks, string what);
    int from;
    int id;
    from = walker.mark();
    id = ask(random.below(4), k, 0);
    wait_result(id);
    tick(2);
    expect_walks(from, k, KEY_EXACT, walks, what);
    expect_result(id, k, 0, what);
  endtask

  // One address in two spaces that differ in one bit, in each array: each
  // space walks once, then each hits with its own translation. An entry
  // compared on part of its space would miss in its own space or hit in
  // the other one.
  task automatic case_spaces();
    key_t k;
    key_t other;
    bit found;
    string what;
    if (walker.enable_2m !== 1'b1 || walker.enable_1g !== 1'b1)
      fail("bench: the 2 MiB or 1 GiB array is off before the case of spaces");
    for (int size = 0; size < 3; size++)
      for (int space = 0; space < 4; space++)
        for (int bit_number = 0; bit_number < 2; bit_number++) begin
          found = 0;
          for (int i = 0; i < 100000 && !found; i++) begin
            k = '0;
            k.space = 2'(space);
            k.vmid = 16'd150;
            k.asid = 16'(1 + size);
            k.vpn = 36'(random.next());
            other = k;
            other.space = k.space ^ 2'(1 << bit_number);
            found = unused(k) && unused(other) && usable(k, size, -1) && usable(other, size, -1);
          end
          if (!found) begin
            fail($sformatf("bench: no page of size %0d in spaces %0d and %0d", size, k.space, other.space));
            return;
          end
          claim(k);
          claim(other);
          what = $sformatf("size %0d, space %0d then %0d", size, k.space, other.space);
          lone_lookup(k, 1, {what, ": first space walks"});
          lone_lookup(other, 1, {what, ": second space walks"});
          lone_lookup(k, 0, {what, ": first space hits"});
          lone_lookup(other, 0, {what, ": second space hits"});
        end
    settle();
  endtask

  task automatic run_directed_b();
    start_run();
    case_large_entries();
    case_middle_sets();
    case_invalidate_arrays();
    case_invalidate_walks();
    case_invalidate_large();
    case_stale_second_walk();
    case_done_waits();
    case_done_order();
    case_spaces();
    finish_run();
  endtask

  // a completion for port 0 meets its stream of hits (DR-1)
  task automatic case_completion_meets_hits();
    key_t hits [$];
    key_t k;
    int from;
    for (int i = 0; i < 8; i++) begin
      k = page(0, 50, 1, 0, -1, 0, 0);
      hits.push_back(k);
      void'(ask(0, k));
    end
    settle();
    for (int offset = 0; offset < 8; offset++) begin
      k = page(0, 50, 2, 0, -1, 0, 2);
      walker.hold(k, KEY_EXACT);
      from = walker.mark();
      void'(ask(0, k));
      for (int i = 0; i < 40; i++)
        void'(ask(0, hits[i % 8], i % 4));
      wait_walk(from, k, KEY_EXACT);
      tick(offset + 2);
      walker.clear_holds();
      void'(walker.release_walks(k, KEY_EXACT, edges));
      settle();
    end

    // one free FIFO entry when the fill arrives
    k = page(0, 50, 3, 0, -1, 0, 2);
    walker.hold(k, KEY_EXACT);
    hold_line[0] = 1'b1;
    from = walker.mark();
    void'(ask(0, k));
    for (int i = 0; i < 14; i++)
      void'(ask(0, hits[i % 8]));
    wait_walk(from, k, KEY_EXACT);
    tick(60);
    walker.clear_holds();
    void'(walker.release_walks(k, KEY_EXACT, edges));
    tick(60);
    hold_line[0] = 1'b0;
    settle();

    // more than twelve misses on one port
    from = walker.mark();
    for (int i = 0; i < 20; i++) begin
      k = page(0, 50, 4, 0, -1, -1, i % 4);
      void'(ask(0, k, i % 4));
    end
    settle();
    if (walker.mark() - from != 20)
      fail($sformatf("20 misses of one port gave %0d walks", walker.mark() - from));
  endtask

  // a stream of 4 KiB pages through one unmapped 2 MiB page (DR-3)
  task automatic case_sibling_stream();
    key_t k;
    key_t hits [4][$];
    int from;
    int start;
    int others;
    int ids [32];
    real rate;
    for (int p = 1; p < 4; p++)
      for (int i = 0; i < 16; i++) begin
        k = page(0, 51, p, 0, -1, 0, p == 1 ? 0 : p);
        hits[p].push_back(k);
        void'(ask(p, k));
      end
    settle();
    k = page(0, 51, 9, 1, -1, 0, 1);
    walker.latency_min = 200;
    walker.latency_max = 200;
    from = walker.mark();
    for (int p = 1; p < 4; p++)
      for (int i = 0; i < 400; i++)
        void'(ask(p, hits[p][i % 16], i % 3));
    tick(20);
    for (int i = 0; i < 32; i++)
      ids[i] = ask(0, with_vpn(k, {k.vpn[35:9], 9'(i)}), i % 3);
    tick(5);
    others = accepted_count[1] + accepted_count[2] + accepted_count[3];
    tick(200);
    rate = real'(accepted_count[1] + accepted_count[2] + accepted_count[3] - others) / 200.0;
    $display("INFO sibling stream: other ports %0.3f lookups per cycle", rate);
    if (rate < 2.85)
      fail($sformatf("other ports fell to %0.3f lookups per cycle during the sibling stream", rate));
    for (int i = 0; i < 32; i++)
      wait_result(ids[i], 2000);
    settle();
    expect_walks(from, k, KEY_REGION_2M, 1, "stream of 32 pages through one 2 MiB page");
    walker.latency_min = 8;
    walker.latency_max = 30;
    from = walker.mark();
    lookup(2, with_vpn(k, {k.vpn[35:9], 9'd300}));
    expect_walks(from, k, KEY_REGION_2M, 0, "2 MiB page after the stream");
  endtask

  // 12 hits written into a full FIFO, none lost or overwritten
  task automatic case_full_fifo();
    key_t hits [$];
    key_t k;
    for (int i = 0; i < 20; i++) begin
      k = page(0, 52, 1, 0);
      hits.push_back(k);
      void'(ask(i % 4, k));
    end
    settle();
    for (int p = 0; p < 2; p++) begin
      hold_line[p] = 1'b1;
      for (int i = 0; i < 20; i++)
        void'(ask(p, hits[i], i % 4));
    end
    for (int i = 0; i < 40; i++)
      void'(ask(2 + i % 2, hits[i % 20]));
    tick(150);
    hold_line[0] = 1'b0;
    tick(30);
    hold_line[1] = 1'b0;
    settle();
  endtask

  function automatic void shuffle(ref int order [8]);
    int other;
    int swap;
    for (int i = 7; i > 0; i--) begin
      other = random.below(i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
  endfunction

  // Two pages in every set of every bank, then a hit of each. A set whose
  // valid and LRU bits never change would keep one of them at most.
  task automatic case_small_sweep();
    probe_t probes [$];
    probe_t hits [$];
    key_t pages [2][4][256];
    key_t k;
    int from;
    int dones;
    walker.latency_min = 4;
    walker.latency_max = 12;
    for (int number = 0; number < 2; number++) begin
      probes.delete();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 256; s++) begin
          k = small_page(0, 100 + s % 4, 1 + (s + number) % 3, b, s);
          pages[number][b][s] = k;
          probes.push_back('{key: k, port: (b + s) % 4, walks: 1});
          hits.push_back('{key: k, port: b, walks: 0});
        end
      run_probes(probes, $sformatf("page %0d of every 4 KiB set", number));
    end
    run_probes(hits, "hit in every 4 KiB set");

    // Set 0 of each bank keeps way 1 alone, and a hit there rewrites its row
    // just before each other set of the bank is read. A row that also takes
    // the writes of other rows, or loses its own, then misses its way 0.
    for (int b = 0; b < 4; b++) begin
      dones = walker.dones;
      void'(walker.invalidate(BY_ADDRESS, pages[0][b][0], 0));
      wait_done(dones + 1);
    end
    settle();
    from = walker.mark();
    for (int s = 1; s < 256; s++) begin
      for (int b = 0; b < 4; b++)
        void'(ask(b, pages[1][b][0]));
      tick(4);
      for (int b = 0; b < 4; b++)
        void'(ask((b + 1) % 4, pages[0][b][s]));
      tick(2);
    end
    settle();
    if (walker.mark() != from)
      fail($sformatf("%0d walks where every lookup of the row check hits", walker.mark() - from));
    walker.latency_min = 8;
    walker.latency_max = 30;
  endtask

  // Sets on one diagonal of each bank's rows (one set in each group of 16, a
  // different row in each) are filled past their eight ways. Hits steer the
  // pseudo-LRU, and the walks show which page each fill evicted.
  task automatic case_small_lru();
    set_model sets [4][256];
    key_t incoming [4][256];
    probe_t probes [$];
    int chosen [$];
    int order [8];
    key_t k;
    int bank;
    int set;
    int port;
    int way;
    int target;
    int count;
    int dones;
    key_t context_key;
    key_t contexts [$];
    bit swept [key_t];

    walker.latency_min = 4;
    walker.latency_max = 12;
    for (int b = 0; b < 4; b++)
      for (int g = 0; g < 16; g++) begin
        chosen.push_back(b * 256 + 16 * g + (g + b + 1) % 16);
        sets[b][16 * g + (g + b + 1) % 16] = new(8, POLICY_TREE, 0);
      end

    // eight pages, some of them one address in another ASID, VMID or space
    for (int i = 0; i < 8; i++) begin
      probes.delete();
      foreach (chosen[c]) begin
        bank = chosen[c] / 256;
        set = chosen[c] % 256;
        if (i % 2 == 1 || i == 0 || !other_context(sets[bank][set].keys[i - 1], i / 2 - 1, 0, k))
          k = small_page(0, 100 + set % 4, 1 + (set + i) % 3, bank, set);
        way = sets[bank][set].fill(k, mapping.current(k).global_page);
        if (way != i)
          fail($sformatf("bench: page %0d of set %0d went to way %0d", i, set, way));
        probes.push_back('{key: k, port: (bank + set) % 4, walks: 1});
      end
      run_probes(probes, $sformatf("page %0d of a full 4 KiB set", i));
    end

    // Rounds 0 to 7 steer the victim to each way in turn: its sibling is hit,
    // then a way of the other pair, then a way of the other half. Later
    // rounds hit ways at random.
    foreach (chosen[c])
      incoming[chosen[c] / 256][chosen[c] % 256] = small_page(0, 104, 4, chosen[c] / 256, chosen[c] % 256);
    for (int round = 0; round < 12; round++) begin
      probes.delete();
      foreach (chosen[c]) begin
        bank = chosen[c] / 256;
        set = chosen[c] % 256;
        port = (bank + round) % 4;
        count = round < 8 ? random.below(3) : random.range(1, 4);
        for (int i = 0; i < count + (round < 8 ? 3 : 0); i++) begin
          target = (round + set) % 8;
          if (i < count)
            way = random.below(8);
          else if (i == count)
            way = target ^ 1;
          else if (i == count + 1)
            way = target ^ 2 ^ random.below(2);
          else
            way = target ^ 4 ^ random.below(4);
          probes.push_back('{key: sets[bank][set].keys[way], port: port, walks: 0});
          sets[bank][set].touch(way);
        end
        if (round < 8 && sets[bank][set].victim() != (round + set) % 8)
          fail("bench: steering missed its victim");
        way = sets[bank][set].victim();
        k = incoming[bank][set];
        incoming[bank][set] = sets[bank][set].keys[way];
        void'(sets[bank][set].fill(k, mapping.current(k).global_page));
        probes.push_back('{key: k, port: port, walks: 1});
      end
      run_probes(probes, $sformatf("pseudo-LRU round %0d, hits and a fill", round));

      probes.delete();
      foreach (chosen[c]) begin
        bank = chosen[c] / 256;
        set = chosen[c] % 256;
        foreach (order[w])
          order[w] = w;
        shuffle(order);
        foreach (order[i]) begin
          probes.push_back('{key: sets[bank][set].keys[order[i]], port: (bank + round) % 4, walks: 0});
          sets[bank][set].touch(order[i]);
        end
      end
      run_probes(probes, $sformatf("pseudo-LRU round %0d, pages that stay", round));
    end

    probes.delete();
    foreach (chosen[c]) begin
      bank = chosen[c] / 256;
      set = chosen[c] % 256;
      probes.push_back('{key: incoming[bank][set], port: (bank + set) % 4, walks: 1});
    end
    run_probes(probes, "page evicted by the last round");

    // sweeps by VMID of every context in the sets empty all eight ways
    foreach (chosen[c]) begin
      bank = chosen[c] / 256;
      set = chosen[c] % 256;
      for (int w = 0; w <= 8; w++) begin
        k = w < 8 ? sets[bank][set].keys[w] : incoming[bank][set];
        context_key = '0;
        context_key.space = k.space;
        context_key.vmid = k.vmid;
        if (!swept.exists(context_key))
          contexts.push_back(context_key);
        swept[context_key] = 1;
      end
    end
    foreach (contexts[i]) begin
      dones = walker.dones;
      void'(walker.invalidate(BY_VMID, contexts[i], 0));
      wait_done(dones + 1);
    end
    settle();
    probes.delete();
    foreach (chosen[c]) begin
      bank = chosen[c] / 256;
      set = chosen[c] % 256;
      for (int w = 0; w <= 8; w++)
        probes.push_back('{key: w < 8 ? sets[bank][set].keys[w] : incoming[bank][set], port: (bank + set) % 4,
                           walks: 1});
    end
    run_probes(probes, "page of a full 4 KiB set after a sweep by VMID");
    walker.latency_min = 8;
    walker.latency_max = 30;
  endtask

  // misses queued behind a full miss queue are marked by the fill that covers them
  task automatic case_covered_backlog();
    key_t k;
    key_t others [$];
    int ids [$];
    int from;
    int start;
    for (int bank = 0; bank < 4; bank++) begin
      k = page(0, 54, 1, 0, 0, 0, bank);
      others.delete();
      for (int i = 0; i < 15; i++)
        others.push_back(page(0, 54, 2, 0, -1, -1, (bank + 1 + i % 3) % 4));
      walker.hold(k, KEY_EXACT);
      from = walker.mark();
      ids.delete();
      ids.push_back(ask(0, k));
      wait_walk(from, k, KEY_EXACT);

      // the walk stays held, a second one would not be
      walker.clear_holds();
      foreach (others[i])
        walker.hold(others[i], KEY_EXACT);
      foreach (others[i])
        void'(ask(1 + i % 3, others[i]));
      start = edges;
      while (walker.mark() - from < 16 && edges - start < 1000)
        tick();
      if (walker.mark() - from != 16)
        fail($sformatf("%0d walks where 16 fill the miss queue", walker.mark() - from));

      // head, candidate and a full miss FIFO, all of the same key
      for (int i = 0; i < 10; i++)
        ids.push_back(ask(i % 4, k, i % 3));
      tick(40);
      void'(walker.release_now(k, KEY_EXACT));
      foreach (ids[i])
        wait_result(ids[i]);
      walker.clear_holds();
      void'(walker.release_walks('0, '0, edges));
      settle();
      expect_walks(from, k, KEY_EXACT, 1, "misses queued behind a full miss queue and covered by the fill");
    end
  endtask

  task automatic run_directed_c();
    start_run();
    case_small_sweep();
    case_covered_backlog();
    case_completion_meets_hits();
    case_sibling_stream();
    case_full_fifo();
    finish_run();
  endtask

  // one core holds its responses back (DR-2)
  task automatic run_backlog();
    key_t hits [$];
    key_t k;
    int from;
    int dones;
    int held;
    int taken;
    int target;
    int counts [4];
    start_run();
    walker.latency_min = 30;
    walker.latency_max = 50;
    done_limit = 20000;

    from = walker.mark();
    for (int i = 0; i < 30; i++)
      void'(ask(0, page(0, 60, 1, 0, -1, -1, i % 4), i % 4));
    settle();
    if (walker.mark() - from != 30)
      fail($sformatf("30 misses of port 0 gave %0d walks", walker.mark() - from));

    for (int i = 0; i < 16; i++) begin
      k = page(0, 61, 5, 0, 0, 0, i % 4);
      hits.push_back(k);
      void'(ask(0, k));
    end
    settle();

    // core 0 stops taking responses with a full FIFO and more waiting
    hold_line[0] = 1'b1;
    age_limit[0] = 20000;
    for (int i = 0; i < 12; i++)
      void'(ask(0, hits[i]));
    for (int i = 0; i < 4; i++)
      void'(ask(0, i % 2 == 0 ? hits[12 + i] : page(0, 61, 5, 0, -1, 0, i)));
    tick(100);
    fresh_percent = 60;
    for (int p = 1; p < 4; p++)
      traffic_on[p] = 1'b1;
    tick(400);
    dones = walker.dones;
    void'(walker.invalidate(BY_ASID, hits[0], 1));
    for (int window = 0; window < 19; window++) begin
      for (int p = 1; p < 4; p++)
        counts[p] = response_count[p];
      tick(500);
      for (int p = 1; p < 4; p++)
        if (response_count[p] == counts[p])
          fail($sformatf("core %0d made no progress while core 0 held its responses", p));
      if (walker.dones != dones)
        fail("invalidation done sent while core 0 still held responses formed before it");
    end

    // done within 1,000 cycles of core 0 taking its FIFO
    held = board.outstanding[0];
    taken = response_count[0];
    target = held < 12 ? held : 12;
    hold_line[0] = 1'b0;
    target = edges + 2000;
    while (response_count[0] < taken + (held < 12 ? held : 12) && edges < target)
      tick();
    target = edges + 1000;
    while (walker.dones == dones && edges < target)
      tick();
    if (walker.dones == dones)
      fail("no invalidation done within 1,000 cycles after core 0 took its FIFO");
    for (int p = 1; p < 4; p++)
      traffic_on[p] = 1'b0;
    settle();
    age_limit[0] = 4000;
    finish_run();
  endtask

  // seeds, enables and parity injection
  task automatic case_configuration();
    key_t pages_4k [$];
    key_t pages_2m [$];
    key_t pages_1g [$];
    key_t k;
    key_t k2;
    int from;
    int dones;

    for (int i = 0; i < 6; i++)
      pages_4k.push_back(page(0, 70, 1 + i % 2, 0));
    for (int i = 0; i < 4; i++)
      pages_2m.push_back(page(0, 70, 1 + i % 2, 1));
    for (int i = 0; i < 2; i++)
      pages_1g.push_back(page(0, 70, 1 + i % 2, 2));
    foreach (pages_4k[i])
      void'(ask(i % 4, pages_4k[i]));
    foreach (pages_2m[i])
      void'(ask(i % 4, pages_2m[i]));
    foreach (pages_1g[i])
      void'(ask(i % 4, pages_1g[i]));
    settle();

    for (int step_number = 0; step_number < 7; step_number++) begin
      int expect_small;
      int expect_middle;
      int expect_large;
      expect_small = 0;
      expect_middle = 0;
      expect_large = 0;
      case (step_number)
        0: begin
          walker.configure(8'h5a, 6'd0, 1, 1, 0);
          expect_small = 1;
          expect_middle = 0;
          expect_large = 0;
        end
        1: begin
          walker.configure(8'h5a, 6'h13, 1, 1, 0);
          expect_small = 0;
          expect_middle = 1;
          expect_large = 0;
        end
        2: begin
          walker.configure(8'h5a, 6'h13, 1, 0, 0);
          expect_small = 0;
          expect_middle = 0;
          expect_large = 1;
        end
        3: begin
          walker.configure(8'h5a, 6'h13, 1, 1, 0);
          expect_small = 0;
          expect_middle = 0;
          expect_large = 1;
        end
        4: begin
          walker.configure(8'h5a, 6'h13, 0, 1, 0);
          expect_small = 0;
          expect_middle = 1;
          expect_large = 0;
        end
        5: begin
          walker.configure(8'h5a, 6'h13, 1, 1, 0);
          expect_small = 0;
          expect_middle = 1;
          expect_large = 0;
        end
        default: begin
          walker.configure(8'h00, 6'h00, 1, 1, 0);
          expect_small = 1;
          expect_middle = 1;
          expect_large = 0;
        end
      endcase
      settle();
      for (int pass = 0; pass < 2; pass++) begin
        from = walker.mark();
        foreach (pages_4k[i])
          void'(ask(i % 4, pages_4k[i]));
        foreach (pages_2m[i])
          void'(ask(i % 4, pages_2m[i]));
        foreach (pages_1g[i])
          void'(ask(i % 4, pages_1g[i]));
        settle();
        foreach (pages_4k[i])
          expect_walks(from, pages_4k[i], KEY_EXACT, pass == 0 ? expect_small : 0,
                       $sformatf("4 KiB page after configuration %0d", step_number));
        foreach (pages_2m[i])
          expect_walks(from, pages_2m[i], KEY_EXACT, (pass == 0 || step_number == 4) ? expect_middle : 0,
                       $sformatf("2 MiB page after configuration %0d", step_number));
        foreach (pages_1g[i])
          expect_walks(from, pages_1g[i], KEY_EXACT, (pass == 0 || step_number == 2) ? expect_large : 0,
                       $sformatf("1 GiB page after configuration %0d", step_number));
      end
    end

    // parity: the next 4 KiB or 2 MiB fill is stored bad and then misses
    for (int size = 0; size < 2; size++) begin
      walker.configure(8'h00, 6'h00, 1, 1, 1);
      k = page(0, 71, 1, size);
      from = walker.mark();
      lookup(0, k);
      settle();
      lookup(1, k);
      settle();
      lookup(2, k);
      settle();
      expect_walks(from, k, KEY_EXACT, 2, "page filled with bad parity");
    end

    // a 1 GiB fill leaves the injection for the next 4 KiB fill
    walker.configure(8'h00, 6'h00, 1, 1, 1);
    k = page(0, 72, 1, 2);
    k2 = page(0, 72, 1, 0);
    from = walker.mark();
    lookup(0, k);
    settle();
    lookup(0, k2);
    settle();
    lookup(1, k);
    lookup(1, k2);
    settle();
    lookup(2, k2);
    settle();
    expect_walks(from, k, KEY_EXACT, 1, "1 GiB page while parity injection is armed");
    expect_walks(from, k2, KEY_EXACT, 2, "4 KiB page after a 1 GiB fill with injection armed");

    // configuration and fill in channel order
    k = page(0, 73, 1, 0);
    k2 = page(0, 73, 1, 0);
    walker.hold(k, KEY_EXACT);
    walker.hold(k2, KEY_EXACT);
    from = walker.mark();
    void'(ask(0, k));
    void'(ask(1, k2));
    wait_walk(from, k, KEY_EXACT);
    wait_walk(from, k2, KEY_EXACT);
    void'(walker.release_now(k, KEY_EXACT));
    walker.configure(8'h00, 6'h00, 1, 1, 1);
    void'(walker.release_now(k2, KEY_EXACT));
    walker.clear_holds();
    settle();
    lookup(2, k);
    lookup(3, k2);
    settle();
    lookup(3, k2);
    settle();
    expect_walks(from, k, KEY_EXACT, 1, "fill ahead of a parity injection");
    expect_walks(from, k2, KEY_EXACT, 2, "fill behind a parity injection");

    // a page filled again after an invalidation, this time with bad parity
    for (int size = 0; size < 2; size++) begin
      k = page(0, 74, 1, size, 1);
      lookup(0, k);
      settle();
      dones = walker.dones;
      void'(walker.invalidate(BY_ADDRESS, k, 0));
      wait_done(dones + 1);
      walker.configure(8'h00, 6'h00, 1, 1, 1);
      from = walker.mark();
      lookup(1, with_asid(k, 2));
      settle();
      lookup(2, with_asid(k, 3));
      settle();
      lookup(3, k);
      settle();
      expect_walks(from, with_asid(k, 3), KEY_EXACT, 1, "page whose second fill was stored with bad parity");
      expect_walks(from, k, KEY_ANY_ASID, 2, "page filled again with bad parity");
    end

    // a dropped fill leaves the injection armed for the next fill written
    k = page(0, 75, 1, 0, 1);
    k2 = page(0, 75, 2, 0);
    walker.hold(k, KEY_ANY_ASID);
    from = walker.mark();
    void'(ask(0, k));
    void'(ask(1, with_asid(k, 2)));
    wait_walk(from, k, KEY_EXACT);
    wait_walk(from, with_asid(k, 2), KEY_EXACT);
    void'(walker.release_now(k, KEY_EXACT));
    tick(30);
    walker.configure(8'h00, 6'h00, 1, 1, 1);
    void'(walker.release_now(with_asid(k, 2), KEY_EXACT));
    walker.clear_holds();
    settle();
    from = walker.mark();
    lookup(2, with_asid(k, 3));
    settle();
    expect_walks(from, with_asid(k, 3), KEY_EXACT, 0, "page whose second walk's fill was dropped");
    lookup(0, k2);
    settle();
    lookup(1, k2);
    settle();
    expect_walks(from, k2, KEY_EXACT, 2, "first fill written after a dropped fill with injection armed");
  endtask

  // A new seed flushes the 4 KiB sets, and every set of bank 0 is then
  // filled to its eight ways. In four rounds, hits steer the pseudo-LRU of
  // each set to a victim and a new page evicts it. Last, the pages that
  // stay must hit, so every valid and LRU row of the bank is written and read.
  task automatic case_full_bank();
    set_model sets [256];
    probe_t probes [$];
    key_t k;
    int way;
    int target;
    int port;

    walker.configure(walker.seed_4k ^ 8'hc3, walker.seed_2m, walker.enable_2m, walker.enable_1g, 1'b0);
    settle();
    walker.latency_min = 4;
    walker.latency_max = 12;
    for (int set = 0; set < 256; set++)
      sets[set] = new(8, POLICY_TREE, 0);
    for (int i = 0; i < 8; i++) begin
      probes.delete();
      for (int set = 0; set < 256; set++) begin
        k = small_page(0, 130 + set % 4, 1 + (set + i) % 3, 0, set);
        way = sets[set].fill(k, mapping.current(k).global_page);
        if (way != i)
          fail($sformatf("bench: page %0d of set %0d went to way %0d", i, set, way));
        probes.push_back('{key: k, port: (set + i) % 4, walks: 1});
      end
      run_probes(probes, $sformatf("page %0d of a 4 KiB set in bank 0", i));
    end

    // each round steers a set into another pair of ways, so every node of
    // the tree is read with both values
    for (int round = 0; round < 4; round++) begin
      probes.delete();
      for (int set = 0; set < 256; set++) begin
        target = (set % 8) ^ (2 * round);
        port = set % 4;
        for (int i = 0; i < 3; i++) begin
          way = i == 0 ? target ^ 1 : i == 1 ? target ^ 2 ^ random.below(2) : target ^ 4 ^ random.below(4);
          probes.push_back('{key: sets[set].keys[way], port: port, walks: 0});
          sets[set].touch(way);
        end
        if (sets[set].victim() != target)
          fail("bench: steering missed its victim");
        k = small_page(0, 134, 1 + round % 3, 0, set);
        void'(sets[set].fill(k, mapping.current(k).global_page));
        probes.push_back('{key: k, port: port, walks: 1});
      end
      run_probes(probes, $sformatf("bank 0 round %0d, hits and a new page", round));
    end
    probes.delete();
    for (int set = 0; set < 256; set++)
      for (int w = 0; w < 8; w++)
        probes.push_back('{key: sets[set].keys[w], port: set % 4, walks: 0});
    run_probes(probes, "bank 0, pages that stay");
    walker.latency_min = 8;
    walker.latency_max = 30;
  endtask

  task automatic run_config();
    start_run();
    case_configuration();
    case_full_bank();

    // configurations with traffic in flight
    random_lines(90, 0, 1);
    for (int p = 0; p < 4; p++)
      traffic_on[p] = 1'b1;
    software(4000, 600, 150);
    finish_run();
  endtask

  // stale fills across a reset of the block alone (DR-5)
  task automatic case_reset_with_walks();
    key_t old_keys [$];
    key_t k;
    key_t warm;
    key_t moved;
    xlate_t bogus;
    int from;
    int ids [$];
    int id;

    warm = page(0, 80, 1, 0);
    lookup(0, warm);
    settle();

    walker.return_stale = 1;
    walker.manual_ack = 1;
    walker.hold_everything = 1;
    from = walker.mark();
    for (int i = 0; i < 4; i++) begin
      k = page(i == 3 ? 1 : 0, 81, 1 + i, i % 3);
      old_keys.push_back(k);
      void'(ask(i, k));
    end
    while (walker.mark() - from < 4)
      tick();
    tick(3);

    // the page table changes across the reset, so a stale fill shows
    void'(mapping.remap(BY_ALL, '0, 1));
    pulse_reset(8, 0.15 + 0.1 * real'(random.below(3)));
    walker.clear_holds();
    ids.delete();
    for (int i = 0; i < 4; i++)
      ids.push_back(ask(i, old_keys[i], 0));
    moved = old_keys[3];
    moved.space = 2'd0;
    ids.push_back(ask(0, moved, 0));
    ids.push_back(ask(1, warm, 0));

    while (walker.state != WALKER_WAIT_ACK)
      tick();
    if (board.accepted_of.exists(ids[0]) && board.accepted_of[ids[0]] != high_edge + 5)
      fail($sformatf("request waiting through reset accepted at edge %0d, reset ended at edge %0d",
                     board.accepted_of[ids[0]], high_edge + 4));

    // fills and a configuration before the acknowledge have no effect
    for (int i = 0; i < 6; i++)
      for (int e = 0; e < 6; e++) begin
        k = i < 4 ? old_keys[i] : i == 4 ? moved : warm;
        bogus = mapping.current(k);
        bogus.ppn = bogus.ppn ^ 40'h0f0f0;
        bogus.fault = 1'b0;
        walker.send_fill(e, k, bogus);
      end
    walker.configure(8'h33, 6'h22, 0, 0, 1);
    tick(40);
    foreach (ids[i])
      if (board.result_of.exists(ids[i]))
        fail("a request was answered before the reset acknowledge");
    from = walker.mark();
    walker.send_ack();
    walker.manual_ack = 0;
    walker.return_stale = 0;
    settle();
    expect_walks(from, warm, KEY_EXACT, 1, "page filled before reset");
    foreach (ids[i])
      expect_result(ids[i], i < 4 ? old_keys[i] : i == 4 ? moved : warm, 0, "request after reset");

    // the configuration sent before the acknowledge changed nothing
    for (int size = 0; size < 3; size++) begin
      k = page(0, 82, 1, size);
      from = walker.mark();
      lookup(size, k);
      settle();
      lookup(size + 1, k);
      settle();
      expect_walks(from, k, KEY_EXACT, 1, "page after a configuration sent before the acknowledge");
    end
  endtask

  task automatic wait_walker(int wanted, int limit = 400);
    int start;
    start = edges;
    while (walker.state != wanted) begin
      tick();
      if (edges - start > limit) begin
        fail($sformatf("walker channel not in state %0d after %0d cycles", wanted, limit));
        return;
      end
    end
  endtask

  task automatic wait_packets(int limit = 400);
    int start;
    start = edges;
    while (walker.packets.size() != 0 || walker_pkt_valid) begin
      tick();
      if (edges - start > limit) begin
        fail($sformatf("walker packets not taken in %0d cycles", limit));
        return;
      end
    end
  endtask

  // a page that stays mapped through the given number of remaps
  function automatic key_t lasting_page(int space, int vmid, int asid, int size, int remaps);
    key_t k;
    int low;
    int high;
    bit faults;
    for (int attempt = 0; attempt < 50; attempt++) begin
      k = page(space, vmid, asid, size, 0, 0);
      mapping.generations(k, low, high);
      faults = 0;
      for (int i = 1; i <= remaps; i++)
        faults |= mapping.entry(k, high + i).fault;
      if (!faults)
        return k;
    end
    fail("no page that stays mapped");
    return k;
  endfunction

  // An invalidation reaches the block after a reset, while the notice is
  // held or after it was taken, and before the acknowledge. The block drops
  // it and sends no done for it. The acknowledge closes it, so the page
  // reads its new translation from then on (PM-2).
  task automatic case_invalidation_before_ack();
    key_t k;
    int id;
    int dones;
    for (int variant = 0; variant < 2; variant++) begin
      k = lasting_page(0, 86, 1 + variant, variant, 2);
      lookup(1, k);
      settle();
      walker.manual_ack = 1;
      dones = walker.dones_shown;
      if (variant == 1)
        hold_line[LINE_WALKER] = 1'b1;
      pulse_reset(8, 0.15 + 0.1 * real'(random.below(3)));
      id = ask(2, k, variant);
      wait_walker(variant == 0 ? WALKER_WAIT_ACK : WALKER_WAIT_NOTICE);
      tick(2);
      void'(walker.invalidate(variant == 0 ? BY_ADDRESS : BY_ASID, k, 1));
      wait_packets();
      hold_line[LINE_WALKER] = 1'b0;
      wait_walker(WALKER_WAIT_ACK);
      tick(20);
      if (board.result_of.exists(id))
        fail("a request was answered before the reset acknowledge");
      walker.send_ack();
      walker.manual_ack = 0;
      wait_result(id);
      expect_result(id, k, variant, "page invalidated before the reset acknowledge");
      settle();
      if (walker.dones_shown != dones)
        fail("invalidation done sent for an invalidation taken before the reset acknowledge");

      // the next invalidation of the page gets exactly one done
      void'(walker.invalidate(BY_ADDRESS, k, 1));
      wait_done(walker.dones + 1);
      tick(100);
      if (walker.dones_shown != dones + 1)
        fail($sformatf("%0d invalidation done messages for one invalidation after the reset acknowledge",
                       walker.dones_shown - dones));
      id = ask(3, k, 0);
      wait_result(id);
      expect_result(id, k, 0, "page invalidated after the reset acknowledge");
      settle();
    end
  endtask

  // A second reset as soon as the block has taken the acknowledge of the
  // first, which is the earliest that the interface allows. An invalidation
  // follows the acknowledge and is cut off before the block takes it, while
  // it waits to be applied, with its done waiting behind a walk that the
  // walker does not take, or with its done shown and not taken. The second
  // reset closes it, so no done may follow the second notice, and a later
  // invalidation of the same page is closed by its own done alone (PM-1).
  task automatic case_reset_twice();
    key_t k;
    key_t misses [$];
    int ids [$];
    int id;
    int dones;
    int gaps [4];
    gaps = '{0, 2, 30, 30};
    for (int variant = 0; variant < 4; variant++) begin
      k = lasting_page(0, 84, 1 + variant, 0, 2);
      lookup(0, k);
      settle();
      misses.delete();
      for (int p = 0; p < 4; p++)
        misses.push_back(page(p == 3 ? 1 : 0, 85, 1 + variant, p % 2, -1, 0));
      walker.manual_ack = 1;
      walker.return_stale = 1;
      pulse_reset(8, 0.15 + 0.1 * real'(random.below(3)));

      // walks wait for the first acknowledge, the invalidation follows it
      if (variant != 3)
        foreach (misses[p])
          void'(ask(p, misses[p], p));
      wait_walker(WALKER_WAIT_ACK);
      walker.send_ack();
      void'(walker.invalidate(BY_ADDRESS, k, 1));
      if (variant >= 2)
        hold_line[LINE_WALKER] = 1'b1;
      dones = walker.dones_shown;
      wait_walker(WALKER_RUNNING);
      if (variant == 0)
        hold_line[LINE_PACKET] = 1'b1;
      while (edges < walker.ack_edge + gaps[variant])
        tick();
      if (variant == 2 && (walker.dones_shown != dones || walker_req_data[77:76] != MSG_WALK))
        fail("bench: invalidation done not waiting behind a walk at the second reset");
      if (variant == 3 && walker.dones_shown == dones)
        fail("bench: no invalidation done shown before the second reset");
      pulse_reset(8, 0.15 + 0.1 * real'(random.below(3)));
      hold_line[LINE_WALKER] = 1'b0;
      hold_line[LINE_PACKET] = 1'b0;

      // stale fills come back before the second acknowledge and are dropped
      dones = walker.dones_shown;
      ids.delete();
      foreach (misses[p])
        ids.push_back(ask(p, misses[p], 0));
      ids.push_back(ask(1, k, 0));
      wait_walker(WALKER_WAIT_ACK);
      while (walker.stale_left())
        tick();
      wait_packets();
      tick(10);
      foreach (ids[i])
        if (board.result_of.exists(ids[i]))
          fail("a request was answered before the acknowledge of the second reset");
      walker.send_ack();
      walker.manual_ack = 0;
      walker.return_stale = 0;
      foreach (ids[i])
        wait_result(ids[i]);
      foreach (misses[p])
        expect_result(ids[p], misses[p], 0, "request after a second reset");
      expect_result(ids[4], k, 0, "page invalidated between two resets");
      settle();
      if (walker.dones_shown != dones)
        fail("invalidation done sent after the notice of a second reset");

      // a hit formed before the next invalidation of the page holds its done back
      hold_line[0] = 1'b1;
      id = ask(0, k);
      tick(30);
      if (rsp_valid[0] !== 1'b1)
        fail("hit response not waiting at port 0 after a second reset");
      void'(walker.invalidate(BY_ADDRESS, k, 1));
      tick(200);
      if (walker.dones_shown != dones)
        fail("invalidation done sent after a second reset while a response formed before it was waiting");
      hold_line[0] = 1'b0;
      wait_result(id);
      wait_done(walker.dones + 1, 1000);
      tick(50);
      if (walker.dones_shown != dones + 1)
        fail($sformatf("%0d invalidation done messages for one invalidation after a second reset",
                       walker.dones_shown - dones));
      id = ask(2, k, 0);
      wait_result(id);
      expect_result(id, k, 0, "page invalidated after a second reset");
      settle();
    end
  endtask

  // every ready output falls at the third edge after rst_n is seen low,
  // with valid held high on every port and on the packet channel. The
  // requests hit in four banks, so that no port is full, and the packet is a
  // configuration of the defaults, which is taken without effect before
  // the reset acknowledge.
  task automatic case_ready_at_reset();
    key_t warm [4];
    logic [4:0] ready_after [8];
    for (int variant = 0; variant < 2; variant++) begin
      all_lines_ready();
      for (int p = 0; p < 4; p++) begin
        warm[p] = page(0, 86, 1 + 4 * variant + p, 0, -1, 0, p);
        lookup(p, warm[p]);
      end
      settle();
      hold_line[LINE_PACKET] = 1'b1;
      walker.configure(8'd0, 6'd0, 1'b1, 1'b1, 1'b0);
      for (int p = 0; p < 4; p++)
        repeat (100)
          void'(ask(p, warm[p], p % 3));
      tick(20);
      #(period_ns * (0.2 + 0.4 * real'(variant)));
      rst_n = 1'b0;
      while (low_edge < high_edge)
        tick();
      while (edges < low_edge + 8) begin
        ready_after[edges - low_edge] = {walker_pkt_ready, req_ready};
        if (edges == low_edge + 2)
          hold_line[LINE_PACKET] = 1'b0;
        if (edges == low_edge + 3 && !(req_valid == 4'hf && walker_pkt_valid))
          fail("bench: valid not held high at the third edge after rst_n was seen low");
        tick();
      end
      if (ready_after[2] != 5'h1f)
        fail($sformatf("bench: ready outputs %b after the second edge of reset, all high expected", ready_after[2]));
      for (int e = 3; e < 8; e++)
        if (ready_after[e] != 5'h00)
          fail($sformatf("ready outputs %b after edge %0d of reset", ready_after[e], e));
      for (int p = 0; p < 4; p++)
        core_queue[p].delete();
      #(period_ns * 0.3);
      rst_n = 1'b1;
      wait_running();
      settle();
    end
  endtask

  task automatic run_reset();
    int length;
    start_run();
    case_ready_at_reset();
    case_reset_with_walks();
    case_invalidation_before_ack();
    case_reset_twice();

    // resets at the minimum length from random traffic and stalls
    random_lines(80, 1, 40);
    walker.slow_percent = 5;
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++)
        traffic_on[p] = 1'b1;
      walker.return_stale = random.chance(50);
      software(random.range(300, 900), 250, 500);
      while (walker.state != WALKER_RUNNING || walker_pkt_valid && packet_now.data[127:126] == PKT_ACK)
        tick();
      length = round == 3 ? 12 : 8;
      pulse_reset(length, 0.05 + 0.1 * real'(random.below(4)));
      if (round % 2 == 1)
        for (int p = 0; p < 4; p++)
          traffic_on[p] = 1'b0;
      wait_running();
      tick(100);
    end
    walker.return_stale = 0;
    walker.slow_percent = 0;
    finish_run();
  endtask

  task automatic run_random(int percent, int stall, int longest);
    start_run();
    random_lines(percent, stall, longest);
    walker.latency_min = 5;
    walker.latency_max = 60;
    walker.slow_percent = 4;
    walker.slow_latency = 250;
    for (int p = 0; p < 4; p++)
      traffic_on[p] = 1'b1;
    software(5000, 300, 900);
    finish_run();
  endtask

  initial begin
    logic [63:0] name_hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed_a";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    name_hash = 64'd0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = mix64(name_hash ^ 64'(test_name[i]));
    random = new(name_hash ^ 64'(seed));
    mapping = new(64'(seed) * 64'h2545f491 + 64'h1234);
    board = new(mapping);
    walker = new(mapping, name_hash + 64'(seed));
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": begin
        max_edges = 30000;
        run_workload();
      end
      "peak": begin
        max_edges = 20000;
        run_peak();
      end
      "directed_a": begin
        max_edges = 60000;
        run_directed_a();
      end
      "directed_b": begin
        max_edges = 60000;
        run_directed_b();
      end
      "directed_c": begin
        max_edges = 60000;
        run_directed_c();
      end
      "backlog": begin
        max_edges = 40000;
        run_backlog();
      end
      "config": begin
        max_edges = 60000;
        run_config();
      end
      "reset": begin
        max_edges = 30000;
        run_reset();
      end
      "random": begin
        max_edges = 30000;
        run_random(85, 0, 1);
      end
      "stall": begin
        max_edges = 40000;
        age_limit[0] = 8000;
        age_limit[1] = 8000;
        age_limit[2] = 8000;
        age_limit[3] = 8000;
        done_limit = 8000;
        run_random(70, 1, 500);
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
