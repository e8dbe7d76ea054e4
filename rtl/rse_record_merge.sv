// Round robin of the lanes' record and status beats onto the record port.
// A lane is offered a slot one cycle ahead, so the port side keeps three beats:
// the one on the port and room for the two transfers that may still land.
module rse_record_merge #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0]        lane_ready,
  input  logic [LANES-1:0]        lane_many,
  input  logic [LANES-1:0][255:0] lane_data,
  input  logic [LANES-1:0]        lane_status,
  input  logic [LANES-1:0]        lane_error,

  output logic                    rec_tvalid,
  input  logic                    rec_tready,
  output logic [255:0]            rec_tdata,
  output logic [1:0]              rec_tid,
  output logic [1:0]              rec_tuser,
  output logic                    rec_tlast,

  output logic                    ev_record,
  output logic                    ev_scan_done,
  output logic [7:0]              ev_error_code,
  output logic [15:0]             ev_error_tag
);

  logic [2:0][255:0] beat_data;
  logic [2:0][1:0]   beat_tid;
  logic [2:0][1:0]   beat_user;
  logic [1:0]        count;
  logic [1:0]        kept;
  logic [1:0]        count_n;
  logic              push;
  logic              port_fire;

  logic [LANES-1:0]  transfer;
  logic [1:0]        from_lane;
  logic [LANES-1:0]  eligible;
  logic [LANES-1:0]  grant;
  logic              grant_any;
  logic [1:0]        turn;
  logic [1:0]        turn_next;
  logic              room;

  assign transfer  = lane_valid & lane_ready;
  assign push      = |transfer;
  assign port_fire = rec_tvalid & rec_tready;
  assign kept      = count - (port_fire ? 2'd1 : 2'd0);
  assign count_n   = kept + (push ? 2'd1 : 2'd0);

  always_comb begin
    from_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (transfer[i]) begin
        from_lane = 2'(i);
      end
    end
  end

  // Offer slots
  assign eligible = lane_valid & (~lane_ready | lane_many);
  assign room     = {1'b0, count} + ((|lane_ready) ? 3'd1 : 3'd0) <= 3'd2;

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
      lane_ready <= '0;
      turn       <= '0;
    end else begin
      lane_ready <= room ? grant : '0;
      if (room && grant_any) begin
        turn <= turn_next;
      end
    end
  end

  // Port side, head on the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      rec_tvalid <= 1'b0;
    end else begin
      count      <= count_n;
      rec_tvalid <= count_n != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_fire) begin
      beat_data[1:0] <= beat_data[2:1];
    end
    for (int i = 0; i < 3; i++) begin
      if (push && 2'(i) == kept) begin
        beat_data[i] <= lane_data[from_lane];
      end
    end
  end

  // The side-band bits are reset so that the port shows no unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_tid  <= '0;
      beat_user <= '0;
    end else begin
      if (port_fire) begin
        beat_tid[1:0]  <= beat_tid[2:1];
        beat_user[1:0] <= beat_user[2:1];
      end
      for (int i = 0; i < 3; i++) begin
        if (push && 2'(i) == kept) begin
          beat_tid[i]  <= from_lane;
          beat_user[i] <= {lane_error[from_lane], lane_status[from_lane]};
        end
      end
    end
  end

  assign rec_tdata = beat_data[0];
  assign rec_tid   = beat_tid[0];
  assign rec_tuser = beat_user[0];
  assign rec_tlast = beat_user[0][0];

  // Counter events at the port handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_record     <= 1'b0;
      ev_scan_done  <= 1'b0;
      ev_error_code <= '0;
      ev_error_tag  <= '0;
    end else begin
      ev_record    <= port_fire & ~rec_tuser[0];
      ev_scan_done <= port_fire & rec_tuser[0];
      if (port_fire && rec_tuser[0]) begin
        ev_error_code <= rec_tdata[39:32];
        ev_error_tag  <= rec_tdata[255:240];
      end
    end
  end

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
      assert ((transfer & (transfer - 1'b1)) == '0);
      assert (!(push && kept == 2'd3));
      assert (!(rec_tvalid && rec_tuser[1] && !rec_tuser[0]));
    end
  end

endmodule
