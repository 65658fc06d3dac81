module stlf_desc_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_request,
  input  logic [6:0]   write_group,
  input  logic [127:0] write_data,
  output logic         write_grant,
  input  logic         read_request,
  input  logic [6:0]   read_group,
  output logic         read_grant,
  output logic         read_valid,
  output logic [31:0]  read_fields,
  input  logic [6:0]   ring_group,
  output logic [127:0] ring_descriptor
);

  // write and drain read alternate when both ask, the ring takes idle cycles only
  logic       last_write;
  logic [4:0] ring_timer;
  logic       ring_pending;
  logic       ring_read;
  logic       ring_valid;

  assign write_grant = write_request && (!read_request || !last_write);
  assign read_grant = read_request && !write_grant;
  assign ring_read = ring_pending && !write_request && !read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      ring_timer <= '0;
      ring_pending <= 1'b0;
      read_valid <= 1'b0;
      ring_valid <= 1'b0;
    end else begin
      if (write_request && read_request) begin
        last_write <= write_grant;
      end
      ring_timer <= ring_timer + 5'd1;
      if (ring_timer == 5'd0) begin
        ring_pending <= 1'b1;
      end else if (ring_read) begin
        ring_pending <= 1'b0;
      end
      read_valid <= read_grant;
      ring_valid <= ring_read;
    end
  end

  logic [6:0]   address;
  logic [127:0] read_data;

  always_comb begin
    if (write_grant) begin
      address = write_group;
    end else if (read_grant) begin
      address = read_group;
    end else begin
      address = ring_group;
    end
  end

  stlf_desc_ram u_ram (
    .clk        (clk),
    .enable     (write_grant || read_grant || ring_read),
    .write      (write_grant),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  assign read_fields = read_data[116:85];

  logic descriptor_clk;

  stlf_icg u_icg_ring (
    .clk     (clk),
    .enable  (ring_valid),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    ring_descriptor <= read_data;
  end

endmodule
