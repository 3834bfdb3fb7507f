Leros-FTE bus plan
==================

Every bus between the top and a slice is one register-to-register hop of 909 ps. The top's
stations sit in the spine, each slice registers every port right behind its pins, and the
returns of slices 1 and 5 pass through the feedthrough registers of slices 2 and 6. This page
lists the buses as they were routed, with the slack of each segment from flat timing. The
planned split of a hop and the slice's port budgets are in *Leros-FTE plan*, section Port
budgets.

Buses and stations
------------------

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Segment
     - Registers at its ends
     - Layers
   * - descriptors and credit
     - 130
     - west pins to the dispatcher
     - descriptor input register, dispatcher
     - M4 in the spine
   * - dispatch, south and north row
     - 108 a row
     - dispatch station to each slice of the row
     - ``g_station[h].u_station``, slice input register (``u_input.in_word``, ``in_valid``)
     - M4 and M6 in the spine, M5 at the slice pins
   * - tick and settings
     - 23 a row (tick, quota, full limit)
     - dispatch station to each slice
     - the station's tick and settings copies, the slice's control registers
     - as the dispatch bus
   * - return bundle, slices 0, 2, 3, 4, 6 and 7
     - 142
     - slice port registers to the return station
     - slice result, notice and ICMP registers, ``g_return[i].g_station.u_station``
     - M4 and M6 in the spine, M5 at the slice pins
   * - return bundle, slices 1 and 5
     - 142
     - slice port registers across the column channel into the west feedthrough of slice 2
       or 6, then from its east feedthrough to the return station
     - slice port registers, ``u_feedthrough`` registers of slice 2 or 6, return station
     - M5 in the channel and at the pins, M7 over the slices
   * - results, notices out
     - 49, 66
     - mergers to the east pins
     - merger outputs, output registers
     - M4
   * - ICMP requests
     - 98
     - merger to the north pins
     - ICMP output register
     - M7 over the north row
   * - register port
     - 85
     - north pins to the port's ``clk_cfg`` registers
     - ``u_cfg_port``
     - M7 over the north row

Segment slack
-------------

The figures come from ``make flat-timing`` on run r13b of *Top closed on slice views with their
parasitics* (``FLAT_OUT=build/flat_r13b``), with the signed-off slice's netlist and parasitics in
all eight slices. They are the worst path that crosses each slice's boundary, in either direction,
at the slow corner for setup and the fast corner for hold. A path that leaves a slice and enters it
again (the scan chains, stitched through the top) counts on both sides.

.. list-table:: Worst flat-timing slack across each slice's boundary, function mode, run r13b (ps)
   :header-rows: 1

   * - Slice
     - into the slice, setup at SS
     - out of the slice, setup at SS
     - into the slice, hold at FF
     - out of the slice, hold at FF
   * - 0
     - 140.3
     - 141.9
     - 5.3
     - 146.3
   * - 1
     - 251.4
     - 251.4
     - 9.9
     - 122.5
   * - 2
     - 228.6
     - 69.9
     - 30.0
     - 11.0
   * - 3
     - 121.7
     - 243.9
     - 15.8
     - 19.6
   * - 4
     - 171.5
     - 146.9
     - 3.5
     - 100.2
   * - 5
     - 177.0
     - 214.7
     - 5.5
     - 81.2
   * - 6
     - 235.7
     - 55.2
     - 22.5
     - 9.3
   * - 7
     - 112.1
     - 205.5
     - 21.5
     - 18.2

Every segment meets setup and hold. The closest are the dispatch and settings segments into
slices 0, 4 and 5 at FF (3.5 to 5.5 ps of hold), and the feedthrough returns of slices 2 and 6 to
the result merger at SS (55.2 and 69.9 ps of setup). Shift mode gives the same hold figures, and
setup in shift has over 4 ns to spare. The repeaters on each segment are placed by the top's
repair.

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

A trial of that round on the clean build of commit ``f24124a``, with the slice of that build, put
130 buffers at 70 slice pins, and flat timing of the result gave the early sides below (function
mode, FF). The late sides are those of the first clean build, which the round moves by at most
the delay of its buffers. Every crossing met hold flat at FF in both modes (+9.5 ps at the closest); the slow corner of the trial was not run.

.. list-table:: Early side of the port budgets after the trial of the budget round, worst place of each group (ps)
   :header-rows: 1

   * - Group
     - Early side used (FF)
     - Minimum
   * - dispatch
     - 16.7 (slice 5, ``disp_data[41]``)
     - 15
   * - returns
     - -21.2 (slice 6, ``res_data[10]``)
     - -30
   * - credits
     - 25.5 (slice 0, ``icmp_credit``)
     - 15
   * - control
     - 21.4 (slice 1, ``ctl_quota[1]``)
     - 15
   * - feedthrough west
     - 52.1 (slice 6, ``ft_w_icmp_data[76]``)
     - 15
   * - feedthrough east
     - -8.8 (slice 6, ``ft_e_evict_data[15]``)
     - -30
   * - scan
     - -18.6 (slice 6, ``scan_out[3]``)
     - -30

On the first clean build the late sides used up to 655.2 ps of 722 (dispatch, slice 7), 299.7 ps
of 310 (west feedthrough, slice 2) and 572.3 ps of the chains' 600 in function mode (5,484.4 ps
of 5,700 in shift), with every other group 85 ps or more inside its budget. ``make flat-timing``
judges every place of every group in both modes and fails on any that lies outside; its full
table is ``budgets.csv`` in its output folder, and ``budgets.txt`` also gives the room for one
budget a group as built.

Latency
-------

.. list-table:: Insert latency, from the edge that samples ``desc_valid`` to the edge that samples ``res_valid``
   :header-rows: 1

   * - Slice
     - RTL
     - slice netlist, synthesized
     - slice netlist, routed
   * - 0 to 7
     - 11 cycles, create and update
     - 11 cycles, create and update
     - 11 cycles, create and update

The RTL figures come from the bench's ``latency`` run, and the netlist figures from sign-off's
gate-level runs of the same bench, with the slice's netlist in all eight slice instances (run
*Slice to sign-off*). Every slice sees the same number of registers, so the figures are equal by
construction, and the bound is 12 cycles.
