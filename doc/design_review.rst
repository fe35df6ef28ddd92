Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. A second
reading of the plan and the requirements added cases 12 to 17. The macro
arrangement that follows the data flow, drawn for the closing runs, was read
against the requirements before its first run, which added cases 18 to 20.
Each row gives the failing case, its severity, the fix now in the specification and the RTL,
and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The ring cannot refuse or pace a message. After both resets the core is
       not ready for about 107 ring cycles, and back-to-back writes into a
       one-deep crossing were lost
     - high
     - Status byte filled by the addressed station (done, busy, not ready,
       aborted, bad), host retry, start byte, reads returned by a later fetch
     - ``ring``, ``resets``
   * - 2
     - The CAN column was too narrow. 15,800 cells in 320 um ran at 67 to 79%
       local density, and sixteen 85-bit headers converged on one merge point
     - high
     - Column widened to 450 um. One header bus is chained through the channel
       slices, and each channel keeps an 8-bit frame-end age
     - Placement run: density map of the column and routing overflow
   * - 3
     - Slot tokens treated as events. A scan token freed an in-flight route,
       inserted a phantom route, or moved an entry's arrival
     - medium
     - Stage actions given by token kind. Only an event hit compares, inserts
       and updates the arrival
     - ``same_entry``, ``correlator``
   * - 4
     - A ring reset in mid-crossing cleared address and data while the core
       still saw the request, so the core wrote zeros into another entry
     - medium
     - Request register without reset, core copies it on request, acknowledge
       after the write lands, wait for acknowledge 0 after any reset, minimum
       reset lengths stated
     - ``resets``
   * - 5
     - First-free-way insertion could not load a full map (62.5% of random
       512-key sets failed), and a two-step move left a miss or a double hit
     - medium
     - Published hashes, host cuckoo insertion, new way written before the
       old one is cleared, lowest-numbered hit wins
     - ``map_full``
   * - 6
     - An asynchronous reset 1 ns before an edge let the neighbor take a PDU
       beat that the block then cleared, or a partly cleared record
     - medium
     - Port-stage flops reset synchronously from the synchronized reset
     - ``link_resets``
   * - 7
     - Cell area too small. Scan flops alone take 0.57 mm2, so the planned
       outline gave 54 to 56% utilization instead of 53%
     - medium
     - Area counts scan flops. The outline is derived from the first synthesis
     - Floorplan run and the utilization check
   * - 8
     - A frame that ended on time reached e3 about 20 cycles later, so the scan
       reported it missing or the sweep retired its route first
     - low
     - Age judged against the time base minus the guard G = 256 cycles
     - ``deadline``
   * - 9
     - A late two-hop event with a full table made three records while the
       sweep made a fourth, and two vanished uncounted
     - low
     - The sweep retires only in cycles without an event hit at e7, table full
       is a counter with one record, the queue takes three a cycle, every drop
       is counted
     - ``backpressure``, ``correlator``
   * - 10
     - The correlator's match bound was stated as six cycles, but with the
       insert at e7 a destination four cycles behind its source matches
     - low
     - Bound stated as one to three cycles
     - ``correlator``
   * - 11
     - The event banks faced different regions, so every word of one bank
       passed around the other
     - low
     - Bank 0 turned to R0, both banks face one channel
     - Placement run: congestion in the event channel
   * - 12
     - A standard and an extended CAN frame with the same identifier number on
       one bus produced the same map key and mixed their state
     - medium
     - The IDE bit is carried in the header, the event and the 35-bit map key
     - ``can_formats``
   * - 13
     - A destination event matched two table entries for one destination
       (source period shorter than the gateway latency), with no rule for which
       to free
     - medium
     - An insertion order is kept. The oldest match is taken and freed, and the
       next event's search excludes it
     - ``correlator``
   * - 14
     - Logic cleared by an asynchronous reset changed the D inputs of the
       synchronously reset port flops inside their setup window
     - medium
     - Both edges of each reset are synchronized. Port flops enter reset one
       edge before the logic, whose reset comes from a flop, and leave it one
       edge after
     - ``link_resets``
   * - 15
     - A message that never arrives had no valid start time, so it was either
       never reported missing or reported at once
     - medium
     - Enabling an entry sets its arrival to the enabling time with seen at 0.
       The scan judges every enabled entry, and the first event sets the
       arrival without a check
     - ``deadline``
   * - 16
     - A core reset left the ring-side request set, and the core replayed the
       old map write into the cleared map
     - medium
     - The station drops a request that the core has not acknowledged when it
       sees the core in reset and answers ``ABORTED``. The core ignores the
       request until it has seen it low
     - ``resets``
   * - 17
     - The start marker could occur as payload, so a station leaving reset in
       mid-message took payload as a new message
     - low
     - Bit 7 is set only in the start byte, and payload uses bits 6:0
     - ``ring``
   * - 18
     - The macro arrangement of the closing runs, with the map column at
       x 1129, left the correlator's channel between the route banks
       353,742 um2 of rows for 251,225 um2 of cells, 71% against the 60%
       placement density, so about 16% of the table had to spill west
     - high
     - Map column moved 300 um west to x 829.92. The table then has the
       360 um between the map and the banks as well as their channel, about
       672,000 um2, 37% full at 16 entries
     - Placement run: share of the correlator outside its region, unit map
   * - 19
     - The lower route bank closes the correlator's channel to the south
       across x 1786 to 2571. With the map at x 1129, only 187 usable tracks
       remained beside it for at least 239 wires going south (the three
       record buses and the table insert), and detours grew a record wire
       from 2,390 to 3,702 um
     - high
     - The same move opens 360 um west of the bank, about 900 usable tracks
     - Global routing run: congestion report west and east of the lower
       route bank
   * - 20
     - The flow settings placed the core station in the south-west corner
       beside the ring station, 64.6% full, while the plan puts it in the free
       column
     - low
     - Settings follow the plan: only the ring station uses that corner
     - Placement run: unit map

