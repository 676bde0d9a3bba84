DWC engine verification
=======================

The engine is verified at its ports by one self-checking testbench,
``tb/dwc_tb.sv``, written from the DWC engine interface by an author other
than the RTL's. Its expected results come from the reference model in
``model/``, which generates the cases in ``tests/cases/``
(``python3 -m model.gen tests/cases``). Long runs take their pixels from a
seeded generator that the model and the bench both compute, and compare
result beats by a 32-bit FNV-1a hash where a layer has more than 600 of them.
The slice is tested where it stands, as ``dut.u_slice0``.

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

The four-state check (``tools/poppy_reset_check.sh``) runs the bench's
``known_outputs`` test in the four-state simulator and fails if a control
output is unknown after reset. It was seen to fail on a copy that checked
before reset.

Results
-------

The figures below are from the RTL at the first complete bench, with all
12 runs passing.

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
     - 29 of 30, and 20 of 20 in control logic

The branch not reached is the ``test_mode`` bypass of the reset
synchronizer, which the scan shift simulation exercises instead.

The surviving mutant inverts one bit of the reset value of
``entry_parity`` in the scheduler. That register is read only together with
``entry_ready``, which is clear after reset and is set only after the walk
has written ``entry_parity`` for the same entry. The reset value can
therefore never reach an output, and no test at the ports can catch it.
The sign-off's proof did not decide it within its time, so it stands as a
survivor.

The slice's own sign-off configuration draws its mutants from the slice's
modules and runs the same bench, with the slice tested where it stands. It
met both bars (27 of 30, and 14 of 20 in control logic). Its survivors fall
into three kinds, none of which changes what the top's ports show:

- A lost synchronous reset of the slice's emit pipeline (``first_stage``,
  ``emit_stage``). Results still in flight at a core reset then leave the
  slice after it, but the top's gather takes a result word only where its
  own bookkeeping expects one, and clears that bookkeeping in the same reset.
- An inverted or stuck descriptor write (``desc_valid_q``,
  ``cmd_desc_valid``, the entry gate enables of entries 4 and 8). The top
  holds ``cmd_desc_slot`` and ``cmd_desc_data`` between descriptors, so a
  write that is repeated or one cycle late stores the same entry again.
- Bits of the weight store's bias offset (``offset_high[27]``,
  ``offset_below`` bit 39, ``entry[88]`` of entry 9) that only biases near
  the ends of the INT32 range, or a live flag of an entry that the workload
  never leaves empty, would reach.

The third kind can be caught by better cases (biases near -2^31 and 2^31 - 1
together with large scales, and an empty lane in slot 9 of a later group);
these are not yet in the bench.

Not covered
-----------

- RETRY at the nominal clocks. A read right behind a write for this node
  leaves three ring cycles after the write and its acknowledge is back by
  then, so frames at 1.125 GHz and 200 MHz never give RETRY. The bench
  checks that a RETRY, when given, was not executed.
- The cycle at which a ``STATUS`` set and a write-1-to-clear of the same
  bit meet cannot be aimed at from the ports. The bench sweeps the clear
  across the event and checks both ends against the read-back.
- ``LANES`` below 8 is not built. The slice has an assertion that fails any
  other value, and the interface gives no rate rule for the command stream
  with fewer lanes, so the regression at 6 and 7 lanes that the design
  review asks for is open.
