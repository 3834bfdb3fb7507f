Leros-FTE bus plan
==================

Every bus between the top and a slice is a chain of register-to-register hops of 909 ps, valid with
credit return. The dispatch and return stations sit in the spine, each slice registers every port
right behind its pins, and the returns of slices 1 and 5 pass through the feedthrough registers of
slices 2 and 6. The planned split of a hop and the slice's port budgets are in *Leros-FTE plan*,
section Port budgets, and the stations of an insert are in *Leros-FTE top level*, section Stages.

The segment tables on this page are written by ``make bus-plan`` from the routed databases and
four flat timing sessions, and included from ``bus_plan_segments.rst``. That file is generated and
is not edited by hand. The text around it says how the tables are made and what they showed on
the signed-off build of commit ``254db57``.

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
   SPEF once for every instance and the top's SDC of the mode with the clocks propagated, frees
   ``scan_en`` in shift mode and gives the SRAMs the slice's derate. Each session takes about
   8 GB and 5 minutes, so make runs them one after the other.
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

On the build of commit ``254db57``
----------------------------------

The tables above were last written from the signed-off build of commit ``254db57``, with the
slice's netlist and parasitics in all eight instances.

The placer put return stations 0 and 4 beside the mergers, with the centre of their cells at x 495
and 460 um, while slices 0 and 4 span x 1 to 169 um. Their first hop therefore carries the spine
crossing, 57 and 52 mm of top wire with about 450 repeaters each (mostly BUFx3), and the hop from
the station to the mergers is short. Return stations 2, 3, 6 and 7 sit in front of their slices.
Dispatch station 1 sits around x 247 um, west of the columns that it serves (x 360 to 708 um), so
its hops to slices 3 and 7 are the longest dispatch hops (44 mm each) and have the least setup slack
of the dispatch bus (96.8 and 85.2 ps).

Inside slices 2 and 6 the feedthrough registers sit near the east edge. The wire between each
west pin of the feedthrough and its register runs 157 to 175 um inside the slice, mostly on M4 and
M6, and that of each east pin less than 30 um.

The spine's hops run mostly on M2 to M5. M6 carries at most 4.8 mm of any segment (the return of
slice 4), and M7 carries the ICMP and register-port buses over the north row (10.7 and 9.0 mm) but
less than 250 um of each feedthrough's west leg and 1.3 to 1.6 mm of each east leg.

Every timed segment meets hold in both modes. The least hold slack is on the hops from the return
stations to the mergers (10.0 ps from station 0 into the ICMP merger's FIFO, 12.4 ps from station 4)
and on the returns of slices 2 and 6 into their stations (12.9 and 16.1 ps). Hold is untimed only
on the last hop of chain 7, whose last top flop before ``scan_out[7]`` is a register-port flop
(``port_wdata[4]``). At SS in function mode the ICMP pin segment misses setup by 5.7 ps, on the
paths from ``icmp_ready`` into the ICMP output queue. The next closest are the ICMP data pins
(26.2 ps) and the east leg of slice 2's feedthrough into the result merger (46.1 ps). In shift mode
every segment has more than 4 ns of setup slack.

Port budgets
------------

Each slice port has a late budget (the outside delay that the top may use, counted from the
slice's mean clock arrival) and an early minimum. The late budgets are 722 ps for a normal port,
310 ps on the west side of the feedthrough and 600 ps for the chains in function mode (5,700 ps in
shift). On the early side an input must arrive 15 ps or more after the slice's mean clock (the
chains' inputs 0 ps), and an output is asked to hold no longer than 30 ps after it. The slice's
SDC (``constraints/fte_slice.func.sdc``) derives them.

The minimums lie between what each level gave on the first clean build ("Both levels from a clean
checkout"). The slice, repaired against 40 ps for inputs and 0 ps for outputs, took inputs from
23.8 ps and held its outputs to 37.5 ps, while the top delivered inputs as early as 4.2 ps before
the mean and asked outputs to hold up to 21.1 ps. A slice built against -20 ps for inputs could not
repair its hold: with the late side at 722 ps, ``u_input.in_word[42]`` had 58 ps of setup slack for
57 ps of hold delay. The top therefore lifts its remaining early inputs in its fifth ECO round, a
BUFx2 at a time at each slice pin that misses the minimum with 16 ps to spare
(``flow/fte_top/eco_budget.tcl``).

The table gives each group's late budget and early minimum with the worst place over all eight
slices, from ``make flat-timing`` of the top of the clean run of commit ``54ea5ae`` with the slice
of ``c35cdea`` in every instance ("The 4-bit generation, built from a clean checkout"), in
function mode unless noted. Every place of every group lies within its budget in both modes.

.. list-table:: Port budgets of the slice, worst place of each group in eight contexts (ps)
   :header-rows: 1

   * - Group
     - Late budget
     - Late side used (SS)
     - Early minimum
     - Early side used (FF)
   * - dispatch
     - 722
     - 622.6 (slice 7, ``disp_data[120]``)
     - 15
     - 18.3 (slice 1, ``disp_data[117]``)
   * - returns
     - 722
     - 611.8 (slice 0, ``res_data[5]``)
     - -30
     - -10.8 (slice 6, ``icmp_data[78]``)
   * - credits
     - 722
     - 424.8 (slice 5, ``icmp_credit``)
     - 15
     - 29.1 (slice 3, ``icmp_credit``)
   * - feedthrough west
     - 310
     - 305.2 (slice 6, ``ft_w_res_data[17]``); 308.8 in shift mode
     - 15
     - 62.4 (slice 2, ``ft_w_icmp_data[68]``)
   * - feedthrough east
     - 722
     - 642.0 (slice 6, ``ft_e_res_valid``)
     - 15
     - 33.0 (slice 2, ``ft_e_evict_credit``)
   * - control
     - 722
     - 566.9 (slice 0, ``ctl_full_limit[1]``)
     - 15
     - 20.1 (slice 1, ``ctl_quota[1]``); 18.0 in shift mode
   * - scan
     - 600 (5,700 in shift)
     - 483.4 (slice 7, ``scan_in[0]``); 5,396.1 in shift mode
     - 0
     - 18.7 (slice 2, ``scan_in[0]``)

The west feedthrough's budget assumes a channel of at most 12 um from the neighbour's port
registers, but the returns of slices 1 and 5 leave from their pin edge, some 105 um from the west
pins of slices 2 and 6: the make run of commit ``2efafff`` read 327.6 ps of 310 there in function
mode and 332.0 ps in shift mode (``u_slice_2/ft_w_res_data[0]``, 226 ps of slew at the pin). The
top's budget round now gives each slice input within 30 ps of its late budget a repeater halfway
and a strong driver (``flow/fte_top/eco_budget.tcl``). On the third run of "The top's budget round
on the late side, and a routing clean-up" the late sides used up to 679.5 ps of 722 (dispatch,
slice 7), 299.7 ps of 310 in function mode and 304.4 ps in shift mode (west feedthrough, slice 6,
``ft_w_evict_data[0]``) and 557.7 ps of the chains' 600 (5,475.2 of 5,700 in shift); every early
side met its minimum, the closest input at 26.4 ps (credits, slice 2, shift mode) and the closest
output at -21.4 ps (``u_slice_6/scan_out[3]``).


Latency
-------

.. list-table:: Insert latency, from the edge that samples ``desc_valid`` to the edge that samples ``res_valid``, worst of a create and an update (cycles)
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

The figures above are those of the netlists of commit ``254db57``, whose RTL had two generation
bits, against the RTL with four. The result's handle and slice number, which the testbench reads,
keep their place in both. Sign-off's gate-level runs put one level's netlist beside the other
level's RTL, so this target is the only run of both netlists together. Every slice sees the same
number of registers, and the bound is 12 cycles.
