module axi_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import rutile_tb_pkg::*;

  // outputs change at the falling edge, inputs are looked at a quarter period before the rising edge
  realtime quarter = 6.51ns;
  int hang_limit = 80;
  bit backpressure = 1'b0;

  longint edges = 0;
  bit read_busy = 1'b0;
  bit write_busy = 1'b0;
  bit read_open = 1'b0;
  bit write_open = 1'b0;

  // results of the last transfers
  longint read_handshake = 0;
  longint write_handshake = 0;
  longint read_answer = 0;
  longint write_answer = 0;
  longint read_valid_edge = 0;
  longint write_valid_edge = 0;

  // requests to the two channel processes
  bit read_request = 1'b0;
  bit read_done = 1'b0;
  logic [15:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  bit read_abandoned = 1'b0;
  bit write_request = 1'b0;
  bit write_done = 1'b0;
  logic [15:0] write_address = '0;
  logic [31:0] write_value = '0;
  int write_order = 0;
  logic [1:0] write_response = '0;
  bit write_abandoned = 1'b0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = 4'hF;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge clk)
    edges <= edges + 1;

  // responses that nobody asked for
  always @(negedge clk) begin
    #(quarter);
    if (rst_n && rvalid && !read_open)
      error("AXI rvalid without an open read");
    if (rst_n && bvalid && !write_open)
      error("AXI bvalid without an open write");
  end

  // one process serves every read, so the bench does not copy the handshake into each caller
  initial forever begin
    automatic int waited = 0;
    automatic bit taken = 1'b0;
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit abandoned;
    wait (read_request);
    read_request = 1'b0;
    address = read_address;
    data = '0;
    response = 2'bxx;
    abandoned = 1'b0;
    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    read_open = 1'b1;

    // address
    while (!taken) begin
      #(quarter);
      if (!rst_n) begin
        abandoned = 1'b1;
        break;
      end
      taken = arready;
      if (taken)
        read_handshake = edges + 1;
      @(negedge clk);
      if (++waited > hang_limit)
        fatal($sformatf("AXI read of 0x%04h: arready never came", address));
    end
    arvalid = 1'b0;

    // data
    if (!abandoned) begin
      automatic bit seen = 1'b0;
      waited = 0;
      taken = 1'b0;
      rready = !backpressure;
      while (!taken) begin
        #(quarter);
        if (!rst_n) begin
          abandoned = 1'b1;
          break;
        end
        if (seen && !rvalid)
          error($sformatf("AXI read of 0x%04h: rvalid fell before rready", address));
        if (rvalid && !seen) begin
          seen = 1'b1;
          read_valid_edge = edges;
        end
        if (rvalid && rready) begin
          taken = 1'b1;
          data = rdata;
          response = rresp;
          read_answer = edges + 1;
        end
        @(negedge clk);
        if (seen && !rready && random_range(0, 1))
          rready = 1'b1;
        if (++waited > hang_limit)
          fatal($sformatf("AXI read of 0x%04h: no response", address));
      end
      rready = 1'b0;
      if (taken && response == SLVERR && data != 0)
        error($sformatf("AXI read of 0x%04h: SLVERR with data 0x%08h", address, data));
      if (taken && response != OKAY && response != SLVERR)
        error($sformatf("AXI read of 0x%04h: response %b", address, response));
    end
    read_open = 1'b0;
    read_data = data;
    read_response = response;
    read_abandoned = abandoned;
    read_done = 1'b1;
  end

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit abandoned);
    while (read_busy)
      @(negedge clk);
    read_busy = 1'b1;
    read_address = address;
    read_done = 1'b0;
    read_request = 1'b1;
    wait (read_done);
    data = read_data;
    response = read_response;
    abandoned = read_abandoned;
    read_busy = 1'b0;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  initial forever begin
    automatic int waited = 0;
    automatic bit address_done = 1'b0;
    automatic bit data_done = 1'b0;
    automatic bit taken = 1'b0;
    logic [15:0] address;
    logic [31:0] value;
    int order;
    logic [1:0] response;
    bit abandoned;
    wait (write_request);
    write_request = 1'b0;
    address = write_address;
    value = write_value;
    order = write_order;
    response = 2'bxx;
    abandoned = 1'b0;
    @(negedge clk);
    write_open = 1'b1;
    awaddr = address;
    wdata = value;
    awvalid = (order != 2);
    wvalid = (order != 1);

    // address and data
    while (!(address_done && data_done)) begin
      bit address_fire;
      bit data_fire;
      #(quarter);
      if (!rst_n) begin
        abandoned = 1'b1;
        break;
      end
      address_fire = awvalid && awready;
      data_fire = wvalid && wready;
      if ((address_fire && (data_done || data_fire)) || (data_fire && address_done))
        write_handshake = edges + 1;
      @(negedge clk);
      if (address_fire) begin
        awvalid = 1'b0;
        address_done = 1'b1;
        wvalid = !data_done && !data_fire;
      end
      if (data_fire) begin
        wvalid = 1'b0;
        data_done = 1'b1;
        awvalid = !address_done && !address_fire;
      end
      if (++waited > hang_limit)
        fatal($sformatf("AXI write of 0x%04h: handshake never came", address));
    end
    awvalid = 1'b0;
    wvalid = 1'b0;

    // response
    if (!abandoned) begin
      automatic bit seen = 1'b0;
      waited = 0;
      bready = !backpressure;
      while (!taken) begin
        #(quarter);
        if (!rst_n) begin
          abandoned = 1'b1;
          break;
        end
        if (seen && !bvalid)
          error($sformatf("AXI write of 0x%04h: bvalid fell before bready", address));
        if (bvalid && !seen) begin
          seen = 1'b1;
          write_valid_edge = edges;
        end
        if (bvalid && bready) begin
          taken = 1'b1;
          response = bresp;
          write_answer = edges + 1;
        end
        @(negedge clk);
        if (seen && !bready && random_range(0, 1))
          bready = 1'b1;
        if (++waited > hang_limit)
          fatal($sformatf("AXI write of 0x%04h: no response", address));
      end
      bready = 1'b0;
      if (taken && response != OKAY && response != SLVERR)
        error($sformatf("AXI write of 0x%04h: response %b", address, response));
    end
    write_open = 1'b0;
    write_response = response;
    write_abandoned = abandoned;
    write_done = 1'b1;
  end

  task automatic write(input logic [15:0] address, input logic [31:0] value, input int order,
                       output logic [1:0] response, output bit abandoned);
    while (write_busy)
      @(negedge clk);
    write_busy = 1'b1;
    write_address = address;
    write_value = value;
    write_order = order;
    write_done = 1'b0;
    write_request = 1'b1;
    wait (write_done);
    response = write_response;
    abandoned = write_abandoned;
    write_busy = 1'b0;
  endtask

  // drop everything at once when the cfg reset falls, as the interconnect would
  always @(negedge rst_n) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  end

endmodule
