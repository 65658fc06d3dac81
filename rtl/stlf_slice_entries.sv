module stlf_slice_entries #(
  parameter  int ENTRIES = 19,
  localparam int PW      = $clog2(ENTRIES)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       frag_valid,
  input  logic [1:0]                 frag_kind,
  input  logic [47:7]                frag_addr,
  input  logic [7:0]                 frag_age,
  input  logic [31:0]                frag_mask,
  output logic                       frag_pop,
  input  logic                       next_squash,
  input  logic [7:0]                 next_age,

  input  logic [ENTRIES-1:0]         pin,
  input  logic                       match_conflict,
  input  logic                       free_head,
  input  logic [5:0]                 free_count,

  output logic [ENTRIES-1:0]         entry_valid,
  output logic [ENTRIES-1:0][47:7]   entry_addr,
  output logic [ENTRIES-1:0][7:0]    entry_age,
  output logic [ENTRIES-1:0][31:0]   entry_mask,
  output logic [ENTRIES-1:0]         entry_err,
  output logic [PW-1:0]              tail,
  output logic [5:0]                 occupancy,

  output logic [4:0]                 bank_write_address,
  output logic [31:0]                bank_write_mask,

  output logic                       rep_valid,
  output logic                       rep_squash,
  output logic [7:0]                 rep_age,
  output logic [5:0]                 rep_count,
  output logic                       rep_err,

  output logic                       pin_stall,
  output logic                       written_event,
  output logic                       coalesce_event,
  output logic                       overflow_event
);

  function automatic logic [PW-1:0] step_up(logic [PW-1:0] pointer);
    return (pointer == PW'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [PW-1:0] step_down(logic [PW-1:0] pointer);
    return (pointer == '0) ? PW'(ENTRIES - 1) : pointer - 1'b1;
  endfunction

  function automatic logic [ENTRIES-1:0] index_bit(logic [4:0] position);
    logic [ENTRIES-1:0] select;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select[entry] = entry[position];
    end
    return select;
  endfunction

  logic [PW-1:0] head;
  logic [PW-1:0] tail_prev;
  logic          open_valid;
  logic [7:0]    open_age;
  logic [5:0]    group_count;
  logic          open_err;
  logic [3:0]    pin_wait_count;

  // compare with the entries of the fragment's group
  logic [ENTRIES-1:0] hit;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_hit
    assign hit[entry] = entry_valid[entry] && (entry_addr[entry] == frag_addr) && (entry_age[entry] == frag_age);
  end

  logic [4:0] hit_index;

  for (genvar position = 0; position < 5; position++) begin : g_hit_index
    assign hit_index[position] = |(hit & index_bit(5'(position)));
  end

  // A load that reaches E2 in this cycle is not yet in the registered pins. The E1 queue
  // repeats its match against the fragment alone (match_conflict), so a coalesce never
  // changes an entry it matches.
  logic hit_any;
  logic hit_pinned;
  logic tail_valid;
  logic tail_pinned;
  logic same_group;
  logic group_full;

  assign hit_any = |hit;
  assign hit_pinned = (|(hit & pin)) || match_conflict;
  assign tail_valid = entry_valid[tail];
  assign tail_pinned = pin[tail];
  assign same_group = open_valid && (open_age == frag_age);
  assign group_full = same_group && (group_count == 6'(ENTRIES));

  // writer decision
  logic is_data;
  logic is_end;
  logic is_squash;
  logic coalesce;
  logic allocate;
  logic drop;
  logic pin_wait;

  assign is_data = frag_valid && (frag_kind == 2'd0);
  assign is_end = frag_valid && (frag_kind == 2'd1);
  assign is_squash = frag_valid && frag_kind[1];
  assign coalesce = is_data && hit_any && !hit_pinned;
  assign allocate = is_data && !hit_any && !tail_valid && !tail_pinned;
  assign drop = is_data && !hit_any && tail_valid && group_full;
  assign pin_wait = is_data && (hit_any ? hit_pinned : (!tail_valid && tail_pinned));

  // A fragment that waits for the tail while a squash mark of its group is queued behind it is
  // discarded, since the entries it waits for can belong to squashed groups that only that mark frees.
  logic [7:0] cut_distance;
  logic       cut;

  assign cut_distance = frag_age - next_age;
  assign cut = is_data && !hit_any && tail_valid && !group_full && next_squash && !cut_distance[7];

  // squash moves the tail back one entry a cycle
  logic [7:0] squash_distance;
  logic       squash_kill;
  logic       squash_done;

  assign squash_distance = entry_age[tail_prev] - frag_age;
  assign squash_kill = is_squash && (occupancy != 6'd0) && (squash_distance < 8'd128);
  assign squash_done = is_squash && !squash_kill;

  assign frag_pop = coalesce || allocate || drop || cut || is_end || squash_done;

  // head run freed by the acknowledges, never past the valid entries
  logic [5:0]         free_limit;
  logic [ENTRIES-1:0] free_run;

  assign free_limit = (free_count < occupancy) ? free_count : occupancy;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_free
    logic [5:0] distance;

    assign distance = (PW'(entry) >= head) ? 6'(entry) - 6'(head) : 6'(entry + ENTRIES) - 6'(head);
    assign free_run[entry] = distance < free_limit;
  end

  // free_head comes late from the E4 pass logic, so it only selects between precomputed values
  logic [5:0]    head_sum;
  logic [PW-1:0] head_freed;
  logic [5:0]    occupancy_freed;

  assign head_sum = 6'(head) + free_limit;
  assign head_freed = (head_sum >= 6'(ENTRIES)) ? PW'(head_sum - 6'(ENTRIES)) : PW'(head_sum);
  assign occupancy_freed = free_head ? occupancy - free_limit : occupancy;

  // entry fields
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        load_tag;
    logic        load_mask;
    logic        tag_clk;
    logic        mask_clk;
    logic        valid_q;
    logic        err_q;
    logic [47:7] addr_q;
    logic [7:0]  age_q;
    logic [31:0] mask_q;

    assign load_tag = allocate && (tail == PW'(entry));
    assign load_mask = load_tag || (coalesce && hit[entry]);

    stlf_icg u_icg_tag (
      .clk     (clk),
      .enable  (load_tag),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    stlf_icg u_icg_mask (
      .clk     (clk),
      .enable  (load_mask),
      .scan_en (scan_en),
      .gclk    (mask_clk)
    );

    always_ff @(posedge tag_clk) begin
      addr_q <= frag_addr;
      age_q <= frag_age;
    end

    // allocation only takes an invalid entry and a coalesce only a valid one, so the valid bit
    // chooses between the two and keeps the writer decision off the mask data path
    always_ff @(posedge mask_clk) begin
      mask_q <= valid_q ? (mask_q | frag_mask) : frag_mask;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (load_tag) begin
        valid_q <= 1'b1;
      end else if ((free_head && free_run[entry]) || (squash_kill && (tail_prev == PW'(entry)))) begin
        valid_q <= 1'b0;
      end
    end

    // an overflow marks every valid entry, since all of them belong to the group being written
    always_ff @(posedge clk) begin
      err_q <= valid_q && (err_q || drop);
    end

    assign entry_valid[entry] = valid_q;
    assign entry_err[entry] = err_q;
    assign entry_addr[entry] = addr_q;
    assign entry_age[entry] = age_q;
    assign entry_mask[entry] = mask_q;
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      tail_prev <= PW'(ENTRIES - 1);
      occupancy <= '0;
    end else begin
      if (free_head) begin
        head <= head_freed;
      end
      if (allocate) begin
        tail <= step_up(tail);
        tail_prev <= tail;
      end else if (squash_kill) begin
        tail <= tail_prev;
        tail_prev <= step_down(tail_prev);
      end
      occupancy <= occupancy_freed + 6'(allocate) - 6'(squash_kill);
    end
  end

  // open group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (is_end || squash_done) begin
      open_valid <= 1'b0;
    end else if (coalesce || allocate || drop) begin
      open_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (coalesce || allocate || drop) begin
      open_age <= frag_age;
      group_count <= (same_group ? group_count : 6'd0) + 6'(allocate);
      open_err <= (same_group && open_err) || drop;
    end
  end

  // reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_squash <= 1'b0;
      rep_err <= 1'b0;
    end else begin
      rep_valid <= is_end || squash_done;
      rep_squash <= squash_done;
      rep_err <= is_end && same_group && open_err;
    end
  end

  always_ff @(posedge clk) begin
    rep_age <= frag_age;
    rep_count <= (is_end && same_group) ? group_count : 6'd0;
  end

  // pin wait limit
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_wait) begin
      pin_wait_count <= '0;
    end else if (!pin_wait_count[3]) begin
      pin_wait_count <= pin_wait_count + 1'b1;
    end
  end

  assign pin_stall = pin_wait_count[3];

  // bank write request, registered in the bank array
  assign bank_write_address = coalesce ? hit_index : 5'(tail);
  assign bank_write_mask = (coalesce || allocate) ? frag_mask : 32'd0;

  assign written_event = coalesce || allocate;
  assign coalesce_event = coalesce;
  assign overflow_event = drop;

endmodule
