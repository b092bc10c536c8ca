R8, routing to GDS
==================

R8 routes R7's clock tree on M2 to M7, repairs the last misses on extracted wires, fills the rows and streams
the GDS. Every figure through an SRAM or register-file pin rests on the typical-only models and is an estimate.

Global route
------------

With the platform's flat capacity adjustment of 0.25, the router ended 1,452 tracks over its capacity on 1,424
gcell edges, 1,143 of those tracks on M6, with the tightest spot at 111% at (144.8, 28.5) um and 0.6% of the die
above 100%. All of the overflow was horizontal. It lay over the two update slices that flank the south pin
window (x 90 to 100 and 140 to 150 um, y 0 to 50 um), in the core margin below them, and in the update crossbar
near (135, 140) um.

The slices beside the window face away from it: their pins lie in the channels on their far sides, while the
logic of those slices has been placed in the window. Their wires cross the macro on M6, the only horizontal
layer over a macro below the mesh, or pass under it through the 2.16 um margin. The floorplan is unchanged, so
the fix is capacity: M5 to M7 carry only straps at wide pitches and keep all their tracks, M2 to M4 lose 10%.

======================================  ==========================
adjustment M2-M4 / M5 / M6 / M7          gcell edges over capacity
======================================  ==========================
0.25 / 0.25 / 0.25 / 0.25 (platform)     1,424
0.15 / 0.15 / 0.15 / 0.15                129
0.25 / 0.10 / 0.05 / 0.10                28
0.20 / 0.05 / 0 / 0.05                   6, and 12 after repair
0.15 / 0.05 / 0 / 0.05, pin-edge rule    5
0.10 / 0 / 0 / 0, pin-edge rule (R8)     0, and 0 after repair
======================================  ==========================

The stage stops on any overflow after repair. Given the platform's 0.25 on a trial copy, it ended with
``route_global: 1018 gcell edges over capacity`` and wrote no database.

The kit's LEF has no antenna rules and no diode cell, so the antenna check found 0 and nothing was repaired.

Detailed route
--------------

The first detailed route left 669 markers and stopped improving: 251 M4 spacing, 153 M4 shorts, the rest M4
end-of-line and corner spacing. 152 named the data register files of bitmap banks 1 and 3 as the other shape,
and 602 of the 669 lay at those two macros. Their read data go to the segment output logic in the south window, east of the macros,
while the pins face west. The router took each pin with an M4 to M5 via on the pin, a 24 nm square at the
macro's edge, and the via's M4 enclosure reached the macro's own supply stripe 24 nm further in::

    Short  net:u_update._04428_ net:VSS  bbox = (31.4980, 30.2400) - (31.5130, 30.2640) on Layer M4
    - u_update._04428_ ( ...u_data.u_macro rdata_out[0] ) ... NEW M4 ( 31462 30252 ) RECT ( 1 -12 51 12 )

An M5 obstruction 60 nm wide along each macro's pin edge now makes the router leave the pins on M4 into the
channel.

=========================================================  ==============
detailed route on the same global routes                    markers left
=========================================================  ==============
as routed                                                   669
another router seed                                         670
M5 tracks moved by 16 nm                                    691
vias kept inside M4 pins                                    752
the marked nets' wires removed and routed again             871
the router's own mending of markers                         669
M5 obstruction along the macro pin edges (R8)               8
=========================================================  ==============

The 8 that remain sit where two macros are stacked without a gap, on the four west and east map columns and the
four tag stacks. The lowest pin of the upper macro (``rd_out[0]`` on the map macros) lies 48 nm above its edge,
and the lower macro's M4 obstruction counts as wide metal, which the LEF keeps 72 nm away. The routing stages
cannot mend these. Trial builds from a copy of the floorplan script, placed and routed afresh with R8's stages:

==========================  =================  ============  ===========
gap between stacked macros  router markers     routed setup  routed hold
==========================  =================  ============  ===========
none (R8)                   8                  +27.6 ps      +4.0 ps
48 nm                       8, macro to macro  +29.1 ps      +4.6 ps
96 nm                       0                  +29.0 ps      +5.2 ps
==========================  =================  ============  ===========

The 96 nm gap (two M4 pitches) on the map columns and the tag stacks clears them. The register-file slices
already stand 32 nm apart, where the floorplan rounds the upper one to the M4 grid, and show none. The placed
setup of that trial was +8.7 ps against R6's +32.0 ps, from a new global placement, so its timing needs a run
of its own. The floorplan is unchanged in R8.

Repair and results
------------------

Setup read +11.4 ps and hold -11.2 ps on the first global routes. Repair there added 2,739 hold cells, and
the second global route left hold at -3.7 ps (TNS -61.3 ps). After detailed routing and extraction, setup was
+27.6 ps and hold +4.0 ps. The ECO stage's repair on extracted wires added 2,754 hold buffers, where ends met
hold by less than the router's allowance for coupling, and 2 buffers for slew, and routed them in one round.

=================================  ============  ============  ============  ============
R8                                 global route  detail route  after ECO     sign-off
=================================  ============  ============  ============  ============
setup WNS, SS                      +24.6 ps      +27.6 ps      +27.4 ps      +39.7 ps
setup TNS                          0.0           0.0           0.0           0.0
hold, FF                           -3.7 ps       +4.0 ps       +6.5 ps       +6.4 ps
router markers                                   8             8
cell area                          35,418 um2                  35,629 um2
=================================  ============  ============  ============  ============

Sign-off ran slack and electrical only, on the routed DEF and the GDS, and both passed: 36 of 36 slack items
and 13 of 13 electrical items. The functional mode gives setup +39.7 ps at SS and hold +6.4 ps at FF, hold
+20.7 ps at SS and +10.7 ps at TT; the shift mode gives setup +769 ps and hold +6.4 ps. The nearest hold path
runs from one register of the update crossbar to the scan input of the next in its chain.

Hold cells added in R7 and R8 together: 13,848 (8,355 after the tree, 2,739 at global route and 2,754 after
routing), against the plan's budget of five for each of the 3,724 macro inputs (18,620). Most went to scan
inputs and port registers, since no macro input missed hold after the tree. Cell area is 61% of the core.

The GDS takes 187 cell masters from the platform's layouts. The platform ships no layout for any SRAM or register
file, so the five macro masters are empty cells of their names. The merge stops on any other master without a
layout: with fakeregfile_64x64 left off the list of empty macros it ended with exit 1 and ``no layout for
fakeregfile_64x64``.

Run times on 8 threads: clock tree 37 s, global route with repair 22 s, detailed route 45 s (34 s of routing, 44
s in a repeat that gave the same DEF), ECO 42 s, fill and final reports 13 s, GDS 91 s on one thread, sign-off
slack and electrical 13 min on 4.

Not checked
-----------

Sign-off's routing, drc, lvs, clocks and the other layout checks were not run, and the router's 8 markers will
fail its routing check. The logic of the slices beside the
south window still crosses their macros. The final netlist was not simulated or checked for equivalence.
