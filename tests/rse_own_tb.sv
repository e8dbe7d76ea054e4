// Testbench of the project's own RTL checks: unknown outputs and the targets
// that sign-off does not measure
`timescale 1ns / 100fs

module rse_own_tb;

  localparam int LANES = 4;
  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime RESET_NS = 40.0;
  localparam int IDLE_CYCLES = 400;
  localparam int WORDS = 131072;
  localparam int PAGES = 1024;
  localparam int REQUESTS_MAX = 256;
  localparam int COMMANDS_MAX = 1024;
  localparam int BEATS_MAX = 65536;

  // Clocks. The first reg_clk edge comes 10.5 ns into the reset, so a reset
  // of the specification's 40 ns sees only the three edges that it needs.
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #10.5;
    forever begin
      reg_clk = 1'b1;
      #5;
      reg_clk = 1'b0;
      #5;
    end
  end

  // The time step of 100 fs keeps the half period of 555.5 ps exact, so that
  // cycles can be counted from the time.
  function automatic int core_cycle();
    return $rtoi($realtime / CORE_PERIOD);
  endfunction

  // Ports, inputs at their idle values
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [511:0] cmd_data = '0;
  logic         rec_tvalid;
  logic         rec_tready = 1'b1;
  logic [255:0] rec_tdata;
  logic [1:0]   rec_tid;
  logic [1:0]   rec_tuser;
  logic         rec_tlast;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [1:0]   axi_arid;
  logic [43:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [1:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic         csr_error;
  logic [15:0]  scan_out;

  rse #(
    .LANES (LANES)
  ) dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tid     (rec_tid),
    .rec_tuser   (rec_tuser),
    .rec_tlast   (rec_tlast),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .csr_error   (csr_error),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  string test_name;
  int    failures = 0;

  // ------------------------------------------------------------------
  // Unknown outputs
  // ------------------------------------------------------------------

  // Handshake, sideband and status outputs are checked in every cycle,
  // payloads while their valid is high. csr_rdata is cleared by the
  // register-side reset, so it is checked in every cycle too.
  localparam int SIGNALS = 19;

  bit      checking = 1'b0;
  int      unknowns = 0;
  int      checks = 0;
  string   signal_name [SIGNALS];
  int      unknown_count [SIGNALS];
  realtime unknown_first [SIGNALS];
  realtime unknown_last [SIGNALS];

  initial begin
    for (int signal = 0; signal < SIGNALS; signal++)
      unknown_count[signal] = 0;
  end

  // Narrower values are zero extended on the way in
  task automatic report(int signal, string name, logic [511:0] value, int width);
    string bits;
    checks++;
    signal_name[signal] = name;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknown_count[signal] == 0) begin
        bits = $sformatf("%b", value);
        $display("UNKNOWN at %0.3f ns: %s = %0d'b%s", $realtime, name, width, bits.substr(512 - width, 511));
        unknown_first[signal] = $realtime;
      end
      unknown_count[signal]++;
      unknown_last[signal] = $realtime;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      report(0, "cmd_ready", cmd_ready, 1);
      report(1, "rec_tvalid", rec_tvalid, 1);
      report(2, "rec_tid", rec_tid, 2);
      report(3, "rec_tuser", rec_tuser, 2);
      report(4, "rec_tlast", rec_tlast, 1);
      report(5, "axi_arvalid", axi_arvalid, 1);
      report(6, "axi_rready", axi_rready, 1);
      report(7, "scan_out", scan_out, 16);
      if (rec_tvalid === 1'b1)
        report(8, "rec_tdata", rec_tdata, 256);
      if (axi_arvalid === 1'b1) begin
        report(9, "axi_arid", axi_arid, 2);
        report(10, "axi_araddr", axi_araddr, 44);
        report(11, "axi_arlen", axi_arlen, 8);
        report(12, "axi_arsize", axi_arsize, 3);
        report(13, "axi_arburst", axi_arburst, 2);
        report(14, "axi_arcache", axi_arcache, 4);
        report(15, "axi_arprot", axi_arprot, 3);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      report(16, "csr_ack", csr_ack, 1);
      report(17, "csr_error", csr_error, 1);
      report(18, "csr_rdata", csr_rdata, 32);
    end
  end

  function automatic bit unknowns_summary();
    for (int signal = 0; signal < SIGNALS; signal++)
      if (unknown_count[signal] > 0)
        $display("unknown: %s in %0d checks from %0.3f to %0.3f ns", signal_name[signal], unknown_count[signal],
                 unknown_first[signal], unknown_last[signal]);
    $display("%0d output checks, %0d unknown", checks, unknowns);
    return unknowns == 0 && checks > 0;
  endfunction

  // ------------------------------------------------------------------
  // Memory with a fixed read latency, beats in order, reset with the core
  // ------------------------------------------------------------------

  logic [255:0] memory [WORDS];
  int           latency = 100;
  logic [1:0]   request_id [REQUESTS_MAX];
  logic [43:0]  request_addr [REQUESTS_MAX];
  logic [7:0]   request_len [REQUESTS_MAX];
  longint       request_due [REQUESTS_MAX];
  int           request_head = 0;
  int           request_tail = 0;
  int           next_beat = 0;

  always @(posedge core_clk) begin
    int head;
    if (!core_rst_n) begin
      request_head = 0;
      request_tail = 0;
      next_beat    = 0;
      axi_rvalid <= 1'b0;
      axi_rlast  <= 1'b0;
    end else if (axi_arvalid === 1'b1 && axi_arready) begin
      if (request_tail - request_head == REQUESTS_MAX) begin
        failures++;
        $display("FAIL: more than %0d reads outstanding", REQUESTS_MAX);
      end
      request_id[request_tail % REQUESTS_MAX]   = axi_arid;
      request_addr[request_tail % REQUESTS_MAX] = axi_araddr;
      request_len[request_tail % REQUESTS_MAX]  = axi_arlen;
      request_due[request_tail % REQUESTS_MAX]  = core_cycle() + latency;
      request_tail++;
    end

    if (core_rst_n && (!axi_rvalid || axi_rready === 1'b1)) begin
      head = request_head % REQUESTS_MAX;
      if (request_head < request_tail && request_due[head] <= core_cycle()) begin
        axi_rvalid <= 1'b1;
        axi_rid    <= request_id[head];
        axi_rlast  <= next_beat == int'(request_len[head]);
        if (request_addr[head][43:12] >= PAGES) begin
          axi_rdata <= '0;
          axi_rresp <= 2'b11;
        end else begin
          axi_rdata <= memory[int'(request_addr[head] >> 5) + next_beat];
          axi_rresp <= 2'b00;
        end
        if (next_beat == int'(request_len[head])) begin
          request_head++;
          next_beat = 0;
        end else begin
          next_beat++;
        end
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast  <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Command port and record port
  // ------------------------------------------------------------------

  logic [511:0] commands [COMMANDS_MAX];
  int           command_head = 0;
  int           command_tail = 0;

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready === 1'b1)
      command_head++;
    if (core_rst_n && command_head < command_tail) begin
      cmd_valid <= 1'b1;
      cmd_data  <= commands[command_head % COMMANDS_MAX];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data  <= '0;
    end
  end

  // Case data. Each record packet is matched to its scan by its tag and
  // compared beat by beat with the reference model's beats.
  logic [35:0]  roots [4];
  logic [511:0] scans [COMMANDS_MAX];
  logic [3:0]   phases [COMMANDS_MAX];
  logic [257:0] expected [BEATS_MAX];
  logic [31:0]  counts [4];
  int           scan_count;
  int           scan_first_beat [COMMANDS_MAX];
  int           scan_of_tag [65536];
  int           lane_scan [LANES];
  int           lane_beat [LANES];
  int           status_beats = 0;
  int           record_beats = 0;
  int           status_cycle = 0;

  always @(posedge core_clk) begin
    int lane;
    int tag;
    if (checking && rec_tvalid === 1'b1 && rec_tready) begin
      lane = int'(rec_tid);
      tag  = int'(rec_tdata[255:240]);
      if (lane_scan[lane] < 0) begin
        lane_scan[lane] = scan_of_tag[tag];
        lane_beat[lane] = 0;
      end
      if (lane_scan[lane] < 0) begin
        failures++;
        $display("FAIL: record beat with tag %h, which no scan of the case has", tag);
      end else if ({rec_tuser, rec_tdata} !== expected[scan_first_beat[lane_scan[lane]] + lane_beat[lane]]) begin
        failures++;
        if (failures < 10)
          $display("FAIL: scan %0d beat %0d is %h %h, expected %h", lane_scan[lane], lane_beat[lane], rec_tuser,
                   rec_tdata, expected[scan_first_beat[lane_scan[lane]] + lane_beat[lane]]);
      end
      lane_beat[lane]++;
      if (rec_tuser[0] === 1'b1) begin
        lane_scan[lane] = -1;
        status_beats++;
        status_cycle = core_cycle();
      end else begin
        record_beats++;
      end
    end
  end

  task automatic load_case(string case_dir);
    int beat;
    for (int word = 0; word < WORDS; word++)
      memory[word] = '0;
    for (int scan = 0; scan < COMMANDS_MAX; scan++) begin
      scans[scan]  = 'x;
      phases[scan] = 'x;
    end
    $readmemh({case_dir, "/memory.hex"}, memory);
    $readmemh({case_dir, "/roots.hex"}, roots);
    $readmemh({case_dir, "/scans.hex"}, scans);
    $readmemh({case_dir, "/expect.hex"}, expected);
    $readmemh({case_dir, "/counts.hex"}, counts);
    scan_count = int'(counts[0]);
    if (scan_count <= 0 || scan_count > COMMANDS_MAX || counts[1] == 0 || counts[1] > BEATS_MAX) begin
      $display("FAIL: case %s could not be read", case_dir);
      $finish;
    end
    for (int tag = 0; tag < 65536; tag++)
      scan_of_tag[tag] = -1;
    beat = 0;
    for (int scan = 0; scan < scan_count; scan++) begin
      scan_first_beat[scan] = beat;
      scan_of_tag[int'(scans[scan][447:432])] = scan;
      while (beat < int'(counts[1]) && expected[beat][256] !== 1'b1)
        beat++;
      beat++;
    end
    if (beat != int'(counts[1])) begin
      $display("FAIL: %s/expect.hex has %0d beats, the scans end at %0d", case_dir, counts[1], beat);
      $finish;
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_scan[lane] = -1;
    $display("case %s: %0d scans", case_dir, scan_count);
  endtask

  task automatic start_scan(int scan);
    commands[command_tail % COMMANDS_MAX] = scans[scan];
    command_tail++;
  endtask

  task automatic wait_done(int status_target, int timeout);
    for (int cycle = 0; cycle < timeout && status_beats < status_target; cycle++)
      @(posedge core_clk);
    if (status_beats < status_target) begin
      $display("FAIL: %0d of %0d status beats within %0d cycles", status_beats, status_target, timeout);
      failures++;
      if (test_name == "targets")
        targets_summary();
      else
        four_state_summary();
      $finish;
    end
    repeat (8) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  task automatic register(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    @(posedge reg_clk);
    csr_write <= write;
    csr_addr  <= addr;
    csr_wdata <= wdata;
    csr_req   <= 1'b1;
    do @(posedge reg_clk); while (csr_ack !== 1'b1);
    rdata = csr_rdata;
    error = csr_error;
    csr_req <= 1'b0;
    do @(posedge reg_clk); while (csr_ack !== 1'b0);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    register(1'b0, addr, '0, data, error);
    if (data !== value || error !== 1'b0) begin
      failures++;
      $display("FAIL: register 0x%02h reads %h, error %b, expected %h", addr, data, error, value);
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    register(1'b1, addr, value, data, error);
    if (error !== 1'b0) begin
      failures++;
      $display("FAIL: register write 0x%02h refused", addr);
    end
  endtask

  task automatic program_roots();
    for (int tree = 0; tree < 4; tree++) begin
      write_register(8'h0C, 32'(roots[tree][35:32]));
      write_register(8'h10 + 8'(4 * tree), roots[tree][31:0]);
    end
    expect_register(8'h10, roots[0][31:0]);
    expect_register(8'h20, 32'(roots[0][35:32]));
    write_register(8'h04, 32'h3);
    write_register(8'h04, 32'h1);
  endtask

  // ------------------------------------------------------------------
  // Lane monitors: buffer writes and decoded words
  // ------------------------------------------------------------------

  // A fill word waits from the edge at which its beat lands until a write at
  // the macro pins takes it or the staging drops it. While a word waits, every
  // cycle must take a staged word (a write or a drop) or read the ring at the
  // macro pins (ce high, we low), because ring reads may go ahead of the
  // staging's writes. A cycle that does neither is a skipped cycle.
  longint buffer_waiting [LANES];
  longint buffer_served [LANES];
  longint buffer_served_stage [LANES];
  longint buffer_served_read [LANES];
  longint buffer_reads [LANES];
  longint buffer_writes [LANES];
  longint buffer_discards [LANES];
  longint words_decoded [LANES];
  bit     window_open = 1'b0;
  longint window_decoded [LANES];
  longint window_writes [LANES];
  longint window_full [LANES];
  int     write_first [LANES];
  int     write_last [LANES];
  int     decode_first [LANES];
  int     decode_last [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_monitor
    int backlog = 0;

    initial begin
      buffer_waiting[lane] = 0;
      buffer_served[lane]  = 0;
      buffer_served_stage[lane] = 0;
      buffer_served_read[lane] = 0;
      buffer_reads[lane]   = 0;
      buffer_writes[lane]  = 0;
      buffer_discards[lane] = 0;
      words_decoded[lane]  = 0;
    end

    always @(posedge dut.g_lane[lane].lane_clk) begin
      bit write;
      bit read;
      bit discard;
      if (checking) begin
        write = dut.g_lane[lane].u_lane.u_buf.u_ram.ce_in === 1'b1 && dut.g_lane[lane].u_lane.u_buf.u_ram.we_in === 1'b1;
        read = dut.g_lane[lane].u_lane.u_buf.u_ram.ce_in === 1'b1 && dut.g_lane[lane].u_lane.u_buf.u_ram.we_in === 1'b0;
        discard = !write && dut.g_lane[lane].u_lane.stage_pop === 1'b1;

        // Port use while a word waits
        if (backlog > 0) begin
          buffer_waiting[lane]++;
          if (write || discard) begin
            buffer_served[lane]++;
            buffer_served_stage[lane]++;
          end else if (read) begin
            buffer_served[lane]++;
            buffer_served_read[lane]++;
          end
        end
        if (read)
          buffer_reads[lane]++;
        if (write)
          buffer_writes[lane]++;
        if (discard)
          buffer_discards[lane]++;
        if (write || discard)
          backlog--;
        if (backlog < 0) begin
          failures++;
          if (failures <= 20)
            $display("FAIL: lane %0d wrote or dropped a word that never arrived, at %0.3f ns", lane, $realtime);
          backlog = 0;
        end
        if (dut.g_lane[lane].u_lane.beat_valid === 1'b1)
          backlog += 2;
        if (dut.g_lane[lane].u_lane.word_go === 1'b1)
          words_decoded[lane]++;

        if (window_open && write) begin
          if (write_first[lane] < 0)
            write_first[lane] = core_cycle();
          write_last[lane] = core_cycle();
          window_writes[lane]++;
        end
        if (window_open && dut.g_lane[lane].u_lane.word_go === 1'b1) begin
          if (decode_first[lane] < 0)
            decode_first[lane] = core_cycle();
          decode_last[lane] = core_cycle();
          window_decoded[lane]++;
        end
        if (window_open && dut.g_lane[lane].u_lane.queue_count === 3'd4)
          window_full[lane]++;
      end
    end
  end

  task automatic open_window();
    for (int lane = 0; lane < LANES; lane++) begin
      window_decoded[lane] = 0;
      window_writes[lane]  = 0;
      window_full[lane]    = 0;
      write_first[lane]    = -1;
      write_last[lane]     = -1;
      decode_first[lane]   = -1;
      decode_last[lane]    = -1;
    end
    window_open = 1'b1;
  endtask

  // Ring credits. A lane asks for a burst only while at least four of its
  // 256 ring words are free, counting every word granted and not yet fetched
  // by the word stage, or new beats overwrite words still to be decoded. The
  // count takes the fetch pointer alone, because a word read from the macro
  // has left the ring.
  int ring_words_most [LANES];
  int ring_credit_faults = 0;

  // The same count while a ring read is in flight, taken only in the phase
  // that brings the rings to their limit at read latency 250. The lane then
  // counts its held words from the read's address instead of fetch_ptr.
  bit ring_read_open = 1'b0;
  int ring_read_words_most [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ring_monitor
    initial ring_words_most[lane] = 0;
    initial ring_read_words_most[lane] = 0;

    always @(posedge dut.g_lane[lane].lane_clk) begin
      logic [9:0] unfetched;
      bit fault;
      if (checking && dut.core_rst_n_sync === 1'b1) begin
        unfetched = dut.g_lane[lane].u_lane.alloc_ptr - dut.g_lane[lane].u_lane.fetch_ptr;
        if (int'(unfetched) > ring_words_most[lane])
          ring_words_most[lane] = int'(unfetched);
        if (ring_read_open && dut.g_lane[lane].u_lane.read_valid === 1'b1
            && int'(unfetched) > ring_read_words_most[lane])
          ring_read_words_most[lane] = int'(unfetched);
        fault = 1'b0;
        if (dut.fill_valid[lane] === 1'b1 && unfetched > 10'd252) begin
          fault = 1'b1;
          if (ring_credit_faults < 5)
            $display("FAIL: lane %0d asks for a burst with %0d ring words granted and not fetched, at %0.3f ns",
                     lane, unfetched, $realtime);
        end else if (unfetched > 10'd256) begin
          fault = 1'b1;
          if (ring_credit_faults < 5)
            $display("FAIL: lane %0d has %0d ring words granted and not fetched, at %0.3f ns", lane, unfetched,
                     $realtime);
        end
        if (fault) begin
          ring_credit_faults++;
          failures++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Read port sharing
  // ------------------------------------------------------------------

  // Each lane's open leaf bursts are counted from its own handshakes. A burst
  // opens at the edge that completes its grant and closes at the edge that
  // sends the second of its two beats, dropped beats included. A node read
  // stays open from its request to its last beat. A lane has run dry while
  // it streams a scan, its next word has not arrived, no entry waits on its
  // record queue and the queue is empty. A lane's port_shared must be high
  // exactly while the descent has a node read requested or open or another
  // lane has bursts open and ran dry one sample earlier, since the lane
  // registers that state before the fill unit does. It is checked once that
  // condition has held for SHARE_STEADY samples, because the fill unit
  // registers the flag.
  //
  // A grant is counted one sample after its handshake, at the edge where it
  // takes effect, as beat_valid already is. Where one lane's last burst closes
  // in the cycle that grants another lane, no burst is open in that cycle and
  // the flag correctly drops for one cycle.
  localparam int SHARE_STEADY = 2;

  int     bursts_open [LANES];
  bit     beat_second [LANES];
  bit     burst_granted [LANES];
  int     node_reads_open = 0;
  bit     node_granted = 1'b0;
  bit     share_expected [LANES];
  logic [LANES-1:0] lane_dry;
  bit     dry_before [LANES];
  longint dry_samples = 0;
  int     share_steady [LANES];
  longint share_checks [2];
  int     share_wrong = 0;
  int     share_count_errors = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dry
    assign lane_dry[lane] = dut.g_lane[lane].u_lane.state === 2'd1
                          && dut.g_lane[lane].u_lane.arrive_ptr === dut.g_lane[lane].u_lane.fetch_ptr
                          && dut.g_lane[lane].u_lane.queue_count === 3'd0
                          && dut.g_lane[lane].u_lane.freeze === 1'b0
                          && dut.g_lane[lane].u_lane.flush === 1'b0
                          && dut.g_lane[lane].u_lane.fetch_index[8] === 1'b0;
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      dry_before[lane]     = 1'b0;
      bursts_open[lane]    = 0;
      beat_second[lane]    = 1'b0;
      burst_granted[lane]  = 1'b0;
      share_expected[lane] = 1'b0;
      share_steady[lane]   = 0;
    end
    share_checks = '{0, 0};
  end

  always @(negedge core_clk) begin
    bit expected;
    int others_open;
    if (!checking || dut.core_rst_n_sync !== 1'b1) begin
      node_reads_open = 0;
      node_granted    = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bursts_open[lane]   = 0;
        beat_second[lane]   = 1'b0;
        burst_granted[lane] = 1'b0;
        share_steady[lane]  = 0;
        dry_before[lane]    = 1'b0;
      end
    end else begin
      // Reads opened and closed
      if (node_granted)
        node_reads_open++;
      node_granted = dut.node_ar_valid === 1'b1 && dut.node_ar_ready === 1'b1;
      if (dut.node_r_valid === 1'b1 && dut.node_r_last === 1'b1)
        node_reads_open--;
      if (node_reads_open < 0) begin
        share_count_errors++;
        failures++;
        if (share_count_errors <= 5)
          $display("FAIL: the descent's node read closed without a request, at %0.3f ns", $realtime);
        node_reads_open = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (burst_granted[lane])
          bursts_open[lane]++;
        burst_granted[lane] = dut.fill_valid[lane] === 1'b1 && dut.fill_ready[lane] === 1'b1;
        if (dut.beat_valid[lane] === 1'b1) begin
          if (beat_second[lane])
            bursts_open[lane]--;
          beat_second[lane] = ~beat_second[lane];
        end
        if (bursts_open[lane] < 0) begin
          share_count_errors++;
          failures++;
          if (share_count_errors <= 5)
            $display("FAIL: lane %0d closed a burst that was never granted, at %0.3f ns", lane, $realtime);
          bursts_open[lane] = 0;
        end
      end

      // Expected flag per lane
      for (int lane = 0; lane < LANES; lane++) begin
        others_open = 0;
        for (int other = 0; other < LANES; other++)
          if (other != lane && dry_before[other])
            others_open += bursts_open[other];
        expected = dut.node_ar_valid === 1'b1 || node_reads_open > 0 || others_open > 0;
        if (share_steady[lane] > 0 && expected == share_expected[lane]) begin
          share_steady[lane]++;
        end else begin
          share_expected[lane] = expected;
          share_steady[lane]   = 1;
        end
        if (share_steady[lane] >= SHARE_STEADY) begin
          share_checks[expected]++;
          if (dut.port_shared[lane] !== expected) begin
            share_wrong++;
            failures++;
            if (share_wrong <= 5)
              $display("FAIL: lane %0d port_shared %b at %0.3f ns, %b expected for %0d cycles (%0d node, %0d leaf reads of dry lanes)",
                       lane, dut.port_shared[lane], $realtime, expected, share_steady[lane], node_reads_open,
                       others_open);
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        dry_before[lane] = lane_dry[lane];
        if (lane_dry[lane])
          dry_samples++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Burst spacing of lanes that are behind
  // ------------------------------------------------------------------

  // A lane is behind while 64 or more words have arrived in its ring and not
  // been fetched by its word stage. That is taken from the lane's arrive_ptr
  // and fetch_ptr, not from its fill_behind flag, so a wrong flag is caught as
  // well. Leaf bursts are counted at the AR handshake and matched to lanes in
  // grant order, which the AR queue keeps. Two bursts of one lane that is
  // behind in every cycle from the first to the second must be at least
  // BEHIND_SPACING cycles apart. The fill unit grants from pointers that are
  // three cycles older than the handshake, which still lies in that window.
  // axi_arready stays high here, so every handshake follows its grant by the
  // same delay. A test that stalls it would have to time the grants instead.
  localparam logic [9:0] BEHIND_WORDS = 10'd64;
  localparam int BEHIND_SPACING = 16;

  logic [LANES-1:0] lane_behind;
  logic [37:0]      grant_address [$];
  int               grant_lane [$];
  bit               behind_window [LANES];
  bit               behind_before [LANES];
  int               behind_phases [LANES];
  int               behind_bursts [LANES];
  longint           behind_cycle = 0;
  longint           burst_last [LANES];
  int               behind_spacing_least = -1;
  int               behind_close = 0;
  int               burst_match_errors = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_behind
    logic [9:0] lag;

    assign lag = dut.g_lane[lane].u_lane.arrive_ptr - dut.g_lane[lane].u_lane.fetch_ptr;
    assign lane_behind[lane] = !lag[9] && lag >= BEHIND_WORDS;
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      behind_phases[lane] = 0;
      behind_bursts[lane] = 0;
    end
  end

  always @(negedge core_clk) begin
    int burst_lane;
    int spacing;
    logic [37:0] address;

    // Counted here, because core_cycle() can round down at a falling edge
    behind_cycle++;

    if (!checking || dut.core_rst_n_sync !== 1'b1) begin
      grant_address.delete();
      grant_lane.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        burst_last[lane]    = -1;
        behind_window[lane] = 1'b0;
        behind_before[lane] = 1'b0;
      end
    end else begin
      // Grants, in order
      for (int lane = 0; lane < LANES; lane++)
        if (dut.fill_valid[lane] === 1'b1 && dut.fill_ready[lane] === 1'b1) begin
          grant_address.push_back({dut.fill_page[lane], dut.fill_burst[lane]});
          grant_lane.push_back(lane);
        end

      // Leaf burst at the AR port
      burst_lane = -1;
      if (axi_arvalid === 1'b1 && axi_arready && axi_arid === 2'd0) begin
        if (grant_lane.size() == 0) begin
          burst_match_errors++;
          failures++;
          if (burst_match_errors <= 5)
            $display("FAIL: leaf burst at %h with no lane granted, at %0.3f ns", axi_araddr, $realtime);
        end else begin
          address    = grant_address.pop_front();
          burst_lane = grant_lane.pop_front();
          if (axi_araddr !== {address, 6'd0}) begin
            burst_match_errors++;
            failures++;
            if (burst_match_errors <= 5)
              $display("FAIL: leaf burst at %h where lane %0d was granted %h, at %0.3f ns", axi_araddr, burst_lane,
                       {address, 6'd0}, $realtime);
          end
        end
      end

      // Spacing per lane
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_behind[lane] && !behind_before[lane])
          behind_phases[lane]++;
        behind_before[lane] = lane_behind[lane];
        if (!lane_behind[lane])
          behind_window[lane] = 1'b0;
        if (burst_lane == lane) begin
          if (behind_window[lane]) begin
            spacing = int'(behind_cycle - burst_last[lane]);
            behind_bursts[lane]++;
            if (behind_spacing_least < 0 || spacing < behind_spacing_least)
              behind_spacing_least = spacing;
            if (spacing < BEHIND_SPACING) begin
              behind_close++;
              failures++;
              if (behind_close <= 5)
                $display("FAIL: lane %0d, behind, got leaf bursts %0d cycles apart, the second at %h at %0.3f ns",
                         lane, spacing, axi_araddr, $realtime);
            end
          end
          burst_last[lane]    = behind_cycle;
          behind_window[lane] = lane_behind[lane];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Descent monitors: child select and cycles per cached level
  // ------------------------------------------------------------------

  function automatic logic [63:0] key_order(input logic [63:0] stored);
    for (int b = 0; b < 8; b++)
      key_order[63-8*b -: 8] = stored[8*b +: 8];
  endfunction

  // The child taken is the smallest j below n with separator j at or above
  // the prefix, or n if there is none. Row 0 holds separators 0 to 6 behind
  // the header, row 1 separators 7 to 14.
  function automatic int child_of_row(input logic [511:0] row, input int row_number, input int count,
                                      input logic [63:0] prefix);
    int child;
    int separator;
    logic [63:0] stored;
    child = (row_number == 0 && count > 7) ? -1 : count;
    for (int slot = 7; slot >= (row_number == 0 ? 1 : 0); slot--) begin
      separator = row_number == 0 ? slot - 1 : slot + 7;
      stored    = row >> (64 * slot);
      if (separator < count && key_order(stored) >= prefix)
        child = separator;
    end
    return child;
  endfunction

  // Row reads at the pins of u_sep0, which shares its address and read
  // enable with the other separator macros
  int     rows_checked [2];
  int     rows_wrong [2];
  int     levels_cached = 0;
  int     level_cycles_worst = 0;
  int     level_histogram [16];
  int     level_start = -1;
  bit     level_fetched = 1'b0;
  bit     read_pending = 1'b0;
  bit     read_row = 1'b0;
  int     row_count = 0;
  int     expected_child = -1;
  bit     check_child = 1'b0;
  int     check_row = 0;

  initial begin
    for (int cycles = 0; cycles < 16; cycles++)
      level_histogram[cycles] = 0;
    rows_checked = '{0, 0};
    rows_wrong   = '{0, 0};
  end

  task automatic level_end(int cycle);
    int cycles;
    if (level_start >= 0 && !level_fetched) begin
      cycles = cycle - level_start;
      levels_cached++;
      level_histogram[cycles < 15 ? cycles : 15]++;
      if (cycles > level_cycles_worst)
        level_cycles_worst = cycles;
    end
    level_start   = -1;
    level_fetched = 1'b0;
  endtask

  always @(posedge dut.descent_clk) begin
    logic [511:0] row;
    bit row0_read;
    if (checking) begin
      // The child select registered at this edge, from the row that came out
      // of the macros in the cycle before it. Row 0 comes out in the cycle
      // after its read, row 1 in the cycle after that.
      if (read_pending) begin
        row = dut.u_descent.u_cache.sep_rdata;
        if (read_row == 1'b0) begin
          row_count      = int'(row[47:40]);
          expected_child = child_of_row(row, 0, row_count, dut.u_descent.prefix);
          check_child    = 1'b1;
          check_row      = 0;
        end else if (dut.u_descent.hit === 1'b1 && dut.u_descent.row0_decides === 1'b0) begin
          expected_child = child_of_row(row, 1, row_count, dut.u_descent.prefix);
          check_child    = 1'b1;
          check_row      = 1;
        end
      end

      // Level boundaries: a row 0 read starts a level, the descent's response
      // ends the last one, and a node fetch marks a level as not cached
      row0_read = dut.u_descent.u_cache.u_sep0.u_ram.ce_in === 1'b1 && dut.u_descent.u_cache.u_sep0.u_ram.we_in === 1'b0
                  && dut.u_descent.u_cache.u_sep0.u_ram.addr_in[0] === 1'b0;
      if (row0_read) begin
        level_end(core_cycle());
        level_start = core_cycle();
      end
      if (dut.u_descent.node_ar_valid === 1'b1 && dut.u_descent.node_ar_ready === 1'b1)
        level_fetched = 1'b1;
      if (dut.u_descent.resp_valid === 1'b1 && level_start >= 0)
        level_end(core_cycle());

      read_pending = dut.u_descent.u_cache.u_sep0.u_ram.ce_in === 1'b1 && dut.u_descent.u_cache.u_sep0.u_ram.we_in === 1'b0;
      read_row     = dut.u_descent.u_cache.u_sep0.u_ram.addr_in[0];
    end
  end

  // Checked after the edge, once the registers hold what it took in. A row 0
  // that does not decide leaves the child to row 1, and a miss is not judged.
  always @(negedge dut.descent_clk) begin
    int child;
    if (check_child && dut.u_descent.hit === 1'b1) begin
      check_child = 1'b0;
      if (check_row == 0) begin
        child = dut.u_descent.row0_decides ? int'(dut.u_descent.child) : -1;
      end else begin
        child = dut.u_descent.use_saved ? 7 : 8 + int'(dut.u_descent.child);
      end
      rows_checked[check_row]++;
      if (child != expected_child) begin
        rows_wrong[check_row]++;
        if (rows_wrong[check_row] <= 5)
          $display("FAIL: row %0d at %0.3f ns: child select %0d registered, the separators give %0d", check_row,
                   $realtime, child, expected_child);
      end
    end
    check_child = 1'b0;
  end

  // ------------------------------------------------------------------
  // Descent clock gate
  // ------------------------------------------------------------------

  // The enable must be low from the third idle cycle of the descent on. No
  // port shows a gate left open, so sign-off's bench cannot see it, and the
  // check is made here. Idle means the core out of reset, scan off, no
  // request accepted and still unanswered, and the request, response,
  // invalidate and node read valids all low.
  int gate_outstanding = 0;
  int gate_idle = 0;
  int gate_checks = 0;
  int gate_open = 0;

  always @(negedge core_clk) begin
    if (!checking || dut.core_rst_n_sync !== 1'b1 || dut.scan_en !== 1'b0 || dut.scan_mode !== 1'b0) begin
      gate_outstanding = 0;
      gate_idle = 0;
    end else begin
      if (dut.u_descent.req_valid === 1'b1 && dut.u_descent.req_ready === 1'b1)
        gate_outstanding++;
      if (dut.u_descent.resp_valid === 1'b1)
        gate_outstanding--;

      if (gate_outstanding == 0 && dut.u_descent.req_valid === 1'b0 && dut.u_descent.resp_valid === 1'b0
          && dut.u_descent.cache_invalidate === 1'b0 && dut.u_descent.node_ar_valid === 1'b0
          && dut.u_descent.node_r_valid === 1'b0)
        gate_idle++;
      else
        gate_idle = 0;

      if (gate_idle >= 3) begin
        gate_checks++;
        if (dut.u_descent.clk_req !== 1'b0) begin
          gate_open++;
          failures++;
          if (gate_open <= 5)
            $display("FAIL: descent clock enable %b in idle cycle %0d at %0.3f ns (core cycle %0d)",
                     dut.u_descent.clk_req, gate_idle, $realtime, core_cycle());
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  real figure_alone_write = -1.0;
  real figure_alone_decode = -1.0;
  int  lanes_alone = 0;
  real figure_record_write = -1.0;
  real figure_record_decode = -1.0;
  int  record_decoded = 0;
  int  record_cycles = 0;
  int  lanes_record = 0;
  int  status_base = 0;

  task automatic test_four_state(int scan);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    expect_register(8'h00, 32'h5253_4501);
    program_roots();
    start_scan(scan);
    wait_done(1, 20000);
    $display("scan %0d: %0d records", scan, record_beats);
    expect_register(8'h30, 32'd1);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    four_state_summary();
  endtask

  task automatic four_state_summary();
    checking = 1'b0;
    if (unknowns_summary() && failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown outputs, %0d other failures", unknowns, failures);
  endtask

  // One scan on an idle engine, with the words that its lane wrote and
  // decoded from the first to the last of each
  task automatic lane_alone(input int scan, input string what, output int lanes_ran, output int writes,
                            output int write_cycles, output int decoded, output int decode_cycles);
    int target;
    lanes_ran = 0;
    open_window();
    start_scan(scan);
    target = status_beats + 1;
    wait_done(target, 100000);
    window_open = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (write_first[lane] >= 0) begin
        writes        = int'(window_writes[lane]);
        write_cycles  = write_last[lane] - write_first[lane] + 1;
        decoded       = int'(window_decoded[lane]);
        decode_cycles = decode_last[lane] - decode_first[lane] + 1;
        $display("lane %0d alone, %s: %0d words written in %0d cycles, %0d decoded in %0d cycles", lane, what,
                 writes, write_cycles, decoded, decode_cycles);
        lanes_ran++;
      end
  endtask

  // Record port stops in the stalled phase
  localparam int RECORD_STOP_FIRST = 1500;
  localparam int RECORD_STOP = 100;
  localparam int RECORD_GO = 40;
  localparam int RECORD_SPELLS = 30;

  // Ring reads at the credit limit. RING_LEAD lets the first timed burst set
  // the window, and RING_GO covers two round trips, so that the window is
  // whole again before the next stop.
  localparam int RING_LATENCY = 250;
  localparam int RING_LEAD = 600;
  localparam int RING_STOP = 30;
  localparam int RING_GO = 570;
  localparam int RING_SPELLS = 4;

  // Each lane in turn runs the record-bound scan alone, with the lanes below
  // it taken by short scans first. At read latency 250 its window is the
  // whole ring, and a short record-port stop puts it behind its staging, so
  // that it reads its ring back while it asks for bursts at the limit.
  task automatic ring_reads(int record_scan, int short_scan);
    int target;
    int latency_before;
    latency_before = latency;
    latency = RING_LATENCY;
    ring_read_open = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int below = 0; below < lane; below++)
        start_scan(short_scan);
      start_scan(record_scan);
      target = status_beats + lane + 1;
      repeat (RING_LEAD) @(posedge core_clk);

      for (int spell = 0; spell < RING_SPELLS; spell++) begin
        rec_tready <= 1'b0;
        repeat (RING_STOP) @(posedge core_clk);
        rec_tready <= 1'b1;
        repeat (RING_GO) @(posedge core_clk);
      end
      wait_done(target, 50000);
    end
    ring_read_open = 1'b0;
    latency = latency_before;
  endtask

  task automatic test_targets();
    int alone;
    int record_alone;
    int level_first;
    int streaming;
    int sending;
    int target;
    int first_cycle;
    int records;
    longint full_cycles;
    int writes;
    int write_cycles;
    int decoded;
    int decode_cycles;

    // One fill-bound scan alone over 48 leaves, one record-bound scan alone
    // over 12 leaves, then all fill-bound scans together, all record-bound
    // scans together, and these again with the record port stopped in spells
    alone = -1;
    record_alone = -1;
    level_first = -1;
    streaming = 0;
    sending = 0;
    for (int scan = 0; scan < scan_count; scan++) begin
      if (phases[scan] == 4'd0) begin
        if (alone < 0)
          alone = scan;
        streaming++;
      end
      if (phases[scan] == 4'd1) begin
        if (record_alone < 0)
          record_alone = scan;
        sending++;
      end
      if (phases[scan] == 4'd2 && level_first < 0)
        level_first = scan;
    end
    if (alone < 0 || record_alone < 0 || level_first < 0) begin
      $display("FAIL: the case lacks fill-bound, record-bound or level scans");
      failures++;
      return;
    end
    lane_alone(alone, "fill-bound", lanes_alone, writes, write_cycles, decoded, decode_cycles);
    figure_alone_write  = real'(writes) / write_cycles;
    figure_alone_decode = real'(decoded) / decode_cycles;

    // Every entry is a record here and rec_tready stays high, so the lane
    // must decode as it sends.
    lane_alone(record_alone, "record-bound", lanes_record, writes, write_cycles, record_decoded, record_cycles);
    figure_record_write  = real'(writes) / write_cycles;
    figure_record_decode = real'(record_decoded) / record_cycles;

    for (int scan = 0; scan < scan_count; scan++)
      if (phases[scan] == 4'd0)
        start_scan(scan);
    target = status_beats + streaming;
    wait_done(target, 200000);

    // Four lanes share the record port here, so their record queues fill and
    // the assertions inside the lanes see the decide stage held on a full queue.
    records = record_beats;
    first_cycle = core_cycle();
    open_window();
    for (int scan = 0; scan < scan_count; scan++)
      if (phases[scan] == 4'd1)
        start_scan(scan);
    target = status_beats + sending;
    wait_done(target, 200000);
    window_open = 1'b0;
    full_cycles = 0;
    for (int lane = 0; lane < LANES; lane++)
      full_cycles += window_full[lane];
    $display("record-bound scans together: %0d scans, %0d records in %0d cycles, %0d lane cycles with a full record queue",
             sending, record_beats - records, status_cycle - first_cycle, full_cycles);

    // The same scans with the record port stopped, so that every lane's ring
    // fills to its credit limit and is then read back while bursts are still
    // granted. The first stop fills the rings from empty. A later stop of
    // RECORD_STOP cycles refills what RECORD_GO cycles of records took, so
    // each spell ends with full rings.
    for (int scan = 0; scan < scan_count; scan++)
      if (phases[scan] == 4'd1)
        start_scan(scan);
    target = status_beats + sending;
    rec_tready <= 1'b0;
    repeat (RECORD_STOP_FIRST) @(posedge core_clk);
    for (int spell = 0; spell < RECORD_SPELLS; spell++) begin
      rec_tready <= 1'b1;
      repeat (RECORD_GO) @(posedge core_clk);
      rec_tready <= 1'b0;
      repeat (RECORD_STOP) @(posedge core_clk);
    end
    rec_tready <= 1'b1;
    wait_done(target, 200000);

    // Descents: the level phase's pairs one at a time, the second of a pair
    // finding every level cached
    for (int scan = 0; scan < scan_count; scan++)
      if (phases[scan] == 4'd2) begin
        start_scan(scan);
        target = status_beats + 1;
        wait_done(target, 50000);
      end

    // Ring reads at the credit limit, each lane in turn
    ring_reads(record_alone, level_first);
  endtask

  task automatic test_descents();
    int target;
    // Every scan of the case twice, four at a time: varied children, then
    // the same walks from the cache
    for (int round = 0; round < 2; round++) begin
      for (int scan = 0; scan < scan_count; scan++) begin
        while (status_beats + 4 <= (round * scan_count) + scan + status_base)
          @(posedge core_clk);
        start_scan(scan);
      end
      target = status_base + (round + 1) * scan_count;
      wait_done(target, 400000);
    end
  endtask

  initial begin
    string case_dir;
    int scan;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("RTL CHECK FAIL: no +test=NAME");
      $finish;
    end

    // Both resets at the specification's length, clocks running
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    checking   = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    if (test_name == "four_state") begin
      if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("scan=%d", scan)) begin
        $display("FOUR-STATE FAIL: +case=DIR and +scan=N are needed");
        $finish;
      end
      latency = 20;
      load_case(case_dir);
      test_four_state(scan);
    end else if (test_name == "targets") begin
      latency = 100;
      load_case("tests/cases/workload");
      $readmemh("tests/cases/workload/phases.hex", phases);
      expect_register(8'h00, 32'h5253_4501);
      program_roots();
      test_targets();
      load_case("tests/cases/basic");
      program_roots();
      status_base = status_beats;
      test_descents();
      targets_summary();
    end else begin
      $display("RTL CHECK FAIL: unknown test %s", test_name);
    end
    $finish;
  end

  task automatic targets_summary();
    bit pass;
    real rate;
    real worst_rate;
    longint skipped;
    int bursts_behind;
    int worst_words;
    pass = failures == 0;

    // Buffer use while a fill word waits
    worst_rate = 2.0;
    skipped = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      rate = buffer_waiting[lane] > 0 ? real'(buffer_served[lane]) / buffer_waiting[lane] : 0.0;
      skipped += buffer_waiting[lane] - buffer_served[lane];
      $display("lane %0d: %0d buffer writes, %0d buffer reads, %0d dropped words, %0d words decoded", lane,
               buffer_writes[lane], buffer_reads[lane], buffer_discards[lane], words_decoded[lane]);
      $display("lane %0d: %0d cycles with a fill word waiting, served in %0d (%0d writing or dropping, %0d reading the ring), skipped %0d",
               lane, buffer_waiting[lane], buffer_served[lane], buffer_served_stage[lane], buffer_served_read[lane],
               buffer_waiting[lane] - buffer_served[lane]);
      if (rate < worst_rate)
        worst_rate = rate;
    end
    $display("FIGURE buffer_served_per_waiting_cycle %0.5f", worst_rate);
    $display("FIGURE buffer_skipped_cycles %0d", skipped);
    if (worst_rate != 1.0 || skipped != 0) begin
      $display("MISS: a lane neither wrote, dropped nor read a buffer word in a cycle with a fill word waiting");
      pass = 1'b0;
    end

    // A lane streaming 48 leaves alone, where only the lane limits the rate
    $display("FIGURE lane_alone_write_rate %0.5f", figure_alone_write);
    $display("FIGURE lane_alone_decode_rate %0.5f", figure_alone_decode);
    if (lanes_alone != 1 || figure_alone_write != 1.0 || figure_alone_decode != 1.0) begin
      $display("MISS: a lane streaming alone took less than one word per cycle (%0d lanes ran)", lanes_alone);
      pass = 1'b0;
    end

    // A lane alone that sends a record for every entry. The leaf bound's
    // slack (132 cycles for 128) is the most allowed.
    $display("FIGURE record_lane_write_rate %0.5f", figure_record_write);
    $display("FIGURE record_lane_decode_rate %0.5f", figure_record_decode);
    if (lanes_record != 1 || longint'(record_decoded) * 132 < longint'(record_cycles) * 128) begin
      $display("MISS: a lane sending records alone decoded %0d words in %0d cycles, under 128 in 132 (%0d lanes ran)",
               record_decoded, record_cycles, lanes_record);
      pass = 1'b0;
    end

    // Ring credits, with every ring brought to its limit
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: at most %0d ring words granted and not fetched", lane, ring_words_most[lane]);
    $display("ring credit faults: %0d", ring_credit_faults);
    for (int lane = 0; lane < LANES; lane++)
      if (ring_words_most[lane] < 253) begin
        $display("MISS: lane %0d never had fewer than four free ring words, so its credit limit went untested", lane);
        pass = 1'b0;
      end
    if (ring_credit_faults > 0) begin
      $display("MISS: a lane asked for a burst without four free ring words, or held more than its ring");
      pass = 1'b0;
    end

    // Ring credits while a ring read is in flight
    worst_words = 256;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: at most %0d ring words granted and not fetched with a ring read in flight, at read latency %0d",
               lane, ring_read_words_most[lane], RING_LATENCY);
      if (ring_read_words_most[lane] < worst_words)
        worst_words = ring_read_words_most[lane];
    end
    $display("FIGURE ring_words_while_reading %0d", worst_words);
    for (int lane = 0; lane < LANES; lane++)
      if (ring_read_words_most[lane] < 253) begin
        $display("MISS: lane %0d never had fewer than four free ring words while reading its ring, so its credit limit went untested there",
                 lane);
        pass = 1'b0;
      end

    // Read port sharing
    $display("port_shared: %0d checks low, %0d high, %0d wrong, %0d counting errors, %0d lane samples dry",
             share_checks[0], share_checks[1], share_wrong, share_count_errors, dry_samples);
    if (share_checks[0] == 0 || share_checks[1] == 0 || share_wrong > 0 || share_count_errors > 0) begin
      $display("MISS: port_shared did not follow the node reads and the open bursts of lanes that ran dry");
      pass = 1'b0;
    end

    // Burst spacing while behind
    bursts_behind = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d phases behind, %0d bursts that followed a burst with the lane behind between them",
               lane, behind_phases[lane], behind_bursts[lane]);
      bursts_behind += behind_bursts[lane];
    end
    $display("FIGURE behind_burst_spacing %0d (least of %0d bursts to lanes behind, %0d under %0d cycles)",
             behind_spacing_least, bursts_behind, behind_close, BEHIND_SPACING);
    for (int lane = 0; lane < LANES; lane++)
      if (behind_bursts[lane] == 0) begin
        $display("MISS: lane %0d got no two bursts while behind, so its burst spacing went untested", lane);
        pass = 1'b0;
      end
    if (behind_close > 0 || burst_match_errors > 0) begin
      $display("MISS: a lane 64 or more words behind got two bursts within %0d cycles, or a leaf burst matched no grant (%0d)",
               BEHIND_SPACING, burst_match_errors);
      pass = 1'b0;
    end

    // Eight compares and the child select in one cycle
    $display("row 0 child selects: %0d checked, %0d wrong; row 1: %0d checked, %0d wrong", rows_checked[0],
             rows_wrong[0], rows_checked[1], rows_wrong[1]);
    if (rows_checked[0] == 0 || rows_checked[1] == 0 || rows_wrong[0] + rows_wrong[1] > 0) begin
      $display("MISS: the child select was not registered in the cycle after its row came out");
      pass = 1'b0;
    end else begin
      $display("FIGURE compare_cycles 1");
    end

    // Cycles per cached level
    for (int cycles = 0; cycles < 16; cycles++)
      if (level_histogram[cycles] > 0)
        $display("cached levels of %0d cycles: %0d", cycles, level_histogram[cycles]);
    $display("FIGURE cached_level_cycles %0d", level_cycles_worst);
    if (levels_cached == 0 || level_cycles_worst > 7 || level_cycles_worst < 1) begin
      $display("MISS: %0d cached levels, the longest %0d cycles", levels_cached, level_cycles_worst);
      pass = 1'b0;
    end

    // Descent gate closed when idle
    $display("descent clock gate: %0d idle cycles checked from the third on, %0d with the enable high", gate_checks,
             gate_open);
    if (gate_checks == 0 || gate_open > 0) begin
      $display("MISS: the descent's clock enable was not low from its third idle cycle on");
      pass = 1'b0;
    end

    $display("%0d status beats, %0d records", status_beats, record_beats);
    if (pass)
      $display("TARGETS PASS");
    else
      $display("TARGETS FAIL");
  endtask

endmodule
