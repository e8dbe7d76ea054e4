// Node cache: four separator macros, two pointer macros and the slot valid
// bits. Lookup reads are requested one cycle ahead and registered here onto
// the macro pins. Node beats from the fill unit are registered once in this
// cluster and written straight into the macros of their row, so a node is
// installed as it arrives.
module rse_node_cache (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               sep_read,
  input  logic [7:0]         sep_read_addr,
  input  logic               ptr_read,
  input  logic [7:0]         ptr_read_addr,
  output logic [511:0]       sep_rdata,
  output logic [255:0]       ptr_rdata,

  input  logic [6:0]         slot,
  output logic               slot_valid,
  input  logic               invalidate,
  input  logic               clear_slot,
  input  logic               set_slot,

  input  logic               install_start,
  input  logic               node_r_valid,
  input  logic [255:0]       node_r_data,
  input  logic               node_r_error,
  input  logic               node_r_last,
  output logic               beat_valid,
  output logic [63:0]        beat_header,
  output logic               beat_error,
  output logic               beat_last
);

  logic [127:0] valid;

  logic [2:0]   beat_index;
  logic [255:0] beat_data;
  logic         beat_write;

  logic [1:0]   sep_ce;
  logic         sep_we;
  logic [7:0]   sep_addr;
  logic         ptr_ce;
  logic         ptr_we;
  logic [7:0]   ptr_addr;

  // Slot valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid <= '0;
    end else if (clear_slot) begin
      valid[slot] <= 1'b0;
    end else if (set_slot) begin
      valid[slot] <= 1'b1;
    end
  end

  assign slot_valid = valid[slot];

  // Beat register
  assign beat_write = node_r_valid && beat_index < 3'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 3'd6;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= node_r_valid;
      if (install_start) begin
        beat_index <= 3'd0;
      end else if (beat_write) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (node_r_valid) begin
      beat_data  <= node_r_data;
      beat_error <= node_r_error;
      beat_last  <= node_r_last;
    end
  end

  assign beat_header = beat_data[63:0];

  // Macro pins
  // Beats 0 to 3 go to separator pairs (0,1) and (2,3) of rows 0 and 1,
  // beats 4 and 5 to the pointer rows. No lookup runs during an install, so
  // writes simply take precedence.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sep_ce <= 2'b00;
      sep_we <= 1'b0;
      ptr_ce <= 1'b0;
      ptr_we <= 1'b0;
    end else if (beat_write) begin
      sep_ce[0] <= beat_index == 3'd0 || beat_index == 3'd2;
      sep_ce[1] <= beat_index == 3'd1 || beat_index == 3'd3;
      sep_we    <= 1'b1;
      ptr_ce    <= beat_index[2];
      ptr_we    <= 1'b1;
    end else begin
      sep_ce <= {2{sep_read}};
      sep_we <= 1'b0;
      ptr_ce <= ptr_read;
      ptr_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      sep_addr <= {slot, beat_index[1]};
      ptr_addr <= {slot, beat_index[0]};
    end else begin
      sep_addr <= sep_read_addr;
      ptr_addr <= ptr_read_addr;
    end
  end

  // Macros
  rse_sram u_sep0 (
    .clk   (clk),
    .ce    (sep_ce[0]),
    .we    (sep_we),
    .addr  (sep_addr),
    .wdata (beat_data[127:0]),
    .rdata (sep_rdata[127:0])
  );

  rse_sram u_sep1 (
    .clk   (clk),
    .ce    (sep_ce[0]),
    .we    (sep_we),
    .addr  (sep_addr),
    .wdata (beat_data[255:128]),
    .rdata (sep_rdata[255:128])
  );

  rse_sram u_sep2 (
    .clk   (clk),
    .ce    (sep_ce[1]),
    .we    (sep_we),
    .addr  (sep_addr),
    .wdata (beat_data[127:0]),
    .rdata (sep_rdata[383:256])
  );

  rse_sram u_sep3 (
    .clk   (clk),
    .ce    (sep_ce[1]),
    .we    (sep_we),
    .addr  (sep_addr),
    .wdata (beat_data[255:128]),
    .rdata (sep_rdata[511:384])
  );

  rse_sram u_ptr0 (
    .clk   (clk),
    .ce    (ptr_ce),
    .we    (ptr_we),
    .addr  (ptr_addr),
    .wdata (beat_data[127:0]),
    .rdata (ptr_rdata[127:0])
  );

  rse_sram u_ptr1 (
    .clk   (clk),
    .ce    (ptr_ce),
    .we    (ptr_we),
    .addr  (ptr_addr),
    .wdata (beat_data[255:128]),
    .rdata (ptr_rdata[255:128])
  );

endmodule
