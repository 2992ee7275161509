Lane count from the first synthesis
===================================

The plan sized the block at about 31,000 cells with 32 lanes, and the
specification lets the lane count move between 24 and 48 after a trial
synthesis. We synthesized the whole block at each lane count that is a
multiple of 8, at 7.44 ns and the slow corner, with registers kept as written
(``make synth SYNTH_PARAMETERS=LANES=N``, commit d26bee6 with the sizing
parameter overridden).

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Registers
     - Cell area (um2)
     - Scan-mapped (um2)
   * - 24
     - 60,397
     - 14,832
     - 1,197,274
     - 1,413,101
   * - 32
     - 67,639
     - 16,224
     - 1,333,199
     - 1,569,361
   * - 40
     - 74,631
     - 17,620
     - 1,462,120
     - 1,718,756
   * - 48
     - 82,209
     - 19,013
     - 1,593,833
     - 1,870,428

Logic cells leave out buffers and ties, as sign-off counts them. Every lane
count is above the planned figure, and 24 comes nearest, so LANES is 24.
Each lane costs about 900 cells (a correlator lane of 72 flops and a
reconstruction lane of 90, with their adders and selects). The other 38,000
cells or so are the fixed part. About 10,000 of its flops are storage the
design needs: the threshold unit's window sums and thresholds (2,240 bits),
the covariance accumulators and latch, the result FIFO, the midamble write
buffers, the SRAM wrappers' request and capture registers and the two code
rings.

The planned size is therefore corrected to about 61,000 logic cells at 24
lanes. Function was not cut and nothing was padded. The locked size is
62,000 cells, and sign-off allows 1.5 times that (93,000) in the synthesized
netlist. The frozen RTL, after the timing changes, has 65,060 logic cells,
which that check passes.
At 24 lanes the smoke runs measure 14,696 to 14,862 cycles per slot
(``tests/unit/top/run.sh`` at commit 238bdd9), against the limit of
8,000 + 192,000 / 24 = 16,000.
