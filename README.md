# Ratnagiri-SSB stencil stream buffer

The stencil stream buffer feeds the four point-operator arrays of one compute cluster of a seismic and weather accelerator. Each of its four pipes takes one FP32 point a cycle of a 32 x 32 point tile and sends one radius-4 star window (25 taps, 800 bits) a cycle. The top level fetches the tiles over the memory NoC, puts the returns back in order and hands each pipe its point stream. It is built in ASAP7 at 1.0 GHz as one hardened pipe partition (`ssb_pipe`, nine 256x128 plane banks and four 64x64 line banks), placed four times, and a top level (`ssb_top`, two 256x256 reorder-buffer macros), 54 SRAM macros in all.

![Routed pipe](doc/images/ssb_pipe_route.png)

The routed pipe (run p14): nine plane banks along the south edge as mirrored pairs around their pin channels, the line banks in the middle band and the 802 output registers under the tap pins on the north edge.

## Targets and results

RTL freeze is declared at commit 5a6cfb2, with the outlines below (the plan, section RTL freeze). The pipe's figures come from run p14, built by the flow of commit 5aaabc6, and the top's from run t12, built by the flow of commit 18a271f, both on the frozen RTL, with their whole sign-off runs, and listed in `runs/index.rst`. Sign-off figures are from `signoff run` at full size with extracted parasitics and 5% OCV. SRAM figures rest on typical-only fakeram views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock `clk`, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack not negative | pipe +17.6 ps; top -59.8 ps (17 paths into pipe 2's input registers); flat -138.7 ps | signoff p14, t12; `make flat-timing` |
| Hold | not negative at every corner | pipe +8.2 ps; top -14.1 ps at SS, -2.7 ps at FF (`rst_n` into its register, one endpoint); flat -12.3 ps at SS | signoff p14, t12; `make flat-timing` |
| Register clock `clk_reg` | 500 MHz, divided from `clk`, synchronous | generated clock on the bypass mux, with a root buffer after it; its port registers pass the port-skew check | signoff t12 `clocks` |
| Modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF at both levels | signoff |
| Uncertainty | 30 ps setup, 8 ps hold | in the SDC of both levels | signoff `sdc` |
| SLVT share | at most 28% of cells | pipe 3.8% of 22,814 cells, top 0.7% of 41,482 | `make signoff-scripts` on p14, t12 |
| Pipe utilization at the start | 52% | 51.9% | p1 |
| Outlines (frozen) | pipe about 200 x 165 um; top about three times as wide as tall | pipe die 204.174 x 154.440 um; top 880.0 x 293.0 um (3.0) | floorplans |
| Channels between pipes | at most 12 um | 10 um | floorplan check |
| Port-register skew at the tap ports | 5% of the period or 30 ps | pipe passes signoff `clocks`; flat across the four pipes 39.2 ps against 50 ps | signoff p14, `make flat-timing` on t12 |
| Static IR drop | 3% a rail over both levels (1.0% pipe, 2.0% top) | pipe 0.933% VDD, 0.911% VSS; top 7.79% VDD, 7.23% VSS; summed 8.72% VDD, 8.15% VSS (open); top grid alone at the floorplan 1.69% VDD, 1.97% VSS with each pipe's power spread over its pins | signoff `ir`, `make grid-drop-top` |
| DRC, LVS | no rule beyond a stock block's | pipe pass, pass; top pass, pass | signoff p14, t12 |
| Throughput | 1.0 points a cycle a pipe | 1.0000 | bench, `test=workload` and `test=deep` |
| Bank address to last tap | at most 7 cycles | 7 line feed, 6 the rest | RTL assertions, every bench run |
| Cells at synthesis | pipe 24,000, top 15,000 (estimates) | pipe 17,439, top 33,225 | signoff `size`, synthesis |
| Bench | every run passes, RTL and netlists | 12 of 12 at both levels; gatesim 24 of 24 at both levels | signoff |
| Mutants | 85% of 30, 70% of 20 in control | top passes; pipe 29 of 30, 13 of 20 (open) | signoff `mutants` |
| Coverage | 90% of lines and branches | top 99.3% and 99.4%, pipe 100% and 100% | signoff `coverage` |
| Protocol models | no error, under five minutes | 3 of 3 pass, 2 min 38 s | `make model` |

## Status

The design is not signed off. Both levels have been built from the checkout to GDS and through a whole `signoff run` in both modes (pipe run p14, top run t12). The pipe passes 28 checks, and only its control mutants are open (SIGNOFF OPEN). The top passes 24 checks, DRC, LVS, routing, equivalence, crossings, gatesim 24 of 24, mutants and coverage among them. Its slack, electrical, clocks and IR checks are open, and so is its level check, because the pipe is not signed off. Its record check failed in the whole run only because `runs/signoff.csv` still held t11's slacks. They were renewed with `signoff run --only slack --record`. Every miss is listed in `signoff/pending` with its figure.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the Murphi models of the NoC read protocol (`make model`).
- RTL of both levels at full size, frozen at 5a6cfb2. The testbench and reference model: 12 runs at both levels, among them a job of the maximum 1,023 planes and `STRAY_COUNT` driven past its saturation.
- The flow of both levels from synthesis to GDS (`make gds-top`), with an ECO stage on each routed database, and the pipe's views (LEF, Liberty at SS, TT and FF, netlist, SPEF) from its final database, one corner a session.
- Pipe electrical: the four scan-enable slews of p13 are gone at the ECO stage's 15% margin (run p14).
- Pipe IR drop: 0.933% on VDD (run p14), with M5 straps at 1.8 um over the line banks (`runs/pipe_grid_eco.rst`).
- Top register clock: a root buffer after the bypass mux gives the tree builder one tree to build, and a late leaf beside the mux is fed from the root and delayed to the mean. The register domain's port registers now pass the port-skew check (259 ps of spread in t11).
- Top hold: the west registers get a branch of their own off the register tree, balanced to the mean. Hold on `rst_n` went from -158.1 ps to -14.1 ps at SS and from -54.2 ps to -2.7 ps at FF, and it is the only hold miss in func mode (`runs/top_t12.rst`).
- Top tie cells: each constant output's port buffer has its own tie cell, and the 833 ps tie net of t11 is gone. The slot clock trees' leaf inputs are no longer over the slew limit.
- The grid-only drop at the top floorplan (`make grid-drop-top`, `runs/top_grid_drop.rst`): 1.69% on VDD and 1.97% on VSS with each pipe's power spread over its pins, 7.34% and 6.86% with it at the pipe's centre line, where the `ir` check puts it.
- Our own checks beside the command (`make signoff-scripts`, each seen to fail on a bad input with `make signoff-scripts-faults`): flat timing across both levels, IR drop summed over both levels, the top's outline, floorplan and SLVT share. The scan shift simulation (`make scan-pipe`, `make scan-top`) and the four-state check run in CI or beside it.
- `make signoff` builds both levels to GDS and runs the command at each level and then those scripts.
- Our own scripts on p14 and t12 (`make signoff-scripts`): the outline, both floorplan checks and the SLVT shares pass. Flat timing and the summed IR drop fail, as listed below.
- Scan shift simulation on the final netlists of p14 and t12 (`make scan-pipe SCAN_STAGE=6_final`, `make scan-top SCAN_STAGE=6_final`): all chains deliver the pattern, and the divider register is named as left off the chains.

Open:

- Top setup: -59.8 ps at SS on 17 paths from the distributor's read-slot registers into pipe 2's input registers. Flat timing reads -138.7 ps at SS on the distributor into pipe 3's descriptor registers (t11: -41.9 ps).
- Top hold on `rst_n`: -14.1 ps at SS, -6.2 ps at TT, -2.7 ps at FF, one endpoint. In shift mode at SS three AXI4-Lite handshake inputs into their registers miss as well (the four together by 38.8 ps). Its window cannot close at SS under the SDC as written. A port path gets no clock reconvergence credit, so the 5% derates of two clock paths of about 640 ps take some 160 ps of the 200 ps between the input's minimum and maximum delay (the plan, section Timing budgets). A minimum input delay for `rst_n` from the integration is needed.
- Top slew: 112 pins over 320 ps at SS. 64 are scan-enable pins of the distributor's slot registers for pipes 2 and 3 (up to 472 ps), on nets of up to 38 loads behind one BUFx24, and 48 are logic pins up to 375 ps.
- Top clocks: the reorder buffer's return-data registers are clocked up to 60.5 ps after the `clk` port registers' mean at SS (bar 50 ps, 105 of 861 over), and 11 distributor clock pins reach 114 ps of slew at TT (bar 60 ps).
- Top IR drop: 7.79% on VDD and 7.23% on VSS against 2.0%, at the pipes' centre lines, where the check feeds each pipe's 95.7 mW. The drop summed over both levels fails with it. A grid with M8 at a 4.2 um pitch and M7 straps at 5.4 um centred on each pipe reads 1.63% and 1.71% on the grid alone with the check's loading, and passed the DRC deck at the floorplan stage in a scratch run (sampled windows, no routing). It is committed for the next top build and not yet built (`runs/top_grid_drop.rst`).
- Pipe mutants: 13 of 20 control mutants caught (bar 14); the reasons for the seven survivors are in `runs/pipe_mutants.rst`.
- The late change (taps outside the volume read as zero, review case S2) is not built, and no change has been made by ECO.
- Where the row alignment changes between rows, a pipe can miss a few cycles of input. The interface note states the rate for pitches that are multiples of 64 bytes.
- The locked limits plan 48,000 cells a pipe and 30,000 at the top, twice the requirements' estimates; the plan's Size section gives the measured counts.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS signs a level off.
- OpenROAD and Yosys (with `read_slang`) for the flow, Verilator 5 and Icarus Verilog 13 for simulation, KLayout for pictures and streaming.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies.
- `rumur` (Debian package) for `make model`, which runs outside CI.
- Python 3 with the KLayout module (`$PYTHON_EXE`) for streaming GDS, and OpenSTA's `sta` for flat timing.

## Test command

CI runs `.ci/run`, which checks the tools and runs `make ci`. That is signoff's lock, design, bench, coverage and mutants checks at both levels, the four-state check, the pipe through global placement with the floorplan check, its scan shift simulation and SLVT share, and `signoff run --early` on the placed pipe and the synthesized top. Its last line is `N passed, N failed`.

Outside CI, `make signoff` builds both levels from the checkout to GDS (`make gds-top`), runs `signoff run` on the pipe and then the top, and then our own scripts (`make signoff-scripts`): flat timing across both levels, the IR drop summed over both levels, the top's outline, the floorplan checks and the SLVT share on the final databases. `make signoff-scripts-faults` and `make gds-faults` feed those scripts and the GDS step bad inputs, each of which must fail. A build of both levels took about three hours in runs p13 and t11, with detailed routing on 12 threads (p13 on 8) and the other stages on 4. Run t12 took 2 h 5 min from the placed top to GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table, the protocol model note |
| `rtl/` | SystemVerilog, one module a file, `ssb_pkg.sv` first |
| `tb/` | the self-checking testbench and the macro models |
| `model/` | the reference model of the windows and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and `flow.mk` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tests/` | the four-state check, the floorplan and scan checks, our own sign-off scripts, flat timing and the project's test cases |
| `runs/` | the run table and a record of each run that decided something |

`make help` lists the targets. `build/` holds every result and is never committed.
