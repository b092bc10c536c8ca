D1, the first layout of l2p_b4
==============================

D1 is the first layout of the four-bank derivative ``l2p_b4``, from the RTL that takes every width from
``NUM_BANKS``. It ran ``make gds LEVEL=l2p_b4`` in ``build/l2p_b4`` with the settings of R14. Only the floorplan is
the derivative's own. Every figure through an SRAM or register-file pin rests on the kit's typical-only models and
is an estimate.

Synthesis and outline
---------------------

Synthesis at four banks gave 54,756 cells and 22 macros, 4% under the plan's estimate of 57,000, so the estimate
stands (implementation plan, section Units and cell budgets). The outline follows from it at 57% utilization. The
core is 176.58 um square and the die 180.9 um, 32,724.8 um2, which the sign-off configuration now holds as a goal
on ``die_area_um2``.

The eight-bank band depths would have left a center that the cells fill past 100%. The four slices of the south
band therefore stand as one group across it, each pair of a bitmap data file over a count file at an end, and the
two tag stacks face each other across a middle of 67.84 um. That middle carries the clock, reset and scan pins and
is open to placement up to the top of the stacks (floorplan note, section Four-bank derivative).

Overflow at the first global route
----------------------------------

The first global route left 4 gcell edges over capacity, each by one track. They lay at the pin edges of slices 1
and 2, where logic placed in the pocket above the tag stacks reached the data files' pins across the slices on M6.
Both slices face away from that pocket, so nothing there has a short way to its pins. We blocked the pocket, as
``l2p`` does above its own tag stacks. The next run, D1, routed with no overflow. The reports of the first route were
overwritten by D1's, so only its overflow is kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - first route
     - D1
   * - gcell edges over capacity after global route
     - 4
     - 0
   * - router markers
     - not routed in detail
     - 0
   * - setup at SS, flow, extracted
     - not recorded
     - +36.5 ps
   * - hold at FF, flow, extracted
     - not recorded
     - +4.4 ps

Routed figures
--------------

From the flow's final report, ``make check_routed``, ``make netlist_checks``, ``make hold_cells`` and
``make equivalence`` on D1::

    worst slack max 36.5
    worst slack min 4.4
    router violations 0
    PASS utilization: 59.66 % of a 31180 um2 core, limit 65.0 %
    PASS slvt_share: 686 of 61398 cells SLVT (1.12 %), limit 25 %
    PASS scan_balance: shortest 645, longest 646, 0.16 % apart, limit 10 %
    INFO clock at SS (extracted): insertion delay 219.1 to 238.4 ps, mean 229.1 ps, skew 19.4 ps over 15497 registers
    PASS macro_clock_lead: macros 34.8 ps ahead of the registers' mean over 22 macros, plan about 30 ps (20 to 40)
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1721 commits per 1000 cycles (limit 1200), simulations of 2 and 4 s (8 s)
    PASS netlist_scan_shift: 24 chains of 645 to 646 flip-flops, 902 shift cycles in 3 s of simulation (4 s)
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 22

Hold cells by the stage that added them and the class of endpoint they serve:

.. list-table::
   :header-rows: 1

   * - Class
     - clock tree
     - global route
     - ECO
     - all
   * - macro inputs
     - 247
     - 11
     - 0
     - 258
   * - scan inputs
     - 254
     - 48
     - 1
     - 303
   * - flip-flop data inputs
     - 865
     - 76
     - 0
     - 941
   * - other
     - 110
     - 20
     - 0
     - 130
   * - all
     - 1,476
     - 155
     - 1
     - 1,632

Whole sign-off run
------------------

``signoff run -j 4 signoff/l2p_b4.toml -D build=build/l2p_b4 --out build/signoff/l2p_b4 --record`` on D1 took 1 hour
3 minutes on signoff 1.6d, beside the whole run on R15. It wrote the 15 rows of ``l2p_b4`` in ``runs/signoff.csv``.
``make views LEVEL=l2p_b4`` and ``make check_views LEVEL=l2p_b4`` built the twelve views and passed all six
checks. Two further DRC draws, ``--only drc`` with seeds 7 and 8, passed with no violation, each on 73 of the die's
361 windows.

The check lines of the run, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 74 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  crossings    4 of 4 items passed, 491 s
    PASS  coverage     3 of 3 items passed, 1495 s
    PASS  electrical   13 of 13 items passed, 1894 s
    PASS  parasitics   3 of 3 items passed, 1897 s
    PASS  corners      11 of 11 items passed, 1904 s
    PASS  slack        36 of 36 items passed, 1905 s
    PASS  power        3 of 3 items passed, 1951 s
    PASS  routing      6 of 6 items passed, 1995 s
    PASS  macros       19 of 19 items passed, 2187 s
    PASS  bench        15 of 15 items passed, 2286 s
    PASS  ir           2 of 2 items passed, 2331 s
    PASS  rtl          6 of 6 items passed, 2562 s
    PASS  gatesim      24 of 24 items passed, 3138 s
    PASS  exceptions   3 of 3 items passed, 3164 s
    PASS  constrained  19 of 19 items passed, 3166 s
    PASS  clocks       10 of 10 items passed, 3166 s
    PASS  sdc          20 of 20 items passed, 3167 s
    PASS  drc          3 of 3 items passed, 3554 s
    PASS  mutants      2 of 2 items passed, 3790 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2p_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths and main items::

    setup/func/SS   0.04034 ns, rel_rsp_ready to u_l2p.u_rel_lane.queue_read[1]$_DFFE_PP_/D
    hold/func/FF    0.00307 ns, u_l2p.u_update.u_seg_out.g_entry[5].entry_q[41]$_DFF_P_/QN to
                    u_l2p.u_update.u_seg_out.g_entry[1].entry_q[41]$_DFF_P_/SI
    setup/shift/SS  1.6967 ns, scan_en to u_l2p.g_map_bank[0].u_map_bank.g_half[0].b0_old[0]$_DFF_P_/SE
    drop/VDD        1.1314 %, 7.92 mV at u_l2p.u_update.g_count_bank[1].u_count_bank.u_counts.g_128_words.u_macro
    drop/VSS        1.0867 %, 7.61 mV at u_l2p.u_update.g_count_bank[0].u_count_bank.u_counts.g_128_words.u_macro
    power           151 mW on the run test=workload, mode func, corner TT
    port_skew       0.0070388 ns at SS, 0 of 1018 port registers over
    mutants all     93.333 %, 28 of 30 caught (2 others proved equivalent, 2 set aside)
    mutants control 95 %, 19 of 20 caught
    goals           rate 1701 (at least 1200), latency 7 (at most 8), die area 32725 (32720 to 32730)

Three mutants survive. 17 and 21 of the main draw change the count file's write clock and a write-buffer head hit,
and 104 of the control draw leaves X1's pipeline occupancy uncleared by reset. The testbench notes give our reading
that none shows at the ports. Sign-off's proof left them undecided, and we proved nothing further.

Unchecked
---------

- The macro lead at the tree stage swung from 10.7 to 25.9 ps at SS between the two placements. We did not trace
  why. On D1's extracted layout it is 34.8 ps.
- The plan's scaling suggests that one lead could serve both setup and hold into the macros at four banks. We kept
  the 30 ps of ``l2p`` and did not try another.
