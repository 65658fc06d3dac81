module stlf_ring_node_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ring_clk runs a little off 10 ns so that its phase against clk drifts through the run
  localparam real PERIOD = 0.909;
  localparam real RING_PERIOD = 10.013;
  localparam int RESETS = 540;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [39:0] ring_in = '0;
  wire [39:0] ring_out;
  wire [63:0] config_out;
  logic [191:0] status_in;
  logic [28:0] count = '0;

  stlf_ring_node dut (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    (3'd2),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .clk        (clk),
    .rst_n      (rst_n),
    .config_out (config_out),
    .status_in  (status_in),
    .scan_en    (1'b0)
  );

  always #(PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // every status word carries its address and the same count
  always @(posedge clk) count <= count + 29'd1;

  for (genvar word = 0; word < 6; word++) begin : g_status
    assign status_in[32*word+:32] = {3'(word + 2), count};
  end

  int errors = 0;
  bit watch = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // hold and copy load times of both crossings
  realtime status_hold_time = -1.0e6;
  realtime status_copy_time = -1.0e6;
  realtime config_hold_time = -1.0e6;
  realtime config_out_time = -1.0e6;
  realtime closest = 1.0e6;
  int status_copies = 0;

  function automatic void check_gap(realtime gap, string what);
    if (watch && gap < closest) closest = gap;
    if (watch && gap <= PERIOD) fail($sformatf("%s %0.3f ns apart", what, gap));
  endfunction

  always @(posedge dut.status_hold_clk) begin
    check_gap($realtime - status_copy_time, "status_copy then status_hold loaded");
    status_hold_time = $realtime;
  end

  always @(posedge dut.status_copy_clk) begin
    if (dut.ring_rst_n) begin
      check_gap($realtime - status_hold_time, "status_hold then status_copy loaded");
      status_copy_time = $realtime;
      status_copies++;
    end
  end

  always @(posedge dut.config_hold_clk) begin
    check_gap($realtime - config_out_time, "config_out then config_hold loaded");
    config_hold_time = $realtime;
  end

  always @(posedge dut.config_out_clk) begin
    if (dut.rst_n) begin
      check_gap($realtime - config_hold_time, "config_hold then config_out loaded");
      config_out_time = $realtime;
    end
  end

  // status reads, one a ring cycle, answered on ring_out one cycle later
  bit [39:0] sent = '0;
  logic [28:0] last_read = '0;
  int reads = 0;

  always @(posedge ring_clk) begin
    #1.0;
    if (watch && sent[39]) begin
      if (ring_out[39:32] != sent[39:32]) fail($sformatf("read %h came back as %h", sent, ring_out));
      else if (ring_out[31:29] != sent[34:32]) fail($sformatf("status read addr %0d returned word %h", sent[34:32], ring_out[31:0]));
      else if (ring_out[28:0] < last_read || ring_out[28:0] > count) fail($sformatf("status read %0d after %0d, count %0d", ring_out[28:0], last_read, count));
      else begin
        last_read = ring_out[28:0];
        reads++;
      end
    end
    sent = {1'b1, 1'b0, 3'd2, 3'(2 + $urandom_range(5)), 32'(0)};
    ring_in = sent;
  end

  initial begin
    repeat (12) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (200) @(posedge clk);
    watch = 1'b1;

    // each reset one clk cycle later against the handshake than the one before
    for (int k = 0; k < RESETS; k++) begin
      repeat (110 + k % 60) @(posedge clk);
      #0.1 rst_n = 1'b0;
      repeat (16 + (k / 60) % 9) @(posedge clk);
      #0.1 rst_n = 1'b1;
    end
    repeat (200) @(posedge clk);

    $display("%0d resets, %0d status copies, %0d status reads, closest loads %0.3f ns apart", RESETS, status_copies, reads, closest);
    if (status_copies < RESETS || reads < RESETS) fail("too few copies or reads");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
