Release runs
============

A release judges each level by the release bars, under which nothing may be open: a row of ``signoff/pending`` no longer excuses a failed item. We ran ``signoff run --release`` once on each configuration, and ``make signoff`` from a clean checkout with an empty build folder.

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
     - ``slack``: hold on ``rst_n`` in both modes at SS, TT and FF (row ``ssb_top:slack``)
   * - ``ssb_top_eco`` (t18 on the late change's pipe)
     -
     -
     - not run on these builds
     - see below

The late change's pipe is the one level that meets the release bars. Its run passes the same checks as its whole run of record and, in addition, the record check (its figures lie within 2% of ``runs/signoff.csv``), which a run without ``--record`` compares and a recording run does not. The frozen pipe fails only on the mutant row that the whole run listed as open, since the survivors are equivalent under the interface rules and no legal test reaches them (runs, Pipe mutants). The checks and verdicts are in ``runs/excerpts/release_ssb_pipe.txt``, ``release_ssb_pipe_eco.txt`` and ``release_ssb_top.txt`` (build paths shortened to ``build/``).

The top's run did not end. After 72 minutes its Python process (18 GB) was killed by the out-of-memory killer while the clean run below routed the pipe again beside it, with that run's ECO stage at 15.5 GB and a timing session of the top's run at 13.7 GB. By then 24 checks had passed (among them DRC, LVS, equivalence, gate-level simulation, mutants, electrical, clocks and parasitics), and ``slack`` had failed on the ``rst_n`` window alone, as in t18's whole run. Routing, IR, levels, goals, faults and record were not reached. The top on the late change's pipe needs the machine to itself as well (26 GB). Both release runs of the top therefore come from the second and third phases of the clean run below, which builds the same databases again (see below).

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

The run was stopped at 10:18 UTC, 5 h 21 min after its start, with phase 1 complete and phase 2 begun: our own scripts had run once with 5 of 7 passing (flat timing fails 2 of 12 sessions on the ``rst_n`` window as in t18, and the summed IR drop failed because the top's release run had not yet written its report), and the top on the late change's pipe was rebuilt and timed (setup +6.1 ps at SS, hold -15.7 ps on ``rst_n``, as recorded for t18). The run is resumed by the same command in the same folder, which keeps every finished stage, and its wall time is then the sum of both parts. The top's release run, the top on the late change's pipe, flat timing, the scan shift and the summed IR drop, and the run's wall time, follow in its second part.
