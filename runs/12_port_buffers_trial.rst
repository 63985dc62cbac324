Port buffers and slew repair after the antenna repair (trial)
=============================================================

The first whole sign-off run (run 11) failed the electrical check on 89 ports without a
buffer and on 60 pins over the SDC's 0.75 ns slew, the worst at the preload table's
``din0[5]`` behind an antenna repeater. This trial, in a build folder of its own, put
``buffer_ports`` before the repair at placement and ``repair_design`` after the antenna repair
on the global routes.

============ ============== ==============
Stage        run 09         this trial
============ ============== ==============
placement    -2.78 / -1259  -1.61 / -598
repair       -0.14 / -0.14  -0.50 / -6.87
global route -1.39          -3.06 / -1894
overflow     3,213          2,544
============ ============== ==============

(WNS / TNS in ns at the slow corner.) The repair after the antenna repair found 118 slew and
12 capacitance misses and added 622 buffers, but the timing on the global routes fell by
1.7 ns, and the detailed route then ended its first call at 599 violations after 34 minutes.
The trial had not finished its repair rounds on the extracted routes when this record was
written, so its final DRC and slack are unchecked.

Decision: neither change is kept yet. The slew misses come from the repeaters that the
detailed router adds to cure antennas on the SRAM inputs, after the last repair; the port
buffers and a repair that follows the router's antenna cure stay open.
