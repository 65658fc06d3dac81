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
    // the next cycle without fail. The slice side holds four words, the head and three behind
    // it, and the builder pushes against credits for them. A place freed at the head is
    // registered beside the slice and reaches the credit count beside the builder a cycle
    // later, so a credit takes four cycles around the loop and four credits keep one push a
    // cycle.
    logic             stage_valid;
    logic [WIDTH-1:0] stage_word;
    logic             stage_clk;
    logic [2:0]       credit;
    logic             freed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
        credit <= 3'd4;
        freed <= 1'b0;
      end else begin
        stage_valid <= push;
        credit <= credit - {2'd0, push} + {2'd0, freed};
        freed <= frag_valid && head_free;
      end
    end

    assign room = credit != 3'd0;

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
    logic [WIDTH-1:0] behind [3];
    logic [WIDTH-1:0] behind_head;
    logic [2:0]       write_select;
    logic [2:0]       read_select;
    logic [1:0]       waiting;
    logic             direct;
    logic             behind_pop;

    assign direct = head_free && (waiting == 2'd0);
    assign behind_pop = head_free && (waiting != 2'd0);

    // one-hot pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= 3'd1;
        read_select <= 3'd1;
        waiting <= '0;
        frag_valid <= 1'b0;
      end else begin
        if (stage_valid && !direct) begin
          write_select <= {write_select[1:0], write_select[2]};
        end
        if (behind_pop) begin
          read_select <= {read_select[1:0], read_select[2]};
        end
        waiting <= waiting + {1'b0, stage_valid && !direct} - {1'b0, behind_pop};
        if (head_free) begin
          frag_valid <= (waiting != 2'd0) || stage_valid;
        end
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_behind
      logic             behind_clk;
      logic [WIDTH-1:0] value;

      stlf_icg u_icg_behind (
        .clk     (clk),
        .enable  (stage_valid && write_select[k]),
        .scan_en (scan_en),
        .gclk    (behind_clk)
      );

      always_ff @(posedge behind_clk) begin
        value <= stage_word;
      end

      assign behind[k] = value;
    end

    always_comb begin
      behind_head = '0;
      for (int k = 0; k < 3; k++) begin
        behind_head = behind_head | ({WIDTH{read_select[k]}} & behind[k]);
      end
    end

    stlf_icg u_icg_head (
      .clk     (clk),
      .enable  (head_free && ((waiting != 2'd0) || stage_valid)),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      {frag_kind, frag_addr, frag_age, frag_mask, frag_data} <= (waiting != 2'd0) ? behind_head : stage_word;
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
