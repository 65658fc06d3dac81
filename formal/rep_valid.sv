// The variant's rep_valid may differ from the slice's own only in cycles in which the top's reset
// is low, when the group table's report register beside the slice is cleared and takes no
// report. The skid and the entry array are wired as in the slice, and their other inputs are
// free. Inputs are registered on clk, and rst_n at the pin stays low for at least MIN_RESET
// cycles, from power-up on.
module rep_valid_proof #(
  parameter int MIN_RESET = 16,
  parameter int ENTRIES   = 19
) (
  input logic         clk,
  input logic         free_rst_n,
  input logic [366:0] free_inputs
);

  logic         rst_n;
  logic [366:0] inputs;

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

  // reset pipeline of the top and of slice 2
  logic       top_rst_n;
  logic [3:0] slice_rst_n;
  logic       reset_n;

  stlf_reset_sync u_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_top_n   (top_rst_n),
    .reset_slice_n (slice_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= slice_rst_n[2];
  end

  // fragment port and the load side of the entry array
  logic         frag_valid;
  logic [1:0]   frag_kind;
  logic [47:7]  frag_addr;
  logic [7:0]   frag_age;
  logic [31:0]  frag_mask;
  logic [255:0] frag_data;

  assign {frag_valid, frag_kind, frag_addr, frag_age, frag_mask, frag_data} = inputs[339:0];

  logic         skid_valid;
  logic [1:0]   skid_kind;
  logic [47:7]  skid_addr;
  logic [7:0]   skid_age;
  logic [31:0]  skid_mask;
  logic [255:0] skid_data;
  logic         skid_pop;
  logic         next_valid;
  logic [1:0]   next_kind;
  logic [7:0]   next_age;

  stlf_slice_skid #(
    .WIDTH (2 + 8 + 41 + 32 + 256),
    .PEEK  (2 + 8)
  ) u_skid (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (1'b0),
    .in_valid   (frag_valid),
    .in_ready   (),
    .in_word    ({frag_kind, frag_age, frag_addr, frag_mask, frag_data}),
    .head_valid (skid_valid),
    .head_word  ({skid_kind, skid_age, skid_addr, skid_mask, skid_data}),
    .head_pop   (skid_pop),
    .next_valid (next_valid),
    .next_peek  ({next_kind, next_age})
  );

  logic       mark_behind;
  logic [7:0] mark_age;

  assign mark_behind = (next_valid && next_kind[1]) || (frag_valid && frag_kind[1]);
  assign mark_age = (next_valid && next_kind[1]) ? next_age : frag_age;

  logic rep_valid;
  logic rep_valid_variant;

  stlf_slice_entries_variant #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (1'b0),
    .frag_valid         (skid_valid),
    .frag_kind          (skid_kind),
    .frag_addr          (skid_addr),
    .frag_age           (skid_age),
    .frag_mask          (skid_mask),
    .frag_pop           (skid_pop),
    .next_squash        (mark_behind),
    .next_age           (mark_age),
    .pin                (inputs[358:340]),
    .match_conflict     (inputs[359]),
    .free_head          (inputs[360]),
    .free_count         (inputs[366:361]),
    .entry_valid        (),
    .entry_addr         (),
    .entry_age          (),
    .entry_mask         (),
    .entry_err          (),
    .tail               (),
    .occupancy          (),
    .bank_write_address (),
    .bank_write_mask    (),
    .rep_valid          (rep_valid),
    .rep_valid_variant  (rep_valid_variant),
    .rep_squash         (),
    .rep_age            (),
    .rep_count          (),
    .rep_err            (),
    .pin_stall          (),
    .written_event      (),
    .coalesce_event     (),
    .overflow_event     ()
  );

  // rep_valid leaves the slice for the group table's report register alone
  always_comb begin
    if (rep_valid_variant != rep_valid) assert (!top_rst_n);
  end

endmodule
