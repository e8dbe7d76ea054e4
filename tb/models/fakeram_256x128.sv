// Behavioural model of the kit macro fakeram_256x128 (a write stores wd_in)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  logic read;
  logic write;
  logic maybe_write;

  assign read        = ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in);
  assign write       = ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in);
  assign maybe_write = ce_in !== 1'b0 && we_in !== 1'b0;

  always @(posedge clk) begin
    if (read) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end

    // A write with an unknown control or address may have hit any word
    if (write) begin
      mem[addr_in] <= wd_in;
    end else if (maybe_write) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
    end
  end

endmodule
