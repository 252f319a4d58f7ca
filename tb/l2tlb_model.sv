`timescale 1ns/1ps

package l2tlb_model_pkg;

  typedef struct packed {
    logic [1:0]  space;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] vpn;
  } key_t;

  typedef struct packed {
    logic [1:0]  size;
    logic        fault;
    logic        global_page;
    logic [3:0]  perm;
    logic [3:0]  attr;
    logic [39:0] ppn;
  } xlate_t;

  // invalidation kinds as coded in the packet
  localparam int BY_ADDRESS = 0;
  localparam int BY_ASID = 1;
  localparam int BY_VMID = 2;
  localparam int BY_ALL = 3;

  localparam logic [1:0] MSG_WALK = 2'd0;
  localparam logic [1:0] MSG_DONE = 2'd1;
  localparam logic [1:0] MSG_NOTICE = 2'd2;

  localparam logic [1:0] PKT_FILL = 2'd0;
  localparam logic [1:0] PKT_INVALIDATE = 2'd1;
  localparam logic [1:0] PKT_CONFIGURE = 2'd2;
  localparam logic [1:0] PKT_ACK = 2'd3;

  localparam int WALKER_IN_RESET = 0;
  localparam int WALKER_WAIT_NOTICE = 1;
  localparam int WALKER_WAIT_ACK = 2;
  localparam int WALKER_RUNNING = 3;

  localparam key_t KEY_EXACT = '1;
  localparam key_t KEY_REGION_2M = {2'b11, 16'hffff, 16'hffff, {27{1'b1}}, 9'd0};
  localparam key_t KEY_ANY_ASID = {2'b11, 16'hffff, 16'h0000, {36{1'b1}}};

  // one change of the page table, or a point after which all older changes are visible
  typedef struct packed {
    logic [1:0] kind;
    key_t       key;
    logic       changes;
    logic       committed;
  } remap_t;

  typedef struct packed {
    key_t        key;
    logic [1:0]  access;
    logic [31:0] id;
    logic [31:0] accepted;
    logic [31:0] seen;
  } request_t;

  typedef struct packed {
    logic [31:0]  serial;
    logic [3:0]   entry;
    key_t         key;
    logic [1:0]   access;
    logic [127:0] fill;
    logic [31:0]  taken;
    logic [31:0]  due;
    logic [31:0]  invalidations;
    logic         held;
    logic         queued;
    logic         closed;
    logic         stale;
  } walk_t;

  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  walk;
    logic [31:0]  remap;
  } packet_t;

  typedef struct packed {
    logic [69:0] key;
    logic [31:0] remap;
    logic [31:0] taken;
  } open_invalidation_t;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic int shift_of(int size);
    if (size == 2)
      return 18;
    if (size == 1)
      return 9;
    return 0;
  endfunction

  function automatic string key_text(key_t k);
    return $sformatf("{space %0d vmid %04x asid %04x vpn %09x}", k.space, k.vmid, k.asid, k.vpn);
  endfunction

  function automatic string response_text(logic [63:0] r);
    return $sformatf("{tag %02x fault %0d size %0d attr %x perm %x ppn %010x%s}", r[59:52], r[51:50], r[49:48],
                     r[47:44], r[43:40], r[39:0], r[63:60] != 0 ? " reserved set" : "");
  endfunction

  // response that a request gets from one translation
  function automatic logic [63:0] response_of(logic [7:0] tag, key_t k, logic [1:0] access, xlate_t x);
    logic [63:0] r;
    logic allowed;
    r = '0;
    r[59:52] = tag;
    r[49:48] = x.size;
    if (x.fault) begin
      r[51:50] = 2'd1;
      return r;
    end
    case (access)
      2'd1: allowed = x.perm[1];
      2'd2: allowed = x.perm[2];
      default: allowed = x.perm[0];
    endcase
    r[51:50] = allowed ? 2'd0 : 2'd2;
    r[47:44] = x.attr;
    r[43:40] = x.perm;
    case (x.size)
      2'd1: r[39:0] = {x.ppn[39:9], k.vpn[8:0]};
      2'd2: r[39:0] = {x.ppn[39:18], k.vpn[17:0]};
      default: r[39:0] = x.ppn;
    endcase
    return r;
  endfunction

  // index hashes of the 4 KiB and 2 MiB arrays
  function automatic logic [7:0] set_4k(logic [35:0] vpn, logic [7:0] seed);
    logic [25:0] x;
    x = {vpn[35:11], vpn[8]};
    return vpn[7:0] ^ x[7:0] ^ x[15:8] ^ x[23:16] ^ {6'b0, x[25:24]} ^ seed;
  endfunction

  function automatic logic [5:0] set_2m(logic [35:0] vpn, logic [5:0] seed);
    logic [18:0] y;
    y = vpn[35:17];
    return vpn[16:11] ^ y[5:0] ^ y[11:6] ^ y[17:12] ^ {5'b0, y[18]} ^ seed;
  endfunction

  // replacement policies
  localparam int POLICY_TREE = 0;
  localparam int POLICY_BIT = 1;
  localparam int POLICY_ROUND = 2;

  // One set of an array and its replacement state: a 4 KiB set with seven
  // pseudo-LRU bits, a 2 MiB set with one LRU bit, or the 1 GiB array with
  // its round-robin pointer.
  class set_model;
    int ways;
    int policy;
    int shift;
    key_t keys [8];
    bit global_page [8];
    bit valid [8];
    logic [6:0] lru;
    int pointer;

    function new(int ways, int policy, int shift);
      this.ways = ways;
      this.policy = policy;
      this.shift = shift;
      foreach (valid[w]) begin
        valid[w] = 0;
        global_page[w] = 0;
        keys[w] = '0;
      end
      lru = '0;
      pointer = 0;
    endfunction

    function bit same_place(key_t a, key_t b);
      return a.space == b.space && a.vmid == b.vmid && (a.vpn >> shift) == (b.vpn >> shift);
    endfunction

    // the way that a lookup hits, or -1
    function int find(key_t k);
      for (int w = 0; w < ways; w++)
        if (valid[w] && same_place(keys[w], k) && (global_page[w] || keys[w].asid == k.asid))
          return w;
      return -1;
    endfunction

    function int victim();
      int node;
      if (policy == POLICY_BIT)
        return int'(lru[0]);
      if (policy == POLICY_ROUND)
        return pointer;
      node = 0;
      for (int level = 0; level < 3; level++)
        node = 2 * node + 1 + int'(lru[node]);
      return node - 7;
    endfunction

    // every node on the way's path points away from it
    function void touch(int way);
      int node;
      int parent;
      if (policy == POLICY_BIT) begin
        lru[0] = way == 0;
      end else if (policy == POLICY_TREE) begin
        node = way + 7;
        while (node > 0) begin
          parent = (node - 1) / 2;
          lru[parent] = node == 2 * parent + 1;
          node = parent;
        end
      end
    endfunction

    // same page, else the lowest invalid way, else the victim
    function int fill(key_t k, bit global_fill);
      int chosen;
      chosen = -1;
      for (int w = 0; w < ways; w++) begin
        if (valid[w] && same_place(keys[w], k) && (keys[w].asid == k.asid || global_page[w] || global_fill)) begin
          valid[w] = 0;
          if (chosen < 0)
            chosen = w;
        end
      end
      for (int w = 0; w < ways && chosen < 0; w++)
        if (!valid[w])
          chosen = w;
      if (chosen < 0) begin
        chosen = victim();
        if (policy == POLICY_ROUND)
          pointer = (pointer + 1) % ways;
      end
      keys[chosen] = k;
      global_page[chosen] = global_fill;
      valid[chosen] = 1;
      touch(chosen);
      return chosen;
    endfunction

    // what an invalidation of the given kind removes
    function void invalidate(int kind, key_t k);
      bit hit;
      for (int w = 0; w < ways; w++) begin
        case (kind)
          BY_ADDRESS:
            hit = same_place(keys[w], k);
          BY_ASID:
            hit = keys[w].space == k.space && keys[w].vmid == k.vmid && keys[w].asid == k.asid && !global_page[w];
          BY_VMID:
            hit = keys[w].space == k.space && keys[w].vmid == k.vmid;
          default:
            hit = 1;
        endcase
        if (hit)
          valid[w] = 0;
      end
    endfunction
  endclass

  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
    endfunction

    function logic [63:0] next();
      state = state + 64'h9e3779b97f4a7c15;
      return mix64(state);
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      if (limit <= 1)
        return 0;
      return int'(value[31:0] % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // The page table is a function of the key and of how many changes have
  // touched the key's page. Page size never changes, and the global bit
  // changes only where a case asks for it.
  class page_table;
    logic [63:0] seed;
    remap_t history[$];
    int global_turned [logic [55:0]];

    function new(logic [63:0] seed);
      this.seed = seed;
    endfunction

    function logic [63:0] hash(logic [63:0] a, logic [63:0] b, logic [63:0] c);
      return mix64(mix64(mix64(seed ^ a) ^ b) ^ c);
    endfunction

    function int size_of(key_t k);
      logic [63:0] h;
      h = hash(64'd1, {46'd0, k.space, k.vmid}, {46'd0, k.vpn[35:18]});
      if (h[3:0] == 4'd0)
        return 2;
      h = hash(64'd2, {46'd0, k.space, k.vmid}, {37'd0, k.vpn[35:9]});
      if (h[1:0] == 2'd0)
        return 1;
      return 0;
    endfunction

    function logic [35:0] page_of(key_t k, int size);
      return k.vpn >> shift_of(size);
    endfunction

    function logic global_of(key_t k);
      logic [63:0] h;
      int size;
      size = size_of(k);
      h = hash(64'd3 + 64'(size), {46'd0, k.space, k.vmid}, {28'd0, page_of(k, size)});
      return h[1:0] == 2'd0;
    endfunction

    function logic [55:0] name_of(key_t k);
      int size;
      size = size_of(k);
      return {k.space, k.vmid, page_of(k, size), 2'(size)};
    endfunction

    // the next change of the page's translation inverts its global bit
    function void turn_global(key_t k);
      global_turned[name_of(k)] = history.size();
    endfunction

    // A key's generation counts the changes that covered it, and a sweep by
    // ASID covers some ASIDs of a page and not others, so the turn is placed
    // by counting this key's changes ahead of it.
    function logic global_at(key_t k, int generation);
      logic [55:0] name;
      int earlier;
      name = name_of(k);
      if (!global_turned.exists(name))
        return global_of(k);
      earlier = 0;
      for (int i = 0; i < global_turned[name] && i < history.size(); i++)
        if (history[i].changes && covers(history[i], k))
          earlier++;
      return generation > earlier ? !global_of(k) : global_of(k);
    endfunction

    function xlate_t entry(key_t k, int generation);
      xlate_t x;
      logic [63:0] h;
      logic [63:0] h2;
      logic [15:0] asid_part;
      int size;
      size = size_of(k);
      x.size = 2'(size);
      x.global_page = global_at(k, generation);
      asid_part = x.global_page ? 16'd0 : k.asid;
      h = hash({24'd4, 8'(size), 32'(generation)}, {30'd0, k.space, k.vmid, asid_part}, {28'd0, page_of(k, size)});
      h2 = mix64(h);
      x.fault = h[4:0] == 5'd0;
      x.perm = {h[11], h[10], h[9], h[8:6] != 3'd0};
      x.attr = h[15:12];
      x.ppn = h2[39:0];
      if (size == 1)
        x.ppn[8:0] = '0;
      if (size == 2)
        x.ppn[17:0] = '0;
      return x;
    endfunction

    function bit covers(remap_t r, key_t k);
      int size;
      case (int'(r.kind))
        BY_ADDRESS: begin
          if (r.key.space != k.space || r.key.vmid != k.vmid)
            return 0;
          size = size_of(k);
          return (k.vpn >> shift_of(size)) == (r.key.vpn >> shift_of(size));
        end
        BY_ASID:
          return r.key.space == k.space && r.key.vmid == k.vmid && r.key.asid == k.asid && !global_of(k);
        BY_VMID:
          return r.key.space == k.space && r.key.vmid == k.vmid;
        default:
          return 1;
      endcase
    endfunction

    // returns the history index
    function int remap(int kind, key_t k, bit changes);
      remap_t r;
      r.kind = 2'(kind);
      r.key = k;
      r.changes = changes;
      r.committed = 0;
      history.push_back(r);
      return history.size() - 1;
    endfunction

    function void commit(int index);
      remap_t r;
      if (index < 0 || index >= history.size())
        return;
      r = history[index];
      r.committed = 1;
      history[index] = r;
    endfunction

    // reset leaves nothing older than this point in the block
    function void commit_all();
      void'(remap(BY_ALL, '0, 0));
      commit(history.size() - 1);
    endfunction

    // the generations that a response taken now may carry
    function void generations(key_t k, output int low, output int high);
      int count;
      int settled;
      count = 0;
      settled = 0;
      foreach (history[i]) begin
        if (covers(history[i], k)) begin
          if (history[i].changes)
            count++;
          if (history[i].committed)
            settled = count;
        end
      end
      low = settled;
      high = count;
    endfunction

    function xlate_t current(key_t k);
      int low;
      int high;
      generations(k, low, high);
      return entry(k, high);
    endfunction
  endclass

  // requests that the cores have outstanding, and the check of every response
  class scoreboard;
    page_table mapping;
    logic busy [4][256];
    request_t pending [4][256];
    int outstanding [4];
    int answered;
    logic [63:0] result_of [int];
    int latency_of [int];
    int accepted_of [int];
    bit asked [key_t];
    int region_filled [key_t];
    string message;

    function new(page_table mapping);
      this.mapping = mapping;
      answered = 0;
      foreach (outstanding[p])
        outstanding[p] = 0;
      foreach (busy[p, t])
        busy[p][t] = 0;
    endfunction

    function int total();
      return outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
    endfunction

    // the block clears every request at reset
    function void clear();
      asked.delete();
      region_filled.delete();
      foreach (busy[p, t])
        busy[p][t] = 0;
      foreach (outstanding[p])
        outstanding[p] = 0;
    endfunction

    function bit free_tag(int port, logic [7:0] tag);
      return !busy[port][tag];
    endfunction

    function void accept(int port, logic [7:0] tag, key_t k, logic [1:0] access, int id, int edge_number);
      request_t r;
      r.key = k;
      r.access = access;
      r.id = 32'(id);
      r.accepted = 32'(edge_number);
      r.seen = '1;
      pending[port][tag] = r;
      busy[port][tag] = 1;
      outstanding[port]++;
      accepted_of[id] = edge_number;
      asked[k] = 1;
    endfunction

    function void seen(int port, logic [7:0] tag, int edge_number);
      request_t r;
      if (!busy[port][tag])
        return;
      r = pending[port][tag];
      if (r.seen == '1) begin
        r.seen = 32'(edge_number);
        pending[port][tag] = r;
      end
    endfunction

    // a request of this key waits now, or was accepted since reset
    function bit waiting_for(key_t k, logic [1:0] access, output bit access_found, output bit ever);
      bit found;
      found = 0;
      access_found = 0;
      ever = asked.exists(k);
      foreach (busy[p, t]) begin
        if (busy[p][t] && pending[p][t].key == k) begin
          found = 1;
          if (pending[p][t].access == access || (pending[p][t].access == 2'd3 && access == 2'd0))
            access_found = 1;
        end
      end
      return found;
    endfunction

    // edge at which the oldest waiting request of this key was accepted
    function int first_accepted(key_t k);
      int first;
      first = -1;
      foreach (busy[p, t])
        if (busy[p][t] && pending[p][t].key == k && (first < 0 || int'(pending[p][t].accepted) < first))
          first = int'(pending[p][t].accepted);
      return first;
    endfunction

    // a fill of the region ends the wait of every request that it leaves
    // waiting, since such a request is walked on its own from then on
    function void filled(key_t k, int edge_number);
      region_filled[k & KEY_REGION_2M & KEY_ANY_ASID] = edge_number;
    endfunction

    // the request not yet shown that has waited longest, where a wait starts
    // no earlier than calm or the last fill of its region
    function int longest_wait(int port, int now, int calm, output logic [7:0] tag);
      int age;
      int start;
      key_t region;
      age = 0;
      tag = 0;
      for (int t = 0; t < 256; t++) begin
        if (!busy[port][t] || pending[port][t].seen != '1)
          continue;
        start = int'(pending[port][t].accepted);
        if (calm > start)
          start = calm;
        region = pending[port][t].key & KEY_REGION_2M & KEY_ANY_ASID;
        if (region_filled.exists(region) && region_filled[region] > start)
          start = region_filled[region];
        if (now - start > age) begin
          age = now - start;
          tag = 8'(t);
        end
      end
      return age;
    endfunction

    function int oldest(int port, int now, output logic [7:0] tag);
      int age;
      age = 0;
      tag = 0;
      for (int t = 0; t < 256; t++) begin
        if (busy[port][t] && now - int'(pending[port][t].accepted) > age) begin
          age = now - int'(pending[port][t].accepted);
          tag = 8'(t);
        end
      end
      return age;
    endfunction

    // 1 when the response is one that the page table allows at this time
    function bit take(int port, logic [63:0] data, int edge_number);
      logic [7:0] tag;
      request_t r;
      int low;
      int high;
      string choices;
      tag = data[59:52];
      message = "";
      if (!busy[port][tag]) begin
        message = $sformatf("port %0d response %s has no outstanding request", port, response_text(data));
        return 0;
      end
      r = pending[port][tag];
      busy[port][tag] = 0;
      outstanding[port]--;
      answered++;
      result_of[int'(r.id)] = data;
      latency_of[int'(r.id)] = r.seen == '1 ? -1 : int'(r.seen) - int'(r.accepted);
      mapping.generations(r.key, low, high);
      choices = "";
      for (int g = low; g <= high; g++) begin
        if (response_of(tag, r.key, r.access, mapping.entry(r.key, g)) == data)
          return 1;
        choices = {choices, " ", response_text(response_of(tag, r.key, r.access, mapping.entry(r.key, g)))};
      end
      message = $sformatf("port %0d key %s access %0d: response %s, allowed%s", port, key_text(r.key), r.access,
                          response_text(data), choices);
      return 0;
    endfunction
  endclass

  // The walker answers walks from the page table, keeps fills of one entry in
  // the order of their walks, and sends invalidations and configurations on
  // the same channel.
  class walker_model;
    page_table mapping;
    random_source random;

    int latency_min;
    int latency_max;
    int slow_percent;
    int slow_latency;
    int size3_percent;
    bit return_stale;
    bit manual_ack;
    int ack_delay;

    walk_t walks[$];
    packet_t packets[$];
    open_invalidation_t open_invalidations[$];
    key_t hold_key[$];
    key_t hold_mask[$];
    bit hold_everything;

    int small_fill [key_t];
    key_t log_key[$];
    int log_edge[$];
    int log_entry[$];

    int serial;
    int longest;
    int invalidations_taken;
    int dones;
    int dones_shown;
    int invalidations_since_reset;
    int dones_sent;
    int done_barrier;
    int last_done_edge;
    int state;
    int ack_at;
    int ack_edge;
    bit ack_queued;
    int dropped_remaps [$];

    logic [7:0] seed_4k;
    logic [5:0] seed_2m;
    logic enable_2m;
    logic enable_1g;
    logic inject;

    string errors[$];

    function new(page_table mapping, logic [63:0] seed);
      this.mapping = mapping;
      random = new(seed ^ 64'h5741_4c4b);
      latency_min = 8;
      latency_max = 30;
      slow_percent = 0;
      slow_latency = 200;
      size3_percent = 12;
      return_stale = 0;
      manual_ack = 0;
      ack_delay = 3;
      hold_everything = 0;
      serial = 0;
      longest = 0;
      invalidations_taken = 0;
      dones = 0;
      dones_shown = 0;
      invalidations_since_reset = 0;
      dones_sent = 0;
      done_barrier = 0;
      last_done_edge = -1;
      state = WALKER_IN_RESET;
      ack_at = 0;
      ack_edge = 0;
      ack_queued = 0;
      defaults();
    endfunction

    function void defaults();
      seed_4k = 0;
      seed_2m = 0;
      enable_2m = 1;
      enable_1g = 1;
      inject = 0;
    endfunction

    function logic [127:0] junk();
      return {next_word(), next_word()};
    endfunction

    function logic [63:0] next_word();
      return random.next();
    endfunction

    function logic [127:0] fill_packet(int entry, key_t k, xlate_t x);
      logic [127:0] d;
      logic [39:0] ppn;
      d = junk();
      d[127:126] = PKT_FILL;
      d[125:122] = 4'(entry);
      d[121:120] = (x.size == 2'd0 && random.chance(size3_percent)) ? 2'd3 : x.size;
      d[119] = x.fault;
      d[118] = x.global_page;
      if (!x.fault) begin
        ppn = x.ppn;
        if (x.size == 2'd1)
          ppn[8:0] = d[78:70];
        if (x.size == 2'd2)
          ppn[17:0] = d[87:70];
        d[117:114] = x.perm;
        d[113:110] = x.attr;
        d[109:70] = ppn;
      end
      d[69:0] = k;
      return d;
    endfunction

    function void push(logic [127:0] data, int walk_serial, int remap_index);
      packet_t p;
      p.data = data;
      p.walk = 32'(walk_serial);
      p.remap = 32'(remap_index + 1);
      packets.push_back(p);
    endfunction

    // a fill that no walk asked for
    function void send_fill(int entry, key_t k, xlate_t x);
      push(fill_packet(entry, k, x), 0, -1);
    endfunction

    // Software changes the page table (when changes is set) and invalidates.
    // Fields that the kind ignores are sent as noise unless as_given is set.
    function int invalidate(int kind, key_t k, bit changes, bit as_given = 0);
      int index;
      logic [127:0] d;
      key_t sent;
      index = mapping.remap(kind, k, changes);
      d = junk();
      sent = k;
      if (!as_given) begin
        case (kind)
          BY_ADDRESS: sent.asid = d[15:0];
          BY_ASID: sent.vpn = d[51:16];
          BY_VMID: {sent.asid, sent.vpn} = d[67:16];
          default: sent = d[95:26];
        endcase
      end
      d[127:126] = PKT_INVALIDATE;
      d[125:124] = 2'(kind);
      d[69:0] = sent;
      push(d, 0, index);
      return index;
    endfunction

    function void configure(logic [7:0] new_seed_4k, logic [5:0] new_seed_2m, logic new_enable_2m,
                            logic new_enable_1g, logic new_inject);
      logic [127:0] d;
      d = junk();
      d[127:126] = PKT_CONFIGURE;
      d[16] = new_inject;
      d[15] = new_enable_1g;
      d[14] = new_enable_2m;
      d[13:8] = new_seed_2m;
      d[7:0] = new_seed_4k;
      push(d, 0, -1);
    endfunction

    function void send_ack();
      logic [127:0] d;
      d = junk();
      d[127:126] = PKT_ACK;
      push(d, 0, -1);
      ack_queued = 1;
    endfunction

    function void hold(key_t k, key_t mask);
      hold_key.push_back(k);
      hold_mask.push_back(mask);
    endfunction

    function void clear_holds();
      hold_key.delete();
      hold_mask.delete();
      hold_everything = 0;
    endfunction

    function bit same_under(key_t a, key_t b, key_t mask);
      return (a & mask) == (b & mask);
    endfunction

    function bit held_by_rule(key_t k);
      if (hold_everything)
        return 1;
      foreach (hold_key[i])
        if (same_under(k, hold_key[i], hold_mask[i]))
          return 1;
      return 0;
    endfunction

    function int release_walks(key_t k, key_t mask, int now);
      int count;
      count = 0;
      foreach (walks[i]) begin
        if (walks[i].held && same_under(walks[i].key, k, mask)) begin
          walks[i].held = 0;
          walks[i].due = 32'(now);
          count++;
        end
      end
      return count;
    endfunction

    // put held fills on the channel at once, in walk order
    function int release_now(key_t k, key_t mask);
      int count;
      count = 0;
      foreach (walks[i]) begin
        if (walks[i].held && !walks[i].queued && same_under(walks[i].key, k, mask)) begin
          walks[i].held = 0;
          push(walks[i].fill, int'(walks[i].serial), -1);
          walks[i].queued = 1;
          count++;
        end
      end
      return count;
    endfunction

    function int held_count(key_t k, key_t mask);
      int count;
      count = 0;
      foreach (walks[i])
        if (walks[i].held && !walks[i].queued && same_under(walks[i].key, k, mask))
          count++;
      return count;
    endfunction

    // answer held walks from the page table as it stands now
    function void refresh(key_t k, key_t mask);
      foreach (walks[i])
        if (walks[i].held && same_under(walks[i].key, k, mask))
          walks[i].fill = fill_packet(int'(walks[i].entry), walks[i].key, mapping.current(walks[i].key));
    endfunction

    function int count_walks(int from, key_t k, key_t mask);
      int count;
      count = 0;
      for (int i = from; i < log_key.size(); i++)
        if (same_under(log_key[i], k, mask))
          count++;
      return count;
    endfunction

    function int mark();
      return log_key.size();
    endfunction

    function int entry_of(int from, key_t k);
      for (int i = from; i < log_key.size(); i++)
        if (log_key[i] == k)
          return log_entry[i];
      return -1;
    endfunction

    function int unfinished();
      int count;
      count = 0;
      foreach (walks[i])
        if (!walks[i].queued && !walks[i].closed)
          count++;
      return count;
    endfunction

    function bit stale_left();
      foreach (walks[i])
        if (walks[i].stale && !walks[i].queued)
          return 1;
      return 0;
    endfunction

    function void enter_reset();
      state = WALKER_IN_RESET;
      foreach (walks[i]) begin
        if (!walks[i].closed) begin
          walks[i].stale = 1;
          walks[i].held = 0;
          if (!return_stale) begin
            walks[i].closed = 1;
            walks[i].queued = 1;
          end
        end
      end
      open_invalidations.delete();
      invalidations_since_reset = 0;
      dones_sent = 0;
      done_barrier = 0;
      defaults();
      ack_queued = 0;
    endfunction

    function void leave_reset();
      state = WALKER_WAIT_NOTICE;
    endfunction

    // Requests that waited on a walk whose 4 KiB fill did not cover them are
    // each walked on their own, side by side. A global fill from another ASID
    // can answer that walk's requests, and so release the waiters too.
    function bit walked_alone(key_t k, int waiting_since);
      key_t region;
      key_t shared;
      region = k & KEY_REGION_2M;
      shared = region & KEY_ANY_ASID;
      if (waiting_since < 0)
        return 0;
      if (small_fill.exists(region) && small_fill[region] >= waiting_since)
        return 1;
      return small_fill.exists(shared) && small_fill[shared] >= waiting_since;
    endfunction

    // a walk sent again because an invalidation may have matched it
    function bit resent(logic [3:0] entry, key_t k);
      foreach (walks[i])
        if (!walks[i].stale && walks[i].entry == entry && walks[i].key == k && int'(walks[i].invalidations) != invalidations_taken)
          return 1;
      return 0;
    endfunction

    // a message that the block shows for the first time
    function void message_shown(logic [79:0] m, int edge_number, bit access_found, bit request_found, bit asked,
                                int waiting_since);
      logic [1:0] kind;
      key_t k;
      open_invalidation_t open;
      kind = m[77:76];
      k = m[69:0];
      if (m[79:78] != 2'd0)
        errors.push_back($sformatf("walker message %020x has reserved bits set", m));
      if (state == WALKER_WAIT_NOTICE && kind != MSG_NOTICE) begin
        errors.push_back($sformatf("first walker message after reset is type %0d, not a reset notice", kind));
        state = WALKER_RUNNING;
      end
      case (kind)
        MSG_WALK: begin
          if (state != WALKER_RUNNING || edge_number < ack_edge)
            errors.push_back($sformatf("walk %s before the reset acknowledge", key_text(k)));
          // a walk decided before a covering fill can still show after it
          if (!asked && !resent(m[75:72], k))
            errors.push_back($sformatf("walk %s entry %0d for a key that no core asked for", key_text(k), m[75:72]));
          else if (request_found && !access_found)
            errors.push_back($sformatf("walk %s carries access %0d of no waiting request", key_text(k), m[71:70]));
          foreach (walks[i]) begin
            if (walks[i].closed || walks[i].stale || int'(walks[i].invalidations) != invalidations_taken)
              continue;
            if (walks[i].entry == m[75:72])
              errors.push_back($sformatf("walk %s on entry %0d, which still has walk %s outstanding", key_text(k),
                                         m[75:72], key_text(walks[i].key)));
            else if (same_under(walks[i].key, k, KEY_REGION_2M) && !walked_alone(k, waiting_since))
              errors.push_back($sformatf("walk %s sent while walk %s of the same 2 MiB region is outstanding",
                                         key_text(k), key_text(walks[i].key)));
          end
        end
        MSG_DONE: begin
          dones_shown++;
          if (m[75:70] != 0)
            errors.push_back($sformatf("invalidation done %020x has entry or access set", m));
          if (open_invalidations.size() == 0) begin
            errors.push_back($sformatf("invalidation done %s with no invalidation open", key_text(k)));
          end else begin
            open = open_invalidations.pop_front();
            if (open.key != m[69:0])
              errors.push_back($sformatf("invalidation done carries key %s, the invalidation had %s", key_text(k),
                                         key_text(open.key)));
            if (open.remap != 0)
              mapping.commit(int'(open.remap) - 1);
            dones++;
            last_done_edge = edge_number;
          end
        end
        MSG_NOTICE: begin
          if (state != WALKER_WAIT_NOTICE)
            errors.push_back("reset notice with no reset");
          if (m[75:0] != 0)
            errors.push_back($sformatf("reset notice %020x has fields set", m));
        end
        default:
          errors.push_back($sformatf("walker message %020x of unknown type", m));
      endcase
    endfunction

    // a message that the walker takes
    function void message_taken(logic [79:0] m, int edge_number);
      walk_t w;
      int latency;
      if (m[77:76] == MSG_WALK) begin
        latency = random.range(latency_min, latency_max);
        if (random.chance(slow_percent))
          latency = slow_latency + random.below(slow_latency);
        if (latency > longest)
          longest = latency;
        serial++;
        w.serial = 32'(serial);
        w.entry = m[75:72];
        w.key = m[69:0];
        w.access = m[71:70];
        w.fill = fill_packet(int'(m[75:72]), m[69:0], mapping.current(m[69:0]));
        w.taken = 32'(edge_number);
        w.due = 32'(edge_number + latency);
        // an invalidation still open may take effect after this walk
        w.invalidations = 32'(invalidations_taken - open_invalidations.size());
        w.held = held_by_rule(m[69:0]);
        w.queued = 0;
        w.closed = 0;
        w.stale = state != WALKER_RUNNING;
        walks.push_back(w);
        log_key.push_back(m[69:0]);
        log_edge.push_back(edge_number);
        log_entry.push_back(int'(m[75:72]));
      end
      if (m[77:76] == MSG_DONE)
        dones_sent++;
      if (m[77:76] == MSG_NOTICE && state == WALKER_WAIT_NOTICE) begin
        state = WALKER_WAIT_ACK;
        ack_at = edge_number + ack_delay;
      end
    endfunction

    // a packet that the block takes
    function void packet_taken(packet_t p, int edge_number);
      logic [127:0] d;
      open_invalidation_t open;
      d = p.data;

      // A packet behind an invalidation or configuration is taken only once
      // that one has taken effect, which it does only after the walker has
      // taken invalidation done of every invalidation ahead of it.
      if (state == WALKER_RUNNING) begin
        if (dones_sent < done_barrier)
          errors.push_back($sformatf("packet of type %0d taken with %0d of %0d earlier invalidations done", d[127:126],
                                     dones_sent, done_barrier));
        if (d[127:126] == PKT_INVALIDATE || d[127:126] == PKT_CONFIGURE)
          done_barrier = invalidations_since_reset;
        if (d[127:126] == PKT_INVALIDATE)
          invalidations_since_reset++;
      end

      case (d[127:126])
        PKT_FILL: begin
          if (state == WALKER_RUNNING && (d[121:120] == 2'd0 || d[121:120] == 2'd3))
            small_fill[d[69:0] & KEY_REGION_2M & (d[118] ? KEY_ANY_ASID : KEY_EXACT)] = edge_number;
          if (state == WALKER_RUNNING && p.walk != 0)
            foreach (walks[i])
              if (walks[i].serial == p.walk && !walks[i].stale)
                walks[i].closed = 1;
        end
        PKT_INVALIDATE: begin
          if (state == WALKER_RUNNING) begin
            invalidations_taken++;
            open.key = d[69:0];
            open.remap = p.remap;
            open.taken = 32'(edge_number);
            open_invalidations.push_back(open);
          end else if (p.remap != 0) begin
            dropped_remaps.push_back(int'(p.remap) - 1);
          end
        end
        PKT_CONFIGURE: begin
          if (state == WALKER_RUNNING) begin
            seed_4k = d[7:0];
            seed_2m = d[13:8];
            enable_2m = d[14];
            enable_1g = d[15];
            inject = d[16];
          end
        end
        default: begin
          if (state != WALKER_WAIT_ACK)
            errors.push_back("bench: reset acknowledge taken while none was awaited");
          state = WALKER_RUNNING;
          ack_edge = edge_number;
          // the acknowledge closes every invalidation sent before it, so
          // nothing older than those can reach a core afterwards
          foreach (dropped_remaps[i])
            mapping.commit(dropped_remaps[i]);
          dropped_remaps.delete();
        end
      endcase
    endfunction

    function void tick(int now);
      bit blocked [16];
      foreach (blocked[e])
        blocked[e] = 0;
      foreach (walks[i]) begin
        if (walks[i].queued)
          continue;
        if (!walks[i].held && int'(walks[i].due) <= now && !blocked[walks[i].entry]) begin
          push(walks[i].fill, int'(walks[i].serial), -1);
          walks[i].queued = 1;
        end else begin
          blocked[walks[i].entry] = 1;
        end
      end
      if (state == WALKER_WAIT_ACK && !manual_ack && !ack_queued && now >= ack_at && !stale_left())
        send_ack();
      while (walks.size() > 0 && walks[0].queued && (walks[0].closed || walks[0].stale))
        void'(walks.pop_front());
      if (walks.size() > 400) begin
        walk_t kept[$];
        foreach (walks[i])
          if (!(walks[i].queued && (walks[i].closed || walks[i].stale)))
            kept.push_back(walks[i]);
        walks = kept;
      end
    endfunction
  endclass

endpackage
