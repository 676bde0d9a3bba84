Metal-only ECO of the routed top
================================

Release 1.2 sets ``STATUS.FRAME_ERR`` also when the last descriptor beat of
an empty layer, or the last pixel beat of a layer, is accepted with
``act_tlast`` low (interface, "Checks and recovery"). The RTL patch changes
only the next state of ``u_parser.frame_error``. We carried it into the
routed top of release 1.1 on the top's spare cells, so that only wiring and
vias change, and signed off what a metal change can move. This is run
``eco-a``.

Flow
----

``make metal-eco`` runs the stage from the files of release 1.1's routed top
(``build/dwc_top/9_final.*``) and writes ``build/dwc_top_eco/``. No stage of
the release flow runs again.

- Synthesis of the patched copy of the RTL, with the project's settings.
- ``scripts/eco_plan.py`` simulates both netlists on 2,048 random vectors,
  with registers, block outputs and ports as free inputs named alike in
  both, and ``scan_en`` at 0. Registers whose next state differs form the
  cone. For each, the new next state is built from nets of the routed
  netlist and the free gates of the nearest spare cluster by a search over
  networks of up to four gates, and checked again on fresh vectors.
- ``flow/dwc_top_eco/eco.tcl`` moves the planned pins in the routed
  database, reroutes the nets whose pins changed and writes database, DEF,
  netlist and SPEF. A net that only gained a pin keeps its wires and takes
  a branch. A net that lost a pin is routed anew, because its old wires
  still reach that pin.
- ``scripts/eco_check.py`` compares the DEF with the start, and the GDS is
  streamed from the DEF as in the release flow.

The plan finds the cone and the free spares by query, so a later change
starts from the ECO's files in the same way. On the ECO netlist the plan
finds no difference with the patched synthesis, and against release 1.1's
synthesis it plans the way back with no spare gate (``_13335_`` to the D
pin again).

In run ``eco-a`` the release database still gave each spare cluster's tie
cell and tie net one name (such as ``spare_0_0_tie``), which one Verilog
module cannot hold, so the stage renamed the 36 tie nets to ``<name>_net``
and wrote the start for the frozen check (``start.def``) after that rename
alone. The release flow now names the nets ``<name>_tie_lo`` at both levels
(release 1.1), and the rename finds nothing to do.

Cone and spares
---------------

Of 7,223 compare points, only ``u_parser.frame_error`` changed. Its data pin
was driven by ``_13335_``, the old next state, which already holds the
synchronous reset. The search found three gates of cluster ``spare_0_0``,
2.2 um from the register:

.. list-table::
   :header-rows: 1

   * - spare cell
     - gate
     - inputs
     - output
   * - ``spare_0_0_8``
     - OAI22x1
     - ``net4740``, ``net4742``, ``net11983``, ``net4742``
     - ``eco_frame_error_3``
   * - ``spare_0_0_7``
     - AOI22x1
     - ``_13335_``, ``_13335_``, ``net6100``, ``eco_frame_error_3``
     - ``eco_frame_error_2``
   * - ``spare_0_0_5``
     - NOR2x1
     - ``net5573``, ``eco_frame_error_2``
     - ``eco_frame_error_1``, to ``u_parser.frame_error`` D

The input nets are buffered register outputs of the parser (``net4740`` is
``check_desc`` inverted, ``net11983`` ``check_pixel`` inverted, ``net4742``
``check_last_allowed`` inverted, ``net6100`` ``check_last`` inverted) and the
parser's reset, active high (``net5573``). The new next state is therefore
the old one, or a descriptor or pixel check whose beat was allowed to be
the last but came without ``act_tlast``. Both terms are held at 0 while the
reset is asserted, as before.

Layout
------

.. code-block:: text

   ECO 14 pins moved, 10 nets to reroute
   ROUTE eco_global overflow 0
   ROUTE eco violations 0
   cells_added 0
   cells_removed 0
   cells_moved 0
   cells_resized 0
   nets_rerouted 10
   layers M1 M2 M3 M4 M5 V1 V2 V3 V4

.. list-table::
   :header-rows: 1

   * - net
     - change
     - shapes removed, added
     - layers of the changed shapes
   * - ``_13335_``
     - lost the register's D, gained two spare inputs
     - 13, 32
     - M1 to M5, V1 to V4
   * - ``eco_frame_error_1``
     - new
     - 0, 9
     - M1 to M4, V1 to V3
   * - ``eco_frame_error_2``
     - new
     - 0, 3
     - M1, M2, V1
   * - ``eco_frame_error_3``
     - new
     - 0, 3
     - M1, M2, V1
   * - ``net4740``
     - gained a spare input
     - 0, 6
     - M1 to M4, V1 to V3
   * - ``net4742``
     - gained two spare inputs
     - 1, 11
     - M1 to M5, V1 to V4
   * - ``net5573``
     - gained a spare input
     - 2, 16
     - M1 to M5, V1 to V4
   * - ``net6100``
     - gained a spare input
     - 1, 8
     - M1 to M5, V1 to V4
   * - ``net11983``
     - gained a spare input
     - 1, 10
     - M1 to M3, V1, V2
   * - ``spare_0_0_tie_net``
     - lost ten spare inputs
     - 35, 21
     - M1 to M3, V1, V2

No other net's wiring differs from the start, clock nets included, so the
clock landing of release 1.1 stands as it was. The change needs new masks
for M1 to M5 and V1 to V4. V0 and every layer from V5 up are unchanged,
and the frozen check holds them.

The stage took 10 s in the place-and-route tool (routing 2 s), and
``make metal-eco`` 69 s in all, of which the plan takes 11 s, the two
compares 22 s and the GDS most of the rest. Synthesis was up to date.

Timing
------

The ECO stage times both corners on the flow's extraction before and after
the change:

.. code-block:: text

   TIMING eco_before ss setup WNS 22.8 TNS 0.0 hold WNS 21.7 TNS 0.0 ps
   TIMING eco ss setup WNS 22.8 TNS 0.0 hold WNS 21.7 TNS 0.0 ps
   ECO eco_before u_parser.frame_error$_DFF_P_/D ss setup 170.8 ps hold 135.2 ps
   ECO eco u_parser.frame_error$_DFF_P_/D ss setup 101.6 ps hold 107.0 ps
   ECO eco u_parser.frame_error$_DFF_P_/D ff setup 424.6 ps hold 53.0 ps

Sign-off's figures for the start (``start.def`` with release 1.1's netlist,
groups slack, clocks and electrical) and for the ECO, and the project's flat
clock report and flat timing, each read on the sign-off extraction of that
layout with the slices from their flow:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``eco-a``
   * - setup slack, func, SS
     - 23.4 ps
     - 23.4 ps
   * - hold slack, func, SS / FF
     - 14.3 / 6.0 ps
     - 14.3 / 6.0 ps
   * - clock latency at SS, skew, slew
     - 467.50, 28.79, 28.25 ps
     - 467.50, 28.78, 28.25 ps
   * - flat setup WNS, func, SS
     - 11.8 ps
     - 11.8 ps
   * - flat hold WNS, func, SS / FF
     - 11.6 / 4.4 ps
     - 11.6 / 4.4 ps
   * - fabric flops, SS derated (430 to 510 ps)
     - 433.8 to 504.9 ps
     - 433.8 to 504.9 ps
   * - flat clock report
     - 22 passed, 0 failed
     - 22 passed, 0 failed
   * - DRC
     - not run
     - 0 violations
   * - static IR drop
     - not measured
     - not measured

Every clock figure of the flat report is the same to 0.1 ps. The new gates
sit on a path with 100 ps to spare, and the nets that feed them took short
branches, which moved no figure above. The start's sign-off figures come
from a copy of the top's configuration with ``start.def`` as its DEF, kept
in the build folder.

Sign-off
--------

The configuration is ``signoff/dwc_top_eco.toml``. It was run with
``--only`` in six parts on the same build, one at a time with ``-j 4``. The
first four wrote ``build/signoff/dwc_top_eco_x``, and the fourth repeats
frozen so that the goals see every figure in one run. The last two wrote
``dwc_top_eco_x2`` and ``dwc_top_eco_x3``.

.. list-table::
   :header-rows: 1

   * - groups
     - verdict
   * - structure, equiv, crossings, placement, rtl, frozen
     - PASS (frozen 17 of 17)
   * - grid, macros, electrical, parasitics, slack, corners, routing, clocks
     - PASS, antenna N/A (the kit has no antenna rules)
   * - bench, frozen, drc, lvs, power, ir
     - bench 16 of 16, frozen, drc and lvs PASS, power and ir ERROR
   * - frozen, goals, placement, bench
     - PASS, goals 8 of 8: no cell added, removed, moved or resized, 10
       nets rerouted, 31,869 pixels per 1000 cycles
   * - sdc, constrained, exceptions, gatesim
     - PASS (gatesim 24 of 24)
   * - design, size
     - PASS

DRC ran the kit's deck on 207 of the die's 1,035 windows (41 minutes) and
found no violation, with 251,482 markers in the 15 rules that stock blocks
break too, which it does not judge. LVS traced the GDS's metal to the
cells' pins, as asap7 has no LVS deck. Equivalence proved the ECO netlist
equal to the patched RTL's synthesis, and the rtl check matched it to the
patched RTL, both with ``scan_en`` at 0.

Open items
----------

- The stage has no fallback that holds other nets' wires. In ``eco-a`` and
  the release runs the router moved no other wire, and the compare fails
  the stage if it ever does.
- The specification's wording asks ``[frozen] layers`` to name the layers
  that the change touches. Sign-off holds the layers named there
  unchanged, and naming the touched ones failed 9 items, so the
  configuration names the untouched layers and the touched ones stand in
  this record and in the compare report.

Release run
-----------

Run ``release-6`` (``make signoff`` from a clean checkout of ``1d6a134``,
72.5 minutes) rebuilt release 1.1, gave the layouts of ``release-5`` again
cell for cell, and then made the change on that routed top as ``make
metal-eco`` does, with the same plan: ``u_parser.frame_error`` alone
changed, three gates of ``spare_0_0``, 14 pins moved, 10 nets rerouted on
M1 to M5 and V1 to V4 (the tie net is now ``spare_0_0_tie_lo``), and no
cell added, removed, moved or resized. The stage took 9 s.

The change's whole sign-off gave SIGNOFF PASS with 29 checks, frozen and
its goals among them (``runs/excerpts/release_6_signoff.txt``). The
project's checks then ran on the changed top through a folder of links in
which the ECO's database stands as the top's final stage
(``make metal-eco-checks``), and all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - sign-off setup and hold slack
     - +23.4 ps, +6.0 ps
     - +23.4 ps, +6.0 ps
   * - sign-off clock skew
     - 28.8 ps
     - 28.8 ps
   * - static IR drop, VDD and VSS
     - 1.79%, 1.29%
     - 1.79%, 1.29%
   * - power, workload at TT
     - 168.9 mW
     - 168.9 mW
   * - DRC, LVS, routing
     - clean
     - clean
   * - flat timing, func: setup SS, hold FF
     - +15.3 ps, +4.4 ps
     - +15.3 ps, +5.2 ps
   * - flat clock report
     - 22 passed, fabric 433.8 to 504.9 ps derated
     - the same
   * - scan shift, cell shares, floorplan, reset check
     - pass
     - pass (the reset check on the patched RTL)
   * - views read-back
     - 220 figures within 1.2 ps
     - 220 figures within 1.2 ps

The flat hold at FF reads 0.8 ps better on the changed top, at the same
fabric output (``fab_n_data[204]``), far from the changed nets. Both are
read with each run's own sign-off extraction. We did not trace the
difference.
