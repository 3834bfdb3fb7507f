Both levels from a clean checkout
=================================

``make signoff THREADS=12 RECORD=1`` in a fresh clone of the repository with an empty build
folder: the slice from RTL to GDS and views, its sign-off run, the top from RTL to GDS on those
views, its sign-off run, then ``make check-final`` at both levels, ``make scan-flush`` and ``make
flat-timing``. The flow ran on 12 threads (``FLOW_THREADS=12``) and sign-off with ``-j 12``. The
clones have no folder with the specification's lock beside them, so their lock check reads not
applicable; ``make ci`` compares the lock.

.. image:: 2026-12-27-clean-signoff.png
   :alt: The routed top of the clean build after its fourth ECO round

First clone: the slice's final stage dropped its ECO
----------------------------------------------------

The first clone, of commit ``765b169``, built the slice in 26 minutes and failed its sign-off::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 39 pins over; worst _37119_/B 0.373 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.018663 ns (at least 0), u_list.queue_head[1]/QN to u_list.current_index[1]/D
    SIGNOFF FAIL fte_slice (not signed off): 25 passed; failed: slack, electrical

The slice's ECO stage had ended clean (``timing 5_3_eco: wns 10.5 tns 0.0 hold 10.4``, no pin over
the slew limit), and its final stage read ``wns -18.7 hold 4.3``, the ECO's unrepaired figures.
Commit ``6eb9d9d`` had made ``flow/final.tcl`` read the database that ``final_from`` names (the
top's last ECO round) and otherwise the routed one, so the slice, which has one ECO stage and no
``final_from``, lost it. The signed-off slice had been built before that commit. Commit
``f24124a`` restores the case, and the run was started again in a new clone.

Second clone: commit f24124a
----------------------------

The slice took 28 minutes to GDS and views and passed::

    timing 6_final: wns 10.5 tns 0.0 hold 10.4 setup_violations 0 hold_violations 0
    SIGNOFF PASS fte_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its final netlist (``6_final.v``), its synthesized netlist and its views are byte for byte those of
the signed-off slice in the working build folder; the GDS files differ in their header, which
carries the time of writing, and were not compared further. Sign-off's figures are the signed-off
slice's (setup +10.6 ps at SS, hold +10.4 ps at FF, 41,944 cells, IR drop 0.97%).

The top took 87 minutes from synthesis to GDS on those views, with three ECO rounds:

=================  =========  ========  ==================  ======
stage              setup ps   hold ps   notes               s
=================  =========  ========  ==================  ======
3_place            11.4       -17.9     before the tree     117
4_cts              9.0        -15.7     78 hold misses      224
5_1_grt            10.8       -9.3      0 overflow          793
5_3_eco, func      -5.0       6.0       180 hold buffers    1012
5_4_eco, shift     368.2      1.6       shift mode          918
5_5_eco, slew      13.5       10.0      function mode       582
=================  =========  ========  ==================  ======

Every round's router ended with no violation. Sign-off passed every check but one::

    FAIL  clocks       12 of 13 items passed
            fail port_skew/func/SS/clk: 0.045935 ns (at most 0.04545), g_station[0].u_station.disp_data[37]/CLK at 0.5527, mean 0.5986; 1 of 350 port registers over
    SIGNOFF FAIL fte_top (not signed off): 27 passed; failed: clocks

with setup +7.4 ps and hold +1.6 ps, 39,558 cells and no SLVT cell. ``g_station[0].u_station.disp_data[37]``
is the last register of scan chain 0 and drives ``scan_out[0]`` through buffers. Function mode
times that port, so sign-off counts the register among the port registers, while the first ECO
round's padding of early port leaves left the chains' last registers out.

Fourth ECO round
----------------

Commit ``c46fd45`` adds a fourth round (``FLOW_ECO_MODE=skew``, ``5_6_eco``): each port register,
the chains' last registers included, clocked more than 40 ps before its domain's mean at SS gets a
BUFx2 at its own clock pin, and the round repairs function-mode hold. Its change to
``flow/fte_top/eco.tcl`` leaves rounds 1 to 3 as they were, but under ``make`` it changes their
inputs, so the round was run by a direct call on the clean build's third round, as ``make`` runs
it (12 threads), followed by the final stage, the flow's reports, the GDS and the whole sign-off
run, in a third clone of ``c46fd45`` whose slice is the clean build's::

    eco: port register g_station\[0\].u_station.disp_data\[37\] clocked at 552.7 ps, 55.3 ps before its domain's mean of 608.0 ps
    eco: 1 delay buffers at early port registers
    [INFO RSZ-0032] Inserted 2 hold buffers.
    timing 5_6_eco: wns 13.5 tns 0.0 hold 10.0 setup_violations 0 hold_violations 0
    timing 6_final_func: wns 13.5 tns 0.0 hold 10.0 setup_violations 0 hold_violations 0
    timing 6_final_shift: wns 368.2 tns 0.0 hold 1.6 setup_violations 0 hold_violations 0

(The flow measures the register against the mean over its clock domain's port registers, at
the midpoint of early and late; sign-off takes the mean over the 350 port registers of ``clk``.)

The whole sign-off run on it (``signoff run signoff/fte_top.toml -j 12 --record``, 73 minutes on
the loaded machine)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       13 of 13 items passed
    PASS  routing      6 of 6 items passed
    figures: ... cell_area_um2=5818.7 wire_length_um=6.1022e+05 power_mw=481.39 period_ns=0.909 setup_slack_ns=0.007402 hold_slack_ns=0.001612 ...
    SIGNOFF PASS fte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================  ==================  ==================
top, sign-off          three rounds        fourth round
=====================  ==================  ==================
setup, SS, function    +7.4 ps             +7.4 ps
hold, FF, shift        +1.6 ps             +1.6 ps
hold, FF, function     --                  +10.0 ps
port skew, SS          45.9 ps (fail)      40.6 ps
cells (placed)         39,558              39,561
static drop            --                  1.48% (10.4 mV)
clock-pin slew, TT     --                  35.9 ps
verdict                FAIL (clocks)       PASS
=====================  ==================  ==================

This build was copied into the working build folder (``build/fte_top``, with its sign-off output),
and its figures replace r13b's in ``runs/signoff.csv``. The top's views were written from it with
``flow/fte_top/abstract.tcl``, one corner a session (``clk``'s clock tree arcs 448.7 and 613.1 ps
at SS, 282.8 and 387.6 ps at FF).

Own checks
----------

On the clean build before its fourth round, ``make check-final`` passed at both levels (top: no
SLVT cell, 62.6% utilization, insertion 470.0 to 622.5 ps at SS), and ``make scan-flush`` passed
at both levels. ``make scan-flush-top`` passed again on the top after its fourth round. ``make
flat-timing`` failed on 59 port budget places, all on the early side of the input groups and on
the scan pins, as on r13b (74 places there, with the west feedthrough too, which now reads 299.7 ps
of its 310 ps). Every path across a slice boundary met setup and hold (worst hold +4.6 ps at FF
into ``u_slice_1``, worst setup +60.3 ps at SS out of ``u_slice_2``), and hold inside each slice
read 10.3 ps, as alone. One top path from ``icmp_ready`` read -0.6 ps, counted from the mean over
every register; sign-off reads it met. Flat timing was not run again after the fourth round, which
changed one register's clock and added two hold buffers; nor was ``make check-final``.

Not done: one ``make signoff`` of a single commit from start to end with every step passing.
