module stlf_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 19;
  localparam int WATCHDOG_CYCLES = 20000;

  real period_ns = 0.909;
  real ring_period_ns = 10.0;
  string test_name = "acknowledge";

  typedef bit [47:7] sector_t;

  // slice ports

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic frag_valid = 1'b0;
  wire frag_ready;
  logic [1:0] frag_kind = '0;
  logic [47:7] frag_addr = '0;
  logic [7:0] frag_age = '0;
  logic [31:0] frag_mask = '0;
  logic [255:0] frag_data = '0;

  wire rep_valid;
  wire rep_squash;
  wire [7:0] rep_age;
  wire [5:0] rep_count;
  wire rep_err;

  logic ld_valid = 1'b0;
  logic [47:7] ld_addr = '0;
  logic [7:0] ld_age = '0;
  logic [7:0] ld_tag = '0;
  logic [255:0] ld_data = '0;
  logic ld_ack = 1'b0;
  wire ld_ready;

  wire fw_valid;
  wire [7:0] fw_tag;
  wire [255:0] fw_data;
  wire [31:0] fw_hit;
  wire fw_err;

  logic drd_req = 1'b0;
  wire drd_valid;
  wire [47:7] drd_addr;
  wire [31:0] drd_mask;
  wire [255:0] drd_data;
  wire drd_err;

  logic [39:0] ring_in = '0;
  wire [39:0] ring_out;

  stlf_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .node_id    (3'd0),
    .frag_valid (frag_valid),
    .frag_ready (frag_ready),
    .frag_kind  (frag_kind),
    .frag_addr  (frag_addr),
    .frag_age   (frag_age),
    .frag_mask  (frag_mask),
    .frag_data  (frag_data),
    .rep_valid  (rep_valid),
    .rep_squash (rep_squash),
    .rep_age    (rep_age),
    .rep_count  (rep_count),
    .rep_err    (rep_err),
    .ld_valid   (ld_valid),
    .ld_addr    (ld_addr),
    .ld_age     (ld_age),
    .ld_tag     (ld_tag),
    .ld_data    (ld_data),
    .ld_ack     (ld_ack),
    .ld_ready   (ld_ready),
    .fw_valid   (fw_valid),
    .fw_tag     (fw_tag),
    .fw_data    (fw_data),
    .fw_hit     (fw_hit),
    .fw_err     (fw_err),
    .drd_req    (drd_req),
    .drd_valid  (drd_valid),
    .drd_addr   (drd_addr),
    .drd_mask   (drd_mask),
    .drd_data   (drd_data),
    .drd_err    (drd_err),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // reporting

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR clk %0d: %s", cycle, message);
  endfunction

  longint unsigned rng_state = 64'h2545f4914f6cdd1d;

  function automatic bit [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i+:32] = random32();
    return value;
  endfunction

  function automatic bit [255:0] byte_mask(bit [31:0] mask);
    bit [255:0] value;
    for (int b = 0; b < 32; b++) value[8*b+:8] = {8{mask[b]}};
    return value;
  endfunction

  function automatic bit is_older(bit [7:0] group_age, bit [7:0] load_age);
    bit [7:0] distance;
    distance = load_age - group_age;
    return distance >= 8'd1 && distance <= 8'd128;
  endfunction

  // entry model, in allocation order

  typedef struct {
    sector_t sector;
    bit [7:0] age;
    bit [31:0] mask;
    bit [255:0] data;
    bit err;
    bit freed;
  } entry_t;

  entry_t entries[$];
  int drained = 0;
  int acked = 0;
  bit group_err = 1'b0;
  int group_entries = 0;

  typedef struct {
    bit [7:0] tag;
    bit [255:0] data;
    bit [31:0] hit;
    string what;
  } forward_t;

  forward_t forwards[$];
  bit [7:0] tag_next = 8'd0;

  typedef struct {
    bit [7:0] age;
    bit [5:0] count;
    bit err;
  } report_t;

  report_t reports[$];

  // clocks

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
  end

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle++;

  // output checks, sampled a little after each edge

  always @(posedge clk) begin
    #(period_ns * 0.2);
    if (rst_n && cycle > 8) begin
      if (fw_valid) check_forward();
      if (rep_valid) check_report();
      if (drd_valid) check_answer();
    end
  end

  task automatic check_forward();
    forward_t expect_forward;
    if (forwards.size() == 0) begin
      fail($sformatf("fw_valid tag %0d with no load outstanding", fw_tag));
      return;
    end
    expect_forward = forwards.pop_front();
    if (fw_tag != expect_forward.tag) fail($sformatf("%s: fw_tag %0d, expected %0d", expect_forward.what, fw_tag, expect_forward.tag));
    if (fw_hit != expect_forward.hit) fail($sformatf("%s: fw_hit %h, expected %h", expect_forward.what, fw_hit, expect_forward.hit));
    if (fw_data != expect_forward.data) fail($sformatf("%s: fw_data %h, expected %h", expect_forward.what, fw_data, expect_forward.data));
    if (fw_err) fail($sformatf("%s: fw_err with parity inject off", expect_forward.what));
  endtask

  task automatic check_report();
    report_t expect_report;
    if (reports.size() == 0) begin
      fail($sformatf("rep_valid age %0d with no end mark sent", rep_age));
      return;
    end
    expect_report = reports.pop_front();
    if (rep_squash) fail($sformatf("report of group %0d has rep_squash set", rep_age));
    if (rep_age != expect_report.age) fail($sformatf("rep_age %0d, expected %0d", rep_age, expect_report.age));
    if (rep_count != expect_report.count) fail($sformatf("group %0d: rep_count %0d, expected %0d", rep_age, rep_count, expect_report.count));
    if (rep_err != expect_report.err) fail($sformatf("group %0d: rep_err %0d, expected %0d", rep_age, rep_err, expect_report.err));
  endtask

  task automatic check_answer();
    entry_t entry;
    if (drained >= entries.size()) begin
      fail($sformatf("drd_valid %h with no read outstanding", drd_addr));
      return;
    end
    entry = entries[drained];
    drained++;
    if (drd_addr != entry.sector) fail($sformatf("drain answer %0d: drd_addr %h, expected %h", drained, drd_addr, entry.sector));
    if (drd_mask != entry.mask) fail($sformatf("drain answer %h: drd_mask %h, expected %h", entry.sector, drd_mask, entry.mask));
    if (drd_data != entry.data) fail($sformatf("drain answer %h: drd_data %h, expected %h", entry.sector, drd_data, entry.data));
    if (drd_err != entry.err) fail($sformatf("drain answer %h: drd_err %0d, expected %0d", entry.sector, drd_err, entry.err));
  endtask

  // drivers, each step starts a little after an edge

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic send_fragment(bit [1:0] kind, sector_t sector, bit [7:0] age, bit [31:0] mask, bit [255:0] data);
    int waited;
    frag_valid = 1'b1;
    frag_kind = kind;
    frag_addr = sector;
    frag_age = age;
    frag_mask = mask;
    frag_data = data;
    waited = 0;
    while (!frag_ready) begin
      step();
      if (++waited > 200) begin
        fail("frag_ready stays low");
        break;
      end
    end
    step();
    frag_valid = 1'b0;
    frag_data = random256();
  endtask

  // a data fragment updates the open group's entry of its sector, or allocates one
  task automatic write_fragment(sector_t sector, bit [7:0] age, bit [31:0] mask);
    bit [255:0] data;
    int found;
    data = random256();
    send_fragment(2'd0, sector, age, mask, data);
    found = -1;
    foreach (entries[i]) if (!entries[i].freed && entries[i].sector == sector && entries[i].age == age) found = i;
    if (found >= 0) begin
      entries[found].mask |= mask;
      entries[found].data = (entries[found].data & ~byte_mask(mask)) | (data & byte_mask(mask));
    end else if (group_entries == ENTRIES) begin
      group_err = 1'b1;
    end else begin
      entry_t entry;
      entry.sector = sector;
      entry.age = age;
      entry.mask = mask;
      entry.data = data & byte_mask(mask);
      entry.err = 1'b0;
      entry.freed = 1'b0;
      entries.push_back(entry);
      group_entries++;
    end
  endtask

  task automatic end_group(bit [7:0] age);
    report_t report;
    report.age = age;
    report.count = 6'(group_entries);
    report.err = group_err;
    if (group_err) foreach (entries[i]) if (entries[i].age == age) entries[i].err = 1'b1;
    reports.push_back(report);
    send_fragment(2'd1, '0, age, '0, '0);
    group_entries = 0;
    group_err = 1'b0;
  endtask

  // the merge rule of the interface specification, with parity inject off
  task automatic load(sector_t sector, bit [7:0] age, string what);
    forward_t expect_forward;
    bit [255:0] memory;
    bit [31:0] claimed;
    int waited;
    memory = random256();
    claimed = '0;
    expect_forward.data = memory;
    for (int i = entries.size() - 1; i >= 0; i--) begin
      bit [31:0] take;
      if (entries[i].freed || entries[i].sector != sector || !is_older(entries[i].age, age)) continue;
      take = entries[i].mask & ~claimed;
      expect_forward.data = (expect_forward.data & ~byte_mask(take)) | (entries[i].data & byte_mask(take));
      claimed |= take;
    end
    expect_forward.hit = claimed;
    expect_forward.tag = tag_next;
    expect_forward.what = what;
    waited = 0;
    while (!ld_ready) begin
      step();
      if (++waited > 200) begin
        fail("ld_ready stays low");
        break;
      end
    end
    forwards.push_back(expect_forward);
    ld_valid = 1'b1;
    ld_addr = sector;
    ld_age = age;
    ld_tag = tag_next;
    ld_data = memory;
    tag_next++;
    step();
    ld_valid = 1'b0;
    ld_data = random256();
  endtask

  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    while (forwards.size() > 0 || reports.size() > 0) begin
      step();
      if (++waited > 500) begin
        fail($sformatf("%s: %0d sectors and %0d reports still outstanding", what, forwards.size(), reports.size()));
        forwards.delete();
        reports.delete();
        break;
      end
    end
    step(4);
  endtask

  task automatic drain(int count);
    int first;
    int waited;
    first = drained;
    for (int i = 0; i < count; i++) begin
      drd_req = 1'b1;
      step();
      drd_req = 1'b0;
      waited = 0;
      while (drained < first + i + 1) begin
        step();
        if (++waited > 100) begin
          fail($sformatf("drain read %0d not answered", i));
          return;
        end
      end
    end
  endtask

  // each acknowledge frees the oldest entry that has not been freed
  task automatic acknowledge(int count);
    for (int i = 0; i < count; i++) begin
      ld_ack = 1'b1;
      step();
      ld_ack = 1'b0;
      entries[acked].freed = 1'b1;
      acked++;
    end
    step(4);
  endtask

  // acknowledge with no entry valid, which the slice ignores
  task automatic stray_acknowledge();
    foreach (entries[i]) if (!entries[i].freed) fail("bench: stray acknowledge with an entry valid");
    ld_ack = 1'b1;
    step();
    ld_ack = 1'b0;
    step(4);
  endtask

  task automatic load_all(bit [7:0] age, string what);
    foreach (entries[i]) load(entries[i].sector, age, what);
    wait_idle(what);
  endtask

  // test

  sector_t base = sector_t'(48'h0000_5a1c_e000 >> 7);

  task automatic test_acknowledge();
    bit [7:0] age;

    // stray acknowledge straight after reset
    stray_acknowledge();

    // one group of three sectors with a coalesce
    age = 8'd40;
    write_fragment(base + 0, age, 32'h0000_00ff);
    write_fragment(base + 1, age, 32'hf0f0_0000);
    write_fragment(base + 0, age, 32'h00ff_0f00);
    write_fragment(base + 2, age, 32'hffff_ffff);
    end_group(age);
    wait_idle("group written");
    load_all(age + 8'd1, "younger load");
    load(base + 1, age, "load of the group's own age");
    load(base + 3, age + 8'd1, "load of an unwritten sector");
    wait_idle("group loads");

    // drain, then free one entry at a time
    drain(3);
    wait_idle("group drained");
    for (int i = 0; i < 3; i++) begin
      acknowledge(1);
      load_all(age + 8'd1, $sformatf("load after acknowledge %0d", i + 1));
    end

    // stray acknowledge with the head in mid queue
    stray_acknowledge();

    // capacity violation, the last fragment dropped
    age = 8'd41;
    for (int i = 0; i <= ENTRIES; i++) write_fragment(base + sector_t'(8 + i), age, random32() | 32'h1);
    end_group(age);
    wait_idle("capacity group written");
    load(base + 8, age + 8'd1, "load of the capacity group's first sector");
    load(base + sector_t'(8 + ENTRIES), age + 8'd1, "load of the dropped sector");
    wait_idle("capacity group loads");
    drain(ENTRIES);
    wait_idle("capacity group drained");
    acknowledge(ENTRIES - 1);
    load_all(age + 8'd1, "load with one entry left");
    acknowledge(1);
    load_all(age + 8'd1, "load with every entry freed");
  endtask

  initial begin
    #1;
    $display("test %s period %0.3f ns", test_name, period_ns);

    // both resets together, longer than their minimum lengths of 16 clk and 8 ring_clk cycles
    step(100);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    step(12);
    if (!ld_ready || !frag_ready) fail("ld_ready or frag_ready low after reset");

    if (test_name == "acknowledge") test_acknowledge();
    else fail($sformatf("unknown test %s", test_name));

    step(20);
    if (forwards.size() > 0 || reports.size() > 0 || drained != entries.size())
      fail($sformatf("outstanding at the end: %0d sectors, %0d reports, %0d of %0d entries drained", forwards.size(), reports.size(), drained, entries.size()));
    $display("entries %0d, drained %0d, acknowledged %0d, clk cycles %0d", entries.size(), drained, acked, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
