Pipe run p15 and top run t15
============================

Run p15 built the pipe from synthesis with the clock-tree settings of commit 4ee606a (SLVT clock buffers, the clock gates on a feed of their own), and run t15 built the top on it from its floorplan with the reorder buffer's banks in the right order (commit df8eac0). The RTL is that of commit d9379df at both levels. Slacks are at SS for setup and at FF for hold unless said otherwise. The flow's figures are read with SS and FF loaded together, and sign-off's one corner at a time.

Pipe p15
--------

The tree of the trial through detailed routing was built again by make and gave the same insertion. Read on the final database with its SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - Register clock pins (4,177, SRAMs apart)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - p14, mean
     - 282.1
     -
     - 177.4
   * - p15, mean (min to max)
     - 220.6 (193.3 to 243.2)
     - 171.5 (146.1 to 192.1)
     - 146.5 (122.1 to 166.0)
   * - p15, plane bank SRAM clock pins, mean
     - 227.4
     - 177.8
     - 152.4

The SRAM clock pins now sit 7 ps after the registers' mean, against 55 ps before.

The ECO stage's first version rerouted only the changed nets and their row neighbours (commit a400501). On p15's routed database (134 cells changed, 1,065 nets) the router stopped on ``DRT-1231`` at the scan-enable pin of an untouched flop in its first two attempts, each after a pass over the whole block, and its third attempt ended at 1,356 violations that fourteen iterations did not reduce. Global route then crashed in ``end_incremental`` (signal 11). The stage was put back to the whole-block route of p14 (commit 243cb40) and built the pipe in 29 minutes with 0 violations.

Sign-off (``signoff run -j 4 signoff/ssb_pipe.toml --record``, 30 minutes):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 718 s
         fail slew/func/SS: 16 pins over; worst tap_data[186]$_DFF_P_/SE 0.3288 ns (at most 0.32)
         fail slew/func/FF: 53 pins over; worst tap_data[186]$_DFF_P_/SE 0.3565 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed, 812 s
         fail drop/VDD: 1.0196 % (at most 1), 7.14 mV at clkbuf_0_plane[3].u_bank.u_z_gate.gated_clk (90.18, 70.47)
   SIGNOFF FAIL ssb_pipe (not signed off): 25 passed; failed: ir, electrical; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - p14
     - p15
   * - Setup, sign-off (ps)
     - +17.6
     - +22.2
   * - Hold, sign-off (ps)
     - +8.2
     - +7.0
   * - Cell area (um2)
     - 3,431.9
     - 3,370.8
   * - Power (mW)
     - 95.7
     - 96.2
   * - VDD drop
     - 0.933%
     - 1.020% (limit 1%)
   * - Slew misses
     - none
     - 16 pins at SS, 53 at FF

Both misses are new. The slews are the scan-enable pins of 82 tap registers on one net, ``net7815``, which a BUFx24 (``wire7816``) drives with 110 fF. Its input slew is 11 ps, and the table of a BUFx24 at FF gives about 50 ps at that load, so the 356 ps come from the net's wire and its reduction, not from the cell. The buffer is not in the detailed-route database: the ECO stage's slew repair put it in, and that repair judges the nets that it builds without parasitics (``EST-0027``). The flow's reports never showed these pins, since they read them with ``scan_en`` held at 0. The pipe has no fanout bound (the top's is 24, set at placement only). The drop's hot spot lies in the middle band among the plane banks' gated roots, where the clock gates' delay stages and root buffers are now SLVT. Neither miss is repaired in this run: a change to the pipe's database would rebuild the top, which was being built on it.

Top t15
-------

Run t14's ECO stage left logic pins up to 403 ps over the slew limit. Traced on its database, every such net lay in or around the 10 um channel between the reorder buffer's banks: 1,461 cells (480 return registers, 74 clock buffers, 7 clock gates) filled the channel, and their nets left it only over the banks, with 41 to 52 fF of wire on drivers of fanout 9 to 21. The floorplan had placed the banks in name order, so the high half's bank stood west, beside the low half's return pins, and every return bit crossed both banks. Run t15 puts the low half's bank west and keeps the channel empty with a soft placement blockage. A hard blockage, tried first on t14's netlist, left 46 repair buffers on nets across both banks that the legalizer could not move out (``DPL-0036``).

.. list-table::
   :header-rows: 1

   * - Stage
     - t14
     - t15
   * - Placement: slew misses before repair, first and second pass
     - 420, 158
     - 312, 126
   * - Tree: register clock mean at SS (ps)
     - 595.1
     - 527.2
   * - Tree: pipe clock pins (ps)
     - 326.0 to 327.3
     - 324.1 to 325.4
   * - Tree: hold buffers inserted
     - 0 (stopped on a false miss)
     - 1,480
   * - Global route: setup WNS / TNS (ps)
     - -30.8 / -30.8
     - +40.9 / 0.0
   * - Global route: hold buffers inserted
     - 0
     - 82
   * - Global route: slew misses in the report
     - 195 lines
     - 0

At global route the only hold misses left are ``reset_west`` (-69.7 ps at SS, -44.0 ps at FF), which the ECO stage takes with delay stages while its setup keeps 30 ps, and the register clock's scan inputs, which read about 200 ps too late at FF with both corners loaded.

Detailed routing took 50 minutes on 12 threads and ended with 0 violations. Extracted, with SS and FF loaded together:

.. code-block:: text

   max_delay/setup group clk
   queue_desc[328]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1408.0 1408.4   -0.4 (VIOLATED)
   min_delay/hold group clk (SS)
   reset_west$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  537.0  488.8  -48.2 (VIOLATED)
   min_delay/hold group clk (FF)
   u_pipe1/in_data[31] (ssb_pipe)        400.3  340.2  -60.1 (VIOLATED)
   tns max -0.4

.. list-table::
   :header-rows: 1

   * - After detailed routing, extracted
     - t14
     - t15
   * - Setup WNS / TNS (ps)
     - -82.4 / -702.8
     - -0.4 / -0.4
   * - Hold, ``clk`` (ps)
     - -33.6 at SS (slot registers)
     - -48.2 at SS (``reset_west``), -60.1 at FF (pipe 1's input pins)
   * - Slew misses in the report
     - 110 lines, up to 639.7 ps
     - 18, up to 401.2 ps

The register clock's scan inputs read some 200 ps to 320 ps of hold at FF in the flow, the false misses of the divided clock with both corners loaded.

West window
-----------

The ECO stage's first round gave ``reset_west`` one delay stage:

.. code-block:: text

   eco: reset_west$_DFF_P_/D after 1 delay stages, setup 19.3 ps, hold -21.3 ps

Setup and hold sum to -2.0 ps, so no delay in front of the register closes the window at this latency. The sum is the 200 ps between the port's budgets, less the uncertainties (38 ps), the register's setup and hold times and the derates of two clock paths near 530 ps (about 0.2 L), so each 10 ps off L gains about 2 ps. With 10 ps of margin on each side the window needs L some 100 ps lower, or a capture register with smaller setup and hold times. It stays open in this run.

ECO stage
---------

The first round repaired slew on 18 nets, inserted 464 hold buffers and 106 more in the test-mode pass, and routed the whole block again in 20 minutes (t14: some 80) with 0 violations. Extracted:

.. code-block:: text

   max_delay/setup group clk
   u_rob.u_return_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1247.6 1309.3  -61.7 (VIOLATED)
   u_reqgen.entry_base[133]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1395.8 1381.5   14.3 (MET)
   min_delay/hold group clk (SS)
   reset_west$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  536.9  515.8  -21.0 (VIOLATED)
   min_delay/hold group clk (FF)
   u_pipe0/in_start (ssb_pipe)           422.7  401.7  -21.1 (VIOLATED)
   u_pipe0/desc_x_lo[1] (ssb_pipe)       408.6  399.5   -9.1 (VIOLATED)
   tns max -61.7

One endpoint misses setup: the return gate's enable, which the detailed route had at no miss. The gate's enable is timed against the gate's own clock pin, well ahead of the registers, and ``noc_rsp_valid`` reaches it with 450 ps of input delay, so hold buffers that the repair puts on the shared part of that input's fan-out land on it. Six pins remain over the slew limit, five of them outputs of hold buffers inserted in this round (up to 510.8 ps), whose new nets the repair judged without parasitics.

The second round repaired slew on the new extraction, rerouted 20 nets with 0 violations, and left no pin over the slew limit in the flow's report. Setup and hold stayed as after the first round. The final stage and the GDS followed (``make gds-top`` ended with rc 0 after 186 minutes, the top's stages from the floorplan on).

Flat timing
-----------

``FLAT_VIEWS=flat FLAT_JOBS=3 make flat-timing`` on t15 with p15 in all four instances (4 minutes), one corner a session:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Tap registers, worst from the mean (ps), over 50 ps
   * - func SS
     - -105.5 (``noc_rsp_valid`` to the return gate's enable)
     - -126.4
     - 54.7, 2
   * - func TT
     - +1.0
     - -94.8
     - 61.4, 2
   * - func FF
     - +13.9
     - -78.3
     - 65.9, 97
   * - shift SS
     - 
     - -70.2
     - 
   * - shift FF
     - 
     - -36.2
     - 

The worst hold path at every corner in ``func`` lies inside the register clock's domain (``u_axil_regs.stray_count[7]`` to ``s_axi_rdata[7]``). With one corner loaded these misses are real. Since commit a805bdc the tree, global-route and ECO stages leave every data pin of the register clock out of hold repair, because with both corners loaded they read some 200 ps too late at FF. That also leaves out the real misses, which t13's stages had repaired. The register clock's hold has to be repaired in a session with one corner loaded. The setup miss is the return gate's enable of the ECO stage, larger here because the flat view carries the pipes' own clock paths.

Late change on p15
------------------

``make eco-layout-pipe`` on p15's final database inserted 1,479 cells and removed 176. The incremental route stopped on ``DRT-1231``, and the whole block routed again ended at 719 violations (278 shorts, 212 spacing, 174 end-of-line keep-out), 412 of them in one 20 by 10 um area (x = 90 to 110 um, y = 120 to 130 um), 360 of those on M2 among the nets of the new flag stage (``eco_group_*``), with setup +17.4 ps and hold -0.8 ps in the stage's own extraction. The earlier incremental attempt had stalled at the same 719, so the violations follow from the inserted cells' placement, not from the route. The stage wrote its database, views and GDS, but the ECO'd pipe of p15 is not usable. On p14 the same stage had routed with 0 violations. Not run: the ECO's sign-off and the top's ECO layout on p15.

Not run or unchecked
--------------------

- No sign-off run on t15 (a top run takes some 95 minutes), so its figures are the flow's and flat timing's.
- The pipe's slew and drop misses are not repaired. The second ECO round for the pipe is committed for the next build (commit 09ba35b) and not yet built.
- The flat timing's abstract sessions (top on the pipe's views) were not run.
