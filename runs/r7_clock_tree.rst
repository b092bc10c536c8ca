R7, the clock tree
==================

R7 builds the clock tree on R6's placement, which the flow reproduced unchanged (same placed DEF, +32.0 ps and
+12.1 ps ideal). The stage loads SS and FF at once, with the macros' typical view in both, and prices clock wire
as M5. Its figures are placement estimates. Every figure through an SRAM or register-file pin rests on the
typical-only models and is an estimate.

Macro clocks
------------

The register tree alone (BUFx12f, skew bound 20 ps) came out at 277 to 292 ps at SS with 14.8 ps of skew, nine
levels and 1,602 buffers for 29,174 sinks. The macros were then to be clocked about 30 ps ahead, as the
architecture plan's Floorplan section asks. Three ways were tried on the same tree.

- Macro pins straight on the input nets of nearby tree buffers: the ungated buffer nearest a west-column macro
  stood 46 um away, since most registers near the macros sit behind clock gates. The 25 fF pins and their wires
  slowed those nets, and the macros arrived up to 350 ps late.
- A buffer per macro, fed from the tree net whose arrival fitted the lead: the extra loads on trunk nets moved
  the registers' mean from 277 to 315 ps at SS and spread the port registers over 65 ps.
- A tree of the macros' own, hung on the clock net at the root and balanced among the macros, with a slew bound
  of 40 ps that keeps it shallow: 70 buffers, the register tree untouched. This is the flow's.

``cts_latency.rpt`` of R7 (ps, midway between early and late)::

    corner   pins                   mean      low     high   spread  count
    slow     port registers        284.9    280.4    289.9      9.5   1232
    slow     macros                241.1    232.7    252.8     20.1     58
    slow     all registers         285.2
    fast     port registers        172.6    168.4    176.8      8.4   1232
    fast     macros                152.5    144.0    169.7     25.7     58
    fast     all registers         172.5

The macros lead the registers by 44 ps at SS and 20 ps at FF, so at FF, where hold binds, the lead is 10 ps
short of the plan. The port registers lie within 5 ps of the mean at both corners.

Hold
----

The scan enable is left free in the flow's timing, so that hold repair also covers the shift paths. Before
repair, with the tree and setup repaired, 1,904 ends missed hold at FF: 1,430 scan inputs and 474 data inputs,
the worst (-32.6 ps) at port registers, whose minimum input delay of 0 sits on the registers' mean arrival. No
macro input missed. The count of hold cells follows the margin more than the misses:

==========================  ==============  ============
hold repair at FF            cells added     area (um2)
==========================  ==============  ============
margin 0                     6,380           510
margin 5 ps                  8,719           683
margin 5 ps, HB cells free   7,795           485
margin 10 ps                 13,071          1,019
==========================  ==============  ============

The flow keeps 5 ps and the platform's bar on the HB delay cells. R7 added 8,355 hold cells (661 um2) in this
stage. The totals to the routed database are in R8.

=========================  ===================  ===================
placement estimates         R6, ideal clocks     R7, tree repaired
=========================  ===================  ===================
setup WNS at SS             +32.0 ps             +20.9 ps
TNS                         0.0                  0.0
hold                        +12.1 ps (SS)        +5.7 ps (FF)
cell area                   33,933 um2 (58%)     35,171 um2 (60%)
=========================  ===================  ===================

The stage took 37 s on 8 threads, slew, load and fanout limits clean.

Not checked
-----------

The macro tree's own report gives up to 119 ps of slew at a macro clock pin at SS, despite the 40 ps bound. Read
on R8's extracted layout with the TT libraries, the worst clock slew of all 29,216 register and macro clock pins
is 43.2 ps, at a map macro, against sign-off's 60 ps. Sign-off's clocks check itself was not run. The timing
here does not hold the scan enable at 0 as the functional mode does, so it times paths that sign-off's
functional mode leaves out. The shift mode was read only by sign-off, in R8.
