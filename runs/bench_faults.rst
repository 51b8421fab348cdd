Bench faults
============

The register block's write channel is specified in the interface note (section Register block): ``s_axi_awready`` and ``s_axi_wready`` rise together at the ``clk_reg`` edge that ends a cycle in which both valids are high and no write response is pending, and the next edge accepts the write. A one-line change of the ready's next state, ``write_ready <= s_axi_awvalid & s_axi_wvalid | ~write_ready & ~s_axi_bvalid``, raised the ready in every other idle cycle, and every bench run passed on it: the bench's register-bus master raised both valids in the same cycle, held them until the handshake and took each response at once, so a ready that rose early only made its writes faster.

What the bench checks now
-------------------------

- At the ports, in the register-bus master, at every ``clk_reg`` edge once a reset has acted (``rst_n`` low for seven cycles, or four and released, or ``s_axi_aresetn`` low for two edges): ``s_axi_awready`` equals ``s_axi_wready``; a write ready that was low and is high follows a cycle with both valids high and ``s_axi_bvalid`` low; a handshake on AW or W is one on both together, with ``s_axi_bvalid`` low. Each rule prints its first three misses and counts the rest.
- The master can delay ``s_axi_awvalid`` and ``s_axi_wvalid`` separately and hold ``s_axi_bready`` low for some edges of ``s_axi_bvalid``; while it holds a response it offers the next queued write. ``test=regs`` writes ROW_PITCH with W three edges after AW, with AW two edges after W, and with both one edge late and the response held three edges, then two writes (IRQ_ENABLE and BOUNDS_Z) each with its response held four edges, the second offered during the first's hold, and reads each value back.

Planted faults
--------------

``make bench-faults`` (``tests/faults/run.sh``) applies each patch in ``tests/faults`` to a copy of ``rtl``, ``tb`` and ``model`` with no fuzz and no offset, writes a design file for the copy with the runs that the patch names, and runs the sign-off command's bench check on it. A fault counts as caught only when that check fails and the runs' logs hold every line that the patch names. Run on the RTL and bench of commit 837d633 on 2026-12-30, four copies side by side, 55 s:

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - First lines of ``test=regs``
   * - ``axil_write_ready``
     - the ready above, rising in every other idle cycle
     - ``write ready rose after a cycle with awvalid 0 wvalid 0 bvalid 0`` from cycle 19; the run stops after 30 errors
   * - ``axil_ready_while_pending``
     - the ready's next state without ``~s_axi_bvalid``
     - ``write ready rose after a cycle with awvalid 1 wvalid 1 bvalid 1`` and ``write taken while its previous response was pending`` at cycle 1275, in the held-response writes
   * - ``axil_ready_on_either_valid``
     - the ready rises when either valid is high
     - ``write ready rose after a cycle with awvalid 1 wvalid 0 bvalid 0`` and ``write handshake of AW 1 and W 0, not of both together`` at cycle 1203, then ``no write response for 028``
   * - ``axil_wready_while_pending``
     - ``s_axi_wready`` also high while a response is pending
     - ``awready 0 and wready 1 differ`` from cycle 125

All four were caught, and again in ``.ci/run`` on a clean clone of 837d633 (step ``bench_faults``, 57 s; 11 passed, 0 failed, 19 min). With a patch that changes only a comment of ``ssb_axil_regs.sv`` (kept outside the repository) the script failed: ``FAIL no_fault: the bench check did not fail on the fault``. Before the sign-off configuration named the macros' models, the command stopped with an elaboration error, which the script also read as a failure (``ERROR bench`` is not ``FAIL bench``).

The unchanged design
--------------------

On the unchanged RTL at the same commit, ``signoff run signoff/ssb_top.toml --only lock,design,bench,coverage,mutants``: every check passed; bench 15 of 15 items, coverage 3 of 3, mutants 29 of 30 and 19 of 20 in control. The two survivors are in the distributor (general 23: ``take`` stuck at 1 in ``end else if (take)``, the skid register's load; control 93: ``active`` stuck at 1 in ``fire``); no test was written for them here. At the pipe (``signoff/ssb_pipe.toml``, in CI at 837d633) the same checks read as before: all pass but the control mutants, 13 of 20, open. ``make eco-bench`` passed lock, design, bench, coverage and mutants at both levels with the regenerated bench patch. The gatesim check needs the final netlists, which this machine's build folder did not hold. At commit 5f248e4 (the miss counters start at zero explicitly, so that a random fill of the bench's variables cannot hide their first lines) ``make -j2 gds-top`` built the pipe again from an empty build folder (its ECO stage's second round began at 596 violations, as p17's, and ended at 0; setup +21.0 ps and hold +5.3 ps in the stage's report, as p17), and ``signoff run -j 8 signoff/ssb_pipe.toml --only gatesim`` passed 24 of 24 items in 12 min: the twelve runs on the pipe's synthesized and final netlists, from three random starts and from all ones, with the top around them in RTL. The top's gatesim was not run, since the top's build had not reached its final database by the end of the session. ``.ci/run`` on a clean clone of 5f248e4: 11 passed, 0 failed, 24 min. The bench's twelve runs took 33.1 s of wall time together before the change, run alone, and 45.9 s after it, run beside the late change's bench and the fault copies; the ``test=regs`` run grew from 106,493 to 106,629 cycles.
