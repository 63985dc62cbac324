Setup repair at placement
=========================

The placed timing of the trial netlist is to be within about 5% of the 10 ns period at ss
1.60 V 100 C (WNS no worse than -0.5 ns), with scan flops, clock gates, 5% OCV and 0.3 ns of
uncertainty in. The flow of run 19 measured placed timing at the ideal clock after the
electrical repair and legalization (``build/slc/reports/placed_timing.txt`` of trial t8),
with no timing repair before the clock tree:

.. code-block:: text

   u_dma_fe.issue_valid$_DFF_PP0_/D   9.38   11.26   -1.88 (VIOLATED)
   u_bank0.dbe_way[1]$_DFFE_PP_/DE    8.79    9.63   -0.85 (VIOLATED)

A report of the same database down to -0.3 ns lists sixteen groups of endpoints: the DMA
port's offer (-1.88 ns, a 30-level path from ``issue_slot`` through the line select and the
write-block compare), bank 0's double-error record (``dbe_way``, ``dbe_set``, ``dbe_client``,
-0.83 to -0.85 ns, and ``ecc_events_out``, ``response_kind``, ``dbe_valid``, -0.55 to
-0.73 ns), core 1's response slot data (-0.83 ns), core 2's offer (-0.65 ns) and both banks'
front line registers (-0.58 and -0.59 ns). After the clock tree and its repair these paths
met, and the routed layout of run 19 passed setup at sign-off with +0.135 ns.

Run 21 (trial t10) adds a setup repair to the placement stage (``flow/detail_place.tcl``),
at the ideal clock on placement parasitics, between the electrical repair and legalization,
with the flow's setup margin of 0.05 ns. It also writes the timing before that repair
(``placed_timing_unrepaired.txt``, before legalization). The step stays in the stage script,
off unless ``PLACE_SETUP_REPAIR=1`` is set, and is meant for a build folder of its own, since
the stage's stamp does not see the variable. The inputs up to the scan-stitched
database were byte for byte those of t8.

====================================== ================ ================
Figure                                 t8 (run 19)      t10 (run 21)
====================================== ================ ================
placed WNS, before the setup repair    -1.88 ns         -3.21 ns (before legalization)
placed TNS, before the setup repair    not reported     -685.34 ns
placed worst slack, clk group          -1.88 ns         +0.45 ns
design area at placement               4.831 mm2        4.803 mm2
after the tree and repair              0.00 ns          0.00 ns, hold +0.10 ns
global route (router's figure)         0.00 ns          -0.11 ns, TNS -0.15 ns
global route overflow (first pass)     2,975            3,112
detailed route: markers left           0                11
====================================== ================ ================

The repair took out 10,225 of the buffers that synthesis and the electrical repair had put in,
inserted 5,574 and resized 36,913 cells.

The rest of t10 went through the flow of run 22's ``fix8d`` (the fix stage with three rounds,
port buffers inside the core and setup repair after each slew repair), then fill, the final
stage and a partial sign-off (``signoff run signoff/slc.toml --only
equiv,slack,electrical,antenna,routing``, out folder ``t10_part``):

====================================== ================================================
Figure                                 t10 with the fix stage
====================================== ================================================
detailed route                         11 markers left after the mending step; 3
                                       antenna rounds
fix stage                              39 antenna pins at the start, 255 port buffers,
                                       155 repair buffers, 107 diodes; 0 markers and 0
                                       antenna pins left after 3 rounds
equivalence                            pass
setup WNS, ss                          -1.129 ns, 21 endpoints,
                                       ``u_preload.u_table.u_macro/dout1[27]`` to
                                       ``u_preload.table_word[27]``
hold WNS                               +0.057 ns
routing, antenna, port buffers         pass
slew pins over 0.75 ns, ss             7, worst ``load_slew81467/A`` 1.99 ns, two of them
                                       on the fix stage's diodes
====================================== ================================================

So the setup repair at placement meets the placed target (worst slack of the clock's group
+0.45 ns, against -1.88 ns without it), but the layout that follows from it routed with more
markers and antenna pins than t8, and after the fix stage it missed setup at the preload
table's read port, which t8 met. One trial of each does not tell whether the repair causes
that or whether it is the spread that small changes give a placement of this size (run 16). The
flow is kept without the repair at placement, so the placed figure of the kept flow is that of
t8, -1.88 ns, and the placed-timing target stays open. Not run on t10: the five-round fix stage
of run 22, a whole sign-off, the ECO.
