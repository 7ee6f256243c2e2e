B0 ECO and its closure record
=============================

The B0 stepping raises hold uncertainty from 5 to 10 ps and cuts the transition limit from 160 to
110 ps. ``make b0`` applies ``eco/b0_constraints.patch`` to a copy of the constraints and runs
``eco/b0.tcl`` on the routed A0 database of run 17. Each round repairs slew, then hold, then slew
again on freshly extracted wires, places only what it added or resized with every other cell
locked, routes the nets whose pins changed, and extracts again. Rounds go on while a pin is over
110 ps.

The first ECO, with one round repairing to 5% under the limit, met B0 in its own timing on run 16's
database (303 buffers added, 29 cells resized, hold +8.29 ps); that B0 was not signed off. On run 17
a single round left 4 pins over 110 ps: hold repair had downsized a driver to 208 ps, and detailed
routes came out longer than the repair's estimates. With slew repaired again after hold, three
rounds brought the ECO's own count to zero. Sign-off then read one pin at 110.2 ps, where the ECO's
extraction had read at most 103.6 ps. A margin of 10% did not converge: one pin stayed over 110 ps
after four rounds, on the net of a new buffer that crosses a bank. Such nets must cross the bank on
M6 or go round it, and that net carried 30 fF of wire on a 22 um span. We take the denser macro
straps of run 17, which leave less room over the banks, to be the reason for the detour. The ECO
stays at 5%, and B0's slew stands in ``signoff/pending``.

The ECO on run 17, at commit ``ff9199a``::

   ECO A0 under B0's constraints: setup +42.28 ps at SS, hold +6.89 ps at FF, 13 pins over the transition limit
   ECO round 1, 1005 nets routed again: setup +41.63 ps at SS, hold +7.20 ps at FF, 4 pins over the transition limit
   ECO round 2, 203 nets routed again: setup +41.63 ps at SS, hold +7.20 ps at FF, 1 pins over the transition limit
   ECO round 3, 12 nets routed again: setup +41.63 ps at SS, hold +7.20 ps at FF, 0 pins over the transition limit
   ECO cells: 479 added, 127 resized, 0 removed, 0 moved, 1220 nets routed again

It took under three minutes with 8 threads, and the router left no marker in any round.

Closure record
--------------

A0 is timed here with B0's constraints. Sign-off's figures come from the A0 run on commit ``87a50ff``
and the B0 run on commit ``ff9199a``, both on the same A0 database.

=================================================  ==================  ==================
Figure                                             A0                  B0
=================================================  ==================  ==================
Hold WNS at FF, 10 ps uncertainty (ECO's timing)   +6.89 ps            +7.20 ps
Hold WNS at FF (sign-off)                          +6.7 ps at 5 ps          +7.1 ps
Pins over 110 ps at SS (ECO's timing)              13                  0
Worst data slew at SS (sign-off)                   116.4 ps            110.2 ps
Setup WNS at SS (ECO's timing)                     +42.28 ps           +41.63 ps
Setup WNS at SS (sign-off)                         +55.5 ps            +54.8 ps
Static drop VDD / VSS (sign-off)                   2.45% / 2.74%       2.45% / 2.74%
Cells added or resized (limit 2,500)               --                  606
Cells moved (limit 1%, 958)                        --                  0
=================================================  ==================  ==================

B0 keeps A0's macros, clock tree, pins and scan order: sign-off's frozen group passes (ports, clock
tree, logic, pins, pin order, outline) and ``make b0-frozen`` finds the 18 macros and all 26,994
scan flops where they were. ``make b0-eqcheck`` proves B0's netlist equal to A0's register by
register with no input held, so the shift paths are compared too, and sign-off's equivalence check
proves it against A0's final netlist as well.

Sign-off
--------

``signoff run signoff/evaporite_b0.toml --record`` on the clone of commit ``ff9199a`` took 46
minutes with 8 threads::

   PASS  equiv        6 of 6 items passed, 384 s
   PASS  frozen       6 of 6 items passed, 710 s
   OPEN  electrical   11 of 13 items passed, 1127 s
         fail slew/func/SS: 1 pins over; worst load_slew42575/A 0.1102 ns (at most 0.11)
         fail slew/shift/SS: 1 pins over; worst load_slew42575/A 0.1102 ns (at most 0.11)
   PASS  slack        36 of 36 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 2611 s
   PASS  drc          3 of 3 items passed, 2701 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... setup_slack_ns=0.054768 hold_slack_ns=0.007074 eco_cells_changed=606
   SIGNOFF OPEN evaporite-b0 (not signed off): 28 passed; open: electrical

The goal on moved cells ran with a bound of 972, 1% of run 16's cells; it is now 958, 1% of the
95,873 cells of run 17's netlist, and the run moved none. B0's target checks (``make b0-checks``)
pass: SLVT 4.49% of cells, hold buffers 1.44% of cell area, no net over 110 ps and no hold endpoint
under 0 at 10 ps in the check's own timing, every chain shifting.

What is left is the one pin at 110.2 ps. The nets that cross the banks detour, and since run 17
the macro straps over every macro, the banks included, are denser on M5, although the banks draw
only 2.4 mW each. Giving the banks the sparser straps of run 16 again may free tracks over them.
That is untried: it is an A0 change, and A0 and B0 would have to be rebuilt and signed off again.
