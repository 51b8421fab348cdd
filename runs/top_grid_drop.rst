Top grid drop
=============

The top's static drop was read on its power grid alone, at the floorplan, for the grid of run t11 and for eight variants of its power settings. Run t11's sign-off read 7.79% on VDD and 7.23% on VSS against the top's 2.0% share, and we wanted to know how much of that is the grid and how much is the way the check loads a pipe.

Setup
-----

``flow/grid_drop.tcl`` reads a top database with its grid (``GRID_DB``, by default ``build/ssb_top/2_2_pdn.odb``) and the bump points of ``signoff/ssb_top.bumps.toml`` (``GRID_BUMPS``). It solves VDD and VSS with OpenROAD's PSM and prints one line a net:

.. code-block:: text

   grid_drop: net VDD load center drop 51.40 mV 7.343 % power 0.4120 W sources 756 loads 0 taps 16356
   grid_drop: net VSS load center drop 48.00 mV 6.857 % power 0.4120 W sources 595 loads 0 taps 16356

The model is as follows:

- Each bump point is a source box on the M9 strap under it, as wide as the strap. The net's own pins are removed first. A point that lies on no M9 strap stops the script.
- Layer resistance is the kit's ``setRC.tcl`` with M8 and M9 added by ``set_layer_rc`` at 8.4e-3 and 8.9e-3 kOhm/um. On 0.04 um wires that is 0.336 and 0.356 ohm a square, where sign-off takes 0.401 for M7 to M9. Vias are 8.2 ohm a cut on V6 and V7 and 6.3 on V8.
- Each pipe draws 95.7 mW (the pipe's sign-off power in run p13), each 256x256 SRAM 5.0 mW, at 0.7 V.
- The top's logic draws 19.0 mW (sign-off power of run t11 at TT, without pipes and SRAMs). Cells are not placed at the floorplan, so this power is shared evenly among the 16,356 well taps, which stand at a fixed pitch in every row.
- ``GRID_PIPE_LOAD=center`` loads each pipe as the sign-off check does (see below). ``GRID_PIPE_LOAD=spread`` gives the pipe no power and puts 0.1 um load cells instead on its M6 supply pins, every 5.4 um along each pin, which share the 95.7 mW evenly (8,584 load cells for the four pipes).

A run reads both nets in 7 to 8 minutes on one thread, about 3.35 million resistors a net. The script exits with status 1 on a PSM error, a missing net, an unparsed bump line or an empty bump list. With an empty bump file:

.. code-block:: text

   $ GRID_BUMPS=build/grid_drop/fail/empty.toml openroad -no_splash -no_init -threads 1 -exit flow/grid_drop.tcl
   grid_drop: error: no bump points for VDD in build/grid_drop/fail/empty.toml
   exit status 1

How the check loads a pipe
--------------------------

PSM gives an instance one node at the mean of its supply pin shapes and ties it to the middle of every pin shape. A pipe's 95.7 mW therefore enters the grid at the pipe's centre line, one point on each of its 29 M6 VDD pins, and nowhere else. Run t11's ``VDD.current.csv`` shows it for ``u_pipe0``, whose node is reported at (118.743, 211.057):

- The 29 M6 nodes at x = 118.743 um, one on each pin from y = 135.457 to 286.657 um, take 3.5 to 7.8 mA each, 136.77 mA in all, which is 95.74 mW at 0.7 V.
- The other nodes of those pins take nothing. On the pin at y = 211.057 um, the node at x = 111.72 um receives 0.732 mA along M6 from the west and 1.496 mA through the V6 via from M7, and passes 2.228 mA on towards the centre. The nodes at 100.92 and 122.52 um balance in the same way.

In that model the whole current of a pipe runs along 0.288 um M6 pins to one column and from there up through the M7 straps nearest to it. The drop then depends mostly on the distance from the pipe's centre to the nearest M7 strap and to the nearest bump column. On run t11's grid pipe 1, whose centre is 5.2 um from an M7 strap and 25 um from a VDD bump column, reads 51.4 mV, and pipe 3, at 1.6 and 3.2 um, reads 31.4 mV.

Variants
--------

Each variant is a copy of ``flow/ssb_top.cfg.tcl`` in ``build/grid_drop/NAME/flow`` with only the power section changed. ``flow/pdn.tcl`` and ``flow/kit.tcl`` were copied beside it and run there on a copy of ``build/ssb_top/2_1_floorplan.odb``. The grid of run t11 was read from a copy of ``build/ssb_top/2_2_pdn.odb`` of 2026-12-25 22:23 (``build/grid_drop/base/2_2_pdn_t11.odb``). Every variant keeps M6 to M7 at a cut pitch of 0.078 um, M8 to M9 at 0.114 um, M8 and M9 straps 1.6 um wide, and the M9 pitch of 25 um on which the bump file stands. ``pipe grid`` means M7 straps in the pipes' macro grid, with a connection from M7 to M8 added there. They replace the core's M7 straps over the pipes only.

.. list-table::
   :header-rows: 1

   * - Grid
     - M7 straps
     - M8 pitch (um)
     - M7 tracks taken
     - Centre load VDD / VSS
     - Spread load VDD / VSS
   * - t11
     - 0.544 um at 10.8 um
     - 25
     - 11.9%
     - 7.34% / 6.86%
     - 1.69% / 1.97%
   * - m7_5p4
     - 0.544 um at 5.4 um
     - 25
     - 23.7%
     - 5.41% / 6.04%
     - 1.21% / 1.76%
   * - m8_12p5
     - 0.544 um at 10.8 um
     - 12.5
     - 11.9%
     - 5.36% / 4.99%
     - 0.94% / 1.47%
   * - m7_5p4_m8_12p5
     - 0.544 um at 5.4 um
     - 12.5
     - 23.7%
     - 3.53% / 4.24%
     - 0.68% / 1.24%
   * - m7_wide
     - 1.088 um at 10.8 um
     - 25
     - 21.9%
     - 6.64% / 6.13%
     - 1.36% / 1.79%
   * - m7_pipe_5p4
     - pipe grid, 0.544 um at 5.4 um, offset 2.0 um
     - 25
     - 23.7% over the pipes, 11.9% elsewhere
     - 6.07% / 6.49%
     - not run
   * - pipe_centre
     - pipe grid, 0.544 um at 5.4 um, offset 4.567 um
     - 12.5
     - 23.7% over the pipes, 11.9% elsewhere
     - 3.50% / 3.71%
     - 0.69% / 1.22%
   * - pipe_centre_m8_6p25
     - as pipe_centre
     - 6.25
     - 23.7% over the pipes, 11.9% elsewhere
     - 2.26% / 2.30%
     - 0.54% / 0.93%
   * - pipe_centre_m8_4p2
     - as pipe_centre
     - 4.2
     - 23.7% over the pipes, 11.9% elsewhere
     - 1.63% / 1.71%
     - 0.44% / 0.84%

The share of M7 tracks counts, for each VDD and VSS pair, the two straps, the 0.096 um between them and 0.048 um on either side (a 0.032 um wire at 0.032 um spacing), against the 0.064 um M7 pitch. A pair of 0.544 um straps takes 20 tracks. The offset of 4.567 um puts a VSS and a VDD strap 0.32 um either side of each pipe's centre line, where the check feeds the pipe. The pipes' tap pins are on M5 at their north edge, and no variant adds a via below M6 over the pipes.

Findings
--------

- Under a spread load the grid of run t11 already meets the top's share on VDD (1.69%) and just meets it on VSS (1.97%). The VSS worst is at the die's north-east corner, where the nearest VSS bumps are at y = 259 um and the straps carry the pipes' current from the bump rows below.
- Under the check's centre load the M8 pitch matters most. Halving it did as much as halving the M7 pitch, and the two together took VDD from 7.34% to 3.53%. Wider M7 straps did little (6.64%), and so did denser M7 over the pipes alone (6.07%).
- Centring M7 straps on the pipes' centre lines gave the same VDD figure as a plain 5.4 um pitch (3.50% against 3.53%) and took VSS from 4.24% to 3.71%. Its gain over m7_5p4_m8_12p5 is mainly that the top's logic keeps 88% of its M7 tracks.
- With M8 at 6.25 um on top of that, the centre load reads 2.26% and 2.30%. At 4.2 um it reads 1.63% and 1.71%, the first grid under 2.0% with either load.
- What remains under the centre load lies in the M8 and M9 mesh between the bump columns and each pipe's centre column, so it follows the bump plan. On m7_5p4_m8_12p5, pipe 1, whose centre lies 1.8 um from a VSS bump column, reads 12.9 mV on VSS, and the other pipes 26.9 to 29.7 mV.

Recommendation
--------------

We propose the pipe_centre_m8_4p2 grid for the next top build. It leaves the core's M7 as it is, puts 5.4 um M7 straps over the pipes only, centred on each pipe, and takes the M8 pitch from 25 to 4.2 um. M8 carries power only, so its 86% cover costs no signal tracks, but the dense M8 and the added M7 to M8 vias must pass the DRC deck first. Should they fail, pipe_centre_m8_6p25 (M8 at 6.25 um, offset 5.0 um) is the fallback, at 2.26% and 2.30% under the centre load.

.. code-block:: tcl

   set pdn_straps {
       {M5 0.12 0.072 5.4 0.3}
       {M6 0.288 0.096 5.4 0.513}
       {M7 0.544 0.096 10.8 2.0}
       {M8 1.6 0.4 4.2 2.0}
       {M9 1.6 0.4 25.0 5.0}
   }
   set pdn_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
   set pdn_macro_grids {
       {fakeram7_256x256 {{M4 M5}}}
       {ssb_pipe {{M6 M7 0.078} {M7 M8}} {{M7 0.544 0.096 5.4 4.567}}}
   }

In a macro grid the offset counts from the pipe's west edge to the first strap's centre. The pipe's supply pins are centred at 102.087 um, so 4.567 um (102.087 less 0.32, less 18 pitches) puts the straps 0.32 um either side of that line. It must be derived again if the pipe's outline changes.

Under the spread load this grid leaves the top 1.56 points of margin on VDD and 1.16 on VSS, and under the check's centre load 0.37 and 0.29. The bump file needs no change, since the M9 straps stay where they are.

Not checked
-----------

- No variant was routed or passed through DRC. The denser M7 and M8 straps and the new M7 to M8 vias over the pipes have not been seen by the sign-off DRC deck.
- The figures use the extraction rules' M8 and M9 resistance, about 16% and 11% below what sign-off takes. On run t11's grid and centre load this model read 7.34% and 6.86% where sign-off read 7.79% and 7.23% with placed cells.
- The M9 pitch was not varied, because the bump file is written for the M9 straps of run t11's grid (``flow/bumps.tcl``) and would have to be written again.
- The SRAMs are loaded at their pins' centres only, and the logic's power at the well taps, not at placed cells.
- The spread load is even over each pipe's area. The pipe's own power map, and the drop inside the pipe (0.926% in its sign-off), are not part of these figures.
