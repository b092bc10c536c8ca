Sign-off of R11
===============

We rebuilt R11 from the committed files with ``make gds`` in a fresh ``build/flow``. The flow's figures came out
as before (setup +34.0 ps at SS, hold +7.1 ps at FF, 0 router markers). We then ran
``signoff run -j 4 signoff/l2p.toml --record --out build/signoff/full`` alone on the machine, signoff 1.6d. It took
2 hours 12 minutes and ended in ``SIGNOFF PASS``. The ``--record`` flag wrote ``runs/signoff.csv``, which later
runs' ``record`` check compares against.

Report
------

The check lines of the run, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 104 s
    PASS  design       14 of 14 items passed, 106 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 172 s
    PASS  bench        15 of 15 items passed, 492 s
    PASS  crossings    4 of 4 items passed, 589 s
    PASS  grid         7 of 7 items passed, 667 s
    PASS  equiv        6 of 6 items passed, 1068 s
    PASS  lvs          7 of 7 items passed, 1286 s
    PASS  rtl          6 of 6 items passed, 1631 s
    PASS  coverage     3 of 3 items passed, 1726 s
    PASS  placement    4 of 4 items passed, 2212 s
    PASS  power        3 of 3 items passed, 3105 s
    PASS  ir           2 of 2 items passed, 4025 s
    PASS  electrical   13 of 13 items passed, 4036 s
    PASS  parasitics   3 of 3 items passed, 4043 s
    PASS  slack        36 of 36 items passed, 4057 s
    PASS  corners      11 of 11 items passed, 4057 s
    PASS  macros       23 of 23 items passed, 4111 s
    PASS  gatesim      24 of 24 items passed, 4258 s
    PASS  exceptions   3 of 3 items passed, 6549 s
    PASS  constrained  19 of 19 items passed, 6552 s
    PASS  clocks       10 of 10 items passed, 6553 s
    PASS  sdc          20 of 20 items passed, 6554 s
    PASS  routing      6 of 6 items passed, 7564 s
    PASS  drc          3 of 3 items passed, 7669 s
    PASS  mutants      2 of 2 items passed, 7852 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack from the ``slack`` items, in ps. Every path through an SRAM or register-file pin rests on the kit's
typical-only models, so these are estimates.

=====  ======  =====  ==========  =============================================================================
mode   corner  check  slack (ps)  path
=====  ======  =====  ==========  =============================================================================
func   SS      setup  +34.1       ``rel_req_data[40]`` to ``u_rel_lane.head_data[40]``
func   SS      hold   +22.5       ``u_upd_xbar.g_map[7].g_slot[3].count_high_q[5]`` to a scan input
func   FF      setup  +156.3      ``rel_rsp_ready`` to ``u_rel_lane.queue_read[1]``
func   FF      hold   +6.6        ``g_map_bank[4]`` half 1 write buffer word 4 to its SRAM's ``wd_in[4]``
shift  SS      setup  +563.0      ``scan_en`` to a map bank entry register's ``SE``
shift  FF      hold   +6.6        the same write buffer path as in func
=====  ======  =====  ==========  =============================================================================

Other items::

    port_skew/func/SS/clk | 0.0098346 ns (at most 0.04545), ... mean 0.2895; 0 of 1018 port registers over
    slew/func/TT | 28.803 ps (at most 60), ...; 0 of 29174 pins over
    drop/VDD | 1.5786 % (at most 2), 11.1 mV at u_update.g_count_bank[5].u_count_bank.u_counts.u_macro (162, 16.08)
    drop/VSS | 1.516 % (at most 2), 10.6 mV at u_update.g_count_bank[7].u_count_bank.u_counts.u_macro (224.16, 16.08)
    total | 284.8 mW on the run test=workload, mode func, corner TT
    opens | 0 of 133593 signal nets open
    top_layer | 0 nets above M7

Power is an estimate. The macros account for 261.1 mW of the 284.8 mW, from their typical-only Liberty.

Further DRC draws
-----------------

Since the whole run judged a fifth of the windows, we ran the deck three more times on the same GDS with
``signoff run signoff/l2p.toml --only drc --seed N``. Each draw passed.

====  ========  =========================
seed  windows   unjudged stock markers
====  ========  =========================
2     125       222,540
3     125       218,182
4     125       222,595
====  ========  =========================

Draws can repeat windows, and we did not count how many distinct windows the four draws covered.

What the run did not judge
--------------------------

The run's notes say plainly what it left out. We list them here, since a pass does not cover them.

- drc ran the deck on 125 of the die's 625 windows, and the three further draws above added others. Its
  214,068 markers in 15 rules that stock blocks also break were not judged. Most are via enclosure rules on the grid
  (``V7.M8.AUX.2`` 119,272, ``V4.M5.AUX.2`` 30,671, ``V5.M6.AUX.2`` 20,163).
- antenna is not applicable, since the kit has no antenna rules.
- lvs traced the GDS's metal and vias to the cells' pins. The kit has no LVS deck, so no device was extracted.
  The five macro types have no layout and stand as their LEF pins.
- equiv and rtl compared the netlist with ``scan_en`` at 0 and left the 24 ``scan_out`` ports out. Our scan
  shift simulation through every chain (``make netlist_checks``) covers shift mode.
- mutants set aside mutants 12 and 17 by rule and drew others. Mutants 19 and 28 survive, as before.
- faults has no ``[[fault]]`` entry, and levels has no hardened block to judge.
- glitch power is left out, since activity comes from a run without cell delays.

Our own checks on the same build
--------------------------------

After the run we ran ``make check_routed``, ``make netlist_checks`` and ``make eqcheck`` on the same
``build/flow``. All passed::

    PASS router_drc: 0 markers from the router's checker
    PASS scan_balance: shortest 1215, longest 1216, 0.08 % apart, limit 10 %
    PASS macro_clock_lead: macros 36.8 ps ahead of the registers' mean over 42 macros, plan about 30 ps (20 to 40)
    PASS netlist_scan_shift: 24 chains of 1215 to 1216 flip-flops, 1472 shift cycles in 5 s of simulation (6 s)
    PASS netlist_reset_x: 7 one-bit outputs from an unknown start (7 unknown), reset low for 4 edges, ...
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1930 commits per 1000 cycles ...

The equivalence check of the routed netlist against the RTL ended ``EQUIVALENT``, with ``scan_en`` held at 0
and the 42 macros compared at their pins.
