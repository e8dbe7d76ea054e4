// AXI4 read master for leaf pages and inner nodes. Leaf bursts of two beats go
// out on ARID 0 in round-robin order over the lanes that ask for them, node
// reads from the descent on ARID 1. Read data is steered by ID: node beats go
// straight to the descent, leaf beats to the lane that issued the oldest
// burst still open, as fast as that lane's write staging can take them.
module rse_fill #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   clk_req,

  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [1:0]             axi_arid,
  output logic [43:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [1:0]             axi_rid,
  input  logic [255:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  input  logic                   node_ar_valid,
  output logic                   node_ar_ready,
  input  logic [31:0]            node_ar_page,
  input  logic [7:0]             node_ar_len,
  output logic                   node_r_valid,
  output logic [255:0]           node_r_data,
  output logic [1:0]             node_r_resp,
  output logic                   node_r_last,

  input  logic [LANES-1:0]       fill_valid,
  output logic [LANES-1:0]       fill_ready,
  input  logic [LANES-1:0][31:0] fill_page,
  input  logic [LANES-1:0][5:0]  fill_burst,
  input  logic [LANES-1:0]       fill_behind,
  input  logic [LANES-1:0]       stage_drain,
  input  logic [LANES-1:0]       lane_starved,
  output logic [LANES-1:0]       port_shared,
  output logic [LANES-1:0]       beat_valid,
  output logic [255:0]           beat_data,
  output logic                   beat_error,
  output logic                   ev_leaf_page
);

  localparam int OUTSTANDING = 128;
  localparam int STAGE_WORDS = 8;

  // Fixed AXI attributes: 32-byte beats, incrementing, bufferable and modifiable
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  // ------------------------------------------------------------------
  // Burst issue
  // ------------------------------------------------------------------

  logic [1:0][1:0]  ar_id;
  logic [1:0][43:0] ar_addr;
  logic [1:0][7:0]  ar_len;
  logic [1:0]       ar_count;
  logic             ar_pop;
  logic             ar_push;
  logic [1:0]       ar_id_in;
  logic [43:0]      ar_addr_in;
  logic [7:0]       ar_len_in;
  logic [1:0]       ar_kept;
  logic [1:0]       ar_count_n;

  logic [LANES-1:0] lane_transfer;
  logic             node_transfer;
  logic [1:0]       lane_pick;
  logic             slot_pending;

  logic [LANES-1:0][3:0] since_burst;
  logic [LANES-1:0]      eligible;
  logic [1:0]            turn;
  logic [1:0]            turn_next;
  logic [LANES-1:0]      grant;
  logic                  grant_any;
  logic                  room;

  logic [7:0] burst_count;
  logic [6:0] burst_head;
  logic [6:0] burst_tail;
  logic [6:0] burst_head_n;
  logic [1:0] head_lane;
  logic [1:0] burst_lane [OUTSTANDING];
  logic       burst_push;
  logic       burst_pop;

  assign lane_transfer = fill_valid & fill_ready;
  assign node_transfer = node_ar_valid & node_ar_ready;
  assign ar_push       = node_transfer | (|lane_transfer);
  assign ar_pop        = axi_arvalid & axi_arready;
  assign slot_pending  = node_ar_ready | (|fill_ready);

  always_comb begin
    lane_pick = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_transfer[i]) begin
        lane_pick = 2'(i);
      end
    end
  end

  always_comb begin
    if (node_transfer) begin
      ar_id_in   = 2'd1;
      ar_addr_in = {node_ar_page, 12'h000};
      ar_len_in  = node_ar_len;
    end else begin
      ar_id_in   = 2'd0;
      ar_addr_in = {fill_page[lane_pick], fill_burst[lane_pick], 6'b000000};
      ar_len_in  = 8'd1;
    end
  end

  assign ar_kept    = ar_count - (ar_pop ? 2'd1 : 2'd0);
  assign ar_count_n = ar_kept + (ar_push ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_count    <= '0;
      axi_arvalid <= 1'b0;
    end else begin
      ar_count    <= ar_count_n;
      axi_arvalid <= ar_count_n != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_id  <= '0;
      ar_len <= '0;
    end else begin
      if (ar_pop) begin
        ar_id[0]  <= ar_id[1];
        ar_len[0] <= ar_len[1];
      end
      for (int i = 0; i < 2; i++) begin
        if (ar_push && 2'(i) == ar_kept) begin
          ar_id[i]  <= ar_id_in;
          ar_len[i] <= ar_len_in;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_pop) begin
      ar_addr[0] <= ar_addr[1];
    end
    for (int i = 0; i < 2; i++) begin
      if (ar_push && 2'(i) == ar_kept) begin
        ar_addr[i] <= ar_addr_in;
      end
    end
  end

  assign axi_arid   = ar_id[0];
  assign axi_araddr = ar_addr[0];
  assign axi_arlen  = ar_len[0];

  // A ready raised now transfers at the edge after next, so the space counts
  // a transfer that may still land at the coming edge.
  assign room = ({1'b0, ar_count} + (slot_pending ? 3'd1 : 3'd0) <= 3'd1);

  // A lane gets a burst at most every 4 cycles, or every 16 while it is behind
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      eligible[i] = fill_valid[i] & ~fill_ready[i]
                  & (fill_behind[i] ? (since_burst[i] >= 4'd14) : (since_burst[i] >= 4'd2));
    end
  end

  always_comb begin
    grant     = '0;
    grant_any = 1'b0;
    turn_next = turn;
    for (int step = 0; step < LANES; step++) begin
      int lane;
      lane = (int'(turn) + step) % LANES;
      if (!grant_any && eligible[lane]) begin
        grant[lane] = 1'b1;
        grant_any   = 1'b1;
        turn_next   = 2'((lane + 1) % LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready    <= '0;
      node_ar_ready <= 1'b0;
      turn          <= '0;
      since_burst   <= {LANES{4'd15}};
    end else begin
      // Node reads come first: the descent waits on them
      node_ar_ready <= 1'b0;
      fill_ready    <= '0;
      if (room && node_ar_valid && !node_ar_ready) begin
        node_ar_ready <= 1'b1;
      end else if (room && grant_any && ({1'b0, burst_count} + (|fill_ready ? 9'd1 : 9'd0) < 9'(OUTSTANDING))) begin
        fill_ready <= grant;
        turn       <= turn_next;
      end
      for (int i = 0; i < LANES; i++) begin
        if (lane_transfer[i]) begin
          since_burst[i] <= '0;
        end else if (since_burst[i] != 4'd15) begin
          since_burst[i] <= since_burst[i] + 4'd1;
        end
      end
    end
  end

  // Lane of every open leaf burst, in issue order
  assign burst_push = |lane_transfer;

  always_ff @(posedge clk) begin
    if (burst_push) begin
      burst_lane[burst_tail] <= lane_pick;
    end
  end

  // The lane of the oldest open burst is kept in a register, so that the
  // 128-entry lookup sits off the read data path
  assign burst_head_n = burst_head + (burst_pop ? 7'd1 : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count  <= '0;
      burst_head   <= '0;
      burst_tail   <= '0;
      head_lane    <= '0;
      ev_leaf_page <= 1'b0;
    end else begin
      burst_count  <= burst_count + (burst_push ? 8'd1 : 8'd0) - (burst_pop ? 8'd1 : 8'd0);
      burst_head   <= burst_head_n;
      ev_leaf_page <= burst_push & (fill_burst[lane_pick] == 6'd0);
      if (burst_push) begin
        burst_tail <= burst_tail + 7'd1;
      end
      if (burst_push && burst_tail == burst_head_n) begin
        head_lane <= lane_pick;
      end else begin
        head_lane <= burst_lane[burst_head_n];
      end
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic [1:0][255:0] in_data;
  logic [1:0][1:0]   in_id;
  logic [1:0][1:0]   in_resp;
  logic [1:0]        in_last;
  logic [1:0]        in_count;
  logic              in_push;
  logic              in_pop;
  logic [1:0]        in_kept;
  logic [1:0]        in_count_n;

  assign in_push    = axi_rvalid & axi_rready;
  assign in_kept    = in_count - (in_pop ? 2'd1 : 2'd0);
  assign in_count_n = in_kept + (in_push ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count   <= '0;
      axi_rready <= 1'b0;
    end else begin
      in_count   <= in_count_n;
      axi_rready <= in_count_n != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      in_data[0] <= in_data[1];
      in_id[0]   <= in_id[1];
      in_resp[0] <= in_resp[1];
      in_last[0] <= in_last[1];
    end
    for (int i = 0; i < 2; i++) begin
      if (in_push && 2'(i) == in_kept) begin
        in_data[i] <= axi_rdata;
        in_id[i]   <= axi_rid;
        in_resp[i] <= axi_rresp;
        in_last[i] <= axi_rlast;
      end
    end
  end

  // Steering. A lane's write staging waits while the lane reads its ring, so
  // its words are counted here from the beats sent and the drains that the
  // lane reports a cycle late. The count is never below the lane's own.
  logic [LANES-1:0][3:0] stage_words;
  logic                  head_node;
  logic                  head_leaf;
  logic                  head_fits;
  logic                  send_leaf;
  logic                  second_beat;
  logic [1:0]            node_open;

  assign head_node = (in_count != 2'd0) & (in_id[0] == 2'd1);
  assign head_leaf = (in_count != 2'd0) & (in_id[0] == 2'd0);

  always_comb begin
    head_fits = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (2'(i) == head_lane) begin
        head_fits = {1'b0, stage_words[i]} + 5'd2 <= 5'(STAGE_WORDS);
      end
    end
  end

  // A beat with an ID that was never issued is taken and dropped
  assign send_leaf = head_leaf & head_fits & (burst_count != 8'd0);
  assign in_pop    = head_node | send_leaf | ((in_count != 2'd0) & ~head_node & ~head_leaf);
  assign burst_pop = send_leaf & second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= '0;
      node_r_valid <= 1'b0;
      second_beat  <= 1'b0;
      stage_words  <= '0;
      node_open    <= '0;
    end else begin
      node_r_valid <= head_node;
      beat_valid   <= '0;
      if (send_leaf) begin
        second_beat <= ~second_beat;
      end
      for (int i = 0; i < LANES; i++) begin
        if (send_leaf && 2'(i) == head_lane) begin
          beat_valid[i] <= 1'b1;
        end
        stage_words[i] <= stage_words[i] + ((send_leaf && 2'(i) == head_lane) ? 4'd2 : 4'd0)
                        - (stage_drain[i] ? 4'd1 : 4'd0);
      end
      node_open <= node_open + (node_transfer ? 2'd1 : 2'd0) - ((head_node && in_last[0]) ? 2'd1 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (head_node || send_leaf) begin
      beat_data <= in_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_r_resp <= '0;
      node_r_last <= 1'b0;
      beat_error  <= 1'b0;
    end else if (head_node || send_leaf) begin
      node_r_resp <= in_resp[0];
      node_r_last <= in_last[0];
      beat_error  <= in_resp[0][1];
    end
  end

  assign node_r_data = beat_data;

  // Open leaf bursts per lane. A lane is told when the descent has reads open
  // or another lane with bursts open has run dry, because its own beats must
  // then never hold up theirs. A lane that still has words or records to send
  // loses nothing while a beat waits, and the reads keep their priority.
  logic [LANES-1:0][7:0] lane_open;
  logic [LANES-1:0]      lane_busy;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_busy[i] = lane_open[i] != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open   <= '0;
      port_shared <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_open[i]   <= lane_open[i] + (lane_transfer[i] ? 8'd1 : 8'd0)
                        - ((burst_pop && 2'(i) == head_lane) ? 8'd1 : 8'd0);
        port_shared[i] <= node_ar_valid | (node_open != 2'd0)
                        | (|(lane_busy & lane_starved & ~(LANES'(1) << i)));
      end
    end
  end

  // The gate stays open while any read is open or any beat is on its way
  assign clk_req = (|fill_valid) | (|fill_ready) | node_ar_valid | node_ar_ready
                 | (ar_count != 2'd0) | (burst_count != 8'd0) | (node_open != 2'd0)
                 | (in_count != 2'd0) | (|beat_valid) | node_r_valid | ev_leaf_page
                 | (|stage_words);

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
      assert (!(ar_push && ar_kept == 2'd2));
      assert (!(node_transfer && (|lane_transfer)));
      assert ((lane_transfer & (lane_transfer - 1'b1)) == '0);
      assert (!(burst_push && burst_count == 8'(OUTSTANDING)));
      assert (!(in_push && in_kept == 2'd2));
      for (int i = 0; i < LANES; i++) begin
        assert (!(stage_drain[i] && stage_words[i] == 4'd0));
        assert (!(burst_pop && 2'(i) == head_lane && lane_open[i] == 8'd0));
      end
    end
  end

endmodule
