Runs
====

One row a run that reached a stage and was read. Slacks are at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty. Up to placement they are on placement parasitics with ideal clocks, and hold is at SS. From the clock tree on, clocks are propagated, hold is at FF, and parasitics are those of placement or of the global route. Area is standard cells only, without macros and tap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - p1
     - pipe
     - 74430f2
     - synthesis
     -
     -
     -
     -
     -
     - 17,232
     - 2,406
   * - p2
     - pipe
     - 74430f2
     - detailed placement failed
     -
     -
     -
     - n/a
     - n/a
     - 4,282 unplaced
     -
   * - p3
     - pipe
     - 74430f2
     - placement
     - -14.2
     - -163.0
     - +20.1
     - n/a
     - n/a
     -
     - 3,017
   * - p4
     - pipe
     - 74430f2
     - placement, chains stitched
     - -126.5
     - -1,118.7
     - +18.0
     - n/a
     - n/a
     -
     -
   * - p5
     - pipe
     - 40a8f86
     - placement, chains stitched
     - -14.0
     - -40.0
     - +17.3
     - n/a
     - n/a
     - 18,674
     - 2,881
   * - p6
     - pipe
     - 75ddf94
     - clock tree
     - +18.4
     - 0.0
     - +7.4
     - n/a
     - n/a
     - 22,652
     - 3,421
   * - p7
     - pipe
     - 75ddf94
     - global route, SRAM clocks on leaves
     - -52.8
     - -98.3
     - -6.4
     - 0
     - n/a
     - 22,672
     -
   * - p8
     - pipe
     - 75ddf94
     - global route
     - -5.9
     - -27.7
     - -10.0
     - 0
     - n/a
     - 22,765
     - 3,432
   * - p9
     - pipe
     - 75ddf94
     - detailed route, stopped at 40 minutes
     -
     -
     -
     - 0
     - 1,126 at stop
     - 22,765
     - 3,432
   * - p10
     - pipe
     - 4f62d59
     - detailed route, extracted
     - +15.4
     - 0.0
     - +1.3
     - 0
     - 0
     - 22,765
     - 
   * - p11
     - pipe
     - 5a6cfb2
     - detailed route, GDS, whole sign-off
     - +21.8
     - 0.0
     - -2.1
     - 0
     - 0 (2,196 at sign-off)
     - 22,680
     - 3,417
   * - p12
     - pipe
     - 5a6cfb2, flow f91600e
     - whole sign-off
     - +20.1
     - 0.0
     - +0.9
     - 0
     - 0
     - 22,689
     - 3,418
   * - p13
     - pipe
     - 5a6cfb2, flow f1b7f93
     - detailed route; ECO, extracted; whole sign-off
     - +23.9; +17.6; +17.8
     - 0.0; 0.0; 0.0
     - +0.6; +9.2; +9.2
     - 0
     - 0
     - 22,673 at global route
     - 3,432 at sign-off
   * - p14
     - pipe
     - 5a6cfb2, flow 5aaabc6
     - ECO, extracted; whole sign-off
     - +17.7; +17.6
     - 0.0; 0.0
     - +8.2; +8.2
     - 0
     - 0
     - 22,814 at sign-off
     - 3,432 at sign-off
   * - t1
     - top
     - 5e2c6e1
     - synthesis
     -
     -
     -
     -
     -
     - 29,127
     - 10,233
   * - t2
     - top
     - 5e2c6e1
     - placement
     - -370.9
     - -175,545.5
     - -10.8
     - n/a
     - n/a
     -
     -
   * - t3
     - top
     - 40a8f86
     - placement
     - 0.0 (worst +26.6)
     - 0.0
     - +14.9
     - n/a
     - n/a
     - 36,234
     - 6,571
   * - t4
     - top
     - 5a6cfb2
     - clock tree, stopped in hold repair
     - 
     - 
     - -598 before repair
     - n/a
     - n/a
     - 
     - 
   * - t5
     - top
     - 5a6cfb2
     - clock tree, legalization failed
     - 
     - 
     - 
     - n/a
     - n/a
     - 
     - 
   * - t6
     - top
     - 5a6cfb2
     - clock tree, legalization failed
     - 
     - 
     - 
     - n/a
     - n/a
     - 
     - 
   * - t7
     - top
     - 5a6cfb2
     - clock tree
     - -74.2
     - 
     - -168.3
     - n/a
     - n/a
     - 39,917
     - 
   * - t8
     - top
     - 5a6cfb2
     - clock tree; global route stopped with overflow
     - -54.7
     - -102.9
     - -70.6
     - not cleared
     - n/a
     - 39,779
     - 
   * - t9
     - top
     - 5a6cfb2, flow 513b43f
     - clock tree; global route stopped with overflow
     - -88.3
     - -148.4
     - -84.7
     - 12,944 after 2 iterations
     - n/a
     - 39,878
     - 
   * - t10
     - top
     - 5a6cfb2, flow 8593c95
     - clock tree; global route; detailed route, extracted, GDS
     - +25.5; -167.7; -162.8
     - 0.0; -10,517.8; -59,693.0
     - -71.7; -94.6; -147.5 (SS), -60.1 (FF)
     - 0
     - 0
     - 39,858; 41,585; 41,585
     - 
   * - t11
     - top
     - 5a6cfb2, flow f1b7f93
     - clock tree; global route; detailed route, extracted; ECO, extracted; whole sign-off
     - -48.9; -131.5; -285.0; -66.3; -12.2
     - -951.0; -2,361.4; -10,964.4; -957.7; 
     - -123.9; -81.4; -100.6; -55.3; -54.2 (FF), -158.1 (SS)
     - 0
     - 0
     - 40,277; 40,702; 40,702; 41,191; 
     - 7,333 at sign-off
   * - t12
     - top
     - 5a6cfb2, flow 18a271f
     - clock tree; global route; detailed route, extracted; ECO, extracted; whole sign-off
     - -54.9; -151.6; -299.9; -89.9; -59.8
     - -3,914.3; -5,880.4; -14,071.7; -2,930.1;
     - -186.2; -217.0; -220.4; -155.2; -2.7 (FF), -14.1 (SS)
     - 0
     - 0
     - 40,096 at the tree
     - 7,375 at sign-off
   * - t13
     - top
     - 5a6cfb2, flow b9f658a
     - clock tree; global route; detailed route, extracted; ECO, extracted; whole sign-off
     - -94.3; +0.2; -86.6; -99.9; -30.8
     - -9,958.2; 0.0; -1,167.3; -1,824.2;
     - -225.5; -266.6; -279.9; -226.0; -14.6 (FF), -35.3 (SS)
     - 0
     - 0
     - 44,332 at the end
     - 7,683 at sign-off
   * - t14
     - top
     - d9379df, flow bfd3d40 to d472fc7
     - clock tree; global route; detailed route, extracted; ECO first round, extracted
     - -35.5; -30.8; -82.4; -63.8
     - -70.4; -30.8; -702.8; -638.8
     - -210.3; -242.6; -272.0; -216.6
     - 0
     - 0
     - 42,718 at global route
     - 
   * - p15 trial
     - pipe
     - 5a6cfb2, flow 9dbf07f with the pipe settings of T10
     - clock tree; global route; detailed route, extracted
     - +23.9; +8.6; +23.1
     - 0.0; 0.0; 0.0
     - +8.4; +0.8; -1.2
     - 
     - 0
     - 21,794 at the tree
     - 
   * - p15
     - pipe
     - d9379df, flow 4897e0f
     - clock tree; global route; detailed route, extracted; ECO, extracted; whole sign-off
     - +23.9; +8.6; +23.1; +22.0; +22.2
     - 0.0; 0.0; 0.0; 0.0; 0.0
     - +8.4; +0.8; -1.2; +7.0; +7.0
     - 0
     - 0
     - 22,128 at global route
     - 3,371 at sign-off
   * - t15
     - top
     - d9379df, flow 243cb40
     - clock tree; global route; detailed route, extracted; ECO, extracted; flat, func SS
     - +21.2; +40.9; -0.4; -61.7; -105.5
     - 0.0; 0.0; -0.4; -61.7; -219.9
     - -286.3; -294.6; -323.2; -278.2; -126.4 (SS)
     - 0
     - 0
     - 41,730 at global route
     - 
   * - p16
     - pipe
     - d9379df, flow 7076ad6
     - clock tree; global route; detailed route, extracted; ECO, extracted; whole sign-off
     - +23.9; -1.9; -6.1; -1.7; -3.2
     - 0.0; -4.3; -148.0; -10.1; -48.0
     - +8.4; -5.2; -5.9; -8.2; -8.2
     - 0
     - 0
     - 22,118 at global route
     - 3,388 at sign-off
   * - t16
     - top
     - d9379df, flow f82736a
     - clock tree; global route; detailed route, extracted; ECO, extracted; flat, func SS
     - -16.6; +40.9; +10.3; +9.5; +8.7
     - -271.3; 0.0; 0.0; 0.0; 0.0
     - -48.5; -49.3; -32.7; -15.8; -62.0 (SS)
     - 0
     - 0
     - 42,354 at global route
     - 
   * - p17
     - pipe
     - d9379df, flow bca8c58
     - clock tree; global route; detailed route, extracted; ECO, extracted; whole sign-off
     - +24.4; -8.9; -0.7; +21.0; +21.0
     - 0.0; -18.0; -0.7; 0.0; 0.0
     - +7.9; +2.8; -14.0; +5.3; +5.3
     - 0
     - 0
     - 22,811 at global route
     - 3,431 at sign-off
   * - t17
     - top
     - d9379df, flow bca8c58
     - clock tree; global route; detailed route, extracted; ECO, extracted; flat, func SS
     - -15.7; +41.0; +29.4; +5.2; +3.6
     - -103.0; 0.0; 0.0; 0.0; 0.0
     - -213.3; -220.5; -240.8; -165.6; -11.3 (SS)
     - 0
     - 0
     - 42,595 at global route
     - 
   * - t18
     - top
     - d9379df, flow 3e29bfe
     - t17 to its ECO stage; fix stage, extracted; whole sign-off; flat, func SS
     - +6.1; +6.1; +4.4
     - 0.0; 0.0; 0.0
     - -164.2; -15.7 (SS); -11.8 (SS)
     - 0
     - 0
     - 42,595 at global route (t17), two cells added
     - 
   * - t18, late change
     - top
     - d9379df with the late change's patches, flow 3e29bfe
     - top of t18 on the late change's pipe; whole sign-off (``ssb_top_eco``)
     - +6.1
     - 0.0
     - -15.7 (SS)
     - 0
     - 0
     - 42,853 at sign-off
     - 7,496 at sign-off

The top's runs time each pipe through the pipe's SS timing view from run p5 (or the placed pipe of its day), so their slack leaves out paths inside the pipes. The commit column names the RTL of each run. The flow scripts of runs before 40a8f86 were working copies that were not committed in that form. The records are Pipe, first synthesis (p1), Pipe placement (p2 to p5), Pipe clock tree and routing (p6 to p9), Pipe routing to GDS (p10 to p12), Pipe grid and ECO stage (p13), Top placement (t1 to t3), Top clock tree (t4 to t10), Top run t11, Top grid drop (the grid-only drop at the floorplan) and Pipe run p14 and top run t12, Top run t13, Top run t14 (with the p15 trial), and Pipe run p15 and top run t15, Pipe run p16 and top run t16, Pipe run p17 and top run t17, and Top run t18 (with the top on the late change's pipe). Input rate over row alignments measures the input rate of a job where the row alignment changes. Bench faults records the bench on planted faults of the register block's write channel. Release runs records the runs with the release bars, the run of ``make signoff`` from a clean checkout, and the rebuild of p18 and t19 on a replaced machine with its scan and slack runs. From p10 on, slacks are on extracted parasitics where the stage says so, and p12's are sign-off's. Runs t4 to t10 time the pipes through their final views of p11 or p12, and t11 through those of p13, t12 and t13 through those of p14, t15 through those of p15, t16 through those of p16, and t17 through those of p17. The flow's hold of t17 at FF (-165.6 ps at the ECO stage) and of t18's fix stage (-164.2 ps, SS, TT and FF loaded together) is the same false reading on crossings into the register clock. The pipe of p14 was built again from the checkout for t13 and gave the same sign-off figures. The flow's hold at FF in t12 reads paths into the register clock some 200 ps too pessimistic, because OpenSTA gives the divided clock the slow corner's latency up to its divider when both corners are loaded. Sign-off, one corner at a time, reads -2.7 ps. The ECO stage's column in t11 (-66.3 ps) is the register domain's 2 ns paths. The ``clk`` paths read -12.4 ps there.
