Release 1.0: one clean ``make signoff``
=======================================

Release 1.0 is commit ``1c5a831``. A fresh clone of it, with ``build/`` linked to an empty folder, ran ``make signoff RECORD=1`` in one invocation on 2026-12-26, from 01:32 to 06:36 (UTC). That rebuilt both levels from the committed RTL to GDS, ECO stages included, ran the sign-off command on both levels, ran every own check and built the hand-off folder. ``RECORD=1`` makes both sign-off runs write their figures into ``runs/signoff.csv``, which is committed from that clone. The runs are named rel_slice_release_1_0 and rel_top_release_1_0 in ``runs/runs.csv``. The same machine ran a trial of the next flow beside it (``runs/rel_slice_input_budget.rst``), so the step times below are those of a loaded machine.

Steps
-----

The tally of ``scripts/signoff_all.sh``, from its log::

    === slice_gds: make gds
    --- slice_gds passed in 6665 s
    === slice_signoff: make signoff-slice
    --- slice_signoff passed in 777 s
    SIGNOFF PASS rel_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    === slice_views: make views
    --- slice_views passed in 69 s
    === top_gds: make top-gds
    --- top_gds passed in 5370 s
    === top_signoff: make top-signoff
    --- top_signoff passed in 2061 s
    SIGNOFF OPEN rel_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    === own_checks: make own-checks
    --- own_checks passed in 2616 s
    === handoff: make handoff
    --- handoff passed in 693 s

    failed steps: none
    7 passed, 0 failed

In all 5 hours 4 minutes. The partition's flow took 111 minutes, its detailed routing 50 of them, and the top's flow 90.

Sign-off
--------

The partition's run ended::

    SIGNOFF PASS rel_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run. ``lock`` had nothing to compare, since the clone stood in a folder with no copy of the specification's locked limits beside it. A link to them was made before the top's run, and ``signoff run signoff/rel_slice.toml --only lock`` on the same clone then passed (``PASS lock 2 of 2 items passed``). The partition's final DEF is byte for byte that of run rel_slice_eco_2, and its figures are the same (setup +26.7 ps, hold +6.5 ps, cell area 4,691.8 um2, 31,256 placed cells), so its flow repeats exactly from a clean checkout.

The top's run ended::

    OPEN  drc          3 of 4 items passed, 2055 s
    SIGNOFF OPEN rel_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The open item is the ``tool:`` row of DRC rule M4.W.3, tried again with sign-off 1.6d::

    rule/M4.W.3: 366 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (854.10, 111.20) in rel_top, ...
    the deck ran on 448 of the die's 2236 windows; --seed draws others

``make own-nested-macro-pins`` stands in for the rule: ``PASS all 366 M4.W.3 markers lie on M4 supply pins of the partitions' macros``.

Against rel_top_route_10, the top's recorded figures moved as follows (detailed routing does not repeat to the picosecond):

.. list-table::
   :header-rows: 1

   * - Figure
     - rel_top_route_10
     - rel_top_release_1_0
   * - Hold slack (sign-off, worst mode and corner)
     - 8.6 ps
     - 7.7 ps
   * - Setup slack
     - 0.0 ps (lockup latches borrow)
     - 0.0 ps (lockup latches borrow)
   * - Cell area
     - 2,635.6 um2
     - 2,631.5 um2
   * - Placed cells
     - 25,847
     - 25,848
   * - Wire length
     - 245,284 um
     - 245,222 um
   * - Clock-pin slew at TT
     - 38.7 ps
     - 57.8 ps (limit 60)
   * - Clock insertion and skew at SS
     - 855 ps, 427 ps
     - 871 ps, 440 ps
   * - Drop, VDD and VSS
     - 1.54%, 1.47%
     - 1.54%, 1.47%
   * - DRC markers, M4.W.3
     - 366
     - 366

At the slice-edge ports, our own script (the top's netlist and sign-off's parasitics with the partition's derated views) read setup +16.5 ps at SS (``sl7_tagr_scope[51]``) and hold +9.2 ps at FF in func and in shift (``sl2_rpt_sync``). The outputs keep +364.2 ps of setup and +53.7 ps of hold.

Own checks
----------

``make own-checks`` ran every own check on the two final databases and both sign-off runs, and ended ``own checks failed: none`` after 2,616 s. Their result lines::

    PASS chain 0: 692 flops, 692 inversions, 301 bits out as shifted in          (rel_slice, eight chains)
    PASS chain 0: 5720 flops, 5720 inversions, 309 bits out as shifted in        (rel_top, eight chains)
    checked 12 control outputs over 600 cycles, 0 unknown                         (rel_slice reset)
    checked 104 control outputs over 600 cycles, 0 unknown                        (rel_top reset)
    20 of 20 cases clean; edges in ns from the fall, 1 rising, 0 falling          (clk_reg edges)
    PASS rel_slice idle cells / full-load cells 6.3%, the specification's limit 15%
    PASS rel_slice report-only / full load, macros included, 37.1%, the specification's limit 45%
    PASS rel_slice memory BIST / full load, macros included, 95.5%, at most 100%
    PASS rel_top idle cells / full-load cells 10.1%, the specification's limit 15%
    PASS rel_top report-only / full load, macros included, 37.7%, the specification's limit 45%
    PASS rel_top memory BIST / full load, macros included, 93.1%, at most 100%
    PASS SLVT share 12.8% within the specification's 28%                         (rel_slice)
    PASS SLVT share 3.2% within the specification's 28%                          (rel_top)
    PASS func SS: setup WNS 0.0 ps, hold WNS 21.0 ps
    PASS shift SS: setup WNS 4209.9 ps, hold WNS 21.0 ps
    PASS capture SS: setup WNS 0.0 ps, hold WNS 21.0 ps
    PASS bist SS: setup WNS 0.0 ps, hold WNS 21.0 ps
    PASS func FF: setup WNS 191.3 ps, hold WNS 5.1 ps
    PASS shift FF: setup WNS 4566.4 ps, hold WNS 5.1 ps
    PASS capture FF: setup WNS 115.0 ps, hold WNS 5.1 ps
    PASS bist FF: setup WNS 191.3 ps, hold WNS 5.1 ps
    PASS VDD: 1.25 x (1.540% top + 0.286% partition) = 2.28% of the supply, the specification's limit 3.0%
    PASS VSS: 1.25 x (1.473% top + 0.300% partition) = 2.22% of the supply, the specification's limit 3.0%
    PASS all 366 M4.W.3 markers lie on M4 supply pins of the partitions' macros
    PASS the view's setup and hold values follow the derates
    PASS memory BIST on the final netlists: 104 memories fault-free in 2 runs and each stuck once in 16 runs, status known in four-state
    PASS clock branch stops with an idle hold of 6: rtl, 1_synth, 6_final

Flat timing put the clock at the sinks of both levels between 440.2 and 1,079.2 ps at SS and between 264.8 and 634.8 ps at FF. Its worst hold path at FF, in every mode, runs from ``sl2_rpt_sync`` into ``u_slice2/u_rpt_in.slot_kind[1][1]_reg`` with 5.1 ps of slack. Memory BIST on the final netlists took 610 s (build 520 s, 18 runs 89 s three at a time, the four-state window 99 s). The damaged-input runs (``make own-checks-bad``) were not part of this run.

Hand-off
--------

``make handoff`` wrote 65 files with their manifest into ``build/handoff/`` (444 MB): for each level the GDS, LEF, Liberty at SS, TT and FF, the netlist with and without supply pins, SPEF at each corner, the SDC of each mode, the scan chain definitions, the power and drop reports with the drop map, and for the partition the frozen slice-edge pin order. The manifest found each database, GDS and partition view to be the very file that sign-off read::

    Checkout: commit 1c5a831, dirty (uncommitted changes)
    same: build/rel_slice/6_final.odb is the file that sign-off of rel_slice read
    same: build/rel_top/6_final.odb is the file that sign-off of rel_top read
    same: build/rel_slice/views/rel_slice_SS.lib is the file that sign-off of rel_top read as build/rel_slice_views/rel_slice_SS.lib

The only uncommitted change in the clone was ``runs/signoff.csv``, which the two recording sign-off runs had written. The excerpts in ``runs/power_ir/`` and the picture ``runs/rel_top_routed.png`` (``make top-image-routed``) come from this run. The power and drop figures equal those of rel_top_route_10.

What failed or went unchecked
-----------------------------

* DRC rule M4.W.3 at the top, the ``tool:`` row above. The block is therefore not signed off: only SIGNOFF PASS counts.
* Both DRC runs cover a sample of windows (49 of 242 in the partition, 448 of 2,236 at the top).
* The partition's ``lock`` check had nothing to compare inside the run, and was run on its own afterwards (above).
* The top's clock-pin slew came to 57.8 ps at TT (at ``exact_request[0]_reg/CLK``) against rel_top_route_10's 38.7 ps, under the limit of 60 ps but with little to spare. We have not found out why that pin's slew rose between the two runs of the same flow.
* Sign-off's ``faults``, ``frozen``, ``rebuilt`` and ``antenna`` checks had nothing to judge (no project faults listed, nothing frozen or rebuilt, no antenna rules in the kit).
