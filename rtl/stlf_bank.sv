module stlf_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [35:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [35:0] write_data,
  input  logic [35:0] write_mask
);

  logic [45:0] macro_read_data;

  // bits [45:36] are written 0 with every write and never read
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({10'b0, write_data}),
    .wmask_in  ({10'h3ff, write_mask})
  );

  assign read_data = macro_read_data[35:0];

endmodule
