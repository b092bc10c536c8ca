R12, closure of the floorplan, routing reserves, modes and hold
=================================================================

R12 keeps R11's RTL, synthesis, outline and macro places. It changes the south band's keep-outs, the placement
and routing settings, the timing that the repair sees, the scan order and the macro clock tree. Each trial below
went from the floorplan to global route in a build folder of its own. The last one went to the GDS and is R12.
Every figure through an SRAM or register-file pin rests on the kit's typical-only models and is an estimate.

The south window and the tag pockets
------------------------------------

R11 reached zero overflow only with reserves of 0.1 on M2 to M4 and none above. Routed globally at the reserves
we now derive (below) with ``scripts/route_trial.tcl``, R11's own placement overflowed 887 gcell edges, all
horizontal, over the slices on each side of the south pin window::

    CONGESTION edges=887 horizontal=887 vertical=0 tracks_over=953
    square x=140..160 y=0..20 um edges=285
    square x=140..160 y=20..40 um edges=182
    square x=80..100 y=0..20 um edges=90

The logic of those slices sat in the window, while their pins face the channels on their far sides, so their wires
crossed the macros on M6, the only horizontal layer over a macro. The floorplan now removes the rows of the window,
but for ten at its foot, and puts a hard blockage over it up to the top of the band. After that the same crossing
showed at the pockets above the two tag stacks, which are 18.3 um lower than the slices beside them, mostly from
bitmap bank 5 and count bank 5. Those pockets lost their rows too.

.. image:: ../doc/congestion_r11.png
   :width: 300

.. image:: ../doc/congestion_r12.png
   :width: 300

The maps show R11's and R12's placements after the tree, routed globally at the derived reserves. The trial's
global route has no timing weights and left one edge over on R12, while the flow's own global route, which weights
critical nets, left none before or after repair.

Placement and reserves
----------------------

``-skip_io`` on the global placer also turned off its timing and routability aims, so R11 was placed for wire
length alone. Dropping it, and asking for routability, took the first trial from 832 edges to 330. The rest of the
overflow sat in the update crossbar at the center and at the pin channel mouths at the top of the slices. Each
slice pair sends 836 macro pins through 22.7 um at the top of the band, where M3, M5 and M7 hold about 860 tracks
beside the straps. The reserves on those layers follow from that count, as the implementation plan derives in
section Routing capacity.

=====================================================  =========================  ======================
trial                                                  edges after first route    edges after repair
=====================================================  =========================  ======================
window blocked, platform's 0.25, placement as R11      832                        908
placement timing- and routability-driven               330                        318
density 0.70, routability aim 0.85                     235                        189
density 0.60, routability aim 0.85                     138                        154
tag pockets blocked                                    94                         134
M3 at 0.10, M5 and M7 at 0                             4                          5
routability aim 0.80                                   0                          2
density 0.55 instead of aim 0.80                       4                          4
repair inside an incremental global route (R12)        0                          0
=====================================================  =========================  ======================

The fresh global route after repair left two edges in the update crossbar where the first route was clean. Run
inside an incremental session, the repair keeps the other routes and ended with none. More rip-up rounds
(``-congestion_iterations 100``) left the two edges as they were.

Modes
-----

The stages after the tree now read both SDCs as modes, func in the scenes slow and fast and shift in a scene
``shift_fast``. On R11's global routes, a hold uncertainty raised in shift alone moved the worst hold slack that
the repair reports and mends, so one repair covers both modes. The SI pins of the scan flip-flops carry a hold
check in func as well, because the cell's check has no condition on SE, so leaving ``scan_en`` free in R11 had not
added hold work. What it had left out was ``scan_en`` itself, which had no input delay in func and so no timing.
We did not run the modes apart from the other changes, so the table below gives only R11 against R12.

``scripts/scan_enable_tree.tcl`` on the final databases::

    R11  INFO scan_enable_tree: 498 repeaters, 27 levels, 29871 SE pins, 0 other pins
    R12  INFO scan_enable_tree: 544 repeaters, 16 levels, 29871 SE pins, 0 other pins

Hold cells
----------

``make hold_cells`` traced R11's 14,642 hold cells: 12,053 served scan inputs, most of them on hops between two
branches of the clock tree behind different clock gates. The chains had been stitched by location before the tree
existed. The clock-tree stage now stitches each chain again by leaf, with the leaves in bins of 4 ps of FF arrival
from late to early::

    hops between leaves before 19033, after 3666
    chain length before 43651 um, after 67458 um

In falling order of arrival alone, without bins, the first trial's chains grew to 116 mm and its clock-tree stage
added 3,009 hold cells. With 4 ps bins the next trial's chains took 65.8 mm and that stage added 4,025. We kept the
bins for the shorter wire.

In R11 the ECO's repair padded 4,069 endpoints that met hold narrowly and added 2,779 cells. In R12 it added none.

The macro lead
--------------

The first R12 build to the GDS met timing, but its macros stood 52.3 ps ahead of the registers on the extracted
layout, outside our 20 to 40 ps band. Blocking the whole window had pushed the clock root buffers 60 um from the
clock pin, and the registers' insertion delay rose by 37 ps. With ten rows kept at the foot of the window, the roots
sit at the pin again, but the lead at the clock-tree stage was then 70.1 ps at SS, and setup into the macros missed
by 80 ps before repair. That build was stopped at detailed routing. The clock-tree stage now adds buffers ahead of
the macro root until the lead at SS is within 28 ps::

    lead at SS 70.1 ps, at FF 41.2 ps, before
    lead at SS 17.9 ps, at FF 12.0 ps, after 3 buffers

The routed lead is 26.0 ps. The implementation plan, section Macro clock lead, derives why no lead serves both
corners without repair.

Before and after
----------------

===========================================  ======================  ======================
figure                                       R11                     R12
===========================================  ======================  ======================
setup at SS, flow                            +34.0 ps                +25.4 ps
hold at FF, flow                             +7.1 ps                 +7.4 ps
hold cells, by name                          14,642                  8,683
  scan inputs                                12,053                  2,615
  flip-flop data inputs                      1,783                   3,656
  macro inputs                               516                     1,795
  other                                      290                     617
overflow at the derived reserves             887 edges               0 edges in the flow
router markers                               0                       0
cells routed                                 129,876                 127,955
utilization                                  61.24%                  61.30%
SLVT share                                   2.06%                   1.92%
register insertion at SS, extracted          295.2 to 324.1 ps       326.6 to 349.1 ps
register skew at SS, extracted               28.9 ps                 22.6 ps
macro lead at SS, extracted                  36.8 ps                 26.0 ps
equivalence, routed netlist to RTL           EQUIVALENT              EQUIVALENT
===========================================  ======================  ======================

``make check_routed``, ``make netlist_checks`` (scan shift through all 24 chains, no unknown control output after
reset, latency 7 and rate 1,930 on the routed netlist), ``make hold_cells`` and ``make equivalence`` passed on R12.

On the first R12 build, ``signoff run --only slack,electrical`` read setup +31.1 ps and hold +8.5 ps against
the flow's +30.4 ps and +8.9 ps. Its goals check could not judge with the other checks left out, as expected.

Left open
---------

- The data inputs of flip-flops are now the largest class of hold cells (3,656 on 2,582 endpoints). Timed on
  R12's routed database at FF, their paths have a median real skew of 0.3 ps, but the clock derates on the
  unshared part of the tree leave about 19 ps of hold skew between registers behind different clock gates, and 27
  to 30 ps from the input ports. We have not fixed that cause, and the implementation plan, section Hold cells,
  says why.
- Those cells leave a median of about 23 ps of hold slack against the flow's 5 ps margin, and we have not found why
  the repair pads so far.
- The setup margin fell by 8.6 ps. R12's worst paths run inside count bank 2 and from ``rel_rsp_ready`` into the
  relocation lane's response register. We have not traced why they lost slack.
- The registers' insertion delay at SS rose by about 25 ps with the clock root's new place. The port budgets count
  from the registers' mean arrival and did not move.
