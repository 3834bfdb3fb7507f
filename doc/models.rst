Leros-FTE protocol models
=========================

The order in which inserts, the sweep and evictions meet on one train, set or source slot is the
slice's main hazard, so we check the table protocol with two Murphi models before the slice RTL
is written. Both run in rumur at the smallest size at which requests collide. The first model,
``model/fte_train_ops.m``, treats each unit as a state machine that exchanges explicit messages,
and checks the operations on trains and lists. The second, ``model/fte_insert_pipe.m``, follows
the insert pipeline cycle by cycle with its tables, forwarding, bank arbiter and posted writes.
Every rule that a model depends on is a constant at its top. Setting one back to the plan's
earlier wording, or leaving it out, must make the model fail, which ``make model-faults`` checks.
``model/fte_ref.py`` is the transaction-level reference model of a slice and of the top's slice
selection, and it prints the refusal and false-merge tables at the end of this page.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make model``
     - builds both models in ``build/model/`` with ``rumur --threads 2`` and ``cc -O2 -mcx16``,
       runs them, and fails unless each log ends in ``No error found`` (an assertion, an
       invariant, a deadlock or a liveness failure all count as errors)
   * - ``make model-faults``
     - builds one variant per fault setting in ``build/model/faults/`` and fails unless each
       reports an error
   * - ``make refmodel``
     - prints the refusal and false-merge tables

The models run outside CI. Times below are wall-clock on the build machine with two threads.

Trains and lists
----------------

The model has five units. The environment offers a descriptor (any key, any source slot) whenever
the insert unit is idle and the result channel has room, a tick at any time, and takes results
and notices at any time.

.. list-table:: Units and messages
   :header-rows: 1

   * - Unit
     - Sends
     - Expects
   * - insert unit
     - result; quota or full-limit eviction request naming its source slot
     - acknowledge, only while it waits for one
   * - timer wheel
     - expire request naming a train and its generation
     - acknowledge, only while its sweep waits for one
   * - evictor
     - notice, acknowledge to the requester
     - requests in order, at most one from each unit
   * - result channel, notice channel
     - one entry each, taken by the top in any order
     - a notice leaves only after the result that was queued before it

Each operation on the table is atomic inside its unit: a create appends to the live slot's tail
and to its source slot's tail, an update changes nothing in the lists, a removal takes its train
from anywhere in its wheel slot and from the head of its source list. A tick advances the live
tick and the sweep distance, or, a full lap behind, holds one tick back and drops the rest. The
sweep pops its slot's head while the head is more than ``WHEEL_SLOTS`` ticks old. The full-limit
victim of a source slot without trains is found by the laps-back search of *Leros-FTE plan*
(section The slice's oldest train).

Sizes: 2 ways of 2 sets, 4 keys with skewed indexing (each set of each way is a candidate of two
keys), 3 source slots, a quota of 2 and a full limit of 3 trains, 3 wheel slots, generations of 2
bits. Three source slots are the fewest that let a slot without trains meet the full limit, which
is the only way to reach the slice's oldest train. The RTL's generation has 4 bits, derived in
*Leros-FTE interface* (Trains and indexing) from the notices that can wait. The models keep 2 bits
as one of their reduced sizes, since what they check is that a removal keeps the generation and a
create advances it.

Checked in every state: each valid train is in exactly one wheel slot and one source list, and an
invalid index is in none; both directions of the wheel links agree; every list is in arrival order
and sits in the slot of its arrival; counts agree with the lists and the slice count with the
table; one train per key, at a candidate position of its key; no train older than ``WHEEL_SLOTS``
plus the sweep distance, and no age near the wrap of the tick count. Checked at each event: a
removal takes its source's head, a timeout never comes before its time, a full-limit victim is
the oldest valid train, a quota eviction is one that the slot needs, a notice never leaves while a
result of the same train and generation is still queued, and a message that its receiver does not
expect is an error. Deadlock freedom is checked twice: rumur's own check, and a liveness property
that every state can reach the idle slice (all units idle, sweep caught up, channels empty).

Run: 5,397,057 states in 216 s, no error (209 s in an earlier run).

Insert pipeline
---------------

The model clocks the whole slice in one rule per cycle. A descriptor is looked up in an even cycle
(phase 0 or 2 of four): both context banks are read at the key's set in each way, and the source
table at its slot. The next cycle merges the read data with the posted-write buffer and the write
stage and compares tags. The cycle after that decides, pushes a quota request, writes the source
table and the link word of the old tail, and produces the result. The context write goes to its
bank one cycle later, three cycles after the lookup, which is always an odd cycle. The bank
arbiter gives each bank to the insert first, except in phase 3, which belongs to the evictor on
every bank it asks for. An insert write displaced there waits in the posted-write buffer (two
entries) and drains in the next cycle in which its bank is free, ahead of the evictor.

The evictor serves one request at a time: it reads its train through the arbiter, checks it in the
next cycle, takes in the update decided in that check cycle one cycle later, writes the source
table in an odd cycle (with the notice and any ICMP request), and writes the cleared context word
through the arbiter. The sweep is reduced to a request that expires the committed head of source
slot 0 at any cycle, which includes every order in which the real wheel can offer it. A reference
table, changed at once by each insert's decision and each removal's start, is what every lookup,
every notice and the quiet tables are compared with.

Sizes: 2 ways of 2 sets, 4 keys (keys 0 to 2 in source slot 0, key 3 in slot 1), quota 1, the
first flag carried only by descriptors of key 0, a posted-write buffer of 2 and a request queue
of 3 entries, generations of 2 bits.

Checked: every lookup's merged view equals the reference for every position not under removal
(valid bit, key, flags, generation), its hit equals the reference's, and its forecast count equals
the reference's; the evictor's merged word equals the reference train when its removal starts, so
the notice and the ICMP request carry the right flags; a removal takes its slot's head; a quota
eviction is needed; the buffer and the queues never overflow; and whenever the slice is quiet, the
banks, the source table and the link words equal the reference and no slot is over its quota.
Deadlock freedom: from every state, with no further input and the notice and ICMP queues taken
at once, the slice is quiet within 40 cycles. Rumur's liveness check had not finished after ten
minutes on this model, so the bounded drain takes its place.

Run: 1,205,888 states in 125 s, no error (119 s in an earlier run).

What the models found
---------------------

Every fault below was shown by the model named, as the counterexample of ``make model-faults``,
and the rule in the last column removes it. The cases of *Leros-FTE design review* are given by
their finding.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Case
     - Model, setting
     - Shown
     - Rule
   * - Two creates into one set back to back (finding 1)
     - pipeline, ``FORWARD_WRITE_STAGE``
     - the second lookup sees the way free and would take it
     - the read-data stage merges the write stage
   * - A create's write displaced by the reserved slot, then a lookup two inserts later (finding
       1, three fragments)
     - pipeline, ``LOOKUP_SEARCHES_POSTED``
     - the lookup sees the position free or the key absent
     - every lookup merges the posted-write buffer, oldest entry first
   * - Two creates of one source slot at its quota (finding 1)
     - pipeline, ``QUOTA_BY_SLOT``
     - with victims named at the decision, the second names the head that the first removes, the
       evictor drops it, and the slot ends over its quota
     - a quota request names the slot; the evictor takes the slot's head when it serves the
       request, in the order decided
   * - Sweep read misses a posted update (finding 12)
     - pipeline, ``EVICTOR_SEARCHES_POSTED``
     - the notice lacks the first flag and no ICMP request is sent
     - the evictor's read merges the buffer and the write stage
   * - Removal leaves a posted write behind (finding 12)
     - pipeline, ``REMOVAL_CANCELS_POSTED``
     - the posted write sets the train valid again after its clearing write, in no list; a later
       removal finds it gone
     - the clearing write cancels every posted write to its position
   * - An update decided in the cycle the evictor checks its train
     - pipeline, ``EVICTOR_TAKES_LAST_UPDATE``
     - the update is in the result but not in the notice (a missing ICMP request)
     - the evictor merges the write stage again one cycle after its check
   * - A newer write to a position while an older one is posted
     - pipeline, ``WRITE_SUPERSEDES_POSTED``
     - the older posted write drains last and undoes the update's flags
     - every insert write cancels older posted writes to its position
   * - The sweep removes a slot's head while a quota request of that slot waits
     - pipeline, ``TAKEOVER_RULE`` 1 and 2; trains, ``TIMEOUT_TAKES_EVICTION``
     - if the request then takes the next head, the create evicts one train too many (often its
       own new train); if it is dropped when served, as *Leros-FTE slice micro-architecture*
       (section List unit) now says, it is counted twice while it waits and a create in between
       skips its eviction, so the slot ends over its quota
     - the timeout removal takes the waiting eviction over, with its reason
   * - Full-limit victim from the live slot or the slot after it (finding 13)
     - trains, ``OLDEST_RULE`` 2 and 1
     - a victim that is not the oldest train, and not its source's head either, which cuts the
       source list
     - the laps-back search of the plan, which the model confirms for every sweep distance
   * - Notice overtakes a result (finding 14)
     - trains, ``NOTICE_FENCE``
     - the notice of a train leaves while an update's result for it waits
     - a notice leaves only after the results queued before it
   * - Generation not advanced on create (finding 15)
     - trains, ``ADVANCE_GEN``
     - an old notice and a new train's result carry the same index and generation
     - the generation is kept on removal and advanced on create
   * - Sweep a full lap behind (finding 16)
     - trains, ``HOLD_FULL_LAP``
     - a train older than the timeout plus the sweep distance, then a removal out of source order
     - at a full lap the live tick holds one tick back and drops the rest

Rules we had to decide
----------------------

These rules are not in the plan in this form, and each one is needed by a model to pass. The RTL
and the specification should take them over.

1. A quota or full-limit eviction request names the source slot, not a train. The evictor takes
   the slot's head (or, for a full-limit request of an empty slot, the slice's oldest train) when
   it serves the request, and it serves requests in the order in which they were decided. The
   decision cannot name the victim, because a removal still in flight hides its successor.
2. When a timeout removal starts (its context check) on a train that a waiting eviction request
   would take, it becomes that eviction: the train leaves once, with reason quota or full limit
   and no ICMP request, and the request is answered. For a quota request this is any request of
   the same slot. The takeover looks at the requests decided up to and including the check
   cycle, so it happens in the cycle after the check.
3. The count that a create compares with the quota is the table's count minus the evictions of
   that slot that are decided and not yet written to the table: quota requests in the queue, the
   request being served, and a removal past its check. A timeout removal and the request that it
   takes over count once.
4. Every context read merges the posted-write buffer and the write stage: the lookup in the
   read-data cycle, the evictor in its check cycle and once more in the next cycle, so that an
   update decided in the check cycle reaches the notice.
5. An insert write cancels the older posted writes to its position, whether it reaches its bank
   or is posted itself. A removal's clearing write cancels every posted write to its train.
6. A train is under removal from the cycle after its check until its clearing write. A decision
   in that time sees its position neither as a hit nor as free, and the decision stage also
   merges the clearing write of the previous cycle.
7. A create takes the lowest free way as seen at its decision. The position that its own eviction
   frees is not free yet.
8. A lookup is held while the posted-write buffer is full (two entries), and while two insert
   evictions are queued or could be (one in the queue and an insert in the decision stage). These
   are the only stalls. Without them the buffer or the queue can overflow.
9. The evictor writes the source table only in odd cycles, when inserts do not. The read-data
   stage merges the previous insert's source write and the decision merges the evictor's write of
   the previous cycle.
10. The full-lap hold keeps at most one tick back; later ticks are dropped. Ages then stay below
    twice ``WHEEL_SLOTS``, and the tick count modulo 4 x ``WHEEL_SLOTS`` never wraps an age.

What the models leave out
-------------------------

The train model makes each table operation atomic, so it does not see link-word
read-modify-writes, the laps carried in link words or the tail-word copy. It has no first flag,
ICMP requests or lowered quota (the quota is fixed at 2, so ``REFUSED_QUOTA`` is not reached),
and it counts ages instead of a tick counter, numbering the wheel slots from the live slot.

The pipeline model follows the plan's first arbitration: a slot for sweep and eviction in every
four cycles, and posted writes only for displaced ones. *Leros-FTE slice micro-architecture* has
since moved to issuing removals through the pipeline between inserts and posting every write; the
model does not follow that schedule, but its rules (merges, cancels, markers, takeover and
counting) carry over, and the takeover case above applies to that page as written. The pipeline
model also leaves out the timer wheel and the full limit (the sweep expires slot 0's head at any
time, and there is no slice's oldest train), the link banks' arbitration and list unit (a source
list's link word is written in the decision cycle and read at the evictor's table write without
conflicts), source slot 1's sweep, the first flag on keys 1 to 3, results' back-pressure and
every register.

Bench cases from the models
---------------------------

Each counterexample is a directed case of the top-level bench (*Leros-FTE testbench*). Cases that
the bench already has are marked; the others are new.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Case
     - Drives
     - Expects
   * - ``same_set_back_to_back`` (in the bench)
     - two new keys whose candidate positions overlap, two cycles apart in one slice
     - different indexes, or the second refused as set full
   * - ``posted_create_same_set``
     - the sweep kept busy in one slice (short tick period, many trains due), then a new key A,
       one other descriptor and a new key B that shares A's way-0 set, back to back, then A's
       second fragment, repeated with A in each of four consecutive cycles
     - B never gets A's index, A's second fragment is ``UPDATED`` on A's index and generation
   * - ``three_fragments_sweep_slot`` (in the bench)
     - three fragments of one key back to back while the sweep works
     - created, then updated twice on the same index and generation
   * - ``posted_write_superseded``
     - the sweep kept busy, a new key's first fragment followed at once by its last fragment,
       then the train left to time out
     - the timeout notice has both flags and comes with an ICMP request
   * - ``posted_write_sweep_slot`` (in the bench)
     - a train's fragment with the first flag sent just as the sweep reaches the train, at each
       cycle offset from 8 before to 8 after the tick that makes it due
     - either ``UPDATED`` and a notice with the first flag and an ICMP request, or the old train's
       notice without it and a new train; never a second notice for one generation
   * - ``update_in_removal_check_cycle``
     - the same with a quota eviction as the removal (quota 1, a create of the same slot)
     - every ``UPDATED`` result's flags appear in its train's notice
   * - ``same_source_at_quota_twice`` (in the bench, with quota 4)
     - also with quota 1: one train in a slot, then two creates of that slot back to back, so that
       the second victim is the first create's own train
     - both created, the old train and then the first new one evicted once each, for quota
   * - ``timeout_takes_quota_eviction``
     - quota 1, a slot whose only train becomes due at the next tick, and a create of that slot
       at each cycle offset from 8 before to 8 after the tick, then no traffic for two timeouts
     - the old train leaves once, the new train is not evicted until its own timeout, the slot
       holds one train; the old train's reason is quota or timeout, and a timeout brings an ICMP
       request only if the create's lookup came after the removal started
   * - ``full_limit_victim_times_out``
     - full limit 3 and three trains in one slice, only the oldest due at the next tick, and a
       create from an empty slot at each cycle offset from 8 before to 8 after that tick
     - the oldest train leaves once, the new train is created, and the slice keeps three trains
   * - ``full_limit_previous_lap`` (in the bench)
     - a train A just after a tick, 64 ticks later a train B and a create from a new slot at the
       full limit
     - A is evicted for the full limit
   * - ``full_limit_current_lap``
     - two trains of one slot a few ticks apart, then only new trains in the live slot from
       other slots, then a create from a new slot at the full limit
     - the first train of the two is evicted, not a train of the live slot
   * - ``notice_after_result_backlog`` (in the bench)
     - updates of a train just before its eviction, with the result merger busy
     - each update's result leaves before the notice
   * - ``generation_reuse_delayed_notice`` (in the bench)
     - one position evicted and reused several times with ``evict_ready`` low
     - each notice names its own generation, each create the next one
   * - ``sweep_stalled_lap`` (in the bench)
     - ``evict_ready`` low for more than 64 tick periods while trains are created
     - nothing early, lost or out of order within a slot

Reference model
---------------

``model/fte_ref.py`` (standard library only) takes every decision of *Leros-FTE interface* at
once, in call order. ``Slice(slice_id, wheel_slots, quota, full_limit)`` has ``insert(word)``,
which returns the result word, ``tick()`` and ``sweep()``, and collects notice and ICMP words in
``notices`` and ``icmp``. ``Top`` selects the slice by ``source[2:0] ^ source[31:29]``. The
source slot, the skewed set index of each way, the tag ``key[49:8]`` (42 bits at the default 32 wheel slots, 41 at 64), the 4-bit generation, the result, notice
and ICMP fields, the limits with their read-back values and the wheel's full-lap hold follow the
interface. A create takes the lowest free way before its own eviction (rule 7).

Refusals are counted in two ways: with the slice held at its occupancy while trains leave oldest
first, and after filling an empty slice. The filled column for one common set index agrees with the
design review's estimates of full sets (17%, 44% and 68% at 512, 768 and 900 trains).

::

   $ python3 model/fte_ref.py --refusal
   Full-set refusals per create attempt (Monte Carlo, seed 1)
   held: trains leave oldest first, 40,000 attempts after 4 x occupancy creates
   filled: 20 fills of an empty slice, 4,000 new keys probed after each

                                 held              filled
    trains   fill    skewed    common    skewed    common
       256  25.0%     0.06%     1.64%     0.00%     1.85%
       512  50.0%     4.95%    12.92%     1.88%    15.82%
       640  62.5%    14.21%    23.66%     9.13%    28.65%
       768  75.0%    31.31%    39.52%    25.98%    46.89%
       900  87.9%    59.96%    63.58%    57.40%    70.64%
      1000  97.7%    90.76%    91.57%    90.79%    92.76%

Skewed indexing halves the refusals up to about half fill, but with a create taking the lowest
free way and no train ever moved, the two come together above 75%. At the default full limit of
512 trains about one create attempt in twenty is refused while trains leave oldest first (4.95%),
and at 640 trains about one in seven.

::

   $ python3 model/fte_ref.py --false-merge
   False merges per engine at 1.1e9 descriptors/s, a third of them creates

   slots  tag  valid  per second  mean interval  per day
      32   42    4.0    3.33e-04          0.8 h     28.8
      32   42    2.5    2.08e-04          1.3 h     18.0
      32   42    1.0    8.34e-05          3.3 h      7.2
      64   41    4.0    6.67e-04          0.4 h     57.6
      64   41    2.5    4.17e-04          0.7 h     36.0
      64   41    1.0    1.67e-04          1.7 h     14.4
      96   40    4.0    1.33e-03          0.2 h    115.3
      96   40    2.5    8.34e-04          0.3 h     72.0
      96   40    1.0    3.33e-04          0.8 h     28.8

   Check: a slice with a 6-bit tag, 600 trains, 200,000 new keys (seed 1)
     joined a train 0.0362, valid candidates x 2**-6 0.0366

"valid" is the mean number of valid trains among a new key's four candidate positions: 4 when the
slice is full, 2.0 at the default full limit of 512 trains (2.5 at 640). A valid train there already shares the key's set
index in its way, so it joins the new key when its tag matches, with probability 2\ :sup:`-42` at
the default 32 slots (2\ :sup:`-41` at 64). The check runs the same slice with a 6-bit tag, where false merges are frequent enough
to count.
