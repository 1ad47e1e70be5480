Bench: memory faults, same-cycle register events and the final rounding
=========================================================================

The memory models offered one fault, bit 0 of word 5 read as 0 (``+mbist_fault=TEXT``). That fault is seen
by the reads of every march element in some background, so a mutant that weakens one element's compare,
or the address order of one element, leaves the fail bits as they were. Two other behaviours had no test
at all: an ``ERR_STATUS`` or ``CLAMP_COUNT`` event in the cycle of a clearing write, and the feature
rounding with the byte above its rounding point swept through every value.

Memory fault kinds
------------------

The three models (``models/fakeram_256x64.v``, ``fakeram_256x128.v``, ``fakeregfile_128x64.v``) now take
further faults, each by its own plusarg that names instances by part of their path, as
``+mbist_fault`` does. ``+mbist_fault`` keeps its meaning.

.. table:: Fault kinds, all in word 5

   ========================  =================================================  ====================
   plusarg                   fault                                              read elements
   ========================  =================================================  ====================
   ``mbist_fault``           bit 0 reads as 0                                   every element
   ``mbist_sa1``             bit 7 reads as 1                                   M1, M3, M5
   ``mbist_rise``            bit 7 cannot change from 0 to 1                    M2, M4
   ``mbist_fall``            bit 7 cannot change from 1 to 0                    M1, M3, M5
   ``mbist_cf_w1s1_low``     a write of 1 to word 4 sets word 5 to 1            M1
   ``mbist_cf_w0s0_low``     a write of 0 to word 4 sets word 5 to 0            M2
   ``mbist_cf_w1s0_low``     a write of 1 to word 4 sets word 5 to 0            M4
   ``mbist_cf_w0s1_low``     a write of 0 to word 4 sets word 5 to 1            M5
   ``mbist_cf_w0s0_high``    a write of 0 to word 6 sets word 5 to 0            M4
   ``mbist_cf_w0s1_high``    a write of 0 to word 6 sets word 5 to 1            M1, M3
   ``mbist_cf_w1s0_high``    a write of 1 to word 6 sets word 5 to 0            M2
   ``mbist_cf_w1s1_high``    a write of 1 to word 6 sets word 5 to 1            M3
   ========================  =================================================  ====================

Bit 7 of every byte is 0 in all four backgrounds (``0x00``, ``0x55``, ``0x33``, ``0x0F``), so a fault there
behaves alike in every background. The last column is the march elements whose reads see the fault,
worked out by hand for March C- and checked by a short script that runs the six elements and four
backgrounds over a 16-word memory (the script is not kept in the repository). The fall fault leaves the
bit at 1 from M4 on, so M1 of the next background sees it too. A coupling fault acts on bit 7 of both
words. The same script tried every coupling between any bit of word 4 or 6 and any bit of word 5,
triggered by a write or by a transition, and found none that only M5 of the last background sees.

The bench reads the same plusargs (``set_expected_fail`` in ``tb/fsu_tb.sv``), expects exactly the named
memories to fail, and fails a run in which a fault plusarg names no memory. Two runs of the twelve carry
the new faults, because the sign-off allows no more runs and each run's name must stay a short file name:

* ``test=tap`` with ``sa1`` on the term 0 even banks, ``rise`` on the term 2 odd banks, ``fall`` on the
  term 0 lines, the three high couplings on the slices' spare memories, and ``w1s1_low``, ``w1s1_high``
  and ``w0s1_low`` on the sample queue and the two output queue halves (M1, M3 and M5 of the top's
  engine).
* ``test=mbist_fault`` with ``+mbist_fault=_t1`` as before and the five couplings that only M1 to M5 see,
  one on each of the slices' other banks and term 0 lines, with its reset and restart sweeps unchanged.

Each slice engine therefore has, in one run, a memory that only M1 sees, one that only M2 sees, and so on
to M5. The top's engine has such memories for M1, M3 and M5 only, because it drives three memories.

Same-cycle register events
--------------------------

``rtl/fsu_regs.sv`` clears ``ERR_STATUS`` as ``(err_status & ~wdata) | events``, so an event in the cycle of
the write is kept, while a ``CLAMP_COUNT`` write loads 0 ahead of the increment, so a clamped sample in
that cycle is lost. The interface document said that the event wins in both registers. It now gives each
outcome under Where requests meet, from the RTL.

The scene run (``test=scene``) ends with a sweep that starts every access from a ``reg_clk`` edge at one
phase of ``clk`` (within 20 ps, and with that edge and the next seven at least 5% of a period away from
a ``clk`` edge), so that each access acts in the same ``clk`` cycle. One clamped sample, or one reserved
fill beat, is accepted a chosen number of cycles after that edge. Reads of ``CLAMP_COUNT`` (or of
``ERR_STATUS`` for the fill beat) at offsets 2, 6, 10 and so on, then at each offset around the first miss,
find the acting cycle as the first offset whose event the read does not see. The clears are then made at
2 cycles before to 2 cycles after it:

.. code-block:: text

   same cycle: a read misses a clamp event from 30 cycles after the register edge
   same cycle: clamp event at -2 to +2 cycles from the acting cycle, ERR_STATUS bit after its clear 00111, CLAMP_COUNT after its write 00011
   same cycle: a read misses a FILL_CMD event from 32 cycles after the register edge
   same cycle: FILL_CMD event at -2 to +2 cycles from the acting cycle, ERR_STATUS bit after its clear 00111

The third character of each string is the event in the acting cycle: ``ERR_STATUS`` keeps it and
``CLAMP_COUNT`` does not.

Final rounding
--------------

``model/gen_cases.py`` writes a new case, ``tests/cases/rounding``, played in the run
``test=cases +cases=edges,swaps,linefill,rounding``. Its scene is built so that, with the x and y fractions
at 0, a component's sum is S = 65536 n + 256 f g, with f the z fraction and g odd. The 256 values of f
then give S[15:8] every value once with S[7:0] = 0, at three places, so each of the 16 components meets
every byte and the exact tie 0x8000 three times (48 ties). Components 0 to 3 stay positive, so the density
is not clamped. 500 samples at any fraction follow. The generator stops if a component misses a byte, and
the model now keeps each sample's sums (``FieldSampler.sums``) for that count. The other case files are
unchanged (``python3 model/gen_cases.py && git diff --exit-code -- tests/cases`` is clean).

Checks seen to fail
-------------------

Each check was run once against a bad input, on a bench built outside the repository with Verilator
(the same options as the sign-off's bench build). None of these edits is committed.

.. table:: Bad inputs

   ===========================================  ================================================================
   bad input                                    result
   ===========================================  ================================================================
   engine copy skipping element K, fault run    K = 1 to 5 each: ``BENCH FAIL``, and exactly the four slice
                                                memories whose fault only M\ K sees read pass
                                                (``test=mbist_fault`` with the run's faults and ``+no_sweeps``)
   engine copy skipping element K, tap run      ``BENCH FAIL`` for every K. The memories that read pass are,
                                                for K = 1, 3 and 5 in turn, the sample queue and the output
                                                queue's low and high halves, and for K = 2 and 4 the slices'
                                                term 2 even banks and term 0 odd banks
   models without sa1, rise and fall, tap run   ``BENCH FAIL: 24 errors``, the term 0 even banks, term 2 odd
                                                banks and term 0 lines of all four slices read pass
   model rounding ties down, rounding case      ``+ 32767`` in place of ``+ 32768``, cases regenerated:
                                                ``BENCH FAIL: 3 errors``, the three tie samples (f = 128)
   same-cycle expectations swapped, scene run   the event expected lost in ``ERR_STATUS`` and kept in
                                                ``CLAMP_COUNT``: ``BENCH FAIL: 3 errors``, at 0 cycles from
                                                the acting cycle in each of the three sweeps
   ===========================================  ================================================================

Lines from those runs:

.. code-block:: text

   skip 2: fault run, register port: memories 0 to 38 FpFFFFFFpFpFFFFFFpFpFFFFFFpFpFFFFFFpppp
   BENCH FAIL: 12 errors, first: fault run, register port: memory 1 (fsu_tb.dut.u_slice0.u_bank_t0_odd.u_macro) reads pass, expected fail
   TAP run, TAP: memories 0 to 38 pFppFpppFpFppFpppFpFppFpppFpFppFpppFFFF
   BENCH FAIL: 24 errors, first: TAP run, TAP: memory 0 (fsu_tb.dut.u_slice0.u_bank_t0_even.u_macro) reads pass, expected fail
   [3756.599 ns] mismatch: rounding: feature 128 tag 0080 density 0164, expected 0160 feature 0 0075, expected 0074
   [36497.889 ns] mismatch: clamp event 0 cycles after the acting cycle of an ERR_STATUS clear: bit reads 1
   [36977.876 ns] mismatch: clamp event 0 cycles after the acting cycle of a CLAMP_COUNT write: count 0

The same engine copy shows what the earlier run list missed. With the old plusargs (``test=tap``,
``test=mbist_fault +mbist_fault=_t1 +no_sweeps`` and ``+mbist_fault=u_macro +no_sweeps``), every skipped
element from 1 to 5 gave ``BENCH PASS`` in all three runs, because the stuck-at-0 fault is seen by the other
elements too.

Mutants
-------

``signoff run ... --only mutants`` was run before the change with its own ``--out`` folder, on the top and
the slice configuration, with the default draw and with ``--seed 2``. The seed 2 and slice runs before the
change already read the models with the new fault code, but with the earlier run list, so no new fault was
active in them. The folders are ``build/so-mut-top``, ``so-mut-top-s2``, ``so-mut-slice`` and
``so-mut-slice-s2`` before, and ``build/so-top-bench`` (the CI run below), ``so-mut-top-s2-after``,
``so-mut-slice-after`` and ``so-mut-slice-s2-after`` after.

.. table:: Mutants caught, over all modules and in control logic

   ===============  ===========================  ===========================  ===================================
   draw             before                       after                        survivors after
   ===============  ===========================  ===========================  ===================================
   top, default     28 of 30, 20 of 20           28 of 30, 20 of 20           10, 30 (as before)
   top, seed 2      28 of 30, 19 of 20           28 of 30, 19 of 20           2, 12, 100 (as before)
   slice, default   30 of 30, 18 of 20           30 of 30, 18 of 20           97, 110 (as before)
   slice, seed 2    29 of 30, 16 of 20           29 of 30, 16 of 20           27, 92, 94, 98, 106 (as before)
   ===============  ===========================  ===========================  ===================================

No mutant was killed by the new faults. The MBIST survivors, with the reason each still survives:

* top 30, ``fsu_mbist_engine.sv:90`` (top engine's done 3 cycles early). The run ends only when every
  engine is done, and the slices' done reaches the controller at least 3 cycles after the top's, through
  the slice's own register and the return stage, so nothing at the ports changes.
* top seed 2, 2, ``fsu_mbist_engine.sv:71`` (the top engine's ``mbist_clear`` reset value inverted). The
  fail flags are then not cleared in reset, but every start clears them before the first compare, and
  the results are taken only at the end of a run, so the flags before a run never reach a port.
* top seed 2, 100, ``fsu_mbist_engine.sv:39`` (slice 3's run ends at the first word of M5 in the last
  background). It skips M5's reads of words 1 to 255 with background ``0x0F`` only. Every fault of the
  models is seen by another element or background as well, and the script above found no coupling
  between neighbouring words that only this last M5 sees. The early done of slice 3 is hidden because
  the run ends on the other engines' done. A fault that shows only in the last background's last element
  would need a pattern-sensitive or retention model, which the models do not have.
* slice 97 and seed 2, 98, ``fsu_regfile_128x64.sv:40`` and ``:39`` (register file read enabled during
  MBIST writes, or through the whole run). The extra reads return data that no compare takes, and a
  sample after the run reads its words again, since the run invalidates every kept word.
* slice seed 2, 27, ``fsu_regfile_128x64.sv:35`` (``mbist_word`` from the upper 128 march words). The
  register file then sees the same march on words 0 to 127 in the second half of each address sweep, in
  the same order, so every fault is seen as before.

The other survivors are outside the memory test and were not worked on here: top 10
(``fsu_lerp_plane.sv``), top seed 2, 12 (``fsu_slice.sv``), slice 110 and slice seed 2, 92, 94 and 106
(``fsu_arbiter.sv``, ``fsu_window.sv``).

Sign-off runs
-------------

``signoff run signoff/fsu_top.toml --only lock,design,bench,coverage,mutants --out build/so-top-bench``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 390 s
   PASS  coverage     5 of 5 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 1113 s
   figures: bench_throughput_pct=86.4 bench_latency_cycles=23 bench_cycles=19247 bench_sample_phase_start_ns=3493 bench_sample_phase_end_ns=21642 bench_sink80_rate_pct=49.8 bench_mbist_cycles=10330
   SIGNOFF PARTIAL fsu_top (not signed off): 5 passed; not run: gatesim, ...

Coverage stays at 100% of lines (1,045 of 1,045) and of branches (474 of 474).
``python3 scripts/check_targets.py mbist build/so-top-bench/bench`` gives ``PASS  mbist/cycles: longest run
10520 core cycles in run.test=reset_mbist.log, limit 20000``. The scene run now simulates 49 us against
27 us before, and the twelve runs took 30.9 s of wall time together under the load of the other runs.

After the last comment change in the bench, both commands were run again (``--out build/so-top-bench-final``
and ``build/so-slice-bench-final``) with the same verdict lines, coverage and mutant counts, and
``check_targets.py mbist`` passes on that bench folder too.

``signoff run signoff/fsu_slice.toml --only lock,design,bench --out build/so-slice-bench``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 104 s
   SIGNOFF PARTIAL fsu_slice (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

Not done
--------

* ``gatesim`` was not run, so the new runs have not been seen to pass on the synthesized and final netlists.
* The top's engine has no memory whose fault only M2 or only M4 sees, because its three memories hold the
  faults for M1, M3 and M5. A top-engine mutant that removes only M2's or M4's compare would survive.
* Mutant 100 of the seed 2 draw survives, as above, and no fault kind of the models reaches it.
* A ``SLICE_MISMATCH`` event cannot be made on a working design, so its meeting with a clear is untested.
  A clear of a saturated ``CLAMP_COUNT`` was not tried, since saturation needs 65,535 clamped samples.
* The same-cycle sweep uses one phase of ``reg_clk`` against ``clk``. Other phases move the acting cycle,
  not the outcome, which the RTL decides in the ``clk`` domain.
* The rounding case meets the tie 0x8000 exactly, with S[7:0] = 0. Sums one below or above the tie
  (0x7FFF, 0x8001) come only from the random part of the case, if at all.
* The interface document now states that a ``CLAMP_COUNT`` write wins over a clamp event in its cycle,
  which is what the RTL does, where it said before that the event wins. The RTL was not changed.
