Runs
====

Each row is one run of the flow at full size. Slack is at SS with 5% OCV and
the clock uncertainty, setup on ``clk_core`` unless a note says otherwise,
hold on ideal clocks before the clock tree and at FF after it. From run 7 on,
slack is the ECO stage's, on extracted wires, and DRC is the count of router
violations; sign-off runs 9, 12, 14, 16, 18, 24, 25, 29, 30, 32, 33, 39, 41, 42, 48, 56, 58, 60, 61, 63, 67, 68, 72, 73, 74, 77, 81, 84, 85, 88, 92, 93, 95 and 96 are in the records. Area is the placed standard
cell and macro area. The commit is the one whose files made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - 1 first synthesis
     - 06d5320
     - synthesis
     - -53 (estimate)
     - -1,566 (estimate)
     - 
     - 
     - 
     - 12,799
   * - 2 floorplan at 62%
     - 358d6f7
     - floorplan (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 3 trial at 59.4%
     - 358d6f7 with a scratch setting
     - placement
     - +54.7
     - 0
     - -6.8
     - 
     - 
     - 
   * - 4 rearranged tiles
     - 45bf54d
     - placement
     - +35.6
     - 0
     - -6.8 (func), -24.6 (scan)
     - none predicted
     - 
     - 14,296
   * - 5 first clock tree
     - 1f79ff0
     - clock tree
     - -149.9 (func SS)
     - -989.4
     - -59.5 (shift and capture SS)
     - 
     - 
     - 15,484
   * - 6 clock tree after the scan-port fix and gate cloning
     - 9613118
     - clock tree
     - +16.3 (func SS)
     - 0
     - +7.2 (FF)
     - 
     - 
     - 14,821
   * - 7 first full route
     - 643bd72
     - GDS
     - +26.3 (func SS, extracted)
     - 0
     - +6.5 (FF)
     - 15 tracks, all with free tracks
     - 1,217
     - 
   * - 8 store pins between M5 tracks
     - 90041d5
     - GDS, whole sign-off
     - +8.6 (func SS, extracted)
     - 0
     - +4.1 (FF)
     - 4 tracks, all with free tracks
     - 0
     - 15,213
   * - 10 memories clocked up their branch (dropped)
     - 90041d5 with a scratch change
     - GDS
     - +44.6 (func SS, extracted)
     - 0
     - +5.9 (FF)
     - 
     - 0
     - 
   * - 11 port buffers, scan names, memory clock buffers
     - 3bb94d4
     - GDS, whole sign-off
     - +67.5 (func SS, extracted)
     - 0
     - +8.4 (FF)
     - 
     - 0
     - 15,054
   * - 13 memory clock buffers two levels up
     - bae3cf8
     - GDS
     - +45.8 (func SS, extracted)
     - 0
     - +8.1 (FF)
     - 
     - 0
     - 14,820
   * - 14 denser M5 over the memories and M7
     - bae3cf8 with the M5 and M7 straps of 7b5f176
     - GDS, whole sign-off
     - +46.6 (func SS, extracted)
     - 0
     - +8.2 (FF)
     - 
     - 0
     - 
   * - 15 denser M8 and M9, memory clock buffers off gate outputs
     - 7b5f176
     - GDS, whole sign-off (run 16)
     - +30.8 (func SS, extracted)
     - 0
     - +6.2 (FF)
     - 
     - 0
     - 14,814
   * - 17 ECO port and clock-gate buffers
     - dc83779
     - GDS, whole sign-off (run 18)
     - +26.3 (func SS, extracted)
     - 0
     - +6.2 (FF)
     - 
     - 0
     - 14,814
   * - 19 run 17's flow rebuilt on a fresh machine
     - 42d5640
     - GDS
     - +26.3 (func SS, extracted)
     - 0
     - +6.2 (FF)
     - 
     - 0
     - 14,814
   * - 20 estimates from the extraction rules
     - uncommitted, before c0664fd
     - GDS
     - +52.1 (func SS, extracted)
     - 0
     - +8.1 (FF)
     - 
     - 0
     - 
   * - 21 root trim after routing
     - uncommitted, before c0664fd
     - GDS
     - +52.1 (func SS, extracted)
     - 0
     - +8.1 (FF)
     - 
     - 0
     - 
   * - 22 roots matched at the port registers
     - c0664fd
     - GDS
     - +58.8 (func SS, extracted)
     - 0
     - +8.0 (FF)
     - 
     - 0
     - 14,856
   * - 23 tree heads left out of the trim
     - 5212458
     - GDS
     - +38.6 (func SS, extracted)
     - 0
     - +6.9 (FF)
     - 
     - 0
     - 14,855
   * - 24 first release run, fresh clone
     - bc45f72
     - GDS, whole sign-off, hand-off (record failed)
     - +38.6 (func SS, extracted); sign-off +44.6
     - 0
     - +6.9 (FF); sign-off +2.6
     - 
     - 0
     - 14,855
   * - 25 release 1.0, fresh clone
     - 7774cf9
     - GDS, whole sign-off, hand-off: SIGNOFF PASS
     - +38.6 (func SS, extracted); sign-off +44.6
     - 0
     - +6.9 (FF); sign-off +2.6
     - 
     - 0
     - 14,855
   * - 26 spare cluster grid, four trials
     - working tree
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - 27 first layout with spares, core moved by a row
     - working tree
     - routing (ECO stopped at extraction)
     - 
     - 
     - 
     - 
     - 3
     - 
   * - 28 release 1.1 layout, outline frozen
     - 8013d3d
     - GDS
     - +53.8 (func SS, extracted)
     - 0
     - +7.6 (FF)
     - 
     - 0
     - 14,904
   * - 29 record on the 1.1 layout
     - ac0d902
     - GDS, whole sign-off with ``--record``, hand-off: SIGNOFF PASS
     - +53.8 (func SS, extracted); sign-off +58.5
     - 0
     - +7.6 (FF); sign-off +7.3
     - 
     - 0
     - 14,904
   * - 30 release 1.1, fresh clone, release bars
     - 7247107
     - GDS, whole sign-off with ``--release``, hand-off: SIGNOFF PASS
     - +53.8 (func SS, extracted); sign-off +58.5
     - 0
     - +7.6 (FF); sign-off +7.3
     - 
     - 0
     - 14,904
   * - 31 revision 0x02, metal-only stage and its checks
     - 8f91a3e
     - change routed on M2 to M5 (18 nets), final views, GDS; frozen 16 of
       16, equiv, rtl and the project's checks
     - +53.8 (func SS, extracted)
     - 0
     - +7.6 (FF); +19.3 at the change's register inputs
     - 
     - 0
     - 14,904
   * - 32 revision 0x02, record run
     - 8f91a3e
     - whole sign-off with ``--record``: SIGNOFF PASS; own checks one by one
     - +53.8 (func SS, extracted); sign-off +58.5
     - 0
     - +7.6 (FF); sign-off +7.3
     - 
     - 0
     - 14,904
   * - 33 release 1.2, fresh clone, release bars
     - 8ac1484
     - GDS of 1.1 and of the change, whole sign-off with ``--release``,
       hand-off: SIGNOFF PASS
     - +53.8 (func SS, extracted); sign-off +58.5
     - 0
     - +7.6 (FF); sign-off +7.3
     - 
     - 0
     - 14,904
   * - 34 release 2.0, memory gates, first clock tree
     - 39bd84d, gates left as the RTL's ICGx2
     - clock tree (stopped there): write pins -47.5 ps before repair,
       11,340 hold buffers in shift, hold cells 9.30%
     - +6.2 (func SS, tree stage)
     - 0
     - +5.4 (FF)
     - 
     - 
     - 15,586 (tree stage)
   * - 35 memory gates sized to ICGx8DC
     - 39bd84d
     - GDS; power check 165.18 mW, IR drop passed
     - +58.5 (func SS, extracted)
     - 0
     - +8.5 (FF)
     - 27, 10 after repair
     - 0
     - 15,078 (tree stage)
   * - 36 scan outputs under a tile channel
     - 4ecee9e
     - GDS; timing report: skew 67.2 and 70.1 ps, hold cells 6.54%
     - +69.2 (func SS, extracted)
     - 0
     - +7.8 (FF)
     - 14, 6 after repair
     - 0
     - 15,191 (tree stage)
   * - 37 gates three levels up, observation flops delayed
     - 4ecee9e with the tree settings of the record Power recovery
     - GDS; timing report: ``clk_core`` skew 73.0 ps, hold cells 6.57%
     - +52.9 (func SS, extracted)
     - 0
     - +7.7 (FF)
     - 16, 5 after repair
     - 0
     - 15,155 (tree stage)
   * - 38 write gates two levels up, read gates to the read-side gate
     - 65ef6ae
     - GDS; timing report: every limit met, skew 37.5, 55.5 and 10.5 ps,
       hold cells 5.55%
     - +62.2 (func SS, extracted)
     - 0
     - +8.8 (FF)
     - 16, 9 after repair
     - 0
     - 15,142 (tree stage)
   * - 39 release 2.0, first record run
     - 65ef6ae
     - whole sign-off with ``--record``: SIGNOFF FAIL on ``clocks`` alone
       (clock slew 61.8 ps at TT on 8 read observation flops, against
       60 ps); power 165.71 mW; every own part passed
     - +62.2 (func SS, extracted); sign-off +69.9
     - 0
     - +8.8 (FF); sign-off +8.4
     - 16, 9 after repair
     - 0
     - 15,142 (tree stage)
   * - 40 memory clock pins on buffers behind the gates
     - 6690cc8
     - GDS; timing report: every limit met, skew 20.2, 56.9 and 10.4 ps,
       hold cells 5.87%
     - +65.8 (func SS, extracted)
     - 0
     - +8.5 (FF)
     - 19, 16 after repair
     - 0
     - 15,170
   * - 41 release 2.0, record run
     - 6690cc8
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed; every own
       part passed; power 165.66 mW
     - +65.8 (func SS, extracted); sign-off +76.0
     - 0
     - +8.5 (FF); sign-off +8.0
     - 19, 16 after repair
     - 0
     - 15,170
   * - 42 release 2.0, fresh clone, release bars
     - 88f758f
     - GDS, whole sign-off with ``--release``, hand-off: SIGNOFF PASS, 29
       passed; every own part passed
     - +65.8 (func SS, extracted); sign-off +76.0
     - 0
     - +8.5 (FF); sign-off +8.0
     - 19, 16 after repair
     - 0
     - 15,170
   * - 43 derivative, first layout
     - 5ed2c6c, before commit
     - routed, ECO
     - +64.8
     - 0
     - +3.9 (FF)
     - 1 after repair
     - 0
     - 
   * - 44 derivative, chains cut by y across the rows
     - before 501e54b
     - routed, ECO
     - +62.3
     - 0
     - +7.2 (FF)
     - 1
     - 0
     - 
   * - 45 derivative, chains along the rows, route mends misses only
     - before 501e54b
     - routed, ECO
     - +71.5
     - 0
     - +1.1 (FF)
     - 3
     - 0
     - 
   * - 46 derivative, run 45's tree, 5 ps in shift only
     - before 501e54b
     - routed, ECO
     - +65.1
     - 0
     - +7.5 (FF)
     - 3
     - 0
     - 
   * - 47 derivative, make, store mouths as placed
     - 5ed2c6c
     - GDS
     - +58.4
     - 0
     - +6.5 (FF)
     - 5
     - 0
     - 
   * - 48 block, record run
     - 0316465
     - whole sign-off with --record: SIGNOFF PASS, 28 passed
     - +65.8; sign-off +76.0
     - 0
     - +8.5 (FF); sign-off +8.0
     - 16
     - 0
     - 
   * - 49 derivative, spare pitch 19 um
     - before 501e54b
     - clock tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - 50 derivative, spare search 14 um
     - before 501e54b
     - GDS
     - +63.7
     - 0
     - +0.7 (FF)
     - 
     - 0
     - 
   * - 51 derivative, run 50's tree, misses only
     - before 501e54b
     - routed, ECO
     - +51.3
     - 0
     - +1.7 (FF)
     - 
     - 0
     - 
   * - 52, 53 derivative, payload clock buffers a level higher
     - before 501e54b
     - routed, failed
     - 
     - 
     - 
     - 
     - 16
     - 
   * - 54 derivative, roots trimmed after repair
     - before 88f4f8c
     - routed, failed at extraction
     - 
     - 
     - 
     - 
     - 27
     - 
   * - 55 derivative, final layout
     - 88f4f8c
     - GDS
     - +63.7
     - 0
     - +0.6 (FF); own timer +0.9
     - 
     - 0
     - 
   * - 56 derivative, record run on run 55
     - 88f4f8c
     - whole sign-off with --record: failed on hold, 22 client inputs at FF in the scan modes
     - +63.7 (ECO)
     - 0
     - sign-off -5.1 (FF)
     - 
     - 0
     - 
   * - 57 derivative, client inputs padded in the ECO
     - 1c41471
     - GDS
     - +63.7
     - 0
     - +2.4 (FF)
     - 
     - 0
     - 
   * - 58 derivative, record run on run 57
     - 1c41471
     - whole sign-off with --record: failed on hold, 5 synchronizer first stages at FF in the scan modes
     - +63.7 (ECO)
     - 0
     - sign-off -3.2 (FF)
     - 
     - 0
     - 
   * - 59 derivative, first stages padded in the ECO
     - 225d4f6
     - GDS
     - +63.7
     - 0
     - +2.4 (FF)
     - 
     - 0
     - 
   * - 60 derivative, record run
     - 225d4f6
     - whole sign-off with --record: SIGNOFF PASS, 28 passed; hand-off's model check failed
     - +64.9; sign-off +66.0
     - 0
     - +2.4 (FF); sign-off +0.03
     - 6, 3 after repair
     - 0
     - 
   * - 61 release 2.1, fresh clone, release bars, both levels
     - d87cb60
     - GDS of both, whole sign-off of both with --release, hand-off: SIGNOFF PASS for both, 29 passed each; the derivative's hand-off failed
     - block +65.8, sign-off +76.0; derivative +64.9, sign-off +66.0
     - 0
     - block +8.5 (FF), sign-off +8.0; derivative +2.4, sign-off +0.03
     - block 19, derivative 6
     - 0
     - 
   * - 62 both levels, timing models with joint-input timing off
     - 89befdb
     - hand-off of both levels on the layouts of runs 42 and 59: every model arc within 1 ps of flat timing
     - 
     - 
     - 
     - 
     - 
     - 
   * - 63 release 2.1, fresh clone, release bars, both levels
     - 89befdb
     - GDS of both, whole sign-off of both with --release, hand-off: SIGNOFF PASS for both, 29 passed each; every own part of both passed
     - block +65.8, sign-off +76.0; derivative +64.9, sign-off +66.0
     - 0
     - block +8.5 (FF), sign-off +8.0; derivative +2.4, sign-off +0.03
     - block 19, derivative 6
     - 0
     - 
   * - 64 derivative, client floor 14 ps and a 6 ps hold repair in the ECO
     - bfbfcf4's parent with trial settings
     - GDS; hold cells 6.84%, rejected
     - +63.7
     - 0
     - +6.4 (FF)
     - 
     - 
     - 
   * - 65 derivative, ends under 6 ps padded one by one
     - bfbfcf4's parent with trial settings
     - GDS, sign-off timing checks: hold +0.2 ps on scan_en
     - +63.1; sign-off +66.2
     - 0
     - +6.0 (FF); sign-off +0.2
     - 
     - 
     - 
   * - 66 derivative, every input port's floor, two rounds
     - bfbfcf4
     - GDS, sign-off timing checks
     - +63.2; sign-off +66.2
     - 0
     - +6.0 (FF); sign-off +4.8
     - 
     - 
     - 
   * - 67 derivative, record run
     - bfbfcf4
     - whole sign-off with --record: SIGNOFF PASS, 28 passed; every own part passed
     - +64.3; sign-off +66.2
     - 0
     - +6.0 (FF); sign-off +4.8
     - 
     - 0
     - 
   * - 68 release 2.1, fresh clone, release bars, both levels
     - 0de5368
     - GDS of both, whole sign-off of both with --release, hand-off: SIGNOFF PASS for both, 29 passed each; every own part of both passed
     - block +65.8, sign-off +76.0; derivative +64.3, sign-off +66.2
     - 0
     - block +8.5 (FF), sign-off +8.0; derivative +6.0, sign-off +4.8
     - block 19, derivative 6
     - 0
     - 
   * - 69 new RTL (Annex D JC bytes, switch pacing), both levels
     - 4d29b2f
     - GDS of both, timing reports: the block's hold cells over the limit
     - block +23.2; derivative +50.6
     - 0
     - block +8.9 (FF); derivative +8.0
     - 
     - 0
     - 
   * - 70 write gates under the clk_rx root, both levels
     - bc577ac with the block's run-69 level settings
     - GDS of both, timing reports: the block's hold cells at 6.18%; the derivative's DEF as run 69
     - block +13.7; derivative +50.6
     - 0
     - block +7.8 (FF); derivative +8.0
     - 
     - 0
     - 
   * - 71 block with the hold-cell budget and ECO hold floors
     - bc577ac
     - GDS, timing report: every limit met, hold cells 5.35%
     - +19.8
     - 0
     - +7.3 (FF)
     - 
     - 0
     - 
   * - 72 derivative, record run
     - bc577ac
     - whole sign-off with --record: SIGNOFF PASS, 28 passed; every own part passed
     - +50.6; sign-off +62.8
     - 0
     - +8.0 (FF); sign-off +7.6
     - 2, then 8 after repair
     - 0
     - 
   * - 73 block, record run
     - bc577ac
     - whole sign-off with --record: SIGNOFF PASS, 28 passed; every own part passed
     - +19.8; sign-off +27.9
     - 0
     - +7.3 (FF); sign-off +6.7
     - 22, then 4 after repair
     - 0
     - 
   * - 74 release 2.2, fresh clone, release bars, both levels
     - 5e0f44b
     - GDS of both, whole sign-off of both with --release, hand-off: SIGNOFF PASS for both, 29 passed each; every own part of both passed
     - block +19.8, sign-off +27.9; derivative +50.6, sign-off +62.8
     - 0
     - block +7.3 (FF), sign-off +6.7; derivative +8.0, sign-off +7.6
     - block 4, derivative 8
     - 0
     - 
   * - 75 an earlier form of the pacing mend, both levels
     - 6504d2f with that RTL in the working tree
     - GDS of both
     - block +49.0; derivative +61.4
     - 0
     - block +6.1 (FF); derivative +6.5
     - 
     - 0
     - 
   * - 76 pacing independent of the skews, both levels
     - b85e11a
     - GDS of both, timing reports: the derivative's clk_core insertion and skew over the trees missed
     - block +54.8; derivative +36.4
     - 0
     - block +7.8 (FF); derivative +7.5
     - block 17, derivative 4
     - 0
     - 
   * - 77 block, record run
     - b85e11a
     - whole sign-off with --record: SIGNOFF PASS, 28 passed; every own part passed
     - +54.8; sign-off +60.2
     - 0
     - +7.8 (FF); sign-off +7.1
     - 17, then 17 after repair
     - 0
     - 
   * - 78 derivative, record run on run 76's layout
     - b85e11a
     - stopped after its own timing report failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - 79 derivative, every late or early root searched on legal places
     - b85e11a with that tree stage in the working tree
     - GDS: clk_reg insertion 405.3 ps
     - +66.9
     - 0
     - +6.4 (FF)
     - 
     - 0
     - 
   * - 80 derivative, a late root searched on legal places
     - ec08582
     - GDS, timing report: every limit met
     - +61.0
     - 0
     - +7.3 (FF)
     - 
     - 0
     - 
   * - 81 derivative, record run on run 80's layout
     - ec08582
     - whole sign-off with --record: SIGNOFF FAIL on crossings, a synchronizer's first stage ending scan chain 6
     - +61.0
     - 0
     - +7.3 (FF)
     - 
     - 0
     - 
   * - 82 derivative, no chain ending on a buffered synchronizer
     - ec08582 with that scan stitch in the working tree
     - GDS: clk_reg insertion 390.4 ps
     - +48.5
     - 0
     - +6.6 (FF)
     - 
     - 0
     - 
   * - 83 derivative, retrim 8 ps early
     - a99e1a1
     - GDS, timing report: every limit met
     - +67.6
     - 0
     - +6.4 (FF)
     - 
     - 0
     - 
   * - 84 derivative, record run
     - a99e1a1
     - whole sign-off with --record: SIGNOFF PASS, 28 passed; every own part passed
     - +67.6; sign-off +75.5
     - 0
     - +6.4 (FF); sign-off +6.0
     - 2, then 2 after repair
     - 0
     - 
   * - 85 release 2.3, fresh clone, release bars, both levels
     - 06cb023
     - GDS of both, whole sign-off of both with --release, hand-off: SIGNOFF PASS for both, 29 passed each; every own part of both passed
     - block +54.8, sign-off +60.2; derivative +67.6, sign-off +75.5
     - 0
     - block +7.8 (FF), sign-off +7.1; derivative +6.4, sign-off +6.0
     - block 17, derivative 2
     - 0
     - 
   * - 86 block, scrambler state registered, channels capped in global placement
     - 868d7f2
     - GDS, timing report and floorplan check: every limit met
     - +78.1
     - 0
     - +6.7 (FF)
     - 
     - 0
     - 
   * - 87 derivative, the same
     - 868d7f2
     - GDS, timing report and floorplan check: every limit met
     - +65.9
     - 0
     - +6.0 (FF)
     - 3, then 0 after repair
     - 0
     - 
   * - 88 block, record run on run 86's layout
     - 868d7f2
     - whole sign-off with --record: SIGNOFF PASS, 28 passed; the spare check failed, 56 clusters against 60
     - +78.1; sign-off +84.2
     - 0
     - +6.7 (FF); sign-off +1.8 (shift, FF)
     - 
     - 0
     - 
   * - 89 block, spare grid of 11 um over the dense box
     - 868d7f2 with that setting in the working tree
     - GDS, timing report: every limit met; 66 clusters
     - +72.4
     - 0
     - +6.2 (FF)
     - 
     - 0
     - 
   * - 90 derivative, the same
     - 868d7f2 with that setting in the working tree
     - GDS, timing report: hold cells 6.03%, over 6%
     - +5.0
     - 0
     - +6.1 (FF)
     - 
     - 0
     - 
   * - 91 block, spare clusters searched 14 um
     - dea50d0
     - GDS, timing report and floorplan check: every limit met; 70 clusters
     - +69.3
     - 0
     - +6.4 (FF)
     - 7, then 3 after repair
     - 0
     - 
   * - 92 block, record run
     - dea50d0
     - whole sign-off with --record: SIGNOFF PASS, 28 passed; every own part passed
     - +69.3; sign-off +76.7
     - 0
     - +6.4 (FF); sign-off +5.6
     - 7, then 3 after repair
     - 0
     - 
   * - 93 derivative, record run on run 87's layout
     - dea50d0
     - whole sign-off with --record: SIGNOFF FAIL on clocks, 62.9 ps of clock slew at TT after a copy of lane 17's read gate
     - +65.9; sign-off +67.5
     - 0
     - +6.0 (FF); sign-off +5.3
     - 3, then 0 after repair
     - 0
     - 
   * - 94 derivative, a clock buffer after a gate with spread registers
     - 0c834c4
     - GDS, timing report: every limit met; the sign-off command's clocks check alone passed
     - +65.9
     - 0
     - +6.0 (FF)
     - 3, then 0 after repair
     - 0
     - 
   * - 95 derivative, record run
     - 0c834c4
     - whole sign-off with --record: SIGNOFF PASS, 28 passed; every own part passed
     - +65.9; sign-off +67.5
     - 0
     - +6.0 (FF); sign-off +5.3
     - 3, then 0 after repair
     - 0
     - 
   * - 96 release 2.4, fresh clone, release bars, both levels
     - 5e8af93
     - GDS of both, whole sign-off of both with --release, hand-off: SIGNOFF PASS for both, 29 passed each; every own part of both passed
     - block +69.3, sign-off +76.7; derivative +65.9, sign-off +67.5
     - 0
     - block +6.4 (FF), sign-off +5.6; derivative +6.0, sign-off +5.3
     - block 3, derivative 0
     - 0
     - 

Records of the runs that decided something:

* ``runs/01_first_synthesis.rst``: cell count by unit and the sizing parameter
* ``runs/02_floorplan_62.rst``: the lane bank at 62% and its rearrangement
* ``runs/03_first_clock_tree.rst``: the first clock tree, its slack and hold
  buffers
* ``runs/04_mutants.rst``: the mutant survivors and the bench checks that answer
  them
* ``runs/05_routing.rst``: the clock trees of run 6, the store pins that the
  router could not reach (runs 7 and 8) and the hold cells
* ``runs/06_first_signoff.rst``: the first whole sign-off run (run 9, on the
  layout of run 8) and the fixes it called for
* ``runs/07_closure.rst``: the later sign-off runs, the hold-cell share, the
  IR drop, the ECO and RTL freeze
* ``runs/08_floorplan_units.rst``: where each unit places, the lanes against
  their tiles, and a placement trial that weights the lane nets
* ``runs/09_insertion_delay.rst``: why the extracted trees came out short of
  380 ps, and the fix (runs 19 to 23)
* ``runs/10_release.rst``: the release runs from fresh clones (runs 24 and
  25, release 1.0, and run 30, release 1.1)
* ``runs/11_spares.rst``: the spare cluster grid, the outline frozen against
  the revision ties, the 1.1 layout and its record (runs 26 to 29)
* ``runs/12_metal_change.rst``: revision 0x02 as a metal-only change, its
  budget, routing, equivalence proof, record and release runs (runs 31 to 33)
* ``runs/15_derivative.rst``: the north-south derivative, its floorplan,
  first placement against the block's, the hold-cell runs and the final
  layout (runs 43 to 59), its record and release runs, and the timing
  model's joint-input gap (run 62)
* ``runs/13_power.rst``: release 2.0, the memory gates on the clock trees,
  the power they recover, the global-routing overflow and the input-port
  buffers (runs 34 to 40), and the record and release runs (41 and 42)
* ``runs/14_tight_figures.rst``: the ``clk_rx`` sinks that set the skew of
  release 2.0 and the endpoints that its hold cells pad, read on the final
  database of run 42
* ``runs/16_switches.rst``: the JC bytes of Annex D and the pacing of the
  mapped stream across a switch, the new layouts of both levels (runs 69 to
  71), and the record and release runs (runs 72 to 74)
* ``runs/17_skew_pacing.rst``: the pacing made independent of the lanes'
  skews, its bench, the new layouts and the derivative's clock roots and scan
  chain ends (runs 75 to 83), and the record and release runs (runs 77, 84
  and 85)
* ``runs/18_floorplan_area.rst``: the floorplan checks that CI failed at
  release 2.3, the scrambler's registers, the channel caps in global
  placement, the block's spare search and the derivative's clock slew (runs
  86 to 94), and the record and release runs (92, 95 and 96)
* ``runs/19_client_reset_fill.rst``: what a client reset leaves in the
  payload store's fill, from the front chain's unit bench on release 2.4's
  RTL, and which lock sets the replacement's pace
