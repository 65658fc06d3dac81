module stlf_spine_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_strobe,
  input  logic         in_squash,
  input  logic         in_last,
  input  logic [7:0]   in_age,
  input  logic [2:0]   in_size,
  input  logic [1:0]   in_count,
  input  logic [191:0] in_elem_addr,
  input  logic [255:0] in_data,
  output logic         credit_return,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_squash,
  output logic         out_last,
  output logic [7:0]   out_age,
  output logic [2:0]   out_size,
  output logic [1:0]   out_count,
  output logic [191:0] out_elem_addr,
  output logic [255:0] out_data
);

  localparam int WIDTH = 1 + 1 + 8 + 3 + 2 + 192 + 256;

  logic [WIDTH-1:0] entry [4];
  logic [1:0]       write_pointer;
  logic [3:0]       read_select;
  logic [2:0]       count;
  logic             pop;

  assign out_valid = count != 3'd0;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= 4'd1;
      count <= '0;
      credit_return <= 1'b0;
    end else begin
      if (in_strobe) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      count <= count + {2'd0, in_strobe} - {2'd0, pop};
      credit_return <= pop;
    end
  end

  // entries take the link straight from the hub register
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    stlf_icg u_icg_entry (
      .clk     (clk),
      .enable  (in_strobe && (write_pointer == 2'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_squash, in_last, in_age, in_size, in_count, in_elem_addr, in_data};
    end

    assign entry[k] = value;
  end

  // The read select drives the whole word, so the fields that feed the builder's compares get
  // their own copy of it. The keep attribute stops synthesis from merging the two copies.
  (* keep *) logic [3:0] field_select;
  logic [WIDTH-257:0]     head_fields;
  logic [255:0]           head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_select <= 4'd1;
    end else if (pop) begin
      field_select <= {field_select[2:0], field_select[3]};
    end
  end

  always_comb begin
    head_fields = '0;
    head_data = '0;
    for (int k = 0; k < 4; k++) begin
      head_fields = head_fields | ({(WIDTH - 256){field_select[k]}} & entry[k][WIDTH-1:256]);
      head_data = head_data | ({256{read_select[k]}} & entry[k][255:0]);
    end
  end

  assign {out_squash, out_last, out_age, out_size, out_count, out_elem_addr} = head_fields;
  assign out_data = head_data;

endmodule
