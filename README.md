# Ratnagiri-SSB stencil stream buffer

The stencil stream buffer feeds the four point-operator arrays of one compute cluster of a seismic and weather accelerator. Each of its four pipes takes one FP32 point a cycle of a 32 x 32 point tile and sends one radius-4 star window (25 taps, 800 bits) a cycle. The top level fetches the tiles over the memory NoC, puts the returns back in order and hands each pipe its point stream. It is built in ASAP7 at 1.0 GHz as one hardened pipe partition (`ssb_pipe`, nine 256x128 plane banks and four 64x64 line banks), placed four times, and a top level (`ssb_top`, two 256x256 reorder-buffer macros), 54 SRAM macros in all.

![Top of run t18](doc/images/ssb_top.png)

The top of run t18: the four pipe instances along the north edge, the clock trunk from the `clk` pin on the west edge to the four pipes' clock pins, and the reorder buffer's two macros at the middle of the south edge. `make pictures` writes it and the routed pictures of both levels (`doc/images/ssb_top_route.png`, `doc/images/ssb_pipe_route.png`) from the final databases.

## Targets and results

RTL freeze is declared at commit 5a6cfb2, with the outlines below (the plan, section RTL freeze), and the RTL has one change since, `rst_n`'s capture register (commit d9379df). The pipe's sign-off figures come from run p17 (flow of commit bca8c58, `signoff run -j 4 --record`, run twice, the second time at commit 9c0774d after its two stale pending rows were removed), the last whole sign-off run of the pipe; the fix stage of commit 3e29bfe leaves p17 unchanged. The top's sign-off figures come from run t18: t17 (top on p17, flow of commit bca8c58) with the fix stage of commits 2f5f1f5 to 3e29bfe, built by `make gds-top` at commit 3e29bfe, and its whole sign-off run (`signoff run -j 10 signoff/ssb_top.toml --record`); t16's and t13's are kept beside them for comparison. The late change's figures come from `make eco-layout-pipe` on p17 with the insertion of commit d12be49 and the fix stage of commit 3e29bfe, with its sign-off run (`signoff run -j 4 signoff/ssb_pipe_eco.toml --record`), and from `make eco-layout-top eco-gds-top` on t18 with that pipe (timing of the top alone on the ECO pipe's views, flat timing, and its whole sign-off run, `signoff run -j 12 signoff/ssb_top_eco.toml --record`, started at commit e4090f8 with the pending row that 83726b6 adds). Sign-off figures are from `signoff run` at full size with extracted parasitics and 5% OCV. SRAM figures rest on typical-only fakeram views and are estimates. The release run of `make signoff` from a clean checkout at commit c8bc237 rebuilt p17, t18 and the late change byte for byte (netlists, DEF, GDS, views; SPEF but for its date line) and its runs read the same figures, so the table is also release 1.0's (runs, Release runs).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock `clk`, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack not negative | pipe +21.0 ps (p17; p16 -3.2 ps); top +6.1 ps at SS and passing at every corner in both modes (t18; t13 -30.8 ps), flat of t18 +4.4 ps at SS, +29.2 ps at TT, +41.8 ps at FF | signoff p17, t18; `make flat-timing` |
| Hold | not negative at every corner | pipe +5.3 ps at FF (p17; p16 -8.2 ps); top misses only on `rst_n` into its capture register, -15.7 ps at SS, -16.4 ps at TT, -16.2 ps at FF in func and -18.4 ps at SS in shift (t18; t16 -62.0 ps at SS on `clk` into the register clock's domain); flat of t18 -11.8 ps at SS on `rst_n` alone, +1.0 ps at TT, +2.9 ps at FF, -11.2 ps at SS in shift | signoff p17, t18; `make flat-timing` |
| Register clock `clk_reg` | 500 MHz, divided from `clk`, synchronous | generated clock on the bypass mux, with a root buffer after it; its port registers pass the port-skew check | signoff t13 `clocks` |
| Modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF at both levels | signoff |
| Uncertainty | 30 ps setup, 8 ps hold | in the SDC of both levels | signoff `sdc` |
| Clock latency L at the port registers | below about 500 ps at SS (the plan, section Clock latency and the west ports) | t13 660.8 ps, t14 595.1 ps, t15 527.2 ps, t16 543.9 ps, t17 547.3 ps (tree step, placement parasitics) | t17 flow, runs, Pipe run p17 and top run t17 |
| Pipe clock insertion | about 200 ps at SS (plan budget) | p14 282.1 ps; p15 220.6 ps; p16 226.9 ps; p17 221.7 ps (172.5 ps at TT, 147.5 ps at FF) | signoff p17 |
| SLVT share | at most 28% of cells | pipe 4.5% of 22,811 cells (p17), top 0.5% of 42,595 (t17), both at global route | p17, t17 flow |
| Pipe utilization at the start | 52% | 51.9% | p1 |
| Outlines (frozen) | pipe about 200 x 165 um; top about three times as wide as tall | pipe die 204.174 x 154.440 um (31,533 um2, the goal); top 880.0 x 293.0 um (3.0) | floorplans, signoff `size` |
| Channels between pipes | at most 12 um | 10 um | floorplan check |
| Port-register skew at the tap ports | 5% of the period or 30 ps | pipe passes signoff `clocks` (p17, and the late change's pipe: 19.1 ps); the top's port registers within 27.9 ps of their mean at SS (t18); flat across the four pipes, t18: 23.6 ps at SS, 21.9 ps at TT, 27.7 ps at FF against 50 ps (t16: 29.4, 38.4, 44.9 ps) | signoff p17, t18, `make flat-timing` on t18 |
| Slew | 320 ps at every pin; clock pins 60 ps at TT | pipe: none over at any corner, worst 272 ps (p17; p16: 26 scan-enable pins over at FF, up to 341.5 ps); top: none over at any corner, the pipes' data inputs included (which carry a 60 ps limit in the pipe's views), and clock pins at most 49.2 ps at TT (t18; t17: one logic pin at 385.9 ps at SS and four clock pins at 72.8 ps at TT) | signoff p17, t18 |
| Static IR drop | 3% a rail over both levels (1.0% pipe, 2.0% top) | pipe 0.421% VDD, 0.507% VSS (p17; p15 1.020% VDD); top 1.850% VDD, 1.949% VSS (t18; t13 1.84%, 1.93%); summed 2.271% VDD, 2.456% VSS (p17 and t18), and 2.277%, 2.462% for the late change (`ssb_pipe_eco` and `ssb_top_eco`) | signoff p17 `ir`, t18; `tests/targets/ir_sum.py`, `make ir-sum-eco` |
| DRC, LVS | no rule beyond a stock block's | pipe pass, pass (p17); top pass, pass (t18); the late change's pipe pass, pass | signoff |
| Throughput | 1.0 points a cycle a pipe | 1.0000 | bench, `test=workload` and `test=deep` |
| Bank address to last tap | at most 7 cycles | 7 line feed, 6 the rest | RTL assertions, every bench run |
| Cells at synthesis | pipe 24,000, top 15,000 (estimates) | pipe 17,439, top 33,219 | signoff `size`, synthesis |
| Bench | every run passes, RTL and netlists | 15 of 15 at both levels; gatesim 24 of 24 | signoff p17 |
| Mutants | 85% of 30, 70% of 20 in control | top passes; pipe 29 of 30, 13 of 20 (open) | signoff `mutants` |
| Coverage | 90% of lines and branches | top 99.3% and 99.4%, pipe 100% and 100% | signoff `coverage` |
| Protocol models | no error, under five minutes | 3 of 3 pass, 2 min 38 s | `make model` |
| Late change (ECO) | taps outside the volume read zero; signed at both levels | patched RTL, model and bench pass at both levels (`make eco-bench`); on p17 the inserted cells route with 0 violations, the fix stage splits the crossbar's tap clock leaf, and `ssb_pipe_eco` is **SIGNOFF PASS** (29 checks; clock pins at most 49.1 ps of slew at TT, was 61.3 ps); the top on the ECO pipe (t18) is laid out and streamed, with setup +6.1 ps at SS and +71.5 ps at FF and hold -15.7 and -16.2 ps on `rst_n` alone (the frozen top's window); flat timing of the ECO'd design reads setup +3.3 ps at SS, tap spread 22.8/23.3/30.4 ps and hold -11.3 ps at SS on `rst_n` alone (`make handoff-eco`); its whole sign-off run `ssb_top_eco` is SIGNOFF OPEN with 28 checks passed (levels, DRC, LVS, routing, electrical, clocks, IR 1.856% VDD and 1.955% VSS), slack open on `rst_n` alone and the frozen check open as a `tool:` row, since the command refuses a top that is the signed top's database byte for byte; `make eco-frozen-top` stands in and passes | `make eco-layout-pipe`, signoff `ssb_pipe_eco`, `ssb_top_eco` |

## Status

The design is not signed off. The last whole sign-off runs are p17 (pipe, SIGNOFF OPEN with only its control mutants open), t18 (top, SIGNOFF OPEN: 27 checks pass, electrical, clocks, parasitics, IR, DRC and LVS among them; open are hold on `rst_n` alone and the level check, which waits for the pipe), `ssb_pipe_eco` (the late change's pipe, **SIGNOFF PASS**, 29 checks) and `ssb_top_eco` (the top on the late change's pipe, SIGNOFF OPEN: 28 checks pass, its level check among them; open are hold on `rst_n` alone and the frozen check, which the command cannot run here). `runs/signoff.csv` holds the figures of these runs. Every miss is listed in `signoff/pending` with its figure, each row keyed on the items that it excuses.

The build machine was replaced on 2026-12-29, and the checkout at commit 8ba5d87's flow built p18 and t19 from an empty build folder: the pipe's ECO stage routed its second round differently from p17 (Open), as in an earlier rebuild whose DEF, SPEF, GDS and views then differed from p17's, and t19's database differs from t18's in its SHA-256. p18's whole sign-off run reads SIGNOFF OPEN on its control mutants alone and the late change on it SIGNOFF PASS, both with p17's figures; t19's whole run reads SIGNOFF OPEN with 28 checks passed, open on slack (the six hold items on `rst_n` alone, at t18's figures) and on the level check, as t18's; the whole run of the top on the late change's pipe reads SIGNOFF OPEN with 29 checks passed, its level check among them, open on the same six slack items and on the frozen check of the `tool:` row; and every scan chain of the four levels passes (runs, Release runs, Rebuild on a replaced machine). The figures in the table are p17's and t18's as recorded; the record check of each of the four runs finds its 15 figures within 2% of them.

Commit 837d633 changes the bench, the interface note's wording of the write channel and the late change's bench patch, and no RTL, constraint or flow file, so the layouts and figures above stand. The whole sign-off runs above ran their bench, gatesim and mutants checks on the bench before it; on the new bench, CI's lock, design, bench, coverage and mutants checks pass at the top and at the pipe but for its control mutants (13 of 20, open as before), `make eco-bench` passes at both levels, the pipe's gatesim passes 24 of 24 on a rebuild of the pipe at commit 5f248e4, and the top's gatesim has not been run on the new bench, since the top was not rebuilt to its final netlist on this machine (runs, Bench faults).

Release 1.0 (git tag `v1.0`) goes out with these misses and is not signed off. Its databases are those of `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty build folder at commit c8bc237 (runs, Release runs), which rebuilt p17, t18 and the late change byte for byte in their netlists, DEF, GDS and views and read the same figures. Under the release bars, where a pending row excuses nothing, its verdicts are: `ssb_pipe` SIGNOFF FAIL (28 passed; mutants), `ssb_pipe_eco` **SIGNOFF PASS** (30 passed), `ssb_top` SIGNOFF FAIL (28 passed; slack on `rst_n`, levels), `ssb_top_eco` SIGNOFF FAIL (29 passed; slack on `rst_n`, and the frozen check of the `tool:` row). It took 9 h 21 min in two parts. The commits after c8bc237 change records, documents, the order of `make signoff`'s IR sum, and the flow cleanup below, which rebuilt the top from global route to its final database equal to t18's (runs, Release runs, Flow cleanup).

Closed:

- The specification (Plan of the stencil stream buffer, Interface of the stencil stream buffer), the review table with the findings of the first full pass (P1 to P6), of the revised plan (E1 to E5) and of the late change (L1 to L3), and the Murphi models of the NoC read protocol (`make model`).
- RTL of both levels at full size, frozen at 5a6cfb2, with one change since (commit d9379df): `rst_n` enters one capture register beside its pin, every use of the reset reads it or a later stage, and the divider's re-phase reads its second stage a cycle later. The bench checks `clk_reg_phase` every cycle through releases at both divider phases at the reset's minimum length.
- The flow of both levels from synthesis to GDS (`make gds-top`), with an ECO stage on each routed database, and the pipe's views from its final database, one corner a session.
- The pipe's clock tree with SLVT buffers and a feed of its own for the clock gates, built by make in p15: the registers' mean insertion fell from 282.1 ps to 220.6 ps at SS (p16: 226.9 ps) and the SRAM clock pins sit within 7 ps after the registers (55 ps before).
- The pipe's VDD drop: in p15 the cells at a channel's edge hung 3.9 um of rail from the channel's one strap (7.14 mV against 7.0 mV). With M5 straps at 2.7 um (commit 2b90e19) p16 reads 0.44% VDD and 0.53% VSS at sign-off.
- Pipe slack and slew (p17, commits 00e6ce1 and bca8c58): p16's misses came from its ECO stage, which judged the nets that it created by wire load and then rerouted. New nets are now estimated on placement beside the routed nets' extraction, hold is repaired again in the second round, and placement bounds fanout at 32, which split the 82-load scan-enable net. p17 reads setup +21.0 ps at SS, hold +5.3 ps at FF and no pin over the slew limit (worst 272 ps) at sign-off.
- Register-clock hold (t17, commits 43eaa15 and bca8c58): with SS and FF loaded together the flow read the crossings from `clk` 178.4 ps too low at FF and left every register-clock data pin out of hold repair, so t16 missed by 62.0 ps at SS there. The ECO stage now pads those crossings on the slow corner's figure, which is right, and the register clock's own paths on both corners. Flat timing of t17 misses hold only on `rst_n` (-11.3 ps at SS), and passes at TT and FF (t16: -62.0, -47.1, -37.7 ps).
- Slew left after the ECO stage (t18 and the late change's pipe, commits 2f5f1f5 to 3e29bfe): the ECO stage repairs slew on placement estimates, and a routed net or clock leaf could stay over. A fix stage after it (`flow/fix.tcl`) reads the routed extraction at SS, TT and FF, buffers each logic net over 95% of the 320 ps limit, splits each clock leaf with a register pin over 55 ps at TT (a copy of the leaf's buffer takes the far pins), and routes only the changed nets. On t17 it buffered `_51093_`'s net (385.9 ps at SS) and split pipe 2's slot 0 leaf (72.8 ps at TT); on the late change's pipe it split the crossbar's tap leaf (61.3 ps at TT); on p17 it found nothing and kept the database. It also renames nets that share an instance's name: the ECO stage's register-clock delay stages had given 28 nets their buffer's name, and OpenSTA then read those nets without parasitics, which failed the top's `parasitics` check.
- Top setup and the tap-register spread: in t16 the final database meets setup (+9.5 ps) and flat timing meets setup in every session (+8.7 ps at SS) with the four pipes' tap registers within 29.4, 38.4 and 44.9 ps of their mean at SS, TT and FF. The causes were the trunk's west half routed beside dense wiring (now double spacing on the trunk's nets), pipe input pins driven at up to 1.8 ns of slew (now a 60 ps limit in the pipe's views) and the ECO stage's first round judging its new nets by wire load (setup is now repaired again in its second round).
- Top clock trunk (commit bfd3d40): the pipes hang from a matched trunk of 747 um and seven SLVT stages. Built alone it reaches the four pipe pins within 1.3 ps at SS, TT and FF. The plan's 200 ps for the trunk is out of reach (318 ps at SS), and the plan carries that split. With p15's tree the top's registers sit at 527.2 ps in t15 (t13: 660.8 ps).
- The top's floorplan placed the reorder buffer's banks in name order, so every return bit crossed both banks and 1,461 cells filled the channel between their backs, the cause of t14's logic slews. The low half's bank now stands beside its pins and the channel is blocked (commit df8eac0). In t15 global route reads setup +40.9 ps with no slew miss in its report (t14: -30.8 ps and 195 report lines).
- Hold repair at the tree and global-route stages runs at the top again (1,480 and 82 buffers in t15, none in t14), with the register clock's data pins and the `rst_n` capture register left out (see Open for what that leaves).
- The return gate's 90 ps from the tree step to sign-off in t13 is traced (76 ps in its long branch from the clock port) and the early gate lead is gone. In t15 the gate's registers sat 0.6 ps from the mean at the tree step.
- The pipe's mutant survivor 105 replayed: the difference stays on a line-lane clock gate and reaches no port or macro pin (runs, Pipe mutants).
- The late change as patches in `eco/` (one new module, `ssb_tap_mask`, the model's zero and interior rules, two ECO bench runs), reviewed before it was written (findings L1 to L3). `make eco-bench` passes lock, design, bench, coverage and mutants at both levels.
- The late change's layout stages: `make eco-layout-pipe` inserts `ssb_tap_mask` into the final pipe database, `make eco-layout-top` checks the ECO pipe's abstract against the frozen pipe's (size, pins, obstruction layers) and times the top on the ECO pipe's views at SS and FF, `make eco-gds-top` streams the top with the ECO pipe, and `make signoff` runs both ECO configurations, the late change's flat timing and the scan shift through the top on the ECO'd pipe. On t13 with p14's ECO the top read the frozen top's figures at SS and FF with the same endpoints, and the ECO'd pipe's scan shift passed.
- The late change's pipe on p17 is signed off: `ssb_pipe_eco` is SIGNOFF PASS with 29 checks (frozen outline, pins and placement, slack, electrical, clocks, DRC, LVS, IR, mutants), after the fix stage split its tap clock leaf (61.3 ps to at most 49.1 ps of slew at TT).
- Top slew, clocks and parasitics (t18): no logic pin over 320 ps and no clock pin over 60 ps at TT (worst 49.2 ps), port registers within 27.9 ps of their mean, and every net extracted, in its whole sign-off run.
- The whole sign-off run of the top on the late change's pipe (`ssb_top_eco`, run alone, 2 h 6 min): 28 checks pass, its level check among them, since the late change's pipe is signed off; open are `rst_n` and the frozen check (see Open).
- Release runs (runs, Release runs): `signoff run --release` on each configuration, and `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty build folder to its end, with each level's verdict and the wall time.
- Hand-off targets `make handoff` and `make handoff-eco`, and the integration notes (doc, Integration notes). `make handoff` ran on p17 and t18 (42 files, the flat report with its two `rst_n` misses among them), and `make handoff handoff-eco` on the clean release run's databases (42 and 69 files, 12 minutes).
- Flow cleanup: every incremental global route in `flow/route.tcl`, `flow/eco.tcl` and `flow/fix.tcl` names its congestion report in the build folder, so no file with a name of random bytes lands in the checkout's root any more, and the ECO and fix stages share one state report, placement record, legalization and changed-net list (`flow/reroute.tcl`) instead of copies. Rebuilt from global route at the same thread counts, the top's routed, ECO and fix SPEF and its final DEF, netlist and SPEF equal t18's; the pipe's global routes with and without the named report give p17's route guides, and its ECO stage gives the same result with the old and the new scripts on one input (runs, Release runs, Flow cleanup).
- Our own checks beside the command (`make signoff-scripts`, each seen to fail on a bad input with `make signoff-scripts-faults`), and the scan shift simulation through every chain of the four signed levels at their final stage (`make scan-signoff`, phase 4 of `make signoff`). On the rebuild p18 and t19 every chain delivers its pattern: the top's chains 0 to 2 of 2,611 flops and 3 of 2,610, the pipes' chains of 2,087 and 2,086 flops as reached from the top's ports, and 2,087 and 2,116 on the late change's pipe, alone and in all four instances; with one flop of chain 2 bypassed the run fails on chain 2 alone (runs, Release runs, Rebuild on a replaced machine).
- The register block's write channel at the ports of `ssb_top`: the bench's register-bus master checks at every `clk_reg` edge, once a reset has acted, that `s_axi_awready` and `s_axi_wready` are equal, rise only after a cycle with both valids high and no response pending, and take AW and W together with no response pending, and `test=regs` offers AW before W, W before AW, and writes while a response is held. `make bench-faults` (a CI step) plants four one-line faults of that channel in copies of the RTL, among them a ready that rises in every idle cycle, which the bench had let pass; the bench check fails on each with the lines that its patch names, and the script fails on a patch that plants no fault (runs, Bench faults).

Open:

- The `rst_n` window (rows `ssb_top:slack:hold/*`, `ssb_top_eco:slack:hold/*`, `flat_timing:flat:hold/*/SS` and `flat_timing_eco:flat:hold/*/SS`, each keyed on the hold items that miss, so that the command reads any other miss of the slack check as a failure; the flat timing script fails on every failing session whatever the list says): t18's sign-off misses hold by 15.7 ps at SS, 16.4 ps at TT and 16.2 ps at FF on `rst_n` into its capture register, and flat timing by 11.8 ps at SS. In the path report the port's reference register arrives at 487.8 ps (early) and the capture register at 545.3 ps (late) at SS, and the derates on those two clock paths take most of the 162 ps that the budgets and uncertainty leave. It needs L some 70 ps lower (near 450 ps at SS, from the derate ratio in runs, Top run t18). Three builds lowered L for it (t15, t16, t17: from 660 ps to about 545 ps); a study of the trunk found only a wider M6 wire to lower it further (239 ps instead of 323 ps at SS on global-route parasitics), which the flow's extraction does not credit, and a non-scan capture flop has no smaller setup and hold (runs, Pipe run p17 and top run t17, and Top run t18). A timing session of our own on t18's sign-off database read that register's setup at SS as +11.7 ps beside hold -20.3 ps (its reference register picked a little off sign-off's): the two add up to less than zero at SS, so no delay on the data path and no shift of the capture clock meets both there. A further timing study on t18's database (runs, Top run t18) set the tree step's 79.4 ps lag of the top's registers behind the pipes' to zero: the top alone then closes the window's sum at SS (+11.6 ps), but flat timing of the same change, whose budgets count from the mean over both levels, misses `rst_n` setup by 38.4 ps at SS, since the top's registers then sit some 80 ps ahead of the pipes'. The lag therefore stays, and the row needs a lower latency of the whole block at the same alignment: in t18 the pipes' registers sit near 533 ps at SS, about 205 ps inside the pipe and some 328 ps of trunk, against the plan's 200 ps for each. That takes a build of both levels, which has not been made. Two later studies on t18 and p17 found no shortcut: moving the capture register's clock to an earlier west stage and shortening its data path, timed in the SDC's sessions, raises the window's sum at SS to at most 5.7 ps, short of the 6.6 ps that the top's two modes and flat timing need, and clock gates cloned beside their registers did not lower the pipe's latency in three tree-step trials (runs, Top run t18).
- Flat timing of t18 fails 2 of 12 sessions, both on the `rst_n` window at SS (-11.8 ps in func, -11.2 ps in shift). Setup passes in every session (+4.4 ps at SS).
- The frozen check of the top on the late change's pipe (row `ssb_top_eco:frozen`, reason `tool:`): the command stops it with `error run: frozen.start is the final layout itself`, because the ECO pipe's abstract equals the frozen pipe's and the top's database with it is the signed one byte for byte, as the plan asks. `make eco-frozen-top` (`tests/targets/eco_frozen.py`) stands in: it compares the two databases' SHA-256, passes on them and fails on a planted change (`make signoff-scripts-faults`). The run needs the machine to itself: its Python process reached 26 GB, and two starts beside t18's run were killed by the out-of-memory killer.
- The ECO stage still gives its register-clock delay nets the names of their buffers, which the fix stage renames. Naming them in the ECO stage would change the built stages' nets, so it waits for the next build of both levels.
- `flow/eco_insert.tcl` (the late change's insertion) keeps its own copies of the state report, placement record and legalization that `flow/reroute.tcl` now holds; its stage was not rebuilt with the shared ones, so they wait for its next build.
- The pipe's ECO stage does not always repeat: from a detailed route whose SPEF equals p17's but whose database came from another global-route run, its second round's incremental route ended its first pass with 595 violations instead of p17's 596, and its SPEF, final DEF, GDS and timing views then differ from p17's (netlist and abstract equal), with the old script as with the new. A build from an empty build folder at commit 8ba5d87 gave 595 again, so the checkout now builds p18 and t19 rather than p17 and t18; p18's whole sign-off run reads p17's figures (runs, Release runs, Rebuild on a replaced machine). A further build from an empty build folder on the next replaced machine, at commit 5f248e4 with the same flow, began that pass at 596, as p17 did; its files were not compared with p17's, which that machine did not hold (runs, Bench faults). The cause was not traced.
- Clock nets route on M5 to M7 without a non-default rule: with double spacing on every clock net, global route stopped with `STA-0341` in t14.
- Top mutants: the top passes (29 of 30, 19 of 20 in control, run on commit 837d633), but its two survivors in the distributor, general 23 (`take` stuck at 1 at the skid register's load) and control 93 (`active` stuck at 1 in `fire`), have no test that catches them and were not examined (runs, Bench faults).
- Pipe mutants: 13 of 20 control mutants caught (bar 14); the survivors are equivalent under the interface rules in a scratch formal run.
- The frozen top's level check (row `ssb_top:levels:ssb_pipe`) stays open while the frozen pipe is not signed off; the top on the late change's pipe passes its level check.
- Release 1.0 is not signed off (see Status): with the release bars the frozen pipe fails on its control mutants, both tops on `rst_n` hold, the frozen top on its level check and the top on the late change's pipe on the frozen check that the command cannot run here. Our own scripts in that run failed flat timing on `rst_n` in both views and, in phase 2, the summed IR drop, which read the top's report while the top's run had emptied it; run after the top's run it passes (2.271% VDD, 2.456% VSS), and `make signoff` now runs it in phase 4.
- `make signoff` takes longer than the five hours that the target allows: the clean run at c8bc237 took 5 h 21 min and 4 h 0 min (9 h 21 min, 8 h 53 min without the pipe runs that its second part repeated). Its longest chain is the pipe's build (1 h 25 min), the top's build after it (3 h 27 min: ECO stage 69 min, detailed route 48 min, fix stage 32 min), the top's release run (1 h 51 min on 12 threads) and the run of the top on the late change's pipe (1 h 36 min alone). The two top runs cannot share this machine's 47 GB (two starts side by side were killed by the out-of-memory killer), so a five-hour run needs a shorter top build; none was tried. Phase 4 now also runs `make scan-signoff`, which took 7 min 41 s with `make eco-frozen-top` on p18 and t19.
- Where the row alignment changes between rows, a pipe can miss a few cycles of input, and keeps at least 0.99 points a cycle over a job: the lowest rate of a job over 1,024 bench runs with every residue of ROW_PITCH, 16 plane-pitch and 16 base offsets modulo 64 bytes and returns within 297 cycles was 0.9931 (`runs/rate_sweep/run.sh`; runs, Input rate over row alignments). The interface note states one point a cycle for pitches that are multiples of 64 bytes.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS signs a level off.
- OpenROAD and Yosys (with `read_slang`) for the flow, Verilator 5 and Icarus Verilog 13 for simulation, KLayout for pictures and streaming.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies.
- `rumur` (Debian package) for `make model`, which runs outside CI.
- Python 3 with the KLayout module (`$PYTHON_EXE`) for streaming GDS, and OpenSTA's `sta` for flat timing.

## Test command

CI runs `.ci/run`, which checks the tools and runs `make ci`. That is signoff's lock, design, bench, coverage and mutants checks at both levels, the bench on copies of the RTL with planted register-bus faults (`make bench-faults`), the four-state check, the pipe through global placement with the floorplan check, its scan shift simulation and SLVT share, and `signoff run --early` on the placed pipe and the synthesized top. Its last line is `N passed, N failed`.

Outside CI, `make signoff` builds both levels from the checkout to GDS and runs in four phases: once the pipe is built, `signoff run` on the pipe and the late change's pipe (insertion, fix stage, views and its run) one at a time beside the top's build (`make -j2`); then `signoff run` on the top beside our own scripts (`make signoff-scripts`: flat timing across both levels, the top's outline, the floorplan checks and the SLVT share on the final databases) and the top's database on the ECO pipe; then `signoff run` on the top on the ECO pipe alone; and last the IR drop summed over both levels from the two runs' reports (`make ir-sum`), the late change's flat timing, its summed IR drop (`make ir-sum-eco`), `make eco-frozen-top`, and the scan shift simulation through every chain of the four signed levels at their final stage (`make scan-signoff`: the frozen pipe alone, the frozen top with the frozen pipe's database in all four instances, the late change's pipe alone, and the top on the late change's pipe with that pipe's database in all four instances, each failing on any chain that does not deliver its pattern, and a fault run that breaks one of the final top's chains and must fail on it alone). `make signoff SIGNOFF_FLAGS=--release` judges each level by the release bars. `make signoff-scripts-faults` and `make gds-faults` feed those scripts and the GDS step bad inputs, each of which must fail. `make eco-bench` runs the function checks on the late change's patched copy, and `make handoff` writes the hand-off views into `build/handoff`. From a clean checkout it took 9 h 21 min at commit c8bc237 (runs, Release runs). A build of both levels from an empty build folder took 4 h 1 min for p14 and t13 (`make -j2 gds-top`, detailed routing on 12 threads and the other stages on 4), and the top's whole sign-off run some 95 minutes (t13), 2 h 8 min for t16 with flat timing and CI beside it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table, the integration notes, the protocol model note, the layout pictures |
| `rtl/` | SystemVerilog, one module a file, `ssb_pkg.sv` first |
| `tb/` | the self-checking testbench and the macro models |
| `model/` | the reference model of the windows and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and `flow.mk` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tests/` | the planted bench faults, the four-state check, the floorplan and scan checks, our own sign-off scripts, flat timing and the project's test cases |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the late change as patches to the RTL, model and testbench, its design files and `eco.mk` |

`make help` lists the targets. `build/` holds every result and is never committed.
