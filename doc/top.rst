Leros-FTE top level
===================

``fte_top`` takes descriptors from the parser at the west edge, steers each one to a slice over
the dispatch bus, and merges the eight slices' results, eviction notices and ICMP requests into the
three output streams at the east and north edges. It also holds the register block, the tick
generator, the reset synchronizers and distribution, and the clock muxes. The ports, formats and
registers are those of the interface page (Leros-FTE interface), which this page does not repeat.

Every link between the top and a slice is valid with credit return, so each station is a plain
register with nothing in front of the long wire after it. The spine carries the dispatch bus
west to east and the return buses back toward the mergers at the east end. The dispatch bus is
split at the dispatch register into one copy for each half of the spine, so no net drives more
than four slices.

Stages
------

An uncontended insert passes eleven registers from ``desc_valid`` to ``res_valid``. If the top
samples a descriptor on edge *n*, its result is on the pins after edge *n* + 10, and the bench
samples it on edge *n* + 11.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Place
     - Module
   * - 1
     - descriptor input register, with the slice number
     - west edge
     - ``fte_top_dispatcher``
   * - 2
     - dispatch register: queue head or bypass, dispatch credit, one copy of the word per half
     - spine, west
     - ``fte_top_dispatcher``
   * - 3
     - dispatch station of the slice's half: word, per-slice valids and ticks, settings
     - spine, in each half
     - ``fte_top_dispatch_station``
   * - 4 to 8
     - slice input register to slice result register
     - slice
     - ``fte_slice``
   * - 9
     - return station (slices 0, 2, 3, 4, 6, 7) or the feedthrough of slice 2 or 6 (slices 1, 5)
     - spine, or slices 2 and 6
     - ``fte_top_return_station``, ``fte_slice``
   * - 10
     - merger register: credit FIFO bypass, round robin
     - spine, east
     - ``fte_top_result_merger``
   * - 11
     - output register
     - east edge
     - ``fte_top_result_merger``

Notices and ICMP requests take one cycle more, in their credit FIFO (see Mergers). The credits
travel the same stations in the other direction: the dispatch credits through the dispatch
station, and the result, notice and ICMP credits through the return station or the feedthrough, so
every slice sees the same number of registers both ways.

The west half holds slices 0, 1, 4 and 5 (columns 0 and 1) and the east half slices 2, 3, 6 and 7
(columns 2 and 3), so bit 1 of the slice number picks the half. Each copy of the dispatch word
loads only when its half takes a descriptor, and each station's word register loads only when one
of its slices does. The two copies therefore differ, and the placer can put the east copy and its
station along the way to columns 2 and 3.

Carried fields
--------------

The top carries only the descriptor fields that a slice uses: the key bits of the set index and
the partial tag (``key[49:0]`` with 32 wheel slots), the source slot ``source[10:3]``, the two
flags and the handle, 76 bits. The length, ``key[63:50]`` and the other source bits reach the
slices as 0. Every width here follows ``WHEEL_SLOTS`` and ``GEN_BITS`` through the tag, tick and
generation widths of the package.

On the way back, the return stations, the feedthroughs and the mergers carry only the fields that
change. The slice number is known from the merger input that a word arrives on, so the merger
register takes it from the grant. The zero fields, the top bit of the result code (codes 4 to 7
are never sent), the arrival tick bits above bit 6 (a slice counts ticks modulo 128), and the ICMP
type and code are constant at every slice's outputs, and the top drives them itself at its pins.

.. list-table::
   :header-rows: 1

   * - Stream
     - Carried bits
     - Width
   * - result
     - 25:0, 34:29, 37:36
     - 34
   * - notice
     - 9:0, 35:13
     - 33
   * - ICMP request
     - 25:16, 47:29, 89:48
     - 71

The feedthroughs of slices 2 and 6 take only these bits of slices 1 and 5. Every other input bit of
a feedthrough, and every input of the six unused ones, is tied low in the top, so no slice input
is driven from a constant output of its neighbour and no constant slice output reaches top logic.

Dispatch and the credit pools
-----------------------------

The input register computes the slice number ``source[2:0] ^ source[31:29]`` on its way in and
keeps it with the descriptor. The dispatcher sends the head of the 16-entry dispatch queue when
its slice holds a dispatch credit. Otherwise it may send the descriptor in the input register,
if that descriptor's slice holds a credit and has no descriptor waiting in the queue, and else
the input register's descriptor joins the queue. A descriptor therefore never passes an older
one of its own slice, and a slice that has run out of credits holds up only its own descriptors
and those queued behind them. With the queue empty, a descriptor goes straight from the input
register to the dispatch register in the next cycle. A count per slice of the descriptors in
the queue decides the bypass.

Each slice returns 8 dispatch credits once it has cleared its tables, and one for each
descriptor that it has taken. The dispatcher keeps a count per slice. When every slice has
returned its first credit, ``STATUS`` bit 0 is set and the dispatcher starts the parser's pool:
16 credits, one a cycle, and then one for each descriptor that leaves the queue, in the cycle
after it leaves. The first ``desc_credit`` is sampled by the bench on the 268th edge of ``clk``
after ``rst_n`` rises: six edges until the slices leave reset, the slices' 256 cycles of clearing,
and the way of the first dispatch credit back to the dispatcher.

The parser's pool is sized by its loop. A descriptor leaves the queue on edge *t*, the credit
pulse is on the pin after *t*, a parser that registers the credit and sends from a register puts
the next descriptor on the pins after *t* + 2, and it can leave the queue on *t* + 4. Four credits
therefore keep one descriptor a cycle flowing. The other 12 cover up to 12 further cycles of
parser latency, or 12 descriptors held in the queue behind a slice that has run out of dispatch
credits, without a gap at the parser. The queue holds every descriptor that can be on its way,
since each one took a credit.

Return credits
--------------

Each merger gives every slice as many credits as a word needs to keep the slice's own rate over
the credit's round trip, and its FIFO for that slice has exactly that many entries, so it can take
every word that the credits allow even while the merger serves other slices.

Results use a loop of six cycles. A slice's output register loads a result on edge *t*, the
return station on *t* + 1, and the merger takes it on *t* + 2 and returns the credit. The credit
passes the return station on *t* + 3 and the slice's input register on *t* + 4, the slice counts
it on *t* + 5, and can send with it again on *t* + 6. A slice sends at most one insert result every
two cycles, which needs 3 credits over that loop, and the fourth covers the slice's own counter
stage. Results get 4 credits.

A notice or ICMP request is stored before it can be granted, which makes its loop seven cycles.
Each removal costs the slice at least one pipeline slot and one ``UNLINK`` of its list unit, and
the sweep waits for that ``UNLINK`` before it looks at the next head. We measured the pushes into
a slice's notice and ICMP queues in the bench's traffic runs (workload, wheel, limits,
backpressure, hazards and second_review) with 4 credits, so that the credits held nothing back. No
slice pushed more than 3 notices in any 8 cycles, 10 in 32 or 18 in 64, and its ICMP requests came
at least three cycles apart. The sustained rate of both streams is therefore one word in three cycles, which needs
7 / 3 = 2.3 credits over the loop. Notices and ICMP requests get 3 credits, good for 3 words in
7 cycles. Two would allow only 2 in 7, below a sweep through a slot full of expired trains, and
the slice's two-entry ICMP queue would then drop requests while ``icmp_ready`` is high. The
slice's own notice queue (6 entries) takes the short bursts above that rate.

In the first cycles after reset each merger gives every slice its credits, one a cycle. A word
sent with the first of them cannot be granted sooner than five cycles after it, so these pulses
never coincide with the credit of a granted word.

Mergers
-------

Each merger has a credit FIFO per slice and a round-robin arbiter that grants one slice a cycle,
starting above the last winner. In the result merger the head of an empty FIFO is the result
arriving from the station, so an uncontended result is granted in the cycle it arrives (cycle 10).
The notice and ICMP mergers store every word first and arbitrate among the stored ones only,
which keeps the long return wires out of their arbitration, at the cost of a cycle that no latency
figure counts. A word leaves the FIFO when it is granted, and its credit goes back in the next
cycle.

Results have no back-pressure. The merger register feeds the output register, and both load in
every cycle. Notices and ICMP requests are valid/ready at the pins, so their mergers add a skid
register beside the output register. The arbiter may grant whenever the merger register and the
skid register are not both full, which depends on registers only. Every next state of the three
valid flags and both register enables is computed twice from registers, once for ready high and
once for ready low, and the ready pin only selects between them. That keeps the 455 ps and 500 ps
input budgets down to one gate in front of the flags and clock gates. Once ``evict_valid`` or
``icmp_valid`` is high, the output register holds its word until ready is high, and the stream
still runs at one word a cycle while ready stays high.

The ICMP drop pulses (``icmp_drop``) travel with the ICMP bundle through the stations and the
feedthroughs, and are counted in the register block.

Result against notice
---------------------

A slice sends a notice only after the results that it produced before it, possibly in the same
cycle, but a result can wait in the result merger while the notice merger is idle. For each
slice the result merger therefore counts results entering it (*E*) and results granted (*L*),
both modulo 8. A notice that arrives at the notice merger takes the tag *E*, plus one if a
result of the same slice arrives in the same cycle, and is stored with it. It is released once
*L* equals its tag, and a release flag keeps it released while *L* moves on. Because at most
four results of a slice (its result credits) are ever between *E* and *L*, the tag is never more
than 4 ahead of *L*, and 3 bits are enough. A granted result always leaves the top two cycles
later, and a notice can be granted no sooner than the cycle after *L* reaches its tag, so it
leaves at least one cycle after the last result ahead of it.

For example, slice 3 sends a result and a notice in the same cycle while the result merger is
busy with three other slices. The notice takes tag *E* + 1 and waits in its FIFO, the result is
granted two cycles later, and the notice is granted two cycles after that.

Results have no back-pressure, so *L* always advances and a waiting notice cannot block
anything but its own slice's notices.

Tick and settings
-----------------

The tick generator counts down from ``TICK_PERIOD`` to 1 and gives a tick and reloads at 1, so the
ticks are ``TICK_PERIOD`` cycles apart. The count is split into 8 and 24 bits, and the upper part
takes its borrow one cycle late, which keeps a 32-bit carry out of the cycle. A new period
restarts the count at once, so the next tick comes one new period after the write, while a write
of the same value changes nothing. While ``CONTROL.tick_enable`` is clear the count is held at the
period, and the first tick comes one period after it is set. ``TICK_PERIOD`` is stored after its
limit, so the shortest period is 16 cycles. The tick leaves the generator's register and passes
one register per slice in its dispatch station, so it reaches every slice's ``tick`` pin in the
same cycle.

``QUOTA`` and ``FULL_LIMIT`` are also stored after their limits (bits 10:0 of the written word,
0 taken as 1, over 1024 taken as 1024), and pass one register in each dispatch station on their
way to ``ctl_quota`` and ``ctl_full_limit``. A write reaches the slice pins two cycles after the
core-side access, which is before ``cfg_ack`` rises.

Yosys merges flip-flops that have the same input, which would fold the per-slice tick registers,
the two stations' settings and the reset branches back into one register each. These copies are
therefore made with ``fte_top_replica``, which places the library flip-flop itself in the netlist
and a plain register in simulation.

Registers
---------

The register block lives in the core domain. The counters count at the pins: results from the
output register, notices and ICMP requests in the cycle of their handshake, descriptors as the
input register takes them, and ICMP drops as they leave the return stations and feedthroughs (up
to eight in one cycle). The sources lie across the spine, so each event passes two registers
before its counter: the first is free to stand near the source and needs no reset, since every
source is cleared during ``rst_n``, and the second decodes the event. A counter therefore shows an
event three cycles after it happens at the pins. Each 32-bit counter is kept in two halves, the
upper half takes the carry one cycle late, and a read adds a pending carry, so every read is
exact.

Register port
-------------

The port crosses between ``clk_cfg`` and ``clk`` with a four-phase handshake: a request toward
the core, synchronized by ``fte_sync`` in the core domain, and an acknowledge back, synchronized
in the ``clk_cfg`` domain. The address, the write data and the read data cross as held words,
stable while the request or the acknowledge that qualifies them is high, so they need only a
bounded delay and no synchronizer. The core takes the held words into its own registers before it
decodes them, so only the wire is bounded by the crossing constraint.

.. list-table:: One access
   :header-rows: 1

   * - Step
     - ``clk_cfg`` side (``fte_top_cfg_port``)
     - Core side (``fte_top_registers``)
   * - 1
     - sees ``cfg_req`` while its synchronized acknowledge is low, loads the hold registers
       (write enable, address, data) and raises the request
     -
   * - 2
     -
     - two ``clk`` edges in the synchronizer, the held words are captured on the third, and on
       the fourth the access is made, the read data register is loaded and the acknowledge rises
   * - 3
     - two ``clk_cfg`` edges in the synchronizer, then lowers the request, loads ``cfg_rdata``
       and raises ``cfg_ack``
     -
   * - 4
     - keeps ``cfg_ack`` high until the host lowers ``cfg_req``, then lowers it
     - lowers the acknowledge three ``clk`` edges after the request falls
   * - 5
     - takes no new request until the synchronized acknowledge is low again
     -

The request falls as soon as the acknowledge arrives, whatever ``cfg_req`` does, so the core
serves each request once. The core's read data register has no reset, and the acknowledge
synchronizer on the ``clk_cfg`` side has none either. After ``rst_cfg_n`` it shows at once an
acknowledge still high from before the reset, and step 1 waits for it to fall, so a new request
is never completed by it. A read takes about four ``clk_cfg`` cycles from ``cfg_req`` to
``cfg_ack``, and the return to idle as many again.

Resets
------

The reset pins reach only their synchronizers. Every output of the top is a register (the
dispatcher's credit register, the result merger's output register, the output registers of the
notice and ICMP mergers, and ``cfg_ack`` in the register port), and the synchronized reset clears
it, so no path runs from a reset pin to an output.

``rst_n`` passes an ``fte_reset_sync`` (two registers) on the core clock and a spine register,
which feeds one branch register and one leaf register per leaf. There are 18 leaves, so that none
drives more than about 200 reset inputs: one per slice (it also resets that slice's return
station), the dispatcher, one per dispatch station, each of the three mergers, the tick generator,
the register block, and two for its counters. A slice registers ``rst_n`` at its port, so its pin
takes the leaf's branch register, and the leaf register resets only the return station. The branch
register is free to stand along the way to its slice. Every leaf is five registers from the pin,
counting the slice's own, so every register of the core domain enters and leaves reset on the
sixth edge of ``clk`` after the pin changes, and nothing in flight on a link or in a station
survives. Until then the outputs may still offer transfers, which the interface page allows.

``rst_cfg_n`` passes its own ``fte_reset_sync`` on ``clk_cfg``, which resets the ``clk_cfg`` side
of the register port on the third edge of ``clk_cfg`` after the pin changes.

The minimum lengths follow from what each reset must clear:

``rst_n``, 16 cycles of ``clk``
   A core reset can cut an acknowledge short, after the ``clk_cfg`` side may have caught it.
   That side needs up to three ``clk_cfg`` cycles (12 ns, 13.2 cycles of ``clk``) to catch it
   and lower its request. The core's request synchronizer is held cleared for as long as the
   reset lasts inside the core, which is as long as the pin is low, so it samples the request
   again only after that, and a request that was completed is never served again. One cycle for
   sampling the pin gives 15 cycles, and 16 keeps one in hand. Every stage of the pipeline needs
   only one cycle, since all leaves are reset together.
``rst_cfg_n``, 4 cycles of ``clk_cfg``
   The reset lowers the request toward the core. The core lowers its acknowledge within four
   ``clk`` cycles, inside one ``clk_cfg`` cycle, and the acknowledge synchronizer shows it low
   two ``clk_cfg`` edges later. After 4 cycles the stale acknowledge is gone, so a request raised
   in the first cycle after the reset is served without waiting. The wait in step 1 covers a
   shorter reset as well.

A register request that is pending during ``rst_n`` waits in the core's request synchronizer
and is served after the leaves are released.

Clocks and scan
---------------

Two ``fte_clock_mux`` instances select ``clk_scan`` for the core domain and for the
``clk_cfg`` domain while ``test_mode`` is 1. The slices' ``clk`` pins take the muxed core clock.
With ``test_mode`` at 1 both reset synchronizers and every reset leaf are held released.
``scan_en`` goes to every slice and to the test enable of every clock gate. In the RTL each
``scan_in[i]`` passes through the four scan ports of slice *i* to ``scan_out[i]``, the slice
joins its ``scan_in`` to its ``scan_out``, and the flow stitches the chains. In the netlist
``scan_out[i]`` is the last flip-flop of chain *i*. On the chain that ends in the register port
that flip-flop holds write data on ``clk_cfg``, so ``scan_out`` changes in function mode at every
register access.

The storage registers use ``fte_clock_gate`` instead of load multiplexers: one gate per entry
of the dispatch queue and of each credit FIFO, one per half for the dispatch register, one for
each dispatch station's word, one for the register block's captured request, one for each merger
register, and one each for the skid and output registers of the notice and ICMP mergers.

Size
----

Yosys (``read_slang``, the slow corner's LVT and RVT cells, the flow's list of cells not to use,
slices as black boxes) gave 24,115 cells with 64 wheel slots and the 2-bit generation, of which
7,641 are flip-flops and 109 clock gates. Every flip-flop maps to a ``DFFHQNx1`` with an inverted
output, which adds about one inverter for each plain register bit (3,597 in all), and abc adds
1,487 buffers. Most of the rest is storage and its read multiplexers, so the top stays well above
the 15,000 cells that the plan expected. The cell counts of the units below come from a run that
keeps the hierarchy (25,253 cells in all), also with 64 wheel slots and the 2-bit generation. The
widths in the table are those of the present RTL, with 32 slots and the 4-bit generation. Against
that run the descriptor word is one bit narrower, the result two bits wider and the notice one bit
wider, and the ICMP request is unchanged.

.. list-table::
   :header-rows: 1

   * - Unit
     - Storage
     - Cells
   * - ICMP merger
     - 8 x 3 x 71 bits, merger, skid and output registers of 74 bits
     - 5,740
   * - dispatcher
     - 16 x 79-bit queue, input register, two 76-bit dispatch words, credit counts
     - 5,620
   * - result merger
     - 8 x 4 x 34 bits, merger and output registers
     - 4,440
   * - notice merger
     - 8 x 3 x 36 bits (with tags), merger, skid and output registers of 36 bits
     - 3,240
   * - register block
     - 10 counters, settings, captured request, event stages
     - 2,980
   * - return stations
     - 6 x 138 bits and their valids and credits
     - 1,750
   * - dispatch stations
     - 2 x 76 bits, 8 ticks, 2 x 22 bits of settings
     - 720
   * - tick generator, register port, resets
     -
     - 760

Placed timing
-------------

The flow (``make top-synth top-place``) places the top on the slices' placed views and reports
the slow corner with ideal clocks and 5% derates, without timing repair. The table compares the
two runs of *Top placed with the slices' placed views*, which placed the top on the 64-slot slice
(161.19 x 107.46 um) in a die of 682.992 x 341.550 um. Both runs predate the slices' own reset
register, so the slices' ``rst_n`` path now starts at the leaf's branch register and has one
register less along the way to the far slices.

.. list-table::
   :header-rows: 1

   * - Paths
     - First run (ps)
     - Second run (ps)
   * - ``rst_cfg_n`` to ``cfg_ack``
     - -1,606
     - no path
   * - ``rst_n`` to ``desc_credit``, ``evict_valid``, ``res_valid``, ``icmp_valid``
     - -306 to -158
     - no path
   * - reset leaf to the counters
     - -131
     - +565 (worst in the register block)
   * - reset leaves to the slices' ``rst_n``
     - -83
     - +283
   * - dispatch bus at the slices
     - -101
     - +80
   * - ICMP drops to their counter
     - -58
     - +565 (worst in the register block)
   * - unconstrained endpoints
     - 146
     - 0

Three groups of the top's own paths still failed in the second run. ``icmp_ready`` reached the
clock gates and valid flags of the ICMP output registers 71 to 92 ps late, and 17 bits of
``icmp_data`` missed their pins by up to 50 ps. The ICMP pins stand on the north edge, so every one
of these wires crosses a row of slices (107 um in that run) on M7, and ``icmp_ready`` sat at the
west end of the ICMP pins, 117 um west of the output registers, which the placer put under the
middle of the group. ``evict_data[19]`` missed by 12 ps because its output register, a
``SDFHx1``, drove both the pin and the scan chain without upsizing. The scan ports missed by up to
109 ps because the chains began and ended at flip-flops far from the south-edge scan pins. The
flow runs no timing repair before the clock tree, and sign-off of the make run of ``254db57``
reads all of these paths met.
