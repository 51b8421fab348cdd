Release runs
============

A release judges each level by the release bars, under which nothing may be open: a row of ``signoff/pending`` no longer excuses a failed item. ``signoff run --release`` was run once on each configuration, and ``make signoff`` from a clean checkout with an empty build folder.

Release bars on the last builds
-------------------------------

The release runs read the databases of p17 (pipe), t18 (top) and the late change on them, as built in the shared build folder, with the configurations and pending list of commit 0cc20eb. Each run wrote to a folder of its own (``signoff run -j N signoff/NAME.toml --release --out build/release/NAME``), so the whole runs of record stay as they were. The pipe's two runs went side by side with the top's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Threads
     - Wall time
     - Verdict
     - Failed
   * - ``ssb_pipe`` (p17)
     - 4
     - 24 min 28 s
     - SIGNOFF FAIL, 28 passed
     - ``mutants``: control 13 of 20 caught, bar 14 (row ``ssb_pipe:mutants:control``)
   * - ``ssb_pipe_eco`` (the late change on p17)
     - 4
     - 26 min 52 s
     - **SIGNOFF PASS**, 30 passed
     - none
   * - ``ssb_top`` (t18)
     - 7
     - 72 min 45 s, then killed
     - none printed: 24 checks passed before the out-of-memory killer ended it
     - ``slack``: hold on ``rst_n`` in both modes at SS, TT and FF (row ``ssb_top:slack:hold/*``)
   * - ``ssb_top_eco`` (t18 on the late change's pipe)
     -
     -
     - not run on these builds; SIGNOFF FAIL in the clean run below
     - ``slack`` on ``rst_n`` and ``frozen`` (the ``tool:`` row), see below

The late change's pipe is the one level that meets the release bars. Its run passes the same checks as its whole run of record and, in addition, the record check (its figures lie within 2% of ``runs/signoff.csv``), which a run without ``--record`` compares and a recording run does not. The frozen pipe fails only on the mutant row that the whole run listed as open, since the survivors are equivalent under the interface rules and no legal test reaches them (runs, Pipe mutants). The checks and verdicts are in ``runs/excerpts/release_ssb_pipe.txt``, ``release_ssb_pipe_eco.txt`` and ``release_ssb_top.txt`` (build paths shortened to ``build/``).

The top's run did not end. After 72 minutes its Python process (18 GB) was killed by the out-of-memory killer while the clean run below routed the pipe again beside it, with that run's ECO stage at 15.5 GB and a timing session of the top's run at 13.7 GB. By then 24 checks had passed (among them DRC, LVS, equivalence, gate-level simulation, mutants, electrical, clocks and parasitics), and ``slack`` had failed on the ``rst_n`` window alone, as in t18's whole run. Routing, IR, levels, goals, faults and record were not reached. The top on the late change's pipe needs the machine to itself as well (26 GB). Both release runs of the top therefore come from the second and third phases of the clean run below, which builds the same databases again; there the top's run, alone but for our scripts, completed.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` was started at commit c8bc237 in a fresh clone with an empty build folder (a link to a folder of its own under ``/var/cache``), at 04:57 UTC on 2026-12-28. It builds both levels from the RTL, runs every configuration with the release bars, our own scripts, the late change and its checks, and prints its wall time at the end. A session here ends after eight hours, while the estimate for the whole run is near ten (README, Open), so the run cannot end in one session.

Stage times and results of the clean run, as far as it came in this session:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - pipe, synthesis to its views and GDS
     - 1 h 25 min (04:57 to 06:22)
     - netlist, DEF, GDS, LEF and the three timing views equal p17's byte for byte; SPEF equal but for its date line
   * - pipe, release run (``-j 4``)
     - 23 min beside the top's build
     - SIGNOFF FAIL, 27 passed, failed on ``mutants`` as above; its lock check was not applicable, because the clone had no copy of the locked limits beside it, which was then linked in for the later runs
   * - late change's pipe, insertion, fix stage, views, GDS
     - 66 min, 20 min and 1 min, ending at 07:45
     - netlists, DEFs and abstract equal those in the shared build folder byte for byte, SPEF equal but for its date line
   * - late change's pipe, release run
     - 29 min
     - **SIGNOFF PASS**, 30 passed (``runs/excerpts/release_clean_ssb_pipe_eco.txt``)
   * - top, floorplan to detailed route
     - 5 s, 6 min, 5 min, 10 min, 13 min, 48 min (06:23 to 08:25)
     - databases to the tree step equal t18's byte for byte, and the routed SPEF equals t18's but for its date line
   * - top, ECO and fix stages, final and GDS
     - 69 min, 32 min, 3 min and 3 min (to about 09:50)
     - ECO stage SPEF and report equal t18's; final netlist, DEF and GDS equal t18's byte for byte

The databases after global route differ from the cached ones in a few thousand bytes of their binary form, while every netlist, DEF and extraction written from them is the same, so the clean run rebuilds p17, t18 and the late change as recorded.

Phase 1 ran the late change's fix stage (18 GB) beside the top's detailed route (up to 28 GB), and at the low point 6 GB of the machine's 47 GB were free. It passed, with little to spare.

The first part was stopped at 10:18 UTC, 5 h 21 min after its start, with phase 1 complete and phase 2 begun: our own scripts had run once with 5 of 7 passing (flat timing fails 2 of 12 sessions on the ``rst_n`` window as in t18, and the summed IR drop failed because the top's release run had not yet written its report), and the top on the late change's pipe was rebuilt and timed (setup +6.1 ps at SS, hold -15.7 ps on ``rst_n``, as recorded for t18).

Second part
~~~~~~~~~~~

The same command was started again in the same folder at 11:17 UTC on 2026-12-28 and ended at 15:17 UTC (``signoff: wall time 240 min``). Every build stage was kept, since no input had changed. Sign-off runs are not stamped, so phase 1 ran the two pipe release runs again; this time the locked limits lay beside the clone and the pipe's lock check applied.

.. list-table::
   :header-rows: 1

   * - Phase, part 2
     - Time (UTC)
     - Result
   * - 1: ``ssb_pipe`` and ``ssb_pipe_eco`` release runs, ``-j 4`` each, side by side
     - 11:17 to 11:45 (26 and 28 min)
     - ``SIGNOFF FAIL ssb_pipe (not signed off): 28 passed; failed: mutants``, lock passing; ``SIGNOFF PASS ssb_pipe_eco: 30 passed``
   * - 2: ``ssb_top`` release run, ``-j 12``, beside our own scripts and the top on the late change's pipe
     - 11:45 to 13:36 (1 h 51 min)
     - ``SIGNOFF FAIL ssb_top (not signed off): 28 passed; failed: slack, levels`` (``runs/excerpts/release_clean_ssb_top.txt``). Slack: hold on ``rst_n`` alone, -15.7, -16.4 and -16.2 ps in func and -18.4, -16.8 and -15.9 ps in shift at SS, TT and FF. Levels: the pipe's report says FAIL. Routing, IR (1.850% VDD, 1.949% VSS), goals and record (15 of 15 within 2% of ``runs/signoff.csv``) pass. Our scripts: 5 of 7, flat timing failing 2 of 12 sessions on ``rst_n`` (-11.8 ps in func and -11.2 ps in shift at SS) and the summed IR drop failing again for want of the top's report (below)
   * - 3: ``ssb_top_eco`` release run, ``-j 12``, alone
     - 13:36 to 15:12 (1 h 36 min)
     - ``SIGNOFF FAIL ssb_top_eco (not signed off): 29 passed; failed: frozen, slack`` (``runs/excerpts/release_clean_ssb_top_eco.txt``). Its level check passes; the frozen check stops with the ``tool:`` row's error, which the release bars do not excuse, and slack fails on ``rst_n`` alone as for the frozen top
   * - 4: the late change's flat timing, its pipe's scan shift, ``make eco-frozen-top``, its summed IR drop
     - 15:12 to 15:17
     - flat timing 4 of 6 sessions, ``rst_n`` hold -11.3 ps in func and -11.5 ps in shift at SS, setup +3.3 ps at SS, tap spread 22.8/23.3/30.4 ps; scan shift PASS (chains of 2,087 and 2,116 flops); the two top databases equal byte for byte; IR 2.277% VDD and 2.462% VSS summed, PASS

Every figure equals the one recorded for p17, t18 and the late change on them. The summed IR drop of the frozen design failed in phase 2 only because it read the top's sign-off report while the top's release run, which empties its folder when it starts, was running beside it. Run by hand in the clean checkout after the run (``python3 tests/targets/ir_sum.py``), it passes with 2.271% VDD and 2.456% VSS. Commit b15485a moves it to phase 4 (``make ir-sum``) so that it reads a finished report. The same clean checkout also left a file with an unreadable name in its root: the incremental global routes of ``flow/eco.tcl``, ``flow/fix.tcl`` and ``flow/route.tcl`` start without a congestion report file, and OpenROAD then writes one under a name of random bytes in the working folder. ``flow/eco_insert.tcl`` already names one; the others wait for the next build of both levels, since those scripts are inputs of built stages. They were named later (section Flow cleanup below).

Hand-off views
~~~~~~~~~~~~~~

After the run, ``FLAT_JOBS=2 make handoff handoff-eco`` in the same checkout wrote the hand-off views from its databases in 12 minutes (15:22 to 15:34 UTC): 42 files for the frozen design and 69 with the late change's, the flat timing reports among them with their measured ``rst_n`` misses (2 of 12 sessions, and 2 of 6 for the late change). This was outside ``make signoff`` and is not in its wall time.

Wall time
~~~~~~~~~

The run took 5 h 21 min and 4 h 0 min, 9 h 21 min in all, 8 h 53 min without the 28 min of pipe runs that the second part repeated. That is above the five hours that the target allows, and more than one session here. The longest chain is the pipe's build (1 h 25 min), the top's build after it (3 h 27 min, of which the ECO stage 69 min, detailed route 48 min and the fix stage 32 min), the top's release run (1 h 51 min) and the top on the late change's pipe (1 h 36 min), which cannot run beside each other in this machine's 47 GB. Faster sign-off of the top is not ours to change, so a five-hour run needs a shorter top build.

Verdicts of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release verdict (clean run)
     - What fails
   * - ``ssb_pipe``
     - SIGNOFF FAIL, 28 passed
     - ``mutants``, control 13 of 20 (row ``ssb_pipe:mutants:control``)
   * - ``ssb_pipe_eco``
     - **SIGNOFF PASS**, 30 passed
     - nothing
   * - ``ssb_top``
     - SIGNOFF FAIL, 28 passed
     - ``slack`` (``rst_n`` hold, row ``ssb_top:slack:hold/*``), ``levels`` (row ``ssb_top:levels:ssb_pipe``)
   * - ``ssb_top_eco``
     - SIGNOFF FAIL, 29 passed
     - ``slack`` (``rst_n`` hold, row ``ssb_top_eco:slack:hold/*``), ``frozen`` (``tool:`` row ``ssb_top_eco:frozen``; ``make eco-frozen-top`` stands in and passes)
   * - our own scripts
     - 5 of 7 in phase 2 and 3 of 4 in phase 4
     - flat timing on ``rst_n`` at SS (rows ``flat_timing:flat:hold/*/SS`` and ``flat_timing_eco:flat:hold/*/SS``) in both views; the IR sum of phase 2 for the ordering fault above

The release is therefore not signed off. Without the release bars, the same misses are the rows of ``signoff/pending``, and the whole runs of record read SIGNOFF OPEN for ``ssb_pipe``, ``ssb_top`` and ``ssb_top_eco`` and SIGNOFF PASS for ``ssb_pipe_eco``.

Flow cleanup
------------

Two flow defects that the clean run showed were then worked on: ``global_route -start_incremental`` in ``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/fix.tcl`` had no congestion report file, so OpenROAD wrote its report under a name of random bytes into the checkout's root, and the ECO and fix stages each carried their own state report, placement record, legalization and changed-net list. Every incremental start now names a report in the build folder, and the two stages take those procedures from ``flow/reroute.tcl``. The insertion of the late change (``flow/eco_insert.tcl``) was patched the same way at first, but its stage was not run again, so it keeps its own copies.

Since these scripts are inputs of built stages, the stages from global route on were run again with the patch in the clean run's checkout and build folder, at the flow's thread counts, on 2026-12-28 between 16:28 and 20:30 UTC, and their outputs compared with p17's and t18's in the shared build folder (netlists, DEFs, GDS, abstracts and views byte for byte, SPEF but for its date line):

.. list-table::
   :header-rows: 1

   * - Stages
     - Time
     - Result
   * - top: global route, detailed route, ECO stage, fix stage, final stage
     - 713 s, 2,715 s, 4,089 s, 1,564 s, 214 s
     - routed, ECO and fix SPEF, final DEF, netlist and SPEF equal t18's; no file was written into the checkout's root
   * - pipe: global route, first run (beside tree-step trials of ours)
     - 23 min
     - log equal to p17's, but its route guides (``write_guides``) differ from p17's in one net: a buffer net came one number higher, and the detailed route from it differed
   * - pipe: global route run twice more in scratch copies, once with the committed ``flow/route.tcl`` and once with the patched one
     - 23 min each
     - both give p17's route guides
   * - pipe: detailed route from the patched scratch run's database
     - 1,108 s
     - SPEF equal p17's
   * - pipe: ECO stage with the patch, then fix stage (nothing over), final stage, views, GDS
     - 1,749 s, 32 s, 42 s, 1 min
     - log equal to p17's up to the first pass of the second round's incremental route, which ends with 595 violations where p17 had 596; the ECO SPEF, final DEF, GDS, SPEF and timing views then differ from p17's, the netlist and abstract do not
   * - pipe: ECO stage with the committed ``flow/eco.tcl`` on the same input
     - 30 min
     - the same log and a SPEF equal to the patched stage's, so the patch does not change the stage's result

So the patch changes no result where its stages see the same input, and the top rebuilds t18 byte for byte with it. The pipe showed two effects that the patch does not cause: its global route once gave one net another number, and its ECO stage's second round does not repeat p17 from a detailed route whose SPEF equals p17's but whose database came from another global-route run. The clean release run did rebuild p17 byte for byte; what makes the second round depend on the database's history was not traced. The late change's stages were not run on this rebuilt pipe, since its final database is not p17's. These scratch copies were not kept.

Rebuild on a replaced machine
-----------------------------

The build machine was replaced on 2026-12-29 and its build folder came back empty, so the cached databases of p17 and t18 were gone. ``make -k -j2 gds-top eco-layout-pipe`` at commit 8ba5d87 (the flow cleanup's scripts) rebuilt both levels and the late change's pipe from the RTL between 06:42 and 11:13 UTC (4 h 31 min), and ``make eco-layout-top eco-gds-top`` the top on the late change's pipe after it. The stages' times, in seconds:

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time (s)
   * - pipe
     - synthesis, floorplan, grid, placement, tree step, global route, detailed route, ECO stage, fix stage, final stage, three views, GDS
     - 8, 7, 41, 90, 242, 1,614, 1,367, 2,047, 43, 55, 17/18/17, 29
   * - late change's pipe
     - insertion, fix stage, three views, GDS
     - 3,765 and 1,111 (beside the top's detailed route and ECO stage), 17/16/18, 30
   * - top
     - synthesis, floorplan, grid, placement, tree step, global route, detailed route, ECO stage, fix stage, final stage, GDS
     - 19, 6, 347, 291, 679, 756, 2,499, 4,079, 1,643, 191, 174
   * - top on the late change's pipe
     - database, timing at SS and FF, GDS
     - 48, 107 and about 100, 195

The pipe's ECO stage ended the first pass of its second round's incremental route with 595 violations, as the rebuild in section Flow cleanup did, where p17 had 596; it then routed clean. This build is therefore a new pipe, p18, and the top on it a new top, t19: its final database differs from t18's (SHA-256 0001f4c3dcf77f09 against 738a5811b014a4fe, both 997,971,585 bytes). The flow's figures of t19 are those of t18: setup +6.1 ps at SS and hold -15.6 ps on ``rst_n`` at SS after the fix stage (its fix stage found no pin over, routed clean, and read the same -164.2 ps of false hold with three corners loaded), and the top on the late change's pipe reads setup +6.1 ps at SS and +71.5 ps at FF and hold -15.7 ps and -16.2 ps, as recorded for t18. The insertion of the late change stitched 34 flops between ``group_row[4]`` and ``group_row[5]`` of the second chain, bridged four dead flops and removed 177 dead cells (1,481 cells added, 2,418 nets changed), as on p17.

Sign-off runs on the rebuild, with the pending rows narrowed to the items that they name (``ssb_top:slack:hold/*``, ``ssb_top_eco:slack:hold/*``):

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - ``signoff run -j 4 signoff/ssb_pipe.toml --only slack,electrical`` on p18
     - 1 min 47 s
     - both pass, 36 of 36 and 13 of 13 items; setup +21.0 ps, hold +5.3 ps (``setup_slack_ns=0.021047 hold_slack_ns=0.005255``, p17's figures to the digit)
   * - ``signoff run -j 12 signoff/ssb_top.toml --only slack`` on t19
     - 26 min
     - ``OPEN slack 30 of 36 items passed``: the six hold items fail, each on ``rst_n`` to ``reset_west$_DFF_P_/D`` alone (1 of 21,785 endpoints), by 15.7, 16.4 and 16.2 ps in func and 18.4, 16.8 and 15.9 ps in shift at SS, TT and FF, each marked open under the row; every setup, output and other item passes (setup +6.1 ps). ``SIGNOFF PARTIAL``, as for any run of a part of the checks
   * - ``signoff run -j 12 signoff/ssb_top_eco.toml --only slack`` on t19 with the late change's pipe
     - 27 min
     - ``OPEN slack 30 of 36 items passed``, the same six hold items on ``rst_n`` alone with the same figures, each open under its row; setup +6.1 ps
   * - ``signoff run -j 4 signoff/ssb_pipe.toml`` on p18, whole run, beside the next one
     - 29 min 42 s
     - ``SIGNOFF OPEN ssb_pipe (not signed off): 28 passed; open: mutants``, control 13 of 20 as for p17; record 15 of 15 within 2% of p17's figures, which it equals to the recorded digits (``runs/excerpts/p18_signoff.txt``)
   * - ``signoff run -j 4 signoff/ssb_pipe_eco.toml`` on the late change on p18, whole run
     - 32 min 25 s
     - ``SIGNOFF PASS ssb_pipe_eco: 30 passed``; setup +14.1 ps (0.014134 ns against 0.014116 ns on p17), hold +5.2 ps, record 15 of 15 (``runs/excerpts/p18_eco_signoff.txt``)
   * - ``signoff run -j 12 signoff/ssb_top.toml`` on t19, whole run, after the pipe's, alone but for CI (13 min) in its first quarter hour
     - 2 h 1 min
     - ``SIGNOFF OPEN ssb_top (not signed off): 28 passed; open: slack, levels``: slack on the six ``rst_n`` hold items alone as above, levels because p18's run reads OPEN (row ``ssb_top:levels:ssb_pipe``); DRC, LVS, routing, electrical, clocks, parasitics, IR and record (15 of 15, t18's figures to the recorded digits) pass (``runs/excerpts/t19_signoff.txt``). ``python3 tests/targets/ir_sum.py`` on p18's and t19's reports: 2.271% VDD and 2.456% VSS, PASS, as for p17 and t18
   * - ``signoff run -j 12 signoff/ssb_top_eco.toml`` on t19 with the late change's pipe of p18, whole run, alone
     - 2 h 8 min
     - ``SIGNOFF OPEN ssb_top_eco (not signed off): 29 passed; open: frozen, slack``: slack on the six ``rst_n`` hold items alone, frozen on the ``tool:`` row's error; its level check passes, since the late change's pipe is signed off, and DRC, LVS, routing, electrical, clocks, IR and record (15 of 15) pass (``runs/excerpts/t19_eco_signoff.txt``). ``make ir-sum-eco``: 2.277% VDD and 2.462% VSS, PASS, as on p17 and t18

With the rows narrowed, a miss of any other slack item (setup, or hold on another path) would read as a failure of the check and no longer as open. The excerpts are in ``runs/excerpts/t19_slack.txt`` and ``t19_eco_slack.txt``.

``make scan-signoff eco-frozen-top`` then ran the scan shift simulation through every chain of the four levels at their final stage, 7 min 41 s in all (each run's wall time includes building its bench):

.. list-table::
   :header-rows: 1

   * - Target
     - Level and databases
     - Chains (flops)
     - Result
   * - ``scan-pipe-final``
     - p18 alone, final stage
     - 2,087 inverting, 2,086 non-inverting
     - SCAN PASS, 27 s
   * - ``scan-top-final``
     - t19 at its final stage, p18's final database in all four instances
     - 0 to 2: 2,611 each, inverting; 3: 2,610, non-inverting; 4, 6, 8, 10: 2,087, inverting; 5, 7, 9, 11: 2,086, non-inverting
     - SCAN PASS, 127 s
   * - ``scan-pipe-eco``
     - the late change's pipe, fix stage
     - 2,087 inverting, 2,116 non-inverting
     - SCAN PASS, 29 s
   * - ``scan-top-eco``
     - the top on the late change's pipe, that pipe's database in all four instances
     - 0 to 3 as t19; 4, 6, 8, 10: 2,087; 5, 7, 9, 11: 2,116, non-inverting
     - SCAN PASS, 125 s
   * - ``scan-faults-final``
     - t19 with chain 2 broken at stage 1000 (one flop bypassed)
     - as ``scan-top-final``
     - ``SCAN FAIL: 1 of 12 chains``, chain 2 alone (1,393 of 2,739 bits wrong), so the target passes: ``scan: fault in chain 2 caught``

``make eco-frozen-top`` passed: the top on the late change's pipe equals t19's database byte for byte (sha256 0001f4c3dcf77f09). The chain lengths equal those of t18 and of the late change on p17.

The ``tool:`` row was tried again on this build: ``signoff run -j 2 signoff/ssb_top_eco.toml --only frozen`` stopped after 66 s with the same ``error run: frozen.start is the final layout itself``, so the row ``ssb_top_eco:frozen`` stays.
