Leros-FTE design review
=======================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. Findings 1 to 11 come from that review of the plan. Findings 12 to 16 come from a second
reading of the plan and the requirements, in which nothing was run. Every one of these sixteen
failing cases held for the plan as it then stood, and the fixes are the rules now stated in
*Leros-FTE interface* and *Leros-FTE plan*. Findings 17 to 24 are weaknesses found since then, in
the protocol models, the RTL and the bench.

Tests are named by the run and case of the top-level testbench (*Leros-FTE testbench*). All
twelve runs of ``make bench`` pass on the RTL at 32 wheel slots, with every case ``PASS``, and the
protocol models pass with the rules of the plan, as *Leros-FTE protocol models* records. A row
without a test says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - Two inserts to one set both read before either writes, so both take the same free way. One
       train is overwritten and its index joins the wheel twice, which makes the list loop. Two
       creates of one source at its quota both evict the same head, and a context write held back
       by the arbiter misses the third fragment of its key, which creates the key a second time.
     - high
     - Forwarding by position and by source slot over every operation in flight, a posted-write
       buffer that every lookup searches, and eviction requests that name the source slot, the
       evictor taking the slot's head when it serves them (plan, Slice operation; interface,
       Ordering where requests meet).
     - run ``hazards``, cases ``same_set_back_to_back``, ``same_source_at_quota_twice`` and
       ``three_fragments_sweep_slot``, and the pipeline model (*Leros-FTE protocol models*, section
       What the models found)
   * - 2
     - The link banks have no write mask. A create that quota-evicts a train from the middle of
       its wheel slot needs nine link accesses, and four banks give eight in two cycles.
     - high
     - None in the memories, which the requirements fix. The access table and budget are in the
       plan (Bank accesses), the throughput is claimed for the stated workload, and the
       create-and-evict rate is measured and listed as a limit of the memory set.
     - run ``workload``, cases ``workload_one_slice`` (``slice_insert_permille`` 500, target at
       least 500) and ``workload_create_evict`` (``slice_insert_worst_permille`` 151, reported)
   * - 3
     - With one set index for all ways, many sets are full long before 1,024 trains, and a new
       train in a full set can be neither created nor given room.
     - high
     - A full set refuses the train with ``REFUSED_SET_FULL``, each way has its own index hash, and
       the default full limit (512) lies below the knee of the refusal rate, which is tabled against
       occupancy (plan, Table capacity and false merges).
     - run ``hazards``, case ``full_set_refusal``, the refusal count that run ``workload`` prints,
       and the reference model's refusal table (*Leros-FTE protocol models*, section Reference
       model)
   * - 4
     - Sweeping the slot that creates append to evicts a train that arrived late in its tick up to
       one period early, and a compare the other way keeps it a lap too long. A 6-bit arrival tick
       cannot tell the laps apart.
     - medium
     - At tick *T* the sweep takes slot (*T* - 1) mod ``WHEEL_SLOTS`` and pops while the age is
       more than ``WHEEL_SLOTS``, with ticks counted modulo 4 x ``WHEEL_SLOTS`` (plan, Timer
       wheel).
     - run ``wheel``, case ``wheel_eviction_times``, and the bench's check of every timeout
       notice against its earliest time, at the 32 slots built. 64 and 96 slots are not covered.
   * - 5
     - A quota lowered from 8 to 4 leaves a source at 8 for good, since each create evicts one and
       adds one, and an equality compare never fires again. At the full limit a source with no
       trains has no oldest train to evict.
     - medium
     - Greater-or-equal compares, a create refused while its source slot is still at the quota
       after its eviction, and the slice's oldest train evicted for a slot that holds none
       (interface, Insert outcome).
     - run ``limits``, cases ``quota_lowered_mid_traffic`` and ``new_source_at_full_limit``
   * - 6
     - The host holds ``cfg_req`` high after a served write, and a core-only reset clears the
       core's acknowledge and synchronizer. The core serves the write again, and its late
       acknowledge completes the host's next read with wrong data.
     - medium
     - The ``clk_cfg`` side withdraws its request as soon as the acknowledge arrives, ``rst_n``
       does not clear the core's read-data register, and each reset's minimum length covers the
       round trip (interface, Resets).
     - run ``reset_core``, case ``core_reset_handshake_replay``, and run ``reset_transfer``, all
       four cases
   * - 7
     - With ``evict_ready`` low for several tick periods, or ticks faster than the sweep, a counter
       of waiting ticks wraps or saturates, and later trains leave late until reset.
     - medium
     - The wheel keeps the number of due slots with a full-lap flag, judges ages against the live
       tick, and ``TICK_PERIOD`` has a floor of 16 cycles (plan, Timer wheel; interface, Timeout
       and the timer wheel).
     - run ``wheel``, cases ``evict_ready_low_ticks`` and ``smallest_tick_period``
   * - 8
     - A feedthrough clock gate with its enable tied high passes no edge in OpenSTA, so the
       longest return route, slice 1 through slice 2, shows no slack in flat timing.
     - medium
     - No enable port. Each feedthrough stream's register is enabled by its own valid (plan,
       Clocks and modes).
     - run ``make flat-timing``: in the make run of ``254db57`` the feedthrough streams of slices 2
       and 6 are timed through their gated clocks on 141 pins a side (``u_slice_2/ft_e_res_valid``
       meets setup by 46.1 ps flat, ``u_slice_6/ft_w_evict_data[0]`` uses 299.7 ps of its 310 ps
       budget). The 74 untimed pins a side are bits that the top ties low at the west inputs
       and leaves unread at the east outputs (such as ``ft_w_evict_data[10:12]`` and ``[34:63]``).
   * - 9
     - A 16-bit buffer handle in the context word leaves a tag of about 30 bits, which gives a few
       false merges a second per engine at full rate.
     - medium
     - The context word holds no handle, notices name a train by slice, index and generation, and
       the tag is 44 bits at 32 wheel slots, with the false-merge rate derived in the plan (Table
       capacity and false merges). Since finding 17 the tag is 42 bits.
     - run ``hazards``, case ``shared_set_and_tag_bits``, and the reference model's false-merge
       check (*Leros-FTE protocol models*, section Reference model)
   * - 10
     - The source slot is a few digest bits with no stored tag, so a source at its quota can evict
       the oldest train of another source in its slot.
     - medium
     - None, because the memory has no room for a source tag. Count, quota and age list belong to
       the source slot, and the specification says so (interface, Descriptors and credits; plan,
       Per-source unit).
     - run ``hazards``, case ``two_sources_one_slot``
   * - 11
     - The kit's fakeram models write the OR of the old and the new word, so the clearing after
       reset and every pointer overwrite fail in simulation.
     - note
     - The wrappers' macros are simulated with models of our own, in which a write replaces the
       word.
     - run ``reset_core``, case ``clearing_after_reset``
   * - 12
     - An update of train X is displaced by the sweep's reserved read of X and waits in the
       posted-write buffer, which only lookups search. The sweep reads no first fragment and sends
       no ICMP request. If its clearing write lands first, the posted write then sets X valid
       again, in no list and never evicted.
     - high
     - Sweep and evictor reads search the posted-write buffer and the writes in flight, and a
       removal cancels any pending write to its train and takes its flags into the notice (plan,
       Slice operation).
     - run ``second_review``, case ``posted_write_sweep_slot``, and the pipeline model (*Leros-FTE
       protocol models*, section What the models found)
   * - 13
     - The live slot can hold the slice's oldest trains, its newest, or both. A search from the
       live slot can evict a current-lap train as its source's head while an older train of that
       source waits in the next slot, which cuts the source list. A search from the next slot
       fails while old trains remain in the live slot.
     - high
     - The wheel keeps the lap of each slot's head in flip-flops, fed by the successor's lap in
       each link word, and the search takes the slot with the most laps back and then the
       earliest last live tick (plan, The slice's oldest train).
     - run ``second_review``, case ``full_limit_previous_lap``, and the train model (*Leros-FTE
       protocol models*, section What the models found)
   * - 14
     - A result that adds buffer h to train X waits in the busy result merger, while X's eviction
       notice passes the idle eviction merger. The buffer manager frees X's buffers and then learns
       that h belonged to X, so h leaks.
     - high
     - The eviction merger holds each notice until every earlier result of its slice has left the
       top (plan, Top level; interface, Ordering where requests meet).
     - run ``second_review``, case ``notice_after_result_backlog``, and the train model (*Leros-FTE
       protocol models*, section What the models found)
   * - 15
     - Train A at index 37 is evicted and its notice waits for ``evict_ready``. Train B is then
       created at index 37, and no operation can give it a new generation or put one in its
       results. The buffer manager takes A's late notice for B and frees B's live buffers.
     - high
     - The generation moves into the context word, with bits taken from the tag (two at first,
       four since finding 17). A removal keeps it, a create advances it, and results and notices
       carry it (plan, Slice memories; interface, Trains and indexing).
     - run ``second_review``, case ``generation_reuse_delayed_notice``, and the train model
       (*Leros-FTE protocol models*, section What the models found)
   * - 16
     - ``evict_ready`` is low for more than a lap, and the number of due slots passes
       ``WHEEL_SLOTS``. When the sweep resumes it takes a current-lap train of the live slot while
       an older train of the same source is still its head, which corrupts the source list.
     - medium
     - A full lap behind, the live tick stops. One tick is held back and applied when the sweep
       finishes a slot, and later ticks are dropped, so trains leave late but never early or out of
       order (plan, Timer wheel).
     - run ``second_review``, case ``sweep_stalled_lap``, and the train model (*Leros-FTE protocol
       models*, section What the models found). In the last run the probe trains were created
       after the stall had ended, so the held live tick was not checked.
   * - 17
     - The generation has two bits. Train A at one position is evicted while ``evict_ready`` is
       low, and its notice waits in the slice. The position is reused four times before the notice
       leaves, so the fourth new train has A's generation again. Its result leaves the slice
       ahead of A's notice, and the buffer manager takes A's notice for the new train.
     - high
     - The generation has 4 bits, taken from the tag (42 bits now). At most 12 notices of one slice
       wait between its removal and the ``evict_*`` pins, and a wrap needs 16 of them (interface,
       Trains and indexing; plan, Slice memories and Table capacity and false merges, where false
       merges become four times as frequent).
     - run ``second_review``, case ``generation_wrap_waiting_notices``. It reuses one position
       with its notices waiting until the slice takes no more descriptors: 11 times, generations 2
       to 13. On the RTL of commit ``f304eff`` the same case reached a wrap after 4 reuses and
       failed: the notice of generation 2 at slice 4, index 60, came after the result of a new
       train of that name, and the buffer manager would have freed that train's buffers.
   * - 18
     - A full-limit create decided in the cycle after a sweep removal's decision does not yet see
       that removal in the slice count, so at the limit it evicts one train more than needed. The
       slice never goes over the limit.
     - low
     - Fixed in the RTL (commit ``f304eff``). The full-limit compare counts a sweep removal decided
       one cycle ahead as gone, unless it took over a waiting request, whose reservation had
       already left the count. The create now sees the same slice count as its source slot's
       count, which already left that removal out.
     - run ``hazards`` with ``+verilator+seed+4`` or ``+verilator+seed+5``: ``shared_sets_storm``
       failed in its last phase (quota 16, full limit 60) with a full-limit notice that the model
       did not expect, and passes after the fix
   * - 19
     - In the slice schedule of *Leros-FTE slice micro-architecture* before the fix, a quota
       request whose victim was removed by the sweep was dropped when served. It was counted twice
       while it waited, so a create in between skipped its eviction and the source slot ended one
       train over its quota. The protocol models showed it (``TAKEOVER_RULE``,
       ``TIMEOUT_TAKES_EVICTION``).
     - high
     - Fixed in the RTL. A sweep removal takes over the oldest waiting request for its train and
       counts once, and the train leaves with reason timeout (interface, Evictions and ICMP
       requests; slice micro-architecture, Evictions).
     - run ``hazards``, case ``sweep_takes_quota_request``, which passes. With the takeover
       switched off in the slice's list unit (the sweep's check tied low, a local change that was
       not kept), it fails with quota notices that no descriptor caused, and ``shared_sets_storm``
       fails with quota notices where timeout was due. The slice bench's directed ``window`` test
       (125 trials, 7 over the quota before the fix, none after) is not in the repository.
   * - 20
     - Under sustained quota evictions into one slice (a descriptor every one to three cycles), a
       fragment up to seven descriptors behind the create that evicts its train still joined that
       train. The interface page allows this only within "a few cycles", and the bench allows
       four.
     - medium
     - No change in the RTL, where the victim is still named only when the list unit decides its
       head request. *Leros-FTE interface* (Ordering where requests meet) now says that a quota or
       full-limit removal starts when the slice serves the request, after the earlier evictions of
       its source slot, which can be several descriptors after the create. The bound it gives is
       the notice. A descriptor that enters the top after the train's notice has left sees no
       train, and every result that joined the train leaves before the notice.
     - run ``hazards``, cases ``joins_behind_quota_evictions`` and ``shared_sets_storm_fast``.
       The bench fails a join by a descriptor that entered after the notice, and both cases pass,
       with joins up to 9 and 7 descriptors behind the create (13 at most with
       ``+verilator+seed+1`` to ``10``, as *Leros-FTE testbench* lists under Runs and figures)
   * - 21
     - One faster variant of ``shared_sets_storm`` gave ``REFUSED_QUOTA`` where the bench's model
       expected an update or a set-full refusal. The descriptor had entered before the write of
       ``QUOTA`` 2 started and waited in the slice's queue until the new value had arrived, which
       the interface allows (the old or the new value for every descriptor that enters before
       ``cfg_ack`` plus 16 cycles). The model took the old value for it.
     - low
     - Fixed in the bench: a descriptor may see a write that started after it entered.
     - run ``hazards`` with ``+verilator+seed+7``, ``8`` or ``10``, which failed in
       ``shared_sets_storm`` at its usual rate before the fix
   * - 22
     - The bench matched an ICMP request by slice, index and generation only. A train whose request
       was dropped stays in the model, and after four creates at its position a new train has its
       generation again, so the new train's request was taken as the old one's and failed on tag
       and arrival tick.
     - low
     - Fixed in the bench: a request is matched to the oldest train that agrees in index,
       generation, slot, tag and, once its notice is known, arrival tick.
     - run ``second_review``, case ``icmp_drop_generation_reuse``
   * - 23
     - At the full limit a create from an empty source slot asks for the slice's oldest train, whose
       source slot is known only once its removal reads it. A create of that slot decided in
       between still counted the victim: with quota 1 it asked for its own slot's head instead of
       the slice's oldest train, the request found the slot empty and was dropped, and the slice
       ended one train over its full limit each time (22 trains at a full limit of 10 after twelve
       rounds).
     - high
     - Fixed in the RTL (commit ``716da1d``). The slice takes no descriptor while a request for its
       oldest train is open. The insert issued behind the create before the request opened is taken
       back in A and issued again from a replay register once the request is closed (commit
       ``6d14761``; interface, Ordering where requests meet).
     - run ``limits``, cases ``full_limit_victim_slot_reused`` and
       ``full_limit_victim_slot_reused_limit_2``, which failed on the RTL of ``e3ee9e9`` (slice 5
       held 11 trains in every round, C1 was never evicted in slice 3) and pass after the fix
   * - 24
     - While the sweep is a full lap behind, a tick is held back. A create in that window took the
       live tick as its arrival although the held tick had come before it, so the train fell due a
       tick early once the tick was applied (4,052 to 4,091 cycles after its descriptor, against
       the 4,096 of the interface).
     - high
     - Fixed in the RTL (commit ``716da1d``). A create drops a held tick, so the trains in the table
       leave a tick late instead (interface, Timeout and the timer wheel).
     - run ``wheel``, case ``create_while_tick_held``, with the bench's timeout bound on every
       notice; it failed on the RTL of ``e3ee9e9`` and passes after the fix
