// Decode lane. It runs one scan at a time, from its first leaf to its status
// beat. Leaf beats from the fill unit land in a 4 KiB ring (u_buf), and the
// lane decodes one 16-byte word per cycle. The lane asks for bursts so that
// they land about when it needs them, and decodes the newest words from flops
// while their writes go on. A longer lag is read back from the macro. The
// reads then come before the writes, which wait in the staging, unless another
// lane waits on the read bus for data. Entries are assembled from the word
// stream, their keys rebuilt and checked in a short pipeline, and records wait
// in a four-entry queue for the merge.
module rse_lane (
  input  logic         clk,
  input  logic         rst_n,
  output logic         clk_req,

  input  logic         start,
  input  logic [191:0] ctx_start_key,
  input  logic [191:0] ctx_end_key,
  input  logic [47:0]  ctx_snapshot,
  input  logic [15:0]  ctx_tag,
  input  logic [31:0]  ctx_leaf,
  input  logic [7:0]   ctx_error,
  output logic         idle,

  // Burst requests. A 64-byte burst at offset 64 x fill_burst of fill_page
  // is issued on every edge where fill_valid and fill_ready are both high.
  // The lane asks only while its ring has room for the burst.
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [31:0]  fill_page,
  output logic [5:0]   fill_burst,
  output logic         fill_behind,

  // Leaf beats, in the order the lane's bursts were issued. There is no
  // ready: the fill unit counts the staging's words from the beats that it
  // sent and the words that stage_drain reports, and sends a beat only when
  // the staging can take it. port_shared is high while the descent has
  // reads open or another lane waits on the read bus. starved tells the fill
  // unit that this lane has no word to decode and no record queued.
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_error,
  output logic         stage_drain,
  input  logic         port_shared,
  output logic         starved,

  // Record and status beats, ready to go on the port. A beat moves on every
  // edge where rec_valid and rec_ready are both high. rec_many tells the
  // merge that a second beat follows, so it may keep rec_ready high.
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_many,
  output logic [255:0] rec_data,
  output logic         rec_status,
  output logic         rec_error
);

  localparam logic [7:0] LEAF_PAGE     = 8'h10;
  localparam logic [7:0] LEAF_LEVEL    = 8'h11;
  localparam logic [7:0] LEAF_RESP     = 8'h12;
  localparam logic [7:0] LEAF_FORMAT   = 8'h13;
  localparam logic [7:0] ENTRY_FORMAT  = 8'h14;
  localparam logic [7:0] SIBLING_ORDER = 8'h15;

  // The staging keeps the last 8 words that arrived, written or not. A word
  // older than that is in the macro, and a lane that has fallen that far
  // behind reads it back. It then reads in every cycle and holds its writes in
  // the staging until the fill unit stops sending, unless port_shared is high.
  // Then the staging writes ahead of the reads once it holds STAGE_ROOM words,
  // so that a whole burst always fits and the lane's beats never hold up a lane
  // that waits for data.
  localparam int STAGE_WORDS = 8;
  localparam int STAGE_ROOM  = 3;
  localparam int STAGE_BEATS = STAGE_WORDS / 2;
  localparam int STAGE_BITS  = $clog2(STAGE_WORDS);

  // A lane counts as behind, and gets fewer bursts, once a quarter of the ring
  // is written and not yet decoded. A lane whose record queue is full falls
  // behind, and taking its bursts away at the first word would starve it once
  // the queue drains.
  localparam logic [9:0] BEHIND_WORDS = 10'd64;

  // Words a lane may keep requested beyond what it decodes in one round trip
  localparam logic [10:0] WINDOW_MARGIN = 11'd8;

  typedef enum logic [1:0] {
    S_IDLE,
    S_RUN,
    S_FINISH,
    S_DRAIN
  } state_t;

  // Greater and equal from one tree, so that a key and its operand are
  // compared once for both
  function automatic logic [1:0] compare_key(input logic [191:0] key, input logic [191:0] other);
    logic [191:0] greater;
    logic [191:0] equal;
    greater = key & ~other;
    equal   = ~(key ^ other);
    for (int span = 1; span < 192; span = span * 2) begin
      for (int i = 0; i + span < 192; i = i + 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i]   = equal[i + span] & equal[i];
      end
    end
    return {greater[0], equal[0]};
  endfunction

  function automatic logic is_greater(input logic [191:0] key, input logic [191:0] other);
    return compare_key(key, other) == 2'b10;
  endfunction

  // Scan context
  state_t       state;
  logic [191:0] start_key;
  logic [191:0] end_key;
  logic [47:0]  snapshot;
  logic [15:0]  tag;
  logic [7:0]   error_code;
  logic [31:0]  sent_count;
  logic [31:0]  expected_page;
  logic         first_leaf;

  // Ring pointers. They are two bits wider than the ring address, so that
  // the distance between any two of them keeps its sign.
  logic [9:0]   alloc_ptr;
  logic [9:0]   arrive_ptr;
  logic [9:0]   drop_end;
  logic [9:0]   fetch_ptr;
  logic [9:0]   decode_base;
  logic [9:0]   next_base;

  // Request window and its round-trip timer
  logic         pace_active;
  logic [9:0]   pace_ptr;
  logic [8:0]   pace_demand;
  logic [9:0]   window;
  logic         window_open;

  // Page streams: the decode page and at most one page after it
  logic         stream_active;
  logic         next_valid;
  logic         next_started;
  logic [31:0]  next_page;

  // First beat with an error response, per page
  logic         decode_error_valid;
  logic [6:0]   decode_error_beat;
  logic         next_error_valid;
  logic [6:0]   next_error_beat;

  // Write staging, indexed by ring address
  logic [STAGE_BEATS-1:0][255:0] stage_data;
  logic [STAGE_BEATS-1:0]        stage_keep;
  logic [9:0]                    write_ptr;
  logic [9:0]                    stage_count;

  // Macro reads in flight
  logic         read_valid;
  logic [9:0]   read_addr;
  logic [7:0]   read_index;
  logic [127:0] ram_rdata;

  // A word that lands while the pipeline is held
  logic         held_valid;
  logic [127:0] held_word;
  logic [7:0]   held_index;

  // Word stage
  logic [127:0] previous_word;
  logic [12:0]  build_start;
  logic [12:0]  next_start;
  logic         build_active;
  logic         build_header;
  logic         build_first;
  logic         build_last;
  logic         build_error_first;
  logic         build_error_second;
  logic         header_done;
  logic         entries_done;
  logic         bad_pending;
  logic         bad_error;

  // Leaf header
  logic         page_ok;
  logic         level_ok;
  logic         has_sibling;
  logic [15:0]  entry_count;
  logic         count_zero;
  logic         used_ok;
  logic         used_zero;
  logic [12:0]  used_bytes;
  logic [12:0]  room;
  logic [47:0]  split_version;
  logic         split_ok;
  logic [31:0]  sibling_page;

  // Entry pipeline
  logic              x1_valid;
  logic              x1_header;
  logic              x1_bad;
  logic              x1_first;
  logic              x1_last;
  logic              x1_error_first;
  logic              x1_error_second;
  logic              x1_error_any;
  logic [5:0]        x1_length;
  logic [2:0][127:0] x1_slot;

  logic         x2_valid;
  logic         x2_header;
  logic         x2_bad;
  logic         x2_format;
  logic         x2_last;
  logic         x2_error_first;
  logic         x2_error_second;
  logic         x2_error_any;
  logic         x2_visible;
  logic [4:0]   x2_shared;
  logic [191:0] x2_suffix;
  logic [47:0]  x2_locator;

  logic         x3_valid;
  logic         x3_header;
  logic         x3_bad;
  logic         x3_format;
  logic         x3_last;
  logic         x3_error_first;
  logic         x3_error_second;
  logic         x3_error_any;
  logic         x3_visible;
  logic [191:0] x3_key;
  logic [47:0]  x3_locator;
  logic         x3_ge_start;
  logic         x3_gt_start;
  logic         x3_gt_end;
  logic         x3_ge_high;
  logic         x3_gt_high;
  logic [191:0] high_key;

  // Page decisions. The sibling flag and split check are copied when the
  // header is decided, because the word stage may already be reading the
  // next page's header while this page's last entries are decided.
  logic [15:0]  entries_left;
  logic         follow;
  logic         page_sibling;
  logic         page_split_ok;
  logic         header_decided;
  logic         left_early;

  // Record queue
  logic [3:0][239:0] queue_data;
  logic [3:0]        queue_status;
  logic [3:0]        queue_error;
  logic [3:0]        queue_full;
  logic [2:0]        queue_count;

  // ------------------------------------------------------------------
  // Decide stage
  // ------------------------------------------------------------------

  logic       decide_push;
  logic       decide_end;
  logic       decide_leave;
  logic       decide_request;
  logic       decide_follow;
  logic [7:0] decide_code;
  logic       entry_ignore;
  logic       entry_stop;
  logic       pop;
  logic       queue_room;
  logic       queue_blocked;
  logic       freeze;
  logic       act;
  logic       flush;

  assign entry_ignore = page_sibling & page_split_ok & x3_ge_high;
  assign entry_stop   = ~entry_ignore & x3_gt_end;

  always_comb begin
    decide_push    = 1'b0;
    decide_end     = 1'b0;
    decide_leave   = 1'b0;
    decide_request = 1'b0;
    decide_follow  = follow;
    decide_code    = 8'h00;

    if (x3_header) begin
      // Header checks, then rule 2 and the early request of rule 4
      if (x3_error_any) begin
        decide_code = LEAF_RESP;
      end else if (!page_ok) begin
        decide_code = LEAF_PAGE;
      end else if (!level_ok) begin
        decide_code = LEAF_LEVEL;
      end else if (!used_ok) begin
        decide_code = LEAF_FORMAT;
      end else if (!first_leaf && has_sibling && !x3_gt_high) begin
        decide_code = SIBLING_ORDER;
      end

      if (decide_code != 8'h00) begin
        decide_end = 1'b1;
      end else if (has_sibling && split_ok && !x3_gt_start) begin
        decide_request = 1'b1;
        decide_leave   = 1'b1;
      end else begin
        decide_follow  = has_sibling & ~x3_gt_end;
        decide_request = decide_follow;
        if (used_zero) begin
          if (!count_zero) begin
            decide_code = LEAF_FORMAT;
            decide_end  = 1'b1;
          end else if (decide_follow) begin
            decide_leave = 1'b1;
          end else begin
            decide_end = 1'b1;
          end
        end
      end
    end else begin
      // Entry checks in the order the bytes are read, then rule 3
      if (x3_error_first) begin
        decide_code = LEAF_RESP;
      end else if (x3_bad) begin
        decide_code = ENTRY_FORMAT;
      end else if (x3_error_second) begin
        decide_code = LEAF_RESP;
      end else if (x3_format) begin
        decide_code = ENTRY_FORMAT;
      end else if (x3_error_any) begin
        decide_code = LEAF_RESP;
      end

      if (decide_code != 8'h00) begin
        decide_end = 1'b1;
      end else if (entry_stop) begin
        decide_end = 1'b1;
      end else begin
        decide_push = ~entry_ignore & x3_ge_start & x3_visible;
        if (x3_last) begin
          if (entries_left != 16'd1) begin
            decide_code = LEAF_FORMAT;
            decide_end  = 1'b1;
          end else if (follow) begin
            decide_leave = ~left_early;
          end else begin
            decide_end = 1'b1;
          end
        end
      end
    end
  end

  assign pop           = rec_valid & rec_ready;
  assign queue_room    = (queue_count != 3'd4) | pop;
  assign queue_blocked = (queue_count == 3'd4) & ~pop;

  // An entry that reaches the decide stage while the queue is full and not
  // emptied holds the whole pipeline, word stage included. It is held whether
  // or not it would push, so that the hold comes from registers only.
  assign freeze = x3_valid & ~x3_header & queue_blocked;
  assign act    = x3_valid & ~freeze;
  assign flush  = act & (decide_end | decide_leave);

  // ------------------------------------------------------------------
  // Page streams and ring space
  // ------------------------------------------------------------------

  logic       begin_scan;
  logic       request;
  logic       early_leave;
  logic       leave;
  logic       end_scan;
  logic       transfer;
  logic [9:0] alloc_next;
  logic [9:0] consume_ptr;
  logic [9:0] held_words;

  logic        stream_active_n;
  logic [31:0] stream_page_n;
  logic [5:0]  stream_burst_n;
  logic        next_valid_n;
  logic        next_started_n;
  logic [31:0] next_page_n;
  logic [9:0]  next_base_n;
  logic [9:0]  decode_base_n;
  logic [9:0]  drop_end_n;

  assign begin_scan  = start & (state == S_IDLE) & (ctx_error == 8'h00);
  assign request     = act & decide_request;
  assign leave       = (act & decide_leave) | (early_leave & ~end_scan);
  assign end_scan    = act & decide_end;
  assign transfer    = fill_valid & fill_ready;
  assign alloc_next  = alloc_ptr + (transfer ? 10'd4 : 10'd0);
  assign consume_ptr = read_valid ? read_addr : fetch_ptr;
  assign held_words  = alloc_next - consume_ptr;

  always_comb begin
    stream_active_n = stream_active;
    stream_page_n   = fill_page;
    stream_burst_n  = fill_burst;
    next_valid_n    = next_valid;
    next_started_n  = next_started;
    next_page_n     = next_page;
    next_base_n     = next_base;
    decode_base_n   = decode_base;
    drop_end_n      = drop_end;

    if (transfer) begin
      stream_burst_n = fill_burst + 6'd1;
      if (fill_burst == 6'd63) begin
        stream_active_n = 1'b0;
      end
    end

    if (begin_scan) begin
      stream_active_n = 1'b1;
      stream_page_n   = ctx_leaf;
      stream_burst_n  = 6'd0;
      decode_base_n   = alloc_ptr;
    end else if (end_scan) begin
      stream_active_n = 1'b0;
      next_valid_n    = 1'b0;
      next_started_n  = 1'b0;
      drop_end_n      = alloc_next;
    end else if (leave) begin
      // Beats still owed to the page we leave are dropped as they arrive
      if (next_started) begin
        decode_base_n = next_base;
        drop_end_n    = next_base;
      end else begin
        stream_active_n = 1'b1;
        stream_page_n   = request ? sibling_page : next_page;
        stream_burst_n  = 6'd0;
        decode_base_n   = alloc_next;
        drop_end_n      = alloc_next;
      end
      next_valid_n   = 1'b0;
      next_started_n = 1'b0;
    end else begin
      if (request) begin
        next_valid_n = 1'b1;
        next_page_n  = sibling_page;
      end
      if (!stream_active_n && next_valid_n && !next_started) begin
        stream_active_n = 1'b1;
        stream_page_n   = next_page_n;
        stream_burst_n  = 6'd0;
        next_started_n  = 1'b1;
        next_base_n     = alloc_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr     <= '0;
      drop_end      <= '0;
      decode_base   <= '0;
      next_base     <= '0;
      stream_active <= 1'b0;
      fill_page     <= '0;
      fill_burst    <= '0;
      fill_valid    <= 1'b0;
      next_valid    <= 1'b0;
      next_started  <= 1'b0;
      next_page     <= '0;
    end else begin
      alloc_ptr     <= alloc_next;
      drop_end      <= drop_end_n;
      decode_base   <= decode_base_n;
      next_base     <= next_base_n;
      stream_active <= stream_active_n;
      fill_page     <= stream_page_n;
      fill_burst    <= stream_burst_n;
      fill_valid    <= stream_active_n & window_open;
      next_valid    <= next_valid_n;
      next_started  <= next_started_n;
      next_page     <= next_page_n;
    end
  end

  // ------------------------------------------------------------------
  // Beat arrival and write staging
  // ------------------------------------------------------------------

  logic [9:0] drop_distance;
  logic [9:0] next_offset;
  logic [9:0] decode_offset;
  logic       beat_drop;
  logic       beat_next;
  logic [6:0] beat_index;
  logic         stage_keep_head;
  logic         read_now;
  logic         stage_pop;
  logic         stage_write_now;
  logic [127:0] stage_word;

  assign drop_distance = drop_end - arrive_ptr;
  assign next_offset   = arrive_ptr - next_base;
  assign decode_offset = arrive_ptr - decode_base;
  assign beat_drop     = (drop_distance != 10'd0) & ~drop_distance[9];
  assign beat_next     = next_started & ~next_offset[9];
  assign beat_index    = beat_next ? next_offset[7:1] : decode_offset[7:1];

  // A word of a dropped page leaves the staging without the macro. A kept
  // word waits while the word stage reads the macro.
  assign stage_count     = arrive_ptr - write_ptr;
  assign stage_keep_head = stage_keep[write_ptr[STAGE_BITS-1:1]];
  assign stage_pop       = (stage_count != 10'd0) & ~(stage_keep_head & read_now);
  assign stage_word      = stage_data[write_ptr[STAGE_BITS-1:1]][{write_ptr[0], 7'd0} +: 128];
  assign stage_write_now = stage_pop & stage_keep_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_ptr  <= '0;
      write_ptr   <= '0;
      stage_drain <= 1'b0;
    end else begin
      stage_drain <= stage_pop;
      if (beat_valid) begin
        arrive_ptr <= arrive_ptr + 10'd2;
      end
      if (stage_pop) begin
        write_ptr <= write_ptr + 10'd1;
      end
    end
  end

  // Beats are word pairs, so arrive_ptr is always even
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      stage_data[arrive_ptr[STAGE_BITS-1:1]] <= beat_data;
      stage_keep[arrive_ptr[STAGE_BITS-1:1]] <= ~beat_drop;
    end
  end

  // Error responses per page, moved along when the lane changes page
  logic       decode_error_valid_n;
  logic [6:0] decode_error_beat_n;
  logic       next_error_valid_n;
  logic [6:0] next_error_beat_n;

  always_comb begin
    decode_error_valid_n = decode_error_valid;
    decode_error_beat_n  = decode_error_beat;
    next_error_valid_n   = next_error_valid;
    next_error_beat_n    = next_error_beat;

    if (beat_valid && beat_error && !beat_drop) begin
      if (beat_next && !next_error_valid) begin
        next_error_valid_n = 1'b1;
        next_error_beat_n  = beat_index;
      end else if (!beat_next && !decode_error_valid) begin
        decode_error_valid_n = 1'b1;
        decode_error_beat_n  = beat_index;
      end
    end

    if (begin_scan || end_scan) begin
      decode_error_valid_n = 1'b0;
      next_error_valid_n   = 1'b0;
    end else if (leave) begin
      decode_error_valid_n = next_started & next_error_valid_n;
      decode_error_beat_n  = next_error_beat_n;
      next_error_valid_n   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_error_valid <= 1'b0;
      decode_error_beat  <= '0;
      next_error_valid   <= 1'b0;
      next_error_beat    <= '0;
    end else begin
      decode_error_valid <= decode_error_valid_n;
      decode_error_beat  <= decode_error_beat_n;
      next_error_valid   <= next_error_valid_n;
      next_error_beat    <= next_error_beat_n;
    end
  end

  // ------------------------------------------------------------------
  // Macro port and fetch
  // ------------------------------------------------------------------

  logic [9:0]   lag_words;
  logic         in_stage;
  logic         in_ring;
  logic [127:0] stage_fetch;
  logic [127:0] flop_word;
  logic [7:0]   flop_index;
  logic [8:0]   fetch_index;
  logic         fetch_ok;
  logic         read_ok;
  logic         write_first;
  logic         flop_now;
  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;

  assign lag_words   = arrive_ptr - fetch_ptr;
  assign in_stage    = ~lag_words[9] & (lag_words != 10'd0) & (lag_words <= 10'(STAGE_WORDS));
  assign in_ring     = ~lag_words[9] & (lag_words > 10'(STAGE_WORDS));
  assign stage_fetch = stage_data[fetch_ptr[STAGE_BITS-1:1]][{fetch_ptr[0], 7'd0} +: 128];
  assign flop_word   = held_valid ? held_word : stage_fetch;
  assign flop_index  = held_valid ? held_index : fetch_index[7:0];
  assign fetch_ok    = (state == S_RUN) & ~freeze & ~flush & ~fetch_index[8];

  // A word still in the staging is decoded from the flops in any cycle, unless
  // a macro read lands then. An older word is read from the ring, one word
  // ahead while the pipeline is held. The read takes the single port ahead of
  // the staging's write only while nobody else waits on the read bus.
  assign write_first = port_shared & (stage_count >= 10'(STAGE_ROOM)) & stage_keep_head;
  assign flop_now    = fetch_ok & in_stage & ~read_valid & ~held_valid;
  assign read_ok     = (state == S_RUN) & ~flush & ~fetch_index[8] & (~freeze | ~(held_valid | read_valid));
  assign read_now    = read_ok & in_ring & ~write_first;

  assign ram_ce   = stage_write_now | read_now;
  assign ram_we   = stage_write_now;
  assign ram_addr = read_now ? fetch_ptr[7:0] : write_ptr[7:0];

  rse_sram u_buf (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (stage_word),
    .rdata (ram_rdata)
  );

  // The word index within the page is counted beside the pointer, so that
  // the word stage gets it from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      fetch_ptr   <= '0;
      fetch_index <= '0;
    end else begin
      // A read issued as the word stage moves to the next page belongs to
      // the old page and is not taken
      read_valid <= read_now & ~leave;
      if (begin_scan) begin
        fetch_ptr   <= alloc_ptr;
        fetch_index <= '0;
      end else if (end_scan) begin
        fetch_ptr   <= alloc_next;
        fetch_index <= '0;
      end else if (leave) begin
        fetch_ptr   <= decode_base_n;
        fetch_index <= '0;
      end else if (flop_now || read_now) begin
        fetch_ptr   <= fetch_ptr + 10'd1;
        fetch_index <= fetch_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr  <= fetch_ptr;
    read_index <= fetch_index[7:0];
  end

  // A word that lands as the pipeline stops is kept for the word stage, so
  // that the macro port is not spent on reading it again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (begin_scan || leave || end_scan) begin
      held_valid <= 1'b0;
    end else if (freeze && read_valid) begin
      held_valid <= 1'b1;
    end else if (!freeze && !flush) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (freeze && read_valid) begin
      held_word  <= ram_rdata;
      held_index <= read_index;
    end
  end

  // ------------------------------------------------------------------
  // Request window
  // ------------------------------------------------------------------

  // The ring serves as a latency buffer. A lane asks for a burst only while
  // its words in flight and not yet decoded fit in what it could decode over
  // one round trip of the read bus, plus WINDOW_MARGIN. Its beats then land
  // about when they are needed, and it rarely falls behind its staging, where
  // every word costs the macro port a write and a read. One burst at a time is
  // timed from the cycle it is asked for to its first beat, counting the
  // cycles in which the lane could have decoded. While a burst is timed, the
  // count so far may widen the window, so a lane that has run dry asks again
  // at once.
  logic        demand;
  logic [10:0] pace_window;
  logic [10:0] window_limit;
  logic [10:0] window_cost;

  assign demand       = (state == S_RUN) & ~freeze & ~flush & ~fetch_index[8];
  assign pace_window  = {2'b00, pace_demand} + WINDOW_MARGIN;
  assign window_limit = (pace_active && pace_window > {1'b0, window}) ? pace_window : {1'b0, window};
  assign window_cost  = {1'b0, held_words} + 11'd4;
  assign window_open  = (window_cost <= window_limit) & (window_cost <= 11'd256);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_active <= 1'b0;
      pace_ptr    <= '0;
      pace_demand <= '0;
      window      <= 10'd256;
    end else if (pace_active) begin
      if (beat_valid && arrive_ptr == pace_ptr) begin
        pace_active <= 1'b0;
        window      <= (pace_window > 11'd256) ? 10'd256 : pace_window[9:0];
      end else if (demand && pace_demand != 9'h1ff) begin
        pace_demand <= pace_demand + 9'd1;
      end
    end else if (fill_valid) begin
      pace_active <= 1'b1;
      pace_ptr    <= alloc_ptr;
      pace_demand <= '0;
    end
  end

  // A lane that has run dry with no record queued loses throughput for every
  // cycle that the read bus waits on another lane's beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starved <= 1'b0;
    end else begin
      starved <= (state == S_RUN) & ~freeze & ~flush & ~fetch_index[8] & (lag_words == 10'd0)
               & (queue_count == 3'd0);
    end
  end

  // ------------------------------------------------------------------
  // Word stage: header fields, entry bounds and entry assembly
  // ------------------------------------------------------------------

  logic [127:0] word;
  logic         word_go;
  logic         word_error;
  logic [7:0]   word_index;
  logic [7:0]   start_word;
  logic [3:0]   start_byte;
  logic [7:0]   word_offset;
  logic [12:0]  word_first_byte;
  logic         length_known;
  logic [7:0]   build_last_word;
  logic         write_previous;
  logic         write_current;
  logic [1:0]   previous_slot;
  logic [1:0]   current_slot;
  logic         complete;
  logic [127:0] funnel_pair;
  logic [127:0] funnel_word;
  logic [255:0] word_pair;

  logic         length_read;
  logic [7:0]   length_value;
  logic [12:0]  length_end;
  logic         length_bad;
  logic         length_last;
  logic         bad_emit;
  logic [15:0]  header_used;

  assign word       = read_valid ? ram_rdata : flop_word;
  assign word_go    = flop_now | ((read_valid | held_valid) & ~freeze & ~flush);
  assign word_index = read_valid ? read_index : flop_index;
  assign word_error = decode_error_valid & (word_index[7:1] >= decode_error_beat);

  assign start_word      = build_start[11:4];
  assign start_byte      = build_start[3:0];
  assign word_offset     = word_index - start_word;
  assign word_first_byte = {1'b0, word_index, 4'b0000};
  assign length_known    = next_start != build_start;
  assign build_last_word = 8'((next_start - 13'd1) >> 4);

  // A chunk is 16 entry bytes. The one that began in the previous word is cut
  // from both words, the one that begins here from this word alone.
  assign word_pair   = {word, previous_word};
  assign funnel_pair = word_pair[{1'b0, start_byte, 3'b000} +: 128];
  assign funnel_word = word >> {start_byte, 3'b000};

  assign previous_slot = word_offset[1:0] - 2'd1;
  assign current_slot  = word_offset[1:0];

  assign write_previous = build_active & length_known & (start_byte != 4'd0)
                        & (word_offset >= 8'd1) & (word_offset <= 8'd3)
                        & (next_start > word_first_byte);

  // Before its length is read, an entry can only complete its first chunk,
  // and only when it starts on a word boundary
  assign write_current = build_active & (word_offset <= 8'd2)
                       & (length_known
                          ? ((word_first_byte + {9'd0, start_byte} < next_start)
                             & ((start_byte == 4'd0) | (next_start <= word_first_byte + 13'd16)))
                          : ((word_offset == 8'd0) & (start_byte == 4'd0)));

  assign complete = word_go & build_active & length_known & (build_last_word == word_index);

  // Once the last entry of a page that goes on to its sibling is assembled,
  // the word stage moves to the sibling at once. Waiting for that entry's
  // decision would leave a gap of a few cycles in which new words are only
  // written, and a lane that writes most cycles cannot catch up afterwards.
  // Should the entry end the scan instead, the end flushes the early work.
  assign early_leave = complete & ~build_header & build_last & header_decided & follow;

  // Entry length loop: one byte select and one add. The bytes left in the
  // entry area are counted down beside it, so the bound check needs no add.
  assign length_read  = word_go & header_done & ~entries_done & (next_start[11:4] == word_index);
  assign length_value = read_valid ? 8'(ram_rdata >> {next_start[3:0], 3'b000})
                                   : 8'(flop_word >> {next_start[3:0], 3'b000});
  assign length_end   = next_start + {5'd0, length_value};
  assign length_bad   = (length_value < 8'd20) | (length_value > 8'd44) | ({5'd0, length_value} > room);
  assign length_last  = {5'd0, length_value} == room;

  assign bad_emit    = bad_pending & ~freeze & ~flush;
  assign header_used = word[79:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      build_header <= 1'b0;
      header_done  <= 1'b0;
      entries_done <= 1'b1;
      bad_pending  <= 1'b0;
      x1_valid     <= 1'b0;
    end else begin
      if (begin_scan || leave || end_scan) begin
        // The header is assembled as a pseudo entry over bytes 4 to 47, so
        // that the high key lands where an entry's suffix would
        build_active <= 1'b1;
        build_header <= 1'b1;
        header_done  <= 1'b0;
        entries_done <= 1'b0;
        bad_pending  <= 1'b0;
        x1_valid     <= complete & ~flush;
      end else begin
        x1_valid <= freeze ? x1_valid : (complete | bad_emit);
        if (bad_emit) begin
          bad_pending <= 1'b0;
        end
        if (complete && build_header) begin
          build_header <= 1'b0;
          header_done  <= 1'b1;
          build_active <= used_ok & ~used_zero;
          entries_done <= ~used_ok | used_zero;
        end else begin
          if (complete) begin
            build_active <= ~entries_done | length_read;
          end
          if (length_read) begin
            if (length_bad) begin
              build_active <= 1'b0;
              entries_done <= 1'b1;
              bad_pending  <= 1'b1;
            end else if (length_last) begin
              entries_done <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_scan || leave || end_scan) begin
      build_start <= 13'd4;
      next_start  <= 13'd48;
    end else if (word_go) begin
      previous_word <= word;

      if (complete && build_header) begin
        build_start <= 13'd64;
        next_start  <= 13'd64;
        room        <= used_bytes;
        build_first <= 1'b1;
      end else begin
        if (complete) begin
          build_start <= next_start;
        end
        if (length_read) begin
          next_start         <= length_end;
          room               <= room - {5'd0, length_value};
          build_first        <= next_start == 13'd64;
          build_last         <= length_last;
          build_error_first  <= word_error;
          build_error_second <= word_error;
          bad_error          <= word_error;
        end
        // The shared-prefix byte sits in the next word
        if (build_active && start_byte == 4'd15 && word_offset == 8'd1) begin
          build_error_second <= word_error;
        end
      end

      // Leaf header
      if (word_index == 8'd0) begin
        page_ok       <= word[31:0] == expected_page;
        level_ok      <= word[39:32] == 8'd0;
        has_sibling   <= word[40];
        entry_count   <= word[63:48];
        count_zero    <= word[63:48] == 16'd0;
        used_ok       <= header_used <= 16'd4032;
        used_zero     <= header_used == 16'd0;
        used_bytes    <= header_used[12:0];
        split_version <= word[127:80];
      end
      if (word_index == 8'd1) begin
        sibling_page <= word[31:0];
      end
    end
  end

  // The split version is compared a cycle after it lands, well before the
  // header reaches the decide stage
  always_ff @(posedge clk) begin
    split_ok <= ~is_greater({144'd0, split_version}, {144'd0, snapshot});
  end

  // Entry assembly buffer, handed to the next stage when complete
  always_ff @(posedge clk) begin
    if (word_go) begin
      for (int k = 0; k < 3; k++) begin
        if (write_previous && previous_slot == 2'(k)) begin
          x1_slot[k] <= funnel_pair;
        end
        if (write_current && current_slot == 2'(k)) begin
          x1_slot[k] <= funnel_word;
        end
      end
    end
    if (!freeze) begin
      x1_header       <= build_header;
      x1_bad          <= bad_emit;
      x1_first        <= build_first;
      x1_last         <= build_header ? used_zero : build_last;
      x1_error_first  <= bad_emit ? bad_error : build_error_first;
      x1_error_second <= build_error_second;
      x1_error_any    <= word_error;
      x1_length       <= 6'(next_start - build_start);
    end
  end

  // ------------------------------------------------------------------
  // Field extraction and suffix placement
  // ------------------------------------------------------------------

  logic [7:0]   entry_shared;
  logic [5:0]   suffix_length;
  logic [191:0] suffix;
  logic [191:0] suffix_mask;
  logic [47:0]  entry_begin;
  logic [47:0]  entry_end;
  logic [47:0]  entry_locator;
  logic [4:0]   shared_clamped;
  logic         entry_format;
  logic [191:0] prefix_mask;
  logic [191:0] merged_key;
  logic [1:0]   versus_start;
  logic         above_end;
  logic [1:0]   versus_high;

  assign entry_shared  = x1_header ? 8'd0 : x1_slot[0][15:8];
  assign suffix_length = x1_length - 6'd20;
  assign entry_begin   = x1_slot[0][63:16];
  assign entry_end     = x1_slot[0][111:64];
  assign entry_locator = {x1_slot[1][31:0], x1_slot[0][127:112]};

  // Suffix bytes in key order: entry bytes 20 to 43
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      if (j < 12) begin
        suffix[191 - 8 * j -: 8] = x1_slot[1][8 * (j + 4) +: 8];
      end else begin
        suffix[191 - 8 * j -: 8] = x1_slot[2][8 * (j - 12) +: 8];
      end
    end
  end

  assign suffix_mask    = ~({192{1'b1}} >> {suffix_length, 3'b000});
  assign shared_clamped = (entry_shared > 8'd24) ? 5'd24 : entry_shared[4:0];
  assign entry_format   = ~x1_header
                        & (({2'b00, entry_shared} + {4'd0, suffix_length} > 10'd24)
                           | (x1_first & (entry_shared != 8'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
    end else if (!freeze) begin
      x2_valid <= x1_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      x2_header       <= x1_header;
      x2_bad          <= x1_bad;
      x2_format       <= entry_format;
      x2_last         <= x1_last;
      x2_error_first  <= x1_error_first;
      x2_error_second <= x1_error_second;
      x2_error_any    <= x1_error_any;
      x2_visible      <= ~is_greater({144'd0, entry_begin}, {144'd0, snapshot})
                       & is_greater({144'd0, entry_end}, {144'd0, snapshot});
      x2_shared       <= shared_clamped;
      x2_suffix       <= (suffix & suffix_mask) >> {shared_clamped, 3'b000};
      x2_locator      <= entry_locator;
    end
  end

  // ------------------------------------------------------------------
  // Key rebuild and compares
  // ------------------------------------------------------------------

  // The shared prefix comes from the previous key, the loop closed in x3_key
  assign prefix_mask  = ~({192{1'b1}} >> {x2_shared, 3'b000});
  assign merged_key   = (x3_key & prefix_mask) | x2_suffix;
  assign versus_start = compare_key(merged_key, start_key);
  assign versus_high  = compare_key(merged_key, high_key);
  assign above_end    = is_greater(merged_key, end_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x3_valid <= 1'b0;
    end else if (!freeze) begin
      x3_valid <= x2_valid & ~flush;
    end
  end

  // The key closes a loop, so it is taken only from a valid entry
  always_ff @(posedge clk) begin
    if (!freeze) begin
      x3_header       <= x2_header;
      x3_bad          <= x2_bad;
      x3_format       <= x2_format;
      x3_last         <= x2_last;
      x3_error_first  <= x2_error_first;
      x3_error_second <= x2_error_second;
      x3_error_any    <= x2_error_any;
      x3_visible      <= x2_visible;
      x3_locator      <= x2_locator;
      x3_ge_start     <= |versus_start;
      x3_gt_start     <= versus_start[1];
      x3_gt_end       <= above_end;
      x3_ge_high      <= |versus_high;
      x3_gt_high      <= versus_high[1];
      if (x2_valid) begin
        x3_key <= merged_key;
      end
      // The entries behind a header compare against its high key
      if (x2_valid && x2_header && !flush) begin
        high_key <= merged_key;
      end
    end
  end

  // ------------------------------------------------------------------
  // Scan state and record queue
  // ------------------------------------------------------------------

  logic         push_record;
  logic         push_status;
  logic         push;
  logic [239:0] push_data;
  logic [2:0]   queue_kept;
  logic [2:0]   queue_count_n;
  logic [3:0]   queue_move;
  logic [3:0]   queue_full_n;

  assign push_record   = act & decide_push;
  assign push_status   = (state == S_FINISH) & queue_room;
  assign push          = push_record | push_status;
  assign push_data     = push_status ? {200'd0, error_code, sent_count} : {x3_locator, x3_key};
  assign queue_kept    = queue_count - (pop ? 3'd1 : 3'd0);
  assign queue_count_n = queue_kept + (push ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      idle        <= 1'b1;
      queue_count <= '0;
      queue_full  <= '0;
      rec_valid   <= 1'b0;
      rec_many    <= 1'b0;
      fill_behind <= 1'b0;
    end else begin
      queue_count <= queue_count_n;
      queue_full  <= queue_full_n;
      rec_valid   <= queue_full_n[0];
      rec_many    <= queue_full_n[0] & queue_full_n[1];
      fill_behind <= (state == S_RUN) & ~lag_words[9] & (lag_words >= BEHIND_WORDS);

      case (state)
        S_IDLE: begin
          if (start) begin
            idle <= 1'b0;
            if (ctx_error == 8'h00) begin
              state <= S_RUN;
            end else begin
              state <= S_FINISH;
            end
          end
        end
        S_RUN: begin
          if (end_scan) begin
            state <= S_FINISH;
          end
        end
        S_FINISH: begin
          if (push_status) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (queue_count_n == 3'd0) begin
            state <= S_IDLE;
            idle  <= 1'b1;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE && start) begin
      start_key     <= ctx_start_key;
      end_key       <= ctx_end_key;
      snapshot      <= ctx_snapshot;
      tag           <= ctx_tag;
      error_code    <= ctx_error;
      sent_count    <= '0;
      expected_page <= ctx_leaf;
      first_leaf    <= 1'b1;
    end else begin
      if (push_record) begin
        sent_count <= sent_count + 32'd1;
      end
      if (end_scan) begin
        error_code <= decide_code;
      end
      if (leave) begin
        expected_page <= request ? sibling_page : next_page;
        first_leaf    <= 1'b0;
      end
    end

    // Entries still owed by the header's count
    if (act && x3_header) begin
      entries_left  <= entry_count;
      follow        <= decide_follow;
      page_sibling  <= has_sibling;
      page_split_ok <= split_ok;
    end else if (act) begin
      entries_left <= entries_left - 16'd1;
    end

    if (begin_scan || leave) begin
      header_decided <= 1'b0;
    end else if (act && x3_header) begin
      header_decided <= 1'b1;
    end
    if (begin_scan || (act && x3_header)) begin
      left_early <= 1'b0;
    end else if (early_leave && !end_scan) begin
      left_early <= 1'b1;
    end
  end

  // Records enter at slot 3 and move one slot towards the head whenever the
  // slot ahead is free or being emptied, so each slot has one source. The
  // count reserves space as a plain FIFO would, and slot 3 is always free
  // when the count allows a push.
  always_comb begin
    logic moving;
    moving        = pop;
    queue_move[0] = moving;
    for (int i = 1; i < 4; i++) begin
      moving        = queue_full[i] & (~queue_full[i - 1] | moving);
      queue_move[i] = moving;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      queue_full_n[i] = queue_move[i + 1] | (queue_full[i] & ~queue_move[i]);
    end
    queue_full_n[3] = push | (queue_full[3] & ~queue_move[3]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (queue_move[i + 1]) begin
        queue_data[i]   <= queue_data[i + 1];
        queue_status[i] <= queue_status[i + 1];
        queue_error[i]  <= queue_error[i + 1];
      end
    end
    if (push) begin
      queue_data[3]   <= push_data;
      queue_status[3] <= push_status;
      queue_error[3]  <= push_status & (error_code != 8'h00);
    end
  end

  assign rec_data   = {tag, queue_data[0]};
  assign rec_status = queue_status[0];
  assign rec_error  = queue_error[0];

  // The gate stays open while a beat can still arrive, even for a dropped page,
  // and for one edge after the staging empties, so that stage_drain falls
  assign clk_req = (state != S_IDLE) | start | beat_valid | (stage_count != 10'd0) | stage_drain;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // Last pointer that arrived at and was written to each ring word, kept
  // only for the checks below
  logic [255:0]     shadow_valid;
  logic [9:0]       shadow_ptr [256];
  logic [255:0]     arrived_valid;
  logic [9:0]       arrived_ptr [256];
  logic             fetch_written;
  logic             fetch_arrived;
  logic [9:0]       index_check;

  // An entry is cleared when a burst claims its word again, so that a pointer
  // from an earlier lap of the ring cannot match
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid  <= '0;
      arrived_valid <= '0;
    end else begin
      if (transfer) begin
        for (int i = 0; i < 4; i++) begin
          shadow_valid[alloc_ptr[7:0] + 8'(i)]  <= 1'b0;
          arrived_valid[alloc_ptr[7:0] + 8'(i)] <= 1'b0;
        end
      end
      if (ram_we) begin
        shadow_valid[ram_addr] <= 1'b1;
      end
      if (beat_valid) begin
        arrived_valid[arrive_ptr[7:0]]         <= 1'b1;
        arrived_valid[arrive_ptr[7:0] + 8'd1]  <= 1'b1;
      end
    end
    if (ram_we) begin
      shadow_ptr[ram_addr] <= write_ptr;
    end
    if (beat_valid) begin
      arrived_ptr[arrive_ptr[7:0]]        <= arrive_ptr;
      arrived_ptr[arrive_ptr[7:0] + 8'd1] <= arrive_ptr + 10'd1;
    end
  end

  assign fetch_written = shadow_valid[fetch_ptr[7:0]] && shadow_ptr[fetch_ptr[7:0]] == fetch_ptr;
  assign fetch_arrived = arrived_valid[fetch_ptr[7:0]] && arrived_ptr[fetch_ptr[7:0]] == fetch_ptr;
  assign index_check   = fetch_ptr - decode_base;

  // Assertions wait for a reset, because the registers start at random
  // Only the checks read this flag, so the initial value never reaches a gate.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(start && state != S_IDLE));
      assert (stage_count - (stage_pop ? 10'd1 : 10'd0) + (beat_valid ? 10'd2 : 10'd0) <= 10'(STAGE_WORDS));
      assert (queue_count_n <= 3'd4);
      assert (!(push && queue_full[3] && !queue_move[3]));
      assert (held_words <= 10'd256);
      if (state == S_RUN) begin
        assert (index_check == {1'b0, fetch_index});
      end

      // One word per cycle. While the next word of the page has arrived, the
      // lane decodes a word or reads one from the ring in every cycle, unless
      // an entry in the decide stage waits on a full record queue that is not
      // emptied, or a kept staging word takes the macro port from a ring read
      // while the read port is shared. The cycle that leaves the page and the
      // wait for that decision after the page's last word decode nothing of
      // the page.
      if (state == S_RUN && !(x3_valid && !x3_header && queue_count == 3'd4 && !(rec_valid && rec_ready))
          && !(port_shared && !lag_words[9] && lag_words > 10'(STAGE_WORDS)
               && arrive_ptr - write_ptr >= 10'(STAGE_ROOM) && stage_keep[write_ptr[STAGE_BITS-1:1]])
          && !flush && !fetch_index[8] && fetch_arrived) begin
        assert (word_go || read_now);
      end
      if (read_now) begin
        assert (fetch_written);
      end
      assert (!(held_valid && read_valid));
      if (flop_now) begin
        assert (fetch_arrived);
      end

      // Beats are pairs of words, and a kept beat lies inside its page
      if (beat_valid && !beat_drop) begin
        assert (!next_offset[0] && !decode_offset[0]);
        assert (beat_next ? !next_offset[8] : (decode_offset[9:8] == 2'b00));
      end

      // A word decoded from the ring was written there first
      if (word_go) begin
        assert ((^word) !== 1'bx);
      end
    end
  end

endmodule
