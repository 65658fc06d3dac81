module stlf_slice_lookup #(
  parameter  int ENTRIES = 19,
  localparam int PW      = $clog2(ENTRIES)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     head_valid,
  input  logic [47:7]              head_addr,
  input  logic [7:0]               head_age,
  input  logic [7:0]               head_tag,
  input  logic [255:0]             head_data,
  output logic                     head_pop,

  input  logic [ENTRIES-1:0]       entry_valid,
  input  logic [ENTRIES-1:0][47:7] entry_addr,
  input  logic [ENTRIES-1:0][7:0]  entry_age,
  input  logic [ENTRIES-1:0][31:0] entry_mask,
  input  logic [PW-1:0]            tail,

  output logic [ENTRIES-1:0]       pin,
  output logic                     extra_pass,
  output logic                     bank_busy,
  output logic [7:0]               read_enable,
  output logic [7:0][4:0]          read_address,

  output logic                     e5_valid,
  output logic                     e5_first,
  output logic                     e5_last,
  output logic [31:0]              e5_served,
  output logic [31:0]              e5_hit,
  output logic [7:0]               e5_tag,
  output logic [255:0]             e5_data
);

  // E2 match
  logic [ENTRIES-1:0] match;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    logic [7:0] distance;

    assign distance = head_age - entry_age[entry];
    assign match[entry] = entry_valid[entry] && (entry_addr[entry] == head_addr) && (distance != 8'd0) && (distance <= 8'd128);
  end

  logic hold;

  assign head_pop = head_valid && !hold;

  // E3 register
  logic               e3_valid;
  logic [ENTRIES-1:0] e3_match;
  logic [7:0]         e3_tag;
  logic [255:0]       e3_data;
  logic               e3_clk;

  stlf_icg u_icg_e3 (
    .clk     (clk),
    .enable  (head_pop),
    .scan_en (scan_en),
    .gclk    (e3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else if (!hold) begin
      e3_valid <= head_pop;
    end
  end

  always_ff @(posedge e3_clk) begin
    e3_match <= match;
    e3_tag <= head_tag;
    e3_data <= head_data;
  end

  // E3 select
  logic [31:0]      select_hit;
  logic [31:0][4:0] select_index;

  stlf_slice_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .match      (e3_match),
    .entry_mask (entry_mask),
    .tail       (tail),
    .hit        (select_hit),
    .index      (select_index)
  );

  // E4 register
  logic               e4_valid;
  logic               e4_first;
  logic [ENTRIES-1:0] e4_match;
  logic [31:0]        e4_hit;
  logic [31:0][4:0]   e4_index;
  logic [31:0]        e4_done;
  logic [7:0]         e4_tag;
  logic [255:0]       e4_data;
  logic               e4_clk;
  logic [31:0]        served;

  stlf_icg u_icg_e4 (
    .clk     (clk),
    .enable  (e3_valid && !hold),
    .scan_en (scan_en),
    .gclk    (e4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else if (!hold) begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_first <= !hold;
    e4_done <= hold ? (e4_done | served) : 32'd0;
  end

  always_ff @(posedge e4_clk) begin
    e4_match <= e3_match;
    e4_hit <= select_hit;
    e4_index <= select_index;
    e4_tag <= e3_tag;
    e4_data <= e3_data;
  end

  // E4 passes, each bank reads the entry of its lowest byte still open
  logic [7:0] more;

  for (genvar bank = 0; bank < 8; bank++) begin : g_pass
    logic [3:0] open;
    logic [3:0] first;
    logic [4:0] address;

    assign open = e4_hit[4*bank+3:4*bank] & ~e4_done[4*bank+3:4*bank];
    assign first = open & ~(open - 4'd1);
    assign address = ({5{first[0]}} & e4_index[4*bank]) | ({5{first[1]}} & e4_index[4*bank+1]) | ({5{first[2]}} & e4_index[4*bank+2]) | ({5{first[3]}} & e4_index[4*bank+3]);

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign served[4*bank+lane] = open[lane] && (e4_index[4*bank+lane] == address);
    end

    assign more[bank] = |(open & ~served[4*bank+3:4*bank]);
    assign read_enable[bank] = e4_valid && (|open);
    assign read_address[bank] = address;
  end

  assign hold = e4_valid && (|more);
  assign extra_pass = hold;
  assign bank_busy = |read_enable;

  // pins, one cycle behind the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin <= '0;
    end else begin
      pin <= (head_valid ? match : '0) | (e3_valid ? e3_match : '0) | (e4_valid ? e4_match : '0);
    end
  end

  // E5 register
  logic e5_clk;
  logic e5_data_clk;

  stlf_icg u_icg_e5 (
    .clk     (clk),
    .enable  (e4_valid),
    .scan_en (scan_en),
    .gclk    (e5_clk)
  );

  stlf_icg u_icg_e5_data (
    .clk     (clk),
    .enable  (e4_valid && e4_first),
    .scan_en (scan_en),
    .gclk    (e5_data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
    end
  end

  always_ff @(posedge e5_clk) begin
    e5_first <= e4_first;
    e5_last <= !hold;
    e5_served <= served;
  end

  always_ff @(posedge e5_data_clk) begin
    e5_hit <= e4_hit;
    e5_tag <= e4_tag;
    e5_data <= e4_data;
  end

endmodule
