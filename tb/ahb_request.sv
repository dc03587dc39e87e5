import bench_pkg::*;

class ahb_request;

  bit write;
  logic [11:0] address;
  logic [31:0] write_data;
  logic [2:0] size;
  logic [31:0] read_data;
  int status;
  bit done;

  function new(bit is_write, logic [11:0] target, logic [31:0] data, logic [2:0] transfer_size);
    write = is_write;
    address = target;
    write_data = data;
    size = transfer_size;
    read_data = '0;
    status = AHB_TIMEOUT;
    done = 0;
  endfunction

endclass
