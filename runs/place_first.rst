First placements
================

These runs took both levels from the first full RTL to placement at SS with
ideal clocks, 5% OCV and 25 ps setup uncertainty, and set the floorplans.
The goal at this stage is setup WNS no worse than -44 ps (5% of 888 ps).

Trial synthesis and LANES
-------------------------

Synthesis of the slice at ``LANES`` = 8 gave 24,389 cells, and 22,612 after
the requantize product was split at scale bit 8 (3,998 registers). The top
gave 12,670 cells with the slices as black boxes. The slice lies below the
27,000-cell estimate at 8 lanes, and fewer lanes would move it further away,
so ``LANES`` stays at 8 and the throughput goal stands as planned.

Slice
-----

The first slice floorplan sized the core from the estimate. Placement with
setup repair met the goal, but repair swapped so many cells to SLVT that the
share reached 29% at placement alone, close to the 32% limit before the tree
and routing add their own. Repair sizing was then capped at three times the
leakage of a cell.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - SLVT share
     - utilization
   * - first placement, uncapped repair
     - +32 ps
     - 0
     - 29%
     - 50.5%
   * - capped repair
     - -7.6 ps
     - -40 ps (22 endpoints)
     - 14.4%
     - 51.8%

The worst path of the capped run runs from
``u_weight_store.requant_scale[10]`` to
``g_lane[3].u_requantize.product_high[38]``. Before repair the same
placement was at -195 ps.

Top
---

The first top placement missed by 676 ps. Its fabric flops and stream
parser were spread over the die, away from their pins. Fixing the fabric
flops under their pins and fencing the parser beside the activation pins
took it to -171 ps. The result logic beside the staging SRAMs was crowded
in a 45 um east column, and widening the column to 70 um gave global
routing without overflow at -195 ps. The last run on the committed RTL read
-212.5 ps, TNS -7,123 ps over about 99 endpoints.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - cause of the worst path
   * - first floorplan
     - -676 ps
     - fabric flops and parser far from their pins
   * - flops under pins, parser fenced
     - -171 ps
     - result stream logic in a crowded east column
   * - east column 70 um
     - -195 ps to -212.5 ps
     - ``res_tready`` into the gather's position counter and staging credit,
       ``act_tvalid`` into the parser's next state

The remaining paths start at stream inputs with 400 and 445 ps of input
delay and run into deep logic, so they are fixed in the RTL (see the top
timing record). Fences on register names alone leave the unnamed logic
gates of the parser and gather free, which is a weakness of this floorplan.
