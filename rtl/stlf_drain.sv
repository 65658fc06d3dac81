module stlf_drain (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          init_valid,
  input  logic [7:0]    init_age,
  input  logic [7:0]    commit_age,
  input  logic [7:0]    written_age,
  output logic          read_request,
  output logic [6:0]    read_group,
  input  logic          read_grant,
  input  logic          read_valid,
  input  logic [31:0]   read_fields,
  output logic [3:0]    drd_req,
  input  logic [3:0]    drd_valid,
  input  logic [163:0]  drd_addr,
  input  logic [127:0]  drd_mask,
  input  logic [1023:0] drd_data,
  input  logic [3:0]    drd_err,
  output logic          dr_valid,
  input  logic          dr_ready,
  output logic [47:5]   dr_addr,
  output logic [31:0]   dr_mask,
  output logic [255:0]  dr_data,
  output logic [3:0]    dr_attr,
  output logic          dr_err,
  input  logic          dr_ack,
  output logic [3:0]    ld_ack,
  output logic          st_done,
  output logic          stray_ack
);

  // descriptor prefetch, committed and written groups only
  logic [7:0]  prefetch_age;
  logic [2:0]  buffer_count;
  logic        buffer_pop;
  logic [28:0] buffer [4];
  logic [1:0]  buffer_read_pointer;
  logic [1:0]  buffer_write_pointer;

  assign read_group = prefetch_age[6:0];
  assign read_request = (prefetch_age != commit_age) && (prefetch_age != written_age)
                        && (buffer_count + {2'd0, read_valid} < 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_age <= '0;
      buffer_count <= '0;
      buffer_read_pointer <= '0;
      buffer_write_pointer <= '0;
    end else begin
      if (init_valid) begin
        prefetch_age <= init_age;
      end else if (read_grant) begin
        prefetch_age <= prefetch_age + 8'd1;
      end
      if (read_valid) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, read_valid} - {2'd0, buffer_pop};
    end
  end

  // descriptor bits [116:85]: error flags, entry counts, attributes
  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic        entry_clk;
    logic [28:0] value;

    stlf_icg u_icg_entry (
      .clk     (clk),
      .enable  (read_valid && (buffer_write_pointer == 2'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {(read_fields[31:28] != 4'd0), read_fields[3:0], read_fields[27:4]};
    end

    assign buffer[k] = value;
  end

  // entry requests run ahead of the writes, two per slice
  logic [3:0]   answer_pop;
  logic [3:0]   answer_nonempty;
  logic [3:0]   answer_first;
  logic [329:0] answer_place [4][2];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [6:0] budget;
    logic [1:0] credit;
    logic       issue;

    assign issue = (budget != 7'd0) && (credit != 2'd2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        budget <= '0;
        credit <= '0;
        drd_req[s] <= 1'b0;
      end else begin
        budget <= budget + (read_valid ? {1'b0, read_fields[4 + 6*s +: 6]} : 7'd0) - {6'd0, issue};
        credit <= credit + {1'b0, issue} - {1'b0, answer_pop[s]};
        drd_req[s] <= issue;
      end
    end

    if (s >= 2) begin : g_landing
      logic         landing_clk;
      logic [329:0] landing;
      logic         arrival_toggle;
      logic         taken_toggle;
      logic         landed;
      logic         landing_out;
      logic         held;
      logic         older_load;
      logic         older_clk;
      logic [329:0] older;

      // The spine slices are far from the hub and leave little of the cycle to their outputs,
      // so each answer lands in a register beside the slice, which is also the younger place
      // of the buffer. Whether it holds an answer is kept as two toggles, one beside the slice
      // and one at the hub, so the pop never has to reach the slice.
      stlf_icg u_icg_landing (
        .clk     (clk),
        .enable  (drd_valid[s]),
        .scan_en (scan_en),
        .gclk    (landing_clk)
      );

      always_ff @(posedge landing_clk) begin
        landing <= {drd_err[s], drd_addr[41*s +: 41], drd_mask[32*s +: 32], drd_data[256*s +: 256]};
      end

      assign landed = arrival_toggle ^ taken_toggle;
      assign older_load = landed && (held == answer_pop[s]);
      assign landing_out = landed && (!held || answer_pop[s]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          arrival_toggle <= 1'b0;
          taken_toggle <= 1'b0;
          held <= 1'b0;
        end else begin
          arrival_toggle <= arrival_toggle ^ drd_valid[s];
          taken_toggle <= taken_toggle ^ landing_out;
          held <= older_load || (held && !answer_pop[s]);
        end
      end

      // older place, filled from the landing register
      stlf_icg u_icg_older (
        .clk     (clk),
        .enable  (older_load),
        .scan_en (scan_en),
        .gclk    (older_clk)
      );

      always_ff @(posedge older_clk) begin
        older <= landing;
      end

      assign answer_place[s][0] = older;
      assign answer_place[s][1] = landing;
      assign answer_first[s] = held;
      assign answer_nonempty[s] = held || landed;
    end else begin : g_direct
      logic [1:0] write_count;
      logic [1:0] read_count;
      logic [1:0] count;

      // S0 and S1 have no rows beside their pins, so their answers land straight in the buffer.
      // Their valid reaches the hub late in the cycle, so it only steps a counter, and the free
      // entry loads the answer bus in every cycle. The entry is free while the buffer holds
      // fewer than two answers.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_count <= '0;
          read_count <= '0;
        end else begin
          write_count <= write_count + {1'b0, drd_valid[s]};
          read_count <= read_count + {1'b0, answer_pop[s]};
        end
      end

      assign count = write_count - read_count;

      for (genvar k = 0; k < 2; k++) begin : g_entry
        logic         entry_clk;
        logic [329:0] value;

        stlf_icg u_icg_entry (
          .clk     (clk),
          .enable  ((write_count[0] == 1'(k)) && (count != 2'd2)),
          .scan_en (scan_en),
          .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= {drd_err[s], drd_addr[41*s +: 41], drd_mask[32*s +: 32], drd_data[256*s +: 256]};
        end

        assign answer_place[s][k] = value;
      end

      assign answer_first[s] = !read_count[0];
      assign answer_nonempty[s] = count != 2'd0;
    end
  end

  // walk the active group slice by slice
  logic        active;
  logic [23:0] remaining;
  logic [3:0]  group_attr;
  logic        group_err;
  logic [3:0]  slice_left;
  logic [1:0]  current;
  logic        current_found;
  logic        current_last;
  logic        send;
  logic        group_finish;
  logic        output_room;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_left[s] = remaining[6*s +: 6] != 6'd0;
    end
    current = 2'd0;
    current_found = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      if (slice_left[s]) begin
        current = 2'(s);
        current_found = 1'b1;
      end
    end
    current_last = (remaining[6*current +: 6] == 6'd1) && ((slice_left >> current) == 4'd1);
  end

  assign send = active && current_found && answer_nonempty[current] && output_room;
  assign group_finish = send && current_last;
  assign buffer_pop = (!active || group_finish) && (buffer_count != 3'd0);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      answer_pop[s] = send && (current == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= '0;
    end else if (buffer_pop) begin
      active <= 1'b1;
      remaining <= buffer[buffer_read_pointer][23:0];
    end else begin
      if (group_finish) begin
        active <= 1'b0;
      end
      // Each count is written at a constant offset. Yosys emits a variable-offset store as a select
      // at a negative offset, which Verilator reads differently, and the count is then lost.
      for (int s = 0; s < 4; s++) begin
        if (answer_pop[s]) begin
          remaining[6*s +: 6] <= remaining[6*s +: 6] - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      group_attr <= buffer[buffer_read_pointer][27:24];
      group_err <= buffer[buffer_read_pointer][28];
    end
  end

  // write to be sent, one answer entry selected
  logic [338:0] write_word;
  logic [329:0] answer;

  always_comb begin
    answer = '0;
    for (int s = 0; s < 4; s++) begin
      answer = answer | ({330{(current == 2'(s)) && answer_first[s]}} & answer_place[s][0])
                      | ({330{(current == 2'(s)) && !answer_first[s]}} & answer_place[s][1]);
    end
  end

  assign write_word = {current_last, current, group_err || answer[329], group_attr,
                       answer[328:288], current, answer[287:0]};

  // output register on the pins and one spare behind it, so dr_ready only reaches a few gates
  logic         spare_valid;
  logic [338:0] spare_word;
  logic [1:0]   out_slice;
  logic         out_last;
  logic         transfer;
  logic [5:0]   ack_count;
  logic         out_load;
  logic         spare_load;
  logic         out_clk;
  logic         spare_clk;

  assign transfer = dr_valid && dr_ready;
  assign output_room = !spare_valid && (ack_count + {5'd0, dr_valid} < 6'd31);
  assign out_load = (!dr_valid || dr_ready) && (spare_valid || send);
  assign spare_load = send && dr_valid && !dr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!dr_valid || dr_ready) begin
        dr_valid <= spare_valid || send;
        spare_valid <= 1'b0;
      end else if (send) begin
        spare_valid <= 1'b1;
      end
    end
  end

  stlf_icg u_icg_out (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  stlf_icg u_icg_spare (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_valid) begin
      {out_last, out_slice, dr_err, dr_attr, dr_addr, dr_mask, dr_data} <= spare_word;
    end else begin
      {out_last, out_slice, dr_err, dr_attr, dr_addr, dr_mask, dr_data} <= write_word;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= write_word;
  end

  // slice of every write not yet acknowledged
  logic [2:0] ack_list [32];
  logic [4:0] ack_write_pointer;
  logic [4:0] ack_read_pointer;
  logic [2:0] ack_head;
  logic       ack_taken;

  assign ack_head = ack_list[ack_read_pointer];
  assign ack_taken = dr_ack && (ack_count != 6'd0);

  always_ff @(posedge clk) begin
    if (transfer) begin
      ack_list[ack_write_pointer] <= {out_last, out_slice};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_write_pointer <= '0;
      ack_read_pointer <= '0;
      ack_count <= '0;
      ld_ack <= '0;
      st_done <= 1'b0;
      stray_ack <= 1'b0;
    end else begin
      if (transfer) begin
        ack_write_pointer <= ack_write_pointer + 5'd1;
      end
      if (ack_taken) begin
        ack_read_pointer <= ack_read_pointer + 5'd1;
      end
      ack_count <= ack_count + {5'd0, transfer} - {5'd0, ack_taken};
      for (int s = 0; s < 4; s++) begin
        ld_ack[s] <= ack_taken && (ack_head[1:0] == 2'(s));
      end
      st_done <= ack_taken && ack_head[2];
      stray_ack <= dr_ack && (ack_count == 6'd0);
    end
  end

endmodule
