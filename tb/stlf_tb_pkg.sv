package stlf_tb_pkg;

  localparam int ENTRIES = 19;

  typedef bit [42:0] sector_t;

  function automatic bit is_older(bit [7:0] group_age, bit [7:0] load_age);
    bit [7:0] distance;
    distance = load_age - group_age;
    return distance >= 8'd1 && distance <= 8'd128;
  endfunction

  class store_beat;
    bit [47:0] addr;
    bit [31:0] stride;
    bit [2:0] size;
    bit [1:0] count;
    bit last;
    bit [3:0] attr;
    bit [255:0] data;
    bit [7:0] age;
  endclass

  // pieces of one beat merged per sector, sectors in order of first touch
  class beat_pieces;
    bit [31:0] mask[sector_t];
    bit [255:0] data[sector_t];
    sector_t order[$];

    function new(store_beat beat);
      bit [47:0] step;
      step = {{16{beat.stride[31]}}, beat.stride};
      for (int i = 0; i <= int'(beat.count); i++) begin
        bit [47:0] element;
        element = beat.addr + step * 48'(i);
        for (int j = 0; j <= int'(beat.size); j++) begin
          bit [47:0] byte_addr;
          sector_t sector;
          int offset;
          byte_addr = element + 48'(j);
          sector = byte_addr[47:5];
          offset = int'(byte_addr[4:0]);
          if (!mask.exists(sector)) begin
            mask[sector] = '0;
            data[sector] = '0;
            order.push_back(sector);
          end
          mask[sector][offset] = 1'b1;
          data[sector][8*offset+:8] = beat.data[64*i+8*j+:8];
        end
      end
    endfunction
  endclass

  class store_group;
    bit [7:0] age;
    bit [3:0] attr;
    store_beat beats[$];
    int offered;
    int accepted;
    int stop_after;
    bit [31:0] mask[sector_t];
    bit [255:0] data[sector_t];
    bit [31:0] bad[sector_t];
    bit [31:0] unknown[sector_t];
    int first_beat[sector_t];
    bit acked[sector_t];
    bit drained[sector_t];
    sector_t entries[4][$];
    int fragments[4];
    int dropped[4];
    bit overflow;
    bit committed;
    bit written;
    longint last_beat_cycle;
    int writes_sent;
    int writes_acked;
    int total_entries;

    // inject: 0 parity good, 1 inverted, 2 not known (configuration crossing)
    function void add_beat(store_beat beat, int inject[4]);
      beat_pieces pieces;
      pieces = new(beat);
      foreach (pieces.order[n]) begin
        sector_t sector;
        int slice;
        sector = pieces.order[n];
        slice = int'(sector[1:0]);
        if (!mask.exists(sector)) begin
          if (entries[slice].size() >= ENTRIES) begin
            overflow = 1'b1;
            dropped[slice]++;
            continue;
          end
          mask[sector] = '0;
          data[sector] = '0;
          bad[sector] = '0;
          unknown[sector] = '0;
          acked[sector] = 1'b0;
          drained[sector] = 1'b0;
          first_beat[sector] = accepted;
          entries[slice].push_back(sector);
          total_entries++;
        end
        fragments[slice]++;
        for (int b = 0; b < 32; b++) begin
          if (pieces.mask[sector][b]) begin
            mask[sector][b] = 1'b1;
            data[sector][8*b+:8] = pieces.data[sector][8*b+:8];
            bad[sector][b] = inject[slice] == 1;
            unknown[sector][b] = inject[slice] == 2;
          end
        end
      end
      accepted++;
    endfunction

    function void mark_unknown();
      foreach (mask[sector]) unknown[sector] = mask[sector];
    endfunction
  endclass

  typedef sector_t sector_queue[$];
  typedef store_group group_queue[$];

  class load_item;
    int port;
    bit [7:0] tag;
    sector_t sector;
    bit [7:0] age;
    bit [255:0] memory_data;
    longint ready_cycle;
    longint offer_cycle;
    longint accept_cycle;
    longint leave_cycle;
    bit [255:0] expect_data;
    bit [31:0] expect_hit;
    bit expect_err;
    bit err_known;
    int passes;
    bit tainted;
    bit breaks_r1;
    bit timed;
  endclass

  typedef load_item load_queue[$];

  class drain_write;
    sector_t sector;
    bit [31:0] mask;
    bit [255:0] data;
    store_group group;
    longint accept_cycle;
    bit visible;
    longint allowed_cycle;
    int delay;
    load_item earlier[4];
  endclass

  class ring_word;
    bit [39:0] word;
    bit check_data;
    bit [31:0] expect_data;
    bit answered;
    bit lost;
    bit [31:0] answer;
  endclass

endpackage
