Slice routed from the current RTL, with the ECO stage
=====================================================

This run took the slice from RTL (commit ``b0df16c``) through every stage to GDS and views, with
``make gds views image BLOCK=fte_slice THREADS=8``, and gave it a whole ``signoff run``. It came
after three changes that the first routed slice called for: the port word register loads every
cycle (``disp_valid`` had missed its 160 ps inside the slice by 89 ps), each SRAM clock pin gets
a leaf buffer of its own, and the inputs get a hold budget of 40 ps.

Clock tree
----------

Each SRAM clock pin now hangs on a new BUFx12 beside the pin, driven from the nearest branch net
of the register tree. The worst clock-pin slew fell from 79.1 ps (over both corners, first routed
slice) to 31.5 ps at the tree stage and 32.7 ps after routing. With the 40 ps input budget the
tree stage left no hold miss, where it had left 90 at the port registers with a budget of 0::

    timing 4_cts_unrepaired: wns -19.8 tns -418.4 hold -29.1 setup_violations 73 hold_violations 338
    [INFO RSZ-0032] Inserted 1269 hold buffers.
    timing 4_cts: wns 7.6 tns 0.0 hold 14.0 setup_violations 0 hold_violations 0

Routing and ECO
---------------

Global route had no overflow and met setup after repair (+1.5 ps). Detailed routing took 11
minutes and ended with no violation. The new ECO stage (``flow/eco.tcl``) extracts the routed
block, repairs on those parasitics at both corners, legalizes only new and resized cells and
routes the block again from its guides::

    timing 5_3_eco_unrepaired: wns -10.8 tns -10.8 hold 6.1 setup_violations 1 hold_violations 0
    [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 6 hold buffers.
    timing 5_3_eco: wns 7.1 tns 0.0 hold 8.8 setup_violations 0 hold_violations 0

Two first versions of the stage failed. Setup repair with buffering stopped with RSZ-0074 (no tree
from the global routes of an existing repair buffer), so the ECO now sizes and swaps flavours
only. Routing from the old wires with only the changed nets cleared stopped on connectivity
breaks in nets that the ECO had not touched, so every wire is drawn again from its guide.

Sign-off
--------

The whole run was stopped during mutation testing, once its other checks had reported. Placement,
parasitics, corners, equivalence, grid, crossings, constraints, SDC, exceptions, macros, bench,
power and IR drop passed, and slack, clocks, structure, coverage and gatesim passed for the first
time (their pending rows now fail only as stale rows). It failed on:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - routing, drc
     - 15,429 M2 minimum-area markers, 11,641 V1 enclosure markers and corner spacing on M2 to M6
     - the ECO database was saved after extraction, which drops the router's patches; it is
       now saved before
   * - lvs, drc
     - 4 wires of the database missing from the GDS, on M2
     - wire ends shorter than half the wire width with no extension, which KLayout reads
       differently from OpenROAD; the GDS is now streamed from a DEF copy that gives them the
       default extension (``flow/lib/def_short_ends.py``), and lvs passed on that GDS
   * - electrical
     - 71 pins over the 320 ps slew limit (371 ps worst), on a 106-load placement buffer net and
       on one tie cell that held all 65 fixed output bits
     - repair at global route keeps a 20% slew margin, synthesis gives each constant its own tie
       cell, and the ECO upsizes buffers whose loads are still over
   * - rtl
     - ``icmp_data`` bits 0, 1, 3 and 8 have no partner in the netlist
     - the ICMP type and code were register bits without reset, which synthesis tied off; they
       are now fixed fields outside the register

.. list-table:: Before and after (slow corner setup, fast corner hold, ps)
   :header-rows: 1

   * - Figure
     - First routed slice (12:20 netlist)
     - This run
   * - setup at sign-off
     - -89.3
     - +7.1 at the final stage (sign-off slack passed)
   * - hold at sign-off
     - -13.6
     - +8.8 at the final stage (sign-off slack passed)
   * - clock-pin slew
     - 63.3 at TT (sign-off)
     - 32.7 over both corners (flow); sign-off clocks passed
   * - pins over the slew limit
     - 5,015 (unbuffered ``scan_en``)
     - 71
   * - cells, area
     - 10,144 um2
     - 10,258 um2, 58% of the core

Mutation testing did not finish in this run and is not reported from it.

.. image:: 2026-12-25-slice-eco.png
   :alt: Routed slice after the ECO stage: SRAMs along the south edge, logic above them, port pins on the north edge

