Lampeter-L2P floorplan note
===========================

Lampeter-L2P is one flat ASAP7 block with 42 SRAM and register-file macros set in a ring around the crossbars.
Every figure below is from the layout of run R12.

.. image:: layout_routed.png
   :width: 320

The routed layout of R12, with M1 and M4 drawn. North is up.

Bank ring
---------

Requests enter on the host lane in the middle of the west edge and on the relocation lane in the middle of the east
edge, and meet at the request crossbar (X1) in the center. X1 sends each request to one of sixteen map halves, and
the answer comes back through X2 to its lane. A commit then sends its bitmap and count operations through the update
crossbar, also in the center, to the bitmap and count banks. The count banks pass bucket moves to the victim unit,
and the outbound packets of every bank leave on ``seg_out`` at the north edge, beside ``seg_in``.

Every map bank talks to both lanes and to all sixteen update banks, so no bank can stand next to all its partners.
The ring puts each macro one channel away from the center, where the crossbars and their registers split every trip
into two hops. The map banks take the west, north and east sides, next to the request and segment pins. The bitmap
and count banks talk only to the center and to ``seg_out``, so they fill the south band, whose edge carries only the
clock, reset and scan pins.

.. list-table::
   :header-rows: 1

   * - Place
     - Macros
     - Depth (um)
   * - west column
     - map banks 0 and 1, one stacked pair below and one above the host pin window
     - 14.93
   * - east column
     - map banks 6 and 7, around the relocation pin window
     - as the west
   * - north band
     - map banks 2 to 5 as four face-to-face pairs of their halves, and the victim pair in the middle
     - 42
   * - south band
     - eight update slices (a bitmap data file over a count file) in face-to-face pairs, with the tag macros stacked
       two high beside them, in two groups
     - 61.6
   * - center
     - lanes, crossbars, center registers and update queues
     - 137.5

Sizes
-----

The core is square and holds the cells, with each flip-flop at the size of its scan twin, and the macros' LEF
footprints at 57% utilization. The cells take 18,714 um2 and the macros 14,414 um2:

- core area (18,714 + 14,414) / 0.57 = 58,119 um2, a side of 241.08 um, rounded up to 893 rows of 0.27 um, which
  is 241.11 um,
- die 241.11 + 2 x 2.16 = 245.43 um, with a margin of eight rows on each side,
- columns of an 8.93 um map macro and its 6 um channel, 14.93 um, and bands 241.11 - 2 x 14.93 = 211.25 um wide
  between them,
- north band: four map pairs of 2 x 8.93 + 6 = 23.86 um and the victim pair of 2 x 16.72 + 6 = 39.44 um take
  134.88 um, which leaves two segment windows of 38.2 um,
- south band: a group of two slice pairs of 2 x 8.36 + 6 = 22.72 um around a pair of tag stacks of
  2 x 16.72 + 6 = 39.44 um is 84.88 um wide, so the two groups leave 211.25 - 2 x 84.88 = 41.5 um for the south
  window, and a slice is 28.0 + 33.6 = 61.6 um tall,
- side windows: two stacked 42 um map macros at each end of a column leave about 73 um in the middle, and
- center: 241.11 - 42 - 61.6 = 137.5 um tall.

The routed design, with the clock tree, repair buffers and hold cells, fills 61.3% of the core.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Window
   * - west
     - host request and response
     - 140
     - M4, M6
     - between the map pairs of banks 0 and 1
   * - east
     - relocation request and response
     - 140
     - M4, M6
     - between the map pairs of banks 6 and 7
   * - north
     - ``seg_in`` with ``seg_in_tready``, and ``seg_out_tready``
     - 132
     - M5, M7
     - between map bank 3 and the victim pair
   * - north
     - ``seg_out_tdata``, ``seg_out_tvalid``, ``seg_out_tlast``
     - 130
     - M5, M7
     - between the victim pair and map bank 4
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 51
     - M5, M7
     - between the two slice groups

Pins keep 2 um from each end of their window. We measured on the final database how far each lane's registers stand
from their pins, as x plus y from the pin's center to the cell's center. The request registers are the two entries
of the skid buffer behind each data and valid input, and the response registers drive the data and valid outputs.

.. list-table::
   :header-rows: 1

   * - Lane
     - Request registers (um)
     - Response registers (um)
   * - host
     - 3 to 38
     - 5 to 21, and two at 43 and 59
   * - relocation
     - 6 to 19
     - 3 to 12

The relocation lane, which has the least of the cycle inside the block, keeps its registers nearest its pins.

Channels and keep-outs
----------------------

Every macro has its signal pins on its left edge on M4 and obstructs M1 to M4. A channel of 6 um lies between the
pin edges of each face-to-face pair and between each column and the bands. A map pair brings 158 signal pins into
its channel. Each wire leaves its pin on M4 and turns onto a vertical layer to reach the center, and 6 um holds 125
M5 tracks and 93 M7 tracks before the straps. A slice pair in the south band brings 836 signal pins into its channel,
which is why M5 and M7 keep all their tracks in global routing. R12 routed with no overflow and no router marker.
Where no pins face each other, macros stand back to back.

- Every gap under 14 um between two macros, or between a macro and the core edge, has rows too short for a tap
  cell. Each is a hard placement blockage and carries wires only. The floorplan places 53 of them.
- No cell sits in a channel, so the registers and hold cells that serve a macro stand outside it.
- The south pin window, but for ten rows at its foot, and the pockets above the two tag stacks, 18.3 um lower than
  the slices beside them, have no rows, and three hard blockages cover them up to the top of the band. The slices
  beside them face away, so logic placed there would reach its pins across the macros on M6. The foot of the window
  holds the clock root and the port buffers.
- Stacked macros stand 0.096 um apart, two M4 pitches, so that the lower macro's wide M4 obstruction keeps its
  spacing from the lowest pin of the upper one.
- Rows keep 2 um from every macro, and a 60 nm M5 obstruction along each pin edge makes the router leave the pins on
  M4.

Macros face a channel or the center. West-column macros and the left macro of each band pair are mirrored (MY),
east-column macros and the right macro of each pair are not (R0). No macro is turned by 90 degrees, so every pin
stays on horizontal M4.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Basis
   * - M1, M2
     - along the rows
     - 0.018
     - 0.27
     - one rail on every row boundary
   * - M5
     - vertical
     - 0.12
     - 2.7
     - half the kit's pitch, since the drop collects at row ends beside macros, past the last strap
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - every 20 rows
   * - M7
     - vertical
     - 0.544
     - 5.4
     - one strap a rail for each M6 pitch, joining M6 to M8, which also runs horizontally
   * - M8
     - horizontal
     - 1.5
     - 5.0
     - twice the straps of the first grid, since the south band's drop lay mostly on M8 and the rules cap M8 at
       2 um wide
   * - M9
     - vertical
     - 2.2
     - 10.0
     - two straps of a rail under each 16 um bump pad
   * - M5 over macros
     - vertical
     - 0.12
     - 2.16
     - over the macros' M4 supply pins, with no halo, so that stacked macros keep their vias at the seam

Rails that end beside a macro past their last M5 strap get a short strap of their own. The bumps stand at a 40 um
pitch for each rail, with VSS offset by half a pitch in both directions.

Clock
-----

The clock enters at the middle of the south edge, on M7 between the two slice groups. The register tree is built
from BUFx12f in SLVT with a skew bound of 30 ps, and its leaves from LVT buffers of BUFx4f to BUFx12f, sized by their
load. Clock gates with up to 24 registers drive them directly as leaves. The macros hang on a tree of their own, balanced among the 42 macros with a
slew bound of 40 ps, under a BUFx12f root with a chain of BUFx2 ahead of it, all at the clock pin. The chain delays the
whole macro tree, and the clock-tree stage lengthens it one buffer at a time until the macros lead the registers by
at most 28 ps at SS, so that they are clocked no more than about 30 ps ahead once routed. The lead gives the macro inputs
margin against their 50 ps hold check. The Lampeter-L2P integration notes give the insertion delay and the lead that
the released layout reached.

Spare cells
-----------

From R16 on, ``l2p`` carries islands of spare cells for later changes in metal alone. They go in after global
placement, before the chains are stitched, and detailed placement legalizes them with the rest. The figures here
are from R19's placement (``reports/spares.rpt``).

.. image:: layout_spares.png
   :width: 320

R19 placed, with the islands boxed by region: center red, lanes green, south white, ``seg_in`` magenta,
``seg_out`` orange, host pins cyan, relocation pins yellow. North is up.

An island is two rows of 3.67 um and holds 15 LVT cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1, INVx1
     - 2 each
     - any small function, polarity
   * - AO22x1, OA22x2
     - 1 each
     - a mux or a set and clear term in one cell
   * - XOR2x1
     - 1
     - compares and parity
   * - BUFx2, BUFx4
     - 1 each
     - long nets of a change
   * - HB4xp67
     - 1
     - hold on a new path
   * - SDFHx1
     - 2
     - new state, on the functional clock tree and in the scan chains
   * - TIELOx1
     - 1
     - ties the island's 25 gate and data inputs low

Islands stand where a region's logic is densest. The regions are found by instance names after global
placement, and the ports' regions by the flip-flops behind the ports. The center comes first and takes most:

.. list-table::
   :header-rows: 1

   * - Region
     - Found by
     - Logic cells
     - Islands
   * - center
     - X1, X2 and the configuration (``u_req_xbar``, ``u_rsp_xbar``, ``u_cfg``)
     - 4,158
     - 52
   * - lanes
     - ``u_host_lane``, ``u_rel_lane``
     - 2,234
     - 8
   * - south
     - bitmap and count banks in the lower half of the core
     - 38,572
     - 16
   * - ``seg_in``, ``seg_out``
     - their units
     - 816, 4,626
     - 3 each
   * - host, relocation pins
     - flip-flops behind the ports
     - 241 each
     - 2 each

That is 1,290 cells with the ties, about 1% of the block. Islands keep 6 um, a pin channel, from macros and
placement blockages. The gates, ties and tie nets are dont_touch, so repair and the tree leave them alone. The
spare flip-flops are not, because the tree builder stops on a dont_touch sink. Their data input is tied, their
clock is on ``clk``, and stitching puts them in the chains like any other flip-flop.

Four-bank derivative
--------------------

``l2p_b4`` holds one ``l2p`` at four banks and keeps its ring, pins, grid and clock entry. The figures below are
from its placed database (``make place LEVEL=l2p_b4``), with ideal clocks. The implementation plan derives its
outline and band sizes.

.. image:: l2p_b4_layout_placed.png
   :width: 320

The placed layout of ``l2p_b4``, with M1 and M4 drawn. North is up.

.. list-table::
   :header-rows: 1

   * - Place
     - Macros
     - Depth (um)
   * - west column
     - map bank 0, one half below and one above the host pin window
     - 14.93
   * - east column
     - map bank 3, around the relocation pin window
     - as the west
   * - north band
     - map banks 1 and 2 as face-to-face pairs at its ends, and the victim pair in the middle
     - 42
   * - south band
     - four update slices (a bitmap data file over a count file) in face-to-face pairs at both ends, with a stack
       of two tag macros beside each pair
     - 67.2
   * - center
     - lanes, crossbars, center registers and update queues
     - 67.38

The core is 176.58 um square and the die 180.9 um. The two tag stacks face each other across the middle of the
south band, 67.84 um wide, which holds the clock, reset and scan pins at its foot and is open to placement up to
the top of the stacks. Above them a hard blockage keeps the middle empty up to the top of the band, since the
slices on both sides face away from it. The count banks' 128x64 register files are as tall as the data files, so a
slice is 67.2 um tall. The segment windows are 29.78 um wide and the side windows 92.39 um tall. The floorplan
blocks 23 narrow channels and the one pocket.

.. list-table::
   :header-rows: 1

   * - Placed figure
     - ``l2p_b4``
   * - cells, taps and macros
     - 18,239 um2, 58% of the core
   * - placeable density at the floorplan
     - 59.0%
   * - setup at SS, ideal clocks
     - +111.6 ps, inside count bank 1
   * - hold at SS, ideal clocks
     - +11.8 ps
   * - global placement overflow
     - 0.099
   * - scan chains
     - 24 of 645 or 646 flip-flops
   * - SLVT cells
     - 3,155 of 59,046 (5.3%)
   * - early static drop, south band (estimate)
     - 1.97% on VDD, 1.49% on VSS

Measured as in the table of ``l2p`` above, the registers of each lane stand close to its pins.

.. list-table::
   :header-rows: 1

   * - Lane
     - Request registers (um)
     - Response registers (um)
   * - host
     - 3.5 to 19.6
     - 3.1 to 19.2
   * - relocation
     - 3.2 to 15.9
     - 3.0 to 5.2

The request crossbar's center registers lie across the upper center and the response crossbar's below them,
between the lanes and the banks.

.. image:: l2p_b4_layout_routed.png
   :width: 320

The routed layout of ``l2p_b4`` (``make gds LEVEL=l2p_b4``), with M1 and M4 drawn. Its figures are the flow's own,
on extracted wires, and from ``make netlist_checks`` and ``make hold_cells``.

.. list-table::
   :header-rows: 1

   * - Routed figure
     - ``l2p_b4``
   * - cells, taps and macros
     - 59.7% of the core
   * - setup at SS, hold at FF
     - +36.5 ps, +4.4 ps
   * - global route overflow, router markers
     - 0, 0
   * - registers' insertion delay at SS
     - 219.1 to 238.4 ps, mean 229.1 ps
   * - macros ahead of the registers' mean
     - 34.8 ps
   * - hold cells
     - 1,632
   * - SLVT cells
     - 686 of 61,398 (1.1%)

The clock enters at the foot of the south band's middle, as in ``l2p``, and the derivative keeps the tree of
``l2p`` (SLVT trunk, LVT leaves sized by load, a skew bound of 30 ps, and the macros on a tree of their own).
