module stlf_slice_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ld_valid,
  input  logic [47:7]  ld_addr,
  input  logic [7:0]   ld_age,
  input  logic [7:0]   ld_tag,
  input  logic [255:0] ld_data,
  input  logic         ld_ack,
  output logic         ld_ready,

  input  logic         pin_stall,
  input  logic         drain_force,

  output logic         head_valid,
  output logic [47:7]  head_addr,
  output logic [7:0]   head_age,
  output logic [7:0]   head_tag,
  output logic [255:0] head_data,
  input  logic         head_pop,
  output logic         free_head,
  output logic [5:0]   free_count,

  input  logic [47:7]  frag_addr,
  input  logic [7:0]   frag_age,
  output logic         head_conflict
);

  localparam int SLOTW = 41 + 8 + 8 + 256;

  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [3:0][SLOTW-1:0] slot;
  logic [3:0][5:0]       slot_acks;
  logic                  ack_due;
  logic                  ready_delayed;

  // slots
  for (genvar index = 0; index < 4; index++) begin : g_slot
    logic             slot_clk;
    logic [SLOTW-1:0] word;

    stlf_icg u_icg_slot (
      .clk     (clk),
      .enable  (ld_valid && (write_pointer == 2'(index))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= {ld_addr, ld_age, ld_tag, ld_data};
    end

    assign slot[index] = word;
  end

  assign head_valid = count != 3'd0;
  assign {head_addr, head_age, head_tag, head_data} = slot[read_pointer];

  // Each slot is compared with the fragment and only the result is selected, so the
  // read pointer's wide slot select stays off the skid gate's enable path.
  logic [3:0] slot_conflict;

  for (genvar index = 0; index < 4; index++) begin : g_conflict
    logic [47:7] addr;
    logic [7:0]  age;
    logic [7:0]  distance;

    assign {addr, age} = slot[index][SLOTW-1 -: 49];
    assign distance = age - frag_age;
    assign slot_conflict[index] = (addr == frag_addr) && (distance != 8'd0) && (distance <= 8'd128);
  end

  assign head_conflict = head_valid && slot_conflict[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (ld_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(ld_valid) - 3'(head_pop);
    end
  end

  // Each acknowledge is counted on the youngest load that arrived up to its cycle, and the
  // acknowledges of a load free their entries together at the edge at which it leaves E2. One
  // that finds E1 empty frees at the next edge, which no load can reach E2 before.
  logic       ack_on_youngest;
  logic       ack_loose;
  logic [1:0] youngest;

  assign youngest = write_pointer - 1'b1;
  assign ack_on_youngest = ld_ack && !ld_valid && (count > 3'd1 || (count == 3'd1 && !head_pop));
  assign ack_loose = ld_ack && !ld_valid && (count == 3'd0 || (count == 3'd1 && head_pop));
  assign free_head = head_pop || ack_due;
  assign free_count = ack_due ? 6'd1 : slot_acks[read_pointer];

  for (genvar index = 0; index < 4; index++) begin : g_acks
    always_ff @(posedge clk) begin
      if (ld_valid && (write_pointer == 2'(index))) begin
        slot_acks[index] <= 6'(ld_ack);
      end else if (ack_on_youngest && (youngest == 2'(index))) begin
        slot_acks[index] <= slot_acks[index] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_due <= 1'b0;
    end else begin
      ack_due <= ack_loose;
    end
  end

  // Loads reach the queue two cycles after ld_ready, so ld_ready rises only when the queue
  // has room for the two sectors that may already be on their way and one more.
  // head_pop comes late from the E4 pass logic, so it only selects between two limits
  logic [3:0] committed;
  logic       room;

  assign committed = 4'(count) + 4'(ld_valid) + 4'(ld_ready) + 4'(ready_delayed);
  assign room = head_pop ? (committed <= 4'd4) : (committed <= 4'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_ready <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      ld_ready <= room && !pin_stall && !drain_force;
      ready_delayed <= ld_ready;
    end
  end

endmodule
