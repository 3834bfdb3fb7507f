One make signoff from a clean checkout
======================================

``make signoff THREADS=13 SIDE_THREADS=2 RECORD=1`` in a fresh clone of commit ``2efafff`` with an
empty build folder, on a new machine: the slice from RTL to GDS and views, its sign-off run beside
the top's flow, the top from RTL to GDS on those views with five ECO rounds, its sign-off run beside
the project's own checks (``make check-final`` at both levels, ``make scan-flush`` and ``make
flat-timing``). The clone has no folder with the specification's lock beside it, so its lock check
reads not applicable; ``make ci`` compares the lock. The RTL is that of commit ``f304eff``, the port
budgets, flow and sign-off configuration those of "Port budgets that both levels meet, from a clean
checkout" (``runs/2026-12-27-budgets-signoff.rst``); commit ``2efafff`` changes only how ``make
signoff`` orders its steps.

.. image:: 2026-12-27-make-signoff.png
   :alt: The routed top of this build after its fifth ECO round

The slice
---------

The slice's stages took 37 minutes from RTL to GDS (on 12 threads, with CI running beside them, as the first step
of the run was started by hand with ``make gds views image BLOCK=fte_slice THREADS=12`` and the
make run found it up to date). Its stages read as in the budgets run, figure for figure::

    timing 5_3_eco: wns 8.7 tns 0.0 hold 1.9 setup_violations 0 hold_violations 0
    timing 6_final: wns 3.6 tns 0.0 hold 5.4 setup_violations 0 hold_violations 0
    SIGNOFF PASS fte_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off (on 2 threads, 55 minutes, beside the top's flow) reads setup +8.0 ps at SS and hold
+2.0 ps at FF (+3.7 ps at SS), 41,926 cells (36,853 at synthesis), utilization 58.3%, IR drop 0.93%
(6.5 mV, estimate), clock-pin slew 27.2 ps at TT, port skew 16.9 ps, mutants 86.7% and 95.0%.
``record`` reads not applicable since it writes its 16 figures to ``runs/signoff.csv`` and
compares none.

The top
-------

=================  =========  ========  =====================================  ======
top stage          setup ps   hold ps   notes                                  s
=================  =========  ========  =====================================  ======
3_place            12.4       -33.8     before the tree                        127
4_cts              -10.7      -3.0      icmp_ready to icmp_carried             312
5_1_grt            9.6        11.3      0 overflow                             1564
5_2_route          --         --        0 violations at the end                1261
5_3_eco, func      8.6        -1.4      540 hold buffers, one DRT-1231 retry   2587
5_4_eco, shift     356.2      6.8       shift mode, from -53.3 ps of hold      1289
5_5_eco, slew      10.4       9.8       function mode                          1286
5_6_eco, skew      10.4       10.0      no port register padded                765
5_7_eco, budget    10.2       7.3       247 buffers at 122 slice pins          2788
6_final            10.2       7.3       function mode; shift +367.0 and +7.3   327
6_final_gds        --         --        merged with the slice's GDS            59
=================  =========  ========  =====================================  ======

Setup at SS and hold at FF in function mode as the flow reads them, but for the shift round. Every
timing figure up to the fifth round equals the budgets run's, and each round's router ended with no
violation. The fifth round's detailed route stopped once on a pin without an access point
(``g_station[0].u_station.in_quota[6]/SE``), as in the budgets run, and ended clean when run again.
Its stages took 3 hours 32 minutes from synthesis to GDS.

Why the first round adds 540 hold buffers
-----------------------------------------

``flow/fte_top/hold_census.tcl`` lists the function-mode hold endpoints that the first round
repairs, on the routed top with the extraction that the round reads, at FF, with the round's free
ports and slice early derate::

    endpoints under 10 ps: 283
      130 slice input disp_data
        4 slice input tick
       19 slice input ctl_full_limit
        2 slice input icmp_credit
        2 slice input evict_credit
       17 slice input ctl_quota
        4 slice input disp_valid
        2 slice input rst_n
       93 scan input SI
        9 top register tick_period
        1 top register g_return, from a slice

129 of the 130 endpoints that miss outright are slice inputs, almost all of ``u_slice_1`` and
``u_slice_5``, fed by ``g_station[0]`` over the shortest wires of the top (the worst
``u_slice_1/disp_data[20]`` at -33.5 ps). The station's registers are clocked 45 ps after the
slice's clk pin (324.5 against 279.6 ps), while the slice's fast view asks for the data from
134.8 ps after that pin (its registers' mean lies 151.4 ps after it); the top's tree aligns the
mean of all the top's registers with the slices' registers, and the stations lie early in it. At
global route the same paths read met (+11.3 ps after that stage's repair); on the routed clock nets
the slice tree's row wire alone takes 66.5 ps (``clkbuf_slice_row0_half0/A`` at a slew of 201 ps).
So the first round's buffers go to the inputs of the two slices beside the first station, and the
fifth round's to the same pins for the budgets' minimum. Clocking the stations later, with the
slices' registers, would spare both; that is not done here.

Sign-off of the top
-------------------

``signoff run signoff/fte_top.toml -j 13 --record`` (beside the own checks, run at nice 19) failed
one check::

    FAIL  electrical   11 of 13 items passed, 4043 s
            fail slew/func/SS: 1 pins over; worst input43/A 0.3255 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst input43/A 0.3255 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 4044 s
    PASS  clocks       13 of 13 items passed, 4530 s

``input43`` is the BUFx2 input buffer of ``cfg_wdata[5]``; its A pin is the port's own net, driven
by the SDC's driving cell. Every ECO round ended with ``eco: 0 pins over the slew limit left``,
so the flow's own count does not see this pin as sign-off does; the cause was not examined. Every other check that
had ended when this record was written passed (size, structure, design, equiv, bench, rtl, coverage,
gatesim, mutants, grid, crossings, placement, macros, power, lvs, drc, ir, parasitics, slack,
corners, exceptions, constrained, clocks, sdc, routing)::

    SIGNOFF FAIL fte_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Sign-off reads setup +7.4 ps at SS and hold +7.3 ps at FF, 40,707 cells (26,839 at synthesis),
IR drop 1.48% (10.4 mV, estimate), clock-pin slew 33.1 ps at TT and no drc violation. Its rows of
both levels are in ``runs/signoff.csv`` (``--record``).

Own checks
----------

``make check-final`` passed at both levels: the slice as in the budgets run (SLVT 2.8%, utilization
58.3%, insertion 144.7 to 200.4 ps at FF), the top with no SLVT cell in 40,707, utilization 62.7%,
insertion 498.1 to 650.7 ps at SS and 302.8 to 382.2 ps at FF. ``make scan-flush`` passed at both
levels: four chains of 1,243 to 1,244 flops in the slice, eight of 5,926 to 5,927 flops in the top,
each through one slice's four chains, 7,627 of 7,627 scan flops of the top on a chain.

``make flat-timing`` failed on the west feedthrough's late budget alone (``build/flat/budgets.txt``)::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail  time s  mem GB
    func_slow        -12.1     -199.7    34      15.9       0.0     0     498     7.6
    func_fast        157.9        0.0     0       7.3       0.0     0     693     8.5
    shift_slow       340.6        0.0     0      15.9       0.0     0     586     7.7
    shift_fast       569.7        0.0     0       7.3       0.0     0     507     8.5
    func   feedthrough_west  max  u_slice_2  ft_w_res_data[0]          327.6     310   -17.6
    shift  feedthrough_west  max  u_slice_2  ft_w_res_data[0]          332.0     310   -22.0
    FAIL budget: func u_slice_6 feedthrough_west (max) at ft_w_res_data[7]: 319.5 ps outside, over budget of 310 ps by 9.5 ps

Every early side met its minimum at both corners (inputs from 23.2 ps in shift mode at
``u_slice_1/disp_data[72]``, outputs asked to hold to -17.4 ps at most against -30 ps). The west
feedthrough's input ``u_slice_2/ft_w_res_data[0]`` reads a slew of 226 ps at SS flat; the slice as
built takes up to 511.0 ps there, so the budget is missed and the timing is not: every path across a
slice boundary met setup (worst +43.5 ps, out of ``u_slice_2``) and hold (worst +13.1 ps, out of
``u_slice_2``). Hold inside each slice reads 10.2 ps flat, as alone. The 34 setup misses at SS are
the top's own ``icmp_ready`` paths, whose budget flat timing counts from the mean over every
register (the slices' included); sign-off's slack check reads them met on the top.

``make signoff`` therefore ends in failure at the top's sign-off run and at the own checks.

Open after this run
-------------------

- The slew at ``input43/A`` (325.5 ps of 320 ps at SS).
- The west feedthrough's late budget at slices 2 and 6 (up to 22.0 ps over).
- The stations that feed slices 1 and 5 are clocked early (the first round's 540 buffers).
