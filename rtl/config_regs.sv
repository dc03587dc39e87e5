// Configuration registers, statistics and HopID table access on the core clock.
module config_regs
  import huasco_pkg::*;
#(
  parameter  int PATHS = 16,
  localparam int NQ = ADAPTERS * PATHS
) (
  input  logic                                clock,
  input  logic                                rst_n,
  input  logic                                core_in_reset,

  // AHB HANDSHAKE
  input  logic                                req,
  input  logic [11:0]                         req_addr,
  input  logic                                req_write,
  input  logic [31:0]                         req_wdata,
  output logic                                ack,
  output logic [31:0]                         rsp_rdata,
  output logic                                rsp_error,

  // HOPID TABLE
  output logic                                table_req,
  output logic                                table_write,
  output logic [7:0]                          table_index,
  output logic [31:0]                         table_wdata,
  input  logic                                table_grant,
  input  logic                                table_rsp_valid,
  input  logic [31:0]                         table_rdata,

  // SCHEDULERS AND BUFFER MANAGER
  output logic [ADAPTERS*GROUPS*WEIGHT_W-1:0] weights,
  output logic [NQ*CREDIT_W-1:0]              credit_limit,
  output logic [NQ*GROUP_W-1:0]               group,
  output logic [NQ*CELL_LIMIT_W-1:0]          cell_limit,
  input  logic [NQ*CREDIT_W-1:0]              credits,

  // STATISTICS EVENTS
  input  logic                                cell_written,
  input  logic                                cell_read,
  input  logic [ADAPTERS*DROP_REASONS-1:0]    drop_event,
  input  logic [ADAPTERS-1:0]                 pad_event,
  input  logic [ADAPTERS-1:0]                 trunc_event,
  input  logic [POOL_COUNT_W-1:0]             pool_in_use
);

  localparam int WORD_W = 32;
  localparam int STATS = 9;
  localparam int STAT_CELLS_WRITTEN = 0;
  localparam int STAT_CELLS_READ = 1;
  localparam int STAT_CORE_CYCLES = 2;
  localparam int STAT_DROP = 3;
  localparam int STAT_PADDED = 7;
  localparam int STAT_TRUNCATED = 8;
  localparam int STAT_FIRST_WORD = 4;  // CELLS_WRITTEN at 0x010
  localparam int POOL_PEAK_WORD = 13;  // POOL_PEAK at 0x034
  localparam logic [WORD_W-1:0] WEIGHTS_RESET = 32'h0101_0101;
  localparam logic [CELL_LIMIT_W-1:0] CELL_LIMIT_RESET = 10'd64;

  function automatic logic [2:0] ones(input logic [ADAPTERS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int a = 0; a < ADAPTERS; a++)
      total = total + 3'(bits[a]);
    return total;
  endfunction

  typedef enum logic [2:0] {
    WAIT_REQ_LOW,
    IDLE,
    DECODE,
    EXECUTE,
    TABLE_GRANT,
    TABLE_DATA,
    RESPOND
  } state_t;

  state_t state;

  // REQUEST SYNCHRONIZER
  logic req_seen;

  sync_2ff u_req_sync (
    .clock (clock),
    .d     (req),
    .q     (req_seen)
  );

  // COMMAND
  logic [11:0]       command_addr;
  logic              command_write;
  logic [WORD_W-1:0] command_wdata;
  logic [2:0]        command_adapter;
  logic [4:0]        command_path;
  logic [2:0]        command_weight;
  logic [3:0]        command_stat;
  logic              take_command;

  assign take_command = state == IDLE && req_seen;
  assign command_adapter = command_addr[9:7];
  assign command_path = command_addr[6:2];
  assign command_weight = command_addr[4:2];
  assign command_stat = command_addr[5:2];

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      command_addr <= '0;
      command_write <= 1'b0;
    end else if (take_command) begin
      command_addr <= req_addr;
      command_write <= req_write;
    end
  end

  always_ff @(posedge clock) begin
    if (take_command)
      command_wdata <= req_wdata;
  end

  // DECODE
  // The register selects are decoded one cycle ahead, so the read multiplexer
  // and the write enables start from flops.
  logic                hit_snapshot;
  logic                hit_peak;
  logic                hit_route;
  logic                access_error;
  logic [STATS-1:0]    stat_select;
  logic [ADAPTERS-1:0] weight_select;
  logic [ADAPTERS-1:0] adapter_select;  // PATH access of this adapter
  logic [PATHS-1:0]    path_select;
  logic                aligned;
  logic                snapshot_next;
  logic                stats_next;
  logic                peak_next;
  logic                weights_next;
  logic                route_next;
  logic                path_next;

  assign aligned = command_addr[1:0] == 2'b00;
  assign snapshot_next = aligned && command_addr[11:2] == 10'h002;
  assign stats_next = aligned && command_addr[11:6] == 6'h00
                   && command_stat >= 4'(STAT_FIRST_WORD)
                   && command_stat < 4'(STAT_FIRST_WORD + STATS);
  assign peak_next = aligned && command_addr[11:2] == 10'(POOL_PEAK_WORD);
  assign weights_next = aligned && command_addr[11:5] == 7'h08 && command_weight < 3'(ADAPTERS);
  assign route_next = aligned && command_addr[11:10] == 2'b01 && command_adapter < 3'(ADAPTERS);
  assign path_next = aligned && command_addr[11:10] == 2'b10 && command_adapter < 3'(ADAPTERS)
                  && 6'(command_path) < 6'(PATHS);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      hit_snapshot <= 1'b0;
      hit_peak <= 1'b0;
      hit_route <= 1'b0;
      access_error <= 1'b0;
      stat_select <= '0;
      weight_select <= '0;
      adapter_select <= '0;
      path_select <= '0;
    end else if (state == DECODE) begin
      hit_snapshot <= snapshot_next;
      hit_peak <= peak_next;
      hit_route <= route_next;
      access_error <= !(snapshot_next || stats_next || peak_next || weights_next || route_next || path_next)
                   || ((stats_next || peak_next) && command_write);
      for (int i = 0; i < STATS; i++)
        stat_select[i] <= stats_next && command_stat == 4'(STAT_FIRST_WORD + i);
      for (int a = 0; a < ADAPTERS; a++) begin
        weight_select[a] <= weights_next && command_weight == 3'(a);
        adapter_select[a] <= path_next && command_adapter == 3'(a);
      end
      for (int p = 0; p < PATHS; p++)
        path_select[p] <= command_path == 5'(p);
    end
  end

  // ACCESS STATE
  logic refused;
  logic execute_done;
  logic write_granted;
  logic table_read_done;

  // Once the core reset is under way every access ends in an error and writes
  // nothing, so none can complete as OKAY and then be lost to the reset.
  assign refused = access_error || core_in_reset;
  assign execute_done = state == EXECUTE && !(hit_route && !refused);
  assign write_granted = state == TABLE_GRANT && table_grant && command_write;
  assign table_read_done = state == TABLE_DATA && table_rsp_valid;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state <= WAIT_REQ_LOW;
      ack <= 1'b0;
      table_req <= 1'b0;
    end else begin
      case (state)
        // After a core reset a request still high from before is never served.
        WAIT_REQ_LOW: if (!req_seen) state <= IDLE;

        IDLE: if (req_seen) state <= DECODE;

        DECODE: state <= EXECUTE;

        EXECUTE: begin
          if (execute_done) begin
            ack <= 1'b1;
            state <= RESPOND;
          end else begin
            table_req <= 1'b1;
            state <= TABLE_GRANT;
          end
        end

        TABLE_GRANT: begin
          if (table_grant) begin
            table_req <= 1'b0;
            if (command_write) begin
              ack <= 1'b1;
              state <= RESPOND;
            end else begin
              state <= TABLE_DATA;
            end
          end
        end

        TABLE_DATA: begin
          if (table_rsp_valid) begin
            ack <= 1'b1;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (!req_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= WAIT_REQ_LOW;
      endcase
    end
  end

  // TABLE PORT
  assign table_write = command_write;
  assign table_index = command_addr[9:2];
  assign table_wdata = command_wdata;

  // REGISTER WRITES
  logic write_enable;
  logic snapshot_take;

  assign write_enable = state == EXECUTE && command_write && !refused;
  assign snapshot_take = write_enable && hit_snapshot;

  logic [WORD_W-1:0]       weight_word [ADAPTERS];
  logic [CREDIT_W-1:0]     path_credit_limit [NQ];
  logic [GROUP_W-1:0]      path_group [NQ];
  logic [CELL_LIMIT_W-1:0] path_cell_limit [NQ];
  logic [NQ-1:0]           path_write;

  always_ff @(posedge clock) begin
    for (int a = 0; a < ADAPTERS; a++) begin
      if (!rst_n)
        weight_word[a] <= WEIGHTS_RESET;
      else if (write_enable && weight_select[a])
        weight_word[a] <= command_wdata;
    end
  end

  always_comb begin
    for (int a = 0; a < ADAPTERS; a++)
      for (int p = 0; p < PATHS; p++)
        path_write[a * PATHS + p] = write_enable && adapter_select[a] && path_select[p];
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      for (int q = 0; q < NQ; q++) begin
        path_credit_limit[q] <= '0;
        path_group[q] <= '0;
        path_cell_limit[q] <= CELL_LIMIT_RESET;
      end
    end else begin
      for (int q = 0; q < NQ; q++) begin
        if (path_write[q]) begin
          path_credit_limit[q] <= command_wdata[5:0];
          path_group[q] <= command_wdata[9:8];
          path_cell_limit[q] <= command_wdata[25:16];
        end
      end
    end
  end

  // CONFIGURATION OUTPUTS
  always_comb begin
    for (int a = 0; a < ADAPTERS; a++)
      weights[a * WORD_W +: WORD_W] = weight_word[a];
    for (int q = 0; q < NQ; q++) begin
      credit_limit[q * CREDIT_W +: CREDIT_W] = path_credit_limit[q];
      group[q * GROUP_W +: GROUP_W] = path_group[q];
      cell_limit[q * CELL_LIMIT_W +: CELL_LIMIT_W] = path_cell_limit[q];
    end
  end

  // STATISTICS EVENTS
  // Events are registered and then summed in a second stage, so the 32-bit
  // adds start from flops. The cycle count takes the same two stages, and a
  // snapshot therefore covers one window for every counter.
  logic                             event_written;
  logic                             event_read;
  logic                             event_cycle;
  logic [ADAPTERS*DROP_REASONS-1:0] event_drop;
  logic [ADAPTERS-1:0]              event_pad;
  logic [ADAPTERS-1:0]              event_trunc;
  logic [2:0]                       step [STATS];
  logic [ADAPTERS-1:0]              drop_by_reason [DROP_REASONS];

  always_comb begin
    for (int r = 0; r < DROP_REASONS; r++)
      for (int a = 0; a < ADAPTERS; a++)
        drop_by_reason[r][a] = event_drop[a * DROP_REASONS + r];
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      event_written <= 1'b0;
      event_read <= 1'b0;
      event_cycle <= 1'b0;
      event_drop <= '0;
      event_pad <= '0;
      event_trunc <= '0;
      for (int i = 0; i < STATS; i++)
        step[i] <= '0;
    end else begin
      event_written <= cell_written;
      event_read <= cell_read;
      event_cycle <= 1'b1;
      event_drop <= drop_event;
      event_pad <= pad_event;
      event_trunc <= trunc_event;
      step[STAT_CELLS_WRITTEN] <= 3'(event_written);
      step[STAT_CELLS_READ] <= 3'(event_read);
      step[STAT_CORE_CYCLES] <= 3'(event_cycle);
      for (int r = 0; r < DROP_REASONS; r++)
        step[STAT_DROP + r] <= ones(drop_by_reason[r]);
      step[STAT_PADDED] <= ones(event_pad);
      step[STAT_TRUNCATED] <= ones(event_trunc);
    end
  end

  // COUNTERS AND SNAPSHOT
  logic [WORD_W-1:0] counter [STATS];
  logic [WORD_W-1:0] snapshot [STATS];

  always_ff @(posedge clock) begin
    for (int i = 0; i < STATS; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
        snapshot[i] <= '0;
      end else begin
        counter[i] <= counter[i] + WORD_W'(step[i]);
        if (snapshot_take)
          snapshot[i] <= counter[i];
      end
    end
  end

  // POOL PEAK
  // The occupancy arrives two cycles late, so the snapshot strobe is delayed
  // two cycles here to stay in step with it. The snapshot cycle ends one
  // interval and starts the next, so its occupancy goes into the latched peak
  // and seeds the new one.
  logic [POOL_COUNT_W-1:0] pool_peak;
  logic [POOL_COUNT_W-1:0] pool_peak_next;
  logic [POOL_COUNT_W-1:0] pool_peak_snapshot;
  logic                    take_delayed;
  logic                    peak_take;

  assign pool_peak_next = (pool_in_use > pool_peak) ? pool_in_use : pool_peak;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      take_delayed <= 1'b0;
      peak_take <= 1'b0;
    end else begin
      take_delayed <= snapshot_take;
      peak_take <= take_delayed;
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      pool_peak <= '0;
      pool_peak_snapshot <= '0;
    end else if (peak_take) begin
      pool_peak <= pool_in_use;
      pool_peak_snapshot <= pool_peak_next;
    end else begin
      pool_peak <= pool_peak_next;
    end
  end

  // READ DATA
  logic [WORD_W-1:0] stats_word;
  logic [WORD_W-1:0] weights_word;
  logic [WORD_W-1:0] path_word;
  logic [WORD_W-1:0] read_word;

  always_comb begin
    stats_word = '0;
    for (int i = 0; i < STATS; i++)
      stats_word = stats_word | (stat_select[i] ? snapshot[i] : '0);

    weights_word = '0;
    for (int a = 0; a < ADAPTERS; a++)
      weights_word = weights_word | (weight_select[a] ? weight_word[a] : '0);

    path_word = '0;
    for (int a = 0; a < ADAPTERS; a++)
      for (int p = 0; p < PATHS; p++)
        path_word = path_word | (adapter_select[a] && path_select[p]
                                 ? {6'd0,
                                    path_cell_limit[a * PATHS + p],
                                    credits[(a * PATHS + p) * CREDIT_W +: CREDIT_W],
                                    path_group[a * PATHS + p],
                                    2'd0,
                                    path_credit_limit[a * PATHS + p]}
                                 : '0);

    read_word = stats_word | weights_word | path_word
              | (hit_peak ? WORD_W'(pool_peak_snapshot) : '0);
  end

  // RESPONSE
  // The response holds no reset. It is only read while ack is high, and a core
  // reset after ack must not change what the AHB side is about to sample.
  always_ff @(posedge clock) begin
    if (state == EXECUTE)
      rsp_rdata <= read_word;
    else if (table_read_done)
      rsp_rdata <= table_rdata;

    if (execute_done)
      rsp_error <= refused;
    else if (write_granted || table_read_done)
      rsp_error <= core_in_reset;
  end

endmodule
