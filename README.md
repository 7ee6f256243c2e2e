# Evaporite-ARE

Evaporite-ARE is an eight-lane context-adaptive binary arithmetic encoder for
aligned sequencing reads, the compression block of a genomic
computational-storage controller. It takes records (reads with their CIGAR)
and reference windows on two AXI4-Stream inputs, codes every base against the
reference with adaptive contexts at one bin per lane per cycle, and sends
lane-tagged coded records out on a 128-bit AXI4-Stream. It is built flat in
ASAP7 at 850 MHz with 18 SRAM macros.

![Floorplan of layout run 17: context macros, reference banks, lane regions, keep-out and pin edges](doc/layout.png)

## Status

**Release 1.0: A0 and B0 are signed off.** `make signoff
SIGNOFF_FLAGS=--release` (run 22 in the table of runs, *Layout runs*), run on
a clean checkout of commit `a8c356d` with
an empty build folder and 8 threads, rebuilt both steppings from the RTL to
GDS and gave SIGNOFF PASS for `evaporite` (A0, layout run 17) and
`evaporite-b0` (B0, the ECO of run 19), with 29 and 30 checks passed and the
release bars applied, in 97 minutes in all. The pending list is empty. The project's own checks
passed in the same run: the target checks on A0 and on B0, B0's proof against
A0 and the views' read-back. The RTL is frozen (see the specification,
section "RTL freeze"). The commits after `a8c356d` change documents, the
default of `FLOW_HOME` in `tools/tools.mk` and the bad input of one own fault,
none of which that run read.

| Target | Specification | A0 | B0 | Measured by |
|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns), SS 0.63 V 100 C with 5% OCV | setup +55.5 ps at SS, hold +6.7 ps at FF, both modes | setup +54.8 ps at SS, hold +9.2 ps at FF with 10 ps of uncertainty, both modes | sign-off slack |
| Uncertainty | A0: 35 ps setup, 5 ps hold; B0: 10 ps hold | applied in both modes | applied in both modes | sign-off sdc |
| Maximum transition | A0: 160 ps; B0: 110 ps | worst data slew 116.4 ps at SS | 100.9 ps at SS | sign-off electrical |
| Static IR drop | at most 3% per rail | 2.45% VDD, 2.74% VSS | 2.45% VDD, 2.74% VSS | sign-off ir |
| Sustained throughput | at least 7.5 bins per cycle | 7.588 | same RTL | bench `workload` |
| First bin after acceptance | at most 7 cycles | 6 at every start offset | same RTL | bench `latency_offsets` |
| Flush latency | within F = 10 + 8 x (4 + ceil(M / 16)) | 43 cycles (F = 90 for that case; 2,826 for the longest record) | same RTL | bench `latency_flush` |
| Size | about 51,000 cells, corrected to 77,000 | 76,600 cells at synthesis | 1,388 cells added or resized | sign-off size, `make b0` |
| Outline | 1.6:1 at 54% starting utilization | 234.5 x 146.9 um core, 53.8%, die 36,105 um2 | frozen | `check_floorplan`, sign-off goals |
| SLVT share | at most 28% of cells | 4.52% | 4.46% | `make targets`, `make b0-checks` |
| Hold buffers | under 10% of cell area | 1.22% | 1.74% | `make targets`, `make b0-checks` |
| Clock tree | skew at most 5% of the period, insertion at most a third | clk skew 42.8 ps and insertion 305.2 ps at SS (24.2 and 165.1 ps at FF) | frozen | `make targets` |
| Signal layers | M1 to M7, M8/M9 power | met | met | `check_floorplan`, sign-off routing |
| Scan | 16 chains, clock gating | 16 chains of 1,687 to 1,688 flops, 983 clock gates on scan_en; every chain shifts | scan order as in A0; every chain shifts | `check_floorplan`, `make scan-shift`, `make b0-frozen` |
| Timing exceptions | each with a reason, none a blanket | 13 over 4,269 endpoints, the shift mode's hold exception narrowed to 51 pins | same | sign-off exceptions, `make shift-exceptions` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | same RTL | sign-off mutants |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | same RTL | sign-off coverage |
| B0 ECO | at most 2,500 cells added or resized, 1% moved, setup at SS not negative | -- | 1,149 added, 239 resized, 15 moved; setup +54.8 ps | `make b0`, `make b0-frozen`, sign-off goals and frozen |
| B0 proof | B0 equal to A0 | -- | equal, register by register with scan | `make b0-equivalence`, sign-off equiv |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | built; port arcs within 0.5 ps of the block | built; within 0.5 ps | `make views`, `make views-check` |

All figures in the table come from that release run, run 22 at commit
`a8c356d`: sign-off's reports, the own checks and, for the ECO's counts,
`make b0`. The runs behind them are recorded in `runs/` (*B0 ECO and its closure
record*, *Final timing as sign-off reads it*, *Hand-off views of A0 and B0*).

Open items: none in `signoff/pending`. Timing through the SRAM macros and
the block's power rest on typical-only macro views and are estimates. The
SPEF views and Liberty models come from the layout tool's own extraction and
timing, which read hold up to 5.8 ps better than sign-off near the limit;
sign-off's parasitics are those of `make final-timing` and `make b0-timing`. The
ECO's 7 ps hold margin rests on one comparison of the layout tool's timing
with sign-off's, on run 17 (*Final timing as sign-off reads it*). The
known weaknesses of the own checks are listed in the verification document,
section "Own target checks". Chip integration starts from the integration
notes (*Evaporite-ARE integration notes*).

## Using the repository

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. The tools
for synthesis, layout, simulation and equivalence, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst); the
rest of the repository speaks of them only through `tools/tools.mk`.

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci THREADS=8

It checks the test cases against their generator, runs the bench, its
coverage, mutants and the lock through the sign-off command, synthesizes, places, holds
the placed design to the floorplan and scan targets, proves the placed
netlist equal to the RTL, and runs the early sign-off on the placed design.
CI passed on clean clones of the release commit `a8c356d` (745 s) and of
`e433043` (782 s), each with an empty HOME and the lock check run.

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | the layout stages of A0, each redone only when its inputs' content changes |
| `make final-timing` | A0's final timing as sign-off reads it, func and shift at SS and FF |
| `make b0`, `b0-gds`, `b0-timing` | the B0 ECO on A0's final database, its GDS and its final timing |
| `make views`, `views-check` | the hand-off views of A0 and B0, and their read-back against the block's own timing |
| `make targets`, `b0-checks` | the own target checks on A0, and on B0 with its frozen items against A0 |
| `make shift-exceptions` | each pin of the shift mode's hold exception is a functional input that scan_en deselects |
| `make rtl-equivalence`, `b0-equivalence` | the placed netlist against the RTL, and B0 against A0 |
| `make check-faults` | each own check, on a bad input on which it must fail |
| `make picture` | the floorplan picture above |
| `make signoff` | both steppings to GDS with their views, the sign-off command on A0 and then on B0, then the own checks |

`make signoff SIGNOFF_FLAGS=--record` also records the main figures in
`runs/signoff.csv`, which later sign-off runs are compared against, and
`SIGNOFF_FLAGS=--release` applies the release bars. The two sign-offs run one
after the other, because side by side they ran out of memory on a 47 GB
machine. Keep `build/` outside the checkout if you like (a link works).

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | SystemVerilog RTL, one module per file, and the context macro's model |
| `tb/`, `tests/cases/`, `model/` | the bench, its generated cases, and the reference model that writes them |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the layout flow's `flow.sdc` |
| `flow/`, `scripts/` | the layout stages as Tcl, and the floorplan and clock reports |
| `eco/` | the B0 ECO script, its constraint patch and make rules |
| `checks/` | the project's own checks of targets the sign-off command does not measure, and their faults |
| `signoff/` | sign-off configurations of A0 and B0, the locked limits, and `pending` |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
