Leros-FTE plan
==============

Leros-FTE keeps the IP fragment trains of one 800G packet pipeline for the firewall's state
table. The parser sends it one fragment descriptor per cycle. A descriptor updates the train of
its key, creates a new train, or is refused when none of the key's four candidate positions is
free. Every train leaves the table exactly once, by the timer wheel once its reassembly timeout
has passed, or earlier to make room when its source slot reaches the quota or its slice reaches
the full limit. Each departure sends an eviction notice to the buffer manager, and a timeout of a
train whose first fragment had arrived also requests an ICMP time-exceeded message (type 11,
code 1).

The engine is built as eight identical hardened slices (``fte_slice``) inside one top level
(``fte_top``), in ASAP7 at 1.1 GHz (909 ps). The top steers each descriptor to a slice by its
source digest, so every train of a source lives in one slice, and it merges the slices' results,
notices and ICMP requests onto its output ports. A slice holds 1,024 trains in nine SRAMs and
takes one insert every two cycles while its sweep and evictor share the banks. The chip carries
two engines, one per packet pipeline.

What is seen at the ports and registers is specified in *Leros-FTE interface*, and this page does
not repeat it. The cell counts below are measured in the flow runs named with them (*Flow runs*).
The other sizes are estimates and are marked as such, and the SRAM figures rest on the kit's
abstract and typical-only views. Both outlines were fixed at RTL freeze (section Floorplan).

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``fte_top``
     - one per engine, two on the chip
     - descriptor input register, dispatcher and credit pool, dispatch station, tick generator,
       register block with its clock crossing, event counters, return stations, result, eviction
       and ICMP mergers, output registers, clock mux, reset synchronizers
   * - ``fte_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - insert pipeline, bank arbiter with posted-write buffer, timer wheel, per-source unit,
       evictor, result, notice and ICMP queues, feedthrough register, nine SRAMs

Slice *i* stands in column *i* mod 4 (counted from the west) and row *i* div 4 (0 south, 1 north).
The north row is mirrored about the x axis (MX) to turn every slice's port edge toward the spine
between the rows. All eight slices are the same layout with the same ports, and ``slice_id`` is tied
at the top. Only slices 2 and 6 use their feedthrough, which carries the return buses of slices 1
and 5.

The SRAMs, clock gates and synchronizers sit behind wrappers: ``fte_sram_1p_256x64``
(fakeram_256x64), ``fte_sram_1p_256x32`` (fakeram7_256x32), ``fte_sram_2p_128x64``
(fakeregfile_128x64, both clock pins on ``clk``), ``fte_clock_gate`` (ICGx1, test enable from
``scan_en``), ``fte_clock_mux``, ``fte_sync`` and ``fte_reset_sync``. The kit's fakeram models
write the OR of the old and the new word. Simulation therefore uses our own models of the three
macros, in which a write replaces the word.

Slice memories
--------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - context banks, one per way
     - fakeram_256x64, single port
     - 4
     - one context word per train
   * - link banks, one per way
     - fakeram7_256x32, single port, no write mask
     - 4
     - one link word per train
   * - source table
     - fakeregfile_128x64, one read and one masked write port
     - 1
     - two source slots per word
   * - wheel slots
     - flip-flops
     - ``WHEEL_SLOTS``
     - head, tail, head's lap and non-empty flag of each slot's list

A train's index is its way (bits 9:8) and set (bits 7:0). Its context and link words lie in the
banks of its way, at its set. The words below are given at ``WHEEL_SLOTS`` = 32, the value built.

.. list-table:: Context word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:59
     - generation
   * - 58:17
     - partial tag, ``key[49:8]``
   * - 16:10
     - arrival tick
   * - 9
     - first fragment seen
   * - 8
     - last fragment seen
   * - 7:0
     - source slot

The arrival tick has log2 ``WHEEL_SLOTS`` + 2 bits, and the tag takes the rest of the word, so the
tag is 42 bits at 32 slots, 41 at 64 and 40 at 96. The generation lives in the context word rather
than in the link word, because an update reads only the context banks and a create writes its
link word without reading it. A removal clears the valid bit and keeps the generation, and a
create writes the generation plus one (modulo 16). The generation has 4 bits because up to 12
notices of one slice can wait between its removal and the ``evict_*`` pins, so a position can be
created up to 12 times while its oldest notice waits (*Leros-FTE interface*, Trains and indexing).
With 2 bits a train created there could take the generation of a notice still waiting, and the
buffer manager would free its buffers on that notice (*Leros-FTE design review*, finding 17).

.. list-table:: Link word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - lap of the wheel successor (its arrival tick bits 6:5)
   * - 29:20
     - source next
   * - 19:10
     - wheel previous
   * - 9:0
     - wheel next

Source slot *s* is kept in word *s*\ [7:1] of the source table, in bits 31:0 for an even *s* and
in bits 63:32 for an odd one, and a write changes only its own half through the write mask.

.. list-table:: Source table half word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - not used
   * - 30:21
     - tail of the slot's age list
   * - 20:11
     - head of the slot's age list
   * - 10:0
     - count of trains, 0 to 1,024

Beside the slot registers, the wheel keeps the live tick, the number of due slots and a copy of
the live slot's tail link word in flip-flops. Every 10-bit value names a train, and no pointer
value marks the end of a list. A source list ends
where its count says, and a wheel list ends at the slot's tail in flip-flops. After ``rst_n`` the
slice writes every context word and every source-table word to 0 in 256 cycles before it returns
its first dispatch credit. The link words need no clearing, because no pointer is followed before
it has been written.

Slice operation
---------------

The insert pipeline reads all four context banks in one cycle, each at its own way's set index
(*Leros-FTE interface*, section Trains and indexing). The four tags are compared in the cycle the
read data arrives, next to each bank's pins. The next cycle decides the outcome, applies
forwarding and forms the result word. The result leaves the slice at once, and the context, link
and source-table writes follow in later cycles. Removals pass through the same pipeline and read
only their train's bank, so one set of forwarding paths orders inserts, sweep and evictions on the
context banks. The list unit behind the pipeline owns the link banks, the source-table writes and
the wheel registers, and it works through an in-order queue of list operations.

Forwarding covers every operation still in flight, not only the previous insert. A lookup compares
its four positions against every pending context write and every create or removal in flight, and
its source slot against every operation in flight on that slot, and takes the newest contents,
free positions, count, head and tail from them. Same-key forwarding resolves in one cycle. A
position under removal is neither a hit nor free until the list unit has unlinked it.

The slice issues an insert at most every other cycle and gives the cycle between to removals. Sweep
and eviction therefore get every bank at least once in every two cycles. Every context write waits
in the posted-write buffer while its bank is being read. Lookups and removals alike search that
buffer and the writes in flight, so a context read sees the newest word even while its write still
waits. A removal's write replaces any pending write to its train, and the removal takes that write's
flags into its notice. Without this, an update held back by the sweep's read could be lost from the
notice (a missing ICMP request) and then set valid again on a train that is in no list.

The evictor performs every removal and reads the train's context for the notice. A quota or
full-limit eviction request names the source slot, not a train, and the evictor takes the slot's
head (or the slice's oldest train) when it serves the request, in the order the requests were
decided. The decision cannot name the victim, because a removal still in flight hides its
successor. When a timeout removal starts on a train that a waiting quota or full-limit request
would take, the removal satisfies that request. The train leaves once, with reason timeout (and
its ICMP request if its first fragment had arrived), and the slot's count falls once. List
updates never overlap on one train index. These rules come from the protocol models (*Leros-FTE
protocol models*, section Rules we had to decide), except that the model gives a takeover the
request's reason where the interface now keeps reason timeout. The pipeline stages, the buffer and
the list unit's schedules are given in *Leros-FTE slice micro-architecture*.

Bank accesses
-------------

.. list-table:: Accesses of each operation
   :header-rows: 1

   * - Operation
     - Context banks
     - Link banks
     - Source table
   * - lookup, every insert
     - 4 reads in one cycle
     -
     - 1 read
   * - update
     - 1 write
     -
     -
   * - create
     - 1 write
     - own word written, live slot's tail word written from its copy in flip-flops, source's
       old tail read and written (4)
     - 1 write
   * - sweep, or eviction of the slice's oldest train
     - 1 read, 1 write
     - 1 read
     - 1 read, 1 write
   * - quota eviction (the source's head, anywhere in its wheel slot)
     - 1 read, 1 write
     - own word read, wheel predecessor and successor each read and written (5)
     - 1 read, 1 write

The link banks have no write mask. Every pointer change in a word that is not written whole is
therefore a read and a write. The sweep pops a slot's head and leaves the new head's wheel-previous
pointer stale. That pointer is never used, because a removal recognises a slot's head by the
slot's flip-flops and then changes the flip-flops instead of a predecessor.

In the two cycles of one insert the four context banks give 8 accesses, the four link banks 8, and
the source table 2 reads and 2 writes. The table below sets the insert's needs against that for the
stated workload (hashed keys and sources, trains of two to four fragments, about a third of the
inserts creating, and every train leaving through the sweep) and for an insert that creates and
quota-evicts.

.. list-table:: Accesses per insert, against the two cycles of one insert
   :header-rows: 1

   * - Memory
     - Available
     - Workload (mean)
     - Create with quota eviction
   * - context banks
     - 8
     - 4 + 1 + 2/3 = 5.7
     - 4 + 1 + 2 = 7
   * - link banks
     - 8
     - (4 + 1)/3 = 1.7
     - 4 + 5 = 9
   * - source table reads
     - 2
     - 1 + 1/3 = 1.3
     - 2
   * - source table writes
     - 2
     - 2/3 = 0.7
     - 2

A create that evicts needs nine link accesses against eight, so a slice in which every insert
creates and evicts cannot take one insert every two cycles. The link banks alone cap it at
500 x 8/9 = 444 inserts per 1000 cycles (estimate), before bank conflicts and the sweep take
their share, and its source-table ports are then full as well. This rate is a limit of the memory
set. The slice alone measures 181 (*Leros-FTE slice micro-architecture*, section Figures), and the
workload's ``slice_insert_worst_permille`` figure measures it at the top. The stated throughput of
500 per 1000 cycles (``slice_insert_permille``) is claimed for the workload above. The top's
``top_desc_permille`` counts the descriptors that the top accepts per 1000 cycles with traffic to
all slices (*Leros-FTE testbench*, section Runs and figures).

Timer wheel
-----------

The tick generator at the top gives one tick every ``tick_period`` cycles, and the timeout is
``WHEEL_SLOTS`` tick periods. A slice counts ticks modulo 4 x ``WHEEL_SLOTS`` (its live tick, 7
bits at 32 slots). A train created at live tick *t* gets arrival tick *t* and is appended to the
tail of wheel slot *t* mod ``WHEEL_SLOTS`` (the live slot). Every slot's list is thus in arrival
order. At live tick *T* the sweep works on slot (*T* - 1) mod ``WHEEL_SLOTS`` and pops its head
while the head's age (*T* minus its arrival tick, modulo 4 x ``WHEEL_SLOTS``) is more than
``WHEEL_SLOTS``. A slot holds trains of the lap before, which are due, ahead of trains of the
current lap, which are not, so the sweep stops at the first young head and never touches the
trains that creates are appending.

An example at 32 slots, with the reset value of ``TICK_PERIOD`` (4,096 cycles, 3.72 us a tick):

- A train is created while the live tick is 10. It gets arrival tick 10 and joins slot 10.
- At live tick 11 the sweep works on slot 10. The train's age is 1, and it stays.
- At live tick 43 the sweep works on slot 10 again. The age is 33, more than 32, and the train is
  popped and evicted.
- The train arrived somewhere between tick 10 and tick 11. It leaves between 32 and 33 tick
  periods after its arrival (119.1 to 122.9 us), plus the time the sweep takes to reach it.

If the sweep cannot finish a slot before the next tick (``evict_ready`` low, or many trains due
in one slot), it keeps the number of due slots *D*. It always works on slot (*T* - *D*) mod
``WHEEL_SLOTS``, judges every age against the live tick, and takes the slots in order. A stalled
sweep catches up without losing a tick and evicts late but never early. *D* is held as 5 bits and
a full-lap flag, for 0 to 32. In the example, if ``evict_ready`` is low from live tick 43 to live
tick 48, the sweep is still on slot 10 with *D* = 6. It then pops the train with age 38 and goes
on through slots 11 to 15, each against live tick 48.

At *D* = 32 the sweep is a full lap behind, and the slot it works on is the live slot itself. The
live tick then does not advance. One further tick is held back and applied when the sweep
finishes a slot, and any tick beyond that is dropped. A create while the tick is held back drops
it as well: the new train takes the live tick as its arrival, and the held tick, which came
before it, would make it due a tick early. Without the hold, the sweep would later
judge a current-lap train of that slot as due while an older train of the same source still waits
in the next slot, and it would remove a train that is not its source's head. In the example, a
stall that starts on slot 10 at live tick 43 reaches *D* = 32 at live tick 74, and creates go on
joining slot 10 behind its young trains.

With the hold, the sweep serves the due slot of tick *U* only while the live tick is at most
*U* + 31. A train of arrival *a* is due at *U* = *a* + 33, so no train in the table is ever older
than 64 ticks (2 x ``WHEEL_SLOTS``). Counting ticks modulo 2 x ``WHEEL_SLOTS`` would make that age
read as 0. The count therefore runs modulo 4 x ``WHEEL_SLOTS`` (128), which is log2
``WHEEL_SLOTS`` + 2 bits of arrival tick. The smallest ``tick_period`` and the bounds that a bench
checks are given in *Leros-FTE interface*, section Timeout and the timer wheel.

``WHEEL_SLOTS`` may lie between 32 and 96 and was to be set at the first synthesis to bring a
slice nearest 25,000 cells. At the planned 64 the slice came to 40,958 cells, with the wheel
registers about a quarter of its logic (measured, *Slice placed at 64 wheel slots*). It was
therefore set to 32, the accepted value nearest the plan. The slice is still 36,917 cells at
32 slots (measured, *Slice placed at 32 wheel slots*), about 48% over the plan, so a slice is
sized from the measured count below. The two runs put a slot at about 150 cells (40,958 less the
36,124 of the first 32-slot netlist, over 32 slots), twice the plan's estimate of 70. The timeout
resolution is one tick period, the timeout divided by ``WHEEL_SLOTS``.

The slice's oldest train
~~~~~~~~~~~~~~~~~~~~~~~~

A create at the full limit from a source slot that holds no train evicts the slice's oldest train,
the valid train with the greatest age. The live slot can hold the oldest trains of the slice (a lap
old), the newest, or both, so a slot's head, tail and non-empty flag are not enough to find it. Bits
31:30 of each link word therefore hold the lap (the arrival tick divided by ``WHEEL_SLOTS``, its top
two bits) of the train's wheel successor, and the wheel keeps the lap of each slot's head in
flip-flops. Popping a head gives the new head's lap without a context read.

A slot's laps back is the lap of the slot's last live tick minus the lap of its head. The search
takes the greatest laps back of any non-empty slot and, among the slots that have it, the first
after the live slot in increasing order, which is the one whose last live tick is earliest. It
works on flip-flops alone and is registered in steps (*Leros-FTE slice micro-architecture*, section
Timer wheel). The head found is always its own source's head, since arrival order equals age order
within a source slot.

An example at 32 slots and live tick 32 (live slot 0): source R has train P (arrival tick 1, slot
1) and train N (arrival tick 32, slot 0), and the trains of tick 0 have been evicted by quota. Slot
0 was last live at tick 32 and its head N is of that lap, so its laps back is 0. Slot 1 was last
live at tick 1 and its head P is of that lap too, so its laps back is also 0. The search takes the
first of them after the live slot, slot 1, and evicts P, R's head. Had a train Z of tick 0 stayed in
slot 0, that slot's laps back would be 1, and Z would be evicted first.

Per-source unit
---------------

Each source slot has a count and an age list (*Leros-FTE interface*, section Descriptors and
credits, gives the slot of a source digest). A create appends the train to its slot's tail, and
every removal takes the slot's head, because within a source slot arrival order is also timeout
order. The sweep therefore only ever removes a source's head, and a quota eviction takes the head
from wherever it stands in its wheel slot. Limits are compared with greater-or-equal, and the
outcome of each limit is listed in *Leros-FTE interface*, section Insert outcome.

A source slot is a hash bucket of source digests with no stored source tag, because the memory has
no room for one. Two sources that share a slot share one count, one quota and one age list, so a
source at its quota can evict the oldest train of another source in its slot. An engine has 8 x
256 = 2,048 source slots. With *n* active sources hashed evenly, a given source shares its slot
with probability 1 - (1 - 1/2048)\ :sup:`n-1`, which is 4.7% at 100 sources, 12% at 256 and 39% at
1,000. The quota (reset value 32) is therefore a limit per slot, and should be set with the number
of sources that may share a slot in mind.

Table capacity and false merges
-------------------------------

A new train is refused when all four of its candidate positions are taken. The slice indexes each
way with its own hash (skewed indexing), which refuses fewer trains than one set index common to the
four ways at the same fill. The refusal rate against occupancy, for both kinds of indexing, is
tabled in *Leros-FTE protocol models*, section Reference model. The default full limit is 512
trains (50%), where about one create attempt in twenty is refused (4.95%, with the slice held at
that occupancy), against 12.9% with a common set index. At 640 trains it would be 14%, and above
75% fill the two kinds of indexing come together. For a common set index, the figures of a freshly
filled slice are close to the estimates of the design review of the plan (17% of the sets full at
512 trains, 44% at 768 and 68% at 900, *Leros-FTE design review*, finding 3).

At 32 wheel slots the slice compares 50 bits of the key digest, 8 through the set index and 42 in
the tag (``key[49:0]``). Two keys that differ only in ``key[63:50]`` share a train (a false merge).
A valid train at one of a new key's candidate positions already shares the key's set index in its
way, so it joins the new key with probability 2\ :sup:`-42` = 2.3e-13. At 1.1e9 descriptors a
second per engine and a third of them creates, that is 3.3e-4 false merges a second, one every 50
minutes per engine, when all four candidate positions are valid (*Leros-FTE protocol models*,
section Reference model). At the default full limit two of the four positions are valid on
average, which gives 1.7e-4 a second, one every 1.7 hours per engine. We derived this last figure
by the same method, since the model's table stops at 2.5 valid positions. The chip carries two
engines, which halves the intervals for the chip. The tag gave two bits to the generation, which
made false merges four times as frequent as with 44 bits (one every 3.3 hours per engine with
four valid positions). A false merge adds a fragment to the wrong train, and the datagram then
fails reassembly, while a notice that named a live train would free buffers still in use. A hit
can be only one train, because a second train with the same 50 bits would have matched the first
at its own create.

Top level
---------

The descriptor input register sits at the west edge. The dispatcher selects the slice from the
source digest, holds the credit pool for the parser (16 credits) and sends each descriptor on a
dispatch bus common to all slices, with a valid for each slice, when that slice has a dispatch
credit (8 for each slice). A descriptor whose slice has no credit waits in the dispatch queue. For
one descriptor a cycle, a credit's round trip through the parser and back must stay within 16
cycles. The tick generator divides ``clk`` by ``tick_period`` and broadcasts the tick through the
same number of registers to every slice.

Three mergers near the outputs combine the eight result, notice and ICMP streams with round-robin
arbitration. Each holds a credit FIFO for each slice with one entry for each credit it gives (4 for
results, 3 for notices and ICMP requests, *Leros-FTE top level*, section Return credits). Results
have no back-pressure at the top, and the descriptor rate bounds them to one a cycle. The result
merger therefore always accepts a slice's result. A slice's results and notices travel through the
same number of registers to the mergers and arrive there in the order the slice sent them. The
eviction merger holds each notice until every result of its slice that arrived before it has left
the result merger. At most 32 results can wait there, and they never stall. The hold is bounded and
cannot deadlock. The buffer manager therefore sees every result that added a buffer to a train
before the train's notice.

The register block lives in the core domain. The register port reaches it through a four-phase
request and acknowledge handshake, with two-flop synchronizers (``fte_sync``) on the request and
the acknowledge, and the address, data and read data held stable while they cross. The event
counters are kept at the top from the merged streams.

Latency plan
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 1
     - descriptor input register
     - west edge
   * - 2
     - dispatcher (slice select, credit)
     - spine, west
   * - 3
     - dispatch station
     - spine, middle
   * - 4
     - slice input register
     - slice port band
   * - 5
     - bank address to the SRAMs
     - slice
   * - 6
     - read data, tag compare, hit way
     - slice, SRAM channels
   * - 7
     - decision, forwarding, result word
     - slice
   * - 8
     - slice result register
     - slice port band
   * - 9
     - return station, or the feedthrough register of slice 2 or 6 for slices 1 and 5
     - spine, or slices 2 and 6
   * - 10
     - result merger
     - spine, east
   * - 11
     - result output register
     - east edge

Every slice sees the same number of registers. Without contention, results leave 11 cycles
after their descriptors, in descriptor order, and the bound of 12 keeps one cycle in reserve. Extra
stations cannot be added later, because the latency is fixed.

Cycle 6 is the tightest in the slice. The SRAM's clock-to-output is 218 ps in the kit's view, 240
ps with the 10% derate, so 909 - 27 - 240 = 642 ps (estimate) remain for the wire from the bank's
pins, the 42-bit compare, the hit-way select and the capturing flip-flop's setup. The tag compare
therefore sits in the channel at the bank's pin edge. The longest wire segments at the top are
about 300 um (estimate): dispatcher to station, station to slices 3 and 7, and the return of
slices 0 and 4 from their ports to the station and on to the merger.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Domain
   * - ``clk``
     - 0.909 ns
     - south
     - core, every slice and almost all of the top
   * - ``clk_cfg``
     - 4.0 ns
     - north
     - register port side of the handshake
   * - ``clk_scan``
     - 10.0 ns
     - south
     - scan shift, both domains

The three clocks are asynchronous to each other. There are two modes:

- ``func``: ``test_mode`` and ``scan_en`` are 0. ``clk`` and ``clk_cfg`` are timed, and every path
  between them is a synchronized crossing, bounded by a maximum delay of one ``clk`` period with
  its hold check removed.
- ``shift``: ``test_mode`` and ``scan_en`` are 1. The top selects ``clk_scan`` for both domains
  through ``fte_clock_mux``, so a slice sees the shift clock on its own ``clk`` pin, and the
  slice's shift constraints name that clock ``clk_scan``.

``test_mode`` is static. It is set before the clocks start and never toggles with them, and the mux
needs no glitch protection. Clock gating uses ``fte_clock_gate`` (ICGx1) with its test enable on
``scan_en``, which opens every gate during shift. No gate's enable is tied to a constant, because an
ICG cell whose enable is held at 1 passes no rising edge in OpenSTA and leaves its registers
untimed. For the same reason each feedthrough stream's register is enabled by its own valid.

The top's tree takes ``clk`` from the south edge to a root in the spine and balances the top's
port registers against the slices' insertion delay as their timing views give it. Every SRAM
clock pin joins its level's register tree, not a separate macro tree.

Resets
------

``rst_n`` (core) and ``rst_cfg_n`` (register port) are active low and asynchronous at the pins.
Each passes through an ``fte_reset_sync`` in its own domain, which samples the pin as data, so
both assertion and release need the clock running. The core reset then reaches every slice's
``rst_n`` through the same number of registers, and is synchronous inside the slices and the top
alike, because no ASAP7 scan flip-flop has an asynchronous reset. In ``shift`` the synchronizers
hold both resets released, so shifting and capture are not disturbed. What each reset does alone,
its minimum length, the interval of cycles in which it acts after the pin changes and the first
access after it are given in *Leros-FTE interface*, section Resets.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is a 1.5:1 rectangle at 54% starting utilization, where utilization counts the cells and
the macros over the core. Its outline was fixed at RTL freeze at 167.67 x 111.78 um, with the core
2.16 um (eight rows) inside it, and the slice's setup gives it as numbers, so that a later RTL
change cannot move it under the top. The macro area is fixed:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 4
     - 2,809.0
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 4
     - 1,404.5
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 1
     - 280.9
   * - total
     -
     - 9
     - 4,494.3

We planned 25,000 cells of 0.13 um² on average. The outline was derived from the 32-slot netlist
of *Slice placed at 32 wheel slots*, which still had the 2-bit generation. It has 36,917 cells, of
them 4,973 flip-flops, and with the scan flip-flops in place it takes 9,478 um² with the macros,
which leaves 4,984 um² of cells, 0.135 um² a cell. The floorplan of that run sized the outline from
the netlist:

.. list-table:: Slice outline (measured in that run)
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - core area
     - 17,528 um²
     - 9,478 / 0.54, rounded to whole rows and sites (54.1%)
   * - outline
     - 164.86 x 109.89 um
     - 1.5:1, with the core inside a 1.08 um margin
   * - core
     - 162.70 x 107.73 um
     -
   * - cells over the area beside the macros
     - 38%
     - 4,984 / (17,528 - 4,494)
   * - after placement with timing repair
     - 9,743 um², 56%
     - the same run

The margin was then widened from 1.08 to 2.16 um, so that the M4 pins of the SRAMs on the south
core edge lie on their tracks. For the same netlist that gives 167.67 x 111.78 um, the outline that
was frozen. Placed in that outline, the RTL with the 4-bit generation has 4,979 flip-flops.

Inside a slice the nine SRAMs stand in one row along the south edge, away from the ports. Each
way's context bank (mirrored, MY, pins east) faces its link bank (R0, pins west) across a channel
that holds that way's tag compare and the SRAMs' input buffers. The source table sits in the
middle with its own channel on its pin side, and the backs of neighbouring macros stand a 1.08 um
halo apart. The row is 108.7 um of macros, which leaves five channels of 10.26 um in the
163.35 um core (floorplan of the make run of ``254db57``). The fakeram inputs need about 50 ps of
hold at every corner, which the channels leave room for as a few buffers on each input. The insert
pipeline, arbiter, wheel registers, evictor and queues fill the band of about 65 um between the
SRAMs and the port edge.

The ports are spread along the north edge in the order of the data flow, west to east: scan in and
the settings, dispatch, clock and reset, results, evictions, ICMP and scan out. The feedthrough
bundles stand at the same heights on the west and east edges, above the SRAMs. The feedthrough
registers sit in a fenced band of 8.1 um at the east edge, and the west bundle crosses the slice
in the cycle before them.

Top outline
~~~~~~~~~~~

The top is a 2:1 rectangle. The slices stand in two rows of four with plain channels of at most
12 um between the columns, because the column step is rounded down to whole tracks of M5, the
slices' pin layer. The rows are separated by a spine, which holds the top logic, the buses and the
monitor, and data flows west to east along it. The top's floorplan script sizes the die from the
slice's abstract, so the fixed slice outline fixes the top's as well. The figures below are those
of the floorplan stage of the make run of ``254db57``, and every build since has the same outline.
*Leros-FTE top floorplan* derives them and gives the placed top in full.

.. list-table:: Top outline
   :header-rows: 1

   * - Figure
     - Value
   * - slice outline
     - 167.670 x 111.780 um
   * - column step and channel
     - 179.664 um (3,743 M5 tracks of 0.048 um), 11.994 um
   * - die
     - 708.912 x 354.510 um
   * - core
     - 706.752 x 352.35 um (1,305 rows)
   * - spine
     - 128.736 um
   * - monitor keep-out
     - x 405.347 to 445.347 um, y 147.255 to 207.255 um
   * - spine channels beside the monitor
     - 34.371 and 34.365 um

The top logic was 24,115 cells at synthesis in *Top placed with the slices' placed views*, against
the 15,000 planned, with 7,641 flip-flops. At the floorplan of the make run of ``254db57`` the
cells and slices fill 62% of the core.

.. list-table:: Slice placement (lower left corner of each outline)
   :header-rows: 1

   * - Slices
     - x (um)
     - y (um)
     - Orientation
   * - 0, 1, 2, 3
     - 1.104, 180.768, 360.432, 540.096
     - 1.104
     - R0
   * - 4, 5, 6, 7
     - 1.104, 180.768, 360.432, 540.096
     - 241.620
     - MX

The process and voltage monitor is a 40 x 60 um keep-out centred at 60% of the die width and at
half its height. It holds no cells and no routing or power on M1 to M7, and only M8 and M9 power
cross it. It lies in front of the port edges of slices 2 and 6 and leaves a channel in the spine on
either side.

The dispatch bus to slices 2, 3, 6 and 7 and the return buses of slices 0 and 4 must pass the
monitor through these channels. The top carries only the fields that the other side uses
(*Leros-FTE top level*, section Carried fields). A row's copy of the dispatch bus is 106 wires: 76
descriptor bits, a valid, a credit, a tick and a reset for each of the row's two slices in the east
half, and 22 bits of settings. A slice's return bundle is 145 wires: 34 result, 33 notice and 71
ICMP bits, a valid and a credit for each stream, and the ICMP drop. Each channel carries one of
each, 251 wires. On M4 and M6 (0.048 and 0.064 um pitch) a 34.4 um channel has 716 and 537 tracks,
and about 1,180 together once the M6 power straps take their 14% of that layer, so it is 21% full
(estimate). The return bundles of slices 1 and 5 would raise that to 34% and would make the longest
routes on the die. They go instead from their port edges into the feedthrough of slices 2 and 6,
which they enter on its west edge and leave on its east edge, clear of the monitor. The 145 wires
of a bundle take about a third of the M5 and M7 tracks of a 12 um column channel on their short way
to the feedthrough pins.

.. list-table:: Routing layers
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``fte_slice``
     - M1 to M6
     - grid to M6, block pins on M6
   * - ``fte_top``
     - M1 to M7, M7 only (north-south) over the slices
     - spine grid like the slice's, M7 straps north-south over the whole die, M8 and M9 mesh,
       only M8 and M9 over the monitor

Slices route M1 to M6 only, so the top crosses them on M7, which runs north-south. The ICMP and
register-port buses reach the north edge this way over the north row, and the clock, reset and
test pins reach the spine from the south edge over the south row.

Top buses
~~~~~~~~~

.. list-table:: Planned buses (segment slacks come from flat timing)
   :header-rows: 1

   * - Bus
     - Wires
     - Registers on the way
     - Layers
     - Passes
   * - descriptors and credit
     - 130
     - input register, dispatcher
     - M4, M6
     - spine, west
   * - dispatch, to each row
     - 106
     - dispatch station, slice input register
     - M4, M6, M5 at the slice pins
     - monitor channels for slices 2, 3, 6 and 7
   * - return bundle, slices 0 and 4
     - 145
     - return station, merger FIFO
     - M4, M6
     - monitor channels
   * - return bundle, slices 1 and 5
     - 145
     - feedthrough register in slice 2 or 6, merger FIFO
     - M5, M7 in the column channel, M4 at the slice pins
     - feedthrough
   * - return bundle, slices 2, 3, 6 and 7
     - 145
     - return station, merger FIFO
     - M4, M6
     - spine, east
   * - results, notices out
     - 49, 66
     - output registers
     - M4, M6
     - east edge
   * - ICMP requests
     - 98
     - output register
     - M7
     - over the north row
   * - register port
     - 85
     - ``clk_cfg`` side of the handshake
     - M7
     - over the north row

Repeaters and the slack of each segment are measured by flat timing with extracted parasitics
(``make flat-timing``); *Leros-FTE bus plan* gives them for the signed-off top.

Port budgets
------------

.. list-table:: Top ports (budgets from the specification)
   :header-rows: 1

   * - Ports
     - Edge
     - Outside
     - Inside the top, after 27 ps uncertainty
   * - ``desc_*``
     - west
     - 409 ps
     - 473 ps
   * - ``res_*``
     - east
     - 364 ps
     - 518 ps
   * - ``evict_*``
     - east
     - 455 ps
     - 427 ps
   * - ``icmp_*``
     - north
     - 500 ps
     - 382 ps
   * - ``cfg_*`` (``clk_cfg``)
     - north
     - 2.0 ns
     - 1.97 ns

The register of every top port sits next to its pin, and the ready inputs reach only the enables
of their output and skid registers. The ICMP output register sits at the north side of the spine,
so its 382 ps cover about 113 um of M7 over the north row.

Every slice port is registered inside the slice, so each link between the top and a slice is one
register-to-register hop of 909 ps. The planned split of a hop is:

.. list-table:: Slice link budget (planned)
   :header-rows: 1

   * - Part
     - North ports, east feedthrough
     - West feedthrough
   * - sending register, clock to output and its buffer
     - 80 ps
     - 160 ps (a neighbour's port register)
   * - wire outside the slice with its repeaters
     - 642 ps
     - 150 ps (12 um channel and the spine's edge)
   * - inside the slice, pin to register with its setup
     - 160 ps
     - 572 ps (across the slice to the feedthrough registers at its east edge)
   * - setup uncertainty
     - 27 ps
     - 27 ps

The slice's constraints therefore set 722 ps of input and output delay on its north ports and on
the east feedthrough, and 310 ps on the west feedthrough. For hold, every input but the scan
chains arrives at least 15 ps after the slice's mean clock arrival, and an output is asked to hold
its value no longer than 30 ps after it. The first routed slice missed hold by 13.6 ps at its
credit inputs against a minimum of 0 ps, because its port registers sit at the late end of its
tree, and was then built against 40 ps. The top, built on the slice's views, delivered some inputs
earlier than that, and a slice built against -20 ps had too narrow a window between its late and
early sides to repair. The minimums now lie between what each level gave on the first clean build,
and the top's last ECO round lifts its early slice pins to them (*Leros-FTE bus plan*, section
Port budgets). The budgets must hold in all eight placed contexts, which flat timing across both
levels confirms.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - static drop, slice
     - 1.0% (7 mV at the typical 0.70 V)
   * - static drop, top
     - 2.0% (14 mV)
   * - SRAM power
     - 2.5 mW a fakeram_256x64, 1.5 mW a fakeram7_256x32, 2.0 mW a fakeregfile_128x64
   * - SRAM power in a slice
     - 4 x 2.5 + 4 x 1.5 + 2.0 = 18 mW (25.7 mA)

The 3% static drop per rail is split between the levels, because their drops add. The slice grid
ends on M6 with its block pins there. The top adds M7 straps over the slices to reach its M8 and
M9 grid, and only M8 and M9 over the monitor. The top is fed at bump positions rather than along
all its straps. The cells' power comes from the workload run on the final netlist: sign-off reads
483.1 mW for the top at TT, each slice counted at its own 59.0 mW (estimate, release run *Release
1.0: make signoff of commit f7da66f from a clean checkout*).

Scan
----

Full scan uses the kit's scan flip-flops (SDFHx1, which has only an inverted output, and a chain can
invert). A slice has four chains, balanced within one flip-flop. Top chain *i* takes the four chains
of slice *i* in index order, as the RTL connects them, so that stitching rewires no slice pin, and
then an eighth of the top's flip-flops, stitched by location between the slice's last chain and
``scan_out[i]``. The register port's flip-flops (``clk_cfg`` in function mode) go onto one chain,
behind a lockup latch, so no other chain crosses between the clock trees. No chain ends on a
synchronizer's first stage. On the release run (*Release 1.0: make signoff of commit f7da66f from
a clean checkout*) the slice's 4,979 flip-flops form chains of 1,244 and 1,245, and each top chain
holds 966 or 967 of the top's 7,731 after the four chains of its slice. That gives 5,945 or 5,946
flip-flops a chain, so a load takes about 59.5 us at 10 ns. ``make scan-flush`` traced every chain
of both levels on the final netlists of that run and flushed each from three initial states.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Applies to
   * - setup uncertainty
     - 27 ps
     - every clock, both modes
   * - hold uncertainty
     - 8 ps
     - every clock, both modes
   * - on-chip variation
     - 5% early and late, cells and nets
     - every corner
   * - SRAM derate
     - 10% on cell delay
     - the three SRAM macros, which have only a typical view
   * - SLVT cells
     - at most 25% of the cells
     - each level on its own

Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF. The SRAM views are typical-only, so
every SRAM timing figure is an estimate until the macros have corner views. A block's hold reads a
few picoseconds worse in flat timing than alone, so the slice's flow repairs hold to a margin of
6 ps (planned).
