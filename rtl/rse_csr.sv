// Register port on reg_clk and the register file on core_clk. The reg side
// holds the address and data of a request, raises its request flop a cycle
// later, and the core serves it when the synchronized request arrives. The
// core answers with a done flop that crosses back, and the reg side takes the
// read data and error from the core's held registers when it sees done.
module rse_csr #(
  parameter int LANES = 4
) (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [7:0]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,
  output logic             csr_error,

  output logic             cfg_enable,
  output logic             cache_invalidate,
  output logic [3:0][31:0] root_page,
  output logic [3:0][3:0]  root_level,

  input  logic             busy,
  input  logic             ev_record,
  input  logic             ev_scan_done,
  input  logic [7:0]       ev_error_code,
  input  logic [15:0]      ev_error_tag,
  input  logic             ev_node_fetch,
  input  logic             ev_leaf_page
);

  localparam logic [31:0] BLOCK_ID = 32'h5253_4501;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_STAGE        = 8'h0C;
  localparam logic [7:0] ADDR_SCANS_DONE   = 8'h30;
  localparam logic [7:0] ADDR_RECORDS_SENT = 8'h34;
  localparam logic [7:0] ADDR_SCAN_ERRORS  = 8'h38;
  localparam logic [7:0] ADDR_LAST_ERROR   = 8'h3C;
  localparam logic [7:0] ADDR_NODE_FETCHES = 8'h40;
  localparam logic [7:0] ADDR_LEAF_PAGES   = 8'h44;

  // Register port side
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_LAUNCH,
    PORT_WAIT,
    PORT_ACKED,
    PORT_RELEASE
  } port_state_t;

  port_state_t port_state;

  logic        request;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        done_seen;

  logic        done;
  logic [31:0] read_data;
  logic        read_error;

  rse_sync #(.WIDTH(1)) u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (done),
    .q     (done_seen)
  );

  // Port handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request    <= 1'b0;
      csr_ack    <= 1'b0;
      csr_rdata  <= 32'd0;
      csr_error  <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (csr_req) begin
            port_state <= PORT_LAUNCH;
          end
        end

        PORT_LAUNCH: begin
          request    <= 1'b1;
          port_state <= PORT_WAIT;
        end

        PORT_WAIT: begin
          if (done_seen) begin
            csr_ack    <= 1'b1;
            csr_rdata  <= read_data;
            csr_error  <= read_error;
            port_state <= PORT_ACKED;
          end
        end

        PORT_ACKED: begin
          if (!csr_req) begin
            request    <= 1'b0;
            port_state <= PORT_RELEASE;
          end
        end

        // PORT_RELEASE
        default: begin
          if (!done_seen) begin
            csr_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Request held for the core, stable from a cycle before request rises
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE) begin
      held_write <= csr_write;
      held_addr  <= csr_addr;
      held_wdata <= csr_wdata;
    end
  end

  // Core side
  logic request_seen;
  logic serve;

  rse_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign serve = request_seen && !done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done <= 1'b0;
    end else if (serve) begin
      done <= 1'b1;
    end else if (!request_seen) begin
      done <= 1'b0;
    end
  end

  // Decode
  logic       mapped;
  logic       writable;
  logic       refused;
  logic       write_ok;
  logic [1:0] tree;

  assign mapped   = held_addr[1:0] == 2'b00 && held_addr <= ADDR_LEAF_PAGES;
  assign writable = held_addr == ADDR_CTRL || held_addr == ADDR_STAGE || held_addr[7:4] == 4'h1;
  assign refused  = !mapped || (held_write && !writable);
  assign write_ok = serve && held_write && !refused;
  assign tree     = held_addr[3:2];

  // Configuration
  logic [3:0] stage;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable       <= 1'b0;
      cache_invalidate <= 1'b0;
      stage            <= 4'd0;
      root_page        <= '0;
      root_level       <= '0;
    end else begin
      cache_invalidate <= write_ok && held_addr == ADDR_CTRL && held_wdata[1];
      if (write_ok && held_addr == ADDR_CTRL) begin
        cfg_enable <= held_wdata[0];
      end
      if (write_ok && held_addr == ADDR_STAGE) begin
        stage <= held_wdata[3:0];
      end
      if (write_ok && held_addr[7:4] == 4'h1) begin
        root_page[tree]  <= held_wdata;
        root_level[tree] <= stage;
      end
    end
  end

  // Counters
  logic [31:0] scans_done;
  logic [31:0] records_sent;
  logic [31:0] scan_errors;
  logic [7:0]  last_error_code;
  logic [15:0] last_error_tag;
  logic [31:0] node_fetches;
  logic [31:0] leaf_pages;
  logic        scan_failed;

  assign scan_failed = ev_scan_done && ev_error_code != 8'h00;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scans_done      <= 32'd0;
      records_sent    <= 32'd0;
      scan_errors     <= 32'd0;
      last_error_code <= 8'h00;
      last_error_tag  <= 16'h0000;
      node_fetches    <= 32'd0;
      leaf_pages      <= 32'd0;
    end else begin
      if (ev_scan_done) begin
        scans_done <= scans_done + 32'd1;
      end
      if (ev_record) begin
        records_sent <= records_sent + 32'd1;
      end
      if (scan_failed) begin
        scan_errors     <= scan_errors + 32'd1;
        last_error_code <= ev_error_code;
        last_error_tag  <= ev_error_tag;
      end
      if (ev_node_fetch) begin
        node_fetches <= node_fetches + 32'd1;
      end
      if (ev_leaf_page) begin
        leaf_pages <= leaf_pages + 32'd1;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (held_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CTRL:         read_value = {31'd0, cfg_enable};
      ADDR_STATUS:       read_value = {20'd0, 4'(LANES), 7'd0, busy};
      ADDR_STAGE:        read_value = {28'd0, stage};
      ADDR_SCANS_DONE:   read_value = scans_done;
      ADDR_RECORDS_SENT: read_value = records_sent;
      ADDR_SCAN_ERRORS:  read_value = scan_errors;
      ADDR_LAST_ERROR:   read_value = {last_error_tag, 8'd0, last_error_code};
      ADDR_NODE_FETCHES: read_value = node_fetches;
      ADDR_LEAF_PAGES:   read_value = leaf_pages;
      default: begin
        if (held_addr[7:4] == 4'h1) begin
          read_value = root_page[tree];
        end else if (held_addr[7:4] == 4'h2) begin
          read_value = {28'd0, root_level[tree]};
        end
      end
    endcase
  end

  // No reset here. A core reset between serve and the reg side taking the
  // value would otherwise change a read that is already acknowledged.
  always_ff @(posedge core_clk) begin
    if (serve) begin
      read_data  <= (held_write || refused) ? 32'd0 : read_value;
      read_error <= refused;
    end
  end

endmodule
