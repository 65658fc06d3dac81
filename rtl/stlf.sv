module stlf (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic [103:0]  scan_in,
  output logic [103:0]  scan_out,
  input  logic [39:0]   ring_in,
  output logic [39:0]   ring_out,
  input  logic          st_valid,
  output logic          st_ready,
  input  logic [7:0]    st_age,
  input  logic [47:0]   st_addr,
  input  logic [31:0]   st_stride,
  input  logic [2:0]    st_size,
  input  logic [1:0]    st_count,
  input  logic          st_last,
  input  logic [3:0]    st_attr,
  input  logic [255:0]  st_data,
  input  logic          st_commit,
  input  logic          st_squash,
  input  logic [7:0]    st_squash_age,
  output logic          st_written,
  output logic [7:0]    st_written_age,
  output logic          st_done,
  output logic          st_squash_done,
  input  logic          ld0_valid,
  output logic          ld0_ready,
  input  logic [47:5]   ld0_addr,
  input  logic [7:0]    ld0_age,
  input  logic [7:0]    ld0_tag,
  input  logic [255:0]  ld0_data,
  input  logic          ld1_valid,
  output logic          ld1_ready,
  input  logic [47:5]   ld1_addr,
  input  logic [7:0]    ld1_age,
  input  logic [7:0]    ld1_tag,
  input  logic [255:0]  ld1_data,
  input  logic          ld2_valid,
  output logic          ld2_ready,
  input  logic [47:5]   ld2_addr,
  input  logic [7:0]    ld2_age,
  input  logic [7:0]    ld2_tag,
  input  logic [255:0]  ld2_data,
  input  logic          ld3_valid,
  output logic          ld3_ready,
  input  logic [47:5]   ld3_addr,
  input  logic [7:0]    ld3_age,
  input  logic [7:0]    ld3_tag,
  input  logic [255:0]  ld3_data,
  output logic          fw0_valid,
  output logic [7:0]    fw0_tag,
  output logic [255:0]  fw0_data,
  output logic [31:0]   fw0_hit,
  output logic          fw0_err,
  output logic          fw1_valid,
  output logic [7:0]    fw1_tag,
  output logic [255:0]  fw1_data,
  output logic [31:0]   fw1_hit,
  output logic          fw1_err,
  output logic          fw2_valid,
  output logic [7:0]    fw2_tag,
  output logic [255:0]  fw2_data,
  output logic [31:0]   fw2_hit,
  output logic          fw2_err,
  output logic          fw3_valid,
  output logic [7:0]    fw3_tag,
  output logic [255:0]  fw3_data,
  output logic [31:0]   fw3_hit,
  output logic          fw3_err,
  output logic          dr_valid,
  input  logic          dr_ready,
  output logic [47:5]   dr_addr,
  output logic [31:0]   dr_mask,
  output logic [255:0]  dr_data,
  output logic [3:0]    dr_attr,
  output logic          dr_err,
  input  logic          dr_ack
);

  // resets
  logic       top_rst_n;
  logic [3:0] slice_rst_n;
  logic       ring_top_rst_n;
  logic [3:0] slice_ring_rst_n;

  stlf_reset_sync u_reset_clk (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_top_n   (top_rst_n),
    .reset_slice_n (slice_rst_n)
  );

  stlf_reset_sync u_reset_ring (
    .clk           (ring_clk),
    .reset_in_n    (ring_rst_n),
    .reset_top_n   (ring_top_rst_n),
    .reset_slice_n (slice_ring_rst_n)
  );

  // slice buses
  logic [3:0]    frag_valid;
  logic [3:0]    frag_ready;
  logic [7:0]    frag_kind;
  logic [163:0]  frag_addr;
  logic [31:0]   frag_age;
  logic [127:0]  frag_mask;
  logic [1023:0] frag_data;
  logic [3:0]    rep_valid;
  logic [3:0]    rep_squash;
  logic [31:0]   rep_age;
  logic [23:0]   rep_count;
  logic [3:0]    rep_err;
  logic [3:0]    ld_valid;
  logic [163:0]  ld_addr;
  logic [31:0]   ld_age;
  logic [31:0]   ld_tag;
  logic [1023:0] ld_data;
  logic [3:0]    ld_ack;
  logic [3:0]    ld_ready;
  logic [3:0]    fw_valid;
  logic [31:0]   fw_tag;
  logic [1023:0] fw_data;
  logic [127:0]  fw_hit;
  logic [3:0]    fw_err;
  logic [3:0]    drd_req;
  logic [3:0]    drd_valid;
  logic [163:0]  drd_addr;
  logic [127:0]  drd_mask;
  logic [1023:0] drd_data;
  logic [3:0]    drd_err;
  logic [39:0]   ring_link [5];

  // ring entry register near S0
  always_ff @(posedge ring_clk) begin
    if (!ring_top_rst_n) begin
      ring_link[0] <= '0;
    end else begin
      ring_link[0] <= ring_in;
    end
  end

  // intake
  logic         init_valid;
  logic [7:0]   init_age;
  logic [7:0]   commit_age;
  logic [7:0]   opened_end;
  logic [7:0]   written_age;
  logic [7:0]   done_age;
  logic         info_push;
  logic [88:0]  info_data;
  logic         info_room;
  logic         squash_start;
  logic         squash_skip;
  logic [7:0]   squash_age;
  logic         squash_guard;
  logic [7:0]   squash_guard_age;
  logic         squash_done;
  logic         squash_cut;
  logic [7:0]   squash_cut_age;
  logic [2:0]   error_events;
  logic         cmd_west_valid;
  logic         cmd_west_ready;
  logic         cmd_spine_strobe;
  logic         spine_credit_return;
  logic         cmd_squash;
  logic         cmd_last;
  logic [7:0]   cmd_age;
  logic [2:0]   cmd_size;
  logic [1:0]   cmd_count;
  logic [191:0] cmd_elem_addr;
  logic [255:0] cmd_data;

  stlf_intake u_intake (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .st_valid            (st_valid),
    .st_ready            (st_ready),
    .st_age              (st_age),
    .st_addr             (st_addr),
    .st_stride           (st_stride),
    .st_size             (st_size),
    .st_count            (st_count),
    .st_last             (st_last),
    .st_attr             (st_attr),
    .st_data             (st_data),
    .st_commit           (st_commit),
    .st_squash           (st_squash),
    .st_squash_age       (st_squash_age),
    .done_age            (done_age),
    .squash_done         (squash_done),
    .init_valid          (init_valid),
    .init_age            (init_age),
    .commit_age          (commit_age),
    .opened_end          (opened_end),
    .info_push           (info_push),
    .info_data           (info_data),
    .info_room           (info_room),
    .squash_start        (squash_start),
    .squash_skip         (squash_skip),
    .squash_age          (squash_age),
    .squash_guard        (squash_guard),
    .squash_guard_age    (squash_guard_age),
    .error_events        (error_events),
    .cmd_west_valid      (cmd_west_valid),
    .cmd_west_ready      (cmd_west_ready),
    .cmd_spine_strobe    (cmd_spine_strobe),
    .spine_credit_return (spine_credit_return),
    .cmd_squash          (cmd_squash),
    .cmd_last            (cmd_last),
    .cmd_age             (cmd_age),
    .cmd_size            (cmd_size),
    .cmd_count           (cmd_count),
    .cmd_elem_addr       (cmd_elem_addr),
    .cmd_data            (cmd_data)
  );

  // fragments for S0 and S1 in the hub
  stlf_frag_builder #(.PAIR(1'b0), .STAGE(2'b00)) u_builder_west (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_west_valid),
    .cmd_ready     (cmd_west_ready),
    .cmd_squash    (cmd_squash),
    .cmd_last      (cmd_last),
    .cmd_age       (cmd_age),
    .cmd_size      (cmd_size),
    .cmd_count     (cmd_count),
    .cmd_elem_addr (cmd_elem_addr),
    .cmd_data      (cmd_data),
    .cut_valid     (squash_cut),
    .cut_age       (squash_cut_age),
    .frag_valid    (frag_valid[1:0]),
    .frag_ready    (frag_ready[1:0]),
    .frag_kind     (frag_kind[3:0]),
    .frag_addr     (frag_addr[81:0]),
    .frag_age      (frag_age[15:0]),
    .frag_mask     (frag_mask[63:0]),
    .frag_data     (frag_data[511:0])
  );

  // fragments for S2 and S3 in the spine
  logic         spine_valid;
  logic         spine_ready;
  logic         spine_squash;
  logic         spine_last;
  logic [7:0]   spine_age;
  logic [2:0]   spine_size;
  logic [1:0]   spine_count;
  logic [191:0] spine_elem_addr;
  logic [255:0] spine_data;

  stlf_spine_fifo u_spine_fifo (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .in_strobe     (cmd_spine_strobe),
    .in_squash     (cmd_squash),
    .in_last       (cmd_last),
    .in_age        (cmd_age),
    .in_size       (cmd_size),
    .in_count      (cmd_count),
    .in_elem_addr  (cmd_elem_addr),
    .in_data       (cmd_data),
    .credit_return (spine_credit_return),
    .out_valid     (spine_valid),
    .out_ready     (spine_ready),
    .out_squash    (spine_squash),
    .out_last      (spine_last),
    .out_age       (spine_age),
    .out_size      (spine_size),
    .out_count     (spine_count),
    .out_elem_addr (spine_elem_addr),
    .out_data      (spine_data)
  );

  // the spine builder stands between S2 and S3, up to 150 um from either, so both queues are staged
  stlf_frag_builder #(.PAIR(1'b1), .STAGE(2'b11)) u_builder_spine (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (spine_valid),
    .cmd_ready     (spine_ready),
    .cmd_squash    (spine_squash),
    .cmd_last      (spine_last),
    .cmd_age       (spine_age),
    .cmd_size      (spine_size),
    .cmd_count     (spine_count),
    .cmd_elem_addr (spine_elem_addr),
    .cmd_data      (spine_data),
    .cut_valid     (squash_cut),
    .cut_age       (squash_cut_age),
    .frag_valid    (frag_valid[3:2]),
    .frag_ready    (frag_ready[3:2]),
    .frag_kind     (frag_kind[7:4]),
    .frag_addr     (frag_addr[163:82]),
    .frag_age      (frag_age[31:16]),
    .frag_mask     (frag_mask[127:64]),
    .frag_data     (frag_data[1023:512])
  );

  // groups and descriptors
  logic         desc_write_request;
  logic         desc_write_grant;
  logic [6:0]   desc_write_group;
  logic [127:0] desc_write_data;
  logic         desc_read_request;
  logic [6:0]   desc_read_group;
  logic         desc_read_grant;
  logic         desc_read_valid;
  logic [31:0]  desc_read_fields;
  logic [6:0]   ring_group;
  logic [127:0] ring_descriptor;
  logic         done_pulse;
  logic         stray_ack;

  stlf_group_table u_group_table (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .init_valid         (init_valid),
    .init_age           (init_age),
    .info_push          (info_push),
    .info_data          (info_data),
    .info_room          (info_room),
    .squash_start       (squash_start),
    .squash_skip        (squash_skip),
    .squash_age         (squash_age),
    .squash_guard       (squash_guard),
    .squash_guard_age   (squash_guard_age),
    .st_squash          (st_squash),
    .st_squash_age      (st_squash_age),
    .squash_done        (squash_done),
    .squash_cut         (squash_cut),
    .squash_cut_age     (squash_cut_age),
    .rep_valid          (rep_valid),
    .rep_squash         (rep_squash),
    .rep_age            (rep_age),
    .rep_count          (rep_count),
    .rep_err            (rep_err),
    .desc_write_request (desc_write_request),
    .desc_write_grant   (desc_write_grant),
    .desc_write_group   (desc_write_group),
    .desc_write_data    (desc_write_data),
    .done_pulse         (done_pulse),
    .written_age        (written_age),
    .done_age           (done_age),
    .st_written         (st_written),
    .st_written_age     (st_written_age),
    .st_squash_done     (st_squash_done)
  );

  stlf_desc_mem u_desc_mem (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .write_request   (desc_write_request),
    .write_group     (desc_write_group),
    .write_data      (desc_write_data),
    .write_grant     (desc_write_grant),
    .read_request    (desc_read_request),
    .read_group      (desc_read_group),
    .read_grant      (desc_read_grant),
    .read_valid      (desc_read_valid),
    .read_fields     (desc_read_fields),
    .ring_group      (ring_group),
    .ring_descriptor (ring_descriptor)
  );

  // drain
  stlf_drain u_drain (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .init_valid   (init_valid),
    .init_age     (init_age),
    .commit_age   (commit_age),
    .written_age  (written_age),
    .read_request (desc_read_request),
    .read_group   (desc_read_group),
    .read_grant   (desc_read_grant),
    .read_valid   (desc_read_valid),
    .read_fields  (desc_read_fields),
    .drd_req      (drd_req),
    .drd_valid    (drd_valid),
    .drd_addr     (drd_addr),
    .drd_mask     (drd_mask),
    .drd_data     (drd_data),
    .drd_err      (drd_err),
    .dr_valid     (dr_valid),
    .dr_ready     (dr_ready),
    .dr_addr      (dr_addr),
    .dr_mask      (dr_mask),
    .dr_data      (dr_data),
    .dr_attr      (dr_attr),
    .dr_err       (dr_err),
    .dr_ack       (dr_ack),
    .ld_ack       (ld_ack),
    .st_done      (st_done),
    .stray_ack    (stray_ack)
  );

  assign done_pulse = st_done;

  // hub ring node
  stlf_ring_hub u_ring_hub (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_top_rst_n),
    .ring_in          (ring_link[2]),
    .ring_out         (ring_link[3]),
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .error_events     (error_events),
    .stray_ack        (stray_ack),
    .next_age         (opened_end),
    .oldest_age       (done_age),
    .descriptor       (ring_descriptor),
    .descriptor_group (ring_group)
  );

  // load and forward ports
  stlf_load_port u_load_port0 (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .pin_valid (ld0_valid),
    .pin_ready (ld0_ready),
    .pin_addr  (ld0_addr),
    .pin_age   (ld0_age),
    .pin_tag   (ld0_tag),
    .pin_data  (ld0_data),
    .ld_valid  (ld_valid[0]),
    .ld_addr   (ld_addr[40:0]),
    .ld_age    (ld_age[7:0]),
    .ld_tag    (ld_tag[7:0]),
    .ld_data   (ld_data[255:0]),
    .ld_ready  (ld_ready[0])
  );

  stlf_fw_port u_fw_port0 (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .fw_valid  (fw_valid[0]),
    .fw_tag    (fw_tag[7:0]),
    .fw_data   (fw_data[255:0]),
    .fw_hit    (fw_hit[31:0]),
    .fw_err    (fw_err[0]),
    .pin_valid (fw0_valid),
    .pin_tag   (fw0_tag),
    .pin_data  (fw0_data),
    .pin_hit   (fw0_hit),
    .pin_err   (fw0_err)
  );

  stlf_load_port u_load_port1 (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .pin_valid (ld1_valid),
    .pin_ready (ld1_ready),
    .pin_addr  (ld1_addr),
    .pin_age   (ld1_age),
    .pin_tag   (ld1_tag),
    .pin_data  (ld1_data),
    .ld_valid  (ld_valid[1]),
    .ld_addr   (ld_addr[81:41]),
    .ld_age    (ld_age[15:8]),
    .ld_tag    (ld_tag[15:8]),
    .ld_data   (ld_data[511:256]),
    .ld_ready  (ld_ready[1])
  );

  stlf_fw_port u_fw_port1 (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .fw_valid  (fw_valid[1]),
    .fw_tag    (fw_tag[15:8]),
    .fw_data   (fw_data[511:256]),
    .fw_hit    (fw_hit[63:32]),
    .fw_err    (fw_err[1]),
    .pin_valid (fw1_valid),
    .pin_tag   (fw1_tag),
    .pin_data  (fw1_data),
    .pin_hit   (fw1_hit),
    .pin_err   (fw1_err)
  );

  stlf_load_port u_load_port2 (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .pin_valid (ld2_valid),
    .pin_ready (ld2_ready),
    .pin_addr  (ld2_addr),
    .pin_age   (ld2_age),
    .pin_tag   (ld2_tag),
    .pin_data  (ld2_data),
    .ld_valid  (ld_valid[2]),
    .ld_addr   (ld_addr[122:82]),
    .ld_age    (ld_age[23:16]),
    .ld_tag    (ld_tag[23:16]),
    .ld_data   (ld_data[767:512]),
    .ld_ready  (ld_ready[2])
  );

  stlf_fw_port u_fw_port2 (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .fw_valid  (fw_valid[2]),
    .fw_tag    (fw_tag[23:16]),
    .fw_data   (fw_data[767:512]),
    .fw_hit    (fw_hit[95:64]),
    .fw_err    (fw_err[2]),
    .pin_valid (fw2_valid),
    .pin_tag   (fw2_tag),
    .pin_data  (fw2_data),
    .pin_hit   (fw2_hit),
    .pin_err   (fw2_err)
  );

  stlf_load_port u_load_port3 (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .pin_valid (ld3_valid),
    .pin_ready (ld3_ready),
    .pin_addr  (ld3_addr),
    .pin_age   (ld3_age),
    .pin_tag   (ld3_tag),
    .pin_data  (ld3_data),
    .ld_valid  (ld_valid[3]),
    .ld_addr   (ld_addr[163:123]),
    .ld_age    (ld_age[31:24]),
    .ld_tag    (ld_tag[31:24]),
    .ld_data   (ld_data[1023:768]),
    .ld_ready  (ld_ready[3])
  );

  stlf_fw_port u_fw_port3 (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .fw_valid  (fw_valid[3]),
    .fw_tag    (fw_tag[31:24]),
    .fw_data   (fw_data[1023:768]),
    .fw_hit    (fw_hit[127:96]),
    .fw_err    (fw_err[3]),
    .pin_valid (fw3_valid),
    .pin_tag   (fw3_tag),
    .pin_data  (fw3_data),
    .pin_hit   (fw3_hit),
    .pin_err   (fw3_err)
  );

  // slices, ring order S0, S1, hub, S2, S3
  stlf_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .ring_clk   (ring_clk),
    .ring_rst_n (slice_ring_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:40]),
    .scan_out   (scan_out[55:40]),
    .node_id    (3'd0),
    .frag_valid (frag_valid[0]),
    .frag_ready (frag_ready[0]),
    .frag_kind  (frag_kind[1:0]),
    .frag_addr  (frag_addr[40:0]),
    .frag_age   (frag_age[7:0]),
    .frag_mask  (frag_mask[31:0]),
    .frag_data  (frag_data[255:0]),
    .rep_valid  (rep_valid[0]),
    .rep_squash (rep_squash[0]),
    .rep_age    (rep_age[7:0]),
    .rep_count  (rep_count[5:0]),
    .rep_err    (rep_err[0]),
    .ld_valid   (ld_valid[0]),
    .ld_addr    (ld_addr[40:0]),
    .ld_age     (ld_age[7:0]),
    .ld_tag     (ld_tag[7:0]),
    .ld_data    (ld_data[255:0]),
    .ld_ack     (ld_ack[0]),
    .ld_ready   (ld_ready[0]),
    .fw_valid   (fw_valid[0]),
    .fw_tag     (fw_tag[7:0]),
    .fw_data    (fw_data[255:0]),
    .fw_hit     (fw_hit[31:0]),
    .fw_err     (fw_err[0]),
    .drd_req    (drd_req[0]),
    .drd_valid  (drd_valid[0]),
    .drd_addr   (drd_addr[40:0]),
    .drd_mask   (drd_mask[31:0]),
    .drd_data   (drd_data[255:0]),
    .drd_err    (drd_err[0]),
    .ring_in    (ring_link[0]),
    .ring_out   (ring_link[1])
  );

  stlf_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .ring_clk   (ring_clk),
    .ring_rst_n (slice_ring_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[71:56]),
    .scan_out   (scan_out[71:56]),
    .node_id    (3'd1),
    .frag_valid (frag_valid[1]),
    .frag_ready (frag_ready[1]),
    .frag_kind  (frag_kind[3:2]),
    .frag_addr  (frag_addr[81:41]),
    .frag_age   (frag_age[15:8]),
    .frag_mask  (frag_mask[63:32]),
    .frag_data  (frag_data[511:256]),
    .rep_valid  (rep_valid[1]),
    .rep_squash (rep_squash[1]),
    .rep_age    (rep_age[15:8]),
    .rep_count  (rep_count[11:6]),
    .rep_err    (rep_err[1]),
    .ld_valid   (ld_valid[1]),
    .ld_addr    (ld_addr[81:41]),
    .ld_age     (ld_age[15:8]),
    .ld_tag     (ld_tag[15:8]),
    .ld_data    (ld_data[511:256]),
    .ld_ack     (ld_ack[1]),
    .ld_ready   (ld_ready[1]),
    .fw_valid   (fw_valid[1]),
    .fw_tag     (fw_tag[15:8]),
    .fw_data    (fw_data[511:256]),
    .fw_hit     (fw_hit[63:32]),
    .fw_err     (fw_err[1]),
    .drd_req    (drd_req[1]),
    .drd_valid  (drd_valid[1]),
    .drd_addr   (drd_addr[81:41]),
    .drd_mask   (drd_mask[63:32]),
    .drd_data   (drd_data[511:256]),
    .drd_err    (drd_err[1]),
    .ring_in    (ring_link[1]),
    .ring_out   (ring_link[2])
  );

  stlf_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .ring_clk   (ring_clk),
    .ring_rst_n (slice_ring_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[87:72]),
    .scan_out   (scan_out[87:72]),
    .node_id    (3'd3),
    .frag_valid (frag_valid[2]),
    .frag_ready (frag_ready[2]),
    .frag_kind  (frag_kind[5:4]),
    .frag_addr  (frag_addr[122:82]),
    .frag_age   (frag_age[23:16]),
    .frag_mask  (frag_mask[95:64]),
    .frag_data  (frag_data[767:512]),
    .rep_valid  (rep_valid[2]),
    .rep_squash (rep_squash[2]),
    .rep_age    (rep_age[23:16]),
    .rep_count  (rep_count[17:12]),
    .rep_err    (rep_err[2]),
    .ld_valid   (ld_valid[2]),
    .ld_addr    (ld_addr[122:82]),
    .ld_age     (ld_age[23:16]),
    .ld_tag     (ld_tag[23:16]),
    .ld_data    (ld_data[767:512]),
    .ld_ack     (ld_ack[2]),
    .ld_ready   (ld_ready[2]),
    .fw_valid   (fw_valid[2]),
    .fw_tag     (fw_tag[23:16]),
    .fw_data    (fw_data[767:512]),
    .fw_hit     (fw_hit[95:64]),
    .fw_err     (fw_err[2]),
    .drd_req    (drd_req[2]),
    .drd_valid  (drd_valid[2]),
    .drd_addr   (drd_addr[122:82]),
    .drd_mask   (drd_mask[95:64]),
    .drd_data   (drd_data[767:512]),
    .drd_err    (drd_err[2]),
    .ring_in    (ring_link[3]),
    .ring_out   (ring_link[4])
  );

  stlf_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .ring_clk   (ring_clk),
    .ring_rst_n (slice_ring_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[103:88]),
    .scan_out   (scan_out[103:88]),
    .node_id    (3'd4),
    .frag_valid (frag_valid[3]),
    .frag_ready (frag_ready[3]),
    .frag_kind  (frag_kind[7:6]),
    .frag_addr  (frag_addr[163:123]),
    .frag_age   (frag_age[31:24]),
    .frag_mask  (frag_mask[127:96]),
    .frag_data  (frag_data[1023:768]),
    .rep_valid  (rep_valid[3]),
    .rep_squash (rep_squash[3]),
    .rep_age    (rep_age[31:24]),
    .rep_count  (rep_count[23:18]),
    .rep_err    (rep_err[3]),
    .ld_valid   (ld_valid[3]),
    .ld_addr    (ld_addr[163:123]),
    .ld_age     (ld_age[31:24]),
    .ld_tag     (ld_tag[31:24]),
    .ld_data    (ld_data[1023:768]),
    .ld_ack     (ld_ack[3]),
    .ld_ready   (ld_ready[3]),
    .fw_valid   (fw_valid[3]),
    .fw_tag     (fw_tag[31:24]),
    .fw_data    (fw_data[1023:768]),
    .fw_hit     (fw_hit[127:96]),
    .fw_err     (fw_err[3]),
    .drd_req    (drd_req[3]),
    .drd_valid  (drd_valid[3]),
    .drd_addr   (drd_addr[163:123]),
    .drd_mask   (drd_mask[127:96]),
    .drd_data   (drd_data[1023:768]),
    .drd_err    (drd_err[3]),
    .ring_in    (ring_link[4]),
    .ring_out   (ring_out)
  );

  // own chains are stitched after placement
  assign scan_out[39:0] = '0;

endmodule
