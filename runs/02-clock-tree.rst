Clock tree: hold buffers, scan order and the macros' early clock
=================================================================

Runs 3 to 8 in the table of runs, on the placement settings of run 2. The clock stage builds the trees
of ``clk`` and ``ring_clk`` at the slow corner with clock wires estimated on M5, hangs the macros
on the register tree, reads the constraints again with propagated clocks, repairs setup at SS and
then hold at FF with 10 ps over the 5 ps of hold uncertainty.

Hold buffers
------------

Run 3 inserted 15,548 hold buffers for 9,255 endpoints, and the design area grew by 2,000 um2
(from 65% to 71%). The worst hold paths before repair were shift steps::

   Found 9255 endpoints with hold violations.
   0 | ... | -127.034 | -120192.268 | g_lane[0].u_lane.u_record_buffer.g_entry[6].stored[73]$_DFF_P_/SI

We rebuilt the tree alone in scratch sessions and counted the scan inputs that missed the 10 ps
margin. Every one of the 5,599 was a step between two flops on different leaf nets, none a step
within one leaf. The chains had been stitched along a Hilbert path before the tree existed, so
they crossed leaf clusters all the time, and the tree's skew (118 ps at SS) landed on those steps.

The flow now orders each chain by leaf net once the tree is built: runs of one clock keep their
place in the chain, and within a run the leaf nets follow one another by place, their flops too.
Chains keep their flops, ends and lengths, and ``check_floorplan`` still passes them. Buffers that
only drove the old shift connections (77 hold buffers from placement) are removed. Leaf clusters
of at most 16 sinks and 20 um also lowered the slew at the registers (160 ps to 61 ps) and the
skew.

===============================  =====================  =====================
Scratch tree at SS and FF        default clusters       16 sinks, 20 um,
                                                        chains by leaf
===============================  =====================  =====================
clk latency at SS                285 to 471 ps          313 to 431 ps
Largest slew at a register       169 ps                 61 ps
Scan inputs under 10 ps hold     5,994                  584
Data inputs under 10 ps hold     1,477                  1,120
===============================  =====================  =====================

The tool's own bound on skew was also tried (70 ps, and 40 ps in run 3). It made the tree no
better (178 ps), and it is an option that OpenROAD lacks, so the flow does without it.

Macro clocks
------------

The macros' clock pins leave the net before the tree is built and each macro then gets a
``BUFx12f`` in front of its pins, hung on a plain (ungated, uninverted) net of the ``clk`` tree.
The aim is to clock each macro 50 ps at SS before the mean of its own lane's registers (the hub's
for the banks), as the specification's loop budget assumes. Three versions were needed.

* Run 3 hung every new buffer on the root first to time its delay. That loaded the root with 18
  long wires, every arrival moved, and a buffer could end up driving its own input.
* Runs 4 and 5 picked the net by the arrival at its nearest sink plus an assumed 20 ps for the
  buffer, then tried the best eight by timing. Leads ranged from -127 to +72 ps, for two reasons:
  the buffer and the macro pins take 60 to 75 ps at SS, not 20, and a buffer placed in the pin
  halo is outside every region, so legalization moved some of them 40 um away.
* Run 6 placed the buffers past the halo, inside the region of the macro's unit, and adopted them
  there. Run 7 also ranks the nets a second time with the delay as timed on the best net of the
  first round. Leads are now 28 to 59 ps at SS and 5 to 39 ps at FF.

Results
-------

===============================  ==========  ==========  ==========  ==========  ==========
Figure                           Run 3       Run 4       Run 6       Run 7       Run 8
===============================  ==========  ==========  ==========  ==========  ==========
Setup WNS at SS                  +3.2 ps     +2.3 ps     +3.7 ps     -1.4 ps     +3.5 ps
Hold WNS at FF                   +8.5 ps     +9.6 ps     +10.1 ps    +10.1 ps    +10.0 ps
Hold buffers                     15,778      4,895       3,946       3,763       2,735
Design area                      24,366 um2  23,553 um2  23,395 um2  23,490 um2  23,228 um2
clk skew at SS (registers)       --          117 ps      115 ps      122 ps      106 ps
Macro lead at SS                 broken      -127..+62   -12..+13    +28..+59    +26..+57
Coder loop slack at SS           --          --          --          +76.0 ps    --
===============================  ==========  ==========  ==========  ==========  ==========

Run 7 missed setup by 1.4 ps on ``scan_en`` to the ring node's scan inputs. In the flow's
constraints ``scan_en`` had eight core periods by a multicycle path, but the bound on paths from
``clk`` to ``ring_clk`` (one core period) outranks a multicycle path, and ``scan_en`` is launched
on ``clk``. Run 8 gives that crossing the same eight periods with a more specific
``set_max_delay`` in the flow branch of the functional constraints.

What was left at this stage: the ``clk`` tree had 106 to 122 ps of skew at SS, the west (lanes 0
and 4, the parser) clocked about 40 ps after the middle, and the port registers reached 55 to
61 ps from the mean at SS, at the edge of the 5% of the period that sign-off allows them. The
record of the route gives the cause, the placement regions, and the cure. The fast
corner's Liberty for the RVT simple cells has no arc from A to Y for XNOR2 and XOR2 (STA-1122),
so those arcs are not timed at FF.
