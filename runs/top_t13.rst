Top run t13
===========

Run t13 built the top from its floorplan with the flow of commit b9f658a on the frozen RTL (5a6cfb2), on the pipe of run p14 and on the grid of the record Top grid drop (M8 at 4.2 um, M7 straps centred on each pipe), its first build. It answers four misses of run t12: the scan-enable slews, the late return-data registers, the slew at the slot clock pins and the setup that global route lost once its repaired nets were routed. Slacks are at SS for setup and at FF for hold unless said otherwise.

The pipe of p14 was built again from the checkout on a new machine for this run, with the same thread counts. Its flow ended at +17.7 ps setup and +8.2 ps hold, and its whole sign-off run again passed 28 checks with only the control mutants open, at +17.6 ps and +8.2 ps, and its record check passed on the slacks that p14 had written.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss of t12
     - Cause read in t12
     - Change (``flow/ssb_top.cfg.tcl`` and the stage scripts)
     - What it did in t13
   * - 64 scan-enable pins of the slot registers over the 320 ps slew limit
     - Nets of 38 to 85 scan-enable loads behind chains of BUFx24 from the placement repair. A routed net (32 fF, segments up to 597 ohm, some 150 um of wire in a 46 um box) lay far above its estimate, and the ECO's repair, on wire-load models, left it.
     - A fanout bound of 24 (``set_max_fanout``) before the placement repair.
     - 380 fanout violations repaired at placement with 1,253 buffers. No scan-enable pin is over the limit at sign-off.
   * - Return-data registers behind the return gate 60.5 ps after the mean at SS
     - Their subtree gained 67 ps from placement parasitics at the tree to extraction, which the tree step does not see.
     - The gate's registers are aimed 40 ps ahead of the mean (``early_gate_lead``).
     - The gate moved to the early branch and its 520 registers read -29.4 ps from the mean at the tree, but -120.4 ps at sign-off (SS): worse than t12, on the other side.
   * - Slot clock pins at 114 ps of slew at TT (bar 60 ps)
     - One leaf of 10 sinks spread over 51 um.
     - Leaf clusters of at most 10 sinks within 30 um (``cts_cluster``).
     - 1,289 leaves. The slot trees' inner nets got worse, below, and 18 slot clock pins read up to 158.7 ps at TT.
   * - Setup -151.6 ps after global route, where the repair had ended at +0.5 ps
     - The nets that the repair touched are timed on placement estimates until they are routed again.
     - A second repair round after the incremental route, both at a 40 ps margin (``grt_setup_rounds``, ``grt_setup_margin``).
     - Round 1 ended at +17.1 ps and read -295.0 ps once routed; round 2 ended at +0.2 ps.

A first tree of t13 hung the return gate's early branch on the pipes' early net, whose extra wire made the pipes' registers 45 ps later than the top's. The branch now starts on a buffer of its own on the clock port's net (``clkbuf_gate_*``), and a pipe less than 15 ps early keeps its clock, since one delay stage is some 25 ps. On the placed top the pipes' registers then read 668.8 to 684.1 ps against the register mean of 660.8 ps, and the west registers 18.8 ps after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Setup TNS (ps)
     - Hold, worst of SS and FF (ps)
   * - clock tree (placement parasitics)
     - -94.3
     - -9,958.2
     - -225.5
   * - global route
     - +0.2
     - 0.0
     - -266.6
   * - detailed route (extracted)
     - -86.6
     - -1,167.3
     - -279.9
   * - ECO (extracted)
     - -99.9
     - -1,824.2
     - -226.0

These are the flow's figures with SS and FF loaded together, so the hold column and the register domain's setup carry the divided clock's pessimism described in the record Pipe run p14 and top run t12. After detailed routing the worst ``clk`` setup path was the return gate's enable (``u_rob.u_return_gate.u_icg/ENA``, -86.6 ps), against -299.9 ps into pipe 2 in t12, and the TNS fell from -14,071.7 ps to -1,167.3 ps. The ECO stage repaired 151 slew violations (86 buffers, 27 resized cells), inserted only four hold buffers before its hold repair stopped on the register domain's endpoint, and sized 88 cells for setup. The block routed again to 0 violations. Its ``clk`` paths then read -26.5 ps into ``clk_reg_phase``, -17.8 ps into ``u_clock_div.rephase`` and -17.7 ps at the return gate's enable. The register domain's worst, -99.9 ps into ``staged_base[36]``, is the flow's two-corner reading.

Slot clock trees
----------------

The tighter leaf clusters put 16 or 17 leaf buffers under each inner buffer of the slot trees. In pipe 2's slots 0 and 1 such a net (``clknet_2_2_0_*slot_clk``) is one BUFx16f driving 16 or 17 leaf inputs over a box of 72 by 24 um. Routed, it carries 51 fF and 5.2 to 5.3 kohm over some 110 segments, and the leaf inputs read 458 to 508 ps of slew at SS after the ECO stage, which does not repair clock nets. Pipe 3's slot 2 has 12 leaves over 62 by 25 um and reads up to 375 ps. The next tree needs a bound on the inner nets as well as on the leaves, or clock routing on upper layers. It was not built in this session.

Sign-off
--------

The whole run on t13 passed 24 checks, DRC, LVS, grid, routing, equivalence, crossings, gatesim (24 of 24), mutants and coverage among them, and ended SIGNOFF FAIL. Slack, electrical and clocks are open on their pending rows, and so is the level check, since the pipe is SIGNOFF OPEN. The IR check failed only on its pending row, which had nothing left to hold: the new grid reads 1.84% on VDD and 1.93% on VSS, and that row is removed. The record check failed on the slacks of t12 still in ``runs/signoff.csv``. Its renewal (``--only slack --record``) was not run. The IR drop summed over both levels (``make signoff-scripts``) reads 2.77% on VDD and 2.84% on VSS against 3% and passes. Cell area at sign-off is 7,682.8 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - t12
     - t13
   * - Setup, SS (ps)
     - -59.8 (17 endpoints into pipe 2)
     - -30.8 (20 endpoints, 146.3 ps in all; ``rst_n`` into the west registers, the return gate's enable, the distributor into pipe 3)
   * - Hold, SS / TT / FF (ps)
     - -14.1 / -6.2 / -2.7 (one endpoint, ``rst_n``)
     - -35.3 / -20.5 / -14.6 (``rst_n`` into its three west registers; at SS also the return SRAM into pipe 2's slot registers, -14.0)
   * - Slew over 320 ps at SS
     - 112 pins, worst 472 ps (64 scan-enable pins)
     - 96 pins, worst 480 ps (58 slot-tree leaf inputs, no scan-enable pin)
   * - Port-register skew, ``clk`` at SS
     - 60.5 ps late (105 of 861)
     - 120.4 ps early (520 of 861)
   * - Clock pin slew at TT
     - 114 ps (11 pins)
     - 158.7 ps (18 pins)
   * - Static drop VDD / VSS
     - 7.79% / 7.23%
     - 1.84% / 1.93% (passes, bar 2.0%)
   * - Flat setup / hold at SS (ps)
     - -138.7 / -12.3
     - -52.7 / -14.0
   * - Flat tap skew at SS (ps)
     - 39.2
     - 50.4 (58.8 at TT, 65.3 at FF)

The ``rst_n`` window got wider: setup and hold into the west registers sum to -66 ps at SS (t12: some -54 ps). The tree put the west registers 18.8 ps after the mean, where the middle of the window lay earlier, as the record Pipe run p14 and top run t12 says. The return gate's registers overshot: the 40 ps lead and the move to the early branch put them 29.4 ps early at the tree, and sign-off reads them 120.4 ps early. Its cause was not traced in this run. The new misses come from the changes of this run (the leaf clusters and the gate lead), and each is in ``signoff/pending``.

Not done in this run: the slot trees' inner nets, the gate branch's error from the tree to sign-off and the ``rst_n`` window's centre were not worked on, and no top build followed.

Flat timing
-----------

``make signoff-scripts`` on the final databases of p14 and t13 (the flat timing script, twelve sessions):

.. code-block:: text

   mode   corner   setup flat    setup top setup TNS flat    hold flat     hold top     tap skew
   func   SS            -52.7        -30.6        -1883.0        -14.0        -35.4    50.4/50.0
   func   TT             -7.0         14.3           -8.6         -4.5        -21.0    58.8/50.0
   func   FF             16.9         37.5            0.0         -4.0        -14.6    65.3/50.0
   shift  SS           7561.5       8053.0            0.0        -14.0        -34.9   50.4/500.0
   shift  TT           7731.5       8196.3            0.0         -4.5        -20.5   58.9/500.0
   shift  FF           7844.6       8252.0            0.0         -4.0        -14.8   65.5/500.0

Flat setup is down from -138.7 ps to -52.7 ps at SS, on ``rst_n`` into ``clk_reg_phase`` (the window of the record Pipe run p14 and top run t12). Flat hold misses by 14.0 ps at SS on the return SRAM's read data into pipe 2's slot registers (``u_rob.u_sram_low`` to ``slot_data[36]``), and by 4.0 ps at FF from the ``clk_reg_phase`` register to its port. The four pipes' tap registers now spread 50.4 ps at SS, 58.8 ps at TT and 65.3 ps at FF against 50 ps, where t12 read 39.2 ps: the pipes keep their clock when less than 15 ps early, and their registers lay 15.3 ps apart on the placed top. The spread at sign-off was not traced further in this run.
