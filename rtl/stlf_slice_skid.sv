module stlf_slice_skid #(
  parameter int WIDTH = 339,
  parameter int PEEK  = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_word,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  input  logic             head_pop,
  output logic             next_valid,
  output logic [PEEK-1:0]  next_peek
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_word;
  logic             take;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_load;
  logic             spare_load;

  assign take = in_valid && in_ready;

  // the head is refilled from the spare first, so words leave in arrival order
  assign head_valid_next = (head_valid && !head_pop) || spare_valid || take;
  assign spare_valid_next = spare_valid ? (!head_pop || take) : (take && head_valid && !head_pop);
  assign head_load = (!head_valid || head_pop) && (spare_valid || take);
  // A word taken is accepted only with the spare empty. It is loaded into the spare
  // whenever the head is full, and kept there only if the head stays, so the spare's
  // clock gate does not wait for the fragment writer's decision.
  assign spare_load = take && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !(head_valid_next && spare_valid_next);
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
    head_word <= spare_valid ? spare_word : in_word;
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= in_word;
  end

  // leading bits of the word behind the head
  assign next_valid = spare_valid;
  assign next_peek = spare_word[WIDTH-1 -: PEEK];

endmodule
