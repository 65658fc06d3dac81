// The variant's written_held may differ from the group table's own only in reset cycles in which
// no group is complete, so every output of the table and the next state of every other register
// are the same. Inputs are registered on clk, and rst_n at the pin stays low for at least
// MIN_RESET cycles, from power-up on.
module written_held_proof #(
  parameter int MIN_RESET = 16
) (
  input logic         clk,
  input logic         free_rst_n,
  input logic [196:0] free_inputs
);

  logic         rst_n;
  logic [196:0] inputs;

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

  logic       top_rst_n;
  logic [3:0] slice_rst_n;

  stlf_reset_sync u_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_top_n   (top_rst_n),
    .reset_slice_n (slice_rst_n)
  );

  logic differs;
  logic all_normal;
  logic table_reset;

  stlf_group_table_variant u_table (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (1'b0),
    .init_valid         (inputs[0]),
    .init_age           (inputs[8:1]),
    .info_push          (inputs[9]),
    .info_data          (inputs[98:10]),
    .info_room          (),
    .squash_start       (inputs[99]),
    .squash_skip        (inputs[100]),
    .squash_age         (inputs[108:101]),
    .squash_guard       (inputs[109]),
    .squash_guard_age   (inputs[117:110]),
    .st_squash          (inputs[118]),
    .st_squash_age      (inputs[126:119]),
    .squash_done        (),
    .squash_cut         (),
    .squash_cut_age     (),
    .rep_valid          (inputs[130:127]),
    .rep_squash         (inputs[134:131]),
    .rep_age            (inputs[166:135]),
    .rep_count          (inputs[190:167]),
    .rep_err            (inputs[194:191]),
    .desc_write_request (),
    .desc_write_grant   (inputs[195]),
    .desc_write_group   (),
    .desc_write_data    (),
    .done_pulse         (inputs[196]),
    .written_age        (),
    .done_age           (),
    .st_written         (),
    .st_written_age     (),
    .st_squash_done     (),
    .variant_differs    (differs),
    .variant_all_normal (all_normal),
    .variant_reset      (table_reset)
  );

  // written_held is read only by desc_write_request and, outside reset, by st_written
  always_comb begin
    if (differs) assert (table_reset && !all_normal);
  end

endmodule
