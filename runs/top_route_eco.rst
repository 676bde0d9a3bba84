Top routing at the west end of the centre channel
=================================================

A second round of fabric tap corrections, measured on the routed
``top-tree-f`` (``scripts/tap_offsets.py --scope fabric``), made detailed
routing of the top take parser nets of about 13 um two hundred um round,
up M7 over a slice to the fabric strip and back (run ``top-tree-g``). We
reran that case and traced it to the placement. The channel mouth, where
the activation bus turns from the west column into the centre channel, is
over-full from the placement stage on, in the release as well. No change
of the routing stage gives it the room, so the fix belongs in the
floorplan. It is described below and has not been made.

Runs
----

Every run started from the routed release build (``top-tree-h3``, the same
files as ``release-2``) in a build folder of its own, with 4 layout
threads. The release's stage outputs are identical at 4 and 8 threads.

- ``top-route-eco-a``: the second round of fabric corrections, built from
  the clock tree through routing. Its tree figures and its timing after
  routing equal those of ``top-tree-g`` to the tenth of a ps.
- ``top-route-eco-b``: a trial with the parser fence left out of the
  floorplan, taken from the floorplan to the placement only. It is not
  kept.

Cause
-----

The floorplan holds the parser's registers in the west column with a fence
(``activation_west`` in ``flow/dwc_top/floorplan.tcl``). The placer treats
the fence as exclusive, and its group holds only the cells named
``u_parser.*``. These are the registers, the clock gates and, later, the
hold cells on their inputs. The parser's logic, which synthesis flattens
into unnamed cells, the buffers of the activation data inputs (181 of
them in the mouth of the release placement, all on ``act_tdata``) and the
placement's repair buffers on those nets all stay out of the column. The
nearest free rows are the 17 um wide mouth of the centre channel, between
the west slices, 11.87 um high. Every activation bit then crosses the
mouth's west edge twice (pin to port buffer, port buffer to parser
register), and the parser's own nets cross it between logic and registers.

.. list-table::
   :header-rows: 1

   * - area, release placement (``5_place``)
     - cells
     - cell area
     - use of the rows
   * - west column (22 x 218 um)
     - 221, and 1,531 taps
     - 72 um2, and 45 um2 of taps
     - 2%
   * - channel mouth (17 x 10.8 um of rows)
     - 966
     - 101 um2
     - 55%

The router's routability estimate on a copy of the placed design names the
mouth as the tightest area of the die at every stage. There the mouth asks
for more wiring than detailed routing can place with ease:

.. list-table::
   :header-rows: 1

   * - database
     - tightest area (um)
     - demand against easy supply
     - estimate
   * - release, placement
     - (29.6, 109.4) to (31.9, 111.7)
     - 134%
     - routes, crowded
   * - release, clock tree
     - (26.2, 108.3) to (28.5, 110.6)
     - 120%
     - routes
   * - release, after the repair on global routes
     - (27.4, 103.7) to (29.6, 106.0)
     - 122%
     - routes
   * - ``top-route-eco-a``, clock tree
     - (30.8, 109.4) to (33.1, 111.7)
     - 140%
     - may not route
   * - ``top-route-eco-a``, after the repair on global routes
     - (30.8, 109.4) to (33.1, 111.7)
     - 139%
     - may not route
   * - ``top-route-eco-b``, placement
     - (397.9, 102.6) to (400.1, 104.9), east column
     - 115%
     - routes

The release is over the mark too and only just routes. Its first detailed
pass leaves 4,105 markers, and pass 6 ends with none, 37 s in. The second round
of corrections changes the chain buffers and the tree stage's hold cells.
Against the release, 889 of the mouth's cells end the tree stage in another
place and 136 with another size, and that is enough to tip the mouth over. The
repair on global routes is not the trigger, since the estimate already
fails on the tree stage's database. The global route itself has no
overflow, and the guides of the detoured nets stay within 13 um of their
pins, so the detours are made by the detailed router when it runs out of
tracks in the mouth.

Evidence
--------

Markers per pass of detailed routing in ``top-route-eco-a``, with the
elapsed time at the end of each pass::

  pass 0   5624   0:17
  pass 1   4252   0:21
  pass 2   4010   0:26
  pass 3   2821   0:44
  pass 4   1822   1:22
  pass 5    575  18:39   (1503 markers going in)
  pass 6      0  18:45
  total          19:39

Of the 1,822 markers after pass 4, 1,793 lie between x = 22.7 and 37.2 um
and y = 104.3 and 116.0 um, which is the mouth (624 on M2, 566 on M4, 281 on
M6). The routed database has 46 nets more than 100 um longer than their pin
box, at least 36 of them on parser registers. In the release no net is
more than 85 um longer than its box. The
worst setup path ends on one of them::

  _18373_/Y (OA22x2_ASAP7_75t_SL)   50.1 fF   slew 286.5   1264.6
  u_parser.m1_plus_one[4]$_DFF_P_/D           slew 382.6   1358.1
  slack (VIOLATED)                                         -113.8

That net (``_09820_``) has a pin box of 12.8 um. It is 13.5 um long in the
release and 211.9 um long here. The flow's figures after routing::

  TIMING 7_route ss setup WNS -113.8 TNS -1297.1 hold WNS 10.8 TNS 0.0 ps
  TIMING 7_route ff setup WNS 115.5 TNS 0.0 hold WNS 0.6 TNS 0.0 ps

Routing-stage measures
----------------------

We tried taking 50% of the M2 capacity, and then also 30% of M3, from the
global router in the mouth (x 23.06 to 40 um, the channel's height). The
estimate on the repaired ``top-route-eco-a`` stayed at 138%, and the
markers it expects of a first detailed pass rose from 3,796 to 4,618 and
4,302. The
demand in the mouth comes from the pins of the cells placed there, so
moving wires between layers or regions cannot meet it. Routing blockages
and guides have the same limit. The mouth holds 10 to 30 hold cells, so keeping repair cells out of it would not help either.

Fix, not made
-------------

With the fence left out (``top-route-eco-b``), the mouth holds 111 cells
(5% of its rows), the west column takes the port buffers and most of the
parser's logic, and the estimate no longer names the mouth. Setup at
placement then reads -5.3 ps against +38.8 ps in the release, because the
parser's registers drift away from the activation pins that
``act_tready`` answers in the same cycle. The fix we propose keeps the
parser's registers in the column and lets their logic and the activation
port buffers share it. One way is to give the fence's group the port
buffers and the parser's logic cones. Another is to mark the region as a
guide rather than a fence. Either change is made in the floorplan and
placement, so the clock tree must be balanced again and the tap
corrections measured anew.

Fence trials
------------

Three placements were taken to the end of the flow with the clock tree of
``runs/top_clock.rst`` (``top-clock-d``), each from the same synthesized
netlist, and then each given the second round of corrections above, which
is the size of change that tipped the mouth over. Cells in the mouth
(x 22.7 to 40 um, y 104.3 to 116 um) and the west column are counted on
the legalized placement; the hold share is the top's hold cells over its
cell area after the routed repair.

.. list-table::
   :header-rows: 1

   * - run
     - fence holds
     - cells in mouth, column
     - detailed-route passes, first count
     - hold share
   * - ``top-clock-d``
     - parser registers (as released)
     - 951, 221
     - 14, 4783
     - 9.7%
   * - ``top-route-eco-c``
     - registers, parser logic cones, west port buffers
     - 605, 906
     - 9, 13931
     - 10.2%
   * - ``top-route-eco-e``
     - registers and west port buffers
     - 705, 638
     - 13, 3530
     - 10.0%
   * - ``top-route-eco-f``
     - registers and parser logic cones
     - 842, 483
     - 16, 3690
     - 10.2%

A logic cell joined the fence when every load of its outputs was already
in it, taken back from the parser's registers; port buffers joined when
they stood in the column after insertion. Each trial took cells out of the
mouth, none near the 111 of ``top-route-eco-b``, and each put more input
paths next to their ports, which need hold cells: the top's hold share
reached or passed its 10% limit in all three. None is taken into the flow.

The second round of corrections on the released floorplan with the new
tree (``top-route-eco-g``) routed in 12 passes and 2.3 minutes, from 3,454
markers to none, with no net more than 100 um longer than its pin box
(the longest excess is a port net, 271.6 um for a box of 186.4 um). On
``top-route-eco-c`` it took 7 passes and 1.3 minutes (3,188 markers). So
the burst of ``top-tree-g`` (1,503 markers entering pass 5, 19.7 minutes)
did not recur on the new tree. The mouth is still over-full, though: the
released flow's own detailed routing of ``top-clock-d`` left two parser
scan nets (``net11000`` and ``net11001``) 206 and 209 um longer than their
boxes, which the routed repair's rerouting removed (none over 100 um in the
final database). The fix stays open: the column would have to take the
parser's logic without moving its input paths' hold into the top's share,
for example with the input hold cells counted at the port or a wider column.

Not checked
-----------

- No floorplan change was taken beyond placement, so the clock tree,
  routing, routed repair and sign-off of a fixed floorplan are unknown.
- The release's own corrections were not routed again with any change,
  because no change was made.
- Setup and hold after the routed repair were not read for
  ``top-route-eco-a``, because its routing is the fault under study.
