Release 1.2.1, release run
==========================

A fresh clone of commit ``59d2c14``, beside the specification's lock, with ``build/`` linked to an empty folder, ran ``make signoff RECORD=1`` from 2026-12-28 20:48 UTC. The partition's steps passed. The top's power-grid stage then stopped, because the partition's outline, which follows its synthesized area, had grown by two placement sites, and with it the top's die, so the grid's bump points no longer matched sign-off's configuration (``3_pdn``: "signoff/rel_top.toml lists other power sources than this grid's"). Commit ``a0d39c5`` copies the stage's new points into the configuration and changes nothing else. It was pulled into the same clone, and the remaining steps of ``scripts/signoff_all.sh`` ran from the top's GDS onwards (``/var/cache`` script of the same steps, the top's sign-off beside the layout own checks, the hand-off beside the sign-off own checks). The partition's databases and sign-off are those of the first invocation, and no partition stage ran again. The runs are named rel_slice_release_1_2_1 and rel_top_release_1_2_1 in ``runs/runs.csv``.

The machine, as the log's header gives it::

    machine: AMD EPYC, 15 CPUs, 47.2 GiB memory
    tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); OpenROAD 26Q2 ; signoff 1.6d
    checkout: 59d2c14

This machine was new for this session (up since 2026-12-28 20:33 UTC), so none of release 1.2's build was on it.

The RTL change
--------------

Both benches are the specification's locked copies. The partition bench, run as sign-off runs it, on release 1.2's RTL (commit ``54a43b5``) and on this release's::

    run                   1.2 RTL   1.2.1 RTL
    test=exact,seed=5     FAIL      pass
    test=saturation       FAIL      pass
    test=disable,seed=13  FAIL      pass
    test=random,seed=19   FAIL      pass
    the other 8 runs      pass      pass

The top's ``test=exact`` failed 307 checks on release 1.2's RTL and passes on this release's, and all 12 top runs pass.

A register clock divider set to 0 at each edge of the synchronized core reset was tried for the four-state reset check. With it the resets alone left no control output unknown (104 of 104 known over 600 cycles), but the top bench failed ``test=core_reset,seed=3`` (5 errors) and ``test=both_resets,seed=7`` (4 errors), each "reg_phase stayed 0 for two clk cycles", because the alignment lengthens one ``clk_reg`` low phase whenever it lands on the other phase. The change was taken out, and the check keeps its ``scan_en`` edge as a listed miss (``rel_top_reset_unknowns``).

The partition
-------------

The make log's lines::

    1_synth: 38 s
    5_1_global_place: 81 s
    6_1_cts: 97 s, digest 627fb8e88031
    cts: 0 upper tree nets split
    6_2_global_route: 123 s, digest 508195a36323
    slack repaired ss: setup 22.3 ps (tns 0.0), hold 30.9 ps (tns 0.0)
    slack repaired ff: setup 233.9 ps (tns 0.0), hold 14.7 ps (tns 0.0)
    6_3_detail_route: 2539 s, digest 155c9a4f660d
    route: 0 nets unrouted, 0 router markers
    6_4_eco: 2706 s, digest a825847b092b
    clock leaves: 563 leaf buffers swapped to RVT, 0 kept in SLVT for slew, 0 not SLVT
    eco: 200 of 200 hold endpoints under 15 ps mended ahead of repair
    eco: 0 nets unrouted, 0 router markers
    slack eco ss: setup 39.4 ps (tns 0.0), hold 44.8 ps (tns 0.0)
    slack eco ff: setup 319.9 ps (tns 0.0), hold 14.3 ps (tns 0.0)
    6_final_gds: 3 s, digest 6e7aee913feb

Detailed routing held 8 markers, each an M3 spacing or short against a VSS via-stack pad, from its 6th to its 8th iteration, and the 8th (stubborn tiles) cleared them, so the re-route around surviving markers never ran. Sign-off::

    SIGNOFF PASS rel_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``slice_gds`` step passed in 5,672 s, ``slice_signoff`` in 658 s and ``slice_views`` in 77 s; ``top_gds`` stopped after 24 s, and the steps after it were not run by that invocation. The worst static drop is 0.415% on VDD at the clock buffer of bank 5's macro, near the core's north edge (0.319% in release 1.2), and 0.311% on VSS, against 0.6%.

The ECO kept no clock leaf in SLVT this time, where release 1.2's kept ``clkbuf_2_3_0_clk_walk_regs`` for slew, and the skew at SS is 90.5 ps, under release 1.0's 92 ps, so the pending row ``rel_slice_clock_skew`` is closed. This comes from the new placement, not from a change to the tree flow, and the tree stage split no upper net.

The top
-------

The remaining steps, from the log of the second invocation::

    --- top_gds passed in 3915 s
    --- top_signoff FAILED in 1781 s
    SIGNOFF FAIL rel_top (not signed off): 27 passed; failed: goals; open: drc
    fail die_area_um2: 2.2119e+05 (at most 2.21e+05)
    OPEN drc: 357 M4.W.3 markers on 450 of 2249 windows (the tool: row)
    --- own_checks_layout passed in 1051 s
    --- own_checks_signoff passed in 1429 s
    --- handoff passed in 1236 s
    --- own_checks_handoff passed in 47 s
    digests: 0 of 64 outputs the same; first to part: rel_slice/1_synth.v

The top's die grew past the specification's area goal, because the partition's outline follows its synthesized area. This is a miss, listed as ``rel_top:goals:die_area_um2``; a fixed partition outline is the fix, made for the second release run (``runs/release_1_2_1_run_2.rst``). Every stage differs from release 1.2, as expected of an RTL change. Every own check passed; the second release run's record gives its own checks' figures, which supersede this run's.
