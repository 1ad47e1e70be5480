Design review
=============

The plan was reviewed twice against the requirements by readers who worked concrete cases through it. Each row
gives the failing case, its severity, the fix taken into the specification, and the bench run or flow check
that covers it. Bench runs are named by their plusargs in ``designs/fsu_top.json``. A check marked not run
yet belongs to a later stage of the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Rays marched one at a time give a window about 20 samples, but a swap needs 1,536 fill beats, so throughput falls to a few percent of peak.
     - The sustained workload is brick-ordered packets of 128 rays, about 2,600 samples a brick. A swap's 1,536 beats take at least 1,536 cycles and a brick of N samples at least 4N/LANES, so at the peak rate the fill keeps pace only with bricks of at least 1,536 samples at LANES = 4 (768 at 2).
     - ``test=workload``: ``FIGURE throughput_pct`` with fills and swaps in the run (86.4)
   * - R2
     - serious
     - One cycle of ``feat_ready`` low puts one result in the output SRAM, and the results still in flight are then lost or overtake it.
     - Every arrival is written to the SRAM while it holds entries, a read is in flight or the output is held. Reads take cycles without an arrival, and issue stops while the SRAM holds entries.
     - ``test=backpressure``: single-cycle, long and random drops, with order, tags and no loss checked
   * - R3
     - serious
     - After one window stall with an always-valid source, the sample queue overwrites a sample or settles at half rate and never fills.
     - Samples are written behind any SRAM entry or read in flight, reads have priority, and a skid absorbs the registered ``smp_ready``.
     - ``test=backpressure``: stalled sink with an always-valid source, the queue takes its backlog, and the rate recovers
   * - R4
     - serious
     - A gather at column 31, row 15 or line texel 255 addresses a word that does not exist and wraps.
     - The first texel is limited to column 30, row 14 and line texel 254. Beyond that it is clamped with the fraction at 255 and counted.
     - ``test=cases`` with the edges case, against the model and its clamp count
   * - R5
     - serious
     - Three 42 um banks in a column do not fit a 120 um slice.
     - The slice outline is sized from its content (now 166.5 x 161.7 um).
     - ``scripts/check_floorplan.py``: macros inside the core, orientation, aspect
   * - R6
     - serious
     - In MBIST every SRAM runs at full rate and the top grid was estimated above its share.
     - Drop shares of 1.8% at the top and 0.6% in a slice, held in both loads.
     - ``signoff`` ir at both levels with the workload and with MBIST (not run yet)
   * - R7
     - serious
     - With toggle synchronizers for the MBIST start, a reset of one side alone starts MBIST in mission mode.
     - Start is a level request with a four-phase acknowledge, taken on a rising synchronized request while idle. The core side's edge reference follows its synchronizer in reset.
     - ``test=resets`` and ``test=reset_mbist``: each reset alone after and during a run, no run starts and the ports stay ready
   * - R8
     - serious
     - A core reset or a new start clears the results before the reader's done falls, so a failed memory can read as passed.
     - Results reach each reader as a snapshot by a four-phase transfer, and the copy changes only when a transfer completes.
     - ``test=reset_mbist``: core reset and a second start in each cycle of a result transfer
   * - R9
     - serious
     - Kept words matched by address only: a line fill, or two swaps with no sample between, leave stale texels in use.
     - Swaps and MBIST start invalidate kept words, and a line write updates every copy of its word.
     - ``test=cases`` with the swaps and linefill cases
   * - R10
     - minor
     - The latency table left out the macro's own edge.
     - The table now has 23 cycles at LANES = 2, with 3 spare.
     - ``FIGURE latency_cycles`` against 26 (23)
   * - R11
     - minor
     - M7 is vertical, so west-to-east wires cannot cross the keep-out on it.
     - Broadcast and return wires use the lanes above and below the keep-out on M4 and M6.
     - Routed top: congestion map and no wire below M7 in the keep-out (not routed yet)
   * - R12
     - minor
     - About 165 south pins do not fit the channel's mouth on one layer.
     - Clock, reset, TAP and scan enable pins on M5 at the channel's mouth; register port and scan pins on M5 and M7 below the east strip (on M7 along the south slices' edge they failed global routing, ``runs/closure.rst``).
     - ``scripts/check_floorplan.py``: pin sides and layers
   * - R13
     - minor
     - ``reg_clk`` flops in the top chains would need ``reg_clk`` pulsed in shift.
     - A wrapped clock mux gives the ``reg_clk`` domain ``clk`` in scan mode.
     - Scan shift simulation through all 40 chains and ``shift`` timing (not run yet)
   * - R14
     - minor
     - The TAP lacks SAMPLE, PRELOAD, EXTEST and a boundary register.
     - The deviation is stated in the test document, section Deviations from IEEE 1149.1.
     - ``test=tap``: reset by TMS and TRST, IR capture, BYPASS, IDCODE
   * - R15
     - minor
     - The slice's sample input carried the unused tag.
     - The slice takes ``smp_data[47:0]``.
     - ``signoff`` structure: no unread input (not run yet)
   * - R16
     - minor
     - The 50 um spine could be read as a channel wider than 12 um.
     - The spine is a placement region, and the channels are the gaps between slices.
     - ``scripts/check_floorplan.py``: gaps between slices (10.0 um)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - After a passing run, a second start leaves done at 1 from the first run until the second's results arrive, so a tester reads the old passes. An aborted run leaves the old done valid.
     - A reader clears its own done when it issues a start, sets it only from a transfer that arrives once it has seen the acknowledge of its own start, and every snapshot carries a run number. An aborted run never sets done.
     - ``test=mbist`` (done reads 0 after a second start until its results arrive), ``test=reset_mbist`` (core reset in each cycle of a run's transfer) and ``scripts/repair_bench.sh`` run ``slow_reader`` (each reader's clock stopped or slow)
   * - S2
     - serious
     - A line fill that meets a read of the same word in flight leaves the old word in the kept register, and later samples reuse it.
     - A line write updates every copy of its word from the read data register to the kept registers, including a same-edge read.
     - ``test=cases`` with the linefill case (fills of words in use, samples after each fill checked exactly), and ``test=scene``, which sweeps the odd fill beat of a line word from 3 cycles before to 10 cycles after a burst that reads it, so that the write meets a read on the same edge
   * - S3
     - serious
     - With one SRAM entry and an always-valid source, the sample queue needs a write and a read for every sample and locks at half rate, below the 60% target.
     - A sample is written to the SRAM only when the skid is full and the SRAM is not empty with its last read in flight. Arrivals during the last read wait in the skid and return to the bypass.
     - ``test=workload`` (86.4% of peak with the queue in use) and ``test=backpressure`` (rate after a long stall)

Review of the clock-gating change
---------------------------------

The clock gates of release 1.1 were reviewed against the requirements and the plan for faults that they
bring into operation, resets, mode changes and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - MBIST control gated from start to done cannot answer the result handshakes, which take 21 to 64 ``clk`` cycles after done, so no reader's copy updates and the TAP never reports done. A core reset in mid-run with the start held leaves an unclocked edge reference at 1, so the next start is missed.
     - Only the engines and the collars' compare pipelines are gated, from the start pulse to one cycle after done. Start acknowledge, edge references, snapshots and handshake flip-flops stay on ``clk``.
     - ``test=mbist``, ``test=tap`` and ``test=reset_mbist`` on the gated RTL; ``scripts/gating_bench.sh`` run ``reset_held_start`` (core reset in mid-run with a start held from the register port, the TAP and both, then a new start); gate-level MBIST from the TAP and the register port on the gated netlists (``scripts/gl_mbist.sh``, not run yet)
   * - G2
     - serious
     - Kept plane words gated on a grant or a write-through are not cleared by a swap or an MBIST start, so swaps A, B, A with no sample between return brick 1's texels.
     - A group's enable is the OR of every condition that changes any of its flip-flops. Kept words are invalidated through the window's previous-sample valid bit, which stays on ``clk``, so no kept-word group needs a clear term. Valid bits and counters stay out of data groups.
     - ``test=cases`` (swaps case), ``test=scene``, ``test=reset_mbist`` and ``test=resets`` on the gated RTL; ``scripts/gating_bench.sh`` runs ``mbist_kept`` (an MBIST run between two reads of the same words), ``reset_kept`` (kept words and the held even beat after a reset) and ``mbist_fail_clear`` (fail bits clear at each start)
   * - G3
     - serious
     - Arbiter state that loads under a grant has the grant itself as its enable, far more than two levels of logic, and the gate's earlier clock costs 55 to 80 ps on the slice's critical path. A registered enable would let an entry be granted twice.
     - The arbiter's request registers and grant token stay on ``clk`` with their enable multiplexers.
     - ``test=workload`` and ``test=backpressure`` on the gated RTL; ``scripts/gating_bench.sh`` run ``grant_stress`` (a full window of two-word samples under plane fills and back-pressure, two seeds); placed and routed slack at SS in func (not run yet)
   * - G4
     - minor
     - The removed enable multiplexers put the slice's synthesized utilization near 50 to 51% in the 53% outline.
     - The outline is the chip's and stays in this release. Synthesized and routed utilization are both reported, and the outline is re-derived at 53% in the area-recovery release that follows.
     - ``scripts/check_floorplan.py`` on the gated slice at synthesis and after routing (not run yet)
   * - G5
     - minor
     - With ``scan_en`` as the gates' test enable and held at 1 in shift, a timer that passes no edge through a gate held open leaves every gated register unclocked, and shift hold at FF unchecked.
     - No timing session in shift holds ``scan_en``: the flow's shift views, the top ECO's shift session and flat timing leave it free, and the last two stop if any register clock pin gets no rising edge.
     - ``signoff`` timing in shift at both levels; ``flow/scripts/top_eco_shift.tcl`` and ``scripts/flat_sta.sh`` in shift (not run yet)
