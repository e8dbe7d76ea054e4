// Command port driver for the rse testbench
module rse_tb_command_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [511:0] cmd_data
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [511:0] queue [$];
  int gap_pct = 0;

  int accepted = 0;

  function automatic void push(logic [511:0] data);
    queue.push_back(data);
  endfunction

  function automatic int queued();
    return queue.size();
  endfunction

  // Flush on reset, hold each command until it is taken
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        accepted++;
        void'(queue.pop_front());
      end
      if (cmd_valid && !cmd_ready) begin
        cmd_valid <= 1'b1;
      end else if (queue.size() > 0 && !(gap_pct > 0 && int'($urandom_range(99)) < gap_pct)) begin
        cmd_valid <= 1'b1;
        cmd_data <= queue[0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

endmodule
