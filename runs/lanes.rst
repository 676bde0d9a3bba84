Slice at 6 and 7 lanes
======================

The specification accepts 6 to 8 lanes a slice, and ``LANES`` is 8. These
runs build the engine at 6 and 7 lanes with ``make lanes``
(``scripts/lanes.py``), which copies ``rtl/`` into ``build/lanes/N/``, sets
``LANES`` in the package copy, runs every entry of ``designs/dwc_top.json``
on the copy and synthesizes ``dwc_slice`` from it with the settings of
``make synth-dwc_slice``. A value passes when every bench run passes, the
workload gives at least 0.95 x 4000 x ``LANES`` pixels per 1000 cycles and
the synthesis ends with a netlist. The regression is not part of CI.

First run, frozen RTL
---------------------

Run ``lanes-1`` on the frozen RTL (unchanged since ``e4e583d``) failed at
both values. Every bench run stopped in its first cycle on the slice's
assertion that ``LANES`` equals the 8 pixels of a word::

    [0] %Error: dwc_slice.sv:205: Assertion failed in dwc_tb.dut.u_slice0.lanes_per_word: 'assert' failed.

The slice had no path for fewer lanes: each lane gave one pixel of the
centre word, the window held exactly one word and its two neighbour pixels,
and the top emitted a word a cycle. The trial synthesis (16,566 cells at 6
lanes, 18,139 at 7) was of that broken design.

Change
------

We built what the plan describes, in generate branches taken only below 8
lanes, so that the ports do not change:

- Look-ahead. The emit keeps the whole word read with it (pixels 1 to 7;
  pixel 0 is already the window's right column), zero where the emit ends
  its slot. The lanes read a 17-column span (left pixel, centre word,
  look-ahead word) at their offset.
- Lane cursor. The lanes take ``LANES`` pixels of a slot row a cycle and
  start every slot at lane 0, so a word takes one or two lane cycles. The
  second cycle follows the emit directly and reuses the captured span.
- Output packing. Pixels past the end of the centre word wait in a carry
  register for the next word. A word completed in its first lane cycle
  waits one cycle, so every word leaves exactly ``SLICE_LATENCY`` cycles
  after its emit, which the package now sets to 11 below 8 lanes.
- Command stream. The top's sequencer keeps the same cursor and leaves the
  cycle after an emit free where the word takes two lane cycles. The rule is
  in the DWC engine interface, Command stream, and the slice asserts it.
- Bench. The workload's check of one result beat a cycle becomes, below 8
  lanes, ceil(8n / ``LANES``) cycles for a slot row of n words (the last
  result beat of a layer within its last slot row). At 8 lanes the check is
  unchanged.

Starting every slot at lane 0 costs the unused lanes of a slot's last
cycle: 22 cycles for a 128-pixel slot row at 6 lanes (21.3 ideal) and 19 at
7 (18.3 ideal). This keeps each lane cycle inside one slot, with one set of
weights, pattern and requantize parameters.

Results
-------

Run ``lanes-2`` is ``make lanes LANES_LIST="6 7"`` on the RTL of commit
``da482d4``. Cells are standard cells of the synthesized netlist without the
SRAMs, as sign-off counts them, and the 8-lane figures are those of
``release-2``.

.. list-table::
   :header-rows: 1

   * - figure
     - 6 lanes
     - 7 lanes
     - 8 lanes
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - workload, pixels per 1000 cycles
     - 23,273
     - 26,947
     - 31,869
   * - goal (0.95 x 4000 x ``LANES``)
     - 22,800
     - 26,600
     - 30,400
   * - rate at W = 16 and W = 8
     - 21,333 and 15,633
     - 21,333 and 15,633
     - 31,148 and 21,671
   * - slice cells, synthesized
     - 18,505
     - 20,324
     - 20,084
   * - slice flops, synthesized
     - 3,874
     - 4,064
     - 3,854
   * - worst setup slack, synthesis, ideal clocks
     - -55.5 ps
     - -52.8 ps
     - -44.8 ps

From the workload logs::

    workload: 16384 result beats, 524288 pixels in 22527 cycles   (6 lanes)
    workload: 16384 result beats, 524288 pixels in 19456 cycles   (7 lanes)

At 7 lanes the slice is 240 cells larger than at 8: the look-ahead word (168
flops), the carry and hold words, the cursor and the offset select cost more
than the lane it saves. At 6 lanes it is 1,579 cells smaller. Neither brings
the slice nearer the 27,000-cell estimate, so ``LANES`` stays 8. The worst
synthesis paths at 6 and 7 lanes are the weight store's offset and the lane
products, logic that the change did not touch, and none of the 20 worst
ends lies in the new logic.

The 8-lane design is unchanged. Synthesis of the new RTL at 8 lanes, at
``da482d4`` with the settings of ``make synth-dwc_slice`` and
``make synth-dwc_top``, gives netlists of both levels that are byte for byte
those of ``release-2`` (``build/lanes/id8``), so the layout of the release
stands.

Sign-off's lock, design, bench, coverage and mutant groups ran on the new
RTL at 8 lanes for each level (runs ``lanes-bench-slice`` and
``lanes-bench-top``), and every group passed:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage
     - mutants
   * - ``dwc_slice``
     - pass
     - pass
     - pass, 28 of 30, and 14 of 20 in control logic (release: 29 of 30)
   * - ``dwc_top``
     - pass
     - pass
     - pass, 30 of 30, and 20 of 20 in control logic

The mutants are drawn from the design as elaborated at 8 lanes, so none
falls in the branches below 8 lanes. The slice's draw moved with the line
numbers and now takes one mutant that the release did not, which survives:
``rtl/dwc_slice.sv:185``, ``lane_enable[3]`` stuck at 1. It keeps the
crossbar's clock gate open, and the operand registers then reload every
cycle from a window and pattern that change only at an emit, so the ports
see no difference (only power does). The other survivors are those listed
in the verification notes: the emit pipeline's reset (line 115), the
descriptor write (lines 56 and 57, ``rtl/dwc_slice_weight_store.sv:39``)
and the live flag of entry 9 (``rtl/dwc_slice_weight_store.sv:44``).
The top's mutants leave no survivor. Coverage is 100% of lines and branches
at both levels (the slice 136 lines and 26 branches, the top 814 and 364).

Because nothing else exercises the branches for fewer lanes, three faults
were put by hand into copies of the RTL of ``da482d4`` and run through the
bench at 6 lanes. Each failed 11 of the 12 runs, all but ``reset_sweep``,
which has no result beat:

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - second lane cycle one pixel early (``offset_3`` from ``reach_3 - 1``)
     - result beats differ from the model
   * - every word taken from ``hold``, none direct from the second cycle
     - result beats differ from the model
   * - top emits without the free cycle (``!lane_busy`` left out)
     - the slice's ``second_cycle_free`` assertion

In CI
-----

Run ``lanes-3`` is ``make lanes-bench`` and ``make lanes-fault`` on the RTL
of ``c2de3b3`` (unchanged since ``2484744``), with 3 threads. CI runs both.

``make lanes-bench`` is the bench and the rate of ``make lanes`` without the
synthesis. Every run passed at both values, with the figures of
``lanes-2``: 23,273 pixels per 1000 cycles at 6 lanes and 26,947 at 7.

``make lanes-fault`` puts a fault of the look-ahead word into the copy at 6
lanes: its load taken in every cycle but an emit (``rtl/dwc_slice.sv`` line
261, ``tests/faults/narrow_ahead_load.patch``). It passes only if a bench
run fails with a mismatch at the top's ports. Ten of the 12 runs did, all
but ``reset_sweep`` and ``tlast_clear``; the first, in ``overlap``, at
layer 1, result beat 1::

    MISMATCH at 231.324 ns, clk cycle 261, ring cycle 46: layer 1 result beat 1: expected user 000 keep ffffffff last 0 data 02eae4ea0819de0825000a1a2416f7fc06030506050506082ed116d44aeafbcd, seen user 000 keep ffffffff last 0 data 02eae4ea0202e00825000a1a0000f7fc06030506050506082ed116d4000013cd

The same fault at 7 lanes failed the same 10 runs. At 8 lanes the look-ahead
word is not elaborated.

Open
----

- The branches below 8 lanes have no mutant draw or coverage figure.
  Sign-off, its coverage and its mutants judge the 8-lane design, which
  does not elaborate them. CI runs the bench at 6 and 7 lanes and one
  planted fault; the three faults above were run once, by hand.
- At 6 and 7 lanes there is no layout, no timing beyond synthesis with
  ideal clocks, and no equivalence or gate-level check. The synthesis slack
  (-55.5 and -52.8 ps) lies beyond the -44 ps that the 8-lane slice met at
  placement.
- The rate of narrow tiles drops more than the lane count, because a slot
  row of one word takes two lane cycles at 6 and at 7 lanes. W = 8 gives
  15,633 pixels per 1000 cycles at both. No goal is set for it.
