`timescale 1ns/10ps

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int MAX_SHIFTS = 4096;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             ring_rst_n = 1'b1;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain table from the netlist trace: index, flops, inverted, clock (1 = ring_clk)
  int  length [PORTS];
  bit  inverted [PORTS];
  bit  on_ring [PORTS];
  bit  present [PORTS];
  bit  driven [PORTS][MAX_SHIFTS];
  logic observed [PORTS][MAX_SHIFTS];
  int  failures = 0;
  int  checked = 0;
  int  check_bits = 128;
  integer seed = 1;

  task automatic read_chains();
    string path;
    int file, chain, flops, invert, ring;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SHIFT FAIL no chain table given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SHIFT FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d\n", chain, flops, invert, ring) == 4) begin
      if (chain >= 0 && chain < PORTS) begin
        present[chain] = 1'b1;
        length[chain] = flops;
        inverted[chain] = invert[0];
        on_ring[chain] = ring[0];
      end
    end
    $fclose(file);
  endtask

  // One shift cycle of 10 ns per enabled clock. Inputs change and outputs are
  // sampled with both clocks low, clk rises at 1 ns and ring_clk at 4 ns.
  task automatic shift(input int shifts, input bit use_clk, input bit use_ring, input string phase);
    int errors [PORTS];
    int unknown [PORTS];
    int first [PORTS];
    bit expected;
    for (int c = 0; c < PORTS; c++) begin
      errors[c] = 0;
      unknown[c] = 0;
      first[c] = -1;
    end
    for (int s = 0; s < shifts; s++) begin
      for (int c = 0; c < PORTS; c++) begin
        if ((on_ring[c] && use_ring) || (!on_ring[c] && use_clk)) begin
          observed[c][s] = scan_out[c];
          driven[c][s] = $random(seed);
          scan_in[c] = driven[c][s];
        end
      end
      #1;
      if (use_clk) clk = 1'b1;
      #3;
      if (use_ring) ring_clk = 1'b1;
      #2;
      clk = 1'b0;
      #3;
      ring_clk = 1'b0;
      #1;
    end

    for (int c = 0; c < PORTS; c++) begin
      if (!present[c] || !((on_ring[c] && use_ring) || (!on_ring[c] && use_clk))) continue;
      for (int s = length[c]; s < shifts; s++) begin
        expected = driven[c][s - length[c]] ^ inverted[c];
        checked++;
        if (observed[c][s] !== expected) begin
          if (observed[c][s] !== 1'b0 && observed[c][s] !== 1'b1) unknown[c]++;
          errors[c]++;
          if (first[c] < 0) first[c] = s;
        end
      end
      if (errors[c] != 0) begin
        failures++;
        $display("chain %0d FAIL in %s: %0d of %0d bits wrong (%0d unknown), first after %0d shifts, %s",
                 c, phase, errors[c], shifts - length[c], unknown[c], first[c], measured(c, shifts));
      end
    end
  endtask

  // the shift count after which the output follows the input, for the failure message
  function automatic string measured(input int c, input int shifts);
    string result;
    string sense;
    bit match;
    bit found;
    found = 1'b0;
    result = $sformatf("the pattern never returns (netlist %0d)", length[c]);
    for (int lag = 0; lag < shifts - 16 && !found; lag++) begin
      for (int polarity = 0; polarity < 2 && !found; polarity++) begin
        match = 1'b1;
        for (int s = lag; s < shifts && match; s++) begin
          if (observed[c][s] !== (driven[c][s - lag] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          found = 1'b1;
          sense = polarity ? "inverted" : "as sent";
          result = $sformatf("the pattern returns %s after %0d shifts (netlist %0d)", sense, lag, length[c]);
        end
      end
    end
    return result;
  endfunction

  initial begin
    int longest_clk, longest_ring, chains;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("check_bits=%d", check_bits));
    read_chains();

    longest_clk = 0;
    longest_ring = 0;
    chains = 0;
    for (int c = 0; c < PORTS; c++) begin
      if (!present[c]) begin
        failures++;
        $display("chain %0d FAIL: not in the chain table", c);
        continue;
      end
      chains++;
      if (on_ring[c] && length[c] > longest_ring) longest_ring = length[c];
      if (!on_ring[c] && length[c] > longest_clk) longest_clk = length[c];
    end
    if (longest_clk + check_bits > MAX_SHIFTS || longest_ring + check_bits > MAX_SHIFTS) begin
      $display("SHIFT FAIL chains longer than the testbench holds");
      $finish;
    end

    // both clocks as in mode shift, then each clock alone
    shift((longest_clk > longest_ring ? longest_clk : longest_ring) + check_bits, 1'b1, 1'b1, "both clocks");
    shift(longest_clk + check_bits, 1'b1, 1'b0, "clk alone");
    shift(longest_ring + check_bits, 1'b0, 1'b1, "ring_clk alone");

    if (failures == 0 && chains == PORTS)
      $display("SHIFT PASS %0d chains, %0d bits compared", chains, checked);
    else
      $display("SHIFT FAIL %0d failures in %0d chains, %0d bits compared", failures, chains, checked);
    $finish;
  end

endmodule
