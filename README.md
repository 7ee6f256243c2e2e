# Evaporite-ARE

Evaporite-ARE is an eight-lane context-adaptive binary arithmetic encoder for
aligned sequencing reads, the compression block of a genomic
computational-storage controller. It takes records (reads with their CIGAR)
and reference windows on two AXI4-Stream inputs, codes every base against the
reference with adaptive contexts at one bin per lane per cycle, and sends
lane-tagged coded records out on a 128-bit AXI4-Stream. It is built flat in
ASAP7 at 850 MHz with 18 SRAM macros.

![Routed layout](doc/layout.png)

## Status

The design is **not signed off**. The RTL is frozen (see the specification,
section "RTL freeze"), the bench passes all twelve runs, and the design is
routed to GDS with setup and hold met at every corner by the sign-off
command's timing checks. The full sign-off run and the open items are listed
below and in `signoff/pending`; the ECO for the B0 stepping has not been
started.

Figures come from commit `4abc748` (layout run 15 in `runs/README.rst`, which
repeats run 14 exactly, and sign-off's slack, electrical and clocks checks on it) and from the bench at
commit `6c184b4`. The flow is flat: there is one level, so flat timing across
a hierarchy does not apply.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), SS 0.63 V 100 C with 5% OCV | setup +30.9 ps at SS, hold +11.0 ps at FF, both modes | sign-off slack, run 15 |
| Uncertainty | 35 ps setup, 5 ps hold | applied in both modes | sign-off sdc |
| Maximum transition | 160 ps | worst data slew 99.7 ps at SS | sign-off electrical, run 15 |
| Sustained throughput | at least 7.5 bins per cycle | 7.588 | bench `workload` |
| First bin after acceptance | at most 7 cycles | 6 at every start offset | bench `latency_offsets` |
| Flush latency | within F = 10 + 8 x (4 + ceil(M / 16)) | 43 cycles (F = 90 for that case; 2,826 for the longest record) | bench `latency_flush` |
| Size | about 51,000 cells, corrected to 77,000 | 76,540 cells at synthesis | `make synth` |
| Outline | 1.6:1 at 54% starting utilization | 234.5 x 146.9 um core, 53.8% | `check_floorplan`, run 15 |
| Lane regions at the start | about 65% or less | 62.3 to 63.0% | run 15 |
| SLVT share | at most 28% of cells | 2.3% | `make signoff-checks`, run 11 |
| Hold buffers | under 10% of cell area | 1.6% | `make signoff-checks`, run 11 |
| Static IR drop | at most 3% per rail | 2.0% VDD, 2.2% VSS (placement estimate) | `flow/ir_estimate.tcl`; sign-off's figure is pending |
| Signal layers | M1 to M7, M8/M9 power | met | `check_floorplan` |
| Scan | 16 chains, clock gating | 16 chains of 1,687 to 1,688 flops, 983 clock gates on scan_en; every chain shifts | `check_floorplan`, `make scan-shift`, run 15 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off coverage |
| B0 readiness | at most 2,500 cells, 1% moved | no net over 110 ps, no hold miss at 10 ps, so no cell to change | `make b0-readiness`, run 15 |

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

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final` and `make gds` run the layout stages, each redone only when its
inputs' content changes; `make signoff-checks` runs the project's own target
checks; `make signoff` rebuilds everything to GDS and runs the full sign-off.
Keep `build/` outside the checkout if you like (a link works).

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | SystemVerilog RTL, one module per file, and the context macro's model |
| `tb/`, `tests/cases/`, `model/` | the bench, its generated cases, and the reference model that writes them |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the layout flow's `flow.sdc` |
| `flow/`, `scripts/` | the layout stages as Tcl, and the floorplan and clock reports |
| `checks/` | the project's own checks of targets the sign-off command does not measure |
| `signoff/` | sign-off configuration, the locked limits, and `pending` |
| `doc/` | specification, interface, design review, verification |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
