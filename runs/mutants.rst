Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. On the RTL freeze the bench first caught 25 of the 30 (83%,
the bar is 85%) and all 20 control mutants::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

We followed each survivor with its repeat command (``+signoff_mutant=N``) and
a traced scratch build.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it does at the ports
   * - 22
     - ``rtl/axi_phase.sv:21``, ``toggle_seen`` inverted
     - The ``FRAME_ERR`` clear acts at the second core edge of its strobe,
       so a framing error at the first edge is lost. The ``registers`` run
       only checked that the swept result changed once, so it passed
   * - 11
     - ``rtl/ingress.sv:113``, a bit of ``BUFFER_DEPTH`` inverted in the
       credit test of ``body_step``
     - None. That copy of the test is used only when a beat is taken, and
       while a half waits for its last writes ``s_smp_tready`` stays low, so
       the release always comes from the unchanged copy in ``idle_step``
   * - 12
     - ``rtl/clock_gate.sv:9``, the test enable of one correlator shadow gate
       stuck at 1
     - None. Lanes 16 to 23 keep shifting when they would hold, but they are
       reloaded on the edge their unload starts, and in the last group the
       8-cycle unload moves data 8 lanes, so only lanes 0 to 7 are sent.
       Tap data differs only while ``tap_valid`` is 0
   * - 17
     - ``rtl/sram_256x32.sv:20``, the reset value of ``enable_q`` inverted
       (one midamble SRAM)
     - None. The macro reads during reset, but never writes. Every consumer
       takes only the capture of a read it issued after reset, which
       overwrites the stale word first
   * - 31
     - ``rtl/sequencer.sv:337``, ``write_antenna[1]`` inverted at the flop
     - None. The inverted output also feeds the flop's own hold path, so the
       bit toggles on each hold edge, and after the 7 edges of the write
       lag it equals the loaded antenna again

For 22 the ``registers`` run now sweeps a framing error against a clear with
``ENABLE`` at 0, where the error sets ``FRAME_ERR`` two core edges after its
beat (the interface states this), and requires the exact outcome at every
offset. With the clear's write accepted at edge W and the erroneous beat at
edge t0, the bit must stay set for t0 - W >= -1:

.. list-table::
   :header-rows: 1

   * - t0 - W
     - -2
     - -1
     - 0 and later
   * - RTL
     - cleared
     - kept
     - kept
   * - Mutant 22
     - cleared
     - cleared
     - kept

After the change the check reads 26 of 30 (86.7%) and 20 of 20 (commit
de9d38e, ``signoff run signoff/balkhash_ce.toml --only bench,mutants``). The
other four produce byte-identical logs in all eleven runs. For 11 and 31 a
scratch formal miter (the ingress with the ``body_step`` credit test left
free, and the whole sequencer with the mutant) was proved by k-induction,
and each miter failed when the same change was put where it matters (the
``idle_step`` copy for 11, the read alone for 31). These proofs are not kept
in the repository, and 12 and 17 rest on the reasoning above. Sign-off's own
equivalence proof of these four does not finish on this design, so the
score sits exactly at the bar: one more such survivor in another draw would
fail the check.
