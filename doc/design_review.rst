============================
Galeras-PB design review
============================

1 Review of the plan
====================

Before any design work the plan of Galeras-PB was reviewed against the requirements. The review
worked concrete cases through the plan (area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards) and
recomputed its budgets. Each finding below gives its failing case, its severity, the fix now in the
Galeras-PB specification, and the test or run that covers it. Tests are runs of the top-level
testbench, named by their ``+test`` argument.

The findings of the design review of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A queue holds one cell per sub-list. Cell c0, head and tail of sub-list 0, is reserved, and
       cell c8 of the same sub-list is assigned one to three slots later. If c8 finds the sub-list
       empty it becomes the head, and c0's returning link overwrites it. If c8 appends to c0, its
       link write reaches the partition at or after c0's link read. Either way c8 is lost and a
       stale row is read and freed twice. Every queue of 2 to 8 cells can hit this.
     - high
     - The reservation records whether the departing head has a successor, and only then does the
       returned link become the head. The commit acts before the reservation at one edge, so every
       link write is launched at least two cycles before the read of its row (specification,
       sections 5.3 and 5.4).
     - the Murphi pipeline model (make model), with the unfixed rule as a counterexample, and
       ``+test=short_queues``
   * - R2
     - The crossbar at the foot registered eight 256-bit partition outputs, so 1,536 read wires
       passed the lowest pair beside 1,024 arrival wires and about 300 control wires, 2,860 to
       3,370 in all. A 60 um spine offers 2,187 M5 and M7 tracks at full use.
     - high
     - Each pair row merges its two outputs by tag onto four egress lanes (AND-OR, no register), so
       the spine carries 1,032 read wires. The spine is planned at 100 um, where its 2,613 wires use
       72% of the M5 and M7 tracks (specification, section 13.3).
     - first top placement and global route (runs/), with the spine's track use and congestion
   * - R3
     - A serial assignment of four arrivals over 16 banks, with the side check, the fallback
       rotation, the row-address mux and the tail writes, reached 2.47 ns in RVT, 1.82 ns in LVT and
       1.48 ns in SLVT at SS when synthesized and placed alone. Each arrival in the chain cost about
       0.27 ns.
     - high
     - Arrivals are staged a cycle ahead with their preference masks. The side bit follows the
       slot's arrival count, the loop holds only the picks and the free-row cache counts, and
       addresses, tails, lengths, link writes and the ingress pop move to the commit. If the placed
       loop still misses, the picks are split by pair row with an overflow pass and the throughput
       model is run again.
     - first synthesis of both levels (runs/), first top placement and global route (runs/) within
       5% of the period, and the rates of ``+test=workload``
   * - R4
     - The macros (6,882 um2) and about 3,500 um2 of cells need 19,226 um2 of core at 54%. The
       planned 175 x 100 um partition is at 59%, and cell growth of 8 to 24% from the scan netlist
       to routing would take it to 62 to 66%.
     - medium
     - The partition is planned at 171 x 112 um and the die at 470 x 610 um. The first placed
       partition sets the real size before the outline is locked.
     - CI floorplan check of the placed partition
   * - R5
     - ``ring_rst_n`` is asserted alone while the upstream node, not in reset, presents a packet in
       a reset cycle or in the two release cycles. With valid and data only, the packet is lost and
       its master never gets a response.
     - medium
     - The ring is a valid/ready link at every node, and ``ring_in_ready`` is low from the
       synchronized reset until two cycles after its release.
     - ``+test=resets``, with a packet presented in every cycle of a ring reset and in the first
       cycle after it, and ``+test=ring``
   * - R6
     - The sender's reset releases one cycle after the tile's, the first credit pulse is lost, and
       the port runs one credit short, below one cell per cycle. In a second case a core reset alone
       meets a sender that holds two unused credits, so it has seven credits for five entries and a
       stall overflows the buffer.
     - medium
     - The sender's credit counter is reset by the same ``rst_n``. The tile returns its initial
       credits in cycles 6 to 11 after the release, which covers a sender up to two cycles late.
     - ``+test=resets``, with the sender released one and two cycles late and a core reset in
       mid-traffic, checking for no overflow and four arrivals per cycle afterwards
   * - R7
     - A bank's free-row bitmap sits behind a clock gate enabled on push or return. A core reset
       clears the valids, the gate stays closed, and the bitmap keeps its old contents, so rows held
       by discarded cells never return. From a random start the bitmap stays unknown.
     - medium
     - The clock-gate wrapper opens the gate while the reset is high.
     - ``+test=resets``, with every ``FREE_ROWS`` register back at 252 once the free-row caches
       have refilled after a core reset in mid-traffic, and the four-state reset simulation from a
       random start
   * - R8
     - The plan's top storage is about 12,900 flip-flops, 64% of the 20,000-cell estimate before
       any logic, and the assignment stage alone synthesized to about 11,400 cells.
     - medium
     - The top is expected near 35,000 cells and the partitions well under 25,000. The first
       synthesis counts both levels, sets ``NUM_QUEUES`` and corrects the planned sizes (V2). About
       6,500 um2 is kept at the north end of the spine for the controller and the ingress buffers.
     - first synthesis of both levels (runs/)

2 Second review of the plan
===========================

A second review of the plan read it against the requirements and found the six cases below. Each
held for the plan, and the design was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Port 0 requests queue 0 and then queue 1. In one run queue 0 is empty and queue 1 holds cell
       X. In another, queue 0 holds X but loses its partition for one slot, and queue 1 is empty.
       Both runs show an idle cycle and then X, so the port cannot tell which queue X came from.
     - high
     - ``egr_cell_done`` marks every answer, empty ones included, and each port's requests are
       answered in order.
     - ``+test=empty_requests`` and ``+test=latency``
   * - S2
     - Egress requests pause for about 1,100 cycles at full ingress load, so every row fills. When
       uniform traffic resumes, about a third of the new cells land outside their home pair,
       because four random arrivals have on average 2.7 different home pairs. Four heads then share
       a partition about half a time per slot, and departures stay near 3.5 per cycle while the
       buffer stays full. A run from an empty buffer does not show it.
     - high
     - Each egress port may hold at most ``AWAY_LIMIT`` cells outside its home pair, and further
       arrivals wait (specification, section 6.5).
     - ``+test=refill``
   * - S3
     - A sub-list holds only H. Arrival A is assigned to it at edge E, and its tail update and link
       write follow at E+1. H is reserved at E+1, sees itself as the tail, and records no
       successor, so its link, which holds A, is discarded and A is lost. An arrival assigned at
       E+1 counts as a successor instead, but its update at E+2 finds the sub-list empty, and the
       stale link then overwrites the head.
     - high
     - The successor test and the decision to use the link are both made at the commit edge, and
       the reservation sees the commit of the same edge by bypass (specification, sections 5.2 to
       5.4).
     - the Murphi pipeline model (make model), with both earlier rules as counterexamples, and
       ``+test=short_queues``
   * - S4
     - ``ring_rst_n`` falls alone just before a ring edge at which a node launches a register
       write. The address and data flip-flops see the reset and the request flip-flop does not, so
       the core executes a write that nobody sent. The same net reaches the clock-gate enables,
       where it can make a runt pulse. Simulation and timing analysis both pass.
     - medium
     - Assertion and release both pass through the two-flop synchronizer, every reset and gate
       enable is a timed path from its last flip-flop, and the minimum reset lengths include the
       delay.
     - ``+test=resets``, with each reset at its minimum length in each cycle of a ring transfer,
       and the reset paths in the first top placement and global route (runs/)
   * - S5
     - Every row is occupied, all four ingress ports have cells waiting, and the egress side drains
       one cell every two cycles. Port 0 picks first in every slot and can take any freed row, so
       ports 1 to 3 get no credits while the congestion lasts.
     - medium
     - The lanes are taken in a rotated order from a registered pointer that moves past the port at
       its head only when that port is served or has no arrival.
     - ``+test=buffer_full``
   * - S6
     - A queue holds 20 cells and one bit flips in the stored link of a sub-list head. The plan
       gave no outcome for the bad parity. Using the address delivers another queue's cell and
       frees a row that is still in use, and dropping it leaks the rest of the sub-list while the
       length still counts it.
     - medium
     - Each link carries a Hsiao (18,12) code and is corrected with the cell. A needed link that
       cannot be corrected fails its queue, whose requests are then answered as failed until a core
       reset.
     - ``+test=errors``

3 Later changes
===============

Each later change to the architecture is listed below with the case that was worked through
against it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Link-write queue depth 16 with admission. Four link writes per cycle can name one bank,
       when four queues have their old tails there, and the queue drains one per cycle. The plan's
       8-entry queue would overflow in the third such slot, and no rule stopped it.
     - high
     - The queue holds 16 entries. No arrival is assigned while any bank's mirrored occupancy
       exceeds 4, because up to 12 link writes can be launched after the check. An assertion
       checks that the queue never overflows.
     - the Murphi pipeline model (make model), ``+test=hot_queue``, and ``+test=workload`` for a
       rule that does not hold uniform traffic back
   * - C2
     - ``egr_cell_done`` port. A cell request of a port waits for its partition and is followed by
       a request of the same port for an empty queue. The empty answer must not overtake the cell.
     - high
     - None needed. A port's requests leave its request queue only from the head, and the answer
       token follows a delay line as long as the read path, so answers stay in order and meet their
       data.
     - ``+test=empty_requests`` and ``+test=latency``
   * - C3
     - Away bound. An egress port stops requesting. Its home pair and its away allowance fill
       (1,024 + ``AWAY_LIMIT`` rows, plus up to 11 in flight), and its further arrivals wait at the
       heads of the ingress buffers, where they hold back the other cells of those ports.
     - low
     - None. A shared buffer with first-in first-out ingress ports blocks this way, and without the
       bound the same port would first fill the whole buffer.
     - ``+test=buffer_full`` and ``+test=refill``
   * - C4
     - Round-robin lane order. In case S5 under the new order, the pointer stays on the waiting port
       that it has reached, which keeps first pick until a row that it can use is freed.
     - medium
     - None needed for this case. The port at the pointer is served before the others as soon as
       a bank that it can use is eligible, so it gets credits back. Revision 2 changes the rule
       (V6).
     - ``+test=buffer_full``
   * - C5
     - Link SEC-DED. A double-bit error in the stored link of a sub-list head of a 20-cell queue,
       and a single-bit error in another.
     - medium
     - None needed. The double error fails the queue without using the address, so no other queue
       is touched, and the single error is corrected. A discarded tail link never fails a queue.
     - ``+test=errors``
   * - C6
     - Read latency 10. Moving the address and tail updates a cycle after the picks delays the
       write command, and the slot's read with it, because a read and the writes of a slot meet the
       banks in the same cycle while the read mask keeps them on different banks.
     - low
     - None needed. The latency is 10 cycles against at most 11, equal for every bank because every
       spine hop is registered, with one cycle left for the floorplan.
     - ``+test=latency`` and first top placement and global route (runs/)

4 Revision 2
============

The first top placement and the first synthesis of both levels led to the changes below, which
make up revision 2 of the design. Each is given with its case, and the Galeras-PB specification
holds the rules.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Spine hops with logic at their ends. At the first top placement a 450 um hop with logic
       after it missed by about 530 ps at global route. The hops of 450 to 550 um between the
       controller, the partitions and the foot take most of the cycle as bare wire.
     - high
     - Every spine hop runs from a flip-flop to a flip-flop with no logic at either end. The
       partition registers every ``clk`` input at its boundary, the foot's output register takes
       the merged lanes without a lane register, and the controller registers requests, links and
       free-row pushes, with bypasses that keep the timing at the ports. The head is written at
       R+8 with a bypass into the reservation. The partition ports take 650 ps of input and output
       delay, and the read latency stays 10 cycles (specification, sections 4.1 and 13.6).
     - first top placement and global route (runs/), CI floorplan check of the placed partition,
       ``+test=latency`` and ``+test=short_queues``
   * - V2
     - ``NUM_QUEUES``. The first synthesis at 16 queues gives about 47,000 top cells, of which the
       controller takes about 28,600, against an estimate of 20,000.
     - medium
     - ``NUM_QUEUES`` is 8, where the controller is about 18,000 cells, because that comes nearest
       to the estimate. 16 and 32 queues remain supported (specification, section 1.3).
     - first synthesis of both levels (runs/)
   * - V3
     - Ingress credits that fall due together. With a six-entry buffer the first cell is popped
       while the initial credits are still being returned, and its credit meets an initial credit
       in one cycle. A single credit register loses one of them.
     - high
     - Each port counts its owed credits and returns one per cycle, so the pulses can run past
       cycle 11 after the reset (specification, section 10).
     - the Murphi models (make model), with the single register as a counterexample, and
       ``+test=resets`` and ``+test=workload``
   * - V4
     - ``egr_req_ready`` from the credit count before the edge. Ready stays high for one cycle after
       the last request credit is taken, and a request is accepted with no credit left.
     - high
     - ``egr_req_ready`` is registered from the count after the edge, with the request accepted and
       the credit returned at that edge both counted (specification, section 9.1).
     - the Murphi models (make model), with the early ready as a counterexample, and
       ``+test=workload`` and ``+test=hot_queue``
   * - V5
     - Link error counters on tail links. The link entry of a row that has had no successor holds
       whatever the memory held, and every cell read also reads it, so the link counters can rise
       without an injection and a testbench cannot check them.
     - low
     - Each bank keeps a link-present flag per row, set by a link write and cleared by a read. A
       read without a link present returns link 0 and counts nothing (specification, section 8.4).
     - ``+test=errors``
   * - V6
     - Round-robin pointer on a blocked port. The port at the pointer has an arrival that can use
       none of the eligible banks. Under the rule of S5 the pointer stays on it, so the other three
       ports keep one fixed order for as long as it waits.
     - medium
     - The pointer stays only while its port waits and no other lane is served in the slot, and
       it moves on when another lane is served (specification, section 6.3).
     - ``+test=buffer_full`` and ``+test=hot_queue``
   * - V7
     - Arrivals to a queue that fails. Arrivals staged or replaying before the failed flag is
       visible have their banks and rows and are already counted in the queue's length.
     - low
     - None. They commit into the failed queue and leak with its other cells until the core reset,
       and its ``LENGTH`` register counts them (specification, section 5.6).
     - ``+test=errors``

5 Review of the closure changes
===============================

The closure changes were reviewed against the requirements by working concrete cases through the
changed plan. Several parts were found correct. The outline arithmetic of section 13.4 holds. It
gives a die of 475.092 x 594.270 um with a 120.960 um pair pitch and 10.53 um channels, and a
118.8 um notch that is a quarter of the width and a fifth of the height. The area is 268,220 um2,
and the bounding box fits the 282,400 um2 goal. At 8 queues the scan plan meets its own limit. The
longest chain is a partition stripe of about 1,600 flip-flops, so a pattern shifts in about 16 us at
100 MHz, against about 190 us for the four chains that were replaced. The 83 scan ports fit the
tile edges at 66% of the north places and 17% of the south places. Every partition budget adds up to
the cycle less the setup uncertainty (970 ps, 3.97 ns and 9.97 ns). The rotating port order of
section 5.3 is correct for every edge after C0. The faults found are listed in the table below,
each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - In ``func`` the partition's ``clk`` scan ports take 800 ps outside and the tile's scan ports
       keep 300 ps, which leaves 500 ps for up to 530 um of spine wire. The plan's own hops of that
       length need far more. In tile-route-5 the cell outputs of the north pair used 695.9 ps
       outside over 545 um, and the south pair commands used about 666 to 756 ps over 430 um. The
       scan output of a north-pair partition to the south edge therefore needs about 300 + 650 ps
       against 800 ps. The scan input of a south-pair partition from the north edge needs about
       300 + 600 ps. Top chains 0 to 7 that end in the foot have the same fault at the top, from a
       north pin to a flip-flop up to 594 um away. Section 2 gives these tile ports only the 4.0 ns
       shift budget, so the 300 ps figure appears in section 13.6 alone.
     - high
     - Scan data carries nothing in ``func``. Hold ``scan_en`` at 0 by case analysis and declare the
       ``scan_in`` and ``scan_out`` ports false paths in ``func`` at both levels, with that as the
       written reason. Keep the 4.0 ns tile and 6.0 ns partition budgets in ``shift``, drop the
       300 ps and 800 ps ``func`` figures, and state the rule once in section 2.
     - Not changed. Flat timing of tile-route-9 meets every scan port hop in ``func`` with these budgets; the scan nets carry no logic, so their hops are faster than the data hops (``make flat-timing``, section 3 of its report).

   * - D2
     - Static IR drop at the top is 2.10% on VSS (tile-route-5) against the top's share of 2.0%. The
       drop is in the north-west corner of the spine, where the ingress input buffers stand.
       Section 13.7 still says that the corner is over and still describes only the M6 pairs below
       the north edge. The changed plan holds no grid change for that corner and no drop measured
       after one, so the top cannot sign off. The sum with the partition's 0.62% (part-route-3)
       stays under the 3% of the requirements, but the split into 1.0% and 2.0% is the plan's own
       limit.
     - high
     - Describe the grid change in section 13.7, with M5 straps of both rails at the ends of the
       spine's rows beside the ingress input buffers, joined to the M6 pairs. Give the drop per rail
       after it. Keep the 2.0% share, because moving share from the partition to the top would
       relax a locked limit. Until a run meets it, the miss stays pending at 2.10%.
     - Fixed: M5 pairs at the ends of the spine's and the foot's rows (section 13.7). The tile drops 1.05% on VDD and 1.10% on VSS (tile-route-7, run record tile-ir-1).

   * - D3
     - The skew limit of section 13.8 allows 50 ps in either direction, but the output hops have no
       room for it. The north pair's cell outputs used 695.9 ps outside against 710 ps
       (tile-route-5). That figure was reached with the partition's registers 17 to 30 ps ahead of
       the top's (tile-route-2), which favours a hop out of the partition. If the foot's registers
       lead the partition's by 20 ps instead, the same hop needs about 733 to 746 ps outside. It is
       then over budget while both skew checks pass. The inputs are closed at the budget less
       15 ps, but the outputs have no closing margin at all.
     - medium
     - Make the limit one-sided and derive it from the hop margins, with the partition's port
       registers 15 to 35 ps ahead of the top's (tile-route-2 had 17 to 30 ps). Keep 50 ps for the
       widest register pair. Move the output budget to 725 ps (245 ps inside), so that the top can
       close its output hops at the budget less 15 ps, as it closes the inputs.
     - Open. Flat timing judges every output budget in all eight contexts. The worst output hop used 570.2 ps of 710 ps (tile-route-10). The top's flow closes only its input hops against the budgets.

   * - D4
     - Only the command inputs carry a hold budget (25 ps in both modes). The partition's scan
       inputs and ring inputs have none. A missing hold budget is what put two or three hold
       buffers behind the command pins in tile-route-5. The scan input of a north-pair partition
       lies a few tens of micrometres from its tile pin. In ``shift`` at FF its data reaches the
       partition pin well before the partition's registers are clocked. Without a stated minimum,
       that hold repair either lands inside the partition, in the 170 ps that section 13.6 leaves
       there, or is owned by neither level.
     - medium
     - Give every ``clk`` and ``ring_clk`` input of the partition, scan inputs included, a minimum
       external delay of 25 ps in both modes, and have the top repair hold up to it. State the
       tile's minimum input delay on ``scan_in`` in ``shift`` in section 2, because the chip must
       drive against it.
     - Fixed. The ``clk`` scan inputs keep 25 ps in both modes from part-route-6, and the ring inputs and the ring's scan input from part-route-7. Flat timing of tile-route-10 gives at least 59.4 ps outside the ring inputs at FF. The tile's ``scan_in`` hold budget stays 0 ps (integration notes, section 5).

   * - D5
     - The tile now has 83 scan ports (41 inputs, 41 outputs and ``scan_en``). The switch carries
       eight tiles, so 656 scan data ports reach the chip. The plan does not say what the
       integrator may do with them. Chains are likely to be joined at the chip, and without rules
       such a join is unsafe. A join from one tile's ``scan_out`` to the next tile's ``scan_in``
       crosses two clock trees with no lockup latch. A join of a ``clk`` chain to a ``ring_clk``
       chain breaks the rule that a chain never changes clock. The nine ``ring_clk`` chains are also
       short, yet they take 18 ports.
     - medium
     - State in section 3.2 and in the integration notes that chains may be joined only within one
       clock, with a lockup latch at every join between tiles, and that the tester clock must
       drive both clock ports. Give the tester time per pattern (about 16 us with 41 chains) and
       how it grows when chains are joined. Consider joining the eight partition ``ring_clk``
       chains and chain 40 inside the tile in ring order. This saves 16 ports and stays well under
       2,000 flip-flops.
     - Fixed in the integration notes, section 6 (joins within one clock, lockup latch between tiles, shift cycles). The ring chains stay on their own ports.

   * - D6
     - The 2,000 flip-flop limit holds for the top's eight ``clk`` chains at 8 queues, at about
       1,500 each. The design still accepts 32 queues. The controller grew by 1,744 flip-flops from
       8 to 16 queues, so at 32 queues the top holds about 17,500 flip-flops. That is more than the
       16,000 that eight chains can take.
     - low
     - Derive the number of top ``clk`` chains from ``NUM_QUEUES`` (the flip-flop count over 2,000,
       rounded up), or state that the chain plan holds for 8 and 16 queues only.
     - Fixed in section 3.2, which gives the chain sizes at 8 and 16 queues and the ninth chain at 32.

   * - D7
     - Section 13.6 counts the top's closure of input hops from a mean ``clk`` arrival about 248 ps
       behind the partition's clock pin at SS. Section 13.8 gives the partition's latency as about
       258 ps. The 10 ps between them is two thirds of the 15 ps closing margin. Counting from the
       mean also hides the spread of the partition's own input registers, which neither section
       bounds.
     - low
     - State one latency, taken from the partition's timing view of part-route-3. Bound the spread
       of the partition's port registers about their mean to 10 ps, so that the 15 ps and 10 ps
       margins cover it.
     - Section 13.8 now gives the latency range of the partition's view (part-route-6) and the 248 ps that the top's repair counts from, with the measured skew of the means. The spread of the port registers is not bounded apart.

   * - D8
     - Section 13.8 puts the 5% OCV derate on 700 ps of tree at 35 ps. Setup derates the launch tree
       late and the capture tree early. A hop whose two trees share little of their path therefore
       loses up to 10% of the uncommon part, about 60 to 70 ps, which is twice the setup
       uncertainty.
     - low
     - Correct the sentence. The limits need no change, because flat timing applies the derate and
       the budgets were measured with it. Justify the 700 ps limit by the loss it allows, which is
       about 9 ps more than at the 610 ps measured in tile-route-2.
     - Fixed in section 13.8.

   * - D9
     - In ``shift`` every ring port of the partition takes 5.0 ns outside and leaves 4.97 ns
       inside. On a ring hop between two partitions (``u_part3`` to ``u_part4``), the two insides
       together can take 9.94 ns of the 9.97 ns, which leaves 30 ps for the wire. The hop meets in
       practice, because one layout closes each inside at 0.97 ns in ``func``. The budgets still do
       not add up.
     - low
     - Keep the inside at 0.97 ns in both modes and set the ring ports at 9.0 ns outside in
       ``shift``. This covers the 4.70 ns measured at ``u_part7``, and every hop then adds up.
     - Fixed. The ring ports take 9.0 ns outside in ``shift`` and keep 0.97 ns inside in both modes (part-route-7). Flat timing of tile-route-10 gives at most 4,651.1 ps outside them.

   * - D10
     - Section 1.3 gives the partition 25,072 synthesized cells. Section 13.2 gives the placed
       partition 24,975 cells, which is fewer, although placement only adds cells. Section 1.3
       refers the added cells to section 13.9, which does not exist. It also explains the top's
       36,978 cells by registers at both ends of every spine hop. The top holds only one end of
       each partition hop, and its ingress buffers alone hold 6,216 flip-flops (4 ports x 6
       entries x 259 bits), about half of its 12,260.
     - low
     - Name the run behind each count and add section 13.9 or drop the reference. Give the top's
       size by block (ingress buffers, controller, launch and egress registers, lane merges). The
       design needs no change, because the size is an estimate.
     - Section 13.9 added with the placed cells by class (``make cell-classes``). Section 1.3 now gives the top's synthesized size by block (tile-route-10, ``make tile-blocks``), and its explanation of the top's size is corrected.

   * - D11
     - Section 13.5 counts 1,048 ingress and 1,068 egress pins, which are the widths for 16 queues.
       At 8 queues they are 1,044 and 1,056, so the edges hold 1,190 and 1,097 pins. The partition
       edge is still given as 112 um. The placed partition is 110.430 um tall, which gives 2,013
       places and puts its 1,638 pins at 81%. Section 13.3 still counts about 5 reset and scan
       wires, while about 40 scan wires now cross the spine below the north pair.
     - low
     - Recount for 8 queues and for the placed partition. The spine still fits, with about 2,648
       wires on 3,656 tracks (72%).
     - Fixed in section 13.5 from the pin order tables of tile-route-10 and part-route-7. Section 13.3 now counts 2,347 nets across the spine in tile-route-10 (``make spine-cut``), 69 of them resets and scan, which would take 64% of the M5 and M7 tracks.

   * - D12
     - The die is 1.251 times as tall as wide, against about 1.3 in the requirements.
     - low
     - None needed. The ratio rounds to 1.3. A ratio of 1.30 would take 617.6 um of height, adding
       about 11,100 um2 of mostly empty foot and exceeding the frozen 282,400 um2 goal.
     - None needed.

   * - D13
     - The plan states no assertion on the controller's link writes. Section 8.5 relies on the link
       writes of one commit naming different rows of a bank, and nothing in the plan checks it.
     - low
     - State the assertion in section 8.5, at the controller's launch of the link writes, with the
       property that it checks and the testbench run that exercises it.
     - Fixed in section 8.5; the assertion runs in every testbench run and its self-test fault ``link_rows`` is caught.
