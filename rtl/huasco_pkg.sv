// Shared sizes and field positions of the switch.
package huasco_pkg;

  // ADAPTERS
  localparam int ADAPTERS = 6;
  localparam int LANE_ADAPTERS = 3;
  localparam int ADAPTER_W = 3;

  // CELLS AND POOL
  localparam int BEAT_W = 128;
  localparam int CELL_W = 256;
  localparam int BANKS = 4;
  localparam int BANK_W = 2;
  localparam int ROWS = 256;
  localparam int ROW_W = 8;
  localparam int CELL_ADDR_W = BANK_W + ROW_W;
  localparam int POOL_CELLS = BANKS * ROWS;
  localparam int POOL_COUNT_W = 11;  // 0 to POOL_CELLS
  localparam int MAX_PACKET_CELLS = 9;
  localparam int NCELLS_W = 4;

  // PATH QUEUES
  localparam int PATH_FIELD_W = 5;
  localparam int QUEUE_W = 7;
  localparam int CREDIT_W = 6;
  localparam int GROUP_W = 2;
  localparam int GROUPS = 4;
  localparam int WEIGHT_W = 8;
  localparam int CELL_LIMIT_W = 10;

  // HEADER FIELDS IN BEAT 0
  localparam int HDR_PDF_MSB = 31;
  localparam int HDR_PDF_LSB = 28;
  localparam int HDR_SUPPID = 27;
  localparam int HDR_HOPID_MSB = 26;
  localparam int HDR_HOPID_LSB = 16;
  localparam int HDR_LENGTH_MSB = 15;
  localparam int HDR_LENGTH_LSB = 8;
  localparam int HDR_HEC_MSB = 7;
  localparam int HDR_HEC_LSB = 0;

  // HEADER CHECK CODE
  // CRC-8, x^8 + x^2 + x + 1, zero start, over header bits 31 down to 8.
  function automatic logic [7:0] header_hec(input logic [23:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ fields[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // CELLS OF A PACKET
  function automatic logic [NCELLS_W-1:0] packet_cells(input logic [7:0] length);
    logic [8:0] bytes;
    bytes = 9'd4 + {1'b0, length};
    return NCELLS_W'((bytes + 9'd31) >> 5);
  endfunction

  // BEATS OF A PACKET
  function automatic logic [4:0] packet_beats(input logic [7:0] length);
    logic [8:0] bytes;
    bytes = 9'd4 + {1'b0, length};
    return 5'((bytes + 9'd15) >> 4);
  endfunction

  // DROP REASONS
  localparam int DROP_HEC = 0;
  localparam int DROP_HOPID_RANGE = 1;
  localparam int DROP_ENTRY_INVALID = 2;
  localparam int DROP_ROUTE = 3;
  localparam int DROP_REASONS = 4;

  // UNIT LATENCIES IN CORE CYCLES
  localparam int LOOKUP_LATENCY = 2;
  localparam int HEAD_LATENCY = 2;
  localparam int LINK_LATENCY = 2;
  localparam int READ_LATENCY = 5;

endpackage
