Units fenced into their strips
==============================

The first placement spread the port front ends and the AXI master into the macro rows, so
the core ports' request wires crossed the top row. This run put each unit into a region for
the first global placement: the core front ends north under their pins, the DMA front end at
the north strip's east end, the ring bridge, AXI master, preload engine and write buffer in the
south strip, and each bank between its macros. The regions were removed before repair and
legalization. The middle channel was cut to 90 um to give the front ends a 344 um north strip.

============================ ============== ==============
Figure                       run 01         fenced
============================ ============== ==============
WNS                          -1.47 ns       -3.60 ns
TNS                          -552 ns        -3,587 ns
wires across bottom row      1,159          1,970
wires across top row         1,166          1,460
============================ ============== ==============

The placer keeps every region closed to all other cells (GPL-9040), so the crossbar and the
partition unit were pushed into the open spine, and the fenced units could not meet the
banks halfway. Both the crossings and the slack got worse. An unfenced run with the same
short middle channel gave -2.90 ns, so the short middle channel was undone as well.

Decision: no fences; the regions stay in the floorplan only to set the core pins over their
front ends (``unit_regions`` is 0).
