Evaporite-ARE verification
==========================

We verify Evaporite-ARE at its pins with one self-checking testbench,
``evaporite_tb``. It treats the block as a black box with the ports of
*Evaporite-ARE interface*, section "Ports", and was written from the two
design documents without the RTL of the units. Every run plays one case of the
reference model, predicts every coded packet and compares it beat by beat, and
reads the statistics back over the ring. Some runs add resets, back-pressure
or ring traffic on top. A second bench, ``statistics_reset_tb``, adds tests
that the locked main bench lacks (section "Second bench: statistics after a
core reset").

Which lane codes a record depends on timing (*Evaporite-ARE specification*,
section "Dealing"), but its bins do not. A case therefore gives every record's
bins and raw header, and the bench codes them itself. When a packet starts on
``cod_tid`` = L, the sequence number in its header names the record, and the
bench codes that record's bins with lane L's contexts, which the earlier
packets of lane L have left. The packet must then match beat for beat. The
generator decodes every packet it writes back to its record and bins, and
before each run the bench codes the whole case under the generator's
round-robin assignment and must reproduce its beats exactly. A mismatch at the
pins is then a fault in the design and not in the vectors or the bench's
coder.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``evaporite_tb``
     - clocks and resets, the design as ``dut``, case loading, the runs, port
       rules during reset, the watchdog and the final verdict
   * - ``stream_source``
     - AXI4-Stream master that plays a case file, used twice (records and
       reference), with optional random gaps
   * - ``stream_sink``
     - drives ``cod_tready``, checks the AXI4-Stream rules and ``cod_tkeep``,
       and predicts and compares every packet of every lane
   * - ``coder_model`` (package)
     - the probability tables, computed in double precision as the
       specification defines them, and a lane's contexts, coder and byte
       stage
   * - ``ring_master``
     - sends 48-bit frames on ``ring_in_*``, takes frames from
       ``ring_out_*``, pairs each with the frame sent and checks the node's
       change to it and its delay
   * - ``reset_monitor``
     - models the reset synchronizer of one domain, so the bench knows in
       which cycles the ports and the logic are in reset

``clk`` runs at ``+period_ns`` (1.176 ns when it is not given) and
``ring_clk`` at 10 ns, with unrelated phases. ``scan_en``, ``test_mode``
and ``scan_in`` are held at 0. The bench writes no files and reads only the
case folder of its run.

Building and running
--------------------

The bench builds with Verilator (``--binary --timing``) from the RTL, the
memory models and the six bench files, the package first. Each run starts
from the project root with ``+test=NAME``, which selects the case folder
``tests/cases/NAME``. ``+seed=N`` reseeds the random gaps and stalls. A run
ends with ``BENCH PASS`` only when every check of the run was made and none
failed. Any miss prints a ``BENCH FAIL`` line at once, and the last line is
then ``BENCH FAIL`` with the number of failures. The twelve runs take about
12 s together on the RTL, 3 to 4 s of it in latency_offsets, which waits on the
ring for every record and pair.

The case files are sized from ``summary.hex``. The bench holds up to 65,536
record beats, 16,384 reference beats, 262,144 bin lines, 16,384 records and
131,072 round-robin beats, and refuses a case that is larger. Before the
design is reset, it also checks that the files of a case agree with each
other. The records must end where ``tlast`` says, every record's bins must
end in exactly one end step where ``record_info.hex`` puts it, every header
must carry its record's sequence number, and the totals of bins, loads and
no-reference flags and the largest record must match ``summary.hex``. A
missing or short file fails the run, and so does any difference from the
round-robin beats.

Checks in every run
-------------------

Every run resets both domains, waits for ``rec_tready`` and streams the
records and the reference windows through two independent masters, which
hold data and valid until a beat moves. The coded output is checked as it
arrives.

- Each packet is predicted from its header's sequence number and the lane
  that ``cod_tid`` names, and each beat is compared (bytes under
  ``cod_tkeep``, ``cod_tkeep`` and ``cod_tlast``). A packet for a record that
  was never sent or has already come out fails, and so does a lane whose
  sequence numbers do not rise. At the end every record must have come out
  whole.
- The first record after a reset comes out on the lowest enabled lane, since
  every lane is then idle.
- ``cod_tvalid`` never falls before its beat moves, and the beat does not
  change while it waits.
- ``cod_tkeep`` is contiguous from byte 0 and full on every beat that is
  not the last of a packet.
- ``cod_tid`` is an enabled lane below 8.
- After the last beat, with 120 ring cycles for the shadows to follow, the
  ring must read CONTROL as the lane mask of the case, STATUS with no busy
  lane and the contexts cleared, SCRATCH as last written, and RECORDS,
  NO_REFERENCE, FORMAT_ERRORS and LOAD_ERRORS as the case says. WINDOWS must
  show the number of loads and N = loads - 1. Where ``cod_tready`` stays high,
  FLUSH_MAX must lie between 1 and the bound F of *Evaporite-ARE
  specification*, section "Timing of a record". M is taken as the largest
  record predicted in the run or under round robin, whichever is larger.

The reset rules are checked against a model of the synchronizer in
*Evaporite-ARE specification*, section "Clocks, resets and modes". We take
that description as exact. The pin is sampled by two stages and delayed by two
more, the logic takes its synchronous reset from the third stage, and the port
registers from the second, third and fourth. With the pin falling in cycle
0, ``rec_tready``, ``ref_tready`` and ``cod_tvalid`` must therefore be low
from cycle 3 on. With the pin rising in cycle 0, the logic runs from cycle 4,
and the three may rise in cycle 5 at the earliest. The same applies to
``ring_out_valid`` in the ring domain. A port runs normally until it enters
reset, so a beat offered on ``cod_*`` must stay until it moves or the port is
reset, and a frame leaving on ``ring_out_*`` must go on until then. After a
ring reset the bench offers the first bit of a frame for the first edge at
which the ring port runs, so a port that leaves reset late loses that bit and
the frame goes unanswered. Besides this:

- ``rec_tready`` stays low for the first 128 cycles after the logic leaves
  reset, while the contexts are cleared, and must be high by 160.
- ``ref_tready`` is high within three cycles after the port leaves reset,
  since both banks are then free.

On the ring, every frame that comes back must be whole (a multiple of 48
bits while ``ring_out_valid`` stays high) and must start exactly 50 cycles
after the frame it answers. A request with hops 0 must come back as a
response with its address, zero in bits 43:40, the written data for a write
that was done or refused, and data 0 for a read that was not answered OK. A
request with hops above 0 must come back with hops reduced by one, and
responses and kind 11 frames unchanged. NOT_VALID is accepted for 170 ring
cycles after a reset of either domain and is a failure after that, because
every shadow is refreshed at least once every 100 ring cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Run
     - Stimulus
     - Checks beyond those of every run
   * - workload
     - the sustained workload, no gaps, ``cod_tready`` always high
     - bins per cycle from the first accepted header to the last coded beat,
       at least 7.5
   * - latency_offsets
     - eight pairs of records, pair i back to back to lane i alone with
       ``cod_tready`` held low until both have ended; then one record at a
       time, each after its last beat has left; the statistics are cleared
       (CONTROL bit 8) and the next lane in turn is enabled alone before each
       pair and record; one record is held back so that its flush spans core
       cycle 65,536
     - for each pair, FLUSH_MAX is the first record's latency alone (the
       second ends while the first is measured) and RECORDS reads 2. For the
       others, FIRST_BIN reads 6 for every start offset and on every lane,
       and the pins agree with the registers: last beat minus header =
       FIRST_BIN + bins + FLUSH_MAX, also for the record whose flush spans
       the wrap of the cycle count's low half. Every record comes out on the
       one enabled lane, RECORDS reads 1 after every record, and the
       NO_REFERENCE and FORMAT_ERRORS read after each add up to the case's
       counts. Last, three records built by the bench go back to back to
       lane 3 alone (66, 96 and 20 bins): FIRST_BIN must give the third
       record's own first bin, 163 to 175 cycles after its header
   * - latency_flush
     - eight records back to back, ``cod_tready`` always high
     - FLUSH_MAX against F = 10 + 8 x (4 + ceil(M / 16)); record k comes out
       on lane k, because every record outlasts the input of all eight and
       so finds the lanes before it still busy; STATUS shows all eight lanes
       holding a record while they code. Then two rounds of records built by
       the bench: eight records of 256 bases (eight base beats each) on lanes
       0 to 7 and a one-beat record X right behind the last, which must go to
       lane 0 and code its first bin 1 to 7 cycles after lane 0's record ends;
       and eight records of 1, 3, 1, 3, 3, 3, 3 and 1 base beats, after which
       X must go to lane 0, the lowest of the three lanes with seven free beats
   * - reset_core
     - phase 0, then ``rst_n`` low for 2 us once a third of its records have
       started on ``cod_*``, falling while a record beat and a reference beat
       are offered, then phase 1 offered in the first cycle the ports leave
       reset
     - every phase 0 beat before the reset matches its prediction (a record
       may be cut short); the ring answers CORE_RESET for a read and a
       write during the reset and OK for ID; the first reads after the reset
       (CONTROL and SCRATCH, sent in the first ring cycle) answer NOT_VALID
       or their reset values; phase 1 is compared in full with fresh counters.
       Then a SCRATCH write is left open over a second, short core reset
       (described below): SCRATCH must read 0 and CONTROL 0xFF afterwards,
       and a new write must be done and read back
   * - reset_ring
     - workload traffic, ``ring_rst_n`` low for 5 ring cycles while a read
       frame is half sent and the answer to the read before it is half out,
       with ``clk`` held from just before the ring reset until every
       register has been read once
     - no answer to either frame; the answer on ``ring_out_*`` goes on until
       the port enters reset; the first frame after the reset is
       served; every readable register but ID answers NOT_VALID with data 0,
       except at most one whose refresh was in flight at the reset; 120 ring
       cycles after ``clk`` runs again, all answer OK with a value that the
       pins allow; coding is compared in full
   * - windows
     - the windows case, with 10% gaps on records and 30% on the reference
     - output independent of load timing, LOAD_ERRORS and WINDOWS as in
       every run, after 128 loads (N = 127, so every bit of N below bit 7
       is set). Then, after a core reset, records built by the bench for
       windows 0, 128, 255 and 0, with one-beat loads between and a fresh
       window 0 as the 257th load: the last record must wait for that load,
       carry no no-reference flag and code against its words
   * - alphabet, context
     - their cases, with ``cod_tready`` low in 30% of the cycles
     - those of every run (FLUSH_MAX is not bounded here)
   * - lanes
     - the lane mask of the case (0xA5) written to CONTROL before the records
     - CONTROL reads the mask, and no disabled lane appears on ``cod_tid``
   * - carry
     - the lane mask of the case (0x80) written to CONTROL before the records;
       ``cod_tready`` held low for 4,000 cycles ahead of every long run
       (described below)
     - those of lanes; at least one such stall was made (FLUSH_MAX is not
       bounded here)
   * - backpressure
     - 25% random gaps on both inputs, ``cod_tready`` low in half the cycles
       and in stalls of 100 to 1,100 cycles
     - those of every run (FLUSH_MAX is not bounded here)
   * - ring
     - ring traffic alongside coding
     - ID reads 0x45560001; before the records, CONTROL is written with 0,
       0x3C, 0xC3, each single lane bit and 0xFF, and SCRATCH with
       0xFFFFFFFF, 0, 0x5A5A5A5A, 0xA5A5A5A5, 0xAAAA5555 and 0x01010101
       shifted left by 0 to 7, each read back 70 ring cycles after its write
       frame ends; every register and three unused addresses read during
       traffic;
       SCRATCH and CONTROL written and read back during traffic; two writes
       back to back are both done; a second write sent before the first is
       acknowledged is REFUSED and dropped;
       writes to read-only and unused addresses change nothing; hops 1 and
       63 come back reduced by one; a response and a kind 11 frame come back
       unchanged; frames cut after 47 and 12 bits are dropped

In reset_core the reference of phase 0 is followed by two more loads of its
last window. They only take free banks and carry window numbers that no record
names, so the coded output does not change, and the second load is still
waiting for a bank when ``rst_n`` falls. Without them the reference of a
one-window case would be done long before the reset.

The bench holds or slows ``clk`` four times, because some behaviour cannot
be seen over the ring while the core clock runs at full speed. A write's
handshake and a round of shadow refreshes both take fewer ring cycles than
one 48-bit frame, so without the hold a second write could never be refused,
and every shadow would already be valid when the first frame after a reset
is answered. The ring run holds ``clk`` for about 1.2 us around the two
writes, and reset_ring holds it for about 6 us around the ring reset. The
ring domain resets on ``ring_clk`` alone, so the hold does not touch a reset
that needs the core clock. In latency_flush the eight lanes code together
for only about 600 cycles, less than one shadow refresh and frame, so the
bench runs ``clk`` 17 times slower from 30 cycles after the last header until
STATUS has been read. Latencies count cycles and are not changed by it.

The fourth is the open write at the end of reset_core. The interface drops a
ring write whose handshake is open when the core enters reset, and the core
then takes a write only after it has seen the request low. At full speed a
legal core reset (40 ns, 34 cycles) lasts longer than the ring takes to see
it and withdraw the request, so the case could never arise. The bench
therefore holds ``clk``, sends a SCRATCH write (answered OK), pulls
``rst_n`` low and lets ``clk`` run at 40 ns (34 times slower) with the pin
low for about 41 ns, so that one edge samples it. The logic is then reset
for one cycle and ``core_in_reset`` is high for 40 ns, which the ring sees,
but the core leaves reset while the request is still high. A core that took
the write would make SCRATCH read 0x6B6B9494 instead of 0.

In the carry run the bench looks, in the bytes it predicts for each packet,
for a run of 48 or more equal bytes after the header. Once the beat that
holds the byte 96 bytes ahead of such a run has moved, it holds
``cod_tready`` low for 4,000 cycles. The bytes before the run then fill the
lane's output path, so the run is released into a full one and waits for
room while the values behind it queue up. The carry case has one record
whose run of 0x00 is released by a carry with several hundred bins still to
code, and one whose run of 0xFF is released at its end step and is followed
by another record on the same lane (*Test cases*, section ``carry``).

In latency_offsets the bench holds one record back until its end step falls
6 cycles before core cycle 65,536, counted from the reset, where the low half
of the 32-bit cycle count from which FLUSH_MAX is taken wraps. It checks
afterwards that the flush did span that cycle, and fails the run otherwise.

The records of these three checks are built by the bench itself, each one M
operation, with their bins worked out from the specification's
"Binarization" and "Context index" sections, and written straight into the
stream sources' memories. The bench's own binarization is not compared with
the reference model; it is held only by the coded bytes of the RTL agreeing
with it on every such record. Each check was seen to fail on the RTL before
its repair, on A0's and on B1's RTL: FIRST_BIN read 71 where 163 to 175 were
due, X went to lane 7 in both rounds, and the last record for window 0 was
coded before the 257th load with the old window's bytes. The input stall
behind lane 7 that the first round can cause is not checked, because it did
not show at the pins of that RTL either. In the second round X's timing is
not checked on B1, where whether X is measured at all depends on a header
arriving in the cycle a measurement ends. The window check cannot tell a
record that never comes from a hang, so on a faulty RTL it can also end on
the watchdog.

While traffic runs, register reads are judged against bounds taken from the
pins. RECORDS must lie between the headers accepted when the bound was taken
and those accepted by the time of the answer, and WINDOWS likewise with the
loads. NO_REFERENCE, FORMAT_ERRORS and LOAD_ERRORS must not exceed the case's
final counts, STATUS must show the contexts cleared, and FLUSH_MAX must not
exceed F.

Second bench: statistics after a core reset
-------------------------------------------

The bench in ``tb/`` is kept equal to its locked copy, so a test that it lacks
goes into a second bench of the same top, ``tests/statistics_reset_tb.sv``.
It uses the bench's reset model and ring master unchanged, offers records and
loads itself and writes no files. It checks that a core reset clears every
statistic even when a count is under way as the reset comes: a counter's
event pulse that the reset did not clear would be counted once the core
leaves reset. It reads RECORDS, NO_REFERENCE, FORMAT_ERRORS, LOAD_ERRORS and
WINDOWS; it does not read FIRST_BIN or FLUSH_MAX.

Each stimulus has a transfer that makes the count under test. A first pass,
with no reset under test and ``cod_tready`` high, checks the coded header and
the counters, and measures the cycle after the rise of ``rst_n`` in which a
fresh core accepts that transfer. Then, for each cycle from 4 cycles before
that acceptance to the end of a span after it, a fresh core is offered the
same inputs with ``cod_tready`` held low, and ``rst_n`` falls a quarter period
after that cycle's edge. Once ``rst_n`` has fallen, a beat on offer stays on
offer until it moves and no further beat is offered; nothing is offered again
after the reset. The transfer under test, when taken before the port reset,
must have been taken in the same cycle as in the first pass, and it must have
been taken when the reset falls at or after the acceptance. Once the core
has left reset and the 170 ring cycles in which a read may answer NOT_VALID
are over, all five counters must read 0 with status OK.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Transfer under test and span
     - First pass
   * - Format error: one header beat, one M operation of 4 bases with a
       length field of 1,024, beyond the largest record
     - the header, accepted 133 cycles after ``rst_n`` rises; to the first
       coded beat at 147 (19 resets)
     - coded header with flags 0x12; RECORDS and FORMAT_ERRORS 1, the others 0
   * - No reference: an 8-beat load of window 0 (N = 0), then a record for
       window 255 (older than N and loaded nowhere), one M operation of 40
       bases at position 100, a header and two base beats
     - the header, accepted at 133 after the load has ended (at 13); to the
       first coded beat at 203 (75 resets)
     - coded header with flags 0x11; RECORDS, NO_REFERENCE and LOAD_ERRORS 1,
       FORMAT_ERRORS 0, WINDOWS 0x01000000
   * - Waiting load: one-beat loads of windows 0 and 1 fill both banks, and a
       third one-beat load waits on offer with ``ref_tready`` low; a record
       for window 1 with no operations drains bank 0
     - the third load's beat, accepted at 137, after the header at 133; to 8
       cycles after it (13 resets)
     - coded header with flags 0x00; RECORDS 1, LOAD_ERRORS 3, WINDOWS
       0x03010202 (three loaded, bank 1 window 1, bank 0 and N window 2)

The logic takes its reset from the synchronizer's third stage, so a reset
that falls just after edge e reaches the logic's registers at edge e + 4 and
the port registers at edge e + 3. A record's counts are made when it is
dealt, after its header's acceptance and before its first coded beat, and the
loader makes its end-of-load pulses in the cycle after it takes a load's
last beat from its input buffer, one cycle after the acceptance. So for each
pulse one reset of the sweep reaches the logic in the cycle after the pulse
is made. That reset falls 2 cycles before the acceptance for the loader's
pulses. The beat under test must then already be on offer, which is why the
loads' sweep is over a beat that waits for a bank: the last beat of a load
that streams in is offered only once the beat before it has moved, after
that reset has fallen.

The second bench runs in the sign-off command's coverage and mutant checks,
as an extra bench of its configuration (``signoff/evaporite.common.toml``),
which every level includes. The sign-off bench check runs only the twelve
runs of the bench in ``tb/``, and the command counts the second bench for
coverage and mutants except at a release sign-off. It does not print the
``cycles`` figure, so the recorded bench figures are those of the main bench.

Results (run 72, at commit ``46a1c58``):

- On the RTL and on C0's RTL, in the project's simulator and in the sign-off
  command's function checks (``make bench`` and ``make c0-bench``), it
  passed. The function checks read 27 of 30 and 20 of 20 mutants caught,
  100% of lines and 99.6% of branches.
- It also passed from X in the project's simulator, with the kit's cell
  models, on the netlist that synthesis makes of the RTL in ``rtl/``
  (``make LEVEL=c0 synth``). The sign-off command's gate-level check has not
  run the second bench: that needs a whole sign-off run, and none was made
  since the bench was added.
- Each of these one-line faults, on scratch copies of the RTL and of C0's
  RTL, makes the bench fail once, at the reset named, while all twelve runs
  of the main bench pass:

  .. list-table::
     :header-rows: 1

     * - File
       - Line removed
       - Failing reset
       - Read after it
     * - ``record_parser``
       - ``stat_format_error <= 1'b0;``
       - format error, 1 cycle before the acceptance
       - FORMAT_ERRORS 1
     * - ``record_parser``
       - ``stat_no_reference <= 1'b0;``
       - no reference, 2 cycles before
       - NO_REFERENCE 1
     * - ``ref_loader``
       - ``stat_load_error <= 1'b0;``
       - waiting load, 2 cycles before
       - LOAD_ERRORS 1
     * - ``ref_loader``
       - ``finish_q <= 1'b0;``
       - waiting load, 2 cycles before
       - WINDOWS 0x01000000 (one window loaded)

  With each of the last three, ``make bench`` and ``make c0-bench`` on a
  clone failed in the coverage and mutant checks, which found the second
  bench failing with no mutant on, so CI fails. The format-error fault was
  shown the same way in run 70. The same removal in the parser's
  header-accepted pulse (``stat_accept <= 1'b0;``, the RECORDS count) also
  makes the bench fail, in the project's simulator on a scratch copy of the
  RTL.
- Not probed: faults of the same kind in the measurement logic behind
  FIRST_BIN and FLUSH_MAX, which this bench does not read.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``bins_per_cycle``
     - workload
     - total bins / cycles from the first accepted header to the last coded beat
   * - ``first_bin_cycles``
     - latency_offsets
     - largest FIRST_BIN over all start offsets
   * - ``flush_cycles``
     - latency_flush
     - FLUSH_MAX after eight records that end together
   * - ``cycles``
     - every run
     - ``clk`` cycles of the whole run

Watchdog
--------

A run fails when no beat moves on any stream and no ring bit moves for 5,000
ring cycles (50 us), or when it passes its cycle budget. The budget is 200,000
cycles plus a share for the bins, beats and records of its case (8,000 cycles
a record in latency_offsets, which waits on the ring for every record). A run
also stops after 50 failures.

What is not checked
-------------------

- Which lane takes a record, apart from the first record after a reset and
  the records of latency_offsets and latency_flush. It depends on timing,
  and every lane's packets are checked whatever it is. Among lanes that hold
  a record the choice follows their free FIFO beats, which the pins do not
  show.
- The order in which the hub serves lanes and the merge stages pass beats.
  The interface gives no starting point for either round robin, and the
  order changes only when bytes come out, never what they are.
- Bit 6 of the stored probability states, which the coder never reads.
- The upper halves of the statistics counters, apart from the cycle count
  behind FLUSH_MAX. Reaching them takes 65,536 events.
- The windows of the two banks in WINDOWS and the bank states in STATUS,
  which depend on which bank each load took, and the busy lanes in STATUS
  outside latency_flush.
- FIRST_BIN outside latency_offsets, and the latency of records without bins.
- NOT_VALID after a core reset. The first reads after it may answer
  NOT_VALID or the right value, because the clock runs and the refresh order
  is not visible at the pins.
- Scan and ``test_mode`` in the bench. The scan shift simulation among the own
  target checks shifts every chain of the final netlist, and the four-state
  run covers the reset paths of the RTL.
- FLUSH_MAX in the runs that stall ``cod_tready`` (backpressure, alphabet
  and context), where no bound applies.

Known mutant survivors
----------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. With the default draw and with ``--seed 2`` the bench catches 27 of 30
and 20 and 19 of 20, and with ``--seed 3`` it catches 24 of 30 and 19 of 20.
Every survivor of the three draws is listed here with the reason it is left.
None of them changes a coded byte that a legal stimulus can reach, and those
that change timing do so only where the design documents leave it open.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw, mutant
     - Place
     - Reason it is left
   * - default, 11
     - ``ref_hub``, round-robin mask
     - Changes only the order in which the hub serves waiting lanes, and so
       when bytes come out. The interface gives no starting point for that
       order.
   * - default, 19
     - ``lane``, context read enable stuck at 1
     - The macros are read in cycles whose data no bin uses.
   * - default, 28; seed 3, 100
     - ``byte_stage``, ``drain_last`` stuck at 0 (lanes 7 and 5)
     - ``drain_last`` matters only when the release after a record's last
       flush value takes more than one cycle. The last flush value is bits 7:0
       of low shifted left by 14 - c, which is 0 or 0x80, so it always
       releases the run before it, and the final release is one byte. No
       input reaches the case.
   * - seed 2, 7
     - ``packer_merge`` (final stage), first pick after a reset
     - Matters only when both merge stages offer a beat at the first move
       after a reset, and the order of that pick is not specified.
   * - seed 2, 24
     - ``lps_state_table``, entry 63
     - No state has index 63.
   * - seed 2, 28; seed 3, 8
     - ``binarizer``, SUB_HIGH and BASE_HIGH (or SUB_LOW and BASE_LOW)
       swapped on one lane
     - The two state bytes of a context word are swapped consistently. Both
       start at zero and each is only ever used under its new name, so no
       output changes.
   * - seed 2, 102
     - ``lane_record_buffer``, format flag left out of ``current_blank``
       (lane 6)
     - The lane fetches two reference words for a format error and ignores
       them. Only the timing of its empty packet can change.
   * - seed 3, 7
     - ``lane_reference_buffer``, capture of word k+1 in the start cycle
       (lane 7)
     - The parser's second fetch brings the word in the next cycle. The
       early capture only helps when another lane happens to fetch the same
       word in that cycle, which no pin-level stimulus can arrange.
   * - seed 3, 12
     - ``clock_gate``, inverted clock of one byte register
     - The register takes the same value half a cycle early, which a
       simulation without delays cannot show.
   * - seed 3, 13
     - ``packer_merge`` (west stage), round-robin mask
     - Order only, as for the hub.
   * - seed 3, 17
     - ``lane_dealer``, one key bit
     - Changes which of two lanes that hold a record takes the next one. The
       choice follows their free FIFO beats, which the pins do not show.
   * - seed 3, 21
     - ``context_store``, bit 6 of the written state
     - The coder never reads bit 6 of a state.

B1 stepping
-----------

B1 changes two registers (*Evaporite-ARE specification*, section "B1
stepping"). FIRST_BIN holds the largest first-bin latency since the
statistics were cleared and follows one record at a time, and ID reads
0x45560002. B1's bench is this bench with ``eco/b1_tb.patch``, which
``make b1-tb`` applies to a copy in ``build/b1/tb``. It was written from the
two design documents before the changed RTL was read. It keeps the twelve
runs and their plusargs, and latency_offsets is exactly as above. The new
cases join the runs that already send records one at a time, hold the core
clock or reset the core. Every check of the A0 bench stays, except that B1
expects 0x45560002 wherever the bench reads ID (ring, reset_core and
reset_ring). A0 and B0 keep the bench in ``tb/`` with 0x45560001.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - B1 stimulus
     - B1 checks
   * - context
     - Lane 0 is enabled alone (CONTROL 0x01) and takes records 0 to 4 with
       ``cod_tready`` high, after the window has loaded. Records 0 and 1 go
       back to back. Record 3 follows record 2 once record 2 has had its first
       bin, and waits for lane 0. ``cod_tready`` is held low from record 2's
       last beat until after record 3's latest end step. Record 4 follows
       when the lane is idle again. Then CONTROL is set back to 0xFF and the
       rest of the case runs with ``cod_tready`` low in 30% of the cycles.
     - After records 0 and 1, FIRST_BIN reads 6, because record 1 was
       accepted 3 cycles after record 0, while record 0 was measured (record 1
       alone would read at least 81). After record 3, FIRST_BIN equals last
       beat - header - bins - FLUSH_MAX of record 3, and its first bin falls 1
       to 7 cycles after record 2's end step. After record 4, FIRST_BIN still
       reads record 3's value. RECORDS reads 2 and 4 on the way
   * - lanes
     - Eight clear trials before the rest of the case, each on a record of
       up to four operations on an idle lane. ``clk`` is stopped 0 to 7
       edges after the record's header is accepted, a CONTROL write of
       0x1A5 (clear and the case's mask) is answered while it stands, and
       ``clk`` runs again. Records of more than four operations go alone
       between the trials, because they wait for their second beat.
       LOAD_ERRORS and WINDOWS are read before the first clear
     - Every trial reads RECORDS 0 and FIRST_BIN 6 or 0. The trials read 6
       up to some trial and 0 from it on, at least one of each, and the trial
       that stops ``clk`` at the first bin (6 edges) reads 0. At the end,
       RECORDS, NO_REFERENCE, FORMAT_ERRORS and LOAD_ERRORS count the records
       after the last trial
   * - reset_core
     - Once a third of phase 0 has started, the records pause until every
       record taken has started on ``cod_*``, so that no first bin is
       awaited. ``rst_n`` then falls right after the header of one more
       record, with a record beat and a reference beat on offer. After the
       reset the reference is offered at once, and the records only once the
       first read has been answered, phase 1's first record alone
     - The logic is reset (by the synchronizer model) 5 cycles after that
       header, before its first bin at 6. FIRST_BIN, read in the first ring
       cycle after the reset with CONTROL and SCRATCH, answers OK 0 or
       NOT_VALID 0. After phase 1's first record, FIRST_BIN reads 6 and the
       pins agree with it and FLUSH_MAX
   * - ring, reset_core, reset_ring
     - as on A0
     - ID reads 0x45560002

In context, record 3's flush is stretched past every earlier flush, whose
bounds the bench takes from the pins, so FLUSH_MAX is record 3's flush and
the pins give record 3's latency exactly. The bound of 1 to 7 cycles after
record 2's end step is the gap of at most 8 cycles between a lane's records
(*Evaporite-ARE specification*, section "Timing of a record"). Record 3 is
accepted after record 2's first bin, so it is measured. Its first bin comes 6
cycles after record 2's end step, 7 after its last bin, as the specification
gives for a lane that starts its next record at once. The run prints the value
as the figure ``first_bin_contended``: 66 in sign-off's simulator and 65 in
the project's simulator, where record 3 is accepted one cycle later against record 2.

In lanes, the write reaches the core a fixed number of edges after ``clk``
restarts, so each trial moves the clear one cycle later against the first
bin, from a clear well inside the measurement to one after it. One trial
therefore has the clear and the first bin in the same cycle, but the pins
cannot tell which, since the handshake's depth inside the core is not
specified. The bench can only check that the measurement outlasts a clear
that comes before its first bin (RECORDS 0 shows that the clear followed the
header) and is lost to one that comes after. A scratch run of B1's RTL with a
probe on the control unit's clear and first-bin strobes, outside the bench,
showed the clear 3, 2 and 1 cycles ahead of the first bin in trials 0 to 2
(FIRST_BIN 6), in the same cycle in trial 3 (FIRST_BIN 0), and after it from
trial 4 on. A design in which the finished count won in that cycle would move
the change of outcome to trial 4 and pass.

A record of more than four operations has its first bin 7 cycles after its
header on A0, B0 and B1 (the parser waits for beat 1). The requirement of 7
cycles is met, and latency_offsets, whose records have one operation, reads 6.
As on A0, the latency of records without bins is not checked, and so neither
is the end of a measurement that such a record starts.

Results of the bench runs, from the project's simulator (``tools/sim.mk``,
with the kit's SEQ cell models) at commit ``bb0c810`` with ``eco/b1_tb.patch`` applied:

.. list-table::
   :header-rows: 1

   * - Run
     - B1's bench, B1's RTL
     - B1's bench, B0's RTL
   * - workload, latency_offsets, latency_flush, windows, alphabet, carry,
       backpressure
     - pass
     - pass
   * - context
     - pass, FIGURE first_bin_contended 65
     - fail: FIRST_BIN 3 after records 0 and 1 (B0 measures record 1 from its
       header to record 0's first bin), and 6 after record 4
   * - lanes
     - pass, FIRST_BIN lost from trial 3 on
     - pass (B0 also clears in that cycle)
   * - reset_core
     - pass, FIRST_BIN answered OK 0 after the reset, then 6
     - fail: ID 0x45560001 during the reset
   * - ring
     - pass
     - fail: ID 0x45560001, four times
   * - reset_ring
     - pass
     - fail: ID 0x45560001, twice

The cases that B0 passes were made to fail on scratch copies of B1's RTL. With
the core reset taken out of the measurement's wait flops, reset_core read
FIRST_BIN 0 after phase 1's first record. With the reset taken out of
FIRST_BIN itself, the first read after the reset answered OK 263 and
reset_core failed twice. With a clear that also ends an open measurement, no
lanes trial kept its value and the run failed.

Sign-off's function checks on B1 (``make b1-bench``, the lock, design, bench,
coverage and mutant checks of ``signoff/evaporite_b1.toml`` on the design
description that names the patched RTL and bench) passed at commit
``bb0c810`` with ``eco/b1_tb.patch`` applied, in 13 min of 3 threads. All
twelve runs passed. The figures of that run's report are:

.. list-table::
   :header-rows: 1

   * - Figure
     - B1
     - Bar
   * - ``bench_first_bin_cycles`` (latency_offsets)
     - 6
     - at most 7
   * - ``bench_bins_per_cycle`` (workload)
     - 7.588
     - at least 7.5
   * - ``bench_flush_cycles`` (latency_flush)
     - 43
     -
   * - ``bench_first_bin_contended`` (context)
     - 66
     -
   * - lines covered
     - 100% (1,040 of 1,040)
     - 90%
   * - branches covered
     - 99.61% (512 of 514)
     - 90%
   * - mutants caught, all modules
     - 27 of 30
     - 26
   * - mutants caught, control logic
     - 20 of 20, and one more proved equivalent
     - 14

The two branches not reached are the ``test_mode`` arms of the reset
synchronizer, which the bench holds at 0. The mutants that survive are those
of A0's default draw, at the same places (11 in ``ref_hub``'s round-robin
mask, 19 the context read enable of lane 5 stuck at 1, 28 ``drain_last`` of
lane 7 stuck at 0), for the reasons in "Known mutant survivors". One mutant of
the draw lands in B1's new logic (100, the wait for the measured record's
first bin stuck at 0), and reset_core catches it. The draws of ``--seed 2``
and ``--seed 3`` were not run on B1.

Own target checks
-----------------

Besides the bench, the project has its own checks of the targets that
sign-off does not measure. They are the floorplan and scan rules
(``make check_floorplan``), the SLVT share, the hold-buffer area, the clock
targets, B0 readiness, the pins of the shift mode's hold exception, the scan
shift and four-state simulations (``make targets``) and B0's frozen items (``make b0-frozen``). A check that
never fails proves nothing, so ``make check-faults`` gives each of them a bad
input on which it must fail.

Each fault is a short script in ``checks/faults/`` that writes a damaged copy
of the check's input into ``build/faults/NAME/``. Most start from the routed
A0 database (``5_final.odb``). The floorplan faults start from the floorplan
or the placed database, and the four-state fault from a copy of the RTL in
``build/faults/rtl/``. The check then runs through its own make target, with
``CHECK_DB`` and ``CHECK_DIR`` (or ``LAYOUT_DIR``, ``RTL_FILES`` or
``B0_DIR``) pointed at the copy, so the layout databases are only read. A
fault counts as caught when the check exits with an error and prints the FAIL
or MISS line that the fault aims at. If the check passes, stops without that
line, or the bad input cannot be written, the fault is not caught and the
target fails. Every fault runs even after a failure, and the last line names
those not caught. Faults that rewire the routed database route the changed
nets again, because extraction refuses a net whose metal no longer reaches
its pins.

The first figure in the table is the check's result on A0, layout run 17, in
the release 1.0 run (on the placed and floorplan databases for the floorplan
rules), the second its result on the bad input.

.. list-table::
   :header-rows: 1
   :widths: 12 20 13 28 27

   * - Check
     - Figure, A0 and bad input
     - Limit
     - Bad input
     - Line printed
   * - SLVT share
     - 4.52% and 30.00% of the standard cells
     - at most 28%
     - 24,432 RVT and LVT cells of A0 swapped to their SLVT twins
     - ``FAIL slvt_share: 28762 of 95873 standard cells are SLVT (30.00%,
       limit 28%)``
   * - Hold buffers
     - 1.22% and 12.66% of the standard-cell area
     - under 10%
     - two BUFx24 cells, named as hold repair names its buffers
       (``hold<N>``), in front of each of the 2,506 hold buffers
     - ``FAIL hold_buffers: 7518 hold buffers take 2397.0 of 18927.0 um2 of
       standard cells (12.66%, limit under 10%)``
   * - Clock targets
     - ``clk`` skew at SS 42.8 ps and 273.6 ps, and 0 and 1 faults in the
       clock report
     - skew at most 5% of the period, insertion at most a third, no fault
     - the 15 registers of the leaf
       ``clknet_leaf_0_g_lane_0__u_lane_u_output_buffer__0405_`` moved onto
       the ``clk`` port net
     - ``FAIL clock_targets: 2 clocks reported at both corners, 1 faults in
       the clock report, 2 figures over their limits: clk skew 273.6 ps at ss
       (limit 58.8); clk skew 121.3 ps at ff (limit 58.8)``
   * - B0 readiness, clock net
     - 0 and 1 clock nets over 110 ps at SS
     - none
     - the driver of the clock net that spans the most wire,
       ``clknet_4_7__f_clk`` (BUFx16f, 10 loads over 156 um), made a BUFx2
     - ``FAIL b0_estimate: 1 clock nets over 110 ps, which the frozen tree
       keeps, such as clknet_4_7__f_clk``
   * - B0 readiness, cells
     - 1,223 and 4,948 cells to add or resize
     - 2,500 cells, and 1% of A0's cells moved (958)
     - 2,758 buffers and inverters with six or more loads made BUFx2 or
       INVx1, which leaves 2,623 nets over 110 ps
     - ``FAIL b0_estimate: 4948 cells changed, over 2500; up to 2157 cells
       moved, over 1% of A0's 95891``
   * - Shift exception
     - 0 and 912 of 51 and 963 pins that are no deselected input from
       ``ring_clk``
     - none
     - a copy of the constraints whose hold exception from ``ring_clk`` takes
       every D pin in ``u_csr``
     - ``FAIL shift_exceptions: 912 of 963 pins in the shift mode's hold
       exception are not deselected functional inputs from ring_clk``
   * - Scan shift
     - 16 and 15 chains shifting
     - all 16
     - the flop at position 100 of chain 5 takes its scan input from the net
       ahead of position 99, so the chain is one flop short
     - ``FAIL scan_shift: 1 of 16 chains do not shift``
   * - Scan shift, crossed chains
     - 16 and 14 chains shifting
     - all 16
     - the flops at position 100 of chains 5 and 6 swap their scan inputs,
       so both chains keep their length
     - ``FAIL scan_shift: 2 of 16 chains do not shift``
   * - Four-state run
     - 0 and 40,034 cycles with an unknown control output
     - none, and every packet out
     - RTL copy in which ``main_valid`` of ``skid_buffer`` has no reset
     - ``FAIL four_state: 40034 cycles with an unknown control output, 0 of
       20 packets out``
   * - Floorplan, macros
     - lane 2's west macro MY, then R0
     - MY in the west, R0 in the east
     - lane 2's west context macro turned to R0 in place, in the floorplan
       database
     - ``MISS lane 2's macros are R0 and R0, not MY (pins east) and R0 (pins
       west)``
   * - Floorplan, pins
     - ``cod_tvalid`` on the east edge, then the west
     - east edge below the keep-out
     - the pin moved to the west edge at the same height, in the placed
       database
     - ``MISS pin cod_tvalid at (0.042 118.188) is not on the east edge below
       the keep-out``
   * - B0 frozen items
     - 0 and 1 macros changed
     - none
     - a copy of A0 with the bank ``u_hub.u_bank1.u_ram`` one site (0.054 um)
       further east, in place of B0
     - ``FAIL b0_frozen: 18 macros against 18, 1 changed or gone``

All twelve faults were caught on layout run 17 at commit ``e338222``, in
2 min of 4 threads. On that database the clock-net fault first weakened the
buffer with the most loads, a short gated net whose slew stayed under 110 ps
with a BUFx2, so the bad input was not bad and the fault went uncaught. It now
weakens the buffer whose net spans the most wire. In an earlier run the scan
shift simulation alone took 18 minutes, because the simulator hit an internal
fault and started the run anew. The check's verdict was the same.
The B0 readiness rows come from a later run of the check, with the ECO trial
described below, on the same database of run 17, where both of its faults
were caught again in about a minute each.

The 900 MHz grade runs the same checks on its own database (``make
grade-targets``), without B0 readiness, and ``make grade-check-faults`` plants
the nine faults that need no B0 stepping in a copy of the grade's routed
database. All nine were caught on the grade's layout run 23, in 1 min 45 s
of 4 threads. The clock-targets fault then fails
against the grade's own bounds, which the check takes from the period in the
grade's constraints (55.6 ps of skew, 370 ps of insertion).

The compact derivative runs the same checks on its own database (``make
compact-targets``), without B0 readiness, and its floorplan check holds it
to its own outline: a core margin of 2.16 um on every side, the height on the
2.16 um step, the width on the site grid, the frozen core size, the die area
under 32,490 um2 and an aspect near 1.6:1, and the south macro row half a
lane pitch east of the north row. A fault widens the die by one site
(``floorplan_outline``), and the floorplan check misses on it with ``MISS
outline has a core margin of 2.214 um, not 2.16``. ``make compact-check-faults``
plants the ten faults that need no B0 stepping in copies of the compact's
databases (layout run 39), and all ten were caught in run 42, in about 1 min
of 4 threads. The two faults of the hand-off views, a Liberty figure and an SDC
budget each moved by 10 ps, were caught on the compact's views as well (run
43). The views check also times the models in a small top against the flat
block (*Hand-off views of A0 and B0*, section "Views in a top"); its fault
moves one input's hold tables 10 ps lower, and the check failed on it on the
compact's views with ``FAIL ss: rec_tdata[0] min slack -59.32 ps on the
model, -71.66 ps flat`` (run 52). The floorplan check also compares sign-off's feed points
(``signoff/*bumps.toml``) with the floorplan's list. Given A0's feed points
for the compact, it stopped with "signoff/evaporite.bumps.toml differs from
the floorplan's feed points".

B1 has checks of its own against B0 (``make b1-checks``), because sign-off
compares it with B0's DEF in functional mode alone:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Rule
     - Fault and line printed
   * - ``b1-eco-count``
     - cells added, removed and resized without the spare gates at most 300, no kept cell moved
     - ``b1_count`` (301 buffers and inverters a size up): ``FAIL b1_eco_count: 481 cells added, removed
       or resized (limit 300)``; ``b1_moved`` (a first_bin flop one site east): ``FAIL b1_eco_count: 1 cells
       moved (limit 0)``
   * - ``b1-clock-gates``
     - every register of B0, and no other, on B0's clock net and driver, first_bin's 32 among them; every
       clock gate of B0 kept, with its test enable on ``scan_en``
     - ``b1_clock_net`` (first_bin[0] moved to another leaf); ``b1_gate_tied`` (a gate's SE on a TIELO):
       ``... 1 clock gates with the test enable tied or off scan_en``
   * - ``b1-frozen``
     - macros, the chain position and scan input driver of every flop, pins and clock-tree cells as in B0
     - ``b1_macro`` (a macro one site east); ``b1_chain_order`` (chains 5 and 6 crossed)
   * - ``b1-shift-equivalence``
     - B1's netlist equal to B0's with ``scan_en`` and ``test_mode`` at 1, register by register
     - ``b1_shift_swap`` (two first_bin flops swap their scan inputs in the netlist)
   * - ``b1-scan-shift``
     - the scan shift simulation on all 16 chains of B1
     - ``b1_scan_cross``: ``FAIL scan_shift: 2 of 16 chains do not shift``
   * - ``b1-targets``
     - B0's targets on B1 (SLVT, hold buffers, clock targets, B0 readiness with B0's database as the move
       reference, the shift exception, four-state on B1's RTL)
     - ``b1_clock_slew`` (the widest clock buffer made a BUFx2): ``FAIL b0_estimate: 1 clock nets over
       110 ps``

On B1 of run 55 every check passed (run 56): 141 cells added (97 of the patch),
39 removed, none resized or moved, 488 spare cells in 61 groups, 26,994
registers and 983 clock gates as in B0, all 16 chains shifting, SLVT 4.45%
and hold buffers 1.74% of cell area. Every check passed again, at the same
figures, inside the release run of release 1.3 (run 63) on B1 built from an
empty folder. ``make b1-check-faults`` caught all nine
faults on copies of that database. With nothing held, the shift proof fails
on a trial B1 at 66 points such as first_bin's data inputs, as it should, and
with ``scan_en`` alone held it passes as with both. With two first_bin flops'
data inputs swapped in a copy of B0 it passes with ``scan_en`` held and fails
without. The clock-tree trace passes only through
buffers, inverters and clock gates, which is all that B0's trees hold.

Some rules cannot be made to fail, or were not tried:

- The B0 readiness runs by mode and its ECO trial pass whenever they have
  measured, and the verdict comes from the estimate over them. On A0, data
  nets over 110 ps and hold endpoints under 0 pass by design, because B0's
  limits count the cells that the ECO may change. The estimate is the ECO's
  first round, run on the database with the ECO's margins and never written.
  On A0 it adds 1,024 cells and resizes 199, exactly as round 1 of run 19
  did, against 1,149 and 239 for the whole ECO (1,223 of 1,388). The later
  rounds mend nets that come out longer after detailed routing, pad hold
  endpoints again and make 21 drivers stronger, which the trial cannot
  foresee. Its moved count is a bound, the cells resized or removed, because
  the ECO places only what it adds or resizes (it moved 15).
- An unknown control register whose value only selects a branch of the RTL
  does not show at the ports. With the reset of ``lane_enable`` taken out by
  hand, no control output was unknown, and the four-state run failed only
  because none of the 20 packets came out.
- The B0 readiness check reads slew with ``scan_en`` and ``test_mode`` free,
  as the ECO does, and so counts 5 nets over 110 ps on A0 where it counted 4,
  the ``test_mode`` tree now among them. A database checked with
  ``CHECK_STEPPING=b0``, as ``make b0-checks`` does, is taken for a B0
  stepping whatever its name, and must meet B0's limits as it stands. Nothing
  in the database tells the steppings apart, so B0 checked with the default
  ``a0`` passes as a trial of the ECO on it. On run 18's B0 the check fails
  on ``load_slew42575/A``, which it reads at 118.6 ps and sign-off at
  110.2 ps, so its slew figure is the layout tool's and not
  sign-off's. Its hold figure is the layout tool's too, up to 7 ps better
  than sign-off's, and the B0 stepping's hold rule was not faulted. The trial
  repeats the steps of ``eco/b0.tcl`` and takes only its margins from there,
  so a new step in the ECO must be added to the check as well.
- The hold-buffer check counts only cells named ``hold<N>``. A hold buffer
  put in under another name is not counted.
- Of the floorplan rules, only the macro orientation, the pin sides and the
  outline's margin were faulted. The starting utilization, keep-out, taps, routing layers, scan
  chains and clock-gate test enables were not. Of B0's frozen items, only the
  macros were.
