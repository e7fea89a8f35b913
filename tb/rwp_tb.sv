`timescale 1ns/1ps

module rwp_tb;

  import rwp_pkg::*;
  import rwp_tb_pkg::*;

  // clocks and resets
  real core_period_ns = 0.8333;
  real noc_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  bit noc_clock_stopped = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // a stopped noc_clk stays low and restarts in its old phase. a drawn phase holds it low until its next
  // rising edge comes noc_phase_ns after a rising edge of core_clk
  real noc_phase_ns = -1.0;
  real core_rise_time = 0.0;
  real core_rise_period = 0.0;

  always @(posedge core_clk) begin
    core_rise_period = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  initial begin
    forever begin
      #(noc_period_ns / 2.0) noc_clk = !noc_clk && !noc_clock_stopped;
      if (!noc_clk && noc_phase_ns >= 0.0) begin
        real rise;
        rise = core_rise_time + noc_phase_ns;
        while (rise < $realtime + noc_period_ns / 2.0) begin
          rise += core_rise_period;
        end
        #(rise - $realtime - noc_period_ns / 2.0);
        noc_phase_ns = -1.0;
      end
    end
  end

  // design ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic rd_req_valid [PORTS];
  logic rd_req_ready [PORTS];
  logic [2:0] rd_req_ref [PORTS];
  logic rd_req_level [PORTS];
  logic [12:0] rd_req_x [PORTS];
  logic [12:0] rd_req_y [PORTS];
  logic rd_rsp_valid [PORTS];
  logic rd_rsp_hit [PORTS];
  logic [127:0] rd_rsp_data [PORTS];

  logic cand_valid = 1'b0;
  logic cand_ready;
  logic [63:0] cand_data = '0;
  logic stat_valid;
  logic stat_ready = 1'b1;
  logic [63:0] stat_data;

  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [3:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      rd_req_valid[p] = 1'b0;
      rd_req_ref[p] = '0;
      rd_req_level[p] = 1'b0;
      rd_req_x[p] = '0;
      rd_req_y[p] = '0;
    end
  end

  rwp_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .noc_clk(noc_clk),
    .noc_rst_n(noc_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rd0_req_valid(rd_req_valid[0]),
    .rd0_req_ready(rd_req_ready[0]),
    .rd0_req_ref(rd_req_ref[0]),
    .rd0_req_level(rd_req_level[0]),
    .rd0_req_x(rd_req_x[0]),
    .rd0_req_y(rd_req_y[0]),
    .rd0_rsp_valid(rd_rsp_valid[0]),
    .rd0_rsp_hit(rd_rsp_hit[0]),
    .rd0_rsp_data(rd_rsp_data[0]),
    .rd1_req_valid(rd_req_valid[1]),
    .rd1_req_ready(rd_req_ready[1]),
    .rd1_req_ref(rd_req_ref[1]),
    .rd1_req_level(rd_req_level[1]),
    .rd1_req_x(rd_req_x[1]),
    .rd1_req_y(rd_req_y[1]),
    .rd1_rsp_valid(rd_rsp_valid[1]),
    .rd1_rsp_hit(rd_rsp_hit[1]),
    .rd1_rsp_data(rd_rsp_data[1]),
    .rd2_req_valid(rd_req_valid[2]),
    .rd2_req_ready(rd_req_ready[2]),
    .rd2_req_ref(rd_req_ref[2]),
    .rd2_req_level(rd_req_level[2]),
    .rd2_req_x(rd_req_x[2]),
    .rd2_req_y(rd_req_y[2]),
    .rd2_rsp_valid(rd_rsp_valid[2]),
    .rd2_rsp_hit(rd_rsp_hit[2]),
    .rd2_rsp_data(rd_rsp_data[2]),
    .rd3_req_valid(rd_req_valid[3]),
    .rd3_req_ready(rd_req_ready[3]),
    .rd3_req_ref(rd_req_ref[3]),
    .rd3_req_level(rd_req_level[3]),
    .rd3_req_x(rd_req_x[3]),
    .rd3_req_y(rd_req_y[3]),
    .rd3_rsp_valid(rd_rsp_valid[3]),
    .rd3_rsp_hit(rd_rsp_hit[3]),
    .rd3_rsp_data(rd_rsp_data[3]),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .stat_data(stat_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // run bookkeeping
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  int reset_edges = 0;
  longint noc_cycle = 0;
  realtime noc_rise_time = 0;
  bit finished = 0;
  bit out_of_reset = 0;
  bit started = 0;
  bit trace = 0;
  bit feeding = 0;
  longint responses_total = 0;
  longint hits_since_reset = 0;
  longint misses_since_reset = 0;
  longint ar_count = 0;
  longint ok_count = 0;
  longint error_count = 0;

  // the time in ps, read through a real variable: one simulator truncates $realtime to whole ns inside a cast
  function automatic longint time_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors >= 40) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("%s: %0d responses, %0d hits and %0d misses since the last core reset, %0d ARs, %0d good and %0d failed fills",
             test_name, responses_total, hits_since_reset, misses_since_reset, ar_count, ok_count, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", test_name, errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      reset_edges <= reset_edges + 1;
    end
  end

  always @(posedge noc_clk) begin
    noc_cycle <= noc_cycle + 1;
    noc_rise_time = $realtime;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // generated stream and footprint files
  localparam int STREAM_WORDS = 65536;
  localparam int TILE_LINES = 524288;
  logic [63:0] stream_file [0:STREAM_WORDS-1];
  logic [31:0] tiles_file [0:TILE_LINES-1];
  int segment_first [int];
  int segment_last [int];
  int word_ordinal [int];
  int tile_keys [$];
  int ordinal_first [int];
  int ordinal_last [int];
  bit allowed [int];

  task automatic load_cases();
    int index;
    int segment;
    int ordinal;
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_file[i] = STREAM_END;
    end
    for (int i = 0; i < TILE_LINES; i++) begin
      tiles_file[i] = TILES_END;
    end
    $readmemh({"tests/cases/rwp_", test_name, "_stream.hex"}, stream_file);
    $readmemh({"tests/cases/rwp_", test_name, "_tiles.hex"}, tiles_file);
    segment = -1;
    ordinal = 0;
    for (index = 0; index < STREAM_WORDS; index++) begin
      if ($isunknown(stream_file[index]) || stream_file[index] == STREAM_END) begin
        break;
      end
      if (stream_file[index][63:59] == 5'b00001) begin
        segment = int'(stream_file[index][15:0]);
        segment_first[segment] = index + 1;
        segment_last[segment] = index;
      end else begin
        if (segment < 0) begin
          fail("stream file has a word before its first segment mark");
        end
        segment_last[segment] = index;
        if (stream_file[index][63:60] == PKT_SUPERBLOCK) begin
          ordinal++;
          word_ordinal[index] = ordinal;
        end
      end
    end
    // a footprint line marks a superblock (bit 31, its ordinal below) or holds a run of keys: the count
    // less one in bits 30:22 and the first key in bits 21:0
    ordinal = -1;
    for (index = 0; index < TILE_LINES; index++) begin
      if ($isunknown(tiles_file[index]) || tiles_file[index] == TILES_END) begin
        break;
      end
      if (tiles_file[index][31]) begin
        ordinal = int'(tiles_file[index][30:0]);
        continue;
      end
      if (ordinal < 0) begin
        fail("footprint file has a run before its first superblock mark");
      end
      for (int k = 0; k <= int'(tiles_file[index][30:22]); k++) begin
        if (!ordinal_first.exists(ordinal)) begin
          ordinal_first[ordinal] = tile_keys.size();
        end
        ordinal_last[ordinal] = tile_keys.size();
        tile_keys.push_back(int'(tiles_file[index][21:0]) + k);
      end
    end
    if (index == TILE_LINES) begin
      fail("footprint file has no end mark within its lines");
    end
  endtask

  function automatic void allow_superblock(int ordinal);
    if (!ordinal_first.exists(ordinal)) begin
      return;
    end
    for (int i = ordinal_first[ordinal]; i <= ordinal_last[ordinal]; i++) begin
      allowed[tile_keys[i]] = 1;
    end
  endfunction

  // regions programmed through BASE
  int region_now [REFS][2];
  int region_alt [REFS][2];
  bit region_known [int];

  // read ports: driver, scoreboard and counts
  read_request_t port_queue [PORTS][$];
  read_expect_t port_expect [PORTS][$];
  bit port_presenting [PORTS];
  read_request_t port_current [PORTS];
  logic [PORTS-1:0] exact_latency = '0;
  int probe_hit [int];
  int max_latency = 0;

  function automatic bit half_matches(logic [127:0] data, int first, int last, int region, int x, int y);
    for (int i = first; i <= last; i++) begin
      if (data[8 * i +: 8] !== pixel(region, x + i, y)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit half_ok(logic [127:0] data, int first, int last, read_expect_t expect_entry);
    read_request_t request = expect_entry.request;
    if (half_matches(data, first, last, expect_entry.region, request.x, request.y)) begin
      return 1;
    end
    if (expect_entry.region_alt >= 0) begin
      return half_matches(data, first, last, expect_entry.region_alt, request.x, request.y);
    end
    return 0;
  endfunction

  task automatic check_response(int port);
    read_expect_t expect_entry;
    read_request_t request;
    int latency;
    int split;
    bit in_frame;
    if (port_expect[port].size() == 0) begin
      fail($sformatf("port %0d: response without an accepted request", port));
      return;
    end
    expect_entry = port_expect[port].pop_front();
    request = expect_entry.request;
    latency = int'(cycle - expect_entry.accept_cycle) - 1;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    responses_total++;
    if (latency < 8 || (expect_entry.exact && latency != 8)) begin
      fail($sformatf("port %0d: latency %0d for ref %0d level %0d x %0d y %0d", port, latency,
                     request.ref_index, request.level, request.x, request.y));
    end
    if ($isunknown(rd_rsp_hit[port])) begin
      fail($sformatf("port %0d: unknown hit flag", port));
      return;
    end
    in_frame = row_in_frame(request.level, request.x, request.y);
    if (request.tag >= 0) begin
      probe_hit[request.tag] = rd_rsp_hit[port];
    end
    if (rd_rsp_hit[port]) begin
      hits_since_reset++;
      split = 15 - (request.x % 16);
      if (!in_frame) begin
        fail($sformatf("port %0d: hit on a row outside the frame, level %0d x %0d y %0d", port,
                       request.level, request.x, request.y));
      end else if (request.must_miss) begin
        fail($sformatf("port %0d: hit where a miss is required, ref %0d level %0d x %0d y %0d",
                       port, request.ref_index, request.level, request.x, request.y));
      end else if (!half_ok(rd_rsp_data[port], 0, split, expect_entry) ||
                   (split < 15 && !half_ok(rd_rsp_data[port], split + 1, 15, expect_entry))) begin
        fail($sformatf("port %0d: pixels of ref %0d level %0d x %0d y %0d: got %h want %h", port,
                       request.ref_index, request.level, request.x, request.y, rd_rsp_data[port],
                       expected_row(expect_entry.region, request.x, request.y)));
      end
    end else begin
      misses_since_reset++;
      if (rd_rsp_data[port] !== '0) begin
        fail($sformatf("port %0d: miss with data %h", port, rd_rsp_data[port]));
      end
      if (request.must_hit && in_frame) begin
        fail($sformatf("port %0d: miss where a hit is required, ref %0d level %0d x %0d y %0d",
                       port, request.ref_index, request.level, request.x, request.y));
      end
    end
  endtask

  function automatic logic [127:0] expected_row(int region, int x, int y);
    logic [127:0] row;
    for (int i = 0; i < 16; i++) begin
      row[8 * i +: 8] = pixel(region, x + i, y);
    end
    return row;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(posedge core_clk) begin
      if (out_of_reset) begin
        if ($isunknown(rd_rsp_valid[p]) || $isunknown(rd_req_ready[p])) begin
          fail($sformatf("port %0d: unknown valid or ready", p));
        end
      end
      if (!core_rst_n && (started || reset_edges > 2) && rd_req_ready[p] === 1'b1) begin
        fail($sformatf("port %0d: ready during core reset", p));
      end
      if (!core_rst_n) begin
        if (rd_rsp_valid[p] === 1'b1 && reset_edges > 1) begin
          fail($sformatf("port %0d: response during core reset", p));
        end
      end else if (rd_rsp_valid[p] === 1'b1) begin
        check_response(p);
      end
      if (rd_req_valid[p] && rd_req_ready[p] === 1'b1) begin
        read_expect_t expect_entry;
        if (port_expect[p].size() >= READ_CREDITS) begin
          fail($sformatf("port %0d: request accepted with %0d in flight", p, port_expect[p].size()));
        end
        expect_entry.request = port_current[p];
        expect_entry.accept_cycle = cycle;
        expect_entry.region = region_now[port_current[p].ref_index][port_current[p].level];
        expect_entry.region_alt = region_alt[port_current[p].ref_index][port_current[p].level];
        expect_entry.exact = exact_latency[p];
        port_expect[p].push_back(expect_entry);
        port_presenting[p] = 0;
      end
      if (port_expect[p].size() > 0 && cycle - port_expect[p][0].accept_cycle > 600) begin
        fail($sformatf("port %0d: no response after 600 cycles", p));
        port_expect[p].delete();
      end
    end

  end

  // in lockstep a port takes its next request only once all four have been accepted, so merged reads stay merged
  bit lockstep = 0;

  bit all_free;

  always @(negedge core_clk) begin
    all_free = 1;
    for (int p = 0; p < PORTS; p++) begin
      all_free &= !port_presenting[p];
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!port_presenting[p] && port_queue[p].size() > 0 && (!lockstep || all_free)) begin
        port_current[p] = port_queue[p].pop_front();
        port_presenting[p] = 1;
      end
      rd_req_valid[p] <= port_presenting[p];
      rd_req_ref[p] <= 3'(port_current[p].ref_index);
      rd_req_level[p] <= 1'(port_current[p].level);
      rd_req_x[p] <= 13'(port_current[p].x);
      rd_req_y[p] <= 13'(port_current[p].y);
    end
  end

  function automatic read_request_t make_read(int ref_index, int level, int x, int y, bit must_hit = 0,
                                              bit must_miss = 0, int tag = -1);
    read_request_t request;
    request.ref_index = ref_index;
    request.level = level;
    request.x = x;
    request.y = y;
    request.must_hit = must_hit;
    request.must_miss = must_miss;
    request.tag = tag;
    return request;
  endfunction

  function automatic bit reads_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0 || port_presenting[p] || port_expect[p].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_reads_idle();
    while (!reads_idle()) begin
      @(posedge core_clk);
    end
  endtask

  // one row of every tile, spread over the ports; probe_hit holds each answer by index
  task automatic probe_tiles(input int keys[$]);
    probe_hit.delete();
    foreach (keys[i]) begin
      int key = keys[i];
      int row = (i * 5) % 16;
      port_queue[i % PORTS].push_back(make_read(key_ref(key), key_level(key), 16 * key_tx(key),
                                                16 * key_ty(key) + row, 0, 0, i));
    end
    wait_reads_idle();
  endtask

  // one row of every tile, each of which must hit or must miss
  task automatic expect_tiles(input int keys[$], input bit must_hit);
    foreach (keys[i]) begin
      int key = keys[i];
      port_queue[i % PORTS].push_back(make_read(key_ref(key), key_level(key), 16 * key_tx(key),
                                                16 * key_ty(key) + (i * 3) % 16, must_hit, !must_hit));
    end
    wait_reads_idle();
  endtask

  // candidate stream
  stream_word_t stream_queue [$];
  stream_word_t stream_current;
  bit stream_presenting = 0;
  longint last_accept_cycle = 0;

  // status stream
  status_expect_t status_queue [$];
  int read_sequence = 0;
  logic [31:0] read_answer [int];
  longint inv_done_cycle [int];
  int inv_sequence = 0;
  logic [7:0] sticky_must_set = '0;
  logic [7:0] sticky_must_clear = '0;
  logic [7:0] sticky_seen = '0;
  bit stat_stalled = 0;
  logic [63:0] stat_held;
  bit stat_throttle = 0;
  bit stat_hold = 0;

  function automatic void stream_push(logic [63:0] word, int ordinal = 0);
    stream_word_t item;
    item.word = word;
    item.ordinal = ordinal;
    stream_queue.push_back(item);
  endfunction

  task automatic send_segment(input int segment);
    if (!segment_first.exists(segment)) begin
      fail($sformatf("segment %0d missing from the stream file", segment));
      return;
    end
    for (int i = segment_first[segment]; i <= segment_last[segment]; i++) begin
      stream_push(stream_file[i], word_ordinal.exists(i) ? word_ordinal[i] : 0);
    end
  endtask

  task automatic send_segment_paced(input int segment, input int idle_cycles = 150);
    for (int i = segment_first[segment]; i <= segment_last[segment]; i++) begin
      stream_push(stream_file[i], word_ordinal.exists(i) ? word_ordinal[i] : 0);
      if (stream_file[i][63:60] == PKT_SUPERBLOCK) begin
        wait_quiet(idle_cycles);
      end
    end
  endtask


  function automatic void stream_accepted(logic [63:0] word);
    status_expect_t item;
    int address = int'(word[47:40]);
    last_accept_cycle = cycle;
    if (trace) begin
      $display("%t stream word %h", $realtime, word);
    end
    case (word[63:60])
      PKT_CFG_WRITE: begin
        if (address < 14) begin
          int ref_index = address / 2;
          int level = address % 2;
          int region = int'(word[31:18]);
          if (word[17:0] == 0 && region != region_now[ref_index][level]) begin
            region_alt[ref_index][level] = region_now[ref_index][level];
            region_now[ref_index][level] = region;
            region_known[region] = 1;
          end
        end
      end
      PKT_CFG_READ: begin
        item.kind = STAT_READ_DATA;
        item.address = address;
        item.mask = 0;
        item.number = read_sequence;
        read_sequence++;
        status_queue.push_back(item);
      end
      PKT_INVALIDATE: begin
        item.kind = STAT_INV_DONE;
        item.address = 0;
        item.mask = int'(word[6:0]);
        item.number = inv_sequence;
        inv_sequence++;
        status_queue.push_back(item);
      end
      default: begin
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (out_of_reset && ($isunknown(cand_ready) || $isunknown(stat_valid))) begin
      fail("unknown cand_ready or stat_valid");
    end
    if (!core_rst_n && (started || reset_edges > 2) && cand_ready === 1'b1) begin
      fail("cand_ready during core reset");
    end
    if (cand_valid && cand_ready === 1'b1) begin
      stream_accepted(cand_data);
      stream_presenting = 0;
    end
    if (stat_stalled && (stat_valid !== 1'b1 || stat_data !== stat_held) && core_rst_n) begin
      fail("status packet changed while stat_ready was low");
    end
    stat_stalled = 0;
    if (!core_rst_n) begin
      if (stat_valid === 1'b1 && reset_edges > 1) begin
        fail("status packet during core reset");
      end
    end else if (stat_valid === 1'b1 && stat_ready) begin
      status_received(stat_data);
    end else if (stat_valid === 1'b1) begin
      stat_stalled = 1;
      stat_held = stat_data;
    end
  end

  always @(negedge core_clk) begin
    if (!stream_presenting && stream_queue.size() > 0 && core_rst_n) begin
      stream_current = stream_queue.pop_front();
      stream_presenting = 1;
      if (stream_current.ordinal > 0) begin
        allow_superblock(stream_current.ordinal);
      end
    end
    cand_valid <= stream_presenting;
    cand_data <= stream_current.word;
    if (stat_throttle) begin
      stat_ready <= ($urandom % 4) != 0;
    end else begin
      stat_ready <= !stat_hold;
    end
  end

  task automatic status_received(logic [63:0] word);
    status_expect_t item;
    logic [7:0] sticky = word[55:48];
    sticky_seen = sticky;
    if (trace) begin
      $display("%t status packet %h", $realtime, word);
    end
    if ($isunknown(word)) begin
      fail($sformatf("status packet with unknown bits %h", word));
      return;
    end
    if ((sticky & sticky_must_set) != sticky_must_set || (sticky & sticky_must_clear) != 0) begin
      fail($sformatf("status sticky bits %b, expected set %b clear %b", sticky, sticky_must_set,
                     sticky_must_clear));
    end
    if (status_queue.size() == 0) begin
      fail($sformatf("status packet %h without a request", word));
      return;
    end
    item = status_queue.pop_front();
    if (int'(word[63:60]) != item.kind) begin
      fail($sformatf("status packet %h, expected type %0d", word, item.kind));
      return;
    end
    if (item.kind == STAT_READ_DATA) begin
      if (int'(word[47:40]) != item.address) begin
        fail($sformatf("read data for address %h, expected %h", word[47:40], item.address));
      end
      read_answer[item.number] = word[31:0];
    end else begin
      if (int'(word[6:0]) != item.mask) begin
        fail($sformatf("INV_DONE mask %h, expected %h", word[6:0], item.mask));
      end
      inv_done_cycle[item.number] = cycle;
      for (int r = 0; r < REFS; r++) begin
        if (item.mask[r]) begin
          region_alt[r][0] = -1;
          region_alt[r][1] = -1;
        end
      end
    end
  endtask

  task automatic wait_stream_sent();
    while (stream_queue.size() > 0 || stream_presenting) begin
      @(posedge core_clk);
    end
  endtask

  task automatic cfg_write(input int address, input logic [31:0] data);
    stream_push(pkt_cfg_write(address, data));
  endtask

  task automatic cfg_read(input int address, output logic [31:0] data);
    int number = read_sequence + count_queued_reads();
    longint start = cycle;
    stream_push(pkt_cfg_read(address));
    while (!read_answer.exists(number)) begin
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail($sformatf("no answer to CFG_READ of %h", address));
        data = 'x;
        return;
      end
    end
    data = read_answer[number];
  endtask

  task automatic expect_register(input int address, input logic [31:0] value);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, value));
    end
  endtask

  function automatic int count_queued_reads();
    int count = 0;
    foreach (stream_queue[i]) begin
      if (stream_queue[i].word[63:60] == PKT_CFG_READ) begin
        count++;
      end
    end
    if (stream_presenting && stream_current.word[63:60] == PKT_CFG_READ) begin
      count++;
    end
    return count;
  endfunction

  task automatic invalidate(input logic [6:0] mask, output longint done_cycle);
    int number = inv_sequence + count_queued_invalidates();
    longint start = cycle;
    stream_push(pkt_invalidate(mask));
    while (!inv_done_cycle.exists(number)) begin
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail($sformatf("no INV_DONE for mask %h", mask));
        done_cycle = cycle;
        return;
      end
    end
    done_cycle = inv_done_cycle[number];
  endtask

  function automatic int count_queued_invalidates();
    int count = 0;
    foreach (stream_queue[i]) begin
      if (stream_queue[i].word[63:60] == PKT_INVALIDATE) begin
        count++;
      end
    end
    if (stream_presenting && stream_current.word[63:60] == PKT_INVALIDATE) begin
      count++;
    end
    return count;
  endfunction

  // AXI memory
  axi_read_t axi_reads [$];
  int axi_latency_ns = 80;
  int axi_latency_spread_ns = 0;
  bit axi_out_of_order = 0;
  bit axi_interleave = 0;
  int axi_arready_percent = 100;
  int axi_error_refs = 0;
  int axi_errors_left = 0;
  bit axi_hold = 0;
  int axi_first_keys [$];
  int axi_streaming = -1;
  bit axi_beat_pending = 0;
  int axi_beat_index = -1;
  longint dropped_count = 0;
  longint stale_count = 0;
  longint beats_total = 0;
  int ar_keys [$];
  longint ar_cycles [$];
  int fetch_state [int];
  int fetch_region [int];
  realtime fetch_time [int];
  longint beat_cycle [int];
  longint last_ar_cycle = 0;
  bit ar_waiting = 0;
  logic [39:0] ar_held_address;
  logic [3:0] ar_held_id;

  // the AR waiting at the last reset of each domain
  bit core_reset_ar_held = 0;
  logic [39:0] core_reset_ar_address;
  logic [3:0] core_reset_ar_id;
  bit noc_reset_ar_held = 0;
  logic [39:0] noc_reset_ar_address;
  logic [3:0] noc_reset_ar_id;
  int noc_reset_ar_edges = 0;
  int noc_reset_ar_mark = 0;

  // depth of the top's request FIFO, whose pointers count modulo twice this
  localparam int REQUEST_DEPTH = 4;

  function automatic int axi_pick();
    int ready [$];
    if (axi_hold) begin
      return -1;
    end
    if (axi_streaming >= 0 && !axi_interleave) begin
      foreach (axi_reads[i]) begin
        if (axi_reads[i].id == axi_streaming) begin
          return i;
        end
      end
    end
    foreach (axi_first_keys[k]) begin
      foreach (axi_reads[i]) begin
        if (axi_reads[i].ready_at <= $realtime && axi_reads[i].key == axi_first_keys[k]) begin
          return i;
        end
      end
    end
    foreach (axi_reads[i]) begin
      if (axi_reads[i].ready_at <= $realtime) begin
        ready.push_back(i);
        if (!axi_out_of_order) begin
          break;
        end
      end else if (!axi_out_of_order) begin
        break;
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    return ready[$urandom % ready.size()];
  endfunction

  task automatic axi_accept_ar();
    axi_read_t read;
    int region = int'(axi_araddr[39:26]);
    int index = int'(axi_araddr[25:8]);
    int level = region % 2;
    int ref_index = (region / 2) % 8;
    int tx = index % tiles_x(level);
    int ty = index / tiles_x(level);
    read.id = int'(axi_arid);
    read.address = longint'(axi_araddr);
    read.region = region;
    read.key = tile_key(ref_index, level, tx, ty);
    read.beat = 0;
    read.issue_cycle = cycle;
    read.ready_at = $realtime + axi_latency_ns;
    if (axi_latency_spread_ns > 0) begin
      read.ready_at += $urandom % axi_latency_spread_ns;
    end
    read.error_kind = 0;
    read.stale = 0;
    if (core_reset_ar_held && axi_arid === core_reset_ar_id && axi_araddr === core_reset_ar_address) begin
      read.stale = 1;
      core_reset_ar_held = 0;
    end
    if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot})) begin
      fail($sformatf("AR with unknown bits: id %h address %h", axi_arid, axi_araddr));
    end
    if (axi_arlen !== 8'd7 || axi_arsize !== 3'd5 || axi_arburst !== 2'd1 || axi_arcache !== 4'b0011 ||
        axi_arprot !== 3'b000) begin
      fail($sformatf("AR id %0d: len %0d size %0d burst %0d cache %b prot %b", axi_arid, axi_arlen,
                     axi_arsize, axi_arburst, axi_arcache, axi_arprot));
    end
    if (axi_araddr[7:0] !== 8'h00) begin
      fail($sformatf("AR address %h not on a tile", axi_araddr));
    end
    if (!region_known.exists(region) || ref_index >= REFS || ty >= tiles_y(level)) begin
      fail($sformatf("AR address %h outside every programmed frame", axi_araddr));
    end else if (!allowed.exists(read.key)) begin
      fail($sformatf("AR for ref %0d level %0d tile (%0d, %0d) outside every footprint sent",
                     ref_index, level, tx, ty));
    end
    foreach (axi_reads[i]) begin
      if (axi_reads[i].id == read.id) begin
        fail($sformatf("AR id %0d reused while its read is outstanding", read.id));
      end
    end
    if (axi_errors_left > 0 && axi_error_refs[ref_index]) begin
      axi_errors_left--;
      read.error_kind = axi_errors_left % 2 == 0 ? 1 : 2;
    end
    if (trace) begin
      $display("%t AR id %0d ref %0d level %0d tile (%0d, %0d)", $realtime, read.id, ref_index, level, tx, ty);
    end
    last_ar_cycle = cycle;
    axi_reads.push_back(read);

    // an AR presented before a core reset belongs to no fill of the core side
    if (!read.stale) begin
      ar_count++;
      ar_keys.push_back(read.key);
      ar_cycles.push_back(cycle);
    end
  endtask

  function automatic bit core_reset_draining();
    foreach (axi_reads[i]) begin
      if (axi_reads[i].stale) begin
        return 1;
      end
    end
    return core_reset_ar_held;
  endfunction

  // every AR at an edge outside a noc reset, against the resets before it
  task automatic check_ar_after_resets();
    bit held = core_reset_ar_held && axi_arid === core_reset_ar_id && axi_araddr === core_reset_ar_address;
    if (core_reset_draining() && !held) begin
      fail($sformatf("AR id %0d address %h presented before the reads outstanding at the core reset had ended",
                     axi_arid, axi_araddr));
    end
    if (noc_reset_ar_held) begin
      if (axi_arid === noc_reset_ar_id && axi_araddr === noc_reset_ar_address) begin
        fail($sformatf("AR id %0d address %h presented again after a noc reset", axi_arid, axi_araddr));
      end
      noc_reset_ar_held = 0;
    end
  endtask

  // the interconnect port is reset with the noc side and forgets every read
  task automatic axi_port_reset();
    if (ar_waiting) begin
      noc_reset_ar_held = 1;
      noc_reset_ar_address = ar_held_address;
      noc_reset_ar_id = ar_held_id;
      noc_reset_ar_edges = 0;
    end
    dropped_count += axi_reads.size();
    axi_reads.delete();
    axi_streaming = -1;
    axi_beat_pending = 0;
    ar_waiting = 0;
    core_reset_ar_held = 0;
  endtask

  always @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      if (axi_arvalid === 1'b1 || (started && axi_arvalid !== 1'b0)) begin
        fail("axi_arvalid during noc reset");
      end
      axi_port_reset();
    end else begin
      if (out_of_reset && ($isunknown(axi_arvalid) || $isunknown(axi_rready))) begin
        fail("unknown axi_arvalid or axi_rready");
      end
      if (ar_waiting && (axi_arvalid !== 1'b1 || axi_araddr !== ar_held_address || axi_arid !== ar_held_id)) begin
        fail("AR changed or withdrawn before it was accepted");
      end
      ar_waiting = 0;
      if (axi_arvalid === 1'b1) begin
        check_ar_after_resets();
      end
      if (noc_reset_ar_held) begin
        noc_reset_ar_edges++;
        if (noc_reset_ar_edges > 64) begin
          noc_reset_ar_held = 0;
        end
      end
      if (axi_arvalid === 1'b1 && axi_arready) begin
        axi_accept_ar();
      end else if (axi_arvalid === 1'b1) begin
        ar_waiting = 1;
        ar_held_address = axi_araddr;
        ar_held_id = axi_arid;
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        axi_beat_done();
      end
    end
  end

  task automatic axi_beat_done();
    int index = -1;
    foreach (axi_reads[i]) begin
      if (axi_reads[i].id == int'(axi_rid)) begin
        index = i;
        break;
      end
    end
    axi_beat_pending = 0;
    beats_total++;
    if (index < 0) begin
      return;
    end
    axi_reads[index].beat++;
    axi_streaming = axi_reads[index].id;
    if (axi_reads[index].beat == 8) begin
      int key = axi_reads[index].key;
      if (axi_reads[index].stale) begin
        stale_count++;
      end else if (axi_reads[index].error_kind != 0) begin
        error_count++;
        fetch_state[key] = 2;
        beat_cycle.delete(key);
      end else begin
        ok_count++;
        fetch_state[key] = 1;
        beat_cycle[key] = cycle;
      end
      fetch_region[key] = axi_reads[index].region;
      fetch_time[key] = $realtime;
      axi_reads.delete(index);
      axi_streaming = -1;
    end
  endtask

  // variables of a static block take their initial value once, so they are assigned here
  int beat_index;
  axi_read_t beat_read;

  always @(negedge noc_clk) begin
    if (!noc_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_arready <= ($urandom % 100) < axi_arready_percent;
      if (!axi_beat_pending) begin
        beat_index = axi_pick();
        if (beat_index >= 0) begin
          beat_read = axi_reads[beat_index];
          axi_beat_pending = 1;
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(beat_read.id);
          axi_rlast <= beat_read.beat == 7;
          axi_rdata <= tile_beat(beat_read.region, key_tx(beat_read.key), key_ty(beat_read.key), beat_read.beat);
          axi_rresp <= 2'b00;
          if ((beat_read.error_kind == 1 && beat_read.beat == 3) || beat_read.error_kind == 2) begin
            axi_rresp <= beat_read.error_kind == 1 ? 2'b10 : 2'b11;
            axi_rdata <= ~tile_beat(beat_read.region, key_tx(beat_read.key), key_ty(beat_read.key), beat_read.beat);
          end
          axi_streaming = beat_read.id;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  function automatic bit axi_idle();
    return axi_reads.size() == 0;
  endfunction

  // waits until the stream, the ports and the memory have been idle for the given cycles
  task automatic wait_quiet(input int idle_cycles = 400);
    longint start = cycle;
    longint quiet_since = cycle;
    while (cycle - quiet_since < idle_cycles) begin
      @(posedge core_clk);
      if (stream_queue.size() > 0 || stream_presenting || !axi_idle() || (!feeding && !reads_idle()) ||
          last_ar_cycle >= quiet_since) begin
        quiet_since = cycle;
      end
      if (cycle - start > 40000) begin
        fail("design never went quiet");
        return;
      end
    end
  endtask

  // resets. the bench forgets its core state as core_rst_n falls
  task automatic forget_core_state();
    out_of_reset = 0;
    reset_edges = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_expect[p].delete();
      port_queue[p].delete();
    end
    stream_queue.delete();
    stream_presenting = 0;
    status_queue.delete();
    hits_since_reset = 0;
    misses_since_reset = 0;
    foreach (axi_reads[i]) begin
      axi_reads[i].stale = 1;
    end
    core_reset_ar_held = axi_arvalid === 1'b1;
    core_reset_ar_address = axi_araddr;
    core_reset_ar_id = axi_arid;
    ar_count = 0;
    ok_count = 0;
    error_count = 0;
    for (int r = 0; r < REFS; r++) begin
      for (int l = 0; l < 2; l++) begin
        region_now[r][l] = 0;
        region_alt[r][l] = -1;
      end
    end
  endtask

  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    forget_core_state();
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // a core reset of width_ps that ends before any core edge sees it. it starts lead_ps before a core edge
  // that follows a noc edge by offset_ps, give or take 4 ps
  task automatic core_reset_pulse(input int width_ps, input int lead_ps, input int offset_ps);
    longint last_ps = -1;
    longint now_ps;
    longint next_ps;
    longint offset;
    for (int n = 0; n < 2000; n++) begin
      @(posedge core_clk);
      now_ps = time_ps();
      if (last_ps >= 0) begin
        next_ps = 2 * now_ps - last_ps;
        offset = (next_ps - longint'(noc_rise_time * 1000.0)) % longint'(noc_period_ns * 1000.0);
        if (offset >= offset_ps - 4 && offset <= offset_ps + 4) begin
          $display("%t core reset of %0d ps from %0d ps before a core edge %0d ps after a noc edge", $realtime,
                   width_ps, lead_ps, offset);
          forget_core_state();
          #(real'(next_ps - lead_ps - now_ps) / 1000.0);
          core_rst_n = 1'b0;
          #(real'(width_ps) / 1000.0);
          core_rst_n = 1'b1;
          return;
        end
      end
      last_ps = now_ps;
    end
    fail($sformatf("no core edge %0d ps after a noc edge", offset_ps));
  endtask

  task automatic noc_reset(input int length);
    @(negedge noc_clk);
    noc_rst_n = 1'b0;
    repeat (length) @(posedge noc_clk);
    @(negedge noc_clk);
    noc_rst_n = 1'b1;
  endtask

  task automatic start_run();
    region_known[0] = 1;
    for (int r = 0; r < REFS; r++) begin
      for (int l = 0; l < 2; l++) begin
        region_now[r][l] = 0;
        region_alt[r][l] = -1;
      end
    end
    repeat (10) @(posedge noc_clk);
    repeat (10) @(posedge core_clk);
    @(negedge noc_clk);
    noc_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(4);
    out_of_reset = 1;
    started = 1;
  endtask

  task automatic program_bases(input int generation);
    for (int r = 0; r < REFS; r++) begin
      for (int l = 0; l < 2; l++) begin
        cfg_write(REG_BASE + 2 * r + l, base_register(region_index(generation, r, l)));
      end
    end
    wait_stream_sent();
    for (int r = 0; r < REFS; r++) begin
      region_alt[r][0] = -1;
      region_alt[r][1] = -1;
    end
  endtask

  // counters against the bench
  task automatic check_counters(input bit fills_exact, input bit issued_exact = 1);
    logic [31:0] data;
    wait_reads_idle();
    cfg_read(REG_READ_HITS, data);
    if (data !== 32'(hits_since_reset)) begin
      fail($sformatf("READ_HITS %0d, bench counted %0d", data, hits_since_reset));
    end
    cfg_read(REG_READ_MISSES, data);
    if (data !== 32'(misses_since_reset)) begin
      fail($sformatf("READ_MISSES %0d, bench counted %0d", data, misses_since_reset));
    end
    cfg_read(REG_FILLS_ISSUED, data);
    if (issued_exact && data !== 32'(ar_count)) begin
      fail($sformatf("FILLS_ISSUED %0d, bench counted %0d ARs", data, ar_count));
    end
    cfg_read(REG_FILL_ERRORS, data);
    if (fills_exact && data !== 32'(error_count)) begin
      fail($sformatf("FILL_ERRORS %0d, bench counted %0d", data, error_count));
    end
    cfg_read(REG_FILLS_DONE, data);
    if (fills_exact && data !== 32'(ok_count)) begin
      fail($sformatf("FILLS_DONE %0d, bench counted %0d", data, ok_count));
    end else if (data > 32'(ok_count)) begin
      fail($sformatf("FILLS_DONE %0d above the %0d good fills", data, ok_count));
    end
  endtask

  // tile sets
  function automatic void window_keys(ref int keys[$], input int ref_index, input int level, input int tx_lo,
                                      input int tx_hi, input int ty_lo, input int ty_hi);
    for (int ty = ty_lo; ty <= ty_hi; ty++) begin
      for (int tx = tx_lo; tx <= tx_hi; tx++) begin
        keys.push_back(tile_key(ref_index, level, tx, ty));
      end
    end
  endfunction

  function automatic void segment_keys(ref int keys[$], input int segment, input int ref_index);
    bit seen [int];
    for (int i = segment_first[segment]; i <= segment_last[segment]; i++) begin
      int ordinal;
      if (!word_ordinal.exists(i)) begin
        continue;
      end
      ordinal = word_ordinal[i];
      if (!ordinal_first.exists(ordinal)) begin
        continue;
      end
      for (int t = ordinal_first[ordinal]; t <= ordinal_last[ordinal]; t++) begin
        int key = tile_keys[t];
        if (key_ref(key) == ref_index && !seen.exists(key)) begin
          seen[key] = 1;
          keys.push_back(key);
        end
      end
    end
  endfunction

  function automatic void allowed_keys_of(ref int keys[$], input int ref_index);
    foreach (allowed[key]) begin
      if (key_ref(key) == ref_index) begin
        keys.push_back(key);
      end
    end
  endfunction

  task automatic expect_fetched(input int keys[$], input string what);
    int missing = 0;
    foreach (keys[i]) begin
      if (!fetch_state.exists(keys[i]) || fetch_state[keys[i]] != 1) begin
        missing++;
        $display("%t %s: ref %0d level %0d tile (%0d, %0d) not fetched", $realtime, what, key_ref(keys[i]),
                 key_level(keys[i]), key_tx(keys[i]), key_ty(keys[i]));
      end
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d of %0d tiles never fetched", what, missing, keys.size()));
    end
  endtask

  // probes the keys and counts hits per slice; fetched tiles must hit where asked
  task automatic probe_slices(input int keys[$], output int per_slice[SLICES], input bit fetched_must_hit,
                              input string what);
    probe_tiles(keys);
    for (int s = 0; s < SLICES; s++) begin
      per_slice[s] = 0;
    end
    foreach (keys[i]) begin
      int key = keys[i];
      if (!probe_hit.exists(i)) begin
        continue;
      end
      if (probe_hit[i]) begin
        per_slice[key_tx(key) % 4]++;
        if (fetch_state.exists(key) && fetch_state[key] == 2) begin
          fail($sformatf("%s: tile %h hits after its fill failed", what, key));
        end
        if (!fetch_state.exists(key)) begin
          fail($sformatf("%s: ref %0d level %0d tile (%0d, %0d) hits but was never fetched", what,
                         key_ref(key), key_level(key), key_tx(key), key_ty(key)));
        end
      end else if (trace && fetch_state.exists(key) && fetch_state[key] == 1) begin
        $display("%t %s: fetched ref %0d level %0d tile (%0d, %0d) misses, fetched at %t", $realtime, what,
                 key_ref(key), key_level(key), key_tx(key), key_ty(key), fetch_time[key]);
      end
      if (!probe_hit[i] && fetched_must_hit && fetch_state.exists(key) && fetch_state[key] == 1) begin
        fail($sformatf("%s: fetched tile ref %0d level %0d (%0d, %0d) misses", what, key_ref(key),
                       key_level(key), key_tx(key), key_ty(key)));
      end
    end
  endtask

  // single reads after idle gaps of 1 to 24 cycles. the pin register opens the root clock gate for the next
  // edge, so a read that finds the design idle keeps the latency of 8 (Gumala-RWP specification, Clocking)
  task automatic isolated_reads(input int ref_index, input int level, input int x, input int y,
                                input bit must_hit);
    exact_latency = '1;
    for (int gap = 1; gap <= 24; gap++) begin
      wait_reads_idle();
      core_cycles(gap);
      port_queue[gap % PORTS].push_back(make_read(ref_index, level, x + 16 * (gap % 4), y + gap % 16, must_hit,
                                                  !must_hit));
    end
    wait_reads_idle();
    exact_latency = '0;
  endtask

  function automatic int ars_of_ref_since(int ref_index, int first);
    int count = 0;
    for (int i = first; i < ar_keys.size(); i++) begin
      if (key_ref(ar_keys[i]) == ref_index) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void set_quota(int ref_index, int quota);
    stream_push(pkt_cfg_write(REG_QUOTA + ref_index, 32'(quota)));
  endfunction

  // sustained reads
  task automatic merged_reads(input int ref_index, input int tx, input int ty_lo, input int count, input bit must_hit);
    for (int n = 0; n < count; n++) begin
      int x = 16 * tx + 1 + (n % 12);
      int y = 16 * ty_lo + (n % 32);
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].push_back(make_read(ref_index, 0, x + p, y, must_hit));
      end
    end
  endtask

  function automatic bit tile_fetched(int key);
    return fetch_state.exists(key) && fetch_state[key] == 1;
  endfunction

  function automatic bit row_fetched(int ref_index, int level, int x, int y);
    bit first = tile_fetched(tile_key(ref_index, level, x / 16, y / 16));
    return first && (x % 16 == 0 || tile_fetched(tile_key(ref_index, level, x / 16 + 1, y / 16)));
  endfunction

  task automatic random_reads(input int ref_index, input int count, input bit must_hit, input int tx_lo,
                              input int tx_hi, input int ty_lo, input int ty_hi, input int qtx_hi,
                              input int qty_hi, input int qtx_lo = 0);
    for (int n = 0; n < count; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        int level = $urandom % 4 == 0 ? 1 : 0;
        int lo = level == 0 ? tx_lo : qtx_lo;
        int hi = level == 0 ? tx_hi : qtx_hi;
        int ty_top = level == 0 ? ty_hi : qty_hi;
        int ty_bottom = level == 0 ? ty_lo : 0;
        int x = 16 * lo + $urandom % (16 * (hi - lo));
        int y = 16 * ty_bottom + $urandom % (16 * (ty_top - ty_bottom + 1));
        port_queue[p].push_back(make_read(ref_index, level, x, y, must_hit && row_fetched(ref_index, level, x, y)));
      end
    end
  endtask

  // seed 0 of the workload reads a fixed block under the fixed stream. every later seed draws a phase of
  // noc_clk against core_clk, sends a drawn stream of its own, and the ports read pairs of tiles that it
  // has filled. the case file holds the streams of seeds first_seed to first_seed + seed_count - 2 from
  // segment 18 on
  localparam int DRAWN_SEGMENT = 17;
  int seed_count = 201;
  int first_seed = 1;
  bit drawn_seeds = 0;
  int unsigned read_state = 1;

  // the figures that the specification states for every seed of this workload; a seed beyond either fails
  int read_floor = 3500;
  real fill_ceiling = 10.6;

  task automatic check_stated(input int seed, input longint rows, input real per_tile);
    if (rows < read_floor) begin
      fail($sformatf("seed %0d: %0d read rows per 1000 cycles, below the stated %0d", seed, rows, read_floor));
    end
    if (per_tile > fill_ceiling) begin
      fail($sformatf("seed %0d: %0.2f cycles per tile, above the stated %0.2f", seed, per_tile, fill_ceiling));
    end
  endtask

  function automatic int read_random(int range);
    read_state ^= read_state << 13;
    read_state ^= read_state >> 17;
    read_state ^= read_state << 5;
    return int'(read_state % range);
  endfunction

  function automatic void fixed_reads(int n);
    int x = 16 * 4 + 1 + (n % 12);
    int y = 16 + (n % 32);
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].push_back(make_read(0, 0, x + p, y, 1));
    end
  endfunction

  // a tile and its right neighbour, both with their last beat between the two cycles
  function automatic bit pair_filled(int key, longint oldest, longint newest);
    int right;
    if (key_tx(key) + 1 >= tiles_x(key_level(key))) begin
      return 0;
    end
    right = key + (1 << 9);
    if (!beat_cycle.exists(right)) begin
      return 0;
    end
    return beat_cycle[key] >= oldest && beat_cycle[key] <= newest && beat_cycle[right] >= oldest &&
           beat_cycle[right] <= newest;
  endfunction

  // the 16 rows of a pair whose last beats came 300 to 2,000 cycles ago, each row at one random x for
  // the four ports. before any pair is that old the ports wait
  int pair_misses = 0;

  function automatic bit drawn_pair_reads();
    int pairs [$];
    int key;
    foreach (beat_cycle[candidate]) begin
      if (pair_filled(candidate, cycle - 2000, cycle - 300)) begin
        pairs.push_back(candidate);
      end
    end
    if (pairs.size() == 0) begin
      pair_misses++;
      return 0;
    end
    key = pairs[read_random(pairs.size())];
    for (int row = 0; row < 16; row++) begin
      int x = 16 * key_tx(key) + read_random(14);
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].push_back(make_read(key_ref(key), key_level(key), x + p, 16 * key_ty(key) + row));
      end
    end
    return 1;
  endfunction

  // keeps every port busy until feeding falls
  task automatic feed_reads(input int mode);
    int n = 0;
    while (feeding) begin
      while (port_queue[0].size() < 8) begin
        if (mode == 1) begin
          fixed_reads(n);
        end else if (mode == 2) begin
          random_reads(0, 1, 1, 2, 9, 0, 5, 5, 3);
        end else if (mode == 4) begin
          if (!drawn_pair_reads()) begin
            break;
          end
        end else begin
          random_reads(2, 1, 0, 2, 9, 0, 5, 5, 3);
          random_reads(3, 1, 1, 18, 25, 0, 5, 13, 3, 8);
        end
        n++;
      end
      @(posedge core_clk);
    end
  endtask

  // keeps at least 16 words of a drawn stream queued until feeding falls
  int drawn_superblocks = 0;

  task automatic feed_drawn_stream(input int number);
    int seed = first_seed + number - 1;
    int segment = DRAWN_SEGMENT + number;
    int next = segment_first[segment];
    bit dry = 0;
    drawn_superblocks = 0;
    while (feeding) begin
      while (stream_queue.size() < 16 && next <= segment_last[segment]) begin
        stream_push(stream_file[next], word_ordinal.exists(next) ? word_ordinal[next] : 0);
        if (stream_file[next][63:60] == PKT_SUPERBLOCK) begin
          drawn_superblocks++;
        end
        next++;
      end
      if (stream_queue.size() < 16 && !dry) begin
        fail($sformatf("seed %0d: the drawn stream ran dry", seed));
        dry = 1;
      end
      @(posedge core_clk);
    end
  endtask

  // a CFG_READ sent ahead of the queued stream words
  task automatic cfg_read_next(input int address, output logic [31:0] data);
    stream_word_t item;
    int number = read_sequence + count_queued_reads();
    longint start = cycle;
    item.word = pkt_cfg_read(address);
    item.ordinal = 0;
    stream_queue.push_front(item);
    while (!read_answer.exists(number)) begin
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail($sformatf("no answer to CFG_READ of %h", address));
        data = 'x;
        return;
      end
    end
    data = read_answer[number];
  endtask

  // one drawn seed from an empty cache: 1,200 cycles of warm-up, then 3,000 measured between the answers
  // of two FILLS_DONE reads
  task automatic drawn_seed(input int number, output longint rows, output real per_tile);
    int seed = first_seed + number - 1;
    int phase_ps;
    longint done_cycle;
    logic [31:0] done_start;
    logic [31:0] done_end;
    longint read_start;
    longint rows_start;
    longint beats_start;
    longint noc_start;
    int misses_start;
    rows = 0;
    per_tile = 0.0;
    if (!segment_first.exists(DRAWN_SEGMENT + number)) begin
      fail($sformatf("seed %0d: no drawn stream in the case file", seed));
      return;
    end
    wait_quiet(100);
    invalidate(7'h7F, done_cycle);
    wait_quiet(100);
    allowed.delete();
    beat_cycle.delete();
    read_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;

    // the next rising edge of noc_clk comes 0 to 999 thousandths of a core period after one of core_clk
    phase_ps = int'(core_rise_period * 1000.0 * read_random(1000) / 1000.0);
    noc_phase_ns = phase_ps / 1000.0;
    while (noc_phase_ns >= 0.0) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    feeding = 1;
    fork
      feed_drawn_stream(number);
      feed_reads(4);
    join_none
    core_cycles(1200);

    cfg_read_next(REG_FILLS_DONE, done_start);
    read_start = cycle;
    rows_start = responses_total;
    beats_start = beats_total;
    noc_start = noc_cycle;
    misses_start = pair_misses;
    core_cycles(3000);
    cfg_read_next(REG_FILLS_DONE, done_end);
    rows = (responses_total - rows_start) * 1000 / (cycle - read_start);
    if (done_end <= done_start) begin
      fail($sformatf("seed %0d: no tile installed in the measured window", seed));
    end else begin
      per_tile = real'(cycle - read_start) / real'(done_end - done_start);
    end
    $display("seed %0d: %0d read rows per 1000 cycles, %0.2f cycles per tile, %0d tiles in %0d cycles, read data channel busy %0d%%, %0d superblocks sent, %0d times no pair was ready, noc phase %0d ps",
             seed, rows, per_tile, done_end - done_start, cycle - read_start,
             (beats_total - beats_start) * 100 / (noc_cycle - noc_start), drawn_superblocks,
             pair_misses - misses_start, phase_ps);
    check_stated(seed, rows, per_tile);

    // the words still queued are dropped, and the next seed starts a frame of its own
    feeding = 0;
    stream_queue.delete();
    wait_reads_idle();
  endtask

  // runs
  task automatic run_throughput(input bit merged);
    int keys [$];
    logic [31:0] done_start;
    logic [31:0] done_end;
    longint read_start;
    longint rows_start;
    longint beats_start;
    longint noc_start;
    longint rows;
    real per_tile;
    longint worst_rows;
    real worst_tile;
    int segment = 4;
    string prefix = merged ? "" : "independent_";
    program_bases(0);
    send_segment_paced(0);
    wait_quiet(300);
    window_keys(keys, 0, 0, 2, 9, 0, 5);
    window_keys(keys, 0, 1, 0, 5, 0, 3);
    expect_fetched(keys, "warm-up window");

    if (merged) begin
      exact_latency = '1;
      merged_reads(0, 4, 1, 300, 1);
      wait_reads_idle();
      exact_latency = '0;
    end

    lockstep = merged;
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    feeding = 1;
    fork
      feed_reads(merged ? 1 : 2);
    join_none
    send_segment(1);
    send_segment(2);
    send_segment(3);
    cfg_read(REG_FILLS_DONE, done_start);

    // seed 0 queues seven superblocks of the fixed stream at once and ends when the predictor answers the
    // read behind them
    read_start = cycle;
    rows_start = responses_total;
    beats_start = beats_total;
    noc_start = noc_cycle;
    repeat (7) begin
      send_segment(segment);
      segment++;
    end
    cfg_read(REG_FILLS_DONE, done_end);
    rows = (responses_total - rows_start) * 1000 / (cycle - read_start);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    if (done_end <= done_start) begin
      fail("seed 0: no tile installed in the sustained fill window");
      per_tile = 0.0;
    end else begin
      per_tile = real'(cycle - read_start) / real'(done_end - done_start);
    end
    $display("seed 0: %0d read rows per 1000 cycles, %0.2f cycles per tile, %0d tiles in %0d cycles, read data channel busy %0d%%",
             rows, per_tile, done_end - done_start, cycle - read_start,
             (beats_total - beats_start) * 100 / (noc_cycle - noc_start));
    if (merged) begin
      check_stated(0, rows, per_tile);
    end
    worst_rows = rows;
    worst_tile = per_tile;
    feeding = 0;
    wait_reads_idle();
    wait_quiet(300);
    check_counters(1);

    // revision A0 has no fill-stall bit, however long the queue stayed full
    expect_register(REG_STATUS, 32'h0);

    if (merged) begin
      $display("FIGURE idle_start_ns %0d", longint'($realtime));
      core_cycles(1200);
      $display("FIGURE idle_end_ns %0d", longint'($realtime));

      // the drawn seeds follow the power windows
      drawn_seeds = 1;
      for (int number = 1; number < seed_count; number++) begin
        drawn_seed(number, rows, per_tile);
        if (rows < worst_rows) begin
          worst_rows = rows;
        end
        if (per_tile > worst_tile) begin
          worst_tile = per_tile;
        end
      end
      wait_quiet(300);
      check_counters(1);
    end
    lockstep = 0;
    $display("FIGURE %sread_rows_per_kcycle %0d", prefix, worst_rows);
    $display("FIGURE %sfill_cycles_per_tile %0.2f", prefix, worst_tile);
    $display("max read latency %0d cycles, %0d fills", max_latency, ok_count);
  endtask

  task automatic run_conflict();
    int keys [$];
    program_bases(0);
    send_segment_paced(0);
    wait_quiet(300);
    window_keys(keys, 0, 0, 0, 5, 0, 5);
    expect_fetched(keys, "conflict window");

    // one half of the row contends in slice 3 while the other passes slice 0
    for (int n = 0; n < 400; n++) begin
      int y = $urandom % 96;
      int y_other = (y & ~15) | ((y + 1 + $urandom % 15) & 15);
      port_queue[0].push_back(make_read(0, 0, 56, y, 1));
      port_queue[1].push_back(make_read(0, 0, 48, y_other, 1));
      port_queue[2].push_back(make_read(0, 0, 52 + $urandom % 8, (y & ~15) | ($urandom % 16), 1));
      port_queue[3].push_back(make_read(0, 0, 64 + $urandom % 2 * 8, $urandom % 96, 1));
    end
    wait_reads_idle();
    $display("max read latency %0d cycles", max_latency);

    // sparse traffic over the whole window, with the quarter level
    for (int n = 0; n < 300; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        if ($urandom % 3 != 0) begin
          int level = $urandom % 5 == 0 ? 1 : 0;
          int span = level == 0 ? 80 : 48;
          int height = level == 0 ? 96 : 64;
          port_queue[p].push_back(make_read(0, level, $urandom % span, $urandom % height, 1));
        end
      end
      core_cycles(1);
    end
    wait_reads_idle();

    // every port reads its own row of one slice 1 tile, so lookups wait deep in the queues while
    // references 4 to 6, which hold nothing, are invalidated again and again
    for (int n = 0; n < 160; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].push_back(make_read(0, 0, 16, 16 * ((n / 16) % 6) + (n + 4 * p) % 16, 1));
      end
    end
    core_cycles(20);
    for (int n = 0; n < 40; n++) begin
      stream_push(pkt_invalidate(7'h70));
      core_cycles(6);
    end
    wait_reads_idle();
    wait_stream_sent();
    core_cycles(100);
    if (status_queue.size() != 0) begin
      fail($sformatf("%0d INV_DONE packets missing", status_queue.size()));
    end
    check_counters(1);
  endtask

  task automatic run_axi_order();
    int keys [$];
    int per_slice [SLICES];
    logic [31:0] data;
    axi_out_of_order = 1;
    axi_interleave = 1;
    axi_latency_ns = 40;
    axi_latency_spread_ns = 160;
    axi_arready_percent = 70;
    axi_error_refs = 1;
    axi_errors_left = 12;
    program_bases(0);
    set_quota(0, 1);
    send_segment_paced(0);
    wait_quiet(300);
    if (error_count != 12) begin
      fail($sformatf("only %0d of 12 error responses were used", error_count));
    end
    sticky_must_set[STICKY_AXI_ERROR] = 1;
    expect_register(REG_FILL_ERRORS, 32'd12);
    send_segment_paced(1);
    wait_quiet(300);
    allowed_keys_of(keys, 0);
    probe_slices(keys, per_slice, 0, "axi_order");
    for (int s = 0; s < SLICES; s++) begin
      if (per_slice[s] != BANKS) begin
        fail($sformatf("slice %0d holds %0d tiles of ref 0 at quota 1 after failed fills, expected %0d", s,
                       per_slice[s], BANKS));
      end
    end
    check_counters(1);

    sticky_must_set = '0;
    cfg_write(REG_STATUS, 32'h1);
    sticky_must_clear[STICKY_AXI_ERROR] = 1;
    expect_register(REG_STATUS, 32'h0);
    sticky_must_clear = '0;
  endtask

  task automatic run_invalidate();
    int keys [$];
    int fresh [$];
    int in_flight [$];
    int mark;
    int per_slice [SLICES];
    longint done_cycle;
    axi_out_of_order = 1;
    axi_interleave = 1;
    axi_latency_ns = 250;
    axi_latency_spread_ns = 200;
    program_bases(0);
    send_segment_paced(0, 250);
    wait_quiet();
    window_keys(keys, 2, 0, 2, 9, 0, 5);
    window_keys(keys, 2, 1, 0, 5, 0, 3);
    window_keys(keys, 3, 0, 18, 25, 0, 5);
    window_keys(keys, 3, 1, 8, 13, 0, 3);
    expect_fetched(keys, "windows of ref 2 and 3");

    // old pixels are read up to the invalidation, while new fills of ref 2 are in flight
    feeding = 1;
    fork
      feed_reads(3);
    join_none
    core_cycles(100);
    mark = ar_keys.size();
    send_segment(1);
    core_cycles(150);
    if (axi_idle()) begin
      fail("no fill in flight at the invalidation");
    end
    cfg_write(REG_BASE + 4, base_register(region_index(1, 2, 0)));
    cfg_write(REG_BASE + 5, base_register(region_index(1, 2, 1)));
    invalidate(7'h04, done_cycle);
    core_cycles(300);
    send_segment_paced(2, 250);
    feeding = 0;
    wait_reads_idle();
    wait_quiet();

    // tiles that were VALID before are fetched again only by allocations after INV_DONE
    foreach (ar_keys[i]) begin
      int key = ar_keys[i];
      if (key_ref(key) == 2 && ar_cycles[i] > done_cycle && key_tx(key) < 10) begin
        fresh.push_back(key);
      end
    end
    keys.delete();
    window_keys(keys, 2, 0, 2, 9, 0, 5);
    window_keys(keys, 2, 1, 0, 5, 0, 3);
    expect_fetched(fresh, "ref 2 fetched again");
    if (fresh.size() < keys.size()) begin
      fail($sformatf("only %0d of %0d tiles of ref 2 fetched again after the invalidation", fresh.size(),
                     keys.size()));
    end
    probe_slices(keys, per_slice, 1, "ref 2 after the invalidation");
    keys.delete();
    window_keys(keys, 3, 0, 18, 25, 0, 5);
    window_keys(keys, 3, 1, 8, 13, 0, 3);
    probe_slices(keys, per_slice, 1, "ref 3 beside the invalidation");

    // fills cancelled by the invalidation must never show their old pixels
    for (int i = mark; i < ar_keys.size(); i++) begin
      if (key_ref(ar_keys[i]) == 2 && key_tx(ar_keys[i]) >= 10) begin
        in_flight.push_back(ar_keys[i]);
      end
    end
    if (in_flight.size() == 0) begin
      fail("no fill of the second window of ref 2 was issued");
    end
    probe_slices(in_flight, per_slice, 0, "ref 2 tiles in flight at the invalidation");
    check_counters(0);

    // ref 1 keeps a tile in bank 0 of slice 0, and refs 2 to 6 each put a tile there that is cancelled
    // before its beats arrive. their rows reach the pool while all ports read that bank, and a dropped row
    // takes no bank cycle, so every read keeps its latency of 8
    invalidate(7'h7F, done_cycle);
    wait_quiet(100);
    axi_out_of_order = 0;
    axi_interleave = 0;
    axi_latency_ns = 80;
    axi_latency_spread_ns = 0;
    send_segment(3);
    wait_quiet(300);
    mark = ar_keys.size();
    axi_hold = 1;
    for (int segment = 4; segment <= 8; segment++) begin
      longint start = cycle;
      send_segment(segment);
      while (ar_keys.size() < mark + 3 * (segment - 3) && cycle - start < 1000) begin
        @(posedge core_clk);
      end
      core_cycles(20);
    end
    keys.delete();
    for (int i = mark; i < ar_keys.size(); i++) begin
      keys.push_back(ar_keys[i]);
    end
    for (int ref_index = 2; ref_index < REFS; ref_index++) begin
      axi_first_keys.push_back(tile_key(ref_index, 0, 476, 0));
      if (!(tile_key(ref_index, 0, 476, 0) inside {keys})) begin
        fail($sformatf("ref %0d tile (476, 0) was not fetched", ref_index));
      end
    end
    invalidate(7'h7C, done_cycle);
    exact_latency = '1;
    for (int n = 0; n < 300; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].push_back(make_read(1, 0, 16 * 476, n % 16, 1));
      end
    end
    core_cycles(30);
    axi_hold = 0;
    wait_reads_idle();
    exact_latency = '0;
    axi_first_keys.delete();
    wait_quiet(200);
    expect_tiles(keys, 0);
    check_counters(0);

    // a new tile of ref 2 fills bank 0 of slice 0 while ports 1 to 3 read one word of that bank. reads go first,
    // so after the first rows have been forced the rest of the tile waits in the pool, in places up to 15, and
    // ref 2 is invalidated while they wait. the waiting rows are then dropped, which takes no bank cycle, so
    // port 0, which reads the same word from INV_DONE on, keeps the latency of 8. the invalidation follows the
    // last beat by 12, 20 and 28 cycles
    for (int trial = 0; trial < 3; trial++) begin
      held_rows_invalidated(12 + 8 * trial);
    end
    check_counters(0);
  endtask

  function automatic bit fetched_since(int key, int first);
    for (int i = first; i < ar_keys.size(); i++) begin
      if (ar_keys[i] == key) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic held_rows_invalidated(input int delay);
    int key = tile_key(2, 0, 476, 0);
    int mark = ar_keys.size();
    longint done_cycle;
    longint start;
    realtime last_fetch;
    last_fetch = fetch_time.exists(key) ? fetch_time[key] : -1.0;
    axi_hold = 1;
    start = cycle;
    send_segment(4);
    while (!fetched_since(key, mark) && cycle - start < 1000) begin
      @(posedge core_clk);
    end
    if (!fetched_since(key, mark)) begin
      fail("ref 2 tile (476, 0) was not fetched again");
      axi_hold = 0;
      return;
    end
    for (int n = 0; n < 400; n++) begin
      for (int p = 1; p < PORTS; p++) begin
        port_queue[p].push_back(make_read(1, 0, 16 * 476, 0, 1));
      end
    end
    core_cycles(30);
    axi_hold = 0;
    start = cycle;
    while ((!fetch_time.exists(key) || fetch_time[key] == last_fetch) && cycle - start < 1000) begin
      @(posedge core_clk);
    end
    core_cycles(delay);
    invalidate(7'h04, done_cycle);
    exact_latency[0] = 1'b1;
    for (int n = 0; n < 120; n++) begin
      port_queue[0].push_back(make_read(1, 0, 16 * 476, 0, 1));
    end
    while (port_queue[0].size() > 0 || port_presenting[0] || port_expect[0].size() > 0) begin
      @(posedge core_clk);
    end
    exact_latency[0] = 1'b0;
    for (int p = 1; p < PORTS; p++) begin
      port_queue[p].delete();
    end
    wait_reads_idle();
    wait_quiet(100);
  endtask

  task automatic run_quota();
    int keys [$];
    int per_slice [SLICES];
    int first_window [int];
    int later_hits = 0;
    int mark;
    program_bases(0);
    set_quota(5, 2);
    send_segment_paced(0);
    wait_quiet(300);
    allowed_keys_of(keys, 5);
    foreach (keys[i]) begin
      first_window[keys[i]] = 1;
    end
    probe_slices(keys, per_slice, 0, "quota");
    for (int s = 0; s < SLICES; s++) begin
      if (per_slice[s] != 2 * BANKS) begin
        fail($sformatf("slice %0d holds %0d tiles of ref 5 with quota 2, expected %0d", s, per_slice[s], 2 * BANKS));
      end
    end
    mark = ar_keys.size();
    for (int segment = 1; segment <= 11; segment++) begin
      send_segment(segment);
      wait_quiet(250);
      if (segment == 6) begin
        mark = ar_keys.size();
      end
    end
    if (ars_of_ref_since(5, mark) == 0) begin
      fail("ref 5 at its quota stopped fetching while the window slid");
    end
    keys.delete();
    allowed_keys_of(keys, 5);
    probe_slices(keys, per_slice, 0, "quota after sliding");
    for (int s = 0; s < SLICES; s++) begin
      if (per_slice[s] != 2 * BANKS) begin
        fail($sformatf("slice %0d holds %0d tiles of ref 5 after sliding, expected %0d", s, per_slice[s], 2 * BANKS));
      end
    end
    foreach (keys[i]) begin
      if (!first_window.exists(keys[i]) && probe_hit[i]) begin
        later_hits++;
      end
    end
    if (later_hits == 0) begin
      fail("no tile of the slid window hits");
    end
    check_counters(1);
  endtask

  task automatic run_pending_scores();
    int first_keys [$];
    int keys [$];
    int per_slice [SLICES];
    int mark;
    longint done_cycle;
    axi_latency_ns = 700;
    program_bases(0);
    set_quota(0, 1);
    send_segment(0);
    wait_quiet(300);
    foreach (ar_keys[i]) begin
      first_keys.push_back(ar_keys[i]);
    end
    probe_slices(first_keys, per_slice, 1, "tiles filled while scores were added");
    for (int s = 0; s < SLICES; s++) begin
      if (per_slice[s] != BANKS) begin
        fail($sformatf("slice %0d holds %0d tiles of ref 0 at quota 1, expected %0d", s, per_slice[s], BANKS));
      end
    end

    // scores gathered while PENDING keep these tiles above the new weight for one superblock
    axi_latency_ns = 80;
    send_segment(1);
    send_segment(2);
    mark = ar_keys.size();
    wait_quiet(300);
    if (ar_keys.size() != mark) begin
      fail($sformatf("%0d tiles evicted one superblock after their fills, scores were lost",
                     ar_keys.size() - mark));
    end
    probe_slices(first_keys, per_slice, 1, "first window after one superblock");

    send_segment(3);
    send_segment(4);
    wait_quiet(300);
    if (ar_keys.size() == mark) begin
      fail("decayed tiles never gave way to the new window");
    end
    keys.delete();
    allowed_keys_of(keys, 0);
    probe_slices(keys, per_slice, 0, "after the later victims");
    for (int s = 0; s < SLICES; s++) begin
      if (per_slice[s] != BANKS) begin
        fail($sformatf("slice %0d holds %0d tiles of ref 0 after eviction, expected %0d", s, per_slice[s], BANKS));
      end
    end
    check_counters(1);

    // tiles (476, k) of ref 0 take bank k of slice 0 at quota 1. the second window scores rows 0 to 3 and
    // the third rows 4 to 6, so row 7 of the third finds 6 in banks 0 to 3 and 10 in banks 4 to 6.
    // rows 7 to 10 then replace rows 0 to 3 in bank order, and the tiles scored 10 stay
    invalidate(7'h01, done_cycle);
    wait_quiet(100);
    for (int segment = 5; segment <= 7; segment++) begin
      send_segment(segment);
      wait_quiet(300);
    end
    keys.delete();
    for (int ty = 4; ty <= 10; ty++) begin
      keys.push_back(tile_key(0, 0, 476, ty));
    end
    expect_tiles(keys, 1);
    keys.delete();
    for (int ty = 0; ty <= 3; ty++) begin
      keys.push_back(tile_key(0, 0, 476, ty));
    end
    keys.push_back(tile_key(0, 0, 476, 11));
    expect_tiles(keys, 0);
    check_counters(1);
  endtask

  task automatic run_protect();
    int keys [$];
    int protected_keys [$];
    int per_slice [SLICES];
    int mark;
    longint done_cycle;
    program_bases(0);
    set_quota(2, 1);
    set_quota(3, 1);
    cfg_write(REG_PROTECT, 32'hB);
    expect_register(REG_PROTECT, 32'hB);
    send_segment_paced(0);
    wait_quiet(300);
    allowed_keys_of(keys, 3);
    probe_slices(keys, per_slice, 1, "protected ref 3");
    for (int s = 0; s < SLICES; s++) begin
      if (per_slice[s] != BANKS) begin
        fail($sformatf("slice %0d holds %0d tiles of ref 3 at quota 1, expected %0d", s, per_slice[s], BANKS));
      end
    end
    foreach (keys[i]) begin
      if (probe_hit[i]) begin
        protected_keys.push_back(keys[i]);
      end
    end
    keys.delete();
    allowed_keys_of(keys, 2);
    probe_slices(keys, per_slice, 0, "ref 2");

    mark = ar_keys.size();
    for (int segment = 1; segment <= 6; segment++) begin
      send_segment(segment);
      wait_quiet(250);
    end
    if (ars_of_ref_since(3, mark) != 0) begin
      fail($sformatf("%0d fills of the protected ref 3 replaced its own tiles", ars_of_ref_since(3, mark)));
    end
    if (ars_of_ref_since(2, mark) == 0) begin
      fail("ref 2 at its quota stopped fetching while the window slid");
    end
    probe_slices(protected_keys, per_slice, 1, "protected tiles after sliding");
    keys.delete();
    allowed_keys_of(keys, 2);
    probe_slices(keys, per_slice, 0, "ref 2 after sliding");
    for (int s = 0; s < SLICES; s++) begin
      if (per_slice[s] != BANKS) begin
        fail($sformatf("slice %0d holds %0d tiles of ref 2 after sliding, expected %0d", s, per_slice[s], BANKS));
      end
    end

    // the directory fills with other references, whose decayed tiles tie with ref 3 at score 0
    mark = ar_keys.size();
    send_segment(7);
    for (int segment = 8; segment <= 23; segment++) begin
      send_segment(segment);
      wait_quiet(250);
    end
    if (ar_keys.size() < ENTRIES * SLICES + 64) begin
      fail($sformatf("only %0d fills in all, too few to force evictions", ar_keys.size()));
    end
    probe_slices(protected_keys, per_slice, 1, "protected tiles in a full directory");
    check_counters(1);

    // ref 4, protected at its full quota, takes every entry, and then no victim is left for ref 5
    invalidate(7'h7F, done_cycle);
    wait_quiet(100);
    cfg_write(REG_PROTECT, 32'hC);
    send_segment_paced(24, 40);
    wait_quiet(200);
    keys.delete();
    segment_keys(keys, 24, 4);
    probe_slices(keys, per_slice, 1, "ref 4 in the whole directory");
    for (int s = 0; s < SLICES; s++) begin
      if (per_slice[s] != ENTRIES) begin
        fail($sformatf("slice %0d holds %0d tiles of the protected ref 4, expected %0d", s, per_slice[s], ENTRIES));
      end
    end
    mark = ar_keys.size();
    send_segment_paced(25, 40);
    wait_quiet(200);
    if (ars_of_ref_since(5, mark) != 0) begin
      fail($sformatf("%0d fills of ref 5 evicted tiles of the protected ref 4", ars_of_ref_since(5, mark)));
    end
    probe_slices(keys, per_slice, 1, "protected ref 4 after ref 5");
    check_counters(1);
  endtask

  task automatic run_edges();
    int keys [$];
    int per_slice [SLICES];
    int corner;
    int mark;
    program_bases(0);
    for (int segment = 0; segment < 4; segment++) begin
      int mark = ar_keys.size();
      send_segment_paced(segment);
      wait_quiet(300);
      keys.delete();
      for (int i = mark; i < ar_keys.size(); i++) begin
        keys.push_back(ar_keys[i]);
      end
      probe_slices(keys, per_slice, 1, $sformatf("edges segment %0d", segment));
      if (segment == 3) begin
        keys.delete();
        segment_keys(keys, 3, 0);
        expect_fetched(keys, "window of the kept above vector");
      end
    end

    // rows at and beyond the frame edges
    for (int level = 0; level < 2; level++) begin
      int width = 16 * tiles_x(level);
      int height = 16 * tiles_y(level);
      corner = tile_key(0, level, tiles_x(level) - 1, tiles_y(level) - 1);
      port_queue[0].push_back(make_read(0, level, width - 16, height - 1,
                                        fetch_state.exists(corner) && fetch_state[corner] == 1));
      port_queue[1].push_back(make_read(0, level, width - 15, height - 1));
      port_queue[2].push_back(make_read(0, level, width - 16, height));
      port_queue[3].push_back(make_read(0, level, 8191, 8191));
      port_queue[0].push_back(make_read(1, level, 0, height));
      port_queue[1].push_back(make_read(1, level, width, 0));
      port_queue[2].push_back(make_read(0, level, 0, 0));
      port_queue[3].push_back(make_read(1, level, width - 20, height - 16));
    end
    for (int n = 0; n < 200; n++) begin
      int level = $urandom % 2;
      int ref_index = $urandom % 2;
      int x = $urandom % 2 == 0 ? $urandom % 160 : 16 * tiles_x(level) - 160 + $urandom % 160;
      int y = $urandom % 2 == 0 ? $urandom % 96 : 16 * tiles_y(level) - 96 + $urandom % 112;
      port_queue[n % PORTS].push_back(make_read(ref_index, level, x, y));
    end
    wait_reads_idle();

    // projections over every collocated distance; the directory overflows, so hits are not required
    mark = ar_keys.size();
    send_segment(4);
    wait_quiet(300);
    keys.delete();
    for (int i = mark; i < ar_keys.size(); i++) begin
      keys.push_back(ar_keys[i]);
    end
    probe_slices(keys, per_slice, 0, "edges segment 4");
    check_counters(1);
  endtask

  task automatic run_config();
    logic [31:0] data;
    logic [31:0] value;
    longint done_cycle;

    // reset values
    for (int address = 0; address <= 8'h26; address++) begin
      expect_register(address, address >= REG_QUOTA && address < REG_QUOTA + REFS ? 32'd16 : 32'd0);
    end
    expect_register(8'h7F, 32'd0);
    expect_register(8'hFF, 32'd0);

    // each write is read back by the next word
    for (int address = 0; address < 14; address++) begin
      value = 32'h9E37_79B9 * (address + 1);
      cfg_write(address, value);
      expect_register(address, value);
    end
    for (int r = 0; r < REFS; r++) begin
      cfg_write(REG_QUOTA + r, 32'(r * 3));
    end
    for (int r = 0; r < REFS; r++) begin
      expect_register(REG_QUOTA + r, 32'(r * 3));
    end
    cfg_write(REG_QUOTA, 32'd17);
    expect_register(REG_QUOTA, 32'd17);
    cfg_write(REG_PROTECT, 32'hD);
    expect_register(REG_PROTECT, 32'hD);
    cfg_write(REG_PROTECT, 32'h0);
    cfg_write(REG_FINE_PASS, 32'hF);
    cfg_write(REG_FILLS_ISSUED, 32'h55);
    cfg_write(8'h30, 32'h1234);
    expect_register(REG_FINE_PASS, 32'h0);
    expect_register(REG_FILLS_ISSUED, 32'h0);
    expect_register(8'h30, 32'h0);
    expect_register(REG_PROTECT, 32'h0);

    // fine pass from search-pass packets
    send_segment(0);
    wait_stream_sent();
    core_cycles(40);
    expect_register(REG_FINE_PASS, 32'hB);
    send_segment(1);
    wait_stream_sent();
    core_cycles(40);
    expect_register(REG_FINE_PASS, 32'h0);
    send_segment(2);
    wait_stream_sent();
    core_cycles(40);
    expect_register(REG_FINE_PASS, 32'hE);

    // bad packets and write-one-to-clear
    sticky_must_clear = 8'hFF;
    expect_register(REG_STATUS, 32'h0);
    sticky_must_clear = '0;
    stream_push(64'h0);
    stream_push(64'h9000_0000_0000_0001);
    stream_push(64'hF123_4567_89AB_CDEF);
    cfg_read(REG_STATUS, data);
    if (data !== 32'h2) begin
      fail($sformatf("STATUS %h after bad packets, expected 2", data));
    end
    if (!sticky_seen[STICKY_BAD_PACKET]) begin
      fail("status packet after a bad packet lacks BAD_PACKET");
    end
    sticky_must_set[STICKY_BAD_PACKET] = 1;
    cfg_write(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h2);
    sticky_must_set = '0;
    cfg_write(REG_STATUS, 32'h2);
    sticky_must_clear = 8'hFF;
    expect_register(REG_STATUS, 32'h0);

    // invalidation of an empty directory
    invalidate(7'h7F, done_cycle);
    invalidate(7'h15, done_cycle);

    // status backpressure: every answer arrives, in stream order across both packet types
    stat_hold = 1;
    for (int n = 0; n < 24; n++) begin
      stream_push(pkt_cfg_read(n % 3 == 0 ? REG_QUOTA + 1 : REG_PROTECT));
      if (n % 5 == 2) begin
        stream_push(pkt_invalidate(7'(1 << (n % 7))));
      end
    end
    core_cycles(200);
    if (stream_queue.size() == 0) begin
      fail("24 reads were taken while the status stream was stalled");
    end
    stat_hold = 0;
    stat_throttle = 1;
    wait_stream_sent();
    core_cycles(200);
    stat_throttle = 0;
    if (status_queue.size() != 0) begin
      fail($sformatf("%0d status answers lost", status_queue.size()));
    end
    for (int n = read_sequence - 24; n < read_sequence; n++) begin
      int index = n - (read_sequence - 24);
      value = index % 3 == 0 ? 32'd3 : 32'd0;
      if (!read_answer.exists(n) || read_answer[n] !== value) begin
        fail($sformatf("stalled read %0d answered %h, expected %h", index, read_answer[n], value));
      end
    end

    // reads of an empty directory miss
    program_bases(0);
    random_reads(0, 20, 0, 0, 20, 0, 10, 10, 5);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < port_queue[p].size(); i++) begin
        port_queue[p][i].must_miss = 1;
      end
    end
    wait_reads_idle();
    isolated_reads(0, 0, 0, 0, 0);
    sticky_must_clear = '0;
    check_counters(1);
  endtask

  // each superblock allocates one tile of every footprint row, so from an empty directory every row is fetched
  task automatic expect_rows_fetched(input int keys[$], input string what);
    int per_slice [SLICES];
    bit row_fetched [int];
    int missing = 0;
    foreach (keys[i]) begin
      int row = keys[i] & ~(9'h1FF << 9);
      row_fetched[row] = (row_fetched.exists(row) && row_fetched[row]) || tile_fetched(keys[i]);
    end
    foreach (row_fetched[row]) begin
      if (!row_fetched[row]) begin
        missing++;
        $display("%t %s: no tile of ref %0d level %0d row %0d fetched", $realtime, what, key_ref(row), key_level(row),
                 key_ty(row));
      end
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d of %0d footprint rows without a fetched tile", what, missing, row_fetched.size()));
    end
    probe_slices(keys, per_slice, 1, what);
  endtask

  // a core reset while the beats of the reads in flight are held back and requests are still crossing
  task automatic core_reset_beats_held(input int segment, input int restart, input int generation);
    int keys [$];
    int mark = ar_keys.size();
    longint start = cycle;
    axi_hold = 1;
    send_segment(segment);
    while (ar_keys.size() < mark + 3 && cycle - start < 2000) begin
      @(posedge core_clk);
    end
    repeat (4) @(posedge noc_clk);
    #0.3;
    core_rst_n = 1'b0;
    forget_core_state();
    if (!core_reset_draining()) begin
      fail("no read outstanding at the core reset");
    end
    $display("%t core reset with %0d reads outstanding and their beats held", $realtime, axi_reads.size());
    core_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(4);
    out_of_reset = 1;

    // the new footprint waits for the old beats
    program_bases(generation);
    send_segment(restart);
    core_cycles(300);
    axi_hold = 0;
    wait_quiet(300);
    for (int r = 0; r < REFS; r++) begin
      segment_keys(keys, restart, r);
    end
    expect_rows_fetched(keys, "footprint after the core reset with beats held");
    check_counters(1);
  endtask

  // the block is quiet at the reset, and only the bases programmed after it may appear in an AR
  task automatic short_core_reset(input int segment, input int generation, input int width_ps, input int lead_ps,
                                  input int offset_ps);
    int keys [$];
    for (int r = 0; r < REFS; r++) begin
      segment_keys(keys, segment, r);
    end
    foreach (keys[i]) begin
      fetch_state.delete(keys[i]);
    end
    wait_quiet(100);
    core_reset_pulse(width_ps, lead_ps, offset_ps);
    region_known.delete();
    allowed.delete();
    core_cycles(6);
    out_of_reset = 1;

    program_bases(generation);
    send_segment(segment);
    wait_quiet(300);
    $display("%t %0d ARs after the core reset", $realtime, ar_count);
    expect_rows_fetched(keys, $sformatf("segment %0d after a core reset of %0d ps", segment, width_ps));
    check_counters(1);
  endtask

  // waits until an AR has been presented at an edge without being accepted, at least four edges from now
  task automatic wait_ar_waiting();
    longint start = noc_cycle;
    repeat (4) @(negedge noc_clk);
    while (!ar_waiting && noc_cycle - start < 4000) begin
      @(negedge noc_clk);
    end
    if (!ar_waiting) begin
      fail("no AR presented with axi_arready low");
    end
  endtask

  // noc resets while an AR waits for axi_arready: from between two edges, shorter than a period, and with
  // noc_clk stopped
  task automatic noc_resets_ar_waiting(input int segment);
    logic [31:0] errors_before;
    logic [31:0] data;
    longint done_cycle;
    invalidate(7'h7F, done_cycle);
    cfg_read(REG_FILL_ERRORS, errors_before);
    axi_arready_percent = 0;
    send_segment(segment);

    wait_ar_waiting();
    @(posedge noc_clk);
    #0.3 noc_rst_n = 1'b0;
    repeat (3) @(posedge noc_clk);
    #0.3 noc_rst_n = 1'b1;

    wait_ar_waiting();
    @(posedge noc_clk);
    #0.1 noc_rst_n = 1'b0;
    #0.35 noc_rst_n = 1'b1;

    wait_ar_waiting();
    @(negedge noc_clk);
    #0.05 noc_rst_n = 1'b0;
    #0.35 noc_rst_n = 1'b1;

    // the clock stops low, so that no edge clears axi_arvalid
    wait_ar_waiting();
    @(negedge noc_clk);
    noc_clock_stopped = 1;
    #0.7 noc_rst_n = 1'b0;
    for (int n = 0; n < 16; n++) begin
      #0.25;
      if (axi_arvalid !== 1'b0) begin
        fail("axi_arvalid during noc reset with noc_clk stopped");
        break;
      end
    end
    noc_clock_stopped = 0;
    repeat (3) @(posedge noc_clk);
    @(negedge noc_clk);
    noc_rst_n = 1'b1;

    axi_arready_percent = 100;
    wait_quiet(300);
    cfg_read(REG_STATUS, data);
    if (!data[STICKY_NOC_RESET]) begin
      fail($sformatf("STATUS %h lacks NOC_RESET after noc resets with an AR waiting", data));
    end
    cfg_read(REG_FILL_ERRORS, data);
    if (data < errors_before + 4) begin
      fail($sformatf("FILL_ERRORS rose from %0d to %0d over four noc resets with an AR waiting", errors_before,
                     data));
    end
    cfg_write(REG_STATUS, 32'h8);
  endtask

  // a fresh footprint of ref 1 from an empty directory, with every AR accepted and its beats held. the request FIFO
  // is then empty, and both of its pointers stand at the fills issued since the last noc reset
  task automatic hold_fills(input int segment);
    int keys [$];
    int mark;
    longint done_cycle;
    longint start;

    // the fills that earlier runs issued depend on the simulator's event order, so the pointers can land
    // on 0; the reads then complete and the segment is fetched once more
    for (int attempt = 0; attempt < 3; attempt++) begin
      mark = ar_keys.size();
      invalidate(7'h7F, done_cycle);
      segment_keys(keys, segment, 1);
      foreach (keys[i]) begin
        fetch_state.delete(keys[i]);
      end
      axi_hold = 1;
      send_segment(segment);
      wait_stream_sent();
      start = cycle;
      while ((ar_keys.size() == mark || cycle - last_ar_cycle < 40 || ar_waiting) && cycle - start < 3000) begin
        @(posedge core_clk);
      end
      if (ar_keys.size() == mark) begin
        fail($sformatf("segment %0d issued no fill", segment));
      end else if (ar_keys.size() - mark >= ROB_SLOTS) begin
        fail($sformatf("segment %0d issued %0d fills, so more may wait for a reorder slot", segment,
                       ar_keys.size() - mark));
      end
      $display("%t %0d fills held, request FIFO pointers at %0d", $realtime, ar_keys.size() - mark,
               (ar_keys.size() - noc_reset_ar_mark) % (2 * REQUEST_DEPTH));
      if ((ar_keys.size() - noc_reset_ar_mark) % (2 * REQUEST_DEPTH) != 0) begin
        return;
      end
      axi_hold = 0;
      wait_quiet(100);
    end
    fail($sformatf("request FIFO pointers at 0 after %0d fills since the last noc reset",
                   ar_keys.size() - noc_reset_ar_mark));
  endtask

  function automatic longint edge_distance(longint time_ps, longint edge_ps, longint half_ps);
    longint offset = (time_ps - edge_ps) % half_ps;
    if (offset < 0) begin
      offset += half_ps;
    end
    return offset < half_ps - offset ? offset : half_ps - offset;
  endfunction

  // a noc reset of width_ps from noc_offset_ps after a noc edge and core_offset_ps after a core edge, give or take
  // 3 ps, with the held beats released lead noc cycles before it. the two clocks take up to 417 noc cycles to
  // return to a phase, so the reset is placed 100 to 520 noc cycles ahead, by when every held read is due. both
  // ends of the reset keep 8 ps from every clock edge, because a gate-level run without delays would race there
  task automatic noc_reset_between_edges(input int width_ps, input int noc_offset_ps, input int core_offset_ps,
                                         input int lead);
    longint core_ps;
    longint core_half_ps;
    longint noc_ps;
    longint noc_half_ps;
    longint start_ps = -1;
    int edges;
    @(posedge core_clk);
    core_ps = time_ps();
    @(posedge core_clk);
    core_half_ps = (time_ps() - core_ps) / 2;
    core_ps = time_ps();
    @(posedge noc_clk);
    noc_ps = time_ps();
    @(posedge noc_clk);
    noc_half_ps = (time_ps() - noc_ps) / 2;
    noc_ps = time_ps();

    for (int n = lead + 100; n < lead + 520; n++) begin
      longint candidate = noc_ps + 2 * noc_half_ps * n + noc_offset_ps;
      longint error = (candidate - core_ps - core_offset_ps) % (2 * core_half_ps);
      if (error < 0) begin
        error += 2 * core_half_ps;
      end
      if ((error <= 3 || error >= 2 * core_half_ps - 3) &&
          edge_distance(candidate, noc_ps, noc_half_ps) >= 8 && edge_distance(candidate, core_ps, core_half_ps) >= 8 &&
          edge_distance(candidate + width_ps, noc_ps, noc_half_ps) >= 8 &&
          edge_distance(candidate + width_ps, core_ps, core_half_ps) >= 8) begin
        start_ps = candidate;
        edges = n;
        break;
      end
    end
    if (start_ps < 0) begin
      fail($sformatf("no place for a noc reset of %0d ps at %0d ps after a noc edge and %0d ps after a core edge",
                     width_ps, noc_offset_ps, core_offset_ps));
      return;
    end

    repeat (edges - lead) @(posedge noc_clk);
    axi_hold = 0;
    #(real'(start_ps - time_ps()) / 1000.0);
    $display("%t noc reset of %0d ps from %0d ps after a noc edge and %0d ps after a core edge, %0d reads outstanding",
             $realtime, width_ps, noc_offset_ps, (start_ps - core_ps) % (2 * core_half_ps), axi_reads.size());
    noc_rst_n = 1'b0;
    #(real'(width_ps) / 1000.0);
    noc_rst_n = 1'b1;
  endtask

  task automatic read_fill_counts(output logic [31:0] counts [3]);
    cfg_read(REG_FILLS_ISSUED, counts[0]);
    cfg_read(REG_FILLS_DONE, counts[1]);
    cfg_read(REG_FILL_ERRORS, counts[2]);
  endtask

  // after a noc reset during hold_fills. the frames of the old bases are forgotten at once, so that an AR for a
  // request written before the reset fails, and then a fresh footprint is fetched under new bases and read back.
  // every fill since hold_fills was either installed or retired, so the counters add up
  task automatic recover_from_noc_reset(input int segment, input int generation, input int ars_before,
                                        input logic [31:0] counts_before [3], input string what);
    int keys [$];
    int ars_at_reset = ar_keys.size();
    int mark;
    longint done_cycle;
    logic [31:0] data;
    logic [31:0] counts [3];
    for (int r = 0; r < REFS; r++) begin
      for (int l = 0; l < 2; l++) begin
        region_known.delete(region_index(generation - 1, r, l));
      end
    end
    axi_hold = 0;
    wait_quiet(100);
    if (ar_keys.size() != ars_at_reset) begin
      fail($sformatf("%s: %0d ARs after the reset with no new footprint", what, ar_keys.size() - ars_at_reset));
    end
    cfg_read(REG_STATUS, data);
    if (!data[STICKY_NOC_RESET]) begin
      fail($sformatf("%s: STATUS %h lacks NOC_RESET", what, data));
    end
    cfg_write(REG_STATUS, 32'h8);

    program_bases(generation);
    invalidate(7'h7F, done_cycle);
    segment_keys(keys, segment, 1);
    foreach (keys[i]) begin
      fetch_state.delete(keys[i]);
    end
    mark = ar_keys.size();
    send_segment(segment);
    wait_quiet(100);
    if (ar_keys.size() == mark) begin
      fail($sformatf("%s: no fill after the reset", what));
    end
    expect_rows_fetched(keys, what);

    read_fill_counts(counts);
    for (int i = 0; i < 3; i++) begin
      counts[i] -= counts_before[i];
    end
    if (counts[0] != 32'(ar_keys.size() - ars_before)) begin
      fail($sformatf("%s: FILLS_ISSUED rose by %0d over %0d ARs", what, counts[0], ar_keys.size() - ars_before));
    end
    if (counts[2] == 0) begin
      fail($sformatf("%s: no fill retired by the reset", what));
    end
    if (counts[1] + counts[2] != counts[0]) begin
      fail($sformatf("%s: %0d fills issued, %0d done and %0d retired", what, counts[0], counts[1], counts[2]));
    end
  endtask

  // noc resets of one and two noc periods with core_clk at 5 ns, so that the noc side leaves the reset long
  // before the core side has cleared its write pointer. each comes while fills are crossing
  task automatic short_noc_resets(input int segment, input int generation);
    logic [31:0] counts [3];
    int ars_before;
    for (int length = 1; length <= 2; length++) begin
      program_bases(generation + length - 1);
      read_fill_counts(counts);
      ars_before = ar_keys.size();
      hold_fills(segment);

      // the held reads fall due before core_clk slows down
      core_cycles(150);

      core_period_ns = 5.0;
      core_cycles(4);
      axi_hold = 0;
      core_cycles(2);
      @(posedge core_clk);
      @(negedge noc_clk);
      noc_rst_n = 1'b0;
      repeat (length) @(negedge noc_clk);
      noc_rst_n = 1'b1;
      recover_from_noc_reset(segment, generation + length, ars_before, counts,
                             $sformatf("noc reset of %0d ns with core_clk at 5 ns", length));
      core_period_ns = 0.8333;
      core_cycles(4);
    end
  endtask

  // noc resets of about 100 ps, 350 ps and 1 ns at the rated clocks, at eight phases, each while fills are crossing.
  // the noc side leaves a reset earliest against the core side when it starts just after a core edge and ends
  // late in a noc period, so the last three phases lie there. their beats also run longer first, so that more
  // slots have been released twice and an old request would pass the release check of the noc side.
  // segments 6, 7 and 8 fill 7, 9 and 6 tiles, and in this order the request FIFO pointers stand at 2, 4, 5, 6
  // and 7 at the resets
  task automatic noc_reset_sweep(input int generation);
    int widths [3] = '{100, 350, 1000};
    int noc_offsets [8] = '{20, 130, 240, 350, 460, 580, 640, 800};
    int core_offsets [8] = '{430, 640, 230, 520, 330, 20, 20, 20};
    int leads [8] = '{12, 20, 28, 36, 43, 43, 43, 43};
    int segments [8] = '{7, 7, 8, 8, 6, 6, 8, 8};
    logic [31:0] counts [3];
    int ars_before;
    program_bases(generation);
    foreach (widths[w]) begin
      for (int phase = 0; phase < 8; phase++) begin
        int segment = segments[phase];
        int noc_offset = noc_offsets[phase];
        int core_offset = core_offsets[phase];
        read_fill_counts(counts);
        ars_before = ar_keys.size();
        hold_fills(segment);
        noc_reset_between_edges(widths[w], noc_offset, core_offset, leads[phase]);
        generation++;
        recover_from_noc_reset(segment, generation, ars_before, counts,
                               $sformatf("noc reset of %0d ps at phase %0d", widths[w], phase));
      end
    end
  endtask

  task automatic run_core_reset();
    int offsets [8] = '{70, 95, 120, 140, 158, 75, 110, 158};
    int keys [$];
    int per_slice [SLICES];
    int mark;
    axi_out_of_order = 1;
    axi_latency_ns = 200;
    axi_latency_spread_ns = 100;
    program_bases(0);
    send_segment(0);
    core_cycles(300);
    random_reads(1, 200, 0, 2, 9, 0, 5, 5, 3);
    core_cycles(60);

    // the reset lands while footprint rows of the repeated window still find missing tiles
    send_segment(0);
    wait_stream_sent();
    core_cycles(12);
    if (axi_idle()) begin
      fail("no fill in flight at the core reset");
    end
    core_reset(12);
    mark = ar_keys.size();

    // the first cycle after reset already presents requests
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 16; n++) begin
        port_queue[p].push_back(make_read(1, n % 2, 40 + 16 * n, 8 + p, 0, 1));
      end
    end
    out_of_reset = 1;
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_QUOTA + 1, 32'd16);
    expect_register(REG_BASE + 2, 32'h0);
    wait_reads_idle();
    core_cycles(400);
    if (ar_keys.size() != mark) begin
      fail($sformatf("%0d fills issued after the core reset with no footprint sent", ar_keys.size() - mark));
    end

    mark = ar_keys.size();
    program_bases(0);
    send_segment_paced(1);
    wait_quiet(300);
    for (int i = mark; i < ar_keys.size(); i++) begin
      keys.push_back(ar_keys[i]);
    end
    if (keys.size() == 0) begin
      fail("no fill after the core reset");
    end
    probe_slices(keys, per_slice, 1, "after core reset");
    keys.delete();
    segment_keys(keys, 1, 1);
    expect_fetched(keys, "footprint after the core reset");
    check_counters(1, 0);

    core_reset_beats_held(2, 3, 1);

    // resets of 30 ps and 120 ps between the edges of both clocks, at several phases
    foreach (offsets[n]) begin
      short_core_reset(4 + n, 2 + n, n < 5 ? 30 : 120, n < 5 ? 60 : 145, offsets[n]);
    end
  endtask

  task automatic run_noc_reset();
    int keys [$];
    int unsure [int];
    int per_slice [SLICES];
    int mark;
    longint dropped_before;
    realtime reset_time;
    logic [31:0] data;
    axi_latency_ns = 200;
    axi_latency_spread_ns = 100;
    axi_out_of_order = 1;
    program_bases(0);
    send_segment(0);
    core_cycles(300);
    random_reads(1, 300, 0, 2, 9, 0, 5, 5, 3);
    core_cycles(60);
    if (axi_idle()) begin
      fail("no fill in flight at the noc reset");
    end
    dropped_before = dropped_count;
    reset_time = $realtime;
    noc_reset(16);
    if (dropped_count == dropped_before) begin
      fail("the noc reset found no read to discard");
    end
    foreach (fetch_time[key]) begin
      if (fetch_time[key] > reset_time - 150.0) begin
        unsure[key] = 1;
      end
    end
    random_reads(1, 100, 0, 2, 9, 0, 5, 5, 3);
    wait_quiet(300);
    sticky_must_set[STICKY_NOC_RESET] = 1;
    cfg_read(REG_STATUS, data);
    if (!data[STICKY_NOC_RESET]) begin
      fail($sformatf("STATUS %h lacks NOC_RESET after a noc reset", data));
    end
    cfg_read(REG_FILL_ERRORS, data);
    if (data == 0) begin
      fail("no fill retired by the noc reset");
    end

    send_segment_paced(1);
    wait_quiet(300);
    allowed_keys_of(keys, 1);
    foreach (keys[i]) begin
      if (unsure.exists(keys[i]) && fetch_time[keys[i]] < reset_time) begin
        fetch_state[keys[i]] = 3;
      end
    end
    probe_slices(keys, per_slice, 1, "after noc reset");
    cfg_write(REG_STATUS, 32'h8);
    sticky_must_set = '0;
    sticky_must_clear[STICKY_NOC_RESET] = 1;
    expect_register(REG_STATUS, 32'h0);
    sticky_must_clear = '0;

    // with test_mode high the noc side follows noc_rst_n directly, and fills still run
    test_mode = 1'b1;
    noc_reset(4);
    sticky_must_set[STICKY_NOC_RESET] = 1;
    mark = ar_keys.size();
    send_segment_paced(2);
    wait_quiet(300);
    keys.delete();
    for (int i = mark; i < ar_keys.size(); i++) begin
      keys.push_back(ar_keys[i]);
    end
    if (keys.size() == 0) begin
      fail("no fill in test mode");
    end
    probe_slices(keys, per_slice, 1, "test mode");
    cfg_write(REG_STATUS, 32'h8);
    sticky_must_set = '0;
    test_mode = 1'b0;

    noc_resets_ar_waiting(3);

    // every read is due by the time its beats are released
    axi_latency_ns = 80;
    axi_latency_spread_ns = 40;
    short_noc_resets(8, 1);
    noc_reset_sweep(3);
    check_counters(0, 0);
  endtask

  // watchdog
  initial begin
    #(80us);
    // a drawn seed takes under 5 us
    if (test_name == "workload") begin
      #(seed_count * 5us);
    end
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("seeds=%d", seed_count));
    void'($value$plusargs("first_seed=%d", first_seed));
    void'($value$plusargs("read_floor=%d", read_floor));
    void'($value$plusargs("fill_ceiling=%f", fill_ceiling));
    void'($urandom(test_name.len() * 7919 + 17));
    load_cases();
    start_run();
    case (test_name)
      "workload": run_throughput(1);
      "independent": run_throughput(0);
      "conflict": run_conflict();
      "axi_order": run_axi_order();
      "invalidate": run_invalidate();
      "quota": run_quota();
      "core_reset": run_core_reset();
      "noc_reset": run_noc_reset();
      "pending_scores": run_pending_scores();
      "protect": run_protect();
      "config": run_config();
      "edges": run_edges();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet(50);
    finish_run();
  end

  // a noc reset between two edges. declared last, so that the random sequence of every other process is kept
  always @(negedge noc_rst_n) begin
    axi_port_reset();
    noc_reset_ar_mark = ar_keys.size();
    axi_rvalid <= 1'b0;
    axi_arready <= 1'b0;
  end

endmodule
