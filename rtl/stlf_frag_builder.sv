module stlf_frag_builder #(
  parameter logic       PAIR  = 1'b0,
  parameter logic [1:0] STAGE = 2'b00
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_squash,
  input  logic         cmd_last,
  input  logic [7:0]   cmd_age,
  input  logic [2:0]   cmd_size,
  input  logic [1:0]   cmd_count,
  input  logic [191:0] cmd_elem_addr,
  input  logic [255:0] cmd_data,
  input  logic         cut_valid,
  input  logic [7:0]   cut_age,
  output logic [1:0]   frag_valid,
  input  logic [1:0]   frag_ready,
  output logic [3:0]   frag_kind,
  output logic [81:0]  frag_addr,
  output logic [15:0]  frag_age,
  output logic [63:0]  frag_mask,
  output logic [511:0] frag_data
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_END = 2'd1;
  localparam logic [1:0] KIND_SQUASH = 2'd2;

  // piece 2i is the part of element i in its first sector, piece 2i+1 the part that spills into the next
  logic [42:0] prep_sector [8];
  logic [31:0] prep_lanes [8];
  logic [7:0]  prep_valid;
  logic [7:0]  prep_slot;
  logic [2:0]  prep_offset [4];
  logic [7:0]  size_mask;

  always_comb begin
    size_mask = 8'hff >> (3'd7 - cmd_size);
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [47:0] element_addr;
      logic [63:0] spread;
      element_addr = cmd_elem_addr[48*i +: 48];
      prep_offset[i] = element_addr[2:0];
      spread = {56'd0, size_mask} << element_addr[4:0];
      prep_lanes[2*i] = spread[31:0];
      prep_lanes[2*i+1] = spread[63:32];
      prep_sector[2*i] = element_addr[47:5];
      prep_sector[2*i+1] = element_addr[47:5] + 43'd1;
    end
    for (int p = 0; p < 8; p++) begin
      prep_valid[p] = !cmd_squash && (2'(p / 2) <= cmd_count) && (prep_lanes[p] != 32'd0)
                      && (prep_sector[p][1] == PAIR);
      prep_slot[p] = prep_sector[p][0];
    end
  end

  // Pieces are compared only within one slot, where their sectors agree in bits [1:0]. Two
  // first pieces or two spill pieces then meet exactly when their elements start in one sector,
  // and a piece never meets its own spill. A spill piece that reaches S2 or S3 has bit 1 set,
  // so its element sector ends in 01 or 10 and the increment never carries past bit 1. The
  // spine copy therefore compares bits [42:2] of the element sectors for every pair and needs
  // no incrementer. The west copy compares its incremented sectors where the carry can reach
  // the upper bits.
  logic [7:0] prep_same [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        if (p == q) begin
          prep_same[p][q] = 1'b1;
        end else if (q > p) begin
          if (p / 2 == q / 2 && p % 2 != q % 2) begin
            prep_same[p][q] = 1'b0;
          end else if (p % 2 == q % 2 || PAIR) begin
            prep_same[p][q] = cmd_elem_addr[48*(p/2)+7 +: 41] == cmd_elem_addr[48*(q/2)+7 +: 41];
          end else begin
            prep_same[p][q] = prep_sector[p][42:2] == prep_sector[q][42:2];
          end
        end else begin
          prep_same[p][q] = prep_same[q][p];
        end
      end
    end
  end

  // current beat
  logic        beat_valid;
  logic        beat_squash;
  logic [7:0]  beat_age;
  logic [40:0] beat_sector [4];
  logic [40:0] beat_spill [4];
  logic [31:0] beat_lanes [8];
  logic [7:0]  beat_slot;
  logic [7:0]  beat_same [8];
  logic [2:0]  beat_offset [4];
  logic [255:0] beat_data;
  logic [7:0]  remaining;
  logic [1:0]  mark_pending;
  logic        take;
  logic        beat_clk;

  assign take = cmd_valid && cmd_ready;

  stlf_icg u_icg_beat (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_squash <= cmd_squash;
    beat_age <= cmd_age;
    beat_slot <= prep_slot;
    beat_data <= cmd_data;
    for (int i = 0; i < 4; i++) begin
      beat_sector[i] <= prep_sector[2*i][42:2];
      beat_spill[i] <= prep_sector[2*i+1][42:2];
    end
    for (int p = 0; p < 8; p++) begin
      beat_lanes[p] <= prep_lanes[p];
      beat_same[p] <= prep_same[p];
    end
    for (int i = 0; i < 4; i++) begin
      beat_offset[i] <= prep_offset[i];
    end
  end

  // element bytes rotated into sector lanes
  // A covered lane lies at most seven bytes past the element's offset, so lane b always takes
  // element byte (b - offset) mod 8, and one eight-byte rotation serves all four lane groups.
  // Lanes that no element covers are left with any byte, since the mask drops them.
  logic [63:0] rotated [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [63:0] step;
      step = beat_data[64*i +: 64];
      if (beat_offset[i][0]) step = {step[55:0], step[63:56]};
      if (beat_offset[i][1]) step = {step[47:0], step[63:48]};
      if (beat_offset[i][2]) step = {step[31:0], step[63:32]};
      rotated[i] = step;
    end
  end

  // one fragment per slice and cycle
  logic [1:0]  frag_full;
  logic [7:0]  candidate [2];
  logic [7:0]  first [2];
  logic [7:0]  group [2];
  logic [1:0]  issue_data;
  logic [1:0]  issue_mark;
  logic [1:0]  slot_done;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      candidate[j] = remaining & (j == 0 ? ~beat_slot : beat_slot);
      first[j] = candidate[j] & (~candidate[j] + 8'd1);
      group[j] = '0;
      for (int p = 0; p < 8; p++) begin
        if (first[j][p]) begin
          group[j] = group[j] | beat_same[p];
        end
      end
      group[j] = group[j] & candidate[j];
      issue_data[j] = beat_valid && (candidate[j] != 8'd0) && !frag_full[j];
      issue_mark[j] = beat_valid && (candidate[j] == 8'd0) && mark_pending[j] && !frag_full[j];
      slot_done[j] = (candidate[j] == 8'd0 && !mark_pending[j])
                     || issue_mark[j]
                     || (issue_data[j] && (candidate[j] & ~group[j]) == 8'd0 && !mark_pending[j]);
    end
  end

  assign cmd_ready = !beat_valid || (slot_done == 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      remaining <= '0;
      mark_pending <= '0;
    end else if (take) begin
      beat_valid <= 1'b1;
      remaining <= prep_valid;
      mark_pending <= {2{cmd_last || cmd_squash}};
    end else begin
      if (cmd_ready) begin
        beat_valid <= 1'b0;
      end
      remaining <= remaining & ~({8{issue_data[0]}} & group[0]) & ~({8{issue_data[1]}} & group[1]);
      mark_pending <= mark_pending & ~issue_mark;
    end
  end

  logic [40:0] piece_addr [8];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      piece_addr[2*i] = beat_sector[i];
      piece_addr[2*i+1] = PAIR ? beat_sector[i] : beat_spill[i];
    end
  end

  // fragment contents, the youngest element wins each lane
  logic [40:0]  push_addr [2];
  logic [31:0]  push_mask [2];
  logic [255:0] push_data [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      push_addr[j] = '0;
      for (int p = 0; p < 8; p++) begin
        if (first[j][p]) begin
          push_addr[j] = push_addr[j] | piece_addr[p];
        end
      end
      for (int b = 0; b < 32; b++) begin
        logic [3:0] covers;
        logic [3:0] wins;
        for (int i = 0; i < 4; i++) begin
          covers[i] = (group[j][2*i] && beat_lanes[2*i][b]) || (group[j][2*i+1] && beat_lanes[2*i+1][b]);
        end
        push_mask[j][b] = covers != 4'd0;
        // one-hot winner per lane
        wins = {covers[3], covers[2] && !covers[3], covers[1] && covers[3:2] == 2'd0, covers[3:1] == 3'd0};
        push_data[j][8*b +: 8] = '0;
        for (int i = 0; i < 4; i++) begin
          push_data[j][8*b +: 8] = push_data[j][8*b +: 8] | ({8{wins[i]}} & rotated[i][8*(b % 8) +: 8]);
        end
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_queue
    logic       room;
    logic [1:0] push_kind;

    assign frag_full[j] = !room;
    assign push_kind = issue_data[j] ? KIND_DATA : (beat_squash ? KIND_SQUASH : KIND_END);

    stlf_frag_queue #(
      .STAGE (STAGE[j])
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (issue_data[j] || issue_mark[j]),
      .push_kind  (push_kind),
      .push_addr  (push_addr[j]),
      .push_age   (beat_age),
      .push_mask  (issue_data[j] ? push_mask[j] : 32'd0),
      .push_data  (push_data[j]),
      .cut_valid  (cut_valid),
      .cut_age    (cut_age),
      .room       (room),
      .frag_valid (frag_valid[j]),
      .frag_ready (frag_ready[j]),
      .frag_kind  (frag_kind[2*j +: 2]),
      .frag_addr  (frag_addr[41*j +: 41]),
      .frag_age   (frag_age[8*j +: 8]),
      .frag_mask  (frag_mask[32*j +: 32]),
      .frag_data  (frag_data[256*j +: 256])
    );
  end

endmodule
