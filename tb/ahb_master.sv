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
      access(request.write, request.address, request.write_data, request.size, request.read_data,
             request.status);
      request.done = 1;
      -> request_done;
    end
  end

  // TRANSFER
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        input logic [2:0] size, output logic [31:0] read_data, output int status);
    bit ready;
    bit response;
    bit error_first;
    int waits;

    busy = 1;
    read_data = '0;
    status = AHB_TIMEOUT;
    if ($realtime < drive_point - 1ps || $realtime > drive_point + 1ps) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    if (!hresetn) begin
      abort_transfer(status);
      return;
    end

    // The slave leaves reset at the second hclk edge after hresetn rises.
    while (cycles_since_reset < 2) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (!hresetn) begin
        abort_transfer(status);
        return;
      end
    end

    // address phase
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    waits = 0;
    forever begin
      #(SAMPLE_DELAY);
      if (!hresetn) begin
        abort_transfer(status);
        return;
      end
      ready = hreadyout;
      @(posedge hclk);
      if (!hresetn) begin
        abort_transfer(status);
        return;
      end
      if (ready)
        break;
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        fail($sformatf("AHB address phase at 0x%03h never accepted", address));
        abort_transfer(status);
        status = AHB_TIMEOUT;
        return;
      end
      #(DRIVE_DELAY);
    end
    address_edge_time = $realtime;
    -> address_taken;
    #(DRIVE_DELAY);

    // data phase
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? write_data : $urandom;
    waits = 0;
    error_first = 0;
    forever begin
      #(SAMPLE_DELAY);
      if (!hresetn) begin
        abort_transfer(status);
        return;
      end
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      last_data_time = $realtime;
      if (ready === 1'bx || response === 1'bx)
        fail($sformatf("AHB response to 0x%03h is unknown", address));
      if (response && !ready) begin
        if (error_first)
          fail($sformatf("AHB error response to 0x%03h holds hreadyout low for more than one cycle", address));
        error_first = 1;
      end else if (response && ready) begin
        if (!error_first)
          fail($sformatf("AHB error response to 0x%03h without its first cycle", address));
        status = AHB_ERROR;
      end else if (ready) begin
        if (error_first)
          fail($sformatf("AHB error response to 0x%03h dropped hresp in its second cycle", address));
        status = AHB_OKAY;
      end else if (error_first) begin
        fail($sformatf("AHB error response to 0x%03h dropped hresp in its second cycle", address));
        error_first = 0;
      end
      @(posedge hclk);
      if (!hresetn) begin
        abort_transfer(status);
        return;
      end
      if (ready)
        break;
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        fail($sformatf("AHB transfer to 0x%03h got no response in %0d cycles", address, TIMEOUT_CYCLES));
        abort_transfer(status);
        status = AHB_TIMEOUT;
        return;
      end
      #(DRIVE_DELAY);
    end
    last_wait_cycles = waits;
    busy = 0;
    #(DRIVE_DELAY);
  endtask

  task automatic abort_transfer(output int status);
    go_idle();
    status = AHB_ABORTED;
    busy = 0;
  endtask

endmodule
