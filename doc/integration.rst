Lampeter-L2P integration notes
==============================

Lampeter-L2P is the map-update engine of the SSD controller, handed over as one flat ASAP7 block, ``l2p``, with one
clock ``clk`` of 909 ps and 42 SRAM and register-file macros, and as its four-bank derivative ``l2p_b4``, whose
differences stand in the last section. Every result below names the run that made it. The eight-bank layout is R15.
Laid out from the RTL that takes its widths from ``NUM_BANKS``, it equals R14's layout but for the names of the
eight count macros, which now read ``u_update.g_count_bank[N].u_count_bank.u_counts.g_64_words.u_macro``. Its
sign-off figures come from the release run on R15 and equal those of R14, so the figures below that name R14 stand
for R15. Figures that rest on the kit's typical-only SRAM and register-file models are marked (estimate). The ports'
function is given in the Lampeter-L2P interface specification and the floorplan in the Lampeter-L2P floorplan note.

These notes describe release 1.2, R15 and D1. Its RTL can accept a BUCKET_SHIFT write that meets a COUNT_LOAD and
leave the loaded superblock in a bucket of the old shift. The main branch mends that and lays both levels out
again as R19 and D3, with the same ports, pins, outline and budgets. Their figures stand in the README, and no
views of them have been handed over.

Ports and budgets
-----------------

Every port is synchronous to ``clk``. Every output comes from a flip-flop and every data input goes straight into
one. The three response ready inputs (``host_rsp_ready``, ``rel_rsp_ready``, ``seg_out_tready``) each reach their
output register's load enable through one mux level, within the inside budget below.

The inside budget is the period less the outside delay and the 27 ps of setup uncertainty, 909 - 590 - 27 at the
relocation port. The 5% derate and the capturing flip-flop's setup still come out of
it. The host, relocation and segment budgets of the functional mode are the specification's limits. The others are
ours and stand in the sign-off configuration beside them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Mode
     - Outside in / out (ps)
     - Inside in / out (ps)
     - Reason
   * - ``host_*``
     - west
     - ``func``
     - 365 / 410
     - 517 / 472
     - The host interface launches and captures at its own registers after that much logic and wire.
   * - ``rel_*``
     - east
     - ``func``
     - 590 / 590
     - 292 / 292
     - The relocation engine drives and samples the port from unregistered arbitration logic beyond the flash
       channels.
   * - ``seg_*``
     - north
     - ``func``
     - 455 / 455
     - 427 / 427
     - The DRAM-side DMA takes half the cycle on each stream.
   * - ``rst_n``
     - south
     - ``func``
     - 455 in
     - 427 in
     - It comes from a register of the controller's reset sequencer, and half the cycle is left to the route.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``func``
     - 455 / 455
     - 427 / 427
     - They carry nothing in this mode but stay timed, so that their hold checks remain.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``shift``
     - 2,000 / 2,000
     - 2,973 / 2,973
     - The tester launches ``scan_en`` and ``scan_in`` and strobes ``scan_out`` 2 ns from the clock edge.
   * - all other ports
     - as above
     - ``shift``
     - as in ``func``
     - 4,383 to 4,608
     - The functional budgets in picoseconds are kept, which the 5 ns shift cycle covers many times.

Every port has a minimum delay of 0 in both modes, is driven by a BUFx2_ASAP7_75t_R and drives 5 fF. In the
sign-off on R14 the worst setup path of the block ran from ``seg_out_tready`` into the segment output register,
with a slack of +37.0 ps at SS.

Clocking
--------

``clk`` enters on the south edge and is the only clock. Port budgets count from sign-off's mean clock arrival at
the registers, not from the pin. The chip's tree must therefore clock the registers beyond each port one insertion
delay of the block after ``clk`` reaches its pin. The records give these figures at SS only.

.. list-table::
   :header-rows: 1

   * - Figure at SS, ``func``
     - Value
     - From
   * - late insertion delay over every register
     - 257.6 to 286.8 ps, mean 271.7 ps, 29.2 ps of skew
     - R14, ``make netlist_checks``, extracted
   * - mean arrival at the 1,019 port registers at SS
     - 251.3 ps
     - sign-off on R14
   * - port registers' distance from that mean
     - at most 12.4 ps, against sign-off's 45.5 ps (5% of the period)
     - sign-off on R14
   * - macros ahead of the registers' mean
     - 29.6 ps, planned about 30 ps (20 to 40)
     - R14, ``make netlist_checks``, extracted

Every macro input has a 50 ps hold check from the typical-only Liberty, so the macros hang on a tree of their own
and are clocked ahead of the registers around them. Clock gates (ICG cells behind ``l2p_clock_gate``, sized by the
layout) are forced open while the internal reset is asserted, and their test enable is ``scan_en``. Sign-off times setup with 27 ps of
uncertainty and hold with 8 ps, with 5% OCV derates on cells and nets and 10% on the macros.

Reset
-----

``rst_n`` is synchronous and active low. It passes two register stages and then resets every flip-flop
synchronously, so the clock must run while it is low. It must stay low for at least four rising edges. The ready
and valid outputs fall after the second edge at which ``rst_n`` is low, a clearing sweep of 256 cycles follows the
release, and the request readies rise within 264 edges of the first edge at which ``rst_n`` is high. Requests
in flight are discarded without a response. The interface specification's section Reset gives the cycle-by-cycle
behaviour.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - high to shift, low in functional use and for capture
   * - ``scan_in``
     - 24
     - chain k starts at ``scan_in[k]``
   * - ``scan_out``
     - 24
     - chain k ends at ``scan_out[k]``

Every flip-flop is a scan flip-flop. In R14 the layout shares them out by location into 24 chains of 1,215 or
1,216 after global placement, and after the clock tree stitches each chain again by clock leaf, from late to early
arrival, so that few hops join two branches of the tree. The ``shift`` mode shifts at 200 MHz (5 ns). ``scan_en``
is timed like data in that mode, since it changes between shift and capture, and it reaches every scan enable and
clock gate through a buffer tree of its own. Its worst setup slack at SS was +1,618.0 ps in the sign-off on R14. The
``func`` mode holds ``scan_en`` at 0, so a capture cycle is timed as functional. The RTL ties ``scan_out`` low until
the chains are stitched, and equivalence with the RTL is proved with ``scan_en`` at 0. A shift simulation through
every chain of the routed netlist covers the chains themselves (R14, ``make netlist_checks``).

Power
-----

- One domain with the rails VDD and VSS at 0.7 V. The supply pins are the M9 straps of the grid.
- M8 and M9 carry the grid's mesh and no signal. The straps and their pitches are given in the floorplan note.
- We assumed bumps at a 40 um pitch for each rail, VDD at (20 + 40i, 20 + 40j) um and VSS at (40i, 40j) um from
  the die's lower left corner, each a 16 um pad on the M9 straps under it. The sign-off configuration lists their
  points on M9.
- The specification allows 2% static drop on each rail, counting 2 mW added to each macro. The block is one level
  and takes the whole 2%, counted from the bump pads down. Any drop above the pads, in the package or in a grid of
  the chip's own, is the chip's and adds to it.
- Sign-off on R14 gave 1.58% (11.1 mV) on VDD and 1.52% (10.6 mV) on VSS, at 284.9 mW on the workload run at TT,
  of which the macros draw 261.1 mW with their 2 mW added (estimate).

Layers
------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M7
     - signals, the specification's limit, with routing on M2 to M7 and the clock tree on M4 to M7
   * - M4 and M6, M5 and M7
     - pins on the west and east edges, and on the north and south edges
   * - M1 to M4
     - obstructed by every macro
   * - M8 and M9
     - power only

Sign-off on R14 found no net above M7. The block uses every layer up to M9, and we assumed that no chip signal
crosses it.

What the integrator supplies
----------------------------

- Layouts of the five macro masters. The kit has none, so the GDS holds fakeram7_256x34 (16), fakeram7_128x64 (8),
  fakeregfile_128x64 (8), fakeregfile_64x64 (8) and fakeram_256x64 (2) as empty cells of those names. In the
  sign-off on R14 LVS traced the metal to the macros' LEF pins only, and the kit has no LVS deck, so no device was
  extracted.
- Liberty views of the macros at SS and FF, with their power. The kit gives a typical view only, which our timing
  derates by 10%, so every slack through a macro pin, every power figure and both drop figures are estimates and
  must be confirmed with the real views.
- DRC and antenna checks with the macros in place. The kit has no antenna rules, and the sign-off on R14 ran the DRC
  deck on a sample of windows, as its record "Release 1.1 on R14" says.
- A clock, bumps, reset and ``scan_en`` as described above.

Hand-off views
--------------

We build the hand-off views with ``make views`` from the final routed database, without running the flow again.
The views land in ``build/views`` and are never committed.

- The GDS, the routed database, its DEF and the routed netlist are the flow's own files, copied.
- The router extracts the routed wires once, with the platform's RC rules and via resistances, into one SPEF. The
  kit has one set of rules, and sign-off extracts that set at SS, FF and TT alike, so one SPEF serves each corner.
- For each mode a layout session loads the database with the SS and FF Liberty and the SPEF, reads the project
  SDC with the clock tree built, and writes the constraints out. Every port delay then stands against the clock pin
  of one register near the mean clock arrival, at both corners. Library names and derates on macros that the block
  does not hold are left out, so the file holds SDC commands only and sources nothing.
- ``make check_views`` reads each hand-off SDC alone in OpenSTA with the views' netlist, SPEF and SS Liberty. It
  fails on a command outside SDC, a machine path, a name not found or an input without a delay.
- The abstract LEF comes from write_abstract_lef, with the pins at the edge and every layer in use blocked over the
  die.
- Each Liberty model comes from write_timing_model in a session of its own, one for each mode and corner. The
  session loads only its corner's Liberty, reads the SPEF and then the mode's hand-off SDC without its driving
  cells, whose delay on the clock port would otherwise enter every arc. In a trial session with both corners
  loaded, the FF model took the SS minimum period.
- Each model holds one cell, ``l2p``, in a library named by mode and corner (``l2p_func_SS`` and so on), so that a
  top can load all four, each in a scene of its own.
- ``make check_views`` also reads each model alone in OpenSTA. It fails on a warning while reading, a missing
  library or cell, a pin or supply that differs from the abstract LEF, a nominal voltage or temperature other than
  that of the kit's cells of its corner, or an arc from a pin other than ``clk``. It also fails on an output without
  a clock-to-output arc, or an input whose setup and hold arcs disagree with the routed netlist and the mode's
  hand-off SDC. An input that drives a cell and is not held constant needs both, any other input has none.

.. list-table::
   :header-rows: 1

   * - View
     - Path in ``build/views``
   * - GDS, macros as empty cells
     - ``l2p.gds``
   * - routed database
     - ``l2p.odb``
   * - routed DEF
     - ``l2p.def``
   * - routed netlist
     - ``l2p.v``
   * - abstract LEF
     - ``l2p.lef``
   * - SPEF for SS, FF and TT
     - ``l2p.spef``
   * - SDC, func and shift
     - ``l2p_func.sdc``, ``l2p_shift.sdc``
   * - Liberty models, func at SS and FF
     - ``l2p_func_SS.lib``, ``l2p_func_FF.lib``
   * - Liberty models, shift at SS and FF
     - ``l2p_shift_SS.lib``, ``l2p_shift_FF.lib``

Timing models
~~~~~~~~~~~~~

The models stand for the block as the top sees it at the ``clk`` pin, with the routed clock tree inside.

- Every output has a clock-to-output arc, early and late. The early one is the group with an ``sdf_cond``.
- Every input that reaches a register and is not held constant in the mode has a setup and a hold arc.
- ``clk`` has a minimum pulse width, a minimum period and the early and late insertion delay of the tree.
- Port budgets and the period do not enter the arcs. The func and shift models differ only at ``scan_en``, apart
  from rounding, so the top's own constraints give the budgets of each mode.
- The minimum period covers every register path of the block, those through the macros included, and is
  therefore an estimate.
- No model has an arc on ``seg_in_tlast``, ``seg_in_tdata[72:67]`` or ``seg_in_tdata[111:106]``. These inputs
  drive no cell of the routed netlist.

.. list-table::
   :header-rows: 1

   * - Model
     - Mode
     - Corner
     - Arc sets
     - Inputs with setup and hold
     - Minimum period (ps)
   * - ``l2p_func_SS.lib``
     - ``func``
     - SS
     - 1,160
     - 339
     - 869.2
   * - ``l2p_func_FF.lib``
     - ``func``
     - FF
     - 1,160
     - 339
     - 622.8
   * - ``l2p_shift_SS.lib``
     - ``shift``
     - SS
     - 1,162
     - 340
     - 869.2
   * - ``l2p_shift_FF.lib``
     - ``shift``
     - FF
     - 1,162
     - 340
     - 622.8

The figures come from ``make views`` and ``make check_views`` on the routed database of R15, in the clean checkout
of the release run of 1.2. The arc sets, inputs and periods came out as those of R14's views.

- The func models hold ``scan_en`` at 0, as the func SDC does, so ``scan_en`` has no arc there and a capture cycle
  is timed as functional. ``scan_in`` keeps its arcs, as in the func SDC.
- The shift models add the setup and hold of ``scan_en``. Over the slews of their tables it needs 1,021 to 1,108 ps
  of setup and 72 to 139 ps of hold at SS, and 548 to 612 ps and 58 to 99 ps at FF.
- OpenSTA pairs cells of the same name across libraries. Read without scenes, a func and a shift model in one
  session gave a warning that the ``scan_en`` checks of the shift model have no match in the func model. Each mode
  therefore belongs in a scene or session of its own.

Spare cells and changes in metal alone
--------------------------------------

From R16 on the block carries 86 islands of spare cells, 1,290 cells, for changes made in metal alone after
hand-off. The floorplan note lists an island's cells and where the islands stand. Each spare has a name that says
its island and kind, such as ``spare_center_07_nor2_1``, so a change finds them by query. Their inputs are tied
low, their outputs are open, and the flip-flops are clocked from ``clk`` and sit in the scan chains with their
data tied. Nothing in the block's function depends on them.

The first such change, register MAP_ERRORS and IDENTITY version 2, stands in ``eco/`` as a patch to the RTL,
bench, model and specification. ``make eco_source`` applies it to a copy under ``build/eco``, and the copy's function
checks run under ``eco/l2p_eco.toml``. The metal-only stage that made it on R16 also stands in ``eco/``, and the
README names the commit whose Makefile runs it:

- The patch search finds the logic that makes the routed netlist equal to the copy's synthesis and proves it with a
  register-by-register comparison. The logic is mapped onto the spare kinds and placed on spares near the logic it
  joins. A new register takes a spare flip-flop whose clock arrival at FF is near that of its neighbours.
- The route reconnects the pins and routes only the changed nets, on M2 to M7, with every other net held as special
  wiring, so every other net's wiring comes out byte for byte as it was. The paths through the changed nets are then
  timed.
- ``eco/l2p_eco.toml`` holds the block's limits and a frozen base for the changed design's sign-off.

On R16 the change missed setup at SS by 305.9 ps on its new paths (record "R17, MAP_ERRORS in metal alone"), so the
block as laid out now, R19, does not carry it.

Four-bank derivative
--------------------

``l2p_b4`` is a block of its own, with top module and cell ``l2p_b4`` in every view, so that both blocks can sit in
one library. It holds one ``l2p`` at four banks as ``u_l2p``, so every instance name inside it starts with
``u_l2p.``. Ports, packet formats, port budgets and their reasons, reset, scan, layers and the power plan are those
above. The hand-off SDC comes from the same constraint files. The figures below are from its layout D1 and the whole
sign-off run on it.

.. list-table::
   :header-rows: 1

   * - Item
     - ``l2p_b4``
     - From
   * - die, core
     - 180.9 x 180.9 um, core 176.58 um a side
     - D1, sign-off
   * - macros the integrator supplies
     - fakeram7_256x34 (8), fakeram7_128x64 (4), fakeregfile_128x64 (8: 4 bitmap data, 4 counts), fakeram_256x64
       (2), as empty cells in the GDS
     - D1
   * - requests and fills to banks 4 to 7
     - rejected, as the interface specification's section Bank count says
     - bench runs config, fills and latency
   * - late insertion delay over every register at SS
     - 219.1 to 238.4 ps, mean 229.1 ps, 19.4 ps of skew
     - D1, ``make netlist_checks``, extracted
   * - mean arrival at the 1,018 port registers at SS
     - 210.9 ps, every port register within 7.0 ps of it
     - sign-off on D1
   * - macros ahead of the registers' mean
     - 34.8 ps
     - D1, ``make netlist_checks``, extracted
   * - worst setup, func at SS
     - +40.3 ps, from ``rel_rsp_ready`` into the relocation lane
     - sign-off on D1
   * - worst hold, FF
     - +3.1 ps, on a scan input
     - sign-off on D1
   * - shift setup of ``scan_en`` at SS
     - +1,696.7 ps
     - sign-off on D1
   * - static drop VDD, VSS (estimate)
     - 1.13% (7.9 mV), 1.09% (7.6 mV), at 151.0 mW, of which the macros draw 135.7 mW with their 2 mW added
     - sign-off on D1
   * - scan chains
     - 24 of 645 or 646 flip-flops, each shifted through on the routed netlist
     - D1, ``make netlist_checks``

The bumps follow the same 40 um grid from the die's lower left corner, which the sign-off configuration of
``l2p_b4`` lists. ``make views LEVEL=l2p_b4`` writes the same twelve views into ``build/l2p_b4/views``, named
``l2p_b4.gds``, ``l2p_b4.lef``, ``l2p_b4_func.sdc``, ``l2p_b4_func_SS.lib`` and so on, each model holding the cell
``l2p_b4`` in a library named by mode and corner (``l2p_b4_func_SS``). ``make check_views LEVEL=l2p_b4`` passed all
six checks on D1. Its models have the same arc sets as those of ``l2p``: 1,160 in func with 339 inputs with setup
and hold, and 1,162 in shift with 340. The hand-off SDC of func read alone gave a worst setup slack of 38.4 ps and a
worst hold slack of 17.3 ps at SS.

