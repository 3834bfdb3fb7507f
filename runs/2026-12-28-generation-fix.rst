The 4-bit generation, built from a clean checkout
=================================================

The generation had two bits, and up to twelve notices of one slice can wait between the slice's
removal and the ``evict_*`` pins, so a position could be created four times while a notice of it
waited and the buffer manager would free a live train's buffers (*Leros-FTE design review*,
finding 17). Commit ``3e8f480`` widens it to four bits, taken from the tag, and commit ``54ea5ae``
fixes the slice's outline in its setup and holds the routed top to its floorplan. This record
follows ``make signoff THREADS=13 SIDE_THREADS=2 RECORD=1`` in a fresh clone of ``54ea5ae`` with the
specification's lock beside it and an empty build folder, started at 03:47, and what its failures
led to. It is not the single passing run from one commit that the release needs: the slice failed
its sign-off, and the checks after the slice ran from a later commit (below).

.. image:: 2026-12-28-generation-fix-slice.png
   :alt: The routed slice of commit c35cdea, rebuilt from the routed database of the clean run

The bench before and after
--------------------------

The new case ``second_review``/``generation_wrap_waiting_notices`` reuses one position while its
notices wait, until the slice takes no more descriptors, and judges every notice against a model of
the buffer manager in the order of arrival. On the RTL of ``f304eff`` it failed after four
reuses::

    NOTE cycle 18110 [generation_wrap_waiting_notices] slice 4 index 60 reused 4 times with its notices waiting, up to a wrap, generations 2 3 0 1 2
    ERROR cycle 18112 [generation_wrap_waiting_notices] notice slice 4 index 60 generation 2 (timeout) is for the train of handle 036a (entered cycle 15743), but the buffer manager has that name for the live train of handle 036e (entered cycle 18099) and frees its buffers
    BENCH FAIL 1 errors

On the RTL of ``3e8f480`` it reuses the position eleven times, with twelve notices waiting, and
passes, as do the other twelve runs::

    NOTE cycle 23109 [generation_wrap_waiting_notices] slice 4 index 60 reused 11 times with its notices waiting, until the slice took no more descriptors, generations 2 3 4 5 6 7 8 9 10 11 12 13
    BENCH PASS

``make function`` on that RTL passed at both levels (bench, coverage, both mutation draws), with
the same survivors as on ``f304eff``.

The slice
---------

The slice's stages took 32 minutes. Its sign-off run beside the top's flow failed on two checks::

    FAIL  structure    4 of 7 items passed, 30 s
            fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": icmp_data[90], icmp_data[91], res_data[35]
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": disp_data[50], disp_data[51]
    FAIL  slack        30 of 36 items passed, 918 s
            fail hold/func/SS: -0.008971 ns (at least 0), disp_data[113] to u_input.in_word[61]/D; 1 of 10639 endpoints miss
            fail hold/func/FF: -0.006023 ns (at least 0), disp_data[113] to u_input.in_word[61]/D; 1 of 10639 endpoints miss
    SIGNOFF FAIL fte_slice (not signed off): 26 passed; failed: structure, slack

The first is the configuration: the wider generation moved the constant bits of the result,
notice and ICMP words and left ``key[51:50]`` unread, and the ``[[allow]]`` lists of both levels
still named the old positions. The second is the flow. The ECO stage read the endpoint at -9.2 ps
in its own closing report, but its repairs never saw it: an OpenROAD session opened as the ECO
stage opens it, on the same extraction, reads ``in_word[61]`` at -9.1 ps, while the hold repair's
worst endpoint after its first iterations was -7.8 ps elsewhere and its touch loop did not list
it. After a repair has changed nets, OpenROAD times those nets on other parasitics
than the extraction (with the early touch pass below it warns ``EST-0027 no estimated parasitics.
Using wire load models``).

Commit ``c35cdea`` corrects both. The touch loop, which puts a BUFx2 in front of a register whose
hold is under 3 ps where its setup allows, now runs once on the extraction alone before the
repairs as well as after them, and it may take a register down to 20 ps of setup instead of 30 ps
(with 30 ps it left ``ft_w_evict_credit`` at -2.0 ps of hold at FF with 26.6 ps of setup). The
``[[allow]]`` lists name the new positions.

The slice was then rebuilt from the routed database of the clean run with the new ECO script at
13 threads, in a checkout of ``c35cdea``. Every stage up to the route has the same inputs in both
commits, so this is the slice that a clean run of ``c35cdea`` builds. The ECO stage read::

    timing 5_3_eco (54ea5ae): wns 10.2 tns 0.0 hold -9.2 setup_violations 0 hold_violations 1
    timing 5_3_eco (c35cdea): wns 10.0 tns 0.0 hold 2.7 setup_violations 0 hold_violations 0

and ``signoff run signoff/fte_slice.toml -j 3 --record`` of ``c35cdea``, with the lock beside it,
passed in 27 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  slack        36 of 36 items passed, 696 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: synth_cells=37019 die_area_um2=18742 wire_length_um=3.6771e+05 power_mw=59.018 setup_slack_ns=0.008069 hold_slack_ns=0.002688 timed_endpoints=22020
    SIGNOFF PASS fte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +8.1 ps at SS (``ft_e_evict_credit`` to ``ft_w_evict_credit``) and hold +2.7 ps at FF
(``disp_data[31]`` to ``u_input.in_word[31]``). The die is 18,742 um\ :sup:`2` against the outline
goal of 18,743. ``--record`` rewrote the slice's rows of ``runs/signoff.csv``; the wire is 3.1%
longer than in the make run of ``254db57`` (356,558 um), more than the record check's 2%, from the
wider notice queue and the touch buffers. The stage's closing timing line in ``6_final`` reads
-8.8 ps and -2.4 ps, as it reads before its parasitics (an open item of the flow).

The top
-------

At 05:03, while the top's detailed route ran, the clone was advanced from ``54ea5ae`` to
``c35cdea``. The commits between change the slice's ECO script, the sign-off configuration's
``[[allow]]`` lists, flat timing, CI, the bus plan and the hand-off, and no input of any top stage,
so the top's stages are those of ``54ea5ae``, built on the views of the slice that failed above.
The slice's internal hold does not reach those views. At 06:08 the run was stopped by mistake
during the sixth ECO round and resumed with ``make top-gds`` from that round, whose stamps held;
the top's sign-off and the own checks then ran from ``c35cdea`` as ``make signoff`` runs them.
The fifth round reads the slice's mean clock arrival from the slice's final database, and that
rule brought the slice's ECO and final stages up to date with the new ECO script: the build
folder's slice netlist, database and parasitics are now those of the slice signed off above
(same checksum), while its GDS and views, which the top was built and merged with, are still
those of ``54ea5ae``. Only a few touch buffers at the slice's inputs differ between the two.

=================  =========  ========  ================================================  ======
top stage          setup ps   hold ps   notes                                             s
=================  =========  ========  ================================================  ======
3_place            13.8       -23.2     before the tree                                   103
4_cts              -16.0      -6.4                                                        242
5_1_grt            -14.2      5.8       0 overflow, 468 hold buffers                      840
5_2_route          --         --        0 violations at the end                           1233
5_3_eco, func      -34.2      -11.1     96 setup misses, the worst from ``icmp_ready``    1001
5_4_eco, shift     469.2      2.7       shift mode                                        1264
5_5_eco, slew      11.8       3.3       function mode, the sizing recovers icmp_ready     1201
5_6_eco, skew      11.8       10.0      resumed here                                      793
5_7_eco, budget    11.8       9.2       0 router violations at the end                    860
5_8_eco, clean-up  11.8       9.2       18 nets routed again, 0 violations left           799
6_final            --         --        shift mode +471.0 and +2.1                        198
6_final_gds        --         --        merged with the slice's GDS                       37
=================  =========  ========  ================================================  ======

Setup at SS and hold at FF in function mode as the flow reads them, but for the shift round. The
top's stages took 2 hours 29 minutes from synthesis to GDS, with the slice's rebuild and a trial
of the first ECO round beside them. The first round's hold repair put a buffer on the trunk of
``icmp_ready``'s buffer tree, on which all 152 registers of the ICMP output queue hang, and left
``icmp_ready`` to ``skid_data[62]`` at -34.2 ps; the slew round's sizing won it back. A trial of
that round with the tree kept from the repair (README, Open) read +11.8 ps there.

Sign-off of the top
-------------------

``signoff run signoff/fte_top.toml -j 13 --record`` of ``c35cdea`` ran beside the own checks. The
structure check passes with the new lists, and every slack item but one passes::

    PASS  structure    7 of 7 items passed, 52 s
    PASS  electrical   13 of 13 items passed, 1320 s
    FAIL  slack        29 of 30 items passed, 1321 s
            fail hold/shift/FF: -0.002688 ns (at least 0), cfg_wdata[31] to port_wdata[31]/D; 3 of 16718 endpoints miss, by 0.003972 ns in all
    PASS  clocks       13 of 13 items passed, 2025 s
    PASS  ir           2 of 2 items passed, 2393 s
    PASS  lvs          7 of 7 items passed, 2744 s

The drc and routing checks had not ended when this record was written.

From its timing reports, function mode reads setup +11.8 ps at SS and hold +9.2 ps at FF, and shift
mode setup +468.6 ps at SS. The miss is the register port's input in shift mode at the fast
corner, where ``clk_scan`` clocks both domains; the shift round repairs it and the later rounds,
which time function mode, moved it again. It is for an ECO on the routed top, as a scripted
stage, in the next run.

Own checks
----------

``make check-final`` at both levels passes, the top's new floorplan checks included (keep-out free
of instances and of M1 to M7 shapes, channels of 11.994 um, 1.9997:1, R0 south and MX north, every
port group on its edge and layer), and ``make scan-flush`` passes at both levels. ``make flat-timing`` with the new judgement, on the top with the slice of
``c35cdea`` in every instance, fails on the same three endpoints as sign-off and on nothing else::

    run          setup WNS        TNS  fail  hold WNS       TNS  fail  time s  mem GB
    func_slow         11.8        0.0     0      14.1       0.0     0     505     7.9
    func_fast        169.5        0.0     0       9.2       0.0     0     536     8.7
    shift_slow       468.6        0.0     0      14.1       0.0     0     324     7.8
    shift_fast       667.1        0.0     0      -2.7      -4.0     3     373     8.6
      slice 0: 11 cycles, worst setup 12.2 ps, worst hold 9.7 ps, meets
    FAIL endpoint: shift_fast hold -2.7 ps at port_wdata[31]/D from cfg_wdata[31]

Every slice reads the same line as slice 0. Every place of every port group lies within its budget
in both modes (*Leros-FTE bus plan*, Port budgets); the west feedthrough used 305.2 ps of 310 in
function mode and 308.8 ps in shift mode. The four-state check ran after flat timing in the same
step and was skipped when it failed; it passes in CI.

What failed or went unchecked
-----------------------------

- The single clean ``make signoff`` of one commit that passes at both levels: not done. The slice
  of this run failed, the clone was advanced before the top's sign-off, and the top was built on
  the failing slice's views. The slice's rebuild is deterministic at 13 threads but was not made
  from an empty folder.
- The top's hold in shift mode at FF (-2.7 ps), above.
- ``make bus-plan``, ``make latency-netlist`` and ``make handoff`` were not run on this build;
  their committed figures are those of the build of ``254db57``.
- The keep-out trial of the first ECO round (README, Open) was run on that round only.
