R15, l2p from the RTL for NUM_BANKS
===================================

The RTL now takes every width from ``NUM_BANKS``. At eight banks its synthesized netlist equals R14's but for one
thing. ``l2p_rf_count`` chooses its register file by the word count, and a macro chosen by a parameter sits in a
generate block, whose name enters the instance path. The eight count macros moved from ``u_counts.u_macro`` to
``u_counts.g_64_words.u_macro``. Keeping the old path would have meant building the 64x64 file at both sizes, and
synthesis keeps an unread macro, which gave ``l2p_b4`` 26 macros against the planned 22. So ``l2p`` is laid out
again as R15 and signed off in whole.

We ran ``make gds`` from synthesis in a new build folder (25 minutes, 8 threads). With the macro names mapped back,
R15's ``placed.def``, ``final.def`` and ``final.v`` are byte for byte those of R14, so every layout figure of R14
carries over. We ran the flow twice more while the floorplan script gained the derivative's ring, and each time the
eight-bank output came out the same. R14's routed netlist also proves equivalent to the edited RTL (``make
equivalence`` with 42 macros compared at their pins).

Whole sign-off run
------------------

``signoff run -j 4 signoff/l2p.toml --out build/signoff/full --record`` on R15 took 2 hours 5 minutes on signoff
1.6d, beside the derivative's whole run and two DRC draws. It renewed the 15 rows of ``l2p`` in ``runs/signoff.csv``
and left those of ``l2p_b4`` as they were. Every renewed figure equals R14's, and power reads 284.9 mW instead of
284.913 only in its rounding. The mutants were drawn again from the edited RTL and the bench of both sizes. Every
figure through an SRAM or register-file pin is an estimate.

The check lines of the run, in the order they ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 88 s
    PASS  design       14 of 14 items passed, 108 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 159 s
    PASS  placement    4 of 4 items passed, 323 s
    PASS  crossings    4 of 4 items passed, 592 s
    PASS  equiv        6 of 6 items passed, 938 s
    PASS  lvs          7 of 7 items passed, 1587 s
    PASS  coverage     3 of 3 items passed, 1589 s
    PASS  bench        15 of 15 items passed, 1589 s
    PASS  rtl          6 of 6 items passed, 1899 s
    PASS  grid         7 of 7 items passed, 2038 s
    PASS  electrical   13 of 13 items passed, 3058 s
    PASS  parasitics   3 of 3 items passed, 3062 s
    PASS  slack        36 of 36 items passed, 3071 s
    PASS  corners      11 of 11 items passed, 3071 s
    PASS  power        3 of 3 items passed, 3444 s
    PASS  macros       23 of 23 items passed, 4139 s
    PASS  ir           2 of 2 items passed, 4740 s
    PASS  exceptions   3 of 3 items passed, 6048 s
    PASS  constrained  19 of 19 items passed, 6052 s
    PASS  clocks       10 of 10 items passed, 6052 s
    PASS  sdc          20 of 20 items passed, 6054 s
    PASS  routing      6 of 6 items passed, 6171 s
    PASS  gatesim      24 of 24 items passed, 6281 s
    PASS  drc          3 of 3 items passed, 7317 s
    PASS  mutants      2 of 2 items passed, 7504 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths and main items::

    setup/func/SS   0.037036 ns, seg_out_tready to u_update.u_seg_out.out_data[37]$_DFFE_PP_/D
    hold/func/FF    0.002565 ns, u_update.u_upd_xbar.g_map[6].g_entry[2].entry_q[9]$_DFF_P_/QN to
                    u_update.g_count_bank[6].u_count_bank.g_group[2].entry_q[12]$_DFF_P_/SI
    setup/shift/SS  1.618 ns, scan_en to u_update.g_count_bank[4].u_count_bank.g_move[2].entry_q[8]$_DFF_P_/SE
    drop/VDD        1.5789 %, 11.1 mV at u_update.g_count_bank[5].u_count_bank.u_counts.g_64_words.u_macro
    drop/VSS        1.5163 %, 10.6 mV at u_update.g_count_bank[7].u_count_bank.u_counts.g_64_words.u_macro
    mutants all     100 %, 30 of 30 caught (2 set aside)
    mutants control 95 %, 19 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (release 1.1)
     - R15
   * - setup, func at SS
     - +37.0 ps
     - +37.0 ps
   * - hold, FF
     - +2.6 ps
     - +2.6 ps
   * - power at TT on the workload (estimate)
     - 284.9 mW, clock 10.0 mW
     - 284.9 mW, clock 10.0 mW
   * - static drop VDD, VSS (estimate)
     - 1.58%, 1.52%
     - 1.58%, 1.52%
   * - placed cells, cell area
     - 120,702, 20,199.5 um2
     - 120,702, 20,199.5 um2
   * - wire
     - 1.229 m
     - 1.229 m
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - DRC windows judged, violations
     - 125 of 625, 0
     - 125 of 625, 0

The mutant figures differ because the draw comes from the edited RTL and the changed bench. Our own checks on R15
passed as well: ``make check_routed`` (setup +37.1 ps, hold +3.6 ps in the flow), ``make netlist_checks``
(latency 7 to all eight banks, rate 1,930, 24 chains of 1,215 to 1,216) and ``make equivalence`` (EQUIVALENT).

Unchecked
---------

- The hand-off views of R15 were not built again. The release run builds them.
- No release run has been made on R15 yet.
