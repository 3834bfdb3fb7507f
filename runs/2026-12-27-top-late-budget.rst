The top's budget round on the late side, and a routing clean-up
================================================================

The make run of commit ``2efafff`` ("One make signoff from a clean checkout",
``runs/2026-12-27-make-signoff.rst``) left two misses at the top: sign-off's electrical check read
``input43/A`` at 325.5 ps of slew against 320 ps at SS, and ``make flat-timing`` read the west
feedthrough's late budget over at slices 2 and 6 (``u_slice_2/ft_w_res_data[0]`` at 327.6 ps of
310 ps in function mode, 332.0 ps in shift mode). Both were found in that run's databases, mended
in the top's fifth ECO round (the budget round, ``flow/fte_top/eco_budget.tcl``), and the top was
built again from that round on in the same build folder (RTL, slice and the top's stages up to
the fourth round unchanged, as their content stamps showed). The slice is that of the make run,
signed off there.

.. image:: 2026-12-27-top-late-budget.png
   :alt: The routed top of the second run after its routing clean-up

Causes
------

``input43`` is the BUFx2 input buffer of ``cfg_wdata[5]``, 115 um below and 72 um along from its
north pin, so the port's own net, driven by the SDC's driving cell, is long. After the fourth round
its wire held 29.8 fF and the load read 276.0 ps of slew; the budget round, which times no slew,
rerouted the net to 34.5 fF and 325.5 ps. The flow's slew count (``eco: 0 pins over the slew limit
left``) is taken on each round's input database, before the round routes, so no round saw it.

The west feedthrough's budget of 310 ps counts on a channel of at most 12 um between a slice's
port registers and the west pins of its east neighbour (*Leros-FTE plan*, section Port budgets),
but slices 1 and 5 send their returns from their north (south, mirrored) edge: the wire from
``u_slice_1/res_data[0]`` to ``u_slice_2/ft_w_res_data[0]`` runs some 105 um along and 8 um down,
driven by the placement stage's BUFx3 at slice 1's pin (23 fF of wire, 226 ps of slew at the
load, 110.6 ps from slice 1's pin to slice 2's)::

       4.0   27.8  410.6  849.0 ^ u_slice_1/res_data[0] (fte_slice)
      23.9  137.7   43.5  892.5 ^ place8278/Y (BUFx3_ASAP7_75t_R)
           226.2   67.0  959.5 ^ u_slice_2/ft_w_res_data[0] (fte_slice)

Other west-feedthrough nets are driven by the slice's own output directly.

What the round now does
-----------------------

Before its early-side delay buffers, the budget round

- puts a BUFx4 under each input port whose load reads more than 260 ps of slew (60 ps under the
  limit), so that the port drives a short wire: ``cfg_wdata[2]``, ``[4]``, ``[5]`` and ``[18]``
  (263.3 to 296.1 ps);
- gives each slice input whose late outside delay lies within 30 ps of its budget, on a net with
  that one load, a BUFx6f repeater halfway along the net (moved out of any slice it would fall
  in) and a BUFx12f driver: the net's buffer resized, or a new buffer at the slice output that
  drives it. 213 pins got it, all of them west-feedthrough inputs of slices 2 and 6 (36 resized
  drivers, 177 new ones).

On placement parasitics of the fourth round's database this took the top wire of the three worst
pins from 93.7-100.9 ps to 47.9-48.9 ps (a trial in a session of its own).

A routing clean-up round (``flow/fte_top/eco_clean.tcl``, ``5_8_eco``) follows the budget round:
the cells with a pin on a net of a violation that the router left, within 3 um of it, are placed
again with two sites clear on either side, every other cell locked, and their nets and the
violations' nets are routed again. The final stage starts from it.

First run (commit ``c8703dd``)
------------------------------

The budget round's detailed route ended its iterations with 31 violations (shorts and cut spacing
on M2 to V4), all beside new cells at the pin edges of slices 1 and 5; the clean-up round moved 23
cells, routed 55 nets again and left none. But the 177 new drivers were missing: ``insert_buffer``
appends a number to the names that it is given, and the drivers were asked for in front of the
repeater by its given name, which named no pin. Flat timing of that build (on its final stage
before the clean-up) read the west feedthrough at 306.9 ps in function mode and 311.6 ps in shift
mode, over by 1.6 ps at ``u_slice_6/ft_w_evict_data[3]``, which had come 18.2 ps later than before
the round since slice 5's pin drove 17.8 fF to the repeater. Commit ``c86a582`` finds the new cells
as the drivers of their new nets and stops the round if one is missing.

Sign-off of the first run's top (``c8703dd``, ``-j 8``) passed electrical (13 of 13 items),
slack (setup +8.8 ps, hold +9.1 ps), routing, drc and LVS, but could not run power, ir and levels:
its clone held no slice sign-off folder (``build/signoff/fte_slice/report.json``), which those
checks read. A whole run again, with that folder copied in, was ended by the kernel's
out-of-memory killer after its grid check (two sign-off runs and flat timing side by side, 47 GB);
it was not repeated, since the later runs replace this build.

Second run (commit ``c86a582``)
-------------------------------

=================  =========  ========  ================================================  ======
top stage          setup ps   hold ps   notes                                             s
=================  =========  ========  ================================================  ======
5_6_eco, skew      10.4       10.0      from the make run, unchanged                      --
5_7_eco, budget    9.8        9.4       4 port buffers, 213 late pins, 247 early buffers  2856
5_8_eco, clean-up  9.8        9.4       15 violations in, 24 cells moved, 0 left          1164
6_final            9.8        9.4       function mode; shift +367.2 and +9.4              204
6_final_gds        --         --        merged with the slice's GDS                       37
=================  =========  ========  ================================================  ======

Setup at SS and hold at FF as the flow reads them (``6_final_func``, ``6_final_shift``). The
budget round's detailed route stopped once on a pin without an access point
(``g_station[0].u_station.in_quota[6]/SE``, as in the make run) and ended with 15 violations after
the retry; the clean-up round cleared them. One early-side pin stays 0.1 ps short of the round's
aim (``u_slice_1/disp_data[123]`` after 8 buffers), which includes its 16 ps margin; flat timing
reads every minimum met (below).

Its sign-off (``signoff run signoff/fte_top.toml -j 8 --record``, beside the own checks) failed
one check::

    FAIL  electrical   11 of 13 items passed, 1919 s
            fail slew/func/SS: 1 pins over; worst cfg_rdata[29] 0.328 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst cfg_rdata[29] 0.328 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 1922 s
    SIGNOFF FAIL fte_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

``input43/A`` passed; the new pin is an output port of the register port, driven by a BUFx2
output buffer (``output168``) over a long north-edge wire, which the budget round had routed again
(the first run's sign-off had passed electrical). Slack read setup +8.2 ps at SS and hold +9.4 ps
at FF; IR drop, power, routing, drc, LVS, clocks and every other check passed.

Third run (commit ``bedac55``)
------------------------------

The clean-up round now also reads the budget round's extraction for slews: each buffer that drives
a pin over 280 ps at SS (40 ps under the limit) moves up three sizes and its net is routed again.
On the second run's database these were eight buffers::

    eco clean: cfg_rdata[29] at 327.96 ps: output168 BUFx2_ASAP7_75t_R to BUFx4f_ASAP7_75t_R
    eco clean: cfg_rdata[4] at 314.59 ps: output173 BUFx3_ASAP7_75t_R to BUFx5_ASAP7_75t_R
    eco clean: place7190/A at 297.86 ps: place7191 BUFx4_ASAP7_75t_R to BUFx6f_ASAP7_75t_R

and five more at ``cfg_rdata`` outputs from 280.4 to 297.4 ps. Only the clean-up round and the stages after
it ran again: it moved the same 24 cells, resized the eight, routed 68 nets again and left no
violation (958 s); the final stage (197 s) read setup +9.8 ps and hold +9.4 ps in function mode and
+367.2 and +9.4 ps in shift mode, and the GDS was merged again (35 s).

Its sign-off (``signoff run signoff/fte_top.toml -j 10 --record``, beside the own checks)
passed::

    PASS  electrical   13 of 13 items passed, 2344 s
            pass slew/func/SS: 0 pins over; worst _40673_/B 0.2796 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 2345 s
            pass setup/func/SS: 0.008192 ns (at least 0), icmp_ready to icmp_carried[66]/D
    PASS  ir           2 of 2 items passed, 2069 s
            pass drop/VDD: 1.4824 % (at most 2), 10.4 mV at u_slice_2 (444.267, 55.461)
    PASS  drc          3 of 3 items passed, 3384 s
    PASS  routing      6 of 6 items passed, 3392 s
    SIGNOFF PASS fte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +8.2 ps at SS and hold +9.4 ps at FF (function and shift mode alike at FF), 41,101 cells
(26,839 at synthesis), utilization 62.7%, IR drop 1.48% on VDD and 1.36% on VSS (estimate, the
SRAMs' views being typical-only), clock-pin slew 33.1 ps at TT, port skew of ``clk`` 33.1 ps of
45.45 ps at SS. drc ran on a sample of 512 of the die's 2,556 windows; its 727,525 markers in rules
that stock blocks break too are not judged. The clone has no folder with the specification's lock
beside it, so the lock check reads not applicable; ``make ci`` compares the lock. The rows of this
run are in ``runs/signoff.csv`` (``--record``).

Own checks
----------

``make signoff-own`` ran beside each sign-off run (nice 5). On the second run it passed:
``make check-final`` at both levels
(the top with no SLVT cell in 41,101, utilization 62.7%, insertion 496.1 to 650.5 ps at SS and
301.8 to 381.2 ps at FF), ``make scan-flush`` at both levels, and ``make flat-timing``::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail  time s  mem GB
    func_slow         -4.3      -19.7    10      14.5       0.0     0     301     7.6
    func_fast        164.9        0.0     0       9.4       0.0     0     379     8.4
    shift_slow       352.8        0.0     0      14.5       0.0     0     274     7.7
    shift_fast       579.6        0.0     0       9.4       0.0     0     328     8.5
    func   feedthrough_west  max  u_slice_6  ft_w_evict_data[0]        298.6     310    11.4
    shift  feedthrough_west  max  u_slice_6  ft_w_evict_data[0]        303.3     310     6.7
    PASS: every place of every port group is within its budget, and every flat path across a slice boundary meets timing

Every early side met its minimum: inputs from 26.4 ps (``u_slice_2/res_credit``, shift mode)
against 15 ps, outputs at -14.2 ps at the closest (``u_slice_2/icmp_data[68]``) and the chains'
at -21.4 ps (``u_slice_6/scan_out[3]``) against -30 ps. Every path across a slice boundary met setup (worst
+46.1 ps, out of ``u_slice_2``) and hold (worst +12.9 ps, out of ``u_slice_2``) flat. The ten
setup misses at SS are the top's own ``icmp_ready`` paths, counted from the mean over every
register, the slices' included (-4.3 ps, 34 misses at -12.1 ps in the make run); sign-off's slack
check reads them met. Hold inside each slice reads 10.2 ps flat, as alone.

On the third run it passed again, with ``make check-final`` and ``make scan-flush`` as on the
second, and ``make flat-timing``::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail  time s  mem GB
    func_slow         -5.7      -34.8    11      14.5       0.0     0     291     7.6
    func_fast        164.3        0.0     0       9.4       0.0     0     324     8.4
    shift_slow       351.2        0.0     0      14.5       0.0     0     263     7.7
    shift_fast       579.1        0.0     0       9.4       0.0     0     307     8.5
    func   feedthrough_west  max  u_slice_6  ft_w_evict_data[0]        299.7     310    10.3
    shift  feedthrough_west  max  u_slice_6  ft_w_evict_data[0]        304.4     310     5.6
    PASS: every place of every port group is within its budget, and every flat path across a slice boundary meets timing

The early sides and the crossings read as on the second run (worst crossing setup +46.1 ps and
hold +12.9 ps, both out of ``u_slice_2``); the per-slice figures are in *Leros-FTE bus plan*,
section Segment slack.

Open after this run
-------------------

- The stations that feed slices 1 and 5 are clocked early (the first round's 540 hold buffers),
  as in the make run.
- The slice input pins' slews flat reach 208.9 ps (``u_slice_2/disp_data[114]``) where the slice
  alone assumes 6 ps.
