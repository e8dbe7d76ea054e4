// Takes commands from the command port into a two-entry queue, asks the
// descent for each command's first leaf in order, and starts each scan on the
// lowest-numbered idle lane in command order. A command lands first in the
// port register, which moves into the queue in the next cycle, so cmd_ready
// can be a flip-flop and the port sees no logic beyond one gate.
module rse_dispatch #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               clk_req,

  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [511:0]       cmd_data,
  input  logic               cfg_enable,

  output logic               desc_req_valid,
  input  logic               desc_req_ready,
  output logic [63:0]        desc_req_prefix,
  output logic [1:0]         desc_req_tree,
  input  logic               desc_resp_valid,
  input  logic [31:0]        desc_resp_leaf,
  input  logic [7:0]         desc_resp_error,

  output logic [LANES-1:0]   lane_start,
  output logic [191:0]       ctx_start_key,
  output logic [191:0]       ctx_end_key,
  output logic [47:0]        ctx_snapshot,
  output logic [15:0]        ctx_tag,
  output logic [31:0]        ctx_leaf,
  output logic [7:0]         ctx_error,
  input  logic [LANES-1:0]   lane_idle,

  output logic               busy
);

  localparam int CMD_BITS = 450;

  // Reserved command bits
  logic unused_reserved;

  assign unused_reserved = ^cmd_data[511:CMD_BITS];

  // Port register
  logic                port_valid;
  logic [CMD_BITS-1:0] port_data;
  logic                port_take;
  logic                port_move;
  logic                port_valid_next;

  // Queue
  logic [1:0][CMD_BITS-1:0] entry_data;
  logic [1:0][31:0]         entry_leaf;
  logic [1:0][7:0]          entry_error;
  logic [1:0]               entry_valid;
  logic [1:0]               entry_sent;
  logic [1:0]               entry_done;
  logic                     head;
  logic                     tail;
  logic [1:0]               count;
  logic [1:0]               count_next;

  // Descent request
  logic desc_pending;
  logic desc_index;
  logic desc_pick;
  logic desc_issue;

  // Lane start
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_choice;
  logic             start;

  assign port_take = cmd_valid && cmd_ready;
  assign port_move = port_valid && count != 2'd2;

  assign desc_pick  = entry_sent[head] ? !head : head;
  assign desc_issue = !desc_pending && entry_valid[desc_pick] && !entry_sent[desc_pick];

  assign lane_free = lane_idle & ~lane_start;

  always_comb begin
    lane_choice = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_free[i]) begin
        lane_choice    = '0;
        lane_choice[i] = 1'b1;
      end
    end
  end

  assign start = entry_valid[head] && entry_done[head] && |lane_free;

  assign count_next      = count + {1'b0, port_move} - {1'b0, start};
  assign port_valid_next = port_take || (port_valid && !port_move);

  // Port register and ready
  // cmd_ready looks one cycle ahead: the port register is free at the next
  // edge when it is empty then or can move into the queue during that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      cmd_ready  <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      cmd_ready  <= cfg_enable && (!port_valid_next || count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      port_data <= cmd_data[CMD_BITS-1:0];
    end
  end

  // Queue pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= 1'b0;
      tail        <= 1'b0;
      count       <= 2'd0;
      entry_valid <= 2'b00;
      entry_sent  <= 2'b00;
      entry_done  <= 2'b00;
    end else begin
      count <= count_next;

      if (start) begin
        entry_valid[head] <= 1'b0;
        head              <= !head;
      end

      if (desc_issue) begin
        entry_sent[desc_pick] <= 1'b1;
      end

      if (desc_resp_valid) begin
        entry_done[desc_index] <= 1'b1;
      end

      if (port_move) begin
        entry_valid[tail] <= 1'b1;
        entry_sent[tail]  <= 1'b0;
        entry_done[tail]  <= 1'b0;
        tail              <= !tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_move) begin
      entry_data[tail] <= port_data;
    end
    if (desc_resp_valid) begin
      entry_leaf[desc_index]  <= desc_resp_leaf;
      entry_error[desc_index] <= desc_resp_error;
    end
  end

  // Descent requests, one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_req_valid <= 1'b0;
      desc_pending   <= 1'b0;
    end else begin
      if (desc_issue) begin
        desc_req_valid <= 1'b1;
        desc_pending   <= 1'b1;
      end else if (desc_req_ready) begin
        desc_req_valid <= 1'b0;
      end
      if (desc_resp_valid) begin
        desc_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_issue) begin
      desc_index      <= desc_pick;
      desc_req_prefix <= entry_data[desc_pick][191:128];
      desc_req_tree   <= entry_data[desc_pick][449:448];
    end
  end

  // Scan start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start <= '0;
    end else begin
      lane_start <= start ? lane_choice : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ctx_start_key <= entry_data[head][191:0];
      ctx_end_key   <= entry_data[head][383:192];
      ctx_snapshot  <= entry_data[head][431:384];
      ctx_tag       <= entry_data[head][447:432];
      ctx_leaf      <= entry_leaf[head];
      ctx_error     <= entry_error[head];
    end
  end

  // Busy until the last lane has let its status beat go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= port_valid_next || count_next != 2'd0 || start || |lane_start || !(&lane_idle);
    end
  end

  // The port register sits behind this gate, so the clock must run whenever
  // cmd_ready is or may become high.
  assign clk_req = cfg_enable || cmd_ready || port_valid || count != 2'd0 || busy || |lane_start || desc_req_valid;

endmodule
