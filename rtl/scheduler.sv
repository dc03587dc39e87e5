// Path scheduler of one egress adapter with its link credit counters.
module scheduler
  import huasco_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic                        clock,
  input  logic                        rst_n,

  // QUEUES AND CONTEXTS
  input  logic [PATHS-1:0]            queue_ready,
  input  logic                        ctx_free,
  output logic                        pick_valid,
  output logic [PATH_FIELD_W-1:0]     pick_path,

  // CREDIT RETURNS
  input  logic                        credit_valid,
  input  logic [PATH_FIELD_W-1:0]     credit_path,

  // CONFIGURATION
  input  logic [PATHS*CREDIT_W-1:0]   credit_limit,
  input  logic [PATHS*GROUP_W-1:0]    group,
  input  logic [GROUPS*WEIGHT_W-1:0]  weights,
  output logic [PATHS*CREDIT_W-1:0]   credits
);

  logic [PATHS-1:0]                 nonzero;        // count above zero
  logic [GROUPS-1:0][PATHS-1:0]     after_last;     // paths after the last one picked in the group
  logic [GROUPS-1:0]                current;        // one-hot group of the turn
  logic [WEIGHT_W-1:0]              used;           // picks of the current turn

  // Inclusive prefix OR from bit 0 upwards, in log2(PATHS) levels.
  function automatic logic [PATHS-1:0] prefix_or(input logic [PATHS-1:0] bits);
    logic [PATHS-1:0] result;
    result = bits;
    for (int shift = 1; shift < PATHS; shift = shift * 2)
      result = result | (result << shift);
    return result;
  endfunction

  function automatic logic [PATH_FIELD_W-1:0] encode(input logic [PATHS-1:0] onehot);
    logic [PATH_FIELD_W-1:0] index;
    for (int bit_index = 0; bit_index < PATH_FIELD_W; bit_index++) begin
      logic [PATHS-1:0] select;
      for (int p = 0; p < PATHS; p++)
        select[p] = ((p >> bit_index) & 1) == 1;
      index[bit_index] = |(onehot & select);
    end
    return index;
  endfunction

  // ELIGIBILITY
  logic [PATHS-1:0]             eligible;
  logic [GROUPS-1:0][PATHS-1:0] in_group;
  logic [GROUPS-1:0]            weight_on;
  logic [GROUPS-1:0]            group_has;
  logic [WEIGHT_W-1:0]          weight [GROUPS];

  assign eligible = queue_ready & nonzero;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      weight[g] = weights[g*WEIGHT_W +: WEIGHT_W];
      weight_on[g] = |weight[g];
      for (int p = 0; p < PATHS; p++)
        in_group[g][p] = eligible[p] && weight_on[g] && group[p*GROUP_W +: GROUP_W] == GROUP_W'(g);
      group_has[g] = |in_group[g];
    end
  end

  // ROUND ROBIN IN EACH GROUP
  logic [GROUPS-1:0][PATHS-1:0]     candidate;
  logic [GROUPS-1:0][PATHS-1:0]     next_after;
  logic [PATH_FIELD_W-1:0]          candidate_path [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [PATHS-1:0] upper;
      logic [PATHS-1:0] upper_prefix;
      logic [PATHS-1:0] all_prefix;
      logic [PATHS-1:0] chosen;
      logic [PATHS-1:0] prefix;
      upper = in_group[g] & after_last[g];
      upper_prefix = prefix_or(upper);
      all_prefix = prefix_or(in_group[g]);
      chosen = upper_prefix[PATHS-1] ? upper : in_group[g];
      prefix = upper_prefix[PATHS-1] ? upper_prefix : all_prefix;
      candidate[g] = chosen & ~(prefix << 1);
      next_after[g] = prefix << 1;
      candidate_path[g] = encode(candidate[g]);
    end
  end

  // GROUP TURN
  logic [GROUPS-1:0]        turn_open;
  logic                     stay;
  logic [GROUPS-1:0]        next_group;
  logic [GROUPS-1:0]        selected;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      turn_open[g] = used < weight[g];
  end

  assign stay = |(current & group_has & turn_open);

  // Search from the group after the current one, ending with the current one.
  always_comb begin
    next_group = '0;
    for (int c = 0; c < GROUPS; c++) begin
      logic [GROUPS-1:0] found;
      logic              seen;
      found = '0;
      seen = 1'b0;
      for (int step = 1; step <= GROUPS; step++) begin
        found[(c + step) % GROUPS] = group_has[(c + step) % GROUPS] && !seen;
        seen = seen || group_has[(c + step) % GROUPS];
      end
      next_group = next_group | (found & {GROUPS{current[c]}});
    end
  end

  assign selected = stay ? current : next_group;

  always_comb begin
    pick_path = '0;
    for (int g = 0; g < GROUPS; g++)
      pick_path = pick_path | (candidate_path[g] & {PATH_FIELD_W{selected[g]}});
  end

  assign pick_valid = ctx_free && |group_has;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      current <= GROUPS'(1) << (GROUPS - 1);
      used <= '0;
    end else if (pick_valid) begin
      current <= selected;
      used <= stay ? used + 1'b1 : WEIGHT_W'(1);
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (pick_valid) begin
      for (int g = 0; g < GROUPS; g++)
        if (selected[g])
          after_last[g] <= next_after[g];
    end
  end

  // CREDIT COUNTERS
  // Each path holds the credits it owes, so a limit write needs no copy of
  // the old limit. What is owed is kept across a lowered limit, and the path
  // waits until returns bring it below the new one.
  logic [PATHS-1:0] picked;
  logic [PATHS-1:0] returned;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic hit;
      hit = 1'b0;
      for (int g = 0; g < GROUPS; g++)
        hit = hit | (selected[g] & candidate[g][p]);
      picked[p] = ctx_free && hit;
      returned[p] = credit_valid && credit_path == PATH_FIELD_W'(p);
    end
  end

  // The pick arrives late, so both results are formed ahead of it and it only
  // drives the last select.
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic [CREDIT_W-1:0] owed;
    logic [CREDIT_W-1:0] limit;
    logic                add;
    logic [CREDIT_W-1:0] unpicked_owed;
    logic [CREDIT_W-1:0] picked_owed;

    assign limit = credit_limit[p*CREDIT_W +: CREDIT_W];
    assign add = returned[p] && |owed;
    assign unpicked_owed = add ? owed - 1'b1 : owed;
    assign picked_owed = add ? owed : owed + 1'b1;

    always_ff @(posedge clock) begin
      if (!rst_n) begin
        owed <= '0;
        nonzero[p] <= 1'b0;
      end else if (picked[p]) begin
        owed <= picked_owed;
        nonzero[p] <= picked_owed < limit;
      end else begin
        owed <= unpicked_owed;
        nonzero[p] <= unpicked_owed < limit;
      end
    end

    assign credits[p*CREDIT_W +: CREDIT_W] = owed < limit ? limit - owed : '0;
  end

endmodule
