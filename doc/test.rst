Umangite-FSU test
=================

The block is tested in production by full scan through 40 chains, by MBIST of all 39 memories at once at
the core clock, and through an IEEE 1149.1 TAP that sets scan mode and starts and reads MBIST. MBIST can
also be started and read through the register port. The TAP's instructions and data registers are specified in
the interface document, section TAP, and the MBIST algorithm, memory numbers and start rules in the
specification, section MBIST. Figures name their run: release 1.0 (runs/seventh_pass.rst), or slice run s4b
and top run t7 (runs/third_pass.rst).

TAP
---

The instruction register is 4 bits, and each data register is entered from ``tap_tdi`` at its own length.
An instruction scan takes 10 ``tap_tck`` cycles from Run-Test/Idle back to it, and a data scan of *n* bits
takes *n* + 5.

.. table:: IDCODE 0x0F5C0001

   =====  =====================  ===================================
   bits   field                  value
   =====  =====================  ===================================
   31:28  version                0
   27:12  part number            0xF5C0
   11:1   manufacturer identity  0 (see Deviations from IEEE 1149.1)
   0      fixed                  1
   =====  =====================  ===================================

In MBIST_STATUS bit 1 + *n* is the fail bit of memory *n*, numbered as in the specification, section
MBIST, and a memory passes when done is 1 and its fail bit is 0. Done is bit 0, so a one-bit data scan
polls it.

MBIST
-----

Both functional input ports close as soon as the core sees a start, and stay closed until the run ends.
After a run the windows and lines hold test patterns and must be filled again before samples are sent.

.. table:: MBIST through the TAP, from Run-Test/Idle

   ====  ===========================================  =====================================================
   step  scan                                         result
   ====  ===========================================  =====================================================
   1     instruction scan of ``1000`` (MBIST_START)   ``tap_tdo`` shifts out the capture ``0001``
   2     data scan of one bit, ``1``                  Capture-DR loads the request-pending bit (0 when none
                                                      is pending), and Update-DR requests the run and
                                                      clears the TAP's done. The request leaves the TAP at
                                                      the second rising ``tap_tck`` edge after Update-DR,
                                                      so ``tap_tck`` must give two rising edges in
                                                      Run-Test/Idle before it stops
   3     instruction scan of ``1001`` (MBIST_STATUS)
   4     data scans of one bit, repeated              bit 0 is done, 6 ``tap_tck`` cycles a poll
   5     data scan of 48 bits                         done, the 39 fail bits and the run number
   ====  ===========================================  =====================================================

.. table:: MBIST through the register port

   ====  ======================================================  ============================================
   step  access                                                  result
   ====  ======================================================  ============================================
   1     write 1 to ``MBIST_CTRL`` (0x02)                        requests the run and clears this port's done
   2     read ``MBIST_CTRL``, repeated                           bit 1 is done, bits 15:8 the run number
   3     read ``MBIST_FAIL0`` (0x03) and ``MBIST_FAIL1`` (0x04)  fail bits of memories 0 to 31 and 32 to 38
   ====  ======================================================  ============================================

The testbench times both sequences in ``clk`` cycles at 943 ps, with ``reg_clk`` at 10 ns and ``tap_tck``
at 20 ns. From the register port it counts from the rise of ``reg_req`` to the read that returns done, and
from the TAP from the end of the data scan of step 2 to the end of the poll that returns done. Each figure
therefore includes up to one read or one poll (6 ``tap_tck`` cycles, about 127 ``clk`` cycles) of waiting.
The ports stay closed for the run itself.

.. table:: MBIST cycles, all 39 memories pass (limit 20,000)

   =============  ================  ============  ===============================================
   start          to done seen      ports closed  bench runs
   =============  ================  ============  ===============================================
   register port  10,330            10,253        every run that starts from the register port
   TAP            10,519 to 10,520  10,253        ``test=tap`` (10,519), ``test=mbist_fault`` and
                                                  ``test=reset_mbist`` (10,520)
   =============  ================  ============  ===============================================

The figures come from the bench runs of the release's whole sign-off (``signoff run``,
runs/seventh_pass.rst), on the RTL and at gate level on the final netlist, which agree, as they did on t7
(runs/third_pass.rst). ``scripts/check_targets.py mbist`` holds every run
in the logs to the limit.

Scan
----

Scan shift uses the core clock pin alone. The TAP's scan mode gives the register port's registers ``clk``
through the clock mux, so ``reg_clk`` need not run. The bench that shifts all 40 chains on the final
netlists (``scripts/scan_shift.sh``) uses the following procedure, which is also the procedure for the
tester.

.. table:: Scan shift procedure

   ====  ================================================================================================
   step  action
   ====  ================================================================================================
   1     assert ``tap_trst_n``, release it with ``tap_tms`` high, and clock five ``tap_tck`` cycles with
         ``tap_tms`` high, then one with it low, to reach Run-Test/Idle
   2     instruction scan of ``1010`` (SCAN_MODE), then a data scan of one bit, ``1``, whose Update-DR
         sets scan mode (a second scan reads it back as 1)
   3     hold ``rst_n`` and ``reg_rst_n`` high and set ``scan_en`` to 1
   4     clock ``clk`` at 10 ns, drive ``scan_in`` after the falling edge and strobe ``scan_out`` 1 ns
         before the rising edge
   5     load or unload in 1,029 cycles, the longest chain's length
   6     leave by setting ``scan_en`` to 0 and clearing scan mode (SCAN_MODE with ``0``, Test-Logic-Reset
         or ``tap_trst_n``)
   ====  ================================================================================================

Every chain passes each flip-flop's inverted output to the next one's scan input, so ``scan_out`` shows
the complement of what entered at ``scan_in`` when the chain holds an odd number of flip-flops. A
``DLLx1`` lockup latch at the tail of every chain is open while ``clk`` is low, so ``scan_out`` changes
only in the low phase. The scan shift passed all 40 chains on the release netlists in 3,903 shift cycles of
flush, marker and pattern (runs/seventh_pass.rst), as on t7 and s4b before (runs/third_pass.rst).

Scan covers every flip-flop but the TAP's 130 registers on ``tap_tck`` (``DFFHQNx1`` and
``DFFASRHQNx1`` in t7), which hold scan mode, and the four flip-flops of the ``rst_n`` and ``reg_rst_n``
reset synchronizers, which have asynchronous clears. ``rst_n`` and ``reg_rst_n`` stay high in capture as in
shift, so that those synchronizers hold 1. The memories are tested by MBIST. No capture mode is
constrained and no test patterns have been generated. The sign-off modes are ``func``, ``mbist`` and
``shift``, and a capture cycle with scan mode set is timed by none of them. Shift hold at the fast corner
passes in the release with 2.3 ps to spare.

Clock gates in shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 most flip-flops are clocked through an ``fsu_clock_gate`` (the kit's
``ICGx1_ASAP7_75t_L``), whose test enable is ``scan_en``. With ``scan_en`` at 1 the gate's latch holds 1
whatever the functional enable, so a gated flip-flop takes every shift edge as an ungated one does. In a
capture cycle, with ``scan_en`` at 0, each gate follows its functional enable, which comes from flip-flops
loaded by the shift, so a gated flip-flop captures only when the pattern opens its gate. Test patterns must
therefore model each gate's latch. The gates are on no chain. Their latch is open while ``clk`` is low and
holds no state from one cycle to the next. A fault on a gate's test enable or clock shows in the flush of its
chain, and a fault on its functional enable in capture.

A chain visits one gate's flip-flops in a row where placement allows, and after the clock tree is built each
chain is reordered so that it visits the flip-flops of one clock leaf in a row, keeping its ends and its
lockup latches. Most hops then launch and capture on one leaf net, with little skew between them.

Chains
------

Each level has 8 chains, each on its own ``scan_in`` and ``scan_out`` pin, and chain 8\ *p* + 8 + *i* is
slice *p*'s chain *i*. Every slice chain runs from its top pin to its slice's pin and back through no
flip-flop or latch of the top, so no chain crosses a partition boundary. The four slices are the same
netlist and have the same chains. Lengths and inversions are those that the scan shift measured on the
release netlists (``build/handoff/fsu_top/scan_chains.txt``, runs/seventh_pass.rst), and the latches and
clock domains are those of the hand-off's chain list (``chain_list.txt``), which ``scripts/chain_list.py``
writes from the release's final databases (46 lockup latches).

.. table:: Chains (release 1.0)

   ====================  ==========  =========  =============================  =======================================
   chain                 flip-flops  inversion  lockup latches                 clock domains in shift order
   ====================  ==========  =========  =============================  =======================================
   0 (top)               477         1          tail                           ``clk``
   1 (top)               478         0          tail                           ``clk``
   2 (top)               478         0          tail                           ``clk``
   3 (top)               478         0          tail                           ``clk``
   4 (top)               480         0          tail                           ``clk``
   5 (top)               480         0          ``scan_lockup_*`` at each      ``clk`` (470), the register port's tree
                                                change of tree, tail           behind the clock mux (7), ``clk`` (3)
   6 (top)               482         0          ``scan_lockup_*`` at each      ``clk`` (1), the register port's tree
                                                change of tree, tail           behind the clock mux (49), ``clk`` (432)
   7 (top)               478         0          ``scan_lockup_*`` at each      ``clk`` (1), the register port's tree
                                                change of tree, tail           behind the clock mux (78), ``clk`` (399)
   8p + 8 + 0 (slice p)  1,028       0          tail                           ``clk``
   8p + 8 + 1 (slice p)  1,029       1          tail                           ``clk``
   8p + 8 + 2 (slice p)  1,029       1          tail                           ``clk``
   8p + 8 + 3 (slice p)  1,029       1          tail                           ``clk``
   8p + 8 + 4 (slice p)  1,028       0          tail                           ``clk``
   8p + 8 + 5 (slice p)  1,029       1          tail                           ``clk``
   8p + 8 + 6 (slice p)  1,029       1          tail                           ``clk``
   8p + 8 + 7 (slice p)  1,029       1          tail                           ``clk``
   ====================  ==========  =========  =============================  =======================================

The top's chains hold 3,831 flip-flops (longest 482, 0.7% over the mean) and each slice's 8,230 (longest
1,029, 0.0% over the mean). The pins of every chain are listed in the integration document, section Pins.
The release's sign-off passes ``crossings`` in every mode (runs/seventh_pass.rst).

Deviations from IEEE 1149.1
---------------------------

``rtl/fsu_tap.sv`` was read whole against the mandatory rules of IEEE 1149.1, Standard Test Access Port and
Boundary-Scan Architecture, for the TAP controller, the instruction register, the bypass register, the
device identification register, the boundary-scan register and the mandatory instructions. The controller
has the sixteen states and transitions of the standard's state diagram, changes state on the rising edge
of TCK, and enters Test-Logic-Reset asynchronously on TRST. The instruction register captures ``0001``
(the two lowest bits ``01``), shifts on the rising edge and updates on the falling edge in Update-IR, and
Test-Logic-Reset selects IDCODE. BYPASS is all ones, captures 0 and is selected by every unassigned code.
Data registers capture and shift on the rising edge, and update on the falling edge in Update-DR.
Test-Logic-Reset clears scan mode and withdraws a TAP MBIST request that the core has not taken, so the test
logic does not disturb normal operation there. The testbench (``test=tap``) checks reset by TMS and by TRST,
the instruction capture, BYPASS, IDCODE, scans through Pause-IR and Pause-DR, and ``tap_tdo`` low outside the
shift states and stable at rising edges.
The following differ from the standard.

.. table:: Deviations

   =============================  ================================  ============  ===========================================
   item                           standard                          this TAP      reason
   =============================  ================================  ============  ===========================================
   SAMPLE, PRELOAD,               mandatory                         not provided  the block's ports are not chip pins and
   EXTEST                                                                         have no boundary cells
   boundary-scan register         mandatory                         not provided  as above
   ``tap_tdo`` when not shifting  high impedance                    driven low    the block has no tri-state output, and the
                                                                                  chip's TDO pad or TAP linking provides it
   IDCODE manufacturer            the manufacturer's identity code  0             assigned at chip integration
   pull-ups on TMS, TDI           required at the pins              none          the ports are internal, and the chip's pads
   and TRST                                                                       provide them
   =============================  ================================  ============  ===========================================

The private instructions MBIST_START, MBIST_STATUS and SCAN_MODE are allowed by the standard. Scan mode
stays set when another instruction is loaded and is cleared only by SCAN_MODE with ``0``, Test-Logic-Reset
or TRST. Note that all eight copies on the accelerator return the same IDCODE (integration document,
section Eight instances).
