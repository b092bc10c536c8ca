R14, clock power and the routed repair
======================================

R14 keeps R13's RTL, synthesis, outline, floorplan and placement, which come out byte for byte as R12's. It
changes the cells at the leaves of the clock tree, the tree's skew bound, and the repair on the routed database.
Figures through an SRAM or register-file pin rest on the kit's typical-only models and are estimates.

Why the clock cost more in R13
------------------------------

R13's partial sign-off put the clock at 12.5 mW of the cells' 26.1 mW on the workload at TT, against 10.6 mW in
R12. We summed sign-off's power per instance (``power/instances.tsv`` of that run) over the clock cells, split by
what each drives.

=====================================  =======  =============  ==============  =============  ==========
clock cells in R13                     count    internal (mW)  switching (mW)  leakage (mW)   total (mW)
=====================================  =======  =============  ==============  =============  ==========
BUFx12f SLVT driving registers         1,321    1.54           2.14            0.10           3.78
BUFx12f SLVT above them, both trees    353      2.67           3.66            0.02           6.35
BUFx12f SLVT driving the macros        58       0.46           0.90            0.00           1.37
clock gates, SLVT and LVT              697      0.87           0.11            0.05           1.02
=====================================  =======  =============  ==============  =============  ==========

The flip-flops drew 9.1 mW, other logic 4.0 mW and hold cells 0.4 mW of the rest. Every buffer of the tree was a
BUFx12f in SLVT, also at the leaves, where a cluster of about 19 registers needs far less drive. The skew bound of
20 ps, less the 41 ps that the builder holds back for routing, also kept its clusters small.

Trials on the tree
------------------

Each trial ran the clock-tree stage of the main branch on R13's placed database up to the point before repair,
and read the timer's power at SS with its default activity. The clock power here is the timer's clock group at
SS, a relative measure only. Insertion is the registers' mean at SS on placement estimates.

=====================================================  ========  ============  ===========  ================
trial                                                  buffers   leaf buffers  mean (ps)    clock at SS (mW)
=====================================================  ========  ============  ===========  ================
R13, BUFx12f SLVT, bound 20 ps                         1,653     1,566         247.9        27.0
SLVT, BUFx4f to BUFx12f, bound 20 ps                   3,601     2,871         287.1        25.3
LVT BUFx12f leaves, bound 20 ps                        1,581     1,472         263.5        24.2
LVT leaves BUFx4f to BUFx12f, bound 20 ps              3,478     2,866         257.1        23.3
LVT leaves BUFx6f to BUFx12f, bound 20 ps              3,526     2,905         258.6        25.3
LVT leaves, LVT leaf gates and macro tree, bound 20    3,527     2,911         267.1        23.4
SLVT, bound 30 ps                                      1,524     1,468         252.7        24.8
LVT leaves BUFx4f to BUFx12f, bound 25 ps              1,888     1,824         249.1        22.3
LVT leaves BUFx4f to BUFx12f, bound 30 ps (R14)        1,782     1,710         254.8        19.6
=====================================================  ========  ============  ===========  ================

- LVT leaves sized by load cut the leaves' internal power and leakage, for about 7 ps more insertion, since only
  the last level slows. Smaller SLVT buffers throughout made the tree 39 ps later.
- A bound of 30 ps let the builder fill its clusters. The leaf buffers fell from 2,866 to 1,710 and the tree's
  wire from 78.7 to 71.8 mm. A bound of 40 ps built the same tree. The port registers' spread at SS stayed at
  18.9 ps, against sign-off's 45.5 ps.
- LVT clock gates at the leaves slowed the tree by 10 ps and saved nothing, so the gates stay SLVT. The macro tree
  keeps BUFx12f in SLVT and its own bound of 20 ps.

The routed repair
-----------------

The first build of R14 reached the ECO with hold at +2.2 ps, under its 3 ps margin. The router's repair on the
routed database then padded every end, as its clock-tree and global-route repairs had done before R13::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1594 hold buffers.

That repair now also gives cells only to the ends that miss (``repair_routed`` in the ECO hooks). The second
build inserted 1 hold cell and ended at +3.6 ps. Its setup margin went from 5 to 35 ps, so that the flow keeps
release 1.0's +31.7 ps at sign-off. It repaired two endpoints and ended at +37.1 ps.

Whole sign-off run with --record
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit f578f42 with R14 built from it, at four jobs, in 1 h 50 min.
It renewed all 15 figures of ``runs/signoff.csv``, and the checks that follow it in the target passed too
(``make check_routed``, ``make netlist_checks``, ``make equivalence``)::

    PASS  slack        36 of 36 items passed, 2313 s
    PASS  power        3 of 3 items passed, 4564 s
    PASS  ir           2 of 2 items passed, 5315 s
    PASS  routing      6 of 6 items passed, 5423 s
    PASS  drc          3 of 3 items passed, 6486 s
    PASS  mutants      2 of 2 items passed, 6615 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths of that run::

    setup/func/SS    0.037036 ns, seg_out_tready to u_update.u_seg_out.out_data[37]$_DFFE_PP_/D
    hold/func/FF     0.002565 ns, u_update.u_upd_xbar.g_map[6].g_entry[2].entry_q[9]$_DFF_P_/QN to
                     u_update.g_count_bank[6].u_count_bank.g_group[2].entry_q[12]$_DFF_P_/SI
    drop/VDD         1.5789 % (at most 2), 11.1 mV at u_update.g_count_bank[5].u_count_bank.u_counts.u_macro
    drop/VSS         1.5166 % (at most 2), 10.6 mV at u_update.g_count_bank[7].u_count_bank.u_counts.u_macro

Sign-off put the clock at 10.0 mW, the same as the sum over its clock cells per instance. Against R13 the clock's
internal power fell from 5.5 to 3.9 mW and its switching power from 6.8 to 6.1 mW.

Further DRC draws
-----------------

``signoff run signoff/l2p.toml -j 3 --only drc --seed N`` on R14's GDS, for N of 7 and 8, each beside other runs::

    seed 7  PASS  drc          3 of 3 items passed, 3456 s
            note: the deck ran on 125 of the die's 625 windows; --seed draws others
            note: 206739 markers lie in 14 rules that stock blocks break too, and are not judged
    seed 8  PASS  drc          3 of 3 items passed, 3412 s
            note: the deck ran on 125 of the die's 625 windows; --seed draws others
            note: 208876 markers lie in 15 rules that stock blocks break too, and are not judged

Before and after
----------------

R12 is release 1.0's whole run. R13 had a partial sign-off run (placement, routing, slack and power). R14's
figures are from the whole run above, ``make hold_cells``, ``make hold_padding`` and ``make netlist_checks``.
Power is at TT on the workload and rests on the macros' typical models (estimate).

==============================================  ==============  ==============  ==============  ======================
figure                                          R12             R13             R14             release 1.1 target
==============================================  ==============  ==============  ==============  ======================
hold cells                                      8,683           1,795           2,892           at most 4,500
hold cells on flip-flop data inputs             3,656           881             1,410
hold cells on scan inputs                       2,615           445             618
hold cells on macro inputs                      1,795           309             635
other hold cells                                617             160             229
mean register insertion at SS (ps)              336.7           262.8           271.7           at most 280
median hold slack of padded data inputs (ps)    24.0            14.6            15.9            cause found and fixed
power (mW)                                      285.8           287.2           284.9           below 285.8
cells' power (mW)                               24.7            26.1            23.8            at most 22.2
clock power (mW)                                10.6            12.5            10.0            below 10.6
routed cells                                    127,955         119,462         120,702         at most 123,000
cell area (um2)                                 21,107          20,324          20,200          below 21,107
setup, func at SS (ps)                          +31.7           +29.9           +37.0           at least +31.7
hold, worst corner and mode (ps)                +7.2            +2.5            +2.6            at least 0
static drop VDD / VSS                           1.58% / 1.52%   not run         1.58% / 1.52%   within R12's
==============================================  ==============  ==============  ==============  ======================

Misses and what was not checked
-------------------------------

- The cells' power misses its target by 1.6 mW. In R14 the flip-flops draw 9.1 mW, the clock 10.0 mW and the
  other logic 4.7 mW. Of the clock, 6.1 mW is switching of the wire and of the 29,174 register clock pins, which a
  layout change moves little, so the target needs the clock near 8.4 mW with the rest unchanged. R13 and R14 are
  two attempts at it. We made no third, since a new layout needs a whole sign-off run and a release run of its
  own, about four hours, that this release did not have.
- Hold at sign-off is +2.6 ps at FF, positive at every corner and mode as the target asks, but 4.6 ps less than
  R12's. The repairs aim at 5 ps and the ECO at 3 ps, and the flow read +3.6 ps.
- We did not separate how much of the rise in data-input hold cells from R13 comes from the LVT leaves and how
  much from the skew bound.
- The clock power of the trials is the timer's at SS with default activity, a relative measure only. Only
  sign-off's figures above are measured on the workload.
