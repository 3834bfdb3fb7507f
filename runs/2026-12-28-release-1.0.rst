Release 1.0: make signoff of commit f7da66f from a clean checkout
=================================================================

``make signoff THREADS=13 SIDE_THREADS=2 RELEASE=1`` in a fresh clone of commit ``f7da66f``, with
the specification's lock beside it and an empty build folder, started at 19:42 and ended at 23:16
(3 hours 34 minutes). It built both levels from RTL to GDS, ran the sign-off command with its
release bars at both levels and every own check, and every step passed. ``make handoff`` followed in
the same clone and passed (below). Other work shared the machine at low priority: a second slice
sign-off run with ``--record`` (2 threads, from 20:50), the bus plan's sessions (2 threads, from
22:24) and documentation scripts.

Commit ``f7da66f`` holds the RTL of ``3e8f480`` (4-bit generation), the slice's flow of
``c35cdea``, and the top's clean-up round with its second pass (``eb9a476`` to ``f8155a9``), which
mended the misses of the release candidate (*Release candidate: make signoff of commit 026ff44 from
a clean checkout*).

Verdict lines::

    SIGNOFF PASS fte_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: every endpoint meets setup and hold, every place of every port group is within its budget, every flat path across a slice boundary meets timing, and every slice's insert path meets timing within the latency bound
    signoff: every step passed
    make signoff rc 0 Mon Dec 28 23:16:46 UTC 2026

Both sign-off runs compared the lock (PASS lock), the record (``runs/signoff.csv``: 18 of 18
figures within their bounds at the slice, 19 of 19 at the top) and the outline goals (PASS goals).

The slice
---------

Its stages took 24 minutes from RTL to GDS (``1_synth`` 45 s, global placement 158 s, ``5_1_grt``
304 s, ``5_2_route`` 370 s, its ECO 292 s)::

    timing 5_3_eco: wns 10.0 tns 0.0 hold 2.7 setup_violations 0 hold_violations 0

The slice came out different from the candidate's from its placement on (``3_place.odb`` and every
later database differ, with the same netlist and the same global placement); its figures equal
those of the slice of ``c35cdea`` that ``runs/signoff.csv`` recorded, to the last digit. The flow is
therefore not repeatable run to run at the slice's placement stage, even at a fixed thread count;
the cause was not looked for.

Its sign-off with the release bars, on 2 threads beside the top's flow, took 41 minutes::

    PASS  slack        36 of 36 items passed, 525 s
            setup/func/SS 0.008069 ns (at least 0), ft_e_evict_credit to ft_w_evict_credit$_SDFF_PN0_/D
            hold/func/FF 0.002688 ns (at least 0), disp_data[31] to u_input.in_word[31]/D
    PASS  electrical   13 of 13 items passed, 525 s     (slew: worst _65661_/B 0.2591 ns of 0.32)
    PASS  ir           2 of 2 items passed, 1355 s      (0.865% on VDD, estimate)
    PASS  mutants      2 of 2 items passed, 2430 s      (26 of 30 and 19 of 20; survivors 2, 14, 16, 17, 101)
    SIGNOFF PASS fte_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

37,019 cells at synthesis, 42,171 routed, power 59.0 mW (estimate), clock-pin slew 24.5 ps at TT.
``make check-final BLOCK=fte_slice``: SLVT 1,091 of 42,171 cells (2.6%), insertion 136.3 to 195.0 ps
at FF.

The top
-------

=================  =========  ========  ================================================  ======
top stage          setup ps   hold ps   notes                                             s
=================  =========  ========  ================================================  ======
1_synth            --         --        27,374 cells                                      20
3_1_global_place   --         --                                                          306
3_place            12.2       -23.0     before the tree                                   94
4_cts              1.6        -28.4                                                       194
5_1_grt            11.0       -0.7      0 overflow, 470 hold buffers                      1184
5_2_route          --         --        0 violations                                      875
5_3_eco, func      -0.4       -9.2      257 hold buffers, 17 port-leaf delay buffers      873
5_4_eco, shift     444.0      5.3       shift mode                                        855
5_5_eco, slew      10.3       9.7       function mode                                     812
5_6_eco, skew      10.3       10.0                                                        781
5_7_eco, budget    10.3       3.3       623 early-budget buffers, 9 late mends            813
5_8_eco, clean-up  9.5        10.0      4 gates to LVT, 3 resized, 27 shift-hold          827
                                        touches, 1 late mend, 35 early-budget buffers,
                                        no slice-tree swap, 0 violations left
5_9_eco, second    9.5        10.0      nothing to clean, nothing routed                  41
6_final            --         --        shift +445.4 and +10.0                            205
6_final_gds        --         --        merged with the slice's GDS                       37
=================  =========  ========  ================================================  ======

Setup at SS and hold at FF in function mode as the flow reads them, but for the shift round; the
top's stages took 2 hours 27 minutes from synthesis to GDS. Every detailed route of the top ended
at 0 violations. The first ECO round's -0.4 ps of setup and -9.2 ps of hold are what it left on
its own extraction; the later rounds mended them.

This time the clean-up round found no slice over its west feedthrough budget, so it swapped no
slice-tree buffer. The slices' mean clock arrivals in flat timing at SS lie within 21.4 ps of each
other (661.8 ps at ``u_slice_0`` to 683.2 ps at ``u_slice_3``), where the candidate's spread over
61.1 ps with slices 4 and 5 latest; slice 6 is clocked 4.6 ps after slice 5, and the west
feedthrough uses 269.6 ps of 310. Which layers the slice tree's row branches took was not examined
on this build.

Sign-off of the top with the release bars, on 13 threads beside the own checks (57 minutes)::

    PASS  electrical   13 of 13 items passed, 1439 s
            slew/func/SS: 0 pins over; worst u_slice_6/disp_data[123] 0.3137 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 1440 s
            setup/func/SS 0.008933 ns (at least 0), icmp_ready to u_icmp_merger.u_output.skid_data[52]/D
            hold/func/FF 0.010002 ns (at least 0), u_icmp_merger.g_slice[5].u_fifo.entry[132]/QN to u_icmp_merger.u_output.merge_data[29]/SI
    PASS  clocks       13 of 13 items passed, 2322 s
            port_skew/func/SS/clk 0.026666 ns (at most 0.04545)
    PASS  ir           2 of 2 items passed, 2807 s    (1.486% on VDD, estimate)
    PASS  routing      6 of 6 items passed, 3378 s
    PASS  mutants      2 of 2 items passed, 630 s     (28 of 30 and 17 of 20; survivors 14, 30, 91, 102, 111)
    SIGNOFF PASS fte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

27,374 cells at synthesis, 41,741 routed, power 483.1 mW (estimate), clock-pin slew 37.2 ps at TT.
Its drc ran on 512 of the die's 2,556 windows, as the sign-off command draws them.

Own checks
----------

All passed (``make signoff-own``, beside the top's sign-off run): ``make check-final`` at both levels
(the top: monitor keep-out empty of instances and of M1 to M7 shapes, channels 11.994 um, outline
1.9997:1, R0 south and MX north, every port group on its edge and layer, no SLVT cell in 41,741,
insertion 287.3 to 389.3 ps at FF), ``make check-final-floorplan-case`` (each of its planted misses
reported), ``make scan-flush`` at both levels (four chains of 1,244 to 1,245 flops in the slice,
eight of 5,945 to 5,946 in the top), ``make xcheck`` (600 descriptors, 600 results, 539 notices, 0
unknown samples) and ``make flat-timing``::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail  time s  mem GB
    func_slow          8.9        0.0     0      18.1       0.0     0     510     7.9
    func_fast        168.8        0.0     0      10.0       0.0     0     598     8.7
    shift_slow       446.4        0.0     0      18.1       0.0     0     385     7.8
    shift_fast       647.7        0.0     0      10.0       0.0     0     399     8.6

Every slice's insert path is 11 cycles (setup +12.2 ps, hold from +11.5 ps). The closest port
budgets, in function mode (shift mode within 3 ps)::

    func   dispatch          min  u_slice_5  disp_data[27]              25.7      15    10.7
    func   feedthrough_west  max  u_slice_2  ft_w_res_data[21]         269.6     310    40.4
    func   feedthrough_east  max  u_slice_6  ft_e_res_valid            647.0     722    75.0
    func   control           min  u_slice_5  ctl_full_limit[2]          25.9      15    10.9
    shift  dispatch          min  u_slice_5  disp_data[27]              23.3      15     8.3
    shift  control           min  u_slice_5  ctl_full_limit[2]          23.6      15     8.6

The top's worst setup is again ``icmp_ready`` into the ICMP output queue (+8.9 ps in sign-off and in
flat timing), and its worst hold is inside the ICMP merger (+10.0 ps at FF).

``make check-router`` (commits ``c61e234`` and ``b1e45e4``, after this commit) was run on this build
afterwards: the slice's ``5_3_eco`` and the top's ``5_8_eco`` ended at 0 violations, and the top's
second pass routed nothing. Its first version failed on that second pass, which writes no router
count when it has nothing to clean, and was mended before it ran in any make target.

The hand-off
------------

``make handoff`` in the same clone, right after ``make signoff`` (the top's views first, one corner
a session, then the files, the stand-alone SDC, the pin tables, the flat netlist and the STA check),
passed in 17 minutes (23:17 to 23:34). Its manifest names commit ``f7da66f`` with no local changes
and both sign-off runs; the pin tables hold 449 pins of the top and 812 of the slice. Its STA
scripts, reading only ``build/handoff`` and the kit's Liberty, against flat timing and the top's
sign-off::

    mode   corner check  flat timing  hand-off difference
    func   slow   setup        8.933     8.933      0.000
    func   slow   hold        18.081    18.081      0.000
    func   fast   setup      168.815   168.815      0.000
    func   fast   hold        10.002    10.002      0.000
    shift  slow   setup      446.380   446.380      0.000
    shift  slow   hold        18.081    18.081      0.000
    shift  fast   setup      647.746   647.746      0.000
    shift  fast   hold        10.002    10.002      0.000

    mode   corner check     sign-off  hand-off difference
    (the same eight rows and figures as above)

    PASS: every difference is within 1.0 ps

The manifest also quotes the slice's ``6_final`` timing line (-8.75 ps setup, -2.37 ps hold); that
line is read before the final stage loads its parasitics and is not a figure of the slice.

Bus plan and latency on this build
----------------------------------

From a checkout of commit ``c2049fc`` (whose bus plan sessions count the top's port delays from
the top's own registers, as flat timing does), on this build folder, at low priority on 2 threads:
``make bus-plan`` passed in 962 s (49 segments, 95 queries, ``doc/bus_plan_segments.rst``) and
``make latency-netlist`` in 200 s (every slice 11 cycles in the bench on RTL, in the netlist
testbench on RTL and on the final netlists of both levels together: ``PASS latency``). The pin
segments' slacks equal flat timing's (``icmp_ready`` +8.9 ps at SS).

Flat timing's "room for one budget a group", an estimate that no check judges, reads -0.9 ps for
the east feedthrough's early side: the slice alone takes the group from 11.7 ps (at the input
``ft_e_res_credit``), and the top gives 10.8 ps at ``u_slice_6/ft_e_res_data[2]``, an output of the
same group. Every place of the group meets its own minimum in the budget check, and flat timing
meets every endpoint; why the table sets an output's figure against an input's was not examined.

The record
----------

``signoff run --record`` was run for each level in a clone of the same commit, on the same build
folder, in runs of their own (``make signoff-slice-run RECORD=1``, ``make signoff-top-run
RECORD=1``, each with its own output folder).

The slice's record run (2 threads, 20:50 to 21:33) passed (``SIGNOFF PASS fte_slice: 28 passed``,
record not applicable) and wrote its 16 figures: they equal the rows already in
``runs/signoff.csv`` to the last digit, so the slice's rows do not change. The top's record run
(11 threads, 23:31 to 00:29, beside ``make ci``) passed (``SIGNOFF PASS fte_top: 29 passed``, record
not applicable) and wrote its 17 figures, which replace the rows of the top of ``254db57``: setup
slack 8.933 ps, hold slack 10.002 ps, power 483.058 mW, 27,374 cells at synthesis, 33,833 timed
endpoints, wire length 621,392 um.

Not run or not checked
----------------------

- The sign-off command's drc ran on its sample of windows (41 of 204 at the slice, 512 of 2,556 at
  the top); the markers in rules that stock blocks break too are not judged.
- The cause of the slice's run-to-run difference at placement was not looked for.
- Figures that rest on the SRAMs (power, drop, the paths to and from them) are estimates: their
  Liberty is typical-only.
