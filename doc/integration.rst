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

The Makefile builds the GDS, LEF, Liberty (SS, TT and FF), netlist, SPEF and
SDC of each level. Timing that rests on the SRAMs' typical-only Liberty is an
estimate.
