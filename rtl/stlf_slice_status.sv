module stlf_slice_status #(
  parameter int ENTRIES = 19
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load_event,
  input  logic               extra_pass_event,
  input  logic               drain_parity_event,
  input  logic               forward_parity_event,
  input  logic               overflow_event,
  input  logic               coalesce_event,
  input  logic               written_event,
  input  logic [5:0]         occupancy,
  input  logic [ENTRIES-1:0] pin,
  output logic [191:0]       status
);

  logic [31:0] loads;
  logic [31:0] extra_passes;
  logic [15:0] drain_parity_errors;
  logic [15:0] forward_parity_errors;
  logic [15:0] overflows;
  logic [15:0] coalesces;
  logic [31:0] written;

  stlf_slice_counter #(.WIDTH(32)) u_loads (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (load_event),
    .value     (loads)
  );

  stlf_slice_counter #(.WIDTH(32)) u_extra_passes (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (extra_pass_event),
    .value     (extra_passes)
  );

  stlf_slice_counter #(.WIDTH(16)) u_drain_parity_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (drain_parity_event),
    .value     (drain_parity_errors)
  );

  stlf_slice_counter #(.WIDTH(16)) u_forward_parity_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (forward_parity_event),
    .value     (forward_parity_errors)
  );

  stlf_slice_counter #(.WIDTH(16)) u_overflows (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (overflow_event),
    .value     (overflows)
  );

  stlf_slice_counter #(.WIDTH(16)) u_coalesces (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (coalesce_event),
    .value     (coalesces)
  );

  stlf_slice_counter #(.WIDTH(32)) u_written (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (written_event),
    .value     (written)
  );

  // pinned entry count, adder tree registered for the status copy
  logic [31:0]      pin_leaf;
  logic [15:0][1:0] sum1;
  logic [7:0][2:0]  sum2;
  logic [3:0][3:0]  sum3;
  logic [1:0][4:0]  sum4;
  logic [5:0]       pinned;

  assign pin_leaf = 32'(pin);

  for (genvar node = 0; node < 16; node++) begin : g_sum1
    assign sum1[node] = 2'(pin_leaf[2*node]) + 2'(pin_leaf[2*node+1]);
  end

  for (genvar node = 0; node < 8; node++) begin : g_sum2
    assign sum2[node] = 3'(sum1[2*node]) + 3'(sum1[2*node+1]);
  end

  for (genvar node = 0; node < 4; node++) begin : g_sum3
    assign sum3[node] = 4'(sum2[2*node]) + 4'(sum2[2*node+1]);
  end

  for (genvar node = 0; node < 2; node++) begin : g_sum4
    assign sum4[node] = 5'(sum3[2*node]) + 5'(sum3[2*node+1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pinned <= '0;
    end else begin
      pinned <= 6'(sum4[0]) + 6'(sum4[1]);
    end
  end

  assign status = {16'd0, 2'd0, occupancy, 2'd0, pinned, written, overflows, coalesces, drain_parity_errors, forward_parity_errors, extra_passes, loads};

endmodule
