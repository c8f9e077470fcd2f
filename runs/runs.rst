=========
Run table
=========

Each row is one run that decided something, newest last, with the record that describes it. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM and the specification's uncertainties, and hold is before
any clock tree unless a tree is named. Overflow and DRC count are blank where the run stopped before routing. Area is
the standard-cell area with scan and taps over the core area.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 10 8 8 6 18 10

   * - Level
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - DRC
     - Area
     - Record
   * - ``cta_tile``
     - placement, stock adder map
     - -295.7
     - -31,912.6
     -
     -
     -
     - 4,847 um2 cells after synthesis
     - tile synthesis
   * - ``cta_tile``
     - placement, empty adder map, ``-noabc``
     - +68.0
     - 0
     -
     -
     -
     - 6,393 um2 cells after synthesis
     - tile synthesis
   * - ``cta_tile``
     - placement, 4,857 registers
     - +7.4
     - 0
     - -13.1
     -
     -
     - 6,578 of 22,592 um2 core (54.0%)
     - tile placement
   * - ``cta``
     - early drop, tile current at one point a supply pin
     - 
     - 
     - 
     - 
     - 
     - drop 2.06% VDD, 2.16% VSS against 1.6%
     - early drop
   * - ``cta``
     - early drop, tile straps in 5 um pieces
     - 
     - 
     - 
     - 
     - 
     - drop 0.37% VDD, 0.77% VSS against 1.6%
     - early drop
   * - ``cta``
     - placement, keep-outs without rows
     - -14.3
     - -26.9
     - 
     - 
     - 
     - 
     - top placement
   * - ``cta``
     - placement, stitched after a placement with pins
     - +28.4
     - 0
     - -105.9
     - 
     - 
     - strip 2,260 of 18,011 um2 rows (12.5%)
     - top placement
   * - ``cta``
     - global route trial of the placed top
     - -58.2
     - -264.8
     - 
     - 0
     - 
     - 
     - top placement
   * - ``cta``
     - global route trial, fill route with its head register (b3d6843)
     - -14.5
     - -33.8
     - 
     - 0
     - 
     - 
     - top placement
   * - ``cta_tile``
     - pass 1, final (before the port-name fix)
     - -18.3
     - -53.7
     - -13.5
     - 0
     - 0
     - 7,010 um2 cells
     - tile route
   * - ``cta_tile``
     - pass 2, detailed route, hold after the tree at FF
     - -43.9
     - -130.9
     - -20.6
     - 0
     - 0
     - 57% core
     - tile route
   * - ``cta_tile``
     - ECO round 1, final, signoff OPEN (2fd912d)
     - -46.9
     - -202.5
     - -15.9
     - 0
     - 0
     - 7,093 um2 cells, 57% core
     - tile route
   * - ``cta``
     - global route on the routed tile's views, repaired
     - -116.7
     - -1,573.9
     - +0.1
     - 0
     - 
     - 636,198 um wire
     - top route
   * - ``cta``
     - final after detailed route (4601462), signoff FAIL
     - -135.6
     - -2,148.1
     - -39.9
     - 0
     - 0
     - 737,120 fillers
     - top route
   * - ``cta_tile``
     - ECO of 867fc3d (no clock edits, changed nets rerouted), final, signoff OPEN
     - -13.6
     - -36.4
     - +4.6
     - 0
     - 0
     - 7,094 um2 cells, 57% core
     - tile route
   * - ``cta``
     - make signoff at 6685985 (skid buffer RTL, tile ECO views), final, signoff OPEN once listed
     - -164.3
     - -3,600
     - -20.7
     - 0
     - 0
     - 82% core with tiles
     - top route
   * - ``cta_tile``
     - sign-off, run 1 of the own clock tree and fences
     - -32.8
     - -107.9
     - +0.9
     - 0
     - 0
     - 7,037 um2, 56.5% routed
     - tile clock tree and placement
   * - ``cta_tile``
     - sign-off, run 2 (macro root in a channel, wires over 100 um split at global route)
     - +8.8
     - 0
     - +5.8
     - 0
     - 0
     - 7,112 um2, 56.8% routed
     - tile clock tree and placement
   * - ``cta``
     - global route, gate enables from local registers (taken back)
     - -270.1
     - -82,584.6
     - -2.1
     - 0
     -
     - 
     - top route, gate enables
   * - ``cta_tile``
     - sign-off, run 3 (6c5388f from an empty build folder, fence joining kept to cells placed inside)
     - -36.2
     - -177.4
     - +0.8
     - 0
     - 0
     - 7,110 um2
     - tile clock tree and placement
   * - ``cta_tile``
     - final, run 4a (tree of run 3, ECO of two rounds)
     - +0.4
     - 0
     - +5.2
     - 0
     - 0
     -
     - tile ECO rounds, run 4
   * - ``cta_tile``
     - clock tree with gates sized by net length (stopped in global and detailed route)
     -
     -
     -
     -
     -
     -
     - tile ECO rounds, run 4
   * - ``cta_tile``
     - sign-off, run 4 (d898d34, ECO of two rounds with long wires buffered)
     - -23.4
     - -76.1
     - +7.4
     - 0
     - 0
     - 7,114 um2
     - tile ECO rounds, run 4
   * - ``cta``
     - global route, first form of the gate-enable change (head flag from the port), stopped
     - -80.6
     -
     - 
     - 0
     -
     -
     - top route, third build
   * - ``cta``
     - sign-off, third build (5ed353b, gate enables from their own column, tile views of run 4a)
     - -37.6
     - -202.9
     - -31.1
     - 0
     - 0
     - design area 191,149 um2, 82% (flow)
     - top route, third build
   * - ``cta_tile``
     - sign-off, ``make signoff`` from an empty build folder (4c5702a), run 4 reproduced
     - -23.4
     - -76.1
     - +7.4
     - 0
     - 0
     - 7,114 um2
     - make signoff from an empty build folder
   * - ``cta``
     - tree stage, register bands, scaled clustering and two-corner port trim (49d5148), tile views of run 4
     - -12.6
     - -42.2
     - +8.8
     -
     -
     -
     - top route, register bands
   * - ``cta``
     - global route, as above, stopped in detailed routing
     - -58.4
     - -437.1
     - +0.1
     - 0
     -
     -
     - top route, register bands
   * - ``cta``
     - global route, ``make signoff`` from an empty build folder (4c5702a)
     - -67.1
     - -551.1
     - -8.6
     - 0
     -
     -
     - make signoff from an empty build folder
   * - ``cta``
     - routed and extracted, same run, before the ECO's repair
     - -51.3
     - -903.7
     - -17.9
     - 0
     - 0
     -
     - make signoff from an empty build folder
   * - ``cta_tile``
     - sign-off, second ``make signoff`` from an empty build folder (032b436), another tile than run 4
     - +9.0
     - 0
     - +10.0
     - 0
     - 0
     - 7,115.5 um2
     - make signoff from an empty build folder, second run
   * - ``cta``
     - global route, same run, register bands on this tile's views
     - -43.3
     - -465.2
     - +0.3
     - 0
     -
     -
     - make signoff from an empty build folder, second run
   * - ``cta``
     - routed and extracted, same run, before the ECO's repair
     - -72.2
     - -1,919.3
     - -3.9
     - 0
     - 0
     -
     - make signoff from an empty build folder, second run
   * - ``cta``
     - ECO with the routed wires kept, same run: stopped in its third attempt (DRT-1231 twice)
     - +13.1 (estimate)
     - 0
     - +3.0 (estimate)
     - 0
     - 4,078
     -
     - make signoff from an empty build folder, ECO with the routed wires kept
   * - ``cta``
     - ECO routed from the guides (16b21b0), same run and repair
     - +13.1 (estimate before the route)
     - 0
     - +3.0 (estimate before the route)
     - 0
     - 0
     -
     - make signoff from an empty build folder, ECO with the routed wires kept
   * - ``cta``
     - final stage on that ECO (flow report), same run
     - -47.3
     - -244.2
     - +1.5
     - 0
     - 0
     -
     - make signoff from an empty build folder, ECO with the routed wires kept
   * - ``cta_tile``
     - sign-off, make signoff from an empty build folder at afa1033 (same tile as run 4)
     - -23.4
     - -76.1
     - +7.4
     - 0
     - 0
     - 7,113.5 um2
     - make signoff from an empty build folder, third run
   * - ``cta``
     - global route, same run
     - -37.4
     - -281.1
     - +1.5
     - 0
     -
     -
     - make signoff from an empty build folder, third run
   * - ``cta``
     - routed in two passes (ede31f3) and extracted, same run, before the ECO's repair
     - -62.8
     - -290.7
     - -20.5
     - 0
     - 1,091
     -
     - make signoff from an empty build folder, third run
   * - ``cta``
     - ECO with the long nets on their estimates (afa1033), routed from the guides, final stage (flow report)
     - -42.2
     - -154.3
     - -1.0
     - 0
     - 0
     -
     - make signoff from an empty build folder, third run
   * - ``cta``
     - ECO without buffer removal (751ecda) on the same routed top, signoff run --only slack,electrical,clocks
     - -20.7
     - -51.0
     - -0.6
     - 0
     - 0
     -
     - make signoff from an empty build folder, third run
   * - ``cta``
     - ECO with 5 ps more hold margin (e905a41, taken back), same routed top, signoff run --only
     - -24.1
     - -85.6
     - -2.3
     - 0
     - 0
     -
     - make signoff from an empty build folder, third run
   * - ``cta``
     - global route, trial of b94065d's RTL on the third clean build's tile views, the tree's rule off nets under 5 um (7e92e40)
     - -48.0
     - -389.8
     - -24.7
     - 0
     -
     -
     - changes of b94065d to c5237ab and their trials
   * - ``cta``
     - same trial, ECO and final stage, signoff run --only slack,electrical,clocks
     - -38.6
     - -1,513
     - -3.1
     - 0
     - 0
     -
     - changes of b94065d to c5237ab and their trials
   * - ``cta_tile``
     - fourth chain at 7e92e40, detailed route with broadcast buffers in the PE fences, stopped after ten passes
     -
     -
     -
     - 0
     - 732
     -
     - changes of b94065d to c5237ab and their trials
   * - ``cta_tile``
     - the ECO's last round of c5237ab on the third clean build's first round, sign-off
     - +22.1
     - 0
     - +6.0
     - 0
     - 0
     -
     - changes of b94065d to c5237ab and their trials
   * - ``cta_tile``
     - fifth chain at c5237ab, detailed route with the gates sized up for slew, stopped on DRT-0206
     -
     -
     -
     - 0
     -
     -
     - changes of b94065d to c5237ab and their trials
   * - ``cta``
     - global route, trial with a column select per drain slice (DR-22) on the same tile views
     - -60.6
     - -193.4
     - -8.6
     - 0
     -
     -
     - changes of b94065d to c5237ab and their trials
   * - ``cta``
     - same trial, ECO and final stage, signoff run --only slack,electrical,clocks (output setup -22.9 ps; register setup met)
     - -22.9
     - -41.5
     - +0.5
     - 0
     - 0
     -
     - changes of b94065d to c5237ab and their trials
   * - ``cta_tile``
     - fourth clean build at ea34949, make signoff from an empty build folder, sign-off (port skew 55.3 ps open)
     - +12.8
     - 0
     - +4.3
     - 0
     - 0
     - 7,111 um2 cells, 56.82% routed
     - clean build, fourth
   * - ``cta_tile``
     - same tile's routed copy, ECO with port-register taps over 35 ps, stopped in its second round (no gain)
     -
     -
     -
     - 0
     -
     -
     - clean build, fourth
   * - ``cta``
     - fourth clean build, global route after repair
     - -34.4
     - -115.3
     - -2.0
     - 0
     -
     -
     - clean build, fourth
   * - ``cta``
     - fourth clean build, ECO and final stage, sign-off (FAIL: setup, hold, clock-pin slew without rows)
     - -39.9
     - -196.9
     - -2.7
     - 0
     - 0
     - 3,969 um2 cells, 82.02% routed
     - clean build, fourth
   * - ``cta_tile``
     - fifth clean build at 57757e5 (flag from all activation bits), global route after setup repair; stopped
     - -666.2
     -
     -
     - 0
     - 
     - 
     - clean build, fifth
   * - ``cta_tile``
     - trial at 78401ca (RTL before the mend), global route before repair, 6 threads
     - -82.1
     - 
     - -14.4
     - 0
     - 
     - 
     - clean build, fifth
   * - ``cta_tile``
     - fifth clean build at 118873d (bed2e76's flag), global route after repair
     - -50.4
     - -888.9
     - -1.9
     - 0
     - 
     - 
     - clean build, fifth
   * - ``cta_tile``
     - same, routed and extracted before the ECO
     - -30.0
     - -383.7
     - -1.8
     - 0
     - 
     - 
     - clean build, fifth
   * - ``cta_tile``
     - same, ECO with every cell unlocked after DPL-0036 (f6b780c), final stage
     - -158.4
     - -7,267.9
     - 
     - 
     - 
     - 
     - clean build, fifth
   * - ``cta_tile``
     - same, ECO with cells within 5 um unlocked (8e4ea5d), first round routed and extracted
     - -122.6
     - -5,076.6
     - +2.7
     -
     - 750
     -
     - clean build, fifth
   * - ``cta_tile``
     - same, ECO taking the unplaceable buffer out again (d58b971), first round routed and extracted
     - -129.4
     - -4,976.3
     - +3.1
     -
     - 684
     -
     - clean build, fifth
   * - ``cta_tile``
     - same, after the ECO's second round, final stage
     - -172.9
     - -5,530.3
     - +2.2
     -
     -
     -
     - clean build, fifth
   * - ``cta_tile``
     - fifth build's routed tile, ECO round 1 routing the whole tile again (27bb929), routed and extracted
     - -104.0
     -
     -
     -
     - 0
     -
     - clean build, sixth
   * - ``cta_tile``
     - same, with repair again on global routes (1281b26)
     - -62.9
     -
     -
     -
     - 0
     -
     - clean build, sixth
   * - ``cta_tile``
     - same, with no cell locked in legalization (b0c31a3)
     - -111.3
     -
     -
     -
     - 0
     -
     - clean build, sixth
   * - ``cta_tile``
     - same, with resistance-aware global routing of the critical tenth of the nets (258c630)
     - -16.3
     -
     -
     -
     - 0
     -
     - clean build, sixth
   * - ``cta_tile``
     - sixth clean build at a845933 (ca26c15's fill grant), global route after setup repair, no hold repair
     - -58.2
     - -401.9
     - -30.2
     - 0
     -
     -
     - clean build, sixth
   * - ``cta_tile``
     - same, routed and extracted before the ECO
     - -67.8
     - -613.1
     - -22.6
     - 0
     - 0
     -
     - clean build, sixth
   * - ``cta_tile``
     - same, ECO round 1 (b0c31a3's form) routed and extracted
     - -96.2
     - -1,506.4
     - -23.2
     -
     - 0
     -
     - clean build, sixth
   * - ``cta_tile``
     - same, final stage after round 2; sign-off FAIL (setup -96.9 ps, hold -11.0 ps at FF, die area 23,835 um2)
     - -96.9
     - -586.6
     - -10.7
     -
     - 0
     - 23,835 um2 die
     - clean build, sixth
   * - ``cta_tile``
     - sixth build's routed tile with the ECO of 258c630 (4 threads), final stage; sign-off FAIL (hold -11.6 ps at FF, slew 0.383 ns on 6 pins, die area)
     - +3.6
     - 0
     - -11.2
     -
     - 0
     - 23,835 um2 die
     - clean build, sixth
   * - ``cta``
     - sixth clean build's top on the chain's tile, routed and extracted before the ECO
     - -92.8
     - -756.5
     - -33.7
     -
     -
     -
     - clean build, sixth
   * - ``cta``
     - same, final stage (output setup -125.3 ps at fill_ready from rst_n in sign-off)
     - -125.6
     - -194.5
     - -6.6
     -
     -
     - 239,490 um2 die
     - clean build, sixth
   * - ``cta_tile``
     - seventh clean build (dc1da7e), routed and extracted before the ECO
     - -142.3
     - -4,588.4
     - -13.7
     - 0
     -
     - 23,410 um2 die
     - clean build, seventh
   * - ``cta_tile``
     - same, final stage after the ECO's two rounds; sign-off FAIL (setup -6.1 ps, port skew 50.6 ps, slew 0.4465 ns on 77 pins)
     - -6.1
     - -18.7
     - +2.3
     -
     - 0
     - 23,410 um2 die
     - clean build, seventh
   * - ``cta``
     - seventh clean build's top (d389d68) on the chain's tile, routed and extracted before the ECO
     - -96.8
     - -1,141.1
     - -35.5
     - 0
     -
     -
     - clean build, seventh
   * - ``cta``
     - same, final stage; sign-off FAIL (setup -43.2 ps, output setup -43.4 ps, slew 0.456 ns on 7 pins, levels); rst_n paths +62.3 ps
     - -54.6
     - -611.4
     - +6.2
     -
     - 0
     - 235,537 um2 die
     - clean build, seventh
   * - ``cta_tile``
     - eighth clean build (d55d6af for the tile's stages to the ECO), routed and extracted before the ECO
     - -88.2
     - -2,741.2
     - -99.8
     - 0
     -
     - 23,451 um2 die
     - clean build, eighth
   * - ``cta_tile``
     - same, ECO's route timed by the closing stage (kept); the closing round's route read -32.9 ps and 81 slew pins
     - -8.6
     - -29.5
     - +6.4
     -
     - 0
     - 23,451 um2 die
     - clean build, eighth
   * - ``cta_tile``
     - same, final stage; sign-off FAIL (setup -8.6 ps, port skew 79.3 ps, slew 0.4863 ns on 39 pins, die 23,451 um2)
     - -8.6
     - -29.5
     - +6.4
     -
     - 0
     - 23,451 um2 die
     - clean build, eighth
   * - ``cta``
     - eighth clean build's top (1769b7d) on the chain's tile, routed and extracted before the ECO
     - -63.7
     - -352.6
     - -47.7
     - 0
     -
     -
     - clean build, eighth
   * - ``cta``
     - same, final stage; sign-off FAIL (output setup -15.7 ps on 3 pins, slew 0.3251 ns on 1 pin, levels); setup between registers met
     - -16.0
     - -43.9
     - +2.4
     -
     - 0
     - 235,925 um2 die
     - clean build, eighth
