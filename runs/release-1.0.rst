Release 1.0
===========

The release runs and the hand-off views were made from a clone of commit
6dd6767 under the project's parent folder, so that sign-off compared the
locked limits, with ``build/`` holding its own ``signoff/`` folder and the
routed levels of the sixth clean-checkout build (commit de7e111; run
record "Clean-checkout sign-off: sixth build"). Between de7e111 and
6dd6767 only make files of reports and own checks, their scripts,
documents and a comment of the top's sign-off configuration changed. No
flow stage reads any of them, so ``make handoff`` was given the two final
stages as made (``-o``) and did not start the flow.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 4 --out build/signoff/LEVEL``,
the partition first, so that the top's ``levels`` check read the
partition's release run. A release compares its figures with
``runs/signoff.csv`` and cannot write it, so both runs compared with the
record of commit 6dd6767 (the fifth build's, whose partition is the same
layout): 17 of 17 figures were within the tolerance at each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - hough_part
     - ebsd_hough
   * - verdict
     - SIGNOFF PASS, 30 passed (frozen, rebuilt, levels, faults not
       applicable)
     - SIGNOFF PASS, 31 passed (frozen, rebuilt, faults not applicable)
   * - wall time
     - 1,913 s (drc 1,804 s, mutants 1,905 s)
     - 3,675 s (drc 3,663 s, mutants 3,641 s)
   * - lock
     - 2 of 2 locked files unchanged
     - 2 of 2 locked files unchanged
   * - setup, func, slow
     - +0.043 ns, ``pk_credit`` to ``u_peak_out/pk_credit_q``
     - +0.345 ns, ``band_tready`` to ``u_regs/patterns[30]``
   * - hold, fast
     - +0.056 ns, into an accumulator SRAM's ``A_DIN[1]``
     - +0.087 ns, ``u_peak_return/far_data[137]`` to a sorter FIFO's scan
       input
   * - mutants, the design's own bench
     - 96.7% (29 of 30), control 85% (17 of 20)
     - 86.7% (26 of 30; 29 proved equivalent), control 90% (18 of 20)
   * - coverage, lines and branches
     - 99.8%, 99.0%
     - 99.9%, 99.4%
   * - IR drop, VDD / VSS
     - 0.092% / 0.107%
     - 0.107% / 0.148%
   * - power, workload
     - 48.5 mW
     - 215.9 mW

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules
out. The partition passed them in the sixth build's own sign-off run.

Hand-off views
--------------

``make -j 2 handoff NUM_CORES=6 -o hough_part-abstract -o ebsd_hough-final``
in the same clone took 254 s and wrote 24 files. The partition's Liberty
and LEF equal, below their notes, the views that the top was built on
(``handoff-same-views``)::

  handoff: the partition's Liberty and LEF equal the views that the top reads
  handoff_manifest: 24 files in build/handoff/MANIFEST

.. list-table::
   :header-rows: 1

   * - File
     - ebsd_hough (bytes)
     - hough_part (bytes)
   * - ``LEVEL.gds``
     - 150,989,672
     - 67,809,816
   * - ``LEVEL.lef``
     - 55,604
     - 36,406
   * - ``LEVEL.v``
     - 5,439,951
     - 8,624,094
   * - ``LEVEL.physical.v``
     - 31,015,552
     - 19,819,127
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 167,821, 167,761, 167,815
     - 118,323, 118,315, 118,324
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 44,078,626, 44,086,169, 44,096,696
     - 47,296,532, 47,304,981, 47,319,172
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - 82,102, 82,104
     - 73,735, 73,737

The reports that go with the views are ``runs/eol-timing.rst`` and
``runs/handoff-reports.rst``, both generated from these release runs.

Open items
----------

* ``antenna_hierarchy`` (``signoff/pending``, a gap of the tool):
  sign-off's antenna check cannot see the partition's wire behind a
  partition pin. The strict antenna deck stands in for it and passes on
  this layout (worst ratio 212.6 at Metal4, 3 nets from 200 to 220).
* The kit's SRAMs have no fast view at -40 C, and the top's DRC runs
  without the extra rules (Integration notes, section Open items and
  estimates).
