make signoff of the signed-off flow, from a clean checkout
==========================================================

``make signoff THREADS=13 SIDE_THREADS=2 RECORD=1`` in a fresh clone of commit ``254db57`` with an
empty build folder: the slice from RTL to GDS and views, its sign-off run beside the top's flow,
the top from RTL to GDS on those views with its five ECO rounds and the routing clean-up round, the
top's sign-off run beside the project's own checks (``make check-final`` at both levels, ``make
scan-flush`` and ``make flat-timing``). Commit ``254db57`` holds the flow, RTL, constraints and
sign-off configuration of commit ``bedac55``, which the top of "The top's budget round on the late
side, and a routing clean-up" (``runs/2026-12-27-top-late-budget.rst``) was built with; that top had
been built again from its budget round in an older build folder, and this run builds every stage
of both levels from committed files. The clone has no folder with the specification's lock beside
it, so its lock check reads not applicable; ``make ci`` compares the lock.

It passed, in 3 hours 52 minutes (21:17 to 01:09), with nothing else running on the machine::

    SIGNOFF PASS fte_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS: every place of every port group is within its budget, and every flat path across a slice boundary meets timing
    signoff: every step passed
    make signoff rc 0

.. image:: 2026-12-28-make-signoff-clean.png
   :alt: The routed top of this build after its routing clean-up round

Repeatability
-------------

Both levels came out the same as the earlier builds, file for file: the slice's final netlist and
its three Liberty views have the same checksums as those of the make run of commit ``2efafff``, and
the top's final netlist and DEF the same as the third run of the late-budget record (commit
``bedac55``). Every stage's timing line reads as there, figure for figure.

The slice
---------

Its stages took 23 minutes from RTL to GDS and 1.5 more for the views (one corner a session)::

    timing 5_3_eco: wns 8.7 tns 0.0 hold 1.9 setup_violations 0 hold_violations 0
    timing 6_final: wns 3.6 tns 0.0 hold 5.4 setup_violations 0 hold_violations 0

Its sign-off (on 2 threads, 40 minutes, beside the top's flow) passed with setup +8.0 ps at SS and
hold +2.0 ps at FF, 36,853 cells at synthesis, power 58.9 mW.

The top
-------

=================  =========  ========  ================================================  ======
top stage          setup ps   hold ps   notes                                             s
=================  =========  ========  ================================================  ======
3_place            12.4       -33.8     before the tree                                   90
4_cts              -10.7      -3.0      icmp_ready to icmp_carried                        216
5_1_grt            9.6        11.3      0 overflow                                        1168
5_2_route          --         --        0 violations at the end                           857
5_3_eco, func      8.6        -1.4      540 hold buffers, one DRT-1231 retry              1690
5_4_eco, shift     356.2      6.8       shift mode, from -53.3 ps of hold                 810
5_5_eco, slew      10.4       9.8       function mode                                     795
5_6_eco, skew      10.4       10.0      no port register padded                           463
5_7_eco, budget    9.8        9.4       one DRT-1231 retry, 15 violations left            1661
5_8_eco, clean-up  9.8        9.4       24 cells moved, 8 buffers resized, 0 left         768
6_final            9.8        9.4       function mode; shift +367.2 and +9.4              195
6_final_gds        --         --        merged with the slice's GDS                       35
=================  =========  ========  ================================================  ======

Setup at SS and hold at FF in function mode as the flow reads them, but for the shift round. The
top's stages took 2 hours 30 minutes from synthesis to GDS (3 hours 32 minutes in the make run of
``2efafff``, which had CI running beside its first hour and no clean-up round).

Sign-off of the top
-------------------

``signoff run signoff/fte_top.toml -j 13 --record`` passed in 58 minutes, beside the own checks::

    PASS  electrical   13 of 13 items passed, 1972 s
            pass slew/func/SS: 0 pins over; worst _40673_/B 0.2796 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 1972 s
            pass setup/func/SS: 0.008192 ns (at least 0), icmp_ready to icmp_carried[66]/D
            pass hold/func/FF: 0.009351 ns (at least 0), u_dispatcher.g_queue[10].word[72]/QN to u_dispatcher.write_pointer[2]/SI
    PASS  clocks       13 of 13 items passed, 2323 s
            pass port_skew/func/SS/clk: 0.03312 ns (at most 0.04545)
            pass slew/func/TT: 33.108 ps (at most 60), u_registers.access_wdata[14]/CLK; 0 of 7628 pins over
    PASS  ir           2 of 2 items passed, 3170 s
            pass drop/VDD: 1.4824 % (at most 2), 10.4 mV at u_slice_2 (444.267, 55.461)
            pass drop/VSS: 1.3641 % (at most 2), 9.55 mV at u_slice_1 (264.603, 55.077)
    PASS  drc          3 of 3 items passed, 1546 s
    PASS  routing      6 of 6 items passed, 3460 s
    SIGNOFF PASS fte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

41,101 cells placed (26,839 at synthesis), utilization 62.7%, power 481.7 mW. The IR drop and power
figures are estimates, since the SRAMs' views are typical-only. drc ran on a sample of 512 of the
die's 2,556 windows; its 727,525 markers in 17 rules that stock blocks break too are not judged.
``--record`` rewrote the rows of both levels in ``runs/signoff.csv`` with the same figures.

Own checks
----------

``make signoff-own`` passed beside the top's sign-off run: ``make check-final`` at both levels (the
slice with SLVT 2.8%, utilization 58.3%, insertion 144.7 to 200.4 ps at FF; the top with no SLVT
cell in 41,101, utilization 62.7%, insertion 496.1 to 650.5 ps at SS and 301.8 to 381.2 ps at FF),
``make scan-flush`` at both levels (four chains of 1,243 to 1,244 flops in the slice, eight of
5,926 to 5,927 flops in the top, 7,627 of 7,627 scan flops on a chain), and ``make flat-timing``::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail  time s  mem GB
    func_slow         -5.7      -34.8    11      14.5       0.0     0     336     7.6
    func_fast        164.3        0.0     0       9.4       0.0     0     378     8.5
    shift_slow       351.2        0.0     0      14.5       0.0     0     299     7.7
    shift_fast       579.1        0.0     0       9.4       0.0     0     311     8.5
    func   feedthrough_west  max  u_slice_6  ft_w_evict_data[0]        299.7     310    10.3
    shift  feedthrough_west  max  u_slice_6  ft_w_evict_data[0]        304.4     310     5.6
    shift  credits           min  u_slice_2  res_credit                 26.4      15    11.4
    func   scan              min  u_slice_6  scan_out[3]               -21.4     -30     8.6

As on the third late-budget run: the eleven setup misses at SS are the top's own ``icmp_ready``
paths, whose budget flat timing counts from the mean over every register, the slices' included;
they cross no slice boundary, and sign-off's slack check reads them met.

The top's views
---------------

``make top-views`` ran after the top's GDS, beside its sign-off run (nice 19, one corner a
session). The clock tree arcs of ``clk`` (rising edge) read 476.0 and 634.5 ps at the slow corner,
301.1 and 407.1 ps at the fast one and 366.3 and 489.4 ps at the typical one; ``clk_cfg`` 510.5 and
565.2 ps at the slow corner. Flat timing of the same build, with the SDC's driving cell on the
clock port, gives ``clk`` 522.3 to 690.6 ps at SS and 317.7 to 426.7 ps at FF
(``build/flat/func_*/clock_latency.txt``); see *Leros-FTE integration notes*.

Open after this run
-------------------

- The stations that feed slices 1 and 5 are clocked early: the first round's 540 hold buffers, as
  in the make run of ``2efafff``.
- The budget round's detailed route leaves violations (15) at the crowded pin edges of slices 1 and
  5, which the clean-up round clears after the fact.
- The slice input pins' slews flat reach 208.9 ps where the slice alone assumes 6 ps.
