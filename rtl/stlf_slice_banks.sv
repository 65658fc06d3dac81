module stlf_slice_banks (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             parity_inject,
  input  logic [4:0]       write_address,
  input  logic [255:0]     write_data,
  input  logic [31:0]      write_mask,
  input  logic [7:0]       read_enable,
  input  logic [7:0][4:0]  read_address,
  output logic [255:0]     read_data,
  output logic [31:0]      parity_error
);

  // write stage, one cycle behind the fragment writer
  logic [4:0]   stage_address;
  logic [31:0]  stage_mask;
  logic [255:0] stage_data;
  logic         stage_clk;

  stlf_icg u_icg_stage (
    .clk     (clk),
    .enable  (|write_mask),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk) begin
    stage_mask <= write_mask;
  end

  always_ff @(posedge stage_clk) begin
    stage_address <= write_address;
    stage_data <= write_data;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [3:0]  byte_mask;
    logic [3:0]  write_parity;
    logic [31:0] bit_mask;
    logic [35:0] word;

    assign byte_mask = stage_mask[4*bank+3:4*bank];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign write_parity[lane] = (^stage_data[32*bank+8*lane+7:32*bank+8*lane]) ^ parity_inject;
      assign bit_mask[8*lane+7:8*lane] = {8{byte_mask[lane]}};
      assign parity_error[4*bank+lane] = (^word[8*lane+7:8*lane]) ^ word[32+lane];
    end

    stlf_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (word),
      .write_enable  (|byte_mask),
      .write_address (stage_address),
      .write_data    ({write_parity, stage_data[32*bank+31:32*bank]}),
      .write_mask    ({byte_mask, bit_mask})
    );

    assign read_data[32*bank+31:32*bank] = word[31:0];
  end

endmodule
