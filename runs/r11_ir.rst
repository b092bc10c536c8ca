R11, static drop in the south band
==================================

The R9 sign-off run failed its drop check on both rails, against the specification's 2%. The worst points
sit on the count register files of the update slices, in the south band (y 0 to 64 um). R11 changes the M7, M8
and M9 straps of the core grid and the power model of the early analysis at placement. The floorplan, the bumps
and the sign-off feed points are unchanged. Every power figure below comes from the typical-only SRAM and
register-file models and is an estimate.

Cause
-----

The plan sized the grid for 2 mW a macro. Sign-off takes each macro's own power at the workload and adds the
specification's 2 mW on top, so the macros draw three quarters of the die's 286 mW.

=================================  =====  ==================  ==================
macro                              count  workload, mW each   counted, mW each
=================================  =====  ==================  ==================
fakeregfile_128x64 (bitmap data)   8      6.04                8.04
fakeregfile_64x64 (count)          8      6.05                8.05
fakeram7_128x64 (bitmap tag)       8      3.09                5.09
fakeram7_256x34 (map bank)         16     3.09                5.09
fakeram_256x64 (victim)            2      3.09                5.09
=================================  =====  ==================  ==================

The standard cells draw only 25 mW. The 24 macros of the south band draw 170 mW, against the 48 mW of design
review item DR10, which is about 14 W/mm2 instead of 4.

We ran the sign-off solver ourselves on R9's final DEF, with the instance powers of the R9 workload, 2 mW added
to each macro, the kit's sheet and via resistances and the configuration's M9 feed points. It gave the same
figures as sign-off::

    Worstcase IR drop: 1.92e-02 V
    Percentage drop  : 2.75 %

We then traced the worst VDD pin, count bank 2's register file at (83.43, 23.0) um on M4, back to its feed
point along the path of steepest current, and summed the drop on each layer and via level.

==================  ==========  ==========
level               R9, mV      R11, mV
==================  ==========  ==========
M4 pin              0.0         2.0
V4                  1.2         1.1
M5 macro straps     1.4         0.9
V5                  0.7         0.4
M6                  5.9         0.3
V6                  1.6         1.3
M7                  1.5         0.9
V7                  0.1         0.0
M8                  6.7         3.7
V8 and M9           0.2         0.4
total               19.2        11.1
==================  ==========  ==========

R11's worst VDD pin is count bank 5's register file at (162.0, 7.6) um, and its worst VSS pin count bank 7's. In
R9 two thirds of the drop lay on two layers. On M6 the current ran up to 5 um sideways to the next M7 strap, 10.8
um apart. On M8 it ran about 15 um sideways to the nearest VDD bump column, since the bumps stand 40 um apart and
that register file sits midway between two of them. Within 10 um of the worst pin the M9 mesh sat 7.6 mV down, M7
9.2, M6 16.2, M5 18.3 and the M4 pins 19.2. The macros' own M4 pins and the macro M5 straps took under 3 mV.

Scaling resistances in the same R9 run confirmed it. The worst VDD drop was 2.36% with M8 and M9 at half their
sheet resistance, 2.20% with M6 and V6 at half, and 1.76% with both.

Fix
---

- M7 straps at 5.4 um instead of 10.8 um, one a rail over every M6 pitch. The straps take 20% of M7 instead of
  10%.
- M8 straps at 5 um instead of 10 um, 1.5 um wide and 1 um apart. The rules cap M8 at 2 um wide, so the count
  doubles instead. M8 carries no signals.
- M9 straps 2.2 um wide instead of 1.6, on the same centres, 1 um apart. The feed points that the early
  analysis writes for the sign-off configuration come out the same as before.

Results
-------

R11 ran from the floorplan to the GDS with the new grid. Its drop is the sign-off solver's on R11's final DEF,
with R9's workload powers matched by instance name. Repair and tree buffers renamed in R11 found no match and
count zero, 2.6 mW in all (0.9% of the power).

==================================  ===================  ===================
                                    R9                   R11
==================================  ===================  ===================
VDD drop, sign-off solver           2.75% (19.2 mV)      1.58% (11.1 mV)
VSS drop, sign-off solver           2.36% (16.5 mV)      1.52% (10.6 mV)
VDD / VSS, router's analysis        3.25% / 2.46%        2.14% / 1.63%
router markers                      0                    0
worst setup slack (SS)              +35.4 ps             +34.0 ps
worst hold slack (FF)               +5.0 ps              +7.1 ps
==================================  ===================  ===================

R11's routed check reads::

    PASS router_drc: 0 markers from the router's checker
    PASS setup_slack: worst setup slack 34.0 ps at SS
    PASS hold_slack: worst hold slack 7.1 ps at FF
    CHECK PASS

The router's own drop analysis reads about 0.5 points above sign-off's solver on the same layout and powers. It
builds 530,000 resistors on the R9 layout where sign-off's builds 1,400,000.

Early analysis
--------------

The early analysis at placement gave each macro a flat 2 mW and each cell the timer's power at its default
activity, 183 mW on R9's placement. Its last report before R9 read 1.48% for VDD. It now gives a macro the
timer's power plus 2 mW, and scales the cells' power by 0.13, their share in the R9 workload.

=====================  ===============  ===============
early analysis         R9 placement     R11 placement
=====================  ===============  ===============
VDD                    3.24%            2.14%
VSS                    2.46%            1.62%
=====================  ===============  ===============

It now matches the router's analysis of the routed layout with the workload's powers within 0.01 points, and
reads about 0.5 points above sign-off. Its south band budget of 1.5% still fails on R11, so the stage reports it.

Not checked
-----------

- Sign-off had not yet run on R11 when this stage was built. Its ir, drc and GDS checks passed later, in the
  whole run recorded under "Sign-off of R11".
- The cell scale of 0.13 is fitted to one workload on one layout.
- The drop at 2 mW a macro on top of the typical-only models rests on those models' internal power.

Whole sign-off run on R11
-------------------------

We ran ``signoff run signoff/l2p.toml -j 4`` on R11 as built in ``build/flow`` from the committed files. These
checks reported before the session ended, all passing::

    PASS  lvs          7 of 7 items passed, 745 s
    PASS  rtl          6 of 6 items passed, 804 s
    PASS  bench        15 of 15 items passed, 804 s
    PASS  slack        36 of 36 items passed, 1211 s
    PASS  corners      11 of 11 items passed, 1211 s
    PASS  equiv        6 of 6 items passed, 1300 s
    PASS  power        3 of 3 items passed, 1916 s
    PASS  clocks       10 of 10 items passed, 2715 s
    PASS  ir           2 of 2 items passed, 2720 s
    PASS  gatesim      24 of 24 items passed, 2748 s

lock, size, structure, placement, design, coverage, crossings, grid, parasitics, electrical, exceptions,
constrained, sdc and macros passed as well, and antenna is N/A (the kit has no antenna rules). Sign-off's solver
gives 1.58% (11.1 mV) on VDD and 1.52% (10.6 mV) on VSS with R11's own workload powers.

That run was stopped with 52 of 125 DRC windows done, so it has no verdict. A second whole run on R11, rebuilt
from the same commits, finished with ``SIGNOFF PASS`` and wrote ``runs/signoff.csv``. Its record is "Sign-off of
R11".

Hold cells on R11: 8,994 after the tree, 2,764 at global route and 2,779 in the ECO stage, 14,537 in all against
the plan's budget of 18,620.
