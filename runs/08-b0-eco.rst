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

The ECO on run 17, at commit ``b4a0b84``::

   ECO A0 under B0's constraints: setup +42.28 ps at SS, hold +6.89 ps at FF, 13 pins over the transition limit
   ECO round 1, 1005 nets routed again: setup +41.63 ps at SS, hold +7.20 ps at FF, 4 pins over the transition limit
   ECO round 2, 203 nets routed again: setup +41.63 ps at SS, hold +7.20 ps at FF, 1 pins over the transition limit
   ECO round 3, 12 nets routed again: setup +41.63 ps at SS, hold +7.20 ps at FF, 0 pins over the transition limit
   ECO round 4: 21 drivers of nets near the transition limit made stronger
   ECO round 4, 42 nets routed again: setup +41.63 ps at SS, hold +7.20 ps at FF, 0 pins over the transition limit
   ECO cells: 479 added, 147 resized, 0 removed, 14 moved, 1262 nets routed again

It took about three minutes with 8 threads, the router left no marker in any round, and the worst
slew in the ECO's extraction is 99.9 ps.

Closure record
--------------

A0 is timed here with B0's constraints. Sign-off's figures come from the A0 run on commit ``87a50ff``
and the B0 run on commit ``b4a0b84``, both on the same A0 database.

=================================================  ==================  ==================
Figure                                             A0                  B0
=================================================  ==================  ==================
Hold WNS at FF, 10 ps uncertainty (ECO's timing)   +6.89 ps            +7.20 ps
Hold WNS at FF (sign-off)                          +6.7 ps at 5 ps     +7.1 ps at 10 ps
Pins over 110 ps at SS (ECO's timing)              13                  0
Worst data slew at SS (sign-off)                   116.4 ps            110.2 ps (1 pin over)
Setup WNS at SS (ECO's timing)                     +42.28 ps           +41.63 ps
Setup WNS at SS (sign-off)                         +55.5 ps            +54.8 ps
Static drop VDD / VSS (sign-off)                   2.45% / 2.74%       2.45% / 2.74%
Cells added or resized (limit 2,500)               --                  626
Cells moved (limit 1%, 958)                        --                  14
=================================================  ==================  ==================

B0 keeps A0's macros, clock tree, pins and scan order: sign-off's frozen group passes (ports, clock
tree, logic, pins, pin order, outline) and ``make b0-frozen`` finds the 18 macros and all 26,994
scan flops where they were. ``make b0-equivalence`` proves B0's netlist equal to A0's register by
register with no input held, so the shift paths are compared too, and sign-off's equivalence check
proves it against A0's final netlist as well.

Sign-off
--------

The first B0 run, on commit ``ff9199a`` without the resizing round, took 46 minutes with 8 threads
and left one item open::

   OPEN  electrical   11 of 13 items passed, 1127 s
         fail slew/func/SS: 1 pins over; worst load_slew42575/A 0.1102 ns (at most 0.11)
   PASS  slack        36 of 36 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 2611 s
   SIGNOFF OPEN evaporite-b0 (not signed off): 28 passed; open: electrical

The second B0 run, on commit ``b4a0b84`` with the resizing round, read the same pin at the same
110.2 ps. The resizing round had not touched it: the ECO's timing reads that net under 88% of the
limit. Both extract nearly the same wire for it (sign-off 15.3 fF and 2.68 kohm, the ECO 16.6 fF
and 2.64 kohm), so the difference lies in how the slew at the far end of this long, resistive net
is calculated, not in the parasitics. The pending row was out of the list for that run, so it ended
in FAIL on electrical; the row is back in ``signoff/pending``. The next step is to judge B0's slew
the way sign-off does, or to buffer nets above about 2 kohm whatever the ECO's own figure says.

The second run took 51 minutes::

   FAIL  electrical   11 of 13 items passed, 1207 s
         fail slew/func/SS: 1 pins over; worst load_slew42575/A 0.1102 ns (at most 0.11)
   PASS  slack        36 of 36 items passed, 1220 s
   PASS  ir           2 of 2 items passed, 2760 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... setup_slack_ns=0.054768 hold_slack_ns=0.007074 eco_cells_changed=626
   SIGNOFF FAIL evaporite-b0 (not signed off): 28 passed; failed: electrical

B0's target checks (``make b0-checks``) pass on the same database: SLVT 4.49% of cells, hold buffers
1.44% of cell area, no net over 110 ps and no hold endpoint under 0 at 10 ps in the check's own
timing, every chain shifting, macros and scan order as in A0.
