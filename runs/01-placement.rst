Placement of the full RTL: scan enable tree and lane regions
=============================================================

Runs 1 and 2 in the table of runs. Both synthesize the current RTL (76,540 cells, 18,689 um2 with
the macros) and place it at the slow corner with ideal clocks.

What run 1 showed
-----------------

Setup was met with room (WNS +66.7 ps, the worst path in the byte stage of lane 7, the coder loop
at +83.4 ps), so timing was not the problem. The trial global route overflowed by 4,619 tracks on
3,340 gcell edges. The tightest area, (106.0, 119.7) to (108.3, 122.0) um, asked for 138% of what
detailed routing can fill, and 3.3% of the die was over 100%.

All of the overflow lay in the column from x = 100 to 120 um, where the west bank and the abutting
macro pairs of lanes 1 and 2 (south) and 5 and 6 (north) leave horizontal wires only M6 and the two
gaps above and below the bank. We traced the 400 nets named most often in that column back to
their drivers. A third of them were branches of the scan enable tree, which placement had built
while repairing slew: 4,509 buffers and inverters in 26 levels, many of them two-pin nets of 90 to
110 um. That tree alone was 103,000 um of the 799,000 um of signal wire (13%).

The lane regions were also over their budget, at 66.2 to 66.9% of their free area at the start and
68.4 to 70.7% after placement, while the west strip held its port registers at 5%.

Fixes
-----

* The scan enable tree is now built by the flow right after the chains are stitched. The buffers
  and inverters already on ``scan_en`` are removed, the loads are split by place into groups of at
  most 24, each group gets a buffer at its centre, and the buffers are grouped by 12 until one is
  left. Repair then only resizes it.
* The west strip went from 10 um to 4.32 um. The port registers need 72 um2, and the strip now
  holds them at 11%. The lane pitch follows from the outline as (core width - west strip -
  keep-out) / 4, which is now 50.004 um; ``check_floorplan`` compares the macros with that figure
  and prints it.
* The shared units in the middle band (parser, loader, merge strips) are sized at 62% in place of
  55%, and the lanes take what they leave. The outline keeps the 54% target.

Results
-------

===============================  ==============  ==============
Figure                           Run 1           Run 2
===============================  ==============  ==============
Setup WNS at SS (ideal clocks)   +66.7 ps        +75.6 ps
Coder loop slack                 +83.4 ps        +83.4 ps
Reference broadcast slack        +153.6 ps       +105.3 ps
Trial global route overflow      4,619 tracks    120 tracks
Die above 100% of capacity       3.3%            0.1%
Scan enable tree                 4,509 cells     2,408 cells
Scan enable wire (HPWL)          103,080 um      20,196 um
Signal wire (HPWL)               798,880 um      687,265 um
Lane regions at the start        66.2 to 66.9%   62.3 to 63.0%
Lane regions after placement     68.4 to 70.7%   65.6 to 67.5%
Design area                      22,736 um2      22,366 um2
Run time (floorplan and place)   2 min 50 s      2 min 0 s
===============================  ==============  ==============

In run 2 the paths of interest at SS were the coder loop (+83.4 ps), the reference broadcast from
the hub to lane 2 (+105.3 ps), the parser to the lanes (+112.4 ps), the bank address (+228 ps),
the context index (+423.5 ps) and the lanes to the packer (+368 ps). The broadcast lost 48 ps against run 1
but keeps a wide margin. The remaining 120 tracks of overflow are spread over M6, M4 and M2 at the placement's 25% layer adjustment.

The placement report still counts 14 levels in the scan enable tree, because repair adds buffers
on the long nets near its root. The merge strips end at 71% after placement, above the lanes, and
are worth watching if the packer grows.
