DWC engine design review
========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case, and the plan and
the interface specification were changed as stated. A second round of cases
was worked through the plan later and is listed in the second table.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - failing case
     - severity
     - fix
     - test or run
   * - The kit's simulation views of ``fakeram_256x64`` and
       ``fakeram_256x128`` OR each write into the old word, so a line-buffer
       word rewritten four rows later reads the OR of both rows, and
       ``fakeram7_64x256`` has an empty view, so no result beat is driven.
     - high
     - Own behavioural model of each macro, with its name and pins, that
       overwrites on write, returns X with ``ce_in`` low and corrupts on an
       unknown address. It is used in RTL and netlist simulation and named
       as the macro model for sign-off.
     - Bench run ``memories`` (line buffers rewritten in a 12-row tile,
       descriptor SRAMs through two layers back to back) and ``backpressure``
       (staging SRAMs rewritten through a 700-cycle stall) and the two-layer workload.
   * - At W = 14 a slot lasts 2 cycles but needs 4 descriptor reads from
       one single-port SRAM, so issue falls to 40% of full rate, and all 64
       descriptors were fetched again on every row.
     - high
     - A 16-entry lane weight store in each slice, loaded once a group.
       Entry s of the next group is written after slot s of the last row has
       started.
     - Workload run at W = 128 against the goal; bench run ``widths``
       (back-to-back slots of different patterns at narrow tiles).
   * - Loading 512 descriptors over the 8-bit ring takes 31,000 to 40,000
       core cycles, while a 14 x 14 x 512 layer computes in 3,584.
     - medium
     - Header and descriptors arrive in band on the activation stream, two a
       beat. The ring keeps control, status and debug.
     - Workload run with two layers back to back, header and descriptors
       inside the measured window.
   * - Ranking needed a second pass and a read-modify-write of the
       descriptor SRAM, about 1,000 cycles at each layer start.
     - medium
     - Each descriptor word is written with a link to the previous channel of
       its pattern. List heads and counts are flops.
     - Bench run ``ranking`` against the reference model: random pattern
       mixes, all pruned, one channel, 512 channels, all one pattern.
   * - A core reset alone cleared the fabric stages, so 2 + L beats and
       credits of the matrix engine's link were lost and the link hung.
     - high
     - The pass-through flops have no reset and no clock gate. The link
       owner clears them by holding its valid and credit low for two
       cycles.
     - Bench run ``fabric`` (back-to-back traffic through a core reset,
       beats and credits counted at both ends); the four-state reset check.
   * - The ring handshake repeated or made up an access after either reset
       alone, because the toggles were cleared on one side only.
     - high
     - Superseded by the second round's first case below.
     - See below.
   * - Output column 0 of slot s+1 used pixel 127 of slot s as its left tap,
       and W = 100 sent tail bytes with ``tkeep`` set.
     - medium
     - Column -1 and every column at or beyond W read as zero. A slot row is
       ceil(W/8) beats, bytes with ``tkeep`` clear are written as zero, and
       results clear ``tkeep`` at or beyond W.
     - Bench run ``widths``: W = 1, 7, 8, 9, 100, 127 and 128 with all 8
       patterns.
   * - A descriptor write for the next layer over the ring replaced a whole
       128-bit word of the running layer, link and all.
     - medium
     - Descriptors arrive only in band. A ring write that would change a
       running layer (``CTRL``) is answered as BUSY.
     - Bench run ``ring``: ``CTRL`` writes in the first cycle of a layer,
       during the header and mid-row.
   * - The fabric budget left out uncertainty, clock to output and hold, and
       minimum delays of 0 make every port bit need hold delay.
     - medium
     - Budgets derived net of those terms (about 380 ps in, 360 ps out) and
       about 150 um2 of port hold buffers estimated.
     - Fabric and stream port paths at SS and FF after routing; the
       hold-buffer area figure.
   * - Clock targets at the requirement limits leave nothing for OCV: a
       fabric flop at 500 ps reads 525 ps derated.
     - medium
     - Nominal targets inside the limits by more than the derate, and trunk
       padding ahead of the first branch so that at least 250 ps is common
       to every sink.
     - Flat clock report at SS, nominal and derated, with FF beside it.

The requirement says that the whole fabric bus enters south. The credit runs
north to south, against the data, because it is the link's flow control,
and the interface specification states this.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - failing case
     - severity
     - fix
     - test or run
   * - With the rule that each side loads its toggle from the other side's
       synchronized toggle on its own reset, a ring write followed by a ring
       reset before the acknowledge is seen makes the toggles chase each
       other, so the core executes the write again for as long as the reset
       lasts. With both resets asserted at power-up a random pattern can
       circulate and leave a phantom access at release.
     - high
     - Either reset clears both toggles. Each side holds its toggle at 0
       while its own reset or its synchronized copy of the other reset is
       asserted, and the core side always leaves reset first.
     - The handshake's Murphi model (``make model``); bench runs
       ``reset_sweep`` (each reset started at each of 16 ring cycles of a
       write) and ``resets`` (odd and even numbers of accesses, one run from
       a random start).
   * - The next layer's header and descriptors arrived while the current
       layer's walk still had ranks to read (64 channels, W = 8, H = 2), so
       later slots took the next layer's weights or a broken list.
     - high
     - ``act_tready`` stays low at a header until the scheduler has read the
       previous layer's last descriptor, and rows keep their own layer's W
       and H.
     - Bench run ``overlap``.
   * - The slot issue rule counted only results in flight, not the new
       slot's, so a long output stall at W = 128 put 144 beats into the
       128-beat buffer.
     - high
     - Work is issued a word at a time, and only when the staging buffer has
       a free place for that word and for every word in flight.
     - Bench run ``backpressure`` with a 700-cycle stall at W = 128.
   * - The reset synchronizer asserted asynchronously while its output was
       used as a synchronous reset, so a reset edge inside the setup window
       could split the stream handshake flops.
     - medium
     - Each reset passes two plain flops in each domain for assertion as
       well as release. The minimum reset lengths include these cycles.
     - Bench run ``resets`` at the minimum length and random phases;
       sign-off's crossing check of the reset scheme.
   * - After a core reset in mid-layer, the producer's remaining pixel beats
       could be taken as a header, and one ``tuser`` bit could not mark
       beat types and ranks.
     - medium
     - ``act_tuser`` carries a beat type and a rank. After a core reset the
       engine discards beats until a header.
     - Bench run ``resets`` (core reset mid-layer, then a new layer).
   * - The top's IR check had no load for the four slices, which draw most
       of the engine's current.
     - medium
     - At the top each slice is loaded with its own level's power on the
       workload, which includes its four line buffers at 1.5 mW each.
     - The top's IR check in a whole sign-off run. With the slices loaded it
       read 2.85% (VDD) and 2.80% (VSS) against 2%, so the case held. The
       top's M7, M8 and M9 straps were made denser, and it now reads 1.78%
       and 1.37% (run ``top-route-5``).

Found while building
--------------------

These cases came out of the layout runs and changed the plan or the
interface specification. Each was worked through the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - failing case
     - severity
     - fix
     - test or run
   * - The slice clock budget of 270 ps to the port and 200 ps inside was
       read at the slice's level, where its constraints drive ``clk`` from
       a BUFx4. Flat, with the top's stronger driver, the same tree reads
       about 165 ps, so slice flops landed about 30 ps ahead of the top's.
     - medium
     - The budget is given flat: 300 ps +/- 5 ps at the slice clock port and
       145 to 185 ps from the port to the slice flops.
     - The flat clock report (``make clock-report``) on the routed top.
   * - Three stream inputs reached registers through deep logic: the
       accepted activation beat was the enable of the beat register's clock
       gate, whose clock comes early; the ready after the last descriptor
       beat depended on the OR of 64 bits of that beat; and the parser's
       state took the same OR. With a buffer at every port, required by
       sign-off, these paths missed setup by 36 to 79 ps after the tree.
     - high
     - The beat register's gate opens on ``act_tready``, a register. The
       stream pauses for one cycle after the last descriptor beat, and in
       that cycle the registered live flag chooses between pixels and the
       next header. The specification lists the pause.
     - Bench runs ``ranking`` (all pruned, one channel) and ``overlap``;
       the top's sign-off slack check.
   * - The result beat and layer-done flags were single registers fed from
       ``res_tready`` in the east column and read in the west column and
       the ring node, so the placer could put them anywhere on that line
       (``layer_done`` landed 300 um from its input).
     - medium
     - Both are registered once beside the result port and once more
       before they leave the gather.
     - The top's sign-off slack check; bench run ``workload``, which reads
       ``LAYERS`` and ``RESULT_BEATS`` after its two layers.
   * - The top's hold repair also padded ends that already met its margin:
       on global routes 66 ends were under the 6 ps margin and it inserted
       4,812 delay cells, so the top's hold cells reached 16.7% of its cell
       area against the 10% limit.
     - medium
     - Hold repair mends only the ends that miss its margin. The routed
       repair keeps 10 ps in hand, because the flat design read the port
       paths up to 8 ps worse than the top alone.
     - The top's cell shares (``make check-shares-dwc_top``), its sign-off
       slack check at FF and flat timing (runs ``top-tree-c`` to
       ``top-tree-h3``, ``release-2``).
   * - Every chain of the top's tree started on the junction's net, some
       fifty buffer inputs. The kit's pin capacitance ranges, read low for
       early and high for late arrivals, put each fabric flop's early and
       late arrival 31 ps apart with no derate, and with the 5% derate the
       fabric flops spanned 423 to 515 ps against 430 to 510 ps.
     - medium
     - Chains with padding to spare sit behind splitter buffers, and each
       tap is trimmed to its aim by buffer size. The fabric taps pad with
       BUFx12, whose input capacitance range is half that of BUFx12f, and
       are landed after routing (next row). The fabric flops read
       434.4 to 506.7 ps derated in run ``release-4``.
     - The flat clock report (``make clock-report``) on the routed top
       (``runs/top_tree.rst``, ``runs/top_clock.rst``).
   * - Taps balanced on the placement estimate landed up to 20 ps apart
       once routed, and corrections measured on one routed run and fed back
       into the tree changed its chains, so the next routing differed and
       detoured parser nets in the channel mouth (runs ``top-tree-d`` and
       ``top-tree-g``). The flow's own extraction also read the clock taps
       1 to 10 ps away from sign-off's.
     - high
     - Routed corrections are dropped. After routing, the routed repair
       stage extracts the top as sign-off does and swaps chain and tap
       buffers to their SLVT cells of the same footprint, one at a time,
       until each tap lands (plan, Clocks). No wire moves, but the swap
       changes implant layers, so the landing is no metal-only change. The
       fabric taps and slice H aim late on the estimate, because a swap only
       brings a tap earlier. A review of the changed plan against the
       requirements found that a gate's taps are moved until the latest
       lands, which leaves the others early (30 taps, up to 24 ps), that the
       SLVT clock cells carry the LVT derate and the landing times SS only,
       that a tap which runs out of swaps is printed but does not stop the
       stage, and that the routed repair after the landing times on the
       flow's own extraction. These stand open (``runs/top_clock.rst``).
     - The flat clock report and flat timing with the sign-off extraction
       (runs ``top-clock-d``, ``release-4``); sign-off's slack, electrical
       and clocks checks; the landing log in ``8_eco.log``.
   * - Neither level held a spare cell, so every logic change after
       release would have needed new cells and new base layers.
     - medium
     - A cluster of 13 gates and flops with a tie cell on a grid at each
       level, placed after global placement, tied low, fixed and
       dont_touch, and counted apart in the cell shares (plan, Spare
       cells).
     - The spare check in CI on the placed slice and in ``make signoff`` on
       both final databases (``runs/spares.rst``, run ``release-5``).
   * - The spare tie cell and its net had one name, which a Verilog module
       can't hold, so sign-off could not read the slice's final netlist.
     - high
     - The tie net is named ``spare_<column>_<row>_tie_lo``.
     - Slice sign-off in runs ``spares-a`` (failed) and ``spares-b``
       (passed).
   * - The views read-back took the model's nominal clock insertion times
       the derate against a routed figure that leaves the slices' own trees
       underated, so it missed at SS by 5% of a slice's 92 ps tree.
     - medium
     - Insertion is compared nominal on both sides, with a 0.5 ps bar.
     - ``make views-check-dwc_top`` (run ``views-b``, ``release-5``), and
       its tests with bad views.
   * - The top's hand-off SPEF was the flow's own extraction, which leaves
       out the via resistances, so its models were up to 10.9 ps off the
       parasitics that sign-off reads, and the top shipped no model of the
       shift mode.
     - medium
     - The top is extracted again as sign-off extracts it, and its models
       at SS, TT and FF and the shift models at SS and FF are written from
       that SPEF (doc/integration.rst, Hand-off views).
     - ``make views-check-dwc_top`` in both modes (runs ``views-b``,
       ``release-5``).
   * - The kit's scan flop checks SI on an arc without a condition, so
       holding ``scan_en`` at 0 left every SI check on in the functional
       mode, and the slices' ``scan_in`` read up to 141 ps over budget.
     - low
     - The functional constraints of both levels disable the scan flops'
       SI checks outside the layout flow, which still repairs the shift
       paths with them (doc/integration.rst, Slice budgets).
     - Equivalence with ``scan_en`` held at 0 (CI and sign-off); the slice
       budget table and flat timing (runs ``scanin-a``, ``release-5``).
   * - A layer's last beat that arrives without ``act_tlast`` set no flag,
       so a driver whose producer had lost its framing learned of it only
       from wrong results.
     - medium
     - From release 1.2 such a beat sets ``STATUS.FRAME_ERR`` and still ends
       its layer (interface, Checks and recovery). The change is a patch in
       ``eco/`` and is carried into the routed top of release 1.1 on three
       spare gates, in metal only.
     - Bench runs ``tlast``, ``tlast_next`` and ``tlast_clear`` on the
       patched RTL, each seen to fail on release 1.1 (CI); the change's own
       sign-off and the project's checks on the changed top (runs ``eco-a``,
       ``release-6``).

Release 1.3 respin
------------------

The plan of the respin (plan, Energy) was worked through against release
1.2's state before the levers were built, and the changes that the layout
runs then forced were worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - failing case
     - severity
     - fix
     - test or run
   * - Taking the release 1.2 patch into ``rtl/`` and ``tb/`` breaks every
       step built on applying it: the patch no longer applies to a copy, so
       the ECO bench, cone and sign-off steps and CI fail from the first
       landing, and older commits carry the older bench, whose ``lock``
       item fails.
     - high
     - The patch, the retired or repointed ECO targets and a passing CI land
       as one commit. The ECO stage and its plan and compare scripts stay
       with their tests, and the README says how releases 1.1 and 1.2 are
       rebuilt and that their ``lock`` item now fails there.
     - CI on that commit (``ab98a73``) in a fresh clone with an empty
       environment: 18 passed, 0 failed.
   * - Sign-off allows twelve bench runs and simulates only the design's
       bench on the netlists, so with fifteen runs the new ``FRAME_ERR``
       logic could be left unsimulated on gates.
     - medium
     - The design's bench keeps ``workload`` and the three ``tlast`` runs.
       The second ``resets`` run, a repeat with another seed, and
       ``ranking`` and ``widths`` move to an extra bench of the top, which
       runs on the RTL only.
     - Sign-off's gatesim items of the ``tlast`` runs on the synthesized
       and final netlists.
   * - Average power falls without any design change: a slower run (down
       to the locked 30,400 pixels per 1000 cycles) lowers it about 4.6%,
       and a window, corner or mode key in ``[power]``, or fewer channels
       dealt to slice 0, which is charged four times, lower it more.
     - high
     - The goal is the workload's energy, at most 90% of run ``base-13``'s,
       with a goal of 31,869 pixels per 1000 cycles at both levels. The
       ``[power]`` keys stay as in release 1.2, the deal is no lever, and
       the toggles of each slice are reported.
     - Sign-off goals at both levels; the slice toggle table in
       ``runs/power.rst``.
   * - The levers break held targets: the slice at 53.9% has about 110 um2
       above 53.0%, the top's hold cells stand at 9.5% of 10%, the fabric
       taps lie 3.8 and 5.1 ps inside their derated window, and a flavour
       swap of landed clock cells moves taps.
     - medium
     - Area and hold budgets per level in the plan, clock-tree and landed
       cells keep their flavour, sizing comes last, and the clock report,
       flat hold and the shares are read after each step.
     - The clock report, flat timing and shares of each step's run
       (``runs/power.rst``).
   * - A target set before the breakdown, at a corner where leakage barely
       counts, can be chased on levers that can't reach it: the SRAM
       figures, the fabric flops and the window-fixed tree can't move, and
       TT leakage is about a seventh of SS.
     - medium
     - The breakdown by unit and each lever's estimate at TT come before
       the layout runs, with the untouchable share stated and SS leakage
       shown apart. A miss after three attempts stays listed, and the top's
       verdict is then OPEN on that row alone.
     - ``runs/power.rst`` and the plan's Energy section.
   * - The SRAM clock gate adds a stage ahead of each SRAM. Left where
       placement put it, next to its enable logic, the kit's ICGx2 drove the
       SRAM's 25 fF clock pin with 160 ps of slew, and the slice's SRAM
       clocks came between 8 ps ahead of and 10 ps after its flops instead
       of 60 to 120 ps ahead.
     - high
     - The flow takes each SRAM's own gate off the tree in the SRAM's place,
       moves it beside the SRAM's clock pin and gives it the kit's strongest
       ICG (ICGx8DC), which drives the pin as the pin buffer did.
     - The clock report's SRAM lead (runs ``clock-1`` and later).
   * - Padding the top's chains with BUFx2, a quarter of BUFx12f's energy a
       ps, makes weak stages drive shares of the path, which the placement
       estimate reads slower than the routed wires: taps landed up to 35 ps
       early, where the landing can't move them, the derated skew reached
       104.3 ps, the fabric flops 414.5 ps derated, and the top's hold cells
       10.6% of its cell area.
     - high
     - The chains pad with BUFx12, as the fabric taps do, and the taps below
       a gate and the beat gate keep BUFx12f. The saving falls to about a
       third of the padding's power.
     - The clock report and the shares of runs ``clock-1`` (failed) and
       ``release-8``.
   * - With the SRAM gates the slice's placement moved, and the slice met
       setup by only 0.7 ps at sign-off, which the top's timing model of the
       slice read as a period 7 ps too long. Sized into more SLVT, the slice
       met setup by 43 ps but fell to 52.9% utilization, under the 53% floor.
     - medium
     - The slice's repair keeps setup margin before and after routing, may
       size into SLVT up to seven times a cell's leakage, and repairs hold
       to 14 ps before routing, which also widens the flat hold margin.
     - Runs ``datapath-1`` (failed), ``slice-2`` to ``slice-6``, and the
       slice's sign-off in ``release-8``.
   * - A result beat that took the bypass while an older beat was still
       staged, or while the holding register waited for its SRAM, would leave
       ahead of it.
     - high
     - The bypass is taken only with the staging buffer empty, the holding
       register free and room in the output queue, and it counts as a read
       for the buffer's space and the result cursor.
     - The scoreboard in every run, ``backpressure`` and ``mixed`` in
       particular, and 100% branch coverage of the new choice.
   * - The over-full mouth of the centre channel made the first detailed
       route take up to 140 of its nets 230 um round by the north strip,
       which left the top 40.5 ps short of setup after the routed repair
       (run ``final-1``).
     - high
     - The parser's fence also takes the logic cells whose loads all lie in
       it and the activation port buffers, which leaves 499 cells in the
       mouth at placement. Routing the detoured nets again alone in the
       routed repair stage was tried first and left 1,343 router markers
       (run ``final-2``), because the mouth had no room for them.
     - Runs ``final-3`` and ``release-8``; the mouth's cell counts in the
       spare check.

Release 1.4 grade
-----------------

The plan of the 1.25 GHz grade (plan, Speed grades) was worked through
against release 1.3's state before the layout runs, and the faults that the
runs then found were worked through in the same way. Rows 16 to 20 are the
plan's findings.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - failing case
     - severity
     - fix
     - test or run
   * - 16: A raised energy bar for the grade (2,483.6 nJ) relaxes release
       1.3's signed-off 2,378.34 nJ, although at one layout the energy per
       cycle is fixed and the faster run leaks less.
     - high
     - The bar stays 2,378.34 nJ in both grades, in the common top
       configuration; no lane stage was added, and every fix is charged
       against the 12.97 nJ left.
     - The energy goal of ``dwc_top`` and ``dwc_top_1250mhz``: missed in
       run ``release-9`` (2,415.8 nJ), met in ``release-12`` (2,370.6 and
       2,369.3 nJ).
   * - 17: The throughput goal has no spare cycle, so a register on the
       parser path that sets the layer gap (``live_beat``) takes the
       workload from 16,451 to 16,452 cycles and fails 31,869.
     - high
     - No fix adds a cycle. The gate splits change no register's timing in
       cycles, and the parser and gather paths were fixed by gates, hold
       cells and placement.
     - Sign-off's bench goal at both levels in both grades (``release-9``,
       ``release-12``); the bench's 31,869 in each RTL commit's message.
   * - 18: IR at 800 ps was called unchanged, where the same energy in 11%
       less time is 11% more power (top about 1.90% of 2%).
     - medium
     - The plan gives the estimate, and the 1.25 GHz configurations judge
       IR at the 1.25 GHz SRAM figures; grid work follows any step past
       1.95%.
     - The ``ir`` check of ``dwc_slice_1250mhz`` and ``dwc_top_1250mhz`` in
       ``release-9`` and ``release-12`` (top 1.91%, slice 0.42%).
   * - 19: A slice that just meets 800 ps fails in the top, whose check of
       its model reads about 8 ps worse.
     - high
     - The slice is aimed at +8 ps at its own sign-off. Built to 800 ps it
       reads +38.8 ps there (``trial-1``) and keeps its margin after the
       LVT recovery.
     - Slice sign-off slack at 800 ps and the top's check of the slice's
       model in ``release-9`` and ``release-12`` (slice +26.0 ps).
   * - 20: Outside delays scaled with the period would pass the part and
       miss in the SoC by about 40 ps.
     - high
     - The grade's limits and constraints keep 400, 445 and 440 ps, and
       ``doc/integration.rst`` states them.
     - Port paths of the 1.25 GHz sign-off at SS and FF and flat timing at
       800 ps: missed in ``release-9``, met in ``release-12`` (+8.7 ps at
       the top's sign-off, +7.6 ps flat).
   * - A clock gate that heads a branch across its registers clocks its
       enable about 200 ps early, and the result stream's ready input then
       misses the gate by 67 ps at 800 ps.
     - high
     - A gate for each eighth of the gather's output and holding registers
       and one for each header size field, beside its registers.
     - ``closure-1`` to ``closure-3`` (runs/grade_1250.rst).
   * - With no gate team setting the tree's length, the tree comes out
       shorter and the fabric flops land at 419 ps, under their 430 ps
       window.
     - high
     - The trunk brings the register estimate to 515 ps, 500 ps since
       ``closure-31``, and the landing trims it back.
     - Fabric flops at 434.7 to 505.1 ps in ``closure-3``; the clock report
       of ``release-9`` and of ``release-12`` (433.2 to 506.2 ps).
   * - Built to 800 ps the slice holds 32.5% SLVT, over the 32% cap, and its
       larger netlist sizes a die over the outline's 1%.
     - high
     - SLVT cells with slack go back to LVT on the routed slice, down to
       29% in ``release-9`` and 20.1% in ``release-12``, and the die is the
       outline fixed at RTL freeze.
     - Shares and the die area goal of both slice configurations in
       ``release-9`` and ``release-12``.
   * - With the core clock at 800 ps the bench's minimum core reset is
       20.0 ns in place of 20.4 ns, and a write in flight when the core
       reset is asserted is answered OK, where the interface asks for
       IN_RESET.
     - high
     - The ring node remembers a core reset seen while a frame arrives and
       answers that access as in reset without launching it. The
       ``reset_sweep`` run still fails at 800 ps after a ring reset, on a
       race in the bench: its reset is exactly four ring periods and ends on
       a ring edge. It is listed open for both 1.25 GHz
       configurations.
     - The bench of ``dwc_top_1250mhz`` in ``release-9``: ``resets`` (seeds
       1 and 2) pass at 800 ps, ``reset_sweep`` fails; every run passes at
       888 ps. Run ``ring-1``: the unchanged RTL passes both runs at
       0.87 ns and fails at 0.86 ns. In ``release-13``
       ``reset_sweep`` fails at 800 ps in the RTL and on both netlists,
       and at the top ``resets`` fails on both netlists and in the mutant
       check's RTL, as in ``release-12``.
   * - Useful skew on the taps that capture the stream inputs moves port
       registers away from the mean arrival that the port budgets count
       from, and widens the core skew.
     - high
     - Aimed 40 ps late, the taps broke sign-off's port-register bound
       (50.6 ps against 5% of the period) and the 100 ps derated skew
       (119.8 ps, ``release-10``). The flow aims them 25 ps late, and the
       tap of the parser's frame checks, whose leaves lie 27 ps apart,
       15 ps (plan, Useful skew at 800 ps).
     - ``closure-21``: sign-off's clocks item passes in both grades,
       derated skew 95.9 ps, 800 ps setup +11.7 ps at the top's sign-off
       and +5.8 ps flat, on a stale placement; the clean build
       ``release-11`` missed 800 ps by 29.5 ps and the derated skew
       (107.4 ps); with the handshake pins in the middle of their windows
       the clean build ``release-12`` meets both (+8.7 ps, 92.7 ps).
   * - Each of the gather's sixteen split gates has a chain padded to the
       slowest tap, about 1.7 mW at 888 ps.
     - medium
     - Gates of one kind within 40 um sharing a tap took the gate chains
       from 3.15 to 2.08 mW, but with the trunk mended that tree read
       800 ps setup at -6.6 ps on the flow's parasitics against +10.5 ps
       and its hold cells at 9.3%, so gates keep a tap each. Open as an
       energy lever.
     - Power check of ``closure-10``; flow timing of ``closure-17``
       against ``closure-16``.
   * - The trunk added buffers in whole steps of 16 ps, rounded to the
       nearest: a sampled mean of 503.0 or 505.3 ps against a target of
       515 ps took a fourth buffer and made the whole tree 12.5 ps later,
       past what the landing can take back.
     - high
     - A buffer goes in only where the registers stay at or under the
       target. The slice ports of ``release-10`` (311.5 to 315.3 ps), its
       top SRAM lead and part of its derated skew came from this, not from
       the shared gate taps.
     - ``closure-15`` (rounded: four buffers, slice ports 10.2 ps late
       after the landing) against ``closure-16`` (three buffers, junction
       116.4 ps, slice ports 301.9 to 302.7 ps).
   * - The layout tool's timer reads the clock of the parser's capture
       taps 15.6 ps earlier at FF than sign-off does on the same layout,
       so the routed repair left ``act_tdata[21]`` to ``u_parser.any_live``
       at +12.0 ps and sign-off read -1.6 ps.
     - high
     - After its repair the routed top is read as sign-off reads it, in
       OpenROAD with the kit's via resistances and FF alone, and each hold
       end under 4 ps gets delay cells before the first pin of its path
       with the setup for them.
     - The reading reproduces sign-off's -1.56 ps on ``closure-14``;
       ``closure-18`` had two ends mended; hold at the top's sign-off
       +7.4 ps in ``closure-21``.
   * - The taps below a skewed clock gate landed at the plain aim and gave
       back 17 to 21 ps of the beat gate's 25.
     - medium
     - They land as late as their gate.
     - Landing log of ``closure-19`` against ``closure-16``.
   * - The repair on global routes chased setup that the routed extraction
       does not show (-84.1 ps against -0.8 ps) with 1,985 buffers, 1.5 mW
       of the top's power at 888 ps.
     - medium
     - That repair mends only misses over 30 ps; the routed repair does the
       rest.
     - ``closure-21`` against ``closure-20``: 1,798 rebuffers in place of
       3,364, the top's own power 38.553 to 37.849 mW, 800 ps setup +11.7
       against +9.0 ps.
   * - The placement stages time with the slice's Liberty views, but their
       stamps named only the floorplan's database, so a change of the
       slice's views reran the floorplan, found it unchanged and kept the
       old placement.
     - high
     - Stages 3 to 5 name the slice's views in their stamps.
     - ``closure-16`` to ``closure-24`` kept ``release-9``'s top placement
       while the clean build of ``release-11`` placed anew (``5_place``
       databases differ) and missed 800 ps by 29.5 ps where ``closure-21``
       met it by 11.7 ps.
   * - With the trunk's buffers allowed only at or under the target, a
       placement whose registers sat 15.6 ps under it got no trunk buffer
       and an early tree, which the landing cannot slow.
     - high
     - A buffer goes in while the registers are more than 0.8 of a step
       under the target.
     - ``release-11`` (junction 101.1 ps, no buffer) against ``closure-25``
       (two buffers, 503.2 ps, slice ports landed).
   * - The stream handshakes stood at the south end of their pin windows,
       75 um from the parser's registers on the west and 70 um from the
       middle of the result stage on the east, so the same-cycle cones of
       ``act_tvalid`` and ``act_tuser`` took 90 to 130 ps of wire and
       buffers and ``res_tready`` dragged the gather's popped flags to the
       die's south-west corner.
     - high
     - The handshakes and the data bits that the parser decodes in the
       cycle stand in the middle of each window; the two popped flags sit
       in a small fence beside the staging SRAM that faces ``res_tready``.
     - ``closure-25`` (-25.2 ps at the parser's inputs on the flow's
       reading) against ``closure-28`` (800 ps met at the top's sign-off,
       +4.1 ps) and ``closure-35`` (+8.7 ps; ``closure-36``, without the
       fence, -7.0 ps at ``popped_last``).
   * - Each of the 68 chains from the junction carried its own three or
       four padding buffers, and with the trunk aimed for a tree without
       trunk buffers the routed taps came out 19 to 28 ps late, which the
       landing took back by swapping 442 to 611 chain buffers to SLVT: the
       top's own power 38.054 mW at 888 ps, 1.2% over the energy bar.
     - high
     - The padding that every chain has moves into the trunk and the
       chains are balanced again; the trunk aims at 500 ps, the slice H at
       300 ps and the fabric taps 10 ps late on the estimate.
     - ``closure-28`` (827 chain buffers, 437 SLVT, 2,407.9 nJ) against
       ``closure-35`` (638, 136 SLVT, 35.670 mW, 2,370.6 nJ; clock report
       22 of 22).
   * - The flow's final timing line reads the port paths against a
       reference register chosen before that stage extracts its wires.
     - low
     - Open: only sign-off's figures are used for port paths; the stage
       is not changed in this release.
     - ``closure-35``: -20.0 ps on that line, +2.5 ps at the stage before,
       +8.7 ps at sign-off.
