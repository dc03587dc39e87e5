module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import bench_pkg::*;

  localparam realtime DRIVE_DELAY = 1ns;    // after the hclk edge
  localparam realtime SAMPLE_DELAY = 3ns;   // after the drive point, 1 ns before the next edge
  localparam int TIMEOUT_CYCLES = 400;

  bit garbage;
  bit busy;
  bit checking;
  int last_wait_cycles;
  realtime last_data_time;               // when the last response was sampled
  int cycles_since_reset;
  realtime drive_point;
  realtime address_edge_time;
  event address_taken;
  event request_posted;
  event request_done;
  ahb_request pending [$];

  initial begin
    garbage = 0;
    busy = 0;
    checking = 0;
    last_wait_cycles = 0;
    last_data_time = 0.0;
    cycles_since_reset = 0;
    drive_point = -1ns;
    address_edge_time = 0.0;
    go_idle();
  end

  function automatic void go_idle();
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  endfunction

  // DRIVE POINTS AND GARBAGE
  initial forever begin
    @(posedge hclk);
    drive_point = $realtime + DRIVE_DELAY;
    if (!hresetn)
      cycles_since_reset = 0;
    else
      cycles_since_reset++;
    #(DRIVE_DELAY);
    if (garbage && !busy) begin
      hsel = 1'($urandom);
      haddr = 12'($urandom);
      htrans = 2'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
      hwdata = $urandom;
    end
  end

  // A master in reset drops its transfer at once and drives IDLE.
  always @(negedge hresetn)
    if (!garbage)
      go_idle();

  // IDLE RESPONSE
  // A slave with no transfer in its data phase answers OKAY without wait states.
  always @(posedge hclk) begin
    #(DRIVE_DELAY + SAMPLE_DELAY);
    if (checking && !garbage && !busy && hresetn && cycles_since_reset > 3)
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB idle bus: hreadyout %b hresp %b", hreadyout, hresp));
  end

  // REQUESTS
  // One process runs every transfer, so the transfer code is built once.
  function automatic void submit(ahb_request request);
    pending.push_back(request);
    -> request_posted;
  endfunction

  initial begin : server
    ahb_request request;
    forever begin
      while (pending.size() == 0)
        @(request_posted);
      request = pending.pop_front();
      access(request);
    end
  end

  // TRANSFER
  // A follower's address phase is driven during the data phase of the
  // transfer before it, so the slave takes it at the edge that ends that one.
  task automatic access(ahb_request request);
    ahb_request current;
    ahb_request next;
    bit address_done;
    bit finished;
    int status;

    busy = 1;
    if ($realtime < drive_point - 1ps || $realtime > drive_point + 1ps) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    if (!hresetn) begin
      abort_from(request, AHB_ABORTED);
      return;
    end

    // The slave leaves reset at the second hclk edge after hresetn rises.
    while (cycles_since_reset < 2) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (!hresetn) begin
        abort_from(request, AHB_ABORTED);
        return;
      end
    end

    current = request;
    address_done = 0;
    while (current != null) begin
      current.read_data = '0;
      current.status = AHB_TIMEOUT;
      if (!address_done) begin
        drive_address(current);
        address_phase(current, finished, status);
        if (!finished) begin
          abort_from(current, status);
          return;
        end
        #(DRIVE_DELAY);
      end
      data_phase(current, address_done, finished, status);
      if (!finished) begin
        abort_from(current, status);
        return;
      end
      next = current.follower;
      if (next == null)
        busy = 0;
      #(DRIVE_DELAY);
      current.done = 1;
      -> request_done;
      current = next;
    end
  endtask

  function automatic void drive_address(ahb_request request);
    hsel = 1;
    haddr = request.address;
    htrans = 2'b10;
    hwrite = request.write;
    hsize = request.size;
  endfunction

  // ADDRESS PHASE
  // Returns at the edge that takes the address.
  task automatic address_phase(ahb_request request, output bit finished, output int status);
    bit ready;
    int waits;
    finished = 0;
    status = AHB_ABORTED;
    waits = 0;
    forever begin
      #(SAMPLE_DELAY);
      if (!hresetn)
        return;
      ready = hreadyout;
      @(posedge hclk);
      if (!hresetn)
        return;
      if (ready)
        break;
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        fail($sformatf("AHB address phase at 0x%03h never accepted", request.address));
        status = AHB_TIMEOUT;
        return;
      end
      #(DRIVE_DELAY);
    end
    address_edge_time = $realtime;
    -> address_taken;
    finished = 1;
  endtask

  // DATA PHASE
  // Starts at a drive point and returns at the edge that ends the transfer.
  task automatic data_phase(ahb_request request, output bit follower_taken, output bit finished,
                            output int status);
    bit ready;
    bit response;
    bit error_first;
    int waits;

    finished = 0;
    follower_taken = 0;
    status = AHB_ABORTED;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = request.write ? request.write_data : $urandom;
    waits = 0;
    error_first = 0;
    forever begin
      if (request.follower != null && waits == request.follower_delay)
        drive_address(request.follower);
      #(SAMPLE_DELAY);
      if (!hresetn)
        return;
      ready = hreadyout;
      response = hresp;
      request.read_data = hrdata;
      last_data_time = $realtime;
      if (ready === 1'bx || response === 1'bx)
        fail($sformatf("AHB response to 0x%03h is unknown", request.address));
      if (response && !ready) begin
        if (error_first)
          fail($sformatf("AHB error response to 0x%03h holds hreadyout low for more than one cycle", request.address));
        error_first = 1;
      end else if (response && ready) begin
        if (!error_first)
          fail($sformatf("AHB error response to 0x%03h without its first cycle", request.address));
        request.status = AHB_ERROR;
      end else if (ready) begin
        if (error_first)
          fail($sformatf("AHB error response to 0x%03h dropped hresp in its second cycle", request.address));
        request.status = AHB_OKAY;
      end else if (error_first) begin
        fail($sformatf("AHB error response to 0x%03h dropped hresp in its second cycle", request.address));
        error_first = 0;
      end
      @(posedge hclk);
      if (!hresetn)
        return;
      if (ready)
        break;
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        fail($sformatf("AHB transfer to 0x%03h got no response in %0d cycles", request.address, TIMEOUT_CYCLES));
        status = AHB_TIMEOUT;
        return;
      end
      #(DRIVE_DELAY);
    end
    last_wait_cycles = waits;
    request.wait_cycles = waits;
    if (request.follower != null && request.follower_delay <= waits) begin
      follower_taken = 1;
      address_edge_time = $realtime;
      -> address_taken;
    end
    finished = 1;
  endtask

  // A transfer cut short ends every follower behind it.
  task automatic abort_from(ahb_request request, int status);
    ahb_request rest;
    go_idle();
    busy = 0;
    request.status = status;
    request.done = 1;
    rest = request.follower;
    while (rest != null) begin
      rest.status = AHB_ABORTED;
      rest.done = 1;
      rest = rest.follower;
    end
    -> request_done;
  endtask

endmodule
