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

The figures come from ``make flat-timing`` on the first routed top (run *Top through clock tree,
routing and GDS*, which still carries the earlier slice views and outline) with the signed-off
slice's netlist and parasitics in all eight slices. They are the worst path that crosses each
slice's boundary, in either direction, at the slow corner for setup and the fast corner for hold.

.. list-table:: Worst flat-timing slack across each slice's boundary, function mode (ps)
   :header-rows: 1

   * - Slice
     - into the slice, setup at SS
     - out of the slice, setup at SS
     - into the slice, hold at FF
     - out of the slice, hold at FF
   * - 0
     - 336.9
     - 123.6
     - 12.7
     - 59.5
   * - 1
     - 294.2
     - 295.1
     - -31.6
     - 98.0
   * - 2
     - 241.2
     - 4.7
     - -3.9
     - -26.0
   * - 3
     - 164.7
     - 114.0
     - -0.3
     - -12.6
   * - 4
     - 294.5
     - 143.2
     - -21.7
     - 65.9
   * - 5
     - 289.5
     - 311.3
     - -35.8
     - 75.8
   * - 6
     - 291.1
     - -17.8
     - -18.0
     - -15.3
   * - 7
     - 165.5
     - 130.8
     - -11.4
     - -3.5

Setup holds on every segment but one. The return bundle of slice 6 misses by 17.8 ps at the
result merger's clock gate enable (``u_result_merger.u_merge_gate``), where the feedthrough's
valid from slice 6's east edge arrives late in the cycle. Hold misses by up to 35.8 ps on the
dispatch, settings and credit segments, and by up to 26.0 ps on the return segments. Both come
from the top's register tree, which reaches the stations 522 to 825 ps after the clock pin at the
slow corner (*Top through clock tree, routing and GDS*), so that a station and the slice port
registers facing it are skewed against each other. The repeaters on each segment are placed by
the top's repair, and their count will change with the tree.

.. list-table:: Port budgets in the eight contexts, worst place of each group, function mode (ps)
   :header-rows: 1

   * - Group
     - Late side used (SS)
     - Budget
     - Early side (FF)
     - Minimum
   * - dispatch
     - 596.2 (slice 7, ``disp_credit``)
     - 722
     - -27.1 (slice 5, ``disp_valid``)
     - 40
   * - returns
     - 563.5 (slice 0, ``res_data[18]``)
     - 722
     - -41.8 (slice 2, ``evict_data[2]``)
     - 0
   * - credits
     - 405.7 (slice 5, ``evict_credit``)
     - 722
     - -15.6 (slice 6, ``evict_credit``)
     - 40
   * - feedthrough west
     - 314.8 (slice 2, ``ft_w_evict_data[1]``)
     - 310
     - 47.8 (slice 6)
     - 40
   * - feedthrough east
     - 696.7 (slice 6, ``ft_e_res_valid``)
     - 722
     - -26.9 (slice 2, ``ft_e_icmp_valid``)
     - 0

The late side holds everywhere except the west feedthrough of slice 2, by 4.8 ps, and a scan
input of slice 2, by 7.4 ps against its 455 ps in function mode. The early side misses in most
contexts for the same reason as hold above. ``make flat-timing`` fails on these until the top's
tree is rebuilt, and it runs again on every routed top. Its full table is ``budgets.csv`` in its
output folder.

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
