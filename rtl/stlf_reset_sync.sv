module stlf_reset_sync (
  input  logic       clk,
  input  logic       reset_in_n,
  output logic       reset_top_n,
  output logic [3:0] reset_slice_n
);

  logic reset_synced_n;

  stlf_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (reset_synced_n)
  );

  // one stage for the top, one per slice placed beside it
  always_ff @(posedge clk) begin
    reset_top_n <= reset_synced_n;
    reset_slice_n <= {4{reset_synced_n}};
  end

endmodule
