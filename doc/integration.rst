DWC engine integration notes
============================

The engine is one hardened block, ``dwc_top``, with four copies of the
hardened ``dwc_slice`` inside it. Chip integration sees only ``dwc_top``.
Its ports, stream formats, registers and reset behaviour are given in the
DWC engine interface. These notes cover what the surrounding SoC must
provide and what it can rely on.

Clocks
------

- ``clk`` must arrive at the middle of the south edge. The block's own
  tree delivers it to every flop at about 470 ps at SS, so the neighbours
  that talk to the streams and the fabric bus should see their own flops at
  a similar latency. Port budgets count from the mean clock arrival at our
  registers.
- The fabric bus flops are held to 430 to 510 ps of insertion delay, to
  match launch and capture in the neighbours that share the link.
- ``ring_clk`` is asynchronous to ``clk`` and may run at any frequency up to
  200 MHz in function. Both clocks run at 100 MHz in scan shift.
- Both clocks must run while either reset is asserted.

Resets
------

- ``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each must
  be held low for the longer of 4 ``ring_clk`` periods and 23 ``clk``
  periods (20 ns at full speed). Each is synchronized inside the block,
  assertion as well as release.
- A core reset alone leaves the fabric pass-through running. The link owner
  clears the pass-through by holding ``fab_s_valid`` and ``fab_n_credit``
  low for two cycles in its own reset.
- After a core reset the producer may finish the layer it was sending. The
  engine discards beats until the next header.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output delay (func)
   * - ``act_*``
     - west
     - 400 ps
   * - ``res_*``
     - east
     - 445 ps
   * - ``fab_*``
     - south (``fab_s_*``), north (``fab_n_*``)
     - 440 ps
   * - ``ring_*``
     - south
     - 40% of the ``ring_clk`` period
   * - every port in scan shift
     -
     - 40% of 10 ns

Minimum delays are 0. Every input is assumed to be driven by a BUFx4 (LVT)
and every output to see 5 fF. Fabric bit i has its south and north pins at
the same x, so the bus crosses the block as straight vertical wires on M7.

Slice budgets
-------------

The slice is hardened once and placed four times, so one set of budgets
holds for every placement: 500 ps outside the slice for each input and
output, the rest of the 888 ps period inside less setup and uncertainty
(363 ps), 300 ps of clock latency to the slice's clock pin and 145 to
185 ps from that pin to its flops, at SS. Each share counts from the mean
clock arrival of that slice's flops, and a port is timed at the cells its
net feeds inside the slice, so the wire across the edge counts outside.
The table is written by ``make handoff-docs`` from a release run's flat
timing and clock report.

The scan inputs are the one known miss. The top wires each slice's
``scan_in`` through buffers from its own scan ports, whose 356 ps test input
delay also holds in the functional mode, so in that mode they reach the
slices up to 141 ps past the 500 ps budget. The mode holds ``scan_en`` at 0,
so the paths carry no function there, and flat timing still meets them.

.. include:: slice_budgets.inc

Power
-----

The block has one supply pair. M8 and M9 carry the power mesh, and the
bumps are expected 50 um apart on each rail, VDD rows and VSS rows 25 um
apart, each bump a 16 um pad over an M9 strap of its rail. The M9 straps
are 1.8 um wide and 10 um apart on each rail, VDD at 6.28 um and VSS at
3.48 um from the west edge plus multiples of 10 um, and the sign-off's bump
positions are in ``signoff/dwc_top.toml`` (written by
``scripts/bump_sources.py``). Static IR drop is held to 2% inside the top and
1% inside each slice, which leaves the SoC nothing of the 3% per rail at the
block's bumps. Release run ``release-2`` reads 1.78% (VDD) and 1.20% (VSS) at the
top and 0.47% in a slice, at 168 mW for the whole engine on the workload.

Test
----

``test_mode`` must be high during scan, and it bypasses the reset
synchronizers so that the tester controls both resets directly. Clock gates
pass the clock while ``scan_en`` is high. The block has 59 scan chains on
``scan_in`` and ``scan_out``, each at most 512 flops long and each in one
clock domain. Bit 58 is the ``ring_clk`` chain. Chains invert, because the
kit's scan flop has only an inverted output.

Hand-off views
--------------

``make views-dwc_top`` collects the top's views from the routed block in
``build/dwc_top/views``. The slice's views, made by ``make views-dwc_slice``,
are what the top's own layout reads, and the chip needs them only for a flat
view of the engine.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dwc_top.gds``
     - layout with the kit's cells and the four slices merged in. The kit's
       SRAMs have no layout and stay empty cells.
   * - ``dwc_top.lef``
     - abstract of 441.18 x 220.59 um. Signal pins are on M4 at the west and
       east edges and on M5 at the south and north edges. VDD and VSS have
       71 pins each on the M8 and M9 straps, and M1 to M7 are obstructed
       over the whole outline.
   * - ``dwc_top_ss.lib``, ``dwc_top_tt.lib``, ``dwc_top_ff.lib``
     - timing model of one corner each
   * - ``dwc_top.v``
     - final netlist, with the slices as instances of ``dwc_slice``
   * - ``dwc_top.spef``
     - extracted parasitics of the top's wires, for every corner
   * - ``dwc_top.func.sdc``, ``dwc_top.shift.sdc``
     - constraints of each mode, written against the final netlist

The top's power grid has no pins of its own. Left to itself, the abstract
writer gives every shape of both supply nets from M1 to M9 as the pin and
obstructs M8 and M9 as well. The views script therefore makes the M8 and M9
straps the supply pins and keeps them out of the obstruction, so the chip can
route on M8 and M9 between the straps, and the bumps land on the M9 straps as
the Power section gives.

Each timing model is written in a session with its corner alone, from the
functional constraints without their driving cells, in the same way as the
slice's. The chip should note the following when it times the models:

- Setup and hold arcs already hold the block's derate (5%, and 10% on the
  SRAMs), and must not be derated again.
- Clock-to-output arcs and the clock tree delays are nominal, and take the
  chip's own cell delay derate.
- The arcs count from the clock pins, with the block's tree inside them,
  when the chip's clocks are propagated. With ideal clocks the timer takes
  the model's tree delay off, and the arcs then count from the block's
  registers.
- Inputs on ``clk`` must be held well past the edge at the block's pin
  (233 to 384 ps for ``act_tdata[0]`` in the table below), because the
  block's tree delivers the clock late. Neighbours whose flops see the clock
  at a similar latency, as the Clocks section asks, meet this.
- Arcs through the kit's SRAMs rest on their typical-only Liberty and are
  estimates. Each model says so in its library comment.
- ``res_tuser[3:0]`` are driven from tie cells and have no arcs. ``scan_en``
  and ``test_mode`` have none either, because the functional mode holds
  them at 0.
- The model writer leaves out exceptions with ``-to``, which in our
  constraints are only the crossings between ``clk`` and ``ring_clk``. Every
  port is timed against one clock, except the two resets, whose bound is a
  ``-from`` exception that the models keep.

The port delays of both SDC files count from the clock pin of a register at
the layout's mean clock arrival (``-reference_pin``), so these files serve
timing with the netlist and SPEF. With the models, the chip constrains the
ports against its own clocks. The functional file is the final stage's SDC
except for ``scan_en``, which the layout flow leaves free for its buffer tree
and hold repair, and which the hand-off holds at 0.

One SPEF serves SS, TT and FF, because the kit's extraction rules hold a
single corner. The corners differ only in the cells' Liberty.

Read-back check
~~~~~~~~~~~~~~~

``make views-check-dwc_top`` reads the views back as the chip will. The
abstract and each corner's model go into an empty design that instantiates
``dwc_top``, and the instance is placed. The check then compares the model's
figures at 16 ports and both clocks with the routed top's own timing, from
its hand-off netlist, SPEF and functional constraints. Both sides take the
clocks, uncertainty and global derate of the functional constraints. It fails on a missing or unreadable view, a
pin off its edge or layer, a pin that the model lacks, or a figure more than
3 ps away from the routed top's.

The table gives some of these figures for run ``release-2``, in ps, as model
/ routed top. Every compared port has a delay of 0 from its clock edge at the
block's pin and outputs see 5 fF. A negative setup means the data may arrive
after that edge.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``act_tdata[0]`` setup
     - -133.9 / -133.9
     - -118.1 / -118.1
     - -104.1 / -104.1
   * - ``act_tdata[0]`` hold
     - 383.8 / 383.8
     - 286.3 / 286.3
     - 233.5 / 233.5
   * - ``act_tready`` latest change
     - 708.9 / 708.0
     - 536.9 / 536.5
     - 438.1 / 437.7
   * - ``act_tready`` earliest change
     - 610.1 / 610.3
     - 463.1 / 463.5
     - 378.5 / 378.8
   * - ``ring_in_data[0]`` setup
     - 143.6 / 143.5
     - 94.2 / 94.2
     - 67.7 / 67.6
   * - ``ring_in_data[0]`` hold
     - 3.7 / 3.7
     - 8.5 / 8.5
     - 9.5 / 9.5
   * - ``ring_out_data[0]`` latest change
     - 239.0 / 238.9
     - 168.2 / 168.1
     - 128.3 / 128.2
   * - ``scan_in[0]`` setup
     - -201.6 / -201.6
     - -164.4 / -164.4
     - -144.2 / -144.2
   * - ``scan_out[0]`` latest change
     - 735.3 / 734.3
     - 541.1 / 540.4
     - 433.1 / 432.6
   * - ``clk`` insertion, earliest
     - 336.6 / 337.6
     - 257.7 / 258.2
     - 212.7 / 212.7
   * - ``clk`` insertion, latest
     - 503.7 / 503.7
     - 382.5 / 382.5
     - 312.7 / 312.7

All 108 figures of the check agree within 1.0 ps. The model's own output
and clock figures are nominal and are shown with the derate applied, as the
chip will time them. Without it they differ by the 5% derate, for example
675.2 ps against 708.0 ps for the latest change of ``act_tready`` at SS, and
a clock tree of 354.3 to 479.7 ps at SS. ``runs/top_views.rst`` records the
run.
