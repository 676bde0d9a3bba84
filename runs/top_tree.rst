Top clock tree and hold cells, second pass
==========================================

Runs ``top-tree-a`` to ``top-tree-h`` rebuilt the top from its placement of
run ``release-1`` (the same placed database, byte for byte), with the slice
of that run, to close three figures that ``release-1`` missed in the
project's own checks: the top's hold cells (16.7% of its cell area, under
10% wanted), the derated skew of the flat clock report (100.5 ps, at most
100) and the slice clock ports (291 to 293 ps, 295 to 305 wanted), and to
see how far the fabric flops' derated window (423 to 515 ps, 430 to 510
wanted) could come in. Figures are from the flow's final stage with its own
extraction and from ``make clock-report`` and ``make check-shares-dwc_top``
on it, unless a sign-off run is named.

Causes read from ``release-1``
------------------------------

Hold cells. The top had 10,303 hold cells. Traced from their chains in the
final netlist: 2,530 sit on input ports ahead of the capturing flop, 1,379
between a flop and an output port, about 3,300 on scan paths (flop QN to
the next flop's SI) and the rest on functional paths between the top's
taps. The stage logs show where they came from: 4,629 after the clock tree,
4,812 more in one call of hold repair on global routes, and 786 in the
routed repair. On global routes the timer found 66 ends under the 6 ps
margin (worst +0.4 ps), yet the repair inserted 4,812 cells and ended at
+8.6 ps: the place-and-route tool's hold repair also pads ends that meet the
margin narrowly. The port cells follow from the specification's port
budgets (minimum delay 0 from the mean clock arrival, taken early against a
late capture), and are needed; the padding is not.

Early and late arrivals. Without any derate the timer put the fabric flops'
early and late arrivals 31 ps apart at SS. The kit gives each input pin a
capacitance range, and the timer takes the low end early and the high end
late. The junction buffer drove every chain head, about fifty buffer
inputs, and on that net the two ends differed by 27 fF: 12 ps of the 31 ps
came from the junction alone, and its 140 ps edge slowed the next stage by
another 5 ps. With the 5% derate on top, a fabric flop at 470 ps nominal
then spans 423 to 515 ps.

Balance. The chains are padded in whole buffers of about 16 ps, so each tap
was left up to 8 ps off its aim on the estimate, and once routed the taps'
register means spread over 444 to 489 ps.

Changes
-------

- Hold repair keeps nothing in hand at ends that meet the margin
  (``::eco(hold_padding)`` 0 in ``flow/dwc_top/eco.tcl``; the tool's option
  stands in ``tools/pnr_hook.tcl``). The margins stay 6 ps in the stages and
  2 ps in the routed repair.
- Splitters: chains with at least three buffers of padding move off the
  junction behind five splitter buffers beside it, ten chains each, and give
  up two padding buffers. The slow gate chains, which set the target, stay
  on the junction.
- Trim: after the coarse balance, the last buffers of each chain are
  weakened one size at a time (BUFx12f down to BUFx3) until the tap meets its
  aim within 2 ps on the estimate; a step that overshoots is undone if the
  last one was nearer.
- Routed corrections: ``scripts/tap_offsets.py`` reads the flat clock
  report's arrivals of a routed run and writes, for each fabric tap and for
  the slice ports, the shift that takes it to its aim once routed (fabric
  taps 469 ps, slice ports 300 ps). ``flow/dwc_top/tap_corrections.tcl`` is
  its output for run ``top-tree-c``, and the tree adds each value to the
  tap's offset.
- The routed repair runs without the delay cells (see ``top-tree-c``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS, hold FF (flow)
     - hold cells of the top
     - derated skew
     - slice ports
     - fabric, derated
   * - ``release-1``
     - (reference)
     - +8.8, +8.3 ps
     - 16.7%
     - 100.5 ps
     - 291.0 to 293.3 ps
     - 423.1 to 515.1 ps
   * - ``top-tree-a``
     - splitters and trim
     - +9.4, +7.4 ps
     - 16.5%
     - 100.5 ps
     - 306.5 to 309.2 ps
     - 433.5 to 518.1 ps
   * - ``top-tree-b``
     - trim alone
     - +8.1, +4.0 ps
     - 15.7%
     - 101.2 ps
     - 304.1 to 305.3 ps
     - 429.1 to 524.7 ps
   * - ``top-tree-c``
     - a, and hold repair without padding
     - +10.9, +2.4 ps
     - 9.3%
     - 99.1 ps
     - 305.8 to 307.8 ps
     - 432.4 to 518.1 ps
   * - ``top-tree-d``
     - c, and routed corrections for every tap
     - -73.3 ps after the routed repair
     - 9.3%
     - not read
     - not read
     - not read
   * - ``top-tree-e``
     - c with the slice ports aimed 4 ps earlier
     - as c
     - as c
     - as c
     - as c
     - as c
   * - ``top-tree-f``
     - c, and routed corrections for the fabric taps and slice ports
     - +8.6, +2.8 ps
     - 9.5%
     - 97.3 ps
     - 299.4 to 301.4 ps
     - 428.6 to 510.1 ps
   * - ``top-tree-g``
     - f, and a second round of fabric corrections
     - -113.8 ps after detailed routing; stopped
     - not read
     - not read
     - not read
     - not read
   * - ``top-tree-h``
     - f, the routed repair without delay cells, hold margin 2 ps
     - +9.8, +2.7 ps; sign-off hold -1.2 ps
     - 9.5%
     - 97.4 ps
     - 300.1 to 302.1 ps
     - 428.6 to 510.0 ps
   * - ``top-tree-h2``
     - h, routed hold margin 6 ps
     - +8.7, +6.3 ps; flat -3.8, -1.3 ps
     - 9.6%
     - 97.7 ps
     - 300.1 to 301.8 ps
     - 428.6 to 510.0 ps
   * - ``top-tree-h3``
     - h, routed repair in two passes, 20 and 10 ps in hand
     - +16.2, +9.8 ps
     - 9.7%
     - 97.6 ps
     - 300.0 to 302.0 ps
     - 428.6 to 510.0 ps

``top-tree-a`` and ``top-tree-b``. The splitters took the junction from
131 to 98 ps on the estimate and the estimated spread of the registers from
44 to 29 ps (37 ps with the trim alone), and the routed spread from 47 to
42 ps, but left the derated skew where it was: the splitters' own edges are
no longer shared by every pair. Neither touched the hold cells, which the
padding on global routes still brought to 16%.

``top-tree-c``. Without padding, hold repair on global routes inserted 180
cells where it had inserted 4,794, and the routed repair 2. The top's hold
cells fell to 4,484 (383 um2, 9.3% of its cell area; 6.1% of the engine's)
and hold at FF read +2.4 ps in the flow. A sign-off run of its slack,
clocks and electrical checks (``signoff run --only slack,clocks,electrical``)
passed slack in every mode and corner (36 items) and clocks, and failed
electrical on one net: the routed repair had put a delay cell
(HB1xp67) at the head of the long net to the slices' ``test_mode`` pins,
which reached them with a 379 ps edge against their 320 ps limit. The flow
does not see that net's slew, because ``test_mode`` is held constant in its
constraints. The routed repair now runs without the delay cells.

``top-tree-d``. Corrections for every tap (``--scope all``) spread the
estimate on purpose and changed many chains. Detailed routing then took
one 21 um net of the parser, in the west end of the centre channel, 209 um
round by M3 and M7 to the south edge (44 fF), and setup read -139 ps, -73 ps
after the routed repair. ``top-tree-g`` met the same on another parser net
(211 um, to the north edge) after the router needed seven passes and ten
minutes to clear 1,503 markers, where ``top-tree-f`` needed one minute. The
west end of the centre channel, where the activation bus turns into the
spine, is the top's most crowded routing; which of the runs route cleanly
there is not yet understood, and the flow keeps to the corrections of
``top-tree-f``.

``top-tree-e``. Aiming the slice ports 4 ps earlier on the estimate gave
the same tree, because the trim's smallest step on the slices' chain is
about 13 ps. The routed correction of ``top-tree-f`` moves them instead.

``top-tree-f``. Corrections for the 16 fabric taps and the slice ports,
measured on ``top-tree-c``, brought the slice ports to 299.4 to 301.4 ps,
the derated skew to 97.3 ps (37.5 ps nominal) and the fabric flops to 462.3
to 474.3 ps nominal. Derated they read 428.6 to 510.1 ps: the early end is
1.4 ps short and the late end 0.1 ps over. Per tap, the fabric taps landed
4 to 6 ps before or after their aim of 469 ps once routed, and the window
leaves each of them about 4 ps either side of it.

``top-tree-h`` to ``top-tree-h3``. The same routed database as
``top-tree-f`` (the clock tree and routing reran from unchanged inputs and
gave the same files), with three versions of the routed repair:

- ``top-tree-h``: the delay cells barred, so that no delay cell drives a
  long net for slew, and 2 ps of hold in hand. The slices' ``test_mode``
  net got a BUFx2 and sign-off's electrical check passed, but its slack
  check read hold -1.2 ps at FF on three activation inputs
  (``act_tkeep[0]`` to ``u_distributor.beat_keep[0]``), where the flow read
  +2.7 ps: sign-off's mean clock arrival, which the input budget counts
  from, fell on another register.
- ``top-tree-h2``: 6 ps of hold in hand. Sign-off slack and electrical
  passed (setup +24.5 ps, hold +1.3 ps), but flat timing across both levels
  failed: setup -3.8 ps from a slice's last scan flop to ``scan_out[46]``
  and ``scan_out[22]`` in function mode (40% of the period outside), and hold
  -1.3 ps on four activation inputs at FF. The flat mean clock arrival
  takes in the slices' 80,000 flops, which sit about 8 ps ahead of the
  top's, and the slice's timing model reads its clock to output a little
  better than its netlist does, so the flat design reads port paths about
  8 to 14 ps worse than the top alone.
- ``top-tree-h3``: the routed repair in two passes, setup, slew and
  capacitance first with the delay cells barred, then hold with them and no
  electrical repair, keeping 20 ps of setup and 10 ps of hold in hand. It
  added 129 hold cells. Sign-off slack and electrical passed (setup
  +32.8 ps, hold +4.6 ps at FF), flat timing passed (setup +11.1 ps at SS,
  hold +3.0 ps at FF, both modes, with the flow's extraction), the top's hold
  cells are 9.7% of its cell area, and the clock report passes every figure
  but the fabric window derated (428.6 to 510.0 ps).

The SS figures of the clock report were read again with only the slow
corner loaded, for one fabric flop of ``release-1``: the same early and late
arrivals to the picosecond, nominal and derated, as in the report's
two-corner session.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``4113017`` (run ``release-2``, build folder outside the checkout, 4 layout
threads, 8 sign-off cores, 64 minutes) rebuilt both levels from the RTL. The
slice and the top came out identical to the runs above (the top's cell
shares equal ``top-tree-h3`` cell for cell). Excerpt in
``runs/excerpts/release_2_signoff.txt``::

  SIGNOFF PASS dwc_slice: 26 passed
  SIGNOFF PASS dwc_top: 28 passed

The top reads setup +32.8 ps and hold +4.6 ps, IR 1.78% (VDD) and 1.20%
(VSS), 0 router markers and no DRC rule beyond the stock ones. The
project's checks on the same build, with the sign-off extraction: scan shift
through every chain of both final netlists, flat timing (setup +11.1 ps at
SS, hold +0.5 ps at FF), the cell shares (top hold cells 9.7%), the
floorplan checks and the four-state reset check pass. The clock report
passes every figure (slice ports 297.4 to 299.4 ps, derated skew 96.2 ps,
34.1 ps nominal) but the fabric window derated, 425.9 to 505.8 ps (459.5 to
470.6 ps nominal): with the sign-off extraction the fabric taps read about
3 ps earlier than with the flow's.

