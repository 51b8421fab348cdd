Input rate over row alignments
==============================

The interface note (section NoC read channel) gives one point a cycle for tiles whose ROW_PITCH and PLANE_PITCH are multiples of 64 bytes. Where the alignment changes from one row to the next, a beat that holds only one or two points of a row can follow another such beat, and the pipe misses a cycle of input. This run measures how much that costs over a job.

``runs/rate_sweep/run.sh`` applies ``runs/rate_sweep/ssb_tb.patch`` to a copy of the bench outside the checkout, which adds one test, ``rate_sweep``, builds the RTL bench with Verilator and runs it 1,024 times. In each run every pipe takes a job of three tiles (depths 9, 10 and 9, 28,672 points, as the bench's workload test) from a volume of its own, with ROW_PITCH = 2048 + 4r, PLANE_PITCH = 64 ROW_PITCH + 4q and BASE offset by 4b bytes. The four pipes of a run take four residues r, so four groups of runs cover all 16 residues of ROW_PITCH modulo 64, for each of 16 values of q and of b. Returns are drawn from 20 to 280 cycles after the request, every request and return is ready at once, and the rate is the interface note's: windows from S[0] to S[L-4097] over the cycles of that span, the lowest of the four pipes.

Run at commit 8ba5d87's RTL and bench on 2026-12-29 (4 jobs side by side, 5 min 15 s):

.. code-block:: text

   rate_sweep: lowest SWEEP worst 0.9931 longest return 287 group=3 plane_step=4 base_step=1
   rate_sweep: longest return 297 cycles over 1024 runs

All 1,024 runs passed the bench's own checks. The lowest rate, 0.9931, is in a run whose pipes take the ROW_PITCH residues 48 to 60; all 64 runs below 0.995 are of that group, and none reads below 0.993. An earlier sweep of the same patch without the BASE offset (b = 0; 64 runs for each of seeds 1 to 3 and return bounds of 294 and 300 cycles, longest return 315 cycles) read the same rate for every pipe at every seed, lowest 0.9965 at residue 56, so the rate depends on the alignments and not on the order of returns within that bound. The sweep does not cover jobs of other depths or tile positions, nor returns beyond about 300 cycles. With the patch changed to run the workload test in its place, the script fails (``rate_sweep: FAIL, 4 of 1024 runs passed and 0 reported a rate``).
