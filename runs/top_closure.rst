Top closure: port buffers, input paths, power mesh
==================================================

The whole sign-off run on the first routed top (``runs/top_backend.rst``)
left these groups open: port buffers, setup and hold by a few ps, the IR
drop inside the slices, the crossings, a constant output and gate-level
simulation. These runs closed them on the same floorplan, with the
slice unchanged (its netlist and layout are byte for byte the same).

What changed
------------

- Sign-off configuration: the ring's crossings got their schemes, and
  ``res_tuser[3:0]`` is listed as constant (beat type 0, rank 64g+4s).
- The reset synchronizer's test bypass keeps both arms on nets of their own.
  Synthesis had folded the select into the ring reset logic, where the
  crossing check saw ``ring_rst_n`` reach 175 ring registers.
- The line buffer's fill/read assertion waits for a first reset. Gate-level
  simulation from a random state fired it at time 0, two cycles before the
  synchronized reset arrived.
- Every signal port of the top gets a buffer before repair, and the buffer
  and its port net are marked do-not-touch.
- M8 and M9 straps of 1.8 um at 8 and 10 um pitch (1.6 um at 12.5 and 25 um
  before). The bumps stay 50 um apart on each rail and now land on the M9
  strap of their rail under the middle of the pad
  (``scripts/bump_sources.py``).
- The routed top gets a repair stage on extracted parasitics.

Port buffers and the input paths
--------------------------------

With a buffer at every port (run ``top-route-3``) the input paths lost 25 to
35 ps. After global-route repair the top still missed by 36 ps at
``u_parser.act_tready`` and 7 ps at the beat register's clock gate, and
detailed routing took one hold-buffer net 200 um round the west end of the
centre channel::

  _19164_/Y (AO32x1_ASAP7_75t_SL)   31.0 fF  344.9 ps slew  140.3 ps
  hold26403/Y (HB1xp67_ASAP7_75t_L)                          116.6 ps
  slack (VIOLATED)                                          -153.4

The repair on the routed layout could not mend it (the wires there are
full), so the cause was taken out of the RTL instead:

- the beat register's gate opens on ``act_tready`` rather than on the
  accepted beat;
- after the last descriptor beat of a layer the stream pauses for one
  cycle, and the registered live flag then chooses between pixels and the
  next header, so no OR of activation bits reaches ``act_tready`` or the
  parser state;
- ``result_beat`` and ``layer_done`` are registered beside the result port
  before they cross the die (the placer had put ``layer_done`` in the
  north-west corner, 300 um from ``res_tready``: -79 ps after the tree).

A first try of the buffers let repair move them: ``act_tvalid``'s buffer
ended 35 um from its pin, which made the port net 9.8 fF. Marking the buffer
do-not-touch keeps it at the pin.

Clock tree
----------

Run ``top-cts-3`` put every register at 765 to 810 ps. The header-size gate's
24 registers had spread 100 um along the west column, so the tree gave that
gate taps of its own, each reached round the west end of the channel
(617 ps, and 777 ps with the gate beside the junction), and padded every
other tap to it. That gate now gets one small tree below it
(``::clock(gate_reaches)``), and the tree is back at 497 to 537 ps on the
estimate.

Results
-------

Figures from the flow's own extraction; the sign-off line is from the run
with every group but DRC, levels, mutants and record
(``build/s7/so_top``), with the IR check run apart once the slice's own run
was in place.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS at SS
     - hold WNS SS / FF
     - hold cells, share
     - overflow, markers
   * - ``top-route-3``
     - final
     - -153.4 ps
     - +29.2 / +6.0 ps
     - 9,762, 17.2%
     - 0, 0
   * - ``top-cts-3``
     - tree
     - -396 ps (tree 765 to 810 ps)
     -
     -
     -
   * - ``top-route-4``
     - placement
     - +38.8 ps
     -
     -
     -
   * - ``top-route-4``
     - tree
     - -17.1 ps
     - +23.1 / +8.2 ps
     - 4,613, 10.0%
     -
   * - ``top-route-4``
     - detailed route
     - +9.3 ps
     - +29.0 / +8.0 ps
     - 9,673, 16.7%
     - 0, 0
   * - ``top-route-4``
     - routed repair and final
     - +8.8 ps
     - +30.0 / +8.0 ps
     - 10,544, 17.1%
     - 0, 0
   * - ``top-route-4``
     - sign-off
     - +8.3 ps
     - +8.0 ps
     -
     -

Sign-off on ``top-route-4``: gate-level simulation, structure, crossings,
electrical (port buffers) and slack now pass; lock, size, design, bench,
coverage, equivalence, RTL, placement, grid, macros, parasitics, corners,
LVS, routing, clocks, constraints, exceptions, SDC and goals pass as before.
The top's mutants (``make bench-dwc_top``) pass on the new RTL. The flat
clock report reads a nominal skew of 44 ps and a derated skew of 98.5 ps
(limit 100), and the fabric flops 466 to 481 ps nominal but 428 to 522 ps
derated, which stays open.

Not run here: DRC on this layout (run apart, see below), and the levels and
record checks, which need the slice's whole run in the same build folder.
