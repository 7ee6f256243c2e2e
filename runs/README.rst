Layout runs
===========

Each run that decided something has a record beside this file. Every run was made between 2026-12-19
and 2026-12-22, and its figures were read as follows:

* Runs 1 to 17 give the layout tool's own figures, with both corners in one session.
* Runs 18 and 19 are ECOs on run 17's database, and give the ECO's own timing at 10 ps of hold
  uncertainty.
* Runs 20 to 22 time or sign off databases that earlier runs made, and give sign-off's reading,
  the worst over both modes, with DRC from the kit's deck.
* Runs 23 and 24 are layouts of the 900 MHz grade (*900 MHz speed grade*), and give the final timing
  as sign-off reads it (``make grade-final-timing``), at 10 ps of hold uncertainty.
* Run 25 rebuilt A0 and B0 to compare them with release 1.0.
* Run 26 is the release run of release 1.1, and gives sign-off's reading of all three layouts
  (row G is the 900 MHz grade). Row 23 IR is sign-off's power and drop checks alone on run 23's
  database, with the workload at the grade's clock.
* Runs 27 to 29 check other runs' databases: run 18's B0 rebuilt for the B0 readiness check, and the
  hand-off views of release 1.0's A0 and B0 and of the grade's run 24 (*Hand-off views of A0 and B0*).
* Runs 30 to 39 are layouts of the compact derivative (*Compact derivative*). Placement runs give the
  layout tool's figures; final runs give final timing as sign-off reads it, at 10 ps of hold uncertainty,
  and their overflow is the route stage's global route after its repair.
* Run 40 rebuilt A0, B0 and the grade with the compact's scripts, to compare them with release 1.1.
* Run 41 rebuilt the hand-off views of release 1.1's A0, B0 and grade with constraints on the clock ports
  and models over input transition and load (*Hand-off views of A0 and B0*).
* Runs 42 to 45 are the compact's own checks, views and early sign-off on run 39's database.
* Runs 46 to 49 read release 1.1's databases (run 26) again: the drop estimate and trial in OpenROAD,
  the layout tool's hold against final timing, the grade's clock-tree trials, and the B0 readiness check
  with the stepping as an argument and the layout picture.
* Run 50 is the release run of release 1.2, and gives sign-off's reading of all four layouts (row C is
  the compact derivative).
* Runs 51 to 54 time the hand-off views in a small top against the flat block: run 51 on run 50's
  views of all four steppings, run 52 the views check with that comparison, and its fault, on the
  compact's run 39 (*Hand-off views of A0 and B0*, section "Views in a top"). Runs 53 and 54, the
  first trial and the early-load trial on the compact's views, were made before run 51 while run 50
  was building; they are numbered after it because the table was already written up to 52.
* Run 55 is the B1 stepping, an ECO on release 1.2's B0 database (*B1 stepping*), and gives sign-off's
  reading; run 56 is B1's own checks and their faults on it.
* Run 57 rebuilt the compact's run 38 and replayed the route stage of runs 38 and 39 from their
  clock-tree databases (*Compact derivative*, section "Setup lost in run 39"), in final timing.
* Run 58 wrote the hand-off views of every level again with early input capacitance and timed them in
  a small top with three drivers (*Hand-off views of A0 and B0*, section "Early capacitance of the
  inputs").
* Run 59 is CI on a clean clone with B1's bench in it, beside run 58; runs 61 and 62 are CI alone on the
  machine, run 62 with the compact's placement and early sign-off added.
* Run 60 wrote and checked the views of A0, B0 and B1 in the main build with the committed scripts.
* Run 63 is the release run of release 1.3, and gives sign-off's reading of all five layouts (row B1 is
  the B1 stepping). Run 64 is CI on a clean clone, beside run 63's own checks.
* Run 65 laid out C0 and laid the grade and the compact out again from the repaired RTL, in the main
  build, and gives final timing as sign-off reads it; run 66 is ``make signoff`` of those three levels
  on a clean checkout and gives sign-off's reading (rows C0, G and C). Run 67 is CI beside run 66, and
  run 68 CI alone on the commit that added run 66's records. Run 69 is the bench's new checks on the
  RTL before and after the repairs.
* Run 70 is the second bench (*Evaporite-ARE verification*, section "Second bench: statistics after a
  core reset") on the RTL and C0's RTL, and on scratch copies of both with the parser's format-error
  pulse left out of its reset. Run 71 is CI alone on a clean clone of the commit that added the
  second bench's records. Run 72 is the second bench with its no-reference and waiting-load sweeps
  on the RTL and C0's RTL, and on clones of both with the parser's no-reference pulse or one of
  the loader's end-of-load pulses (``stat_load_error``, ``finish_q``) left out of its reset; a sweep
  over the last beat of a streaming 8-beat load, tried first, missed both loader faults. Run 73 is
  CI alone on a clean clone of the commit that added run 72's records.

Setup is read at SS and hold at FF, both with the flow's constraints (``constraints/flow.sdc``, scan
enable free). Placement runs time ideal clocks and repair setup only, so they have no hold figure.
Final runs are timed on extracted wires, and routes stopped before that on the global routes (GR).
Overflow is that of the global route (at placement a trial route that is not kept), in tracks at a
25% layer adjustment. Area is the design area that the layout tool reports, cells and macros
together. Sign-off reads run 17 at +55.5 ps of setup and +6.7 ps of hold, and ``make final-timing``
now reads it the same way (*Final timing as sign-off reads it*).

The runs were made on these commits. Runs 1 to 14 also had uncommitted changes in the working
tree, namely the flow changes that their record describes and, in runs 1 to 11, the parser RTL that
synthesis read.

=========  ==========================  ==========================================================
Runs       Commit                      Notes
=========  ==========================  ==========================================================
1 to 11    ``7fd6982``
12 to 14   ``68f856c`` or ``6c184b4``  ``6c184b4`` changed only the bench and the cases
15         ``4abc748``                 the flow of run 14 as committed, with no change
16         ``0bcc5de``                 no uncommitted change
17         ``31d59eb``                 the grid settings of its record, committed after the run
18         ``b4a0b84``                 ECO on run 17's database
19         ``25a24c6``                 ECO on run 17's database
20         ``d19e519``                 ``make final-timing`` on run 17's database
21         ``501ec1d``                 ``make signoff SIGNOFF_FLAGS=--record`` on a clean
                                       checkout, both sign-offs side by side
22         ``a8c356d``                 ``make signoff SIGNOFF_FLAGS=--release`` on a clean
                                       checkout, the sign-offs one after the other
23         ``c8fc1fa``                 the grade's first layout, then its sign-off with ``--record``
                                       and the power and drop checks on it with the workload
                                       change committed as ``af48359``
24         ``03f5fde``                 the grade on A0's outline, then its sign-off with ``--record``
25         ``f8b409c``                 ``make gds b0-gds`` from an empty build folder, 8 threads
26         ``2c5465d``                 ``make signoff SIGNOFF_FLAGS=--release`` on a clean
                                       checkout, A0, B0 and the grade one after the other
27         ``b4a0b84``                 run 18's ECO rebuilt on run 17's database; the B0
                                       readiness check of ``963103e`` run on it
28         ``2c5465d``                 ``make views views-check`` on release 1.0's databases,
                                       with the views scripts then uncommitted
29         ``2c5465d``                 ``make grade-views grade-views-check`` on run 24
30 to 37   ``1813056``                 the compact's scripts uncommitted; run 37's scripts were
                                       then committed as ``d46d722``
38         ``8e26be7``                 ``make compact-gds``, then its sign-off with ``--record``
39         ``4dcccfc``                 ``make compact-gds``, then its sign-off with ``--record``
40         ``4dcccfc``                 ``make gds b0-gds grade-gds`` on run 26's and later builds,
                                       8 threads
41         ``1813056``                 ``make views views-check grade-views grade-views-check`` on a
                                       copy of run 26's build, with the views scripts then
                                       uncommitted, 4 threads
42         ``4dcccfc``                 ``make compact-check-faults compact-hold-compare
                                       compact-clock-sinks``, the last two targets then
                                       uncommitted and committed as ``7c41fb1``
43         ``4dcccfc``                 ``make compact-views compact-views-check``, the views
                                       scripts then uncommitted and committed as ``d09da73``;
                                       the views' two faults on the compact at ``faff87a``
44         ``7c41fb1``                 ``make compact-targets``
45         ``e5a584c``                 ``make compact-check_floorplan compact-early``, timed beside
                                       a CI run
46         ``1813056``                 drop estimate and trial in OpenROAD on run 26's A0 and
                                       grade placements, the scripts then uncommitted and
                                       committed as ``4dcccfc``
47         ``1813056``                 the layout tool's hold lists on run 26's A0, B0 and grade,
                                       compared with final timing by the script committed as
                                       ``scripts/hold_compare.py`` in ``7c41fb1``; the grade's
                                       11 ps trial from its released placement
48         ``1813056``                 clock-tree trials from the grade's released placement
                                       through the final stage, with trial copies of
                                       ``flow/cts.tcl`` that were not committed, 4 threads
49         ``1813056``                 ``make b0-readiness b0-checks picture`` on a copy of run 26's
                                       A0 and B0, the scripts then uncommitted and committed as
                                       ``6131789``
50         ``67d5764``                 ``make signoff SIGNOFF_FLAGS=--release`` on a clean
                                       checkout, the four levels built side by side, then A0, B0,
                                       the grade and the compact signed off one after the other
51         ``7af143d``                 the views-in-a-top sessions and comparison of ``make
                                       views-check``, run by hand on run 50's views of A0, B0, the
                                       grade and the compact, 4 sessions side by side
52         ``7af143d``                 ``make compact-views-check compact-fault-view_hold`` on
                                       the compact's run 39, 4 threads, 2 sessions side by side
53         ``67d5764``                 the top's first trial on the compact's run-39 views, with
                                       ``flow/views_top.*`` then uncommitted (committed, with the
                                       port nets' parasitics added, as ``7af143d``)
54         ``67d5764``                 models of the compact's run 39 written with an early
                                       capacitance range of the pins alone, a change of
                                       ``flow/views_model.tcl`` that was tried uncommitted and
                                       dropped; the top timed with them
55         ``63707a5``, ``dbf2bd4``    ``make b1-gds b1-design`` in the main build with the
                                       session of ``63707a5``, then ``signoff run
                                       signoff/evaporite_b1.toml --record`` at ``dbf2bd4``,
                                       8 threads
56         ``4828d89``                 ``make b1-checks b1-check-faults`` on run 55, 4 threads
57         ``8e26be7``, ``4dcccfc``    ``make compact-gds`` from a clean clone of ``8e26be7``, 4
                                       threads, and route-stage replays with trial copies of the
                                       repair, 1 thread; recorded as ``ff56ce1``
58         ``eaa6288``                 ``make views views-check`` and the view faults in a scratch
                                       copy of run 50's build and of run 55's B1, with the scripts
                                       then uncommitted and committed as ``eaa6288``, 4 threads
59         ``f99cd2e``                 ``.ci/run`` on a clean clone with an empty HOME and PATH
                                       alone, beside run 58
60         ``eaa6288``                 ``make views views-check`` in the main build on A0, B0 and
                                       run 55's B1, 4 sessions side by side
61         ``bb65333``                 ``.ci/run`` on a clean clone with an empty HOME and PATH
                                       alone, nothing else running
62         ``a7dd0b0``                 ``.ci/run`` on a clean clone with an empty HOME and PATH
                                       alone, nothing else running
63         ``c188c73``                 ``make signoff SIGNOFF_FLAGS=--release`` on a clean
                                       checkout, 8 threads, the levels built side by side, then
                                       A0, B0, B1, the grade and the compact signed off in turn
64         ``b6bb1e8``                 ``.ci/run`` on a clean clone with an empty HOME and PATH
                                       alone, beside run 63's own checks
65         ``9a0f8e8``                 ``make c0-gds`` (8 threads), ``grade-gds`` and
                                       ``compact-gds`` (4 threads each) side by side, then their
                                       views, own checks and a trial sign-off of C0, with C0's
                                       level files then uncommitted and committed as ``a8d60e5``
66         ``a8d60e5``                 ``make signoff SIGNOFF_FLAGS=--record`` on a clean
                                       checkout, 8 threads, the levels built side by side, then
                                       C0, the grade and the compact signed off in turn
67         ``a8d60e5``                 ``.ci/run`` on a clean clone with an empty HOME and PATH
                                       alone, beside run 66's layouts
68         ``022ef5e``                 ``.ci/run`` on a clean clone with an empty HOME and PATH
                                       alone, nothing else running
69         ``024e457``, ``8d85ea8``    the sign-off command's bench check (``--only
                                       lock,design,bench``) on A0's and B1's RTL before the
                                       repairs, and with the repairs of ``9a0f8e8``, with the new
                                       bench then uncommitted and committed as ``8d85ea8``
70         ``512dba7``                 the second bench in the simulator on the RTL, C0's RTL and
                                       the synthesized netlist, ``make bench`` and ``make
                                       c0-bench`` (8 threads), and both on scratch copies with the
                                       format-error pulse's reset removed
71         ``b5389c3``                 ``.ci/run`` on a clean clone with an empty HOME and PATH
                                       alone, nothing else running
72         ``46a1c58``                 the second bench in the simulator on the RTL, C0's RTL and
                                       the synthesized netlist, ``make bench`` and ``make
                                       c0-bench`` (8 threads), and both on clones with one of
                                       three pulse resets removed (7 threads)
73         ``c89dfd7``                 ``.ci/run`` on a clean clone with an empty HOME and PATH
                                       alone, nothing else running
=========  ==========================  ==========================================================

In run 21 the kernel killed A0's sign-off for memory after its crossings check, and B0's passed and
gave the recorded figures. Run 22 is the release run. It rebuilt run 17 and run 19's B0 byte for
byte and passed both, with every own check and the views' read-back. Run 25 rebuilt A0 and B0 after
the scripts' comments, file heads and make rules were tidied and the grade was added. Both DEFs equal
release 1.0's byte for byte. The GDS files differ only in the 284 date records that KLayout then wrote,
and the stream is now written without dates. Run 26, the release run of release 1.1, rebuilt A0's and
B0's DEF byte for byte again, gave the same GDS files as run 25, and rebuilt run 24's DEF for the grade.
While its sign-offs ran, ``make views-check`` and ``make grade-views-check`` were started beside it in
the same build folder, at the same commit, so that its own checks found the views' checks made. The
sign-off command and every other own check ran inside the release run.

Run 63, the release run of release 1.3, rebuilt every DEF byte for byte: A0 (``87d088b5...``), B0
(``941b4d0b...``), the grade (``5f31d7d0...``) and the compact (``b808de82...``) as in release 1.2, and B1
(``9f1b3ae2...``) as in run 55. Every check ran inside it. Its own checks passed on all five levels but
for the views' comparison in a small top, which failed on every level as in runs 58 and 60 (376 port slacks on each of A0, B0 and B1, 240 on the grade, 160 on the compact).
The run timed A0, B0 and B1 twice and built their views twice: ``make views`` starts a make of its own
with no prerequisites, which under the run's parallel jobs ran beside the layout and ECO targets in the
same build folder, so that each stepping's final timing was made twice; the parasitics file carries its
date, so the views' inputs had changed and the views were made again in the checks. The checks read the second pass. The whole run took 7 h 30 min.

Run 66 rebuilt run 65's DEFs byte for byte, C0 (``5c0daf79...``), the grade (``395f7315...``) and the
compact (``25563985...``), though run 65 had laid the grade and the compact out at 4 threads. Every check
ran inside it. Its own checks passed on all three levels but for the views' comparison in a small top
(174, 151 and 99 port slacks), and each level's views were made once, after its layout.

The hand-off views of run 17 and of the B0 ECO have their own record (*Hand-off views of A0 and B0*).

=====  ===========  =========  ==========  ========  ==========  =========  ========  =========  =============================
Run    Record       Stage      WNS (ps)    TNS (ps)  Hold (ps)   Overflow   DRC       Area um2   What changed
=====  ===========  =========  ==========  ========  ==========  =========  ========  =========  =============================
1      01           place      +66.7       0         --          4,619      --        22,736     current RTL, flow as committed
2      01           place      +75.6       0         --          120        --        22,366     scan enable tree, narrow west strip, lanes take more of the band
3      02           cts        +3.2        0         +8.5        --         --        24,366     first tree; 15,778 hold buffers
4      02           cts        +2.3        0         +9.6        --         --        23,553     chains in leaf order, leaf clusters of 16
5      02           cts        +3.3        0         +10.0       --         --        23,458     macro buffers timed on trial; some left their region
6      02           cts        +3.7        0         +10.1       --         --        23,395     macro buffers kept in their regions; leads near 0
7      02           cts        -1.4        -2.3      +10.1       --         --        23,490     macro buffers ranked again by their timed delay
8      02           cts        +3.5        0         +10.0       --         --        23,228     scan_en to ring_clk given eight periods; placement -153.6
9      03           route      +2.2 (GR)   0         +11.4 (GR)  376        18        --         first route; abutted context macros 10 nm apart
10     03           cts        +1.7        0         +10.0       3,126      --        23,987     macros abut; placement repairs in a loop; tree behind fences, stopped
11     03           final      +22.5       0         +8.5        119        0         22,875     regions removed before the tree
12     04           final      +56.6       0         +10.9       98         0         22,969     ports buffered, clock gates on scan_en, full ``make gds``
13     05           final      +37.9       0         +11.2       126        0         23,045     slew repaired to 88 ps on the global routes
14     05           final      +20.8       0         +11.4       54         0         22,950     macro clock buffers kept off loaded trunks
15     05           final      +20.8       0         +11.4       54         0         22,950     run 14 again with the committed flow: the same DEF at every stage
16     06           final      +18.3       0         +11.35      116        0         22,968     scan reorder rewires only the scan output's own path
17     07           final      +42.3       0         +11.89      44         0         22,789     M5 to M7 power straps for the drop at the context macros
18     08           b0 ECO     +41.6       0         +7.20       --         0         --         B0 ECO on run 17, hold at 10 ps of uncertainty
19     08, 09       b0 ECO     +41.6       0         +9.19       --         0         --         slew read with test_mode free, hold repaired to 7 ps
20     09           timing     +55.45      0         +6.72       --         --        --         run 17 timed as sign-off reads it (OpenRCX, one corner a session)
21 A0  08           sign-off   --          --        --          --         --        --         A0 and B0 side by side: A0's run killed for memory
21 B0  08           sign-off   +54.8       0         +9.2        --         0         --         B0 of run 19: SIGNOFF PASS, figures recorded
22 A0  08, 09, 10   sign-off   +55.5       0         +6.7        --         0         --         release 1.0, make signoff from a clean checkout: SIGNOFF PASS
22 B0  08, 09, 10   sign-off   +54.8       0         +9.2        --         0         --         release 1.0, same run: SIGNOFF PASS
23     11           final      +29.16      0         +7.49       358        0         23,519     900 MHz grade on the frozen RTL; sign-off failed the outline goal and power
23 IR  11           sign-off   --          --        --          --         --        --         power and drop on run 23 at 900 MHz: 2.63% VDD, 2.91% VSS
24     11           final      +43.60      0         +7.05       418        0         23,499     900 MHz grade on A0's outline: SIGNOFF PASS, figures recorded
25     --           final      --          --        --          --         --        --         A0 and B0 rebuilt: DEFs equal release 1.0's byte for byte
26 A0  08, 09, 10   sign-off   +55.5       0         +6.7        --         0         --         release 1.1: SIGNOFF PASS, A0 as in release 1.0
26 B0  08, 09, 10   sign-off   +54.8       0         +9.2        --         0         --         release 1.1, same run: SIGNOFF PASS
26 G   10, 11       sign-off   +43.6       0         +7.0        --         0         --         release 1.1, same run: SIGNOFF PASS, run 24 rebuilt
27     08           b0 ECO     --          --        --          --         0         --         run 18 rebuilt byte for byte; B0 readiness fails at load_slew42575/A
28     10           views      --          --        --          --         --        --         A0 and B0 views from final timing: 168 arcs within 0.01 ps
29     10           views      --          --        --          --         --        --         grade views of run 24: 168 arcs within 0.01 ps
30     12           floorplan  --          --        --          --         --        --         compact outline with A0's regions: lanes at 73.6 to 75.4%
31     12           place      --          --        --          --         --        --         own regions, merge fenced: too few rows outside the regions, then legalization short
32     12           place      +77.3       0         --          3,251      --        --         merge and hub free: M6 over the wall of lanes 1 and 2 and the west bank
33     12           place      +59.4       0         --          7,471      --        --         passages around the banks freed, lanes to the banks at 71.6%
34     12           place      +34.1       0         --          1,592      --        --         south macro row staggered by half a lane pitch
35     12           place      +38.6       0         --          1,316      --        --         pockets between banks and walls blocked
36     12           place      +58.5       0         --          1,929      --        --         hub keeps its channel between the banks
37     12           final      +41.70      0         +7.50       109        0         23,494     repair from a legal placement; sign-off failed the wells check
38     12           final      +41.52      0         +8.44       287        0         23,719     taps in every row piece: SIGNOFF PASS
39     12           final      +27.54      0         +9.56       294        0         23,703     hold repaired 11 ps over the uncertainty: SIGNOFF PASS, figures recorded
40     --           final      --          --        --          --         --        --         A0, B0 and the grade rebuilt with the compact's scripts
41     10           views      --          --        --          --         --        --         views rebuilt on release 1.1's databases: flat within 0.001 ps, model arcs within 1.18 ps
42     12, 09       checks     --          --        --          --         --        --         compact faults 10 of 10 caught; hold optimism +1.79 ps routed, +2.92 ps on global routes; clk skew 49.0 ps
43     10, 12       views      --          --        --          --         --        --         compact views: flat within 0.001 ps, 1,072 arcs within 0.91 ps; both view faults caught
44     12           checks     --          --        --          --         --        --         compact target checks: SLVT 3.30%, hold buffers 1.75%, clk skew 49.2 ps, chains shift, four-state clean
45     12           early      --          --        --          --         --        --         compact floorplan check and early sign-off: pass, 4.2 minutes, too long to add to CI
46     12           drop       --          --        --          --         --        --         corrected estimate A0 2.50/2.78%, grade 2.66/3.05%; trial A0 2.22/2.43%, grade 2.35/2.57%
47     09           hold       --          --        --          --         --        --         layout tool up to 10.16 ps optimistic on global routes: margin of the aged levels 11 ps
48     11           cts        +55.91      0         +6.83       --         --        --         grade trunk step: skew 51.1 ps against 54.8 ps; not applied to the released grade
49     --           checks     --          --        --          --         --        --         B0 readiness by CHECK_STEPPING passes on A0 and B0, fails with the wrong stepping; layout picture
50 A0  08, 09, 10   sign-off   +55.5       0         +6.7        --         0         --         release 1.2: SIGNOFF PASS, A0 as in release 1.1
50 B0  08, 09, 10   sign-off   +54.8       0         +9.2        --         0         --         release 1.2, same run: SIGNOFF PASS
50 G   10, 11       sign-off   +43.6       0         +7.0        --         0         --         release 1.2, same run: SIGNOFF PASS
50 C   10, 12       sign-off   +27.5       0         +9.6        --         0         --         release 1.2, same run: SIGNOFF PASS, run 39 rebuilt
51     10           views      --          --        --          --         --        --         models in a top against the flat block: hold up to 2.99 (A0, B0), 6.85 (grade), 6.52 ps (compact) better
52     10           views      --          --        --          --         --        --         compact views check with the top comparison: pass; the view_hold fault caught
53     10           views      --          --        --          --         --        --         first top trial: port nets unannotated flat, outputs 11 ps and inputs up to 57 ps apart
54     10           views      --          --        --          --         --        --         early load of the pins alone: hold up to 59 ps pessimistic at SS; not kept
55     13           sign-off   +44.6       0         +9.2        --         0         --         B1 ECO on B0: 97 patch cells, 39 removed, 488 spares; SIGNOFF PASS, figures recorded
56     13           checks     --          --        --          --         --        --         B1 own checks pass: 180 cells changed without spares, none moved; 9 of 9 faults caught
57     12           final      +42.53      0         +9.78       --         0         --         compact: 11 ps hold margin at the route stage only keeps run 38's setup (trial A)
58     10           views      --          --        --          --         --        --         early input capacitance: inputs within 0.08 ps on a long wire; outputs into it up to 2.31 ps better
59     --           CI         --          --        --          --         --        --         two streams with B1's bench: 842 s beside run 58
60     10           views      --          --        --          --         --        --         A0, B0, B1 views check pass (arcs within 0.53 ps); top comparison fails on 376 output slacks each
61     --           CI         --          --        --          --         --        --         three streams with B1's bench and the lock check: 352 s alone on the machine
62     --           CI         --          --        --          --         --        --         four streams, the compact's placement and early sign-off added: 342 s alone
63 A0  08, 09, 10   sign-off   +55.5       0         +6.7        --         0         --         release 1.3: SIGNOFF PASS, A0 as in release 1.2
63 B0  08, 09, 10   sign-off   +54.8       0         +9.2        --         0         --         release 1.3, same run: SIGNOFF PASS
63 B1  13, 10       sign-off   +44.6       0         +9.2        --         0         --         release 1.3, same run: SIGNOFF PASS, run 55 rebuilt
63 G   10, 11       sign-off   +43.6       0         +7.0        --         0         --         release 1.3, same run: SIGNOFF PASS
63 C   10, 12       sign-off   +27.5       0         +9.6        --         0         --         release 1.3, same run: SIGNOFF PASS; views' top comparison fails on every level
64     --           CI         --          --        --          --         --        --         four streams with the package step: 1,029 s beside run 63's checks
65 C0  14           final      +39.47      0         +7.60       17         0         23,444     C0: B1's RTL with the three repairs, laid out afresh with B0's targets
65 G   14           final      +36.94      0         +7.61       157        0         23,521     grade laid out again from the repaired RTL
65 C   14           final      +28.31      0         +9.30       568        0         23,807     compact laid out again from the repaired RTL
66 C0  14           sign-off   +39.5       0         +7.6        --         0         --         make signoff --record: SIGNOFF PASS, run 65 rebuilt; views' top comparison fails
66 G   14           sign-off   +36.9       0         +7.6        --         0         --         same run: SIGNOFF PASS, run 65 rebuilt; views' top comparison fails
66 C   14           sign-off   +28.3       0         +9.3        --         0         --         same run: SIGNOFF PASS, run 65 rebuilt; views' top comparison fails
67     --           CI         --          --        --          --         --        --         four streams with C0 in place of A0: 852 s beside run 66
68     --           CI         --          --        --          --         --        --         the same streams with the pending rows and records: 499 s alone
69     14           bench      --          --        --          --         --        --         new checks fail before the repairs (13 of 16 items, A0 and B1), pass after (16 of 16)
70     --           bench      --          --        --          --         --        --         second bench passes on the RTL and C0's; without the format-error pulse's reset, coverage and mutants fail
71     --           CI         --          --        --          --         --        --         the same four streams with the second bench: 423 s alone
72     --           bench      --          --        --          --         --        --         second bench with three sweeps passes on the RTL and C0's; without any one of three more pulse resets, coverage and mutants fail
73     --           CI         --          --        --          --         --        --         the same four streams with the three sweeps: 456 s alone
=====  ===========  =========  ==========  ========  ==========  =========  ========  =========  =============================
