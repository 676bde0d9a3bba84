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

DRC ran apart on this layout (``--only drc``, 207 of the die's 1,035
windows, 69 minutes at 4 cores): no rule beyond those that stock blocks break
(163,537 markers in 15 such rules, not judged). The same check on the first
routed top (``top-route-2``) had found the same.

IR drop
-------

With each slice loaded at its own run's 29.8 mW, the denser M8 and M9 took
VDD from 2.85% to 2.25% and VSS from 2.80% to 1.92% (``top-route-4``). The
rest sat in the slices' own M6 pins: each slice's current leaves its M6 pin
straps near the slice's middle, between two M7 straps 10.8 um apart, and
the IR check's currents showed it crossing 4.8 and 6.0 um of M6 there::

  M6 (300.186, 207.279) to (306.216, 207.279)   1.40 mA   11.1 mV
  M6 (300.186,  13.065) to (306.216,  13.065)   1.36 mA   10.9 mV

With the M7 straps of each rail 5.4 um apart (``top-route-5``) the top reads
1.78% (VDD) and 1.37% (VSS) against 2%. Routing stayed clean (no overflow,
no router marker) and setup after detailed routing rose to +12.3 ps.

.. list-table::
   :header-rows: 1

   * - run
     - M7 pitch, M8 and M9 pitch
     - VDD drop
     - VSS drop
   * - ``top-route-2``
     - 10.8, 12.5 and 25 um (1.6 um straps)
     - 2.85%
     - 2.80%
   * - ``top-route-4``
     - 10.8, 8 and 10 um (1.8 um straps)
     - 2.25%
     - 1.92%
   * - ``top-route-5``
     - 5.4, 8 and 10 um
     - 1.78%
     - 1.37%

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
``de9c2cc`` (run ``release-1``, build folder outside the checkout, 4 layout
threads, 8 sign-off cores): both levels rebuilt from the RTL to GDS, the
slice's whole run, then the top's, then the project's checks. The first
whole run of the top recorded its figures into ``runs/signoff.csv``
(``--record``), so its record check was not compared. Excerpt in
``runs/excerpts/release_1_signoff.txt``::

  SIGNOFF PASS dwc_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dwc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check printed N/A because the release checkout had no lock folder
beside it; it passes in the working tree (``make bench-dwc_top``).

The top reads setup +14.3 ps and hold +8.4 ps, IR 1.78%, DRC with no rule
beyond the stock ones (251,336 stock markers, not judged), 0 router
markers. The project's checks on the same build: scan shift through every
chain of both final netlists, flat timing (setup +11.1 ps at SS, hold
+8.4 ps at FF, both modes), the floorplan checks of both levels, the slice's
shares and the four-state reset check pass. Two fail:

- the flat clock report, on three figures: the derated skew reads 100.5 ps
  (45.0 ps nominal), the slice clock ports 291.0 to 293.3 ps against the
  budget of 295 to 305 ps, and the fabric flops 423.1 to 515.1 ps derated
  (460.9 to 474.7 ps nominal);
- the top's hold cells, 16.7% of its cell area (7.7% of the engine's).

On ``top-route-4``, with the M7 straps 10.8 um apart, the same report had
read 98.5 ps and 299.6 to 300.7 ps: doubling the M7 straps moved the clock
routes and took the slice ports 7 to 9 ps earlier than the tree's estimate.
