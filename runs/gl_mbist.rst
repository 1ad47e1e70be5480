MBIST on the final netlists
===========================

``scripts/gl_mbist.sh`` simulates the routed netlists of ``fsu_top`` (run t7) with its four ``fsu_slice``
instances (run s4b), written from the final databases by OpenROAD. The testbench ``tb/gl_mbist_tb.sv`` drives
only the top's ports: ``clk`` at 943 ps, ``reg_clk`` at 10 ns and ``tap_tck`` at 20 ns, at unrelated phases.
The three resets are held for 200 ns from time zero and released away from their own clocks' edges, which is
longer than each minimum length of the specification (Resets). ``scan_en`` and ``scan_in`` stay at 0 and
scan mode is never set, so the netlist runs in its MBIST mode. No flop is initialised by the testbench.

A run is started through one reader and read back through both:

* TAP (``port tap``): ``MBIST_START`` with an Update-DR of 1, then one-bit ``MBIST_STATUS`` scans until done
  is 1, then the whole 48-bit status.
* Register port (``port reg``): a write of 1 to ``MBIST_CTRL``, reads of ``MBIST_CTRL`` until done is 1, then
  ``MBIST_FAIL0`` and ``MBIST_FAIL1``.

Each reader must show done 1, run 0 and, for every one of the 39 memories, the fail bit that is expected.
The run passes only when done is seen within 20,000 ``clk`` cycles of the start and the ports stay closed
for at least the 10,240 cycles of March C-. The count runs from the TCK period before Update-DR, or from the
rise of ``reg_req``, to the scan or read that returned done, so it is an upper bound by about one poll (about
130 cycles through the TAP and 60 through the register port). Before the start the testbench checks that the
outputs are low in reset, that both ports open after it, and reads ``IDCODE``, ``ID`` and done 0 at both
readers.

Simulators and models
---------------------

Verilator 5.046 builds the model in 9 to 12 minutes on two or three cores (3.2 GB) and runs it in 5 s.
It is two-state, so every flop and memory word starts from a random value (``--x-initial unique``,
``+verilator+rand+reset+2``) and only the resets bring the design up. The model is kept in
``build/gl_mbist/obj`` and built again only when a source changes, so the three runs of ``make gl-mbist``
build it once. Icarus Verilog 13 (``sim icarus``) is four-state and starts every flop unknown. It compiles in
30 s and runs for 13 to 16 minutes. Unknown values did not block it: the resets alone brought the netlist
up, and no fail bit, done or run number read back unknown.

The kit's combinational cell models are used with their timing removed (``scripts/gl_cell_models.py``). The
kit writes its flip-flops and latches as user-defined primitives, which Verilator does not accept, so the
script writes the four sequential cells of the netlists (``SDFHx*``, ``DFFHQNx1``, ``DFFASRHQNx1``,
``DLLx1``) as processes, with the kit's port list checked. A first build gave every flop the start value 0,
because Verilator merges a module's ``output reg`` with the net outside and randomises only variables. Each
cell now keeps its state in a variable of its own, and the outputs before the first ``clk`` edge show the
random start (148 of 264 bits of ``feat_data`` and ``scan_out`` high with seed 1, 134, 136 and 129 with
seeds 2 to 4). The memories are the project's models in ``models/``, whose ``+mbist_fault=TEXT`` makes the
instance whose path contains TEXT read bit 0 of word 5 as 0.

Results
-------

Netlists: ``6_final.odb`` of s4b and of t7, read from the kept copies of both runs, because the top's
result directory was cleared for a new build while these runs were made. The kept t7 netlist was compared
with the one first written from the result directory and is the same. The ``6_final.v`` files hold the same
netlists without the filler and tap cells, and a TAP run from them gave the same result.

.. list-table::
   :header-rows: 1
   :widths: 34 11 24 11 10 10

   * - options after the two netlists
     - simulator
     - memories that read fail
     - start to done
     - ports closed
     - wall time
   * - (none)
     - Verilator
     - none
     - 10,530
     - 10,253
     - 12 min with the build
   * - ``fault u_slice2.u_line_t1``
     - Verilator
     - 25 (slice 2, line of term 1)
     - 10,530
     - 10,253
     - 8 s
   * - ``port reg``
     - Verilator
     - none
     - 10,350
     - 10,253
     - 8 s
   * - ``port reg fault u_out_queue.u_ram_hi``
     - Verilator
     - 38 (output queue, bits 255:128)
     - 10,350
     - 10,253
     - 10 s
   * - (none), seeds 2, 3 and 4
     - Verilator
     - none
     - 10,530
     - 10,253
     - 8 s each
   * - ``sim icarus``
     - Icarus
     - none
     - 10,530
     - 10,253
     - 16 min
   * - ``fault u_slice0.u_bank_t1_odd sim icarus``
     - Icarus
     - 3 (slice 0, odd bank of term 1)
     - 10,530
     - 10,253
     - 13 min

Every run gave the same result at the TAP and at the register port. A sweep made each of the 39 memories
faulty in turn (``fault u_slice0.u_bank_t0_even`` to ``fault u_out_queue.u_ram_hi``, TAP): in each run that
memory alone read fail, at the number that the specification's memory table gives it, in 274 s for all 39.
A run peaks at 305 MB on Verilator and 3.5 GB on Icarus. The same testbench, compiled with the RTL files that
``designs/fsu_top.json`` lists in place of the netlists, gives the same counts: 10,530 (TAP) and 10,350
(register port) on Verilator, and 10,530 (TAP) on Icarus.

``make gl-mbist`` runs the TAP run, the fault run on ``u_slice2.u_line_t1`` and the register-port run on the
final databases of the build. With the kept databases in place of those and the flow targets not remade, it
passed all three in 12 min 18 s::

   make -o slice-abstract -o top-eco gl-mbist SLICE_FINAL=build/keep/s4b-eco/6_final.odb \
     TOP_FINAL=build/keep/top-t7/results/asap7/fsu_top/eco/6_final.odb

Failures on bad inputs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - options after the two netlists
     - last line
   * - ``fault u_slice2.u_line_t1 expect none``
     - ``GL MBIST FAIL 2 failed checks, the first: TAP: memory 25 (gl_mbist_tb.dut.u_slice2.u_line_t1.u_macro)
       reads fail, expected pass``
   * - ``fault u_slice2.u_line_t1 expect u_slice2.u_line_t0``
     - ``GL MBIST FAIL 4 failed checks, the first: TAP: memory 24 (gl_mbist_tb.dut.u_slice2.u_line_t0.u_macro)
       reads pass, expected fail``
   * - ``fault u_slice1`` (nine memories)
     - ``GL MBIST FAIL 1 failed checks, the first: "u_slice1" names 9 memories, exactly one expected``
   * - ``fault u_slice2.u_line_t7`` (no memory)
     - ``GL MBIST FAIL 1 failed checks, the first: "u_slice2.u_line_t7" names 0 memories, exactly one expected``
   * - a top database that does not exist
     - ``GL MBIST FAIL missing build/no_such_top.odb``
   * - the slice database given as the top
     - ``GL MBIST FAIL build/gl_mbist/6_final_top.v holds no module fsu_top``
   * - no ``verilator`` on the path
     - ``GL MBIST FAIL verilator not found``

Paths are given from the checkout. Every one of them exits with 1. The script also fails when the simulator
exits with an error, when the log has no result line, and when a fault reaches other than exactly one
memory model.

Not checked
-----------

The simulation has no delays, so it shows function and not timing, which is signed off by static timing in
the mbist mode. The only fault is the models' stuck-at-0 read of one bit. A run during traffic, a second
run and a reset during a run are not simulated on the netlist. The RTL testbench runs them (tests
``mbist`` and ``reset_mbist``).
