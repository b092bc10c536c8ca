Release 1.1 on R14
==================

We cloned commit 78698fe, which carries R14's figures in ``runs/signoff.csv``, into a clean folder beside the
locked limits, with ``build/`` empty. ``make gds`` built the flow from synthesis in 16 minutes, and its
``final.def`` and ``final.v`` came out byte for byte as those of the record run. ``make signoff
SIGNOFF_FLAGS=--release`` then ran ``signoff run -j 4 signoff/l2p.toml --out build/signoff/full --release`` and our
own checks, with ``make views`` and ``make check_views`` beside it. The sign-off run took 2 hours 0 minutes on
signoff 1.6d, beside two DRC draws and a CI run, and ended in ``SIGNOFF PASS`` with the release bars. Every figure
through an SRAM or register-file pin is an estimate.

Report
------

The check lines of the run, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 96 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 116 s
    PASS  structure    7 of 7 items passed, 164 s
    PASS  placement    4 of 4 items passed, 365 s
    PASS  crossings    4 of 4 items passed, 676 s
    PASS  lvs          7 of 7 items passed, 1114 s
    PASS  grid         7 of 7 items passed, 1215 s
    PASS  coverage     3 of 3 items passed, 1320 s
    PASS  equiv        6 of 6 items passed, 1422 s
    PASS  bench        15 of 15 items passed, 2030 s
    PASS  rtl          6 of 6 items passed, 2220 s
    PASS  electrical   13 of 13 items passed, 2551 s
    PASS  parasitics   3 of 3 items passed, 2562 s
    PASS  slack        36 of 36 items passed, 2576 s
    PASS  corners      11 of 11 items passed, 2576 s
    PASS  power        3 of 3 items passed, 2838 s
    PASS  ir           2 of 2 items passed, 4071 s
    PASS  macros       23 of 23 items passed, 4187 s
    PASS  gatesim      24 of 24 items passed, 5144 s
    PASS  exceptions   3 of 3 items passed, 5238 s
    PASS  constrained  19 of 19 items passed, 5243 s
    PASS  clocks       10 of 10 items passed, 5243 s
    PASS  sdc          20 of 20 items passed, 5244 s
    PASS  routing      6 of 6 items passed, 5557 s
    PASS  drc          3 of 3 items passed, 7187 s
    PASS  mutants      2 of 2 items passed, 7206 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure came out equal to the record run's, for example::

    setup_slack_ns | 0.037036, recorded as 0.037036 (within 0.0182)
    hold_slack_ns | 0.002565, recorded as 0.002565 (within 0.0182)
    power_mw | 284.91, recorded as 284.91 (within 5.7)
    cell_area_um2 | 20200, recorded as 20200 (within 404)

Worst paths::

    setup/func/SS   | 0.037036 ns (at least 0), seg_out_tready to u_update.u_seg_out.out_data[37]$_DFFE_PP_/D
    hold/func/FF    | 0.002565 ns (at least 0), u_update.u_upd_xbar.g_map[6].g_entry[2].entry_q[9]$_DFF_P_/QN to
                      u_update.g_count_bank[6].u_count_bank.g_group[2].entry_q[12]$_DFF_P_/SI
    hold/func/SS    | 0.013965 ns (at least 0), u_update.u_upd_xbar.g_bitmap_grant[3].address_q[13]$_DFF_P_/QN to
                      u_update.u_upd_xbar.g_map[3].g_slot[1].bitmap_q[21]$_DFF_P_/SI
    setup/shift/SS  | 1.618 ns (at least 0), scan_en to u_update.g_count_bank[4].u_count_bank.g_move[2].entry_q[8]$_DFF_P_/SE
    hold/shift/FF   | 0.002565 ns (at least 0), the same path as hold/func/FF

Other items::

    port_skew/func/SS/clk | 0.012352 ns (at most 0.04545), ... mean 0.2513; 0 of 1019 port registers over
    slew/func/TT | 32.698 ps (at most 60), u_req_xbar.drain_kind[1]$_DFF_P_/CLK; 0 of 29174 pins over
    drop/VDD | 1.5789 % (at most 2), 11.1 mV at u_update.g_count_bank[5].u_count_bank.u_counts.u_macro (162, 16.08)
    drop/VSS | 1.5166 % (at most 2), 10.6 mV at u_update.g_count_bank[7].u_count_bank.u_counts.u_macro (224.16, 16.08)
    total | 284.9 mW on the run test=workload, mode func, corner TT
    opens | 0 of 124413 signal nets open
    top_layer | 0 nets above M7
    all | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)

The macros draw 261.1 mW of the 284.9 mW, from their typical-only Liberty, and the clock 10.0 mW.

Before and after
----------------

=============================  ========================  ========================
figure, sign-off               R12, release 1.0          R14, release 1.1
=============================  ========================  ========================
setup, func SS                 +31.7 ps                  +37.0 ps
hold, func FF                  +7.2 ps                   +2.6 ps
setup, shift SS                +1,614.7 ps               +1,618.0 ps
port skew, func SS             7.8 ps                    12.4 ps
clock slew, TT                 23.7 ps                   32.7 ps
static drop VDD / VSS          1.58% / 1.52%             1.58% / 1.52%
power, workload at TT          285.8 mW                  284.9 mW
placed cells                   127,955                   120,702
signal nets, open              0 of 131,664              0 of 124,413
wire length                    1.242 m                   1.229 m
mutants caught                 29 of 30                  29 of 30
verdict                        PASS, release bars        PASS, release bars
=============================  ========================  ========================

Our own checks and the views
----------------------------

``make signoff`` then ran ``make check_routed``, ``make netlist_checks`` and ``make equivalence`` on the same build.
All passed::

    PASS router_drc: 0 markers from the router's checker
    PASS setup_slack: worst setup slack 37.1 ps at SS
    PASS hold_slack: worst hold slack 3.6 ps at FF
    PASS macro_clock_lead: macros 29.6 ps ahead of the registers' mean over 42 macros, plan about 30 ps (20 to 40)
    PASS netlist_scan_shift: 24 chains of 1215 to 1216 flip-flops, 1472 shift cycles in 5 s of simulation (6 s)
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1930 commits per 1000 cycles ...
    Verdict: EQUIVALENT (exit 0), with scan_en held at 0

The latency table of that run gave 7 cycles, fastest and slowest, for each of the 8 map banks from both lanes.
``make views`` built all twelve files in the clone, and ``make check_views`` passed all six checks, both hand-off
SDCs and the four models::

    INFO handoff worst setup slack 43.4 ps at SS
    INFO handoff worst hold slack 14.1 ps at SS
    INFO model_arcs: 1160 arc sets, 1 width, 1 period, 1 min clock tree path, 1 max clock tree path, 478 Reg Clk to Q, 339 hold, 339 setup

What the run did not judge
--------------------------

- drc ran the deck on 125 of the die's 625 windows and did not judge 207,050 markers in 15 rules that stock blocks
  also break. The draws with seeds 7 and 8 on the same GDS are in the record of R14.
- antenna is not applicable, since the kit has no antenna rules. lvs traced metal and vias to the cells' pins,
  and the five macro types are empty cells.
- equiv and rtl compared with ``scan_en`` at 0. Shift mode rests on our scan shift simulation.
- mutant 19 survives, and 2 mutants were set aside by rule.
- The cells' power, 23.8 mW, misses release 1.1's target of 22.2 mW (record of R14).
