// Register port host for the rse testbench
module rse_tb_register_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_error
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ACK_TIMEOUT = 64;

  int errors = 0;
  int transfers = 0;
  int aborted = 0;
  longint cycle = 0;

  // Reset tracking, on both clocks' pins
  int low_edges = 0;
  int high_edges = 100;
  bit long_reset = 1'b0;
  realtime core_fall_time = 0.0;
  realtime request_time = 0.0;
  realtime ack_time = 0.0;
  bit request_in_core_reset = 1'b0;

  logic        previous_req = 1'b0;
  logic        previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic        previous_error = 1'b0;

  initial begin
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR register t=%0.3f ns reg cycle %0d: %s", $realtime, cycle, text);
  endfunction

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  // Transfers from several processes take turns.
  bit in_use = 1'b0;

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit done);
    while (in_use)
      @(posedge clk);
    in_use = 1'b1;
    transfer(write, addr, wdata, rdata, error, done);
    in_use = 1'b0;
  endtask

  // One four-phase transfer. done is 0 when reg_rst_n cut it short.
  task automatic transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit done);
    int waited;
    rdata = '0;
    error = 1'b0;
    done = 1'b0;

    waited = 0;
    while (csr_ack === 1'b1 || !rst_n) begin
      @(posedge clk);
      waited++;
      if (waited > ACK_TIMEOUT * 4) begin
        report("csr_ack stays high with no request");
        return;
      end
    end

    @(posedge clk);
    if (!rst_n)
      return;
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= addr;
    csr_wdata <= wdata;
    request_time = $realtime;
    request_in_core_reset = !core_rst_n && (request_time - core_fall_time >= 5.0);

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge clk or negedge rst_n);
      if (!rst_n) begin
        csr_req <= 1'b0;
        aborted++;
        return;
      end
      if (csr_ack === 1'b1)
        break;
      if (core_rst_n)
        waited++;
      if (waited > ACK_TIMEOUT) begin
        report($sformatf("no csr_ack for a %s of %h", write ? "write" : "read", addr));
        csr_req <= 1'b0;
        return;
      end
    end
    if (request_in_core_reset && !core_rst_n)
      report($sformatf("csr_ack for %h rose while the core was still in reset", addr));
    ack_time = $realtime;
    rdata = csr_rdata;
    error = csr_error;
    done = 1'b1;
    transfers++;
    csr_req <= 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(posedge clk or negedge rst_n);
      if (!rst_n || csr_ack !== 1'b1)
        break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        report($sformatf("csr_ack for %h stays high after csr_req fell", addr));
        break;
      end
    end
  endtask

  // Handshake rules and reset levels
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 4)
        long_reset = 1'b1;
    end else begin
      high_edges++;
      if (high_edges == 1)
        low_edges = 0;
    end

    if ((!rst_n && low_edges >= 4) || (rst_n && high_edges <= 3 && long_reset)) begin
      if (csr_ack !== 1'b0 || csr_rdata !== '0 || csr_error !== 1'b0)
        report($sformatf("register port not cleared in reset: ack %b rdata %h error %b",
                         csr_ack, csr_rdata, csr_error));
    end else if (rst_n && high_edges > 3) begin
      long_reset = 1'b0;
      if (csr_ack === 1'b1 && previous_ack !== 1'b1 && previous_req !== 1'b1)
        report("csr_ack rose with no request");
      if (csr_ack !== 1'b1 && previous_ack === 1'b1 && previous_req === 1'b1)
        report("csr_ack fell while csr_req was high");
      if (csr_ack === 1'b1 && previous_ack === 1'b1 && (csr_rdata !== previous_rdata || csr_error !== previous_error))
        report("csr_rdata or csr_error changed while csr_ack was high");
    end

    previous_req = csr_req;
    previous_ack = csr_ack;
    previous_rdata = csr_rdata;
    previous_error = csr_error;
  end

  function automatic void summary();
    $display("check register port: %0d transfers, %0d cut short by reg_rst_n, %0d errors", transfers, aborted, errors);
  endfunction

endmodule
