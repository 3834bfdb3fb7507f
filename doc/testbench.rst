Leros-FTE testbench
===================

The top-level testbench ``fte_tb`` drives ``fte_top`` only at its ports and checks every result,
eviction notice and ICMP request against a model of the eight slices' tables that it keeps
itself. It is written from the interface specification (Leros-FTE interface) and knows nothing
of the RTL inside. The same binary serves every run, and the run is chosen with ``+test=NAME``.
Each run prints ``CASE <name> PASS`` or ``CASE <name> FAIL <reason>`` for its cases, then
``BENCH PASS`` as its last line only when every case passed and no check failed anywhere.

Build and runs
--------------

The bench is built by Verilator (``--binary --timing``) from ``tb/fte_tb_pkg.sv`` and
``tb/fte_tb.sv`` on top of the RTL, with ``rtl/fte_pkg.sv`` first, the other ``rtl/*.sv`` and the
macro models in ``rtl/models/``. ``tb/ICGx1_ASAP7_75t_R.sv`` (a latch clock gate) and
``tb/DFFHQNx1_ASAP7_75t_R.sv`` model the two kit cells that the RTL instantiates for our own runs,
so the sign-off's bench list must leave them out (the sign-off supplies kit cells itself). The
twelve runs take about 38 s together on the current RTL (30 to 32 s in the sign-off's bench check), and
the build about 100 s. The sign-off takes its runs from the ``plusargs`` lists of the two design
files, which hold the same twelve runs as ``SIM_TESTS`` in ``mk/sim.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make bench``
     - builds in ``build/sim/`` and runs all twelve runs, printing the last line of each
   * - ``make bench-run TEST=wheel``
     - one run, with its full output
   * - ``make xcheck``
     - the four-state check in Icarus (below)

Every run is given ``+period_ns=0.909`` last, as the sign-off does. The register port runs on
``clk_cfg`` at 4.0 ns and ``clk_scan`` toggles at 10 ns. ``+trace`` prints every result, notice,
ICMP request and register access, which is how a failure is followed up, and
``+trace_handle=HHHH`` adds the table state that the bench saw for one descriptor.

The model
---------

The bench keeps, for each slice, the trains it has seen created (index, generation, key, source
slot, flags, the cycle its descriptor entered), each position's last generation, the age list of
each source slot and the slice's list in creation order. Each result is matched to the oldest
outstanding descriptor of its slice by handle, and then judged against the table as it can have
been at that descriptor's lookup.

That table is not always known exactly. A train whose timeout has come may or may not have been
removed when a lookup ran, and a removed train's position may or may not be free yet. The bench
therefore marks such trains as undecided and tries every combination of them (and both values of
a register written less than 16 cycles before the descriptor entered, or whose write started after
it entered, since a descriptor can wait in its slice's queue while the new value arrives). A result passes when at least one combination
gives exactly the reported code, index, generation and flags. What all passing combinations agree
on is then taken as fact, for example that a train's removal had started. When the combinations
name different quota or full-limit victims, all of them are accepted as possible, with either
reason, until their notices arrive.

Because a slice's sweep removes its trains in creation order, and so does the full limit when it
takes the slice's oldest train, the undecided trains of a slice count as one group, of which only
an oldest part can be gone. This keeps the number of combinations small even when the sweep is
far behind. A result that would need more than 40,000 combinations is reported with a ``NOTE``
and not judged. Only ``limits`` does this on the current RTL, in ``full_limit_create_rate``, whose
bound is lowered to 1,000 combinations to keep the run short (about 320 results not judged).

The following checks hold for every run.

* Every descriptor gets exactly one result, with its handle, from the slice that
  ``source[2:0] ^ source[31:29]`` selects, in that slice's descriptor order.
* Codes, indexes, generations and flags follow the insert rules: hit on ``key[49:0]`` at a
  candidate position, set-full refusal without eviction, quota with greater-or-equal and
  attrition, full limit with the source's or the slice's oldest, lowest free way, a generation
  one above the position's last.
* A notice names a train that exists and has not left, with its slot, flags and a reason that the
  model allows. Every created train leaves exactly once by the end of the run.
* A timeout notice leaves no sooner than ``WHEEL_SLOTS * tick_period`` cycles (32 slots) after the
  creating descriptor entered (the smallest period in force during the train's life), never
  ahead of an older train of its source slot, and with an arrival tick that agrees with the
  slice's tick count.
* An UPDATED result never leaves after its train's notice, even in the same cycle.
* A train whose quota or full-limit eviction a create has asked for can still be joined by any
  later descriptor of its slice that entered the top before the train's notice left it, however
  far behind the create the removal starts. Once one lookup has found such a train gone, every
  later lookup must find it gone too. A descriptor of the train's key that entered the top in a
  later cycle than the notice and still gets UPDATED with the train's index and generation fails
  with its own message, ``joined the train N cycles after its notice``. The flags of a fragment
  that did not join a train must not show in the train's notice. Counts and victims always follow
  descriptor order.
* ICMP requests come only for timeout evictions of trains with the first flag, with type 11, code
  1, slot, arrival tick and tag ``key[49:8]``, and requests plus ``ICMP_DROP_COUNT`` equal the
  number of such evictions. A request is matched to the oldest train that agrees with it in index,
  generation, slot, tag and, once the train's notice is known, arrival tick. A train whose request
  was dropped keeps its index and generation in the model, and a later train at its position can
  have the same generation again.
* The bench also plays the buffer manager, which knows a train by its slice, index and generation
  from the CREATED result and frees the train's buffers on a notice with that name. A notice that
  removes one train while the name belongs to a later train that has not left yet is an error.
* ``evict_valid`` and ``icmp_valid`` stay high with unchanged data until ready.
* ``res_data`` keeps its value in every cycle with ``res_valid`` low while ``rst_n`` is high.
* No ``desc_credit``, result, notice or ICMP request while the core domain is in reset, which is
  from the sixth ``clk`` edge after ``rst_n`` falls to the sixth edge after it rises. The first
  credit comes within 300 cycles after that, 16 credits in all, and the parser holds 16 whenever
  the engine is idle. No ``cfg_ack`` while the ``clk_cfg`` side is in reset (third ``clk_cfg``
  edge after ``rst_cfg_n`` falls to the third after it rises), and none without ``cfg_req``
  outside a reset. The bench's model is cleared when the core domain enters reset, and outputs
  in the edges before that are judged as usual.
* The counters read back the numbers of descriptors, results, notices and ICMP requests that the
  bench saw since the last ``rst_n``.

The parser sends only with a credit, at most one descriptor a cycle, sends nothing while
``rst_n`` is low, and clears its credit count when the core domain enters reset. Nothing is judged
before the first reset has acted, because the design starts from unknown values.

Decisions where the specification is silent
-------------------------------------------

* A position is taken as free for a descriptor that enters the top more than 64 cycles after the
  notice of the removal that freed it. Before that it may be free or not, because the notice can
  leave before the removal has finished (the interface ties the end of a removal to nothing that
  the ports show). A lookup that finds the position free settles it for later lookups. For
  example, in ``sweep_stalled_lap_slice_0`` with ``+verilator+seed+9`` a create enters one cycle
  after such a notice, just after the stall, and still finds the position taken.
* The slice's oldest train, when several have the same arrival tick, may be any of them that
  heads its own source slot's list. The model accepts each of them, while the directed cases
  ``full_limit_each_slice``, ``full_limit_under_sweep`` and ``full_limit_victim_slot_reused``
  expect the trains of one arrival tick to go in creation order.
* A quota or full-limit notice may leave before the result of the descriptor that caused it,
  because that result has not left the slice yet.
* "Only after" is strict: a result that names a train must leave in an earlier cycle than the
  train's notice, not in the same one.
* ``TICK_PERIOD`` keeps all 32 bits, since the register table names no field.
* ``res_data`` holds the last result's word between results, as ``evict_data`` and ``icmp_data``
  do while they wait. The specification gives no value for it there, and we check the hold
  because it is what a registered output does.
* Round robin between two slices means that, while both have a notice waiting at the merger,
  neither is served twice in a row.
* A register write that is pending while ``rst_n`` is low is served after the reset and keeps its
  value. A write whose acknowledge the host has seen before ``rst_n`` is never served again, so
  the register reads its reset value afterwards.

Runs and figures
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - three phases: every descriptor creating a train and evicting one in slice 6 (quota 1,
       source slots in a shuffled order, ``TICK_PERIOD`` 256 so that every victim is still
       there), then with ``TICK_PERIOD`` 32, so that trains time out throughout, hashed keys and
       sources over all slices, then every descriptor at slice 1. Trains have two to four
       fragments, interleaved, some in reverse order.
   * - ``latency``
     - one create and one update to each slice with nothing else in flight
   * - ``hazards``, ``wheel``, ``limits``, ``second_review``, ``backpressure``, ``registers``
     - directed cases (table below)
   * - ``reset_core``, ``reset_cfg``, ``reset_transfer``, ``reset_random``
     - the reset cases

A figure counts results per 1000 cycles, rounded down, over a window of 3,000 cycles that starts
after the phase has run for at least 400 cycles (1,000 in the create and evict phase, whose first
256 creates fill the source slots). That phase also fails unless at least 80 % of its results in
the window are creates (the rest are set-full refusals, since a position stays taken until its
removal has finished) and at least 90 % of the creates evicted a train.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run and phase
     - Target
   * - ``top_desc_permille``
     - workload, all slices
     - at least 1000
   * - ``slice_insert_permille``
     - workload, one slice
     - at least 500
   * - ``slice_insert_worst_permille``
     - workload, create and evict
     - reported
   * - ``insert_latency_cycles``
     - latency, the largest over the eight slices, from the edge that samples ``desc_valid`` to
       the edge that samples ``res_valid`` high
     - at most 12 (the run fails above)

The cases ``joins_behind_quota_evictions`` and ``shared_sets_storm_fast`` of run ``hazards`` also
note how far behind the evicting create a descriptor still joined the evicted train, counted in
descriptors of that slice and in cycles between the two descriptors entering the top. The
interface gives no such bound (only the one at the train's notice), so these figures are
measurements and no target. On the RTL at commit ``e3ee9e9`` they were:

.. list-table::
   :header-rows: 1

   * - Case and pass
     - Default seed
     - Largest with ``+verilator+seed+1`` to ``+verilator+seed+10``
   * - ``joins_behind_quota_evictions``, tick period 4096
     - 9 descriptors, 67 cycles
     - 13 descriptors (seed 4), 76 cycles (seed 8)
   * - ``joins_behind_quota_evictions``, tick period 16
     - 8 descriptors, 53 cycles
     - 9 descriptors (seeds 6, 7 and 8), 59 cycles (seed 10)
   * - ``shared_sets_storm_fast``
     - 7 descriptors, 28 cycles
     - 10 descriptors (seed 5), 31 cycles (seed 6)

Directed cases
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Drives
     - Expects
   * - ``same_set_back_to_back``
     - five keys with the same four sets in consecutive cycles, then their updates, then two keys
       that share only the way 0 set
     - ways 0 to 3 with generation 1, the fifth refused as set full, updates on the same
       indexes, the second key of the pair in way 1
   * - ``same_source_at_quota_twice``
     - quota 4, four trains of one slot, then two creates back to back, twice
     - both created, the oldest and then the next oldest evicted for quota
   * - ``three_fragments_sweep_slot``
     - tick period 16 with creates in slice 2 every sixth cycle, so that the sweep works all the
       time, and 75 triples of fragments of one key back to back
     - created, updated, updated on the same index and generation, flags ORed
   * - ``full_set_refusal``
     - four keys filling their four sets, a fifth, an update, then keys with one free set in way 1
       or way 3
     - refused with no notice, the update hits, the others take the free way
   * - ``same_set_every_slice``
     - the four keys of one set, then their updates, in each of slices 1 to 7
     - ways 0 to 3, the updates on the same indexes and generations
   * - ``shared_sets_storm``
     - slice 0, tick period 16, 24 keys whose four sets all lie in 30 to 33, at full rate, then
       with quota 2 and full limit 12 at one descriptor in eight cycles, then new keys of four
       slots with quota 16 and full limit 60 (trains reach the limits about when they time out)
     - the common checks
   * - ``shared_set_and_tag_bits``
     - keys differing from a train's key in bits 63 and 50, in bit 49, 40 and 8
     - the first joins the train (false merge), the others create trains
   * - ``fragment_behind_eviction``
     - quota 1, a train, then back to back a create of the same slot (other key, half of the
       rounds with the same four sets) and two more fragments of the train
     - the create evicts the train; the fragment behind it either joins the evicted train, with
       its result ahead of the train's notice, or creates a new train that evicts the create's
   * - ``two_sources_one_slot``
     - quota 2 and two source digests with the same slice and slot
     - each create evicts the oldest train of the shared slot, whichever source made it
   * - ``wheel_eviction_times``
     - tick period 40, 64 trains created 7 cycles apart over all slices, first flag set
     - every train leaves by timeout between 1,280 and 1,576 cycles after its descriptor, with an
       ICMP request
   * - ``evict_ready_low_ticks``
     - tick period 64, ``evict_ready`` low for about 13 tick periods while 40 trains expire and
       quota creates wait, then 16 more trains
     - nothing lost or early, the later trains leave within 2,368 cycles
   * - ``smallest_tick_period``
     - ``TICK_PERIOD`` 5, 0, 17 and 3, then 250 trains
     - reads 16, 16, 17, every train leaves between 512 and 784 cycles
   * - ``tick_held_after_lap``
     - tick period 16, 64 trains of slice 3 created with ``CONTROL`` 0 (more than the notice
       queues hold), then the tick on and ``evict_ready`` low for 72 tick periods, the tick off
       again before ``evict_ready`` rises, and a probe train evicted at once for quota
     - all 64 trains share one arrival tick *a*, and the probe's arrival tick is *a* + 65, since
       the live tick stood at *a* + 64 once the sweep was a lap behind and the tick held back was
       applied when the sweep finished the slot
   * - ``create_while_tick_held``
     - tick period 128, quota and full limit 1024, 30 trains of slice 4 within one tick and
       ``evict_ready`` low from then on, so that the sweep stops on their slot when they fall due
       and is a full lap behind 32 ticks later. From 36 ticks after they fall due, six windows of
       ``evict_ready`` high for 4 to 9 cycles, each followed by one create in slice 4 while it is
       low again, then ``evict_ready`` high. Done twice, with 20 cycles and with 20 to 60 cycles
       between a create and the next window.
     - every train created in the hold times out, and no timeout notice leaves sooner than
       4,096 cycles after its descriptor entered (the check that every run makes). The case notes
       the shortest life of these trains.
   * - ``quota_lowered_mid_traffic``
     - quota 8 with eight trains in one slot, traffic in the other slices, quota 4, five
       creates, then quota 2 with creates in flight
     - four refused and one created, the five oldest evicted for quota in order
   * - ``new_source_at_full_limit``
     - tick period 64, six trains in slice 3 one tick apart, full limit 6, creates from new and
       existing slots
     - a new slot evicts the slice's oldest, a slot with trains evicts its own oldest, other
       slices unaffected
   * - ``full_limit_under_sweep``
     - tick period 16, 30 trains of one slot of slice 5 created back to back, full limit 30, then
       as they fall due 30 creates from new slots at full rate, and one more create from a new
       slot once the old trains have left
     - the common checks while the sweep takes over requests for the slice's oldest train, and
       the last create evicts the oldest of the new trains for the full limit
   * - ``posted_write_sweep_slot``
     - the sweep kept busy in slice 2 (tick period 16, a create every sixth cycle), 94 pairs of
       fragments (first then last, and last then first) back to back
     - every pair's notice has both flags and comes with an ICMP request
   * - ``quota_evictions_interleaved``
     - creates at the full descriptor rate from two or three source slots in turn, each slot at its
       quota
     - the common checks: each create evicts the oldest train of its own slot
   * - ``fragments_ahead_of_removal``
     - middle fragments of a train sent just ahead of the create that evicts it for quota, with
       the train in each way in turn, behind trains of other slots in the lower ways of its set.
       Round *r* takes the first set, counting up from 120 + *r*, that the model knows to be free
       in all four ways, because the random keys of earlier rounds stay in the table.
     - the train in its way, and the common checks: each fragment either joins the train before
       it leaves or is treated as a new key
   * - ``sweep_takes_quota_request``
     - a train whose timeout removal starts while a create of its slot asks for a quota eviction
       and a second create of the slot is looked up
     - the train leaves once, with reason timeout, and the slot's count falls by one
   * - ``sweep_under_quota_requests``
     - tick period 16, sixteen slots in slices 1, 2, 4 and 6, each with four trains about to time
       out and four younger ones, quota 1, then seven creates of each slot at full rate around the
       tick at which its older trains fall due
     - each create evicts one train of its slot, so the three oldest younger trains leave for
       quota
   * - ``posted_writes_under_sweep``
     - slices 6 and 7 kept sweeping while paired updates of trains in ways 0 and 1 of one set
       fill the posted-write buffer
     - the common checks: every update sees the flags of the fragments before it
   * - ``full_limit_each_slice``
     - tick period 4096, full limit 37 and then 26, that many creates plus one in every slice,
       each from its own slot
     - no eviction up to the limit, then the slice's oldest train evicted for the full limit
   * - ``full_tables_all_slices``
     - tick period 200, quota 3, full limit 600, 11,000 cycles of creates over all slices and 256
       slots each (half of them to slice 0 in the last 4,000), a quarter of the descriptors further
       fragments of recent trains, no first flags
     - the common checks, with many trains in ways 2 and 3 removed from the middle of their lists
   * - ``full_limit_after_takeovers``
     - tick period 16, six rounds in slices 3 and 4 in turn: 30, 29 or 28 trains of one slot, the
       full limit set to that number, creates from new slots at full rate as the trains fall due
       (as in ``full_limit_under_sweep``), and once they have left, five creates from new slots
       one at a time
     - each of the five is created and evicts exactly one train for the full limit, since the
       slice holds exactly the full limit of young trains
   * - ``full_limit_victim_slot_reused``
     - ``CONTROL`` 0, quota 1, full limit 10, slice 5: trains P1 to P9 in slots 144 to 152 and A
       in slot 143, then twelve rounds of eleven creates, one a cycle: nine from empty slots, C
       from another empty slot and D in slot 143. From the second round on, the train that the
       last D created plays A.
     - all created. The nine evict the nine oldest trains, C evicts slot 143's train and D the
       first of the nine, each for the full limit, and slice 5 then holds exactly 10 trains. With
       every train of one arrival tick, the case takes the oldest in creation order.
   * - ``full_limit_victim_slot_reused_limit_2``
     - ``CONTROL`` 0, quota 1, full limit 2, slice 3: T1 (slot 31), Y (slot 81), T2 (slot 31),
       C1 (slot 91) and C2 (slot 92) one a cycle, D (slot 31) two cycles after C2, E (slot 31)
       22 cycles after D
     - T2 evicts T1 for the quota, C1 evicts Y and C2 evicts T2 for the full limit, D evicts C1
       for the full limit, E evicts D for the quota, and slice 3 then holds C2 and E
   * - ``full_limit_update_rate``
     - ``CONTROL`` 0, quota 1024, full limit 64, slice 2: 64 creates from new keys in random slots,
       then updates of those trains (random first and last flags) offered whenever the slice's
       dispatch credits allow, 1,000 cycles to settle and 4,000 counted; then full limit 1024 and
       the same again
     - every result ``UPDATED`` and no notice, at least 1,999 results in each 4,000 cycles. The
       RTL of ``6127e62`` gave 1,333 at full limit 64.
   * - ``full_limit_create_rate``
     - ``CONTROL`` 0, full limit 64, slice 2: a new key in a random slot whenever the credits allow,
       1,000 cycles to settle and 4,000 counted
     - at least 95% of results created and at least 90% of creates evicting for the full limit.
       The rate is only printed (``full_limit_64_create_permille``). The bench model judges at
       most 1,000 candidate orders of the many trains of one arrival tick here, so about 320 of
       these results are counted as not judged in the run's summary.
   * - ``full_limit_previous_lap``
     - tick period 64, the tick phase found from 64 probes, train A just after a tick, then 32
       ticks later (A still in the live slot) a train B and a create from a new slot at the full
       limit
     - A is evicted for the full limit, not B or a newer train
   * - ``notice_after_result_backlog``
     - quota 1, one train per slice, ``evict_ready`` low while slices 0 to 5 get 20 creates each
       of one slot (their eviction queues fill and their creates wait), then in every slice an
       update of its train and a create that evicts it, then ``evict_ready`` high
     - each update's result leaves before its train's quota notice
   * - ``notice_merger_round_robin``
     - quota 1, eleven creates each in slices 0 and 5, alternating, with ``evict_ready`` low for
       600 cycles
     - 20 notices, never one slice three times in a row
   * - ``generation_reuse_delayed_notice``
     - quota 1, fourteen keys of one set and one slot, nine of them with ``evict_ready`` low
     - generations advance by one at each reuse, each notice names its own generation, every
       created train but the last leaves for quota (a create may be refused as set full while all
       four positions are still being removed)
   * - ``generation_wrap_waiting_notices``
     - tick period 16, ``evict_ready`` low, train A in way 0 of a free set of slice 4, then each
       train at that position left to time out and the next one sent 36 tick periods after the
       last result, until the slice takes no descriptor (its notice path is full) or a train has
       A's generation again, then ``evict_ready`` high
     - every train created at A's position, no notice taken by the buffer manager for a later
       train of its name, and no more waiting notices than the interface's bound of 12. The run
       notes the reuses and their generations, 11 reuses (12 notices waiting) on the current RTL.
   * - ``sweep_stalled_lap``
     - tick period 16, slice 3 created into every 4 cycles and then every 32, always with the
       first flag, traffic in the others, ``evict_ready`` low for 100 tick periods, then a probe
       train in slice 3 sent ahead of the descriptors queued in the stall
     - nothing early, lost or out of order within a slot. The slice takes no descriptor while its
       notice queue is full, so the standing live tick is read from the probe. The slice's last
       ICMP request in the stall names the last train swept, the sweep stops at that train's slot
       or the next, and the live tick stands a full lap from there. The probe's arrival tick must
       therefore lie at least 64 ticks after that train's, and at most 67 plus one for each tick
       period between the release and the probe's result. Repeated for slice 0 as
       ``sweep_stalled_lap_slice_0``
   * - ``joins_behind_quota_evictions``
     - run ``hazards``: quota 1 on four slots of slice 5, 3,000 descriptors of which a quarter
       create and the rest are fragments of each slot's last three keys, once with tick period 4096
       and once with tick period 16 and single trains of other slots
     - the common checks, and a note of the furthest join behind an evicting create (Runs and
       figures)
   * - ``shared_sets_storm_fast``
     - run ``hazards``: the quota 2 and full limit 12 phase of ``shared_sets_storm`` at one
       descriptor in two cycles
     - the common checks, and the same note
   * - ``icmp_drop_generation_reuse``
     - run ``second_review``: train X of slice 2 in way 0 of set 70 times out behind ten others
       with ``icmp_ready`` low, so that its request is dropped, then 16 trains of other keys at
       X's position (one for each generation), the last (Y) with the first flag and X's generation
     - X's request dropped and counted, Y's request matched to Y
   * - ``evict_ready_random``, ``icmp_ready_random``, ``both_ready_random``
     - traffic with ready high 50 %, 30 %, 40 % of cycles
     - the common checks, stable valid and data
   * - ``evict_ready_long_stall``, ``icmp_ready_long_stall``
     - ready low for 2,200 and 2,000 cycles in traffic (the first is more than a lap of the wheel)
     - the common checks, requests plus drops equal to the expected requests
   * - ``register_reset_values``
     - a read of every register after reset
     - the reset values
   * - ``register_read_back_limits``
     - ``QUOTA`` and ``FULL_LIMIT`` 0, 1, 1023 to 2047, bits above 10; ``TICK_PERIOD`` 0, 15,
       16, 0x12345; ``CONTROL`` with other bits
     - 0 reads as 1, over 1024 as 1024, only bits 10:0 count, periods under 16 read 16, other
       ``CONTROL`` bits read 0
   * - ``register_unmapped``, ``register_read_only``
     - reads and writes of unlisted addresses, writes to ``ID``, ``STATUS`` and counters
     - reads of 0, acknowledged writes without effect
   * - ``register_address_low_bits``
     - accesses with ``cfg_addr[1:0]`` not 0
     - the same register as at the aligned address
   * - ``register_counters``
     - every kind of result and notice, with ICMP requests
     - every counter equal to the bench's count
   * - ``tick_enable_off``
     - ``CONTROL`` 0 with trains past their timeout, then 1
     - no timeout notice while it is 0
   * - ``core_reset_mid_traffic``, ``core_reset_min_length``
     - ``rst_n`` for 20 and 16 cycles in traffic with stalls
     - no output during reset, 16 credits, ``STATUS``, reset values, generation 1 creates
   * - ``core_reset_first_cycle_access``
     - a read of ``ID`` and ``STATUS`` from the first ``clk_cfg`` cycle after ``rst_n``
     - the ID, and ``STATUS`` 0 if read within 256 cycles
   * - ``core_reset_pending_request``
     - a write of ``QUOTA`` raised while ``rst_n`` is low
     - served after the reset, the value kept
   * - ``core_reset_handshake_replay``
     - a write acknowledged with ``cfg_req`` still high, ``rst_n`` 0 to 7 ``clk_cfg`` cycles
       later, then a read
     - the read returns its own data, the write is not served again
   * - ``clearing_after_reset``
     - eight keys of one set, ``rst_n``, the same keys again
     - created in ways 0 to 3 with generation 1 and refused after that
   * - ``cfg_reset_mid_traffic``, ``cfg_reset_min_length``
     - ``rst_cfg_n`` for 6 and 4 cycles in traffic and inside a transfer
     - traffic and registers unaffected, the transfer repeated
   * - ``cfg_reset_first_cycle_access``
     - requests already high in the first ``clk_cfg`` cycle after ``rst_cfg_n``
     - served with the right data
   * - ``cfg_reset_ignores_requests``
     - a request held during ``rst_cfg_n``
     - no acknowledge during the reset
   * - ``core_reset_each_cycle_write``, ``core_reset_each_cycle_read``
     - ``rst_n`` of 16 cycles started in each ``clk_cfg`` cycle of a write and of reads (``ID``, and
       ``FULL_LIMIT`` after a write of 300)
     - the transfer completes, the write has its value or the reset value, ``ID`` reads right,
       and a ``FULL_LIMIT`` read acknowledged before ``rst_n`` rises returns 300, because it was
       served before the reset and the read-data register is not cleared
   * - ``cfg_reset_each_cycle_write``
     - ``rst_cfg_n`` of 4 cycles in each cycle of a write, then the write again
     - the written value
   * - ``both_resets_each_cycle_write``
     - both resets at their minimum lengths in each cycle of a write
     - the written value or the reset value, then a clean engine
   * - ``resets_together_min_length``, ``resets_rst_n_first``, ``resets_rst_cfg_n_first``,
       ``resets_random_start_1`` and ``_2``
     - random traffic, stalls and settings for a random time, then both resets at their minimum
       lengths, together or overlapping in either order, at a random point of a read
     - a clean engine afterwards

Four-state check
----------------

``tb/fte_xcheck_tb.sv`` runs the RTL in Icarus (``iverilog -g2012``) with the clock gate model
for about 1,600 cycles of random traffic (600 descriptors, random ready) and a few register
accesses. It fails when ``desc_credit``, ``res_valid``, ``evict_valid``, ``icmp_valid`` or
``cfg_ack`` is X or Z once its reset has acted, which we take as once the reset has been held for
its minimum length (16 ``clk`` or 4 ``clk_cfg`` cycles), and from then on to the end. Outputs are
sampled on the falling edge of their clock. The slices' ``icmp_drop`` pulses are not top ports,
so the check reads ``ICMP_DROP_COUNT`` instead, whose read data must not be unknown either. It
prints ``PASS`` or ``FAIL`` and exits non-zero on failure. Note that Icarus 13 reports
``$isunknown`` of any concatenation as unknown, so each signal is tested on its own.

Mutants that no bench run reaches
---------------------------------

The survivors below are those of the draws on the RTL of commit ``f304eff``. Both draws were run
again on the RTL with the 4-bit generation (commit ``3e8f480``, ``make function``), and the same
mutants survived at both levels, at the same lines.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``fte_top_counter.sv:25``, bit 24 of ``DESC_COUNT`` (``u_registers.g_counter[0]``) stuck
       at 0
     - The bit first rises after 2\ :sup:`24` accepted descriptors, about 16.8 million cycles,
       and only ``rst_n`` clears the counter. Every run is below 100,000 cycles.
   * - ``fte_clock_mux.sv:9``, ``clk_test`` of the port clock mux stuck at 1
     - The input is selected only with ``test_mode`` at 1. Every run holds ``test_mode`` at 0,
       as the interface prescribes in function.
   * - ``fte_slice_list.sv:722``, slice 3, bank 3: a link job's read also writes
     - The read of a field update writes the job's value to the word, and the memory still
       returns the old word. The update writes the merged word in the next cycle, and the bank
       is busy for both cycles, so no read sees the word in between.
   * - ``fte_slice_list.sv:666``, slice 5: the index compare in ``hazard_next`` stuck at 1
     - An unlink then waits while any link job is pending, not only one on its own train. The
       flag gates only the start of an unlink and the early read of its train's word, so the
       unlink decides as before, only later. Nothing else starts while an unlink waits at the
       head of the list unit, because unlinks go ahead of the queue and only a decision loads
       jobs. The wait therefore ends once the jobs already loaded are written, at most eight of
       them at one or two cycles each in their bank, and every list operation behind it moves by
       the same delay. The interface leaves that timing free (the end of a removal that frees a
       position, the time of a notice within its bounds). With the workload's one-slice and
       create-and-evict phases aimed at slice 5 the figures are 500 and 150 with the mutant,
       against 500 and 151 without.
   * - ``fte_slice_list.sv:877``, slice 3: ``!queue_taken[queue_head]`` stuck at 1 in
       ``head_converts``
     - The term decides only for a full-limit head request that the sweep took over in the cycle
       in which it started, so that it is decided with its taken flag set and finds its slot
       empty. It should then leave the queue at once. With the mutant it first runs a search of
       the oldest slot, but every decision of the search also requires the flag to be clear, so
       the search names no train and drops nothing. The count and the notice reservation were
       already corrected at the takeover. The request leaves at the search's decision, five
       cycles later, so the next list operation starts five cycles later, the entry holds its
       place in the queue that long, and the sweep waits one more cycle (``list_resolving``).
       The search registers that it loads are loaded again by every later search before they are
       read. Only the time of later removals and notices moves, which the interface leaves free.
   * - ``fte_slice_wheel.sv:201``, ``peek_pending`` stuck at 0 in ``sweep_request``
     - While a peek is pending, ``next_valid`` is low, because every grant clears it and only the
       peek's return sets it again, and that return also clears ``peek_pending``. The candidate is
       therefore not due while a removal is in flight. With none in flight it would be the slot
       head, but a sweep removal leaves ``sweep_mark_valid`` only at its unlink, and the list unit
       starts a sweep unlink only once the peeked word of that removal has arrived. So a pending
       peek always has a removal in flight, and the term never decides the request.
   * - ``fte_slice_list.sv:818``, the enable of the ``peeked_word[1]`` load of a peek that
       returns during a pop, also set when a peek returns with no entry held
     - The extra load writes entry 1 while ``peeked_valid[1]`` is low, since the two entries move
       as a queue and entry 1 is never valid without entry 0. Every step that makes entry 1 valid
       (a peek returning while entry 0 is held, or with a pop while both are held) loads its word
       again, so the extra value is never read.
   * - ``fte_slice_list.sv:534``, ``write_busy_next`` held at 0
     - The flag only stops a waiting job behind a read-modify-write job of its bank that issues
       in this cycle. Such a waiting job is always younger than the issuing one. An older job that
       waited in the cycle before would have kept the younger one from issuing, and a job loaded
       since is younger by construction. The age check (``job_older`` with ``job_issue`` and
       ``job_modify``) therefore holds the same jobs back.
   * - ``fte_slice_insert.sv:711``, drain of posted-write entry 7 without the lower-entry check
     - Entry 7 is never filled. An operation issues only while ``buffer_fill`` plus the operations
       in A, R and D plus one is at most 8, so that sum never exceeds 8. A write takes entry 7 only
       when entries 0 to 6 are valid and none of them drains, and an entry drains whenever A does
       not read its bank, so A and D both hold an operation and the sum would be 9.
   * - ``fte_slice_insert.sv:167``, bit 0 of ``buffer_way`` inverted in ``bank_backlog``
     - A removal then waits on the backlog of the neighbouring bank instead of its own. The wait
       lasts two cycles at most (``remove_urgent``), so only the cycle in which a removal issues
       moves, and with it the cycles of the removals behind it. The interface leaves that timing
       free (the start of a removal and so whether an insert that meets it joins the train, the
       end of a removal that frees a position, the time of a notice within its bounds), and the
       workload figures are the same with the mutant (1000, 500 and 151).

For the slice mutants at ``fte_slice_wheel.sv:201``, ``fte_slice_list.sv:818``,
``fte_slice_list.sv:534`` and ``fte_slice_insert.sv:711``, the state that each argument rules out
was also watched in the RTL by probes outside the bench, and none of the twelve runs reached it.
Sign-off's proof does not settle any mutant of this table in its time, so they remain survivors
of the draw.
