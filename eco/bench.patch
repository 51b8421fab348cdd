--- a/tb/ssb_tb.sv
+++ b/tb/ssb_tb.sv
@@ -278,6 +278,76 @@
     return $sformatf("pipe %0d window %0d (tile %0d, x %0d, y %0d, z %0d)", pipe, index, tile, x, y, z);
   endfunction
 
+  // ECO TALLIES
+  // Each ECO run counts the windows that reach its cases, so that a run which never
+  // meets them fails instead of passing on windows that any design gets right.
+  bit eco_tally;
+  longint rule_windows;             // the zero rule or the new interior rule changes the window
+  longint frozen_windows;           // tile with no face, also checked against the frozen rules
+  longint boundary_windows;         // first or last two of a tile, different under the neighbour's bounds
+  longint late_windows;             // flags differ from those of the window four points on
+
+  initial begin
+    eco_tally = 0;
+    rule_windows = 0;
+    frozen_windows = 0;
+    boundary_windows = 0;
+    late_windows = 0;
+  end
+
+  function automatic bit no_face(descriptor_t bounds);
+    return bounds.x_lo == 0 && int'(bounds.x_hi) == TILE_SIDE - 1 && bounds.y_lo == 0 && int'(bounds.y_hi) == TILE_SIDE - 1 &&
+           bounds.z_lo == 0 && int'(bounds.z_hi) == int'(bounds.depth) - 1;
+  endfunction
+
+  function automatic logic [TAPS:0] window_flags(descriptor_t bounds, int x, int y, int z);
+    logic [TAPS:0] flags;
+    for (int t = 0; t < TAPS; t++) begin
+      int dx;
+      int dy;
+      int dz;
+      tap_offset(t, dx, dy, dz);
+      flags[t] = point_outside(bounds, x + dx, y + dy, z + dz);
+    end
+    flags[TAPS] = ssb_reference_pkg::tap_interior(bounds, x, y, z);
+    return flags;
+  endfunction
+
+  function automatic void tally_window(int pipe, job_stream job, int index, window_t expected);
+    window_t other;
+    int tile;
+    int x;
+    int y;
+    int z;
+    int next_tile;
+    int next_x;
+    int next_y;
+    int next_z;
+    job.coordinates(index, tile, x, y, z);
+    void'(job.bounded_window(index, job.tiles[tile], 1, other));
+    if (other !== expected) rule_windows++;
+    if (no_face(job.tiles[tile])) begin
+      frozen_windows++;
+      if (tap_data[pipe] !== other.data || tap_interior[pipe] !== other.interior) begin
+        fail($sformatf("%s in a tile with no face differs from the frozen design", describe(pipe, job, index)));
+      end
+    end
+    if (tile > 0 && index == job.tile_start[tile]) begin
+      void'(job.bounded_window(index, job.tiles[tile - 1], 0, other));
+      if (other !== expected) boundary_windows++;
+    end
+    if (tile + 1 < job.tiles.size() && index >= job.tile_start[tile + 1] - 2) begin
+      void'(job.bounded_window(index, job.tiles[tile + 1], 0, other));
+      if (other !== expected) boundary_windows++;
+    end
+    if (x % WORD_POINTS >= 2 && index + WORD_POINTS < job.length()) begin
+      job.coordinates(index + WORD_POINTS, next_tile, next_x, next_y, next_z);
+      if (next_tile == tile && window_flags(job.tiles[tile], x, y, z) !== window_flags(job.tiles[tile], next_x, next_y, next_z)) begin
+        late_windows++;
+      end
+    end
+  endfunction
+
   function automatic void check_window(int pipe);
     job_stream job;
     window_t expected;
@@ -313,6 +383,7 @@
     if (tap_interior[pipe] !== expected.interior) begin
       fail($sformatf("%s: tap_interior %0d, expected %0d", describe(pipe, job, index), tap_interior[pipe], expected.interior));
     end
+    if (eco_tally) tally_window(pipe, job, index, expected);
     if (job == measured[pipe]) begin
       if (index == 0) measure_first[pipe] = cycle;
       if (index == job.length() - PRIME_POINTS - 1) measure_last[pipe] = cycle;
@@ -2027,6 +2098,151 @@
       final_checks();
     endtask
 
+    // ECO: FACES
+    // Every face, edge and corner, faces 1 to 4 points inside either edge of each axis,
+    // faces at 1 and 30 (and z 1 and 30) in a 32-plane tile, x_lo = 3 alone in a
+    // 32-plane tile, the row-end windows whose z+1 tap carries the x+4 point with a
+    // face on the row before the last, and a tile with no face, whose windows must
+    // equal the frozen design's.
+    task run_eco_faces();
+      noc.latency_min = 20;
+      noc.latency_max = 200;
+      plan_tile(0, bounded_tile(0, 32, 0, 1, 30, 1, 30, 1, 30));
+      plan_tile(1, bounded_tile(1, 32, 0, 3, 31, 0, 31, 0, 31));
+      plan_tile(3, bounded_tile(2, 32, 1, 0, 31, 0, 31, 0, 31));
+      for (int corner = 0; corner < 8; corner++) plan_tile(corner / 4, corner_tile(corner, corner % 4 == 3));
+      plan_tile(2, bounded_tile(20, 9, 0, 6, 31, 0, 31, 0, 8));
+      plan_tile(2, bounded_tile(21, 9, 0, 0, 20, 0, 31, 0, 8));
+      plan_tile(2, bounded_tile(22, 9, 0, 0, 31, 12, 31, 0, 8));
+      plan_tile(2, bounded_tile(23, 9, 0, 0, 31, 0, 25, 0, 8));
+      plan_tile(2, bounded_tile(24, 10, 0, 0, 31, 0, 31, 5, 9));
+      plan_tile(2, bounded_tile(25, 10, 0, 0, 31, 0, 31, 0, 3));
+      plan_tile(2, bounded_tile(26, 9, 0, 0, 29, 0, 30, 0, 8));
+      plan_tile(2, bounded_tile(27, 9, 0, 0, 31, 0, 31, 0, 6));
+      plan_tile(2, bounded_tile(28, 12, 1, 2, 28, 3, 29, 4, 8));
+      eco_tally = 1;
+      feed();
+      wait_jobs_done();
+      eco_summary(32 * PLANE_POINTS, 0);
+      final_checks();
+    endtask
+
+    // Corner c has its x, y and z faces on the high side where bits 0, 1 and 2 of c
+    // are set. Over the eight corners each side of each axis takes the distances 1 to 4
+    // from its edge once.
+    function descriptor_t corner_tile(int corner, bit last);
+      int depth = 9;
+      int x_distance = corner / 2 % 4 + 1;
+      int y_distance = (corner % 2 + corner / 4 * 2) + 1;
+      int z_distance = corner % 4 + 1;
+      int x_lo = corner % 2 ? 0 : x_distance;
+      int x_hi = corner % 2 ? TILE_SIDE - 1 - x_distance : TILE_SIDE - 1;
+      int y_lo = corner / 2 % 2 ? 0 : y_distance;
+      int y_hi = corner / 2 % 2 ? TILE_SIDE - 1 - y_distance : TILE_SIDE - 1;
+      int z_lo = corner / 4 ? 0 : z_distance;
+      int z_hi = corner / 4 ? depth - 1 - z_distance : depth - 1;
+      return bounded_tile(10 + corner, depth, last, x_lo, x_hi, y_lo, y_hi, z_lo, z_hi);
+    endfunction
+
+    // ECO: BOUNDS FROM TILE TO TILE
+    // Consecutive tiles differ in bounds on every axis, in both orders and at depths 9,
+    // 12 and 1,023, so the last two windows of a tile and the first of the next are
+    // each checked with their own tile's bounds. Resets in mid-tile follow, each with
+    // new bounds on the first tile after it. The deep job measures the rate.
+    task run_eco_tiles();
+      real rate;
+      noc.latency_min = 100;
+      noc.latency_max = 500;
+      noc.request_percent = 85;
+      noc.return_percent = 85;
+      eco_tally = 1;
+      plan_tile(0, bounded_tile(30, 9, 0, 3, 31, 5, 31, 3, 8));
+      plan_tile(0, bounded_tile(31, 12, 1, 0, 29, 0, 30, 0, 9));
+      plan_tile(1, bounded_tile(32, 12, 0, 0, 29, 0, 30, 0, 9));
+      plan_tile(1, bounded_tile(33, 9, 1, 3, 31, 5, 31, 3, 8));
+      plan_tile(2, bounded_tile(34, 9, 0, 0, 31, 5, 31, 0, 8));
+      plan_tile(2, bounded_tile(35, 9, 0, 0, 31, 0, 31, 0, 8));
+      plan_tile(2, bounded_tile(36, 10, 0, 4, 27, 1, 30, 2, 7));
+      plan_tile(2, bounded_tile(37, 9, 1, 0, 31, 0, 31, 0, 8));
+      for (int k = 0; k < 3; k++) plan_tile(3, random_tile(38 + k, k == 2));
+      feed();
+      wait_jobs_done();
+      noc.request_percent = 100;
+      noc.return_percent = 100;
+
+      // rst_n in mid-tile, then other bounds
+      for (int p = 0; p < PIPES; p++) begin
+        plan_tile(p, random_tile(41 + 2 * p, 0));
+        plan_tile(p, random_tile(42 + 2 * p, 1));
+      end
+      feed();
+      wait_windows(longint'(random.range(2000, 6000)));
+      apply_rst_n(4);
+      for (int p = 0; p < PIPES; p++) plan_tile(p, random_tile(50 + p, p % 2));
+      feed();
+
+      // CTRL.RESET in mid-tile, then other bounds
+      wait_windows(longint'(random.range(1500, 4000)));
+      new_memory();
+      datapath_reset();
+      for (int p = 0; p < PIPES; p++) plan_tile(p, random_tile(54 + p, 1));
+      feed();
+      wait_jobs_done();
+
+      // depth 1,023 between two tiles of depth 9, pipe 0 alone
+      noc.latency_min = 40;
+      noc.latency_max = 560;
+      measure_jobs = 1;
+      plan_tile(0, bounded_tile(60, MIN_DEPTH, 0, 0, 28, 2, 31, 0, 6));
+      plan_tile(0, bounded_tile(61, MAX_DEPTH, 0, 2, 29, 4, 27, 3, 1009));
+      plan_tile(0, bounded_tile(62, MIN_DEPTH, 1, 1, 31, 0, 30, 2, 8));
+      plan_tile(0, bounded_tile(63, MIN_DEPTH, 1, 0, 31, 0, 31, 0, 8));
+      feed();
+      wait_jobs_done();
+      rate = steady_rate(0);
+      if (rate < 1.0) fail($sformatf("pipe 0 took %.4f points a cycle over the deep job, below one", rate));
+      eco_summary(0, 1);
+      final_checks();
+    endtask
+
+    // Each tile has its own area of memory, and rows start at changing offsets in their beats.
+    function descriptor_t bounded_tile(int number, int depth, bit last, int x_lo, int x_hi, int y_lo, int y_hi, int z_lo, int z_hi);
+      descriptor_t tile = '0;
+      tile.base = address_t'(64'h0000_4000_0000 + 64'h0400_0000 * number + 4 * (number % 16));
+      tile.row_pitch = 24'(2048 + 4 * (number % 3));
+      tile.plane_pitch = 32'(2048 * 64);
+      tile.depth = DEPTH_BITS'(depth);
+      tile.last = last;
+      tile.x_lo = 5'(x_lo);
+      tile.x_hi = 5'(x_hi);
+      tile.y_lo = 5'(y_lo);
+      tile.y_hi = 5'(y_hi);
+      tile.z_lo = 10'(z_lo);
+      tile.z_hi = 10'(z_hi);
+      return tile;
+    endfunction
+
+    // Bounds of the supported range: on each side no face, or a face strictly inside the tile.
+    function descriptor_t random_tile(int number, bit last);
+      int depth = random.range(MIN_DEPTH, 12);
+      int x_lo = random.chance(40) ? 0 : random.range(1, TILE_SIDE - 2);
+      int x_hi = random.chance(40) ? TILE_SIDE - 1 : random.range(max_of(x_lo, 1), TILE_SIDE - 2);
+      int y_lo = random.chance(40) ? 0 : random.range(1, TILE_SIDE - 2);
+      int y_hi = random.chance(40) ? TILE_SIDE - 1 : random.range(max_of(y_lo, 1), TILE_SIDE - 2);
+      int z_lo = random.chance(40) ? 0 : random.range(1, depth - 2);
+      int z_hi = random.chance(40) ? depth - 1 : random.range(max_of(z_lo, 1), depth - 2);
+      return bounded_tile(number, depth, last, x_lo, x_hi, y_lo, y_hi, z_lo, z_hi);
+    endfunction
+
+    task eco_summary(longint frozen_wanted, bit boundary_wanted);
+      $display("eco: %0d windows changed by the new rules, %0d checked against the frozen rules, %0d tile-boundary windows that depend on their bounds, %0d windows whose flags differ from the next group's",
+               rule_windows, frozen_windows, boundary_windows, late_windows);
+      if (rule_windows == 0) fail("no window was changed by the zero rule or the new interior rule");
+      if (late_windows == 0) fail("no window would show flags taken one group late");
+      if (frozen_windows < frozen_wanted) fail($sformatf("%0d windows of tiles with no face, expected %0d", frozen_windows, frozen_wanted));
+      if (boundary_wanted && boundary_windows == 0) fail("no tile-boundary window depends on its own tile's bounds");
+    endtask
+
   endclass
 
   // RUN
@@ -2052,6 +2268,8 @@
       "regs": cycle_limit = 130000;
       "model_release": cycle_limit = 50000;
       "model_resets": cycle_limit = 90000;
+      "eco_faces": cycle_limit = 120000;
+      "eco_tiles": cycle_limit = 1300000;
       default: cycle_limit = 1000;
     endcase
     software = new();
@@ -2069,6 +2287,8 @@
       "regs": software.run_regs();
       "model_release": software.run_model_release();
       "model_resets": software.run_model_resets();
+      "eco_faces": software.run_eco_faces();
+      "eco_tiles": software.run_eco_tiles();
       default: fail($sformatf("no test named %s", test));
     endcase
     finish_run();
