Spare cells
===========

Neither level had a spare cell, so any late logic change would have needed
new cells and new base layers. Both levels now carry clusters of one module
(plan, Spare cells), placed by ``flow/lib/spares.tcl`` right after global
placement and scan stitching. Every input is tied low by the cluster's own
TIELO cell, every output is left open, and the cells stand fixed and
dont_touch from then on. The spare check (``scripts/spares_check.py``,
``make spares-check-dwc_slice`` and ``spares-check-dwc_top``) counts them
and measures the coverage.

Runs
----

``base-1`` is the release 1.0 flow (commit ``afa2377``) rebuilt on this
machine from its committed files. ``spares-a`` added the spares
(``b1e1a25``), and ``spares-b`` renamed their tie nets (``0d76374``). Both
levels were rebuilt from global placement. The figures are the flow's own
final-stage reports unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - figure
     - ``base-1``
     - ``spares-b``
   * - slice clusters, cells, area
     - none
     - 13, 182, 22.9 um2
   * - slice largest distance to a full cluster (limit 25 um)
     -
     - 22.1 um
   * - slice utilization (target 53 to 55%)
     - 53.5%
     - 53.9%
   * - slice setup SS, hold FF
     - +4.3 ps, +9.3 ps
     - +11.8 ps, +7.9 ps
   * - top clusters, cells, area
     - none
     - 36, 504, 63.5 um2
   * - top largest distance to a full cluster (limit 40 um)
     -
     - 38.2 um
   * - top setup SS, hold FF
     - +16.6 ps, +8.4 ps
     - +22.8 ps, +8.1 ps
   * - top hold cells over the design's own cell area
     - 9.7%
     - 9.5%

No spare moved or changed size between the placement and the final stage
at either level, and every cluster is full in both final databases.

The first slice sign-off with spares (``spares-a``) failed in every check
that reads the final netlist (rtl, equiv, structure, crossings, power, IR,
gate-level simulation) and in parasitics. The tie cell and its net had the
same name, ``spare_<column>_<row>_tie``, and a Verilog module can't hold a
cell and a wire of one name. The net is now ``spare_<column>_<row>_tie_lo``,
and the slice's whole sign-off in ``spares-b`` gave SIGNOFF PASS with 29
checks. The top's sign-off in ``spares-b`` was run without DRC, LVS and the
RTL checks. Every check that ran passed but exceptions, which failed because
the functional constraints were changed while that run read them. The run
from the release commit repeats it whole.

Channel mouth
-------------

The spares keep out of the mouth of the centre channel
(``::spares(keepout)`` in ``flow/dwc_top/setup.tcl``), and the spare check
counts the cells whose origin lies in it (x 23.06 to 40 um, y 104.3 to
116 um).

.. list-table::
   :header-rows: 1

   * - stage
     - ``base-1``
     - ``spares-b``
   * - legalized placement (``5_place``)
     - 923
     - 923
   * - clock tree (``6_cts``)
     - 892
     - 917
   * - final
     - 933
     - 1050

The placement leaves the mouth exactly as full as before. The final count
rises by 117, nearly all load and slew buffers that the routed repair adds
(163 to 276 of them in the mouth). In ``base-1`` that repair judged the
routing crowded and made small changes near their nets (1,169 buffers over
the whole top). In ``spares-b`` it did not, and it inserted 1,761. The
global routes that it started from differ, because the spares change what
the placer and the tree see around them. We did not find a setting of our
own that decides this. The fuller mouth still routes with no violation in
``spares-b``, but the mouth is fuller at the final stage, and that stands
open in ``signoff/pending`` (``route-mouth``).

Release run
-----------

Run ``release-5`` (``make signoff`` from a clean checkout of ``2a282bc``)
rebuilt both levels with the spares and gave the layouts of ``spares-b``
again, cell for cell. Both levels gave SIGNOFF PASS, and the spare check
passed on both final databases:

::

    === spares-check-dwc_slice
    coverage: largest distance 22.1 um at (61.5, 91.5) to cluster 1_2
    599 passed, 0 failed
    === spares-check-dwc_top
    coverage: largest distance 38.2 um at (147.5, 1.5) to cluster 2_0
    keep-out (23.06, 104.3) to (40, 116) um: 1050 cells, 0 spares
    1658 passed, 0 failed

The cell shares count 182 spare cells (22.9 um2) in each slice, 504
(63.5 um2) in the top and 1,232 (155.2 um2) in the engine, apart from the
design's own cells. The slice's utilization is 53.9%, the top's hold cells
are 9.5% of its own cell area and SLVT is 5.1% of the top's cells and 14.1%
of the slice's. ``runs/dwc_top_spares.png`` and ``runs/dwc_slice_spares.png``
ring each cluster on the final layouts of that run.
