Run 20: release after the reset-check fix
=========================================

The four-state reset check failed on run 19's RTL: ``m_res_tuser`` and
``m_res_tlast`` load the result FIFO's head, which has no reset, so they went
unknown after reset while ``m_res_tvalid`` was low. Commit e259017 loads
zeros into them while the head is empty. The outline did not move (65,060
logic cells against 65,000). We rebuilt with
``make signoff BUILD_DIR=build/release2 NUM_CORES=8 SIGNOFF_ARGS=--record``.

That first sign-off failed only gate-level simulation, on every run, because
the bench took a beat offered at cycle 2 of a random start, before the reset
synchronizer had acted::

    fail synth/test=workload: fails from seed3: BENCH FAIL cycle 2: header b6f1ca255e61dbd6: slot number 56278, expected 0

Run 19 had passed only because its random draw left ``m_res_tvalid`` low.
Commit e9ec64f makes the bench judge result beats only after the first core
reset has acted. The whole sign-off was then run again on the same layout,
with ``--record``::

    SIGNOFF PASS balkhash_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on this layout: the scan flush passes on the routed
netlist (16 chains, 356 to 1,026 flops), the reset check passes on the RTL
and the synthesized netlist, the TopMetal2 and floorplan checks pass, and
the clock report fails on ``core_clk`` skew at the slow corner::

    func  slow core_clk registers 15386  insertion 3.143 ns (3.047 to 3.229)  skew 0.182 ns  FAIL

The routed repair of the tree undid its second round, which reached 127 ps,
because hold at the fast corner then read -9 ps. So the design is not signed
off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - Setup WNS, slow / typical / fast (ns)
     - +0.889 / +2.082 / +2.603
     - +0.561 / +1.926 / +2.512
   * - Hold WNS, fast / typical / slow (ns)
     - +0.118 / +0.166 / +0.242
     - +0.113 / +0.176 / +0.280
   * - Shift mode setup, slow (ns)
     - +26.27
     - +26.29
   * - core_clk skew, slow / typical / fast (ps)
     - 158 / 103 / 77
     - 182 / 112 / 127
   * - axi_clk skew, slow (ps)
     - 46
     - 24
   * - axi_clk insertion against core_clk, slow (ns)
     - -0.088
     - -0.46
   * - IR drop, VDD / VSS
     - 0.10% / 0.41%
     - 0.10% / 0.40%
   * - Power, typical (mW)
     - 92.6
     - 93.5
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Mutants, coverage
     - 26 of 30, 100% lines and branches
     - 26 of 30, 100% lines and branches

The worst setup path of run 20 is the covariance transport
(``u_slice0.u_rx_odd.read_data[1]`` to ``u_covariance.latch_i[1][6]``), the
subtract-and-transport cycle of the fixed-latency path. The ``axi_clk`` tree
now arrives 0.46 ns before ``core_clk`` at the slow corner, against 0.09 ns
in run 19; timing between the clocks passes, but the balance the plan asks
for is not held, and it is listed as a weakness.
