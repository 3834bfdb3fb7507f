The slice's two RTL mends laid out again and signed off at both levels
========================================================================

Commit ``716da1d`` mends two faults of the slice RTL (*Leros-FTE design review*, rows 23 and 24):
a request for the slice's oldest train now holds descriptors until its victim counts out of its
source slot, and a create drops a tick that the wheel holds back a full lap behind. Both levels
were laid out again from RTL with that RTL and signed off.

How it was run
--------------

The flows ran from a fresh clone of ``716da1d`` with an empty build folder on 12 threads: the slice
from RTL to GDS and views (``make signoff-slice-flow``), then the top (``make signoff-top-flow``).
The top's clean-up round (``5_8_eco``) stopped on the first try at its second slew violator::

    eco clean: icmp_data[17] at 300.95 ps: output216 BUFx2_ASAP7_75t_R to BUFx4f_ASAP7_75t_R
    Error: eco_clean.tcl, 145 invalid command name "NULL"

The round named the violator's driver by the timer's full name, which gives brackets unescaped,
and the database, which keeps them escaped, found no instance under it. Commit ``1681eb7`` takes
the instance from the timer's object; the round was run again from ``5_7_eco`` with the mended file
and the rest of the flow followed. The sign-off steps then ran as ``make signoff`` runs them, from
fresh clones on the same build folder: the slice's sign-off run from ``1d5ce70`` (6 threads, beside
the top's flow), and ``make signoff-top-flow`` (every stage up to date), ``make signoff-own`` and the
top's sign-off run from ``1681eb7`` (12 threads). The RTL, the bench and the flow of the slice are
the same in both commits. The sign-off command ran without its release bars, since the project's
pending list is not empty. ``make handoff``, ``make bus-plan`` and ``make latency-netlist`` were not
run on this build.

The slice
---------

Its stages took 35 minutes (``1_synth`` 54 s, global placement 209 s, ``5_1_grt`` 459 s with no
overflow and setup met, ``5_2_route`` 544 s, its ECO 429 s); the flow's final report read setup
+7.95 ps and hold +4.58 ps. Sign-off::

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.008768 ns (at least 0), evict_credit to u_output.evict_credit_q/D
            hold/func/FF 0.003382 ns (at least 0), ctl_quota[9] to quota_q[9]/D
    PASS  electrical   13 of 13 items passed      (slew: worst _60917_/A1 0.2851 ns of 0.32 at FF)
    PASS  ir           2 of 2 items passed        (0.865% on VDD, 6.05 mV, estimate)
    PASS  mutants      2 of 2 items passed        (survivors 2, 15, 17, 18 of the general draw, 100 and 102 of the control draw)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS fte_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

37,141 cells at synthesis (sign-off's count), 45,008 instances after the ECO, 59% utilization;
power 59.0 mW (estimate), clock-pin slew 18.2 ps at TT, clock skew 40.9 ps. The bench figures are
those of the release (1000, 500, 151 and 11 cycles).

The top
-------

Its stages took 2 hours 57 minutes on the new slice, most of it in the five ECO rounds
(``5_3_eco`` to ``5_8_eco``, 17 to 27 minutes each). The clean-up round moved its budget buffers,
swapped one gate to its low-threshold twin and resized one output buffer for slew, and its router
left no violation.

Sign-off (12 threads, beside ``make signoff-own``)::

    PASS  slack        30 of 30 items passed
            setup/func/SS 0.017268 ns, u_evict_merger.g_slice[4].u_fifo.read_pointer[1] to u_evict_merger.u_output.u_merge_gate.u_icg/ENA
            hold/func/FF 0.010033 ns, u_dispatcher.g_queue[12].word[43] to u_dispatcher.g_queue[13].word[43]/SI
            hold/shift/FF 0.009243 ns, cfg_wdata[0] to port_wdata[0]/D
    PASS  electrical   (slew: worst _41601_/B 0.3021 ns of 0.32 at SS)
    PASS  ir           1.484% on VDD, 10.4 mV (estimate)
    PASS  mutants      28 of 30 and 16 of 20 (survivors 14, 30, 91, 98, 102, 106)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS fte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff-own`` passed (every step). Flat timing::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail
    func_slow         11.5        0.0     0      14.4       0.0     0
    func_fast        180.0        0.0     0      10.0       0.0     0
    shift_slow       468.0        0.0     0      14.4       0.0     0
    shift_fast       670.1        0.0     0       9.2       0.0     0

West feedthrough 274.5 ps of 310, every slice's insert path 11 cycles (setup 18.9 ps, hold 11.0
ps). check-final: SLVT 899 of 42,203 slice cells (2.1%), 0 of 41,154 top cells. check-router,
scan-flush and the four-state check passed. ``.ci/run`` passed in 775 s on a clean clone of
``e18740c``.

What was not run or is open
---------------------------

- ``make handoff``, ``make bus-plan`` and ``make latency-netlist`` were not run on this build; the
  hand-off, the bus plan's segment tables and the netlist latency in the documents are those of
  release 1.0.
- The sign-off command's release bars were not run (pending rows are open).
- The slice's mutation draw leaves six survivors, among them control mutant 100 (the sweep's
  takeover of a head request stuck off), which had not survived before; no test was added for it
  in this run.
