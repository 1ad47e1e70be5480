Eighth pass: clock gating (release 1.1, in progress)
====================================================

Release 1.0 has no clock gate. This pass records its power by part and by unit, adds clock gates to the RTL
of both levels, tests them, and takes the gated slice through the clock tree and routing. Figures name their
run. Slack is at SS in ps.

Runs
----

.. table::

   ========  ==========================================================================  ==================================
   run       what                                                                        reached
   ========  ==========================================================================  ==================================
   r10       release 1.0 (427b16b) rebuilt from an empty ``build/`` in a clone of its    slice to GDS, ECO and sign-off;
             own, to measure the baseline on this machine                                top to GDS, ECO and power
   g2        gated slice, first tree (gates on the tree builder's macro tree)            clock tree
   g3        g2 with the gates balanced after the tree                                   clock tree
   g4        g3 with the gates balanced before the memories' clock move                  detailed route (no ECO)
   ========  ==========================================================================  ==================================

Baseline
--------

r10 rebuilt release 1.0 at commit 427b16b with the committed flow. ``signoff run signoff/fsu_slice.toml`` on it
gave the release's figures, and ``scripts/power_breakdown.py`` splits its ``power/instances.tsv`` by part
(the tree is every ``clkbuf``, ``clkload``, ``delaybuf`` and ECO clock buffer; the hold buffers are the
repair's and the ECO's):

.. table:: Slice power at SS on the sustained workload, release 1.0 (r10)

   ================================  =====  ======
   part                              cells  mW
   ================================  =====  ======
   memories (specification's         9      25.5 +
   estimates, and the macros' pins)          1.20
   clock tree                        990    10.07
   flip-flops and latches            8,238  10.71
   hold buffers                      4,929  0.46
   other logic                       --     11.75
   whole slice                       --     59.7
   ================================  =====  ======

By unit, flip-flops and logic only: gather 5.99, lerp planes 5.07, combine 4.41, window 2.71, lerp lines 1.61,
arbiter 0.94, the slice's own port registers 0.65, memory wrappers 0.12 each, MBIST engine 0.03 mW.

.. table:: Top power at SS on the sustained workload, release 1.0 (r10, the top's own cells)

   ================================  =====  ======
   part                              cells  mW
   ================================  =====  ======
   four slices (their own runs)      4      238.8
   memories (specification's         3      13.0 +
   estimates, and the macros' pins)          0.39
   clock tree                        635    7.63
   flip-flops and latches            3,972  4.60
   hold buffers                      6,130  0.77
   other logic                       --     1.95
   whole top                         --     267.1
   ================================  =====  ======

By unit, the top's own flip-flops and logic: return 1.59, fill distribution 1.53, output queue 1.49, sample
queue 1.01, the top's port registers 0.41, issue 0.21, MBIST control 0.20, register port 0.07, MBIST engine
0.03, TAP 0.01 mW. These come from the power check of r10's top sign-off run; the run's other checks had not
finished when this record was written.

The workload run lasts 23,634 ``clk`` cycles, of which the bench's sample phase is 19,246; power is taken over
the whole run, since the configurations set no window.

Gated RTL
---------

The groups, their enables and the registers left on ``clk`` are in the specification (section Clock gating).
Duty was measured on the bench run ``test=workload`` with counters in a scratch copy of the RTL, not committed.
The lerp and combine stages are open in 86.2% of the sample phase but 70.3% of the whole run, so under the 80%
rule they are gated: power is judged over the whole run. Counted on the synthesized netlists, a slice has 176
gates over 7,604 of its 8,263 flip-flops, and the top 59 gates over 1,912 flip-flops.

Two changes followed from synthesis. Register arrays whose words have gates of their own (window entries,
gather stage copies, kept words and read data, the arbiter's fill queue, the return's tag queue, the sample
queue's skid) are inferred by the synthesis frontend as memories with one write clock per word, which the memory
mapper refuses ("write clock 1 is incompatible with other clocks"), so those arrays are packed vectors. The
combine's product registers are read back with ``$signed`` since a packed array's element is unsigned. The
line banks' kept-word-0 enable came out three levels deep in the netlist (the plan allows two), so it is formed a
cycle early from stage 2 and registered; ``scripts/check_gates.py`` then reads every enable at 0 to 2 levels.

.. table:: Function checks on the gated RTL

   ==============================================  ==========================================================
   check                                           result
   ==============================================  ==========================================================
   locked bench, top (lock, design, bench)         17 of 17 runs; throughput 86.4%, latency 23, MBIST 10,330
                                                   cycles, unchanged
   locked bench, slice                             15 of 15 runs
   coverage, top                                   lines 1,076 of 1,076, branches 463 of 463
   mutants, top                                    28 of 30 (bar 26), control 19 of 20 (bar 14)
   gating bench (``scripts/gating_bench.sh``)      8 of 8 runs
   four-state reset check                          passes (``make ci`` on commit 1088361)
   ==============================================  ==========================================================

The top's surviving mutants are a rounding bit of the plane lerp that never carries into the result, the
engine's ``mbist_write`` idle value forced (the next value is already 1 whenever the engine is idle), and the
engine's done raised at the last operation instead of after the drain. The last one is answered by the gating
bench's run ``mbist_last_read``: a bit of a slice memory's word flipped after the word's last March write, so
that only the run's last reads see it. On a scratch copy of the RTL with that mutation the run fails
("register fail bits 0000000000, expected 0000000001"); on the real RTL it passes. The locked bench cannot take
the run, so the mutant still survives sign-off's count. The slice's own mutant run was made on the RTL before
the lerp and combine gates (28 of 30, 17 of 20) and has not been repeated.

The gating bench covers what the locked bench leaves out of findings G1 to G3 (doc/design_review.rst). It was
seen to fail on three broken copies of the RTL: a kept-word valid bit gated without its reset term
(``reset_kept``, 21 errors), kept words not invalidated by an MBIST start (``mbist_kept``, density 0x36b4
where 0x0a8c is expected) and the MBIST start's edge references gated from start to done
(``reset_held_start``, 16 errors).

Clock tree through the gates
----------------------------

The tree builder puts every gate's clock pin on its macro tree and the 661 ungated flip-flops on the register
tree, builds a subtree of two buffer levels under each gate, and balances the two trees with delay buffers
(g2's log):

::

   [INFO CTS-0011]  Clock net "clk" for macros has 176 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 661 sinks.
   [INFO CTS-0101]  Average sink wire length 196.02 um
   [INFO CTS-0036]  inserted 20 delay buffers

In g2 the flip-flops behind one gate arrive within 8 ps of each other (2 ps on average), but the macro tree
reaches the gates between 161 and 239 ps, so the groups' mean arrivals spread from 258 to 339 ps at SS. The
worst setup path after repair, -54.4 ps in the combine, has 90 ps of skew: it launches from a product register at
313.9 ps and captures at a sum register at 223.5 ps. ``-balance_levels`` changed nothing, and a macro
clustering of 8 sinks within 20 um narrowed the register arrivals only from 263.8-314.2 to 272.6-310.2 ps (5th
to 95th percentile).

``flow/scripts/cts_post.tcl`` now balances the gates after the tree. A gate whose flops' mean arrival is more
than 10 ps late against the ungated flip-flops' mean takes its clock from the net one or more buffers up its own
branch, the first whose estimated arrival is not too late, and an early gate gets BUFx2 delay buffers (about
16 ps each) in front of its clock pin. Moving a gate onto another branch's leaf was tried first and dropped: the
longer leaf wires made that branch's own flip-flops late. On g2's database the groups then fall mostly within
-10 to +20 ps of the mean, with a few outliers up to +74 ps.

.. table:: The gated slice after the tree (repair at a 10 ps hold margin)

   ==========  =====================================  ===========  ===========  ==============
   run         clock work after the tree              worst setup  hold cells   register clock
   ==========  =====================================  ===========  ===========  ==============
   r10         release 1.0 (no gates)                 -10.9        4,490        --
   g2          memories moved, gates as built         -54.4        3,772        207 to 340 ps
   g3          memories moved, then gates balanced    -28.0        3,667        --
   g4          gates balanced, then memories moved    -34.9        4,057        270 to 361 ps
   ==========  =====================================  ===========  ===========  ==============

Hold cells are counted in each database by name at the tree stage (r10's log reports 2,751 inserted, its
database holds 4,490 cells named ``hold``; release 1.0 ends with 4,929 after routing and its ECO).

Hold cells
----------

Traced from r10's paths at FF after the tree, most of release 1.0's hold cells sit in front of the memories,
not on scan hops. A memory input needs 50 ps of hold at every corner, and with the memory clocked on a leaf like
the registers that drive it, each input took about five buffers (median path: clock-to-Q 29.9 ps, five buffers,
required 220.6 ps, slack 17.5 ps). A scan hop between two leaves had about 25 ps of skew against 31 ps of
clock-to-QN. Classified by what each chain of hold cells drives:

.. table:: Hold cells by load, at the tree stage

   ====================================================  =====  =====
   load (first load kind found behind the chain)         r10    g4
   ====================================================  =====  =====
   memory pins, directly or through a wrapper inverter   3,205  2,160
   scan inputs                                           693    270
   flip-flop D pins (memory read data, port inputs)      189    588
   other logic                                           403    1,039
   all                                                   4,490  4,057
   ====================================================  =====  =====

Two fixes act at these causes. The chains are reordered by clock leaf after the tree
(``flow/scripts/scan_leaf_order.tcl``): hops that change leaf fell from 3,778 to 905 of 8,249, and the hold cells
on scan inputs fell from 693 to 270. Each memory's clock pin moves to the tree net within 40 um
whose estimated arrival is nearest 60 ps ahead of the earliest register that launches into it. In g4 that
estimate missed: ``u_bank_t0_even`` is clocked at 311.3 ps against its wrapper registers' mean of 295.8 ps, so
no net within reach was early enough, and memory inputs still take 2,160 cells. Moving a memory's clock earlier
also moves its read data earlier, which shows as the larger count on flip-flop D pins (the gather's read
registers). The aim of at most half of release 1.0's 4,929 is not met at the tree stage.

Global route of g4
------------------

g4 routed globally with no overflow (M2 32%, M3 33%, M4 17% of resources). Repair at global route left
setup at -34.4 ps on 17 endpoints, all in the combine (``u_combine/g_lane[1].high_q[71]``), and added 653
hold buffers at the 10 ps margin, so about 4,710 hold cells stand at global route against release 1.0's 4,729
at the same stage (its 4,490 after the tree and 239 at global route). The combine's miss comes from skew under
the constraints' derates: the path launches from a lerp output register behind its gate at 301.2 ps (late) and
captures at a product register behind another gate at 242.3 ps (early), and the two clock paths share only the
root buffer, so the common-path credit is 7.6 ps. Each gate adds its own stage and a subtree of two buffer levels
to a path that release 1.0's tree shared.

Detailed routing of g4 ended with no violation (``DRT-0199 Number of violations = 0``) after 1 h 46 min on 6
threads, on a machine shared with other runs.

Power of the routed gated slice
-------------------------------

``signoff run signoff/fsu_slice.toml --only power`` on g4's routed database (its ``5_route.odb``, before the
final report, the fill and the ECO; ``-D results`` pointing at it) gave 51.182 mW at SS on the workload, with
``clock_power_mw`` 7.736 and ``sequential_power_mw`` 5.769, and ``scripts/check_targets.py power`` passes the
slice's two targets on it:

::

   PASS  power/fsu_slice: 51.2 mW at SS on the workload, target at most 54 mW
   PASS  power/clock_and_flops: clock 7.74 + flip-flops 5.77 = 13.51 mW, at most 15.58 mW (25% below release 1.0's 20.78)

.. table:: Slice power by part, release 1.0 (r10) and the gated slice (g4, routed, no ECO)

   =================================  ===============  ===============
   part                               r10 cells, mW    g4 cells, mW
   =================================  ===============  ===============
   clock tree                         990, 10.07       1,835, 7.54
   clock gates                        --               176, 0.20
   flip-flops and latches             8,238, 10.71     8,265, 5.77
   hold buffers                       4,929, 0.46      4,710, 0.33
   other logic                        11.75            10.65
   memories (estimates and pins)      26.70            26.70
   whole slice                        59.70            51.18
   =================================  ===============  ===============

By unit (flip-flops and logic, mW, r10 then g4): gather 5.99 and 3.52, lerp planes 5.07 and 4.78, combine 4.41
and 4.41, window 2.71 and 0.84, lerp lines 1.61 and 1.50, arbiter 0.94 and 0.55, port registers 0.65 and 0.55.
The flip-flops' power fell by 46% and the tree's by 25%. The tree has nearly twice the cells, since every gate
has a subtree of two buffer levels and 94 gates have delay buffers in front, so shallower subtrees are where
most of the remaining saving lies. This figure is not sign-off: g4 misses setup, has no ECO, and its
database is the routed one before the final stage.

Open
----

* Power of the gated top: not measured (the top is not laid out). The slice's figure above is from a
  database without its ECO.
* Hold cells: the aim of at most half of release 1.0's 4,929 is not met (about 4,710 at global route). The
  memory clock move reached too few early nets within 40 um; the hold cells on scan inputs fell by 61%.
* Setup: -34.4 ps at global route in the combine, from gate-to-gate skew under the derates. Shallower subtrees
  under the gates (a gate driving its flip-flops through one buffer level, or directly at a larger drive) and
  a gate balance read at the early and late arrival both are the next steps.
* ``scripts/check_gates.py`` on g4 after the tree: 5 gates of the gather's stage copies lie 11.2 to 12.7 um from
  their flip-flops' centroid, over its 10 um bar; the other checks pass.
* The top: gated RTL synthesized (59 gates), not laid out.
* Not run on the gated design: the slice's mutants on the final RTL, gate simulation, equivalence, scan shift,
  gate-level MBIST, flat timing, sign-off.
