Top through clock tree, routing and GDS
=======================================

This run took the top from RTL to GDS for the first time, with the flow of commit ``f324345``
and the views and GDS of the slice routed from the 12:20 netlist (164.43 x 109.62 um), by
``make top-gds TOP_OUT=... SLICE_VIEWS=... SLICE_GDS=...`` on 4 threads. The die came out at
695.844 x 348.030 um, and synthesis gave 23,743 cells. Sign-off ran in two parts, with drc left
out.

Clock tree
----------

The slices' clock pins come off the core clock before the tree is built and get an H-tree of
their own in the spine, aligned by delay buffers to the top's registers. The slices' registers
ended within 5 ps of the top's mean arrival (+5.0 ps at SS, +4.3 ps at FF), and the eight slice
pins within 1.3 ps of each other. The top's own tree is the problem. The builder put the 108
clock gates on a tree of their own and balanced the register tree against them, with 84 delay
buffers on ``clk``::

    slow: top registers' mean arrival 750.8 ps, slices' registers +5.0 ps from it
    Clock clk
     850.28 source latency u_reset_tree.leaf_stage_n[13]/CLK ^
    -430.42 target latency u_icmp_merger.u_output.u_out_gate.u_icg/CLK ^

The top's registers spread from 632 to 848 ps at the slow corner. A pass that rebalanced the
leaves narrowed this to 765 to 875 ps but raised the hold misses from 2,871 to 4,360, so it is
not used.

.. list-table:: Flow timing (ps; setup at SS, hold over SS and FF)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - setup misses
     - worst hold
     - hold misses
   * - clock tree
     - -537
     - -1,272
     - 7
     - -192
     - 1,196
   * - global route
     - -669
     - -2,822
     - 71
     - -211
     - 2,870
   * - final
     - -489
     - -1,074
     - 13
     - -153
     - 2,370

Global route ended with no overflow and detailed routing with no violation. Stage times: tree
293 s, global route 1,778 s, detailed route 1,548 s, final 98 s, GDS 34 s. The worst setup path
at every stage runs from ``scan_in[2]`` straight into a ``clk_cfg`` scan flop, because the
chains are stitched across the two clock domains.

Sign-off
--------

SIGNOFF FAIL. Lock, size, grid, placement, macros, routing, lvs, corners, parasitics, sdc,
constrained, design, bench, coverage, gatesim and power passed. It failed on:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Since then
   * - slack
     - setup -517.5 ps (``scan_in[2]``), -20 ps at ``icmp_data[16]``; hold -153, -143 and -138 ps
       at SS, TT and FF over up to 2,365 endpoints; shift setup -264 ps at ``rst_cfg_n``, shift
       hold -285 ps
     - open: the top's tree and the stitching across domains
   * - clocks
     - port registers up to 120 ps from the mean (at most 45.5), 129 of 247 over; clock-pin slew
       134 ps at TT (at most 60), 89 pins
     - open
   * - electrical
     - 213 pins over 320 ps, worst 4.9 ns: one tie cell for all fixed outputs, and the top's
       ``scan_en`` to the slices, left unrepaired under its case analysis
     - synthesis gives each constant its own tie cell; ``scan_en`` open
   * - crossings
     - 88 crossings without an entry
     - entries for the register port's handshake, both resets and the scan links; crossings
       passed on this top with them
   * - structure
     - 65 fixed outputs and 46 unread inputs not listed
     - listed; structure passed on this top
   * - equiv, rtl
     - the 32 slice ``scan_in`` pins differ, rewired by stitching
     - open: ``[[inserted]]`` takes only the top's own ports, so the chain order through the
       slices must be declared in the RTL
   * - exceptions
     - 3 of 14 exceptions without a reason next to them, 8 of 22 matching no path
     - open
   * - levels
     - the slice's sign-off report did not exist yet
     - it exists now (the slice passes)

The run was repeated in ``build/fte_top`` with the views of the signed-off slice (167.67 x
111.78 um) and the SDC's transition limit. Placement came out alike (+11.0 ps, 62%), but the
first global route ended far from this run's, and the run was stopped there::

    Total         13536688       1045630            7.72%             0 /  0 /  0      (this run)
    Total         13952732       1264280            9.06%            25 / 26 / 58499  (repeat)

The cause has not been found.

.. image:: 2026-12-25-top-route.png
   :alt: Routed top: eight slices in two rows, the spine with the top logic and the monitor keep-out
