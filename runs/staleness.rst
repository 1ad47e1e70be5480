Stage staleness by content
==========================

The flow's stages were judged due by make's file dates. Most stage targets in ``flow/flow.mk`` called
ORFS's own targets, whose rules compare the dates of the results with those of the RTL, the SDC and the
hook scripts. A fresh checkout gives every committed file a new date, so over a cache of old results ORFS
would rerun stages whose inputs were the same. On fake results a day older than a fresh checkout,
``make -n`` of the ORFS targets that ``slice-synth`` and ``slice-gp`` called listed these steps, since
the RTL is newer than the Yosys results and the floorplan's hook scripts newer than its databases::

   synth:         do-yosys-canonicalize do-yosys do-1_synth
   3_3_place_gp:  do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn
                  do-2_floorplan do-2_floorplan.sdc do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

``top-final`` called the ``do-`` targets directly, so it ran on every call, and the slice views and the
ECOs were file rules on dates alone.

Scheme
------

Every stage now has a stamp, ``build/flow/stamps/STAGE.sha``, written by ``scripts/stage_stamp.py``. It
lists the sha256 of every file that the stage reads and the text of every setting that it takes. The
files are the previous stage's results, the RTL, the SDC with the files it sources, the hook scripts with
the files they source, and the slice views. The settings are the lines of the level's ``config.mk`` that
the stage can see and the values that ``flow/flow.mk`` passes (``DONT_USE_CELLS``, ``RTL_DIR``,
``SLICE_DIR``). A ``config.mk`` line belongs to the stages that ORFS's ``variables.yaml`` lists for it.
The few ORFS variables that it lists for no stage are placed by a table in the script (Liberty and
``LAYER_PARASITICS_FILE`` in every OpenROAD step, ``ADDITIONAL_LEFS`` with the netlist and at the GDS,
``FASTROUTE_TCL`` in the floorplan and at global route). The project's own variables belong to the
stages whose hook scripts name them. The ECO and abstract steps run through ORFS's ``run`` target, which
keeps every variable, so they take the whole file. A line that the script cannot parse stops it with an
error.

The stamp is written on every make run, but its date moves only when its content changes. When a stage
has run, its stamp is copied to ``STAGE.done``, which depends on the stamp and on the ``.done`` of the
stage before it. A stamp whose content returns to that of the stage's last run takes that run's date
again, so that putting an edit back reruns nothing. ORFS is now called only through its ``do-`` targets,
which run their steps without comparing dates, so ORFS never reruns a stage that the stamps judge current.

The top reads these slice views, as its stamps list them:

.. table::

   ==============================  ================================  =========================
   slice view                      top stages that read it           through
   ==============================  ================================  =========================
   ``fsu_slice.lef``               synth (``1_synth.odb``), final    ``ADDITIONAL_LEFS``
   ``fsu_slice_slow.lib``          synth and every later stage       ``SLOW_LIB_FILES``
   ``fsu_slice_fast.lib``          synth and every later stage       ``FAST_LIB_FILES``
   ``fsu_slice_slow.insertion``    cts                               ``FSU_SLICE_INSERTION``
   ``6_final.gds``                 final                             ``ADDITIONAL_GDS``
   ``fsu_slice_typ.lib``           none (the top's sign-off only)    --
   ``6_final.spef``                none                              --
   ==============================  ================================  =========================

The Yosys part of synthesis (``top-netlist``) reads no slice view, since the slice is a black box there.
The top's ECO reads all of the views through its whole configuration. The top's first stamp waits for
the slice's abstract, but the top's markers do not depend on the slice's, so a rebuilt slice whose views
come out the same reruns nothing at the top.

Check
-----

``scripts/check_staleness.py`` copies the committed tree to a scratch folder with ``build/`` linked to a
cache of fake results (files that hold their own names) and runs ``flow/flow.mk`` with ``ORFS='echo
orfs'``. A stage counts as scheduled when its ORFS call is printed. After a first run of every stage, the
cache's dates are moved back by a day and a second copy of the tree is made. Each case then changes one
input, runs ``make -n``, puts the input back and runs make, which must schedule nothing. It took 1 min 54
s. Stages are named as in ``flow/flow.mk`` (``slice-netlist`` and ``slice-grt`` are the Yosys part of
synthesis and the global route, which have stamps but no target of their own), and "X on" means X and
every stage after it.

.. table::

   ==========================================  ======================================  ============  =========
   case                                        stages expected                         date-based    content
   ==========================================  ======================================  ============  =========
   empty build, ``slice-gp top-netlist``       slice to gp, top-netlist                fail          pass
   first run on fake results                   all 20                                  fail          pass
   fresh checkout, ``make -n`` and make        none                                    fail          pass
   ``slice_pdn.tcl``                           slice-floorplan on                      fail          pass
   ``top_geometry.tcl`` (sourced by hooks)     top-floorplan on                        fail          pass
   ``top_detail_route.tcl``                    top-route on                            fail          pass
   ``place_repair.tcl`` (both levels)          slice-place and top-place on            fail          pass
   ``cts_post.tcl`` (both levels)              slice-cts and top-cts on                fail          pass
   ``slice_eco.tcl``                           slice-eco on                            fail          pass
   ``eco_route.tcl`` (sourced by both ECOs)    slice-eco on, top-eco                   fail          pass
   an RTL file                                 all 20                                  fail          pass
   ``fsu_top.ports.sdc``                       top-netlist on                          fail          pass
   slice ``PLACE_DENSITY``                     slice-floorplan on                      fail          pass
   top ``FSU_ECO_HOLD_MARGIN``                 top-eco                                 fail          pass
   top ``MAX_ROUTING_LAYER``                   top-floorplan on                        fail          pass
   a comment in the slice ``config.mk``        none                                    fail          pass
   slice LEF, slow or fast Liberty             top-synth on                            fail          pass
   slice typical Liberty                       none                                    fail          pass
   slice insertion delay                       top-cts on                              fail          pass
   slice GDS                                   top-final on                            fail          pass
   placed slice database                       slice-cts on                            fail          pass
   ``SYNTH_DONT_USE``                          all 20                                  fail          pass
   ``DONT_USE`` alone                          slice-floorplan and top-floorplan on    fail          pass
   each case put back                          none                                    fail          pass
   ==========================================  ======================================  ============  =========

With the content stamps all 47 checks pass. Run with ``--flow-mk`` on the date-based ``flow.mk`` of the
commit before, all 47 fail, since that file called ORFS for every stage on every run and left the
decision to ORFS's dates::

   FAIL fresh checkout, make -n: scheduled slice-abstract slice-cts slice-eco slice-final slice-floorplan ...
        expected nothing
   FAIL slice insertion delay: scheduled slice-abstract slice-cts ...
        expected top-cts top-eco top-final top-grt top-route

Two mutants of the new ``flow.mk`` were also run: the top's stamps without ``SLICE_DIR`` (they then name
the base variant's views, which the top does not read) and ``slice-gp`` without the floorplan's marker
among its prerequisites. The first fails 5 checks (no change of a slice view schedules anything at the
top), the second 3 (a new floorplan schedules no placement)::

   FAIL slice insertion delay: scheduled nothing
        expected top-cts top-eco top-final top-grt top-route
   FAIL slice floorplan hook slice_pdn.tcl: scheduled slice-abstract slice-eco slice-floorplan
        expected slice-abstract slice-cts slice-eco slice-final slice-floorplan slice-gp slice-grt slice-place slice-route

With the real ORFS, ``make -f flow/flow.mk top-netlist NUM_CORES=1`` on an empty ``build/`` ran Yosys
(25 s, 304 MB peak) and wrote the stamp. A second call, and a call after touching every file of the
tree, ran nothing (0.1 s). After a comment was added to ``constraints/fsu_top.ports.sdc``, ``make -n``
printed ``stamp build/flow/stamps/top-netlist.sha: changed constraints/fsu_top.ports.sdc`` and the
ORFS call for ``do-yosys-canonicalize do-yosys``.

Not checked
-----------

No other stage was run with the real ORFS. Elsewhere ORFS was replaced by ``echo``, and that each
``do-`` target runs the same steps as the ORFS target it replaces was read from ORFS's Makefile. The stamps hash no file of the
kit or of ORFS and no tool version, so a new installation is not seen. ``NUM_CORES`` is left out, so a
different core count reruns nothing. Within a level a stage's marker still follows the marker of the
stage before it by date (both are written by the flow in ``build/``), so a rerun stage reruns every stage
after it even when its results come out the same. ORFS's ``clock_period.txt`` is still rewritten by date
from the SDC, which happens only inside a Yosys run. A file that a hook script opens without naming it in
``config.mk`` or by ``source`` must be listed in ``flow/flow.mk`` by hand, as the synthesized netlist is for
placement, where ``scan_stitch.tcl`` reads it. A cache built by the earlier ``flow.mk`` has no stamps, so
every stage runs once on it.

Second ECO round and a new run of the check
-------------------------------------------

The slice's second ECO round (``slice-eco2``, variant ``eco2``) was added after the first round and ahead
of the slice's views, and the check now expects it in every case that reaches the slice's ECO. The run of
``python3 scripts/check_staleness.py`` on commit 61b22f3 gave 50 of 51 checks passed. Three cases had
gone stale before it: the top's ECO now starts with a session of its own (``top_eco_slack.tcl``), which
the check did not know, and ``flow/scripts/cts_post.tcl`` sources ``top_geometry.tcl``, so that file is
read by the slice's tree stage too. Both expectations were brought in line with the flow. The one case that
still fails is a real miss of the stamps::

   FAIL slice typical Liberty, which the top's flow never reads: scheduled top-cts top-eco top-final
        top-floorplan top-grt top-place top-route top-synth
        expected nothing

The top's ``config.mk`` names the slice's typical view in ``TYP_LIB_FILES`` for its hand-off views, and
``scripts/stage_stamp.py`` counts every ``*_LIB_FILES`` as read by every OpenROAD stage, although the top's
stages run with ``CORNERS`` slow and fast. It costs nothing in practice, since a new slice changes its
slow and fast views along with the typical one. It is not mended, because a narrower rule changes the
stamps of every stage of both levels, and with them reruns both from synthesis.

A rerun seen in the cache shows the cost of the last paragraph of Not checked. The slice's ``netlist``
stamp hashes every file under ``rtl/``, the top's among them, and the top's RTL changed after s1 had been
synthesized, so ``make -f flow/flow.mk top-eco`` ran the slice again from Yosys. Its placed database came
out byte for byte the same as s1's, but ``3_place.sdc`` did not, and the markers then scheduled every later
slice stage by date. The run was stopped in the slice's tree stage (runs/twelfth_pass.rst).

Slice margins and tree chains
-----------------------------

The top's global route hook now sources ``flow/scripts/top_slice_margins.tcl``, and its tree stage reads
``FSU_CLOCK_CHAIN_UM`` (runs/twelfth_pass.rst). Two cases were added: an edit of the margins script
reruns the top from its global route, and a new value of the chain setting reruns it from its tree stage.
``python3 scripts/check_staleness.py`` on the working tree after commit b7f5b7b gave 54 of 55 checks
passed, both new cases among them; the one failure is the typical Liberty case above.

The slice's own files
---------------------

The slice's ``VERILOG_FILES`` named every file in ``rtl/``, so that a change to a module of the top alone
changed the stamps of every slice stage, its ECO rounds and views included, and would have laid the slice out
again. It now names the slice's own modules. The case "RTL file of the top alone" edits
``rtl/fsu_issue.sv`` and expects the top's stages only. On the tree before the change it failed, with every
slice stage scheduled; after it, ``python3 scripts/check_staleness.py`` gave 55 of 56 checks passed, the one
failure being the typical Liberty case above. The slice's netlist from the shorter list is byte for byte the
one from the full list (synthesized again in a scratch folder), so the slice's stamps in the cache were
written again from the new configuration and no slice stage was run.

The top's second ECO round
--------------------------

The top now has a second ECO round (``top-eco2``, variant ``eco2``, runs/fourteenth_pass.rst), whose first
step is flat timing of the first round's database (``scripts/flat_sta.sh``, replaced by ``echo flat-sta``
in the check, as ORFS is). Its stamp names the first round's database, netlist and extraction, the slice's
netlist and extraction, ``flow/scripts/top_eco2.tcl`` with the files it sources, and both flat timing
scripts. The check's goal is now ``top-eco2``, and three cases were added: an edit of ``top_eco2.tcl`` or
of ``scripts/flat_sta.tcl``, and a new first-round database in the cache, each schedule ``top-eco2`` alone.
The top's ``FSU_ECO_HOLD_MARGIN`` and ``eco_route.tcl`` now reach ``top-eco2`` as well. A first run of the
check failed to parse ``make -n``'s output, since the round's ORFS call was split over two lines with a
backslash; the call is now one line. ``python3 scripts/check_staleness.py`` on the working tree then gave
62 of 63 checks passed, the one failure being the typical Liberty case above.

The port register step of the second round
------------------------------------------

The top's second round now starts with a session of the slow corner alone on the first round's database
(``flow/scripts/top_eco_slack.tcl``, which the first round runs on the routed database), and delays the
clock leaves of early port registers (``flow/scripts/port_leaf_delay.tcl``, which ``top_eco2.tcl``
sources with ``flow/scripts/port_registers.tcl``). The round's stamp names ``top_eco_slack.tcl`` as a hook.
``stage_of`` in the check reads a first-round script run on the ``eco`` variant as a step of the second
round. Three cases were added: an edit of ``port_leaf_delay.tcl`` schedules ``top-eco2`` alone, one of
``port_registers.tcl`` the top from its tree stage, and one of ``top_eco_slack.tcl`` both ECO rounds.
``python3 scripts/check_staleness.py`` on the working tree gave 68 of 69 checks passed; the one failure
is the typical Liberty case above.
