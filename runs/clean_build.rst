A build from an empty folder: make signoff on commit 5c9d951
==============================================================

The build folder was empty at the start of this run (a new machine), so every result was made
again from the committed files. ``make signoff`` was run on commit 5c9d951, which first changed
the target so that the lane's routing, ECO and views run beside the top's early stages, and the
lane's sign-off beside the top's clock tree and global routing; it writes each step's finish
time to ``build/signoff_times.log``. The lane's synthesis had run two minutes before, in a
``make lane-eco`` that was stopped to start ``make signoff`` in its place; nothing else had
run. The flow's stages run at fixed thread counts (8, and 14 for the top's detailed routing and
ECO routing), so the same inputs should give the same results, and each figure below is set
against the run that made it first.

Stage times
-----------

All times UTC on 23 and 24 December; a stage's time is from the end of the one before it.

======================================  ========  ===================================================
Stage                                   Ended     Note
======================================  ========  ===================================================
start (the lane's synthesis 20:46)      20:48:56
lane floorplan, placement               20:59:11  10 minutes
top's early stages (placed lane's       21:28:38  synthesis 21:01, floorplan 21:03, global
views, synthesis, floorplan, placement)           placement 21:13, detailed placement 21:28
lane clock tree                         21:02:24
lane global routing                     21:16:24  14 minutes
lane detailed routing to GDS            22:34:01  78 minutes on 8 threads
lane ECO                                23:15:30  41 minutes with its report and GDS
lane views (slow, typical, fast)        23:17:27  the top's early stages had ended 21:28
lane whole sign-off (6 jobs)            23:39:39  22 minutes, beside the top's clock tree
top clock tree                          23:28:52  11 minutes
top global routing                      23:41:06  12 minutes
top clock balance on the global routes  23:45:23
top repair on the global routes         23:57:23  12 minutes
top detailed routing to GDS             01:37:49  100 minutes: routing 75 minutes on 14 threads
                                                  (top-22: 48), fill, final report, GDS
first ECO pass (make top-eco)           (running) started 01:38; stopped with the session
======================================  ========  ===================================================

Figures against the first runs
------------------------------

- Lane detailed routing: 16,205, 4,363, 3,755 violations after the first passes, as lane-6's
  routing recorded in :doc:`lane_eco`.
- Lane-10, the lane's whole sign-off (``runs/excerpts/lane10_signoff.txt``): SIGNOFF PASS, 29
  passed; its figures line equals lane-9's in every figure (setup +4.14 ps, hold +3.154 ps,
  power 34.715 mW, 21,070 cells after synthesis, wire 219,900 um).
- Top clock tree: worst setup -5.66 ps, hold -14.59 ps, as top-22.
- Top repair on the global routes: setup -1.91 ps (TNS -1.91 ps), hold -18.77 ps, as top-22.
- Top detailed routing: 15,313, 3,408, ..., 40, 2, 2 and 0 violations, wire 1,499,087 um, as
  top-22; 75 minutes on 14 threads against top-22's 48 on the machine of that run. The flow's
  final report read setup -40.17 ps, as top-22's.
- First ECO pass: 471 cells new, resized or moved and 945 nets on them, every one of 43,220 nets
  cleared, as top-22-eco3 recorded.

What this shows, and what it does not
-------------------------------------

Every figure read so far equals the first run's, so the committed files make the same lane and
the same top-22 again; that the ECO passes also make the same databases is likely from this but
was not shown, since the session ended in the first of them. The run did not reach the top's
final database, its sign-off or the own checks.

On this machine the chain to the top's routed database took 4 hours 49 minutes (20:48 to 01:38),
of which the lane's routing and ECO (2 hours 16 minutes) stand ahead of the top's clock tree.
After it come five ECO passes (``make top-eco``, ``make top-touch`` and ``make top-touch2`` to
``make top-touch4``), each a detailed routing run of 32 to 57 minutes on the first runs'
machine, then the top's whole sign-off (about 33 minutes there) and the own checks (about 29).
So ``make signoff`` from a clean checkout needs about ten hours here, not the six of a session;
a shorter chain needs the ECO passes folded into fewer routing runs, which has not been tried.
