Leros-FTE interface
===================

This page specifies what is seen at the ports and registers of ``fte_top`` and ``fte_slice``:
the signals, the word formats, the result codes, the ordering rules where requests meet on one
train, set, source slot or register, and the resets. A bench that knows only this page and the
configuration registers can predict every outcome that is not marked here as free.

All ports of the core domain are sampled and driven on the rising edge of ``clk``. The register
port runs on ``clk_cfg``. Times below are in cycles of ``clk`` unless a clock is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous to every clock
   * - ``clk_cfg``
     - in
     - 1
     - north
     - register port clock, 4.0 ns, asynchronous to ``clk``
   * - ``rst_cfg_n``
     - in
     - 1
     - north
     - register port reset, active low, asynchronous to every clock
   * - ``clk_scan``
     - in
     - 1
     - south
     - scan shift clock, 10 ns
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 selects ``clk_scan`` for both domains and holds both resets released; 0 in function
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains
   * - ``desc_valid``
     - in
     - 1
     - west
     - a descriptor is on ``desc_data`` in this cycle
   * - ``desc_data``
     - in
     - 128
     - west
     - descriptor
   * - ``desc_credit``
     - out
     - 1
     - west
     - one pulse returns one descriptor credit to the parser
   * - ``res_valid``
     - out
     - 1
     - east
     - a result is on ``res_data``; there is no back-pressure
   * - ``res_data``
     - out
     - 48
     - east
     - result word
   * - ``evict_valid``, ``evict_data``
     - out
     - 1, 64
     - east
     - eviction notice to the buffer manager
   * - ``evict_ready``
     - in
     - 1
     - east
     - the buffer manager takes the notice in a cycle with ``evict_valid`` and ``evict_ready`` high
   * - ``icmp_valid``, ``icmp_data``
     - out
     - 1, 96
     - north
     - ICMP time-exceeded request to the exception queue
   * - ``icmp_ready``
     - in
     - 1
     - north
     - the exception queue takes the request in a cycle with ``icmp_valid`` and ``icmp_ready`` high
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - north
     - register request (``clk_cfg``)
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - north
     - register acknowledge and read data (``clk_cfg``)

Eviction notices and ICMP requests follow the usual valid/ready rule: once ``evict_valid`` (or
``icmp_valid``) is high it stays high, with ``evict_data`` (or ``icmp_data``) unchanged, until the
cycle in which ready is high.

Descriptors and credits
-----------------------

.. list-table:: Descriptor word ``desc_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - key digest
   * - 95:64
     - source digest
   * - 96
     - first fragment (fragment offset 0)
   * - 97
     - last fragment (more-fragments flag clear)
   * - 111:98
     - length in bytes
   * - 127:112
     - buffer handle

The parser holds a credit count that ``rst_n`` clears together with the engine. It may send one
descriptor for each ``desc_credit`` pulse that it has received, at most one a cycle. After
``rst_n`` ends and every slice has cleared its tables, the top returns 16 credits, one a cycle,
and afterwards one credit for each descriptor that leaves its dispatch queue. A descriptor sent without a credit is a protocol
error, and its outcome is undefined.

The top steers each descriptor to slice ``source[2:0] ^ source[31:29]`` (source digest bits), so
every train of a source lives in one slice. Inside the slice, the source slot is
``source[10:3]``. Two source digests that share slice and source slot share one count, one quota
and one age list. The slice neither stores nor compares any other source bits.

Trains and indexing
-------------------

A slice holds 1,024 trains, four ways of 256 sets. Each way indexes its set with its own hash of
the key digest (skewed indexing), so a key has one candidate position in each way:

.. list-table::
   :header-rows: 1

   * - Way
     - Set index
   * - 0
     - ``key[7:0] ^ key[15:8]``
   * - 1
     - ``key[7:0] ^ key[23:16]``
   * - 2
     - ``key[7:0] ^ key[31:24]``
   * - 3
     - ``key[7:0] ^ key[39:32]``

The slice has 32 wheel slots (``WHEEL_SLOTS``), so the arrival tick takes 7 bits and the partial
tag is ``key[49:8]`` (42 bits). Together with the set index it fixes ``key[49:0]``, so two keys
that differ only in ``key[63:50]`` share a train (a false merge).
A train is named by its slice, its index (way in bits 9:8, set in bits 7:0) and its generation.
The generation is a 4-bit count kept with each position: it is not changed by a removal and
advances by one (modulo 16) when a train is created at that position. After ``rst_n`` every
generation is 0, so the first train created at a position has generation 1.

The generation is wide enough that a notice can never name a later train of its position. Between
the removal in the slice and the ``evict_*`` pins, the notices of one slice wait in three places:
the slice's notice queue with the removals in flight (6, since a removal starts only while the
queued and pending notices leave room for its own), the way to the eviction merger, which the
merger's 3 credits bound (the slice's port register, the stations and the merger's per-slice
FIFO), and the merger's output queue (3). So at most 12 notices of one slice wait at any time. For
a later train to get the generation of a waiting notice, its position must see 16 more creates,
and every one of them but the last needs a removal first, so 15 notices would wait behind the
first one, 16 in all. A deeper queue on this path needs a wider generation.

Insert outcome
--------------

Each descriptor gives exactly one result. The slice decides it in this order:

1. If a valid train at one of the four candidate positions has the descriptor's tag, the
   descriptor updates that train: its first and last flags are ORed into the train, and the
   result is ``UPDATED``.
2. Otherwise, if all four candidate positions hold valid trains, the result is
   ``REFUSED_SET_FULL``. Nothing is evicted for it. A position whose train is being removed
   counts as taken until the removal has finished, which is the list unit's unlink of the train.
   The unlink ends within 24 cycles of the removal's decision (the list unit's search in
   progress, up to three unlinks ahead of it, and a re-read for a link write in flight), the
   notice needs at least 6 cycles from that decision to the pins, and a descriptor is looked up 5
   cycles after it enters the top. A position is therefore free again for every descriptor that
   enters the top 14 cycles or more after its train's notice left the top.
3. Otherwise, if the source slot holds ``quota`` trains or more, the slot's oldest train is
   evicted (reason quota). If the slot still holds ``quota`` trains or more, the result is
   ``REFUSED_QUOTA``. Otherwise the train is created.
4. Otherwise, if the slice holds ``full_limit`` trains or more, one train is evicted (reason full
   limit): the source slot's oldest train if the slot holds any, else the slice's oldest train.
   The train is then created.
5. A created train takes the lowest-numbered way of the four candidates that was free before its
   own eviction; a position that its own eviction frees does not count. Its arrival tick
   is the slice's live tick, and it joins the tail of its source slot's age list. The result is
   ``CREATED``.

A create evicts at most one train. Limits are compared with greater-or-equal, so a lowered quota
is reached by attrition: each create of a source slot over its quota evicts one train and is
refused until the count is below the quota. The slice's oldest train is the valid train with the
greatest age; it is always the head of its own source slot's age list.

.. list-table:: Result word ``res_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - buffer handle of the descriptor (the result tag)
   * - 25:16
     - train index (way 25:24, set 23:16); 0 for a refusal
   * - 28:26
     - slice
   * - 32:29
     - train generation; 0 for a refusal
   * - 35:33
     - result code
   * - 36
     - the train's first flag after this insert; 0 for a refusal
   * - 37
     - the train's last flag after this insert; 0 for a refusal
   * - 47:38
     - 0

.. list-table:: Result codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``CREATED``
     - a new train was created; index and generation name it
   * - 1
     - ``UPDATED``
     - the descriptor joined the named train
   * - 2
     - ``REFUSED_SET_FULL``
     - no candidate position was free
   * - 3
     - ``REFUSED_QUOTA``
     - the source slot is still at its quota after its eviction

Codes 4 to 7 are never sent.

Latency
-------

An insert is without contention when its slice has taken no descriptor in the three cycles before
it and has no removal or eviction under way, and no other slice's result reaches the result merger in the same cycle. Without contention an insert's
result appears at ``res_valid`` 11 cycles after its descriptor:
if the top samples ``desc_valid`` on edge *n*, the bench samples ``res_valid`` high on edge
*n* + 11, for every slice. The bound is 12. Every slice sees the same number of registers, so
uncontended results leave in descriptor order. Under contention results of different slices can
be delayed and reordered, and the handle matches a result to its descriptor. Results of one slice
always leave in the order of that slice's descriptors. A slice fed at its full rate, one
descriptor every two cycles, falls behind by every cycle in which it held an insert back (for
list unit work, or for a request for its oldest train) and does not catch up while the feed
lasts.

Timeout and the timer wheel
---------------------------

The tick generator counts ``clk`` cycles and gives a tick every ``tick_period`` cycles while
``CONTROL.tick_enable`` is set. The timeout is ``WHEEL_SLOTS`` tick periods. A slice
counts ticks modulo 4 x ``WHEEL_SLOTS`` (its live tick). After ``rst_n`` every slice's live
tick is 0. A train created while the live tick is *t* has arrival tick *t* and sits in wheel
slot *t* mod ``WHEEL_SLOTS``. At live tick *T* the sweep works on slot (*T* - 1) mod
``WHEEL_SLOTS`` and evicts its oldest trains while their age (*T* minus the arrival tick, modulo
4 x ``WHEEL_SLOTS``) is more than ``WHEEL_SLOTS``. A train
therefore leaves between one timeout and one timeout plus one tick period after it was created,
plus the time the sweep takes to reach it.

For a bench: a timeout notice never leaves the top sooner than ``WHEEL_SLOTS * tick_period``
cycles after the descriptor that created its train entered the top. It leaves within
``(WHEEL_SLOTS + 1) * tick_period + 256`` cycles while ``evict_ready`` is high and trains fall due
no faster than they can leave: at most 16 trains of the engine in one tick, whichever slices hold
them, and at most ``tick_period`` / 6 of them in one slice (16 trains of one slice need a
``tick_period`` of 96). A slice that also takes the creates of those trains removed about one train
every five cycles in the bench, and the notice merger takes one notice a cycle for the engine.
Trains that fall due faster leave later, as the hold rules below allow.

If the sweep cannot finish a slot before the next tick (``evict_ready`` low, or many trains in one
slot), it keeps the number of due slots and catches up in order. When it is a full lap behind,
the live tick does not advance: one further tick is held back and applied when the sweep
finishes a slot, and any tick beyond that is dropped. A create while a tick is held back drops
that tick too, since the new train's arrival tick is the live tick. Trains can then leave late,
never early and never out of order within a source slot. The smallest ``tick_period`` is 16
cycles, and a smaller value written to ``TICK_PERIOD`` acts as 16.

Evictions and ICMP requests
---------------------------

Every train leaves exactly once, by timeout, quota or full limit, and each removal sends exactly
one eviction notice. Notices are never dropped: with ``evict_ready`` low the slices' queues fill,
the sweep stops, and while a slice's notice queue is full the slice takes no further descriptors.
A quota or full-limit eviction whose victim is already leaving by timeout is satisfied by that
removal: the train leaves once, with reason timeout, and the source slot's count falls by one. An insert whose lookup comes after a
removal of its train has started treats the train as absent. A position is not reused until the
removal that freed it has finished.

.. list-table:: Eviction notice ``evict_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - train index
   * - 12:10
     - slice
   * - 16:13
     - generation
   * - 18:17
     - reason: 0 timeout, 1 quota, 2 full limit
   * - 19
     - the train's first flag
   * - 20
     - the train's last flag
   * - 28:21
     - source slot
   * - 35:29
     - arrival tick
   * - 63:36
     - 0

A timeout eviction of a train whose first flag is set also requests an ICMP time-exceeded
message (type 11, code 1). Each slice queues these requests; when its queue is full a request is
dropped and counted in ``ICMP_DROP_COUNT``. Quota and full-limit evictions send no ICMP request.

.. list-table:: ICMP request ``icmp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ICMP type, 11
   * - 15:8
     - ICMP code, 1
   * - 25:16
     - train index
   * - 28:26
     - slice
   * - 32:29
     - generation
   * - 40:33
     - source slot
   * - 47:41
     - arrival tick
   * - 89:48
     - partial tag, ``key[49:8]``
   * - 95:90
     - 0

Ordering where requests meet
----------------------------

Same key
   Inserts of one key take effect in descriptor order, however closely they follow each other: a
   fragment sees every earlier fragment of its key (its flags, its train), including one whose
   context write is still waiting for its bank.
Same set or way index
   Two creates whose candidate positions overlap never take the same position. The later one sees
   the earlier one's position as taken.
Same source slot
   Counts and age lists change in descriptor order. Two creates of one slot at its quota evict two
   different trains, the oldest and then the next oldest.
Insert against sweep and eviction
   An insert that looks up a train before its removal starts updates it, and its result leaves
   the top before the removal's notice. An insert that looks up after the removal starts sees no
   train. A timeout removal starts when the sweep reaches the train. A quota or full-limit
   eviction is asked for by the create that needs it, but its removal starts only when the slice
   serves that request, after every earlier eviction of the same source slot has been unlinked.
   Updates go on at the insert rate in the meantime, so the removal can start several descriptors
   after the create. With ``evict_ready`` high the removal starts within 150 cycles after the
   create's result leaves the top. At most four eviction requests are ahead of it in the list
   unit, and at worst each one waits for the one before it to be unlinked, taking 35 cycles: its
   decision (6, with a search), its issue into the pipeline (2), its removal (3) and its unlink
   (24). A request for the slice's oldest train is the exception to the updates going on, because
   its victim's source slot is known only once the removal has read the train: from the create
   until then, the slice takes no descriptor. A descriptor that it had already issued behind the
   create is taken back and issued again once the request is closed. No other insert waits, so
   at the full limit updates and creates that ask for no victim still go at one insert every two
   cycles. The source slot's count and age list and the slice's count still
   change at the create, in descriptor order (Same source slot), so a train that later fragments
   can still join no longer counts toward the quota or the full limit.

   Within these rules the cycle in which a removal starts is free, and with it whether a
   descriptor that meets the removal joins the train. What a buffer manager can rely on is the
   notice. A descriptor that enters the top in a later cycle than the one in which the train's
   eviction notice left the top sees no train, and the result of every descriptor that joined the
   train leaves the top before the notice (Result against notice). For example, with quota 1 a
   create of a slot asks for the eviction of the slot's train A. A fragment of A sent a few
   descriptors after the create may still join A, with its result ahead of A's notice, or may
   create a new train of its key.
Result against notice
   An eviction notice leaves the top only after every result of its slice that left the slice
   before it. A buffer manager that frees a train's buffers on its notice therefore has already
   seen every result that added a buffer to the train.
Notices and ICMP requests between slices
   The mergers serve the slices round robin. The order between slices is free.
Register writes against traffic
   ``TICK_PERIOD``, ``QUOTA``, ``FULL_LIMIT`` and ``CONTROL`` apply to descriptors that enter the
   top 16 cycles or more after ``cfg_ack`` rises for the write. For earlier descriptors the old or
   the new value may apply.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``. The host drives ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, and holds all four until ``cfg_ack`` is
high. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high. The host then lowers
``cfg_req`` and starts no new request until ``cfg_ack`` is low. The registers live in the core
domain, so each access takes a few cycles of both clocks. Addresses are byte addresses of 32-bit
registers, and ``cfg_addr[1:0]`` is ignored. A read of an unlisted address returns 0, and a write
to it or to a read-only register is acknowledged and has no effect. ``clk_cfg`` may stop low
between transfers, with ``cfg_req`` and ``cfg_ack`` low.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x46540001
     - block identifier
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``tick_enable``; other bits read 0
   * - 0x0008
     - ``TICK_PERIOD``
     - RW
     - 4096
     - cycles of ``clk`` per tick; values below 16 read back as 16
   * - 0x000C
     - ``QUOTA``
     - RW
     - 32
     - trains per source slot, bits 10:0; 0 reads back as 1, values over 1024 as 1024
   * - 0x0010
     - ``FULL_LIMIT``
     - RW
     - 512
     - trains per slice at which a create evicts, bits 10:0; 0 reads back as 1, values over 1024
       as 1024
   * - 0x0014
     - ``STATUS``
     - RO
     - 0
     - bit 0: every slice has cleared its tables since the last ``rst_n``
   * - 0x0020
     - ``DESC_COUNT``
     - RO
     - 0
     - descriptors accepted
   * - 0x0024
     - ``CREATE_COUNT``
     - RO
     - 0
     - results ``CREATED``
   * - 0x0028
     - ``UPDATE_COUNT``
     - RO
     - 0
     - results ``UPDATED``
   * - 0x002C
     - ``REFUSE_SET_COUNT``
     - RO
     - 0
     - results ``REFUSED_SET_FULL``
   * - 0x0030
     - ``REFUSE_QUOTA_COUNT``
     - RO
     - 0
     - results ``REFUSED_QUOTA``
   * - 0x0034
     - ``EVICT_TIMEOUT_COUNT``
     - RO
     - 0
     - notices with reason timeout
   * - 0x0038
     - ``EVICT_QUOTA_COUNT``
     - RO
     - 0
     - notices with reason quota
   * - 0x003C
     - ``EVICT_FULL_COUNT``
     - RO
     - 0
     - notices with reason full limit
   * - 0x0040
     - ``ICMP_COUNT``
     - RO
     - 0
     - ICMP requests sent
   * - 0x0044
     - ``ICMP_DROP_COUNT``
     - RO
     - 0
     - ICMP requests dropped in the slices

Counters count events as they leave the top (results, notices and requests) or as they are
accepted (descriptors), wrap at 2\ :sup:`32`, and are cleared by ``rst_n`` only. Every register
access is free of side effects, so an access served twice has the outcome of one.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside the top, so each clock must
run while its reset is asserted. ``rst_n`` must stay low for at least 16 cycles of ``clk``, and
``rst_cfg_n`` for at least 4 cycles of ``clk_cfg``. Both may be asserted together, in either
order, or alone.

A reset reaches the logic through its synchronizer and the reset distribution, so it acts a few
cycles after the pin changes. The core domain is in reset from the sixth edge of ``clk`` after
``rst_n`` falls until the sixth edge after it rises, and the ``clk_cfg`` side of the register port
from the third edge of ``clk_cfg`` after ``rst_cfg_n`` falls until the third edge after it rises.
The rules below that speak of a reset being asserted mean these intervals. The pins never reach
an output without a register in between.

``rst_n`` alone
   Resets the core domain: the dispatcher and its credit pool, the tick generator, the
   registers (to the reset values above), the counters, the mergers and every slice. The parser
   must clear its credit count with it. No descriptor credit, result, notice or ICMP request is
   sent while it is asserted, and notices or requests that were waiting are discarded. After it
   ends, each slice clears its context valid bits and its source table in 256 cycles; the first
   ``desc_credit`` appears within 300 cycles and ``STATUS`` bit 0 is then set. A register request
   that is pending during ``rst_n`` waits and is served after the reset ends. The core's read-data
   register is not cleared by ``rst_n``, and the ``clk_cfg`` side withdraws its request as soon as
   the core's acknowledge arrives, so a request is served once. If ``rst_n`` falls while an
   acknowledge is on its way, the request can be served again after the reset, and the host sees
   one acknowledge either way. A write whose acknowledge meets ``rst_n`` may end at its written
   value or at the reset value.
``rst_cfg_n`` alone
   Resets the ``clk_cfg`` side of the register port. ``cfg_ack`` is low while it is asserted and
   requests are ignored. A transfer that was under way is abandoned, and the host must start it
   again. After the reset ends, a request raised in the first cycle of ``clk_cfg`` is served. A
   request that is still high when the reset ends is served as a new one.
   Descriptors, results, notices and the tables are not affected.

Slice ports
-----------

Every slice has the same ports, whether its placement uses its feedthrough or not. Every port is
registered inside the slice. All links between the slices and the top are valid with credit
return: a sender sends only with a credit, and each credit pulse returns one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - north
     - clock, and the synchronous reset from the top's reset distribution
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - north
     - four scan chains
   * - ``slice_id[2:0]``
     - in
     - north
     - slice number, tied at the top, used in results and notices
   * - ``tick``
     - in
     - north
     - one-cycle pulse per tick, with the same delay to every slice
   * - ``ctl_quota[10:0]``, ``ctl_full_limit[10:0]``
     - in
     - north
     - settings from ``QUOTA`` and ``FULL_LIMIT``, after the read-back limits
   * - ``disp_valid``, ``disp_data[127:0]``, ``disp_credit``
     - in, in, out
     - north
     - descriptors from the top; the slice returns 8 credits after it has cleared its tables
   * - ``res_valid``, ``res_data[47:0]``, ``res_credit``
     - out, out, in
     - north
     - results, in the top-level format
   * - ``evict_valid``, ``evict_data[63:0]``, ``evict_credit``
     - out, out, in
     - north
     - eviction notices, in the top-level format
   * - ``icmp_valid``, ``icmp_data[95:0]``, ``icmp_credit``, ``icmp_drop``
     - out, out, in, out
     - north
     - ICMP requests, in the top-level format; ``icmp_drop`` pulses once for each dropped request
   * - ``ft_w_res_*``, ``ft_w_evict_*``, ``ft_w_icmp_*`` (with ``ft_w_icmp_drop``)
     - in, credits out
     - west
     - feedthrough input bundle
   * - ``ft_e_res_*``, ``ft_e_evict_*``, ``ft_e_icmp_*`` (with ``ft_e_icmp_drop``)
     - out, credits in
     - east
     - feedthrough output bundle

The feedthrough is one register stage for the whole bundle: ``ft_e_*`` is ``ft_w_*`` one cycle
later, and each ``ft_w_*_credit`` is its ``ft_e_*_credit`` one cycle later. Each stream's data
register loads only with its own valid. The top ties the inputs of an unused feedthrough low.

The top gives each slice 4 credits for its result stream and 3 for each of its notice and ICMP
streams after ``rst_n``, as one pulse a cycle in consecutive cycles on each credit input. A slice keeps its results in the order of its descriptors, and sends a notice only
after every result that it produced before the notice.
