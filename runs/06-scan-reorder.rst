Logic moved by the scan reorder
===============================

Run 16 in the table of runs, on commit ``0bcc5de``, a full ``make gds``.

The first full sign-off of run 15 failed its equivalence, RTL and gate-level checks. The final
netlist's next states differed from the synthesized netlist's on 2,991 of 26,994 registers and on 26
macro inputs, and every bench run failed on the final netlist while it passed on the synthesized
one::

   FAIL  equiv        4 of 6 items passed, 1258 s
         fail registers: 2991 of 26994 registers' next states differ from the synthesised netlist:
         g_lane[0].u_lane.u_reference_buffer.fetch_bank, ...
   FAIL  gatesim      12 of 24 items passed, 2359 s
         fail final/test=ring: ... frame 000000000000 came back as f80000000000

The equivalence proof of the placed netlist in CI had passed, so the fault came in after placement.
To find the step, the netlists of the later stages were compared one cycle at a time: every
register's next state and every clock gate's and macro's input were evaluated from the cells'
Liberty functions, with the same random register and port values on both sides. The netlist after
the clock tree differed from the placed one on 313 registers, and the stage was then written out
after each of its steps. The tree itself changed nothing. The difference appeared with the scan
reorder, which puts each chain in the order of its leaf clock nets.

The reorder moves the chain's exit to the new last flop. It took the first pin on the way from the
old last flop to ``scan_out`` and connected that pin to the new last flop. After placement, timing
repair had put buffers and inverters on some flop outputs that drive logic as well as the scan path.
Where such a repeater was the first pin on that way, the reorder moved the repeater with all its
logic loads to another flop. The scan chains still shifted, so the scan shift simulation passed.

The exit is now the input of the first repeater that serves the port alone, found from the port
backward. Where the port's path starts behind a shared repeater, the path is cut there and joined
to the last flop; three chains had an odd number of inverters in the shared part and got an
inverter of their own, so every chain keeps its polarity. With the fix, the same one-cycle
comparison finds no difference at any step of the tree stage or in the final netlist, and the
equivalence checker proves the final netlist equal to the RTL.

=====================================  ==============  ==============
Figure                                 Run 15          Run 16
=====================================  ==============  ==============
Registers differing from placement     313             0
Setup WNS at SS (extracted)            +20.8 ps        +18.3 ps
Hold WNS at FF (extracted)             +11.4 ps        +11.35 ps
Overflow over the reserve              54              116
Router markers                         0               0
Design area                            22,950 um2      22,968 um2
=====================================  ==============  ==============

Placement is the same as in run 15 (the same ``2_place.def``). The extra inverters and the changed
chain ends moved the later stages a little.

Sign-off
--------

``make signoff`` on a clean clone of commit ``3222027`` (the flow of ``0bcc5de``) rebuilt run 16
and ran the whole sign-off in 59 minutes with 8 threads. Every group passed but two::

   PASS  equiv        6 of 6 items passed, 347 s
   PASS  slack        36 of 36 items passed, 693 s
   PASS  gatesim      24 of 24 items passed, 2806 s
   FAIL  ir           0 of 2 items passed, 3089 s
         fail drop/VDD: 4.2965 % (at most 3), 27.1 mV at g_lane[7].u_lane.u_context_store.u_upper.u_macro
         fail drop/VSS: 4.5162 % (at most 3), 28.5 mV at g_lane[4].u_lane.u_context_store.u_lower.u_macro
   PASS  drc          3 of 3 items passed, 3387 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for evaporite: run once with --record, and commit it
   figures: ... power_mw=128.38 period_ns=1.176 setup_slack_ns=0.028144 hold_slack_ns=0.011123

The static drop misses its 3% on both rails, and every one of the 18 worst points is a context
macro. Sign-off's power check reads 4.7 mW in each context macro and 2.4 mW in each bank on the
workload, where the placement estimate had taken the 2 and 3 mW stated for them, and it feeds each
rail at a single point per bump. Record has no row yet, because no run has been recorded. The
project's own target checks passed on the same database.
