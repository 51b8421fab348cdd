# Ratnagiri-SSB stencil stream buffer

The stencil stream buffer feeds the four point-operator arrays of one compute cluster of a seismic and weather accelerator. Each of its four pipes takes one FP32 point a cycle of a 32 x 32 point tile and sends one radius-4 star window (25 taps, 800 bits) a cycle. The top level fetches the tiles over the memory NoC, puts the returns back in order and hands each pipe its point stream. It is built in ASAP7 at 1.0 GHz as one hardened pipe partition (`ssb_pipe`, nine 256x128 plane banks and four 64x64 line banks), placed four times, and a top level (`ssb_top`, two 256x256 reorder-buffer macros), 54 SRAM macros in all.

![Top of run t15](doc/images/ssb_top.png)

The top of run t15: the four pipe instances along the north edge, the clock trunk from the `clk` pin on the west edge to the four pipes' clock pins, and the reorder buffer's two macros at the middle of the south edge. `make pictures` writes it and the routed pictures of both levels (`doc/images/ssb_top_route.png`, `doc/images/ssb_pipe_route.png`) from the final databases.

## Targets and results

RTL freeze is declared at commit 5a6cfb2, with the outlines below (the plan, section RTL freeze), and the RTL has one change since, `rst_n`'s capture register (commit d9379df). The pipe's sign-off figures come from run p15 (flow of commit 4897e0f, `signoff run --record` at commit 243cb40), the last whole sign-off run of the pipe. The top's sign-off figures still come from run t13 (flow of commit b9f658a), the last whole sign-off run of the top. Run t15, built on p15 with the reorder buffer's banks in the right order, reached its final database and GDS (`make gds-top`, flow of commit 243cb40) and flat timing, but has no sign-off run, so its figures are the flow's and flat timing's and are marked t15. Sign-off figures are from `signoff run` at full size with extracted parasitics and 5% OCV. SRAM figures rest on typical-only fakeram views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock `clk`, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack not negative | pipe +22.2 ps; top -30.8 ps (t13: `rst_n` into its west registers, the return gate's enable, the distributor into pipe 3's input registers); t15 -61.7 ps at its final database (one endpoint, the return gate's enable), flat -105.5 ps at SS on the same endpoint | signoff p15, t13; t15 flow; `make flat-timing` |
| Hold | not negative at every corner | pipe +7.0 ps; top -35.3 ps at SS, -20.5 ps at TT, -14.6 ps at FF (t13, `rst_n` into its west registers, and at SS the return SRAM into pipe 2's slot registers); t15 -21.0 ps at SS (`rst_n`'s capture register) and -21.1 ps at FF (pipe 0's input pins) in the flow; flat t15 -126.4 ps at SS, -94.8 ps at TT, -78.3 ps at FF, inside the register clock's domain | signoff p15, t13; t15 flow, `make flat-timing` |
| Register clock `clk_reg` | 500 MHz, divided from `clk`, synchronous | generated clock on the bypass mux, with a root buffer after it; its port registers pass the port-skew check | signoff t13 `clocks` |
| Modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF at both levels | signoff |
| Uncertainty | 30 ps setup, 8 ps hold | in the SDC of both levels | signoff `sdc` |
| Clock latency L at the port registers | below about 500 ps at SS (the plan, section Clock latency and the west ports) | t13 660.8 ps, t14 595.1 ps, t15 527.2 ps (tree step, placement parasitics) | t15 flow, runs, Pipe run p15 and top run t15 |
| Pipe clock insertion | about 200 ps at SS (plan budget) | p14 282.1 ps; p15 220.6 ps (171.5 ps at TT, 146.5 ps at FF), SRAM clock pins 7 ps after the registers | p15 final database, extracted |
| SLVT share | at most 28% of cells | pipe 3.0% of 22,128 cells (p15), top 0.5% of 41,730 (t15), both at global route | p15, t15 flow |
| Pipe utilization at the start | 52% | 51.9% | p1 |
| Outlines (frozen) | pipe about 200 x 165 um; top about three times as wide as tall | pipe die 204.174 x 154.440 um (31,533 um2, the goal); top 880.0 x 293.0 um (3.0) | floorplans, signoff `size` |
| Channels between pipes | at most 12 um | 10 um | floorplan check |
| Port-register skew at the tap ports | 5% of the period or 30 ps | pipe passes signoff `clocks`; flat across the four pipes, t15: 54.7 ps at SS, 61.4 ps at TT, 65.9 ps at FF against 50 ps (open; t13: 50.4, 58.8, 65.3 ps) | signoff p15, `make flat-timing` on t15 |
| Slew | 320 ps at every pin | pipe: 16 scan-enable pins over at SS, 53 at FF, up to 356.5 ps (open); top: 96 pins over at SS in t13, none in t15's final flow report | signoff p15, t13; t15 flow |
| Static IR drop | 3% a rail over both levels (1.0% pipe, 2.0% top) | pipe 1.020% VDD (open), passes VSS; top 1.84% VDD, 1.93% VSS (t13) | signoff p15 `ir`, t13 |
| DRC, LVS | no rule beyond a stock block's | pipe pass, pass (p15); top pass, pass (t13) | signoff |
| Throughput | 1.0 points a cycle a pipe | 1.0000 | bench, `test=workload` and `test=deep` |
| Bank address to last tap | at most 7 cycles | 7 line feed, 6 the rest | RTL assertions, every bench run |
| Cells at synthesis | pipe 24,000, top 15,000 (estimates) | pipe 17,439, top 33,219 | signoff `size`, synthesis |
| Bench | every run passes, RTL and netlists | 15 of 15 at both levels; gatesim 24 of 24 | signoff p15 |
| Mutants | 85% of 30, 70% of 20 in control | top passes; pipe 29 of 30, 13 of 20 (open) | signoff `mutants` |
| Coverage | 90% of lines and branches | top 99.3% and 99.4%, pipe 100% and 100% | signoff `coverage` |
| Protocol models | no error, under five minutes | 3 of 3 pass, 2 min 38 s | `make model` |
| Late change (ECO) | taps outside the volume read zero; signed at both levels | patched RTL, model and bench pass at both levels (`make eco-bench`); on p15's database the inserted cells route with 719 violations (open); on p14's with 0 | `make eco-layout-pipe`, signoff `ssb_pipe_eco` |

## Status

The design is not signed off. The last whole sign-off runs are p15 (pipe, SIGNOFF FAIL on `ir` and `electrical`, and OPEN on its control mutants) and t13 (top, SIGNOFF FAIL on slack, electrical, clocks and levels). `runs/signoff.csv` holds p15's figures for the pipe and t12's for the top, so the top's `record` check fails until a top run is recorded. Every miss is listed in `signoff/pending` with its figure.

Closed:

- The specification (Plan of the stencil stream buffer, Interface of the stencil stream buffer), the review table with the findings of the first full pass (P1 to P6), of the revised plan (E1 to E5) and of the late change (L1 to L3), and the Murphi models of the NoC read protocol (`make model`).
- RTL of both levels at full size, frozen at 5a6cfb2, with one change since (commit d9379df): `rst_n` enters one capture register beside its pin, every use of the reset reads it or a later stage, and the divider's re-phase reads its second stage a cycle later. The bench checks `clk_reg_phase` every cycle through releases at both divider phases at the reset's minimum length.
- The flow of both levels from synthesis to GDS (`make gds-top`), with an ECO stage on each routed database, and the pipe's views from its final database, one corner a session.
- The pipe's clock tree with SLVT buffers and a feed of its own for the clock gates, built by make in p15: the registers' mean insertion fell from 282.1 ps to 220.6 ps at SS and the SRAM clock pins now sit 7 ps after the registers (55 ps before). Pipe setup +22.2 ps and hold +7.0 ps at sign-off.
- Top clock trunk (commit bfd3d40): the pipes hang from a matched trunk of 747 um and seven SLVT stages. Built alone it reaches the four pipe pins within 1.3 ps at SS, TT and FF. The plan's 200 ps for the trunk is out of reach (318 ps at SS), and the plan carries that split. With p15's tree the top's registers sit at 527.2 ps in t15 (t13: 660.8 ps).
- The top's floorplan placed the reorder buffer's banks in name order, so every return bit crossed both banks and 1,461 cells filled the channel between their backs, the cause of t14's logic slews. The low half's bank now stands beside its pins and the channel is blocked (commit df8eac0). In t15 global route reads setup +40.9 ps with no slew miss in its report (t14: -30.8 ps and 195 report lines).
- Hold repair at the tree and global-route stages runs at the top again (1,480 and 82 buffers in t15, none in t14), with the register clock's data pins and the `rst_n` capture register left out (see Open for what that leaves).
- The return gate's 90 ps from the tree step to sign-off in t13 is traced (76 ps in its long branch from the clock port) and the early gate lead is gone. In t15 the gate's registers sat 0.6 ps from the mean at the tree step.
- The pipe's mutant survivor 105 replayed: the difference stays on a line-lane clock gate and reaches no port or macro pin (runs, Pipe mutants).
- The late change as patches in `eco/` (one new module, `ssb_tap_mask`, the model's zero and interior rules, two ECO bench runs), reviewed before it was written (findings L1 to L3). `make eco-bench` passes lock, design, bench, coverage and mutants at both levels.
- The late change's layout stages: `make eco-layout-pipe` inserts `ssb_tap_mask` into the final pipe database, `make eco-layout-top` checks the ECO pipe's abstract against the frozen pipe's (size, pins, obstruction layers) and times the top on the ECO pipe's views at SS and FF, `make eco-gds-top` streams the top with the ECO pipe, and `make signoff` ends with `signoff-eco` (both ECO configurations, flat timing and the scan shift on the ECO'd pipe). On t13 with p14's ECO the top read the frozen top's figures at SS and FF with the same endpoints, and the ECO'd pipe's scan shift passed.
- Hand-off targets `make handoff` and `make handoff-eco`, and the integration notes (doc, Integration notes).
- Our own checks beside the command (`make signoff-scripts`, each seen to fail on a bad input with `make signoff-scripts-faults`), and the scan shift simulation on the final netlists.

Open:

- Pipe p15 (rows `ssb_pipe:electrical` and `ssb_pipe:ir`): 16 scan-enable pins of tap registers over the slew limit at SS (53 at FF, up to 356.5 ps), all behind one BUFx24 that the ECO stage's slew repair put on an 83-load net and judged without parasitics; and the VDD drop at 1.020% against the pipe's 1%, at the gated roots in the middle band. Both need a pipe build, and a top build on it. The fix for the slews (a second ECO round on the new extraction, as the top has) is not yet built, and the drop's cause is located but not yet traced to one setting.
- Top timing and clocks: no sign-off run on t15 yet. t13's sign-off misses (setup -30.8 ps, hold -35.3 ps at SS, 96 slew pins, the return registers 120.4 ps early) stand until one is made. In t15 (flow, final database) setup misses by 61.7 ps at one endpoint, the return gate's enable, behind a hold buffer that the ECO stage put on `noc_rsp_valid` where it enters, and hold by 21.1 ps at FF on pipe 0's input pins.
- The `rst_n` window: at global route in t15 its capture register reads -69.7 ps of hold at SS with setup above 40 ps, which the ECO stage's delay stages are to close. After one delay stage it read setup +19.3 ps and hold -21.3 ps, so the window is 2 ps short at L near 530 ps. It needs L some 100 ps lower, or a capture register with smaller setup and hold times.
- Flat timing of t15 fails in all six sessions. Its worst hold paths lie inside the register clock's domain (-126.4 ps at SS, -78.3 ps at FF): the tree, global-route and ECO stages leave every register-clock data pin out of hold repair since commit a805bdc, because with both corners loaded those pins read some 200 ps too late at FF, and that leaves the real misses out too. They need a repair with one corner loaded. The tap registers lie up to 54.7 ps from their mean at SS, 61.4 ps at TT and 65.9 ps at FF (bar 50 ps).
- Clock nets route on M5 to M7 without a non-default rule: with double spacing on every clock net, global route stopped with `STA-0341` in t14.
- Pipe mutants: 13 of 20 control mutants caught (bar 14); the survivors are equivalent under the interface rules in a scratch formal run.
- The top's level check stays open while the pipe is not signed off.
- The late change on the databases: on p15's final database `make eco-layout-pipe` inserts 1,479 cells and removes 176, but the route ends at 719 violations (278 shorts; 412 of the 719 in one 20 by 10 um area at x = 90 to 110 um, y = 120 to 130 um, mostly on M2 among the new flag stage's nets) both incrementally and over the whole block, so the cause lies in the inserted cells' placement; on p14 the same stage routed clean. The ECO's sign-off runs, the top's ECO layout on p15 and release 1.0 are not made.
- `make signoff` from a clean checkout has not been timed in one session. A build of both levels took 4 h 1 min for p14 and t13; p15 took 2 h 0 min of it (with 40 minutes of two failed ECO-stage attempts), and t15 took 3 h 6 min from its floorplan to GDS.
- Where the row alignment changes between rows, a pipe can miss a few cycles of input. The interface note states the rate for pitches that are multiples of 64 bytes.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS signs a level off.
- OpenROAD and Yosys (with `read_slang`) for the flow, Verilator 5 and Icarus Verilog 13 for simulation, KLayout for pictures and streaming.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies.
- `rumur` (Debian package) for `make model`, which runs outside CI.
- Python 3 with the KLayout module (`$PYTHON_EXE`) for streaming GDS, and OpenSTA's `sta` for flat timing.

## Test command

CI runs `.ci/run`, which checks the tools and runs `make ci`. That is signoff's lock, design, bench, coverage and mutants checks at both levels, the four-state check, the pipe through global placement with the floorplan check, its scan shift simulation and SLVT share, and `signoff run --early` on the placed pipe and the synthesized top. Its last line is `N passed, N failed`.

Outside CI, `make signoff` builds both levels from the checkout to GDS, runs `signoff run` on the pipe as soon as the pipe is built, beside the top's build (`make -j2`), then on the top, and then our own scripts (`make signoff-scripts`): flat timing across both levels, the IR drop summed over both levels, the top's outline, the floorplan checks and the SLVT share on the final databases. `make signoff-scripts-faults` and `make gds-faults` feed those scripts and the GDS step bad inputs, each of which must fail. `make eco-bench` runs the function checks on the late change's patched copy, and `make handoff` writes the hand-off views into `build/handoff`. A build of both levels from an empty build folder took 4 h 1 min for p14 and t13 (`make -j2 gds-top`, detailed routing on 12 threads and the other stages on 4), and the top's whole sign-off run some 95 minutes.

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
| `tests/` | the four-state check, the floorplan and scan checks, our own sign-off scripts, flat timing and the project's test cases |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the late change as patches to the RTL, model and testbench, its design files and `eco.mk` |

`make help` lists the targets. `build/` holds every result and is never committed.
