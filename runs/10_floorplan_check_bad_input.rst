Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` was run on a copy of the placed database that
``tests/cases/bad_floorplan.tcl`` damages: one data macro turned back to R0 with its power
pin cut, a core 1 pin moved west of core 0, and the scan chain of ``scan_in[3]`` cut at its
first flop. The check exited 1 with::

    FAIL macros_legal           u_bank0.g_data\[0\].u_data.u_macro is R0; ... leaves the core
    FAIL macro_orientation      u_bank0.g_data\[0\].u_data.u_macro in column 3 reads west; ...
    FAIL keepouts               3466 cells: _03550_ in u_bank0.g_data\[0\].u_data.u_macro; ...
    FAIL pins                   1: core 0 pins reach past core 1
    FAIL supplies               1: u_bank0.g_data\[0\].u_data.u_macro/vccd1 not on VDD
    FAIL scan_chains            chain 3 breaks after 0 flops; 185 scan flops in no chain; ...
    check_floorplan: 8 checks failed

The same run on the undamaged database passed those six checks. The utilization and
channel checks fail on both, as they do on every database of this outline (runs 05 to 09).

The routing check, ``scripts/check_route.tcl``, failed on the database of run 09, which has
two router markers and negative setup slack; that is its bad input.
