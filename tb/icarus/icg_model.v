// functional model of the kit clock gate: enable latched while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
