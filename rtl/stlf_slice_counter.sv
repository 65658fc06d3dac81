module stlf_slice_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] value
);

  logic count_clk;

  stlf_icg u_icg_count (
    .clk     (clk),
    .enable  (increment || !rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value + 1'b1;
    end
  end

endmodule
