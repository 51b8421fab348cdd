module ssb_axil_master
  import ssb_bench_pkg::*;
(
  input  logic        clk,
  input  logic        clk_reg_phase,
  input  logic        rst_n,
  input  logic        s_axi_aresetn,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 64;   // clk_reg edges

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int position;
    int generation;
    int aw_delay;                   // clk_reg edges before awvalid rises
    int w_delay;                    // clk_reg edges before wvalid rises
    int b_delay;                    // clk_reg edges with bvalid high before bready rises
  } request_t;

  real drive_ns;
  int generation;                   // bus resets so far
  longint write_edge;               // cycle of the last AW and W handshake
  longint response_edge;            // cycle of the last B handshake
  longint read_edge;                // cycle of the last AR handshake

  // One process serves each channel, so the transfer code exists once however
  // often the tests call it.
  request_t write_queue[$];
  request_t read_queue[$];
  int writes_asked;
  int writes_done;
  int reads_asked;
  int reads_done;
  bit write_ok[int];
  bit read_ok[int];
  logic [31:0] read_data[int];

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    generation = 0;
    write_edge = 0;
    response_edge = 0;
    read_edge = 0;
    writes_asked = 0;
    writes_done = 0;
    reads_asked = 0;
    reads_done = 0;
  end

  // CLK_REG EDGES
  // The phase output is sampled at the clk edge, so it still shows the cycle that
  // this edge ends. Transfers change their outputs a little after the test's own
  // drive point, so a reset released at that point is seen in the same cycle.
  task automatic next_edge();
    do @(posedge clk); while (!clk_reg_phase);
  endtask

  task automatic align();
    next_edge();
    #(drive_ns);
  endtask

  task automatic idle(int edges);
    repeat (edges) next_edge();
    #(drive_ns);
  endtask

  function automatic bit in_reset();
    return !rst_n || !s_axi_aresetn;
  endfunction

  // The register-bus master is reset with rst_n and with s_axi_aresetn. Its
  // transfers in progress or queued end without a response.
  function automatic void bus_reset();
    generation++;
  endfunction

  // The tests call bus_reset from a class task, and Verilator does not pass a port
  // write made there on to the design's combinational logic. So the outputs drop
  // here, in a module process, in the same time step.
  initial forever begin
    @(generation);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  end

  // TRANSFERS
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output bit ok);
    write_timed(address, data, strobe, 0, 0, 0, ok);
  endtask

  // AXI4-Lite lets a master raise awvalid and wvalid in either order, and hold
  // bready low while bvalid is high. A write whose response is held offers the next
  // queued write (with no delays of its own) during the hold, as a master may.
  task automatic write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay, input int b_delay, output bit ok);
    int position = ++writes_asked;
    write_queue.push_back('{address: address, data: data, strobe: strobe, position: position, generation: generation,
                            aw_delay: aw_delay, w_delay: w_delay, b_delay: b_delay});
    wait (writes_done >= position);
    ok = write_ok[position];
    write_ok.delete(position);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    int position = ++reads_asked;
    read_queue.push_back('{address: address, data: '0, strobe: '0, position: position, generation: generation,
                           aw_delay: 0, w_delay: 0, b_delay: 0});
    wait (reads_done >= position);
    ok = read_ok[position];
    data = read_data[position];
    read_ok.delete(position);
    read_data.delete(position);
  endtask

  task automatic serve_write(request_t request, output bit ok);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    int held = 0;
    ok = 0;
    s_axi_awaddr = request.address;
    s_axi_awvalid = request.aw_delay == 0;
    s_axi_wdata = request.data;
    s_axi_wstrb = request.strobe;
    s_axi_wvalid = request.w_delay == 0;
    s_axi_bready = request.b_delay == 0;
    while (!(address_done && data_done)) begin
      next_edge();
      if (generation != request.generation) return;
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      if (s_axi_bvalid) fail("write response before the write was accepted");
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("write of %03h not accepted", request.address));
        bus_reset();
        return;
      end
      #(drive_ns * 1.2);
      s_axi_awvalid = !address_done && waited >= request.aw_delay;
      s_axi_wvalid = !data_done && waited >= request.w_delay;
    end
    write_edge = cycle;
    waited = 0;
    forever begin
      next_edge();
      if (generation != request.generation) return;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no write response for %03h", request.address));
        bus_reset();
        return;
      end
      if (s_axi_bvalid && s_axi_bready) break;
      if (s_axi_bvalid) begin
        held++;
        #(drive_ns * 1.2);
        if (held == 1 && write_queue.size() != 0 && write_queue[0].generation == generation &&
            write_queue[0].aw_delay == 0 && write_queue[0].w_delay == 0) begin
          s_axi_awaddr = write_queue[0].address;
          s_axi_wdata = write_queue[0].data;
          s_axi_wstrb = write_queue[0].strobe;
          s_axi_awvalid = 1;
          s_axi_wvalid = 1;
        end
        if (held >= request.b_delay) s_axi_bready = 1;
      end
    end
    if (s_axi_bresp != 2'b00) fail($sformatf("write of %03h answered with bresp %0d", request.address, s_axi_bresp));
    response_edge = cycle;
    #(drive_ns * 1.2);
    s_axi_bready = 0;
    ok = 1;
  endtask

  task automatic serve_read(request_t request, output bit ok, output logic [31:0] data);
    int waited = 0;
    ok = 0;
    data = '0;
    s_axi_araddr = request.address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    do begin
      next_edge();
      if (generation != request.generation) return;
      if (s_axi_rvalid) fail("read data before the read was accepted");
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("read of %03h not accepted", request.address));
        bus_reset();
        return;
      end
    end while (!s_axi_arready);
    read_edge = cycle;
    #(drive_ns * 1.2);
    s_axi_arvalid = 0;
    waited = 0;
    do begin
      next_edge();
      if (generation != request.generation) return;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no read data for %03h", request.address));
        bus_reset();
        return;
      end
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) fail($sformatf("read of %03h answered with rresp %0d", request.address, s_axi_rresp));
    #(drive_ns * 1.2);
    s_axi_rready = 0;
    ok = 1;
  endtask

  // SERVERS
  initial begin
    wait (drive_ns > 0.0);
    forever begin
      next_edge();
      #(drive_ns * 1.2);
      while (write_queue.size() != 0 && !in_reset()) begin
        automatic request_t request = write_queue.pop_front();
        automatic bit ok = 0;
        if (request.generation == generation) serve_write(request, ok);
        write_ok[request.position] = ok;
        writes_done++;
      end
    end
  end

  initial begin
    wait (drive_ns > 0.0);
    forever begin
      next_edge();
      #(drive_ns * 1.2);
      while (read_queue.size() != 0 && !in_reset()) begin
        automatic request_t request = read_queue.pop_front();
        automatic bit ok = 0;
        automatic logic [31:0] data = '0;
        if (request.generation == generation) serve_read(request, ok, data);
        read_ok[request.position] = ok;
        read_data[request.position] = data;
        reads_done++;
      end
    end
  end

  // READY OUTPUTS IN RESET
  int low_run;
  int high_run;
  int last_low_run;
  int bus_low_edges;

  int powered_cycles;

  initial begin
    low_run = 0;
    high_run = 0;
    last_low_run = 0;
    bus_low_edges = 0;
    powered_cycles = 0;
  end

  // clk_reg_phase is a register, so from a random power-up state it follows the divider only
  // from the second clk edge on. Bus edges are counted from then.
  always @(posedge clk) begin
    powered_cycles++;
    if (!rst_n) begin
      low_run++;
      high_run = 0;
    end else begin
      if (low_run != 0) last_low_run = low_run;
      low_run = 0;
      high_run++;
    end
    // After a release the register domain is reset at the clk_reg edges that end
    // the fourth and sixth cycles with rst_n high, so nothing moves before the
    // edge that ends the eighth.
    if (clk_reg_phase && powered_cycles > 2) begin
      bus_low_edges = s_axi_aresetn ? 0 : bus_low_edges + 1;
      if (bus_low_edges >= 2 || low_run >= 7 || (last_low_run >= 4 && high_run >= 1 && high_run <= 8)) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          fail($sformatf("AXI4-Lite ready high in reset (awready %0d wready %0d arready %0d, rst_n low for %0d cycles, s_axi_aresetn for %0d edges)",
                         s_axi_awready, s_axi_wready, s_axi_arready, low_run, bus_low_edges));
        end
      end

      // A registered s_axi_aresetn may clear the responses one edge late.
      if (bus_low_edges >= 3 || low_run >= 7 || (last_low_run >= 4 && high_run >= 1 && high_run <= 8)) begin
        if (s_axi_bvalid || s_axi_rvalid) begin
          fail($sformatf("AXI4-Lite response valid in reset (bvalid %0d rvalid %0d, rst_n low for %0d cycles, s_axi_aresetn for %0d edges)",
                         s_axi_bvalid, s_axi_rvalid, low_run, bus_low_edges));
        end
      end
    end
  end

  // WRITE CHANNEL AT THE PORTS
  // The interface's register block: awready and wready rise together, at a
  // clk_reg edge at which both valids are high and no write response is pending,
  // and a write is taken only as AW and W together with no response pending.
  // Checked at every clk_reg edge once a reset has acted, so that neither a
  // random power-up state nor a master that offers AW or W alone can hide a ready
  // that rises on its own.
  bit write_checks_on;
  int write_rule_misses[4];
  bit last_ready;
  bit last_awvalid;
  bit last_wvalid;
  bit last_bvalid;

  initial begin
    write_checks_on = 0;
    foreach (write_rule_misses[rule]) write_rule_misses[rule] = 0;
  end

  // Each rule shows its first three misses and counts the rest, so that a ready
  // that rises on its own in every idle cycle leaves the other rules' lines in view.
  function automatic void write_rule_miss(int rule, string message);
    if (write_rule_misses[rule]++ < 3) fail(message);
    else errors++;
  endfunction

  always @(posedge clk) begin
    if (clk_reg_phase && powered_cycles > 2) begin
      if (write_checks_on) begin
        if (s_axi_awready !== s_axi_wready) begin
          write_rule_miss(0, $sformatf("awready %0d and wready %0d differ", s_axi_awready, s_axi_wready));
        end
        if (s_axi_awready && !last_ready && !(last_awvalid && last_wvalid && !last_bvalid)) begin
          write_rule_miss(1, $sformatf("write ready rose after a cycle with awvalid %0d wvalid %0d bvalid %0d",
                         last_awvalid, last_wvalid, last_bvalid));
        end
        if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)) begin
          if (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)) begin
            write_rule_miss(2, $sformatf("write handshake of AW %0d and W %0d, not of both together",
                           s_axi_awvalid && s_axi_awready, s_axi_wvalid && s_axi_wready));
          end
          if (s_axi_bvalid) write_rule_miss(3, "write taken while its previous response was pending");
        end
      end
      if (bus_low_edges >= 2 || low_run >= 7 || (last_low_run >= 4 && high_run >= 1)) write_checks_on = 1;
      last_ready = s_axi_awready;
      last_awvalid = s_axi_awvalid;
      last_wvalid = s_axi_wvalid;
      last_bvalid = s_axi_bvalid;
    end
  end

endmodule
