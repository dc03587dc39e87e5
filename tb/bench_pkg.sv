package bench_pkg;

  import huasco_pkg::*;

  // SIZES
  localparam int PATHS = 8;                  // the design's default, never overridden
  localparam int PATH_SLOTS = 32;            // values of a five-bit path field

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SNAPSHOT = 12'h008;
  localparam logic [11:0] REG_CELLS_WRITTEN = 12'h010;
  localparam logic [11:0] REG_CELLS_READ = 12'h014;
  localparam logic [11:0] REG_CORE_CYCLES = 12'h018;
  localparam logic [11:0] REG_DROP_HEC = 12'h01C;
  localparam logic [11:0] REG_DROP_HOPID_RANGE = 12'h020;
  localparam logic [11:0] REG_DROP_ENTRY_INVALID = 12'h024;
  localparam logic [11:0] REG_DROP_ROUTE = 12'h028;
  localparam logic [11:0] REG_PADDED = 12'h02C;
  localparam logic [11:0] REG_TRUNCATED = 12'h030;
  localparam logic [11:0] REG_POOL_PEAK = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4853_5701;
  localparam logic [31:0] WEIGHTS_RESET = 32'h0101_0101;
  localparam logic [31:0] PATH_RESET = 32'h0040_0000;
  localparam int CELL_LIMIT_RESET = 64;

  // AHB RESPONSES
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_TIMEOUT = 3;

  // PACKET KINDS
  localparam int KIND_NORMAL = 0;
  localparam int KIND_EARLY_EOP = 1;
  localparam int KIND_LATE_EOP = 2;
  localparam int KIND_SOP_CUT = 3;
  localparam int KIND_EXACT_CUT = 4;        // Length reached, next sop without eop
  localparam int KIND_LATE_CUT = 5;         // beats past the Length, next sop without eop

  typedef struct packed {
    logic [127:0] data;
    logic         sop;
    logic         eop;
  } beat_t;

  // ERROR REPORTING
  localparam int REPEAT_KINDS = 64;
  localparam int REPEAT_SHOWN = 3;

  localparam int KIND_LANE_PHASE = 0;
  localparam int KIND_PROT_PHASE = 1;
  localparam int KIND_EDGE = 8;            // one per adapter from here
  localparam int KIND_MID_CYCLE = 16;
  localparam int KIND_RESET_QUIET = 24;
  localparam int KIND_HOLD = 32;
  localparam int KIND_CREDIT = 40;

  int error_count = 0;
  int error_limit = 40;
  int repeat_count [REPEAT_KINDS];
  int repeats_hidden = 0;

  function automatic void fail(string message);
    error_count++;
    $display("%t ERROR: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("%t stopping after %0d errors", $realtime, error_count);
      finish_bench();
    end
  endfunction

  // A check that fails in every cycle reports its first few failures, so
  // that the run goes on to show other faults. The rest still fail the run.
  function automatic void fail_repeated(int kind, string message);
    repeat_count[kind]++;
    if (repeat_count[kind] <= REPEAT_SHOWN)
      fail(message);
    else
      repeats_hidden++;
  endfunction

  // The single $error stops Verilator at once, so every failed check is
  // printed first and the verdict line comes before it.
  function automatic void finish_bench();
    if (repeats_hidden > 0)
      $display("%t %0d further failures of checks already reported", $realtime, repeats_hidden);
    if (error_count == 0 && repeats_hidden == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count + repeats_hidden);
    end
    $finish(0);
  endfunction

  // ADDRESSES AND WORDS
  function automatic logic [11:0] weights_address(int adapter);
    return 12'(32'h100 + 4 * adapter);
  endfunction

  function automatic logic [11:0] route_address(int adapter, int hopid);
    return 12'(32'h400 + 4 * (adapter * 32 + hopid));
  endfunction

  function automatic logic [11:0] path_address(int adapter, int path);
    return 12'(32'h800 + 128 * adapter + 4 * path);
  endfunction

  function automatic logic [31:0] route_word(bit valid, int adapter, int path, int out_hopid, int kept);
    logic [31:0] word;
    word = '0;
    word[31] = valid;
    word[30:19] = 12'(kept);
    word[18:14] = 5'(path);
    word[13:11] = 3'(adapter);
    word[10:0] = 11'(out_hopid);
    return word;
  endfunction

  function automatic logic [31:0] path_word(int credit_limit, int group, int cell_limit);
    logic [31:0] word;
    word = '0;
    word[5:0] = 6'(credit_limit);
    word[9:8] = 2'(group);
    word[25:16] = 10'(cell_limit);
    return word;
  endfunction

  function automatic logic [31:0] weights_word(int weight0, int weight1, int weight2, int weight3);
    return {8'(weight3), 8'(weight2), 8'(weight1), 8'(weight0)};
  endfunction

  // HEADERS
  function automatic logic [31:0] make_header(int pdf, bit suppid, int hopid, int length);
    logic [31:0] header;
    header[31:28] = 4'(pdf);
    header[27] = suppid;
    header[26:16] = 11'(hopid);
    header[15:8] = 8'(length);
    header[7:0] = header_hec(header[31:8]);
    return header;
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // DIVIDER
  // The strobe register is high after each edge that sampled the strobe high,
  // and a second register one edge later loads the counter with 00.
  function automatic logic [1:0] divider_next(logic [1:0] count, logic strobe_registered,
                                               logic strobe_delayed);
    if (strobe_registered)
      return (count == 2'b10) ? 2'b11 : 2'b00;
    if (strobe_delayed)
      return 2'b00;
    return count + 2'd1;
  endfunction

  function automatic bit divided_rise(bit lane, logic [1:0] count, logic [1:0] next);
    if (lane)
      return count[0] && !next[0];
    return !count[1] && next[1];
  endfunction

  // NAMES
  function automatic string adapter_name(int adapter);
    case (adapter)
      0: return "lane0";
      1: return "lane1";
      2: return "lane2";
      3: return "pcie";
      4: return "usb3";
      5: return "dp";
      default: return $sformatf("adapter%0d", adapter);
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORTED: return "aborted";
      default: return "timeout";
    endcase
  endfunction

endpackage
