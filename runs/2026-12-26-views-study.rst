Views and budgets studied on r13b
=================================

No new layout: these sessions read r13b's final database and parasitics (run r13b of "Top closed
on slice views with their parasitics", ``runs/2026-12-26-top-views.rst``, whose picture stands)
and the signed-off slice (``build/fte_slice``, run "Slice to sign-off"). They settle two causes that
were open and measure the room for the port budgets. OpenROAD and OpenSTA as installed, one or two
threads a session.

The top's views: clock tree arcs
--------------------------------

The views written with commit ``765b169`` gave ``clk`` a late clock tree arc below its early one
(385.8 against 464.1 ps at SS). ``report_clock_latency -include_internal_latency`` on the same
database and views (SDC without driving cells, derates unset) shows why::

    Clock clk, rise -> rise      min      max
         network latency      440.93            scan_lockup_7/CLK
         network latency               405.11   u_slice_1/clk
         internal clock latency 0.00   260.11
         latency              440.93   665.23

(the SDC's derates still on in that first session). ``write_timing_model`` chooses the latest pin
by the whole latency, the slice view's own ``max_clock_tree_path`` (260.1 ps) included, and then
writes only the network part of it (385.8 ps without derates). ``flow/fte_top/abstract.tcl`` now
writes each clock's four values again from that report, with the derates unset as the model has
them; its log lists each value before and after:

================  ==========  ==================  ==================
clock, corner     min (rise)  max (rise), before  max (rise), after
================  ==========  ==================  ==================
clk, slow         464.14      385.82              645.94
clk, fast         293.86      252.93              415.20
clk, typical      355.41      301.42              498.77
clk_cfg, slow     501.91      552.05              552.05
================  ==========  ==================  ==================

The min values and every ``clk_cfg`` value come out unchanged, since their pins have no internal
tree. Flat timing of r13b (``make flat-timing``'s new ``clock_latency.txt``, function mode, without
derates; folder ``build/flat_r13c``) against a top session on the slice views with the SDC's
driving cell, which the views leave out:

===============  ========================  =========================
clk, rise        flat, min and max         slice views with driver
===============  ========================  =========================
slow             510.25, 700.87            510.25, 692.69
fast             309.98, 433.11            309.98, 431.47
===============  ========================  =========================

The latest flat register (``u_slice_1/u_wheel.g_slot[27].tail_index[6]``) lies 8.2 ps (SS) and
1.6 ps (FF) beyond the views' late arc; the driver adds 46.1 ps (SS) and 16.1 ps (FF). ``clk_cfg``
at SS: 580.40 and 631.93 ps in both. The corrected views were copied into ``build/fte_top/views``.

The views' clock-to-output arcs
-------------------------------

The slice views' clock-to-output arcs were about 5% late on their early side against flat timing.
The slice alone at FF (its final database and SPEF, the views' SDC, derates unset) gives at
``icmp_data[16]``: late arrival 206.99 ps (rise) and 207.79 ps (fall), early 198.07 and 198.85 ps.
The fast view's table starts at 208.73 ps (1.44 fF): the late arrival. OpenSTA's
``MakeTimingModel`` builds clock-to-output arcs from the late side alone (its ``min_max_`` is
``MinMax::max()``), and sets the SDC's derates aside while it builds the model, which is why a
trial without derates had given the same tables. On this path the late calculation reads larger
loads (10.54 against 9.97 fF on the clock pin's net, 32.05 against 27.49 fF on one tree net), 4.9%
in all. At the top the early side then reads 0.95 x 207.8 = 197.4 ps where flat timing reads
0.95 x 198.1 = 188.2 ps; the ECO's early derate of 0.90 on the slices' arcs gives 187.0 ps.

Room for one budget a group
---------------------------

``flow/flat/slice_alone.tcl`` now writes each port's worst slack against its budget (hold at FF,
setup at SS: ``port_slack.csv``), and ``flow/flat/budgets.py`` sets the range of outside delay that
every port of a group takes against what every place gives. From ``budgets.txt`` of r13b's four
flat runs with the two slice-alone runs (folder ``build/flat_study``)::

    group             side slice takes at port                top gives at place                            room
    dispatch          max  up to 743.7 disp_valid                 677.4 u_slice_3/disp_data[124]            66.3
    dispatch          min   from  22.2 disp_data[25]               -4.6 u_slice_0/disp_valid               -26.9
    returns           max  up to 732.5 evict_data[14]             551.6 u_slice_0/res_data[35]             180.9
    returns           min   from -38.5 res_valid                  -17.2 u_slice_2/icmp_data[18]             21.3
    credits           max  up to 749.8 res_credit                 388.1 u_slice_5/icmp_credit              361.6
    credits           min   from  23.8 icmp_credit                 11.6 u_slice_4/evict_credit             -12.2
    feedthrough_west  max  up to 553.9 ft_w_icmp_valid            323.5 u_slice_2/ft_w_res_data[19]        230.4
    feedthrough_west  min   from  -1.2 ft_w_icmp_data[28]           9.6 u_slice_2/ft_w_icmp_credit          10.8
    feedthrough_east  max  up to 738.3 ft_e_evict_data[6]         638.3 u_slice_6/ft_e_res_valid           100.1
    feedthrough_east  min   from  15.3 ft_e_res_credit             -8.2 u_slice_6/ft_e_evict_data[23]      -23.5
    control           max  up to 746.5 tick                       614.4 u_slice_3/ctl_full_limit[3]        132.1
    control           min   from  19.6 rst_n                       -3.3 u_slice_4/tick                     -23.0
    scan              max  up to 573.6 scan_out[2]                557.4 u_slice_7/scan_in[0]                16.2
    scan              min   from -13.3 scan_in[1]                 -30.0 u_slice_6/scan_out[3]              -16.7

Every late side has room, so one late figure a group would hold on both sides as built. Five early
sides have none: the slice's hold repair worked to the 40 ps minimum and left 13 to 25 ps at its
binding ports, and the top, repaired against the views, gives some ports less. The shift-mode
budget of the chains was not studied. The first version of the slack script read the ports' own
slack property, which gave -1014.6 ps on ``disp_data[100]``, a port that no path leaves; it now
takes the worst path through each port, and 115 ports without a path (unused descriptor bits,
constant return fields) are left out.
