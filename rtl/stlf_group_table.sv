module stlf_group_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_valid,
  input  logic [7:0]   init_age,
  input  logic         info_push,
  input  logic [88:0]  info_data,
  output logic         info_room,
  input  logic         squash_start,
  input  logic         squash_skip,
  input  logic [7:0]   squash_age,
  input  logic         squash_guard,
  input  logic [7:0]   squash_guard_age,
  input  logic         st_squash,
  input  logic [7:0]   st_squash_age,
  output logic         squash_done,
  output logic         squash_cut,
  output logic [7:0]   squash_cut_age,
  input  logic [3:0]   rep_valid,
  input  logic [3:0]   rep_squash,
  input  logic [31:0]  rep_age,
  input  logic [23:0]  rep_count,
  input  logic [3:0]   rep_err,
  output logic         desc_write_request,
  input  logic         desc_write_grant,
  output logic [6:0]   desc_write_group,
  output logic [127:0] desc_write_data,
  input  logic         done_pulse,
  output logic [7:0]   written_age,
  output logic [7:0]   done_age,
  output logic         st_written,
  output logic [7:0]   st_written_age,
  output logic         st_squash_done
);

  // first-beat fields of each group from intake until all four reports are in
  logic [88:0] info [8];
  logic [2:0]  info_write_pointer;
  logic [2:0]  info_read_pointer;
  logic [3:0]  info_count;
  logic        consume;

  assign info_room = info_count != 4'd8;

  for (genvar k = 0; k < 8; k++) begin : g_info
    logic        entry_clk;
    logic [88:0] value;

    stlf_icg u_icg_entry (
      .clk     (clk),
      .enable  (info_push && (info_write_pointer == 3'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= info_data;
    end

    assign info[k] = value;
  end

  // written reports, one FIFO per slice
  logic [15:0] report_head [4];
  logic [3:0]  report_nonempty;
  logic [3:0]  report_pop;
  logic [3:0]  head_ready;
  logic [3:0]  head_mark;
  logic [3:0]  head_stale;

  // squash state, declared ahead of the FIFOs that classify their heads against it
  logic       squash_active;
  logic [7:0] squash_point;
  logic       squash_active_next;

  // A report is older than the squash point when the point lies 1 to 128 groups after it, that
  // is when point - age - 1, which is point + ~age, has its top bit clear.
  function automatic logic older(input logic [7:0] point, input logic [7:0] age);
    logic [7:0] distance;
    distance = point + ~age;
    return !distance[7];
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_report
    logic [15:0] entry [8];
    logic [15:0] incoming;
    logic        arrived;
    logic [7:0]  write_select;
    logic [7:0]  next_select;
    logic [3:0]  count;

    // The slice leaves little of the cycle to its outputs, so each report is registered beside
    // the slice before the FIFO. The slice rewrites its report fields every cycle, so this copy
    // needs no enable.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived <= 1'b0;
      end else begin
        arrived <= rep_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      incoming <= {rep_squash[s], rep_age[8*s +: 8], rep_count[6*s +: 6], rep_err[s]};
    end

    for (genvar k = 0; k < 8; k++) begin : g_entry
      logic        entry_clk;
      logic [15:0] value;

      stlf_icg u_icg_entry (
        .clk     (clk),
        .enable  (arrived && write_select[k]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= incoming;
      end

      assign entry[k] = value;
    end

    // one-hot pointers, next_select marks the entry behind the head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= 8'd1;
        next_select <= 8'd2;
        count <= '0;
      end else begin
        if (arrived) begin
          write_select <= {write_select[6:0], write_select[7]};
        end
        if (report_pop[s]) begin
          next_select <= {next_select[6:0], next_select[7]};
        end
        count <= count + {3'd0, arrived} - {3'd0, report_pop[s]};
      end
    end

    // The oldest report is kept in its own register. It takes the entry behind the head on a
    // pop, or the arriving report when the queue is about to be empty.
    logic [15:0] head;
    logic [15:0] behind;
    logic [15:0] candidate;
    logic        head_load;
    logic        head_clk;

    always_comb begin
      behind = '0;
      for (int k = 0; k < 8; k++) begin
        behind = behind | ({16{next_select[k]}} & entry[k]);
      end
    end

    assign candidate = (count[3:1] != 3'd0) ? behind : incoming;
    assign head_load = report_pop[s] || !report_nonempty[s];

    stlf_icg u_icg_head (
      .clk     (clk),
      .enable  (head_load),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= candidate;
    end

    assign report_head[s] = head;

    assign report_nonempty[s] = count != 4'd0;

    // The pop decides between two heads and two squash points that are all known from
    // registers, so the head's class for the next cycle is computed for each pairing and
    // registered. The pop then starts from flops and not from the squash distance.
    logic       filled;
    logic       next_squash;
    logic [3:0] older_pair;
    logic       next_older;

    assign filled = (count[3:1] != 3'd0) || arrived || (count[0] && !report_pop[s]);
    assign next_squash = head_load ? candidate[15] : head[15];
    assign older_pair = {older(squash_age, candidate[14:7]), older(squash_age, head[14:7]),
                         older(squash_point, candidate[14:7]), older(squash_point, head[14:7])};
    assign next_older = !squash_active_next || older_pair[{squash_start, head_load}];

    logic ready;
    logic mark;
    logic stale;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready <= 1'b0;
        mark <= 1'b0;
        stale <= 1'b0;
      end else begin
        ready <= filled && !next_squash && next_older;
        mark <= filled && next_squash;
        stale <= filled && !next_squash && !next_older;
      end
    end

    assign head_ready[s] = ready;
    assign head_mark[s] = mark;
    assign head_stale[s] = stale;
  end

  // squash state
  assign squash_active_next = squash_start || (squash_active && !squash_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_active <= 1'b0;
      squash_point <= '0;
    end else begin
      if (squash_start) begin
        squash_active <= 1'b1;
        squash_point <= squash_age;
      end else if (squash_done) begin
        squash_active <= 1'b0;
      end
    end
  end

  // squashed range for the fragment queues, from the accepted squash to its completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_cut <= 1'b0;
    end else begin
      squash_cut <= squash_guard || squash_active;
    end
  end

  always_ff @(posedge clk) begin
    squash_cut_age <= squash_guard ? squash_guard_age : squash_point;
  end

  // head classification
  logic all_normal;
  logic all_squash;

  assign all_normal = (head_ready == 4'hf) && (info_count != 4'd0);
  assign all_squash = squash_active && (head_mark == 4'hf);
  // a group held back from st_written keeps the next one waiting for a cycle
  logic written_held;

  assign desc_write_request = all_normal && !written_held;
  assign consume = all_normal && desc_write_grant;
  assign squash_done = all_squash;
  assign report_pop = head_stale | {4{consume || all_squash}};

  // descriptor of the group being completed
  logic [88:0] info_head;
  logic [3:0]  error_flags;
  logic [23:0] entry_counts;

  always_comb begin
    info_head = '0;
    for (int k = 0; k < 8; k++) begin
      if (info_read_pointer == 3'(k)) begin
        info_head = info_head | info[k];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      entry_counts[6*s +: 6] = report_head[s][6:1];
      error_flags[s] = report_head[s][0];
    end
  end

  assign desc_write_group = written_age[6:0];
  assign desc_write_data = {11'd0, error_flags, entry_counts, info_head};

  // pointers
  logic [7:0] keep;
  logic       squash_behind;

  assign keep = squash_point - written_age;
  assign squash_behind = keep > 8'd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write_pointer <= '0;
      info_read_pointer <= '0;
      info_count <= '0;
      written_age <= '0;
      done_age <= '0;
    end else begin
      if (init_valid) begin
        written_age <= init_age;
        done_age <= init_age;
      end else begin
        if (all_squash && squash_behind) begin
          written_age <= squash_point;
        end else if (consume) begin
          written_age <= written_age + 8'd1;
        end
        if (done_pulse) begin
          done_age <= done_age + 8'd1;
        end
      end
      // squashed groups leave the tail of the list
      if (all_squash) begin
        if (squash_behind) begin
          info_write_pointer <= info_read_pointer;
          info_count <= '0;
        end else begin
          info_write_pointer <= info_read_pointer + keep[2:0];
          info_count <= keep[3:0];
        end
      end else begin
        if (info_push) begin
          info_write_pointer <= info_write_pointer + 3'd1;
        end
        info_count <= info_count + {3'd0, info_push} - {3'd0, consume};
      end
      if (consume) begin
        info_read_pointer <= info_read_pointer + 3'd1;
      end
    end
  end

  // Groups that an accepted squash covers are completed as usual but give no st_written. A squash
  // on the pins cannot be checked against the commit point in its own cycle, so a group completed
  // in that cycle is reported one cycle late unless the checked squash covers it.
  logic [7:0] pin_distance;
  logic       pin_covers;
  logic [7:0] guard_distance;
  logic       guard_covers;
  logic [7:0] held_distance;
  logic       held_release;

  assign pin_distance = written_age - st_squash_age;
  assign pin_covers = st_squash && !pin_distance[7];
  assign guard_distance = written_age - squash_guard_age;
  assign guard_covers = squash_guard && !guard_distance[7];
  assign held_distance = st_written_age - squash_guard_age;
  assign held_release = written_held && !(squash_guard && !held_distance[7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_written <= 1'b0;
      st_squash_done <= 1'b0;
      st_written_age <= '0;
      written_held <= 1'b0;
    end else begin
      st_written <= (consume && !pin_covers && !guard_covers) || held_release;
      written_held <= consume && pin_covers && !guard_covers;
      st_squash_done <= all_squash || squash_skip;
      if (consume) begin
        st_written_age <= written_age;
      end
    end
  end

endmodule
