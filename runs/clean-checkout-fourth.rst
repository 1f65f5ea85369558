Clean-checkout sign-off: fourth build
=====================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone of commit e3f3539
with an empty ``build/``, started at 05:34 UTC, with no commit pulled and
no stage run by hand. It is the first build with the partition's abstract
carrying antenna values (commit 9cf27e7) and with the top's output-port
hold margin in the post-route repair (604c9a7) from the start. This record
was written while the run went on; it gives what had finished at 07:51 UTC.

Stage times
-----------

The flows ran beside a CI run for their first 12 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - synthesis
     - 32 s
     - 16 s
   * - floorplan
     - 33 s
     - 13 s
   * - global placement
     - 231 s
     - 323 s
   * - detailed placement, scan
     - 88 s
     - 47 s
   * - clock tree
     - 131 s
     - 134 s
   * - global route and the trunk pass
     - 667 s
     - 275 s
   * - route, trunk reroute, antenna repair
     - 1,028 s
     - 930 s
   * - post-route repair
     - 92 s, passed unchanged
     - 491 s, 40 cells (38 port delay cells), 88 nets, 0 open
   * - final
     - 184 s
     - 207 s
   * - abstract
     - 82 s, 163 pins given antenna values (113 gate areas, 50
       diffusion areas)
     -

The partition came out as in the third build (same route figures, same
post-route check: setup +0.057, hold +0.034 ns).

The top with the antenna values
-------------------------------

Global routing's antenna repair took the same course as before (103, 27,
4, 0 violations). After the detailed route the top's check found 7 nets
over a rule against 6 in the third build; the new one is ``net18813``,
into ``u_part0/grp_data[24]`` and ``u_part1/grp_data[24]``, which the
strict deck had found at 310.0 in the third build. The repair session left
one net: ``u_sobel/gradient_valid``, a Metal2 ratio of 313.7 at the scan
input of ``u_sobel/gradient_y[1]``, which the same session had mended in
the third build. The route stage then wrote the route with that net over
the rule, and the post-route repair does not repair antennas, so the top's
sign-off antenna check is expected to fail on it.

A second round in a session of its own, on a copy of that route, took the
count from 1 to 0 (build variants ``ant2``, ``ant3``). The route stage now
runs such rounds until none is left, up to three (commit f23a32f).

Own checks
----------

In ``make signoff``'s own-check step, on the final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, slow: setup / hold
     - +0.071 / +0.200 ns, PASS
   * - flat timing, fast: setup / hold
     - +3.086 / +0.078 ns, PASS
   * - insertion delay / skew, slow
     - 3.820 / 0.676 ns, PASS
   * - insertion delay / skew, fast
     - 1.926 / 0.432 ns, PASS
   * - clock trunk below Metal4 beyond pin access
     - partition 0 um, top 0 um (1.2 um of pin access), PASS
   * - scan shift, 19 chains; four-state reset simulation
     - PASS; PASS
   * - utilization; hold share (partition / top); channels
     - 53.0%; 3.09% / 2.48%; 39.68 um: PASS
   * - strict antenna deck on the top's GDS
     - FAIL: 3 nets over 220, 2 from 200 to 220

The strict deck's nets, against the third build:

.. list-table::
   :header-rows: 1

   * - Net (gate)
     - Third build
     - Fourth build
   * - ``grp_data[24]`` into ``u_part0`` (input hold cell)
     - 310.0, Metal4
     - below 200: the top's repair now sees it and mended it
   * - ``cfg_data[20]`` into ``u_part0`` and ``u_part1``
     - 238.8, Metal4
     - 238.8, Metal4
   * - ``grp_data[27]`` into ``u_part0`` and ``u_part1``
     - 245.0, Metal4
     - 245.0, Metal4
   * - the top's scan input at (2,587.5, 2,943.3), in ``u_sobel``
     - below 200
     - 316.2, Metal2: the net that the repair session left
       (``u_sobel/gradient_valid``), which a second round mends
   * - an SRAM pin of the line buffer; of a partition bank
     - 208.8; 210.8
     - 208.8; 210.8

For ``cfg_data[20]`` and ``grp_data[27]`` the kit's rules, as the flow's
and sign-off's checks read them, count the diode beside the partition
pin, and the strict deck does not; by the strict deck's rule that means
the diode joins the net above Metal4 (the layout was not examined there).
These two are the strict deck's misses that no flow change has yet
addressed.

Sign-off
--------

``hough_part``: SIGNOFF PASS, 28 passed (N/A: lock, frozen, rebuilt,
levels, faults, record), setup +0.049 ns, hold +0.053 ns, drc with the extra
rules 5,696 s, the whole run 06:16 to 07:51 UTC.

``ebsd_hough``: its run started at 07:51 and had not ended when this
record was written. Its antenna check is expected to fail on
``u_sobel/gradient_valid``.
