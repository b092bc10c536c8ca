R17, MAP_ERRORS in metal alone
==============================

R17 is R16 with its first functional change, register MAP_ERRORS and IDENTITY version 2, made on R16's routed
database with spare cells and new wiring alone. The change stands in ``eco/`` as a patch to the RTL, bench, model
and specification, and ``make eco_close`` builds R17 from R16's final database. R17 is equal to the patched RTL
and keeps R16's base layers, but the new paths miss setup at SS by up to 305.9 ps after three attempts, so R17
is not signed off and stays open in ``tb/pending``. Figures through an SRAM pin are estimates, as for R16.

The patch
---------

The patched copy synthesizes to 107,929 cells against R16's 107,388. Every unit's netlist changes, not only X1,
X2 and the configuration, because synthesis optimizes across the units' borders. The patch was therefore found by
function, not by name. ``eco/find_patch.py`` simulates R16's routed netlist and the patched synthesis on 4,096
patterns from the same words at the registers, ports and macro outputs. 680 of the patterns are set from earlier
witnesses of a difference, 118 distinct ones, which ``eco/patterns.json`` keeps. Of 34,532 compared pins, 52
differ.

- Ten differing register inputs take one gate at their pin, fed by their old net and one word that the base or
  the patched netlist already has: eight IDENTITY bits of the drain result and the two bits of its status.
- Twelve cuts replace the first base nets whose word the patched netlist lacks with a patched net and its cone,
  back to nets the base has. They cover X1's register decode, the read mux into the drain result and the enable of
  BUCKET_SHIFT's clock gate.
- Two pins take their whole cone: drain result bit 5 and MAP_ERRORS's next state.

The proof of each round is a register-by-register comparison of the patched R16 netlist with the patched
synthesis (``tools/eqcheck_netlists.tcl``), whose witnesses become the next round's patterns. With the kept
patterns and witnesses the first round passed. From a clean clone, with the kept patterns alone, CI's search
took three rounds to the same 41 gates::

    [ 146.3 s] 24 cuts, 41 patched gates, 0 sinks still differ
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0

Mapped onto the spare kinds with Yosys's ABC (``eco/map_patch.py``), the 41 synthesized gates become 123 spare
gates, 62 taps of base nets and 24 outputs. The mapper took its delay script, since the area scripts saved at most
7 cells for the same depth of 10.

.. list-table::
   :header-rows: 1

   * - Kind
     - Patch
     - Center's islands
   * - NAND2x1
     - 38
     - 104
   * - NOR2x1
     - 29
     - 104
   * - INVx1
     - 43
     - 104
   * - AO22x1
     - 11
     - 52
   * - OA22x2
     - 2
     - 52
   * - XOR2x1, buffers, delay cells
     - 0
     - 52 each kind
   * - SDFHx1 (MAP_ERRORS)
     - 1
     - 104

On R15's netlist, before R16 was laid out, the same search gave 42 synthesized gates and 100 spare gates at most
35 of one kind, so the center's 52 islands hold at least twice the patch of every kind.

MAP_ERRORS takes ``spare_center_07_flop_1``. Its clock arrives at FF at 154.0 ps, the mean of the 49 registers it
is read and set with (``eco/choose_flop.tcl``), 28.1 um from their middle.

Spares used and nets rerouted
-----------------------------

``eco/place_patch.py`` draws each gate to the loads of the cuts it feeds, three parts to one against the drivers
of the nets it taps, and gives every gate the nearest free spare of its kind, nearest pairs first. After a first
route and timing, the gates on failing paths choose first in a second placement. The patch stands on 25 islands:
16 of the center, 4 of the south, 2 beside ``seg_in``, one beside ``seg_out``, one of the lanes and one at the host
pins.

The edit reconnects 758 pins and makes 223 changed nets: 123 new, 62 tapped base nets that gain loads, the tie
nets of the used islands, and the nets whose loads moved to a cut. Only they are routed, on M2 to M7, in a scratch
session where every other net is held as special wiring, and their wiring is spliced back into R16's DEF.

.. list-table::
   :header-rows: 1

   * - Layer
     - New wire (um)
   * - M2, M3
     - 62.3, 82.9
   * - M4, M5
     - 1,039.5, 3,273.7
   * - M6, M7
     - 1,296.0, 1,424.4
   * - M8, M9
     - 0

``make eco_route`` reports::

    ECO-EDIT PASS 758 edits, 223 changed nets
    ECO-FINISH PASS no router violation, no wiring fault
    UNCHANGED WIRING PASS: 124402 held nets, SPECIALNETS and all other sections identical to build/flow/results/final.def

Sign-off's ``frozen`` check against R16's final DEF (``signoff run eco/l2p_eco.toml --only frozen``) passed all 9
items, 0 changes each: base layers, clock tree, pins, pin order, outline, and V7, M8, V8 and M9. Its figures are
0 cells added, removed, resized or moved, and 223 nets rerouted, the count of changed nets.

The route left three end-of-line faults on M2 between one NOR2's output and its island's tie net at every seed
tried. ``eco/avoid.txt`` keeps that spare out of the patch.

Timing and the three attempts
-----------------------------

``make eco_timing`` times both modes on R17's extracted wiring, as the flow does, and reports every path through a
changed net. The worst paths run from the victim unit's population register to drain result bit 1, through nine
spare gates of 1x drive, each driving 5 to 25 fF over hops of up to 40 um::

    u_update.u_victim.population[6]$_DFF_P_/QN   393.4
    spare_south_10_nand2_0/Y                     485.8
    spare_south_07_nor2_1/Y                      598.2
    spare_center_20_nand2_1/Y                    777.4
    ...
    u_req_xbar.drain_result[1]$_DFF_P_/D        1504.0   required 1087.6

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch, spare gates
     - Setup on changed paths (SS)
     - Hold on them (FF)
   * - 1. patch as found, each gate at the mean of its taps and loads
     - 41, 123
     - -416.4 ps
     - +15.0 ps
   * - 2. corrections of up to two gates at each differing pin, to leave the old logic on its paths
     - 55, 181
     - -1,211.7 ps, -1,020.9 ps after the second placement
     - +23.8 ps
   * - 3. gates drawn to their loads, a second placement ordered by the failing paths
     - 41, 123
     - -384.8 ps, -305.9 ps after the second placement
     - +23.3 ps

The second attempt put a seven-gate cone in front of X1's lane clock-gate enables and grant registers, which have
the least slack in the block, and lost more than it gained. The third is what ``make eco_close`` builds.

The cause is the spares' density at the change. X1's drain and decode logic lies around (100, 150) um, and the
patch needs 110 NAND2, NOR2 and inverters, most of them near it. The 52 center islands follow the cell density of
X1 and X2 together, which X2's 3,000 cells dominate, and the eleven islands within 40 um of the drain logic hold
22 of each of those kinds. The rest of the patch lands 20 to 70 um away. What would close it, for the next attempt:

- a base with islands placed by the density of the logic that register-map changes touch (X1's decode, drain and
  configuration), or islands of more two-input gates near it, which means laying R16 out again;
- corrections that keep the old mux and add one AO22 a bit with shared selects, which the search does not yet
  find for the drain result's population bits.

What was run and what was not
-----------------------------

- Run: the patch search with its proof, the mapping, the placement, the changed-net route and its checks, the
  timing of the changed paths and sign-off's ``frozen`` check, all on R16's final database.
- ``make eco_equivalence`` proved R17's routed netlist equal to the patched RTL (EQUIVALENT, mode replace, with
  ``scan_en`` at 0), with the spare flip-flop named as the register in a copy of the netlist so that the proof
  pairs them.
- Run on the patched copy: sign-off's lock, design, bench, coverage and mutants under ``eco/l2p_eco.toml``, all
  passing (mutants 30 of 30 and 18 of 20 in control, survivors 107 and 108 as before); ``make eco_cross_check``,
  12 runs and the bad traces. None of the 50 drawn mutants fell in the new logic, which the bench's five planted
  faults in ``tests/cases`` cover instead, one of them (a set one cycle late) missed.
- Not run: the whole sign-off of R17, since its setup misses. Views and the release of 1.3 wait on it.
