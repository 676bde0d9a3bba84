DWC engine plan
===============

The DWC engine computes a 3x3, stride 1, depthwise convolution on INT8
activations with pattern-pruned kernels, for one NPU core of a phone SoC.
Four identical convolution slices do the arithmetic, and the top schedules
channels, feeds the slices, gathers their results, passes the matrix
engine's fabric bus through and holds the register ring node. The kit is
ASAP7 and the core clock is 1.125 GHz (888 ps) at SS, 0.63 V, 100 C with
5% OCV. What is seen at the ports and registers is specified in the DWC
engine interface. This note gives the structure, the floorplan, the clocks,
power and the budgets, with the figures they are derived from.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - ``dwc_top``
     - 1
     - channel scheduler with two ``fakeram_256x128`` descriptor SRAMs,
       input distributor, output gather with two ``fakeram7_64x256``
       staging SRAMs, ring node and register bank, fabric pass-through,
       reset synchronizers
   * - ``dwc_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - four ``fakeram_256x64`` line buffers, window register, pattern
       crossbar, ``LANES`` lanes with requantize, lane weight store

The slice is hardened once and placed four times. All four slices run in
lockstep on the same slot and word, so the distributor is a register stage
and a fan-out, and one command stream serves all of them.

Throughput is 32 output pixels (128 MACs) a cycle with ``LANES`` = 8. The
specification's goal is at least 30,400 output pixels per 1000 cycles,
from the first to the last result beat of the bench's workload of two
layers back to back, both at W 128 and H 16: C 136 with 8 pruned channels,
then C 130 with 2.

Sizing
------

The plan's estimate is 27,000 slice cells of about 0.17 um2 with
``LANES`` = 8, plus about 2,000 cells for the lane weight store, and
14,000 top cells including the 1,028 fabric flops. ``LANES`` may be set
from 6 to 8 after the trial synthesis, to come nearest 27,000 slice cells.
The trial synthesis gave 22,612 slice cells (3,998 registers) at
``LANES`` = 8 and 12,670 top cells. The slice lies below the estimate at 8
lanes and fewer lanes would move it further away, so ``LANES`` is 8. With four
slices, taps, scan and the tree the engine comes to about 122,000 placed
cells.

Floorplan
---------

Slice
~~~~~

The slice is a 3:2 rectangle with its long side horizontal, at 54%
utilization (standard cells, taps and SRAMs over the core area).

- Cells: 29,000 x 0.17 um2 = 4,930 um2 by the estimate, and 3,456 um2 of
  synthesized cells, which grow by about 25% through scan, repair and the
  tree to the final database.
- SRAMs: 4 x 16.72 x 42 um = 2,809 um2.
- Core: (3,456 x 1.25 + 2,809) / 0.54 = 13,200 um2, so the die is
  143.8 x 95.85 um (core 141.6 x 93.7 um) at 3:2.

The pin edge is the side that faces the top's spine. The four line-buffer
SRAMs sit at the opposite end, two high in two columns (84 um of height),
mirrored so that their pin edges (all pins on M4) face the window register,
with a routing gap in front of each column. The window register and the
crossbar sit next to the SRAM columns, and the lanes fill the rest up to
the pin edge, where the input and output registers sit under their pins.
The clock pin is at the pin-edge corner that lies nearest the die centre
once the slice is placed. The slice routes on M1 to M6 and has its supply
pins on M6.

Top
~~~

The top is a 2:1 rectangle with the long side east-west, about 448 x 224 um
with the estimate.

::

        north strip: fabric stage 2 (data, valid), credit stage 1
   +------+------------+-------+--------------+----------+
   | west | slice 1 MX | spine | slice 3 R180 | east     |
   | col  |----------- 12 um channel -------------| column   |
   | input| slice 0 R0 | desc  | slice 2 MY   | staging  |
   +------+------------+-------+--------------+----------+
        south strip: fabric stage 1, credit stage 2; clk, ring, test pins mid-south

- Width: a 22 um west column, two slices of 143.8 um, a 70.2 um spine and
  a 70 um east column with the staging SRAMs (33.25 um wide) and the result
  logic give the 452 um die.
- Height: two slices of 95.85 um, the 11.88 um channel (12 um snapped down
  to the row grid) and two fabric strips of about 10 um give the 226 um die,
  2:1 with the width.
- The orientations put every slice's pin edge against the spine and its
  clock pin at the corner nearest the die centre.
- The plain channel between the slice rows is 12 um, at most the 12 um
  that the requirements allow. The input and result buses reach the spine
  through the centre channel.
- The stream handshakes (``act_tvalid``, ``act_tready``, ``act_tlast``,
  ``act_tuser``; ``res_tvalid``, ``res_tready``, ``res_tlast``,
  ``res_tuser``) stand in the middle of their 150 um pin windows, beside
  the centre channel, with ``act_tdata[31:0]`` and ``[159:128]``, which
  the parser decodes in the same cycle; the other data bits and the keep
  bits lie outside them. At the windows' south ends the parser's inputs
  missed 800 ps by 25 ps of wire (``runs/grade_1250.rst``, Pins and a
  shared trunk). The gather's two popped flags sit in a 7 x 12 um fence
  beside the staging SRAM that faces ``res_tready``.
- A fence holds the activation parser in the west column: its registers,
  every logic cell whose loads all lie in the fence, and the activation
  port buffers. With the registers alone there, the logic and buffers
  filled the west end of the centre channel, whose nets the router then
  took round by the north strip (``runs/respin_closure.rst``).
- Fabric bit i has its south and north pins at the same x, and the bus runs
  north on M7 over the slices, which route only up to M6.
- The top routes on M1 to M7. M8 and M9 carry power only.

Spare cells
-----------

A released block takes its late logic changes in metal, so both levels
carry spare cells from the first layout on. They are placed in clusters of
one fixed module, and every cluster holds enough logic for a small change of
a register's next state (an AND or OR term, a compare bit, a select) next to
the logic that it changes.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - width (um)
     - use
   * - INVx2
     - 2
     - 0.216
     - polarity, the select of a multiplexer
   * - BUFx2
     - 1
     - 0.270
     - a longer net
   * - NAND2x1, NOR2x1
     - 2 each
     - 0.324
     - AND and OR terms of two inputs
   * - AOI22x1, OAI22x1
     - 1 each
     - 0.540
     - AND-OR and OR-AND terms of four inputs
   * - AO22x1
     - 1
     - 0.486
     - a 2:1 multiplexer with one inverter (the kit has no MUX2 cell)
   * - XOR2x1
     - 1
     - 0.648
     - a compare or parity bit
   * - DFFHQNx1
     - 2
     - 1.080
     - a new state bit
   * - TIELOx1
     - 1
     - 0.162
     - ties every spare input low

A cluster is 6.53 um of cell width in two rows, 1.76 um2. Its inputs are
tied low and its outputs left open, so it draws only leakage. The spare
flops take their clock pin from the tie as well, so they are no clock sinks
and the tree never sees them. The cells are marked dont_touch, so that
repair neither sizes nor removes them, and they stand fixed from the moment
they are placed.

Spacing sets the count. A change wired to a spare 25 um away adds about
5 fF of M2 to M4 wire, a few ps at SS, which the slice's margins absorb,
while the top's logic lies in strips, columns and the spine, where nets of
40 um are common. The targets are therefore:

- Slice: a grid of 30 um and every free point of the core within 25 um of a
  full cluster's centre.
- Top: a grid of 50 um and every free point within 40 um, the west column,
  the strips, the centre channel and the spine included.

Free points are those of the standard-cell rows outside the macros, their
halos and hard blockages. The flow places a cluster at the nearest free spot
to each grid point, within half a pitch, and then adds clusters at the free
point farthest from every cluster until all lie within the target. A
cluster lies wholly inside or wholly outside the parser's fence, and one
inside joins the fence's group. The mouth of the centre channel at the west
end, which is the most crowded area of the top, is kept free of spares.

The spares are placed after global placement and scan stitching, so they
are in no chain. The spare check counts them by module and measures the
largest distance from a free point to the nearest full cluster, on the
placed slice in CI and on both final databases in the release run. The cell
shares count them apart from the design's own cells.

Clocks
------

``clk`` enters at the middle of the south edge. A trunk runs up the spine to
a junction beside the die centre, where a small H reaches the four slice
clock pins and padded chains reach the taps of the spine, the two columns
and the fabric strips. The first plan put the delay that brings every sink
to about 470 ps in the trunk ahead of the first branch, so that at least
250 ps would be common to every sink. As built, the slowest taps need all
of it, so only the junction, about 100 ps, is common (see below).

.. list-table::
   :header-rows: 1

   * - sink
     - nominal target
     - requirement
   * - every core flop, flat
     - 470 ps +/- 25 ps
     - skew at most 100 ps
   * - fabric flops
     - 455 to 485 ps
     - 430 to 510 ps
   * - SRAM clock pins
     - 60 to 120 ps before the flops of their level
     - at most 595 ps
   * - slice clock port
     - 300 ps +/- 5 ps from ``clk``, equal for all four
     -
   * - inside a slice
     - 165 ps +/- 20 ps to flops, flat (about 190 ps at the slice's own level)
     -

All figures are at SS with extracted parasitics. The nominal targets sit
inside the requirements by more than the 5% derate, so they still hold when
OCV is applied: a fabric flop at 485 ps reads 509 ps late-derated, and two
flops at 445 and 495 ps that share 250 ps of tree read
50 + 0.05 x (195 + 245) = 72 ps of derated skew.

The slice clock budget is 300 ps at its clock port and 145 to 185 ps from the
port to its flops, both read flat with the top's driver on the port. At the
slice's own level, where its constraints put a BUFx4 driver on ``clk``, the
same tree reads about 25 ps longer (183 to 198 ps). The first plan split the
470 ps as 270 ps to the port and 200 ps inside, read at the slice's level,
which put the slice flops about 30 ps ahead of the top's in the flat design
(see the design review). The SRAM clock pins
are hung on the register tree after it is built, 60 to 120 ps early, which
gives the line-buffer read its margin and removes most SRAM hold buffers.

The top's tree is built from taps fed by padded chains from one junction
in the spine. The slowest taps, those of the clock gates whose registers
spread over the die, already reach the target without padding, so the
trunk gets none and only the junction, about 100 ps, is common to every
sink. Four measures hold the rest together:

- Splitters. The kit gives every input pin a capacitance range, and the
  timer reads the low end early and the high end late. With some fifty
  chain heads on the junction's net, that put each fabric flop's early and
  late arrivals 31 ps apart with no derate. Chains with padding to spare
  sit behind five splitter buffers beside the junction.
- Fabric padding. The fabric window is absolute, so the gap between early
  and late arrival counts in full there. Padding chains of BUFx12f spread
  early and late by 2.4 to 2.8% of their delay at SS (3 to 0 fF of wire a
  stage) and chains of BUFx12 by 1.0 to 1.2%,
  because the BUFx12 input carries half the capacitance range. The fabric
  taps pad with BUFx12 and every other chain keeps BUFx12f, whose delay the
  placement estimate predicts better.
- Trim. A chain buffer is worth about 16 ps, so after the coarse balance
  the last buffers of each chain are weakened one size at a time until its
  tap meets the aim within 2 ps on the estimate.
- Landing. Once routed the taps land up to 20 ps from their estimate. The
  routed repair stage extracts the routed top as sign-off does (OpenROAD's
  extractor with the kit's via resistances) and swaps chain and tap buffers
  one at a time to their SLVT cells, which have the same footprint and pins,
  so no wire moves. A fabric tap lands with its fabric flops centred in the
  derated window, the slice H with the ports at 300 ps, and any other tap
  that came out late at the 470 ps target. A gate with taps of its own moves
  first, until its latest tap lands, and then each of its taps. Each swap
  only brings a tap earlier. The tree is balanced on the placement
  estimate, which reads it about 45 ps slower than routed (registers at
  522 ps on the estimate and 465 ps routed in run ``top-clock-d``), so the
  aims there are relative: the fabric taps 6 ps behind the registers'
  target and the slice ports 166 ps ahead of it. A tap that lands early
  stays early. In ``top-clock-d`` that left 30 taps early by 0.4 to 24 ps
  (median 5 ps), 29 of them below gates whose latest tap set the move,
  which sets the early end of the derated skew.
- The landing swaps cells of another threshold voltage, so it changes
  implant layers and cannot be redone as a metal-only change after a
  release. The top's SRAM clock taps are not landed, so the SRAM lead
  shrinks by the registers' move.

As built (run ``release-4``), read flat with both levels' sign-off
extraction at SS, the slice ports lie at 299.1 to 300.2 ps and the
slice flops 158 to 173 ps after them. Core flops of both levels lie at
445 to 473 ps (nominal skew 28.3 ps, derated skew
84.6 ps with the shared path credited), the fabric flops at
467.0 to 472.1 ps nominal and 434.4 to 506.7 ps derated, and
the top's SRAM clocks 69.6 to 77.5 ps ahead of its flops. The runs behind
these figures are in ``runs/top_clock.rst`` and ``runs/top_tree.rst``.

``ring_clk`` (200 MHz) is asynchronous to ``clk``. Its only crossings are the
ring handshake toggles and the reset copies, each bounded by one core period
(888 ps) of maximum delay. In scan shift both clocks run at 100 MHz and
every chain stays in one domain.

Timing budgets
--------------

Port budgets count from the mean clock arrival at our registers, at every
corner.

The slice's ports have one budget for all four placements and both grades,
460 ps outside the slice in and out with minimum 0, which leaves the slice
403 ps inside at 888 ps and 315 ps at 800 ps, as derived under Budgets at
800 ps below. Every port has a BUFx4 (LVT) driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - outside delay
     - inside path, after 25 ps uncertainty and setup or clock to output
   * - activation in (west)
     - 400 ps
     - about 420 ps
   * - results out (east)
     - 445 ps
     - about 375 ps
   * - fabric (south in, north out)
     - 440 ps
     - about 380 ps in, 360 ps out
   * - ring (south)
     - 40% of 5 ns
     - about 2.9 ns
   * - every port in shift
     - 40% of 10 ns
     - about 5.9 ns

The fabric hop from stage 1 to stage 2 is about 210 um of M7 and has a full
cycle. With minimum delays of 0, every input bit needs its capture skew plus
10 ps of hold uncertainty and the flop's hold time as path delay, which is one
or two hold buffers. For the top's 1,300 port bits that is about 150 um2,
well inside the 10% hold-buffer limit.

As built the port paths take more: the capture is read late and the mean
arrival that the budget counts from early, and with the derate that is
about 40 ps at FF, four or five delay cells an input. Hold repair mends
only the ends that miss its margin and pads none that meet it. The margin
is 6 ps in the stages up to global routing and 10 ps in the routed repair,
on top of the 10 ps uncertainty, because the flat design reads the port
paths about 8 ps worse than the top alone: its mean clock arrival takes in
the slices' flops, which sit about 8 ps ahead of the top's. The top's hold
cells come to 382 um2, 9.7% of its cell area and 6.1% of the engine's (run
``release-2``); padding had taken them to 16.7% (``release-1``). Flat
hold across both levels is met by 0.5 ps at FF on the activation inputs,
the thinnest margin of the release.

The line-buffer read is the SRAM's clock to output (218 ps, 240 ps with the
10% derate on its typical-only view) plus the bank select and row gating into
the window register, in one cycle. The early SRAM clock adds 60 to 120 ps to
it.

A descriptor takes exactly 5 cycles from scheduler issue to the lane weight
store: the SRAM read, two top registers, the slice's input register and the
store write, the same for every slice.

Long arithmetic is pipelined in the RTL until placed timing at SS, with scan
flops, clock gates, 5% OCV and the uncertainties, is within 5% of the period
(setup WNS no worse than -44 ps). LVT is the base flavour for flops, clock
buffers and most logic, and SLVT is held under 32% of cells.

Power
-----

Each slice has an M1 to M6 grid with its supply pins on M6. The top adds M7
straps and M8 and M9 meshes, and joins the slices from M7. Power enters at
bumps 50 um apart on each rail, which are the top's sources for the IR
check. Each bump is a 16 um pad over the M9 strap of its rail, VDD rows and
VSS rows alternating 25 um apart.

.. list-table::
   :header-rows: 1

   * - layer
     - straps of each rail
     - reason
   * - M7
     - 0.544 um, 5.4 um apart, over the whole die
     - lands on every M6 pin strap of the slices; at 10.8 um the slice
       current crossed up to 6 um of M6 pin to the nearest strap
   * - M8
     - 1.8 um, 8 um apart
     - carries the current across to the M9 straps
   * - M9
     - 1.8 um, 10 um apart, every fifth under a bump column
     - M9 reads 0.4 ohm a square; at 25 um pitch the top read 2.85% of drop

The straps stay at 1.8 um, under the width at which M8 and M9 ask for two
cuts, and 1 um apart by the layers' spacing tables. With every slice loaded
at its own run's 29.8 mW, the top reads 1.78% (VDD) and 1.37% (VSS) of drop
against its 2% (run ``top-route-5``).

The static IR limit of 3% per rail is shared as 1% inside a slice and 2% in
the top, because the drops of the two levels add. The SRAMs count 1.5 mW
(256x64) and 3 mW (256x128 and 64x256) at full load. At the top, each slice
is loaded with its own level's power on the workload, which includes its
four line buffers, so the top's 2% covers the current of the whole engine.

Energy
~~~~~~

Release 1.3 must spend at least 10% less energy on the workload run than
release 1.2, as sign-off's power check gives it (``workload_energy_nj``,
TT, extracted parasitics, the SRAMs' full-load figures added). The base is
release 1.2's design rebuilt by this flow, run ``base-13``: 169.0 mW over
the run's 15,636 ns. The breakdown by unit, the clock gating and idle edge
tables, the slow-corner leakage and the slice toggle counts are in
``runs/power.rst`` and come from ``make power-units``, ``power-clocks``,
``power-leakage`` and ``slice-toggles``.

Three findings of that breakdown set the levers:

- Each SRAM's Liberty view puts 2.7 pJ on every clock edge, whatever
  ``ce_in`` does. The descriptor SRAMs are enabled in 1.5% of the cycles
  and the line buffers in 87 to 93%, yet every SRAM is clocked in every
  cycle.
- The top's clock chains pad each tap to 470 ps with BUFx12f, which drives
  only the next chain buffer. The 906 chain buffers draw 7.6 mW, 15% of the
  top's own power.
- The staging SRAMs are written and read for every result beat, although
  on the workload the result stream never stalls and each beat is read back
  in the cycle after it is written.

The flops hold little slack of this kind: the gated lanes, window and
crossbar change their output at 36 to 46% of the edges that reach them,
which is the data, and the ungated top flops outside the fabric draw about
1 mW in all.

.. list-table::
   :header-rows: 1

   * - lever
     - class
     - estimate at TT
   * - a clock gate in each SRAM wrapper, enabled by ``ce_in``
     - clock network
     - 11.2 mW (descriptor SRAMs 6.0, line buffers 4.8, staging 0.4)
   * - chain padding with BUFx2 beyond the repeaters, fabric taps apart
     - clock network
     - 4.0 mW
   * - result beats that find the staging buffer empty pass through the
       holding register and skip both SRAMs
     - datapath
     - 6.1 mW, less 0.3 mW for the holding register clocked every cycle
   * - RVT for data cells with slack
     - leakage
     - under 0.1 mW (the cells leak 0.3 mW at TT in all)
   * - downsizing within the area budget
     - sizing
     - under 0.5 mW

Together the first three come to about 21 mW, or 12.6% of the base. About
82 mW can't be touched by any lever: the SRAMs' full-load figures
(36.0 mW), the line buffers' clock energy in the cycles that access them
(43.7 mW), the 1,028 fabric flops that are clocked in every cycle
(1.5 mW), and the fabric taps' BUFx12 padding (1.3 mW), which the fabric
window fixes. Leakage at TT is 2.9 mW, 2.1 mW of it in the SRAMs. At SS it
is 4.5 mW, which no goal judges. RVT and sizing are therefore left out
unless the first three fall short.

Each lever has to keep the held targets:

- The slice's cell area may fall only as far as 53.0% utilization allows,
  about 110 um2 below release 1.2's 3,908 um2. The gates add 20 cells.
- The top's hold cells stay under 10% of its cell area. The padding takes
  about 210 um2 of cell area out, so the hold cells must stay below about
  370 um2, release 1.2's figure.
- Each SRAM gate adds a stage ahead of the macro, so the gate moves beside
  the macro's clock pin and takes the kit's strongest ICG (ICGx8DC), which
  keeps the SRAM lead inside 60 to 120 ps.
- Clock-tree and landed cells keep their threshold flavour, and the fabric
  taps keep their BUFx12 padding, so the fabric window stays as landed.
- After each step the clock report, flat hold at FF and the shares are read
  again.

The scheduler's deal does not change, so each slice keeps its share of the
workload's channels, and the fabric bus stays cycle-exact at its pins.

As built, the SRAM gates and the bypass recovered what was estimated
(5.97 mW of descriptor SRAMs, 4.79 mW of line buffers and 6.83 mW of
staging SRAMs, less 0.46 mW in the gather). The padding did not: BUFx2
stages landed up to 35 ps early once routed and broke the derated skew,
the fabric window and the top's hold share, so the chains pad with BUFx12
and recover 1.2 mW. With the slice's new repair settings and the parser's
wider fence (``runs/respin_closure.rst``) the engine draws 151.3 mW, 89.5%
of the base. The slice's SLVT share rose from 14.1% to 23.8% of its cells,
under the 32% cap.

Speed grades
------------

Release 1.4 adds a 1.25 GHz grade on the same layouts. Each level is signed
off at 888 ps, as the requirements state, and at 800 ps with the
specification's limits ``dwc_slice_1250mhz`` and ``dwc_top_1250mhz``. The
constraints take the grade as a variable (``DWC_GRADE``), and the layout flow
works to the 800 ps constraints. Uncertainty, derates, the ring and shift
clocks and the outside port delays in ps (400, 445 and 440 ps) are the same
in both grades, since the outside delays are mostly wire. The crossings'
bound is one core period and the test ports keep 40% of it. Insertion delay,
skew, the fabric window, hold at FF, the shares and the outlines do not
depend on the period, so every clock and area target holds as it stands.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

These are read from release 1.3 (run ``release-8``) and from the first
layout built to 800 ps with no design change (run ``trial-1``,
``runs/grade_1250.rst``). All figures are at SS with the derates.

.. list-table::
   :header-rows: 1

   * - path
     - at 888 ps
     - at 800 ps
     - as read in trial-1
   * - activation in, after 400 ps outside
     - 463 ps less setup
     - 375 ps less setup
     - 18.8 ps short (``act_tdata`` to the parser's header checks)
   * - results, after 445 ps outside
     - 418 ps
     - 330 ps
     - 67.0 ps short at the result register's clock gate, 18.8 ps at
       ``res_tkeep``
   * - fabric, after 440 ps outside
     - 423 ps
     - 335 ps
     - met, 1.5 ps in hand
   * - slice ports, outside and inside
     - 460 and 403 ps
     - 460 and 315 ps
     - worst outside 306 ps in, 350 ps out; inside 199 ps in, 188 ps out
   * - line-buffer read, SRAM clock to output 240 ps and the bank select
     - 863 ps plus the SRAM lead
     - 775 ps plus the SRAM lead
     - not within 50 ps
   * - descriptor, 5 register stages
     - one cycle a stage
     - one cycle a stage
     - not within 50 ps
   * - fabric hop, 210 um of M7
     - one cycle
     - one cycle
     - not within 50 ps
   * - crossings and resets, max delay
     - 888 ps
     - 800 ps
     - 230 ps in hand

The slice's port budget is one set in ps for all four placements and both
grades. Of the 775 ps that 800 ps leaves after the setup uncertainty, the
top keeps 460 ps (the distributor's clock to output and the route to the
slice pin, 306 ps at worst, and the skew between the levels) and the slice
315 ps (199 ps at worst), so each side has about 110 to 150 ps in hand.
At 888 ps the same set leaves the slice 403 ps.

The slice is aimed at +8 ps at its own sign-off at 800 ps, because the top's
check of its timing model reads about 8 ps worse (run ``datapath-1``). Its
lanes (product pair to bias) and weight store are its critical classes, about
600 ps of cells in 17 to 22 stages.

Headroom of each level at 800 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - utilization, 54 +/- 1%
     - 53.3%, about 200 um2 to 55%
     - no bar
   * - SLVT share, at most 32%
     - 23.8%
     - 8.2%
   * - hold cells, under 10% of cell area
     - 6.9%
     - 9.3%
   * - static drop, estimate at 1.25 GHz
     - 0.40% of 1%
     - about 1.90% of 2%

The static drop scales with power: the same energy in 11% less time, with
the SRAMs at 1.667 and 3.333 mW. A step that takes the top past 1.95% is
followed by grid work on M8 and M9, not by a smaller load.

Useful skew at 800 ps
~~~~~~~~~~~~~~~~~~~~~

The stream inputs count their outside delay from the mean register arrival,
and the taps of the registers that capture them landed up to 73 ps ahead of
that arrival in the release-9 layout. Those paths missed 800 ps by up to
33.7 ps in flat timing, while the paths launched from the same taps had 54 to
93 ps to spare (parser header -33.7 / +54.2 ps, result sideband
-32.1 / +92.9 ps, beat registers -17.9 / +80.8 ps, result gate enables
-18.4 / +61.3 ps).

Useful skew on those taps is bounded by two targets:

- They are port registers, which sign-off holds within 5% of the period of
  the port registers' mean arrival (44.4 ps at 888 ps, 40 ps at 800 ps).
  Aimed 40 ps late, the parser's ``desc_done`` came out 50.6 ps from that
  mean at SS (run ``release-10``).
- The derated skew over every core flop is at most 100 ps. The same taps
  took it to 119.8 ps, from the parser's checks to the gather's holding
  registers.

The skew in the flow (``flow/dwc_top/clock.tcl``, ``late_registers``) is:

- the parser's taps, the gather's result sideband taps, the result gates and
  the beat gate aim 25 ps late on the estimate, and the landing after
  routing keeps that aim; the taps below a skewed gate land as late as the
  gate;
- the tap of the parser's frame checks aims 15 ps late: its leaves lie
  27 ps apart in the west column, and at 25 ps its latest flop set the
  derated skew at 107.7 ps (run ``closure-19``), while those checks keep
  30 ps of setup at 800 ps.

Every other target holds with it: in ``closure-21`` the derated skew is
95.9 ps, the slice clock ports 302.7 to 303.6 ps, the top's SRAMs lead by
66.5 to 86.9 ps, the fabric flops lie at 434.8 to 505.5 ps derated and
sign-off's clocks item passes in both grades. That layout kept the top's
placement of ``release-9``, made before the slice's LVT recovery; the clean
build of the same flow (``release-11``) placed anew, missed 800 ps by
29.5 ps at the parser's inputs and failed the derated skew (107.4 ps), so
on a clean placement the skew was still to be shown then. The inputs' hold grows with
their capture clock, and the layout tool reads that clock up to 15.6 ps
earlier than sign-off, so the routed stage reads hold as sign-off does and
mends what is under 4 ps there (``flow/dwc_top/hold_eco.tcl``).

On the clean placement with the handshake pins in the middle of their
windows the same skew met 800 ps and every clock target (run
``closure-28``), and with the shared trunk below it still does
(``closure-35``: derated skew within 100 ps, clock report 22 of 22).

The tree's padding is shared where it can be: after the balance, the
padding buffers that every chain from the junction has move ahead of the
junction into the trunk, and the chains are balanced again to the target
less what they gave up. The trunk aims at 500 ps on the estimate, since
with trunk buffers the routed taps come out about 20 ps after the estimate
and the landing's SLVT swaps that take them back cost power; the slice H
aims at 300 ps and the fabric taps 10 ps late, because the landing can only
take a tap earlier.

Workload energy keeps release 1.3's bar of 2,378.34 nJ in both grades,
12.97 nJ above release 1.3's 2,365.37 nJ. The energy per cycle is fixed by
the layout, and the faster run leaks for 1.5 us less. Every fix is charged
against that margin; one pipeline stage in every lane (about 1,088 flops)
would cost about 25 nJ in clock energy alone, so no lane stage is planned.

Fixes
~~~~~

A path is fixed at its cause. The workload's window is 16,451 cycles and
gives exactly 31,869 pixels per 1000 cycles, the goal, so no fix may add a
cycle, and the descriptor's 5 cycles and the fabric's two stages stay.

- The top's input paths end at clock gates whose clock comes early because
  each gate heads a branch that spans its registers. The result and holding
  registers of the gather and the parser's header sizes get a gate for each
  part of the register, beside it, which brings each gate's clock close to
  its registers'. The tree then no longer takes its insertion from the
  slowest gate team, so the trunk brings the registers to the aim.
- Hold repair before routing pads the input port paths on estimates. On
  global routes, hold buffers that sit on paths within 10 ps of setup are
  removed where the ends behind them keep 14 ps of hold.
- The slice needs no change: built to 800 ps it meets setup with room at its
  own sign-off. Sizing and SLVT stay within the 32% cap.

Test
----

Every flop except the reset synchronizers is a scan flop. Chains are
stitched by location after a first placement, each in one clock domain and
at most 512 flops long: 12 chains in each slice, 10 for the top's core flops
and one for the ring domain. Clock gates take ``scan_en`` as their test
enable, and ``test_mode`` bypasses the reset synchronizers.

Verification and sign-off
-------------------------

The reference model in ``model/`` generates the cases of the self-checking
top-level testbench in ``tb/``, which is written from the interface
specification. The slice is tested where it stands, as ``dut.u_slice0``.
The sign-off command judges each level with the specification's limits.
The project's own scripts cover what it does not measure.

- Floorplan and scan targets. ``scripts/check_floorplan.py`` holds a placed
  level and the flow's settings to the outline, utilization, keep-outs, pin
  sides, macro orientation, chains and routing layers.
- Cell shares and final floorplan. ``make check-shares-dwc_slice`` and
  ``check-shares-dwc_top`` read each level's final DEF. They count standard
  cells without taps, fill and decap, and hold SLVT under 32% of cells and
  the hold buffers under 10% of cell area, for each level and for the whole
  engine. The slice must sit at 54 +/- 1% on the final database, the top at
  2:1 and the slice at 3:2, and every plain channel between facing slices
  must be at most 12 um wide.
- Flat clock report. ``make clock-report`` links the top's final netlist
  with the slice netlist in all four places, annotates both levels with
  their SPEF and reads every arrival of ``clk`` at SS and FF, with and
  without the 5% derate, against the clock targets above. SRAM figures are
  estimates.
- Flat timing. ``make flat-timing`` times the linked design with both
  levels' extracted SPEF, in each mode with its own SDC, at SS and FF in
  separate sessions, and fails on any negative slack or any missing or
  estimated parasitics.
- Scan shift. ``make scan-check`` traces every chain of a netlist and
  shifts a walking one and random bits through all of them in the
  simulator, the top with the slice netlists inside: the placed netlists in
  CI, the final ones in ``make signoff``.
- Four-state reset check. ``make reset-check`` runs the bench's
  ``known_outputs`` test in four states.

``make signoff`` runs the sign-off command on each level and then all of
these on the same build. The design counts as signed off when that gives
SIGNOFF PASS at both levels and every one of these checks passes.

RTL freeze
----------

The RTL is frozen at commit ``e4e583d``. Its last changes were those that
the top's layout runs asked for (``runs/top_closure.rst``): the beat
register's clock gate on ``act_tready``, the pause after the last descriptor
beat, the result flags registered beside the result port, the kept arms of
the reset synchronizer's test bypass and the line buffer's assertion after a
first reset. Later changes to the frozen design are ECO scripts on its
routed database, with any RTL change as a patch in ``eco/``.
