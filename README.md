# Ratnagiri-SSB stencil stream buffer

The stencil stream buffer feeds the four point-operator arrays of one compute cluster of a seismic and weather accelerator. Each of its four pipes takes one FP32 point a cycle of a 32 x 32 point tile and sends one radius-4 star window (25 taps, 800 bits) a cycle. The top level fetches the tiles over the memory NoC, puts the returns back in order and hands each pipe its point stream. It is built in ASAP7 at 1.0 GHz as one hardened pipe partition (`ssb_pipe`, nine 256x128 plane banks and four 64x64 line banks), placed four times, and a top level (`ssb_top`, two 256x256 reorder-buffer macros), 54 SRAM macros in all.

![Routed pipe](doc/images/ssb_pipe_route.png)

The routed pipe (run p14): nine plane banks along the south edge as mirrored pairs around their pin channels, the line banks in the middle band and the 802 output registers under the tap pins on the north edge.

![Routed top](doc/images/ssb_top_route.png)

The routed top (run t13): the four pipe instances along the north edge and the top's own routed logic south of them. Written by `make pictures` from the final databases.

## Targets and results

RTL freeze is declared at commit 5a6cfb2, with the outlines below (the plan, section RTL freeze). The pipe's figures come from run p14, built by the flow of commit 5aaabc6, and the top's from run t13, built by the flow of commit b9f658a, both on the frozen RTL, with their whole sign-off runs, and listed in the run table (runs, Runs). The pipe of p14 was built again from the checkout for t13 and its whole sign-off run gave the same figures. Sign-off figures are from `signoff run` at full size with extracted parasitics and 5% OCV. SRAM figures rest on typical-only fakeram views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock `clk`, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack not negative | pipe +17.6 ps; top -30.8 ps (20 endpoints, 146.3 ps in all: `rst_n` into its west registers, the return gate's enable, the distributor into pipe 3's input registers); flat -52.7 ps | signoff p14, t13; `make flat-timing` |
| Hold | not negative at every corner | pipe +8.2 ps; top -35.3 ps at SS, -20.5 ps at TT, -14.6 ps at FF (`rst_n` into its west registers; at SS also the return SRAM into pipe 2's slot registers, 7 endpoints); flat -14.0 ps at SS | signoff p14, t13; `make flat-timing` |
| Register clock `clk_reg` | 500 MHz, divided from `clk`, synchronous | generated clock on the bypass mux, with a root buffer after it; its port registers pass the port-skew check | signoff t13 `clocks` |
| Modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF at both levels | signoff |
| Uncertainty | 30 ps setup, 8 ps hold | in the SDC of both levels | signoff `sdc` |
| SLVT share | at most 28% of cells | pipe 3.8% of 22,814 cells, top 1.8% of 44,332 | `make signoff-scripts` on p14, t13 |
| Pipe utilization at the start | 52% | 51.9% | p1 |
| Outlines (frozen) | pipe about 200 x 165 um; top about three times as wide as tall | pipe die 204.174 x 154.440 um; top 880.0 x 293.0 um (3.0) | floorplans |
| Channels between pipes | at most 12 um | 10 um | floorplan check |
| Port-register skew at the tap ports | 5% of the period or 30 ps | pipe passes signoff `clocks`; flat across the four pipes 50.4 ps at SS, 58.8 ps at TT, 65.3 ps at FF against 50 ps (open) | signoff p14, `make flat-timing` on t13 |
| Static IR drop | 3% a rail over both levels (1.0% pipe, 2.0% top) | pipe 0.933% VDD, 0.911% VSS; top 1.84% VDD, 1.93% VSS; summed 2.77% VDD, 2.84% VSS (passes) | signoff `ir`, `make signoff-scripts` |
| DRC, LVS | no rule beyond a stock block's | pipe pass, pass; top pass, pass | signoff p14, t13 |
| Throughput | 1.0 points a cycle a pipe | 1.0000 | bench, `test=workload` and `test=deep` |
| Bank address to last tap | at most 7 cycles | 7 line feed, 6 the rest | RTL assertions, every bench run |
| Cells at synthesis | pipe 24,000, top 15,000 (estimates) | pipe 17,439, top 33,219 (t13) | signoff `size`, synthesis |
| Bench | every run passes, RTL and netlists | 12 of 12 at both levels; gatesim 24 of 24 at both levels | signoff |
| Mutants | 85% of 30, 70% of 20 in control | top passes; pipe 29 of 30, 13 of 20 (open) | signoff `mutants` |
| Coverage | 90% of lines and branches | top 99.3% and 99.4%, pipe 100% and 100% | signoff `coverage` |
| Protocol models | no error, under five minutes | 3 of 3 pass, 2 min 38 s | `make model` |

## Status

The design is not signed off. Both levels have been built from the checkout to GDS and through a whole `signoff run` in both modes (pipe run p14, top run t13). The pipe passes 28 checks, and only its control mutants are open (SIGNOFF OPEN). The top passes 24 checks, DRC, LVS, routing, equivalence, crossings, gatesim 24 of 24, mutants and coverage among them (SIGNOFF FAIL). Its slack, electrical and clocks checks are open, and so is its level check, because the pipe is not signed off. Two checks failed without a design miss: `ir` only on its pending row, which the new grid left with nothing to hold and which is now removed, and `record` because `runs/signoff.csv` still holds t12's slacks; its renewal with `signoff run --only slack --record` was not run in this session. Every miss is listed in `signoff/pending` with its figure.

Closed:

- The specification (Plan of the stencil stream buffer, Interface of the stencil stream buffer), the review table and the Murphi models of the NoC read protocol (`make model`).
- RTL of both levels at full size, frozen at 5a6cfb2. The testbench and reference model: 12 runs at both levels, among them a job of the maximum 1,023 planes and `STRAY_COUNT` driven past its saturation.
- The flow of both levels from synthesis to GDS (`make gds-top`), with an ECO stage on each routed database, and the pipe's views (LEF, Liberty at SS, TT and FF, netlist, SPEF) from its final database, one corner a session.
- Pipe electrical and IR drop: no slew miss at the ECO stage's 15% margin, 0.933% on VDD with M5 straps at 1.8 um over the line banks (run p14; record: runs, Pipe grid and ECO stage).
- Top IR drop: the grid with M8 at a 4.2 um pitch and M7 straps centred on each pipe, first built in t13, reads 1.84% on VDD and 1.93% on VSS against the top's 2.0%, and the drop summed over both levels 2.77% and 2.84% against 3% (both pass) (t12: 7.79% and 7.23%). The drop is within its bar, and its pending row is removed (the run's `ir` check failed only on that row).
- Top scan-enable slews: a fanout bound of 24 at placement leaves no scan-enable pin over the slew limit (t12: 64 such pins up to 472 ps; record: runs, Top run t13).
- Top setup after routing: a second setup round at global route, both at a 40 ps margin, took the extracted top from -299.9 ps (TNS -14,071.7 ps) in t12 to -86.6 ps (TNS -1,167.3 ps) before the ECO stage. The distributor's paths into pipe 2 no longer miss.
- Top register clock: a root buffer after the bypass mux and a late leaf fed from the root; the register domain's port registers pass the port-skew check.
- Top tie cells: each constant output's port buffer has its own tie cell.
- Our own checks beside the command (`make signoff-scripts`, each seen to fail on a bad input with `make signoff-scripts-faults`): flat timing across both levels, IR drop summed over both levels, the top's outline, floorplan and SLVT share. On p14 and t13 the outline, both floorplan checks and the SLVT shares and the summed IR drop pass, and flat timing fails, as listed below.
- Scan shift simulation on the final netlists (`make scan-pipe SCAN_STAGE=6_final` on p14, `make scan-top SCAN_STAGE=6_final` on t13): all chains deliver the pattern, and the divider register is named as left off the chains.
- `make signoff` builds both levels to GDS and runs the command at each level and then those scripts.

Open:

- Top setup: -30.8 ps at SS, 20 endpoints and 146.3 ps in all. The worst are `rst_n` into `clk_reg_phase` (-30.8 ps) and `u_clock_div.rephase` (-22.0 ps), `noc_rsp_valid` into the return gate's enable (-22.0 ps, the gate now clocked on the early branch) and the distributor's read-slot registers into pipe 3's input registers (-8.9 ps). Flat timing reads -52.7 ps at SS on `rst_n` (t12: -138.7 ps).
- Top hold: -35.3 ps at SS, -20.5 ps at TT, -14.6 ps at FF on `rst_n` into `u_clock_div.reset_seen` and its two neighbours, and at SS also the return SRAM's read data into pipe 2's slot registers (-14.0 ps and -2.3 ps) and `u_reset_ctrl.register_hold[0]` (-2.6 ps); the report names six of the seven endpoints. The `rst_n` window cannot close at SS under the SDC as written: a port path gets no clock reconvergence credit, so the 5% derates of two clock paths of about 640 ps take some 160 ps of the 200 ps between the input's minimum and maximum delay (the plan, section Timing budgets). Setup and hold on `rst_n` sum to -66 ps at SS. A minimum input delay for `rst_n` from the integration is needed.
- Top slew: 96 pins over 320 ps at SS (73 at TT, 80 at FF), and one hold buffer 0.3 fF over its capacitance limit. 58 are leaf-buffer inputs of the slot clock trees of pipe 2's slots 0 and 1 and pipe 3's slot 2 (up to 480 ps at SS, 508 ps at FF): the tighter leaf clusters of t13 put 16 or 17 leaf buffers on one BUFx16f over 72 by 24 um, a routed net of 51 fF and some 5.3 kohm. The other 38 are logic pins up to 460 ps. The next tree needs a bound on the slot trees' inner nets or clock routing on upper layers (record: runs, Top run t13).
- Top clocks: the return-data registers behind the return gate are clocked up to 120.4 ps before the `clk` port registers' mean at SS (bar 50 ps, 520 of 861 over; t12: 60.5 ps late). The tree aimed them 40 ps early and placed them 29.4 ps early on placement parasitics; why the gate's early branch came out some 90 ps earlier still was not traced. 18 slot register clock pins under the slow slot-tree leaves reach 158.7 ps of slew at TT (bar 60 ps).
- Flat port-register skew across the four pipes: 50.4 ps at SS, 58.8 ps at TT and 65.3 ps at FF against 50 ps (t12: 39.2 ps). The pipes keep their clock when less than 15 ps early, and their registers lay 15.3 ps apart on the placed top.
- Pipe mutants: 13 of 20 control mutants caught (bar 14). A formal run in a scratch harness found the seven survivors and general 3 equivalent to the design under the interface rules (record: runs, Pipe mutants).
- The top's level check stays open while the pipe is not signed off.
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

Outside CI, `make signoff` builds both levels from the checkout to GDS (`make gds-top`), runs `signoff run` on the pipe and then the top, and then our own scripts (`make signoff-scripts`): flat timing across both levels, the IR drop summed over both levels, the top's outline, the floorplan checks and the SLVT share on the final databases. `make signoff-scripts-faults` and `make gds-faults` feed those scripts and the GDS step bad inputs, each of which must fail. A build of both levels from an empty build folder took 4 h 1 min for p14 and t13 (`make -j2 gds-top`, detailed routing on 12 threads and the other stages on 4), and the top's whole sign-off run some 95 minutes.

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
