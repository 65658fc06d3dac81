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

  // words of squashed groups are dropped at the head, so the squash mark reaches the slice
  logic [7:0] cut_distance;
  logic       head_cut;
  logic       head_free;

  assign cut_distance = frag_age - cut_age;
  assign head_cut = frag_valid && !frag_kind[1] && cut_valid && !cut_distance[7];
  assign head_free = !frag_valid || frag_ready || head_cut;

  logic head_clk;

  if (STAGE) begin : g_stage
    // A push lands in a stage register beside the builder and moves on to the slice side in
    // the next cycle without fail. The slice side holds three words, the head and two behind
    // it, and the builder pushes against credits for them. A freed place comes back one cycle
    // after the head leaves, so nothing the slice's ready decides has to reach the builder in
    // the same cycle, and three credits keep one push a cycle.
    logic             stage_valid;
    logic [WIDTH-1:0] stage_word;
    logic             stage_clk;
    logic [1:0]       credit;
    logic             freed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
        credit <= 2'd3;
        freed <= 1'b0;
      end else begin
        stage_valid <= push;
        credit <= credit - {1'b0, push} + {1'b0, freed};
        freed <= frag_valid && head_free;
      end
    end

    assign room = credit != 2'd0;

    stlf_icg u_icg_stage (
      .clk     (clk),
      .enable  (push),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= {push_kind, push_addr, push_age, push_mask, push_data};
    end

    // The stage word is written behind the head in every cycle that it is valid. The place is
    // free then, or it is the older word that moves to the head in the same cycle.
    logic [WIDTH-1:0] behind [2];
    logic             write_pointer;
    logic             read_pointer;
    logic [1:0]       waiting;
    logic             direct;
    logic             behind_pop;

    assign direct = head_free && (waiting == 2'd0);
    assign behind_pop = head_free && (waiting != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        waiting <= '0;
        frag_valid <= 1'b0;
      end else begin
        if (stage_valid && !direct) begin
          write_pointer <= !write_pointer;
        end
        if (behind_pop) begin
          read_pointer <= !read_pointer;
        end
        waiting <= waiting + {1'b0, stage_valid && !direct} - {1'b0, behind_pop};
        if (head_free) begin
          frag_valid <= (waiting != 2'd0) || stage_valid;
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_behind
      logic             behind_clk;
      logic [WIDTH-1:0] value;

      stlf_icg u_icg_behind (
        .clk     (clk),
        .enable  (stage_valid && (write_pointer == 1'(k))),
        .scan_en (scan_en),
        .gclk    (behind_clk)
      );

      always_ff @(posedge behind_clk) begin
        value <= stage_word;
      end

      assign behind[k] = value;
    end

    stlf_icg u_icg_head (
      .clk     (clk),
      .enable  (head_free && ((waiting != 2'd0) || stage_valid)),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      {frag_kind, frag_addr, frag_age, frag_mask, frag_data} <= (waiting != 2'd0) ? behind[read_pointer] : stage_word;
    end
  end else begin : g_direct
    // The head register drives the slice port directly, and the spare catches a word while the
    // head stalls.
    logic             spare_valid;
    logic [WIDTH-1:0] spare_word;
    logic [WIDTH-1:0] push_word;
    logic             head_load;
    logic             spare_load;
    logic             spare_clk;

    assign push_word = {push_kind, push_addr, push_age, push_mask, push_data};
    assign room = !spare_valid;
    assign head_load = head_free && (spare_valid || push);
    assign spare_load = push && (head_free ? spare_valid : !spare_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frag_valid <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        if (head_free) begin
          frag_valid <= spare_valid || push;
        end
        spare_valid <= head_free ? (spare_valid && push) : (spare_valid || push);
      end
    end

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
      {frag_kind, frag_addr, frag_age, frag_mask, frag_data} <= spare_valid ? spare_word : push_word;
    end

    always_ff @(posedge spare_clk) begin
      spare_word <= push_word;
    end
  end

endmodule
