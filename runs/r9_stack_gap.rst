R9, the stack gap and the first whole sign-off run
==================================================

R9 is R8's flow with stacked macros two M4 pitches (96 nm) apart on the map columns and the tag stacks. R8's last
8 router markers lay at those seams, where the lowest pin of the upper macro stood 48 nm from the lower macro's
M4 obstruction, which the rules treat as wide metal and keep 72 nm away. The whole flow from the synthesized
netlist to the GDS took about five minutes on 8 threads.

=============================  ============  ============
routed, flow's own figures      R8            R9
=============================  ============  ============
setup WNS at SS                 +27.4 ps      +35.4 ps
hold at FF                      +6.5 ps       +5.0 ps
router markers                  8             0
hold cells                      13,848        12,169
cell area                       35,629 um2    35,461 um2
=============================  ============  ============

Sign-off
--------

We ran ``signoff run signoff/l2p.toml -j 4`` in full on R9 and stopped it once the deciding checks had reported,
to start again on R10's clock tree. Every check that reported passed except ``ir``::

    PASS  lvs          7 of 7 items passed, 686 s
    PASS  power        3 of 3 items passed, 1522 s
    PASS  slack        36 of 36 items passed, 1610 s
    FAIL  ir           0 of 2 items passed, 1910 s
            fail drop/VDD: 2.749 % (at most 2), 19.2 mV at u_update.g_count_bank[2].u_count_bank.u_counts.u_macro (83.43, 16.08)
            fail drop/VSS: 2.3624 % (at most 2), 16.5 mV at u_update.g_count_bank[0].u_count_bank.u_counts.u_macro (21.27, 16.08)

The early estimate at placement had read 1.48% on VDD. R11 gives the cause and the grid change.

Our own checks on R9: ``check_routed`` passed all 9 items, the scan shift, reset and latency simulations of the
final netlist passed, and the routed netlist proved equivalent to the RTL. ``layout_figures`` failed on the
macro clock lead, 64.9 ps at SS against the plan's 30 ps, which R10 mends.

Not run
-------

Sign-off's ``drc``, ``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``mutants`` and ``goals``
did not report on R9 before the run was stopped.
