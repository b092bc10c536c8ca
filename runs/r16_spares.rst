R16, l2p with spare cells
=========================

R16 is ``l2p`` laid out again with spare cells for later changes in metal alone. Synthesis, outline, ring, pins,
grid, clock entry and every stage setting are R15's, and the stages up to global placement rerun byte for byte.
The spares stage then adds 86 islands of 15 cells, 1,290 cells in all, before the chains are stitched. The whole
sign-off run with ``--record`` on R16 ended in ``SIGNOFF PASS``, and our own checks passed on the same build.
Every figure through an SRAM or register-file pin rests on the kit's typical-only models and is an estimate.

Islands
-------

The floorplan note gives an island's cells and the picture of the islands by region. Each island holds two each
of NAND2, NOR2 and inverters, one each of AO22, OA22, XOR2, BUFx2, BUFx4 and an HB4 delay cell, two SDFH scan
flip-flops and a TIELO that ties the island's 25 gate and data inputs. Gates, ties and tie nets are dont_touch.
The flip-flops are not, since the tree builder stops on a dont_touch sink. They hang on ``clk`` and join the chains
at stitching.

A region's cells are cut into as many parts of equal count as it has islands, and each island stands at the cell
nearest a part's mean, on the nearest free pair of rows at least 6 um, a pin channel, from macros and blockages.

.. list-table::
   :header-rows: 1

   * - Region
     - Found by
     - Cells
     - Islands
   * - center
     - ``u_req_xbar``, ``u_rsp_xbar``, ``u_cfg``
     - 4,152
     - 52
   * - lanes
     - ``u_host_lane``, ``u_rel_lane``
     - 2,245
     - 8
   * - south
     - ``u_update.g_bitmap_bank*`` and ``u_update.g_count_bank*`` in the lower half of the core
     - 38,785
     - 16
   * - seg_in, seg_out
     - ``u_update.u_seg_in``, ``u_update.u_seg_out``
     - 817, 4,582
     - 3 each
   * - host, rel
     - flip-flops behind the host and relocation ports
     - 241 each
     - 2 each

A first layout put the lanes in the center region with 44 islands there and 24 in the south. Its spare islands
followed the lanes' pin registers to the die's edges, and the change's patch, sized on R15's netlist before R16,
found only a few islands near X1's decode and drain logic. R16 gives X1, X2 and the configuration the center's 52
islands and the lanes 8 of their own. On R15's netlist the patch is 100 spare gates, at most 35 of one kind, so the
center holds at least twice the patch of every kind (104 NAND2, NOR2 and inverters, 52 of each other gate).

Before and after
----------------

R15's figures are those of its release run and its record, R16's of the whole run with ``--record`` and of
``make netlist_checks`` and ``make hold_cells`` on the same build. Flow figures are the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - cells, without taps and fillers
     - 120,702
     - 121,864
   * - cell area
     - 20,199.5 um2
     - 20,337.9 um2
   * - routed utilization, cells, taps and macros
     - 59.74%
     - 59.98%
   * - wire
     - 1.229 m
     - 1.230 m
   * - flow setup, hold (final)
     - +37.1, +3.6 ps
     - +37.5, +3.5 ps
   * - sign-off setup, func at SS
     - +37.0 ps
     - +37.4 ps
   * - sign-off hold, func at FF
     - +2.6 ps
     - +2.4 ps
   * - sign-off hold, func at SS
     - +14.0 ps
     - +17.1 ps
   * - sign-off setup, shift at SS
     - +1,618.0 ps
     - +1,582.3 ps
   * - hold cells
     - 2,892
     - 2,815
   * - hold cells at macro inputs
     - 635
     - 900
   * - SLVT cells
     - 1,961
     - 3,054
   * - scan chains
     - 24 of 1,215 to 1,216
     - 24 of 1,222 to 1,223, 29,346 flip-flops
   * - clock insertion at SS, mean and skew
     - 271.7, 29.2 ps
     - 257.2, 26.9 ps
   * - macro lead at SS
     - 29.6 ps
     - 23.1 ps
   * - static drop, VDD and VSS
     - 1.5789%, 1.5163%
     - 1.5789%, 1.5163%
   * - power at TT on the workload
     - 284.9 mW
     - 285.2 mW

The worst paths of the sign-off run::

    setup/func/SS   0.037412 ns, u_update.g_count_bank[7].u_count_bank.u_counts.g_64_words.u_macro/rdata_out[0] to u_co...
    hold/func/FF    0.002377 ns, g_map_bank[1].u_map_bank.g_half[0].g_buffer[1].word[26]$_DFF_P_/QN to ...u_sram.u_macro/wd_i...
    drop/VDD        1.5789 % (at most 2), 11.1 mV at u_update.g_count_bank[5].u_count_bank.u_counts.g_64_words.u_macro
    SIGNOFF PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop sits under the south band's macros, which the islands do not reach, so it is R15's to the last digit.
Mutants were drawn again, 30 of 30 and 19 of 20 in control, with control survivor 108 as in R15. The DRC deck ran
on 125 of the die's 625 windows with no violation. ``runs/signoff.csv`` now holds R16's figures for ``l2p``.

Our own checks
--------------

``make check`` finds the 86 islands with their cells and their wiring, and rejects the placed database of
``tests/cases/spare_flop_unclocked.tcl``, whose first spare flip-flop has an open clock pin. ``make
check_routed``, ``make netlist_checks`` and ``make equivalence`` passed on the sign-off build::

    PASS scan_chains: 24 chains of 24, 29346 scan flip-flops, 0 on no chain
    PASS netlist_scan_shift: 24 chains of 1222 to 1223 flip-flops, 1479 shift cycles in 3 s of simulation (4 s)
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1930 commits per 1000 cycles ...
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ... scan_en=0

The equivalence check takes the spare flip-flops as free registers, which nothing reads in the functional mode.

The four-bank derivative
------------------------

``l2p_b4`` names no spare region, so its stitching still reads ``global.odb``, and every stage's input sum leaves
the settings' spare section out. In a copy of D1's build folder we removed every result from ``stitched.odb`` on
and ran ``make gds LEVEL=l2p_b4`` with the settings of R16 (7 min 54 s). ``stitched.odb``, ``placed.odb``,
``final.def`` and ``final.v`` came out byte for byte as D1's (``cmp``), and ``make check LEVEL=l2p_b4`` passes
with 0 islands of 0 planned.

Unchecked
---------

- Hand-off views of R16 were not built, since release 1.3 hands off R17.
- The macros' power and the drop under them are estimates, as in R15.
