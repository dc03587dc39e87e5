// HopID table: one lookup or one register access a cycle, with the entry valid bits in flops.
module hopid_unit
  import huasco_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic                          clock,
  input  logic                          rst_n,

  // LOOKUPS
  input  logic [ADAPTERS-1:0]           lookup_req,
  input  logic [ADAPTERS*5-1:0]         lookup_hopid,
  output logic [ADAPTERS-1:0]           lookup_grant,
  output logic [ADAPTERS-1:0]           lookup_rsp_valid,
  output logic                          lookup_rsp_drop,
  output logic [1:0]                    lookup_rsp_reason,
  output logic [10:0]                   lookup_rsp_hopid,
  output logic [QUEUE_W-1:0]            lookup_rsp_queue,

  // REGISTER ACCESS
  input  logic                          table_req,
  input  logic                          table_write,
  input  logic [7:0]                    table_index,
  input  logic [31:0]                   table_wdata,
  output logic                          table_grant,
  output logic                          table_rsp_valid,
  output logic [31:0]                   table_rdata
);

  localparam int ENTRIES = ADAPTERS * 32;

  // ARBITER
  // The register access takes the cycle, and the lookups keep their requests for the next one.
  //
  // Lane requests go ahead of protocol requests, because a lane unit's first cell is complete two cycles
  // after its first beat and a late lookup delays its first write, while a protocol unit's takes four. A
  // protocol request that lost two cycles joins the lane requests in the round robin, so none is held for
  // ever. Joining after one lost cycle took lookups from lane units that had just turned to new packets.
  logic [ADAPTERS-1:0] after_last;   // requesters above the one served last
  logic [ADAPTERS-1:0] upper;
  logic [ADAPTERS-1:0] upper_first;
  logic [ADAPTERS-1:0] any_first;
  logic [ADAPTERS-1:0] pick;
  logic [ADAPTERS-1:0] after_pick;
  logic [ADAPTERS-1:0] passed;       // protocol requests that lost the last cycle
  logic [ADAPTERS-1:0] passed_twice; // and the cycle before, until served
  logic [ADAPTERS-1:0] urgent;
  logic [ADAPTERS-1:0] requests;

  localparam logic [ADAPTERS-1:0] LANE_UNITS = ADAPTERS'((1 << LANE_ADAPTERS) - 1);

  function automatic logic [ADAPTERS-1:0] lowest(input logic [ADAPTERS-1:0] bits);
    logic [ADAPTERS-1:0] first;
    logic                found;
    first = '0;
    found = 1'b0;
    for (int i = 0; i < ADAPTERS; i++) begin
      first[i] = bits[i] && !found;
      found = found || bits[i];
    end
    return first;
  endfunction

  assign urgent = lookup_req & (LANE_UNITS | passed_twice);
  assign requests = |urgent ? urgent : lookup_req;
  assign upper = requests & after_last;
  assign upper_first = lowest(upper);
  assign any_first = lowest(requests);
  assign pick = |upper ? upper_first : any_first;
  assign lookup_grant = table_req ? '0 : pick;
  assign table_grant = table_req;

  always_comb begin
    after_pick = '0;
    for (int i = 1; i < ADAPTERS; i++)
      after_pick[i] = after_pick[i-1] || pick[i-1];
  end

  always_ff @(posedge clock) begin
    if (!rst_n)
      after_last <= '0;
    else if (|lookup_grant)
      after_last <= after_pick;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      passed <= '0;
      passed_twice <= '0;
    end else begin
      passed <= lookup_req & ~lookup_grant & ~LANE_UNITS;
      passed_twice <= lookup_req & ~lookup_grant & (passed | passed_twice);
    end
  end

  // TABLE PORT
  logic [ADAPTER_W-1:0] pick_adapter;
  logic [4:0]           pick_hopid;
  logic [7:0]           address;
  logic [30:0]          table_word;
  logic                 unused_stored_valid;   // the flop stands in for bit 31

  always_comb begin
    pick_adapter = '0;
    pick_hopid = '0;
    for (int i = 0; i < ADAPTERS; i++) begin
      if (pick[i]) begin
        pick_adapter = ADAPTER_W'(i);
        pick_hopid = lookup_hopid[5*i +: 5];
      end
    end
  end

  assign address = table_req ? table_index : {pick_adapter, pick_hopid};

  table_ram u_table (
    .clock (clock),
    .enable (table_req || |lookup_req),
    .write (table_req && table_write),
    .addr (address),
    .wdata (table_wdata),
    .rdata ({unused_stored_valid, table_word})
  );

  // ENTRY VALID BITS
  logic [ENTRIES-1:0] entry_valid;
  logic [255:0]       valid_map;   // indexes of adapters 6 and 7 read as not valid

  always_ff @(posedge clock) begin
    if (!rst_n)
      entry_valid <= '0;
    else if (table_req && table_write && int'(table_index) < ENTRIES)
      entry_valid[table_index] <= table_wdata[31];
  end

  // READ STAGE
  // The valid bit is read in the cycle after the grant, beside the macro output. A write granted in
  // that cycle changes the flop only at its end, so a lookup sees the old word with the old bit.
  logic [ADAPTERS-1:0] read_lookup;
  logic                read_table;
  logic [7:0]          read_index;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      read_lookup <= '0;
      read_table <= 1'b0;
      read_index <= '0;
    end else begin
      read_lookup <= lookup_grant;
      read_table <= table_req && !table_write;
      read_index <= address;
    end
  end

  logic                    word_valid;
  logic [ADAPTER_W-1:0]    word_adapter;
  logic [PATH_FIELD_W-1:0] word_path;
  logic [QUEUE_W-1:0]      queue_base;

  assign valid_map = {(256 - ENTRIES)'(0), entry_valid};
  assign word_valid = valid_map[read_index];
  assign word_adapter = table_word[13:11];
  assign word_path = table_word[18:14];

  always_comb begin
    queue_base = '0;
    for (int a = 0; a < ADAPTERS; a++)
      if (word_adapter == ADAPTER_W'(a))
        queue_base = QUEUE_W'(a * PATHS);
  end

  // RESPONSE STAGE
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      lookup_rsp_valid <= '0;
      lookup_rsp_drop <= 1'b0;
      lookup_rsp_reason <= '0;
      lookup_rsp_hopid <= '0;
      lookup_rsp_queue <= '0;
      table_rsp_valid <= 1'b0;
      table_rdata <= '0;
    end else begin
      lookup_rsp_valid <= read_lookup;
      table_rsp_valid <= read_table;
      if (|read_lookup) begin
        lookup_rsp_drop <= !word_valid || int'(word_adapter) >= ADAPTERS || int'(word_path) >= PATHS;
        lookup_rsp_reason <= word_valid ? 2'(DROP_ROUTE) : 2'(DROP_ENTRY_INVALID);
        lookup_rsp_hopid <= table_word[10:0];
        lookup_rsp_queue <= queue_base + QUEUE_W'(word_path);
      end
      if (read_table)
        table_rdata <= {word_valid, table_word};
    end
  end

endmodule
