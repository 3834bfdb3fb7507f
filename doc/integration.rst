Leros-FTE integration notes
===========================

Leros-FTE is handed over as one hardened top level (``fte_top``) that contains eight hardened
slices (``fte_slice``). The chip places two copies of the top, one for each packet pipeline, and
connects each to its parser, buffer manager, exception queue and register host. The ports, formats
and ordering rules are specified in *Leros-FTE interface*, and the sizes and the floorplan in
*Leros-FTE plan*. The items below come from the flow's build folders
(``build/fte_top``, ``build/fte_slice``) and are not kept in the repository. Every figure on this
page is from the release run, *Release 1.0: make signoff of commit f7da66f from a clean checkout*,
unless another run is named. That run is ``make signoff`` of commit ``f7da66f`` in a fresh clone
with an empty build folder, which built both levels from RTL to GDS and signed them off, followed
by ``make handoff`` in the same build folder, which wrote the top's views from its final database
and collected the files below.

The top's views (``make top-views``, ``flow/fte_top/abstract.tcl``) write each clock's clock tree
arcs again after ``write_timing_model`` (*Views and budgets studied on r13b*).
``write_timing_model`` picks the earliest and latest register clock pin by their whole latency, the
slices' own clock tree arcs included, but writes only the top's network part of it. The latest pin
of ``clk`` is a slice's clock pin, so the late arc would leave out the slice's own tree (383.3 ps
where 657.1 ps is meant, at the slow corner). The arcs therefore come from ``report_clock_latency
-include_internal_latency`` in the model's own conditions.

.. list-table:: Clock tree arcs of the top's views, rising edge, release run (ps)
   :header-rows: 1

   * - Clock, corner
     - min
     - max
     - flat timing, min and max, with the SDC's driving cell
   * - ``clk``, slow
     - 452.3
     - 657.1
     - 502.0 and 716.9
   * - ``clk``, fast
     - 285.5
     - 421.4
     - 302.4 and 441.4
   * - ``clk``, typical
     - 346.3
     - 505.4
     - not run
   * - ``clk_cfg``, slow
     - 530.2
     - 589.0
     - 598.8 and 659.1
   * - ``clk_cfg``, fast
     - 314.4
     - 352.1
     - 339.4 and 377.5
   * - ``clk_cfg``, typical
     - 393.9
     - 439.2
     - not run

The flat figures are those of ``make flat-timing`` of the same run (``clock_latency.txt`` of
``func_slow`` and ``func_fast``), without derates, as the views are written. The views leave out
the clock pin's driver, which the chip's timing adds. The earliest clock pin is the same in the
views and in flat timing at both corners (``scan_lockup_7`` for ``clk``), so the difference there
is the driving cell alone: 49.7 ps at the slow corner and 16.9 ps at the fast one. Less that, the
flat design's latest clock pin (an SRAM of ``u_slice_3`` at the slow corner, a register of the same
slice at the fast one) lies 10.1 ps beyond the late arc at the slow corner and 3.1 ps at the fast
one. Where the chip's own margins are thinner than that, it must time the top flat with the
netlists and parasitics below. Every register of ``clk_cfg`` is one of the top's, and there the
two differ by the driving cell alone, 68.6 to 70.1 ps at the slow corner and 25.0 to 25.4 ps at the
fast one. ``clk_scan`` has no arcs, because the views are written in function mode.

Every clock-to-output arc of these views, as of the slice's, is the late arrival at its corner.
OpenSTA's ``write_timing_model`` builds those arcs from the late side only, and sets the SDC's
derates aside while it builds the model. The early side that the chip reads is therefore late by
the difference of the two arrivals at one corner. For example, the slice of the release run, timed
alone at the fast corner with its views' constraints and no derates, gives ``icmp_data[16]`` an
early arrival of 210.1 ps and a late one of 218.5 ps (falling), 4.0% apart, and the fast view's arc
starts at 217.3 ps at its smallest load. The top's own ECO times the slices' arcs with an early
derate of 0.90 for this reason. The chip's hold timing on the top's views needs the same care, or
flat timing with the netlists and parasitics below.

Hand-off files
--------------

``make handoff`` collects what chip integration takes into ``build/handoff``, from the final
databases of both levels as ``make signoff`` leaves them. ``make signoff`` judges the layout and
does not write the top's views, so in its build folder (``build``) the target first writes them from
the top's final database (``make top-views``). Nothing else of the flow is run again. The GDS,
abstracts, Liberty views, netlists and parasitics are copied as the flow wrote them, and the target
writes the constraints, the pin tables and the flat netlist, and times the top, flat and alone, from
the hand-off's own files. ``HANDOFF_BUILD`` names another build folder, ``HANDOFF_FLAT`` the folder
of ``make flat-timing`` and ``HANDOFF_OUT`` another output folder. After the views, the release
run's target took 15 minutes with two sessions of two threads at a time, most of it in the six
sessions on the flat design that write the top's constraints and the four that time it, about two
and a half minutes each. The four sessions of the top alone take about half a minute each.

Before it copies anything, the target compares each source that the sign-off runs read (both GDS
files, both final databases and the slice's views) and the four constraint files of the checkout
with the sha256 that the sign-off reports record, and it stops at the first difference. It also
stops when the top's GDS log does not say that the eight slice instances took the slice's layout.
``MANIFEST.txt`` then lists every file with its sha256 and source, the commit of the checkout
(``git rev-parse HEAD``), the verdict and slacks of both sign-off runs, the final timing reports of
both levels, the GDS merge, and the verdicts of flat timing and of the hand-off's own comparison.
The build folder records no commit, so the manifest gives that of the checkout where
``make handoff`` ran, which need not be the one that built the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - From
   * - ``gds/fte_top.gds``
     - the top, with the slice's layout under each of ``u_slice_0`` to ``u_slice_7``
     - ``build/fte_top/6_final.gds`` (``flow/lib/merge_gds.py``)
   * - ``gds/fte_slice.gds``
     - the slice alone
     - ``build/fte_slice/6_final.gds``
   * - ``lef/fte_top.lef``, ``lef/fte_slice.lef``
     - abstracts of both levels
     - the views of each level
   * - ``lib/fte_top_CORNER.lib``, ``lib/fte_slice_CORNER.lib``
     - Liberty views at ``slow`` (SS), ``typical`` (TT) and ``fast`` (FF)
     - the views of each level
   * - ``netlist/fte_top.v``, ``netlist/fte_slice.v``
     - final netlists, the top with the slices as instances of ``fte_slice``
     - ``6_final.v`` of each level
   * - ``netlist/fte_top_flat.v``
     - module ``fte_slice`` once, then ``fte_top``
     - the two netlists above
   * - ``spef/fte_top.spef``, ``spef/fte_slice.spef``
     - parasitics of each level, one extraction for every corner
     - ``6_final.spef`` of each level
   * - ``sdc/fte_slice.MODE.CORNER.sdc``
     - the slice's constraints in ``func`` and ``shift`` at each corner
     - ``flow/handoff/write_sdc.tcl`` on ``build/fte_slice/6_final.odb``
   * - ``sdc/fte_top.MODE.CORNER.sdc``
     - the top's constraints in ``func`` and ``shift`` at each corner, for the flat netlist and for the
       top's netlist with the slices as views
     - ``flow/handoff/write_flat_sdc.tcl`` on ``netlist/fte_top_flat.v``
   * - ``pins/fte_top.pins.csv``, ``pins/fte_slice.pins.csv``
     - the signal pins of each level in order along each edge
     - ``flow/handoff/pin_table.py`` on ``6_final.def`` of each level
   * - ``sta_flat.tcl``
     - flat timing of the top from the hand-off's files and the kit's Liberty
     - ``flow/handoff/sta_flat.tcl``
   * - ``sta_top.tcl``
     - timing of the top alone, with the slices as their Liberty views
     - ``flow/handoff/sta_top.tcl``
   * - ``sta_check.txt``
     - the worst setup and hold of both, beside those of ``make flat-timing`` and of the top's sign-off
     - ``flow/handoff/sta_check.py``
   * - ``README.txt``, ``MANIFEST.txt``
     - how to read the files, and their provenance
     - ``flow/handoff/README.txt``, ``flow/handoff/manifest.py``

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The kit has one set of extraction rules, so each level is extracted once and its SPEF serves every
corner. We hand over the top's SPEF and the slice's SPEF as the flow wrote them rather than one
merged file, so that the chip reads exactly what flat timing read. The slice's file is read once
under each instance path:

.. code-block:: tcl

   read_verilog netlist/fte_top_flat.v
   link_design fte_top
   read_spef spef/fte_top.spef
   foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7} {
       read_spef -path $slice spef/fte_slice.spef
   }

Both netlists keep the layout's filler and tap cells, which have no timing view and are read as
empty black boxes.

Constraints
~~~~~~~~~~~

Each SDC file is the project's SDC of one level and mode, read at one corner on the extracted
parasitics and written out again with ``write_sdc``. It sources nothing, and every figure in it is
in ps and fF. The clocks are propagated, and every input, the clock ports included, is driven by a
``BUFx2_ASAP7_75t_R``. The port budgets count from the clock arrival at one register, named by
``-reference_pin`` on each input and output delay. It is the register nearest the mean arrival at
that corner, so it changes from corner to corner, and each corner has a file of its own.

The slice's files are written on its final database, where the SRAMs are not counted in the mean,
as the slice was signed off. Timed alone with them, the slice of the release run gives the slack
of its sign-off run, 8.1 ps of setup at the slow corner (at the west feedthrough's credit register
``ft_w_evict_credit``, from ``ft_e_evict_credit``) and 2.7 ps of hold at the fast one (from
``disp_data[31]``).

The top's files are written on the flat netlist, but their register is chosen among the top's own
registers only. That is the register of the top's sign-off, where the slices are Liberty views, and
of ``make flat-timing``. Over every register of the flat design the mean would lie later,
since the slices' registers sit deeper in the tree (664.5 ps against 630.5 ps at the slow corner in
function mode). The register is one of the top's own, so the same files serve flat timing and the
timing of the top alone on ``netlist/fte_top.v`` with ``lib/fte_slice_CORNER.lib``. In shift mode
``scan_en`` is set free while the register is chosen, so that the registers behind the clock gates
count. On the release run every file names the register of the sign-off run's SDC at the same
corner and mode (``u_result_merger.g_slice[3].u_fifo.entry[72]`` for ``clk`` at the slow corner in
function mode).

Two settings are not in the top's SDC and must be made after it is read. In flat timing the SRAMs
inside the slices take the slice's derate of 0.90 early and 1.10 late, since they have a typical
view only and the top's SDC does not reach them. In shift mode ``scan_en`` is set free in both
timings, since OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, and
the registers behind the gates would be left untimed.

Timing from the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

``sta_flat.tcl`` times the flat top from the hand-off's files and the kit's Liberty under
``$FLOW_HOME/platforms/asap7`` (the cells in LVT, RVT and SLVT, and the three SRAMs).
``sta_top.tcl`` times the top alone from ``netlist/fte_top.v`` and ``spef/fte_top.spef``, with
``lib/fte_slice_CORNER.lib`` in place of each slice, and stops if a reference register of the SDC is
not in the top's netlist. Both are run from anywhere, e.g. ``STA_MODE=func STA_CORNER=slow sta
-no_splash -exit sta_top.tcl``, and print the worst path and the worst slack of setup and hold. A
session of the flat design takes about 8.5 GB and one of the top alone about 3 GB.

``make handoff`` runs both scripts in both modes at the slow and fast corners. It fails if a figure
of ``sta_flat.tcl`` lies more than 1 ps from that of ``make flat-timing`` on the same build, or a
figure of ``sta_top.tcl`` more than 1 ps from that of the top's sign-off report. On the release
run every figure matched to the last digit printed.

.. list-table:: Worst slack of the top on the release run (ps)
   :header-rows: 1

   * - Mode, corner
     - Flat setup
     - Flat hold
     - Top alone setup
     - Top alone hold
   * - ``func``, slow
     - 8.933
     - 18.081
     - 8.933
     - 18.081
   * - ``func``, fast
     - 168.815
     - 10.002
     - 168.815
     - 10.002
   * - ``shift``, slow
     - 446.380
     - 18.081
     - 446.380
     - 18.081
   * - ``shift``, fast
     - 647.746
     - 10.002
     - 647.746
     - 10.002

The top alone gives the top's sign-off slack, 8.9 ps of setup at the slow corner and 10.0 ps of
hold at the fast one, in both modes. The two timings agree in every mode and corner, because each
worst path lies in the top's own logic or at its pins (setup from ``icmp_ready`` into the ICMP
output queue), so no slice's timing enters it.

Pin tables
~~~~~~~~~~

Each row gives a pin, its direction, its edge, its layer, the position of its centre along the edge
and its width along the edge, in um from the die's lower left corner (x on the north and south
edges, y on the east and west ones). The rows run along the north, east, south and west edges in
turn. The first line names the script and the DEF that it read. The slice's table is that of the
slice as drawn, so the north-row instances, placed mirrored about the x axis, see it mirrored. On
the release run both tables agree with the pins of the LEF abstracts in name and direction (449
pins of the top, 812 of the slice).

``make handoff-case`` shows each of the target's checks failing on a bad input under
``tests/cases``: timing figures of which one flat and one of the top alone lie 1.5 ps off, a DEF
pin that touches no edge, and sign-off reports whose constraints differ from the checkout's.

The bus plan (*Leros-FTE bus plan*), which holds the latency of every slice measured in RTL and
netlist simulation and the slice's port budgets, and the top's port budgets (*Leros-FTE plan*,
section Port budgets) are part of the documents rather than of ``build/handoff``.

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
registers, with the registers inside the slices left out. The SDC sets each delay against the
clock pin of the top's register nearest that mean. The top's sign-off, its views and flat timing
all count from this mean, and sign-off and flat timing pick the same register. This mean is the
insertion delay that the chip balances to:

.. list-table:: Mean clock arrival over the top's registers, release run, with the SDC's driving cell (ps)
   :header-rows: 1

   * - Clock (mode)
     - Slow corner
     - Fast corner
     - Register nearest the mean, slow and fast
   * - ``clk`` (``func``)
     - 630.5
     - 376.0
     - ``u_result_merger.g_slice[3].u_fifo.entry[72]``,
       ``u_icmp_merger.g_slice[7].u_fifo.entry[70]``
   * - ``clk_cfg`` (``func``)
     - 630.3
     - 360.1
     - ``u_cfg_port.cfg_rdata[14]``, ``u_cfg_port.cfg_rdata[9]``
   * - ``clk_scan`` (``shift``)
     - 683.2
     - 416.7
     - ``u_icmp_merger.g_slice[7].u_fifo.entry[112]``,
       ``u_icmp_merger.g_slice[4].u_fifo.entry[99]``

The figures are those of ``make flat-timing`` (``summary.txt`` of each session). They include the
SDC's BUFx2 on the clock pin (for ``clk`` the 49.7 and 16.9 ps above), which the chip replaces with
its own driver. The typical corner is not timed flat, and its register is named in
``sdc/fte_top.MODE.typical.sdc``.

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
delays timeouts. A slice drops an ICMP request when its queue of two is full, which can happen
with ``icmp_ready`` high when several slices time out trains with the first flag together; drops
are counted in ``ICMP_DROP_COUNT``. Results and notices name a train by slice, index and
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
     - eight chains balanced within one flip-flop, 5,945 or 5,946 each

All scan and test pins are on the south edge. ``test_mode`` is static: the chip sets it before the
clocks start and never changes it while they run, because the clock mux behind it has no glitch
protection. Shift runs at the 10 ns of ``clk_scan``, and capture uses the same clock with
``scan_en`` low. A chain may invert, since the kit's scan flip-flop has only an inverted output,
and the parity of each chain is given below.

Chain *i* runs from ``scan_in[i]`` through the four chains of slice *i*, in index order, as the
RTL connects them, and then through an eighth of the top's own flip-flops, which the flow stitches
by location, to ``scan_out[i]``. The register port's flip-flops, on ``clk_cfg`` in function mode,
all sit at the end of one chain behind a lockup latch (``scan_lockup_7``, a DLL cell, open while
the core side's clock is low), so that the shift from the core's clock tree into the register
port's keeps half a shift cycle of hold. Each chain was traced and flushed by ``make scan-flush``
on the final netlists of both levels of the release run. Which chain takes the register port
follows the placement. ``scan_out`` is defined only in test mode; in function mode it changes and
must not be sampled. A full load takes 5,946 shift cycles, about 59.5 us at 10 ns.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Slice
     - ``scan_out`` against ``scan_in``
   * - 0
     - 5,945
     - 0
     - inverted
   * - 1
     - 5,945
     - 1
     - inverted
   * - 2
     - 5,946
     - 2
     - not inverted
   * - 3
     - 5,945
     - 3
     - inverted
   * - 4
     - 5,945
     - 4
     - inverted
   * - 5
     - 5,946
     - 5
     - not inverted
   * - 6
     - 5,945
     - 6
     - inverted
   * - 7
     - 5,946 and the lockup latch
     - 7
     - not inverted

Monitor keep-out
----------------

The die's process and voltage monitor sits in a 40 x 60 um keep-out inside the top, centred at 60%
of the top's width and at half its height. It spans x 405.347 to 445.347 um and y 147.255 to 207.255
um from the top's lower left corner (*Leros-FTE top floorplan*). Both outlines are fixed, so it does
not move. The top puts no cells, no signal routing and no power on M1 to M7 there, and only its M8
and M9 power cross it. The chip places the monitor in this keep-out. Its connections cannot cross
the top on M1 to M7, which the top uses all around it. The keep-out is part of the top's layout, so
both copies of the top carry it.

Power
-----

The top's supply pins are on M9, and the top is fed at the chip's bump positions rather than along
all its straps. The static drop of each rail is held at 3% in all, 1.0% inside a slice and 2.0% in
the top, on the assumption of 2.5 mW for each 256x64 SRAM, 1.5 mW for each 256x32 SRAM and 2 mW
for each 128x64 two-port SRAM (18 mW a slice). Sign-off's power check on the final netlists of
the release run reads 483.1 mW for the top at TT on the workload run, each slice counted with the
59.0 mW of its own run. This is an estimate, because the SRAMs' power is what their typical-only
views and the figures above give, and the activity comes from a run without cell delays, so
glitch power is left out.

.. list-table:: Static drop, sign-off of the release run (estimate)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``fte_top``, fed at its 65 VDD and 66 VSS pin shapes on M9
     - 1.49% (10.4 mV)
     - 1.37% (9.57 mV)
     - 2.0%
   * - ``fte_slice``, fed at its 20 pin shapes of each rail on M6
     - 0.87% (6.05 mV)
     - 0.82% (5.75 mV)
     - 1.0%

The two levels' drops add, to 2.35% of the 3% on VDD at worst. Both figures assume ideal supplies
at the pins, so any drop in the chip's own grid up to the top's M9 pins comes on top of them.
