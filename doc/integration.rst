Evaporite-ARE integration notes
===============================

Evaporite-ARE is the eight-lane arithmetic encoder of aligned sequencing reads
in the genomic storage controller. It is a flat ASAP7 block with about 103,000
cells in its final netlist and 18 SRAM macros, a core clock of 850 MHz and a
register ring at 100 MHz. The current stepping is C0, B1's function with
three repairs to the RTL, laid out afresh on A0's outline with B0's hold and
transition targets (see "C0 stepping"). A 900 MHz grade of the same RTL,
outline and pins is laid out on its own (see "900 MHz grade"), and a compact
derivative runs at 850 MHz on 90% of A0's die area (see "Compact
derivative"); both were laid out again from the repaired RTL. The earlier
steppings, all of release 1.3, have the same pins and function but for the
repairs: A0 (layout run 17), B0 (an ECO on A0's routed database for a
tighter hold and transition target) and B1 (a change to two registers, made
as an ECO on B0's routed database, see "B1 stepping"). None of these levels
is signed off while the views' comparison in a small top fails (see "Open
items"), though the sign-off command passes on each.

Views
-----

``make views`` writes a level's views: ``make c0-views`` C0's in
``build/c0/views/c0``, and ``make grade-views`` and ``make compact-views``
those of the grade and the compact. The abstract and the netlist come from
the level's final database (``build/c0/layout/5_final.odb`` for C0). The
parasitics, the constraints and the timing models come from its final timing
(``make c0-final-timing``), which reads the routed DEF as sign-off does. Make
builds the database and the final timing first only when they are missing or
out of date, and ``make signoff`` builds the views too. The GDS comes from
``make c0-gds`` (``build/c0/layout/6_final.gds``). ``make c0-views-check``
reads every view back with the open tools, checks that the parasitics are
final timing's, times the block flat with each constraints view, compares the
models' port arcs with the block and times the models in a small top against
the flat block (*Hand-off views of A0 and B0*). Release 1.3's views of A0, B0
and B1 are written by ``make views`` at that release's commit, in
``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``build/layout/6_final.gds``, ``build/b0/6_b0.gds``
     - the routed block, cells merged in
   * - Abstract
     - ``evaporite.lef``
     - pins, obstructions on M1 to M7 over the whole block except the keep-out and a spacing round each pin, and VDD and VSS as pins on the M8 and M9 straps
   * - Timing at SS and FF
     - ``evaporite_ss.lib``, ``evaporite_ff.lib``
     - port timing of func mode with the block's OCV derates, each corner written with only that corner's Liberty loaded: setup and hold tables over the transitions at the input and at the clock pin, late and early clock-to-output tables over the clock pin's transition and the load, and the clock insertion as clock-tree paths
   * - Netlist
     - ``evaporite.v``
     - final netlist with the scan chains
   * - Parasitics
     - ``evaporite_slow.spef``, ``evaporite_fast.spef``
     - final timing's extraction, the same as sign-off's. The two files are the same, since the kit has one set of extraction rules
   * - Constraints
     - ``evaporite_func_ss.sdc``, ``evaporite_func_ff.sdc``, ``evaporite_shift_ss.sdc``, ``evaporite_shift_ff.sdc``
     - each mode at each corner as the block is signed off in it, with the port budgets on the clock pins. B0's have B0's hold uncertainty and transition limit

Constraints views
~~~~~~~~~~~~~~~~~

The block's own constraints count every port budget from the clock arrival
at one register, the one nearest the mean arrival of the clock's registers,
which sign-off picks on the block's database at each corner. A chip that
reads the block as a model has no such register, so the constraints views
count from the clock pins instead. An input delay is the budget plus the
register's clock arrival, and an output delay is the budget less it. The late
arrival goes into the maximum delays and the early arrival into the minimum
delays, as the timer takes them for the block. The arrivals are those of the
block's own constraints, with their OCV derates and the ``BUFx4`` that they
put on the clock pins, and the views keep that driving cell. The arrivals
differ between SS and FF, so each corner has a file of its own, and the chip
reads the one of the corner that it times. The first lines of each file name
the register and its arrivals.

.. list-table:: Clock arrival at the register that the budgets count from (ps, early / late, views rebuilt on release 1.1's databases)
   :header-rows: 1

   * - Stepping
     - Corner
     - ``clk``
     - ``ring_clk``
   * - A0
     - SS
     - 280.1 / 330.5
     - 176.2 / 207.4
   * - A0
     - FF
     - 151.4 / 180.2
     - 95.2 / 111.7
   * - B0
     - SS
     - 279.5 / 332.0
     - 176.6 / 206.9
   * - B0
     - FF
     - 152.4 / 179.7
     - 95.4 / 111.5
   * - 900 MHz grade
     - SS
     - 274.1 / 323.7
     - 152.8 / 182.9
   * - 900 MHz grade
     - FF
     - 152.8 / 180.0
     - 86.7 / 103.3

For example, ``rec_tdata[0]`` has 600 ps in the block's constraints. In A0's
SS view it has an input delay of 930.51 ps at most (600 + 330.51) and
280.10 ps at least, and ``rec_tready`` has an output delay of 269.49 ps at
most (600 - 330.51) and -280.10 ps at least. Timed flat with its netlist, its
parasitics and a constraints view, the block reads final timing's slack at
every port and on its register paths, within 0.001 ps (*Hand-off views of A0
and B0*, section "Views rebuilt on release 1.1's databases"). The shift views
need the sequential libraries whose clock gates pass the clock while shifting
(``build/liberty``, as final timing reads them), or the registers behind the
clock gates go untimed in that mode.

Timing models
~~~~~~~~~~~~~

The models count from the block's clock pin. A setup or hold value is the
worst over the input's registers of the data arrival from the pin, less the
capture clock's insertion, plus the register's own check (hold the other way
round). A clock-to-output arc is the arrival at the output from the clock edge
at the pin. The early clock-to-output times stand in a second group with an
``sdf_cond``, which a timer takes for min paths. Every figure was timed on the
block at its point in the table: the checks at 10, 30, 50, 80 and 110 ps at
the input and at the clock pin, and the outputs at loads from 1 to 80 fF. The
clock-to-output tables were timed at every load with a 110 ps edge at the
clock pin and at every edge with the 10 fF of the constraints, and their
other entries add the two. The arcs carry the block's OCV derates, so a chip
whose constraints derate cell delays must leave the block's cell out, for
example with ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
``evaporite``.

Each input pin carries a capacitance range as well as its capacitance. The
late value is the whole capacitance of the block's net under the pin, and the
early value the same net with the early input capacitance of the cells on it,
which a timer takes for hold on the flat block. A chip's timer that reads the
range drives the pin on early paths as the flat block does. Without it, the
model read hold into the block up to 6.85 ps better than the flat block (run
51).

Every input pin, the clock pins included, also has a ``max_transition`` equal
to the block's transition limit: 110 ps on B0, B1, the 900 MHz grade and the
compact, and 160 ps on A0, whose tables run to 160 ps for that reason. A chip
must drive every input within that limit. Its timer flags a slower edge, and
beyond the limit the tables are extrapolated and no longer follow the block.
Note that the sign-off limits' port driver, a ``BUFx4``, does not meet 110 ps
at SS at the end of 100 um of M4 on most data inputs (up to 145 ps on B0 and
B1, 160 ps on the grade), and neither does a ``DFFHQNx1`` alone on a few long
input nets (up to 149 ps on the grade). A ``BUFx16f`` on the same wire gives
at most 103 ps.

The models were timed against the flat block in a small top with ideal clocks
(*Hand-off views of A0 and B0*, sections "Early capacitance of the inputs" to
"Results in the top"). Each input was driven by a ``DFFHQNx1`` at the pin, and by a
``BUFx4`` or a ``BUFx16f`` at the end of 100 um of M4, which also stood
between each output and its capturing register. Within the limit, the model
read a port's slack as follows against the flat block, on every level and at
both corners (positive where the model reads better):

.. list-table::
   :header-rows: 1

   * - Ports and case
     - Setup
     - Hold
   * - inputs, either buffer on 100 um of M4
     - -0.11 to +0.33 ps
     - -0.37 to +0.08 ps
   * - inputs, ``DFFHQNx1`` at the pin
     - -1.05 to +0.33 ps
     - -0.42 to +0.90 ps
   * - five long inputs of the grade, ``DFFHQNx1`` at the pin, FF
     - -2.69 to -1.03 ps
     - +1.33 to +2.37 ps
   * - outputs into 100 um of M4
     - -2.73 to +2.22 ps
     - -2.31 to +2.31 ps
   * - outputs into a register at the pin
     - -0.10 to +0.07 ps
     - -0.07 to +0.14 ps

So the inputs meet the models' aim of at most 1 ps of optimism, but for a
fast register right at the pin of a long, resistive input net, where the
driver sees less than the net's capacitance. A ``BUFx16f`` right at a pin
reads hold up to 1.10 ps better (the compact at SS). The outputs into a long
wire do not meet it: the clock-to-output tables were timed with a lumped load
at the pin, and a timer drives the wire from the model's pin with the table's
slew, while the block's output cell drives its own port net and the wire in
series. When timing with the models, keep every edge at the block's pins
within the transition limit, and leave 2.5 ps of setup and hold margin on
paths from the block's outputs through long wires, and 2.5 ps of hold margin
on inputs whose driver stands right at the pin. Or time the block flat with
its netlist and parasitics.

The edge at the clock pin matters more than the data edges. A slower edge
delays the whole tree: in the views rebuilt on release 1.1's databases, A0's
late insertion at SS grows from 299.7 ps with a 10 ps edge to 323.7 ps with a
110 ps edge, and at FF from 169.1 to 180.6 ps. The tables carry this, so the
chip's timer reads the block at the edge that its own tree gives the pin. The
``BUFx4`` of the constraints gives about 55 ps at SS and 25 ps at FF. Note
that a timer that drives a model's clock pin with that ``BUFx4`` loads it with
the pin's capacitance alone and finds a shorter delay than the block's own
clock net gives (23.66 against 28.45 ps, late, A0 at SS), so the models are
meant to be timed behind the chip's own tree.

The clock-tree paths (``min_clock_tree_path``, ``max_clock_tree_path``) of
``clk`` and ``ring_clk`` give, over the clock pin's transition, the early and
late insertion from the pin to the register that the budgets count from. That
register is picked as sign-off picks it, in the model's own conditions without
a driving cell, and it is not always the one that the constraints views name.
A chip that balances its tree to the block reaches the block's clock pin that
much ahead of its own registers. Its share of each port path is then the
budget in the table of "Pins", counted from its own registers' clock.

There is no Liberty model of shift mode, and the shift constraints give the
scan ports the tester's budget.
The SRAM macros have typical views only, which the block reads at both corners
with a 10% derate. Arcs that pass through a macro, and the block's power, are
therefore estimates.

The ASAP7 kit has no antenna rules. Its technology LEF and its cell and macro
LEFs hold no antenna statement, and its libraries have no diode cell. The
block was therefore neither checked nor repaired for antennas, and the
abstract gives no gate or diffusion area at its pins. A chip built to antenna
rules must check the block's own nets on its GDS, and must check each chip net
that reaches a block pin with the gates behind that pin, which the netlist
gives (the cells that each input pin drives).

Pins
----

The die is 238.788 x 151.200 um with the core 2.16 um inside it. Positions
below are pin centres from the die origin, taken from the final A0 database. B0
has the same pins in the same places. Each data port is registered next to its
pin through a two-entry skid buffer, ``tready`` outputs included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Position (um)
     - Pitch (um)
     - Clock
     - Budget in / out (ps)
   * - ``rec_*`` (147)
     - west, M4
     - y 77.292 to 147.372
     - 0.480
     - clk
     - 600 / 600
   * - ``ref_*`` (67)
     - west, M4
     - y 4.044 to 73.740
     - 1.056
     - clk
     - 600 / 600
   * - ``cod_*`` (151)
     - east, M4
     - y 2.988 to 118.188
     - 0.768
     - clk
     - 500 / 500
   * - ``ring_in_*``, ``ring_out_*``
     - south, M5
     - x 123.612 to 124.092, 127.452 to 127.932
     - 0.480
     - ring_clk
     - 4,000 / 4,000
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - south, M5
     - x 124.572 to 126.972
     - 0.480
     - (see "Clocks" and "Resets")
     -
   * - ``scan_in[k]``, ``scan_out[k]``
     - south, M5
     - x 115.932 to 123.132 (k = 0 to 7), 128.412 to 135.612 (k = 8 to 15)
     - 0.480
     - the chain's clock
     - 600 / 600 in func, 4,000 / 4,000 in shift

A budget is the share of the cycle that the chip takes outside the block. It
counts from the mean clock arrival at the block's registers, not from the clock
pin, so the chip's registers on these paths should be clocked at that mean (see
"Clocks"), and any offset from it comes out of the chip's share. The minimum
delay is 0 in both directions, so the block meets hold on an input that changes
right at that edge. Inputs are timed as driven by a ``BUFx4`` and outputs as
loaded with 10 fF.

On the south edge the pins run west to east in this order: the pairs
``scan_in[k]``, ``scan_out[k]`` for chains 0 to 7, then ``ring_in_data``,
``ring_in_valid``, ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``clk``,
``scan_en``, ``test_mode``, ``ring_out_data``, ``ring_out_valid``, and the
pairs for chains 8 to 15. No pin stands on the north edge or on the east edge
beside the keep-out.

Clocks
------

``clk`` runs at 850 MHz (1.176 ns) and ``ring_clk`` at 100 MHz. The two are
asynchronous and exchange only handshakes through synchronizers. Each has a
buffered tree from its pin. The macros hang on the ``clk`` register tree about
50 ps ahead of the registers of their lane, which the context loop relies on.
In shift mode the tester drives both pins at 100 MHz, and the shift constraints
give the two clocks the same edges at the pins, so they must be driven in
phase.

We measured the trees on the routed databases with the layout tool, one corner
per session with only that corner's Liberty loaded, the functional constraints,
and parasitics extracted from each database. A figure is the rising-edge
arrival at a clock pin, midway between its early and late arrival under the 5%
derate, with an ideal edge at the block's clock pin. Insertion is the mean over
the register clock pins, and skew is the spread between the earliest and the
latest register.

.. list-table:: Clock arrival from the block's pin (ps)
   :header-rows: 1

   * - Database
     - Corner
     - Clock
     - Insertion
     - Registers
     - Skew
     - Macro clock pins
   * - A0, layout run 17
     - SS
     - clk
     - 272.1
     - 251.9 to 294.7
     - 42.8
     - 211.0 to 230.7
   * - A0, layout run 17
     - SS
     - ring_clk
     - 157.9
     - 153.6 to 164.3
     - 10.7
     -
   * - A0, layout run 17
     - FF
     - clk
     - 153.3
     - 141.4 to 165.7
     - 24.2
     - 120.0 to 131.6
   * - A0, layout run 17
     - FF
     - ring_clk
     - 90.8
     - 86.8 to 94.8
     - 8.0
     -
   * - B0 ECO, run 19
     - SS
     - clk
     - 272.3
     - 252.1 to 295.0
     - 42.8
     - 211.2 to 231.0
   * - B0 ECO, run 19
     - SS
     - ring_clk
     - 157.9
     - 153.6 to 164.3
     - 10.7
     -
   * - B0 ECO, run 19
     - FF
     - clk
     - 153.4
     - 141.5 to 165.8
     - 24.3
     - 120.1 to 131.8
   * - B0 ECO, run 19
     - FF
     - ring_clk
     - 90.8
     - 86.8 to 94.8
     - 8.0
     -

With the ``BUFx4`` that the block's constraints put on the clock pins, all
arrivals move later by about 33 ps at SS and 12 ps at FF, and the skew stays
the same. That gives the 305 ps and 165 ps of ``clk`` insertion that
``make targets`` reports. Sessions with the shift constraints gave the same figures,
because the tree and its gates are the same in both modes. The registers next
to the ports sit within 14.8 ps of the ``clk`` mean at SS and 8.7 ps at FF, and
within 2.6 ps of the ``ring_clk`` mean. The specification allows 5% of the
period for skew (58.8 ps for ``clk``) and a third of it for insertion (392 ps).

To balance the chip's tree with the block, take the insertion above plus the
delay of the chip's driver at the pin. The arrivals are nominal for each
corner, so the chip's OCV derates come on top.

Resets
------

Each domain has an active-low reset pin, sampled by a two-stage synchronizer on
its own clock and applied synchronously. The clocks must run during reset. The
reset of one domain leaves the other domain working, as *Evaporite-ARE
interface*, section "Resets", describes in full.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low
     - What it resets
     - What the other domain does
   * - ``rst_n``
     - 40 ns (four ``ring_clk`` periods), so that the ring domain sees it
     - records, windows, lanes, counters and sequence numbers, all context words, CONTROL. No port accepts a transfer while its logic is in reset, and ``rec_tready`` stays low for 128 cycles after it while the contexts are cleared
     - the ring answers CORE_RESET for all registers but ID, and reads NOT_VALID after it until each shadow is refreshed
   * - ``ring_rst_n``
     - none in the specification. We ask for two ``ring_clk`` periods (20 ns), so that the synchronizer is sure to see it. The testbench holds it low for five
     - the ring node, its shadows and its side of both handshakes, and a frame in flight
     - the core keeps coding with the register values it holds, and a ring write whose handshake was in flight either completes or is lost

The pins are asynchronous. The wire from each pin to its synchronizer is
bounded to one core period in func mode, and no hold check applies to it. With
``test_mode`` at 1 the pins reset their domains directly, for the tester.

Scan
----

All 26,994 flip-flops are on 16 chains, ``scan_in[k]`` to ``scan_out[k]``,
numbered west to east. Chains 1 and 3 hold 1,688 flops and the others 1,687.
Chain 14 holds the 504 ``ring_clk`` flops at its end, after 1,183 ``clk``
flops, so ``scan_out[14]`` is timed on ``ring_clk`` and the other scan ports on
``clk``. The stitching puts a lockup latch (``DLLx1``) on any step from a
``ring_clk`` flop to a ``clk`` flop. Because the ``ring_clk`` flops end their
chain, no chain has such a step, and the final netlists of A0 and B0 hold no
lockup latch. No chain ends on the first stage of a synchronizer.

``scan_en`` and ``test_mode`` are static and must be held at 0 in func mode.
Shift mode holds both at 1, with both clocks at 100 MHz from the tester and
4 ns each way at the scan ports against the chain's clock. ``scan_en`` also
drives the test enable of all 983 clock gates, so no register stops while
shifting. It has a buffer tree, and the layout gave it eight core periods to
settle. These are the only two modes. There is no constrained capture mode.

Power
-----

The block is fed at points on its M9 straps where the M8 and M9 straps of the
same net cross. The points lie on a 40 um grid in both directions, starting at
(12.16, 12.16) um for VDD, with VSS offset by 20 um in x and y. That gives 23
VDD and 18 VSS points on the core and none in the keep-out. The chip's bumps or
its grid must feed the block at these points. The block's grid runs M1 and M2
rails, M5 to M7 straps, and 1.6 um M8 and M9 straps in two sets every 40 um
with one more strap of each net along each core edge.

Sign-off computes the static drop at SS from the power of its run of the
testbench's workload, 128.6 mW for the whole block, with an ideal source at
every feed point.

.. list-table:: Static drop at SS, 0.63 V (sign-off of A0 and B0 in release 1.0)
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point (A0)
     - Left of the chip's 3%
   * - VDD
     - 2.45% (15.5 mV)
     - upper context macro of lane 7
     - 0.55% (3.4 mV)
   * - VSS
     - 2.74% (17.3 mV)
     - lower context macro of lane 4
     - 0.26% (1.6 mV)

The drop of the chip's grid and bumps down to the feed points adds to the
block's own, so the chip's budget of 3% per rail is shared between them. The
block uses the share in the table and leaves the rest to the chip. VSS is the
tighter rail because the bump offset gives it fewer points than VDD. If the
chip cannot hold its part within 1.6 mV on VSS, the two shares have to be set
again together. The context macros draw most of the current (4.7 mW each on the
workload), and their drop builds up between their M4 pins and the M8 straps
(*Static drop at the context macros*, the record of layout run 17).

North-east keep-out
-------------------

A 30 um square at the north-east corner of the core, from (206.628, 119.040) to
(236.628, 149.040) um, is left to the chip's thermal and process monitor, which
is placed there to sense this block. The block has no cells or power straps in
it, all routing and cut layers carry an obstruction over it, and the abstract
leaves it free on all layers. The monitor must therefore take its supply and
signals from the chip. The coded output pins on the east edge stop below the
square, and the four lane slots of the north row end west of it.

A0 and B0
---------

B0 raises the hold uncertainty from 5 to 10 ps and cuts the maximum transition
from 160 to 110 ps. ``make b0`` runs the ECO script on A0's final database with
A0's constraints patched to those two values (``make b0-constraints``), and it
writes ``build/b0/6_b0.odb``. The script only adds and resizes cells on data
nets. ``make b0-equivalence`` proves B0's netlist equal to A0's register by
register with the scan paths included, and sign-off proves it again. The
macros, clock tree, pins and pin order, outline and scan order are frozen,
which sign-off and ``make b0-checks`` confirm against A0.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Hold uncertainty, maximum transition
     - 5 ps, 160 ps
     - 10 ps, 110 ps
   * - Cells changed
     - none (the base)
     - 1,149 added, 239 resized, none removed, 15 moved (limits 2,500 and 958)
   * - Setup at SS, hold at FF (sign-off)
     - +55.5 ps, +6.7 ps
     - +54.8 ps, +9.2 ps
   * - Worst data transition at SS (sign-off)
     - 116.4 ps
     - 100.9 ps
   * - Cell area, power (sign-off)
     - 16,734.8 um2, 128.58 mW
     - 16,825 um2, 128.59 mW
   * - Clock tree
     - as in "Clocks"
     - A0's tree, its arrivals within 0.3 ps of A0's

For the chip, B0 differs from A0 in the cells on its data nets, its constraints
and its views. The pins, the clock insertion and the static drop are the same.

B1 stepping
-----------

B1 is B0 with two register changes, made as an ECO on B0's routed database
(``make b1``, written to ``build/b1/6_b1.odb``). Its targets, pins, clock tree,
macros, scan order and outline are B0's, and every cell that it keeps stands
where it stands in B0. For the chip it differs from B0 in these ways:

.. list-table::
   :header-rows: 1

   * - Item
     - A0 and B0
     - B1
   * - ID (0x00)
     - 0x45560001
     - 0x45560002
   * - FIRST_BIN (0x08)
     - the latest record's first-bin latency; every accepted header restarts the measurement
     - the largest first-bin latency since the statistics were cleared, one record followed at a time
   * - Spare gates
     - none
     - 61 groups of INVx1, INVx2, NAND2x1, NOR2x1, AOI21x1, OAI22x1 and BUFx2 (RVT), inputs on a TIELOx1, outputs open
   * - Views
     - their own
     - B1's own (``make views`` writes them beside B0's)

Firmware tells B1 from the earlier steppings by its ID. Under load, B1's
FIRST_BIN reads the slowest record that it measured, which for a record
dealt to a busy lane is 100 cycles or more, where B0 reads the 5 to 7 cycles of
the last record that found an idle lane. The rules for a clear and a core
reset are in the interface (*Evaporite-ARE interface*, section "Registers").

B1 passed the sign-off command alone in run 55 (*B1 stepping* in the run
records), and again in the release run of release 1.3 (run 63) from a
database rebuilt byte for byte, with B0's targets: setup +44.6 ps at SS (B0 +54.8 ps, the new compare into FIRST_BIN
being B1's worst path), hold +9.2 ps at FF, a worst data transition of
100.9 ps, a static drop of 2.45% on VDD and 2.74% on VSS, 16,874.7 um2 of
cells and 128.60 mW. Its pins, clock insertion and drop are B0's.

The spare gates are named ``spare_gRR_CC_MASTER_0``, with one group within
20 um of every cell of each lane, the parser and the control unit. A later
change of logic can use them in the metal layers alone. A change that needs
a register needs new base layers, since B1 has no spare flops. The spares
add 40.0 um2 of cells and their leakage, and nothing else.

C0 stepping
-----------

C0 is B1 with three repairs to the RTL (*Evaporite-ARE specification*, section
"C0 stepping"), laid out from the floorplan on with the same scripts as the
other levels, A0's outline, macros, grid and pin edges, and B0's hold
uncertainty (10 ps) and transition limit (110 ps) in both modes. ``make
c0-TARGET`` makes any target for it in ``build/c0``. Its registers and
their behaviour at the pins are B1's, except in these three cases:

.. list-table::
   :header-rows: 1

   * - Case
     - B1
     - C0
   * - FIRST_BIN of a record dealt to a lane that still holds a record which has not had its first bin
     - ends at that earlier record's first bin
     - ends at the record's own first bin
   * - a record dealt to the lane whose last base beat is still on its way in
     - the lane counts one beat freer than it is, and may take a record it has no room for, so later input waits on it
     - the beat counts as taken
   * - a window number that comes round again while a bank still holds the window 256 loads older
     - the record can be coded against the old window, without a flag
     - a bank retires once N is 128 loads past its window, so the record waits for the new load

Firmware cannot tell C0 from B1 by ID. Its netlist, parasitics and views are
its own, and the pins are placed by the same scripts on the same outline, so
their coordinates come from C0's LEF view (``build/c0/views/c0/evaporite.lef``).

.. list-table::
   :header-rows: 1

   * - Figure (run 66)
     - B1 (release 1.3)
     - C0
   * - Setup at SS, hold at FF (sign-off)
     - +44.6 ps, +9.2 ps
     - +39.5 ps, +7.6 ps
   * - Worst data transition at SS (sign-off)
     - 100.9 ps
     - 90.2 ps
   * - Static drop on the workload (sign-off)
     - 2.45% VDD, 2.74% VSS
     - 2.45% VDD, 2.74% VSS
   * - Power on the workload at SS (sign-off)
     - 128.60 mW
     - 128.63 mW
   * - ``clk`` insertion and skew at SS (``make targets``)
     - B0's tree
     - 304.1 ps, 47.8 ps (167.2 ps and 27.5 ps at FF)
   * - Cells at synthesis, placed (sign-off)
     - 76,494, 97,612
     - 77,129, 102,888

900 MHz grade
-------------

The grade ``evaporite-900`` is the repaired RTL (A0's function with C0's
three repairs) on A0's outline, pins, macros and grid, laid out again for
``clk`` at 900 MHz (1.1111 ns). It has B0's hold
uncertainty (10 ps) and transition limit (110 ps) in both modes, and no ECO
stepping. ``make grade-TARGET`` makes any target for it in ``build/g900``:
``make grade-gds`` the layout, ``make grade-views`` its views in
``build/g900/views/g900`` under the same names as A0's, and ``make
grade-views-check`` their check. ``make signoff`` builds and signs it off with
the other levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - 900 MHz grade
   * - ``clk`` period
     - 1.176 ns
     - 1.1111 ns
   * - Hold uncertainty, maximum transition
     - 5 ps, 160 ps
     - 10 ps, 110 ps
   * - Port budgets
     - 600 ps (``rec_``, ``ref_``), 500 ps (``cod_``), 4,000 ps (ring)
     - the same in ps, since they stand for wires across the die
   * - ``clk`` insertion and skew at SS, with the ``BUFx4`` driver (``make targets``)
     - 305.2 ps, 42.8 ps
     - 300.2 ps, 50.4 ps
   * - the same at FF
     - 165.1 ps, 24.2 ps
     - 164.4 ps, 33.4 ps
   * - Static drop on the workload (sign-off)
     - 2.45% VDD, 2.74% VSS
     - 2.58% VDD, 2.92% VSS
   * - Power on the workload at SS (sign-off)
     - 128.58 mW
     - 135.79 mW

The grade's own netlist comes from synthesis at its period and differs from
A0's, so its views, and not A0's, must be used with it. The pins, their
order and layers, the keep-out and the supply points are A0's. The insertion
bound is a third of the grade's period (370 ps) and the skew bound 5% of it
(55.6 ps). The drop is closer to the 3% limit than A0's, so the chip's share
of the drop at this block is smaller by the same amount.

Compact derivative
------------------

The compact ``evaporite-compact`` is the repaired RTL laid out again on a die of
227.880 x 142.560 um (32,487 um2, 90% of A0's) for a smaller slot, with
``clk`` at 850 MHz and B0's hold uncertainty (10 ps) and transition limit
(110 ps). It has no ECO stepping. ``make compact-TARGET`` makes any target
for it in ``build/compact``: ``make compact-gds`` the layout, ``make
compact-views`` its views in ``build/compact/views/compact`` under the same
names as A0's, and ``make compact-views-check`` their check. ``make signoff``
builds and signs it off with the other levels.

The pins keep A0's edges, order and layers (``rec_*`` on the north half of
the west edge, ``ref_*`` on its south half, ``cod_*`` on the east edge below
the keep-out, ring, clocks, resets and scan on the south edge), spread over
the shorter edges, so their coordinates are the compact's own and come from
its LEF view. The keep-out is the same 30 um square at the north-east corner
of the core. The south row of context macros stands half a lane pitch east
of the north row, which changes nothing at the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - Compact
   * - Die, core
     - 238.788 x 151.200 um, 234.468 x 146.880 um
     - 227.880 x 142.560 um, 223.560 x 138.240 um
   * - Hold uncertainty, maximum transition
     - 5 ps, 160 ps
     - 10 ps, 110 ps
   * - Supply feed points (bumps on M9, 40 um pitch)
     - 23 VDD, 18 VSS
     - 23 VDD, 15 VSS
   * - ``clk`` insertion and skew at SS, with the ``BUFx4`` driver (``make targets``)
     - 305.2 ps, 42.8 ps
     - 293.5 ps, 54.9 ps
   * - the same at FF
     - 165.1 ps, 24.2 ps
     - 162.2 ps, 39.8 ps
   * - Static drop on the workload (sign-off)
     - 2.45% VDD, 2.74% VSS
     - 2.10% VDD, 2.93% VSS
   * - Power on the workload at SS (sign-off)
     - 128.58 mW
     - 128.94 mW

The grid is A0's, and the feed points follow the same 40 um pattern from
the core's corner, so VSS loses the column east of x = 192 um and the row
north of y = 112 um. Sign-off's feed points for the compact are in
``signoff/evaporite_compact.bumps.toml``. The chip must land its bumps
there, or read the block's drop again with its own. The VSS drop leaves
0.07 points of the 3% to the chip, less than A0's 0.26.

The compact's netlist comes from synthesis with its own constraints (the
110 ps transition limit), 76,999 cells, so its views, and not A0's, must be
used with it. Its figures are those of run 66 (*C0 stepping* in the run
records).

Open items
----------

- The block is not signed off. The sign-off command passed on C0, the grade
  and the compact (run 66 at ``a8d60e5``), but the views' comparison in a
  small top, one of the project's own checks, fails on each, and each level's
  miss stands in ``signoff/pending``. Into a 100 um top wire the models read
  outputs up to 1.58 ps better on hold and 2.19 ps worse on setup at SS, and
  up to 2.45 ps better on setup and 2.61 ps worse on hold at FF, against
  1 ps better and 2 ps worse allowed. With a register at the pin, the grade's
  rec_tdata[0] reads hold 2.40 ps better at FF. A chip that times the block by
  its models should leave 2.5 ps of hold margin at the block's outputs and
  inputs, or time the block flat. Release 1.3's levels failed the same
  comparison in run 63.
- C0 reads the same ID as B1 (0x45560002).
- Timing through the SRAM macros and the block's power rest on typical-only
  macro views and are estimates (see "Views").
- The views are not part of the sign-off command's run, and no view has been
  tried in a real chip. The models were timed in a small top with ideal
  clocks, where the outputs into a long wire read up to 2.31 ps better than
  the flat block and the inputs within 0.90 ps, but for five long input nets
  of the grade (see "Timing models"). ``make views-check`` compares the models
  with the block at 21 ports of the four interfaces, at two transitions and
  three loads. The clock-to-output tables add a load dependence and a clock-edge
  dependence that were each timed on one line of the table, and the models'
  clock-tree paths were not compared with the block.
- No antenna check has been run on the block or at its pins, since the kit
  has no antenna rules (see "Views").
