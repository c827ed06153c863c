module ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  output logic        hs_req,
  output logic [15:0] hs_addr,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_err,
  input  logic        core_alive,
  input  logic        irq_src
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        alive_sync;
  logic        irq_sync;
  logic [1:0]  settle;
  logic        settled;
  logic [15:0] addr_q;
  logic        write_q;
  logic        transfer;
  logic        map_hit;
  logic        bad_request;
  logic        launch;

  // synchronizers
  sync_2ff u_ack_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (hs_ack),
    .q    (ack_sync)
  );

  sync_2ff u_alive_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (core_alive),
    .q    (alive_sync)
  );

  sync_2ff u_irq_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (irq_src),
    .q    (irq_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // The synchronizers restart from 0 with the fabric reset, so the core-alive
  // flag is only trusted two cycles after release. An access in those cycles
  // waits instead of getting a false ERROR.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = settle[1];

  // address phase decode
  assign transfer    = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign map_hit     = (ahb_haddr[15:8] == 8'h00) | (ahb_haddr[15:14] == 2'b10);
  assign bad_request = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | !map_hit;

  always_ff @(posedge hclk) begin
    if (transfer && (state == IDLE || state == ERROR_LAST)) begin
      addr_q  <= ahb_haddr;
      write_q <= ahb_hwrite;
    end
  end

  // held request, loaded only while the handshake is idle
  assign launch = (state == DATA) & settled & !ack_sync & alive_sync;

  always_ff @(posedge hclk) begin
    if (launch) begin
      hs_addr  <= addr_q;
      hs_write <= write_q;
      hs_wdata <= ahb_hwdata;
    end
  end

  // bus-facing state, reset straight from the port
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= IDLE;
      hs_req        <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (transfer) begin
            ahb_hreadyout <= 1'b0;
            if (bad_request) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= DATA;
            end
          end else begin
            state <= IDLE;
          end
        end

        DATA: begin
          if (settled && !ack_sync) begin
            if (alive_sync) begin
              state  <= WAIT;
              hs_req <= 1'b1;
            end else begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end
          end
        end

        // An acknowledge seen together with the core-alive flag falling
        // still completes, because the core did the access before its reset.
        WAIT: begin
          if (ack_sync) begin
            hs_req <= 1'b0;
            if (hs_err) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= IDLE;
              ahb_hreadyout <= 1'b1;
              if (!write_q) begin
                ahb_hrdata <= hs_rdata;
              end
            end
          end else if (!alive_sync) begin
            hs_req    <= 1'b0;
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        default: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

endmodule
