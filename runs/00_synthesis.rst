Synthesis of the full RTL
=========================

Synthesis runs at the slow corner (ss, 1.60 V, 100 C) with the SRAMs' typical views, the
technology LEF for the wire estimate, four threads, every register kept under its RTL name,
and the functional constraints. The units keep their names on their cells, with logic
optimized across their borders, so that the counts below and the floorplan's queries see
every cell. The run below has ``QUEUE_DEPTH`` at 12.

============== ======== ======== ============================
Unit           Cells    Macros   Cell area before scan, um2
============== ======== ======== ============================
u_bank0        8,674    6        121,558
u_bank1        8,660    6        120,095
u_dma_fe       7,599             142,201
u_core0_fe     5,893             101,168
u_core1_fe     5,830             101,266
u_core2_fe     5,801             101,407
u_core3_fe     5,768             101,521
top level      4,802             (crossbar and glue)
u_arb          4,285
u_wtb          1,881
u_axi          1,474
u_preload        650    1
u_part           434
u_ring           291
total          62,052   13
============== ======== ======== ============================

The estimate of the layout put the clock at 10.00 ns with 0.007 ns to spare; the latest
path ran from ``u_bank1.back_line`` to ``u_bank1.fill_way``. The same RTL with
``QUEUE_DEPTH`` at 8 gave 53,014 cells and 19,651 registers.
