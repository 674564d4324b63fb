Trial: the partition's input budget and the top's register lead
=================================================================

Release 1.0 pays for the setup of the slice-edge inputs with a 40 ps lead of the top's registers, and the top's hold repair then adds delay cells on every input at FF (16,357 ``BUFx2`` in the released top against 8,752 without the lead). This record looks for the cause inside the partition, and covers a trial of a fix that ran beside the release run on the same machine. The trial is on branch ``budget`` (commit ``389a830``) and is not part of release 1.0.

Cause
-----

Our own timing of the released partition (its final database and sign-off's SS parasitics, in func mode with its own constraints) shows the worst input path, from ``tagr_scope[51]`` to ``u_walker.g_entry[4].mask[24]_reg``, at +29.6 ps. Of its 540 ps of data path, 358 ps are three hold cells that the flow's hold repair put in::

     105.4 1052.5 v hold8063/Y (HB4xp67_ASAP7_75t_R)
      29.6 1082.1 v input3908/Y (BUFx2_ASAP7_75t_L)
      49.9 1132.0 ^ _31760_/Y (XOR2x2_ASAP7_75t_R)
      29.2 1161.2 ^ _31764_/Y (AND4x1_ASAP7_75t_SL)
     106.6 1267.8 ^ hold8064/Y (HB4xp67_ASAP7_75t_R)
      69.1 1336.9 ^ _31772_/Y (AND3x1_ASAP7_75t_R)
     146.4 1483.3 ^ hold8065/Y (HB4xp67_ASAP7_75t_R)

The routed partition does not need them: at FF the worst hold paths through the three cells keep 115.1, 79.2 and 108.0 ps of slack. Hold repair may spend the setup slack that the partition's own budget leaves, and the 500 ps input budget left enough for those 358 ps. The top's sign-off then found ``tagr_scope`` the worst slice-edge input (-29.8 ps at SS on rel_top_route_7 with the derated views), since the top times it from its own registers, whose whole clock path is derated against the partition's capture. That was the reason for the lead.

Change
------

* ``constraints/rel_slice_ports.sdc``: the slice-edge inputs keep 60 ps more outside the partition (``-max 560`` against 500), which covers the 44 ps that the top's derated clock costs at ``tagr_scope[51]``. The outputs keep 500.
* ``flow/settings/rel_top.tcl``: the top's registers meet the partitions' mean register on time (``register_lead 0``).

The partition's flow ran again from global placement, the top's from synthesis, each with the stock settings otherwise.

Partition (rel_slice_budget_1)
------------------------------

Sign-off on the partition of the trial::

    SIGNOFF PASS rel_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +38.3 ps and hold +7.2 ps (release: +26.7 and +6.5), cell area 4,745.7 um2 (+53.9 um2, 1.1%) and 4,359 hold cells of the ``HB`` family against 3,834. The worst setup slack at each input family, timed against the old 500 ps budget so that the two layouts compare (our script, sign-off's SS parasitics):

.. list-table::
   :header-rows: 1

   * - Input
     - Release 1.0 (ps)
     - Trial (ps)
   * - ``tagr_scope``
     - 29.6
     - 304.8
   * - ``rpt_valid``
     - 99.8
     - 122.0
   * - ``rpt_sync``
     - 90.3
     - 160.6
   * - ``wb_ready``
     - 94.7
     - 184.6
   * - ``tagr_dirty``
     - 234.9
     - 337.3

Top (rel_top_budget_1)
----------------------

Without the lead, the top's hold repair put in 6,791 hold buffers against 9,542 in the release run (the flow's own counts, RSZ-0032, summed over the tree and global-route stages), most of the difference in the fast-corner session of the tree stage (3,336 against 7,028). The routed top holds 13,631 ``BUFx2`` against 16,357.

``tagr_scope`` no longer binds. The worst input is now ``rpt_valid``, whose hold repair at FF put five ``BUFx2`` (143 ps at SS) on each partition's pin: after detailed routing the flow read -66.3 ps of setup at SS at ``sl6_rpt_valid``, and after the ECO stage -7.3 ps at ``sl7_rpt_valid``::

    slack extracted SS capture: setup -66.3 ps (tns -341.3), hold 47.9 ps (tns 0.0)
    slack repaired SS capture: setup -6.7 ps (tns -13.3), hold 47.9 ps (tns 0.0)
    slack SS: setup -7.3 ps (tns -14.9), hold 49.3 ps (tns 0.0)

Sign-off of the trial's top read all timing as passing, in every mode and corner, through the partition's derated views of the trial::

    PASS  slack        60 of 60 items passed, 209 s
    OPEN  drc          (rule M4.W.3, 366 markers, the pending tool: row)
    SIGNOFF FAIL rel_top (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, faults

``record`` fails because the figures moved more than the 2% that it allows against those recorded on the branch (cell area 2,443.3 against 2,635.6 um2); a trial records nothing. Our edge script on sign-off's parasitics read the slice-edge inputs at +18.8 ps of setup at SS (``sl7_rpt_valid``; ``tagr_scope`` now keeps +86.7 ps or more) and +6.4 ps of hold at FF in func and shift (``sl2_rpt_valid``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - Setup at the slice-edge inputs, SS
     - +16.5 ps (``tagr_scope``)
     - +18.8 ps (``rpt_valid``)
   * - Hold at the slice-edge inputs, FF
     - +9.2 ps
     - +6.4 ps
   * - Hold, sign-off's worst
     - +7.7 ps
     - +6.4 ps
   * - Top: placed cells, cell area
     - 25,848, 2,631.5 um2
     - 23,070, 2,443.3 um2
   * - Top: ``BUFx2``
     - 16,357
     - 13,631
   * - Partition: cell area (eight of them)
     - 4,691.8 um2 (37,534 um2)
     - 4,745.7 um2 (37,966 um2)
   * - Clock-pin slew at TT, top
     - 57.8 ps
     - 51.2 ps
   * - Drop, VDD
     - 1.54%
     - 1.54%

So the trial takes 2,778 cells and 188 um2 out of the top, but the eight partitions grow by 431 um2, and the block as a whole by 243 um2. The margin of the slice-edge inputs stays about where it was, with hold lower than in the release. 

Flat timing of the trial (``make own-flat-timing`` on both levels' netlists and sign-off's parasitics) passes at SS in every mode (setup 0.0 ps, the lockup latches' borrowing; hold 28.4 ps) and at FF in func, shift and capture, but with only 1.6 ps of hold, from ``sl2_rpt_valid`` into ``u_slice2/sts_idle_reg``; the release has 5.1 ps there (``sl2_rpt_sync``)::

    PASS func FF: setup WNS 196.2 ps, hold WNS 1.6 ps
    PASS shift FF: setup WNS 4571.2 ps, hold WNS 1.6 ps
    PASS capture FF: setup WNS 112.8 ps, hold WNS 1.6 ps

Its bist mode at FF had not finished when this record was written.

Next
----

The partition's budget removed the cause at ``tagr_scope``, and 2,726 of the top's ``BUFx2`` with it, but the partition's own hold repair spent more area than the top saved, and flat hold fell from 5.1 to 1.6 ps. The binding input is now ``rpt_valid``, a single control input whose capture inside the partition needs more hold at the top than the other inputs. Its fix belongs inside the partition too: a hold budget (the minimum input delay) that carries the top's derated clock as the setup budget now does, so that the partition's own flow puts the delay where it also sees the setup. The trial has not been merged; release 1.0 keeps the 40 ps lead.
