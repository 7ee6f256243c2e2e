C0 stepping: three RTL repairs laid out afresh, with the grade and the compact
==============================================================================

Three faults were found at the pins of release 1.3 and mended in the RTL and in B1's patch
(*Evaporite-ARE specification*, section "C0 stepping"): FIRST_BIN ended at an earlier record's
first bin when its lane still held one, the dealer counted a lane one beat freer than it was while
the parser still held that lane's last base beat, and a bank could stay ready while N moved 128 or
more loads past it and then serve the window 256 loads later. The first repair needs registers, 3
bits a lane and 3 for the count to pass over (27 flops), and B1's spare gates hold none, so the
repairs were not made as an ECO on B1's routed database. C0 is B1's patched RTL laid out from the
floorplan on with the flow scripts, A0's outline and B0's targets; the grade and the compact were laid
out again from the repaired RTL with their own settings.

Runs
----

Run 65 built the three levels in the main build folder: C0 (``make c0-gds``, 8 threads) from the
RTL of ``9a0f8e8`` with the level's files then uncommitted (committed unchanged as ``a8d60e5``), and
the grade and the compact (``make grade-gds compact-gds``, 4 threads each) side by side with it, then
their views and own checks, and a trial sign-off of C0. The trial passed 28 of its 29 checks; the
record check failed because ``runs/signoff.csv`` had no row for ``evaporite-c0`` yet. Run 66 is
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``a8d60e5`` with an empty build folder,
8 threads, which built the three levels side by side and signed them off one after the other. It
rebuilt run 65's DEFs byte for byte (C0 ``5c0daf79...``, grade ``395f7315...``, compact
``25563985...``), so the layouts do not depend on the thread count here, and it gave the same own
check figures. Run 67 is CI on a clean clone of ``a8d60e5`` beside run 66's layouts, and run 68 CI alone on
``022ef5e`` (499 s). Run 69 ran the sign-off command's bench check with the new bench on A0's and B1's
RTL before the repairs (``024e457``), where each new check failed (13 of 16 items), and with the
repairs, where all 16 passed.

Results
-------

.. list-table:: Sign-off (run 66) against release 1.3 (run 63)
   :header-rows: 1

   * - Figure
     - B1 (1.3)
     - C0
     - Grade (1.3)
     - Grade
     - Compact (1.3)
     - Compact
   * - Setup at SS (ps)
     - +44.6
     - +39.5
     - +43.6
     - +36.9
     - +27.5
     - +28.3
   * - Hold at FF (ps, 10 ps uncertainty)
     - +9.2
     - +7.6
     - +7.0
     - +7.6
     - +9.6
     - +9.3
   * - Worst data transition at SS (ps)
     - 100.9
     - 90.2
     - 90.7
     - 84.5
     - 81.7
     - 83.3
   * - Static drop VDD, VSS (%)
     - 2.45, 2.74
     - 2.45, 2.74
     - 2.60, 2.92
     - 2.58, 2.92
     - 2.10, 2.88
     - 2.10, 2.93
   * - Power at SS (mW)
     - 128.60
     - 128.63
     - 135.96
     - 135.79
     - 128.69
     - 128.94
   * - Cells at synthesis
     - 76,494
     - 77,129
     - 78,525
     - 78,596
     - 76,811
     - 76,999
   * - SLVT share, hold buffers (%)
     - 4.45, 1.74
     - 2.89, 1.70
     - 4.33, 1.67
     - 2.60, 1.62
     - 3.30, 1.75
     - 3.30, 1.71
   * - ``clk`` skew at SS (ps, bound)
     - B0's tree
     - 47.8 (58.8)
     - 55.4 (55.6)
     - 50.4 (55.6)
     - 49.2 (58.8)
     - 54.9 (58.8)

C0's worst setup path at SS runs inside lane 3's byte stage, from ``read_pointer[2]`` to
``drain_count[12]`` (+39.5 ps in sign-off), and no longer through B1's compare into FIRST_BIN; the
coder loop reads +64.8 ps in the final stage's own report. The route stage's last global route left 17, 157 and 568 tracks of overflow on C0,
the grade and the compact, and detailed routing ended with no marker on each. The grade's clock skew
has 5.2 ps to its bound where the released grade had 0.2 ps, and the compact's 3.9 ps where it had
9.6 ps: the trees are built by the same script on different netlists.

Sign-off summary lines of run 66::

   SIGNOFF PASS evaporite-c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS evaporite-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS evaporite-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks in run 66
--------------------

Every target check passed on all three levels (SLVT, hold buffers, clock targets, shift exceptions,
16 chains shifting, four-state on C0's patched RTL and on the RTL). The views check proper passed:
flat timing with the views' constraints equal to final timing, and 1,072 model arcs within 1.17 ps
(C0), 1.91 ps (grade) and 0.95 ps (compact) against 2 ps. The views' comparison in a small top failed
on every level, as in runs 58, 60 and 63::

   views in a top build/c0/views/c0/check: FAIL, 174 failures (model at most 1.0 ps better and 2.0 ps worse than flat)
   views in a top build/g900/views/g900/check: FAIL, 151 failures (model at most 1.0 ps better and 2.0 ps worse than flat)
   views in a top build/compact/views/compact/check: FAIL, 99 failures (model at most 1.0 ps better and 2.0 ps worse than flat)

.. list-table:: Worst port slacks of the models against the flat block in the top (ps, model less flat)
   :header-rows: 1

   * - Level
     - Hold at SS
     - Setup at SS
     - Setup at FF
     - Hold at FF
   * - C0
     - +1.34 (scan_out[1], BUFx4 on the wire)
     - -2.09 (scan_out[1])
     - +2.29 (scan_out[8])
     - -2.22 (scan_out[8])
   * - Grade
     - +1.58 (cod_tdata[102])
     - -2.19 (cod_tdata[102])
     - +2.41 (ring_out_data); -2.70 (rec_tdata[0], register at the pin)
     - -2.36 (ring_out_data); +2.40 (rec_tdata[0], register at the pin)
   * - Compact
     - +1.23 (scan_out[14])
     - -2.05 (scan_out[10])
     - +2.45 (ref_tready)
     - -2.61 (ref_tready); +1.22 (rec_tdata[4], register at the pin)

The outputs into the long wire are the table model's lumped load against the flat block's buffer
driving the port net and the wire in series, as in run 58. Each level's miss stands in
``signoff/pending`` under its own check's key. So that make did not run the views beside the layout
targets, as it did in run 63, a level's build now makes the views in a second make after the
layout; run 66 made each level's final timing and views once.

Not run: the own checks' faults on these levels (``make check-faults``), which were seen to fail on
A0, the grade and the compact in earlier runs with the same scripts; LANES = 6, which no bench run
covers.
