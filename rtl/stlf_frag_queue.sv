module stlf_frag_queue #(
  parameter logic STAGE = 1'b0
) (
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

  localparam int WIDTH = 2 + 41 + 8 + 32 + 256;

  // The head register drives the slice port directly, and the spare catches a word while the
  // head stalls. With STAGE set, a push first lands in a stage register beside the builder,
  // so the head beside the slice is loaded from registers only. The third place keeps one
  // push a cycle with a registered room.
  logic             stage_valid;
  logic [WIDTH-1:0] stage_word;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_word;
  logic             head_free;
  logic             head_load;
  logic             spare_load;

  if (STAGE) begin : g_stage
    logic stage_clk;
    logic stage_hold;

    assign stage_hold = stage_valid && !head_free && spare_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= push || stage_hold;
      end
    end

    stlf_icg u_icg_stage (
      .clk     (clk),
      .enable  (push),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= {push_kind, push_addr, push_age, push_mask, push_data};
    end

    assign room = !(stage_valid && spare_valid && frag_valid);
  end else begin : g_direct
    assign stage_valid = push;
    assign stage_word = {push_kind, push_addr, push_age, push_mask, push_data};
    assign room = !spare_valid;
  end

  // words of squashed groups are dropped at the head, so the squash mark reaches the slice
  logic [7:0] cut_distance;
  logic       head_cut;

  assign cut_distance = frag_age - cut_age;
  assign head_cut = frag_valid && !frag_kind[1] && cut_valid && !cut_distance[7];

  assign head_free = !frag_valid || frag_ready || head_cut;
  assign head_load = head_free && (spare_valid || stage_valid);
  assign spare_load = stage_valid && (head_free ? spare_valid : !spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        frag_valid <= spare_valid || stage_valid;
      end
      spare_valid <= head_free ? (spare_valid && stage_valid) : (spare_valid || stage_valid);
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
    {frag_kind, frag_addr, frag_age, frag_mask, frag_data} <= spare_valid ? spare_word : stage_word;
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= stage_word;
  end

endmodule
