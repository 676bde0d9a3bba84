DWC engine verification
=======================

The engine is verified at its ports by one self-checking testbench,
``tb/dwc_tb.sv``, written from the DWC engine interface by an author other
than the RTL's. Its expected results come from the reference model in
``model/``, which generates the cases in ``tests/cases/``
(``python3 -m model.gen tests/cases``). Long runs take their pixels from a
seeded generator that the model and the bench both compute, and compare
result beats by a 32-bit FNV-1a hash where a layer has more than 600 of them.
The slice is tested where it stands, as ``dut.u_slice0``, and a short bench
of the slice alone covers commands that the top never gives (see Slice
survivors).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - two layers of 128 live channels, W = 128, H = 16, streams always
       valid and ready, the second header inside the measured window; prints
       ``FIGURE pixels_per_kcycle``
   * - ``backpressure``
     - random ``act_tvalid`` gaps and ``res_tready``, a 700-cycle stall at
       W = 128 (pixel intake stops, no beat is lost), two more stalls
   * - ``widths``
     - W = 1, 7, 8, 9, 100, 127 and 128 with all 8 patterns, garbage in
       bytes with ``tkeep`` clear, arithmetic corners
   * - ``ranking``
     - mixed patterns, all pruned, one channel, 512 channels, one pattern,
       odd descriptor counts, garbage in reserved descriptor bits
   * - ``overlap``
     - 64 live channels at W = 8, H = 2 with later layers directly behind,
       and the sustained rate at W = 16 and W = 8
   * - ``memories``
     - line buffers rewritten in a 12-row tile, descriptor SRAMs through two
       layers back to back
   * - ``resets`` (two runs)
     - each reset alone and both together in mid-traffic at the minimum
       length, an access in the first ring cycle after each reset, a core
       reset mid-layer with discard until the next header, odd and even
       access counts; the second run starts from random flop contents
   * - ``reset_sweep``
     - a core reset, then a ring reset, started at each of 16 ring-cycle
       offsets of a ``SCRATCH`` write, which runs at most once and never
       appears from nothing
   * - ``fabric``
     - back-to-back beats and credits, two cycles each way, equal counts at
       both ends through both resets, the link owner's clearing rule
   * - ``ring``
     - hop counts, every register, the OK, IN_RESET, BUSY and ERROR answers,
       write 1 to clear, counters, the 8-cycle latency, partial frames
   * - ``mixed``
     - 24 random layers of mixed widths, heights, patterns and pruning

Monitors run in every test: the result scoreboard, beats held under
backpressure, no stream transfer during a core reset, no ring byte during a
ring reset, no unknown control output, the ring latency and frame
transforms, and the fabric bus. A run that makes fewer than 50 checks
fails. ``python3 tb/run.py`` builds the bench in Verilator and runs every
entry of ``designs/dwc_top.json``.

Sign-off allows twelve runs in the design's bench. The bench has the
fifteen runs of release 1.2 and the four race runs below, so twelve stand in
the design file (``workload``, ``backpressure``, ``overlap``, ``memories``,
the first ``resets``, ``reset_sweep``, ``fabric``, ``ring``, ``mixed`` and
the three ``tlast`` runs), and seven run as an extra bench of the same top in
the top's sign-off configuration: the second ``resets`` run, which repeats
the first with another seed and a random start, ``ranking``, ``widths`` and
the four race runs. Sign-off runs the extra bench on the RTL only, for the
bench, coverage and mutants, and leaves it out at a release. These seven are
therefore never simulated on the netlists, whose function against the RTL
rests on equivalence and on the other runs there.

The four-state check (a script in ``tools/``) runs the bench's
``known_outputs`` test in the four-state simulator and fails if a control
output is unknown after reset. It was seen to fail on a copy that checked
before reset.

Results
-------

The rates and coverage below are from the RTL at the first complete bench,
with all 12 runs passing. The mutant figures are from the bench with the rate
check and the bias end cases described below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - workload rate
     - 31,871 pixels per 1000 cycles (goal 30,400)
   * - rate at W = 16, W = 8
     - 31,148 and 21,671 pixels per 1000 cycles
   * - line coverage
     - 100%
   * - branch coverage
     - 331 of 332
   * - mutants
     - 30 of 30, and 20 of 20 in control logic (slice: 29 of 30, and 18
       of 20, with the bench of the slice alone)

The branch not reached is the ``test_mode`` bypass of the reset
synchronizer, which the scan shift simulation exercises instead.

The last RTL changes (the beat register's gate on ``act_tready``, the pause
after the last descriptor beat, the result flags registered twice, the kept
arms of the reset bypass and the line buffer's assertion after a first
reset) were run through every bench run again: the workload gives 31,869
pixels per 1000 cycles, 31,148 at W = 16 and 21,671 at W = 8, and the top's
mutants, coverage and gate-level simulation (24 runs on the synthesized and
final netlists, from three random starts and from all ones) pass in the
release run. Gate-level simulation had failed every run before, at time 0,
on the line buffer's assertion.

The workload run checks that each of its layers gives one result beat a
cycle from its first result to its last, which the interface requires at
W = 128 with both streams always moving. This check catches two mutants that
change only the rate. One inverts bit 1 of the gather's queue count in its
room test, which leaves one result beat in flight and cuts the rate to a
third. The other inverts the next value of one bit of ``entry_parity`` in the
scheduler, so that the bit toggles every cycle and the sequencer waits one
cycle for slot 7. With the check the top's mutant check catches 30 of 30, and
20 of 20 in control logic (28 of 30 before).

The slice's own sign-off configuration draws its mutants from the slice's
modules and runs the same bench, with the slice tested where it stands. It
catches 28 of 30, and 14 of 20 in control logic. The two mutants of the
weight store's bias offset (``offset_high[27]`` and ``offset_below`` bit 39)
are caught by two layers in ``widths`` whose biases lie at and within 3000
of both ends of INT32, at every shift from 0 to 31, with scales of 0, 256 to
511, 4097 to 8191 and smaller ones that keep a wrapped result inside INT8.
Bias plus tap sum wraps the accumulator both ways in them, and the model's
self-test checks that every shift, direction and scale range is reached.

The mutant figures of both levels were last taken with sign-off's lock,
design, bench, coverage and mutant groups on commit ``2d5b988``, whose bench
and RTL are those of this note. The top catches 30 of 30 and 20 of 20 (two
more were set aside by sign-off's rule for idle RAM pins and scan mode), and
the slice 28 of 30 and 14 of 20. With the bench of the slice alone counted
(commit ``6aec2b8``) the slice catches 29 of 30 and 18 of 20.

Slice survivors
~~~~~~~~~~~~~~~

Eight mutants of the slice survive. None of them changes the top's ports,
because the top never drives the slice pins in the way that would show it.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why the top's ports do not show it
   * - ``lane_enable[3]`` stuck at 1 (``rtl/dwc_slice.sv:185``)
     - the crossbar's clock gate stays open, and its operand registers
       reload every cycle
     - the window and the pattern change only at an emit, so the operands
       are the same when the products take them
   * - the reset of ``first_stage`` lost (``rtl/dwc_slice.sv:115``)
     - a word 0 caught in the pipeline by a reset still loads the slot
       parameters of the later lane stages
     - the next word after a reset is word 0 of a slot, which loads every
       stage again
   * - the reset of ``emit_stage`` lost (``rtl/dwc_slice.sv:115``)
     - words emitted before a reset still run through the lanes during it
       and reach ``pix_data``, while ``pix_valid`` is held low
     - the core reset lasts at least 23 cycles and the pipeline empties within
       8 cycles, so ``pix_valid`` is the same, and ``pix_data`` means nothing
       without it
   * - ``desc_valid_q`` inverted (``rtl/dwc_slice.sv:56``) and
       ``cmd_desc_valid`` inverted at its register (``rtl/dwc_slice.sv:57``)
     - a descriptor is written one cycle late, and the held slot and data
       are written again in every cycle without one
     - the top holds ``cmd_desc_slot`` and ``cmd_desc_data`` between
       descriptors, delivers the four slices' entries of a slot in turn so
       that a slice never gets two in consecutive cycles, and sends each at
       least 4 cycles before the emit that starts its slot, where the same
       cycle would do
   * - the write enable stuck at 1 in the gate of entry 8 and inverted in
       the gate of entry 4 (``rtl/dwc_slice_weight_store.sv:39``)
     - the entry takes the held data in every cycle in which the held slot
       is its own, and entry 4 misses the cycle of the write itself
     - as above, the held data is the entry just written
   * - the live flag of entry 9 stuck at 1
       (``rtl/dwc_slice_weight_store.sv:44``)
     - an empty slot 9 is computed instead of given as zero, and its lane
       stages are clocked
     - the top writes the entry of an empty lane as all zeros, which gives
       a zero pixel with the flag set too; ``widths`` has layers whose slot
       9 is empty in slices 1 to 3

``lane_enable[3]`` is an equivalent mutant of the slice: no slice pin
changes under any input, and in scan shift ``scan_en`` opens the gate
anyway. Only power changes. The two lost resets are equivalent under the
interface. That of ``emit_stage`` changes only ``pix_data`` while
``pix_valid`` is low, and power. That of ``first_stage`` shows at the slice
pins only for a word emitted after a reset ahead of word 0 of its slot, and
the command stream rules start every slot row with word 0.

The other five change the slice's own pins under commands that the
interface allows and the top never gives:

- a descriptor at the pins in the same cycle as the emit of word 0 of its
  slot, and ``cmd_desc_data`` or ``cmd_desc_slot`` changing while
  ``cmd_desc_valid`` is low (the four descriptor write mutants);
- an entry with the live flag clear and weights, bias and scale not zero,
  which must give zero pixels (the live flag of entry 9).

The bench of the slice alone, ``tb/dwc_slice_tb.sv``, drives these cases
at the slice pins (``python3 tb/run.py --alone``). It fills word 0 of every
slot and checks the words of two entries against the interface's
arithmetic, computed in the bench. It then checks for every slot that an
entry written in the cycle of the emit is the one used, that slot and data
changed without ``cmd_desc_valid`` write nothing, and that an entry with the
live flag clear gives zero pixels. It passes on the RTL with 151 checks, and
fails on a copy whose expected pixels are one too high. Run on the mutated
netlist of the slice's sign-off draw on ``2d5b988``, it catches the five
mutants above and passes the three equivalent ones. It is listed as an
extra bench in the slice's sign-off configuration, which counts it for
coverage and mutants (not at a release, where only the design's own bench
binds). With it the slice catches 29 of 30 and 18 of 20 (sign-off's lock,
design, bench, coverage and mutant groups on commit ``6aec2b8``), and the
three equivalent mutants survive.

We also tried monitors bound into every slice and every clock gating cell,
which modelled from each slice's command pins when ``pix_valid`` and each of
the slice's 30 clock gates must be high, and compared the enables in every
cycle. On the same draw they caught all eight (the slice at 30 of 30 and 20
of 20, in the runs ``fabric`` and ``widths``). Sign-off's design check fails
a bench that reaches inside the design (its ``bench/inside`` item), so the
monitors are not part of the bench, which keeps to the ports.

Release 1.2: missing act_tlast
------------------------------

Release 1.2 sets ``STATUS.FRAME_ERR`` for a layer's last beat accepted with
``act_tlast`` low (DWC engine interface, Checks and recovery). Release 1.2
carried the change in metal on the routed top of release 1.1, with the RTL
and bench change kept as a patch in ``eco/``. From release 1.3 the change
is part of ``rtl/`` and ``tb/``, and the bench in ``tb/`` holds the runs of
the release 1.2 bench unchanged. The RTL part changes two terms of ``frame_error``'s next
state, from ``check_last && !check_last_allowed`` to
``check_last != check_last_allowed``, and adds no register.

The model gives every layer's STATUS flags for a release, and the case
generator checks the flags that each case declares against it. The case
``tlast`` is generated for release 1.2, and no run of the release 1.1 bench
reads it.

.. list-table::
   :header-rows: 1

   * - layers of ``tlast``
     - ``act_tlast`` on the last beat
   * - 0 and 1: W = 16, H = 2, 12 channels
     - set, then missing on the last pixel beat
   * - 2 and 3: 6 channels, all pruned
     - set, then missing on the last descriptor beat
   * - 4 and 5: 5 channels, all pruned, a live descriptor in the ignored
       upper half of the last beat
     - set, then missing on the last descriptor beat
   * - 6: W = 24, H = 3, 67 live channels in two groups
     - set, the layer that follows the faulty ones
   * - 7: W = 8, H = 1, 4 channels
     - missing on its only pixel beat, for the STATUS sweep

The release 1.2 bench has three runs for the change.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``tlast``
     - each layer alone: ``STATUS`` reads exactly the layer's flags, the
       clear reads 0 again, and ``LAYERS`` counts every layer, the faulty
       ones included
   * - ``tlast_next``
     - each faulty layer with layer 6 right behind it, first with both
       streams always moving and then with gaps and backpressure, and all
       8 layers back to back: every result beat of layer 6 exact,
       ``FRAME_ERR`` set and ``LAYERS`` counting both layers
   * - ``tlast_clear``
     - a write of 1 to ``STATUS.FRAME_ERR`` swept across the missing
       ``act_tlast`` of layers 7 and 5, in 52 steps each, 0.4 ns apart
       around the clear and once far before and after it: cleared when the
       beat moved before the write was sent, set when it moved after the
       answer, and both outcomes seen

The cycle in which the set and the clear meet cannot be seen at the ports.
The project therefore keeps a probe, ``eco/dwc_tb_meet.sv``, bound into
the register bank, which finds every cycle in which ``frame_error`` and a
write of 1 to ``STATUS.FRAME_ERR`` coincide and checks that the bit is set
after it. With the probe, ``tlast_clear`` fails unless the probe sees at
least two such cycles. The probe reaches inside the design, so it is never
part of the bench that sign-off runs.

The three runs are among the twelve of the design's bench, so that sign-off
simulates them on the synthesized and the final netlists too. These targets
run in CI:

- ``make eco-bench-frozen`` runs the three runs on the release 1.1 RTL,
  which ``make release-1.1-rtl`` takes from git at commit ``1d6a134``, and
  passes only if each fails on a ``FRAME_ERR`` check. Each did, first at
  the lines below. The control layers 0, 2, 4 and 6 passed there too, and
  ``LAYERS`` counted every layer.
- ``make eco-meet`` runs ``tlast_clear`` with the probe on the tree's RTL.
  In run ``tlast-1`` the probe found three meetings, at steps 23 of layer 7
  and 23 and 24 of layer 5, and ``FRAME_ERR`` read 1 after each.
- ``make eco-meet-test`` runs ``tlast_clear`` on a copy whose register bank
  clears ``FRAME_ERR`` ahead of setting it, and passes only if the probe
  catches it. The port checks all passed on that copy (the bit read 0 at
  the meeting steps instead of 1), and the probe failed the run at each of
  the three meetings.
- ``make eco-test`` tests the scripts: bench lines that are not understood
  fail, and the cone check fails on another changed register, on an added
  register and on no change.

.. list-table::
   :header-rows: 1

   * - run on release 1.1
     - first failing line
   * - ``tlast``
     - ``read of register 2: 00000000, expected 00000004 under mask
       0000000f`` (layer 1, then layers 3, 5 and 7)
   * - ``tlast_next``
     - the same line, after each faulty layer and layer 6 in both passes
       and after all 8 layers (9 in all)
   * - ``tlast_clear``
     - ``FRAME_ERR set after the clear was answered stays set``, then
       ``the sweep reads FRAME_ERR cleared 52 times and set 0 times`` for
       each layer

Changed logic
~~~~~~~~~~~~~

``make eco-cone``, outside CI, synthesizes the top from the release 1.1 RTL
and from the tree and compares the two netlists register by register. In
run ``tlast-1`` (on the patched copy of release 1.2, whose RTL equals the
tree's parser of release 1.3) all
11,890 compare points were compared, and only the data input of
``u_parser.frame_error`` differs.
Both netlists have 4,667 registers of the same names. The top as a whole
went from 13,236 to 13,303 cells, because synthesis optimizes the whole
top again, but no other register or output changed.

In the frozen netlist ``frame_error``'s cone is 12 cells, four of them in
the shared reset path. The early ``act_tlast`` term is an inverter on
``u_parser.check_last_allowed`` (QN) and an OR2 with ``u_parser.check_last``
(QN), which feeds one input of the AO331 ahead of the register. The changed
netlist puts a single XNOR2 of the same two QN outputs in their place. A
metal-only fix therefore needs one spare XNOR2, or a NAND2 and an AND2 that
keep the OR2, on that AO331 input. It taps only the two registers above,
whose neighbours ``check_desc``, ``check_pixel``, ``check_type`` and
``check_header`` already reach the AO331. ``make eco-cone-test``, also
outside CI, sees the check fail on a netlist with one more change.

Release 1.3: SRAM clock gates and staging bypass
------------------------------------------------

Release 1.3 changes the RTL in two places for energy (plan, Energy), and
the bench is the release 1.2 bench unchanged.

- Each SRAM wrapper clocks its macro through a clock gate of its own,
  enabled by the wrapper's read or write, with ``scan_en`` as the test
  enable. The macro's own model is unchanged, so every run that reads a
  line buffer, a descriptor or a staged beat checks the gate too.
- A result beat that finds the staging buffer empty, with the holding
  register free and room in the output queue, leaves through the holding
  register in the next cycle instead of through an SRAM. On ``workload``
  nearly every beat takes this path. ``backpressure`` stalls
  ``res_tready`` for up to 700 cycles, so beats are staged in the SRAMs,
  drained, and the bypass is taken again once the buffer is empty, and
  ``mixed`` and ``overlap`` change layers in both states. The scoreboard
  checks every result beat in order, so a beat that overtook a staged one
  would fail there.

Branch coverage stays at 100% at both levels, which includes both arms of
the new choice between the holding register and the SRAM read data. On the
changed RTL the top's mutant draw was caught in full (``make
bench-dwc_top``), with mutants of idle RAM pins set aside by sign-off's
rule and redrawn. The slice's design bench leaves the survivors described
under Slice survivors (``lane_enable[3]`` stuck at 1 and the lost resets
of ``first_stage`` and ``emit_stage``), which the slice's own bench
catches, and its mutants check passes. Sign-off's gatesim
ran every design run on both netlists of the top with the changes (run
``datapath-1``, 24 of 24).

Release 1.4: the 1.25 GHz grade
-------------------------------

Sign-off runs the same bench in each grade at that grade's core period,
0.888 ns for ``dwc_top`` and ``dwc_slice`` and 0.8 ns for
``dwc_top_1250mhz`` and ``dwc_slice_1250mhz``. The bench takes its minimum
reset length from the clocks, the longer of 4 ``ring_clk`` and 23 ``clk``
periods, so at 0.8 ns a reset lasts 20.0 ns instead of 20.4 ns and ends on
a different ring cycle.

At 0.8 ns ``reset_sweep`` showed that a write whose frame was arriving when
the core reset was asserted could launch after the ring side had seen the
release, and be answered OK. The ring node now keeps a flag set by any core
reset it sees while a frame arrives, and refuses that access with
IN_RESET. With it ``resets`` (seeds 1 and 2) pass at 0.8 ns, and the bench,
coverage (100% of lines and branches) and the top's mutant draw (30 of 30,
20 of 20) pass at 0.888 ns.

``reset_sweep`` still fails at 0.8 ns after a ring reset, and ``resets``
fails on the netlists and in the RTL as the mutant check reads it. Both come
from the bench itself (run ``ring-1``). At 0.8 ns its minimum reset is
exactly four ``ring_clk`` periods, so a reset that starts on a ring edge
also ends on one. The node then sees a ring reset on three edges where the
bench's model counts four, and in ``resets`` the first access byte is driven
at the instant the core reset ends and is taken one ring cycle after the
bench logs it. The unchanged RTL passes both runs at 0.87 ns (a 20.010 ns
reset) and fails at 0.86 ns (20.000 ns). These runs stay as written and open
for the 1.25 GHz configurations, and with them their coverage, mutant and
gate-level checks, which run the same bench. In ``release-13``
``reset_sweep`` fails at 0.8 ns in the RTL and on both netlists, and at the
top ``resets`` fails on both netlists and in the mutant check's RTL.

Register and reset races
------------------------

Four runs check rules of the DWC engine interface at the edges where two
events meet. The design's bench holds its twelve runs already, so these run
with the extra bench of the top's sign-off configuration: on the RTL only,
for the bench, coverage and mutants, and not on the netlists or at a
release.

``ctrl_header`` writes 0x2 to ``CTRL`` while it holds 0x3 and offers a
header at 45 steps one ``clk`` period apart, from 3 to about 11 ring cycles
after byte 0 of the frame, first to the idle engine (layer 5 of the case
``ring``) and then behind an all-pruned layer of two channels. An OK answer
must leave ``CTRL`` at 0x2 and the header waiting with ``act_tready`` low
until the bench writes 0x3, unless the layer had already ended before the
answer. A BUSY answer needs a header taken before the answer and leaves
``CTRL`` at 0x3. Both answers must appear in each pass. Behind a layer with
live channels the race cannot be shown, because every ``CTRL`` write is
BUSY until that layer's last result beat, long after the next header has
moved.

``layers_tie`` builds two layers in the bench. The first has W = 1, H = 1
and one live channel (pattern 0 with w3 = 1 and scale 1, so that its one
result is the pixel), and the second two fully pruned channels in one
descriptor beat with ``act_tlast``. The result beat waits with
``res_tready`` low while the second header moves, and ``res_tready`` then
rises from three cycles before to three cycles after the descriptor beat
is offered. ``LAYERS`` must grow by two at each of the seven lags and read
14 at the end.

``write_ring_reset`` writes a new value to ``SCRATCH`` and asserts
``ring_rst_n`` alone for the minimum length, falling 4.0 to 7.5 ring cycles
after byte 6 arrived in steps of 0.1. The write has reached the core by
then and the core is never reset, so the answer must be lost in the node's
reset or OK, and ``SCRATCH`` must read the new value afterwards.

``stream_reset_edge`` streams layer 5 of the case ``ring`` (W = 128) and
asserts ``rst_n`` at five phases from 0.15 to 0.95 of a ``clk`` period
after an edge, once with an activation beat offered and ``act_tready``
high and once with a result beat waiting and ``res_tready`` high. The
producer resets six cycles later and offers the next layer's header
through the rest of the reset. No beat may move on either stream from the
third ``clk`` edge after the fall to the third edge after the rise, which
holds when ``act_tready`` and ``res_tvalid`` are low after the second edge
after the fall, and the layer after the reset must be exact.

Fewer lanes
-----------

The specification allows 6 to 8 lanes a slice and ``LANES`` is 8. CI runs
the design's bench at 6 and 7 lanes on a copy of the RTL with ``LANES`` set
in the package (``make lanes-bench``): every run must pass and the workload
must give 95% of full rate. In run ``lanes-3`` all 12 runs pass at both,
with 23,273 and 26,947 pixels per 1000 cycles against goals of 22,800 and
26,600. ``make lanes`` adds a trial synthesis of the slice, outside CI
(``runs/lanes.rst``).

At 6 and 7 lanes a word leaves the slice from one or two lane cycles, and
the lanes read a span of the window and the next word of the slot, kept in
the look-ahead register at the emit. A fault in that register, its load
taken in every cycle but an emit (``rtl/dwc_slice.sv`` line 261), reaches
the top's result port as wrong pixels wherever the lanes read the
look-ahead word, and exists only at fewer lanes.
``make lanes-fault`` (in CI) builds the engine at 6 lanes with that fault
(``tests/faults/narrow_ahead_load.patch``) and passes only if a run of the
bench fails with a mismatch at the ports; a build failure or an assertion
alone fails it. In run ``lanes-3`` 10 of the 12 runs showed it, all but
``reset_sweep``, which has no result beat, and ``tlast_clear``; at 7 lanes
the same 10 runs failed.

Not covered
-----------

- A register answer fixed around a reset where the ring side would read a
  core-side flag outside a closed handshake. Zero-delay simulation cannot
  show such a race. The crossings check holds the response crossing to a
  qualified structure, and the top's planted fault (the old flag) shows it
  failing.
- The four race runs on the netlists: they run on the RTL only, with the
  extra bench.
- RETRY at the nominal clocks. A read right behind a write for this node
  leaves three ring cycles after the write and its acknowledge is back by
  then, so frames at 1.125 GHz and 200 MHz never give RETRY. The bench
  checks that a RETRY, when given, was not executed.
- The cycle at which a ``STATUS`` set and a write-1-to-clear of the same
  bit meet cannot be aimed at from the ports. The bench sweeps the clear
  across the event and checks both ends against the read-back. Only the
  probe run (``make eco-meet``) checks the meeting itself, inside the
  register bank, and only for ``FRAME_ERR``.
- ``LANES`` below 8 has no mutant draw and no coverage figure: sign-off's
  coverage and mutants judge the 8-lane design, which does not elaborate
  the branches for fewer lanes, and only four faults put in by hand have
  been run through the bench there (the planted one under Fewer lanes and
  three in ``runs/lanes.rst``). Fewer lanes have no layout, equivalence or
  gate-level run. With these branches in the RTL the slice's mutant draw
  moved. Its new survivor is ``lane_enable[3]`` stuck at 1 (see Slice
  survivors).
- The slice's clock gate enables, which only power shows, and its pins
  under descriptor timings and entries that the top never uses. The bench
  of the slice alone covers the latter, counted by sign-off's coverage and
  mutant checks and run in CI with the slice's bench (see Slice
  survivors).
