The make signoff of 2e257be: the slice signed off, the top ended in its ECO rounds
==================================================================================

A fresh clone of ``2e257be`` with an empty build folder ran ``make signoff RECORD=1 THREADS=12
SIDE_THREADS=3`` (r17), from 05:17 UTC. The run was ended at the close of the working session while
the top was in its fourth ECO round (``5_4_eco``), so no level past the slice was finished. The
build did not survive the machine, so the figures below are those read from the run's logs and the
slice's sign-off report while it ran.

The slice
---------

The slice's stages took 47 minutes (synthesis 58 s, global placement 346 s, global route 441 s,
detailed route 661 s, the two-round ECO 859 s). Through the first ECO round every figure was that of
the clean run of ``94cdf17`` (``runs/2026-12-30-eco-shortfall.rst``), so the two clean runs at 12
threads repeated each other. The first round gave ``next_index[7]``, ``[8]``, ``[2]`` and ``[3]`` of the
list unit LVT and ``next_wheel_slot[2]`` and ``[3]`` SLVT; the second round found nothing to repair and
routed 9 nets again.

The slice's sign-off run (3 threads, beside the top's flow)::

    PASS  slack        setup/func/SS +3.24 ps, u_source.u_macro/rdata_out[16] to u_list.next_index[1]/D
                       hold/func/FF +2.961 ps, disp_data[34] to u_input.in_word[34]/D
    PASS  ir           drop/VDD 0.865 %, 6.05 mV at u_source.u_macro; drop/VSS 0.855 %, 5.98 mV at clkbuf_sram_1
    PASS  electrical   slew: worst _58452_/B1 319.5 ps of 320 at SS (a load of net6529)
    SIGNOFF PASS fte_slice: 28 passed

Its other figures: port skew 23.4 ps of 45.45 ps, clock-pin slew 31.6 ps at TT, lines 99.649% and
branches 99.14% covered, mutants 26 of 30 (survivors 2, 15, 17, 18) and 18 of 20 (101, 103),
37,320 cells at synthesis, 59.2 mW, cell area 5,826.2 um2, wire 3.9367e5 um; the bench gave 1000
descriptors and 500 inserts per 1000 cycles, 151 when each create evicts from its own source slot,
11 cycles of latency, and at full limit 64 500 with updates only and 71 when each create evicts.
The SRAM figures are estimates (typical-only views).

The slew at ``_58452_/B1`` is 0.5 ps under the limit: ``net6529``, bank 3's write-data select, as in
``runs/2026-12-30-insert-replay.rst``.

The top
-------

==========================  ==========  =====
stage (SS setup, hold)      WNS (ps)    hold
==========================  ==========  =====
placement                   +13.2       -21.7
clock tree                  -13.1       -44.9
global route, no overflow   +10.1       -35.2
ECO round 3, ``5_3_eco``    +14.6       +2.8
==========================  ==========  =====

Global route took 1,365 s and the third ECO round 2,190 s.

What was not run
----------------

The top's fourth and later ECO rounds, its GDS and sign-off, ``make signoff-own``, ``make handoff``,
``make bus-plan`` and ``make latency-netlist``. The slice's rows that the run wrote to the clone's
``runs/signoff.csv`` were lost with the build.
