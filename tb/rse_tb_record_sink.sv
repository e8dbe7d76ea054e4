// Record port sink and checker for the rse testbench
module rse_tb_record_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_tvalid,
  output logic         rec_tready,
  input  logic [255:0] rec_tdata,
  input  logic [1:0]   rec_tid,
  input  logic [1:0]   rec_tuser,
  input  logic         rec_tlast
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCANS_MAX = 1024;
  localparam int LINES_MAX = 32768;

  // Expected beats of the two outcomes
  logic [259:0] expect_a [0:LINES_MAX-1];
  logic [259:0] expect_b [0:LINES_MAX-1];
  int first_a [0:SCANS_MAX-1];
  int length_a [0:SCANS_MAX-1];
  int first_b [0:SCANS_MAX-1];
  int length_b [0:SCANS_MAX-1];

  // Scans that may send beats, by tag
  int pending_scan [int];
  int pending_sets [int];
  int pending_position [int];
  int pending_tid [int];
  int pending_lane [int];
  bit pending_failed [int];

  // Finished scans, by tag
  int done_tid [int];

  // Open packet on each rec_tid
  bit open_packet [0:3];
  int open_tag [0:3];

  // Ready pattern
  int ready_pct = 100;
  bit ready_hold = 1'b0;
  int lanes = 4;

  // Counts since the last reset
  int records = 0;
  int status_beats = 0;
  int error_beats = 0;
  int last_error_code = 0;
  int last_error_tag = 0;

  int errors = 0;
  longint beats_checked = 0;
  int scans_checked = 0;
  longint cycle = 0;

  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic [255:0] previous_data = '0;
  logic [1:0]   previous_tid = '0;
  logic [1:0]   previous_user = '0;
  logic         previous_last = 1'b0;

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR record t=%0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // Expected beats
  function automatic int split_scans(bit second, int lines);
    int scan;
    int start;
    scan = 0;
    start = 0;
    for (int line = 0; line < lines; line++) begin
      logic [259:0] value;
      value = second ? expect_b[line] : expect_a[line];
      if (value[256]) begin
        if (scan < SCANS_MAX) begin
          if (second) begin
            first_b[scan] = start;
            length_b[scan] = line - start + 1;
          end else begin
            first_a[scan] = start;
            length_a[scan] = line - start + 1;
          end
        end
        scan++;
        start = line + 1;
      end
    end
    return scan;
  endfunction

  task automatic load(string folder, int scan_count, int lines_a, int lines_b);
    string path;
    int found;
    if (scan_count > SCANS_MAX || lines_a > LINES_MAX || lines_b > LINES_MAX)
      report($sformatf("%s is larger than the bench holds", folder));
    path = {folder, "/expect.hex"};
    $readmemh(path, expect_a);
    found = split_scans(1'b0, lines_a);
    if (found != scan_count)
      report($sformatf("%s/expect.hex holds %0d scans, counts.hex says %0d", folder, found, scan_count));
    if (lines_b > 0) begin
      path = {folder, "/expect_b.hex"};
      $readmemh(path, expect_b);
      found = split_scans(1'b1, lines_b);
      if (found != scan_count)
        report($sformatf("%s/expect_b.hex holds %0d scans, counts.hex says %0d", folder, found, scan_count));
    end
    pending_scan.delete();
    pending_sets.delete();
    pending_position.delete();
    pending_tid.delete();
    pending_lane.delete();
    pending_failed.delete();
    done_tid.delete();
  endtask

  // Expected line of a scan with its tag replaced
  function automatic logic [259:0] expected_line(bit second, int scan, int position, int tag);
    logic [259:0] value;
    if (second)
      value = expect_b[first_b[scan] + position];
    else
      value = expect_a[first_a[scan] + position];
    value[255:240] = 16'(tag);
    return value;
  endfunction

  function automatic int scan_length(bit second, int scan);
    return second ? length_b[scan] : length_a[scan];
  endfunction

  // The scan may match outcome a (sets bit 0), outcome b (bit 1) or either.
  function automatic void expect_scan(int tag, int scan, int sets);
    if (pending_scan.exists(tag))
      report($sformatf("tag %h started twice", tag));
    pending_scan[tag] = scan;
    pending_sets[tag] = sets;
    pending_position[tag] = 0;
    pending_tid[tag] = -1;
    pending_lane[tag] = -1;
    pending_failed[tag] = 1'b0;
    if (done_tid.exists(tag))
      done_tid.delete(tag);
  endfunction

  function automatic void require_lane(int tag, int lane);
    if (pending_scan.exists(tag))
      pending_lane[tag] = lane;
  endfunction

  function automatic int pending_count();
    return pending_scan.num();
  endfunction

  function automatic bit is_done(int tag);
    return done_tid.exists(tag);
  endfunction

  function automatic int finished_tid(int tag);
    return done_tid.exists(tag) ? done_tid[tag] : -1;
  endfunction

  // Accepted tags get no status beat after a core reset.
  function automatic void drop_pending();
    pending_scan.delete();
    pending_sets.delete();
    pending_position.delete();
    pending_tid.delete();
    pending_lane.delete();
    pending_failed.delete();
  endfunction

  function automatic void clear_counts();
    records = 0;
    status_beats = 0;
    error_beats = 0;
    last_error_code = 0;
    last_error_tag = 0;
  endfunction

  function automatic string scan_name(int tag);
    return $sformatf("scan %0d (tag %h)", pending_scan[tag], tag);
  endfunction

  // One beat at the handshake
  function automatic void check_beat();
    int tag;
    int tid;
    int sets;
    int position;
    logic [259:0] got;

    tag = int'(rec_tdata[255:240]);
    tid = int'(rec_tid);
    got = {2'b00, rec_tuser, rec_tdata};
    beats_checked++;

    // Counters as the engine keeps them
    if (rec_tuser[0]) begin
      status_beats++;
      if (rec_tuser[1]) begin
        error_beats++;
        last_error_code = int'(rec_tdata[39:32]);
        last_error_tag = tag;
      end
    end else begin
      records++;
    end

    if (rec_tlast !== rec_tuser[0])
      report($sformatf("tlast %b with tuser %b, tag %h", rec_tlast, rec_tuser, tag));
    if (tid >= lanes)
      report($sformatf("rec_tid %0d with %0d lanes, tag %h", tid, lanes, tag));

    // One scan per rec_tid until its status beat
    if (open_packet[tid] && open_tag[tid] != tag)
      report($sformatf("tag %h on rec_tid %0d inside the open packet of tag %h", tag, tid, open_tag[tid]));
    open_packet[tid] = !rec_tlast;
    open_tag[tid] = tag;

    if (!pending_scan.exists(tag)) begin
      report($sformatf("beat of tag %h that no running scan has: tuser %b data %h", tag, rec_tuser, rec_tdata));
      return;
    end

    if (pending_tid[tag] < 0) begin
      pending_tid[tag] = tid;
      if (pending_lane[tag] >= 0 && pending_lane[tag] != tid)
        report($sformatf("%s started on an idle engine and came on rec_tid %0d, not lane %0d",
                         scan_name(tag), tid, pending_lane[tag]));
    end else if (pending_tid[tag] != tid) begin
      report($sformatf("%s moved from rec_tid %0d to %0d", scan_name(tag), pending_tid[tag], tid));
    end

    // Compare with each outcome still possible
    sets = pending_sets[tag];
    position = pending_position[tag];
    if (!pending_failed[tag]) begin
      int left;
      left = sets;
      for (int set = 0; set < 2; set++) begin
        if (sets[set]) begin
          if (position >= scan_length(set[0], pending_scan[tag]) ||
              expected_line(set[0], pending_scan[tag], position, tag) !== got)
            left[set] = 1'b0;
        end
      end
      if (left == 0) begin
        int shown;
        shown = sets[0] ? 0 : 1;
        pending_failed[tag] = 1'b1;
        if (position < scan_length(shown[0], pending_scan[tag]))
          report($sformatf("%s beat %0d on rec_tid %0d\n  expected %h\n  got      %h", scan_name(tag),
                           position, tid, expected_line(shown[0], pending_scan[tag], position, tag), got));
        else
          report($sformatf("%s beat %0d is past its %0d expected beats: %h", scan_name(tag), position,
                           scan_length(shown[0], pending_scan[tag]), got));
      end
      pending_sets[tag] = left;
    end
    pending_position[tag] = position + 1;

    if (rec_tlast) begin
      if (!pending_failed[tag]) begin
        int left;
        left = pending_sets[tag];
        for (int set = 0; set < 2; set++)
          if (left[set] && position + 1 != scan_length(set[0], pending_scan[tag]))
            left[set] = 1'b0;
        pending_sets[tag] = left;
        if (left == 0)
          report($sformatf("%s ended after %0d beats", scan_name(tag), position + 1));
        else
          scans_checked++;
      end
      done_tid[tag] = tid;
      pending_scan.delete(tag);
      pending_sets.delete(tag);
      pending_position.delete(tag);
      pending_tid.delete(tag);
      pending_lane.delete(tag);
      pending_failed.delete(tag);
    end
  endfunction

  always @(posedge clk)
    cycle++;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tready <= 1'b0;
      previous_valid = 1'b0;
      previous_ready = 1'b0;
      for (int tid = 0; tid < 4; tid++) begin
        open_packet[tid] = 1'b0;
        open_tag[tid] = 0;
      end
      clear_counts();
      drop_pending();
    end else begin
      // Payload held while the sink stalls
      if (previous_valid && !previous_ready) begin
        if (!rec_tvalid)
          report("rec_tvalid dropped before the handshake");
        else if (rec_tdata !== previous_data || rec_tid !== previous_tid || rec_tuser !== previous_user
                 || rec_tlast !== previous_last)
          report("record beat changed while rec_tvalid waited");
      end
      previous_valid = rec_tvalid;
      previous_ready = rec_tready;
      previous_data = rec_tdata;
      previous_tid = rec_tid;
      previous_user = rec_tuser;
      previous_last = rec_tlast;

      if (rec_tvalid && rec_tready)
        check_beat();

      rec_tready <= !ready_hold && (ready_pct >= 100 || int'($urandom_range(99)) < ready_pct);
    end
  end

  function automatic void summary();
    $display("check records: %0d beats, %0d scans matched, %0d errors", beats_checked, scans_checked, errors);
  endfunction

endmodule
