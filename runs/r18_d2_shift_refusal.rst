R18 and D2, the BUCKET_SHIFT refusal mended
============================================

R18 and D2 lay ``l2p`` and ``l2p_b4`` out again from the RTL of commit 88f5c0e, whose BUCKET_SHIFT refusal also
counts the count banks' pending bucket changes. Outlines, rings, pins, grids, clock entries and R16's 86 islands of
spare cells stay. Every figure through an SRAM or register-file pin rests on the kit's typical-only models and is an
estimate.

The defect and the mend
-----------------------

``l2p_cfg`` refused a BUCKET_SHIFT write only while BUCKET_POPULATION was not zero, and decided it in the cycle
in which the drain packet found the update path idle. A count load that had left the count bank's input had
already taken its bucket from the bank's copy of the old shift, in its R or W stage, and the victim unit counted
it only when it took the bucket move from the move queue. A write one or two edges after a COUNT_LOAD was so
accepted, and the superblock stayed in the old shift's bucket. The drain packet does not wait for ``seg_in``, and
``update_idle`` leaves out a load at the bank's input and is registered twice, so nothing else held the write back.

Each count bank now reports ``bucket_change_pending`` while an operation is in R, W or E or a move waits in its
move queue, and ``l2p_cfg`` refuses the write while any bank reports one. A load still at the input has not taken
its bucket and follows a new shift. The victim unit counts a move in the population at the edge where it takes it,
and the bank drops the move from its count one edge later, so the two terms overlap and leave no gap.

The bench's ``+test=config`` now ends with the shift races of the defect: the write swept from six edges before
a COUNT_LOAD to eight after it, at shifts 0 and 3, and a load that empties a bucket under shift 5, each result
checked against the two orders, then a second load that would show a superblock in two buckets. On the RTL of
7023ced the run ends ``BENCH FAIL`` with seven errors, the first two at offset +1::

    ERROR edge 7802: shift race 17 to 0, superblock 652 loaded to 1000000, write at 1 edges from the load: status 0
      data 00000011, shift 0, population 1, buckets 7 fits neither order (load first status 3 data 00000000,
      shift 17, bucket 7; write first status 0 data 00000011, shift 0, bucket 31)
    ERROR edge 7863: shift race 17 to 0, superblock 652 loaded to 1000000, write at 1 edges from the load: after a
      second load to 5 the superblock is in buckets 7 and 5 with population 1, expected bucket 5 alone

On the mended RTL all 45 give one of the two orders at both bank counts, in the four-state simulator and in
sign-off's bench, and in the MAP_ERRORS copy. A copy of the RTL whose refusal reads the population alone must fire
the count bank's new assertion in every ``make cross_check``, and does so four times.

Layout
------

Three faults showed on the way, each in a layout that we then discarded.

- The floorplan sized the core from the synthesized netlist at 57%, so the mended netlist grew it, to
  241.16 x 241.38 um at ``l2p`` and 176.63 x 176.85 um at ``l2p_b4``. The whole sign-off of that first D2 failed its
  locked goal, ``die_area_um2/max: 32783 (at most 32730)``. The cores are now fixed as rows and sites in the
  settings, and ``make check`` holds the die area to the level's goal (``outline_frozen``).
- The first R18, on the grown outline, left one gcell edge one track over its adjusted capacity after global
  route, above bitmap bank 3's data file: eight read-data nets of bitmap banks 0, 2 and 3 cross the slice there on
  M6 to ``seg_out`` (``capacity:7 usage:8``). M6 is the only horizontal layer over the south band's macros and has no
  cell pins to reach there, so the router keeps a tenth of it at ``l2p`` in place of 0.22. With that reserve the
  same placement routed with no overflow. We did not try the frozen outline at 0.22.
- The macro tree's lead came out 14.1 ps on the extracted first R18 and 42.8 ps on the extracted first D2, against
  the plan's 20 to 40 ps. The clock-tree stage now picks the cell ahead of the macro root whose lead at SS comes
  nearest 20 ps (implementation plan, section Macro clock lead). R18 keeps BUFx2, D2 takes HB1xp67.

Both levels rebuilt from commit 079ab57 in fresh build folders give ``placed.odb``, ``final.def`` and ``final.v``
byte for byte as the builds that sign-off judged (``cmp``). The commits after 1d7ed96 change comments and documents
only.

Before and after
----------------

R16 and D1 from their whole runs with ``--record``, R18 and D2 from theirs, with ``make netlist_checks`` and
``make hold_cells`` on the same builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R18
     - D1
     - D2
   * - synthesized cells
     - 107,346
     - 107,735
     - 54,734
     - 54,968
   * - cells, without taps and fillers
     - 121,864
     - 121,268
     - 61,398
     - 61,431
   * - cell area
     - 20,337.9 um2
     - 20,316.1 um2
     - 10,428.4 um2
     - 10,426.7 um2
   * - wire
     - 1.230 m
     - 1.229 m
     - 0.556 m
     - 0.553 m
   * - sign-off setup, func at SS
     - +37.4 ps
     - +46.2 ps
     - +40.3 ps
     - +45.6 ps
   * - sign-off hold, func at FF
     - +2.4 ps
     - +1.6 ps
     - +3.1 ps
     - +2.2 ps
   * - hold cells, at macro inputs
     - 2,815, 900
     - 2,567, 932
     - 1,632, 258
     - 1,356, 129
   * - clock insertion at SS, mean and skew
     - 257.2, 26.9 ps
     - 265.1, 27.6 ps
     - 229.1, 19.4 ps
     - 236.4, 27.8 ps
   * - macro lead at SS, extracted
     - 23.1 ps
     - 35.6 ps
     - 34.8 ps
     - 27.4 ps
   * - static drop, VDD and VSS
     - 1.5789%, 1.5163%
     - 1.5789%, 1.5163%
     - 1.1314%, 1.0867%
     - 1.1316%, 1.0869%
   * - power at TT on the workload
     - 285.2 mW
     - 285.4 mW
     - 151.0 mW
     - 150.8 mW
   * - latency, sustained rate
     - 7, 1,930
     - 7, 1,930
     - 7, 1,721
     - 7, 1,721
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Both whole runs ended in ``SIGNOFF PASS`` with 28 checks passed, and ``runs/signoff.csv`` now holds their figures.
The worst paths and the verdicts::

    setup/func/SS   0.046228 ns, seg_out_tready to u_update.u_seg_out.out_data[90]$_DFFE_PP_/D
    hold/func/FF    0.001568 ns, u_update.u_victim.g_engine[0].forward_row[2]$_DFF_P_/QN to ...g_engine[1].forward_row[1]$_DFF_P_/SI
    drop/VDD        1.5789 % (at most 2), 11.1 mV at u_update.g_count_bank[5].u_count_bank.u_counts.g_64_words.u_macro
    SIGNOFF PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS   0.045584 ns, u_l2p.u_update.g_count_bank[0].u_count_bank.g_entry[1].valid_q$_DFF_P_/QN to ...delta_q[4]
    hold/func/FF    0.002186 ns, u_l2p.u_req_xbar.fill_tag_slot[10]$_DFF_P_/QN to u_l2p.u_rsp_xbar.fill_slot[0][10]$_DFF_P_/D
    drop/VDD        1.1316 % (at most 2), 7.92 mV at u_l2p.u_update.g_count_bank[1].u_count_bank.u_counts.g_128_words.u_macro
    SIGNOFF PASS l2p_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF is the thinnest figure at both levels, +1.6 ps on a scan input of R18 and +2.2 ps on D2, against +2.4 ps
and +3.1 ps before. The cells' power of ``l2p`` is 24.3 mW (285.4 mW less 261.1 mW of macros), against 23.8 mW in
R15 and the 1.1 target of 22.2 mW. Mutants were drawn again: control survivor 108 of ``l2p`` and survivors 17, 21 and 104 of ``l2p_b4`` as before.
The DRC deck ran 258 rules on its windows of each GDS with no violation, and ``gatesim`` ran all twelve bench runs,
the race phase of ``+test=config`` included, on the synthesized and routed netlists from four starts each.

Our own checks
--------------

``make check``, ``make check_routed``, ``make netlist_checks``, ``make hold_cells`` and ``make equivalence`` passed
on both builds. The equivalence proofs compared 42 and 22 macros at their pins, with ``scan_en`` at 0::

    PASS outline_frozen: die 245.43 x 245.43 um, 60235.9 um2, goal 60230 to 60240
    PASS outline_frozen: die 180.90 x 180.90 um, 32724.8 um2, goal 32720 to 32730
    PASS macro_clock_lead: macros 35.6 ps ahead of the registers' mean over 42 macros, plan about 30 ps (20 to 40)
    PASS macro_clock_lead: macros 27.4 ps ahead of the registers' mean over 22 macros, plan about 30 ps (20 to 40)
    PASS netlist_latency_rate: uncontended latency 7 cycles (limit 8), sustained rate 1930 commits per 1000 cycles ...

``make check`` with ``tests/cases/limits_die_area_grown.toml`` in place of the locked limits gives
``FAIL outline_frozen: die 245.43 x 245.43 um, 60235.9 um2, goal 60310 to 60320``.

Unchecked
---------

- No hand-off views of R18 or D2 were built, and no release run was made from them.
- The macros' power and the drop under them are estimates, as in R16 and D1.
- Our own netlist checks run the latency, workload, scan and reset runs on the routed netlists, not the race
  phase, which sign-off's ``gatesim`` runs.
- The route reserve of 0.10 on M6 was judged on the grown outline of the first R18, not on R18's own.
