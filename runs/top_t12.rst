Pipe run p14 and top run t12
============================

Run p14 took the routed pipe of run p13 through the ECO stage again, at a 15% slew margin and with the SDC read after the SPEF. Run t12 built the top from its floorplan on the pipe of p14, with the flow of commit 18a271f on the frozen RTL (5a6cfb2). It answers the misses of run t11: the register clock's tree, the west registers' clock, the tie net of the constant outputs and the long nets of the gated slot trees. Slacks are at SS for setup and at FF for hold unless said otherwise.

Pipe p14
--------

The ECO stage repaired 23 slew violations (15 buffers) and 127 hold endpoints (126 buffers) and found no setup violation. The block routed again to 0 violations. Its whole sign-off run passed 28 checks. Only the control mutants are open (13 of 20, bar 14), as in p13.

.. list-table::
   :header-rows: 1

   * - Figure
     - p13
     - p14
   * - Setup, SS (ps)
     - +17.8
     - +17.6
   * - Hold, FF (ps)
     - +9.2
     - +8.2
   * - Slew over 320 ps at FF
     - 4 pins, worst 320.9 ps
     - none
   * - Static drop VDD
     - 0.926%
     - 0.933%

Register clock tree
-------------------

In run t11 the tree builder took the ``clk_reg`` mux (an AO21) for a clock gate and cloned it for the 209 registers some 270 um east of it. The clone's net got no tree, and once the clone was merged back its registers hung on a daisy chain of up to fifteen slew buffers (259 ps of port-register spread at sign-off). A root buffer now follows the mux, and the tree builder builds one tree from it. On the placed top of t11 the domain then spread 24 ps, except six registers beside the mux, at the west edge, that the tree reached over a chain of wire buffers 87 ps after the mean. Such a leaf is now fed from the root net beside the mux and delayed to the mean:

.. code-block:: text

   cts: clk_reg gets a root buffer
   cts: clkbuf_leaf_8_clknet_clk_reg_root delayed by 173.7 ps in 7 stages
   cts: clkbuf_leaf_8_clknet_clk_reg_root was 87.0 ps late, now -3.7 ps from the mean

West registers
--------------

The three registers beside the west pins (``rst_n`` in, ``clk_reg_phase`` out) lie 270 um from the nearest leaf of the register tree. A first tree of t12 moved them to that leaf. They were then clocked 5.8 ps from the mean, but ``rst_n`` crossed 220 ps of wire and repeaters to reach them, and setup missed by 158 ps after the tree. They now stay beside their pins and get a branch of their own: repeaters every 60 um from the nearest leaf's input, moved up the tree until the registers are no longer late, and then delayed to the mean. The branch starts on the trunk and reaches them 4.9 ps after the mean on the placed top:

.. code-block:: text

   cts: west_registers delayed by 30.7 ps in 1 stages
   cts: west registers tapped at net10255, 4.9 ps from the mean
   cts: registers at 640.9 ps, register clock at 630.1 ps

Even so ``rst_n`` cannot meet both checks at SS. Its setup and hold slacks into ``u_clock_div.reset_seen`` summed to -39 ps on the placed top (hold -83.8 ps, setup +44.5 ps). The port path gets no clock reconvergence credit, so the 5% derates of the reference register's clock and of the west register's clock, some 640 ps each, take about 160 ps of the 200 ps between the input's minimum and maximum delay. No placement of the register's clock closes it. The plan, section Timing budgets, gives the numbers.

Other changes
-------------

- Each constant output's port buffer gets its own tie cell (10 TIELO cells), where one tie net had an 833 ps slew in t11.
- Clock nets are split at 100 um (20 nets on the placed top), since slot-tree nets of t11 routed at 180 um with 417 ps at their far leaves.
- The routing, ECO and final stages read the SDC again after the SPEF.
- The register clock's delay branch is trimmed once more after legalization.

Routing and ECO
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Setup TNS (ps)
     - Hold, worst of SS and FF (ps)
   * - clock tree (placement parasitics)
     - -54.9
     - -3,914.3
     - -186.2
   * - global route
     - -151.6
     - -5,880.4
     - -217.0
   * - detailed route (extracted)
     - -299.9
     - -14,071.7
     - -220.4
   * - ECO (extracted)
     - -89.9
     - -2,930.1
     - -155.2

The flow's hold at FF is pessimistic on paths into the register clock. With SS and FF loaded together, OpenSTA gives the divided clock the slow corner's latency up to its divider at FF too, so ``clk_reg`` registers read some 200 ps late at FF (``u_reset_ctrl.register_hold[0]``, -220.4 ps). Sign-off times one corner at a time and does not see it.

The ECO stage repaired 169 slew violations (96 buffers, 22 resized cells) with the scan inputs' case lifted, hold on the routed parasitics, and setup from -299.9 ps to -89.9 ps by sizing 115 cells, and the block routed again to 0 violations. Its worst setup paths are in the register domain (2 ns) and from the distributor's read-slot registers into pipe 2, at -59.8 ps on ``clk``.

Sign-off
--------

The whole run on t12 passed 24 checks, DRC, LVS, routing, equivalence, crossings, gatesim (24 of 24), mutants and coverage among them. Slack, electrical, clocks, IR and levels are open on their pending rows. The record check failed on the slacks of t11 still in ``runs/signoff.csv``, which a run of the slack check with ``--record`` renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - t11
     - t12
   * - Setup, SS (ps)
     - -12.2 (1 output), -8.2 (11 endpoints)
     - -59.8 (17 endpoints into pipe 2)
   * - Hold, SS / TT / FF (ps)
     - -158.1 / -97.7 / -54.2
     - -14.1 / -6.2 / -2.7 (one endpoint, ``rst_n``)
   * - Slew over 320 ps at SS
     - 116 pins, worst 833 ps
     - 112 pins, worst 472 ps
   * - Port-register skew, ``clk`` at SS
     - 94.2 ps (3 of 861)
     - 60.5 ps (105 of 861)
   * - Port-register skew, ``clk_reg`` at SS
     - 259 ps (70 of 210)
     - passes
   * - Clock pin slew at TT
     - 146 ps (6 pins)
     - 114 ps (11 pins)
   * - Static drop VDD / VSS
     - 7.79% / 7.23%
     - 7.79% / 7.23% (same grid)
   * - Flat setup / hold at SS (ps)
     - -41.9 / -121.0
     - -138.7 / -12.3
   * - Flat tap skew (ps)
     - 42.9
     - 39.2

Hold is down to the ``rst_n`` window above. The slew misses moved from the slot clock trees and the tie net to the scan-enable nets of the slot registers for pipes 2 and 3: nets of up to 38 SE pins behind one BUFx24 came out of detailed routing at up to 526 ps, and the ECO's repair did not split them. The reorder buffer's return-data registers, behind the return gate, read 6.3 ps ahead of the mean at the tree, so the gate stayed on the tree, and 60.5 ps after the mean at sign-off. Their subtree gains that much from placement parasitics to extraction, which the tree step does not see. Setup into pipe 2's input registers and flat setup into pipe 3's descriptor registers got worse than in t11 (-59.8 ps against the -12.4 ps of t11's ``clk`` paths, and -138.7 ps flat against -41.9 ps). Both start at the distributor, south of the pipes, and cross to the pipes' south pins. Their cause was not traced in this run. Each miss is in ``signoff/pending``.

Not done in this run: the west registers' clock was balanced to the mean, not to the middle of the ``rst_n`` window, which on the placed top lay some 64 ps earlier, and the new grid of the record Top grid drop was not built.

