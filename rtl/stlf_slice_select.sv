module stlf_slice_select #(
  parameter  int ENTRIES = 19,
  localparam int PW      = $clog2(ENTRIES)
) (
  input  logic [ENTRIES-1:0]       match,
  input  logic [ENTRIES-1:0][31:0] entry_mask,
  input  logic [PW-1:0]            tail,
  output logic [31:0]              hit,
  output logic [31:0][4:0]         index
);

  logic [ENTRIES-1:0] below_tail;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_below
    assign below_tail[entry] = PW'(entry) < tail;
  end

  // per-byte youngest older entry
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [ENTRIES-1:0] candidate;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_candidate
      assign candidate[entry] = match[entry] & entry_mask[entry][lane];
    end

    stlf_slice_pick #(
      .ENTRIES (ENTRIES)
    ) u_pick (
      .candidate  (candidate),
      .below_tail (below_tail),
      .hit        (hit[lane]),
      .index      (index[lane])
    );
  end

endmodule
