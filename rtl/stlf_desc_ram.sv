module stlf_desc_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram7_128x64 u_macro_lo (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram7_128x64 u_macro_hi (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
