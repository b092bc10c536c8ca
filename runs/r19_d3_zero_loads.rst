R19 and D3, loads of zero and the shift write
=============================================

R19 and D3 lay ``l2p`` and ``l2p_b4`` out again from the RTL of commit 440922b, whose count banks hold a
BUCKET_SHIFT write back only for an operation that can take a count from zero into a bucket. Outlines, rings,
pins, grids, clock entries and R16's 86 islands of spare cells stay. Every figure through an SRAM or register-file
pin rests on the kit's typical-only models and is an estimate.

The fault and the mend
----------------------

Since 88f5c0e each count bank reported ``bucket_change_pending`` for every operation in its R and W stages. A
COUNT_LOAD of zero on a count of zero spends two cycles there, queues no bucket move and takes no bucket, yet a
BUCKET_SHIFT write one or two edges after it was refused, although the population is zero in either order. A
merged delta of zero on a count of zero does the same.

The R and W terms now count an operation only when its load value or its delta is not zero. The load's flag is
registered beside the operation as it enters R, so the terms add no path from the count file's read. An
operation on a count that is not zero needs no term, since its superblock keeps the population above zero until
the victim unit takes its move. The E stage and the move queue keep their terms. A second assertion in the count
bank checks that an operation in W that takes a count from zero into a bucket was reported. On a scratch copy
whose load flag is held at 0 it fails 76 times in ``+test=config``.

The shift races of ``+test=config`` gain a sweep of loads of zero on superblocks at zero (690 to 704), written at
offsets -6 to +8 against the load like the others, and read bucket 0 when both counts are zero. On the RTL of
88f5c0e two races fail at both bank counts::

    ERROR edge 11072: shift race 17 to 0, superblock 697 loaded to 0, write at 1 edges from the load: status 3
      data 00000000, shift 17, population 0, buckets none fits neither order (load first status 0 data 00000011,
      shift 0, bucket none; write first status 0 data 00000011, shift 0, bucket none)

On 440922b all 60 races give one of the two orders at both bank counts. ``make cross_check`` now also builds a
copy of the RTL with the old R and W terms and requires ``+test=config`` to fail on a refused write. It fails on two
at both levels and in the MAP_ERRORS copy, whose patch applies to the mended RTL with no offset.

The power-up reset of ``+test=reset``
-------------------------------------

The power-up reset of ``+test=reset`` is four edges again. Sign-off's first runs on R19 and D3 then failed ``bench``
and ``coverage`` on that run: the bench's new check read ``power-up reset low at edges 2 to 5, expected 1 to 4``.
Sign-off's simulator does not wake the bench's falling-edge block at the clock's step to 0 at time zero, and the
four-state simulator does, so the first service came one edge later and ``rst_n`` was low at edges 1 to 5. The bench
now skips that step in every simulator, and a reset asked for at the start counts the edges before the first
service. Sign-off's simulator, built by hand as its bench builds it, then met a bench hazard in the same run at
``l2p_b4``, ``request to slot 406 while its map fill is open`` at edge 5270: a host word held on the port across a
reset in traffic transferred after the sweep, into a slot whose fill the post-reset checks had opened. The bench now
drops words held on the ports after such a reset, with its queues. All twelve runs then passed at both levels in
both simulators before the whole runs below.

Layout
------

The first D3 stopped at global route with four gcell edges one track over their adjusted capacity of 7, over
bitmap bank 1's data file by its pin edge, with free tracks beside each. That is the cause met in the first R18
over bitmap bank 3, so the router now keeps 0.10 of M6 at both levels. D3 then routed with no overflow. R19
routed with no overflow at the first try. The macro root's cell came out BUFx2 at ``l2p`` (21.5 ps at the stage)
and HB1xp67 at ``l2p_b4`` (18.1 ps).

R19 was built twice, before and after the settings changed for ``l2p_b4``, and ``placed.odb``, ``final.def`` and
``final.v`` of the two builds are equal (``cmp``). Sign-off judged the second.

Before and after
----------------

R18 and D2 from their whole runs with ``--record``, R19 and D3 from theirs, with ``make netlist_checks`` and
``make hold_cells`` on the same builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R19
     - D2
     - D3
   * - synthesized cells
     - 107,735
     - 107,495
     - 54,968
     - 54,686
   * - cells, without taps and fillers
     - 121,268
     - 120,426
     - 61,431
     - 61,025
   * - cell area
     - 20,316.1 um2
     - 20,246.0 um2
     - 10,426.7 um2
     - 10,412.1 um2
   * - wire
     - 1.229 m
     - 1.232 m
     - 0.553 m
     - 0.556 m
   * - sign-off setup, func at SS
     - +46.2 ps
     - +37.8 ps
     - +45.6 ps
     - +64.6 ps
   * - sign-off hold, func at FF
     - +1.6 ps
     - +2.8 ps
     - +2.2 ps
     - +2.3 ps
   * - hold cells, at macro inputs
     - 2,567, 932
     - 1,854, 239
     - 1,356, 129
     - 1,542, 355
   * - clock insertion at SS, mean and skew
     - 265.1, 27.6 ps
     - 266.3, 30.1 ps
     - 236.4, 27.8 ps
     - 242.8, 21.8 ps
   * - macro lead at SS, extracted
     - 35.6 ps
     - 31.7 ps
     - 27.4 ps
     - 28.0 ps
   * - static drop, VDD and VSS
     - 1.5789%, 1.5163%
     - 1.5787%, 1.5166%
     - 1.1316%, 1.0869%
     - 1.1317%, 1.0867%
   * - power at TT on the workload
     - 285.4 mW
     - 285.1 mW
     - 150.8 mW
     - 150.8 mW
   * - latency, rate on the RTL, rate routed
     - 7, 1,943, 1,930
     - 7, 1,943, 1,930
     - 7, 1,701, 1,721
     - 7, 1,693, 1,711
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The rate of ``l2p_b4`` moved with the bench, whose resets are now one edge shorter in the four-state simulator's
runs. Both whole runs ran on the tree of commit b3309d8, whose later commits change pictures and documents only.
Both ended in ``SIGNOFF PASS`` with 28 checks passed, and ``runs/signoff.csv`` now holds their figures. The worst paths and the verdicts::

    setup/func/SS   0.037775 ns, seg_out_tready to u_update.u_seg_out.out_data[101]$_DFFE_PP_/D
    hold/func/FF    0.002772 ns, u_update.u_seg_out.g_entry[2].entry_q[43]$_DFF_P_/QN to u_update.u_seg_out.stage_data[115]$_DFF_P_/D
    drop/VDD        1.5787 % (at most 2), 11.1 mV at u_update.g_count_bank[5].u_count_bank.u_counts.g_64_words.u_macro
    SIGNOFF PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS   0.064566 ns, u_l2p.u_update.u_upd_xbar.g_map[0].g_slot[3].bitmap_valid_q$_DFF_P_/QN to ...g_map[1].queue_count[2]$_DFF_P_/D
    hold/func/FF    0.002284 ns, u_l2p.u_update.g_bitmap_bank[2].u_bitmap_bank.t_line[5]$_DFF_P_/QN to ...u_data.u_macro/waddr_in[5]
    drop/VDD        1.1317 % (at most 2), 7.92 mV at u_l2p.u_update.g_count_bank[1].u_count_bank.u_counts.g_128_words.u_macro
    SIGNOFF PASS l2p_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first whole run of D3 on the bench of 5367c37 also passed, with mutants at 27 of 30: mutant 20, bitmap bank 3's
reservation set by any LINE_RESERVE packet type at its input, survived. The bench checked the cancel of a
reservation by a miss in one bitmap bank only. ``+test=fills`` now checks it in every bank, fails with that mutant
built into bank 3 of a scratch copy at both levels, and D3's run above, on that bench, caught it. The other
survivors are those of D2 and R18: 17, 21 and 104 at ``l2p_b4``, the control mutant 108 at ``l2p``. Hold at FF stays
the thinnest figure. The cells' power of ``l2p`` is 24.0 mW (285.1 mW less 261.1 mW of macros), against the 1.1
target of 22.2 mW. The DRC deck ran 258 rules on its windows of each GDS with no violation, and ``gatesim`` ran all
twelve bench runs on the synthesized and routed netlists from four starts each.

Our own checks
--------------

``make check``, ``make check_routed``, ``make netlist_checks``, ``make hold_cells`` and ``make equivalence`` passed
on both builds, and both proofs ended ``EQUIVALENT``::

    PASS macro_clock_lead: macros 31.7 ps ahead of the registers' mean over 42 macros, plan about 30 ps (20 to 40)
    PASS macro_clock_lead: macros 28.0 ps ahead of the registers' mean over 22 macros, plan about 30 ps (20 to 40)
    PASS netlist_reset_x: 7 one-bit outputs from an unknown start (7 unknown), reset low for 4 edges, watched for 300 more
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1930 commits per 1000 cycles ...
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1711 commits per 1000 cycles ...

Unchecked
---------

- No hand-off views of R19 or D3 were built, and no release run was made from them.
- The macros' power and the drop under them are estimates, as in R18 and D2.
- The R and W terms also leave a merged delta of zero out of the pending changes. No bench run races a shift write
  against such a delta, so that half of the mend rests on the new assertion and on reading.
- The first power-up edge carries idle inputs, not random ones, in every simulator, since the bench sets the first
  inputs at time zero.
