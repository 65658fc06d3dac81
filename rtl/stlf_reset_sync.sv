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

  (* keep *)
  always_ff @(posedge clk) begin
    reset_top_n <= reset_synced_n;
  end

  // one register per slice, placed beside it
  // keep stops synthesis from merging them with each other and with the top register
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic reset_n;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_n <= reset_synced_n;
    end

    assign reset_slice_n[s] = reset_n;
  end

endmodule
