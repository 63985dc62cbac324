Slew of the nets that the ECO's route moves
===========================================

Revision B (``slc_eco``) on the layout of run 24 left one slew pin at ss in the partial sign-off
``eco_part8``: ``rebuffer4392/A`` at 0.776 ns, on ``net47020`` of revision A, which the ECO's
detailed route had lengthened from 1,098 to 1,321 um beside the preload table. The ECO holds
every other net while it routes, but the router still moves the wires of held neighbours.

Run 26 adds a step to ``flow/eco.tcl``, after the change is routed and its antenna rounds are
done. It records the routed length of every signal net before the change, and takes as moved
every net whose length then differs. On the router's extraction (the kit's worst-case rules),
a pin within 10% of the 0.75 ns limit on a moved net or a net of the change gets the next drive
strength for its driver, in up to three rounds: a cell of the change is resized and
legalized, and a cell of revision A only grows in place into fill to its right, so that no
cell of revision A moves. A driver without that room has its net routed again alone with every
other net held. The trim stage's procedures that read the slew report and pick the next drive
strength moved into ``flow/slew_edit.tcl``, which the trim stage and the ECO both source.

Each ECO run took under a minute on four threads. Partial sign-off runs:
``signoff run signoff/slc_eco.toml --only design,structure,equiv,frozen,antenna,slack,electrical,routing``.

============  =================================================  ==================================
Run           ECO step                                           slew at ss (sign-off)
============  =================================================  ==================================
eco_part8     none (run 24)                                      1 pin: rebuffer4392/A 0.776 ns
eco_part9     slew and load repair (``repair_design``, margin    2 pins: load_slew70296/A 1.025 ns,
              10%) on the moved nets, revision A's cells held    load_slew70297/X 0.852 ns
eco_part10    next drive strength in place, else the net         none
              routed again alone
============  =================================================  ==================================

In ``eco_part9`` the route of the change moved 310 nets of revision A. The repair put four
buffers on three nets, placed by the estimate of each wire and not by its route round the
preload table, so that ``net47020`` became a 1,252 um net behind a buf_6; that step was not
kept. In ``eco_part10`` the one pin near the limit was ``rebuffer4392/A`` (0.75 ns on the
router's extraction). Its driver ``load_slew47020`` (buf_12) had a tap cell beside it and could
not grow, so the net was routed again alone, and came to 921 um. Nothing else was near the limit
on the 466 nets checked.

Lines from ``eco_part10``::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  frozen       6 of 6 items passed, 209 s
    FAIL  electrical   19 of 20 items passed, 328 s
            fail pending/slew/*: nothing fails under the pending row slc_eco:electrical:slew/*: remove the row
    PASS  slack        45 of 45 items passed, 330 s
    PASS  routing      6 of 6 items passed, 736 s
    figures: wire_length_um=8.6678e+06 period_ns=10 setup_slack_ns=0.125 hold_slack_ns=0.081474

The electrical group failed only on its stale pending row, which this commit removes. Figures
of ``eco_part10``: cells added 94, moved 0, removed 0, resized 0; setup +0.125 ns at ss, hold
+0.081 ns at ff (estimates: the SRAM views are typical only). Not run here: the whole
``slc_eco`` sign-off.
