Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding below came with a failing case. A second reading of the plan added S1 to S4. The first full pass (pipe run p14, top run t13) was read again from its run records, pending list, constraints and layout pictures, which added P1 to P6. The revised plan (sections Clock latency and the west ports, and Late change) was then read by a reader who had no part in it, which added E1 to E5. No flow was run for these two reviews. The last column names the bench run, assertion or flow run that covers the case. Bench runs are named by their plusargs (``test=NAME``) and assertions by the unit that holds them.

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
     - the ECO bench cases of E1 and E2: planned, not yet run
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
   * - P1
     - In run t13 the top's port registers were clocked about 660 ps after the ``clk`` pin at SS. A port path gets no reconvergence credit, so about 0.2 L (132 ps) of the 162 ps that ``rst_n`` and ``clk_reg_phase`` keep after uncertainty went to derates, and ``rst_n`` missed setup (-30.8 ps) and hold (-35.3 ps) together. The plan then asked the integration for a minimum input delay, which the requirements do not give.
     - high
     - A clock latency budget of about 400 ps at SS, with the west window derived in the plan (section Clock latency and the west ports), and the trees rebuilt to it. ``rst_n`` enters one capture register beside its pin. The minimum budget of the west ports stays 0 ps.
     - insertion per pipe and corner in the top run record, and the top's and flat timing of ``rst_n`` and ``clk_reg_phase``: planned, not yet run (run t13 fails both, listed in ``signoff/pending``)
   * - P2
     - In flat timing of run t13 the four pipes' tap registers spread 50.4 ps at SS, 58.8 ps at TT and 65.3 ps at FF against 50 ps. The trunk to each pipe differs in wire, and BUFx4 chains tuned at SS make up the difference at SS alone.
     - medium
     - Matched paths from the west pin to the four pipe clock pins, with equal wire and stages, split at the middle of the pipe row.
     - flat tap-register spread at SS, TT and FF (``make flat-timing``): fails on run t13, the matched trunk is not built yet
   * - P3
     - The early gate lead aimed the return gate's 520 registers 40 ps ahead of the mean. The tree step read them 29.4 ps early and sign-off 120.4 ps early, and the difference was not traced. The gate's enable comes from ``noc_rsp_valid`` and missed by 22.0 ps.
     - medium
     - The 90 ps between the tree step and sign-off is traced, and the gate stays at the mean with the other registers.
     - the top's ``clocks`` and ``slack`` checks: fail on run t13, not yet run on a rebuilt tree
   * - P4
     - In the slot trees of run t13 one BUFx16f drives 16 or 17 leaf buffers over 72 by 24 um, routed to 51 fF and some 5.3 kohm. The leaf inputs read up to 508 ps of slew and the slot register clock pins 158.7 ps at TT.
     - medium
     - A bound on fanout and on wire length at every level of every tree, gated subtrees included, and clock nets on M5 and above under a non-default rule.
     - the top's ``electrical`` and ``clocks`` checks: fail on run t13, not yet run on a rebuilt tree
   * - P5
     - The command's own analysis called control mutant 105 not equivalent at frame 4,099. The mutants record takes that trace's inputs to be outside the interface rules, but this was not checked.
     - low
     - Replay the trace and name the interface rule that its inputs break, or turn it into a test.
     - the pipe's ``mutants`` check and the record Pipe mutants: the trace was rebuilt and replayed in a scratch harness (not kept in the repository) on the command's flattened mutant file. Its inputs are legal apart from a one-cycle reset, and the difference stays on the line-lane clock gate of plane bank 4, reaching no port or macro pin in seven runs of up to 63,578 cycles, so no directed test on it is proposed. The analysis' own model was not rebuilt, and the check stays open at 13 of 20
   * - P6
     - A build from an empty folder took 4 h 1 min for p14 and t13 and the top's sign-off about 95 minutes, so a release run of ``make signoff`` from a clean checkout takes about six hours of an eight-hour working session.
     - medium
     - The pipe's sign-off runs beside the top's build, thread counts are pinned, and the release run's wall time is recorded, below five hours.
     - not met. ``make signoff`` runs the pipe's and the late change's pipe runs beside the top's build and the top's run beside our own scripts (checked with ``make -n`` only); from the last runs' stage times it takes near 10 h, more than a session. The release run is not made (README, Open)
   * - E1
     - An interior tile has x_lo = 0. Its window at x = 2 has taps at x = -1 and -2, which lie inside the volume but outside the tile. Compared with x_lo as a face, they were zeroed and the new rule raised ``tap_interior``, in about 18,900 halo windows of a 32-plane tile. Read the other way, a face on the tile's edge got no zeros.
     - high
     - A bound on the tile's edge means that the volume goes on, and a face lies strictly inside its tile (1 to 30 for x and y, 1 to D-2 for z).
     - ``test=eco_faces``: a 32-plane tile with no face, whose windows are also checked against the frozen rules, and a 32-plane tile with faces at 1 and 30 on each axis
   * - E2
     - With x_hi = 29 and y_hi = 31 taken as a face, the window at (29, 31, z) had every tap outside the volume zeroed and was raised interior, although its z+1 tap carries the x+4 point. That came to 48 windows of a 32-plane tile.
     - high
     - E1's rule keeps faces off row 31, and the specification states that the four windows of each plane at x = 28 to 31, y = 31 are never interior.
     - ``test=eco_faces``: a tile with x_hi = 29 and y_hi = 30 and a tile whose only face is z_hi = 6, with all 800 bits of every window checked
   * - E3
     - The outside flags are registered a cycle ahead of the output register, while the output copy still holds the old tile's bounds, so the first window of each tile was masked with its predecessor's bounds (288 wrong bits when y_lo goes from 5 to 0).
     - high
     - Withdrawn after case L2. The flag stage keeps no copy of the bounds and reads the output copy in the select cycle, which already holds the new tile's bounds when that tile's first flags are formed.
     - ``test=eco_tiles``: different bounds on consecutive tiles on every axis, with every window checked, each tile's first window and the last two of the tile before included
   * - E4
     - With ``rst_n`` read only by its capture register, the phase register can no longer see the pin a cycle ahead, and ``clk_reg_phase`` showed two pulses for one ``clk_reg`` edge on half of all releases.
     - high
     - The re-phase moves one cycle later and reads the capture register's second stage. The interface note states the new cycle.
     - the bench's per-cycle check of ``clk_reg_phase`` through ``rst_n`` releases at each divider phase: the bench already fails on two high cycles in a row and on a pattern after a release that differs from the first release's, and its run on the revised reset RTL is planned, not yet run
   * - E5
     - Yosys and ABC name and map combinational cells afresh, so a patched crossbar synthesized whole differs from the signed netlist almost everywhere: some 2,700 cells instead of about 1,000, the old crossbar left dead beside the new one, and every chain restitched by a fresh scan insertion.
     - high
     - The new logic is one module, synthesized alone and inserted by a script that finds the output registers' D pins by query. Its flops are stitched into a chain, and equivalence is proved against the patched RTL.
     - the ECO sign-off's ``frozen`` and ``equiv`` checks and the scan shift simulation through every chain of the ECO netlist: planned, not yet run (no ECO configuration exists yet)

Review of the late change
-------------------------

The late change was read before its patch was written, from the requirements, the interface note (section Late change), the plan (section Late change) and the frozen RTL, by a reader who had no part in its design. No flow was run. The frozen pipe was simulated in a scratch testbench outside the repository (Icarus and Verilator), and the planned flag stage was modelled on its logged group, z count and descriptor registers. Run A sent tiles of depth 9 (no face), 9 (x_lo = 3, y_lo = 5, z_lo = 3) and 12 (x_hi = 29, y_hi = 30, z_hi = 9, last), and all 30,720 windows were compared with the zero rule and the interior rule. Run B repeated A with 37 idle input cycles after each tile. Run C sent a tile of depth 1,023 with a face on all six sides followed by one of depth 9, a job cut by ``rst_n`` after 5,000 points, and a job of depths 9 and 12, and compared the first and last two planes of each tile and every 53rd other window. Below, T is the cycle in which the next group is committed, which is slot 3 of the group in flight when groups run back to back. The four windows of a group have their flags formed in T-1 (its select cycle), T, T+1 and T+2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The flags are formed from ``group_word`` and ``group_z``, which take the next group's values at the end of T. Windows 2 and 3 of every group followed back to back are then flagged at the next group's position. With x_lo = 3 as the only face of a 32-plane tile, the window at (2, 10, 10) is flagged as (6, 10, 10) and only tap 8 reads zero instead of taps 0 and 5 to 24 (640 wrong bits), and (3, 10, 10) is flagged as (7, 10, 10), so taps 5 to 8 are not zeroed. At a row end (30, y, z) is flagged as (2, y+1, z). ``tap_interior`` goes wrong in the same way without any face. In an interior tile of 32 planes the windows at x = 2, 3, 26 and 27 of rows and planes 4 to 27 get the next group's answer, which is 2,304 windows (for example (27, 10, 10), taken as (31, 10, 10), goes low). Run A had 3,202 windows with wrong zero flags and 928 with a wrong ``tap_interior``, and runs B and C showed the same fault.
     - high
     - The position (``group_word``, ``group_z``) and the bounds are captured for the flag stage in the select cycle, as the frozen ``interior_q`` already does, and the window's place counts from there. Another way is to form the flags of all four windows in the select cycle and shift them out with the window. Modelled this way, runs A, B and C had no wrong flag and no wrong ``tap_interior``.
     - ``test=eco_faces``: groups back to back, faces 1 to 4 points inside either edge of each axis, x_lo = 3 alone and a tile with no face (both 32 planes), all 800 bits and ``tap_interior`` of every window checked. The run fails if no window at x = 2 or 3 of a group would be flagged differently at the next group's position.
   * - L2
     - Case E3 does not hold for the frozen RTL, and its fix breaks the last windows of a tile. ``desc_load`` is high in T+1, so the output copy holds the new tile's bounds from T+2, one cycle before the new tile's first flag is formed in T+3. A bound copy loaded one window ahead of the output copy holds the new bounds from T+1, so the old tile's windows (30, 31, D-1) and (31, 31, D-1) are flagged with the new tile's bounds. Read in each flag cycle, the output copy does the same to (31, 31, D-1). In run A the 9-plane tile with x_lo = 3, y_lo = 5 and z_lo = 3 is followed by one with x_hi = 29, y_hi = 30 and z_hi = 9. Its windows (30, 31, 8) and (31, 31, 8) had every tap zeroed (1,600 bits), although none of their taps lies outside their own tile's volume.
     - high
     - The flag stage keeps no bound copy of its own. It takes the output copy's bounds and depth in the select cycle together with the position of L1. Both are then its own tile's values for every window, the first window of a tile included. The plan's E3 fix is withdrawn.
     - ``test=eco_tiles``: the tiles of the case above in both orders (depths 9 and 12), E3's y_lo going from 5 to 0, and a job of depths 9, 1,023 and 9 with different bounds on every axis, all windows checked. The run fails if none of the tile-boundary windows depends on its own tile's bounds.
   * - L3
     - The port table of the interface note still gives ``tap_interior`` as "every tap of the window lies inside the tile and inside the volume", and section Late change keeps everything else in the note as it stands. With x_lo = 3 the window at (3, 10, 10) of a 32-plane tile has taps at x = 2 to -1 outside the volume, so the port table gives low. Section Interior windows gives high.
     - low
     - The late change also replaces the meaning in the port table, which then refers to section Interior windows.
     - ``test=eco_faces``: x_lo = 3 in a 32-plane tile, ``tap_interior`` checked in every window

These case classes were also worked and showed no fault once the position and the bounds are captured at the select cycle:

- the zero rule and the interior table, checked against their definitions for each face, edge and corner and for every supported x bound pair and z bound pair at depths 9, 10, 12 and 32
- faces 1 to 4 points inside either edge, the examples of the interface note, and the z+1 tap of the windows at x = 28 to 31, y = 31
- the z bounds against depth, the first tile after ``rst_n`` and after CTRL.RESET (both reach the pipes as one datapath reset), and tiles of depth 9 and 1,023 in flight together
- the six- and seven-cycle latencies, because the mask adds no stage

Shift mode and the output register's D path were read and not run, since no ECO netlist exists. The mask sits on the functional D pin and its flags come from a register, so neither path gains a stage. The slack of the lane path with the added gate and the scan path through the masked registers still have to be measured on the ECO database.
