Leros-FTE slice micro-architecture
==================================

The slice ``fte_slice`` holds 1,024 trains in four context banks and four link banks, and the
count, head and tail of 256 source slots in one two-port source table. Two engines share the work.
The insert pipeline owns the context banks: every operation that reads or writes a context word
passes through it, descriptors and removals alike, so that one set of forwarding paths puts them in
order. The list unit owns the link banks, the source table writes and the wheel registers, and it
applies list operations in the order in which the pipeline's decision stage asks for them. Ports,
formats and results are given in the Leros-FTE interface page, and this page explains how the
slice meets them.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Job
   * - ``fte_slice``
     - port registers of the settings and the tick, table clearing after reset, memories
   * - ``fte_slice_input``
     - dispatch port register, input FIFO, dispatch credits
   * - ``fte_slice_insert``
     - insert pipeline, context forwarding, posted-write buffer, result and notice words
   * - ``fte_slice_list``
     - list unit: list queue, unlink FIFO, source table, link banks, eviction victims
   * - ``fte_slice_wheel``
     - wheel slot registers, live tick, sweep, oldest-slot search
   * - ``fte_slice_output``
     - result, notice and ICMP queues, their credits and port registers
   * - ``fte_slice_feedthrough``
     - one register stage for the return bundle of a western neighbour

Insert pipeline
---------------

The pipeline has four stages after the input register, and one operation enters it per cycle at
most: an insert, or a removal (``REMOVE``) of the sweep or of the list unit. Two inserts are never
issued in consecutive cycles, so the cycle after an insert is free for a removal.

.. list-table:: Pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 4
     - I
     - input register, FIFO head or the register itself, issue choice, four set indices
   * - 5
     - A
     - address register drives the banks and the source table, forwarding index compares,
       pending count of the source slot
   * - 6
     - R
     - read data, forwarding multiplexer, four tag compares, hit and free masks, quota compares
   * - 7
     - D
     - late forwarding, decision, new context word, result word, notice word, list requests
   * - 8
     - 
     - slice result register (``res_valid``)

An insert reads all four context banks in A, each way at its own set index, together with the
source table word of its source slot. A removal reads only the bank of its train. The uncontended
latency from ``disp_valid`` to ``res_valid`` is five cycles, so the top's three register stages on
each side give the 11 cycles of the interface page.

Context writes leave D for the posted-write buffer (eight entries, one per index). A later write to
an index replaces the earlier one, and a removal's write replaces a waiting update of its train.
In every cycle each bank that A does not read takes its lowest entry, so an uncontended write
reaches its bank in the cycle after D. An update that sets no new flag writes nothing.

A removal reads its train, writes the word back with the valid bit clear and the generation kept,
and builds the notice and, for a timeout of a train whose first flag is set, the ICMP request. A
sweep removal also pushes the train's unlink to the list unit. The slice count is a register of
the pipeline: +1 for a create, -1 for each requested quota or full-limit eviction and for each
sweep removal, and +1 when the list unit drops a request or a sweep removal takes one over. Its
changes are added a cycle after the decision that makes them, which the next insert, two cycles
later, sees in full.

Issue rules
-----------

An operation is issued only if every queue behind it can take what it may produce. The issue
stage counts the operations in A, R and D.

.. list-table::
   :header-rows: 1

   * - Resource
     - Insert needs
     - Removal needs
   * - list queue (8)
     - 2 entries (an eviction and a create)
     - none
   * - result queue (4)
     - 1 entry
     - none
   * - notice queue (6)
     - 1 entry, for an eviction that it may request
     - 1 entry (a sweep removal), or the reservation of its eviction (list unit)
   * - posted-write buffer (8)
     - 1 entry
     - 1 entry

Inserts therefore wait while the notice queue is full, which is how a create that needs an
eviction waits for a full eviction queue. An insert also waits while a request for the slice's
oldest train is open, from the create that pushes it until its removal pushes the unlink, since
only then is the victim's source slot known to the pending count. The insert behind such a
create has already been issued and is in A when the create decides, so it is taken back there
(it leaves no operation in R) and kept in a replay register, from which it is issued again ahead
of the input FIFO once the request is closed. Nothing else holds an insert near the full limit.
Inserts go first. A removal is held back while its bank
has two writes waiting, so that it does not keep them from draining, but only for two cycles,
after which it takes the next free cycle.

Forwarding
----------

A lookup that reads in cycle *c* misses every write that has not reached its bank by then. Such a
write is in one of three places, and each has its own path. The index compares are done in A and
registered.

.. list-table::
   :header-rows: 1

   * - Write
     - Compared in A
     - Used in
   * - posted-write buffer entries at *c*
     - index of each entry against the way's set index
     - R, the entry's data replaces the bank word
   * - the operation two ahead (in D at *c*)
     - its set index of each way against ours
     - R, from the last-write register
   * - the operation one ahead (in R at *c*)
     - its set index of each way against ours
     - D, from the last-write register

The last-write register holds the write that left D in the previous cycle and is marked fresh for
that one cycle. The late match used in D is registered in R, from the R match and the way of the
write leaving D in that cycle, so D compares nothing itself. The operation one ahead of an insert
is never an insert, so the late path in D only kills a hit on a train that a removal has just
cleared, or hands an update's flags to a removal's notice.

Positions under removal carry a marker from the issue of their removal until the list unit has
unlinked the train: two for the sweep and two for the list unit. A marked position is not free for
a create, which keeps a position from being reused before its removal has finished. Its train is
seen as absent once the removal's cleared word is forwarded.

The source count of an insert is the table's count plus the list operations of its slot that have
not reached the table: the list queue (``CREATE`` +1, ``RHEAD`` -1, a request that has been taken
over is not counted), the unlink FIFO, the unlink the list unit is deciding, the evictions it has
named, and its source write register, counted in A. In R we add the list requests of the insert
two ahead and a sweep removal one or two ahead of us, whose unlink is not yet in the FIFO. A sweep
removal that takes over a head request in that cycle is not added, because the request is
already counted, so the two count once. The quota compares are done in R against thresholds
computed from these counts while the table is read. Each test is made against two thresholds, and
the sweep removal one ahead, which is known late, selects the result.

Result against notice: each queued notice counts the results that were queued ahead of it and
leaves only when they have all left, one cycle later at the earliest.

List unit
---------

The list unit applies one list operation at a time, in two cycles: the first reads the source
table entry and, for an unlink, the train's link word; the second decides and writes. For a create
or an unlink the first cycle of the next operation overlaps the second cycle of the previous one,
so the unit can finish one such operation per cycle. An eviction request stays at the head of the
queue until it is decided, so nothing starts in its decision cycle. The source read uses the
table's read port in the cycles without an insert in A, and two bypass registers cover the writes
of the two operations before. The empty-slot, old-tail and marked-head tests are made on every one
of these sources and then selected. The source write port belongs to the list unit alone. The
wheel slot and the index of the next operation are kept in registers, loaded from the next heads
of the unlink FIFO and the queue, so that the wheel read and the start decision's compares begin
at flip-flops.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Source table
     - Link banks
     - Wheel
   * - ``CREATE`` X
     - count + 1, tail X, head X if the slot was empty
     - X's own word, the wheel tail's word from the copy, the old source tail's source next
     - tail X, head X if empty
   * - unlink V
     - count - 1, head = V's source next
     - predecessor and successor rewritten when V is in the middle of its wheel slot
     - head or tail moved, or the slot emptied
   * - ``RHEAD`` or ``ROLDEST``
     - read only
     - none
     - the search for the oldest slot

Unlinks of removed trains wait in their own FIFO of four and go before the list queue. Taking a
train off the head of its lists never conflicts with a create waiting in the queue, because a
create only changes tails, and a source list that empties is rebuilt by the create from its count.

Writes to other trains' link words are jobs. A job is a full write or a read-modify-write of some
fields, the write following in the cycle the data arrives, and jobs on one bank run in age order.
The jobs that issue are chosen a cycle ahead, from the next state of the waiting jobs, so a job
issues in the second cycle after it is loaded at the earliest. The three job ports write their
data and age into the three lowest free slots in every decision, and only the valid flag waits for
the decision, which depends on the source table read. The copy and the peeked words compare their
indexes with the storing jobs' own indexes, which are registers.
An unlink that finds a job waiting on its own train waits, reads the word again and decides again.

The copy is the link word of the last train appended to a wheel slot. Every job that writes its
index updates it, and it is dropped when that train is unlinked. A create whose wheel tail is the
copy writes the tail word from the copy, so the common create reads only the old source tail. When
the old source tail is the wheel tail, one write from the copy sets both pointers.

Evictions
---------

A quota or full-limit eviction is decided in D, which pushes ``RHEAD`` (the head of the source slot)
or ``ROLDEST`` (the slice's oldest train) in front of the create. The decision cannot name the
train, because the next head of a source list is known only after the link word of the previous
head is read. The list unit names it: it reads the source table entry, marks the train and asks
the pipeline for a ``REMOVE``. The removal's D pushes the unlink. Two named evictions can be in
flight, but never two of one source slot, so two creates of one slot at its quota evict the oldest
and then the next oldest train.

A sweep removal in D takes over the oldest waiting request that would take its train: an
``RHEAD`` of the train's source slot or an ``ROLDEST``. The taken request leaves the queue later
without a decision, and its count corrections (slice count +1, notice reservation released) are
made in the next cycle, so the train leaves once, with reason timeout. Only the oldest such request
is taken, and none if that one is at the queue head and being decided, unless its decision gives
way. A request whose victim is under a sweep removal that has not taken it gives way: it stays at
the queue head and is decided again once the unlink is done, and then takes the next train, or is
dropped if the slot is empty by then. This keeps every removal from answering more than one
request.

Whether a head request gives way depends on the source table read, and so does the takeover. The
count of an insert in R therefore uses a copy of the takeover that leaves the head decision out.
It gives the same result, because a head decision and an insert in R never meet (both need the
source read port).

A request is dropped, with its count correction, when the source slot has no train left or no
slot holds a train. A full-limit ``RHEAD`` that finds its slot empty evicts the slice's oldest
train instead, so it starts only when no other eviction of the list unit is in flight. A notice is
sent for every removal and for nothing else.

For example, with quota 1 let the slot hold train V, which becomes due, and let creates X1 and X2
of the slot come just before the sweep removes V. X1 counts V and asks for an ``RHEAD``. When V's
removal reaches D the request still waits, so V takes it over and X1's request leaves unanswered.
X2 counts V's unlink and X1's create but not the taken request, finds the slot at its quota and
evicts X1, so the slot ends with X2 alone.

Timer wheel
-----------

The wheel keeps each slot's head, tail, non-empty flag and head lap in flip-flops. The list unit's
updates are registered and applied a cycle later through clock gates, one per head and one per
tail register, whose enables come from flip-flops. The list unit's read of a slot is registered
too, and a pending write to that slot takes the place of the stored value.

Bits 31:30 of a link word hold the lap (the two top bits of the arrival tick) of the train's
wheel successor, so that popping a head gives the new head's lap without a context read. The head
lap gives each slot head's age.

The slice has 32 wheel slots (``WHEEL_SLOTS``), and the live tick counts ticks modulo 128
(4 x ``WHEEL_SLOTS``). The wheel keeps the sweep slot and the due distance to the live slot
(5 bits and a full-lap flag). A tick advances the live tick and the distance. While the distance
is not zero, the sweep removes the head of its slot if its age (live tick minus arrival tick,
modulo 128) is more than 32, with a ``REMOVE`` of reason timeout. An empty slot or a younger
head finishes the slot, which moves the sweep slot on and lowers the distance. At a full lap the
live tick holds, one tick is kept back and applied when the slot finishes, and further ticks are
dropped.

The sweep keeps two removals in flight. With each removal it reads the train's link word (a peek),
which gives the next head and its lap before the unlink is done, and the list unit keeps the
peeked words up to date with every job and uses them for the unlink. The sweep takes no successor
while the list unit has an eviction of its own in flight, and not after a slot's tail.

The slice's oldest train is the head with the greatest age. A slot's laps back is the lap of the
slot's last live tick minus its head's lap. The search takes the highest laps back that has a
non-empty slot, and then the first such slot after the live slot in increasing order, which is the
slot whose last live tick is the earliest. It is registered in three steps, and the slot's head is
read through the list unit's wheel port in a fourth.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case of the interface page
     - How the slice keeps it
   * - Same key
     - forwarding from the buffer and the last-write register
   * - Same set or way index
     - a create's write is forwarded like any other, so the next lookup sees the way taken
   * - Same source slot
     - pending count and bypass for counts, in-order list unit for lists and victims
   * - Insert against sweep and eviction
     - pipeline order: an insert ahead of the ``REMOVE`` updates the train and the removal takes its
       flags, an insert behind it sees the cleared word and the marker
   * - Result against notice
     - each notice waits for the results queued ahead of it

Output and credits
------------------

Results go straight to their port register when a credit is at hand and none is queued, so results
keep the descriptors' order. The result, notice and ICMP credit counters start at zero after
``rst_n`` and count the top's credit pulses. An ICMP request that finds its queue of two full is
dropped and ``icmp_drop`` pulses.

Reset
-----

The slice registers ``rst_n`` at its port like every other input, so its logic enters and leaves
reset one cycle after the pin. The top feeds the pin one register earlier than its other reset
leaves. After reset the slice writes zero to every context word (invalid, generation 0) and to every
source table word, in 256 cycles, and then returns its eight dispatch credits, one a cycle. Link
words need no clearing, because a train's own word is written when it is created.

Figures
-------

Measured with the slice alone (the project's testbench is written separately):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - latency from ``disp_valid`` to ``res_valid``
     - 5 cycles
   * - inserts per 1000 cycles, workload (trains of two to four fragments, sweep running)
     - 500
   * - inserts per 1000 cycles, every descriptor creates and evicts from its source slot
     - 181
   * - cells after synthesis (the flow's Yosys run, 32 wheel slots, RTL with the 2-bit
       generation)
     - 36,917, of them 4,973 flip-flops and 75 clock gates
   * - scan flip-flops after placement (the flow's placement of the RTL with the 4-bit generation)
     - 4,979, in chains of 1,244, 1,245, 1,245 and 1,245
