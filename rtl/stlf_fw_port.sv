module stlf_fw_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fw_valid,
  input  logic [7:0]   fw_tag,
  input  logic [255:0] fw_data,
  input  logic [31:0]  fw_hit,
  input  logic         fw_err,
  output logic         pin_valid,
  output logic [7:0]   pin_tag,
  output logic [255:0] pin_data,
  output logic [31:0]  pin_hit,
  output logic         pin_err
);

  logic sector_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fw_valid;
    end
  end

  stlf_icg u_icg_sector (
    .clk     (clk),
    .enable  (fw_valid),
    .scan_en (scan_en),
    .gclk    (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    pin_tag <= fw_tag;
    pin_data <= fw_data;
    pin_hit <= fw_hit;
    pin_err <= fw_err;
  end

endmodule
