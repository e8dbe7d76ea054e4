// Self-checking top-level testbench of the range scan engine
module rse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [7:0] ID_ADDR = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] ROOT_LEVEL_STAGE = 8'h0C;
  localparam logic [7:0] ROOT_PAGE = 8'h10;
  localparam logic [7:0] ROOT_LEVEL = 8'h20;
  localparam logic [7:0] SCANS_DONE = 8'h30;
  localparam logic [7:0] RECORDS_SENT = 8'h34;
  localparam logic [7:0] SCAN_ERRORS = 8'h38;
  localparam logic [7:0] LAST_ERROR = 8'h3C;
  localparam logic [7:0] NODE_FETCHES = 8'h40;
  localparam logic [7:0] LEAF_PAGES = 8'h44;
  localparam logic [31:0] ID_VALUE = 32'h5253_4501;

  localparam int SCANS_MAX = 1024;
  localparam int STALL_CYCLES = 6000;
  localparam int ERROR_LIMIT = 60;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real core_period = 1.111;

  // Ports
  logic         cmd_valid;
  logic         cmd_ready;
  logic [511:0] cmd_data;
  logic         rec_tvalid;
  logic         rec_tready;
  logic [255:0] rec_tdata;
  logic [1:0]   rec_tid;
  logic [1:0]   rec_tuser;
  logic         rec_tlast;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [1:0]   axi_arid;
  logic [43:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [1:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         csr_req;
  logic         csr_ack;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic         csr_error;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rse dut (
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Port partners, each reset with its own domain's reset
  rse_tb_command_driver u_command (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data)
  );

  rse_tb_record_sink u_record (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .rec_tdata  (rec_tdata),
    .rec_tid    (rec_tid),
    .rec_tuser  (rec_tuser),
    .rec_tlast  (rec_tlast)
  );

  rse_tb_axi_slave u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  rse_tb_register_host u_host (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .core_rst_n (core_rst_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .csr_error  (csr_error)
  );

  // Test settings
  string test_name = "basic";
  int seed = 1;
  int lanes = 4;

  // Case data
  string case_dir = "";
  logic [31:0]  counts [0:3];
  logic [511:0] scans [0:SCANS_MAX-1];
  logic [35:0]  roots [0:3];
  logic [31:0]  leaves [0:SCANS_MAX-1];
  logic [3:0]   phases [0:SCANS_MAX-1];
  logic [31:0]  node_word [0:0];
  int scan_count = 0;
  int next_tag = 0;
  bit case_tag [int];

  // Check groups. Their bookkeeping sits in a class because Verilator inlines every module task and
  // function at each call, which made the bench's C++ too large to compile in reasonable time.
  class CheckTally;
    int checks [string];
    int errors [string];
    string order [$];

    function void record(bit ok, string group, string text, realtime now, longint cycle);
      if (!checks.exists(group)) begin
        checks[group] = 0;
        errors[group] = 0;
        order.push_back(group);
      end
      checks[group]++;
      if (!ok) begin
        errors[group]++;
        if (errors[group] <= 20)
          $display("ERROR %s t=%0.3f ns core cycle %0d: %s", group, now, cycle, text);
      end
    endfunction

    function int total();
      int sum;
      sum = 0;
      foreach (errors[group])
        sum += errors[group];
      return sum;
    endfunction

    function void summary();
      foreach (order[i])
        $display("check %s: %0d checks, %0d errors", order[i], checks[order[i]], errors[order[i]]);
    endfunction
  endclass

  CheckTally tally = new;
  int fatal = 0;
  bit stopping = 1'b0;

  // Core-side state seen at the ports
  longint core_cycle = 0;
  int active = 0;
  int core_low_edges = 0;
  int core_high_edges = 100;
  int quiet_cycles = 0;
  string waiting_for = "";
  longint progress_beats = 0;
  bit core_long_reset = 1'b0;
  bit enable_off = 1'b1;

  // Throughput windows
  bit measure_leaf = 1'b0;
  int leaf_seen = 0;
  longint leaf_first_cycle = 0;
  longint leaf_last_cycle = 0;
  bit measure_record = 1'b0;
  int record_seen = 0;
  longint record_first_cycle = 0;
  longint record_last_cycle = 0;
  bit measure_level = 1'b0;
  bit level_waiting = 1'b0;
  longint level_accept_cycle = 0;
  int level_result = -1;
  realtime level_accept_time = 0.0;
  realtime level_leaf_time = 0.0;
  localparam int LEAF_WARMUP = 512;
  localparam int RECORD_WARMUP = 64;
  bit measure_lane = 1'b0;
  longint lane_record_cycles [$];
  bit measure_share = 1'b0;
  longint share_beat_cycles [$];
  longint share_beat_ready_low [$];
  longint share_beat_valid_low [$];
  longint share_ready_low = 0;
  longint share_valid_low = 0;
  longint share_end_cycle = 0;
  int share_end_tag = -1;
  bit measure_catchup = 1'b0;
  bit catchup_released = 1'b0;
  int catchup_tag = -1;
  int catchup_records = 0;
  int catchup_end_tag = -1;
  longint catchup_beats = 0;
  longint catchup_ready_low = 0;
  longint catchup_record_cycles [$];
  longint catchup_record_beats [$];

  // Checks and summaries
  function automatic void check(bit ok, string group, string text);
    tally.record(ok, group, text, $realtime, core_cycle);
  endfunction

  function automatic int error_total();
    return u_memory.errors + u_record.errors + u_host.errors + fatal + tally.total();
  endfunction

  task automatic finish_run();
    tally.summary();
    u_memory.summary();
    u_record.summary();
    u_host.summary();
    if (error_total() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // The run ends at the next core_clk edge; the caller waits there.
  function automatic void stop_soon(string text);
    fatal++;
    $display("ERROR t=%0.3f ns core cycle %0d: %s", $realtime, core_cycle, text);
    stopping = 1'b1;
  endfunction

  task automatic stop(string text);
    stop_soon(text);
    forever @(posedge core_clk);
  endtask

  always @(posedge core_clk)
    if (stopping)
      finish_run();

  // Clocks
  // Edges are placed at absolute times, so that the 1 ps rounding of each half period does not add up.
  initial begin
    realtime next_edge;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    next_edge = 0.31;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge += core_period / 2.0;
    end
  end

  initial begin
    #2.17;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Port-level bookkeeping on core_clk
  always @(posedge core_clk) begin
    core_cycle++;

    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_long_reset = 1'b1;
      active = 0;
      level_waiting = 1'b0;
    end else begin
      core_high_edges++;
      if (core_high_edges == 1)
        core_low_edges = 0;
      if (core_high_edges > 3)
        core_long_reset = 1'b0;
    end

    // Ports quiet while the core logic is in reset. In scan mode the reset ends at the first edge
    // after the pin rises.
    if ((!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 3 && core_long_reset && !scan_mode)) begin
      check(cmd_ready === 1'b0 && rec_tvalid === 1'b0 && axi_arvalid === 1'b0 && axi_rready === 1'b0,
            "resets", $sformatf("core in reset with cmd_ready %b rec_tvalid %b axi_arvalid %b axi_rready %b",
                                cmd_ready, rec_tvalid, axi_arvalid, axi_rready));
    end

    if (core_rst_n) begin
      if (enable_off && cmd_ready === 1'b1)
        check(1'b0, "commands", "cmd_ready high while ENABLE is 0");

      if (cmd_valid && cmd_ready) begin
        if (active == 0)
          u_record.require_lane(int'(cmd_data[447:432]), 0);
        active++;
        if (measure_level) begin
          level_accept_cycle = core_cycle;
          level_accept_time = $realtime;
          level_waiting = 1'b1;
        end
      end

      if (level_waiting && axi_arvalid && axi_arid == 2'd0) begin
        level_result = int'(core_cycle - level_accept_cycle);
        level_leaf_time = $realtime;
        level_waiting = 1'b0;
      end

      if (measure_leaf && axi_rvalid && axi_rready && axi_rid == 2'd0 && active >= 3) begin
        leaf_seen++;
        if (leaf_seen == LEAF_WARMUP)
          leaf_first_cycle = core_cycle;
        else if (leaf_seen > LEAF_WARMUP)
          leaf_last_cycle = core_cycle;
      end

      if (measure_record && rec_tvalid && rec_tready && !rec_tuser[0] && active >= 3) begin
        record_seen++;
        if (record_seen == RECORD_WARMUP)
          record_first_cycle = core_cycle;
        else if (record_seen > RECORD_WARMUP)
          record_last_cycle = core_cycle;
      end

      if (measure_lane && rec_tvalid && rec_tready && !rec_tuser[0])
        lane_record_cycles.push_back(core_cycle);

      if (measure_share && share_end_cycle == 0) begin
        if (!axi_rready)
          share_ready_low++;
        if (!axi_rvalid)
          share_valid_low++;
        if (axi_rvalid && axi_rready && axi_rid == 2'd0) begin
          share_beat_cycles.push_back(core_cycle);
          share_beat_ready_low.push_back(share_ready_low);
          share_beat_valid_low.push_back(share_valid_low);
        end
        if (rec_tvalid && rec_tready && rec_tlast) begin
          share_end_cycle = core_cycle;
          share_end_tag = int'(rec_tdata[255:240]);
        end
      end

      // Leaf beats are counted ahead of the record log, so that a record's count holds the beats of its
      // own cycle.
      if (measure_catchup) begin
        if (!rec_tready)
          catchup_ready_low++;
        if (axi_rvalid && axi_rready && axi_rid == 2'd0)
          catchup_beats++;
        if (rec_tvalid && rec_tready && !rec_tuser[0] && int'(rec_tdata[255:240]) == catchup_tag) begin
          catchup_records++;
          if (catchup_released) begin
            catchup_record_cycles.push_back(core_cycle);
            catchup_record_beats.push_back(catchup_beats);
          end
        end
        if (rec_tvalid && rec_tready && rec_tlast && catchup_end_tag < 0)
          catchup_end_tag = int'(rec_tdata[255:240]);
      end

      if (rec_tvalid && rec_tready && rec_tlast)
        active--;
    end

    if (error_total() >= ERROR_LIMIT && !stopping)
      stop_soon("too many errors");

    // Scans waiting with nothing moving on the ports
    if (u_record.pending_count() > 0 || u_command.queued() > 0) begin
      if (u_record.beats_checked + u_memory.leaf_beats + u_memory.node_beats != progress_beats) begin
        progress_beats = u_record.beats_checked + u_memory.leaf_beats + u_memory.node_beats;
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
      if (quiet_cycles == STALL_CYCLES) begin
        foreach (u_record.pending_scan[tag])
          $display("  waiting for scan %0d (tag %h), %0d beats seen", u_record.pending_scan[tag], tag,
                   u_record.pending_position[tag]);
        stop_soon($sformatf("%s: no progress for %0d cycles, %0d scans waiting, %0d commands not taken",
                            waiting_for, STALL_CYCLES, u_record.pending_count(), u_command.queued()));
      end
    end else begin
      quiet_cycles = 0;
    end
  end

  // Register access through one server process, which also makes the checks. This keeps the code
  // that Verilator inlines at each call small.
  localparam int REG_GOOD = 1;
  localparam int REG_VALUE = 2;
  localparam int REG_REFUSED = 3;

  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [1:0]  kind;
    logic [31:0] expected;
  } reg_request_t;

  reg_request_t reg_requests [$];
  string reg_groups [$];
  int reg_served = 0;
  logic [31:0] reg_reply_data = '0;
  bit reg_reply_error = 1'b0;
  event reg_posted;

  initial begin
    forever begin
      reg_request_t request;
      string group;
      string name;
      logic [31:0] rdata;
      bit error;
      bit done;
      while (reg_requests.size() == 0)
        @(reg_posted);
      request = reg_requests[0];
      group = reg_groups[0];
      name = $sformatf("%s of %h", request.write ? "write" : "read", request.addr);
      if (request.write && request.addr == CTRL && request.wdata[0])
        enable_off = 1'b0;
      u_host.access(request.write, request.addr, request.wdata, rdata, error, done);
      if (!done)
        stop_soon($sformatf("register %s did not finish", name));
      if (request.write && request.addr == CTRL && !request.wdata[0] && !error)
        enable_off = 1'b1;
      case (int'(request.kind))
        REG_GOOD:
          check(!error, group, $sformatf("register %s refused", name));
        REG_VALUE:
          check(!error && rdata === request.expected, group,
                $sformatf("register %h reads %h with error %b, expected %h", request.addr, rdata, error,
                          request.expected));
        REG_REFUSED:
          check(error && (request.write || rdata === 32'h0), group,
                $sformatf("register %s gave error %b and data %h, expected a refusal", name, error, rdata));
        default: ;
      endcase
      reg_reply_data = rdata;
      reg_reply_error = error;
      void'(reg_requests.pop_front());
      void'(reg_groups.pop_front());
      reg_served++;
    end
  end

  // The test steps are methods of a class, so that Verilator compiles each once instead of inlining
  // it at every call.
  class Bench;

    task reg_call(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int kind,
                  input logic [31:0] expected, input string group, output logic [31:0] rdata, output bit error);
      int ticket;
      ticket = reg_served + reg_requests.size();
      reg_requests.push_back({write, addr, wdata, 2'(kind), expected});
      reg_groups.push_back(group);
      -> reg_posted;
      while (reg_served <= ticket)
        @(reg_served);
      rdata = reg_reply_data;
      error = reg_reply_error;
    endtask

    task reg_write(input logic [7:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      reg_call(1'b1, addr, data, REG_GOOD, '0, "registers", unused, error);
    endtask

    task reg_read(input logic [7:0] addr, output logic [31:0] data);
      bit error;
      reg_call(1'b0, addr, '0, REG_GOOD, '0, "registers", data, error);
    endtask

    task reg_expect(input logic [7:0] addr, input logic [31:0] value, input string group);
      logic [31:0] unused;
      bit error;
      reg_call(1'b0, addr, '0, REG_VALUE, value, group, unused, error);
    endtask

    task reg_refused(input bit write, input logic [7:0] addr);
      logic [31:0] unused;
      bit error;
      reg_call(write, addr, 32'hFFFF_FFFF, REG_REFUSED, '0, "registers", unused, error);
    endtask

    // Case files
    task load_case(string name, bit second_image);
      string path;
      case_dir = {"tests/cases/", name};
      path = {case_dir, "/counts.hex"};
      $readmemh(path, counts);
      path = {case_dir, "/scans.hex"};
      $readmemh(path, scans);
      path = {case_dir, "/roots.hex"};
      $readmemh(path, roots);
      path = {case_dir, "/leaves.hex"};
      $readmemh(path, leaves);
      scan_count = int'(counts[0]);
      if (scan_count <= 0 || scan_count > SCANS_MAX)
        stop($sformatf("%s: %0d scans", case_dir, scan_count));
      u_memory.load(case_dir, int'(counts[3]), second_image);
      u_record.load(case_dir, scan_count, int'(counts[1]), int'(counts[2]));
      case_tag.delete();
      for (int scan = 0; scan < scan_count; scan++)
        case_tag[int'(scans[scan][447:432])] = 1'b1;
      next_tag = 0;
      $display("case %s: %0d scans, %0d beats", name, scan_count, counts[1]);
    endtask

    task load_phases();
      string path;
      path = {case_dir, "/phases.hex"};
      $readmemh(path, phases);
    endtask

    task load_node();
      string path;
      path = {case_dir, "/node.hex"};
      $readmemh(path, node_word);
    endtask

    // A tag that no scan of the case uses
    function int spare_tag();
      while (case_tag.exists(next_tag))
        next_tag++;
      next_tag++;
      return next_tag - 1;
    endfunction

    function int tree_of(int scan);
      return int'(scans[scan][449:448]);
    endfunction

    function int tag_of(int scan);
      return int'(scans[scan][447:432]);
    endfunction

    function int root_page_of(int tree);
      return int'(roots[tree][31:0]);
    endfunction

    function int root_level_of(int tree);
      return int'(roots[tree][35:32]);
    endfunction

    task set_root(int tree, int page, int level);
      reg_write(ROOT_LEVEL_STAGE, 32'(level));
      reg_write(ROOT_PAGE + 8'(4 * tree), 32'(page));
    endtask

    task program_roots();
      for (int tree = 0; tree < 4; tree++)
        set_root(tree, root_page_of(tree), root_level_of(tree));
      for (int tree = 0; tree < 4; tree++) begin
        reg_expect(ROOT_PAGE + 8'(4 * tree), 32'(root_page_of(tree)), "registers");
        reg_expect(ROOT_LEVEL + 8'(4 * tree), 32'(root_level_of(tree)), "registers");
      end
    endtask

    task enable();
      reg_write(CTRL, 32'h1);
    endtask

    task invalidate();
      reg_write(CTRL, 32'h3);
    endtask

    task setup_case(string name, bit second_image);
      load_case(name, second_image);
      program_roots();
      invalidate();
    endtask

    // Scans
    task start_scan(int scan, int sets, int tag = -1);
      logic [511:0] data;
      data = scans[scan];
      if (tag >= 0)
        data[447:432] = 16'(tag);
      u_record.expect_scan(int'(data[447:432]), scan, sets);
      u_command.push(data);
    endtask

    // Waits until every started scan has sent its status beat. A stall ends the run from the
    // bookkeeping block.
    task wait_idle(string where);
      waiting_for = where;
      while (u_record.pending_count() > 0 || u_command.queued() > 0)
        @(posedge core_clk);
      repeat (4) @(posedge core_clk);
    endtask

    task wait_slots(int concurrency, string where);
      waiting_for = where;
      while (u_record.pending_count() >= concurrency)
        @(posedge core_clk);
    endtask

    // Leaf pages started for a set of finished scans, against the model's count
    function void check_pages(int first, int last, int pages, string where, int step = 1);
      int low;
      int high;
      low = 0;
      high = 0;
      for (int scan = first; scan <= last; scan += step) begin
        low += int'(leaves[scan]);
        high += int'(leaves[scan]) + 1;
      end
      check(pages >= low && pages <= high, "pages",
            $sformatf("%s: scans %0d to %0d started %0d leaf pages, the model checks %0d headers",
                      where, first, last, pages, low));
    endfunction

    task run_scans(int first, int last, int concurrency, int sets, string where, int step = 1);
      int pages;
      pages = u_memory.leaf_page_starts;
      for (int scan = first; scan <= last; scan += step) begin
        wait_slots(concurrency, where);
        start_scan(scan, sets);
      end
      wait_idle(where);
      if (sets == 1)
        check_pages(first, last, u_memory.leaf_page_starts - pages, where, step);
    endtask

    // The model's page counts hold for the first outcome only.
    task run_one(int scan, int sets, string where);
      u_memory.window_clear();
      start_scan(scan, sets);
      wait_idle(where);
      if (sets == 1)
        check_pages(scan, scan, u_memory.window_page_starts, where);
    endtask

    task run_sequential(int first, int last, int sets, string where);
      for (int scan = first; scan <= last; scan++)
        run_one(scan, sets, where);
    endtask

    // Waits until every command is taken and the read bus has been idle for some cycles
    task wait_bus_quiet(int cycles, string where);
      longint seen;
      int still;
      waiting_for = where;
      while (u_command.queued() > 0)
        @(posedge core_clk);
      seen = -1;
      still = 0;
      while (still < cycles) begin
        @(posedge core_clk);
        if (u_memory.checked_ars + u_memory.leaf_beats + u_memory.node_beats != seen) begin
          seen = u_memory.checked_ars + u_memory.leaf_beats + u_memory.node_beats;
          still = 0;
        end else begin
          still++;
        end
      end
    endtask

    // The port partners are held through these methods, because the simulator drops a store to
    // another module's variable when the same task body stores to it again after a wait.
    function void hold_records(bit on);
      u_record.ready_hold = on;
    endfunction

    function void hold_leaf_data(bit on);
      u_memory.leaf_hold = on;
    endfunction

    function void check_lanes(int scan, int tags [4], string where);
      for (int lane = 0; lane < lanes; lane++)
        check(u_record.finished_tid(tags[lane]) == lane, "lanes",
              $sformatf("%s: copy %0d of scan %0d ran on rec_tid %0d", where, lane, scan,
                        u_record.finished_tid(tags[lane])));
    endfunction

    // One copy of a scan on each lane at once, copy k on lane k. Leaf data is held back until every
    // copy has asked for its first leaf page, so no lane can finish early and each copy takes the
    // lowest free lane. No lane can ask for a second page before it has data. Beats still owed to
    // earlier scans are let through first, because their bursts count against the 128 open ones.
    // Copies that end in the descent send their status beat at once and may share a lane.
    task run_every_lane(int scan, string where);
      int tags [4];
      int pages;
      waiting_for = where;
      while (u_memory.leaf_bursts_open() > 0)
        @(posedge core_clk);
      pages = u_memory.leaf_page_starts;
      hold_leaf_data(1'b1);
      for (int lane = 0; lane < lanes; lane++) begin
        tags[lane] = spare_tag();
        start_scan(scan, 1, tags[lane]);
      end
      if (leaves[scan] > 0) begin
        while (u_memory.leaf_page_starts - pages < lanes)
          @(posedge core_clk);
      end else begin
        wait_bus_quiet(u_memory.latency + 40, where);
      end
      hold_leaf_data(1'b0);
      wait_idle(where);
      if (leaves[scan] > 0)
        check_lanes(scan, tags, where);
      pages = u_memory.leaf_page_starts - pages;
      check(pages >= lanes * int'(leaves[scan]) && pages <= lanes * (int'(leaves[scan]) + 1), "pages",
            $sformatf("%s: %0d copies of scan %0d started %0d leaf pages, the model checks %0d headers", where,
                      lanes, scan, pages, leaves[scan]));
    endtask

    // One copy of a scan on each lane, each running by itself. Lane 0 takes its copy on an idle
    // engine. For the others, a long scan goes first with the record port held. Its beats fill
    // the port side, so no lane can drain, and each further copy takes the next lane and runs while
    // the lanes before it wait.
    task run_alone_on_every_lane(int scan, int blocker, string where);
      int tags [4];
      int quiet;
      quiet = 2 * u_memory.latency + 64;
      tags[0] = spare_tag();
      start_scan(scan, 1, tags[0]);
      wait_idle(where);
      hold_records(1'b1);
      start_scan(blocker, 1, spare_tag());
      wait_bus_quiet(quiet, where);
      for (int lane = 1; lane < lanes; lane++) begin
        tags[lane] = spare_tag();
        start_scan(scan, 1, tags[lane]);
        wait_bus_quiet(quiet, where);
      end
      hold_records(1'b0);
      wait_idle(where);
      check_lanes(scan, tags, where);
    endtask

    // Counters and STATUS against what passed the ports
    task check_counters(string where);
      logic [31:0] last_error;
      wait_idle(where);
      last_error = {16'(u_record.last_error_tag), 8'h00, 8'(u_record.last_error_code)};
      reg_expect(SCANS_DONE, 32'(u_record.status_beats), "counters");
      reg_expect(RECORDS_SENT, 32'(u_record.records), "counters");
      reg_expect(SCAN_ERRORS, 32'(u_record.error_beats), "counters");
      reg_expect(LAST_ERROR, last_error, "counters");
      reg_expect(NODE_FETCHES, 32'(u_memory.node_reads), "counters");
      reg_expect(LEAF_PAGES, 32'(u_memory.leaf_page_starts), "counters");
      reg_expect(STATUS, {20'h0, 4'(lanes), 8'h00}, "counters");
      $display("counters at %s: %0d scans, %0d records, %0d errors, %0d node reads, %0d leaf pages", where,
               u_record.status_beats, u_record.records, u_record.error_beats, u_memory.node_reads,
               u_memory.leaf_page_starts);
    endtask

    // A counter read while scans run lies between the counts before and after the transfer.
    task check_counters_running();
      int done_before;
      int records_before;
      int active_before;
      logic [31:0] value;
      done_before = u_record.status_beats;
      records_before = u_record.records;
      active_before = active;
      reg_read(SCANS_DONE, value);
      check(value >= 32'(done_before) && value <= 32'(u_record.status_beats), "counters",
            $sformatf("SCANS_DONE %0d outside %0d to %0d while running", value, done_before, u_record.status_beats));
      reg_read(RECORDS_SENT, value);
      check(value >= 32'(records_before) && value <= 32'(u_record.records), "counters",
            $sformatf("RECORDS_SENT %0d outside %0d to %0d while running", value, records_before, u_record.records));

      // BUSY must be 1 when fewer scans finished during the read than were running before it.
      done_before = u_record.status_beats;
      active_before = active;
      reg_read(STATUS, value);
      if (u_record.status_beats - done_before < active_before)
        check(value[0] === 1'b1, "counters", "STATUS.BUSY is 0 while a scan runs");
    endtask

    task check_identity();
      logic [31:0] value;
      reg_expect(ID_ADDR, ID_VALUE, "registers");
      reg_read(STATUS, value);
      lanes = int'(value[11:8]);
      check(lanes == 3 || lanes == 4, "registers", $sformatf("STATUS.LANES is %0d", lanes));
      if (lanes < 1 || lanes > 4)
        lanes = 4;
      u_record.lanes = lanes;
    endtask

    // Resets
    task reset_both(realtime width);
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #(width);
      core_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      enable_off = 1'b1;
    endtask

    task reset_core(realtime width);
      core_rst_n = 1'b0;
      #(width);
      core_rst_n = 1'b1;
      enable_off = 1'b1;
    endtask

    task reset_reg(realtime width);
      reg_rst_n = 1'b0;
      #(width);
      reg_rst_n = 1'b1;
    endtask

    // Register values after a core reset
    task check_reset_values(string group);
      reg_expect(ID_ADDR, ID_VALUE, group);
      reg_expect(CTRL, 32'h0, group);
      reg_expect(STATUS, {20'h0, 4'(lanes), 8'h00}, group);
      reg_expect(ROOT_LEVEL_STAGE, 32'h0, group);
      for (int tree = 0; tree < 4; tree++) begin
        reg_expect(ROOT_PAGE + 8'(4 * tree), 32'h0, group);
        reg_expect(ROOT_LEVEL + 8'(4 * tree), 32'h0, group);
      end
      for (logic [7:0] addr = SCANS_DONE; addr <= LEAF_PAGES; addr += 8'd4)
        reg_expect(addr, 32'h0, group);
    endtask

    // Inner node bytes in the first image, for choosing stimulus
    function logic [7:0] node_byte(int page, int offset);
      logic [255:0] word;
      word = u_memory.image_a[page * 128 + offset / 32];
      return word[8 * (offset % 32) +: 8];
    endfunction

    function int child_of(int page, logic [63:0] prefix);
      int count;
      int child;
      logic [63:0] separator;
      logic [31:0] pointer;
      count = int'(node_byte(page, 5));
      child = count;
      for (int j = count - 1; j >= 0; j--) begin
        for (int b = 0; b < 8; b++)
          separator[63 - 8 * b -: 8] = node_byte(page, 8 + 8 * j + b);
        if (separator >= prefix)
          child = j;
      end
      for (int b = 0; b < 4; b++)
        pointer[8 * b +: 8] = node_byte(page, 128 + 4 * child + b);
      return int'(pointer);
    endfunction

    // True when the descent of a scan passes through an inner node page
    function bit node_on_path(int scan, int page);
      int node;
      int level;
      node = root_page_of(tree_of(scan));
      level = root_level_of(tree_of(scan));
      while (level > 0) begin
        if (node == page)
          return 1'b1;
        node = child_of(node, scans[scan][191:128]);
        level--;
      end
      return 1'b0;
    endfunction

    function int rounded(longint numerator, longint denominator);
      if (denominator <= 0)
        return -1;
      return int'((numerator + denominator / 2) / denominator);
    endfunction

    // Throughput figures
    function int leaf_figure();
      return rounded((leaf_last_cycle - leaf_first_cycle) * 128, longint'(leaf_seen - LEAF_WARMUP));
    endfunction

    function int record_figure();
      return rounded(longint'(record_seen - RECORD_WARMUP) * 100, record_last_cycle - record_first_cycle);
    endfunction

    task start_leaf_window();
      leaf_seen = 0;
      leaf_first_cycle = 0;
      leaf_last_cycle = 0;
      measure_leaf = 1'b1;
    endtask

    task start_record_window();
      record_seen = 0;
      record_first_cycle = 0;
      record_last_cycle = 0;
      measure_record = 1'b1;
    endtask

    // Phase runners of the workload case
    task fill_phase(string where);
      int figure;
      int first;
      int last;
      int pages;
      first = -1;
      pages = u_memory.leaf_page_starts;
      for (int scan = 0; scan < scan_count; scan++)
        if (phases[scan] == 4'd0) begin
          if (first < 0)
            first = scan;
          last = scan;
        end
      start_leaf_window();
      for (int scan = first; scan <= last; scan++)
        start_scan(scan, 1);
      repeat (2000) @(posedge core_clk);
      check_counters_running();
      wait_idle(where);
      measure_leaf = 1'b0;
      check_pages(first, last, u_memory.leaf_page_starts - pages, where);
      figure = leaf_figure();
      check(leaf_seen > LEAF_WARMUP + 1024, "figures",
            $sformatf("%s: only %0d leaf beats with three scans active", where, leaf_seen));
      $display("FIGURE leaf_cycles %0d", figure);
      check(figure > 0 && figure <= 132, "figures",
            $sformatf("%s: %0d cycles per leaf, the specification's bound is 132", where, figure));
    endtask

    task record_phase(string where, int stall_cycles);
      int figure;
      for (int scan = 0; scan < scan_count; scan++)
        if (phases[scan] == 4'd1)
          start_scan(scan, 1);
      if (stall_cycles > 0) begin
        u_record.ready_pct = 40;
        repeat (stall_cycles) @(posedge core_clk);
        u_record.ready_hold = 1'b1;
        repeat (300) @(posedge core_clk);
        u_record.ready_hold = 1'b0;
        u_record.ready_pct = 100;
      end
      start_record_window();
      wait_idle(where);
      measure_record = 1'b0;
      figure = record_figure();
      check(record_seen > RECORD_WARMUP + 1000, "figures",
            $sformatf("%s: only %0d records with three scans active", where, record_seen));
      if (stall_cycles > 0)
        $display("FIGURE record_pct_after_stall %0d", figure);
      else
        $display("FIGURE record_pct %0d", figure);
      check(figure >= 95, "figures",
            $sformatf("%s: %0d records per 100 cycles, the specification's bound is 95", where, figure));
    endtask

    task level_phase(string where);
      int time_at_level [0:15];
      int worst;
      int pairs;
      for (int level = 0; level < 16; level++)
        time_at_level[level] = -1;

      // The second scan of each pair finds every level cached.
      for (int scan = 0; scan < scan_count; scan++) begin
        if (phases[scan] != 4'd2)
          continue;
        measure_level = 1'b1;
        level_result = -1;
        run_one(scan, 1, where);
        measure_level = 1'b0;
        if (scan > 0 && phases[scan - 1] == 4'd2 && tree_of(scan - 1) == tree_of(scan)) begin
          time_at_level[root_level_of(tree_of(scan))] = level_result;
          $display("level %0d cached: %0d cycles from command to first leaf request",
                   root_level_of(tree_of(scan)), level_result);
        end
      end

      worst = -1;
      pairs = 0;
      for (int level = 2; level < 16; level++)
        if (time_at_level[level] >= 0 && time_at_level[level - 1] >= 0) begin
          pairs++;
          if (time_at_level[level] - time_at_level[level - 1] > worst)
            worst = time_at_level[level] - time_at_level[level - 1];
        end
      check(pairs >= 3, "figures", $sformatf("%s: %0d level steps measured", where, pairs));
      $display("FIGURE level_cycles %0d", worst);
      check(worst > 0 && worst <= 7, "figures",
            $sformatf("%s: a cached level took %0d cycles, the specification's bound is 7", where, worst));
    endtask

    // Tests
    task test_basic();
      u_memory.latency = 40;
      setup_case("basic", 1'b0);
      enable();
      run_sequential(0, 39, 1, "basic one at a time");
      run_scans(40, 79, 2, 1, "basic two at once");
      // The even-numbered scans run four at once in the stalls run, with gaps on every channel.
      run_scans(81, scan_count - 1, 4, 1, "basic four at once", 2);
      check_counters("basic");
    endtask

    task test_workload();
      u_memory.latency = 100;
      setup_case("workload", 1'b0);
      load_phases();
      enable();
      fill_phase("fill-bound phase");
      record_phase("record-bound phase", 0);
      level_phase("level phase");
      check_counters("workload");
    endtask

    task test_latency250();
      u_memory.latency = 250;
      setup_case("workload", 1'b0);
      load_phases();
      enable();
      fill_phase("fill-bound phase at latency 250");
      check_counters("latency 250");
    endtask

    // One scan alone, every entry a record. Cut through, a lane decodes one buffer word in each cycle,
    // which here is 168 records in 256 cycles, and the leaf bound leaves 132 cycles for 128.
    task lane_alone(int latency, string figure);
      int count;
      int first;
      int last;
      longint cycles;
      longint records;
      u_memory.latency = latency;
      lane_record_cycles.delete();
      measure_lane = 1'b1;
      run_one(0, 1, $sformatf("lane alone at latency %0d", latency));
      measure_lane = 1'b0;
      count = lane_record_cycles.size();
      check(count >= 1000, "figures", $sformatf("lane alone at latency %0d: only %0d records", latency, count));
      if (count < 1000)
        return;

      first = count / 4;
      last = 3 * count / 4;
      records = longint'(last - first);
      cycles = lane_record_cycles[last] - lane_record_cycles[first];
      $display("lane alone at latency %0d: %0d records in %0d cycles over the middle half of the scan", latency,
               records, cycles);
      $display("FIGURE %s %0.1f", figure, 100.0 * real'(records) / real'(cycles));
      check(records * 256 * 132 >= cycles * 168 * 128, "figures",
            $sformatf("lane alone at latency %0d: %0.1f records per 100 cycles, the bound is 63.6", latency,
                      100.0 * real'(records) / real'(cycles)));
    endtask

    task test_lane_rate();
      longint start;
      setup_case("lane_rate", 1'b0);
      enable();
      lane_alone(60, "lane_record_pct");
      lane_alone(200, "lane_record_pct_latency200");

      // Nothing visible: only the buffer words limit the scan.
      u_memory.latency = 60;
      start = core_cycle;
      run_one(1, 1, "lane alone with nothing visible");
      $display("lane alone with nothing visible: %0d cycles for %0d leaves", core_cycle - start, leaves[1]);
      check_counters("lane rate");
    endtask

    // Three fill-bound scans beside one whose lane the record port holds. The window opens at the
    // beat that is one fifth of the leaf beats seen up to the first status beat, and closes there.
    task lane_share(int latency, string figure);
      string where;
      int pages;
      int seen;
      int first;
      int beats;
      longint cycles;
      real value;
      where = $sformatf("lane share at latency %0d", latency);
      u_memory.latency = latency;
      invalidate();

      // Reseeded, so that the ready draws do not depend on the tests run before
      void'($urandom(seed));
      u_record.ready_pct = 30;
      share_beat_cycles.delete();
      share_beat_ready_low.delete();
      share_beat_valid_low.delete();
      share_ready_low = 0;
      share_valid_low = 0;
      share_end_cycle = 0;
      share_end_tag = -1;
      pages = u_memory.leaf_page_starts;

      measure_share = 1'b1;
      for (int scan = 0; scan < scan_count; scan++)
        start_scan(scan, 1);
      wait_idle(where);
      measure_share = 1'b0;
      u_record.ready_pct = 100;
      check_pages(0, scan_count - 1, u_memory.leaf_page_starts - pages, where);

      seen = share_beat_cycles.size();
      first = seen / 5;
      beats = seen - 1 - first;
      check(beats >= 4096, "figures", $sformatf("%s: only %0d leaf beats in the window", where, beats));
      check(share_end_tag != tag_of(0), "figures",
            $sformatf("%s: the scan held by the record port ended before the others", where));
      if (beats < 4096)
        return;

      cycles = share_end_cycle - share_beat_cycles[first];
      value = 128.0 * real'(cycles) / real'(beats);
      $display("%s: %0d leaf beats in %0d cycles, from beat %0d of %0d to the first status beat", where, beats, cycles,
               first + 1, seen);
      $display("%s: axi_rready low in %0d and axi_rvalid low in %0d of those cycles", where,
               share_ready_low - share_beat_ready_low[first], share_valid_low - share_beat_valid_low[first]);
      $display("FIGURE %s %0.1f", figure, value);
      check(cycles * 128 <= longint'(beats) * 132, "figures",
            $sformatf("%s: %0.1f cycles per 128 leaf beats, the specification's bound is 132", where, value));
    endtask

    task test_lane_share();
      setup_case("lane_share", 1'b0);
      enable();
      lane_share(100, "lane_share_cycles");
      lane_share(250, "lane_share_cycles_latency250");
      check_counters("lane share");
    endtask

    // A record-bound scan beside a fill-bound one, with the record port stopped once 1,008 records
    // of the first have left. The window runs from the 256th record after the stop to the first
    // scan's last record, and gives its record rate and the read bus's cycles per 128 leaf beats.
    task lane_catchup(int latency, int stall, output longint records, output longint cycles,
                      output longint beats);
      string where;
      int pages;
      int count;
      int first;
      int last;
      where = $sformatf("lane catchup at latency %0d, stall %0d", latency, stall);
      records = 0;
      cycles = 0;
      beats = 0;
      u_memory.latency = latency;
      u_record.ready_pct = 100;
      invalidate();

      catchup_tag = tag_of(0);
      catchup_released = 1'b0;
      catchup_records = 0;
      catchup_end_tag = -1;
      catchup_beats = 0;
      catchup_ready_low = 0;
      catchup_record_cycles.delete();
      catchup_record_beats.delete();
      pages = u_memory.leaf_page_starts;

      measure_catchup = 1'b1;
      start_scan(0, 1);
      start_scan(1, 1);

      // Record port stop
      waiting_for = where;
      while (catchup_records < 1008 && u_record.pending_count() > 0)
        @(posedge core_clk);
      hold_records(1'b1);
      repeat (stall) @(posedge core_clk);
      hold_records(1'b0);
      catchup_released = 1'b1;

      wait_idle(where);
      measure_catchup = 1'b0;
      wait_bus_quiet(2 * latency + 64, where);
      check_pages(0, 1, u_memory.leaf_page_starts - pages, where);

      count = catchup_record_cycles.size();
      check(catchup_ready_low >= stall, "figures",
            $sformatf("%s: rec_tready low in only %0d cycles", where, catchup_ready_low));
      check(catchup_end_tag == tag_of(0), "figures",
            $sformatf("%s: the fill-bound scan ended before the record-bound one", where));
      check(count >= 2048, "figures", $sformatf("%s: only %0d records after the stop", where, count));
      if (count < 2048)
        return;

      first = 255;
      last = count - 1;
      records = longint'(last - first);
      cycles = catchup_record_cycles[last] - catchup_record_cycles[first];
      beats = catchup_record_beats[last] - catchup_record_beats[first];
      $display("%s: %0d records and %0d leaf beats in %0d cycles, %0.1f records per 100 cycles, %0.1f %s", where,
               records, beats, cycles, 100.0 * real'(records) / real'(cycles), 128.0 * real'(cycles) / real'(beats),
               "cycles per 128 leaf beats");
    endtask

    task test_lane_catchup();
      int latencies [6] = '{20, 60, 100, 150, 200, 250};
      int stalls [3] = '{100, 300, 1000};
      longint records [18];
      longint cycles [18];
      longint beats [18];
      real value;
      real lowest;
      real slowest;
      setup_case("lane_catchup", 1'b0);
      enable();
      foreach (latencies[i])
        foreach (stalls[j])
          lane_catchup(latencies[i], stalls[j], records[3 * i + j], cycles[3 * i + j], beats[3 * i + j]);

      lowest = 100.0;
      slowest = 0.0;
      for (int run = 0; run < 18; run++) begin
        value = cycles[run] > 0 ? 100.0 * real'(records[run]) / real'(cycles[run]) : 0.0;
        if (value < lowest)
          lowest = value;
        value = beats[run] > 0 ? 128.0 * real'(cycles[run]) / real'(beats[run]) : 1.0e6;
        if (value > slowest)
          slowest = value;
      end
      $display("FIGURE lane_catchup_record_pct %0.1f", lowest);
      $display("FIGURE lane_catchup_cycles %0.1f", slowest);

      foreach (latencies[i])
        foreach (stalls[j]) begin
          int run;
          run = 3 * i + j;
          check(cycles[run] > 0 && records[run] * 256 * 132 >= cycles[run] * 168 * 128, "figures",
                $sformatf("lane catchup at latency %0d, stall %0d: %0d records in %0d cycles, below 63.6 per 100",
                          latencies[i], stalls[j], records[run], cycles[run]));
          check(beats[run] > 0 && cycles[run] * 128 <= beats[run] * 132, "figures",
                $sformatf("lane catchup at latency %0d, stall %0d: %0d leaf beats in %0d cycles, over 132 per 128",
                          latencies[i], stalls[j], beats[run], cycles[run]));
        end
      check_counters("lane catchup");
    endtask

    // Three scans at once whose entries all match. The window runs from the record that is a fifth of
    // the set's records to the one at three fifths.
    task lane_three(int first, string figure);
      string where;
      int count;
      int low;
      int high;
      longint records;
      longint cycles;
      where = $sformatf("three record-bound scans %0d to %0d", first, first + 2);
      lane_record_cycles.delete();
      measure_lane = 1'b1;
      run_scans(first, first + 2, 3, 1, where);
      measure_lane = 1'b0;
      count = lane_record_cycles.size();
      check(count >= 10000, "figures", $sformatf("%s: only %0d records", where, count));
      if (count < 10000)
        return;

      low = count / 5;
      high = 3 * count / 5;
      records = longint'(high - low);
      cycles = lane_record_cycles[high] - lane_record_cycles[low];
      $display("%s: %0d records in %0d cycles, from record %0d of %0d", where, records, cycles, low + 1, count);
      $display("FIGURE %s %0.1f", figure, 100.0 * real'(records) / real'(cycles));
      check(records * 100 >= cycles * 95, "figures",
            $sformatf("%s: %0.1f records per 100 cycles, the specification's bound is 95", where,
                      100.0 * real'(records) / real'(cycles)));
    endtask

    task test_lane_three();
      u_memory.latency = 100;
      setup_case("lane_three", 1'b0);
      if (scan_count != 6)
        stop($sformatf("lane three: %0d scans in the case, not 6", scan_count));
      enable();
      lane_three(0, "lane_three_record_pct");
      lane_three(3, "lane_three_record_pct_second");
      check_counters("lane three");
    endtask

    task test_stalls();
      u_memory.latency = 100;
      setup_case("workload", 1'b0);
      load_phases();
      enable();
      record_phase("record-bound phase after stalls", 3000);

      // Gaps on every channel
      u_memory.latency = 60;
      u_memory.ar_gap_pct = 30;
      u_memory.r_gap_pct = 20;
      u_memory.random_interleave = 1'b1;
      u_record.ready_pct = 60;
      u_command.gap_pct = 30;
      setup_case("basic", 1'b0);
      enable();
      // The odd-numbered scans from 81 on run four at once in the basic run.
      run_scans(0, scan_count - 1, 4, 1, "basic with gaps", 2);
      u_record.ready_pct = 100;
      check_counters("stalls");
    endtask

    task test_shapes();
      int blocker;
      u_memory.latency = 50;
      setup_case("one_leaf", 1'b0);
      enable();
      run_sequential(0, scan_count - 1, 1, "one-leaf trees one at a time");
      run_scans(0, scan_count - 1, 4, 1, "one-leaf trees four at once");

      setup_case("equal_prefix", 1'b0);
      begin
        longint beats;
        int pages;
        beats = u_memory.leaf_beats;
        pages = u_memory.leaf_page_starts;
        run_sequential(0, scan_count - 1, 1, "equal prefixes one at a time");
        $display("equal prefixes: %0d leaf beats for %0d pages started", u_memory.leaf_beats - beats,
                 u_memory.leaf_page_starts - pages);
      end
      // Four at once over the run under one level 1 node (tree 1), which walks fewer leaves
      begin
        int first;
        first = scan_count;
        while (first > 0 && tree_of(first - 1) == 1)
          first--;
        run_scans(first, scan_count - 1, 4, 1, "equal prefixes four at once");
      end

      setup_case("versions", 1'b0);
      run_scans(0, scan_count - 1, 3, 1, "versions");
      check_counters("shapes");

      // Every scan of the lanes case on every lane, the short-leaf scans on each lane alone
      u_memory.latency = 20;
      setup_case("lanes", 1'b0);
      load_phases();
      blocker = 0;
      for (int scan = 0; scan < scan_count; scan++)
        if (phases[scan] == 4'd2)
          blocker = scan;
      for (int scan = 0; scan < scan_count; scan++) begin
        if (phases[scan] == 4'd1)
          run_alone_on_every_lane(scan, blocker, "lanes, each alone");
        else
          run_every_lane(scan, "lanes, all at once");
      end
      check_counters("lanes");
    endtask

    task test_errors();
      u_memory.latency = 30;
      setup_case("errors", 1'b0);
      enable();
      run_sequential(0, scan_count - 1, 1, "errors one at a time");
      check_counters("errors one at a time");
      invalidate();
      run_scans(0, scan_count - 1, 4, 1, "errors four at once");
      check_counters("errors");
    endtask

    // Invalidate with memory rewritten just before it. One run finds when the node fetch (cold) or the cached descent (warm) happens after the
    // command. The sweep then moves the command one core cycle at a time against a fixed register
    // write, so that the invalidate lands in every cycle of that window and some cycles around it.
    task invalidate_sweep(bit warm);
      int overlaps;
      int steps;
      realtime issue_time;
      realtime window_start;
      realtime window_end;
      realtime delay;
      u_memory.watch_page = int'(node_word[0]);

      u_memory.use_b = 1'b0;
      invalidate();
      if (warm)
        run_one(0, 1, "invalidate sweep warm-up");
      @(posedge reg_clk);
      measure_level = 1'b1;
      issue_time = $realtime;
      start_scan(0, 1, spare_tag());
      wait_idle("invalidate sweep calibration");
      measure_level = 1'b0;
      window_start = (warm ? level_accept_time : u_memory.watch_start) - issue_time;
      window_end = (warm ? level_leaf_time : u_memory.watch_end) - issue_time;
      steps = int'((window_end - window_start) / core_period) + 60;
      delay = 10.0 * $ceil((window_end + 10.0 * core_period) / 10.0) - 5.0;

      overlaps = 0;
      for (int offset = 0; offset <= steps; offset++) begin
        realtime request_time;
        realtime ack_time;
        u_memory.use_b = 1'b0;
        invalidate();
        if (warm)
          run_one(0, 1, "invalidate sweep warm-up");

        @(posedge reg_clk);
        measure_level = 1'b1;
        fork
          begin
            repeat (offset) @(posedge core_clk);
            start_scan(0, 3, spare_tag());
          end
          begin
            #(delay);
            u_memory.use_b = 1'b1;
            invalidate();
            request_time = u_host.request_time;
            ack_time = u_host.ack_time;
          end
        join
        wait_idle("scan across the invalidate");
        measure_level = 1'b0;
        if (warm ? request_time < level_leaf_time && ack_time > level_accept_time
                 : u_memory.watch_end > 0.0 && request_time < u_memory.watch_end && ack_time > u_memory.watch_start)
          overlaps++;

        // Only the rewritten node finds this key.
        start_scan(0, 2, spare_tag());
        wait_idle("scan after the invalidate");
      end
      u_memory.watch_page = -1;

      $display("invalidate sweep %0s: %0d offsets, %0d of them overlap the %0s", warm ? "after a cached run" :
               "from a cold cache", steps + 1, overlaps, warm ? "cached descent" : "node fetch");
      check(overlaps >= 10, "invalidate",
            $sformatf("only %0d invalidates overlap the %0s", overlaps, warm ? "cached descent" : "node fetch"));
    endtask

    task test_invalidate();
      u_memory.latency = 20;
      setup_case("invalidate", 1'b1);
      load_node();
      enable();
      run_sequential(0, scan_count - 1, 1, "first image");
      invalidate_sweep(1'b0);
      invalidate_sweep(1'b1);
      u_memory.use_b = 1'b1;
      invalidate();
      run_scans(0, scan_count - 1, 4, 2, "second image");
      check_counters("invalidate");
    endtask

    // Torn header reads of one node
    task test_unstable();
      int node;
      u_memory.latency = 20;
      setup_case("unstable", 1'b0);
      load_node();
      node = int'(node_word[0]);
      enable();

      // Scans through the node start with it uncached. Up to three torn fetches still succeed. Most
      // torn copies also carry a wrong page, level or count, which must not be judged, because the
      // version test comes first and a torn fetch is fetched again.
      for (int pass = 0; pass < 2; pass++) begin
        int fields;
        fields = 0;
        for (int scan = 0; scan < scan_count; scan++) begin
          int torn;
          int fetches;
          bit through;
          through = node_on_path(scan, node);
          torn = pass == 0 ? 1 + (scan / 2) % 3 : 4;
          fetches = through ? (pass == 0 ? torn + 1 : 4) : 0;
          if (through)
            invalidate();
          u_memory.arm_torn(node, pass == 0 ? 1 : 2, torn, scan % 3, (scan / 2) % 4);
          run_one(scan, pass == 0 ? 1 : 2, pass == 0 ? "torn then stable" : "always torn");
          check(u_memory.torn_fetches == fetches && u_memory.torn_rereads == fetches, "unstable",
                $sformatf("scan %0d: node %0d fetched %0d times and re-read %0d times, expected %0d", scan,
                          node, u_memory.torn_fetches, u_memory.torn_rereads, fetches));
          fields += u_memory.torn_fields;
        end
        check(fields > 0, "unstable", "no torn fetch carried a wrong page, level or count");
        $display("unstable: %0d torn header copies with a wrong page, level or count", fields);
        check_counters(pass == 0 ? "torn then stable" : "always torn");
      end
      u_memory.arm_torn(-1, 0, 0, 0);
    endtask

    // A command and a register access in the first cycle after the reset pins rise
    task first_cycle_accesses(bit core, bit reg_side, int scan, string where);
      fork
        begin
          if (core) begin
            @(posedge core_rst_n);
            start_scan(scan, 1, spare_tag());
          end
        end
        begin
          if (reg_side) begin
            logic [31:0] value;
            @(posedge reg_rst_n);
            reg_read(ID_ADDR, value);
            check(value === ID_VALUE, "resets", $sformatf("%s: ID reads %h in the first access", where, value));
          end
        end
      join_none
    endtask

    // The case is loaded before the start reset, so that a command waits in its first cycle after it.
    task test_resets();
      int probe;
      int tree;
      int root;
      logic [31:0] value;
      u_memory.latency = 60;
      probe = scan_count - 1;
      tree = tree_of(probe);
      root = root_page_of(tree);

      // Both resets at the start
      check_identity();
      check_reset_values("resets");
      program_roots();
      enable();
      wait_idle("command from the first cycle after the start reset");
      run_one(probe, 1, "first scan");
      run_one(probe, 1, "cached scan");
      check(u_memory.window_node_reads == 0, "resets", "a scan with every level cached read a node");

      // Core reset alone while idle
      first_cycle_accesses(1'b1, 1'b0, probe, "idle core reset");
      #($urandom_range(2000) / 100.0);
      reset_core(40.0);
      u_memory.window_clear();
      check_reset_values("resets");
      program_roots();
      enable();
      wait_idle("command from the first cycle after a core reset");
      check(u_memory.window_node_pages.exists(root), "resets", "root node not fetched again after a core reset");
      check_counters("idle core reset");

      // Register reset alone while idle keeps the core state.
      first_cycle_accesses(1'b0, 1'b1, probe, "idle register reset");
      #($urandom_range(2000) / 100.0);
      reset_reg(40.0);
      reg_expect(CTRL, 32'h1, "resets");
      reg_expect(ROOT_PAGE + 8'(4 * tree), 32'(root), "resets");
      run_one(probe, 1, "scan after a register reset");
      check(u_memory.window_node_reads == 0, "resets", "cache lost by a register reset");
      check_counters("idle register reset");

      // Both together while idle
      first_cycle_accesses(1'b1, 1'b1, probe, "idle reset of both");
      #($urandom_range(2000) / 100.0);
      reset_both(40.0);
      check_reset_values("resets");
      program_roots();
      enable();
      wait_idle("command after both resets");
      check_counters("idle reset of both");

      // Core reset in mid-traffic, then a command in the first cycle after it
      for (int round = 0; round < 4; round++) begin
        for (int scan = 0; scan < scan_count; scan++)
          if (phases[scan] == 4'd1)
            start_scan(scan, 1, spare_tag());
        fork
          begin
            logic [31:0] unused;
            bit error;
            bit done;
            repeat (50 + $urandom_range(300)) @(posedge reg_clk);
            u_host.access(1'b0, SCANS_DONE, '0, unused, error, done);
          end
          begin
            repeat (300 + $urandom_range(3000)) @(posedge core_clk);
            #($urandom_range(100) / 100.0);
            first_cycle_accesses(1'b1, round == 3, probe, "core reset in traffic");
            if (round == 3)
              reset_both(40.0);
            else
              reset_core(40.0);
          end
        join
        program_roots();
        enable();
        wait_idle("command after a core reset in traffic");
        check_counters("core reset in traffic");
      end

      // Register reset in mid-traffic; the scans go on.
      for (int scan = 0; scan < scan_count; scan++)
        if (phases[scan] == 4'd1)
          start_scan(scan, 1, spare_tag());
      repeat (800) @(posedge core_clk);
      fork
        begin
          logic [31:0] unused;
          bit error;
          bit done;
          u_host.access(1'b0, SCANS_DONE, '0, unused, error, done);
        end
        begin
          repeat (2) @(posedge reg_clk);
          #3.3;
          reset_reg(40.0);
          reg_expect(ID_ADDR, ID_VALUE, "resets");
        end
      join
      reg_expect(CTRL, 32'h1, "resets");
      wait_idle("scans across a register reset");
      check_counters("register reset in traffic");

      // Register reset in each cycle of a transfer, then an access in the first cycle after it
      for (int step = 0; step < 24; step++) begin
        bit write;
        logic [31:0] new_value;
        write = step % 2 == 1;
        new_value = 32'h00A0_0000 + 32'(step);
        fork
          begin
            logic [31:0] unused;
            bit error;
            bit done;
            u_host.access(write, ROOT_PAGE + 8'(4 * tree), new_value, unused, error, done);
          end
          begin
            @(posedge reg_clk);
            #(5.0 * step + 0.7);
            reset_reg(40.0);
            reg_read(ROOT_PAGE + 8'(4 * tree), value);
          end
        join
        check(value === 32'(root) || (write && value === new_value), "resets",
              $sformatf("register reset %0d ns into a %s: ROOT_PAGE reads %h", 5 * step, write ? "write" : "read",
                        value));
        set_root(tree, root, root_level_of(tree));
      end
      reg_expect(ID_ADDR, ID_VALUE, "resets");
      run_one(probe, 1, "scan after register resets");
      check_counters("register resets");

      scan_mode_resets(probe);
      check_counters("resets");
    endtask

    // In scan mode each reset pin bypasses its synchronizer, so a reset acts at the first edge of
    // its clock after the pin falls instead of the third. scan_en stays 0, so the flops capture as
    // in function.
    task scan_mode_resets(int probe);
      @(negedge core_clk);
      scan_mode = 1'b1;
      repeat (16) begin
        @(posedge core_clk);
        #0.1;
        check(cmd_ready === 1'b1, "resets", "cmd_ready low with scan_mode high and no reset");
      end
      reg_expect(CTRL, 32'h1, "resets");
      run_one(probe, 1, "scan in scan mode");

      // Core reset: cmd_ready is low after the first edge
      @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      @(posedge core_clk);
      #0.1;
      check(cmd_ready === 1'b0, "resets", "cmd_ready still high at the first edge of a core reset in scan mode");
      #(40.0);
      core_rst_n = 1'b1;
      enable_off = 1'b1;
      check_reset_values("resets");
      program_roots();
      enable();
      run_one(probe, 1, "scan after a core reset in scan mode");

      // Register reset with csr_ack high: the port clears at the first reg_clk edge
      fork
        begin
          logic [31:0] unused;
          bit error;
          bit done;
          u_host.access(1'b0, ID_ADDR, '0, unused, error, done);
        end
        begin
          @(posedge csr_ack);
          #1.0;
          reg_rst_n = 1'b0;
          @(posedge reg_clk);
          #0.1;
          check(csr_ack === 1'b0 && csr_rdata === 32'h0 && csr_error === 1'b0, "resets",
                $sformatf("register port at the first edge of a reset in scan mode: ack %b rdata %h error %b",
                          csr_ack, csr_rdata, csr_error));
          #(40.0);
          reg_rst_n = 1'b1;
        end
      join
      reg_expect(ID_ADDR, ID_VALUE, "resets");
      reg_expect(CTRL, 32'h1, "resets");

      @(negedge core_clk);
      scan_mode = 1'b0;
      run_one(probe, 1, "scan after scan mode");
    endtask

    // Core reset in each reg_clk cycle of a register transfer
    task core_reset_sweep();
      logic [31:0] value;
      logic [31:0] level;
      for (int step = 0; step < 48; step++) begin
        bit write;
        bit both;
        bit done;
        bit error;
        realtime offset;
        logic [31:0] result;
        write = step % 2 == 1;
        both = step >= 32;
        offset = both ? 5.0 * (step - 32) + 0.4 : 2.5 * step + 0.4;
        set_root(0, 32'h0000_0155 + step, 2);
        fork
          u_host.access(write, write ? ROOT_PAGE + 8'd4 : ROOT_PAGE, 32'h0000_0ABC + step, result, error, done);
          begin
            @(posedge reg_clk);
            #(offset);
            if (both)
              reset_both(40.0);
            else
              reset_core(40.0);
          end
        join

        // Both resets drop the request and clear the registers.
        check(done || both, "resets", "register transfer across a core reset did not finish");
        check(!done || !error, "resets", $sformatf("core reset %0.1f ns into a transfer gave csr_error", offset));
        if (write) begin
          reg_read(ROOT_PAGE + 8'd4, value);
          reg_read(ROOT_LEVEL + 8'd4, level);
          check((!both && value === 32'h0000_0ABC + step && (level === 32'd2 || level === 32'd0)) ||
                (value === 32'h0 && level === 32'h0), "resets",
                $sformatf("%0s reset %0.1f ns into a write: ROOT_PAGE 1 %h, ROOT_LEVEL 1 %h", both ? "both" : "core",
                          offset, value, level));
          set_root(1, 0, 0);
        end else if (done) begin
          check(result === 32'h0000_0155 + step || result === 32'h0, "resets",
                $sformatf("%0s reset %0.1f ns into a read: ROOT_PAGE 0 read as %h", both ? "both" : "core", offset,
                          result));
        end
      end
    endtask

    // Root flips between a pair and the child on the scans' path, which give the same records.
    task root_change();
      int tree;
      int root;
      int level;
      int child;
      int chosen [$];
      int flips;
      tree = 2;
      root = root_page_of(tree);
      level = root_level_of(tree);
      child = -1;
      for (int scan = 0; scan < scan_count; scan++)
        if (tree_of(scan) == tree) begin
          int next;
          next = child_of(root, scans[scan][191:128]);
          if (child < 0)
            child = next;
          if (next == child && chosen.size() < 8)
            chosen.push_back(scan);
        end
      check(level >= 2 && chosen.size() > 0, "roots", "no tree for the root change");
      if (level < 2 || chosen.size() == 0)
        return;

      flips = 0;
      fork
        for (int round = 0; round < 6; round++)
          foreach (chosen[i]) begin
            wait_slots(4, "root change");
            start_scan(chosen[i], 1, spare_tag());
          end
        for (int flip = 0; flip < 16; flip++) begin
          logic [31:0] value;
          if (flip % 4 == 1) begin
            reg_write(ROOT_LEVEL_STAGE, 32'h9);
            reg_write(CTRL, 32'h1);
          end
          if (flip % 4 == 3)
            reg_write(CTRL, 32'h3);
          if (flip % 2 == 0)
            set_root(tree, child, level - 1);
          else
            set_root(tree, root, level);
          reg_read(ROOT_LEVEL + 8'(4 * tree), value);
          check(value === 32'(flip % 2 == 0 ? level - 1 : level), "roots",
                $sformatf("ROOT_LEVEL %0d reads %h after a root change", tree, value));
          set_root(3, root_page_of(3), root_level_of(3));
          check_counters_running();
          flips++;
        end
      join
      wait_idle("root change");
      set_root(tree, root, level);
      reg_write(ROOT_LEVEL_STAGE, 32'h0);
      $display("root change: %0d flips of tree %0d between pages %0d and %0d under %0d scans", flips, tree,
               root, child, 6 * chosen.size());
    endtask

    task test_csr();
      logic [31:0] value;
      u_memory.latency = 40;
      load_case("basic", 1'b0);
      check_reset_values("registers");

      // Every address: mapped ones answer, the rest refuse
      for (int addr = 0; addr < 256; addr++) begin
        if (addr % 4 == 0 && addr <= 8'h44)
          reg_read(8'(addr), value);
        else
          reg_refused(1'b0, 8'(addr));
      end

      // Writes that must change nothing
      for (int addr = 0; addr < 256; addr++)
        if (!(addr == 8'h04 || addr == 8'h0C || (addr >= 8'h10 && addr <= 8'h1C && addr % 4 == 0)))
          reg_refused(1'b1, 8'(addr));
      check_reset_values("registers");

      // Field widths and the staged level
      reg_write(CTRL, 32'hFFFF_FFFE);
      reg_expect(CTRL, 32'h0, "registers");
      reg_write(ROOT_LEVEL_STAGE, 32'hFFFF_FFF5);
      reg_expect(ROOT_LEVEL_STAGE, 32'h5, "registers");
      reg_write(ROOT_PAGE + 8'd8, 32'hDEAD_BEEF);
      reg_expect(ROOT_PAGE + 8'd8, 32'hDEAD_BEEF, "registers");
      reg_expect(ROOT_LEVEL + 8'd8, 32'h5, "registers");
      reg_write(ROOT_LEVEL_STAGE, 32'h3);
      reg_expect(ROOT_LEVEL + 8'd8, 32'h5, "registers");
      reg_expect(ROOT_LEVEL + 8'd4, 32'h0, "registers");

      // Core reset during register transfers
      core_reset_sweep();
      check_reset_values("registers");

      // Scans with register traffic
      program_roots();
      invalidate();
      enable();
      run_scans(0, 59, 4, 1, "scans before the root change");
      root_change();

      // ENABLE cleared with scans running: they finish, the next command waits.
      for (int scan = 60; scan < 64; scan++)
        start_scan(scan, 1);
      while (u_command.queued() > 0)
        @(posedge core_clk);
      reg_write(CTRL, 32'h0);
      begin
        int taken;
        int quiet;
        taken = u_command.accepted;
        start_scan(64, 1);
        quiet = 0;
        while (u_record.pending_count() > 1 && quiet < 20 * STALL_CYCLES) begin
          @(posedge core_clk);
          quiet++;
        end
        repeat (200) @(posedge core_clk);
        for (int scan = 60; scan < 64; scan++)
          check(u_record.is_done(tag_of(scan)), "commands",
                $sformatf("scan %0d, accepted before ENABLE fell, did not finish", scan));
        check(u_command.accepted == taken, "commands", "a command was taken with ENABLE at 0");
      end
      enable();
      wait_idle("scans after ENABLE returns");
      run_scans(65, scan_count - 1, 4, 1, "basic after register traffic", 4);
      check_counters("registers");
      status_wait();
    endtask

    // BUSY holds while a status beat waits at the record port. The scan's range holds no entry, so
    // the status beat is its only beat.
    task status_wait();
      logic [31:0] value;
      longint beats;
      int waited;
      setup_case("status_wait", 1'b0);
      enable();
      hold_records(1'b1);
      repeat (4) @(posedge core_clk);
      beats = u_record.beats_checked;
      start_scan(0, 1);
      waited = 0;
      while (rec_tvalid !== 1'b1 && waited < STALL_CYCLES) begin
        @(posedge core_clk);
        waited++;
      end
      check(rec_tvalid === 1'b1 && rec_tlast === 1'b1 && rec_tuser[0] === 1'b1, "busy",
            $sformatf("no status beat offered within %0d cycles", waited));
      repeat (200) @(posedge core_clk);
      reg_read(STATUS, value);
      $display("status wait: STATUS reads %h, 200 cycles after the status beat was offered", value);
      check(value === {20'h0, 4'(lanes), 8'h01}, "busy",
            $sformatf("STATUS reads %h while the status beat waits at the record port, expected %h", value,
                      {20'h0, 4'(lanes), 8'h01}));
      check(rec_tvalid === 1'b1 && u_record.beats_checked == beats, "busy",
            "the status beat was withdrawn or transferred with rec_tready low");

      // BUSY falls once the beat has transferred.
      hold_records(1'b0);
      wait_idle("status beat released");
      reg_expect(STATUS, {20'h0, 4'(lanes), 8'h00}, "busy");
      check_counters("status wait");
    endtask

    // Random trees, scans and port timing, for +seeds cases from +seed on. Each case reseeds, so its
    // settings are those of a run of its seed alone.
    task test_random();
      int seeds;
      if (!$value$plusargs("seeds=%d", seeds))
        seeds = 1;
      for (int case_seed = seed; case_seed < seed + seeds; case_seed++) begin
        string name;
        name = $sformatf("random_%0d", case_seed);
        void'($urandom(case_seed));
        u_memory.latency = 20 + int'($urandom_range(230));
        u_memory.ar_gap_pct = int'($urandom_range(40));
        u_memory.r_gap_pct = int'($urandom_range(30));
        u_memory.random_interleave = 1'b1;
        u_record.ready_pct = 50 + int'($urandom_range(50));
        u_command.gap_pct = int'($urandom_range(50));
        $display("random %0d: latency %0d, arready gaps %0d%%, rvalid gaps %0d%%, rec_tready %0d%%", case_seed,
                 u_memory.latency, u_memory.ar_gap_pct, u_memory.r_gap_pct, u_record.ready_pct);
        setup_case(name, 1'b0);
        enable();
        run_scans(0, 19, 1, 1, "random one at a time");
        run_scans(20, scan_count - 1, 1 + int'($urandom_range(5)), 1, "random");
        check_counters(name);
      end
    endtask

  endclass

  Bench bench = new;

  // Watchdog
  initial begin
    #4ms;
    stop("watchdog: the run took more than 4 ms of simulated time");
  end

  // Sequence
  initial begin
    realtime start_reset;
    string tests [$];
    int from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Nothing is judged before the resets have acted.
    start_reset = test_name == "resets" ? 40.0 : 60.0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    if (test_name == "resets") begin
      bench.load_case("workload", 1'b0);
      bench.load_phases();
      bench.first_cycle_accesses(1'b1, 1'b1, scan_count - 1, "start");
    end
    #(start_reset);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    if (test_name != "resets")
      bench.check_identity();
    $display("test %s, core_clk %0.3f ns, %0d lanes", test_name, core_period, lanes);

    // Tests listed with commas run in turn from the one reset, which keeps the sign-off bench
    // within its twelve runs.
    from = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(test_name.substr(from, index - 1));
        from = index + 1;
      end

    foreach (tests[index])
      case (tests[index])
        "basic": bench.test_basic();
        "workload": bench.test_workload();
        "latency250": bench.test_latency250();
        "stalls": bench.test_stalls();
        "shapes": bench.test_shapes();
        "errors": bench.test_errors();
        "invalidate": bench.test_invalidate();
        "unstable": bench.test_unstable();
        "resets": bench.test_resets();
        "csr": bench.test_csr();
        "random": bench.test_random();
        "lane_rate": bench.test_lane_rate();
        "lane_share": bench.test_lane_share();
        "lane_catchup": bench.test_lane_catchup();
        "lane_three": bench.test_lane_three();
        default: stop($sformatf("unknown test %s", tests[index]));
      endcase
    finish_run();
  end

endmodule
