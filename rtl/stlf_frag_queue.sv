module stlf_frag_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [1:0]   push_kind,
  input  logic [47:7]  push_addr,
  input  logic [7:0]   push_age,
  input  logic [31:0]  push_mask,
  input  logic [255:0] push_data,
  input  logic         cut_valid,
  input  logic [7:0]   cut_age,
  output logic         room,
  output logic         frag_valid,
  input  logic         frag_ready,
  output logic [1:0]   frag_kind,
  output logic [47:7]  frag_addr,
  output logic [7:0]   frag_age,
  output logic [31:0]  frag_mask,
  output logic [255:0] frag_data
);

  // the head register drives the slice port directly, the second entry only catches a stalled push
  logic         spare_valid;
  logic [1:0]   spare_kind;
  logic [47:7]  spare_addr;
  logic [7:0]   spare_age;
  logic [31:0]  spare_mask;
  logic [255:0] spare_data;

  logic head_free;
  logic head_load;
  logic spare_load;

  // words of squashed groups are dropped at the head, so the squash mark reaches the slice
  logic [7:0] cut_distance;
  logic       head_cut;

  assign cut_distance = frag_age - cut_age;
  assign head_cut = frag_valid && !frag_kind[1] && cut_valid && !cut_distance[7];

  assign room = !spare_valid;
  assign head_free = !frag_valid || frag_ready || head_cut;
  assign head_load = head_free && (spare_valid || push);
  assign spare_load = push && !head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        frag_valid <= spare_valid || push;
      end
      if (head_free) begin
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  logic head_clk;
  logic spare_clk;

  stlf_icg u_icg_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  stlf_icg u_icg_spare (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      frag_kind <= spare_kind;
      frag_addr <= spare_addr;
      frag_age <= spare_age;
      frag_mask <= spare_mask;
      frag_data <= spare_data;
    end else begin
      frag_kind <= push_kind;
      frag_addr <= push_addr;
      frag_age <= push_age;
      frag_mask <= push_mask;
      frag_data <= push_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_kind <= push_kind;
    spare_addr <= push_addr;
    spare_age <= push_age;
    spare_mask <= push_mask;
    spare_data <= push_data;
  end

endmodule
