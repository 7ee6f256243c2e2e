Transition of about 100 ps on every net
=======================================

Runs 13 and 14 in the table of runs, on commit ``68f856c``, each a full ``make gds``. The next
stepping repairs to a transition of about 100 ps at SS on every net, and its ECO keeps the clock
tree frozen, so the A0 flow has to leave that much on the routed database.

Run 12 met the 160 ps limit of the constraints everywhere, but on its extracted wires 104 input
pins were over 100 ps at SS, the worst at 120 ps. Most of them were behind hold buffers that the
repair on the global routes had added after its own slew repair, and detailed routing raised some
slews by up to a fifth over the global routes. The target checks also named a clock net::

   FAIL b0_estimate: 1 clock nets over 110 ps, which the frozen tree keeps, such as clknet_3_3__f_clk

Run 13 repairs slew on the global routes with a margin of 45% (about 88 ps) and a second time
after hold repair. That left 10 pins over 100 ps, all on two trunk nets of the clock tree
(``clknet_3_0__f_clk`` at 110.4 ps and ``clknet_3_3__f_clk`` at 109.9 ps). Six macro clock
buffers hung on the first and two on the second, some of them 60 um away, and one trunk is
driven by a ``BUFx4f``. Run 14 therefore drops any trial net whose sinks see more than 85 ps
at SS once the macro buffer hangs on it.

==================================  ============  ============  ============
Figure (extracted wires)            Run 12        Run 13        Run 14
==================================  ============  ============  ============
Setup WNS at SS                     +56.6 ps      +37.9 ps      +20.8 ps
Hold WNS at FF                      +10.9 ps      +11.2 ps      +11.4 ps
Input pins over 100 ps at SS        104           10            6
Worst transition at SS              120.0 ps      110.4 ps      101.7 ps
Clock nets over 80 ps at SS         --            4             0
clk skew at SS / FF                 65 / 38 ps    65 / 39 ps    37 / 27 ps
Macro lead at SS                    23 to 66 ps   24 to 66 ps   23 to 65 ps
Hold buffers, tree and route        3,516         --            3,155
Overflow over the reserve           98            126           54
Router markers                      0             0             0
Design area                         22,969 um2    23,045 um2    22,950 um2
==================================  ============  ============  ============

Run 14's placement is that of runs 12 and 13 (+55.4 ps at SS, repeated exactly), its tree has
338 ps of insertion at SS with 1,572 hold buffers, and the route has 739,942 um of wire and
1,010,880 vias. The whole run took 6 min 46 s with 8 threads, of it 19 s of detailed routing.

On run 14's extracted wires the paths that the plan budgets have, at SS: coder loop +26.7 ps,
parser to lanes +90.7 ps, reference broadcast +140.8 ps, bank address +149.3 ps, lanes to packer
+283.0 ps, context index +326.7 ps and packer to port +377.0 ps. The flow now prints these after
placement, after the tree and at the end.

Setup slack fell from +56.6 ps to +20.8 ps over the two runs, which is the price of the tighter
repair and of macros that now sit on less loaded but later nets. Two macros lead their lanes by
only 23 ps at SS, against the 50 ps planned; the coder loop meets setup all the same.

Sign-off
--------

The same three groups of sign-off as on run 12 passed on run 14, in 37 minutes::

   PASS  electrical   13 of 13 items passed, 711 s
   PASS  slack        36 of 36 items passed, 717 s
   PASS  clocks       16 of 16 items passed, 2207 s
   figures: period_ns=1.176 setup_slack_ns=0.030854 hold_slack_ns=0.011

The worst items: setup at SS +30.9 ps inside lane 5's coder (``bin_type[2]`` to ``range[8]``),
hold at FF +11.0 ps into a scan input of the west merge stage, data slew at SS 99.7 ps of 160,
clock slew at TT 35.5 ps of 60, clock skew 37.0 ps, the port registers 17.0 ps from the mean
(58.8 ps allowed) and an insertion delay of 319 ps at SS. The other groups of sign-off were not
run here.

Run 15 repeated run 14 with the committed flow, whose scripts differ from those of run 14 only in
comments and in the path report. Every stage wrote the same DEF as in run 14 (same SHA-256 from
``2_place.def`` to ``5_final.def``), so the sign-off above holds for it, and ``make gds`` took
5 min 28 s with 8 threads.
