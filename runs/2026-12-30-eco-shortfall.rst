The clean make signoff of 94cdf17: the slice's ECO ended 3.9 ps short
======================================================================

A fresh clone of ``94cdf17`` (the slice RTL of ``6d14761``, the flow of ``012fcb2``) with an empty
build folder ran ``make signoff RECORD=1 THREADS=12 SIDE_THREADS=3``, to lay out both levels on the
current RTL in one run (r16).

The slice
---------

Its placement and clock tree came out as in the replay run (r15, ``runs/2026-12-30-insert-replay.rst``),
which had the same netlist and thread count: the same figures through the clock tree stage. Global
route differed from there on:

==========================  ==============  ==============
stage (SS setup, hold)      r15 (ps)        r16 (ps)
==========================  ==============  ==============
global route, setup         -25.8           -19.2
global route, hold          +1.1            -1.5
ECO, final, setup           +3.7            -3.9
==========================  ==============  ==============

The ECO stage ended with one failing path, and the sign-off command's slack check on the finished
slice (``signoff run --only slack``, a folder of its own) read the same::

    setup/func/SS -0.003935 ns, u_source.u_macro/rdata_out to u_list.next_index[7]/D
    hold/func/FF   0.002928 ns

The register at the end of that path was an RVT ``SDFHx2``. ``repair_timing`` had swapped the cells
along the path, which were SLVT already, but it does not swap the register that captures it. On a
copy of this build the same register as LVT read +4.1 ps on the same extraction; a second sizing
round alone changed nothing.

The stage's touch pass had also put a second ``BUFx2`` in series in front of ``result_word[28]``: its
second pass read the endpoint behind the first buffer at the hold it had before and buffered it again,
and that input path read +0.9 ps of setup at SS in sign-off.

The run was stopped while the top was in global placement, since its slice could not pass.

What followed
-------------

Commit ``2e257be`` changes the slice's ECO stage (``flow/eco.tcl``, ``mk/flow.mk``): every register
that captures a path under 3 ps takes its faster flavour (RVT to LVT, LVT to SLVT) before the hold
repair, the stage runs in two rounds, the second on the first one's database and extraction, and an
endpoint gets at most one touch buffer in the stage. On a copy of this build the first round then
ended at +3.2 ps of setup and +3.1 ps of hold, the second at +3.2 and +5.2 ps, and
``signoff run --only slack,ir,electrical`` on it passed.

What was not run
----------------

The slice's full sign-off, the top's flow past global placement, the top's sign-off and
``make signoff-own``. The build was not kept.
