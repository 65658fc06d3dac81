module stlf_slice_pick #(
  parameter int ENTRIES = 19
) (
  input  logic [ENTRIES-1:0] candidate,
  input  logic [ENTRIES-1:0] below_tail,
  output logic               hit,
  output logic [4:0]         index
);

  // The upper half holds the candidates below the tail, which are the youngest when the queue
  // has wrapped, so one highest-bit tree over both halves gives the youngest candidate.
  logic [63:0] leaf;

  assign leaf = {32'(candidate & below_tail), 32'(candidate)};

  logic [31:0]      any1;
  logic [31:0]      index1;
  logic [15:0]      any2;
  logic [15:0][1:0] index2;
  logic [7:0]       any3;
  logic [7:0][2:0]  index3;
  logic [3:0]       any4;
  logic [3:0][3:0]  index4;
  logic [1:0]       any5;
  logic [1:0][4:0]  index5;

  for (genvar node = 0; node < 32; node++) begin : g_level1
    assign any1[node] = leaf[2*node+1] | leaf[2*node];
    assign index1[node] = leaf[2*node+1];
  end

  for (genvar node = 0; node < 16; node++) begin : g_level2
    assign any2[node] = any1[2*node+1] | any1[2*node];
    assign index2[node] = any1[2*node+1] ? {1'b1, index1[2*node+1]} : {1'b0, index1[2*node]};
  end

  for (genvar node = 0; node < 8; node++) begin : g_level3
    assign any3[node] = any2[2*node+1] | any2[2*node];
    assign index3[node] = any2[2*node+1] ? {1'b1, index2[2*node+1]} : {1'b0, index2[2*node]};
  end

  for (genvar node = 0; node < 4; node++) begin : g_level4
    assign any4[node] = any3[2*node+1] | any3[2*node];
    assign index4[node] = any3[2*node+1] ? {1'b1, index3[2*node+1]} : {1'b0, index3[2*node]};
  end

  for (genvar node = 0; node < 2; node++) begin : g_level5
    assign any5[node] = any4[2*node+1] | any4[2*node];
    assign index5[node] = any4[2*node+1] ? {1'b1, index4[2*node+1]} : {1'b0, index4[2*node]};
  end

  assign hit = any5[0];
  assign index = any5[1] ? index5[1] : index5[0];

endmodule
