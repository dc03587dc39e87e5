import huasco_pkg::*;
import bench_pkg::*;

class packet;

  int source;
  int tag;                       // sequence number from the payload, -1 when too short
  logic [31:0] in_header;
  logic [31:0] out_header;
  int length;
  int beats_needed;
  int cells;
  logic [127:0] beats [$];       // accepted beats that lie within the Length
  int beats_accepted;
  int cells_entered;             // cells whose first beat, or whose pad, has come in
  bit complete;
  bit padded;
  bit truncated;
  int drop_reason;               // -1 when admitted
  int egress;
  int path;
  longint accept_cycle;          // core edge that took beat 0
  longint first_valid_cycle;     // first egress edge with out_valid and this sop

  function new(int source_index, logic [127:0] first_beat, longint cycle);
    source = source_index;
    in_header = first_beat[31:0];
    out_header = in_header;
    length = int'(in_header[15:8]);
    beats_needed = int'(huasco_pkg::packet_beats(in_header[15:8]));
    cells = int'(huasco_pkg::packet_cells(in_header[15:8]));
    tag = (length >= 3) ? int'({first_beat[55:48], first_beat[47:40]}) : -1;
    beats_accepted = 0;
    cells_entered = 0;
    complete = 0;
    padded = 0;
    truncated = 0;
    drop_reason = -1;
    egress = -1;
    path = -1;
    accept_cycle = cycle;
    first_valid_cycle = -1;
  endfunction

  // EXPECTED EGRESS BEAT
  function logic [127:0] expected_beat(int index);
    logic [127:0] data;
    int total;
    if (index >= beats.size())
      return '0;
    data = beats[index];
    if (index == 0)
      data[31:0] = out_header;
    total = 4 + length;
    for (int b = 0; b < 16; b++)
      if (16 * index + b >= total)
        data[8*b +: 8] = 8'h00;
    return data;
  endfunction

  function string describe();
    return $sformatf("%s packet tag %0d hopid %0d length %0d (to %s path %0d)",
                     adapter_name(source), tag, int'(in_header[26:16]), length,
                     (egress >= 0) ? adapter_name(egress) : "none", path);
  endfunction

endclass
