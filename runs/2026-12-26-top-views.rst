Top closed on slice views with their parasitics
===============================================

These runs follow "Top with the merged GDS, the denser grid and the edge strips"
(``runs/2026-12-26-top-grid.rst``), on 8 threads (``FLOW_THREADS=8``), with stages called
directly in a folder of the run's own (the commands of ``mk/flow_top.mk``) and the results copied
into ``build/fte_top`` for sign-off.

- r13: r11's placement (RTL ``25091e1``), then the tree, global and detailed route, three ECO
  rounds, the final stage and the GDS with the flow of commit ``de89521``, on slice views written
  again with that commit.
- r13b: r13's third round through a fourth ECO round in function mode (commit below), the final
  stage and the GDS.

Three causes found on r11b
--------------------------

Sign-off on r11b (``runs/2026-12-26-top-grid.rst``) left slack open, and flat timing disagreed
with the top's timing on the slice views by about 50 ps. Each figure below was read in an
OpenROAD session on r11b's final database and parasitics.

**Shift-mode hold behind the clock gates.** With the shift SDC's case analysis (``scan_en`` held at
1), no path reaches ``u_registers.access_wdata[4]/D``: OpenSTA passes no rising edge through an ICG
whose test enable is held at 1. With ``scan_en`` set free the same session reads -83.6 ps there
and 45 endpoints in all, as sign-off does. Every ECO round now sets ``scan_en`` free
(``flow/fte_top/eco.tcl``), and so do the shift sessions of flat timing and of the flow's final
report (``flow/report.tcl``).

**The budgets' reference register.** ``at_mean_arrival`` picks the register nearest the clock's
mean arrival when the SDC is read, and keeps it. The stages read the SDC before the parasitics,
so on r11b the flow counted the port budgets from a register at 684.1 ps while the extracted mean
lies at 660.3 ps, and read ``icmp_carried[64]`` to ``icmp_data[85]`` at +11.1 ps where sign-off
read -12.7 ps. ``open_stage`` now reads a named SPEF before the SDC (``flow/lib/stage.tcl``); the ECO
rounds and ``flow/report.tcl`` use it. On r13 the final stage's own session, which still reads the
SDC first, read setup -17.8 ps, and ``flow/report.tcl`` +15.7 ps, which sign-off confirms below.

**Slice views without wires.** ``flow/fte_slice/abstract.tcl`` extracted the slice's parasitics in
the session and wrote the views after it, but ``extract_parasitics`` does not annotate the timer:
the views had no wire parasitics. The fast view gave the slice's clock tree 84.1 to 114.7 ps, where
the extracted slice reads 111.8 to 170.4 ps, and the hold arc at ``icmp_credit`` 78.7 ps, where the
extracted slice needs 144.5 ps (``u_output.icmp_credit_q``, 159.7 ps of clock). The top therefore
read ``u_slice_0/icmp_credit`` hold at +20.6 ps where flat timing read -50.8 ps. The views now read
the final stage's ``6_final.spef`` before the SDC (commit ``de89521``); the top then reads -42.2 ps
on the same r11b database. The views' clock tree paths (rise, min and max, ps):

=========  ============  ============
corner     old views     new views
=========  ============  ============
slow       140.8, 198.4  195.2, 260.1
typical    104.7, 144.9  146.2, 197.4
fast       84.1, 114.7   117.7, 162.3
=========  ============  ============

The slice itself is unchanged (its database, GDS and sign-off run are those of
``runs/2026-12-25-slice-signoff.rst``); only its views were written again.

r13
---

=======================  ======================================================================
stage                    result
=======================  ======================================================================
tree                     slices' insertion from the new views 227.7 ps slow, 140.0 ps fast (r11:
                         169.6, 99.4); 1 delay buffer before the slice tree (r11: 4), slice
                         clock pins at 483 ps slow (r11: 545); setup -150.8 to +0.1 ps, hold
                         -82.6 to -22.8 ps (1 endpoint); 255 s
global route             0 overflow; setup -83.8 to +10.7 ps, hold -58.2 to -15.6 ps (47
                         endpoints left, hold repair at its 1% bound); 592 s
detailed route           0 violations; 1,315 s
ECO round 1, function    17 delay buffers in front of early port leaves, 716 hold buffers, 1,402
                         nets drawn again, one stop on a pin without access point (DRT-1231)
                         retried; 45 violations left (31 M2 shorts in the dispatcher's area);
                         setup -36.6 ps (13 ``icmp_ready`` endpoints, through hold buffers
                         ``hold19303`` and ``hold19337``), hold -0.7 ps; 2,560 s
ECO round 2, shift       36 endpoints at -58.2 ps with ``scan_en`` free (the access registers),
                         repaired to +10 ps in the session; 491 nets drawn again, 67 of them for
                         round 1's violations; 0 violations; shift hold +3.0 ps; 1,415 s
ECO round 3, slews       3 threshold swaps on the ``icmp_ready`` paths: function setup -39.1 to
                         +15.7 ps, hold +8.7 ps, no net drawn again; 1,258 s
final, GDS               156,012 um2 (63%); GDS 0 errors
=======================  ======================================================================

``flow/report.tcl`` on r13's final database (SPEF before SDC): function mode setup +15.7 ps, hold
+8.7 ps; shift mode setup +311.9 ps, hold +3.0 ps.

Flat timing on r13 (``make flat-timing FLAT_TOP_NETLIST=build/top_r13/6_final.v
FLAT_TOP_SPEF=build/top_r13/6_final.spef FLAT_OUT=build/flat_r13``)::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail
    func_slow         -8.7      -17.8    10      13.8       0.0     0
    func_fast        154.9        0.0     0      -1.0      -3.1     6
    shift_slow       290.8        0.0     0      10.5       0.0     0
    shift_fast       533.6        0.0     0      -1.0      -3.1     6

(r11b: setup -67.3 ps, hold -50.8 ps, 18 crossing items.) Two crossing items remained, the same
path in both modes: ``u_slice_2/u_output.icmp_data[16]`` to
``g_return[2].g_station.u_station.out_icmp_data[0]``, -1.0 ps, where the views read +10.1 ps. The
fast view gives the clock-to-output arc of ``icmp_data[16]`` 209 ps (one table for the early and the
late side; the SDC's derate makes it 199.7 ps at the top), where the slice's cells give 189.0 ps
flat. Writing the views without the SDC's derates left the tables unchanged (a trial view, not
kept): ``write_timing_model`` does not apply them. The setup items are ``icmp_ready`` into the top's
own registers, not a crossing: flat timing counts the budget from the mean over every register, the
slices' included (reference at 681.6 ps), while sign-off and the flow count it over the top's
registers (662.3 ps).

r13b
----

The top's ECO now times the slices' arcs with an early derate of 0.90 in place of the SDC's 0.95
(``slice_view_early_derate`` in ``flow/fte_top/setup.tcl``), which covers the 10.7 ps measured
above; sign-off keeps the SDC's. Round 4 on r13's third round, function mode: hold -0.4 ps at 3
endpoints (98 within the 10 ps margin, at the return stations of slices 2 and 6), 98 hold buffers;
5 violations after the router's first pass, then 0; setup +15.9 ps, hold +9.8 ps; 1,361 s. Final
stage 89 s, GDS 0 errors.

``flow/report.tcl`` on r13b: function mode setup +15.9 ps, hold +9.8 ps; shift mode setup
+311.7 ps, hold +3.0 ps. ``make check-final``: 39,998 cells, SLVT 0.0%, utilization 62.7% (fillers
aside), clock pins 484.7 to 650.0 ps at the slow corner and 294.5 to 383.6 ps at the fast one.

Flat timing on r13b (``FLAT_OUT=build/flat_r13b``)::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail
    func_slow         -6.0       -6.0     2      15.7       0.0     0
    func_fast        154.6        0.0     0       3.5       0.0     0
    shift_slow       289.9        0.0     0      10.5       0.0     0
    shift_fast       533.2        0.0     0       3.0       0.0     0

Every flat path across a slice boundary now meets setup and hold. The two setup items are
``icmp_ready`` into ``icmp_carried[21]`` and ``u_icmp_merger.u_output.skid_data[28]``, counted
from the flat mean (679.1 ps) as above. The check still fails on 74 port budget items: the early
side of the dispatch, credit, control and return groups (inputs that the slice's SDC expects 40 ps
after its mean clock arrive as early as 4.6 ps before it, up to 44.6 ps short of that minimum,
which the slices' views accept: every such
crossing meets hold flat), the west feedthrough's late side (up to 20.8 ps over its 310 ps), and
the scan pins, whose budgets (455 ps in function mode, 5,000 ps in shift) are smaller than the
top's own input delay on ``scan_in`` plus its wires.

Sign-off
--------

r13's whole sign-off run (``signoff run signoff/fte_top.toml --record -j 8``, with r13 copied into
``build/fte_top``) passed every group it finished, slack included (30 of 31 items; the one failure
was the pending row of r11b's misses, which nothing failed under any more), but the machine ran
out of memory while its drc and routing checks ran beside the ECO round of r13b and three flat
timing sessions, and the kernel ended it. It gives no verdict.

r13b, copied into ``build/fte_top``, with ``signoff/pending`` empty, nothing else running but the
clean-checkout CI at low priority (``signoff run signoff/fte_top.toml --record -j 12``, 3,772 s)::

    PASS  drc          3 of 3 items passed, 1777 s
            note: the deck ran on 512 of the die's 2556 windows; --seed draws others
            note: 728645 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  electrical   13 of 13 items passed, 2081 s
    PASS  slack        30 of 30 items passed, 2081 s
    PASS  clocks       13 of 13 items passed, 2455 s
    PASS  ir           2 of 2 items passed, 3348 s
    PASS  routing      6 of 6 items passed, 3772 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``build/signoff/fte_top/report.json``): setup slack 10.8 ps (function mode, SS),
hold 3.0 ps (shift mode, FF) and 9.8 ps (function mode, FF); 39,998 placed cells, 62.7%
utilization, 615,731 um of wire, 0 router violations; static drop 1.48% (10.4 mV); clock-pin slew
30.7 ps; power 481.5 mW, of which 470.8 mW in the slices' own figures (estimate: the SRAMs have
typical views only).

``make scan-flush-top`` on r13b's netlist: 8 chains of 5,926 to 5,927 flops, 0 mismatches, PASS.

.. image:: 2026-12-26-top-views.png
   :alt: r13b routed: the spine between the two slice rows, M7 wires over both rows to the north and south pins
