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

.. list-table:: Port budgets in the eight contexts, worst place of each group, function mode, run r13b (ps)
   :header-rows: 1

   * - Group
     - Late side used (SS)
     - Budget
     - Early side (FF)
     - Minimum
   * - dispatch
     - 677.4 (slice 3, ``disp_data[124]``)
     - 722
     - -2.1 (slice 0, ``disp_valid``)
     - 40
   * - returns
     - 551.6 (slice 0, ``res_data[35]``)
     - 722
     - -17.2 (slice 2, ``icmp_data[18]``)
     - 0
   * - credits
     - 388.1 (slice 5, ``icmp_credit``)
     - 722
     - 14.1 (slice 4, ``evict_credit``)
     - 40
   * - control
     - 614.4 (slice 3, ``ctl_full_limit[3]``)
     - 722
     - -0.8 (slice 4, ``tick``)
     - 40
   * - feedthrough west
     - 323.5 (slice 2, ``ft_w_res_data[19]``)
     - 310
     - 9.6 (slice 2, ``ft_w_icmp_credit``)
     - 0
   * - feedthrough east
     - 638.3 (slice 6, ``ft_e_res_valid``)
     - 722
     - -8.2 (slice 6, ``ft_e_evict_data[23]``)
     - 0
   * - scan
     - 557.4 (slice 7, ``scan_in[0]``)
     - 455
     - -30.0 (slice 6, ``scan_out[3]``)
     - 0

The late side holds everywhere except the west feedthrough of slice 2, by 13.5 ps, and the scan
inputs, whose 455 ps in function mode (5,000 ps in shift) is less than the top's own input delay on
``scan_in`` plus its wires. The early side misses in most contexts: the slices' SDC expects inputs
40 ps after the slice's mean clock, and the top delivers some as early as 4.6 ps before it, 44.6 ps
short of that minimum. The slices'
views carry each port's real hold requirement, which the top meets, and every such crossing meets
hold in flat timing (above), so these are misses against the budget and not against the paths. 74
places miss in all (both modes). ``make flat-timing`` fails on them; its full table is
``budgets.csv`` in its output folder.

The same check now also gives the room for one budget a group as built (*Views and budgets studied
on r13b*): the slice timed alone with its SDC gives each port's worst slack against its budget, so
an input takes any outside delay from its minimum less its hold slack (FF) to its budget plus its
setup slack (SS), and an output leaves the same range outside; against that stands what every
place of the group gives, late side in function mode, early side in either mode.

.. list-table:: Room for one budget a group, r13b and the signed-off slice (ps)
   :header-rows: 1

   * - Group
     - Late: slice takes up to
     - top gives
     - room
     - Early: slice takes from
     - top gives
     - room
   * - dispatch
     - 743.7 (``disp_valid``)
     - 677.4
     - 66.3
     - 22.2 (``disp_data[25]``)
     - -4.6
     - -26.9
   * - returns
     - 732.5 (``evict_data[14]``)
     - 551.6
     - 180.9
     - -38.5 (``res_valid``)
     - -17.2
     - 21.3
   * - credits
     - 749.8 (``res_credit``)
     - 388.1
     - 361.6
     - 23.8 (``icmp_credit``)
     - 11.6
     - -12.2
   * - control
     - 746.5 (``tick``)
     - 614.4
     - 132.1
     - 19.6 (``rst_n``)
     - -3.3
     - -23.0
   * - feedthrough west
     - 553.9 (``ft_w_icmp_valid``)
     - 323.5
     - 230.4
     - -1.2 (``ft_w_icmp_data[28]``)
     - 9.6
     - 10.8
   * - feedthrough east
     - 738.3 (``ft_e_evict_data[6]``)
     - 638.3
     - 100.1
     - 15.3 (``ft_e_res_credit``)
     - -8.2
     - -23.5
   * - scan
     - 573.6 (``scan_out[2]``)
     - 557.4
     - 16.2
     - -13.3 (``scan_in[1]``)
     - -30.0
     - -16.7

Every late side has room: one figure a group would hold on both sides as built, for the west
feedthrough anywhere from 323.5 to 553.9 ps in place of 310 ps, and for the chains in function
mode from 557.4 to 573.6 ps in place of 455 ps. The chains' shift-mode budget was not studied (the
slice alone is timed in function mode only). Five early sides have none: the slice was repaired
for hold against the 40 ps minimum (0 ps at the chains and outputs), with 13 to 25 ps to spare at
its binding ports, while the top,
repaired against the slices' views, delivers some ports earlier than that. A minimum that both
sides meet needs one of them rebuilt against it, for example the slices against about -10 ps
(their hold repair would then add about 32 ps at the binding dispatch port), with the
top checked against the same figure. That has not been done; every one of these crossings meets
hold in flat timing, port by port.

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
