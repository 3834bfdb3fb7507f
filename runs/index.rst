Flow runs
=========

One row a run that decided something. Timing is at the slow corner for setup and over the slow
and fast corners for hold, in ps, at the last stage reached. The record of each run is named in
the first column. DRC counts the router's markers and sign-off's drc items that failed.

====================================  =====================  =============  ======  =======  =====  ========  ===  ==========
run                                   commit or RTL state    stage reached  WNS     TNS      hold   overflow  DRC  area (um2)
====================================  =====================  =============  ======  =======  =====  ========  ===  ==========
slice-place-repair, LVT RVT           3d1bd7a, RTL of 12:20  place          -59.0   -17,733  2.0    --        --   9,774
slice-place-repair, LVT RVT SLVT      3d1bd7a, RTL of 12:20  place          -38.4   -3,823   0.7    --        --   9,767
top-scan-stitching, chain ends slice  3d1bd7a, RTL of 12:43  place          -196.2  -622     2.2    --        --   143,238
top-scan-stitching, chain ends top    3d1bd7a, RTL of 12:43  place          11.4    0        2.2    --        --   143,228
slice-route, LVT RVT SLVT             3d1bd7a, RTL of 12:20  final, routed  -100.2  -22,407  -5.9   0         0    10,144
slice-route, current RTL              RTL of 14:00           clock tree     -32.3   -1,453   -18.0  0         --   --
top-route, first routed top           f324345, slice 12:20   final, GDS     -489    -1,074   -153   0         0    --
slice-signoff, sign-off run           c687032 RTL, f76bccc   final, GDS     10.5    0        10.4   0         0    10,232
slice-eco, ECO stage                  b0df16c                eco, final     7.1     0        8.8    0         6    10,258
slice-place-64, before repair         RTL of 12:05           place          -216.9  -162151  --     --        --   9,614
slice-place-32, final RTL             6794ba5                place          9.4     0        -0.2   --        --   9,743
top-place, second run                 72ae39a                place          -109    -1,604   --     --        --   --
top-tree r2, tree of 1d16d1e          1d16d1e, RTL 7c9f783   clock tree     -122.0  -15,865  -92.2  --        --   155,507
top-tree r3, hold bound 20%           r2's placement         clock tree     -122.0  -15,733  -71.3  --        --   155,782
top-tree r4, pins off straps          0d13051                clock tree     -139.5  -19,028  -71.3  --        --   --
top-tree r5, pins clear of straps     dd8fc0a                clock tree     -111.1  -14,561  -26.8  --        --   155,768
top-routed r5b, M7 over the slices    fa21b1c, r5's tree     global route   --      --       --     0         --   --
top-routed r7, AND-OR ready select    fa21b1c, RTL 25091e1   clock tree     8.2     0        -64.8  --        --   --
top-routed r8, late gates, far sinks  c29783e, r7's place    final, GDS     7.8     0        -32.4  0         8    156,014
top-routed r9, through make           4aec890, RTL 25091e1   global route   10.1    0        -35.9  0         --   --
top-routed r10, both domains level    41dc0a6, r8's place    final, GDS     8.5     0        -35.4  0         10   155,993
top-grid r11, grid, strips, ECO        bb1efed, RTL 25091e1   final, GDS     -5.7    -20      1.5    0         0    156,043
top-grid r11b, third round again       19906fe, r11 round 2   final, GDS     13.2    0        1.5    0         0    156,043
top-views r13, views with wires       de89521, r11 place     final, GDS     15.7    0        3.0    0         --   156,012
top-views r13b, slice early derate    9fa5220, r13 round 3   final, GDS     15.9    0        3.0    0         0    156,019
clean-signoff, slice, first clone     765b169                final, GDS     -18.7   -162     4.3    0         0    --
clean-signoff, slice                  f24124a                final, GDS     10.5    0        10.4   0         0    --
clean-signoff, top, three rounds      f24124a                final, GDS     13.5    0        1.6    0         0    --
clean-signoff, top, fourth round      c46fd45                final, GDS     13.5    0        1.6    0         0    --
budgets-signoff, slice -20 ps         f304eff                clock tree     9.3     0        -52.6  --        --   --
budgets-signoff, trial of round 5     a3247f9, f24124a top   eco round 5    13.3    0        9.6    --        0    --
budgets-signoff, slice, first         c2e5075                final, GDS     -1.8    -4       -7.4   0         0    --
budgets-signoff, slice                2a61162                final, GDS     8.0     0        2.0    0         0    --
budgets-signoff, top, five rounds     ff84e03                eco round 5    10.2    0        7.3    0         --   --
make-signoff, slice                   2efafff                final, GDS     8.0     0        2.0    0         0    --
make-signoff, top                     2efafff                final, GDS     10.2    0        7.3    0         0    --
top-late-budget, first run            c8703dd                final, GDS     10.6    0        9.1    0         0    --
top-late-budget, second run           c86a582                final, GDS     9.8     0        9.4    0         0    --
top-late-budget, third run            bedac55                final, GDS     9.8     0        9.4    0         0    --
make-signoff-clean, slice             254db57                final, GDS     8.0     0        2.0    0         0    --
make-signoff-clean, top               254db57                final, GDS     9.8     0        9.4    0         0    --
generation-fix, slice of the run      54ea5ae                final, GDS     9.9     0        -9.0   0         0    --
generation-fix, slice rebuilt         c35cdea                final, GDS     8.1     0        2.7    0         0    --
generation-fix, top                   54ea5ae, c35cdea       final, GDS     11.8    0        -2.7   0         0    --
release-candidate, slice              026ff44                final, GDS     10.3    0        2.9    0         0    --
release-candidate, top                026ff44                final, GDS     11.2    0        4.3    0         6    --
release-candidate, top of f8155a9     f8155a9, from 5_7_eco  final, GDS     12.0    0        5.5    0         0    --
release-1.0, slice                    f7da66f                final, GDS     8.1     0        2.7    0         0    --
release-1.0, top                      f7da66f                final, GDS     8.9     0        10.0   0         0    --
slice-repair, slice                   716da1d, 1d5ce70       final, GDS     8.8     0        3.4    0         0    --
slice-repair, top                     1681eb7                final, GDS     17.3    0        9.2    0         0    --
insert-replay r14, slice              6d14761                global route   -53.8   -985     3.6    0         --   --
insert-replay r14, source clock       ec052ee, r14 placed    final, GDS     -25.4   -243     3.3    0         0    --
insert-replay r14, far-load buffer    47b16e0, r14 routed    eco            -35.8   -218     2.5    0         --   --
insert-replay r15, slice              dc11c92                final, GDS     3.6     0        2.9    0         0    --
insert-replay r15, leaf buffers       012fcb2, r15 routed    final, GDS     3.7     0        2.9    0         0    --
eco-shortfall r16, slice              94cdf17                eco, final     -3.9    --       2.9    0         --   --
two-round-eco r17, slice              2e257be                final, GDS     3.2     0        3.0    0         --   --
two-round-eco r17, top                2e257be                eco round 3    14.6    --       2.8    0         --   --
slew-after-repair r18, slice          2e257be                final, GDS     6.8     0        3.6    0         0    --
slew-after-repair t19, slews again    r18 tree, 4 threads    global route   -48.3   -245     -1.6   0         --   --
slew-after-repair t20, load split     03d1cc3, r18 routed    final, GDS     6.8     0        3.4    0         0    --
slew-after-repair r18, top            2e257be                final, GDS     7.6     0        10.0   0         0    --
====================================  =====================  =============  ======  =======  =====  ========  ===  ==========
