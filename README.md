# Evaporite-ARE

Evaporite-ARE is an eight-lane context-adaptive binary arithmetic encoder for
aligned sequencing reads, the compression block of a genomic
computational-storage controller. It takes records (reads with their CIGAR)
and reference windows on two AXI4-Stream inputs, codes every base against the
reference with adaptive contexts at one bin per lane per cycle, and sends
lane-tagged coded records out on a 128-bit AXI4-Stream. It is built flat in
ASAP7 at 850 MHz with 18 SRAM macros, and in a 900 MHz grade for the
high-end card and a compact derivative on 90% of the die. C0, the current
stepping, is B1's function with three repairs to the RTL, laid out afresh.

![Routed layout of C0](doc/layout.png)

*C0 as routed in runs 65 and 66 (the same DEF): standard cells, macros, routing on M2 to M7 and the
30 x 30 um keep-out in the north-east corner. `make c0-picture` draws it from the final DEF with
`flow/layout_picture.py`.*

## Status

**Not signed off.** The levels that carry the repairs are C0
(`evaporite-c0`), the 900 MHz grade (`evaporite-900`) and the compact
(`evaporite-compact`). `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit `a8d60e5` with an empty build folder and 8 threads (run 66
in the table of runs, *Layout runs*) gave SIGNOFF PASS for all three
(28 checks passed on each, the other six not applicable) and recorded their
figures, and every own target check passed on all three. One of the project's own
scripts fails on every level: the views' comparison in a small top
(`make views-check`) reads port slacks up to 2.45 ps better and 2.70 ps
worse than the flat block, against 1 ps and 2 ps allowed,
so `make signoff` ended with exit status 2. The requirements count the design
as signed off only when the sign-off command and the own scripts pass in one
such run, so each level's miss stands in `signoff/pending` with its figure
until the comparison is met. The later commits change documents, records and
tests only: a second bench of the statistics after a core reset (run 72 at
`46a1c58`), which passes on the RTL and on C0's RTL and leaves every sign-off
figure that its checks gave as it was; no RTL or layout changed.

C0 is B1 (FIRST_BIN holding the largest first-bin latency, ID 0x45560002)
with three repairs, in the RTL and in B1's patch: FIRST_BIN now ends at the
measured record's own first bin, a base beat still on its way into a lane
counts against that lane's room when records are dealt, and a bank retires
once N is 128 loads past its window, so that a window number that comes round
again is never matched to the old bank (*Evaporite-ARE specification*,
section "C0 stepping"). The first repair adds registers, which B1's spare
gates cannot give, so C0 was laid out from the floorplan on with B0's targets
rather than as an ECO on B1's database. The grade and the compact were laid
out again from the repaired RTL with their own scripts.

Release 1.3 (A0, B0, B1, the grade and the compact before the repairs, at
commit `c188c73`) passed the sign-off command on all five levels in run 63,
with the same views' comparison failing on every level, so it is not signed
off either. Its layouts are rebuilt at that commit; A0, B0 and B1 do not
carry the repairs, and the grade's and the compact's layouts of release 1.3
are replaced by run 66's. The B0 and B1 ECO scripts, B0's constraint patch
and B1's patch generator stay in `eco/` and run at `c188c73` (`make LEVEL=a0
level-build` at the current commit would lay A0 out again from the repaired
RTL, which no release uses).

| Target | Specification | C0 (850 MHz) | 900 MHz grade | Compact | Measured by |
|---|---|---|---|---|---|
| Clock | C0 and compact 850 MHz (1.176 ns), grade 900 MHz (1.1111 ns); SS 0.63 V 100 C with 5% OCV | setup +39.5 ps at SS, hold +7.6 ps at FF with 10 ps of uncertainty, both modes | setup +36.9 ps, hold +7.6 ps | setup +28.3 ps, hold +9.3 ps | sign-off slack |
| Uncertainty | 35 ps setup; hold 10 ps (B0's target, on every level here) | applied in both modes | applied | applied | sign-off sdc |
| Maximum transition | 110 ps | worst data slew 90.2 ps at SS | 84.5 ps | 83.3 ps | sign-off electrical |
| Static IR drop | at most 3% per rail | 2.45% VDD, 2.74% VSS | 2.58%, 2.92% | 2.10%, 2.93% | sign-off ir |
| Sustained throughput | at least 7.5 bins per cycle | 7.588, 6.45 Gbins/s | 7.588, 6.83 Gbins/s | 7.588, 6.45 Gbins/s | bench `workload` |
| First bin after acceptance | at most 7 cycles; by design 6 (5 with no reference or no bins, or from the window's last word on, one more with beat 1) | 6 at every start offset of a one-operation record against a window; FIRST_BIN holds 66 for a record behind a busy lane and reads a record's own first bin behind two others on its lane | 6, as C0 | 6, as C0 | bench `latency_offsets`, `context` |
| Flush latency | within F = 10 + 8 x (4 + ceil(M / 16)) | 43 cycles (F = 90 for that case; 2,826 for the longest record) | 43 cycles | 43 cycles | bench `latency_flush` |
| Size | about 51,000 cells, corrected to 77,000 | 77,129 cells at synthesis, 102,888 placed with taps and fill | 78,596 at synthesis | 76,999 at synthesis | sign-off size |
| Outline | 1.6:1 at 54% starting utilization; compact at most 32,490 um2 | A0's: 234.5 x 146.9 um core, 54.1%, die 36,105 um2 | A0's, 54.6% | 223.6 x 138.2 um core, 61.9%, die 32,487 um2 | `check_floorplan`, sign-off goals |
| SLVT share | at most 28% of cells | 2.89% | 2.60% | 3.30% | `make targets` |
| Hold buffers | under 10% of cell area | 1.70% | 1.62% | 1.71% | `make targets` |
| Clock tree | skew at most 5% of the period, insertion at most a third | clk skew 47.8 ps and insertion 304.1 ps at SS (27.5 and 167.2 ps at FF) | skew 50.4 ps (bound 55.6) and insertion 300.2 ps at SS (33.4 and 164.4 ps at FF) | skew 54.9 ps (bound 58.8) and insertion 293.5 ps at SS (39.8 and 162.2 ps at FF) | `make targets` |
| Signal layers | M1 to M7, M8/M9 power | met | met | met | `check_floorplan`, sign-off routing |
| Scan | 16 chains, clock gating | 16 chains of 1,688 to 1,689 flops, clock gates on scan_en, none tied; every chain shifts | the same | the same | `check_floorplan`, `make scan-shift` |
| Timing exceptions | each with a reason, none a blanket | 13 over 4,317 endpoints, the shift mode's hold exception narrowed to 51 pins | same | same | sign-off exceptions, `make shift-exceptions` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 on C0's RTL | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches on C0's RTL | 100% lines, 99.6% branches | 100% lines, 99.6% branches | sign-off coverage |
| Proofs | netlist equal to its RTL | equal to C0's RTL and its synthesis; placed netlist equal in CI | equal to the RTL | equal to the RTL | sign-off equiv and rtl, `make c0-rtl-equivalence` |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | flat timing with the views' SDC equal to final timing; 1,072 model arcs within 1.17 ps; in a top, 174 port slacks beyond the allowance (a listed miss) | arcs within 1.91 ps; 151 port slacks beyond | arcs within 0.95 ps; 99 port slacks beyond | `make views`, `make views-check` |

Every column comes from run 66 at commit `a8d60e5`: sign-off's reports
for the sign-off, bench, coverage, mutant and size figures, the floorplan
stage's log for the starting utilization, and the own checks inside the run
for SLVT, hold buffers, clock tree, scan and the views. Run 65, in the main
build from the same scripts, made the same three DEFs and gave the same own
check figures. The runs behind them are recorded in `runs/` (*C0 stepping*,
*900 MHz speed grade*, *Compact derivative*); release 1.3's figures are in
the same records and in the table of runs (run 63 at `c188c73`).

Open items, each with the run and commit that gave its figure:

- The views' comparison in a small top (`make views-check`) fails on every
  level in run 66 at `a8d60e5`, and each level's miss is a row of
  `signoff/pending`, against an allowance of 1 ps better and 2 ps worse than
  the flat block:
  - `c0-views-check`: 174 port slacks. Into a 100 um top wire the model reads
    outputs up to 1.34 ps better on hold and 2.09 ps worse on setup at SS
    (scan_out[1]), and 2.29 ps better on setup and 2.22 ps worse on hold at
    FF (scan_out[8]).
  - `grade-views-check`: 151 port slacks. Outputs into the wire up to 1.58 ps
    better on hold and 2.19 ps worse on setup at SS (cod_tdata[102]), 2.41 ps
    better on setup and 2.36 ps worse on hold at FF (ring_out_data); with a
    register at the pin, rec_tdata[0] reads hold 2.40 ps better and setup
    2.70 ps worse at FF.
  - `compact-views-check`: 99 port slacks. Outputs into the wire up to
    1.23 ps better on hold and 2.05 ps worse on setup at SS (scan_out[14],
    scan_out[10]), 2.45 ps better on setup and 2.61 ps worse on hold at FF
    (ref_tready); with a register at the pin, rec_tdata[4] reads hold 1.22 ps
    better at FF.

  The cause is the table model's lumped output load, where the flat block's
  buffer drives the port net and the wire in series; a current-source output
  model would be needed. The integration notes give a chip the margins.
- C0 reads the same ID as B1 (0x45560002), so firmware cannot tell the two
  apart by ID.
- The sign-off limits' port driver (BUFx4) on 100 um of wire gives 34 inputs
  of C0, 98 of the grade and 69 of the compact an edge beyond 110 ps (run
  66 at `a8d60e5`), so a chip must drive them closer.
- Timing through the SRAM macros and the block's power rest on typical-only
  macro views and are estimates.
- The grade's views check reads its model arcs within 1.91 ps of the block,
  against a tolerance of 2 ps (run 66 at `a8d60e5`). The compact's clock skew is 54.9 ps
  against a bound of 58.8 ps, and the drop on VSS is 2.93% on the compact and
  2.92% on the grade, against 3% (run 66 at `a8d60e5`).
- The second bench (*Evaporite-ARE verification*, section "Second bench:
  statistics after a core reset") runs in the sign-off command's coverage and
  mutant checks, which count it everywhere but at a release sign-off, and the
  command's gate-level check has not run it, since no whole sign-off was made
  after it was added. It does not read FIRST_BIN or FLUSH_MAX after a core
  reset that meets their measurements.
- The bench's checks of the repairs have known limits (*Evaporite-ARE
  verification*, section "Runs"): the input stall behind a full lane is not
  checked, the window check cannot tell a missing record from a hang, and no
  bench run builds the block with fewer than eight lanes.
  B1's bench cannot show from the pins that a clear wins over a measurement
  finishing in the same cycle (section "B1 stepping"). The known weaknesses
  of the own checks are listed in the verification document, section "Own
  target checks". Chip integration starts from the integration notes
  (*Evaporite-ARE integration notes*).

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
through the sign-off command (the coverage and mutant checks run the second
bench too), on the RTL and then on C0's RTL and bench (the
RTL and bench with B1's patches). The second synthesizes C0, places it,
holds the placed design to the floorplan and scan targets, proves the placed
netlist equal to C0's RTL, and runs the early sign-off on the placed design.
The third and fourth do the same for the 900 MHz grade and the compact,
without the proof. So CI places every level and runs the early sign-off on
each. `.ci/run` first installs make, python3 and verilator from Debian
packages where they are missing. On a clean clone of `a8d60e5`, with an empty
HOME and PATH alone, CI passed in 852 s beside run 66's layouts (run 67), and
on `022ef5e`, with run 66's records, in 499 s alone (run 68), and on
`b5389c3`, with the second bench, in 423 s alone (run 71), and on `c89dfd7`,
with its three sweeps, in 456 s alone (run 73);
alone on the machine, the same four streams with A0 in place of C0 took 342 s
(run 62 at `a7dd0b0`).

| Target | What it does |
|---|---|
| `make c0-TARGET` | any target below for C0, in `build/c0` (`make c0-gds`, `c0-final-timing`, `c0-views`, `c0-views-check`, `c0-targets`, `c0-rtl-equivalence`, `c0-bench`, `c0-picture`) |
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | the layout stages of a level, each redone only when its inputs' content changes |
| `make final-timing` | a level's final timing as sign-off reads it, func and shift at SS and FF |
| `make views`, `views-check` | a level's hand-off views, and their check: flat timing with the views' constraints, the models' arcs against the block's own timing, and the models in a small top against the flat block |
| `make drop-estimate`, `drop-trial` | the static drop on the placed design, and of the macros alone on the floorplan, solved as sign-off solves it |
| `make hold-compare`, `clock-sinks` | the layout tool's hold against final timing's, endpoint by endpoint, and every register's clock arrival and path |
| `make targets` | the own target checks on a level |
| `make shift-exceptions` | each pin of the shift mode's hold exception is a functional input that scan_en deselects |
| `make rtl-equivalence` | the placed netlist against the RTL (for C0, `make c0-rtl-equivalence`, against C0's RTL) |
| `make bench` | the sign-off command's function checks on the RTL and bench (`make c0-bench` on C0's) |
| `make check-faults` | each own check, on a bad input on which it must fail |
| `make grade-TARGET` | any target above for the 900 MHz grade, in `build/g900` |
| `make compact-TARGET` | any target above for the compact derivative, in `build/compact` |
| `make signoff` | C0, the grade and the compact to GDS with their views and own checks, the levels side by side, then the sign-off command on each in turn |
| `make b0`, `b1`, `b1-checks` and the other `b0-` and `b1-` targets | release 1.3's B0 and B1 ECOs and their checks; they run at commit `c188c73`, where A0 is built from the RTL before the repairs |

`make signoff SIGNOFF_FLAGS=--record` also records the main figures in
`runs/signoff.csv`, which later sign-off runs are compared against, and
`SIGNOFF_FLAGS=--release` applies the release bars. The sign-offs run one
after the other and alone, because a sign-off beside other large runs ran out
of memory on a 47 GB machine. Release 1.0 (A0 and B0) was signed off by the
sign-off command in run 22 at commit `a8c356d`, release 1.1 in run 26 at
`2c5465d` and release 1.2 in run 50 at `67d5764`. Release 1.3 (with B1) passed
it in run 63 at `c188c73`, where the views' comparison in a top, an own check
added after release 1.2, failed. Keep `build/` outside the checkout if you
like (a link works).

| Folder | Contents |
|---|---||---
| `rtl/`, `models/` | SystemVerilog RTL, one module per file, and the context macro's model |
| `tb/`, `tests/`, `model/` | the bench (kept equal to its locked copy), a second bench of the statistics after a core reset (`tests/statistics_reset_tb.sv`), the bench's generated cases (`tests/cases/`), and the reference model that writes them |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the layout flow's `flow.sdc` |
| `flow/`, `scripts/` | the layout stages as Tcl, and the floorplan and clock reports |
| `eco/` | B1's RTL and bench patches, which C0 takes too, and release 1.3's B0 and B1 ECO scripts, B0's constraint patch, the patch generator and make rules |
| `checks/` | the project's own checks of targets the sign-off command does not measure, and their faults |
| `signoff/` | sign-off configurations of C0, the 900 MHz grade and the compact, and of release 1.3's A0, B0 and B1, their feed points, the locked limits, and `pending` |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
