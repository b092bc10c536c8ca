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
BUFx12f SLVT above them, both trees   353      2.67           3.66            0.02           6.35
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
