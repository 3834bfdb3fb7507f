The make signoff of 2e257be on a new machine: the slice's write-data select over the slew limit
===============================================================================================

A fresh clone of ``2e257be`` with an empty build folder ran ``make signoff RECORD=1 THREADS=12
SIDE_THREADS=3`` (r18) from 01:38 UTC, on a machine that had replaced the one of r16 and r17. It
ended at 06:59 with ``signoff: failed in signoff-slice-run signoff-top-run``.

The slice
---------

Through the clock tree the slice came out as in r15 to r17. Global route differed again, so the
same commit at the same thread count gave another layout on this machine:

==========================  ==========  =====
stage (SS setup, hold)      WNS (ps)    hold
==========================  ==========  =====
clock tree                  +4.8        -12.2
global route                -12.9       +1.3
ECO round 1                 +1.1        +3.6
ECO round 2, final          +6.8        +3.6
==========================  ==========  =====

r16 and r17, on the machine before, had both read -19.2 ps at global route.

The sign-off command failed the slice on slew alone::

    FAIL  electrical   7 of 13 items passed, 1024 s
            fail slew/func/SS: 17 pins over; worst _58452_/B1 0.3637 ns (at most 0.32), _58403_/B1 0.3637 ns (at most 0.32)
            fail slew/func/FF: 20 pins over; worst _58452_/B1 0.3887 ns (at most 0.32), _58403_/B1 0.3887 ns (at most 0.32)
    PASS  slack        setup/func/SS 0.006793 ns, u_source.u_macro/rdata_out[18] to u_list.next_index[8]/D
                       hold/func/FF 0.003634 ns, slice_id[1] to result_word[27]/D
    PASS  ir           drop/VDD 0.865 %, 6.05 mV at u_source.u_macro; drop/VSS 0.85571 %, 5.99 mV at clkbuf_sram_1
    SIGNOFF FAIL fte_slice (not signed off): 27 passed; failed: electrical

Every pin over the limit is a load of ``net6529``, the write-data select of bank 3, driven by
``place6529``. At the tree stage the net had 24 loads, one of them the BUFx2 ``place6528`` that drove
18 more. The setup repair at global route removes buffers (8 on this build), and it removed
``place6528``, so that ``place6529`` at (109.5, 72.6) drove 41 loads, down to (153.2, 18.6), 95 um away. Its far loads read
274 ps at global route, under the Liberty limit and so not reported, but over the 224 ps that the
stage's slew repair keeps, which ran before the setup repair. Once routed they read 330 ps. The
ECO's first round sized the driver from BUFx5 to BUFx6f and its estimate read no pin over; on the
round's own extraction the second round sized it up to BUFx24 and stopped there::

    eco: place6529 BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L for slew
    eco: slew at a load of place6529 (BUFx24_ASAP7_75t_L), no larger buffer
    eco: 6 pins over the slew limit left

A larger driver cannot mend a slew that the wire's own resistance makes. This is the net that cost
r14 its setup (``runs/2026-12-30-insert-replay.rst``) and that read 319.5 ps of 320 in r17.

The mend and its trial (t20)
----------------------------

Commit ``03d1cc3`` splits such a net in the slice's ECO stage, before the driver is sized: where a
load over the limit reads more than 100 ps above its driver on the extraction, the loads of that net
over 256 ps go behind a BUFx4f at their centroid, which the round legalizes and routes and the second
round times on its extraction.

A mend at global route was tried first, on a copy of this build from its tree stage at 4 threads: the
slew repair run again after the setup repair. It buffered ``net6529`` (120 ps at its far loads once
routed), but global route ended at -48.3 ps (the gate before detailed routing is -50 ps), and the
route drew ``net7202`` (27 loads, 163 ps at global route on this build) with 35.4 fF of wire in place
of 26.6 fF, so that its loads read 374 ps at global route and 388 ps once routed, which the ECO's
sizing could not mend either. It was stopped and is not in the flow.

The ECO of ``03d1cc3`` ran on a copy of this build from its detailed route, at 12 threads, which
is what a clean run of the commit gives on this machine if the earlier stages repeat, as r16 and r17
did::

    timing 5_3_eco_round1_unrepaired: wns -21.2 tns -72.5 hold -3.4 setup_violations 10 hold_violations 8
    eco: slew_split_r1_0 at (146.4, 44.5) takes 30 loads of net6529 from place6529
    eco: 0 pins over the slew limit left
    timing 5_3_eco_round1: wns 6.8 tns 0.0 hold 3.4 setup_violations 0 hold_violations 0
    timing 5_3_eco: wns 6.8 tns 0.0 hold 3.4 setup_violations 0 hold_violations 0

The sign-off command then ran on the result with the checks that read the layout (``--only``, 6
threads; bench, coverage, mutants and rtl read only the RTL, which is that of r18, and were left
out)::

    PASS  electrical   13 of 13 items passed     (slew: worst _66414_/A1 0.2802 ns of 0.32 at SS)
    PASS  slack        setup/func/SS 0.006795 ns, u_source.u_macro/rdata_out[18] to u_list.next_index[8]/D
                       hold/func/FF 0.003668 ns, slice_id[1] to result_word[27]/D
    PASS  ir           drop/VDD 0.865 %, 6.05 mV; drop/VSS 0.85571 %, 5.99 mV (estimates)
    ERROR goals        1 of 2 items passed
            error bench_slice_insert_permille: this run measured no figure bench_slice_insert_permille
    SIGNOFF FAIL fte_slice (not signed off): 23 passed; failed: goals; not run: bench, coverage, mutants, rtl, ...

The goals check needs the bench's figures, which that selection left out, so its error says nothing
of the layout. Every check that ran on the layout passed (drc, lvs, routing, clocks with port skew
22.7 ps of 45.45, parasitics, corners and the rest). This is a trial on a continued build, not the
clean run that signs off.

The top on this slice
---------------------

The make run went on with the top on r18's slice views (12 threads), since that slice fails only on
one net's slew and the top's flow had not run on the current RTL. Its stages took 3 hours 20
minutes:

=================  =========  ========  ======
top stage          setup ps   hold ps   s
=================  =========  ========  ======
3_place            +11.5      -21.7     118
4_cts              +8.5       -20.2     230
5_1_grt            +10.5      -14.8     1299
5_2_route          --         --        1238
5_3_eco, func      +27.4      +7.4      1065
5_4_eco, shift     +428.2     -17.9     1253
5_5_eco, slew      +7.6       +8.9      1205
5_6_eco, skew      +7.6       +10.0     1457
5_7_eco, budget    +6.3       -0.6      2381
5_8_eco, clean-up  +7.6       +10.0     1052
5_9_eco, second    +7.6       +10.0     49
6_final            +7.6       +10.0     241
=================  =========  ========  ======

Global route ended with no overflow, and the clean-up round with no router violation left. In shift
mode the final stage read +419.0 ps of setup and +9.2 ps of hold.

The own checks (``make signoff-own``) passed on this build: ``check-final`` at both levels (SLVT 1,789
of 43,442 cells at the slice, 4.1%; 0 of 41,555 at the top; the top's floorplan checks and their
case), ``check-router`` at both levels, scan flush of both levels (8 chains at the top, 7,731 of
its 7,731 scan flip-flops on a chain, one lockup latch), and the four-state check. Flat timing of
the top with the slices from their own netlist and parasitics::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail  time s  mem GB
    func_slow          5.8        0.0     0      17.5       0.0     0     725     8.0
    func_fast        165.1        0.0     0      10.0       0.0     0     968     8.6
    shift_slow       415.7        0.0     0      17.1       0.0     0     423     7.9
    shift_fast       630.5        0.0     0       9.2       0.0     0     485     8.6
      slice 0: 11 cycles, worst setup 12.7 ps, worst hold 12.0 ps, meets
    func   feedthrough_west  max  u_slice_6  ft_w_evict_data[6]        271.9     310    38.1
    PASS: every endpoint meets setup and hold, every place of every port group is within its budget, ...

On the same build, ``make latency-netlist`` passed (11 cycles in every slice, in the bench, in RTL
and on the final netlists of both levels), and ``make bus-plan`` passed with its tables written
outside the tree (49 segments, 95 queries; the closest segment at SS is the ICMP queue's,
``icmp_ready`` to ``u_icmp_merger.u_output.skid_data[40]``, +5.8 ps).

The top's sign-off run (12 threads) passed every check but one::

    PASS  slack        setup/func/SS 0.005756 ns, icmp_ready to u_icmp_merger.u_output.skid_data[40]/D
                       hold/func/FF 0.010027 ns, hold/shift/FF 0.009185 ns (port_wdata[25] to u_registers.access_wdata[25])
    PASS  ir           drop/VDD 1.4904 %, 10.4 mV at u_slice_2; drop/VSS 1.3716 %, 9.6 mV at u_slice_1 (estimates)
    PASS  electrical   slew: worst g_return[3].g_station.u_station.out_res_data[6]/SI 0.2813 ns of 0.32
    FAIL  levels       fail fte_slice: build/signoff/fte_slice/report.json says FAIL
    SIGNOFF FAIL fte_top (not signed off): 28 passed; failed: levels
    signoff: failed in signoff-slice-run signoff-top-run

So on the current RTL the top's flow, its sign-off checks and the own checks pass, and only the
slice's slew stands between this run and a pass. The rows that ``RECORD=1`` wrote to the clone's
``runs/signoff.csv`` were not taken into the tree, since neither level passed.

What was not run
----------------

``make handoff`` was not run on this build: it reads the top's sign-off report, which came too late
in the working session. The bus plan's tables of this build were not taken into the documents,
which keep those of release 1.0, since the build's slice fails sign-off. No clean ``make signoff``
of ``03d1cc3`` was run; the trial of its ECO stage (t20) is on r18's build continued from detailed
routing, and the top was not laid out on the t20 slice.
