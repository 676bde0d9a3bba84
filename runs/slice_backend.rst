Slice clock tree, routing and sign-off
======================================

These runs took ``dwc_slice`` from its placement through the clock tree,
routing, the ECO on the routed block, fill and GDS, and then through a whole
sign-off run. Timing is at SS for setup and at FF for hold, with 5% OCV, and
the figures after routing are on the flow's own extraction.

Clock tree
----------

The tree is built with the four SRAM clock pins taken off it. The SRAMs are
hung on afterwards behind a buffer beside each pin and one series buffer
three quarters of the way from the root buffer. They branch off the clock
port's net ahead of the root buffer, so that the wire they add there slows
every register alike. A first try that took the SRAMs from a leaf net of the
tree loaded that net, spread the registers from 9 ps to 30 ps and put one
SRAM 80 ps late. A try from the root buffer's output left the SRAMs only 35
to 42 ps early.

The gated lane branches cost the lane adders about 25 ps of skew and derate
against ideal clocks (placed WNS -3 ps, -34 ps after the tree). Half of the
40 ps window was therefore given to skew on purpose, which took setup after
the tree from -34 ps to -20 ps before routing.

.. list-table::
   :header-rows: 1

   * - sinks at SS
     - after the tree (estimate)
     - final (extracted)
   * - 3,854 registers
     - 203.0 to 219.1 ps, mean 209.6 ps
     - 183.3 to 197.8 ps, mean 190.2 ps
   * - register spread
     - 16.1 ps
     - 14.5 ps
   * - four SRAM clock pins
     - 63 to 79 ps ahead of the mean
     - 76 to 81 ps ahead of the mean (109.3 to 114.4 ps)
   * - registers at FF
     - 119.6 to 135.5 ps
     - 106.6 to 115.8 ps

The extracted tree is about 20 ps faster than the placement estimate, which
prices the trunks by the layers they are routed on.

Routing
-------

The first detailed route ended with 283 markers that did not converge after
iteration 5::

  Violations left: 281 Width Table on M4, 2 Metal Spacing on M4.
    5 at ( 139.56 1.57 ) - ( 139.75 2.87 ): more nets than tracks

The pins were drawn twice the M4 width (0.048 um), which the layer's width
table does not allow, so every wire that landed on a pin broke it. The two
spacing markers lay between the top pin of each lower SRAM and the
obstruction of the SRAM stacked on it. The pins are now drawn at the layer
width and the SRAMs of a column stand 0.54 um apart. Global routing had no
overflow in either run (M4 at 18% of its tracks, the tightest gcell at 94%).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
     - overflow, router markers
   * - placement
     - -3.0 / -3.0 ps
     -
     -
   * - clock tree
     - -33.6 / -736 ps
     - +28.8 / +9.9 ps
     -
   * - global route after repair
     - -29.1 / -267 ps
     - +22.9 / +10.0 ps
     - 0
   * - detailed route
     - -14.8 / -72 ps
     - +15.8 / +9.2 ps
     - 0, 0
   * - ECO
     - +4.3 / 0 ps
     - +20.6 / +9.3 ps
     - 0, 0

Hold repair added 2,463 buffers (201 um2), 5.2% of the 3,854 um2 of cells,
under the 10% limit. Utilization on the final database is 53.5%.

ECO
---

Repair on the routed block alone moved nothing on the worst path, a chain
of full adders into ``bias_wrap`` that the leakage cap keeps in LVT. The ECO
stage swaps the LVT cells of the 40 worst setup paths to their SLVT twins
(309 cells), adds a buffer at each of the 74 ports whose net met logic
directly, and routes the touched nets again. Setup went from -14.8 ps to
+4.3 ps at SS with no new router markers.

Sign-off
--------

The whole run on the layout before the ECO took 22 minutes and 4.9 GB. Its
verdict and failing items are in ``runs/excerpts/dwc_slice_signoff_1.txt``::

  FAIL  structure   unread_input: test_mode
  FAIL  electrical  port_buffers: cmd_desc_valid, cmd_read, fill_valid, scan_out[1]
  FAIL  slack       setup/func/SS: -0.00368 ns, g_lane[7] pair_high[0] to bias_wrap[0]
  FAIL  ir          drop/VSS: 1.122 % (at most 1), 7.85 mV at (50.787, 43.2)
  ERROR record      runs/signoff.csv has no row for dwc_slice

LVS, DRC, routing, placement, clocks, equivalence, the bench and the gate
simulation passed. Sign-off read setup 7 ps better than the flow's own
extraction (-3.7 ps against -10.8 ps).

- ``test_mode`` is unread in the slice by design and is now listed under
  ``[[allow]]``.
- The first port buffers moved the port onto the new net and left the old
  net with the port's name, which the netlist then shorted to the port
  (69 fighting drivers and 65 loops in the structure check). The buffer now
  takes the port's net and the cells move behind it.
- The VSS drop sat beside the gap in front of the second SRAM column. The M5
  straps were halved in pitch to 2.7 um.

On the ECO layout the failing groups were run again with ``--only``
(12 minutes, 5.1 GB), in ``runs/excerpts/dwc_slice_signoff_2_eco.txt``::

  PASS  structure    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed

Not yet run on the ECO layout: the whole run with ``--record``, so DRC,
equivalence and the gate simulation have not seen the SLVT swaps and port
buffers. Flat timing across both levels needs the top and has not run.
