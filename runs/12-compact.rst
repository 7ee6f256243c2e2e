Compact derivative
==================

The compact is A0's RTL on a core of 223.560 x 138.240 um (die 32,487 um2, 90.0% of A0's) with B0's
electrical targets: 10 ps of hold uncertainty, 110 ps of transition, slew read and repaired with
``test_mode`` free, and hold repaired 11 ps over the uncertainty from run 39 on (7 ps before). It is
built by ``make compact-gds`` in ``build/compact``. Runs 30 to 39 were made on 2026-12-20 and 2026-12-21. Runs 30 to 37 ran on
``1813056`` with the compact's scripts uncommitted, and run 37's scripts were then committed as
``d46d722``. Run 38 ran at ``8e26be7`` and run 39 at ``4dcccfc``. Runs 30 to 38 changed the floorplan or
the placement's settings only, and run 39 the hold margin. Every change sits behind a level setting, so
A0's and the grade's stages are unchanged.

Region budgets on the legal outline
-----------------------------------

With A0's region geometry on this outline (run 30, floorplan only) the lane pitch falls to 47.304 um
and the middle band to 71.04 um, and every lane region starts at 73.6 to 75.4% of its free area. The
scan netlist fills 61.9% of the free core on average, but the west strip (11.8%), the packer strip
(38%) and the hub (25%) are nearly empty by design, so the lanes carry the rest.

The first own geometry (run 31) gave the lanes the band up to the middle line, the merge logic strips
beside the banks and the lanes the spaces above and below the banks, which started every lane at 69.5%.
Placement failed twice. The regions left 1,276 um2 of rows outside them for 2,007 um2 of free cells
(csr, ring, port and scan enable buffers), and once buffers beside a region joined it, legalization ran
674 sites short. Everything that joins no region needs room outside the regions, so the merge logic, the
hub and later csr and ring were left free, and the lanes were balanced against that space:

.. list-table:: Runs 38 and 39 by region: budget on the scan netlist, and the share placed after repair
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Free area (um2)
     - Budget
     - Placed
   * - each lane
     - 1,594.6 to 1,632.5
     - 2,209.6 to 2,280.0
     - 71.6% (lane 7 72.2%)
     - 79.0 to 84.6%
   * - parser, loader
     - 488.8, 115.5
     - 863.6, 225.9
     - 56.6%, 51.1%
     - 69.7%, 72.2%
   * - hub, packer strip, west strip
     - 61.3, 179.1, 70.7
     - 243.5, 467.6, 597.2
     - 25.2%, 38.3%, 11.8%
     - 61.5%, 48.5%, 19.5%
   * - outside the regions (csr, ring, merge, glue, taps)
     - 1,363.5
     - 2,318.3
     - 58.8%
     - 66.1%

The lanes start at 71.6%, 1.6 points over the plan's 70%. Every further point for the lanes comes out
of the space outside the regions, which holds the free units and, after placement repair, 1,532 um2
(66.1%). Runs 37 to 39 were placed and routed at that budget, and runs 38 and 39 signed off. At
placement the lanes stood at 79.0 to 84.6% (runs 38 and 39), against 65.3 to 67.9% on A0.

Congestion
----------

The judge is the overflow over the 25% layer reserve, at placement (a trial route) and on the route
stage's global route, whose figure the plan's gate names (A0 44 tracks, the grade 418). Run 32's
placement overflowed by 3,251 tracks, 1,997 of them on M6, in one column: x from 92 to 110 um, the wall
where lane 1's east macro abuts lane 2's west macro in both rows, with the west bank beside it in the
band. Only M6 crosses the macros horizontally, and its capacity there is 6 tracks a gcell edge. The
routes across that column are the parser's dealing nets to the east lanes, the scan enable tree and the
west lanes' outputs to the packer. Freeing the passages above and below the banks (run 33) moved more
free cells into them and made it worse (7,471).

Run 34 shifted the south row east by half a lane pitch (23.652 um), so that the walls of the two rows
alternate and every column has at least one row of cells with M2 and M4 free for horizontal routes. The
pockets between a bank and the other row's wall, which could reach out only sideways, take no cells
from run 35, and the hub keeps its channel between the banks from run 36 (free cells had filled it).
From run 37 placement repair starts from a legal placement.

.. list-table:: Overflow over the 25% reserve, in tracks
   :header-rows: 1

   * - Run
     - Change
     - Placement (trial)
     - Global route
     - Setup at placement
   * - 32
     - own geometry, merge and hub free
     - 3,251 (M6 1,997)
     - --
     - +77.3 ps
   * - 33
     - passages above and below the banks free, lanes to the banks
     - 7,471
     - --
     - +59.4 ps
   * - 34
     - south row staggered by half a pitch
     - 1,592
     - --
     - +34.1 ps
   * - 35
     - pockets blocked
     - 1,316
     - --
     - +38.6 ps
   * - 36
     - hub region between the banks
     - 1,929
     - --
     - +58.5 ps
   * - 37
     - repair from a legal placement
     - 1,278
     - 131, then 109
     - +25.7 ps
   * - 38
     - pockets before the rows, taps in every row piece
     - 3,242
     - 296, then 287
     - +49.3 ps
   * - 39
     - hold repaired 11 ps over the uncertainty (placement as run 38)
     - 3,242
     - 345, then 294
     - +49.3 ps

The trial at placement varies by a factor of two from one placement to the next, and the changes of
runs 35 to 38 are within that spread. The global route of the route stage, after the clock tree and
repair, overflowed by 287 tracks on run 38 and 294 on run 39 (A0 44, grade 418), every one of them on an
edge that still had free tracks, so no edge was short of real tracks, and detailed routing left 0
markers. Run 38's route-stage overflow map (20 um tiles, north at the top) shows what is left, at the
bank column and east of the east bank:

::

   overflow in tracks by 20 um tile, north at the top; horizontal 285, vertical 2
      100     0     0     0     0     0     0     0     0     0     6     0     0
       80     0     0     0     0     0     4     0     0     0     0     0     0
       60     0    10     6     0     0    15     0     4     9     0     0     0
       40     0     6     1     1     1    22     4    33   101     0     0     0
       20     0     4     0     0     0    12     3     4    40     0     0     0
        0     0     1     0     0     0     0     0     0     0     0     0     0
              0    20    40    60    80   100   120   140   160   180   200   220

(``scripts/congestion_map.py --die 227.88 142.56`` on ``reports/4_route_congestion.rpt``.) At placement
(runs 38 and 39, the trial route) the overflow lies in the columns from x = 60 to 120 um, around the west
bank and the north row's wall between lanes 5 and 6, and in the south row's west corner (x = 20 to 40 um),
where the free units stand. East of x = 180 um there is none:

::

   overflow in tracks by 20 um tile, north at the top; horizontal 3110, vertical 132
      140     0     0     0     0    19   108     0     0     0     0     0     0
      120     0     0     0     0    34   154     0     0     0     0     0     0
      100     0     0    10    17   173   159     1     3     0     0     0     0
       80     0     0    34   102   175   290     9    37     0     0     0     0
       60     0    41    42   195     0   217     8    46     8     1     0     0
       40     0   102     0    88    69   302    36    66    94     1     0     0
       20     0   100     0    28    46   135     5     8    23     0     0     0
        0     0   161     0     0     0    90     4     0     1     0     0     0
              0    20    40    60    80   100   120   140   160   180   200   220


Static drop
-----------

Before the compact's grid was judged, the placement estimate's error on the grade was explained. On run 24
it read 3.12% on VSS where sign-off read 2.92%. Two errors cancelled at A0's macros and not there. Sign-off's
drop check adds each macro's stated power (2 and 3 mW, 2.12 and 3.18 mW on the grade) on top of its workload
power, and the estimate left that out (38 mW on A0, 40 mW on the grade). And the layout tool's drop solver
reads about a fifth above OpenROAD's, which sign-off uses, on the same grid, powers and feed points (2.33%
and 3.11% against 1.96% and 2.47% on the grade's placement). At lane 4's lower macro, A0's and the grade's
worst point in sign-off, the two errors cancelled (18.44 against 18.42 mV). The estimate's cells, every
register clocked at an activity of 0.1, draw 35 to 38 mW against about 11 mW on the workload, and on the
grade they put the estimate's worst node on a row of clock gates 14 um east of that macro (19.63 mV), which
made the 0.2 points. On A0's placement those gates stood lower and read 12.8 mV.

The estimate now runs in OpenROAD on the placed DEF with the stated power included (``make
drop-estimate``; on A0's and the grade's released placements in run 46, on the compact in run 39). The macros' trial of A0's grid work is ``make drop-trial``: the same solve on the
floorplan, where the cells are not placed and draw no current, with the macros at their workload and stated
power. Both solve as sign-off does, with one feed point a bump.

.. list-table:: Static drop at SS, VDD and VSS
   :header-rows: 1

   * - Level and run
     - Macros' trial
     - Estimate as it was
     - Corrected estimate
     - Sign-off
   * - A0, run 17
     - 2.22%, 2.43%
     - 2.20%, 2.76%
     - 2.50%, 2.78%
     - 2.45%, 2.74%
   * - 900 MHz grade, run 24
     - 2.35%, 2.57%
     - 2.33%, 3.12%
     - 2.66%, 3.05%
     - 2.60%, 2.92%
   * - compact, run 38
     - --
     - 1.79%, 2.87%
     - --
     - 2.10%, 2.88%
   * - compact, run 39
     - 1.94%, 2.52%
     - --
     - 2.13%, 2.94%
     - 2.10%, 2.88%

The corrected estimate errs high by up to 0.13 points, at the grade's cell row, for the reason above. On the
compact's outline 23 VDD and 15 VSS bumps land, against 23 and 18 on A0, and the VSS column lost is east of
every context macro. The trial reads 0.09 points more on VSS than A0's and less on VDD. The plan makes the
grid over the context macros denser where the estimate leaves less margin than its error against sign-off
on A0, +0.04 points on VSS with the corrected estimate. The compact's corrected estimate leaves 0.06 points,
so the grid was not changed. Sign-off read 2.88% on run 38, at a clock buffer in the south-east corner
(222.2, 24.3 um), 30 um from the nearest VSS bump. The VSS drop is the compact's narrowest margin.

Timing and the clock tree
-------------------------

.. list-table:: Worst setup slack by endpoint group at SS (ps)
   :header-rows: 1

   * - Group
     - Placement (ideal clocks), runs 38 and 39
     - Final timing, run 38
     - Final timing, run 39
   * - ``u_reference_buffer.fetch_valid``
     - +55.0
     - +66.9
     - +27.5
   * - ``u_coder.range``
     - +51.8
     - +56.8
     - +31.5
   * - ``u_output_buffer.count``
     - over +60
     - over +72
     - +40.8
   * - ``u_reference_buffer.fetch_word``
     - +49.3
     - +72.9
     - +42.5
   * - ``u_output_buffer.out_entry``
     - over +60
     - +41.5
     - over +60

Run 38 repaired hold 7 ps over the uncertainty, as the grade does. Final timing as sign-off reads it read
setup +41.52 ps at SS, hold +8.44 ps at FF with 10 ps of uncertainty and a worst data slew of 86.9 ps, in
both modes. Run 39 takes 11 ps, the margin derived from all levels (*Final timing as sign-off reads it*,
"Hold margin"). It reads hold +9.56 ps and setup +27.54 ps, and the fetch valid and coder range groups lost
39 and 25 ps. The hold buffers did not cost that setup. The route stage's setup repair did (see "Setup lost
in run 39" below). The worst data slew is
81.7 ps. ``clk`` insertion is 292.0 ps at SS (268.4 to 317.6) and its skew 49.2 ps, against bounds of 392
and 58.8 ps; at FF 158.2 and 31.9 ps.

Run 37's sign-off failed the wells check: 25 n-wells between two pocket blockages reached no tap,
because the pockets were made after the taps. Run 38 makes the pockets with the macros and cuts the rows
at every hard placement blockage before the taps go in.

Setup lost in run 39
--------------------

Run 39 read 14 ps less setup than run 38 on the same placement, with the hold margin as the only change. To
see where it went we rebuilt run 38 in a scratch folder from a clean clone of ``8e26be7`` (``make
compact-gds`` at 4 threads). Run 38 rebuilt gave run 38's DEF byte for byte (``f1a7672a...``) and the
clock-tree DEF that run 38's log names, so its stage databases stand in for run 38's, which were not kept.
Run 39 was read on release 1.2's build (run 50 at ``67d5764``, DEF ``b808de82...`` as in run 39). The route
stage was then replayed from both clock-tree databases with trial copies of its repair that were not
committed, at ``8e26be7`` and ``4dcccfc`` with one thread, and the trials were timed as ``make final-timing``
times a layout. Replayed unchanged, the copies gave both runs' figures on the global routes with the same
cells.

The hold buffers did not take the setup. The larger margin moved part of the hold repair from the route stage
to the clock-tree stage, and the total grew by 24 buffers. Most of them serve scan inputs, the record buffers'
header and current registers and the parser's and loader's input registers. None lies on run 39's ten worst
setup paths, and only one hangs on one of their nets, as a load of lane 4's ``head[1]``.

.. list-table:: Hold buffers of run 38 rebuilt (7 ps over the uncertainty) and run 39 (11 ps)
   :header-rows: 1

   * - Hold buffers
     - Run 38 rebuilt
     - Run 39
   * - after the clock tree
     - 1,892
     - 2,109
   * - added on the global routes
     - 1,757
     - 1,564
   * - in all, of which serve lane registers
     - 3,649, 2,167
     - 3,673, 2,044
   * - serving scan inputs alone
     - 1,292
     - 1,446
   * - in the fan-in of the 8 ``fetch_valid`` and 72 ``range`` registers
     - 2, 0
     - 1, 0

The clocks did not change either. Both runs keep the tree of the clock-tree stage (``clk`` insertion 292.5 and
292.0 ps at SS, skew 49.1 and 49.2 ps). On lane 0's path from ``u_binarizer.op_length[1]`` to ``fetch_valid``
the launch clock arrives at 311.5 and 313.0 ps, the capture clocks lie 0.2 ps apart and the reconvergence
credit is 10.3 ps in both, while the data path grew from 928 to 1,044 ps. On lane 5's path from
``u_coder.hit_older`` to ``range[6]`` the data path grew from 934 to 1,050 ps, and the capture clock came
2.8 ps later in run 39, in the path's favour. The macros' lead is not involved either. The worst ``range``
paths start at the coder's own registers (``bin_type``, ``hit_older``) in both runs, and the coder loop from
the context macros reads +65.2 and +47.2 ps. Lane 0's path in final timing (func at SS, delay and time in ps),
run 38 rebuilt and then run 39::

    0.28  311.46 ^ g_lane[0].u_lane.u_binarizer.op_length[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   59.72  371.17 v g_lane[0].u_lane.u_binarizer.op_length[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1239.82   data arrival time
          144.34   slack (MET)

    0.25  312.99 ^ g_lane[0].u_lane.u_binarizer.op_length[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   82.68  395.67 v g_lane[0].u_lane.u_binarizer.op_length[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         1357.07   data arrival time
           27.54   slack (MET)

The cells were slowed by the route stage's setup repair, which runs before that stage's hold repair. Both runs
entered it alike on the global routes (+18.35 and +15.56 ps, ``fetch_valid`` +31.2 and +30.3, ``range`` +24.4
and +24.6). In run 38 the repair's sizing left two endpoints short, the worst of them a ``range`` register,
and its last step (the last gasp) closed them. In all it resized 8,111 cells, 4,972 of them to another
threshold voltage, and ended at +25.98 ps. In run 39 the sizing alone left every endpoint at +76 ps or more by
the repair's own count. The last step sizes all cells together for slack and area, and it spent that surplus
down to near its aim, about 1% of the period on the global routes. In all the repair resized 13,071 cells,
8,946 of them to another threshold, and ended at +14.56 ps. On lane 0's path 14 of the 33 cells, the launch
register among them, are RVT in run 39 where run 38 kept LVT or SLVT, and on lane 5's path 15 of 29. The hold
repair after it cost no setup in either run (+25.98 to +25.92 and +14.56 to +14.58 ps on the global routes).

The slack given away shows first on the lanes' slowest paths because they are the longest chains of cells,
the reference buffer's adder chain and compare and the coder's range arithmetic. A threshold step on every cell
slows them most, so they reach the aim first, and they were the slowest already at placement (+55.0
and +51.8 ps). Run 38's repair left lane 5's ``out_entry`` paths worst, and run 39 reads those at +70.3 ps, so
slack moved between groups as much as it was lost. The larger margin changed the setup only through the
clock-tree stage's database, from which the sizing ended elsewhere. The trials below put the margin and the
setup repair's aim where they keep the setup.

.. list-table:: Runs 38 and 39 and the route-stage trials, in final timing (ps)
   :header-rows: 1

   * - Figure
     - Run 38 rebuilt
     - Run 39
     - Trial A
     - Trial B
     - Trial C
   * - clock-tree database, its hold margin
     - run 38 rebuilt, 7
     - run 39, 11
     - run 38 rebuilt, 7
     - run 39, 11
     - run 39, 11
   * - route stage
     - hold margin 7
     - hold margin 11
     - hold margin 11
     - hold margin 11, ``-skip_last_gasp``
     - hold margin 11, setup margin 30
   * - setup on the global routes
     - +25.92
     - +14.58
     - +25.92
     - +85.19
     - +47.45
   * - final setup, hold
     - +41.52, +8.44
     - +27.54, +9.56
     - +42.53, +9.78
     - +109.44, +9.50
     - +68.76, +10.01
   * - ``fetch_valid``, ``range``
     - +66.9, +56.8
     - +27.5, +31.5
     - +66.5, +57.1
     - over +100
     - +82.9, +68.8
   * - hold buffers, SLVT share
     - 3,649, 3.11%
     - 3,673, 3.30%
     - 3,847, 3.10%
     - 3,674, 5.10%
     - 3,681, 3.54%

Either of two changes would have kept the setup with the 11 ps margin. The margin was derived for the layout
tool's optimism on the global routes, which only the route stage's hold repair reads, and applied there alone
(trial A) it keeps run 38's setup and reads 0.2 ps more hold than run 39, for 198 more hold buffers than
run 38. A setup margin on the route stage's setup repair stops its last step short of the slack (trial C,
30 ps). Leaving the last step out (trial B) keeps the most, but also keeps 1,884 SLVT cells that it would have
swapped back. Moving the hold buffers, the capture clocks or the macros' lead would not have helped, because
none of them changed. The released compact stays as it is, since run 39 passes. The trials were routed in
detail with no router markers, but they were not signed off and their power was not read. No other placement
was tried, so how often the sizing ends this far apart is not known.

Sign-off
--------

``signoff run signoff/evaporite_compact.toml --record`` gave SIGNOFF PASS on run 38 (at ``8e26be7``, 28
checks) and on run 39 (at ``4dcccfc``, 28 checks, 35 minutes at 8 threads), whose figures are recorded in
``runs/signoff.csv``. The release run of release 1.2 (run 50) rebuilt run 39.

.. list-table:: A0 against the compact
   :header-rows: 1

   * - Figure
     - A0 (run 17, release run 26)
     - Compact (run 39)
   * - die
     - 238.788 x 151.200 um, 36,104.7 um2
     - 227.880 x 142.560 um, 32,486.6 um2
   * - starting utilization (scan netlist over free core)
     - 53.8%
     - 61.9%
   * - lane budget at the floorplan, lanes at placement
     - 62.3 to 63.0%, 65.3 to 67.9%
     - 71.6%, 79.0 to 84.6%
   * - overflow at placement, on the global route
     - 270, 44
     - 3,242, 294
   * - routed wire length
     - 795,487 um
     - 786,867 um
   * - design area, final utilization
     - 22,789 um2, 66%
     - 23,703 um2, 77%
   * - setup at SS, hold at FF (sign-off)
     - +55.5 ps, +6.7 ps (5 ps of uncertainty)
     - +27.5 ps, +9.6 ps (10 ps)
   * - worst data slew (sign-off)
     - 116.4 ps (limit 160)
     - 81.7 ps (limit 110)
   * - drop VDD, VSS (sign-off)
     - 2.45%, 2.74%
     - 2.10%, 2.88%
   * - power on the workload
     - 128.58 mW
     - 128.69 mW
   * - ``clk`` skew and insertion at SS
     - 42.8 ps, 305.2 ps
     - 49.2 ps, 292.0 ps

Release 1.2
-----------

The release run (run 50, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``67d5764`` with
8 threads) built the four levels side by side, each with its views and own checks, and then signed them
off one after the other, in 3 h 29 min. It rebuilt the DEFs of A0 (``87d088b5...``), B0 (``941b4d0b...``)
and the grade (``5f31d7d0...``) as in release 1.1 and the compact's as in run 39 (``b808de82...``), byte
for byte. Sign-off's summary lines::

   SIGNOFF PASS evaporite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS evaporite-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS evaporite-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS evaporite-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The compact's record check passed 19 of 19 items against run 39's recorded figures; its sign-off took
31 minutes, the ``ir`` check last at 1,858 s. Its own checks inside the run::

   PASS slvt_share: 3444 of 104383 standard cells are SLVT (3.30%, limit 28%); macros, taps, fill and decap left out
   PASS hold_buffers: 3673 hold buffers take 308.6 of 17646.6 um2 of standard cells (1.75%, limit under 10%)
   PASS clock_targets: 2 clocks reported at both corners, 0 faults in the clock report, 0 figures over their limits
   PASS scan_shift: 16 chains shift 1696 pattern bits after exactly their length
   PASS four_state: no control output unknown after reset, 20 of 20 packets out
   views check build/compact/views/compact: PASS, 0 failures
