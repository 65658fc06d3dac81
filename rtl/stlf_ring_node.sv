module stlf_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [2:0]   node_id,
  input  logic [39:0]  ring_in,
  output logic [39:0]  ring_out,
  input  logic         clk,
  input  logic         rst_n,
  output logic [63:0]  config_out,
  input  logic [191:0] status_in,
  input  logic         scan_en
);

  logic [31:0]  config0;
  logic [31:0]  config1;
  logic [191:0] status_copy;

  // word decode
  logic       word_hit;
  logic       word_read;
  logic [1:0] config_write;

  assign word_hit = ring_in[39] && (ring_in[37:35] == node_id);
  assign word_read = word_hit && !ring_in[38];
  assign config_write[0] = word_hit && ring_in[38] && (ring_in[34:32] == 3'd0);
  assign config_write[1] = word_hit && ring_in[38] && (ring_in[34:32] == 3'd1);

  logic [31:0] read_data;

  always_comb begin
    case (ring_in[34:32])
      3'd0:    read_data = config0;
      3'd1:    read_data = config1;
      3'd2:    read_data = status_copy[31:0];
      3'd3:    read_data = status_copy[63:32];
      3'd4:    read_data = status_copy[95:64];
      3'd5:    read_data = status_copy[127:96];
      3'd6:    read_data = status_copy[159:128];
      default: read_data = status_copy[191:160];
    endcase
  end

  // ring register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else if (word_read) begin
      ring_out <= {ring_in[39:32], read_data};
    end else begin
      ring_out <= ring_in;
    end
  end

  // configuration registers
  logic config0_clk;
  logic config1_clk;

  stlf_icg u_icg_config0 (
    .clk     (ring_clk),
    .enable  (config_write[0] || !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (config0_clk)
  );

  stlf_icg u_icg_config1 (
    .clk     (ring_clk),
    .enable  (config_write[1] || !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (config1_clk)
  );

  always_ff @(posedge config0_clk) begin
    if (!ring_rst_n) begin
      config0 <= '0;
    end else begin
      config0 <= ring_in[31:0];
    end
  end

  always_ff @(posedge config1_clk) begin
    if (!ring_rst_n) begin
      config1 <= '0;
    end else begin
      config1 <= ring_in[31:0];
    end
  end

  // configuration crossing, ring side answers
  logic        config_request;
  logic        config_request_ring;
  logic        config_answer;
  logic        config_capture;
  logic        config_hold_clk;
  logic [63:0] config_hold;

  stlf_sync #(.WIDTH(1)) u_sync_config_request (
    .clk (ring_clk),
    .d   (config_request),
    .q   (config_request_ring)
  );

  assign config_capture = ring_rst_n && (config_request_ring != config_answer);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_answer <= 1'b0;
    end else if (config_capture) begin
      config_answer <= config_request_ring;
    end
  end

  stlf_icg u_icg_config_hold (
    .clk     (ring_clk),
    .enable  (config_capture),
    .scan_en (scan_en),
    .gclk    (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    config_hold <= {config1, config0};
  end

  // clk side settle after rst_n
  // A clk reset alone flips the clk side's toggles while the ring side may still be answering
  // or copying. Both crossings wait 64 cycles after reset, which covers a full round trip, so
  // neither side ever samples a hold register that is changing.
  logic [6:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settle[6]) begin
      settle <= settle + 7'd1;
    end
  end

  // configuration crossing, clk side requests and copies
  logic config_answer_clk;
  logic config_copy;
  logic config_out_clk;

  stlf_sync #(.WIDTH(1)) u_sync_config_answer (
    .clk (clk),
    .d   (config_answer),
    .q   (config_answer_clk)
  );

  assign config_copy = rst_n && settle[6] && (config_answer_clk == config_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_request <= 1'b1;
    end else if (config_copy) begin
      config_request <= !config_request;
    end
  end

  stlf_icg u_icg_config_out (
    .clk     (clk),
    .enable  (config_copy || !rst_n),
    .scan_en (scan_en),
    .gclk    (config_out_clk)
  );

  always_ff @(posedge config_out_clk) begin
    if (!rst_n) begin
      config_out <= '0;
    end else begin
      config_out <= config_hold;
    end
  end

  // status crossing, clk side answers
  logic         status_request;
  logic         status_request_clk;
  logic         status_answer;
  logic         status_capture;
  logic         status_hold_clk;
  logic [191:0] status_hold;

  stlf_sync #(.WIDTH(1)) u_sync_status_request (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_clk)
  );

  assign status_capture = rst_n && settle[6] && (status_request_clk != status_answer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_answer <= 1'b0;
    end else if (status_capture) begin
      status_answer <= status_request_clk;
    end
  end

  stlf_icg u_icg_status_hold (
    .clk     (clk),
    .enable  (status_capture),
    .scan_en (scan_en),
    .gclk    (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= status_in;
  end

  // status crossing, ring side requests and copies
  logic status_answer_ring;
  logic status_copy_enable;
  logic status_copy_clk;

  stlf_sync #(.WIDTH(1)) u_sync_status_answer (
    .clk (ring_clk),
    .d   (status_answer),
    .q   (status_answer_ring)
  );

  assign status_copy_enable = ring_rst_n && (status_answer_ring == status_request);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_request <= 1'b1;
    end else if (status_copy_enable) begin
      status_request <= !status_request;
    end
  end

  stlf_icg u_icg_status_copy (
    .clk     (ring_clk),
    .enable  (status_copy_enable || !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_hold;
    end
  end

endmodule
