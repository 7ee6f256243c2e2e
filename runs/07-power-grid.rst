Static drop at the context macros
=================================

Run 17 in the table of runs, a full ``make gds`` with the grid settings below on top of commit
``31d59eb``.

Run 16 missed the 3% limit on the static drop on both rails (4.30% on VDD, 4.52% on VSS), and the
18 worst points were all context macros. Two things had hidden this at placement. The estimate took
the 2 mW per context macro that the specification states, but sign-off's power check, on the
workload, gives each context macro 4.7 mW and each bank 2.4 mW (80 mW for the 18 macros against 38).
And the grid between a macro's M4 pins and the M8 straps was thin: one M7 strap of each net every
10 um, M6 straps of 0.288 um and macro straps of 0.12 um every 2.16 um.

We reproduced the drop with the macros alone on the floorplan database (3.80% on VDD and 4.65% on
VSS, with sign-off's sheet resistances and a feed point at each bump) and tried the grid a layer at
a time in that setup, 20 seconds a try:

===============================================  ========  ========
Grid change (on the floorplan, macros only)      VDD       VSS
===============================================  ========  ========
Run 16's grid                                    3.80%     4.65%
M7 every 5 um                                    2.73%     3.80%
M6 at 0.576 um                                   3.15%     4.17%
M7 every 5 um, M6 at 0.576 um                    2.39%     3.41%
and macro straps of 0.216 um                     2.19%     2.96%
and M9 straps along the west and east edges      2.19%     2.78%
and macro straps every 1.08 um                   2.01%     2.46%
===============================================  ========  ========

Most of the drop builds up below M8, since the straps of M5 to M7 took off most of it. The VSS rail
is the worse one because it has 18 bumps against 23 for VDD (the bump pattern's offset leaves VSS
without a row near the north edge and a column near the west edge). The last line of the table is
now the grid: M7 straps every 5 um, M6 straps of 0.576 um, macro straps of 0.216 um every 1.08 um,
and one extra M9 strap of each net along the west and east edges. The placement estimate now takes
sign-off's macro power.

=====================================  ==============  ==============
Figure                                 Run 16          Run 17
=====================================  ==============  ==============
Drop estimate at placement (VDD/VSS)   2.0% / 2.2%     2.20% / 2.76%
Setup WNS at SS at placement           +55.4 ps        +54.2 ps
Trial-route overflow at placement      111             270
Setup WNS at SS (extracted)            +18.3 ps        +42.3 ps
Hold WNS at FF (extracted)             +11.35 ps       +11.89 ps
Overflow over the reserve              116             44
Router markers                         0               0
Wire length                            748,159 um      795,487 um
clk skew at SS / FF                    40 / 28 ps      43 / 24 ps
Design area                            22,968 um2      22,789 um2
=====================================  ==============  ==============

Run 16's drop estimate at placement took 2 and 3 mW for the macros. The power straps take more of
M6 and M7, which shows as overflow in the trial route at placement, but the global route after the
tree ended with less overflow than run 16 and detailed routing left no marker.
