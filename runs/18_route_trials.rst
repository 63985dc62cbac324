Route trials: repair margins, port buffers, the table's orientation and extraction rules
=========================================================================================

Run 18 is a set of seven trial layouts, t1 to t7, each taken from synthesis through detailed
routing at full size with 4 threads. Trials t1 to t4 use the RTL of commit 7051172 and t5 to
t7 the RTL of commit fbaaa0b, which adds only the kept preload flag register. They answer why
commit 7051172 (port buffers at placement, 20% slew and load margins, antenna rounds) routed
so much worse than run 14, and what is left at sign-off once it routes. The SRAM views are
typical only, so every slack below is an estimate.

=====  ==========================================  ========  ========  ===========  =================
Trial  Change against commit 18b6d50               Overflow  GR WNS    Routed       Markers, antennas
                                                   (tracks)  (ns)      setup (ns)   left by the router
=====  ==========================================  ========  ========  ===========  =================
t1     20% slew and load margins                   3,072     -1.52     not reached  788, 1,459 nets
t2     every port buffered at placement            3,363     not read  -1.25        18, 0
t3     none (the committed flow)                   3,715     -1.15     -0.57        0, 0
t4     60 um more under the table                  3,533     -1.26     not read     4, 0
t5     table at MYR90, kit's max extraction rules  5,034     -0.82     -0.62        1, 0
t6     t5, 523 ports buffered at placement         4,834     -1.46     stopped      37 after 50 min
t7     t6, each port buffer beside its pin         5,006     -0.99     stopped      63 after 60 min
=====  ==========================================  ========  ========  ===========  =================

The routed setup is the router's own figure after its repair on extracted routes, on the
platform's pattern rules for t2 and t3 and on the kit's max rules for t5. The margins of t1
added about 3,000 buffers at placement, and the detailed route then never converged. Port
buffers everywhere (t2) cost 0.7 ns of routed setup, and even the 523 ports that meet logic
directly (t6, t7) left the detailed route crawling. Both changes are out of the flow. A wider
channel under the table (t4) changed little, since the hotspot sat at the table's north-west
corner and not under it.

Partial sign-off (``--only slack,electrical,antenna,routing``, plus equiv and structure on t3)
then read these layouts as follows.

===========================  ======================  ======================
Figure                       t3 (``t3_part``)        t5 (``t5_part``)
===========================  ======================  ======================
setup WNS at ss              -0.86 ns, 1,050 ends    -0.65 ns, 953 ends
recovery at ss               -0.37 ns, 9 ends        met
slew misses at ss            141 pins                17 pins
capacitance misses           3                       0
ports without a buffer       335                     34
antenna nets                 0                       5
router markers               0                       0
equiv, structure             pass                    not run
===========================  ======================  ======================

On t3 the worst slews sat on the table's port 0 pins, ``addr0[0]`` at 5.65 ns and ``din0[31]``
at 5.48 ns. The ring's registers in ``u_preload`` are placed east of the table, toward the
spine, while the table at R270 had port 0 on its west edge, so those nets ran round it, up to
4.9 mm, behind the router's antenna repeaters. At MYR90 port 0 faces the spine and the walk's
read port (42 wires) faces west. The routed repair also priced the wires on the platform's
pattern rules, which read lower capacitance than the kit's max rules that sign-off extracts
with, so t5 repairs and reports on the kit's rules. Both are in commit fb8ee4b.

The five antenna nets of t5 run on met4 into bank 0's data macros (worst ratio 4,427 against
400 at ``u_bank0.g_data[3].u_data.u_macro/addr1[7]``). The router's own antenna check of the
same database finds none of them, while OpenROAD's check of the DEF finds all five, so the
router's check cannot be the last word on them. Ports without a buffer and the remaining slew
misses are left for a fix stage on the routed database.
