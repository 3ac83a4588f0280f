Metal-only change
=================

Release 1.2 is revision 0x02, which adds ``ALIGN_LOST`` to ``CORE_STATUS``
as a metal-only change on the release 1.1 layout. This record covers the
change's stage and its checks (run 31), the record run (run 32) and the
release run (run 33).

Budget
------

The gate count came first. The base already has the inverted read accept
(``u_reg_file._1522_``) and the decode "address is not 0x0014"
(``u_reg_file._0696_``), found by evaluating every net of the register file
over the 16 address bits and the read accept, so the read strobe takes one
NOR2. The register's next state maps onto an AOI22 and an OAI22 with paired
inputs, the read data onto an AO22, and two inverters give the register value
and the strobe's inverse. That is six gates and one flip-flop. The budget was
nine cells from one cluster, two of them for hold delay. Cluster 27 sits
5 um south of the read logic and of ``reg_rdata[2]``, and the drivers of
every tapped net lie within 10 um of it.

First routing
-------------

The scratch session read the base's DEF, applied the 31 connections of the
record, held the 67,960 other nets as 1,339,456 special shapes, and routed the
18 changed nets in 21 s on 8 threads.

::

    metal_eco: 31 connections, 18 changed nets
    metal_eco: held 67960 nets with 1339456 shapes
    [INFO GRT-0018] Total wirelength: 199 um
    Total wire length = 142 um.
    metal_eco: 0 router violations

The splice replaced 11 nets of the base's DEF and added 7. The final DEF
differs from the base's only in those nets. The ``[frozen]`` check of the
change's configuration then gave 16 of 16 items with no change on the base
layers, placement, pins, ports, clock tree and each layer from V5 to M9, and
``nets_rerouted`` of 18.

Run 31: the change's checks
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - timing report, register inputs of the change
     - setup at least +1,043.9 ps; hold +47.8, +30.1 and +19.3 ps at SS, TT
       and FF in every mode, with no delay cell
   * - timing report, whole layout
     - setup +53.8 ps, hold +18.3, +14.0, +7.6 ps, hold cells 4.74%, all
       as release 1.1
   * - sign-off ``equiv`` and ``rtl``
     - 6 of 6 each, against the resynthesized patched RTL and the patched RTL
   * - spare check with the record
     - pass: 7 of 9 cells and 1 of 1 cluster taken, 60 clusters whole,
       revision 0x02 on 8 of 8 tie cells
   * - scan shift with the record
     - 16 of 16 chains, ``scan_in[15]`` at 797 flip-flops
   * - masks
     - V1, M2, V2, M3, V3, M4, V4 and M5 changed; every base layer, M1 and
       everything from V5 up unchanged

The equivalence proof needed a second attempt. The patched RTL against the
placed netlist with the change's edits found no relation: a trial with the
patched synthesis's stages as hints ended INCONCLUSIVE at its 300 s budget,
with 3,200 registers of the RTL left unknown, and full runs with either
synthesis's stages gave no answer after 10 and 15 minutes and were stopped.
The placed netlist keeps the base's synthesis of the register file, which
neither ladder of stages leads to. Going through the patched synthesis
instead, the three steps passed in 84 s together:

::

    equivalence: spare_27_flop_a paired with u_reg_file.align_lost$_DFF_P_
    equivalence: rtl_synth PASS
    equivalence: synth_placed PASS
    equivalence: placed_final PASS

The record with one wrong edit (the AOI22's B2 pin on the strobe instead of
its inverse) failed ``synth_placed`` with exit 1.

The trial database lost the dont_touch marks of the spares and revision ties
on the way through the DEF, which the spare check caught through the
revision ties (``revision tie cells held dont_touch 0 of 8``). The stage that
reads the spliced DEF now marks them again as placement did (862 marks).

Run 32: record run
------------------

``make signoff-rev02 SIGNOFF_FLAGS=--record`` on commit 8f91a3e, with the
layout of run 31, wrote the change's 17 figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS gmp_mapper_rev02: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       16 of 16 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 4293 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=52178 die_area_um2=21920 wire_length_um=4.6625e+05 power_mw=242.49
      setup_slack_ns=0.058473 hold_slack_ns=0.007313 timed_endpoints=95834 ...

Against release 1.1 (run 30) the change moved the wire length by 73 um, the
timed endpoints by 7 and the synthesized count, which is now that of the
patched RTL and serves only the equivalence proofs, from 52,269 to 52,178.
Setup, hold, IR drop (2.48% VDD, 2.08% VSS) and power did not move. The
mutant survivors were the five of release 1.1 (19, 91, 92, 104, 105), and no
mutant of the change's logic survived.

The project's checks after the command then started to lay the patched RTL
out again in ``build/rev02/``: make does not hand ``-o`` down to a sub-make,
so the parts' sub-make took the change's final database for out of date and
began at the floorplan. The run was stopped in the clock-tree stage, before
it reached the final views, and the placed netlist and chain file that it had
overwritten were made again by ``make rev02``. The change's sign-off now hands
its old-file list to each part, and a change's build refuses a new floorplan
(``make rev02-floorplan`` stops with ``flow: build/rev02/flow takes no new
layout because its database is a change``). The parts then ran one by one on
the same database, each through ``make rev02-PART``, and all passed: the
timing report (43 limits, the change's ten among them), the hold report,
the spare check (62 limits), scan shift (16 of 16 chains, 121 spare
flip-flops skipped), the reset check, the three-step equivalence proof, the
hand-off views with the timing model check (0 arcs outside the tolerance),
and the change's views (8 of 46 mask layers changed, every fixed layer
unchanged, and the abstract equal to release 1.1's).

Run 33: release run
-------------------

A fresh clone of 8ac1484, which holds the record of run 32, beside the locked
limits, with an empty ``build/`` and an empty home folder, ran
``make release-rev02``. It built release 1.1 from synthesis to GDS and its
hand-off abstract, then the change's stage, then the whole sign-off of the
change under the release bars and the project's checks on the changed
database, in 106 minutes:

::

    SIGNOFF PASS gmp_mapper_rev02: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       16 of 16 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 4511 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    timing: 43 limits read, 0 missed and not listed, 0 missing, 0 unparsed
    hold_report: 11 of 11 hold limits met
    PASS scan shift: 16 chains judged, 121 spare flops skipped, 0 checks failed
    equivalence: PASS
    masks: PASS, 8 of 46 layers changed, every fixed layer unchanged
    abstracts: PASS, build/backend/handoff/gmp_mapper.lef and build/rev02/backend/handoff/gmp_mapper.lef describe the same abstract
    signoff: every part passed

The synthesized netlist and the final DEFs of release 1.1 and of the change
were byte-identical to those of the main build, and the timing report equal
line for line. The sign-off figures equal the record of run 32: setup
+58.5 ps, hold +7.3 ps, 466,248 um of wire, 242.5 mW, IR drop 2.48% VDD and
2.08% VSS. The project's timer gave setup +53.8 ps, hold +18.3, +14.0 and
+7.6 ps at SS, TT and FF, +47.8, +30.1 and +19.3 ps at the change's register
inputs, and hold cells at 4.74%. The mutant survivors were again 19, 91, 92,
104 and 105. The hold report of this run is ``doc/hold_report.rst``.
