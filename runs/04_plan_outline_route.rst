Plan outline through the clock tree and global route
====================================================

With the plan's middle channel and the DMA pins beside the DMA front end, the design was
taken through the clock tree, timing repair and global route.

========================== ============ ============ ==============
Figure                     placement    repair       global route
========================== ============ ============ ==============
WNS                        -1.54 ns     0.00 ns      stopped
TNS                        -722 ns      0.00 ns
worst hold                 +0.08 ns     +0.10 ns
overflow (tracks)                                    53,459
========================== ============ ============ ==============

The router's summary::

    met2   759733  331959  43.69%  0 / 19 / 18195
    met4   553502  183241  33.11%  0 /  7 / 17912
    [WARNING GRT-9012] 31% of the die asks for more than detailed routing can fill

Most of the overflow is on the vertical layers in the column channels and the spine, where
the floorplan check had counted up to 185% of the tracks. Timing repair behind the tree
closes setup on placement parasitics, so timing is not what stops this outline.

Decision: the outline goes to the largest 4:3 rectangle within 7 mm2, 3.05 x 2.29 mm, and
the extra 210 um of width go to the channels (edges 25 um, write channels 70 um, read
channels 100 um, spine 151 um).
