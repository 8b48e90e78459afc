// AHB-Lite slave state machine on hclk. A good transfer is held in the
// request registers while a toggle crosses to the core, and its data phase is
// stretched until the acknowledge toggle comes back. Bad size, alignment or
// address, and any transfer while the core or this side is in reset, get the
// two-cycle ERROR response without reaching the core.
module ahb_bus_side (
  input  logic        hclk,
  input  logic        hreset,
  input  logic        core_reset_hclk,

  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        req_toggle,
  output logic [13:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   address_phase;
  logic   bad_transfer;
  logic   ack_seen;
  logic   handshake_reset;

  assign handshake_reset = hreset | core_reset_hclk;

  sync_cell u_ack_sync (
    .clk   (hclk),
    .reset (handshake_reset),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // Address phase checks
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_transfer  = (ahb_hsize != 3'd2)
                       | (ahb_haddr[1:0] != 2'd0)
                       | (ahb_haddr[13] & (ahb_haddr[12:8] != 5'd0))
                       | core_reset_hclk
                       | hreset;

  // hresetn can be high for three edges before hreset falls, and a master
  // may start a transfer at once. So hreset only ends a transfer in its data
  // phase, and a new one gets ERROR like any other bad transfer.
  always_ff @(posedge hclk) begin
    if (hreset && (state == DATA || state == WAIT)) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          ahb_hresp <= 1'b0;
          if (address_phase && bad_transfer) begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (address_phase) begin
            state         <= DATA;
            ahb_hreadyout <= 1'b0;
          end else begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        DATA, WAIT: begin
          if (core_reset_hclk) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (state == DATA) begin
            state <= WAIT;
          end else if (ack_seen == req_toggle) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state         <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request toggle, flipped once the write data is held
  always_ff @(posedge hclk) begin
    if (handshake_reset) begin
      req_toggle <= 1'b0;
    end else if (state == DATA) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR_LAST) && address_phase) begin
      req_addr  <= ahb_haddr[13:2];
      req_write <= ahb_hwrite;
    end
    if (state == DATA) begin
      req_wdata <= ahb_hwdata;
    end
    if (state == WAIT && ack_seen == req_toggle) begin
      ahb_hrdata <= ack_rdata;
    end
  end

endmodule
