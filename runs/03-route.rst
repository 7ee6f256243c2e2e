Routing: macro abutment, fences around the clock tree
=====================================================

Runs 9 to 11 in the table of runs. The route stage routes globally on M2 to M7 with a quarter of
each layer held back, repairs setup and hold on the global routes, routes the changed nets again
and routes in detail. The final stage fills every row with filler cells of all three threshold
flavours, writes the database, DEF and netlist, extracts the wires and times both corners on them.

Run 9: 18 markers at the macro pairs
------------------------------------

The first route reached detailed routing with 376 tracks over the reserved capacity (none over
the real capacity) and left 18 markers that its own rounds could not clear::

   Violations left: 6 Metal Spacing on M1, 6 Metal Spacing on M2, 6 Metal Spacing on M3.
     3 at ( 56.47 2.16 ) - ( 56.48 35.76 ): pins or wires hemmed in by obstructions or supply wires

All six places are where one lane's east context macro meets the next lane's west macro. The east
macro's x was snapped down to the site grid, and since the macro is 8.36 um wide that left 10 nm
between the two obstructions, under the spacing rule on M1 to M3. The east macro now abuts its
neighbour exactly, off the site grid. The macro's pins are on M4 along its long edges, so the
M4 tracks are still kept in step.

Run 10: fences around the clock tree
------------------------------------

Run 10 placed again with the repair loop (placement +63.9 ps) and then built a tree with 236 ps of
skew at SS, 7,906 hold buffers and port registers 116 ps off the mean. Global routing then had
3,126 tracks over the reserve, and repair on the global routes found 12,178 slew violations and a
setup WNS of -1,491 ps. We stopped the run.

The latest registers sat behind chains of leaf buffers with 120 to 140 ps each, far from their
sinks. The regions are fences: the tree's buffers belong to none, so every one of them had to
stand in the narrow gaps between regions. A scratch tree on the same placement with the regions
removed first had 29 ps of skew against 236 ps, so the clock stage now removes the regions (they
have done their work in global placement), and the later stages no longer add cells to them.

Run 11
------

==================================  ============  ============  ============
Figure                              After tree    Global route  Extracted
==================================  ============  ============  ============
Setup WNS at SS                     +17.5 ps      +14.0 ps      +22.5 ps
Setup TNS at SS                     0             0             0
Hold WNS at FF                      +10.0 ps      +10.3 ps      +8.5 ps
Hold buffers added                  1,630         1,543         --
clk insertion at SS / FF            311 / 170 ps  --            296 / 160 ps
clk skew at SS / FF                 46 / 31 ps    --            44 / 28 ps
Port registers from the mean (SS)   15 ps         --            17 ps
Macro lead at SS                    34 to 54 ps   --            45 to 59 ps
Overflow over the 25% reserve       --            119 tracks    --
Router markers                      --            --            0
Design area                         22,627 um2    --            22,875 um2
==================================  ============  ============  ============

No edge of the global route was over its real capacity, so detailed routing started. It ended
with no marker after 10 rounds. The wire is 735,447 um with 1,002,844 vias, none above M7. The
clock stage took 41.6 s for the tree and 58 s for setup repair, the whole route stage with the
tree 2 min 52 s, the final stage 17 s, the stream 30 s.

The extracted hold slack (+8.5 ps at FF) is under the 10 ps that the repair aimed at, so the
next stepping's extra 5 ps of hold uncertainty would still be covered, by 3.5 ps. The kit has no
antenna rules, so the antenna check found nothing and nothing was repaired. The final stage and
the stream were run by hand on the databases of this run while their scripts were being written;
the make targets that chain them are exercised in the next run.
