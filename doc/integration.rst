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
- Both clocks must run while either reset is asserted. ``ring_clk`` may
  stop while neither reset is asserted.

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

Speed grades
------------

One layout of each level serves two speed grades, which differ only in the
``clk`` period. The layout is built to the faster grade's constraints, and
sign-off judges it at both.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - ``DWC_GRADE``
   * - 1.125 GHz
     - 888 ps
     - ``1125mhz``
   * - 1.25 GHz
     - 800 ps
     - ``1250mhz``

The constraints read the grade from ``DWC_GRADE``, as a Tcl variable or from
the environment, and stop with an error when it is unset, set to another
value or set differently in the two places.

The outside port delays are the same in ps in both grades, because they are
mostly wire to the neighbours and do not shrink with the period. Only the
test ports follow the core period, at 40% of it.

.. list-table::
   :header-rows: 1

   * - ports (func, input and output)
     - 1.125 GHz
     - 1.25 GHz
   * - ``act_*``
     - 400 ps
     - 400 ps
   * - ``res_*``
     - 445 ps
     - 445 ps
   * - ``fab_*``
     - 440 ps
     - 440 ps
   * - ``ring_*``, ``scan_in[58]``, ``scan_out[58]`` (40% of 5 ns)
     - 2,000 ps
     - 2,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[57:0]``, ``scan_out[57:0]``
     - 356 ps
     - 320 ps

Minimum delays are 0 in both grades. The crossings between ``clk`` and
``ring_clk`` and the paths from both resets are bounded to one core period,
888 ps or 800 ps, in the functional mode and in scan shift.

The SRAMs' full-load power scales with the clock. At 1.25 GHz it is
1.667 mW for the 256x64 and 3.333 mW for each 256x128 and 64x256, against
1.5 mW and 3 mW at 1.125 GHz. The figures in the Power section are of the
1.125 GHz grade.

The hand-off views carry constraints and timing models for each grade, and
one LEF, netlist, SPEF and GDS serve both. ``make views-check-dwc_top``
reads back each grade's files.

.. list-table::
   :header-rows: 1

   * - grade
     - constraints
     - timing models
   * - 1.125 GHz
     - ``dwc_top.func.sdc``, ``dwc_top.shift.sdc``
     - ``dwc_top_ss.lib``, ``dwc_top_tt.lib``, ``dwc_top_ff.lib``,
       ``dwc_top_shift_ss.lib``, ``dwc_top_shift_ff.lib``
   * - 1.25 GHz
     - ``dwc_top_1250mhz.func.sdc``, ``dwc_top_1250mhz.shift.sdc``
     - ``dwc_top_1250mhz_ss.lib``, ``dwc_top_1250mhz_tt.lib``,
       ``dwc_top_1250mhz_ff.lib``, ``dwc_top_1250mhz_shift_ss.lib``,
       ``dwc_top_1250mhz_shift_ff.lib``

Slice budgets
-------------

The slice is hardened once and placed four times, so one set of budgets
holds for every placement and both grades: 460 ps outside the slice for
each input and output, the rest of the period inside less setup and
uncertainty (403 ps at 888 ps, 315 ps at 800 ps), 300 ps of clock latency to the slice's clock pin and 145 to
185 ps from that pin to its flops, at SS. Each share counts from the mean
clock arrival of that slice's flops, and a port is timed at the cells its
net feeds inside the slice, so the wire across the edge counts outside.
The table is written by ``make handoff-docs`` from a release run's flat
timing and clock report.

The scan inputs have no budget in the functional mode, and the table gives
the slices' ``scan_in`` as untimed. The kit's scan flop checks ``SI`` on two
arcs that require ``SE`` high and on a third arc with no condition. The timer
turns off an arc whose condition the case analysis makes false, but never one
without a condition, so with ``scan_en`` held at 0 every ``SI`` was still
checked against the core clock. Run ``release-4`` read the slices'
``scan_in`` up to 641.3 ps after their flop mean, 141 ps over the budget,
and the worst functional hold of both levels was on a scan path.

With ``scan_en`` at 0 a scan flop takes ``D`` and ignores ``SI``.
Equivalence proves this for every register, because with ``scan_en`` held at
0 each register's next state matches that of a design without scan paths.
``make equiv-dwc_slice`` compares the placed slice with the RTL in CI, and
sign-off compares the final netlist of both levels with its synthesized
netlist. The functional constraints of both levels therefore disable the
``SI`` checks of the scan flops, and the shift constraints still time every
scan path.

The layout flow keeps the ``SI`` checks, so that the shift paths get their
hold repair, and so do the timing models and hand-off constraints that it
writes. The top times its shift mode through the slice's model, whose
``scan_in`` arcs come from these checks. The top's own sign-off therefore
still times the slices' ``scan_in`` in the functional mode through that
model, where they pass, while flat timing and the table leave them out.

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
block's bumps. Release run ``release-12`` (release 1.4) reads 1.73% at the
top and 0.38% in a slice at 888 ps, at 151.6 mW for the whole engine on the
workload (TT, the SRAMs' full-load figures included), 2,370.6 nJ over the
run, and 1.91% and 0.42% at 800 ps, at 167.7 mW and 2,369.3 nJ. Release 1.3
(``release-8``) read 1.71% and 0.36% at 151.3 mW.

Each SRAM is clocked through a clock gate of its own, which opens only in
cycles with an access and while ``scan_en`` is high. A result beat that
finds the staging buffer empty leaves through the holding register, one
cycle sooner than through the SRAMs. The interface gives the result stream
no fixed latency, so neither change is seen at the ports.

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
     - timing model of the functional mode, one corner each
   * - ``dwc_top_shift_ss.lib``, ``dwc_top_shift_ff.lib``
     - timing model of scan shift, one corner each
   * - ``dwc_top.v``
     - final netlist, with the slices as instances of ``dwc_slice``
   * - ``dwc_top.spef``
     - parasitics of the top's wires, extracted as sign-off extracts them,
       for every corner
   * - ``dwc_top.func.sdc``, ``dwc_top.shift.sdc``
     - constraints of each mode, written against the final netlist

The top's power grid has no pins of its own. Left to itself, the abstract
writer gives every shape of both supply nets from M1 to M9 as the pin and
obstructs M8 and M9 as well. The views script therefore makes the M8 and M9
straps the supply pins and keeps them out of the obstruction, so the chip can
route on M8 and M9 between the straps, and the bumps land on the M9 straps as
the Power section gives.

Each timing model is written in a session with its corner alone, from the
constraints of its mode without their driving cells, in the same way as the
slice's, and from the hand-off SPEF. A session with several corners loaded
would give the fast model the slow clock-to-output delays and hide hold
misses at the chip. The chip should note the following when it times the
models:

- Setup and hold arcs already hold the block's derate (5%, and 10% on the
  SRAMs), and must not be derated again.
- Clock-to-output arcs are nominal and take the chip's own cell delay
  derate.
- The clock tree delays are nominal too, and the timer reports them as
  written, without the chip's derate. With the block's derates the routed
  top's ``clk`` reaches its registers, its SRAMs and the slices' own sinks
  339.7 to 481.3 ps after the pin at SS and 216.5 to 316.3 ps at FF (run
  ``views-b``).
- The arcs count from the clock pins, with the block's tree inside them,
  when the chip's clocks are propagated. With ideal clocks the timer takes
  the model's tree delay off, and the arcs then count from the block's
  registers.
- Inputs on ``clk`` must be held well past the edge at the block's pin
  (242 to 359 ps for ``act_tdata[0]`` in the table below), because the
  block's tree delivers the clock late. Neighbours whose flops see the clock
  at a similar latency, as the Clocks section asks, meet this.
- Arcs through the kit's SRAMs rest on their typical-only Liberty and are
  estimates. Each model says so in its library comment.
- ``res_tuser[3:0]`` are driven from tie cells and have no arcs. ``scan_en``
  and ``test_mode`` have none either, because the functional mode holds
  them at 0 and scan shift at 1. The shift models hold both resets at 1 as
  well, so they have no arcs there.
- The shift models come from the shift constraints, whose clocks run at
  10 ns. Their port figures are those of the functional models within
  0.2 ps, because the ports start and end the same paths in both modes.
- The model writer leaves out exceptions with ``-to``, which in our
  constraints are only the crossings between ``clk`` and ``ring_clk``. Every
  port is timed against one clock, except the two resets, whose bound is a
  ``-from`` exception that the models keep.

The port delays of both SDC files count from the clock pin of a register at
the mean clock arrival on the hand-off SPEF (``-reference_pin``), so these
files serve timing with the netlist and SPEF. In run ``views-b`` that
register is within 0.1 ps of the mean at SS and at FF. With the models, the
chip constrains the ports against its own clocks. The functional file
differs from the final stage's SDC in ``scan_en``, which the layout flow
leaves free for its buffer tree and hold repair and the hand-off holds at 0,
and in the reference registers, which the final stage chose before
extraction. Like the models, it keeps the scan flops' ``SI`` checks, which
our sign-off and flat timing leave out in the functional mode (see Slice
budgets).

One SPEF serves SS, TT and FF, because the kit's extraction rules hold a
single corner. The corners differ only in the cells' Liberty. The SPEF is
not the layout flow's own extraction, which leaves out the resistance of
the vias. ``make views-dwc_top`` extracts the final layout again with each
cut layer's resistance from the kit's RC settings, as sign-off does, and in
run ``views-b`` its SPEF equals the one that sign-off wrote for the same
layout in every line but the date.

Read-back check
~~~~~~~~~~~~~~~

``make views-check-dwc_top`` reads the views back as the chip will, in the
functional mode at SS, TT and FF and in scan shift at SS and FF. For each
mode and corner a model session and a routed session are run. Each reads:

.. list-table::
   :header-rows: 1

   * - input
     - model session
     - routed session
   * - design
     - ``dwc_top.lef``, one instance in an empty wrapper, placed
     - ``dwc_top.v``
   * - libraries
     - the model of the mode and corner, such as ``dwc_top_shift_ss.lib``
     - the kit's LVT and SLVT cells, the SRAMs' typical views and the
       slice's model, each of the corner, which the models were also
       written from
   * - parasitics
     - none of its own (the model was written from ``dwc_top.spef``)
     - ``dwc_top.spef``
   * - constraints
     - clocks and uncertainty of the mode's SDC, and its global derate on
       cell delays
     - the mode's SDC, less ``set_driving_cell`` and the compared ports'
       delays
   * - corner
     - one
     - the same one

Each side gives the 20 compared ports a delay of 0 from their clock's edge
at the block's pin and 5 fF on outputs. Port figures must agree within
3 ps. The clock insertion is compared nominal on both sides, because the
timer adds the slices' own trees to the routed top without derate, and it
must agree within 0.5 ps, because it is a point of the model's own table
at the ideal slew of the clock pin. Ports that the mode holds by case
analysis must start no path on either side. The check fails on a missing or
unreadable view or report line, a pin off its edge or layer, a pin that the
model lacks, a driver with loads and no parasitics in the routed session, or
a figure outside its bar.

The table gives some of the figures of run ``views-b``, in ps, as model /
routed top. A negative setup means the data may arrive after the edge at
the block's pin.

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - ``act_tdata[0]`` setup
     - -133.2 / -133.3
     - -120.1 / -120.2
     - -108.6 / -108.7
     - -133.2 / -133.3
     - -108.6 / -108.7
   * - ``act_tdata[0]`` hold
     - 359.1 / 359.1
     - 281.6 / 281.6
     - 241.8 / 241.8
     - 359.1 / 359.1
     - 241.8 / 241.8
   * - ``act_tready`` latest change
     - 723.5 / 723.0
     - 553.8 / 553.6
     - 456.5 / 455.9
     - 723.5 / 723.0
     - 456.5 / 455.9
   * - ``ring_in_data[0]`` setup
     - 143.0 / 142.9
     - 94.1 / 94.0
     - 67.7 / 67.6
     - 143.0 / 142.9
     - 67.7 / 67.6
   * - ``ring_out_data[0]`` latest change
     - 237.2 / 237.1
     - 167.3 / 167.1
     - 127.8 / 127.7
     - 237.2 / 237.1
     - 127.8 / 127.7
   * - ``scan_in[0]`` setup
     - -202.1 / -202.1
     - -167.7 / -167.7
     - -149.7 / -149.7
     - -202.1 / -202.1
     - -149.7 / -149.7
   * - ``scan_in[48]`` hold
     - 342.5 / 342.5
     - 266.0 / 266.0
     - 226.0 / 226.0
     - 342.5 / 342.5
     - 226.0 / 226.0
   * - ``scan_in[58]`` hold
     - -35.1 / -35.1
     - -22.4 / -22.4
     - -13.2 / -13.2
     - -35.1 / -35.1
     - -13.2 / -13.2
   * - ``scan_out[48]`` latest change
     - 650.0 / 649.0
     - 483.8 / 483.2
     - 388.9 / 388.5
     - 650.0 / 649.0
     - 388.9 / 388.5
   * - ``scan_out[58]`` earliest change
     - 218.5 / 218.5
     - 156.5 / 156.5
     - 120.9 / 120.9
     - 218.5 / 218.5
     - 120.9 / 120.9
   * - ``clk`` insertion, nominal
     - 353.5 to 464.6 / same
     - 274.2 to 357.4 / same
     - 227.9 to 301.3 / same
     - 353.5 to 464.6 / same
     - 227.9 to 301.3 / same
   * - ports held, untimed on both sides
     - ``scan_en``, ``test_mode``
     - ``scan_en``, ``test_mode``
     - ``scan_en``, ``test_mode``
     - ``scan_en``, ``test_mode``, ``rst_n``, ``ring_rst_n``
     - ``scan_en``, ``test_mode``, ``rst_n``, ``ring_rst_n``

All 220 figures agree within 1.0 ps, the largest being the latest change of
``scan_out[48]`` at SS, and the clock insertion within 0.1 ps.
``runs/top_views.rst`` records the run.
