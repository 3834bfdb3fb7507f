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
     - slice port registers at the pin edge of slice 1 or 5, some 105 um along it and across the
       column channel into the west feedthrough of slice 2 or 6, then from its east feedthrough
       to the return station; each of the 213 wires that came within 30 ps of the west budget
       has a BUFx12f driver at the source and a BUFx6f repeater halfway (the top's budget round)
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

The figures come from ``make flat-timing`` on the third run of "The top's budget round on the
late side, and a routing clean-up" (``runs/2026-12-27-top-late-budget.rst``, commit ``bedac55``),
with the signed-off slice's netlist and parasitics in all eight slices. They are the worst path
that crosses each slice's boundary, in either direction, at the slow corner for setup and the fast
corner for hold. A path that leaves a slice and enters it again (the scan chains, stitched through
the top) counts on both sides.

.. list-table:: Worst flat-timing slack across each slice's boundary, function mode, commit bedac55 (ps)
   :header-rows: 1

   * - Slice
     - into the slice, setup at SS
     - out of the slice, setup at SS
     - into the slice, hold at FF
     - out of the slice, hold at FF
   * - 0
     - 119.2
     - 176.4
     - 51.9
     - 114.9
   * - 1
     - 297.2
     - 272.7
     - 49.6
     - 103.4
   * - 2
     - 250.3
     - 46.1
     - 27.6
     - 12.9
   * - 3
     - 96.8
     - 217.4
     - 32.0
     - 24.8
   * - 4
     - 216.4
     - 176.9
     - 40.6
     - 99.0
   * - 5
     - 229.8
     - 259.4
     - 39.7
     - 74.4
   * - 6
     - 225.6
     - 83.4
     - 38.5
     - 16.1
   * - 7
     - 85.2
     - 135.8
     - 31.9
     - 31.3

Every segment meets setup and hold. The closest are the returns out of slices 2 and 6 at FF
(12.9 and 16.1 ps of hold) and the feedthrough returns of slice 2 to the result merger at SS
(46.1 ps of setup). Shift mode gives the same hold figures, and setup in shift has over 4 ns to
spare. The repeaters on each segment are placed by the top's repair, and on the west feedthrough
by its budget round (above). On run r13b, before the new slice and the budget round, the closest
were 3.5 ps of hold into slice 4 and 55.2 ps of setup out of slice 6.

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
