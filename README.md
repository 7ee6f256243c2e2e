# Evaporite-ARE

Evaporite-ARE is an eight-lane context-adaptive binary arithmetic encoder for
aligned sequencing reads, the compression block of a genomic
computational-storage controller. It takes records (reads with their CIGAR)
and reference windows on two AXI4-Stream inputs, codes every base against the
reference with adaptive contexts at one bin per lane per cycle, and sends
lane-tagged coded records out on a 128-bit AXI4-Stream. It is built flat in
ASAP7 at 850 MHz with 18 SRAM macros, and in a 900 MHz grade for the
high-end card. B1, a later stepping, changes two registers by an ECO on B0's
routed database and carries spare gates.

![Routed layout of A0](doc/layout.png)

*A0 as routed in layout run 17 and released: standard cells, macros, routing on M2 to M7 and the
30 x 30 um keep-out in the north-east corner. `make picture` draws it from the final DEF with
`flow/layout_picture.py` (run 49, scripts committed as `6131789`).*

## Status

**Release 1.3 (A0, B0, B1, the 900 MHz grade and the compact derivative) is
the signed-off release.** It is `make signoff SIGNOFF_FLAGS=--release` (run 63
in the table of runs, *Layout runs*) on a clean checkout of commit `c188c73`
with an empty build folder and 8 threads, 7 h 30 min: SIGNOFF PASS for
`evaporite` (A0, 29 checks), `evaporite-b0` (B0, the ECO on A0, 30),
`evaporite-b1` (B1, the ECO on B0, 30), `evaporite-900` (the 900 MHz grade,
29) and `evaporite-compact` (the compact derivative, 29), with the release
bars applied and every record check passing. The run rebuilt the DEFs of A0,
B0, the grade and the compact byte for byte as in release 1.2, and B1's as in
its run 55, whose figures were recorded with `--record`. Every own target
check passed on all five levels, with B0's and B1's frozen, count, clock-gate
and proof checks, and the views check proper passed on all five; the views'
comparison in a small top failed on every level, as a listed miss: outputs
into a 100 um top wire read up to 2.31 ps better on hold and 2.73 ps worse on
setup than the flat block (see *Open items* below), so `make signoff` ended
with exit status 2 after all five sign-offs passed. The RTL is frozen (see the
specification, section "RTL freeze"); B1's change is a patch on it.

The compact derivative, `evaporite-compact`, is A0's RTL at 850 MHz on 90% of
A0's die (32,487 um2) with B0's electrical targets. The B1 stepping,
`evaporite-b1`, is B0 with FIRST_BIN holding the largest first-bin latency and
ID 0x45560002, made as an ECO on B0's routed database with 488 spare cells.

| Target | Specification | A0 (850 MHz) | B0 | B1 | 900 MHz grade | Compact | Measured by |
|---|---|---|---|---|---|---|---|
| Clock | A0, B0, B1 and compact 850 MHz (1.176 ns), grade 900 MHz (1.1111 ns); SS 0.63 V 100 C with 5% OCV | setup +55.5 ps at SS, hold +6.7 ps at FF, both modes | setup +54.8 ps, hold +9.2 ps with 10 ps of uncertainty | setup +44.6 ps, hold +9.2 ps with 10 ps of uncertainty | setup +43.6 ps, hold +7.0 ps with 10 ps of uncertainty | setup +27.5 ps, hold +9.6 ps with 10 ps of uncertainty | sign-off slack |
| Uncertainty | 35 ps setup; hold 5 ps (A0), 10 ps (B0, B1, grade, compact) | applied in both modes | applied | applied | applied | applied | sign-off sdc |
| Maximum transition | 160 ps (A0), 110 ps (B0, B1, grade, compact) | worst data slew 116.4 ps at SS | 100.9 ps | 100.9 ps | 90.7 ps | 81.7 ps | sign-off electrical |
| Static IR drop | at most 3% per rail | 2.45% VDD, 2.74% VSS | 2.45%, 2.74% | 2.45%, 2.74% | 2.60%, 2.92% | 2.10%, 2.88% | sign-off ir |
| Sustained throughput | at least 7.5 bins per cycle | 7.588, 6.45 Gbins/s | same RTL | 7.588 on B1's RTL | 7.588, 6.83 Gbins/s | 7.588, 6.45 Gbins/s | bench `workload` |
| First bin after acceptance | at most 7 cycles; by design 6 (5 with no reference or no bins, or from the window's last word on, one more with beat 1) | 6 at every start offset of a one-operation record against a window | same RTL | 6 at every start offset, as A0; FIRST_BIN holds 66 for a record behind a busy lane | same RTL | 6, as A0 | bench `latency_offsets` |
| Flush latency | within F = 10 + 8 x (4 + ceil(M / 16)) | 43 cycles (F = 90 for that case; 2,826 for the longest record) | same RTL | 43 cycles | same RTL | 43 cycles | bench `latency_flush` |
| Size | about 51,000 cells, corrected to 77,000 | 76,600 cells at synthesis | 1,388 cells added or resized | 97 patch cells and 44 buffers added, 39 removed, none resized (180 of 300); 488 spare cells | 78,525 cells at synthesis | 76,811 cells at synthesis | sign-off size, `make b0` |
| Outline | 1.6:1 at 54% starting utilization; compact at most 32,490 um2 | 234.5 x 146.9 um core, 53.8%, die 36,105 um2 | frozen | frozen | A0's outline, 54.5% | 223.6 x 138.2 um core, 61.9%, die 32,487 um2 | `check_floorplan`, sign-off goals |
| SLVT share | at most 28% of cells | 4.52% | 4.46% | 4.45% | 4.33% | 3.30% | `make targets`, `make b0-checks`, `make b1-checks` |
| Hold buffers | under 10% of cell area | 1.22% | 1.74% | 1.74% | 1.67% | 1.75% | `make targets`, `make b0-checks`, `make b1-checks` |
| Clock tree | skew at most 5% of the period, insertion at most a third | clk skew 42.8 ps and insertion 305.2 ps at SS (24.2 and 165.1 ps at FF) | frozen | frozen; every register on B0's clock net | skew 55.4 ps (bound 55.6) and insertion 299.6 ps at SS (34.5 and 166.2 ps at FF) | skew 49.2 ps (bound 58.8) and insertion 292.0 ps at SS (31.9 and 158.2 ps at FF) | `make targets` |
| Signal layers | M1 to M7, M8/M9 power | met | met | met | met | met | `check_floorplan`, sign-off routing |
| Scan | 16 chains, clock gating | 16 chains of 1,687 to 1,688 flops, 983 clock gates on scan_en; every chain shifts | scan order as in A0; every chain shifts | scan order as in B0; every chain shifts; equal to B0 in shift | 16 chains, every chain shifts | 16 chains, every chain shifts | `check_floorplan`, `make scan-shift`, `make b0-frozen` |
| Timing exceptions | each with a reason, none a blanket | 13 over 4,269 endpoints, the shift mode's hold exception narrowed to 51 pins | same | same | same | same | sign-off exceptions, `make shift-exceptions` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | same RTL | 27 of 30, 20 of 20 on B1's RTL | same RTL | same RTL | sign-off mutants |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | same RTL | 100% lines, 99.6% branches on B1's RTL | same RTL | same RTL | sign-off coverage |
| B0 ECO | at most 2,500 cells added or resized, 1% moved, setup at SS not negative | -- | 1,149 added, 239 resized, 15 moved; setup +54.8 ps | -- | -- | -- | `make b0`, `make b0-frozen`, sign-off goals and frozen |
| B0 proof | B0 equal to A0 | -- | equal, register by register with scan | -- | -- | -- | `make b0-equivalence`, sign-off equiv |
| B1 ECO | at most 300 cells changed without the spares, 1,000 with them, 97 moved; setup at SS not negative | -- | -- | 180 without the spares, 668 with them, none moved; setup +44.6 ps | -- | -- | `make b1`, `make b1-eco-count`, sign-off goals and frozen |
| B1 proofs | B1 equal to its RTL, and to B0 in shift mode | -- | -- | equal to the patched RTL and its resynthesis, register by register; equal to B0 with scan_en at 1 | -- | -- | sign-off equiv and rtl, `make b1-shift-equivalence` |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | flat timing with the views' SDC within 0.001 ps of final timing; 1,072 model arcs within 0.53 ps | the same, within 0.53 ps | flat timing and 1,072 model arcs within 0.53 ps; in a top, inputs within 0.08 ps on a long wire, outputs into it up to 2.31 ps better (a listed miss) | the same, within 1.18 ps | the same, within 0.91 ps | `make views`, `make views-check` |

Every column comes from the release run (run 63 at commit `c188c73`):
sign-off's reports for the sign-off, bench, coverage, mutant and size
figures, the floorplan stage's log for the starting utilization, the own
checks inside the run for SLVT, hold buffers, clock tree, scan, B0's and B1's
frozen items, B1's cell count and its proof against B0 in shift, and the views
check inside the run for the views. The figures equal release 1.2's (run 50)
for A0, B0, the grade and the compact, and run 55's for B1, whose databases
the run rebuilt byte for byte. B1's own checks were each seen to fail on a
bad input in run 56. The runs behind them are recorded in `runs/` (*B0 ECO
and its closure record*, *Final timing as sign-off reads it*, *Hand-off views
of A0 and B0*, *900 MHz speed grade*, *Compact derivative*, *B1 stepping*).

Open items: none in `signoff/pending`. In the release run (run 63) the
views' comparison in a small top failed on every level, on 376, 376, 376, 240 and 160 port
slacks: the models read outputs into a 100 um top wire up to 2.31 ps better
on hold and 2.73 ps worse on setup than the flat block, and the grade's
register at the pin reads hold up to 2.38 ps better on five long input nets
at FF (from the printed slacks; 2.37 ps in run 58), against 1 ps of optimism and 2 ps of pessimism allowed. The cause is
the boundary model's lumped output load, which a table model cannot avoid;
the integration notes give a chip the margins for these cases. A strong
buffer right at an input pin reads 1.10 ps better on the compact, a case the
check leaves out (run 58, scripts of `eaa6288`). The sign-off limits' port
driver (BUFx4) on 100 um of wire gives 81 to 115 inputs of B0, B1, the grade
and the compact an edge beyond 110 ps (run 63), so a chip must drive them
closer. Timing through the SRAM macros and the block's power rest on
typical-only macro views and are estimates. The release run timed A0, B0 and
B1 twice and built their views twice: `make views` starts a make of its own
with no prerequisites, so under `make signoff`'s parallel jobs it ran beside
the layout and ECO targets in the same build folder and asked for the same
final timing, and the parasitics file carries its date, so the views' inputs
had changed when the checks came. The checks and the views they compared are
those of the second pass; the order is not yet fixed in make. The compact's narrowest margins are
its VSS drop (2.88%, 0.12 points inside 3%) and its setup (+27.5 ps), both in
run 63 at `c188c73`. The
setup it lost to the 11 ps hold margin came from the route stage's setup
repair, not from the hold buffers, and placing the margin at the route stage
alone would have kept it (run 57, recorded in *Compact derivative*); the
released compact is unchanged. Its lanes start at 71.6% of their free area,
over the plan's 70% (run 39, the database that run 63 rebuilt). The grade's narrowest margins are its clock skew (0.2 ps
inside the bound) and its drop on VSS (0.08 points inside 3%), both in run 63
at `c188c73`; a clock-tree
change that would give it 51.1 ps was tried (run 48) but not applied. B1's
bench cannot show from the pins that a clear wins over a measurement
finishing in the same cycle (*Evaporite-ARE verification*, section "B1
stepping"). The known weaknesses of the own checks are listed in the
verification document, section "Own target checks". Chip integration starts
from the integration notes (*Evaporite-ARE integration notes*).

## Using the repository

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. The tools
for synthesis, layout, simulation and equivalence, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst); the
rest of the repository speaks of them only through `tools/tools.mk`.

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci THREADS=8

It runs four streams side by side. The first checks the test cases against
their generator and runs the bench, its coverage, mutants and the lock
through the sign-off command, on A0's RTL and then on B1's patched RTL and
bench. The second synthesizes A0, places it, holds the placed design to the
floorplan and scan targets, proves the placed netlist equal to the RTL, and
runs the early sign-off on the placed design. The third and fourth do the
same for the 900 MHz grade and the compact, without the proof. So CI places
A0, the grade and the compact and runs the early sign-off on each; it runs
B1's bench, but B0 and B1, which are ECOs on routed databases, are not built
in CI. `.ci/run` first installs make, python3 and verilator from Debian
packages where they are missing. On a clean clone of `a7dd0b0`, with an empty
HOME, PATH alone and nothing else on the machine, CI passed in 342 s with the
lock check run (run 62); on `b6bb1e8`, which added the package step, it passed
in 1,029 s beside the release run's own checks (run 64). Without the compact
it took 352 s alone (run 61 at `bb65333`), and beside a views run 842 s (run
59 at `f99cd2e`). When CI ran its steps one after the
other, it took 984 s on `9e58809`.

| Target | What it does |
|---|---||---
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | the layout stages of A0, each redone only when its inputs' content changes |
| `make final-timing` | A0's final timing as sign-off reads it, func and shift at SS and FF |
| `make b0`, `b0-gds`, `b0-timing` | the B0 ECO on A0's final database, its GDS and its final timing |
| `make b1-rtl`, `b1-synth`, `b1-patch`, `b1`, `b1-gds`, `b1-timing` | B1's patched RTL and its synthesis, the functional patch of B0's netlist, the ECO on B0's final database, its GDS and picture, and its final timing |
| `make b1-bench`, `b1-checks`, `b1-check-faults` | the sign-off command's function checks on B1's RTL and bench, B1's own checks against B0, and their faults |
| `make views`, `views-check` | the hand-off views of A0, B0 and B1, and their check: flat timing with the views' constraints, the models' arcs against the block's own timing, and the models in a small top against the flat block |
| `make drop-estimate`, `drop-trial` | the static drop on the placed design, and of the macros alone on the floorplan, solved as sign-off solves it |
| `make hold-compare`, `clock-sinks` | the layout tool's hold against final timing's, endpoint by endpoint, and every register's clock arrival and path |
| `make targets`, `b0-checks` | the own target checks on A0, and on B0 with its frozen items against A0 |
| `make shift-exceptions` | each pin of the shift mode's hold exception is a functional input that scan_en deselects |
| `make rtl-equivalence`, `b0-equivalence` | the placed netlist against the RTL, and B0 against A0 |
| `make check-faults` | each own check, on a bad input on which it must fail |
| `make grade-TARGET` | any target above for the 900 MHz grade, in `build/g900` (`make grade-gds`, `grade-final-timing`, `grade-views`, `grade-targets`, `grade-check-faults`) |
| `make compact-TARGET` | any target above for the compact derivative, in `build/compact` (`make compact-gds`, `compact-views`, `compact-targets`, `compact-check-faults`) |
| `make picture` | the layout picture above, and the drawing of the floorplan's regions in the specification |
| `make signoff` | every level to GDS with its views and its own checks, the levels side by side, then the sign-off command on A0, B0, B1, the grade and the compact in turn |

`make signoff SIGNOFF_FLAGS=--record` also records the main figures in
`runs/signoff.csv`, which later sign-off runs are compared against, and
`SIGNOFF_FLAGS=--release` applies the release bars. The sign-offs run one
after the other and alone, because a sign-off beside other large runs ran out
of memory on a 47 GB machine. Release 1.0 (A0 and B0) was signed off by run
22 at commit `a8c356d`, release 1.1 by run 26 at `2c5465d`, release 1.2 by
run 50 at `67d5764`, and release 1.3 (with B1) by run 63 at `c188c73`. Keep `build/`
outside the checkout if you like (a link works).

| Folder | Contents |
|---|---||---
| `rtl/`, `models/` | SystemVerilog RTL, one module per file, and the context macro's model |
| `tb/`, `tests/cases/`, `model/` | the bench, its generated cases, and the reference model that writes them |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the layout flow's `flow.sdc` |
| `flow/`, `scripts/` | the layout stages as Tcl, and the floorplan and clock reports |
| `eco/` | the B0 and B1 ECO scripts, B0's constraint patch, B1's RTL and bench patches, the patch generator and make rules |
| `checks/` | the project's own checks of targets the sign-off command does not measure, and their faults |
| `signoff/` | sign-off configurations of A0, B0, B1, the 900 MHz grade and the compact, their feed points, the locked limits, and `pending` |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
