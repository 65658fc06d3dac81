// Both answer errors of slice 3, with and without the entries' capacity flags, travel through
// one copy of the top's drain, and dr_err must be the same for both in every cycle. The cuts
// that leave parts of the block free are made in drain_error.sby. Inputs are registered on clk,
// and rst_n at the pin stays low for at least MIN_RESET cycles, from power-up on.
module drain_error_proof #(
  parameter int MIN_RESET = 16
) (
  input logic         clk,
  input logic         free_rst_n,
  input logic [707:0] free_inputs
);

  logic         rst_n;
  logic [707:0] inputs;

  always_ff @(posedge clk) begin
    rst_n <= free_rst_n;
    inputs <= free_inputs;
  end

  // reset length at the pin
  logic       rst_n_previous;
  logic [4:0] low_cycles;

  always_ff @(posedge clk) begin
    rst_n_previous <= rst_n;
    if (rst_n) low_cycles <= '0;
    else if (low_cycles != 5'd31) low_cycles <= low_cycles + 5'd1;
  end

  always_comb begin
    if (rst_n && !rst_n_previous) assume (low_cycles >= 5'(MIN_RESET));
  end

  logic dr_err;
  logic dr_err_variant;

  stlf_variant u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .ring_in        ('0),
    .ring_out       (),
    .st_valid       (inputs[0]),
    .st_ready       (),
    .st_age         (inputs[8:1]),
    .st_addr        (inputs[56:9]),
    .st_stride      (inputs[88:57]),
    .st_size        (inputs[91:89]),
    .st_count       (inputs[93:92]),
    .st_last        (inputs[94]),
    .st_attr        (inputs[98:95]),
    .st_data        (inputs[354:99]),
    .st_commit      (inputs[355]),
    .st_squash      (inputs[356]),
    .st_squash_age  (inputs[364:357]),
    .st_written     (),
    .st_written_age (),
    .st_done        (),
    .st_squash_done (),
    .ld0_valid      (1'b0),
    .ld0_ready      (),
    .ld0_addr       ('0),
    .ld0_age        ('0),
    .ld0_tag        ('0),
    .ld0_data       ('0),
    .ld1_valid      (1'b0),
    .ld1_ready      (),
    .ld1_addr       ('0),
    .ld1_age        ('0),
    .ld1_tag        ('0),
    .ld1_data       ('0),
    .ld2_valid      (1'b0),
    .ld2_ready      (),
    .ld2_addr       ('0),
    .ld2_age        ('0),
    .ld2_tag        ('0),
    .ld2_data       ('0),
    .ld3_valid      (inputs[392]),
    .ld3_ready      (),
    .ld3_addr       (inputs[435:393]),
    .ld3_age        (inputs[443:436]),
    .ld3_tag        (inputs[451:444]),
    .ld3_data       (inputs[707:452]),
    .fw0_valid      (),
    .fw0_tag        (),
    .fw0_data       (),
    .fw0_hit        (),
    .fw0_err        (),
    .fw1_valid      (),
    .fw1_tag        (),
    .fw1_data       (),
    .fw1_hit        (),
    .fw1_err        (),
    .fw2_valid      (),
    .fw2_tag        (),
    .fw2_data       (),
    .fw2_hit        (),
    .fw2_err        (),
    .fw3_valid      (),
    .fw3_tag        (),
    .fw3_data       (),
    .fw3_hit        (),
    .fw3_err        (),
    .dr_valid       (),
    .dr_ready       (inputs[365]),
    .dr_addr        (),
    .dr_mask        (),
    .dr_data        (),
    .dr_attr        (),
    .dr_err         (dr_err),
    .dr_err_variant (dr_err_variant),
    .dr_ack         (inputs[366]),
    .free_fields    (inputs[391:367])
  );

  // drd_err reaches no output but dr_err
  always_comb begin
    assert (dr_err_variant == dr_err);
  end

endmodule
