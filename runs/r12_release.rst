Sign-off and release of R12
===========================

We cloned commit 64aa4c5 into a clean folder and ran ``make signoff`` there, first with ``--release --record``,
which sign-off refused::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That call had already built the flow from synthesis to the GDS in the clone (at 28a4cee, with the same flow inputs)
and run our own checks, which passed. ``signoff run --only placement,routing,slack,power --record`` then renewed
``runs/signoff.csv`` (commit 64aa4c5). After ``git pull`` to 64aa4c5, ``make signoff SIGNOFF_FLAGS=--release``
found every stage up to date by its input sums and ran ``signoff run -j 4 signoff/l2p.toml --out build/signoff/full
--release`` alone, with ``make views`` beside it. The run took 2 hours 9 minutes on signoff 1.6d and ended in
``SIGNOFF PASS`` with the release bars. Every figure through an SRAM or register-file pin is an estimate.

Report
------

The check lines of the run, in the order they ended::

    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 98 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 175 s
    PASS  structure    7 of 7 items passed, 176 s
    PASS  placement    4 of 4 items passed, 353 s
    PASS  crossings    4 of 4 items passed, 546 s
    PASS  grid         7 of 7 items passed, 1009 s
    PASS  lvs          7 of 7 items passed, 1247 s
    PASS  equiv        6 of 6 items passed, 1637 s
    PASS  bench        15 of 15 items passed, 1719 s
    PASS  rtl          6 of 6 items passed, 2683 s
    PASS  coverage     3 of 3 items passed, 2808 s
    PASS  electrical   13 of 13 items passed, 2988 s
    PASS  parasitics   3 of 3 items passed, 3000 s
    PASS  slack        36 of 36 items passed, 3010 s
    PASS  corners      11 of 11 items passed, 3010 s
    PASS  power        3 of 3 items passed, 3585 s
    PASS  macros       23 of 23 items passed, 3786 s
    PASS  exceptions   3 of 3 items passed, 5675 s
    PASS  clocks       10 of 10 items passed, 5679 s
    PASS  constrained  19 of 19 items passed, 5680 s
    PASS  sdc          20 of 20 items passed, 5680 s
    PASS  gatesim      24 of 24 items passed, 5690 s
    PASS  ir           2 of 2 items passed, 6049 s
    PASS  routing      6 of 6 items passed, 6806 s
    PASS  drc          3 of 3 items passed, 7614 s
    PASS  mutants      2 of 2 items passed, 7733 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2p: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked files beside it, so lock was not applicable there. In the project folder,
``signoff run --only lock`` passed 2 of 2 items.

Worst paths::

    setup/func/SS   | 0.031686 ns (at least 0), rel_rsp_ready to u_rel_lane.rsp_data[17]$_DFFE_PP_/D
    hold/func/FF    | 0.007183 ns (at least 0), u_update.u_seg_out.g_entry[4].entry_q[23]$_DFF_P_/QN to
                      u_update.u_seg_out.g_entry[7].entry_q[23]$_DFF_P_/SI
    hold/func/SS    | 0.024998 ns (at least 0), ...line_valid_bits[6]$_DFFE_PP_/QN to ...line_dirty_bits[22]$_DFFE_PP_/SI
    setup/shift/SS  | 1.6147 ns (at least 0), scan_en to u_update.u_upd_xbar.g_map[4].g_entry[7].entry_q[46]$_DFF_P_/SE
    hold/shift/FF   | 0.007183 ns (at least 0), the same path as hold/func/FF

Other items::

    port_skew/func/SS/clk | 0.0078213 ns (at most 0.04545), ... mean 0.3107; 0 of 1016 port registers over
    slew/func/TT | 23.709 ps (at most 60), ...; 0 of 29174 pins over
    drop/VDD | 1.5789 % (at most 2), 11.1 mV at u_update.g_count_bank[5].u_count_bank.u_counts.u_macro (162, 16.08)
    drop/VSS | 1.5166 % (at most 2), 10.6 mV at u_update.g_count_bank[7].u_count_bank.u_counts.u_macro (224.16, 16.08)
    total | 285.8 mW on the run test=workload, mode func, corner TT
    opens | 0 of 131664 signal nets open
    top_layer | 0 nets above M7
    all | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
    die_area_um2/min | 60236 (at least 60230)
    die_area_um2/max | 60236 (at most 60240)

The macros draw 261.1 mW of the 285.8 mW, from their typical-only Liberty.

Before and after
----------------

=============================  ========================  ========================
figure, sign-off               R11                       R12
=============================  ========================  ========================
setup, func SS                 +34.1 ps                  +31.7 ps
hold, func FF                  +6.6 ps                   +7.2 ps
setup, shift SS                +563.0 ps                 +1,614.7 ps
port skew, func SS             9.8 ps                    7.8 ps
clock slew, TT                 28.8 ps                   23.7 ps
static drop VDD / VSS          1.58% / 1.52%             1.58% / 1.52%
power, workload at TT          284.8 mW                  285.8 mW
signal nets, open              0 of 133,593              0 of 131,664
wire length                    1.156 m                   1.242 m
mutants caught                 28 of 30                  29 of 30
verdict                        PASS                      PASS, release bars
=============================  ========================  ========================

Our own checks and the views
----------------------------

``make signoff`` then ran ``make check_routed``, ``make netlist_checks`` and ``make equivalence`` on the same build.
All passed::

    PASS router_drc: 0 markers from the router's checker
    PASS macro_clock_lead: macros 26.0 ps ahead of the registers' mean over 42 macros, plan about 30 ps (20 to 40)
    PASS netlist_scan_shift: 24 chains of 1215 to 1216 flip-flops, 1472 shift cycles in 5 s of simulation (6 s)
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1930 commits per 1000 cycles ...
    Verdict: EQUIVALENT (exit 0), with scan_en held at 0 and the 42 macros compared at their pins

The latency table of that run gave 7 cycles, fastest and slowest, for each of the 8 map banks from both lanes.
``make views`` and ``make check_views`` built all ten views in the clone, and both hand-off SDCs read alone in
OpenSTA (worst setup +27.8 ps at SS in func).

What the run did not judge
--------------------------

- drc ran the deck on 125 of the die's 625 windows and did not judge 210,118 markers in 15 rules that stock blocks
  also break. No further draws were run on R12.
- antenna is not applicable, since the kit has no antenna rules. lvs traced metal and vias to the cells' pins,
  and the five macro types are empty cells.
- equiv and rtl compared with ``scan_en`` at 0. Shift mode rests on our scan shift simulation.
- mutant 19 survives, and 2 mutants were set aside by rule.
- record compared against figures of which seven stand from R11's whole run, as the run table says.
