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

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``87a50ff`` rebuilt run 17 (the
same ``5_final.def`` as the trial, SHA-256 ``87d088b5...``) and signed A0 off in 50 minutes with 8
threads::

   PASS  slack        36 of 36 items passed, 1030 s
   PASS  electrical   13 of 13 items passed, 1011 s
   PASS  power        4 of 4 items passed, 2070 s
   PASS  ir           2 of 2 items passed, 2548 s
         drop/VDD: 2.4544 % (at most 3), 15.5 mV at g_lane[7].u_lane.u_context_store.u_upper.u_macro
         drop/VSS: 2.7398 % (at most 3), 17.3 mV at g_lane[4].u_lane.u_context_store.u_lower.u_macro
   PASS  gatesim      24 of 24 items passed, 2557 s
   PASS  drc          3 of 3 items passed, 2927 s
   PASS  clocks       16 of 16 items passed, 2939 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=128.58 period_ns=1.176 setup_slack_ns=0.055452 hold_slack_ns=0.006724
   SIGNOFF PASS evaporite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off reads setup 13 ps better than the flow's final report (+55.5 against +42.3 ps) and hold
5 ps worse (+6.7 against +11.9 ps). Its worst hold path comes in at ``rec_tdata[19]``: sign-off
launches the input from a port register 30 ps earlier on the tree than the parser's input register
that captures it, where the flow's constraints take the mean arrival. The worst data slew is
116.4 ps at SS, against 160 ps for A0. The target checks passed on the same database at commit
``ff9199a``: SLVT 4.52% of cells, hold buffers 1.22% of cell area, ``clk`` skew 42.8 ps and
insertion 305 ps at SS, every chain shifting, and no control output unknown in the four-state run.
