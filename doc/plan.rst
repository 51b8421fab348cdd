Implementation plan of the stencil stream buffer
================================================

The stencil stream buffer feeds the four point-operator arrays of one compute cluster with radius-4 star windows of an FP32 wavefield, one window a cycle each. It is built as one hardened pipe partition (``ssb_pipe``), placed four times, and a top level (``ssb_top``) that fetches tiles over the memory NoC, reorders the returns and hands each pipe one point a cycle. The kit is ASAP7 with the fakeram and fakeregfile macros of the installed flow platform. What is seen at the ports and registers is in the interface note, and this note gives how it is built, with its floorplan, clocking and budgets.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``ssb_fill``
     - pipe
     - input register at the south edge, packs four points into a 128-bit plane word, ``in_ready``, a two-word queue, the fill descriptor copy and the fill counters
   * - ``ssb_seq``
     - pipe
     - group timing, output counters, plane rotation, the slot table, bank controls, zero planes
   * - ``ssb_plane_bank`` (x9)
     - pipe
     - ``ssb_sram_256x128`` with its address and control registers, a z lane and a line lane (128 bits each)
   * - ``ssb_line_buffer``
     - pipe
     - four ``ssb_sram_64x64`` as eight row slots, one read of a column and one masked write a cycle
   * - ``ssb_window``
     - pipe
     - the eight x-tap registers beside the output register
   * - ``ssb_crossbar``
     - pipe
     - lane selects to the 25 tap ports, the y+4 hold register, output register, the output descriptor copy, ``tap_valid``, ``tap_interior``
   * - ``ssb_reqgen``
     - top
     - descriptor queues (two a pipe), the beats that each row touches, one ring of 64 tags a pipe, requests round robin
   * - ``ssb_rob``
     - top
     - 256 tags of 512 bits in two ``ssb_sram_256x256``, returned flags in flops, release in each pipe's order
   * - ``ssb_distributor``
     - top
     - three beats of buffer a pipe, drops the points outside each row, one point a cycle to each pipe
   * - ``ssb_axil_regs``
     - top
     - AXI4-Lite slave on ``clk_reg``, registers, events to and from the ``clk`` domain, ``irq``
   * - ``ssb_clock_div``
     - top
     - ``clk_reg`` with its re-phase, phase enable, ``clk_reg_phase`` and the test bypass mux
   * - ``ssb_reset_ctrl``
     - top
     - ``rst_n`` pipeline, register-domain reset, the CTRL.RESET sequence

Every macro sits behind a wrapper (``ssb_sram_256x128``, ``ssb_sram_64x64``, ``ssb_sram_256x256``), and so does every clock gate (``ssb_clock_gate``). ``RADIUS`` is set once in ``ssb_pkg``.

Pipe schedule
-------------

The pipe works in groups of four cycles (slots 0 to 3). Each group writes one plane word and sends the four windows of one center word. Planes rotate through the nine banks (plane P in bank P mod 9). A group with center word w of plane C writes word w of plane C+4, so the input runs exactly four planes ahead of the output.

A group is committed in the cycle before its slot 0, when its input word is in the queue of ``ssb_fill`` (or a zero word is due). That cycle is slot 3 of the previous group when groups run back to back, and an idle cycle otherwise. The line-feed read is issued in that cycle in both cases, so an idle gap never moves it away from its group.

.. list-table:: Bank accesses of one group (center plane C, word w)
   :header-rows: 1

   * - Cycle
     - Access
   * - commit (-1)
     - line feed: plane C word w+32 for w < 224, plane C+1 word w-224 otherwise, into the bank's line lane
   * - slot 0
     - z reads: word w of planes C-4 to C-1 and C+1 to C+3 into their z lanes. x+4 feed: plane C word w+1 into its z lane. For w = 255 the x+4 word is word 0 of plane C+1, and that one read serves both the x+4 feed and the z+1 tap.
   * - slot 1
     - read data into the lanes. The filling bank's z lane takes the input word itself.
   * - slot 2
     - the filling bank (plane C+4) writes word w
   * - slots 2 to 5
     - the lanes shift one point a cycle into the crossbar, the output register loads one window a cycle

So the filling bank is written once and never read in a group, the bank of plane C+1 and the center bank have at most two accesses, and every other bank one. No bank has two accesses in one cycle, nor more than two in any four consecutive cycles. The bank of plane C-4 is rewritten only after the center has moved on to plane C+1.

In the last group of a plane the next plane's bank would be asked for a third word (word 255 for the z+1 tap, word 0 for the window and, in the commit cycle of the next group, word 32 for the line feed). We drop the word 255 read. The z+1 tap of those four windows (x = 28 to 31, y = 31) then carries the x+4 point, as the interface note states. All four are halo windows.

Line buffer
~~~~~~~~~~~

Row slot (row mod 8) lives in line bank (slot / 2), in bits 31:0 for an even slot and 63:32 for an odd one, at address x (the upper half of each 64-word bank is not used). Each cycle reads column x of all eight slots, which hold rows y-4 to y+3 of the center. The y+4 point of the line feed is written into slot (y+4) mod 8 at column x one cycle after that column was read, with the write mask on its half, so no address is read and written in one cycle. Rows are counted across planes, and in the last four rows of a plane the line feed comes from the next plane, so the y taps follow the stream just as the interface note states.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Address cycle
     - Last tap at the port
     - Cycles
   * - z lanes, x+4 feed and window
     - slot 0
     - cycle 6
     - 6
   * - line feed (y+4)
     - commit cycle (-1)
     - cycle 6
     - 7
   * - line buffer (stored y taps)
     - one cycle before each window is loaded
     -
     - not bound

The operator array needs at most seven cycles from a bank address register to the last tap of its word. The line-feed word is read one cycle early and held one stage in a 32-bit register after its select, so the limit is met exactly, with no stage in reserve. The lane to output register path through the nine-way selects is a hard single-cycle timing target.

Zero planes and jobs
~~~~~~~~~~~~~~~~~~~~

After reset and after the last point of a tile with ``desc_last`` high, the sequencer runs 1,024 groups that write zero words, with ``in_ready`` low. This drains the job's last four planes of windows and leaves zeros in the four planes before the next job's first, so every tap outside the job reads zero and the bank rotation stays aligned to planes. Between jobs the pipe spends 4,096 cycles writing zero planes, and the first window of the next job is sent 1,024 groups after that job's first word.

Descriptor copies
~~~~~~~~~~~~~~~~~

The fill copy is taken with the point that carries ``in_start``. The output copy, beside the crossbar, is loaded when the output reaches that tile's first center, four planes later. A tile has at least nine planes, so the next ``in_start`` always comes after that load, and no more than two tiles are in a pipe at once. In the frozen design the output z count and ``tap_interior`` read only the output copy, and the late change's flag stage reads it too (section Late change).

Top data flow
-------------

- The request generator walks the rows of each pipe's head tile and requests each beat that a row touches, one request a cycle at most, round robin over the pipes that have a free tag. Each walker keeps its own pitches and registers its next row, next plane and beat addresses one cycle ahead, from its own registers. The grant then only selects a finished address, and no 48-bit sum follows it. A one-entry skid sits behind the request register, and a request is issued only while the skid is empty, so ``noc_req_ready`` steers those two registers alone.
- Each pipe owns tags {N, 0 to 63}. A tag is freed when its release is scheduled.
- The reorder buffer registers each return (valid, tag and data) at the port. In the next cycle it looks the tag up, writes the beat at its tag and sets the tag's returned flag, or drops the return as stray. The NoC inputs reach flops through one gate at most, and the 256-way lookup starts from a flop.
- A release of a pipe's oldest tag is scheduled two cycles before its read, when its flag is set and the pipe's distributor buffer has room. ``noc_rsp_ready`` is low in the cycle between, because a return taken there would be written in the read cycle. No release is scheduled in the cycle after another, so ``noc_rsp_ready`` is low for one cycle in each release and never two in a row.
- The distributor walks the same rows from the low six address bits alone, drops the points outside the row and sends 32 points a row to the pipe.

NoC round-trip bound
~~~~~~~~~~~~~~~~~~~~

A pipe takes 32 points in 32 cycles, which is three beats when the row is unaligned and two when it is aligned. Its 64 tags last 64 x 32 / 3 = 683 cycles at three beats a row, and 1,024 cycles at two. A tag stays in use from its request through the return, the wait for older tags of its pipe and the release, and the three-beat distributor buffer holds up to about 32 cycles of points. We state the bound with margin: every return within 600 cycles of its request with unaligned rows, 900 with aligned rows. The sustained workload of the testbench runs at that bound with every row unaligned.

Per-pipe rings replace release in global request order, because a global order with a two-beat buffer let one pipe's third beat block the next pipe's first, and four unaligned pipes then got about half a point a cycle.

The reorder buffer's macros are single port and both are used by every access. At 0.375 beats a cycle, returns and releases take 0.75 of their cycles.

Clocking and resets
-------------------

- ``clk`` enters at the west edge and is the only clock that enters. ``clk_reg`` is ``clk`` divided by two in ``ssb_clock_div``, generated on the output of the test bypass mux, where ``test_mode`` selects ``clk``.
- The divider register toggles every cycle through every reset. It is held at 0 once when ``rst_n`` is released, which fixes the phase of ``clk_reg`` against the end of reset. The phase enable is high in each ``clk`` cycle whose end is a rising edge of ``clk_reg``, and ``clk_reg_phase`` is its registered copy, timed to match.
- ``rst_n`` is captured by one register at the west edge and passed on by two more stages to each unit and each pipe.
- The pipes' SRAM clock pins are on the register tree, not on a macro tree. Each SRAM gets a buffer of its own beside its clock pins, fed from the net above its nearest ungated leaf. The top's two 256x256 banks are clocked the same way.

Clock latency and the west ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival L at the port registers. A port path shares no clock path with that reference, so it gets no reconvergence credit, and the 5% late and early derates on the two clock arrivals take about 0.1 L from its setup and about 0.1 L from its hold. This sets an upper limit on L.

The west ports on ``clk`` (``rst_n`` and ``clk_reg_phase``) have a maximum budget of 800 ps and a minimum of 0 ps. That leaves 1,000 - 800 = 200 ps between the two budgets, and 200 - 30 - 8 = 162 ps after the setup and hold uncertainty. For ``rst_n`` into a capture register clocked at the mean, with a delay d from the pin to its D input:

.. code-block:: text

   setup   1.05 L + 800 + d + t_setup  <=  1000 - 30 + 0.95 L    so   d + t_setup <= 170 - 0.1 L
   hold    0.95 L +   0 + d            >=  1.05 L + 8 + t_hold   so   d >= 0.1 L + 8 + t_hold

Here d is taken late in the setup line and early in the hold line, so the path's own derate narrows the window further. The window for d is 162 - 0.2 L - t_setup - t_hold wide. ``clk_reg_phase`` has the same window, with its register's clock-to-output in place of the setup and hold times.

.. list-table:: West port window at SS
   :header-rows: 1

   * - L (ps)
     - Taken by the derates, 0.2 L (ps)
     - Left of the 162 ps (ps)
   * - 660 (run t13, register mean 660.8 ps)
     - 132
     - 30
   * - 500
     - 100
     - 62
   * - 400
     - 80
     - 82

At 660 ps the 30 ps left cannot hold the setup and hold time of any flop at SS, and in run t13 ``rst_n`` missed setup (-30.8 ps) and hold (-35.3 ps) together. Near 500 ps a single capture register at the mean still closes by a few picoseconds, so L must stay below about 500 ps at SS. The first budget split it evenly:

.. list-table:: Clock latency at SS, budget and trunk trial
   :header-rows: 1

   * - Segment
     - First budget
     - Trial and views
   * - the top's trunk, ``clk`` pin to each pipe's clock pin
     - about 200 ps
     - 318 ps (trunk alone, placement parasitics)
   * - the pipe's tree, clock pin to its registers
     - about 200 ps
     - 265 ps (run p14's timing view, midway between its early and late paths)
   * - L, at the pipes' registers and at the top's
     - about 400 ps
     - about 585 ps

Each trunk route is 747 um long, and the trial found no repeater spacing or cell that brings it near 200 ps at SS. Seven stages of BUFx16f take about 320 ps in SLVT and 370 ps in LVT, and spacings of 100, 150 and 220 um, inverters or BUFx24 moved it by 30 ps at most (runs, Top run t14). The trunk alone therefore fixes the top's share at about 320 ps, and L stays near 600 ps until the pipe's tree gets shorter. A trial of the pipe with SLVT clock buffers and a feed of its own for the clock gates read 221.5 ps from its clock pin to its registers' mean at SS after detailed routing, against 282.1 ps for p14, which would put L near 540 ps. At that L the west window keeps about 40 ps before the register's setup and hold times, so the single capture register beside its pin is what closes it.

The minimum budget of the west ports stays at 0 ps, since the requirements give no minimum delay. The window is met by the latency budget and by these RTL rules at the west edge, and no input delay is asked of the integration:

- ``rst_n`` enters exactly one capture register, placed beside its pin, with nothing between the pin and its D input. Every use of the reset, the divider's re-phase included, reads that register or a later stage.
- The phase register can then no longer see the pin a cycle ahead. The re-phase therefore reads the second stage of the pipeline and comes one cycle later than in the frozen RTL, so that ``clk_reg_phase`` shows exactly one pulse for every rising edge of ``clk_reg`` through a release. The interface note gives the new cycle (section Resets).
- ``clk_reg_phase`` leaves a register placed beside its pin.

These rules change the frozen RTL of the reset pipeline and the divider, for cases P1 and E4 of the design review.

A clock gate whose enable comes from a port stays at the mean clock arrival with the other registers. This holds for the reorder buffer's return gate, whose enable comes from ``noc_rsp_valid``. That input has 550 ps to the gate after its 450 ps budget, and a gate clocked early takes its lead out of those 550 ps. In run t13 the gate's registers were aimed 40 ps early and sign-off read them 120.4 ps early, with the enable at -22.0 ps. Traced stage by stage from the tree step to the extracted database, 76 ps of the 90 ps lay in the gate's branch from the clock port: four repeaters over about 450 um of wire, which the tree step estimated on M5 at 280.6 ps and which read 204.3 ps once routed, while its delay stages, the gate and the subtree below it agreed within 4 ps. The early gate lead is removed, and the gate's branch now starts at the trunk's first split above the reorder buffer, so it has no long wire of its own.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

The clock trunk runs from the west pin along the south band, 8 um below the pipes' clock pins, and reaches the four pipe clock pins by matched paths. The pins sit at the middle of each pipe's south edge, at x = 105.2, 319.4, 533.5 and 747.7 um. The trunk splits at 426.4 um, the middle of the outer pins, and again at 212.3 and 640.6 um, so every path is 747 um long, as long as a direct route to pipe 3. Each path has seven stages of BUFx16f_ASAP7_75t_SL, at most 150 um apart: a root beside the port, three stages to the first split, two to the second and one to the pin. The four pipes then match by structure at every corner. On the placed top the trunk alone reached the four pins within 1.3 ps of each other at SS (318.2 to 319.5 ps), TT and FF. Run t13 balanced the pipes with BUFx4 chains tuned at SS instead, and its flat tap-register spread read 50.4 ps at SS, 58.8 ps at TT and 65.3 ps at FF. The trunk is built alone on the placed top by ``make trunk-top``, which reports its arrival at each pin at SS, TT and FF.

The register tree and the trunk are then delayed against each other, ahead of their roots, until the pipes' registers (clock pin arrival plus the view's insertion) meet the mean of the top's registers. A delay ahead of the trunk's root keeps the four pipes matched.

- The top's own registers hang from the same trunk at the pipes' register latency, so both levels share one L.
- Every level of every tree, gated subtrees included, has a bound on fanout and on wire length, and every clock net is routed on M5 and above. In run t13 one BUFx16f drove 16 or 17 leaf buffers of a slot tree over 72 by 24 um, routed to 51 fF and some 5.3 kohm, and its leaf inputs read up to 508 ps of slew.
- A root buffer follows the bypass mux, and the ``clk_reg`` tree is built from it. Without it the tree builder took the mux for a clock gate and cloned it, and gave the clone's 209 registers no tree (run t11).
- The divider register and the bypass mux's ``clk`` input share one branch, timed so that the ``clk_reg`` registers' mean matches the ``clk`` registers'. In test mode the register domain is then clocked a divider's clock-to-output ahead of ``func``, not behind the delay buffers that the tree builder put in front of the mux in run t10 (shift-mode hold -503 ps). The divider register is ahead of the ``clk`` registers, so its few paths to them get hold buffers. It is left off the scan chains, since its output is a clock net that hold repair does not touch.
- The west registers stay beside their pins, since 270 um of wire to the nearest leaf cost 220 ps of the window in a trial (run t12, first tree).
- The top's scan chains are stitched again after the tree, one clock leaf after another, because chains stitched by distance alone joined leaves up to 60 ps apart.

Floorplan
---------

Pipe
~~~~

- Macros: nine 256x128 (16.72 x 84.0 um) and four 64x64 (8.36 x 28.0 um), 13,577 um2 together. Cells were planned at about 3,500 um2 and came out at 2,406 um2 at the first synthesis. At 52% utilization of cells and macros the core is 202.0 x 152.3 um (30,763 um2), in a die of 204.2 x 154.4 um. The width is set by the bank row, so the smaller cell area shortened the height from the planned 165 um. The outline is frozen at RTL freeze.
- The nine plane banks stand in one row along the south edge as four mirrored pairs and one single. The pins of each pair face a shared channel of 10 um, which holds the bank's address, control and lane registers and the hold buffers on the SRAM inputs. 9 x 16.72 = 150.5 um of banks and five channels of 10 um make 200 um.
- Pin channel density: a pair's channel is 10 x 84 = 840 um2. It holds two banks' lanes (512 flops of about 0.32 um2, 164 um2), address and control registers and about five hold buffers on each of the 2 x 265 SRAM inputs (2,650 cells of about 0.06 um2, 160 um2), about 330 um2 or 39% before halos. ``ssb_fill`` sits outside the channels.
- The line banks stand in the middle band as two mirrored pairs facing 10 um channels, with ``ssb_seq``, ``ssb_fill`` and the window around them. The crossbar, the output descriptor copy and the 802 output registers sit in a 25 um band under the north pins, kept below half density because the late change adds about a thousand cells there. Each tap register is placed under its own pin.
- North pins: 802 tap pins over 200 um, a pitch of 0.24 um, tap-major from west to east, straight under the top's tap ports. South pins enter through the middle channel. Signals use M1 to M6, and the power pins are on M6.

Top
~~~

- Outline 880 x 293 um (core 877.8 x 290.8 um), three times as wide as tall. The four pipes stand in a row along the north edge with channels of 10 um (4 x 200 + 3 x 10 = 830 um, plus 25 um at each end), leaving a strip of 4 um above them for the tap port buffers, so each tap net runs straight north.
- The two 256x256 macros sit at the middle of the south edge beside the NoC pins, with the distributor and the request generator beside them. They stand back to back, 10 um apart, so that each bank's 525 pins face open rows, where the return registers and the hold buffers on the SRAM inputs sit. Facing one channel, the 1,050 nets overflowed it at global route, and at 10 um detailed placement could not place 145 hold buffers in it. The NoC pins stand on the south edge within 160 um of the banks on either side, never under them, since the banks block M1 to M4 down to the die edge: the low half of the return data on the west, beside the bank that stores it, the high half on the east, and the other NoC pins shared between the two. The channel between the banks' backs faces no pin, so it takes a soft placement blockage. Until run t14 the banks were placed in name order, the high half's bank on the west, so every return bit crossed both banks and about 1,500 cells filled that channel. Point streams run north to the middle of each pipe's south edge.
- Registers, divider and reset control sit in the south-west corner by the west pins. Signals use M1 to M7, and M8 and M9 carry power only.
- Clock: a trunk from the west pin on M6 and M7 along the south band, split at the middle of the pipe row into matched paths to each pipe's clock pin at the middle of its south edge. Each pipe's clock pin is reached early by the insertion delay that the pipe's timing view gives, so the pipe's registers line up with the top's (section Clock tree of the top).

Timing budgets
--------------

The corners are the kit's SS (0.63 V, 100 C), TT and FF, with 5% OCV on cells and nets, 30 ps setup and 8 ps hold uncertainty. The SRAM views are typical only, so their figures are estimates and carry a 10% derate.

.. list-table:: Pipe port budgets, derived from the top's
   :header-rows: 1

   * - Ports
     - Top budget
     - Pipe budget
     - Derivation
   * - ``tap_*``
     - output 650 ps
     - output 820 ps
     - 1,000 - 650 - 30 = 320 ps from the top's mean clock arrival to its port. The pipe takes 150 ps (clock to output, its buffer and wire) and the top 170 ps (port buffer, wire and the offset of the pipe's registers from the top's mean).
   * - ``in_*``, ``desc_*``, ``rst_n``
     - from the distributor and reset registers
     - input 500 ps
     - the top's register, buffer and up to 150 um of wire to the pipe's south pins take 500 ps, and the pipe has 470 ps to its first register
   * - ``in_ready``
     - to the distributor
     - output 600 ps
     - a register in ``ssb_fill`` drives the pin directly, the top's wire and select take the rest
   * - ``scan_*``
     - 800 ps at 10 ns
     - 3,000 ps in and out in ``shift``
     - the scan paths cross the top from the west ports

The window of the west ports on ``clk`` is derived in section Clock latency and the west ports.

Lane to output register: up to about 300 um with a nine-way select, about 350 ps at SS. The SRAM read (218 ps typical, 240 ps with the derate) ends in a lane register beside its bank. The first placed run at SS, with scan flops, clock gates, OCV and uncertainty, must be within 5% of the period. Paths that miss are fixed in the RTL.

Power and Vt
------------

- The mesh is on M8 and M9, fed from the chip's bumps. VDD and VSS bumps are each on a 50 um grid, staggered, with pads of about 20 um. Sign-off gets each bump as the points on the M9 straps under its pad. Straps on M8 and M9 are about 1.6 um wide. M7 straps join the mesh to the pipes' M6 pins.
- Sign-off's drop check feeds each pipe's power at the pipe's centre line, one point on each of its M6 pins. From the next top build, M8 straps stand at a 4.2 um pitch and the M7 straps over each pipe at 5.4 um, a pair 0.32 um either side of that line, with M7 joined to M8 there. On the grid alone at the floorplan this reads 1.63% on VDD and 1.71% on VSS with the check's loading, against 7.34% and 6.86% on the grid of runs t11 and t12 (record Top grid drop).
- The 3% static drop is shared as 2.0% at the top and 1.0% in each pipe, since the drops of the two levels add. A grid-only drop is read at the first top floorplan.
- SRAM power is counted at 3.0 mW a 256x128, 1.0 mW a 64x64 and 5.0 mW a 256x256.
- LVT for flops, SLVT only where slack or insertion delay needs it, at most 28% of cells at each level. The top's trunk stages and, from the next pipe build on, the pipe's clock buffers are SLVT: on the placed pipe of p14 they took the registers' mean arrival from 296.3 to 261.1 ps at the tree step by themselves, and the share of SLVT cells stays near 3%.

Size
----

The requirements estimate 24,000 cells a pipe and 15,000 at the top. ``RADIUS`` can be 3 or 4 and moves the size most (at 3: seven plane banks, three line banks and 19 taps).

The specification's size ceilings are 48,000 cells a pipe and 30,000 at the top. They are set at twice the requirements' estimates, because synthesis settings alone move a count by half. Measured counts are given against both figures, and a count above the estimate is not a miss. The sign-off size check holds the synthesized netlist to 1.5 times the ceiling.

.. list-table:: Cells at synthesis (SS, LVT, macros included)
   :header-rows: 1

   * - Level
     - Estimate
     - Ceiling
     - First synthesis
     - Runs p14 and t13
   * - pipe, ``RADIUS`` = 4
     - 24,000
     - 48,000
     - 17,232
     - 17,439
   * - top, pipes as blocks
     - 15,000
     - 30,000
     - 29,127
     - 33,219

In a generic count ``RADIUS`` = 3 gave 12,956 cells against 18,432 at 4, so 4 is the nearer and we keep it. The pipe's count is below both of its figures. The top's is above both, because the distributor's three 512-bit beats a pipe alone hold 6,144 flops, and it stays within the 45,000 that the size check allows.

RTL freeze
----------

The RTL is frozen at commit 5a6cfb2, the last change to ``rtl/``. The outlines are frozen with it, as built from that RTL in runs p12 and t9:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core area (um2)
   * - ``ssb_pipe``
     - 204.174 x 154.440
     - 202.014 x 152.280
     - 30,762.7
   * - ``ssb_top``
     - 880.000 x 293.000
     - 877.824 x 290.790
     - 255,262.4

Pins, macro placement and the power pins stay as the floorplan scripts place them. A later RTL change needs a reason from a report, a review finding or a failing test, and the late change comes as an ECO on the signed database, with its RTL as a patch.

Late change
-----------

After first sign-off, a tap whose point lies outside the volume's outer faces reads as 32 zero bits. The frozen design keeps the behaviour of the interface note as it stands, and the ECO's revision of the pipe changes only the zero rule and ``tap_interior`` (interface note, section Late change). The bounds already reach each pipe on ``desc_*``. The patches and their bench runs exist, and the ECO database has not been built yet.

Bounds
~~~~~~

A bound on the tile's edge (x_lo = 0, x_hi = 31, y_lo = 0, y_hi = 31, z_lo = 0, z_hi = D-1) means that the volume goes on past that edge, and there is no face there. A face lies strictly inside its tile: x_lo >= 1 and x_hi <= 30, likewise for y, and z_lo >= 1 and z_hi <= D-2. A tile at a face therefore reaches at least one point past it.

The frozen bounds do not tell the two apart. An interior tile has x_lo = 0, and its window at x = 2 has taps at x = -1 and -2, which lie inside the volume but outside the tile. Compared with x_lo as a face, they would be zeroed and the window taken as interior, in about 18,900 halo windows of a 32-plane tile (design review, case E1).

Tap positions
~~~~~~~~~~~~~

A window centred on tile point (x, y, z) has its taps at (x+dx, y+dy, z+dz), where one offset is non-zero and runs from -4 to +4 in the tap order of the interface note. The coordinates are compared as they are and never wrapped into the tile, so a tap's x and y run from -4 to 35 over a tile and its z from -4 to D+3. A coordinate c is outside on its axis when it lies below a face (c < lo with lo >= 1) or above one (c > hi with hi <= 30 for x and y, hi <= D-2 for z). A tap is outside the volume when any of its three coordinates is outside.

The flag stage compares nine coordinates on each axis (the centre's, and 1 to 4 below and above it) with that axis' two bounds. The 25 tap flags follow from these compares:

- the centre's flag is the OR of the flags of x, y and z
- the flag of an x tap is the OR of its own x flag with the centre's y and z flags, and likewise for the y and z taps

A flag follows the tap's place in the star and not the point that it carries. The z+1 tap of the four windows of each plane whose z+1 tap carries the x+4 point (x = 28 to 31, y = 31) is flagged from (x, y, z+1).

``tap_interior`` is high when the centre lies inside the volume and every tap that lies inside the volume also lies inside the tile. On each axis, with the centre at c, that comes to:

.. list-table::
   :header-rows: 1

   * - Bound
     - No face
     - Face
   * - low (x, y, z)
     - c >= 4
     - c >= lo
   * - high (x, y)
     - c <= 27
     - c <= hi
   * - high (z)
     - c <= D-5
     - c <= hi

The windows at x = 28 to 31, y = 31 fail the high y condition for every y_hi, so they are never interior. Their z+1 tap carries the x+4 point, so that guarantee is needed (design review, case E2).

Logic
~~~~~

- The flag stage reads the group's position (``group_word`` and ``group_z``) and the output copy's bounds and depth in the group's select cycle, as the frozen ``interior_q`` does. ``group_word`` and ``group_z`` move to the next group while windows 2 and 3 are still to be flagged, so flags formed later would give those windows the next group's position (design review, case L1).
- In that cycle it registers the outside flags of the 12 x coordinates that the group's four windows reach, of the nine y and the nine z coordinates, and one ``tap_interior`` flag for each window from the table above. The x flags and the interior flags shift by one with every window sent, as ``interior_q`` did.
- Each of the 25 tap flags is the OR of three registered axis flags, so the mask's flags lie one gate after a register. The new ``tap_interior`` drives the D input of the frozen output register ``interior_out_q``, and the patched crossbar drops the frozen interior flags (``interior_q``) and their compares.
- The flag stage keeps no copy of the bounds. The output copy holds a new tile's bounds from the cycle before the select cycle of that tile's first group, and still holds the old tile's bounds in the select cycle of the old tile's last group, so every window, the first of a tile included, is flagged with its own tile's bounds. A copy loaded one window ahead of the output copy would flag the old tile's last two windows with the new bounds (design review, cases E3 and L2).
- The mask is one AND level on each of the 800 data bits between the crossbar's next value and the output register. Its flags come from registers, so the mask stays off the crossbar's select path, and the lane to output register path must still meet its single-cycle target with the added gate.
- About 800 mask cells and 200 compare and flag cells go into the north band, which is kept below half density for them.
- The latency stays exactly seven cycles for the line-feed word and six for the others, and ``tap_valid`` is unchanged.

Method
~~~~~~

- The frozen RTL and scripts stay as they are, so make still rebuilds the signed database. The RTL, reference model and testbench changes are patches in ``eco/``, which make applies to a copy.
- The new logic (flag stage, mask and the new ``tap_interior``) is one new module (``ssb_tap_mask``) of the patched RTL, and only that module is synthesized. A full resynthesis of the patched crossbar would rename and remap the whole of it, leave the old crossbar dead beside the new one and restitch every chain (design review, case E5).
- A script inserts the module's cells into the signed routed pipe database. It finds the output registers' D pins by query, connects the mask and the new ``tap_interior`` there, and stitches the new flops into a scan chain. Only new cells are placed, every start cell and macro stays where it is, and routing is incremental, followed by repair. Outline, pins and macro placement stay as frozen.
- Equivalence is proved against the patched RTL.
- The bench has at most twelve runs, so the ECO's design files list ten frozen runs and two of their own. ``test=eco_faces`` covers the faces, edges and corners, and ``test=eco_tiles`` covers bounds that change from tile to tile, resets in mid-tile and a job with a tile of 1,023 planes between two of nine, which also takes the place of ``test=depths`` and ``test=deep``.
- The pipe's views are written again, the top is timed with them in all four instances without a change to its own layout, and flat timing is run again.
- Each level has its own ECO sign-off configuration, with the same limits, a ``[frozen]`` table against its pre-ECO database and the ECO's own goals.
