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

TOPRESULT

What was not run or is open
---------------------------

- ``make handoff``, ``make bus-plan`` and ``make latency-netlist`` were not run on this build; the
  hand-off, the bus plan's segment tables and the netlist latency in the documents are those of
  release 1.0.
- The sign-off command's release bars were not run (pending rows are open).
- The slice's mutation draw leaves six survivors, among them control mutant 100 (the sweep's
  takeover of a head request stuck off), which had not survived before; no test was added for it
  in this run.
