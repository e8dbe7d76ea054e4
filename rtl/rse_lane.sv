// Decode lane. It runs one scan at a time, from its first leaf to its status
// beat. Leaf beats from the fill unit land in a 4 KiB ring (u_buf), and the
// lane decodes one 16-byte word per cycle, taken from the write path when it
// has caught up and read back from the macro when it is behind. Entries are
// assembled from the word stream, their keys rebuilt and checked in a short
// pipeline, and records wait in a four-entry queue for the merge.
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

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [31:0]  fill_page,
  output logic [5:0]   fill_burst,
  output logic         fill_behind,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_error,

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

  // A lane counts as behind, and is throttled by the fill unit, only once a
  // quarter of the ring is written and not yet decoded. A lane whose record
  // queue is full also falls behind, and throttling it at the first word would
  // starve it once the queue drains.
  localparam logic [9:0] BEHIND_WORDS = 10'd64;

  typedef enum logic [1:0] {
    S_IDLE,
    S_RUN,
    S_FINISH,
    S_DRAIN
  } state_t;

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

  // Ring pointers, one bit wider than the ring so that full and empty differ
  logic [9:0]   alloc_ptr;
  logic [9:0]   arrive_ptr;
  logic [9:0]   drop_end;
  logic [9:0]   fetch_ptr;
  logic [9:0]   decode_base;
  logic [9:0]   next_base;

  // Page streams: the decode page and at most one page after it
  logic         stream_active;
  logic         stream_next;
  logic         next_valid;
  logic         next_started;
  logic [31:0]  next_page;

  // First beat with an error response, per page
  logic         decode_err_valid;
  logic [6:0]   decode_err_beat;
  logic         next_err_valid;
  logic [6:0]   next_err_beat;

  // Write staging
  logic [2:0][127:0] stage_data;
  logic [2:0][9:0]   stage_addr;
  logic [2:0]        stage_write;
  logic [1:0]        stage_count;

  // Macro reads in flight
  logic         read_valid;
  logic [9:0]   read_addr;
  logic [7:0]   read_index;
  logic [127:0] ram_rdata;

  // Word stage
  logic [127:0] prev_word;
  logic [12:0]  asm_start;
  logic [12:0]  next_start;
  logic         asm_active;
  logic         asm_header;
  logic         asm_first;
  logic         asm_last;
  logic         asm_err_first;
  logic         asm_err_second;
  logic         hdr_done;
  logic         entries_done;
  logic         bad_pending;
  logic         bad_err;

  // Leaf header
  logic         page_ok;
  logic         level_ok;
  logic         has_sibling;
  logic [15:0]  entry_count;
  logic         used_ok;
  logic         used_zero;
  logic [12:0]  limit;
  logic         split_ok;
  logic [31:0]  sibling_page;

  // Entry pipeline
  logic              x1_valid;
  logic              x1_header;
  logic              x1_bad;
  logic              x1_first;
  logic              x1_last;
  logic              x1_err_first;
  logic              x1_err_second;
  logic              x1_err_any;
  logic [5:0]        x1_length;
  logic [2:0][127:0] x1_slot;

  logic         x3_valid;
  logic         x3_header;
  logic         x3_bad;
  logic         x3_format;
  logic         x3_last;
  logic         x3_err_first;
  logic         x3_err_second;
  logic         x3_err_any;
  logic         x3_visible;
  logic [191:0] x3_key;
  logic [47:0]  x3_locator;
  logic         x3_ge_start;
  logic         x3_gt_start;
  logic         x3_gt_end;
  logic         x3_ge_high;
  logic         x3_gt_high;
  logic [191:0] high_key;

  // Page decisions
  logic [7:0]   parsed;
  logic         follow;

  // Record queue
  logic [3:0][239:0] queue_data;
  logic [3:0]        queue_status;
  logic [3:0]        queue_error;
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
  logic [7:0] parsed_next;
  logic       pop;
  logic       queue_room;
  logic       stall;
  logic       act;
  logic       flush;

  assign parsed_next  = parsed + 8'd1;
  assign entry_ignore = has_sibling & split_ok & x3_ge_high;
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
      if (x3_err_any) begin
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
      end else if (has_sibling && !x3_gt_start) begin
        decide_request = 1'b1;
        decide_leave   = 1'b1;
      end else begin
        decide_follow  = has_sibling & ~x3_gt_end;
        decide_request = decide_follow;
        if (used_zero) begin
          if (entry_count != 16'd0) begin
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
      if (x3_err_first) begin
        decide_code = LEAF_RESP;
      end else if (x3_bad) begin
        decide_code = ENTRY_FORMAT;
      end else if (x3_err_second) begin
        decide_code = LEAF_RESP;
      end else if (x3_format) begin
        decide_code = ENTRY_FORMAT;
      end else if (x3_err_any) begin
        decide_code = LEAF_RESP;
      end

      if (decide_code != 8'h00) begin
        decide_end = 1'b1;
      end else if (entry_stop) begin
        decide_end = 1'b1;
      end else begin
        decide_push = ~entry_ignore & x3_ge_start & x3_visible;
        if (x3_last) begin
          if (parsed_next != entry_count[7:0] || entry_count[15:8] != 8'd0) begin
            decide_code = LEAF_FORMAT;
            decide_end  = 1'b1;
          end else if (follow) begin
            decide_leave = 1'b1;
          end else begin
            decide_end = 1'b1;
          end
        end
      end
    end
  end

  assign pop        = rec_valid & rec_ready;
  assign queue_room = (queue_count != 3'd4) | pop;
  assign act        = x3_valid;
  assign flush      = act & (decide_end | decide_leave);

  // Queue space is reserved before a word is decoded: every event already in
  // the pipeline may still push a record, and the word may complete one more.
  // The stages behind the word stage therefore never stop.
  assign stall = ({1'b0, queue_count} - (pop ? 4'd1 : 4'd0)
                  + (x1_valid ? 4'd1 : 4'd0) + (x3_valid ? 4'd1 : 4'd0)) > 4'd3;

  // ------------------------------------------------------------------
  // Page streams and ring space
  // ------------------------------------------------------------------

  logic       begin_scan;
  logic       request;
  logic       leave;
  logic       end_scan;
  logic       transfer;
  logic [9:0] alloc_next;
  logic [9:0] consume_ptr;
  logic [9:0] held_words;
  logic [31:0] request_page;

  logic        stream_active_n;
  logic        stream_next_n;
  logic [31:0] stream_page_n;
  logic [5:0]  stream_burst_n;
  logic        next_valid_n;
  logic        next_started_n;
  logic [31:0] next_page_n;
  logic [9:0]  next_base_n;
  logic [9:0]  decode_base_n;
  logic [9:0]  drop_end_n;

  assign begin_scan   = start & (state == S_IDLE) & (ctx_error == 8'h00);
  assign request      = act & decide_request;
  assign leave        = act & decide_leave;
  assign end_scan     = act & decide_end;
  assign request_page = sibling_page;
  assign transfer     = fill_valid & fill_ready;
  assign alloc_next   = alloc_ptr + (transfer ? 10'd4 : 10'd0);
  assign consume_ptr  = read_valid ? read_addr : fetch_ptr;
  assign held_words   = alloc_next - consume_ptr;

  always_comb begin
    stream_active_n = stream_active;
    stream_next_n   = stream_next;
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
      stream_next_n   = 1'b0;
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
        stream_next_n = 1'b0;
        decode_base_n = next_base;
        drop_end_n    = next_base;
      end else begin
        stream_active_n = 1'b1;
        stream_next_n   = 1'b0;
        stream_page_n   = request ? request_page : next_page;
        stream_burst_n  = 6'd0;
        decode_base_n   = alloc_next;
        drop_end_n      = alloc_next;
      end
      next_valid_n   = 1'b0;
      next_started_n = 1'b0;
    end else begin
      if (request) begin
        next_valid_n = 1'b1;
        next_page_n  = request_page;
      end
      if (!stream_active_n && next_valid_n && !next_started) begin
        stream_active_n = 1'b1;
        stream_next_n   = 1'b1;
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
      stream_next   <= 1'b0;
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
      stream_next   <= stream_next_n;
      fill_page     <= stream_page_n;
      fill_burst    <= stream_burst_n;
      fill_valid    <= stream_active_n & (held_words <= 10'd252);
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
  logic       stage_pop;
  logic       stage_write_now;
  logic [1:0] stage_kept;

  assign drop_distance = drop_end - arrive_ptr;
  assign next_offset   = arrive_ptr - next_base;
  assign decode_offset = arrive_ptr - decode_base;
  assign beat_drop     = (drop_distance != 10'd0) & ~drop_distance[9];
  assign beat_next     = next_started & ~next_offset[9];
  assign beat_index    = beat_next ? next_offset[7:1] : decode_offset[7:1];

  assign stage_pop       = stage_count != 2'd0;
  assign stage_write_now = stage_pop & stage_write[0];
  assign stage_kept      = stage_count - (stage_pop ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_ptr  <= '0;
      stage_count <= '0;
    end else begin
      if (beat_valid) begin
        arrive_ptr <= arrive_ptr + 10'd2;
      end
      stage_count <= stage_kept + (beat_valid ? 2'd2 : 2'd0);
    end
  end

  // Shift register: the head is always entry 0
  always_ff @(posedge clk) begin
    if (stage_pop) begin
      stage_data[1:0]  <= stage_data[2:1];
      stage_addr[1:0]  <= stage_addr[2:1];
      stage_write[1:0] <= stage_write[2:1];
    end
    for (int i = 0; i < 3; i++) begin
      if (beat_valid && 2'(i) == stage_kept) begin
        stage_data[i]  <= beat_data[127:0];
        stage_addr[i]  <= arrive_ptr;
        stage_write[i] <= ~beat_drop;
      end
      if (beat_valid && 2'(i) == stage_kept + 2'd1) begin
        stage_data[i]  <= beat_data[255:128];
        stage_addr[i]  <= arrive_ptr + 10'd1;
        stage_write[i] <= ~beat_drop;
      end
    end
  end

  // Error responses per page, moved along when the lane changes page
  logic       decode_err_valid_n;
  logic [6:0] decode_err_beat_n;
  logic       next_err_valid_n;
  logic [6:0] next_err_beat_n;

  always_comb begin
    decode_err_valid_n = decode_err_valid;
    decode_err_beat_n  = decode_err_beat;
    next_err_valid_n   = next_err_valid;
    next_err_beat_n    = next_err_beat;

    if (beat_valid && beat_error && !beat_drop) begin
      if (beat_next && !next_err_valid) begin
        next_err_valid_n = 1'b1;
        next_err_beat_n  = beat_index;
      end else if (!beat_next && !decode_err_valid) begin
        decode_err_valid_n = 1'b1;
        decode_err_beat_n  = beat_index;
      end
    end

    if (begin_scan || end_scan) begin
      decode_err_valid_n = 1'b0;
      next_err_valid_n   = 1'b0;
    end else if (leave) begin
      decode_err_valid_n = next_started & next_err_valid_n;
      decode_err_beat_n  = next_err_beat_n;
      next_err_valid_n   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_err_valid <= 1'b0;
      decode_err_beat  <= '0;
      next_err_valid   <= 1'b0;
      next_err_beat    <= '0;
    end else begin
      decode_err_valid <= decode_err_valid_n;
      decode_err_beat  <= decode_err_beat_n;
      next_err_valid   <= next_err_valid_n;
      next_err_beat    <= next_err_beat_n;
    end
  end

  // ------------------------------------------------------------------
  // Macro port and fetch
  // ------------------------------------------------------------------

  logic [9:0] written_ptr;
  logic [9:0] written_ahead;
  logic [9:0] page_offset;
  logic       fetch_ok;
  logic       cut_now;
  logic       read_now;
  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;

  assign written_ptr   = stage_pop ? stage_addr[0] : arrive_ptr;
  assign written_ahead = written_ptr - fetch_ptr;
  assign page_offset   = fetch_ptr - decode_base;
  assign fetch_ok      = (state == S_RUN) & ~stall & ~flush & (page_offset[9:8] == 2'b00);

  // A word being written is decoded in the same cycle when the lane has
  // caught up (cut through), unless a read lands in that cycle. Otherwise the
  // lane reads the ring in cycles without a write.
  assign cut_now  = fetch_ok & stage_write_now & (stage_addr[0] == fetch_ptr) & ~read_valid;
  assign read_now = fetch_ok & ~stage_write_now & (written_ahead != 10'd0) & ~written_ahead[9];

  // Writes have priority at the single port
  assign ram_ce   = stage_write_now | read_now;
  assign ram_we   = stage_write_now;
  assign ram_addr = stage_write_now ? stage_addr[0][7:0] : fetch_ptr[7:0];

  rse_sram u_buf (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (stage_data[0]),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fetch_ptr  <= '0;
    end else begin
      read_valid <= read_now;
      if (begin_scan) begin
        fetch_ptr <= alloc_ptr;
      end else if (end_scan) begin
        fetch_ptr <= alloc_next;
      end else if (leave) begin
        fetch_ptr <= decode_base_n;
      end else if (stall && read_valid) begin
        // The word that lands now is dropped and read again
        fetch_ptr <= read_addr;
      end else if (cut_now || read_now) begin
        fetch_ptr <= fetch_ptr + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr  <= fetch_ptr;
    read_index <= page_offset[7:0];
  end

  // ------------------------------------------------------------------
  // Word stage: header fields, entry bounds and entry assembly
  // ------------------------------------------------------------------

  logic [127:0] word;
  logic         word_go;
  logic         word_err;
  logic [7:0]   w;
  logic [7:0]   ws;
  logic [3:0]   b;
  logic [7:0]   w_from_start;
  logic [12:0]  word_first_byte;
  logic         len_known;
  logic [7:0]   asm_last_word;
  logic         write_prev;
  logic         write_cur;
  logic [1:0]   prev_slot;
  logic [1:0]   cur_slot;
  logic         complete;
  logic [127:0] funnel_pair;
  logic [127:0] funnel_word;
  logic [255:0] word_pair;

  logic         l_fire;
  logic [7:0]   l_value;
  logic [12:0]  l_end;
  logic         l_bad;
  logic         l_last;
  logic         bad_emit;
  logic [15:0]  hdr_used;

  assign word    = cut_now ? stage_data[0] : ram_rdata;
  assign word_go = cut_now | (read_valid & ~stall & ~flush);
  assign w       = cut_now ? page_offset[7:0] : read_index;
  assign word_err = decode_err_valid & (w[7:1] >= decode_err_beat);

  assign ws              = asm_start[11:4];
  assign b               = asm_start[3:0];
  assign w_from_start    = w - ws;
  assign word_first_byte = {1'b0, w, 4'b0000};
  assign len_known       = next_start != asm_start;
  assign asm_last_word   = 8'((next_start - 13'd1) >> 4);

  // A chunk is 16 entry bytes. The one that began in the previous word is cut
  // from both words, the one that begins here from this word alone.
  assign word_pair   = {word, prev_word};
  assign funnel_pair = word_pair[{1'b0, b, 3'b000} +: 128];
  assign funnel_word = word >> {b, 3'b000};

  assign prev_slot = w_from_start[1:0] - 2'd1;
  assign cur_slot  = w_from_start[1:0];

  assign write_prev = asm_active & len_known & (b != 4'd0)
                    & (w_from_start >= 8'd1) & (w_from_start <= 8'd3)
                    & (next_start > word_first_byte);

  assign write_cur = asm_active & (w_from_start <= 8'd2)
                   & (len_known ? ((word_first_byte + {9'd0, b} < next_start)
                                   & ((b == 4'd0) | (next_start <= word_first_byte + 13'd16)))
                                : ((w_from_start == 8'd0) & (b == 4'd0)));

  assign complete = word_go & asm_active & len_known & (asm_last_word == w);

  // Entry length loop: one byte select and one add
  assign l_fire  = word_go & hdr_done & ~entries_done & (next_start[11:4] == w);
  assign l_value = 8'(word >> {next_start[3:0], 3'b000});
  assign l_end   = next_start + {5'd0, l_value};
  assign l_bad   = (l_value < 8'd20) | (l_value > 8'd44) | (l_end > limit);
  assign l_last  = l_end == limit;

  assign bad_emit = bad_pending & ~stall & ~flush;
  assign hdr_used = word[79:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_active   <= 1'b0;
      asm_header   <= 1'b0;
      hdr_done     <= 1'b0;
      entries_done <= 1'b1;
      bad_pending  <= 1'b0;
      x1_valid     <= 1'b0;
    end else begin
      if (begin_scan || leave || end_scan) begin
        // The header is assembled as a pseudo entry over bytes 4 to 47, so
        // that the high key lands where an entry's suffix would
        asm_active   <= 1'b1;
        asm_header   <= 1'b1;
        hdr_done     <= 1'b0;
        entries_done <= 1'b0;
        bad_pending  <= 1'b0;
        x1_valid     <= 1'b0;
      end else begin
        x1_valid <= complete | bad_emit;
        if (bad_emit) begin
          bad_pending <= 1'b0;
        end
        if (complete && asm_header) begin
          asm_header   <= 1'b0;
          hdr_done     <= 1'b1;
          asm_active   <= used_ok & ~used_zero;
          entries_done <= ~used_ok | used_zero;
        end else begin
          if (complete) begin
            asm_active <= ~entries_done | l_fire;
          end
          if (l_fire) begin
            if (l_bad) begin
              asm_active   <= 1'b0;
              entries_done <= 1'b1;
              bad_pending  <= 1'b1;
            end else if (l_last) begin
              entries_done <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_scan || leave || end_scan) begin
      asm_start  <= 13'd4;
      next_start <= 13'd48;
    end else if (word_go) begin
      prev_word <= word;

      if (complete && asm_header) begin
        asm_start  <= 13'd64;
        next_start <= 13'd64;
        asm_first  <= 1'b1;
      end else begin
        if (complete) begin
          asm_start <= next_start;
        end
        if (l_fire) begin
          next_start     <= l_end;
          asm_first      <= next_start == 13'd64;
          asm_last       <= l_last;
          asm_err_first  <= word_err;
          asm_err_second <= word_err;
          bad_err        <= word_err;
        end
        // The shared-prefix byte sits in the next word
        if (asm_active && b == 4'd15 && w_from_start == 8'd1) begin
          asm_err_second <= word_err;
        end
      end

      // Leaf header
      if (w == 8'd0) begin
        page_ok     <= word[31:0] == expected_page;
        level_ok    <= word[39:32] == 8'd0;
        has_sibling <= word[40];
        entry_count <= word[63:48];
        used_ok     <= hdr_used <= 16'd4032;
        used_zero   <= hdr_used == 16'd0;
        limit       <= 13'd64 + hdr_used[12:0];
        split_ok    <= word[127:80] <= snapshot;
      end
      if (w == 8'd1) begin
        sibling_page <= word[31:0];
      end
    end
  end

  // Entry assembly buffer, handed to the next stage when complete
  always_ff @(posedge clk) begin
    if (word_go) begin
      for (int k = 0; k < 3; k++) begin
        if (write_prev && prev_slot == 2'(k)) begin
          x1_slot[k] <= funnel_pair;
        end
        if (write_cur && cur_slot == 2'(k)) begin
          x1_slot[k] <= funnel_word;
        end
      end
    end
    begin
      x1_header     <= asm_header;
      x1_bad        <= bad_emit;
      x1_first      <= asm_first;
      x1_last       <= asm_header ? used_zero : asm_last;
      x1_err_first  <= bad_emit ? bad_err : asm_err_first;
      x1_err_second <= asm_err_second;
      x1_err_any    <= word_err;
      x1_length     <= 6'(next_start - asm_start);
    end
  end

  // ------------------------------------------------------------------
  // Field extraction, key rebuild and compares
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
  logic [191:0] placed_suffix;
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

  // The shared prefix comes from the previous key, the loop closed in x3_key
  assign placed_suffix = (suffix & suffix_mask) >> {shared_clamped, 3'b000};
  assign prefix_mask   = ~({192{1'b1}} >> {shared_clamped, 3'b000});
  assign merged_key    = (x3_key & prefix_mask) | placed_suffix;
  assign versus_start  = compare_key(merged_key, start_key);
  assign above_end     = merged_key > end_key;
  assign versus_high   = compare_key(merged_key, high_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x3_valid <= 1'b0;
    end else begin
      x3_valid <= x1_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x3_header     <= x1_header;
      x3_bad        <= x1_bad;
      x3_format     <= entry_format;
      x3_last       <= x1_last;
      x3_err_first  <= x1_err_first;
      x3_err_second <= x1_err_second;
      x3_err_any    <= x1_err_any;
      x3_visible    <= (entry_begin <= snapshot) & (snapshot < entry_end);
      x3_key        <= merged_key;
      x3_locator    <= entry_locator;
      x3_ge_start   <= |versus_start;
      x3_gt_start   <= versus_start[1];
      x3_gt_end     <= above_end;
      x3_ge_high    <= |versus_high;
      x3_gt_high    <= versus_high[1];
    end
    // The entries behind a header compare against its high key
    if (x1_valid && x1_header && !flush) begin
      high_key <= merged_key;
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
      rec_valid   <= 1'b0;
      rec_many    <= 1'b0;
      fill_behind <= 1'b0;
    end else begin
      queue_count <= queue_count_n;
      rec_valid   <= queue_count_n != 3'd0;
      rec_many    <= queue_count_n >= 3'd2;
      fill_behind <= (state == S_RUN) & ~written_ahead[9] & (written_ahead >= BEHIND_WORDS);

      case (state)
        S_IDLE: begin
          if (start) begin
            idle  <= 1'b0;
            state <= (ctx_error == 8'h00) ? S_RUN : S_FINISH;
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
        expected_page <= request ? request_page : next_page;
        first_leaf    <= 1'b0;
      end
    end

    if (begin_scan || leave) begin
      parsed <= '0;
    end else if (act && !x3_header && decide_code == 8'h00) begin
      parsed <= parsed_next;
    end
    if (act && x3_header) begin
      follow <= decide_follow;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_data[2:0]   <= queue_data[3:1];
      queue_status[2:0] <= queue_status[3:1];
      queue_error[2:0]  <= queue_error[3:1];
    end
    for (int i = 0; i < 4; i++) begin
      if (push && 3'(i) == queue_kept) begin
        queue_data[i]   <= push_data;
        queue_status[i] <= push_status;
        queue_error[i]  <= push_status & (error_code != 8'h00);
      end
    end
  end

  assign rec_data   = {tag, queue_data[0]};
  assign rec_status = queue_status[0];
  assign rec_error  = queue_error[0];

  // The gate stays open while a beat can still arrive, even for a dropped page
  assign clk_req = (state != S_IDLE) | start | beat_valid | (stage_count != 2'd0);

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  logic       word_ready_last;
  logic [9:0] fetch_ptr_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_ready_last <= 1'b0;
    end else begin
      word_ready_last <= read_now;
    end
    fetch_ptr_last <= fetch_ptr;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && state != S_IDLE));
      assert ({1'b0, stage_kept} + (beat_valid ? 3'd2 : 3'd0) <= 3'd3);
      assert (queue_count_n <= 3'd4);
      assert (held_words <= 10'd256);

      // While the lane is not blocked (a word of its page is written at the
      // fetch pointer, or being written, and the record queue has room), it
      // decodes one 16-byte buffer word per cycle, in ring order.
      if (fetch_ok && ((written_ahead != 10'd0 && !written_ahead[9] && !stage_write_now)
                       || (stage_write_now && stage_addr[0] == fetch_ptr && !read_valid))) begin
        assert (cut_now || read_now);
      end
      if (word_ready_last && !stall && !flush) begin
        assert (word_go && !cut_now && read_addr == fetch_ptr_last);
      end
      if (cut_now) begin
        assert (stage_write[0] && stage_addr[0] == fetch_ptr);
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
