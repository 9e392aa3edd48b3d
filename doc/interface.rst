===================================
Galeras-PB interface specification
===================================

1 Conventions
=============

Galeras-PB is the shared cell buffer tile described in the Galeras-PB specification. This document
gives what is seen at the ports of ``gpb_tile`` and ``gpb_part`` and at the registers, with the
outcome wherever requests meet on one address or resource.

Widths depend on ``NUM_QUEUES``, which is 8 in this design (16 and 32 are also supported), with QW =
log2(``NUM_QUEUES``) and LQW = QW-2. The tables give the widths for 8 queues, where QW is 3 and LQW
is 1. Every port except the clocks, the resets and the ring and scan ports is synchronous to
``clk``. The ring ports are synchronous to ``ring_clk``.

Edges are rising edges of the port's clock. A transfer takes place at an edge at which its valid
(and ready, where there is one) is sampled high. A signal that is "driven from edge t" changes just
after edge t and is first sampled at edge t+1. Counting from an event at edge E, cycle n is the
period that begins at edge E+n. Every output of both levels is driven from a flip-flop, and every
active level is high except on ``rst_n`` and ``ring_rst_n``.

2 Ports of gpb_tile
===================

The ports of the top level are listed below. Port i (ingress) and port e (egress) run from 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``ing_valid``
     - in
     - 4
     - ``clk``
     - bit i: a cell on ingress port i
   * - ``ing_qid``
     - in
     - 4 x QW
     - ``clk``
     - queue of the cell of port i, on ``[QW*i +: QW]``
   * - ``ing_cell``
     - in
     - 1,024
     - ``clk``
     - cell of port i, on ``[256*i +: 256]``
   * - ``ing_credit``
     - out
     - 4
     - ``clk``
     - bit i: a one-cycle pulse returns one buffer entry of port i
   * - ``egr_req_valid``
     - in
     - 4
     - ``clk``
     - bit e: a request on egress port e
   * - ``egr_req_queue``
     - in
     - 4 x LQW
     - ``clk``
     - local queue index of port e's request, on ``[LQW*e +: LQW]``
   * - ``egr_req_ready``
     - out
     - 4
     - ``clk``
     - bit e: port e accepts a request at the next edge
   * - ``egr_req_avail``
     - out
     - ``NUM_QUEUES``
     - ``clk``
     - bit q: hint that queue q holds a cell that no accepted request claims
   * - ``egr_cell_valid``
     - out
     - 4
     - ``clk``
     - bit e: a cell is delivered on port e
   * - ``egr_cell_done``
     - out
     - 4
     - ``clk``
     - bit e: an answer is delivered on port e
   * - ``egr_cell_data``
     - out
     - 1,024
     - ``clk``
     - cell of port e, on ``[256*e +: 256]``
   * - ``egr_cell_error``
     - out
     - 4
     - ``clk``
     - bit e: uncorrectable word in the cell, or failed queue (section 4.2)
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a packet on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - ring packet (section 6.2)
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - the tile accepts a packet at the next edge
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a packet on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - ring packet
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - the downstream accepts a packet at the next edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 41
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 41
     -
     - scan chain outputs

Queue q belongs to egress port e = q / (``NUM_QUEUES``/4) and has the local index
q mod (``NUM_QUEUES``/4) there. With 8 queues, port 0 owns queues 0 and 1 and port 3 owns queues 6
and 7.

Scan chains 0 to 7 hold the top flip-flops on ``clk`` and chain 40 those on ``ring_clk``. Chain
8 + 3p + c is chain c of partition p (``clk``) and chain 32 + p is its ``ring_clk`` chain, as the
Galeras-PB specification, section 3.2, lists them. ``scan_out[7:0]`` and ``scan_out[40]`` are tied
to 0 in the RTL until the chains are stitched.

3 Ingress
=========

3.1 Cells and credits
---------------------

A cell is transferred on port i at every edge at which ``ing_valid[i]`` is sampled high. Its queue
and data are sampled at the same edge. Ingress has no ready signal. The sender must hold a credit
for every cell it sends, and it spends one credit per cell. The tile has a 6-entry buffer per port.
Every cycle in which ``ing_credit[i]`` is high returns one credit to the sender of port i, and
pulses can come in consecutive cycles.

The tile returns the credit of a cell when it commits the cell into its queue, or drops it because
its queue has failed. A cell accepted at edge A, when no older cell of its port waits, is committed
at edge A+3 unless it waits for a bank, and its credit is driven from edge A+3. Credits that fall
due in the same cycle are held and driven one per cycle, so a credit can come one or more cycles
after its commit. An arrival waits only when no bank of its enabled tiers is eligible, when the tile
holds all arrivals for link-write admission, or behind an older arrival of its own port that waits.
A sender may send a cell in the cycle in which the pulse that returns its credit is high.
At one cell per cycle the credit round trip is five cycles with a sender that sends in the cycle
after it samples a credit.

3.2 Start-up after a core reset
-------------------------------

The sender's credit counter must be reset by the same ``rst_n`` as the tile, and it holds no credit
at reset. Let edge C0 be the third ``clk`` edge that samples ``rst_n`` high, which is the edge at
which the tile's internal core reset ends (cycle 0). Every ``ing_credit`` bit is high in cycles 6 to
11 and low in cycles 0 to 5, so each sender samples its six initial credits at edges C0+7 to C0+12.
A sender whose reset releases up to two cycles after the tile's still samples all six. Later pulses
each return one entry as in section 3.1. The credit of a cell popped while the initial credits are
still being returned follows them, so the pulses of a port can run on past cycle 11.

``ing_credit`` is low while the core is in reset. A cell sampled while the core is in reset, or at
edge C0 or before, is ignored and sets no status.

3.3 Overflow
------------

A cell that arrives while its port's buffer holds six entries is dropped and sets the port's
overflow bit in the top status register (section 7.1), even when an entry is popped at the same
edge. This happens only when a sender sends without a credit.

4 Egress
========

4.1 Requests
------------

A request is accepted on port e at every edge at which ``egr_req_valid[e]`` and ``egr_req_ready[e]``
are both sampled high. It names queue e * (``NUM_QUEUES``/4) + ``egr_req_queue[LQW*e +: LQW]``.
``egr_req_ready`` does not depend on ``egr_req_valid``. The requester may change or withdraw a
request that has not been accepted. Each port holds at most four accepted requests that have not
been reserved. ``egr_req_ready`` is registered from the port's request credit count after each
edge, with the request accepted and the credit returned at that edge both counted, so it is low in
the cycle after the edge that takes the last credit. A request's credit is returned at the edge after
its reservation, t+3 for a request accepted at t that does not wait. Without waiting requests, ``egr_req_ready``
stays high at one request per cycle.

4.2 Answers
-----------

Every accepted request gets exactly one answer, and the answers of one port come in the order of
its requests. An answer is a cycle in which ``egr_cell_done[e]`` is high. Port e's answer is
decoded as below. ``egr_cell_valid`` and ``egr_cell_error`` are never high without
``egr_cell_done``.

.. list-table::
   :header-rows: 1

   * - ``done``
     - ``valid``
     - ``error``
     - Answer
   * - 1
     - 1
     - 0
     - the head cell of the queue, on ``egr_cell_data[256*e +: 256]``
   * - 1
     - 1
     - 1
     - the head cell, with at least one uncorrectable 64-bit word (the data is as read, with
       correctable words corrected)
   * - 1
     - 0
     - 0
     - the queue was empty
   * - 1
     - 0
     - 1
     - the queue has failed
   * - 0
     - 0
     - 0
     - no answer

``egr_cell_data[256*e +: 256]`` holds the last cell of port e in a cycle in which
``egr_cell_valid[e]`` is low, except from the fourth edge of a core reset until the first cell after
it, when it is free.

A request accepted at edge t that does not wait is answered from edge t+10, so its answer is
sampled at edge t+11. This read latency is the same for every bank and for empty and failed
answers. A request waits for one slot when an earlier request of its port is still waiting, or
when its cell's partition is granted to another port in that slot (section 5.2). Each slot of
waiting delays its answer by one cycle. Empty answers never wait for a partition, and a failed
answer waits only when its queue failed while the request waited for its cell's partition. Both wait
behind earlier requests of their port.

4.3 Availability hint
---------------------

``egr_req_avail[q]`` is a registered hint, never a promise. Let the claimable count of queue q be
L[q] less the requests for q that the controller holds and has not yet reserved. L[q] counts the
committed cells of q, and a request is held from the edge after its acceptance (section 5.1). The
hint is 1 when the claimable count is above zero and q has not failed, and it can lag that
condition by up to 4 cycles. A testbench checks it as follows:

* it is 0 in any cycle that follows 8 cycles in which the claimable count was at most zero and no
  cell of q was committed, or in which q had failed,
* it is 1 in any cycle that follows 8 cycles in which the claimable count was above zero and q had
  not failed.

A request for a queue whose hint is 1 can still be answered as empty, and a request for a queue
whose hint is 0 can still receive a cell.

5 Requests that meet
====================

5.1 Reservation timing
----------------------

A request accepted at edge t is held in the controller from edge t+1. It is reserved at edge t+2
when it does not wait, and at t+2+w after w slots of waiting. The reservation sees every cell of
its queue committed at or before its own edge, and the claims of every earlier reservation. With the
commit timing of section 3.1, a request accepted at edge t and reserved at t+2 sees every cell of
its queue accepted at an ingress port at edge t-1 or before that did not wait, and no cell accepted
at edge t or later.

5.2 Partition conflicts
-----------------------

Each partition serves at most one read per slot. When the head requests of several ports need cells
in one partition, the first of them in the port order of the slot is granted, and the others wait.
The reservation at edge C0+c, for c of 1 or more, takes the port order that starts at port
(c - 1) mod 4. A port that waits keeps its request and its later requests in order. The partition
that holds a cell is not visible at the ports, so a testbench can check that a waiting port had a
port ahead of it in this order that took a cell in the same slot, but not that the two cells shared
a partition.

5.3 Several arrivals to one queue in one cycle
----------------------------------------------

Arrivals of one slot are committed in lane order. The lane order starts at the round-robin pointer
and runs through the ports in increasing order modulo 4. The pointer is 0 in the slot that commits
at edge C0+2, the first slot after a core reset. After each slot the pointer moves to the next
port, except that it stays when the port at its head had an arrival that got no bank and no other
port was served in the slot. An arrival dropped for a failed queue does not count as another port
served. The arrivals of one slot to one queue take consecutive places in that
queue in lane order. All of them are delivered, each once.

The order between ingress ports follows from these rules. Cells committed in different slots leave
in the order of their slots. Cells from different ports committed in one slot leave in lane order.
Cells of one ingress port to one queue always leave in their arrival order. When no arrival waits,
every cell accepted at an earlier edge leaves before every cell of the same queue accepted at a
later edge. The slot of a commit is visible at the ports through its credit, which is driven from
the commit edge while the port owes no other credit (section 3.1).

5.4 An arrival and a departure of one queue
-------------------------------------------

A commit and a reservation at one edge act in that order. A request whose reservation falls at the
edge at which a cell of its queue is committed receives that cell, even when the queue was empty
before the edge. When several cells of an empty queue are committed at that edge, the request
receives the first in lane order. A cell committed after the reservation edge is not seen, and the
request is answered as empty if it finds no other cell.

No timing of arrivals and departures of one queue, or of one of its eight sub-lists, loses,
duplicates or reorders a cell. This holds in particular for a queue of 1 to 9 cells with arrivals
within six cycles of a departure.

5.5 A request for an empty queue
--------------------------------

A request that finds no claimable cell is answered as empty at the same latency as a cell, and it
changes no state. The port's next request proceeds in the next slot. A request for a queue whose
cells are all claimed by earlier requests is answered as empty too.

5.6 A request for a failed queue
--------------------------------

A queue fails when the link of one of its departing cells has an uncorrectable error and the link
was needed. A request for a failed queue is answered at the same latency with ``egr_cell_done`` and
``egr_cell_error`` high and ``egr_cell_valid`` low. It changes no state. Requests that were reserved
before the failure are answered with their cells. Once the queue has failed, the cells that follow
the lost link are never delivered, and arrivals to it are dropped with their credits returned. The
queue stays failed until a core reset. Its bit in the failed-queue register is set and its
``egr_req_avail`` bit is 0. A request reserved at the edge at which the queue fails is answered as
failed. Arrivals that were staged, or were waiting for a bank, before the failure became visible
still commit into the failed queue and are never delivered, and its ``LENGTH`` register counts
them.

5.7 Cell errors
---------------

A single-bit error in any 64-bit word of a stored cell is corrected, and the cell is delivered with
``egr_cell_error`` low. A double-bit error in a word is delivered with ``egr_cell_error`` high. Two
flipped bits in different words are two corrected words. The queue goes on normally in both cases. A
single-bit error in a needed link is corrected and the queue goes on. The partition counters of
section 7.2 count these errors.

6 Register ring
===============

6.1 Link protocol
-----------------

The ring input and output are valid/ready links on ``ring_clk``. A packet is transferred at an edge
at which valid and ready are both sampled high. Once ``ring_out_valid`` is high it stays high with
``ring_out_data`` unchanged until the packet is transferred. ``ring_in_ready`` does not depend on
``ring_in_valid``. The tile never drops a packet that it has accepted, except in a ring reset, and
packets leave in the order in which they entered.

6.2 Packet format
-----------------

A packet has the fields below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Request
     - Response
   * - 47
     - ``resp``
     - 0
     - 1
   * - 46
     - ``write``
     - 1 for a write, 0 for a read
     - as in the request
   * - 45:44
     - ``status``
     - 0
     - 0 ``OK``, 1 ``CORE_RESET``, 2 ``NO_REGISTER``
   * - 43:40
     - ``node``
     - target node
     - as in the request
   * - 39:32
     - ``addr``
     - register address
     - as in the request
   * - 31:0
     - ``data``
     - write data (0 for a read)
     - read data, or the write data echoed

6.3 Nodes and responses
-----------------------

Packets pass node 0 (the top) and then nodes 1 to 8 (``u_part0`` to ``u_part7``) in that order. A
request for node N is answered by node N, which sends the response on in place of the request.
Every other packet passes a node unchanged. A request for node 9 to 15 leaves the tile unchanged,
with ``resp`` still 0, and a packet with ``resp`` 1 is never changed. The status and data of a
response are given below.

.. list-table::
   :header-rows: 1

   * - Case
     - ``status``
     - ``data``
     - Effect
   * - read of a register
     - ``OK``
     - register value, unused bits 0
     - none
   * - write of a register
     - ``OK``
     - write data
     - the writable fields take the data, other bits are ignored
   * - write of a read-only register
     - ``OK``
     - write data
     - none
   * - address with no register
     - ``NO_REGISTER``
     - 0 for a read, the write data for a write
     - none
   * - access while the node's core is in reset, or whose handshake meets a core reset
     - ``CORE_RESET``
     - the data field of the request (0 for a read)
     - none that lasts past the core reset

A node handles one access to its own registers at a time and stalls its input meanwhile. With
``ring_out_ready`` held high and no other packet in the ring, a response leaves ``ring_out`` within
40 ``ring_clk`` cycles of the acceptance of its request. Each packet ahead of it in the ring adds at
most 40 cycles, and each cycle in which ``ring_out_ready`` is low one more.

7 Registers
===========

Every register is 32 bits wide and lives in the core (``clk``) domain of its node. Unused bits read
as 0. The access types are RO (read only), RW (read and write), W1C (read, and a write of 1 clears
the bit) and WC (read, and any write clears the register). Every register takes its reset value at a
core reset and keeps its value through a ring reset.

7.1 Top registers (node 0)
--------------------------

The top node holds the registers below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x00
     - ``ID``
     - 31:0
     - 0x6B50_0801
     - RO
     - bits 31:16 are 0x6B50, bits 15:8 hold ``NUM_QUEUES`` (0x6B50_1001 with 16 queues and
       0x6B50_2001 with 32), bits 7:0 are 0x01
   * - 0x01
     - ``STATUS``
     - 3:0
     - 0
     - W1C
     - bit i: ingress port i dropped a cell at a full buffer (sticky)
   * - 0x02
     - ``FAILED``
     - ``NUM_QUEUES``-1:0
     - 0
     - RO
     - bit q: queue q has failed
   * - 0x03
     - ``AWAY_LIMIT``
     - 12:0
     - 64
     - RW
     - cells that each egress port may hold outside its home pair before tiers T2 to T4 close
       (0 disables them)
   * - 0x04 + e
     - ``AWAY_COUNT``
     - 12:0
     - 0
     - RO
     - cells of egress port e placed outside its home pair and not yet reserved, e = 0 to 3
   * - 0x10 + q
     - ``LENGTH``
     - 12:0
     - 0
     - RO
     - L[q], the cells of queue q that are committed and not yet reserved, q = 0 to
       ``NUM_QUEUES``-1

Every other address of node 0 answers ``NO_REGISTER``, and a write of a read-only register is
ignored and answered ``OK``. ``AWAY_COUNT`` can exceed ``AWAY_LIMIT`` by up
to 11, the arrivals of the three slots between staging and commit, less one.

7.2 Partition registers (node 1+P)
----------------------------------

The node of ``u_partP`` holds the registers below. Local bank b of partition P is global bank 2P+b.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x00
     - ``ID``
     - 31:0
     - 0x6B50_0200 + P
     - RO
     - bits 31:8 are 0x6B5002, bits 2:0 hold ``part_id``
   * - 0x01 + b
     - ``FREE_ROWS``
     - 8:0
     - 256
     - RO
     - rows of local bank b in the free-row bitmap, not yet pushed to the top's free-row cache
   * - 0x03 + b
     - ``CELL_CORRECTED``
     - 15:0
     - 0
     - WC
     - cell reads of local bank b with at least one corrected word and no uncorrectable word
       (saturates at 0xFFFF)
   * - 0x05 + b
     - ``CELL_UNCORRECTABLE``
     - 15:0
     - 0
     - WC
     - cell reads of local bank b with at least one uncorrectable word (saturates)
   * - 0x07
     - ``LINK_CORRECTED``
     - 15:0
     - 0
     - WC
     - link reads of both banks with a link present and a corrected error (saturates)
   * - 0x08
     - ``LINK_UNCORRECTABLE``
     - 15:0
     - 0
     - WC
     - link reads of both banks with a link present and an uncorrectable error (saturates)
   * - 0x09
     - ``INJECT``
     - 26:0
     - 0
     - RW
     - error injection control, fields below, other bits read 0

Every other address of a partition node answers ``NO_REGISTER``, and a write of a read-only
register is ignored and answered ``OK``. ``FREE_ROWS`` reads 256 right after a core reset and 252
at idle, because four rows of each bank wait in the top's free-row cache. A row leaves the count
at the edge at which it is pushed and returns to it at the edge at which the macros take the
address of the read that departs its cell.

Every cell read also reads its row's link entry. A row has a link present when a link write to it
was taken after its last read, or after the core reset. The link of a row without one is returned
as 0 and never counted, so with no injection both link counters stay at 0. A testbench checks that
each link counter rises by one for each read of an injected link error.

The fields of ``INJECT`` are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``arm``
     - 1 arms an injection, cleared by the partition one cycle after the write that takes it
   * - 1
     - ``link``
     - 0 for the next cell write, 1 for the next link write
   * - 2
     - ``double``
     - 0 flips bit ``bit_a`` only, 1 flips ``bit_a`` and ``bit_b``
   * - 3
     - ``bank``
     - local bank
   * - 16:8
     - ``bit_a``
     - first bit of the stored word to flip
   * - 26:18
     - ``bit_b``
     - second bit to flip when ``double`` is 1

The stored cell word numbers cell bits 0 to 255 first, then check bit c of word w as bit 256 + 8w +
c. The stored link entry numbers the next address as bits 0 to 11 and its check bits as 12 to 17. A
bit number beyond the word flips nothing. A ``bit_b`` equal to ``bit_a`` flips that bit once, so the
word then holds a single error. The injection acts on the first write of the chosen kind to the
chosen bank that the partition receives after ``arm`` is set, which for a link write is the
lowest-numbered link-write slot of that cycle, and the bits are flipped after encoding.

7.3 Accesses that meet core updates
-----------------------------------

A ring access executes in one core cycle, at a time that the ring does not fix relative to
traffic. The outcome when it meets a core update of the same register is given below.

* A read returns the value that the register holds in the cycle of the access, before any update at
  the end of that cycle.
* A write of 1 to a ``STATUS`` bit and an overflow of the same port in one cycle keep the overflow,
  so the bit stays set.
* A clearing write of an error counter and an error counted in the same cycle clear the counter,
  so the error is not counted.
* A write of ``INJECT`` in the cycle in which an injection is done stores the written value, so a
  write that sets ``arm`` in that cycle arms a new injection.
* A write of ``AWAY_LIMIT`` applies to arrivals staged from the next cycle on.

No other register is written by both the ring and the core.

8 Resets
========

8.1 Core reset
--------------

The internal core reset starts at the third ``clk`` edge that samples ``rst_n`` low, and every
control output on ``clk`` is low from the fourth. It ends at edge C0 (section 3.2). While it
lasts, ``egr_req_ready``, ``ing_credit``, ``egr_cell_valid``, ``egr_cell_done``, ``egr_cell_error``
and ``egr_req_avail`` are low, and no transfer is accepted. A core reset clears every queue, every
buffered cell, every credit and every request, and no answer is given for a request accepted before
it. ``egr_req_ready`` rises in cycle 1 after C0, so the first request can be accepted at edge C0+2.
The ingress credits return as in section 3.2. After the reset, and before any new arrival, every
``FREE_ROWS`` register reads 256 until the partition pushes its first rows and 252 once the
free-row caches are full, and every other register holds its reset value.

The ring keeps running during a core reset. An access to a node whose core is in reset is answered
``CORE_RESET``. An access whose handshake meets the core reset is answered ``CORE_RESET`` whether or
not it was executed, and a write that it carried leaves no trace after the reset. An access
accepted at ``ring_in`` at the fourth ``ring_clk`` edge after C0 or later is handled normally, and
one accepted earlier can still be answered ``CORE_RESET``.

8.2 Ring reset
--------------

The internal ring reset starts at the third ``ring_clk`` edge that samples ``ring_rst_n`` low and
ends at the third ``ring_clk`` edge that samples it high (cycle 0). ``ring_in_ready`` and
``ring_out_valid`` are low from the fourth edge that samples it low. ``ring_in_ready`` stays low
through cycle 1 and can be high from cycle 2, so the first packet can be accepted at the edge that
ends cycle 2. ``ring_out_valid`` stays low until a packet leaves. Every packet inside the ring when
the ring reset starts is lost without a response. A register access that had reached its node's core
side completes in the core and its response is dropped, so a write carried by it may or may not take
effect. Traffic, credits and registers are not disturbed.

8.3 Minimum lengths and order
-----------------------------

``rst_n`` must be held low for at least 20 ``clk`` cycles and at least 4 ``ring_clk`` cycles.
``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles and at least 8 ``clk`` cycles.
The two resets can be asserted and released in any order and overlap in any way, and each then has
the effect given above.

9 Ports of gpb_part
===================

9.1 Port list
-------------

The ports of the bank partition are listed below. Lane i, read port e and link-write slot j run from
0 to 3. Every command is broadcast to all partitions, and a partition acts only on the commands that
name one of its own banks (global bank 2P or 2P+1, with P = ``part_id``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     - core and ring clocks
   * - ``core_reset``
     - in
     - 1
     - synchronous active-high core reset, on ``clk``, registered once inside
   * - ``ring_reset``
     - in
     - 1
     - synchronous active-high ring reset, on ``ring_clk``, registered once inside
   * - ``part_id``
     - in
     - 3
     - partition number P, tied at the top and stable after power-up
   * - ``arr_data``
     - in
     - 1,024
     - cell of lane i on ``[256*i +: 256]``
   * - ``wr_valid``
     - in
     - 4
     - bit i: write command of lane i
   * - ``wr_bank``
     - in
     - 16
     - global bank of lane i on ``[4*i +: 4]``
   * - ``wr_row``
     - in
     - 32
     - row of lane i on ``[8*i +: 8]``
   * - ``rd_valid``
     - in
     - 4
     - bit e: read command for egress port e
   * - ``rd_bank``
     - in
     - 16
     - global bank on ``[4*e +: 4]``
   * - ``rd_row``
     - in
     - 32
     - row on ``[8*e +: 8]``
   * - ``lw_valid``
     - in
     - 4
     - bit j: link write of slot j
   * - ``lw_bank``
     - in
     - 16
     - global bank of the old tail on ``[4*j +: 4]``
   * - ``lw_row``
     - in
     - 32
     - row of the old tail on ``[8*j +: 8]``
   * - ``lw_next``
     - in
     - 48
     - 12-bit address written as the old tail's link, on ``[12*j +: 12]``
   * - ``cell_valid``
     - out
     - 1
     - a read cell is delivered, four cycles after the read command
   * - ``cell_tag``
     - out
     - 2
     - egress port of the read
   * - ``cell_data``
     - out
     - 256
     - corrected cell
   * - ``cell_error``
     - out
     - 1
     - at least one uncorrectable word in the cell
   * - ``link_valid``
     - out
     - 1
     - a link is delivered, three cycles after every read command
   * - ``link_next``
     - out
     - 12
     - corrected link, 0 when the row has no link present
   * - ``link_error``
     - out
     - 1
     - uncorrectable link
   * - ``fr_valid``
     - out
     - 2
     - bit b: a free row of local bank b is pushed
   * - ``fr_row``
     - out
     - 16
     - the pushed row of local bank b, on ``[8*b +: 8]``
   * - ``fr_credit``
     - in
     - 2
     - bit b: one free-row cache entry of local bank b was taken at the top
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - 49
     - ring packet from the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - the node accepts a packet
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - 49
     - ring packet to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - the next node accepts a packet
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, which reaches only the clock gates and the scan flip-flops
   * - ``scan_in``
     - in
     - 4
     - chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``
   * - ``scan_out``
     - out
     - 4
     - tied to 0 in the RTL until the chains are stitched

9.2 Commands and timing
-----------------------

Every ``clk`` input is sampled by a plain flip-flop at the boundary, so a command is said to be
sampled at the edge at which that flip-flop takes it. A write command of lane i sampled at edge t
writes ``arr_data[256*i +: 256]`` with its check bits to the named row, and the macros take it at
edge t+2. A read command sampled at edge t gives the row's link, with ``link_valid``, driven from
edge t+3, and the cell, with ``cell_valid`` and ``cell_tag`` = e, driven from edge t+4.
``cell_data`` and ``cell_tag`` hold their last value while ``cell_valid`` is low. The controller
never sends more than one read to a partition, more than one write to a bank, or a read and a write
to one bank in one cycle.

The link write of the arrival of ingress port j is carried in link-write slot j. A link write
sampled at edge t enters the named bank's link-write queue at edge t+1. The queue
holds 16 entries, takes up to four per cycle and drains one per cycle into the link memory. The
controller keeps it within 13 entries by the admission rule of the Galeras-PB specification,
section 6.6, and an assertion in the partition checks that it never overflows.

9.3 Free-row push
-----------------

The partition holds a credit counter per local bank, which is 4 after ``core_reset``. While a bank
has a credit and a free row, the partition pushes its lowest-numbered free row with ``fr_valid[b]``,
one row per cycle at most, and spends a credit. Each ``fr_credit[b]`` pulse sampled at edge t
returns one credit at edge t+1, and a row can be pushed with it from edge t+2. After a core reset
every row is free, so each bank pushes rows 0 to 3 first. A row is never pushed again before it has been written and read, and an assertion
checks it.

9.4 Accesses that meet in a partition
-------------------------------------

The outcomes where commands meet on one row are given below.

* When a link write and a read meet on one row, the read returns the link of the newest link write
  to that row that the partition sampled before the read command, whether the entry is still
  queued, being written or in the link memory. The controller launches every link write at least
  two cycles before the read of the same row.
* A read of a row whose link was not written since the row's last read, or since the core reset,
  returns ``link_next`` = 0 with ``link_error`` low, and no link counter counts it.
* A read of a row after a cell write to it returns the written cell. The controller reads a row at
  least two cycles after its write.
* A row that is freed and reused returns to the free-row bitmap at the edge at which the macros take
  its read address (t+2 for a read command sampled at t). Any later write to the row reaches the
  macros after that edge, so the read returns the old cell. The row's link entry keeps its old link
  until a new link write, and the controller never uses an old link.
* Link writes of one cycle always name different rows, so their order is free.

9.5 Resets and ring
-------------------

While ``core_reset`` is high, the partition ignores every command, holds its ``clk``-domain outputs
low, marks every row free, clears its link-present flags and sets its free-row credits to 4. Its
ring node answers ``CORE_RESET``. ``core_reset`` and ``ring_reset`` are each registered once inside,
so they act one edge after they are sampled. While ``ring_reset`` is high, the ring outputs are
low, and ``ring_in_ready`` stays low for three ``ring_clk`` cycles after ``ring_reset`` falls at the
pins (two after the internal reset register). The ring ports follow section 6, with ``ring_in``
connected to the previous node and ``ring_out`` to the next.
