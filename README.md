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

**A0 is signed off**: `signoff run signoff/evaporite.toml` gave SIGNOFF PASS
on the database that `make signoff` rebuilt from a clean checkout of commit
`87a50ff` (layout run 17 in `runs/README.rst`), and the project's own target
checks pass on it. The RTL is frozen (see the specification, section "RTL
freeze").

**B0 is not signed off.** The B0 ECO (`make b0`, `eco/b0.tcl`) runs on the
routed A0 database within its limits (626 cells added or resized, 14 moved),
B0 is proved equal to A0, its target checks pass, and sign-off passes every
check but one: one pin reads 110.2 ps against B0's 110 ps transition limit.
The B0 run ended in SIGNOFF FAIL on that check, because its row had been
taken out of `signoff/pending` for the run; the row is back, with its cause.
See `runs/08-b0-eco.rst`, B0's closure record.

A0's figures come from that sign-off run and from the target checks on the
same database at commit `ff9199a`; B0's from `make b0`, its target checks and
the B0 sign-off run at commit `b4a0b84`, on the same A0 database. The flow is flat: there is one
level, so flat timing across a hierarchy does not apply.

| Target | Specification | A0 | B0 | Measured by |
|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns), SS 0.63 V 100 C with 5% OCV | setup +55.5 ps at SS, hold +6.7 ps at FF, both modes | setup +54.8 ps at SS, hold +7.1 ps at FF with 10 ps of uncertainty, both modes | sign-off slack |
| Uncertainty | A0: 35 ps setup, 5 ps hold; B0: 10 ps hold | applied in both modes | applied in both modes | sign-off sdc |
| Maximum transition | A0: 160 ps; B0: 110 ps | worst data slew 116.4 ps at SS | 110.2 ps at SS on one pin (open) | sign-off electrical |
| Static IR drop | at most 3% per rail | 2.45% VDD, 2.74% VSS | 2.45% VDD, 2.74% VSS | sign-off ir |
| Sustained throughput | at least 7.5 bins per cycle | 7.588 | same RTL | bench `workload` |
| First bin after acceptance | at most 7 cycles | 6 at every start offset | same RTL | bench `latency_offsets` |
| Flush latency | within F = 10 + 8 x (4 + ceil(M / 16)) | 43 cycles (F = 90 for that case; 2,826 for the longest record) | same RTL | bench `latency_flush` |
| Size | about 51,000 cells, corrected to 77,000 | 76,600 cells at synthesis | 626 cells added or resized | sign-off size, `make b0` |
| Outline | 1.6:1 at 54% starting utilization | 234.5 x 146.9 um core, 53.8% | frozen | `check_floorplan` |
| SLVT share | at most 28% of cells | 4.52% | 4.49% | `make targets`, `make b0-checks` |
| Hold buffers | under 10% of cell area | 1.22% | 1.44% | `make targets`, `make b0-checks` |
| Clock tree | skew at most 5% of the period, insertion at most a third | clk skew 42.8 ps and insertion 305 ps at SS (24.2 and 165 ps at FF) | frozen | `make targets` |
| Signal layers | M1 to M7, M8/M9 power | met | met | `check_floorplan`, sign-off routing |
| Scan | 16 chains, clock gating | 16 chains of 1,687 to 1,688 flops, 983 clock gates on scan_en; every chain shifts | scan order as in A0; every chain shifts | `check_floorplan`, `make scan-shift`, `make b0-frozen` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | same RTL | sign-off mutants |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | same RTL | sign-off coverage |
| B0 ECO | at most 2,500 cells added or resized, 1% moved, setup at SS not negative | -- | 479 added, 147 resized, 14 moved; setup +54.8 ps | `make b0`, `make b0-frozen`, sign-off goals and frozen |
| B0 proof | B0 equal to A0 | -- | equal, register by register with scan | `make b0-equivalence`, sign-off equiv |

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
inputs' content changes; `make b0` runs the B0 ECO on the final A0 database
and `make b0-gds` streams B0; `make targets` runs the project's own target
checks on A0, `make b0-checks` on B0 with its frozen items against A0, and
`make b0-equivalence` proves B0 equal to A0; `make check-faults` shows that each
own check fails on a bad input; `make picture` redraws the picture above.
`make signoff` rebuilds both steppings to GDS, runs the sign-off command on
each and then the own checks; with `SIGNOFF_FLAGS=--record` it also records
the main figures in `runs/signoff.csv`, which the sign-off compares later
runs against. Keep `build/` outside the checkout if you like (a link works).

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | SystemVerilog RTL, one module per file, and the context macro's model |
| `tb/`, `tests/cases/`, `model/` | the bench, its generated cases, and the reference model that writes them |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the layout flow's `flow.sdc` |
| `flow/`, `scripts/` | the layout stages as Tcl, and the floorplan and clock reports |
| `eco/` | the B0 ECO script, its constraint patch and make rules |
| `checks/` | the project's own checks of targets the sign-off command does not measure, and their faults |
| `signoff/` | sign-off configurations of A0 and B0, the locked limits, and `pending` |
| `doc/` | specification, interface, design review, verification |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
