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
