module stlf_ring_hub (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [39:0]  ring_in,
  output logic [39:0]  ring_out,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   error_events,
  input  logic         stray_ack,
  input  logic [7:0]   next_age,
  input  logic [7:0]   oldest_age,
  input  logic [127:0] descriptor,
  output logic [6:0]   descriptor_group
);

  logic [15:0] error_count;
  logic [15:0] stray_count;
  logic [2:0]  error_step;

  // The events come from the end of the intake's group tracker, so they are registered before
  // the count. The status copy crosses to ring_clk anyway, and the extra cycle is not visible.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_step <= '0;
      error_count <= '0;
      stray_count <= '0;
    end else begin
      error_step <= error_events;
      error_count <= error_count + {13'd0, error_step};
      stray_count <= stray_count + {15'd0, stray_ack};
    end
  end

  logic [7:0]   in_flight;
  logic [63:0]  config_out;
  logic [191:0] status;

  assign in_flight = next_age - oldest_age;
  assign status = {descriptor, 8'd0, in_flight, next_age, oldest_age, stray_count, error_count};
  assign descriptor_group = config_out[6:0];

  stlf_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    (3'd2),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .clk        (clk),
    .rst_n      (rst_n),
    .config_out (config_out),
    .status_in  (status),
    .scan_en    (scan_en)
  );

endmodule
