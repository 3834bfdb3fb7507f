Slice to sign-off
=================

This run built the slice from the RTL of commit ``c687032`` (the ICMP type and code as fixed
fields) with the flow of ``f76bccc``, by ``make gds views image BLOCK=fte_slice THREADS=8``, and
ran ``signoff run signoff/fte_slice.toml -j 8 --record``. Every check passed. The run failed
only because the rows for electrical and record in ``signoff/pending`` were still there, and
both rows were then removed. Its figures are the slice's rows in ``runs/signoff.csv``.

Flow
----

Synthesis gives each constant its own tie cell now. With one tie cell for the 65 fixed output bits,
the net that joined them broke the slew limit. Repair at global route keeps a 20% slew margin.
Setup at global route was -16.1 ps on 26 endpoints, within the floor for detailed routing, which
ended with no violation::

    timing 4_cts: wns 3.2 tns 0.0 hold 9.3 setup_violations 0 hold_violations 0
    clock slew 4_cts: 27.8 ps at u_source.u_macro/rclk
    timing 5_1_grt: wns -16.1 tns -127.4 hold 10.6 setup_violations 26 hold_violations 0
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage took three attempts on this database. In the first, extracting inside the ECO
session dropped the router's patches, which had also caused the connectivity breaks of the first
version of the stage. Extraction now runs in a session of its own (``flow/extract.tcl``), and the
ECO routes only the nets that it changed. In the second attempt, a repair judged at +10.5 ps
came out at -33.4 ps after routing, because pin swaps had lost their nets' extracted
parasitics. The third attempt, without pin swaps, matched its prediction::

    timing 5_3_eco_unrepaired: wns -18.7 tns -161.5 hold 4.3 setup_violations 18 hold_violations 0
    eco: place4965 BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L for slew
    eco: 0 pins over the slew limit left
    eco: 149 nets to route again
    timing 5_3_eco: wns 10.5 tns 0.0 hold 10.4 setup_violations 0 hold_violations 0

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 80 s
    PASS  clocks       10 of 10 items passed, 368 s
    PASS  routing      6 of 6 items passed, 210 s
    PASS  drc          3 of 3 items passed, 507 s
    PASS  lvs          7 of 7 items passed, 118 s
    PASS  rtl          7 of 7 items passed, 465 s
    PASS  gatesim      24 of 24 items passed, 475 s
    PASS  ir           2 of 2 items passed, 504 s
    figures: ... synth_cells=37074 die_area_um2=18742 cell_area_um2=5655.9 power_mw=58.853
             setup_slack_ns=0.010602 hold_slack_ns=0.010353

.. list-table:: Slice figures (slow corner setup, fast corner hold; SRAM paths and power are estimates on typical-only views)
   :header-rows: 1

   * - Figure
     - First routed slice
     - Slice with the first ECO stage
     - This run
   * - setup at sign-off
     - -89.3 ps
     - +7.1 ps (flow)
     - +10.6 ps
   * - hold at sign-off
     - -13.6 ps
     - +8.8 ps (flow)
     - +10.4 ps
   * - pins over the slew limit
     - 5,015
     - 71
     - 0
   * - worst clock-pin slew (flow, both corners)
     - 79.1 ps
     - 32.7 ps
     - 28.6 ps
   * - synthesized cells
     - 36,115
     - 36,917
     - 37,074
   * - outline, utilization
     - 164.43 x 109.62 um
     - 167.67 x 111.78 um, 58%
     - 167.67 x 111.78 um, 58.3%

``make check-final BLOCK=fte_slice`` on this run: SLVT 1,236 of 41,944 cells (2.9%, at most 25%);
clock insertion 230.0 to 325.0 ps at the slow corner (spread 94.9 ps) and 127.8 to 189.0 ps at the
fast corner (spread 61.2 ps), the SRAM clock pins among the latest. ``make check-final-case``
swapped every third cell to SLVT and the check failed at 35.3%, as it must.
``make scan-flush-slice`` on the routed netlist (6_final.v) passed from all three initial states:
four chains of 1,243, 1,243, 1,243 and 1,244 flops, the first three inverting, 0 mismatches.

.. image:: 2026-12-25-slice-signoff.png
   :alt: Routed slice at sign-off
