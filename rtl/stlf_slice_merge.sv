module stlf_slice_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         e5_valid,
  input  logic         e5_first,
  input  logic         e5_last,
  input  logic [31:0]  e5_served,
  input  logic [31:0]  e5_hit,
  input  logic [7:0]   e5_tag,
  input  logic [255:0] e5_data,
  input  logic [255:0] bank_data,
  input  logic [31:0]  parity_error,

  output logic         fw_valid,
  output logic [7:0]   fw_tag,
  output logic [255:0] fw_data,
  output logic [31:0]  fw_hit,
  output logic         fw_err
);

  // E5, bank bytes of this pass over the load bytes
  logic         e6_valid;
  logic         e6_first;
  logic         e6_last;
  logic         e6_err;
  logic [31:0]  e6_served;
  logic [31:0]  e6_hit;
  logic [7:0]   e6_tag;
  logic [255:0] e6_data;
  logic [255:0] pass_data;
  logic         e6_clk;
  logic         e6_tag_clk;

  for (genvar lane = 0; lane < 32; lane++) begin : g_pass
    assign pass_data[8*lane+7:8*lane] = e5_served[lane] ? bank_data[8*lane+7:8*lane] : e5_data[8*lane+7:8*lane];
  end

  stlf_icg u_icg_e6 (
    .clk     (clk),
    .enable  (e5_valid),
    .scan_en (scan_en),
    .gclk    (e6_clk)
  );

  stlf_icg u_icg_e6_tag (
    .clk     (clk),
    .enable  (e5_valid && e5_first),
    .scan_en (scan_en),
    .gclk    (e6_tag_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_valid <= 1'b0;
    end else begin
      e6_valid <= e5_valid;
    end
  end

  always_ff @(posedge e6_clk) begin
    e6_first <= e5_first;
    e6_last <= e5_last;
    e6_err <= |(parity_error & e5_served);
    e6_served <= e5_served;
    e6_data <= pass_data;
  end

  always_ff @(posedge e6_tag_clk) begin
    e6_hit <= e5_hit;
    e6_tag <= e5_tag;
  end

  // E6, the output register collects the passes of one load
  logic fw_data_clk;
  logic fw_tag_clk;

  stlf_icg u_icg_fw_data (
    .clk     (clk),
    .enable  (e6_valid),
    .scan_en (scan_en),
    .gclk    (fw_data_clk)
  );

  stlf_icg u_icg_fw_tag (
    .clk     (clk),
    .enable  (e6_valid && e6_first),
    .scan_en (scan_en),
    .gclk    (fw_tag_clk)
  );

  for (genvar lane = 0; lane < 32; lane++) begin : g_merge
    always_ff @(posedge fw_data_clk) begin
      if (e6_first || e6_served[lane]) begin
        fw_data[8*lane+7:8*lane] <= e6_data[8*lane+7:8*lane];
      end
    end
  end

  always_ff @(posedge fw_tag_clk) begin
    fw_hit <= e6_hit;
    fw_tag <= e6_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
      fw_err <= 1'b0;
    end else begin
      fw_valid <= e6_valid && e6_last;
      if (e6_valid) begin
        fw_err <= (fw_err && !e6_first) || e6_err;
      end
    end
  end

endmodule
