Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding below came with a failing case. A second reading of the plan added S1 to S4. The last column names the bench run, assertion or flow run that covers the case. Bench runs are named by their plusargs (``test=NAME``) and assertions by the unit that holds them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the line-feed read in slot 2, the y+4 tap of point 0 reached the output register two cycles after the other 24 taps, and the word overwrote the window word still shifting in the same lane.
     - high
     - Two lanes a bank. The center bank reads w+1 in slot 0 for the x+4 feed, the line feed reads w+32 in the commit cycle before the group and is held one stage. The next plane's third word in a plane's last group is dropped, and the z+1 tap of those four halo windows carries the x+4 point.
     - bank access assertions in ``ssb_plane_bank``, ``ssb_seq`` and ``ssb_line_buffer``, all 800 bits of every window checked in every run, row, plane and tile wraps in ``test=depths``
   * - R2
     - Counted from the earliest read of a group the path already took seven cycles, so the reserved repeater stage made eight.
     - medium
     - Exactly seven cycles for the line-feed word and six for the others, no reserve. The lane to output register path is a hard single-cycle target.
     - latency assertions in ``ssb_pipe`` in every run, placed slack of the lane paths (run p5), signed slack not run yet
   * - R3
     - A depth-12 tile followed by a depth-32 tile: with one descriptor latch, 2,304 windows of the first were flagged interior with z taps from the second.
     - high
     - Fill and output descriptor copies in the pipe, a two-entry queue a pipe at the top, depth 9 to 1,023.
     - ``test=depths`` (9 and a deeper tile back to back in both orders, differing bounds)
   * - R4
     - Tiles stepped by 24 points start every second row at byte 96 and touch three beats. A beat-per-half-row unpack gave wrong points and 256 tags covered only about 680 cycles.
     - medium
     - The request generator fetches every beat a row touches, the distributor drops the points outside the row, and the round-trip bound is stated per alignment.
     - ``test=align``, ``test=workload`` with every row unaligned
   * - R5
     - After a reset with about 250 reads in flight, the request generator restarted at tag 0 and an old return was taken as new data.
     - high
     - ``rst_n`` is asserted with the NoC read channel's reset. CTRL.RESET stops requests and waits for every tag in use before it clears the datapath.
     - ``make model`` (message and pipeline models with resets), ``test=ctrl_reset`` with 256 reads outstanding, ``test=model_resets``
   * - R6
     - The pipe could not tell a finished job from a late beat. Draining into a late tile read unwritten words with ``tap_valid`` high, and waiting at a job's end left 4,096 windows inside.
     - high
     - ``desc_last``, four zero planes after a last tile only, ``in_ready`` low while they are written.
     - ``test=gaps`` and ``test=jobs`` (long gaps inside and between tiles, back-to-back jobs)
   * - R7
     - A one-cycle pop launched at the wrong ``clk`` edge was lost before the register domain sampled it, and a ``clk_reg`` strobe acted twice in the ``clk`` domain.
     - high
     - Only held levels and phase-enabled events cross. Queue pointers, counters and sticky bits live in the ``clk`` domain.
     - ``test=crossings`` (each transfer in both ``clk`` phases, each reset in each cycle of a pending transfer)
   * - R8
     - ``rst_n`` alone cleared a pending write response while the master stayed out of reset and waited forever.
     - medium
     - The divider runs through every reset, ``rst_n`` is asserted with the master's reset, and each reset's effect on a transfer in flight is specified.
     - ``test=resets`` (each reset alone and together, at minimum length, an access in the first cycle after)
   * - R9
     - The register clock's phase depended on the count of cycles after reset, and inputs had 170 ps where sign-off timed 1,170.
     - medium
     - ``clk_reg_phase`` at the west edge and one re-phase at ``rst_n`` release.
     - the bench master aligns to ``clk_reg_phase`` in every run, ``func`` timing of the AXI4-Lite ports at 800 ps
   * - R10
     - With one source point a bump, the top's static drop read about 2.4% against its 2.0% share.
     - medium
     - Each bump is given as the points on the M9 straps under its pad, straps of about 1.6 um, and a grid-only drop at the first top floorplan.
     - the grid-only drop at the top floorplan (``make grid-drop-top``, record Top grid drop): 1.69% on VDD and 1.97% on VSS with each pipe's power spread over its pins, 7.34% and 6.86% with it fed at the pipe's centre line as the ``ir`` check feeds it; the top's ``ir`` check (fails: 7.79% on VDD in run t11, listed in ``signoff/pending``)
   * - R11
     - With the pipe's clock pin balanced to the top's registers, the pipe's output registers clocked about 200 ps late, and the tap path came to 380 ps against 320.
     - high
     - The top's tree reaches each pipe's clock pin early by the insertion that the pipe's view gives. The budget is split 150 ps in the pipe and 170 ps at the top, with views written one corner a session without a driving cell on ``clk``.
     - top clock tree t11 (pipes' registers at about 663 to 678 ps against the top's mean of 651.5 ps at SS); the top sign-off of run t11 (every tap output meets setup through the pipe views; only the clk_reg_phase output misses) and its flat timing (tap registers within 42.9 ps of their mean)
   * - R12
     - Two banks a channel with their lanes and hold buffers filled about 60% of a 7 um channel before halos.
     - medium
     - Channels of 10 um, ``ssb_fill`` out of the channels, channel density counted before the outline is fixed.
     - floorplan check in CI (channel widths, halos, blockage densities), placed pipe p5
   * - S1
     - Release in global request order: four pipes one point past a 64-byte boundary, two beats of buffer a pipe, and a round of 60 cycles for 32 points, or 0.53 points a cycle.
     - high
     - A ring of 64 tags a pipe, released in that pipe's order independently of the others, and three beats of distributor buffer a pipe.
     - ``test=workload`` (every row unaligned, throughput figure), ``test=align``
   * - S2
     - After the late change, ``tap_interior`` as planned stays low for every window with a zeroed tap, so results at the volume faces are dropped.
     - medium
     - Part of the late change: high when the center is inside the volume and every tap inside the volume is also inside the tile.
     - not built yet, an ECO case at each face
   * - S3
     - ``desc_last`` on the job's last tile only: with five tiles over four pipes, three pipes wait forever for input to push out their last four planes.
     - high
     - ``desc_last`` marks the last tile of the job in each pipe's own queue, so every pipe that the job uses gets one.
     - ``test=gaps`` (five tiles over four pipes)
   * - S4
     - With an idle group before it, a group's line-feed read had no slot, or was made early and held, which broke the seven-cycle limit.
     - medium
     - A group is committed in the cycle before its slot 0 and its line-feed read is issued in that cycle, whether that is slot 3 of the previous group or an idle cycle.
     - latency assertions in ``ssb_pipe`` with input gaps in ``test=gaps`` and ``test=jobs``
