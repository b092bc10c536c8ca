Layout runs
===========

Each run went from synthesis at full size, in one build folder under ``build/``. Up to R6 the runs ended at
detailed placement, with setup and hold at SS and ideal clocks. From R7 on the clock tree is built, setup is at SS
and hold at FF, and from R8 on the figures are the flow's own after extraction. All carry 5% derates and 27 ps of
setup uncertainty. Every figure that passes through an SRAM or register-file pin rests on the kit's typical-only
models, so those figures are estimates.

======  ==========================  ===============  =========  ==========  ========  =========================  ========  ============
run     netlist                     stage reached    WNS (ps)   TNS (ps)    hold      overflow                   DRC       area (um2)
======  ==========================  ===============  =========  ==========  ========  =========================  ========  ============
R1      stand-in, 82,135 cells      detailed place   -90.6      -90.6       -8.5      placement 0.098            not run   not recorded
R2      RTL, stand-in map bank      detailed place   -48.3      -214.7      12.1      placement 0.100            not run   32,289
R3      RTL, 100,408 cells          detailed place   +36.9      0.0         14.3      placement 0.099            not run   not recorded
R4      RTL, 100,600 cells          detailed place   -40.8      -416.9      12.0      placement 0.099            not run   not recorded
R5      RTL, 100,523 cells          detailed place   +47.9      0.0         11.8      placement 0.099, route 0   not run   32,988
R6      RTL, 107,388 cells          detailed place   +32.0      0.0         12.1      not recorded               not run   not recorded
R7      R6                          clock tree       +20.9      0.0         +5.7      not routed                 not run   35,171
R8      R6                          GDS              +27.4      0.0         +6.5      route 0                    8         35,629
R9      R6                          GDS              +35.4      0.0         +5.0      route 0                    0         35,461
R10     R6                          GDS              +28.6      0.0         +6.6      route 0                    0         35,713
R11     R6                          GDS              +34.0      0.0         +7.1      route 0                    0         35,604
R12     R6                          GDS              +25.4      0.0         +7.4      route 0                    0         35,638
R13     R6                          GDS              +30.0      0.0         +3.5      route 0                    0         34,855
R14     R6                          GDS              +37.1      0.0         +3.6      route 0                    0         34,731
R15     RTL for NUM_BANKS           GDS              +37.1      0.0         +3.6      route 0                    0         34,731
D1      l2p_b4, 54,756 cells        GDS              +36.5      0.0         +4.4      route 0                    0         18,602
R16     R15 with spare cells        GDS              +37.5      0.0         +3.5      route 0                    0         34,244
R17     R16 with MAP_ERRORS         metal route      -305.9     not run     +3.3      changed nets only          0         34,244
R18     RTL 88f5c0e, 107,735 cells  GDS              +37.4      0.0         +3.6      route 0                    0         34,225
D2      l2p_b4, 54,968 cells        GDS              +36.6      0.0         +3.1      route 0                    0         18,226
R19     RTL 440922b, 107,495 cells  GDS              +36.1      0.0         +3.1      route 0                    0         34,235
D3      l2p_b4, 54,686 cells        GDS              +56.5      0.0         +3.5      route 0                    0         18,244
======  ==========================  ===============  =========  ==========  ========  =========================  ========  ============

Overflow is the global placer's final density overflow up to R6, and from R8 the global router's gcell edges
over capacity. DRC is the router's marker count. For R5 a trial global route, outside the flow, ended with no
overflow. Area is the cell, tap and macro area after placement (58% of the core in R5).

R15 is R14 laid out again from the RTL that takes its widths from ``NUM_BANKS``, whose eight-bank netlist differs
from R6's only in the names of the eight count macros. D1 is the first layout of the four-bank derivative
``l2p_b4``, from its own synthesis, and its area counts the derivative's smaller core. R16 is R15's global
placement with 86 islands of spare cells added, 1,290 cells. R17 is R16's routed database with the MAP_ERRORS
change on its spares, routed on the changed nets alone. Its WNS is the worst path through a changed net, and its
hold the whole design's at FF. R18 and D2 lay both levels out again from the RTL whose BUCKET_SHIFT refusal counts
the count banks' pending bucket changes, on the frozen outlines. R19 and D3 do the same from the RTL whose count
banks leave loads and deltas of zero out of those changes.

R1 to R6 are recorded below. R7 to R17 and D1 each have a record of their own in this folder, under the run's name,
R18 and D2 share one, as do R19 and D3, and R12's record holds its trials, the failed ones too. The whole sign-off
runs on R11, R12, R14, R15, R16, R18, R19, D1, D2 and D3, and the release runs on R12, R14, R15 and D1, each have
their own record with the report's lines. ``runs/signoff.csv`` holds the main figures that the ``record`` check of
later runs compares against, one set for each level under its name. The whole runs with ``--record`` on R19 and on D3 wrote the rows of
``l2p`` and of ``l2p_b4``, and each run renews only its own level's rows.

R1, flow bring-up and the power grid
------------------------------------

The RTL did not yet elaborate, so we brought the stage scripts up on a stand-in netlist under ``build/``. It had
the RTL's real macro wrappers and hierarchy names and a register pipeline sized to the planned 13,900 um2. None
of its timing says anything about the design. It decided four settings of the grid.

- M6 and M8 both run horizontally, so pdngen found almost no crossings between them and placed 8 vias a rail
  (``PDN-0195`` then removed 1,326 more). M7 straps of 0.544 um now join M6 to the mesh.
- The macro grid's 2 um halo stripped the vias from the top three M4 supply pins of each lower macro in a stack
  (``PSM-9101``: 32 macro pins with metal that no via joins). The macro grid now has no halo.
- The worst drop sat at the ends of rows beside macros, past the last M5 strap. ``pdngen -feed_rail_ends``
  took it from 9.9% to 4.2%, and M5 straps at 2.7 um instead of 5.4 um, with M7 at 10.8 um, to 3.3%. That
  netlist drew 352 mW at the timer's default activity, which the design does not.
- The floorplan check was first seen to fail here: a west-column macro turned to R0 in place and one channel
  blockage removed gave ``FAIL keepout_blockages`` and ``FAIL macro_pins_face``.

R2, the RTL with a stand-in map bank
------------------------------------

Every unit but the map bank was the RTL's own; a small stand-in with the bank's ports and both macros took its
place under ``build/``. The netlist had 97,166 cells, of which the stand-in held 13,114.

The only failing class ran from the bucket shift register to the move logic of the farthest count bank::

    u_cfg.bucket_shift[3]$_DFF_P_ -> u_update.g_count_bank[7].u_count_bank.move_count[1]$_DFF_P_/D   -48.3
    distance 86 um, wire 386 um (detour 4.5), 15 gates, 7 buffers

One register fans out to all eight count banks. The static drop was 1.85% on VDD, 1.30% in the south band.
The equivalence check ran past 12 minutes while it had to match the reference's x values exactly; the
reference holds an x wherever the RTL reads past the end of a three-entry queue. The check now takes such
values as free and names them in its log, and then proved the netlist in 54 s.

R3, first full synthesis and the bank count
-------------------------------------------

This is the first netlist of the whole RTL. Cells by unit, from ``unit_cells.rpt``, against the plan:

=================================  ========  ========
unit                               planned   measured
=================================  ========  ========
request lanes (two)                5,000     1,789
request crossbar                   5,000     1,292
map banks (eight)                  26,000    20,615
response crossbar                  3,000     3,002
update crossbar                    18,000    22,808
bitmap banks (eight)               10,000    19,615
count banks (eight)                8,000     21,878
victim unit                        2,000     1,762
segment streams in and out         4,000     4,823
configuration and reset            1,000     55
top and update path glue           none      2,769
total, with the 42 macros          82,000    100,408
=================================  ========  ========

The total is 22% over the plan. Bitmap and count banks take 2.0 and 2.7 times their share, the lanes and the
request crossbar far less. NUM_BANKS stays at 8. The count is within 1.5 times the specification's planned size, sign-off
fits about 110,000 synthesized cells on this machine, and at 4 banks the plan expects about 1.79 commits per
cycle, under the specification's goal of 1,800 per thousand cycles. The core came out at 237.7 um a side, against 223 um in the plan, and the
north and south bands fit with windows of 36 um (north, twice) and 38 um (south).

Placed, the design met setup by 36.9 ps. The worst paths were count-bank read-modify-writes from a register
file's read data to its own write data. SLVT was 5.5% of cells after synthesis and 8.0% after placement. The
static drop was 1.33% on VDD and 1.29% on VSS, the highest in the south band, within its 1.5% budget.

R4, an RTL update, and R5, a second setup repair
------------------------------------------------

After an RTL update (100,600 cells), one count bank's read-modify-write failed by 40.8 ps::

    u_update.g_count_bank[6].u_count_bank.u_counts.u_macro/rdata_out[11]
      -> .../u_counts.u_macro/wdata_in[25]      arrival 872.8, required 832.0, slack -40.8
    macro read 239.8 ps, 14 gates, 212 ps of wire over 326 um for 9 um between the pins (detour 38)

The count register file sits at the bottom of its slice, below the data register file, so its read data climbs
about 35 um out of the 6 um channel to the logic and comes back. Legalisation and the annealing undid part of
the repair. On R4's stitched database, with the same RTL:

=========================================================  =========  ==========
detailed placement                                         WNS (ps)   TNS (ps)
=========================================================  =========  ==========
one setup repair, then legalisation and annealing          -40.8      -416.9
set_effort high                                            -40.8      -416.9
repair aiming 30 ps past zero                              -22.4      -185.3
annealing at effort 2                                      -23.4      -177.8
repair aiming 50 ps past zero, annealing at effort 2,      +39.8      0.0
a second repair after legalisation
=========================================================  =========  ==========

The flow now takes the last row. R5 is that flow on the RTL as it stood later (100,523 cells). It meets setup
by 47.9 ps, with hold at 11.8 ps and SLVT at 10.0% of cells. The nearest paths are the update crossbar's count
grant credits to the map-side queue counters and the count banks' forwarding registers.

- Early static drop, with the timer's power at TT and default activity (261 mW, with 2 mW a macro in place of the models' 178 mW): VDD 1.46%,
  VSS 1.68% at worst; in the south band VDD 1.26%, VSS 1.21%.
- Floorplan check: ``CHECK PASS`` on 24 chains of 1,172 or 1,173 flip-flops; a copy with a west-column macro
  turned to R0 and one channel blockage removed gave ``CHECK FAIL: 2 checks failed``, and make stopped.
- Equivalence with the RTL: proved, 40 s, with 17 x values of the RTL taken as free.
- ``signoff run --early``: lock, placement (taps), constrained and exceptions pass. sdc fails, because no
  ``[[timing.port]]`` covers ``clk``, ``rst_n`` and the scan ports in the functional mode, or any port in the
  shift mode.
- A trial global route, outside the flow, had no overflow and met setup by 11.1 ps. Its tightest spot, at 122%
  of what detailed routing can fill, lies in the pin channel of the third and fourth slices (x 93.5 um,
  y 21.7 um); 3.2% of the die is above 100%.

Runtimes on 8 threads for R5: synthesis 15 s, floorplan 1.5 s, scan swap 0.5 s, grid 0.8 s, global
placement 1.7 s, stitching 0.5 s, detailed placement with repair 42 s, early drop 2.3 s, the equivalence check 40 s and the
early sign-off run 3 min 12 s.

Not run
-------

Clock tree, routing, hold at FF, the shift mode's timing and the shift simulation through the chains are later
stages. The drop uses the timer's default activity, not the workload's.

R6, the RTL that passes the bench
---------------------------------

The front and the update path were changed until every bench run passed: port inputs are read only inside
registers, count slots hold two operations, and each map bank shares one spare bitmap place. The update crossbar
grew from 22,808 to about 27,800 cells and the whole netlist to 107,388. The outline followed the synthesized area
at 57% to a core of 241.11 um square.

- Placed setup at SS is +32.0 ps and hold +12.1 ps, ideal clocks (``place_detail_slack.rpt``).
- The early static drop is 1.48% on VDD and 1.34% on VSS, 1.25% in the south band (estimate, default activity).
- SLVT is 9.5% of the placed cells (10,813 of 113,808 in the floorplan check's log), which passed.

Not run on R6: clock tree, routing, hold at FF, shift-mode timing and any netlist simulation.
