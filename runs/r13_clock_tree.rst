R13, clock tree and hold repair
===============================

R13 keeps R12's RTL, synthesis, outline, floorplan and placement. The netlist, floorplan and placed database come
out byte for byte as R12's. It changes the clock tree, the hold repair and the global route's reserve. We judged
each idea on R12's placed database at the clock-tree stage, in trial folders of our own, and took the last one
through the flow to the GDS as R13. Figures through an SRAM or register-file pin rest on the kit's typical-only
models and are estimates.

The tree
--------

R12's tree had 3,239 buffers of BUFx12f in LVT and 9 to 11 levels. The 697 clock gates got subtrees of two or three
levels each, so a gate's clock arrived about 130 ps before its registers', and the free registers were delayed by
extra levels to match them. Each trial below ran R12's clock-tree stage to the point before repair. The latencies
are the builder's own, on placement estimates at SS.

=====================================================  =========  ===============  ===========  ==================
trial                                                  buffers    latency (ps)     mean (ps)    largest slew (ps)
=====================================================  =========  ===============  ===========  ==================
R12 as built                                           3,239      315.6 to 332.0   316.8        32.5
SLVT buffers                                           3,084      253.4 to 270.7   257.4        32.8
LVT, slew aim 50 ps                                    1,394      293.4 to 311.2   not read     52.2
SLVT, slew aim 60 ps                                   1,194      261.2 to 282.3   268.8        63.7
BUFx24 in SLVT, slew aim 50 ps                         953        275.1 to 301.0   283.0        53.1
SLVT, gates up to 24 registers as leaves (R13)         1,653      243.3 to 261.9   247.9        51.2
SLVT, every gate cloned to 24 registers                325        243.2 to 269.4   250.4        115.5
SLVT, every gate cloned to 24 registers in 30 um       408        255.8 to 275.7   261.7        49.5
=====================================================  =========  ===============  ===========  ==================

- SLVT clock buffers cut about 60 ps. Their leakage at TT is about 41 nW a buffer, 0.1 mW for the whole tree.
- A looser slew aim cut the buffers by half or more but slowed every level, so the latency rose again.
- A gate that drives its registers itself ends the tree one or two levels sooner. Gates with up to 24 registers
  (255 of 697, with 3,009 registers) are now sized by their count (ICGx4 up to 12, ICGx5 up to 24, both SLVT),
  moved to their registers' centre and marked as leaves. Gates with more registers keep their subtrees.
- Cloning every gate down to 24 registers cut the buffers to a few hundred, but the clones' own spans broke the
  slew aim, and bounding the span put 1,335 clones in and a later tree. The clones would also have added cells
  that the equivalence check has to prove, so we left them.

The full clock-tree stage with repair on the three best trials added these hold cells (the stage's own count,
R12 5,817):

=====================================================  ============  ==================
trial                                                  hold cells    setup at the stage
=====================================================  ============  ==================
SLVT buffers                                           3,204         +11.2 ps
gates as leaves                                        2,687         +0.8 ps
gates cloned to 24 registers in 30 um                  3,483         +2.0 ps
gates as leaves, cells only for ends that miss (R13)   1,561         +34.8 ps
=====================================================  ============  ==================

The padding
-----------

R12's flip-flop paths with hold cells ended at a median of 24.0 ps of hold slack at FF on the extracted layout,
against the repair's 5 ps margin. The repair also pads ends that already meet its margin. At R12's clock-tree
stage 1,134 of the 1,891 flip-flop endpoints that got cells had 5 ps or more before it, and at global route the
log read::

    [INFO RSZ-0046] Found 29 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2623 hold buffers.

On R13's tree the same global route inserted 1,762 cells, and 51 with cells only for the ends that miss the margin.
Both repairs now work that way, through ``repair_hold`` in the layout hooks. The flip-flop endpoints with cells
fell from 2,582 to 345, and their median slack at FF, extracted, from 24.0 to 14.6 ps (10.5 to 18.8 ps from the
10th to the 90th percentile). What is left is the step of one cell, about 10 ps at FF for BUFx2, and the slower
edge that a cell gives its flip-flop's hold check. HB1xp67, which the flow bars, gave no finer step on a trial of
R12.

Global route
------------

With the new tree, the global route after repair left four gcell edges in the core one track over the platform's
quarter reserve on the horizontal layers, each with free tracks beside it::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

All 100 rip-up rounds, a fresh route after the incremental one, and the cells-only-for-misses repair each left
three or four. A reserve of 0.22 on M2, M4 and M6 at the router, with the placer's at 0.25, routed with none before
and after repair, and detailed routing ended with 0 markers in 46 s.

Before and after
----------------

Flow figures from ``make gds``, ``make hold_cells`` and ``make netlist_checks``, extracted at SS and FF.

===========================================  ======================  ======================
figure                                       R12                     R13
===========================================  ======================  ======================
setup at SS, flow                            +25.4 ps                +30.0 ps
hold at FF, flow                             +7.4 ps                 +3.5 ps
hold cells, by name                          8,683                   1,795
  scan inputs                                2,615                   445
  flip-flop data inputs                      3,656                   881
  macro inputs                               1,795                   309
  other                                      617                     160
  added at the tree, global route, ECO       6,025, 2,658, 0         1,580, 215, 0
median hold slack, padded flip-flop inputs   24.0 ps                 14.6 ps
clock buffers, register and macro trees      3,239 and 75            1,653 and 78
register insertion at SS, extracted          326.6 to 349.1 ps       251.6 to 275.6 ps
mean register insertion at SS                336.7 ps                262.8 ps
register skew at SS, extracted               22.6 ps                 24.0 ps
macro lead at SS, extracted                  26.0 ps                 29.7 ps
cells routed                                 127,955                 119,462
utilization                                  61.30%                  59.96%
SLVT share                                   1.92%                   2.95%
scan hops between leaves                     3,666                   2,574
scan chain wire                              67.5 mm                 69.7 mm
overflow, router markers                     0, 0                    0, 0
latency, rate on the routed netlist          7 cycles, 1,930         7 cycles, 1,930
===========================================  ======================  ======================

``make check_routed``, ``make netlist_checks`` (after the chain trace learned that setup repair may put a CKINVDC
inverter on a scan path) and ``make hold_cells`` passed on R13. A second build from the committed flow, with the
hook procedures, gave the same final DEF and netlist.

Partial sign-off
----------------

``signoff run signoff/l2p.toml -j 4 --only placement,routing,slack,power`` on R13's build, signoff 1.6d::

    PASS  placement    4 of 4 items passed, 170 s
    PASS  slack        36 of 36 items passed, 1835 s
    PASS  power        3 of 3 items passed, 2601 s
    figures: die_area_um2=60236 core_area_um2=58134 cell_area_um2=20324 wire_length_um=1.2276e+06 power_mw=287.22
      period_ns=0.909 setup_slack_ns=0.029899 hold_slack_ns=0.002465

Routing passed too, with 0 opens of 123,169 signal nets. The worst setup path runs from ``seg_out_tready`` through
an OR2x2 and an OA331x2 in LVT, with 144 ps and 90 ps edges, into ``u_seg_out.out_data[30]``. The worst hold path is
a ``u_seg_out`` stage register into an entry register.

==========================================  ==================  ==================
figure                                      R12, whole run      R13, partial run
==========================================  ==================  ==================
setup, func at SS                           +31.7 ps            +29.9 ps
hold, func and shift at FF                  +7.2 ps             +2.5 ps
cell area                                   21,107 um2          20,324 um2
wire                                        1.242 m             1.228 m
power at TT, workload                       285.8 mW            287.2 mW
  macros                                    261.1 mW            261.1 mW
  cells (total less macros)                 24.7 mW             26.1 mW
  clock                                     10.6 mW             12.5 mW
==========================================  ==================  ==================

The power went the wrong way. Summed by cell from sign-off's instance table, the 1,732 SLVT clock buffers of R13
draw 11.5 mW, 4.7 mW of it internal. R11's tree, the last with a table in our build, drew 8.9 mW in 1,597 LVT
buffers, 3.2 mW internal. We read that as the SLVT buffers' internal power, which the tree trials did not price,
and have not yet tried LVT below the trunk. Setup at SS and the three power figures miss the 1.1 targets.

DRC draws
---------

``signoff run signoff/l2p.toml -j 3 --only drc --seed N`` on R13's GDS, for N of 5 and 6::

    seed 5  PASS  drc          3 of 3 items passed, 3775 s
    seed 6  PASS  drc          3 of 3 items passed, 3696 s

Each draw ran the deck's 258 rules on 125 of the die's 625 windows, with 0 violations. It left 213,885 (seed 5)
and 211,217 (seed 6) markers in the 14 rules that stock blocks break too, which sign-off does not judge. The
macros are black boxes taken as their LEF pins.

Not run
-------

- No whole sign-off run on R13, so no drop, clocks, electrical or mutant figures of sign-off, and
  ``runs/signoff.csv`` is not renewed.
- The clock gates with more than 24 registers keep their subtrees, so their enables still meet a gate clocked
  well ahead of their launching registers (131 ps of setup skew at SS on the relocation lane's gate).
- Power is not a flow figure. It comes from sign-off.
