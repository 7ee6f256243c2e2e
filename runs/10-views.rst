Hand-off views of A0 and B0
===========================

``make views`` writes the views that the chip is built with, for A0 from the final database of
layout run 17 (``5_final.odb``) and for B0 from the database of the B0 ECO on it (``6_b0.odb``, run
19 in the table of runs). ``make views-check`` reads them back with the open tools and compares the
Liberty models with the block's own timing. Both were developed on commit ``53b5cd1`` against run 17
and run 18's B0, with 4 threads, and both ran again in the release 1.0 run (``make signoff`` on a
clean checkout of ``a8c356d``, 8 threads), where the checks passed on A0 and on run 19's B0. The
figures below are from the release run and name the database they came from.

The views of each stepping land in ``build/views/a0`` and ``build/views/b0``:

==========================================  ================================================  ======================
File                                        Contents                                          Written by
==========================================  ================================================  ======================
``evaporite.lef``                           abstract: pins, supply straps, obstructions       ``flow/views_lef.tcl``
``evaporite_ss.lib``, ``evaporite_ff.lib``  timing model at SS and at FF, func mode           ``flow/views.tcl``
``evaporite_slow.spef``, ``_fast.spef``     parasitics, from the session of the same corner   ``flow/views.tcl``
``evaporite.v``                             final netlist without fill and taps               ``flow/views.tcl``
``evaporite_func.sdc``, ``_shift.sdc``      constraints of each mode as read on the database  ``flow/views.tcl``
==========================================  ================================================  ======================

The netlists are byte for byte the ``5_final.v`` and ``6_b0.v`` of the two runs. The kit has one set
of extraction rules, so the slow and fast SPEF hold the same parasitics. Each comes from its own
extraction, and 182 lines differ between the two, in the sixth digit or in the order of a net's
nodes (of 97,470 nets).

The guard in ``interface.sdc`` changes no constraint that the flow or sign-off reads, but the
content stamps see a changed file, so the next ``make`` of a layout stage redoes A0 from synthesis.
It ran twice during development with 4 threads, about five minutes to ``make final`` each time, and
every stage's DEF, ``5_final.odb`` and ``5_final.v`` came out byte for byte as in run 17. The B0
ECO's stamp covered only B0's ``flow.sdc`` then, not the files that it sources; it now covers every
B0 constraint file. The B0 constraint patch carries the guard's lines as its context.

Abstract
--------

The abstract writer could not be used. By default it grows the database's own shapes, and because
the floorplan put obstructions over the keep-out on every layer, the whole keep-out came out blocked
on M1 to M9. With ``-bloat_occupied_layers`` it blocks the whole die on every layer, pins and
keep-out included. ``flow/views_lef.tcl`` therefore writes the LEF from the database itself. Each
signal pin keeps the shape it has in the database, on its edge. M1 to M7 are blocked over the die
less the north-east keep-out (206.628, 119.040 to 236.628, 149.040 um, the hard blockage of the
floorplan) and less each pin with the layer's spacing (0.024 um on M4 and M5) around it. VDD and VSS
are pins on the grid's M8 and M9 straps. The script stops if a pin or a strap reaches into the
keep-out. For both steppings::

   Abstract: VDD has 8 straps on M8
   Abstract: VDD has 12 straps on M9
   Abstract: 696 obstruction rectangles on M4
   Abstract: 47 obstruction rectangles on M5
   Abstract: 407 signal pins, keep-out 206.628 119.040 236.628 149.040 um left open

So 365 pins stand on M4 on the west and east edges and 42 on M5 on the south edge. The 2.16 um of
die margin north and east of the keep-out stays blocked on M1 to M7, although the database has no
shape there, so the chip reaches the monitor from above, on M8 and M9, which the block leaves free
over the keep-out.

Timing models
-------------

Each corner's model is written in a session that has read only that corner's Liberty, from
``func.sdc`` with the input driving cell left out (``interface.sdc`` skips it when the view script
sets ``::block_views``). The model holds setup and hold checks at every input and clock-to-output
arcs at every output, as tables over the clock's and the data's slew and over the load, and early
arcs beside the late ones. Setup arcs come out negative and hold arcs large because they count from
the clock at the block's pin, 200 to 300 ps ahead of the registers at SS.

The first comparison found the inputs exact and every clock-to-output arc off by the derate. The
model writer derates the checks but leaves the clock-to-output arcs as they are without derates: a
model written with derates of 2.0 and 0.5 had other checks but the same clock-to-output tables. The
late arcs were therefore 5% short and the early arcs 5% long, both in the direction that hides a
miss at the chip. ``flow/views.tcl`` now times each output with and without the derates and scales
that output's tables by the ratio, the late tables by the late ratio and the early ones by the early
ratio (680 tables at each corner). Model against block at SS on A0, in a trial before the scaling
step and in the final run:

========================================  ==============  =============
Rising output (A0 layout run 17 flow)     before scaling  after scaling
========================================  ==============  =============
``rec_tready`` clock to output, late      -25.04 ps       +0.11 ps
``rec_tready`` clock to output, early     +22.78 ps       -0.36 ps
``cod_tvalid`` clock to output, late      -23.81 ps       +0.46 ps
``cod_tvalid`` clock to output, early     +22.59 ps       -0.33 ps
``ring_out_data`` clock to output, late   -21.43 ps       +0.08 ps
``ring_out_data`` clock to output, early  +20.26 ps       -0.28 ps
========================================  ==============  =============

Two further points turned up. The model reads the same with and without the driving cell (a model
written from the constraints as committed differed in rounding only, at most 0.01 ps), because its
tables run over the slews rather than taking the driver's. The guard stays, so that the views don't
depend on the writer. And the written SDC names the slow library in ``set_driving_cell``, which sta
refused at FF (``library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found``); the script drops the
library name, as the source constraints have none.

OpenROAD's ``write_timing_model``, run on the DEF as a stand-in, wrote scalar checks without derates
and one arc for each output, and it took four minutes to read the DEF, so it was not used.

Comparison with the block
-------------------------

``flow/views_compare.tcl`` measures 21 ports, four to seven of each interface, in four ways: on the
database in the layout tool with the corner's Liberty and SPEF, and through the model alone in sta
with a top that holds only the block, each at SS and at FF. Both sides read ``func.sdc`` without the
driving cell and then set the clock uncertainty and the compared ports' budgets to 0, so that a
slack reads directly as the arc, at 0 slew on the ports and the constraints' 10 fF load. The model
side takes the derates off, since the model carries them. ``flow/views_compare.py`` fails on an arc
more than 2 ps off the block (``VIEWS_TOLERANCE_PS``), on a path that only one side has, on a port
list that differs, on an unread view and on an abstract that blocks the keep-out or leaves the die
open away from a pin.

All 168 arcs of each stepping (21 ports, four arcs, two corners) are within 0.50 ps. The checks
agree to the 0.01 ps of the reports; the clock-to-output arcs differ by the interpolation between
the model's load points around 10 fF. The worst edge of each arc, block timing with the model's
difference in brackets, in ps:

==================  ======================  ===============  ===============  =============  =============
Port                Arc                     A0 SS            A0 FF            B0 SS          B0 FF
                                            (layout run 17)  (layout run 17)  (run 19)       (run 19)
==================  ======================  ===============  ===============  =============  =============
``rec_tdata[0]``    setup                   -94.7 (+0.00)    -64.1 (+0.00)    -64.4 (+0.00)  -50.9 (+0.00)
``rec_tdata[0]``    hold                    205.7 (+0.00)    123.8 (+0.00)    192.3 (+0.00)  120.9 (+0.00)
``rec_tvalid``      setup                   -22.2 (+0.00)    -28.6 (+0.00)    5.0 (+0.00)    -16.2 (+0.00)
``rec_tvalid``      hold                    204.7 (+0.00)    123.9 (+0.00)    180.5 (+0.00)  112.9 (+0.00)
``rec_tready``      clock to output, late   528.1 (+0.11)    271.2 (+0.31)    528.0 (+0.11)  271.2 (+0.30)
``rec_tready``      clock to output, early  431.2 (-0.27)    227.7 (-0.03)    431.2 (-0.28)  227.7 (-0.03)
``ref_tdata[0]``    setup                   -102.8 (+0.00)   -68.9 (+0.00)    -63.0 (+0.00)  -52.3 (+0.00)
``ref_tdata[0]``    hold                    208.9 (+0.00)    124.5 (+0.00)    178.4 (+0.00)  112.0 (+0.00)
``ref_tready``      clock to output, late   532.8 (+0.50)    273.0 (+0.37)    533.7 (+0.50)  273.3 (+0.36)
``ref_tready``      clock to output, early  446.4 (-0.29)    232.0 (-0.05)    447.1 (-0.29)  232.4 (-0.05)
``cod_tready``      setup                   92.8 (+0.00)     30.8 (+0.00)     92.6 (+0.00)   30.7 (+0.00)
``cod_tready``      hold                    179.3 (+0.00)    112.4 (+0.00)    179.5 (+0.00)  112.5 (+0.00)
``cod_tdata[0]``    clock to output, late   480.5 (+0.41)    253.8 (+0.30)    480.6 (+0.40)  253.9 (+0.29)
``cod_tdata[0]``    clock to output, early  400.2 (-0.07)    216.1 (-0.16)    400.3 (-0.07)  216.2 (-0.16)
``cod_tvalid``      clock to output, late   509.3 (+0.46)    260.8 (+0.32)    509.5 (+0.47)  260.9 (+0.31)
``cod_tvalid``      clock to output, early  418.4 (-0.23)    221.1 (-0.12)    418.6 (-0.23)  221.2 (-0.11)
``ring_in_valid``   setup                   -25.5 (+0.00)    -25.5 (+0.00)    -0.2 (+0.00)   -12.9 (+0.01)
``ring_in_valid``   hold                    104.2 (+0.00)    64.8 (+0.00)     79.3 (+0.00)   53.4 (+0.00)
``ring_in_data``    setup                   -22.8 (+0.00)    -24.8 (+0.00)    4.5 (+0.01)    -9.6 (+0.00)
``ring_in_data``    hold                    101.2 (+0.00)    63.0 (+0.00)     67.1 (+0.00)   48.1 (+0.00)
``ring_out_valid``  clock to output, late   465.9 (+0.08)    231.9 (+0.24)    466.0 (+0.08)  231.9 (+0.25)
``ring_out_valid``  clock to output, early  387.7 (-0.05)    199.6 (-0.03)    387.7 (-0.06)  199.6 (-0.03)
==================  ======================  ===============  ===============  =============  =============

The FF models carry FF timing throughout, well below the SS figures, so neither corner took the
other's clock-to-output. B0's input arcs differ from A0's on the input paths that the ECO's hold
repair changed, every input of the table but ``cod_tready``.

Read-back
---------

openroad reads the LEF with the technology LEF and finds the macro with the die's size, the same 407
signal pins as the block and VDD and VSS as power and ground pins on M8 and M9; KLayout reads it and
finds nothing but the outline in the keep-out on any layer. sta reads each Liberty (in the
comparison) and, with the cells' Liberty, the netlist with the func constraints and each corner's
SPEF and the shift constraints with the slow SPEF. The 211 drivers without parasitics drive nets
that nothing loads (unused carry outputs and macro read bits), and no driver is partly annotated.
sta's slacks, with the driving cells that the mode constraints hold:

====================  ===========  =========  ===========  =========
Read-back in sta      A0 setup     A0 hold    B0 setup     B0 hold
====================  ===========  =========  ===========  =========
func, slow SPEF, SS   +43.84 ps    +26.87 ps  +43.78 ps    +24.17 ps
func, fast SPEF, FF   +361.63 ps   +11.89 ps  +356.14 ps   +9.19 ps
shift, slow SPEF, SS  +3941.49 ps  +26.87 ps  +3941.47 ps  +24.17 ps
====================  ===========  =========  ===========  =========

Hold at FF matches the layout tool's own reading of run 17 (+11.89 ps) and of the B0 ECO of run 19
(+9.19 ps), because the views' SPEF is the layout tool's extraction. These are the views' timing in
sta, not sign-off's, which reads A0's hold at +6.7 ps and B0's at +9.2 ps (*Final timing as
sign-off reads it*).

The check fails on a bad view
-----------------------------

We copied ``build/views/a0`` with its dates to ``build/views-fault/a0`` and ran ``make
views-check-a0 VIEWS_DIR=build/views-fault`` after each of two edits. With the first value of the
setup ``rise_constraint`` of ``rec_tdata[0]`` in ``evaporite_ss.lib`` moved from -96.45 to
-86.45 ps, only the model session ran again, and the check failed::

   168 arcs compared, largest difference 10.00 ps (tolerance 2.0 ps)
   FAIL ss: rec_tdata[0] setup rise model -86.45 ps, block -96.45 ps
   views check build/views-fault/a0: FAIL, 1 failures

With the Liberty restored and a rectangle of M3 obstruction (210, 120 to 220, 130 um) added to the
LEF, it failed with ``FAIL abstract: M3.OBS has shapes in the keep-out``.

Run times
---------

``make views`` took 1 minute 22 seconds to 1 minute 48 seconds in three runs for both steppings (ten
sessions one after another, each timing session 15 to 20 seconds). ``make views-check`` took 7 to 9
minutes, most of it in the six sta read-backs of the netlist and SPEF, 70 to 90 seconds each.

Not checked
-----------

* The SPEF views are the layout tool's extraction and the models come from its timing. Sign-off
  extracts with OpenRCX, and on run 17 the layout tool read hold up to 5.8 ps better than sign-off
  near the limit (*Final timing as sign-off reads it*). The views were not compared with sign-off's
  reading.

* Only the 21 compared ports were timed on both sides, at 0 slew and 10 fF. The scaling of the
  clock-to-output arcs covers all 170 outputs, the other table points are not compared, and the
  model's clock-tree latencies (``min_clock_tree_path``, ``max_clock_tree_path``) are as the writer
  gives them, without derates.
* No view has been used at the chip. The abstract has no antenna figures and has not been routed
  against, and the shift mode has constraints but no timing model.
