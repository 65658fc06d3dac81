module stlf_slice_drain #(
  parameter  int ENTRIES = 19,
  localparam int PW      = $clog2(ENTRIES)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     drd_req,
  input  logic                     bank_busy,
  output logic                     drain_read,
  output logic [PW-1:0]            drain_pointer,
  output logic                     drain_force,

  input  logic [ENTRIES-1:0][47:7] entry_addr,
  input  logic [ENTRIES-1:0][31:0] entry_mask,
  input  logic [ENTRIES-1:0]       entry_err,
  input  logic [255:0]             bank_data,
  input  logic [31:0]              parity_error,

  output logic                     drd_valid,
  output logic [47:7]              drd_addr,
  output logic [31:0]              drd_mask,
  output logic [255:0]             drd_data,
  output logic                     drd_err,
  output logic                     parity_event
);

  logic [2:0]    pending;
  logic [2:0]    wait_count;
  logic          read_valid;
  logic [ENTRIES-1:0] drain_select;

  // read issue, the bank port goes to the drain when E4 reads no bank
  assign drain_read = (pending != 3'd0) && !bank_busy;
  assign drain_force = wait_count[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      wait_count <= '0;
      drain_pointer <= '0;
      drain_select <= ENTRIES'(1);
      read_valid <= 1'b0;
    end else begin
      pending <= pending + 3'(drd_req) - 3'(drain_read);
      if (drain_read || (pending == 3'd0)) begin
        wait_count <= '0;
      end else if (!wait_count[2]) begin
        wait_count <= wait_count + 1'b1;
      end
      if (drain_read) begin
        drain_pointer <= (drain_pointer == PW'(ENTRIES - 1)) ? '0 : drain_pointer + 1'b1;
        drain_select <= {drain_select[ENTRIES-2:0], drain_select[ENTRIES-1]};
      end
      read_valid <= drain_read;
    end
  end

  // The entry being read is held one-hot, since it selects about a thousand entry bits. The
  // address takes its own copy, kept by the attribute, so the mask and error select stay light.
  logic [ENTRIES-1:0] read_select;
  (* keep *) logic [ENTRIES-1:0] address_select;

  always_ff @(posedge clk) begin
    if (drain_read) begin
      read_select <= drain_select;
      address_select <= drain_select;
    end
  end

  logic [31:0] read_mask;
  logic [47:7] read_addr;
  logic        read_err;

  always_comb begin
    read_mask = '0;
    read_addr = '0;
    read_err = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      read_mask = read_mask | ({32{read_select[k]}} & entry_mask[k]);
      read_addr = read_addr | ({41{address_select[k]}} & entry_addr[k]);
      read_err = read_err | (read_select[k] & entry_err[k]);
    end
  end

  // answer, one cycle after the read
  logic [255:0] byte_mask;
  logic         parity_fail;
  logic         answer_clk;

  assign parity_fail = |(parity_error & read_mask);
  assign parity_event = read_valid && parity_fail;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign byte_mask[8*lane+7:8*lane] = {8{read_mask[lane]}};
  end

  stlf_icg u_icg_answer (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    drd_addr <= read_addr;
    drd_mask <= read_mask;
    drd_data <= bank_data & byte_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drd_valid <= 1'b0;
      drd_err <= 1'b0;
    end else begin
      drd_valid <= read_valid;
      if (read_valid) begin
        drd_err <= parity_fail || read_err;
      end
    end
  end

endmodule
