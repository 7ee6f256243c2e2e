B1 stepping: a late functional change on B0's routed database
==============================================================

B1 is B0 with two register changes (*Evaporite-ARE specification*, section "B1 stepping"): FIRST_BIN
holds the largest first-bin latency since a clear, following one record at a time, and ID reads
0x45560002. The change is made as an ECO on B0's routed database, so B0's closure is kept, and B1
carries spare gates for a later change in the metal layers. Run 55 built it in the main build folder
from B0's released database (DEF ``941b4d0b...``) with the scripts of commit ``63707a5`` and signed it
off alone; run 56 ran B1's own checks and their faults on it.

The functional patch
--------------------

No tool computes a functional patch, so ``eco/b1_patch.py`` finds it. The patched RTL is synthesized
with A0's settings (``make b1-synth``, 76,512 cells against A0's 76,618). Synthesis renumbers cells
all over the design, the lanes included, so cell and net names cannot be matched. The script
simulates B0's routed netlist and the new netlist bit-parallel from the same register, port and
macro values (4,096 random patterns, half of them biased towards 0 or 1 so that carries and compares
toggle, ``scan_en`` and ``test_mode`` held at 0) and compares every register input, clock gate enable,
macro input and output port. On A0's own netlist against B0 it finds no difference at any of the
30,583 endpoints. On B1's netlist it finds 69:

.. list-table::
   :header-rows: 1

   * - Registers
     - Endpoints
     - Why
   * - ``u_csr.first_bin[31:0]``
     - 32 D inputs
     - the held value is replaced only by a larger count (the enable stays B0's)
   * - ``u_csr.u_first_elapsed`` (``low``, ``high``, ``low_full``)
     - 33 D inputs
     - the count restarts only when a measurement starts
   * - ``u_csr.first_wait_deal``, ``u_csr.first_wait_bin``
     - 2 D inputs
     - a header starts a measurement only when none is open
   * - ``u_ring.transmit_bits[1:0]``
     - 2 D inputs
     - ID 0x45560002

No clock gate's enable changed: synthesis keeps first_bin's enable as it was and puts the compare in
the data path. For each changed endpoint the script walks the new netlist's cone back and stops at
any net whose signature equals a B0 net's (or its complement, through one inverter), so only logic
with no equivalent in B0 is copied. B0 cells of the old logic that compute a function the patch needs
are rewired in place rather than removed and copied (69 cells), which took the change from 166 added
and 108 removed to 97 added and 39 removed. A second simulation with another seed and 16,384 patterns
checks every endpoint of the patched B0 against the new netlist; with one patch cell dropped it fails
and writes no patch. The proofs of record are sign-off's, below.

The layout session
------------------

``eco/b1.tcl`` reads B0's database, sources the patch and places each new cell at the centroid of its
drivers with every kept cell locked. It then adds the spare gates, routes only the nets whose pins
changed, and repairs slew (with ``test_mode`` free) and hold (11 ps over the uncertainty) with every B0
cell and net outside the change fenced off. Setup would be repaired only where the changed logic
misses, and without the repair's last sizing step, which on the compact's run 39 moved thousands of
cells to a slower threshold (*Compact derivative*, section "Setup lost in run 39"). It was not needed.

The patch alone left 252 pins over the transition limit and the changed logic at -16.93 ps at SS in
the session's own reading, because its new loads hang on B0 nets that were sized for fewer. One round
fixed both with 28 slew buffers and 16 buffers that keep the new loads off the nets into scan inputs,
so that every chain keeps B0's drivers (a trial without them failed ``make b1-frozen`` on two scan
inputs). No hold buffer was needed: the changed logic's worst hold at FF is +45.34 ps.

=========================================  =======================================================
Item                                       Run 55
=========================================  =======================================================
Patch cells added                          97 (AO32 20, OA332 14, INV 17, AND 10, OR 12, OA22 6, others 18)
Other cells added                          44 (28 slew buffers, 16 scan-input isolation buffers)
Cells removed, resized, moved              39, 0, 0
Change without the spares                  180 cells added, removed or resized (limit 300)
Nets routed again                          380, and 61 spare tie nets
Router markers                             0
Spare cells                                488 in 61 groups, 40.0 um2 (427 gates and 61 tie cells)
Session timing, B0 and B1                  setup +41.63 and +18.73 ps at SS, hold +9.19 ps at FF both
Changed logic (session)                    setup +18.73 ps at SS, hold +45.34 ps at FF
Run time                                   47 s for the session at 8 threads, 5 minutes for final timing
=========================================  =======================================================

The session reads the changed logic's worst setup on the new 32-bit compare, from the elapsed count to
FIRST_BIN's data inputs, a ripple of 20 patch cells (report ``build/b1/reports/b1_changed_setup_ss.rpt``)::

    Startpoint: u_csr.u_first_elapsed.low[3]$_DFF_P_
    Endpoint: u_csr.first_bin[6]$_DFFE_PP_
     3    2.16   48.63  103.16  444.54 v u_csr.u_first_elapsed.low[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    0.83   21.44   48.19  584.26 ^ eco_b1_13/Y (OA332x1_ASAP7_75t_L)
     3    3.26   33.68   40.94 1251.95 v eco_b1_37/Y (AO32x1_ASAP7_75t_SL)
    18   10.20   57.03   39.11 1291.06 ^ u_csr._3403_/Y (INVx3_ASAP7_75t_R)
                                 18.73   slack (MET)

and its worst hold at FF on the counter's own loop (``u_first_elapsed.low[5]`` to itself, +45.34 ps).
Final timing as sign-off reads it (``make b1-timing``) finds the same compare as B1's worst setup
endpoint, ``u_csr.first_bin[6]/D`` at +44.61 ps, 10.15 ps below B0's worst. No data input of a changed
register is among the 158 hold endpoints that final timing lists nearest the limit at FF; the nearest
endpoint of a changed register is the scan input of ``u_first_elapsed.low[3]`` at +17.52 ps, a path
that B1 keeps from B0. B1's worst hold, +9.18 ps, is B0's own path into
``u_parser.u_input.main_data[41]``.

Spare gates
-----------

Each group holds one INVx1, INVx2, NAND2x1, NOR2x1, AOI21x1, OAI22x1 and BUFx2, all RVT like most of
the design, with their inputs on a TIELOx1 and their outputs open. An OAI22 serves as an OAI21 with
one input low, and B0 uses it more (836 against 176). Inputs are tied low because a group then leaks
7.1 nW at SS against 12.2 nW tied high. The groups stand on a 12 x 7 grid of 19.5 x 21.0 um, one per
415.5 um2 of the 25,342.5 um2 of placeable core, skipping macros, halos and the keep-out, and five more
stand at the farthest cells that the grid left over 20 um from a group. The cells and their tie nets
are ``dont_touch`` in the database, so no repair takes them. There are no spare flops: a spare flop
would be a sink off the frozen tree and a flop off the chains.

============  ==============  ======================
Unit          Cells           Farthest from a group
============  ==============  ======================
lanes 0 to 7  7,470 to 7,775  16.7 to 19.6 um
parser        2,588           15.2 um
csr           3,068           19.7 um
============  ==============  ======================

.. figure:: b1_eco.png

   B1 (run 55): the 97 patch cells in red, in the control unit and the ring node,
   and the 488 spare cells in cyan, over the macros' outlines (``make b1-picture``, drawn by ``eco/b1_image.tcl``).

Sign-off
--------

``signoff run signoff/evaporite_b1.toml --record`` gave SIGNOFF PASS for ``evaporite-b1`` (29 checks)
on run 55's database, in 32 minutes at 8 threads, and its figures are recorded in ``runs/signoff.csv``.
A first run the same way without ``--record`` failed only the record check, which needs a row for the
level. Sign-off's equivalence proved all 26,994 registers, 154 outputs and 2,486 macro inputs equal to
the resynthesized patched netlist, and its RTL check compared B1 with the patched RTL (15 of 83,622
points rest on its random runs, the parser's beat counter as on A0). Both hold ``scan_en`` at 0; the
shift-mode proof against B0 is ``make b1-shift-equivalence``. The frozen check found no change of
ports, clock tree, pins, pin order, outline or the place of any kept cell, with the 39 removed cells
listed in ``signoff/evaporite_b1.toml``. Sign-off counts the spares in its cell figures, so its
change is 629 cells added (141 and the 488 spares), 39 removed and none resized, 668 against the goal of
1,000, and none moved against 97.

=======================================  ==========================  ==========================
Figure (sign-off)                        B0, run 50                  B1, run 55
=======================================  ==========================  ==========================
Setup at SS, both modes                  +54.8 ps                    +44.6 ps (``first_bin[6]``)
Hold at FF, both modes                   +9.2 ps                     +9.2 ps
Worst data transition at SS              100.9 ps                    100.9 ps
Static drop VDD, VSS                     2.45%, 2.74%                2.45%, 2.74%
Power                                    128.59 mW                   128.60 mW
Placed cells                             97,022                      97,612
Cell area                                16,825.0 um2                16,874.7 um2
Wire length                              795,987 um                  799,290 um
Bench: bins per cycle, first bin         7.588, 6                    7.588, 6 (contended 66)
Mutants, coverage                        27 of 30 and 20 of 20,      27 of 30 and 20 of 20,
                                         100% lines, 99.6% branches  100% lines, 99.6% branches
=======================================  ==========================  ==========================

B1's hand-off views and their check come with the views' own change (*Hand-off views of A0 and B0*,
runs 58 and 60). The release run of release 1.3 (run 63) built B1 from an empty folder at ``c188c73``:
its DEF equals run 55's byte for byte (``9f1b3ae2...``), every B1 own check passed, and sign-off gave
SIGNOFF PASS for ``evaporite-b1`` (30 checks) with the release bars and the record check passing, at the
figures above.
