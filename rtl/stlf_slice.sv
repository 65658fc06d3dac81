module stlf_slice #(
  parameter  int ENTRIES = 19,
  localparam int PW      = $clog2(ENTRIES)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [2:0]   node_id,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [1:0]   frag_kind,
  input  logic [47:7]  frag_addr,
  input  logic [7:0]   frag_age,
  input  logic [31:0]  frag_mask,
  input  logic [255:0] frag_data,

  output logic         rep_valid,
  output logic         rep_squash,
  output logic [7:0]   rep_age,
  output logic [5:0]   rep_count,
  output logic         rep_err,

  input  logic         ld_valid,
  input  logic [47:7]  ld_addr,
  input  logic [7:0]   ld_age,
  input  logic [7:0]   ld_tag,
  input  logic [255:0] ld_data,
  input  logic         ld_ack,
  output logic         ld_ready,

  output logic         fw_valid,
  output logic [7:0]   fw_tag,
  output logic [255:0] fw_data,
  output logic [31:0]  fw_hit,
  output logic         fw_err,

  input  logic         drd_req,
  output logic         drd_valid,
  output logic [47:7]  drd_addr,
  output logic [31:0]  drd_mask,
  output logic [255:0] drd_data,
  output logic         drd_err,

  input  logic [39:0]  ring_in,
  output logic [39:0]  ring_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset pipeline stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // fragment skid
  logic         skid_valid;
  logic [1:0]   skid_kind;
  logic [47:7]  skid_addr;
  logic [7:0]   skid_age;
  logic [31:0]  skid_mask;
  logic [255:0] skid_data;
  logic         skid_pop;
  logic         next_valid;
  logic [1:0]   next_kind;
  logic [7:0]   next_age;

  stlf_slice_skid #(
    .WIDTH (2 + 8 + 41 + 32 + 256),
    .PEEK  (2 + 8)
  ) u_skid (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (frag_valid),
    .in_ready   (frag_ready),
    .in_word    ({frag_kind, frag_age, frag_addr, frag_mask, frag_data}),
    .head_valid (skid_valid),
    .head_word  ({skid_kind, skid_age, skid_addr, skid_mask, skid_data}),
    .head_pop   (skid_pop),
    .next_valid (next_valid),
    .next_peek  ({next_kind, next_age})
  );

  // squash mark queued behind the head, in the skid or waiting on the port
  logic       mark_behind;
  logic [7:0] mark_age;

  assign mark_behind = (next_valid && next_kind[1]) || (frag_valid && frag_kind[1]);
  assign mark_age = (next_valid && next_kind[1]) ? next_age : frag_age;

  // entry array and fragment writer
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][47:7] entry_addr;
  logic [ENTRIES-1:0][7:0]  entry_age;
  logic [ENTRIES-1:0][31:0] entry_mask;
  logic [ENTRIES-1:0]       entry_err;
  logic [PW-1:0]            tail;
  logic [5:0]               occupancy;
  logic [ENTRIES-1:0]       pin;
  logic                     free_head;
  logic [5:0]               free_count;
  logic                     pin_stall;
  logic [4:0]               bank_write_address;
  logic [31:0]              bank_write_mask;
  logic                     written_event;
  logic                     coalesce_event;
  logic                     overflow_event;

  logic         head_valid;
  logic         head_conflict;
  logic [47:7]  head_addr;
  logic [7:0]   head_age;
  logic [7:0]   head_tag;
  logic [255:0] head_data;
  logic         head_pop;

  stlf_slice_entries #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .frag_valid         (skid_valid),
    .frag_kind          (skid_kind),
    .frag_addr          (skid_addr),
    .frag_age           (skid_age),
    .frag_mask          (skid_mask),
    .frag_pop           (skid_pop),
    .next_squash        (mark_behind),
    .next_age           (mark_age),
    .pin                (pin),
    .match_conflict     (head_conflict),
    .free_head          (free_head),
    .free_count         (free_count),
    .entry_valid        (entry_valid),
    .entry_addr         (entry_addr),
    .entry_age          (entry_age),
    .entry_mask         (entry_mask),
    .entry_err          (entry_err),
    .tail               (tail),
    .occupancy          (occupancy),
    .bank_write_address (bank_write_address),
    .bank_write_mask    (bank_write_mask),
    .rep_valid          (rep_valid),
    .rep_squash         (rep_squash),
    .rep_age            (rep_age),
    .rep_count          (rep_count),
    .rep_err            (rep_err),
    .pin_stall          (pin_stall),
    .written_event      (written_event),
    .coalesce_event     (coalesce_event),
    .overflow_event     (overflow_event)
  );

  // E1 queue
  logic drain_force;

  stlf_slice_queue u_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .ld_valid      (ld_valid),
    .ld_addr       (ld_addr),
    .ld_age        (ld_age),
    .ld_tag        (ld_tag),
    .ld_data       (ld_data),
    .ld_ack        (ld_ack),
    .ld_ready      (ld_ready),
    .pin_stall     (pin_stall),
    .drain_force   (drain_force),
    .head_valid    (head_valid),
    .head_addr     (head_addr),
    .head_age      (head_age),
    .head_tag      (head_tag),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .free_head     (free_head),
    .free_count    (free_count),
    .frag_addr     (skid_addr),
    .frag_age      (skid_age),
    .head_conflict (head_conflict)
  );

  // E2 to E5 control
  logic             extra_pass;
  logic             bank_busy;
  logic [7:0]       load_read_enable;
  logic [7:0][4:0]  load_read_address;
  logic             e5_valid;
  logic             e5_first;
  logic             e5_last;
  logic [31:0]      e5_served;
  logic [31:0]      e5_hit;
  logic [7:0]       e5_tag;
  logic [255:0]     e5_data;

  stlf_slice_lookup #(
    .ENTRIES (ENTRIES)
  ) u_lookup (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_addr    (head_addr),
    .head_age     (head_age),
    .head_tag     (head_tag),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .entry_valid  (entry_valid),
    .entry_addr   (entry_addr),
    .entry_age    (entry_age),
    .entry_mask   (entry_mask),
    .tail         (tail),
    .pin          (pin),
    .extra_pass   (extra_pass),
    .bank_busy    (bank_busy),
    .read_enable  (load_read_enable),
    .read_address (load_read_address),
    .e5_valid     (e5_valid),
    .e5_first     (e5_first),
    .e5_last      (e5_last),
    .e5_served    (e5_served),
    .e5_hit       (e5_hit),
    .e5_tag       (e5_tag),
    .e5_data      (e5_data)
  );

  // bank read port, loads first
  logic            drain_read;
  logic [PW-1:0]   drain_pointer;
  logic [7:0]      read_enable;
  logic [7:0][4:0] read_address;

  assign read_enable = drain_read ? 8'hff : load_read_enable;

  for (genvar bank = 0; bank < 8; bank++) begin : g_read_address
    assign read_address[bank] = drain_read ? 5'(drain_pointer) : load_read_address[bank];
  end

  // banks
  logic [63:0]  config_word;
  logic [255:0] bank_data;
  logic [31:0]  parity_error;

  stlf_slice_banks u_banks (
    .clk           (clk),
    .scan_en       (scan_en),
    .parity_inject (config_word[0]),
    .write_address (bank_write_address),
    .write_data    (skid_data),
    .write_mask    (bank_write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_data),
    .parity_error  (parity_error)
  );

  // E5 and E6
  stlf_slice_merge u_merge (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .e5_valid     (e5_valid),
    .e5_first     (e5_first),
    .e5_last      (e5_last),
    .e5_served    (e5_served),
    .e5_hit       (e5_hit),
    .e5_tag       (e5_tag),
    .e5_data      (e5_data),
    .bank_data    (bank_data),
    .parity_error (parity_error),
    .fw_valid     (fw_valid),
    .fw_tag       (fw_tag),
    .fw_data      (fw_data),
    .fw_hit       (fw_hit),
    .fw_err       (fw_err)
  );

  // drain reader
  logic drain_parity_event;

  stlf_slice_drain #(
    .ENTRIES (ENTRIES)
  ) u_drain (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .drd_req       (drd_req),
    .bank_busy     (bank_busy),
    .drain_read    (drain_read),
    .drain_pointer (drain_pointer),
    .drain_force   (drain_force),
    .entry_addr    (entry_addr),
    .entry_mask    (entry_mask),
    .entry_err     (entry_err),
    .bank_data     (bank_data),
    .parity_error  (parity_error),
    .drd_valid     (drd_valid),
    .drd_addr      (drd_addr),
    .drd_mask      (drd_mask),
    .drd_data      (drd_data),
    .drd_err       (drd_err),
    .parity_event  (drain_parity_event)
  );

  // counters and ring node
  logic [191:0] status;

  stlf_slice_status #(
    .ENTRIES (ENTRIES)
  ) u_status (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .load_event           (ld_valid),
    .extra_pass_event     (extra_pass),
    .drain_parity_event   (drain_parity_event),
    .forward_parity_event (fw_valid && fw_err),
    .overflow_event       (overflow_event),
    .coalesce_event       (coalesce_event),
    .written_event        (written_event),
    .occupancy            (occupancy),
    .pin                  (pin),
    .status               (status)
  );

  stlf_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    (node_id),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .clk        (clk),
    .rst_n      (reset_n),
    .config_out (config_word),
    .status_in  (status),
    .scan_en    (scan_en)
  );

endmodule
