Leros-FTE integration notes
===========================

Leros-FTE is handed over as one hardened top level (``fte_top``) that contains eight hardened
slices (``fte_slice``). The chip places two copies of the top, one for each packet pipeline, and
connects each to its parser, buffer manager, exception queue and register host. The ports, formats
and ordering rules are specified in *Leros-FTE interface*, and the sizes and the floorplan in
*Leros-FTE plan*. The items below come from the flow's build folders
(``build/fte_top``, ``build/fte_slice``) and are not kept in the repository. Both levels are signed
off on the build of *make signoff of the signed-off flow, from a clean checkout*: ``make signoff``
of commit ``254db57`` in a fresh clone with an empty build folder, which built both levels from RTL
to GDS. The top's views below were written from that build (``make top-views``, after its GDS) and
compared with the flat timing of the same build.

The top's views (``make top-views``, ``flow/fte_top/abstract.tcl``) write each clock's clock tree
arcs again after ``write_timing_model`` (*Views and budgets studied on r13b*). ``write_timing_model`` picks the earliest and latest
register clock pin by their whole latency, the slices' own clock tree arcs included, but writes only
the top's network part of it; the latest pin of ``clk`` is a slice's clock pin, so the late arc
left out the slice's own tree (385.8 ps where 645.9 ps was meant, at the slow corner). The arcs
now come from ``report_clock_latency -include_internal_latency`` in the model's own conditions.

.. list-table:: Clock tree arcs of the top's views, rising edge, make run of ``254db57`` (ps)
   :header-rows: 1

   * - Clock, corner
     - min
     - max
     - flat timing, min and max, with the SDC's driving cell
   * - ``clk``, slow
     - 476.0
     - 634.5
     - 522.3 and 690.6
   * - ``clk``, fast
     - 301.1
     - 407.1
     - 317.7 and 426.7
   * - ``clk``, typical
     - 366.3
     - 489.4
     - not run
   * - ``clk_cfg``, slow
     - 510.5
     - 565.2
     - 586.4 and 641.8

The flat figures are those of ``make flat-timing`` of the same build (``clock_latency.txt`` of
``func_slow`` and ``func_fast``), without derates, as the views are written. The views leave out
the clock pin's driver, which the chip's timing adds. The earliest clock pin in flat timing is one
of the top's own at both corners (``scan_lockup_7`` at the slow corner, a dispatcher register at
the fast one), so the difference there is taken for the driving cell alone: 46.3 ps at the slow
corner and 16.6 ps at the fast one (46.1 and 16.1 ps on run r13b). Less that, the flat design's latest register (in ``u_slice_4``) lies
9.8 ps beyond the late arc at the slow corner and 3.0 ps at the fast one; on run r13b, timed on the
slice views with the driving cell, the same comparison read 8.2 and 1.6 ps (*Views and budgets
studied on r13b*). ``clk_scan`` has no arcs: the views are written in function mode.

Every clock-to-output arc of these views, as of the slice's, is the late arrival at its corner:
OpenSTA's ``write_timing_model`` builds those arcs from the late side only, and sets the SDC's
derates aside while it builds the model. The early side that the chip reads is therefore late by
the difference of the two arrivals at one corner (4.9% at the slice's ``icmp_data[16]`` at the fast
corner: 207.8 against 198.1 ps). The top's own ECO times the slices' arcs with an early derate of
0.90 for this reason; the chip's timing of the top's views needs the same care, or flat timing
with the netlists and parasitics below.

Hand-over
---------

.. list-table::
   :header-rows: 1

   * - Item
     - For
     - Contents
   * - GDS
     - top, slice
     - the top with its eight slices, and the slice alone
   * - LEF abstracts
     - top, slice
     - outline, pins, obstructions on M1 to M7 for the top and M1 to M6 for the slice, the
       monitor keep-out in the top
   * - Liberty views
     - top, slice
     - one view per corner: slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V) and typical (TT,
       0.70 V)
   * - netlist and parasitics
     - flat, both levels
     - the final netlists of the top and the slice, and SPEF per corner for each, to be read
       with the slices' parasitics under their instance paths
   * - SDC
     - top, slice
     - one file for each mode, ``func`` and ``shift``, in ps and fF
   * - pin order
     - top, slice
     - every pin with its edge, layer and position
   * - bus plan
     - top
     - every top-level bus with its stations, layer, repeaters, feedthroughs and the flat-timing
       slack of each segment, and the latency per slice measured in RTL and netlist simulation
   * - port budgets
     - top, slice
     - the budgets of *Leros-FTE plan*, section Port budgets, as confirmed by flat timing in all
       eight placed contexts

Each Liberty view is written in a session that has only its own corner loaded, from constraints
without a driving cell on the clock port. A view's clock-to-output therefore leaves out the port's
driver, which the chip's own timing adds. The SRAMs inside the slices have only a typical view,
which the views use at every corner with a 10% derate, so every figure that depends on SRAM timing
is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - The chip provides
   * - ``clk``
     - south
     - core clock, 909 ps (1.1 GHz)
   * - ``clk_cfg``
     - north
     - register port clock, 4.0 ns, asynchronous to ``clk``
   * - ``clk_scan``
     - south
     - scan shift clock, 10.0 ns, used only with ``test_mode`` at 1
   * - ``rst_n``
     - south
     - core reset, active low, at least 16 cycles of ``clk``
   * - ``rst_cfg_n``
     - north
     - register port reset, active low, at least 4 cycles of ``clk_cfg``

The three clocks are asynchronous to each other. Both resets are asynchronous at the pins and are
synchronized inside the top, so each clock must run while its reset is asserted, and each acts
over the interval of cycles given in *Leros-FTE interface*, section Resets. The resets may
be asserted alone or together, in either order. The top's views give its clock insertion delay,
which the chip's tree balances against the registers on the other side of each port.

Every input and output delay of the top counts from the mean clock arrival over the top's own
registers, midway between the early and the late arrival, with the registers inside the slices left
out. The SDC sets each delay against the clock pin of the top's register nearest that mean. The
top's sign-off, its views and flat timing all count from this mean, and sign-off and flat timing
pick the same register. On the make run of ``254db57`` it is
``u_icmp_merger.g_slice[2].u_fifo.entry[125]`` at the slow corner (mean 618.9 ps for ``clk``) and
``g_return[0].g_station.u_station.out_icmp_data[26]`` at the fast corner (366.7 ps).

Credits and streams
-------------------

The parser must start with no credit and must clear its credit count whenever ``rst_n`` is
asserted. It may send one descriptor for each ``desc_credit`` pulse that it has received, at most
one a cycle. After ``rst_n`` ends, the top returns 16 credits, one a cycle, the first within 300
cycles, and afterwards one for each descriptor that leaves its dispatch queue. A descriptor sent
without a credit has an undefined outcome. To sustain one descriptor a cycle, the round trip from a
credit pulse through the parser to the descriptor it pays for, and back, must stay within 16
cycles.

Results have no back-pressure, so the buffer manager must accept a result in every cycle. Eviction
notices and ICMP requests wait for ``evict_ready`` and ``icmp_ready``. A notice is never dropped,
and a long stall of ``evict_ready`` stops the sweep and any create that needs an eviction, and
delays timeouts. ICMP requests are dropped inside the slices when ``icmp_ready`` is low long
enough, and counted in ``ICMP_DROP_COUNT``. Results and notices name a train by slice, index and
generation, and a notice leaves only after every result of its slice that left the slice before it
(*Leros-FTE interface*, section Ordering where requests meet).

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Use
   * - ``test_mode``
     - 1
     - 1 selects ``clk_scan`` for both clock domains and holds both resets released; 0 in function
   * - ``scan_en``
     - 1
     - 1 shifts the chains; 0 in function and in capture
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - eight chains balanced within one flip-flop, 5,926 or 5,927 each

All scan and test pins are on the south edge. ``test_mode`` is static: the chip sets it before the
clocks start and never changes it while they run, because the clock mux behind it has no glitch
protection. Shift runs at the 10 ns of ``clk_scan``, and capture uses the same clock with
``scan_en`` low. A chain may invert, since the kit's scan flip-flop has only an inverted output,
and the parity of each chain is given below.

Chain *i* runs from ``scan_in[i]`` through the four chains of slice *i*, in index order, as the
RTL connects them, and then through an eighth of the top's own flip-flops, which the flow stitches
by location, to ``scan_out[i]``. The register port's flip-flops, on ``clk_cfg`` in function mode,
all sit at the end of one chain behind a lockup latch (DLLx1, open while the core side's clock is
low), so that the shift from the core's clock tree into the register port's keeps half a shift
cycle of hold. Each chain is measured by ``make scan-flush`` on the placed top's netlist with the
signed-off slice netlist in every slice (run *Top with shared ties, chains through the slices and
the new clock tree*); which chain takes the register port follows the placement.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Slice
     - ``scan_out`` against ``scan_in``
   * - 0
     - 5,926
     - 0
     - not inverted
   * - 1
     - 5,926
     - 1
     - not inverted
   * - 2
     - 5,927
     - 2
     - inverted
   * - 3
     - 5,926
     - 3
     - not inverted
   * - 4
     - 5,926
     - 4
     - not inverted
   * - 5
     - 5,927
     - 5
     - inverted
   * - 6
     - 5,926
     - 6
     - not inverted
   * - 7
     - 5,927 and the lockup latch
     - 7
     - inverted

Monitor keep-out
----------------

The die's process and voltage monitor sits in a 40 x 60 um keep-out inside the top, centred at 60%
of the top's width and at half its height. It spans x 405.347 to 445.347 um and y 147.255 to
207.255 um from the top's lower left corner (*Leros-FTE top floorplan*). Both outlines are fixed,
so it does not move. The top
puts no cells, no signal routing and no power on M1 to M7 there, and only its M8 and M9 power cross
it. The chip places the monitor in this keep-out. Its connections cannot cross the top on M1 to M7,
which the top uses all around it. The keep-out is part of the top's layout, so both copies of the
top carry it.

Power
-----

The top's supply pins are on M9, and the top is fed at the chip's bump positions rather than along
all its straps. The static drop of each rail is held at 3% in all, 1.0% inside a slice and 2.0% in
the top, on the assumption of 2.5 mW for each 256x64 SRAM, 1.5 mW for each 256x32 SRAM and 2 mW
for each 128x64 two-port SRAM (18 mW a slice). Sign-off's power check on the final netlists of
the make run of ``254db57`` reads 481.7 mW for the top at TT on the workload run, each slice
counted with the 58.9 mW of its own run. This is an estimate: the SRAMs' power is what their
typical-only views and the figures above give, and the activity comes from a run without cell
delays, so glitch power is left out.
