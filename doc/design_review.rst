Evaporite-ARE design review
===========================

The plan was reviewed before design work by reviewers who had no part in it,
from the requirements and the plan alone. Each finding below came with a
failing case worked through the plan, and the plan was changed for each one.
A second set of cases from a later reading of the plan follows (S1 to S4),
and then the findings on the plan for the 900 MHz grade (G0 to G7), which
was reviewed the same way before its work began, from the requirements, the
plan, the grade's limits and the records of release 1.0. The findings on the
plan for the compact derivative (C1 to C5) follow. That plan was
reviewed once before its work began, from the requirements, the plan, the
compact's limits and the records and scripts of release 1.1. The findings on
the plan for the B1 stepping (F1 to F5) close the table. That plan was
reviewed once before its work began, from the requirements, the plan, its
limits, the sign-off command's notes on ECOs and the released RTL.
The last column names the bench run or flow run that covers the finding; the
bench runs are described in *Evaporite-ARE verification*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reference GCAAAT, read GCCCAT: the positions share a context word, and with a bypass keyed on the index alone and one bin deep, later bins read states that miss the last two updates, so the record does not decode.
     - serious
     - The context is read for every bin. The bypass compares index and bin type with the two bins before, newest first, and a read in the cycle of a write returns the old word, in the specification and the model.
     - bench run ``context``, compared byte for byte with the model
   * - R2
     - Held byte 0x5A with partial bits 1010 pending, and an LPS carries: adding the carry to the held byte gives two wrong bytes. A 0xFF byte with a carry was also lost.
     - serious
     - Low keeps the unfinished byte, so only whole bytes leave, each as a 9-bit value with its carry. Only exactly 0xFF increments the run count.
     - bench run ``carry`` (a carry at every pending bit count, with and without a run, and a 0x1FF value); every case is decoded by the model
   * - R3
     - Eight lanes share 16 bytes a cycle, so a 256-byte run leaves in about 128 cycles, and with all lanes flushing about eight times that. The flush bound ignored the packer.
     - serious
     - The bound is stated at the port, F = 10 + LANES x (4 + ceil(M / 16)). The output buffer stays small and a full buffer stops the binarizer, never the coder.
     - bench run ``latency_flush`` (every lane ending a long 0xFF run together), FIGURE flush_cycles against F
   * - R4
     - 8 x 150 / (150 + g) >= 7.5 gives g <= 10 cycles, not about 6.
     - minor
     - The gap between records is budgeted at 8 cycles, and 7 is designed.
     - bench run ``workload``, FIGURE bins_per_cycle
   * - R5
     - A read 3S147M starting with N, or an H or N operation: two base bins give four symbols, so the N decodes as a real base.
     - serious
     - 4-bit base codes and every CIGAR operation are restored. Other codes than A, C, G and T go through an escape of bypass bins.
     - bench run ``alphabet`` (every IUPAC code in clips, insertions and substitutions, every operation)
   * - R6
     - A first position at offset 31 needs word k+1 for its following base, which arrives too late when fetched on demand.
     - minor
     - The first fetch reads words k and k+1 back to back.
     - bench run ``latency_offsets`` over all 32 offsets, FIGURE first_bin_cycles
   * - R7
     - Banks hold W5 and W6, the next record names W8, and W6 and W7 have no reads: no bank drains and both inputs stall for good. W0, W1, W0 hung the same way.
     - serious
     - A bank older than the head record's window drains whether that record is dealt or waiting. Windows compare as serial numbers, and a record older than both banks is coded without a reference, flagged and counted.
     - bench run ``windows`` (skipped windows, an out-of-order record, a corrupt window field)
   * - R8
     - About 2,450 macro inputs would sit near zero hold slack in A0, so B0's extra 5 ps of hold uncertainty would use almost all of its 2,500 cells.
     - serious
     - The A0 flow repairs to B0's numbers (about 100 ps of transition, hold at 10 ps of uncertainty plus margin, shift included) and signs off on A0's limits.
     - a count on the routed A0 database of what B0 would change, then the B0 ECO run
   * - R9
     - A beat offered as ``rst_n`` falls is accepted by a still-high registered ``tready`` and dropped by the reset. ASAP7's scan flip-flops have no asynchronous reset.
     - serious
     - Synchronous resets behind a two-stage synchronizer; the port handshake registers enter reset one cycle before the logic and leave one cycle after.
     - bench runs ``reset_core`` and ``reset_ring``, with a transfer at the reset edge and an access in the first cycle after
   * - R10
     - A core register holds 6 and ``ring_rst_n`` pulses: reads return the default until the next refresh. After a core reset the shadows show old values.
     - minor
     - Shadows read NOT_VALID until refreshed after either reset, and every shadow is refreshed continually.
     - bench runs ``reset_core`` and ``reset_ring``, reading every register first thing
   * - R11
     - The lane regions were at 84% while the west strip sat at 20%, and overflow after growth to routing.
     - serious
     - Narrow west strip, parser and loader in the middle band, banks in the middle band, lane pitch of about 35 um; every region is budgeted from the first synthesis, no lane above about 65% at the start. As built, the west strip is 4.32 um wide and the lane pitch 50.004 um, since the core follows from the measured cell area (specification, section "RTL freeze").
     - placed runs with per-region utilization from ``scripts/region_utilization.tcl`` and the congestion map
   * - R12
     - An early-clocked macro can't capture an address from a register loaded at the same edge, so the first bin would land at cycle 7.
     - minor
     - The bank address and the context index run from decode logic straight into the macros; write-side inputs come from registers.
     - placed timing of those paths, and bench run ``latency_offsets``
   * - R13
     - A 10 um channel less halos leaves rows of 6 um, which get no taps, and the hub channel was 3.4 um.
     - minor
     - Channels of at least 14 um, a hub channel of about 8 um, and taps placed by script in every row segment.
     - ``signoff run --early`` tap rule on the placed database
   * - S1
     - Lane 0 alone has 200 outstanding 0xFF bytes when a carry arrives. While the 13 beats of the run leave, more bins produce bytes, and the one held byte can't keep them in order without stalling the coder.
     - serious
     - An 8-entry value queue sits behind the coder, and the binarizer issues a bin only while the queue has room for every entry that the bins in flight can produce. A run is released by the byte stage while later values wait in the queue.
     - bench run ``latency_flush`` (long runs with bins still coming) and ``backpressure``
   * - S2
     - Nothing initializes the context macros, so the first record after power-up or a reset is coded with arbitrary states and can't be decoded.
     - serious
     - After a core reset every lane writes zeros to all 128 words of both macros, and ``rec_tready`` stays low until that is done. Contexts persist between a lane's records otherwise.
     - every bench run (each starts from reset, and ``reset_core`` again in mid-traffic), since the model starts from zeroed contexts
   * - S3
     - The port reset was the OR of stages 1 and 2 of the synchronizer, so it used the metastable first stage, and a late-settling stage 1 could leave ``rec_tready`` high for a cycle in which the logic is in reset.
     - serious
     - The synchronizer's first stage drives only its second. The logic is reset from a first delayed stage and the ports from the OR of the synchronizer's last stage and two delayed stages.
     - the crossings check of sign-off on the reset synchronizers, and bench run ``reset_core``
   * - S4
     - A core reset of 5 ns between two ``ring_clk`` edges is never seen by the ring domain, which keeps stale shadows marked valid and can take an old acknowledge for a new value.
     - minor
     - ``rst_n`` must stay low for at least four ``ring_clk`` periods. While the ring domain sees the core reset it clears its shadow valid bits and its side of both handshakes.
     - bench run ``reset_core`` with a 40 ns reset
   * - G0
     - The grade was first planned at 950 MHz. In A0's final timing at SS the reference fetch word (34 cells, mostly SLVT already) has +55.5 ps, fetch valid +61.0, the coder's range +63.8 and the base space +67.7, so at 1,052.6 ps they miss by 56 to 68 ps with the cheap lever already spent.
     - serious
     - The grade is 900 MHz on the frozen RTL, where the same groups miss by about 9, 4 and 1 ps and every other group keeps 2 ps or more.
     - placed and final timing of the grade by endpoint group (``scripts/endpoint_groups.py``), *900 MHz speed grade* in the run records
   * - G1
     - The plan named the coder loop from the context macros as the group to fix, but the worst paths start at lane registers (the coder's bin type register, the record buffer's head), out of reach of the macro clock lead.
     - serious
     - The lane's register paths are groups of their own, closed by sizing, placement and threshold voltage, and shown at placement before other levers.
     - the same timing by group
   * - G2
     - A larger macro clock lead needs buffers tapped near the root, where trunks reached 110.4 ps, over the grade's 110 ps, and delaying the registers meets the insertion bound of a third of the period.
     - serious
     - At most about 40 ps more lead. The grade keeps A0's lead of about 50 ps.
     - the grade's clock report (macro lead, insertion) and sign-off's clocks and electrical checks
   * - G3
     - An RTL change that adds a cycle can't pass the locked bench, which fails any record whose first bin is not exactly 6 cycles and counts the flush from the same figure.
     - serious
     - The grade keeps every cycle count and the frozen RTL.
     - the locked bench in the grade's sign-off
   * - G4
     - The flow holds ``test_mode`` at 0 and read a pin at 52 ps that sign-off read at 110.15 ps. A0 signed off at 116.4 ps, and its slew margins are percentages of the limit (37% and 45%), which at 110 ps would aim at 69 and 60.5 ps. The grade has no ECO.
     - serious
     - The grade's flow reads and repairs slew with ``test_mode`` free, with targets of 100 ps up to the tree and 88 ps on the global routes.
     - sign-off's electrical check on the grade, against ``make grade-final-timing``
   * - G5
     - The drop estimate at placement holds the macros at their 850 MHz power (4.7 and 2.4 mW), so it reads the grade's drop low, while sign-off would read about 2.74 x 1.06 = 2.9% on VSS.
     - serious
     - The estimate scales the macros' power with the clock and is compared with A0's sign-off figure before the grid is judged.
     - the grade's placement estimate against its sign-off ir figure
   * - G6
     - Parser to lanes starts at the parser's deal registers, so a faster threshold voltage on the dealing logic does not shorten a path that spends its time in wire.
     - minor
     - Its lever is repeaters and sizing on the lane side.
     - placed timing by group
   * - G7
     - The scaled macro power is rounded: 3 x 900/850 = 3.176 mW and 2 x 900/850 = 2.118 mW.
     - minor
     - Rounded up on purpose, to 3.18 and 2.12 mW.
     - none needed
   * - C1
     - The planned core of 222.1 x 139.2 um gives a die of 226.42 x 143.52 um = 32,496 um2, over the 32,490 um2 limit, and 139.2 um is 64.44 height steps, so the frozen core would sit off the row and track grid. The grade's first layout failed the same die-area goal.
     - serious
     - A core of 223.560 x 138.240 um on the 2.16 um height step and the site grid, die 227.880 x 142.560 um (32,487 um2, 1.62:1), with every derived figure restated from it.
     - sign-off's die-area goal on the compact; ``make compact-check_floorplan`` checks the margin, the step, the grid, the frozen size and the die area (fault ``floorplan_outline``)
   * - C2
     - With A0's region geometry on the compact outline the lane pitch falls from 50.004 to 47.304 um and the middle band from 79.68 to 71.04 um, and every lane region starts at 73.6 to 75.4% (run 30), over the plan's 70%.
     - serious
     - The compact's own geometry, behind level settings: lane segments to the middle line and the banks, balanced so that every lane gets the same free area for its cells, and the space around the banks left to the free units. Lanes start at 71.6%, stated and backed by the layouts of runs 37 to 39.
     - per-region utilization at the floorplan and at placement with the congestion map, *Compact derivative* in the run records
   * - C3
     - The zero-overflow gate can't be met as stated, because every signed-off layout had some overflow over the 25% reserve (44 tracks on A0, 418 on the grade), and wider M6 straps take the routing that the macro rows need.
     - serious
     - Detailed routing starts only with an overflow over the reserve no higher than the grade's 418 tracks on the route stage's global route and no edge short of real tracks, and ends with 0 markers. The grid takes no more M6.
     - the overflow and DRC columns of the runs table for runs 30 to 39
   * - C4
     - The compact's 23 VDD and 15 VSS bumps sit differently over the context macros than A0's 23 and 18, so a uniform scaling of A0's 2.74% VSS drop says nothing about where the drop lands.
     - serious
     - The grid is judged with the macros-only drop trial on the compact floorplan, and metal is added only where it needs it. The placement estimate's 0.2 point VSS error on the grade is explained first.
     - ``scripts/drop_trial.tcl`` on the compact floorplan against A0's, the placement estimate and sign-off's ir figure per rail, *Compact derivative* in the run records
   * - C5
     - The plan took a 10 um west strip that A0 had given up for 4.32 um, so it quoted the compact's lane pitch as 45.5 um, and quoted 1.8 W/mm2 of macro power where the stated power is 1.1 W/mm2 over A0's core.
     - minor
     - Figures taken from the scripts' formulas: lane pitch 47.304 um, channel 30.584 um, band 71.04 um.
     - none needed
   * - F1
     - Under load every accepted header restarts FIRST_BIN's measurement, so a record dealt to a busy lane, whose first bin comes 100 cycles or more later, is always cancelled by the next header about 6 cycles on. Only records dealt to idle lanes finish, and the largest value stays about 6.
     - serious
     - One record at a time is followed, as for FLUSH_MAX: a header starts a measurement only when none is open, in the RTL patch, the specification and the interface.
     - B1 bench run ``context`` (a slow record behind a busy lane held at 66 cycles, a later fast one that does not replace it, a header accepted during a measurement), FIGURE first_bin_contended; runs 55 and 63 in the run records
   * - F2
     - Synthesis gates first_bin's clock, so a cone copy started at the data pins copies nothing, and one that follows the clock pin brings a new gate whose test enable is tied low, so the 32 flops leave B0's gated clock and hold during shift, which the functional-mode proofs cannot see.
     - serious
     - The patch is found by function at every data and enable pin, and B0's gates, test enables and gated clock nets are kept. B1 is proved equal to B0 with ``scan_en`` at 1.
     - ``make b1-clock-gates`` (every register keeps B0's clock net, every gate's test enable on ``scan_en``), ``make b1-shift-equivalence``, ``make b1-scan-shift`` on all 16 chains, sign-off's frozen clock tree on B1 (faults ``b1_clock_net``, ``b1_gate_tied``, ``b1_shift_swap``, ``b1_scan_cross``); runs 55, 56 and 63
   * - F3
     - About 69 spare flops would be sinks added to the frozen clock tree or flops off the chains, and using one later would tie its clock to a leaf in a change that can add no buffer.
     - serious
     - No spare flops; a later change that needs a register takes base layers.
     - ``make b1-clock-gates`` (B1's registers are B0's 26,994, each on B0's clock net), sign-off's frozen clock tree on B1, ``make b1-frozen`` (chain positions as in B0), the spare mix in ``make b1-eco-count``; runs 55, 56 and 63
   * - F4
     - Sign-off's added, removed and resized figures count the spares and their tie cells (about 550), so a sign-off goal of 300 on the change fails.
     - minor
     - Sign-off's goals bound the total to 1,000 and the moved cells to 97, and the project's own count holds the change without the spares to 300.
     - sign-off goals on B1, ``make b1-eco-count`` (fault ``b1_count``); runs 55, 56 and 63
   * - F5
     - The bench already has the twelve runs that sign-off allows, and ``latency_offsets`` fails any FIRST_BIN other than 6 and feeds the 7-cycle goal, so a contended record there would fail both.
     - minor
     - The new cases join existing runs and ``latency_offsets`` stays as it is.
     - B1 bench runs ``context``, ``lanes``, ``reset_core``, ``ring`` and ``reset_ring`` (*Evaporite-ARE verification*, section "B1 stepping"), sign-off bench and goals on B1; runs 55 and 63
