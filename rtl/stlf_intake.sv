module stlf_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [7:0]   st_age,
  input  logic [47:0]  st_addr,
  input  logic [31:0]  st_stride,
  input  logic [2:0]   st_size,
  input  logic [1:0]   st_count,
  input  logic         st_last,
  input  logic [3:0]   st_attr,
  input  logic [255:0] st_data,
  input  logic         st_commit,
  input  logic         st_squash,
  input  logic [7:0]   st_squash_age,
  input  logic [7:0]   done_age,
  input  logic         squash_done,
  output logic         init_valid,
  output logic [7:0]   init_age,
  output logic [7:0]   commit_age,
  output logic [7:0]   opened_end,
  output logic         info_push,
  output logic [88:0]  info_data,
  input  logic         info_room,
  output logic         squash_start,
  output logic         squash_skip,
  output logic [7:0]   squash_age,
  output logic         squash_guard,
  output logic [7:0]   squash_guard_age,
  output logic [2:0]   error_events,
  output logic         cmd_west_valid,
  input  logic         cmd_west_ready,
  output logic         cmd_spine_strobe,
  input  logic         spine_credit_return,
  output logic         cmd_squash,
  output logic         cmd_last,
  output logic [7:0]   cmd_age,
  output logic [2:0]   cmd_size,
  output logic [1:0]   cmd_count,
  output logic [191:0] cmd_elem_addr,
  output logic [255:0] cmd_data
);

  // skid entries, written straight from the pins
  localparam int BEAT_WIDTH = 48 + 32 + 3 + 2 + 1 + 256;

  logic [BEAT_WIDTH-1:0] skid [2];
  logic                  skid_write_pointer;
  logic                  skid_read_pointer;
  logic [1:0]            skid_count;
  logic                  accept;
  logic                  skid_pop;

  assign accept = st_valid && st_ready;

  for (genvar k = 0; k < 2; k++) begin : g_skid
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] value;

    stlf_icg u_icg_entry (
      .clk     (clk),
      .enable  (accept && (skid_write_pointer == 1'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {st_addr, st_stride, st_size, st_count, st_last, st_data};
    end

    assign skid[k] = value;
  end

  // pin copies for the group tracker
  logic       track_beat;
  logic       track_last;
  logic [7:0] track_age;
  logic [3:0] track_attr;
  logic       track_commit;
  logic       track_squash;
  logic [7:0] track_squash_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_beat <= 1'b0;
      track_commit <= 1'b0;
      track_squash <= 1'b0;
    end else begin
      track_beat <= accept;
      track_commit <= st_commit;
      track_squash <= st_squash;
    end
  end

  always_ff @(posedge clk) begin
    track_last <= st_last;
    track_age <= st_age;
    track_attr <= st_attr;
    track_squash_age <= st_squash_age;
  end

  // group tracker, in pin order: beat, then commit, then squash
  logic       any_group;
  logic       open;
  logic [7:0] open_age;
  logic [3:0] open_attr;
  logic [7:0] next_age;
  logic       beat_first;
  logic [7:0] beat_age;
  logic [3:0] beat_attr;
  logic       age_error;
  logic       attr_error;
  logic       any_after_beat;
  logic       open_after_beat;
  logic [7:0] open_age_after_beat;
  logic [7:0] next_age_after_beat;
  logic [7:0] end_after_beat;
  logic       commit_ok;
  logic [7:0] commit_after;
  logic       squash_ok;

  assign beat_first = !open;
  assign beat_age = !beat_first ? open_age : (any_group ? next_age : track_age);
  assign beat_attr = beat_first ? track_attr : open_attr;
  assign age_error = track_beat && beat_first && any_group && (track_age != next_age);
  assign attr_error = track_beat && !beat_first && (track_attr != open_attr);

  // A beat always leaves the end one past its own age, whether it closes its group or not.
  // The increments are taken from the registers before the age is selected.
  logic [7:0] beat_age_next;

  assign beat_age_next = open ? open_age + 8'd1 : (any_group ? next_age + 8'd1 : track_age + 8'd1);

  assign any_after_beat = any_group || track_beat;
  assign open_after_beat = track_beat ? !track_last : open;
  assign open_age_after_beat = track_beat ? beat_age : open_age;
  assign next_age_after_beat = (track_beat && track_last) ? beat_age_next : next_age;
  assign end_after_beat = track_beat ? beat_age_next : opened_end;

  logic [7:0] base_after_beat;
  logic       squash_window;

  assign base_after_beat = any_group ? commit_age : beat_age;
  assign commit_ok = track_commit && any_after_beat && (base_after_beat != end_after_beat);
  assign commit_after = commit_ok ? (any_group ? commit_age + 8'd1 : beat_age_next) : base_after_beat;

  // The squash must fall in the uncommitted window. The window is measured from the base
  // before this cycle's commit, which then only excludes the base itself, so the window
  // compare does not wait for the commit decision.
  assign squash_window = (track_squash_age - base_after_beat) < (end_after_beat - base_after_beat);
  assign squash_ok = track_squash && any_after_beat && squash_window
                     && !(commit_ok && track_squash_age == base_after_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_group <= 1'b0;
      open <= 1'b0;
      open_age <= '0;
      open_attr <= '0;
      next_age <= '0;
      commit_age <= '0;
    end else begin
      any_group <= any_after_beat;
      commit_age <= commit_after;
      if (track_beat && beat_first) begin
        open_attr <= track_attr;
      end
      if (squash_ok) begin
        open <= 1'b0;
        next_age <= track_squash_age;
      end else begin
        open <= open_after_beat;
        next_age <= next_age_after_beat;
      end
      open_age <= open_age_after_beat;
    end
  end

  assign init_valid = !any_group && track_beat;
  assign init_age = track_age;

  always_comb begin
    if (open) begin
      opened_end = open_age + 8'd1;
    end else begin
      opened_end = next_age;
    end
  end

  assign error_events = {2'd0, age_error} + {2'd0, attr_error}
                        + {2'd0, track_commit && !commit_ok} + {2'd0, track_squash && !squash_ok};

  // squash waits behind the beats already taken
  logic       squash_pending;
  logic       squash_valid;
  logic       squash_busy;
  logic [7:0] squash_held_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_pending <= 1'b0;
      squash_valid <= 1'b0;
      squash_busy <= 1'b0;
      squash_held_age <= '0;
    end else begin
      if (track_squash) begin
        squash_pending <= 1'b1;
        squash_valid <= squash_ok;
        squash_held_age <= track_squash_age;
      end else if (squash_start || squash_skip) begin
        squash_pending <= 1'b0;
      end
      if (st_squash) begin
        squash_busy <= 1'b1;
      end else if (squash_done || squash_skip) begin
        squash_busy <= 1'b0;
      end
    end
  end

  // an accepted squash that the group table has not started yet
  assign squash_guard = (track_squash && squash_ok) || (squash_pending && squash_valid);
  assign squash_guard_age = track_squash ? track_squash_age : squash_held_age;

  // group ages of the beats in the skid entries
  logic [12:0] side [2];
  logic        side_write_pointer;
  logic [1:0]  side_count;

  always_ff @(posedge clk) begin
    if (track_beat) begin
      side[side_write_pointer] <= {beat_first, beat_age, beat_attr};
    end
  end

  // element addresses
  logic [47:0] head_addr;
  logic [31:0] head_stride;
  logic [2:0]  head_size;
  logic [1:0]  head_count;
  logic        head_last;
  logic [255:0] head_data;
  logic        head_first;
  logic [7:0]  head_age;
  logic [3:0]  head_attr;
  logic [191:0] entry_elem_addr [2];
  logic [191:0] elem_addr;

  // The read pointer selects 337 bits. The element addresses take a private copy of it, kept
  // apart from the original by the keep attribute.
  (* keep *) logic address_read_pointer;

  assign {head_addr, head_stride} = skid[skid_read_pointer][BEAT_WIDTH-1 -: 80];
  assign {head_size, head_count, head_last, head_data} = skid[skid_read_pointer][BEAT_WIDTH-81:0];
  // A beat with no side word yet is the one the tracker sees now, so it takes the tracker's
  // word and can leave the cycle after its transfer.
  assign {head_first, head_age, head_attr} = (side_count == 2'd0) ? {beat_first, beat_age, beat_attr}
                                                                   : side[skid_read_pointer];

  // The element adders run on both skid entries, so the read pointer selects their sums and
  // does not sit in front of the carry chains.
  for (genvar k = 0; k < 2; k++) begin : g_elem
    logic [47:0] base;
    logic [47:0] stride_wide;
    logic [47:0] triple_sum;
    logic [47:0] triple_carry;

    assign base = skid[k][BEAT_WIDTH-1 -: 48];
    assign stride_wide = {{16{skid[k][BEAT_WIDTH-49]}}, skid[k][BEAT_WIDTH-49 -: 32]};

    // base + 3 * stride through one carry-save level
    assign triple_sum = base ^ stride_wide ^ {stride_wide[46:0], 1'b0};
    assign triple_carry = {((base[46:0] & stride_wide[46:0])
                            | (base[46:0] & {stride_wide[45:0], 1'b0})
                            | (stride_wide[46:0] & {stride_wide[45:0], 1'b0})), 1'b0};

    assign entry_elem_addr[k][47:0] = base;
    assign entry_elem_addr[k][95:48] = base + stride_wide;
    assign entry_elem_addr[k][143:96] = base + {stride_wide[46:0], 1'b0};
    assign entry_elem_addr[k][191:144] = triple_sum + triple_carry;
  end

  assign elem_addr = entry_elem_addr[address_read_pointer];

  // command register, shared by the west builder and the spine link
  logic [2:0] spine_credit;
  logic       spine_credit_back;
  logic       cmd_free;
  logic       beat_go;
  logic       squash_go;
  logic       cmd_load;
  logic       cmd_clk;

  // A first beat takes a place in the group table's list, which only a group's completion
  // frees. Groups that an accepted squash covers never complete, so from the accepted squash
  // a first beat in the squashed range leaves the skid without a place (its fragments are cut
  // at the fragment queues), and neither the squash nor an ignored squash waits for a place.
  // The range test reads only registers: a beat whose side word is not yet written waits a cycle.
  logic [1:0] side_squashed;
  logic       head_squashed;

  for (genvar k = 0; k < 2; k++) begin : g_side_squash
    logic [7:0] distance;

    assign distance = side[k][11:4] - squash_held_age;
    assign side_squashed[k] = !distance[7];
  end

  assign head_squashed = squash_pending && squash_valid && (side_count != 2'd0)
                         && side_squashed[skid_read_pointer];

  // the returned credit is used in the cycle it lands, so the hub register adds no cycle to the four-beat loop
  assign cmd_free = (!cmd_west_valid || cmd_west_ready) && ((spine_credit != 3'd0) || spine_credit_back);
  assign beat_go = ((side_count != 2'd0) || track_beat) && cmd_free && (!head_first || info_room || head_squashed);
  assign squash_go = squash_pending && !track_squash && (skid_count == 2'd0) && !track_beat && cmd_free;
  assign squash_start = squash_go && squash_valid;
  // an ignored squash sends nothing, so it ends without waiting for the beats ahead of it
  assign squash_skip = squash_pending && !track_squash && !squash_valid;
  assign squash_age = squash_held_age;
  assign cmd_load = beat_go || squash_start;
  assign skid_pop = beat_go;

  assign info_push = beat_go && head_first && !head_squashed;
  assign info_data = {head_attr, head_count, head_size, head_stride, head_addr};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_west_valid <= 1'b0;
      cmd_spine_strobe <= 1'b0;
      spine_credit <= 3'd4;
      spine_credit_back <= 1'b0;
    end else begin
      if (cmd_load) begin
        cmd_west_valid <= 1'b1;
      end else if (cmd_west_ready) begin
        cmd_west_valid <= 1'b0;
      end
      cmd_spine_strobe <= cmd_load;
      spine_credit_back <= spine_credit_return;
      spine_credit <= spine_credit - {2'd0, cmd_load} + {2'd0, spine_credit_back};
    end
  end

  stlf_icg u_icg_cmd (
    .clk     (clk),
    .enable  (cmd_load),
    .scan_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_squash <= !beat_go;
    cmd_last <= head_last;
    cmd_age <= beat_go ? head_age : squash_held_age;
    cmd_size <= head_size;
    cmd_count <= head_count;
    cmd_elem_addr <= elem_addr;
    cmd_data <= head_data;
  end

  // skid pointers and registered ready
  logic [1:0] skid_count_next;
  logic [7:0] in_flight;

  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, skid_pop};
  assign in_flight = opened_end - done_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      address_read_pointer <= 1'b0;
      side_write_pointer <= 1'b0;
      skid_count <= '0;
      side_count <= '0;
      st_ready <= 1'b0;
    end else begin
      if (accept) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (track_beat) begin
        side_write_pointer <= !side_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
        address_read_pointer <= !address_read_pointer;
      end
      skid_count <= skid_count_next;
      side_count <= side_count + {1'b0, track_beat} - {1'b0, skid_pop};
      // the tracker sees a beat one cycle late, so one group of margin is kept below 128
      st_ready <= (skid_count_next != 2'd2) && !st_squash && !squash_busy
                  && (open || in_flight < 8'd127);
    end
  end

endmodule
