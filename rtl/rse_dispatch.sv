// Takes commands from the command port into a two-entry queue, asks the
// descent for each command's first leaf in order, and starts each scan on the
// lowest-numbered idle lane in command order. A command lands first in the
// port register and moves into the queue in the next cycle, so cmd_ready can
// be a flip-flop. The scan context is driven by the oldest queue entry.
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
  logic                port_move;
  logic                port_valid_next;

  // Queue, entry 0 is the oldest
  logic                entry0_valid;
  logic                entry0_sent;
  logic                entry0_done;
  logic [31:0]         entry0_leaf;
  logic [7:0]          entry0_error;
  logic [CMD_BITS-1:0] entry0_command;
  logic                entry1_valid;
  logic                entry1_sent;
  logic                entry1_done;
  logic [31:0]         entry1_leaf;
  logic [7:0]          entry1_error;
  logic [CMD_BITS-1:0] entry1_command;
  logic [1:0]          count;
  logic [1:0]          count_next;

  // Descent request and lane start
  logic             desc_pending;
  logic             desc_issue;
  logic             desc_pick;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_choice;
  logic             start;
  logic             pop;

  assign count     = {1'b0, entry0_valid} + {1'b0, entry1_valid};
  assign port_move = port_valid && count != 2'd2;

  assign desc_pick  = entry0_sent;
  assign desc_issue = !desc_pending && (desc_pick ? entry1_valid && !entry1_sent : entry0_valid && !entry0_sent);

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

  // The context is read straight from entry 0, so the entry leaves only at
  // the end of its lane_start cycle and starts are at least two cycles apart.
  assign pop   = |lane_start;
  assign start = !pop && entry0_valid && entry0_done && |lane_free;

  // Entry flags after this cycle's descent request and response
  logic        answer0;
  logic        answer1;
  logic        sent0;
  logic        sent1;
  logic        done0;
  logic        done1;
  logic [31:0] leaf1;
  logic [7:0]  error1;

  assign answer0 = desc_resp_valid && entry0_sent && !entry0_done;
  assign answer1 = desc_resp_valid && !answer0;
  assign sent0   = entry0_sent || (desc_issue && !desc_pick);
  assign sent1   = entry1_sent || (desc_issue && desc_pick);
  assign done0   = entry0_done || answer0;
  assign done1   = entry1_done || answer1;
  assign leaf1   = answer1 ? desc_resp_leaf : entry1_leaf;
  assign error1  = answer1 ? desc_resp_error : entry1_error;

  // Shift and push
  logic load0_from_1;
  logic load0_from_port;
  logic load1_from_port;
  logic entry0_valid_next;
  logic entry1_valid_next;

  assign load0_from_1      = pop && entry1_valid;
  assign load0_from_port   = port_move && (pop ? !entry1_valid : !entry0_valid);
  assign load1_from_port   = port_move && !pop && entry0_valid && !entry1_valid;
  assign entry0_valid_next = load0_from_1 || load0_from_port || (entry0_valid && !pop);
  assign entry1_valid_next = load1_from_port || (entry1_valid && !pop);
  assign count_next        = {1'b0, entry0_valid_next} + {1'b0, entry1_valid_next};
  assign port_valid_next   = (cmd_valid && cmd_ready) || (port_valid && !port_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry0_valid <= 1'b0;
      entry0_sent  <= 1'b0;
      entry0_done  <= 1'b0;
      entry1_valid <= 1'b0;
      entry1_sent  <= 1'b0;
      entry1_done  <= 1'b0;
    end else begin
      entry0_valid <= entry0_valid_next;
      entry1_valid <= entry1_valid_next;

      if (load0_from_1) begin
        entry0_sent <= sent1;
        entry0_done <= done1;
      end else if (load0_from_port) begin
        entry0_sent <= 1'b0;
        entry0_done <= 1'b0;
      end else begin
        entry0_sent <= sent0;
        entry0_done <= done0;
      end

      if (load1_from_port) begin
        entry1_sent <= 1'b0;
        entry1_done <= 1'b0;
      end else begin
        entry1_sent <= sent1;
        entry1_done <= done1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load0_from_1) begin
      entry0_command <= entry1_command;
      entry0_leaf    <= leaf1;
      entry0_error   <= error1;
    end else begin
      if (load0_from_port) begin
        entry0_command <= port_data;
      end
      if (answer0) begin
        entry0_leaf  <= desc_resp_leaf;
        entry0_error <= desc_resp_error;
      end
    end

    if (load1_from_port) begin
      entry1_command <= port_data;
    end
    if (answer1) begin
      entry1_leaf  <= desc_resp_leaf;
      entry1_error <= desc_resp_error;
    end
  end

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
      desc_req_prefix <= desc_pick ? entry1_command[191:128] : entry0_command[191:128];
      desc_req_tree   <= desc_pick ? entry1_command[449:448] : entry0_command[449:448];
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

  assign ctx_start_key = entry0_command[191:0];
  assign ctx_end_key   = entry0_command[383:192];
  assign ctx_snapshot  = entry0_command[431:384];
  assign ctx_tag       = entry0_command[447:432];
  assign ctx_leaf      = entry0_leaf;
  assign ctx_error     = entry0_error;

  // Busy until the last lane has let its status beat go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= port_valid_next || count_next != 2'd0 || start || pop || !(&lane_idle);
    end
  end

  // The port register sits behind this gate, so the clock must run whenever
  // cmd_ready is or may become high.
  assign clk_req = cfg_enable || cmd_ready || port_valid || count != 2'd0 || busy || pop || desc_req_valid;

endmodule
