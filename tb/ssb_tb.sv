module ssb_tb;

  import ssb_pkg::*;
  import ssb_reference_pkg::*;
  import ssb_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_EVENTS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_STRAY_COUNT = 12'h010;
  localparam logic [11:0] REG_BASE_LO = 12'h020;
  localparam logic [11:0] REG_BASE_HI = 12'h024;
  localparam logic [11:0] REG_ROW_PITCH = 12'h028;
  localparam logic [11:0] REG_PLANE_PITCH = 12'h02C;
  localparam logic [11:0] REG_SHAPE = 12'h030;
  localparam logic [11:0] REG_BOUNDS_XY = 12'h034;
  localparam logic [11:0] REG_BOUNDS_Z = 12'h038;
  localparam logic [11:0] REG_PUSH = 12'h03C;

  localparam int STATUS_RESETTING = 8;
  localparam int STATUS_IDLE = 9;
  localparam int EVENT_STRAY = 8;
  localparam int STRAY_LIMIT = 65535;
  localparam int MAX_DEPTH = 1023;
  localparam int QUEUE_DEPTH = 2;
  localparam int TILE_STEP = TILE_SIDE - 2 * RADIUS;

  // RUN SETTINGS
  real period_ns;
  real drive_ns;
  string test;
  int seed;
  longint cycle_limit;
  random_source random;
  memory_image memory;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic s_axi_aresetn;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic clk_reg_phase;
  logic noc_req_valid;
  logic noc_req_ready;
  logic [ADDR_BITS-1:0] noc_req_addr;
  logic [TAG_BITS-1:0] noc_req_tag;
  logic noc_rsp_valid;
  logic noc_rsp_ready;
  logic [TAG_BITS-1:0] noc_rsp_tag;
  logic [BEAT_BITS-1:0] noc_rsp_data;
  logic [TAP_BITS-1:0] tap_data [PIPES];
  logic tap_valid [PIPES];
  logic tap_interior [PIPES];
  logic scan_en;
  logic test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  // INPUT REQUESTS
  logic rst_n_drive;
  logic s_axi_aresetn_drive;
  logic scan_en_drive;
  logic test_mode_drive;
  logic [SCAN_PORTS-1:0] scan_in_drive;

  ssb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .clk_reg_phase(clk_reg_phase),
    .noc_req_valid(noc_req_valid),
    .noc_req_ready(noc_req_ready),
    .noc_req_addr(noc_req_addr),
    .noc_req_tag(noc_req_tag),
    .noc_rsp_valid(noc_rsp_valid),
    .noc_rsp_ready(noc_rsp_ready),
    .noc_rsp_tag(noc_rsp_tag),
    .noc_rsp_data(noc_rsp_data),
    .tap0_data(tap_data[0]),
    .tap0_valid(tap_valid[0]),
    .tap0_interior(tap_interior[0]),
    .tap1_data(tap_data[1]),
    .tap1_valid(tap_valid[1]),
    .tap1_interior(tap_interior[1]),
    .tap2_data(tap_data[2]),
    .tap2_valid(tap_valid[2]),
    .tap2_interior(tap_interior[2]),
    .tap3_data(tap_data[3]),
    .tap3_valid(tap_valid[3]),
    .tap3_interior(tap_interior[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The master sees the reset requests themselves, so that a transfer offered in
  // the time step of a release already counts the master as out of reset.
  ssb_axil_master axil (
    .clk(clk),
    .clk_reg_phase(clk_reg_phase),
    .rst_n(rst_n_drive),
    .s_axi_aresetn(s_axi_aresetn_drive),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  ssb_noc_model noc (
    .clk(clk),
    .rst_n(rst_n),
    .noc_req_valid(noc_req_valid),
    .noc_req_ready(noc_req_ready),
    .noc_req_addr(noc_req_addr),
    .noc_req_tag(noc_req_tag),
    .noc_rsp_valid(noc_rsp_valid),
    .noc_rsp_ready(noc_rsp_ready),
    .noc_rsp_tag(noc_rsp_tag),
    .noc_rsp_data(noc_rsp_data)
  );

  // INPUT DRIVER
  // The class sets only the requests, and this module process copies them to the
  // ports in the same time step. Verilator does not re-evaluate the design's
  // combinational logic after a port is written from a class task.
  initial forever begin
    rst_n = rst_n_drive;
    s_axi_aresetn = s_axi_aresetn_drive;
    scan_en = scan_en_drive;
    test_mode = test_mode_drive;
    scan_in = scan_in_drive;
    @(rst_n_drive or s_axi_aresetn_drive or scan_en_drive or test_mode_drive or scan_in_drive);
  end

  // SCAN INPUTS
  // scan_in takes a random value at every cycle of a functional run. The top's constraints
  // treat its setup paths as false in that mode, so no output may depend on it.
  always @(negedge clk) begin
    if (!scan_en_drive)
      scan_in_drive = SCAN_PORTS'($urandom);
  end

  // CLOCK
  // The edge count moves just before the rising edge, so every process woken by
  // that edge sees the same number.
  initial begin
    clk = 0;
    cycle = 0;
    errors = 0;
    shown = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    drive_ns = period_ns / 4.0;
    axil.drive_ns = drive_ns;
    noc.drive_ns = drive_ns;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // SCOREBOARD
  bit measure_jobs;
  job_stream jobs [PIPES][$];
  job_stream open_job [PIPES];
  int cut_count [PIPES];
  longint windows_seen [PIPES];
  bit tiles_freed [PIPES];
  job_stream measured [PIPES];
  longint measure_first [PIPES];
  longint measure_last [PIPES];

  function automatic void scoreboard_clear();
    for (int p = 0; p < PIPES; p++) begin
      jobs[p].delete();
      open_job[p] = null;
      cut_count[p] = 0;
      windows_seen[p] = 0;
      tiles_freed[p] = 0;
      measured[p] = null;
      measure_first[p] = -1;
      measure_last[p] = -1;
    end
  endfunction

  function automatic void expect_tile(int pipe, descriptor_t descriptor);
    if (open_job[pipe] == null) begin
      open_job[pipe] = new();
      jobs[pipe].push_back(open_job[pipe]);
      if (measure_jobs && measured[pipe] == null) measured[pipe] = open_job[pipe];
    end
    open_job[pipe].add_tile(descriptor, memory);
    if (descriptor.last) open_job[pipe] = null;
    noc.expect_tile(pipe, normalize(descriptor));
    tiles_freed[pipe] = 1;
  endfunction

  // Jobs queued when a reset starts may stop at any window.
  function automatic void cut_begin();
    for (int p = 0; p < PIPES; p++) begin
      cut_count[p] = jobs[p].size();
      open_job[p] = null;
    end
  endfunction

  function automatic void cut_end();
    for (int p = 0; p < PIPES; p++) begin
      while (cut_count[p] > 0) begin
        void'(jobs[p].pop_front());
        cut_count[p]--;
      end
      tiles_freed[p] = 0;
    end
  endfunction

  function automatic string describe(int pipe, job_stream job, int index);
    int tile;
    int x;
    int y;
    int z;
    job.coordinates(index, tile, x, y, z);
    return $sformatf("pipe %0d window %0d (tile %0d, x %0d, y %0d, z %0d)", pipe, index, tile, x, y, z);
  endfunction

  function automatic void check_window(int pipe);
    job_stream job;
    window_t expected;
    int index;
    int wrong;
    int first_wrong;
    windows_seen[pipe]++;
    if (jobs[pipe].size() == 0) begin
      fail($sformatf("pipe %0d sent a window with no job queued", pipe));
      return;
    end
    job = jobs[pipe][0];
    index = job.windows_seen;
    if (index >= job.length()) begin
      fail($sformatf("pipe %0d sent window %0d before its center was pushed", pipe, index));
      return;
    end
    if (!job.window(index, expected)) begin
      fail($sformatf("%s sent before the points it reaches were pushed", describe(pipe, job, index)));
    end
    wrong = 0;
    first_wrong = -1;
    for (int t = 0; t < TAPS; t++) begin
      if (tap_data[pipe][t*POINT_BITS +: POINT_BITS] !== expected.data[t*POINT_BITS +: POINT_BITS]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = t;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%s: %0d taps wrong, tap %0d is %h, expected %h", describe(pipe, job, index), wrong, first_wrong,
                     tap_data[pipe][first_wrong*POINT_BITS +: POINT_BITS], expected.data[first_wrong*POINT_BITS +: POINT_BITS]));
    end
    if (tap_interior[pipe] !== expected.interior) begin
      fail($sformatf("%s: tap_interior %0d, expected %0d", describe(pipe, job, index), tap_interior[pipe], expected.interior));
    end
    if (job == measured[pipe]) begin
      if (index == 0) measure_first[pipe] = cycle;
      if (index == job.length() - PRIME_POINTS - 1) measure_last[pipe] = cycle;
    end
    job.windows_seen++;
    if (job.complete()) begin
      void'(jobs[pipe].pop_front());
      if (cut_count[pipe] > 0) cut_count[pipe]--;
    end
  endfunction

  function automatic int windows_left();
    int count = 0;
    for (int p = 0; p < PIPES; p++) begin
      foreach (jobs[p][j]) count += jobs[p][j].closed ? jobs[p][j].length() - jobs[p][j].windows_seen : 1;
    end
    return count;
  endfunction

  // PORT MONITOR
  int low_run;
  int high_run;
  int last_low_run;

  // clk_reg as the specification gives it: it toggles at every clk edge, through
  // every reset, except that it is held low once for each release, at the edge
  // that ends the third cycle counted from the first with rst_n high, whatever
  // rst_n does in between. The model takes its phase from the first
  // clk_reg_phase pulse after a reset has acted.
  bit model_clk_reg;                // clk_reg in the cycle that this edge ends
  bit model_known;
  longint release_edge;             // the edge that ended the first cycle with rst_n high
  int releases_held;                // the hold fell where clk_reg would have risen
  int releases_plain;               // the hold fell where clk_reg would have fallen

  initial begin
    low_run = 0;
    high_run = 0;
    last_low_run = 0;
    model_clk_reg = 0;
    model_known = 0;
    release_edge = -8;
    releases_held = 0;
    releases_plain = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      low_run++;
      high_run = 0;
    end else begin
      if (low_run != 0) last_low_run = low_run;
      low_run = 0;
      high_run++;
    end

    // tap buses
    for (int p = 0; p < PIPES; p++) begin
      if (low_run >= 7 || (last_low_run >= 4 && high_run >= 1 && high_run <= 3)) begin
        if (tap_valid[p]) fail($sformatf("pipe %0d tap_valid high while the block is in reset", p));
      end else if (tap_valid[p] && last_low_run >= 4) begin
        check_window(p);
      end
    end

    // clk_reg phase, every cycle
    if (high_run == 1) release_edge = cycle;
    if (model_known) begin
      bit hold;
      bit next_clk_reg;
      bit rising;
      hold = cycle == release_edge + 2;
      next_clk_reg = !model_clk_reg && !hold;
      rising = !model_clk_reg && next_clk_reg;
      if (hold && model_clk_reg) releases_plain++;
      if (hold && !model_clk_reg) releases_held++;
      model_clk_reg = next_clk_reg;

      // One report for each miss: the model takes its phase again in the next reset.
      if (clk_reg_phase !== rising) begin
        if (rising) fail($sformatf("clk_reg_phase low at a rising edge of clk_reg (rst_n high for %0d cycles)", high_run));
        if (!rising) fail($sformatf("clk_reg_phase high with no rising edge of clk_reg (rst_n high for %0d cycles)", high_run));
        model_known = 0;
      end
    end else if (low_run >= 3 && clk_reg_phase === 1'b1) begin
      model_clk_reg = 1;
      model_known = 1;
    end
  end

  // SOFTWARE STATE
  typedef struct {
    longint base;
    longint row_pitch;
    longint plane_pitch;
    int size_x;
    int size_y;
    int size_z;
  } volume_t;

  localparam int WORKLOAD_TILES = 3;
  localparam logic [11:0] UNUSED_ADDRESSES [6] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h100, 12'hFFC};
  localparam logic [11:0] FIELD_ADDRESSES [8] = '{REG_IRQ_ENABLE, REG_BASE_LO, REG_BASE_HI, REG_ROW_PITCH, REG_PLANE_PITCH,
                                                  REG_SHAPE, REG_BOUNDS_XY, REG_BOUNDS_Z};
  localparam logic [31:0] FIELD_WRITABLE [8] = '{32'h0000_01FF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF,
                                                 32'h0001_03FF, 32'h1F1F_1F1F, 32'h03FF_03FF};
  localparam logic [31:0] FIELD_IGNORED [8] = '{32'h0, 32'h3, 32'h0, 32'h3, 32'h3, 32'h0, 32'h0, 32'h0};

  typedef logic [31:0] descriptor_words_t [7];
  localparam logic [11:0] DESC_ADDRESSES [7] = '{REG_BASE_LO, REG_BASE_HI, REG_ROW_PITCH, REG_PLANE_PITCH, REG_SHAPE, REG_BOUNDS_XY,
                                                 REG_BOUNDS_Z};

  descriptor_t plan [PIPES][$];
  longint plan_after [PIPES][$];    // earliest cycle for each push
  longint strays_at_reset;          // STRAY_COUNT starts from here
  longint strays_at_clear;          // EVENTS.STRAY was last cleared here

  // RELEASE MONITOR
  bit watch_ready;
  bit single_pipe;
  int ready_low_cycles;
  bit ready_low_before;

  initial begin
    watch_ready = 0;
    single_pipe = 0;
    ready_low_cycles = 0;
    ready_low_before = 0;
  end

  // noc_rsp_ready low runs out of rst_n
  int ready_run;
  int ended_run;
  longint ended_run_start;

  initial begin
    ready_run = 0;
    ended_run = 0;
    ended_run_start = 0;
  end

  always @(posedge clk) begin
    if (rst_n && !noc_rsp_ready) begin
      ready_run++;
    end else if (ready_run != 0) begin
      ended_run = ready_run;
      ended_run_start = cycle - ready_run;
      ready_run = 0;
    end
  end

  always @(posedge clk) begin
    if (watch_ready && rst_n) begin
      if (!noc_rsp_ready) begin
        ready_low_cycles++;
        if (ready_low_before && single_pipe) fail("noc_rsp_ready low in two cycles in a row with one pipe busy");
      end
      ready_low_before = !noc_rsp_ready;
    end else begin
      ready_low_before = 0;
    end
  end

  // END OF RUN
  task automatic finish_run();
    int missing = windows_left();
    for (int p = 0; p < PIPES; p++) begin
      if (jobs[p].size() != 0) fail($sformatf("pipe %0d: %0d jobs not finished, %0d windows seen of its first", p, jobs[p].size(), jobs[p][0].windows_seen));
    end
    $display("run %s: %0d cycles, windows %0d %0d %0d %0d, requests %0d, strays %0d, longest return %0d cycles",
             test, cycle, windows_seen[0], windows_seen[1], windows_seen[2], windows_seen[3], noc.requests, noc.strays_taken, noc.latency_seen);
    if (errors == 0 && missing == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (cycle > 1);
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, cycle_limit));
        finish_run();
      end
      if (errors >= 30) begin
        $display("stopping after %0d errors", errors);
        finish_run();
      end
    end
  end

  // SOFTWARE
  // The register traffic and the runs live in a class, so Verilator compiles each
  // helper once instead of inlining it at every call.
  class bench_software;

    // REGISTER ACCESS

    task reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      bit ok;
      axil.write(address, data, strobe, ok);
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      bit ok;
      axil.read(address, data, ok);
    endtask

    // A write with awvalid, wvalid and bready timed as the master's write_timed says.
    task reg_write_timed(logic [11:0] address, logic [31:0] data, int aw_delay, int w_delay, int b_delay);
      bit ok;
      axil.write_timed(address, data, 4'hF, aw_delay, w_delay, b_delay, ok);
      if (!ok) fail($sformatf("write of %03h with AW after %0d, W after %0d and B held %0d edges did not complete",
                              address, aw_delay, w_delay, b_delay));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] wanted, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (wanted & mask)) fail($sformatf("register %03h reads %h, expected %h (mask %h)", address, data, wanted, mask));
    endtask

    function int queued(logic [31:0] status, int pipe);
      return int'(status[2*pipe +: 2]);
    endfunction

    function void check_status(logic [31:0] status);
      if (status[31:10] != '0) fail($sformatf("STATUS unused bits set: %h", status));
      for (int p = 0; p < PIPES; p++) begin
        if (queued(status, p) > QUEUE_DEPTH) fail($sformatf("STATUS shows %0d descriptors for pipe %0d", queued(status, p), p));
        if (status[STATUS_IDLE] && queued(status, p) != 0) fail("STATUS idle with a descriptor queued");
      end
    endfunction

    task read_status(output logic [31:0] status);
      reg_read(REG_STATUS, status);
      check_status(status);
    endtask

    // DESCRIPTORS

    function int min_of(int a, int b);
      return a < b ? a : b;
    endfunction

    function int max_of(int a, int b);
      return a > b ? a : b;
    endfunction

    // Tiles step by 24 points and carry a halo of four, so the first tile starts
    // four points before the volume and its bounds cut the halo off.
    function descriptor_t volume_tile(volume_t volume, int tile_x, int tile_y, int z_first, int depth, bit last);
      descriptor_t tile;
      int origin_x = TILE_STEP * tile_x - RADIUS;
      int origin_y = TILE_STEP * tile_y - RADIUS;
      int origin_z = z_first - RADIUS;
      longint base = volume.base + 4 * origin_x + volume.row_pitch * origin_y + volume.plane_pitch * origin_z;
      tile = '0;
      tile.base = address_t'(base);
      tile.row_pitch = 24'(volume.row_pitch);
      tile.plane_pitch = 32'(volume.plane_pitch);
      tile.depth = DEPTH_BITS'(depth);
      tile.last = last;
      tile.x_lo = 5'(max_of(0, -origin_x));
      tile.x_hi = 5'(min_of(TILE_SIDE - 1, volume.size_x - 1 - origin_x));
      tile.y_lo = 5'(max_of(0, -origin_y));
      tile.y_hi = 5'(min_of(TILE_SIDE - 1, volume.size_y - 1 - origin_y));
      tile.z_lo = 10'(max_of(0, -origin_z));
      tile.z_hi = 10'(min_of(depth - 1, volume.size_z - 1 - origin_z));
      return tile;
    endfunction

    function descriptor_words_t tile_words(descriptor_t tile);
      descriptor_words_t values;
      values[0] = tile.base[31:0];
      values[1] = {16'h0, tile.base[47:32]};
      values[2] = {8'h0, tile.row_pitch};
      values[3] = tile.plane_pitch;
      values[4] = {15'h0, tile.last, 6'h0, tile.depth};
      values[5] = {3'h0, tile.y_hi, 3'h0, tile.y_lo, 3'h0, tile.x_hi, 3'h0, tile.x_lo};
      values[6] = {6'h0, tile.z_hi, 6'h0, tile.z_lo};
      return values;
    endfunction

    task stage_tile(descriptor_t tile);
      descriptor_words_t values = tile_words(tile);
      for (int k = 0; k < 7; k++) reg_write(DESC_ADDRESSES[k], values[k]);
    endtask

    // The expectation goes in before the push, because the first request can
    // follow the push by a cycle or two.
    task push_tile(int pipe, descriptor_t tile, bit accepted);
      stage_tile(tile);
      if (accepted) expect_tile(pipe, tile);
      reg_write(REG_PUSH, 32'(pipe));
    endtask

    // PLANNED TILES

    function void plan_tile(int pipe, descriptor_t tile, longint after = 0);
      plan[pipe].push_back(tile);
      plan_after[pipe].push_back(after);
    endfunction

    function bit plan_empty();
      for (int p = 0; p < PIPES; p++) if (plan[p].size() != 0) return 0;
      return 1;
    endfunction

    // Pushes every planned tile as its queue has room. A pipe gets at most one push
    // for each STATUS read, and STATUS is read two clk_reg edges after the last push,
    // by when that push shows in it.
    task feed();
      logic [31:0] status;
      while (!plan_empty()) begin
        bit pushed = 0;
        read_status(status);
        for (int p = 0; p < PIPES; p++) begin
          if (plan[p].size() != 0 && queued(status, p) < QUEUE_DEPTH && cycle >= plan_after[p][0]) begin
            push_tile(p, plan[p].pop_front(), 1);
            void'(plan_after[p].pop_front());
            pushed = 1;
          end
        end
        axil.idle(pushed ? 2 : 24);
      end
    endtask

    task wait_windows(longint count);
      longint start[PIPES];
      for (int p = 0; p < PIPES; p++) start[p] = windows_seen[p];
      forever begin
        bit reached = 1;
        for (int p = 0; p < PIPES; p++) if (windows_seen[p] - start[p] < count) reached = 0;
        if (reached) break;
        @(posedge clk);
      end
      #(drive_ns);
    endtask

    task wait_jobs_done();
      while (windows_left() != 0 || noc.expected_left() != 0) @(posedge clk);
      #(drive_ns);
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
      #(drive_ns);
    endtask

    // RESETS

    task apply_rst_n(int cycles);
      rst_n_drive = 0;
      axil.bus_reset();
      cut_begin();
      repeat (cycles) @(posedge clk);
      #(drive_ns);
      rst_n_drive = 1;
      cut_end();
      strays_at_reset = noc.strays_taken;
      strays_at_clear = noc.strays_taken;
      for (int p = 0; p < PIPES; p++) begin
        plan[p].delete();
        plan_after[p].delete();
      end
    endtask

    task apply_aresetn(int edges);
      s_axi_aresetn_drive = 0;
      axil.bus_reset();
      repeat (edges) axil.next_edge();
      #(drive_ns);
      s_axi_aresetn_drive = 1;
    endtask

    // Writes CTRL.RESET, then waits for it to read 0. Requests stop once the write
    // has acted, at the latest two clk cycles after its response.
    task datapath_reset();
      logic [31:0] data;
      int polls = 0;
      cut_begin();
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(4);
      noc.freeze();
      reg_read(REG_CTRL, data);
      if (data[0] !== 1'b1 && noc.in_flight() != 0) fail("CTRL.RESET reads 0 while tags are outstanding");
      noc.hold_returns = 0;
      do begin
        reg_read(REG_CTRL, data);
        polls++;
        if (data[0] && polls > 4000) begin
          fail("CTRL.RESET never completed");
          break;
        end
      end while (data[0]);
      datapath_done();
      reg_write(REG_EVENTS, 32'h0000_000F);
    endtask

    function void datapath_done();
      noc.datapath_cleared();
      cut_end();
    endfunction

    function logic [31:0] stray_count();
      longint taken = noc.strays_taken - strays_at_reset;
      return 32'(taken > STRAY_LIMIT ? STRAY_LIMIT : taken);
    endfunction

    task clear_events(logic [31:0] bits);
      reg_write(REG_EVENTS, bits);
      if (bits[EVENT_STRAY]) strays_at_clear = noc.strays_taken;
    endtask

    // END OF RUN
    task final_checks(logic [3:0] reject_mask = 4'h0);
      logic [31:0] status;
      logic [31:0] events;
      logic [31:0] strays;
      logic [3:0] freed;
      wait_cycles(64);
      read_status(status);
      if (status[STATUS_IDLE] !== 1'b1 || status[STATUS_RESETTING] !== 1'b0) fail($sformatf("STATUS %h at the end, expected idle", status));
      for (int p = 0; p < PIPES; p++) freed[p] = tiles_freed[p];
      reg_read(REG_EVENTS, events);
      if (events[3:0] !== freed) fail($sformatf("EVENTS.FREE %b, expected %b", events[3:0], freed));
      if (events[7:4] !== reject_mask) fail($sformatf("EVENTS.REJECT %b, expected %b", events[7:4], reject_mask));
      if (events[EVENT_STRAY] !== (noc.strays_taken != strays_at_clear)) fail($sformatf("EVENTS.STRAY %0d after %0d strays", events[EVENT_STRAY], noc.strays_taken - strays_at_clear));
      if (events[31:9] != '0) fail($sformatf("EVENTS unused bits set: %h", events));
      reg_read(REG_STRAY_COUNT, strays);
      if (strays !== stray_count()) fail($sformatf("STRAY_COUNT %0d, expected %0d", strays, stray_count()));
      clear_events(events);
      reg_expect(REG_EVENTS, 32'h0);
      if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
      if (noc.in_flight() != 0) fail($sformatf("%0d requests never returned", noc.in_flight()));
      if (noc.expected_left() != 0) fail($sformatf("%0d expected requests never issued", noc.expected_left()));
    endtask

    // RUN SETUP

    task start_run();
      rst_n_drive = 0;
      s_axi_aresetn_drive = 0;
      scan_en_drive = 0;
      test_mode_drive = 0;
      scan_in_drive = '0;
      noc.request_percent = 100;
      noc.return_percent = 100;
      noc.latency_min = 20;
      noc.latency_max = 80;
      noc.hold_returns = 0;
      noc.hold_last = 0;
      noc.stall_requests = 0;
      scoreboard_clear();
      for (int p = 0; p < PIPES; p++) begin
        plan[p].delete();
        plan_after[p].delete();
      end
      strays_at_reset = 0;
      strays_at_clear = 0;
      measure_jobs = 0;
      wait_cycles(8);
      axil.align();
      rst_n_drive = 1;
      s_axi_aresetn_drive = 1;
    endtask

    function void new_memory();
      memory.salt = {random.next(), random.next()};
    endfunction

    task until_cycle(longint target);
      while (cycle < target) @(posedge clk);
      #(drive_ns);
    endtask

    task until_in_flight(int count, int limit);
      longint start = cycle;
      while (noc.in_flight() < count) begin
        if (cycle - start > limit) begin
          fail($sformatf("only %0d of %0d requests outstanding after %0d cycles", noc.in_flight(), count, limit));
          break;
        end
        @(posedge clk);
      end
      #(drive_ns);
    endtask

    // WORKLOAD
    // Steady state of a pipe: from the window of the job's first center S[0] to the
    // window of S[L-4097], L being the job's points. Those windows are sent in groups
    // that write an input word, so their rate is the rate at which the pipe takes
    // points, without the first four planes that fill it and the four zero planes
    // that drain it.
    task run_workload();
      volume_t volume;
      real worst;
      volume = '{base: 64'h0000_7400_0000 + 20, row_pitch: 2048, plane_pitch: 2048 * 256, size_x: 512, size_y: 256, size_z: 64};
      noc.latency_min = 540;
      noc.latency_max = 580;
      measure_jobs = 1;
      for (int p = 0; p < PIPES; p++) begin
        for (int t = 0; t < WORKLOAD_TILES; t++) begin
          plan_tile(p, volume_tile(volume, WORKLOAD_TILES * p + t, 2 + p, 8, t == 1 ? 10 : 9, t == WORKLOAD_TILES - 1));
        end
      end
      feed();
      wait_jobs_done();

      worst = 1.0e9;
      for (int p = 0; p < PIPES; p++) begin
        real rate = steady_rate(p);
        if (rate < worst) worst = rate;
      end
      $display("FIGURE points_per_cycle %.4f", worst);
      if (worst < 1.0) fail($sformatf("sustained rate %.4f points a cycle, below one", worst));
      if (noc.latency_seen > 600) $display("note: longest return took %0d cycles", noc.latency_seen);
      final_checks();
    endtask

    function real steady_rate(int pipe);
      longint windows;
      longint cycles;
      if (measured[pipe] == null || measure_first[pipe] < 0 || measure_last[pipe] < 0) begin
        fail($sformatf("pipe %0d: steady state not measured", pipe));
        return 0.0;
      end
      windows = measured[pipe].length() - PRIME_POINTS;
      cycles = measure_last[pipe] - measure_first[pipe] + 1;
      $display("pipe %0d steady state: %0d windows in %0d cycles from cycle %0d", pipe, windows, cycles, measure_first[pipe]);
      return real'(windows) / real'(cycles);
    endfunction

    // DEPTHS
    // Consecutive tiles of a pipe differ in depth and in bounds, so a window that
    // reads its bounds from the wrong tile's descriptor shows in tap_interior.
    task run_depths();
      volume_t volume;
      volume = '{base: 64'h0000_1230_0000 + 16, row_pitch: 4096, plane_pitch: 4096 * 128, size_x: 100, size_y: 60, size_z: 24};
      noc.latency_min = 100;
      noc.latency_max = 500;
      noc.request_percent = 85;
      noc.return_percent = 85;
      plan_tile(0, volume_tile(volume, 0, 0, 0, 9, 0));
      plan_tile(0, volume_tile(volume, 1, 0, 15, 10, 1));
      plan_tile(1, volume_tile(volume, 3, 1, 4, 10, 0));
      plan_tile(1, volume_tile(volume, 2, 2, 0, 9, 1));
      plan_tile(2, volume_tile(volume, 0, 2, 8, 9, 0));
      plan_tile(2, volume_tile(volume, 3, 2, 8, 9, 1));
      plan_tile(3, volume_tile(volume, 1, 1, 4, 9, 0));
      plan_tile(3, volume_tile(volume, 1, 1, 13, 11, 1));
      feed();
      wait_jobs_done();
      final_checks();
    endtask

    // DEEPEST TILE
    // One tile of 1,023 planes in pipe 0, then a short job that waits for its zero
    // planes. The other pipes stay idle, because netlist runs repeat this one.
    // The volume ends 13 planes below the tile's top, so z_hi also ends the
    // interior windows near the top plane.
    task run_deep();
      volume_t volume;
      real rate;
      volume = '{base: 64'h0000_1700_0000 + 52, row_pitch: 2048, plane_pitch: 2048 * 64, size_x: 512, size_y: 64, size_z: 1006};
      noc.latency_min = 40;
      noc.latency_max = 560;
      measure_jobs = 1;
      plan_tile(0, volume_tile(volume, 1, 1, 0, MAX_DEPTH, 1));
      plan_tile(0, volume_tile(volume, 2, 1, 0, MIN_DEPTH, 1));
      feed();
      wait_jobs_done();
      rate = steady_rate(0);
      if (rate < 1.0) fail($sformatf("pipe 0 took %.4f points a cycle over the deepest tile, below one", rate));
      final_checks();
    endtask

    // ALIGNMENT
    task run_align();
      volume_t volume;
      noc.latency_min = 50;
      noc.latency_max = 700;
      noc.return_percent = 90;
      volume = '{base: 64'h0000_2000_0000 + 16, row_pitch: 4096, plane_pitch: 4096 * 64, size_x: 1024, size_y: 64, size_z: 64};
      plan_tile(0, volume_tile(volume, 1, 1, 4, 9, 1));
      volume = '{base: 64'h0000_FFFF_F000 + 20, row_pitch: 4096, plane_pitch: 4096 * 64, size_x: 1024, size_y: 64, size_z: 64};
      plan_tile(1, volume_tile(volume, 1, 1, 4, 9, 1));
      // the top bits of both pitch registers are set here
      volume = '{base: 64'h0000_3000_0000 + 16, row_pitch: 64'h80_0000 + 4000, plane_pitch: 64'h8000_0000 + 4000 * 50 + 4, size_x: 1000,
                 size_y: 50, size_z: 64};
      plan_tile(2, volume_tile(volume, 1, 1, 4, 9, 1));
      volume = '{base: 64'hFFFF_0000_000C, row_pitch: 4096 + 64, plane_pitch: 4160 * 40 + 8, size_x: 1024, size_y: 40, size_z: 64};
      plan_tile(3, volume_tile(volume, 1, 1, 4, 9, 1));
      feed();
      wait_jobs_done();
      final_checks();
    endtask

    // GAPS
    // A five-tile job over four pipes: pipe 0 takes tiles 0 and 4, and its second
    // tile is pushed late, so the pipe must wait in mid-job and not drain. Pipe 1
    // runs a second job straight after its first.
    task run_gaps();
      volume_t volume;
      longint start = cycle;
      volume = '{base: 64'h0000_0055_0000 + 36, row_pitch: 3072, plane_pitch: 3072 * 100, size_x: 768, size_y: 100, size_z: 40};
      noc.latency_min = 50;
      noc.latency_max = 400;
      noc.request_percent = 90;
      noc.return_percent = 90;
      plan_tile(0, volume_tile(volume, 0, 1, 4, 9, 0));
      plan_tile(1, volume_tile(volume, 1, 1, 4, 9, 1));
      plan_tile(2, volume_tile(volume, 2, 1, 4, 9, 1));
      plan_tile(3, volume_tile(volume, 3, 1, 4, 9, 1));
      plan_tile(0, volume_tile(volume, 4, 1, 4, 9, 1), start + 19000);
      plan_tile(1, volume_tile(volume, 5, 1, 4, 9, 1));
      fork
        feed();
        begin
          wait_cycles(6000);
          noc.hold_returns = 1;
          wait_cycles(1500);
          noc.hold_returns = 0;
          wait_cycles(2500);
          noc.stall_requests = 1;
          wait_cycles(1200);
          noc.stall_requests = 0;
          wait_cycles(4000);
          noc.hold_returns = 1;
          wait_cycles(2000);
          noc.hold_returns = 0;
        end
      join
      wait_jobs_done();
      final_checks();
    endtask

    // BACK-TO-BACK JOBS
    // Every pipe runs a one-tile job and then a two-tile job with no pause, so the
    // second job is queued and its first beats wait while the pipe writes its zero
    // planes. The pitches have nearly every bit set, and each row starts four bytes
    // lower in its beat than the row before.
    task run_jobs();
      logic [31:0] status;
      noc.latency_min = 40;
      noc.latency_max = 300;
      noc.return_percent = 85;
      for (int p = 0; p < PIPES; p++) begin
        volume_t volume;
        volume = '{base: 64'h0000_1600_0000 + 64'h0010_0000 * p + 4 * (3 * p + 1), row_pitch: 64'hFF_FFFC - 64 * p,
                   plane_pitch: 64'hFFFF_FFFC - 4 * p, size_x: 500, size_y: 64, size_z: 40};
        plan_tile(p, volume_tile(volume, p, 1, 4, 9, 1));
        plan_tile(p, volume_tile(volume, p + 1, 1, 8, 10, 0));
        plan_tile(p, volume_tile(volume, p + 1, 1, 18, 9, 1));
      end
      fork
        feed();
        vary_noc(30000);
      join

      // not idle while the last jobs drain
      wait_drains(64);
      read_status(status);
      if (status[7:0] != 0 || status[STATUS_IDLE]) fail($sformatf("STATUS %h while the pipes write their zero planes, expected not idle", status));

      wait_jobs_done();
      final_checks();
    endtask

    // NoC rates and latency change every few hundred cycles, so the distributor's
    // buffers run empty and full at every point of a row.
    task vary_noc(int cycles);
      longint stop = cycle + cycles;
      while (cycle < stop) begin
        noc.request_percent = random.range(20, 100);
        noc.return_percent = random.range(10, 100);
        noc.latency_min = random.range(0, 200);
        noc.latency_max = noc.latency_min + random.range(0, 300);
        noc.hold_returns = random.chance(20);
        wait_cycles(random.range(5, 400));
      end
      noc.hold_returns = 0;
      noc.request_percent = 100;
      noc.return_percent = 100;
    endtask

    // Waits until every pipe has only its last job left and has sent this many
    // windows of that job's zero planes.
    task wait_drains(int windows);
      forever begin
        bit reached = 1;
        for (int p = 0; p < PIPES; p++) begin
          if (jobs[p].size() != 1 || !jobs[p][0].closed) reached = 0;
          else if (jobs[p][0].windows_seen < jobs[p][0].length() - PRIME_POINTS + windows) reached = 0;
        end
        if (reached) break;
        @(posedge clk);
      end
      #(drive_ns);
    endtask

    // CTRL.RESET WITH EVERY TAG IN USE
    task run_ctrl_reset();
      volume_t volume;
      descriptor_t tile;
      logic [31:0] data;
      int strays;
      int requests;
      int first [PIPES];
      volume = '{base: 64'h0000_0A00_0000 + 4, row_pitch: 2048, plane_pitch: 2048 * 64, size_x: 512, size_y: 64, size_z: 32};
      noc.latency_min = 100;
      noc.latency_max = 500;
      noc.hold_returns = 1;
      for (int p = 0; p < PIPES; p++) begin
        plan_tile(p, volume_tile(volume, 2 * p, 0, 4, 9, 0));
        plan_tile(p, volume_tile(volume, 2 * p + 1, 0, 4, 9, 1));
      end
      if (!noc.add_stray(2, 0)) fail("no free tag for a stray");
      feed();
      until_in_flight(PIPES * RING_TAGS, 6000);
      read_status(data);
      if (data[7:0] !== 8'hAA || data[STATUS_IDLE]) fail($sformatf("STATUS %h with every queue full", data));

      // reset with 256 reads outstanding
      cut_begin();
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(4);
      noc.freeze();
      reg_expect(REG_CTRL, 32'h1);
      read_status(data);
      if (!data[STATUS_RESETTING]) fail("STATUS does not show the datapath reset");
      push_tile(1, volume_tile(volume, 9, 0, 4, 9, 1), 0);
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(300);
      reg_expect(REG_CTRL, 32'h1);
      strays = noc.strays_taken;
      noc.hold_returns = 0;
      fork
        begin
          do reg_read(REG_CTRL, data); while (data[0] && cycle < cycle_limit);
        end
        begin
          while (noc.returns < 40) @(posedge clk);
          #(drive_ns);
          offer_stray(0, 1);
          while (noc.returns < 120) @(posedge clk);
          #(drive_ns);
          offer_stray(3, 1);
          offer_stray(1, 0);
        end
      join
      datapath_done();
      read_status(data);
      if (data[7:0] != 0 || data[STATUS_RESETTING]) fail($sformatf("STATUS %h after CTRL.RESET", data));
      reg_expect(REG_EVENTS, 32'h0000_0120);
      reg_expect(REG_STRAY_COUNT, stray_count());
      if (noc.strays_taken - strays != 3) fail($sformatf("%0d strays taken during the reset, 3 offered", noc.strays_taken - strays));
      clear_events(32'h0000_01FF);

      // a stray on every tag while none is outstanding, then traffic through all of them
      strays = noc.strays_taken;
      for (int t = 0; t < PIPES * RING_TAGS; t++) begin
        beat_t junk;
        for (int k = 0; k < BEAT_BITS / 32; k++) junk[32*k +: 32] = random.next();
        noc.add_copy(TAG_BITS'(t), junk);
      end
      while (noc.strays_taken - strays < PIPES * RING_TAGS) @(posedge clk);
      wait_cycles(4);
      reg_expect(REG_STRAY_COUNT, stray_count());
      clear_events(32'h0000_01FF);

      // a request offered when CTRL.RESET is written still moves
      noc.stall_requests = 1;
      push_tile(0, volume_tile(volume, 10, 0, 4, 9, 1), 1);
      wait_cycles(40);
      requests = noc.requests;
      cut_begin();
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(4);
      noc.freeze();
      if (!noc.frozen_pending) fail("no request waiting when CTRL.RESET was written");
      noc.stall_requests = 0;
      do reg_read(REG_CTRL, data); while (data[0] && cycle < cycle_limit);
      datapath_done();
      if (noc.requests != requests + 1) fail($sformatf("%0d requests moved after CTRL.RESET, expected 1", noc.requests - requests));
      clear_events(32'h0000_01FF);

      // normal traffic with strays, the first tag of each pipe held back for a while
      new_memory();
      volume.base = 64'h0000_0B00_0000 + 36;
      for (int p = 0; p < PIPES; p++) begin
        first[p] = noc.ring_next[p];
        noc.held[p * RING_TAGS + first[p]] = 1;
        plan_tile(p, volume_tile(volume, p, 1, 4, 9, 1));
      end
      fork
        feed();
        begin
          copy_waiting(first);
          for (int k = 0; k < 6; k++) begin
            wait_cycles(1500);
            offer_stray(k % PIPES, k % 2 == 1);
          end
        end
      join
      wait_jobs_done();
      final_checks();
    endtask

    // Every other tag of each pipe returns while its first is held, so those beats
    // wait in the reorder buffer. A copy with other data of each of them must be
    // dropped, because none of them is outstanding. The copies are made only once
    // the ring has gone round to the held tag, so none of their tags can be
    // requested again before its copy moves.
    task copy_waiting(int first [PIPES]);
      int strays = noc.strays_taken;
      int copies = 0;
      for (int p = 0; p < PIPES; p++) begin
        while (noc.ring_next[p] != first[p] || noc.in_flight_of(p) != 1) @(posedge clk);
        #(drive_ns);
        copies += noc.copy_returned(p);
      end
      while (noc.strays_taken - strays < copies) @(posedge clk);
      for (int t = 0; t < PIPES * RING_TAGS; t++) noc.held[t] = 0;
      #(drive_ns);
    endtask

    // In mid-traffic the tags near a ring's next one can all be in use for a while,
    // so a stray waits for a free one, and a duplicate falls back to a fresh tag.
    task offer_stray(int pipe, bit duplicate);
      for (int tries = 0; tries < 600; tries++) begin
        if (noc.add_stray(pipe, duplicate && tries < 300)) return;
        @(posedge clk);
      end
      fail($sformatf("no free tag of pipe %0d for a stray", pipe));
    endtask

    // RESETS IN MID-TRAFFIC
    task first_access_after_reset(bit expect_cleared, bit with_stray = 1);
      logic [31:0] data;
      bit ok_write;
      bit ok_read;
      fork
        axil.write(REG_IRQ_ENABLE, 32'h0000_0100, 4'hF, ok_write);
        begin
          logic [31:0] value;
          axil.read(REG_BOUNDS_Z, value, ok_read);
          if (expect_cleared && value != 0) fail($sformatf("DESC_BOUNDS_Z reads %h after reset", value));
        end
        if (with_stray) offer_stray(1, 0);
      join
      if (!ok_write || !ok_read) fail("first access after reset did not complete");
    endtask

    task irq_after_stray();
      logic [31:0] data;
      wait_cycles(40);
      reg_read(REG_EVENTS, data);
      if (!data[EVENT_STRAY]) fail("EVENTS.STRAY clear after a stray return");
      axil.idle(2);
      if (irq !== 1'b1) fail("irq low with EVENTS.STRAY set and enabled");
      clear_events(32'h0000_0100);
      axil.idle(2);
      if (irq !== 1'b0) fail("irq high after EVENTS was cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    task run_resets();
      volume_t volume;
      logic [31:0] data;
      volume = '{base: 64'h0000_0C00_0000 + 4, row_pitch: 2048, plane_pitch: 2048 * 64, size_x: 512, size_y: 64, size_z: 32};
      noc.latency_min = 60;
      noc.latency_max = 500;
      noc.return_percent = 90;

      // rst_n alone, pipes streaming
      for (int p = 0; p < PIPES; p++) begin
        plan_tile(p, volume_tile(volume, p, 0, 4, 9, 0));
        plan_tile(p, volume_tile(volume, p, 0, 13, 9, 1));
      end
      feed();
      wait_windows(longint'(random.range(200, 1500)));
      wait_cycles(random.range(0, 3));
      apply_rst_n(4);
      first_access_after_reset(1);
      wait_cycles(40);
      reg_expect(REG_STRAY_COUNT, 32'h1);
      irq_after_stray();
      read_status(data);
      if (data[7:0] != 0 || data[STATUS_RESETTING]) fail($sformatf("STATUS %h after rst_n", data));

      // s_axi_aresetn alone, pipes streaming
      new_memory();
      volume.base = 64'h0000_0D00_0000 + 40;
      for (int p = 0; p < PIPES; p++) begin
        plan_tile(p, volume_tile(volume, p, 1, 4, 9, 0));
        plan_tile(p, volume_tile(volume, p, 1, 13, 9, 1));
      end
      feed();
      wait_windows(longint'(random.range(200, 1500)));
      axil.align();
      reg_write(REG_IRQ_ENABLE, 32'h0000_01FF);
      apply_aresetn(2);
      if (irq !== 1'b0) fail("irq high after s_axi_aresetn");
      first_access_after_reset(1);
      reg_expect(REG_BASE_LO, 32'h0);
      reg_expect(REG_SHAPE, 32'h0);
      irq_after_stray();

      // CTRL.RESET alone, pipes streaming
      wait_windows(2000);
      new_memory();
      datapath_reset();
      volume.base = 64'h0000_0E00_0000 + 24;
      push_tile(2, volume_tile(volume, 2, 2, 4, 9, 1), 1);
      offer_stray(3, 0);
      for (int p = 0; p < PIPES; p++) begin
        if (p != 2) plan_tile(p, volume_tile(volume, p, 1, 4, 9, 0));
      end
      feed();

      // all three together
      wait_windows(longint'(random.range(200, 1500)));
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(random.range(0, 6));
      axil.align();
      s_axi_aresetn_drive = 0;
      apply_rst_n(4);
      s_axi_aresetn_drive = 1;
      first_access_after_reset(1);
      reg_expect(REG_CTRL, 32'h0);
      irq_after_stray();

      // traffic after the last reset runs to its end
      new_memory();
      volume.base = 64'h0000_0F00_0000 + 8;
      for (int p = 0; p < PIPES; p++) plan_tile(p, volume_tile(volume, p, 2, 4, 9, 1));
      feed();
      wait_jobs_done();
      final_checks();
    endtask

    // TRANSFERS BETWEEN CLK_REG AND CLK
    // Every flush here is a rst_n, which also checks that a reset leaves nothing
    // behind: no descriptor, no request, no event.
    task check_clean_after_reset();
      logic [31:0] data;
      int requests = noc.requests;
      read_status(data);
      if (data[7:0] != 0 || data[STATUS_RESETTING]) fail($sformatf("STATUS %h after rst_n", data));
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_EVENTS, 32'h0);
      reg_expect(REG_STRAY_COUNT, 32'h0);
      wait_cycles(64);
      if (noc.requests != requests) fail("requests issued after rst_n with nothing pushed");
    endtask

    // Releases at the minimum length, two at each divider phase: k odd puts the
    // re-phase hold where clk_reg would have risen. The port monitor checks
    // clk_reg_phase in every cycle of each.
    task crossing_rephase(descriptor_t tile);
      logic [31:0] data;
      int held = releases_held;
      int plain = releases_plain;
      noc.stall_requests = 1;
      for (int k = 0; k < 4; k++) begin
        axil.align();
        wait_cycles(k);
        apply_rst_n(4);
        push_tile(k, tile, 0);
        axil.idle(2);
        read_status(data);
        if (queued(data, k) != 1) fail($sformatf("one push to pipe %0d queued %0d descriptors", k, queued(data, k)));
        reg_write(REG_IRQ_ENABLE, 32'h0000_0155);
        reg_expect(REG_IRQ_ENABLE, 32'h0000_0155);
      end
      if (releases_held - held < 2 || releases_plain - plain < 2) begin
        fail($sformatf("re-phase releases: %0d held clk_reg low, %0d fell on a falling edge, expected at least 2 of each",
                       releases_held - held, releases_plain - plain));
      end
      $display("re-phase: %0d releases with the hold on a rising edge, %0d on a falling edge, %0d in the run so far",
               releases_held - held, releases_plain - plain, releases_held + releases_plain);
      apply_rst_n(4);
      noc.stall_requests = 0;
    endtask

    // A stray return sets EVENTS.STRAY in each clk cycle around a write-1-to-clear
    // of that bit. Which cycle the clear acts in is not seen at the ports, so the
    // sweep checks that the outcome changes once, from cleared to set.
    task crossing_clear_against_set();
      int first_set = -1;
      longint write_at = 0;
      longint response_at = 0;
      for (int offset = 2; offset <= 17; offset++) begin
        logic [31:0] events;
        longint start;
        bit ok;
        clear_events(32'h0000_0100);
        reg_expect(REG_EVENTS, 32'h0, 32'h0000_0100);
        axil.align();
        start = cycle;
        noc.schedule_stray(0, start + offset);
        axil.write(REG_EVENTS, 32'h0000_0100, 4'hF, ok);
        write_at = axil.write_edge - start;
        response_at = axil.response_edge - start;
        until_cycle(start + offset + 4);
        if (noc.stray_cycle != start + offset) fail($sformatf("stray for cycle +%0d moved at +%0d", offset, noc.stray_cycle - start));
        reg_read(REG_EVENTS, events);
        if (events[EVENT_STRAY]) begin
          if (first_set < 0) first_set = offset;
        end else if (first_set >= 0) begin
          fail($sformatf("stray at +%0d cleared, stray at +%0d survived", offset, first_set));
        end
        if (offset + 4 <= write_at && events[EVENT_STRAY]) fail($sformatf("stray at +%0d, before the write at +%0d, survived", offset, write_at));
        if (offset >= response_at + 4 && !events[EVENT_STRAY]) fail($sformatf("stray at +%0d, after the response at +%0d, cleared", offset, response_at));
      end
      if (first_set < 0) fail("every stray of the sweep was cleared");
      $display("EVENTS clear: AW and W at +%0d, B at +%0d, strays from +%0d on stay set", write_at, response_at, first_set);
      clear_events(32'h0000_0100);
    endtask

    // The last return moves one cycle later in the second trial, so the datapath
    // reset ends in the other clk phase.
    task crossing_reset_completion(descriptor_t tile, descriptor_t next_tile);
      logic [31:0] data;
      for (int k = 0; k < 2; k++) begin
        longint first_clear = -1;
        longint edge_at;
        noc.hold_returns = 1;
        push_tile(0, tile, 1);
        until_in_flight(RING_TAGS, 4000);
        cut_begin();
        reg_write(REG_CTRL, 32'h1);
        wait_cycles(4);
        noc.freeze();
        noc.hold_last = 1;
        noc.hold_returns = 0;
        while (noc.in_flight() > 1) @(posedge clk);
        wait_cycles(noc.latency_max + 8);
        reg_expect(REG_CTRL, 32'h1);
        axil.align();
        edge_at = cycle;
        repeat (1 + k) @(posedge clk);
        #(drive_ns / 2.0);
        noc.hold_last = 0;
        do begin
          bit ok;
          axil.read(k == 0 ? REG_STATUS : REG_CTRL, data, ok);
          if (!(k == 0 ? data[STATUS_RESETTING] : data[0])) first_clear = cycle;
          if (first_clear >= 0 && (noc.in_flight() != 0 || cycle <= noc.last_return_cycle + 8)) begin
            fail($sformatf("datapath reset reads complete at cycle %0d, last return at %0d", cycle, noc.last_return_cycle));
          end
          if (first_clear < 0 && noc.in_flight() == 0 && cycle > noc.last_return_cycle + 64) begin
            fail("datapath reset still in progress 64 cycles after the last return");
            break;
          end
        end while (first_clear < 0);
        if (noc.last_return_cycle != edge_at + 2 + k) fail($sformatf("last return moved at +%0d, not +%0d", noc.last_return_cycle - edge_at, 2 + k));
        $display("datapath reset: last return %0d cycles after a clk_reg edge, seen complete %0d cycles after it",
                 noc.last_return_cycle - edge_at - 2, first_clear - noc.last_return_cycle);

        // nothing but the clear holds noc_rsp_ready low after the last return
        wait_cycles(4);
        if (ended_run_start <= noc.last_return_cycle || ended_run < 8) begin
          fail($sformatf("noc_rsp_ready low for %0d cycles from +%0d after the last return, shorter than the 8-cycle clear", ended_run,
                         ended_run_start - noc.last_return_cycle));
        end
        $display("datapath reset: noc_rsp_ready low for %0d cycles from %0d cycles after the last return", ended_run,
                 ended_run_start - noc.last_return_cycle);
        datapath_done();
        push_tile(1, next_tile, 1);
        axil.idle(2);
        read_status(data);
        if (queued(data, 1) != 1) fail("push right after the datapath reset not queued");
        apply_rst_n(4);
      end
    endtask

    task crossing_rst_n_sweep(descriptor_t tile);
      for (int j = 0; j < 6; j++) begin
        longint start;
        noc.stall_requests = 1;
        stage_tile(tile);
        axil.align();
        start = cycle;
        fork
          begin
            bit ok;
            axil.write(REG_PUSH, 32'h2, 4'hF, ok);
          end
          begin
            until_cycle(start + j);
            #(drive_ns / 2.0);
            apply_rst_n(4);
          end
        join
        first_access_after_reset(1, 0);
        noc.stall_requests = 0;
        check_clean_after_reset();
      end

      for (int j = 0; j < 8; j++) begin
        longint start;
        noc.hold_returns = 1;
        push_tile(3, tile, 1);
        until_in_flight(8, 2000);
        axil.align();
        start = cycle;
        fork
          begin
            bit ok;
            axil.write(REG_CTRL, 32'h1, 4'hF, ok);
          end
          begin
            until_cycle(start + 2 * j);
            #(drive_ns / 2.0);
            apply_rst_n(4);
          end
        join
        first_access_after_reset(1, 0);
        noc.hold_returns = 0;
        check_clean_after_reset();
      end

      for (int j = 0; j < 6; j++) begin
        longint start;
        if (!noc.add_stray(0, 0)) fail("no free tag for a stray");
        wait_cycles(20);
        axil.align();
        start = cycle;
        fork
          begin
            bit ok;
            axil.write(REG_EVENTS, 32'h0000_0100, 4'hF, ok);
          end
          begin
            until_cycle(start + j);
            #(drive_ns / 2.0);
            apply_rst_n(4);
          end
        join
        first_access_after_reset(1, 0);
        check_clean_after_reset();
      end
    endtask

    // A push whose AW and W moved before s_axi_aresetn takes effect, though its
    // response is lost. The staged fields are cleared by the reset.
    task crossing_aresetn_sweep(descriptor_t tile);
      logic [31:0] data;
      for (int j = 0; j < 4; j++) begin
        bit accepted;
        noc.stall_requests = 1;
        stage_tile(tile);
        axil.write_edge = 0;
        axil.align();
        fork
          begin
            bit ok;
            axil.write(REG_PUSH, 32'h1, 4'hF, ok);
          end
          begin
            repeat (j) axil.next_edge();
            #(drive_ns * 1.5);
            apply_aresetn(2);
          end
        join
        accepted = axil.write_edge != 0;
        first_access_after_reset(1, 0);
        read_status(data);
        if (queued(data, 1) != int'(accepted)) begin
          fail($sformatf("s_axi_aresetn %0d edges into a push: %0d queued, AW and W %s", j, queued(data, 1), accepted ? "moved" : "did not move"));
        end
        reg_expect(REG_SHAPE, 32'h0);
        noc.stall_requests = 0;
        apply_rst_n(4);
      end

      // s_axi_aresetn during a datapath reset
      noc.hold_returns = 1;
      push_tile(1, tile, 1);
      until_in_flight(8, 2000);
      cut_begin();
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(4);
      noc.freeze();
      axil.align();
      apply_aresetn(2);
      read_status(data);
      if (!data[STATUS_RESETTING]) fail("datapath reset stopped by s_axi_aresetn");
      noc.hold_returns = 0;
      for (int polls = 0; data[STATUS_RESETTING]; polls++) begin
        if (polls > 500) begin
          fail("datapath reset never completed after s_axi_aresetn");
          break;
        end
        read_status(data);
      end
      datapath_done();
      reg_expect(REG_CTRL, 32'h0);
      noc.stall_requests = 1;
      push_tile(1, tile, 1);
      axil.idle(2);
      read_status(data);
      if (queued(data, 1) != 1) fail("push after the datapath reset not queued");
      noc.stall_requests = 0;
      apply_rst_n(4);
    endtask

    task run_crossings();
      volume_t volume;
      descriptor_t tile;
      volume = '{base: 64'h0000_1100_0000 + 12, row_pitch: 2048, plane_pitch: 2048 * 64, size_x: 512, size_y: 64, size_z: 32};
      tile = volume_tile(volume, 1, 1, 4, 9, 1);
      noc.latency_min = 30;
      noc.latency_max = 120;
      crossing_rephase(tile);
      crossing_clear_against_set();
      crossing_reset_completion(tile, volume_tile(volume, 2, 1, 4, 9, 1));
      crossing_rst_n_sweep(tile);
      crossing_aresetn_sweep(tile);

      // traffic after all of it
      new_memory();
      for (int p = 0; p < PIPES; p++) plan_tile(p, volume_tile(volume, p, 0, 4, 9, 1));
      feed();
      wait_jobs_done();
      final_checks();
    endtask

    // REGISTERS
    task check_rw(logic [11:0] address, logic [31:0] writable, logic [31:0] ignored = 32'h0);
      logic [31:0] checked = ~ignored;
      logic [31:0] value = random.next();
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, writable, checked);
      reg_write(address, 32'h0);
      reg_expect(address, 32'h0, checked);
      reg_write(address, value);
      reg_expect(address, value & writable, checked);
      reg_write(address, 32'h0);
      reg_write(address, 32'hFFFF_FFFF, 4'b0101);
      reg_expect(address, 32'h00FF_00FF & writable, checked);
      reg_write(address, 32'h0000_0000, 4'b0001);
      reg_write(address, 32'hFFFF_FFFF, 4'b1010);
      reg_expect(address, 32'hFFFF_FF00 & writable, checked);
      reg_write(address, 32'h0);
    endtask

    task same_cycle(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value);
      logic [31:0] data;
      bit ok_write;
      bit ok_read;
      reg_write(address, old_value);
      fork
        axil.write(address, new_value, 4'hF, ok_write);
        axil.read(address, data, ok_read);
      join
      if (!ok_write || !ok_read) fail("read and write together did not complete");
      if (axil.read_edge <= axil.write_edge && data !== old_value) fail($sformatf("read with a write of %03h returned %h, expected the old %h", address, data, old_value));
      if (axil.read_edge > axil.write_edge && data !== new_value) fail($sformatf("read after a write of %03h returned %h, expected %h", address, data, new_value));
      if (axil.read_edge != axil.write_edge) $display("note: read and write of %03h accepted at different edges", address);
      reg_expect(address, new_value);
    endtask

    task check_irq(logic wanted, string what);
      axil.idle(2);
      if (irq !== wanted) fail($sformatf("irq %0d %s", irq, what));
    endtask

    // IDLE IN THE ZERO PLANES
    // Each trial starts its reads two cycles later, so that together they land on
    // every clk_reg edge near the end of the zero planes. The last five cycles are
    // left out to allow a clk_reg cycle for the point at which a read samples STATUS.
    longint idle_reads [$];   // read edges after rst_n rose, in the zero planes

    task zero_planes_idle();
      longint first_high;
      longint last_checked;
      longint read_at;
      logic [31:0] status;
      bit ok;
      idle_reads.delete();
      for (int trial = 0; trial < 4; trial++) begin
        apply_rst_n(4);
        first_high = cycle + 1;
        last_checked = first_high + 3 + PRIME_POINTS - 5;
        until_cycle(first_high + PRIME_POINTS - 24 + 2 * trial);
        do begin
          axil.read(REG_STATUS, status, ok);
          read_at = axil.read_edge;
          if (read_at <= last_checked && status[STATUS_IDLE]) begin
            fail($sformatf("STATUS idle %0d cycles after rst_n rose, while the pipes write their zero planes", read_at - first_high));
          end
          if (read_at <= last_checked) idle_reads.push_back(read_at - first_high);
        end while (ok && read_at <= last_checked + 8);
      end
      if (idle_reads.max()[0] < 3 + PRIME_POINTS - 6) fail("no STATUS read in the last cycles checked of the zero planes");
      wait_cycles(64);
      reg_expect(REG_STATUS, 32'h0000_0200);
    endtask

    task run_regs();
      volume_t volume;
      descriptor_t tile;
      logic [31:0] data;
      volume = '{base: 64'h0000_1200_0000 + 28, row_pitch: 2048, plane_pitch: 2048 * 64, size_x: 512, size_y: 64, size_z: 32};
      tile = volume_tile(volume, 1, 1, 4, 9, 1);

      // reset values
      // STATUS.idle reads 0 here because the pipes are still writing their zero planes.
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_EVENTS, 32'h0);
      reg_expect(REG_STRAY_COUNT, 32'h0);
      reg_expect(REG_PUSH, 32'h0);
      foreach (FIELD_ADDRESSES[k]) reg_expect(FIELD_ADDRESSES[k], 32'h0);

      // read and write fields
      foreach (FIELD_ADDRESSES[k]) check_rw(FIELD_ADDRESSES[k], FIELD_WRITABLE[k], FIELD_IGNORED[k]);

      // read-only, unused and control writes
      reg_write(REG_IRQ_ENABLE, 32'h0000_00A5);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_STRAY_COUNT, 32'hFFFF_FFFF);
      reg_expect(REG_STRAY_COUNT, 32'h0);
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 32'h0);
      read_status(data);
      if (data[STATUS_RESETTING]) fail("CTRL write of 0 to RESET started a reset");
      foreach (UNUSED_ADDRESSES[k]) begin
        reg_write(UNUSED_ADDRESSES[k], 32'hFFFF_FFFF);
        reg_expect(UNUSED_ADDRESSES[k], 32'h0);
      end
      reg_expect(REG_IRQ_ENABLE, 32'h0000_00A5);
      reg_expect(REG_EVENTS, 32'h0);

      // same-cycle read and write
      same_cycle(REG_IRQ_ENABLE, 32'h0000_00AA, 32'h0000_0155);
      same_cycle(REG_ROW_PITCH, 32'h0012_3440, 32'h00AB_CDE0);
      same_cycle(REG_BOUNDS_Z, 32'h0010_0001, 32'h0200_0100);
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // AW before W, W before AW, and writes offered while a response is held
      reg_write_timed(REG_ROW_PITCH, 32'h0012_3440, 0, 3, 0);
      reg_expect(REG_ROW_PITCH, 32'h0012_3440);
      reg_write_timed(REG_ROW_PITCH, 32'h00AB_CDE0, 2, 0, 0);
      reg_expect(REG_ROW_PITCH, 32'h00AB_CDE0);
      reg_write_timed(REG_ROW_PITCH, 32'h0000_0040, 1, 1, 3);
      reg_expect(REG_ROW_PITCH, 32'h0000_0040);
      fork
        reg_write_timed(REG_IRQ_ENABLE, 32'h0000_0155, 0, 0, 4);
        reg_write_timed(REG_BOUNDS_Z, 32'h0200_0100, 0, 0, 4);
      join
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0155);
      reg_expect(REG_BOUNDS_Z, 32'h0200_0100);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_ROW_PITCH, 32'h0);
      reg_write(REG_BOUNDS_Z, 32'h0);

      // rejected pushes
      noc.stall_requests = 1;
      tile.depth = 8;
      push_tile(0, tile, 0);
      tile.depth = 0;
      push_tile(1, tile, 0);
      tile.depth = 9;
      push_tile(2, tile, 1);
      push_tile(2, volume_tile(volume, 2, 1, 4, 10, 1), 1);
      push_tile(2, tile, 0);
      stage_tile(volume_tile(volume, 3, 1, 4, 12, 1));
      expect_tile(3, volume_tile(volume, 3, 1, 4, 12, 1));
      reg_write(REG_PUSH, 32'hFFFF_FFF3);
      axil.idle(2);
      read_status(data);
      if (data[7:0] !== 8'b0110_0000) fail($sformatf("STATUS queues %b after the pushes, expected 01100000", data[7:0]));
      if (data[STATUS_IDLE]) fail("STATUS idle with descriptors queued");
      reg_expect(REG_EVENTS, 32'h0000_0070);
      check_irq(0, "with IRQ_ENABLE clear");

      // interrupt
      reg_write(REG_IRQ_ENABLE, 32'h0000_0010);
      check_irq(1, "with EVENTS.REJECT[0] set and enabled");
      clear_events(32'h0000_0010);
      check_irq(0, "after EVENTS.REJECT[0] was cleared");
      reg_expect(REG_EVENTS, 32'h0000_0060);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0100);
      check_irq(0, "with only EVENTS.STRAY enabled");
      if (!noc.add_stray(0, 0)) fail("no free tag for a stray");
      wait_cycles(20);
      check_irq(1, "after a stray return");
      reg_expect(REG_STRAY_COUNT, 32'h1);
      if (!noc.add_stray(1, 0)) fail("no free tag for a stray");
      wait_cycles(20);
      reg_expect(REG_STRAY_COUNT, 32'h2);
      reg_write(REG_EVENTS, 32'h0000_01FF, 4'b0001);
      reg_expect(REG_EVENTS, 32'h0000_0100);
      check_irq(1, "with EVENTS.STRAY still set");
      clear_events(32'h0000_0100);
      check_irq(0, "after EVENTS was cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // flush, then a push during the datapath reset
      noc.stall_requests = 0;
      noc.hold_returns = 1;
      wait_cycles(200);
      cut_begin();
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(4);
      noc.freeze();
      push_tile(3, tile, 0);
      noc.hold_returns = 0;
      do reg_read(REG_CTRL, data); while (data[0] && cycle < cycle_limit);
      datapath_done();
      reg_expect(REG_EVENTS, 32'h0000_0080, 32'h0000_01F0);
      clear_events(32'h0000_01FF);

      // idle once the zero planes are written
      wait_cycles(RADIUS * PLANE_POINTS + 200);
      final_checks();

      // not idle during the zero planes
      zero_planes_idle();

      stray_saturation();
    endtask

    // STRAY COUNT AT ITS LIMIT
    // A burst goes out one stray a cycle, over every tag in turn. No tag is
    // outstanding here, so each of them is dropped.
    task stray_burst(int count);
      int start = noc.strays_taken;
      for (int k = 0; k < count; k++) begin
        beat_t junk;
        for (int w = 0; w < BEAT_BITS / 32; w++) junk[32*w +: 32] = random.next();
        noc.add_copy(TAG_BITS'(k), junk);
      end
      while (noc.strays_taken - start < count) @(posedge clk);
      wait_cycles(4);
    endtask

    task stray_saturation();
      volume_t volume;
      descriptor_t staged;
      descriptor_words_t staged_words;
      int requests;
      volume = '{base: 64'h0000_1800_0000 + 20, row_pitch: 2048, plane_pitch: 2048 * 64, size_x: 512, size_y: 64, size_z: 32};
      apply_rst_n(4);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0100);
      staged = volume_tile(volume, 3, 1, 6, 300, 1);
      staged_words = tile_words(staged);
      stage_tile(staged);
      requests = noc.requests;

      // up to the limit
      stray_burst(STRAY_LIMIT - 2);
      reg_expect(REG_STRAY_COUNT, STRAY_LIMIT - 2);
      stray_burst(1);
      reg_expect(REG_STRAY_COUNT, STRAY_LIMIT - 1);
      stray_burst(6);
      reg_expect(REG_STRAY_COUNT, STRAY_LIMIT);

      // past it, after EVENTS.STRAY is cleared
      clear_events(32'h0000_0100);
      reg_expect(REG_EVENTS, 32'h0);
      check_irq(0, "after EVENTS.STRAY was cleared");
      stray_burst(1);
      reg_expect(REG_STRAY_COUNT, STRAY_LIMIT);
      reg_expect(REG_EVENTS, 32'h0000_0100);
      check_irq(1, "after a stray with STRAY_COUNT at its limit");
      stray_burst(RING_TAGS);
      reg_expect(REG_STRAY_COUNT, STRAY_LIMIT);

      // nothing else moved
      reg_expect(REG_STATUS, 32'h0000_0200);
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0100);
      reg_expect(REG_EVENTS, 32'h0000_0100);
      foreach (DESC_ADDRESSES[k]) reg_expect(DESC_ADDRESSES[k], staged_words[k]);
      if (noc.requests != requests) fail($sformatf("%0d requests issued while only strays arrived", noc.requests - requests));

      // CTRL.RESET keeps the count
      datapath_reset();
      reg_expect(REG_STRAY_COUNT, STRAY_LIMIT);
      clear_events(32'h0000_01FF);
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // traffic with the count held at its limit
      new_memory();
      for (int p = 0; p < PIPES; p++) plan_tile(p, volume_tile(volume, p, 2, 4, 9, 1));
      fork
        feed();
        begin
          for (int k = 0; k < 8; k++) begin
            wait_cycles(1000);
            offer_stray(k % PIPES, k % 2 == 1);
          end
        end
      join
      wait_jobs_done();
      final_checks();

      // only rst_n clears it
      apply_rst_n(4);
      reg_expect(REG_STRAY_COUNT, 32'h0);
    endtask

    // PROTOCOL MODEL CASES
    // Each case below replays a counterexample of the NoC and reorder buffer
    // models against the block and checks the outcome the specification gives.

    // Back-to-back release of one pipe: every return comes at once, so the head
    // tag of pipe 0 is returned again as soon as its release has read it.
    task run_model_release();
      volume_t volume;
      int requests;
      volume = '{base: 64'h0000_1400_0000 + 44, row_pitch: 2048, plane_pitch: 2048 * 64, size_x: 512, size_y: 64, size_z: 32};
      noc.latency_min = 0;
      noc.latency_max = 0;
      wait_cycles(20);
      requests = noc.requests;
      ready_low_cycles = 0;
      watch_ready = 1;
      single_pipe = 1;
      plan_tile(0, volume_tile(volume, 0, 1, 4, 9, 1));
      feed();
      wait_jobs_done();
      watch_ready = 0;
      single_pipe = 0;
      if (ready_low_cycles != noc.requests - requests) begin
        fail($sformatf("noc_rsp_ready low in %0d cycles for %0d beats released", ready_low_cycles, noc.requests - requests));
      end

      // all pipes, returns bunched
      noc.latency_min = 10;
      noc.latency_max = 40;
      for (int p = 0; p < PIPES; p++) plan_tile(p, volume_tile(volume, p + 1, 2, 4, 9, 1));
      fork
        feed();
        begin
          repeat (12) begin
            noc.hold_returns = 1;
            wait_cycles(random.range(100, 400));
            noc.hold_returns = 0;
            wait_cycles(random.range(100, 400));
          end
        end
      join
      wait_jobs_done();
      final_checks();
    endtask

    // Replace the points that one beat of a tile brings with another beat's data.
    function void patch_beat(job_stream job, int tile, int beat_number, beat_t data);
      descriptor_t descriptor = job.tiles[tile];
      int count = 0;
      for (int z = 0; z < int'(descriptor.depth); z++) begin
        for (int y = 0; y < TILE_SIDE; y++) begin
          address_t row = row_address(descriptor, y, z);
          address_t first = {row[ADDR_BITS-1:6], 6'b0};
          for (int b = 0; b < row_beat_count(row); b++) begin
            if (count == beat_number) begin
              address_t beat = first + address_t'(BEAT_BYTES * b);
              for (int x = 0; x < TILE_SIDE; x++) begin
                address_t point = row + address_t'(4 * x);
                if (point >= beat && point < beat + BEAT_BYTES) begin
                  job.points[job.tile_start[tile] + PLANE_POINTS * z + TILE_SIDE * y + x] = data[32 * int'(point[5:2]) +: 32];
                end
              end
            end
            count++;
          end
        end
      end
    endfunction

    task wait_requests(int count);
      int start = noc.requests;
      while (noc.requests - start < count) @(posedge clk);
      #(drive_ns);
    endtask

    // Stale return after rst_n: the reset lands on a cycle with a return moving.
    task model_stale_after_rst_n(volume_t volume);
      noc.latency_min = 20;
      noc.latency_max = 200;
      plan_tile(0, volume_tile(volume, 0, 0, 4, 9, 1));
      plan_tile(1, volume_tile(volume, 1, 0, 4, 9, 1));
      feed();
      while (noc.in_flight_of(0) < 16 || noc.in_flight_of(1) < 16) @(posedge clk);
      do begin
        @(posedge clk);
        #(drive_ns * 1.5);
      end while (!(noc_rsp_valid && noc_rsp_ready));
      apply_rst_n(4);
      new_memory();
      volume.base += 64'h0010_0000;
      plan_tile(0, volume_tile(volume, 0, 0, 4, 9, 1));
      plan_tile(1, volume_tile(volume, 1, 0, 4, 9, 1));
      feed();
      wait_jobs_done();
      reg_expect(REG_STRAY_COUNT, 32'h0);
      reg_expect(REG_EVENTS, 32'h0, 32'h0000_0100);
    endtask

    // CTRL.RESET with returned beats not yet released: the write acts in each cycle
    // around the returns of pipe 1, before and after them.
    task model_clear_waits(volume_t volume, bit writes_first, int delay);
      logic [31:0] data;
      apply_rst_n(4);
      noc.latency_min = 4;
      noc.latency_max = 4;
      noc.hold_returns = 1;
      push_tile(1, volume_tile(volume, 2, 0, 4, 9, 1), 1);
      until_in_flight(8, 2000);
      noc.stall_requests = 1;
      wait_cycles(20);
      cut_begin();
      if (!writes_first) begin
        noc.hold_returns = 0;
        wait_cycles(delay);
        reg_write(REG_CTRL, 32'h1);
      end else begin
        fork
          reg_write(REG_CTRL, 32'h1);
          begin
            axil.next_edge();
            repeat (delay) @(posedge clk);
            #(drive_ns / 2.0);
            noc.hold_returns = 0;
          end
        join
      end
      wait_cycles(4);
      noc.freeze();
      noc.stall_requests = 0;
      noc.hold_returns = 0;
      do reg_read(REG_CTRL, data); while (data[0] && cycle < cycle_limit);
      datapath_done();
      read_status(data);
      if (data[STATUS_RESETTING] || data[7:0] != 0) fail($sformatf("STATUS %h after CTRL.RESET", data));
      push_tile(1, volume_tile(volume, 3, 0, 4, 9, 1), 1);
      wait_requests(1);
    endtask

    // Stale return after CTRL.RESET: both old returns are held back long after the
    // write, and none of their points may reach the pipe.
    task model_stale_after_ctrl_reset(volume_t volume);
      logic [31:0] data;
      int strays = noc.strays_taken;
      noc.latency_min = 5;
      noc.latency_max = 5;
      noc.hold_returns = 1;
      push_tile(0, volume_tile(volume, 4, 0, 4, 9, 1), 1);
      wait_requests(2);
      cut_begin();
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(4);
      noc.freeze();
      repeat (10) begin
        wait_cycles(100);
        reg_expect(REG_CTRL, 32'h1);
      end
      noc.hold_returns = 0;
      do reg_read(REG_CTRL, data); while (data[0] && cycle < cycle_limit);
      datapath_done();
      if (noc.strays_taken != strays) fail("an old return was dropped as a stray");
      reg_expect(REG_STRAY_COUNT, 32'h0);
    endtask

    // Duplicate response before and after its tag is reused. The second copy is
    // taken as the data of the reused tag, so pipe 1 must carry its points.
    task model_duplicate_after_reuse(volume_t volume);
      descriptor_t tile = volume_tile(volume, 5, 0, 4, 9, 1);
      address_t beats[$];
      job_stream job;
      int strays = noc.strays_taken;
      noc.latency_min = 30;
      noc.latency_max = 30;
      push_tile(1, tile, 1);
      job = jobs[1][jobs[1].size() - 1];
      tile_beats(normalize(tile), beats);
      while (!(noc.returned_any[1] && noc.last_returned[1] == 8'h40)) @(posedge clk);
      #(drive_ns);
      noc.stall_requests = 1;
      noc.add_copy(8'h40, noc.last_data[1]);
      noc.copy_on_request(8'h40, noc.last_data[1]);
      patch_beat(job, 0, RING_TAGS, noc.last_data[1]);
      while (noc.strays_taken == strays) @(posedge clk);
      #(drive_ns);
      noc.stall_requests = 0;
      if (beats.size() - noc.expected[1].size() > RING_TAGS) fail("tag 40 reused before its copy was dropped");
      wait_jobs_done();
      if (noc.strays_taken - strays != 2) fail($sformatf("%0d returns of tag 40 dropped, expected 2", noc.strays_taken - strays));
    endtask

    task run_model_resets();
      volume_t volume;
      volume = '{base: 64'h0000_1500_0000 + 16, row_pitch: 4096, plane_pitch: 4096 * 64, size_x: 1024, size_y: 64, size_z: 32};
      model_stale_after_rst_n(volume);
      for (int delay = 0; delay <= 20; delay++) model_clear_waits(volume, 0, delay);
      for (int delay = 0; delay <= 10; delay++) model_clear_waits(volume, 1, delay);
      wait_jobs_done();
      model_stale_after_ctrl_reset(volume);
      new_memory();
      volume.base += 64'h0020_0000;
      push_tile(0, volume_tile(volume, 4, 1, 4, 9, 1), 1);
      model_duplicate_after_reuse(volume);
      wait_jobs_done();
      final_checks();
    endtask

  endclass

  // RUN
  bench_software software;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed));
    memory = new(64'(seed) * 64'h0000_0001_0000_0001);
    noc.memory = memory;
    noc.random = new(64'(seed) + 64'h77);
    case (test)
      "workload": cycle_limit = 60000;
      "depths": cycle_limit = 50000;
      "deep": cycle_limit = 1100000;
      "align": cycle_limit = 30000;
      "gaps": cycle_limit = 60000;
      "jobs": cycle_limit = 60000;
      "ctrl_reset": cycle_limit = 40000;
      "resets": cycle_limit = 80000;
      "crossings": cycle_limit = 60000;
      "regs": cycle_limit = 130000;
      "model_release": cycle_limit = 50000;
      "model_resets": cycle_limit = 90000;
      default: cycle_limit = 1000;
    endcase
    software = new();
    software.start_run();
    case (test)
      "workload": software.run_workload();
      "depths": software.run_depths();
      "deep": software.run_deep();
      "align": software.run_align();
      "gaps": software.run_gaps();
      "jobs": software.run_jobs();
      "ctrl_reset": software.run_ctrl_reset();
      "resets": software.run_resets();
      "crossings": software.run_crossings();
      "regs": software.run_regs();
      "model_release": software.run_model_release();
      "model_resets": software.run_model_resets();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
