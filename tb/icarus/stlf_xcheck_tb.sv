`timescale 1ns / 1ps

module stlf_xcheck_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [103:0] scan_in = 104'd0;
  wire [103:0] scan_out;
  reg [39:0] ring_in = 40'd0;
  wire [39:0] ring_out;

  reg st_valid = 1'b0;
  wire st_ready;
  reg [7:0] st_age = 8'd0;
  reg [47:0] st_addr = 48'd0;
  reg [31:0] st_stride = 32'd8;
  reg [2:0] st_size = 3'd7;
  reg [1:0] st_count = 2'd3;
  reg st_last = 1'b0;
  reg [3:0] st_attr = 4'd5;
  reg [255:0] st_data = {8{32'h5a3c_0f96}};
  reg st_commit = 1'b0;
  reg st_squash = 1'b0;
  reg [7:0] st_squash_age = 8'd0;
  wire st_written;
  wire [7:0] st_written_age;
  wire st_done;
  wire st_squash_done;

  reg [3:0] ld_valid = 4'd0;
  wire [3:0] ld_ready;
  reg [42:0] ld_addr [0:3];
  reg [7:0] ld_age = 8'd1;
  reg [7:0] ld_tag = 8'd0;
  reg [255:0] ld_data = {8{32'h1234_5678}};
  wire [3:0] fw_valid;
  wire [3:0] fw_err;

  wire dr_valid;
  reg dr_ready = 1'b0;
  reg dr_ack = 1'b0;
  wire [3:0] dr_attr;
  wire dr_err;

  stlf dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .ring_in(ring_in), .ring_out(ring_out),
    .st_valid(st_valid), .st_ready(st_ready), .st_age(st_age), .st_addr(st_addr),
    .st_stride(st_stride), .st_size(st_size), .st_count(st_count), .st_last(st_last),
    .st_attr(st_attr), .st_data(st_data), .st_commit(st_commit), .st_squash(st_squash),
    .st_squash_age(st_squash_age), .st_written(st_written), .st_written_age(st_written_age),
    .st_done(st_done), .st_squash_done(st_squash_done),
    .ld0_valid(ld_valid[0]), .ld0_ready(ld_ready[0]), .ld0_addr(ld_addr[0]), .ld0_age(ld_age), .ld0_tag(ld_tag), .ld0_data(ld_data),
    .ld1_valid(ld_valid[1]), .ld1_ready(ld_ready[1]), .ld1_addr(ld_addr[1]), .ld1_age(ld_age), .ld1_tag(ld_tag), .ld1_data(ld_data),
    .ld2_valid(ld_valid[2]), .ld2_ready(ld_ready[2]), .ld2_addr(ld_addr[2]), .ld2_age(ld_age), .ld2_tag(ld_tag), .ld2_data(ld_data),
    .ld3_valid(ld_valid[3]), .ld3_ready(ld_ready[3]), .ld3_addr(ld_addr[3]), .ld3_age(ld_age), .ld3_tag(ld_tag), .ld3_data(ld_data),
    .fw0_valid(fw_valid[0]), .fw0_tag(), .fw0_data(), .fw0_hit(), .fw0_err(fw_err[0]),
    .fw1_valid(fw_valid[1]), .fw1_tag(), .fw1_data(), .fw1_hit(), .fw1_err(fw_err[1]),
    .fw2_valid(fw_valid[2]), .fw2_tag(), .fw2_data(), .fw2_hit(), .fw2_err(fw_err[2]),
    .fw3_valid(fw_valid[3]), .fw3_tag(), .fw3_data(), .fw3_hit(), .fw3_err(fw_err[3]),
    .dr_valid(dr_valid), .dr_ready(dr_ready), .dr_addr(), .dr_mask(), .dr_data(),
    .dr_attr(dr_attr), .dr_err(dr_err), .dr_ack(dr_ack)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  integer errors = 0;
  integer checked = 0;
  integer ring_checked = 0;
  reg clk_check = 1'b0;
  reg ring_check = 1'b0;
  wire [10:0] control = {st_ready, st_written, st_done, st_squash_done, ld_ready, fw_valid, dr_valid};

  // sample just before each rising edge
  always @(posedge clk) begin
    if (clk_check) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR %0t: control output unknown: st_ready %b st_written %b st_done %b st_squash_done %b ld_ready %b fw_valid %b dr_valid %b",
            $time, st_ready, st_written, st_done, st_squash_done, ld_ready, fw_valid, dr_valid);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_check) begin
      ring_checked = ring_checked + 1;
      if (^ring_out[39] === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("ERROR %0t: ring_out valid bit unknown", $time);
      end
    end
  end

  integer written_seen = 0;
  integer forwarded_seen = 0;
  integer drained_seen = 0;
  always @(posedge clk) begin
    if (st_written === 1'b1) written_seen = written_seen + 1;
    if (fw_valid[0] === 1'b1) forwarded_seen = forwarded_seen + 1;
    if (dr_valid === 1'b1 && dr_ready) drained_seen = drained_seen + 1;
  end

  // L2 side: take every write and acknowledge it two cycles later
  reg [1:0] ack_pipe = 2'd0;
  always @(posedge clk) begin
    ack_pipe <= {ack_pipe[0], dr_valid === 1'b1 && dr_ready};
    dr_ack <= #0.1 ack_pipe[1];
  end

  task cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task send_beat(input [47:0] addr, input last);
    begin
      @(posedge clk);
      #0.1;
      st_valid = 1'b1;
      st_addr = addr;
      st_last = last;
      @(posedge clk);
      while (st_ready !== 1'b1) @(posedge clk);
      #0.1;
      st_valid = 1'b0;
    end
  endtask

  integer k;

  initial begin
    #5000;
    $display("ERROR watchdog: traffic did not complete");
    $display("XCHECK FAIL %0d errors", errors + 1);
    $finish;
  end

  initial begin
    for (k = 0; k < 4; k = k + 1) ld_addr[k] = {41'h0000_0123_400, k[1:0]};

    // both resets at their minimum length, clocks running
    fork
      begin
        repeat (16) @(posedge clk);
        #0.1 rst_n = 1'b1;
        clk_check = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #1.0 ring_rst_n = 1'b1;
        ring_check = 1'b1;
      end
    join

    // a little traffic through every path
    cycles(20);
    send_beat(48'h0000_0123_4000, 1'b0);
    send_beat(48'h0000_0123_4020, 1'b1);
    cycles(40);
    #0.1;
    ld_valid = 4'hf;
    cycles(1);
    while (ld_ready !== 4'hf) cycles(1);
    #0.1;
    ld_valid = 4'h0;
    st_commit = 1'b1;
    dr_ready = 1'b1;
    cycles(1);
    #0.1;
    st_commit = 1'b0;
    @(posedge ring_clk);
    #1.0 ring_in = {1'b1, 1'b0, 3'd2, 3'd3, 32'd0};
    @(posedge ring_clk);
    #1.0 ring_in = 40'd0;
    cycles(300);

    if (written_seen == 0 || forwarded_seen == 0 || drained_seen == 0) begin
      errors = errors + 1;
      $display("ERROR traffic incomplete: %0d written, %0d forwarded, %0d drain writes", written_seen, forwarded_seen, drained_seen);
    end
    if (checked < 300 || ring_checked < 20) begin
      errors = errors + 1;
      $display("ERROR only %0d clk and %0d ring_clk cycles checked", checked, ring_checked);
    end
    if (errors == 0) $display("XCHECK PASS %0d clk cycles, %0d ring_clk cycles", checked, ring_checked);
    else $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule
