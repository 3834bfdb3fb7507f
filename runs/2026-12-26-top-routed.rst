Top routed with the signed-off slice's views
============================================

These runs took the top through global and detailed routing with the views and GDS of the
signed-off slice, on 8 threads (``FLOW_THREADS=8``) unless named otherwise. Stages were run by
calling OpenROAD on each stage's script in a folder of the run's own (the commands of
``mk/flow_top.mk``), from a copy of an earlier run's database where the stages before had not
changed; r9 ran through make from synthesis.

- r5b: the tree database of run r5 (``runs/2026-12-26-top-tree.rst``), global route only, with the
  flow of commit ``fa21b1c``, on 6 threads.
- r7: ``make top-global-route`` from synthesis with the RTL of commit ``25091e1`` and the flow of
  commit ``fa21b1c``; stopped in the global route stage's hold repair.
- r8: r7's placement, with the tree stage of commit ``2a17abb`` (later ``c29783e``) and the
  global route stage of commit ``c29783e``, routed, finished and streamed; the sign-off command on
  it without drc (``build/exp/top_r8.toml``, a copy of ``signoff/fte_top.toml`` pointed at r8).
- r9: ``make top-gds`` from synthesis with the flow of commit ``4aec890``; stopped in detailed
  routing once r10 was started.
- r10: r8's placement, with the tree and global route stages of this record's commit.

.. image:: 2026-12-26-top-routed.png
   :alt: r8 routed: the spine between the two slice rows with the monitor keep-out, M7 wires over the north row to the north pins, the clock and test pins on the south edge

Cause of the overflow over the north-row slices
-----------------------------------------------

With the standard cells taken out of the tree database of r5, so that only the nets between the
ports, the port cells and the slices were left, the first global route still overflowed by 17,665
after five passes, all of it over the north-row slices (y from 240 to 357 um), on M3 and M5 at
capacity 0. The router's guides put 1,766 to 2,391 um of M5 inside each north-row slice and
almost no M7. The global router copies a block's obstructions on the layer just below the top
routing layer onto the top layer ("if it has obs on max_layer - 1, then the max_layer needs to be
block"): the slice's abstract obstructs M1 to M6, and M7 is the top routing layer, so the router
saw no capacity over any slice. With M8 as the router's top layer and an obstruction over the whole
die on M8 (a layer adjustment of 1.0 on M8 was not applied), the same nets routed with 0 overflow
in 17 s::

    M7             3242204         38554            1.19%             0 /  0 /  0
    Total         15148830        118454            0.78%             0 /  0 /  0

The top's global route stage now does that and takes both back before it saves the database
(``flow/fte_top/route_layers.tcl``, commit ``fa21b1c``). On r5's tree database (r5b) the first
route ended with 0 overflow in 76 s, where r5 had ended with 3,334 after about 45 minutes.

ICMP ready path
---------------

Synthesis had folded ``icmp_ready`` into merged clock enables of the skid and pin registers, six
gates deep (``OR2``, ``XNOR2``, ``OR2x6``, buffer, ``NAND2``, ``OA21``), and r5 missed setup by
111.1 ps after the tree. Keep attributes on the precomputed next values did not stop Yosys from
merging the enables (``opt_dff``). The output queue now computes each state, skid and pin
register's next value from registers alone for both values of the ready pin and selects with the
kit's ``AO22x1`` (``fte_top_late_select``, commit ``25091e1``). In the synthesized top the ready pin
reaches only those 151 cells, an inverter and one counter gate. After r7's tree stage the ready
paths had +9.3 ps; bench, coverage and both mutant draws of the top pass on this RTL.

Clock tree
----------

r7's tree (the tree of ``1d16d1e``) had setup +8.2 ps and hold -64.8 ps after the stage, and a
clock-pin slew of 216.6 ps at the slow corner. With ``-no_insertion_delay`` the builder counts a
clock gate as a sink, so the registers behind a gate came late by the gate and its subtree (the
register block's access registers at 787 to 865 ps against a core band of 700 to 775 ps; the
register port's request fields at 520 to 594 ps against 414 to 430 ps for its other registers),
and the builder left some sinks far from their leaf buffer (one at 176 um). The tree stage now
(commit ``2a17abb``) clocks a gate that is more than 40 ps late from the net above it whose
arrival lies earlier by about that lateness, gives sinks more than 40 um from their leaf's buffer
buffers of their own, and holds back the early leaves of both domains. After r8's tree stage:
setup -3.7 ps, hold +5.7 ps with no endpoint missing, worst clock-pin slew 45.2 ps at the slow
corner (42.1 ps at the typical corner on placement parasitics); the register port's leaf means
488 to 515 ps.

Global route
------------

On the guides' parasitics r8 first read setup -101.1 ps and hold -81.5 ps at 1,558 endpoints
(both corners, before the stage's repair), against -3.7 and +5.7 ps on placement parasitics. Two
causes were found:

- clock nets were routed on M2 and M3 too, while the tree stage estimates them on M5. With clock
  nets from M4 up (slow corner alone, before repair) setup read -72.9 ps against -101.6 ps, and
  hold -44.4 ps against -103.8 ps;
- aligned to +0.8 ps on placement, the slices' registers came 26.9 ps before the top's on the
  guides. The tree stage now aligns them to +25 ps on placement, which read +2.1 ps on the guides.
  Delay buffers added in the global route stage itself stopped the resizer afterwards (EST-0104).

With both (commit ``c29783e``), r8's global route stage read setup -60.5 ps and hold -22.6 ps at
425 endpoints before its repair, and ended with 0 overflow, setup -30.6 ps at one endpoint (the
``rst_n`` bound, below) and hold -35.9 ps at 229 endpoints, with the hold repair bound of 2%
reached (924 buffers). The stage took 1,362 s.

The reset bound had counted the tree's latency against the wire: the resets' input delay counts
from the registers' mean clock arrival (778 ps at the slow corner), while the bound ignored the
clock latency, which left the pin-to-synchronizer wire 131 ps; ``rst_n`` crosses a south-row slice
from its pin and missed by 28 ps with nothing but its input buffer on the path. The bound now keeps
the latency on both sides (commit ``4aec890``). r9's global route, with that constraint, ended with
setup +10.1 ps and hold -35.9 ps at 229 endpoints.

Routed top (r8)
---------------

Detailed routing took 3,192 s and ended with 8 violations, all M6 shorts of signal nets against a
slice's obstruction at its west or east edge (by 11 to 145 nm), for example::

    violation type: Short  srcs: net:_23894_ inst:u_slice_0
    bbox = (168.6290, 64.3840) - (168.7740, 64.4160) on Layer M6

Design area 156,014 um2 (63% of the core). The final stage's extracted timing: setup +7.8 ps,
hold -32.4 ps at 138 endpoints, worst clock-pin slew 44.9 ps.

The sign-off command on r8, every check but drc (and lock, design, bench, coverage and mutants,
which passed on the same RTL):

====================  ======  ==================================================================
check                 result  figures
====================  ======  ==================================================================
size, structure       PASS
equiv, rtl            PASS    compared with scan_en and test_mode low
gatesim               PASS    24 of 24
crossings             PASS    8 of 8
grid, macros, lvs     PASS    lvs traced the metal to the cells' pins (the kit has no deck)
placement, power      PASS
corners, parasitics   PASS
electrical            FAIL    83 pins over the 320 ps slew limit at SS, worst 1.066 ns, all on the
                              ``test_mode`` nets, which the resizer leaves alone under case analysis
slack                 FAIL    setup met in every mode and corner; hold func FF -32.4 ps (138
                              endpoints, the slices' dispatch and settings inputs), shift SS
                              -210.9 ps (51 endpoints, ``port_addr`` into the core's access
                              registers, with the register port's tree 200 ps earlier than the
                              core's), output hold shift FF -10.8 ps (6 endpoints)
====================  ======  ==================================================================

The levels check failed because the slice's sign-off report predated the output queue change,
which the slice's bench reads. The slice's whole sign-off run, on the same build with the
configuration of commit ``41dc0a6``, then gave ``SIGNOFF PASS fte_slice: 28 passed`` with its
figures unchanged in ``runs/signoff.csv``.

The drc check was run on r8 alone, on 2 cores, and stopped after 12 of its 512 windows (about 20
minutes; some 13 hours for the whole die at that rate). Those windows held 9,449 markers, mostly
via rules (V4.M5.AUX.2 2,092, V6.M7.AUX.2 1,506, V7.M8.AUX.2 1,260, V2.M3.AUX.2 1,046,
V5.M6.AUX.2 644), LIG.S.4-5 (1,149) and M4.S.5 (236); the deck's V4.M5.AUX.2 reads "V4 must
exactly be the same width as M5 along the direction perpendicular to the M5 length". Their cause
was not looked at in this session.

An ECO round on r8 (``flow/fte_top/eco.tcl``) first stopped in detailed routing three times on a
pin without an access point (DRT-1231, ``u_icmp_merger.g_slice[7].u_fifo.entry[2]/SE``), with and
without the HB delay cells, and also after the wires of the nets of every cell beside a new or
resized cell were taken away. With the new and resized cells legalized a site clear of their
neighbours (commit ``168a3c6``) it stopped once more at the same pin; the stage then moved that
cell a site clear of its neighbours, and the router ran on (48 hold buffers, 859 changed nets,
5,374 neighbours' nets redrawn; 10,253 violations after its first pass, 2,100 after its twelfth).
It was stopped there at the session's end, so the ECO round has not yet produced a database.

r10
---

r10 carries the fixes for r8's misses that a new tree can bring: the register port's leaves are
held back toward the core's target (709 ps at the slow corner; its leaf means came to 687 to 708
ps, against 488 to 515 ps in r8), so that both domains take ``clk_scan`` level in shift mode, and
the global route stage frees ``test_mode`` for the electrical repair (commit ``41dc0a6``).

- tree stage: setup -3.7 ps, hold +5.7 ps, clock-pin slew 45.2 ps;
- global route stage: slices' registers 3.5 ps before the top's on the guides; before repair setup
  -60.0 ps and hold -22.3 ps at 417 endpoints; after it setup +10.2 ps and hold -9.8 ps at 40
  endpoints (r8: -35.9 ps at 229), no overflow, 932 s;
- detailed route: 3,465 s, 10 M6 shorts against the west-column slices' edges (slices 0, 1, 4, 5);
- final stage (extracted, both corners, function mode): setup +8.5 ps, hold -35.4 ps at 68
  endpoints, clock-pin slew 45.5 ps; 39,582 cells (fill and taps aside), 62.6% of the core, no SLVT.

The sign-off command on r10, slack, clocks, electrical, routing and ir only
(``build/exp/top_r10.toml``):

- electrical: 4 pins over the 320 ps slew limit at SS (worst ``_40673_/B``, the register port's
  clock multiplexer's test input, 416 ps, and the ``cfg_rdata[23]`` pin, 367 ps), against 83 pins
  and 1.066 ns in r8;
- slack: setup met in every mode and corner; hold in function mode -35.4 ps at FF (68 endpoints,
  worst from the dispatch station's tick register into ``u_slice_0/tick``) and -17.6 ps at TT (18);
  in shift mode -22.9 ps at SS (14 endpoints, ``port_addr`` into the core's access registers,
  against -210.9 ps at 51 in r8) and -35.4 ps at FF (97); output hold passes in both modes.

