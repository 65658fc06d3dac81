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
  logic counted;

  // Events are registered before they count, because some arrive late in the cycle
  // (the parity check of bank data) and a clock gate enable must settle early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= increment;
    end
  end

  stlf_icg u_icg_count (
    .clk     (clk),
    .enable  (counted || !rst_n),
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
