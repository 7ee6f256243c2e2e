Hand-off views of A0 and B0
===========================

``make views`` writes the views that the chip is built with, for A0 from layout run 17 and for B0
from the ECO of run 19. ``make views-check`` reads them back with the open tools and compares the
Liberty models with final timing's reading of the block. In the release run the parasitics and the
models came from the layout tool's own extraction and timing, which read hold up to 5.8 ps better
than sign-off near the limit (*Final timing as sign-off reads it*). They now come from final timing.
The figures below are from ``make views`` and ``make views-check`` with 4 threads on commit
``5f0d5fc`` with this change uncommitted, over the databases and final timing of the release run
(run 22). The "before" figures are those of the release run's views.

==========================================  ================================================  ==========================
File                                        Contents                                          Written by
==========================================  ================================================  ==========================
``evaporite.lef``                           abstract: pins, supply straps, obstructions       ``flow/views_lef.tcl``
``evaporite_ss.lib``, ``evaporite_ff.lib``  timing model at SS and at FF, func mode           ``flow/views_model.tcl``
``evaporite_slow.spef``, ``_fast.spef``     final timing's extraction (``final.spef``)        copied by ``make views``
``evaporite.v``                             final netlist without fill and taps               ``flow/views.tcl``
``evaporite_func.sdc``, ``_shift.sdc``      constraints of each mode as read on the database  ``flow/views.tcl``
==========================================  ================================================  ==========================

The abstract, the netlists and the constraints come out byte for byte as in the release run, since
their scripts did not change. The two SPEF files of a stepping are copies of its ``final.spef``,
which equals sign-off's own extraction apart from the date.

Timing models
-------------

Each corner's model is written by OpenROAD in a session of its own, which reads the routed DEF, final
timing's SPEF and sequential libraries and ``func.sdc`` with ``::block_views`` set, so that the inputs
have no driving cell. The model writer turned out to set the constraints' derates aside for the whole
model, not just for the clock-to-output arcs as the layout tool's writer did: a model written after
``unset_timing_derate`` in the same session was byte for byte the same. It also writes a single
value for each check, one late clock-to-output arc for each output and the supplies as signal inputs.
Against the block on A0 at SS, the written model was off as follows:

==========================  ===============================  ===============================
Arc (A0 at SS, 21 ports)    Written model less block (ps)    After ``flow/views_model.tcl``
==========================  ===============================  ===============================
setup                       -23.86 to -11.69                 0.00 to +0.01
hold                        -21.24 to -12.29                 -0.01 to 0.00
clock to output, late       -2.61 to +11.42                  0.00
clock to output, early      +53.61 to +97.18                 0.00
==========================  ===============================  ===============================

So the derate step is still needed, and for every arc. ``flow/views_model.tcl`` times in the same
session, with the derates, each input's setup and hold at each edge as the writer counts them (the
worst over its endpoints of the data arrival less the capture clock's latency plus the library
check), and each output's late and early arrival and slew. It puts those figures into the model, and
the early arrival into a second clock-to-output arc with an ``sdf_cond``. The supplies become
``pg_pin`` groups on a voltage map, and the outputs lose the pin capacitance that the writer gave
them, which OpenSTA added to the load (5 ps on ``ring_out_data``).

The outputs are timed at the constraints' 10 fF only. A smaller ``set_load`` later in the session
changed nothing, because the timer keeps the parasitics that it reduced with the first load
(``rec_tready`` read 524.93 ps at 10 fF and again at 1.44 fF, and 567.52 ps at 23.04 fF). Each
output's tables therefore keep the writer's load dependence, which is the output driver's own table,
moved onto the timed arrival and slew at 10 fF, with the arrivals scaled about that point by the
ratio of derated to plain arrival.

Before and after
----------------

The read-back times the netlist, the func constraints and the SPEF views in sta, at SS for setup
and at FF for hold. The model figures are the largest difference of the 168 compared arcs from final
timing's reading of the same paths (``block_*.tsv`` of this run).

===========================================  ==============  ============  ==============
Figure                                       Release views   New views     Final timing
===========================================  ==============  ============  ==============
A0 read-back, setup func at SS               +43.84 ps       +55.45 ps     +55.45 ps
A0 read-back, hold func at FF                +11.89 ps       +11.16 ps     +6.72 ps
A0 models against final timing, SS / FF      5.97 / 2.82 ps  0.01 / 0.01   --
B0 read-back, setup func at SS               +43.78 ps       +54.76 ps     +54.76 ps
B0 read-back, hold func at FF                +9.19 ps        +9.18 ps      +9.18 ps
B0 models against final timing, SS / FF      5.98 / 2.99 ps  0.01 / 0.01   --
``make views-check``, arcs and largest diff  168, 0.50 ps    168, 0.01 ps  --
===========================================  ==============  ============  ==============

The release models' hold checks were short of final timing by up to 4.27 ps on A0 and 2.71 ps on
B0, and their early clock-to-output arcs up to 5.25 ps late, both of which a chip reads as margin
that the block does not have.

A0's read-back hold is still 4.4 ps better than final timing's. The SPEF is no longer the cause: the
func constraints view names a reference register for the input budgets (``u_parser.held_position[12]``
for ``clk``) that the layout tool picked with both corners loaded, where sign-off picks one in each
corner's session. sta on the same netlist and SPEF with ``constraints/func.sdc`` picks a register of
``g_lane[5].u_lane.u_record_buffer`` and reads +7.67 ps. The remaining 0.95 ps to final timing was not
traced. B0's worst hold is not at an input, so its read-back equals final timing.

The read-backs count 227 drivers without parasitics where the release views had 211. The extra 16
are the ``rec_tkeep`` inputs, which drive nothing and so have no wire in final timing's extraction.
None of the 227 has a load.

Check
-----

``make views-check`` now times the block's side in OpenROAD exactly as the model session reads it,
and fails if either SPEF view differs from ``final.spef`` by a byte. The 2 ps tolerance, the
read-backs and the abstract checks are as before. It passed on both steppings::

   168 arcs compared, largest difference 0.01 ps (tolerance 2.0 ps)
   parasitics: compared with build/layout/timing/final.spef
   views check build/views/a0: PASS, 0 failures

We copied ``build/views/a0`` with its dates to ``build/views-fault/a0`` and ran ``make views-check-a0
VIEWS_DIR=build/views-fault``. With the setup ``rise_constraint`` of ``rec_tdata[0]`` in
``evaporite_ss.lib`` moved from -93.614 to -83.614 ps, only the model session ran again and the check
failed::

   168 arcs compared, largest difference 10.00 ps (tolerance 2.0 ps)
   FAIL ss: rec_tdata[0] setup rise model -83.61 ps, block -93.61 ps
   views check build/views-fault/a0: FAIL, 1 failures

With the Liberty restored and the ``clk`` node capacitance in ``evaporite_slow.spef`` raised from
8.3228e-06 to 9.3228e-06 pF, it failed with ``FAIL parasitics: evaporite_slow.spef differs from
build/layout/timing/final.spef``. With both restored it passed.

Abstract
--------

The abstract writer could not be used. By default it grows the database's own shapes, and because
the floorplan put obstructions over the keep-out on every layer, the whole keep-out came out blocked
on M1 to M9. With ``-bloat_occupied_layers`` it blocks the whole die on every layer. So
``flow/views_lef.tcl`` writes the LEF from the database. Each signal pin keeps its shape in the
database. M1 to M7 are blocked over the die less the north-east keep-out (206.628, 119.040 to
236.628, 149.040 um) and less each pin with the layer's spacing (0.024 um on M4 and M5). VDD and VSS
are pins on the grid's M8 and M9 straps. 365 pins stand on M4 on the west and east edges and 42 on M5
on the south edge. openroad reads the LEF with the technology LEF and finds the die's size, the 407
signal pins and the supplies, and KLayout finds nothing but the outline in the keep-out.

The kit has no antenna rules. Its technology LEF and its cell and macro LEFs hold no ``ANTENNA``
statement, and its libraries have no diode cell, so the abstract has no antenna figures to carry.

The 900 MHz grade
-----------------

The grade's views come from the same scripts (``make grade-views grade-views-check``, views in
``build/g900/views/g900``). On its layout run 24, at commit ``2c5465d``, the check compared 168 arcs
with a largest difference of 0.01 ps and passed. Read back flat in sta, the views gave setup +43.60 ps
at SS and hold +7.05 ps at FF, final timing's figures. Views and check took 22.5 minutes at 8 threads,
on a machine shared with other runs.

Run times
---------

``make views`` took 26 minutes 10 seconds for both steppings from an empty views folder. Each model
session took 6 to 7 minutes, about 3 of them reading the DEF and the SPEF. The abstract, the
constraints and the netlist took 15 seconds for each stepping. ``make views-check`` took 21 minutes 47
seconds: each block session about 3 minutes, each sta read-back 1.3 to 1.9 minutes, the model
sessions and the abstract a few seconds.

Not checked
-----------

* Only the 21 compared ports were timed on both sides, at 0 slew and 10 fF. The other inputs' checks
  come from the same timing. Away from 10 fF the output tables rest on the driver's own table, the
  checks have no slew dependence, and the clock-tree latencies (``min_clock_tree_path``,
  ``max_clock_tree_path``) are as the writer gives them, without derates.
* The func constraints view keeps the layout tool's reference register for the input budgets, which
  reads A0's hold 4.4 ps better than final timing.
* No view has been used at the chip. The abstract has not been routed against, and the shift mode has
  constraints but no timing model.

Views rebuilt on release 1.1's databases
----------------------------------------

This run (run 41 in the table of runs) closed two findings of the review of release 1.1: the constraints
views counted the port budgets from a register inside the block, and the models' checks had no transition
index. The views were rebuilt by
``make views views-check`` (A0 and B0) and ``make grade-views grade-views-check`` with 4 threads, on commit
``1813056`` with this change uncommitted, over copies of the databases and final timing of release 1.1
(run 26). The DEFs of A0, B0 and the grade were not touched, and make's stamps of every layout stage read the
same inputs as before. The abstracts and netlists of all three came out byte for byte as in release 1.1's
views, and the parasitics are final timing's ``final.spef`` as before.

Constraints views
~~~~~~~~~~~~~~~~~

The block's constraints count every budget from the clock arrival at the register nearest the mean, which
sign-off's port-budget procedure picks in each session. The release's func view named ``u_parser.held_position[12]`` for
every ``clk`` budget, the register that the layout tool had picked with both corners loaded and no
parasitics. In final timing's conditions its arrival at FF is 157.13 ps early, against 151.43 ps at the
register that final timing picks (``u_packer.u_merge_west.u_buffer.main_data[134]``), so every input's hold
read 5.71 ps better and every output's 5.71 ps worse. The worst hold of the block, ``rec_tdata[19]``, rose to
+12.4 ps, and a register path at +11.17 ps took its place: that was the 4.4 ps. At SS the same register is
7.57 ps late, which moved every setup budget by as much. The 0.95 ps left over in the earlier record was the
same effect in sta, which picks ``g_lane[5].u_lane.u_record_buffer.g_entry[1].stored[127]`` on the same
netlist.

The derates and the driving cell were not the cause, since both sides carry them, but they decide what the
budgets must add. The early and late arrivals of the register differ by 50 ps at SS, and the ``BUFx4`` on the
clock pin puts 28.45 ps (late, SS) in front of the tree. ``flow/views_constraints.tcl`` therefore reads the
block as final timing does, one mode and corner a session, and rewrites each budget with the arrival that
the timer used: the late arrival for a max delay and the early one for a min delay, added to input delays and
taken off output delays. The views keep the driving cells, and each corner has its own file::

   #   g_lane[0].u_lane.u_output_buffer.g_entry[1].stored[122]$_DFF_P_/CLK, early 280.105 ps, late 330.511 ps
   set_input_delay 930.5105 -clock [get_clocks {clk}] -max -add_delay [get_ports {rec_tdata[0]}]

``make views-check`` now times the block flat in sta from the netlist, the parasitics and each of the four
constraints views, and compares the worst setup and hold slack of every data port, of every port group and of
the register paths with the same figures that the constraints session reads on the block. It also holds that
session's worst slack to final timing's summary (``timing.txt``). The tolerance is 0.5 ps.

=====================================  ====================  ====================
A0, func mode                          Release view          New views
=====================================  ====================  ====================
worst hold at FF, flat / final         +11.17 / +6.72 ps     +6.72 / +6.72 ps
ports' setup at SS, largest diff       7.57 ps               0.001 ps
ports' hold at SS, largest diff        2.97 ps               0.001 ps
ports' setup at FF, largest diff       5.56 ps               0.001 ps
ports' hold at FF, largest diff        5.71 ps               0.000 ps
=====================================  ====================  ====================

Timing models
~~~~~~~~~~~~~

The release models were timed with a sharp edge at every pin and at 10 fF only. Read against the block at
the new compared points, they were off as follows (A0, largest difference over the 21 ports):

========================  ==================  ==================  ==================  ==================
Arc                       Release, SS         New, SS             Release, FF         New, FF
========================  ==================  ==================  ==================  ==================
setup                     20.31 ps            0.02 ps             15.92 ps            0.02 ps
hold                      17.60 ps            0.01 ps             13.50 ps            0.03 ps
clock to output, late     30.25 ps            0.10 ps             16.83 ps            0.14 ps
clock to output, early    27.69 ps            0.09 ps             15.44 ps            0.13 ps
output transition, late   15.67 ps            0.53 ps             13.75 ps            0.38 ps
========================  ==================  ==================  ==================  ==================

The edge at the clock pin turned out to matter most. It delays the whole tree: A0's late insertion at SS
grows from 299.65 ps with a 10 ps edge to 323.70 ps with a 110 ps edge, and the ``BUFx4`` of the constraints
gives the pin a 55 ps edge at SS and 25 ps at FF. A model timed with a sharp clock edge therefore reads an
input's hold about 5 ps better at FF than the block does behind that driver. So the checks now run over the
transition at the data pin and at the clock pin (10, 30, 50, 80 and 110 ps), the clock-to-output and
output-transition tables over the clock pin's transition and the load (1 to 80 fF), and the clock-tree paths
over the clock pin's transition.

``flow/views_model.tcl`` times all of it on the block. A path group for each input and data edge gives every
input's worst setup and hold path from one search, 1.2 s against three minutes for a search from each port,
so the 25 points of every check cost little beyond the five retimings of the clock edge. The loads cost more:
the timer keeps the parasitics of a net that it reduced with the first load it saw, and a lower load later in
the session changed nothing (``rec_tready`` read 524.93 ps at 10 fF and again at 1.44 fF). A higher one was
taken only in part: 590.94 ps at 30 fF after 5 fF, against 593.32 ps in a new session at 30 fF. Reading the
output nets' parasitics again (``work/outputs.spef``, written by ``flow/views_spef.py``) gave 593.32 ps, the
new session's figure, so every load is followed by that reading, which retimes the block in about 35 s. The
loads are therefore timed with the 110 ps clock edge only, and the other rows of each output table add the
change that each clock edge gave at 10 fF. At 5 fF with a 30 ps clock edge, a point of the tables whose entry
is such a sum, every model is within 0.01 ps of the block.

The check compares the 21 ports at 30 and 90 ps on the data and the clock pin (30 in the tables, 90 between
their points), and at 5, 10 and 30 fF (5 and 10 in the tables, 30 between them): 1,072 arcs for each stepping.

Results
~~~~~~~

Largest difference of every compared figure (ps):

=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                 A0 SS       A0 FF       B0 SS       B0 FF       Grade SS    Grade FF
=====================================  ==========  ==========  ==========  ==========  ==========  ==========
flat func, setup, ports and groups     0.001       0.001       0.001       0.001       0.001       0.001
flat func, hold, ports and groups      0.001       0.000       0.000       0.000       0.001       0.001
flat shift, setup, ports and groups    0.001       0.001       0.001       0.001       0.001       0.001
flat shift, hold, ports and groups     0.001       0.000       0.000       0.000       0.001       0.001
model setup                            0.02        0.02        0.05        0.01        0.01        0.02
model hold                             0.01        0.03        0.04        0.03        0.01        0.02
model clock to output, late            0.10        0.14        0.09        0.14        0.43        0.19
model clock to output, early           0.09        0.13        0.09        0.13        0.39        0.17
model output transition, late          0.53        0.38        0.53        0.38        1.18        0.69
=====================================  ==========  ==========  ==========  ==========  ==========  ==========

Every constraints session read final timing's worst slack of its mode and corner (in func, setup +55.45 ps at
SS and hold +6.72 ps at FF on A0, +54.76 and +9.18 ps on B0, +43.60 and +7.05 ps on the grade). The largest
model difference is an output transition at 30 fF, between the table's 20 and 40 fF, and the clock-to-output
differences are largest there too.

To see the check fail, ``make fault-view_model fault-view_budget`` copies a stepping's checked views, links
the parasitics and netlist and moves one figure by 10 ps: the setup ``rise_constraint`` of ``rec_tdata[0]``
in ``evaporite_ss.lib`` at 30 ps on both pins, and the max input delay of ``rec_tdata[0]`` in
``evaporite_func_ss.sdc``. Only the sessions that read the moved view ran again, and the check failed on both
faults, on A0 and on the grade. A0's lines::

   FAIL ss: rec_tdata[0] setup rise at 30ps/30ps model -81.64 ps, block -91.64 ps
   FAIL flat func at ss: port rec_tdata[0] max slack 314.052 ps, final timing 324.052 ps

Views in a top (run 51)
~~~~~~~~~~~~~~~~~~~~~~~

The checks above time each model alone, with ideal edges at its pins. Run 51 times the views as a chip
would, on release 1.2's views (run 50) with the scripts of commit ``7af143d``. ``flow/views_top.py`` writes a
small top with one register (``DFFHQNx1``) on each port that the model times: a launching register on each
input and a capturing register on each output, on the port's clock, 387 in all. The clocks reach the block's
clock pins and the top's registers from ports of their own, with one ideal 30 ps edge, so the top's own tree
does not enter. ``flow/views_top.tcl`` times that top in sta, one corner a session, once with the model and
once flat with the block's netlist and parasitics, under the same constraints: the block's uncertainties and
OCV derates, ``scan_en`` and ``test_mode`` held at 0, the two clocks asynchronous, and the model's cell left
out of the derates as the integration notes say. Each port's worst setup and hold slack is compared.

The first trial (run 53) read the outputs 11 ps apart and the inputs up to 57 ps apart. The cause was the flat side:
read under the instance's path, the block's SPEF annotates only the nets inside the block, and a net that
crosses a block pin is the top's net, so the clock pins' nets and every port net went without wire. The
top's parasitics (``evaporite_top_slow.spef``) now carry each port net of the block as the top's net, with the
top's register pin in place of the block's port and coupling capacitance grounded, as the timer takes it by
default. The flat side then counts 417 drivers without parasitics, the top's 410 ports and registers and 7
inputs that load nothing.

Model less flat, worst port slack (ps, positive where the model reads better):

==========  =================  ==================  =================  ==================
Stepping    setup at SS        hold at SS          setup at FF        hold at FF
==========  =================  ==================  =================  ==================
A0          -0.86 to +0.19     -0.04 to +2.99      -0.93 to +0.31     -0.01 to +1.38
B0          -0.86 to +0.19     -0.04 to +2.99      -0.93 to +0.27     -0.01 to +1.38
Grade       -2.18 to +0.17     -0.07 to +6.85      -2.69 to +0.31     -0.01 to +3.90
Compact     -0.82 to +0.21     -0.07 to +6.52      -0.66 to +0.33     -0.01 to +3.18
==========  =================  ==================  =================  ==================

Setup agrees within 2.7 ps, and the model is the pessimistic side. Hold at the inputs reads better on the
model, by a median of 1.6 ps at SS and 0.6 ps at FF. The model gives a pin the whole capacitance of the
block's net under it, and the top's register drives that lumped load, while on the flat net the wire's
resistance hides part of it: ``ring_in_valid`` of the compact has 5.06 fF on the model and 4.30 fF
effective on the flat net, so the launching register is 5.2 ps slower and its edge at the pin 3.8 ps softer
on the model. The largest figures are the long input nets, ``scan_in[0]`` on the grade and ``ring_in_valid``
on the compact. Early loads of the pins alone, a capacitance range that the timer takes for early paths, was
tried on the compact's models (run 54) and overshot: the model then read hold up to 59 ps worse than flat at SS
(``rec_tdata[3]``, whose net has 4.75 fF of which 0.51 fF are pins), because the register is weak and sees
nearly the whole net. The models therefore keep the whole capacitance, as a model writer gives it, and the
chip leaves a margin for it.

``make views-check`` now runs this comparison for every stepping and fails where the model reads a port's
slack more than 7 ps better than flat (the margin that the integration notes give a chip for hold into the
block) or more than 5 ps worse. The 7 ps were set from the compact's first trial (6.52 ps); the grade then
read 6.85 ps, inside it by 0.15 ps. The flat sessions take about 5 minutes and 1.5 GB each, the model
sessions 10 seconds. A fault (``view_hold``) moves both hold tables of ``rec_tdata[0]`` in
``evaporite_ss.lib`` 10 ps lower, and the check fails with ``FAIL ss: rec_tdata[0] min slack -59.32 ps on the
model, -71.66 ps flat`` (run 52), beside the arc check's own failures. In run 52 the whole views check of
the compact passed at ``7af143d``, in 28 minutes with 2 sessions side by side, and the views that it wrote
again with that commit's scripts equal run 50's byte for byte, but for the date line of the parasitics, which
come from each run's own extraction.

Early capacitance of the inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 58, the views trial of this change (scripts of commit ``eaa6288``), found the cause of run 51's hold optimism elsewhere than in the
wire's shielding. The kit's cells give their inputs a capacitance range, and a timer takes the lower end on early
paths: the ``INVx5`` at the end of the compact's ``ring_in_valid`` has 2.70 fF late and 1.93 fF early. The flat net
therefore has 4.29 fF on hold paths and 5.06 fF on setup paths, while the model writer gives the pin the late 5.06 fF
for both. Under the top's ``DFFHQNx1`` the timer reduces the flat net to a pi model of 0.57 fF, 0.26 kohm and 3.72 fF
with an effective capacitance of 4.23 fF, so the wire hides only 0.06 fF of the 0.83 fF between model and flat.

The pins-only trial of run 54 overshot for the same reason in reverse. At ``rec_tdata[3]`` (5.89 fF early, of which
0.37 fF are the pin of its hold buffer) it gave the register 0.51 fF, and the model read hold at -90.91 ps against
-31.90 ps flat. Of the 59 ps, 41.35 ps are the register's own delay (112.96 ps at 5.89 fF, 71.62 ps at 0.51 fF) and
18.38 ps come from the hold table, whose data transition index fell from 82.9 to 27.9 ps (134.15 against 152.53 ps
of hold).

``flow/views_model.tcl`` now reads each input net's early and late capacitance in the model session and writes both
as ``rise_capacitance_range`` and ``fall_capacitance_range`` beside the writer's ``capacitance``, which stays the late
value. It stops if the writer's figure differs from the net's late capacitance by more than 0.001 fF. The tables are
unchanged: the compact's new ``evaporite_ss.lib`` equals release 1.2's but for the 474 range lines, the 237
``max_transition`` lines of the inputs (see below) and 16 table lines that differ by 0.001 ps in their last digit.

Run 58, the views trial of this change (scripts of commit ``eaa6288``), then timed the models of every level in a small top that
drives them as a chip may, measured the strong driver's residue and the outputs into a wire, and added B1. It ran in
a scratch copy of the build over release 1.2's databases and final timing (run 50), and over B1's first database and
final timing. The models were written again on every level. On A0, B0, the grade and the compact, the constraints
views and the arc, flat and abstract results of the views check were kept from the release run's scripts, and only
A0's were made again with this change's scripts. On B1 only the models, the func constraints view at SS (which the top
reads for its period) and the top comparison were run, so ``make views-check`` itself was not run on B1.

Drivers and transition limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip must drive the block's inputs within the block's transition limit, and the tables end there, so the top's
drivers were chosen to stay inside it. Each input of the top is driven in three cases, each a session of its own at
each corner:

=================  ==========================================================================================
Case               Driver of each input
=================  ==========================================================================================
``register``       the launching ``DFFHQNx1`` at the block's pin
``weak_wire``      a ``BUFx4_ASAP7_75t_R`` after the register, the port driver of the sign-off limits, at the
                   end of 100 um of M4
``strong_wire``    a ``BUFx16f_ASAP7_75t_R`` after the register, at the end of 100 um of M4
=================  ==========================================================================================

The wire takes M4's 20.31 ohm and 0.1894 fF per um from the platform's RC settings, which the layout flow sources
for its estimates, and is 2.03 kohm and 18.94 fF in ten pi sections. It also stands between each output and its
capturing register in the two wire cases. The model's side reads the wires alone, and the flat side joins each wire
to the block's port net at the block's pin. The ``DFFHQNx1`` on 100 um of wire of the earlier trial is gone: its edge
reached the pin at 305 ps at SS, far beyond the limit.

Every session now writes the slowest edge at the loads of each input net, which on the model's side is the model's
pin. ``flow/views_model.tcl`` gives every input pin a ``max_transition`` equal to the transition limit that the
stepping's constraints set (``sta::max_slew_check_limit`` in the model session), 110 ps on B0, B1, the grade and the
compact and 160 ps on A0. A0's limit lies beyond the tables' last point, so its tables get a sixth point at 160 ps,
and the loads are still timed with the 110 ps clock edge. The comparison fails where a pin's edge in the top is
slower than its ``max_transition``, except in the ``register`` and ``weak_wire`` cases, where such a port is listed
and left out, as a chip's timer flags it. The libraries read back in openroad, sta and Yosys without a warning, and
the views check's model sessions read them. The sign-off command's checks read no hand-off view (no check of its list does, and the
configurations name none), so none of them was run for this.

The slowest edge at a model's pin over all levels, and the inputs beyond their limit:

===============  =======  ===================================  =======  =================
Case             SS (ps)  Inputs beyond, SS                    FF (ps)  Inputs beyond, FF
===============  =======  ===================================  =======  =================
``register``     148.7    grade 9, B0 1, B1 1                  63.8     none
``weak_wire``    160.4    grade 103, compact 85, B0 and B1 80  111.4    grade 3
``strong_wire``  102.6    none                                 92.9     none
===============  =======  ===================================  =======  =================

So only the ``BUFx16f`` keeps every pin within the limit on 100 um of wire. The sign-off limits' ``BUFx4`` gives most
data inputs an edge of 110 to 145 ps at SS through that wire (``ring_rst_n`` 144.75 ps, ``scan_in[0]`` 138.53 ps on
B1), so a chip must keep such a driver closer to the pin or buffer the net. The ports beyond the limit are listed
by the check and were not compared.

The strong driver at the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier trial's ``buffer`` case, a ``BUFx16f`` right at the pin, read hold 1.10 ps better than flat on the
compact at SS (``rec_tdata[3]``). The path shows where it comes from::

   flat   drive_rec_tdata_3_/Y   Pi model C2=1.096 Rpi=0.406 C1=4.796, Ceff=5.221   34.296 ps, slew 14.426 ps
   model  drive_rec_tdata_3_/Y   5.885 fF lumped                                    34.610 ps, slew 14.599 ps

The buffer sees 0.66 fF less of the real net than of the lumped pin, which is 0.31 ps of delay and a sharper edge.
The rest is the block's own net, which the flat side reaches through the driver's waveform and the model's table
through an ideal ramp at the port. We tried the cause fix that the earlier record named: the early capacitance of
each pin set to the effective capacitance under a ``BUFx16f``, read from the flat top's delay calculation and written
into the compact's SS model by hand. It closes the strong driver and opens the weak one:

=======================  ============================  ===================
Compact at SS, hold      Early capacitance of the net  Under a ``BUFx16f``
=======================  ============================  ===================
``BUFx16f`` at the pin   -0.07 to +1.10 ps             -0.07 to +0.57 ps
``DFFHQNx1`` at the pin  -0.42 to +0.71 ps             -6.09 to +0.27 ps
=======================  ============================  ===================

The register, like any weak driver, sees nearly the whole net, and its pin then reads hold up to 6.09 ps worse than
flat, 18 ports beyond the 2 ps of pessimism. Its cost on the ``BUFx4`` at the end of the wire was not measured. No
single capacitance serves both drivers at the pin, so the models keep the net's early capacitance, which is right for
a weak driver. The strong driver at the pin is therefore left out of the check's cases, and its residue of 1.10 ps
is listed as a miss. On the long top net the wire's resistance stands between any driver and the pin, and both
drivers read hold at the inputs within 0.08 ps better than flat (see the results).

Outputs into a wire
~~~~~~~~~~~~~~~~~~~

The outputs are timed in the two wire cases, where each output drives 100 um of wire and then the capturing
register. The earlier trial read them up to 1.64 ps better on hold at SS (``cod_tdata[88]``) and 1.25 ps better on
setup at FF (``cod_tdata[61]``). The path of ``cod_tdata[88]`` at SS (min)::

   flat   output24953/Y (BUFx3)  Pi model C2=2.390 Rpi=1.178 C1=18.157, Ceff=12.811   D at 422.417 ps, slew 111.9 ps
   model  u_block/cod_tdata[88]  Pi model C2=3.308 Rpi=1.005 C1=16.077, Ceff=15.244   D at 424.262 ps, slew 106.1 ps

On the flat block the output buffer drives the block's port net and the wire in series and sees 12.81 of 20.55 fF.
The model's clock-to-output table was timed with a lumped load at the port, and the timer drives the wire from the
model's pin with the table's own slew (96 ps at the port, against the buffer's 89 ps at its output), so it sees
15.24 fF and takes the port net's resistance into the table rather than in series with the wire. The model's
arrival at the register comes 1.85 ps later at SS. At FF the same reduction goes the other way on setup. This is the
lumped load of a boundary model and not a figure of the tables, whose clock-to-output arcs the views check reads
within 0.33 ps of the block at every compared load (the compact at SS, 30 fF). A fix would need the output's drive at the cell inside the block rather than at the port (a
current-source output model, which the model writer does not give), and was not tried. The figures are listed below.

Results in the top
~~~~~~~~~~~~~~~~~~

Model less flat, the range over the compared ports of each level, case and corner (ps, positive where the model reads
better). "Before" is release 1.2's models (run 50) in the same tops. Only the inputs' hold differs between them: the
setup and output slacks of the two models agree within 0.001 ps, but for A0's ``ring_rst_n`` at SS behind the
``BUFx4`` (0.37 ps), whose 145 ps edge the tables now reach. B1 has no release model. A first trial of A0's new
models gave every output 9 to 10 ps of extra delay, because the loads were timed with the 160 ps clock edge that the
new last point had left on the clock pins. The model session now sets the clock edge back to 110 ps before the loads,
and the figures below are from the models written after that.

=======  ===============  ======  ==============  ===================  ==================  ==============  ==============  ================
Level    Case             Corner  Inputs, setup   Inputs, hold before  Inputs, hold after  Outputs, setup  Outputs, hold   Slowest pin edge
=======  ===============  ======  ==============  ===================  ==================  ==============  ==============  ================
A0       ``register``     SS      -0.85 to +0.19  +1.25 to +2.99       -0.15 to +0.83      -0.10 to +0.04  -0.04 to +0.14  116.5
A0       ``register``     FF      -0.93 to +0.31  +0.45 to +1.38       -0.26 to +0.84      -0.05 to +0.02  -0.01 to +0.07  50.4
A0       ``weak_wire``    SS      -0.11 to +0.11  +0.40 to +0.66       -0.03 to +0.08      -2.73 to -1.36  +1.25 to +2.31  144.8
A0       ``weak_wire``    FF      -0.01 to +0.28  +0.08 to +0.46       -0.20 to +0.00      -1.19 to +0.83  -1.66 to +0.61  98.8
A0       ``strong_wire``  SS      -0.03 to +0.30  +0.05 to +0.54       -0.25 to +0.02      -2.73 to -1.36  +1.25 to +2.31  90.8
A0       ``strong_wire``  FF      -0.00 to +0.21  +0.12 to +0.41       -0.22 to +0.00      -1.19 to +0.83  -1.66 to +0.61  81.6
B0       ``register``     SS      -0.85 to +0.19  +1.25 to +2.99       -0.19 to +0.83      -0.10 to +0.04  -0.04 to +0.14  116.5 (1 over)
B0       ``register``     FF      -0.93 to +0.27  +0.44 to +1.38       -0.26 to +0.84      -0.05 to +0.02  -0.01 to +0.07  50.4
B0       ``weak_wire``    SS      -0.05 to +0.01  +0.46 to +0.62       -0.02 to +0.02      -2.73 to -1.36  +1.25 to +2.31  144.8 (80 over)
B0       ``weak_wire``    FF      -0.01 to +0.28  +0.09 to +0.46       -0.20 to +0.00      -1.19 to +0.83  -1.66 to +0.61  98.7
B0       ``strong_wire``  SS      -0.03 to +0.33  +0.00 to +0.54       -0.28 to +0.02      -2.73 to -1.36  +1.25 to +2.31  90.8
B0       ``strong_wire``  FF      -0.01 to +0.21  +0.09 to +0.41       -0.22 to +0.00      -1.19 to +0.83  -1.66 to +0.61  81.6
B1       ``register``     SS      -0.85 to +0.19  --                   -0.19 to +0.83      -0.10 to +0.04  -0.04 to +0.14  116.5 (1 over)
B1       ``register``     FF      -0.93 to +0.27  --                   -0.26 to +0.84      -0.05 to +0.02  -0.01 to +0.07  50.4
B1       ``weak_wire``    SS      -0.05 to +0.01  --                   -0.02 to +0.02      -2.73 to -1.36  +1.25 to +2.31  144.8 (80 over)
B1       ``weak_wire``    FF      -0.01 to +0.28  --                   -0.20 to +0.00      -1.19 to +0.83  -1.66 to +0.61  98.7
B1       ``strong_wire``  SS      -0.03 to +0.33  --                   -0.28 to +0.01      -2.73 to -1.36  +1.25 to +2.31  90.8
B1       ``strong_wire``  FF      -0.01 to +0.20  --                   -0.22 to +0.00      -1.19 to +0.83  -1.66 to +0.61  81.6
Grade    ``register``     SS      -0.91 to +0.17  +1.23 to +2.93       -0.24 to +0.82      -0.07 to +0.07  -0.07 to +0.13  148.7 (9 over)
Grade    ``register``     FF      -2.69 to +0.31  +0.45 to +3.90       -0.25 to +2.37      -0.05 to +0.03  -0.01 to +0.07  63.8
Grade    ``weak_wire``    SS      -0.04 to +0.07  +0.42 to +0.65       -0.07 to +0.03      -2.54 to -0.92  +0.43 to +1.88  160.4 (103 over)
Grade    ``weak_wire``    FF      +0.01 to +0.23  +0.09 to +2.05       -0.21 to -0.01      -0.82 to +2.22  -2.31 to +0.34  111.4 (3 over)
Grade    ``strong_wire``  SS      -0.07 to +0.33  +0.05 to +2.25       -0.35 to +0.03      -2.54 to -0.92  +0.43 to +1.88  102.6
Grade    ``strong_wire``  FF      +0.00 to +0.29  +0.04 to +1.89       -0.25 to -0.00      -0.82 to +2.22  -2.31 to +0.34  92.9
Compact  ``register``     SS      -0.82 to +0.21  +1.31 to +6.52       -0.42 to +0.71      -0.08 to +0.04  -0.07 to +0.12  100.8
Compact  ``register``     FF      -0.66 to +0.33  +0.42 to +3.18       -0.28 to +0.61      -0.03 to +0.02  -0.01 to +0.04  43.9
Compact  ``weak_wire``    SS      -0.03 to +0.00  +0.46 to +0.61       -0.02 to +0.02      -2.21 to -1.29  +0.80 to +1.64  137.2 (85 over)
Compact  ``weak_wire``    FF      +0.00 to +0.19  +0.10 to +1.73       -0.18 to -0.00      -0.40 to +1.25  -1.63 to -0.12  92.7
Compact  ``strong_wire``  SS      -0.03 to +0.33  +0.04 to +2.02       -0.37 to +0.01      -2.21 to -1.29  +0.80 to +1.64  85.2
Compact  ``strong_wire``  FF      -0.00 to +0.31  +0.03 to +1.67       -0.32 to +0.00      -0.40 to +1.25  -1.63 to -0.12  76.1
=======  ===============  ======  ==============  ===================  ==================  ==============  ==============  ================

The early capacitance and the limits close the inputs on the long top net: with either buffer on the wire their hold
reads at most 0.08 ps better than flat on every level and corner, and their setup at most 0.11 ps worse. With the
register at the pin the inputs read hold at most 0.90 ps better and setup at most 1.05 ps worse, but for five long
input nets of the grade at FF (``rec_tdata[1]``, ``[6]``, ``[7]``, ``scan_in[9]``, ``[15]``). ``rec_tdata[1]`` runs
860 ohm and 7.7 fF from the pin to its one load, and the fast register sees only part of it, a shielding that the
net's early capacitance cannot give. On the wire the same ports read within 0.1 ps. The misses, which the views check
lists and fails on:

======================================  ================================================  ==================================
Miss                                    Worst figure                                      Others
======================================  ================================================  ==================================
outputs into the wire, hold at SS       +2.31 ps (A0, B0, B1, ``scan_out[13]``)           grade +1.88, compact +1.64
outputs into the wire, setup at FF      +2.22 ps (grade)                                  compact +1.25, A0, B0, B1 +0.83
outputs into the wire, setup at SS      -2.73 ps (A0, B0, B1)                             grade -2.54, compact -2.21
outputs into the wire, hold at FF       -2.31 ps (grade)                                  A0, B0, B1 -1.66, compact -1.63
``DFFHQNx1`` at the pin, grade at FF    hold +2.37 ps, setup -2.69 ps (``rec_tdata[1]``)  4 more inputs, hold +1.33 to +2.31
``BUFx16f`` at the pin (no check case)  hold +1.10 ps (compact at SS, ``rec_tdata[3]``)   other levels not timed
======================================  ================================================  ==================================

With 1 ps of optimism and 2 ps of pessimism allowed, the top comparison fails on every level: on 376 port slacks of
A0, B0 and B1 each, 232 of the grade and 160 of the compact, all of them outputs into the wire, and on 8 of the grade's
register case. It lists 81 to 115 inputs beyond their limit on B0, B1, the grade and the compact, none on A0. The
rest of the views check passed on A0, B0, the grade and the compact (1,072 arcs within 0.53, 0.53, 1.18 and 0.91 ps),
with its abstract, flat and parasitics checks. The pessimism bound stays at 2 ps: within the limits the inputs read
at most 1.05 ps worse than flat, and only the outputs into the wire and the grade's five nets go beyond it.

The faults were run through make on A0 (``make fault-view_hold fault-view_hold_small``, each with the views check's
make given the scratch build's held layout files, so that it could not remake a layout). Both were caught, and each
added its lines to the 376 of the unchanged views::

   FAULT build/faults/view_hold/views/a0/evaporite_ss.lib: hold of rec_tdata[0] moved 10 ps lower in both tables
   FAIL ss register: rec_tdata[0] min slack -108.57 ps on the model, -118.50 ps flat
   FAIL ss weak_wire: rec_tdata[0] min slack -29.85 ps on the model, -39.86 ps flat
   FAIL ss strong_wire: rec_tdata[0] min slack -48.70 ps on the model, -58.65 ps flat

   FAULT build/faults/view_hold_small/views/a0/evaporite_ss.lib: hold of rec_tdata[0] moved 2 ps lower in both tables
   FAIL ss register: rec_tdata[0] min slack -116.57 ps on the model, -118.50 ps flat
   FAIL ss weak_wire: rec_tdata[0] min slack -37.85 ps on the model, -39.86 ps flat
   FAIL ss strong_wire: rec_tdata[0] min slack -56.70 ps on the model, -58.65 ps flat

``view_hold`` also failed the arc check on the eight moved hold figures (``FAIL ss: rec_tdata[0] hold fall at
30ps/30ps model 194.45 ps, block 204.45 ps`` and the like). Each fault took about 28 seconds.

B1's stepping is in ``flow/views.mk`` beside B0's, from ``6_b1.odb``, ``6_b1.def`` and B1's final timing
(``build/b1/timing``) with B0's constraints. In the trial its models and top comparison came from a copy of B1's
first database and final timing, and they read as B0's do in the table.

Run 60 then ran ``make views views-check`` on A0, B0 and B1 in the main build with the committed scripts of
``eaa6288``, 4 sessions side by side, in 55 minutes. On each of the three the views check proper passed
(``views check build/views/b1: PASS, 0 failures``, 1,072 arcs within 0.53 ps, with the flat, abstract and
parasitics checks), and the top comparison failed on 376 port slacks each, all of them outputs into the wire, as
in run 58 (``views in a top build/views/b1/check: FAIL, 376 failures (model at most 1.0 ps better and 2.0 ps worse
than flat)``).

The release run of release 1.3 (run 63, a clean checkout of ``c188c73``) built and checked the views of all five
levels inside ``make signoff``. The views check proper passed on each (1,072 arcs within 0.53 ps on A0, B0 and B1,
1.18 ps on the grade and 0.91 ps on the compact, with the flat, abstract and parasitics checks). The top comparison
failed as in runs 58 and 60: 376 port slacks on each of A0, B0 and B1, 240 on the grade and 160 on the compact. Read
from the failing lines' printed slacks, the outputs into the wire read hold up to 2.31 ps better and setup up to
2.73 ps worse at SS on A0, B0 and B1, the grade's ``rec_tdata[1]`` with the register at the pin reads hold 2.38 ps
better at FF, and the grade's ``ring_out_data`` reads setup 2.22 ps better at FF. The check listed and left out inputs beyond their
limit: none on A0, 81 on each of B0 and B1, 115 on the grade (103 behind the ``BUFx4`` at SS, 9 with the register
at SS, 3 behind the ``BUFx4`` at FF) and 85 on the compact, counted over cases and corners.

Sessions of the trial
~~~~~~~~~~~~~~~~~~~~~

Every session ran with one thread, at most four side by side, on a machine shared with other runs. A model session
took 10 to 12 minutes, a flat session of the top 3 to 5 minutes and 1.5 GB, and a model session of the top 10 to 20
seconds. The five levels took 90 minutes of such slots from the first model session to the last comparison.

Run times
~~~~~~~~~

From an empty views folder, ``make views views-check`` took 19 minutes 26 seconds for A0 and B0 with 4
threads a session and 8 sessions side by side (``VIEW_JOBS``), on a machine whose load average stood near 20
from other runs. The four model sessions took 11 minutes side by side, and the constraints sessions 3 to 6
minutes in the slots left beside them. The check's sessions then took 8 minutes, the block's timing 6 of them
and each flat read-back about 2. ``make grade-views grade-views-check`` took 15 minutes for the grade. Each
fault took about 50 seconds.

Still not checked
~~~~~~~~~~~~~~~~~

* No view has been used in a real chip. The top has ideal clocks, and its drivers and wire are the three
  cases above; a chip's own tree and other wire lengths were not modelled. The outputs into a long wire read up
  to 2.31 ps better than flat (see "Results in the top"), and a ``BUFx16f`` right at a pin 1.10 ps better on hold at the
  inputs. A chip-level reading of a model with a constraints view would also differ from the
  block by the driving cell's delay, which a timer computes into the model's pin capacitance rather than
  into the block's clock net: 23.66 ps against 28.45 ps (late, SS) for the ``BUFx4`` on ``clk``.
* The clock-to-output tables' entries away from the 110 ps clock edge and away from 10 fF are sums of two
  timed lines, not timed themselves. The clock-tree paths were not compared with the block.
* The clock-tree paths are taken at the register that sign-off's port-budget procedure picks without a driving cell
  (``u_parser.beats_left_q[3]`` on A0 at SS), which is not the register that the constraints views name.
* Only 21 ports were timed on both sides for the models. The flat comparison covers every port.
