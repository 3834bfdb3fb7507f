Leros-FTE top floorplan
=======================

The top level ``fte_top`` holds the eight hardened slices in two rows of four, with a spine
between the rows that holds the top logic, its buses and the process and voltage monitor.
Descriptors enter at the west end of the spine and results and notices leave at its east end,
so data flows west to east along it. Every slice turns its port edge (the north edge of the
master) to the spine, and the north row is mirrored about the x axis (MX) to do so. This page
derives the sizes from the slice outline and gives them as the flow builds them on the slice's
final outline. The figures would follow the slice if its outline changed, and the script finds
every slice by its master.

Outline
-------

The slice's outline was fixed at RTL freeze at 167.67 x 111.78 um (1.5:1, 54% utilization at the
floorplan on the netlist of that time), and its setup gives it as numbers, so that a later RTL
change cannot move it. The top below is sized from the slice's abstract, and the specification's
limits hold both outlines (at most 18,743 um\ :sup:`2` for the slice and 251,317 um\ :sup:`2`
for the top). The figures are those of the floorplan stage of the make runs from a clean
checkout, which gives the same outline every time.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 24 16 60

   * - Figure
     - Value
     - Derivation
   * - column step
     - 179.664 um
     - slice width plus 12 um, rounded down to whole M5 tracks (3,743 of 0.048 um)
   * - column channel
     - 11.994 um
     - column step less the slice width
   * - core width
     - 706.752 um
     - three column steps, one slice and one M5 track, rounded up to whole sites (0.054 um)
   * - die width
     - 708.912 um
     - core plus a 1.08 um margin on each side
   * - core height
     - 352.35 um
     - die width / 2 less the margins, rounded to whole rows (1,305 of 0.27 um)
   * - die height
     - 354.51 um
     - core plus the margins (2.000:1 to within 0.02%)
   * - spine
     - 128.736 um
     - between the rows as placed, about 1.15 slice heights

We step the columns by whole M5 tracks because the slice's north pins are on M5. Every column then
snaps to its tracks by the same offset (0.024 um here), and no channel can grow past 12 um, which
is the most that the specification allows. The spare track in the core width absorbs that snap at
the east end. The margin keeps the pins outside the power grid, whose straps end at the core edge.

.. list-table:: Slices as placed (lower left corner of the outline)
   :header-rows: 1

   * - Slices
     - x (um)
     - y (um)
     - Orientation
   * - 0, 1, 2, 3
     - 1.104, 180.768, 360.432, 540.096
     - 1.104
     - R0
   * - 4, 5, 6, 7
     - 1.104, 180.768, 360.432, 540.096
     - 241.620
     - MX

Slice i stands in column i mod 4, counted west to east, and in row i div 4, with row 0 in the
south. The slices are placed with ``place_macro``, which puts their pins on the routing tracks and
their origin on the manufacturing grid, and are then fixed.

Monitor
-------

The monitor is a 40 x 60 um keep-out centred at 60% of the die width and at half its height, at
(425.347, 177.255) um. It spans x 405.347 to 445.347 um and y 147.255 to 207.255 um, which puts it
in front of the port edges of slices 2 and 6 (x 360.432 to 528.102 um). It has a placement blockage
and a routing blockage on each of M1 to M7, and the rows under it are cut at its edges. The power
grid stops there on every layer below M8, so only M8 and M9 straps cross it. It leaves two
channels in the spine, of 34.371 um between it and the south row and 34.365 um between it and the
north row.

The dispatch bus to slices 2, 3, 6 and 7 and the return bundles of slices 0 and 4 must pass the
monitor through these channels. Each channel carries the dispatch bus of its row, which is the
carried descriptor fields with each slice's valid, credit, tick and reset, and the settings (106
wires), and one return bundle of the carried result, notice and ICMP fields with their valids,
credits and the ICMP drop (145 wires), as counted in *Leros-FTE plan* (section Top outline) from
*Leros-FTE top level* (section Carried fields). On M4 and M6 a 34.4 um channel has 716 and 537
tracks, and the M6 straps of the grid take about 14% of the latter, which leaves about 1,180. The
two buses fill 251 of them (21%). The bundles of slices 1 and 5 as well would raise that to 34%.

Feedthrough
-----------

Slices 1 and 5 therefore send their return bundles through slices 2 and 6 instead. A bundle leaves
the port edge of slice 1 into the spine, turns into the 12 um channel between columns 1 and 2, and
enters slice 2 on its west edge, where the feedthrough pins lie on M4 between 7.1 and 58.5 um from
the port edge. It leaves on the east edge at the same heights, past the monitor, and runs to the
mergers at the east end of the spine. The feedthrough register in slice 2 takes the place of the
return station that every other slice has in the spine, so every slice sees the same number of
registers. The 145 wires of a bundle take about a third of the 250 M5 and 187 M7 tracks of the
column channel. The feedthroughs of the other six slices are unused, and the top ties their inputs
low.

Pins
----

Each interface sits on the edge of the unit that it connects to, and within its edge the pins run
in the order of the data flow. Pins on the west and east edges lie on M4 within the spine, where
the input register and the mergers stand. Pins on the north and south edges lie on M7, the only
routing layer that crosses the slices.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 20 34 10 8 28

   * - Interface
     - Pins, in order
     - Edge
     - Layer
     - Span
   * - descriptors
     - ``desc_credit``, ``desc_valid``, ``desc_data[0:127]``
     - west
     - M4
     - the spine, north to south
   * - results
     - ``res_valid``, ``res_data[0:47]``
     - east
     - M4
     - north half of the spine
   * - eviction notices
     - ``evict_ready``, ``evict_valid``, ``evict_data[0:63]``
     - east
     - M4
     - south half of the spine
   * - register port
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_ack``, ``cfg_rdata``
     - north
     - M7
     - over columns 0 and 1, where the register block sits
   * - ICMP requests
     - ``icmp_data[0:47]``, ``icmp_valid``, ``icmp_ready``, ``icmp_data[48:95]``
     - north
     - M7
     - over columns 2 and 3, near the ICMP merger
   * - clock, reset, test
     - ``scan_in``, ``scan_en``, ``test_mode``, ``clk_scan``, ``clk``, ``rst_n``, ``scan_out``
     - south
     - M7
     - 80 um around the middle, over the channel between columns 1 and 2

North and south pins cross a row of slices on M7 to reach the spine. The clock and reset pins sit
over the column channel between slices 1 and 2, so that their wires can also reach the spine
through the channel.

Rows and utilization
--------------------

Standard-cell rows stand only in the spine, 1.08 um clear of the slices' port edges, and none are
made in the column channels, which stay plain. The floorplan of the make run of ``254db57`` makes
690 row segments in the spine, and counted over the whole core with the slices its utilization is
62.0%. The spine's fill was measured in the first run of *Top placed with the slices' placed
views*, on the 64-slot slice and a smaller die. There the spine held 674 row segments with
80,490 um² of sites, and the top logic, 24,115 cells at synthesis against the plan's 15,000, was
29,924 cells and 5,120 um² as placed with its port, repair and scan buffers, so the spine was
6.4% full (6.6% with the taps and end caps). The spine is sized by the outline and the monitor
rather than by the top logic, so the placer is free to put each unit near the pins and slices that
it serves.

Power grid
----------

.. list-table:: Top power grid
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - rails on every row
     - spine
   * - M5, M6
     - 0.12 and 0.288 um pairs at 5.4 um, as in the slice
     - spine and column channels
   * - M7
     - 0.544 um pairs at 10.8 um, north to south
     - the whole die except the monitor, joined to the slices' M6 pins below
   * - M8, M9
     - 1.6 um pairs at 21.6 um
     - the whole die, the monitor included, with the block pins on M9

Vias from M6 to M7 use a cut pitch of 0.078 um and vias from M8 to M9 a cut pitch of 0.114 um,
because the default arrays of the grid generator break the kit's cut spacing there. The grid is
fed at its M9 pins. Sign-off's ir check reads its static drop at 1.48% on VDD and 1.36% on VSS
(estimate, make run of ``254db57``).

Checks of the final layout
--------------------------

``make check-final BLOCK=fte_top`` holds the routed top to this floorplan. It builds the monitor
keep-out from the same size and centre as the floorplan script and finds no instance inside it,
fillers and taps included, and no wire, via, power shape or pin on M1 to M7. The six channels
between columns must be at most 12 um wide, while the spine holds the monitor and is not a plain
channel. The die height may differ from half the width by half a row at most, because the core
height is rounded to whole rows. Slices 0 to 3 must stand in R0 in the south half and slices 4 to
7 in MX in the north half, and every port group of the Top pins table must lie on its edge and layer,
with no signal port outside a group. Signal routing above M7 is left to the routing check of the
sign-off command. ``make check-final-floorplan-case`` loads the top, puts a buffer and a wire into
the keep-out, widens a channel, turns a north slice to R0 and makes the die 1 um higher, and passes
only when each of these is reported.

What rests on estimates
-----------------------

In the make run of ``254db57`` the top is built on the views written from the routed slice of the
same run, with its clock tree and wire parasitics. The SRAMs inside the slice have only a typical view, so every
figure of the top that depends on SRAM timing is an estimate, and so is the static drop above,
which rests on the SRAM power of the specification.
