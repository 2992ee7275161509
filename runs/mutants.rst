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

Proofs and own checks for the four survivors
--------------------------------------------

None of the four survivors changes a port, so no bench run can catch them. We
therefore keep a proof for 11 and 31 and a check on the design rule that each
of 12 and 17 breaks. With ``formal/formal.mk`` included in the Makefile they
run as ``make formal``, ``make formal-variants`` and ``make bench-checks``,
outside sign-off and CI.

Miters for 11 and 31
~~~~~~~~~~~~~~~~~~~~

``formal/mutate.py`` writes a copy of the unit with the mutant, by text edits
that must each match once in the RTL. For 11 the credit test takes its
full-credit value as an argument, and only the ``body_step`` call is given
the value with bit 2 inverted. For 31 the copy reads ``write_antenna`` through
an inverter everywhere, its own hold path included, which is what the
mutant does to the register's output pin. The miter compares the unit with
its copy (Yosys's ``miter -equiv``) and is proved by k-induction with smtbmc
and Z3.

Both copies start in the same state, and that state may be any one, so the
proof also covers every state after a reset. Every register of the two copies
is compared along with the outputs, because induction cannot close on the
outputs alone. Each miter needs one more fact:

* In the ingress, a draining half means the unit is aligned at beat 0 with
  ``tready`` low. The invariant is asserted too, so it is proved with the
  rest. Without it the base case fails at once from a draining state with
  ``tready`` high, which no reset leads to.
* In the sequencer, ``write_antenna`` is left out of the comparison because
  the mutant's register toggles on every hold edge. The copies start with no
  reconstruction write pending. Depth 17 is enough because ``write_lag``
  counts down from at most 15, so every write inside the window follows a
  load inside it.

Each variant puts the same change where it matters, with only the outputs
asserted, and must end in a counterexample.

.. list-table::
   :header-rows: 1

   * - Miter
     - Depth
     - Mutant
     - Variant
   * - ``ingress``, 11
     - 4
     - proved by k-induction, 2 s
     - the ``idle_step`` copy: ``slot_ready`` differs at step 1, because a
       drained half never becomes full
   * - ``sequencer``, 31
     - 17
     - proved by k-induction, 26 s
     - the read alone: ``v_start`` differs at step 10, because the 8-cycle
       write lag marks antenna 2 written in place of antenna 0 (6 minutes)

Checks for 12 and 17
~~~~~~~~~~~~~~~~~~~~

``tb/balkhash_ce_checks.sv`` holds two checks, bound to the kit cells and
macros because only their instances keep a name in sign-off's flattened
mutant netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound to
     - Rule
   * - The test enable equals ``scan_en`` at every clock edge
     - ``sg13g2_slgcp_1``
     - The specification's section Clocks, resets and modes puts ``scan_en``
       on the test enable of every clock gate
   * - ``A_MEN`` is 0 from the fourth core edge of a core reset until the pin
       rises
     - the three SRAM macros
     - Requests come only from the ingress and the passes (the
       specification's section Slot schedule), and a core reset drops the
       slot and closes the sample port (the interface document's section
       Clocks and resets). The synchronized reset clears the request
       registers at the third edge

Sign-off's bench may not bind into the design. With the file in the bench
list of ``design.json``, ``signoff run signoff/balkhash_ce.toml --only
design,bench,mutants -j 4`` caught 12 and 17 in the ``registers`` run (28 of
30), but the design check failed::

    fail bench/inside: 4 places where the bench reaches inside the design:
    tb/balkhash_ce_checks.sv:49 bind sg13g2_slgcp_1, ...

The file is therefore not in the bench list, and ``make bench-checks`` runs
the eleven bench runs with it in the simulator instead. All eleven pass on the
RTL. We ran sign-off's mutated netlist with ``+test=registers`` and
``+signoff_mutant=N`` in the simulator, and each check reported the mutant it
targets:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - none
     - BENCH PASS, exit 0
   * - 12
     - ``u_correlator.g_cluster[2].u_shadow_gate.u_cell.u_checks: test enable
       is 1 while scan_en is 0``, exit 1
   * - 17
     - ``u_slice3.u_rx_even.u_macro.u_checks: macro enable is 1 during a core
       reset``, exit 1

Each target was also seen to fail on a bad input. ``make formal`` with the
``idle_step`` change in place of mutant 11 ends in a base-case counterexample,
``make formal-variants`` with mutant 11 in place of its variant reports no
counterexample (the run ends UNKNOWN), and ``make bench-checks`` with the
reset value of ``enable_q`` inverted in every ``sram_256x32`` fails all eleven
runs. Each target then exits with an error.

Sign-off's score is unchanged, because it still counts all four as
survivors. With the committed bench, ``signoff run signoff/balkhash_ce.toml
--only design,bench,mutants -j 4`` passes design, bench and mutants::

    86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

One more such survivor in another draw would still fail the check. The bound
checks have not been run on the netlists, and the miters judge each unit with
free inputs, not inside the block.

Faults outside the draw
-----------------------

A one-line fault in the egress credit was found outside sign-off's draw, and
no CI run caught it:

.. list-table::
   :header-rows: 1

   * - Fault
     - What it does at the ports
     - Test
   * - ``rtl/egress.sv:167``, ``claimed_next < 6'(DEPTH - 1)`` made
       ``<=``
     - The credit stays high with 15 places claimed. A producer that
       issues in consecutive cycles then claims a 17th place, because its
       issue is counted a cycle late, and pushes into a full FIFO. The push
       overwrites the oldest stored beat, so one beat is lost and a later
       one leaves twice. This happens only when the receiver holds
       ``m_res_tready`` low long enough for the 16 places to fill. The
       design's own bench stalls each beat for one cycle at most, and the
       smoke runs stall 30% of cycles at most. With the fault in a copy of
       the sources, all eleven runs of the bench (``signoff run
       signoff/balkhash_ce.toml --only design,bench``) and the seven
       earlier smoke runs pass
     - The smoke run ``fifo_full`` (scenario ``full``, 2 slots,
       ``KSEL`` 2, alpha 64, seed 9) stalls the receiver in 80% of cycles
       and compares every result beat with the reference model. It also
       counts the cycles in which all 16 places are taken, and fails if
       there are none

With ``tests/unit/top/run.sh`` on a copy of the sources:

.. list-table::
   :header-rows: 1

   * - Sources
     - ``fifo_full``
   * - RTL
     - ``BENCH PASS``, 39 cycles with 16 places taken, slot period 15,059
       cycles; the seven other runs pass
   * - The fault
     - ``egress: push into a full FIFO``, the egress's own assertion, at
       124,341 ns; exit 1
   * - The fault, with that assertion taken out of the copy
     - 10 of the 1,162 beats differ at the ports, the first at beat 533
       (``got ... user 3 ... expected ... user 2``), ``BENCH FAIL``; exit 1

The run is part of ``make ci``. Sign-off's mutant check does not use the smoke runs, because
they need the case files that ``tests/unit/top/make_case.py`` writes, so its
score is unchanged.
