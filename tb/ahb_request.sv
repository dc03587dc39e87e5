import bench_pkg::*;

class ahb_request;

  bit write;
  logic [11:0] address;
  logic [31:0] write_data;
  logic [2:0] size;
  logic [31:0] read_data;
  int status;
  bit done;
  int wait_cycles;               // data-phase cycles with hreadyout low
  ahb_request follower;          // address phase driven in this transfer's data phase
  int follower_delay;            // data-phase cycles before that address phase

  function new(bit is_write, logic [11:0] target, logic [31:0] data, logic [2:0] transfer_size);
    write = is_write;
    address = target;
    write_data = data;
    size = transfer_size;
    read_data = '0;
    status = AHB_TIMEOUT;
    done = 0;
    wait_cycles = 0;
    follower = null;
    follower_delay = 0;
  endfunction

endclass
