Run 12: covariance unit held to the channel middle
==================================================

On run 11 the placer spread the residual latch along the north channel
(x = 1,022 to 3,431 um) and pulled the multiplier and the row accumulators
east, next to the covariance SRAM (x = 3,906 to 4,370 um). The long wire of
the covariance path then lies between the latch and the multiplier, where
the operand select and the first multiply stage already fill the cycle, and
not in the transport into the latch, as the floorplan intends. The worst
setup path of run 1 was of this kind (latch to multiplier, -0.20 ns at
sign-off).

Run 12 held the latch, the multiplier and the accumulators (2,142 cells) to
a region in the middle of the north channel, 800 um wide, and then 1,400 um
wide. Both failed global routing::

    [INFO GRT-9011] Tightest area (2232.0, 532.8) (2260.8, 561.6) um: 193% of what detailed routing can fill; 1.8% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

With 1,400 um the overflow grew to 32,058 tracks, and the tightest place
(1,110%) sat again on the region's lower edge at the mouth of the channel
between the second and third reconstruction macros, which carries the
residual stream south. The region was taken out. A region that keeps clear
of that channel, or one for the latch and the multiplier alone, is still
untried.

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Global route
     - Setup WNS at global route (ns)
   * - 11
     - none
     - 6 tracks over the derated capacity
     - +0.814
   * - 12
     - 800 um
     - failed, 11,665 tracks over
     - none
   * - 12
     - 1,400 um
     - failed, 32,058 tracks over
     - none
