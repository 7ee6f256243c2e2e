Evaporite-ARE interface
=======================

Evaporite-ARE has three AXI4-Stream ports on ``clk`` (records in, reference
load, coded output), a serial register ring on ``ring_clk``, and scan ports.
What is seen at each of them is enough to verify the block from its pins. The
record, window and coded formats are in *Evaporite-ARE specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 40 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``rec_tdata``
     - in
     - 128
     - clk
     - record beats
   * - ``rec_tkeep``
     - in
     - 16
     - clk
     - not interpreted
   * - ``rec_tlast``
     - in
     - 1
     - clk
     - last beat of a record
   * - ``rec_tvalid``, ``rec_tready``
     - in, out
     - 1
     - clk
     - handshake
   * - ``ref_tdata``
     - in
     - 64
     - clk
     - reference words, 32 bases each
   * - ``ref_tlast``
     - in
     - 1
     - clk
     - last word of a window
   * - ``ref_tvalid``, ``ref_tready``
     - in, out
     - 1
     - clk
     - handshake
   * - ``cod_tdata``
     - out
     - 128
     - clk
     - coded bytes, byte 0 in bits 7:0
   * - ``cod_tkeep``
     - out
     - 16
     - clk
     - valid bytes, contiguous from byte 0
   * - ``cod_tid``
     - out
     - 4
     - clk
     - lane that coded the record
   * - ``cod_tlast``
     - out
     - 1
     - clk
     - last beat of a coded record
   * - ``cod_tvalid``, ``cod_tready``
     - out, in
     - 1
     - clk
     - handshake
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1
     - ring_clk
     - frames from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1
     - ring_clk
     - frames to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift
     - scan chains

Every port is registered next to its pin through a two-entry skid buffer,
``tready`` outputs included. The streams follow AXI4-Stream: a beat moves in a
cycle in which ``tvalid`` and ``tready`` are both high, and ``tvalid`` and the
data of an offered beat stay until it moves. ``cod_tvalid`` never falls before
its beat moves. The block never makes ``tvalid`` wait for ``tready``.

Record input
------------

``rec_tready`` is low during a core reset, in the cycle before the core logic
leaves reset, and until the context macros have been cleared (128 cycles
after reset). Otherwise it is low only when the input skid buffer is full,
which happens while the head record waits for its window or lane, and when
records arrive faster than the parser deals them (*Evaporite-ARE
specification*, section "Dealing"). Records
are never dropped: each accepted record leaves as one coded record.

Reference input
---------------

``ref_tready`` is low during a core reset and while no bank is free. A bank
loaded on ``ref_*`` is never read by a lane until its load ends, and a bank
that lanes read is never written, so a load and a record never meet on a bank.
Two lanes, or a lane and the parser's first fetch, can ask for a word in the
same cycle: the hub reads one word a cycle, the parser's first fetch first,
then lanes round robin. The order among lanes changes only when a record's
bins are coded, never what they are.

Coded output
------------

A coded record leaves as one packet with ``cod_tid`` equal to its lane. Beats
of different lanes interleave; within a lane, packets leave in the order in
which the lane was dealt its records. The parser deals each record to the lane that can take it soonest
(*Evaporite-ARE specification*, section "Dealing"), so which lane codes a
record depends on timing; the packet's header gives its sequence number, and
its bytes follow from the record and the earlier packets of the same lane.
When ``cod_tready`` is low, lanes
fill their output buffers and then stop taking bins; nothing is lost.

Control ring
------------

The ring is a daisy chain of nodes on ``ring_clk``. A frame is 48 bits, sent
most significant bit first in 48 consecutive cycles with ``ring_in_valid``
high. A frame that is cut short (valid falls early) is discarded.

.. list-table:: Frames
   :header-rows: 1

   * - Bits
     - Request (read 00, write 01)
     - Response (10)
   * - 47:46
     - kind
     - kind
   * - 45:40
     - hops
     - bits 45:44 status, 43:40 zero
   * - 39:32
     - register address
     - register address
   * - 31:0
     - write data (reads: ignored)
     - read data (writes: the data written)

A node takes a request whose hops field is zero and sends a response in its
place. It forwards a request with hops above zero with hops reduced by one,
and forwards responses and kind 11 frames unchanged. A frame leaves on
``ring_out_*`` starting two cycles after its last bit came in, so a node
delays each frame by 50 cycles. Frames may follow each other back to back.
A response carries the node's state when the request's last bit has come in.
For example, a read that came in before a core reset reached the ring answers
OK with the value from before the reset.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - done; a write has been handed to the core
   * - 1
     - REFUSED
     - a write came while the previous one was still in its handshake; it is dropped
   * - 2
     - NOT_VALID
     - the shadow of this register has not been refreshed since a reset; data 0
   * - 3
     - CORE_RESET
     - the core is in reset; a write is dropped and a read returns 0

A write reaches the core register through a request and acknowledge handshake
with the address and data held still, and takes about four ``ring_clk``
cycles. A write that arrives before the previous one has been acknowledged is
refused. Reads never wait on the core: they return ring-domain shadows that
the core refreshes one after another through a second handshake, every shadow
at least once every 100 ``ring_clk`` cycles. ID is a ring-domain constant and
always reads OK.

When a ring write and a core update meet on one register (CONTROL bit 8
clearing statistics while a counter counts, say), the write takes effect in
the core cycle in which its handshake arrives, and the count of that cycle is
lost.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - read
     - 0x45560001
     - block identifier (0x45560002 on B1)
   * - 0x01
     - CONTROL
     - read, write
     - 0x000000FF (eight lanes)
     - bits 7:0 lane enable, one bit per lane, all set at reset (0x3F at six lanes). A lane that is not enabled gets no new records. Bit 8 written as 1 clears the statistics registers 0x03 to 0x09, and reads 0. The bits of absent lanes and bits 31:9 read 0
   * - 0x02
     - STATUS
     - read
     -
     - bits 7:0 lanes holding a record, 9:8 bank 0 state, 11:10 bank 1 state (free 0, loading 1, ready 2, draining 3), bit 12 contexts cleared
   * - 0x03
     - RECORDS
     - read
     - 0
     - records accepted
   * - 0x04
     - NO_REFERENCE
     - read
     - 0
     - records coded without a reference
   * - 0x05
     - FORMAT_ERRORS
     - read
     - 0
     - records with a format error, counted when the record is dealt, and records with a wrong number of base beats, counted at the record's last beat
   * - 0x06
     - WINDOWS
     - read
     - 0
     - bits 7:0 N (newest loaded window), 15:8 bank 0 window, 23:16 bank 1 window, 31:24 windows loaded, modulo 256. A statistics clear zeroes only bits 31:24, and a free bank's field keeps the number it last held
   * - 0x07
     - LOAD_ERRORS
     - read
     - 0
     - loads of other than 256 beats
   * - 0x08
     - FIRST_BIN
     - read
     - 0
     - cycles from the acceptance of the latest header beat to its record's first bin (on B1, the largest such count since the statistics were cleared; see below). It is the record's own first bin, even when its lane still holds an earlier record that has not had its first bin. A record with no bins (no operations, or a header format error) ends the measurement at its end step
   * - 0x09
     - FLUSH_MAX
     - read
     - 0
     - largest flush latency seen, in cycles (from a record's end step to its last beat's transfer)
   * - 0x0A
     - SCRATCH
     - read, write
     - 0
     - no function

Writes to other registers and other addresses are answered OK and have no
effect; reads of other addresses return 0 with OK. Counters wrap. FLUSH_MAX
measures one record of a lane at a time: a record that ends while an earlier
record of its lane is still being measured is not measured.

On B1, FIRST_BIN also follows one record at a time. A header accepted while no
measurement is open starts one, and headers accepted before that record's
first bin are not measured. When the measured record's first bin is coded,
its count (1 in the cycle after the header's acceptance) replaces FIRST_BIN
only if it is larger. Writing CONTROL bit 8 clears FIRST_BIN but lets an open
measurement go on, and a clear in the cycle in which a measurement finishes
wins, so that count is lost. A core reset clears FIRST_BIN and ends an open
measurement. A0 and B0 keep the rule in the table: every accepted header
restarts the measurement and the latest finished count is held.

Resets
------

Each domain's reset acts alone.

A core reset (``rst_n`` low for at least four ``ring_clk`` periods) clears all
records, windows, lanes and counters and the sequence numbers, clears every
context word, and sets CONTROL to its reset value. ``rec_tready`` and
``ref_tready`` are low from the first cycle in which the reset reaches the
logic until one cycle after the logic leaves it, so no transfer is accepted
while the logic behind a port is in reset, and ``cod_tvalid`` is low over the
same cycles. A transfer offered in the cycle in which ``rst_n`` falls is
either accepted before the reset arrives, and then lost with the rest of the
core's work, or not accepted. During a core reset the ring answers every
address but ID with CORE_RESET. A ring write whose handshake is still open
when the core enters reset is dropped: after a reset the core takes a write
only once it has seen the request low. When the core leaves reset, the shadows
read NOT_VALID until each has been refreshed.

A ring reset (``ring_rst_n`` low) clears the ring node, the shadows and the
ring's side of both handshakes, and drops a frame in flight. The core keeps
coding with its own registers, and a write whose handshake was in flight
either completes or is lost. After the ring leaves reset the shadows read
NOT_VALID until each has been refreshed; a refresh that was in flight at the
reset completes after it and counts. The first frame after the reset is served
normally.
