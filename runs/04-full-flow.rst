Full flow from synthesis to the stream
======================================

Run 12 in the table of runs: ``make gds`` from synthesis on commit ``68f856c`` (the ring node's
reset change included), with 6 threads, after the sign-off of run 11 and the scan shift check of
the target checks had shown three faults.

Faults found on run 11
----------------------

Sign-off's electrical check failed on the ports::

   fail port_buffers: 118 ports meet logic with no buffer or pad between: cod_tready, rec_tdata[100], ...

Placement now puts a buffer on every port that switches (``buffer_ports`` for inputs and
outputs) right after the chains are stitched, before the second global placement.

The 663 clock gates that synthesis inferred still had their test enable tied low, so their
registers would stop while shifting. The floorplan stage now moves each tied test enable to
``scan_en``, like the flops' own, and removes the tie cells that drive nothing after that.
``check_floorplan`` fails if any clock gate has its test enable tied or open.

Sign-off's timing read back the parasitics of the macro clock buffers and nets under other names
(STA-1650, ``net g_lane\[2\]...u_macro_clock_buffer not found``), since their names held the
brackets of the lane index. They are now named ``macro_clock_buffer_N`` and ``macro_clock_N``.

Placement also repairs in a loop now: after each legalization the slack is read again, and the
repair goes on until setup is met on the legal placement (two rounds at least, four at most). In
run 8 the second and last round had ended 216 ps worse than it began, on the broadcast from the
parser to the record buffers of lanes 3 and 7. In run 12 the first round ended at -496.9 ps and
the second at +55.4 ps.

Results
-------

==================================  ============  ============  ============  ============
Figure                              Placement     After tree    Global route  Extracted
==================================  ============  ============  ============  ============
Setup WNS at SS                     +55.4 ps      +16.7 ps      +49.0 ps      +56.6 ps
Setup TNS at SS                     0             0             0             0
Hold WNS at FF                      --            +10.0 ps      +10.6 ps      +10.9 ps
Hold buffers added                  --            2,040         1,476         --
Overflow over the 25% reserve       111           --            98            --
Router markers                      --            --            --            0
clk insertion at SS / FF            --            338 / 185 ps  --            324 / 176 ps
clk skew at SS / FF                 --            64 / 40 ps    --            65 / 38 ps
Port registers from the mean (SS)   --            32 ps         --            30 ps
Macro lead at SS                    --            20 to 56 ps   --            23 to 66 ps
Design area                         22,309 um2    22,765 um2    --            22,969 um2
==================================  ============  ============  ============  ============

The lane regions started at 62.3 to 63.0% and ended placement at 65.2 to 67.9%. The routed
design has 746,427 um of wire and 1,013,128 vias, none above M7, and the stream holds 291 cells
with the two macros empty as allowed. ``check_floorplan`` passes on the floorplan, the placement
and the final database. The run took 9 minutes in all: 2.5 for the two global placements, 1 for
the tree and 1 for its setup repair, 24 s for detailed routing.

The macro leads are wider than in run 11 (45 to 59 ps at SS), since the trials found no net early
enough for some macros; the coder loop still meets setup with room. The scan enable tree that
placement builds has 5 levels, but repair buffers its long upper nets, and placement's report
counts 2,850 cells in 24 levels. Its paths have eight periods, so this costs area, not timing.

Sign-off
--------

``signoff run signoff/evaporite.toml --only slack,electrical,clocks`` on run 12 passed all three
groups (PARTIAL, since the other checks were left out) in 37 minutes, nearly all of them in
the clocks group::

   PASS  electrical   13 of 13 items passed, 642 s
   PASS  slack        36 of 36 items passed, 646 s
   PASS  clocks       16 of 16 items passed, 2233 s
   figures: period_ns=1.176 setup_slack_ns=0.074202 hold_slack_ns=0.010872

The worst items were setup at SS in func mode (+74.2 ps, from lane 6's record buffer to its
reference buffer), hold at FF (+10.9 ps, into a record buffer entry of lane 0), the port
registers' skew at SS (31.6 ps of the 58.8 ps allowed, ``u_loader.tlast_pending_q``), the clock
slew at TT (35.9 ps of 60) and the data slew at SS (116.5 ps of 160, on a hold buffer). On run 11
the same groups had failed only on ``port_buffers``, with setup at +32.7 ps and hold at +8.5 ps.
