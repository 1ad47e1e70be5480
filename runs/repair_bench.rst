Repair bench: register port reset, MBIST readers, power-up, Test-Logic-Reset and swap decode
=============================================================================================

Five faults were found in ``rtl/`` as committed at f9bab6d (last changed in 5d2ec01): an access
held through ``reg_rst_n`` is acknowledged on the next access, a reader whose clock is stopped or slow
never reads done for its own run, the register port's power-up state can start an MBIST run, a TAP
request survives Test-Logic-Reset, and the slices ignore a swap whose unused term bits are 3. The locked
bench cannot take these cases, so ``tb/fsu_repair_tb.sv`` drives ``fsu_top`` at ``LANES`` = 2 with one
test per fault, selected by ``+test=``, and ``scripts/repair_bench.sh`` builds it on Verilator as sign-off
builds a bench (``--binary --timing``, four build jobs) and runs 134 runs, four at a time. Each run ends in
``BENCH PASS`` or ``BENCH FAIL`` with its first error, and the script ends in ``REPAIR BENCH PASS`` or
``REPAIR BENCH FAIL`` with exit status 1.

The clocks are the rated ones (``clk`` 943 ps, ``reg_clk`` 10 ns, ``tap_tck`` 20 ns) except where a run
names another. The expectations come from the interface, specification, integration and test documents.
The bench reads only the block's ports.

Tests
-----

.. table:: Tests

   =====================  ===================================================  ===================================================
   test                   drives                                               checks
   =====================  ===================================================  ===================================================
   ``reg_reset_reserve``  a read of ``CORE_STATE`` acknowledged and held       ``reg_ack`` never rises with ``reg_req`` low, is
                          high through ``reg_rst_n`` (83 ns), ``reg_req``      low in the reset and before and just after every
                          lowered 18 to 80 ns after the release, then a        request rises; the held read, if acknowledged
                          write of ``SCRATCH`` or a read of ``ID`` 17 ns or    before the fall, returns 0x24; ``ID`` reads
                          100 ns later. Four cases a spacing: the release      0x46535501; ``SCRATCH`` reads back the write;
                          0.5 ns before a ``reg_clk`` edge (write, read,       ``ERR_STATUS`` reads 0 (Interface, Register port
                          write after 100 ns) and at a random phase (write)    and Where requests meet)
   ``slow_reader``        run 0 at the rated clocks, then run 1 with the       the reader shows done 1 for run 1 with all 39 fail
                          reader's clock stopped or slow: ``tap_tck`` stopped  bits 0 (Specification, MBIST; Interface, TAP and
                          low in Run-Test/Idle after two rising edges and      Register port)
                          restarted 100, 1,000 or 3,000 cycles after the run
                          ends; ``tap_tck`` at 20, 500, 2,000, 4,000 or
                          6,000 ns; ``reg_clk`` at 10, 4,000 or 6,000 ns
   ``powerup``            every reset from time 0 on a random start state,     both ports ready from 6 cycles after ``rst_n``
                          the first ``reg_clk`` edge at 9.6 ns, ``rst_n``      ends to cycle 3,000; ``CORE_STATE`` 0x24;
                          released at 15.5 ns (16 ``clk`` edges),              ``MBIST_CTRL`` 0; TAP done 0 and run 0. With
                          ``tap_trst_n`` at 20.5 ns, ``reg_rst_n`` at 85 ns    ``first_run``, a requested run is run 0
                          (8 ``reg_clk`` edges); ``core_last`` releases        (Specification, Resets; Integration, Resets)
                          ``rst_n`` at 120 ns instead
   ``tlr_withdraw``       20 samples accepted with ``feat_ready`` low, a TAP   the ports close on the request; after the drain
                          start, three periods in Run-Test/Idle, five          they open within 200 cycles and stay open for
                          periods with ``tap_tms`` high and one low;           1,500; no run; ``CORE_STATE`` 0x24; the TAP's
                          ``feat_ready`` high 300 cycles later; then a new     pending bit 0; the features keep their order; the
                          TAP start                                            next start is run 0 (Test, Deviations from IEEE
                                                                               1149.1; Specification, MBIST)
   ``swap_term``          lines and buffer B filled, swap 0x8000 to B, 24      the same 24 samples give the same features after
                          samples; buffer A filled, swap 0x8000 to A, the      each of the four swaps as after the swap 0x8000
                          same samples; then swaps 0xB000 (B), 0xAFFF (A),     to the same buffer, and differ between the
                          0xBFFF (B) and 0x9555 (A) with the same origins      buffers; ``ERR_STATUS`` 1 and ``CLAMP_COUNT`` 72
                                                                               (Specification, Fills and swaps)
   =====================  ===================================================  ===================================================

The power-up runs use ``+verilator+rand+reset+2`` with ``+verilator+seed`` set to the run's seed (1 to 100
in the timing above, seeds 1 and 2 with ``first_run``, 101 to 120 with ``core_last``), on a model built
with ``--x-initial unique``, so every flip-flop and memory word starts from a random value. The directed
runs start from zeros (``+verilator+rand+reset+0``), so that only the power-up runs depend on the start
state.

In ``slow_reader`` with a slow ``tap_tck``, the instruction scan before the start and every scan after the
run are made at 20 ns. The data scan that starts the run, the whole run and eight more periods in
Run-Test/Idle, in which the result transfer completes, are at the slow period. The register port reader
makes every access at the slow period up to done, or up to four reads after the run has ended.

Results
-------

.. table:: scripts/repair_bench.sh on Verilator 5.046

   ==============================================  ==========================================  =====================================
   run                                             ``rtl/`` at f9bab6d                         ``rtl/`` repaired
   ==============================================  ==========================================  =====================================
   ``reg_reset_reserve``                           fail, 163 errors (cases at 21 to 60 ns)     pass
   ``slow_reader``, ``tap_tck`` stopped (3 runs)   fail, TAP done 0 with run 1                 pass
   ``slow_reader``, ``tap_tck`` 20, 500, 2,000 ns  pass                                        pass
   ``slow_reader``, ``tap_tck`` 4,000, 6,000 ns    fail, TAP done 0 with run 1                 pass
   ``slow_reader``, ``reg_clk`` 10 ns              pass                                        pass
   ``slow_reader``, ``reg_clk`` 4,000, 6,000 ns    fail, ``MBIST_CTRL`` 0x100 (done 0, run 1)  pass
   ``tlr_withdraw``                                fail, 5 errors                              pass
   ``swap_term``                                   fail, 3 errors                              pass
   ``powerup``, seeds 1 to 100                     fail in seeds 36, 55 and 70                 pass
   ``powerup``, seeds 101 to 120, ``core_last``    pass                                        pass
   whole script                                    ``REPAIR BENCH FAIL 13 of 134 runs``        ``REPAIR BENCH PASS 134 of 134 runs``
   ==============================================  ==========================================  =====================================

The copy at f9bab6d was exported with ``git archive`` and given as ``RTL_DIR``. Its failing runs, as the
script printed them:

.. code-block:: text

   FAIL  test=reg_reset_reserve  (5 s)  BENCH FAIL: 163 errors, first: release to fall 21 ns, phase 3.5 ns, next access after 17 ns writes, SCRATCH after the write: register 01 reads 00000000, expected 5a5a150d
   FAIL  test=slow_reader,reader=tap,period_ns=0,resume=100  (1 s)  BENCH FAIL: 1 errors, first: TAP, tap_tck stopped, restarted 100 cycles after the run: TAP done 0 after 8 polls (MBIST_STATUS run 1, fail 0000000000)
   FAIL  test=slow_reader,reader=tap,period_ns=4000  (3 s)  BENCH FAIL: 1 errors, first: TAP, tap_tck 4000 ns: TAP done 0 after 8 polls (MBIST_STATUS run 1, fail 0000000000)
   FAIL  test=slow_reader,reader=reg,period_ns=4000  (3 s)  BENCH FAIL: 1 errors, first: register port, reg_clk 4000 ns: MBIST_CTRL 00000100, done 0 with run 1, 4 reads after the run ended
   FAIL  test=tlr_withdraw  (1 s)  BENCH FAIL: 5 errors, first: ports still closed 201 cycles after the last feature left
   FAIL  test=swap_term  (0 s)  BENCH FAIL: 3 errors, first: swap b000: 24 of 24 samples differ from buffer B after swap 8000
   FAIL  test=powerup,seed=36  (1 s)  BENCH FAIL: 2 errors, first: after power-up: ports closed in 2997 of 3000 cycles, so an MBIST run started
   REPAIR BENCH FAIL 13 of 134 runs; logs in /tmp/repair/full_head

The other failing stopped and slow runs give the same first error for their own clock. On the repaired
``rtl/`` every run passes and the script ends with ``REPAIR BENCH PASS 134 of 134 runs``. The build took
39 to 62 s with four jobs and the runs 10 to 16 s on four jobs, so the whole script took 52 to 78 s on a
machine shared with other work (load average about 11 on 15 cores). The longest run is ``tap_tck`` at
6,000 ns (124,078 cycles, 4 to 5 s).

Causes and fixes
----------------

*Register port reset.* After ``reg_rst_n`` a held request starts a core access. Its acknowledge set the
port's acknowledge whether or not ``reg_req`` was still high, and the next request waited behind it, so
it took that acknowledge and the ``CORE_STATE`` data as its own. In the bench every case from 21 to 60 ns
failed at the early phase: the write was lost (``SCRATCH`` read 0), ``ID`` read 0x00000024, and with the
next access 100 ns later ``reg_ack rose with no request (address 12)``. Spacings of 18 to 20 ns pass on
both, because the first ``reg_clk`` edge that acts after the release comes at least 20 ns after it, and
the held read is not taken again. From 61 ns the held read is acknowledged before the fall. A core access
whose request falls before its acknowledge now completes without one, and the next request is served
with its own acknowledge and data.

*Readers on a stopped or slow clock.* A reader set done only from a transfer that arrived while its
start, its request and the synchronized acknowledge were all low. A run ends before a stopped or slow
reader has finished its acknowledge handshake, so its own results arrived while it still counted its
request as outstanding, and done stayed 0 with the run's number and fail bits in place. Each reader now
sets done from a transfer that arrives once it has seen the acknowledge of its own request, and the
transfers that it refuses are those that arrive while its request waits to be taken.

*Power-up.* The two reset synchronizers also synchronized the assertion, so the register port ran its
first two ``reg_clk`` edges after ``reg_rst_n`` on its power-up state. A request raised at the second edge
(19.6 ns) reached the core after its reset had ended, and the core took it: in seeds 36, 55 and 70 the
ports closed about 20 ns after power-up and ``CORE_STATE`` read 0x25. Releasing ``rst_n`` after the
register port (seeds 101 to 120) hides the fault, because the core's edge reference follows its
synchronizer in reset. The synchronizers of ``rst_n`` and ``reg_rst_n`` (``fsu_reset_sync``) are now
asserted asynchronously and released through their two stages.

*Test-Logic-Reset.* The TAP withdrew its waiting request only on ``tap_trst_n``. After a reset by TMS the
request stayed, the run started once the samples had left, and the ports stayed closed. The bench's next
TAP start, made during that run, waited for it and was served as run 1, and the ports stayed closed over
both runs (``ports closed 21129 cycles``). Test-Logic-Reset now withdraws a request that the core has not
taken.

*Swap decode.* The slice's arbiter tested for term 3 before the command, so a swap with bits 13:12 at 3
became no command, while the top performed it. After swap 0xB000 every sample read buffer A with A's
origins (``swap b000: 0 of 24 samples as buffer B``). The slice now decodes the command first and treats
term 3 as reserved only for plane and line beats.

Not checked
-----------

* Spacings of 18 to 20 ns between the release of ``reg_rst_n`` and the fall of ``reg_req`` cannot show the
  register port fault (above), and pass before and after the repair.
* The requester changes ``reg_req`` only once a ``reg_clk`` period, 3 ns after the edge.
* ``tap_tck`` is stopped only in Run-Test/Idle after the request has risen, and restarted at three times.
  Slow ``tap_tck`` is used only for the start and the run, and ``reg_clk`` periods between 10 ns and 4 us
  are not run.
* With ``reg_clk`` at 6,000 ns the repaired port read ``MBIST_CTRL`` 0x00000103: done 1 for run 1 while
  the request-pending bit was still 1, because that bit includes the synchronized acknowledge, which a slow
  reader has not yet seen fall. The interface document does not say whether pending may be 1 with done 1,
  and the bench does not check the pending bit after a run.
* A power-up seed maps to a start state only on this Verilator version. On 5.046, 3 of seeds 1 to 100 show
  the power-up fault, and another version may need other seeds. Each power-up run watches the ports for
  3,000 cycles. Only seeds 1 and 2 run a requested MBIST run.
* ``swap_term`` compares features with those after the swap 0x8000 to the same buffer, not with the
  reference model, and sends ``fill_data[127:48]`` at 0. Four patterns of bits 13:0 are sent.
* ``tlr_withdraw`` has one timing. A Test-Logic-Reset reached within a ``tap_tck`` period of the
  Update-DR, when the core may already have taken the request, is not tested.
* The four flip-flops of the reset synchronizers have asynchronous clears and are not scanned. This
  bench does not exercise scan.
* The clock gate is the behavioural model of the gating bench, on RTL only. The script runs in ``make ci``.
