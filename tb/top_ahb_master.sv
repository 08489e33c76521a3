// ============================================================================
// top_ahb_master.sv  AHB-Lite master and response checker
// ============================================================================

module top_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [16:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;

  int  wait_limit  = 4000;
  int  errors      = 0;

  // Bus state at each rising edge
  logic seen_ready;
  logic seen_resp;
  logic seen_reset;
  logic last_ready = 1'b1;
  logic last_resp  = 1'b0;

  // hresetn is the slave's synchronous reset, so its outputs are judged only
  // from the second edge of a reset on. Before the first edge no reset has
  // acted and the outputs are whatever the flops started with.
  logic last_reset = 1'b1;
  bit   data_phase = 0;

  logic [31:0] seen_rdata;

  assign hready = hreadyout;

  initial begin
    hresetn = 1'b0;
    hsel    = 1'b0;
    haddr   = '0;
    htrans  = IDLE;
    hwrite  = 1'b0;
    hsize   = 3'd2;
    hburst  = 3'd0;
    hprot   = 4'd3;
    hwdata  = '0;
  end

  function automatic void complain(string text);
    errors += 1;
    if (errors <= 40)
      $display("BENCH FAIL ahb %0t: %s", $time, text);
  endfunction

  // ==========================================================================
  // Response rules
  // ==========================================================================

  // The slave's outputs are read at the edge itself, before its registers
  // update, so no time step is spent just ahead of the edge.
  always @(posedge hclk) begin
    seen_ready = hreadyout;
    seen_resp  = hresp;
    seen_reset = hresetn;
    seen_rdata = hrdata;
    if (!seen_reset && !last_reset && !(seen_ready && !seen_resp))
      complain($sformatf("hreadyout %0b hresp %0b during hresetn", seen_ready, seen_resp));
    if (seen_reset && last_resp && !last_ready && !(seen_resp && seen_ready))
      complain("ERROR response not completed in its second cycle");
    if (seen_reset && seen_resp && seen_ready && !(last_resp && !last_ready))
      complain("ERROR response without its first cycle");
    if (seen_reset && !data_phase && !(seen_ready && !seen_resp))
      complain($sformatf("hreadyout %0b hresp %0b with no transfer", seen_ready, seen_resp));
    last_ready = seen_ready;
    last_resp  = seen_resp;
    last_reset = seen_reset;
  end

  // Inputs change on the falling edge of HCLK, 2.0 ns after the rising edge,
  // which is the input delay of the bus ports and an existing time step.
  task automatic next_edge();
    @(negedge hclk);
  endtask

  // Waits until the drive point of a cycle, in case a caller starts between.
  task automatic align();
    next_edge();
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // The simulator copies a task into every caller, and the bench makes some
  // hundred accesses, so the transfer itself runs in one process and each
  // access only posts a request to it.
  bit        request_write;
  bit [16:0] request_address;
  bit [31:0] request_data;
  bit [2:0]  request_size;
  bit [31:0] response_data;
  bit        response_error;
  int        requests = 0;
  int        served   = 0;
  event      request_posted;
  event      request_served;

  // Drives one transfer from the current drive point and returns at the drive
  // point after its data phase ends.
  task automatic transfer(input bit write, input bit [16:0] address, input bit [31:0] data,
                          input bit [2:0] size, output bit [31:0] rdata, output bit error);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_size    = size;
    requests       += 1;
    -> request_posted;
    while (served != requests)
      @(request_served);
    rdata = response_data;
    error = response_error;
  endtask

  initial begin
    int waits;
    forever begin
      while (served == requests)
        @(request_posted);
      hsel   = 1'b1;
      haddr  = request_address;
      htrans = NONSEQ;
      hwrite = request_write;
      hsize  = request_size;
      hburst = 3'(random_draw(8));
      hprot  = 4'(random_draw(16));
      waits  = 0;

      // Address phase
      forever begin
        next_edge();
        if (seen_ready)
          break;
        waits += 1;
        if (waits > wait_limit) begin
          complain($sformatf("address phase of %05h never accepted", request_address));
          break;
        end
      end

      // Data phase
      data_phase = 1;
      hsel   = 1'b0;
      htrans = IDLE;
      haddr  = 17'(random_draw(1 << 17));
      hwrite = 1'(random_draw(2));
      hwdata = request_data;
      waits  = 0;
      forever begin
        next_edge();
        if (seen_ready)
          break;
        waits += 1;
        if (waits > wait_limit) begin
          complain($sformatf("transfer to %05h held over %0d cycles", request_address, wait_limit));
          break;
        end
      end
      data_phase     = 0;
      response_data  = seen_rdata;
      response_error = seen_resp;
      hwdata         = 32'(random_draw(1 << 30));
      served        += 1;
      -> request_served;
    end
  end

  task automatic write(input bit [16:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    transfer(1'b1, address, data, 3'd2, unused, error);
  endtask

  task automatic read(input bit [16:0] address, output bit [31:0] data, output bit error);
    transfer(1'b0, address, '0, 3'd2, data, error);
  endtask

  // Write expected to end with OKAY
  task automatic write_ok(input bit [16:0] address, input bit [31:0] data);
    bit error;
    write(address, data, error);
    if (error)
      complain($sformatf("write %05h ended with ERROR", address));
  endtask

  task automatic read_ok(input bit [16:0] address, output bit [31:0] data);
    bit error;
    read(address, data, error);
    if (error)
      complain($sformatf("read %05h ended with ERROR", address));
  endtask

  // A transfer addressed to another slave
  task automatic foreign_cycle(input bit [16:0] address, input bit write, input bit [31:0] data);
    hsel   = 1'b0;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = 3'd2;
    next_edge();
    htrans = IDLE;
    hwdata = data;
    next_edge();
  endtask

  task automatic drive_reset(bit level);
    hresetn = level;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      next_edge();
  endtask

  // ==========================================================================
  // Fill values
  // ==========================================================================

  longint unsigned draw_state = 64'h2545F4914F6CDD1D;

  function automatic int random_draw(int limit);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 7;
    draw_state ^= draw_state << 17;
    return int'(draw_state % 64'(limit));
  endfunction

endmodule
