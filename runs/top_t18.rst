Top run t18: the fix stage on t17, and the late change signed on the pipe
========================================================================

Run t18 is t17 (top on p17, both built with the flow of commit bca8c58) with one stage more at each level, the fix stage of ``flow/fix.tcl`` between the ECO stage and the final stage (commit 2f5f1f5, net renaming added in commit 6f3c4db). Every earlier stage kept its database, because its inputs did not change. The late change's pipe got the same stage after its insertion (``make eco-fix-pipe``). Slacks are at SS for setup and at FF for hold unless said otherwise.

Why a fix stage
---------------

The ECO stage repairs slew with ``repair_design``, which judges routed nets by their placement estimate, and its full reroute moves slews again. In t17 it left ``_51093_/A2`` at 385.9 ps at SS (an OA222x2 driving one load 86 um away, 270 ps at its own output), which its repair saw in both rounds. The partial sign-off run of t17 also found four register clock pins over the 60 ps bar at TT (72.8 ps): pipe 2's slot 0 leaf buffer stands between two groups of registers 85 um apart, and the four pins of the far group hang at the end of a 47 um branch. The late change's pipe had two tap clock pins at 61.3 ps at TT on a crossbar leaf of 39 loads.

The fix stage reads the routed database's extraction at SS, TT and FF and judges slew on it. A logic net with a pin over 95% of 320 ps gets one BUFx12f beside its driver. A clock leaf with register pins over 55 ps at TT (5 ps under the bar, because sign-off's extraction read t17's clock pins 2.2 ps above the flow's) is split: a copy of its buffer, fed from the same net, takes the pins nearer the slow pins' centroid than the buffer, so those pins keep their number of stages. Only the changed nets lose their wires, and the detailed router runs again. With nothing over and no net renamed, the stage copies its input.

What it did
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Found (flow extraction)
     - Edit
     - Result
   * - p17
     - nothing over 304 ps or 55 ps
     - none; database and SPEF copied
     - final stage kept
   * - t17 (t18)
     - ``_51093_/A2`` 385.9 ps at SS; 4 clock pins 72.3 to 72.8 ps at TT
     - one BUFx12f_ASAP7_75t_SL after ``_51080_``; a copy of ``clkbuf_leaf_23`` of pipe 2's slot 0 takes 4 of its 10 loads; 28 nets renamed (below)
     - 0 pins over, 0 routing violations, setup +5.2 to +6.1 ps
   * - late change on p17
     - 7 clock pins 55.3 to 61.3 ps at TT
     - a copy of ``clkbuf_leaf_17_u_crossbar.tap_clk`` takes 9 of its 39 loads
     - 0 pins over, 0 routing violations, setup +14.1 ps, hold +5.2 ps

The top's stage took 34 min, 26 of them in detailed routing (peak 28.4 GB on 12 threads), and the late change's pipe's under 20 min. The stage's report of worst hold with SS, TT and FF loaded together (-164.2 ps) is the divided clock taking the slow corner's latency at the fast corner, which the ECO stage also sees and sign-off, one corner at a time, does not.

The pipe's final stage was not run again: its input (``5_4_fix.odb``) is a byte copy of the ECO stage's database, and a run of the final stage on that database in a scratch folder wrote the same database, DEF, netlist and abstract byte for byte, and a SPEF that differs only in its date line. Its stamp was written with the new input list (``make final-pipe OPENROAD=true``), so that the pipe's views and the late change's insertion, which read its SPEF, were kept. The first fix stage runs of the top and of the late change's pipe were made in scratch folders with the committed script and the same thread count, and their outputs were copied into the build folder and stamped the same way.

Names
-----

The top's first whole sign-off run on t18 (``signoff run -j 8 signoff/ssb_top.toml --record``, stopped after 36 min) failed ``parasitics``: 28 of 47,189 nets had no or partial parasitics at SS, TT and FF, all named ``divided_hold_*``. The ECO stage's register-clock delay stages (commit 43eaa15) name each buffer and its output net with the same stem, and ``insert_buffer`` appends one count to both, so each of these 28 nets has its buffer's name. OpenSTA then reads the SPEF node ``divided_hold_115169:8`` as a pin of that instance (``STA-1652 pin not found``), and the net keeps no parasitics. The same run had passed ``lock``, ``design``, ``bench``, ``coverage``, ``size``, ``placement``, ``mutants``, ``lvs``, ``electrical`` (no pin over, where t17 had one) and ``corners``, and ``slack`` was open on ``rst_n`` alone (hold -15.7 ps at SS). The fix stage now renames a net that shares an instance's name and extracts the database anew before it reads slews. The ECO stage still writes those names; its script was not changed, because that would build both levels' ECO stages again.

Sign-off of t18
---------------

``signoff run -j 10 signoff/ssb_top.toml --record`` at commit 3e29bfe, on the database with the renamed nets, took 95 minutes beside the late change's runs:

.. code-block:: text

   OPEN  slack        30 of 36 items passed, 1828 s
         fail hold/func/SS: -0.015666 ns (at least 0), rst_n to reset_west$_DFF_P_/D; 1 of 21785 endpoints miss
         (the same endpoint at TT -16.4 ps and FF -16.2 ps, and in shift -18.4, -16.8 and -15.9 ps)
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   OPEN  levels       0 of 1 items passed
         fail ssb_pipe: build/signoff/ssb_pipe/report.json says OPEN
   SIGNOFF OPEN ssb_top (not signed off): 27 passed; open: slack, levels

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - t16
     - t17 (partial run)
     - t18
   * - Setup at SS, func (ps)
     - passes
     - +5.2
     - +6.1
   * - Hold at SS / TT / FF, func (ps)
     - -62.0 / -47.1 / -37.7
     - -18.4 / -17.6 / -16.2
     - -15.7 / -16.4 / -16.2 (``rst_n`` alone)
   * - Logic pins over 320 ps (worst at SS)
     - 0
     - 1 (385.9 ps)
     - 0
   * - Clock pins over 60 ps at TT (worst)
     - 1 (63.5 ps)
     - 4 (72.8 ps)
     - 0 (49.2 ps)
   * - Port registers from their mean, ``clk`` at SS / TT / FF (ps, bar 50)
     - 50.7 at worst
     - 28.4 / 18.1 / 12.3
     - 27.9 / 17.4 / 11.7
   * - IR drop VDD / VSS (% of 0.7 V, bar 2.0)
     - not in this record
     - not run
     - 1.850 / 1.949
   * - Placed cells / cell area (um2)
     - n/a / 7,451.6
     - n/a
     - 42,853 / 7,496.3

The ``rst_n`` hold miss is the west window of the plan (section Clock latency and the west ports). In the SS path report the port's reference register (``u_distributor.g_pipe[2].skid_data[25]``) arrives at 487.8 ps early and the capture register at 545.3 ps late, through the west branch (``west_registers_delay``, ``clkbuf_west_1`` to ``_7``); the data path from the pin is 54.5 ps with its one delay stage, against 70.1 ps needed. Setup at that register passes at TT and FF by 50.5 and 71.5 ps, and at SS it is not the worst path. This is the third build whose latency was lowered for this window (t15, t16, t17), and the row stays in ``signoff/pending``.

Flat timing
-----------

``FLAT_JOBS=1 make flat-timing`` on t18 and p17, on the renamed database:

.. code-block:: text

   mode   corner   setup flat    setup top setup TNS flat    hold flat     hold top     tap skew
   func   SS              4.4          6.1            0.0        -11.8        -16.3    23.6/50.0
   func   TT             29.2         49.4            0.0          1.0        -17.5    21.9/50.0
   func   FF             41.8         71.5            0.0          2.9        -16.2    27.7/50.0
   shift  SS           8161.5       8168.0            0.0        -11.2        -16.6   23.4/500.0
   shift  TT           8394.3       8415.0            0.0          0.3        -18.0   22.2/500.0
   shift  FF           8526.1       8556.9            0.0          2.9        -15.8   28.1/500.0
   flat_timing: FAIL, 2 of 12 sessions

Both misses are ``rst_n`` at SS. A first run on the database before the nets were renamed read the same func figures. ``FLAT_JOBS=1 make handoff`` then wrote the hand-off views of p17 and t18 (42 files, the flat report with its two misses among them).

The late change's pipe
----------------------

``signoff run -j 4 signoff/ssb_pipe_eco.toml --record`` on the fix stage's result failed first only on its pending row (``nothing fails under the pending row ssb_pipe_eco:clocks: remove the row``), since the row was read when the run started. With the row removed, the same command passed (29 checks). The fix stage was then run again at commit 3e29bfe (the same DEF, netlist, abstract, views and GDS; the database differs only in its stored extraction corner), and the run was repeated on that result:

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ssb_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its tap clock pins read at most 49.1 ps of slew at TT (61.3 ps before the split), its port registers lie within 19.1 ps of their mean at SS, setup +14.1 ps at SS and hold +5.2 ps at FF. The late change's pipe is the first level of the project with SIGNOFF PASS.

The top on the late change's pipe
---------------------------------

``make eco-layout-top eco-gds-top`` on t18 checked the ECO pipe's abstract against the frozen pipe's (size, pins and obstruction layers), wrote the top's database with the ECO pipe in all four instances, timed it alone on the ECO pipe's views and streamed it:

.. code-block:: text

   eco_top: corner=SS mode=func pipe_views=build/ssb_pipe_eco setup_wns_ps=6.1 setup_tns_ps=0.0 hold_wns_ps=-15.7 hold_tns_ps=-15.7
   eco_top: corner=FF mode=func pipe_views=build/ssb_pipe_eco setup_wns_ps=71.5 setup_tns_ps=0.0 hold_wns_ps=-16.2 hold_tns_ps=-16.2

These are the frozen top's figures; the hold miss is ``rst_n``. ``FLAT_JOBS=2 make handoff-eco`` then timed both ECO netlists flat and wrote the late change's hand-off views (69 files in the hand-off folder with the frozen ones):

.. code-block:: text

   mode   corner   setup flat    hold flat     tap skew
   func   SS              3.3        -11.3    22.8/50.0
   func   TT             28.4          1.5    23.3/50.0
   func   FF             41.0          4.1    30.4/50.0
   shift  SS           8159.7        -11.5   22.6/500.0
   shift  TT           8394.4          1.8   23.6/500.0
   shift  FF           8525.0          4.1   30.8/500.0
   flat_timing: FAIL, 2 of 6 sessions

Both misses are ``rst_n`` at SS, as in the frozen design. Its sign-off run (``signoff run -j 5 signoff/ssb_top_eco.toml --record``) was stopped by the kernel's out-of-memory killer 10 minutes in, when it ran beside t18's sign-off with both in their grid checks (46 of 47 GB in use); it was started again at -j 4 and was killed again, its Python process at 26 GB beside t18's at 15 GB. A partial run (``signoff run -j 10 signoff/ssb_top_eco.toml --only`` with 16 checks, ``--out build/signoff_top_eco_partial``) then ran alone beside the hand-off and reported placement, grid, power, macros, parasitics, electrical, corners, IR (VDD and VSS within 2%), exceptions, clocks, constrained and SDC as passed and slack as open on ``rst_n`` alone (the same -15.7, -16.4 and -16.2 ps as the frozen top, under row ``ssb_top_eco:slack``); it was stopped at the session's end, 70 minutes in, before frozen, routing and levels had reported, and DRC, LVS, the function and logic checks were not part of it (verdict lines in ``runs/excerpts/ssb_top_eco_partial_signoff.txt``). A row ``ssb_top_eco:slack`` stands in ``signoff/pending`` for the ``rst_n`` window that it inherits.

The whole sign-off run of the top on the late change's pipe
-----------------------------------------------------------

In the next session ``signoff run -j 12 signoff/ssb_top_eco.toml --record`` ran with nothing else large on the machine (its memory in use stayed below 31 of 47 GB) and ended after 2 h 6 min:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 88 s
           error run: frozen.start is the final layout itself [open: pending row]
   PASS  drc          3 of 3 items passed, 2631 s
   PASS  lvs          7 of 7 items passed, 3108 s
   OPEN  slack        30 of 36 items passed, 3473 s
           fail hold/func/SS: -0.015666 ns (at least 0), rst_n to reset_west$_DFF_P_/D; 1 of 21785 endpoints miss
   PASS  clocks       13 of 13 items passed, 4975 s
   PASS  ir           2 of 2 items passed, 6478 s
   PASS  routing      6 of 6 items passed, 7579 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN ssb_top_eco (not signed off): 28 passed; open: frozen, slack; not applicable: antenna, rebuilt, faults, record

Its level check passes, since it reads the run of ``ssb_pipe_eco`` (SIGNOFF PASS). Slack is open on ``rst_n`` alone, with the frozen top's figures: hold -15.7, -16.4 and -16.2 ps in func and -18.4, -16.8 and -15.9 ps in shift at SS, TT and FF, setup +6.1 ps at SS. IR reads 1.856% on VDD and 1.955% on VSS, the worst clock pin 49.2 ps of slew at TT, the port registers within 27.9 ps of their mean at SS, and DRC, LVS, routing, electrical, parasitics, equivalence, gate-level simulation (24 of 24) and mutants pass.

A first start of this run stopped its frozen check with ``error run: frozen.start is the final layout itself``, and was stopped by us after 6 minutes, before any long check. The top on the ECO pipe is the signed top's database byte for byte: the ECO pipe's abstract equals the frozen pipe's in size, pins and obstruction layers (checked by ``make eco-layout-top``, and the two LEF files are equal), so the database written with it is the same, which is what the plan's section Late change asks of the top. The check refuses a start that is the final layout, so it cannot judge this case. The row ``ssb_top_eco:frozen`` (a ``tool:`` row) was added before the run was started again, and ``make eco-frozen-top`` stands in: it compares the two databases' SHA-256 (``eco_frozen: PASS, build/ssb_top_eco/6_final.odb equals build/ssb_top/6_final.odb byte for byte (997971585 and 997971585 bytes, sha256 738a5811b014a4fe)``) and failed, as it must, on the top's database with the die made taller (``make signoff-scripts-faults``). The whole run's verdict lines are in ``runs/excerpts/ssb_top_eco_signoff.txt``, and its 13 figures were recorded in ``runs/signoff.csv``.

The SS hold path was timed again in a session of our own on the sign-off database (not kept in the repository) to read the setup side of the same register, which the sign-off reports do not show since it is not the worst path. With the reference register picked by the same helper in that session (483.1 ps early, 561.2 ps late at SS, a little off sign-off's 487.8 ps), setup on ``rst_n`` read +11.7 ps at SS, +52.4 ps at TT and +76.8 ps at FF, and hold -20.3, -20.1 and -20.3 ps. At SS the window's setup and hold slacks add up to less than zero, so no delay on the data path and no shift of the capture register's clock can meet both there: the derates on the two clock paths take 143 ps (78.1 ps on the reference, 64.9 ps on the capture register) of the 141 ps left after uncertainty, setup and hold time. Only a lower clock latency closes it, as the plan says. The two derates come to about 0.275 of L (0.15 on the reference's path and 0.125 on the capture register's, the late paths taking slower slews as well), so a window of +10 ps at SS, to be split between setup and hold, needs L near 450 ps at SS, some 70 ps below t18's.

A second session of our own (not kept in the repository) asked what the top's own lag costs the window. The tree step delays the top's register tree by 79.4 ps in three stages (``clock_tree_delay_*``, "registers 472.7, pipes 533.2 ps" in its log) so that the top's registers meet the pipes' registers, and the divider by 193.3 ps. With the cell arcs of those three stages and of the divider's first three set to zero (``set_assigned_delay``) on t18's sign-off database and SPEF, func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - t18 as built
     - top's lag set to zero
   * - mean clock arrival at the top's registers, SS
     - 524.4 ps
     - 445.2 ps
   * - ``rst_n`` setup / hold, SS
     - +11.7 / -20.3 ps
     - +21.8 / -10.2 ps
   * - ``rst_n`` setup / hold, FF
     - +76.8 / -20.3 ps
     - +82.2 / -14.9 ps
   * - worst setup, SS
     - +6.1 ps (``queue_desc[289]``)
     - +8.6 ps (same)
   * - tap output setup, SS
     - +142.1 ps
     - +57.7 ps
   * - worst hold other than ``rst_n``, FF
     - met
     - -28.3 ps, the top's paths into the pipes' inputs (``u_pipe1/desc_z_hi[4]``), which then lie 80 ps before the pipes' registers

Without the lag the window's sum at SS grows from -8.6 to +11.6 ps, as the derate ratio above predicts, and the new hold misses into the pipes are of the kind that hold buffers repair, with setup on those paths gaining the same 80 ps. The window still has to be split across corners: a buffer delay that meets hold at FF (14.9 ps) is about 1.6 times longer at SS, more than the 21.8 ps of setup there, whereas wire delay is the same at SS and FF in this kit (one set of RC rules). The next build for this window would therefore drop the top's lag (the plan's rule that the top's registers meet the pipes' registers goes), repair the top-to-pipe hold, and give ``rst_n`` some 16 ps of mostly wire delay. This was a timing study only; TT and shift mode were not run.

A trial then ran the top's tree step and global route again on t17's placement in a scratch copy (not kept in the repository), with ``flow/cts.tcl`` changed only to leave out the lag (``cts: trial, lag of 60.5 ps not added``). The tree step put the top's registers at 475.1 ps and the register clock at 492.3 ps (its divider delayed by 96.7 ps in four stages instead of 193.3 ps in eight), the four pipes' registers at about 533 ps and ``reset_west`` at 489.0 ps (t17: registers at 547.3 ps). Both global-route databases were then timed alike in sessions of our own, one corner each, clocks propagated on placement parasitics (which read the clock latency some 130 ps higher than extraction after routing):

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - t17/t18
     - trial without lag
   * - mean clock arrival, SS / FF
     - 660.1 / 471.3 ps
     - 588.8 / 430.2 ps
   * - ``rst_n`` setup + hold, SS
     - +74.9 - 129.6 = -54.7 ps
     - +82.7 - 123.5 = -40.8 ps
   * - ``rst_n`` setup + hold, FF
     - +114.4 - 101.2 = +13.2 ps
     - +118.8 - 95.6 = +23.2 ps
   * - pipe 0 to ``in_data[15]``, setup SS
     - -45.7 ps
     - -95.1 ps
   * - pipe 3 to ``staged_plane_pitch[9]`` (register clock), setup SS
     - -40.3 ps
     - -106.8 ps
   * - tap output setup, FF
     - +51.3 ps
     - +20.5 ps

The window gains some 14 ps at SS and 10 ps at FF on these estimates (the study above: 20 ps at SS after routing). The cost is on paths from the pipes into the top's registers, which lose 50 to 66 ps at SS since the top's registers now sit before the pipes'; after routing, the study reads the worst of them (``in_data[15]``) at +41.3 ps without the lag. A build on this trial would have to keep those paths and the tap outputs in setup while the window is split across corners as above.

The lag was then judged in the flat view, where it matters most. Flat timing counts the port budgets from the mean over the registers of both levels, most of which sit in the pipes, and chip integration will measure the block the same way. Our flat timing script (``tests/flat/flat_timing.tcl``, func mode, flat view, in a scratch folder) was run on t18's final netlists and SPEF with the same six stages set to zero before the SDC is read:

.. list-table::
   :header-rows: 1

   * - Flat, func
     - t18 (``make flat-timing``)
     - top's lag set to zero
   * - mean clock arrival over both levels, SS / FF
     - 530.1 / 366.9 ps
     - 500.0 / 349.6 ps
   * - ``rst_n`` setup, SS
     - +4.4 ps
     - -38.4 ps
   * - worst hold, SS / FF
     - -11.8 ps (``rst_n``) / +2.9 ps
     - +24.7 ps / -39.8 ps (``queue_desc[147]`` into ``u_pipe1/fill_z_hi[4]``)
   * - tap register spread, SS / FF
     - 23.6 / 27.7 ps
     - 42.9 / 45.0 ps

Without the lag the top's registers sit some 80 ps ahead of the pipes', so the two views no longer share one mean: the top alone closes the window, while the flat design misses ``rst_n`` setup by 38.4 ps and the tap spread nears its 50 ps bar. Dropping the lag would therefore move the miss from the top's sign-off into flat timing and into the integration's budget, and it is not a fix. The lag stays, and what remains for this row is a lower latency of the whole block at the same alignment: in t18 the pipes' registers sit near 533 ps at SS, of which about 205 ps are inside the pipe (174 to 236 ps in its timing view) and some 328 ps are the trunk, against the plan's 200 ps for each (section Clock latency and the west ports). That takes a build of both levels. TT and shift mode were not run in this study.

The pipe's share was looked at in a tree-step trial on p17's placement (scratch copy, not kept). The pipe's tree step puts its ungated registers at 187.5 ps and the registers of its latest clock gate at 249.6 ps on placement estimates, and then delays the register tree by 55.4 ps in three stages to meet them ("registers 239.5 ps after balance"). The latest gate is the crossbar's tap gate, an ``ICGx1`` in LVT that drives 800 tap registers through four levels. With every gate swapped to ``ICGx4`` in SLVT the latest gate's registers came to 242.8 ps and the balanced registers to 232.6 ps, 6.9 ps earlier, so the gate's own delay is a small part of the 55 ps. Some 3,600 of the pipe's 4,000 registers sit behind its 24 gates (429 on the ungated tree), and the gates' registers came to 191 to 243 ps with one root buffer feeding all 24 gates across the pipe. Feeding them from six buffers (``gate_feed {6}``, with the stronger gates) narrowed that to 188 to 230 ps apart from the tap gate at 251.0 ps, and the balanced registers came to 244.7 ps; three feed buffers made it worse (208 to 266 ps, balanced at 256.8 ps). So the depth of the gated subtrees, three buffer levels behind each gate, holds the pipe near 230 ps on placement estimates. A lower pipe latency would need shallower gated subtrees (larger leaf clusters, or gates cloned beside their registers), which was not tried, and a gain of some 35 ps there would lend the top only about 10 ps of window.

Gates cloned beside their registers were then tried in the pipe's tree step on p17's placement (scratch copies of the checkout, not kept; the tree step of ``flow/cts.tcl`` with a step added before the tree builder runs). Each of the 24 gates was split by k-means into copies that take at most 32 or 16 of its registers, each copy placed at the middle of its group and driven from the gate's clock and enable nets, and the copies hung on a feed of one or two levels (``gate_feed``):

.. list-table::
   :header-rows: 1

   * - Tree step on p17's placement
     - Ungated registers
     - Latest gate's registers
     - After balance
   * - as built: 24 gates (``ICGx1``), one feed buffer
     - 187.5 ps
     - 249.6 ps
     - 239.5 ps
   * - 117 gates (``ICGx1``) of at most 32 registers, feed of 8
     - 195.7 ps
     - 276.8 ps
     - 267.8 ps
   * - 117 gates (``ICGx2``) of at most 32 registers, feed of 16 and 4
     - 189.1 ps
     - 250.9 ps
     - 243.3 ps
   * - 234 gates (``ICGx2``) of at most 16 registers, feed of 12
     - 187.9 ps
     - 277.7 ps
     - stopped

More gates need a deeper or wider feed, and the latest of many copies sets the balance, so no variant lowered the pipe's latency. Gate cloning was not built.

A last question was whether ``rst_n``'s capture register alone can be moved, without a build: its clock taken from an earlier stage of the west branch (``clkbuf_west_1`` to ``clkbuf_west_7`` carry the clock some 290 um from the trunk to the west edge, for this register and ``clk_reg_phase`` only), and its data path cut to the port's own wire (the register stands 2 um from the pin, behind the input buffer ``wire1106`` and the hold buffer ``west_hold_115188``). Sessions of our own (not kept in the repository), one corner each on t18's sign-off database and SPEF with the reference register that the sign-off command's ``at_mean_arrival`` picks, read every stage's early and late arrival and the data path; the figures below are sums of those arrivals, not a timed edit:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` window, func
     - SS
     - TT
     - FF
   * - as built (clock from ``clkbuf_west_7``, data 54.5 / 37.4 / 28.3 ps early): hold, setup
     - -15.7, +11.8 ps
     - -16.4, +50.5 ps
     - -16.2, +71.5 ps
   * - clock from ``clkbuf_west_5``, data path the port alone: hold, setup
     - +3.2, +6.8 ps
     - +2.5, +41.8 ps
     - +1.9, large
   * - the same, flat view (its reference register sits 3.9 ps later at SS)
     - +7.1, about +2.3 ps
     - passes
     - passes

The earlier tap gains the window about 14 ps at SS, its sum going from -3.9 to +10.0 ps (the capture register's clock spread falls from 64.9 to 57.2 ps and the data path's from 6.7 ps to about 0.5 ps), and on these sums every check of the window is met, but by 1.9 to 3.2 ps of hold at each corner and 2.3 ps of flat setup. The tap lies 96 um east of the register, and that wire and the extra load on ``clkbuf_west_5`` add some 2 to 4 ps to the register's clock, which these sums leave out and which is as much as the hold margin. The register's output to the next reset stage would then need hold repair for its 71 ps lead. A change that rests on margins smaller than the error of its own estimate was not made; the row still needs a lower latency of the whole block, as above.

The same edit was then timed instead of summed. In sessions of our own (not kept in the repository), one per corner and mode on t18's sign-off database and SPEF with the committed SDC, the capture register's clock pin was moved to the net of ``clkbuf_west_5`` and its D pin to the output of the input buffer ``wire1106`` (the hold buffer left out) or to the port itself, by netlist edits in the timer. The moved pins have no parasitics there, so the tap's 96 um of wire and the D pin's stub are left out; with them the register's clock would come some 2 to 4 ps later. Setup / hold of ``rst_n`` in ps:

.. list-table::
   :header-rows: 1

   * - Capture register
     - func SS
     - shift SS (hold)
     - func TT
     - func FF
   * - as built
     - +11.8 / -15.7
     - -18.4
     - +50.5 / -16.4
     - +71.5 / -16.2
   * - clock from ``clkbuf_west_5``, data path as built
     - -50.3 / +54.9
     - +52.2
     - +2.3 / +37.6
     - +31.5 / +28.9
   * - the same, D from ``wire1106``
     - -21.6 / +27.3
     - +24.6
     - +23.1 / +18.9
     - +46.6 / +14.8
   * - the same, D from the port
     - +1.7 / +2.4
     - -0.3
     - +41.4 / +1.6
     - +60.4 / +1.8

At SS the window's sum reaches at most 5.7 ps (D from ``wire1106``), not the 10.0 ps of the summed arrivals. With D on the port itself the sum does not gain the data path's spread of 6.7 ps, as the sums had assumed; that case was not traced further. Shift mode's reference register sits 2.7 ps earlier than func's at SS, and flat timing's 3.9 ps later, so a split of the window that passes the top's two modes and flat timing needs at least 6.6 ps at SS before any margin. In the same sessions, each of the eight SDFHx flops in LVT and SLVT took the capture register's place (SDFHx2 in SLVT, as built, gave the highest sum), and a smaller or faster input or hold buffer raised the sum by at most 1.3 ps. An edit of the capture register alone therefore cannot close the window at t18's latency, and none was made.

Open after this run
-------------------

- ``rst_n`` hold at the top (rows ``ssb_top:slack:hold/*``, ``flat_timing:flat:hold/*/SS``, ``ssb_top_eco:slack:hold/*``), as above.
- The top's level check, while the pipe's own run stays open on its control mutants.
- The frozen check of ``ssb_top_eco`` (row ``ssb_top_eco:frozen``, a ``tool:`` row), with ``make eco-frozen-top`` standing in.
- The ECO stage still names its register-clock delay nets after their buffers; the fix stage renames them. ``flow/fix.tcl`` repeats the locking legalization of ``flow/eco.tcl`` and ``flow/eco_insert.tcl`` (the ``duplicates`` tool lists both pairs); merging them would change the inputs of built stages and was left for the next build of both levels.


Excerpts
--------

Excerpts of these runs' logs and reports are in ``runs/excerpts``, copied with ``grep`` from the build folder and the sign-off logs: ``t18_fix_stage.txt`` and ``ssb_pipe_eco_fix_stage.txt`` (the fix stage's reports before and after, and its ``fix:`` log lines), ``t18_signoff.txt``, ``ssb_pipe_eco_signoff.txt``, ``ssb_top_eco_partial_signoff.txt`` and ``ssb_top_eco_signoff.txt`` (each check's verdict line), and ``t18_flat_timing.txt`` (the flat timing table).
