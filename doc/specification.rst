Evaporite-ARE specification
===========================

Evaporite-ARE codes aligned sequencing reads against a reference window as
they are written to flash. A record parser walks each read's CIGAR, deals the
read to one of eight coding lanes and starts its reference fetch. Each lane
compares its read with the reference, turns every position into binary
decisions (bins), looks up an adaptive 8-bit probability state for each bin
and codes it with a binary arithmetic coder, one bin per cycle. A packer
merges the lanes' coded bytes onto one 128-bit stream whose beats carry their
lane number. The block runs at 850 MHz in ASAP7 and is implemented flat.

The RTL, the reference model (``model/evaporite_model.py``) and the testbench
are built from this specification. The ports
and registers are specified in *Evaporite-ARE interface*.

Data flow
---------

.. code-block:: text

   rec_* --> record_parser --deal--> lane 0..7 --> packer --> cod_*
                  |                    ^   |
                  | first fetch        |   | refill requests
                  v                    |   v
   ref_* --> ref_loader --write--> ref_hub (bank 0, bank 1) --broadcast--+

   ring_* <--> ring_node (ring_clk) <--handshake--> csr (clk)

A record is accepted at the west edge, decoded and dealt to a lane. The lane
holds its record's bases in a record buffer, its reference words in a
reference buffer, and its contexts in two context macros. Its coded bytes
leave through a small output buffer to the packer, which sits in each half of
the middle band and at the east edge.

Records
-------

A record is one AXI4-Stream packet on ``rec_*``. Beat 0 is the header.
If the record has more than four CIGAR operations, beat 1 holds operations
5 to 12. The bases follow, 32 to a beat, and the packet ends with ``tlast``.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - window
     - reference window that the position refers to
   * - 11:8
     - op_count
     - number of CIGAR operations, 0 to 12
   * - 15:12
     - reserved
     - ignored
   * - 31:16
     - position
     - first reference base of the alignment, 0 to 8,191 in the window. A larger position reads A throughout, as past the window's end
   * - 47:32
     - length
     - read length in bases, 0 to 1,023
   * - 63:48
     - reserved
     - ignored
   * - 127:64
     - ops 1 to 4
     - operation k at bits 64+16(k-1) upward

An operation is 16 bits: the code in bits 3:0 and the length (1 to 4,095) in
bits 15:4. The codes are those of BAM: M 0, I 1, D 2, N 3, S 4, H 5, P 6,
= 7, X 8. Beat 1, when present, holds operation 5 + j at bits 16j upward.

Bases are 4-bit codes in BAM order (= 0, A 1, C 2, M 3, G 4, R 5, S 6, V 7,
T 8, W 9, Y 10, H 11, K 12, D 13, B 14, N 15). Base i of a base beat is at
bits 4i+3:4i, and base beats hold bases 32k to 32k+31 of the read. A record
has ceil(length / 32) base beats. ``rec_tkeep`` is not interpreted.

The parser checks each header. A record is a format error when op_count is
above 12, when length is above 1,023, when an operation code is above 8 or
an operation length is 0, or when the query length (the sum of the lengths of
M, I, S, = and X) differs from length. A format error is coded as its raw
header with the format flag set and no bins, its remaining beats are consumed,
and FORMAT_ERRORS counts it. The parser takes the record's end from ``tlast``.
A record with missing or extra base beats is still coded with its bins and its
format flag clear. Missing bases read as code 0, extra beats are dropped, and
FORMAT_ERRORS counts the record once.

The longest record therefore has 1,023 bases and 12 operations.

Reference windows
-----------------

A window is 8,192 bases at 2 bits each (A 0, C 1, G 2, T 3), loaded as 256
beats of 64 bits on ``ref_*``; beat j is word j, and base i of a word is at
bits 2i+1:2i. Windows are numbered in load order from 0 after reset, modulo
256. A load ends at ``tlast``. A load of fewer than 256 beats writes only its
beats, so after a short load the rest of the bank holds an earlier window's
words, which depend on timing. Extra beats up to ``tlast`` are dropped. Both
count in LOAD_ERRORS.

Window numbers compare as serial numbers: a is newer than b when
(a - b) mod 256 lies in 1 to 127.

Each of the two banks is free, loading, ready or draining, and holds a window
number when it is not free. N is the newest window whose load has completed.

- The loader takes a free bank (bank 0 first), marks it loading with number
  N + 1 (0 for the first load), writes it, and marks it ready at ``tlast``.
  ``ref_tready`` is low while no bank is free.
- The head record is the oldest record that has been accepted and not dealt.
  While the head record names a window w, every ready bank whose number is
  older than w is marked draining, whether w is loaded or not.
- A ready bank whose number n is 128 or more loads behind N, that is
  (N - n) mod 256 >= 128, is marked draining as well. So every ready bank's
  number lies within the last 128 loads, and it can't be mistaken for the
  window 256 loads later. A record that names a window whose bank has drained
  this way follows the rules below like any other, so it waits when its
  window is newer than N and is otherwise coded without a reference.
- A draining bank becomes free in the first cycle in which no lane holds a
  record that uses it and no record is being dealt against it.
- The head record is dealt against a ready bank that holds w. If none does and
  w is newer than N, or no window has been loaded since reset, the record
  waits. Otherwise the record is coded without a reference: every reference
  base reads as A, its coded header carries the no-reference flag, and
  NO_REFERENCE counts it.

So a window with no records never blocks the next load, a record waits only
for a newer window that has not been loaded, and, when every load has 256
beats, the outcome for every record follows from the record and load order
alone, whatever the timing. A record whose alignment runs past base 8,191
reads A beyond the end. A format error takes no part in the window rules: it
drains nothing and is dealt as soon as its lane can take it.

Dealing
-------

The parser deals each record to a lane, which holds at most two records (the
one it codes and the next) and an 8-beat FIFO of their base beats. A lane can
take the head record when it is enabled, holds fewer than two records, and
either holds none or has room in its FIFO for all the record's base beats. A
base beat that the parser still holds for the lane counts as taken.
Among those lanes the parser picks one that holds no record, the lowest number
first, and otherwise the one with the most free FIFO beats, whose current
record is nearest its end, the lowest number among equals. A record of more
than eight base beats therefore goes to a lane that holds none and streams
into it. A lane's next record arrives while it codes the current one, and the
input never waits on one lane while another could take the record. The parser
deals at most one record every two cycles, and it numbers records in
acceptance order from 0 after reset, modulo 65,536.

Which lane codes a record depends on timing. The bins of every record do not,
since the window rules don't, so the coded bytes of a record follow from its
bins and the contexts of its lane, which the lane's earlier records leave. The
decoder (and the testbench) follow each lane's packets in order, by
``cod_tid``, and find each record by its sequence number.

When the chosen lane holds no record, the parser also reads the first two
reference words of the record (words k and k+1, k = position / 32) in the
cycle it deals and the next one, with priority over lane requests. A lane that
already holds a record fetches its next record's words itself when it starts
it.

Binarization
------------

A record is coded as a sequence of bins. The operations are taken in order.
Each operation codes its kind and length at the current position and then its
positions.

Kind: one context bin of type KIND, 0 for M and 1 otherwise. For any other
operation three bypass bins follow, the operation code minus 1, most
significant bit first.

Length: for i in 0 to 3, one context bin of type LENGTH, 1 while length - 1
is greater than i, stopping after the first 0. After four 1 bins, length - 5
follows as 12 bypass bins, most significant bit first.

M, = and X: for each of the operation's bases, with b the read base code and
r the reference base,

- one context bin of type MATCH, 1 when b is the code of r (A 1, C 2, G 4,
  T 8);
- on a mismatch, a substitution symbol s: for b in A, C, G and T, s =
  (index(b) - index(r)) mod 4 - 1 (0 to 2), otherwise s = 3. Context bins of
  type SUB_HIGH (s bit 1) and SUB_LOW (s bit 0) follow;
- when s = 3, the base code b as four bypass bins, most significant first.

The reference and read positions then advance by one.

I and S: for each base, one context bin of type ESCAPE, 1 when b is not A, C,
G or T. Then either two context bins BASE_HIGH and BASE_LOW with index(b), or
b as four bypass bins. Only the read position advances.

D and N: the reference position advances by the length. H and P code only
kind and length.

The record ends with an end step that flushes the coder (below). A format
error has only the end step.

Context index
-------------

Every context bin uses the context word of its position's neighborhood, an
8-bit index made of four 2-bit fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:6
     - reference base at the reference position
   * - 5:4
     - index of the preceding read base (A if there is none or it is not A, C, G or T)
   * - 3:2
     - reference base at the reference position plus one
   * - 1:0
     - position band, min(read position / 64, 3)

The read position is the number of bases already coded in the record, and the
reference position starts at the record's position. Kind and length bins use
the position at which their operation starts. Bit 7 of the index selects one of
the lane's two context macros and bits 6:0 the word. A word holds eight
states, the state of bin type t in bits 8t+7:8t. The types are MATCH 0,
SUB_HIGH 1, SUB_LOW 2, KIND 3, LENGTH 4, BASE_HIGH 5, BASE_LOW 6, ESCAPE 7.

Contexts persist from one record to the next in a lane. After a core reset
every word of every context macro is written with zeros before
``rec_tready`` can rise (128 cycles).

Probability states
------------------

A state byte holds the more probable symbol (MPS) in bit 7 and the
probability index sigma (0 to 62) in bits 5:0. Bit 6 is written as 0.
Index sigma stands for an LPS probability p = 0.5 a^sigma, with
a = (0.01875 / 0.5)^(1/62). The tables are computed in double precision by
``model/tables.py``, which also writes the RTL's table module:

- LPS range: rlps(sigma, q) = max(2, floor(p (288 + 64 q) + 0.5)), for the
  range quarter q = range bits 7:6.
- After an MPS: sigma + 1, at most 62.
- After an LPS: at sigma = 0 the MPS is inverted and sigma stays 0. Otherwise
  sigma becomes the index nearest to the updated probability a p + (1 - a),
  floor(log((a p + 1 - a) / 0.5) / log(a) + 0.5), kept within 0 and sigma.

The RTL takes both tables from the generated modules ``lps_range_table`` and
``lps_state_table``. Index 63 never occurs and reads as 62.

Arithmetic coder
----------------

The coder of a lane holds range (9 bits), low and the count of pending bits c.
At a record's start range = 510, low = 0 and c = 0. For a context bin with
value v and state (MPS m, index sigma), q = range bits 7:6:

#. r = rlps(sigma, q), and range_mps = range - r.
#. If v = m: range = range_mps. Otherwise low = low + range_mps and range = r.
#. The state is updated as above.
#. Renormalization: d is the number of leading zeros of the 9-bit range, so
   range = range << d lies in 256 to 511, low = low << d, c = c + d. d is at
   most 6.
#. If c >= 8, one byte leaves: the 9-bit value u = low >> (c + 2) (the
   carry and 8 bits), low keeps its low c + 2 bits, and c = c - 8.

A bypass bin uses r = range >> 1 and m = 0, and no state. Range never
exceeds 510, so d = 1.

The low register holds at most 10 + c bits plus one carry bit, so only whole
bytes leave it. At most one byte leaves per bin.

The end step shifts low left by 14 - c and hands the result (25 bits) to the
byte stage as three values: bits 24:16 (carry and byte), 15:8 and 7:0. Then
range, low and c return to their start values for the next record.

Byte stage
----------

The byte stage resolves carries by counting outstanding 0xFF bytes, as the JBIG
core does in *Performance as a function of compression*, section "JBIG
latency", but it never stalls the coder. It holds one byte h (or none) and a
run count n. For each 9-bit value u (carry k = u bit 8, byte b):

- with no held byte, b becomes h;
- else if u = 0x0FF, n = n + 1;
- else it releases h + k, then n bytes of 0xFF (k = 0) or 0x00 (k = 1), sets
  n = 0, and b becomes h.

At the end step, after the three flush values, h and its n bytes of 0xFF are
released without a carry. h + k never overflows, because the interval below
a held byte can't carry twice. n is at most 5,553 for the longest record, so
the count is 13 bits wide and never saturates.

Coded records
-------------

Each record leaves as one packet on ``cod_*`` with ``cod_tid`` set to its lane.
The packet is an 8-byte raw header followed by the coded bytes. Byte 0 of a
beat is in bits 7:0, ``cod_tkeep`` marks the valid bytes (all but the last
beat are full), and ``cod_tlast`` marks the packet's last beat.

.. list-table:: Coded header
   :header-rows: 1

   * - Bytes
     - Field
   * - 0, 1
     - record sequence number, low byte first
   * - 2
     - window
   * - 3
     - bit 0 no reference, bit 1 format error, bits 7:4 op_count
   * - 4, 5
     - position, low byte first
   * - 6, 7
     - length, low byte first

A lane's packets leave in the order the lane received its records. Packets of
different lanes interleave beat by beat. The decoder follows each lane's
packets in order, with that lane's contexts, from zeroed contexts after a core
reset.

A coded record has at most 8 + 5,550 + 3 = 5,561 bytes: 12 operations of at
most 20 bins and 1,023 bases of at most 7 bins give 7,401 bins of at most 6
bits each (5,550 whole bytes), and the end step adds 3 bytes.

Lane
----

.. code-block:: text

   record buffer --> binarizer --index--> context macros --> coder --> value queue
   (8 beats)          ^    ^                   ^    |          |        (8)
   reference buffer --+    |                   +----+ write    v
   (words k, k+1, k+2)     +---- stop while queue or        byte stage --> output buffer --> packer
                                 output buffer can't take                  (4 beats)
                                 the bins in flight

**Record buffer.** The lane holds two record descriptors (current and next)
and an 8-beat FIFO of base beats shared by them. ``lane_free`` is high while
the lane holds fewer than two records, and ``base_ready`` while the FIFO has
room.

**Reference buffer.** Three words of the record's bank, the one holding the
reference position and the two after it. When the reference position leaves a
word, the lane requests the word two ahead. A jump (D or N) requests the new
words and stalls the binarizer until they arrive. The lane captures a word
from the hub's broadcast when bank and word address match an outstanding
request of its own, or the parser's first fetch for it.

**Binarizer.** Issues at most one bin per cycle: its type, value, bypass flag
and context index. The index is driven from decode logic straight into both
context macros' read ports; the other fields are registered for the coder.

**Context store and bypass.** The coder reads the word of the bin's index in
the cycle after the binarizer issued it (218 ps after the macro's clock) and
writes the updated byte back with its byte mask from registers one cycle
later, so a state is written two edges after its own read. A read in the cycle
of a write to the same word returns the old word. The coder therefore compares
each bin's index and type with those of the two bins before it and takes the
newest matching state. Bypass bins neither read nor write.

**Coder loop.** State select, LPS lookup, subtraction, interval select and
renormalization form one cycle and are not retimed, since consecutive bins
often share a context.

**Value queue.** Eight entries between the coder and the byte stage, each a
9-bit value or an end step. The binarizer issues a bin only while the queue
has room for every entry that the bins already in flight can produce. A full
output buffer stops the byte stage, which fills the queue, which stops the
binarizer; the coder loop and its renormalization never stop.

**Byte stage and output buffer.** The byte stage emits the raw header when a
record's first value reaches it, then its bytes. It writes at least one byte a
cycle and a run or a header at up to 16 bytes a cycle. The output buffer holds
four 16-byte beats. A record starts in a fresh beat.

Timing of a record
------------------

With no contention, a record's first bin is coded 6 cycles after its header
beat is accepted at the pins (5 when it has no reference or no bins, or starts
in the window's last word or past it, and one more when it has beat 1). The
requirement allows 7. The table follows a record of one to four operations
that starts before the window's last word and is coded against it:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Unit
   * - 0
     - header beat accepted into the input skid buffer
     - record_parser
   * - 1
     - header decoded, lane chosen, bank address of word k driven into the bank
     - record_parser, ref_hub
   * - 2
     - word k read and registered in the hub, word k+1 addressed
     - ref_hub
   * - 3
     - word k broadcast and captured in the lane
     - lane
   * - 4
     - word k+1 broadcast and captured in the lane
     - lane
   * - 5
     - binarizer forms bin 0 and drives its index into the context macros
     - lane
   * - 6
     - context read, bypass and coder update registered
     - lane

The bank address runs from the parser's decode logic straight into the bank,
and the context index from the binarizer straight into the macros, so each
has about 1,000 ps after the macros' early clock and setup. The macros'
write-side inputs come from registers. The lane uses broadcast words only from
its own reference buffer, which costs the cycle that the slack of two
allowed for. FIRST_BIN reads 6 for such a record. A record without a
reference or bins, or that starts in the window's last word or past it, needs
no word k+1, so it is a cycle faster. A record with beat 1 is dealt from beat
1, a cycle later. A format error that would otherwise wait for its window is
dealt a cycle late as well, once its format check has settled.

A lane that holds its next record starts it after the end step of the current
one. The gap between the last bin of one record and the first bin of the next
is at most 8 cycles, including the end step, the next record's reference
fetch, and dealing and refill stalls. With 150-base reads that all match
(167 bins), a lane that starts its next record right after the end step
fetches words k and k+1 itself and codes the first bin 7 cycles after the
last bin of the record before, one record every 173 cycles. Eight lanes then
code 8 x 167 / 173 = 7.72 bins per cycle, and 7.68 at the full budget of 8,
above the 7.5 that the requirements ask for.

Flush latency is measured from the cycle of a record's end step to the cycle
in which its last beat is transferred on ``cod_*`` with ``cod_tready`` high.
Its worst case, with every lane ending a record in the same cycle, is within

   F = 10 + 8 x (4 + ceil(M / 16))

where M is the largest coded record among them in bytes and the 4 beats are a
previous record's leftovers in the output buffer. For the longest record
(M = 5,561) that is 2,826 cycles. The constant 10 covers the end step, the
byte stage, the two merge stages and the output register. The factor 8 comes
from a west lane's share of the output under load, one beat in eight, so F
keeps it for six and seven lanes (section "Packer"). A record whose lane alone has
beats to send flushes within 14 + ceil(M / 16) cycles.

Packer
------

Lanes 0, 1, 4 and 5 feed the west merge stage and lanes 2, 3, 6 and 7 the east
one; each picks round robin among its lanes with a beat and registers it. A
final stage at the east edge picks round robin between the two merge stages
and drives the output register. So with every lane busy each gets one beat in
eight. A merge stage passes one beat a cycle. With six lanes the west stage
serves lanes 0, 1, 4 and 5 and the east stage lanes 2 and 3 (seven lanes add
lane 6 to the east stage), so under load a west lane still gets one beat in
eight and an east lane more.

Clocks, resets and modes
------------------------

``clk`` (1.176 ns) runs everything but the ring node, which runs on ``ring_clk``
(10 ns). The two are asynchronous and exchange only handshakes (see
*Evaporite-ARE interface*, section "Control ring").

Each domain has an active-low reset pin. It is sampled by a two-stage
synchronizer of plain scan flip-flops, since ASAP7's scan flip-flops have no
asynchronous reset, and its output is delayed by two more flip-flops. The
logic of the domain is reset synchronously by the first delayed stage, and the
port handshake registers by the OR of the synchronizer's last stage and both
delayed stages. So a port enters reset one cycle before the logic behind it
and leaves it one cycle after, and the synchronizer's first stage drives only
its second. The clocks must run during reset. ``rst_n`` must stay low for at
least four ``ring_clk`` periods (40 ns) so that the ring domain sees every core
reset. In ``test_mode`` the pins reset their domains directly.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - scan_en
     - test_mode
   * - func
     - clk 850 MHz, ring_clk 100 MHz
     - 0
     - 0
   * - shift
     - both 100 MHz from the tester
     - 1
     - 1

Every flip-flop is on one of 16 chains, stitched by placement. A chain that
passes from ``ring_clk`` to ``clk`` flip-flops gets a lockup latch, and no chain
ends on a synchronizer's first stage. The ``ring_clk`` flip-flops close the
global order, so they end chain 14 and no chain takes that step: the netlist
holds no lockup latch. Clock gates sit behind the wrapper
``clock_gate`` with the test enable on ``scan_en``.

Each clock gets a buffered tree from its port. Over the registers of a clock,
skew may be at most 5% of the period (58.8 ps for ``clk``) and the mean
insertion delay at most a third of it (392 ps for ``clk``), at SS and at FF.
The skew bound is the share that sign-off allows the port registers around
their mean arrival, and the insertion bound keeps the port budgets, which
count from that arrival, within reach of the registers behind the ports.
The macros take their clock from the register tree about 50 ps ahead of
their lane's registers.

Timing exceptions
-----------------

Both modes carry the exceptions below, and no others. The endpoint counts are
those of the paths that each exception matches on layout run 17, at SS for the
bounds and the same paths' ends for the hold exceptions. Sign-off counts 13
exceptions over 4,269 endpoints, taking each reset pin as an exception of its
own.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Endpoints
     - Reason
   * - func
     - ``set_max_delay 1176`` from ``rst_n`` and ``ring_rst_n``
     - 4
     - The reset pins are asynchronous and only feed the synchronizers' first
       stages, so one core period bounds the wire instead of a budget.
   * - func
     - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - 4
     - No hold applies to an asynchronous input into a synchronizer.
   * - func
     - ``set_max_delay 1176`` from ``clk`` to ``ring_clk``
     - 332
     - Handshake requests and acknowledges into two-stage synchronizers, and
       data held still until the acknowledge returns. One core period bounds
       the skew between request and data.
   * - func
     - ``set_max_delay 1176`` from ``ring_clk`` to ``clk``
     - 51
     - The same handshake bound in the other direction.
   * - func
     - ``set_false_path -hold`` from ``clk`` to ``ring_clk``
     - 332
     - The clocks are asynchronous, so hold between them is not defined.
   * - func
     - ``set_false_path -hold`` from ``ring_clk`` to ``clk``
     - 51
     - As above.
   * - shift
     - ``set_max_delay 5000`` from ``rst_n`` and ``ring_rst_n``
     - 1,722
     - With ``test_mode`` at 1 the pins reset the logic directly, and the
       tester holds them for half a shift period.
   * - shift
     - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - 1,722
     - No hold applies to an asynchronous pin.
   * - shift
     - ``set_false_path -hold`` from ``ring_clk`` to 51 D pins in ``u_csr``
     - 51
     - The control registers' functional inputs from the ring (``write_target``,
       ``write_clear``, ``lane_enable``, ``scratch`` and the first stages of two
       synchronizers). ``scan_en`` holds SE at 1 on every flip-flop while
       shifting, so these D pins are not selected. Every other path from
       ``ring_clk`` to ``clk`` keeps its hold check.

The last exception used to cover all hold from ``ring_clk`` to ``clk`` in shift
mode. Without any exception those 51 pins miss hold at FF by up to 52 ps, on
paths that shifting never uses. ``make shift-exceptions`` checks each pin that
the exception names: a D pin on ``clk``, its SE held at 1 in shift mode, and
reached from ``ring_clk``. The layout flow times func mode with ``scan_en`` free
and adds a multicycle path of eight periods from it, which sign-off's modes do
not use.

Sizes
-----

The first estimate counted about 5,500 cells a lane and 7,000 shared, 51,000
in all. The first synthesis of the full RTL at SS (the flow's synthesis step, scan flops
not yet swapped in) counted 76,540 cells:

.. list-table:: Cells at the first full synthesis
   :header-rows: 1

   * - Unit
     - Instances
     - Planned cells
     - Cells
     - Flip-flops
   * - record_parser
     - 1
     - 3,000
     - 2,621
     - 840
   * - ref_loader
     - 1
     - 800
     - 683
     - 252
   * - ref_hub
     - 1
     - 900
     - 349
     - 87
   * - lane
     - 8
     - 5,500 each
     - 8,049 each
     - 2,935 each
   * - packer
     - 1
     - 1,500
     - 2,752
     - 913
   * - ring_node and csr
     - 1
     - 800
     - 4,214
     - 1,414
   * - resets and glue
     - 1
     -
     - 1,529
     - 8

A lane is mostly storage: 1,024 flip-flops of base FIFO (8 beats), about 500
of record descriptors (two records with twelve operations each), 512 of output
buffer, about 210 of value queue and 192 of reference words. The first
estimate left these out. LANES may be 6 to 8, because CONTROL and STATUS have
eight lane bits and the control unit can't be built with more. The value nearest 51,000
cells would be 6, but fewer than 8 lanes can't reach 7.5 bins per cycle, so
LANES stays 8. The expected size is corrected to 77,000 cells. Nothing was
added or cut to reach a size.

The outline follows from the scan netlist's standard-cell area at 54%
starting utilization, here the cell area over the core less the macros and
the keep-out. Its frozen figures are in "RTL freeze" below. The lane pitch is the core width less the west port strip and the keep-out,
over four, which leaves a context channel of about 33 um between the two
macros of a lane.

.. figure:: regions.png

   Regions of A0's floorplan in layout run 17: context macros by lane,
   reference banks, lane and shared-unit regions, the keep-out and the signal
   pins by edge. ``make picture`` draws it from the floorplan's DEF with
   ``flow/image.tcl``.

RTL freeze
----------

The RTL is frozen from commit ``8587f64`` on. Later changes need a reason from
a report, a review finding or a failing test. The three repairs of C0 are
such changes, each with a test that failed before it (section "C0 stepping"). At freeze the scan netlist holds
14,883 um2 of standard cells (12,915 um2 from synthesis and 1,968 um2 of scan
flop growth), which at 54% starting utilization with the 18 macros (5,899 um2)
and the keep-out (900 um2) fixes the outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 234.468 x 146.880 um (1.60 to 1), 34,438 um2
   * - die
     - 238.788 x 151.200 um, 36,105 um2
   * - starting utilization
     - 53.8% (cells over core less macros and keep-out)
   * - lane pitch
     - 50.004 um

Loop budget at SS, from the context macro's clock: read 218 ps (240 ps with
10% derate), byte select and bypass 40 ps, LPS lookup 180 ps, subtraction
120 ps, select 40 ps and renormalization 150 ps, about 770 ps of the 1,141 ps
left after 35 ps of uncertainty. The macros are clocked about 50 ps ahead of
the lane's registers, which the loop gains.

Power grid
----------

The supply comes from bumps at a 40 um pitch in both directions, VSS offset
from VDD by half a pitch in x and y, so 23 VDD and 18 VSS bumps land on the
core outside the keep-out. The static drop must stay within 3% of each rail
at SS. Most of the current goes to the context macros, which draw 4.7 mW each
on the workload in sign-off's power check (2.4 mW for a bank), about 80 mW of
the 128 mW that it read for the block on layout run 16. Their current climbs from the macros' M4 pins through
M5, M6 and M7 to the M8 and M9 straps, and it is those lower layers that set
the drop.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - rails on every row
   * - M5
     - 0.12 um straps every 5.4 um, and over each macro 0.216 um straps every 1.08 um across its M4 pins
   * - M6
     - 0.576 um straps every 5.4 um
   * - M7
     - 0.544 um straps every 5 um
   * - M8, M9
     - 1.6 um straps in two sets every 40 um, through the bumps, and one more strap of each net along every core edge

The placement stage estimates the drop with the macros at the figures above
and the cells at 10% activity, so that a grid that cannot meet 3% shows long
before sign-off.

900 MHz speed grade
-------------------

The high-end card gets a faster grade of the same block, level
``evaporite-900``. It has the frozen RTL, the outline, the pin edges and the
macros of A0, and every cycle count, so a record's first bin still comes 6
cycles after its header beat is accepted (5 when it has no reference or no
bins, or starts in the window's last word or past it, and one more when it has
beat 1). It is built from the same scripts in a build folder of its own and
has no ECO stepping. Its limits differ from A0's as follows.

.. list-table::
   :header-rows: 1

   * - Limit
     - A0
     - 900 MHz grade
     - Reason
   * - ``clk`` period in ``func``
     - 1,176 ps
     - 1,111.1 ps
     - the grade's purpose
   * - ``ring_clk``, scan shift
     - 10 ns
     - 10 ns
     - unchanged
   * - hold uncertainty, every clock in both modes
     - 5 ps
     - 10 ps
     - the grade tapes out after the aging data, so it takes B0's targets from the start
   * - maximum transition
     - 160 ps
     - 110 ps
     - as above
   * - macro power in the static drop
     - 2 mW a context macro, 3 mW a bank
     - 2.12 and 3.18 mW
     - the stated power scales with the clock, rounded up
   * - port budgets
     - 600, 500 and 4,000 ps
     - the same in ps
     - they stand for wires across the die, which do not scale with the clock

One cycle is 64.9 ps shorter than A0's. A0's final timing at SS left four
endpoint groups within that of the limit, all register to register inside
a lane: the reference fetch word (record buffer head to reference buffer,
about 34 cells and mostly SLVT already), its fetch valid, the coder's range
and the record buffer's base space. The levers for these are sizing,
threshold voltage within the 28% SLVT share and placement of the fetch logic
beside its record buffer. The macro clock lead does not help them, and it
can grow by only about 40 ps, because buffers tapped nearer the root break
110 ps on the trunks and a later register clock meets the insertion bound of
a third of the period (370 ps).

The grade's flow reads slew with ``test_mode`` free, as sign-off does,
because it has no ECO to catch a net that case analysis hides. Its slew
targets are A0's in picoseconds, 100 ps up to the clock tree and 88 ps on the
global routes. Hold is repaired for the 10 ps of uncertainty plus 7 ps, the
largest amount by which the layout tool read hold better than sign-off on
A0's routed database. The drop estimate at placement scales the macros'
power with the clock and is held against A0's sign-off figure before the
grid is judged.

Throughput at 7.5 bins a cycle is 6.75 Gbins/s at 900 MHz, against 6.38
Gbins/s at 850 MHz.

Compact derivative
------------------

A later part of the same card family takes the block in a smaller slot.
Level ``evaporite-compact`` has A0's frozen RTL and netlist settings, ``clk``
at 1,176 ps, the pin edges, the 18 macros and the keep-out, on at most 90% of
A0's die area (32,490 um2). Like the grade it tapes out after the aging data,
so it takes B0's electrical targets from the start: 10 ps of hold
uncertainty on every clock in both modes and a 110 ps transition limit. The
macros' stated power for the drop stays at 2 and 3 mW. It is built from the
same scripts in a build folder of its own and has no ECO stepping.

The core is 223.560 x 138.240 um, in a die of 227.880 x 142.560 um
(32,487 um2, 1.62:1). The height is 64 steps of 2.16 um, which keeps the rows
and the macros' M4 pins on their tracks at both core edges, and the width is
a whole number of sites. The west strip (4.32 um) and the keep-out (30 um)
are fixed, so the width lost comes out of the lane pitch (47.304 um against
50.004 um, a context channel of 30.584 um), and the height lost comes out of
the middle band (71.04 um against 79.68 um). The scan netlist then fills
61.9% of the free core, against A0's 53.8%.

Two changes of geometry make that density routable:

* The south macro row stands half a lane pitch (23.652 um) east of the north
  row. Neighbouring lanes' macros abut, so each row has walls of two macros
  (16.7 um), and in A0 the wall between lanes 1 and 2 lines up with the
  other row's wall and with the west bank. Horizontal routes can cross those
  columns only on M6 over the macros and through the passages above and
  below the banks. Staggered, every column keeps at least one row of cells.
* The lanes' band segments reach the middle line and the banks, and are cut
  so that every lane gets the same free area for its cells (71.6% at the
  start, over the 70% aimed at, because every further point comes out of the
  space that the free units and the repair buffers need). The merge logic,
  csr and ring stay free in the passages around the banks and in the south
  row's west corner, the hub keeps its channel, and the pockets between a
  bank and the other row's wall take no cells.

The grid is A0's. On the compact's outline 23 VDD and 15 VSS bumps land
(A0: 23 and 18). The macros' drop trial on the floorplan reads 1.94% on VDD
and 2.52% on VSS against A0's 2.22% and 2.43%, and the placement estimate
leaves more margin to 3% than its error against sign-off on A0, so the grid
gets no extra metal. Sign-off's feed points follow the die
(``signoff/evaporite_compact.bumps.toml``, written from the floorplan's list
by ``scripts/bump_sources.py``).

Hold is repaired 11 ps over the 10 ps of uncertainty, which covers the
10.16 ps by which the layout tool read hold better than final timing on the
global routes, where the route stage repairs it, on any level. The grade
keeps the 7 ps that it was released with. Synthesis reads the compact's own
constraints, so its netlist (76,811 cells) differs slightly from A0's
(76,600).

B1 stepping
-----------

B1 is B0 with two register changes, made as an ECO on B0's routed database so
that B0's closure is kept. Level ``evaporite-b1`` has B0's targets (10 ps of
hold uncertainty on every clock in both modes, a 110 ps transition limit) and
A0's outline. Its RTL is the frozen RTL with the patch ``eco/b1_rtl.patch``,
which make applies to a copy under ``build/b1``, and its bench is the bench
with ``eco/b1_tb.patch``. A0 and B0 are unchanged.

* FIRST_BIN holds the largest first-bin latency since the statistics were
  last cleared, in place of the latest. A ring read takes a microsecond or
  more, while under load each lane starts a read every 150 to 200 cycles, so
  a single latest value hides the slow records that a latency monitor is
  after. In A0 and B0 every accepted header restarts the measurement, so
  under load only records dealt to an idle lane (5 to 7 cycles) are ever measured.
  B1 follows one record at a time, as FLUSH_MAX does, with the rules in the
  table below.
* ID reads 0x45560002, so that firmware can tell B1 from A0 and B0
  (0x45560001).

.. list-table::
   :header-rows: 1

   * - Event
     - B1's FIRST_BIN
   * - header accepted, no measurement open
     - a measurement of that record starts (the elapsed count restarts at 1 in the next cycle)
   * - header accepted while a measurement is open (from its header to its first bin)
     - not measured
   * - the measured record's first bin
     - the measurement ends, and its count replaces the held value only if larger (unsigned, 32 bits)
   * - CONTROL bit 8 written as 1
     - the held value clears to 0; an open measurement goes on
   * - clear and a finished measurement in the same cycle
     - the clear wins and the finished count is lost, as for any ring write meeting a core update
   * - core reset
     - the held value clears to 0 and an open measurement ends

No register is added. First_bin's 32 flops, the elapsed counter and the two
wait flops keep their names, and only their load conditions change: a 32-bit
compare of the elapsed count against the held value, and the start condition.
The compare sits between registers of the control unit in a 1,176 ps cycle.
Synthesis gates first_bin's clock, so the compare lies behind that gate's
enable. The ID bits are constants in the ring node's read multiplexer on
``ring_clk``. The scan order, the clock tree and every clock gate stay as in
B0.

B1 also carries spare gates, so that a later change of logic can be made in
the metal layers alone: groups of the design's common combinational cells,
inputs tied and outputs open, about one group per 20 x 20 um of placeable
core, with a group within about 20 um of every lane, the parser and the
control unit. There are no spare flops, because a spare flop would be a sink
off the frozen tree and outside full scan. A later change that needs a
register therefore takes new base layers.

The change itself adds, removes or resizes at most 300 cells, counted apart
from the spares, and no kept cell moves. Hold is repaired on the changed nets
only, 11 ps over the uncertainty as on the other aged levels.

C0 stepping
-----------

C0 is B1 with three repairs, laid out afresh from the floorplan on, because
the first repair needs registers and B1's spare gates hold none. Level
``evaporite-c0`` has B1's limits (B0's targets and A0's outline), and its RTL
and bench are B1's: the frozen RTL, which carries the repairs, with
``eco/b1_rtl.patch``, and the bench with ``eco/b1_tb.patch``. It is built in
``build/c0`` by the same scripts as the grade and the compact, which are laid
out again from the repaired RTL too. A0, B0 and B1 as released do not carry
the repairs.

* FIRST_BIN ends at the measured record's own first bin. Every record gives
  its lane one first-bin pulse, and a lane can still hold dealt records whose
  pulses have not come. The control unit counts those per lane (three bits a
  lane) and, at the measured deal, takes the count as the number of the
  lane's pulses to pass over.
* A base beat that the parser still holds for a lane counts as taken when
  the lane's free FIFO beats are compared with a record's (section
  "Dealing").
* A ready bank 128 or more loads behind N drains (section "Reference
  windows"), so a window number that comes round again after 256 loads is
  never matched to the old bank.

C0's ID reads 0x45560002, as B1's does.

Unit interfaces
---------------

The units meet on these signals (``rtl/evaporite.sv``). All are on ``clk`` and
registered at their source unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Meaning
   * - ``deal_valid[i]``, ``deal_record``
     - parser, lanes
     - one-cycle strobe: lane i takes the record descriptor (``record_t``), which carries the sequence number, window, bank, no-reference and format flags, position, length and all operations
   * - ``lane_free[i]``, ``lane_idle[i]``
     - lanes, parser
     - lane holds fewer than two records; lane holds none. A deal in cycle t shows in both from cycle t+1
   * - ``base_valid[i]``, ``base_data``, ``base_ready[i]``
     - parser, lanes
     - base beats of the record last dealt to lane i, in order, exactly ceil(length / 32) of them (none for a format error); a beat moves when valid and ready are high
   * - ``head_valid``, ``head_window``
     - parser, loader
     - the head record's window, for the drain rule
   * - ``bank_ready``, ``bank_window``, ``newest_valid``, ``newest_window``
     - loader, parser
     - ready banks and their windows, and N
   * - ``deal_bank_use``
     - parser, loader
     - combinational: the bank a record is being dealt against in this cycle
   * - ``lane_bank_use[2i+1:2i]``
     - lanes, loader
     - lane i holds a record that uses bank 1 or 0 (no-reference records use none)
   * - ``first_fetch_*``
     - parser, hub
     - combinational bank address for the first two words of a record dealt to an idle lane, driven straight into the bank; it has priority
   * - ``fetch_valid[i]``, ``fetch_bank``, ``fetch_word``, ``fetch_ready[i]``
     - lanes, hub
     - refill requests; a request moves when valid and ready are high (ready is combinational)
   * - ``bcast_valid``, ``bcast_bank``, ``bcast_word``, ``bcast_data``
     - hub, lanes
     - the word read in the cycle before, from the hub's output register; every lane that waits for it captures it
   * - ``load_*``
     - loader, hub
     - one word written into a loading bank
   * - ``out_*[i]``
     - lanes, packer
     - lane i's coded beats (valid, data, keep, last, ready)
   * - ``init_done[i]``
     - lanes, parser, csr
     - lane i has cleared its context macros since reset
   * - ``first_bin[i]``, ``record_end[i]``, ``busy[i]``
     - lanes, csr
     - pulses when a record's first bin is coded and at its end step; lane holds a record
   * - ``stat_*``
     - parser, loader, csr
     - one-cycle event pulses for the statistics registers
   * - ``write_*``, ``shadow_*``, ``core_in_reset``
     - ring node, csr
     - the two handshakes across the clock domains and the core's reset state; request and acknowledge are levels, and data is held while the request is high
