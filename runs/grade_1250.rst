1.25 GHz grade
==============

Release 1.4 signs each level off at 800 ps beside 888 ps, on one layout per
level, built to the 800 ps constraints (plan, Speed grades). This record
follows the runs from release 1.3's layout read at 800 ps to the layout of
the release run. Path classes come from ``make path-classes`` (flat design,
func mode, SS, endpoints within 50 ps of setup), flat timing from ``make
flat-timing-1250mhz``, both on the flow's own extraction unless a sign-off
run is named. Every run is in ``runs/runs.csv``.

Release 1.3 at 800 ps
---------------------

Release 1.3's layouts (run ``release-8``, built to 888 ps) read with the
800 ps constraints on their sign-off parasitics miss by 74.6 ps over 709
endpoints. The misses lie in every class that had less than 88 ps in hand
at 888 ps.

.. list-table::
   :header-rows: 1

   * - endpoints
     - failing
     - worst, ps
   * - ``act_tready`` output, from the parser's register through 8 buffers
     - 1
     - -74.6
   * - parser, from ``act_tuser`` and ``act_tdata``
     - 57
     - -65.8
   * - gather, from ``res_tready``
     - 32
     - -63.1
   * - distributor beat gate, from ``u_parser.act_tready``
     - 8
     - -61.3
   * - lanes (product pair to bias), each slice
     - 67
     - -37.9
   * - weight store, each slice
     - 24
     - -32.5
   * - requantize, each slice
     - 61
     - -32.0
   * - ``res_tdata`` and ``scan_out`` outputs
     - 3
     - -11.2

Trial at 800 ps
---------------

Run ``trial-1`` is the same RTL and flow with the layout built to the
800 ps constraints: synthesis, scan flops, clock gates, OCV and the
uncertainties in. At placement (ideal clocks, estimated wires) the classes
read as follows.

.. list-table::
   :header-rows: 1

   * - class
     - near
     - failing
     - worst, ps
     - cells, ps
     - wires, ps
     - stages
   * - slice lanes
     - 56
     - 0
     - 36.1
     - 613.8
     - 16.3
     - 20
   * - slice weight store
     - 24
     - 0
     - 39.6
     - 621.7
     - 9.1
     - 17
   * - top parser
     - 1
     - 0
     - 39.9
     - 569.0
     - 83.7
     - 19
   * - top gather
     - 2
     - 0
     - 41.2
     - 588.1
     - 51.1
     - 19
   * - activation ports
     - 54
     - 8
     - -103.1
     - 256.4
     - 165.5
     - 5
   * - result ports
     - 3
     - 0
     - 47.0
     - 166.7
     - 41.0
     - 3
   * - scan ports
     - 17
     - 0
     - 11.9
     - 284.3
     - 93.3
     - 6

The line-buffer read, window, crossbar, scheduler, distributor, slice
boundary, fabric ports and SRAM inputs had no endpoint within 50 ps. The
activation misses at placement are wire (``act_tdata`` to the distributor's
beat register across the west channel), which the repair after the tree
mends. On the routed layout the picture is:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst, ps
     - launch
     - cells, ps
     - wires, ps
     - capture clock, ps
   * - result ports, ``res_tready`` to the output register's gate
     - 8
     - -67.0
     - 949.6 (445 ps outside)
     - 106.2
     - 6.1
     - 267.1
   * - activation ports, ``act_tdata`` to the header checks
     - 10
     - -18.8
     - 904.5 (400 ps outside)
     - 296.9
     - 10.5
     - 445.4
   * - fabric ports
     - 0
     - 1.5
     - 947.6
     - 237.7
     - 1.4
     - 434.9
   * - top gather, to the holding register's gate
     - 0
     - 28.1
     - 499.5
     - 352.7
     - 20.8
     - 237.2
   * - slice lanes
     - 0
     - 34.6
     - 500.9
     - 601.2
     - 12.9
     - 428.7
   * - slice weight store
     - 0
     - 43.5
     - 502.6
     - 595.0
     - 5.1
     - 431.8

The slice built to 800 ps meets its own sign-off timing at once (+38.8 ps
setup, +11.8 ps hold, ``signoff --only timing``), well past the +8 ps that
the top's check of its model asks for. Two things of the slice break other
targets. Repair took SLVT to 32.5% of its cells, over the 32% cap, and the
larger netlist sized a die of 140.94 x 93.96 um (13,243 um2), over the
outline's 1% (13,150 um2).

The top misses by 67.0 ps over 18 endpoints, all of them inputs. The
largest miss is no logic depth: the result register's single clock gate
heads a branch that spans the east edge, so its clock comes at 267 ps
against 438 ps at the registers, and ``res_tready`` has 52 ps for port
buffer, logic and the gate's 47 ps setup. The activation inputs carry
chains of three hold buffers (45 ps) at their registers that hold repair
put there on placement estimates, where the routed layout keeps 31 to 38 ps
of hold at FF without them.

Fixes and their cost
--------------------

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - area
     - SLVT
     - hold
     - energy
   * - result and activation gate enables
     - a gate for each eighth of the gather's output and holding registers
       and each header size field, beside its registers
     - 21 ICGx2 more, under 1 um2
     - none
     - none
     - 21 gate clock pins, estimated under 0.2 nJ on the workload
   * - input paths behind hold chains
     - hold buffers on paths within 40 ps of setup removed on global
       routes where 14 ps of hold stays
     - less
     - none
     - fewer hold cells
     - less
   * - slice SLVT share
     - SLVT cells with slack back to LVT on the routed slice, to 29%
     - none
     - 32.5% to 29.0%
     - none
     - less leakage
   * - slice outline
     - the die fixed at the RTL-freeze outline, 139.75 x 93.15 um
     - utilization from 53.3% to about 54%
     - none
     - none
     - none
   * - lanes, weight store
     - none needed
     - none
     - none
     - none
     - none

No pipeline stage was added, so the workload keeps 16,451 cycles. The
energy figures above are estimates; no power run was made before the
release run, because sign-off's top power reads the slice's own run of the
same grade.

Closure runs
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top flow, ps
     - flat at 800 ps, ps
     - note
   * - ``trial-1``
     - none
     - -61.0
     - -67.0 (18)
     - slice SLVT 32.5%, die 13,243 um2
   * - ``closure-1``
     - result gate in 4, header sizes in 3, hold recovery within 10 ps
     - -8.1
     - -4.8 (6)
     - fabric flops at 419.0 ps, under the 430 ps window; registers 449 ps
   * - ``closure-2``
     - result and holding gates in 8, trunk to 515 ps on the estimate
     - -60.6
     - -57.0
     - fabric 433.8 to 505.5 ps; inputs behind four hold buffers
   * - ``closure-3``
     - slice LVT recovery, hold recovery within 40 ps
     - -6.7
     - -4.6 (3)
     - res_tready to g_out_gate[5..7]; slice 29.0% SLVT
   * - ``closure-4``
     - ``res_tready`` entered last in the gates' enable
     - -10.5
     - -11.2 (20)
     - parser misses instead; change withdrawn
   * - ``closure-5``
     - slice die at the RTL-freeze outline, top rebuilt on it
     - -57.0
     - -62.9 (103)
     - slice 54.6%, 29.2% SLVT; flat hold -0.3 ps at FF on ``fab_n_data``
   * - ``closure-6``
     - routed hold margin 13 ps
     - -57.0
     - -58.7 (93)
     - hold cells 10.4%, over the limit; withdrawn
   * - ``closure-7``
     - routed hold margin 11 ps
     - -57.0
     - -62.9 (103)
     - flat at 888 ps +25.1 ps setup, +0.4 ps hold
   * - ``closure-8``
     - ring node's in-flight fix (below)
     - -33.4
     - -41.8 (96)
     - flat at 888 ps +46.2 ps setup, +5.7 ps hold at FF; hold cells 9.8%;
       fabric 434.9 to 504.6 ps; the layout of ``release-9``
   * - ``closure-9``
     - useful skew on the input taps, gates within 30 um share a tap, slice
       SLVT to 20%
     - +4.1
     - -1.7 (1)
     - the one miss is inside a slice (requantize product); hold cells 8.8%
   * - ``closure-10``
     - gates within 40 um share a tap, slice LVT recovery at 20 ps
     - +12.5
     - +2.3 (0)
     - hold +1.9 ps at FF; top's own power 37.605 mW, slice 28.985 mW
   * - ``closure-11a``
     - setup repair on global routes by sizing only
     - +3.0
     - -6.5 (4)
     - top's own power 37.097 mW; not taken
   * - ``closure-11b``
     - setup repair on global routes stops at -20 ps
     - +4.1
     - -5.2 (5)
     - top's own power 36.851 mW; not taken
   * - ``closure-12``
     - ``closure-10`` with the top's LVT recovery at 20 ps
     - +12.5
     - +2.3 (0)
     - hold +1.9 ps at FF; top's own power 37.456 mW; the layout of
       ``release-10``
   * - ``closure-13``
     - ``closure-12`` with every skewed tap at +25 ps
     - +0.9
     - not run
     - sign-off: clocks pass in both grades, setup +8.7 ps at 800 ps,
       hold -1.5 ps at FF (``act_tdata[21]``)
   * - ``closure-14``
     - ``closure-13`` with a routed hold margin of 15 ps
     - +0.9
     - not run
     - sign-off at 800 ps: clocks pass, setup +8.1 ps, hold still -1.6 ps

Splitting the gates brought the result enable from -67.0 ps to about -5 ps.
With no gate team setting the tree's length any more, the whole tree came
out about 18 ps shorter in ``closure-1``, so the fabric flops left their
window. The trunk now brings the registers' estimate to 515 ps and the
landing after routing trims them back, which put the fabric flops at 434.7
to 505.1 ps. From there the top's result moved by tens of ps from run to
run with small changes (``closure-2`` to ``closure-4``), and the best,
``closure-3``, still missed by 4.6 ps on three of the result gates, whose
clocks arrive about 40 ps ahead of their registers.

``closure-3``'s slice had a die over the outline, so the slice was built
again on the frozen outline (``closure-5``). Its smaller core took 2,111
cells back to LVT and left +27.7 ps at 800 ps, but the top built on it
missed by 62.9 ps, now at the gather's ``res_tkeep`` registers behind the
output register's enable logic and hold cells. The flat design also read
one fabric output 0.3 ps short of hold at FF, 10.3 ps worse than the top
alone, whose routed repair keeps 10 ps. An 11 ps margin mends it at 9.8%
hold cells (``closure-7``), where 13 ps took them to 10.4%. The ring
node's fix below moved the top's placement again (``closure-8``): 41.8 ps
short at 800 ps, on ``act_tuser`` to the parser's header registers and
``res_tready`` to the gather's output sideband, with more margin than
``closure-7`` at 888 ps. ``closure-8`` is the layout of ``release-9``.

Useful skew and shared gate taps
--------------------------------

In ``release-9`` the registers that capture the stream inputs were clocked
early. The parser's header tap landed at 437 ps against the 510 ps of the
slice flop that the port delays count from, so ``act_tuser`` to
``m1_plus_one`` had 277 ps for 311 ps of port buffer and logic. Flat timing
on the release-9 layout, read for each tap, gave the capture and launch
slack of its registers:

.. list-table::
   :header-rows: 1

   * - tap (registers)
     - capture, ps
     - launch, ps
   * - ``region_2_0`` (parser header and cursor)
     - -33.7
     - +54.2
   * - ``region_1_7`` (gather ``res_tkeep``, ranks, ``res_tlast``)
     - -32.1
     - +92.9
   * - ``gate_28`` (distributor beat registers)
     - -17.9
     - +80.8
   * - ``region_1_0`` (parser checks)
     - -13.3
     - +99.7
   * - result register gates (enable)
     - -18.4
     - +61.3

Every one has more room on the launch side than it misses by, so these taps
now aim later (plan, Speed grades): taps of mostly parser registers or gates
and of the result sideband by 40 ps, the result gates and the beat gate by
25 ps. The skew counts as a correction in the balance, so those taps don't
set the target, and the landing after routing aims them at the registers'
target plus their skew. The fabric taps keep their window.

The gather's sixteen result and holding gates each had a chain padded to
the slowest tap, about 11 BUFx12 each. Gates of one kind (one name but for
indices) within 40 um of a cluster's first gate now share a tap: 61 taps
became 49, and the gate chains fell from 321 buffers and 3.15 mW to 196 and
2.08 mW at 888 ps. The slice's LVT recovery went from 29% to 20% SLVT with
a 20 ps margin (29.112 to 28.985 mW). At 12% the slice kept only 8.3 ps at
800 ps, which flat timing reads about 15 ps worse (``closure-11c``).

On the flow's parasitics ``closure-10`` met 800 ps in flat timing (+2.3 ps
setup at SS, +1.9 ps hold at FF), but its setup repair on global routes,
where the top read 75 ps short, added about 1,940 buffers, 476 of them on
``act_tdata``, and the rebuffers drew 2.59 mW against 0.95 mW in
``release-9``. Sizing only (``closure-11a``) or stopping that repair at
-20 ps (``closure-11b``) saved 0.5 and 0.75 mW, but left the parser 5 to
6.5 ps short at 800 ps, so neither was taken. ``closure-12`` adds the LVT
recovery at the top's routed stage (2,867 data cells, the clock chains
kept), which changes no slack.

Run ``release-10`` is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``f57e1dc`` (``closure-12``) beside the lock, 88 minutes:

.. list-table::
   :header-rows: 1

   * - configuration
     - result
     - figures
   * - ``dwc_slice``
     - SIGNOFF PASS (28)
     - setup +114.0 ps, 28.985 mW
   * - ``dwc_slice_1250mhz``
     - OPEN: the bench's reset race
     - setup +26.0 ps, 32.040 mW
   * - ``dwc_top``
     - FAIL: clocks; OPEN: energy
     - port registers 50.6 ps from their mean (at most 44.4 ps); energy
       2,396.7 nJ, 153.28 mW
   * - ``dwc_top_1250mhz``
     - FAIL: clocks; OPEN: slack, the bench's reset race, levels, energy
     - port registers 50.6 ps (at most 40 ps); setup -15.0 ps over 5
       endpoints (``res_tready`` to ``popped_last``); 2,395.4 nJ

``make signoff`` ended with 5 failed: the two top configurations and three
of the project's checks, the clock report (slice ports at 311.5 to 315.3 ps
against 295 to 305 ps, the top's SRAM lead 54.1 ps against 60 ps, derated
skew 119.8 ps against 100 ps from the parser's checks to the gather's
holding registers) and flat timing at 888 ps and at 800 ps (hold -0.5 ps at
FF; setup -26.5 ps over 15 at 800 ps). The energy fell 19 nJ
from ``release-9``, which is not enough, and the useful skew broke two
clock targets, so ``release-10`` is not the release and the flow went back
to that of ``release-9``.

With every skewed tap at +25 ps (``closure-13``) sign-off's clocks item
passed in both grades and setup at 800 ps came to +8.7 ps, but hold missed
by 1.5 ps at FF on ``act_tdata[21]`` to the parser, the inputs' hold having
grown with their capture clock. ``closure-14`` raised the routed hold margin
to 15 ps, and sign-off read the same 1.6 ps miss (clocks passing, setup
+8.1 ps at 800 ps): the flow times that input's hold well over its margin,
so the two read it at least 15 ps apart there, which was not traced.
Neither layout was read by the project's clock report or flat timing, and
no whole sign-off was run on them.

Closing 800 ps at the top
-------------------------

Runs ``closure-15`` to ``closure-24`` start from release-9's flow with the
LVT recoveries of both levels and the useful skew of ``release-10`` capped
at 25 ps, and trace the three faults that had kept it from passing.

**The trunk's rounding.** The trunk buffers between the clock port and the
junction go in whole steps of 16 ps until the sampled registers reach
515 ps on the estimate. Rounded to the nearest step, a mean of 503.0 or
505.3 ps took a fourth buffer (``closure-13``, ``release-10``,
``closure-15``), and the whole tree came out 12.5 ps later (junction at
128.9 ps against 116.4 ps). The landing after routing can only make a tap
earlier, and the slice H ran out of swaps 10.2 ps late in ``closure-15``.
That, not the shared gate taps, gave ``release-10`` its slice ports at
311.5 to 315.3 ps. A buffer now goes in only while the registers stay at or
under the target: three buffers, slice ports 301.9 to 302.7 ps
(``closure-16``).

**The hold of the stream inputs.** In ``closure-14`` the flow read
``act_tdata[21]`` to ``u_parser.any_live`` at +12.0 ps at FF and sign-off at
-1.6 ps. Both sessions chose a reference register at 277 to 278 ps for the
inputs' minimum delay, and the data arrived within 8 ps, but the layout
tool's timer put the parser's capture clock at 342.6 ps where sign-off put
it at 358.2 ps: 9.2 ps on the tap's input wire, 4.1 and 3.7 ps on the two
levels below. The wire totals of the two extractions agree within 2%, and
setting the cut layers' resistance does not change the layout tool's
extraction, so the gap is in the timer. After the routed repair the top is
now read in OpenROAD as sign-off reads it (the kit's via resistances, FF
alone) and each hold end under 4 ps gets delay cells before the first pin
of its path that has setup for them (``flow/dwc_top/hold_eco.tcl``). On
``closure-14`` the reading gives sign-off's -1.56 ps and a second end at
-0.09 ps; in ``closure-18`` it mended two ends with a cell each; in the
other runs it found none.

**The derated skew.** With the trunk mended, the clock report failed only
the derated skew, 106.6 ps against 100 ps (``closure-16``): from the
parser's check registers, whose tap's leaves lie 27 ps apart in the west
column, to the gather's queue registers below a gate, whose tap came out
11.6 ps early. The tree builder does not meet a tighter limit there (at
12 ps it kept 22.9 ps on that tap, ``closure-19``). The check tap aims 15 ps
late in place of 25, which its 30 ps of setup allows (``closure-20``:
102.4 ps). Routed corrections that aim the early taps below gates later
brought it to 95.3 ps (``closure-22``); the change kept was another:

**The repair on global routes.** Global routes read setup at -84.1 ps where
the routed extraction of the same layout reads -0.8 ps (``closure-19``), and
the repair there put in 1,985 buffers, about 1.5 mW of the top's power at
888 ps. Mending only misses over 30 ps there and leaving the rest to the
routed repair took the top's own power from 38.553 to 37.849 mW and 800 ps
setup from +9.0 to +11.7 ps, and the routing it left brought the derated
skew to 95.9 ps without corrections (``closure-21``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - 800 ps setup / hold, top sign-off
     - clock report
     - flat timing at 800 ps
     - top's own power at 888 ps
   * - ``closure-16``
     - trunk mended, hold reading
     - +4.9 / +6.7 ps
     - derated skew 106.6 ps
     - +0.7 ps
     - 38.687 mW
   * - ``closure-19``
     - taps below a skewed gate land late
     - +3.9 / +6.7 ps
     - 107.7 ps
     - -0.4 ps
     - 38.613 mW
   * - ``closure-20``
     - check tap +15 ps
     - +9.0 / +7.4 ps
     - 102.4 ps
     - +5.5 ps
     - 38.553 mW
   * - ``closure-21``
     - global-route repair over 30 ps only
     - +11.7 / +7.4 ps
     - 22 of 22, 95.9 ps
     - +5.8 ps, hold +7.9 ps
     - 37.849 mW
   * - ``closure-22``
     - ``closure-20`` with routed corrections
     - +8.7 / +5.6 ps
     - 22 of 22, 95.3 ps
     - +7.1 ps, hold +4.4 ps
     - 38.868 mW

Tried and left out: gates sharing a tap (``closure-17``: -6.6 ps at 800 ps
on the flow's parasitics and 9.3% hold cells), BUFx4 padding of the chains
for energy (``closure-18``: taps up to 65.8 ps early, 12.8% hold cells),
all skew at +20 ps (``closure-23``) and ``closure-22`` with the new repair
margin (``closure-24``); the last two were not read by sign-off.

**The clean build.** Run ``release-11`` is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ``e4ef8e4``, the flow of
``closure-21``, beside the lock (84 minutes). It did not reproduce
``closure-21``. The placement stages 3 to 5 time with the slice's Liberty
views, but their stamps named only the floorplan's database, which the
slice's views do not change, so the builds of ``closure-16`` to
``closure-24`` kept the top's placement of ``release-9``, made with the slice
before its LVT recovery. The clean build placed anew with the recovered
slice, and on that placement the trunk took no buffer (the registers at
499.4 ps against 515 ps, a step of 16 ps not allowed over it), the tree came
out early, which the landing cannot mend, and 800 ps was missed at the
parser's inputs:

.. list-table::
   :header-rows: 1

   * - configuration or check
     - ``release-11``
   * - ``dwc_slice``
     - SIGNOFF PASS (28), setup +114.0 ps, 28.985 mW
   * - ``dwc_slice_1250mhz``
     - SIGNOFF OPEN: the bench's reset race (bench, coverage, mutants,
       gatesim); setup +26.0 ps
   * - ``dwc_top``
     - SIGNOFF OPEN on energy alone: 2,395.3 nJ (153.19 mW), setup
       +58.5 ps, hold +7.6 ps
   * - ``dwc_top_1250mhz``
     - SIGNOFF FAIL on slack: -29.5 ps over 12 endpoints
       (``act_tuser[0]`` to ``u_parser.act_tready``); open: the bench's
       reset race, levels, energy 2,394.1 nJ
   * - project's checks
     - 4 failed: the top's 800 ps configuration, the clock report (derated
       skew 107.4 ps, fabric flops from 428.8 ps), flat timing at 800 ps
       (-32.0 ps over 21 endpoints) and the top's hold cells (10.3%)

So ``release-11`` is not a release and release 1.4 stays ``release-9``.
The stamps of stages 3 to 5 now name the slice's views (``60572a7``), and
the trunk adds a buffer while the registers are more than 0.8 of a step
under the target. On ``release-11``'s placement that took two buffers
(503.2 ps) and the slice ports landed (``closure-25``), but 800 ps setup
still reads -25.2 ps on the flow's parasitics, on the parser's inputs, and
the hold cells 10.6%. Closing 800 ps on the placement that a clean build
makes was open at that point; the next section closes it. The excerpts are ``runs/excerpts/release_11_signoff.txt``.

.. _pins-and-trunk:

Pins and a shared trunk
-----------------------

The clean placement missed 800 ps at the parser's inputs, and the paths
showed why: ``act_tvalid``, ``act_tready``, ``act_tlast`` and ``act_tuser``
stood at the south end of the west pin window (y = 35 to 42 um), 75 um from
the parser's registers (84 of them between y = 100 and 120 um), and their
cones took 90 to 130 ps of port buffer, wire and rebuffers, with logic of
the accept fan-out placed as far south as y = 8 um. ``act_tdata[149]``
(a live flag bit) zig-zagged through the column between y = 100 and 125 um.
The handshakes and the bits that the parser decodes in the same cycle
(``act_tdata[31:0]`` and ``[159:128]``) now stand in the middle of the
window, the other data bits and ``act_tkeep`` outside them (``closure-26``,
a whole top build). Every parser input then met 800 ps at the top's
sign-off, and the one miss left was ``res_tready`` to
``u_gather.popped_last`` (-6.2 ps), whose register had followed its loads
into the south-west corner, 350 um from the pin. The result handshakes moved
to the middle of the east window in the same way (``closure-28``): the top's
800 ps sign-off, flat timing at 800 ps and the clock report (22 of 22) all
passed, with the top's hold cells at 9.8%. That layout spent 2,407.9 nJ on
the workload at 888 ps, 1.2% over the bar.

The energy went to the clock. Each of the 68 chains from the junction to a
tap still carried three or four padding buffers after the balance, about
64 ps that each chain drove on its own, and the routed taps came out a
median 19 to 28 ps after their aims, so the landing swapped 442 to 611
chain buffers to SLVT to bring them back. The padding that every chain has
now moves ahead of the junction into the trunk, and the chains are balanced
and trimmed again to the target less what they gave up; without that second
balance the slice H, whose chain keeps BUFx12f, came out 21.5 ps late
(``closure-27``). The trunk aims at 500 ps on the estimate in place of
515 ps, which had been set when the estimate read the tree 40 to 60 ps late
with no trunk buffer, and the slice H at 300 ps in place of 304 ps. Those
steps took the top's own power at 888 ps from 38.054 to 35.850 mW
(``closure-31``), under the bar, but the earliest fabric flop came out at
428.9 ps derated (the landing can only take a tap earlier) and
``popped_last``, now in the centre channel, missed by 2.0 ps. The fabric
taps lead by 10 ps in place of 6, and the two popped flags are held in a
7 x 12 um fence beside the staging SRAM that faces ``res_tready``
(``closure-35``). Without the fence the same flow missed that path by
7.0 ps (``closure-36``). Shared gate taps were tried once more and left out
(``closure-33``: -20.8 ps on the flow's reading).

Each figure below is the top's sign-off (``--only slack,clocks`` at 800 ps,
``--only slack,power`` at 888 ps), the project's clock report and flat
timing at 800 ps, on a whole top build of each flow with 4 threads; energy
adds four times the slice's own 28.985 mW (``release-11``, the same slice).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - 800 ps setup / hold
     - clock report
     - flat 800 ps
     - workload energy
   * - ``closure-26``
     - activation pins in the middle
     - -6.2 / +9.6 ps
     - 19 of 22
     - -11.3 ps
     - 2,419.1 nJ
   * - ``closure-28``
     - result pins in the middle too
     - +4.1 / +7.4 ps
     - 22 of 22
     - passes
     - 2,407.9 nJ
   * - ``closure-27``
     - ``closure-26``, common padding, no second balance
     - -7.1 / +7.9 ps
     - 18 of 22
     - -15.7 ps
     - 2,399.3 nJ
   * - ``closure-31``
     - ``closure-28``, common padding with the second balance, trunk
       500 ps, slice H 300 ps
     - -2.0 / +4.2 ps
     - 21 of 22
     - -2.9 ps
     - 2,373.4 nJ
   * - ``closure-32``
     - ``closure-28``, trunk 500 ps, slice H 300 ps
     - +4.8 / +0.1 ps
     - 21 of 22
     - -0.1 ps
     - 2,397.3 nJ
   * - ``closure-35``
     - ``closure-31``, fabric lead 10 ps, result-flag fence
     - +8.7 / +2.5 ps
     - 22 of 22
     - passes
     - 2,370.6 nJ
   * - ``closure-36``
     - ``closure-35`` without the fence
     - -7.0 / +6.4 ps
     - 22 of 22
     - -5.4 ps
     - 2,370.5 nJ

``closure-35`` also passes flat timing at 888 ps, the shares (top hold
cells 8.4%, SLVT 1.4% of the top's cells), the spares and the final
floorplan check, and spends about 2,369.3 nJ at 800 ps (the top's own
39.498 mW plus the slice's 32.040 mW at 800 ps of ``release-11``). Its
chains hold 638 buffers (136 SLVT) against 827 (437 SLVT) in
``closure-28``. The margins are thin: 8.7 ps of setup and 2.5 ps of hold at
800 ps, and 7.7 nJ of energy (0.3%).

Two things learned on the way. The layout flow gave the same slice, byte
for byte in its final DEF, with 4 and with 8 threads, so the runs above
with 4 threads stand for a release run with either. The flow's own final
timing line comes from a stage that reads the constraints, whose port
delays count from the register at the mean clock arrival, before it
extracts the routed wires; on ``closure-35`` it read -20.0 ps at the
parser's inputs where the stage before, which read them on routed
parasitics, read +2.5 ps and sign-off +8.7 ps. The cause was read from the
scripts and not traced further; only sign-off's figures are used here.

Resets at 800 ps
----------------

The first 1.25 GHz sign-off of the slice (on ``closure-3``) failed the
locked bench's reset runs with the core clock at 800 ps. The bench's
minimum core reset is the longer of 4 ``ring_clk`` and 23 ``clk`` periods,
20.0 ns at 800 ps against 20.4 ns at 888 ps, so the ring side sees the
release about a ring cycle sooner. In ``reset_sweep`` a write whose frame
was arriving when the core reset was asserted (offset 0) then launched at
the frame's end and was answered OK, where the interface asks for IN_RESET
for an access in flight when the reset is asserted. The ring node marked an
access as in reset only once launched. It now also remembers a core reset
seen while the frame arrives and answers such an access as in reset without
launching it. That also cleared the ``resets`` runs, whose first access
after a core reset had read ERROR in sign-off's simulator (the team's
simulator passed them before the fix).

One run still fails at 800 ps: ``reset_sweep`` after a ring reset of
20.0 ns, where the bench's model and the node disagree by one ring cycle on
when bytes pass again (a byte entering at ring cycle 1535 does not leave).
The same disagreement fails ``resets`` at ring cycle 120 on the netlists and
in the RTL as the mutant check reads it.

Run ``ring-1`` traced both to the locked testbench. At 800 ps its minimum
reset is exactly 20.000 ns, four ``ring_clk`` periods, so a reset that starts
on a ring edge also ends on one, and the simulator orders a pin change and a
clock edge of the same instant:

- In ``reset_sweep`` at offset 0 the ring reset is asserted after the edge of
  cycle 1535 is sampled and released before the edge of cycle 1539 is, so
  the node sees it on three edges (1536 to 1538) where the bench's model
  counts four. The node clears its pipeline, and the write header that
  entered at cycle 1535 is lost with its frame, as the interface asks. The
  bench stops ignoring bytes one cycle too early and expects that header to
  leave as a response at cycle 1543.
- In ``resets`` the first access byte is driven at the instant the core reset
  ends. The netlists and the RTL as the mutant check reads it take the byte
  one ring cycle after the bench logs it, so the answer comes a cycle late.

We built the locked bench with sign-off's simulator on the unchanged RTL at
four clock periods:

.. list-table::
   :header-rows: 1

   * - core period
     - minimum reset
     - ``reset_sweep`` (RTL)
     - ``resets`` (RTL as the mutant check reads it)
   * - 0.80 ns
     - 20.000 ns
     - fails, ring cycle 1543
     - fails, ring cycle 120
   * - 0.86 ns
     - 20.000 ns
     - fails, ring cycle 1543
     - fails, ring cycle 120
   * - 0.87 ns
     - 20.010 ns
     - passes
     - passes
   * - 0.888 ns
     - 20.424 ns
     - passes
     - passes

A reset 10 ps off the ring edges is enough. Passing at 800 ps would need the
node to deliver, rewritten, the header of a frame that lost bytes in the
reset, which the interface forbids, so no RTL change was made. The bench is
locked, and the eight bench, coverage, mutant and gate-level items of the
1.25 GHz configurations stay open with this cause. The builds were scratch
builds outside the repository, and gate-level simulation was not run in
``ring-1``.

What is open
------------

- The locked testbench's reset runs fail at 800 ps from a race of its own
  (run ``ring-1``), as above: the eight bench, coverage, mutant and
  gate-level items of the 1.25 GHz configurations and the top's levels
  check on the open slice run.
- The margins of the release layout at 800 ps are thin: setup +8.7 ps and
  hold +2.5 ps at the top's sign-off, flat setup +7.6 ps and flat hold
  +1.7 ps (``act_tdata[24]`` to ``u_parser.check_last_allowed`` at FF, the
  check tap aimed 15 ps late), and the energy 7.7 nJ (0.3%) under the bar.
  Small changes of the flow move the top's input paths by 5 to 10 ps
  (``closure-34`` against ``closure-35``), so a change to the top's flow
  needs a whole sign-off before it is trusted.
- IR is 1.73% at 888 ps and 1.91% at 800 ps at the top, under the 1.95%
  that would call for grid work, and 0.38% and 0.42% in the slice.
- The flow's own final timing line reads the port paths against a reference
  register chosen before its extraction, as above.

Release run
-----------

``release-12`` (``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``78c7b80`` beside the lock, 87 minutes, the flow at its
default of 4 threads) built the same top as ``closure-35``, byte for byte
in its placed and routed DEF, and gave::

    SIGNOFF PASS dwc_slice: 28 passed
    SIGNOFF OPEN dwc_slice_1250mhz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF PASS dwc_top: 29 passed
    SIGNOFF OPEN dwc_top_1250mhz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels
    0 failed

Every open item is on the pending list, with the bench's race as its
cause. The top's 800 ps setup is +8.7 ps, its energy 2,370.6 nJ at 888 ps
and 2,369.3 nJ at 800 ps, and every project check passes: flat timing at
888 ps (+66.3 ps setup, +1.7 ps hold) and at 800 ps (+7.6 ps, +1.7 ps),
the clock report (22 of 22: derated skew 92.7 ps, fabric flops 433.2 to
506.2 ps derated, slice ports 300.4 to 301.1 ps, top SRAMs 84.1 to 97.4 ps
ahead), the shares (top hold cells 8.4%, slice 6.5%; SLVT slice 20.1%, top
1.4%), spares, floorplan, scan shift, the reset check and the views
read-back in both grades. The excerpts are
``runs/excerpts/release_12_signoff.txt``.

``release-9`` (``bb7ac76``, 88 minutes), the first record of release 1.4,
had missed 800 ps at the top by 24.9 ps and the energy bar in both grades
(2,415.8 nJ), with 1 of the project's checks failed (flat timing at
800 ps).
