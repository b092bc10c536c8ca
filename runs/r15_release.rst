Release 1.2 on R15, the eight-bank block
========================================

We cloned commit 6a960f8, which carries the figures of both levels in ``runs/signoff.csv``, into a clean folder
beside the locked limits, with no ``l2p`` build in ``build/``. ``make signoff SIGNOFF_FLAGS=--release`` built the
flow from synthesis to the GDS in 15 minutes on 8 threads, and its ``final.def`` and ``final.v`` came out byte for
byte as those of the record run on R15. It then ran ``signoff run -j 4 signoff/l2p.toml -D build=build/flow --out
build/signoff/full --release`` and our own checks. The sign-off run took 2 hours 5 minutes on signoff 1.6d and ended
in ``SIGNOFF PASS`` with the release bars. ``make views`` and ``make check_views`` ran in the same clone beside it.
Every figure through an SRAM or register-file pin is an estimate.

With the release run of ``l2p_b4`` from the same commit ("Release 1.2 on D1, the four-bank block"), both levels of
release 1.2 are signed off.

Report
------

The check lines of the run, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 101 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 143 s
    PASS  structure    7 of 7 items passed, 160 s
    PASS  placement    4 of 4 items passed, 377 s
    PASS  bench        15 of 15 items passed, 455 s
    PASS  coverage     3 of 3 items passed, 540 s
    PASS  grid         7 of 7 items passed, 591 s
    PASS  crossings    4 of 4 items passed, 592 s
    PASS  equiv        6 of 6 items passed, 619 s
    PASS  lvs          7 of 7 items passed, 1527 s
    PASS  electrical   13 of 13 items passed, 3018 s
    PASS  parasitics   3 of 3 items passed, 3026 s
    PASS  slack        36 of 36 items passed, 3039 s
    PASS  corners      11 of 11 items passed, 3039 s
    PASS  power        3 of 3 items passed, 3178 s
    PASS  rtl          6 of 6 items passed, 3320 s
    PASS  ir           2 of 2 items passed, 4338 s
    PASS  macros       23 of 23 items passed, 5068 s
    PASS  exceptions   3 of 3 items passed, 5484 s
    PASS  constrained  19 of 19 items passed, 5488 s
    PASS  clocks       10 of 10 items passed, 5488 s
    PASS  sdc          20 of 20 items passed, 5489 s
    PASS  gatesim      24 of 24 items passed, 5522 s
    PASS  routing      6 of 6 items passed, 5963 s
    PASS  drc          3 of 3 items passed, 7343 s
    PASS  mutants      2 of 2 items passed, 7490 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 17 figures with the rows of ``l2p`` and each came out equal to the recorded one, for
example::

    setup_slack_ns | 0.037036, recorded as 0.037036 (within 0.0182)
    hold_slack_ns | 0.002565, recorded as 0.002565 (within 0.0182)
    power_mw | 284.9, recorded as 284.9 (within 5.7)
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
    drop/VDD | 1.5789 % (at most 2), 11.1 mV at u_update.g_count_bank[5].u_count_bank.u_counts.g_64_words.u_macro (162, 16.08)
    drop/VSS | 1.5163 % (at most 2), 10.6 mV at u_update.g_count_bank[7].u_count_bank.u_counts.g_64_words.u_macro (224.16, 16.08)
    total | 284.9 mW on the run test=workload, mode func, corner TT
    opens | 0 of 124413 signal nets open
    top_layer | 0 nets above M7
    all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 2 set aside)
    control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The surviving control mutant is 108, which holds bitmap bank 7's ``any_grant`` at 1 in the round-robin pointer's
update. It changes only the order in which map banks reach that bitmap bank, which the specification leaves free.

Before and after
----------------

=============================  ========================  ========================
figure, sign-off               R14, release 1.1          R15, release 1.2
=============================  ========================  ========================
setup, func SS                 +37.0 ps                  +37.0 ps
hold, func FF                  +2.6 ps                   +2.6 ps
setup, shift SS                +1,618.0 ps               +1,618.0 ps
port skew, func SS             12.4 ps                   12.4 ps
static drop VDD / VSS          1.58% / 1.52%             1.58% / 1.52%
power, workload at TT          284.9 mW                  284.9 mW
placed cells                   120,702                   120,702
signal nets, open              0 of 124,413              0 of 124,413
mutants caught, all / control  29 of 30 / 20 of 20       30 of 30 / 19 of 20
verdict                        PASS, release bars        PASS, release bars
=============================  ========================  ========================

The mutants differ because they were drawn again from the edited RTL and the bench of both sizes.

Our own checks and the views
----------------------------

``make signoff`` then ran ``make check_routed``, ``make netlist_checks`` and ``make equivalence`` on the same build.
All passed::

    PASS router_drc: 0 markers from the router's checker
    PASS setup_slack: worst setup slack 37.1 ps at SS
    PASS hold_slack: worst hold slack 3.6 ps at FF
    PASS slvt_share: 1961 of 120702 cells SLVT (1.62 %), limit 25 %
    PASS scan_balance: shortest 1215, longest 1216, 0.08 % apart, limit 10 %
    PASS macro_clock_lead: macros 29.6 ps ahead of the registers' mean over 42 macros, plan about 30 ps (20 to 40)
    PASS netlist_scan_shift: 24 chains of 1215 to 1216 flip-flops, 1472 shift cycles in 5 s of simulation (6 s)
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1930 commits per 1000 cycles ...
    Verdict: EQUIVALENT (exit 0), with scan_en held at 0

The latency table of that run gave 7 cycles, fastest and slowest, for each of the 8 map banks from both lanes, and
the rejected requests of each lane were answered within 7 cycles. ``make views`` built all twelve files, and ``make
check_views`` passed all six checks, both hand-off SDCs and the four models::

    INFO handoff worst setup slack 43.4 ps at SS
    INFO handoff worst hold slack 14.1 ps at SS
    INFO model_arcs: 1160 arc sets, 1 width, 1 period, 1 min clock tree path, 1 max clock tree path, 478 Reg Clk to Q, 339 hold, 339 setup

Each model was written in a session with its corner alone, and the minimum period reads 869.2 ps at SS and
622.8 ps at FF, so the fast models carry the fast delays.

What the run did not judge
--------------------------

- drc ran the deck on 125 of the die's 625 windows and did not judge 207,050 markers in 15 rules that stock blocks
  also break. A further draw, ``signoff run signoff/l2p.toml --only drc --seed 9``, on the GDS of the R15 record
  build, whose DEF equals the release build's, passed with 0 violations on another 125 windows in 48 minutes. The
  draws with seeds 7 and 8 were made on R14's GDS (record of R14).
- antenna is not applicable, since the kit has no antenna rules. lvs traced metal and vias to the cells' pins, and
  the five macro types are empty cells.
- equiv and rtl compared with ``scan_en`` at 0. Shift mode rests on our scan shift simulation.
- 2 mutants of the main draw were set aside by rule and redrawn, and control mutant 108 survives.
- The cells' power, 23.8 mW, still misses release 1.1's target of 22.2 mW (record of R14).
- The run's ``report.json`` is lost. After the run, a dry run ``make -n signoff`` in the clone started a second
  sign-off, since the recipe at 6a960f8 calls our checks through ``$(MAKE)`` (changed in d098421). We stopped it by
  its process id after 30 minutes, but it had emptied ``build/signoff/full``. The lines above come from the release
  run's console log and from ``report.json``, read before the dry run. The flow's output and the views were not
  touched.
