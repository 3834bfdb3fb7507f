Top with the merged GDS, the denser grid and the edge strips
============================================================

These runs follow "Top routed with the signed-off slice's views"
(``runs/2026-12-26-top-routed.rst``), on 8 threads (``FLOW_THREADS=8``) unless named otherwise,
with stages called directly in a folder of the run's own (the commands of ``mk/flow_top.mk``).

- r10 drc: the sign-off command's drc alone on run r10, with r10's DEF streamed again by
  ``flow/lib/merge_gds.py`` (commit ``2a11b4e``), 8 jobs.
- r10 clocks: the sign-off command's clocks alone on r10 as routed, 4 jobs.
- r10 ECO: r10's routed database through the ECO and final stages of commit ``6a0e16c``, on 4
  threads.
- r11: r9's floorplan (RTL ``25091e1``), with the power, placement, tree and route stages of commit
  ``6a0e16c`` and later as named below.

Top drc and the GDS merge
-------------------------

The flow's ``def2stream.py`` reads every GDS into one layout by cell name. The slice's GDS holds
its own copies of the standard cells and vias that the top uses too, so those 107 cells and the
shared vias held each shape twice in the top's GDS. ``flow/lib/merge_gds.py`` reads the slice's
GDS with the cells that the layout already has kept, after checking that each shared cell has the
same shapes, and gives the slices' instances its layout. On r10's DEF the new GDS equals the old
one cell by cell once the doubled shapes are taken out, and its slice subtree equals the slice's
own GDS cell by cell (a comparison script run once, not committed). ``tests/cases/merge_gds``
tests the merge in ``make ci`` and fails on the old read by name.

The sign-off drc on r10 with the merged GDS (``signoff run build/exp/top_r10m.toml --only drc
-j 8``, a copy of ``signoff/fte_top.toml`` pointed at r10)::

    PASS  drc          3 of 3 items passed, 2085 s
            note: the deck ran on 512 of the die's 2556 windows; --seed draws others
            note: 245887 markers lie in 17 rules that stock blocks break too, and are not judged

The 9,449 markers of the stopped run on r8 (12 windows) lay in the same rules: via arrays (V2 to
V7, ``AUX.2``), ``M1.S.2`` (the deck's rule with a blank name), ``LIG.S.4-5``, ``M4.S.5`` and
others that stock blocks break too and that the command does not judge. The slice's own run has
12,405 such markers on 41 windows.

Static drop and the top's grid
------------------------------

The sign-off drop analysis gives each slice's power from its own run (58.85 mW, 84 mA) to the
slice's instance, and OpenROAD draws it from the slice's M6 pins along one column at the slice's
centre (the segments of ``ir/VDD.current.csv`` carry it from the nodes at x = 84.939 um in slice 4,
2 to 2.7 mA on each M6 pin segment towards the M7 straps 5.4 um away). The drop was 22 to 28 mV
at those columns (4.05%), and under 3.3 mV anywhere else. ``flow/fte_top/grid_study.tcl`` repeats
the analysis on the tapcell database with the slices' power alone, for M7, M8 and M9 strap pitches
(um):

=========  ========  ========  ===========
M7 pitch   M8 pitch  M9 pitch  worst drop
=========  ========  ========  ===========
10.8       21.6      21.6      4.05% VDD (as r10)
10.8       10.8      10.8      2.90% VDD
5.4        21.6      21.6      2.77% VDD
5.4        10.8      10.8      1.74% VDD, 1.62% VSS
5.4        5.4       10.8      1.48% VDD, 1.36% VSS
5.4        5.4       5.4       1.41% VDD
=========  ========  ========  ===========

The power stage takes the fifth row (commit ``39ead7c``): M7 is the only signal layer over the
slices and keeps three quarters of its tracks; M8 and M9 carry no signals.

Port skew
---------

On r10 as routed, sign-off's clocks check::

    fail port_skew/func/SS/clk: 0.051615 ns (at most 0.04545), u_dispatcher.in_word[77]/CLK at 0.5598, mean 0.6114; 23 of 349 port registers over

The port registers' arrivals, read at the slow corner on the tree stage's placement parasitics and
on the routed database's parasitics (``6_final.spef``), do not keep their order: the placement
estimate reads the clock 134 ps slower on average (746 against 612 ps), and the dispatcher's input
registers on ``clknet_leaf_132_clk_core`` came 9.4 ps after the mean there and 52.7 ps before it
when routed. The tree stage cannot see it; the ECO stage now measures the port registers on the
extracted parasitics and puts delay buffers in front of any leaf whose port registers lie more
than 30 ps before their domain's mean (commit ``cc0e864``, with ``insert_buffer`` from commit
``6a0e16c``). On r10 it added 8 buffers; the result is under "ECO on r10".

ECO on r10 (rehearsal)
----------------------

r10's routed database through the ECO stage of commit ``6a0e16c`` (one round, function mode).
The round found 68 hold endpoints at -35.4 ps, put 8 delay buffers in front of early port leaves,
added 159 hold buffers and drew 760 nets again; the router went from 772 violations after its
first pass to 8 that stayed through its stubborn-tile passes (r10 has no edge strips, and its M6
shorts were among them). On its extracted parasitics hold was +5.9 ps, but setup fell from +8.5 to
-68.4 ps at 42 endpoints: hold buffers on the ``icmp_ready`` paths (``hold19801``, ``hold19792``,
BUFx2 driving 12 fF at 99 ps of slew), judged by the repair without wires on their new nets, cost
about 150 ps once routed. From this the ECO's hold repair keeps 40 ps of setup (commit
``6eb9d9d``), and a second round on the first round's extracted parasitics was added.

r11
---

r9's floorplan and tapcell databases (RTL ``25091e1``), then, on 8 threads:

=======================  ======================================================================
stage (commit)           result
=======================  ======================================================================
power (``39ead7c``)      M7 and M8 every 5.4 um, M9 every 10.8 um; 120 M7 pins moved clear of
                         the straps
global place, place      setup -88.7 ps after global placement, +11.6 ps after placement; 62%
                         utilization (154,938 um2)
tree (``2a17abb`` and    setup -4.5 ps, hold -22.8 ps (1 endpoint) on placement parasitics;
later, unchanged here)   slices' registers +31.4 ps from the top's at the slow corner
global route             0 overflow after the first route; slices -5.5 ps from the top's on the
(``bb1efed``)            guides; setup -85.6 to +10.0 ps, hold -61.5 to -24.1 ps (751 endpoints
                         left), hold repair stopped at 1% buffers; 761 s. A first attempt with
                         the 2% bound stood at the same TNS for over 15 minutes and was stopped.
detailed route           0 violations (8,173 after the first pass, then 296, 1, 0); 1,529 s
ECO round 1, function    17 delay buffers in front of early port leaves, 504 hold buffers, 2,563
(``6a0e16c``)            nets drawn again, 0 violations; setup +11.1 ps, hold +1.5 ps on its
                         extracted parasitics; 1,537 s
ECO round 2, shift hold  43 shift-mode hold endpoints (worst -8.2 ps), 8 buffers, 16 nets, 0
(``6eb9d9d``)            violations; shift-mode hold +7.4 ps; 1,326 s
ECO round 3, slews       ``input27`` moved 93 um under its pin ``cfg_wdata[1]``, the ``cfg_ack``
(``3a054f5``)            driver from BUFx2 to BUFx3, 4 nets, 0 violations; function-mode setup
                         -5.7 ps (5 ``icmp_ready`` endpoints, from round 2), hold +1.5 ps; 1,473 s
final, GDS               156,043 um2 (63%), clock-pin slew 35.9 ps at most; the GDS by
                         ``flow/lib/merge_gds.py``, 0 errors
=======================  ======================================================================

.. image:: 2026-12-26-top-grid.png
   :alt: r11 routed: the spine between the two slice rows with the monitor keep-out, M7 wires over both rows to the north and south pins

Before its ECO (the final stage run on r11's routed database, ``build/exp/top_r11pre.toml``, sign-off
command with ``--only ir,routing,clocks,slack,electrical``; ir and routing were stopped when the
whole run below started, after VDD and 2 of the routing check's tiles)::

    FAIL  electrical   11 of 13 items passed, 1542 s
            fail slew/func/SS: 2 pins over; worst cfg_ack 0.3433 ns (at most 0.32), input27/A 0.3257 ns (at most 0.32)
    FAIL  slack        22 of 30 items passed, 1542 s
            fail hold/func/FF: -0.056115 ns (at least 0), g_station[0].u_station.disp_data[117]/QN to u_slice_1/disp_data[117]; 219 of 16475 endpoints miss, by 3.166 ns in all
            fail hold/shift/SS: -0.07253 ns (at least 0), port_wdata[4]/QN to u_registers.access_wdata[4]/D; 50 of 16515 endpoints miss, by 1.421 ns in all
    FAIL  clocks       11 of 13 items passed, 2041 s
            fail port_skew/func/SS/clk: 0.062915 ns (at most 0.04545), u_dispatcher.in_word[75]/CLK at 0.5533, mean 0.6162; 57 of 348 port registers over

and the drop on VDD was 1.48% (``ir/VDD.log``: worst-case drop 1.04e-02 V), as the grid study had
given.

r11b
----

r11's second round's database (``5_4_eco.odb`` and its extracted parasitics) through the third
round as commit ``19906fe`` has it, which repairs function-mode setup by sizes after the slews:
one threshold swap took the ``icmp_ready`` paths from -5.7 to +13.2 ps, ``input27`` moved under its
pin and the ``cfg_ack`` driver went from BUFx2 to BUFx3 as in r11; 0 routing violations; on its
extracted parasitics setup +13.2 ps, hold +1.5 ps, clock-pin slew 35.9 ps at most; 1,366 s. Then
the final stage and the GDS (0 errors). r11b's files were copied into ``build/fte_top`` and judged
there by ``signoff run signoff/fte_top.toml --record -j 10`` (results below).

``make check-final`` figures, read on r11 (r11b differs from it by one threshold swap)::

    ok   SLVT 0 of 40327 cells, 0.0% (at most 25%)
         utilization 62.7% of the core, fillers aside
    ok   clock tree at slow: insertion 484.3 to 654.4 ps at the clock pins, spread 170.1 ps
    ok   clock tree at fast: insertion 294.6 to 383.9 ps at the clock pins, spread 89.4 ps

``make scan-flush-top`` on r11b's netlist with the signed-off slice's netlist: 8 chains traced,
SCAN FLUSH PASS from each of the three initial states.

Flat timing of r11b
-------------------

``make flat-timing FLAT_OUT=build/flat_r11b FLAT_TOP_NETLIST=build/top_r11b/6_final.v
FLAT_TOP_SPEF=build/top_r11b/6_final.spef`` (``-j 2``, 2 threads a session), with the signed-off
slice's netlist and parasitics in every slice, fails (``build/flat_r11b/budgets.txt``)::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail  time s  mem GB
    func_slow        -67.3    -3803.4   166     -12.8     -27.0     3     354     7.7
    func_fast        116.9        0.0     0     -50.8   -4358.5   189     413     8.4
    shift_slow       184.4        0.0     0     -12.8     -27.0     3     294     7.7
    shift_fast       467.6        0.0     0     -50.8   -1839.2    95     337     8.4

The worst setup path leaves slice 6 (``ft_e_res_valid`` into a clock gate's enable in the result
merger, -67.3 ps) and the worst hold paths enter the slices from the stations (``in_icmp_credit``
into ``icmp_credit_q``, -50.8 ps into slice 0), where the sign-off command, timing the slices by
their views, finds function-mode hold met at every corner and setup met but for one output on the
same database (below). 70 port-budget items and
18 crossing items miss; hold inside each slice is 10.3 ps flat, as alone. Flat timing and the
budgets stay open.

Sign-off of r11b
----------------

``signoff run signoff/fte_top.toml --record -j 10`` on r11b's files in ``build/fte_top``, at commit
``19906fe``, in 3,906 s (excerpt of its summary)::

    PASS  placement    4 of 4 items passed, 1029 s
    PASS  lvs          7 of 7 items passed, 1168 s
    PASS  grid         7 of 7 items passed, 1781 s
    FAIL  electrical   13 of 14 items passed, 2143 s
            fail pending/*: nothing fails under the pending row fte_top:electrical: remove the row
    OPEN  slack        26 of 30 items passed, 2144 s
            fail output_setup/func/SS: -0.012701 ns (at least 0), icmp_carried[64]/QN to icmp_data[85]; 1 of 188 endpoints miss, by 0.0127 ns in all
            fail hold/shift/SS: -0.083555 ns (at least 0), port_wdata[4]/QN to u_registers.access_wdata[4]/D; 39 of 16515 endpoints miss, by 1.873 ns in all
            fail hold/shift/TT: -0.06543 ns (at least 0), port_wdata[12]/QN to u_registers.access_wdata[12]/D; 41 of 16515 endpoints miss, by 1.506 ns in all
            fail hold/shift/FF: -0.061123 ns (at least 0), port_wdata[8]/QN to u_registers.access_wdata[8]/D; 45 of 16515 endpoints miss, by 1.531 ns in all
    FAIL  drc          3 of 4 items passed, 2146 s
            fail pending/*: nothing fails under the pending row fte_top:drc: remove the row
    FAIL  clocks       13 of 14 items passed, 2562 s
            fail pending/*: nothing fails under the pending row fte_top:clocks: remove the row
    FAIL  ir           2 of 3 items passed, 3562 s
            fail pending/*: nothing fails under the pending row fte_top:ir: remove the row
    FAIL  routing      6 of 7 items passed, 3906 s
            fail pending/*: nothing fails under the pending row fte_top:routing: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fte_top:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fte_top (not signed off): 23 passed; failed: routing, ir, drc, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

The static drop was 1.48% on VDD and 1.36% on VSS (``ir/VDD.log``, ``ir/VSS.log``), as the grid
study gave. The rows of ``signoff/pending`` under which nothing failed are taken out with this
record; slack stays open. The shift-mode hold paths all pass through the register port's and the
access registers' clock gates (``u_cfg_port.u_hold_gate.u_icg_clone2``,
``u_registers.u_access_gate.u_icg_clone2``), where the ECO's shift round had read +7.4 ps. In an
OpenROAD session on r11b with the shift SDC, its parasitics and the slow views,
``report_checks -path_delay min -to u_registers.access_wdata[4]/D`` finds no path, also with
``-unconstrained``, and none passes ``u_cfg_port.u_hold_gate.u_icg_clone2/GCLK``: no clock edge
passes a clock gate whose test enable the shift SDC's case analysis holds at 1, so the round could
not see these registers, which sign-off times. The one output is ``icmp_carried[64]`` to ``icmp_data[85]``, whose budget
the flow's third round read as met.
