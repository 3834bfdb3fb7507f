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

![The routed top of the make signoff of commit 2e257be: eight slices as abstracts in two rows, the top's logic in the channel between them and the monitor keep-out right of centre](runs/2026-12-31-slew-after-repair.png)

The picture is the routed top of the make signoff of commit `2e257be` (*The make signoff of
2e257be on a new machine*, `runs/2026-12-31-slew-after-repair.rst`), with the slices drawn as their
abstracts.

## Status

**The design is not signed off on the current RTL.** No `make signoff` of one commit from a clean
checkout has yet passed at both levels on it, so the pending list keeps
`project:top_on_current_slice`. The current RTL is the slice of `6d14761` (with the mends of
`716da1d`) and the top of `3e8f480`; the RTL changes only for a reason from a report, a review or a
failing test.

The flow at the head is that of commit `03d1cc3`. Its one change since the last clean run is in the
slice's ECO stage: the far loads of a net whose wire makes their slew get a buffer of their own
before the driver is sized. That run, `make signoff RECORD=1 THREADS=12 SIDE_THREADS=3` from a fresh
clone of `2e257be` (*The make signoff of 2e257be on a new machine*,
`runs/2026-12-31-slew-after-repair.rst`), failed the slice's sign-off on slew alone (`net6529`, 363.7 ps against 320 at SS; every other check
passed, setup +6.8 ps, hold +3.6 ps). The new ECO stage, run on that build from its detailed route
at the same thread count, gave a slice on which the sign-off command's layout checks passed
(setup +6.8 ps at SS, hold +3.7 ps at FF, worst slew 280.2 ps; the bench, coverage, mutants and
rtl checks read only the RTL and were left out of that run), but that is a trial and not the clean
run that signs off.

The last finished layouts of each level:

| Level | Layout | Commit, slice RTL | Sign-off |
|---|---|---|---|
| `fte_slice` | the replay run: one make run of `dc11c92` continued from its ECO stage with `012fcb2` (`runs/2026-12-30-insert-replay.rst`) | slice RTL of `6d14761` | SIGNOFF PASS, 28 passed (setup +3.7 ps at SS, hold +2.9 ps at FF) |
| `fte_slice` | the make signoff of `2e257be` (r18) | `2e257be`, slice RTL of `6d14761` | SIGNOFF FAIL on slew (27 passed) |
| `fte_top` | the make signoff of `2e257be` (r18), on that run's slice | `2e257be`, slice RTL of `6d14761` | SIGNOFF FAIL on `levels` alone, which fails because the slice's report says FAIL (28 passed; setup +5.8 ps at SS, hold +10.0 ps at FF, +9.2 ps in shift mode) |
| `fte_top`, hand-off, bus plan tables, netlist latency | release 1.0 and the repair run | `f7da66f` (slice RTL before `716da1d`) and `1681eb7` (slice RTL of `716da1d`, three-cycle inserts near the full limit) | SIGNOFF PASS at both levels, `make signoff-own` and `make handoff` passed |

The same run went on with the top on that slice. The top's flow ended with no overflow and no
router violation (setup +7.6 ps, hold +10.0 ps at its final stage), `make signoff-own` passed (flat
timing with setup +5.8 ps at SS and hold +9.2 ps at FF, every port budget in all eight contexts with
the west feedthrough at 271.9 ps of 310, 11 cycles on every slice's insert path), and
`make latency-netlist` (11 cycles in every slice) and `make bus-plan` passed on the same build.
The top's sign-off passed every check but `levels`, which fails because the slice's report does (setup +5.8 ps at SS from `icmp_ready` into the ICMP output queue, static drop 1.49%, an estimate). Since that run's slice fails, none of this is the design's sign-off, and the documents
keep the hand-off, bus plan and latency figures of release 1.0.

What remains is one `make signoff` of the head from a clean checkout with an empty build folder,
through both levels, followed on the same build by `make handoff`, `make bus-plan` and
`make latency-netlist`. It takes about five hours on 12 + 3 threads.

Release 1.0 (commit `f7da66f`, *Release 1.0: make signoff of commit f7da66f from a clean
checkout*) is the last run made with the sign-off command's release bars. Its slices have the
three-cycle insert rate near the full limit and the two faults of design review rows 23 and 24,
which `716da1d` and `6d14761` mend.

Two study scripts stay in the tree outside make and CI, and no stage needs them:
`flow/fte_top/grid_study.tcl` (the top's strap pitches against the drop analysis) last ran at
commit `39ead7c` on that commit's tapcell database of the top, and `flow/fte_top/hold_census.tcl`
(the first top ECO round's hold endpoints) last ran at commit `d9cb131` on the build of the make
run of `2efafff`.

The table gives the figures of the last finished layout of each level that passed sign-off: the
slice from the replay run and the top from release 1.0 or the repair run, as the Run column names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice, sign-off | 909 ps | setup +3.7 ps at SS, hold +2.9 ps at FF, every mode (replay run, slice of `012fcb2`); SIGNOFF PASS (the record run) | runs/2026-12-30-insert-replay.rst |
| Core clock, top, sign-off | 909 ps | setup +8.9 ps at SS (`icmp_ready` into the ICMP output queue), hold +10.0 ps at FF (inside the ICMP merger), every mode and corner; SIGNOFF PASS with the release bars | runs/2026-12-28-release-1.0.rst |
| Descriptors at the top | 1000 per 1000 cycles | 1000 (`bench_top_desc_permille`) | sign-off bench, release run |
| Inserts in one slice | 500 per 1000 cycles | 500 (`bench_slice_insert_permille`); at the full limit with updates only, 500 at full limits 64 and 1024 (`full_limit_64_update_permille`, `full_limit_1024_update_permille`) | same; the full-limit figures from the replay run's sign-off bench |
| Inserts when each creates and evicts | reported | 151 when each create evicts from its own source slot (quota); 71 when each evicts by the full limit (full limit 64, `full_limit_64_create_permille`) | same; the full-limit figure from the replay run's sign-off bench |
| Insert latency, any slice | at most 12 cycles | 11 in every slice: in RTL (bench), in the final netlists of both levels together (`make latency-netlist`), and in flat timing's insert path of every slice (setup +12.2 ps, hold from +11.5 ps) | runs/2026-12-28-release-1.0.rst, `make flat-timing`, `make latency-netlist` on the release build |
| Slice cells | planned 25,000; sign-off's setting 50,000, synthesized cells at most 1.5 times it | 37,320 at synthesis (sign-off's `synth_cells`) | runs/2026-12-30-insert-replay.rst |
| Top cells | planned 15,000; sign-off's setting 30,000, synthesized cells at most 1.5 times it | 27,374 at synthesis, 41,741 in the routed block | runs/2026-12-28-release-1.0.rst |
| Slice outline | 1.5:1 at 54%; goal at most 18,743 um2 | 167.67 x 111.78 um (1.5:1), 18,742 um2, 58.5% routed; goal met | runs/2026-12-28-release-1.0.rst |
| Top outline | 2:1; goal at most 251,317 um2 | 708.912 x 354.510 um (251,316 um2), 1.9997:1; goal met; `make check-final` finds every floorplan target met | runs/2026-12-28-release-1.0.rst |
| Mutants, slice | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 (survivors 2, 15, 17, 18, 101, 103) | runs/2026-12-30-insert-replay.rst |
| Mutants, top, repair run | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 (survivors 14, 30, 91, 98, 102, 106) | runs/2026-12-29-slice-repair.rst |
| Mutants, top | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (survivors 14, 30, 91, 102, 111) | runs/2026-12-28-release-1.0.rst |
| Coverage | as the command judges | slice lines 99.6%, branches 99.1%; top lines 99.7%, branches 99.2% | runs/2026-12-28-release-1.0.rst |
| SLVT share | at most 25% a level | slice 2.6% (1,091 of 42,171 cells); top 0.0% (0 of 41,741) | `make check-final`, runs/2026-12-28-release-1.0.rst |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.865% VDD, 0.854% VSS (6.05 mV, estimate; replay run); top 1.49% (10.4 mV, estimate; release 1.0) | runs/2026-12-30-insert-replay.rst, runs/2026-12-28-release-1.0.rst |
| Clock-pin slew at TT | 60 ps (ASAP7) | slice 24.5 ps; top 37.2 ps (`port_wdata[0]`) | runs/2026-12-28-release-1.0.rst |
| Signal slew at SS | 320 ps | slice 259.1 ps; top 313.7 ps (`u_slice_6/disp_data[123]`) | runs/2026-12-28-release-1.0.rst |
| DRC, LVS | clean | both levels pass drc (on the command's sample of windows: 41 of 204 at the slice, 512 of 2,556 at the top; markers in rules that stock blocks break too are not judged) and LVS (metal traced to the cells' pins: no short, no open); every detailed route of both levels ended at 0 violations (`make check-router`) | runs/2026-12-28-release-1.0.rst |
| Scan chains | every chain flushes | slice 4 chains of 1,244 to 1,245 flops, top 8 chains of 5,945 to 5,946 flops, on the routed netlists | `make scan-flush`, runs/2026-12-28-release-1.0.rst |
| Flat timing and port budgets | met in all eight contexts; every endpoint met; insert latency at most 12 cycles | every endpoint met in both modes at SS and FF (setup +8.9 ps, hold +10.0 ps), every place of every port group within its budget (west feedthrough 269.6 ps of 310; inputs from 23.3 ps against 15), every slice 11 cycles | `make flat-timing`, runs/2026-12-28-release-1.0.rst |

The SRAMs have typical-only Liberty, so every figure that rests on them (paths to and from the
SRAMs, power, IR drop) is an estimate.

### Closed
- The insert rate at the full limit: case `full_limit_update_rate` of run `limits` gave 1,333
  updates in 4,000 cycles at full limit 64 on `6127e62` and gives 2,000 at full limits 64 and 1024
  on `6d14761`; the victim cases of row 23 still pass. The slice was laid out again from RTL and
  passed every sign-off check but `record` (`SIGNOFF PASS` in the record run).
- The full-limit victim counted in its slot (design review row 23): cases
  `full_limit_victim_slot_reused` and `full_limit_victim_slot_reused_limit_2` of run `limits`
  failed on the RTL of `e3ee9e9` (slice 5 held 11 trains at a full limit of 10 in every round) and
  pass on `716da1d`. The create during a held tick (row 24): case `create_while_tick_held` of run
  `wheel` failed (a timeout notice 4,077 cycles after its descriptor, against 4,096) and passes.
  Both levels were laid out again and signed off on the new RTL (the repair run).
- The removal race cases (`joins_behind_quota_evictions`, `shared_sets_storm_fast`,
  `icmp_drop_generation_reuse`) are in runs `hazards` and `second_review`, so `make bench`,
  `make function`, CI and sign-off take the same twelve runs; the sign-off's bench took 30 to 32 s
  at both levels.
- *Leros-FTE interface* states the conditions of the timeout bound, the bounds on a position's
  reuse after a notice (14 cycles) and on a quota or full-limit removal's start (150 cycles),
  contention for the latency bound, the live tick after `rst_n`, a write that meets `rst_n`, a
  request held through `rst_cfg_n` and a stopped `clk_cfg`; the top level and integration notes
  give `scan_out` and the ICMP drops as the RTL has them, and the crossings' reasons in the top's
  sign-off configuration say what the design does.
- The top's clean-up round found no instance for a slew violator's driver whose name holds a
  bracket and stopped on the relaid top; commit `1681eb7` mends it.
- Release 1.0 (commit `f7da66f`): `make signoff RELEASE=1` and `make handoff` from a fresh clone
  with an empty build folder, every step passed (above, `runs/2026-12-28-release-1.0.rst`).
- The router's last report: `make check-router` reads the violation report of the routing stage
  that each level's final stage starts from (following a clean-up pass that routed nothing back to
  its source), with the router's count in its log, and passes only at zero; `make signoff` runs it
  at both levels and `make ci` shows it failing on a round that left 19 violations and on a copied
  report that differs. On the release build it passed at both levels (run afterwards).
- The top's shift-mode hold at the register port (`cfg_wdata[31]` to `port_wdata[31]`, -2.7 ps at FF
  on the top of `54ea5ae`): the flow now counts shift mode's port delays from the register that
  sign-off picks, and the clean-up round buffers every shift endpoint under 10 ps, each corner
  timed in a session of its own (`5ce358f`). The release run's worst shift hold is +10.0 ps at FF,
  inside the ICMP merger.
- The release candidate's three misses: the port clock mux's slew (its gate now takes its LVT twin
  in the clean-up round), slice 1's early port budgets (judged again with the clocks as routed) and
  the west feedthrough (298.9 ps of 310 on the top of `f8155a9`, 269.6 ps in the release run). `make signoff` refuses `RECORD=1`
  with `RELEASE=1`, which the sign-off command does not run together (`eb9a476`).
- Design review row 17: the generation has four bits (commit `3e8f480`). At most 12 notices of one
  slice wait between its removal and the `evict_*` pins, and a wrap needs 16 (*Leros-FTE
  interface*, Trains and indexing). The bench case `second_review`/`generation_wrap_waiting_notices`
  failed on the RTL of `f304eff` after four reuses of one position and passes on the new RTL with
  eleven; all twelve runs, coverage and both mutation draws pass (`make function`), with the same
  survivors. The tag gave the two bits, so false merges are four times as frequent as before (one
  every 50 minutes per engine with four valid candidates, *Leros-FTE plan*, Table capacity and
  false merges).
- The slice's outline is fixed at 167.67 x 111.78 um in its setup (commit `54ea5ae`), and the
  placed-slice check in CI holds it there; on the netlist of `f304eff` the new floorplan script
  writes the same floorplan byte for byte. The specification's limits carry both outlines as goals,
  and the slice of `c35cdea` meets its goal (18,742 of 18,743 um2).
- `make check-final BLOCK=fte_top` holds the routed top to its floorplan: monitor keep-out free of
  instances and of M1 to M7 shapes, plain channels at most 12 um, the 2:1 outline, R0 south and MX
  north, every port group on its edge and layer. `make check-final-floorplan-case` breaks a loaded
  top five ways and passes only when each miss is reported; `make signoff` runs both. Signal
  routing above M7 is judged by sign-off's routing check (`top_layer = "M7"`), so the project
  does not check it again.
- `make flat-timing` judges every endpoint in both modes at SS and FF, counts the top's port
  delays from the register that the top's sign-off picks (over the top's own registers), and prints
  the insert path of every slice from the `desc_*` pins to the `res_*` pins against the bound of 12
  cycles. In the release run: every endpoint met (+8.9 ps setup at SS, +10.0 ps hold at FF, as in
  sign-off), every slice 11 cycles. `make flat-timing-case-clock` shows it failing.
- `make handoff` writes the hand-off for chip integration (*Leros-FTE integration notes*, Hand-off
  files) and checks that its own timing scripts reproduce flat timing and the top's sign-off slack
  within 1 ps; in the release run they agree to 0.000 ps. `make handoff-case` shows its checks
  failing.
- `runs/signoff.csv`, which the sign-off command compares with every later run, holds the rows of
  the release build, written by `signoff run --record` for each level in a run of its own on that
  build (the slice's rows came out equal to those before).
- `make bus-plan` writes the bus plan's segment tables from the routed top and four flat sessions,
  counting the top's port delays as flat timing does (commit `c2049fc`; before it the pin segments
  read about 53 ps off), and `make latency-netlist` runs the top's final netlist with the slice's
  in all eight instances: 11 cycles in every slice, as in RTL. Both were run on the release build,
  and *Leros-FTE bus plan* and *Leros-FTE integration notes* give its figures.
- `make ci` runs its checks side by side: 715 s on commit `5d479fc` (886 s when first measured, on a
  loaded machine), against 1,515 s one after another.
- The slice's ECO stage touches the hold endpoints on the extraction before its repairs, which had
  left `disp_data[113]` to `u_input.in_word[61]` at -9.0 ps at SS in the clean run of `54ea5ae`;
  the slice of `c35cdea` passes sign-off (above).
- Specification and review tables: `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst`.
- Protocol models (`make model`, outside CI): both Murphi models pass, and each plan-era rule
  switched back makes its model fail (`make model-faults`). See `doc/models.rst`, whose reference
  model tables (`make refmodel`, given by occupancy and by wheel size) were run again unchanged and
  whose text now follows the defaults of 32 wheel slots and a full limit of 512.
- Full RTL of both levels at full size, frozen at `3e8f480`; the bench passes all twelve runs, the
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
  descriptor entering after the train's notice has left sees no train. The cases
  `joins_behind_quota_evictions` and `shared_sets_storm_fast` of run `hazards` judge exactly that
  and pass with seeds 1 to 10 (furthest join 9 descriptors behind the evicting create with the
  default seed, 13 over the seeds), in `make bench`, `make function` and sign-off alike.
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
- The top's views for chip integration (`make top-views`, run by `make handoff`), one corner a
  session: their clock tree arcs include the slices' own trees (`write_timing_model` had left them
  out of the late arc on r13b: 385.8 ps where 645.9 ps was meant for `clk` at SS). In the release
  run the flat design's latest clock pin lies 10.1 ps beyond the late arc at SS and 3.1 ps at FF
  once the SDC's driving cell is counted (`doc/integration.rst`, `runs/2026-12-26-views-study.rst`).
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
- The slice tree's row branches: in the release candidate the two branches from
  `clkbuf_slice_row1` were routed on different layers (M4 to slices 4 and 5, M6 to slices 6 and 7)
  and clocked slices 4 and 5 46.6 ps after slice 6 at SS; the clean-up round balanced it by an RVT
  swap. In the release run the slices' mean clock arrivals lie within 21.4 ps and the round swapped
  nothing (west feedthrough 269.6 ps of 310). The at-cause mend, routing the tree's trunks on one
  layer pair at global route, is not made, so the skew depends on how a build's router draws them.
- The slice's flow is not repeatable run to run at a fixed thread count: the release run's slice
  differs from the candidate's from `3_place.odb` on, with the same netlist and global placement,
  and the make signoff of `2e257be` on a new machine differs from the two clean runs before it
  (which repeated each other) from global route on. The top's clean-up round gave the same
  database in two runs from the same input. The cause was not looked for.
- After a repair has changed nets, OpenROAD times them on other parasitics than the extraction
  (`EST-0027`, wire-load models); the slice's ECO works around it with a touch pass on the
  extraction first, and the cause is not mended.
- Return stations 0 and 4 sit beside the mergers rather than beside their slices, which gives the
  longest hops of the spine (60.8 and 55.4 mm of wire in the release run), and dispatch station 1
  sits just west of the columns it serves (*Leros-FTE bus plan*); the placement was not changed.
- The budget round's detailed route leaves violations where its new cells crowd the pin edges of
  slices 1 and 5 (31 and 15 on the two late-budget runs, 15 in the make run of `254db57`), and its
  reroutes move long nets by the register port's pins (`cfg_rdata[29]` to 328 ps of slew on the
  second run). The clean-up round mends both after the fact; placing the round's cells with room
  to spare would spare it the work. The clean-up round's own router, with its 171 budget buffers,
  left 19 violations on the top of `f8155a9`, which its second pass cleared.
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
  closest, the chains' at -21.4 ps) and every late budget. In the clean run of `026ff44` the round
  judged slice 1's pins before its own routing moved slice 1's clock 13.7 ps later at FF, and flat
  timing read `ctl_quota[1]` at 5.1 ps (2.7 ps in shift mode); the clean-up round now judges the
  early side again on the round's extraction, and on the top of `f8155a9` every input reads 21.6 ps
  or more.
- `icmp_ready` is the top's worst path. All 152 registers of the ICMP output queue hang on its buffer
  tree and capture 61 to 67 ps after the reference register at FF, and the first ECO round's hold
  repair meets that with a buffer on the tree's trunk (60 ps at SS on every one of them), where
  only a few registers fall under its margin without it. On the top of `254db57` it left +8.2 ps,
  in the make run of `54ea5ae` -34.2 ps after that round, which the slew round's sizing recovered.
  Keeping the repair off the tree (its 42 nets set dont_touch during the hold repair) was tried on
  the first round of that run, on 3 threads: setup +11.8 ps at SS against -34.2 ps, and hold -11.2
  ps with two misses, the worst at `u_slice_6` as in the run itself (-11.1 ps, two misses), which
  the later rounds mend. The round inserted 1,090 hold buffers; where they went was not examined.
  The later rounds were not run with it, so the change is not in the flow.
- Every clock-to-output arc of the views, the slice's and the top's, is the late arrival at its
  corner: OpenSTA's `write_timing_model` builds those arcs from the late side only and sets the
  SDC's derates aside while it builds the model, so their early side is late by the difference of
  the two arrivals (4.9% at the slice's `icmp_data[16]` at FF: 207.8 against 198.1 ps). The top's
  ECO times the slices' arcs with an early derate of 0.90 for this (`slice_view_early_derate`), and
  flat timing checks the crossings; the chip must allow for it on the top's views
  (`doc/integration.rst`). See "Views and budgets studied on r13b" (`runs/2026-12-26-views-study.rst`).
- Four of the slice's general mutants and two of its control mutants survive in the replay run's
  draw (2, 15, 17, 18, 101 and 103). Control mutant 101, the sweep's takeover of a head request
  held off (`fte_slice_list.sv`, the takeover loop; 100 in the repair run's draw), has no test that
  kills it yet, and 103 (`fte_slice_insert.sv`, the posted-write buffer's drain order) was not
  examined; the others were not examined again on this draw (`doc/testbench.rst` argues the
  survivors of the release's draw). None is proved equivalent by sign-off.
- No `make signoff` of one commit from a clean checkout has yet passed at both levels on the current
  RTL (pending list, `project:top_on_current_slice`), and the hand-off, the bus plan's tables and
  the netlist latency are those of release 1.0 (Status).
- The setup repair at global route removes buffers without repairing slews after it. On the slice
  it removes `place6528`, so that bank 3's write-data select (`net6529`) drives 41 loads over
  95 um, which cost -25.4 ps of setup on one build, read 319.5 ps of 320 in another and 363.7 ps in
  the make signoff of `2e257be` (`runs/2026-12-31-slew-after-repair.rst`). The slice's ECO now
  splits the far loads of such a net (`03d1cc3`), which a trial on that build passed; the cause at
  global route is not mended, since repairing slews again there left global route at -48.3 ps in
  its trial.
- `full_limit_create_rate` lowers the bench model's bound to 1,000 combinations, so about 320 of
  its results are not judged (`doc/testbench.rst`).
- The bench's cases for row 23 judge the victims in creation order among trains of one arrival
  tick, which the interface does not fix, and `create_while_tick_held` reaches the held tick by
  where its evict_ready windows fall, not by construction.
- The Murphi model of the insert pipeline has no full limit, so it does not cover row 23.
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
- Found by reasoning and not tested: an ICMP request can wait while its position is reused any
  number of times, because the ICMP path drops requests rather than holding removals back, so the
  generation in a waiting request can come round. The request also carries the tag, source slot
  and arrival tick, which tell two trains of one name apart unless their tags match (2^-42).
- The SDC sets no slew limit on clock paths, so the project measures no clock-path slew of its
  own; sign-off's clock-pin slew check at TT stands.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs, side by side within the build
machine's 15 cores, the sign-off command's function checks (bench, coverage and mutants) of both
levels, the four-state check, synthesis and placement of `fte_slice` with its constraint, layout
and target checks and the 2:1 outline case, the early sign-off of the placed slice and of the top's
synthesized netlist, the GDS merge case and the router report's cases. It took 715 s from an empty build folder on commit `5d479fc` with nothing else running (886 s when first run side by side, 1,230 s on commit `0a1985a` with a top ECO run beside it), against 1,515 s when the checks ran one after another. Each job writes its log under `build/ci/logs`, and a table of every job ends the run.

| Command | What it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL (Verilator), the same runs that `make function` and sign-off take |
| `make xcheck` | the four-state reset check (Icarus) |
| `make model` | the two Murphi models (about six minutes, outside CI) |
| `make gds views BLOCK=fte_slice` | the slice from RTL to GDS and its views, one corner a session |
| `make top-gds` | the top from RTL to GDS, on the slice's views and GDS |
| `make top-views` | the top's views for chip integration, one corner a session |
| `make check-final BLOCK=...` | SLVT share, utilization, clock insertion and spread of a final block |
| `make scan-flush` | the scan flush through every chain of both levels' netlists |
| `make flat-timing` | flat timing of both levels in both modes at SS and FF: every endpoint, the port budgets, the crossings and each slice's insert path |
| `make check-router BLOCK=...` | the router's last violation report of a final block must be empty (`make check-router-case` shows it failing) |
| `make check-final-floorplan-case` | the top's floorplan checks shown failing on a broken copy of the top |
| `make bus-plan` | the bus plan's segment tables from the routed top and four flat sessions |
| `make latency-netlist` | insert latency of every slice on the final netlists of both levels (Icarus) |
| `make handoff` | the hand-off to chip integration in `build/handoff`, with its timing check |
| `make signoff` | every level from RTL to GDS, the sign-off runs and the checks above, side by side where they read the same level (3 hours 34 minutes on 13 + 2 threads, `runs/2026-12-28-release-1.0.rst`); `RELEASE=1` adds the command's release bars, `RECORD=1` (a run of its own) writes `runs/signoff.csv` |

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
