Wide outline: the table wall
============================

On the 3.05 x 2.29 mm outline the trial route still overflowed (20,339 tracks, 19.7% of the
die), but now mostly on the horizontal layers. The overflowing gcells lay over bank 0's tag
macro and the preload table, which stand in one column from 31 um above the core's edge to
the middle channel and wall off the south-west corner. The AXI master had been placed in the
26 um channel under the table, where its 128-bit buses ran east and west.

Fixes, one at a time:

1. The AXI pins moved east of the table, over 1,000 um next to the spine.
2. The channel under the table grew from 26 to 80 um.
3. The gap between the tag and the table grew from 17 to 72 um, still a whole number of met5
   strap pitches; it holds no cells and no taps, only wires.

============================== ========== ========== ========== ==========
Figure                         05 wide    AXI east   80 um      72 um gap
============================== ========== ========== ========== ==========
trial route overflow (tracks)  20,339     21,915     9,403      2,931
die over capacity              19.7 %     19.9 %     16.3 %     14.4 %
WNS at placement               -2.80 ns   -1.52 ns   -1.50 ns   -2.03 ns
============================== ========== ========== ========== ==========

Behind the clock tree (at the 80 um step) repair reached -0.77 ns WNS and -12 ns TNS on
placement parasitics; the tree had a latency of 6.1 to 6.4 ns over 21 levels, which is left
open. The remaining overflow is vertical, in bank 0's read channel beside the tag and in the
spine (433 and 546 wires on 380 and 482 tracks).
