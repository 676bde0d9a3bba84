Register and reset races
========================

Five faults of release 1.4 were mended in the RTL together, and the slice's
hand-off views were made from sign-off's parasitics, so the top was laid out
again from its netlist (runs ``closure-37`` to ``closure-40``) and both
levels signed off in both grades (``release-13``). The slice's layout did
not change: its flow is deterministic, and the slice netlist is the same.

The faults
----------

- A ``CTRL`` write that cleared ENABLE and a header that moved in the same
  cycle both took effect: the write was answered OK and the layer ran with
  ENABLE clear. The bank decided BUSY from a busy flag that counts a header
  a cycle after it moves, and the header's ready came from the ENABLE of
  the cycle before.
- ``LAYERS`` counted one when an empty layer and a layer's last result beat
  ended in the same cycle.
- A read around a reset could be answered OK with a wrong byte.
  ``rsp_cleared``, a ``clk`` flop that a reset raised, went unsynchronized
  into eleven ``ring_clk`` flops that fix the answer.
- A write executed by the core was answered IN_RESET after a ring reset
  alone, because the bank raised the same flag for a ring reset and the node
  read the acknowledge falling back as "no acknowledge yet".
- A beat could move on either stream at the ``clk`` edge at which the logic
  behind the port reset.

Fixes
-----

- The node takes the response in the first ``ring_clk`` cycle in which the
  synchronized acknowledge closes the handshake, and keeps it. Only
  ``ring_clk`` registers and synchronizer outputs decide an answer, and
  ``rsp_cleared`` is gone.
- A ``CTRL`` write waits one cycle where a header can move, and every
  pending access holds headers back for the next cycle.
- ``LAYERS`` adds both layer ends.
- The engine's logic takes the core reset through a register behind the
  synchronizer, as the slices did, and ``act_tready`` and ``res_tvalid`` are
  gated at their pins by synchronizers of their own, so both are low before
  the logic behind them resets however each synchronizer resolves.
  ``ring_out_valid`` is gated by the synchronized ring reset.

Four runs of the bench (``ctrl_header``, ``layers_tie``,
``write_ring_reset`` and ``stream_reset_edge``) failed on ``f8e2250`` and
pass on the mended RTL at 888 and 800 ps. The read race needs cell delays
and has no run. Its test is the crossing entry: on ``f8e2250``'s RTL,
synthesized and linked without a layout, the crossings check with the new
entry failed with "11 crossings with no [[crossing]] entry:
u_ring.u_bank.rsp_cleared (clk) to u_ring.u_node.out_status[2] (ring_clk)",
and on the mended RTL it passes with 783 crossings. A planted fault in the
top's sign-off configuration repeats that failure at every whole run.

Slice views
-----------

The slice's hand-off shipped the flow's ``9_final.spef``, extracted without
via resistance, and ``9_final.sdc``, and every slice model that the top's
sign-off reads came from that SPEF. Both levels are now extracted with the
kit's via resistances by ``flow/stages/spef.tcl``, the slice's models are
written from its SPEF, and each grade's slice constraints from
``constraints/dwc_slice.*.sdc``. The top's 800 ps sign-off of
``closure-39`` read the same worst setup and hold with the models of
either SPEF (+6.2 and +6.6 ps), because its worst paths lie inside the top.

Layout runs
-----------

``closure-37``: the first layout of the mended RTL, with ``act_tready`` and
``res_tvalid`` gated by the core's own synchronizer. After routing,
``res_tready`` missed the gate of the result register's third byte group by
158.4 ps at 800 ps: that group's registers followed their pins over 80 um,
so the tree builder moved their gate beside the junction, 200 um west of
the pin, and the enable took 114 ps of buffers to reach it. The port's valid
register had followed the synchronizer's nets 290 um west. The result
register's eight gates now stay beside their registers with a small tree
below each, and the valid register joins the result flags' fence.

``closure-38``: with those two fixes, the synchronizer in the middle of the
die gave ``res_tvalid`` 416 ps from its clock to the pin against 285 ps
(-131.6 ps after the tree). A single synchronizer cannot reach both stream
edges within their output budgets at 800 ps, which led to the port
synchronizers and the logic's register.

``closure-39``: the RTL as released. The top's sign-off read setup +6.2 ps
and hold +6.6 ps at 800 ps with its clocks item passed, and +67.7 and
+6.6 ps at 888 ps with 34.658 mW of its own. Flat timing passed at both
grades (+10.0 and +3.2 ps at 800 ps). The clock report failed on the
slice clock ports of ``u_slice0`` and ``u_slice1`` at 294.5 and 294.0 ps
against 295 to 305 ps: the trim had taken the last buffer from the slice
H's chain, 2.6 ps late on the estimate, which left it 12.4 ps early with
nothing to weaken, and the landing can only take a tap earlier. A chain now
keeps its last buffer in the trim.

``closure-40``: the same placement with that trim. The slice H kept one
buffer, 2.6 ps late on the estimate, and the landing took it to its aim
with two swaps.

.. list-table::
   :header-rows: 1

   * - run
     - top sign-off, 800 ps
     - top sign-off, 888 ps
     - flat timing, 800 ps
     - clock report
     - top's own power, 888 ps
   * - ``closure-39``
     - +6.2 / +6.6 ps, clocks pass
     - +67.7 / +6.6 ps
     - +10.0 / +3.2 ps
     - 20 of 22 (slice ports 294.0 to 296.5 ps)
     - 34.658 mW
   * - ``closure-40``
     - +17.5 / +2.0 ps, clocks pass
     - +83.3 / +2.0 ps
     - +15.2 / +5.3 ps
     - 22 of 22 (slice ports 300.7 to 303.7 ps, derated skew 98.2 ps)
     - 34.798 mW

Each sign-off figure is setup / hold from ``--only slack,clocks`` at
800 ps and ``--only slack,power`` at 888 ps on the flow's database, with
flat timing and the clock report on those runs' parasitics and the slice's
sign-off of the same layout. ``closure-37`` and ``closure-38`` were stopped
once the paths above were read, and were not read by sign-off. With the
slice's 28.985 mW, ``closure-40`` spends about 2,356.9 nJ on the workload,
against 2,370.6 nJ in ``release-12``. Where the 1.0 mW of the top's own
power went was not traced.

Release run
-----------

``release-13`` is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``b0af84a`` beside the lock, the flow at its default of 4
threads, 109 minutes, ``0 failed``. Its top DEF is identical to
``closure-40``'s, laid out with 8 threads. ``dwc_slice`` and ``dwc_top``
pass (28 and 30 checks; the top's planted fault among them), and the two
1.25 GHz configurations are open on the bench's reset race alone, as before.
Only ``reset_sweep`` fails at 800 ps for the slice; at the top ``resets``
also fails on both netlists and in the mutant check's RTL, as in
``release-12``. The excerpts are ``runs/excerpts/release_13_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-12``
     - ``release-13``
   * - top setup and hold, 888 ps
     - +82.1 / +2.5 ps
     - +83.3 / +2.0 ps
   * - top setup and hold, 800 ps
     - +8.7 / +2.5 ps
     - +17.5 / +2.0 ps
   * - flat timing, 800 ps
     - +7.6 / +1.7 ps
     - +15.2 / +5.3 ps
   * - workload energy, 888 ps
     - 2,370.6 nJ
     - 2,357 nJ
   * - derated clock skew
     - 92.7 ps
     - 98.2 ps
   * - top hold cells
     - 8.4%
     - 7.5%

Not checked by a run: the read race around a reset (zero-delay simulation
cannot show it), the four race runs on the netlists (the extra bench runs
on the RTL only), and the acknowledge's timing with both clocks at 100 MHz.
