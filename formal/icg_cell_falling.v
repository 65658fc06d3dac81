// Clock gate for proofs of the whole top, whose gated flops feed their own enables. The latch
// of icg_cell.v gives the formal model a loop through the enable and the gated clock. Here the
// enable is taken at the falling edge, which is the latch's value at the next rising edge while
// every input changes at rising edges only. The first enable is free.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enable_sampled;

  always @(negedge CLK) begin
    enable_sampled <= ENA | SE;
  end

  assign GCLK = CLK & enable_sampled;

endmodule
