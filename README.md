# Leros-FTE

Leros-FTE is the fragment-train timeout and eviction engine of a carrier firewall's state table,
one per 800G packet pipeline. The parser sends one 128-bit fragment descriptor per cycle; the
engine steers it by its source digest to one of eight identical slices, where it creates or
updates a fragment train in a 4-way table of 1,024 trains, or is refused. Every train leaves
exactly once, through a timer wheel when its reassembly timeout has passed, or through its source's
quota or the slice's full limit, with an eviction notice to the buffer manager and, for timed-out
trains whose first fragment arrived, an ICMP time-exceeded request. Configuration comes through a
request/acknowledge register port on its own clock.

The design is built as eight hardened slices (`fte_slice`, nine SRAM macros each) inside one top
level (`fte_top`), in ASAP7 at 1.1 GHz (909 ps). The specification is in `doc/` (start at
`doc/index.rst`; the ports, formats and ordering rules are in `doc/interface.rst`).

![Slice at sign-off: SRAMs along the south edge, logic above them, ports on the north edge](runs/2026-12-25-slice-signoff.png)

The picture is the routed slice of run "Slice to sign-off" (`runs/2026-12-25-slice-signoff.rst`).

## Status

Both levels are signed off from one clean checkout: `make signoff THREADS=13 SIDE_THREADS=2
RECORD=1` in a fresh clone of commit `254db57` (flow, RTL, constraints and sign-off configuration
of `bedac55`; RTL of `f304eff`) with an empty build folder built both levels from RTL to GDS in
3 hours 52 minutes, and every step passed ("make signoff of the signed-off flow, from a clean
checkout", `runs/2026-12-28-make-signoff-clean.rst`):

- `signoff run signoff/fte_slice.toml`: SIGNOFF PASS (27 checks passed, 7 not applicable), setup
  +8.0 ps at SS and hold +2.0 ps at FF.
- `signoff run signoff/fte_top.toml`: SIGNOFF PASS (28 checks passed, 6 not applicable), setup
  +8.2 ps at SS and hold +9.4 ps at FF, IR drop 1.48% (10.4 mV) (estimate), clock-pin slew 33.1 ps
  at TT.
- `make check-final`, `make scan-flush` and `make flat-timing` passed (west feedthrough 299.7 ps of
  310 ps in function mode, 304.4 ps in shift mode).

Both levels came out file for file as in the earlier builds that they repeat (the slice's final
netlist and views as in the make run of `2efafff`, the top's final netlist and DEF as in the third
late-budget run of `bedac55`). Both levels' sign-off rows are in `runs/signoff.csv`.

The make run of commit `2efafff` had left the top with two misses: sign-off's electrical check
read `input43/A` (the input buffer of `cfg_wdata[5]`) at 325.5 ps of slew against 320 ps, and
`make flat-timing` read the west feedthrough's late budget over at slices 2 and 6 (327.6 ps of
310 ps in function mode). The top's budget round now puts a buffer under each input port whose
load is near the slew limit and gives the 213 slice inputs within 30 ps of their late budget a
repeater and a strong driver, and a routing clean-up round after it moves the cells beside the
router's last violations and resizes the buffers that drive pins within 40 ps of the slew limit
("The top's budget round on the late side, and a routing clean-up",
`runs/2026-12-27-top-late-budget.rst`).

The RTL was frozen at commit `c687032`. Four changes came after it, each from a report or a failing test: the top's
scan chains now run through the slices in the RTL (commit `3f2c203`; sign-off's equiv and rtl
found the slices' scan pins rewired by stitching), the output queues' skid and pin registers
hold their word by multiplexer instead of a clock gate (commit `7c9f783`; the ready pins missed
the gates' enables by up to 218 ps on the top's clock tree), the ready pin selects between
next values computed from registers alone in one AND-OR cell in front of each of those registers
(commit `25091e1`; synthesis had folded `icmp_ready` into merged enables six gates deep, setup
-111.1 ps after the tree in run r5), and a full-limit create counts a sweep removal decided one
cycle ahead as gone (commit `f304eff`; `hazards` with Verilator seeds 4 and 5 evicted one train too
many at the full limit, design review row 18). The RTL is frozen at `f304eff`; a later change needs
a reason from a report, a review or a failing test. Figures below come from the runs
they name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice, sign-off | 909 ps | setup +8.0 ps at SS, hold +2.0 ps at FF, every mode (`make signoff` of `254db57` from a clean checkout, RTL `f304eff`; +10.6 and +10.4 ps before the new budgets) | runs/2026-12-28-make-signoff-clean.rst, runs/2026-12-27-budgets-signoff.rst, runs/2026-12-25-slice-signoff.rst |
| Core clock, top, sign-off | 909 ps | setup +8.2 ps at SS, hold +9.4 ps at FF, every mode and corner (`make signoff` of `254db57` from a clean checkout, as on the top of `bedac55`); the make run of `2efafff` before the fixes: slack met, electrical failed (`input43/A` 325.5 ps of 320 ps); old slice, clean build with the fourth round: +7.4 ps and +1.6 ps; r13b: +10.8 ps and +3.0 ps | runs/2026-12-28-make-signoff-clean.rst, runs/2026-12-27-top-late-budget.rst, runs/2026-12-27-make-signoff.rst, runs/2026-12-27-clean-signoff.rst |
| Descriptors at the top | 1000 per 1000 cycles | 1000 (`bench_top_desc_permille`) | slice sign-off run, bench |
| Inserts in one slice | 500 per 1000 cycles | 500 (`bench_slice_insert_permille`) | same |
| Inserts when each creates and evicts | reported | 151 | same |
| Insert latency, any slice | at most 12 cycles | 11 in every slice, in RTL and in the slice's synthesized and routed netlists | same, bench and gatesim |
| Slice cells | planned 25,000; sign-off's setting 50,000, synthesized cells at most 1.5 times it | 36,853 at synthesis, 41,926 in the routed block (fill and taps aside) | runs/2026-12-28-make-signoff-clean.rst |
| Top cells | planned 15,000; sign-off's setting 30,000, synthesized cells at most 1.5 times it | 26,839 at synthesis (RTL `25091e1`), 41,101 in the routed block (fill and taps aside, `make signoff` of `254db57`; 39,561 on the clean build with the old slice) | runs/2026-12-28-make-signoff-clean.rst, `make check-final` |
| Slice outline | 1.5:1 at 54% | 167.67 x 111.78 um (1.5:1), 54% at the floorplan, 58.3% routed | runs/2026-12-27-budgets-signoff.rst |
| Top outline | 2:1 | 708.912 x 354.510 um (2:1) with the signed-off slice views | runs/2026-12-26-top-tree.rst |
| Mutants, slice | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff run signoff/fte_slice.toml --only bench,coverage,mutants`, commit `97f5303`; the same in the make run of `254db57` |
| Mutants, top | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff run signoff/fte_top.toml --only bench,coverage,mutants`, commit `97f5303`; the same in the make run of `254db57` |
| Coverage | as the command judges | slice lines 99.6%, branches 99.1%; top lines 99.7%, branches 99.1% | same runs |
| SLVT share | at most 25% a level | slice 2.8% (1,179 of 41,926 cells); top 0.0% (0 of 41,101 cells), both in the make run of `254db57` | `make check-final` |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.93% (estimate: SRAM power as specified, typical-only views; make runs of `2efafff` and `254db57`); top 1.48% (10.4 mV) (estimate, make run of `254db57`), worst at the slices' centre columns | sign-off runs, runs/2026-12-26-top-grid.rst |
| Clock-pin slew at TT | 60 ps (ASAP7) | slice 27.2 ps (make runs of `2efafff` and `254db57`); top 33.1 ps (make run of `254db57`, sign-off's clocks) | sign-off runs |
| DRC, LVS | clean | slice clean; top (make run of `254db57`): drc and LVS pass (drc on a sample of windows; markers in rules that stock blocks break too are not judged), the router and sign-off's routing check left no violation | sign-off runs |
| Scan chains | every chain flushes | slice: 4 chains of 1,243 to 1,244 flops pass on the routed netlist; top: 8 chains of 5,926 to 5,927 flops, each through one slice's four chains in RTL order, pass on the routed top of the make run of `254db57` with the slice's netlist | `make scan-flush` |
| Flat timing and port budgets | met in all eight contexts | make run of `254db57` (as on the top of `bedac55`): every place of every port group within its budget in both modes (west feedthrough 299.7 ps of 310 in function mode and 304.4 ps in shift mode, 327.6 and 332.0 ps in the make run before the budget round's late side; inputs from 26.4 ps against 15 ps), every path across a slice boundary met (worst setup +46.1 ps at SS, hold +12.9 ps at FF); eleven top paths from `icmp_ready` read up to -5.7 ps flat, whose budget counts there from the mean over the slices' registers too (sign-off, over the top's registers, reads them met) | runs/2026-12-28-make-signoff-clean.rst, runs/2026-12-27-top-late-budget.rst, `make flat-timing`, doc/bus_plan.rst |

The SRAMs have typical-only Liberty, so every figure that rests on them (paths to and from the
SRAMs, power, IR drop) is an estimate.

### Closed
- Specification and review tables: `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst`.
- Protocol models (`make model`, outside CI): both Murphi models pass, and each plan-era rule
  switched back makes its model fail (`make model-faults`). See `doc/models.rst`, whose reference
  model tables (`make refmodel`, given by occupancy and by wheel size) were run again unchanged and
  whose text now follows the defaults of 32 wheel slots and a full limit of 512.
- Full RTL of both levels at full size, frozen at `f304eff`; the bench passes all thirteen runs, the
  four-state check in Icarus finds no unknown control output after reset, coverage passes at
  both levels without exclusions, and both mutation draws meet their bars.
- Two faults of the bench's model, fixed in the bench: a descriptor that waits in its slice's queue
  may meet a register write that started after it entered (seeds 7, 8 and 10 of `hazards` failed
  in `shared_sets_storm` with `REFUSED_QUOTA`), and an ICMP request is matched on every field it
  carries, so a train whose request was dropped no longer takes the request of a later train at
  its position with the same generation (case `icmp_drop_generation_reuse`).
- A fault of the RTL, fixed in commit `f304eff`: a full-limit create right after a sweep removal
  left the removal out of its slot's count but not out of the slice count, and evicted one train
  too many at the limit (`hazards` with Verilator seeds 4 and 5, design review row 18).
- The join bound behind quota evictions (design review row 20): *Leros-FTE interface* now says
  that a quota or full-limit removal starts when the slice serves the request, and that a
  descriptor entering after the train's notice has left sees no train. The run `removal_races`
  judges exactly that and passes with seeds 1 to 10 (furthest join 9 descriptors behind the
  evicting create with the default seed, 12 over the seeds); it is now one of the runs of
  `make bench`.
- Design review row 19 (a quota request whose victim the sweep removes) is judged by the bench's
  `hazards` case `sweep_takes_quota_request`. With the sweep's takeover switched off in the RTL (a
  local change, not kept) that case and `shared_sets_storm` fail, and the bench ends `BENCH FAIL`.
- `fte_slice` signed off (above), with its GDS, views (one corner a session), netlist and
  parasitics from `make gds views BLOCK=fte_slice`.
- `make signoff` from a clean checkout: a fresh clone of `254db57` with an empty build folder built
  both levels from RTL to GDS, and both sign-off runs and every own check passed (above; 3 hours
  52 minutes on 13 + 2 threads). The run before it, of `2efafff`, had failed in the top's
  electrical check and in `make flat-timing`, both mended in commits `cdc9dba` to `bedac55`.
- `fte_top` signed off on the new slice (above, commit `bedac55`): the budget round buffers input
  ports with far loads and mends the west feedthrough's late side, and a routing clean-up round
  clears the router's last violations and the slews near the limit that the rounds' reroutes leave
  (`flow/fte_top/eco_budget.tcl`, `flow/fte_top/eco_clean.tcl`); flat timing meets every port
  budget in all eight contexts.
- `fte_top` signed off (above) on run r13b: global route with no overflow (the router had seen no
  M7 capacity over the slices, `flow/fte_top/route_layers.tcl`), detailed route and four ECO rounds
  with no router violation left (M7 strips beside the slices' west and east edges ended the M6
  shorts of r8 and r10), GDS merged with the slice's, scan flush passes on its routed netlist.
- Three causes of the top's last misses, found on r11b and fixed in the flow (commit `de89521`):
  the slice views had no wire parasitics (the fast view's clock tree read 84 to 115 ps against
  112 to 170 ps extracted, and flat timing found the top's hold 50.8 ps short); the stages read the
  SDC before the parasitics, so the port budgets counted from a register chosen without wires
  (the flow read `icmp_data[85]` +11.1 ps, sign-off -12.7 ps); and OpenSTA passes no edge through
  an ICG whose test enable is held at 1, so the shift round could not see the access registers'
  hold (-83.6 ps at sign-off). See `runs/2026-12-26-top-views.rst`.
- The top's views for chip integration (`make top-views`), written from the make run of `254db57`
  after its GDS, one corner a session: their clock tree arcs include the slices' own trees
  (`write_timing_model` had left them out of the late arc on r13b: 385.8 ps where 645.9 ps was
  meant for `clk` at SS), and the flat design's latest register lies 9.8 ps beyond the late arc at
  SS and 3.0 ps at FF once the SDC's driving cell is counted (8.2 and 1.6 ps on r13b;
  `doc/integration.rst`, `runs/2026-12-26-views-study.rst`).
- Top drc: the markers of the stopped run on r8 were in rules that stock blocks break too; the
  top's GDS now merges the slice's layout without doubling the shared cells
  (`flow/lib/merge_gds.py`, tested in `make ci` by `tests/cases/merge_gds`), and drc passes on
  r10, r11b and r13b.
- Top static drop: 1.48% on VDD and 1.36% on VSS against 2.0% (r11b, estimate; 1.48% on r13b),
  with M7 and M8 straps every 5.4 um and M9 every 10.8 um (`flow/fte_top/grid_study.tcl`).
- The project's own checks of what sign-off does not measure: scan flush (`make scan-flush`,
  failing on `make scan-flush-case`), SLVT share, utilization and the tree's insertion and spread
  (`make check-final`, failing on `make check-final-case`), flat timing with the port budgets in
  all eight contexts (`make flat-timing`, failing on `make flat-timing-case`).

### Open
- The budget round's detailed route leaves violations where its new cells crowd the pin edges of
  slices 1 and 5 (31 and 15 on the two late-budget runs, 15 in the make run of `254db57`), and its
  reroutes move long nets by the register port's pins (`cfg_rdata[29]` to 328 ps of slew on the
  second run). The clean-up round mends both after the fact; placing the round's cells with room
  to spare would spare it the work.
- Sign-off's figure `port_skew_ns` reads the worst port skew over every clock, here that of
  `clk_scan` in shift mode (60.6 ps in the make run of `254db57`, against its own limit of 500 ps);
  every clock's port skew item passes (`clk` 33.1 ps of 45.45 ps at SS there).
- The top's first ECO round adds 540 hold buffers: 129 of its 130 misses are inputs of `u_slice_1`
  and `u_slice_5`, fed by `g_station[0]` over the shortest wires, whose registers are clocked 45 ps
  after the slices' clk pins while the slices' views ask for data from 134.8 ps after it at FF
  (`flow/fte_top/hold_census.tcl`). The fifth round lifts the same pins for the budgets. Clocking
  the stations with the slices' registers would spare both; not done.
- Port budgets: the minimums are now 15 ps after the slice's mean clock for inputs and 30 ps of
  hold for outputs, with the top's fifth ECO round lifting its early slice pins to them. A trial
  of that round on the first clean build met every minimum at FF in function mode, and missed by
  1.1 ps at one pin in shift mode, which the round does not time (its margin has since been raised
  to 16 ps). On the latest clean build, flat timing at FF of the top after the round met every
  minimum in both modes (inputs from 23.2 ps, outputs asked to hold at most 19.9 ps, crossings'
  hold +13.1 ps). The full check (`make flat-timing`) of the top of commit `bedac55` met every
  minimum at both corners and in both modes (inputs from 26.4 ps, outputs at -14.2 ps at the
  closest, the chains' at -21.4 ps) and every late budget.
- Flat timing counts the top's own port budgets from the mean over every register, the slices'
  included (679.1 ps on r13b against the top's 662.3 ps), so two `icmp_ready` paths read -6.0 ps
  flat on r13b, one -0.6 ps on the clean build, 34 at up to -12.1 ps in the make run and 11 at up
  to -5.7 ps on the top of commit `bedac55` (the new slice's registers are clocked later, 151.4 ps
  after their pin at FF), that sign-off reads met; the flat check does
  not judge them, since they cross no slice boundary.
- Every clock-to-output arc of the views, the slice's and the top's, is the late arrival at its
  corner: OpenSTA's `write_timing_model` builds those arcs from the late side only and sets the
  SDC's derates aside while it builds the model, so their early side is late by the difference of
  the two arrivals (4.9% at the slice's `icmp_data[16]` at FF: 207.8 against 198.1 ps). The top's
  ECO times the slices' arcs with an early derate of 0.90 for this (`slice_view_early_derate`), and
  flat timing checks the crossings; the chip must allow for it on the top's views
  (`doc/integration.rst`). See "Views and budgets studied on r13b" (`runs/2026-12-26-views-study.rst`).
- Four of the slice's general mutants and one of its control mutants survive (2, 14, 16, 17 and
  101 of the draw). Four of them act only in a state that the slice never reaches (a pending peek
  with no sweep removal in flight, the second peeked word while it is empty, a waiting job older
  than the job that issues in its bank, and the eighth posted-write entry), and one only moves a
  removal by up to two cycles, which the specification leaves free. `doc/testbench.rst` gives the
  argument for each. None is proved equivalent by sign-off.
- Two of the top's general mutants and three of its control mutants survive (14, 30, 91, 102 and
  111 of the draw on the RTL of `f304eff`). Bit 24 of `DESC_COUNT` needs 2^24 descriptors, the port clock mux's test
  input acts only with `test_mode` high, and the extra write of a link job's read is never read
  back. The other two only delay later list operations in their slice, which the specification
  leaves free. `doc/testbench.rst` gives the argument for each.
- Under the sweep with full-rate updates, the posted-write buffer drains the lowest entry of each
  bank first, so entries can wait for hundreds of cycles and the buffer fills to six entries,
  which holds back new inserts (a slowdown, not a wrong result).
- Cell counts above the plan at both levels (nothing was padded or cut; the plan's sizes are
  corrected from the counts).
- A weakness found by reasoning and not yet fixed, listed in `doc/design_review.rst`: the 2-bit
  generation can wrap while notices wait.
- The SDC sets no slew limit on clock paths, so the project measures no clock-path slew of its
  own; sign-off's clock-pin slew check at TT stands.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's function checks
(bench, coverage and mutants) on both levels, the four-state check, the flow through placement of
`fte_slice`, the early sign-off on the placed slice and on the top's synthesized netlist, and the
placed-slice target check with its failing case.

| Command | What it does |
|---|---|
| `make bench` | the testbench's thirteen runs on the RTL (Verilator) |
| `make xcheck` | the four-state reset check (Icarus) |
| `make model` | the two Murphi models (about six minutes, outside CI) |
| `make gds views BLOCK=fte_slice` | the slice from RTL to GDS and its views, one corner a session |
| `make top-gds` | the top from RTL to GDS, on the slice's views and GDS |
| `make top-views` | the top's views for chip integration, one corner a session |
| `make check-final BLOCK=...` | SLVT share, utilization, clock insertion and spread of a final block |
| `make scan-flush` | the scan flush through every chain of both levels' netlists |
| `make flat-timing` | flat timing of both levels in both modes at SS and FF, and the port budgets |
| `make signoff` | every level from RTL to GDS, the sign-off runs and the checks above, side by side where they read the same level (3 hours 52 minutes on 13 + 2 threads, `runs/2026-12-28-make-signoff-clean.rst`) |

Tools the project needs, as installed on the build machine: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, and rumur for the models. The ASAP7 kit and the platform files are read where
they lie, from `$PDK_ROOT` and `$FLOW_HOME/platforms/asap7`. The SRAMs have typical-only Liberty,
so every figure that rests on them is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our own SRAM models |
| `tb/` | the top-level testbench and the four-state check |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, stage scripts and per-block setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | the specification and integration notes |
| `runs/` | run records and the run table |
| `tests/cases/` | inputs the project wrote for its own checks |
