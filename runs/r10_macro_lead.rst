R10, the macros' clock lead
===========================

R10 moves the macros' clock lead toward the architecture plan's figure. The plan's Floorplan section clocks the
macros about 30 ps ahead of the registers around them, and the layout check wants 20 to 40 ps at SS on the
extracted final database. R9 gave 64.9 ps. R10 reruns R9's flow from the floorplan with one added buffer at the
root of the macro tree. The placement came out the same as R9's (same placed DEF). Every figure through an SRAM
or register-file pin rests on the typical-only models and is an estimate.

Cause
-----

The macros hang on a tree of their own, 70 buffers under one BUFx12f root (``clkbuf_macro_root``) on the clock
port's net. The register tree has up to nine levels under the same net. The macro tree's slew bound keeps it
shallow, so it came out far ahead at SS. ``cts_latency.rpt`` of R9 (ps, placement estimates)::

    corner   pins                   mean      low     high   spread  count
    slow     macros                239.5    231.2    251.3     20.0     58
    slow     all registers         293.4
    fast     macros                151.8    142.9    169.0     26.2     58
    fast     all registers         177.8

That is a lead of 53.9 ps at SS and 26.0 ps at FF. Extraction adds about 11 ps at SS, which gives the layout
check's 64.9 ps.

Fix
---

A BUFx2 now stands between the clock net and the macro tree's root (``clkbuf_macro_delay``, setting
``macro_root_delay_cell``). It delays the whole macro tree by one stage and leaves the tree itself as it was.
The BUFx2 also loads the clock port's net less than the BUFx12f root did, so the register tree's mean at SS fell
by 7 ps. ``cts_latency.rpt`` of R10::

    corner   pins                   mean      low     high   spread  count
    slow     macros                257.1    248.7    268.8     20.0     58
    slow     all registers         286.2
    fast     macros                162.1    153.3    179.2     25.9     58
    fast     all registers         174.3

We tried other ways of delaying the macro tree in the clock tree stage on the same placement. The lead is
the registers' mean minus the macros' mean from ``cts_latency.rpt``, as placement estimates.

=====================================  =========  =========  ==========  ============
macro tree root                        lead, SS   lead, FF   setup, SS   hold cells
=====================================  =========  =========  ==========  ============
BUFx12f root alone (R9)                53.9       26.0       +39.9       9,539
BUFx2 ahead of the root (R10)          29.1       12.2       +22.9       9,626
two INVx1 ahead of the root            27.3       11.8       +11.4       9,689
BUFx2 ahead of a BUFx24 root           26.1       10.6       +20.5       10,016
two BUFx12f ahead of the root          22.1       6.5        +8.9        10,323
BUFx2 ahead, macro slew bound 30 ps    16.8       9.8        +3.9        9,904
BUFx12f and BUFx2 ahead of the root    14.7       3.3        +4.5        10,616
two BUFx2 ahead of the root            11.4       2.3        +5.2        10,612
BUFx2 as the root                      -2.5       -4.9       +5.2        11,554
=====================================  =========  =========  ==========  ============

Two BUFx12f were the nearest to 30 ps once extracted, but global routing then stopped with ``route_global: 1
gcell edges over capacity``. The BUFx24 root and the tighter slew bound spread the macros to about 30 ps. BUFx2 is
the kit's smallest LVT buffer. Two INVx1 gave about the same lead with 11.5 ps less setup slack at this stage,
and every other second stage overshot.

Results
-------

All figures are from the extracted final databases. The FF lead was read with the layout check's measure (mean
late arrival of all registers minus that of the 42 macro clock pins) and the FF Liberty, in a one-off run
outside the flow. That run reproduced the check's SS figures on both databases.

==================================  ==========  ==========
extracted final database            R9          R10
==================================  ==========  ==========
macro lead, SS (layout check)       64.9 ps     36.9 ps
macro lead, FF                      34.5 ps     19.1 ps
registers' mean arrival, SS         308.5 ps    302.3 ps
setup WNS, SS                       +35.4 ps    +28.6 ps
setup TNS                           0.0         0.0
hold, FF                            +5.0 ps     +6.6 ps
hold cells, clock tree              9,539       9,626
hold cells, global route            2,630       2,587
hold cells, ECO                     0           2,789
hold cells, total                   12,169      15,002
router markers                      0           0
cell area                           35,461 um2  35,713 um2
==================================  ==========  ==========

After detailed routing R10's hold stood at +1.5 ps, below the ECO's allowance for coupling, so the ECO added
2,789 hold buffers and routed them in one round. The total stays under the plan's budget of 18,620. The layout
check passed its 5 items, the routed checks passed, and the netlist's scan shift, reset and latency checks
passed. The flow took 4 min 36 s on 8 threads from the floorplan to the GDS, since the settings file feeds every
stage.

Not checked
-----------

- The lead of 36.9 ps is inside the check's band but 3 ps from its top, not at 30 ps.
- We did not trace where the 2,789 ECO hold buffers went. None of the 20 worst hold paths at FF ends at a macro.
- Setup fell by 6.8 ps. The worst paths are register to register in the update crossbar and count banks, not
  through a macro, and we did not analyze the cause.
- ``cts_latency.rpt`` counts 58 macro clock pins at the midpoint of early and late arrival, while the layout
  check counts 42 at the late arrival. Its lead therefore runs about 8 to 11 ps below the check's.
- Sign-off, equivalence and simulation of the final netlist beyond the netlist checks were not run.
