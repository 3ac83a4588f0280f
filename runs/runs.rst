Runs
====

Each row is one run of the flow at full size. Slack is at SS with 5% OCV and
the clock uncertainty, setup on ``clk_core`` unless a note says otherwise,
hold on ideal clocks before the clock tree and at FF after it. From run 7 on,
slack is the ECO stage's, on extracted wires, and DRC is the count of router
violations; sign-off runs 9, 12, 14, 16, 18, 24, 25, 29, 30, 32 and 33 are in the records. Area is the placed standard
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
