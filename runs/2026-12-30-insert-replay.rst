The insert replay laid out: the slice from RTL, the top not rebuilt
===================================================================

Commit ``6d14761`` changes how the slice keeps an insert from counting a full-limit victim in its
source slot. Within 8 trains of the full limit the slice used to hold every insert while the insert
ahead was in R, or in D with an empty source slot under its quota, so that it took one insert every
three cycles there, updates included (bench case ``full_limit_update_rate``: 1,333 results in 4,000
cycles at full limit 64 on ``6127e62``). Now the insert in A is taken back only when the create one
ahead pushes a request for the slice's oldest train, or in the cycle after, and is issued again from
a replay register once the list unit has closed the request. The same case gives 2,000 results at
full limits 64 and 1024, and every earlier case passes.

The kill could not be decided in R from the source count, since that count comes from the source
table's read data, whose paths into the list unit were already the slice's closest (+15.6 ps at SS
in the repair run's sign-off). The kill in A needs only D's decision, which comes from registers.

First attempts on one build (r14)
---------------------------------

``make signoff THREADS=12 SIDE_THREADS=3`` from a fresh clone of ``6d14761`` stopped the slice
before detailed routing::

    Error: detail_route.tcl, 17 route: setup at global route is -53.77986966155111 ps, below -50 ps

Every one of the 34 failing ends started at the source table (``u_source.u_macro``, read data to
``u_list.next_index``, ``next_wheel_slot`` and ``queue_fill``). The table's clock pin had a leaf
buffer of its own on the nearest branch of the register tree, a level below the list registers'
drivers, so it was clocked 50 ps after them (340.0 against 288 to 297 ps at SS after the tree).
Commit ``ec052ee`` drives that buffer from one level higher (``clock_early_sinks`` in the slice's
clock file). The same build went on from the tree stage: after the tree +4.8 ps, at global route
-12.6 ps with no overflow, after detailed routing -15.7 ps on the extraction (``u_list.peeked_word``),
and after the ECO -25.4 ps at bank 3's write data:

    u_insert.a_insert/QN ... g_bank[3].u_context.u_macro/wd_in[16]    -25.37

On that path the write-data select net ``net6529`` (driver ``place6529``, 41 loads, about 70 um from
the driver to bank 3's multiplexers) read 248 ps of slew at its far loads at global route, 308 to
341 ps on the routed extraction, and 368 ps after the ECO, whose slew round had sized the driver from
BUFx5 to BUFx8 and routed the net again. Commit ``47b16e0`` put a buffer at the centroid of the far
loads before any sizing; it stood 84 um from the driver, read 191 ps with its wire, and the stage
ended at -35.8 ps, so ``1f3e8ef`` takes it out. Commit ``dc11c92`` raises the slice's slew margin at
global route from 20% to 30% instead, so that such a net is buffered while the global routes can
still be rebuilt (the limit there is then 224 ps, against the 248 ps that the net read).

The clean run (r15)
-------------------

A fresh clone of ``dc11c92`` with an empty build folder ran ``make signoff THREADS=12
SIDE_THREADS=3``. The slice's stages took 46 minutes (global placement 527 s, ``5_1_grt`` 558 s,
``5_2_route`` 676 s, its ECO 427 s). Through the tree the slack was the same as r14's (+4.8 ps setup),
so its placement repeated here at 12 threads.

==========================  ==========  ==========  =====
stage (SS setup, hold)      WNS (ps)    TNS (ps)    hold
==========================  ==========  ==========  =====
placement                   -10.1       --          2.6
clock tree                  +4.8        0           -12.2
global route                -25.8       -124        1.1
routed, on the extraction   -20.0       -132        -3.7
ECO, final                  +3.7        0           2.9
==========================  ==========  ==========  =====

The failing ends at global route were inside the list unit (``u_list.job_valid[1]`` to
``copy_word[14]``, -25.8 ps) and the source table's read paths (-9.9 ps), and the ECO's sizing met
all of them. The larger slew margin did not buffer ``net6529`` at global route: the ECO sized its
driver from BUFx5 to BUFx8 again, and this time the bank 3 paths met. So the margin is not shown to be
what mends that net, and a routing of it like r14's can come back.

The slice's sign-off run (3 threads, beside the top's flow) passed every check it finished except
the static drop::

    FAIL  ir           1 of 2 items passed, 1358 s
            fail drop/VSS: 1.0239 % (at most 1), 7.17 mV at clkbuf_sram_1 (82.512, 34.02)

``clkbuf_sram_1`` and ``clkbuf_sram_0`` are the BUFx12 leaf buffers beside the source table, each
driving one clock pin of it. The run was stopped before its mutants ended, and commit ``012fcb2``
gives the two buffers BUFx6f in the slice's ECO stage. The same build went on from the ECO stage
(``make signoff-slice-flow``, 534 s for the stage; setup +3.7 ps, hold +5.9 ps in the final report),
and the slice's sign-off ran again on 14 threads, from a clone of ``012fcb2``:

    FAIL  record       15 of 18 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): ...
            fail cell_area_um2: 5827.3, recorded as 5692.3 (within 114)
            fail wire_length_um: 3.9536e+05, recorded as 3.6771e+05 (within 7.35e+03)

Every other check passed. The figures differ from the release's rows because the RTL changed (the
replay register and its multiplexers) and the slice was placed and routed anew, so the rows were
written again by a run of its own on the same build (``make signoff-slice-run RECORD=1``)::

    PASS  slack        setup/func/SS 0.003737 ns, u_source.u_macro/rdata_out[16] to u_list.next_index[7]/D
                       hold/func/FF 0.002852 ns, disp_data[10] to u_input.in_word[10]/D
    PASS  ir           drop/VDD 0.865 %, 6.05 mV at u_source.u_macro; drop/VSS 0.85386 %, 5.98 mV at clkbuf_sram_1
    PASS  electrical   slew: worst _58452_/B1 0.2984 ns of 0.32 at SS (a load of net6529)
    PASS  mutants      survivors 2, 15, 17, 18 (all) and 101, 103 (control)
    SIGNOFF PASS fte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench's figures in that run: 500 inserts per 1000 cycles in the workload and at full limits 64
and 1024 with updates only, 151 when each create evicts from its own slot, 71 when each evicts by
the full limit, 11 cycles of latency. The SRAM figures are estimates (typical-only views).

What was not run
----------------

The top was not laid out again on the slice of this run. Its flow took about three hours on the
repair run's build; here it was stopped at its clock tree stage when the slice's ECO stage ran again,
and there was no time to run it after; the top's sign-off, ``make signoff-own``
(flat timing, scan flush and the top's checks), ``make handoff``, ``make bus-plan`` and
``make latency-netlist`` were therefore not run on the new slice, and the top's figures remain those
of the repair run (slice of ``716da1d``) and of release 1.0.
