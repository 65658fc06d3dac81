module stlf_load_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pin_valid,
  output logic         pin_ready,
  input  logic [47:5]  pin_addr,
  input  logic [7:0]   pin_age,
  input  logic [7:0]   pin_tag,
  input  logic [255:0] pin_data,
  output logic         ld_valid,
  output logic [47:7]  ld_addr,
  output logic [7:0]   ld_age,
  output logic [7:0]   ld_tag,
  output logic [255:0] ld_data,
  input  logic         ld_ready
);

  logic accept;
  logic sector_clk;

  assign accept = pin_valid && pin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
      ld_valid <= 1'b0;
    end else begin
      pin_ready <= ld_ready;
      ld_valid <= accept;
    end
  end

  // The sector register takes the pins in every ready cycle, and ld_valid says whether
  // they held a sector. Gated by the port's valid, the gate copies (clocked about 130 ps
  // ahead of the registers) would leave the input under 250 ps of its 409 ps.
  stlf_icg u_icg_sector (
    .clk     (clk),
    .enable  (pin_ready),
    .scan_en (scan_en),
    .gclk    (sector_clk)
  );

  // bits [6:5] name the port, so they are not carried
  always_ff @(posedge sector_clk) begin
    ld_addr <= pin_addr[47:7];
    ld_age <= pin_age;
    ld_tag <= pin_tag;
    ld_data <= pin_data;
  end

endmodule
