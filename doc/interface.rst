Interface of the message timing analyzer
========================================

The message timing analyzer (``mta``) turns every CAN FD frame header and every
PDU header that it receives into an event, maps the event to one of 512
monitored entries, and reports late messages, missing messages and gateway
latency as 64-bit records. This document specifies what you see at the ports
and in the registers. The plan of the block is in *Message timing analyzer
plan*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 120 MHz (8.333 ns). Clocks every unit except the ring station
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous to ``clk_core``
   * - ``clk_ring``
     - in
     - 25 MHz (40 ns), asynchronous to ``clk_core``. Clocks the ring station
   * - ``rst_ring_n``
     - in
     - Ring reset, active low, asynchronous to ``clk_ring``

Each reset is synchronized in its own domain, on both edges, by a two-flop
synchronizer. A reset therefore takes effect two clock edges after the pin
falls and ends two edges after it rises. Inside the domain the reset is applied
in two steps so that no port signal changes inside the neighbor's setup
window:

1. On assertion the port-stage flops (``pdu_ready``, the PDU link and skid
   registers, ``event_valid``, ``event_data``, the output prefetch,
   ``ring_out_valid`` and ``ring_out_data``) are cleared at the first clock edge
   of the synchronized reset. The logic behind them is cleared one edge later.
2. On release the logic leaves reset first, and the port-stage flops one edge
   later.

Every reset is counted from the clock edge at which the synchronized reset
asserts. ``pdu_ready``, ``event_valid`` and ``ring_out_valid`` are low after
the third edge of their clock that follows the fall of the reset pin. Before
that edge after power-up they hold whatever the flops came up with, so the
neighbors must ignore them until then. The minimum length of each reset, with
both clocks running, is:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time at the pin
     - Reason
   * - ``rst_core_n``
     - 24 ``clk_core`` cycles (200 ns)
     - Covers the synchronizer, the two-step assertion and three ``clk_ring``
       cycles, so that the ring station sees the core in reset
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles (160 ns)
     - Covers the synchronizer, the two-step assertion and the four-phase
       handshake, which the core must see fall

Both resets may be asserted together, in either order, and may overlap.

What a reset of one domain alone does:

* ``rst_core_n`` alone clears the time base, the pipeline, the correlator table,
  the merge queue and event FIFO (records in them are lost), all counters and
  all configuration registers of the core (including the CAN channel
  configuration), and starts the init sweep after release. SRAM contents other
  than those that the init sweep clears are kept. The ring station sees the
  core as not ready for as long as the core is in reset or in its init sweep,
  answers every message addressed to it with status ``NOT_READY``, and drops a
  request that it had accepted but that the core had not yet acknowledged
  (see `Ring crossing`_).
* ``rst_ring_n`` alone clears the ring station (its request flag, message
  parser, status flags and read buffer) and ``ring_out_*``. The core keeps
  running. A request that the core had already taken completes, but the data
  of a read is dropped, so a fetch after the reset is answered ``BAD``. A
  message that
  passes the station while it leaves reset is ignored up to the next start
  byte.

Init sweep
~~~~~~~~~~

After ``rst_core_n`` is released, an init sweep of 512 cycles writes every word
of ``u_map_way0..3`` (all zero: invalid), ``u_arrival_high`` (all zero: not
enabled), ``u_counts`` (zero), ``u_jitter`` (minimum ``0x7FFF``, maximum
``0x8000``) and ``u_route_bank0..1`` (initial route word, see `Route word`_).
``u_arrival_low``, ``u_period`` and ``u_tolerance`` are not written, so they
hold random values until the host writes them. During the sweep ``pdu_ready``
is low, the ring station answers ``NOT_READY`` and no event enters the
pipeline. ``STATUS.init_done`` reads 1 once the sweep has ended.

Time base
~~~~~~~~~

The time base is a 48-bit count of ``clk_core`` cycles. The logic reset clears
it, and it increments in every cycle after that. Every timestamp in this
document is a time-base value.

Each unit reads its own registered copy of the count. Every copy equals the
count in every cycle (offset zero), and no timestamp depends on which copy a
unit reads.

Ports
-----

Every input is driven as if by ``sg13g2_buf_2`` and every output loads 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``can_rx``
     - 16
     - in
     - none
     - Receive line of CAN channel 0 to 15, from the transceiver, recessive
       high. Synchronized on entry
   * - ``pdu_valid``
     - 1
     - in
     - ``clk_core``
     - PDU header beat valid
   * - ``pdu_data``
     - 64
     - in
     - ``clk_core``
     - PDU header, see `PDU link`_
   * - ``pdu_ready``
     - 1
     - out
     - ``clk_core``
     - Block accepts a beat
   * - ``event_valid``
     - 1
     - out
     - ``clk_core``
     - Record valid
   * - ``event_data``
     - 64
     - out
     - ``clk_core``
     - Record, see `Records`_
   * - ``event_ready``
     - 1
     - in
     - ``clk_core``
     - Host interface accepts the record
   * - ``ring_in_valid``
     - 1
     - in
     - ``clk_ring``
     - Ring byte valid
   * - ``ring_in_data``
     - 8
     - in
     - ``clk_ring``
     - Ring byte
   * - ``ring_out_valid``
     - 1
     - out
     - ``clk_ring``
     - Ring byte valid, one ``clk_ring`` cycle after the input byte
   * - ``ring_out_data``
     - 8
     - out
     - ``clk_ring``
     - Ring byte
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable. Low in functional operation
   * - ``test_mode``
     - 1
     - in
     - both
     - Test mode. Low in functional operation
   * - ``scan_in``
     - 16
     - in
     - both
     - Scan chain inputs, chain 15 in ``clk_ring``
   * - ``scan_out``
     - 16
     - out
     - both
     - Scan chain outputs. Low in functional operation

PDU link
~~~~~~~~

A beat transfers at a rising edge of ``clk_core`` at which ``pdu_valid`` and
``pdu_ready`` are both high. The neighbor holds ``pdu_data`` stable while
``pdu_valid`` is high and ``pdu_ready`` is low, and may not drop ``pdu_valid``
before the beat transfers. ``pdu_ready`` comes from a flop. It falls only when
the link and skid registers both hold a beat, and the neighbor sends no beat
while it is low. ``pdu_ready`` is low in reset and during the init sweep. The header is stamped with the time-base value of the cycle in
which it transfers. A PDU beat enters e0 in the cycle after it transfers, later
only while a slot, a CAN header or an earlier beat holds the arbiter.

.. list-table:: PDU header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 28:0
     - PDU identifier
   * - 29
     - Identifier format flag (``ide``), compared as part of the map key
   * - 31:30
     - Reserved, ignored
   * - 35:32
     - Length code (``dlc``)
   * - 47:36
     - Reserved, ignored
   * - 48
     - Port, 0 or 1. The event's bus number is 16 plus the port
   * - 63:49
     - Reserved, ignored

Event link
~~~~~~~~~~

A record transfers at a rising edge of ``clk_core`` at which ``event_valid``
and ``event_ready`` are both high. ``event_valid`` and ``event_data`` come from
flops. The block holds ``event_data`` stable while ``event_valid`` is high and
``event_ready`` is low, and never drops ``event_valid`` before the transfer
unless the core reset asserts. ``event_ready`` may be low for any time.
Records leave in the order in which they were made.

CAN receive channels
--------------------

Each of the sixteen channels receives ISO 11898-1 classical and FD frames with
11-bit and 29-bit identifiers on its ``can_rx`` bit, as a listen-only node: it
never drives the bus and does not need an acknowledge of its own.

Bit timing
~~~~~~~~~~

The time-quantum tick comes every third ``clk_core`` cycle (40 MHz). One time
quantum is ``prescaler`` ticks. A bit is ``1 + tseg1 + tseg2`` time quanta, and
the bit is sampled at the end of ``tseg1``, once, from the synchronized line.
Values come from ``CAN_NOMINAL`` and ``CAN_DATA`` (see `Global registers`_).

* Hard synchronization: when the channel is idle, a recessive-to-dominant edge
  starts a frame and restarts the bit at that edge. In an FD frame the
  recessive-to-dominant edge between FDF and res restarts the bit in the same
  way, whatever its phase error.
* Resynchronization: every other recessive-to-dominant edge inside the frame
  moves the sample point by the phase error, limited to ``sjw`` time quanta of
  the current phase. An edge in ``tseg1`` lengthens the bit, an edge in
  ``tseg2`` shortens it.
* Bit-rate switch: in an FD frame with BRS recessive, the channel changes to the
  data-phase timing at the sample point of BRS, and returns to the nominal
  timing at the sample point of the CRC delimiter.

The edge detector sees the line two ``clk_core`` cycles late (synchronizer).
Reset values are 1 Mbit/s nominal (prescaler 1, tseg1 29, tseg2 10, sjw 10)
and 5 Mbit/s data (prescaler 1, tseg1 5, tseg2 2, sjw 2), with every channel
enabled.

Frame formats
~~~~~~~~~~~~~

Bits are listed in bus order, dominant is 0. ``x`` marks a bit that the channel
reads but does not check.

.. list-table::
   :header-rows: 1

   * - Format
     - Fields after SOF
   * - Classical base
     - ID[10:0], RTR, IDE=0, r0=x, DLC[3:0], data, CRC[14:0], CRC delimiter
   * - Classical extended
     - ID[28:18], SRR=x, IDE=1, ID[17:0], RTR, FDF=0, r0=x, DLC[3:0], data,
       CRC[14:0], CRC delimiter
   * - FD base
     - ID[10:0], RRS=x, IDE=0, FDF=1, res=x, BRS, ESI=x, DLC[3:0], data, stuff
       count, CRC[16:0] or CRC[20:0], CRC delimiter
   * - FD extended
     - ID[28:18], SRR=x, IDE=1, ID[17:0], RRS=x, FDF=1, res=x, BRS, ESI=x,
       DLC[3:0], data, stuff count, CRC, CRC delimiter

In the classical base format the r0 bit stands where FDF stands in the FD base
format, so a dominant bit there selects the classical format. A classical frame
with RTR recessive is a remote frame and has no data field. The data length is
DLC bytes for DLC 0 to 8. DLC 9 to 15 means 8 bytes in a classical frame and
12, 16, 20, 24, 32, 48 and 64 bytes in an FD frame. An 11-bit identifier is
reported in ID[10:0] with ID[28:11] zero and ``ide`` 0.

Stuffing
~~~~~~~~

* Dynamic stuffing: from SOF up to the end of the data field (classical: up to
  the end of the CRC sequence), after five equal bits the transmitter inserts
  one bit of the opposite value. The channel removes it. A sixth equal bit is a
  stuff error.
* FD frames: the stuff count and CRC field carry fixed stuff bits. A fixed stuff
  bit is inserted before the stuff count and then after every fourth bit of the
  stuff count and CRC sequence, the last one after the final CRC bit's group
  (6 fixed stuff bits with CRC-17, 7 with CRC-21). Each fixed stuff bit is the
  inverse of the bit before it. No dynamic stuff bit is inserted in this field,
  and none is inserted in place of the first fixed stuff bit. A fixed stuff bit
  of the wrong value is a stuff error.
* Stuff count (FD): the number of dynamic stuff bits modulo 8, sent as 3 bits of
  Gray code (0, 1, 3, 2, 6, 7, 5, 4 for counts 0 to 7) followed by an even
  parity bit over those three bits. A wrong parity or count is a CRC error.

CRC
~~~

.. list-table::
   :header-rows: 1

   * - Frame
     - Polynomial (top term omitted)
     - Initial value
     - Bits covered
   * - Classical
     - CRC-15, 0x4599
     - 0
     - SOF to the end of the data field, without stuff bits
   * - FD, at most 16 data bytes
     - CRC-17, 0x1685B
     - 1 followed by 16 zeros
     - SOF to the end of the data field with the dynamic stuff bits, then the
       stuff count and its parity bit, without fixed stuff bits
   * - FD, more than 16 data bytes
     - CRC-21, 0x102899
     - 1 followed by 20 zeros
     - As for CRC-17

The CRC is computed most-significant bit first. The frame is good when the
received CRC sequence equals the computed one and the stuff count matches.

Frame end and errors
~~~~~~~~~~~~~~~~~~~~

The channel samples the CRC delimiter. If the delimiter is recessive and the
CRC is good, the channel emits a header: bus (the channel number), ``ide``, the
29-bit identifier, DLC, and the frame-end time, which is the time-base value of
the cycle in which the CRC delimiter is sampled. The channel counts the frame
in ``CAN_STATUS.frames``. A stuff error, a dominant CRC delimiter or a bad CRC
ends the frame without a header and is counted in ``CAN_STATUS``. After the CRC
delimiter and after any error the channel waits for 10 consecutive recessive
bits (at the nominal rate) before it accepts the next start of frame. A
channel that is disabled, or that leaves reset, waits the same way. A channel
enabled or released from reset during the data phase of an FD frame can take a
data-phase edge as a start of frame. It then counts an error and can miss the
frame that follows.

Headers from all channels reach the event pipeline within 64 cycles of their
frame end, in an order that is free between channels and in frame order within
one channel. Each channel holds one header. A channel can finish a frame only
every 30 nominal bit times or more, so a header is never overwritten.

Event pipeline
--------------

The arbiter merges CAN headers (first) and PDU headers into one event stream
and leaves every eighth cycle free as a slot. In a slot the arbiter issues one
pending access of an entry or map register, or a ``TIME_LOW`` read, else one
deadline-scan token. The other global and CAN registers are read and written in
the core without a slot, and a read returns the value in the cycle in which the
core takes the request. The block
therefore accepts an event in seven of every eight cycles (875 per 1000
cycles) when the PDU link is always valid.

Map key and hashes
~~~~~~~~~~~~~~~~~~

The map key is 35 bits: ``key = {bus[4:0], ide, id[28:0]}`` with ``bus`` in bits
34:30. Way ``w`` looks the key up in set ``h_w(key)``, an 8-bit CRC of the key:

.. list-table::
   :header-rows: 1

   * - Way
     - Polynomial (x^8 implied)
   * - 0
     - 0x07
   * - 1
     - 0x1D
   * - 2
     - 0x2F
   * - 3
     - 0x9B

``h_w`` shifts the key into an 8-bit register that starts at zero, bit 34
first: for each key bit ``b``, ``r = (r << 1) ^ ((r[7] ^ b) ? poly : 0)``,
keeping 8 bits. A map word holds valid (bit 44), bus (43:39), ``ide`` (38),
ID (37:9) and the entry index (8:0). Bits 47:45 are zero.

An event hits way ``w`` if that way's word at set ``h_w(key)`` is valid and holds
the key. The lowest-numbered way that hits gives the entry index. Two ways may
hit with the same index (during a move), and the result is the same. Two ways
that hit with different indexes are a host error, and the lowest-numbered way
wins.

The host places keys by cuckoo insertion: a key goes to any of its four sets
whose word is free. If all four are taken, the host moves one of the occupying
keys to another of its own sets (recursively), and writes the moved key's new
word before it clears the old one. A word written in a slot is seen by every
event that enters the pipeline after that slot, and by none before it.

Stage actions by token kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every token passes the same in-order stages. An event enters at e0, and its
state write lands at e8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Event
     - Scan token
     - Configuration token
   * - e0
     - Input register (from the arbiter)
     - Issued in a slot with the entry pointer and the time base
     - Issued in a slot with address and data
   * - e1 to e3
     - Map lookup, way compare, entry index and hit
     - Entry index is the pointer, no map access
     - Map write at e1 (map addresses), else nothing
   * - e3 to e4
     - A hit compares its entry with the correlator table
     - No compare
     - No compare
   * - e5 to e6
     - A hit reads the entry's state. A matched route reads its route word
     - Reads the entry's state
     - Reads the addressed word
   * - e7
     - A hit updates the state and may make records and insert a route
     - May report the entry missing
     - Computes the word to write, or captures the read data
   * - e8
     - State write
     - State write if the entry was reported missing
     - Word write

A map miss changes no state, is counted in ``MAP_MISSES`` and makes no record.

Entry update on an event hit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``t`` be the event's timestamp, and ``A``, ``P`` and ``T`` the entry's last
arrival, period and tolerance. An entry that is not enabled changes nothing.
For an enabled entry:

1. If ``seen`` is 0, the event sets ``seen`` and ``A = t``, clears
   ``missing_reported``, and changes nothing else.
2. Otherwise the interval is ``I = t - A`` (48 bits, unsigned). The deviation
   ``D = I - P`` is taken in units of 128 cycles, ``J = floor(D / 128)``, and
   saturated to a signed 16-bit value. The jitter minimum becomes
   ``min(Jmin, J)`` and the maximum ``max(Jmax, J)``.
3. If ``I > P + T`` (33-bit sum), the event is late: the late count increments
   (saturating at 0xFFFF) and a late record is made.
4. ``A = t`` and ``missing_reported`` is cleared.

The interval wraps modulo 2^48. An event stamped before ``A``, which can happen
only when frames from two buses are mapped to one entry, therefore counts as
late with ``J`` at its positive limit.

Every event sees the result of every earlier token for the same entry, however
close behind it is. The period and tolerance are the exception: an event that
enters e0 one to three cycles after a configuration token that writes its
entry's period or tolerance may be judged with the old or the new value (the
order is free), and from the fourth cycle on it uses the new value.

Deadline scan
~~~~~~~~~~~~~

The scan pointer visits the entries 0 to 511 in order, one per scan token, so a
full sweep takes 4096 cycles when no configuration access takes a slot. While
``CONTROL`` bit 0 is 0 no scan token is issued and the pointer keeps its place.
The
guard ``G`` is 256 cycles, more than the longest time from a frame end or PDU
transfer to e0. A scan token with time ``s`` judges an enabled entry whose
``missing_reported`` is 0: if ``s - G - A > P + T`` (signed, 49 bits), the
entry is reported missing. This sets ``missing_reported``, increments the
missing count (saturating) and makes a missing record. An entry is reported
missing once until its next event. Enabling an entry sets ``A`` to the time of
the enabling configuration token and ``seen`` to 0, so a message that never
arrives is reported missing once ``P + T + G`` has passed after enabling.

Route correlator
~~~~~~~~~~~~~~~~

A route is set on its source entry by ``ENTRY_CONTROL`` (route source and
destination entry). The route number is the source entry index.

* Insert: an event that hits an enabled route-source entry inserts
  ``{destination, t, route}`` into a free table entry at e7. The table holds 16
  entries. If all are taken, the insert is refused, ``TABLE_FULL`` increments
  (saturating), and a table-full record is made when the counter goes from 0
  to 1.
* Match: an event that hits any entry compares its entry index with the
  destination of every valid table entry. Among the matches, the oldest insert
  is taken and freed, and the others stay. A taken entry is free from the next
  cycle, so the insert of an event one or two cycles ahead at e0 can take it.
  With a full table the matching event's own insert is then refused. The latency is ``L = t - t_insert``
  modulo 2^48, so a destination stamped before its source (frames on two buses)
  gives a saturated latency.
  A destination event that enters e0 one to three cycles after its source event
  cannot match that source's insert, and from four cycles on it can. Two
  matching events in consecutive cycles take two different table entries.
* Route word update: count increments (saturating at 0xFFFF), minimum and
  maximum latency are updated (latency saturated to 24 bits). If ``L`` is
  greater than the stored maximum, a route-maximum record is made. The route
  word update sees every earlier update of the same route.
* Timeout: a sweep checks one table entry per cycle. An entry with
  ``now - G - t_insert > ROUTE_TIMEOUT`` is freed and a route-lost record is
  made. The sweep retires an entry only in a cycle in which no event hit is at
  e7, so a route-lost record never joins the three records that one event can
  make. The sweep therefore advances at least once in every eight cycles.

An event can match one table entry and insert another (a two-hop route) in the
same pass.

Route word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Init value
   * - 23:0
     - Minimum latency, cycles
     - 0xFFFFFF
   * - 47:24
     - Maximum latency, cycles
     - 0
   * - 63:48
     - Match count
     - 0

Records
~~~~~~~

.. list-table:: Record word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - Kind
   * - 60:52
     - Entry index (route records: the route number)
   * - 51:36
     - Value
   * - 35:0
     - Time, bits 35:0 of a timestamp

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Name
     - Value
     - Time
   * - 1
     - Late
     - ``J`` of the late event (signed)
     - Event timestamp ``t``
   * - 2
     - Missing
     - Missing count after the increment
     - Scan token time ``s``
   * - 3
     - Route lost
     - Destination entry index in bits 8:0
     - Insert timestamp
   * - 4
     - Route maximum
     - ``min(L / 128, 0xFFFF)``
     - Destination event timestamp
   * - 5
     - Table full
     - Destination entry index in bits 8:0
     - Source event timestamp

Records made in one cycle enter the merge queue in the order late or
missing, route maximum, table full, route lost. The queue takes up to three records
a cycle and passes one a cycle to the 1024-record FIFO. A record that finds the
queue full is dropped and counted in ``LOST_RECORDS`` (saturating), so the
pipeline never stalls.

Configuration ring
------------------

The ring is a chain of stations on ``clk_ring`` through the chip. This block
holds one station. Every byte that enters on ``ring_in_*`` leaves on
``ring_out_*`` one ``clk_ring`` cycle later, changed only where the station
fills in a message addressed to it. The ring has no back-pressure.

Message format
~~~~~~~~~~~~~~

A message is nine bytes, each with ``ring_in_valid`` high, not necessarily in
consecutive cycles. Bit 7 is 1 only in the start byte, so a station that loses
its place finds the next message at the next byte with bit 7 set.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - 1 (start)
   * - 0
     - 6:4
     - Command: 1 write, 2 read, 3 fetch. A message with another command is
       passed on unchanged
   * - 0
     - 3:0
     - Station number. This block is station 5
   * - 1, 2
     - 6:0
     - Address bits 13:7, then 6:0
   * - 3 to 7
     - 6:0
     - Data bits 31:25, 24:18, 17:11, 10:4, then 3:0 in bits 3:0 of byte 7
   * - 8
     - 6:0
     - Status, written by the addressed station

A byte with bit 7 at 0 that is not expected is passed on unchanged. A start
byte that arrives before the message ends starts a new message and the
unfinished one is ignored (it is passed on as it came).

Status
~~~~~~

The host sends status 0. The addressed station replaces it as the status byte
passes:

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 1
     - ``DONE``
     - Write or read accepted. For fetch: the data bytes carry the read data
   * - 2
     - ``BUSY``
     - An earlier request is still in progress, or (fetch) the read data is not
       back yet. Nothing was taken. Send the message again
   * - 3
     - ``NOT_READY``
     - The core is in reset or in its init sweep. Nothing was taken. Send again
   * - 4
     - ``ABORTED``
     - A core reset came before the last accepted request was acknowledged.
       A write may have landed (only ``PERIOD`` and ``TOLERANCE`` keep it
       across the reset). Send that request and this message again
   * - 5
     - ``BAD``
     - Unknown address, or a write to a read-only register. Nothing was
       taken

When more than one status applies, the first in this order is given:
``ABORTED``, ``NOT_READY``, then for a fetch ``BUSY``, ``DONE`` or ``BAD``
(decided when byte 3 passes), and for a write or read ``BUSY``, ``BAD``, then
``DONE``. ``ABORTED`` is given once, to the next addressed message of any
command. A fetch is answered ``BUSY`` while any accepted request, a write
included, is still in progress. ``NOT_READY`` and ``ABORTED`` are decided as
the status byte passes. A fetch answered with either keeps the read buffer, and
its data bytes carry nothing.

A read places the register's value in the station's read buffer. A new read
replaces data that was not fetched. A later fetch
message returns it in bytes 3 to 7 with status ``DONE`` and empties the buffer.
A fetch with no read outstanding returns ``BAD``. A write is complete when the
next message addressed to the station is not answered ``BUSY``.

An accepted request stays in progress for at most 10 ``clk_ring`` cycles,
counted from the cycle in which its status byte enters the station, and at
most 7 for the global and CAN registers that take no slot. A message whose
byte 1 enters that many cycles later or after, or a fetch whose byte 3 does,
is then not answered ``BUSY``. The bound covers the handshake, the wait for a
slot and the write-back. It holds with ``clk_ring`` at 25 MHz and ``clk_core``
at 110 MHz or more, while the core is out of reset and its init sweep.

Ring crossing
~~~~~~~~~~~~~

The station passes an accepted request to the core by a four-phase handshake.
The station's address and data register has no reset, and only the request
flag is reset. The core copies address and data when it sees the request,
executes an access of an entry or map register or a ``TIME_LOW`` read in the
next slot and any other access at once, and raises the acknowledge after the
write has landed or the read data is back. It holds the acknowledge until
the request falls. After a reset of either side the station waits for a
synchronized acknowledge of 0 before it raises a new request. If the station
sees the core in reset while its request is up and not yet acknowledged, it
drops the request and answers the next message with ``ABORTED``. After a core
reset the core ignores the request flag until it has seen it low.

Configuration against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Accesses of entry and map registers and ``TIME_LOW`` reads travel through the
pipeline in slots, in the order in which they were accepted. Writes of entry control, counts and jitter are seen by
every event behind them and overwrite the result of every token ahead of them.
A read returns the value after every token ahead of it. A map write is seen by
every event that enters after the slot.

Registers
---------

Addresses are 14 bits and registers 32 bits. Entry registers repeat for the
512 entries at the address base plus the entry index. Reserved bits are ignored
when written and read as 0.

.. list-table:: Entry registers
   :header-rows: 1

   * - Base
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``PERIOD``
     - read, write
     - Expected period ``P`` in cycles
   * - 0x0200
     - ``TOLERANCE``
     - read, write
     - Tolerance ``T`` in cycles
   * - 0x0400
     - ``ENTRY_CONTROL``
     - read, write
     - See below
   * - 0x0600
     - ``COUNTS``
     - read, write
     - Late count (15:0), missing count (31:16)
   * - 0x0800
     - ``JITTER``
     - read, write
     - Jitter minimum (15:0) and maximum (31:16), signed, units of 128 cycles
   * - 0x0A00
     - ``ARRIVAL``
     - read
     - Last arrival, bits 31:0
   * - 0x0C00
     - ``ROUTE_LOW``
     - read, write
     - Route word bits 31:0. A write of any value sets the whole route word
       to its init value
   * - 0x0E00
     - ``ROUTE_HIGH``
     - read, write
     - Route word bits 63:32. A write behaves as for ``ROUTE_LOW``

``ENTRY_CONTROL`` write data: enabled (bit 0), route source (bit 1), route
destination entry (bits 10:2). A write sets these flags, sets the last arrival
to the token's time, and clears ``seen`` and ``missing_reported``. The time of
a slot token is the time-base value in the cycle in which the arbiter issues
it into e0. A read
returns the arrival-high word: last arrival bits 47:32 (15:0), enabled (16),
``seen`` (17), ``missing_reported`` (18), route source (19), route destination
entry (28:20).

.. list-table:: Map registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x1000 + 256 w + set
     - ``MAP``
     - read, write
     - Valid (31), ``ide`` (30), bus (20:16), entry index (8:0). A write takes
       the identifier from ``MAP_KEY``. A read loads the word's identifier into
       ``MAP_KEY``

.. _Global registers:

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x2000
     - ``CONTROL``
     - read, write
     - 0x3
     - Deadline scan enable (0), correlator sweep enable (1)
   * - 0x2001
     - ``ROUTE_TIMEOUT``
     - read, write
     - 120000
     - Route timeout in cycles
   * - 0x2002
     - ``MAP_MISSES``
     - read, write clears
     - 0
     - Events that hit no way (saturating)
   * - 0x2003
     - ``TABLE_FULL``
     - read, write clears
     - 0
     - Refused inserts (saturating)
   * - 0x2004
     - ``LOST_RECORDS``
     - read, write clears
     - 0
     - Records dropped at the full merge queue (saturating)
   * - 0x2005
     - ``MAP_KEY``
     - read, write
     - 0
     - Identifier (28:0) for the next map write
   * - 0x2006
     - ``TIME_LOW``
     - read
     - 
     - Time base bits 31:0, at the read's slot
   * - 0x2007
     - ``TIME_HIGH``
     - read
     - 
     - Time base bits 47:32 (15:0), at the same slot as the last ``TIME_LOW``
       read
   * - 0x2008
     - ``STATUS``
     - read
     - 
     - Init done (0), table occupancy (12:8)
   * - 0x2100 + c
     - ``CAN_NOMINAL``
     - read, write
     - 0x80249380
     - Channel ``c``: prescaler minus 1 (4:0), tseg1 minus 1 (11:5), tseg2
       minus 1 (17:12), sjw minus 1 (23:18), enable (31)
   * - 0x2110 + c
     - ``CAN_DATA``
     - read, write
     - 0x00041080
     - Channel ``c``: data-phase prescaler minus 1 (4:0), tseg1 minus 1 (11:5),
       tseg2 minus 1 (17:12), sjw minus 1 (23:18)
   * - 0x2120 + c
     - ``CAN_STATUS``
     - read, write clears
     - 0
     - Channel ``c``: good frames (15:0, wrapping), CRC and stuff-count errors
       (23:16, saturating), stuff and form errors (31:24, saturating)

The reset values of ``CAN_NOMINAL`` and ``CAN_DATA`` give the rates in
`Bit timing`_: ``CAN_NOMINAL`` = enable, prescaler 1, tseg1 29, tseg2 10, sjw 10
and ``CAN_DATA`` = prescaler 1, tseg1 5, tseg2 2, sjw 2. A timing field of zero
(meaning 1) is legal for the prescaler and sjw only, and tseg1 must be at
least 2 and tseg2 at least 1 (1 means a field value of 0). Reading an address
that is not listed, or writing a read-only one, is answered ``BAD``.
