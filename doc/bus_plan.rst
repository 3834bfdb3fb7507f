Leros-FTE bus plan
==================

Every bus between the top and a slice is a chain of register-to-register hops of 909 ps, valid with
credit return. The dispatch and return stations sit in the spine, each slice registers every port
right behind its pins, and the returns of slices 1 and 5 pass through the feedthrough registers of
slices 2 and 6. The planned split of a hop is in *Leros-FTE plan*, section Port budgets, the
slice's port budgets as built are in section Port budgets below, and the stations of an insert are
in *Leros-FTE top level*, section Stages.

The segment tables on this page are written by ``make bus-plan`` from the routed databases and
four flat timing sessions, and included from ``bus_plan_segments.rst``. That file is generated and
is not edited by hand. The text around it says how the tables are made and what they show on the
release run, *Release 1.0: make signoff of commit f7da66f from a clean checkout*.

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Hops
   * - descriptors and credit
     - west pins to the descriptor input register, and the credit register to ``desc_credit``
   * - dispatch and dispatch credit
     - dispatch register (one copy a half) to the dispatch station of the half, then the station to
       each of its four slices' input registers, with each slice's dispatch credit back the same way
   * - tick and settings
     - tick generator and register block to each station, then the station's tick register of the
       slice and its copy of ``ctl_quota`` and ``ctl_full_limit`` to the slice's control registers
   * - return bundle of slices 0, 2, 3, 4, 6 and 7
     - the slice's result, notice and ICMP registers to its return station, then the station to the
       mergers' credit FIFOs, with the three credits back the same way
   * - return bundle of slices 1 and 5
     - the slice's port registers to the west feedthrough registers of slice 2 or 6, then its east
       feedthrough registers to the mergers, with the credits back the same way
   * - results
     - result output register to the east pins
   * - eviction notices
     - notice output queue to the east pins, and ``evict_ready`` into the queue
   * - ICMP requests
     - ICMP output queue to the north pins, and ``icmp_ready`` into the queue
   * - register port
     - north pins to the ``clk_cfg`` registers of ``u_cfg_port`` and back
   * - scan
     - ``scan_in[i]`` into the first chain of slice *i*, each chain's last flop into the next chain
       through the top, and the last chain through the top's own scan flops to ``scan_out[i]``

Making the tables
-----------------

``make bus-plan`` runs four steps, each from the build root ``BUSPLAN_BUILD`` (``build`` unless set)
into ``BUSPLAN_OUT`` (``build/busplan``).

1. ``flow/busplan/segments.tcl`` (OpenROAD) reads ``fte_top/6_final.odb``. From every pin of every
   slice instance it follows the wire through repeaters (BUF, INV and HB cells) back to its driver
   or forward to its loads. From the stations found that way it goes on to the dispatcher, the
   tick generator, the register block and the mergers, and from the top's pins to their first
   registers. A synchronous reset puts one gate in front of a valid or credit register, and the
   walk passes that gate on its other input. It writes one line per segment and the timing
   queries of each segment.
2. ``flow/busplan/ports.tcl`` does the same inside the slice on ``fte_slice/6_final.odb``, from each
   port to its port register.
3. ``flow/busplan/slack.tcl`` (OpenSTA) answers the queries in one session per mode and corner. The
   session is set up as ``make flat-timing`` sets up its own. It reads both netlists, the slice's
   SPEF once for every instance and the top's SDC of the mode with the clocks propagated. It counts
   the top's port delays from the top's register nearest the mean clock arrival over the top's own
   registers, frees ``scan_en`` in shift mode and gives the SRAMs the slice's derate. Each session
   takes about 8 GB and four minutes, so make runs them one after the other.
4. ``flow/busplan/tables.py`` writes ``doc/bus_plan_segments.rst``.

A missing input, an unparsed line, a name that a session can't find or a query without a result
row stops the target. ``make bus-plan-case`` runs the last step on a slack file that lacks one
query's row (``tests/cases/busplan_missing_query``) and passes only when it fails on that row.

Each row of the tables holds both directions of a hop. The start column lists the registers that
send the data and the credits, and the end column the registers that take them. Register names are
those of the netlists, with the last index of a group written ``[*]``. Registers behind a logic load
(up to three cells deep, such as a merger's arbiter) are listed with the end. Slice pins that the
top ties low (the descriptor fields that the slices don't use) are counted beside the segment's
name and not traced. The feedthrough pins of the slices other than 2 and 6 are tied low or left
open at the top and have no segment.

The top wire is the routed length of the segment's nets, by layer. A net shared by the hops of
several slices, such as a station's word bit on its way to four slices, counts in each of them. The
wire inside the slices is the same measure from each port of the segment to its port register,
summed over the slice pins that the segment uses. The repeaters are the top's.

The slack is that of the worst path of the segment, data or credit. A path belongs to a segment
when it passes the segment's load pins, and when it starts at the segment's registers wherever those
are the top's. Setup is read at SS and hold at FF, each in function and shift mode. A segment without
a constrained path reads "untimed".

Segments
--------

.. include:: bus_plan_segments.rst

On the release run
------------------

The tables above are written from the final databases and netlists of the release run, with the
slice's netlist and parasitics in all eight instances.

The placer put return stations 0 and 4 beside the mergers, with the centre of their registers at
x 487 and 471 um, while slices 0 and 4 span x 1 to 169 um. Their first hop therefore carries the
spine crossing, 60.8 and 55.4 mm of top wire with 502 and 487 repeaters (nearly all BUFx3), and
the hop from the station to the mergers is short (4.3 and 3.1 mm). Return stations 2, 3, 6 and 7
sit in front of their slices, so their long hop is the one to the mergers, up to 21.4 mm from
station 3. Dispatch station 1 sits around x 344 um, just west of the columns that it serves
(x 360 to 708 um), so its hops to slices 3 and 7 are the longest dispatch hops (34.7 and 30.7 mm).
The hop to slice 3 has the least setup slack of the dispatch bus, 165.8 ps.

Inside slices 2 and 6 the feedthrough registers sit at the east edge. The wire between each west
pin of the feedthrough and its register runs 157 to 170 um inside the slice, mostly on M4 and M6,
and that of each east pin at most 32 um.

The spine's hops run mostly on M2 to M5. M6 carries at most 5.5 mm of any segment (the return of
slice 4). M7 carries the ICMP and register-port buses over the north row (10.5 and 9.0 mm), 1.5
and 2.0 mm of the east legs of the feedthroughs of slices 6 and 2, 0.7 and 0.4 mm of the west legs
into slices 6 and 2, and at most 228 um of any other segment.

Every segment is timed in both modes and meets hold in both. The least hold slack is on the hops
from the return stations to the mergers (10.1 ps from station 2 into the ICMP merger's FIFO, and
10.7 and 11.0 ps from stations 4 and 6 into the eviction merger's) and on the hop from the
dispatcher to dispatch station 1 (11.7 ps). The least setup slack at SS is on the ICMP pin segment,
8.9 ps from ``icmp_ready`` into the ICMP output queue, which is also the worst path of flat timing.
Between registers it is on the east leg of slice 6's feedthrough into the result merger's clock gate
(34.6 ps) and then on the east leg of slice 2's (40.4 ps). In shift mode every segment has more than
4.3 ns of setup slack.

The segments at the top's pins count the port delays from the same register as sign-off and
``make flat-timing``, and read as flat timing does (29.4 ps of setup on ``icmp_data`` at SS, and
17.3 ps of hold on ``icmp_ready`` at FF).

Port budgets
------------

Each slice port has a late budget, the outside delay that the top may use, counted from the
slice's mean clock arrival. It also has an early minimum, the earliest that an input may arrive
after that mean, or for an output the negated time for which it is asked to hold after it. The
slice's SDC (``constraints/fte_slice.func.sdc``) sets both from the planned split of a hop, and the
table below gives them by port group.

The minimums lie between what each level gave on the first clean build. A slice built against
-20 ps for its inputs could not repair hold, because with the late side at 722 ps the window of
some inputs closed (``u_input.in_word[42]`` had 58 ps of setup slack for 57 ps of hold delay). The
top lifts its early slice inputs instead, a BUFx2 at a time at each slice pin that misses the
minimum with 16 ps to spare (``flow/fte_top/eco_budget.tcl``).

The west feedthrough's budget assumes a channel of at most 12 um from the neighbour's port
registers, but the returns of slices 1 and 5 leave from their pin edge, some 105 um from the west
pins of slices 2 and 6. The budget round therefore gives each slice input within 30 ps of its late
budget a repeater halfway and a strong driver. The clean-up round (``flow/fte_top/eco_clean.tcl``)
runs the budget round's repairs again with the clocks as routed, because routing the new cells can
move a slice's clock. Where a slice's west feedthrough still reads over its budget, the round swaps
the slice tree's buffers that clock that slice to RVT, so that the slice is clocked later. On the
release run the budget round mended nine west feedthrough inputs of slices 2 and 6 and the
clean-up round one more of slice 2. No slice's west feedthrough read over its budget after that,
so no buffer of the slice tree was swapped.

The table gives each group's late budget and early minimum with the worst place over all eight
slices, from ``make flat-timing`` of the release run, in function and in shift mode. The worst place
of each group is the same pin in both modes. The early minimum is that of the worst place, and an
output of any group has -30 ps. Every place of every group lies within its late budget and above its
early minimum in both modes.

.. list-table:: Port budgets of the slice, worst place of each group in eight contexts, release run (ps)
   :header-rows: 1

   * - Group
     - Late budget
     - Late side used at SS, func / shift
     - Worst late place
     - Early minimum
     - Early side used at FF, func / shift
     - Worst early place
   * - dispatch
     - 722
     - 558.4 / 561.4
     - slice 7, ``disp_data[114]``
     - 15
     - 25.7 / 23.3
     - slice 5, ``disp_data[27]``
   * - returns
     - 722
     - 553.2 / 550.3
     - slice 4, ``res_data[13]``
     - -30
     - -6.4 / -4.0
     - slice 3, ``icmp_data[88]``
   * - credits
     - 722
     - 456.9 / 459.8
     - slice 5, ``icmp_credit``
     - 15
     - 29.1 / 26.7
     - slice 2, ``res_credit``
   * - feedthrough west
     - 310
     - 269.6 / 272.6
     - slice 2, ``ft_w_res_data[21]``
     - 15
     - 43.1 / 40.7
     - slice 6, ``ft_w_icmp_data[69]``
   * - feedthrough east
     - 722
     - 647.0 / 644.0
     - slice 6, ``ft_e_res_valid``
     - 15
     - 34.3 / 32.0
     - slice 6, ``ft_e_res_credit``
   * - control
     - 722
     - 572.9 / 575.8
     - slice 7, ``ctl_quota[7]``
     - 15
     - 25.9 / 23.6
     - slice 5, ``ctl_full_limit[2]``
   * - scan
     - 600 / 5,700
     - 512.3 / 5,422.7
     - slice 4, ``scan_in[0]``
     - 0
     - 18.8 / 16.9
     - slice 2, ``scan_in[0]``

The closest margins are on the early side at slice 5, at ``disp_data[27]`` (10.7 ps, 8.3 ps in
shift mode) and at ``ctl_full_limit[2]`` (10.9 ps, 8.6 ps in shift mode). The west feedthrough
keeps 40.4 ps of its late budget at slice 2 (37.4 ps in shift mode).

Latency
-------

.. list-table:: Insert latency on the release run, from the edge that samples ``desc_valid`` to the edge that samples ``res_valid``, worst of a create and an update (cycles)
   :header-rows: 1

   * - Slice
     - RTL, bench
     - RTL, netlist testbench
     - Netlists of both levels
   * - 0
     - 11
     - 11
     - 11
   * - 1
     - 11
     - 11
     - 11
   * - 2
     - 11
     - 11
     - 11
   * - 3
     - 11
     - 11
     - 11
   * - 4
     - 11
     - 11
     - 11
   * - 5
     - 11
     - 11
     - 11
   * - 6
     - 11
     - 11
     - 11
   * - 7
     - 11
     - 11
     - 11

``make latency-netlist`` writes these figures. It runs the bench's ``latency`` run on the RTL, then
its own testbench (``tb/netlist/latency_tb.sv``) on the RTL and on the top's final netlist with the
slice's final netlist in all eight instances. The testbench resets both domains for 40 cycles, waits
for the 256-cycle table clearing and the parser's 16 credits, and then sends one create and one
update to each slice with nothing else in flight. It checks each result's handle and slice number
and that only the addressed slice saw ``disp_valid``. ``scan_en`` and ``test_mode`` are held low
and ``clk_scan`` is still.

The netlist run is a zero-delay simulation in Icarus. It uses the platform's RVT cell models where
they lie, and ``tb/netlist/prepare.py`` writes a wrapper around the RVT model for every LVT and SLVT
cell of the netlists into the output folder and drops the filler and tap cells. The SRAMs are the
project's own models (``rtl/models``), whose module and pin names are those of the macros in the
slice's netlist. The target fails when a slice takes more than 12 cycles, when the netlists differ
from the bench's RTL figure, or when the two testbenches count differently on the RTL.
``make latency-netlist-case`` shows the check failing on a netlist log with slice 5 at 13 cycles
(``tests/cases/busplan_latency``).

The figures above are those of the final netlists of both levels of the release run, against the
RTL of the same commit. Sign-off's gate-level runs put one level's netlist beside the other level's
RTL, so this target is the only simulation of both netlists together. Every slice sees the same
number of registers, and the bound is 12 cycles. Flat timing of the same run counts 11 registers on
every slice's insert path as well, and meets setup and hold on each of them (12.2 ps of setup, and
hold from 11.5 ps).
