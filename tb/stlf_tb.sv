module stlf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import stlf_tb_pkg::*;

  localparam int RING_LATENCY = 6;
  localparam int CONFIG_SETTLE = 24;
  localparam int MAX_IN_FLIGHT = 128;
  localparam int SLICE_NODE[4] = '{0, 1, 3, 4};
  localparam int HUB_NODE = 2;

  real period_ns = 0.909;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.0;
  string test_name = "random";
  int unsigned seed = 1;
  bit started = 1'b0;
  bit trace = 1'b0;

  // design ports

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [103:0] scan_in = '0;
  wire [103:0] scan_out;

  logic st_valid = 1'b0;
  wire st_ready;
  logic [7:0] st_age = '0;
  logic [47:0] st_addr = '0;
  logic [31:0] st_stride = '0;
  logic [2:0] st_size = '0;
  logic [1:0] st_count = '0;
  logic st_last = 1'b0;
  logic [3:0] st_attr = '0;
  logic [255:0] st_data = '0;
  logic st_commit = 1'b0;
  logic st_squash = 1'b0;
  logic [7:0] st_squash_age = '0;
  wire st_written;
  wire [7:0] st_written_age;
  wire st_done;
  wire st_squash_done;

  logic ld_valid[4];
  wire ld_ready[4];
  logic [47:5] ld_addr[4];
  logic [7:0] ld_age[4];
  logic [7:0] ld_tag[4];
  logic [255:0] ld_data[4];

  wire fw_valid[4];
  wire [7:0] fw_tag[4];
  wire [255:0] fw_data[4];
  wire [31:0] fw_hit[4];
  wire fw_err[4];

  wire dr_valid;
  logic dr_ready = 1'b0;
  wire [47:5] dr_addr;
  wire [31:0] dr_mask;
  wire [255:0] dr_data;
  wire [3:0] dr_attr;
  wire dr_err;
  logic dr_ack = 1'b0;

  logic [39:0] ring_in = '0;
  wire [39:0] ring_out;

  stlf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_age         (st_age),
    .st_addr        (st_addr),
    .st_stride      (st_stride),
    .st_size        (st_size),
    .st_count       (st_count),
    .st_last        (st_last),
    .st_attr        (st_attr),
    .st_data        (st_data),
    .st_commit      (st_commit),
    .st_squash      (st_squash),
    .st_squash_age  (st_squash_age),
    .st_written     (st_written),
    .st_written_age (st_written_age),
    .st_done        (st_done),
    .st_squash_done (st_squash_done),
    .ld0_valid      (ld_valid[0]),
    .ld0_ready      (ld_ready[0]),
    .ld0_addr       (ld_addr[0]),
    .ld0_age        (ld_age[0]),
    .ld0_tag        (ld_tag[0]),
    .ld0_data       (ld_data[0]),
    .ld1_valid      (ld_valid[1]),
    .ld1_ready      (ld_ready[1]),
    .ld1_addr       (ld_addr[1]),
    .ld1_age        (ld_age[1]),
    .ld1_tag        (ld_tag[1]),
    .ld1_data       (ld_data[1]),
    .ld2_valid      (ld_valid[2]),
    .ld2_ready      (ld_ready[2]),
    .ld2_addr       (ld_addr[2]),
    .ld2_age        (ld_age[2]),
    .ld2_tag        (ld_tag[2]),
    .ld2_data       (ld_data[2]),
    .ld3_valid      (ld_valid[3]),
    .ld3_ready      (ld_ready[3]),
    .ld3_addr       (ld_addr[3]),
    .ld3_age        (ld_age[3]),
    .ld3_tag        (ld_tag[3]),
    .ld3_data       (ld_data[3]),
    .fw0_valid      (fw_valid[0]),
    .fw0_tag        (fw_tag[0]),
    .fw0_data       (fw_data[0]),
    .fw0_hit        (fw_hit[0]),
    .fw0_err        (fw_err[0]),
    .fw1_valid      (fw_valid[1]),
    .fw1_tag        (fw_tag[1]),
    .fw1_data       (fw_data[1]),
    .fw1_hit        (fw_hit[1]),
    .fw1_err        (fw_err[1]),
    .fw2_valid      (fw_valid[2]),
    .fw2_tag        (fw_tag[2]),
    .fw2_data       (fw_data[2]),
    .fw2_hit        (fw_hit[2]),
    .fw2_err        (fw_err[2]),
    .fw3_valid      (fw_valid[3]),
    .fw3_tag        (fw_tag[3]),
    .fw3_data       (fw_data[3]),
    .fw3_hit        (fw_hit[3]),
    .fw3_err        (fw_err[3]),
    .dr_valid       (dr_valid),
    .dr_ready       (dr_ready),
    .dr_addr        (dr_addr),
    .dr_mask        (dr_mask),
    .dr_data        (dr_data),
    .dr_attr        (dr_attr),
    .dr_err         (dr_err),
    .dr_ack         (dr_ack),
    .ring_in        (ring_in),
    .ring_out       (ring_out)
  );

  // reporting

  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR clk %0d ring %0d: %s", cycle, ring_cycle, message);
    if (errors == 30) $display("ERROR further errors not printed");
  endfunction

  function automatic void bench_bug(string message);
    $display("ERROR bench model: %s", message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // random numbers

  longint unsigned rng_state = 64'h9e3779b97f4a7c15;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i+:32] = random32();
    return value;
  endfunction

  function automatic bit [47:0] random48();
    return 48'({random32(), random32()});
  endfunction

  // traffic settings, changed by the tests

  bit store_traffic = 1'b0;
  int group_beats_max = 4;
  int beat_gap_percent = 20;
  bit load_traffic = 1'b0;
  int load_percent = 30;
  int load_cap = 24;
  int recent_percent = 70;
  bit commit_traffic = 1'b0;
  bit commit_force = 1'b0;
  int commit_percent = 20;
  int squash_percent = 0;
  int dr_ready_percent = 100;
  int visible_percent = 60;
  int ack_mode = 2;
  int ack_budget = -1;
  int l2_delay_min = 1;
  int l2_delay_max = 6;
  int offer_gap_percent = 10;
  bit [47:0] window_base = 48'h0000_1234_0000;
  int window_sectors = 256;
  int wrap_percent = 2;
  bit contiguous_beats = 1'b0;
  bit load_on_written = 1'b0;
  bit stray_ack_request = 1'b0;
  bit reset_noise = 1'b1;

  // intake timing
  bit intake_record = 1'b0;
  longint intake_start;
  longint intake_accepts[$];

  // core and L2 models

  store_group directed_groups[$];
  store_group groups[$];
  store_group sending;
  store_beat offered_beat;
  bit [7:0] offered_age;
  bit [7:0] next_age = 8'd0;
  store_group drain_order[$];
  store_group done_order[$];
  store_group written_order[$];
  bit squash_pending = 1'b0;
  longint squash_cycle = 0;
  store_group commit_target;
  bit squash_now = 1'b0;
  int squash_index = 0;
  bit squash_bogus = 1'b0;
  bit [7:0] squash_bogus_age;
  bit commit_bogus = 1'b0;
  bit commit_first_beat = 1'b0;
  store_group squash_target;
  load_item ack_after;

  load_item outstanding[$];
  load_item expected[4][$];
  load_item requests[4][$];
  load_item offered[4];
  load_item directed_loads[4][$];
  drain_write writes[$];
  bit [7:0] tag_next[4];
  sector_t recent[4][$];
  bit [7:0] memory[bit [47:0]];
  bit [127:0] descriptors[int];

  // counter model
  int unsigned count_loads[4];
  int unsigned count_passes[4];
  int unsigned count_fragments[4];
  int unsigned count_coalesces[4];
  int unsigned count_dropped[4];
  int unsigned count_fw_err[4];
  int unsigned count_dr_err[4];
  int unsigned count_protocol = 0;
  int unsigned count_stray = 0;
  bit passes_exact = 1'b1;
  bit fragments_exact = 1'b1;
  bit parity_exact = 1'b1;

  // statistics
  int stat_squashes = 0;
  int stat_hits = 0;
  int stat_multipass = 0;
  int stat_err_seen = 0;
  int stat_err_clear = 0;
  int stat_tainted = 0;
  int stat_groups_done = 0;
  int stat_writes = 0;
  int stat_early_acks = 0;
  int stat_loads = 0;
  int capacity_writes = 0;
  longint groups_accepted = 0;

  // latency model per port
  longint e4_exit[4];
  bit previous_clean[4];
  bit measure_window = 1'b0;
  longint window_forwarded = 0;
  int latency_max = 0;
  int latency_timed = 0;

  // clk reset state
  int reset_hold = 0;
  longint reset_fall = 0;
  longint reset_rise = -1000;
  bit ready_seen[5];

  // ring state
  int ring_reset_hold = 0;
  longint ring_fall = 0;
  longint ring_rise = -1000;
  ring_word ring_queue[$];
  ring_word ring_history[16];
  bit [31:0] config_regs[5][2];
  int inject[4];
  longint inject_settle[4];
  bit ring_junk = 1'b1;

  // memory

  function automatic bit [7:0] memory_byte(bit [47:0] address);
    bit [31:0] mix;
    if (memory.exists(address)) return memory[address];
    mix = address[31:0] ^ {16'h0, address[47:32]};
    mix = mix * 32'h9e3779b1;
    return mix[31:24] ^ mix[15:8];
  endfunction

  function automatic bit [255:0] memory_sector(sector_t sector);
    bit [255:0] value;
    for (int b = 0; b < 32; b++) value[8*b+:8] = memory_byte({sector, 5'(b)});
    return value;
  endfunction

  // group list functions

  function automatic int group_index(store_group group);
    foreach (groups[i]) if (groups[i] == group) return i;
    return -1;
  endfunction

  function automatic store_group oldest_uncommitted();
    foreach (groups[i]) if (!groups[i].committed && groups[i].accepted > 0) return groups[i];
    return null;
  endfunction

  function automatic bit r2_allows(store_group group);
    foreach (outstanding[i]) if (!is_older(group.age, outstanding[i].age)) return 1'b0;
    return 1'b1;
  endfunction

  // load ages that R1 and R2 allow, as indices into groups (size() means next_age)
  function automatic bit load_age_range(output int low, output int high);
    low = 0;
    high = groups.size();
    foreach (groups[i]) if (groups[i].committed) low = i + 1;
    foreach (groups[i]) begin
      if (!groups[i].written) begin
        high = i;
        break;
      end
    end
    return low <= high;
  endfunction

  function automatic int port_loads(int port);
    int count;
    count = requests[port].size() + expected[port].size();
    if (offered[port] != null) count++;
    return count;
  endfunction

  // stores

  function automatic store_beat make_beat(bit [47:0] addr, bit [31:0] stride, int size, int count, bit [3:0] attr);
    store_beat beat;
    beat = new;
    beat.addr = addr;
    beat.stride = stride;
    beat.size = 3'(size - 1);
    beat.count = 2'(count - 1);
    beat.attr = attr;
    beat.data = random256();
    return beat;
  endfunction

  function automatic store_group make_group(store_beat beats[$]);
    store_group group;
    group = new;
    foreach (beats[i]) begin
      beats[i].last = i == beats.size() - 1;
      group.beats.push_back(beats[i]);
    end
    group.attr = beats[0].attr;
    return group;
  endfunction

  function automatic store_group group_of(store_beat first, store_beat second = null, store_beat third = null, store_beat fourth = null);
    store_beat beats[$];
    beats.push_back(first);
    if (second != null) beats.push_back(second);
    if (third != null) beats.push_back(third);
    if (fourth != null) beats.push_back(fourth);
    return make_group(beats);
  endfunction

  function automatic group_queue groups_of(store_group first, store_group second = null);
    group_queue list;
    list.push_back(first);
    if (second != null) list.push_back(second);
    return list;
  endfunction

  function automatic sector_queue sectors_of(sector_t first, sector_t second = '0, bit two = 1'b0);
    sector_queue list;
    list.push_back(first);
    if (two) list.push_back(second);
    return list;
  endfunction

  function automatic bit [47:0] window_address();
    return window_base + 48'(random_below(window_sectors * 32));
  endfunction

  function automatic store_beat random_beat(bit [3:0] attr);
    int size;
    int count;
    bit [31:0] stride;
    bit [47:0] addr;
    if (contiguous_beats) return make_beat(window_address() & ~48'd31, 32'd8, 8, 4, attr);
    size = chance(40) ? 8 : random_range(1, 8);
    count = random_range(1, 4);
    case (random_below(10))
      0: stride = 32'd0;
      1, 2: stride = 32'(size);
      3: stride = -32'(size);
      4: stride = 32'(random_range(1, 40));
      5: stride = -32'(random_range(1, 40));
      6: stride = 32'd32 * 32'(random_range(1, 8));
      7: stride = -(32'd32 * 32'(random_range(1, 8)));
      8: stride = 32'(random_range(-200, 200));
      default: stride = chance(50) ? random32() : 32'(random_range(-4096, 4096));
    endcase
    addr = window_address();
    if (chance(wrap_percent)) begin
      addr = chance(50) ? 48'hffff_ffff_ffff - 48'(random_below(40)) : 48'(random_below(40));
    end
    return make_beat(addr, stride, size, count, attr);
  endfunction

  function automatic store_group random_group();
    store_beat beats[$];
    bit [3:0] attr;
    int count;
    attr = 4'(random32());
    count = random_range(1, group_beats_max);
    for (int i = 0; i < count; i++) beats.push_back(random_beat(attr));
    return make_group(beats);
  endfunction

  // loads

  function automatic sector_t pick_sector(int port);
    sector_t sector;
    if (recent[port].size() > 0 && chance(recent_percent)) return recent[port][random_below(recent[port].size())];
    sector = window_address() >> 5;
    sector[1:0] = 2'(port);
    return sector;
  endfunction

  function automatic load_item new_load(int port, sector_t sector, bit [7:0] age);
    load_item load;
    load = new;
    load.port = port;
    load.sector = sector;
    load.age = age;
    load.tag = tag_next[port];
    tag_next[port]++;
    load.ready_cycle = cycle + random_range(l2_delay_min, l2_delay_max);
    requests[port].push_back(load);
    outstanding.push_back(load);
    return load;
  endfunction

  function automatic bit issue_load(int port, sector_t sector, bit youngest);
    int low;
    int high;
    int pick;
    bit [7:0] age;
    if (!load_age_range(low, high)) return 1'b0;
    pick = youngest ? high : random_range(low, high);
    age = pick == groups.size() ? next_age : groups[pick].age;
    void'(new_load(port, sector, age));
    return 1'b1;
  endfunction

  // merge prediction at acceptance, before the acknowledges of the same cycle
  function automatic void predict(load_item load);
    bit [31:0] claimed;
    int winner[32];
    bit unknown;
    claimed = '0;
    load.expect_data = load.memory_data;
    load.expect_err = 1'b0;
    unknown = 1'b0;
    for (int b = 0; b < 32; b++) winner[b] = -1;
    for (int i = groups.size() - 1; i >= 0; i--) begin
      store_group group;
      bit [31:0] take;
      group = groups[i];
      if (!is_older(group.age, load.age)) continue;
      if (!group.mask.exists(load.sector)) continue;
      if (group.acked[load.sector]) continue;
      if (!group.written) bench_bug($sformatf("load tag %0d age %0d sees unwritten group %0d", load.tag, load.age, group.age));
      take = group.mask[load.sector] & ~claimed;
      for (int b = 0; b < 32; b++) begin
        if (take[b]) begin
          winner[b] = i;
          load.expect_data[8*b+:8] = group.data[load.sector][8*b+:8];
          if (group.bad[load.sector][b]) load.expect_err = 1'b1;
          if (group.unknown[load.sector][b]) unknown = 1'b1;
        end
      end
      claimed |= take;
    end
    load.expect_hit = claimed;
    load.err_known = load.expect_err || !unknown;
    load.passes = 1;
    for (int bank = 0; bank < 8; bank++) begin
      int distinct;
      distinct = 0;
      for (int b = 4 * bank; b < 4 * bank + 4; b++) begin
        bit repeated;
        repeated = 1'b0;
        if (winner[b] < 0) continue;
        for (int c = 4 * bank; c < b; c++) if (winner[c] == winner[b]) repeated = 1'b1;
        if (!repeated) distinct++;
      end
      if (distinct > load.passes) load.passes = distinct;
    end
    if (claimed != 0) stat_hits++;
    if (load.passes > 1) stat_multipass++;
  endfunction

  // model flush at a clk reset

  task automatic flush_clk_models();
    groups.delete();
    sending = null;
    offered_beat = null;
    drain_order.delete();
    done_order.delete();
    written_order.delete();
    squash_pending = 1'b0;
    outstanding.delete();
    for (int k = 0; k < 4; k++) begin
      expected[k].delete();
      requests[k].delete();
      offered[k] = null;
      recent[k].delete();
      count_loads[k] = 0;
      count_passes[k] = 0;
      count_fragments[k] = 0;
      count_coalesces[k] = 0;
      count_dropped[k] = 0;
      count_fw_err[k] = 0;
      count_dr_err[k] = 0;
      e4_exit[k] = 0;
      previous_clean[k] = 1'b0;
    end
    writes.delete();
    count_protocol = 0;
    count_stray = 0;
    passes_exact = 1'b1;
    fragments_exact = 1'b1;
    parity_exact = 1'b1;
    descriptors.delete();
    next_age = 8'(random32());
  endtask

  // clk domain, one call per cycle a little after the rising edge

  function automatic bit in_clk_reset();
    return !rst_n || cycle == reset_rise;
  endfunction

  function automatic bit clk_ignored();
    return in_clk_reset() && cycle < reset_fall + 4;
  endfunction

  task automatic check_reset_outputs();
    if (st_ready) fail("st_ready high in reset");
    if (st_written) fail("st_written high in reset");
    if (st_done) fail("st_done high in reset");
    if (st_squash_done) fail("st_squash_done high in reset");
    if (dr_valid) fail("dr_valid high in reset");
    for (int k = 0; k < 4; k++) begin
      if (ld_ready[k]) fail($sformatf("ld%0d_ready high in reset", k));
      if (fw_valid[k]) fail($sformatf("fw%0d_valid high in reset", k));
    end
  endtask

  task automatic check_forward(int port);
    load_item load;
    int latency;
    if (expected[port].size() == 0) begin
      fail($sformatf("fw%0d_valid tag %0d with no load outstanding", port, fw_tag[port]));
      return;
    end
    load = expected[port].pop_front();
    foreach (outstanding[i]) begin
      if (outstanding[i] == load) begin
        outstanding.delete(i);
        break;
      end
    end
    latency = int'(cycle - load.accept_cycle);
    load.leave_cycle = cycle;
    if (fw_tag[port] != load.tag) begin
      fail($sformatf("fw%0d_tag %0d, expected %0d (accepted cycle %0d)", port, fw_tag[port], load.tag, load.accept_cycle));
      return;
    end
    if (load.tainted && fw_err[port]) count_fw_err[port]++;
    if (!load.tainted) begin
      if (fw_hit[port] != load.expect_hit)
        fail($sformatf("fw%0d tag %0d sector %h age %0d: hit %h, expected %h", port, load.tag, load.sector, load.age, fw_hit[port], load.expect_hit));
      if (fw_data[port] != load.expect_data)
        fail($sformatf("fw%0d tag %0d sector %h age %0d: data %h, expected %h", port, load.tag, load.sector, load.age, fw_data[port], load.expect_data));
      if (load.err_known && fw_err[port] != load.expect_err)
        fail($sformatf("fw%0d tag %0d sector %h: err %0d, expected %0d", port, load.tag, load.sector, fw_err[port], load.expect_err));
      if (load.err_known && load.expect_err) stat_err_seen++;
      if (load.err_known ? load.expect_err : fw_err[port]) count_fw_err[port]++;
      if (load.err_known && !load.expect_err && load.expect_hit != 0) stat_err_clear++;
      if (load.timed && latency != 7 + load.passes)
        fail($sformatf("fw%0d tag %0d: %0d passes left after %0d cycles, expected %0d", port, load.tag, load.passes, latency, 7 + load.passes));
      if (load.timed && load.passes == 1 && measure_window) begin
        latency_timed++;
        if (latency > latency_max) latency_max = latency;
      end
    end
    if (measure_window) window_forwarded++;
  endtask

  function automatic bit [127:0] descriptor_of(store_group group);
    bit [127:0] value;
    value = '0;
    value[47:0] = group.beats[0].addr;
    value[79:48] = group.beats[0].stride;
    value[82:80] = group.beats[0].size;
    value[84:83] = group.beats[0].count;
    value[88:85] = group.attr;
    for (int k = 0; k < 4; k++) begin
      value[89+6*k+:6] = 6'(group.entries[k].size());
      value[113+k] = group.dropped[k] != 0;
    end
    return value;
  endfunction

  task automatic check_written();
    store_group group;
    if (written_order.size() == 0) begin
      fail($sformatf("st_written age %0d with no group waiting (last squash in cycle %0d)", st_written_age, squash_cycle));
      return;
    end
    group = written_order.pop_front();
    if (trace) $display("trace %0d: st_written %0d", cycle, st_written_age);
    if (st_written_age != group.age) fail($sformatf("st_written_age %0d, expected %0d", st_written_age, group.age));
    if (group.accepted != group.beats.size())
      fail($sformatf("st_written for group %0d after %0d of %0d beats", group.age, group.accepted, group.beats.size()));
    group.written = 1'b1;
    descriptors[int'(group.age[6:0])] = descriptor_of(group);
    if (load_on_written) begin
      sector_t sector;
      int low;
      int high;
      int index;
      index = group_index(group);
      if (load_age_range(low, high) && index + 1 >= low && index + 1 <= high) begin
        beat_pieces pieces;
        load_item load;
        pieces = new(group.beats[group.beats.size()-1]);
        sector = pieces.order[pieces.order.size()-1];
        load = new_load(int'(sector[1:0]), sector, index + 1 == groups.size() ? next_age : groups[index+1].age);
        load.ready_cycle = cycle + 1;
      end
    end
  endtask

  task automatic check_done();
    store_group group;
    int index;
    if (done_order.size() == 0) begin
      fail("st_done with no committed group");
      return;
    end
    group = done_order.pop_front();
    if (group.writes_acked != group.total_entries)
      fail($sformatf("st_done for group %0d after %0d of %0d acknowledges", group.age, group.writes_acked, group.total_entries));
    index = group_index(group);
    if (index >= 0) groups.delete(index);
    stat_groups_done++;
  endtask

  task automatic check_drain_write();
    store_group group;
    drain_write write;
    sector_t sector;
    int slice;
    bit expect_err;
    bit unknown;
    if (drain_order.size() == 0) begin
      fail($sformatf("drain write %h with no committed group", dr_addr));
      return;
    end
    group = drain_order[0];
    sector = dr_addr;
    slice = int'(sector[1:0]);
    if (!group.written) fail($sformatf("drain write of group %0d before st_written", group.age));
    if (!group.mask.exists(sector) || group.drained[sector]) begin
      fail($sformatf("drain write %h not expected next for group %0d", sector, group.age));
      return;
    end
    for (int k = 0; k < slice; k++)
      foreach (group.entries[k][i])
        if (!group.drained[group.entries[k][i]]) fail($sformatf("drain write %h of slice %0d before sector %h of slice %0d", sector, slice, group.entries[k][i], k));
    foreach (group.entries[slice][i]) begin
      sector_t other;
      other = group.entries[slice][i];
      if (!group.drained[other] && group.first_beat[other] < group.first_beat[sector])
        fail($sformatf("drain write %h before %h, which was allocated earlier", sector, other));
    end
    group.drained[sector] = 1'b1;
    group.writes_sent++;
    stat_writes++;
    if (dr_mask != group.mask[sector]) fail($sformatf("drain %h mask %h, expected %h", sector, dr_mask, group.mask[sector]));
    if (dr_data != group.data[sector]) fail($sformatf("drain %h data %h, expected %h", sector, dr_data, group.data[sector]));
    if (dr_attr != group.attr) fail($sformatf("drain %h attr %h, expected %h", sector, dr_attr, group.attr));
    expect_err = group.overflow || (group.bad[sector] & group.mask[sector]) != 0;
    unknown = (group.unknown[sector] & group.mask[sector]) != 0;
    if ((!unknown || expect_err) && dr_err != expect_err) fail($sformatf("drain %h err %0d, expected %0d", sector, dr_err, expect_err));
    if (group.overflow && dr_err) capacity_writes++;
    if ((group.bad[sector] & group.mask[sector]) != 0) count_dr_err[slice]++;
    else if (unknown && !group.overflow && dr_err) count_dr_err[slice]++;
    else if (unknown && group.overflow) parity_exact = 1'b0;
    if (group.writes_sent == group.total_entries) void'(drain_order.pop_front());
    write = new;
    write.sector = sector;
    write.mask = dr_mask;
    write.data = dr_data;
    write.group = group;
    write.accept_cycle = cycle;
    write.allowed_cycle = -1;
    writes.push_back(write);
  endtask

  // drain stability
  bit previous_dr_wait = 1'b0;
  bit [42:0] previous_dr_addr;
  bit [31:0] previous_dr_mask;
  bit [255:0] previous_dr_data;
  bit [4:0] previous_dr_flags;

  task automatic observe();
    for (int k = 0; k < 4; k++) if (fw_valid[k]) check_forward(k);
    if (st_written) check_written();
    if (st_done) check_done();
    if (st_squash_done && trace) $display("trace %0d: st_squash_done", cycle);
    if (st_squash_done) begin
      if (!squash_pending) fail("st_squash_done without a squash");
      squash_pending = 1'b0;
    end
    if (squash_pending && cycle > squash_cycle && st_ready) fail("st_ready high while a squash is in progress");
    if (previous_dr_wait) begin
      if (!dr_valid) fail("dr_valid fell before the write was taken");
      else if (dr_addr != previous_dr_addr || dr_mask != previous_dr_mask || dr_data != previous_dr_data || {dr_attr, dr_err} != previous_dr_flags)
        fail("drain write changed before it was taken");
    end
    if (reset_rise > 0 && cycle > reset_rise && cycle <= reset_rise + 8) begin
      if (st_ready) ready_seen[4] = 1'b1;
      for (int k = 0; k < 4; k++) if (ld_ready[k]) ready_seen[k] = 1'b1;
      if (cycle == reset_rise + 8) begin
        if (!ready_seen[4]) fail("st_ready not raised within 8 cycles after the reset");
        for (int k = 0; k < 4; k++) if (!ready_seen[k]) fail($sformatf("ld%0d_ready not raised within 8 cycles after the reset", k));
      end
    end
  endtask

  task automatic core_decide(bit normal);
    st_commit = 1'b0;
    st_squash = 1'b0;
    squash_now = 1'b0;
    commit_target = null;

    // beats
    // Every handle test stands in an if of its own. Verilator 5.046 drops a null test that is joined
    // with && to another term, so the compound form gives wrong branches.
    if (offered_beat == null) begin
      if (sending == null) begin
        if (directed_groups.size() > 0) sending = directed_groups.pop_front();
        else if (store_traffic) sending = random_group();
      end
      if (sending != null) begin
        if (!squash_pending && !(sending.offered == 0 && groups.size() >= MAX_IN_FLIGHT) && !(sending.stop_after > 0 && sending.offered >= sending.stop_after)
            && !chance(beat_gap_percent)) begin
          if (sending.offered == 0) sending.age = next_age;
          if (intake_record && intake_accepts.size() == 0 && sending.offered == 0) intake_start = cycle;
          offered_beat = sending.beats[sending.offered];
          offered_age = sending.age + offered_beat.age;
          sending.offered++;
        end
      end
    end
    st_valid = offered_beat != null;
    if (offered_beat != null) begin
      st_age = offered_age;
      st_addr = offered_beat.addr;
      st_stride = offered_beat.stride;
      st_size = offered_beat.size;
      st_count = offered_beat.count;
      st_last = offered_beat.last;
      st_attr = offered_beat.attr;
      st_data = offered_beat.data;
    end else if (chance(50)) begin
      st_age = 8'(random32());
      st_addr = random48();
      st_last = random32() & 1;
      st_data[31:0] = random32();
    end

    if (!normal) begin
      if (reset_noise && !clk_ignored() && !rst_n) begin
        st_commit = chance(10);
        st_squash = chance(5);
        st_squash_age = 8'(random32());
      end
      return;
    end

    // commit
    if (commit_bogus) begin
      st_commit = 1'b1;
    end else if (commit_first_beat) begin
      if (offered_beat != null) begin
        if (sending.accepted == 0 && st_ready && oldest_uncommitted() == null) begin
          st_commit = 1'b1;
          commit_target = sending;
          commit_first_beat = 1'b0;
        end
      end
    end else if (commit_traffic || commit_force) begin
      store_group group;
      group = oldest_uncommitted();
      if (group != null) begin
        if (r2_allows(group) && (commit_force || chance(commit_percent))) begin
          st_commit = 1'b1;
          commit_target = group;
        end
      end
    end

    // squash
    if (squash_bogus) begin
      st_squash = 1'b1;
      st_squash_age = squash_bogus_age;
    end else if (squash_target != null) begin
      squash_index = group_index(squash_target);
      if (squash_index < 0 || squash_target.committed) bench_bug("squash target not in flight or committed");
      st_squash = 1'b1;
      st_squash_age = squash_target.age;
      squash_now = 1'b1;
      squash_target = null;
    end else if (squash_percent > 0 && !squash_pending && !st_valid && chance(squash_percent)) begin
      int candidates[$];
      foreach (groups[i]) begin
        if (groups[i] != commit_target) begin
          if (!groups[i].committed && groups[i].accepted > 0) candidates.push_back(i);
        end
      end
      if (candidates.size() > 0) begin
        squash_index = candidates[random_below(candidates.size())];
        st_squash = 1'b1;
        st_squash_age = groups[squash_index].age;
        squash_now = 1'b1;
      end
    end
  endtask

  task automatic core_loads();
    for (int k = 0; k < 4; k++) begin
      if (directed_loads[k].size() > 0 && port_loads(k) < load_cap) begin
        load_item load;
        int low;
        int high;
        load = directed_loads[k][0];
        if (load_age_range(low, high)) begin
          void'(directed_loads[k].pop_front());
          void'(issue_load(k, load.sector, 1'b1));
        end
      end else if (load_traffic && port_loads(k) < load_cap && chance(load_percent)) begin
        void'(issue_load(k, pick_sector(k), chance(70)));
      end
    end
  endtask

  task automatic l2_decide(bit normal);
    bit block;
    block = writes.size() > 0 && writes[0].visible;

    // load offers
    for (int k = 0; k < 4; k++) begin
      if (offered[k] == null) begin
        if (!block && requests[k].size() > 0 && requests[k][0].ready_cycle <= cycle && !chance(offer_gap_percent)) begin
          offered[k] = requests[k].pop_front();
          offered[k].offer_cycle = cycle;
          offered[k].memory_data = memory_sector(offered[k].sector);
        end
      end
      ld_valid[k] = offered[k] != null;
      if (offered[k] != null) begin
        ld_addr[k] = offered[k].sector;
        ld_age[k] = offered[k].age;
        ld_tag[k] = offered[k].tag;
        ld_data[k] = offered[k].memory_data;
      end else if (chance(50)) begin
        ld_addr[k] = random48() >> 5;
        ld_tag[k] = 8'(random32());
        ld_data[k][63:0] = random48();
      end
    end

    dr_ready = chance(dr_ready_percent);

    // acknowledges
    dr_ack = 1'b0;
    if (!normal) begin
      if (reset_noise && !clk_ignored() && !rst_n) dr_ack = chance(20);
      return;
    end
    // acknowledges held for a directed test
    if (ack_after != null) begin
      if (offered[ack_after.port] != ack_after) return;
      ack_after = null;
    end
    if (ack_budget == 0) return;
    if (writes.size() > 0) begin
      drain_write write;
      write = writes[0];
      if (!write.visible && cycle > write.accept_cycle && chance(visible_percent)) begin
        for (int b = 0; b < 32; b++) if (write.mask[b]) memory[{write.sector, 5'(b)}] = write.data[8*b+:8];
        write.visible = 1'b1;
        for (int k = 0; k < 4; k++) write.earlier[k] = offered[k];
        case (ack_mode)
          0: write.delay = 0;
          1: write.delay = 1;
          default: write.delay = chance(50) ? 0 : random_range(0, 4);
        endcase
      end
      if (write.visible) begin
        bit allowed;
        bit waited;
        allowed = 1'b1;
        waited = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (write.earlier[k] != null) begin
            if (write.earlier[k].accept_cycle == 0) begin
              waited = 1'b1;
              if (!ld_ready[k]) allowed = 1'b0;
              if (offered[k] != write.earlier[k]) allowed = 1'b0;
            end
          end
        end
        if (allowed && write.allowed_cycle < 0) write.allowed_cycle = cycle;
        if (allowed && cycle >= write.allowed_cycle + write.delay) begin
          dr_ack = 1'b1;
          if (ack_budget > 0) ack_budget--;
          if (waited && cycle == write.allowed_cycle) stat_early_acks++;
        end
      end
    end else if (stray_ack_request) begin
      dr_ack = 1'b1;
    end
  endtask

  task automatic accept_beat();
    store_group group;
    group = sending;
    if (intake_record) intake_accepts.push_back(cycle);
    if (group.accepted == 0) begin
      if (offered_age != group.age) count_protocol++;
      groups.push_back(group);
      written_order.push_back(group);
      next_age = group.age + 8'd1;
      groups_accepted++;
    end else if (offered_beat.attr != group.attr) begin
      count_protocol++;
    end
    begin
      int fragments_before[4];
      int allocated[4];
      for (int k = 0; k < 4; k++) fragments_before[k] = group.fragments[k];
      for (int k = 0; k < 4; k++) allocated[k] = group.entries[k].size();
      group.add_beat(offered_beat, inject);
      for (int k = 0; k < 4; k++) begin
        int fragments;
        int allocations;
        fragments = group.fragments[k] - fragments_before[k];
        allocations = group.entries[k].size() - allocated[k];
        count_fragments[k] += fragments;
        count_coalesces[k] += fragments - allocations;
        for (int i = allocated[k]; i < group.entries[k].size(); i++) begin
          recent[k].push_back(group.entries[k][i]);
          if (recent[k].size() > 48) void'(recent[k].pop_front());
        end
      end
    end
    if (offered_beat.last) begin
      group.last_beat_cycle = cycle;
      for (int k = 0; k < 4; k++) count_dropped[k] = count_dropped[k] + group.dropped[k];
      sending = null;
    end
    offered_beat = null;
  endtask

  task automatic apply_squash();
    bit [7:0] age;
    age = groups[squash_index].age;
    for (int i = groups.size() - 1; i >= squash_index; i--) begin
      foreach (written_order[j]) begin
        if (written_order[j] == groups[i]) begin
          written_order.delete(j);
          break;
        end
      end
      if (groups[i] == sending) sending = null;
      descriptors.delete(int'(groups[i].age[6:0]));
      groups.delete(i);
    end
    foreach (outstanding[i]) begin
      if (is_older(age, outstanding[i].age)) begin
        if (!outstanding[i].tainted) stat_tainted++;
        outstanding[i].tainted = 1'b1;
      end
    end
    if (trace) $display("trace %0d: squash from age %0d, %0d groups left, next written %0d", cycle, age, groups.size(),
      written_order.size() > 0 ? int'(written_order[0].age) : -1);
    next_age = age;
    squash_pending = 1'b1;
    squash_cycle = cycle;
    stat_squashes++;
    passes_exact = 1'b0;
    fragments_exact = 1'b0;
  endtask

  task automatic accept_load(int port);
    load_item load;
    int e4_entry;
    load = offered[port];
    offered[port] = null;
    load.accept_cycle = cycle;
    if (load.breaks_r1) load.passes = 1;
    else predict(load);
    if (load.tainted) begin
      load.timed = 1'b0;
      e4_exit[port] = cycle + 8;
      previous_clean[port] = 1'b0;
    end else begin
      load.timed = e4_exit[port] <= cycle + 2 || (previous_clean[port] && e4_exit[port] <= cycle + 4);
      e4_exit[port] = (e4_exit[port] > cycle + 4 ? e4_exit[port] : cycle + 4) + load.passes;
      previous_clean[port] = load.timed && load.passes == 1;
    end
    expected[port].push_back(load);
    count_loads[port]++;
    count_passes[port] += load.passes - 1;
    stat_loads++;
  endtask

  task automatic accept_ack();
    drain_write write;
    write = writes.pop_front();
    write.group.acked[write.sector] = 1'b1;
    write.group.writes_acked++;
  endtask

  task automatic handshakes();
    if (st_valid && st_ready) accept_beat();
    if (commit_bogus && st_commit) begin
      if (oldest_uncommitted() == null) count_protocol++;
      else bench_bug("bogus commit with a group to commit");
    end
    if (commit_target != null) begin
      commit_target.committed = 1'b1;
      drain_order.push_back(commit_target);
      done_order.push_back(commit_target);
    end
    if (squash_bogus && st_squash) begin
      squash_pending = 1'b1;
      squash_cycle = cycle;
      count_protocol++;
    end
    if (squash_now) apply_squash();
    for (int k = 0; k < 4; k++) if (ld_valid[k] && ld_ready[k]) accept_load(k);
    if (dr_valid && dr_ready) check_drain_write();
    if (dr_ack) begin
      if (writes.size() > 0) accept_ack();
      else count_stray++;
    end
    previous_dr_wait = dr_valid && !dr_ready;
    previous_dr_addr = dr_addr;
    previous_dr_mask = dr_mask;
    previous_dr_data = dr_data;
    previous_dr_flags = {dr_attr, dr_err};
  endtask

  task automatic clk_step();
    bit normal;
    cycle++;
    if (reset_hold > 0) begin
      if (rst_n) begin
        rst_n = 1'b0;
        reset_fall = cycle;
        flush_clk_models();
      end
      reset_hold--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      reset_rise = cycle;
      ready_seen = '{default: 1'b0};
    end
    normal = !in_clk_reset();
    if (normal) observe();
    else if (!clk_ignored()) check_reset_outputs();
    if (normal) core_loads();
    core_decide(normal);
    l2_decide(normal);
    if (normal) handshakes();
    else previous_dr_wait = 1'b0;
  endtask

  // outputs must hold through the cycle
  function automatic bit [1499:0] clk_outputs();
    bit [1499:0] value;
    value = '0;
    value[0] = st_ready;
    value[1] = st_written;
    value[9:2] = st_written_age;
    value[10] = st_done;
    value[11] = st_squash_done;
    value[12] = dr_valid;
    value[55:13] = dr_addr;
    value[87:56] = dr_mask;
    value[343:88] = dr_data;
    value[347:344] = dr_attr;
    value[348] = dr_err;
    for (int k = 0; k < 4; k++) begin
      value[349+k] = ld_ready[k];
      value[353+k] = fw_valid[k];
      value[357+k] = fw_err[k];
      value[361+8*k+:8] = fw_tag[k];
      value[393+32*k+:32] = fw_hit[k];
    end
    return value;
  endfunction

  function automatic bit [1023:0] forward_data();
    return {fw_data[3], fw_data[2], fw_data[1], fw_data[0]};
  endfunction

  // ring domain

  function automatic int slice_of_node(int node);
    for (int k = 0; k < 4; k++) if (SLICE_NODE[k] == node) return k;
    return -1;
  endfunction

  task automatic ring_reset_models();
    for (int n = 0; n < 5; n++) begin
      config_regs[n][0] = '0;
      config_regs[n][1] = '0;
    end
  endtask

  task automatic inject_unknown(int slice, longint settle);
    if (inject[slice] != 2) begin
      inject[slice] = 2;
      foreach (groups[i]) if (!groups[i].written) groups[i].mark_unknown();
      if (sending != null) sending.mark_unknown();
    end
    inject_settle[slice] = settle;
  endtask

  task automatic ring_inject_tracking();
    for (int k = 0; k < 4; k++) begin
      bit configured;
      configured = config_regs[SLICE_NODE[k]][0][0];
      if (!rst_n && configured) inject_unknown(k, ring_cycle + CONFIG_SETTLE);
      if (inject[k] == 2 && ring_cycle >= inject_settle[k]) inject[k] = configured;
    end
  endtask

  function automatic bit ring_word_lost(longint sent);
    if (ring_fall > sent + RING_LATENCY) return 1'b0;
    if (!ring_rst_n) return 1'b1;
    return ring_rise + RING_LATENCY > sent;
  endfunction

  task automatic ring_step();
    ring_word word;
    ring_word sent_word;
    longint sent;
    ring_cycle++;
    if (ring_reset_hold > 0) begin
      if (ring_rst_n) begin
        ring_rst_n = 1'b0;
        ring_fall = ring_cycle;
        for (int k = 0; k < 4; k++) if (config_regs[SLICE_NODE[k]][0][0]) inject_unknown(k, 0);
        ring_reset_models();
        foreach (ring_queue[i]) begin
          ring_queue[i].lost = 1'b1;
          ring_queue[i].answered = 1'b1;
        end
        ring_queue.delete();
      end
      ring_reset_hold--;
    end else if (!ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_rise = ring_cycle;
    end
    if (!ring_rst_n || ring_cycle == ring_rise)
      for (int k = 0; k < 4; k++) if (inject[k] == 2) inject_settle[k] = ring_cycle + CONFIG_SETTLE;

    // output of the word sent six cycles ago
    sent = ring_cycle - RING_LATENCY;
    if (ring_cycle >= ring_fall + RING_LATENCY && (!ring_rst_n || ring_cycle == ring_rise)) begin
      if (ring_out != 40'd0) fail($sformatf("ring_out %h in ring reset", ring_out));
    end
    if (sent > 0) sent_word = ring_history[sent%16];
    else sent_word = null;
    if (sent_word != null) begin
      ring_history[sent%16] = null;
      if (ring_word_lost(sent)) begin
        sent_word.lost = 1'b1;
      end else if (sent_word.word[39] && !sent_word.word[38] && sent_word.word[37:35] <= 3'd4) begin
        if (ring_out[39:32] != sent_word.word[39:32]) fail($sformatf("ring read %h came back as %h", sent_word.word, ring_out));
        else if (sent_word.check_data && ring_out[31:0] != sent_word.expect_data)
          fail($sformatf("ring read node %0d addr %0d: %h, expected %h", sent_word.word[37:35], sent_word.word[34:32], ring_out[31:0], sent_word.expect_data));
        sent_word.answer = ring_out[31:0];
      end else if (ring_out != sent_word.word) begin
        fail($sformatf("ring word %h came back as %h", sent_word.word, ring_out));
      end
      sent_word.answered = 1'b1;
    end

    ring_inject_tracking();

    // next word
    word = null;
    if (ring_queue.size() > 0) begin
      bit hold;
      hold = ring_queue[0].word[39] && ring_queue[0].word[38] && (!ring_rst_n || ring_cycle < ring_rise + RING_LATENCY);
      if (!hold) word = ring_queue.pop_front();
    end
    if (word == null) begin
      word = new;
      word.word = ring_junk ? {1'b0, 7'(random32()), random32()} : 40'd0;
    end
    if (word.word[39] && word.word[37:35] <= 3'd4 && word.word[34:32] <= 3'd1) begin
      int node;
      int addr;
      node = int'(word.word[37:35]);
      addr = int'(word.word[34:32]);
      if (word.word[38]) begin
        int slice;
        slice = slice_of_node(node);
        if (slice >= 0 && addr == 0 && config_regs[node][0][0] != word.word[0])
          inject_unknown(slice, ring_cycle + RING_LATENCY + CONFIG_SETTLE);
        config_regs[node][addr] = word.word[31:0];
      end else begin
        word.check_data = 1'b1;
        word.expect_data = config_regs[node][addr];
      end
    end
    ring_in = word.word;
    ring_history[ring_cycle%16] = word;
  endtask

  // processes

  initial begin
    wait (started);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (started);
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      #(period_ns * 0.15);
      clk_step();
    end
  end

  initial begin
    bit [1499:0] early;
    bit [1023:0] early_data;
    wait (started);
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      early = clk_outputs();
      early_data = forward_data();
      #(period_ns * 0.8);
      if (clk_outputs() != early || forward_data() != early_data) fail("an output changed between clock edges");
    end
  end

  initial begin
    wait (started);
    forever begin
      @(posedge ring_clk);
      #(ring_period_ns * 0.15);
      ring_step();
    end
  end

  // test tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic clk_reset(int length);
    @(posedge clk);
    reset_hold = length;
    wait_cycles(length + 1);
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    ring_reset_hold = length;
    wait_ring(length + 1);
  endtask

  function automatic void dump_state();
    $display("state at clk %0d: st_ready %0d, squash pending %0d, %0d loads outstanding, %0d writes unacknowledged, ld_ready %0d%0d%0d%0d",
      cycle, st_ready, squash_pending, outstanding.size(), writes.size(), ld_ready[0], ld_ready[1], ld_ready[2], ld_ready[3]);
    if (sending != null) $display("  sending group %0d: %0d of %0d beats accepted", sending.age, sending.accepted, sending.beats.size());
    foreach (groups[i])
      $display("  group %0d: beats %0d/%0d, committed %0d, written %0d, writes %0d/%0d sent, %0d acknowledged, entries %0d %0d %0d %0d",
        groups[i].age, groups[i].accepted, groups[i].beats.size(), groups[i].committed, groups[i].written, groups[i].writes_sent,
        groups[i].total_entries, groups[i].writes_acked, groups[i].entries[0].size(), groups[i].entries[1].size(),
        groups[i].entries[2].size(), groups[i].entries[3].size());
    foreach (outstanding[i])
      if (i < 8) $display("  load port %0d tag %0d age %0d accepted in cycle %0d", outstanding[i].port, outstanding[i].tag, outstanding[i].age, outstanding[i].accept_cycle);
  endfunction

  function automatic bit intake_busy();
    if (sending != null) return 1'b1;
    if (offered_beat != null) return 1'b1;
    return directed_groups.size() > 0;
  endfunction

  function automatic bit loads_idle();
    return outstanding.size() == 0 && directed_loads[0].size() == 0 && directed_loads[1].size() == 0 &&
      directed_loads[2].size() == 0 && directed_loads[3].size() == 0;
  endfunction

  task automatic wait_loads(int limit);
    int waited;
    waited = 0;
    while (!loads_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d loads still outstanding after %0d cycles", outstanding.size(), limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_written(int limit);
    int waited;
    waited = 0;
    while (written_order.size() > 0 || intake_busy()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d groups not reported written after %0d cycles", written_order.size(), limit));
        dump_state();
        return;
      end
    end
  endtask

  // stop new traffic, commit everything and wait until the block is empty
  task automatic drain_all(int limit);
    int waited;
    store_traffic = 1'b0;
    load_traffic = 1'b0;
    squash_percent = 0;
    waited = 0;
    while (intake_busy() || squash_pending) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail("store intake did not finish");
        dump_state();
        return;
      end
    end
    commit_force = 1'b1;
    while (groups.size() > 0 || !loads_idle() || writes.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("block not empty after %0d cycles: %0d groups, %0d loads, %0d writes", limit, groups.size(), outstanding.size(), writes.size()));
        dump_state();
        break;
      end
    end
    commit_force = 1'b0;
    wait_cycles(4);
  endtask

  task automatic ring_send(ring_word word);
    ring_queue.push_back(word);
  endtask

  task automatic ring_write(int node, int addr, bit [31:0] data);
    ring_word word;
    word = new;
    word.word = {1'b1, 1'b1, 3'(node), 3'(addr), data};
    ring_send(word);
  endtask

  task automatic ring_read(int node, int addr, output bit [31:0] data);
    ring_word word;
    int waited;
    word = new;
    word.word = {1'b1, 1'b0, 3'(node), 3'(addr), random32()};
    ring_send(word);
    waited = 0;
    while (!word.answered) begin
      wait_ring(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("ring read node %0d addr %0d never answered", node, addr));
        break;
      end
    end
    if (word.lost) fail($sformatf("ring read node %0d addr %0d lost", node, addr));
    data = word.answer;
  endtask

  task automatic ring_flush();
    int waited;
    waited = 0;
    while (ring_queue.size() > 0 && waited < 500) begin
      wait_ring(1);
      waited++;
    end
    wait_ring(RING_LATENCY + 2);
  endtask

  task automatic set_inject(int slice, bit value);
    ring_write(SLICE_NODE[slice], 0, {config_regs[SLICE_NODE[slice]][0][31:1], value});
    ring_flush();
    wait_ring(CONFIG_SETTLE + 2);
  endtask

  task automatic expect_register(int node, int addr, bit [31:0] mask, bit [31:0] value, string name);
    bit [31:0] data;
    ring_read(node, addr, data);
    if ((data & mask) != (value & mask)) fail($sformatf("%s: node %0d addr %0d reads %h, expected %h (mask %h)", name, node, addr, data, value, mask));
  endtask

  // counters through the ring, with the block empty
  task automatic check_counters(string where);
    wait_ring(CONFIG_SETTLE + 2);
    for (int k = 0; k < 4; k++) begin
      int node;
      node = SLICE_NODE[k];
      expect_register(node, 2, 32'hffff_ffff, count_loads[k], {where, " load sectors"});
      if (passes_exact) expect_register(node, 3, 32'hffff_ffff, count_passes[k], {where, " extra passes"});
      if (parity_exact) expect_register(node, 4, 32'hffff_ffff, {16'(count_dr_err[k]), 16'(count_fw_err[k])}, {where, " parity errors"});
      if (fragments_exact) begin
        expect_register(node, 5, 32'hffff_ffff, {16'(count_dropped[k]), 16'(count_coalesces[k])}, {where, " dropped and coalesces"});
        expect_register(node, 6, 32'hffff_ffff, count_fragments[k], {where, " fragments"});
      end
      expect_register(node, 7, 32'hffff_ffff, 32'd0, {where, " entries in use"});
    end
    expect_register(HUB_NODE, 2, 32'hffff_ffff, {16'(count_stray), 16'(count_protocol)}, {where, " stray and protocol errors"});
    expect_register(HUB_NODE, 3, 32'hffff_ffff, {8'd0, 8'd0, next_age, next_age}, {where, " group table"});
  endtask

  // descriptor of one group number through the hub's config0 and status4 to status7
  task automatic check_descriptor(int number, string where);
    bit [127:0] value;
    bit [31:0] data;
    if (!descriptors.exists(number)) bench_bug($sformatf("no descriptor known for group %0d", number));
    ring_write(HUB_NODE, 0, {25'(random32()), 7'(number)});
    ring_flush();
    wait_ring(2 * CONFIG_SETTLE);
    for (int addr = 4; addr < 8; addr++) begin
      ring_read(HUB_NODE, addr, data);
      value[32*(addr-4)+:32] = data;
    end
    if (value != descriptors[number])
      fail($sformatf("%s: descriptor of group %0d reads %h, expected %h", where, number, value, descriptors[number]));
  endtask

  // group builders for the directed tests

  function automatic store_group byte_group(sector_t sectors[$], int offset, bit [3:0] attr);
    store_beat beats[$];
    foreach (sectors[i]) beats.push_back(make_beat({sectors[i], 5'(offset)}, 32'd0, 1, 1, attr));
    return make_group(beats);
  endfunction

  function automatic sector_t window_sector(int index);
    return sector_t'(window_base >> 5) + sector_t'(index);
  endfunction

  function automatic store_group sector_group(sector_t sector, int first, int last);
    store_beat beats[$];
    bit [3:0] attr;
    attr = 4'(random32());
    for (int offset = first; offset <= last; offset += 8) begin
      int size;
      size = last - offset + 1 > 8 ? 8 : last - offset + 1;
      beats.push_back(make_beat({sector, 5'(offset)}, 32'd0, size, 1, attr));
    end
    return make_group(beats);
  endfunction

  task automatic send_groups(store_group list[$]);
    foreach (list[i]) directed_groups.push_back(list[i]);
  endtask

  // loads younger than a group that is not yet written break R1, so their data is not checked
  task automatic r1_break_loads(sector_t sector, bit [7:0] age, int count);
    passes_exact = 1'b0;
    for (int i = 0; i < count; i++) begin
      load_item load;
      load = new_load(int'(sector[1:0]), sector, age);
      load.tainted = 1'b1;
      load.breaks_r1 = 1'b1;
    end
  endtask

  task automatic load_burst(int port, sector_t sectors[$], int count);
    for (int i = 0; i < count; i++) begin
      load_item load;
      load = new;
      load.sector = sectors[i%sectors.size()];
      directed_loads[port].push_back(load);
    end
  endtask

  task automatic default_traffic();
    store_traffic = 1'b0;
    load_traffic = 1'b0;
    commit_traffic = 1'b0;
    commit_force = 1'b0;
    squash_percent = 0;
    group_beats_max = 4;
    beat_gap_percent = 20;
    load_percent = 30;
    load_cap = 24;
    commit_percent = 20;
    dr_ready_percent = 100;
    visible_percent = 60;
    ack_mode = 2;
    ack_budget = -1;
    l2_delay_min = 1;
    l2_delay_max = 6;
    offer_gap_percent = 10;
    load_on_written = 1'b0;
    wrap_percent = 2;
  endtask

  task automatic random_traffic();
    store_traffic = 1'b1;
    load_traffic = 1'b1;
    commit_traffic = 1'b1;
    beat_gap_percent = 25;
    load_percent = 25;
    commit_percent = 15;
    dr_ready_percent = 75;
    visible_percent = 50;
    ack_mode = 2;
    l2_delay_min = 1;
    l2_delay_max = 8;
    offer_gap_percent = 15;
  endtask

  task automatic start_up();
    reset_hold = 20;
    ring_reset_hold = 10;
    wait_ring(14);
    wait_cycles(12);
  endtask

  // tests

  task automatic test_workload();
    store_group list[$];
    int window_length;
    sector_t sectors[4][$];
    default_traffic();
    window_base = 48'h0000_4a00_0000;
    for (int i = 0; i < 40; i++) begin
      sector_t sector;
      sector = window_sector(i);
      if (i % 5 == 4) begin
        list.push_back(sector_group(sector, 0, 15));
        list.push_back(sector_group(sector, 16, 31));
      end else if (i % 5 == 3) begin
        list.push_back(sector_group(sector, 4, 19));
      end else begin
        list.push_back(group_of(make_beat({sector, 5'd0}, 32'd8, 8, 4, 4'(i))));
      end
      sectors[i%4].push_back(sector);
    end
    for (int i = 40; i < 48; i++) sectors[i%4].push_back(window_sector(i));
    send_groups(list);
    wait_written(4000);

    // four ports, one sector a cycle each, drain idle
    l2_delay_min = 1;
    l2_delay_max = 1;
    offer_gap_percent = 0;
    load_cap = 32;
    window_length = 2000;
    for (int k = 0; k < 4; k++) load_burst(k, sectors[k], window_length + 200);
    wait_cycles(60);
    measure_window = 1'b1;
    wait_cycles(window_length);
    measure_window = 1'b0;
    $display("FIGURE load_sectors_per_cycle %0.2f", real'(window_forwarded) / real'(window_length));
    $display("FIGURE load_latency_cycles %0d", latency_max);
    if (latency_timed == 0) fail("no single-pass load measured");
    if (window_forwarded < 4 * window_length) fail($sformatf("%0d sectors forwarded in %0d cycles", window_forwarded, window_length));
    if (stat_writes != 0) fail("drain active in the load window");
    wait_loads(2000);
    drain_all(8000);
    check_counters("workload");
  endtask

  task automatic test_random();
    default_traffic();
    random_traffic();
    wait_cycles(9000);
    drain_all(20000);
    check_counters("random without squash");
    random_traffic();
    squash_percent = 2;
    group_beats_max = 3;
    window_sectors = 96;
    wait_cycles(9000);
    drain_all(20000);
    check_counters("random with squash");
    if (stat_squashes == 0) fail("no squash in the random run");
  endtask

  task automatic four_pass_groups(int sectors_per_slice, output sector_t sectors[4][$]);
    store_group list[$];
    sector_t all[$];
    for (int i = 0; i < 4 * sectors_per_slice; i++) begin
      all.push_back(window_sector(i));
      sectors[i%4].push_back(window_sector(i));
    end
    for (int offset = 0; offset < 4; offset++) list.push_back(byte_group(all, offset, 4'(offset)));
    send_groups(list);
  endtask

  task automatic test_multipass();
    sector_t sectors[4][$];
    sector_t head[$];
    store_group filler[$];
    store_group waiting;
    default_traffic();
    window_base = 48'h0000_7700_0000;

    // back-to-back four-pass loads on every port
    four_pass_groups(4, sectors);
    wait_written(4000);
    l2_delay_min = 1;
    l2_delay_max = 1;
    offer_gap_percent = 0;
    for (int k = 0; k < 4; k++) load_burst(k, sectors[k], 300);
    wait_loads(6000);
    if (stat_multipass < 1200) fail($sformatf("only %0d multi-pass loads", stat_multipass));

    // full slice 0, four-pass loads on the oldest entry while it is acknowledged and a fragment waits
    for (int i = 0; i < ENTRIES - 16; i++) filler.push_back(byte_group(sectors_of(window_sector(64 + 4 * i)), 9, 4'(i)));
    send_groups(filler);
    wait_written(4000);
    waiting = byte_group(sectors_of(window_sector(200), window_sector(204), 1'b1), 3, 4'd5);
    send_groups(groups_of(waiting));
    wait_cycles(30);
    if (waiting.written) fail("group written into a full slice");
    head.push_back(sectors[0][0]);
    load_burst(0, head, 400);
    for (int k = 1; k < 4; k++) load_burst(k, sectors[k], 100);
    ack_mode = 0;
    visible_percent = 100;
    wait_cycles(20);
    commit_force = 1'b1;
    wait_cycles(1);
    commit_force = 1'b0;
    wait_loads(8000);
    if (!waiting.written) fail("waiting fragment never written");

    // acknowledge in the cycle after the last earlier load, behind multi-pass loads
    ack_mode = 1;
    for (int k = 0; k < 4; k++) load_burst(k, sectors[k], 200);
    wait_cycles(15);
    commit_force = 1'b1;
    wait_cycles(1);
    commit_force = 1'b0;
    wait_cycles(40);
    ack_mode = 0;
    commit_force = 1'b1;
    wait_cycles(1);
    commit_force = 1'b0;
    wait_loads(8000);
    if (stat_early_acks == 0) fail("no acknowledge met a waiting load");
    drain_all(8000);
    check_counters("multipass");
  endtask

  task automatic hold_offers_over_reset();
    sector_t sector;
    directed_groups.push_back(group_of(make_beat(window_address(), 32'd8, 8, 4, 4'h3), make_beat(window_address(), 32'd8, 8, 4, 4'h3)));
    for (int k = 0; k < 4; k++) begin
      load_item load;
      sector = window_address() >> 5;
      sector[1:0] = 2'(k);
      load = new_load(k, sector, next_age);
      load.ready_cycle = cycle;
    end
  endtask

  // status reads against rst_n alone
  bit [31:0] status_before[5][8];
  bit status_reads_on = 1'b0;
  longint status_clear_cycle = 0;

  task automatic read_status_words();
    forever begin
      int node;
      int addr;
      longint sent;
      bit [31:0] data;
      wait (status_reads_on);
      node = random_below(5);
      addr = node == HUB_NODE ? 2 : random_range(2, 7);
      sent = cycle;
      ring_read(node, addr, data);
      if (data != 32'd0 && data != status_before[node][addr])
        fail($sformatf("status read node %0d addr %0d: %h, neither %h from before the reset nor 0", node, addr, data, status_before[node][addr]));
      else if (data != 32'd0 && status_clear_cycle > 0 && sent >= status_clear_cycle)
        fail($sformatf("status read node %0d addr %0d: %h more than 20 ring_clk cycles after rst_n rose", node, addr, data));
    end
  endtask

  // Each round holds one reset length, and each reset starts one cycle later against the
  // status handshake than the one before. The block is idle apart from a few loads per round.
  task automatic status_over_resets();
    drain_all(20000);
    fork
      read_status_words();
    join_none
    for (int length = 16; length <= 24; length++) begin
      for (int k = 0; k < 4; k++) load_burst(k, sectors_of(window_sector(k + 4 * length)), 3 + length - 16);
      wait_loads(2000);
      wait_ring(CONFIG_SETTLE + 2);
      for (int node = 0; node < 5; node++)
        for (int addr = 2; addr < 8; addr++) ring_read(node, addr, status_before[node][addr]);
      for (int k = 0; k < 4; k++)
        if (status_before[SLICE_NODE[k]][2] != count_loads[k]) fail($sformatf("slice %0d load sectors %0d, expected %0d", k, status_before[SLICE_NODE[k]][2], count_loads[k]));
      status_clear_cycle = 0;
      status_reads_on = 1'b1;
      for (int offset = 0; offset < 12; offset++) begin
        @(posedge clk);
        reset_hold = length;
        wait_cycles(length + 2);
        if (offset == 0) status_clear_cycle = reset_rise + longint'(20.0 * ring_period_ns / period_ns) + 1;
        wait_cycles(110 + offset);
      end
      status_reads_on = 1'b0;
      wait_ring(RING_LATENCY + 12);
    end
  endtask

  task automatic test_reset_clk();
    default_traffic();
    random_traffic();
    reset_noise = 1'b1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(random_range(300, 900));
      if (round % 2 == 1) begin
        int waited;
        waited = 0;
        while (writes.size() == 0 && waited < 3000) begin
          wait_cycles(1);
          waited++;
        end
        if (writes.size() == 0) fail("no drain write outstanding before the reset");
      end
      @(posedge clk);
      reset_hold = round < 3 ? 16 : random_range(16, 40);
      wait_cycles(6);
      hold_offers_over_reset();
      wait_cycles(reset_hold + 2);
    end

    // reset in each cycle of a committed group's way from the intake to st_done
    default_traffic();
    for (int offset = 0; offset < 48; offset++) begin
      store_group group;
      bit [47:0] addr;
      addr = window_address();
      group = group_of(make_beat(addr, 32'd8, 8, 4, 4'hc), make_beat(addr + 48'd32, 32'd8, 8, 4, 4'hc),
        make_beat(addr + 48'd64, 32'd8, 8, 4, 4'hc), make_beat(addr + 48'd96, 32'd8, 8, 4, 4'hc));
      send_groups(groups_of(group));
      while (group.accepted == 0) wait_cycles(1);
      commit_force = 1'b1;
      wait_cycles(offset);
      commit_force = 1'b0;
      @(posedge clk);
      reset_hold = 16;
      wait_cycles(30);
    end
    status_over_resets();
    random_traffic();
    wait_cycles(500);
    drain_all(20000);

    // stray acknowledge once the block is out of reset
    @(posedge clk);
    stray_ack_request = 1'b1;
    wait_cycles(1);
    stray_ack_request = 1'b0;
    wait_cycles(3);
    check_counters("reset_clk");
  endtask

  task automatic ring_traffic_burst(int count);
    for (int i = 0; i < count; i++) begin
      ring_word word;
      int node;
      node = random_below(8);
      word = new;
      word.word = {1'b1, chance(30), 3'(node), 3'(random_below(8)), random32()};
      ring_send(word);
    end
  endtask

  task automatic first_ring_access(int node);
    ring_word word;
    int waited;
    wait (!ring_rst_n);
    wait (ring_rst_n);
    @(posedge ring_clk);
    wait_ring(RING_LATENCY - 1);
    word = new;
    word.word = {1'b1, 1'b0, 3'(node), 3'd0, random32()};
    ring_queue.push_front(word);
    waited = 0;
    while (!word.answered && waited < 40) begin
      wait_ring(1);
      waited++;
    end
    if (!word.answered || word.lost) fail("first ring access after the ring reset not answered");
  endtask

  task automatic parity_probe(int slice);
    store_group group;
    sector_t sector;
    sector = window_address() >> 5;
    sector[1:0] = 2'(slice);
    group = byte_group(sectors_of(sector), random_below(32), 4'h1);
    directed_groups.push_back(group);
    wait_written(2000);
    void'(issue_load(slice, sector, 1'b1));
    wait_loads(500);
    drain_all(2000);
  endtask

  task automatic test_reset_ring();
    default_traffic();
    random_traffic();
    reset_noise = 1'b1;

    // alone in mid-traffic, then a ring access in the first cycle after
    ring_write(HUB_NODE, 1, 32'hdead_beef);
    ring_traffic_burst(40);
    wait_ring(20);
    fork
      ring_reset(8);
      first_ring_access(HUB_NODE);
    join
    wait_ring(10);
    expect_register(HUB_NODE, 1, 32'hffff_ffff, 32'd0, "config after ring reset");
    expect_register(SLICE_NODE[2], 1, 32'hffff_ffff, 32'd0, "config after ring reset");

    // both at minimum length together, then each alone, from a random state
    ring_traffic_burst(30);
    wait_cycles(random_range(100, 600));
    fork
      ring_reset(8);
      clk_reset(16);
    join
    wait_ring(12);
    ring_traffic_burst(30);
    wait_cycles(random_range(100, 600));
    clk_reset(16);
    wait_cycles(random_range(100, 600));
    ring_reset(8);
    wait_ring(30);
    drain_all(20000);
    check_counters("after resets");

    // each reset in each cycle of the configuration transfer, inject set beforehand
    store_traffic = 1'b0;
    load_traffic = 1'b0;
    for (int step = 0; step < 24; step++) begin
      int kind;
      kind = step % 3;
      set_inject(0, 1'b1);
      parity_probe(0);
      ring_write(SLICE_NODE[0], 1, random32());
      wait_ring(step / 3);
      #(ring_period_ns * 0.1 * real'(step % 7));
      if (kind == 0) ring_reset(8);
      else if (kind == 1) clk_reset(16);
      else begin
        fork
          ring_reset(8);
          clk_reset(16);
        join
      end
      wait_ring(CONFIG_SETTLE + 2);
      parity_probe(0);
    end
    set_inject(0, 1'b0);
    if (stat_err_seen == 0 || stat_err_clear == 0) fail($sformatf("parity probes: %0d with error, %0d without", stat_err_seen, stat_err_clear));
  endtask

  task automatic test_protocol();
    store_group group;
    store_group second;
    default_traffic();
    commit_traffic = 1'b0;

    // attribute change inside a group, which is also the first group after reset and is
    // committed in the cycle of its first beat
    group = group_of(make_beat(window_address(), 32'd8, 8, 4, 4'h5), make_beat(window_address(), 32'd8, 8, 4, 4'h5), make_beat(window_address(), 32'd8, 8, 4, 4'h5));
    group.beats[1].attr = 4'ha;
    commit_first_beat = 1'b1;
    send_groups(groups_of(group));
    wait_written(1000);
    if (!group.committed) fail("no commit offered in the cycle of the first beat after reset");

    // first beat with a wrong age
    group = group_of(make_beat(window_address(), 32'd4, 4, 4, 4'h6));
    group.beats[0].age = 8'd77;
    send_groups(groups_of(group));
    wait_written(1000);
    drain_all(3000);

    // commit with nothing to commit
    @(posedge clk);
    commit_bogus = 1'b1;
    wait_cycles(1);
    commit_bogus = 1'b0;
    wait_cycles(5);

    // squash of an age with no uncommitted group
    @(posedge clk);
    squash_bogus = 1'b1;
    squash_bogus_age = next_age + 8'd3;
    wait_cycles(1);
    squash_bogus = 1'b0;
    wait_cycles(30);
    if (squash_pending) fail("ignored squash gave no st_squash_done");

    // commit and squash in one cycle: the commit goes first
    group = group_of(make_beat(window_address(), 32'd8, 8, 4, 4'h1));
    second = group_of(make_beat(window_address(), 32'd8, 8, 4, 4'h2));
    send_groups(groups_of(group, second));
    wait_written(1000);
    @(posedge clk);
    squash_percent = 100;
    commit_force = 1'b1;
    wait_cycles(1);
    squash_percent = 0;
    commit_force = 1'b0;
    wait_cycles(30);
    if (squash_pending) fail("squash not finished");
    if (!group.committed) fail("commit in the squash cycle not applied");

    // squash naming the group committed in the same cycle
    group = group_of(make_beat(window_address(), 32'd8, 8, 4, 4'h3));
    send_groups(groups_of(group));
    wait_written(1000);
    @(posedge clk);
    commit_force = 1'b1;
    squash_bogus = 1'b1;
    squash_bogus_age = group.age;
    wait_cycles(1);
    commit_force = 1'b0;
    squash_bogus = 1'b0;
    wait_cycles(30);

    // stray acknowledge
    drain_all(3000);
    @(posedge clk);
    stray_ack_request = 1'b1;
    wait_cycles(1);
    stray_ack_request = 1'b0;
    wait_cycles(20);

    random_traffic();
    wait_cycles(1500);
    drain_all(8000);
    check_counters("protocol");
    if (count_protocol != 5) fail($sformatf("protocol run made %0d errors, expected 5", count_protocol));
  endtask

  task automatic test_parity();
    store_group group;
    sector_t sector;
    default_traffic();
    window_base = 48'h0000_0bad_0000;

    // one bad byte, one forwarded sector and one drain write with an error
    set_inject(0, 1'b1);
    sector = window_sector(0);
    group = byte_group(sectors_of(sector), 7, 4'h2);
    send_groups(groups_of(group));
    wait_written(1000);
    set_inject(0, 1'b0);
    void'(issue_load(0, sector, 1'b1));
    wait_loads(200);
    drain_all(2000);
    check_counters("single parity error");
    if (count_fw_err[0] != 1 || count_dr_err[0] != 1) fail("single parity error not seen");

    // random traffic with inject on two slices, then on the other two
    for (int pair = 0; pair < 2; pair++) begin
      set_inject(1 - pair, 1'b1);
      set_inject(3 - pair, 1'b1);
      random_traffic();
      wait_cycles(pair == 0 ? 3000 : 1500);
      drain_all(10000);
      set_inject(1 - pair, 1'b0);
      set_inject(3 - pair, 1'b0);
    end
    random_traffic();
    wait_cycles(1500);
    drain_all(10000);
    check_counters("parity");
    if (stat_err_seen < 10) fail($sformatf("only %0d forwarded sectors with a parity error", stat_err_seen));
  endtask

  task automatic test_capacity();
    store_group group;
    store_beat beats[$];
    default_traffic();
    window_base = 48'h0000_0cab_0000;
    for (int round = 0; round < 2; round++) begin
      beats.delete();
      for (int i = 0; i < ENTRIES + 1; i++) beats.push_back(make_beat({window_sector(4 * i + 128 * round), 5'(i)}, 32'd0, 1, 1, 4'h9));
      beats.push_back(make_beat({window_sector(128 * round), 5'd31}, 32'd0, 1, 1, 4'h9));
      beats.push_back(make_beat({window_sector(128 * round + 1), 5'd0}, 32'd0, 4, 1, 4'h9));
      group = make_group(beats);
      send_groups(groups_of(group));
      wait_written(3000);
      if (!group.overflow) bench_bug("capacity group did not overflow");
      void'(issue_load(0, window_sector(128 * round), 1'b1));
      void'(issue_load(0, window_sector(4 * ENTRIES + 128 * round), 1'b1));
      void'(issue_load(1, window_sector(128 * round + 1), 1'b1));
      wait_loads(500);
      drain_all(4000);
      check_descriptor(int'(group.age[6:0]), "capacity");
    end

    // above the rule in slice 3, with one entry each in slices 0 and 2
    beats.delete();
    for (int i = 0; i < ENTRIES + 2; i++) beats.push_back(make_beat({window_sector(4 * i + 259), 5'(i)}, 32'd0, 1, 1, 4'h6));
    beats.push_back(make_beat({window_sector(259), 5'd31}, 32'd0, 1, 1, 4'h6));
    beats.push_back(make_beat({window_sector(4 * ENTRIES + 259), 5'd7}, 32'd0, 1, 1, 4'h6));
    beats.push_back(make_beat({window_sector(256), 5'd8}, 32'd0, 8, 1, 4'h6));
    beats.push_back(make_beat({window_sector(258), 5'd16}, 32'd0, 2, 1, 4'h6));
    group = make_group(beats);
    send_groups(groups_of(group));
    wait_written(3000);
    if (group.dropped[3] != 3 || group.entries[3].size() != ENTRIES) bench_bug("slice 3 capacity group has the wrong shape");
    void'(issue_load(3, window_sector(259), 1'b1));
    void'(issue_load(3, window_sector(4 * ENTRIES + 259), 1'b1));
    void'(issue_load(3, window_sector(4 * (ENTRIES + 1) + 259), 1'b1));
    void'(issue_load(0, window_sector(256), 1'b1));
    void'(issue_load(2, window_sector(258), 1'b1));
    wait_loads(500);
    capacity_writes = 0;
    drain_all(4000);
    if (capacity_writes != ENTRIES + 2) fail($sformatf("slice 3 capacity group gave %0d drain writes with dr_err, expected %0d", capacity_writes, ENTRIES + 2));
    check_descriptor(int'(group.age[6:0]), "capacity in slice 3");

    group = byte_group(sectors_of(window_sector(300), window_sector(301), 1'b1), 0, 4'h4);
    send_groups(groups_of(group));
    drain_all(2000);
    check_counters("capacity");
    random_traffic();
    wait_cycles(1500);
    drain_all(8000);
    check_counters("after capacity");
  endtask

  task automatic test_squash();
    sector_t sectors[4][$];
    default_traffic();
    window_base = 48'h0000_5a5a_0000;

    // squash right after the last beat, fragments still in flight
    for (int round = 0; round < 20; round++) begin
      store_group group;
      group = random_group();
      send_groups(groups_of(group));
      while (group.accepted < group.beats.size()) wait_cycles(1);
      @(posedge clk);
      squash_percent = 100;
      wait_cycles(1);
      squash_percent = 0;
      wait_cycles(random_range(20, 40));
      if (squash_pending) fail("squash did not finish");
    end

    // squash with four-pass loads in flight on squashed entries
    four_pass_groups(2, sectors);
    wait_written(4000);
    l2_delay_min = 1;
    l2_delay_max = 2;
    for (int k = 0; k < 4; k++) load_burst(k, sectors[k], 40);
    wait_cycles(30);
    @(posedge clk);
    squash_percent = 100;
    wait_cycles(1);
    squash_percent = 0;
    wait_loads(3000);
    drain_all(4000);

    // a fragment that waits for a tail held by older groups is squashed, first alone and then
    // together with the younger half of the older groups
    for (int round = 0; round < 2; round++) begin
      store_group filler[$];
      store_group waiting;
      for (int i = 0; i < ENTRIES; i++) filler.push_back(byte_group(sectors_of(window_sector(64 + 4 * i)), 5, 4'(i)));
      send_groups(filler);
      wait_written(4000);
      waiting = group_of(make_beat({window_sector(300), 5'd3}, 32'd0, 4, 1, 4'h6), make_beat({window_sector(301), 5'd0}, 32'd8, 8, 4, 4'h6));
      waiting.stop_after = 1;
      send_groups(groups_of(waiting));
      while (waiting.accepted == 0) wait_cycles(1);
      wait_cycles(20);
      squash_target = round == 0 ? waiting : filler[ENTRIES/2];
      wait_cycles(40);
      if (squash_pending) fail("squash behind a waiting fragment did not finish");
      drain_all(4000);
    end

    // A group of eight fragments for a full slice fills the slice's input skid with two waiting
    // words and its fragment queue ahead of the squash mark. Slice 0 has the direct queue, slice 3
    // the staged one.
    for (int round = 0; round < 4; round++) begin
      store_group filler[$];
      store_group waiting;
      int slice;
      int waited;
      slice = round < 2 ? 0 : 3;
      for (int i = 0; i < ENTRIES; i++) filler.push_back(byte_group(sectors_of(window_sector(64 + 4 * i + slice)), 5, 4'(i)));
      send_groups(filler);
      wait_written(4000);
      waiting = group_of(make_beat({window_sector(300 + slice), 5'd3}, 32'd128, 4, 4, 4'h6),
        make_beat({window_sector(332 + slice), 5'd0}, 32'd128, 8, 4, 4'h6));
      send_groups(groups_of(waiting));
      waited = 0;
      while (waiting.accepted < 2 && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      if (waiting.accepted < 2) fail($sformatf("group for the full slice %0d took %0d of 2 beats", slice, waiting.accepted));
      wait_cycles(20);
      if (waiting.written) fail($sformatf("group written into the full slice %0d", slice));
      squash_target = round % 2 == 0 ? waiting : filler[ENTRIES/2];
      wait_cycles(60);
      if (squash_pending) fail($sformatf("squash behind two waiting words in slice %0d did not finish", slice));
      drain_all(4000);
    end

    // A squash of the eight groups that hold the group table's eight places must end. An
    // uncommitted group H fills every entry of slice 3, eight one-beat groups for slice 3 then
    // wait for an entry, and the squash covers those eight. In the second and third rounds the
    // first two beats of a ninth group wait in the intake for a place when the squash comes; in
    // the second H is committed in the squash cycle, so that its drain lets slice 3 write the
    // first squashed group's fragment that is already inside it, and in the third nothing frees
    // a place.
    for (int round = 0; round < 3; round++) begin
      store_group filler;
      store_group waiting[$];
      store_beat beats[$];
      store_group ninth;
      int waited;
      for (int i = 0; i < ENTRIES; i++)
        beats.push_back(make_beat(window_base + 48'h60 + 48'(128 * i), 32'd8, 8, 4, 4'h5));
      filler = make_group(beats);
      send_groups(groups_of(filler));
      while (filler.accepted < ENTRIES) wait_cycles(1);
      waited = 0;
      while (!filler.written && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (!filler.written) fail("group filling slice 3 not reported written");
      for (int j = 1; j <= 8; j++) begin
        beats.delete();
        beats.push_back(make_beat(window_base + 48'h60 + 48'(128 * (ENTRIES + j)), 32'd8, 8, 4, 4'h5));
        waiting.push_back(make_group(beats));
        send_groups(groups_of(waiting[j - 1]));
      end
      beats.delete();
      for (int k = 0; k < 3; k++)
        beats.push_back(make_beat(window_base + 48'h60 + 48'(128 * (ENTRIES + 9 + k)), 32'd8, 8, 4, 4'h5));
      ninth = make_group(beats);
      ninth.stop_after = 2;
      if (round > 0) send_groups(groups_of(ninth));
      waited = 0;
      while (waited < 100 && (waiting[7].accepted == 0 || (round > 0 && ninth.accepted < 2))) begin
        wait_cycles(1);
        waited++;
      end
      if (waiting[7].accepted == 0) fail("eight groups for the full slice 3 not taken");
      if (round > 0 && ninth.accepted < 2) fail("first two beats of the ninth group not taken");
      wait_cycles(40);
      foreach (waiting[j]) if (waiting[j].written) fail("group written into the full slice 3");
      @(posedge clk);
      squash_target = waiting[0];
      commit_force = round == 1;
      wait_cycles(1);
      commit_force = 1'b0;
      waited = 0;
      while (squash_pending && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      if (squash_pending) fail($sformatf("squash of the groups holding every group table place did not finish (round %0d)", round));
      drain_all(4000);
    end

    // random traffic with frequent squashes
    random_traffic();
    squash_percent = 4;
    group_beats_max = 3;
    window_sectors = 64;
    wait_cycles(8000);
    // the squash count follows the store latency, so the traffic runs on until the
    // run has seen enough squashes
    for (int extra = 0; extra < 16000 && stat_squashes < 40; extra += 100) wait_cycles(100);
    drain_all(20000);
    check_counters("squash");
    if (stat_squashes < 40) fail($sformatf("only %0d squashes", stat_squashes));
    if (stat_tainted == 0) fail("no load in flight across a squash");
  endtask

  task automatic test_onebeat();
    longint start;
    longint accepted;
    real rate;
    store_group list[$];
    default_traffic();

    // one-beat groups of 32 contiguous bytes back to back, each committed at once
    store_traffic = 1'b1;
    contiguous_beats = 1'b1;
    group_beats_max = 1;
    beat_gap_percent = 0;
    commit_traffic = 1'b1;
    commit_percent = 100;
    dr_ready_percent = 100;
    visible_percent = 100;
    ack_mode = 0;
    wait_cycles(300);
    start = cycle;
    accepted = groups_accepted;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(100);
      if (trace) $display("trace %0d: %0d groups in flight, %0d accepted, %0d drained", cycle, groups.size(), groups_accepted, stat_groups_done);
    end
    rate = real'(groups_accepted - accepted) / real'(cycle - start);
    $display("FIGURE onebeat_groups_per_cycle %0.3f", rate);
    if (rate < 0.5) fail($sformatf("one-beat groups taken at %0.3f a cycle", rate));
    if (stat_groups_done < 300) fail($sformatf("only %0d groups drained", stat_groups_done));
    drain_all(8000);
    contiguous_beats = 1'b0;

    // misaligned unit-stride groups
    window_base = 48'h0000_3110_0000;
    list.push_back(group_of(make_beat(window_base + 48'd16, 32'd8, 8, 4, 4'h1), make_beat(window_base + 48'd48, 32'd8, 8, 4, 4'h1),
      make_beat(window_base + 48'd80, 32'd8, 8, 4, 4'h1), make_beat(window_base + 48'd112, 32'd8, 8, 4, 4'h1)));
    for (int i = 0; i < 30; i++) begin
      store_beat beats[$];
      bit [47:0] addr;
      int size;
      size = random_range(1, 8);
      addr = window_address();
      for (int b = 0; b < 4; b++) beats.push_back(make_beat(addr + 48'(4 * size * b), 32'(size), size, 4, 4'(i)));
      list.push_back(make_group(beats));
    end
    send_groups(list);
    default_traffic();
    commit_traffic = 1'b1;
    load_traffic = 1'b1;
    dr_ready_percent = 60;
    wait_written(8000);
    if (list[0].total_entries != 5 || list[0].entries[0].size() != 2) bench_bug("worked example gives the wrong entry count");
    drain_all(8000);
    check_counters("onebeat");
    test_intake();
  endtask

  // beat b of each intake pattern, in new sectors or coalescing, 8-byte elements
  function automatic store_beat intake_beat(int pattern, int b);
    bit [47:0] base;
    base = window_base + 48'(128 * b);
    case (pattern)
      0: return make_beat(base, 32'd0, 8, 1, 4'h3);
      1: return make_beat(window_base + 48'(128 * (b / 2) + 32 * (b % 2)), 32'd0, 8, 1, 4'h3);
      2: return make_beat(base, 32'd32, 8, 4, 4'h3);
      3: return make_beat(base + 48'd64, 32'd0, 8, 1, 4'h3);
      4: return make_beat(base + 48'd96, 32'd0, 8, 1, 4'h3);
      default: return make_beat(window_base + 48'(128 * (b % 2) + 8 * ((b / 2) % 4)), 32'd32, 8, 4, 4'h3);
    endcase
  endfunction

  task automatic test_intake();
    string names[6] = '{"S0", "S0 and S1", "all slices", "S2", "S3", "coalescing"};
    real slowest;
    default_traffic();
    window_base = 48'h0000_5a00_0000;
    beat_gap_percent = 0;
    slowest = 1.0;

    // one group of 19 beats, offered from the first cycle with the block empty
    foreach (names[pattern]) begin
      store_beat beats[$];
      longint taken;
      for (int b = 0; b < ENTRIES; b++) beats.push_back(intake_beat(pattern, b));
      intake_accepts.delete();
      intake_record = 1'b1;
      send_groups(groups_of(make_group(beats)));
      wait_written(2000);
      intake_record = 1'b0;
      taken = intake_accepts[$] - intake_start + 1;
      $display("intake %s: %0d beats in %0d cycles", names[pattern], intake_accepts.size(), taken);
      if (real'(ENTRIES) / real'(taken) < slowest) slowest = real'(ENTRIES) / real'(taken);
      foreach (intake_accepts[b]) begin
        if (intake_accepts[b] != intake_start + b) begin
          fail($sformatf("intake %s: beat %0d taken in cycle %0d of the group", names[pattern], b, intake_accepts[b] - intake_start));
          break;
        end
      end
      drain_all(4000);
    end
    $display("FIGURE intake_beats_per_cycle %0.3f", slowest);

    // four-beat groups back to back with the drain running, every beat one fragment to each slice
    begin
      store_group list[$];
      real per_group;
      for (int g = 0; g < 24; g++) begin
        store_beat beats[$];
        for (int b = 0; b < 4; b++) beats.push_back(make_beat(window_base + 48'(128 * g + 8 * b), 32'd32, 8, 4, 4'(g)));
        list.push_back(make_group(beats));
      end
      commit_traffic = 1'b1;
      commit_percent = 100;
      visible_percent = 100;
      ack_mode = 0;
      intake_accepts.delete();
      intake_record = 1'b1;
      send_groups(list);
      wait_written(4000);
      intake_record = 1'b0;
      per_group = real'(intake_accepts[4 * 23] - intake_accepts[0]) / 23.0;
      $display("FIGURE intake_cycles_per_group %0.2f", per_group);
      if (per_group > 5.0) fail($sformatf("four-beat groups taken every %0.2f cycles", per_group));
      drain_all(8000);
    end
    check_counters("intake");
  endtask

  task automatic fill_slice_zero(sector_t keep, output store_group oldest, output store_group waiting);
    store_group filler[$];
    oldest = byte_group(sectors_of(keep), 0, 4'h1);
    oldest.beats[0].size = 3'd7;
    filler.push_back(oldest);
    for (int i = 1; i < ENTRIES; i++) filler.push_back(byte_group(sectors_of(window_sector(64 + 4 * i)), 9, 4'(i)));
    send_groups(filler);
    wait_written(4000);
    waiting = group_of(make_beat({window_sector(1), 5'd0}, 32'd8, 8, 4, 4'h7), make_beat({window_sector(400), 5'd2}, 32'd0, 2, 1, 4'h7));
    send_groups(groups_of(waiting));
  endtask

  task automatic test_order();
    store_group oldest;
    store_group waiting;
    sector_t keep[$];
    int waited;
    default_traffic();
    window_base = 48'h0000_0de0_0000;

    // younger load in the cycle after st_written
    load_on_written = 1'b1;
    commit_traffic = 1'b1;
    for (int i = 0; i < 20; i++) begin
      bit [47:0] addr;
      addr = window_address();
      send_groups(groups_of(group_of(make_beat(addr, 32'd8, 8, 4, 4'h2), make_beat(addr + 48'd32, 32'd8, 8, 4, 4'h2),
        make_beat(addr + 48'd64, 32'd8, 8, 4, 4'h2), make_beat(addr + 48'd96, 32'd8, 8, 4, 4'h2))));
    end
    wait_written(4000);
    load_on_written = 1'b0;
    wait_loads(500);
    drain_all(4000);

    // loads on the head sector of a full slice while the next group's fragment waits for it
    keep.push_back(window_sector(0));
    fill_slice_zero(keep[0], oldest, waiting);
    wait_cycles(20);
    l2_delay_min = 1;
    l2_delay_max = 1;
    offer_gap_percent = 0;
    load_burst(0, keep, 300);
    wait_cycles(10);
    ack_mode = 0;
    visible_percent = 100;
    commit_force = 1'b1;
    wait_cycles(1);
    commit_force = 1'b0;
    waited = 0;
    while (!waiting.written && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (!waiting.written) fail("store intake stopped by a stream of loads on a pinned entry");
    wait_loads(4000);
    drain_all(4000);

    // one load every three cycles on the pinned entry, with a watchdog on the stores
    fill_slice_zero(keep[0], oldest, waiting);
    offer_gap_percent = 66;
    load_burst(0, keep, 200);
    wait_cycles(10);
    commit_force = 1'b1;
    wait_cycles(1);
    commit_force = 1'b0;
    waited = 0;
    while (!waiting.written && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (!waiting.written) fail("store intake stopped by loads every third cycle");
    wait_loads(4000);
    drain_all(4000);

    // Loads that break R1 keep the open group's entry pinned, so its coalesce waits for the pin
    // limit. In the second round the group is squashed while the fragment waits, which leaves the
    // squash mark in the slice's skid behind it.
    commit_traffic = 1'b0;
    l2_delay_min = 1;
    l2_delay_max = 1;
    offer_gap_percent = 0;
    for (int round = 0; round < 2; round++) begin
      store_group open;
      sector_t sector;
      sector = window_sector(500 + 4 * round);
      open = group_of(make_beat({sector, 5'd0}, 32'd8, 8, 4, 4'h3), make_beat({sector, 5'd4}, 32'd8, 8, 2, 4'h3),
        make_beat({window_sector(501), 5'd0}, 32'd8, 8, 4, 4'h3));
      open.stop_after = 1;
      send_groups(groups_of(open));
      while (open.accepted == 0) wait_cycles(1);
      wait_cycles(10);
      r1_break_loads(sector, open.age + 8'd1, 160);
      wait_cycles(12);
      open.stop_after = 2 * round;
      while (open.accepted < 2) wait_cycles(1);
      if (round == 0) begin
        waited = 0;
        while (!open.written && waited < 60) begin
          wait_cycles(1);
          waited++;
        end
        if (!open.written) fail("coalesce held by loads that break R1 not written within 60 cycles");
      end else begin
        wait_cycles(6);
        squash_target = open;
        wait_cycles(80);
        if (squash_pending) fail("squash behind a coalesce waiting for a pin did not finish");
      end
      wait_loads(2000);
      drain_all(4000);
    end

    // acknowledge before loads read after the write are offered
    default_traffic();
    for (int round = 0; round < 10; round++) begin
      store_group group;
      sector_t sectors[$];
      for (int i = 0; i < 4; i++) sectors.push_back(window_sector(8 * round + i));
      group = byte_group(sectors, round, 4'h8);
      send_groups(groups_of(group));
      wait_written(1000);
      l2_delay_min = 1;
      l2_delay_max = 1;
      offer_gap_percent = 0;
      visible_percent = 100;
      ack_mode = 0;
      for (int k = 0; k < 4; k++) load_burst(k, sectors_of(sectors[k]), 30);
      wait_cycles(5);
      commit_force = 1'b1;
      wait_cycles(1);
      commit_force = 1'b0;
      wait_loads(1000);
      drain_all(2000);
    end
    random_traffic();
    wait_cycles(2000);
    drain_all(8000);
    check_counters("order");
  endtask

  task automatic test_ring();
    bit [31:0] data;
    bit [31:0] previous;
    store_group list[$];
    default_traffic();

    // Right after reset slice 0 allocates from entry 0. One sector takes byte 14 from an old group
    // in entry 0 and from a young one in entry 17, which leaves the tail at 18, so the young byte
    // is found only among the entries below the tail. Entry 15 is then pinned by a stream of loads
    // while status7 is read.
    window_base = 48'h0000_1e70_0000;
    list.push_back(byte_group(sectors_of(window_sector(0)), 14, 4'h1));
    for (int i = 1; i < ENTRIES - 2; i++) list.push_back(byte_group(sectors_of(window_sector(4 * i)), 9, 4'(i)));
    list.push_back(byte_group(sectors_of(window_sector(0)), 14, 4'h2));
    send_groups(list);
    wait_written(4000);
    l2_delay_min = 1;
    l2_delay_max = 1;
    offer_gap_percent = 0;
    load_burst(0, sectors_of(window_sector(0)), 4);
    wait_loads(200);
    load_burst(0, sectors_of(window_sector(60)), 800);
    wait_ring(CONFIG_SETTLE + 2);
    expect_register(SLICE_NODE[0], 7, 32'hffff_ffff, {16'd0, 8'(ENTRIES - 1), 8'd1}, "entries in use and pinned under a load stream");
    if (directed_loads[0].size() == 0) fail("load stream ended before the status read");
    wait_loads(4000);
    drain_all(4000);
    default_traffic();
    window_base = 48'h0000_1234_0000;
    for (int node = 0; node < 5; node++) begin
      for (int addr = 0; addr < 2; addr++) begin
        data = random32();
        ring_write(node, addr, data);
        expect_register(node, addr, 32'hffff_ffff, data, "config read back");
      end
    end

    // back-to-back words on every node and address, with pass-through nodes
    ring_junk = 1'b1;
    for (int i = 0; i < 120; i++) begin
      ring_word word;
      word = new;
      word.word = {chance(85), chance(40), 3'(random_below(8)), 3'(random_below(8)), random32()};
      ring_send(word);
    end
    ring_flush();

    // status writes are ignored
    random_traffic();
    wait_cycles(1000);
    drain_all(8000);
    wait_ring(CONFIG_SETTLE);
    for (int node = 0; node < 5; node++) begin
      for (int addr = 2; addr < 8; addr++) begin
        ring_read(node, addr, previous);
        ring_write(node, addr, ~previous);
        expect_register(node, addr, 32'hffff_ffff, previous, "status after write");
      end
    end
    check_counters("ring");
    for (int node = 0; node < 5; node++) begin
      for (int addr = 0; addr < 2; addr++) begin
        data = config_regs[node][addr];
        expect_register(node, addr, 32'hffff_ffff, data, "config after traffic");
      end
    end

    // descriptors of drained groups, selected through the hub's config0
    begin
      int numbers[$];
      foreach (descriptors[number]) numbers.push_back(number);
      if (numbers.size() < 8) fail($sformatf("only %0d descriptors to check", numbers.size()));
      for (int i = 0; i < 4; i++) check_descriptor(numbers[random_below(numbers.size())], "ring");
    end
  endtask

  // loads on port 0 offered from the given cycles, each younger than every group
  function automatic load_queue port_zero_loads(sector_queue sectors, longint ready_cycles[$]);
    load_queue loads;
    foreach (sectors[i]) begin
      if (!issue_load(0, sectors[i], 1'b1)) bench_bug("no load age free");
      loads.push_back(requests[0][requests[0].size()-1]);
      loads[i].ready_cycle = ready_cycles[i];
    end
    return loads;
  endfunction

  // leave cycles of back-to-back loads on one port, from the load pipeline of the specification
  task automatic check_leave_cycles(load_queue loads, string where);
    longint leave;
    leave = 0;
    foreach (loads[i]) begin
      leave = (loads[i].accept_cycle + 7 > leave ? loads[i].accept_cycle + 7 : leave) + loads[i].passes;
      if (loads[i].leave_cycle != leave)
        fail($sformatf("%s: load %0d of %0d (%0d passes, accepted in cycle %0d) left in cycle %0d, expected %0d",
          where, i + 1, loads.size(), loads[i].passes, loads[i].accept_cycle, loads[i].leave_cycle, leave));
    end
  endtask

  // committed groups of slice 0, sent on dr_ and left unacknowledged
  task automatic drained_unacknowledged(store_group list[$]);
    int waited;
    send_groups(list);
    wait_written(4000);
    commit_force = 1'b1;
    while (!list[list.size()-1].committed) wait_cycles(1);
    commit_force = 1'b0;
    waited = 0;
    while (writes.size() < list.size() && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (writes.size() != list.size()) fail($sformatf("%0d of %0d drain writes sent", writes.size(), list.size()));
  endtask

  task automatic test_acks();
    store_group list[$];
    load_queue loads;
    longint start;
    int room;
    sector_t x_sector;
    default_traffic();
    window_base = 48'h0000_3ac0_0000;
    x_sector = window_sector(0);
    l2_delay_min = 1;
    l2_delay_max = 1;
    offer_gap_percent = 0;
    visible_percent = 100;
    ack_mode = 0;

    // Six acknowledges from the cycle of Q on, while a four-pass load X holds Q in E1. All but
    // the last ride on Q, so W must still leave eight cycles after it was taken.
    ack_budget = 0;
    for (int i = 1; i <= 6; i++) list.push_back(byte_group(sectors_of(window_sector(4 * i)), 9, 4'(i)));
    drained_unacknowledged(list);
    list.delete();
    for (int offset = 0; offset < 4; offset++) list.push_back(byte_group(sectors_of(x_sector), offset, 4'(offset)));
    send_groups(list);
    wait_written(4000);
    start = cycle + 4;
    loads = port_zero_loads('{x_sector, window_sector(40), window_sector(44), window_sector(48), window_sector(52)},
      '{start, start + 1, start + 2, start + 3, start + 8});
    ack_after = loads[3];
    ack_budget = 6;
    wait_loads(200);
    check_leave_cycles(loads, "six acknowledges behind a four-pass load");
    ack_budget = -1;
    drain_all(4000);

    // From two acknowledges on one waiting load Q up to the most that can ride one place. Four
    // four-pass loads and a single-pass one ahead of Q hold it in E1 for twelve cycles, so
    // thirteen acknowledges ride on it. The next load is taken in the cycle before Q leaves E2.
    // The slice is full of drained entries, the four of X first.
    room = 2;
    for (int acks = 2; acks <= room; acks++) begin
      list.delete();
      for (int offset = 0; offset < 4; offset++) list.push_back(byte_group(sectors_of(x_sector), offset, 4'(offset)));
      for (int i = 4; i < ENTRIES; i++) list.push_back(byte_group(sectors_of(window_sector(4 * i)), 9, 4'(i)));
      ack_budget = 0;
      drained_unacknowledged(list);
      start = cycle + 4;
      loads = port_zero_loads('{x_sector, x_sector, x_sector, x_sector, window_sector(196), window_sector(200), window_sector(204)},
        '{start, start + 1, start + 2, start + 3, start + 4, start + 5, start + 1000});
      ack_after = loads[5];
      ack_budget = acks;
      while (loads[5].accept_cycle == 0) wait_cycles(1);
      begin
        longint leave;
        longint e2_cycle;
        // Q leaves E2 when the load ahead of it enters E4
        leave = 0;
        for (int i = 0; i < 5; i++) leave = (loads[i].accept_cycle + 7 > leave ? loads[i].accept_cycle + 7 : leave) + loads[i].passes;
        e2_cycle = leave - 4 - loads[4].passes;
        if (loads[5].accept_cycle + 2 > e2_cycle) e2_cycle = loads[5].accept_cycle + 2;
        loads[6].ready_cycle = e2_cycle - 1;
        if (acks == 2) room = int'(e2_cycle - 1 - loads[5].accept_cycle);
      end
      wait_loads(400);
      check_leave_cycles(loads, $sformatf("%0d acknowledges on one waiting load", acks));
      if (trace) $display("trace %0d: %0d acknowledges, waiting load taken in cycle %0d, next in %0d and left in %0d",
        cycle, acks, loads[5].accept_cycle, loads[6].accept_cycle, loads[6].leave_cycle);
      ack_budget = -1;
      drain_all(4000);
    end
    if (room != 13) fail($sformatf("%0d acknowledges could ride the waiting load, expected 13", room));
    check_counters("acks");
  endtask

  // main

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    rng_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    for (int i = 0; i < test_name.len(); i++) rng_state = rng_state * 64'd31 + 64'(test_name[i]);
    void'(random32());
    ring_phase_ns = real'(random_below(1000)) / 100.0;
    for (int k = 0; k < 4; k++) begin
      ld_valid[k] = 1'b0;
      ld_addr[k] = '0;
      ld_age[k] = '0;
      ld_tag[k] = '0;
      ld_data[k] = '0;
      inject[k] = 0;
    end
    ring_reset_models();
    $display("test %s seed %0d period %0.3f ns ring phase %0.2f ns", test_name, seed, period_ns, ring_phase_ns);
    started = 1'b1;
    start_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "multipass": test_multipass();
      "reset_clk": test_reset_clk();
      "reset_ring": test_reset_ring();
      "protocol": test_protocol();
      "parity": test_parity();
      "capacity": test_capacity();
      "squash": test_squash();
      "onebeat": test_onebeat();
      "intake": test_intake();
      "order": begin
        test_order();
        test_acks();
      end
      "ring": test_ring();
      "acks": test_acks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("loads %0d (hit %0d, multi-pass %0d, across squash %0d), groups drained %0d, writes %0d, squashes %0d, clk cycles %0d",
      stat_loads, stat_hits, stat_multipass, stat_tainted, stat_groups_done, stat_writes, stat_squashes, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    wait (started);
    #(period_ns * 400000.0);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
