Blockages in the macro channels
===============================

The density maps of run 01 showed the column channels and the spine filled with logic up to
cell densities of 50 to 100%, and the trial route overflowed there. Two kinds of blockage
over the vertical channels, inside each macro row, were tried on the plan's outline.

==================================== ============ ============ ==============
Figure                               none         30% limit    soft
==================================== ============ ============ ==============
WNS at placement                     -1.54 ns     -1.54 ns     -4.11 ns
TNS                                  -722 ns      -722 ns      -2,448 ns
trial route overflow (tracks)        61,402       61,402       143,867
die over capacity                    30.7 %       30.7 %       61.2 %
==================================== ============ ============ ==============

The global placer gave the same result with the density limit as without it, so the
limit does nothing in this placer. Soft blockages kept the placer out of the channels, but
the read capture registers and the bank logic beside the macros then moved to the strips,
and the wires that had been short in the channels became long ones across them.

Decision: no blockages in the channels; only the halos of 5 um round each macro and the
gap between bank 0's tag and the table keep cells away. The channels were widened instead
(run 04).
