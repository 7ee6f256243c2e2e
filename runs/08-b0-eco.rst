B0 ECO and its closure record
=============================

The B0 stepping raises hold uncertainty from 5 to 10 ps and cuts the transition limit from 160 to
110 ps. ``make b0`` applies ``eco/b0_constraints.patch`` to a copy of the constraints and runs
``eco/b0.tcl`` on the routed A0 database of run 17. Each round repairs slew, then hold, then slew
again on freshly extracted wires, places only what it added or resized with every other cell
locked, routes the nets whose pins changed, and extracts again. Rounds go on while a pin is over
110 ps. A last round then makes the drivers of nets over 88% of the limit two sizes stronger.

The first ECO, with one round repairing to 5% under the limit, met B0 in its own timing on run 16's
database (303 buffers added, 29 cells resized, hold +8.29 ps); that B0 was not signed off. On run 17
a single round left 4 pins over 110 ps: hold repair had downsized a driver to 208 ps, and detailed
routes came out longer than the repair's estimates. With slew repaired again after hold, three
rounds brought the ECO's own count to zero, but sign-off read one pin at 110.2 ps
(``load_slew42575/A``, on a 69 um net driven by a BUFx3), where the ECO's extraction had read at
most 103.6 ps. A repair margin of 10% did not converge: one pin stayed over 110 ps after four
rounds, on the net of a new buffer that crosses a bank. Such nets must cross the bank on M6 or go
round it, and that net carried 30 fF of wire on a 22 um span. We take the denser macro straps of
run 17, which leave less room over the banks, to be the reason for the detour. So the repair stays
at 5%, and the last round resizes drivers only, which adds no net to route round a bank.

The cause of that last pin was found later (*Final timing as sign-off reads it*). The net belongs to
the ``test_mode`` tree, which case analysis holds constant in both modes. Sign-off's timer carries a
slew through a constant pin and the layout tool's does not, so the ECO read the pin at 52 ps while
sign-off read 110.2 ps. The extraction was not at fault. The third ECO, at commit ``25a24c6``, reads
and repairs slew with ``test_mode`` free, and repairs hold to 7 ps, the layout tool's largest
optimism against sign-off near the hold limit on run 17::

   ECO A0 under B0's constraints: setup +42.28 ps at SS, hold +6.89 ps at FF, 14 pins over the transition limit
   ECO round 1, 2416 nets routed again: setup +41.62 ps at SS, hold +9.19 ps at FF, 4 pins over the transition limit
   ECO round 2, 290 nets routed again: setup +41.63 ps at SS, hold +9.19 ps at FF, 1 pins over the transition limit
   ECO round 3, 41 nets routed again: setup +41.63 ps at SS, hold +9.19 ps at FF, 0 pins over the transition limit
   ECO round 4: 21 drivers of nets near the transition limit made stronger
   ECO round 4, 42 nets routed again: setup +41.63 ps at SS, hold +9.19 ps at FF, 0 pins over the transition limit
   ECO cells: 1149 added, 239 resized, 0 removed, 15 moved, 2789 nets routed again

The pin that failed now counts among the 14 misses at the start, at 118.6 ps in the ECO's own
extraction. The first round split its 69 um net with a buffer (``load_slew44427``), and sign-off's
reading of the pin fell to 72.6 ps. The net's 2.7 kohm was not the problem once it was seen: a buffer
halfway along served, where moving it to a higher layer would have meant routing it again with its
layers fixed on the routed database. The hold margin roughly doubled the cells added. The router left
no marker in any round.

Closure record
--------------

A0 is timed here with B0's constraints. The ECO's figures are its own timing (two corners in one
session, its own extraction). Sign-off's come from the release 1.0 run at commit ``a8c356d``, the
same A0 database as run 17, and from ``make final-timing`` and ``make b0-timing``, which read as
sign-off does. The previous B0 (run 18, commit ``b4a0b84``) is given for comparison.

===================================================  ===============  ===============  ===============
Figure                                               A0               B0, run 18       B0, run 19
===================================================  ===============  ===============  ===============
Hold WNS at FF, 10 ps uncertainty (ECO's timing)     +6.89 ps         +7.20 ps         +9.19 ps
Hold WNS at FF (sign-off)                            +6.7 ps at 5 ps  +7.1 ps          +9.2 ps
Pins over 110 ps at SS (ECO's timing)                14               0                0
Worst data slew at SS (sign-off)                     116.4 ps         110.2 ps         100.9 ps
``load_slew42575/A`` at SS (ECO's timing)            118.6 ps         under 97 ps      split by a buffer
``load_slew42575/A`` at SS (sign-off)                110.2 ps         110.2 ps         72.6 ps
Setup WNS at SS (ECO's timing)                       +42.28 ps        +41.63 ps        +41.63 ps
Setup WNS at SS (sign-off)                           +55.5 ps         +54.8 ps         +54.8 ps
Static drop VDD / VSS (sign-off)                     2.45% / 2.74%    2.45% / 2.74%    2.45% / 2.74%
Cells added and resized (limit 2,500)                --               479 and 147      1,149 and 239
Cells moved (limit 1%, 958)                          --               14               15
===================================================  ===============  ===============  ===============

The A0 column's ECO figures are read with ``test_mode`` free, as the third ECO reads them, and its
sign-off slew of ``load_slew42575/A`` is at A0's database under B0's 110 ps limit, read as sign-off
reads it. The static drop does not move, because sign-off computes it from the workload's power,
128.59 mW for B0 against 128.58 mW for A0, and the ECO's buffers sit on data nets away from the
context macros where the drop peaks.

B0 keeps A0's macros, clock tree, pins and scan order: sign-off's frozen group passes (ports, clock
tree, logic, pins, pin order, outline) and ``make b0-frozen`` finds the 18 macros and all 26,994
scan flops where they were. ``make b0-equivalence`` proves B0's netlist equal to A0's register by
register with no input held, so the shift paths are compared too, and sign-off's equivalence check
proves it against A0's final netlist as well.

Sign-off
--------

Run 18's B0 sign-off, on commit ``b4a0b84``, failed on one pin::

   FAIL  electrical   11 of 13 items passed, 1207 s
         fail slew/func/SS: 1 pins over; worst load_slew42575/A 0.1102 ns (at most 0.11)
   SIGNOFF FAIL evaporite-b0 (not signed off): 28 passed; failed: electrical

Run 19's B0 passed on commit ``501ec1d`` (run 21: a clean checkout, 7 threads, 43 minutes). A0's
sign-off ran beside it and was killed by the kernel for memory after 7 minutes, its own process at
10.7 GB on a 47 GB machine, so ``make signoff`` now runs the two one after the other::

   PASS  electrical   13 of 13 items passed, 862 s
   PASS  slack        36 of 36 items passed, 873 s
   PASS  ir           2 of 2 items passed, 2187 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.054759 hold_slack_ns=0.009179 ... eco_cells_changed=1388
   SIGNOFF PASS evaporite-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.0 run (run 22), ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``a8c356d``,
rebuilt the same B0 database (the same ``6_b0.def`` byte for byte) and passed again, in 35 minutes
with 8 threads, its figures within 2% of the recorded ones::

   PASS  electrical   13 of 13 items passed, 754 s
   PASS  slack        36 of 36 items passed, 765 s
   PASS  ir           2 of 2 items passed, 1984 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.054759 hold_slack_ns=0.009179 ... eco_cells_changed=1388
   SIGNOFF PASS evaporite-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's target checks (``make b0-checks``) passed in the release run: SLVT 4.46% of cells, hold buffers
1.74% of cell area, no net over 110 ps and no hold endpoint under 0 at 10 ps in the check's own
timing, the shift exception's 51 pins, every chain shifting, macros and scan order as in A0, and
1,149 cells added, 239 resized and 15 moved against A0.
