Integration of the stencil stream buffer
========================================

The stencil stream buffer is integrated as one hard block (``ssb_top``, 880.0 x 293.0 um), placed once in each of the chip's eight compute clusters. It holds four instances of the hardened pipe (``ssb_pipe``, 204.174 x 154.440 um) along its north edge, each under its own tap bus. The chip sees only the top's ports, pins and views. The pipe's views are handed off as well, for timing across both levels and for the late change. What the ports do is specified in the interface note (Interface of the stencil stream buffer), and this note covers what the chip needs to place, clock, power and time the block.

Figures name the run that made them. Most come from run p17 for the pipe and run t18 for the top, with their whole sign-off runs, and some from the first full pass (p14 and t13). The pipe was built again as p15 with a shorter clock tree, as p16 with a denser power grid and as p17 with its ECO stage's repairs fixed, whose whole sign-off run is open only on its control mutants. The top was built on p16 as t16, with a whole sign-off run, on p17 as t17, and as t18, which is t17 with a fix stage after its ECO stage (one slew buffer, one clock leaf split, 28 nets renamed), with a whole sign-off run and flat timing. SRAM figures rest on typical-only views and are estimates. The design is not signed off (section Open items).

Clocks
------

``clk`` is the only clock that enters the block. It arrives on the west edge (M4, at y = 138.5 um in t13 and t18) and runs at 1.0 GHz in ``func`` and at 100 MHz in ``shift``. ``clk_reg`` is ``clk`` divided by two inside the block, generated on the output of the test bypass mux. The block has no asynchronous clock.

The block's port budgets count from the mean clock arrival at its registers, at each corner. The chip's clock tree must therefore reach the block's ``clk`` pin early by the insertion below, so that the registers on the chip's side of each interface are clocked at the block's mean. The pipe's insertion is absorbed inside the block, where the top's trunk reaches each pipe's clock pin early by that amount. The chip needs it only for timing across both levels.

.. list-table:: Clock insertion from the clock pin
   :header-rows: 1

   * - Corner
     - Top, ``clk`` registers (t18)
     - Top, ``clk_reg`` registers (t18)
     - Pipe, mean at its registers (p17)
     - Pipe, timing view's clock tree path, min to max (p17)
   * - SS
     - 524.4 ps
     - 582.6 ps
     - 221.7 ps
     - 174.3 to 236.0 ps
   * - TT
     - 404.7 ps
     - 437.7 ps
     - 172.5 ps
     - 137.5 to 191.3 ps
   * - FF
     - 338.4 ps
     - 354.1 ps
     - 147.5 ps
     - 118.3 to 168.6 ps

The mean arrivals are sign-off's clock arrival figures, and the view's figures are the rising edge's ``min_clock_tree_path`` and ``max_clock_tree_path`` in the pipe's Liberty at each corner.

``clk_reg_phase`` is a register output on ``clk``, placed beside its pin. It is high in exactly those ``clk`` cycles that end with a rising edge of ``clk_reg``, through every reset and release. The chip's register-bus master runs on ``clk`` and takes ``clk_reg_phase`` as its enable, so it launches and samples the AXI4-Lite signals only at the ``clk`` edges on which ``clk_reg`` rises. The chip then times those paths against ``clk_reg``, defined as ``clk`` divided by two in phase with ``clk_reg_phase``, with the budgets of section Port budgets.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Resets
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - everything in both clock domains, the four pipes included
     - 4 ``clk`` cycles
   * - ``s_axi_aresetn``
     - ``clk_reg``
     - the AXI4-Lite slave and every register of the register domain (CTRL request, IRQ_ENABLE, the DESC fields, ``irq``)
     - 2 ``clk_reg`` cycles

Both are synchronous and active low. The chip must follow these rules:

- Assert ``rst_n`` together with the reset of the NoC read channel and the reset of the register-bus master, because every transfer in flight is lost.
- Drive ``s_axi_aresetn`` synchronously to ``clk_reg``. It can be asserted alone, and tiles already queued in the ``clk`` domain then run on.
- The register domain runs only while both resets are high. After ``rst_n`` rises it runs from the ``clk_reg`` edge that ends the eighth ``clk`` cycle, at either divider phase, and its ready outputs stay low until then.
- The datapath can also be reset from software by CTRL.RESET, which waits for every outstanding NoC return. The NoC must therefore return every request.

The release sequence, cycle by cycle at both divider phases, is in the interface note, section Resets.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers (section Clocks), and every minimum budget is 0 ps. The SDC drives each input with a ``BUFx4_ASAP7_75t_L`` and loads each output with 10 fF, so the chip's drivers and loads must be no weaker and no heavier.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
     - Input max
     - Output max
   * - tap buses
     - north
     - ``tapN_data``, ``tapN_valid``, ``tapN_interior``
     - ``clk``
     -
     - 650 ps
   * - NoC read channel
     - south
     - ``noc_req_*``, ``noc_rsp_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - block reset and phase
     - west
     - ``rst_n``, ``clk_reg_phase``
     - ``clk``
     - 800 ps
     - 800 ps
   * - register bus
     - west
     - ``s_axi_*``, ``irq``
     - ``clk_reg``
     - 800 ps
     - 800 ps
   * - scan, in ``shift`` at 10 ns
     - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 800 ps
     - 800 ps

The tap budget is 650 ps because the operator array fans each tap out to its multipliers before its first flop. In ``func`` the ``scan_in`` and ``scan_out`` ports are timed at 300 ps for hold only, since their setup paths are false there (the reason is given beside the exception in the top's ``func`` SDC).

The 800 ps budget leaves ``rst_n`` a window of 200 ps inside the block, which the derates on the two clock arrivals narrow further. In run t13 ``rst_n`` missed setup by 30.8 ps and hold by 35.3 ps at SS. The RTL now takes ``rst_n`` into a single capture register beside its pin (the plan, section Clock latency and the west ports), so that no minimum input delay is asked of the chip. With the clock latency of run t15 (about 530 ps at SS) the capture register read setup +19.3 ps and hold -21.3 ps at SS after one delay stage, so the window was still 2 ps short of closing in the flow's own timing (runs, Pipe run p15 and top run t15). In run t16, at about 545 ps, it is 8.5 ps short (setup +10.6 ps, hold -19.1 ps), and in t17 4.4 ps short (setup +13.4 ps, hold -17.8 ps). In t18's sign-off run the capture register misses hold by 15.7 ps at SS, 16.4 ps at TT and 16.2 ps at FF, and flat timing by 11.8 ps at SS: the register is clocked at about 545 ps (late) through the west branch and the port's reference register at about 488 ps (early), and the derates on those two paths take most of the window. It stays open (section Open items). The block asks no minimum input delay of the chip; the fix lies in a shorter clock tree.

Inside the block, each pipe has budgets of its own, derived from the top's (the plan, section Timing budgets). They are part of the pipe's SDC and matter to the chip only for timing across both levels.

.. list-table:: Pipe port budgets
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``tap_*``
     - output 820 ps
     - output 820 ps
   * - ``in_valid``, ``in_start``, ``in_data``, ``desc_*``, ``rst_n``
     - input 500 ps
     - input 500 ps
   * - ``in_ready``
     - output 600 ps
     - output 600 ps
   * - ``scan_*``
     - input 500 ps, output 600 ps
     - 3,000 ps in and out

Pin map
-------

Signals are routed on M1 to M7 at the top and on M1 to M6 in the pipe. M8 and M9 carry power only. The outline and pins are frozen, and the late change keeps them.

.. list-table:: Top pins (880.0 x 293.0 um)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Order and place
   * - north
     - M5
     - ``tap0_*`` to ``tap3_*``, 802 pins a bus
     - each pin straight above its pipe's pin of the same bit, so each bus runs from ``tapN_data[0]`` in the west through ``tapN_data[799]``, ``tapN_valid`` and ``tapN_interior`` in the east, at a pitch of 0.24 um. Bus N starts at x = 22.620 + 214.176 N um.
   * - south
     - M5
     - ``noc_*``
     - on both sides of the two reorder-buffer macros at the middle of the edge, never under them, since the macros block M1 to M4 down to the edge. ``noc_rsp_data[255:0]`` is on the west side, ``noc_rsp_data[511:256]`` on the east side, and the other NoC pins are shared between the two. In t13 and t18 they lie at x = 371.9 to 399.7 um and 480.3 to 508.0 um.
   * - west
     - M4
     - ``clk``, ``rst_n``, ``clk_reg_phase``, ``s_axi_*``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - placed by the pin placer. In t13 and t18 they lie at y = 132.8 to 151.9 um, apart from ``scan_in[3:0]`` at the north-west corner (y = 291.9 to 292.1 um).
   * - east
     -
     - none
     -
   * - power
     - M9
     - ``VDD``, ``VSS``
     - straps of 1.6 um at a pitch of 25 um across the block

The order on the south and west edges is chosen by the pin placer from the netlist, so a new build of the top can differ there, although t18 kept t13's ranges. The top's abstract in the hand-off gives every position.

.. list-table:: Pipe pins (204.174 x 154.440 um)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Order and place
   * - north
     - M5
     - ``tap_data``, ``tap_valid``, ``tap_interior``
     - ``tap_data[0]`` to ``tap_data[799]``, ``tap_valid`` and ``tap_interior``, west to east at a pitch of 0.24 um, x = 5.964 to 198.204 um
   * - south
     - M5
     - every other signal port
     - in the middle pin channel between the plane banks, x = 88.5 to 98.4 um
   * - power
     - M6
     - ``VDD``, ``VSS``
     - horizontal straps at a pitch of 5.4 um, joined to the top's M7 straps

Power
-----

The block's grid ends in M8 and M9, and the chip's bumps feed it directly on M9. Sign-off assumes VDD and VSS bumps each on a 50 um grid, staggered between the rails, with pads of about 20 um. Each bump is modelled as points every 3 um along the M9 strap under its pad, 108 VDD bumps in 18 columns and 85 VSS bumps in 17 columns in all. The list is written from the top's grid into ``signoff/ssb_top.bumps.toml``. A chip whose bumps are sparser than this must check the block's drop again.

The 3% static drop of each rail is shared between the levels, because their drops add. Sign-off feeds each pipe at its centre line, one point on each of its M6 pins.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - pipe
     - 1.0%
     - 0.421%
     - 0.507%
     - p17, sign-off ``ir``
   * - top
     - 2.0%
     - 1.850%
     - 1.949%
     - t18, sign-off ``ir``
   * - both levels
     - 3.0%
     - 2.271%
     - 2.456%
     - p17 and t18, ``tests/targets/ir_sum.py`` on their sign-off reports
   * - top on the late change's pipe
     - 2.0%
     - 1.856%
     - 1.955%
     - ``ssb_top_eco``, sign-off ``ir``
   * - both levels, late change
     - 3.0%
     - 2.277%
     - 2.462%
     - ``ssb_pipe_eco`` (0.421% and 0.507%) and ``ssb_top_eco``, ``make ir-sum-eco``

The SRAM power behind these figures is the requirements' count (3.0 mW a 256x128, 1.0 mW a 64x64, 5.0 mW a 256x256), so the drops are estimates.

Scan
----

The block has 12 scan chains. Chains 0 to 3 are the top's own, and chains 4+2N and 5+2N are pipe N's two chains, which run from the pipe's ``scan_in`` to its ``scan_out`` through the top's wires. The chip shifts with ``scan_en`` and ``test_mode`` both high, with ``clk`` at 100 MHz. ``test_mode`` clocks the register domain from ``clk`` and opens every clock gate in the pipes. The top's clock gates, the reorder buffer's return gate and the distributor's twelve slot gates (6,664 flops), take ``scan_en`` as their test enable instead: they are open in shift, and in capture, with ``scan_en`` low, the flops behind them load only when the gate's functional enable is high. The divider register is left off the chains, because its output drives the register clock. In ``func`` both ``scan_en`` and ``test_mode`` must be low, ``scan_in`` is ignored and ``scan_out`` must not be sampled.

.. list-table:: Chains of the design that is handed off, the top on the late change's pipe, and of the frozen design (``make scan-signoff`` on p18 and t19, built with the flow of commit 8ba5d87; runs, Release runs, Rebuild on a replaced machine)
   :header-rows: 1

   * - Chains
     - Level
     - Flops, handed off
     - Flops, frozen
     - Inverting
   * - 0, 1, 2
     - top
     - 2,611 each
     - 2,611 each
     - yes
   * - 3
     - top
     - 2,610
     - 2,610
     - no
   * - 4, 6, 8, 10
     - pipes 0 to 3, first chain
     - 2,087 each
     - 2,087 each
     - yes
   * - 5, 7, 9, 11
     - pipes 0 to 3, second chain
     - 2,116 each
     - 2,086 each
     - no

The top's chains are stitched again in every top build; t13 and t18 had the same lengths. The late change adds 34 flops to each pipe's second chain and takes four out of it (section Late change).

Late change
-----------

After first sign-off the pipe gets one ECO, and the chip sees it only on the tap buses. Taps whose points lie outside the volume's outer faces read as zero, and ``tap_interior`` follows a new rule, both from the bounds that already come with each tile's descriptor. Ports, pins, outline, latency, ``tap_valid`` and ``in_ready`` stay as they are, and so do the top's own netlist and layout. Each pipe's second scan chain changes length: the insertion stitches the new module's 34 flops into it and bridges four flops that the change leaves dead, so it holds 2,116 flops instead of 2,086 (section Scan). The interface note gives the behaviour in section Late change (ECO revision). The ECO stages are in place at both levels (``make eco-layout-pipe``, ``make eco-layout-top``). On p17 the late change's pipe (``ssb_pipe_eco``, its views named ``6_fix``) is signed off with SIGNOFF PASS; its pins, outline and abstract are those of the frozen pipe, and its tap clock pins lie within 19.1 ps of their mean at SS. The top on that pipe (``make eco-layout-top``, on t18) keeps the frozen top's cells and wires; timed alone on the ECO pipe's views it reads setup +6.1 ps at SS and +71.5 ps at FF, and hold misses only on ``rst_n``, as in the frozen top. Its whole sign-off run (``ssb_top_eco``) is SIGNOFF OPEN with 28 checks passed, its level check, DRC, LVS, routing, electrical, clocks and IR (1.856% VDD, 1.955% VSS) among them; open are slack, on ``rst_n`` alone, and the frozen check, which the sign-off command cannot run on a top that is the signed top's database byte for byte (``make eco-frozen-top`` stands in and passes).

Hand-off views
--------------

``make handoff`` copies the views of both levels from their final databases into ``build/handoff`` (or ``HANDOFF_DIR``), after the targets below have built them, and lists each file's SHA-256 in ``SHA256SUMS``. ASAP7 has one RC set, so one extraction of each level serves every corner, and the SPEF files are named by level only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
   * - GDS
     - ``gds/ssb_pipe.gds``, ``gds/ssb_top.gds`` (with the four pipes)
     - ``gds-pipe``, ``gds-top``
   * - LEF abstract
     - ``lef/ssb_pipe.lef``, ``lef/ssb_top.lef``
     - ``final-pipe``, ``abstract-top``
   * - Liberty of the pipe
     - ``lib/ssb_pipe_SS.lib``, ``lib/ssb_pipe_TT.lib``, ``lib/ssb_pipe_FF.lib``
     - ``views-pipe``
   * - netlist
     - ``netlist/ssb_pipe.v``, ``netlist/ssb_top.v``
     - ``final-pipe``, ``final-top``
   * - SPEF
     - ``spef/ssb_pipe.spef``, ``spef/ssb_top.spef``
     - ``final-pipe``, ``final-top``
   * - SDC of each mode
     - ``constraints/ssb_pipe.func.sdc``, ``ssb_pipe.shift.sdc``, ``ssb_pipe.ports.sdc`` and the same three of ``ssb_top``
     - ``handoff-constraints``
   * - timing across both levels
     - ``timing/flat_timing.txt``, with each session's log and path report in ``timing/flat/``
     - ``flat-timing``
   * - ECO database
     - ``eco/ssb_pipe_eco.odb``, ``eco/ssb_top_eco.odb``, ``netlist/ssb_pipe_eco.v``
     - ``make handoff-eco``, which fails while the ECO database is missing

Notes on the views:

- The netlists leave out filler and tap cells, which have no function and no Liberty view. LVS reads the GDS.
- The top's netlist holds the pipes as instances of ``ssb_pipe``. For timing across both levels, read both netlists, the top's SPEF, and the pipe's SPEF once for each of the four instances (``read_spef -path u_pipeN``). The top's SDC then applies, with a 10% derate added on the pipe's SRAM cells, whose views are typical only. In ``shift``, OpenSTA stops the clock at the kit's clock gates once SE is held at 1, because of a ``when`` condition on their clock arc, so the flat timing reads the sequential Liberty with that condition removed.
- The Liberty of the pipe is written without the 5% OCV derate, apart from 5% on its SRAM arcs, because the top's SDC derates the whole view again.
- Each mode's SDC sources its level's ports file by the path ``constraints/...``, so it is read from the hand-off folder. The ports files source the sign-off tool's ``/opt/signoff/sdc.tcl``, which defines ``at_mean_arrival`` and is not handed off. Without it the chip must set each port's clock reference to the mean arrival of section Clocks.
- The flat report is handed off with its verdict, misses included. ``make handoff`` stops only when some session of it measured no slack.
- The top's abstract blocks every layer, M8 and M9 included, over the whole outline, as the pipe's abstract does for its own layers. It was written from t18's final database by the script that ``abstract-top`` runs (3,927 pins, 880.000 x 293.000 um). ``make handoff`` and ``make handoff-eco`` last ran on p17 and t18.

Open items
----------

The design is not signed off. These rows stand in ``signoff/pending`` with their figures:

- Pipe control mutants: 13 of 20 caught, against a bar of 14 (p14 to p17). Slack, slew and drop of the pipe pass in p17.
- Top slack (t18): setup passes in both modes at every corner; hold misses only on ``rst_n`` into its capture register, by 15.7 ps at SS, 16.4 ps at TT and 16.2 ps at FF in func (section Port budgets).
- Timing across both levels (t18 with p17): setup passes in every session (+4.4 ps at SS), and the four pipes' tap registers lie within 23.6 ps at SS, 21.9 ps at TT and 27.7 ps at FF of their mean (bar 50 ps). Hold misses only on ``rst_n`` at SS, by 11.8 ps in func and 11.2 ps in shift.
- The frozen top's level check, which stays open while the frozen pipe is not signed off.
- The top on the late change's pipe: the same ``rst_n`` window as the frozen top, and its frozen check, which the sign-off command refuses because the database is the signed top's byte for byte (a ``tool:`` row; ``make eco-frozen-top`` compares the two databases instead and passes).

The late change's pipe (``ssb_pipe_eco``) is signed off (SIGNOFF PASS), and it also meets the release bars, under which nothing may be open (``signoff run --release``, SIGNOFF PASS with 30 checks). The top on it is SIGNOFF OPEN with 28 checks passed, its level check among them. Release 1.0 goes out with these items open and is not signed off. Its databases come from ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at commit c8bc237, which rebuilt p17, t18 and the late change byte for byte; under the release bars it reads SIGNOFF FAIL for the frozen pipe (control mutants), the frozen top (``rst_n`` hold, level check) and the top on the late change's pipe (``rst_n`` hold, frozen check), and SIGNOFF PASS for the late change's pipe (runs, Release runs).
