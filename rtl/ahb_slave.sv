// AHB-Lite slave with the request side of the handshake to the core registers.
module ahb_slave (
  input  logic        clock,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CORE HANDSHAKE
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4853_5701;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    WRITE_DATA,
    WRITE_HOLD,
    WRITE_RELEASE,
    WAIT_ACK_LOW,
    WAIT_ACK
  } state_t;

  state_t state;

  // SYNCHRONIZERS
  logic ack_seen;
  logic core_resetting;

  sync_2ff u_ack_sync (
    .clock (clock),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_2ff u_reset_sync (
    .clock (clock),
    .d     (core_in_reset),
    .q     (core_resetting)
  );

  // ADDRESS PHASE
  logic start;
  logic is_id;
  logic is_status;
  logic local_read;
  logic bad_access;
  logic load_request;
  logic load_wdata;
  logic unused_htrans;  // SEQ and NONSEQ are served alike

  assign start = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign is_id = ahb_haddr == ID_ADDR;
  assign is_status = ahb_haddr == STATUS_ADDR;
  assign local_read = (is_id || is_status) && !ahb_hwrite;
  assign bad_access = ahb_hsize != 3'd2
                   || ((is_id || is_status) && ahb_hwrite)
                   || (!is_id && !is_status && core_resetting);
  assign load_request = start && !bad_access && !local_read;
  assign load_wdata = state == WRITE_DATA;
  assign unused_htrans = ahb_htrans[0];

  // HELD REQUEST
  // No reset here: a request can still be crossing into the core when this
  // domain resets, and the core must complete it with the values sent.
  always_ff @(posedge clock) begin
    if (load_request) begin
      req_addr <= ahb_haddr;
      req_write <= ahb_hwrite;
    end
    if (load_wdata)
      req_wdata <= ahb_hwdata;
  end

  // TRANSFER STATE
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          state <= IDLE;
          if (start) begin
            if (bad_access) begin
              state <= ERROR_FIRST;
            end else if (is_id) begin
              ahb_hrdata <= ID_VALUE;
            end else if (is_status) begin
              ahb_hrdata <= {31'd0, !core_resetting};
            end else if (ahb_hwrite) begin
              state <= WRITE_DATA;
            end else if (ack_seen) begin
              state <= WAIT_ACK_LOW;
            end else begin
              req <= 1'b1;
              state <= WAIT_ACK;
            end
          end
        end

        // A master with an asynchronous reset can replace hwdata within the
        // data phase, two edges before this domain sees hresetn. A write is
        // held for those two cycles after its data is taken. If hresetn fell
        // before that edge, the reset then clears the write before req rises.
        WRITE_DATA: state <= WRITE_HOLD;

        WRITE_HOLD: state <= WRITE_RELEASE;

        WRITE_RELEASE, WAIT_ACK_LOW: begin
          if (core_resetting) begin
            state <= ERROR_FIRST;
          end else if (!ack_seen) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            state <= WAIT_ACK_LOW;
          end
        end

        WAIT_ACK: begin
          if (core_resetting) begin
            req <= 1'b0;
            state <= ERROR_FIRST;
          end else if (ack_seen) begin
            req <= 1'b0;
            ahb_hrdata <= rsp_rdata;
            state <= rsp_error ? ERROR_FIRST : IDLE;
          end
        end

        ERROR_FIRST: state <= ERROR_SECOND;

        default: state <= IDLE;
      endcase
    end
  end

  // RESPONSE
  assign ahb_hreadyout = state == IDLE || state == ERROR_SECOND;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_SECOND;

endmodule
