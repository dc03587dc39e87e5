// Free rows of one pool bank, with up to two rows fetched ahead for the writer.
module free_row_map (
  input  logic       clock,
  input  logic       rst_n,
  input  logic       free_valid,    // a row of this bank returns at this edge
  input  logic [7:0] free_row,
  input  logic       take,          // the writer uses row at this edge
  output logic       row_ready,
  output logic [7:0] row,
  output logic [8:0] free_count     // bitmap and rows fetched ahead
);

  localparam int WORDS = 16;
  localparam int WORD_W = 16;

  logic [255:0]       bitmap;
  logic [WORDS-1:0]   group_any;       // a group had a free row one cycle ago
  logic [WORD_W-1:0]  current_word;    // rows of current_group not yet claimed
  logic [WORDS-1:0]   current_group;
  logic [WORD_W-1:0]  next_word;
  logic [WORDS-1:0]   next_group;
  logic               next_valid;
  logic [WORDS-1:0]   claimed_group;   // group claimed from at the last edge
  logic [7:0]         ahead_row [2];
  logic [1:0]         ahead_count;

  logic               current_any;
  logic               bypass;
  logic               claim;
  logic               push;
  logic [7:0]         push_row;
  logic [WORD_W-1:0]  claim_bit;
  logic [3:0]         claim_index;
  logic [3:0]         current_index;
  logic [7:0]         claim_row;
  logic [WORD_W-1:0]  word_after;
  logic               word_empty;
  logic [WORDS-1:0]   excluded;
  logic [WORDS-1:0]   search;
  logic [WORDS-1:0]   found_group;
  logic               found;
  logic [WORD_W-1:0]  found_word;
  logic [255:0]       free_hit;
  logic [255:0]       claim_hit;

  // LOWEST SET BIT
  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] first;
    logic        seen;
    first = '0;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      first[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
    return first;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      if (one_hot[i])
        index = index | 4'(i);
    return index;
  endfunction

  // CLAIM FROM THE CURRENT WORD
  // A returned row goes straight to the rows fetched ahead when there is
  // room, two cycles sooner than through the bitmap, and the claim waits.
  assign current_any = |current_word;
  assign bypass = free_valid && (ahead_count != 2'd2);
  assign claim = current_any && (ahead_count != 2'd2) && !free_valid;
  assign push = bypass || claim;
  assign push_row = bypass ? free_row : claim_row;
  assign claim_bit = lowest(current_word);
  assign claim_index = encode(claim_bit);
  assign current_index = encode(current_group);
  assign claim_row = {current_index, claim_index};
  assign word_after = claim ? (current_word & ~claim_bit) : current_word;
  assign word_empty = !(|word_after);

  // SEARCH FOR THE NEXT GROUP
  // The group flags lag the bitmap by one edge, so the group claimed from at
  // that edge is left out along with the two words held here.
  assign excluded = (current_any ? current_group : '0) | (next_valid ? next_group : '0) | claimed_group;
  assign search = group_any & ~excluded;
  assign found_group = lowest(search);
  assign found = |search;

  always_comb begin
    found_word = '0;
    for (int g = 0; g < WORDS; g++)
      if (found_group[g])
        found_word = found_word | bitmap[g*WORD_W +: WORD_W];
  end

  // BITMAP
  always_comb begin
    free_hit = '0;
    free_hit[free_row] = free_valid && !bypass;
    for (int g = 0; g < WORDS; g++)
      for (int k = 0; k < WORD_W; k++)
        claim_hit[g*WORD_W+k] = claim & current_group[g] & claim_bit[k];
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      bitmap <= '1;
      group_any <= '1;
    end else begin
      bitmap <= (bitmap | free_hit) & ~claim_hit;
      for (int g = 0; g < WORDS; g++)
        group_any[g] <= |bitmap[g*WORD_W +: WORD_W];
    end
  end

  // CURRENT AND NEXT WORDS
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      current_word <= '0;
      current_group <= '0;
      next_word <= '0;
      next_group <= '0;
      next_valid <= 1'b0;
      claimed_group <= '0;
    end else begin
      claimed_group <= claim ? current_group : '0;
      if (word_empty) begin
        if (next_valid) begin
          current_word <= next_word;
          current_group <= next_group;
          next_word <= found_word;
          next_group <= found_group;
          next_valid <= found;
        end else begin
          current_word <= found_word;
          current_group <= found_group;
        end
      end else begin
        current_word <= word_after;
        if (!next_valid) begin
          next_word <= found_word;
          next_group <= found_group;
          next_valid <= found;
        end
      end
    end
  end

  // ROWS FETCHED AHEAD
  assign row_ready = ahead_count != 2'd0;
  assign row = ahead_row[0];

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      ahead_row[0] <= '0;
      ahead_row[1] <= '0;
      ahead_count <= '0;
    end else begin
      ahead_count <= ahead_count - 2'(take) + 2'(push);
      // A push needs a free place, so a take with a push starts from one row.
      if (take)
        ahead_row[0] <= push ? push_row : ahead_row[1];
      else if (push) begin
        if (ahead_count == 2'd0)
          ahead_row[0] <= push_row;
        else
          ahead_row[1] <= push_row;
      end
    end
  end

  // Only a claim clears bits, so a group that passes the search still holds
  // the rows its flag saw and a loaded word is never empty.
  loaded_word: assert property (@(posedge clock) disable iff (!rst_n)
    found |-> |found_word);

  // FREE ROW COUNT
  always_ff @(posedge clock) begin
    if (!rst_n)
      free_count <= 9'd256;
    else
      free_count <= free_count + 9'(free_valid) - 9'(take);
  end

endmodule
