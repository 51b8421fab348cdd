Interface of the stencil stream buffer
======================================

The stencil stream buffer (``ssb_top``) fetches tiles of a 3D FP32 wavefield over the memory NoC and feeds four point-operator arrays. Each of its four pipes (``ssb_pipe``, instances ``u_pipe0`` to ``u_pipe3``) takes one point a cycle and sends one radius-4 star window a cycle. This note gives what is seen at the ports and registers of both levels. Sizes are given for ``RADIUS`` = 4 and follow from it: 2R+1 plane banks, R line banks and 6R+1 taps of 32 bits.

All logic of the datapath runs on ``clk`` (1.0 GHz). The register bus runs on ``clk_reg``, which is ``clk`` divided by two inside the block. Every flop has a synchronous reset or none.

Pipe ports
----------

All pipe ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``in_data`` holds a point
   * - ``in_ready``
     - out
     - 1
     - the pipe takes the point in this cycle if ``in_valid`` is high (a register output)
   * - ``in_start``
     - in
     - 1
     - the point is the first of a tile, and ``desc_*`` hold that tile's descriptor
   * - ``in_data``
     - in
     - 32
     - one FP32 point, passed on bit for bit
   * - ``desc_depth``
     - in
     - 10
     - planes in the tile, 9 to 1,023
   * - ``desc_last``
     - in
     - 1
     - the tile is the last of its job in this pipe
   * - ``desc_x_lo``, ``desc_x_hi``
     - in
     - 5 each
     - first and last tile x that lie inside the volume
   * - ``desc_y_lo``, ``desc_y_hi``
     - in
     - 5 each
     - first and last tile y inside the volume
   * - ``desc_z_lo``, ``desc_z_hi``
     - in
     - 10 each
     - first and last tile z inside the volume
   * - ``tap_data``
     - out
     - 800
     - the 25 taps of the window, tap-major, 32 bits a tap
   * - ``tap_valid``
     - out
     - 1
     - ``tap_data`` holds a window of a tile
   * - ``tap_interior``
     - out
     - 1
     - every tap of the window lies inside the tile and inside the volume. The ECO's revision replaces this meaning (section Interior windows).
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two scan chains

A point moves when ``in_valid`` and ``in_ready`` are both high at a rising edge of ``clk``. ``in_ready`` may be high while ``in_valid`` is low. The sender holds ``desc_*`` stable from the cycle in which ``in_start`` is first offered until that point is taken. The pipe takes the descriptor with that point. Tiles are sent whole, x fastest, then y, then z. ``in_start`` is high on the first point of every tile and low on every other point.

Tap order
~~~~~~~~~

Tap t occupies ``tap_data[32t+31:32t]``. For a window centered on tile point (x, y, z):

.. list-table::
   :header-rows: 1

   * - Taps
     - Point
   * - 0
     - (x, y, z), the center
   * - 1 to 4
     - (x+1, y, z) to (x+4, y, z)
   * - 5 to 8
     - (x-1, y, z) to (x-4, y, z)
   * - 9 to 12
     - (x, y+1, z) to (x, y+4, z)
   * - 13 to 16
     - (x, y-1, z) to (x, y-4, z)
   * - 17 to 20
     - (x, y, z+1) to (x, y, z+4)
   * - 21 to 24
     - (x, y, z-1) to (x, y, z-4)

With R = 3 the same groups have three taps each (19 in all).

Windows and their taps
~~~~~~~~~~~~~~~~~~~~~~

A job of one pipe is the sequence of tiles that it takes up to and including a tile whose ``desc_last`` is high. We number the points of a job in the order the pipe takes them, S[0], S[1] and so on, across its tiles. A point of tile coordinates (x, y, z) in a tile that starts at job index b has index p = b + 1024 z + 32 y + x.

- The pipe sends exactly one window for every point of a job, in the same order, with ``tap_valid`` high. No other cycle has ``tap_valid`` high.
- Tap (dx, dy, dz) of the window centered on S[p] carries S[p + dx + 32 dy + 1024 dz]. Where that index is below 0 or past the job's last point, the tap carries zero.
- The one exception is the z+1 tap (tap 17) of the last four windows of every plane (x = 28 to 31, y = 31). It carries S[p + 4], the same point as tap 4, or zero past the job's end. Those four windows are halo windows, so ``tap_interior`` is low for them.

So a tap that leaves the tile through an x or y face reads the neighbouring point of the stream (the next row or plane), a tap that leaves through a z face reads the neighbouring tile's plane, and a tap that leaves the job reads zero. These values are what the plane banks and the line buffer hold. They are defined so that a testbench can check all 800 bits of every window. ``tap_interior`` tells the operator array which windows are complete.

``tap_interior`` is high for the window centered on tile point (x, y, z) of a tile of depth D when all of these hold:

- 4 <= x <= 27, 4 <= y <= 27 and 4 <= z <= D-5
- x-4 >= ``desc_x_lo``, x+4 <= ``desc_x_hi``, y-4 >= ``desc_y_lo``, y+4 <= ``desc_y_hi``, z-4 >= ``desc_z_lo`` and z+4 <= ``desc_z_hi``

The bounds are those of the window's own tile, even while the next tile is being filled.

Timing of the stream
~~~~~~~~~~~~~~~~~~~~

- The pipe works in groups of four cycles, one plane word (four points) each. A group starts only when its input word is complete, and a started group sends its four windows in four consecutive cycles.
- The window centered on S[p] is sent in the group that writes the word of S[p + 4096], that is, four planes behind the input. The stated latency from a plane bank's address register to the last tap of its word at the port is exactly six cycles, and seven for the line-feed word (see the plan, section Pipe schedule).
- After reset, and after the last point of a tile with ``desc_last`` high, the pipe writes four planes of zeros into its banks (1,024 groups, 4,096 cycles). Meanwhile ``in_ready`` is low. At the end of a job these groups send the job's last four planes of windows. After reset they send nothing.
- A missing word inside a job is a wait: no group starts, ``tap_valid`` stays low, and nothing is lost.
- With points offered every cycle, the pipe takes one point a cycle in steady state. ``in_ready`` may also be low for a few cycles around the zero planes and while the last point of a job is awaited, so a sender must not count on it in any given cycle.
- ``tap_interior`` is low whenever ``tap_valid`` is low.

Conflicts in the pipe
~~~~~~~~~~~~~~~~~~~~~

- ``in_start`` of a new job while the pipe is writing its zero planes: ``in_ready`` is low, so the point waits with its descriptor until the zero planes are done.
- Plane bank accesses in the last group of a plane: the next plane's bank is read once, for its word 0, which serves both the x+4 feed and the z+1 tap. This is the exception above. No bank is accessed more than twice in a group or twice in a cycle, and the filling bank is written only.
- Line buffer: a column is read in the cycle before the new row's point is written to it, so a read and a write of one address never fall in one cycle.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 1.0 GHz clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - block reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``clk_reg``
     - register-bus reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_reg``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_reg``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_reg``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - ``clk_reg``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_reg``
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - ``clk_reg``
     - interrupt, active high, a level
   * - ``clk_reg_phase``
     - out
     - 1
     - ``clk``
     - high in each ``clk`` cycle that ends with a rising edge of ``clk_reg``
   * - ``noc_req_valid``, ``noc_req_ready``
     - out, in
     - 1 each
     - ``clk``
     - read request handshake
   * - ``noc_req_addr``
     - out
     - 48
     - ``clk``
     - byte address of a 64-byte beat, bits 5:0 always zero
   * - ``noc_req_tag``
     - out
     - 8
     - ``clk``
     - request tag
   * - ``noc_rsp_valid``, ``noc_rsp_ready``
     - in, out
     - 1 each
     - ``clk``
     - read return handshake
   * - ``noc_rsp_tag``
     - in
     - 8
     - ``clk``
     - tag of the request that is returned
   * - ``noc_rsp_data``
     - in
     - 512
     - ``clk``
     - the 64 bytes, byte 0 in bits 7:0
   * - ``tapN_data``, ``tapN_valid``, ``tapN_interior``
     - out
     - 800, 1, 1
     - ``clk``
     - pipe N's tap bus, N = 0 to 3, as at the pipe
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``clk`` in ``shift``
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - ``clk`` in ``shift``
     - chains 0 to 3 in the top, chains 4+2N and 5+2N in pipe N

In ``func`` both ``scan_en`` and ``test_mode`` are low. ``test_mode`` high clocks the register domain from ``clk``. In ``func`` the block ignores ``scan_in``, and ``scan_out`` carries no defined value and must not be sampled.

Tiles and the memory layout
---------------------------

The volume is an x-fastest array of FP32 points in memory. A tile is 32 x 32 x D points (halo included) with its point (0, 0, 0) at byte address BASE. Its point (x, y, z) lies at BASE + 4x + ROW_PITCH y + PLANE_PITCH z. Addresses wrap modulo 2^48. A point is little-endian: its byte at the lowest address is bits 7:0. BASE, ROW_PITCH and PLANE_PITCH are multiples of 4, and a row of 32 points (128 bytes) may start at any such address. A row then touches two 64-byte beats when it starts on a 64-byte boundary and three otherwise.

For each row of each tile, in tile order, the block requests every beat that the row touches, in address order, and hands the row's 32 points to the pipe. Points of a beat outside the row are dropped.

NoC read channel
----------------

- A request moves when ``noc_req_valid`` and ``noc_req_ready`` are high at a ``clk`` edge. Once ``noc_req_valid`` is high it stays high, with address and tag unchanged, until the request moves.
- The tag is {pipe number[1:0], ring index[5:0]}. Each pipe has its own ring of 64 tags, used in ring order. A tag is in use from the cycle in which its request is issued, the cycle before the request is first presented or earlier when it waits behind a request that has not moved, until its release is scheduled, two cycles before the beat is read. So at most 64 requests of one pipe are outstanding.
- A return moves when ``noc_rsp_valid`` and ``noc_rsp_ready`` are high. The NoC returns each request exactly once, in any order. A request counts as outstanding from the cycle in which it moves until its return moves.
- A return whose tag is not outstanding (never requested since reset, or already returned) is taken and dropped. It sets ``EVENTS.STRAY`` and counts in ``STRAY_COUNT``, both from cycle t+3 for a return that moves in cycle t. It changes no other state.
- ``noc_rsp_ready`` is a register output. It is low in the cycle before every cycle in which the reorder buffer reads a beat for release, and during reset. A return is written into the reorder buffer in the cycle after it moves, so a return write and a release read never meet in one cycle. When both are possible the release goes first.
- Beats of each pipe are released in that pipe's request order, independently of the other pipes, and in round robin among the pipes that can take one. Each pipe has three beats of buffer behind the reorder buffer.
- A release is scheduled two cycles before its read, and ``noc_rsp_ready`` is low in the cycle between. A return that moves in cycle t is written in cycle t+1, can be scheduled in cycle t+2 and is read in cycle t+4 at the earliest. No release is scheduled in the cycle after another release is scheduled, so releases take at most every second cycle (0.5 beats a cycle against the 0.375 needed) and ``noc_rsp_ready`` is never low in two cycles in a row.
- The NoC must return each request exactly once. A duplicate that arrives while its tag is not outstanding is dropped as stray, but one that arrives after the tag has been requested again is taken as that request's data, because a tag carries no generation.
- With every row unaligned (three beats a row) the four pipes need 0.375 beats a cycle. One point a cycle in every pipe is sustained when every return arrives within 600 cycles of its request. With every row aligned, 900 cycles. The plan derives these bounds.
- The rate is measured for each pipe over one job of L points, from the cycle that sends the window of S[0] to the cycle that sends the window of S[L-4097], the last one sent while input still arrives. It is (L - 4096) windows over the cycles of that span, and the block's figure is the lowest of the four pipes.
- That rate is stated for tiles whose ROW_PITCH and PLANE_PITCH are multiples of 64 bytes, so that every row of a tile has the same alignment. Where the alignment changes from one row to the next (between two tiles, or inside a tile with other pitches), a beat that holds only one or two points of a row can follow another such beat, and a pipe may then miss a few cycles of input, and keeps at least 0.99 points a cycle over a job.

Registers
---------

The register block is an AXI4-Lite slave with 32-bit data and a 12-bit byte address. It takes one write and one read at a time. ``s_axi_awready`` and ``s_axi_wready`` rise together, at the ``clk_reg`` edge that ends a cycle in which both valids are high and no write response is pending, and fall at the next edge, which accepts the write. AW and W may arrive in either order, and a write offered while ``s_axi_bvalid`` waits for ``s_axi_bready`` is accepted only after that response. ``s_axi_bvalid`` rises at the ``clk_reg`` edge that accepts the write, and ``s_axi_rvalid`` at the one that accepts the read. ``bresp`` and ``rresp`` are always OKAY (0). An address that is not in the table reads zero and ignores writes. ``wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - bit 0 RESET: write 1 to reset the datapath. Reads 1 until that reset is complete. Writing 0 has no effect.
   * - 0x004
     - STATUS
     - RO
     - bits 2N+1:2N: descriptors queued for pipe N (0 to 2). Bit 8: datapath reset in progress. Bit 9: idle (no descriptor queued, no tag in use, every pipe waiting for input, which a pipe writing its zero planes is not).
   * - 0x008
     - EVENTS
     - W1C
     - bits 3:0 FREE (a descriptor of pipe N left its queue), bits 7:4 REJECT (a push to pipe N was dropped), bit 8 STRAY (a return was dropped). Sticky.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - bits 8:0, one for each bit of EVENTS
   * - 0x010
     - STRAY_COUNT
     - RO
     - bits 15:0, returns dropped since ``rst_n``, saturating at 65,535
   * - 0x020
     - DESC_BASE_LO
     - RW
     - BASE bits 31:0 (bits 1:0 are ignored)
   * - 0x024
     - DESC_BASE_HI
     - RW
     - bits 15:0 are BASE bits 47:32
   * - 0x028
     - DESC_ROW_PITCH
     - RW
     - bits 23:0, bytes from one row to the next (bits 1:0 are ignored)
   * - 0x02C
     - DESC_PLANE_PITCH
     - RW
     - bits 31:0, bytes from one plane to the next (bits 1:0 are ignored)
   * - 0x030
     - DESC_SHAPE
     - RW
     - bits 9:0 depth, bit 16 last
   * - 0x034
     - DESC_BOUNDS_XY
     - RW
     - bits 4:0 x_lo, 12:8 x_hi, 20:16 y_lo, 28:24 y_hi
   * - 0x038
     - DESC_BOUNDS_Z
     - RW
     - bits 9:0 z_lo, 25:16 z_hi
   * - 0x03C
     - DESC_PUSH
     - WO
     - a write pushes the staged descriptor to the queue of pipe ``wdata[1:0]``. Reads zero.

Unused bits read zero, and so do bits 1:0 of DESC_BASE_LO, DESC_ROW_PITCH and DESC_PLANE_PITCH. ``irq`` is high while any bit of EVENTS is set whose IRQ_ENABLE bit is set.

Descriptors
~~~~~~~~~~~

Software stages a descriptor in the DESC registers and writes DESC_PUSH with the pipe number. Each pipe has a queue of two descriptors in the ``clk`` domain. The head is the tile whose points go to the pipe, and the second may already be requested. A descriptor leaves its queue when the last point of its tile has been handed to the pipe, which sets ``EVENTS.FREE``.

- A push to a full queue, a push with a depth below 9, and a push while the datapath reset is in progress are dropped and set ``EVENTS.REJECT`` for that pipe. A push to a full queue is dropped even when the head leaves in the same cycle.
- ``last`` marks the last tile of a job in that pipe. A job that spans several pipes sets ``last`` on the last tile pushed to each of them, whatever the number of tiles in each. A pipe drains its last four planes only after such a tile, and otherwise waits for its next tile.
- The staged registers are read when the push takes effect, within two ``clk`` cycles of the write's response. They may be changed for the next descriptor once the write response has been received.

Transfers between ``clk_reg`` and ``clk``
-----------------------------------------

``clk_reg`` rises at every second rising edge of ``clk``. A ``clk`` cycle that ends with a rising edge of ``clk_reg`` is a phase cycle, the cycle in which ``clk_reg_phase`` is high.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Direction
     - Rule
   * - DESC_PUSH, EVENTS write-1-to-clear, CTRL.RESET request
     - ``clk_reg`` to ``clk``
     - an event from the register domain. The ``clk`` domain acts on it once, in the phase cycle at the end of which the register domain's pulse ends.
   * - DESC fields
     - ``clk_reg`` to ``clk``
     - levels, held by software until the push has been acknowledged
   * - CTRL.RESET completion
     - ``clk`` to ``clk_reg``
     - a level held by the ``clk`` domain until the register domain has dropped the request
   * - STATUS, EVENTS, STRAY_COUNT
     - ``clk`` to ``clk_reg``
     - levels, sampled by the register domain at each ``clk_reg`` edge. A read returns the value held in the phase cycle whose closing ``clk_reg`` edge accepts it.

- An event that sets an EVENTS bit in the same ``clk`` cycle as a write-1-to-clear of that bit leaves it set.
- A read and a write of one register accepted in the same ``clk_reg`` cycle: the read returns the value from before the write.
- A write to EVENTS, CTRL or DESC_PUSH acts in the ``clk`` domain one ``clk_reg`` cycle after the write is accepted. A read of EVENTS or STATUS accepted in that cycle can still return the value from before the write.
- A write to DESC_PUSH pushes whatever ``wstrb`` holds. Addresses are decoded on all 12 bits, so an address that is not a multiple of 4 is not in the table.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Transfers in flight
   * - ``rst_n``
     - everything, both domains
     - 4 ``clk`` cycles
     - all are lost. The NoC read channel and the register-bus master must be reset with it.
   * - ``s_axi_aresetn``
     - the AXI4-Lite slave and every register of the register domain (CTRL request, IRQ_ENABLE, the DESC fields, ``irq``)
     - 2 ``clk_reg`` cycles
     - a pending AXI4-Lite response is dropped. Tiles already queued in the ``clk`` domain run on.
   * - CTRL.RESET
     - the datapath: descriptor queues, request generator, tag rings, reorder buffer flags, distributor and the four pipes
     - self-timed
     - no request is first presented after the phase cycle in which CTRL.RESET acts, and one presented earlier is held until it moves. No new release is scheduled, and one already scheduled completes its read. Returns are still taken (``noc_rsp_ready`` stays high, apart from the cycle before the read of a release already scheduled) and their data may be dropped. When every outstanding tag has returned, the datapath is cleared, so no old return can meet a reused tag. The clear waits for returns, not for releases: if CTRL.RESET acts in cycle t and the last outstanding return moves in cycle t' (or none is outstanding, t' = t), the nine cycles in which ``noc_rsp_ready`` is low for the clear begin at the latest in cycle max(t, t') + 4. ``tap_valid`` is low from the second of those nine cycles.

- ``rst_n`` is sampled at the west edge by one register (``u_reset_ctrl.reset_west``), which is its only load. Every use of the reset reads that register or one of the two stages after it, and the third stage resets every unit and pipe. Below, cycle 1 is the first ``clk`` cycle in which ``rst_n`` is high. The block comes out of reset in cycle 4.
- The register domain is reset from its first ``clk_reg`` edge after the west register goes low (so ``s_axi_bvalid`` and ``s_axi_rvalid`` are low within four ``clk`` cycles of ``rst_n`` falling). After a release it is still reset at the ``clk_reg`` edges that end cycles 4 and 6, and it runs from the edge that ends cycle 8, at either divider phase. Its ready outputs are low all that time.
- The clock divider runs through every reset. It is re-phased once for each release, at the ``clk`` edge that ends cycle 3, where ``clk_reg`` is held low if it would otherwise rise. This can only lengthen one low phase. The hold follows from the release alone, even if ``rst_n`` falls again within those three cycles.
- ``clk_reg_phase`` is a register output. It is high in exactly the ``clk`` cycles that end with a rising edge of ``clk_reg``, through every reset and release, so a register-bus master that times its transfers from ``clk_reg_phase`` needs no count of cycles. After a release it is high in cycle 4 and in every second cycle from there.
- The minimum length of ``rst_n`` comes from the register domain. Its hold stages load the block reset, which falls two cycles after the west register. Four cycles low are enough for the first hold stage to take that low level before the west register rises again, at either divider phase.
- No port accepts a transfer while the logic behind it is in reset: ``noc_rsp_ready`` and ``noc_req_valid`` are low while the datapath is reset by ``rst_n`` and during the 8-cycle clear of CTRL.RESET and the cycle after it (``noc_rsp_ready`` is a register, so it is low for nine cycles), every AXI4-Lite ready is low while the register domain is reset, and each pipe's ``in_ready`` is low while the pipe is reset and while it writes its zero planes.
- ``EVENTS`` and ``STRAY_COUNT`` live in the ``clk`` domain and are cleared by ``rst_n`` only. Descriptors cleared by CTRL.RESET do not set ``EVENTS.FREE``.
- A write to DESC_PUSH, EVENTS or CTRL whose address and data moved before ``s_axi_aresetn`` took effect acts, and only its response is lost.
- CTRL.RESET reads 1 from the write until the datapath reset is complete: the bit drops at the first ``clk_reg`` edge that ends the clear's last cycle or a later one. The datapath's own reset, the clear, lasts 8 ``clk`` cycles. After it the pipes write their four zero planes. A write to CTRL.RESET while it reads 1 has no further effect. ``s_axi_aresetn`` during a datapath reset drops the request bit, so CTRL.RESET then reads 0, but a datapath reset that has started runs to its end and STATUS bit 8 stays set until it is complete. A write of 1 while a datapath reset is in progress and CTRL.RESET reads 0 joins that reset if the ``clk_reg`` edge that accepts it comes before the end of the clear's last cycle: it starts no second reset, and CTRL.RESET reads 1 until the reset is complete. One accepted later starts a new datapath reset.

The release runs as follows, with cycles counted as above. Phase A has ``clk_reg`` high in cycle 1, phase B has it low. A 1 in the hold row means that the divider is held low at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - west register (``reset_west``)
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - second stage (``reset_middle``)
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - re-phase hold
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``clk_reg``, phase A
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``clk_reg_phase``, phase A
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``clk_reg``, phase B
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``clk_reg_phase``, phase B
     - 1
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - block reset (``block_reset_n``)
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
   * - register domain reset (``register_reset_n``)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1

Integration rules
-----------------

- Assert ``rst_n`` together with the reset of the NoC read channel and the reset of the register-bus master.
- Keep ``s_axi_aresetn`` synchronous to ``clk_reg``, and drive the register bus from ``clk_reg_phase``.
- Drive ``scan_en`` and ``test_mode`` low in functional use.
- Return every request. The block's reset by CTRL.RESET waits for all of them.

Late change (ECO revision)
--------------------------

The ECO's revision of the pipe changes two things at the tap bus of every pipe, at both levels: a tap whose point lies outside the volume reads as zero, and ``tap_interior`` follows a new rule. The frozen design behaves exactly as the sections above state. In the ECO's revision the meaning of ``tap_interior`` in the port table and the rule in section Windows and their taps give way to section Interior windows below, and everything else in this note stays as it is, latency, ``tap_valid`` and ``in_ready`` included.

Bounds
~~~~~~

The bounds are tile coordinates, and a window always uses the bounds of its own tile, in the first window of each tile too. A bound on the tile's edge means that the volume goes on past that edge, so there is no face on that side. A face lies strictly inside the tile.

.. list-table::
   :header-rows: 1

   * - Bound
     - No face
     - Face
   * - ``desc_x_lo``, ``desc_y_lo``
     - 0
     - 1 to 30
   * - ``desc_x_hi``, ``desc_y_hi``
     - 31
     - 1 to 30
   * - ``desc_z_lo``
     - 0
     - 1 to D-2
   * - ``desc_z_hi``
     - D-1
     - 1 to D-2

On each axis the low bound must not exceed the high one. The block does not check the bounds, and other values are not supported.

Zero rule
~~~~~~~~~

On an axis with bounds lo and hi, a coordinate c is outside when lo is a face and c < lo, or when hi is a face and c > hi. Tap t of the window centred on tile point (x, y, z) has the position (x+dx, y+dy, z+dz) that section Tap order gives it. Its coordinates are not wrapped into the tile, so x and y run from -4 to 35 and z from -4 to D+3. The tap lies outside the volume when any of its three coordinates is outside.

In every cycle with ``tap_valid`` high, halo windows and windows whose centre lies outside the volume included, a tap that lies outside the volume carries 32 zero bits. Every other tap carries what section Windows and their taps gives, so a tap past either end of the job still reads zero. The position is taken from the tap order for the z+1 tap of the four windows at x = 28 to 31, y = 31 as well: that tap reads zero when (x, y, z+1) lies outside the volume, and otherwise carries S[p + 4] as before, or zero past the job's end.

.. list-table:: Examples (bounds not named have no face)
   :header-rows: 1

   * - Bounds
     - Centre (x, y, z)
     - Taps that read zero
   * - ``desc_x_lo`` = 3
     - (5, 10, 10)
     - 7 and 8 (x = 2 and 1)
   * - ``desc_y_hi`` = 20
     - (10, 18, 10)
     - 11 and 12 (y = 21 and 22)
   * - ``desc_y_hi`` = 20
     - (10, 22, 10)
     - every tap but 14, 15 and 16 (y = 20, 19 and 18)
   * - none
     - (1, 1, 1)
     - none, and the taps at -1 to -3 carry the points of the stream

Interior windows
~~~~~~~~~~~~~~~~

In the ECO's revision this rule replaces the one in section Windows and their taps. ``tap_interior`` is high in a cycle with ``tap_valid`` high when the window's centre lies inside the volume and every tap that lies inside the volume also lies inside the tile (x and y from 0 to 31, z from 0 to D-1). It is low whenever ``tap_valid`` is low. On each axis, with the centre at c, this comes to:

.. list-table::
   :header-rows: 1

   * - Bound
     - No face
     - Face
   * - low bound, x, y and z
     - c >= 4
     - c >= lo
   * - high bound, x and y
     - c <= 27
     - c <= hi
   * - high bound, z
     - c <= D-5
     - c <= hi

``tap_interior`` is high when all six conditions hold. The four windows of each plane at x = 28 to 31, y = 31 are never interior, whatever the bounds.

.. list-table:: Interior centres on the x axis
   :header-rows: 1

   * - ``desc_x_lo``
     - ``desc_x_hi``
     - Interior x
   * - 0
     - 31
     - 4 to 27
   * - 1
     - 31
     - 1 to 27
   * - 0
     - 30
     - 4 to 30
   * - 5
     - 20
     - 5 to 20
