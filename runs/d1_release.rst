Release 1.2 on D1, the four-bank block
======================================

We cloned commit 6a960f8, which carries the figures of both levels in ``runs/signoff.csv``, into a clean folder
beside the locked limits, with ``build/`` empty. ``make signoff LEVEL=l2p_b4 SIGNOFF_FLAGS=--release`` built the
derivative's flow from synthesis to the GDS, whose ``final.def`` and ``final.v`` came out byte for byte as those of
the record run on D1. It then ran ``signoff run -j 4 signoff/l2p_b4.toml -D build=build/l2p_b4 --out
build/signoff/l2p_b4 --release`` and our own checks, all in 1 hour 5 minutes on signoff 1.6d, beside a clean-clone
CI run. ``make views LEVEL=l2p_b4`` and ``make check_views LEVEL=l2p_b4`` followed in the same clone. Every figure
through an SRAM or register-file pin is an estimate.

The release run of ``l2p`` from the same commit is recorded in "Release 1.2 on R15, the eight-bank block".

Report
------

The check lines of the run, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  crossings    4 of 4 items passed, 256 s
    PASS  grid         7 of 7 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 927 s
    PASS  parasitics   3 of 3 items passed, 1418 s
    PASS  electrical   13 of 13 items passed, 1418 s
    PASS  slack        36 of 36 items passed, 1423 s
    PASS  corners      11 of 11 items passed, 1423 s
    PASS  rtl          6 of 6 items passed, 1514 s
    PASS  coverage     3 of 3 items passed, 1521 s
    PASS  bench        15 of 15 items passed, 1654 s
    PASS  routing      6 of 6 items passed, 1983 s
    PASS  macros       19 of 19 items passed, 2352 s
    PASS  exceptions   3 of 3 items passed, 2367 s
    PASS  constrained  19 of 19 items passed, 2369 s
    PASS  clocks       10 of 10 items passed, 2369 s
    PASS  sdc          20 of 20 items passed, 2370 s
    PASS  power        3 of 3 items passed, 2732 s
    PASS  gatesim      24 of 24 items passed, 2732 s
    PASS  ir           2 of 2 items passed, 2971 s
    PASS  drc          3 of 3 items passed, 3137 s
    PASS  mutants      2 of 2 items passed, 3416 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2p_b4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS placement_legal: check_placement clean
    PASS supplies_connected: 0 supply pins off their rail
    PASS grid_VDD: check_power_grid clean
    PASS grid_VSS: check_power_grid clean
    PASS router_drc: 0 markers from the router's checker
    PASS setup_slack: worst setup slack 36.5 ps at SS
    PASS hold_slack: worst hold slack 4.4 ps at FF

The record check compared 17 figures with the rows of ``l2p_b4`` and found each within its bar. The worst paths
and main items equal those of the record run, as "D1, the first layout of l2p_b4" lists them: setup +40.3 ps in
func at SS from ``rel_rsp_ready``, hold +3.1 ps at FF on a scan input, drop 1.13% and 1.09%, 151.0 mW.

Own checks and views
--------------------

From the same clone::

    PASS router_drc: 0 markers from the router's checker
    PASS setup_slack: worst setup slack 36.5 ps at SS
    PASS hold_slack: worst hold slack 4.4 ps at FF
    PASS netlist_scan_shift: 24 chains of 645 to 646 flip-flops, 902 shift cycles in 2 s of simulation (2 s)
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1721 commits per 1000 cycles (limit 1200)
    Verdict: EQUIVALENT (exit 0)
    CHECK PASS build/l2p_b4/views/l2p_b4_func.sdc
    CHECK PASS build/l2p_b4/views/l2p_b4_shift.sdc
    CHECK PASS build/l2p_b4/views/l2p_b4_func_SS.lib
    CHECK PASS build/l2p_b4/views/l2p_b4_func_FF.lib
    CHECK PASS build/l2p_b4/views/l2p_b4_shift_SS.lib
    CHECK PASS build/l2p_b4/views/l2p_b4_shift_FF.lib

``make views LEVEL=l2p_b4`` wrote the twelve views: GDS, routed database, DEF, netlist, LEF, SPEF, an SDC for each
mode and a Liberty model for each mode at SS and FF.

Unchecked
---------

- The DRC deck judged 73 of the die's 361 windows in this run, as in each run. Two further draws on D1's GDS, seeds
  7 and 8, passed beside the record run.
- The clean-clone CI run beside it, on the same commit, passed 25 of 25 steps in 53 minutes.
