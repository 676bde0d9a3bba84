Top timing at placement
=======================

These runs took the top from synthesis to placement at SS with ideal clocks,
5% OCV and 25 ps setup uncertainty, against the goal of setup WNS no worse
than -44 ps. The slices entered as the placed slice abstract, which was not
rebuilt. Every run used the floorplan, constraints and flow settings of the
first top placements unchanged, so the differences below come from the RTL.

Cause
-----

The committed RTL placed at -212.5 ps. Every failing path started at a stream
input with a large input delay. ``res_tready`` arrives 445 ps after the mean
clock arrival, so about 375 ps remain inside, and ``act_tvalid`` and the beat
arrive 400 ps after it.

- ``res_tready`` took part in the staging read decision, because the output
  register and its skid register held only two beats and a read had to count
  the beat leaving in the same cycle. Through the read it reached the
  gather's position counter, the staging SRAM read enable and address, the
  holding register's clock gate and the 9-bit ripple adder of the staging
  credit.
- ``act_tvalid`` formed the parser's accept, which ran through the next
  state, the OR of the weight bytes and the bank room subtraction before it
  reached ``act_tready``. The stream checks compared the beat at the pins.

The worst endpoints before the change::

  u_gather.u_cursor.group[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  834.4 1046.9 -212.5 (VIOLATED)
  u_gather.space[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  835.0 1023.9 -189.0 (VIOLATED)
  u_parser.act_tready$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  825.8 1014.5 -188.7 (VIOLATED)
  u_gather.arrive_last$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  831.2  969.9 -138.7 (VIOLATED)
  u_parser.fill_row[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  825.8  900.7  -74.9 (VIOLATED)

Fix
---

A late stream input now drives register enables, clock gate enables and
selects between values prepared from registers. The one exception is the OR
of the weight bytes, which still decides the state after the last
descriptor beat (see the open points).

- Result stream. A read of the staging SRAMs is started on the registered
  occupancy of the output register, a two-entry queue behind it and the beat
  on its way from the SRAM. Every arriving beat is written at the queue tail,
  which is always free when a beat arrives, so ``res_tready`` only loads the
  output register and moves the queue pointers. The staging credit is a
  select of its prepared neighbours and no longer follows ``res_tready``.
- Activation stream. ``act_tready`` is chosen between the value for a beat
  taken and the value for none, both prepared from registers, and
  ``act_tvalid`` picks between them through its own select, apart from the
  accept fan-out. The beat type and the OR of the weight bytes choose inside
  the taken value.
- Stream checks compare copies of the beat taken in every cycle, one cycle
  after the beat moves.
- The live count less one is chosen among three prepared registers, the
  bank room is compared against the sequencer's registered read row with the
  end of a row choosing among three prepared compares, and a header enters
  the open layer count one cycle after it moves, with BUSY taking it in
  that cycle.
- The layer sizes sit behind a clock gate, so ``accept`` drives fewer
  enables in the parser's narrow fence.

We kept ``act_tready`` exactly as specified, which rules out an input skid
buffer: a buffer would take a header beat while ``CTRL.ENABLE`` is clear,
and the testbench checks that the header waits.

The worst endpoints after the change::

  u_parser.act_tready$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  824.3  765.4   58.9 (MET)
  scan_out[22] (output)                 507.0  443.9   63.1 (MET)
  scan_out[17] (output)                 507.0  442.9   64.1 (MET)

The first endpoint is reached from ``act_tdata[6]`` through the OR of the
weight bytes and three gates. The worst path from ``res_tready`` now ends at
``res_tkeep[18]`` with 134 ps to spare, and the worst from ``act_tvalid`` at
``act_tready`` with 92 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - failing endpoints
     - cells
     - flops
   * - committed RTL
     - -212.5 ps
     - -7,123 ps
     - 96
     - 18,370
     - 4,311
   * - output queue, prepared handshake, checks a cycle later
     - -42.7 ps
     - -43 ps
     - 1
     - 19,216
     - 4,637
   * - prepared live count and bank room, own select for ``act_tvalid``
     - +58.9 ps
     - 0
     - 0
     - 18,768
     - 4,665

Cells are the standard cells of the placed top without taps, and the design
area grew from 64,133 to 64,291 um2. The second run failed from
``u_parser.live_count[0]`` through the live count adder, the decrement and
the cursor compares into ``act_tready``. Two runs between the second and the
last read -6.6 ps and -39.2 ps. Their worst paths were ``act_tuser[1]`` into
the open layer adder and ``act_tvalid`` through weak buffers of the accept
net, which reached about a hundred register enables across the 22 um wide
fence of the parser. The last two items of the fix followed from them.

The testbench passed all its runs on the last RTL, with the workload at
31,871 pixels per 1000 cycles and the rates at W = 16 and W = 8 at 31,148
and 21,671, all as before. Sign-off passed its lock, design, bench and
mutant items. The mutants gave 28 of 30 (at least 85% asked) and 20 of 20
in control logic (at least 70% asked), against 29 of 30 before.

One survivor is the known reset value of ``entry_parity`` in the scheduler.
The new one inverts bit 1 of the gather's output occupancy in the room
compare (``queued < 3``). That change keeps one beat in flight at a time,
so it costs rate and loses no beat. Made by hand in the RTL, it fails the
workload run at 10,667 pixels per 1000 cycles, yet the sign-off's mutant
run did not catch it.

Open points
-----------

- Only placement with ideal clocks was run. The clock tree and routing of
  the top are still to come, and the margin of 59 ps may not last through
  them.
- The OR of the 64 weight bits still lies between ``act_tdata`` and
  ``act_tready``, because the beat after the last descriptor is a header
  or a pixel beat by that OR, and the two wait for different conditions.
- The result path holds three beats after the staging SRAMs in place of
  two, so up to one more beat of results waits in the engine while
  ``res_tready`` is low.
- ``STATUS.FRAME_ERR`` and ``STATUS.ORDER_ERR`` are set one cycle later than
  before.
- Placement moves paths that a change did not touch. The open layer change
  alone took the run from -6.6 ps to -39.2 ps on the accept net, so a gain
  smaller than about 40 ps cannot be read from one placement.
