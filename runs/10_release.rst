Release runs
============

The release run is ``make signoff`` in a fresh clone of the repository with
an empty ``build/`` and an empty home folder, as a new user would run it. It
builds the flow to GDS, runs the whole sign-off, the timing and hold reports,
the scan-shift and four-state reset checks, the equivalence proof of the final
netlist and the hand-off views, and fails if any part failed. From release
1.1 on it is ``make release``, the same under the sign-off command's release
bars, with the spare check among the parts.

Run 24, commit bc45f72
----------------------

The flow repeated run 23 exactly (synthesis 11 s, placement 17 s, clock trees
183 s, routing 141 s, ECO 105 s, GDS 77 s). Every part but the sign-off
command passed. The sign-off run took 67 minutes, most of it in the mutant
runs (4,005 s), and ended::

   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.044638, recorded as 0.030063 (within 0.0142)
   SIGNOFF FAIL gmp_mapper (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares the run's main figures with ``runs/signoff.csv``,
which still held run 18's figures from the layout of run 17. The setup slack
had moved from +30.1 to +44.6 ps with the new trees, beyond 2% of the period,
so the record had to be renewed, as the sign-off command's manual asks after
a change that moves the figures. Every other check passed. The goals check
lists all three locked goals with their figures::

   bench_client_gbps      103.14 (at least 103.12)
   bench_request_latency  5 (at most 6)
   die_area_um2           21920 (at most 21921)

The record was renewed in the same clone with the checks whose figures had
moved (``signoff run signoff/gmp_mapper.toml --only slack,power,routing,size
--record``), and ``runs/signoff.csv`` committed from it. That run wrote six
figures (synthesized cells, wire length, power, period, setup and hold slack);
the others, ``cell_area_um2`` among them (9,605 recorded, 9,645.5 measured),
stay at run 18's values, within the check's 2%.

The project's own parts of run 24:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - timing report
     - 33 limits read, 0 missed
   * - hold report
     - 10 of 10 hold limits met
   * - scan shift
     - 16 chains judged, 0 checks failed
   * - reset check
     - every checked output known and at its idle value after reset
   * - equivalence
     - RTL with the placed netlist and the placed with the final netlist,
       both EQUIVALENT (exit 0)
   * - hand-off
     - views written and read back; timing model check 0 arcs outside the
       tolerance at SS, TT and FF

Sign-off figures of run 24 that are not in the project's timing report::

   ir drop/VDD pass 2.4801 % (at most 3), 17.4 mV at lane[0].u_deskew.u_ram.u_high (9.52, 11.808)
   ir drop/VSS pass 1.8153 % (at most 3), 12.7 mV at lane[15].u_deskew.u_ram.u_high (95.616, 61.44)
   power total pass 243.2 mW on the run test=workload, mode func, corner TT
   slack setup/func/SS pass 0.044638 ns (at least 0), u_payload_store.write_pointer[0]$_SDFF_PP0_/QN to u_payload_store.g_bank[0].u_ram.u_high/wdata_in[55]
   slack hold/shift/FF pass 0.002607 ns (at least 0), scan_in[15] to u_reg_file.bip[18].u_receiver.history[1]$_DFF_P_/SI

The mutant runs left five survivors, 19, 91, 92, 104 and 105, which the
mutant record explains. The DRC deck ran on 50 of the die's 247 windows, as
the sign-off command chooses.

Run 25, commit 7774cf9: release 1.0
------------------------------------

The second release run started from a fresh clone of commit 7774cf9, which
holds the renewed record and changes no file of the flow, with an empty
``build/`` and an empty home folder. The flow gave the same final DEF as run
24, byte for byte (clock trees 189 s, routing 160 s, ECO 140 s, GDS 99 s), and
``make signoff`` ended with every part passed and exit status 0::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_client_gbps=103.14 bench_request_latency=5 bench_cycles=93909 bench_replacement_gbps=103.12 synth_cells=52064 die_area_um2=21920 core_area_um2=20635 cell_area_um2=9645.5 wire_length_um=4.6611e+05 power_mw=243.21 period_ns=0.709 setup_slack_ns=0.044638 hold_slack_ns=0.002607 timed_endpoints=95831 exceptions=15 excepted_endpoints=6402 max_delays_ns=0.709
   SIGNOFF PASS gmp_mapper: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   timing: 33 limits read, 0 missed and not listed, 0 missing, 0 unparsed
   hold_report: 10 of 10 hold limits met
   PASS scan shift: 16 chains judged, 0 checks failed
   reset_x: PASS, every checked output known and at its idle value after reset
   equivalence: rtl_placed PASS
   equivalence: placed_final PASS
   readback: GDS and LEF read back
   check: 0 arcs outside the tolerance or missing
   signoff: every part passed

The lock check is not applicable in a clone that has no locked limits beside
it. The project's copy of the locked limits was compared with the lock
folder in the working tree, and the files are equal. The hold report of this
run is ``doc/hold_report.rst``, and the README's targets table gives every
target against its limit from this run.

Not checked in the release runs: the mutant runs leave survivors 19, 91, 92,
104 and 105 (the mutant record gives the reasons), the DRC deck ran on 50 of
247 windows, and power and IR drop rest on the memories' stated power and
typical-only views.

Run 30, release 1.1, commit 7247107
-----------------------------------

The record had been renewed on the 1.1 layout by run 29 and committed. The
release run was ``make release`` in a fresh clone of 7247107 beside the
locked limits, with an empty ``build/`` and an empty home folder, so the lock
check applied. The flow repeated run 29's layout exactly, with the same final
DEF byte for byte (synthesis 13 s, placement 23 s, clock trees 234 s,
routing 176 s, ECO 149 s, GDS 94 s). The sign-off command ran under its
release bars and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3856 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gmp_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The timing report ran with the release bars too and took no open item
(``timing: release bars, the open items of signoff/pending are not taken``).
Every part of the project's own sign-off passed:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - timing report
     - 33 limits read, 0 missed
   * - hold report
     - 10 of 10 hold limits met
   * - spare check
     - every limit met: 61 clusters, 915 of 915 spares as recorded, 1,830
       inputs tied, 854 outputs unloaded, 26.1 and 18.5 um, 8 revision ties
   * - scan shift
     - 16 chains judged, 122 spare flops skipped, 0 checks failed
   * - reset check
     - every checked output known and at its idle value after reset
   * - equivalence
     - RTL with the placed netlist and the placed with the final netlist,
       both EQUIVALENT (exit 0)
   * - hand-off
     - views written and read back; timing model check 0 arcs outside the
       tolerance, at most 9.9 ps pessimistic (``reg_addr[15]`` setup at SS)

The mutant runs left the same five survivors as release 1.0 (19, 91, 92, 104
and 105). The hold report of this run is ``doc/hold_report.rst``, and the
layout picture of the README was drawn from this run's final DEF. CI passed
26 of 26 steps in another fresh clone of 7247107 with an empty home folder.
