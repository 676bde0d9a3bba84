Top clock tree, third pass: fabric padding and landing after routing
====================================================================

Run ``release-2`` met every clock target of the flat clock report but one:
the fabric flops read 425.9 to 505.8 ps once derated, against 430 to
510 ps. Each fabric flop's early and late arrivals lay about 23 ps apart
with no derate, the 5% derate adds 5% each way, and the 80 ps window then
left each fabric tap about 4 ps either side of 469 ps. Routed corrections
fed back into the tree had landed the taps 4 to 6 ps off their aims, and a
second round of them made the router detour parser nets (``top-tree-g``).
The runs below start from the placed top of ``release-2`` (the same
database) with the slice of that run.

Cause of the gap
----------------

The clock report's arrivals of ``release-2`` give the gap stage by stage.
On a fabric flop of ``region_4_2`` it grows from 3.0 ps at the junction to
6.3 ps after the splitter and 8.9 ps after the first chain buffer, then by
0.6 ps at each of the 17 chain buffers, to 19.7 ps at the tap and 22.9 ps
at the flop. The padding chain is most of it. A chain of 10 buffers of
each type, each driving the next (SS, LVT, 20 ps input edge, timed alone)::

  buffer     wire   delay/stage   early/late spread
  BUFx12f    3 fF   17.9 ps       2.41% of the delay
  BUFx12     3 fF   24.8 ps       1.04%
  BUFx8      3 fF   26.2 ps       0.91%
  BUFx24     3 fF   25.0 ps       1.05%
  HB1xp67    3 fF   50.6 ps       1.48%

The BUFx12f input has a capacitance range of 1.72 to 2.26 fF and the
BUFx12 input 0.87 to 1.16 fF, at about the same drive.

Changes
-------

- The fabric taps pad their chains with BUFx12. The repeaters, the
  junction, the splitters and every other chain keep BUFx12f.
- Routed corrections are dropped (``tap_corrections.tcl`` is removed; the
  tree still reads one if it is there).
- Landing after routing, in the routed repair stage: chain and tap buffers
  are swapped one at a time to the SLVT cell of the same footprint and pins
  until each tap lands. A fabric tap lands with its fabric flops centred in
  the derated window, the slice H with the ports at 300 ps, and any other
  tap that came out late at 470 ps. A gate with taps of its own moves first,
  until its earliest tap lands. A swap that overshoots is undone if the tap
  was nearer before. The fabric taps aim 6 ps late on the estimate.
- The landing times on OpenROAD's extraction of the routed top with the
  kit's via resistances, which is how sign-off extracts. The routed repair
  after it uses the flow's own extraction as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - fabric, derated
     - derated skew
     - slice ports
     - extraction read
   * - ``release-2``
     - (reference)
     - 425.9 to 505.8 ps
     - 96.2 ps
     - 297.4 to 299.4 ps
     - sign-off
   * - ``top-clock-a``
     - BUFx12 for every tree buffer
     - stopped in the tree stage
     -
     -
     -
   * - ``top-clock-a2``
     - BUFx12 padding on every chain, fabric and slice landing
     - 439.0 to 508.3 ps
     - 103.4 ps
     - 302.1 to 305.7 ps
     - flow
   * - ``top-clock-b``
     - BUFx12 padding on the fabric chains only
     - 435.5 to 508.8 ps
     - 110.3 ps
     - 303.0 to 304.0 ps
     - flow
   * - ``top-clock-c``
     - b, and landing of every late tap
     - 435.6 to 508.8 ps (436.7 to 514.0 ps)
     - 91.1 ps (91.6 ps)
     - 303.0 to 304.0 ps (305.9 to 307.0 ps)
     - flow (sign-off)
   * - ``top-clock-d``
     - c, landing on the extraction as sign-off makes it
     - 434.4 to 506.7 ps
     - 84.6 ps
     - 299.1 to 300.2 ps
     - sign-off

``top-clock-a``. With BUFx12 everywhere the tree's slowest tap came to
577.2 ps on the estimate, against 511.4 ps, and the junction to 104.6 ps:
BUFx12 drives a heavy net more slowly than BUFx12f. Stopped in the tree
stage.

``top-clock-a2``. Padding with BUFx12 on every chain kept the target
(512.7 ps), and the fabric landing (58 swaps) brought the fabric flops
inside the window with the flow's extraction. But the chains with many
BUFx12 came out up to 15 ps later once routed than on the estimate, more
than the BUFx12f chains did, so the registers spread over 49.3 ps and the
derated skew rose to 103.4 ps.

``top-clock-b``. BUFx12 on the fabric chains alone. The other taps spread
as before (443.7 to 495.5 ps), and the derated skew read 110.3 ps between a
late gate team (``gate_0``, 497 ps) and an early tap (``region_1_0``).

``top-clock-c``. Landing every late tap (165 swaps) took the registers'
spread to 31.6 ps and the derated skew to 91.1 ps, and every figure passed
with the flow's extraction. A sign-off run of slack, electrical and clocks
passed (setup +32.3 ps, hold +5.1 ps), but the clock report with the
sign-off extraction failed the fabric window's late end (514.0 ps) and the
slice ports (305.9 to 307.0 ps). The two extractions disagreed by 0.2 to
10 ps per tap, with no relation to the swaps, and in ``release-2`` they had
disagreed the other way (sign-off 3 ps earlier). The same routed top read
four ways, fabric flops derated and the slice pins' mean on the top alone::

  flow's own extraction                        435.6 to 508.8 ps   296.8 ps
  sign-off run's SPEF                          436.7 to 514.0 ps   299.7 ps
  OpenROAD's extractor, no via resistance      429.3 to 504.0 ps   294.6 ps
  OpenROAD's extractor, kit's via resistances  436.7 to 514.0 ps   299.7 ps

``top-clock-d``. The landing on the last of these (259 swaps, the routing
unchanged from ``top-clock-c``). With the sign-off extraction every figure
of the clock report passes: fabric 434.4 to 506.7 ps derated (467.0 to
472.1 ps nominal), slice ports 299.1 to 300.2 ps, derated skew 84.6 ps
(28.3 ps nominal). Sign-off's slack, electrical and clocks checks passed
(setup +35.5 ps, hold +5.1 ps). Flat timing passes with setup +11.1 ps at
SS and hold +5.1 ps at FF (+0.5 ps in ``release-2``). The top's hold cells
are 9.7% of its cell area, as before.

Not checked
-----------

- The landing can only bring a tap earlier, and a tap that lands early
  stays so. A gate with taps of its own is moved until its latest tap
  lands, so its other taps end early: in ``top-clock-d`` 30 taps were left
  0.4 to 24.1 ps early (median 5 ps, 14 over 5 ps), all but ``region_1_0``
  below gates. They set the early end of the derated skew (84.6 ps). The
  plan first said the earliest tap; the code moves to the latest.
- SLVT clock cells carry the same 5% derate as LVT in the constraints, and
  the landing times SS only. No separate variation for SLVT and no derated
  skew at FF were judged.
- A tap that runs out of swaps is printed in the log and does not stop the
  stage; nothing checks the landing's summary lines.
- The routed repair after the landing inserts and reroutes with the flow's
  own extraction, and the slice port offset inside the slice (6.8 ps) was
  measured on one run.
- The landing's extraction needs OpenROAD beside the place-and-route tool,
  and the via resistances are read from the kit's RC settings by pattern;
  a line that does not match is left out without an error.
- The top's SRAM clock taps are not landed; they read 75.3 to 83.1 ps ahead
  of the flops in ``top-clock-d`` (60 to 120 ps wanted).
- A comment in the tree stage says the fabric lead keeps the fabric taps
  out of the trunk's sample; they are in it (the trunk has no buffers
  either way).
- ``top-clock-d`` reused the routing of ``top-clock-c``; the release run
  rebuilds it from the RTL.

A review of this change against the requirements and the plan, reading the
plan, the flow files and the logs of ``top-clock-d``, raised these points;
the plan and the review table were corrected where they described the
landing wrongly, and the code was left as released.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``6aec2b8`` (run ``release-3``, 89 minutes beside other runs) rebuilt both
levels from the RTL to the same layout as ``top-clock-d``. The slice passed
(27 checks). The top failed one check, gate-level simulation, in 12 of its
24 runs: with seed 1 of the random register state, the line buffer's bank
rule (an RTL assertion of the slice) fired 2 ns into the first reset. The
four registers between the reset pin and the slice's own reset register
held random values, released the slice's reset for one cycle between low
ones, and the rule's guard took the first low cycle as a reset. The guard
now waits for four low cycles in a row (commit ``063cb6e``, outside
synthesis, so both netlists are unchanged). Sign-off's gate-level
simulation on the build of ``release-3`` with that RTL passed 24 of 24. The
project's own checks on ``release-3`` passed but one: the read-back of the
top's views, whose clock insertion at SS misses its 3 ps bar (model 333.0
to 484.7 ps, routed top 337.6 to 480.7 ps).

The same command from a clean checkout of ``063cb6e`` (run ``release-4``,
82 minutes) rebuilt both levels to a layout identical to ``release-3`` (the
final DEF of each level byte for byte) and gave SIGNOFF PASS for
``dwc_slice`` (27 checks) and ``dwc_top`` (28 checks), with the outline
goals in. Top setup +35.5 ps and hold +5.1 ps, IR 1.78% (VDD) and 1.19%
(VSS). The project's own checks pass but the views read-back, as in
``release-3``. Excerpt in ``runs/excerpts/release_4_signoff.txt``::

  SIGNOFF PASS dwc_slice: 27 passed
  SIGNOFF PASS dwc_top: 28 passed
